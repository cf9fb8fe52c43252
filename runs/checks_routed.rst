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

=============================  ==========================  ==========================
Check                          previous layouts            final layouts
=============================  ==========================  ==========================
hold buffers                   0.3% of 1,047,328 um2       0.4% of 1,044,806 um2
insertion, slow / fast         3.119 / 1.376 ns            2.914 / 1.275 ns
skew with L, slow / fast       0.453 / 0.215 ns            0.391 / 0.162 ns
flat func, setup slow          +0.035 ns                   +0.474 ns
flat func, hold slow / fast    +0.300 / +0.029 ns          +0.315 / +0.075 ns
flat shift, setup slow / fast  +2.906 / +2.493 ns          +2.926 / +2.508 ns
flat shift, hold slow / fast   +0.089 / +0.017 ns          +0.053 / +0.075 ns
IR drop VDD / VSS, summed      could not run, see below    0.36% / 0.34%
worst current density          Metal1, 27% of limit        Metal1, 25% of limit
scan chains                    could not run               3014, 3014, 3016 flops
seal ring, every side          97% on 8 layers             97% on 8 layers
floorplan ``corr``             pass                        pass
floorplan top                  pass                        fail, 40 ports on TM2
=============================  ==========================  ==========================

The previous top layout was checked against sign-off outputs in which the
drop of VDD had no figure (a power source off the wire), so the IR check failed
there as it must. With corrected sources it gave 0.14% / 0.15% at the top, but
that run left ``corr``'s power out of the top.

The final IR figures are 0.29% / 0.27% at the top, with ``corr`` counted by
its own run's 36.7 mW, and 0.07% / 0.07% inside ``corr``. Segments inside pad
cells (595 on VDD, 538 on VSS, up to 1.9 mA) are not judged.

Insertion and skew per SRAM at slow, arrival plus L less the flop mean of
2.745 ns:

============================  ===============  ========  ==================
SRAM clock pin                arrival (ns)     L (ns)    vs mean (ns)
============================  ===============  ========  ==================
``u_attitude.u_ram_a``        1.581            1.076     -0.088
``u_attitude.u_ram_b``        1.532            1.076     -0.137
``u_sequencer.u_filter_ram``  1.728            0.905     -0.112
``u_corr/u_history0`` to 3    1.830 to 2.075   0.905     -0.009 to +0.235
``u_corr/u_replica0`` to 3    1.675 to 1.807   1.044     -0.025 to +0.107
============================  ===============  ========  ==================

At fast the same pins lie within -0.086 and +0.070 ns of the flop mean of
1.199 ns.

The chip's chains run from ``corr`` into the top, and ``corr`` alone flushes
707, 707 and 708 flops. The whole of ``make checks-routed`` takes about five
minutes.

Open
----

- The top's 40 signal ports still have their pin shapes on TopMetal2 at the
  bond pads, so the floorplan check and sign-off's routing check fail.
- Sign-off's DRC still fails the Metal2 to Metal5 fill coverage in the 800 um
  windows over ``corr`` and the global Metal2 density. The fill check here
  only asks for fill on every layer.
- Not judged here: current density inside the kit's pad cells, and the
  receive registers' skew on rx_clk.
