# ----------------------------------------------------------------------------
# bench.mk
# Bench runs with their bad inputs, tracker mutant proof
# ----------------------------------------------------------------------------

include tools/formal.mk

# The bench takes core_clk's period from the design description, as the
# sign-off does, so BENCH_DESIGN=design_83mhz.json runs the 83.3 MHz grade.
BENCH_DESIGN   ?= design.json
BENCH_GRADE    := $(basename $(notdir $(BENCH_DESIGN)))
BENCH_PERIOD   := $(shell $(PYTHON) -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
PERIOD_ARG     := +period_ns=$(BENCH_PERIOD)

BENCH_DIR      = $(CHECKS_DIR)/bench/$(BENCH_GRADE)
TRACKER_DIR    = $(CHECKS_DIR)/tracker
BENCH_TOP      := csi_aggregator_tb
BENCH_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
GATE_NETLIST   = $(FINAL_DIR)/$(DESIGN_TOP).v
GATE_BENCH     = $(BENCH_FILES)
RESTART_ARGS   := +test=restart +seed=1
FIFO_FAULT     := u_lane0.fifo.rows[20].row_word[9]$$_SDFF_PP0_
SHORT_MESSAGE  := ^ERROR .*: lane 0: 50 restarts, fewer than 100$$
FRAME_MESSAGE  := ^restart: [0-9]+ frames \([0-9]+ bytes\) not accounted for$$
DROP_ARGS      := +test=drop_flags +seed=1
DROP_DIR        = $(BENCH_DIR)/drop_flags
ERRORS_ARGS    := +test=errors +seed=1
READ_ARGS      := +test=read_dropped +seed=1
READ_DIR        = $(BENCH_DIR)/read_dropped
OVERFLOW_DIR    = $(BENCH_DIR)/overflow
START_ARGS     := +test=lane_start +seed=1
START_DIR       = $(BENCH_DIR)/lane_start
START_PRESET   := tb/capture_preset.sv

# Each case must fail with its own message
DROP_BAD_CASES          := same_cycle ident
DROP_MESSAGE.same_cycle := ^ERROR .*: DROP_FLAGS clear with the step of lane [01] in the same cycle: 0x0+, expected 0x0+[12]$$
DROP_MESSAGE.ident      := ^ERROR .*: identifier: register 0x00 reads 0x43534901, expected 0x43534903$$
READ_BAD_CASES          := ident reset clear
READ_MESSAGE.ident      := ^ERROR .*: identifier: register 0x00 reads 0x43534902, expected 0x43534903$$
READ_MESSAGE.reset      := ^ERROR .*: first read after a core reset of four cycles from a falling edge: register 0x0b reads 0x00000004, expected 0x00000000$$
READ_MESSAGE.clear      := ^ERROR .*: after writing 3: register 0x0b reads 0x00000000, expected 0x00000004$$

# The lane_start run passes only with the six presets applied
START_LINE                    := ^lane start: capture flops of lane [01] preset to rise 0x0[0-9a-f]{2}, fall 0x1[0-9a-f]{2}$$
START_BAD_CASES               := no_release_gate first_edge_mask
START_MESSAGE.no_release_gate := ^ERROR .*: lane 1 idle from power-up: register 0x0b reads 0x00000002, expected 0x00000000$$
START_MESSAGE.first_edge_mask := ^ERROR .*: lane 0 idle high through its reset: no answer to the read of IDENT$$

# The overflow lane clock kept at the specified period, which both
# overflow checks must refuse
OVERFLOW_PATCH          := tests/cases/drop_flags_no_overflow.patch
OVERFLOW_MESSAGE.drop   := ^ERROR .*: no FIFO overflow on lane 0, so its flag went untested$$
OVERFLOW_MESSAGE.errors := ^ERROR .*: no FIFO overflow on lane 0, so the overflow path went untested$$

.PHONY: restart restart-bad restart-gate restart-gate-bad tracker-proof tracker-proof-bad
.PHONY: bench-drop-flags bench-drop-flags-bad bench-read-dropped bench-read-dropped-bad bench-overflow-bad
.PHONY: bench-lane-start bench-lane-start-bad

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
	$(call expect_restart_pass,$(BENCH_DIR)/rtl/files.f,$(BENCH_DIR)/rtl/sim.log,$(RESTART_ARGS) $(PERIOD_ARG))

# Half the restarts, which the bench must refuse
restart-bad: $(DESIGN_FILES) $(BENCH_FILES)
	rm -rf $(BENCH_DIR)/rtl-bad && mkdir -p $(BENCH_DIR)/rtl-bad
	$(call file_list,$(BENCH_DIR)/rtl-bad/files.f,$(DESIGN_FILES),$(BENCH_FILES))
	$(call expect_restart_failure,$(BENCH_DIR)/rtl-bad/files.f,$(BENCH_DIR)/rtl-bad/sim.log,$(RESTART_ARGS) +scale=50 $(PERIOD_ARG),$(SHORT_MESSAGE))

# The netlist is given by name, since the final one is rebuilt apart from
# this check.
restart-gate: $(GATE_BENCH)
	test -f $(GATE_NETLIST)
	rm -rf $(BENCH_DIR)/gate && mkdir -p $(BENCH_DIR)/gate
	$(call file_list,$(BENCH_DIR)/gate/files.f,$(GATE_NETLIST),$(GATE_BENCH))
	$(call expect_restart_pass,$(BENCH_DIR)/gate/files.f,$(BENCH_DIR)/gate/sim.log,$(RESTART_ARGS) $(PERIOD_ARG))

# One data bit of lane 0 FIFO row 20 is written as 0 in a copy of the
# netlist. Frames keep their length, so only the frame check can tell.
restart-gate-bad: $(GATE_BENCH) scripts/tie_pin.py
	test -f $(GATE_NETLIST)
	rm -rf $(BENCH_DIR)/gate-bad && mkdir -p $(BENCH_DIR)/gate-bad
	$(PYTHON) scripts/tie_pin.py --netlist $(GATE_NETLIST) --instance '$(FIFO_FAULT)' --pin D --value "1'b0" \
	  --out $(BENCH_DIR)/gate-bad/$(DESIGN_TOP).v
	$(call file_list,$(BENCH_DIR)/gate-bad/files.f,$(BENCH_DIR)/gate-bad/$(DESIGN_TOP).v,$(GATE_BENCH))
	$(call expect_restart_failure,$(BENCH_DIR)/gate-bad/files.f,$(BENCH_DIR)/gate-bad/sim.log,$(RESTART_ARGS) $(PERIOD_ARG),$(FRAME_MESSAGE))

# ----------------------------------------------------------------------------
# Drop flag runs
# ----------------------------------------------------------------------------

# A pass needs a zero exit, BENCH PASS with no error, and the count of
# closing lines given. Files given last are compiled after the bench.
# $(call expect_bench_pass,dir,plusargs,line,count[,files])
define expect_bench_pass
	rm -rf $(1) && mkdir -p $(1)
	$(call file_list,$(1)/files.f,$(DESIGN_FILES),$(BENCH_FILES) $(5))
	$(call simulate,$(1)/files.f,$(BENCH_TOP),$(1)/sim.log,$(2) $(PERIOD_ARG)); \
	status=$$?; $(call sim_messages,$(1)/sim.log); \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(1)/sim.log \
	  && ! grep -q -E '^(BENCH FAIL|ERROR)' $(1)/sim.log \
	  && test $$(grep -c -E '$(3)' $(1)/sim.log) -eq $(4)
endef

# A copy of rtl/, model/ and tb/ with one case of tests/cases applied, which
# the run must fail with the case's message rather than the watchdog.
# $(call expect_bench_failure,dir,patch,plusargs,message,target[,files])
define expect_bench_failure
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model tb $(1)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2))
	$(call file_list,$(1)/files.f,$(addprefix $(1)/,$(DESIGN_FILES)),$(addprefix $(1)/,$(BENCH_FILES) $(6)))
	$(call simulate,$(1)/files.f,$(BENCH_TOP),$(1)/sim.log,$(3) $(PERIOD_ARG)); \
	$(call sim_messages,$(1)/sim.log) | grep -E '^(ERROR|BENCH)' | head -5; \
	if grep -q '^BENCH FAIL$$' $(1)/sim.log && ! grep -q 'watchdog expired' $(1)/sim.log \
	  && grep -q -E '$(4)' $(1)/sim.log; then \
	  echo "$(5): $(notdir $(1)) failed as expected"; \
	else \
	  echo "$(5): $(notdir $(1)) was not caught"; exit 1; \
	fi
