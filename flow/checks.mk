# OWN CHECKS

CHECK_BUILD ?= build/checks
REPORT_DIR ?= build/reports
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
TILE_ABSTRACT_LEF := build/madrone_fri/abstract/grind_tile.lef

.PHONY: own-checks check-xreset check-scan-tile check-scan-top check-cells check-pins \
  check-skew check-skew-tile check-flat check-handoff-sdc check-handoff-model check-abstract check-abstract-tile \
  check-spares-tile check-spares-top check-spares-metal check-masks check-tests

# The checks of the hand-off run with those of the top layout that it delivers.
HANDOFF_CHECKS := check-handoff-sdc check-handoff-model

own-checks: check-xreset check-scan-tile check-scan-top check-cells-grind_tile check-cells-madrone_fri \
  check-pins check-skew check-flat check-abstract check-abstract-tile check-spares-tile check-spares-top \
  $(HANDOFF_CHECKS)

check-cells-%:
	$(MAKE) --no-print-directory check-cells LEVEL=$*

# The commit and day of a check run, for the header line of its report.
RUN_LABEL = commit $(shell git describe --always --dirty), $(shell date -u +%Y-%m-%d)

# The latest layout of a level: routed when it exists, else placed.
# $(call latest_layout,level,extension)
latest_layout = $(firstword $(wildcard build/$(1)/final/$(1).$(2)) build/$(1)/place/$(1).$(2))

# $(call verdict,log,line)
define verdict
@grep -qx '$(2)' $(1) || { echo "no '$(2)' in $(1)"; tail -5 $(1); exit 1; }
@echo "$(2) ($(1))"
endef

# KIT CELL MODELS
# The kit models only its RVT cells. A run-time copy gives every model under the LVT
# and SLVT names too; the primitives are guarded, so the three copies can coexist.
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_VERILOG)/empty.v
CELL_MODELS := $(CHECK_BUILD)/cells/asap7_cells.v

$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS); done > $@

# FOUR-STATE RESET RUN
# Power-up from an unknown state with both resets at their minimum lengths, on the RTL
# and, once it exists, on the synthesized top with the latest tile netlist.
XRESET_DIR := $(CHECK_BUILD)/xreset
XRESET_RTL ?= $(shell grep '^rtl/' tb/bench.f) tb/models/asap7_cells.sv $(SRAM_MODELS)
XRESET_NETLIST ?= $(wildcard build/madrone_fri/synth/madrone_fri.v)
XRESET_TILE_NETLIST ?= $(firstword $(wildcard build/grind_tile/final/grind_tile.v \
  build/grind_tile/place/grind_tile.v build/grind_tile/synth/grind_tile.v))

check-xreset: $(if $(XRESET_NETLIST),$(CELL_MODELS))
	@mkdir -p $(XRESET_DIR)
	printf '%s\n' $(XRESET_RTL) tb/reset_xcheck_tb.sv > $(XRESET_DIR)/rtl.f
	$(call simulate,$(XRESET_DIR)/rtl.log,$(XRESET_DIR)/rtl.f,reset_xcheck_tb,)
	$(call verdict,$(XRESET_DIR)/rtl.log,RESET XCHECK PASS)
ifneq ($(XRESET_NETLIST),)
	printf '%s\n' $(CELL_MODELS) $(XRESET_NETLIST) $(XRESET_TILE_NETLIST) $(SRAM_MODELS) \
	  tb/reset_xcheck_tb.sv > $(XRESET_DIR)/netlist.f
	$(call simulate,$(XRESET_DIR)/netlist.log,$(XRESET_DIR)/netlist.f,reset_xcheck_tb,$(NETLIST_SIM_OPTIONS))
	$(call verdict,$(XRESET_DIR)/netlist.log,RESET XCHECK PASS)
else
	@echo "four-state reset run: no synthesized top yet, RTL only"
endif

