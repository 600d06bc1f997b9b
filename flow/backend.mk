# ----------------------------------------------------------------------------
# backend.mk
# Clock trees, routing, ECO and GDS of the placed block
# ----------------------------------------------------------------------------

include tools/backend.mk

CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR   := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
QUICK_DIR := $(BUILD)/signoff_quick

SHIFT_SDC_FILE   ?= constraints/shift.sdc
LIB_FAST         := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_MAX           := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_MIN           := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SC_GDS           := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS         := $(KIT)/sky130_sram_macros/gds/$(MACRO).gds
LAYER_TECH       := $(PLATFORM_DIR)/sky130hd.lyt
LAYER_PROPERTIES := $(PLATFORM_DIR)/sky130hd.lyp

CTS_INPUTS   := flow/corners.tcl flow/backend.tcl flow/scan_enable.tcl flow/checks.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
  flow/settings/scan.tcl flow/settings/cts.tcl $(SDC_FILE) $(SCAN_SDC_FILE) $(SHIFT_SDC_FILE) $(SRAM_LEF) $(LIB_SRAM) \
  $(OUTLINE_TCL)
ROUTE_INPUTS := $(CTS_INPUTS) flow/settings/route.tcl

export LIB_FAST SHIFT_SDC_FILE RC_MAX RC_MIN

.PHONY: cts route eco pins finish spares-bad gds final quick image

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

cts: $(CTS_DIR)/$(DESIGN_TOP).def

INPUTS.cts := $(PLACE_DIR)/$(DESIGN_TOP).odb flow/cts.tcl $(CTS_INPUTS)

$(CTS_DIR)/$(DESIGN_TOP).def $(CTS_DIR)/$(DESIGN_TOP).odb &: $(call stamp,cts)
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/$(DESIGN_TOP).odb $(call layout,flow/cts.tcl,$(CTS_DIR))
	$(PYTHON) flow/cell_area.py --netlist $(CTS_DIR)/$(DESIGN_TOP).v --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(CTS_DIR)/cells.txt
	cat $(CTS_DIR)/slack.rpt $(CTS_DIR)/clocks.rpt
	tail -1 $(CTS_DIR)/window.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(ROUTE_DIR)/$(DESIGN_TOP).def

INPUTS.route := $(CTS_DIR)/$(DESIGN_TOP).odb flow/route.tcl $(ROUTE_INPUTS)

$(ROUTE_DIR)/$(DESIGN_TOP).def $(ROUTE_DIR)/$(DESIGN_TOP).odb &: $(call stamp,route)
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/$(DESIGN_TOP).odb $(call layout,flow/route.tcl,$(ROUTE_DIR))
	$(PYTHON) flow/cell_area.py --netlist $(ROUTE_DIR)/$(DESIGN_TOP).v --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(ROUTE_DIR)/cells.txt
	cat $(ROUTE_DIR)/slack.rpt $(ROUTE_DIR)/clocks.rpt
	tail -1 $(ROUTE_DIR)/window.rpt

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

eco: $(ECO_DIR)/$(DESIGN_TOP).def

INPUTS.eco := $(ROUTE_DIR)/$(DESIGN_TOP).odb $(PLACE_DIR)/spares.txt flow/eco.tcl $(ROUTE_INPUTS)

$(ECO_DIR)/$(DESIGN_TOP).def $(ECO_DIR)/$(DESIGN_TOP).odb $(ECO_DIR)/$(DESIGN_TOP).v &: $(call stamp,eco)
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	STAGE_DIR=$(ECO_DIR) INPUT_DB=$(ROUTE_DIR)/$(DESIGN_TOP).odb SPARE_RECORD=$(PLACE_DIR)/spares.txt \
	  $(call layout,flow/eco.tcl,$(ECO_DIR))
	$(PYTHON) flow/cell_area.py --netlist $(ECO_DIR)/$(DESIGN_TOP).v --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(ECO_DIR)/cells.txt
	cat $(ECO_DIR)/slack.rpt $(ECO_DIR)/clocks.rpt
	tail -1 $(ECO_DIR)/window.rpt

# ----------------------------------------------------------------------------
# Pins refused by sign-off's antenna check
# ----------------------------------------------------------------------------

# Sign-off checks antennas with OpenROAD's own checker, which refused a net
# into an SRAM pin that the router's check had passed. The ECO's layout is
# checked that way, each refused pin gets a buffer beside it, and the
# result must pass the same check.
PIN_DIR := $(BUILD)/pins

pins: $(PIN_DIR)/$(DESIGN_TOP).def

INPUTS.pins := $(ECO_DIR)/$(DESIGN_TOP).def $(ECO_DIR)/$(DESIGN_TOP).odb flow/antenna_check.tcl flow/macro_pin_buffers.tcl \
  $(ROUTE_INPUTS)

# $(call antenna_check,def,report)
define antenna_check
	LAYOUT=$(1) REPORT=$(2) $(OPENROAD) -no_splash -exit flow/antenna_check.tcl > $(basename $(2)).log 2>&1 \
	  || (tail -20 $(basename $(2)).log; false)
	grep -E 'ANT-0002\] Found [0-9]+ net violations' $(basename $(2)).log
	test -f $(2) || touch $(2)
endef

