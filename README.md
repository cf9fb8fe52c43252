# Gayal-USBL

Gayal-USBL is a vehicle-side inverted-USBL positioning processor for AUV
navigation transceivers. It samples four hydrophones through an external
16-bit ADC, brings each channel to complex baseband, correlates it against
four 127-chip beacon codes at six Doppler offsets, finds each ping's arrival
instant and direction, and combines them with the host's attitude stream in a
12-state error-state Kalman filter. Fixes go back to the host over a
byte-wide link. The chip is built in IHP SG13G2 at 140 MHz inside a 64-pad
ring, with one hardened partition (`corr`, the correlator bank with eight
SRAMs) under the top (`gayal`, with three more SRAMs).

<img src="doc/figures/gayal_routed.png" width="360" alt="Routed top level">

Routed top level (run `gayal-final-3`, whose layout release-1 rebuilt line for line); the
floorplan and placement are in `doc/figures/`.

**Release 1.0: signed off.** One `make signoff` from a clean checkout of
commit 2ad10ee (tag `v1.0`, run `release-1`) gave SIGNOFF PASS at `corr` and
at the top (`gayal`), in both modes at the slow, typical and fast corners,
with every own check passing, and sign-off's release bars passed at both
levels on the same build (`runs/release.rst`). The figures below come from
that run. To reproduce them from a clean checkout of that commit:

    make signoff
    make signoff-corr signoff-gayal SIGNOFF_ARGS=--release
    make handoff check-handoff

RTL freeze was declared at commit 8b518e2, with the outline that 53%
utilization gives: die 2409.12 um square (die_area_um2 5,803,860) and a core
side of 1723.68 um, now fixed numbers in the top's settings. The one RTL
change since, the reset synchronizer's bypass built from a library mux, came
from the crossing check's report (`runs/closure.rst`). LANES is 6.

## Targets and results

Runs: `corr-signoff-8` and `gayal-signoff-8` are the sign-off runs of
release-1, and "own check" rows are the project's checks in the same run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core_clk | 140 MHz (7.142 ns) | met at both levels, both modes, every corner | corr-signoff-8, gayal-signoff-8 |
| setup slack, slow 1.08 V 125 C, 5% OCV, 0.2 ns | >= 0 | corr +0.741 ns, top +0.530 ns | corr-signoff-8, gayal-signoff-8 |
| hold slack, all corners | >= 0 | corr +0.092 ns, top +0.077 ns | corr-signoff-8, gayal-signoff-8 |
| flat timing across both levels, slow and fast, both modes | >= 0 | setup +0.530 ns, hold +0.077 ns (own check) | release-1 |
| core_clk insertion, CLK pad to flops and SRAMs | <= 3.5 ns | 2.885 ns slow, 1.289 ns fast (own check) | release-1 |
| skew, counting SRAM latency L | <= 0.6 ns | 0.318 ns slow, 0.209 ns fast (own check); each SRAM in `doc/integration.rst` | release-1 |
| hold buffers | < 10% of cell area | 0.3% (own check) | release-1 |
| utilization at start, square core | 53% | 52.6% of the fixed 1723.68 um core, die 2409.12 um (own check) | release-1 |
| signal layers | Metal1 to Metal5 | met at both levels; signal ports on Metal5 at the bond pads | gayal-signoff-8 |
| static IR drop per rail | <= 2.5% (1.5% top, 1.0% corr) | top 0.29% / 0.26%, corr 0.07% / 0.07%, summed 0.36% / 0.33% (VDD / VSS) | corr-signoff-8, gayal-signoff-8, own check |
| current density | DC limits of the LEF | at most 22% of a limit (Metal1 rails) (own check) | release-1 |
| antennas across `corr`'s edge | kit's ratios | 0 markers at both levels, strict deck (own check) | release-1 |
| seal ring and fill | present, density rules | seal ring on every side (97% of each edge on 8 layers); the project's metal fill on Metal1 to Metal5, the kit's Activ, GatPoly and top-metal fill; every density rule passes | gayal-signoff-8, own check |
| scan | three balanced chains | 3,014, 3,014 and 3,016 flops, flushed on the routed netlists (own check) | release-1 |
| sweep_cycles (throughput) | <= 4,480 | 4,113 | workload run in both sign-off runs |
| cells (estimate) | about 32,000 | 12,436 (corr) + 35,366 (top) after synthesis | corr-signoff-8, gayal-signoff-8 |
| power at the workload | none | corr 36.9 mW, top 86.3 mW (with corr) | corr-signoff-8, gayal-signoff-8 |

