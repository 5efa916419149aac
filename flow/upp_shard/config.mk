export DESIGN_NAME = upp_shard
export DESIGN_NICKNAME = upp_shard

include flow/common/settings.mk

export VERILOG_FILES = rtl/common/upp_pkg.sv \
	$(filter-out rtl/common/upp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/shard/*.sv))
export SDC_FILE = flow/upp_shard/flow.sdc
export LEVEL_SDC = flow/upp_shard/upp_shard.sdc flow/upp_shard/upp_shard_drivers.sdc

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

# ECO on the routed database: clock leaves whose worst sink is slower than ECO_CLOCK_SLEW_PS at the
# slow corner are split into groups of sinks within ECO_CLOCK_CLUSTER_UM (eco.tcl)
export ECO_CLOCK_SLEW_PS = 55
export ECO_CLOCK_CLUSTER_UM = 20
