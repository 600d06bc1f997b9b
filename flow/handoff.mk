# ----------------------------------------------------------------------------
# handoff.mk
# Views of the final block for the top level
# ----------------------------------------------------------------------------

include tools/handoff.mk

# Views of another layout are made with their own HANDOFF_DIR and stamp,
# given on the command line with its FINAL_* files.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_WORK  := $(HANDOFF_DIR)/work
HANDOFF_STAMP := handoff
FINAL_DB      := $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_DEF     := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN_TOP).gds

VIEW_CORNERS  := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
SHIFT_CORNERS := ss_100C_1v60 ff_n40C_1v95
LIB_TYPICAL   := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

CELL_LIB.tt_025C_1v80 = $(LIB_TYPICAL)
RC_RULES.tt_025C_1v80 = $(RC_RULES).nom.calibre

# The reset pins end in a bound without hold check, and scan_in reaches
# only scan data pins, which capture nothing in the functional mode. The
# model cannot carry either exception, so their checks are left out.
UNTIMED_INPUTS := core_rst_n rx_rst?_n scan_in*

# The shift views are written from the shift constraints, which leave
# scan_en free, so they carry its setup and hold at both edges of core_clk.
# test_mode keeps its case analysis, because it selects the clocks and
# resets.
SHIFT_MODEL_EDITS := -e '/^ *set_driving_cell /d'

# Values of the functional constraints that follow the core period: the
# crossing and reset bounds of one period and the test pins' budget of 40%
PERIOD_SHARES := 1.0 0.4

# Input transition of every port in the shift port sessions, in ns, and
# the inputs whose paths they time
SHIFT_PORT_SLEW   := 0.1
SHIFT_PORT_INPUTS := scan_in* scan_en

.PHONY: handoff handoff-bad pin-table

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

handoff: $(HANDOFF_DIR)/check_views.txt

# The final DEF and GDS are read but not listed, because their rules would
# rebuild the layout from its stages. They come from the same ECO database
# as the one listed.
INPUTS.$(HANDOFF_STAMP) := $(FINAL_DB) $(FINAL_NETLIST) flow/handoff.mk tools/handoff.mk flow/views.tcl \
  flow/timing_model.tcl flow/read_views.tcl flow/checks.tcl flow/block_views.py flow/abstract.py flow/timing_model.py flow/interface_sdc.py \
  scripts/check_views.py scripts/capture_margin.tcl scripts/capture_margin.py scripts/timing_setup.tcl \
  scripts/shift_ports.tcl $(SDC_FILE) $(SCAN_SDC_FILE) $(SHIFT_SDC_FILE) $(LIB_SRAM) $(SRAM_LEF)

$(HANDOFF_DIR)/check_views.txt: $(call stamp,$(HANDOFF_STAMP))
	test -f $(FINAL_DEF) -a -f $(FINAL_GDS) || (echo "handoff: no final DEF or GDS in $(FINAL_DIR)"; false)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)/margin
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds

	$(PYTHON) flow/interface_sdc.py $(SDC_FILE) $(SCAN_SDC_FILE) --mode func --def $(FINAL_DEF) \
	  --procedures $(SDC_PROCEDURE_DIR) --out $(HANDOFF_DIR)/$(DESIGN_TOP).sdc
	CORE_PERIOD=$(FAST_CORE_PERIOD) $(PYTHON) flow/interface_sdc.py $(SDC_FILE) $(SCAN_SDC_FILE) --mode func \
	  --def $(FINAL_DEF) --procedures $(SDC_PROCEDURE_DIR) --out $(HANDOFF_DIR)/$(DESIGN_TOP)_$(FAST_GRADE_NAME).sdc
	$(PYTHON) flow/interface_sdc.py $(SHIFT_SDC_FILE) --mode shift --def $(FINAL_DEF) \
	  --procedures $(SDC_PROCEDURE_DIR) --out $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc

	$(call view_session,flow/views.tcl,$(HANDOFF_WORK)/views.log,FINAL_DB=$(FINAL_DB) WORK_DIR=$(HANDOFF_WORK) \
	  NETLIST_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP).v NETLIST_PG_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v \
	  INTERFACE_SDC_FILES="$(HANDOFF_DIR)/$(DESIGN_TOP).sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc")
	$(PYTHON) flow/abstract.py --lef $(HANDOFF_WORK)/abstract.lef --def $(FINAL_DEF) --tech $(TECH_LEF) \
	  --top $(DESIGN_TOP) --out $(HANDOFF_DIR)/$(DESIGN_TOP).lef

	sed '/^ *set_driving_cell /d' $(SDC_FILE) > $(HANDOFF_WORK)/model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call timing_view,$(corner)))

	sed $(SHIFT_MODEL_EDITS) $(SHIFT_SDC_FILE) > $(HANDOFF_WORK)/shift_model.sdc
	$(foreach corner,$(SHIFT_CORNERS),$(call shift_view,$(corner)))

	$(call capture_margin,$(FINAL_DEF),ss_100C_1v60,$(HANDOFF_DIR)/$(DESIGN_TOP)_ss_100C_1v60.spef,$(HANDOFF_WORK)/margin)
	$(call capture_margin,$(FINAL_DEF),ff_n40C_1v95,$(HANDOFF_DIR)/$(DESIGN_TOP)_ff_n40C_1v95.spef,$(HANDOFF_WORK)/margin)
	$(PYTHON) scripts/capture_margin.py $(HANDOFF_WORK)/margin/capture_margin_ss_100C_1v60.csv \
	  $(HANDOFF_WORK)/margin/capture_margin_ff_n40C_1v95.csv --window $(LANE_WINDOW) --corners $(LANE_CORNERS) \
	  --layout $(FINAL_DEF) --out $(HANDOFF_WORK)/capture_margin

	$(call read_views,$(HANDOFF_WORK)/read_views.log,BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  BLOCK_LIBS="$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	  $(foreach corner,$(SHIFT_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_shift_$(corner).lib)")
	$(call check_views,$(HANDOFF_DIR),$@)

