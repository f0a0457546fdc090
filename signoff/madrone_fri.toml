include = ["signoff/madrone_fri.limits.toml", "signoff/madrone_fri.common.toml"]

[files]
synth = "build/madrone_fri/synth/madrone_fri.v"
def = "build/madrone_fri/final/madrone_fri.def"
gds = "build/madrone_fri/final/madrone_fri.gds"
