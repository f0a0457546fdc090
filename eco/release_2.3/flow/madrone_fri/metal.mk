# STATUS OPEN CHANGE (RELEASE 2.3)
# Release 2.3 adds STATUS[4] in metal alone. The project's RTL and testbench stay as at
# release 2.2, so that make still rebuilds that release's databases, and the change to the
# RTL, the model and the testbench is a patch that applies to a copy of them.
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCH := eco/status_open.patch
METAL_APPLIED := $(METAL_SOURCE)/status_open.patch
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(TOP_RTL))
METAL_BASE := $(shell find rtl model tb -type f ! -path '*/__pycache__/*')

$(eval $(call stamp,$(METAL_BUILD)/source.md5,$(METAL_PATCH) $(METAL_BASE)))

.PHONY: metal-source metal-synth metal-bench metal-bench-broken

# PATCHED COPY
# The patch applies without fuzz, so that a later change to a file that it touches stops
# the copy instead of being merged into it.
metal-source: $(METAL_APPLIED)

$(METAL_APPLIED): $(METAL_BUILD)/source.md5
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl model tb $(METAL_SOURCE)/
	rm -rf $(METAL_SOURCE)/model/__pycache__
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(METAL_SOURCE) < $(METAL_PATCH)
	cp $(METAL_PATCH) $@

$(METAL_RTL): $(METAL_APPLIED) ;

# SYNTHESIS
# The copy's RTL is synthesized as the top is, with the same script, settings, constraints
# and tile views.
METAL_SYNTH_INPUTS := $(METAL_RTL) tools/synth.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC) $(TILE_VIEWS)

$(eval $(call stamp,$(METAL_BUILD)/synth/inputs.md5,$(METAL_SYNTH_INPUTS)))

metal-synth: $(METAL_BUILD)/synth/$(TOP).v

$(METAL_BUILD)/synth/$(TOP).v: private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(METAL_BUILD)/synth/$(TOP).v: private export BUILD_DIR := $(TOP_BUILD)
$(METAL_BUILD)/synth/$(TOP).v: private export FUNC_SDC := $(TOP_FUNC_SDC)
$(METAL_BUILD)/synth/$(TOP).v: private export SHIFT_SDC := $(TOP_SHIFT_SDC)
$(METAL_BUILD)/synth/$(TOP).v: $(METAL_BUILD)/synth/inputs.md5
	$(call synthesize,$(METAL_BUILD)/synth,$(TOP_FUNC_SDC),$(METAL_RTL))

# BENCH
# The patched testbench runs as tb/run_bench.sh runs it, from a folder that holds the copy's
# rtl/, model/ and tb/ beside the project's own tests/ and tools/. The register port's unit
# bench runs on the copy as well, since the register core changes.
METAL_BENCH := $(METAL_BUILD)/bench

# $(call metal_folder,folder,copy)
define metal_folder
mkdir -p $(1)
$(foreach part,rtl model tb,ln -sfn $(abspath $(2))/$(part) $(1)/$(part) &&) true
ln -sfn $(CURDIR)/tests $(1)/tests
ln -sfn $(CURDIR)/tools $(1)/tools
endef

metal-bench: $(METAL_APPLIED)
	$(call metal_folder,$(METAL_BENCH),$(METAL_SOURCE))
	bash $(METAL_BENCH)/tb/run_bench.sh
	UNIT_BUILD_DIR=$(abspath $(METAL_BUILD))/reg_port TOOLS_MK=$(CURDIR)/tools/sim.mk \
	  sh $(METAL_SOURCE)/tb/unit/run_reg_port.sh

