# ----------------------------------------------------------------------------
# model.mk
# Murphi models of the bank schedule and tracker
# ----------------------------------------------------------------------------

MODEL_SOURCE   := model
MODEL_BUILD    := build/model
MODEL_NAMES    := bank_schedule tracker_rmw
MODEL_THREADS  := 4
RUMUR          := rumur
RUMUR_FLAGS    := --threads $(MODEL_THREADS) --pack-state off
MODEL_CC       := cc -O2 -mcx16

.PHONY: model model-faults model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

$(foreach name,$(MODEL_NAMES),$(eval INPUTS.model-$(name) := $(MODEL_SOURCE)/$(name).m))

$(MODEL_BUILD)/%.c: $(call stamp,model-%) | model-tool $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $(MODEL_SOURCE)/$*.m

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The log is kept only when the run finds no error, so a failed model runs
# again on the next make.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.partial || { grep -A 2 'error trace' $@.partial; exit 1; }
	mv $@.partial $@
	@grep -E 'No error found|states, .* rules fired' $@

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault flips constants in a copy of a model, and its run must stop on
# the named property. The log keeps the counterexample.
define model_fault
	sed $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1).verifier $(MODEL_BUILD)/$(1).c -lpthread
	! $(MODEL_BUILD)/$(1).verifier > $(MODEL_BUILD)/$(1).log
	grep -q '$(strip $(4))' $(MODEL_BUILD)/$(1).log
	@echo "$(1) stops on: $(strip $(4))"
endef

model-faults: | model-tool $(MODEL_BUILD)
	$(call model_fault,fault_unguarded,bank_schedule,\
	  -e 's/^\(  SCHEDULE  *: \)DECIDED;/\1UNGUARDED;/',\
	  read and write of one address at one edge)
	$(call model_fault,fault_unguarded_data,bank_schedule,\
	  -e 's/^\(  SCHEDULE  *: \)DECIDED;/\1UNGUARDED;/' \
	  -e 's/^\(  CHECK_COLLISION  *: \)true;/\1false;/',\
	  valid bit and word A from different versions)
	$(call model_fault,fault_window,bank_schedule,\
	  -e 's/^\(  SCHEDULE  *: \)DECIDED;/\1WINDOW;/' \
	  -e 's/^\(  HOLD_LIMIT  *: \)1;/\140;/' \
	  -e 's/^\(  WAIT_LIMIT  *: \)9;/\148;/',\
	  anchor held by requests past its limit)
	$(call model_fault,fault_early_read,tracker_rmw,\
	  -e 's/^\(  READ_RULE  *: \)AFTER_COMMIT;/\1AFTER_HANDOVER;/',\
	  two uses of bank 8 port 0 at one edge)
	$(call model_fault,fault_sweep,tracker_rmw,\
	  -e 's/^\(  SWEEP_GUARD  *: \)true;/\1false;/',\
	  sweep cleared a state committed after its read)
