include = ["signoff/madrone_fri.limits.toml", "signoff/madrone_fri.common.toml"]

# RELEASE 2.3
# The RTL and benches are the copy that the change's patch makes, and the layout is
# the metal stage's on release 2.2's final top. Synthesis of the patched RTL stands
# for equiv, so the final netlist is compared with the RTL that it now implements.
design = "designs/madrone_fri_metal.json"

[files]
synth = "build/madrone_fri_metal/synth/madrone_fri.v"
def = "build/madrone_fri_metal/final/madrone_fri.def"
gds = "build/madrone_fri_metal/final/madrone_fri.gds"

# RTL-ONLY CHECKS
# As in the top's own configuration, from the patched bench.
[[extra_bench]]
top = "madrone_fri_tb"
files = ["build/madrone_fri_metal/source/tb/madrone_fri_tb.sv", "build/madrone_fri_metal/source/tb/madrone_fri_cell_checks.sv"]
inc = ["build/madrone_fri_metal/source/tb"]
plusargs = ["+test=registers", "+test=grind", "+test=reg_reset"]

# FINAL LAYOUT OF RELEASE 2.2
# A metal-only change keeps every cell and fill cell in its place, the netlist but
# for the change, the clock tree, the pins and the outline of the released layout.
[frozen]
start = "build/madrone_fri/final/madrone_fri.def"
keep = ["base_layers", "netlist", "logic", "clock_tree", "pins", "outline"]
except = ["spare_18_BUFx2_0", "spare_17_BUFx2_0", "spare_16_BUFx2_0", "spare_11_BUFx2_0",
  "spare_5_AND2x2_0", "spare_5_AOI21xp5_0", "spare_5_INVx1_1", "u_reg_core.acknowledge_rdata[4]$_DFFE_PP_"]
reason = "STATUS[4]: four spare buffers of clusters 18, 17, 16 and 11 repeat the arbiter's open term (net _07542_) down column 1, and in cluster 5 an AND2 of the decode nets _16971_ and _16975_ selects a read of STATUS, an AOI21 merges it with the open term into the read data's 2.2 next state _16993_, and an INV restores the polarity. The read-data register of bit 4 is the one cell whose input pin moves, to the INV's output, and the one register whose next state changes"

# The change's own size: no cell added, removed, moved or resized, and new wires on the
# nets that the stage connected anew alone (its summary's nets_rerouted).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
