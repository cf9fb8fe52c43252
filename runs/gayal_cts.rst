Top clock tree
==============

Settings: flow as committed with this record, ``make gayal-cts``, from the placement of
``gayal_place.rst``. Latencies are from the CLK port at the slow corner unless noted.

Stock tree
----------

The tree builder alone, with corr's clock port as a sink of 1.74 ns insertion, built 17 levels and
1,270 buffers, with cells up to 1.1 mm apart::

    [INFO CTS-0901]  Latency 1283.1 - 3166.7 ps, skew 1883.6 ps

Planned trunk
-------------

The trunk is now built by hand (``flow/gayal/cts.tcl``, ``flow/lib/trunk.tcl``): a root buffer
under the CLK pad, a branch to corr's clock port, one arm up the west channel and along the middle
of each clear band of the north arm, and one along the south channel and up the east arm, with a tap
at every buffer of the arms. The tree builder makes the leaves under each tap only, and the groups
are then balanced to the latest one with buffer chains.

Each of these faults showed in a trunk run and was mended before the next:

===========================================  ===========================  ==============================
Fault                                        Seen                         Fix
===========================================  ===========================  ==============================
clock gate on a tap counted as a deep sink   12 levels for 141 sinks,     gate copy per tap, clocked off
                                             latency 4.9 ns balanced      the tap's tree
SRAM pins on a tap padded the tap too        north taps 1.0 to 1.5 ns     pins parked during the tree
one north spine, registers behind the        latest group 3.30 ns         a spine in each clear band
attitude SRAMs far from every tap
pre-tree ``tx_clk`` latency kept after the   transmit setup -1.27 ns      latency taken off in the stage
constraints were read again
SRAM branches of ``sg13g2_buf_8`` every      corr SRAMs +0.34 and +0.37   ``sg13g2_buf_16`` every 400 um,
250 um too slow for the far SRAMs            late against the mean        early ones trimmed
filter SRAM behind a delayed gate copy       +0.94 ns late                own gate copy, led at its clock
===========================================  ===========================  ==============================

Results after the tree (placement parasitics):

===========================================  ==========  ==========
Figure                                       slow        fast
===========================================  ==========  ==========
insertion, both levels                       2.94 ns     1.27 ns
skew, both levels, SRAMs with L              0.25 ns     0.14 ns
setup slack after repair                     +0.04 ns
hold slack after repair                                  +0.10 ns
===========================================  ==========  ==========

The routed figures are in ``gayal_final.rst``.
