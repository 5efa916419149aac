set ::eco_timing_changed {}
set ::eco_timing_removed {}

proc eco_timing_touch {inst} {
  if {[$inst getName] ni $::eco_timing_changed} {
    lappend ::eco_timing_changed [$inst getName]
  }
}

proc eco_timing_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Slack and clock arrivals of the routed top, from one session for each mode and corner
# (tools/eco_endpoints.tcl): sign-off times each corner alone, and this session, with both corners
# loaded, reads the event port's input delays against one corner's reference register.
set hold_slack [dict create]
set setup_slack [dict create]
set clock_rows {}
set port_registers [dict create]
set means [dict create]
set stages [dict create]
foreach file $::env(ECO_ENDPOINTS) {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      corner {
        lassign $fields - corner mode
      }
      hold {
        lassign $fields - pin slack
        if {![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin]} {
          dict set hold_slack $pin $slack
        }
      }
      setup {
        lassign $fields - pin slack
        if {$corner eq "slow" && (![dict exists $setup_slack $pin] || $slack < [dict get $setup_slack $pin])} {
          dict set setup_slack $pin $slack
        }
      }
      mean {
        if {$mode eq "func"} {
          dict set means $corner [lindex $fields 1]
        }
      }
      clock {
        if {$corner eq "slow" && $mode eq "func"} {
          lappend clock_rows [lrange $fields 1 end]
        }
      }
      port {
        dict set port_registers [lindex $fields 1] 1
      }
      stage {
        lassign $fields - inst delay slack
        if {$corner eq "slow" && (![dict exists $stages $inst] || $slack < [lindex [dict get $stages $inst] 1])} {
          dict set stages $inst [list $delay $slack]
        }
      }
    }
  }
  close $channel
}
# an arrival that the timer reached
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# the database escapes the brackets of bus bits in instance names
proc db_iterm {pin} {
  [ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $pin]
}
proc setup_of {pin} {
  if {[dict exists $::setup_slack $pin]} {
    return [dict get $::setup_slack $pin]
  }
  return 300.0
}
proc hold_of {pin} {
  if {[dict exists $::hold_slack $pin]} {
    return [dict get $::hold_slack $pin]
  }
  return 30.0
}

