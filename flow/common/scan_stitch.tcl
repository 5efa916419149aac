# Two chains, stitched once the cells have their global places. Flops are taken clock net by clock
# net (core_clk, or a clock gate's output), so that nearly every link joins two flops of one branch
# of the tree and needs no hold buffer; within a net they run through vertical strips in turn, and
# the nets follow each other from east to west, starting at the scan pins. The ordered flops are
# then cut into two chains of equal length. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {6 * $dbu}]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

proc strip_order {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $strip}]
    lappend keyed [list [expr {-$column}] [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# scan flops by clock net
set groups {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $x $y]
  }
}
set ranked {}
dict for {net flops} $groups {
  set centre [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
  lappend ranked [list $centre $flops]
}
set order {}
foreach item [lsort -integer -decreasing -index 0 $ranked] {
  lappend order {*}[strip_order [lindex $item 1] $strip]
}
if {[llength $order] < 2} {
  utl::error FLW 821 "no scan flops to stitch"
}
set half [expr {([llength $order] + 1) / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]

# scan input, through a buffer of its own
proc chain_head {block buffer_master chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $head
  return $head
}

# Scan output. The RTL ties it low, so the tie cell is found behind any port buffers, and whatever
# read the tie reads the chain's last QN instead.
proc chain_tail {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set reader $bterm
  set port_net [$bterm getNet]
  while 1 {
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 822 "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set reader [$driver_inst findITerm A]
      set port_net [$reader getNet]
      continue
    }
    if {![string match TIE* $driver_master]} {
      utl::error FLW 823 "scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master), not a tie cell"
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

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain {0 1} {
  set net [chain_head $block $buffer_master $chain]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $net
    }
    puts $report "$chain [$flop getName]"
  }
  chain_tail $block $chain $net
  utl::info FLW 820 "scan chain $chain: [llength [lindex $chains $chain]] flops, [dict size $groups] clock nets in all"
}
close $report

global_connect
