# The tree stage sources this file twice, as PRE_CTS_TCL and as POST_CTS_TCL. Before the tree it builds
# the core_clk trunk and names the nets below it for the tree builder; after the tree it sets each
# column's delay so that the top's registers sit one shard insertion delay after the shard pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The trunk's wires run through the spine's densest wiring at its west end, where top_r06_route's
# routed nets took twice the capacitance of their east twins (coupling) and the west shard pins
# 40 ps more delay. They take the tree's double spacing, as the tree builder gives its upper nets.
proc trunk_rule {block} {
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule ne "NULL"} {
    return $rule
  }
  set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
  }
  return $rule
}

# A shard's feed, the short net from its buffer to the shard pin, takes no rule: the partition's pin
# cut-out is open by the layer's plain spacing (flow/common/abstract.tcl), which a double-spacing wire
# cannot enter. With the rule the global route found no way into shard 7's pin, under an M7 strap,
# and spent every round on it (top_r15_pins).
proc trunk_buffer {block master name x y input {rule 1}} {
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  if {$rule} {
    $output setNonDefaultRule [trunk_rule $block]
  }
  [$inst findITerm Y] connect $output
  return $output
}

proc trunk_centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The shard's insertion delay at the slow corner: its registers' mean clock arrival from the clock pin,
# which the partition's views leave beside the slow view (flow/common/abstract.tcl).
proc shard_insertion {} {
  set name $::env(SHARD_INSERTION)
  if {![file exists $name]} {
    utl::error FLW 870 "no shard insertion file $name"
  }
  set file [open $name]
  set text [string trim [read $file]]
  close $file
  if {![string is double -strict $text]} {
    utl::error FLW 870 "$name holds no insertion delay"
  }
  return $text
}

# A chain of delay buffers beside the tap; the tree below it reaches out to the sinks. The chains are
# kept in order from the tap in ::clock_chains, for the step after the tree.
proc delay_chain {block master name count x y input} {
  set net $input
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set net [trunk_buffer $block $master ${name}_$index $x $y $net]
    lappend buffers ${name}_$index
  }
  dict set ::clock_chains $name $buffers
  return $net
}

