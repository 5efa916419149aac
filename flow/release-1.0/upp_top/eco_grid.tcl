set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach name {M6 M7 M8 M9 V6 V7 V8} {
  set layer($name) [$tech findLayer $name]
}
set supplies [list [$block findNet VDD] [$block findNet VSS]]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sizes from the deck: M8 and M9 at most 4 um wide and 1 um apart once longer than 1 um, M7 at
# most 0.64 um wide and never an even multiple of 32 nm, and cuts of V6 and V7 45 nm apart.
set m9_width [um 4.0]
set m9_pitch [um 5.0]
set m8_width [um 1.7]
set wide_space [um 1.0]
set pad_width [um 0.608]
set pad_space [um 0.1]
set bump_pad [um 16.0]

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# shards and sensor
set shards {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    upp_shard { lappend shards $inst }
    pvt_sensor { set sensor $inst }
  }
}

# The sensor keeps its own grid (VDD_SNS and VSS on M8 and M9 within its halo); the new straps stay a
# wide spacing clear of it.
set sensor_box [$sensor getBBox]
set keep [list [expr {[$sensor_box xMin] - [um 1.0]}] [expr {[$sensor_box yMin] - [um 1.0]}] \
  [expr {[$sensor_box xMax] + [um 1.0]}] [expr {[$sensor_box yMax] + [um 1.0]}]]
lassign $keep keep_lx keep_ly keep_ux keep_uy
set clear [list [expr {$keep_lx - $wide_space}] [expr {$keep_ly - $wide_space}] \
  [expr {$keep_ux + $wide_space}] [expr {$keep_uy + $wide_space}]]

proc inside {box area} {
  lassign $area lx ly ux uy
  expr {[$box xMin] >= $lx && [$box yMin] >= $ly && [$box xMax] <= $ux && [$box yMax] <= $uy}
}

# intervals of [low, high] that remain once the spans in cuts are taken out
proc subtract {low high cuts} {
  set pieces [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set next {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
        lappend next $piece
        continue
      }
      if {$cut_low > $piece_low} {
        lappend next [list $piece_low $cut_low]
      }
      if {$cut_high < $piece_high} {
        lappend next [list $cut_high $piece_high]
      }
    }
    set pieces $next
  }
  return $pieces
}

# the bump-strap grid on M8 and M9, and its vias, outside the sensor
set removed 0
foreach net $supplies {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M8" ni $layers} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      if {![inside $box $keep]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 880 "$removed shapes of the bump-strap grid removed"

# supply wiring by net and layer, for the vias below
proc shapes_of {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set wiring [dict create]
foreach net $supplies {
  dict set wiring [$net getName] [odb::dbSWire_create $net ROUTED]
}
proc add_rect {net layer_name box} {
  global wiring layer
  odb::dbSBox_create [dict get $wiring [$net getName]] $layer($layer_name) {*}$box STRIPE
}

# Via arrays are sized to the overlap of the two wires: cuts at the kit's size and the spacing that
# the deck asks, as many as fit with the least enclosure, centred.
set via_types [dict create]
proc via_for {cut_layer width height} {
  global block tech via_types
  set key "$cut_layer $width $height"
  if {[dict exists $via_types $key]} {
    return [dict get $via_types $key]
  }
  switch $cut_layer {
    V6 { lassign {32 48 11 M6 M7 M7_M6} cut space enclosure bottom top rule }
    V7 { lassign {32 46 11 M7 M8 M8_M7} cut space enclosure bottom top rule }
    V8 { lassign {40 74 20 M8 M9 M9_M8} cut space enclosure bottom top rule }
  }
  set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    return ""
  }
  set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  set via [odb::dbVia_create $block "eco_[string tolower $cut_layer]_${width}_${height}"]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut_layer]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  dict set via_types $key $via
  return $via
}

proc add_via {net cut_layer lx ly ux uy} {
  global wiring
  set via [via_for $cut_layer [expr {$ux - $lx}] [expr {$uy - $ly}]]
  if {$via eq ""} {
    return 0
  }
  odb::dbSBox_create [dict get $wiring [$net getName]] $via [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] STRIPE
  return 1
}

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set lx [expr {max($alx, $blx)}]
  set ly [expr {max($aly, $bly)}]
  set ux [expr {min($aux, $bux)}]
  set uy [expr {min($auy, $buy)}]
  if {$lx >= $ux || $ly >= $uy} {
    return {}
  }
  list $lx $ly $ux $uy
}

