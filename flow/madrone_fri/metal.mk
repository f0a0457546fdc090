METAL_BUILD := build/madrone_fri_metal

# RELEASED START
# The metal-only change starts from release 2.2's final layouts, so every stage of both
# levels must first have the checksum that the 2.2 release notes give it. The stamp is
# written only when all are equal, and the change's stages depend on it.
RELEASED := 2.2
RELEASED_BUILD := build
RELEASED_STAMP := $(METAL_BUILD)/start/release_$(RELEASED).ok

.PHONY: metal-start

metal-start: $(RELEASED_STAMP)

$(RELEASED_STAMP): $(TILE_BUILD)/final/$(DESIGN).gds $(TOP_BUILD)/final/$(TOP).gds doc/release.rst \
    scripts/release_checksums.py scripts/stage_checksums.py
	python3 scripts/release_checksums.py $(RELEASED_BUILD) $(DESIGN) $(TOP) --notes doc/release.rst --release $(RELEASED) --stamp $@

# MASK COMPARISON
# A metal-only revision may differ from release 2.2's GDS on the metal and via layers
# alone. The report lists every layer of both files and names the masks that changed.
MASKS_OLD_GDS ?= $(TOP_BUILD)/final/$(TOP).gds
MASKS_NEW_GDS ?= $(METAL_BUILD)/final/$(TOP).gds

.PHONY: check-masks

check-masks:
	$(PYTHON_EXE) scripts/mask_compare.py $(MASKS_OLD_GDS) $(MASKS_NEW_GDS) --threads 4 \
	  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --title "$(TOP) masks, release $(RELEASED) against the metal-only revision, $(RUN_LABEL)" \
	  --report $(REPORT_DIR)/mask_compare.rpt
