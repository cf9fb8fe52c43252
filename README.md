# Gayal-USBL

Gayal-USBL is a vehicle-side inverted-USBL positioning processor for AUV
navigation transceivers. It samples four hydrophones through an external
16-bit ADC, brings each channel to complex baseband, correlates it against
four 127-chip beacon codes at six Doppler offsets (eight in the eight-lane
chip), finds each ping's arrival
instant and direction, and combines them with the host's attitude stream in a
12-state error-state Kalman filter. Fixes go back to the host over a
byte-wide link. The chip is built in IHP SG13G2 at 140 MHz inside a 64-pad
ring, with one hardened partition (`corr`, the correlator bank with eight
SRAMs) under the top (`gayal`, with three more SRAMs).

<img src="doc/figures/gayal_routed.png" width="360" alt="Routed top level, placement view">

Routed top level with its routing, TopMetal grid and filler cells hidden (run `gayal-final-3`,
whose layout release-1, release-3, release-4 and release-5 rebuilt line for line); the floorplan and placement are in
`doc/figures/`.

**Releases 1.1.1 and 2.0.1: signed off on a work-tree build.** Release 1.1.1 is the six-lane chip of
release 1.1 and release 2.0.1 the eight-lane chip of release 2.0, each with
three mends of the function: the peak queue takes waiting codes in turn, a
fix program holds every input that it reads from its start to its end, and
`corr` counts a replica write that reaches it while its reset is released
(`mend/`, design review FM-1 to FM-8, `runs/mend.rst`). Both chips were laid
out again from their sources, the six-lane chip as the levels `corr_eco1` and
`gayal_eco1` in release 1.0's outline (no longer an ECO on release 1.0's
routed top) and the eight-lane chip as `corr8` and `gayal8`. The copies that
a program holds load on clock gates of their own, which brought `gayal8`'s
start utilization from 54.2% to 53.9% (FM-6). Run `mend-2`, a build of
commit 2559a3b made stage by stage in the work tree, laid out both tops again
and kept run `mend-1`'s correlator levels, whose sources did not change. It
gave SIGNOFF PASS at `gayal_eco1` and `gayal8`, with `corr_eco1` and `corr8`
signed off in mend-1 and release 1.0's `corr` and `gayal` rebuilt there with
their recorded DEFs. Every own check of the three chips passed, and both
hand-offs read back 49 of 49 items. The release bars passed at all four
mended levels on the same build. This build was not one `make signoff` from
a clean checkout.

**Release 2.0: signed off.** Release 2.0 is release 1.1's function at eight
Doppler lanes (span +-87.5 Hz), in levels of its own, `corr8` in `corr`'s
outline and `gayal8` with a core of 1753.92 um and a die of 2439.36 um
(5,950,477 um2), from 53.2% at the start (`doc/plan.rst`, Derivative: eight
lanes; `runs/lanes8.rst`). One `make signoff` from a clean checkout of commit
21d5252b90d65eb05e76e3df1a13adc33385d6e4 (run `release-5`) built all five
levels and gave SIGNOFF PASS at `corr`, `gayal`, `gayal_eco1`, `corr8` and
`gayal8`, with every own check of the three chips passing and the DEFs of
all five levels equal to their recorded digests (`runs/release_defs.txt` at
that commit; those of `corr8` and `gayal8` recorded from the build of an
earlier run of the same layouts, release-4). On the same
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
| 2.0.1 | 2559a3b0b6be71a44d2c4b3cee46822d026c29ae | none | mend-2 | `corr8`, `gayal8` (eight lanes, mended) |
| 1.1.1 | 2559a3b0b6be71a44d2c4b3cee46822d026c29ae | none | mend-2 | `corr_eco1`, `gayal_eco1` (six lanes, mended) |
| 2.0 | 21d5252b90d65eb05e76e3df1a13adc33385d6e4 | `v2.0` | release-5 | `corr8`, `gayal8` (eight lanes) |
| 1.1 | 79f41cdee9e4e6da6392fbc69bddb6bac4114b8d | `v1.1` | release-2 | `corr`, `gayal_eco1` (release 1.0's top with ECO 1) |
| 1.0 | 2ad10ee9cde4bda08a29303a41ffeaddb6568eac | `v1.0` | release-1 | `corr`, `gayal` |

To build and sign off releases 1.1.1 and 2.0.1 (and release 1.0's levels with
them) from a checkout of this commit, with `build/` empty:

    make signoff
    make handoff check-handoff HANDOFF_LEVELS="corr_eco1 gayal_eco1" RELEASE=1.1.1 HANDOFF=build/handoff_1.1.1
    make handoff check-handoff HANDOFF_LEVELS="corr8 gayal8" RELEASE=2.0.1 HANDOFF=build/handoff_2.0.1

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
side of 1723.68 um, now fixed numbers in the top's settings. The six-lane
chip keeps that outline, the pins and the pad ring, with LANES = 6.

## Targets and results

Figures of run mend-2: the sign-off runs `gayal_eco1-signoff-8` (release 1.1.1) and
`gayal8-signoff-6` (release 2.0.1), and the project's own checks on the same build ("own check"
rows). The correlator levels' figures and release 1.0's are those of run mend-1, whose layouts
mend-2 kept: `corr_eco1-signoff-1`, `corr8-signoff-4`, `corr-signoff-13` and `gayal-signoff-13`. Release 1.1's and release 2.0's figures are in `runs/eco1.rst` and `runs/release2.rst`.

