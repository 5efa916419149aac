foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_DB)

# parasitics from the level's SPEF, or estimated from placement for a database before routing
proc load_parasitics {} {
  if {$::env(CHECK_PARASITICS) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(CHECK_PARASITICS)
  }
}
load_parasitics

# The constraints as sign-off reads them, for one mode and corner. Their set_load comes after the
# parasitics, which are read again so that it is timed.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::env(SIGNOFF_ROLE) $::env(CHECK_CORNER)
set clock_tree_built $::env(CHECK_TREE)
foreach sdc $::env(CHECK_SDC) {
  source $sdc
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
load_parasitics
puts "timing: [file tail $::env(CHECK_DB)], mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER),\
  parasitics $::env(CHECK_PARASITICS), clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"
