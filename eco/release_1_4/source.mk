# ----------------------------------------------------------------------------
# source.mk
# Release 1.4 sources patched onto a copy of release 1.3
# ----------------------------------------------------------------------------

# rtl/, model/ and tb/ hold release 1.3, whose layout the ECO changes in
# metal. Release 1.4 adds READ_DROPPED as a patch to a copy of those folders.
ECO_BUILD        := $(BUILD)/read_dropped
ECO_SOURCE_DIR   := $(ECO_BUILD)/source
ECO_BENCH_DIR    := $(ECO_BUILD)/bench
ECO_PATCH        := eco/read_dropped.patch
ECO_FOLDERS      := rtl model tb
ECO_RUNS         := +test=read_dropped
ECO_DESIGN_JSON  := $(ECO_SOURCE_DIR)/design.json
ECO_DESIGN_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(shell $(PYTHON) flow/design_files.py design.json rtl))
ECO_BENCH_FILES  := $(addprefix $(ECO_SOURCE_DIR)/,$(BENCH_FILES))
ECO_BENCH_ARGS   := +test=read_dropped +seed=1

# Each case must fail with its own message
ECO_BAD_CASES     := ident reset clear
ECO_MESSAGE.ident := ^ERROR .*: identifier: register 0x00 reads 0x43534902, expected 0x43534903$$
ECO_MESSAGE.reset := ^ERROR .*: first read after a core reset of four cycles from a falling edge: register 0x0b reads 0x00000004, expected 0x00000000$$
ECO_MESSAGE.clear := ^ERROR .*: after writing 4 on lane 1: register 0x0b reads 0x00000007, expected 0x00000003$$

# $(call eco_apply,dir,patch)
define eco_apply
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2))
endef

.PHONY: eco-source eco-bench eco-bench-bad

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

eco-source: $(ECO_DESIGN_JSON)

INPUTS.eco-source := $(sort $(shell find $(ECO_FOLDERS) -type f)) design.json $(ECO_PATCH) eco/patched_design.py

$(ECO_DESIGN_JSON) $(ECO_DESIGN_FILES) $(ECO_BENCH_FILES) &: $(call stamp,eco-source)
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(ECO_FOLDERS) $(ECO_SOURCE_DIR)/
	$(call eco_apply,$(ECO_SOURCE_DIR),$(ECO_PATCH))
	$(PYTHON) eco/patched_design.py --design design.json --source $(ECO_SOURCE_DIR) --copied $(ECO_FOLDERS) \
	  $(foreach run,$(ECO_RUNS),--run $(run)) --out $(ECO_DESIGN_JSON)

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------

# A pass needs a zero exit, BENCH PASS with no error, and the order sweep
# of both lanes.
eco-bench: $(ECO_DESIGN_JSON)
	rm -rf $(ECO_BENCH_DIR)/rtl && mkdir -p $(ECO_BENCH_DIR)/rtl
	$(call file_list,$(ECO_BENCH_DIR)/rtl/files.f,$(ECO_DESIGN_FILES),$(ECO_BENCH_FILES))
	$(call simulate,$(ECO_BENCH_DIR)/rtl/files.f,$(BENCH_TOP),$(ECO_BENCH_DIR)/rtl/sim.log,$(ECO_BENCH_ARGS)); \
	status=$$?; $(call sim_messages,$(ECO_BENCH_DIR)/rtl/sim.log); \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(ECO_BENCH_DIR)/rtl/sim.log \
	  && ! grep -q -E '^(BENCH FAIL|ERROR)' $(ECO_BENCH_DIR)/rtl/sim.log \
	  && test $$(grep -c -E '^read dropped: the clear on lane [01] goes ahead of the dropped read from delay -?[0-9]+$$' \
	    $(ECO_BENCH_DIR)/rtl/sim.log) -eq 2

# The patched RTL with one case of tests/cases applied on top, which the
# bench must fail with the case's message rather than the watchdog.
# $(call eco_bad_case,case)
define eco_bad_case
	rm -rf $(ECO_BENCH_DIR)/$(1) && mkdir -p $(ECO_BENCH_DIR)/$(1)
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_BENCH_DIR)/$(1)/rtl
	$(call eco_apply,$(ECO_BENCH_DIR)/$(1),tests/cases/read_dropped_$(1).patch)
	$(call file_list,$(ECO_BENCH_DIR)/$(1)/files.f,$(ECO_DESIGN_FILES:$(ECO_SOURCE_DIR)/%=$(ECO_BENCH_DIR)/$(1)/%),$(ECO_BENCH_FILES))
	$(call simulate,$(ECO_BENCH_DIR)/$(1)/files.f,$(BENCH_TOP),$(ECO_BENCH_DIR)/$(1)/sim.log,$(ECO_BENCH_ARGS)); \
	$(call sim_messages,$(ECO_BENCH_DIR)/$(1)/sim.log) | grep -E '^(ERROR|BENCH)' | head -5; \
	if grep -q '^BENCH FAIL$$' $(ECO_BENCH_DIR)/$(1)/sim.log && ! grep -q 'watchdog expired' $(ECO_BENCH_DIR)/$(1)/sim.log \
	  && grep -q -E '$(ECO_MESSAGE.$(1))' $(ECO_BENCH_DIR)/$(1)/sim.log; then \
	  echo "eco-bench-bad: $(1) failed as expected"; \
	else \
	  echo "eco-bench-bad: $(1) was not caught"; exit 1; \
	fi
endef

eco-bench-bad: $(ECO_DESIGN_JSON) $(foreach case,$(ECO_BAD_CASES),tests/cases/read_dropped_$(case).patch)
	$(call eco_bad_case,ident)
	$(call eco_bad_case,reset)
	$(call eco_bad_case,clear)
