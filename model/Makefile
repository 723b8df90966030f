BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
THREADS := 2
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

# CHECKED CONFIGURATIONS
CHECKS := receive_protocol combine_lanes_8 combine_lanes_4

receive_protocol.source := receive_protocol.m
receive_protocol.settings :=
combine_lanes_8.source := combine_pipeline.m
combine_lanes_8.settings := PASSES=1
combine_lanes_4.source := combine_pipeline.m
combine_lanes_4.settings := PASSES=2

# PLANTED FAULTS
# Each must stop its model with the message given, which shows that the check can fail.
FAULTS := receive_no_credit receive_release_waits receive_no_own_round_end receive_drain_oldest \
	combine_no_add_entry combine_no_bubble

receive_no_credit.source := receive_protocol.m
receive_no_credit.settings := FAULT=1
receive_no_credit.expect := a sender runs at most one round ahead of a receiver
receive_release_waits.source := receive_protocol.m
receive_release_waits.settings := FAULT=2
receive_release_waits.expect := deadlock
receive_no_own_round_end.source := receive_protocol.m
receive_no_own_round_end.settings := FAULT=3
receive_no_own_round_end.expect := deadlock
receive_drain_oldest.source := receive_protocol.m
receive_drain_oldest.settings := DRAIN_OLDEST=1
receive_drain_oldest.expect := buffers drain out of round order
combine_no_add_entry.source := combine_pipeline.m
combine_no_add_entry.settings := FAULT=1
combine_no_add_entry.expect := read of undefined value in accumulator
combine_no_bubble.source := combine_pipeline.m
combine_no_bubble.settings := FAULT=2
combine_no_bubble.expect := two accesses to one bank in a cycle

.PHONY: all faults clean
.SECONDARY:
.SECONDEXPANSION:

all: $(CHECKS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/%.fail)

# MODEL VARIANTS
# A setting names a constant of the model, and a setting that matches no constant stops the build.
$(BUILD)/%.m: $$($$*.source) Makefile
	mkdir -p $(BUILD)
	cp $($*.source) $@.tmp
	for setting in $($*.settings); do \
		name=$${setting%%=*}; value=$${setting#*=}; \
		sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $@.tmp; \
		grep -q "^  $$name: $$value;" $@.tmp || { echo "model: no constant $$name in $($*.source)"; exit 1; }; \
	done
	mv $@.tmp $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS
# Only exit status 0 with the verifier's own summary passes, and a run past the time limit fails.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { grep -A2 "error trace for" $(BUILD)/$*.log; tail -5 $(BUILD)/$*.log; echo "model: $* failed"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	echo "model: $* $$(grep "rules fired in" $(BUILD)/$*.log | sed 's/^[[:space:]]*//')" | tee $@

# Exit status 1 is the verifier's report of an error, while a timeout gives 124.
$(BUILD)/%.fail: $(BUILD)/%.verifier
	status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "model: planted fault $* gave exit status $$status"; exit 1; }
	grep -q "$($*.expect)" $(BUILD)/$*.log || { echo "model: planted fault $* stopped for another reason"; grep -A2 "error trace for" $(BUILD)/$*.log; exit 1; }
	echo "model: planted fault $* found: $($*.expect)" | tee $@

clean:
	rm -rf $(BUILD)
