Project checks on the routed layouts
====================================

We ran ``make checks-routed`` on the final stage of both levels: ``corr`` as
built for six lanes, and the top after its re-synthesis with the clock gate
enable register (``gates_open``), streamed with seal ring and the kit's metal,
Activ and GatPoly fill. The netlists, parasitics and IR reports came from whole
sign-off runs of these two layouts in ``build/signoff/corr`` and
``build/signoff/gayal``. The scripts had only met stand-ins and ``corr``
before, and a first pass on the previous top layout showed four faults in the
checks themselves.

Faults in the checks
--------------------

- The clock check counted the 192 receive registers behind the clock mux as
  core_clk sinks, because ``all_registers -clock`` ignores the case analysis on
  ``test_mode``. Their rx_clk arrival of 1.49 ns set the minimum::

      corner slow: 9043 flops, 11 SRAMs
      flop arrival: min 1.487, mean 2.819, max 3.119 ns
      FAIL clock skew slow: 1.631 ns, limit 0.600 ns

  The check now keeps the pins whose own clocks are core_clk alone, and fails a
  pin that core_clk shares with another clock. The clock gates were never among
  the sinks.
- The scan flush could not elaborate the top's netlist, since the kit has no
  model of ``bondpad_70x70``. An empty model now stands in ``checks/``.
- The current density check left about 30,000 solver segments per rail
  unmatched on the top (``373201 of 403001 segments matched`` for VDD). They
  lay on the middle metals of the rail via stacks, inside the pad ring, and on
  the large TopVia2 arrays where the ring meets the pad links, whose solver
  nodes stand up to 4 um outside the array. Via pads now count as wire, a
  node may lie up to 6 um outside a via's outline, a via carries the sum of its
  segments, and segments inside pad cells and bond pads are counted but not
  judged.
- The floorplan check exempted the chip's ports on the bond pads from the
  signal layers, while sign-off's routing check fails the same 40 ports on
  TopMetal2. The exemption is gone.

The clock and flat timing checks now also fail when a driver with loads has
no parasitics. With ``corr``'s SPEF left out, 17,163 drivers failed there and
skew read 0.694 ns. The flat self-test reads a SPEF that leaves the delay
chain out, so it covers this too.

Figures
-------

The third column is ``make checks-routed`` on corr-final-3 and gayal-final-3, read against the
outputs of the whole sign-off runs corr-signoff-6 and gayal-signoff-5; the seal ring and fill
check ran on the GDS of commit f0631e3.

=============================  ======================  ======================  ======================
Check                          previous layouts        final-2 layouts         final-3 layouts
=============================  ======================  ======================  ======================
hold buffers                   0.3% of 1,047,328 um2   0.4% of 1,044,806 um2   0.3% of 1,042,086 um2
insertion, slow / fast         3.119 / 1.376 ns        2.914 / 1.275 ns        2.885 / 1.289 ns
skew with L, slow / fast       0.453 / 0.215 ns        0.391 / 0.162 ns        0.318 / 0.209 ns
flat func, setup slow          +0.035 ns               +0.474 ns               +0.530 ns
flat func, hold slow / fast    +0.300 / +0.029 ns      +0.315 / +0.075 ns      +0.311 / +0.088 ns
flat shift, setup slow / fast  +2.906 / +2.493 ns      +2.926 / +2.508 ns      +10.914 / +16.349 ns
flat shift, hold slow / fast   +0.089 / +0.017 ns      +0.053 / +0.075 ns      +0.312 / +0.077 ns
IR drop VDD / VSS, summed      could not run           0.36% / 0.34%           0.36% / 0.33%
worst current density          Metal1, 27% of limit    Metal1, 25% of limit    Metal1, 22% of limit
scan chains                    could not run           3014, 3014, 3016 flops  3014, 3014, 3016 flops
seal ring, every side          97% on 8 layers         97% on 8 layers         97% on 8 layers
floorplan ``corr``             pass                    pass                    pass
floorplan top                  pass                    fail, 40 ports on TM2   pass
fill, inside the ring          every layer             every layer             every layer; Metal2
                                                                               27.4%, Metal5 24.9%
=============================  ======================  ======================  ======================

In gayal-final-3 the shift constraints bound the receive inputs by a maximum delay of half the
shift period (no host drives them during shift), which is why the shift setup figures rose.

The previous top layout was checked against sign-off outputs in which the
drop of VDD had no figure (a power source off the wire), so the IR check failed
there as it must. With corrected sources it gave 0.14% / 0.15% at the top, but
that run left ``corr``'s power out of the top.

The final IR figures are 0.29% / 0.27% at the top, with ``corr`` counted by
its own run's 36.7 mW, and 0.07% / 0.07% inside ``corr``. Segments inside pad
cells (595 on VDD, 538 on VSS, up to 1.9 mA) are not judged.

Insertion and skew per SRAM at slow on gayal-final-3, arrival plus L less the flop mean of
2.756 ns (the final-2 figures, against a mean of 2.745 ns, in brackets):

============================  ===============  ========  ===================================
SRAM clock pin                arrival (ns)     L (ns)    vs mean (ns)
============================  ===============  ========  ===================================
``u_attitude.u_ram_a``        1.661            1.076     -0.020 (-0.088)
``u_attitude.u_ram_b``        1.647            1.076     -0.033 (-0.137)
``u_sequencer.u_filter_ram``  1.728            0.905     -0.123 (-0.112)
``u_corr/u_history0`` to 3    1.789 to 2.031   0.905     -0.062 to +0.180 (-0.009 to +0.235)
``u_corr/u_replica0`` to 3    1.573 to 1.776   1.044     -0.138 to +0.064 (-0.025 to +0.107)
============================  ===============  ========  ===================================

At fast the same pins lie within -0.126 and +0.015 ns of the flop mean of
1.206 ns.

The chip's chains run from ``corr`` into the top, and ``corr`` alone flushes
707, 707 and 708 flops. The whole of ``make checks-routed`` took about five
minutes before the antenna check, which adds about 25.

Strict antenna check
--------------------

``make check-antenna-corr`` and ``make check-antenna-gayal`` ran side by side on the final GDS of
corr-final-3 and gayal-final-3, the top with seal ring and fill, at four threads each. Neither
level has a marker in any of the deck's 31 categories::

    corr: 0 markers in 31 categories of build/checks/antenna_corr.lyrdb
    gayal: 0 markers in 31 categories of build/checks/antenna_gayal.lyrdb

=====  ===================  =======  ===========  ===========
Level  Polygons (deep)      Markers  Wall time    Peak memory
=====  ===================  =======  ===========  ===========
corr   15,943,037           0        3 min 17 s   1.1 GiB
gayal  35,662,396           0        21 min 21 s  2.9 GiB
=====  ===================  =======  ===========  ===========

Every net of the chip, those that cross ``corr``'s edge included, therefore stays under the
limits without a diode (200 for metal, 20 for vias) when each layer counts only until a diode
joins the net. The deck's net evaluations run on one core whatever the thread count, and both
runs used about one CPU.

The self-test's GDS shows the difference between the decks. Its net whose diode only Metal3
joins to the Metal2 plate passes the kit's deck and fails the strict one:

==========================  ===========  ===========
Category                    kit's deck   strict copy
==========================  ===========  ===========
Ant.b_Metal2                0            1 (8,002.5)
Ant.b_Metal3 to TopMetal2   1 each       2 each
==========================  ===========  ===========

The figure in brackets is the cumulative ratio, against the limit of 200.

Open
----

- Not judged here: current density inside the kit's pad cells, and the
  receive registers' skew on rx_clk.
