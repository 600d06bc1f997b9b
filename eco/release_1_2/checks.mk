# ----------------------------------------------------------------------------
# checks.mk
# Project checks on the DROP_FLAGS final layout
# ----------------------------------------------------------------------------

ECO_CHECKS_DIR  := $(ECO_BUILD)/checks
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_LAYOUT      := $(ECO_FINAL_DIR)/$(DESIGN_TOP).def
ECO_GATES       := $(ECO_FINAL_DIR)/$(DESIGN_TOP).v
ECO_SCAN_DIR    := $(ECO_CHECKS_DIR)/scan
ECO_RESET_DIR   := $(ECO_CHECKS_DIR)/reset
ECO_TIMING_DIR  := $(ECO_CHECKS_DIR)/timing

# New flip-flops of the change file. They have no scan data pin and no
# reset pin, and run on the core clock tree.
ECO_FLOPS := $(shell awk '$$1 == "cell" && $$3 ~ /^sky130_fd_sc_hd__s?e?df/ {print $$2}' $(ECO_CHANGE))

ECO_CHECKS     := eco-scan-sim-final eco-reset-check-final eco-check-final eco-clock-report eco-capture-margin \
  eco-restart-gate eco-drop-flags-gate eco-handoff
ECO_BAD_CHECKS := eco-scan-sim-final-bad eco-reset-check-final-bad eco-check-final-bad eco-clock-report-bad \
  eco-capture-margin-bad eco-restart-gate-bad eco-drop-flags-gate-bad eco-handoff-bad

.PHONY: eco-flops eco-checks eco-checks-bad $(ECO_CHECKS) $(ECO_BAD_CHECKS)

# ----------------------------------------------------------------------------
# Release checks on the ECO layout
# ----------------------------------------------------------------------------

# The release targets run again with the ECO's files and result folders on
# the command line. FINAL_DIR keeps the release layout, because the ECO
# stage reads it, so each file under it is given by its own name. The scan
# checks compare with the scan stage's chain order, which the ECO keeps.
ECO_VARIABLES = CHECKS_DIR=$(ECO_CHECKS_DIR) TIMING_DIR=$(ECO_TIMING_DIR) FINAL_NETLIST=$(ECO_GATES) \
  GATE_NETLIST=$(ECO_GATES) FINAL_LAYOUT=$(ECO_LAYOUT) TIMING_LAYOUT=$(ECO_LAYOUT) GATE_BENCH="$(ECO_BENCH_FILES)" \
  UNCHAINED_FLOPS="$(ECO_FLOPS)" RESET_PROBED="$(ECO_FLOPS)" ADDED_FLOPS="$(ECO_FLOPS)" \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_STAMP=drop-flags-handoff FINAL_DB=$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb \
  FINAL_DEF=$(ECO_LAYOUT) FINAL_GDS=$(ECO_FINAL_DIR)/$(DESIGN_TOP).gds

eco-flops:
	@test -n "$(ECO_FLOPS)" || { echo "eco: no flip-flop among the cells of $(ECO_CHANGE)"; exit 1; }
	@echo "eco: flip-flops of the change: $(ECO_FLOPS)"

eco-scan-sim-final: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) scan-sim-final

eco-reset-check-final: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) reset-check-final

eco-check-final: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) check-final

eco-clock-report: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) clock-report

# The ECO leaves the lanes as they are, so its table must equal the
# committed one of release 1.1.
eco-capture-margin: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) capture-margin

eco-restart-gate: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) restart-gate

eco-handoff: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) handoff

# The drop_flags run of the patched bench on the ECO netlist, which must
# pass as eco-bench does on the patched RTL
ECO_GATE_DIR := $(ECO_CHECKS_DIR)/bench/drop_flags

