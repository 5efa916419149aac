SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := ci

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS from a design's config, so it is given here. DFFHQx4 has
# no scan twin, and the flow's scan swap needs DFFHQN flops.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LEVELS := upp_shard upp_top
STAGE := flow/common/stage.sh
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
results = build/$(1)/orfs/results/asap7/$(1)/base

# Stages, for each level. Each keeps its database and runs again only when the content of its inputs
# changes (flow/common/stage.sh).
define level_stages
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final

$(1)-synth: $(2)
	$(STAGE) $(1) synth "" 1_synth.odb "do-yosys-canonicalize,do-yosys,do-1_synth"

$(1)-floorplan: $(1)-synth
	$(STAGE) $(1) floorplan synth 2_floorplan.odb do-floorplan

$(1)-place: $(1)-floorplan
	$(STAGE) $(1) place floorplan 3_place.odb \
	  "do-place,run RUN_SCRIPT=flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_6_check_placed" \
	  flow/common/check_placed.tcl

$(1)-cts: $(1)-place
	$(STAGE) $(1) cts place 4_cts.odb do-cts

$(1)-route: $(1)-cts
	$(STAGE) $(1) route cts 5_route.odb do-route

$(1)-final: $(1)-route
	$(STAGE) $(1) final route 6_final.gds "do-finish,do-gds"
endef

# The shard's last misses are mended by an ECO on its routed database, as a variant of its own from
# which the flow's final report and GDS steps run.
eco_results = build/upp_shard/orfs/results/asap7/upp_shard/eco
.PHONY: upp_shard-eco
upp_shard-eco: upp_shard-final
	$(STAGE) upp_shard eco final $(eco_results)/6_final.gds \
	  "run RUN_SCRIPT=flow/upp_shard/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_RESULTS=$(eco_results),do-6_report FLOW_VARIANT=eco,do-gds FLOW_VARIANT=eco" \
	  flow/upp_shard/eco.tcl flow/upp_shard/eco_common.tcl flow/common/clock_layers.tcl

# The top reads the shard's abstract from the start. Its settings live in flow/upp_top/.
$(eval $(call level_stages,upp_shard,))
$(eval $(call level_stages,upp_top,upp_shard-abstract))
# the top's GDS holds the partition's sign-off layout
upp_top-final: upp_shard-eco

# The top's ECO on its routed database, a variant of its own like the partition's. Its timing edits
# read the routed top's slack and clock arrivals from one session for each mode and corner, as
# sign-off times them (tools/eco_endpoints.tcl).
top_eco_results = build/upp_top/orfs/results/asap7/upp_top/eco
ECO_ENDPOINT_DIR := build/upp_top/eco_endpoints
# Flat timing of both levels (the routed top with the shard's sign-off layout in each copy) adds the
# top's endpoints as the shards' own paths and derates see them, and the setup paths into the shards.
ECO_ENDPOINT_FILES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ECO_ENDPOINT_DIR)/$(mode)_$(corner).tsv)) \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_ENDPOINT_DIR)/flat_$(mode)_$(corner).tsv))
.PHONY: upp_top-eco upp_top-eco-endpoints
upp_top-eco-endpoints: upp_top-final upp_shard-eco
	mkdir -p $(ECO_ENDPOINT_DIR)
	$(foreach mode,func shift,$(foreach corner,slow typical fast,$(call top_timing,$(corner),$(mode)) \
	  CHECK_DB=$(call results,upp_top)/6_final.odb CHECK_PARASITICS=$(call results,upp_top)/6_final.spef \
	  ECO_ENDPOINTS_OUT=$(ECO_ENDPOINT_DIR)/$(mode)_$(corner).tsv $(CHECK_OPENROAD) tools/eco_endpoints.tcl \
	  > $(ECO_ENDPOINT_DIR)/$(mode)_$(corner).log 2>&1 &)) \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_timing,$(mode),$(corner)) \
	  FLAT_TOP_NETLIST=$(call results,upp_top)/6_final.v FLAT_TOP_SPEF=$(call results,upp_top)/6_final.spef \
	  ECO_ENDPOINTS_OUT=$(ECO_ENDPOINT_DIR)/flat_$(mode)_$(corner).tsv sta -no_init -exit tools/eco_endpoints.tcl \
	  > $(ECO_ENDPOINT_DIR)/flat_$(mode)_$(corner).log 2>&1 &)) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

