include = ["signoff/madrone_fri.limits.toml", "signoff/madrone_fri.common.toml"]
design = "designs/madrone_fri.json"

[files]
synth = "build/madrone_fri/synth/madrone_fri.v"
def = "build/madrone_fri/final/madrone_fri.def"
gds = "build/madrone_fri/final/madrone_fri.gds"

# RTL-ONLY CHECKS
# The design's bench runs on the netlists too and may not look inside the design. This
# bench adds checks bound into the kit's clock gate and synchronizer cells, which keep their
# names in the flattened copy that the mutants run on. It runs on RTL alone.
[[extra_bench]]
top = "madrone_fri_tb"
files = ["tb/madrone_fri_tb.sv", "tb/madrone_fri_cell_checks.sv"]
inc = ["tb"]
plusargs = ["+test=registers", "+test=grind", "+test=reg_reset"]
