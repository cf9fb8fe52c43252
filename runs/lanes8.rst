Eight lanes: first full pass of corr8 and gayal8
================================================

Release 2.0 is release 1.1's function at eight lanes in an outline of its own (plan, Derivative:
eight lanes). Runs: lanes8-dev is the development of the two levels in the working build, with
partial sign-off runs between layouts, and release-3 is the clean-checkout ``make signoff`` of
commit b8ad9ae that built and signed off all five levels and gives the figures below.

Sizes
-----

First synthesis (``make lanes8-units``), pads and macros left out:

==========================  ============  ============  ============  ============
Figure                      corr          corr8         release 1.1   gayal8
==========================  ============  ============  ============  ============
cells                       12,436        16,217        35,605        35,889
registers                   2,122         2,684         6,922         7,114
lane copies (cells)         6 (9,349)     8 (12,482)
registers of the readout    467           595
registers of the detector                               1,964         2,156
==========================  ============  ============  ============  ============

The detector grows by 192 registers, the narrowed hold of two more lanes (DV-03). Synthesis
names only registers after their unit, so combinational cells are not split by unit.

corr8 in corr's outline
-----------------------

At the floorplan corr8's cells and SRAMs fill 65.1% of corr's core (1291.20 x 994.14 um), and
placement legalized at 71% of the rows. With corr's own settings, global routing stopped::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 139% near (14.4, 705.6) um.
    [WARNING GRT-1285] 424 nets must cross the edge of the area from (0.0, 0.0) to (1300.8, 900.0) um,
        but at these settings the router counts 260 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The SRAM rows span the core (784.48 + 40 + 416.64 um of SRAM and channel in a core 1291.2 um
wide), so every net between the bands crosses the north stack in the two 30 um end channels and
the 40 um channel between replica and history SRAM. A count from the placed DEF gave 383 nets
with pins both above and below the north stack at eight lanes, against 339 at six (12 more of them
replica read bits, the rest repair buffers' nets). The congestion report put the crowded
gcells at the channel mouths (x 14 to 29, 784 to 813 and 1267 um; y 691 to 698 and 936 to
943 um), with ``replica_read[0]`` bits among the sources. No cell sits in those channels, so
their Metal2 keeps Metal4's reserve (0.15 instead of 0.65, ``channel_adjustments`` in
``flow/lanes8/corr8.tcl``, set by region in ``flow/corr/groute.tcl``). Global routing then
passed, and detailed routing ended with 0 violations. corr keeps its outline: the placement
and routing give no reason to change it.

The first sign-off run of that layout passed everything but two items::

    fail setup/func/slow_1p08V_125C: -0.071866 ns (at least 0), busy_seen$_DFF_PN1_/Q to u_replica3.u_macro/A_ADDR[3]
    fail slew/func/typ_1p20V_25C: 150.01 ps (at most 150), history_read[0][1]$_DFF_PN0_/CLK

The flow's own timing of the same path read +0.527 ns. Sign-off's extraction gave the path's
long nets about 10% more capacitance, and its weak drivers (``nand2_1`` into 122 fF, slew
1.13 ns) lost 0.6 ns on it; the clock leaf read 91 ps in the flow and 150 ps in sign-off at the
typical corner. The router's extraction does not take the kit's rules file or the technology
LEF's via resistance that sign-off uses (a run with both set gave the same figures), so corr8's
settings make room instead: leaves of six sinks, setup repaired to 0.7 ns of the flow's slack.
That run passed slack and clocks and failed one slew::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_history1.u_macro/A_REN 0.615 ns (at most 0.5952)

With slew and load repaired to 60% of their limits (``electrical_margin`` 40), slack, clocks
and electrical passed; global routing even eased, from 133 to 33 gcell edges with more wires than
free tracks, and cell area rose 0.2%.

History word (DV-04)
~~~~~~~~~~~~~~~~~~~~

Each copy of the history word register feeds one pair of lanes. ``make corr8-history-fanout``
reads the routed corr8 at the slow corner with the flow's parasitics:

