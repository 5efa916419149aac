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
# nets named in rewire, port nets, are routed again too, on guides of their own that take their long
# run to the top layers (port_guides), made after the global route so that it keeps them.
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
  if {[llength $rewire]} {
    set occupied [top_layer_occupancy $block]
    foreach net $rewire {
      set occupied [port_guides $block $net $occupied]
    }
  }
  route_changed_only $block $touched $drc_report
  foreach net $rewire {
    utl::info FLW 962 "[$net getName] after routing: [wire_by_layer $block $net]"
  }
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

# The wires on M7 and M6, the layers of the port nets' long runs, as a dict: LAYER,INDEX (the gcell
# column of M7, vertical, or the row of M6, horizontal) -> the spans {low high} along the layer that
# they cover, in database units. Signal wires and special wiring (the supply straps) alike.
proc top_layer_occupancy {block} {
  set grid [$block getGCellGrid]
  set cells(M7) [$grid getGridX]
  set cells(M6) [$grid getGridY]
  array set occupied {}
  # one shape into the array; the wire path's shapes are read at once, since the iterator reuses them
  set mark {{box} {
    upvar cells cells occupied occupied
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M7"} {
      set from [gcell_of $cells(M7) [$box xMin]]
      set to [gcell_of $cells(M7) [$box xMax]]
      set run [list [$box yMin] [$box yMax]]
    } elseif {$layer eq "M6"} {
      set from [gcell_of $cells(M6) [$box yMin]]
      set to [gcell_of $cells(M6) [$box yMax]]
      set run [list [$box xMin] [$box xMax]]
    } else {
      return
    }
    for {set i $from} {$i <= $to} {incr i} {
      lappend occupied($layer,$i) $run
    }
  }}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          apply $mark $box
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          apply $mark $shape
        }
      }
    }
    odb::delete_dbWirePathItr $itr
  }
  return [array get occupied]
}