# $(call drop_flags_gate,dir,netlist)
define drop_flags_gate
	rm -rf $(1) && mkdir -p $(1)
	$(call file_list,$(1)/files.f,$(2),$(ECO_BENCH_FILES))
	$(call simulate,$(1)/files.f,$(BENCH_TOP),$(1)/sim.log,$(ECO_BENCH_ARGS)); \
	status=$$?; $(call sim_messages,$(1)/sim.log) | grep -E '^(ERROR|BENCH|drop flags|checked)' | head -40; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(1)/sim.log && ! grep -q -E '^(BENCH FAIL|ERROR)' $(1)/sim.log \
	  && test $$(grep -c -E '^drop flags: reads on lane [01] miss the step of lane [01] from delay -?[0-9]+$$' $(1)/sim.log) -eq 2
endef

eco-drop-flags-gate: eco-flops $(ECO_BENCH_FILES)
	test -f $(ECO_GATES)
	$(call drop_flags_gate,$(ECO_GATE_DIR),$(ECO_GATES))

eco-checks:
	status=0; for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The release bad cases run on the ECO layout with the allowance. Beside
# them, the trace must refuse the ECO netlist without the allowance, and a
# copy in which one more flop leaves its chain. The copy has the scan data
# of that flop and of the next one exchanged, so the chain skips it and
# still reaches its scan output.
ECO_BYPASSED := 2 400
ECO_FOLLOWER := 2 401

eco-scan-sim-final-bad: eco-flops scripts/scan_shift.py
	$(MAKE) --no-print-directory $(ECO_VARIABLES) scan-sim-final-bad
	rm -rf $(ECO_SCAN_DIR)/unlisted $(ECO_SCAN_DIR)/bypass && mkdir -p $(ECO_SCAN_DIR)/unlisted $(ECO_SCAN_DIR)/bypass
	$(call scan_plan,$(ECO_SCAN_DIR)/unlisted,$(ECO_GATES),$(CHAIN_LIST),--order $(CHAIN_ORDER)) \
	  > $(ECO_SCAN_DIR)/unlisted/trace.log; \
	$(call expect_refusal,$(ECO_SCAN_DIR)/unlisted/trace.log,$(words $(ECO_FLOPS)) flops in no chain)
	$(PYTHON) scripts/scan_shift.py swap --netlist $(ECO_GATES) --order $(CHAIN_ORDER) --first $(ECO_BYPASSED) \
	  --second $(ECO_FOLLOWER) --out $(ECO_SCAN_DIR)/bypass/$(DESIGN_TOP).v
	$(call scan_plan,$(ECO_SCAN_DIR)/bypass,$(ECO_SCAN_DIR)/bypass/$(DESIGN_TOP).v,$(CHAIN_LIST),\
	  --order $(CHAIN_ORDER) --off-chain $(ECO_FLOPS)) > $(ECO_SCAN_DIR)/bypass/trace.log; \
	$(call expect_refusal,$(ECO_SCAN_DIR)/bypass/trace.log,1 flops in no chain)

# The flag's synchronous clear is the reset input of eco_drop_next0. Tied
# inactive in a copy of the netlist, it leaves flag 0 unknown after reset.
ECO_CLEAR_CUT := eco_drop_next0

eco-reset-check-final-bad: RESET_PROBED = $(ECO_FLOPS)
eco-reset-check-final-bad: eco-flops scripts/reset_check.py scripts/tie_pin.py tests/reset/reset_check_tb.sv
	$(MAKE) --no-print-directory $(ECO_VARIABLES) reset-check-final-bad
	rm -rf $(ECO_RESET_DIR)/clear-cut && mkdir -p $(ECO_RESET_DIR)/clear-cut
	$(PYTHON) scripts/tie_pin.py --netlist $(ECO_GATES) --instance $(ECO_CLEAR_CUT) --pin B --value "1'b1" \
	  --out $(ECO_RESET_DIR)/clear-cut/$(DESIGN_TOP).v
	$(call reset_files,$(ECO_RESET_DIR)/clear-cut,$(ECO_RESET_DIR)/clear-cut/$(DESIGN_TOP).v)
	$(call expect_failure,$(ECO_RESET_DIR)/clear-cut/files.f,reset_check_tb,$(ECO_RESET_DIR)/clear-cut/sim.log,)
	grep -q '^reset_check: register eco_drop_flag0 unknown' $(ECO_RESET_DIR)/clear-cut/sim.log