upp_top-eco: upp_top-eco-endpoints
	ECO_ENDPOINTS="$(ECO_ENDPOINT_FILES)" $(STAGE) upp_top eco final $(top_eco_results)/6_final.gds \
	  "run RUN_SCRIPT=flow/upp_top/eco.tcl RUN_LOG_NAME_STEM=7_1_eco ECO_RESULTS=$(top_eco_results),run RUN_SCRIPT=flow/upp_top/eco_route.tcl RUN_LOG_NAME_STEM=7_2_eco_route FLOW_VARIANT=eco,do-6_report FLOW_VARIANT=eco,do-gds FLOW_VARIANT=eco" \
	  flow/upp_top/eco.tcl flow/upp_top/eco_route.tcl flow/upp_top/eco_timing.tcl flow/upp_top/eco_grid.tcl flow/upp_shard/eco_common.tcl \
	  flow/common/clock_layers.tcl $(ECO_ENDPOINT_FILES)

# The top's last ECO, on the ECO's routed layout, with no new wiring (flow/upp_top/eco_vt.tcl): top
# cells on flat setup paths into the shards near a miss take their SLVT twins. Its layout, the variant
# eco_vt, is the wire ECO's starting point.
top_eco_vt_results = build/upp_top/orfs/results/asap7/upp_top/eco_vt
ECO_VT_ENDPOINT_DIR := build/upp_top/eco_vt_endpoints
# Paths into the shards are listed from flat timing and from the top alone on the sign-off's views:
# flat timing leaves the top's part of a net into a shard pin partly unannotated (top_r09_eco: the
# wire to u_shard7/lkp_data[62] took 102.8 ps on the views and next to nothing flat).
ECO_VT_ENDPOINT_FILES := $(foreach mode,func shift,$(ECO_VT_ENDPOINT_DIR)/flat_$(mode)_slow.tsv) \
  $(foreach mode,func shift,$(ECO_VT_ENDPOINT_DIR)/alone_$(mode)_slow.tsv)
.PHONY: upp_top-eco-vt upp_top-eco-vt-endpoints
upp_top-eco-vt-endpoints: upp_top-eco upp_shard-abstract-signoff
	mkdir -p $(ECO_VT_ENDPOINT_DIR)
	$(foreach mode,func shift,$(call flat_timing,$(mode),slow) ECO_PATHS=all \
	  FLAT_TOP_NETLIST=$(top_eco_results)/6_final.v FLAT_TOP_SPEF=$(top_eco_results)/6_final.spef \
	  ECO_ENDPOINTS_OUT=$(ECO_VT_ENDPOINT_DIR)/flat_$(mode)_slow.tsv sta -no_init -exit tools/eco_endpoints.tcl \
	  > $(ECO_VT_ENDPOINT_DIR)/flat_$(mode)_slow.log 2>&1 &) \
	$(foreach mode,func shift,$(call top_timing,slow,$(mode)) ECO_PATHS=all \
	  CHECK_LIBERTY="$(call kit_cells,SS) $(sensor_lib_slow) $(SHARD_ABSTRACT_SIGNOFF)/upp_shard_slow.lib" \
	  CHECK_DB=$(top_eco_results)/6_final.odb CHECK_PARASITICS=$(top_eco_results)/6_final.spef \
	  ECO_ENDPOINTS_OUT=$(ECO_VT_ENDPOINT_DIR)/alone_$(mode)_slow.tsv $(CHECK_OPENROAD) tools/eco_endpoints.tcl \
	  > $(ECO_VT_ENDPOINT_DIR)/alone_$(mode)_slow.log 2>&1 &) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