=====  ==========  =====  ===========  ======================  ===================
Copy   Registers   Loads  Worst slew   Worst net               Worst setup slack
=====  ==========  =====  ===========  ======================  ===================
0      32          172    0.420 ns     65.2 fF (bit 14)        +1.270 ns
1      32          117    0.230 ns     34.1 fF (bit 2)         +1.471 ns
2      32          108    0.266 ns     40.1 fF (bit 5)         +1.440 ns
3      32          147    0.264 ns     39.9 fF (bit 26)        +1.250 ns
=====  ==========  =====  ===========  ======================  ===================

The loads count the scan inputs of the next flops. No path from the history word is near the
limit, and sign-off's slew, capacitance and fanout checks pass on every net of corr8.

gayal8
------

The floorplan gives a start utilization of 53.2% at 58 steps of 30.24 um (1753.92 um), with
0.608 + 0.191 mm2 of top cells and SRAMs and 0.265 + 0.571 mm2 in corr8 (DV-01); the die is
2439.36 um and the pads stand 110 um apart. Placement, the tree and routing ran with release
1.0's settings. Global routing left 796 gcell edges over their adjusted capacity, all with free
tracks, and detailed routing ended with 0 violations. The flow's final report reads setup +0.38 ns
and hold +0.10 ns; the tree took 1,520 cells (4.7% of the cell area) and hold repair 177 cells
(0.3%). Sign-off's first timing of the layout in lanes8-dev, with corr8's final views, gave setup
+0.519 ns and hold +0.078 ns with slew, capacitance and clocks passing. Its trunk grows with the
core; the clock targets are in the own checks below.

Release-3
---------

Settings: a fresh clone of commit b8ad9ae with ``build/`` a new, empty link to a scratch disk,
and ``make signoff`` as one command (NUM_CORES 8), beside a CI run of the same commit. It ended
with every one of its twelve steps passing after 16,095 s. The heavy
jobs were held to two slots, and that order kept ``gayal8``'s fill waiting behind two antenna
decks while memory stood at 11 GB; the slot files were removed by hand twice (after
``gayal``'s run and after ``gayal8``'s fill) so that the waiting jobs started, with at most four
heavy jobs and 29 GB in use. The layouts do not depend on that order. The released levels::

    SIGNOFF PASS corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gayal: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS gayal_eco1: 31 passed; not applicable: rebuilt, faults, record

with release-2's figures (setup +0.741, +0.530 and +0.316 ns; hold +0.092, +0.077 and
+0.077 ns), every own check of both released chips passing with release-2's lines
(``runs/signoff/release3_checks.txt``, ``release3_eco1_checks.txt``), and::

    PASS corr: build/corr/final/corr.def equals the recorded layout (c68adeda01e3be3f)
    PASS gayal: build/gayal/final/gayal.def equals the recorded layout (7918779b89fcd3c6)
    PASS gayal_eco1: build/gayal_eco1/final/gayal.def equals the recorded layout (b3e9577ebb00123c)

The derivative (``runs/signoff/release3_corr8.txt``, ``release3_gayal8.txt``)::

    SIGNOFF PASS corr8: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gayal8: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================================  ============================  ===========================
Figure                                     corr8                         gayal8
=========================================  ============================  ===========================
setup slack, slow (sign-off)               +0.793 ns                     +0.519 ns
hold slack, all corners                    +0.074 ns                     +0.078 ns
power at the workload                      44.36 mW                      93.34 mW with corr8
static IR drop VDD / VSS                   0.077% / 0.065%               0.34% / 0.30%
DRC, LVS                                   clean                         clean
sweep_cycles                               4,115                         4,115
=========================================  ============================  ===========================

Own checks on the derivative chip (``runs/signoff/release3_lanes8_checks.txt``):

=========================================  ======================================================
Own check                                  Result
=========================================  ======================================================
reset unknowns, four states                no control output unknown after reset
hold buffers                               0.3% of the cell area
clock insertion and skew (slow, fast)      2.971 and 1.313 ns; 0.453 and 0.194 ns, 11 SRAMs with L
flat timing, both modes                    setup +0.519 ns (func slow), hold +0.074 ns (fast)
IR drop summed, current density            0.42% VDD, 0.37% VSS; at most 18% of a DC limit
seal ring and fill                         97% of each edge on 8 layers; fill on every layer
strict antennas                            0 markers in 31 categories at corr8 and gayal8
floorplans                                 both pass; start utilization 53.2%, die and core as
                                           set, pads in pin order on their sides
