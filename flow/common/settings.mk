export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners for every openroad stage, macros' views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# placement and repair
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Margins from the partition's sign-off. shard_r08 missed setup by 4.8 ps, hold by 3.3 ps and the
# cells' transition limit by up to 39 ps (12%) where the flow's own figures had met all three. With
# these margins shard_r13_budgets signed off at +12.7 ps of setup at SS, 2.7 ps over the margin, and
# +9.7 ps of hold at FF, 2.3 ps under it; flat timing of both levels reads hold inside a partition 4
# to 6 ps worse than the partition alone, so hold needs at least 8.3 ps here.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100

# reports: the project reads its own (tools/report_stage.tcl), and the stock metrics cost time at every stage
export SKIP_REPORT_METRICS = 1

# clock tree: the sdc is sourced again after the tree in post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-buf_list {BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)}
export POST_CTS_TCL = flow/common/post_cts.tcl

# routing: clock nets on M4 and above (clock_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL = flow/common/clock_layers.tcl
# Hold rounds after global routing, each judged on the stage's own routes (post_global_route.tcl),
# until hold reaches the 8.3 ps that the margins above ask of the partition.
export POST_GLOBAL_ROUTE_TCL = flow/common/post_global_route.tcl
export GRT_HOLD_FLOOR_PS = 8.3
export GRT_HOLD_ROUNDS = 4
export CLOCK_MIN_ROUTING_LAYER = M4

# scan
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
