Sign-off runs
=============

Whole and partial runs of the sign-off command on the routed layouts. Each
run read a copy of the work tree and of the levels' final databases taken when
it started, so that flow runs beside it could not change its inputs. Excerpts
of the logs are in ``runs/signoff/``.

=================  ======  ==================================  ===========================================
Run                Level   Layout                              Verdict
=================  ======  ==================================  ===========================================
corr-signoff-1     corr    six lanes, before the SRAM lead      FAIL on ``record`` only (no row yet)
                           change (commit 467c9fd)
gayal-signoff-1    gayal   first routed top (commit 467c9fd)    FAIL: crossings, routing, IR, DRC, LVS,
                                                                levels, record
corr-signoff-2     corr    final of commit 8b518e2, --record    SIGNOFF PASS
gayal-partial-2    gayal   final of commit 8b518e2              crossings and routing fail; placement,
                                                                grid, electrical, slack, macros, clocks,
                                                                power, IR, LVS and levels pass; DRC not run
=================  ======  ==================================  ===========================================

gayal-signoff-1
---------------

The first whole run of the top passed 24 checks. Its GDS had lost the
standard cells and most wires in the stream, so DRC and LVS failed on
``gds/cells`` and ``gds/wires``; the stream was mended and LVS passed in
gayal-partial-2. One IR source point lay off the supply link; the points
were read again from the final DEF and IR passed (0.29%, 3.5 mV). The
crossing check found the datapath reset driving the unit clock gates' enable,
so the gate-open term became a register (commit after 7022ad1). DRC took 59
minutes and reported, besides the stream's faults:

::

    fail rule/M2.b: 3872 of 'M2.b: Min. Metal2 space or notch: 0.21 um.'
    fail rule/M2Fil.h: 8 of 'M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
         for any 800.0 x 800.0 um2 chip area [%]: 25.00'
    fail rule/metal1_pin_Offgrid: 6144 of 'metal1_pin layer is Offgrid'

The M2.b and off-grid markers lie in one region (x 1,498 to 1,638 um, y
1,200 to 1,285 um) and have not been diagnosed. The fill coverage misses lie
in the windows over ``corr``, whose own GDS has no metal fill.

gayal-partial-2
---------------

========================  ===============  ===============
Figure                    gayal-signoff-1  gayal-partial-2
========================  ===============  ===============
setup slack (ns)          +0.035           +0.474
hold slack (ns)           +0.017           +0.053
power (mW)                48.5             85.6
IR drop (%)               error            0.29
LVS                       fail             pass
========================  ===============  ===============

The second run's power holds 36.8 mW of SRAMs and 9.1 mW of pads. The first
run's breakdown was not kept, so the cause of the difference between the two
figures has not been checked. Still failing:

::

    FAIL  crossings    reset/rst_n: rst_n reaches u_corr.rst_n, which is no flip-flop,
          rst_n to u_adc_if.adc_cnv: stage 1 of 2 (u_adc_if.adc_cnv) must feed one
          flip-flop of its own clock and nothing else
    FAIL  routing      top_layer: 40 nets above Metal5: adc_cnv on TopMetal2 at
          105.000 1468.000 um

An attempt to name the synchronizer stages in the reset entries (``to``)
moved the failure to 6,670 unlisted crossings from ``rst_n`` through the
synchronizers' asynchronous clear, so it was not kept. DRC was not run again.
