include = ["signoff/grind_tile.limits.toml", "signoff/grind_tile.common.toml"]

[files]
synth = "build/grind_tile/synth/grind_tile.v"
def = "build/grind_tile/final/grind_tile.def"
gds = "build/grind_tile/final/grind_tile.gds"
