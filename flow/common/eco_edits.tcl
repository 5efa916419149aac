# The closing ECO's edits that need the router (eco.tcl, ECO_EDITS=all): hold buffers added where
# sign-off's timing would miss hold, the flow's hold buffers taken out of paths where it would miss
# setup, the drivers of pins near their transition limit sized up one step, port nets near it routed
# again on the top layers, the buffers on port nets near it sized down, and clock
# buffers added beside register clock pins over the clock slew limit,
# from the lists of eco_slacks.tcl; then the changed nets routed again. Sourced by eco.tcl after its
# swaps, which writes the database.
source flow/common/eco_route.tcl
source $::env(ECO_LAYERS_TCL)

set hold_target $::env(ECO_HOLD_TARGET_PS)
set setup_target $::env(ECO_SETUP_TARGET_PS)

# endpoint -> corner -> {hold setup}; the hold buffers on the slow corner's worst setup path with
# their delays there; the drivers of pins near their transition limit; and the hold buffers' mean
# delays (early, late) at each corner
set endpoints [dict create]
set path_buffers [dict create]
set slew_drivers [dict create]
set clock_nets [dict create]
set load_sizes [dict create]
set buffer_ps [dict create]
foreach corner {slow fast typical} {
  set file [open $::env(ECO_SLACKS_[string toupper $corner])]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      endpoint {
        lassign $fields - pin hold setup names delays
        if {[llength $names] != [llength $delays]} {
          utl::error FLW 907 "unread line in the $corner slacks: $line"
        }
        dict set endpoints $pin $corner [list $hold $setup]
        if {$corner eq "slow"} {
          dict set path_buffers $pin [list $names $delays]
        }
      }
      clock_slew {
        lassign $fields - pin slew net
        dict lappend clock_nets $net "$pin $slew ps at $corner"
      }
      load_size {
        lassign $fields - pin name master before after
        dict set load_sizes $name [list $master "$pin $before to $after ps at $corner"]
      }
      slew {
        lassign $fields - pin slew driver
        if {$driver eq ""} {
          utl::warn FLW 915 "$pin: $slew ps of transition at $corner, no single driver, no ECO"
        } else {
          dict lappend slew_drivers $driver "$pin $slew ps at $corner"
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
  if {$corner ne "typical" && ![dict exists $buffer_ps $corner]} {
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

# a pin by its full name: an instance name with brackets needs them escaped, a bus pin of the
# partition not
proc pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    set pin [get_pins $name]
  }
  return $pin
}

# The next larger drive of a cell's family and threshold voltage that the flow may use, or "": ASAP7
# names a drive as x1, x1p5, xp33 (0.33) and so on, with an f for another layout of the same drive.
proc drive_of {name} {
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)(f?)_(ASAP7_75t_[A-Z]+)$} $name - family drive - flavor]} {
    return {}
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value "0$value"
  }
  return [list $family $value $flavor]
}
proc larger_master {master} {
  set own [drive_of [$master getName]]
  if {![llength $own]} {
    return ""
  }
  lassign $own family value flavor
  set best ""
  set best_value Inf
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_of $name]
      if {![llength $other] || [lindex $other 0] ne $family || [lindex $other 2] ne $flavor} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set other_value [lindex $other 1]
      if {!$barred && $other_value > $value && $other_value < $best_value} {
        set best $candidate
        set best_value $other_value
      }
    }
  }
  return $best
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
set resized 0
set left {}
set lost_names {}
set serial 0
foreach pin [lsort [dict keys $endpoints]] {
  set hold_gap 0
  set setup_room Inf
  set setup_worst Inf
  set hold_room [dict create]
  foreach corner {slow fast} {
    lassign [dict get $buffer_ps $corner] early late
    set hold [slack_at $endpoints $pin $corner 0]
    set setup [slack_at $endpoints $pin $corner 1]
    set hold_gap [expr {max($hold_gap, int(ceil(($hold_target - $hold) / $early)))}]
    set setup_room [expr {min($setup_room, int(floor(($setup - $setup_target) / $late)))}]
    dict set hold_room $corner [expr {$hold - $hold_target}]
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
    # Setup misses (a latch that borrows time reads 0 and passes): the flow's hold buffers out of the
    # path, nearest the endpoint first, until the slow corner's path has gained the setup target by
    # their delays on it and the fast one by the mean, each one only while hold keeps its target at
    # both corners by the mean early delay.
    set names {}
    set delays {}
    if {[dict exists $path_buffers $pin]} {
      lassign [dict get $path_buffers $pin] names delays
    }
    set gain_slow 0.0
    set gain_fast 0.0
    set out {}
    foreach name $names delay $delays {
      if {[slack_at $endpoints $pin slow 1] + $gain_slow >= $setup_target
        && [slack_at $endpoints $pin fast 1] + $gain_fast >= $setup_target} {
        break
      }
      set fits 1
      foreach corner {slow fast} {
        if {([llength $out] + 1) * [lindex [dict get $buffer_ps $corner] 0] > [dict get $hold_room $corner]} {
          set fits 0
        }
      }
      if {!$fits} {
        break
      }
      lappend out $name
      set gain_slow [expr {$gain_slow + $delay}]
      set gain_fast [expr {$gain_fast + [lindex [dict get $buffer_ps fast] 1]}]
    }
    if {[slack_at $endpoints $pin slow 1] + $gain_slow < $setup_target
      || [slack_at $endpoints $pin fast 1] + $gain_fast < $setup_target} {
      lappend left "$pin: setup [slack_at $endpoints $pin slow 1] ps, [llength $names] hold buffers on the path,\
        [llength $out] taken out for [format %.1f $gain_slow] ps"
    }
    # Each buffer's loads move to its input net, and the buffer and its output net go. remove_buffers
    # stops here with GRT-0703 (r17's top), since it merges the nets while the global router holds
    # their routes; reconnecting the loads one by one is what the incremental route follows.
    foreach name $out {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 910 "hold buffer $name not found"
      }
      set input [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      lappend lost_names [$input getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
    }
    utl::info FLW 909 "$pin: setup [slack_at $endpoints $pin slow 1] / [slack_at $endpoints $pin fast 1] ps (slow /\
      fast), [llength $out] hold buffers removed for [format %.1f $gain_slow] ps at slow"
  }
}

# Pins near their transition limit on a net that a port drives: the port's driving cell is the
# constraints', so the ECO changes the net's load and wire. A net of one port is routed again, with
# its long run from the port to its farthest load on M7 or M6, apart from every other wire there
# (port_guides, eco_route.tcl), whatever the number of its loads. The north inputs are such nets:
# their loads lie at the spine's edge, 142 um below their pins, since the channels hold no rows, and a
# BUFx2 load has no smaller drive. The buffers that the slow corner's session chose a smaller drive
# for take it as well (load_size). A net with more than one port keeps its wires, and its pins without
# a smaller drive are left. A wider wire did not serve: routed again at three times the width and twice
# the spacing from M4, the router stopped with DRT-0255 at a north pin (eco_slacks.tcl).
set rewire {}
dict for {name pins} $slew_drivers {
  if {![string match port:* $name]} {
    continue
  }
  set bterm [$block findBTerm [string range $name 5 end]]
  if {$bterm eq "NULL"} {
    utl::error FLW 916 "port [string range $name 5 end] not found"
  }
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] >= 1} {
    utl::info FLW 961 "[$net getName] ([join $pins {, }]): routed again on M7 and M6,\
      [llength [$net getITerms]] load(s)"
    lappend rewire $net
  } else {
    foreach item $pins {
      set pin [lindex $item 0]
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $load_sizes $inst_name]} {
        lappend left "$pin on the net of [string range $name 5 end]: no smaller drive of its buffer listed"
      }
    }
  }
  dict unset slew_drivers $name
}
dict for {name item} $load_sizes {
  lassign $item master_name why
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 916 "load $name or master $master_name not found"
  }
  utl::info FLW 917 "$name ($why): [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  incr resized
}

