# ----------------------------------------------------------------------------
# handoff.mk
# Views of the final block for the top level
# ----------------------------------------------------------------------------

include tools/handoff.mk

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
FINAL_DB     := $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_DEF    := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS    := $(FINAL_DIR)/$(DESIGN_TOP).gds

VIEW_CORNERS  := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
LIB_TYPICAL   := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

CELL_LIB.tt_025C_1v80 = $(LIB_TYPICAL)
RC_RULES.tt_025C_1v80 = $(RC_RULES).nom.calibre

# The reset pins end in a bound without hold check, and scan_in reaches
# only scan data pins, which capture nothing in the functional mode. The
# model cannot carry either exception, so their checks are left out.
UNTIMED_INPUTS := core_rst_n rx_rst?_n scan_in*

.PHONY: handoff handoff-bad pin-table

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

handoff: $(HANDOFF_DIR)/check_views.txt

# The final DEF and GDS are read but not listed, because their rules would
# rebuild the layout from its stages. They come from the same ECO database
# as the one listed.
INPUTS.handoff := $(FINAL_DB) $(FINAL_DIR)/$(DESIGN_TOP).v flow/handoff.mk tools/handoff.mk flow/views.tcl \
  flow/timing_model.tcl flow/read_views.tcl flow/checks.tcl flow/block_views.py flow/abstract.py flow/timing_model.py flow/interface_sdc.py \
  scripts/check_views.py scripts/capture_margin.tcl scripts/capture_margin.py scripts/timing_setup.tcl \
  $(SDC_FILE) $(SCAN_SDC_FILE) $(SHIFT_SDC_FILE) $(LIB_SRAM) $(SRAM_LEF)

$(HANDOFF_DIR)/check_views.txt: $(call stamp,handoff)
	test -f $(FINAL_DEF) -a -f $(FINAL_GDS) || (echo "handoff: no final DEF or GDS in $(FINAL_DIR)"; false)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)/margin
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds

	$(PYTHON) flow/interface_sdc.py $(SDC_FILE) $(SCAN_SDC_FILE) --mode func --def $(FINAL_DEF) \
	  --procedures $(SDC_PROCEDURE_DIR) --out $(HANDOFF_DIR)/$(DESIGN_TOP).sdc
	$(PYTHON) flow/interface_sdc.py $(SHIFT_SDC_FILE) --mode shift --def $(FINAL_DEF) \
	  --procedures $(SDC_PROCEDURE_DIR) --out $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc

	$(call view_session,flow/views.tcl,$(HANDOFF_WORK)/views.log,FINAL_DB=$(FINAL_DB) WORK_DIR=$(HANDOFF_WORK) \
	  NETLIST_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP).v NETLIST_PG_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_pg.v \
	  INTERFACE_SDC_FILES="$(HANDOFF_DIR)/$(DESIGN_TOP).sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc")
	$(PYTHON) flow/abstract.py --lef $(HANDOFF_WORK)/abstract.lef --def $(FINAL_DEF) --tech $(TECH_LEF) \
	  --top $(DESIGN_TOP) --out $(HANDOFF_DIR)/$(DESIGN_TOP).lef

	sed '/^ *set_driving_cell /d' $(SDC_FILE) > $(HANDOFF_WORK)/model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call timing_view,$(corner)))

	$(call capture_margin,$(FINAL_DEF),ss_100C_1v60,$(HANDOFF_DIR)/$(DESIGN_TOP)_ss_100C_1v60.spef,$(HANDOFF_WORK)/margin)
	$(call capture_margin,$(FINAL_DEF),ff_n40C_1v95,$(HANDOFF_DIR)/$(DESIGN_TOP)_ff_n40C_1v95.spef,$(HANDOFF_WORK)/margin)
	$(PYTHON) scripts/capture_margin.py $(HANDOFF_WORK)/margin/capture_margin_ss_100C_1v60.csv \
	  $(HANDOFF_WORK)/margin/capture_margin_ff_n40C_1v95.csv --window $(LANE_WINDOW) --corners $(LANE_CORNERS) \
	  --layout $(FINAL_DEF) --out $(HANDOFF_WORK)/capture_margin

	$(call read_views,$(HANDOFF_WORK)/read_views.log,BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  BLOCK_LIBS="$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)")
	$(call check_views,$(HANDOFF_DIR),$@)

