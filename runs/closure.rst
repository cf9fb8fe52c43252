Top closure: reset bypass, port layers, metal fill
==================================================

Settings: flow as committed with this record, ``make corr-views`` and ``make gayal-final
build/gayal/final/gayal.gds``; sign-off runs on a copy of the work tree and of both levels' final
databases (see ``runs/signoff.rst``). Run names are those of ``runs/README.rst``.

Reset crossings (gayal-final-3)
-------------------------------

The whole top run of the layout before (gayal-signoff-3) failed crossings::

    fail reset/rst_n: rst_n reaches u_corr.rst_n, which is no flip-flop, rst_n to
         u_adc_if.adc_cnv: stage 1 of 2 (u_adc_if.adc_cnv) must feed one flip-flop of its
         own clock and nothing else ... and 5242 more
    fail reset/u_regs.link_reset: u_regs.link_reset to u_host_rx.u_fifo.write_bin[0]: ...

Diagnosis: in the routed netlist the reset synchronizer's test bypass
``test_mode ? rst_n_in : stage2`` had become NAND gates::

    sg13g2_nand2_1 _29618_ (.Y(_00912_), .A(net6113), .B(\u_clock_reset.u_core_reset.stage2 ));

``net6113`` is the buffered ``rst_n``. With ``test_mode`` held at 0 the output is
``rst_n & stage2``, so the raw reset still reached every register's reset pin combinationally,
and the check rightly took each register as the first stage of a synchronizer. Fix: the bypass is
a library ``sg13g2_mux2_1`` in ``rtl/reset_sync.v``, whose select case analysis holds. The crossing
check then passed at the top with the entries unchanged, and at ``corr``.

The change made one mutant visible at ``corr`` that no run killed: the select stuck at 1, which
releases ``corr``'s reset two edges early. The ``corr`` bench now checks that ``ctl_busy`` falls on
the 258th rising edge after ``rst_n`` rises; with that mutant applied by hand the ``reset`` run
fails with ``ctl_busy fell 256 rising edges after rst_n rose, not 258``.

Port pins (gayal-final-3)
-------------------------

The pad placement put each signal port on the bond pad's TopMetal2 shape (``routing``:
``40 nets above Metal5``). The floorplan now draws each signal port on the bond pad's Metal5
shape; the supply ports stay on TopMetal2. Routing then passed, and so did the floorplan check of
the own checks.

Shift hold on the receive inputs (gayal-early-3)
------------------------------------------------

An early run of crossings, routing, slack and electrical on gayal-final-3 found one hold miss::

    fail hold/shift/slow_1p08V_125C: -0.032717 ns (at least 0), rx_data[0] to
         u_host_rx.u_capture.data_q[0]$_DFF_P_/D; 1 of 14136 endpoints miss

In shift the receive capture flops are clocked by core_clk through the clock mux (2.88 ns of
tree), against an input delay taken from rx_clk. In shift every scan flop takes SCD, and each of
``rx_data`` and ``rx_valid`` reaches only the D pin of one capture flop through one hold buffer
(read in the final netlist), so nothing samples them: the shift constraints now give them no hold
relation, as the transmit and ADC outputs already had.

Metal fill (corr-signoff-3 to -6, chip GDS)
-------------------------------------------

The kit's metal fill places 1 um and 3 um squares 2 um apart and leaves a block's outline to the
block. Over ``corr`` it added 2.6 to 6.6%, and the 800 um windows there stayed at 19.5 to 23.1%
on Metal2 to Metal5 against 25%, with global Metal2 under 35%. ``flow/lib/metal_fill.py`` is the
project's own fill of Metal1 to Metal5; ``corr`` carries it in its own GDS, and the chip fills
around ``corr``, with the kit's fill still doing Activ, GatPoly and the top metals.

