# Gayal-USBL

Gayal-USBL is a vehicle-side inverted-USBL positioning processor for AUV
navigation transceivers. It samples four hydrophones through an external
16-bit ADC, brings each channel to complex baseband, correlates it against
four 127-chip beacon codes at six Doppler offsets (eight in the release 2.0
derivative), finds each ping's arrival
instant and direction, and combines them with the host's attitude stream in a
12-state error-state Kalman filter. Fixes go back to the host over a
byte-wide link. The chip is built in IHP SG13G2 at 140 MHz inside a 64-pad
ring, with one hardened partition (`corr`, the correlator bank with eight
SRAMs) under the top (`gayal`, with three more SRAMs).

<img src="doc/figures/gayal_routed.png" width="360" alt="Routed top level, placement view">

Routed top level with its routing, TopMetal grid and filler cells hidden (run `gayal-final-3`,
whose layout release-1, release-3, release-4 and release-5 rebuilt line for line); the floorplan and placement are in
`doc/figures/`.

**Release 2.0: signed off.** Release 2.0 is release 1.1's function at eight
Doppler lanes (span +-87.5 Hz), in levels of its own, `corr8` in `corr`'s
outline and `gayal8` with a core of 1753.92 um and a die of 2439.36 um
(5,950,477 um2), from 53.2% at the start (`doc/plan.rst`, Derivative: eight
lanes; `runs/lanes8.rst`). One `make signoff` from a clean checkout of commit
21d5252b90d65eb05e76e3df1a13adc33385d6e4 (run `release-5`) built all five
levels and gave SIGNOFF PASS at `corr`, `gayal`, `gayal_eco1`, `corr8` and
`gayal8`, with every own check of the three chips passing and the DEFs of
all five levels equal to their recorded digests (`runs/release_defs.txt`;
those of `corr8` and `gayal8` recorded from the build of an earlier run of
the same layouts, release-4). On the same
build the release bars gave SIGNOFF PASS at all five levels, `gayal8`'s with
its outline goal (die_area_um2 5,949,600 to 5,951,300); `gayal8`'s bars
passed in a second start on the kept build, after the machine's stop had
ended the first one past LVS. `make handoff
check-handoff HANDOFF_LEVELS="corr8 gayal8" RELEASE=2.0` built and read back
its hand-off (26 views, 49 of 49 items; `runs/release2.rst`). Against the
first full pass (release-3), `gayal8` balances `corr8`'s clock pin by
`corr8`'s Liberty (skew 0.327 ns against 0.453 ns, `runs/gayal8_clock.rst`)
and the top-level runs are shorter (`tb/README.rst`, Run lengths;
`runs/ci.rst`).

**Release 1.1: signed off.** Release 1.1 adds a statistics clear
(`CTRL.stats_clear`, `doc/interface.rst`) as a functional ECO on release 1.0's
routed top. One `make signoff` from a clean checkout of commit
79f41cdee9e4e6da6392fbc69bddb6bac4114b8d (run `release-2`) rebuilt both levels
of release 1.0, made the ECO on the top, and gave SIGNOFF PASS at `corr`, at
release 1.0's top (`gayal`) and at release 1.1's top (`gayal_eco1`), with every
own check passing on both tops (`runs/eco1.rst`). On the same build the
release bars gave SIGNOFF PASS at `corr` and `gayal`; at `gayal_eco1` they gave SIGNOFF PASS too (32 checks, the record and the frozen goals among them). The figures
below come from that run.

**Release 1.0: signed off.** One `make signoff` from a clean checkout of
commit 2ad10ee9cde4bda08a29303a41ffeaddb6568eac (run `release-1`) gave SIGNOFF
PASS at `corr` and at the top (`gayal`), and the release bars passed at both
levels on the same build (`runs/release.rst`). Release-2 rebuilt both levels
with the same figures.