upp_top-eco-vt: upp_top-eco-vt-endpoints
	ECO_ENDPOINTS="$(ECO_VT_ENDPOINT_FILES)" $(STAGE) upp_top eco_vt eco $(top_eco_vt_results)/6_final.gds \
	  "run RUN_SCRIPT=flow/upp_top/eco_vt.tcl RUN_LOG_NAME_STEM=8_eco_vt ECO_SOURCE_DIR=$(top_eco_results) FLOW_VARIANT=eco_vt,do-6_report FLOW_VARIANT=eco_vt,do-gds FLOW_VARIANT=eco_vt" \
	  flow/upp_top/eco_vt.tcl $(ECO_VT_ENDPOINT_FILES)

# The top's last ECO, on the threshold-swap layout, with no new wiring (flow/upp_top/eco_swap.tcl):
# registers just short of setup and the drivers of nets with slow edges take SLVT twins. The lists
# come from the top alone on the sign-off views, in each mode at the slow corner
# (tools/eco_misses.tcl). Its layout, the variant eco_swap, was the top's sign-off layout until
# eco_close (runs/top_r10_swap.rst).
top_eco_swap_results = build/upp_top/orfs/results/asap7/upp_top/eco_swap
ECO_MISSES_DIR := build/upp_top/eco_misses
ECO_MISSES := $(foreach mode,func shift,$(ECO_MISSES_DIR)/$(mode)_slow.tsv)
# nets with an edge slower than this (ps) are listed: the limit, 320 ps, less what a new neighbour
# may add to a wire routed again
ECO_SLEW_PS := 280
# a cell-driven net slower than this (ps) has its driver swapped: the limit less 5 ps
ECO_SWAP_SLEW_PS := 315
# register setup slack under this (ps) takes an SLVT twin
ECO_SETUP_PS := 3
.PHONY: upp_top-eco-swap upp_top-eco-misses upp_top-eco-rewire
upp_top-eco-misses: upp_top-eco-vt upp_shard-abstract-signoff
	mkdir -p $(ECO_MISSES_DIR)
	$(foreach mode,func shift,$(call top_timing,slow,$(mode)) ECO_SLEW_PS=$(ECO_SLEW_PS) ECO_SETUP_PS=$(ECO_SETUP_PS) \
	  CHECK_LIBERTY="$(call kit_cells,SS) $(sensor_lib_slow) $(SHARD_ABSTRACT_SIGNOFF)/upp_shard_slow.lib" \
	  CHECK_DB=$(top_eco_vt_results)/6_final.odb CHECK_PARASITICS=$(top_eco_vt_results)/6_final.spef \
	  ECO_MISSES_OUT=$(ECO_MISSES_DIR)/$(mode)_slow.tsv $(CHECK_OPENROAD) tools/eco_misses.tcl \
	  > $(ECO_MISSES_DIR)/$(mode)_slow.log 2>&1 &) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

upp_top-eco-swap: upp_top-eco-misses
	ECO_MISSES="$(ECO_MISSES)" $(STAGE) upp_top eco_swap eco_vt $(top_eco_swap_results)/6_final.gds \
	  "run RUN_SCRIPT=flow/upp_top/eco_swap.tcl RUN_LOG_NAME_STEM=9_eco_swap ECO_SOURCE_DIR=$(top_eco_vt_results) ECO_SETUP_PS=$(ECO_SETUP_PS) ECO_SWAP_SLEW_PS=$(ECO_SWAP_SLEW_PS) FLOW_VARIANT=eco_swap,do-6_report FLOW_VARIANT=eco_swap,do-gds FLOW_VARIANT=eco_swap" \
	  flow/upp_top/eco_swap.tcl flow/upp_top/eco_lists.tcl $(ECO_MISSES)