# Register clock pins over the clock slew limit: their edge is the wire's, from a tree buffer far
# away (r17's top: u_event.bus_valid[0] at 90.5 ps at TT, 129 um of M2 from its driver). A clock
# buffer (ECO_CLOCK_CELL) goes in beside the pin, which then sees its edge alone; the pin's clock
# comes later by the buffer's delay, which the slacks of the register's paths allow (timing sessions
# of r18's top: at least 21 ps of hold at FF and 49 ps of setup at SS after it). A net three times as
# wide from M4 left the pins as they were or worse (90.5 and 62.8 ps against 90.5 and 60.4), since a
# wider wire carries more capacitance as it loses resistance.
set clock_buffers 0
dict for {name pins} $clock_nets {
  foreach item [lsort -unique $pins] {
    set pin_name [lindex $item 0]
    set load [pin_named $pin_name]
    set iterm [sta::sta_to_db_pin $load]
    if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $name} {
      utl::error FLW 916 "clock pin $pin_name not on net $name"
    }
    lassign [$iterm getAvgXY] found x y
    incr serial
    insert_buffer -buffer_cell $::env(ECO_CLOCK_CELL) -load_pins $load -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name eco_clock_$serial -net_name eco_clock_net_$serial
    utl::info FLW 918 "$item on $name: clock buffer eco_clock_$serial ($::env(ECO_CLOCK_CELL)) beside it"
    incr clock_buffers
  }
}

# Drivers of pins near their transition limit: one size up, where the family has one.
dict for {name pins} $slew_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 916 "driver $name not found"
  }
  set larger [larger_master [$inst getMaster]]
  if {$larger eq ""} {
    lappend left "$name drives [join $pins {, }]: no larger cell of [[$inst getMaster] getName]"
    continue
  }
  utl::info FLW 917 "$name drives [join $pins {, }]: [[$inst getMaster] getName] to [$larger getName]"
  $inst swapMaster $larger
  incr resized
}

foreach item $left {
  utl::warn FLW 911 "left: $item"
}
utl::info FLW 912 "[dict size $endpoints] endpoints read; $added hold buffers added, $removed removed,\
  $resized cells resized, $clock_buffers clock buffers added, [llength $rewire] port nets to route again,\
  [llength $left] items left short"

if {$added || $removed || $resized || $clock_buffers || [llength $rewire]} {
  legalize_new $block $before
  # nets that lost a buffer, those that survive the removals
  set lost_nets {}
  foreach name [lsort -unique $lost_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend lost_nets $net
    }
  }
  eco_reroute $block $before $::env(ECO_RESULTS)/eco_drc.rpt $lost_nets $rewire
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}
