# ----------------------------------------------------------------------------
# tools.mk
# Tool commands of the flow
# ----------------------------------------------------------------------------

THREADS ?= 8
CPUS    ?=
PIN     := $(if $(CPUS),taskset -c $(CPUS))

GATESYN  := gatesyn
LAYPNR   := laypnr
EQCHECK  := eqcheck
PYTHON   := python3
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*

# $(call synthesize,out_dir)
define synthesize
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(abspath $(DESIGN_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) \
	SDC_DIR=$(SDC_PROCEDURE_DIR) SYNTH_DIR=$(abspath $(1)) THREADS=$(THREADS) DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(abspath $(SRAM_LEF)) \
	LIB_SLOW=$(LIB_SLOW) LIB_SRAM=$(abspath $(LIB_SRAM)) \
	$(PIN) $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	grep -E '^(cells|registers|area|worst slack|total negative)|FLOW-04[0-6]' $(1)/synth.log
endef

# $(call elaborate,out_file)
define elaborate
	$(GATESYN) elab --keep-hier --top $(DESIGN_TOP) --lib $(LIB_SLOW) --lib $(LIB_SRAM) -o $(1) $(DESIGN_FILES) > $(1).log 2>&1 \
	|| (tail -20 $(1).log; false)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call reference,out_file,removed_ports)
define reference
	$(GATESYN) ref --top $(DESIGN_TOP) --lib $(LIB_SLOW) --lib $(LIB_SRAM) $(foreach p,$(2),--remove-port $(p)) \
	--findings $(1).findings -o $(1) $(DESIGN_FILES) > $(1).log 2>&1 || (tail -20 $(1).log; false)
endef

# $(call equivalence_job,job_dir)
define equivalence_job
	cp -r $(SYNTH_DIR)/stages $(1)/inputs/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(LIB_SLOW)', '$$(realpath $(LIB_SRAM))|" tools/equivalence_job.yaml > $(1)/job.yaml
endef

# $(call prove,job_dir)
define prove
	cd $$(realpath $(1)) && $(PIN) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,script,stage_dir)
define layout
	$(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2)/$(notdir $(basename $(1))).log $(1) > /dev/null 2>&1 \
	|| (tail -30 $(2)/$(notdir $(basename $(1))).log; false)
	grep -E '^FLOW|^(macros|supplies|taps|scan|chains|timing):' $(2)/$(notdir $(basename $(1))).log || true
endef

# $(call early_check,def)
define early_check
	signoff run signoff/$(DESIGN_TOP).toml --early $(1)
endef
