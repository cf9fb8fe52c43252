include = ["signoff/gayal.limits.toml", "signoff/gayal_top.toml", "signoff/gayal_outline.toml"]
design = "designs/gayal.json"
patience = 3

[files]
synth = "build/gayal/synth/gayal.v"
def = "build/gayal/final/gayal.def"
gds = "build/gayal/final/gayal.gds"

[[macro]]
name = "corr"
lef = "build/corr/final/corr.lef"
gds = "build/corr/final/corr.gds"
lib = { slow = "build/corr/final/corr_slow.lib", typical = "build/corr/final/corr_typ.lib", fast = "build/corr/final/corr_fast.lib" }
