# ----------------------------------------------------------------------------
# timing_checks.mk
# Clock tree report and lane capture margin
# ----------------------------------------------------------------------------

TIMING_DIR        = $(BUILD)/timing_checks
TIMING_LAYOUT    ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN_TOP).def) $(PLACE_DIR)/$(DESIGN_TOP).def)
TIMING_THREADS   ?= 4
OPENROAD         ?= openroad

# Parasitics: auto, placement, extract, or a SPEF file given for one corner,
# such as PARASITICS.ss_100C_1v60=build/signoff/csi_aggregator/parasitics/ss_100C_1v60.spef
TIMING_PARASITICS ?= auto

LIB_FAST  ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

CELL_LIB.ss_100C_1v60    = $(LIB_SLOW)
CELL_LIB.ff_n40C_1v95    = $(LIB_FAST)
RC_RULES.ss_100C_1v60    = $(RC_RULES).max.calibre
RC_RULES.ff_n40C_1v95    = $(RC_RULES).min.calibre
PARASITICS.ss_100C_1v60 ?= $(TIMING_PARASITICS)
PARASITICS.ff_n40C_1v95 ?= $(TIMING_PARASITICS)

# The specification's clock and lane targets, in ns
CORE_SKEW_LIMIT      = 0.6
CORE_INSERTION_LIMIT = 3.5
LANE_SKEW_LIMIT      = 0.5
LANE_INSERTION_LIMIT = 3.0
LANE_WINDOW          = 1.0
LANE_CORNERS         = ss_100C_1v60 ff_n40C_1v95

# Labels of the layout in the generated table
RUN    ?=
COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo ' with local changes')

# Flip-flops that an ECO added, each of which must be a core_clk register
ADDED_FLOPS ?=

CLOCK_LIMITS = CORE_SKEW_LIMIT=$(CORE_SKEW_LIMIT) CORE_INSERTION_LIMIT=$(CORE_INSERTION_LIMIT) \
  LANE_SKEW_LIMIT=$(LANE_SKEW_LIMIT) LANE_INSERTION_LIMIT=$(LANE_INSERTION_LIMIT) ADDED_FLOPS='$(ADDED_FLOPS)'

TIMING_SCRIPTS = scripts/timing_setup.tcl scripts/clock_tree_report.tcl scripts/capture_margin.tcl \
  scripts/capture_margin.py $(SDC_FILE) $(SCAN_SDC_FILE) $(LIB_SRAM)

# Committed capture-margin table
MARGIN_DOC = doc/capture_margin.rst

.PHONY: clock-report clock-report-bad capture-margin capture-margin-doc capture-margin-compare-bad capture-margin-bad

# $(call timing_session,script,layout,corner,parasitics,report_dir,environment)
define timing_session
	LAYOUT=$(2) CORNER=$(3) PARASITICS=$(4) REPORT_DIR=$(5) CELL_LIB=$(CELL_LIB.$(3)) RC_RULES=$(RC_RULES.$(3)) \
	SDC_FILES="$(SDC_FILE) $(SCAN_SDC_FILE)" SRAM_MASTER=$(MACRO) $(6) \
	$(PIN) $(OPENROAD) -threads $(TIMING_THREADS) -no_splash -exit $(1) > $(5)/$(basename $(notdir $(1)))_$(3).log 2>&1
endef

# $(call clock_tree_report,layout,corner,parasitics,report_dir)
define clock_tree_report
	($(call timing_session,scripts/clock_tree_report.tcl,$(1),$(2),$(3),$(4),$(CLOCK_LIMITS)); status=$$?; \
	cat $(4)/clock_tree_$(2).rpt 2>/dev/null || tail -20 $(4)/clock_tree_report_$(2).log; exit $$status)
endef

# $(call capture_margin,layout,corner,parasitics,report_dir)
define capture_margin
	$(call timing_session,scripts/capture_margin.tcl,$(1),$(2),$(3),$(4),) || (tail -20 $(4)/capture_margin_$(2).log; false)
endef

