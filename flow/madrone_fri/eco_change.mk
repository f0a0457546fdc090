# RELEASE 1.1 CHANGE
# The released RTL and layout scripts stay as they are, so that the release 1.0
# database is rebuilt exactly. The change is made on a patched copy of the sources and
# on the released top's routed database, in a build folder of its own. The tile is not
# changed and keeps its release 1.0 layout, views and sign-off run.
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
ECO_CHANGED_RTL := rtl/reg_core.sv rtl/grind_feeder.sv rtl/grind_arbiter.sv rtl/madrone_fri.sv

# The patched copies of the changed files, and the released files for the rest.
# $(call eco_rtl,files)
eco_rtl = $(foreach file,$(1),$(if $(filter $(file),$(ECO_CHANGED_RTL)),$(ECO_SRC)/$(file),$(file)))
ECO_TOP_RTL := $(call eco_rtl,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-final eco-views eco-signoff

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
eco-final: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).png
eco-views: $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP)_ss.lib $(ECO_BUILD)/views/$(TOP)_ff.lib

# PATCHED SOURCES
# Both folders are copied whole and patched with -p1 from the copy's root. A hunk that
# does not apply exactly stops the build. The design description names the released
# file for every RTL file outside the change, so the patches may change no other.
ECO_SRC_INPUTS := $(sort $(wildcard rtl/*) $(shell find tb -type f)) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

$(eval $(call stamp,$(ECO_SRC)/inputs.md5,$(ECO_SRC_INPUTS)))

$(ECO_RTL_PATCH) $(ECO_TB_PATCH):
	@echo "$@ is missing: the change is applied from it"
	@exit 1

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_TB_PATCH)
	@diff -rq rtl $(ECO_SRC)/rtl | while read -r line; do \
	  file=$$(echo "$$line" | sed -n 's|^Files \(rtl/[^ ]*\) and .* differ$$|\1|p'); \
	  case " $(ECO_CHANGED_RTL) " in \
	    *" $$file "*) echo "patched $$file";; \
	    *) echo "the patches may change only $(ECO_CHANGED_RTL): $$line"; exit 1;; \
	  esac; \
	done
	touch $@

$(filter $(ECO_SRC)/%,$(ECO_TOP_RTL)): $(ECO_SRC)/patched ;

# TILE VIEWS
# The released top's views of the tile, copied so that the settings find them in the
# change's own build folder.
ECO_TILE_VIEWS := $(patsubst $(TOP_BUILD)/%,$(ECO_BUILD)/%,$(TILE_VIEWS))

$(ECO_TILE_VIEWS): $(ECO_BUILD)/abstract/%: $(TOP_BUILD)/abstract/%
	@mkdir -p $(@D)
	cp $< $@

# The resynthesis and every step after the change stage run with the top's settings in
# the change's folder.
ECO_TARGETS := $(ECO_BUILD)/synth/$(TOP).v $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).png \
  $(ECO_BUILD)/views/$(TOP).spef $(ECO_BUILD)/views/$(TOP)_ss.lib $(ECO_BUILD)/views/$(TOP)_ff.lib
$(ECO_TARGETS): private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(ECO_TARGETS): private export BUILD_DIR := $(ECO_BUILD)
$(ECO_TARGETS): private export FUNC_SDC := $(TOP_FUNC_SDC)
$(ECO_TARGETS): private export SHIFT_SDC := $(TOP_SHIFT_SDC)

# RESYNTHESIS
# The patched top with the released top's script, settings, constraints and tile
# views. Sign-off proves the changed layout's netlist equal to this one.
ECO_SYNTH_INPUTS := $(ECO_TOP_RTL) tools/synth.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC) $(ECO_TILE_VIEWS)

$(eval $(call stamp,$(ECO_BUILD)/synth/inputs.md5,$(ECO_SYNTH_INPUTS)))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.md5
	$(call synthesize,$(ECO_BUILD)/synth,$(TOP_FUNC_SDC),$(ECO_TOP_RTL))

# CHANGE ON THE RELEASED LAYOUT
# The stage starts from the released top's final database and summary, as make
# top-final builds them, with the released settings and tile views, and builds the
# added logic from the cell lists of eco_delta.mk. It writes the changed database,
# its parasitics, added cells and rerouted nets into the change folder, and the
# recovery stage writes the final database, DEF, netlist and parasitics.
ECO_CHANGE_HOOKS := $(wildcard tools/hooks/$(TOP)_eco/*.tcl)
ECO_START_DB := $(TOP_BUILD)/final/$(TOP).odb
ECO_START_SUMMARY := $(TOP_BUILD)/final/summary.rpt
ECO_START_SPEF := $(TOP_BUILD)/final/$(TOP).spef
ECO_START_PATHS := $(ECO_BUILD)/start/released_paths.txt
ECO_CHANGE_INPUTS := $(ECO_START_DB) $(ECO_START_SUMMARY) $(ECO_DELTA_LISTS) flow/$(TOP)/eco_change.tcl \
  $(TOP_CORNER_COMMON) $(TILE_VIEWS) $(ECO_CHANGE_HOOKS)
ECO_RECOVER_INPUTS := $(ECO_BUILD)/change/$(TOP).odb $(ECO_START_SUMMARY) $(ECO_START_PATHS) \
  flow/$(TOP)/eco_recover.tcl $(TOP_CORNER_COMMON) $(TILE_VIEWS) $(ECO_CHANGE_HOOKS)

$(eval $(call stamp,$(ECO_BUILD)/change/inputs.md5,$(ECO_CHANGE_INPUTS)))
$(eval $(call stamp,$(ECO_BUILD)/final/inputs.md5,$(ECO_RECOVER_INPUTS)))

$(ECO_START_SUMMARY): $(ECO_START_DB) ;
$(ECO_START_SPEF): $(ECO_START_DB) ;

# RELEASED PATHS
$(eval $(call stamp,$(ECO_BUILD)/start/inputs.md5,$(ECO_START_DB) $(ECO_START_SPEF) flow/$(TOP)/eco_start_paths.tcl \
  $(TOP_CORNER_COMMON) $(TILE_VIEWS) $(ECO_CHANGE_HOOKS)))

$(ECO_START_PATHS): private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(ECO_START_PATHS): private export BUILD_DIR := $(TOP_BUILD)
$(ECO_START_PATHS): private export FUNC_SDC := $(TOP_FUNC_SDC)
$(ECO_START_PATHS): private export ECO_START_DB := $(ECO_START_DB)
$(ECO_START_PATHS): private export ECO_START_SPEF := $(ECO_START_SPEF)
$(ECO_START_PATHS): private export ECO_START_PATHS := $(ECO_START_PATHS)
$(ECO_START_PATHS): $(ECO_BUILD)/start/inputs.md5
	$(call layout_stage,flow/$(TOP)/eco_start_paths.tcl,$(ECO_BUILD)/start/start_paths.log)
	@grep -E "^released paths:" $(ECO_BUILD)/start/start_paths.log

# CHANGE AND RECOVERY
$(foreach stage,change final,$(eval $(ECO_BUILD)/$(stage)/$(TOP).odb: private export FLOW_SETTINGS := $(TOP_SETTINGS)))
$(foreach stage,change final,$(eval $(ECO_BUILD)/$(stage)/$(TOP).odb: private export BUILD_DIR := $(TOP_BUILD)))
$(foreach stage,change final,$(eval $(ECO_BUILD)/$(stage)/$(TOP).odb: private export FUNC_SDC := $(TOP_FUNC_SDC)))
$(foreach stage,change final,$(eval $(ECO_BUILD)/$(stage)/$(TOP).odb: private export SHIFT_SDC := $(TOP_SHIFT_SDC)))
$(foreach stage,change final,$(eval $(ECO_BUILD)/$(stage)/$(TOP).odb: private export ECO_BUILD := $(ECO_BUILD)))
$(foreach stage,change final,$(eval $(ECO_BUILD)/$(stage)/$(TOP).odb: private export ECO_START_SUMMARY := $(ECO_START_SUMMARY)))
$(ECO_BUILD)/change/$(TOP).odb: private export ECO_START_DB := $(ECO_START_DB)
$(ECO_BUILD)/change/$(TOP).odb: private export ECO_DELTA_DIR := $(ECO_DELTA_DIR)
$(ECO_BUILD)/final/$(TOP).odb: private export ECO_START_PATHS := $(ECO_START_PATHS)

$(ECO_BUILD)/change/$(TOP).odb: $(ECO_BUILD)/change/inputs.md5
	$(call layout_stage,flow/$(TOP)/eco_change.tcl,$(ECO_BUILD)/change/eco_change.log)
	@grep -E "^(eco|ECO):" $(ECO_BUILD)/change/eco_change.log

# The change's paths are timed again in a session of its own, and any that it slowed
# below its aim is brought back by swapping cells to SLVT in place.
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/final/inputs.md5
	$(call layout_stage,flow/$(TOP)/eco_recover.tcl,$(ECO_BUILD)/final/eco_recover.log)
	@grep -E "^(eco|ECO):" $(ECO_BUILD)/final/eco_recover.log

$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v: $(ECO_BUILD)/final/$(TOP).odb ;

# As the released top: the tile's release 1.0 layout and the kit's cells are merged by
# KLayout, and the fakeram macros stay empty cells.
$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).odb flow/$(TOP)/gds.py $(TILE_BUILD)/final/$(DESIGN).gds \
    $(ECO_BUILD)/abstract/$(DESIGN).lef
	GDS_BUILD_DIR=$(ECO_BUILD) $(PYTHON_EXE) flow/$(TOP)/gds.py > $(ECO_BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final/gds.log; exit 1; }
	@cat $(ECO_BUILD)/final/gds.log

$(ECO_BUILD)/final/$(TOP).png: $(ECO_BUILD)/final/$(TOP).odb flow/$(TOP)/image.tcl $(ECO_BUILD)/abstract/$(DESIGN).lef
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final openroad -no_init -exit flow/$(TOP)/image.tcl \
	  > $(ECO_BUILD)/final/image.log 2>&1 || { tail -20 $(ECO_BUILD)/final/image.log; exit 1; }

# VIEWS
# The released top's scripts: the extraction of the final DEF, then one session a
# corner, the slow one writing the abstract too.
ECO_VIEW_LIBS := $(ECO_BUILD)/views/$(TOP)_ss.lib $(ECO_BUILD)/views/$(TOP)_ff.lib
ECO_VIEWS_INPUTS := $(ECO_BUILD)/final/$(TOP).odb $(ECO_BUILD)/views/$(TOP).spef flow/$(TOP)/views.tcl \
  $(TOP_CORNER_COMMON) $(addprefix $(ECO_BUILD)/abstract/$(DESIGN),.lef _ss.lib _ff.lib) \
  $(wildcard tools/hooks/$(TOP)_views/*.tcl)

$(eval $(call stamp,$(ECO_BUILD)/views/inputs.md5,$(ECO_VIEWS_INPUTS)))

$(ECO_BUILD)/views/$(TOP).spef: $(ECO_BUILD)/final/$(TOP).odb $(ECO_BUILD)/abstract/$(DESIGN).lef flow/extract.tcl
	$(call extract,$@)

$(ECO_BUILD)/views/$(TOP)_ss.lib: private export VIEW_CORNER := ss
$(ECO_BUILD)/views/$(TOP)_ff.lib: private export VIEW_CORNER := ff
$(ECO_BUILD)/views/$(TOP).lef: $(ECO_BUILD)/views/$(TOP)_ss.lib ;

$(ECO_VIEW_LIBS): $(ECO_BUILD)/views/inputs.md5
	$(call layout_stage,flow/$(TOP)/views.tcl,$(basename $@).log)

# SIGN-OFF
# The levels check reads the tile's release 1.0 run under build/signoff/grind_tile.
eco-signoff: $(ECO_SRC)/patched $(ECO_BUILD)/synth/$(TOP).v $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).png
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(TOP)_eco -j $(SIGNOFF_JOBS)

# OWN CHECKS
# The release's checks with the changed top in place of the released one, working in
# build/checks/eco and writing their reports to build/reports/eco, so that the
# release's reports stay as they are. The four-state reset run takes the patched RTL
# and bench, with the resynthesized netlist and then the changed layout's netlist. The
# scan flush traces the changed netlist's chains, since the scan stage's description
# does not hold the added flops.
ECO_CHECK_BUILD ?= build/checks/eco
ECO_REPORT_DIR ?= build/reports/eco
ECO_CHECK_FOLDERS = CHECK_BUILD=$(ECO_CHECK_BUILD) REPORT_DIR=$(ECO_REPORT_DIR)
ECO_XRESET_RTL = $(call eco_rtl,$(shell grep '^rtl/' $(ECO_SRC)/tb/bench.f)) \
  $(addprefix $(ECO_SRC)/,tb/models/asap7_cells.sv $(SRAM_MODELS))
ECO_XRESET_VARIABLES = XRESET_RTL="$(ECO_XRESET_RTL)" XRESET_BENCH=$(ECO_SRC)/tb/reset_xcheck_tb.sv
ECO_FLAT_VARIABLES = FLAT_TOP_NETLIST=$(ECO_BUILD)/final/$(TOP).v FLAT_TOP_RUN=$(TOP)_eco

.PHONY: eco-own-checks eco-check-xreset eco-check-scan-top eco-check-cells eco-check-pins eco-check-skew eco-check-flat

eco-own-checks: eco-check-xreset eco-check-scan-top eco-check-cells eco-check-pins eco-check-skew eco-check-flat

eco-check-xreset: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory check-xreset $(ECO_CHECK_FOLDERS) $(ECO_XRESET_VARIABLES) \
	  XRESET_DIR=$(ECO_CHECK_BUILD)/xreset_synth XRESET_NETLIST=$(ECO_BUILD)/synth/$(TOP).v
	$(MAKE) --no-print-directory check-xreset $(ECO_CHECK_FOLDERS) $(ECO_XRESET_VARIABLES) \
	  XRESET_DIR=$(ECO_CHECK_BUILD)/xreset_final XRESET_NETLIST=$(ECO_BUILD)/final/$(TOP).v

eco-check-scan-top:
	$(MAKE) --no-print-directory check-scan-top $(ECO_CHECK_FOLDERS) SCAN_TOP_NETLIST=$(ECO_BUILD)/final/$(TOP).v \
	  SCAN_TOP_CHAIN_OPTIONS="--trace --tile-chains $(SCAN_TILE_CHAINS)"

eco-check-cells:
	$(MAKE) --no-print-directory check-cells $(ECO_CHECK_FOLDERS) LEVEL=$(TOP) CELLS_DEF=$(ECO_BUILD)/final/$(TOP).def

eco-check-pins:
	$(MAKE) --no-print-directory check-pins $(ECO_CHECK_FOLDERS) PINS_TOP_DEF=$(ECO_BUILD)/final/$(TOP).def

eco-check-skew:
	$(MAKE) --no-print-directory check-skew $(ECO_CHECK_FOLDERS) $(ECO_FLAT_VARIABLES)

eco-check-flat:
	$(MAKE) --no-print-directory check-flat $(ECO_CHECK_FOLDERS) $(ECO_FLAT_VARIABLES)