=========================================  ==============================================  ======================
Version                                    Result                                          Coverage
=========================================  ==============================================  ======================
3 um and 1 um squares, grid per polygon    corr-signoff-3: ``M2Fil.b`` 25, ``M3Fil.b`` 2    corr 32.9 to 42.0%
                                           (fill closer than 0.42 um to fill)
the same on one grid for the whole layout  corr-signoff-4: DRC passes; the chip's east     corr 30.9 to 39.4%;
                                           and north logic keeps 14 to 18% on Metal2        chip Metal2 worst
                                           (100 um tiles)                                   window 22.1%
squares, then bars along the routing       corr-signoff-5 and -6: DRC passes               see below
direction, grid fitted per polygon, close
pairs removed
=========================================  ==============================================  ======================

Coverage is that of Metal2 to Metal5 over the block or window. The first version's spacing
markers came from squares of two free polygons that touch at a corner, each with its own grid.
The third version removes such pairs (182 shapes on Metal2 of ``corr``) and stops if any shape is
still closer than 0.6 um to fill or 0.45 um to metal. That check stopped the first chip run: fill
corners stood 0.449 um from the corner cells' 45-degree Metal1 edges, which land up to 1 nm short
on the database grid when moved outward, so the keepout is now 10 nm wider than the distance
checked. The same run showed that under ``klayout -zz`` a ``sys.exit`` with a message ends a
script silently with status 0; the fill now raises instead, and the finish step also stops when
no fill GDS was written.

Coverage of the third version on gayal-final-3, from a probe of 800 um windows stepped 400 um over
the die (the kit's window and step), on the chip's GDS after the metal fill (a scratch KLayout
script, not part of the flow; sign-off's DRC judges the rules):

=======  ========  ============  ==============
Layer    Global    Worst window  Densest window
=======  ========  ============  ==============
Metal1   49.0%     38.8%         59.1%
Metal2   45.0%     32.1%         54.5%
Metal3   52.8%     32.5%         69.3%
Metal4   57.5%     40.0%         70.6%
Metal5   57.3%     40.6%         71.4%
=======  ========  ============  ==============

The kit's bounds are 35% to 60% global (Metal2 to Metal5) and 25% to 75% in each window; sign-off's
DRC of gayal-signoff-5 passed every density rule on this GDS. Global
Metal4 and Metal5 stand 2.5 points under the upper bound: the pad ring and bond pads carry 40% of
those layers outside ``corr`` before any fill.

The same DRC found the fill off the kit's 5 nm drawing grid on Metal1, 3, 4 and 5 (8,532 to
17,876 markers a layer, first by the north-east corner cell): a free polygon whose outline comes
off the grid, as the corner cells' 45-degree edges do once moved outward, gets a fill grid fitted
off it. The fill now moves each shape down and to the left onto the grid. All shapes of one
polygon move together, since every step is a multiple of the grid, and the 10 nm of extra
keepout covers the move; the close-pair removal runs after it, and the script stops on a shape
off the grid.

Antenna probe of the top (gayal-final-3)
----------------------------------------

Sign-off's antenna check reads the router's report, and the kit's antenna deck credits a diode to a
net even where only a higher metal joins them. A copy of the kit's ``antenna.drc`` made at run time
with the diode credit moved into each layer's own net evaluation (so that a diode counts only once
the metal counted so far reaches it) ran once on the top's GDS of gayal-final-3::

    klayout -b -r strict.drc -rd input=build/gayal/final/gayal.gds -rd topcell=gayal \
        -rd report=antenna.lyrdb

It took 22 minutes and 3 GB and reported no marker in any of its categories (Ant.a to Ant.i). The
flow puts an ``sg13g2_antennanp`` beside each of ``corr``'s inputs and each gate that ``corr``
drives, since ``corr``'s abstract carries no antenna figures. The copy was not run on a layout
without those diodes, so this zero is a probe, not a check that has been seen to fail. The copy
has since become the project's ``check-antenna``, with a self-test, and its runs on both levels
stand in ``checks_routed.rst``.