# $(call layout_case,case_script,layout,bad_layout)
define layout_case
	LAYOUT=$(2) BAD_LAYOUT=$(3) $(OPENROAD) -threads $(TIMING_THREADS) -no_splash -exit $(1) \
	> $(basename $(3)).log 2>&1 || (tail -20 $(basename $(3)).log; false)
endef

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock-report: $(TIMING_LAYOUT) $(TIMING_SCRIPTS)
	rm -rf $(TIMING_DIR)/clock && mkdir -p $(TIMING_DIR)/clock
	status=0; \
	$(call clock_tree_report,$(TIMING_LAYOUT),ss_100C_1v60,$(PARASITICS.ss_100C_1v60),$(TIMING_DIR)/clock) || status=1; \
	$(call clock_tree_report,$(TIMING_LAYOUT),ff_n40C_1v95,$(PARASITICS.ff_n40C_1v95),$(TIMING_DIR)/clock) || status=1; \
	exit $$status

# A copy of the layout with u_bank3's port 0 clock hung on the core_clk port
# net, off the tree. The copy's wires no longer match its nets, so it is
# timed on placement estimates, and each corner must fail the core skew. A
# second copy with the lane 1 tree root moved 3,000 um away must fail the
# lane insertion at ss.
clock-report-bad: $(TIMING_LAYOUT) $(TIMING_SCRIPTS) tests/cases/sram_clock_on_root.tcl tests/cases/lane_root_far.tcl
	rm -rf $(TIMING_DIR)/clock_bad && mkdir -p $(TIMING_DIR)/clock_bad
	$(call layout_case,tests/cases/sram_clock_on_root.tcl,$(TIMING_LAYOUT),$(TIMING_DIR)/clock_bad/$(DESIGN_TOP).def)
	if $(call clock_tree_report,$(TIMING_DIR)/clock_bad/$(DESIGN_TOP).def,ss_100C_1v60,placement,$(TIMING_DIR)/clock_bad); then \
	  echo "clock-report-bad: the SRAM clock off the tree was not caught at ss_100C_1v60"; exit 1; \
	fi
	if $(call clock_tree_report,$(TIMING_DIR)/clock_bad/$(DESIGN_TOP).def,ff_n40C_1v95,placement,$(TIMING_DIR)/clock_bad); then \
	  echo "clock-report-bad: the SRAM clock off the tree was not caught at ff_n40C_1v95"; exit 1; \
	fi
	grep -q '^FAIL core_clk skew' $(TIMING_DIR)/clock_bad/clock_tree_ss_100C_1v60.rpt
	grep -q '^FAIL core_clk skew' $(TIMING_DIR)/clock_bad/clock_tree_ff_n40C_1v95.rpt
	@echo "clock-report-bad: the SRAM clock off the tree failed the core_clk skew as expected"
	rm -rf $(TIMING_DIR)/clock_bad_lane && mkdir -p $(TIMING_DIR)/clock_bad_lane
	$(call layout_case,tests/cases/lane_root_far.tcl,$(TIMING_LAYOUT),$(TIMING_DIR)/clock_bad_lane/$(DESIGN_TOP).def)
	if $(call clock_tree_report,$(TIMING_DIR)/clock_bad_lane/$(DESIGN_TOP).def,ss_100C_1v60,placement,$(TIMING_DIR)/clock_bad_lane); then \
	  echo "clock-report-bad: the distant lane root was not caught at ss_100C_1v60"; exit 1; \
	fi
	grep -q '^FAIL rx_clk1 insertion' $(TIMING_DIR)/clock_bad_lane/clock_tree_ss_100C_1v60.rpt
	@echo "clock-report-bad: the distant lane 1 root failed the rx_clk1 insertion as expected"

# ----------------------------------------------------------------------------
# Lane capture margin
# ----------------------------------------------------------------------------

