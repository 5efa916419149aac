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
# Threads of each level's stages and sign-off run, fixed so that a run repeats the recorded ones. The
# partition's sign-off runs beside the top's stages, and the top's sign-off beside the own checks. The
# top's detailed route bounds make signoff: on thirteen threads its first pass took 47.4 min against
# 57.9 min on ten, with the same 16,194 violations (r15's top). Beside the partition's route on six, the
# machine's 15 cores run 19 threads for a while, and the two routers need about 40 GB of its 47.
CORES_upp_shard := 6
CORES_upp_top := 13
SIGNOFF_JOBS_upp_shard := 4
SIGNOFF_JOBS_upp_top := 12
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
results = build/$(1)/orfs/results/asap7/$(1)/base
reports = build/$(1)/orfs/reports/asap7/$(1)/base

# Stages, for each level. Each keeps its database and runs again only when the content of its inputs
# changes (flow/common/stage.sh).
define level_stages
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-placecheck $(1)-cts $(1)-grt $(1)-route $(1)-final

$(1)-synth: $(2)
	NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) synth "" 1_synth.odb "do-yosys-canonicalize,do-yosys,do-1_synth"

$(1)-floorplan: $(1)-synth
	NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) floorplan synth 2_floorplan.odb do-floorplan

$(1)-place: $(1)-floorplan
	NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) place floorplan 3_place.odb do-place

# The placed database's checks (flow/common/check_placed.tcl) run beside the tree stage, on one
# thread, and global routing waits for them. On the top they take 12 min, mostly in the two grid
# checks (r15's top: 721 s).
$(1)-placecheck: $(1)-place
	NUM_CORES=1 $(STAGE) $(1) placecheck place $(call reports,$(1))/check_placed.rpt \
	  "run RUN_SCRIPT=flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_6_check_placed" \
	  flow/common/check_placed.tcl

$(1)-cts: $(1)-place
	NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) cts place 4_cts.odb do-cts

$(1)-grt: $(1)-cts $(1)-placecheck
	NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) grt cts 5_1_grt.odb do-grt

$(1)-route: $(1)-grt
	NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) route grt 5_route.odb "do-5_2_route,do-5_3_fillcell,do-5_route,do-5_route.sdc"

$(1)-final: $(1)-route
	NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) final route 6_final.gds "do-finish,do-gds"
endef

# Each level's closing ECO on its routed database (flow/common/eco.tcl), a variant of its own, eco,
# from which the flow's final report and GDS steps run: the sign-off layout. Its decisions come from
# the routed layout timed as sign-off times it, one corner a session: the flow's extracted
# parasitics, the level's sign-off constraints in func mode and, at the top, the partition's sign-off
# views. Both levels first make threshold-voltage swaps, which keep every wire: three sessions
# (flow/common/eco_swaps.tcl), slow, fast and slow again, each making the swaps of the ones before,
# mend setup, hold and slew near the cells' 320 ps limit. The partition's hold target leaves room for
# the 4 to 6 ps by which hold inside a block read worse in flat timing than alone. The partition's
# scan input buffers take RVT (ECO_SLOW_INPUTS): on r17's top, shard 0's scan_in[1] missed hold by
# 14.2 ps at SS behind one port buffer, while the partition's scan inputs keep about 200 ps of setup
# slack (runs/r18_signoff.rst). The partition's ECO is its swaps alone (ECO_EDITS=swaps).
#
# The top's ECO (ECO_EDITS=all) also adds hold buffers, takes the flow's hold buffers out of setup
# paths, sizes drivers up, routes port nets near the slew limit again with their long run on M7 or
# M6, apart from the other wires there, sizes down the buffers on port nets near it, adds a clock
# buffer (ECO_CLOCK_CELL, of the tree's list) beside each register clock pin over the clock slew
# limit (judged at the typical corner), and routes the changed nets with every other net held, from lists of endpoints and pins
# (flow/common/eco_slacks.tcl, eco_edits.tcl, eco_route.tcl); the router's own ECO mode stopped with
# DRT-1231 on r17's partition (runs/r18_signoff.rst). Its scan limits reach far enough that a hold
# buffer added at an endpoint that only the other corner lists has room for three (at 38.5 ps each at
# SS, r15's top). Its slew margin is 1%: its pins within 5% are on port nets across the die, which
# the ECO would route again for no miss.
eco_results = build/$(1)/orfs/results/asap7/$(1)/eco
eco_dir = build/$(1)/eco
ECO_EDITS_upp_shard ?= swaps
ECO_EDITS_upp_top ?= all
ECO_SETTINGS_COMMON := ECO_HOLD_SCAN_PS=20 ECO_SETUP_SCAN_PS=150 ECO_SLEW_LIMIT_PS=320 \
  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_CLOCK_SLEW_PS=60 ECO_CLOCK_CELL=BUFx4_ASAP7_75t_L