endef

# The drop_flags run must also find the cycle of the step on both lanes
bench-drop-flags: $(DESIGN_FILES) $(BENCH_FILES)
	$(call expect_bench_pass,$(DROP_DIR)/rtl,$(DROP_ARGS),^drop flags: reads on lane [01] miss the step of lane [01] from delay -?[0-9]+$$,2)

# $(call drop_bad_case,case)
drop_bad_case = $(call expect_bench_failure,$(DROP_DIR)/$(1),tests/cases/drop_flags_$(1).patch,$(DROP_ARGS),$(DROP_MESSAGE.$(1)),bench-drop-flags-bad)

bench-drop-flags-bad: $(DESIGN_FILES) $(BENCH_FILES) $(foreach case,$(DROP_BAD_CASES),tests/cases/drop_flags_$(case).patch)
	$(call drop_bad_case,same_cycle)
	$(call drop_bad_case,ident)

# The read_dropped run must also find the change of order on both lanes
bench-read-dropped: $(DESIGN_FILES) $(BENCH_FILES)
	$(call expect_bench_pass,$(READ_DIR)/rtl,$(READ_ARGS),^read dropped: the clear on lane [01] goes ahead of the dropped read from delay -?[0-9]+$$,2)

# $(call read_bad_case,case)
read_bad_case = $(call expect_bench_failure,$(READ_DIR)/$(1),tests/cases/read_dropped_$(1).patch,$(READ_ARGS),$(READ_MESSAGE.$(1)),bench-read-dropped-bad)

