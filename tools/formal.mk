# ----------------------------------------------------------------------------
# formal.mk
# Yosys reads and equivalence job of the tracker mutants
# ----------------------------------------------------------------------------

YOSYS          := yosys
PROOF_THREADS  ?= 4
TRACKER_FILES  := rtl/cordic_vectoring.sv rtl/phase_tracker.sv

# $(call read_tracker,dir)
define read_tracker
	cd $(1) && $(YOSYS) -q -l read.log \
	  -p 'read_slang --top phase_tracker $(abspath $(TRACKER_FILES)); script $(abspath tests/tracker/tracker_read.ys)'
endef

# $(call mutate_tracker,dir)
define mutate_tracker
	cd $(1) && $(YOSYS) -q -l mutant.log -s $(abspath tests/tracker/tracker_mutant.ys)
endef

# The checker exits 0 for equivalent and 1 for a difference. Any other
# status, an undecided proof among them, fails both targets.
# $(call prove_mutant,dir,expected_status,expected_verdict)
define prove_mutant
	sed -e 's|@THREADS@|$(PROOF_THREADS)|' tools/tracker_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(PIN) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -o 'Verdict: .*' eqcheck.log | cut -c1-100; \
	test $$status -eq $(2) && grep -q 'Verdict: $(3) ' eqcheck.log
endef
