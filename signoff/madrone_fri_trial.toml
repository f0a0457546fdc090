include = ["signoff/madrone_fri.limits.toml", "signoff/madrone_fri.common.toml"]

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
except = ["spare_0_BUFx2_0", "remap25193"]
reason = "the trial takes the spare buffer of cluster 0 into the butterfly's net net21314, in front of input B of the AO21 remap25193; the buffer's input leaves the cluster's tie net"