# $(call margin_table,options)
define margin_table
	rm -rf $(TIMING_DIR)/margin && mkdir -p $(TIMING_DIR)/margin
	$(call capture_margin,$(TIMING_LAYOUT),ss_100C_1v60,$(PARASITICS.ss_100C_1v60),$(TIMING_DIR)/margin)
	$(call capture_margin,$(TIMING_LAYOUT),ff_n40C_1v95,$(PARASITICS.ff_n40C_1v95),$(TIMING_DIR)/margin)
	$(PYTHON) scripts/capture_margin.py $(TIMING_DIR)/margin/capture_margin_ss_100C_1v60.csv \
	  $(TIMING_DIR)/margin/capture_margin_ff_n40C_1v95.csv --window $(LANE_WINDOW) --layout $(TIMING_LAYOUT) \
	  --corners $(LANE_CORNERS) --out $(TIMING_DIR)/capture_margin --run "$(RUN)" --commit "$(COMMIT)" $(1)
endef

# The check leaves the document as it is and fails when its table differs
# from the committed one. capture-margin-doc writes the document anew.
capture-margin: $(TIMING_LAYOUT) $(TIMING_SCRIPTS) $(MARGIN_DOC)
	$(call margin_table,--compare $(MARGIN_DOC))

capture-margin-doc: $(TIMING_LAYOUT) $(TIMING_SCRIPTS)
	$(call margin_table,--doc $(MARGIN_DOC))

# The table of the last capture-margin run against a copy of the document
# in which the first bit's result reads FAIL. The comparison must refuse it.
capture-margin-compare-bad: scripts/capture_margin.py $(MARGIN_DOC)
	test -f $(TIMING_DIR)/margin/capture_margin_ss_100C_1v60.csv -a -f $(TIMING_DIR)/margin/capture_margin_ff_n40C_1v95.csv
	rm -rf $(TIMING_DIR)/margin_compare_bad && mkdir -p $(TIMING_DIR)/margin_compare_bad
	awk '!done && /^0 +data0 +rise .*PASS$$/ {sub(/PASS$$/, "FAIL"); done = 1} {print}' $(MARGIN_DOC) \
	  > $(TIMING_DIR)/margin_compare_bad/document.rst
	! cmp -s $(MARGIN_DOC) $(TIMING_DIR)/margin_compare_bad/document.rst
	if $(PYTHON) scripts/capture_margin.py $(TIMING_DIR)/margin/capture_margin_ss_100C_1v60.csv \
	  $(TIMING_DIR)/margin/capture_margin_ff_n40C_1v95.csv --window $(LANE_WINDOW) --layout $(TIMING_LAYOUT) \
	  --corners $(LANE_CORNERS) --out $(TIMING_DIR)/margin_compare_bad/capture_margin \
	  --compare $(TIMING_DIR)/margin_compare_bad/document.rst > $(TIMING_DIR)/margin_compare_bad/verdict.txt; then \
	  cat $(TIMING_DIR)/margin_compare_bad/verdict.txt; echo "capture-margin-compare-bad: the changed table was not caught"; exit 1; \
	fi
	cat $(TIMING_DIR)/margin_compare_bad/verdict.txt
	grep -q '^FAIL capture margin: the table differs' $(TIMING_DIR)/margin_compare_bad/verdict.txt
	@echo "capture-margin-compare-bad: the changed table failed the comparison as expected"

# A copy of the layout with the delay stage of lane 0 bit 3 moved 2,000 um
# away from its pin, timed on placement estimates like the clock case. The
# verdict must fail, and with it the window of that bit's flops.
capture-margin-bad: $(TIMING_LAYOUT) $(TIMING_SCRIPTS) tests/cases/delay_stage_far.tcl
	rm -rf $(TIMING_DIR)/margin_bad && mkdir -p $(TIMING_DIR)/margin_bad
	$(call layout_case,tests/cases/delay_stage_far.tcl,$(TIMING_LAYOUT),$(TIMING_DIR)/margin_bad/$(DESIGN_TOP).def)
	$(call capture_margin,$(TIMING_DIR)/margin_bad/$(DESIGN_TOP).def,ss_100C_1v60,placement,$(TIMING_DIR)/margin_bad)
	$(call capture_margin,$(TIMING_DIR)/margin_bad/$(DESIGN_TOP).def,ff_n40C_1v95,placement,$(TIMING_DIR)/margin_bad)
	if $(PYTHON) scripts/capture_margin.py $(TIMING_DIR)/margin_bad/capture_margin_ss_100C_1v60.csv \
	  $(TIMING_DIR)/margin_bad/capture_margin_ff_n40C_1v95.csv --window $(LANE_WINDOW) --corners $(LANE_CORNERS) \
	  --allow-estimates --layout $(TIMING_DIR)/margin_bad/$(DESIGN_TOP).def --out $(TIMING_DIR)/margin_bad/capture_margin \
	  > $(TIMING_DIR)/margin_bad/verdict.txt; then \
	  cat $(TIMING_DIR)/margin_bad/verdict.txt; echo "capture-margin-bad: the distant delay stage was not caught"; exit 1; \
	fi
	cat $(TIMING_DIR)/margin_bad/verdict.txt
	test $$(grep -c 'u_lane0.capture.*_capture.3.*: window' $(TIMING_DIR)/margin_bad/verdict.txt) -ge 2
	@echo "capture-margin-bad: the distant delay stage failed the lane window as expected"

