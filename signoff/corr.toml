include = ["signoff/corr.limits.toml", "signoff/corr_block.toml"]
design = "designs/corr.json"

[files]
synth = "build/corr/synth/corr.v"
def = "build/corr/final/corr.def"
gds = "build/corr/final/corr.gds"
