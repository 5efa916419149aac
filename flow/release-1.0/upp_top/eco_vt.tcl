# The top's last ECO, on the routed ECO layout (variant eco), with no new wiring: every top cell on a
# setup path into a shard that flat timing of both levels finds near a miss takes its SLVT twin, which
# has the same footprint and pins, so the wires stay as routed. Writes 6_1_fill.odb and .sdc of the
# variant eco_vt, from which the flow's final report and GDS steps run.
#
# Flat sessions on the ECO layout list each top cell on such a path with its stage delay and the
# path's slack (tools/eco_endpoints.tcl, ECO_PATHS=all): the ECO's own upsizing saw only the worst
# path to each endpoint, and lkp_data_east[38] reached shard 7's lane 0 compare at -16.3 ps in
# top_r06_route behind lane bit 18 at -29.6 ps.
source $::env(SCRIPTS_DIR)/load.tcl
file mkdir $::env(RESULTS_DIR)
foreach suffix {odb sdc} {
  file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.$suffix $::env(RESULTS_DIR)/8_eco_vt_in.$suffix
}
load_design 8_eco_vt_in.odb 8_eco_vt_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# slack below this takes the swap, in ps: the ECO's setup target
set setup_target 8.0
set worst [dict create]
set files 0
foreach file $::env(ECO_ENDPOINTS) {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "stage"} {
      continue
    }
    if {[llength $fields] != 5} {
      utl::error FLW 905 "$file: a stage line without its master: $line"
    }
    lassign $fields - name delay slack master
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $delay $master]
    }
  }
  close $channel
  incr files
}
if {!$files} {
  utl::error FLW 906 "no flat endpoint files"
}

set swapped 0
set kept 0
dict for {name row} $worst {
  lassign $row slack delay
  if {$slack >= $setup_target} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 907 "$name: not in the database"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master - stem]} {
    incr kept
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]
    || [$twin getHeight] != [[$inst getMaster] getHeight]} {
    utl::warn FLW 908 "$name ($master): no SLVT twin of the same size"
    incr kept
    continue
  }
  $inst swapMaster $twin
  utl::info FLW 909 "$name: $master to ${stem}SL ([format %.1f $delay] ps, path at [format %.1f $slack] ps)"
  incr swapped
}
utl::info FLW 910 "$swapped cells swapped to SLVT, $kept on such paths already SLVT or without a twin"

# The ECO's legalisation (legalize_new in flow/upp_shard/eco_common.tcl) held every placed cell
# LOCKED and then set every LOCKED cell PLACED, so the macros and tap cells, which the flow had
# LOCKED, came out PLACED; the sign-off's check_placement then refused the mirrored shards' padding
# (DPL-0011 on u_shard1, 3, 5 and 7; top_r06_route's database passes). Neither moved: they were LOCKED
# while the ECO legalised. They are LOCKED again here.
set relocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [string match TAPCELL* [$master getName]]) && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
    incr relocked
  }
}
utl::info FLW 911 "$relocked macros and tap cells LOCKED again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