supply points                              ``signoff/gayal8_power.toml`` matches the grid
scan flush                                 three chains of 3,265, 3,266 and 3,267 flops through
                                           both levels, flush pattern intact
=========================================  ======================================================

The skew rose from 0.318 ns at release 1.0 to 0.453 ns at the slow corner with the larger core;
the trunk and its balance buffers were not rebalanced for it.

The function checks in CI at the same commit (``.ci/run``, empty HOME, 22 steps, all PASS in
4,822 s beside release-3): ``corr8`` 163 s and ``gayal8`` 1,455 s with mutants and coverage,
the derivative's unit bench 0 s, extra runs 23 s, floorplan at global placement 130 s, early
sign-off 19 s and 41 s; 1,831 s in all for the derivative. At ``gayal8`` 29 of 30 mutants were
caught and 19 of 20 in control logic; the survivors are release 1.0's (``tb/README.rst``).


Layout picture
--------------

``doc/figures/gayal8_routed.png`` (routed top) and ``doc/figures/corr8_placed.png`` (placed
corr8), from ``make lanes8-picture``. Both now show run mend-1's layouts (``runs/mend.rst``), as
placement views (R5-2 of ``doc/design_review.rst``).

What failed, by class
---------------------

- Routing: corr8's global route with corr's settings (424 nets for 260 tracks across the north
  stack), mended by the channel reserve.
- Timing: sign-off read one SRAM address path 0.072 ns short and one clock leaf 0.01 ps over its
  slew limit where the flow read +0.527 ns and 91 ps; then one SRAM enable slew 3% over its limit.
  Mended by corr8's margins and leaf size.
- Method: the kit's extraction rules and the LEF's via resistance in the router, which changed
  nothing (1).
- Build: a development fill of gayal8 made stale by the corr8 fix, stopped by hand (1).
- Sign-off: development runs whose GDS was being rewritten (drc, lvs) or whose corr8 verdict
  did not exist yet (power, ir), or whose bench was still six-lane (power, ir); none in
  release-3.


After release-3
---------------

The comparison of ``signoff/gayal8_power.toml`` with the grid printed no FAIL line when it failed
(its ``diff`` ended the shell first); it now does, and ``selftest-gayal8-power`` shows it failing
on release 1.0's points, in CI's derivative floorplan step. Neither CI nor ``make signoff`` was
run again at that commit; the floorplan step and the self-test were run by hand and pass.

CI in tracks
------------

Run ci-tracks: .ci/run from a fresh clone of commit 83cd4bf with an empty HOME, on an otherwise
idle machine. The seven short steps run first, in turn; four tracks then run side by side, the
function checks at four cores each and the layout steps at the flow's eight threads. All 22 steps
passed; the test command took 1,813 s and the whole script, with its installs, 1,955 s.

=================  ==========================================================  ==========
Track              Steps (seconds)                                             Track time
=================  ==========================================================  ==========
prelude            model-tests 2, vectors-current 17, vectors8-current 20,     42 s
                   microcode-current 1, padmap-current 0, eco1-unit 2,
                   lanes8-unit 0
release 1.0        corr-function 180, gayal-function 1,478,                    1,675 s
                   gayal-extra-runs 17
release 1.1        gayal-eco1-function 1,467                                   1,467 s
derivative         corr8-function 194, gayal8-function 1,566,                  1,771 s
                   lanes8-extra-runs 11
layout             corr-placed 32, own-checks 27, corr-early 31,               887 s
                   gayal-early 472, gayal-eco1-early 78,
                   lanes8-floorplan 165, corr8-early 24, gayal8-early 58
=================  ==========================================================  ==========

The derivative's track is the longest and sets the time; the release 1.0 track ends 96 s
before it. Run in turn, the derivative's steps had taken 1,831 s (release-3's CI run above). CI
is still over the 20-minute aim. The three top-level mutant checks dominate: each
repeats the bench's runs, which take 80 to 110 s together at a top (workload alone 28 to 30 s),
against the 40 s that the sign-off tool's guidance gives for all runs together. Shorter runs
would change release 1.0's and 1.1's sign-off benches, which this pass leaves as they are.
