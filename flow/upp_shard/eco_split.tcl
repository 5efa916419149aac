# ECO on the routed shard, first session: slow clock leaves split. The repairs follow in a session of
# their own (eco.tcl), since the resizer's parasitics refuse nets made in the database in the same
# session (EST-0104). Writes 7_1_split.odb and the cells' places before the edits, eco_before.txt,
# into the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/upp_shard/eco_common.tcl
remove_fillers
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_state "before"

# places before the edits, so that moved cells are found afterwards
set before [dict create]
set places [open $::env(RESULTS_DIR)/eco_before.txt w]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  puts $places [list [$inst getName] [$inst getLocation] [[$inst getMaster] getName]]
}
close $places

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
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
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
    # built in the database: the resizer's insert_buffer crashed in its legalizer on a group of one
    set buffer [odb::dbInst_create $block $driver_master eco_clock_split_$split]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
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
write_db $::env(RESULTS_DIR)/7_1_split.odb