ECO_SETTINGS_upp_shard := $(ECO_SETTINGS_COMMON) ECO_EDITS=$(ECO_EDITS_upp_shard) ECO_SLEW_MARGIN_PCT=5 ECO_HOLD_TARGET_PS=6 ECO_SETUP_TARGET_PS=3 \
  ECO_LAYERS_TCL=flow/upp_shard/route_layers.tcl
ECO_SWAP_SETTINGS_upp_shard := ECO_SLOW_INPUTS="scan_in[0] scan_in[1]"
ECO_SETTINGS_upp_top := $(ECO_SETTINGS_COMMON) ECO_EDITS=$(ECO_EDITS_upp_top) ECO_SLEW_MARGIN_PCT=1 ECO_HOLD_TARGET_PS=3 ECO_SETUP_TARGET_PS=10 \
  ECO_LAYERS_TCL=flow/upp_top/pre_global_route.tcl
eco_libs_upp_shard = $(call kit_cells,$(corner_name_$(1))) $(CHECK_LIB_DIR)/fakeram_256x128.lib
eco_libs_upp_top = $(call kit_cells,$(corner_name_$(1))) $(sensor_lib_$(1)) $(SHARD_ABSTRACT_SIGNOFF)/upp_shard_$(1).lib
eco_sdc_upp_shard := flow/upp_shard/upp_shard.sdc flow/upp_shard/upp_shard_drivers.sdc flow/upp_shard/upp_shard_budgets.sdc
eco_sdc_upp_top := flow/upp_top/upp_top.sdc
# eco_session LEVEL CORNER SCRIPT LOG [SETTINGS]: one timing session of the routed layout at a corner
eco_session = CHECK_DB=$(call results,$(1))/6_final.odb CHECK_LIBERTY="$(call eco_libs_$(1),$(2))" \
  CHECK_PARASITICS=$(call results,$(1))/6_final.spef CHECK_SDC="$(eco_sdc_$(1))" CHECK_MODE=func \
  CHECK_CORNER=$(2) CHECK_TREE=1 $(ECO_SETTINGS_$(1)) $(5) $(OPENROAD) $(3) > $(4) 2>&1 || { tail -5 $(4); exit 1; }
# the swap sessions, slow, fast and slow again; the last list is the ECO's
eco_swaps = $(call eco_session,$(1),slow,flow/common/eco_swaps.tcl,$(call eco_dir,$(1))/swaps_1_slow.log,\
    ECO_SWAPS_IN= ECO_SWAPS_OUT=$(call eco_dir,$(1))/swaps_1_slow.tsv $(ECO_SWAP_SETTINGS_$(1))); \
  $(call eco_session,$(1),fast,flow/common/eco_swaps.tcl,$(call eco_dir,$(1))/swaps_2_fast.log,\
    ECO_SWAPS_IN=$(call eco_dir,$(1))/swaps_1_slow.tsv ECO_SWAPS_OUT=$(call eco_dir,$(1))/swaps_2_fast.tsv $(ECO_SWAP_SETTINGS_$(1))); \
  $(call eco_session,$(1),slow,flow/common/eco_swaps.tcl,$(call eco_dir,$(1))/swaps_3_slow.log,\
    ECO_SWAPS_IN=$(call eco_dir,$(1))/swaps_2_fast.tsv ECO_SWAPS_OUT=$(call eco_dir,$(1))/swaps.tsv $(ECO_SWAP_SETTINGS_$(1)))