# SCAN FLUSH
# The top's column chains run through four tiles, so their lengths come from the tile's
# chain description. A netlist that was changed after its scan stage has no description
# of its own, and SCAN_TOP_CHAIN_OPTIONS="--trace --tile-chains ..." traces its chains
# in the netlist, through the tiles' described chains. The descriptions are the
# placement stage's, because that stage splices the spare flops into the chains.
SCAN_TILE_NETLIST ?= $(call latest_layout,grind_tile,v)
SCAN_TILE_CHAINS ?= build/grind_tile/place/grind_tile.chains
SCAN_TOP_NETLIST ?= $(call latest_layout,madrone_fri,v)
SCAN_TOP_CHAINS ?= build/madrone_fri/place/madrone_fri.chains
SCAN_TOP_CHAIN_OPTIONS ?= --chains $(SCAN_TOP_CHAINS) --tile-chains $(SCAN_TILE_CHAINS) --tile-rows 4

# $(call scan_flush,top,netlist,other_files,chain_options)
define scan_flush
@mkdir -p $(CHECK_BUILD)/scan_$(1)
python3 scripts/scan_flush.py --netlist $(2) --top $(1) $(4) --out $(CHECK_BUILD)/scan_$(1)/scan_flush_dut.sv
printf '%s\n' $(CELL_MODELS) $(2) $(3) $(CHECK_BUILD)/scan_$(1)/scan_flush_dut.sv tb/scan_flush_tb.sv \
  > $(CHECK_BUILD)/scan_$(1)/files.f
$(call simulate,$(CHECK_BUILD)/scan_$(1)/sim.log,$(CHECK_BUILD)/scan_$(1)/files.f,scan_flush_tb,$(NETLIST_SIM_OPTIONS))
@grep -E '^chain [0-9]+:' $(CHECK_BUILD)/scan_$(1)/sim.log
$(call verdict,$(CHECK_BUILD)/scan_$(1)/sim.log,SCAN FLUSH PASS)
endef

check-scan-tile: $(CELL_MODELS)
	$(call scan_flush,grind_tile,$(SCAN_TILE_NETLIST),,--chains $(SCAN_TILE_CHAINS))

check-scan-top: $(CELL_MODELS)
	$(call scan_flush,madrone_fri,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST) $(SRAM_MODELS),$(SCAN_TOP_CHAIN_OPTIONS))

# UTILIZATION, HOLD BUFFERS AND VT MIX
# The hold-buffer limit is the tile's. At the top the share is only reported.
LEVEL ?= grind_tile
CELLS_DEF ?= $(call latest_layout,$(LEVEL),def)
CELLS_LEFS = $(CELL_LEFS) $(if $(filter madrone_fri,$(LEVEL)),$(SRAM_LEFS) $(TILE_ABSTRACT_LEF))

check-cells:
	python3 scripts/check_cells.py --def $(CELLS_DEF) --lef $(CELLS_LEFS) \
	  $(if $(filter grind_tile,$(LEVEL)),--hold-limit 0.08) --slvt-limit 0.25 \
	  --report $(REPORT_DIR)/cells_$(LEVEL).rpt

# PIN OFFSETS
PINS_TILE_DEF ?= $(call latest_layout,grind_tile,def)
PINS_TOP_DEF ?= $(firstword $(wildcard build/madrone_fri/final/madrone_fri.def build/madrone_fri/place/madrone_fri.def))

check-pins:
	python3 scripts/check_pins.py --tile-def $(PINS_TILE_DEF) $(if $(PINS_TOP_DEF),--top-def $(PINS_TOP_DEF)) \
	  --channel-limit 10 --run "$(RUN_LABEL)" --report $(REPORT_DIR)/pin_offsets.rpt

# SPARE CELLS
# The placed checks of both levels hold the spares too. Here the same rules read each
# level's final layout, whose clock trees and hold buffers stand between the spare
# flops and their ports.
SPARES_TILE_DEF ?= build/grind_tile/final/grind_tile.def
SPARES_TILE_CHAINS ?= build/grind_tile/place/grind_tile.chains
SPARES_TOP_DEF ?= build/madrone_fri/final/madrone_fri.def
SPARES_TOP_CHAINS ?= build/madrone_fri/place/madrone_fri.chains

