# ECO LOGIC
# The grind abort's added logic, synthesized alone for each region that it joins and
# turned into the cell lists that the ECO stage builds from.
ECO_BUILD := build/madrone_fri_eco
ECO_DELTA_DIR := $(ECO_BUILD)/delta
ECO_DELTA_PARTS := abort_delta_register abort_delta_arbiter
ECO_DELTA_RTL := eco/layout/abort_delta.sv
ECO_DELTA_SDC := constraints/abort_delta.sdc
ECO_DELTA_SETTINGS := flow/madrone_fri/eco_delta_settings.tcl
ECO_DELTA_LISTS := $(foreach part,$(ECO_DELTA_PARTS),$(ECO_DELTA_DIR)/$(part).tcl)

$(foreach part,$(ECO_DELTA_PARTS),$(eval $(call stamp,$(ECO_DELTA_DIR)/$(part)/inputs.md5,\
  $(ECO_DELTA_RTL) $(ECO_DELTA_SDC) $(ECO_DELTA_SETTINGS) $(TOP_SETTINGS) tools/synth.tcl)))

# $(call delta_part,part)
define delta_part
$(ECO_DELTA_DIR)/$(1)/$(1).v: private export DELTA_TOP := $(1)
$(ECO_DELTA_DIR)/$(1)/$(1).v: private export FLOW_SETTINGS := $(ECO_DELTA_SETTINGS)
$(ECO_DELTA_DIR)/$(1)/$(1).v: private export BUILD_DIR := $(ECO_BUILD)
$(ECO_DELTA_DIR)/$(1)/$(1).v: $(ECO_DELTA_DIR)/$(1)/inputs.md5
	$$(call synthesize,$(ECO_DELTA_DIR)/$(1),$(ECO_DELTA_SDC),$(ECO_DELTA_RTL))

$(ECO_DELTA_DIR)/$(1).tcl: $(ECO_DELTA_DIR)/$(1)/$(1).v scripts/eco_netlist.py
	python3 scripts/eco_netlist.py $$< --out $$@
endef

$(foreach part,$(ECO_DELTA_PARTS),$(eval $(call delta_part,$(part))))

.PHONY: eco-delta
eco-delta: $(ECO_DELTA_LISTS)
