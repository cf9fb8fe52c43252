Release 1.0: clean-checkout sign-off
====================================

Settings: a fresh clone of commit 2ad10ee with ``build/`` a new, empty link to a scratch disk,
``make signoff NUM_CORES=8`` as one command, then ``make signoff-corr signoff-gayal
SIGNOFF_ARGS=--release`` on the same build. Run names are those of ``runs/README.rst``: release-1
is the build and its recording sign-off runs (corr-signoff-8, gayal-signoff-8), and corr-release-1 and
gayal-release-1 are the two runs with the release bars. Excerpts of the console output are in ``runs/signoff/release1_*``.

Results
-------

``make signoff`` ended with exit 0 after 3,947 s. Both sign-off runs gave SIGNOFF PASS and every
own check passed::

    SIGNOFF PASS corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gayal: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars (``--release``, which compare every figure with the record just written):

    SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS gayal: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 3.4 and 15.9 minutes, with every figure within the record (16 and 17
items) and the top's three goals, the die area of the frozen outline among them, met. The
figures of release-1:

==============================  ===============================  ===============================
Figure                          corr                             gayal (with corr)
==============================  ===============================  ===============================
setup slack, slow               +0.741 ns                        +0.530 ns
hold slack, all corners         +0.092 ns                        +0.077 ns
power at the workload           36.9 mW                          86.3 mW
static IR drop (VDD)            0.07%                            0.29%, summed 0.36%
cells after synthesis           12,436                           35,366
die                             1300.8 x 1001.7 um               2409.12 um square
DRC, LVS                        clean                            clean (854 Pad.fR markers in the
                                                                 kit's pad cells not counted)
mutant survivors                2 (#96, #104)                    2 (#13, #112)
==============================  ===============================  ===============================

=========================================  ======================================================
Own check                                  Result
=========================================  ======================================================
reset unknowns, four states                no control output unknown after reset
hold buffers                               0.3% of the cell area
clock insertion and skew (slow, fast)      2.885 and 1.289 ns; 0.318 and 0.209 ns, 11 SRAMs with L
flat timing, both modes                    setup +0.530 ns (func slow), hold +0.077 ns (shift fast)
IR drop summed, current density            0.36% VDD, 0.33% VSS; at most 22% of a DC limit
                                           (Metal1 rails)
seal ring and fill                         97% of each edge on 8 layers; fill on every layer
strict antennas                            0 markers in 31 categories at both levels
scan flush                                 chains of 3,014, 3,014 and 3,016 flops
floorplans                                 both pass; start utilization 52.6% of the fixed core
=========================================  ======================================================

The layouts equal those of corr-final-3 and gayal-final-3: both final DEF files are the same
line for line, and every sign-off figure but the top's power (86.3011 mW before, 86.3029 mW now,
from the bench's activity) is unchanged in ``runs/signoff.csv``. The GDS files differ only in
their time stamps.

Wall time
---------

=========================================================  ========
Step                                                       Minutes
=========================================================  ========
``corr``: synthesis to final stage and three timing views  0.4
``corr``: GDS and metal fill                               1.9
top: synthesis to final stage                              1.1
top: GDS, seal ring, metal fill, the kit's fill            21.7
sign-off of ``corr``                                       7.2
sign-off of the top                                        28.2
strict antennas (beside sign-off): ``corr``, top           2.7, 19.1
own checks after sign-off                                  5.2
whole ``make signoff``                                     65.8
=========================================================  ========

A rehearsal of the same command on commit 7087ec5 (before the fixed outline, the antenna check
and the new bench run) gave the same layouts and figures in 68 minutes.

Not run or not judged
---------------------

- The strict antenna deck never applies the kit's limits for a net with a diode (Ant.e, Ant.f),
  so a net whose diode joins at Metal1 with a ratio beyond them passes it. Sign-off's antenna
  check covers such nets inside each level, not across ``corr``'s edge.
- ``rtl`` at the top is not a full proof: 617 of 21,525 compare points rest on 20,000 random
  cycles.
- Current density inside the kit's pad cells and the receive registers' skew on ``rx_clk`` are not
  judged.
