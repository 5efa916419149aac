# ECO on the routed shard, second session: the last slew, clock-slew and slack misses that sign-off
# reports on 6_final, mended in place after the clock splits of eco_split.tcl, with only the new and
# changed cells moved and their nets routed again. Writes 6_1_fill.odb and .sdc of the variant in
# ECO_RESULTS, from which the flow's final report and GDS steps run.
#
# Every net's parasitics come from the global route, before and after the repairs, as in the flow's
# own repair after global routing. The first version read the routed SPEF and let the repairs see
# changed nets without wires; its setup fell from -4.8 to -402.9 ps once they were routed
# (shard_r09_eco). On shard_r08 the global-route estimate read setup 15.7 ps and hold 8.5 ps better
# than sign-off's extraction, so the margins here are ECO_SETUP_MARGIN_PS and ECO_HOLD_MARGIN_PS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_split.odb 6_final.sdc
source flow/upp_shard/eco_common.tcl
set before [dict create]
set places [open $::env(RESULTS_DIR)/eco_before.txt]
while {[gets $places line] >= 0} {
  lassign $line name location master
  dict set before $name [list $location $master]
}
close $places
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_state "after the clock splits"



# data slew, then setup and hold, with the flow's margins; no pin swap, cloning or buffer removal,
# which would move loads between nets without changing any cell that the wire clean-up below finds
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_buffer_percent 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# The buffer budget can end hold repair (RSZ-0060); what it inserted stays, and the report says so.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal} message]} {
  utl::warn FLW 874 "hold repair stopped: $message"
}
report_state "after repair, before legalizing"

global_route -start_incremental
legalize_new $block $before
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
    && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
check_placement -verbose
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 873 "[dict size $touched] nets routed again"

global_route -end_incremental
estimate_parasitics -global_routing
report_state "after repair and the incremental route"

file mkdir $::env(ECO_RESULTS)
detailed_route -output_drc $::env(ECO_RESULTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
