MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

MODEL_RUNS := event_link dispatch shard_cycle shard_cycle_keys4
MODEL_COUNTEREXAMPLES := event_link_documented event_link_short_resync \
  shard_cycle_early_free shard_cycle_no_version shard_cycle_late_invalidate

.PHONY: model model-counterexamples model-force
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
model-counterexamples: $(foreach run,$(MODEL_COUNTEREXAMPLES),$(MODEL_BUILD)/$(run).cex)

.SECONDARY: $(foreach run,$(MODEL_RUNS) $(MODEL_COUNTEREXAMPLES),$(foreach suffix,m c verifier,$(MODEL_BUILD)/$(run).$(suffix)))

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the retry walk of a second parked entry is reached only with four keys
$(MODEL_BUILD)/shard_cycle_keys4.m: model/shard_cycle.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  KEYS: 3;/  KEYS: 4;/' $< > $@
	grep -q '^  KEYS: 4;' $@

# protocol as first written, and the variants that the models reject
$(MODEL_BUILD)/event_link_documented.m: model/event_link.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SENDER_WAITS_FOR_LOW: true;/  SENDER_WAITS_FOR_LOW: false;/; s/^  RESYNC_LOW_COVERS_ROUND_TRIP: true;/  RESYNC_LOW_COVERS_ROUND_TRIP: false;/' $< > $@
	grep -q 'SENDER_WAITS_FOR_LOW: false' $@
	grep -q 'RESYNC_LOW_COVERS_ROUND_TRIP: false' $@

$(MODEL_BUILD)/event_link_short_resync.m: model/event_link.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  RESYNC_LOW_COVERS_ROUND_TRIP: true;/  RESYNC_LOW_COVERS_ROUND_TRIP: false;/' $< > $@
	grep -q 'RESYNC_LOW_COVERS_ROUND_TRIP: false' $@

$(MODEL_BUILD)/shard_cycle_early_free.m: model/shard_cycle.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: 1;/' $< > $@
	grep -q '^  VARIANT: 1;' $@

$(MODEL_BUILD)/shard_cycle_no_version.m: model/shard_cycle.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: 2;/' $< > $@
	grep -q '^  VARIANT: 2;' $@

$(MODEL_BUILD)/shard_cycle_late_invalidate.m: model/shard_cycle.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: 3;/' $< > $@
	grep -q '^  VARIANT: 3;' $@

# one thread, so that the search is breadth first and the trace the shortest
$(foreach run,$(MODEL_COUNTEREXAMPLES),$(MODEL_BUILD)/$(run).c): MODEL_THREADS := 1

MODEL_EXPECT_event_link_documented := event sent after a resync is discarded by the block
MODEL_EXPECT_event_link_short_resync := event sent after a resync is discarded by the block
MODEL_EXPECT_shard_cycle_early_free := lookup of a key not under an operation returns a wrong value
MODEL_EXPECT_shard_cycle_no_version := freed bucket has no free slot
MODEL_EXPECT_shard_cycle_late_invalidate := invariant "held result never stale" failed

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run passes only on the verifier's own "No error found" within the time limit
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier model-force
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || { grep -v '^\s*$$' $@.run | tail -n 60; echo "model $*: FAIL"; exit 1; }
	grep -q 'No error found' $@.run || { echo "model $*: FAIL (no verdict)"; exit 1; }
	mv $@.run $@
	echo "model $*: PASS, $$(grep 'states, ' $@ | sed 's/^\s*//')"

# a variant passes when the verifier stops on the expected error
$(MODEL_BUILD)/%.cex: $(MODEL_BUILD)/%.verifier model-force
	rm -f $@
	! timeout $(MODEL_SECONDS) $< > $@.run 2>&1
	grep -q -F '$(MODEL_EXPECT_$*)' $@.run || { echo "model $*: expected error not found"; exit 1; }
	mv $@.run $@
	echo "model $*: rejected as expected ($(MODEL_EXPECT_$*))"
