# METAL-ONLY STAGE
# Placeholder until the metal-only stage lands. It holds only the sign-off run of the
# changed top, which make signoff calls after the top's own.
.PHONY: metal-signoff

metal-signoff: $(METAL_BUILD)/final/$(TOP).gds
	signoff run signoff/$(TOP)_metal.toml $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(TOP)_metal -j $(SIGNOFF_JOBS)