# $(call timing_view,corner)
define timing_view
	mkdir -p $(HANDOFF_WORK)/$(1)
	$(call view_session,flow/timing_model.tcl,$(HANDOFF_WORK)/$(1)/timing_model.log,FINAL_DB=$(FINAL_DB) CORNER=$(1) \
	  CELL_LIB=$(CELL_LIB.$(1)) RC_RULES=$(RC_RULES.$(1)) MODEL_SDC_FILES="$(HANDOFF_WORK)/model.sdc $(SCAN_SDC_FILE)" \
	  SPEF_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef MODEL_OUT=$(HANDOFF_WORK)/$(1)/model.lib \
	  LIBRARY_NAME=$(DESIGN_TOP)_$(1))
	$(PYTHON) flow/timing_model.py --model $(HANDOFF_WORK)/$(1)/model.lib --sdc $(HANDOFF_DIR)/$(DESIGN_TOP).sdc \
	  --top $(DESIGN_TOP) --untimed $(UNTIMED_INPUTS) --out $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib

endef

SHIFT_PORTS_ENV = SDC_FILES=$(HANDOFF_WORK)/shift_model.sdc PORT_SLEW=$(SHIFT_PORT_SLEW)
SHIFT_PORTS_ENV += SHIFT_PORT_INPUTS="$(SHIFT_PORT_INPUTS)"

# Shift model of a corner on the parasitics of its functional model, and
# the timing of the scan ports on the same parasitics for the view check
# $(call shift_view,corner)
define shift_view
	mkdir -p $(HANDOFF_WORK)/shift_$(1)
	$(call view_session,flow/timing_model.tcl,$(HANDOFF_WORK)/shift_$(1)/timing_model.log,FINAL_DB=$(FINAL_DB) CORNER=$(1) \
	  CELL_LIB=$(CELL_LIB.$(1)) MODEL_SDC_FILES=$(HANDOFF_WORK)/shift_model.sdc \
	  SPEF_IN=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef MODEL_OUT=$(HANDOFF_WORK)/shift_$(1)/model.lib \
	  LIBRARY_NAME=$(DESIGN_TOP)_shift_$(1))
	$(PYTHON) flow/timing_model.py --model $(HANDOFF_WORK)/shift_$(1)/model.lib --sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc \
	  --top $(DESIGN_TOP) --out $(HANDOFF_DIR)/$(DESIGN_TOP)_shift_$(1).lib
	$(call timing_session,scripts/shift_ports.tcl,$(FINAL_DEF),$(1),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef,$(HANDOFF_WORK)/shift_$(1),$(SHIFT_PORTS_ENV)) \
	  || (tail -20 $(HANDOFF_WORK)/shift_$(1)/shift_ports_$(1).log; false)

endef

CHECK_VIEWS = $(PYTHON) scripts/check_views.py --top $(DESIGN_TOP) --def $(FINAL_DEF) --corners $(VIEW_CORNERS) \
  --margin $(HANDOFF_WORK)/capture_margin.csv --layers met1 met2 met3 met4 --supply-layer met5 \
  --shift-corners $(SHIFT_CORNERS) --shift-ports $(foreach corner,$(SHIFT_CORNERS),$(HANDOFF_WORK)/shift_$(corner)/shift_ports_$(corner).csv) \
  --shift-constraints $(SHIFT_SDC_FILE) --core-period $(CORE_PERIOD) --grade $(FAST_GRADE_NAME) $(FAST_CORE_PERIOD) \
  --period-shares $(PERIOD_SHARES)

# $(call check_views,views_dir,report)
define check_views
	$(CHECK_VIEWS) --views $(1) > $(2).new; status=$$?; cat $(2).new; test $$status -eq 0 && mv $(2).new $(2)
