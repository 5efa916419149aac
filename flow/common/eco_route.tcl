# Procedures of the ECO edits on a routed database (flow/common/eco_edits.tcl): the
# cells' places before the edits, the legalization of new and changed cells with every other cell
# held, and the routing of the nets whose pins changed or moved, inside the incremental global route
# that the caller opened with global_route -start_incremental.

# instance name -> {location master}
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Only new and changed cells are legalized; the others stay where they were routed. The padding is the
# flow's detailed placement's, which its placement checks assume.
proc legalize_new {block before} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  # Only the cells held here are placed again: the shards, the sensor and the cells that the flow
  # locked stay LOCKED. Set to PLACED as well, the north shards failed the placer's check for padding
  # (DPL-0011): in r15's ECO test and in r18's top, whose sign-off placement check failed on them.
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The nets of every new, moved or changed cell, and the nets named in extra (those that lost a cell),
# lose their wires and are routed again: the incremental global route, then detailed routing. The
# nets named in rewire, two-pin port nets, are routed again too, on guides of their own that take
# their long run to the top layers (port_guides), made after the global route so that it keeps them.
proc eco_reroute {block before drc_report {extra {}} {rewire {}}} {
  set touched [dict create]
  foreach net [concat $extra $rewire] {
    dict set touched [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 873 "[dict size $touched] nets routed again"
  global_route -end_incremental
  foreach net $rewire {
    port_guides $block $net
  }
  route_changed_only $block $touched $drc_report
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# The gcell of a coordinate, on one axis of the stored gcell grid
proc gcell_of {grid value} {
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

# A two-pin port net's guides: its long run on the top vertical or horizontal routing layer (M7, M6),
# seven gcells wide along the port's column or row, the short run on the other one, three gcells
# wide, along the far pin's, and at each end a stack of guides from the pin's layer (M1 at a cell) to
# M7 over three by three gcells. The flow's global route put the long run of 204 of r21's 244 north
# port nets on M5 (of 19.3 ohm/um against M7's 12.5 in the kit's layer table), from pins on M5 and M7
# alike (runs/r21_signoff.rst).
proc port_guides {block net} {
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set bterm [lindex [$net getBTerms] 0]
  set iterm [lindex [$net getITerms] 0]
  set box [$bterm getBBox]
  set port_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$iterm getAvgXY] - x1 y1
  set c0 [gcell_of $grid_x $x0]
  set r0 [gcell_of $grid_y $y0]
  set c1 [gcell_of $grid_x $x1]
  set r1 [gcell_of $grid_y $y1]
  # the box of gcells [ca, cb] x [ra, rb], clipped to the grid
  set span {{ca cb ra rb} {
    upvar grid_x grid_x grid_y grid_y die die
    lassign [list [expr {max(0, min($ca, $cb))}] [expr {min([llength $grid_x] - 1, max($ca, $cb))}]] ca cb
    lassign [list [expr {max(0, min($ra, $rb))}] [expr {min([llength $grid_y] - 1, max($ra, $rb))}]] ra rb
    set ux [expr {$cb + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$cb + 1}]] : [$die xMax]}]
    set uy [expr {$rb + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$rb + 1}]] : [$die yMax]}]
    odb::new_Rect [lindex $grid_x $ca] [lindex $grid_y $ra] $ux $uy
  }}
  $net clearGuides
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  if {abs($y1 - $y0) >= abs($x1 - $x0)} {
    odb::dbGuide_create $net $m7 $m7 [apply $span [expr {$c0 - 3}] [expr {$c0 + 3}] $r0 $r1] 0
    odb::dbGuide_create $net $m6 $m6 [apply $span $c0 $c1 [expr {$r1 - 1}] [expr {$r1 + 1}]] 0
  } else {
    odb::dbGuide_create $net $m6 $m6 [apply $span $c0 $c1 [expr {$r0 - 1}] [expr {$r0 + 1}]] 0
    odb::dbGuide_create $net $m7 $m7 [apply $span [expr {$c1 - 3}] [expr {$c1 + 3}] $r0 $r1] 0
  }
  foreach {c r first} [list $c0 $r0 $port_layer $c1 $r1 M1] {
    set rect [apply $span [expr {$c - 1}] [expr {$c + 1}] [expr {$r - 1}] [expr {$r + 1}]]
    set level [[$tech findLayer $first] getRoutingLevel]
    for {} {$level <= 7} {incr level} {
      set layer [$tech findRoutingLayer $level]
      set above [$tech findRoutingLayer [expr {min($level + 1, 7)}]]
      set guide [odb::dbGuide_create $net $layer $above $rect 0]
      if {[$layer getName] eq $first} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  utl::info FLW 960 "[$net getName]: guides on M7 and M6 from the port on $port_layer at\
    ([format %.1f [expr {$x0 / double([$block getDbUnitsPerMicron])}]], [format %.1f [expr {$y0 / double([$block getDbUnitsPerMicron])}]])\
    to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The detailed router routes only the nets that the ECO changed. Its own ECO mode, with every routed
# net loaded, stopped r17's partition 7 min into its first pass with DRT-1231 on a scan flop's pin
# that no edit touched, 58 um from the nearest edit, as it had on release 1.0's top (top_r07_eco,
# top_r08_eco), and its first pass over the top took as long as the flow's own. So every other
# signal net is held: its wires are copied to special wiring, which the router takes as fixed
# shapes, its own wire is detached from it, its guides are cleared and its pins disconnected, since
# the router wrote no access point for the pins of a special net and crashed doing so. Afterwards the
# pins are connected again, the copies removed and each net gets its own wire back.
proc route_changed_only {block changed drc_report} {
  set held {}
  set shapes 0
  set pins {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
            [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::delete_dbWirePathItr $itr
    $net clearGuides
    foreach iterm [$net getITerms] {
      lappend pins [list $iterm $net]
      $iterm disconnect
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire]
  }
  utl::info FLW 933 "[llength $held] nets held as special wiring ([format %d $shapes] shapes, [llength $pins]\
    pins disconnected), [dict size $changed] routed"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  foreach pin $pins {
    lassign $pin iterm net
    $iterm connect $net
  }
  foreach item $held {
    lassign $item net wire
    odb::dbNet_destroySWires $net
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 936 "[$net getName]: the router gave a held net a wire"
    }
    odb::dbWire_attach $wire $net
  }
  utl::info FLW 937 "[llength $held] held nets given their own wires back"
}
