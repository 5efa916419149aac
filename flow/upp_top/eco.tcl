# The top's closing ECO on its routed database: hold buffers added where sign-off's timing would miss
# hold, and hold buffers taken out of paths where it would miss setup, then the changed nets routed
# again. Writes 6_1_fill.odb and .sdc of the variant in ECO_RESULTS, from which the flow's final
# report and GDS steps run.
#
# The decisions come from the routed layout's extracted parasitics, timed one corner at a time as
# sign-off times it (eco_slacks.tcl, ECO_SLACKS_SLOW and ECO_SLACKS_FAST), since the flow's
# global-route estimate parts from the extraction on the top's long wires by tens of picoseconds:
# on r15's top the flow read +16.4 ps of hold on evt_data[69] at SS and sign-off -21.7 ps
# (top_r15_route). On r15's routed top these sessions read the figures of its sign-off run to the
# tenth of a picosecond: hold -21.73 ps at SS and -18.99 ps at FF on u_event.arrival_data[69], setup
# +14.89 ps on u_event.arrival_data[105] (build/eco_test). A hold buffer goes in at the endpoint's pin, beside the flop, so the paths before
# it keep their wires and each buffer adds the delay that the flow's hold buffers have at each corner.
# Every change keeps the other check's slack above its target at both corners, or is not made.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/common/eco_route.tcl
# the grt stage's routing layers and channel adjustments, for the nets routed again
source flow/upp_top/pre_global_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hold_target $::env(ECO_HOLD_TARGET_PS)
set setup_target $::env(ECO_SETUP_TARGET_PS)

# endpoint -> corner -> {hold setup}, hold buffers on the slow corner's worst setup path, and the hold
# buffers' delays (early, late) at each corner
set endpoints [dict create]
set path_buffers [dict create]
set buffer_ps [dict create]
foreach corner {slow fast} {
  set file [open $::env(ECO_SLACKS_[string toupper $corner])]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      endpoint {
        lassign $fields - pin hold setup names
        dict set endpoints $pin $corner [list $hold $setup]
        if {$corner eq "slow"} {
          dict set path_buffers $pin $names
        }
      }
      hold_buffer_ps {
        dict set buffer_ps $corner [lrange $fields 1 2]
      }
      "" {}
      default {
        if {![string match "#*" [lindex $fields 0]]} {
          utl::error FLW 907 "unread line in the $corner slacks: $line"
        }
      }
    }
  }
  close $file
  if {![dict exists $buffer_ps $corner]} {
    utl::error FLW 907 "the $corner slacks give no hold buffer delay"
  }
}

# An endpoint that one corner's list leaves out has both slacks there at or above the scan limits,
# which stand in for them.
proc slack_at {endpoints pin corner index} {
  if {[dict exists $endpoints $pin $corner]} {
    return [lindex [dict get $endpoints $pin $corner] $index]
  }
  return [lindex [list $::env(ECO_HOLD_SCAN_PS) $::env(ECO_SETUP_SCAN_PS)] $index]
}

# a pin by its full name, which holds brackets
proc pin_named {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

set master_name $::env(ECO_HOLD_CELL)
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  utl::error FLW 908 "no master $master_name"
}

remove_fillers
global_route -start_incremental
set before [eco_snapshot $block]
set added 0
set removed 0
set left {}
set lost_names {}
set serial 0
foreach pin [lsort [dict keys $endpoints]] {
  set hold_gap 0
  set setup_room Inf
  set hold_room Inf
  set setup_worst Inf
  foreach corner {slow fast} {
    lassign [dict get $buffer_ps $corner] early late
    set hold [slack_at $endpoints $pin $corner 0]
    set setup [slack_at $endpoints $pin $corner 1]
    set hold_gap [expr {max($hold_gap, int(ceil(($hold_target - $hold) / $early)))}]
    set setup_room [expr {min($setup_room, int(floor(($setup - $setup_target) / $late)))}]
    set hold_room [expr {min($hold_room, int(floor(($hold - $hold_target) / $early)))}]
    set setup_worst [expr {min($setup_worst, $setup)}]
  }
  if {$hold_gap > 0} {
    # hold misses: buffers at the pin, as many as setup allows at both corners
    set count [expr {min($hold_gap, $setup_room)}]
    if {$count < $hold_gap} {
      lappend left "$pin: hold needs $hold_gap buffers, setup allows [expr {max($count, 0)}]"
    }
    set load [pin_named $pin]
    set iterm [sta::sta_to_db_pin $load]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      incr serial
      insert_buffer -buffer_cell $master_name -load_pins $load -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name eco_hold_$serial -net_name eco_hold_net_$serial
      incr added
    }
    utl::info FLW 909 "$pin: hold [slack_at $endpoints $pin slow 0] / [slack_at $endpoints $pin fast 0] ps (slow /\
      fast), [expr {max($count, 0)}] buffers added"
  } elseif {$setup_worst < 0} {
    # Setup misses (a latch that borrows time reads 0 and passes): hold buffers out of the path, up to
    # the setup target and as many as hold allows at both corners.
    set names [expr {[dict exists $path_buffers $pin] ? [dict get $path_buffers $pin] : {}}]
    set count [expr {min(-$setup_room, [llength $names], $hold_room)}]
    if {$count < -$setup_room} {
      lappend left "$pin: setup needs [expr {-$setup_room}] buffers out, [llength $names] on the path,\
        hold allows [expr {max($hold_room, 0)}]"
    }
    if {$count > 0} {
      set out [lrange $names 0 [expr {$count - 1}]]
      set cells [get_cells $out]
      if {[llength $cells] != $count} {
        utl::error FLW 910 "hold buffers $out not all found"
      }
      # the nets on either side of each buffer change: its input net takes its loads
      foreach cell $cells {
        lappend lost_names [[[[sta::sta_to_db_inst $cell] findITerm A] getNet] getName]
      }
      remove_buffers {*}$out
      incr removed $count
    }
    utl::info FLW 909 "$pin: setup [slack_at $endpoints $pin slow 1] / [slack_at $endpoints $pin fast 1] ps (slow /\
      fast), [expr {max($count, 0)}] hold buffers removed"
  }
}
foreach item $left {
  utl::warn FLW 911 "left: $item"
}
utl::info FLW 912 "[dict size $endpoints] endpoints read; $added hold buffers added, $removed removed,\
  [llength $left] endpoints left short"

file mkdir $::env(ECO_RESULTS)
if {$added || $removed} {
  legalize_new $block $before
  # nets that lost a buffer, those that survive the removals
  set lost_nets {}
  foreach name [lsort -unique $lost_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend lost_nets $net
    }
  }
  eco_reroute $block $before $::env(ECO_RESULTS)/eco_drc.rpt $lost_nets
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