$(PIN_DIR)/$(DESIGN_TOP).def $(PIN_DIR)/$(DESIGN_TOP).odb $(PIN_DIR)/$(DESIGN_TOP).v &: $(call stamp,pins)
	rm -rf $(PIN_DIR) && mkdir -p $(PIN_DIR)
	$(call antenna_check,$(ECO_DIR)/$(DESIGN_TOP).def,$(PIN_DIR)/refused.rpt)
	STAGE_DIR=$(PIN_DIR) INPUT_DB=$(ECO_DIR)/$(DESIGN_TOP).odb ANTENNA_REPORT=$(PIN_DIR)/refused.rpt \
	  $(call layout,flow/macro_pin_buffers.tcl,$(PIN_DIR))
	$(call antenna_check,$(PIN_DIR)/$(DESIGN_TOP).def,$(PIN_DIR)/final.rpt)
	grep -q 'ANT-0002\] Found 0 net violations' $(PIN_DIR)/final.log || (cat $(PIN_DIR)/final.rpt; false)

# ----------------------------------------------------------------------------
# Last repair of limits
# ----------------------------------------------------------------------------

FINISH_DIR := $(BUILD)/finish

finish: $(FINISH_DIR)/$(DESIGN_TOP).def

INPUTS.finish := $(PIN_DIR)/$(DESIGN_TOP).def $(PIN_DIR)/$(DESIGN_TOP).odb flow/finish.tcl flow/antenna_check.tcl \
  $(ROUTE_INPUTS)

$(FINISH_DIR)/$(DESIGN_TOP).def $(FINISH_DIR)/$(DESIGN_TOP).odb $(FINISH_DIR)/$(DESIGN_TOP).v &: $(call stamp,finish)
	rm -rf $(FINISH_DIR) && mkdir -p $(FINISH_DIR)
	STAGE_DIR=$(FINISH_DIR) INPUT_DB=$(PIN_DIR)/$(DESIGN_TOP).odb $(call layout,flow/finish.tcl,$(FINISH_DIR))
	$(call antenna_check,$(FINISH_DIR)/$(DESIGN_TOP).def,$(FINISH_DIR)/final.rpt)
	grep -q 'ANT-0002\] Found 0 net violations' $(FINISH_DIR)/final.log || (cat $(FINISH_DIR)/final.rpt; false)
	cat $(FINISH_DIR)/slack.rpt $(FINISH_DIR)/clocks.rpt

# The ECO checks the spares against the placement's record. A copy of the
# final layout with one spare moved and one resized must fail that check,
# after the unchanged layout has passed it.
SPARES_BAD_DIR = $(CHECKS_DIR)/spares_bad

spares-bad: $(FINAL_DIR)/$(DESIGN_TOP).def $(PLACE_DIR)/spares.txt tests/cases/spare_moved.tcl flow/checks.tcl
	rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	LAYOUT=$(FINAL_DIR)/$(DESIGN_TOP).def BAD_LAYOUT=$(SPARES_BAD_DIR)/$(DESIGN_TOP).def SPARE_RECORD=$(PLACE_DIR)/spares.txt \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit tests/cases/spare_moved.tcl > $(SPARES_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep -E '^(spare_moved|FLOW-FAIL|spare_)' $(SPARES_BAD_DIR)/check.log; \
	if test $$status -ne 1; then echo "spares-bad: the check ended with $$status, not the refusal"; exit 1; fi
	grep -q '^spare_status_nand2_0 now:' $(SPARES_BAD_DIR)/check.log
	grep -q '^spare_channel1_inv_0 now: sky130_fd_sc_hd__inv_4 ' $(SPARES_BAD_DIR)/check.log
	@echo "spares-bad: the moved and the resized spare failed the check as expected"

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

gds: $(FINAL_DIR)/$(DESIGN_TOP).gds

INPUTS.final := $(FINISH_DIR)/$(DESIGN_TOP).def $(FINISH_DIR)/$(DESIGN_TOP).odb $(FINISH_DIR)/$(DESIGN_TOP).v

$(FINAL_DIR)/$(DESIGN_TOP).def: $(call stamp,final)
	mkdir -p $(FINAL_DIR)
	cp $(FINISH_DIR)/$(DESIGN_TOP).odb $(FINISH_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)
	cp $(FINISH_DIR)/$(DESIGN_TOP).def $@

INPUTS.gds := $(FINAL_DIR)/$(DESIGN_TOP).def flow/gds.py $(SRAM_LEF)

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(call stamp,gds)
	$(call stream,$(FINAL_DIR)/$(DESIGN_TOP).def,$@,$(FINAL_DIR)/gds.log)

final: $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/layout.png

INPUTS.picture := $(FINAL_DIR)/$(DESIGN_TOP).def $(SRAM_LEF) flow/image.py flow/layout_data.py

$(FINAL_DIR)/layout.png: $(call stamp,picture)
	$(KLAYOUT_PYTHON) flow/image.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --lef $(SC_LEF) $(SRAM_LEF) \
	  --clock-prefix core_clock_ --stripes met4 met5 --out $@

# The committed picture is the final layout's.
image: $(FINAL_DIR)/layout.png
	cp $< doc/layout.png

# ----------------------------------------------------------------------------
# Sign-off of timing and limits
# ----------------------------------------------------------------------------

quick: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(call quick_signoff,$(QUICK_DIR))
