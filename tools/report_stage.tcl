# make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=tools/report_stage.tcl, with REPORT_STAGE (such as
# 3_place): slack at each corner, the worst paths, cell counts by Vt and utilization, for runs/
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if {[string index $::env(REPORT_STAGE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  # clock wires as the tree step estimated them (pre_cts.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts "corner $corner: setup wns [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]\
    tns [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]\
    hold wns [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]\
    tns [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]"
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1

set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts "cells $cells (LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL],\
  [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]% SLVT)"
puts "utilization [format %.1f [expr {100 * $area / $core_area}]]% of [format %.0f $core_area] um2"
