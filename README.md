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

<img src="doc/figures/gayal_placed.png" width="360" alt="Placed top level">

Placed top level (run `gayal-place-2`); the routed layout of `gayal-final-2` is in `doc/figures/gayal_routed.png`.

**Status: not signed off.** `corr` gives SIGNOFF PASS on its routed
layout. The top routes clean by the router's checks and passes timing in both
modes at every corner, power, IR, LVS and the level check, but sign-off still
fails on reset crossings, port pins above Metal5 and DRC (see
`signoff/pending`). The figures below come from commit 8b518e2's layouts
(runs `corr-signoff-2` and `gayal-partial-2` in `runs/signoff.rst`); the RTL
is frozen at that commit. LANES is 6.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core_clk | 140 MHz (7.142 ns) | met at both levels | corr-signoff-2, gayal-partial-2 |
| setup slack, slow 1.08 V 125 C, 5% OCV, 0.2 ns | >= 0 | corr +0.68 ns, top +0.47 ns | corr-signoff-2, gayal-partial-2 |
| hold slack, slow and fast | >= 0 | corr +0.075 ns, top +0.053 ns | corr-signoff-2, gayal-partial-2 |
| core_clk insertion, CLK pad to flops and SRAMs | <= 3.5 ns | 2.91 ns slow, 1.28 ns fast (own flat check) | checks on gayal-final-2, `runs/checks_routed.rst` |
| skew, counting SRAM latency L | <= 0.6 ns | 0.39 ns slow, 0.16 ns fast (own flat check) | checks on gayal-final-2 |
| hold buffers | < 10% of cell area | 0.4% (own check) | checks on gayal-final-2 |
| utilization at start, square core | 53% | 52.6%, core 1723.68 um square, die 2409.12 um | gayal-place-2 |
| signal layers | Metal1 to Metal5 | corr met; top: 40 port pins on TopMetal2 at the bond pads | gayal-partial-2 |
| static IR drop per rail | <= 2.5% (1.5% top, 1.0% corr) | top 0.29%, corr 0.07%, 0.36% summed (own check) | corr-signoff-2, gayal-partial-2 |
| seal ring and fill | present, density rules | seal ring and kit fill in the GDS; Metal2 to Metal5 fill coverage 19.5 to 23.1% over corr (25% needed) | gayal-signoff-1 |
| sweep_cycles (throughput) | <= 4,480 | 4,113 | workload run |
| cells (estimate) | about 32,000 | 12,474 (corr) + 35,781 (top) after synthesis | corr-signoff-2, gayal-signoff-1 |
| power at the workload | none | corr 36.7 mW, top 85.6 mW | corr-signoff-2, gayal-partial-2 |

What is closed: the specification, model and RTL of every unit; the
testbenches (all runs pass on RTL and, at corr, on both netlists from random
starts); mutants and coverage at both levels; corr's whole sign-off; the top's
timing, power, IR and LVS. What is open: the top's crossing entries for the
reset synchronizers, the port pin layer at the bond pads, the top's DRC
(Metal2 spacing and Metal1 pin grid markers in one region, and fill coverage
over corr), and a whole sign-off run of the top after these fixes. Six mutants
survive that no test reaches: two extra SRAM reads that change only power, a
bit of `sweep_max` that no sweep length sets, the clock gate's enable polarity
during operation, the divider's magnitude by one LSB below the fix time
tolerance, and a counter clear moved between two states where the count is
already 0.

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
as listed in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS
merge, the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

`build/` holds every product and may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model self-tests, generated files up to date, both levels' function checks with mutants and coverage, extra top-level runs, `corr` through global placement with its checks and equivalence, the own checks, early sign-off of both levels |
| `make corr-views` | `corr` from RTL to GDS and its timing views |
| `make gayal-final` | the top from RTL to GDS, on `corr`'s views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration |
