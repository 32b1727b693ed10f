# keep the default goal of the including makefile
model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/protocol
MODEL_BUILD := build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# the models hold the collision size, and these edits make the invalidation size
model_invalidation := -e 's/^  REQUEST_BUDGET: .*/  REQUEST_BUDGET: 2;/' -e 's/^  ROUND_BUDGET: .*/  ROUND_BUDGET: 1;/'
model_combined := -e 's/^  ROUND_BUDGET: .*/  ROUND_BUDGET: 1;/' -e '/^liveness /d'
model_restore = -e 's/^  $(1): false;/  $(1): true;/'
model_drop = -e 's/^  $(1): true;/  $(1): false;/'

# run name, source, edits, error that the run must report (none for a pass)
MODEL_PASS_RUNS := messages_collisions messages_invalidation pipeline_collisions pipeline_invalidation

messages_collisions.source := messages
messages_invalidation.source := messages
messages_invalidation.edits := $(model_invalidation)
pipeline_collisions.source := pipeline
pipeline_invalidation.source := pipeline
pipeline_invalidation.edits := $(model_invalidation)

MODEL_FAULT_RUNS := messages_r1 messages_r2 messages_r4 messages_ownerless \
  messages_fill_sweep messages_ack_drain \
  pipeline_r1 pipeline_r2 pipeline_r4 pipeline_ownerless \
  pipeline_fill_sweep pipeline_ack_drain pipeline_replay_edge pipeline_bypass

messages_r1.source := messages
messages_r1.edits := $(model_invalidation) $(call model_restore,restore_r1_wake_at_walk_end)
messages_r1.expect := deadlock
messages_r2.source := messages
messages_r2.edits := $(call model_restore,restore_r2_replay_kept)
messages_r2.expect := second answer to one request
messages_r4.source := messages
messages_r4.edits := $(call model_restore,restore_r4_merge_until_end)
messages_r4.expect := merge reached a walk that has ended
messages_ownerless.source := messages
messages_ownerless.edits := $(call model_restore,restore_ownerless_fault_sent)
messages_ownerless.expect := second answer to one request
messages_fill_sweep.source := messages
messages_fill_sweep.edits := $(model_invalidation) $(call model_drop,sweep_waits_for_fill)
messages_fill_sweep.expect := no installed entry older than an acknowledged invalidation
messages_ack_drain.source := messages
messages_ack_drain.edits := $(model_invalidation) $(call model_drop,ack_waits_for_answers)
messages_ack_drain.expect := answer older than an acknowledged invalidation

pipeline_r1.source := pipeline
pipeline_r1.edits := $(call model_restore,restore_r1_wake_at_walk_end)
pipeline_r1.expect := deadlock
pipeline_r2.source := pipeline
pipeline_r2.edits := $(call model_restore,restore_r2_replay_kept)
pipeline_r2.expect := walk started for an answered request
pipeline_r4.source := pipeline
pipeline_r4.edits := $(call model_restore,restore_r4_merge_until_end)
pipeline_r4.expect := merged entry waits on a walk of its block
pipeline_ownerless.source := pipeline
pipeline_ownerless.edits := $(call model_restore,restore_ownerless_fault_sent)
pipeline_ownerless.expect := second answer to one request
pipeline_fill_sweep.source := pipeline
pipeline_fill_sweep.edits := $(model_invalidation) $(call model_drop,fill_before_sweep)
pipeline_fill_sweep.expect := no installed entry older than an acknowledged invalidation
pipeline_ack_drain.source := pipeline
pipeline_ack_drain.edits := $(model_invalidation) $(call model_drop,ack_waits_for_answers)
pipeline_ack_drain.expect := answer older than an acknowledged invalidation
pipeline_replay_edge.source := pipeline
pipeline_replay_edge.edits := $(call model_drop,replay_wins_at_answer_edge)
pipeline_replay_edge.expect := walk answered an entry at its replay's fourth edge
pipeline_bypass.source := pipeline
pipeline_bypass.edits := $(call model_drop,merge_compare_bypass)
pipeline_bypass.expect := miss missed an open walk of its block

# one thread gives the shortest counterexample, the same on every run
$(foreach run,$(MODEL_FAULT_RUNS),$(eval $(run).threads := 1))

# both sizes at once, past the time limit, so outside make model
MODEL_LONG_RUNS := messages_combined pipeline_combined

messages_combined.source := messages
messages_combined.edits := $(model_combined)
pipeline_combined.source := pipeline
pipeline_combined.edits := $(model_combined)
model_long_limit := 1800

.PHONY: model model-rumur model-pass model-faults model-long

# each verifier takes four threads, so runs go one at a time
.NOTPARALLEL: model model-pass model-faults model-long

model: model-rumur model-pass model-faults
	@cat $(MODEL_BUILD)/summary.txt

model-rumur:
	@command -v $(MODEL_RUMUR) >/dev/null 2>&1 || { echo "model: $(MODEL_RUMUR) not found, install the Debian package rumur"; exit 1; }

model-pass: model-rumur $(MODEL_PASS_RUNS:%=$(MODEL_BUILD)/%.result)

model-faults: model-rumur $(MODEL_FAULT_RUNS:%=$(MODEL_BUILD)/%.result)

model-long: model-rumur $(MODEL_LONG_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $(MODEL_BUILD)/summary.txt

$(MODEL_LONG_RUNS:%=$(MODEL_BUILD)/%.result): MODEL_TIME_LIMIT := $(model_long_limit)

# a verifier stops with status 0 only when it has explored every state without an error
$(MODEL_BUILD)/%.result: $(MODEL_SOURCE)/messages.m $(MODEL_SOURCE)/pipeline.m $(MODEL_SOURCE)/model.mk
	@command -v $(MODEL_RUMUR) >/dev/null 2>&1 || { echo "model: $(MODEL_RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	sed -e '' $($*.edits) $(MODEL_SOURCE)/$($*.source).m > $(MODEL_BUILD)/$*.m
	$(MODEL_RUMUR) --threads $(or $($*.threads),$(MODEL_THREADS)) --deadlock-detection stuck --colour off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -n 1); \
	found=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | sed -n '3s/^[[:space:]]*//p'); \
	if [ $$status -eq 124 ]; then verdict="FAIL over $(MODEL_TIME_LIMIT) s"; \
	elif [ -z "$($*.expect)" ] && [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then verdict=pass; \
	elif [ -n "$($*.expect)" ] && [ $$status -ne 0 ] && echo "$$found" | grep -qF "$($*.expect)"; then verdict="counterexample as expected"; \
	else verdict="FAIL status $$status: $${found:-no error found}"; fi; \
	line="$* | $${states:-none} states | $$seconds s | $$verdict"; \
	echo "$$line"; \
	touch $(MODEL_BUILD)/summary.txt; \
	grep -v "^$* |" $(MODEL_BUILD)/summary.txt > $(MODEL_BUILD)/summary.new || true; \
	echo "$$line" >> $(MODEL_BUILD)/summary.new; \
	sort $(MODEL_BUILD)/summary.new > $(MODEL_BUILD)/summary.txt; \
	rm -f $(MODEL_BUILD)/summary.new; \
	case "$$verdict" in FAIL*) exit 1 ;; esac; \
	echo "$$line" > $@

.DEFAULT_GOAL := $(model_saved_goal)
