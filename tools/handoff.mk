# Hand-off views for chip integration, written from both levels' sign-off layouts into build/handoff.
# HANDOFF_RUN names the run that signed them off, for the manifest.
HANDOFF := build/handoff
HANDOFF_JOBS ?= 4
PYTHON_EXE ?= python3
HANDOFF_OPENROAD := openroad -no_init -threads 1 -exit
HANDOFF_RUN ?= make signoff
handoff_db_upp_top := $(TOP_RESULTS)/6_final.odb
handoff_db_upp_shard := $(SHARD_RESULTS)/6_final.odb
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_sensor_corners := ss tt ff

# Liberty for each corner as sign-off reads it: the top on the partition's sign-off views
handoff_libs_upp_top = $(call kit_cells,$(corner_name_$(1))) $(sensor_lib_$(1)) $(SHARD_ABSTRACT_SIGNOFF)/upp_shard_$(1).lib
handoff_libs_upp_shard = $(call shard_libs,$(1))
handoff_sdc_upp_top := flow/upp_top/upp_top.sdc
handoff_sdc_upp_shard := flow/upp_shard/upp_shard.sdc flow/upp_shard/upp_shard_drivers.sdc flow/upp_shard/upp_shard_budgets.sdc

HANDOFF_SDC_FILES := $(foreach mode,$(handoff_modes),sdc/upp_top_$(mode).sdc sdc/upp_shard_$(mode).sdc sdc/upp_shard_budgets_$(mode).sdc)
HANDOFF_LIBERTY_FILES := $(foreach corner,$(handoff_corners),lib/upp_top_$(corner).lib lib/upp_shard_$(corner).lib) \
  $(foreach corner,$(handoff_sensor_corners),sensor/pvt_sensor_$(corner).lib)
HANDOFF_LEF_FILES := lef/upp_top.lef lef/upp_shard.lef sensor/pvt_sensor.lef
HANDOFF_VIEWS := gds/upp_top.gds gds/upp_shard.gds netlist/upp_top.v netlist/upp_top_pg.v netlist/upp_shard.v \
  netlist/upp_shard_pg.v spef/upp_top.spef spef/upp_shard.spef sensor/pvt_sensor.sv flat_timing.txt \
  $(HANDOFF_LEF_FILES) $(HANDOFF_LIBERTY_FILES) $(HANDOFF_SDC_FILES)
HANDOFF_SOURCES := $(handoff_db_upp_top) $(TOP_RESULTS)/6_final.gds $(handoff_db_upp_shard) \
  $(SHARD_RESULTS)/6_final.gds $(SHARD_ABSTRACT)/upp_shard.lef \
  $(foreach corner,$(handoff_corners),$(SHARD_ABSTRACT_SIGNOFF)/upp_shard_$(corner).lib)
HANDOFF_HEADER := upp_top: $(handoff_db_upp_top), signed off by $(HANDOFF_RUN)|\
  upp_shard: $(handoff_db_upp_shard), signed off by $(HANDOFF_RUN)|\
  parasitics: one extraction a level with the kit's one set of rules, read at SS, TT and FF as sign-off does|\
  sensor: the committed views (views/, rtl/top/pvt_sensor.sv); it has no layout

# handoff_run LOG OUTPUTS COMMAND: one session with its log; on a failure, or an empty or missing
# output, every output is removed so that the next run makes it again
handoff_run = mkdir -p $(HANDOFF)/logs $(sort $(dir $(2))); \
  $(3) > $(HANDOFF)/logs/$(1).log 2>&1 || { rm -f $(2); tail -5 $(HANDOFF)/logs/$(1).log; exit 1; }; \
  for file in $(2); do test -s $$file || { rm -f $(2); echo "$$file: empty or missing"; exit 1; }; done

# copies of the sign-off views and the sensor's committed views
define handoff_copy
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@.part
	test -s $$@.part
	mv $$@.part $$@
endef
$(eval $(call handoff_copy,gds/upp_top.gds,$(TOP_RESULTS)/6_final.gds))
$(eval $(call handoff_copy,gds/upp_shard.gds,$(SHARD_RESULTS)/6_final.gds))
$(eval $(call handoff_copy,lef/upp_shard.lef,$(SHARD_ABSTRACT)/upp_shard.lef))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_copy,lib/upp_shard_$(corner).lib,$(SHARD_ABSTRACT_SIGNOFF)/upp_shard_$(corner).lib)))
$(eval $(call handoff_copy,sensor/pvt_sensor.lef,views/pvt_sensor.lef))
$(eval $(call handoff_copy,sensor/pvt_sensor.sv,rtl/top/pvt_sensor.sv))
$(foreach corner,$(handoff_sensor_corners),$(eval $(call handoff_copy,sensor/pvt_sensor_$(corner).lib,views/pvt_sensor_$(corner).lib)))