What is closed: the specification, model and RTL of every unit; the
testbenches (all runs pass on RTL and on both levels' netlists from random
starts); mutants and coverage at both levels, in CI; the whole sign-off of
both levels in both modes at the slow, typical and fast corners, from a clean
checkout and with the release bars; the project's own checks on the routed
layouts (the four-state reset run, flat timing across both levels, clock
insertion and skew with each SRAM's latency, hold buffers, IR drop and
current density, scan flush of the three chains, seal ring and fill,
antennas by a strict copy of the kit's antenna deck, and the floorplans); the
hand-off views, read back by their own check.

What is open or not done:

- Global Metal4 and Metal5 density is 57.5%, 2.5 points under the kit's 60%
  bound, since the pad ring and bond pads carry 40% of those layers.
- The strict antenna deck never applies the kit's limits for nets with a
  diode (Ant.e, Ant.f); sign-off covers those inside each level only.
- Not judged: current density inside the kit's pad cells and the receive
  registers' skew on rx_clk.
- The 854 DRC markers inside the kit's pad cells where a bond pad meets its
  I/O cell, which sign-off leaves out of its count, are the kit's recommended
  metal exit rule (Pad.fR). A lone pad cell with its bond pad placed as the
  kit intends gives the same markers, so they come with the kit's cells
  (`runs/pad_drc.rst`).
- Four mutants survive that no port can show (`tb/README.rst`): at `corr`,
  two extra SRAM reads that change only power; at the top, a bit of
  `sweep_max` that no sweep length sets, and a counter clear moved between
  two states where the count is already 0. The clock gate's enable polarity
  during operation survived in earlier runs and was not drawn in the last.
- Not delivered: a transistor-level netlist, SDF, timing models of shift
  mode and test patterns (`doc/integration.rst`).

## Release 1.0

Tag `v1.0` marks commit 2ad10ee, the commit that release-1 built. The
release holds the RTL, testbenches, constraints, flow and checks of that
commit, and `make handoff` collects from its build, for each level, the GDS
(the chip's with seal ring and every fill), the routed netlist, the LEF
abstract, Liberty at the slow, typical and fast corners, sign-off's SPEF at
maximum, nominal and minimum RC, the SDC of both modes, and for the chip the
pad map, bond pad centres and the per-SRAM clock table, with a manifest
(`doc/integration.rst`). Its figures are those of the table above: setup
+0.530 ns and hold +0.077 ns over both levels, insertion 2.885 ns and skew
0.318 ns at slow, IR drop 0.36% summed, 86.3 mW at the workload, die
2409.12 um square.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), plan with floorplan and clocking (`plan.rst`), pad map, design review table, integration notes |
| `rtl/` | Verilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `microcode/` | sequencer programs and their assembler, which writes `rtl/seq_microcode.v` |
| `model/` | reference model and the generator of the test vectors in `tests/cases/` |
| `tb/` | testbenches: the chip, `corr`, and unit benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts: shared library in `flow/lib/`, one folder per level |
| `tools/` | everything that names a particular tool: make include, synthesis and equivalence scripts, versions |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations and locked limits of both levels, open items in `signoff/pending` |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The tools needed are synthesis, place and route, simulation and equivalence
as listed in `tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the
metal fill, the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

`build/` holds every product and may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model self-tests, generated files up to date, both levels' function checks with mutants and coverage, extra top-level runs, `corr` through global placement with its checks and equivalence, the own checks, early sign-off of both levels |
| `make corr-views` | `corr` from RTL to GDS and its timing views |
| `make gayal-final` | the top from RTL to GDS, on `corr`'s views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --record` on each, the strict antenna check beside them, and the own checks |
| `make signoff-corr signoff-gayal SIGNOFF_ARGS=--release` | the release bars on the same build, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, with a manifest (`doc/integration.rst`) |
| `make check-handoff` | reads every hand-off view back with the tools' own readers |
