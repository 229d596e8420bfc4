# ----------------------------------------------------------------------
# model.mk
# Murphi protocol models, checked with rumur
# ----------------------------------------------------------------------

MODEL_BUILD   := build/model
RUMUR_FLAGS   := --deadlock-detection stuck
MODEL_THREADS := 2
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_TIMEOUT := 300

# gbn_recovery is the message model with the recovery stream
MODEL_SOURCE_gbn_messages   := model/gbn_messages.m
MODEL_SOURCE_gbn_recovery   := $(MODEL_BUILD)/gbn_recovery.m
MODEL_SOURCE_slice_pipeline := model/slice_pipeline.m

.PHONY: model model-variants
.SECONDEXPANSION:

# Each model must end with no error inside the time limit.
model: $(MODEL_BUILD)/gbn_messages.pass $(MODEL_BUILD)/gbn_recovery.pass \
       $(MODEL_BUILD)/slice_pipeline.pass

$(MODEL_BUILD)/gbn_recovery.m: model/gbn_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -E 's/^  RECOVERY +: .*;/  RECOVERY    : true;/' $< > $@
	grep -q '^  RECOVERY    : true;' $@

$(MODEL_BUILD)/%.pass: $$(MODEL_SOURCE_$$*)
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f 'run time %e s' $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1
	grep 'run time' $(MODEL_BUILD)/$*.log
	touch $@

# ----------------------------------------------------------------------
# Rule variants
# ----------------------------------------------------------------------
# Each variant sets one constant back to the reading that fails and must
# end with the stated error. The small variants run on one thread, because
# with two the first error found can differ from run to run.

VARIANTS := init_no_repeat release_while_unsent early_repeat write_before_verdict early_grant_held \
            replay_late window_loss reset_midgroup stalled_resend

init_no_repeat_MODEL       := gbn_messages
init_no_repeat_SET         := INIT_REPEAT : false
init_no_repeat_ERROR       := deadlock
init_no_repeat_THREADS     := 2

release_while_unsent_MODEL := gbn_messages
release_while_unsent_SET   := OWNED_UNTIL_SENT : false
release_while_unsent_ERROR := deadlock
release_while_unsent_THREADS := 2

early_repeat_MODEL         := gbn_messages
early_repeat_SET           := EARLY_REPEAT : true
early_repeat_ERROR         := hold credits were restored

write_before_verdict_MODEL := slice_pipeline
write_before_verdict_SET   := WRITE_STAGE : 2
write_before_verdict_ERROR := packet read that was not released

early_grant_held_MODEL     := gbn_messages
early_grant_held_SET       := EARLY_GRANT_YIELDS : false
early_grant_held_ERROR     := deadlock

replay_late_MODEL          := gbn_recovery
replay_late_SET            := CLOSE_ON_REPLAY : false
replay_late_ERROR          := hold credits were restored

window_loss_MODEL          := gbn_recovery
window_loss_SET            := PROBE_WITHOUT_CREDIT : false
window_loss_ERROR          := deadlock

reset_midgroup_MODEL       := gbn_recovery
reset_midgroup_SET         := CLOSE_ON_INIT : false
reset_midgroup_ERROR       := deadlock

stalled_resend_MODEL       := gbn_recovery
stalled_resend_SET         := PROBE_AHEAD_ONLY : false
stalled_resend_ERROR       := hold credits were restored

model-variants: $(foreach v,$(VARIANTS),$(MODEL_BUILD)/$(v).fail)

$(MODEL_BUILD)/%.fail: model/gbn_messages.m model/slice_pipeline.m $(MODEL_BUILD)/gbn_recovery.m
	@mkdir -p $(MODEL_BUILD)
	sed -E 's/^  $(word 1,$($*_SET)) +: .*;/  $($*_SET);/' $(MODEL_SOURCE_$($*_MODEL)) > $(MODEL_BUILD)/$*.m
	grep -q '^  $($*_SET);' $(MODEL_BUILD)/$*.m
	rumur $(RUMUR_FLAGS) --threads $(or $($*_THREADS),1) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f 'run time %e s' $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | grep -q '$($*_ERROR)'
	grep 'run time' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1
	touch $@