# the lists of ECO_EDITS=all: the fast corner's session runs after the slow one's and lists its
# endpoints too, so that the ECO knows the fast hold slack of every slow setup miss. Each session
# makes the swaps first, as the ECO does. The typical corner's session lists only the clock pins over
# sign-off's clock slew limit, which it judges there.
eco_lists = $(call eco_session,$(1),slow,flow/common/eco_slacks.tcl,$(call eco_dir,$(1))/slacks_slow.log,\
    ECO_SWAPS_IN=$(call eco_dir,$(1))/swaps.tsv ECO_SLACKS=$(call eco_dir,$(1))/slacks_slow.tsv ECO_ALSO=); \
  $(call eco_session,$(1),fast,flow/common/eco_slacks.tcl,$(call eco_dir,$(1))/slacks_fast.log,\
    ECO_SWAPS_IN=$(call eco_dir,$(1))/swaps.tsv ECO_SLACKS=$(call eco_dir,$(1))/slacks_fast.tsv \
    ECO_ALSO=$(call eco_dir,$(1))/slacks_slow.tsv); \
  $(call eco_session,$(1),typical,flow/common/eco_slacks.tcl,$(call eco_dir,$(1))/slacks_typical.log,\
    ECO_SWAPS_IN=$(call eco_dir,$(1))/swaps.tsv ECO_SLACKS=$(call eco_dir,$(1))/slacks_typical.tsv)
eco_list_files = $(if $(filter all,$(ECO_EDITS_$(1))),$(foreach corner,slow fast typical,$(call eco_dir,$(1))/slacks_$(corner).tsv))
# eco_stage LEVEL [GDS ARGUMENTS]
eco_stage = mkdir -p $(call eco_dir,$(1)); \
  $(call eco_swaps,$(1)); \
  $(if $(filter all,$(ECO_EDITS_$(1))),$(call eco_lists,$(1));) \
  NUM_CORES=$(CORES_$(1)) $(STAGE) $(1) eco final $(call eco_results,$(1))/6_final.gds \
  "run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_RESULTS=$(call eco_results,$(1)) \
  ECO_SWAPS=$(call eco_dir,$(1))/swaps.tsv ECO_SLACKS_SLOW=$(call eco_dir,$(1))/slacks_slow.tsv \
  ECO_SLACKS_FAST=$(call eco_dir,$(1))/slacks_fast.tsv ECO_SLACKS_TYPICAL=$(call eco_dir,$(1))/slacks_typical.tsv \
  $(ECO_SETTINGS_$(1)),do-6_report FLOW_VARIANT=eco,do-gds FLOW_VARIANT=eco $(2)" \
  flow/common/eco.tcl flow/common/eco_edits.tcl flow/common/eco_route.tcl $(patsubst ECO_LAYERS_TCL=%,%,$(filter ECO_LAYERS_TCL=%,$(ECO_SETTINGS_$(1)))) \
  $(call eco_dir,$(1))/swaps.tsv $(call eco_list_files,$(1))
SHARD_RESULTS := $(call eco_results,upp_shard)

.PHONY: upp_shard-eco
upp_shard-eco: upp_shard-final
	$(call eco_stage,upp_shard)

# The top's stages read the shard's early views, written from its global-route database, so that the
# top starts once the partition's tree is built and levelled and runs beside the partition's detailed
# route. Its settings live in flow/upp_top/.
$(eval $(call level_stages,upp_shard,))
$(eval $(call level_stages,upp_top,upp_shard-abstract-early))
# the top's final GDS holds the partition's routed layout, and its ECO's GDS the partition's ECO
# layout (upp_top-eco)
upp_top-final: upp_shard-final

.PHONY: synth floorplan place cts grt route final
synth floorplan place cts grt route final: %: upp_shard-% upp_top-%

