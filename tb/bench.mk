# ----------------------------------------------------------------------------
# bench.mk
# Restart run on RTL and netlist, tracker mutant proof
# ----------------------------------------------------------------------------

include tools/formal.mk

BENCH_DIR      = $(CHECKS_DIR)/bench
TRACKER_DIR    = $(CHECKS_DIR)/tracker
BENCH_TOP      := csi_aggregator_tb
BENCH_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
GATE_NETLIST   = $(FINAL_DIR)/$(DESIGN_TOP).v
GATE_BENCH     = $(BENCH_FILES)
RESTART_ARGS   := +test=restart +seed=1
FIFO_FAULT     := u_lane0.fifo.rows[20].row_word[9]$$_SDFF_PP0_
SHORT_MESSAGE  := ^ERROR .*: lane 0: 50 restarts, fewer than 100$$
FRAME_MESSAGE  := ^restart: [0-9]+ frames \([0-9]+ bytes\) not accounted for$$

.PHONY: restart restart-bad restart-gate restart-gate-bad tracker-proof tracker-proof-bad

# A pass needs a zero exit, BENCH PASS with no error and the closing line
# of the restart run.
# $(call expect_restart_pass,file_list,log,plusargs)
define expect_restart_pass
	$(call simulate,$(1),$(BENCH_TOP),$(2),$(3)); status=$$?; $(call sim_messages,$(2)); \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(2) && ! grep -q -E '^(BENCH FAIL|ERROR)' $(2) \
	  && grep -q -E '^restart: lane0 [0-9]+ restarts, lane1 [0-9]+ restarts, [1-9][0-9]* bytes checked$$' $(2)
endef

# A bad input has to end in the bench's verdict with the expected message,
# not in a stopped run or the watchdog.
# $(call expect_restart_failure,file_list,log,plusargs,message)
define expect_restart_failure
	$(call simulate,$(1),$(BENCH_TOP),$(2),$(3)); $(call sim_messages,$(2)) | head -40; \
	if grep -q '^BENCH FAIL$$' $(2) && ! grep -q 'watchdog expired' $(2) && grep -q -E '$(4)' $(2); then \
	  echo "restart: the bad input failed as expected"; \
	else \
	  echo "restart: the bad input was not caught"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Restart run
# ----------------------------------------------------------------------------

restart: $(DESIGN_FILES) $(BENCH_FILES)
	rm -rf $(BENCH_DIR)/rtl && mkdir -p $(BENCH_DIR)/rtl
	$(call file_list,$(BENCH_DIR)/rtl/files.f,$(DESIGN_FILES),$(BENCH_FILES))
	$(call expect_restart_pass,$(BENCH_DIR)/rtl/files.f,$(BENCH_DIR)/rtl/sim.log,$(RESTART_ARGS))

# Half the restarts, which the bench must refuse
restart-bad: $(DESIGN_FILES) $(BENCH_FILES)
	rm -rf $(BENCH_DIR)/rtl-bad && mkdir -p $(BENCH_DIR)/rtl-bad
	$(call file_list,$(BENCH_DIR)/rtl-bad/files.f,$(DESIGN_FILES),$(BENCH_FILES))
	$(call expect_restart_failure,$(BENCH_DIR)/rtl-bad/files.f,$(BENCH_DIR)/rtl-bad/sim.log,$(RESTART_ARGS) +scale=50,$(SHORT_MESSAGE))

# The netlist is given by name, since the final one is rebuilt apart from
# this check.
restart-gate: $(GATE_BENCH)
	test -f $(GATE_NETLIST)
	rm -rf $(BENCH_DIR)/gate && mkdir -p $(BENCH_DIR)/gate
	$(call file_list,$(BENCH_DIR)/gate/files.f,$(GATE_NETLIST),$(GATE_BENCH))
	$(call expect_restart_pass,$(BENCH_DIR)/gate/files.f,$(BENCH_DIR)/gate/sim.log,$(RESTART_ARGS))

# One data bit of lane 0 FIFO row 20 is written as 0 in a copy of the
# netlist. Frames keep their length, so only the frame check can tell.
restart-gate-bad: $(GATE_BENCH) scripts/tie_pin.py
	test -f $(GATE_NETLIST)
	rm -rf $(BENCH_DIR)/gate-bad && mkdir -p $(BENCH_DIR)/gate-bad
	$(PYTHON) scripts/tie_pin.py --netlist $(GATE_NETLIST) --instance '$(FIFO_FAULT)' --pin D --value "1'b0" \
	  --out $(BENCH_DIR)/gate-bad/$(DESIGN_TOP).v
	$(call file_list,$(BENCH_DIR)/gate-bad/files.f,$(BENCH_DIR)/gate-bad/$(DESIGN_TOP).v,$(GATE_BENCH))
	$(call expect_restart_failure,$(BENCH_DIR)/gate-bad/files.f,$(BENCH_DIR)/gate-bad/sim.log,$(RESTART_ARGS),$(FRAME_MESSAGE))

# ----------------------------------------------------------------------------
# Tracker mutant
# ----------------------------------------------------------------------------

TRACKER_INPUTS := $(TRACKER_FILES) tests/tracker/tracker_read.ys tests/tracker/tracker_mutant.ys \
  tests/tracker/case_compare.py tools/tracker_job.yaml

# $(call tracker_mutant,dir,state_code,state_bit)
define tracker_mutant
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(call read_tracker,$(1))
	$(PYTHON) tests/tracker/case_compare.py --design $(1)/design.json --module phase_tracker \
	  --register commit_busy --state engine_state --code $(2) --bit $(3) > $(1)/mutation.ys
	$(call mutate_tracker,$(1))
endef

# PREDICT decoded as an unused code in the logic of the commit busy flag
tracker-proof: $(TRACKER_INPUTS)
	$(call tracker_mutant,$(TRACKER_DIR)/predict,5,3)
	$(call prove_mutant,$(TRACKER_DIR)/predict,0,EQUIVALENT)

# UPDATE decoded as COMMIT, so that the flag is never set
tracker-proof-bad: $(TRACKER_INPUTS)
	$(call tracker_mutant,$(TRACKER_DIR)/update,8,1)
	$(call prove_mutant,$(TRACKER_DIR)/update,1,NOT-EQUIVALENT)
