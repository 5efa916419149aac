# The tree builder balances each clock gate's tree, the SRAM buffers and the free registers only
# coarsely, and its own delay chains follow its wire model, not the timer. This step levels the built
# tree by the timer's slow-corner arrivals on a global route: from the root down, each tree cell whose
# latest sink comes early gets a chain of delay buffers ahead of its input, so that its sinks rise
# with the latest. A tree levelled on placement parasitics, with clock wires on M5, came out three
# times as skewed on the global route, so the clock wires are routed first.
set block [ord::get_db_block]

# tree cells: clock gates, buffers, and the inverters that the tree builder hangs on as dummy loads
proc level_inputs {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
    return [list [$inst findITerm A] [$inst findITerm Y]]
  }
  return {}
}

# Each tree cell input, from the root down, with the register and macro clock pins below it:
# ::level_order lists the inputs parents first, ::level_sinks holds each input's sinks.
proc level_tree {block} {
  set ::level_order {}
  set ::level_sinks [dict create]
  set ::level_parent [dict create]
  set ::level_all {}
  set ::level_driver [dict create]
  set ::level_branch [dict create]
  set root [[$block findBTerm core_clk] getNet]
  set frontier [list [list $root {}]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net parents
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pins [level_inputs $inst]
      if {[llength $pins] && [lindex $pins 0] eq $iterm} {
        lappend ::level_order $iterm
        dict set ::level_branch [$net getName] 1
        dict set ::level_sinks $iterm {}
        dict set ::level_parent $iterm [lindex $parents end]
        lappend frontier [list [[lindex $pins 1] getNet] [concat $parents [list $iterm]]]
      } elseif {![llength $pins]} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        lappend ::level_all $pin
        dict set ::level_driver $pin [lindex $parents end]
        foreach parent $parents {
          dict lappend ::level_sinks $parent $pin
        }
      }
    }
  }
}

# slow-corner arrival at each sink, once a round
proc level_times {} {
  set ::level_time [dict create]
  foreach pin $::level_all {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      dict set ::level_time $pin $time
    }
  }
}

proc level_late {pins} {
  set late -Inf
  foreach pin $pins {
    if {[dict exists $::level_time $pin] && [dict get $::level_time $pin] > $late} {
      set late [dict get $::level_time $pin]
    }
  }
  return $late
}

proc level_spread {label} {
  level_times
  set times [lsort -real [dict values $::level_time]]
  utl::info FLW 890 "$label: [llength $times] clock sinks from [format %.1f [lindex $times 0]] to\
    [format %.1f [lindex $times end]] ps at the slow corner, skew [format %.1f [expr {[lindex $times end] -\
    [lindex $times 0]}]] ps"
}

# Delay chain ahead of an input, stacked at its cell; legalized afterwards.
proc level_chain {block masters iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  foreach master $masters {
    while {[$block findInst clock_level_[incr ::level_serial]] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $master clock_level_$::level_serial]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [$buffer getName]_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# The chain of delay buffers (::level_delays: three cells, each with its delay at the slow corner)
# that comes nearest a delay without exceeding it by more than over, fewest cells first.
proc level_compose {need over} {
  set best {}
  set best_delay 0.0
  set best_error $need
  set cells [dict keys $::level_delays]
  set delays [dict values $::level_delays]
  set limit [expr {int($need / [tcl::mathfunc::min {*}$delays]) + 1}]
  for {set total 1} {$total <= $limit} {incr total} {
    for {set first 0} {$first <= $total} {incr first} {
      for {set second 0} {$first + $second <= $total} {incr second} {
        set counts [list $first $second [expr {$total - $first - $second}]]
        set delay 0.0
        set chain {}
        foreach cell $cells step $delays count $counts {
          set delay [expr {$delay + $count * $step}]
          lappend chain {*}[lrepeat $count $cell]
        }
        if {$delay > $need + $over} {
          continue
        }
        if {abs($need - $delay) < $best_error - 0.5} {
          set best $chain
          set best_delay $delay
          set best_error [expr {abs($need - $delay)}]
        }
      }
    }
  }
  return [list $best $best_delay]
}

# One round: each input, parents first, takes the chain that brings its latest sink to the target,
# less what its parents took; then each early sink on a net that also feeds tree cells takes its own.
proc level_round {block target over} {
  set added [dict create]
  set buffers 0
  set inputs 0
  set masters [dict create]
  foreach cell [dict keys $::level_delays] {
    dict set masters $cell [[ord::get_db] findMaster $cell]
  }
  set items {}
  foreach iterm $::level_order {
    lappend items $iterm [dict get $::level_parent $iterm] [level_late [dict get $::level_sinks $iterm]]
  }
  foreach pin $::level_all {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $::level_time $pin] && [dict exists $::level_branch [[$iterm getNet] getName]]} {
      lappend items $iterm [dict get $::level_driver $pin] [dict get $::level_time $pin]
    }
  }
  foreach {iterm parent late} $items {
    set above [expr {$parent eq "" ? 0.0 : [dict get $added $parent]}]
    set delay 0.0
    if {$late > -Inf} {
      lassign [level_compose [expr {$target - $late - $above}] $over] chain delay
      if {[llength $chain]} {
        level_chain $block [lmap cell $chain {dict get $masters $cell}] $iterm
        incr buffers [llength $chain]
        incr inputs
      }
    }
    dict set added $iterm [expr {$above + $delay}]
  }
  utl::info FLW 891 "target [format %.1f $target] ps: $buffers delay buffers ahead of $inputs tree cells and sinks"
  return $buffers
}

# Each delay buffer's median delay in the chains built so far, where there are some: ahead of the
# tree's inputs, on routed wires, they came out slower than in a chain on placement parasitics.
proc level_calibrate {block} {
  set samples [dict create]
  foreach inst [$block getInsts] {
    if {![string match clock_level_* [$inst getName]]} {
      continue
    }
    set input [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]
    set output [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
    if {[string is double -strict $input] && [string is double -strict $output]} {
      dict lappend samples [[$inst getMaster] getName] [expr {$output - $input}]
    }
  }
  dict for {cell times} $samples {
    set times [lsort -real $times]
    dict set ::level_delays $cell [lindex $times [expr {[llength $times] / 2}]]
  }
  utl::info FLW 894 "delay buffers: [join [lmap {cell time} $::level_delays {format "%s %.1f ps" $cell $time}] {, }]"
}

set ::level_serial 0
set ::level_delays $::env(CLOCK_LEVEL_BUFFERS)
set_propagated_clock [all_clocks]
pin_access
global_route
estimate_parasitics -global_routing

# slow leaves split as the ECO split them
source $::env(CLOCK_SPLIT_TCL)
global_route -start_incremental
if {[split_slow_leaves $block $::env(CLOCK_LEAF_SLEW_PS) $::env(CLOCK_LEAF_UM) clock_leaf_split]} {
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
level_tree $block
level_spread "tree as built"
level_calibrate $block

# The target is the latest sink as built. The first round stays under it, since a buffer ahead of a
# heavier input is slower than its nominal delay; a second may pass it by a few ps. Before global
# routing one round is enough (::clock_level_overs), since the route that follows moves leaves by more.
set target [level_late $::level_all]
set overs {0 4}
if {[info exists ::clock_level_overs]} {
  set overs $::clock_level_overs
}
set round 0
foreach over $overs {
  incr round
  global_route -start_incremental
  set added [level_round $block $target $over]
  detailed_placement
  global_route -end_incremental
  if {!$added} {
    break
  }
  estimate_parasitics -global_routing
  level_tree $block
  level_spread "round $round"
  level_calibrate $block
}