# ----------------------------------------------------------------------------
# Timing inventory of the speed grades
# ----------------------------------------------------------------------------

# Setup endpoints near the 83.3 MHz limit at ss, by family, with sign-off's
# and the flow's parasitics at each grade's core period, and the hold of
# the half-cycle paths at both corners. The first period is the reference
# at which the threshold applies.
#
# The flow's parasitics are the finish stage's, its last extraction, of the
# final layout whenever that stage repaired nothing. Parasitics of another
# layout leave drivers partly annotated, which the sessions refuse. Each
# session report lists the endpoints up to 1 ns above
# the threshold, so that every endpoint of the inventory has a figure in
# each session.
INVENTORY_DIR            = $(CHECKS_DIR)/timing_inventory
INVENTORY_LAYOUT        ?= $(TIMING_LAYOUT)
INVENTORY_SIGNOFF       ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics
INVENTORY_FLOW          ?= $(BUILD)/finish
FLOW_PARASITICS.ss_100C_1v60 ?= $(INVENTORY_FLOW)/slow.spef
FLOW_PARASITICS.ff_n40C_1v95 ?= $(INVENTORY_FLOW)/fast.spef
INVENTORY_PERIODS       ?= 13.333 12.0
INVENTORY_SETUP_CORNER   = ss_100C_1v60
INVENTORY_HOLD_CORNERS   = ff_n40C_1v95 ss_100C_1v60
INVENTORY_THRESHOLD      = 1.633
INVENTORY_SLACK_LIMIT    = 2.633
INVENTORY_PARTIAL_LIMIT  = 5

INVENTORY_SCRIPTS = scripts/timing_setup.tcl scripts/timing_inventory.tcl scripts/timing_inventory.py \
  $(SDC_FILE) $(SCAN_SDC_FILE)

.PHONY: timing-inventory timing-inventory-bad

# $(call inventory_dir,label,period)
inventory_dir = $(INVENTORY_DIR)/$(1)_$(2)

# $(call inventory_report,label,corner,period)
inventory_report = $(call inventory_dir,$(1),$(3))/timing_inventory_$(2).rpt

# $(call inventory_session,label,corner,parasitics,period)
define inventory_session
	mkdir -p $(call inventory_dir,$(1),$(4)) && rm -f $(call inventory_report,$(1),$(2),$(4)); \
	$(call timing_session,scripts/timing_inventory.tcl,$(INVENTORY_LAYOUT),$(2),$(3),$(call inventory_dir,$(1),$(4)),\
	  CORE_PERIOD=$(4) SLACK_LIMIT=$(INVENTORY_SLACK_LIMIT) INVENTORY_REPORT=$(call inventory_report,$(1),$(2),$(4))) \
	  || { tail -20 $(call inventory_dir,$(1),$(4))/timing_inventory_$(2).log; status=1; };
endef

INVENTORY_CORNERS = $(sort $(INVENTORY_SETUP_CORNER) $(INVENTORY_HOLD_CORNERS))
INVENTORY_REPORTS = $(foreach period,$(INVENTORY_PERIODS),$(foreach corner,$(INVENTORY_CORNERS),\
  signoff=$(call inventory_report,signoff,$(corner),$(period)) flow=$(call inventory_report,flow,$(corner),$(period))))