| Target (specification) | Limit | Release 1.1.1 (`gayal_eco1`, `corr_eco1`) | Release 2.0.1 (`gayal8`, `corr8`) | Release 1.0 (`gayal`, `corr`) |
|---|---|---|---|---|
| core_clk | 140 MHz (7.142 ns) | met, both modes, every corner | met, both modes, every corner | met, both modes, every corner |
| setup slack, slow 1.08 V 125 C, 5% OCV, 0.2 ns | >= 0 | +0.410 ns (corr_eco1 +0.931 ns) | +0.529 ns (corr8 +0.658 ns) | +0.530 ns (corr +0.741 ns) |
| hold slack, all corners | >= 0 | +0.081 ns (corr_eco1 +0.105 ns) | +0.085 ns (corr8 +0.094 ns) | +0.077 ns (corr +0.092 ns) |
| flat timing across both levels, both modes (own check) | >= 0 | setup +0.410 ns, hold +0.081 ns | setup +0.529 ns, hold +0.085 ns | setup +0.530 ns, hold +0.077 ns |
| core_clk insertion, CLK pad to flops and SRAMs (own check) | <= 3.5 ns | 3.014 ns slow, 1.336 ns fast | 2.955 ns slow, 1.315 ns fast | 2.885 ns slow, 1.289 ns fast |
| skew, counting SRAM latency L (own check) | <= 0.6 ns | 0.445 ns slow, 0.197 ns fast | 0.388 ns slow, 0.210 ns fast | 0.318 ns slow, 0.209 ns fast |
| hold buffers (own check) | < 10% of cell area | 0.5% | 0.4% | 0.3% |
| utilization at start, square core (own check) | 53% | 53.5% of the 1723.68 um core | 53.9% of the 1753.92 um core | 52.6% of a 1723.68 um core |
| die area | release 1.0's outline; the eight-lane goal 5,949,600 to 5,951,300 um2 | 2409.12 um square (5,803,860 um2) | 2439.36 um square (5,950,477 um2) | 2409.12 um square |
| signal layers | Metal1 to Metal5 | met | met | met |
| static IR drop per rail (top 1.5%, corr 1.0%, summed 2.5%) | <= 2.5% | top 0.29% / 0.26%, summed 0.35% / 0.33% | top 0.35% / 0.31%, summed 0.41% / 0.37% | summed 0.36% / 0.34% (VDD / VSS) |
| current density (own check) | DC limits of the LEF | at most 28% of a limit | at most 31% of a limit | at most 22% of a limit |
| antennas across the correlator's edge (own check, strict deck) | kit's ratios | 0 markers at both levels | 0 markers at both levels | 0 markers at both levels |
| seal ring and fill (own check) | present, density rules | 97% of each edge on 8 layers, fill on every layer | 97% of each edge on 8 layers, fill on every layer | 97% of each edge on 8 layers, fill on every layer |
| scan (own check) | three balanced chains | 3,164, 3,164 and 3,165 flops | 3,415, 3,416 and 3,416 flops | 3,014, 3,014 and 3,016 flops |
| sweep_cycles (throughput) | <= 4,480 | 4,113 | 4,115 | 4,113 |
| cells after synthesis | about 32,000 | 12,437 + 36,051 | 16,232 + 36,571 | 12,436 + 35,366 |
| power at the workload | none | 86.1 mW with corr_eco1 (corr_eco1 36.6 mW) | 94.8 mW with corr8 (corr8 44.5 mW) | 86.5 mW with corr (corr 36.9 mW) |
| DRC, LVS | clean | clean at both levels | clean at both levels | clean at both levels |

