# ----------------------------------------------------------------------------
# Makefile
# Synthesis, floorplan and placement of the block
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN_TOP := csi_aggregator
BUILD      := build

DESIGN_FILES  ?= $(shell $(PYTHON) flow/design_files.py design.json rtl)
SDC_FILE      ?= constraints/func.sdc
SCAN_SDC_FILE ?= constraints/func_scan.sdc

SDC_PROCEDURE_DIR := /opt/signoff
PLATFORM_DIR   := $(FLOW_HOME)/platforms/sky130hd
KIT            := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF       := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF         := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
LIB_SLOW       := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO          := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF_KIT   := $(KIT)/sky130_sram_macros/lef/$(MACRO).lef
SRAM_LIB_KIT   := $(KIT)/sky130_sram_macros/lib/$(MACRO)_TT_1p8V_25C.lib

VIEWS_DIR     := $(BUILD)/views
SYNTH_DIR     := $(BUILD)/synth
EQUIV_DIR     := $(BUILD)/equivalence
FLOORPLAN_DIR := $(BUILD)/floorplan
GLOBAL_DIR    := $(BUILD)/global
SCAN_DIR      := $(BUILD)/scan
PLACE_DIR     := $(BUILD)/place

SRAM_LEF := $(VIEWS_DIR)/sram.lef
LIB_SRAM := $(VIEWS_DIR)/sram.lib
CELL_LEF := $(VIEWS_DIR)/cells.lef
NETLIST  := $(SYNTH_DIR)/$(DESIGN_TOP).v

