SHELL := /bin/bash
.DEFAULT_GOAL := tile-place
.DELETE_ON_ERROR:

DESIGN := grind_tile
TILE_BUILD := build/$(DESIGN)
TILE_RTL := rtl/madrone_pkg.sv rtl/clock_gate.sv rtl/keccak_round_constant.sv \
  rtl/keccak_round.sv rtl/grind_lane.sv rtl/grind_tile.sv
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SETTINGS := flow/$(DESIGN)/settings.tcl

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# $(call slow_libs,threshold voltages)
slow_libs = $(foreach vt,$(1),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
SLOW_LIBS := $(call slow_libs,LVT SLVT)

export FLOW_SETTINGS := $(SETTINGS)
export BUILD_DIR := $(TILE_BUILD)
export FUNC_SDC
export SHIFT_SDC

include tools/tools.mk

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs has changed. Each
# stamp holds the md5 of every input and is rewritten only when that list changes.
.PHONY: FORCE
FORCE:

define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/common.tcl $(SETTINGS) $(FUNC_SDC) \
  $(wildcard tools/hooks/floorplan_*.tcl tools/hooks/scan_*.tcl tools/hooks/place_*.tcl)

SYNTH_INPUTS := $(TILE_RTL) tools/synth.tcl $(SETTINGS) $(FUNC_SDC)
FLOORPLAN_INPUTS := $(TILE_BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(FLOW_COMMON) \
  flow/$(DESIGN)/pins.tcl flow/$(DESIGN)/power.tcl flow/$(DESIGN)/regions.tcl
SCAN_INPUTS := $(TILE_BUILD)/floorplan/$(DESIGN).odb flow/scan.tcl $(wildcard flow/scan/*.tcl) $(FLOW_COMMON)
PLACE_INPUTS := $(TILE_BUILD)/scan/$(DESIGN).odb flow/place.tcl flow/spares.tcl flow/spares.py $(FLOW_COMMON)
CORNER_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/clocks.tcl
CTS_INPUTS := $(TILE_BUILD)/place/$(DESIGN).odb flow/cts.tcl $(CORNER_COMMON) $(wildcard tools/hooks/cts_*.tcl)
ROUTE_INPUTS := $(TILE_BUILD)/cts/$(DESIGN).odb flow/route.tcl $(CORNER_COMMON) \
  $(wildcard tools/hooks/route_*.tcl tools/hooks/global_route_*.tcl)
ECO_INPUTS := $(TILE_BUILD)/route/$(DESIGN).odb flow/eco.tcl flow/recover.tcl $(CORNER_COMMON) $(wildcard tools/hooks/eco_*.tcl)
FINAL_INPUTS := $(TILE_BUILD)/eco/$(DESIGN).odb flow/finish.tcl $(CORNER_COMMON) $(wildcard tools/hooks/finish_*.tcl)
VIEWS_INPUTS := $(TILE_BUILD)/final/$(DESIGN).odb $(TILE_BUILD)/views/$(DESIGN).spef flow/views.tcl $(CORNER_COMMON) \
  $(wildcard tools/hooks/views_*.tcl)

$(eval $(call stamp,$(TILE_BUILD)/synth/inputs.md5,$(SYNTH_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/floorplan/inputs.md5,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/scan/inputs.md5,$(SCAN_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/place/inputs.md5,$(PLACE_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/cts/inputs.md5,$(CTS_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/route/inputs.md5,$(ROUTE_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/eco/inputs.md5,$(ECO_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/final/inputs.md5,$(FINAL_INPUTS)))
$(eval $(call stamp,$(TILE_BUILD)/views/inputs.md5,$(VIEWS_INPUTS)))

# TILE STAGES
.PHONY: tile-synth tile-floorplan tile-scan tile-place tile-equivalence tile-early tile-check-floorplan
.PHONY: tile-cts tile-route tile-eco tile-final tile-views tile-signoff

tile-synth: $(TILE_BUILD)/synth/$(DESIGN).v
tile-floorplan: $(TILE_BUILD)/floorplan/$(DESIGN).odb
tile-scan: $(TILE_BUILD)/scan/$(DESIGN).odb
tile-place: $(TILE_BUILD)/place/$(DESIGN).odb $(TILE_BUILD)/place/$(DESIGN).png
tile-cts: $(TILE_BUILD)/cts/$(DESIGN).odb
tile-route: $(TILE_BUILD)/route/$(DESIGN).odb
tile-eco: $(TILE_BUILD)/eco/$(DESIGN).odb
tile-final: $(TILE_BUILD)/final/$(DESIGN).gds $(TILE_BUILD)/final/$(DESIGN).png
tile-views: $(TILE_BUILD)/views/$(DESIGN).lef $(TILE_BUILD)/views/$(DESIGN)_ss.lib $(TILE_BUILD)/views/$(DESIGN)_ff.lib

$(TILE_BUILD)/synth/$(DESIGN).v: $(TILE_BUILD)/synth/inputs.md5
	$(call synthesize,$(TILE_BUILD)/synth,$(FUNC_SDC),$(TILE_RTL))

$(TILE_BUILD)/floorplan/$(DESIGN).odb: $(TILE_BUILD)/floorplan/inputs.md5
	$(call layout_stage,flow/floorplan.tcl,$(TILE_BUILD)/floorplan/floorplan.log)

$(TILE_BUILD)/scan/$(DESIGN).odb: $(TILE_BUILD)/scan/inputs.md5
	$(call layout_stage,flow/scan.tcl,$(TILE_BUILD)/scan/scan.log)

$(TILE_BUILD)/place/$(DESIGN).odb: $(TILE_BUILD)/place/inputs.md5
	$(call layout_stage,flow/place.tcl,$(TILE_BUILD)/place/place.log)
	@cat $(TILE_BUILD)/place/summary.rpt

$(TILE_BUILD)/cts/$(DESIGN).odb: $(TILE_BUILD)/cts/inputs.md5
	$(call layout_stage,flow/cts.tcl,$(TILE_BUILD)/cts/cts.log)
	@cat $(TILE_BUILD)/cts/summary.rpt

$(TILE_BUILD)/route/$(DESIGN).odb: $(TILE_BUILD)/route/inputs.md5
	$(call layout_stage,flow/route.tcl,$(TILE_BUILD)/route/route.log)
	@cat $(TILE_BUILD)/route/summary.rpt

$(TILE_BUILD)/eco/$(DESIGN).odb: $(TILE_BUILD)/eco/inputs.md5
	$(call layout_stage,flow/eco.tcl,$(TILE_BUILD)/eco/eco.log)
	@grep -E "^(before ECO|after ECO|ECO)" $(TILE_BUILD)/eco/eco.log

$(TILE_BUILD)/final/$(DESIGN).odb: $(TILE_BUILD)/final/inputs.md5
	$(call layout_stage,flow/finish.tcl,$(TILE_BUILD)/final/finish.log)
	@cat $(TILE_BUILD)/final/summary.rpt

# The cells keep their own layout from the kit's GDS, merged by KLayout.
$(TILE_BUILD)/final/$(DESIGN).gds: $(TILE_BUILD)/final/$(DESIGN).odb flow/gds.py
	DESIGN=$(DESIGN) $(PYTHON_EXE) flow/gds.py > $(TILE_BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/final/gds.log; exit 1; }
	@cat $(TILE_BUILD)/final/gds.log

# VIEWS
# The final layout is extracted by OpenROAD from its DEF, with the settings of the
# sign-off extraction. The router's own extraction gave the tile 8% more wire
# capacitance and 2 ps less setup slack than sign-off's.
# $(call extract,spef)
define extract
mkdir -p $(dir $(1))
openroad -no_init -threads $(LAYOUT_THREADS) -exit flow/extract.tcl > $(dir $(1))extract.log 2>&1 \
  || { tail -20 $(dir $(1))extract.log; exit 1; }
endef

$(TILE_BUILD)/views/$(DESIGN).spef: $(TILE_BUILD)/final/$(DESIGN).odb flow/extract.tcl
	$(call extract,$@)

# One session for each corner. The slow session also writes the abstract.
$(TILE_BUILD)/views/$(DESIGN)_ss.lib: export VIEW_CORNER := ss
$(TILE_BUILD)/views/$(DESIGN)_ff.lib: export VIEW_CORNER := ff
$(TILE_BUILD)/views/$(DESIGN).lef: $(TILE_BUILD)/views/$(DESIGN)_ss.lib

$(TILE_BUILD)/views/$(DESIGN)_ss.lib $(TILE_BUILD)/views/$(DESIGN)_ff.lib: $(TILE_BUILD)/views/inputs.md5
	$(call layout_stage,flow/views.tcl,$(basename $@).log)

$(TILE_BUILD)/final/$(DESIGN).png: $(TILE_BUILD)/final/$(DESIGN).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final openroad -no_init -exit flow/image.tcl \
	  > $(TILE_BUILD)/final/image.log 2>&1 || { tail -20 $(TILE_BUILD)/final/image.log; exit 1; }

$(TILE_BUILD)/place/$(DESIGN).png: $(TILE_BUILD)/place/$(DESIGN).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place openroad -no_init -exit flow/image.tcl \
	  > $(TILE_BUILD)/place/image.log 2>&1 || { tail -20 $(TILE_BUILD)/place/image.log; exit 1; }

# SPARE MAPS
# The registers, macros and spare clusters of a level with the clusters' reach,
# drawn from its final DEF.
CELL_LEFS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare_reach = $(shell sed -n 's/^set spare_reach //p' flow/$(1)/settings.tcl)
.PHONY: spare-maps
spare-maps: $(TILE_BUILD)/final/$(DESIGN)_spares.png build/madrone_fri/final/madrone_fri_spares.png

$(TILE_BUILD)/final/$(DESIGN)_spares.png: $(TILE_BUILD)/final/$(DESIGN).odb scripts/spare_map.py
	python3 scripts/spare_map.py --def $(TILE_BUILD)/final/$(DESIGN).def --lef $(CELL_LEFS) \
	  --reach $(call spare_reach,$(DESIGN)) --scale 6 --out $@

build/madrone_fri/final/madrone_fri_spares.png: build/madrone_fri/final/madrone_fri.odb scripts/spare_map.py
	python3 scripts/spare_map.py --def build/madrone_fri/final/madrone_fri.def --lef $(CELL_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  build/madrone_fri/abstract/grind_tile.lef --reach $(call spare_reach,madrone_fri) --scale 2 --out $@

# CHECKS
tile-equivalence: $(TILE_BUILD)/place/$(DESIGN).odb
	$(call equivalence,$(TILE_BUILD)/equivalence,$(TILE_BUILD)/place/$(DESIGN).v,$(TILE_BUILD)/synth/stages,$(TILE_RTL),$(EQUIVALENCE_JOBS)/$(DESIGN).yaml)

# The final netlist, with the tree, repair, the power recovery and the spares. The
# recovery leaves RVT cells in it.
.PHONY: tile-equivalence-final
tile-equivalence-final: private SLOW_LIBS = $(call slow_libs,LVT SLVT RVT)
tile-equivalence-final: $(TILE_BUILD)/final/$(DESIGN).odb
	$(call equivalence,$(TILE_BUILD)/equivalence_final,$(TILE_BUILD)/final/$(DESIGN).v,$(TILE_BUILD)/synth/stages,$(TILE_RTL),$(EQUIVALENCE_JOBS)/$(DESIGN).yaml)

# RELEASE EQUIVALENCE
# A drop-in release keeps every register of release 2.0 and what each one loads.
# Synthesis reads that release's RTL from the repository's history and writes it as
# read, with its flip-flops under their netlist names, and the tile's synthesized
# netlist is proved against it register by register.
RELEASE_BASE := 2b1a507
RELEASE_DIR := $(TILE_BUILD)/release_$(RELEASE_BASE)
RELEASE_RTL := $(addprefix $(RELEASE_DIR)/rtl/,$(notdir $(TILE_RTL)))

$(RELEASE_DIR)/rtl/%.sv:
	@mkdir -p $(@D)
	git show $(RELEASE_BASE):rtl/$*.sv > $@

$(RELEASE_DIR)/synth/words.v: export SYNTH_WORDS = $@
$(RELEASE_DIR)/synth/words.v: $(RELEASE_RTL) tools/synth.tcl $(SETTINGS) $(FUNC_SDC)
	$(call synthesize,$(RELEASE_DIR)/synth,$(FUNC_SDC),$(RELEASE_RTL))

.PHONY: tile-equivalence-release
tile-equivalence-release: $(TILE_BUILD)/synth/$(DESIGN).v $(RELEASE_DIR)/synth/words.v
	$(call equivalence_words,$(TILE_BUILD)/equivalence_release,$<,$(TILE_BUILD)/synth/stages,$(RELEASE_DIR)/synth/words.v,$(EQUIVALENCE_JOBS)/$(DESIGN)_release.yaml)

# A whole run takes many minutes and up to 30 GB. Only one runs at a time.
SIGNOFF_JOBS ?= 8
tile-signoff: $(TILE_BUILD)/final/$(DESIGN).gds $(TILE_BUILD)/final/$(DESIGN).png tile-views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_OPTIONS) --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS)

tile-early: $(TILE_BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(TILE_BUILD)/place/$(DESIGN).def --out $(TILE_BUILD)/early

tile-check-floorplan: $(TILE_BUILD)/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/place/$(DESIGN).def \
	  --settings $(SETTINGS) --chains $(TILE_BUILD)/place/$(DESIGN).chains \
	  --lef $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# TILE RELEASE CHECK
# The tile is release 2.2's. Its synthesized netlist and every stage's database and DEF
# must have the checksums of that release's notes, and the stamp is written only when
# all are equal. The top's rows of the notes are not compared here. make signoff sets
# TILE_GATE, which makes the stamp an order-only prerequisite of the top's tile
# abstract, so that no top stage starts there without it. Top stages built by hand
# for development do not wait for it.
TILE_RELEASED := 2.2
TILE_RELEASED_STAMP := $(TILE_BUILD)/released/release_$(TILE_RELEASED).ok
TILE_STAGE_FILES := $(TILE_BUILD)/synth/$(DESIGN).v \
  $(foreach stage,floorplan scan place cts route eco final,$(TILE_BUILD)/$(stage)/$(DESIGN).odb)
.PHONY: tile-released

tile-released: $(TILE_RELEASED_STAMP)

$(TILE_RELEASED_STAMP): $(TILE_STAGE_FILES) doc/release.rst scripts/release_checksums.py scripts/stage_checksums.py
	python3 scripts/release_checksums.py build $(DESIGN) --notes doc/release.rst --release $(TILE_RELEASED) --stamp $@

# SPARE TRIAL
# A metal-only change on a scratch copy of the final database, which is not released:
# a spare buffer goes into one net with slack, and only the nets whose connections
# change are routed again. Its sign-off holds it to the final layout with [frozen].
TILE_TRIAL := $(TILE_BUILD)/trial
.PHONY: tile-spare-trial tile-trial-signoff

tile-spare-trial: $(TILE_TRIAL)/$(DESIGN).gds

$(TILE_TRIAL)/$(DESIGN).odb: $(TILE_BUILD)/final/$(DESIGN).odb flow/spare_trial.tcl flow/spare_edit.tcl \
    flow/$(DESIGN)/trial.tcl $(CORNER_COMMON) $(wildcard tools/hooks/spare_trial_*.tcl)
	rm -rf $(TILE_TRIAL) && mkdir -p $(TILE_TRIAL)
	cp $< $(TILE_TRIAL)/start.odb
	$(call layout_stage,flow/spare_trial.tcl,$(TILE_TRIAL)/trial.log)
	@grep "^spare trial:" $(TILE_TRIAL)/trial.log

$(TILE_TRIAL)/$(DESIGN).gds: $(TILE_TRIAL)/$(DESIGN).odb flow/gds.py
	GDS_DIR=$(TILE_TRIAL) DESIGN=$(DESIGN) $(PYTHON_EXE) flow/gds.py > $(TILE_TRIAL)/gds.log 2>&1 \
	  || { tail -20 $(TILE_TRIAL)/gds.log; exit 1; }
	@cat $(TILE_TRIAL)/gds.log

tile-trial-signoff: tile-spare-trial
	signoff run signoff/$(DESIGN)_trial.toml $(SIGNOFF_OPTIONS) --out build/signoff/$(DESIGN)_trial -j $(SIGNOFF_JOBS)

# TOP LEVEL
# HANDOFF_TOP_BUILD names the top layout that the hand-off delivers.
-include flow/madrone_fri/targets.mk
HANDOFF_TOP_BUILD := $(TOP_BUILD)
-include flow/checks.mk

# CONTINUOUS INTEGRATION
# The landing test: model and own check tests, the benches, the sign-off's lock, design,
# bench, coverage and mutant checks, the tile's flow through placement with its equivalence
# and floorplan checks, and the early sign-off of both levels.
CI_DIR := build/ci
SIGNOFF_JOBS ?= 8

.PHONY: test test-python test-benches test-function test-tile test-early

test: test-python test-benches test-function test-tile test-early

test-python:
	python3 -m pytest -q tests/model tests/flow tests/checks

test-benches:
	bash tb/run_bench.sh
	bash tb/unit/run_grind_tile.sh
	bash tb/unit/run_grinder.sh
	bash tb/unit/run_fri_engine.sh
	bash tb/unit/run_reg_port.sh
	bash tb/unit/run_core_reset.sh
	bash tb/unit/run_status_load.sh

test-function:
	signoff run signoff/madrone_fri.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function

test-tile: tile-place tile-equivalence tile-check-floorplan

test-early: tile-place top-synth
	signoff run signoff/grind_tile.toml --early $(TILE_BUILD)/place/$(DESIGN).def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/tile_early
	signoff run signoff/madrone_fri.toml --early $(TOP_BUILD)/synth/$(TOP).v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/top_early

# BROKEN COPIES
# Each patch in eco/broken/ breaks STATUS[4] in one way that +test=grind_open must
# catch. It applies to a copy of rtl/, model/ and tb/, beside links to the project's
# tests/ and tools/, and the copy runs the top-level bench. The target fails where the
# grind_open run passes. The patch applies without --batch, so one that is stale or
# already applied stops the copy instead of being reversed.
BROKEN_DIR := build/broken
BROKEN := $(basename $(notdir $(wildcard eco/broken/*.patch)))
BROKEN_SOURCES := $(shell find rtl model tb tests/cases -type f ! -path '*/__pycache__/*')
.PHONY: bench-broken

bench-broken: $(foreach name,$(BROKEN),$(BROKEN_DIR)/$(name)/verdict)

$(BROKEN_DIR)/%/verdict: eco/broken/%.patch $(BROKEN_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl model tb $(@D)/
	rm -rf $(@D)/model/__pycache__
	ln -s $(CURDIR)/tests $(CURDIR)/tools $(@D)/
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(@D) < $<
	bash $(@D)/tb/run_bench.sh > $(@D)/bench.log 2>&1 || true
	@grep -q '^FAIL test=grind_open ' $(@D)/bench.log \
	  || { echo "$*: the grind_open run did not fail on the broken copy"; tail -20 $(@D)/bench.log; exit 1; }
	grep '^FAIL' $(@D)/bench.log > $@
	@cat $@

# SIGN-OFF
# Every level from its sources to GDS, the sign-off of the tile, the tile's stages
# against its release notes, the sign-off of the top (whose levels check reads the
# tile's run) and the project's own checks. The top's stages wait for the tile's
# release stamp (TILE_GATE). Each part runs even when an earlier one fails, and the
# target fails if any did. SIGNOFF_OPTIONS passes --record or --release to every run.
.PHONY: signoff

signoff:
	status=0; \
	$(MAKE) --no-print-directory tile-signoff || status=1; \
	$(MAKE) --no-print-directory tile-released || status=1; \
	$(MAKE) --no-print-directory TILE_GATE=1 top-signoff || status=1; \
	$(MAKE) --no-print-directory -k TILE_GATE=1 own-checks || status=1; \
	exit $$status

# POWER ESTIMATE
# A level's power and its groups from a sign-off run's inputs (POWER_RUN), or from a
# candidate's placed DEF (POWER_DEF) with the run's own workload activity. The script
# refuses activity that was simulated on another netlist.
POWER_LEVEL ?= grind_tile
POWER_RUN ?= build/signoff/$(POWER_LEVEL)
POWER_OUT ?= $(CHECK_BUILD)/power_$(POWER_LEVEL)
.PHONY: power-estimate

power-estimate:
	POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_OUT) openroad -no_init -threads $(LAYOUT_THREADS) -exit \
	  scripts/power_breakdown.tcl > $(POWER_OUT).log 2>&1 || { grep -E '^(REFUSED|Error)' $(POWER_OUT).log; exit 1; }
	@grep -E '^(netlist|activity|total):' $(POWER_OUT).log
	python3 scripts/power_groups.py $(POWER_LEVEL) $(POWER_OUT) --estimate --out $(POWER_OUT)/groups.csv

# STAGE CHECKSUMS
# The md5 of each level's synthesized netlist and of every stage's database and DEF,
# for the release notes. STAGE_BUILD names another build folder, such as a release
# run's.
STAGE_BUILD ?= build
.PHONY: stage-checksums

stage-checksums:
	@python3 scripts/stage_checksums.py $(STAGE_BUILD) $(DESIGN) $(TOP)

# HAND-OFF
# Each level's layout, abstract, timing views, netlist, parasitics and plain constraints
# of both modes, the top's flat tile-to-tile timing and pin offset reports, and their
# checksums in MANIFEST.txt. The top and its reports come from the layout in
# HANDOFF_TOP_BUILD. The flat report reads the parasitics of the sign-off runs, so the
# hand-off follows make signoff.
HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := $(DESIGN) $(TOP)
HANDOFF_MODES := func shift
HANDOFF_REPORTS := $(REPORT_DIR)/flat_tile_to_tile.rpt $(REPORT_DIR)/pin_offsets.rpt

level_build = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_BUILD),build/$(1))
handoff_files = $(call level_build,$(1))/final/$(1).gds $(call level_build,$(1))/final/$(1).v \
  $(addprefix $(call level_build,$(1))/views/$(1),.lef _ss.lib _ff.lib .spef) \
  $(foreach mode,$(HANDOFF_MODES),$(call level_build,$(1))/handoff/$(1).$(mode).sdc)

# PLAIN CONSTRAINTS
# The timer reads each mode's constraints on the final layout with the tree built and
# writes them back, so that every port budget names its reference pin and no line
# needs the sign-off's procedures. Both corners are loaded, so one pin serves both.
# The pins are chosen among the registers that no clock gate drives.
# $(call plain_sdc,level,mode,build_folder)
define plain_sdc
$(3)/handoff/$(1).$(2).sdc: private export FLOW_SETTINGS := flow/$(1)/settings.tcl
$(3)/handoff/$(1).$(2).sdc: private export BUILD_DIR := $(3)
$(3)/handoff/$(1).$(2).sdc: private export HANDOFF_MODE_SDC := constraints/$(1).$(2).sdc
$(3)/handoff/$(1).$(2).sdc: private export HANDOFF_RAW_SDC := $(3)/handoff/$(1).$(2).raw.sdc
$(3)/handoff/$(1).$(2).sdc: private export HANDOFF_REFERENCES := $(3)/handoff/$(1).$(2).references
$(3)/handoff/$(1).$(2).sdc: $(3)/final/$(1).odb $(3)/views/$(1).spef constraints/$(1).$(2).sdc \
    flow/handoff_sdc.tcl scripts/clean_sdc.py
	$$(call layout_stage,flow/handoff_sdc.tcl,$(3)/handoff/$(1).$(2).log)
	python3 scripts/clean_sdc.py $(3)/handoff/$(1).$(2).raw.sdc --references $$(HANDOFF_REFERENCES) --out $$@ \
	  --title "$(1), $(2) mode: constraints/$(1).$(2).sdc resolved on the final layout in $(3), $$(RUN_LABEL)"
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call plain_sdc,$(level),$(mode),build/$(level)))))

# REPORTS
# The own checks of the delivered layout write them, and run again when a layout that
# they read has changed.
$(REPORT_DIR)/flat_tile_to_tile.rpt: build/grind_tile/final/grind_tile.odb $(HANDOFF_TOP_BUILD)/final/$(TOP).odb \
    $(foreach run,grind_tile $(notdir $(HANDOFF_TOP_BUILD)),$(call flat_spef,$(run),SS) $(call flat_spef,$(run),FF))
	$(MAKE) --no-print-directory check-flat

$(REPORT_DIR)/pin_offsets.rpt: build/grind_tile/final/grind_tile.odb $(HANDOFF_TOP_BUILD)/final/$(TOP).odb \
    scripts/check_pins.py
	$(MAKE) --no-print-directory check-pins

.PHONY: handoff

handoff: tile-views tile-final top-final top-views \
    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) $(HANDOFF_REPORTS)
	rm -rf $(HANDOFF_DIR)
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF_DIR)/$(level) && cp $(call handoff_files,$(level)) $(HANDOFF_DIR)/$(level)/ &&) true
	mkdir -p $(HANDOFF_DIR)/reports && cp $(HANDOFF_REPORTS) $(HANDOFF_DIR)/reports/
	cd $(HANDOFF_DIR) && md5sum $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(notdir $(call handoff_files,$(level))))) \
	  $(addprefix reports/,$(notdir $(HANDOFF_REPORTS))) > MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