bench-read-dropped-bad: $(DESIGN_FILES) $(BENCH_FILES) $(foreach case,$(READ_BAD_CASES),tests/cases/read_dropped_$(case).patch)
	$(call read_bad_case,ident)
	$(call read_bad_case,reset)
	$(call read_bad_case,clear)

# Both runs that overflow the FIFOs, on a bench whose overflow lane clock
# stays at the specified period
bench-overflow-bad: $(DESIGN_FILES) $(BENCH_FILES) $(OVERFLOW_PATCH)
	$(call expect_bench_failure,$(OVERFLOW_DIR)/drop_flags,$(OVERFLOW_PATCH),$(DROP_ARGS),$(OVERFLOW_MESSAGE.drop),$@)
	$(call expect_bench_failure,$(OVERFLOW_DIR)/errors,$(OVERFLOW_PATCH),$(ERRORS_ARGS),$(OVERFLOW_MESSAGE.errors),$@)

# ----------------------------------------------------------------------------
# Lane start run
# ----------------------------------------------------------------------------

# The capture flops are preset before each of the six starts, which the
# sign-off's runs of lane_start cannot do.
bench-lane-start: $(DESIGN_FILES) $(BENCH_FILES) $(START_PRESET)
	$(call expect_bench_pass,$(START_DIR)/rtl,$(START_ARGS),$(START_LINE),6,$(START_PRESET))

# $(call start_bad_case,case)
start_bad_case = $(call expect_bench_failure,$(START_DIR)/$(1),tests/cases/lane_start_$(1).patch,$(START_ARGS),$(START_MESSAGE.$(1)),bench-lane-start-bad,$(START_PRESET))

bench-lane-start-bad: $(DESIGN_FILES) $(BENCH_FILES) $(START_PRESET) $(foreach case,$(START_BAD_CASES),tests/cases/lane_start_$(case).patch)
	$(call start_bad_case,no_release_gate)
	$(call start_bad_case,first_edge_mask)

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
