TOP := madrone_fri
TOP_BUILD := build/$(TOP)
TOP_SETTINGS := flow/$(TOP)/settings.tcl
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_RTL := rtl/madrone_pkg.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/axis_skid.sv \
  rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/fri_modular_add.sv rtl/fri_modular_sub.sv \
  rtl/fri_mont_mul.sv rtl/fri_butterfly.sv rtl/fri_ntt_control.sv rtl/fri_loader.sv \
  rtl/fri_output.sv rtl/fri_engine.sv rtl/fri_table.sv rtl/grind_feeder.sv \
  rtl/grind_arbiter.sv rtl/reg_front.sv rtl/reg_core.sv rtl/madrone_fri.sv

# The tile's views come from its placed database until the tile is routed, so the
# top's timing against them is an estimate.
TILE_ABSTRACT_STAGE ?= place
TILE_ABSTRACT_DB := $(TILE_BUILD)/$(TILE_ABSTRACT_STAGE)/$(DESIGN).odb
TILE_FUNC_SDC := constraints/$(DESIGN).func.sdc
TILE_LIBS := $(foreach corner,ss tt ff,$(TOP_BUILD)/abstract/$(DESIGN)_$(corner).lib)
TILE_VIEWS := $(TOP_BUILD)/abstract/$(DESIGN).lef $(TILE_LIBS)

# Every top stage runs with the top's settings. The variables are private, so that a
# tile stage that make builds on the way keeps the tile's own.
TOP_TARGETS := $(TILE_LIBS) $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/floorplan/$(TOP).odb $(TOP_BUILD)/scan/$(TOP).odb \
  $(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/place/$(TOP).png
$(TOP_TARGETS): private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(TOP_TARGETS): private export BUILD_DIR := $(TOP_BUILD)
$(TOP_TARGETS): private export FUNC_SDC := $(TOP_FUNC_SDC)
$(TOP_TARGETS): private export SHIFT_SDC := $(TOP_SHIFT_SDC)

TOP_HOOKS := $(wildcard $(foreach stage,floorplan scan place,tools/hooks/$(stage)_start.tcl \
  tools/hooks/$(stage)_end.tcl) tools/hooks/$(TOP)/*.tcl)
TOP_COMMON := flow/common.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC) $(TOP_HOOKS)
TOP_ABSTRACT_INPUTS := $(TILE_ABSTRACT_DB) flow/$(TOP)/abstract.tcl flow/common.tcl $(TOP_SETTINGS) $(TILE_FUNC_SDC)
TOP_SYNTH_INPUTS := $(TOP_RTL) tools/synth.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC) $(TILE_VIEWS)
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth/$(TOP).v $(TOP_COMMON) $(TILE_VIEWS) \
  $(addprefix flow/$(TOP)/,floorplan.tcl macros.tcl power.tcl pins.tcl regions.tcl)
TOP_SCAN_INPUTS := $(TOP_BUILD)/floorplan/$(TOP).odb flow/$(TOP)/scan.tcl $(TOP_COMMON)
TOP_PLACE_INPUTS := $(TOP_BUILD)/scan/$(TOP).odb flow/$(TOP)/place.tcl $(TOP_COMMON)

$(eval $(call stamp,$(TOP_BUILD)/abstract/inputs.md5,$(TOP_ABSTRACT_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/synth/inputs.md5,$(TOP_SYNTH_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/floorplan/inputs.md5,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/scan/inputs.md5,$(TOP_SCAN_INPUTS)))
$(eval $(call stamp,$(TOP_BUILD)/place/inputs.md5,$(TOP_PLACE_INPUTS)))

.PHONY: top-abstract top-synth top-floorplan top-scan top-place top-check-floorplan

top-abstract: $(TILE_VIEWS)
top-synth: $(TOP_BUILD)/synth/$(TOP).v
top-floorplan: $(TOP_BUILD)/floorplan/$(TOP).odb
top-scan: $(TOP_BUILD)/scan/$(TOP).odb
top-place: $(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/place/$(TOP).png

# TILE ABSTRACT
# One session for each corner. The slow session also writes the LEF. Sign-off times
# the typical corner too, so the tile gets a typical view beside SS and FF.
$(foreach corner,ss tt ff,$(eval $(TOP_BUILD)/abstract/$(DESIGN)_$(corner).lib: private export ABSTRACT_CORNER := $(corner)))
$(TILE_LIBS): private export TILE_DB := $(TILE_ABSTRACT_DB)
$(TILE_LIBS): private export TILE_SDC := $(TILE_FUNC_SDC)

$(TOP_BUILD)/abstract/$(DESIGN).lef: $(TOP_BUILD)/abstract/$(DESIGN)_ss.lib

$(TILE_LIBS): $(TOP_BUILD)/abstract/inputs.md5
	$(call layout_stage,flow/$(TOP)/abstract.tcl,$(basename $@).log)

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

# CHECKS
top-check-floorplan: $(TOP_BUILD)/place/$(TOP).odb
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/place/$(TOP).def \
	  --settings $(TOP_SETTINGS) --chains $(TOP_BUILD)/scan/$(TOP).chains \
	  --lef $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(TOP_BUILD)/abstract/$(DESIGN).lef
