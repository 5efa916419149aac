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
# lose their wires and are routed again: the incremental global route, then detailed routing.
proc eco_reroute {block before drc_report {extra {}}} {
  set touched [dict create]
  foreach net $extra {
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
  route_changed_only $block $touched $drc_report
  filler_placement $::env(FILL_CELLS)
  global_connect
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