# Netlists and parasitics of each level, and the constraints of each mode. The top's abstract LEF is
# written with its netlists.
define handoff_level
$(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1)_pg.v $(2) &: $(handoff_db_$(1)) tools/handoff/layout_views.tcl tools/handoff/supply_pins.tcl
	$$(call handoff_run,layout_views_$(1),$(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1)_pg.v $(2),\
	  HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v HANDOFF_PG_NETLIST=$(HANDOFF)/netlist/$(1)_pg.v \
	  $(if $(2),HANDOFF_LEF=$(2)) $(HANDOFF_OPENROAD) tools/handoff/layout_views.tcl)

$(HANDOFF)/spef/$(1).spef: $(handoff_db_$(1)) tools/handoff/extract.tcl
	$$(call handoff_run,extract_$(1),$$@,HANDOFF_LIBERTY="$(call handoff_libs_$(1),slow)" HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_OUT=$$@ $(HANDOFF_OPENROAD) tools/handoff/extract.tcl)
	if cmp -s <(grep -v '^\*DATE' $$@) <(grep -v '^\*DATE' $$(dir $(handoff_db_$(1)))6_final.spef); then \
	  echo "$$@: the same as the layout's own 6_final.spef, the date aside"; \
	else echo "note: $$@ differs from the layout's own 6_final.spef"; fi
endef
$(eval $(call handoff_level,upp_top,$(HANDOFF)/lef/upp_top.lef))
$(eval $(call handoff_level,upp_shard,))

# handoff_constraints LEVEL MODE BUDGETS: the partition's port budgets come out of its own session
define handoff_constraints
$(HANDOFF)/sdc/$(1)_$(2).sdc $(3) &: $(handoff_db_$(1)) $(HANDOFF)/spef/$(1).spef $(handoff_sdc_$(1)) tools/handoff/constraints.tcl
	$$(call handoff_run,constraints_$(1)_$(2),$(HANDOFF)/sdc/$(1)_$(2).sdc $(3),\
	  $(foreach corner,$(handoff_corners),HANDOFF_LIBERTY_$(corner)="$(call handoff_libs_$(1),$(corner))") \
	  HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_SPEF=$(HANDOFF)/spef/$(1).spef HANDOFF_SDC="$(handoff_sdc_$(1))" \
	  HANDOFF_MODE=$(2) HANDOFF_NAME=$(1) HANDOFF_OUT=$(HANDOFF)/sdc/$(1)_$(2).sdc $(if $(3),HANDOFF_BUDGETS_OUT=$(3)) \
	  $(HANDOFF_OPENROAD) tools/handoff/constraints.tcl)
endef
$(foreach mode,$(handoff_modes),$(eval $(call handoff_constraints,upp_top,$(mode),)))
$(foreach mode,$(handoff_modes),$(eval $(call handoff_constraints,upp_shard,$(mode),$(HANDOFF)/sdc/upp_shard_budgets_$(mode).sdc)))

# the top's timing model, one corner a session
define handoff_model
$(HANDOFF)/lib/upp_top_$(1).lib: $(handoff_db_upp_top) $(HANDOFF)/spef/upp_top.spef $(handoff_sdc_upp_top) \
  tools/handoff/timing_model.tcl tools/handoff/supply_pins.tcl $(call handoff_libs_upp_top,$(1))
	$$(call handoff_run,model_upp_top_$(1),$$@,HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(call handoff_libs_upp_top,$(1))" \
	  HANDOFF_DB=$(handoff_db_upp_top) HANDOFF_SPEF=$(HANDOFF)/spef/upp_top.spef HANDOFF_SDC=$(handoff_sdc_upp_top) \
	  HANDOFF_NAME=upp_top HANDOFF_OUT=$$@ $(HANDOFF_OPENROAD) tools/handoff/timing_model.tcl)
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_model,$(corner))))

# The flat timing summary: the own check's four sessions on the same layouts, their verdicts copied as
# they are (a miss is a line of the summary, not a failure of the hand-off); a session without a
# verdict fails it.
HANDOFF_FLAT := $(HANDOFF)/logs/flat
handoff_flat_logs := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_FLAT)/flat_$(mode)_$(corner).log))
$(HANDOFF)/flat_timing.txt: $(handoff_db_upp_top) $(handoff_db_upp_shard) tools/flat_timing.tcl tools/load_flat.tcl tools/join_spef.tcl
	rm -f $@ $(handoff_flat_logs)
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(HANDOFF_JOBS) CHECK_DIR=$(HANDOFF_FLAT) \
	  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),own-check-flat-$(mode)-$(corner))) > $(HANDOFF)/logs/flat.log 2>&1
	for log in $(handoff_flat_logs); do grep -qE "^(PASS|FAIL) flat timing" $$log || { echo "$$log: no verdict"; exit 1; }; done
	{ echo "# flat timing of both levels, the sign-off layouts of both levels (tools/flat_timing.tcl)"; \
	  grep -hE "^(PASS|FAIL) flat timing|^FIGURE flat_|^shard_(scan_)?pins " $(handoff_flat_logs); } > $@.part
	mv $@.part $@

