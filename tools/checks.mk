# The project's own checks beside the sign-off command, on the final databases of both levels by default.
# For a database before routing, give CHECK_ROUTED=0; before the clock tree, CHECK_TREE=0 too, and
# CHECK_*_PARASITICS=placement to estimate the parasitics from placement.
SHARD_RESULTS ?= build/upp_shard/orfs/results/asap7/upp_shard/base
TOP_RESULTS ?= build/upp_top/orfs/results/asap7/upp_top/base
CHECK_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
CHECK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CHECK_SHARD_NETLIST ?= $(SHARD_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHECK_SHARD_SPEF ?= $(SHARD_RESULTS)/6_final.spef
CHECK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CHECK_SHARD_PARASITICS ?= $(CHECK_SHARD_SPEF)
CHECK_TOP_PARASITICS ?= $(CHECK_TOP_SPEF)
CHECK_ABSTRACT ?= build/upp_shard/abstract
CHECK_ROUTED ?= 1
CHECK_TREE ?= 1
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit

# The requirements give no skew figure, so each clock's skew is held to its setup uncertainty, and
# each shard's registers to that of core_clk from the top's.
CLOCK_SKEW_LIMITS ?= core_clk 30 ref_clk 300
SHARD_INSERTION_WINDOW ?= 30
# the shard's budgets (flow/upp_shard/upp_shard_budgets.sdc): direction, pin pattern, ps
SHARD_BUDGETS_func := into lkp_* 480 into * 590 out_of * 690
SHARD_BUDGETS_shift := into * 6000 out_of * 6000

# Liberty for each corner: the kit's cells in three thresholds, the SRAM's typical view, the sensor
# and, for the top alone, the shard's abstract
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_name_slow := SS
corner_name_typical := TT
corner_name_fast := FF
kit_cells = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)))
sensor_lib_slow := views/pvt_sensor_ss.lib
sensor_lib_typical := views/pvt_sensor_tt.lib
sensor_lib_fast := views/pvt_sensor_ff.lib
shard_libs = $(call kit_cells,$(corner_name_$(1))) $(CHECK_LIB_DIR)/fakeram_256x128.lib
top_libs = $(call kit_cells,$(corner_name_$(1))) $(sensor_lib_$(1)) $(CHECK_ABSTRACT)/upp_shard_$(1).lib
flat_libs = $(call shard_libs,$(1)) $(sensor_lib_$(1))

CHECK_CORNERS := slow fast
CHECK_MODES := func shift
OWN_CHECKS := own-check-vt-shard own-check-vt-top own-check-floorplan own-check-top-floorplan own-check-reset-sim \
  $(foreach corner,$(CHECK_CORNERS),own-check-clocks-shard-$(corner) own-check-clocks-top-$(corner)) \
  $(foreach mode,$(CHECK_MODES),own-check-budgets-$(mode)) \
  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),own-check-flat-$(mode)-$(corner)))

.PHONY: own-checks own-checks-fails $(OWN_CHECKS)

# every check runs, and any failure fails the target
own-checks:
	mkdir -p $(CHECK_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(OWN_CHECKS)

# SLVT share of each level
own-check-vt-shard:
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_SHARD_DB) $(CHECK_OPENROAD) tools/check_vt.tcl | tee $(CHECK_DIR)/vt_shard.log

own-check-vt-top:
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) tools/check_vt.tcl | tee $(CHECK_DIR)/vt_top.log

# the shard's utilization and pin edge, among the other floorplan items
own-check-floorplan:
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_SHARD_DB) CHECK_CONFIG=flow/upp_shard/config.mk \
	  $(CHECK_OPENROAD) tools/check_floorplan.tcl | tee $(CHECK_DIR)/floorplan_shard.log

# channels, port edges and the sensor keep-out of the top
own-check-top-floorplan:
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_TOP_DB) CHECK_ROUTED=$(CHECK_ROUTED) \
	  $(CHECK_OPENROAD) tools/check_top_floorplan.tcl | tee $(CHECK_DIR)/floorplan_top.log