proc build_trunk {block} {
  set ::clock_chains {}
  set ::clock_chain_serial 1000
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]

  # shards by column, the sensor and the spine
  set shards {}
  set sensor NULL
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      upp_shard { lappend shards $inst }
      pvt_sensor { set sensor $inst }
    }
  }
  set columns {}
  foreach shard $shards {
    lassign [[$shard findITerm core_clk] getAvgXY] ok x y
    dict lappend columns [expr {round($x / double($dbu))}] $shard
  }
  set column_x [lsort -real [dict keys $columns]]
  if {[llength $column_x] != 4} {
    utl::error FLW 871 "shard clock pins stand in [llength $column_x] columns, expected 4"
  }
  set spine_ly Inf
  set spine_uy -Inf
  foreach shard $shards {
    set box [$shard getBBox]
    if {[$shard getOrient] eq "MX"} {
      set spine_ly [expr {min($spine_ly, [$box yMax] / double($dbu))}]
    } else {
      set spine_uy [expr {max($spine_uy, [$box yMin] / double($dbu))}]
    }
  }
  set spine_cy [expr {($spine_ly + $spine_uy) / 2.0}]
  set row_height [expr {[$trunk_master getHeight] / double($dbu)}]

  # sinks of core_clk by kind and column
  set port_net [[$block findBTerm core_clk] getNet]
  set registers {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "upp_shard"} {
      continue
    }
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      utl::error FLW 872 "core_clk reaches [$inst getName] ([$master getName]), which the trunk does not place"
    }
    lassign [trunk_centre $inst] x y
    set nearest 0
    foreach index {1 2 3} {
      if {abs($x - [lindex $column_x $index]) < abs($x - [lindex $column_x $nearest])} {
        set nearest $index
      }
    }
    if {[string match ICG* [$master getName]]} {
      dict lappend gates $nearest $iterm
    } else {
      dict lappend registers $nearest $iterm
    }
  }

  # root just north of the sensor keep-out, at the spine centre
  lassign [trunk_centre $sensor] root_x sensor_y
  set keepout_uy [expr {[[$sensor getBBox] yMax] / double($dbu) + 5.0}]
  set trunk_y [expr {$keepout_uy + $row_height}]
  set root [trunk_buffer $block $trunk_master clock_trunk_root $root_x $trunk_y $port_net]
  $port_net setNonDefaultRule [trunk_rule $block]

  # Each half of the trunk runs to a branch point midway between its two columns, through a
  # repeater, and each branch feeds its two taps, so that every tap is three equal spans from the root.
  set taps {}
  foreach side {west east} pair {{0 1} {2 3}} {
    set branch_x [expr {([lindex $column_x [lindex $pair 0]] + [lindex $column_x [lindex $pair 1]]) / 2.0}]
    set net [trunk_buffer $block $trunk_master clock_trunk_${side}_repeater [expr {($root_x + $branch_x) / 2.0}] \
      $trunk_y $root]
    set net [trunk_buffer $block $trunk_master clock_trunk_${side}_branch $branch_x $trunk_y $net]
    foreach column $pair {
      dict set taps $column [trunk_buffer $block $trunk_master clock_tap_$column [lindex $column_x $column] \
        [expr {$spine_cy - $row_height / 2.0}] $net]
    }
  }

  # Each shard pin is fed from its column's tap by a buffer beside the pin. The top's registers and
  # clock gates follow the tap through delay chains, which the step after the tree sets to length.
  set insertion [shard_insertion]
  set leaf_nets {}
  set gate_nets {}
  dict for {column tap} $taps {
    set x [lindex $column_x $column]
    foreach shard [dict get $columns $x] {
      if {[$shard getOrient] eq "MX"} {
        set y [expr {$spine_ly + $row_height}]
      } else {
        set y [expr {$spine_uy - 2 * $row_height}]
      }
      set pin [$shard findITerm core_clk]
      set net [trunk_buffer $block $trunk_master clock_shard_[$shard getName] $x $y $tap 0]
      $pin disconnect
      $pin connect $net
    }
    foreach kind {registers gates} leaf_estimate {100.0 150.0} {
      if {![dict exists [set $kind] $column]} {
        continue
      }
      set sinks [dict get [set $kind] $column]
      set count [expr {max(1, round(($insertion + 25.0 - $leaf_estimate) / 27.0))}]
      set name [expr {$kind eq "registers" ? "clock_delay_$column" : "clock_gate_delay_$column"}]
      set net [delay_chain $block $delay_master $name $count $x [expr {$spine_cy - $row_height / 2.0}] $tap]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      if {$kind eq "registers"} {
        lappend leaf_nets [$net getName]
      } else {
        lappend gate_nets [$net getName]
      }
      utl::info FLW 873 "column $column: [llength $sinks] $kind behind $count delay buffers"
    }
  }

  # The tree builder builds only the listed nets: the column leaves, the clock gates' inputs and
  # outputs, and ref_clk with its gated nets as it would by itself.
  set gated {}
  set frontier [concat $gate_nets [list [[[$block findBTerm ref_clk] getNet] getName]]]
  set listed $frontier
  while {[llength $frontier]} {
    set net [$block findNet [lindex $frontier 0]]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && \
        [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend frontier [$out getName]
          lappend listed [$out getName]
          lappend gated [$out getName]
        }
      }
    }
  }
  set nets [concat $leaf_nets $listed]
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $nets { }]}"
  utl::info FLW 874 "core_clk trunk: root, 2 repeaters, 2 branches, 4 taps, 8 shard feeds; shard insertion\
    [format %.1f $insertion] ps; tree builder on [llength $leaf_nets] leaf nets, [llength $gate_nets] gate nets\
    and [llength $gated] gated nets of both clocks"
  set ::clock_trunk_insertion $insertion
}

# mean slow-corner arrival of the rising edge at some pins
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [expr {$sum / $count}]
}

