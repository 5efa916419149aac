# Settings and procedures of the shard's ECO (eco.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
source flow/common/clock_layers.tcl

proc report_state {label} {
  utl::info FLW 870 "$label: setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
    hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps,\
    slew misses [sta::max_slew_violation_count]"
}

source flow/common/eco_route.tcl
