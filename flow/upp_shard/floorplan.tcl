set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_top [$core yMax]

# srams
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 8} {
  utl::error FLW 801 "expected 8 fakeram_256x128 instances, found [llength $srams]"
}
set srams [lmap sram [lsort -dictionary -index 0 $srams] {lindex $sram 1}]

# Four pairs along the north edge, subtable 0 in the west half. The first SRAM of a pair is mirrored
# (FN, pins east) and the second is not (N, pins west), so both face the pair's channel. The row is
# flush with the core's west, north and east edges, so that no short row is left beside it. The
# core's top sits on a multiple of the M4 pitch, which puts every SRAM pin on a track.
set master [[lindex $srams 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set pair_pitch [expr {$core_width / 4}]
set channel [expr {$pair_pitch - 2 * $sram_width}]
set sram_y [expr {$core_top - $sram_height}]
foreach {west east} $srams pair {0 1 2 3} {
  set pair_left [expr {$core_left + $pair * $pair_pitch}]
  $west setOrient MY
  $west setLocation $pair_left $sram_y
  $west setPlacementStatus FIRM
  $east setOrient R0
  $east setLocation [expr {$pair_left + $sram_width + $channel}] $sram_y
  $east setPlacementStatus FIRM
}
utl::info FLW 802 "srams placed in four pairs, channel [expr {$channel / double($dbu)}] um"

# pins
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 803 "port $name not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_pin_row {names x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# All signal pins are on the south (spine) edge, on M5, every sixth track. The lookup, operation and
# return ports fill the west half in that order, the clock pin is at the middle, and scan sits at the
# east end.
set track_pitch 0.048
set pin_pitch [expr {6 * $track_pitch}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {($die_left + $die_right) / 2}]
proc on_track {x} {
  expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}

set west_pins {}
foreach port {lkp_valid lkp_data lkp_credit op_valid op_data op_credit ret_valid ret_data ret_op_valid
  ret_op_code clear_done core_rst_n} {
  lappend west_pins {*}[port_bits $block $port]
}
set west_end [place_pin_row $west_pins [on_track [expr {$die_left + 2.0}]] $pin_pitch]
if {$west_end > $die_middle} {
  utl::error FLW 804 "west pins run to $west_end um, past the middle at $die_middle um"
}

place_pin_row core_clk [on_track $die_middle] $pin_pitch

set scan_pins {}
foreach port {scan_en scan_in scan_out} {
  lappend scan_pins {*}[port_bits $block $port]
}
place_pin_row $scan_pins [on_track [expr {$die_right - 2.0 - [llength $scan_pins] * $pin_pitch}]] $pin_pitch
