# Plants three floorplan faults in a copy of the placed shard (BAD_SOURCE to BAD_DB) for the
# check-floorplan-fails target: the first SRAM turned to face away from its channel, the clock pin
# moved to the north edge, and one scan flop cut out of its chain.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set west [lindex [lsort -integer -index 0 $srams] 0 1]
set box [$west getBBox]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation [$box xMin] [$box yMin]
$west setPlacementStatus FIRM

set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2000.0}]
place_pin -pin_name core_clk -layer M5 -location [list $middle [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.240} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_DB)