check-spares-tile:
	python3 scripts/check_spares.py --def $(SPARES_TILE_DEF) --settings flow/grind_tile/settings.tcl \
	  --chains $(SPARES_TILE_CHAINS) --lef $(CELL_LEFS)

check-spares-top:
	python3 scripts/check_spares.py --def $(SPARES_TOP_DEF) --settings flow/madrone_fri/settings.tcl \
	  --chains $(SPARES_TOP_CHAINS) --lef $(CELL_LEFS) $(SRAM_LEFS) $(TILE_ABSTRACT_LEF)

# A metal-only change of the top keeps its settings and chains. The spares that it took
# leave the ties and drive loads, and the reach counts the rest. The change's final DEF
# and its list of used spares must be given.
check-spares-metal:
	@test -n "$(SPARES_METAL_DEF)" -a -n "$(SPARES_METAL_USED)" \
	  || { echo "check-spares-metal needs SPARES_METAL_DEF (the change's final DEF) and SPARES_METAL_USED (its used spares)"; exit 1; }
	python3 scripts/check_spares.py --def $(SPARES_METAL_DEF) --used $(SPARES_METAL_USED) \
	  --settings flow/madrone_fri/settings.tcl --chains $(SPARES_TOP_CHAINS) \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) $(TILE_ABSTRACT_LEF)

# MASK COMPARISON
# A metal-only revision may differ from the GDS that it changed on the metal and via
# layers alone. The report lists every layer of both files and names the masks that
# changed. Both files must be given.
check-masks:
	@test -n "$(MASKS_OLD_GDS)" -a -n "$(MASKS_NEW_GDS)" \
	  || { echo "check-masks needs MASKS_OLD_GDS (the released GDS) and MASKS_NEW_GDS (the revision's)"; exit 1; }
	$(PYTHON_EXE) scripts/mask_compare.py $(MASKS_OLD_GDS) $(MASKS_NEW_GDS) --threads 4 \
	  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --title "$(TOP) masks, $(MASKS_OLD_GDS) against $(MASKS_NEW_GDS), $(RUN_LABEL)" \
	  --report $(REPORT_DIR)/mask_compare.rpt

# ABSTRACT PINS
# A drop-in replacement keeps the released outline and every pin's layer and shape.
ABSTRACT_LEF ?= $(TOP_BUILD)/views/$(TOP).lef

check-abstract: $(ABSTRACT_LEF)
	python3 scripts/lef_pins.py compare --table flow/$(TOP)/abstract_pins.txt --lef $< \
	  --out $(REPORT_DIR)/abstract_pins.rpt

check-abstract-tile: $(TILE_BUILD)/views/$(DESIGN).lef
	python3 scripts/lef_pins.py compare --level $(DESIGN) --table flow/$(DESIGN)/abstract_pins.txt --lef $< \
	  --out $(REPORT_DIR)/abstract_pins_tile.rpt

# FLAT TIMING
# The routed top with every tile instance linked to the tile's final netlist, each level
# annotated with the parasitics that the sign-off run extracted from it, one session a
# corner. The flat run takes the top's plain functional constraints, whose port budgets
# name the top register that the hand-off chose. From the committed constraints the
# reference would be the register nearest the mean arrival of every flop, the tiles'
# flops too, which lie earlier than the top's. On the release 2.1 layouts the input
# ports' hold then read up to 5.7 ps short at FF, where sign-off meets it.
FLAT_DIR := $(CHECK_BUILD)/flat
FLAT_SPEF_ROOT ?= build/signoff
FLAT_TILE_NETLIST ?= build/grind_tile/final/grind_tile.v
FLAT_TOP_NETLIST ?= build/madrone_fri/final/madrone_fri.v
FLAT_TOP_SDC ?= build/madrone_fri/handoff/madrone_fri.func.sdc
FLAT_TOP_RUN ?= madrone_fri
flat_spef = $(FLAT_SPEF_ROOT)/$(1)/parasitics/$(2).spef