# BROKEN COPIES
# Each patch in eco/broken/ breaks the patched copy in one way that the new test must
# catch. Its copy runs the whole patched bench, and the target fails where the new test
# passes.
METAL_BROKEN := $(basename $(notdir $(wildcard eco/broken/*.patch)))

metal-bench-broken: $(foreach name,$(METAL_BROKEN),$(METAL_BUILD)/broken/$(name)/verdict)

$(METAL_BUILD)/broken/%/verdict: eco/broken/%.patch $(METAL_APPLIED)
	rm -rf $(@D) && mkdir -p $(@D)/source
	cp -r $(addprefix $(METAL_SOURCE)/,rtl model tb) $(@D)/source/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(@D)/source < $<
	$(call metal_folder,$(@D)/bench,$(@D)/source)
	bash $(@D)/bench/tb/run_bench.sh > $(@D)/bench.log 2>&1 || true
	@grep -q '^FAIL test=grind_open ' $(@D)/bench.log \
	  || { echo "$*: the grind_open run did not fail on the broken copy"; tail -20 $(@D)/bench.log; exit 1; }
	grep '^FAIL' $(@D)/bench.log > $@
	@cat $@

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

# METAL STAGE
# Release 2.3 is made in metal alone on release 2.2's final top. The stage connects
# spares and routes again only the nets whose connections change, on the released
# database, which the release checksums must first find unchanged, so the stamp of
# that comparison must stand before it runs. Its settings and hooks are inputs of no
# 2.2 stage.
METAL := madrone_fri_metal
METAL_FINAL := $(METAL_BUILD)/final
METAL_INPUTS := $(TOP_BUILD)/final/$(TOP).odb $(TOP_BUILD)/final/$(TOP).v flow/metal_change.tcl flow/spare_edit.tcl \
  flow/$(TOP)/metal.tcl scripts/logic_query.py $(TOP_CORNER_COMMON) $(wildcard tools/hooks/$(TOP)_metal/*.tcl)

$(eval $(call stamp,$(METAL_BUILD)/stamps/final.md5,$(METAL_INPUTS)))

.PHONY: metal-final

metal-final: $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).png $(METAL_FINAL)/$(TOP)_change.png

$(METAL_FINAL)/$(TOP).odb: private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(METAL_FINAL)/$(TOP).odb: private export BUILD_DIR := $(TOP_BUILD)
$(METAL_FINAL)/$(TOP).odb: private export FUNC_SDC := $(TOP_FUNC_SDC)
$(METAL_FINAL)/$(TOP).odb: private export SHIFT_SDC := $(TOP_SHIFT_SDC)
$(METAL_FINAL)/$(TOP).odb: private export METAL_DIR := $(METAL_FINAL)
$(METAL_FINAL)/$(TOP).odb: private export METAL_START := $(TOP_BUILD)/final/$(TOP).odb
$(METAL_FINAL)/$(TOP).odb: private export METAL_START_NETLIST := $(TOP_BUILD)/final/$(TOP).v
$(METAL_FINAL)/$(TOP).odb: $(METAL_BUILD)/stamps/final.md5 | $(RELEASED_STAMP)
	rm -rf $(METAL_FINAL) && mkdir -p $(METAL_FINAL)
	$(call layout_stage,flow/metal_change.tcl,$(METAL_FINAL)/metal.log)
	@grep "^metal change:" $(METAL_FINAL)/metal.log

$(METAL_FINAL)/$(TOP).gds: $(METAL_FINAL)/$(TOP).odb flow/$(TOP)/gds.py $(TILE_BUILD)/final/$(DESIGN).gds
	GDS_DIR=$(METAL_FINAL) $(PYTHON_EXE) flow/$(TOP)/gds.py > $(METAL_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(METAL_FINAL)/gds.log; exit 1; }
	@cat $(METAL_FINAL)/gds.log

# The change over the top's macros and registers: the nets routed again in yellow and
# the spares taken in red.
$(METAL_FINAL)/$(TOP)_change.png: $(METAL_FINAL)/$(TOP).odb scripts/change_map.py scripts/spare_map.py
	python3 scripts/change_map.py --def $(METAL_FINAL)/$(TOP).def --lef $(CELL_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(TOP_BUILD)/abstract/$(DESIGN).lef --nets $(METAL_FINAL)/rerouted.txt --used $(METAL_FINAL)/used_spares.txt \
	  --scale 2 --out $@

# The whole layout as the top's final stage draws it, with the tile abstract that
# the metal folder holds.
$(METAL_FINAL)/$(TOP).png: $(METAL_FINAL)/$(TOP).odb flow/$(TOP)/image.tcl $(METAL_TILE_VIEWS)
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(TOP_SETTINGS) BUILD_DIR=$(METAL_BUILD) IMAGE_STAGE=final \
	  openroad -no_init -exit flow/$(TOP)/image.tcl > $(METAL_FINAL)/image.log 2>&1 \
	  || { tail -20 $(METAL_FINAL)/image.log; exit 1; }

# SIGN-OFF OF RELEASE 2.3
# The top's whole run of the metal layout, against the patched RTL and benches. Its
# levels check reads the tile's own whole run, as the top's does.
.PHONY: metal-signoff

metal-signoff: metal-final metal-source metal-synth
	signoff run signoff/$(METAL).toml $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(METAL) -j $(SIGNOFF_JOBS)

# EQUIVALENCE OF RELEASE 2.3
# The final netlist of the change against the patched RTL, with the hints of the
# patched RTL's synthesis for its inferred clock gates.
.PHONY: metal-equivalence

metal-equivalence: private DESIGN := $(TOP)
metal-equivalence: private SLOW_LIBS = $(TOP_EQUIVALENCE_LIBS) $(realpath $(firstword $(TILE_LIBS)))
metal-equivalence: $(METAL_FINAL)/$(TOP).odb metal-synth
	$(call equivalence,$(METAL_BUILD)/equivalence,$(METAL_FINAL)/$(TOP).v,$(METAL_BUILD)/synth/hints,$(METAL_RTL),$(EQUIVALENCE_JOBS)/$(TOP).yaml)
