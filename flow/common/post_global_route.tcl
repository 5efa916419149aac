# Hold repair after global routing, in rounds on the stage's own routes. The stage's repair estimates
# the nets of the hold buffers that it inserts from placement until the incremental global route at
# the end of the stage routes them; routed, the long port nets run on the upper layers and come out
# faster than estimated. r15's top left its repair at +12.0 ps of hold (its margin) and read -10.8 ps
# at FF on the stage's own routes (evt_data[123] into u_event.arrival_data[123]); one more round of
# 20 buffers brought that to -2.0 ps (top_r15_route). So the rounds go on, each routed before it is
# judged, until the routed hold reaches GRT_HOLD_FLOOR_PS or GRT_HOLD_ROUNDS rounds have run.
proc routed_hold_ps {} {
  estimate_parasitics -global_routing
  set worst Inf
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    utl::info FLW 900 "routed: $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    set worst [expr {min($worst, $hold)}]
  }
  return $worst
}

set hold [routed_hold_ps]
for {set round 1} {$round <= $::env(GRT_HOLD_ROUNDS) && $hold < $::env(GRT_HOLD_FLOOR_PS)} {incr round} {
  report_checks -path_delay min -group_path_count 1 -digits 1
  global_route -start_incremental
  repair_timing_helper -hold
  detailed_placement
  global_route -end_incremental
  set hold [routed_hold_ps]
  utl::info FLW 901 "hold round $round on the stage's routes: [format %.1f $hold] ps"
}
if {$hold < $::env(GRT_HOLD_FLOOR_PS)} {
  utl::warn FLW 902 "routed hold [format %.1f $hold] ps after $::env(GRT_HOLD_ROUNDS) rounds, under $::env(GRT_HOLD_FLOOR_PS) ps"
}
