include = ["signoff/corr8.limits.toml", "signoff/corr_block.toml"]
design = "designs/corr8.json"

[files]
synth = "build/corr8/synth/corr.v"
def = "build/corr8/final/corr.def"
gds = "build/corr8/final/corr.gds"
