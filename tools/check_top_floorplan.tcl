read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set missing 0

source [file join [file dirname [info script]] check_result.tcl]

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? {, ...} : {}}])"
}

proc overlaps {box lx ly ux uy} {
  expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

set shards {}
set sensors {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    upp_shard { lappend shards $inst }
    pvt_sensor { lappend sensors $inst }
  }
}
result [expr {[llength $shards] == 8 && [llength $sensors] == 1}] macros \
  "[llength $shards] upp_shard and [llength $sensors] pvt_sensor, 8 and 1 planned"
if {[llength $shards] != 8 || [llength $sensors] != 1} {
  puts "check_top_floorplan: $passed passed, $failed failed"
  exit 1
}

# two rows of four shards, plain channels of at most 10 um between neighbours
set rows {}
foreach inst $shards {
  dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}
set row_sizes [lmap {y members} $rows {llength $members}]
result [expr {$row_sizes eq {4 4}}] shard_rows "shards per row $row_sizes, two rows of four planned"

set widths {}
set too_wide {}
set channel_boxes {}
dict for {y members} $rows {
  set members [lmap item [lsort -integer -index 0 $members] {lindex $item 1}]
  foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    lappend widths [um $gap]
    if {$gap < 0 || $gap > 10 * $dbu} {
      lappend too_wide "[$west getName]-[$east getName] [um $gap] um"
    }
    lappend channel_boxes [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  }
}
result [expr {![llength $too_wide]}] channel_width "channels [join $widths {, }] um, 0 to 10 um allowed[examples $too_wide]"

set in_channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach channel $channel_boxes {
    if {[overlaps [$inst getBBox] {*}$channel]} {
      lappend in_channels [$inst getName]
      break
    }
  }
}
result [expr {![llength $in_channels]}] channel_cells "[llength $in_channels] cells in the channels[examples $in_channels]"

# port edges: header and result ports on the west edge within the spine, the rest on the north edge
set die [$block getDieArea]
set south_top [$die yMin]
set north_bottom [$die yMax]
foreach inst $shards {
  set box [$inst getBBox]
  if {[$box yMax] <= ([$die yMin] + [$die yMax]) / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set west_ports {}
set north_ports {}
set unplanned {}
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(hdr[01]|res[01])_} $name]} {
    set edge west
    lappend west_ports $name
  } elseif {[regexp {^(evt_|reg_|scan_|core_clk$|ref_clk$|core_rst_n$|ref_rst_n$)} $name]} {
    set edge north
    lappend north_ports $name
  } else {
    lappend unplanned $name
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend off_edge "$name unplaced"
  }
  foreach box $boxes {
    if {$edge eq "west" && ([$box xMin] != [$die xMin] || [$box yMin] < $south_top || [$box yMax] > $north_bottom)} {
      lappend off_edge "$name at [um [$box xMin]] [um [$box yMin]]"
    }
    if {$edge eq "north" && [$box yMax] != [$die yMax]} {
      lappend off_edge "$name at [um [$box xMin]] [um [$box yMin]]"
    }
  }
}
result [expr {![llength $unplanned]}] port_groups "[llength $unplanned] signal ports with no planned edge[examples $unplanned]"
result [expr {![llength $off_edge]}] port_edges "[llength $west_ports] ports on the west edge between [um $south_top]\
  and [um $north_bottom] um, [llength $north_ports] on the north edge; [llength $off_edge] elsewhere[examples $off_edge]"

# sensor keep-out: no cell within 5 um of the sensor
set sensor [lindex $sensors 0]
set sensor_box [$sensor getBBox]
set keepout [expr {5 * $dbu}]
set keepout_box [list [expr {[$sensor_box xMin] - $keepout}] [expr {[$sensor_box yMin] - $keepout}] \
  [expr {[$sensor_box xMax] + $keepout}] [expr {[$sensor_box yMax] + $keepout}]]
set inside {}
foreach inst [$block getInsts] {
  if {$inst ne $sensor && [overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend inside [$inst getName]
  }
}
result [expr {![llength $inside]}] keepout_cells "[llength $inside] cells in the keep-out from\
  ([um [lindex $keepout_box 0]], [um [lindex $keepout_box 1]]) to ([um [lindex $keepout_box 2]],\
  [um [lindex $keepout_box 3]]) um[examples $inside]"

# Signal shapes below M7 over the sensor: the sensor's own pins, then every routed shape. A via counts
# by its lower layer.
set m7_level [[$tech findLayer M7] getRoutingLevel]
set low_pins {}
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] < $m7_level} {
        lappend low_pins "[$mterm getName] [$layer getName]"
      }
    }
  }
}
result [expr {![llength $low_pins]}] sensor_pins "[llength $low_pins] sensor signal pin shapes below M7[examples $low_pins]"

proc lowest_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getBottomLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

set sensor_coords [list [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]]
set wired 0
set low_shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[overlaps $shape {*}$sensor_coords] && [lowest_level $shape] < $m7_level} {
        lappend low_shapes [$net getName]
      }
    }
  }
}
set low_nets [lsort -unique $low_shapes]
if {$wired} {
  result [expr {![llength $low_shapes]}] sensor_wires "$wired routed signal nets, [llength $low_shapes] shapes\
    below M7 over the sensor on [llength $low_nets] nets[examples $low_nets]"
} elseif {$routed} {
  result 0 sensor_wires "no routed signal net in a database given as routed"
} else {
  incr missing
  puts "N/A sensor_wires: no routed signal net, the database is placed only; wires over the sensor are not checked"
}

puts "check_top_floorplan: $passed passed, $failed failed, $missing not applicable"
if {$failed} {
  exit 1
}
