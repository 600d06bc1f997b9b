# ----------------------------------------------------------------------------
# checks.mk
# Scan shift simulation and four-state reset check
# ----------------------------------------------------------------------------

include tools/sim.mk

CHECKS_DIR     = $(BUILD)/checks
SCAN_SIM_DIR   = $(CHECKS_DIR)/scan
RESET_SIM_DIR  = $(CHECKS_DIR)/reset
PLACED_NETLIST = $(PLACE_DIR)/$(DESIGN_TOP).v
FINAL_NETLIST  = $(FINAL_DIR)/$(DESIGN_TOP).v
CHAIN_LIST     = $(SCAN_DIR)/chains.txt
CHAIN_ORDER    = $(SCAN_DIR)/chain_order.txt
RESET_REGISTER = u_assembler.me_out_valid$$_DFF_PP0_
SCAN_MARGIN    = 64
SCAN_CUT       = u_bank_controller.port0_write_data[40]$$_DFF_P_

# Chains stitched before the falling-edge flops were paired behind rising
# ones have them at the head instead, and are checked with SCAN_FALLING=head.
SCAN_FALLING   ?= partner

# Flip-flops that an ECO added without scan, which the chain checks allow
# off the chains, and registers without a reset pin, which the reset check
# reads by name at the end of the reset
UNCHAINED_FLOPS ?=
RESET_PROBED    ?=

.PHONY: scan-sim scan-sim-bad scan-sim-final scan-sim-final-bad scan-sim-case scan-sim-case-bad
.PHONY: reset-check reset-check-bad reset-check-place reset-check-final reset-check-final-bad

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

# $(call scan_plan,dir,netlist,chain_list,options)
define scan_plan
	$(PYTHON) scripts/scan_shift.py plan --netlist $(2) --lef $(SC_LEF) $(SRAM_LEF_KIT) --chains $(3) \
	  --falling $(SCAN_FALLING) --margin $(SCAN_MARGIN) --plan $(1)/plan.sv --plusargs $(1)/plusargs.txt \
	  --traced $(1)/traced_order.txt $(if $(UNCHAINED_FLOPS),--off-chain $(UNCHAINED_FLOPS)) $(4)
endef

# A trace that must fail ends with the given message among its problems.
# $(call expect_refusal,log,message)
define expect_refusal
	status=$$?; tail -6 $(1); \
	if test $$status -eq 1 && grep -q -F '$(2)' $(1); then \
	  echo "scan_shift: refused as expected"; \
	else \
	  echo "scan_shift: not refused with: $(2)"; exit 1; \
	fi
endef

# $(call scan_run,dir,netlist,expectation)
define scan_run
	$(call file_list,$(1)/files.f,$(2),$(1)/plan.sv tests/scan/scan_shift_tb.sv)
	$(call $(3),$(1)/files.f,scan_shift_tb,$(1)/sim.log,$$(cat $(1)/plusargs.txt))
endef

scan-sim: $(PLACE_DIR)/$(DESIGN_TOP).def scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_SIM_DIR)/good && mkdir -p $(SCAN_SIM_DIR)/good
	$(call scan_plan,$(SCAN_SIM_DIR)/good,$(PLACED_NETLIST),$(CHAIN_LIST),)
	$(call scan_run,$(SCAN_SIM_DIR)/good,$(PLACED_NETLIST),expect_pass)

# Two chains exchange their scan data at different depths in a copy of the
# netlist, while the expected latencies still come from the real one.
scan-sim-bad: $(PLACE_DIR)/$(DESIGN_TOP).def scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_SIM_DIR)/bad && mkdir -p $(SCAN_SIM_DIR)/bad
	$(call scan_plan,$(SCAN_SIM_DIR)/bad,$(PLACED_NETLIST),$(CHAIN_LIST),)
	$(PYTHON) scripts/scan_shift.py swap --netlist $(PLACED_NETLIST) --order $(SCAN_SIM_DIR)/bad/traced_order.txt \
	  --out $(SCAN_SIM_DIR)/bad/$(DESIGN_TOP).v
	$(call scan_run,$(SCAN_SIM_DIR)/bad,$(SCAN_SIM_DIR)/bad/$(DESIGN_TOP).v,expect_failure)

