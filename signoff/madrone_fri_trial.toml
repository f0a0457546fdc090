include = ["signoff/madrone_fri.limits.toml", "signoff/madrone_fri.common.toml"]
design = "designs/madrone_fri.json"

# The trial's layout, with the tile's final layout in it. Its logic is the level's
# own, so equiv compares it with the synthesized netlist of the final layout.
[files]
synth = "build/madrone_fri/synth/madrone_fri.v"
def = "build/madrone_fri/trial/madrone_fri.def"
gds = "build/madrone_fri/trial/madrone_fri.gds"

# FINAL LAYOUT
# As in the tile's trial: the netlist is kept as well, so that the spare and the one
# cell whose input moves to it are the exceptions.
[frozen]
start = "build/madrone_fri/final/madrone_fri.def"
keep = ["base_layers", "logic", "pins", "outline", "netlist"]
except = ["spare_3_BUFx2_0", "u_reg_core.acknowledge_rdata[25]$_DFFE_PP_"]
reason = "the trial takes the spare buffer of cluster 3 into net _16885_, beside the register core, in front of input D of the read data flop u_reg_core.acknowledge_rdata[25]; the buffer's input leaves the cluster's tie net"

# The change's own size: no cell added, removed, moved or resized, and new wires on
# the three nets whose connections change alone.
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
max = 3

# RTL-ONLY CHECKS
# The design's bench runs on the netlists too and may not look inside the design. This
# bench adds checks bound into the kit's clock gate and synchronizer cells, which keep their
# names in the flattened copy that the mutants run on. It runs on RTL alone.
[[extra_bench]]
top = "madrone_fri_tb"
files = ["tb/madrone_fri_tb.sv", "tb/madrone_fri_cell_checks.sv"]
inc = ["tb"]
plusargs = ["+test=registers", "+test=grind", "+test=reg_reset"]