# The port nets with slow edges routed again on M7 and M6 (flow/upp_top/eco_rewire.tcl), a variant of
# its own after eco_swap, with every signal wire routed again. Its layout is not used: it routed
# clean, but three of the rewired inputs then miss hold at FF, one register misses setup at SS and
# four other port nets are over the slew limit (runs/top_r11_rewire.rst). A first form, which kept
# the other wires, did not converge (runs/top_r10_swap.rst). make signoff builds it for its slack
# figures, from which eco_port sizes its delay buffers.
top_eco_rewire_results = build/upp_top/orfs/results/asap7/upp_top/eco_rewire
upp_top-eco-rewire: upp_top-eco-swap
	ECO_MISSES="$(ECO_MISSES)" $(STAGE) upp_top eco_rewire eco_swap $(top_eco_rewire_results)/6_final.gds \
	  "run RUN_SCRIPT=flow/upp_top/eco_rewire.tcl RUN_LOG_NAME_STEM=10_eco_rewire ECO_SOURCE_DIR=$(top_eco_swap_results) ECO_SLEW_PS=$(ECO_SLEW_PS) FLOW_VARIANT=eco_rewire,do-6_report FLOW_VARIANT=eco_rewire,do-gds FLOW_VARIANT=eco_rewire" \
	  flow/upp_top/eco_rewire.tcl flow/upp_top/eco_lists.tcl $(ECO_MISSES)

# The same nets routed again on M7 and M6 with every other wire kept, and delay buffers in front of
# the pins that the rewired inputs reach, from their slack on eco_rewire's layout
# (flow/upp_top/eco_port.tcl): the variant eco_port (runs/top_r12_port.rst), from which eco_close starts.
top_eco_port_results = build/upp_top/orfs/results/asap7/upp_top/eco_port
ECO_PORT_ENDPOINT_DIR := build/upp_top/eco_port_endpoints
ECO_PORT_ENDPOINT_FILES := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_PORT_ENDPOINT_DIR)/$(mode)_$(corner).tsv))
# hold slack (ps) at FF that a rewired input's pin is given: the eco_rewire layout's figures, with the
# clock wires routed again there and kept here
ECO_HOLD_TARGET_PS := 12
kit_corner_slow := SS
kit_corner_fast := FF
# eco_endpoint_lists RESULTS FOLDER: tools/eco_endpoints.tcl on a variant's layout, the top alone on
# the partition's sign-off views, in each mode at SS and FF, one session each, side by side
eco_endpoint_lists = mkdir -p $(2); \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(call top_timing,$(corner),$(mode)) \
  CHECK_LIBERTY="$(call kit_cells,$(kit_corner_$(corner))) $(sensor_lib_$(corner)) $(SHARD_ABSTRACT_SIGNOFF)/upp_shard_$(corner).lib" \
  CHECK_DB=$(1)/6_final.odb CHECK_PARASITICS=$(1)/6_final.spef \
  ECO_ENDPOINTS_OUT=$(2)/$(mode)_$(corner).tsv $(CHECK_OPENROAD) tools/eco_endpoints.tcl \
  > $(2)/$(mode)_$(corner).log 2>&1 &)) \
  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
.PHONY: upp_top-eco-port upp_top-eco-port-endpoints
upp_top-eco-port-endpoints: upp_top-eco-rewire upp_shard-abstract-signoff
	$(call eco_endpoint_lists,$(top_eco_rewire_results),$(ECO_PORT_ENDPOINT_DIR))

upp_top-eco-port: upp_top-eco-port-endpoints upp_top-eco-misses
	ECO_MISSES="$(ECO_MISSES)" ECO_PORT_ENDPOINTS="$(ECO_PORT_ENDPOINT_FILES)" $(STAGE) upp_top eco_port eco_swap $(top_eco_port_results)/6_final.gds \
	  "run RUN_SCRIPT=flow/upp_top/eco_port.tcl RUN_LOG_NAME_STEM=11_eco_port ECO_SOURCE_DIR=$(top_eco_swap_results) ECO_SLEW_PS=$(ECO_SLEW_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) FLOW_VARIANT=eco_port,do-6_report FLOW_VARIANT=eco_port,do-gds FLOW_VARIANT=eco_port" \
	  flow/upp_top/eco_port.tcl flow/upp_top/eco_guides.tcl flow/upp_top/eco_lists.tcl flow/upp_shard/eco_common.tcl \
	  flow/common/clock_layers.tcl $(ECO_MISSES) $(ECO_PORT_ENDPOINT_FILES)

