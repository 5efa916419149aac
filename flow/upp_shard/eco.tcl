# ECO on the routed shard: clock leaves whose sinks see a slow edge are split between the leaf buffer
# and copies of it, the new buffers legalized with every other cell held, and the nets that they
# change routed again. Writes 6_1_fill.odb and .sdc of the variant in ECO_RESULTS, from which the flow's final report and GDS
# steps run.
#
# The ECO repairs no data paths. Its first version repaired slew, setup and hold on the routed SPEF
# and fell from -4.8 to -402.9 ps once the changed nets were routed (shard_r09_eco); repairs on the
# global route's estimate in a second session stopped on the routed database (RSZ-0074, a route
# that reached 1 of 4 pins). shard_r10's sign-off met setup (+16.2 ps) and hold (+4.5 ps) and
# missed only the clock-pin slew, which this mends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/upp_shard/eco_common.tcl
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_state "before"

# places before the edits, so that moved cells are found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock leaves whose sinks see a slow edge: the sign-off holds clock pins to 60 ps at the typical
# corner, and a clock pin's edge is only a few percent slower at the slow corner (161.7 against
# 154.9 ps on the worst pin of shard_r08). The slow leaves are those that the tree builder gave a
# sink far from the rest: on shard_r10's global route one write-word register hung 88 ps of wire
# away from its leaf buffer, with a 265 ps edge. A leaf whose worst sink is over ECO_CLOCK_SLEW_PS at
# the slow corner keeps the sinks within ECO_CLOCK_CLUSTER_UM of its driver; the others are grouped
# around the farthest one left, within the same distance of it, and each group gets a buffer of the
# driver's size at its centre. (The first version moved the farther half of the sinks to one new
# buffer, which left 8 of 46 pins over the limit in shard_r09_eco.)
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set reach [expr {round($::env(ECO_CLOCK_CLUSTER_UM) * $dbu)}]
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set split 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink_master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$sink_master isBlock]} {
      set sinks {}
      break
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {![string match BUF* [$driver_master getName]]} {
    continue
  }
  # Sign-off holds the clock pins of registers and latches to the limit: a net whose sinks are tree
  # stages only (buffers, inverters, clock gates) is left as built. Splitting such nets moved 24
  # port registers up to 65 ps in shard_r11_eco, and a rehearsal of this version that split them
  # delayed gated storage entries' clocks by up to 30 ps (hold -46 ps on the global route).
  set worst 0.0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $clock_slew_limit} {
    continue
  }
  lassign [pin_centre $driver] drive_x drive_y
  set left {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $drive_x) + abs($y - $drive_y)}]
    if {$distance > $reach} {
      lappend left [list $distance $x $y $iterm]
    }
  }
  set groups 0
  while {[llength $left]} {
    set left [lsort -integer -decreasing -index 0 $left]
    lassign [lindex $left 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach item $left {
      lassign $item distance x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set left $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach item $group {
      lassign $item distance x y iterm
      incr sum_x $x
      incr sum_y $y
      lappend pins $iterm
    }
    # A copy of the leaf's buffer, fed from the leaf buffer's own input net, so that the moved sinks
    # keep the same number of stages (shard_r11_eco hung the new buffer below the leaf, one stage
    # later, and missed hold by 7.1 ps). Built in the database: the resizer's insert_buffer crashed in
    # its legalizer on a group of one.
    set buffer [odb::dbInst_create $block $driver_master eco_clock_split_$split]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    set split_net [odb::dbNet_create $block eco_clock_split_net_$split]
    $split_net setSigType CLOCK
    [$buffer findITerm Y] connect $split_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $split_net
    }
    incr split
    incr groups
  }
  utl::info FLW 871 "[$net getName]: worst sink slew [format %.1f $worst] ps, [llength $sinks] sinks,\
    $groups groups moved to buffers of their own"
  incr leaves
}
utl::info FLW 872 "$leaves clock leaves split, $split buffers"

legalize_new $block $before
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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

file mkdir $::env(ECO_RESULTS)
detailed_route -output_drc $::env(ECO_RESULTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