# Views of the shard: LEF and one Liberty file for each corner, each written in a session of its own
# from the constraints without driving cells. The early views come from EARLY_SOURCE, the global-route
# database unless a run needs only the top's netlist (the landing test gives 3_place): its tree holds
# the levelling step's delay buffers, which the tree database lacks, and its views' clock tree delay
# at SS lay 13.4 ps under the routed views' midpoint, against 21.8 ps for the tree database's
# (r15_signoff). The views of the routed layout are the abstract, from which the sign-off views are
# made.
SHARD_ABSTRACT := build/upp_shard/abstract
SHARD_EARLY := build/upp_shard/abstract_early
ifeq ($(MAKECMDGOALS),ci)
# the landing test reads only the top's netlist, for which the placed shard's views serve
EARLY_SOURCE ?= 3_place
endif
EARLY_SOURCE ?= 5_1_grt
stage_of_3_place := place
stage_of_4_cts := cts
stage_of_5_1_grt := grt
early_stage = $(or $(stage_of_$(EARLY_SOURCE)),$(error EARLY_SOURCE=$(EARLY_SOURCE) is none of 3_place 4_cts 5_1_grt))
# abstract_run CORNER DATABASE FOLDER NAME
abstract_run = run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=$(4)_$(1) ABSTRACT_CORNER=$(1) \
  ABSTRACT_DB=$(2) ABSTRACT_DIR=$(3) ABSTRACT_SDC=flow/upp_shard/upp_shard.sdc
abstract_runs = $(call abstract_run,slow,$(1),$(2),$(3)),$(call abstract_run,typical,$(1),$(2),$(3)),$(call abstract_run,fast,$(1),$(2),$(3))

.PHONY: upp_shard-abstract-early upp_shard-abstract
upp_shard-abstract-early: upp_shard-$(early_stage)
	NUM_CORES=$(CORES_upp_shard) $(STAGE) upp_shard abstract_early $(early_stage) $(SHARD_EARLY)/upp_shard_fast.lib \
	  "$(call abstract_runs,$(call results,upp_shard)/$(EARLY_SOURCE).odb,$(SHARD_EARLY),abstract_early)" \
	  flow/common/abstract.tcl flow/upp_shard/upp_shard.sdc

upp_shard-abstract: upp_shard-eco
	NUM_CORES=$(CORES_upp_shard) $(STAGE) upp_shard abstract eco $(SHARD_ABSTRACT)/upp_shard_fast.lib \
	  "$(call abstract_runs,$(SHARD_RESULTS)/6_final.odb,$(SHARD_ABSTRACT),abstract)" \
	  flow/common/abstract.tcl flow/upp_shard/upp_shard.sdc

# The shard's views for the top's sign-off: those of its routed layout with each input's setup and
# hold constraints raised by what the on-chip derates cost it inside the shard, which
# write_timing_model leaves out (tools/view_margins.tcl). The LEF is the abstract's. The top's flow
# reads the plain views.
SHARD_ABSTRACT_SIGNOFF := build/upp_shard/abstract_signoff
shard_layout_db := $(SHARD_RESULTS)/6_final.odb
view_margins_run = run RUN_SCRIPT=tools/view_margins.tcl RUN_LOG_NAME_STEM=view_margins_$(1) VIEW_CORNER=$(1) \
  VIEW_DB=$(shard_layout_db) VIEW_SDC=flow/upp_shard/upp_shard.sdc \
  VIEW_IN=$(SHARD_ABSTRACT)/upp_shard_$(1).lib VIEW_OUT=$(SHARD_ABSTRACT_SIGNOFF)/upp_shard_$(1).lib
.PHONY: upp_shard-abstract-signoff
upp_shard-abstract-signoff: upp_shard-abstract
	NUM_CORES=$(CORES_upp_shard) $(STAGE) upp_shard abstract_signoff abstract $(SHARD_ABSTRACT_SIGNOFF)/upp_shard_fast.lib \
	  "$(call view_margins_run,slow),$(call view_margins_run,typical),$(call view_margins_run,fast)" \
	  tools/view_margins.tcl flow/upp_shard/upp_shard.sdc $(foreach corner,slow typical fast,$(SHARD_ABSTRACT)/upp_shard_$(corner).lib)

