# ----------------------------------------------------------------------------
# Makefile
# Synthesis, floorplan and placement of the block
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN_TOP := csi_aggregator
BUILD      := build

DESIGN_FILES  ?= $(shell $(PYTHON) flow/design_files.py design.json rtl)

# Core period of the speed grade that the flow closes, in ns. The
# functional constraints read it as CORE_PERIOD, and each sign-off
# configuration gives its own.
CORE_PERIOD   ?= 13.333

# The faster grade, which reads the same constraints at its own period
FAST_GRADE_NAME  := 83mhz
FAST_CORE_PERIOD := 12.0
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

SRAM_LEF      := $(VIEWS_DIR)/sram.lef
LIB_SRAM      := $(VIEWS_DIR)/sram.lib
CELL_LEF      := $(VIEWS_DIR)/cells.lef
NETLIST       := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNCHRONIZERS := $(SYNTH_DIR)/synchronizers.txt

export CORE_PERIOD DESIGN_TOP PLATFORM_DIR TECH_LEF SC_LEF CELL_LEF SRAM_LEF LIB_SLOW LIB_SRAM SDC_FILE SCAN_SDC_FILE NETLIST THREADS
export FLOW_DIR    := flow
export OUTLINE_TCL := $(FLOORPLAN_DIR)/outline.tcl

SETTINGS     := flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/scan.tcl
STAGE_INPUTS := flow/libraries.tcl flow/checks.tcl $(SETTINGS) $(SDC_FILE) $(SCAN_SDC_FILE) $(SRAM_LEF) $(LIB_SRAM) \
  $(OUTLINE_TCL)

include flow/content.mk

.PHONY: all views synth equiv equiv-place floorplan global scan place image check check-bad check-final check-final-bad
.PHONY: constraints-bad event-spares-bad record early clean
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

views: $(SRAM_LEF) $(LIB_SRAM) $(CELL_LEF)

INPUTS.views := flow/make_views.py $(SRAM_LEF_KIT) $(SRAM_LIB_KIT) $(SC_LEF)

$(SRAM_LEF) $(LIB_SRAM) $(CELL_LEF) &: $(call stamp,views)
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/make_views.py --lef $(SRAM_LEF_KIT) --lib $(SRAM_LIB_KIT) --cells $(SC_LEF) --out $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