# Bumps: VDD and VSS on a 40 um grid, VDD half a pitch from VSS in x and y (bumps.tcl). M9 straps of
# 4 um stand every 5 um, in bands of one net centred on each bump column.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set bump_x [dict create]
set bump_y [dict create]
foreach net $supplies {
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      dict set bump_x [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] 1
      dict set bump_y [$net getName] [expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
  }
}
set vdd_column [lindex [lsort -integer [dict keys [dict get $bump_x VDD]]] 0]
set vss_column [lindex [lsort -integer [dict keys [dict get $bump_x VSS]]] 0]
set bump_pitch [expr {2 * abs($vss_column - $vdd_column)}]
set band [expr {$bump_pitch / 2}]
set m9_straps {}
set first [expr {$vdd_column - (($vdd_column - $core_lx) / $m9_pitch) * $m9_pitch}]
for {set x $first} {$x + $m9_width / 2 <= $core_ux} {incr x $m9_pitch} {
  if {$x - $m9_width / 2 < $core_lx} {
    continue
  }
  # the band of a net reaches half a band either side of its bump column
  set phase [expr {(($x - $vdd_column) % $bump_pitch + $bump_pitch) % $bump_pitch}]
  set net [expr {($phase < $band / 2 || $phase >= $bump_pitch - $band / 2) ? $vdd : $vss}]
  set lx [expr {$x - $m9_width / 2}]
  set ux [expr {$x + $m9_width / 2}]
  set cuts {}
  if {$ux > [lindex $clear 0] && $lx < [lindex $clear 2]} {
    lappend cuts [list [lindex $clear 1] [lindex $clear 3]]
  }
  foreach piece [subtract $core_ly $core_uy $cuts] {
    lassign $piece ly uy
    set box [list $lx $ly $ux $uy]
    add_rect $net M9 $box
    lappend m9_straps [list $net $box]
  }
}
utl::info FLW 881 "[llength $m9_straps] M9 straps"

# M6 pins of the shards, VDD and VSS, in the top's coordinates
proc shard_pins {inst} {
  set pins {}
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {$name ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} {
          continue
        }
        set lx [$geometry xMin]
        set ly [$geometry yMin]
        set ux [$geometry xMax]
        set uy [$geometry yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {[$box getDX] - $ux}] [expr {[$box getDX] - $lx}]] lx ux
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$box getDY] - $uy}] [expr {[$box getDY] - $ly}]] ly uy
        }
        lappend pins [list $name [expr {[$box xMin] + $lx}] [expr {[$box yMin] + $ly}] \
          [expr {[$box xMin] + $ux}] [expr {[$box yMin] + $uy}]]
      }
    }
  }
  return [lsort -integer -index 2 $pins]
}

# M8 rows. Over each shard row they follow the shards' M6 pins, which come in VDD and VSS pairs
# 0.384 um apart every 5.4 um: the row of the pair's lower pin lies below the pair and the other
# above it, a wide spacing apart, so that each pin meets its own row through a short M7 pad. The
# spine between the shard rows gets rows of the same width alternating at a wide spacing.
set rows {}
set shard_rows [dict create]
foreach inst $shards {
  dict set shard_rows [[$inst getBBox] yMin] $inst
}
set bands {}
foreach y [lsort -integer [dict keys $shard_rows]] {
  set inst [dict get $shard_rows $y]
  set box [$inst getBBox]
  set pins [shard_pins $inst]
  set band_rows {}
  for {set index 0} {$index + 1 < [llength $pins]} {incr index 2} {
    lassign [lindex $pins $index] lower_net - lower_ly - lower_uy
    lassign [lindex $pins [expr {$index + 1}]] upper_net - upper_ly - upper_uy
    set middle [expr {($lower_uy + $upper_ly) / 2}]
    lappend band_rows [list $lower_net [expr {$middle - $wide_space / 2 - $m8_width}] [expr {$middle - $wide_space / 2}]]
    lappend band_rows [list $upper_net [expr {$middle + $wide_space / 2}] [expr {$middle + $wide_space / 2 + $m8_width}]]
  }
  lappend bands [list [$box yMin] [$box yMax] $band_rows]
}
foreach item $bands {
  lassign $item - - band_rows
  foreach row $band_rows {
    lappend rows $row
  }
}
# spine rows, between the last row of the south band and the first of the north band
set south_top [lindex [lindex [lindex [lindex $bands 0] 2] end] 2]
set south_net [lindex [lindex [lindex [lindex $bands 0] 2] end] 0]
set north_bottom [lindex [lindex [lindex [lindex $bands 1] 2] 0] 1]
set net [expr {$south_net eq "VDD" ? "VSS" : "VDD"}]
for {set ly [expr {$south_top + $wide_space}]} {$ly + $m8_width + $wide_space <= $north_bottom} \
  {incr ly [expr {$m8_width + $wide_space}]} {
  lappend rows [list $net $ly [expr {$ly + $m8_width}]]
  set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}
