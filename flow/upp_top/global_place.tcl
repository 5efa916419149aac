set block [ord::get_db_block]

# the spine's rows, and the sensor keep-out that splits them
set spine_lx Inf
set spine_ly Inf
set spine_ux -Inf
set spine_uy -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_lx [expr {min($spine_lx, [$box xMin])}]
  set spine_ly [expr {min($spine_ly, [$box yMin])}]
  set spine_ux [expr {max($spine_ux, [$box xMax])}]
  set spine_uy [expr {max($spine_uy, [$box yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine [list $spine_lx $spine_ly $spine_ux $spine_uy $row_height]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# nearest free place in the spine to a point, for a cell's centre
proc spine_point {spine keepouts x y} {
  lassign $spine spine_lx spine_ly spine_ux spine_uy row_height
  set x [expr {min(max($x, $spine_lx + $row_height), $spine_ux - $row_height)}]
  set y [expr {min(max($y, $spine_ly + $row_height / 2), $spine_uy - $row_height / 2)}]
  foreach keepout $keepouts {
    lassign $keepout lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      set x [expr {$x - $lx < $ux - $x ? $lx - $row_height : $ux + $row_height}]
    }
  }
  list $x $y
}

proc move_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# A register whose output feeds only shard pins, directly or through inverters and buffers (the scan
# flops have only QN), is a station for those shards: it goes with its inverters to the centre of the
# pins it feeds, so that the budgeted wire into the shards is the short side of its path. A clock
# gate that clocks only stations goes to their centre.
proc fanout_of {net} {
  set cells {}
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $cells $sinks
}

set stations {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set cells {}
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [fanout_of [$iterm getNet]] more_cells more_sinks
      if {![llength $more_sinks]} {
        set sinks {}
        break
      }
      lappend cells {*}$more_cells
      lappend sinks {*}$more_sinks
    }
  }
  set shard_sinks [lmap sink $sinks {expr {[[[$sink getInst] getMaster] getName] eq "upp_shard" ? $sink : [continue]}}]
  if {![llength $sinks] || [llength $shard_sinks] != [llength $sinks]} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set point [spine_point $spine $keepouts [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  foreach cell [concat [list $inst] $cells] {
    move_centre $cell {*}$point
  }
  dict set stations [$inst getName] $inst
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set others [lmap sink $sinks {expr {[dict exists $stations [$sink getName]] ? [continue] : $sink}}]
  if {![llength $sinks] || [llength $others]} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  move_centre $inst {*}[spine_point $spine $keepouts [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  incr gates
}

source $::env(SCAN_STITCH_TCL)

# The stitch drives each scan output from its chain's last flop; it gets a port buffer of its own,
# as buffer_ports gave the other outputs. The names leave out the port's brackets: sign-off's
# extraction of r15's top could not match scan_out[8]_buffer and the other 16 in the netlist, and left
# their 34 nets without parasitics (top_r15_route).
set scan_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] == 1} {
    continue
  }
  set stem [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $scan_master "${stem}_buffer"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "${stem}_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
}

# Each port buffer goes next to its pin, so that the port's own wire is as short as the floorplan
# allows and the long wire lies behind the buffer, where repair_design can buffer it. A north pin
# above a shard has no row near it, and over the shard only M7 is free, which runs straight down:
# its buffer goes to the spine's edge below the pin. Legalised into the channel instead, the buffers
# of such pins needed jogs over the shards that no layer could take (41 gcells of overflow, all on
# port nets, after 30 rounds of global routing).
set shard_spans {}
set spine_low -Inf
set spine_high Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "upp_shard"} {
    continue
  }
  set box [$inst getBBox]
  lappend shard_spans [list [$box xMin] [$box xMax]]
  if {[$box yMin] > ($spine_ly + $spine_uy) / 2} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
proc port_point {spine keepouts shard_spans spine_low spine_high x y} {
  lassign $spine - - - - row_height
  foreach span $shard_spans {
    lassign $span low high
    if {$x > $low && $x < $high} {
      set y [expr {$y > $spine_high ? $spine_high - $row_height / 2 : ($y < $spine_low ? $spine_low + $row_height / 2 : $y)}]
      break
    }
  }
  spine_point $spine $keepouts $x $y
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  move_centre $inst {*}[port_point $spine $keepouts $shard_spans $spine_low $spine_high [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  incr port_buffers
}
utl::info FLW 860 "[dict size $stations] station registers and $gates clock gates at the shard pins they feed,\
  $port_buffers port buffers at their pins"
