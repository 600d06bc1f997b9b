# ----------------------------------------------------------------------------
# eco.mk
# DROP_FLAGS change on the release 1.1 database
# ----------------------------------------------------------------------------

ECO_BUILD       := $(BUILD)/drop_flags
ECO_SYNTH_DIR   := $(ECO_BUILD)/synth
ECO_STAGE_DIR   := $(ECO_BUILD)/eco
ECO_FINAL_DIR   := $(ECO_BUILD)/final
ECO_CHANGE      := eco/drop_flags.change
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_LIB_SLOW    := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco-map eco-synth drop-flags drop-flags-final drop-flags-image

# ----------------------------------------------------------------------------
# Mapping onto the release 1.1 netlist
# ----------------------------------------------------------------------------

# The change file is committed, so the mapping runs only by hand, on the
# release 1.1 layout.
eco-map: $(FINAL_DIR)/$(DESIGN_TOP).def
	$(PYTHON) eco/map_change.py --netlist $(FINAL_DIR)/$(DESIGN_TOP).v --def $(FINAL_DIR)/$(DESIGN_TOP).def \
	  --lib $(ECO_LIB_SLOW) --lef $(SC_LEF) --change $(ECO_CHANGE) --report runs/drop_flags_mapping.txt \
	  --frozen signoff/csi_aggregator_eco.frozen.toml

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

eco-synth: $(ECO_NETLIST)

INPUTS.eco-synth := $(ECO_DESIGN_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(LIB_SRAM) $(SRAM_LEF)

$(ECO_NETLIST): DESIGN_FILES := $(ECO_DESIGN_FILES)
$(ECO_NETLIST): $(call stamp,eco-synth)
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR))

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

drop-flags: $(ECO_STAGE_DIR)/$(DESIGN_TOP).def

# The release final rule copies the database and netlist beside its DEF.
$(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP).v: $(FINAL_DIR)/$(DESIGN_TOP).def ;

INPUTS.drop-flags := $(FINAL_DIR)/$(DESIGN_TOP).odb $(PLACE_DIR)/spares.txt $(ECO_CHANGE) eco/drop_flags.tcl \
  $(ROUTE_INPUTS)

$(ECO_STAGE_DIR)/$(DESIGN_TOP).def $(ECO_STAGE_DIR)/$(DESIGN_TOP).odb $(ECO_STAGE_DIR)/$(DESIGN_TOP).v &: \
  $(call stamp,drop-flags)
	rm -rf $(ECO_STAGE_DIR) && mkdir -p $(ECO_STAGE_DIR)
	STAGE_DIR=$(ECO_STAGE_DIR) INPUT_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb SPARE_RECORD=$(PLACE_DIR)/spares.txt \
	  CHANGE_FILE=$(ECO_CHANGE) $(call layout,eco/drop_flags.tcl,$(ECO_STAGE_DIR))
	$(PYTHON) flow/cell_area.py --netlist $(ECO_STAGE_DIR)/$(DESIGN_TOP).v --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(ECO_STAGE_DIR)/cells.txt
	cat $(ECO_STAGE_DIR)/slack.rpt $(ECO_STAGE_DIR)/clocks.rpt
	tail -1 $(ECO_STAGE_DIR)/window.rpt

# ----------------------------------------------------------------------------
# Final layout, GDS and picture
# ----------------------------------------------------------------------------

INPUTS.drop-flags-final := $(ECO_STAGE_DIR)/$(DESIGN_TOP).def $(ECO_STAGE_DIR)/$(DESIGN_TOP).odb \
  $(ECO_STAGE_DIR)/$(DESIGN_TOP).v

$(ECO_FINAL_DIR)/$(DESIGN_TOP).def: $(call stamp,drop-flags-final)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_STAGE_DIR)/$(DESIGN_TOP).odb $(ECO_STAGE_DIR)/$(DESIGN_TOP).v $(ECO_FINAL_DIR)
	cp $(ECO_STAGE_DIR)/$(DESIGN_TOP).def $@

$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb $(ECO_FINAL_DIR)/$(DESIGN_TOP).v: $(ECO_FINAL_DIR)/$(DESIGN_TOP).def ;

INPUTS.drop-flags-gds := $(ECO_FINAL_DIR)/$(DESIGN_TOP).def flow/gds.py $(SRAM_LEF)

$(ECO_FINAL_DIR)/$(DESIGN_TOP).gds: $(call stamp,drop-flags-gds)
	$(call stream,$(ECO_FINAL_DIR)/$(DESIGN_TOP).def,$@,$(ECO_FINAL_DIR)/gds.log)

INPUTS.drop-flags-picture := $(ECO_FINAL_DIR)/$(DESIGN_TOP).def $(SRAM_LEF) flow/image.py flow/layout_data.py

$(ECO_FINAL_DIR)/layout.png: $(call stamp,drop-flags-picture)
	$(KLAYOUT_PYTHON) flow/image.py --def $(ECO_FINAL_DIR)/$(DESIGN_TOP).def --lef $(SC_LEF) $(SRAM_LEF) \
	  --clock-prefix core_clock_ --stripes met4 met5 --out $@

drop-flags-final: $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds $(ECO_FINAL_DIR)/layout.png

# The committed picture is the release layout's.
drop-flags-image: $(ECO_FINAL_DIR)/layout.png
	cp $< doc/layout.png
