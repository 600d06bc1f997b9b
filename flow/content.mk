# ----------------------------------------------------------------------------
# content.mk
# Stage stamps over the content of their inputs
# ----------------------------------------------------------------------------

STAMP_DIR := $(BUILD)/stamps

# $(call stamp,name)
stamp = $(STAMP_DIR)/$(1).sha256

.PHONY: FORCE
.SECONDEXPANSION:

# Stamps reached through a pattern rule would otherwise be deleted as
# intermediate files.
.PRECIOUS: $(STAMP_DIR)/%.sha256

# Every stamp is checked on each run and replaced only when the digests of
# its inputs change, so its date moves with their content. The + runs the
# check under make -n and -q too, so a dry run also records new content, and
# a file still missing in a dry run enters the digests as its error. The
# core period that the constraints take from make enters every stamp too.
$(STAMP_DIR)/%.sha256: FORCE $$(INPUTS.$$*)
	+@mkdir -p $(@D); { sha256sum $(or $(INPUTS.$*),$(error No inputs listed for $@)) 2>&1; \
	  echo "CORE_PERIOD=$(CORE_PERIOD)"; } > $@.new || true
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
