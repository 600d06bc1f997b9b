# ----------------------------------------------------------------------------
# backend.mk
# Tool commands of the back-end stages
# ----------------------------------------------------------------------------

SIGNOFF := signoff

# $(call stream,def,gds,log)
define stream
	$(PIN) $(KLAYOUT_PYTHON) flow/gds.py --def $(1) --tech $(LAYER_TECH) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	  --gds $(SC_GDS) $(SRAM_GDS) --top $(DESIGN_TOP) --out $(2) > $(3) 2>&1 || (tail -20 $(3); false)
	tail -5 $(3)
endef

# $(call quick_signoff,out_dir)
define quick_signoff
	$(PIN) $(SIGNOFF) run signoff/$(DESIGN_TOP).toml --only slack,electrical -j $(THREADS) --out $(1)
endef
