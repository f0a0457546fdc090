TOP := madrone_fri
TOP_BUILD := build/$(TOP)
TOP_SETTINGS := flow/$(TOP)/settings.tcl
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_RTL := rtl/madrone_pkg.sv rtl/reset_sync.sv rtl/port_open.sv rtl/sync_bit.sv rtl/axis_skid.sv \
  rtl/axis_ready_slice.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/fri_modular_add.sv \
  rtl/fri_modular_sub.sv rtl/fri_mont_mul.sv rtl/fri_butterfly.sv rtl/fri_ntt_control.sv \
  rtl/fri_loader.sv rtl/fri_output.sv rtl/fri_engine.sv rtl/fri_table.sv rtl/grind_feeder.sv \
  rtl/grind_arbiter.sv rtl/reg_front.sv rtl/reg_core.sv rtl/madrone_fri.sv

# The top's clock tree is balanced against the insertion delay of the tile's own
# tree, so the routed top takes its views from the routed tile. Where the tile is not
# routed yet, as in a fresh checkout's landing test, the views come from its placed
# database and the top's timing against them is an estimate. Every target takes the
# same views while the routed tile exists, so that runs of different targets do not
# rebuild the top over each other's.
TOP_ROUTED_GOALS := top-cts top-route top-eco top-final top-signoff top-quick top-views handoff check-abstract \
  top-spare-trial top-trial-signoff
TILE_ABSTRACT_STAGE ?= $(if $(or $(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)),\
  $(wildcard $(TILE_BUILD)/final/$(DESIGN).odb)),final,place)
TILE_ABSTRACT_DB := $(TILE_BUILD)/$(TILE_ABSTRACT_STAGE)/$(DESIGN).odb
TILE_FUNC_SDC := constraints/$(DESIGN).func.sdc
TILE_LIBS := $(foreach corner,ss tt ff,$(TOP_BUILD)/abstract/$(DESIGN)_$(corner).lib)
TILE_VIEWS := $(TOP_BUILD)/abstract/$(DESIGN).lef $(TILE_LIBS)

# Every top stage runs with the top's settings. The variables are private, so that a
# tile stage that make builds on the way keeps the tile's own.
TOP_TARGETS := $(TILE_LIBS) $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/floorplan/$(TOP).odb $(TOP_BUILD)/scan/$(TOP).odb \
  $(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/place/$(TOP).png $(TOP_BUILD)/cts/$(TOP).odb \
  $(TOP_BUILD)/route/$(TOP).odb $(TOP_BUILD)/eco/$(TOP).odb $(TOP_BUILD)/final/$(TOP).odb \
  $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).png
$(TOP_TARGETS): private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(TOP_TARGETS): private export BUILD_DIR := $(TOP_BUILD)
$(TOP_TARGETS): private export FUNC_SDC := $(TOP_FUNC_SDC)
$(TOP_TARGETS): private export SHIFT_SDC := $(TOP_SHIFT_SDC)

