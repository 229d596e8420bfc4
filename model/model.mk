# ----------------------------------------------------------------------
# model.mk
# Murphi protocol models, checked with rumur
# ----------------------------------------------------------------------

MODEL_BUILD   := build/model
RUMUR_FLAGS   := --deadlock-detection stuck --threads 2
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-variants

# Each model must end with no error inside the time limit.
model: $(MODEL_BUILD)/gbn_messages.pass $(MODEL_BUILD)/slice_pipeline.pass

$(MODEL_BUILD)/%.pass: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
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
# end with the stated error.

VARIANTS := init_no_repeat release_while_unsent early_repeat write_before_verdict early_grant_held

init_no_repeat_MODEL       := gbn_messages
init_no_repeat_SET         := INIT_REPEAT : false
init_no_repeat_ERROR       := deadlock

release_while_unsent_MODEL := gbn_messages
release_while_unsent_SET   := OWNED_UNTIL_SENT : false
release_while_unsent_ERROR := deadlock

early_repeat_MODEL         := gbn_messages
early_repeat_SET           := EARLY_REPEAT : true
early_repeat_ERROR         := hold credits were restored

write_before_verdict_MODEL := slice_pipeline
write_before_verdict_SET   := WRITE_STAGE : 2
write_before_verdict_ERROR := packet read that was not released

early_grant_held_MODEL     := gbn_messages
early_grant_held_SET       := EARLY_GRANT_YIELDS : false
early_grant_held_ERROR     := deadlock

model-variants: $(foreach v,$(VARIANTS),$(MODEL_BUILD)/$(v).fail)

$(MODEL_BUILD)/%.fail: model/gbn_messages.m model/slice_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -E 's/^  $(word 1,$($*_SET)) +: .*;/  $($*_SET);/' model/$($*_MODEL).m > $(MODEL_BUILD)/$*.m
	grep -q '^  $($*_SET);' $(MODEL_BUILD)/$*.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f 'run time %e s' $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | grep -q '$($*_ERROR)'
	grep 'run time' $(MODEL_BUILD)/$*.log
	touch $@
