ECO 1: statistics clear on the routed top
=========================================

Release 1.1 adds ``CTRL.stats_clear`` (interface note, Statistics clear). The change was made as a
functional ECO on release 1.0's routed top database, as ``make`` rebuilds it, and ``corr`` and its
views were reused unchanged. Runs: eco1-dev is the development of the stages in the working build
(with its own sign-off run, gayal_eco1-signoff-1), and release-2 is the clean-checkout ``make
signoff`` of release 1.1 that gives the figures below.

The stages
----------

- ``make eco1-src`` copies ``rtl/`` and ``tb/`` under ``build/gayal_eco1/src`` and applies
  ``eco/*.patch``.
- The patched RTL goes through the top's own synthesis script (35,645 cells against 35,366, the
  same 6,922 registers).
- ``flow/lib/eco_cones.py`` writes the fan-in cones of the changed registers, from their D pins back
  to registers, clock gates, pads and macros: 80 registers (the four counters and ``sweep_max``)
  and 334 gates. The register list comes from the always blocks that the patch touches, and
  sign-off's equiv and rtl checks of the result show it is complete.
- ``flow/gayal/eco1_patch.tcl`` opens release 1.0's final database, copies the gates in with the
  prefix ``eco1_``, connects their inputs to the nets that the same registers, pads and macros drive
  in the layout, moves each register's D pin to its new cone and sweeps the old cones back from the
  freed nets (266 cells). New gates start at the mean of their neighbours, twenty passes of
  averaging pull each chain together, and legalization moves only them: every other cell is
  locked, and fill cells are taken out and put back wherever no new gate landed (403 were not).
  Repair then sizes and buffers only the new gates and the touched nets, because every other cell
  and net of the start layout is marked untouchable. Global routing follows every edit
  incrementally.
- ``flow/gayal/eco1_route.tcl`` routes the nets whose wires the patch took away, checks antennas
  (repairing and routing again up to three times, not needed here), and fills the free sites with
  cells of its own prefix. The top's own final stage, views and GDS finish (seal ring, metal fill,
  kit fill) follow.

Cause and fix along the way
---------------------------

- A structural comparison of the two syntheses named 5,477 of 6,922 registers as changed, since
  synthesis maps the whole top again, and the equivalence tool refused the two netlists as a pair.
  The list is now the patch's own registers.
- The first cones, placed at the mean of their fixed neighbours, missed setup by 7.31 ns at global
  route: the decode of ``CTRL`` sits by the receive parser, about 1,000 um from the counters in the
  north-east corner, and eight gates were legalized up to 343 um away. The averaging passes took that
  to -0.39 ns, and repair to -0.30 ns.
- The counter then added its increment to a zero that the clear selected, so the clear from across
  the core led a 16-bit carry chain. The patch now selects the clear last
  (``count <= {14'd0, increment}``), which has the same function; after repair the new paths met
  with +0.72 ns at global route.
- Repair without the untouchable marks resized 2,515 cells of the frozen layout at once ("sized
  together, for slack and area"), and legalization with those cells locked failed (DPL-0036).
- The sign-off run of the development build failed DRC, LVS and levels, because its ``corr``
  verdict was older than the ``corr`` GDS of that build (markers inside ``corr``'s outline only,
  with the same shapes there as in release 1.0's GDS). A clean build signs ``corr`` off first.
- The netlist runs of the new tests were judged on the simulator's closing warning line instead
  of the bench's last line; the make rule now skips those lines.

Before and after
----------------

Figures of the ECO stages are the same in eco1-dev and release-2, whose stage logs they come from.

==================================  ====================  ====================
Figure                              release 1.0 (gayal)   release 1.1 (ECO)
==================================  ====================  ====================
cells added / removed                                     387 / 266
cells resized / moved                                     0 / 0
nets rerouted                                             883
fill cells removed / added                                403 / 535
setup slack, slow (sign-off)        +0.530 ns           +0.316 ns
hold slack, all corners             +0.077 ns            +0.077 ns
power at the workload (with corr)   86.30 mW           86.32 mW
static IR drop VDD / VSS            0.29% / 0.26%              0.29% / 0.26%
DRC, LVS                            clean                 clean
==================================  ====================  ====================

The worst setup path of release 1.1 is a new one: ``u_host_rx.u_parser.rx_errors[0]`` to
``u_regs.u_rx_errors.count[0]``, 5.77 ns of data across the core, with +0.316 ns to spare
(release 1.0's worst path, +0.530 ns, is unchanged and second). Hold is release 1.0's figure.
The flow's own final report reads +0.14 ns setup and +0.10 ns hold at both tops.

Release-2
---------

Settings: a fresh clone of commit 79f41cdee9e4e6da6392fbc69bddb6bac4114b8d with ``build/`` a new,
empty link to a scratch disk, and ``make signoff`` as one command (NUM_CORES 8). It ended with
no failed step after 9,034 s, beside a CI run and the release bars of ``corr`` and ``gayal``
on the same machine::

    SIGNOFF PASS corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gayal: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS gayal_eco1: 31 passed; not applicable: rebuilt, faults, record

Release 1.0's layouts came out equal to release-1's (both final DEF files line for line), and
their sign-off figures equal the record. The ECO's DEF equals that of eco1-dev. The release
bars, run after it on the same build with ``--release`` (``gayal_eco1`` with ``-j 4`` as in
the Makefile, each into its own output folder)::

    SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS gayal: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS gayal_eco1: 32 passed; not applicable: rebuilt, faults

``[frozen]`` against release 1.0's final DEF passed all seven items (ports, pins, pin order,
outline, clock tree, placement, with the 266 removed cells as its only exceptions), and the
goals were met: no cell of release 1.0 moved, and 387 cells added, 266 removed, 0 resized and
883 nets rerouted were recorded. equiv proved the ECO netlist equal to the patched RTL's
synthesis, and rtl compared it with the patched Verilog (616 of 21,525 points on random runs).

Own checks on the ECO layout (``runs/signoff/release2_eco1_checks.txt``), each PASS:

=========================================  ======================================================
Own check                                  Result
=========================================  ======================================================
reset unknowns, four states (patched RTL)  no control output unknown after reset
hold buffers                               0.3% of the cell area
clock insertion and skew (slow, fast)      2.885 and 1.289 ns; 0.318 and 0.209 ns, 11 SRAMs with L
flat timing, both modes                    setup +0.316 ns (func slow), hold +0.077 ns (shift fast)
IR drop summed, current density            0.36% VDD, 0.33% VSS; at most 22% of a DC limit
seal ring and fill                         97% of each edge on 8 layers; fill on every layer
strict antennas                            0 markers in 31 categories
scan flush                                 chains of 3,014, 3,014 and 3,016 flops, as before
floorplans                                 both pass; start utilization 52.8% of the fixed core
frozen list                                266 removed cells, all listed
new tests on release 1.0                   the unit bench and both new runs fail as expected
                                           (18, 3 and 5 expected FAIL labels)
=========================================  ======================================================

The new tests pass on the ECO's netlists in sign-off's gate-level runs (files.synth and the
final netlist, three random starts and all ones, 20 of 20 items), and they fail on release 1.0's
routed netlist (own check above). Mutants drawn from the patched RTL left the same two survivors
as release 1.0: ``sweep_max[6]`` stuck at 0, which no sweep length of this configuration sets
(lengths are 17 + 1,024 per loaded code), and the divider count constant of
``detector_interp``; neither is in the new logic. The unit bench, whose sweeps have free
lengths, caught the ``sweep_max[6]`` mutant in a run by hand (10 FAIL lines, seed 1), but it is
no sign-off bench.

Wall time
---------

============================================  ================  ============================================
Step (release-2)                              Time              Note
============================================  ================  ============================================
release 1.0's top, RTL to routed database     52 s              synthesis and every layout stage
ECO, patched sources to routed database       18 s              synthesis 8 s, patch and placement 6 s,
                                                                routing 2 s, final stage 2 s
GDS finish of release 1.0's top               24 min            seal ring, metal fill, kit fill
GDS finish of the ECO                         34 min            the same steps, beside two sign-off runs
sign-off, corr / gayal / gayal_eco1           9 / 40 / 59 min   with the CI run and antenna runs beside
``make signoff`` in all                       151 min
release bars, corr / gayal / gayal_eco1      5 / 22 / 42 min   each in its own output folder
hand-off of release 1.1                       92 s              ``make handoff check-handoff``, 59 items PASS
============================================  ================  ============================================

What failed, by class
---------------------

- Method: structural detection of changed registers (1), the equivalence tool as a comparison of
  two netlists (2 refusals), a memory blow-up of the first cone digest (1).
- Script: a destroyed net left in the sweep's work list (1), a recipe calling a picture script
  that had been folded away (1), a bench verdict reading the simulator's warning line (1).
- Timing: the first placements of the cones (-7.31 and -0.39 ns at global route), mended by the
  averaging passes and the clear selected last.
- Repair: global resizing of frozen cells, which broke legalization (1).
- Build: one make call with another thread count, which restamped ``corr``'s stages (stopped and
  rebuilt, the same layout).
- Sign-off: the development run's stale ``corr`` verdict (drc, lvs, levels) and its missing record
  row; none of these in release-2.


CI
--

``.ci/run`` from a fresh clone of 79f41cd with an empty HOME passed all 14 steps in 1,904 s,
beside release-2 (the ECO's function check with mutants took 1,011 s of it, at four cores). The
commits after 79f41cd change documents, the picture script and its make rule only; CI was not
run again on them.

Picture
-------

``doc/figures/gayal_eco1_cells.png`` shows the 387 cells that the ECO added, found by comparing
the ECO's final DEF with release 1.0's and leaving fill out, over the whole die with every other
standard cell hidden. It was redrawn in lanes8-dev from the ECO layout as rebuilt there, whose
final DEF has the digest recorded from release 1.1's commit.