# The closing ECO on eco_port's layout (flow/upp_top/eco_close.tcl): an SLVT twin for the first cell
# after the port on each input path under 0 ps of setup at SS, and delay buffers in front of each
# register pin under 0 ps of hold at FF, from eco_port's own slack (tools/eco_endpoints.tcl on its
# layout); the variant eco_close (runs/top_r13_close.rst).
top_eco_close_results = build/upp_top/orfs/results/asap7/upp_top/eco_close
ECO_CLOSE_ENDPOINT_DIR := build/upp_top/eco_close_endpoints
ECO_CLOSE_ENDPOINT_FILES := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_CLOSE_ENDPOINT_DIR)/$(mode)_$(corner).tsv))
.PHONY: upp_top-eco-close upp_top-eco-close-endpoints
upp_top-eco-close-endpoints: upp_top-eco-port upp_shard-abstract-signoff
	$(call eco_endpoint_lists,$(top_eco_port_results),$(ECO_CLOSE_ENDPOINT_DIR))

upp_top-eco-close: upp_top-eco-close-endpoints
	ECO_CLOSE_ENDPOINTS="$(ECO_CLOSE_ENDPOINT_FILES)" $(STAGE) upp_top eco_close eco_port $(top_eco_close_results)/6_final.gds \
	  "run RUN_SCRIPT=flow/upp_top/eco_close.tcl RUN_LOG_NAME_STEM=12_eco_close ECO_SOURCE_DIR=$(top_eco_port_results) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) FLOW_VARIANT=eco_close,do-6_report FLOW_VARIANT=eco_close,do-gds FLOW_VARIANT=eco_close" \
	  flow/upp_top/eco_close.tcl flow/upp_top/eco_guides.tcl flow/upp_top/eco_lists.tcl flow/upp_shard/eco_common.tcl \
	  flow/common/clock_layers.tcl $(ECO_CLOSE_ENDPOINT_FILES)

.PHONY: synth floorplan place cts route final
synth floorplan place cts route final: %: upp_shard-% upp_top-%

# Abstract of the shard: LEF and one Liberty file for each corner, each written in a session of its
# own from the constraints without driving cells. ABSTRACT_SOURCE picks the database.
SHARD_ABSTRACT := build/upp_shard/abstract
ABSTRACT_SOURCE ?= 3_place
ABSTRACT_RESULTS ?= $(call results,upp_shard)
abstract_stage = $(word $(subst _, ,$(firstword $(subst _, ,$(ABSTRACT_SOURCE)))),place place place cts route final)
# abstract_run CORNER DATABASE FOLDER NAME
abstract_run = run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=$(4)_$(1) ABSTRACT_CORNER=$(1) \
  ABSTRACT_DB=$(2) ABSTRACT_DIR=$(3) ABSTRACT_SDC=flow/upp_shard/upp_shard.sdc
abstract_runs = $(call abstract_run,slow,$(1),$(2),$(3)),$(call abstract_run,typical,$(1),$(2),$(3)),$(call abstract_run,fast,$(1),$(2),$(3))

.PHONY: upp_shard-abstract
upp_shard-abstract: upp_shard-$(abstract_stage)
	$(STAGE) upp_shard abstract $(abstract_stage) $(SHARD_ABSTRACT)/upp_shard_fast.lib \
	  "$(call abstract_runs,$(ABSTRACT_RESULTS)/$(ABSTRACT_SOURCE).odb,$(SHARD_ABSTRACT),abstract)" \
	  flow/common/abstract.tcl flow/upp_shard/upp_shard.sdc