# $(call inventory_table,reports,out,options)
define inventory_table
	$(PYTHON) scripts/timing_inventory.py $(1) --periods $(INVENTORY_PERIODS) --setup-corner $(INVENTORY_SETUP_CORNER) \
	  --hold-corners $(INVENTORY_HOLD_CORNERS) --partial-limit $(INVENTORY_PARTIAL_LIMIT) --layout $(INVENTORY_LAYOUT) \
	  --run "$(RUN)" --commit "$(COMMIT)" --out $(2) $(3)
endef

timing-inventory: $(INVENTORY_LAYOUT) $(INVENTORY_SCRIPTS)
	rm -rf $(INVENTORY_DIR) && mkdir -p $(INVENTORY_DIR)
	status=0; \
	$(foreach period,$(INVENTORY_PERIODS),$(foreach corner,$(INVENTORY_CORNERS),\
	  $(call inventory_session,signoff,$(corner),$(INVENTORY_SIGNOFF)/$(corner).spef,$(period)) \
	  $(call inventory_session,flow,$(corner),$(FLOW_PARASITICS.$(corner)),$(period)))) \
	$(call inventory_table,$(INVENTORY_REPORTS),$(INVENTORY_DIR)/timing_inventory,--threshold $(INVENTORY_THRESHOLD)) \
	  || status=1; \
	exit $$status

# The reports of the last timing-inventory run, each time with one flaw:
# the sign-off report at ss and the last period cut short, that report
# missing, a threshold that no endpoint is under, and a family table with
# one rule that takes endpoints of another family. Each must fail for its
# own reason.
INVENTORY_BAD_DIR = $(CHECKS_DIR)/timing_inventory_bad
INVENTORY_CUT     = $(call inventory_report,signoff,$(INVENTORY_SETUP_CORNER),$(lastword $(INVENTORY_PERIODS)))

# $(call inventory_case,name,reports,options,message,program)
define inventory_case
	if $(or $(5),$(PYTHON) scripts/timing_inventory.py) $(2) --periods $(INVENTORY_PERIODS) \
	  --setup-corner $(INVENTORY_SETUP_CORNER) --hold-corners $(INVENTORY_HOLD_CORNERS) \
	  --partial-limit $(INVENTORY_PARTIAL_LIMIT) --layout $(INVENTORY_LAYOUT) --out $(INVENTORY_BAD_DIR)/$(1) $(3) \
	  > $(INVENTORY_BAD_DIR)/$(1).txt; then \
	  cat $(INVENTORY_BAD_DIR)/$(1).txt; echo "timing-inventory-bad: the $(1) case was not caught"; exit 1; \
	fi
	cat $(INVENTORY_BAD_DIR)/$(1).txt
	grep -q '^FAIL timing inventory: .*$(4)' $(INVENTORY_BAD_DIR)/$(1).txt
	@echo "timing-inventory-bad: the $(1) case failed as expected"
endef

timing-inventory-bad: scripts/timing_inventory.py tests/cases/timing_inventory_truncated.rpt tests/cases/timing_inventory_overlap.py
	test -f $(INVENTORY_CUT)
	rm -rf $(INVENTORY_BAD_DIR) && mkdir -p $(INVENTORY_BAD_DIR)
	$(call inventory_case,truncated,$(subst $(INVENTORY_CUT),tests/cases/timing_inventory_truncated.rpt,$(INVENTORY_REPORTS)),\
	  --threshold $(INVENTORY_THRESHOLD),unparsed line)
	$(call inventory_case,missing,$(subst $(INVENTORY_CUT),$(INVENTORY_BAD_DIR)/absent.rpt,$(INVENTORY_REPORTS)),\
	  --threshold $(INVENTORY_THRESHOLD),report .* is missing)
	$(call inventory_case,empty,$(INVENTORY_REPORTS),--threshold 0.1,no endpoint under 0.100 ns)
	$(call inventory_case,overlap,$(INVENTORY_REPORTS),--threshold $(INVENTORY_THRESHOLD),matches the families,\
	  $(PYTHON) tests/cases/timing_inventory_overlap.py)
