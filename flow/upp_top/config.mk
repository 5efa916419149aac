export DESIGN_NAME = upp_top
export DESIGN_NICKNAME = upp_top

include flow/common/settings.mk

# sources; sram_256x128 belongs to the partition, and the sensor's stub yields to its Liberty view
export VERILOG_FILES = rtl/common/upp_pkg.sv \
	$(filter-out rtl/common/upp_pkg.sv rtl/common/sram_256x128.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/top/*.sv))
export SDC_FILE = flow/upp_top/upp_top.sdc
export LEVEL_SDC = flow/upp_top/upp_top.sdc

# The partition's abstract and the sensor's views, at the corner of each library set. The shard's
# own settings put the same macro views in both sets, which suits only its typical-only SRAM.
SHARD_ABSTRACT ?= build/upp_shard/abstract
export ADDITIONAL_LEFS = $(SHARD_ABSTRACT)/upp_shard.lef views/pvt_sensor.lef
export ADDITIONAL_LIBS = $(SHARD_ABSTRACT)/upp_shard_slow.lib views/pvt_sensor_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SHARD_ABSTRACT)/upp_shard_slow.lib views/pvt_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SHARD_ABSTRACT)/upp_shard_fast.lib views/pvt_sensor_ff.lib
export GDS_ALLOW_EMPTY = pvt_sensor|fakeram.*

# floorplan
# About 814 x 390 um: four shards and three channels of at most 10 um across, two shards and a spine
# of about 120 um up, inside a core margin of 4 rows. floorplan.tcl places by the shard's own size.
export DIE_AREA = 0 0 815.40 390.42
export CORE_AREA = 1.08 1.08 814.32 389.34
export MACRO_PLACEMENT_TCL = flow/upp_top/floorplan.tcl
export IO_CONSTRAINTS = flow/upp_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/upp_top/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.30

# scan: the flops are swapped as in the shard, and the top's chains wait for a stitch of their own
export POST_GLOBAL_PLACE_TCL =
