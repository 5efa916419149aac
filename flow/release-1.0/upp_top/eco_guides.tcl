# Hand-made route guides for the top's last ECOs (eco_rewire.tcl, eco_port.tcl), on the gcell grid of
# the stored guides. A wire guide names its own layer; a guide in a via stack names the layer above.
set guide_block [ord::get_db_block]
set guide_tech [[ord::get_db] getTech]
set guide_grid [$guide_block getGCellGrid]
set grid_x [$guide_grid getGridX]
set grid_y [$guide_grid getGridY]
set guide_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend guide_layers [$guide_tech findLayer $name]
}

# the gcell of a coordinate
proc cell_of {grid value} {
  set low 0
  set high [expr {[llength $grid] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $grid $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# the box of gcells [c0, c1] x [r0, r1], clipped to the grid
proc span {c0 c1 r0 r1} {
  global grid_x grid_y guide_block
  set die [$guide_block getDieArea]
  lassign [list [expr {max(0, min($c0, $c1))}] [expr {min([llength $grid_x] - 1, max($c0, $c1))}]] c0 c1
  lassign [list [expr {max(0, min($r0, $r1))}] [expr {min([llength $grid_y] - 1, max($r0, $r1))}]] r0 r1
  set x1 [expr {$c1 + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$c1 + 1}]] : [$die xMax]}]
  set y1 [expr {$r1 + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$r1 + 1}]] : [$die yMax]}]
  return [odb::new_Rect [lindex $grid_x $c0] [lindex $grid_y $r0] $x1 $y1]
}

# the net's wire and guides removed
proc clear_route {net} {
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# a stack of guides from the layer FIRST up to the layer TOP over the box RECT, FIRST marked as the
# terminal's layer
proc guide_stack {net first top rect} {
  global guide_layers
  set names [lmap layer $guide_layers { $layer getName }]
  set low [lsearch -exact $names $first]
  set high [lsearch -exact $names $top]
  if {$low < 0 || $high < $low} {
    utl::error FLW 929 "[$net getName]: a pin on $first, above $top or on no layer"
  }
  for {set index $low} {$index <= $high} {incr index} {
    set layer [lindex $guide_layers $index]
    set above [lindex $guide_layers [expr {min($index + 1, $high)}]]
    set item [odb::dbGuide_create $net $layer $above $rect 0]
    if {[$layer getName] eq $first} {
      $item setIsConnectedToTerm 1
    }
  }
}

# A two-pin port net's new guides: the long run on M7 (vertical) or M6 (horizontal) at the port's
# end, three gcells wide; the short run on the other layer at the far pin; a stack of every layer from
# the pin's layer (M1 at a cell) to M7 over three gcells at each pin. Returns the two ends, or an
# empty list (and leaves the net as routed) for any other net.
proc rewire_port_net {net} {
  global grid_x grid_y guide_tech
  set ends {}
  set port_layer ""
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set port_layer [[$shape getTechLayer] getName]
      }
    }
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] cell]
  }
  if {[llength $ends] != 2 || [llength [$net getBTerms]] != 1 || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  set m6 [$guide_tech findLayer M6]
  set m7 [$guide_tech findLayer M7]
  # the port first
  lassign [lsort -index 2 -decreasing $ends] near far
  lassign $near x0 y0
  lassign $far x1 y1
  set c0 [cell_of $grid_x $x0]
  set r0 [cell_of $grid_y $y0]
  set c1 [cell_of $grid_x $x1]
  set r1 [cell_of $grid_y $y1]
  clear_route $net
  if {abs($y1 - $y0) >= abs($x1 - $x0)} {
    # vertical on M7 at the port's column, then M6 along the far pin's row
    odb::dbGuide_create $net $m7 $m7 [span [expr {$c0 - 1}] [expr {$c0 + 1}] $r0 $r1] 0
    odb::dbGuide_create $net $m6 $m6 [span $c0 $c1 [expr {$r1 - 1}] [expr {$r1 + 1}]] 0
  } else {
    # horizontal on M6 at the port's row, then M7 along the far pin's column
    odb::dbGuide_create $net $m6 $m6 [span $c0 $c1 [expr {$r0 - 1}] [expr {$r0 + 1}]] 0
    odb::dbGuide_create $net $m7 $m7 [span [expr {$c1 - 1}] [expr {$c1 + 1}] $r0 $r1] 0
  }
  foreach {c r end} [list $c0 $r0 $near $c1 $r1 $far] {
    set pin_layer [expr {[lindex $end 2] eq "port" ? $port_layer : "M1"}]
    guide_stack $net $pin_layer M7 [span [expr {$c - 1}] [expr {$c + 1}] [expr {$r - 1}] [expr {$r + 1}]]
  }
  return [list $near $far]
}

# A short net between cells: its wire and guides give way to a stack from M1 to M4 over the box of
# its cells and one gcell round it.
proc local_guides {net} {
  global grid_x grid_y
  set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  if {![llength $boxes] || [llength [$net getBTerms]]} {
    utl::error FLW 936 "[$net getName]: not a net between cells"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  clear_route $net
  guide_stack $net M1 M4 [span [expr {[cell_of $grid_x $x0] - 1}] [expr {[cell_of $grid_x $x1] + 1}] \
    [expr {[cell_of $grid_y $y0] - 1}] [expr {[cell_of $grid_y $y1] + 1}]]
}