INPUTS.synth := $(DESIGN_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(LIB_SRAM) $(SRAM_LEF) \
  flow/synchronizers.py flow/settings.py flow/settings/scan.tcl

$(NETLIST) $(SYNCHRONIZERS) &: $(call stamp,synth)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	$(PYTHON) flow/cell_area.py --netlist $(NETLIST) --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(SYNTH_DIR)/cells.txt
	$(call elaborate,$(SYNTH_DIR)/hierarchy.v)
	$(PYTHON) flow/synchronizers.py --hierarchy $(SYNTH_DIR)/hierarchy.v --top $(DESIGN_TOP) \
	  --settings flow/settings/scan.tcl --out $(SYNCHRONIZERS)

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

equiv: $(EQUIV_DIR)/synth/pass

equiv-place: $(EQUIV_DIR)/place/pass

INPUTS.equiv := $(NETLIST) $(DESIGN_FILES) $(LIB_SRAM) tools/equivalence_job.yaml

$(EQUIV_DIR)/synth/pass: $(call stamp,equiv)
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	$(call reference,$(@D)/inputs/reference.v,)
	cp $(NETLIST) $(@D)/inputs/netlist.v
	$(call equivalence_job,$(@D))
	$(call prove,$(@D))
	touch $@

INPUTS.equiv-place := $(PLACE_DIR)/$(DESIGN_TOP).v $(DESIGN_FILES) $(LIB_SRAM) tools/equivalence_job.yaml \
  flow/drop_port.py

# The chains drive scan_out, which the RTL ties low, so the port is taken off
# both sides and the proof holds scan_en low.
$(EQUIV_DIR)/place/pass: $(call stamp,equiv-place)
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

INPUTS.floorplan := $(NETLIST) $(CELL_LEF) flow/floorplan.tcl flow/scan_swap.tcl flow/checks.tcl flow/outline.py \
  flow/layout_data.py flow/settings.py $(SETTINGS) $(SDC_FILE) $(SCAN_SDC_FILE) $(SRAM_LEF) $(LIB_SRAM)

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb $(OUTLINE_TCL) &: $(call stamp,floorplan)
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	$(PYTHON) flow/outline.py --settings flow/settings/floorplan.tcl --netlist $(NETLIST) --lef $(SC_LEF) \
	  --out $(FLOORPLAN_DIR) | tee $(FLOORPLAN_DIR)/outline.txt
	STAGE_DIR=$(FLOORPLAN_DIR) $(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global: $(GLOBAL_DIR)/$(DESIGN_TOP).odb

INPUTS.global := $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb flow/global.tcl $(STAGE_INPUTS)

$(GLOBAL_DIR)/$(DESIGN_TOP).odb: $(call stamp,global)
	rm -rf $(GLOBAL_DIR) && mkdir -p $(GLOBAL_DIR)
	STAGE_DIR=$(GLOBAL_DIR) INPUT_DB=$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb $(call layout,flow/global.tcl,$(GLOBAL_DIR))

scan: $(SCAN_DIR)/$(DESIGN_TOP).odb

INPUTS.scan := $(GLOBAL_DIR)/$(DESIGN_TOP).odb $(SYNCHRONIZERS) flow/scan_stitch.tcl $(STAGE_INPUTS)

$(SCAN_DIR)/$(DESIGN_TOP).odb: $(call stamp,scan)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	STAGE_DIR=$(SCAN_DIR) INPUT_DB=$(GLOBAL_DIR)/$(DESIGN_TOP).odb SYNCHRONIZERS=$(SYNCHRONIZERS) \
	  $(call layout,flow/scan_stitch.tcl,$(SCAN_DIR))

place: $(PLACE_DIR)/$(DESIGN_TOP).def

INPUTS.place := $(SCAN_DIR)/$(DESIGN_TOP).odb flow/place.tcl flow/spares.tcl flow/event_spares.tcl flow/settings/spares.tcl \
  flow/timing_summary.py $(STAGE_INPUTS)

$(PLACE_DIR)/$(DESIGN_TOP).def $(PLACE_DIR)/$(DESIGN_TOP).odb $(PLACE_DIR)/$(DESIGN_TOP).v $(PLACE_DIR)/spares.txt &: \
  $(call stamp,place)
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) INPUT_DB=$(SCAN_DIR)/$(DESIGN_TOP).odb $(call layout,flow/place.tcl,$(PLACE_DIR))
	cat $(PLACE_DIR)/spare_clusters.rpt
	$(PYTHON) flow/cell_area.py --netlist $(PLACE_DIR)/$(DESIGN_TOP).v --lef $(SC_LEF) $(SRAM_LEF) --macro $(MACRO) \
	  | tee $(PLACE_DIR)/cells.txt
	cat $(PLACE_DIR)/wns.rpt $(PLACE_DIR)/tns.rpt $(PLACE_DIR)/hold_wns.rpt
	$(PYTHON) flow/timing_summary.py $(PLACE_DIR)/setup.rpt | tee $(PLACE_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings --outline $(FLOORPLAN_DIR)/outline.json \
  --synchronizers $(SYNTH_DIR)/synchronizers.txt --lef $(SC_LEF) $(SRAM_LEF) --falling $(SCAN_FALLING) \
  $(if $(UNCHAINED_FLOPS),--off-chain $(UNCHAINED_FLOPS))
FINAL_LAYOUT    = $(FINAL_DIR)/$(DESIGN_TOP).def

# $(call expect_check_failure,log,check)
define expect_check_failure
	status=$$?; cat $(1); \
	if test $$status -eq 1 && grep -q '^FAIL  $(2) ' $(1); then \
	  echo "check_floorplan: $(2) failed as expected"; \
	else \
	  echo "check_floorplan: $(2) did not fail"; exit 1; \
	fi
endef

check: $(PLACE_DIR)/$(DESIGN_TOP).def
	$(FLOORPLAN_CHECK) --def $<

# The same check on the placed design with one bank turned by 90 degrees,
# and with a spare gate moved into a column channel, where only spare
# buffers and their ties may stand. It must refuse each.
check-bad: $(PLACE_DIR)/$(DESIGN_TOP).def
	mkdir -p $(CHECKS_DIR)/floorplan
	$(FLOORPLAN_CHECK) --def $< --turn-macro u_bank3 R90 > $(CHECKS_DIR)/floorplan/turned.log; \
	$(call expect_check_failure,$(CHECKS_DIR)/floorplan/turned.log,macros)
	$(FLOORPLAN_CHECK) --def $< --move spare_registers_nand2_0 1170 900 > $(CHECKS_DIR)/floorplan/spare_moved.log; \
	$(call expect_check_failure,$(CHECKS_DIR)/floorplan/spare_moved.log,keep-outs)

# The final layout is given by name, as for the restart run.
check-final:
	test -f $(FINAL_LAYOUT)
	$(FLOORPLAN_CHECK) --def $(FINAL_LAYOUT)

# The final layout with one bank turned, and with the scan data pin of one
# flop taken off its net, must each fail in its own check.
check-final-bad:
	test -f $(FINAL_LAYOUT)
	mkdir -p $(CHECKS_DIR)/floorplan
	$(FLOORPLAN_CHECK) --def $(FINAL_LAYOUT) --turn-macro u_bank3 R90 > $(CHECKS_DIR)/floorplan/final_turned.log; \
	$(call expect_check_failure,$(CHECKS_DIR)/floorplan/final_turned.log,macros)
	$(FLOORPLAN_CHECK) --def $(FINAL_LAYOUT) --disconnect '$(SCAN_CUT)' SCD > $(CHECKS_DIR)/floorplan/final_cut.log; \
	$(call expect_check_failure,$(CHECKS_DIR)/floorplan/final_cut.log,scan chains)

# The place stage's constraint check waives the spare flops' tied clock
# pins. On the placed design with one counter flop's clock cut it must
# still fail, after passing the design as it is.
CONSTRAINTS_BAD_DIR = $(CHECKS_DIR)/constraints_bad

constraints-bad: $(PLACE_DIR)/$(DESIGN_TOP).def tests/cases/flop_unclocked.tcl flow/checks.tcl
	rm -rf $(CONSTRAINTS_BAD_DIR) && mkdir -p $(CONSTRAINTS_BAD_DIR)
	LAYOUT=$< REPORT_DIR=$(CONSTRAINTS_BAD_DIR) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  tests/cases/flop_unclocked.tcl > $(CONSTRAINTS_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep -E '^(timing|flop_unclocked|FLOW-FAIL):' $(CONSTRAINTS_BAD_DIR)/check.log; \
	if test $$status -ne 1; then echo "constraints-bad: the check ended with $$status, not the refusal"; exit 1; fi
	grep -q -E '^timing: [0-9]+ unclocked pins of spare cells waived' $(CONSTRAINTS_BAD_DIR)/check.log
	grep -q '^FLOW-FAIL: unconstrained endpoints or unclocked registers' $(CONSTRAINTS_BAD_DIR)/check.log
	@echo "constraints-bad: the unclocked counter flop failed the check as expected"

# The place stage checks that every counter event has a spare buffer within
# its driver's reach. On the placed design with a load of the
# committed-report event moved 1,500 um away, and with the request-dropped
# event cut off its counter, it must refuse each, after passing the design
# as it is.
EVENT_SPARES_BAD_DIR = $(CHECKS_DIR)/event_spares_bad

event-spares-bad: $(PLACE_DIR)/$(DESIGN_TOP).def tests/cases/event_spare_far.tcl flow/event_spares.tcl \
  flow/settings/spares.tcl flow/checks.tcl
	rm -rf $(EVENT_SPARES_BAD_DIR) && mkdir -p $(EVENT_SPARES_BAD_DIR)
	for case in far cut; do \
	  EVENT_CASE=$$case LAYOUT=$< REPORT_DIR=$(EVENT_SPARES_BAD_DIR) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	    tests/cases/event_spare_far.tcl > $(EVENT_SPARES_BAD_DIR)/$$case.log 2>&1; \
	  status=$$?; grep -E '^(event_spare_far|FLOW-FAIL|event)' $(EVENT_SPARES_BAD_DIR)/$$case.log; \
	  if test $$status -ne 1; then echo "event-spares-bad: $$case ended with $$status, not the refusal"; exit 1; fi; \
	  grep -q '^event_spare_far: the placed layout passes' $(EVENT_SPARES_BAD_DIR)/$$case.log || exit 1; \
	done
	grep -q '^event report_committed: ' $(EVENT_SPARES_BAD_DIR)/far.log
	grep -q '^FLOW-FAIL: event request_dropped: 0 event nets found' $(EVENT_SPARES_BAD_DIR)/cut.log
	@echo "event-spares-bad: the moved load and the cut event failed the check as expected"

record: $(PLACE_DIR)/$(DESIGN_TOP).def
	$(PYTHON) flow/record_run.py --build $(BUILD) --run $(RUN) --table runs/runs.csv

early: $(PLACE_DIR)/$(DESIGN_TOP).def
	$(call early_check,$<)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOORPLAN_DIR) $(GLOBAL_DIR) $(SCAN_DIR) $(PLACE_DIR)

include scripts/checks.mk
include scripts/timing_checks.mk
include model/model.mk
include tests/buffer_free/buffer_free.mk

include flow/backend.mk
include flow/handoff.mk

# The final rule copies the database and netlist beside the DEF it names.
$(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP).v: $(FINAL_DIR)/$(DESIGN_TOP).def ;

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of the level, from the checkout to GDS
# ----------------------------------------------------------------------------

# The whole sign-off of the 75 MHz grade runs beside the lock, design and
# bench checks of the 83.3 MHz grade, which reads the same files, and each
# writes its own folder with its log beside it. The project's own checks
# run on the layout whatever the verdicts, and the target fails when a
# verdict is FAIL or any check fails. The record check compares the run's
# figures with runs/signoff.csv, so a layout that moves them is recorded
# first with signoff-record, and the file committed.
SIGNOFF_JOBS     ?= 14
FAST_GRADE_JOBS  ?= 4
SIGNOFF_DIR      := $(BUILD)/signoff
FAST_GRADE       := $(DESIGN_TOP)_$(FAST_GRADE_NAME)
FAST_GRADE_OUT   := $(SIGNOFF_DIR)/$(FAST_GRADE)_function
FAST_GRADE_CHECKS = lock,design,bench
SIGNOFF_CHECKS   := scan-sim scan-sim-final reset-check-place reset-check-final check-final clock-report capture-margin \
  restart restart-gate bench-lane-start tracker-proof handoff
SIGNOFF_INPUTS   := $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/layout.png

.PHONY: signoff signoff-record signoff-fast-grade
# The runs stay off the line that calls make, which make -n would execute.
signoff: $(SIGNOFF_INPUTS)
	mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/failed.txt
	(signoff run signoff/$(DESIGN_TOP).toml -j $(shell echo $$(( $(SIGNOFF_JOBS) > $(FAST_GRADE_JOBS) + 1 ? $(SIGNOFF_JOBS) - $(FAST_GRADE_JOBS) : 1 ))) \
	  > $(SIGNOFF_DIR)/$(DESIGN_TOP).log 2>&1 || echo $(DESIGN_TOP) >> $(SIGNOFF_DIR)/failed.txt) & \
	(signoff run signoff/$(FAST_GRADE).toml --only $(FAST_GRADE_CHECKS) --out $(FAST_GRADE_OUT) -j $(FAST_GRADE_JOBS) \
	  > $(FAST_GRADE_OUT).log 2>&1 || echo $(FAST_GRADE) >> $(SIGNOFF_DIR)/failed.txt) & \
	wait
	for log in $(SIGNOFF_DIR)/$(DESIGN_TOP).log $(FAST_GRADE_OUT).log; do echo "=== $$log"; cat $$log || true; done
	status=0; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	if test -f $(SIGNOFF_DIR)/failed.txt; then echo "signoff: failed: $$(cat $(SIGNOFF_DIR)/failed.txt)"; status=1; fi; \
	exit $$status

signoff-record: $(SIGNOFF_INPUTS)
	signoff run signoff/$(DESIGN_TOP).toml --record -j $(SIGNOFF_JOBS)

# The timing checks of the 83.3 MHz grade on the 75 MHz layout, for its
# inventory. The grade is open, so the verdict is reported and not judged.
FAST_GRADE_TIMING     := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
FAST_GRADE_TIMING_OUT := $(SIGNOFF_DIR)/$(FAST_GRADE)_timing

signoff-fast-grade: $(SIGNOFF_INPUTS)
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(FAST_GRADE).toml --only $(FAST_GRADE_TIMING) --out $(FAST_GRADE_TIMING_OUT) -j $(SIGNOFF_JOBS) \
	  > $(FAST_GRADE_TIMING_OUT).log 2>&1; status=$$?; cat $(FAST_GRADE_TIMING_OUT).log; \
	tail -1 $(FAST_GRADE_TIMING_OUT).log | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL) ' || exit 1