What is closed: the specification, model and RTL of every unit; the
testbenches (all runs pass on RTL and on both levels' netlists from random
starts); mutants and coverage at both levels, in CI; the whole sign-off of
both levels in both modes at the slow, typical and fast corners, for releases
1.0, 1.1 and 2.0 from a clean checkout and with the release bars; the
project's own checks on the routed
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
pad map on the 110 um pitch, and its hand-off read back. For releases 1.1.1
and 2.0.1: the three mends in `mend/`, each with a test that fails on the
sources without them (`make mend-before-fails`, in CI) and passes with them;
better tests for the three mutants of the mends that survived run mend-1
(FM-8); both chips laid out again from their sources; the whole sign-off of
both tops on run mend-2's build and of the other four levels on run mend-1's,
whose layouts mend-2 kept; the release bars of the four mended levels and
the own checks of the three chips on mend-2's build, `gayal8`'s start
utilization among them; both hand-offs read back.

What is open or not done:

- Releases 1.1.1 and 2.0.1 were signed off on runs mend-1 and mend-2, builds of
  the work tree made stage by stage, not by one `make signoff` from a clean
  checkout, and the DEF digests recorded from mend-2's build
  (`runs/release_defs.txt`) have not been rebuilt by a second build. The
  release bars of releases 1.1.1 and 2.0.1 ran on mend-2's build.
- The copy of `P0_*` at the start of the initialization program has no test
  that writes `P0_*` at that moment.
- Sign-off takes at most twelve bench runs a level, so the three new
  top-level runs are one sign-off run, `mends`; `make mend-bench` and
  `make mend-before-fails` also run them one by one.
- `corr_tb`'s `replica_reset` looks at the last cycle with `rst_n` low only;
  a write earlier in the reset pulses while `rst_n` is still low, where the
  bench does not look.
- The testbench compares fix fields by the per-field rule of
  `tests/cases/README.rst`, which is tighter than the specification's
  Numerical model bound for the position and the clock bias and up to twice
  as loose for the range.
- The six-lane chip no longer keeps release 1.0's cells and clock tree.
  Release 1.1's ECO scripts stay in the tree outside the build and CI
  (`flow/gayal/eco1_layout.mk`, `flow/gayal/eco1_patch.tcl`,
  `flow/gayal/eco1_route.tcl`, `flow/lib/eco_cones.py`, `eco_frozen.py`,
  `added_cells.py`); they run at commit 21d5252 (tag `v2.0`).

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
- At the top, the rtl check leaves 617 compare points to sign-off's random
  runs, unproved: of 21,525 at release 1.0, 22,872 at release 1.1.1 and 23,448
  at release 2.0.1.
- The router's extraction does not take the kit's rules file nor the
  technology LEF's via resistance that sign-off uses, and reads clock leaf
  slews and long weakly driven nets as faster. `corr8` therefore keeps
  larger setup and electrical margins and smaller clock leaves
  (`runs/lanes8.rst`); the released levels keep their settings.
- The detector chooses a peak's lane by |I| + |Q|, which varies by up to 41%
  with the phase of a result, while neighbouring 25 Hz lanes differ by a few
  percent in Doppler loss; at eight lanes the reported lane is therefore a
  coarse Doppler estimate (the model and the RTL agree bit for bit).
- At `gayal8` the latest clock sinks are SRAM clock pins inside `corr8`
  (release 2.0: `u_history0`, +0.217 ns from the mean flop, skew 0.327 ns;
  release 2.0.1: `u_replica0`, +0.274 ns, skew 0.388 ns at slow), whose leads
  the top does not trim (`runs/gayal8_clock.rst`). At `gayal_eco1` the skew
  is 0.445 ns at slow, against release 1.1's 0.318 ns on release 1.0's tree.