# Clock skew at each level, and the top's clock to each shard against the shard's own insertion delay.
# The shard's session leaves that delay in a file for the top's checks, whatever its own verdict. It
# reads no driving cells: at the top the clock pin's arrival already holds the delay of the trunk's
# buffer that drives it, and the BUFx4 on core_clk counted it again (35.5 ps at SS on shard_r12_eco).
shard_timing = CHECK_DB=$(CHECK_SHARD_DB) CHECK_LIBERTY="$(call shard_libs,$(1))" CHECK_PARASITICS=$(CHECK_SHARD_PARASITICS) \
  CHECK_SDC=flow/upp_shard/upp_shard.sdc CHECK_MODE=$(2) CHECK_CORNER=$(1) \
  CHECK_TREE=$(CHECK_TREE) CHECK_SKEW_LIMITS="$(CLOCK_SKEW_LIMITS)"
top_timing = CHECK_DB=$(CHECK_TOP_DB) CHECK_LIBERTY="$(call top_libs,$(1))" CHECK_PARASITICS=$(CHECK_TOP_PARASITICS) \
  CHECK_SDC=flow/upp_top/upp_top.sdc CHECK_MODE=$(2) CHECK_CORNER=$(1) CHECK_TREE=$(CHECK_TREE) \
  CHECK_SKEW_LIMITS="$(CLOCK_SKEW_LIMITS)" CHECK_INSERTION_WINDOW=$(SHARD_INSERTION_WINDOW)
shard_insertion = $(CHECK_DIR)/shard_insertion_$(1).txt

define clock_check
.PHONY: $(call shard_insertion,$(1))
$(call shard_insertion,$(1)):
	mkdir -p $(CHECK_DIR)
	rm -f $$@
	$(call shard_timing,$(1),func) CHECK_INSERTION_OUT=$$@.new $(CHECK_OPENROAD) tools/check_clocks.tcl \
	  > $(CHECK_DIR)/clocks_shard_$(1).log 2>&1 || true
	mv $$@.new $$@ || { tail -5 $(CHECK_DIR)/clocks_shard_$(1).log; exit 1; }

own-check-clocks-shard-$(1): $(call shard_insertion,$(1))
	grep -E "^(PASS|FAIL|FIGURE)" $(CHECK_DIR)/clocks_shard_$(1).log
	grep -q "^check_clocks: .*, 0 failed" $(CHECK_DIR)/clocks_shard_$(1).log

own-check-clocks-top-$(1): $(call shard_insertion,$(1))
	$(call top_timing,$(1),func) CHECK_SHARD_INSERTION="$$$$(cat $(call shard_insertion,$(1)))" \
	  $(CHECK_OPENROAD) tools/check_clocks.tcl | tee $(CHECK_DIR)/clocks_top_$(1).log
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_check,$(corner))))

# the shard's port budgets against each of its eight placements, at the slow corner
define budget_check
own-check-budgets-$(1): $(if $(filter 1,$(CHECK_TREE)),$(call shard_insertion,slow))
	mkdir -p $(CHECK_DIR)
	$(call top_timing,slow,$(1)) CHECK_BUDGETS="$(SHARD_BUDGETS_$(1))" \
	  CHECK_SHARD_INSERTION="$$$$(cat $(call shard_insertion,slow) 2>/dev/null)" \
	  $(CHECK_OPENROAD) tools/check_budgets.tcl | tee $(CHECK_DIR)/budgets_$(1).log
endef
$(foreach mode,$(CHECK_MODES),$(eval $(call budget_check,$(mode))))

