set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets; the sensor has its own supply at core voltage and shares the ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -pin_pattern {^VDD_SNS$} -power
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS
global_connect

# shards and sensor by master
set shard_names {}
set sensor_names {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    upp_shard { lappend shard_names [$inst getName] }
    pvt_sensor { lappend sensor_names [$inst getName] }
  }
}
set sensor [$block findInst [lindex $sensor_names 0]]

# the spine lies between the two rows of shards
set spine_ly Inf
set spine_uy -Inf
foreach name $shard_names {
  set box [[$block findInst $name] getBBox]
  set spine_ly [expr {min($spine_ly, [$box yMax] / double($dbu))}]
  set spine_uy [expr {max($spine_uy, [$box yMin] / double($dbu))}]
}
set sensor_box [$sensor getBBox]
set sensor_cx [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_cy [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# Bumps stand on a 40 um grid for each rail, VSS at the sensor center and VDD half a pitch away in x and y.
# M9 and M8 straps run under every bump column and row, so a strap of one rail lies every 20 um.
set bump_pitch 40.0
set m9_width 4.0
set m8_width 2.0
# stripe offsets count to the strap's center line
proc first_offset {center low pitch} {
  set offset [expr {fmod($center - $low, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}
set m9_offset [first_offset [expr {$sensor_cx + $bump_pitch / 2.0}] $core_lx $bump_pitch]
set m8_offset [first_offset [expr {$sensor_cy + $bump_pitch / 2.0}] $core_ly $bump_pitch]

# spine straps; M6 starts half a pitch inside the spine, clear of the shards' edges
set m6_pitch 5.4
set m6_offset [first_offset [expr {$spine_ly + $m6_pitch / 2.0}] $core_ly $m6_pitch]

# core grid: rails, spine straps and the bump straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -nets {VDD VSS} -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -nets {VDD VSS} -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -nets {VDD VSS} -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -nets {VDD VSS} -layer M8 -width $m8_width -spacing [expr {$bump_pitch / 2.0 - $m8_width}] \
  -pitch $bump_pitch -offset $m8_offset
add_pdn_stripe -grid core -nets {VDD VSS} -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2.0 - $m9_width}] \
  -pitch $bump_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# shards: their M6 pins meet the M7 straps above them
define_pdn_grid -name shard -macro -cells upp_shard -voltage_domains CORE
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch {0.34 0.08}

# Sensor: VDD_SNS from two bumps over the sensor, 10 um either side of its center, which take the place of the
# center VSS bump. Its M8 straps alternate VDD_SNS and VSS, and the VSS straps meet the core M7 straps.
define_pdn_grid -name sensor -macro -cells pvt_sensor -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sensor -layer M8 -nets {VDD_SNS VSS} -width $m8_width -spacing [expr {10.0 - $m8_width}] \
  -pitch 20.0 -offset 5.0
add_pdn_stripe -grid sensor -layer M9 -nets {VDD_SNS} -width $m9_width -pitch 20.0 -offset 5.0
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
