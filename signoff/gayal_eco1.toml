include = ["signoff/gayal_eco1.limits.toml", "signoff/gayal_top.toml", "signoff/gayal_outline.toml"]
design = "designs/gayal_eco1.json"
patience = 3

[files]
synth = "build/gayal_eco1/synth/gayal.v"
def = "build/gayal_eco1/final/gayal.def"
gds = "build/gayal_eco1/final/gayal.gds"

[[macro]]
name = "corr"
lef = "build/corr_eco1/final/corr.lef"
gds = "build/corr_eco1/final/corr.gds"
lib = { slow = "build/corr_eco1/final/corr_slow.lib", typical = "build/corr_eco1/final/corr_typ.lib", fast = "build/corr_eco1/final/corr_fast.lib" }
report = "build/signoff/corr_eco1/report.json"