set m8_rows {}
foreach row $rows {
  lassign $row name ly uy
  if {$ly < $core_ly || $uy > $core_uy} {
    continue
  }
  set cuts {}
  if {$uy > [lindex $clear 1] && $ly < [lindex $clear 3]} {
    lappend cuts [list [lindex $clear 0] [lindex $clear 2]]
  }
  foreach piece [subtract $core_lx $core_ux $cuts] {
    lassign $piece lx ux
    set box [list $lx $ly $ux $uy]
    add_rect [$block findNet $name] M8 $box
    lappend m8_rows [list $name $box]
  }
}
utl::info FLW 882 "[llength $m8_rows] M8 rows"

# Each shard's supply current enters at the centre of its pins, so an M7 pad at the centre of each
# pin takes it straight to the pin's own M8 row. A pad that would come near the other net's M7
# strap moves beside it.
set m7_straps {}
foreach net $supplies {
  foreach box [shapes_of $net M7] {
    lappend m7_straps [list [$net getName] $box]
  }
}
proc rows_of {name} {
  global m8_rows
  set found {}
  foreach row $m8_rows {
    if {[lindex $row 0] eq $name} {
      lappend found [lindex $row 1]
    }
  }
  return $found
}
set pads 0
set v6 0
set v7 0
foreach inst $shards {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach pin [shard_pins $inst] {
    lassign $pin name pin_lx pin_ly pin_ux pin_uy
    set pin_cy [expr {($pin_ly + $pin_uy) / 2}]
    # nearest row of the pin's net
    set best {}
    foreach row [rows_of $name] {
      lassign $row - row_ly - row_uy
      set distance [expr {abs(($row_ly + $row_uy) / 2 - $pin_cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_ly $row_uy]
      }
    }
    lassign $best - row_ly row_uy
    set pad_ly [expr {min($pin_ly, $row_ly)}]
    set pad_uy [expr {max($pin_uy, $row_uy)}]
    # x of the pad: on the centre, or beside the other net's strap; none where a strap of the pin's
    # own net already crosses the centre
    set positions [list $centre]
    foreach strap $m7_straps {
      lassign $strap strap_net strap_box
      lassign $strap_box strap_lx strap_ly strap_ux strap_uy
      if {$strap_uy < $pad_ly || $strap_ly > $pad_uy} {
        continue
      }
      if {$strap_lx - $pad_space < $centre + $pad_width / 2 && $strap_ux + $pad_space > $centre - $pad_width / 2} {
        if {$strap_net eq $name} {
          set positions {}
          break
        }
        set positions [list [expr {$strap_lx - $pad_space - $pad_width / 2}] [expr {$strap_ux + $pad_space + $pad_width / 2}]]
      }
    }
    foreach x $positions {
      set pad [list [expr {$x - $pad_width / 2}] $pad_ly [expr {$x + $pad_width / 2}] $pad_uy]
      add_rect [$block findNet $name] M7 $pad
      incr pads
      incr v6 [add_via [$block findNet $name] V6 {*}[overlap $pad [list $pin_lx $pin_ly $pin_ux $pin_uy]]]
      incr v7 [add_via [$block findNet $name] V7 {*}[overlap $pad [list [lindex $pad 0] $row_ly [lindex $pad 2] $row_uy]]]
    }
  }
}
utl::info FLW 883 "$pads M7 pads at the shards' centres, $v6 V6 and $v7 V7 arrays"

# The grid's V6 arrays between M6 and the M7 straps keep two columns of cuts 0.34 um apart; each
# becomes the full array that the deck allows, seven columns.
set dense 0
foreach net $supplies {
  foreach swire [$net getSWires] {
    if {$swire in [dict values $wiring]} {
      continue
    }
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getViaParams] getCutLayer] ne $layer(V6)} {
        continue
      }
      set overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      incr dense [add_via $net V6 {*}$overlap]
    }
  }
}
utl::info FLW 886 "$dense V6 arrays filled out"

