include = ["signoff/gayal8.limits.toml", "signoff/gayal_top.toml", "signoff/gayal8_power.toml"]
design = "designs/gayal8.json"
patience = 3

[files]
synth = "build/gayal8/synth/gayal.v"
def = "build/gayal8/final/gayal.def"
gds = "build/gayal8/final/gayal.gds"

[[macro]]
name = "corr"
lef = "build/corr8/final/corr.lef"
gds = "build/corr8/final/corr.gds"
lib = { slow = "build/corr8/final/corr_slow.lib", typical = "build/corr8/final/corr_typ.lib", fast = "build/corr8/final/corr_fast.lib" }
report = "build/signoff/corr8/report.json"