# Margins against the routed figures, and the delay of one BUFx2 on a short net: about 10 ps at the
# fast corner and 25 ps at the slow one, so each added buffer is counted at 10 ps of hold and 30 of setup.
set hold_target 8.0
set setup_target 8.0
set buffer_hold 10.0
set buffer_setup 30.0
set buffer_saving 25.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Setup misses at the slow corner on paths that the flow lengthened for hold: the hold buffer nearest
# the register goes, while hold keeps its target.
set removed 0
dict for {pin slack} $setup_slack {
  set data [db_iterm $pin]
  if {$data eq "NULL" || $slack >= $setup_target} {
    continue
  }
  set hold [hold_of $pin]
  while {$slack < $setup_target} {
    set net [$data getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2
      || $hold - $buffer_hold < $hold_target} {
      break
    }
    set buffer [$driver getInst]
    $data disconnect
    $data connect [[$buffer findITerm A] getNet]
    lappend ::eco_timing_removed [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    eco_timing_touch [$data getInst]
    set slack [expr {$slack + $buffer_saving}]
    set hold [expr {$hold - $buffer_hold}]
    incr removed
  }
}
utl::info FLW 890 "$removed hold buffers removed from paths short of setup"

# Port registers far from the mean clock arrival at the slow corner, where the tree's spread is
# widest, each register counted at the middle of its early and late arrival: each moves to the nearby
# register net whose clock comes closest to the mean.
set skew_limit 45.0
set reach [expr {20 * $dbu}]
set mean [dict get $means slow]
set moves 0
foreach row $clock_rows {
  lassign $row pin late early
  set register [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {![dict exists $port_registers $register] || ![finite $late] || ![finite $early]} {
    continue
  }
  set offset [expr {($late + $early) / 2.0 - $mean}]
  set sink [db_iterm $pin]
  if {abs($offset) <= $skew_limit || $sink eq "NULL" || [[[$sink getInst] getMaster] isBlock]} {
    continue
  }
  lassign [eco_timing_centre [$sink getInst]] register_x register_y
  set best [$sink getNet]
  set best_offset $offset
  # only leaves of the same subtree, so that the register keeps its gate (or none) and its tap
  set subtree [regsub {^clknet_leaf_[0-9]+_} [$best getName] {}]
  foreach other $clock_rows {
    lassign $other - other_late other_early x y
    if {![finite $other_late] || ![finite $other_early]} {
      continue
    }
    set other_iterm [db_iterm [lindex $other 0]]
    if {$other_iterm eq "NULL"} {
      continue
    }
    set other_net [$other_iterm getNet]
    if {[regsub {^clknet_leaf_[0-9]+_} [$other_net getName] {}] ne $subtree} {
      continue
    }
    set candidate [expr {($other_late + $other_early) / 2.0 - $mean}]
    if {abs($x - $register_x) + abs($y - $register_y) <= $reach && abs($candidate) < abs($best_offset) - 10.0} {
      set best $other_net
      set best_offset $candidate
    }
  }
  if {$best eq [$sink getNet]} {
    utl::warn FLW 895 "$register: [format %.1f $offset] ps from the mean, no nearby net closer"
    continue
  }
  eco_timing_touch [[[$sink getNet] getFirstOutput] getInst]
  $sink disconnect
  $sink connect $best

  # A later clock takes from the hold slack of the register's inputs, and the launching registers on
  # the old leaf no longer share its last stage, so twice the shift is counted (top_r07_eco's
  # rehearsal: a shift of 10.9 ps took narrow_count[184]'s scan input from +22.0 to -1.9 ps at the
  # fast corner).
  set later [expr {2.0 * ($best_offset - $offset)}]
  dict for {pin slack} $hold_slack {
    if {[string first "$register/" $pin] == 0} {
      dict set hold_slack $pin [expr {$slack - $later}]
    }
  }
  foreach mterm {D SI} {
    if {![dict exists $hold_slack $register/$mterm]} {
      dict set hold_slack $register/$mterm [expr {30.0 - $later}]
    }
  }
  eco_timing_touch [$sink getInst]
  eco_timing_touch [[$best getFirstOutput] getInst]
  utl::info FLW 893 "$register: [format %.1f $offset] ps from the mean, moved to [$best getName]\
    ([format %.1f $best_offset] ps)"
  incr moves
}
utl::info FLW 894 "$moves port registers moved to other nets"

# Hold misses: buffers in front of the endpoint, as many as the target asks and setup allows.
set delays 0
set short 0
dict for {pin slack} $hold_slack {
  set data [db_iterm $pin]
  if {$data eq "NULL" || $slack >= $hold_target} {
    continue
  }
  set count [expr {int(ceil(($hold_target - $slack) / $buffer_hold))}]
  set room [expr {int(floor(([setup_of $pin] - $setup_target) / $buffer_setup))}]
  if {$room < $count} {
    utl::warn FLW 892 "$pin: hold [format %.1f $slack] ps needs $count buffers, setup allows $room"
    set count [expr {max($room, 0)}]
    incr short
  }
  set register [$data getInst]
  for {set index 0} {$index < $count} {incr index} {
    set net [$data getNet]
    set buffer [odb::dbInst_create $block $delay_master eco_hold_$delays]
    set delayed [odb::dbNet_create $block eco_hold_net_$delays]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $data disconnect
    $data connect $delayed
    eco_timing_touch $buffer
    incr delays
  }
  eco_timing_touch $register
}
utl::info FLW 891 "$delays hold buffers added, $short endpoints short of room"

# Setup misses from the top into a shard, which only flat timing of both levels shows (the shard's
# timing view leaves out the on-chip derates): top_r06_route's dispatch east lane registers, clocked
# late behind their gate, reach the lookup inputs of shards 6 and 7 through repeater chains whose last
# stages, a BUFx3 and a BUFx2 on long wires, take 110 to 135 ps each at the slow corner. A buffer on
# such a path whose stage (the wire into it and the cell) takes over 90 ps is upsized in its own
# threshold flavour, and the wider cell is legalised with the other edits.
set stage_limit 90.0
set upsize {BUFx2 BUFx6f BUFx3 BUFx8 BUFx4 BUFx10 BUFx4f BUFx10 BUFx5 BUFx10 BUFx6f BUFx12f}
set resized 0
dict for {name row} $stages {
  lassign $row delay slack
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || $slack >= $setup_target || $delay <= $stage_limit} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master - size flavour] || ![dict exists $upsize $size]} {
    utl::warn FLW 898 "$name ($master): [format %.1f $delay] ps on a path at [format %.1f $slack] ps, no larger size"
    continue
  }
  set stronger [[ord::get_db] findMaster [dict get $upsize $size]$flavour]
  if {$stronger eq "NULL"} {
    utl::warn FLW 898 "$name ($master): no master [dict get $upsize $size]$flavour"
    continue
  }
  $inst swapMaster $stronger
  eco_timing_touch $inst
  utl::info FLW 899 "$name: $master to [$stronger getName] ([format %.1f $delay] ps on a path at\
    [format %.1f $slack] ps)"
  incr resized
}
utl::info FLW 900 "$resized buffers upsized on flat setup paths into the shards"

# clock leaves with a slow edge at a register
# As in the partition, a leaf whose register or latch clock pins see an edge slower than the limit at
# the slow corner keeps the sinks near its buffer, and the rest are grouped around the farthest one
# left onto copies of the leaf buffer, fed from the leaf buffer's input net so that every sink keeps
# the same number of stages.
set slew_limit 55

proc eco_timing_slow_leaf {net limit} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]
      && [get_property [get_pins [$iterm getName]] slew_max] > $limit} {
      set slow 1
    }
  }
  info exists slow
}

set splits 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![eco_timing_slow_leaf $net $slew_limit]} {
    continue
  }
  set leaf [[$net getFirstOutput] getInst]
  lassign [eco_timing_centre $leaf] leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [eco_timing_centre [$iterm getInst]] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance > $reach} {
      lappend far [list $distance $x $y $iterm]
    }
  }

  while {[llength $far]} {
    set far [lsort -integer -decreasing -index 0 $far]
    lassign [lindex $far 0] - seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink - x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest

    set copy [odb::dbInst_create $block [$leaf getMaster] eco_clock_leaf_$splits]
    set copy_net [odb::dbNet_create $block eco_clock_leaf_net_$splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set x_sum 0
    set y_sum 0
    foreach sink $group {
      lassign $sink - x y iterm
      incr x_sum $x
      incr y_sum $y
      $iterm disconnect
      $iterm connect $copy_net
      eco_timing_touch [$iterm getInst]
    }
    $copy setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $copy setPlacementStatus PLACED
    eco_timing_touch $copy
    eco_timing_touch $leaf
    incr splits
  }
  utl::info FLW 896 "[$net getName]: split onto copies of [$leaf getName]"
  incr leaves
}
utl::info FLW 897 "$leaves clock leaves split, $splits buffers added"