# register clock pins below a net, through the tree's buffers and clock gates
proc sinks_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    # the tree builder's dummy loads drive nothing
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend frontier [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc chain_buffers {block name} {
  if {![dict exists $::clock_chains $name]} {
    return {}
  }
  lmap inst_name [dict get $::clock_chains $name] {$block findInst $inst_name}
}

# Lengthens or shortens a chain at its tap end by whole buffers. New buffers take fresh indices and
# stand at the first one's place.
proc adjust_chain {block name change} {
  set buffers [chain_buffers $block $name]
  set first [lindex $buffers 0]
  set tap [[$first findITerm A] getNet]
  set names [dict get $::clock_chains $name]
  if {$change > 0} {
    set master [$first getMaster]
    lassign [$first getLocation] x y
    set net $tap
    [$first findITerm A] disconnect
    set added {}
    for {set index 0} {$index < $change} {incr index} {
      set inst_name ${name}_[incr ::clock_chain_serial]
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block ${inst_name}_out]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      lappend added $inst_name
    }
    [$first findITerm A] connect $net
    dict set ::clock_chains $name [concat $added $names]
  } elseif {$change < 0} {
    if {-$change >= [llength $buffers]} {
      utl::error FLW 875 "$name has [llength $buffers] buffers, too few to remove [expr {-$change}]"
    }
    foreach inst [lrange $buffers 0 [expr {-$change - 1}]] {
      set out [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      odb::dbInst_destroy $inst
      foreach iterm $loads {
        $iterm connect $tap
      }
      odb::dbNet_destroy $out
    }
    dict set ::clock_chains $name [lrange $names [expr {-$change}] end]
  }
}

# Clock gates whose registers come early get buffers ahead of their clock pin, up to the level of the
# gated registers' ninetieth percentile. The tree builder balances no gated net against another, and
# the gates with large or spread nets come late.
proc balance_gates {block} {
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set groups {}
  foreach column {0 1 2 3} {
    set buffers [chain_buffers $block clock_gate_delay_$column]
    if {![llength $buffers]} {
      continue
    }
    set frontier [list [[[lindex $buffers end] findITerm Y] getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
          set pins [sinks_below [[$inst findITerm GCLK] getNet]]
          lappend groups [list [mean_arrival $pins] [llength $pins] $iterm]
        } elseif {[string match BUF* $name] || [string match INV* $name]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  set total [tcl::mathop::+ {*}[lmap group $groups {lindex $group 1}]]
  set count 0
  foreach group [lsort -real -index 0 $groups] {
    incr count [lindex $group 1]
    if {$count >= 0.9 * $total} {
      set level [lindex $group 0]
      break
    }
  }
  set added 0
  set gates 0
  foreach group $groups {
    lassign $group arrival size iterm
    set change [expr {round(($level - $arrival) / 16.0)}]
    if {$change < 1} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $change} {incr index} {
      set buffer [odb::dbInst_create $block $master clock_gate_balance_[incr ::clock_chain_serial]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block [$buffer getName]_out]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    incr added $change
    incr gates
  }
  utl::info FLW 878 "[llength $groups] clock gates, [format %.1f $level] ps at the ninetieth percentile of\
    their registers; $added buffers ahead of $gates gates"
}

proc tune_chains {block shard_pins rounds} {
  foreach round $rounds {
    set target [expr {[mean_arrival $shard_pins] + $::clock_trunk_insertion}]
    foreach column {0 1 2 3} {
      foreach name [list clock_delay_$column clock_gate_delay_$column] {
        set buffers [chain_buffers $block $name]
        if {![llength $buffers]} {
          continue
        }
        set start [get_pins [[lindex $buffers 0] getName]/A]
        set end_net [[[lindex $buffers end] findITerm Y] getNet]
        set arrival [mean_arrival [sinks_below $end_net]]
        set step [expr {([mean_arrival [get_pins [[lindex $buffers end] getName]/Y]] - [mean_arrival $start]) / \
          [llength $buffers]}]
        set change [expr {round(($target - $arrival) / $step)}]
        if {$round == [lindex $rounds end] && abs($target - $arrival) < 0.6 * $step} {
          set change 0
        }
        utl::info FLW 876 "round $round, $name: [llength $buffers] buffers of [format %.1f $step] ps, registers at\
          [format %.1f $arrival] ps against [format %.1f $target] ps, [format %+d $change] buffers"
        adjust_chain $block $name $change
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

proc tune_trunk {block} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set shard_pins [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "upp_shard" ? [get_pins [$inst getName]/core_clk] : [continue]}
  }]
  tune_chains $block $shard_pins {1 2 3}
  balance_gates $block
  detailed_placement
  estimate_parasitics -placement
  tune_chains $block $shard_pins {4 5}
  set target [expr {[mean_arrival $shard_pins] + $::clock_trunk_insertion}]
  foreach column {0 1 2 3} {
    foreach name [list clock_delay_$column clock_gate_delay_$column] {
      set buffers [chain_buffers $block $name]
      if {[llength $buffers]} {
        set arrival [mean_arrival [sinks_below [[[lindex $buffers end] findITerm Y] getNet]]]
        utl::info FLW 877 "$name: [llength $buffers] buffers, registers at [format %.1f $arrival] ps, shard pins\
          plus insertion [format %.1f $target] ps"
      }
    }
  }
}

if {![info exists ::clock_trunk_insertion]} {
  source flow/common/pre_cts.tcl
  build_trunk $block
} else {
  tune_trunk $block
  source flow/common/post_cts.tcl
}