# The ECO's views, written the same way from its layout, for the top's sign-off and own checks. The
# top's flow reads the views above (of the flow's own layout, on which the top was placed and routed):
# the ECO changes clock leaves inside the partition, not its pins or outline.
SHARD_ABSTRACT_ECO := build/upp_shard/abstract_eco
.PHONY: upp_shard-abstract-eco
upp_shard-abstract-eco: upp_shard-eco
	$(STAGE) upp_shard abstract_eco eco $(SHARD_ABSTRACT_ECO)/upp_shard_fast.lib \
	  "$(call abstract_runs,$(eco_results)/6_final.odb,$(SHARD_ABSTRACT_ECO),abstract_eco)" \
	  flow/common/abstract.tcl flow/upp_shard/upp_shard.sdc

# The shard's views for the top's sign-off: the ECO's views with each input's setup and hold
# constraints raised by what the on-chip derates cost it inside the shard, which write_timing_model
# leaves out (tools/view_margins.tcl). The LEF is the ECO's. The top's flow and ECO read the views above.
SHARD_ABSTRACT_SIGNOFF := build/upp_shard/abstract_signoff
view_margins_run = run RUN_SCRIPT=tools/view_margins.tcl RUN_LOG_NAME_STEM=view_margins_$(1) VIEW_CORNER=$(1) \
  VIEW_DB=$(eco_results)/6_final.odb VIEW_SDC=flow/upp_shard/upp_shard.sdc \
  VIEW_IN=$(SHARD_ABSTRACT_ECO)/upp_shard_$(1).lib VIEW_OUT=$(SHARD_ABSTRACT_SIGNOFF)/upp_shard_$(1).lib
.PHONY: upp_shard-abstract-signoff
upp_shard-abstract-signoff: upp_shard-abstract-eco
	$(STAGE) upp_shard abstract_signoff abstract_eco $(SHARD_ABSTRACT_SIGNOFF)/upp_shard_fast.lib \
	  "$(call view_margins_run,slow),$(call view_margins_run,typical),$(call view_margins_run,fast)" \
	  tools/view_margins.tcl flow/upp_shard/upp_shard.sdc $(foreach corner,slow typical fast,$(SHARD_ABSTRACT_ECO)/upp_shard_$(corner).lib)

# A picture of one of the shard's stages for runs/: PICTURE_STAGE=5_route ROUTED=1 for wires, and
# PICTURE_RESULTS=$(eco_results) for the ECO's layout.
PICTURE_STAGE ?= 3_place
PICTURE_RESULTS ?= $(call results,upp_shard)
ROUTED ?= 0
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_LEF)/fakeram_256x128.lef

.PHONY: upp_shard-picture
upp_shard-picture:
	DEF_DB=$(PICTURE_RESULTS)/$(PICTURE_STAGE).odb DEF_FILE=build/upp_shard/$(PICTURE_STAGE).def \
	  $(OPENROAD) tools/write_def.tcl
	klayout -zz -r tools/layout_image.py -rd design=build/upp_shard/$(PICTURE_STAGE).def \
	  -rd lefs="$(PICTURE_LEFS)" -rd routed=$(ROUTED) -rd out=build/upp_shard/$(PICTURE_STAGE).png

# The top's sign-off layout (the variant eco_close) for runs/ and the README: the shards and the sensor
# by outline and name, the keep-out, and the wiring of the spine and channels; the bump pads are left out.
TOP_PICTURE_DIR ?= build/upp_top
.PHONY: upp_top-picture
upp_top-picture:
	mkdir -p $(TOP_PICTURE_DIR)
	DEF_DB=$(top_eco_close_results)/6_final.odb DEF_FILE=$(TOP_PICTURE_DIR)/eco_close.def $(OPENROAD) tools/write_def.tcl
	klayout -zz -r tools/layout_image.py -rd design=$(TOP_PICTURE_DIR)/eco_close.def \
	  -rd lefs="$(PICTURE_LEFS) $(SHARD_ABSTRACT_ECO)/upp_shard.lef views/pvt_sensor.lef" -rd routed=1 -rd plan=1 \
	  -rd out=$(TOP_PICTURE_DIR)/eco_close_plan.png

