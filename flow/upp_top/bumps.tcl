set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]

# Bumps: VSS on a 40 um grid through the sensor center, VDD half a pitch away in x and y, and two
# VDD_SNS bumps 10 um either side of the sensor center in place of the center VSS bump. Each becomes
# a 4 um square pin on the M9 strap under it, so the supply is fed at the bumps and nowhere else.
set pitch [expr {round(40.0 * $dbu)}]
set half [expr {$pitch / 2}]
set side [expr {round(4.0 * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvt_sensor"} {
    set sensor_box [$inst getBBox]
  }
}
set center_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
set center_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]

# M9 wires of a net
proc m9_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc add_bump {block net layer x y side} {
  set name "[$net getName]_bump_[llength [$net getBTerms]]"
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  set half [expr {$side / 2}]
  odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
}

set die [$block getDieArea]
foreach {net_name offset} [list VSS 0 VDD $half] {
  set net [$block findNet $net_name]
  set boxes [m9_boxes $net $m9]
  set count 0
  for {set x [expr {$center_x + $offset - ($center_x / $pitch + 1) * $pitch}]} {$x < [$die xMax]} {incr x $pitch} {
    for {set y [expr {$center_y + $offset - ($center_y / $pitch + 1) * $pitch}]} {$y < [$die yMax]} {incr y $pitch} {
      if {$net_name eq "VSS" && $x == $center_x && $y == $center_y} {
        continue
      }
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x - $side / 2 >= $lx && $x + $side / 2 <= $ux && $y - $side / 2 >= $ly && $y + $side / 2 <= $uy} {
          add_bump $block $net $m9 $x $y $side
          incr count
          break
        }
      }
    }
  }
  utl::info FLW 850 "$count $net_name bumps"
}

set net [$block findNet VDD_SNS]
foreach dx [list [expr {-$half / 2}] [expr {$half / 2}]] {
  add_bump $block $net $m9 [expr {$center_x + $dx}] $center_y $side
}
utl::info FLW 851 "[llength [$net getBTerms]] VDD_SNS bumps"
