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
