# ECO on the routed shard: clock leaves whose sinks see a slow edge are split between the leaf buffer
# and copies of it, the new buffers legalized with every other cell held, and the nets that they
# change routed again. Writes 6_1_fill.odb and .sdc of the variant in ECO_RESULTS, from which the flow's final report and GDS
# steps run.
#
# The ECO repairs no data paths. Its first version repaired slew, setup and hold on the routed SPEF
# and fell from -4.8 to -402.9 ps once the changed nets were routed (shard_r09_eco); repairs on the
# global route's estimate in a second session stopped on the routed database (RSZ-0074, a route
# that reached 1 of 4 pins). shard_r10's sign-off met setup (+16.2 ps) and hold (+4.5 ps) and
# missed only the clock-pin slew, which this mends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/upp_shard/eco_common.tcl
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_state "before"

# places before the edits, so that moved cells are found afterwards
set before [eco_snapshot $block]

# clock leaves whose sinks see a slow edge, split as the tree stage splits them
source $::env(CLOCK_SPLIT_TCL)
split_slow_leaves $block $::env(CLOCK_LEAF_SLEW_PS) $::env(CLOCK_LEAF_UM) eco_clock_split

legalize_new $block $before
file mkdir $::env(ECO_RESULTS)
eco_reroute $block $before $::env(ECO_RESULTS)/eco_drc.rpt

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
