include = "signoff/madrone_fri.limits.toml"
design = "designs/madrone_fri.json"

[files]
synth = "build/madrone_fri/synth/madrone_fri.v"
def = "build/madrone_fri/final/madrone_fri.def"
gds = "build/madrone_fri/final/madrone_fri.gds"

[[mode]]
name = "func"
sdc = ["constraints/madrone_fri.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/madrone_fri.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "grind_tile"
lef = "build/grind_tile/views/grind_tile.lef"
gds = "build/grind_tile/final/grind_tile.gds"
lib = { slow = "build/grind_tile/views/grind_tile_ss.lib", fast = "build/grind_tile/views/grind_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after placement"
