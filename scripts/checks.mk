# ----------------------------------------------------------------------------
# checks.mk
# Scan shift simulation and four-state reset check
# ----------------------------------------------------------------------------

include tools/sim.mk

CHECKS_DIR     = $(BUILD)/checks
SCAN_SIM_DIR   = $(CHECKS_DIR)/scan
RESET_SIM_DIR  = $(CHECKS_DIR)/reset
PLACED_NETLIST = $(PLACE_DIR)/$(DESIGN_TOP).v
CHAIN_LIST     = $(SCAN_DIR)/chains.txt
RESET_REGISTER = u_assembler.me_out_valid$$_DFF_PP0_
SCAN_MARGIN    = 64

.PHONY: scan-sim scan-sim-bad reset-check reset-check-bad reset-check-place

# $(call file_list,out_file,netlist,bench)
define file_list
	printf '%s\n' $(CELL_MODELS) $(2) $(3) > $(1)
endef

# A pass needs a zero exit and a closing line without failures.
# $(call expect_pass,file_list,top,log,plusargs)
define expect_pass
	$(call simulate,$(1),$(2),$(3),$(4)); status=$$?; $(call sim_messages,$(3)); \
	test $$status -eq 0 && grep -q -E '^[a-z_]+: [0-9]+ passed, 0 failed$$' $(3)
endef

# A broken netlist has to end in failed checks, not in a run that stopped.
# $(call expect_failure,file_list,top,log,plusargs)
define expect_failure
	$(call simulate,$(1),$(2),$(3),$(4)); status=$$?; $(call sim_messages,$(3)); \
	if test $$status -ne 0 && grep -q -E '^[a-z_]+: [0-9]+ passed, [1-9][0-9]* failed$$' $(3); then \
	  echo "$(2): the broken netlist failed as expected"; \
	else \
	  echo "$(2): the broken netlist was not caught"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-sim: $(PLACE_DIR)/$(DESIGN_TOP).def scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_SIM_DIR)/good && mkdir -p $(SCAN_SIM_DIR)/good
	$(PYTHON) scripts/scan_shift.py plan --netlist $(PLACED_NETLIST) --chains $(CHAIN_LIST) \
	  --margin $(SCAN_MARGIN) --plusargs $(SCAN_SIM_DIR)/good/plusargs.txt
	$(call file_list,$(SCAN_SIM_DIR)/good/files.f,$(PLACED_NETLIST),tests/scan/scan_shift_tb.sv)
	$(call expect_pass,$(SCAN_SIM_DIR)/good/files.f,scan_shift_tb,$(SCAN_SIM_DIR)/good/sim.log,\
	  $$(cat $(SCAN_SIM_DIR)/good/plusargs.txt))

# Two chains exchange their scan data at different depths in a copy of the
# netlist, while the expected latencies still come from the real one.
scan-sim-bad: $(PLACE_DIR)/$(DESIGN_TOP).def scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_SIM_DIR)/bad && mkdir -p $(SCAN_SIM_DIR)/bad
	$(PYTHON) scripts/scan_shift.py plan --netlist $(PLACED_NETLIST) --chains $(CHAIN_LIST) \
	  --margin $(SCAN_MARGIN) --plusargs $(SCAN_SIM_DIR)/bad/plusargs.txt
	$(PYTHON) scripts/scan_shift.py swap --netlist $(PLACED_NETLIST) --order $(SCAN_SIM_DIR)/bad/chain_order.txt \
	  --out $(SCAN_SIM_DIR)/bad/$(DESIGN_TOP).v
	$(call file_list,$(SCAN_SIM_DIR)/bad/files.f,$(SCAN_SIM_DIR)/bad/$(DESIGN_TOP).v,tests/scan/scan_shift_tb.sv)
	$(call expect_failure,$(SCAN_SIM_DIR)/bad/files.f,scan_shift_tb,$(SCAN_SIM_DIR)/bad/sim.log,\
	  $$(cat $(SCAN_SIM_DIR)/bad/plusargs.txt))

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

reset-check: $(NETLIST) tests/reset/reset_check_tb.sv
	rm -rf $(RESET_SIM_DIR)/good && mkdir -p $(RESET_SIM_DIR)/good
	$(call file_list,$(RESET_SIM_DIR)/good/files.f,$(NETLIST),tests/reset/reset_check_tb.sv)
	$(call expect_pass,$(RESET_SIM_DIR)/good/files.f,reset_check_tb,$(RESET_SIM_DIR)/good/sim.log,)

reset-check-place: $(PLACE_DIR)/$(DESIGN_TOP).def tests/reset/reset_check_tb.sv
	rm -rf $(RESET_SIM_DIR)/place && mkdir -p $(RESET_SIM_DIR)/place
	$(call file_list,$(RESET_SIM_DIR)/place/files.f,$(PLACED_NETLIST),tests/reset/reset_check_tb.sv)
	$(call expect_pass,$(RESET_SIM_DIR)/place/files.f,reset_check_tb,$(RESET_SIM_DIR)/place/sim.log,)

reset-check-bad: $(NETLIST) scripts/reset_check.py tests/reset/reset_check_tb.sv
	rm -rf $(RESET_SIM_DIR)/bad && mkdir -p $(RESET_SIM_DIR)/bad
	$(PYTHON) scripts/reset_check.py --netlist $(NETLIST) --register '$(RESET_REGISTER)' \
	  --out $(RESET_SIM_DIR)/bad/$(DESIGN_TOP).v
	$(call file_list,$(RESET_SIM_DIR)/bad/files.f,$(RESET_SIM_DIR)/bad/$(DESIGN_TOP).v,tests/reset/reset_check_tb.sv)
	$(call expect_failure,$(RESET_SIM_DIR)/bad/files.f,reset_check_tb,$(RESET_SIM_DIR)/bad/sim.log,)

include tb/bench.mk