# $(call cell_libs,SS|FF)
cell_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Each run writes its table beside the run target. The tables are judged even where a
# run fails, because the router also fails a run on the negative slack that the report
# must show; the target fails then all the same.
$(FLAT_DIR)/%_SS.run: export FLAT_CORNER := SS
$(FLAT_DIR)/%_FF.run: export FLAT_CORNER := FF
$(FLAT_DIR)/paths_SS.run: export FLAT_CHECKS := max min
$(FLAT_DIR)/paths_FF.run: export FLAT_CHECKS := min
$(FLAT_DIR)/skew_%.run: FLAT_SCRIPT := scripts/clock_skew.tcl
$(FLAT_DIR)/paths_%.run: FLAT_SCRIPT := scripts/flat_timing.tcl
$(FLAT_DIR)/%.run: export FLAT_LIBS = $(call cell_libs,$(FLAT_CORNER)) $(SRAM_LIBS)
$(FLAT_DIR)/%.run: export FLAT_NETLISTS := $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)
$(FLAT_DIR)/%.run: export FLAT_TOP := madrone_fri
$(FLAT_DIR)/%.run: export FLAT_SDC := $(FLAT_TOP_SDC)
$(FLAT_DIR)/%.run: export FLAT_SPEF = $(call flat_spef,$(FLAT_TOP_RUN),$(FLAT_CORNER))
$(FLAT_DIR)/%.run: export FLAT_BLOCK_SPEFS = grind_tile $(call flat_spef,grind_tile,$(FLAT_CORNER))
$(FLAT_DIR)/%.run: export FLAT_CLOCK := clk

$(CHECK_BUILD)/%.run: export FLAT_OUT = $(@:.run=.txt)
$(CHECK_BUILD)/%.run: LAYOUT_THREADS := 4

$(foreach run,skew paths,$(foreach corner,SS FF,$(FLAT_DIR)/$(run)_$(corner).run)): $(FLAT_TOP_SDC)

$(CHECK_BUILD)/%.run: FORCE
	@rm -f $(@:.run=.txt)
	$(call layout_stage,$(FLAT_SCRIPT),$(@:.run=.log))

# $(call judge,run_targets,report_command)
define judge
@status=0; \
$(MAKE) --no-print-directory -k $(1) || status=1; \
$(2) || status=1; \
exit $$status
endef

check-skew:
	$(call judge,$(FLAT_DIR)/skew_SS.run $(FLAT_DIR)/skew_FF.run,python3 scripts/flat_report.py skew \
	  --tables $(FLAT_DIR)/skew_SS.txt $(FLAT_DIR)/skew_FF.txt --limit 100 --aim 30 --report $(REPORT_DIR)/clock_skew.rpt)

check-flat:
	$(call judge,$(FLAT_DIR)/paths_SS.run $(FLAT_DIR)/paths_FF.run,python3 scripts/flat_report.py paths \
	  --tables $(FLAT_DIR)/paths_SS.txt $(FLAT_DIR)/paths_FF.txt --expect SS:max SS:min FF:min \
	  --run "$(RUN_LABEL)" --tile-report $(REPORT_DIR)/flat_tile_to_tile.rpt --report $(REPORT_DIR)/flat_top_to_tile.rpt)

# Skew inside the tile alone: the routed tile with its extracted wires when it exists,
# else the clock tree or placed database with wires estimated from the placement.
TILE_SKEW_RUN := $(CHECK_BUILD)/skew_tile/skew_SS.run
SKEW_TILE_NETLIST ?= $(wildcard build/grind_tile/final/grind_tile.v)
SKEW_TILE_SPEF ?= $(firstword $(wildcard $(call flat_spef,grind_tile,SS) build/grind_tile/eco/grind_tile.spef))
SKEW_TILE_SDC ?= constraints/grind_tile.func.sdc
SKEW_TILE_DEF ?= $(firstword $(wildcard build/grind_tile/cts/grind_tile.def) build/grind_tile/place/grind_tile.def)

