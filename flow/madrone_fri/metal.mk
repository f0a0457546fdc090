# METAL STAGE
# Release 2.3 is made in metal alone on release 2.2's final top. The stage connects
# spares and routes again only the nets whose connections change, on the released
# database, which the release checksums must first find unchanged. Its settings and
# hooks are inputs of no 2.2 stage.
METAL := madrone_fri_metal
METAL_FINAL := $(METAL_BUILD)/final
METAL_START_STAMP := $(METAL_BUILD)/start/release_2.2.ok
METAL_INPUTS := $(TOP_BUILD)/final/$(TOP).odb $(TOP_BUILD)/final/$(TOP).v flow/metal_change.tcl flow/spare_edit.tcl \
  flow/$(TOP)/metal.tcl scripts/logic_query.py $(TOP_CORNER_COMMON) $(wildcard tools/hooks/$(TOP)_metal/*.tcl)

$(eval $(call stamp,$(METAL_BUILD)/stamps/final.md5,$(METAL_INPUTS)))

.PHONY: metal-final

metal-final: $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).png

$(METAL_FINAL)/$(TOP).odb: private export FLOW_SETTINGS := $(TOP_SETTINGS)
$(METAL_FINAL)/$(TOP).odb: private export BUILD_DIR := $(TOP_BUILD)
$(METAL_FINAL)/$(TOP).odb: private export FUNC_SDC := $(TOP_FUNC_SDC)
$(METAL_FINAL)/$(TOP).odb: private export SHIFT_SDC := $(TOP_SHIFT_SDC)
$(METAL_FINAL)/$(TOP).odb: private export METAL_DIR := $(METAL_FINAL)
$(METAL_FINAL)/$(TOP).odb: private export METAL_START := $(TOP_BUILD)/final/$(TOP).odb
$(METAL_FINAL)/$(TOP).odb: private export METAL_START_NETLIST := $(TOP_BUILD)/final/$(TOP).v
$(METAL_FINAL)/$(TOP).odb: $(METAL_BUILD)/stamps/final.md5 $(METAL_START_STAMP)
	rm -rf $(METAL_FINAL) && mkdir -p $(METAL_FINAL)
	$(call layout_stage,flow/metal_change.tcl,$(METAL_FINAL)/metal.log)
	@grep "^metal change:" $(METAL_FINAL)/metal.log

$(METAL_FINAL)/$(TOP).gds: $(METAL_FINAL)/$(TOP).odb flow/$(TOP)/gds.py $(TILE_BUILD)/final/$(DESIGN).gds
	GDS_DIR=$(METAL_FINAL) $(PYTHON_EXE) flow/$(TOP)/gds.py > $(METAL_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(METAL_FINAL)/gds.log; exit 1; }
	@cat $(METAL_FINAL)/gds.log

# The change over the top's macros and registers: the nets routed again in yellow and
# the spares taken in red.
$(METAL_FINAL)/$(TOP).png: $(METAL_FINAL)/$(TOP).odb scripts/change_map.py scripts/spare_map.py
	python3 scripts/change_map.py --def $(METAL_FINAL)/$(TOP).def --lef $(CELL_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(TOP_BUILD)/abstract/$(DESIGN).lef --nets $(METAL_FINAL)/rerouted.txt --used $(METAL_FINAL)/used_spares.txt \
	  --scale 2 --out $@

# SIGN-OFF OF RELEASE 2.3
# The top's whole run of the metal layout, against the patched RTL and benches. Its
# levels check reads the tile's own whole run, as the top's does.
.PHONY: metal-signoff

metal-signoff: $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).png metal-source metal-synth
	signoff run signoff/$(METAL).toml $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(METAL) -j $(SIGNOFF_JOBS)
