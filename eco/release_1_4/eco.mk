# ----------------------------------------------------------------------------
# eco.mk
# READ_DROPPED change on the release 1.3 database
# ----------------------------------------------------------------------------

ECO_SYNTH_DIR   := $(ECO_BUILD)/synth
ECO_STAGE_DIR   := $(ECO_BUILD)/eco
ECO_FINAL_DIR   := $(ECO_BUILD)/final
ECO_CHANGE      := eco/read_dropped.change
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_LIB_SLOW    := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco-map eco-synth read-dropped read-dropped-final read-dropped-image

# ----------------------------------------------------------------------------
# Mapping onto the release 1.3 netlist
# ----------------------------------------------------------------------------

# The change file is committed, so the mapping runs only by hand, on the
# release 1.3 layout.
eco-map: $(FINAL_DIR)/$(DESIGN_TOP).def
	$(PYTHON) eco/map_change.py --netlist $(FINAL_DIR)/$(DESIGN_TOP).v --def $(FINAL_DIR)/$(DESIGN_TOP).def \
	  --lib $(ECO_LIB_SLOW) --lef $(SC_LEF) --change $(ECO_CHANGE) --report runs/read_dropped_mapping.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

eco-synth: $(ECO_NETLIST)

INPUTS.eco-synth := $(ECO_DESIGN_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(LIB_SRAM) $(SRAM_LEF) \
  flow/settings.py flow/settings/scan.tcl

$(ECO_NETLIST): DESIGN_FILES := $(ECO_DESIGN_FILES)
$(ECO_NETLIST): $(call stamp,eco-synth)
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR))

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

read-dropped: $(ECO_STAGE_DIR)/$(DESIGN_TOP).def

INPUTS.read-dropped := $(FINAL_DIR)/$(DESIGN_TOP).odb $(PLACE_DIR)/spares.txt $(ECO_CHANGE) eco/read_dropped.tcl \
  $(ROUTE_INPUTS)

$(ECO_STAGE_DIR)/$(DESIGN_TOP).def $(ECO_STAGE_DIR)/$(DESIGN_TOP).odb $(ECO_STAGE_DIR)/$(DESIGN_TOP).v &: \
  $(call stamp,read-dropped)
	rm -rf $(ECO_STAGE_DIR) && mkdir -p $(ECO_STAGE_DIR)
	STAGE_DIR=$(ECO_STAGE_DIR) INPUT_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb SPARE_RECORD=$(PLACE_DIR)/spares.txt \
	  CHANGE_FILE=$(ECO_CHANGE) $(call layout,eco/read_dropped.tcl,$(ECO_STAGE_DIR))
	$(PYTHON) flow/cell_area.py --netlist $(ECO_STAGE_DIR)/$(DESIGN_TOP).v --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(ECO_STAGE_DIR)/cells.txt
	cat $(ECO_STAGE_DIR)/slack.rpt $(ECO_STAGE_DIR)/clocks.rpt $(ECO_STAGE_DIR)/change.rpt
	tail -1 $(ECO_STAGE_DIR)/window.rpt

# ----------------------------------------------------------------------------
# Final layout, GDS and picture
# ----------------------------------------------------------------------------

INPUTS.read-dropped-final := $(ECO_STAGE_DIR)/$(DESIGN_TOP).def $(ECO_STAGE_DIR)/$(DESIGN_TOP).odb \
  $(ECO_STAGE_DIR)/$(DESIGN_TOP).v

$(ECO_FINAL_DIR)/$(DESIGN_TOP).def: $(call stamp,read-dropped-final)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_STAGE_DIR)/$(DESIGN_TOP).odb $(ECO_STAGE_DIR)/$(DESIGN_TOP).v $(ECO_FINAL_DIR)
	cp $(ECO_STAGE_DIR)/$(DESIGN_TOP).def $@

$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb $(ECO_FINAL_DIR)/$(DESIGN_TOP).v: $(ECO_FINAL_DIR)/$(DESIGN_TOP).def ;

INPUTS.read-dropped-gds := $(ECO_FINAL_DIR)/$(DESIGN_TOP).def flow/gds.py $(SRAM_LEF)

