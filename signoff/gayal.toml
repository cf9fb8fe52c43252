include = ["signoff/gayal.limits.toml", "signoff/gayal_top.toml", "signoff/gayal_outline.toml"]
design = "designs/gayal.json"
patience = 3

[files]
synth = "build/gayal/synth/gayal.v"
def = "build/gayal/final/gayal.def"
gds = "build/gayal/final/gayal.gds"