# The final netlist is given by name, as for the restart run, and its
# chains are compared flop by flop with the order of the scan stage.
scan-sim-final: scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	test -f $(FINAL_NETLIST)
	rm -rf $(SCAN_SIM_DIR)/final && mkdir -p $(SCAN_SIM_DIR)/final
	$(call scan_plan,$(SCAN_SIM_DIR)/final,$(FINAL_NETLIST),$(CHAIN_LIST),--order $(CHAIN_ORDER))
	$(call scan_run,$(SCAN_SIM_DIR)/final,$(FINAL_NETLIST),expect_pass)

# The scan data pin of one flop is tied low in a copy of the final netlist.
# The trace of the copy must report the cut, and its shift must fail
# against the plan of the real netlist.
scan-sim-final-bad: scripts/scan_shift.py scripts/tie_pin.py tests/scan/scan_shift_tb.sv
	test -f $(FINAL_NETLIST)
	rm -rf $(SCAN_SIM_DIR)/final-bad && mkdir -p $(SCAN_SIM_DIR)/final-bad/cut
	$(call scan_plan,$(SCAN_SIM_DIR)/final-bad,$(FINAL_NETLIST),$(CHAIN_LIST),--order $(CHAIN_ORDER))
	$(PYTHON) scripts/tie_pin.py --netlist $(FINAL_NETLIST) --instance '$(SCAN_CUT)' --pin SCD --value "1'b0" \
	  --out $(SCAN_SIM_DIR)/final-bad/$(DESIGN_TOP).v
	$(call scan_plan,$(SCAN_SIM_DIR)/final-bad/cut,$(SCAN_SIM_DIR)/final-bad/$(DESIGN_TOP).v,$(CHAIN_LIST),\
	  --order $(CHAIN_ORDER)) > $(SCAN_SIM_DIR)/final-bad/cut/trace.log; \
	$(call expect_refusal,$(SCAN_SIM_DIR)/final-bad/cut/trace.log,flops reaches nothing)
	$(call scan_run,$(SCAN_SIM_DIR)/final-bad,$(SCAN_SIM_DIR)/final-bad/$(DESIGN_TOP).v,expect_failure)

# Three short chains built by hand in the final netlist's form, with
# falling-edge flops between rising ones, need no layout. The shift shows
# that such a flop adds no cycle.
SCAN_CASE = tests/scan/chain_case.v tests/scan/chain_case_chains.txt tests/scan/chain_case_order.txt

scan-sim-case: scripts/scan_shift.py tests/scan/scan_shift_tb.sv $(SCAN_CASE)
	rm -rf $(SCAN_SIM_DIR)/case && mkdir -p $(SCAN_SIM_DIR)/case
	$(call scan_plan,$(SCAN_SIM_DIR)/case,tests/scan/chain_case.v,tests/scan/chain_case_chains.txt,\
	  --order tests/scan/chain_case_order.txt --falling partner)
	$(call scan_run,$(SCAN_SIM_DIR)/case,tests/scan/chain_case.v,expect_pass)