| Release | Commit | Tag | Run | Levels |
|---|---|---|---|---|
| 2.0 | 21d5252b90d65eb05e76e3df1a13adc33385d6e4 | `v2.0` | release-5 | `corr8`, `gayal8` (eight lanes) |
| 1.1 | 79f41cdee9e4e6da6392fbc69bddb6bac4114b8d | `v1.1` | release-2 | `corr`, `gayal_eco1` (release 1.0's top with ECO 1) |
| 1.0 | 2ad10ee9cde4bda08a29303a41ffeaddb6568eac | `v1.0` | release-1 | `corr`, `gayal` |

To build and sign off release 2.0 (and the levels of releases 1.0 and 1.1
with it) from a clean checkout of its commit, with `build/` empty:

    make signoff
    make signoff-corr signoff-gayal signoff-gayal_eco1 signoff-corr8 signoff-gayal8 SIGNOFF_ARGS=--release
    make handoff check-handoff HANDOFF_LEVELS="corr8 gayal8" RELEASE=2.0 HANDOFF=build/handoff_2.0

To build and sign off release 1.1 (and release 1.0's levels with it) from a
clean checkout of its commit, with `build/` empty:

    make signoff
    make signoff-corr signoff-gayal signoff-gayal_eco1 SIGNOFF_ARGS=--release
    make handoff check-handoff                      # release 1.0's levels
    make handoff check-handoff HANDOFF_LEVELS="corr gayal_eco1" RELEASE=1.1 HANDOFF=build/handoff_1.1

Release 1.0's own commit builds only `corr` and `gayal`: `make signoff`, then
`make signoff-corr signoff-gayal SIGNOFF_ARGS=--release`.

RTL freeze was declared at commit 8b518e2, with the outline that 53%
utilization gives: die 2409.12 um square (die_area_um2 5,803,860) and a core
side of 1723.68 um, now fixed numbers in the top's settings. The ECO keeps
that outline, the pins, the clock tree and the place of every cell of
release 1.0. LANES is 6.

## Targets and results

Runs: in release-2, `corr-signoff-9`, `gayal-signoff-9` and `gayal_eco1-signoff-2` are the
sign-off runs of `corr`, release 1.0's top and release 1.1's top; "own check" rows are the
project's checks in the same run. Release 1.0's figures are those of release-1, which release-2
repeated.

| Target (specification) | Limit | Release 1.1 (`gayal_eco1`) | Release 1.0 (`gayal`) |
|---|---|---|---|
| core_clk | 140 MHz (7.142 ns) | met, both modes, every corner | met, both modes, every corner |
| setup slack, slow 1.08 V 125 C, 5% OCV, 0.2 ns | >= 0 | +0.316 ns (an ECO path, parser to `rx_errors`) | +0.530 ns (corr +0.741 ns) |
| hold slack, all corners | >= 0 | +0.077 ns | +0.077 ns (corr +0.092 ns) |
| flat timing across both levels, slow and fast, both modes (own check) | >= 0 | setup +0.316 ns, hold +0.077 ns | setup +0.530 ns, hold +0.077 ns |
| core_clk insertion, CLK pad to flops and SRAMs (own check) | <= 3.5 ns | 2.885 ns slow, 1.289 ns fast | 2.885 ns slow, 1.289 ns fast |
| skew, counting SRAM latency L (own check) | <= 0.6 ns | 0.318 ns slow, 0.209 ns fast | 0.318 ns slow, 0.209 ns fast |
| hold buffers (own check) | < 10% of cell area | 0.3% | 0.3% |
| utilization at start, square core (own check) | 53% | 52.8% (patched RTL), same core and die | 52.6% of the fixed 1723.68 um core, die 2409.12 um |
| signal layers | Metal1 to Metal5 | met | met |
| static IR drop per rail (top 1.5%, corr 1.0%, summed 2.5%) | <= 2.5% | top 0.29% / 0.26%, summed 0.36% / 0.33% | top 0.29% / 0.26%, summed 0.36% / 0.33% (VDD / VSS) |
| current density (own check) | DC limits of the LEF | at most 22% of a limit | at most 22% of a limit |
| antennas across `corr`'s edge (own check, strict deck) | kit's ratios | 0 markers (corr unchanged) | 0 markers at both levels |
| seal ring and fill (own check) | present, density rules | 97% of each edge on 8 layers, fill on every layer | 97% of each edge on 8 layers, fill on every layer |
| scan (own check) | three balanced chains | 3,014, 3,014 and 3,016 flops (unchanged) | 3,014, 3,014 and 3,016 flops |
| sweep_cycles (throughput) | <= 4,480 | 4,113 | 4,113 |
| cells (estimate) | about 32,000 | 12,436 (corr) + 35,645 (top) after synthesis | 12,436 + 35,366 |
| power at the workload | none | 86.3 mW with corr | 86.3 mW with corr (corr 36.9 mW) |
| ECO: cells of release 1.0 moved | 0 | 0 (`[frozen]` placement passes, 266 removed cells listed) | |
| ECO: cells added, removed, resized; nets rerouted | recorded | 387 added, 266 removed, 0 resized; 883 nets rerouted | |

Release 2.0, from release-5 (`corr8-signoff-3` and `gayal8-signoff-3`, with the own checks of the
same run). Its targets are the specification's, with the derivative's own outline:

| Target (specification) | Limit | Release 2.0 (`gayal8` with `corr8`) |
|---|---|---|
| core_clk | 140 MHz (7.142 ns) | met, both modes, every corner |
| setup slack, slow, 5% OCV, 0.2 ns; flat over both levels (own check) | >= 0 | +0.544 ns (corr8 +0.793 ns); flat +0.544 ns |
| hold slack, all corners; flat (own check) | >= 0 | +0.078 ns (corr8 +0.074 ns); flat +0.074 ns |
| core_clk insertion (own check) | <= 3.5 ns | 2.845 ns slow, 1.261 ns fast |
| skew, counting SRAM latency L (own check) | <= 0.6 ns | 0.327 ns slow, 0.189 ns fast |
| hold buffers (own check) | < 10% of cell area | 0.3% |
| utilization at start, square core (own check) | 53% | 53.2% of a 1753.92 um core |
| die area (goal of the derivative's limits) | 5,949,600 to 5,951,300 um2 | 5,950,477 um2 (2439.36 um square) |
| static IR drop (top 1.5%, corr 1.0%) | <= 2.5% summed | top 0.34% / 0.30%, summed 0.42% / 0.37% (VDD / VSS) |
| current density (own check) | DC limits of the LEF | at most 18% of a limit |
| antennas across `corr8`'s edge (own check, strict deck) | kit's ratios | 0 markers at both levels |
| seal ring and fill (own check) | present, density rules | 97% of each edge on 8 layers, fill on every layer |
| scan (own check) | three balanced chains | 3,265, 3,266 and 3,267 flops |
| sweep_cycles (throughput) | <= 4,480 | 4,115 |
| cells after synthesis | about 32,000 | 16,217 (corr8) + 35,929 (top) |
| power at the workload | none | 93.5 mW with corr8 (corr8 44.4 mW) |
| DRC, LVS | clean | clean at both levels |

What is closed: the specification, model and RTL of every unit; the
testbenches (all runs pass on RTL and on both levels' netlists from random
starts); mutants and coverage at both levels, in CI; the whole sign-off of
both levels in both modes at the slow, typical and fast corners, from a clean
checkout and with the release bars; the project's own checks on the routed
layouts (the four-state reset run, flat timing across both levels, clock
insertion and skew with each SRAM's latency, hold buffers, IR drop and
current density, scan flush of the three chains, seal ring and fill,
antennas by a strict copy of the kit's antenna deck, and the floorplans); the
hand-off views, read back by their own check. For release 1.1: the
statistics clear's specification, its design review (rows SC-1 to SC-7 of
`doc/design_review.rst`), the RTL and test patches in `eco/`, the ECO as
scripted stages on release 1.0's routed top, its `[frozen]` table against that
layout, the same sign-off and own checks on the ECO layout, and the new
tests, which fail on release 1.0's netlist and pass on the ECO's. For release
2.0: the lane-count patches in `lanes8/`, both derivative levels from RTL to
GDS, their whole sign-off from a clean checkout with `gayal8`'s outline
goal, the release bars but `gayal8`'s on the release build, the same own checks on `gayal8` with `corr8`, its
pad map on the 110 um pitch, and its hand-off read back.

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
- The statistics clear is not tied to a status read, so events between a
  status packet's start and the clear are counted in neither (SC-2): a
  read-and-clear in one step would need a new register in the frozen layout.
- A fix whose checksum byte leaves on the edge that starts a datapath reset
  reaches the host but is not counted, in both releases (SC-1).
- At the top, the rtl check leaves 617 (release 1.0) and 616 (release 1.1)
  of 21,525 compare points to sign-off's random runs, unproved.
- The router's extraction does not take the kit's rules file nor the
  technology LEF's via resistance that sign-off uses, and reads clock leaf
  slews and long weakly driven nets as faster. `corr8` therefore keeps
  larger setup and electrical margins and smaller clock leaves
  (`runs/lanes8.rst`); the released levels keep their settings.
- The detector chooses a peak's lane by |I| + |Q|, which varies by up to 41%
  with the phase of a result, while neighbouring 25 Hz lanes differ by a few
  percent in Doppler loss; at eight lanes the reported lane is therefore a
  coarse Doppler estimate (the model and the RTL agree bit for bit).
- At `gayal8` the latest clock sink is `u_history0`'s clock pin inside
  `corr8`, whose late lead (+0.266 ns at the block, +0.217 ns from the mean
  flop at the top) sets most of the 0.327 ns skew; release 2.0 leaves it as
  it is (`runs/gayal8_clock.rst`).
- CI is over its 20-minute aim: `.ci/run` from a fresh clone with an empty
  HOME took 1,407 s (run ci-fresh-1, commit 545dd8a; 1,813 s for the test
  command before the runs were shortened), and each top's function check
  takes about 19 to 23 minutes, nearly all of it the mutant check
  (`runs/ci.rst`). Each ping run needs at
  least about 1.31 million cycles (history fill, confirmation, program
  bound), and the mutants that no run catches (the two survivors and those
  later proved equivalent) cost every run of the bench. A top's runs take 66
  to 78 s of CPU time against the sign-off tool's guidance of 40 s
  (`tb/README.rst`, Run lengths).
- At the release commit 21d5252 the vector checks (`vectors-current`,
  `vectors8-current`) fail on a host whose BLAS library takes its AVX-512
  kernel, as CI's run of commit 1fbba91 did: the filter model's float32
  products then sum in another order. The vectors and the design are not
  affected; from commit 545dd8a the generator names the AVX2 kernel
  (`runs/ci.rst`).
- `make signoff` took 17,832 s (about five hours) in release-5. Its two
  heavy slots go to whichever job asks first, so `gayal8`'s fill, on the
  longest chain, waited about an hour behind two sign-off runs
  (`runs/release2.rst`, Wall time).
- The top-level run `attitude_timeout` checked only one of its two timeouts
  in releases 1.0 and 1.1 and in release-3; it checks both now.

## Release 1.0

Tag `v1.0` marks commit 2ad10ee9cde4bda08a29303a41ffeaddb6568eac, the commit
that release-1 built. The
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

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, the statistics clear: `CTRL` bit 10
zeroes `rpl_drops`, `rx_errors`, `peak_timeouts`, the fix count and
`sweep_max`, and keeps every other register and all datapath state. The
outcome wherever the clear meets another request is in `doc/interface.rst`.
`rtl/`, `tb/`, the constraints and the layout scripts of release 1.0 stay as
they were, so `make` still rebuilds release 1.0's databases; the RTL and test
change is in `eco/`, applied to a copy under `build/`. The ECO synthesizes the
patched RTL, copies the 80 changed registers' cones into release 1.0's routed
top, removes the 266 cells that become dead, places the new cells with every
other cell locked, reroutes only the touched nets and writes the GDS with seal
ring and fill (`runs/eco1.rst`, `doc/figures/gayal_eco1_cells.png`). `corr`
and its views are release 1.0's. Its hand-off is built by
`make handoff check-handoff HANDOFF_LEVELS="corr gayal_eco1" RELEASE=1.1
HANDOFF=build/handoff_1.1` (`doc/integration.rst`). Its figures are those of
the table above, from release-2 at commit
79f41cdee9e4e6da6392fbc69bddb6bac4114b8d.

## Release 2.0

Tag `v2.0` marks commit 21d5252b90d65eb05e76e3df1a13adc33385d6e4, the commit
that release-5 built. Release 2.0 is release 1.1 with eight Doppler lanes: the
lane-count patches of the RTL and testbench in `lanes8/` are applied after ECO
1's to a copy under `build/`, and the two levels `corr8` and `gayal8` are laid
out from that copy with settings of their own (`flow/lanes8/`); the layouts of
releases 1.0 and 1.1 are rebuilt unchanged beside them. What differs at the
pins and registers (lane fields, Doppler span, `sweep_cycles`), the outline,
the power at the workload and the SRAM clock table are in
`doc/integration.rst` (Release 2.0: eight lanes), and the pad and bond pad
positions in `doc/padmap8.rst`. Its figures are those of the release 2.0
table above, from release-5 (`runs/release2.rst`).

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
| `eco/` | release 1.1: the RTL and test patches of ECO 1, its bench rules and notes |
| `lanes8/` | release 2.0: the lane-count patches of the RTL and testbench, applied after ECO 1's, and the derivative's bench rules |
| `tools/` | everything that names a particular tool: make include, synthesis and equivalence scripts, versions |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations and locked limits of every level, open items in `signoff/pending` |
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
| `make test` | the test command of CI: model self-tests, generated files up to date (six and eight lanes), the function checks of `corr`, `gayal`, `gayal_eco1`, `corr8` and `gayal8` with mutants and coverage, extra top-level runs, the unit benches of the ECO and the derivative, `corr` through global placement with its checks and equivalence, the own checks and their self-tests, `gayal8`'s floorplan at global placement, early sign-off of every level |
| `make corr-views` | `corr` from RTL to GDS and its timing views |
| `make gayal-final` | the top from RTL to GDS, on `corr`'s views |
| `make signoff` | all five levels (`corr`, `gayal`, the ECO `gayal_eco1`, `corr8`, `gayal8`) from a clean checkout to GDS, `signoff run --record` on each, the strict antenna checks, the own checks on the three chips and the released DEFs against their digests, ending with a verdict per step |
| `make signoff-corr signoff-gayal signoff-gayal_eco1 signoff-corr8 signoff-gayal8 SIGNOFF_ARGS=--release` | the release bars on the same build, after `make signoff` |
| `make eco1-views` | release 1.1: the ECO on release 1.0's routed top, to GDS and timing views |
| `make eco1-unit eco1-bench` | release 1.1's unit bench and new top-level runs on the patched RTL |
| `make gayal8-final`, `make lanes8-unit lanes8-bench-extra` | release 2.0: both derivative levels to routed databases; its unit bench and extra top-level runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, with a manifest (`doc/integration.rst`) |
| `make check-handoff` | reads every hand-off view back with the tools' own readers |
