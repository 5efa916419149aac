# Clock leaves whose sinks see a slow edge: the sign-off holds clock pins to 60 ps at the typical
# corner, and a clock pin's edge is only a few percent slower at the slow corner (161.7 against
# 154.9 ps on the worst pin of shard_r08). The slow leaves are those that the tree builder gave a
# sink far from the rest: on shard_r10's global route one write-word register hung 88 ps of wire
# away from its leaf buffer, with a 265 ps edge, and the tree builder still builds nets of fewer than
# a few hundred sinks as a plain H-tree, whose leaf buffers stand at grid points however the sinks
# lie. A leaf whose worst sink is over the limit at the slow corner keeps the sinks within reach_um of
# its driver; the others are grouped around the farthest one left, within the same distance of it, and
# each group gets a buffer of the driver's size at its centre. (The first version moved the farther
# half of the sinks to one new buffer, which left 8 of 46 pins over the limit in shard_r09_eco.)
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_slow_leaves {block clock_slew_limit reach_um prefix} {
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set split 0
  set leaves 0
  set index 0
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
      while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $driver_master ${prefix}_$index]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      set split_net [odb::dbNet_create $block ${prefix}_net_$index]
      $split_net setSigType CLOCK
      [$buffer findITerm Y] connect $split_net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $split_net
      }
      incr split
      incr groups
    }
    if {$groups} {
      utl::info FLW 871 "[$net getName]: worst sink slew [format %.1f $worst] ps, [llength $sinks] sinks,\
        $groups groups moved to buffers of their own"
      incr leaves
    }
  }
  utl::info FLW 872 "$leaves clock leaves split, $split buffers"
  return $split
}