# four-state simulation of the RTL after each reset
RESET_SIM_RTL ?= rtl
# the sources are listed by the shell, since the bad input's copy is made by the same recipe
reset_sim_sources = $(1)/common/upp_pkg.sv $$(ls $(1)/common/*.sv | grep -v /upp_pkg.sv) $(1)/shard/*.sv \
  $$(ls $(1)/top/*.sv | grep -v /pvt_sensor.sv) tb/models/*.sv tools/reset_xcheck_tb.sv
reset_sim = iverilog -g2012 -s reset_xcheck_tb -o $(CHECK_DIR)/$(2).vvp $(call reset_sim_sources,$(1)) \
  > $(CHECK_DIR)/$(2).log 2>&1 && vvp -n $(CHECK_DIR)/$(2).vvp >> $(CHECK_DIR)/$(2).log 2>&1

own-check-reset-sim:
	mkdir -p $(CHECK_DIR)
	$(call reset_sim,$(RESET_SIM_RTL),reset_sim) || { tail -20 $(CHECK_DIR)/reset_sim.log; exit 1; }
	grep -E "^(X at|FAIL)" $(CHECK_DIR)/reset_sim.log | head -20 || true
	grep "^PASS reset_xcheck:" $(CHECK_DIR)/reset_sim.log

# flat timing of both levels, one mode and corner in each session
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TREE=$(CHECK_TREE) FLAT_LIBERTY="$(call flat_libs,$(2))" \
  FLAT_SDC=flow/upp_top/upp_top.sdc FLAT_SHARD_NETLIST=$(CHECK_SHARD_NETLIST) FLAT_SHARD_SPEF=$(CHECK_SHARD_SPEF)

# The own checks read both SPEFs joined at the shard pins (tools/join_spef.tcl), given after
# flat_timing so that they replace its shard SPEF. They are written afresh for every run of make.
FLAT_SPEF_DIR = $(CHECK_DIR)/flat_spef
flat_spefs = FLAT_TOP_SPEF=$(FLAT_SPEF_DIR)/upp_top.spef FLAT_SHARD_SPEF=$(FLAT_SPEF_DIR)/upp_shard.spef

.PHONY: $(FLAT_SPEF_DIR)/upp_top.spef
$(FLAT_SPEF_DIR)/upp_top.spef:
	mkdir -p $(FLAT_SPEF_DIR)
	rm -f $@ $(FLAT_SPEF_DIR)/upp_shard.spef
	tclsh tools/join_spef.tcl $(CHECK_TOP_SPEF) $(CHECK_SHARD_SPEF) upp_shard $@.new $(FLAT_SPEF_DIR)/upp_shard.spef
	mv $@.new $@

define flat_check
own-check-flat-$(1)-$(2): $(FLAT_SPEF_DIR)/upp_top.spef
	$(call flat_timing,$(1),$(2)) $(flat_spefs) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  sta -no_init -exit tools/flat_timing.tcl > $(CHECK_DIR)/flat_$(1)_$(2).log 2>&1 || \
	  { grep -E "^(FAIL|FIGURE|Error)" $(CHECK_DIR)/flat_$(1)_$(2).log; exit 1; }
	grep -E "^(PASS|FIGURE)" $(CHECK_DIR)/flat_$(1)_$(2).log
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_check,$(mode),$(corner)))))

# Each check must refuse a bad input: copies of both databases with planted faults
# (tests/cases/bad_own_checks.tcl), RTL without one reset (tests/cases/bad_reset_rtl.tcl), and for flat
# timing a missing SPEF, a top netlist with slow buffers (tests/cases/bad_flat_netlist.tcl), a top
# SPEF without one net into a shard (tests/cases/bad_flat_spef.tcl) and, in shift mode, constraints that
# hold the clock gates' SE at 1 (tests/cases/bad_flat_gates.sdc). The sign-off layouts miss func
# setup at SS by 55.8 ps flat (top_r13_close), so the slow buffers must miss by 100 ps or more.
BAD_CHECKS := $(CHECK_DIR)/bad

# run a command that must fail, then find each expected line in its log
define refused
	if $(1) > $(2) 2>&1; then echo "accepted a bad input: $(2)"; exit 1; fi
	for line in $(3); do grep -E "$$line" $(2) || { echo "missed $$line in $(2)"; exit 1; }; done
endef

own-checks-fails: $(if $(filter 1,$(CHECK_TREE)),$(call shard_insertion,slow)) $(FLAT_SPEF_DIR)/upp_top.spef
	mkdir -p $(BAD_CHECKS)
	BAD_SOURCE=$(CHECK_SHARD_DB) BAD_DB=$(BAD_CHECKS)/shard.odb $(CHECK_OPENROAD) tests/cases/bad_own_checks.tcl \
	  > $(BAD_CHECKS)/shard_faults.log 2>&1
	BAD_SOURCE=$(CHECK_TOP_DB) BAD_DB=$(BAD_CHECKS)/top.odb $(CHECK_OPENROAD) tests/cases/bad_own_checks.tcl \
	  > $(BAD_CHECKS)/top_faults.log 2>&1
	$(call refused,CHECK_DB=$(BAD_CHECKS)/shard.odb $(CHECK_OPENROAD) tools/check_vt.tcl,$(BAD_CHECKS)/vt_shard.log,\
	  "^FAIL slvt_share")
	$(call refused,CHECK_DB=$(BAD_CHECKS)/top.odb $(CHECK_OPENROAD) tools/check_vt.tcl,$(BAD_CHECKS)/vt_top.log,\
	  "^FAIL slvt_share")
	$(call refused,CHECK_DB=$(BAD_CHECKS)/shard.odb CHECK_CONFIG=flow/upp_shard/config.mk \
	  $(CHECK_OPENROAD) tools/check_floorplan.tcl,$(BAD_CHECKS)/floorplan_shard.log,"^FAIL utilization:")
	$(call refused,CHECK_DB=$(BAD_CHECKS)/top.odb CHECK_ROUTED=$(CHECK_ROUTED) \
	  $(CHECK_OPENROAD) tools/check_top_floorplan.tcl,$(BAD_CHECKS)/floorplan_top.log,\
	  "^FAIL channel_width:" "^FAIL port_edges:.*hdr0_valid" "^FAIL keepout_cells:" "^FAIL sensor_wires:")
	$(call refused,$(call shard_timing,slow,func) CHECK_DB=$(BAD_CHECKS)/shard.odb \
	  $(CHECK_OPENROAD) tools/check_clocks.tcl,$(BAD_CHECKS)/clocks_shard.log,\
	  "^FAIL $(if $(filter 1,$(CHECK_TREE)),skew_core_clk:.* and bad_clock_flop/CLK,clock_tree:)")
	$(call refused,$(call top_timing,slow,func) CHECK_DB=$(BAD_CHECKS)/top.odb \
	  CHECK_SHARD_INSERTION="$$(cat $(call shard_insertion,slow) 2>/dev/null)" \
	  $(CHECK_OPENROAD) tools/check_clocks.tcl,$(BAD_CHECKS)/clocks_top.log,\
	  "^FAIL $(if $(filter 1,$(CHECK_TREE)),insertion_u_shard6:,clock_tree:)")
	$(call refused,$(call top_timing,slow,func) CHECK_DB=$(BAD_CHECKS)/top.odb \
	  CHECK_SHARD_INSERTION="$$(cat $(call shard_insertion,slow) 2>/dev/null)" CHECK_BUDGETS="$(SHARD_BUDGETS_func)" \
	  $(CHECK_OPENROAD) tools/check_budgets.tcl,$(BAD_CHECKS)/budgets.log,\
	  "^FAIL budget_u_shard3_into:.*lkp_valid.0." "^FAIL budget_u_shard5_out_of:.*ret_valid.0.")
	tclsh tests/cases/bad_reset_rtl.tcl rtl $(BAD_CHECKS)/rtl
	$(call refused,$(call reset_sim,$(BAD_CHECKS)/rtl,bad/reset_sim) && grep -q "^PASS" $(BAD_CHECKS)/reset_sim.log,\
	  $(BAD_CHECKS)/reset_sim_result.log,)
	grep -E "^FAIL reset_xcheck" $(BAD_CHECKS)/reset_sim.log
	grep -m 1 "reg_ack" $(BAD_CHECKS)/reset_sim.log
	$(call refused,$(call flat_timing,func,slow) $(flat_spefs) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(BAD_CHECKS)/missing.spef sta -no_init -exit tools/flat_timing.tcl,$(BAD_CHECKS)/flat_missing.log,\
	  "^FAIL flat timing.*missing input: FLAT_TOP_SPEF")
	tclsh tests/cases/bad_flat_netlist.tcl $(CHECK_TOP_NETLIST) $(BAD_CHECKS)/top.v
	$(call refused,$(call flat_timing,func,slow) $(flat_spefs) FLAT_TOP_NETLIST=$(BAD_CHECKS)/top.v \
	  sta -no_init -exit tools/flat_timing.tcl,$(BAD_CHECKS)/flat_slow_buffers.log,"^FAIL flat timing.*setup WNS -[0-9]{3}")
	tclsh tests/cases/bad_flat_spef.tcl $(FLAT_SPEF_DIR)/upp_top.spef $(BAD_CHECKS)/top.spef
	$(call refused,$(call flat_timing,func,slow) $(flat_spefs) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(BAD_CHECKS)/top.spef sta -no_init -exit tools/flat_timing.tcl,$(BAD_CHECKS)/flat_lost_net.log,\
	  "^  unannotated: " "^FAIL flat timing.*unannotated drivers 1[^0-9]")
	$(call refused,$(call flat_timing,shift,slow) $(flat_spefs) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_SDC=tests/cases/bad_flat_gates.sdc sta -no_init -exit tools/flat_timing.tcl,$(BAD_CHECKS)/flat_gates.log,\
	  "^  unconstrained: " "^FAIL flat timing. shift mode.*unconstrained endpoints [1-9]")
	echo "own checks refused every planted fault"
