source flow/upp_top/geometry.tcl

# shards and sensor
set shards {}
set sensors {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    upp_shard { lappend shards $inst }
    pvt_sensor { lappend sensors $inst }
  }
}
if {[llength $shards] != 8 || [llength $sensors] != 1} {
  error "floorplan: expected 8 upp_shard and 1 pvt_sensor, found [llength $shards] and [llength $sensors]"
}
set sensor [lindex $sensors 0]

if {$channel < 0.0 || $channel > 10.0} {
  error "floorplan: channel of [format %.2f $channel] um between shards, allowed 0 to 10 um"
}

puts "floorplan: shard [format %.2f $shard_width] x [format %.2f $shard_height] um,\
  channel [format %.2f $channel] um, spine [format %.2f [expr {$spine_uy - $spine_ly}]] um"

# place_macro puts a macro's signal pins on their layer's tracks, so each x is rounded to that
# layer's pitch, inward
proc pin_pitch {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      return [$layer getPitchX]
    }
  }
  error "floorplan: [$master getName] has no signal pin"
}

proc on_track {x width high pitch dbu} {
  set x_dbu [expr {round($x * $dbu)}]
  set snapped [expr {(($x_dbu + $pitch - 1) / $pitch) * $pitch}]
  if {$snapped + round($width * $dbu) > round($high * $dbu)} {
    set snapped [expr {($x_dbu / $pitch) * $pitch}]
  }
  return [expr {$snapped / double($dbu)}]
}

# shard n stands in column n/2, even shards in the north row and odd shards in the south row;
# the south row is mirrored about the x axis, so every pin edge faces the spine
foreach inst $shards {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "floorplan: no shard index in [$inst getName]"
  }
  set column [expr {$index / 2}]
  set x [on_track [expr {$core_lx + $column * ($shard_width + $channel)}] $shard_width $core_ux \
    [pin_pitch $shard_master] $dbu]
  if {$index % 2 == 0} {
    set y $spine_uy
    set orientation R0
  } else {
    set y $core_ly
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# sensor at the spine center, pins north
set sensor_master [$sensor getMaster]
set sensor_width [expr {[$sensor_master getWidth] / double($dbu)}]
set sensor_height [expr {[$sensor_master getHeight] / double($dbu)}]
set sensor_x [on_track [expr {$spine_cx - $sensor_width / 2.0}] $sensor_width $core_ux [pin_pitch $sensor_master] \
  $dbu]
place_macro -macro_name [$sensor getName] -location [list $sensor_x [expr {$spine_cy - $sensor_height / 2.0}]] \
  -orientation R0

# sensor keep-out: a hard placement blockage 5 um wide all round, and no row inside it, so that
# no tap or end cap lands there either
set keepout [expr {round(5.0 * $dbu)}]
set sensor_box [$sensor getBBox]
set keepout_lx [expr {[$sensor_box xMin] - $keepout}]
set keepout_ly [expr {[$sensor_box yMin] - $keepout}]
set keepout_ux [expr {[$sensor_box xMax] + $keepout}]
set keepout_uy [expr {[$sensor_box yMax] + $keepout}]
odb::dbBlockage_create $block $keepout_lx $keepout_ly $keepout_ux $keepout_uy

# rows only in the spine; the channels stay plain, and rows through the keep-out are split around it
set spine_ly_dbu [expr {round($spine_ly * $dbu)}]
set spine_uy_dbu [expr {round($spine_uy * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_ly_dbu || [$box yMax] > $spine_uy_dbu} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= $keepout_ly || [$box yMin] >= $keepout_uy} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_ly [$box yMin]
  set row_lx [$box xMin]
  set row_ux [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_lx - $row_lx) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_lx $row_ly $orient HORIZONTAL $west_sites $site_width
  set east_lx [expr {$row_lx + (($keepout_ux - $row_lx + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_ux - $east_lx) / $site_width}]
  odb::dbRow_create $block ${name}_east $site $east_lx $row_ly $orient HORIZONTAL $east_sites $site_width
}

# The shard routes M6 between its supply straps, and its LEF leaves M6 open because the global
# router takes a macro obstruction as blocking the layer above too, which would close M7 over the
# shards. The top blocks M6 there itself: a routing blockage between each pair of straps.
set m6 [[[ord::get_db] getTech] findLayer M6]
set strap_spans {}
foreach mterm [$shard_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6} {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set strap_spans [lsort -integer -index 0 $strap_spans]
set blockages 0
foreach inst $shards {
  set box [$inst getBBox]
  set low [$box yMin]
  set high [$box yMax]
  set edges {}
  foreach span $strap_spans {
    lassign $span strap_ly strap_uy
    if {[$inst getOrient] eq "MX"} {
      lappend edges [list [expr {$high - $strap_uy}] [expr {$high - $strap_ly}]]
    } else {
      lappend edges [list [expr {$low + $strap_ly}] [expr {$low + $strap_uy}]]
    }
  }
  set y $low
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge strap_ly strap_uy
    if {$strap_ly > $y} {
      odb::dbObstruction_create $block $m6 [$box xMin] $y [$box xMax] $strap_ly
      incr blockages
    }
    set y $strap_uy
  }
  if {$y < $high} {
    odb::dbObstruction_create $block $m6 [$box xMin] $y [$box xMax] $high
    incr blockages
  }
}
utl::info FLW 852 "$blockages M6 blockages over [llength $shards] shards"