SETTINGS      := $(wildcard flow/settings/*.tcl)
STAGE_SCRIPTS := flow/libraries.tcl flow/checks.tcl $(SETTINGS) $(SCAN_SDC_FILE)

export DESIGN_TOP PLATFORM_DIR TECH_LEF SC_LEF CELL_LEF SRAM_LEF LIB_SLOW LIB_SRAM SDC_FILE SCAN_SDC_FILE NETLIST THREADS
export FLOW_DIR    := flow
export OUTLINE_TCL := $(FLOORPLAN_DIR)/outline.tcl

.PHONY: all views synth equiv equiv-place floorplan global scan place image check check-bad record early clean
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

views: $(SRAM_LEF) $(LIB_SRAM) $(CELL_LEF)

$(SRAM_LEF) $(LIB_SRAM) $(CELL_LEF) &: flow/make_views.py $(SRAM_LEF_KIT) $(SRAM_LIB_KIT) $(SC_LEF)
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/make_views.py --lef $(SRAM_LEF_KIT) --lib $(SRAM_LIB_KIT) --cells $(SC_LEF) --out $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(DESIGN_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(LIB_SRAM) $(SRAM_LEF)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	$(PYTHON) flow/cell_area.py --netlist $@ --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) | tee $(SYNTH_DIR)/cells.txt
	$(call elaborate,$(SYNTH_DIR)/hierarchy.v)
	$(PYTHON) flow/synchronizers.py --hierarchy $(SYNTH_DIR)/hierarchy.v --top $(DESIGN_TOP) \
	  --settings flow/settings/scan.tcl --out $(SYNTH_DIR)/synchronizers.txt

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

equiv: $(EQUIV_DIR)/synth/pass

equiv-place: $(EQUIV_DIR)/place/pass

$(EQUIV_DIR)/synth/pass: $(NETLIST) tools/equivalence_job.yaml
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	$(call reference,$(@D)/inputs/reference.v,)
	cp $(NETLIST) $(@D)/inputs/netlist.v
	$(call equivalence_job,$(@D))
	$(call prove,$(@D))
	touch $@

# The chains drive scan_out, which the RTL ties low, so the port is taken off
# both sides and the proof holds scan_en low.
$(EQUIV_DIR)/place/pass: $(PLACE_DIR)/$(DESIGN_TOP).def tools/equivalence_job.yaml flow/drop_port.py
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	$(call reference,$(@D)/inputs/reference.v,scan_out)
	$(PYTHON) flow/drop_port.py --port scan_out $(PLACE_DIR)/$(DESIGN_TOP).v > $(@D)/inputs/netlist.v
	$(call equivalence_job,$(@D))
	$(call prove,$(@D))
	touch $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb: $(NETLIST) $(CELL_LEF) flow/floorplan.tcl flow/scan_swap.tcl flow/checks.tcl flow/outline.py \
  flow/layout_data.py $(SETTINGS) $(SCAN_SDC_FILE)
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	$(PYTHON) flow/outline.py --settings flow/settings/floorplan.tcl --netlist $(NETLIST) --lef $(SC_LEF) \
	  --out $(FLOORPLAN_DIR) | tee $(FLOORPLAN_DIR)/outline.txt
	STAGE_DIR=$(FLOORPLAN_DIR) $(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global: $(GLOBAL_DIR)/$(DESIGN_TOP).odb

$(GLOBAL_DIR)/$(DESIGN_TOP).odb: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb flow/global.tcl $(STAGE_SCRIPTS)
	rm -rf $(GLOBAL_DIR) && mkdir -p $(GLOBAL_DIR)
	STAGE_DIR=$(GLOBAL_DIR) INPUT_DB=$< $(call layout,flow/global.tcl,$(GLOBAL_DIR))

scan: $(SCAN_DIR)/$(DESIGN_TOP).odb

$(SCAN_DIR)/$(DESIGN_TOP).odb: $(GLOBAL_DIR)/$(DESIGN_TOP).odb flow/scan_stitch.tcl $(STAGE_SCRIPTS)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	STAGE_DIR=$(SCAN_DIR) INPUT_DB=$< SYNCHRONIZERS=$(SYNTH_DIR)/synchronizers.txt \
	  $(call layout,flow/scan_stitch.tcl,$(SCAN_DIR))

place: $(PLACE_DIR)/$(DESIGN_TOP).def

$(PLACE_DIR)/$(DESIGN_TOP).def: $(SCAN_DIR)/$(DESIGN_TOP).odb flow/place.tcl flow/timing_summary.py $(STAGE_SCRIPTS)
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$< $(call layout,flow/place.tcl,$(PLACE_DIR))
	$(PYTHON) flow/cell_area.py --netlist $(PLACE_DIR)/$(DESIGN_TOP).v --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(PLACE_DIR)/cells.txt
	cat $(PLACE_DIR)/wns.rpt $(PLACE_DIR)/tns.rpt $(PLACE_DIR)/hold_wns.rpt
	$(PYTHON) flow/timing_summary.py $(PLACE_DIR)/setup.rpt | tee $(PLACE_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

image: doc/layout.png

doc/layout.png: $(PLACE_DIR)/$(DESIGN_TOP).def flow/image.py flow/layout_data.py
	mkdir -p doc
	$(KLAYOUT_PYTHON) flow/image.py --def $< --lef $(SC_LEF) $(SRAM_LEF) --out $@

check: $(PLACE_DIR)/$(DESIGN_TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings --outline $(FLOORPLAN_DIR)/outline.json \
	  --synchronizers $(SYNTH_DIR)/synchronizers.txt --lef $(SC_LEF) $(SRAM_LEF)

# The same check on the placed design with one bank turned by 90 degrees,
# which it must refuse.
check-bad: $(PLACE_DIR)/$(DESIGN_TOP).def
	if $(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings --outline $(FLOORPLAN_DIR)/outline.json \
	  --synchronizers $(SYNTH_DIR)/synchronizers.txt --lef $(SC_LEF) $(SRAM_LEF) --turn-macro u_bank3 R90; then exit 1; fi

record: $(PLACE_DIR)/$(DESIGN_TOP).def
	$(PYTHON) flow/record_run.py --build $(BUILD) --run $(RUN) --table runs/runs.csv

early: $(PLACE_DIR)/$(DESIGN_TOP).def
	$(call early_check,$<)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOORPLAN_DIR) $(GLOBAL_DIR) $(SCAN_DIR) $(PLACE_DIR)

include scripts/checks.mk
include scripts/timing_checks.mk
include model/model.mk
include flow/backend.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of the level, from the checkout to GDS
# ----------------------------------------------------------------------------

# The project's own checks run whatever the sign-off verdict, and the target
# fails when the verdict is FAIL or any of them fails.
.PHONY: signoff
signoff: $(FINAL_DIR)/$(DESIGN_TOP).gds
	status=0; \
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) || status=1; \
	for check in scan-sim reset-check-place clock-report capture-margin; do $(MAKE) $$check || status=1; done; \
	exit $$status