# $(call timing_view,corner)
define timing_view
	mkdir -p $(HANDOFF_WORK)/$(1)
	$(call view_session,flow/timing_model.tcl,$(HANDOFF_WORK)/$(1)/timing_model.log,FINAL_DB=$(FINAL_DB) CORNER=$(1) \
	  CELL_LIB=$(CELL_LIB.$(1)) RC_RULES=$(RC_RULES.$(1)) MODEL_SDC_FILES="$(HANDOFF_WORK)/model.sdc $(SCAN_SDC_FILE)" \
	  SPEF_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).spef MODEL_OUT=$(HANDOFF_WORK)/$(1)/model.lib)
	$(PYTHON) flow/timing_model.py --model $(HANDOFF_WORK)/$(1)/model.lib --sdc $(HANDOFF_DIR)/$(DESIGN_TOP).sdc \
	  --top $(DESIGN_TOP) --untimed $(UNTIMED_INPUTS) --out $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib

endef

# $(call check_views,views_dir,report)
define check_views
	$(PYTHON) scripts/check_views.py --views $(1) --top $(DESIGN_TOP) --def $(FINAL_DEF) --corners $(VIEW_CORNERS) \
	  --margin $(HANDOFF_WORK)/capture_margin.csv --layers met1 met2 met3 met4 --supply-layer met5 \
	  > $(2).new; status=$$?; cat $(2).new; test $$status -eq 0 && mv $(2).new $(2)
endef

# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------

# Copies of the views in which the LEF has one pin moved by a track, or
# one pin's direction flipped. The check must refuse each.
handoff-bad: $(HANDOFF_DIR)/check_views.txt tests/cases/broken_lef.py
	for case in moved flipped; do \
	  rm -rf $(HANDOFF_DIR)_bad/$$case && mkdir -p $(HANDOFF_DIR)_bad/$$case && \
	  for file in $(HANDOFF_DIR)/*.*; do ln -s $$(realpath $$file) $(HANDOFF_DIR)_bad/$$case/; done && \
	  rm $(HANDOFF_DIR)_bad/$$case/$(DESIGN_TOP).lef && \
	  $(PYTHON) tests/cases/broken_lef.py --case $$case --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	    --out $(HANDOFF_DIR)_bad/$$case/$(DESIGN_TOP).lef || exit 1; \
	  if $(PYTHON) scripts/check_views.py --views $(HANDOFF_DIR)_bad/$$case --top $(DESIGN_TOP) --def $(FINAL_DEF) \
	    --corners $(VIEW_CORNERS) --margin $(HANDOFF_WORK)/capture_margin.csv --layers met1 met2 met3 met4 \
	    --supply-layer met5 > $(HANDOFF_DIR)_bad/$$case.txt; then \
	    cat $(HANDOFF_DIR)_bad/$$case.txt; echo "handoff-bad: the $$case pin was not caught"; exit 1; \
	  fi; \
	  grep '^FAIL' $(HANDOFF_DIR)_bad/$$case.txt; \
	done
	grep -q '^FAIL lef pin shapes' $(HANDOFF_DIR)_bad/moved.txt
	grep -q '^FAIL directions' $(HANDOFF_DIR)_bad/flipped.txt
	@echo "handoff-bad: the moved and the flipped pin failed the view check as expected"

# ----------------------------------------------------------------------------
# Pin table of the integration document
# ----------------------------------------------------------------------------

pin-table:
	$(PYTHON) flow/pin_table.py --def $(FINAL_DEF) --run "$(RUN)" --commit "$(COMMIT)" --out doc/integration_pins.rst
