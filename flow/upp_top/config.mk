export DESIGN_NAME = upp_top
export DESIGN_NICKNAME = upp_top

include flow/common/settings.mk

# sources; sram_256x128 belongs to the partition, and the sensor's stub yields to its Liberty view
export VERILOG_FILES = rtl/common/upp_pkg.sv \
	$(filter-out rtl/common/upp_pkg.sv rtl/common/sram_256x128.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/top/*.sv))
export SDC_FILE = flow/upp_top/upp_top.sdc
export LEVEL_SDC = flow/upp_top/upp_top.sdc

# The partition's early views (from its tree database, make upp_shard-abstract-early) and the
# sensor's views, at the corner of each library set. The shard's own settings put the same macro
# views in both sets, which suits only its typical-only SRAM. Sign-off reads the routed layout's.
SHARD_ABSTRACT ?= build/upp_shard/abstract_early
export ADDITIONAL_LEFS = $(SHARD_ABSTRACT)/upp_shard.lef views/pvt_sensor.lef
export ADDITIONAL_LIBS = $(SHARD_ABSTRACT)/upp_shard_slow.lib views/pvt_sensor_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SHARD_ABSTRACT)/upp_shard_slow.lib views/pvt_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SHARD_ABSTRACT)/upp_shard_fast.lib views/pvt_sensor_ff.lib
export GDS_ALLOW_EMPTY = pvt_sensor|fakeram.*
# the partition's sign-off layout (its ECO), merged into the top's GDS
SHARD_GDS ?= build/upp_shard/orfs/results/asap7/upp_shard/base/6_final.gds
export ADDITIONAL_GDS = $(SHARD_GDS)

# floorplan
# Four shards and three channels of 9.72 um across, two shards and a spine of 120.42 um up, inside a
# core margin of 1.08 um (4 rows), from the shard's size in its abstract: about 818 x 403 um.
SHARD_SIZE = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SHARD_ABSTRACT)/upp_shard.lef)
export DIE_AREA = $(shell echo $(SHARD_SIZE) | \
  awk '{printf "0 0 %.3f %.3f", 2 * 1.08 + 4 * $$1 + 3 * 9.72, 2 * 1.08 + 2 * $$2 + 120.42}')
export CORE_AREA = $(shell echo $(SHARD_SIZE) | \
  awk '{printf "1.08 1.08 %.3f %.3f", 1.08 + 4 * $$1 + 3 * 9.72, 1.08 + 2 * $$2 + 120.42}')
export MACRO_PLACEMENT_TCL = flow/upp_top/floorplan.tcl
export IO_CONSTRAINTS = flow/upp_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
# the north pins, fixed on free M7 slots before the pin placer places the west groups
export PRE_IO_PLACEMENT_TCL = flow/upp_top/north_pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/upp_top/pdn.tcl
export POST_PDN_TCL = flow/upp_top/power_grid.tcl
# the bump pins and the grid above M7 that they feed, which power_grid.tcl adds in this order
export GRID_SCRIPTS = flow/upp_top/bumps.tcl flow/upp_top/bump_grid.tcl
export PRE_FINAL_REPORT_TCL = flow/upp_top/final_report.tcl

# routing; before global routing, the clock layers and M3 closed in the north channels
export PRE_GLOBAL_ROUTE_TCL = flow/upp_top/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The event link's wires jog over the shards near its pins, where only M7 is free; top_r03_cts
# needed about 50 rounds beyond the flow's 30 to clear them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# placement
export PLACE_DENSITY = 0.30
# Repair sizes the top's drivers for a third less than the 320 ps limit, where the partition's leave a
# fifth (settings.mk). The spine's lookup buses run in parallel for hundreds of micrometres, and
# extraction gives their wires more coupling than the estimate's average: in r15's top three BUFx2
# placement buffers driving lkp_data to two shards each carried 34 to 41 fF of coupling on 48 to
# 51 fF, and sign-off read 333 to 349 ps on them at SS (top_r15_route).
export SLEW_MARGIN = 35
export POST_DETAIL_PLACE_TCL = flow/upp_top/place_repair.tcl

# clock tree: the core_clk trunk with the shard pins ahead of the top's registers, then the tree below
# its taps; the file runs before and after the tree and chains the common hooks
export PRE_CTS_TCL = flow/upp_top/clock_trunk.tcl
export POST_CTS_TCL = flow/upp_top/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_BALANCE_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SHARD_INSERTION = $(SHARD_ABSTRACT)/upp_shard_insertion_slow.txt

# after global placement: port buffers to their pins and stations to their shards, then the scan
# flops, swapped as in the shard, stitched into the top's own chains
export POST_GLOBAL_PLACE_TCL = flow/upp_top/global_place.tcl
export SCAN_STITCH_TCL = flow/upp_top/scan_stitch_top.tcl