$(ECO_FINAL_DIR)/$(DESIGN_TOP).gds: $(call stamp,read-dropped-gds)
	$(call stream,$(ECO_FINAL_DIR)/$(DESIGN_TOP).def,$@,$(ECO_FINAL_DIR)/gds.log)

INPUTS.read-dropped-picture := $(ECO_FINAL_DIR)/$(DESIGN_TOP).def $(SRAM_LEF) flow/image.py flow/layout_data.py

$(ECO_FINAL_DIR)/layout.png: $(call stamp,read-dropped-picture)
	$(KLAYOUT_PYTHON) flow/image.py --def $(ECO_FINAL_DIR)/$(DESIGN_TOP).def --lef $(SC_LEF) $(SRAM_LEF) \
	  --clock-prefix core_clock_ --stripes met4 met5 --out $@

read-dropped-final: $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds $(ECO_FINAL_DIR)/layout.png

# The committed picture is the released layout's.
read-dropped-image: $(ECO_FINAL_DIR)/layout.png
	cp $< doc/layout.png

# ----------------------------------------------------------------------------
# Paths and slews through the spares taken, on sign-off's parasitics
# ----------------------------------------------------------------------------

ECO_SIGNOFF_SPEF := $(BUILD)/signoff/$(DESIGN_TOP)_eco/parasitics
ECO_PATHS_DIR    := $(ECO_BUILD)/paths
ECO_SPARES       := $(shell awk '$$1 == "use" {print $$3}' $(ECO_CHANGE))

.PHONY: eco-new-paths
eco-new-paths:
	test -f $(ECO_SIGNOFF_SPEF)/ss_100C_1v60.spef -a -f $(ECO_SIGNOFF_SPEF)/ff_n40C_1v95.spef
	rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	for run in ss_100C_1v60:max ff_n40C_1v95:min; do \
	  corner=$${run%%:*}; \
	  LAYOUT=$(ECO_FINAL_DIR)/$(DESIGN_TOP).def CORNER=$$corner CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	  SDC_FILES="$(SDC_FILE) $(SCAN_SDC_FILE)" PARASITICS=$(ECO_SIGNOFF_SPEF)/$$corner.spef REPORT_DIR=$(ECO_PATHS_DIR) \
	  CELLS="$(ECO_SPARES)" PATH_DELAY=$${run##*:} $(OPENROAD) -no_splash -exit eco/new_paths.tcl \
	    > $(ECO_PATHS_DIR)/$$corner.rpt 2>&1 || { tail -20 $(ECO_PATHS_DIR)/$$corner.rpt; exit 1; }; \
	  grep -m1 -E 'slack \((MET|VIOLATED)\)' $(ECO_PATHS_DIR)/$$corner.rpt \
	    || { echo "eco-new-paths: no path through the spares taken at $$corner"; exit 1; }; \
	done

# The clock leaf that the spare flop joins, before and after the change
ECO_LEAF        := $(shell awk '$$1 == "tap" && $$2 == "clock" {print $$3}' $(ECO_CHANGE))
BASE_SIGNOFF_SPEF := $(BUILD)/signoff/$(DESIGN_TOP)/parasitics

.PHONY: eco-clock-leaf
eco-clock-leaf:
	mkdir -p $(ECO_PATHS_DIR)
	for run in $(FINAL_DIR)/$(DESIGN_TOP).def:$(BASE_SIGNOFF_SPEF) $(ECO_FINAL_DIR)/$(DESIGN_TOP).def:$(ECO_SIGNOFF_SPEF); do \
	  for corner in ss_100C_1v60 tt_025C_1v80; do \
	    LAYOUT=$${run%%:*} CORNER=$$corner CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	    SDC_FILES="$(SDC_FILE) $(SCAN_SDC_FILE)" PARASITICS=$${run##*:}/$$corner.spef REPORT_DIR=$(ECO_PATHS_DIR) \
	    LEAF=$(ECO_LEAF) \
	    $(OPENROAD) -no_splash -exit eco/clock_leaf.tcl > $(ECO_PATHS_DIR)/leaf.log 2>&1 \
	      || { tail -20 $(ECO_PATHS_DIR)/leaf.log; exit 1; }; \
	    echo "$$(dirname $${run%%:*}): $$(grep '^leaf ' $(ECO_PATHS_DIR)/leaf.log)"; \
	  done; \
	done
