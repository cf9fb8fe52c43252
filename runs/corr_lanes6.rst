corr at six lanes
=================

Settings: ``LANES`` = 6, synthesis aimed at 86% of the period, corr outline unchanged
(1300.80 x 1001.70 um). Flow as committed with this record, ``make corr-views``.

The partition was rebuilt from synthesis after the lane count changed, the reset synchronizer
moved into corr and the ring search got its registered read. Every stage reran on a content
change and nothing else was touched.

=====================================  ==============  ==============
Figure                                 before (8)      after (6)
=====================================  ==============  ==============
cells after synthesis                  16,185          12,482
registers                              2,684           2,122
cell area after synthesis (um2)        264,000         205,836
utilization of corr's core             65%             60.5%
setup slack after the final round      n/a             +0.73 ns
hold slack                             n/a             +0.11 ns
mean register clock latency, slow      n/a             1.738 ns
mean register clock latency, fast      n/a             0.755 ns
=====================================  ==============  ==============

SRAM clock lead (arrival plus L against the mean register arrival, slow corner)::

    u_history0.u_macro              1.165    0.905    0.342
    u_history3.u_macro              0.630    0.905   -0.193
    u_replica0.u_macro              1.055    1.044    0.371
    u_replica2.u_macro              0.600    1.044   -0.084
    mean flop clock arrival at slow: 1.728 ns

The top's grid stopped on the new abstract with ``PDN-0006`` (VDD on TopMetal1 blocked by
obstructions on TopMetal2 for u_corr). The abstract writer bloats TopMetal2 to the whole outline
once the layer holds any shape. The final stage now writes the TopMetal2 obstruction again as the
two SRAM stacks plus 5 um, which leaves the three cell bands open to the top's straps.

We kept corr's outline. The top's core shrank by 30.24 um only, and the outer bands of corr must
each stay tall enough for a TopMetal2 pair of the top's grid.

SRAM clock lead
---------------

The first run led the SRAM clocks through ``sg13g2_buf_8`` every 250 um. The two SRAMs farthest
from the clock port still arrived late, although their branches started at the earliest tree net,
and their spread took most of the chip's 0.6 ns skew target::

    u_history0.u_macro              1.165    0.905    0.342
    u_replica0.u_macro              1.055    1.044    0.371

Branches of ``sg13g2_buf_16`` every 400 um reach them in time. The delay of a branch is only
estimated when it is chosen, so an SRAM that then comes more than 0.05 ns early now gets delay
buffers in front of its pin. A first try that rebuilt the late branches instead hung each pin on its
branch's source for a moment, whose wire loaded the tree and moved every arrival by 0.7 ns, so it
was dropped.

==========================================  ==============  ==============
SRAM arrival + L less mean, slow            before          after
==========================================  ==============  ==============
spread over the eight SRAMs                 -0.19 to +0.37  -0.04 to +0.17
setup slack after the final round           +0.73 ns        +0.81 ns
==========================================  ==============  ==============

Sign-off of corr's slack and electrical checks on the final layout passes: setup +0.68 ns, hold
+0.075 ns, every slew, load and fanout within its limit.
