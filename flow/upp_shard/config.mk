export DESIGN_NAME = upp_shard
export DESIGN_NICKNAME = upp_shard

include flow/common/settings.mk

export VERILOG_FILES = rtl/common/upp_pkg.sv \
	$(filter-out rtl/common/upp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/shard/*.sv))
export SDC_FILE = flow/upp_shard/flow.sdc
export LEVEL_SDC = flow/upp_shard/upp_shard.sdc flow/upp_shard/upp_shard_drivers.sdc flow/upp_shard/upp_shard_budgets.sdc

# srams
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
export DIE_AREA = 0 0 196.56 140.40
export CORE_AREA = 0 2.16 196.56 140.40
export FOOTPRINT_TCL = flow/upp_shard/floorplan.tcl
export TAPCELL_TCL = flow/upp_shard/tapcell.tcl
export PDN_TCL = flow/upp_shard/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.50

# Repair sizes drivers for a third less than the 320 ps limit, as the top's do. With a fifth, r17's
# routed partition read 324 ps at SS on one gate input (_22844_/B) where the estimate had left room.
export SLEW_MARGIN = 35

# Clock tree. The ECO on shard_r10 split the leaves whose sinks saw an edge over 55 ps at the slow
# corner into groups within 20 um of a buffer of the leaf's size. The tree builder now clusters sinks
# as tightly, and the clock gates' and SRAM buffers' inputs within 40 um, where it had run up to 80 um
# of wire to a gate; CTS_ARGS replaces the platform's clustering settings. Nets that it builds as a
# plain H-tree are split after it as the ECO split them (clock_split.tcl, also read by eco.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 20 -sink_clustering_max_diameter 20 \
	-macro_clustering_size 4 -macro_clustering_max_diameter 40 \
	-buf_list {BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)}
export CLOCK_SPLIT_TCL = flow/common/clock_split.tcl
export CLOCK_LEAF_SLEW_PS = 55
export CLOCK_LEAF_UM = 20
# The built tree is levelled by the timer on a global route, after the tree and again before global
# routing, with chains of these buffers ahead of every tree cell whose sinks come early. Each is
# given with its delay in ps at the slow corner, the median in chains on shard_r10's tree with
# placement parasitics; the step measures them again once it has built some.
export CLOCK_LEVEL_TCL = flow/common/clock_level.tcl
export CLOCK_LEVEL_BUFFERS = BUFx2_ASAP7_75t_SL 20 BUFx2_ASAP7_75t_L 25 BUFx2_ASAP7_75t_R 31
export PRE_GLOBAL_ROUTE_TCL = flow/upp_shard/pre_global_route.tcl

