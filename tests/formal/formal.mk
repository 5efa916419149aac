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

SURVIVORS_SBY := cd tests/formal && sby -f
SURVIVORS_WEAKENED := engine_search engine_reread ingress_sticky
SURVIVORS_SOURCES := rtl/shard/shard_engine.sv rtl/shard/shard_ingress.sv rtl/common/upp_pkg.sv rtl/common/clock_gate.sv \
  tb/models/icg_cell.sv tests/formal/engine_props.sv tests/formal/engine.sby tests/formal/ingress_props.sv \
  tests/formal/ingress.sby

.PHONY: formal-survivors formal-survivors-bad

formal-survivors: $(SURVIVORS_SOURCES)
	mkdir -p $(FORMAL_DIR)
	$(SURVIVORS_SBY) -d ../../$(FORMAL_DIR)/engine_prove engine.sby prove
	$(SURVIVORS_SBY) -d ../../$(FORMAL_DIR)/ingress_prove ingress.sby prove
	echo "survivor proofs passed"

# search clears the mark of a delete's write in the search phase only, reread counts the evaluation after
# a re-read (phase 3) as a use of image 1, and sticky never clears the mark of a rewritten queue entry
$(FORMAL_DIR)/engine_props_search.sv: tests/formal/engine_props.sv
	mkdir -p $(FORMAL_DIR)
	sed 's/ || phase == RETRY)) begin/)) begin/' $< > $@.tmp
	if cmp -s $< $@.tmp; then echo "weakened property search was not applied"; exit 1; fi
	mv $@.tmp $@

$(FORMAL_DIR)/engine_props_reread.sv: tests/formal/engine_props.sv
	mkdir -p $(FORMAL_DIR)
	sed "s/phase == RETRY || subtable/phase == RETRY || phase == 2'd3 || subtable/" $< > $@.tmp
	if cmp -s $< $@.tmp; then echo "weakened property reread was not applied"; exit 1; fi
	mv $@.tmp $@

$(FORMAL_DIR)/ingress_props_sticky.sv: tests/formal/ingress_props.sv
	mkdir -p $(FORMAL_DIR)
	sed "/entry_differs <= 1'b0;/d" $< > $@.tmp
	if cmp -s $< $@.tmp; then echo "weakened property sticky was not applied"; exit 1; fi
	mv $@.tmp $@

# every weakened property must give a counterexample, and a run that ends in an error or a time-out does not count
formal-survivors-bad: $(SURVIVORS_SOURCES) $(foreach variant,$(SURVIVORS_WEAKENED),$(FORMAL_DIR)/$(subst _,_props_,$(variant)).sv)
	for variant in $(SURVIVORS_WEAKENED); do \
	  status=0; \
	  ($(SURVIVORS_SBY) -d ../../$(FORMAL_DIR)/$$variant $${variant%_*}.sby $${variant#*_}) \
	    > $(FORMAL_DIR)/$$variant.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q '^FAIL' $(FORMAL_DIR)/$$variant/status; then \
	    echo "survivor proof did not fail on weakened property $$variant (sby exit $$status)"; exit 1; \
	  fi; \
	  grep -m 1 'Assert failed' $(FORMAL_DIR)/$$variant.log || exit 1; \
	done
	echo "survivor proofs failed on all $(words $(SURVIVORS_WEAKENED)) weakened properties"
