# ----------------------------------------------------------------------------
# buffer_free.mk
# Staging buffer schedule runs at line rate
# ----------------------------------------------------------------------------

BUFFER_FREE_DIR      = $(CHECKS_DIR)/buffer_free
BUFFER_FREE_TOP     := buffer_free_tb
BUFFER_FREE_BENCH   := model/csi_reference.sv tb/csi_frames_pkg.sv tests/buffer_free/buffer_free_tb.sv
BUFFER_FREE_CASE    := tests/cases/buffer_free_no_bypass.patch
BUFFER_FREE_FIGURE  := ^buffer_free: anchor [0-9]+, last vector write [0-9]+, free at 55, line rate [0-9.]+, [1-9][0-9]* reports at
BUFFER_FREE_MESSAGE := ^buffer_free: report [0-9]+ of lane [01] \(user [0-9]+, serving beam 15\): anchor 35, last vector write 55, free at 56, expected 55$$

.PHONY: buffer-free buffer-free-bad

# A pass needs a zero exit, the closing PASS and the figure line with the
# buffer free at cycle 55.
# $(call expect_buffer_free,file_list,log,period)
define expect_buffer_free
	$(call simulate,$(1),$(BUFFER_FREE_TOP),$(2),+period_ns=$(3)); status=$$?; $(call sim_messages,$(2)); \
	test $$status -eq 0 && grep -q '^buffer_free: PASS$$' $(2) && ! grep -q -E '^(buffer_free: FAIL|ERROR)' $(2) \
	  && grep -q -E '$(BUFFER_FREE_FIGURE)' $(2)
endef

buffer-free: $(DESIGN_FILES) $(BUFFER_FREE_BENCH)
	rm -rf $(BUFFER_FREE_DIR)/rtl && mkdir -p $(BUFFER_FREE_DIR)/rtl
	$(call file_list,$(BUFFER_FREE_DIR)/rtl/files.f,$(DESIGN_FILES),$(BUFFER_FREE_BENCH))
	$(call expect_buffer_free,$(BUFFER_FREE_DIR)/rtl/files.f,$(BUFFER_FREE_DIR)/rtl/sim_13.333.log,13.333)
	$(call expect_buffer_free,$(BUFFER_FREE_DIR)/rtl/files.f,$(BUFFER_FREE_DIR)/rtl/sim_12.0.log,12.0)

# A copy of rtl/ in which the CORDIC takes the serving coefficient only from
# the stored word, one cycle after its write. The reports whose serving beam
# is the last coefficient must then fail at cycle 56.
buffer-free-bad: $(DESIGN_FILES) $(BUFFER_FREE_BENCH) $(BUFFER_FREE_CASE)
	rm -rf $(BUFFER_FREE_DIR)/no_bypass && mkdir -p $(BUFFER_FREE_DIR)/no_bypass
	cp -r rtl $(BUFFER_FREE_DIR)/no_bypass/rtl
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BUFFER_FREE_DIR)/no_bypass \
	  -i $(abspath $(BUFFER_FREE_CASE))
	$(call file_list,$(BUFFER_FREE_DIR)/no_bypass/files.f,$(addprefix $(BUFFER_FREE_DIR)/no_bypass/,$(DESIGN_FILES)),\
	  $(BUFFER_FREE_BENCH))
	$(call simulate,$(BUFFER_FREE_DIR)/no_bypass/files.f,$(BUFFER_FREE_TOP),$(BUFFER_FREE_DIR)/no_bypass/sim.log,+period_ns=13.333); \
	status=$$?; $(call sim_messages,$(BUFFER_FREE_DIR)/no_bypass/sim.log) | head -20; \
	if test $$status -ne 0 && grep -q '^buffer_free: FAIL' $(BUFFER_FREE_DIR)/no_bypass/sim.log \
	  && ! grep -q 'watchdog expired' $(BUFFER_FREE_DIR)/no_bypass/sim.log \
	  && grep -q -E '$(BUFFER_FREE_MESSAGE)' $(BUFFER_FREE_DIR)/no_bypass/sim.log; then \
	  echo "buffer-free-bad: the copy without the bypass failed as expected"; \
	else \
	  echo "buffer-free-bad: the copy without the bypass was not caught"; exit 1; \
	fi
