FORMAL_DIR := build/formal
COUNTERS_SBY := cd tests/formal && sby -f
COUNTERS_MUTANTS := live settled
COUNTERS_SOURCES := rtl/top/upp_counters.sv rtl/common/upp_pkg.sv rtl/common/clock_gate.sv tb/models/icg_cell.sv \
  tests/formal/counters_props.sv tests/formal/counters.sby

.PHONY: formal-counters formal-counters-bad

formal-counters: $(COUNTERS_SOURCES)
	mkdir -p $(FORMAL_DIR)
	$(COUNTERS_SBY) -d ../../$(FORMAL_DIR)/counters_prove counters.sby prove
	$(COUNTERS_SBY) -d ../../$(FORMAL_DIR)/counters_cover counters.sby cover

# live reads the high word from the counter instead of the holding register, and settled lets a read
# through while a carry of a 64-bit counter is pending
$(FORMAL_DIR)/upp_counters_live.sv: rtl/top/upp_counters.sv
	mkdir -p $(FORMAL_DIR)
	sed 's/read_data = hit_high;/read_data = hit_count[63:32];/' $< > $@.tmp
	if cmp -s $< $@.tmp; then echo "mutant live was not applied"; exit 1; fi
	mv $@.tmp $@

$(FORMAL_DIR)/upp_counters_settled.sv: rtl/top/upp_counters.sv
	mkdir -p $(FORMAL_DIR)
	sed 's/settled = settled & !(|wide_carry\[c\]);/settled = settled;/' $< > $@.tmp
	if cmp -s $< $@.tmp; then echo "mutant settled was not applied"; exit 1; fi
	mv $@.tmp $@

# every mutant must give a counterexample, and a run that ends in an error does not count
formal-counters-bad: $(COUNTERS_SOURCES) $(foreach mutant,$(COUNTERS_MUTANTS),$(FORMAL_DIR)/upp_counters_$(mutant).sv)
	for mutant in $(COUNTERS_MUTANTS); do \
	  status=0; \
	  ($(COUNTERS_SBY) -d ../../$(FORMAL_DIR)/counters_$$mutant counters.sby $$mutant) \
	    > $(FORMAL_DIR)/counters_$$mutant.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q '^FAIL' $(FORMAL_DIR)/counters_$$mutant/status; then \
	    echo "counters check did not fail on mutant $$mutant (sby exit $$status)"; exit 1; \
	  fi; \
	  grep -m 1 'Assert failed' $(FORMAL_DIR)/counters_$$mutant.log || exit 1; \
	done
	echo "counters check failed on all $(words $(COUNTERS_MUTANTS)) mutants"