$(TILE_SKEW_RUN): FLAT_SCRIPT := scripts/clock_skew.tcl
$(TILE_SKEW_RUN): export FLAT_CORNER := SS
$(TILE_SKEW_RUN): export FLAT_LIBS := $(call cell_libs,SS)
$(TILE_SKEW_RUN): export FLAT_SDC := $(SKEW_TILE_SDC)
$(TILE_SKEW_RUN): export FLAT_CLOCK := clk
ifneq ($(and $(SKEW_TILE_NETLIST),$(SKEW_TILE_SPEF)),)
$(TILE_SKEW_RUN): export FLAT_NETLISTS := $(SKEW_TILE_NETLIST)
$(TILE_SKEW_RUN): export FLAT_TOP := grind_tile
$(TILE_SKEW_RUN): export FLAT_SPEF := $(SKEW_TILE_SPEF)
else
$(TILE_SKEW_RUN): export FLAT_DEF := $(SKEW_TILE_DEF)
$(TILE_SKEW_RUN): export FLAT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
$(TILE_SKEW_RUN): export FLAT_RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
endif

check-skew-tile:
	$(call judge,$(TILE_SKEW_RUN),python3 scripts/flat_report.py skew --tables $(TILE_SKEW_RUN:.run=.txt) \
	  --limit 100 --aim 30 --report $(REPORT_DIR)/clock_skew_tile.rpt)

# HAND-OFF CONSTRAINTS
# A fresh OpenSTA session reads each plain SDC of the hand-off with the level's netlist
# and SPEF from the hand-off, the kit's Liberty of one corner (its sequential libraries
# with the clock gates' arcs as below) and, at the top, the SRAMs'
# views and the tile's Liberty of the hand-off. Setup at SS and hold at FF must come
# within the tolerance of the sign-off run of the mode, and the session must print no
# warning. One reference pin serves both corners, where sign-off picks one a corner.
# The two pins' mean arrivals agree within 1 ps, but their late or early arrivals,
# which the checks use, differ by up to 1.6 ps.
HANDOFF_CHECK := $(CHECK_BUILD)/handoff
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
SDC_TOLERANCE := 2.0
HANDOFF_TIMING_RUNS := $(foreach level,grind_tile madrone_fri,$(foreach mode,func shift,\
  $(foreach corner,SS FF,$(HANDOFF_CHECK)/$(level).$(mode).$(corner).run)))