eco-check-final-bad: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) check-final-bad
	mkdir -p $(ECO_CHECKS_DIR)/floorplan
	$(FLOORPLAN_CHECK) --def $(ECO_LAYOUT) > $(ECO_CHECKS_DIR)/floorplan/unlisted.log; \
	$(call expect_check_failure,$(ECO_CHECKS_DIR)/floorplan/unlisted.log,scan chains)

# A lane 0 deframer flop named among the added flops must fail, since
# rx_clk0 clocks it. Placement estimates at ss are enough to see clocks.
ECO_LANE_FLOP := u_lane0.deframer.active$$_DFF_PP0_

eco-clock-report-bad: ADDED_FLOPS = $(ECO_FLOPS) $(ECO_LANE_FLOP)
eco-clock-report-bad: eco-flops $(TIMING_SCRIPTS)
	test -f $(ECO_LAYOUT)
	rm -rf $(ECO_TIMING_DIR)/clock_bad && mkdir -p $(ECO_TIMING_DIR)/clock_bad
	if $(call clock_tree_report,$(ECO_LAYOUT),ss_100C_1v60,placement,$(ECO_TIMING_DIR)/clock_bad); then \
	  echo "eco-clock-report-bad: the lane flop was not caught"; exit 1; \
	fi
	grep -q '^FAIL core_clk added flops  *$(words $(ECO_FLOPS)) of $(words $(ADDED_FLOPS)) ' \
	  $(ECO_TIMING_DIR)/clock_bad/clock_tree_ss_100C_1v60.rpt
	grep -q -F '  $(ECO_LANE_FLOP) is not a core_clk register' $(ECO_TIMING_DIR)/clock_bad/clock_tree_ss_100C_1v60.rpt
	@echo "eco-clock-report-bad: the lane flop named as an added flop failed as expected"

eco-capture-margin-bad: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) capture-margin-compare-bad

eco-restart-gate-bad: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) restart-gate-bad

eco-handoff-bad: eco-flops
	$(MAKE) --no-print-directory $(ECO_VARIABLES) handoff-bad

# The select of read mux 0 tied low in a copy of the ECO netlist, so that a
# read of DROP_FLAGS never shows flag 0
ECO_SELECT_CUT     := eco_read_mux0
ECO_SELECT_MESSAGE := ^ERROR .*: after a CRC error on lane 0: register 0x0b reads 0x00000000, expected 0x00000001$$

eco-drop-flags-gate-bad: eco-flops $(ECO_BENCH_FILES) scripts/tie_pin.py
	test -f $(ECO_GATES)
	rm -rf $(ECO_GATE_DIR)-bad && mkdir -p $(ECO_GATE_DIR)-bad
	$(PYTHON) scripts/tie_pin.py --netlist $(ECO_GATES) --instance $(ECO_SELECT_CUT) --pin S --value "1'b0" \
	  --out $(ECO_GATE_DIR)-bad/$(DESIGN_TOP).v
	$(call file_list,$(ECO_GATE_DIR)-bad/files.f,$(ECO_GATE_DIR)-bad/$(DESIGN_TOP).v,$(ECO_BENCH_FILES))
	$(call expect_restart_failure,$(ECO_GATE_DIR)-bad/files.f,$(ECO_GATE_DIR)-bad/sim.log,$(ECO_BENCH_ARGS),$(ECO_SELECT_MESSAGE))
	@echo "eco-drop-flags-gate-bad: the tied read select failed the drop_flags run as expected"

eco-checks-bad:
	status=0; for check in $(ECO_BAD_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status
