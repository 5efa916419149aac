set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat timing, $mode mode, $corner corner"

# every input must be there; a missing one fails the run before anything is read
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_SHARD_NETLIST FLAT_TOP_SPEF FLAT_SHARD_SPEF FLAT_SDC FLAT_LIBERTY} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    lappend missing "$name (not set)"
    continue
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      lappend missing "$name $path"
    }
  }
}
if {[llength $missing]} {
  puts "FAIL $label: missing input: [join $missing {; }]"
  exit 1
}

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_SHARD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design upp_top

# each shard copy takes the shard's own parasitics
set shards [get_cells -filter "ref_name == upp_shard" *]
if {[llength $shards] != 8} {
  puts "FAIL $label: [llength $shards] upp_shard instances in the top netlist, 8 planned"
  exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach shard $shards {
  read_spef -path [get_full_name $shard] $::env(FLAT_SHARD_SPEF)
}

# The top's constraints, with the SRAM derates that only flat timing needs. Their set_load comes after
# the parasitics, so the top's are read again for it to be timed. The shards' are read once, because
# OpenSTA 3.1 reading a SPEF a second time with -path gives that instance's paths wrong delays.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set flat_timing 1
set clock_tree_built [expr {![info exists ::env(FLAT_TREE)] || $::env(FLAT_TREE)}]
source $::env(FLAT_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: clocks are ideal, because the netlists are given without a clock tree"
}
read_spef $::env(FLAT_TOP_SPEF)
report_parasitic_annotation

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
if {$setup_wns > 1e20 || $hold_wns > 1e20} {
  puts "FAIL $label: no timed path, so no slack to report"
  exit 1
}
set figures {}
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  set value [sta::time_sta_ui $value]
  dict set figures $name $value
  puts "FIGURE flat_${name}_${mode}_${corner}_ps [format %.1f $value]"
}
set ok [expr {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0}]
puts "[expr {$ok ? {PASS} : {FAIL}}] $label: setup WNS [format %.1f [dict get $figures setup_wns]] ps, TNS\
  [format %.1f [dict get $figures setup_tns]] ps; hold WNS [format %.1f [dict get $figures hold_wns]] ps, TNS\
  [format %.1f [dict get $figures hold_tns]] ps"
if {!$ok} {
  exit 1
}
