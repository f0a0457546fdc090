include = ["signoff/grind_tile.limits.toml", "signoff/grind_tile.common.toml"]

# The trial's layout. Its logic is the level's own, so equiv compares it with the
# synthesized netlist of the final layout.
[files]
synth = "build/grind_tile/synth/grind_tile.v"
def = "build/grind_tile/trial/grind_tile.def"
gds = "build/grind_tile/trial/grind_tile.gds"

# FINAL LAYOUT
# A metal-only change keeps every cell and fill cell in its place, the logic up to
# buffers, and the pins and outline of the final layout. The start is the DEF that
# the final stage writes with its database, which the sign-off's OpenROAD can read.
# A spare buffer is no change to base_layers or logic, and an exception that matches
# no change fails, so the netlist is kept too. Its exceptions are then the spare and
# the one cell whose input moves to it.
[frozen]
start = "build/grind_tile/final/grind_tile.def"
keep = ["base_layers", "logic", "pins", "outline", "netlist"]
except = ["spare_1_BUFx2_0", "_28569_"]
reason = "the trial takes the spare buffer of cluster 1 into the round net g_lane[0].u_lane.round_in[1498], in front of input B of the XOR2 _28569_; the buffer's input leaves the cluster's tie net"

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
