# ECO on the routed shard: the last slew, clock-slew and slack misses that sign-off reports on
# 6_final, mended in place, with only the new and changed cells moved and their nets routed again.
# Writes 6_1_fill.odb and .sdc of the variant in ECO_RESULTS, from which the flow's final report and
# GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_state {label} {
  utl::info FLW 870 "$label: setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
    hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps,\
    slew misses [sta::max_slew_violation_count]"
}
report_state "before"

# places before the edits, so that moved cells are found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Clock leaves whose sinks see a slow edge: the sign-off holds clock pins to 60 ps at the typical
# corner. A clock pin's edge is only a few percent slower at the slow corner here (161.7 against
# 154.9 ps on the worst pin of 6_final), so a leaf whose worst sink is over ECO_CLOCK_SLEW_PS at the
# slow corner gets a second buffer of its driver's size for the half of its sinks that lie farther
# from the driver.
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set sinks {}
      break
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {![string match BUF* [$driver_master getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm $sinks {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $clock_slew_limit} {
    continue
  }
  lassign [[$driver getInst] getLocation] drive_x drive_y
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $drive_x) + abs($y - $drive_y)}] $iterm]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach item $far {
    set iterm [lindex $item 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [$iterm getName]]
  }
  set x [expr {$sum_x / double([llength $far]) / $dbu}]
  set y [expr {$sum_y / double([llength $far]) / $dbu}]
  insert_buffer -buffer_cell [$driver_master getName] -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_split_$split -net_name eco_clock_split_net_$split
  utl::info FLW 871 "[$net getName]: worst sink slew [format %.1f $worst] ps,\
    [llength $far] of [llength $sinks] sinks moved to eco_clock_split_$split"
  incr split
}
utl::info FLW 872 "$split clock leaves split"

# data slew, then setup and hold, with the flow's margins; no pin swap, cloning or buffer removal,
# which would move loads between nets without changing any cell that the wire clean-up below finds
repair_design -slew_margin 5
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_buffer_percent 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal

# Only new and changed cells are legalized; the others stay where they were routed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
    && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
check_placement -verbose
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 873 "[dict size $touched] nets routed again"

global_route -end_incremental
estimate_parasitics -global_routing
report_state "after repair, global-route parasitics on the changed nets"

file mkdir $::env(ECO_RESULTS)
detailed_route -output_drc $::env(ECO_RESULTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
