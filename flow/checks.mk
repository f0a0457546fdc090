# OWN CHECKS
CHECK_BUILD ?= build/checks
REPORT_DIR ?= build/reports
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
TILE_ABSTRACT_LEF := build/madrone_fri/abstract/grind_tile.lef

.PHONY: own-checks check-xreset check-scan-tile check-scan-top check-cells check-pins check-tests

own-checks: check-xreset check-scan-tile check-scan-top check-pins
	$(MAKE) --no-print-directory check-cells LEVEL=grind_tile
	$(MAKE) --no-print-directory check-cells LEVEL=madrone_fri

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
# chain description.
SCAN_TILE_NETLIST ?= $(call latest_layout,grind_tile,v)
SCAN_TILE_CHAINS ?= build/grind_tile/scan/grind_tile.chains
SCAN_TOP_NETLIST ?= $(call latest_layout,madrone_fri,v)
SCAN_TOP_CHAINS ?= build/madrone_fri/scan/madrone_fri.chains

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
	$(call scan_flush,madrone_fri,$(SCAN_TOP_NETLIST),$(SCAN_TILE_NETLIST) $(SRAM_MODELS),\
	  --chains $(SCAN_TOP_CHAINS) --tile-chains $(SCAN_TILE_CHAINS) --tile-rows 4)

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
	  --channel-limit 10 --report $(REPORT_DIR)/pin_offsets.rpt

# TESTS OF THE CHECKS
check-tests:
	python3 -m pytest -q tests/checks