# A net's routed wire by layer, in um
proc wire_by_layer {block net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  set dbu [$block getDbUnitsPerMicron]
  set lengths [dict create]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set itr [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  set out {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend out "$layer [format %.1f [expr {[dict get $lengths $layer] / double($dbu)}]]"
  }
  return [join $out ", "]
}

# A port net's guides. Its long run, from the port to its farthest load, goes on the top vertical or
# horizontal routing layer (M7, M6; M7 has two thirds of M5's resistance), one gcell wide, in the
# nearest column (or row) in which no wire on that layer lies along the run, nor in the columns on
# either side, so that the run keeps at least one gcell (0.57 um, nine M7 tracks) from every other
# wire there: a run at the next track adds about as much capacitance to its neighbour's net as the
# neighbour's own wire to ground has. Short runs on the other layer, three gcells wide, join the
# port's column and each load's to the long run, and at the port and at each load a stack of guides
# goes from the pin's layer (M1 at a cell) to M7 over three by three gcells. occupied is
# top_layer_occupancy's; the run is added to it and returned.
proc port_guides {block net occupied} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  set port_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set c0 [gcell_of $grid_x $x0]
  set r0 [gcell_of $grid_y $y0]
  set loads {}
  set far_x 0
  set far_y 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend loads [list [gcell_of $grid_x $x] [gcell_of $grid_y $y] $iterm]
    set far_x [expr {max($far_x, abs($x - $x0))}]
    set far_y [expr {max($far_y, abs($y - $y0))}]
  }
  # the box of gcells [ca, cb] x [ra, rb], clipped to the grid
  set span {{ca cb ra rb} {
    upvar grid_x grid_x grid_y grid_y die die
    lassign [list [expr {max(0, min($ca, $cb))}] [expr {min([llength $grid_x] - 1, max($ca, $cb))}]] ca cb
    lassign [list [expr {max(0, min($ra, $rb))}] [expr {min([llength $grid_y] - 1, max($ra, $rb))}]] ra rb
    set ux [expr {$cb + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$cb + 1}]] : [$die xMax]}]
    set uy [expr {$rb + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$rb + 1}]] : [$die yMax]}]
    odb::new_Rect [lindex $grid_x $ca] [lindex $grid_y $ra] $ux $uy
  }}
  # the long run's layer, its cells across (columns of M7, rows of M6) and along, and its extent
  if {$far_y >= $far_x} {
    set long M7
    set short M6
    set cells $grid_x
    set along_cells $grid_y
    set start $c0
    set run_low $r0
    set run_high $r0
    foreach load $loads {
      set run_low [expr {min($run_low, [lindex $load 1])}]
      set run_high [expr {max($run_high, [lindex $load 1])}]
    }
  } else {
    set long M6
    set short M7
    set cells $grid_y
    set along_cells $grid_x
    set start $r0
    set run_low $c0
    set run_high $c0
    foreach load $loads {
      set run_low [expr {min($run_low, [lindex $load 0])}]
      set run_high [expr {max($run_high, [lindex $load 0])}]
    }
  }
  set low [lindex $along_cells $run_low]
  set high [expr {$run_high + 1 < [llength $along_cells] ? [lindex $along_cells [expr {$run_high + 1}]] :
    ($long eq "M7" ? [$die yMax] : [$die xMax])}]
  # the nearest free column (or row), searched outwards from the port's, within 40 gcells
  set found ""
  for {set step 0} {$step <= 80 && $found eq ""} {incr step} {
    set index [expr {$start + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$index < 1 || $index > [llength $cells] - 2} {
      continue
    }
    set free 1
    foreach i [list [expr {$index - 1}] $index [expr {$index + 1}]] {
      if {![dict exists $occupied $long,$i]} {
        continue
      }
      foreach run [dict get $occupied $long,$i] {
        if {[lindex $run 0] < $high && [lindex $run 1] > $low} {
          set free 0
          break
        }
      }
      if {!$free} {
        break
      }
    }
    if {$free} {
      set found $index
    }
  }
  if {$found eq ""} {
    utl::error FLW 963 "[$net getName]: no free $long [expr {$long eq {M7} ? {column} : {row}}] within 40\
      gcells of its port"
  }
  dict lappend occupied $long,$found [list $low $high]

  $net clearGuides
  set m_long [$tech findLayer $long]
  set m_short [$tech findLayer $short]
  if {$long eq "M7"} {
    odb::dbGuide_create $net $m_long $m_long [apply $span $found $found $run_low $run_high] 0
    odb::dbGuide_create $net $m_short $m_short [apply $span $c0 $found [expr {$r0 - 1}] [expr {$r0 + 1}]] 0
    foreach load $loads {
      lassign $load c r
      odb::dbGuide_create $net $m_short $m_short [apply $span $found $c [expr {$r - 1}] [expr {$r + 1}]] 0
    }
  } else {
    odb::dbGuide_create $net $m_long $m_long [apply $span $run_low $run_high $found $found] 0
    odb::dbGuide_create $net $m_short $m_short [apply $span [expr {$c0 - 1}] [expr {$c0 + 1}] $r0 $found] 0
    foreach load $loads {
      lassign $load c r
      odb::dbGuide_create $net $m_short $m_short [apply $span [expr {$c - 1}] [expr {$c + 1}] $found $r] 0
    }
  }
  set ends [list [list $c0 $r0 $port_layer]]
  foreach load $loads {
    lappend ends [list [lindex $load 0] [lindex $load 1] M1]
  }
  foreach end $ends {
    lassign $end c r first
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
  set at [expr {[lindex $cells $found] / double($dbu)}]
  set axis [expr {$long eq "M7" ? "x" : "y"}]
  utl::info FLW 960 "[$net getName]: long run on $long at $axis [format %.2f $at] um\
    ([expr {$found - $start}] gcells from the port's), from the port on $port_layer at\
    ([format %.1f [expr {$x0 / double($dbu)}]], [format %.1f [expr {$y0 / double($dbu)}]])\
    to [llength $loads] load(s)"
  return $occupied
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
