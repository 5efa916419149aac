# make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=tools/port_reference.tcl REPORT_STAGE=5_1_grt
#
# The reference pin that the port budgets count from (at_mean_arrival in the level's constraints), as a
# flow session with the slow and the fast corner loaded picks it, against the mean clock arrival of
# the registers at each corner. The database is read alone, with the stage's parasitics estimate, and
# the level's constraints are sourced once, with the tree built. A diagnostic for runs/: it passes or
# fails nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/clock_layers.tcl
if {[string index $::env(REPORT_STAGE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set words [at_mean_arrival $name]
  if {[set at [lsearch $words -reference_pin]] < 0} {
    puts "$name: no reference pin ($words)"
    continue
  }
  set pin [lindex $words [expr {$at + 1}]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  puts "$name: reference pin [get_full_name $pin]"
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $name $corner]
    set reference [sta::time_sta_ui [dict get $times $name $corner]]
    puts [format "  %-5s reference %.1f, mean %.1f, offset %+.1f" $corner $reference $mean [expr {$reference - $mean}]]
  }
}