# The kit's clock gates carry an arc from CLK to GCLK without a condition, for both
# edges, beside a falling arc whose condition holds whenever SE is high. OpenSTA takes
# the unconditional arc as the default of the conditional ones and disables it once
# one of their conditions is constant 1, so with scan_en held high no rising edge
# passes a gate. The sessions therefore read a copy of each sequential library in
# which that falling arc has no condition, as sign-off's timing does.
GATE_LIB_DIR := $(CHECK_BUILD)/liberty
GATE_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF,$(GATE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# $(call session_libs,SS|FF)
session_libs = $(foreach lib,$(call cell_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(GATE_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/clock_gate_arcs.py
	python3 scripts/clock_gate_arcs.py $< --out $@

# $(call corner_view,SS|FF)
corner_view = $(if $(filter SS,$(1)),ss,ff)

# Level, mode and corner of a run named LEVEL.MODE.CORNER.run.
run_level = $(word 1,$(subst ., ,$*))
run_mode = $(word 2,$(subst ., ,$*))
run_corner = $(word 3,$(subst ., ,$*))

$(HANDOFF_TIMING_RUNS): $(GATE_LIBS)

$(HANDOFF_CHECK)/%.run: FORCE
	@mkdir -p $(@D)
	@rm -f $(@:.run=.txt)
	TIMING_OUT=$(@:.run=.txt) TIMING_CORNER=$(run_corner) TIMING_KIT_LIBS="$(call session_libs,$(run_corner))" \
	  TIMING_MACRO_LIBS="$(if $(filter madrone_fri,$(run_level)),$(SRAM_LIBS) \
	    $(HANDOFF_DIR)/grind_tile/grind_tile_$(call corner_view,$(run_corner)).lib)" \
	  TIMING_NETLIST=$(HANDOFF_DIR)/$(run_level)/$(run_level).v TIMING_TOP=$(run_level) \
	  TIMING_SPEF=$(HANDOFF_DIR)/$(run_level)/$(run_level).spef \
	  TIMING_SDC=$(HANDOFF_SDC_DIR)/$(run_level)/$(run_level).$(run_mode).sdc \
	  sta -no_splash -threads 2 -exit scripts/handoff_timing.tcl > $(@:.run=.log) 2>&1

check-handoff-sdc: handoff
	$(call judge,$(HANDOFF_TIMING_RUNS),python3 scripts/handoff_sdc_report.py --tables $(HANDOFF_TIMING_RUNS:.run=.txt) \
	  --sdc-dir $(HANDOFF_SDC_DIR) --signoff $(SIGNOFF_DIR) --level-run $(TOP):$(notdir $(HANDOFF_TOP_BUILD)) \
	  --tolerance $(SDC_TOLERANCE) --run "$(RUN_LABEL)" --report $(REPORT_DIR)/handoff_sdc.rpt)

# MODEL CORRELATION
# The top's abstract and Liberty model stand as one cell in a wrapper, with the
# functional budgets of the hand-off constraints. Those count from the arrival at the
# reference pin inside the block, which the model does not hold, so each budget moves
# by that arrival as the session above reads it: late for setup, early for hold. The
# worst slack of each port group must come within the tolerance of the same groups
# timed on the final netlist, with sign-off's parasitics and the hand-off constraints,
# and no supply pin of the abstract may lie under an obstruction. The netlist session
# is the one that check-handoff-sdc holds to sign-off's slack. The worst paths of
# sign-off's endpoints would not serve, since a port's worst path may end where
# another path is worse.
MODEL_DIR := $(CHECK_BUILD)/model
MODEL_TOLERANCE := 3.0
MODEL_RUNS := $(MODEL_DIR)/SS.run $(MODEL_DIR)/FF.run
NETLIST_RUNS := $(MODEL_DIR)/netlist_SS.run $(MODEL_DIR)/netlist_FF.run

$(MODEL_DIR)/netlist_%.run: $(MODEL_DIR)/%.run
	@rm -f $(@:.run=.txt)
	MODEL_OUT=$(@:.run=.txt) MODEL_CORNER=$* MODEL_KIT_LIBS="$(call cell_libs,$*)" \
	  MODEL_LIB="$(SRAM_LIBS) $(HANDOFF_DIR)/grind_tile/grind_tile_$(call corner_view,$*).lib" \
	  MODEL_WRAPPER=$(HANDOFF_DIR)/madrone_fri/madrone_fri.v MODEL_TOP=madrone_fri \
	  MODEL_SDC=$(HANDOFF_DIR)/madrone_fri/madrone_fri.func.sdc MODEL_SPEF=$(HANDOFF_DIR)/madrone_fri/madrone_fri.spef \
	  MODEL_GROUPS=$(MODEL_DIR)/groups.txt sta -no_splash -threads 2 -exit scripts/model_timing.tcl > $(@:.run=.log) 2>&1

$(MODEL_DIR)/%.run: FORCE
	@mkdir -p $(@D)
	@rm -f $(@:.run=.txt)
	python3 scripts/model_wrapper.py --lef $(HANDOFF_DIR)/madrone_fri/madrone_fri.lef --macro madrone_fri \
	  --out $(MODEL_DIR)/wrapper.v > $(MODEL_DIR)/wrapper.txt || { cat $(MODEL_DIR)/wrapper.txt; exit 1; }
	python3 scripts/model_correlation.py prepare --wrapper $(MODEL_DIR)/wrapper.v --top madrone_fri_wrapper \
	  --sdc $(HANDOFF_DIR)/madrone_fri/madrone_fri.func.sdc --references $(HANDOFF_CHECK)/madrone_fri.func.$*.txt \
	  --groups $(MODEL_DIR)/groups.txt --out $(MODEL_DIR)/$*.sdc --arc-inputs $(ARC_INPUTS) \
	  --input-transition $(ARC_TRANSITION) --arc-sdc $(MODEL_DIR)/$*.arcs.sdc --netlist-arc-sdc $(MODEL_DIR)/netlist_$*.arcs.sdc
	MODEL_OUT=$(@:.run=.txt) MODEL_CORNER=$* MODEL_KIT_LIBS="$(call cell_libs,$*)" \
	  MODEL_LIB=$(HANDOFF_DIR)/madrone_fri/madrone_fri_$(call corner_view,$*).lib MODEL_WRAPPER=$(MODEL_DIR)/wrapper.v \
	  MODEL_TOP=madrone_fri_wrapper MODEL_SDC=$(MODEL_DIR)/$*.sdc MODEL_GROUPS=$(MODEL_DIR)/groups.txt \
	  sta -no_splash -threads 2 -exit scripts/model_timing.tcl > $(@:.run=.log) 2>&1

# RESET PIN ARCS
# The paths from rst_n to the gated outputs carry no clock, so the groups above leave
# them out, while the model hands them to the integrator as combinational arcs. Each
# arc is timed from a 20 ps edge at the pin, with no driver and no derate, on the model
# and on the netlist. A driver would see a lumped load on the model and the wire on the
# netlist, and the Liberty holds its arcs without derate.
ARC_DIR := $(CHECK_BUILD)/model_arcs
ARC_INPUTS := rst_n
ARC_TRANSITION := 20
ARC_RUNS := $(ARC_DIR)/model_SS.run $(ARC_DIR)/model_FF.run
NETLIST_ARC_RUNS := $(ARC_DIR)/netlist_SS.run $(ARC_DIR)/netlist_FF.run

$(ARC_DIR)/model_%.run: $(MODEL_DIR)/%.run
	@mkdir -p $(@D)
	@rm -f $(@:.run=.txt)
	MODEL_OUT=$(@:.run=.txt) MODEL_CORNER=$* MODEL_KIT_LIBS="$(call cell_libs,$*)" \
	  MODEL_LIB=$(HANDOFF_DIR)/madrone_fri/madrone_fri_$(call corner_view,$*).lib MODEL_WRAPPER=$(MODEL_DIR)/wrapper.v \
	  MODEL_TOP=madrone_fri_wrapper MODEL_SDC=$(MODEL_DIR)/$*.arcs.sdc MODEL_ARC_FROM="$(ARC_INPUTS)" \
	  sta -no_splash -threads 2 -exit scripts/model_timing.tcl > $(@:.run=.log) 2>&1

$(ARC_DIR)/netlist_%.run: $(MODEL_DIR)/%.run
	@mkdir -p $(@D)
	@rm -f $(@:.run=.txt)
	MODEL_OUT=$(@:.run=.txt) MODEL_CORNER=$* MODEL_KIT_LIBS="$(call cell_libs,$*)" \
	  MODEL_LIB="$(SRAM_LIBS) $(HANDOFF_DIR)/grind_tile/grind_tile_$(call corner_view,$*).lib" \
	  MODEL_WRAPPER=$(HANDOFF_DIR)/madrone_fri/madrone_fri.v MODEL_TOP=madrone_fri \
	  MODEL_SDC=$(MODEL_DIR)/netlist_$*.arcs.sdc MODEL_SPEF=$(HANDOFF_DIR)/madrone_fri/madrone_fri.spef \
	  MODEL_ARC_FROM="$(ARC_INPUTS)" sta -no_splash -threads 2 -exit scripts/model_timing.tcl > $(@:.run=.log) 2>&1

check-handoff-model: handoff
	$(call judge,$(HANDOFF_CHECK)/madrone_fri.func.SS.run $(HANDOFF_CHECK)/madrone_fri.func.FF.run $(MODEL_RUNS) \
	  $(NETLIST_RUNS) $(ARC_RUNS) $(NETLIST_ARC_RUNS),python3 scripts/model_correlation.py report \
	  --tables $(MODEL_RUNS:.run=.txt) --netlist-tables $(NETLIST_RUNS:.run=.txt) \
	  --arc-tables $(ARC_RUNS:.run=.txt) --netlist-arc-tables $(NETLIST_ARC_RUNS:.run=.txt) \
	  --wrapper-report $(MODEL_DIR)/wrapper.txt --tolerance $(MODEL_TOLERANCE) --run "$(RUN_LABEL)" \
	  --report $(REPORT_DIR)/model_correlation.rpt)

# TESTS OF THE CHECKS
check-tests:
	python3 -m pytest -q tests/checks
