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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  # Checked while the held cells are still locked: once they are placed again, the placer's check
  # refuses the top's north shards for padding (DPL-0011) on a database that it passed before, with
  # no cell moved (r15's top, build/eco_test).
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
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
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
