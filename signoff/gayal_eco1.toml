include = ["signoff/gayal_eco1.limits.toml", "signoff/gayal_top.toml"]
design = "designs/gayal_eco1.json"
patience = 3

# The patched RTL is synthesized again, and its changed registers' cones are copied into release
# 1.0's routed top.
[files]
synth = "build/gayal_eco1/synth/gayal.v"
def = "build/gayal_eco1/final/gayal.def"
gds = "build/gayal_eco1/final/gayal.gds"