- CI's time is near its 20-minute aim and depends on the machine: 825 s in
  ci-fresh-3 (commit 02757d0, all 26 steps passed), 999 s in ci-fresh-2 and
  1,407 s in ci-fresh-1 (commit 545dd8a, one run fewer a top), the last on
  another machine. Each top's function check takes about 13 to 23 minutes,
  nearly all of it the mutant check (`runs/ci.rst`).
  Each ping run needs at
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
change is in `eco/`, applied to a copy under `build/`. At release 1.1's commit the ECO synthesizes the
patched RTL, copies the 80 changed registers' cones into release 1.0's routed
top, removes the 266 cells that become dead, places the new cells with every
other cell locked, reroutes only the touched nets and writes the GDS with seal
ring and fill (`runs/eco1.rst`, `doc/figures/gayal_eco1_cells.png`). `corr`
and its views are release 1.0's. Its hand-off is built by
`make handoff check-handoff HANDOFF_LEVELS="corr gayal_eco1" RELEASE=1.1
HANDOFF=build/handoff_1.1` at that commit (`doc/integration.rst`). Its figures
are in `runs/eco1.rst`, from release-2 at commit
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
positions in `doc/padmap8.rst`. Its figures are in `runs/release2.rst`, from
release-5.

## Releases 1.1.1 and 2.0.1

Releases 1.1.1 and 2.0.1 are releases 1.1 and 2.0 with the function mends of
`mend/`, applied after ECO 1's patches and before the lane patches. The
six-lane chip is laid out from its sources as `corr_eco1` and `gayal_eco1`,
with release 1.0's outline, pads and flow and the settings in
`flow/gayal/eco1.tcl`; the eight-lane chip as `corr8` and `gayal8` with the
settings in `flow/lanes8/`. Both tops now put a delay cell on each direct data
crossing between the receive and core domains, which shift clocks alike, and
end no scan chain on a synchronizer's first stage; `gayal8` ends each chain on
the flop nearest its scan output pad among all the flops. What changes for
integration, and the hand-offs, are in `doc/integration.rst` (Releases 1.1.1
and 2.0.1). Their figures are those of the table above, from runs mend-2 and
mend-1 (`runs/mend.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), plan with floorplan and clocking (`plan.rst`), pad map, design review table, integration notes |
| `rtl/` | release 1.0's Verilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `microcode/` | sequencer programs and their assembler, which writes `rtl/seq_microcode.v` |
| `model/` | reference model and the generator of the test vectors in `tests/cases/` |
| `tb/` | testbenches: the chip, `corr`, and unit benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts: shared library in `flow/lib/`, one folder per level |
| `eco/` | release 1.1: the RTL and test patches of ECO 1, its bench rules and notes |
| `mend/` | releases 1.1.1 and 2.0.1: the function mends of the RTL and their tests, applied after ECO 1's patches, with their bench rules and notes |
| `lanes8/` | release 2.0 and on: the lane-count patches of the RTL and testbench, applied last, and the eight-lane bench rules |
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
| `make test` | the test command of CI: model self-tests, generated files up to date (six and eight lanes), the function checks of `corr`, `gayal`, `corr_eco1`, `gayal_eco1`, `corr8` and `gayal8` with mutants and coverage, extra top-level runs, the unit benches of the statistics clear and the eight-lane detector, the mends' runs on the unmended sources, `corr` through global placement with its checks and equivalence, the own checks and their self-tests, `gayal8`'s floorplan at global placement, early sign-off of every level |
| `make corr-views` | `corr` from RTL to GDS and its timing views |
| `make gayal-final` | the top from RTL to GDS, on `corr`'s views |
| `make signoff` | all six levels (`corr`, `gayal`, `corr_eco1`, `gayal_eco1`, `corr8`, `gayal8`) from a clean checkout to GDS, `signoff run --record` on each, the strict antenna checks, the own checks on the three chips and the DEFs against their digests, ending with a verdict per step |
| `make signoff-corr signoff-gayal signoff-corr_eco1 signoff-gayal_eco1 signoff-corr8 signoff-gayal8 SIGNOFF_ARGS=--release` | the release bars on the same build, after `make signoff` |
| `make corr_eco1-views gayal_eco1-views` | the six-lane chip's levels to GDS and timing views |
| `make eco1-unit eco1-bench` | the statistics clear's unit bench and top-level runs on the six-lane sources |
| `make mend-bench mend-before-fails` | the mends' new runs on both chips' sources, and on the same sources without the RTL mends, where each must fail as listed |
| `make gayal8-final`, `make lanes8-unit lanes8-bench-extra` | the eight-lane chip's levels to routed databases; its detector bench and extra top-level runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, with a manifest (`doc/integration.rst`) |
| `make check-handoff` | reads every hand-off view back with the tools' own readers |
