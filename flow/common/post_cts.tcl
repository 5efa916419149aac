# The tree builder reaches each SRAM pair's buffer as one of its register sinks, and then builds a
# tree of its own below it. That tree only delays the SRAMs, so their clock pins go back onto the
# buffer's own net and its buffers are removed.
set block [ord::get_db_block]
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} {
    continue
  }
  set root [[$buffer findITerm Y] getNet]
  set frontier [list $root]
  set below {}
  set sinks {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $buffer || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      } else {
        lappend below $inst
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $root
  }
  foreach inst $below {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  utl::info FLW 833 "[$buffer getName] drives [llength $sinks] SRAM clock pins, [llength $below] tree buffers removed"
}

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) {
  source $sdc
}
if {[info exists ::env(CLOCK_LEVEL_TCL)]} {
  source $::env(CLOCK_LEVEL_TCL)
}
estimate_parasitics -placement

# Hold repair at every SRAM input (50 ps of hold) and on the scan links outruns the default buffer
# budget of 20% of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
