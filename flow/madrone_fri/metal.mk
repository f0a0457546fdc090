# STATUS OPEN CHANGE (RELEASE 2.3)
# Release 2.3 adds STATUS[4] in metal alone. The project's RTL and testbench stay as at
# release 2.2, so that make still rebuilds that release's databases, and the change to the
# RTL, the model and the testbench is a patch that applies to a copy of them.
METAL_BUILD := build/madrone_fri_metal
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
