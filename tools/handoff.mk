# ----------------------------------------------------------------------------
# handoff.mk
# Tool commands of the hand-off views
# ----------------------------------------------------------------------------

# $(call view_session,script,log,environment)
define view_session
	$(3) $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); false)
	grep -E '^FLOW|^\[ERROR|worst slack' $(2) || true
endef

# The views are read back by the open tools, as a top level would read them.
# $(call read_views,log,environment)
define read_views
	$(2) $(OPENROAD) -no_splash -exit flow/read_views.tcl > $(1) 2>&1 || (tail -20 $(1); false)
	grep -E '^FLOW|^\[ERROR' $(1)
endef