# The trace must refuse the case with two flops exchanged in the chain
# order, with the falling-edge flop of chain 2 moved to its head, and with
# an assign statement that is not an alias.
scan-sim-case-bad: scripts/scan_shift.py $(SCAN_CASE)
	rm -rf $(SCAN_SIM_DIR)/case-bad && mkdir -p $(SCAN_SIM_DIR)/case-bad/order $(SCAN_SIM_DIR)/case-bad/head \
	  $(SCAN_SIM_DIR)/case-bad/assign
	awk 'NR == 2 {held = $$3 " " $$4; next} NR == 3 {print "0 1", $$3, $$4; print "0 2", held; next} {print}' \
	  tests/scan/chain_case_order.txt > $(SCAN_SIM_DIR)/case-bad/order/chain_order.txt
	$(call scan_plan,$(SCAN_SIM_DIR)/case-bad/order,tests/scan/chain_case.v,tests/scan/chain_case_chains.txt,\
	  --order $(SCAN_SIM_DIR)/case-bad/order/chain_order.txt --falling partner) > $(SCAN_SIM_DIR)/case-bad/order/trace.log; \
	$(call expect_refusal,$(SCAN_SIM_DIR)/case-bad/order/trace.log,chain 0 position 1: traced u_case.fall[0]$$_DFF_N_ fall)
	$(PYTHON) scripts/scan_shift.py swap --netlist tests/scan/chain_case.v --order tests/scan/chain_case_order.txt \
	  --first 2 0 --second 2 1 --out $(SCAN_SIM_DIR)/case-bad/head/$(DESIGN_TOP).v
	$(call scan_plan,$(SCAN_SIM_DIR)/case-bad/head,$(SCAN_SIM_DIR)/case-bad/head/$(DESIGN_TOP).v,\
	  tests/scan/chain_case_chains.txt,--falling partner) > $(SCAN_SIM_DIR)/case-bad/head/trace.log; \
	$(call expect_refusal,$(SCAN_SIM_DIR)/case-bad/head/trace.log,chain 2 starts on the falling-edge flop u_case.fall[3]$$_DFF_N_)
	sed -e "s/assign scan_out\[3\] = 1'b0;/assign scan_out[3] = scan_in[3] \& test_mode;/" tests/scan/chain_case.v \
	  > $(SCAN_SIM_DIR)/case-bad/assign/$(DESIGN_TOP).v
	$(call scan_plan,$(SCAN_SIM_DIR)/case-bad/assign,$(SCAN_SIM_DIR)/case-bad/assign/$(DESIGN_TOP).v,\
	  tests/scan/chain_case_chains.txt,--falling partner) > $(SCAN_SIM_DIR)/case-bad/assign/trace.log 2>&1; \
	$(call expect_refusal,$(SCAN_SIM_DIR)/case-bad/assign/trace.log,\
	  statement assign scan_out [ 3 ] = scan_in [ 3 ] & test_mode is not read)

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

# $(call reset_files,dir,netlist)
define reset_files
	$(if $(RESET_PROBED),$(PYTHON) scripts/reset_check.py --netlist $(2) $(foreach register,$(RESET_PROBED),--probe '$(register)') \
	  --probes $(1)/reset_probes.svh)
	$(call file_list,$(1)/files.f,$(2),$(if $(RESET_PROBED),+define+RESET_PROBES +incdir+$(1)) tests/reset/reset_check_tb.sv)
endef

reset-check-final: scripts/reset_check.py tests/reset/reset_check_tb.sv
	test -f $(FINAL_NETLIST)
	rm -rf $(RESET_SIM_DIR)/final && mkdir -p $(RESET_SIM_DIR)/final
	$(call reset_files,$(RESET_SIM_DIR)/final,$(FINAL_NETLIST))
	$(call expect_pass,$(RESET_SIM_DIR)/final/files.f,reset_check_tb,$(RESET_SIM_DIR)/final/sim.log,)

reset-check-final-bad: scripts/reset_check.py tests/reset/reset_check_tb.sv
	test -f $(FINAL_NETLIST)
	rm -rf $(RESET_SIM_DIR)/final-bad && mkdir -p $(RESET_SIM_DIR)/final-bad
	$(PYTHON) scripts/reset_check.py --netlist $(FINAL_NETLIST) --register '$(RESET_REGISTER)' \
	  --out $(RESET_SIM_DIR)/final-bad/$(DESIGN_TOP).v
	$(call reset_files,$(RESET_SIM_DIR)/final-bad,$(RESET_SIM_DIR)/final-bad/$(DESIGN_TOP).v)
	$(call expect_failure,$(RESET_SIM_DIR)/final-bad/files.f,reset_check_tb,$(RESET_SIM_DIR)/final-bad/sim.log,)

include tb/bench.mk
