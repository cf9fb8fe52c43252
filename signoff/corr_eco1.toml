include = ["signoff/corr.limits.toml", "signoff/corr_block.toml"]
design = "designs/corr_eco1.json"

[files]
synth = "build/corr_eco1/synth/corr.v"
def = "build/corr_eco1/final/corr.def"
gds = "build/corr_eco1/final/corr.gds"
