# Routes the ECO's edited database (eco.tcl) in a session of its own and writes 6_1_fill.odb and .sdc
# of the variant, from which the flow's final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_edits.odb 7_eco_edits.sdc
set block [ord::get_db_block]

# The router kept the untouched nets' wires in its ECO mode and stopped twice on a pin without an
# access point (DRT-1231, top_r08_eco), each time on a scan flop's pin that has an M2 shape, and a
# second call in one session counted every violation twice. So every signal wire is routed again
# from the global route's guides, as in the flow's own route, which converged on this placement.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::info FLW 876 "$destroyed signal wires removed"

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
