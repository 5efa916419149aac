set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {6 * $dbu}]
set core_chains 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port that clocks a net, through clock gates and buffers
proc clock_port {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        utl::error FLW 831 "clock net [$net getName] has no driver"
      }
      return [[lindex $bterms 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 832 "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Items are a single flop, or a synchronizer's stages in order at the place of its first stage. A
# stage other than the last may feed only the next one, so no chain leaves or ends inside them.
set items {}
set stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 833 "[$inst getName] has no clock"
  }
  if {[regexp {^(.+)\.stage\\\[([0-9]+)\\\]} [$inst getName] -> synchronizer index]} {
    dict set stages $synchronizer $index $inst
  } else {
    lappend items [list $inst]
  }
}
dict for {synchronizer by_index} $stages {
  set flops {}
  for {set index 0} {$index < [dict size $by_index]} {incr index} {
    if {![dict exists $by_index $index]} {
      utl::error FLW 834 "$synchronizer has stages [lsort -integer [dict keys $by_index]]"
    }
    lappend flops [dict get $by_index $index]
  }
  if {[llength [lsort -unique [lmap flop $flops {[$flop findITerm CLK] getNet}]]] != 1} {
    utl::error FLW 835 "the stages of $synchronizer are on different clock nets"
  }
  lappend items $flops
}

# items by clock net, and the port behind each net
set groups {}
set clock_ports {}
foreach flops $items {
  set net [[[lindex $flops 0] findITerm CLK] getNet]
  dict set clock_ports [$net getName] [clock_port $net]
  dict lappend groups [$net getName] [list $flops {*}[centre [lindex $flops 0]]]
}
if {[lsort -unique [dict values $clock_ports]] ne {core_clk ref_clk}} {
  utl::error FLW 836 "scan flops are clocked from [lsort -unique [dict values $clock_ports]]"
}

# Each clock net keeps its flops together, so that nearly every link joins two flops of one branch of
# the tree. Within a net they run through vertical strips in turn, and the nets follow each other
# from west to east.
proc clock_order {groups clock_ports port strip} {
  set ranked {}
  dict for {net group} $groups {
    if {[dict get $clock_ports $net] eq $port} {
      set centre [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      lappend ranked [list $centre $group]
    }
  }
  set order {}
  foreach net_group [lsort -integer -index 0 $ranked] {
    set keyed {}
    foreach item [lindex $net_group 1] {
      lassign $item flops x y
      set column [expr {$x / $strip}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
    }
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $key 2]
    }
  }
  return $order
}
set core_order [clock_order $groups $clock_ports core_clk $strip]
set ref_order [clock_order $groups $clock_ports ref_clk $strip]

# the shard pin that each core chain's input reaches, through the port buffers
proc shard_input {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set iterm
    }]
    if {[llength $loads] != 1} {
      utl::error FLW 837 "scan_in\[$chain\] reaches [llength $loads] loads on [$net getName]"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return $load
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 838 "scan_in\[$chain\] reaches [$inst getName], not a block"
    }
    set net [[$inst findITerm Y] getNet]
  }
}
set shard_outputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set input [shard_input $block $chain]
  set shard [$input getInst]
  if {![regexp {^scan_in\[([0-9]+)\]$} [[$input getMTerm] getName] -> index]} {
    utl::error FLW 839 "scan_in\[$chain\] reaches [$shard getName] pin [[$input getMTerm] getName]"
  }
  dict set shard_outputs $chain [$shard findITerm "scan_out\[$index\]"]
}

