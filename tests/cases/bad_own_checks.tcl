# Plants faults in a copy of a level's database (BAD_SOURCE to BAD_DB) for the own-checks-fails target.
# Both levels: half of the logic cells turned SLVT, and a chain of buffers in the clock of one register
# (renamed bad_clock_flop).
# The shard: buffers added past its utilization. The top: a shard moved 5 um east (channels of 14.7 and
# 4.7 um), a cell in the sensor keep-out, hdr0_valid on the south edge, an M3 wire over the sensor,
# buffer chains into u_shard3/lkp_valid[0] and out of u_shard5/ret_valid[0], and one in the clock of
# u_shard6.
read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# count buffers between an instance pin and its net, at the pin
proc insert_chain {iterm count} {
  global block buffer
  set net [$iterm getNet]
  set name [$iterm getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set input [$iterm isInputSignal]
  $iterm disconnect
  set previous [odb::dbNet_create $block "bad_chain_[$block getName]_[llength [$block getNets]]"]
  if {$input} {
    set first $net
  } else {
    $iterm connect $previous
    set first $previous
  }
  set wire_in $first
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer "bad_chain_[llength [$block getInsts]]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $wire_in
    if {$index == $count - 1 && !$input} {
      set wire_out $net
    } else {
      set wire_out [odb::dbNet_create $block "bad_chain_net_[llength [$block getNets]]"]
    }
    [$inst findITerm Y] connect $wire_out
    set wire_in $wire_out
  }
  if {$input} {
    $iterm connect $wire_in
  }
  puts "bad_own_checks: $count buffers at $name"
}

# SLVT: every other logic cell
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set faster [$db findMaster ${stem}SL]
  if {$faster ne "NULL" && [$inst swapMaster $faster]} {
    incr swapped
  }
}
puts "bad_own_checks: $swapped cells turned SLVT"

# clock: a chain in front of one flop's clock pin, the flop renamed so that the check's report names it
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst rename bad_clock_flop
    insert_chain [$inst findITerm CLK] 16
    break
  }
}

if {[$block getName] eq "upp_shard"} {
  # utilization: copies of the largest buffer until 5% of the core is added
  set core [$block getCoreArea]
  set largest NULL
  set largest_area 0
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[string match BUF* [$master getName]] && $area > $largest_area} {
        set largest $master
        set largest_area $area
      }
    }
  }
  set target [expr {0.05 * [$core dx] * [$core dy]}]
  set added 0
  for {set area 0.0} {$area < $target} {set area [expr {$area + $largest_area}]} {
    set inst [odb::dbInst_create $block $largest "bad_fill_$added"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    incr added
  }
  puts "bad_own_checks: $added [$largest getName] added"
} else {
  set sensor NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pvt_sensor"} {
      set sensor $inst
    }
  }
  set sensor_box [$sensor getBBox]

  # channel
  set shard [$block findInst u_shard2]
  set box [$shard getBBox]
  $shard setPlacementStatus PLACED
  $shard setLocation [expr {[$box xMin] + 5 * $dbu}] [$box yMin]
  $shard setPlacementStatus FIRM

  # keep-out: one cell 3 um below the sensor
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      $inst setLocation [$sensor_box xMin] [expr {[$sensor_box yMin] - 3 * $dbu}]
      puts "bad_own_checks: [$inst getName] in the keep-out"
      break
    }
  }

  # port edge
  set die [$block getDieArea]
  place_pin -pin_name hdr0_valid -layer M5 -location [list 100.0 [expr {[$die yMin] / double($dbu)}]] \
    -pin_size {0.024 0.240} -force_to_die_boundary

  # an M3 wire across the sensor
  # a routed net's own wire is replaced, since a net holds one
  set net [[[$block findInst u_shard0] findITerm lkp_valid[0]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[$db getTech] findLayer M3] ROUTED
  set y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]
  $encoder addPoint [expr {[$sensor_box xMin] - 2 * $dbu}] $y
  $encoder addPoint [expr {[$sensor_box xMax] + 2 * $dbu}] $y
  $encoder end
  puts "bad_own_checks: M3 wire of [$net getName] over the sensor"

  # shard budgets and clock
  insert_chain [[$block findInst u_shard3] findITerm lkp_valid[0]] 30
  insert_chain [[$block findInst u_shard5] findITerm ret_valid[0]] 30
  insert_chain [[$block findInst u_shard6] findITerm core_clk] 8
}

write_db $::env(BAD_DB)
