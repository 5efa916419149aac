# scan shift simulation
SCAN_SIM ?= build/scan_sim
SCAN_SHARD_DB ?= $(call results,upp_shard)/3_place.odb
SCAN_TOP_DB ?= $(call results,upp_top)/3_place.odb
SCAN_SHARD_STAGE ?= upp_shard-place
SCAN_TOP_STAGE ?= upp_top-place
# the chains as the flow stitched them; an ECO's database keeps its level's chains
SCAN_SHARD_CHAINS ?= $(dir $(SCAN_SHARD_DB))scan_chains.txt
SCAN_TOP_CHAINS ?= $(dir $(SCAN_TOP_DB))scan_chains.txt

# Icarus runs the kit's cell models as they are. Verilator, given the same models, returned about half
# the shifted bits wrong.
SCAN_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_FILES := $(SCAN_SIM)/cells.v tb/models/fakeram_256x128.sv tools/scan_sim/scan_shift.sv
SCAN_SHARD_FILES := $(SCAN_FILES) tools/scan_sim/shard_scan_tb.sv
SCAN_TOP_FILES := $(SCAN_FILES) rtl/top/pvt_sensor.sv tools/scan_sim/top_scan_tb.sv

# The kit models its RVT cells only. The other Vts have the same functions, so they get renamed copies.
$(SCAN_SIM)/cells.v: $(SCAN_MODELS)
	mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# netlist NAME from database DB
scan_netlist = NETLIST_DB=$(2) NETLIST_FILE=$(SCAN_SIM)/$(1).v $(OPENROAD) tools/scan_sim/write_netlist.tcl \
  > $(SCAN_SIM)/$(1)_netlist.log

# Bench TOP on FILES with PLUSARGS, into log NAME. The result is the bench's own verdict, so that a
# compile error or an early stop fails too.
scan_run = iverilog -g2012 -o $(SCAN_SIM)/$(4).vvp -s $(1) $(2) > $(SCAN_SIM)/$(4)_compile.log 2>&1 \
  || { cat $(SCAN_SIM)/$(4)_compile.log; exit 1; }; \
  vvp -n $(SCAN_SIM)/$(4).vvp $(3) > $(SCAN_SIM)/$(4).log 2>&1 || true; \
  grep -v '^chain [0-9]*: shift' $(SCAN_SIM)/$(4).log; \
  grep -q '^SCAN PASS' $(SCAN_SIM)/$(4).log

.PHONY: scan-sim-shard scan-sim-top scan-sim-fails
scan-sim-shard: $(SCAN_SHARD_STAGE) $(SCAN_SIM)/cells.v
	$(call scan_netlist,upp_shard,$(SCAN_SHARD_DB))
	$(call scan_run,shard_scan_tb,$(SCAN_SIM)/upp_shard.v $(SCAN_SHARD_FILES),\
	  $$(tools/scan_sim/plusargs.sh $(SCAN_SHARD_CHAINS) $(SCAN_SIM)/upp_shard.v),shard)

scan-sim-top: $(SCAN_SHARD_STAGE) $(SCAN_TOP_STAGE) $(SCAN_SIM)/cells.v
	$(call scan_netlist,upp_shard,$(SCAN_SHARD_DB))
	$(call scan_netlist,upp_top,$(SCAN_TOP_DB))
	$(call scan_run,top_scan_tb,$(SCAN_SIM)/upp_shard.v $(SCAN_SIM)/upp_top.v $(SCAN_TOP_FILES),\
	  $$(tools/scan_sim/plusargs.sh $(SCAN_SHARD_CHAINS) $(SCAN_SIM)/upp_shard.v \
	  $(SCAN_TOP_CHAINS) $(SCAN_SIM)/upp_top.v),top)

# The shard with one link cut must fail on compared bits, in exactly one chain.
scan-sim-fails: $(SCAN_SHARD_STAGE) $(SCAN_SIM)/cells.v
	$(call scan_netlist,upp_shard,$(SCAN_SHARD_DB))
	sed -f tests/cases/scan_broken_link.sed $(SCAN_SIM)/upp_shard.v > $(SCAN_SIM)/upp_shard_broken.v
	if cmp -s $(SCAN_SIM)/upp_shard.v $(SCAN_SIM)/upp_shard_broken.v; then echo "no link was cut"; exit 1; fi
	if $(call scan_run,shard_scan_tb,$(SCAN_SIM)/upp_shard_broken.v $(SCAN_SHARD_FILES),\
	  $$(tools/scan_sim/plusargs.sh $(SCAN_SHARD_CHAINS) $(SCAN_SIM)/upp_shard.v),broken); then \
	  echo "the scan simulation passed a cut chain"; exit 1; fi
	grep -q '^SCAN FAIL: 1 of 2 chains' $(SCAN_SIM)/broken.log
	echo "the scan simulation refused the cut chain"
