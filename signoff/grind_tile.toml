include = "signoff/grind_tile.limits.toml"
design = "designs/grind_tile.json"

[files]
synth = "build/grind_tile/synth/grind_tile.v"
def = "build/grind_tile/final/grind_tile.def"
gds = "build/grind_tile/final/grind_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/grind_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grind_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after placement"