# Views side by side, then the checks: plain SDC, views that read with matching pins, eight
# partitions in the GDS, each check refusing a bad input, and a manifest of every file.
.PHONY: handoff handoff-fails
handoff:
	rm -f $(HANDOFF)/manifest.tsv
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	$(PYTHON_EXE) tools/handoff/check_sdc.py $(addprefix $(HANDOFF)/,$(HANDOFF_SDC_FILES)) | tee $(HANDOFF)/logs/check_sdc.log
	HANDOFF_LEFS="$(addprefix $(HANDOFF)/,$(HANDOFF_LEF_FILES))" HANDOFF_LIBERTY="$(addprefix $(HANDOFF)/,$(HANDOFF_LIBERTY_FILES))" \
	  $(handoff_check_views) > $(HANDOFF)/logs/check_views.log 2>&1 || { grep -E "^(FAIL|Error)" $(HANDOFF)/logs/check_views.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(HANDOFF)/logs/check_views.log
	$(PYTHON_EXE) tools/handoff/check_gds.py $(HANDOFF)/gds/upp_top.gds $(HANDOFF)/gds/upp_shard.gds 8 | tee $(HANDOFF)/logs/check_gds.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-fails
	$(PYTHON_EXE) tools/handoff/manifest.py $(HANDOFF) manifest.tsv "$(HANDOFF_HEADER)" "$(HANDOFF_SOURCES)" "$(HANDOFF_VIEWS)"

handoff_check_views = HANDOFF_TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(HANDOFF_OPENROAD) tools/handoff/check_views.tcl
HANDOFF_BAD := $(HANDOFF)/logs/bad

# Bad inputs, each of which its check must refuse: an SDC with Tcl in it (whose last line, a plain
# query of a pin whose name holds a $, must pass), the partition's LEF without scan_en, a GDS with
# seven partitions, and a folder with an empty view and a file that is no view.
handoff-fails:
	mkdir -p $(HANDOFF_BAD)/manifest
	$(call refused,$(PYTHON_EXE) tools/handoff/check_sdc.py tests/cases/bad_handoff.sdc,$(HANDOFF_BAD)/check_sdc.log,\
	  ":3: 'source'" ":4: a variable" ":5: 'if'" ":6: 'foreach'" ":7: command substitution" ":8: command substitution")
	if grep ":9:" $(HANDOFF_BAD)/check_sdc.log; then echo "check_sdc refused a plain object query"; exit 1; fi
	sed -f tests/cases/bad_handoff_lef.sed $(HANDOFF)/lef/upp_shard.lef > $(HANDOFF_BAD)/upp_shard.lef
	$(call refused,HANDOFF_LEFS=$(HANDOFF_BAD)/upp_shard.lef HANDOFF_LIBERTY=$(HANDOFF)/lib/upp_shard_slow.lib $(handoff_check_views),\
	  $(HANDOFF_BAD)/check_views.log,"^FAIL liberty .*: 1 pins differ from the LEF: .scan_en .LEF none")
	$(PYTHON_EXE) tests/cases/bad_handoff_gds.py $(HANDOFF_BAD)/upp_top.gds $(HANDOFF_BAD)/upp_shard.gds
	$(call refused,$(PYTHON_EXE) tools/handoff/check_gds.py $(HANDOFF_BAD)/upp_top.gds $(HANDOFF_BAD)/upp_shard.gds 8,\
	  $(HANDOFF_BAD)/check_gds.log,"^FAIL gds: upp_top places 7 upp_shard instances")
	echo view > $(HANDOFF_BAD)/manifest/view.lib
	echo stray > $(HANDOFF_BAD)/manifest/stray.lib
	: > $(HANDOFF_BAD)/manifest/empty.lib
	$(call refused,$(PYTHON_EXE) tools/handoff/manifest.py $(HANDOFF_BAD)/manifest manifest.tsv none "" "view.lib empty.lib",\
	  $(HANDOFF_BAD)/manifest.log,"^FAIL manifest: empty.lib is missing or empty" "^FAIL manifest: stray.lib is no hand-off view")
	echo "the hand-off checks refused every bad input"