# checks
BAD_FLOORPLAN := build/upp_shard/bad_floorplan
PLANTED_FAULTS := sram_orientation pin_edge scan_chains

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: upp_shard-place
	CHECK_DB=$(call results,upp_shard)/3_place.odb CHECK_CONFIG=flow/upp_shard/config.mk \
	  $(OPENROAD) tools/check_floorplan.tcl

# A copy of the placed shard with planted faults must be refused, for each of them.
check-floorplan-fails: upp_shard-place
	BAD_SOURCE=$(call results,upp_shard)/3_place.odb BAD_DB=$(BAD_FLOORPLAN).odb \
	  $(OPENROAD) tests/cases/bad_floorplan.tcl > $(BAD_FLOORPLAN).log 2>&1
	if CHECK_DB=$(BAD_FLOORPLAN).odb CHECK_CONFIG=flow/upp_shard/config.mk \
	  $(OPENROAD) tools/check_floorplan.tcl > $(BAD_FLOORPLAN).log 2>&1; then \
	  echo "check_floorplan accepted the bad floorplan"; exit 1; fi
	for item in $(PLANTED_FAULTS); do \
	  grep "^FAIL $$item:" $(BAD_FLOORPLAN).log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	echo "check_floorplan refused all $(words $(PLANTED_FAULTS)) planted faults"

include tools/checks.mk
include tools/scan_sim.mk
include tools/handoff.mk

# sign-off
SIGNOFF_MUTANTS ?= 1
comma := ,
SIGNOFF_CI_GROUPS := lock,design,bench$(if $(filter 1,$(SIGNOFF_MUTANTS)),$(comma)mutants)

.PHONY: signoff-ci signoff-early
signoff-ci:
	signoff run signoff/upp_top.toml -j 6 --only $(SIGNOFF_CI_GROUPS) --out build/signoff_ci_top
	signoff run signoff/upp_shard.toml -j 6 --only $(SIGNOFF_CI_GROUPS) --out build/signoff_ci_shard

signoff-early: upp_shard-place upp_top-synth
	signoff run signoff/upp_shard.toml --early $(call results,upp_shard)/3_place.odb
	signoff run signoff/upp_top.toml --early $(call results,upp_top)/1_2_yosys.v

# The scan shift simulation of both levels' sign-off netlists, on the chains that the flow stitched.
SCAN_FINAL = SCAN_SIM=build/scan_sim_final SCAN_SHARD_DB=$(eco_results)/6_final.odb \
  SCAN_TOP_DB=$(top_eco_close_results)/6_final.odb SCAN_SHARD_CHAINS=$(call results,upp_shard)/scan_chains.txt \
  SCAN_TOP_CHAINS=$(call results,upp_top)/scan_chains.txt SCAN_SHARD_STAGE= SCAN_TOP_STAGE=

# Both levels to GDS, the top on the routed shard's views, then the sign-off and the own checks. Each
# level's sign-off layout is its ECO (make upp_shard-eco and upp_top-eco); the shard's ECO views time
# the top at sign-off, and its GDS is in the top's. -D layout=base judges a level's own layout.
.PHONY: signoff
signoff:
	$(MAKE) ABSTRACT_SOURCE=6_final upp_shard-final upp_shard-abstract upp_shard-eco upp_shard-abstract-eco \
	  upp_shard-abstract-signoff upp_top-final upp_top-eco upp_top-eco-vt upp_top-eco-swap upp_top-eco-close check-floorplan
	status=0; \
	signoff run signoff/upp_shard.toml || status=1; \
	signoff run signoff/upp_top.toml || status=1; \
	$(MAKE) -k own-checks own-checks-fails scan-sim-shard scan-sim-fails || status=1; \
	$(MAKE) scan-sim-top $(SCAN_FINAL) || status=1; \
	exit $$status

# the landing test
.PHONY: ci
ci: signoff-ci upp_shard-place signoff-early check-floorplan check-floorplan-fails own-check-reset-sim scan-sim-shard

.PHONY: model
model:
	$(MAKE) -f model/model.mk