endef

# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------

# Copies of the views in which the LEF has one pin moved by a track or one
# pin's direction flipped, in which one shift view has lost the
# clock-to-output arcs of a scan_out bit, has scan_in[0] flipped to an
# output, or has the setup tables of scan_en raised by 50 ps, and in which
# the faster grade's constraints scale the matrix engine's output budget
# with the period. The check must refuse each. The shift port session must
# also stop on an input whose paths pass through logic, which its search
# from the endpoints cannot pair by transition: tu_epoch at ss.
LEF_CASES         := moved flipped
SHIFT_CASES       := arc pin setup
BROKEN_SHIFT_VIEW := $(DESIGN_TOP)_shift_ff_n40C_1v95.lib
LEF_CASE           = tests/cases/broken_lef.py --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef --case
GRADE_VIEW         := $(DESIGN_TOP)_$(FAST_GRADE_NAME).sdc
GRADE_CASE          = tests/cases/broken_grade_sdc.py --sdc $(HANDOFF_DIR)/$(GRADE_VIEW) \
  --scale $(shell $(PYTHON) -c "print($(FAST_CORE_PERIOD) / $(CORE_PERIOD))")
SHIFT_CASE         = tests/cases/broken_shift_lib.py --top $(DESIGN_TOP) --lib $(HANDOFF_DIR)/$(BROKEN_SHIFT_VIEW) --case

handoff-bad: $(HANDOFF_DIR)/check_views.txt tests/cases/broken_lef.py tests/cases/broken_shift_lib.py \
  tests/cases/broken_grade_sdc.py
	$(foreach case,$(LEF_CASES),$(call bad_case,$(case),$(DESIGN_TOP).lef,$(LEF_CASE) $(case)))
	$(call bad_case,grade,$(GRADE_VIEW),$(GRADE_CASE))
	$(foreach case,$(SHIFT_CASES),$(call bad_case,shift_$(case),$(BROKEN_SHIFT_VIEW),$(SHIFT_CASE) $(case)))
	grep -q '^FAIL lef pin shapes' $(HANDOFF_DIR)_bad/moved.txt
	grep -q '^FAIL directions' $(HANDOFF_DIR)_bad/flipped.txt
	grep -q '^FAIL grades' $(HANDOFF_DIR)_bad/grade.txt
	grep -q '^FAIL liberty shift ff_n40C_1v95' $(HANDOFF_DIR)_bad/shift_arc.txt
	grep -q '^FAIL directions' $(HANDOFF_DIR)_bad/shift_pin.txt
	grep -q '^FAIL shift ports' $(HANDOFF_DIR)_bad/shift_setup.txt
	rm -rf $(HANDOFF_DIR)_bad/shift_cone && mkdir -p $(HANDOFF_DIR)_bad/shift_cone
	if $(call timing_session,scripts/shift_ports.tcl,$(FINAL_DEF),ss_100C_1v60,$(HANDOFF_DIR)/$(DESIGN_TOP)_ss_100C_1v60.spef,$(HANDOFF_DIR)_bad/shift_cone,$(SHIFT_PORTS_ENV) SHIFT_PORT_INPUTS=tu_epoch); then \
	  echo "handoff-bad: the shift port session timed tu_epoch"; exit 1; \
	fi
	grep 'shift_ports: tu_epoch reaches' $(HANDOFF_DIR)_bad/shift_cone/shift_ports_ss_100C_1v60.log
	@echo "handoff-bad: the moved and flipped LEF pins and the broken shift views failed the view check, and the shift port session stopped on tu_epoch, as expected"

# A copy of the views with one file replaced by the output of a case script
# $(call bad_case,case,replaced_file,case_script_and_options)
define bad_case
	rm -rf $(HANDOFF_DIR)_bad/$(1) && mkdir -p $(HANDOFF_DIR)_bad/$(1)
	for file in $(HANDOFF_DIR)/*.*; do ln -s $$(realpath $$file) $(HANDOFF_DIR)_bad/$(1)/; done
	rm $(HANDOFF_DIR)_bad/$(1)/$(2)
	$(PYTHON) $(3) --out $(HANDOFF_DIR)_bad/$(1)/$(2)
	if $(CHECK_VIEWS) --views $(HANDOFF_DIR)_bad/$(1) > $(HANDOFF_DIR)_bad/$(1).txt; then \
	  cat $(HANDOFF_DIR)_bad/$(1).txt; echo "handoff-bad: the $(1) case was not caught"; exit 1; \
	fi
	grep -A2 '^FAIL' $(HANDOFF_DIR)_bad/$(1).txt

endef

# ----------------------------------------------------------------------------
# Pin table of the integration document
# ----------------------------------------------------------------------------

pin-table:
	$(PYTHON) flow/pin_table.py --def $(FINAL_DEF) --run "$(RUN)" --commit "$(COMMIT)" --out doc/integration_pins.rst