TOP_HOOKS := $(wildcard $(foreach stage,floorplan scan place,tools/hooks/$(stage)_start.tcl \
  tools/hooks/$(stage)_end.tcl) tools/hooks/$(TOP)/*.tcl)
TOP_COMMON := flow/common.tcl $(TOP_SETTINGS) flow/$(TOP)/channel.tcl $(TOP_FUNC_SDC) $(TOP_HOOKS)
TILE_ABSTRACT_SPEF := $(if $(filter final,$(TILE_ABSTRACT_STAGE)),$(TILE_BUILD)/views/$(DESIGN).spef)
TOP_ABSTRACT_INPUTS := $(TILE_ABSTRACT_DB) $(TILE_ABSTRACT_SPEF) flow/$(TOP)/abstract.tcl flow/common.tcl \
  $(TOP_SETTINGS) $(TILE_FUNC_SDC)
TOP_SYNTH_INPUTS := $(TOP_RTL) tools/synth.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC) $(TILE_VIEWS)
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth/$(TOP).v $(TOP_COMMON) $(TILE_VIEWS) \
  $(addprefix flow/$(TOP)/,floorplan.tcl macros.tcl power.tcl pins.tcl regions.tcl)
TOP_SCAN_INPUTS := $(TOP_BUILD)/floorplan/$(TOP).odb flow/$(TOP)/scan.tcl $(TOP_COMMON)
TOP_PLACE_INPUTS := $(TOP_BUILD)/scan/$(TOP).odb flow/$(TOP)/place.tcl flow/spares.tcl flow/spares.py $(TOP_COMMON)
TOP_CORNER_COMMON := $(TOP_COMMON) flow/corners.tcl flow/clocks.tcl flow/$(TOP)/reports.tcl flow/$(TOP)/budgets.tcl
TOP_CTS_INPUTS := $(TOP_BUILD)/place/$(TOP).odb flow/$(TOP)/cts.tcl $(TOP_CORNER_COMMON)
TOP_ROUTE_INPUTS := $(TOP_BUILD)/cts/$(TOP).odb flow/$(TOP)/route.tcl $(TOP_CORNER_COMMON)
TOP_ECO_INPUTS := $(TOP_BUILD)/route/$(TOP).odb flow/$(TOP)/eco.tcl $(TOP_CORNER_COMMON)
TOP_FINAL_INPUTS := $(TOP_BUILD)/eco/$(TOP).odb flow/$(TOP)/finish.tcl $(TOP_CORNER_COMMON)

$(eval $(call stamp,$(TOP_BUILD)/abstract/inputs.md5,$(TOP_ABSTRACT_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/synth/inputs.md5,$(TOP_SYNTH_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/floorplan/inputs.md5,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/scan/inputs.md5,$(TOP_SCAN_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/place/inputs.md5,$(TOP_PLACE_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/cts/inputs.md5,$(TOP_CTS_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/route/inputs.md5,$(TOP_ROUTE_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/eco/inputs.md5,$(TOP_ECO_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/final/inputs.md5,$(TOP_FINAL_INPUTS)))

.PHONY: top-abstract top-synth top-floorplan top-scan top-place top-check-floorplan
.PHONY: top-cts top-route top-eco top-final top-signoff top-quick

top-abstract: $(TILE_VIEWS)
top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/floorplan/$(TOP).odb
top-scan: $(TOP_BUILD)/scan/$(TOP).odb
top-place: $(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/place/$(TOP).png
top-cts: $(TOP_BUILD)/cts/$(TOP).odb
top-route: $(TOP_BUILD)/route/$(TOP).odb
top-eco: $(TOP_BUILD)/eco/$(TOP).odb
top-final: $(TOP_BUILD)/final/$(TOP).gds $(TOP_BUILD)/final/$(TOP).png

# TILE ABSTRACT
# One session for each corner. The slow session also writes the LEF. Sign-off times
# the typical corner too, so the tile gets a typical view beside SS and FF.
$(foreach corner,ss tt ff,$(eval $(TOP_BUILD)/abstract/$(DESIGN)_$(corner).lib: private export ABSTRACT_CORNER := $(corner)))
$(TILE_LIBS): private export TILE_DB := $(TILE_ABSTRACT_DB)
$(TILE_LIBS): private export TILE_SDC := $(TILE_FUNC_SDC)
$(TILE_LIBS): private export TILE_ABSTRACT_STAGE := $(TILE_ABSTRACT_STAGE)
$(TILE_LIBS): private export TILE_SPEF := $(TILE_ABSTRACT_SPEF)

$(TOP_BUILD)/abstract/$(DESIGN).lef: $(TOP_BUILD)/abstract/$(DESIGN)_ss.lib

$(TILE_LIBS): $(TOP_BUILD)/abstract/inputs.md5
	$(call layout_stage,flow/$(TOP)/abstract.tcl,$(basename $@).log)

# Every top stage reads the tile abstract, so in make signoff they all wait for the
# tile's release stamp.
ifneq ($(TILE_GATE),)
$(TILE_LIBS): | $(TILE_RELEASED_STAMP)
endif

# TOP STAGES
$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.md5
	$(call synthesize,$(TOP_BUILD)/synth,$(TOP_FUNC_SDC),$(TOP_RTL))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/inputs.md5
	$(call layout_stage,flow/$(TOP)/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log)
	@grep -E "^(own cells|outline):" $(TOP_BUILD)/floorplan/floorplan.log

$(TOP_BUILD)/scan/$(TOP).odb: $(TOP_BUILD)/scan/inputs.md5
	$(call layout_stage,flow/$(TOP)/scan.tcl,$(TOP_BUILD)/scan/scan.log)
	@grep -E "^scan (swap|stitch):" $(TOP_BUILD)/scan/scan.log

$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/place/inputs.md5
	$(call layout_stage,flow/$(TOP)/place.tcl,$(TOP_BUILD)/place/place.log)
	@cat $(TOP_BUILD)/place/summary.rpt

$(TOP_BUILD)/place/$(TOP).png: $(TOP_BUILD)/place/$(TOP).odb flow/$(TOP)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place openroad -no_init -exit flow/$(TOP)/image.tcl \
	  > $(TOP_BUILD)/place/image.log 2>&1 || { tail -20 $(TOP_BUILD)/place/image.log; exit 1; }

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_BUILD)/cts/inputs.md5
	$(call layout_stage,flow/$(TOP)/cts.tcl,$(TOP_BUILD)/cts/cts.log)
	@cat $(TOP_BUILD)/cts/summary.rpt

$(TOP_BUILD)/route/$(TOP).odb: $(TOP_BUILD)/route/inputs.md5
	$(call layout_stage,flow/$(TOP)/route.tcl,$(TOP_BUILD)/route/route.log)
	@cat $(TOP_BUILD)/route/summary.rpt

$(TOP_BUILD)/eco/$(TOP).odb: $(TOP_BUILD)/eco/inputs.md5
	$(call layout_stage,flow/$(TOP)/eco.tcl,$(TOP_BUILD)/eco/eco.log)
	@grep -E "^(before ECO|after ECO|ECO)" $(TOP_BUILD)/eco/eco.log

$(TOP_BUILD)/final/$(TOP).odb: $(TOP_BUILD)/final/inputs.md5
	$(call layout_stage,flow/$(TOP)/finish.tcl,$(TOP_BUILD)/final/finish.log)
	@cat $(TOP_BUILD)/final/summary.rpt

# The tiles and the kit's cells keep their own layout, merged by KLayout. The kit has
# no layout of the fakeram macros, so they stay empty cells.
$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/$(TOP).odb flow/$(TOP)/gds.py $(TILE_BUILD)/final/$(DESIGN).gds
	$(PYTHON_EXE) flow/$(TOP)/gds.py > $(TOP_BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final/gds.log; exit 1; }
	@cat $(TOP_BUILD)/final/gds.log

$(TOP_BUILD)/final/$(TOP).png: $(TOP_BUILD)/final/$(TOP).odb flow/$(TOP)/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final openroad -no_init -exit flow/$(TOP)/image.tcl \
	  > $(TOP_BUILD)/final/image.log 2>&1 || { tail -20 $(TOP_BUILD)/final/image.log; exit 1; }

# TOP VIEWS
# One session for each corner. The slow session also writes the abstract. The views of
# a layout come from its build folder, which holds its final database and the tile
# abstract that it was built with.
top_view_libs = $(1)/views/$(TOP)_ss.lib $(1)/views/$(TOP)_ff.lib
top_views_inputs = $(1)/final/$(TOP).odb $(1)/views/$(TOP).spef flow/$(TOP)/views.tcl \
  $(TOP_CORNER_COMMON) $(addprefix $(1)/abstract/$(DESIGN),.lef _ss.lib _ff.lib) $(wildcard tools/hooks/$(TOP)_views/*.tcl)

# $(call top_views,build_folder)
define top_views
$(1)/views/$(TOP)_ss.lib: private export VIEW_CORNER := ss
$(1)/views/$(TOP)_ff.lib: private export VIEW_CORNER := ff
$(call top_view_libs,$(1)): private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(call top_view_libs,$(1)): private export BUILD_DIR := $(1)
$(call top_view_libs,$(1)): private export FUNC_SDC := $(TOP_FUNC_SDC)
$(call top_view_libs,$(1)): private export SHIFT_SDC := $(TOP_SHIFT_SDC)

$(1)/views/$(TOP).lef: $(1)/views/$(TOP)_ss.lib

# The top is extracted as the tile is, with the tile's abstract.
$(1)/views/$(TOP).spef: private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(1)/views/$(TOP).spef: private export BUILD_DIR := $(1)
$(1)/views/$(TOP).spef: $(1)/final/$(TOP).odb $(1)/abstract/$(DESIGN).lef flow/extract.tcl
	$$(call extract,$$@)

$(call top_view_libs,$(1)): $(1)/views/inputs.md5
	$$(call layout_stage,flow/$(TOP)/views.tcl,$$(basename $$@).log)
endef

$(eval $(call stamp,$(TOP_BUILD)/views/inputs.md5,$(call top_views_inputs,$(TOP_BUILD))))
$(eval $(call top_views,$(TOP_BUILD)))

.PHONY: top-views

top-views: $(TOP_BUILD)/views/$(TOP).lef $(call top_view_libs,$(TOP_BUILD))

# EQUIVALENCE
# The final netlist against the RTL, with the tiles and SRAMs as boxes. The hints of
# synthesis carry the clock gates that it inferred. The checker runs in its own folder
# and refuses links, so the tile's view is named by its real path.
TOP_EQUIVALENCE_LIBS := $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

.PHONY: top-equivalence

top-equivalence: private DESIGN := $(TOP)
top-equivalence: private SLOW_LIBS = $(TOP_EQUIVALENCE_LIBS) $(realpath $(firstword $(TILE_LIBS)))
top-equivalence: $(TOP_BUILD)/final/$(TOP).odb
	$(call equivalence,$(TOP_BUILD)/equivalence,$(TOP_BUILD)/final/$(TOP).v,$(TOP_BUILD)/synth/hints,$(TOP_RTL),$(EQUIVALENCE_JOBS)/$(TOP).yaml)

# SIGN-OFF
# The whole run needs the tile's own whole run under build/signoff/grind_tile, which
# its levels check reads. The quick run times the layout alone.
SIGNOFF_DIR := build/signoff
SIGNOFF_OPTIONS ?=

top-signoff: $(TOP_BUILD)/final/$(TOP).gds
	signoff run signoff/$(TOP).toml $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(TOP) -j $(SIGNOFF_JOBS)

top-quick: $(TOP_BUILD)/final/$(TOP).gds
	signoff run signoff/$(TOP).toml --only slack,electrical,clocks --out $(SIGNOFF_DIR)/$(TOP)_quick -j $(SIGNOFF_JOBS)

# SPARE TRIAL
# As the tile's, on a scratch copy of the top's final database. The trial's GDS takes
# the tile's final layout.
TOP_TRIAL := $(TOP_BUILD)/trial
.PHONY: top-spare-trial top-trial-signoff

top-spare-trial: $(TOP_TRIAL)/$(TOP).gds

$(TOP_TRIAL)/$(TOP).odb: private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(TOP_TRIAL)/$(TOP).odb: private export BUILD_DIR := $(TOP_BUILD)
$(TOP_TRIAL)/$(TOP).odb: private export FUNC_SDC := $(TOP_FUNC_SDC)
$(TOP_TRIAL)/$(TOP).odb: private export SHIFT_SDC := $(TOP_SHIFT_SDC)
$(TOP_TRIAL)/$(TOP).odb: $(TOP_BUILD)/final/$(TOP).odb flow/spare_trial.tcl flow/spare_edit.tcl flow/$(TOP)/trial.tcl \
    $(TOP_CORNER_COMMON) $(wildcard tools/hooks/$(TOP)_trial/*.tcl)
	rm -rf $(TOP_TRIAL) && mkdir -p $(TOP_TRIAL)
	cp $< $(TOP_TRIAL)/start.odb
	$(call layout_stage,flow/spare_trial.tcl,$(TOP_TRIAL)/trial.log)
	@grep "^spare trial:" $(TOP_TRIAL)/trial.log

$(TOP_TRIAL)/$(TOP).gds: $(TOP_TRIAL)/$(TOP).odb flow/$(TOP)/gds.py $(TILE_BUILD)/final/$(DESIGN).gds
	GDS_DIR=$(TOP_TRIAL) $(PYTHON_EXE) flow/$(TOP)/gds.py > $(TOP_TRIAL)/gds.log 2>&1 \
	  || { tail -20 $(TOP_TRIAL)/gds.log; exit 1; }
	@cat $(TOP_TRIAL)/gds.log

top-trial-signoff: top-spare-trial
	signoff run signoff/$(TOP)_trial.toml $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(TOP)_trial -j $(SIGNOFF_JOBS)

# CHECKS
top-check-floorplan: $(TOP_BUILD)/place/$(TOP).odb
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/place/$(TOP).def \
	  --settings $(TOP_SETTINGS) --chains $(TOP_BUILD)/place/$(TOP).chains \
	  --lef $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(TOP_BUILD)/abstract/$(DESIGN).lef

# PORT CORRELATION
# The 20 worst port paths of a sign-off run of the top, hold at FF and setup at SS,
# beside the router's slack on the same layout and sign-off's own parasitics: read with
# one reference register for both corners, as the flow read them up to release 2.3,
# and with each corner's budgets, as it reads them now. CORRELATION_RUN and
# CORRELATION_DB name another run and its layout.
CORRELATION_RUN ?= $(SIGNOFF_DIR)/$(TOP)
CORRELATION_DB ?= $(TOP_BUILD)/final/$(TOP).odb
CORRELATION_DIR ?= build/checks/correlation
CORRELATION_LABEL ?= $(CORRELATION_RUN)
CORRELATION_METHODS := shared corner
CORRELATION_SLACKS := $(foreach method,$(CORRELATION_METHODS),$(CORRELATION_DIR)/$(method).tsv)
.PHONY: port-correlation

$(foreach method,$(CORRELATION_METHODS),$(eval $(CORRELATION_DIR)/$(method).tsv: private export CORRELATION_METHOD := $(method)))
$(CORRELATION_SLACKS): private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(CORRELATION_SLACKS): private export BUILD_DIR := $(TOP_BUILD)
$(CORRELATION_SLACKS): private export FUNC_SDC := $(TOP_FUNC_SDC)
$(CORRELATION_SLACKS): private export CORRELATION_DB := $(CORRELATION_DB)
$(CORRELATION_SLACKS): private export CORRELATION_SPEF_DIR := $(CORRELATION_RUN)/parasitics
$(CORRELATION_SLACKS): private export CORRELATION_PATHS := $(CORRELATION_DIR)/paths.tsv
$(CORRELATION_SLACKS): private export CORRELATION_OUT = $@

$(CORRELATION_DIR)/paths.tsv: FORCE
	mkdir -p $(@D)
	python3 scripts/port_correlation.py paths $(CORRELATION_RUN) --out $@

$(CORRELATION_SLACKS): $(CORRELATION_DIR)/paths.tsv
	$(call layout_stage,scripts/port_correlation.tcl,$(basename $@).log)

port-correlation: $(CORRELATION_SLACKS)
	mkdir -p $(REPORT_DIR)
	python3 scripts/port_correlation.py table $(CORRELATION_RUN) --flow "shared=$(CORRELATION_DIR)/shared.tsv" \
	  --flow "per corner=$(CORRELATION_DIR)/corner.tsv" --title "make port-correlation: $(TOP) port paths, $(CORRELATION_LABEL), $(RUN_LABEL)" \
	  --out $(REPORT_DIR)/port_correlation.rpt