# Shares of equal size are cut from the west and given to the chains in the order of their shard
# pins. Each runs in the direction that leaves the shorter wires to its shard pin and scan port. The
# shard's chain 0 takes its odd flop, so the odd chains get the shares' odd flops first.
set total [tcl::mathop::+ {*}[lmap item $core_order {llength [lindex $item 0]}]]
set sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set sizes $chain [expr {$total / $core_chains}]
}
set spare [expr {$total % $core_chains}]
foreach parity {1 0} {
  for {set chain $parity} {$chain < $core_chains && $spare > 0} {incr chain 2} {
    dict incr sizes $chain
    incr spare -1
  }
}
set pins [lmap chain [dict keys $shard_outputs] {
  lassign [[dict get $shard_outputs $chain] getAvgXY] ok x y
  list $chain $x $y
}]
set shares {}
set next 0
foreach pin [lsort -integer -index 1 $pins] {
  lassign $pin chain x y
  set share {}
  set count 0
  while {$next < [llength $core_order] && $count < [dict get $sizes $chain]} {
    set item [lindex $core_order $next]
    lappend share $item
    incr count [llength [lindex $item 0]]
    incr next
  }
  set port [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set port_x [$port xMin]
  set port_y [$port yMin]
  lassign [lindex $share 0] flops first_x first_y
  lassign [lindex $share end] flops last_x last_y
  set forward [expr {abs($first_x - $x) + abs($first_y - $y) + abs($last_x - $port_x) + abs($last_y - $port_y)}]
  set backward [expr {abs($last_x - $x) + abs($last_y - $y) + abs($first_x - $port_x) + abs($first_y - $port_y)}]
  if {$backward < $forward} {
    set share [lreverse $share]
  }
  dict set shares $chain $share
}

# The shard's flops hang on its own tree, so its chain joins the top's through a latch that is open
# while its clock is low. The latch stands beside the first top flop of the share, so that the long
# wire from the shard's pin, which may cross the spine, lies ahead of it: the shard launches on the
# rising edge and the latch closes on the next one, nearly a cycle later, while the link out of the
# latch, which has only the half cycle after the latch opens, stays short (top_r03_cts: a latch beside
# its shard missed setup by 152.3 ps on its way to a share at the other end of the spine).
# The latch's clock is the top's own core_clk, which the trunk then hangs on the column leaf beside
# it like the top's flops, so that the tree builder reaches it. On the shard's feed net (the trunk
# buffer beside the shard pin) it was a sink that the tree builder does not build: r15's top
# (top_r15_route) had scan_lockup_15 146 um from its feed, behind a repair wire buffer, at 118.9 ps
# of clock-pin slew at TT against 60. Clocked level with the top's flops, the shard's last flop
# still has the whole cycle to reach the latch, and its hold is that of any flop-to-flop link.
proc chain_lockup {block master chain shard_output first_flop} {
  set net [$shard_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "shard_scan_out_$chain"]
    $shard_output connect $net
  }
  lassign [$first_flop getLocation] x y
  set latch [odb::dbInst_create $block $master "scan_lockup_$chain"]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$block findBTerm core_clk] getNet]
  set out [odb::dbNet_create $block "scan_lockup_out_$chain"]
  [$latch findITerm Q] connect $out
  return $out
}

proc chain_flops {report chain net items} {
  foreach item $items {
    foreach flop [lindex $item 0] {
      [$flop findITerm SI] connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan"]
        $qn connect $net
      }
      puts $report "$chain [$flop getName]"
    }
  }
  return $net
}

# Scan output. The RTL ties it low, so the tie cell is found behind any port buffers, and whatever
# read the tie reads the chain's last QN instead.
proc chain_tail {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set reader $bterm
  set port_net [$bterm getNet]
  while 1 {
    set driver [net_driver $port_net]
    if {$driver eq "NULL"} {
      utl::error FLW 840 "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set reader [$driver_inst findITerm A]
      set port_net [$reader getNet]
      continue
    }
    if {![string match TIE* $driver_master]} {
      utl::error FLW 841 "scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master), not a tie cell"
    }
    break
  }
  $reader disconnect
  $reader connect $net
  if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $port_net
  }
}

# core chains, with a lockup latch of the flops' Vt
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set share [dict get $shares $chain]
  regexp {_ASAP7_75t_(.+)$} [[[lindex $share 0 0 0] getMaster] getName] -> vt
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_$vt]
  set net [chain_lockup $block $lockup_master $chain [dict get $shard_outputs $chain] [lindex $share 0 0 0]]
  set net [chain_flops $report $chain $net $share]
  chain_tail $block $chain $net
  utl::info FLW 830 "scan chain $chain: shard chain, lockup latch and [llength [concat {*}[lmap item $share {lindex $item 0}]]] top flops"
}

# ref_clk chain, from a scan input buffer inside the core under its port
set bterm [$block findBTerm "scan_in\[$core_chains\]"]
set net [$bterm getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in\[$core_chains\]"]
  $bterm connect $net
}
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set box [$bterm getBBox]
set core [$block getCoreArea]
set margin [expr {3 * $dbu}]
set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin - [$buffer_master getWidth])}]
set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin - [$buffer_master getHeight])}]
set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$core_chains"]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
set net [odb::dbNet_create $block "scan_in_buffered_$core_chains"]
[$buffer findITerm Y] connect $net
set net [chain_flops $report $core_chains $net $ref_order]
chain_tail $block $core_chains $net
utl::info FLW 830 "scan chain $core_chains: [llength [concat {*}[lmap item $ref_order {lindex $item 0}]]] ref_clk flops"
close $report

global_connect