# A picture of one of the shard's stages for runs/: PICTURE_STAGE=5_route ROUTED=1 for wires, and
# PICTURE_RESULTS=$(SHARD_RESULTS) for the closing ECO's layout.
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

# The top's routed layout for runs/ and the README: the shards and the sensor by outline and name, the
# keep-out, and the wiring of the spine and channels; the bump pads are left out.
TOP_PICTURE_DIR ?= build/upp_top
.PHONY: upp_top-picture
upp_top-picture:
	mkdir -p $(TOP_PICTURE_DIR)
	DEF_DB=$(TOP_RESULTS)/6_final.odb DEF_FILE=$(TOP_PICTURE_DIR)/6_final.def $(OPENROAD) tools/write_def.tcl
	klayout -zz -r tools/layout_image.py -rd design=$(TOP_PICTURE_DIR)/6_final.def \
	  -rd lefs="$(PICTURE_LEFS) $(SHARD_ABSTRACT)/upp_shard.lef views/pvt_sensor.lef" -rd routed=1 -rd plan=1 \
	  -rd out=$(TOP_PICTURE_DIR)/6_final_plan.png

# The top's sign-off layout: the closing ECO's variant of its routed database (upp_top-eco), which
# sign-off, the own checks, the scan simulation, the picture and the hand-off read.
TOP_ECO_RESULTS := build/upp_top/orfs/results/asap7/upp_top/eco
TOP_RESULTS := $(TOP_ECO_RESULTS)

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
SCAN_FINAL = SCAN_SIM=build/scan_sim_final SCAN_SHARD_DB=$(SHARD_RESULTS)/6_final.odb \
  SCAN_TOP_DB=$(TOP_RESULTS)/6_final.odb SCAN_SHARD_CHAINS=$(call results,upp_shard)/scan_chains.txt \
  SCAN_TOP_CHAINS=$(call results,upp_top)/scan_chains.txt SCAN_SHARD_STAGE= SCAN_TOP_STAGE=

# Both levels to GDS, the top on the routed shard's views, then the sign-off and the own checks. The
# partition's sign-off runs beside the top's stages once its views are written, and the own checks
# beside the top's sign-off. A stop resumes at the first stage whose database is missing.
.PHONY: signoff signoff-upp_shard signoff-upp_top signoff-checks
# Each run records its main figures in runs/signoff.csv, the record of the layout it signs off.
SIGNOFF_RECORD ?= --record
signoff-upp_shard: upp_shard-abstract-signoff
	signoff run signoff/upp_shard.toml -D layout=eco -j $(SIGNOFF_JOBS_upp_shard) $(SIGNOFF_RECORD)

signoff-upp_top: upp_top-eco upp_shard-abstract-signoff
	signoff run signoff/upp_top.toml -D layout=eco -j $(SIGNOFF_JOBS_upp_top) $(SIGNOFF_RECORD)

signoff-checks: upp_top-eco upp_shard-abstract-signoff check-floorplan
	status=0; \
	$(MAKE) -k own-checks own-checks-fails scan-sim-shard scan-sim-fails || status=1; \
	$(MAKE) scan-sim-top $(SCAN_FINAL) || status=1; \
	exit $$status

signoff:
	$(MAKE) -k -j 4 signoff-upp_shard signoff-upp_top signoff-checks

# The top's closing ECO (above): its GDS holds the partition's ECO layout, the sign-off one.
.PHONY: upp_top-eco
upp_top-eco: upp_top-final upp_shard-abstract-signoff
	$(call eco_stage,upp_top,SHARD_GDS=$(SHARD_RESULTS)/6_final.gds) $(SHARD_RESULTS)/6_final.gds

# the landing test
.PHONY: ci
ci: signoff-ci upp_shard-placecheck signoff-early check-floorplan check-floorplan-fails own-check-reset-sim scan-sim-shard

.PHONY: model
model:
	$(MAKE) -f model/model.mk