# the M7 straps meet the M8 rows, and the M8 rows the M9 straps, of their own net
set v7 0
foreach strap $m7_straps {
  lassign $strap name strap_box
  foreach row [rows_of $name] {
    set cross [overlap $strap_box $row]
    if {$cross ne ""} {
      incr v7 [add_via [$block findNet $name] V7 {*}$cross]
    }
  }
}
set v8 0
foreach strap $m9_straps {
  lassign $strap net strap_box
  foreach row [rows_of [$net getName]] {
    set cross [overlap $strap_box $row]
    if {$cross ne ""} {
      incr v8 [add_via $net V8 {*}$cross]
    }
  }
}
utl::info FLW 884 "$v7 V7 arrays from the M7 straps, $v8 V8 arrays"

# Bumps become pads of 16 um: a pin on each M9 strap of the bump's net under the pad.
# Grid points that the old straps did not reach (the bottom rows) get bumps too, where the pad lies
# inside the core and clear of the sensor.
proc bump_pin {bterm net cx cy} {
  global bump_pad m9_straps layer
  set pad [list [expr {$cx - $bump_pad / 2}] [expr {$cy - $bump_pad / 2}] [expr {$cx + $bump_pad / 2}] [expr {$cy + $bump_pad / 2}]]
  set pin [odb::dbBPin_create $bterm]
  foreach strap $m9_straps {
    lassign $strap strap_net strap_box
    if {$strap_net ne $net} {
      continue
    }
    set cross [overlap $strap_box $pad]
    if {$cross ne ""} {
      odb::dbBox_create $pin $layer(M9) {*}$cross
    }
  }
  $pin setPlacementStatus FIRM
}
set bumps 0
set added 0
foreach net $supplies {
  set name [$net getName]
  set taken [dict create]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbBPin_destroy $pin
      bump_pin $bterm $net $cx $cy
      dict set taken "$cx $cy" 1
      incr bumps
    }
  }
  set column [lindex [lsort -integer [dict keys [dict get $bump_x $name]]] 0]
  set row [lindex [lsort -integer [dict keys [dict get $bump_y $name]]] 0]
  set column [expr {$column - (($column - $core_lx) / $bump_pitch) * $bump_pitch}]
  set row [expr {$row - (($row - $core_ly) / $bump_pitch) * $bump_pitch}]
  for {set cx $column} {$cx + $bump_pad / 2 <= $core_ux} {incr cx $bump_pitch} {
    for {set cy $row} {$cy + $bump_pad / 2 <= $core_uy} {incr cy $bump_pitch} {
      set pad [list [expr {$cx - $bump_pad / 2}] [expr {$cy - $bump_pad / 2}] [expr {$cx + $bump_pad / 2}] [expr {$cy + $bump_pad / 2}]]
      if {[dict exists $taken "$cx $cy"] || [lindex $pad 0] < $core_lx || [lindex $pad 1] < $core_ly
        || [overlap $pad $clear] ne ""} {
        continue
      }
      set bterm [odb::dbBTerm_create $net "${name}_bump_[llength [$net getBTerms]]"]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      bump_pin $bterm $net $cx $cy
      incr added
    }
  }
}
utl::info FLW 885 "$bumps bumps as pads of [expr {$bump_pad / double($dbu)}] um, $added added"
