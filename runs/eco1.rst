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
setup slack, slow (sign-off)        @REL_SETUP@           @ECO_SETUP@
hold slack, all corners             @REL_HOLD@            @ECO_HOLD@
power at the workload (with corr)   @REL_POWER@           @ECO_POWER@
static IR drop VDD / VSS            @REL_IR@              @ECO_IR@
DRC, LVS                            clean                 @ECO_DRC@
==================================  ====================  ====================

@RESULTS@
