# Before pin placement: the north pins, each group in order around its centre (pin_plan.tcl), on
# every second track of M7 anywhere or of M5 above the channels, off the supply straps.
#
# A north pin's wire runs down to the spine: over a shard on M7 alone, over a channel on any layer.
# In top_r14_flow's integration run the pin placer put the event link and the register port on M7
# at 0.128 um, each group reaching about 5 um over the shards beside its channel, and the global
# route did not converge: 38 to 41 gcells overflowed next to the pins at the channels' east edges,
# however many rounds it ran. The M7 straps end a little below the die's edge, so the placer had
# also put 5 event pins above the strap at x 208.08 um and 5 register pins above the one at 413.08
# um. With those slots left free (top_r15_pins, first run) no register net overflowed, but the event
# link, 52 of whose pins still stood over the shard east of its channel, overflowed 28 gcells there
# after 10 rounds. The groups now take M5 slots above the channels as well, so that they fit inside
# their channels. The pin placer's exclusions break an ordered group's run of slots (PPL-0093), so
# the pins are placed here, fixed, and the placer places the west groups around them.
source flow/upp_top/pin_plan.tcl

set tech [[ord::get_db] getTech]
set die_uy [[$block getDieArea] yMax]

# the north row of shards starts above the spine; a strap that reaches it runs under the north pins
set north_row [expr {round($spine_uy * $dbu)}]

# the x ranges of the north row's shards, where M1 to M5 are closed
set shard_spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "upp_shard" && [$box yMax] > $north_row} {
    lappend shard_spans [list [$box xMin] [$box xMax]]
  }
}

# Free slots of a layer: every second track within the core, off the supply straps that reach the
# north row (each widened by the layer's spacing to a wire of its width and half a pin) and, for a
# layer below M6, off the shards.
proc free_slots {layer} {
  upvar block block core core north_row north_row shard_spans shard_spans
  set half_pin [expr {[$layer getWidth] / 2}]
  set blocked {}
  if {[$layer getRoutingLevel] < 6} {
    foreach span $shard_spans {
      lassign $span low high
      lappend blocked [list [expr {$low - $half_pin}] [expr {$high + $half_pin}]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMax] <= $north_row} {
          continue
        }
        set spacing [$layer getSpacing [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        set margin [expr {$spacing + $half_pin}]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set tracks {}
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $layer} {
      set tracks [$grid getGridX]
    }
  }
  if {[llength $tracks] < 2} {
    utl::error FLW 893 "north pins: no [$layer getName] tracks"
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set slots {}
  set last -Inf
  set index 0
  foreach x $tracks {
    if {$x < [$core xMin] || $x > [$core xMax]} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && $x - $last >= 2 * $pitch} {
      lappend slots [list $x [$layer getName]]
      set last $x
    }
  }
  return $slots
}

# M7 slots anywhere, M5 slots above the channels, in one row by x
set slots {}
set layer_slots {}
foreach name {M7 M5} {
  set layer_free [free_slots [$tech findLayer $name]]
  lappend layer_slots $name [llength $layer_free]
  lappend slots {*}$layer_free
}
set slots [lsort -integer -index 0 $slots]

# Each group on the run of free slots whose middle lies nearest its centre, among slots that no
# group placed before it holds: the scan groups first, which stand above the shards' scan pins, then
# the event link and the register port.
set order {}
foreach {centre names} $north_groups {
  if {[string match scan_* [lindex $names 0]]} {
    set order [linsert $order 0 $centre $names]
  } else {
    lappend order $centre $names
  }
}
set taken [lrepeat [llength $slots] 0]
set placed 0
foreach {centre names} $order {
  set count [llength $names]
  set centre_dbu [expr {round($centre * $dbu)}]
  # held: slots taken among the first i
  set held {0}
  foreach state $taken {
    lappend held [expr {[lindex $held end] + $state}]
  }
  set best -1
  for {set first 0} {$first + $count <= [llength $slots]} {incr first} {
    set last [expr {$first + $count - 1}]
    if {[lindex $held [expr {$last + 1}]] != [lindex $held $first]} {
      continue
    }
    set distance [expr {abs(([lindex $slots $first 0] + [lindex $slots $last 0]) / 2.0 - $centre_dbu)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $first
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 894 "north pins: no run of $count free slots for [lindex $names 0]"
  }
  set index $best
  foreach name $names {
    lassign [lindex $slots $index] x layer_name
    lset taken $index 1
    incr index
    set layer [$tech findLayer $layer_name]
    set pin_width [$layer getWidth]
    set pin_length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $pin_width))}]
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {$x / double($dbu)}] [expr {($die_uy - $pin_length / 2.0) / $dbu}]] \
      -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_length / double($dbu)}]] -force_to_die_boundary
    incr placed
  }
  utl::info FLW 896 "north pins: [lindex $names 0] to [lindex $names end] at\
    [format %.3f [expr {[lindex $slots $best 0] / double($dbu)}]] to\
    [format %.3f [expr {[lindex $slots [expr {$best + $count - 1}] 0] / double($dbu)}]] um (centre [format %.2f $centre])"
}
utl::info FLW 892 "north pins: $placed placed on [llength $slots] free slots ([join $layer_slots { }])"
