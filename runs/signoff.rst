Sign-off runs
=============

Whole and partial runs of the sign-off command on the routed layouts. Up to
gayal-signoff-7 each run read a copy of the work tree and of the levels' final
databases taken when it started, so that flow runs beside it could not change
its inputs. From corr-signoff-8 on, the runs are those of ``make signoff`` in a
clean checkout (``runs/release.rst``). Excerpts
of the logs are in ``runs/signoff/``.

=================  ======  ==================================  ===========================================
Run                Level   Layout                              Verdict
=================  ======  ==================================  ===========================================
corr-signoff-1     corr    six lanes, before the SRAM lead     FAIL on ``record`` only (no row yet)
                           change (commit 467c9fd)
gayal-signoff-1    gayal   first routed top (commit 467c9fd)   FAIL: crossings, routing, IR, DRC, LVS,
                                                               levels, record
corr-signoff-2     corr    final of commit 8b518e2, --record   SIGNOFF PASS
gayal-partial-2    gayal   final of commit 8b518e2             crossings and routing fail; placement,
                                                               grid, electrical, slack, macros, clocks,
                                                               power, IR, LVS and levels pass; DRC not run
gayal-signoff-3    gayal   final of commit 8b518e2 with the    FAIL: crossings, routing, DRC (density
                           chip fill of commit 2fbab2d         only), levels, record
corr-signoff-3     corr    corr-final-3, first metal fill      FAIL on DRC: M2Fil.b 25, M3Fil.b 2
corr-signoff-4     corr    corr-final-3, fill on one grid      SIGNOFF PASS (not recorded)
corr-signoff-5     corr    corr-final-3, fill with bars        SIGNOFF PASS (not recorded)
corr-signoff-6     corr    corr-final-3, fill of commit        SIGNOFF PASS, --record
                           98d0336
gayal-early-3      gayal   gayal-final-3, crossings, routing,  crossings and routing pass; one shift hold
                           slack and electrical only           miss of 0.033 ns on rx_data[0]
gayal-signoff-4    gayal   gayal-final-3                       stopped after 270 s: constrained fails on
                                                               the receive inputs' shift constraints
gayal-signoff-5    gayal   gayal-final-3, shift constraints    FAIL: DRC (filler off the 5 nm grid, open),
                           of commit f4ae4ff, --record         record (stale pending row); 29 pass
corr-signoff-7     corr    corr-final-3, fill on the 5 nm      SIGNOFF PASS, --record (figures unchanged)
                           grid (commit f0631e3)
gayal-signoff-6    gayal   gayal-final-3, fill on the 5 nm     stopped in mutants after 26 checks passed;
                           grid (commit f0631e3)               DRC clean but for a stale pending row
gayal-signoff-7    gayal   the same, pending file of commit    SIGNOFF PASS, 30 checks, --record
                           ecaad8e, --record
corr-signoff-8     corr    release-1, clean checkout of        SIGNOFF PASS, 28 checks, --record
                           commit 2ad10ee, by make signoff
gayal-signoff-8    gayal   the same                            SIGNOFF PASS, 30 checks, --record
corr-release-1     corr    the same build, --release           SIGNOFF PASS, 29 checks
gayal-release-1    gayal   the same build, --release           SIGNOFF PASS, 31 checks
=================  ======  ==================================  ===========================================

Release 1.1 adds the level ``gayal_eco1``, release 1.0's top with ECO 1 (``runs/eco1.rst``).

=====================  ==========  ====================================  ==========================================
Run                    Level       Layout                                Verdict
=====================  ==========  ====================================  ==========================================
gayal_eco1-signoff-1   gayal_eco1  eco1-dev, the working build           FAIL on drc, lvs and levels (its corr
                                                                         verdict older than its corr GDS) and on
                                                                         record (no row yet); the other 28 pass
corr-signoff-9         corr        release-2, clean checkout of commit   SIGNOFF PASS, 28 checks, --record
                                   79f41cd, by make signoff
gayal-signoff-9        gayal       the same                              SIGNOFF PASS, 30 checks, --record
gayal_eco1-signoff-2   gayal_eco1  the same                              SIGNOFF PASS, 31 checks, --record
corr-release-2         corr        the same build, --release             SIGNOFF PASS, 29 checks
gayal-release-2        gayal       the same build, --release             SIGNOFF PASS, 31 checks
gayal_eco1-release-2   gayal_eco1  the same build, --release             SIGNOFF PASS, 32 checks
=====================  ==========  ====================================  ==========================================

Release 2.0 adds the derivative's levels ``corr8`` and ``gayal8`` (``runs/lanes8.rst``); release-3 and
release-5 (``runs/release2.rst``) also signed off the three released levels again; release-4 signed
off ``corr`` and ``gayal`` and stopped with the machine during ``gayal_eco1``'s run.

=====================  ==========  ====================================  ==========================================
Run                    Level       Layout                                Verdict
=====================  ==========  ====================================  ==========================================
corr8-dev-1            corr8       lanes8-dev-2, the working build       slack (-0.072 ns) and clocks (150.01 ps)
                                                                         fail; 18 pass (function not run)
corr8-dev-2            corr8       lanes8-dev-3, slack, clocks,          electrical fails (SRAM enable slew
                                   electrical                            0.615 ns); slack and clocks pass
corr8-dev-3            corr8       release-3's layout, slack, clocks,    all three pass; drc and lvs pass in a
                                   electrical                            run of their own
gayal8-dev-1           gayal8      release-3's layout, no drc, lvs,      22 pass; power and ir could not run
                                   record                                (no corr8 verdict yet)
corr-signoff-10        corr        release-3, clean checkout of commit   SIGNOFF PASS, 28 checks, --record
                                   b8ad9ae, by make signoff
corr8-signoff-1        corr8       the same                              SIGNOFF PASS, 28 checks, --record
gayal-signoff-10       gayal       the same                              SIGNOFF PASS, 30 checks, --record
gayal_eco1-signoff-3   gayal_eco1  the same                              SIGNOFF PASS, 31 checks, --record
gayal8-signoff-1       gayal8      the same                              SIGNOFF PASS, 30 checks, --record
corr-signoff-11        corr        release-4, clean checkout of commit   SIGNOFF PASS, 28 checks, --record
                                   c83fe47, by make signoff
corr8-signoff-2        corr8       the same                              SIGNOFF PASS, 28 checks, --record
gayal-signoff-11       gayal       the same                              SIGNOFF PASS, 30 checks, --record
gayal_eco1-signoff-4   gayal_eco1  the same                              no verdict: the machine stopped during the
                                                                         run, and the build was lost with it
gayal8-signoff-2       gayal8      the same                              SIGNOFF PASS, 30 checks, --record
corr-release-3         corr        the same build, --release             SIGNOFF PASS, 29 checks
corr8-release-1        corr8       the same build, --release             SIGNOFF PASS, 29 checks
gayal-release-3        gayal       the same build, --release             SIGNOFF PASS, 31 checks
gayal8-release-1       gayal8      the same build, --release             SIGNOFF PASS, 31 checks, goals with the
                                                                         die area among them
corr-signoff-12        corr        release-5, clean checkout of commit   SIGNOFF PASS, 28 checks, --record
                                   21d5252, by make signoff
corr8-signoff-3        corr8       the same                              SIGNOFF PASS, 28 checks, --record
gayal-signoff-12       gayal       the same                              SIGNOFF PASS, 30 checks, --record
gayal_eco1-signoff-5   gayal_eco1  the same                              SIGNOFF PASS, 31 checks, --record
gayal8-signoff-3       gayal8      the same                              SIGNOFF PASS, 30 checks, --record
corr-release-4         corr        the same build, --release             SIGNOFF PASS, 29 checks
corr8-release-2        corr8       the same build, --release             SIGNOFF PASS, 29 checks
gayal-release-4        gayal       the same build, --release             SIGNOFF PASS, 31 checks
gayal_eco1-release-3   gayal_eco1  the same build, --release             SIGNOFF PASS, 32 checks
gayal8-release-2       gayal8      the same build, --release             no verdict: ended by the machine's stop
                                                                         after LVS had passed
gayal8-release-3       gayal8      the same build, kept, --release       SIGNOFF PASS, 31 checks, goals with the
                                                                         die area among them
corr-signoff-13        corr        mend-1, the work tree's build of      SIGNOFF PASS, 28 checks, --record
                                   commit bb78fd2, stage by stage
gayal-signoff-13       gayal       the same                              SIGNOFF PASS, 30 checks, --record
corr_eco1-signoff-1    corr_eco1   the same                              SIGNOFF PASS, 28 checks, --record
corr8-signoff-4        corr8       the same                              SIGNOFF PASS, 28 checks, --record
gayal_eco1-partial-1   gayal_eco1  mend-1's first layout, slack and      PASS: setup +0.626 ns, hold +0.063 ns
                                   electrical only
gayal8-partial-1       gayal8      mend-1's first layout, slack and      FAIL: hold in shift, fast corner,
                                   electrical only                       -0.013 ns on two FIFO pointer bits
gayal8-partial-2       gayal8      with the data steps between clock     PASS: setup +0.355 ns, hold +0.078 ns
                                   domains
gayal_eco1-signoff-6   gayal_eco1  mend-1's first layout, thirteen       FAIL: design (13 runs, at most 12),
                                   bench runs                            crossings (scan chain end on a
                                                                         synchronizer's first stage); 28 passed
gayal8-signoff-4       gayal8      the layout of gayal8-partial-2,       FAIL: design and crossings, as
                                   thirteen bench runs                   gayal_eco1-signoff-6; 28 passed
gayal_eco1-partial-2   gayal_eco1  chains ending clear of first stages   PASS: setup +0.496 ns, hold +0.016 ns
gayal8-partial-3       gayal8      the same                              PASS: setup +0.171 ns, hold +0.089 ns
gayal_eco1-partial-3   gayal_eco1  with the data steps between clock     FAIL: electrical, an attitude SRAM
                                   domains                               output at 67.9 fF (limit 64 fF)
gayal_eco1-partial-4   gayal_eco1  with slew and load repaired to 60%    PASS: setup +0.675 ns, hold +0.077 ns
                                   of their limits
gayal_eco1-signoff-7   gayal_eco1  mend-1's final layout, eleven         SIGNOFF PASS, 30 checks, --record
                                   bench runs
gayal8-signoff-5       gayal8      the same                              SIGNOFF PASS, 30 checks, --record
gayal_eco1-partial-5   gayal_eco1  mend-2, the work tree's build of      PASS: setup +0.410 ns, hold +0.081 ns
                                   commit 2559a3b, slack, electrical
                                   and crossings only
gayal8-partial-4       gayal8      the same                              PASS: setup +0.529 ns, hold +0.085 ns
gayal_eco1-signoff-8   gayal_eco1  mend-2                                SIGNOFF PASS, 30 checks, --record
gayal8-signoff-6       gayal8      the same                              SIGNOFF PASS, 30 checks, --record
corr_eco1-release-1    corr_eco1   mend-1's layout in mend-2's build,    SIGNOFF PASS, 29 checks
                                   --release
corr8-release-3        corr8       the same                              SIGNOFF PASS, 29 checks
gayal_eco1-release-4   gayal_eco1  mend-2, --release                     SIGNOFF PASS, 31 checks
gayal8-release-4       gayal8      the same                              SIGNOFF PASS, 31 checks, goals with the
                                                                         die area among them
=====================  ==========  ====================================  ==========================================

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

gayal-signoff-3
---------------

A whole run at the end of the previous layout's work, on the final layout of commit 8b518e2 with
the chip fill of commit 2fbab2d (``runs/signoff/gayal_excerpt_run3.txt``). Crossings and routing
failed as in gayal-partial-2. DRC passed every rule but density: the M2.b and Metal1 pin grid
markers of gayal-signoff-1 were gone, and what was left were M2.j (global Metal2) and
M2Fil.h to M5Fil.h in seven to nine 800 um windows, all over ``corr``. Levels failed because the
``corr`` run in that folder had failed on ``record`` alone (no row for its figures yet). The
fixes are in ``runs/closure.rst``.

gayal-signoff-4
---------------

The first whole run of gayal-final-3 was stopped after 270 s, when ``constrained`` failed::

    fail port_hold: 9 ports are timed against a clock for setup, with hold cut (give an
         asynchronous one a set_max_delay): rx_data[0], rx_data[1], rx_data[2], rx_data[3],
         rx_data[4] and 4 more

The shift constraints had cut the hold of the receive inputs while still timing their setup
against rx_clk. They are now bounded like the other asynchronous inputs (a maximum delay of half
the shift period, no hold relation); ``constrained``, ``sdc`` and ``exceptions`` then passed in a
partial run, and the whole run was started again. Up to the stop, 17 checks had passed, among them
crossings, placement, antenna, parasitics, electrical, corners, slack, grid, coverage and clocks.

gayal-signoff-5
---------------

The whole run of gayal-final-3 with the receive inputs bounded in shift
(``runs/signoff/gayal_excerpt_run5.txt``) passed 29 checks, among them crossings, routing, slack
in both modes at every corner (setup +0.530 ns, hold +0.077 ns), clocks, power (86.3 mW), IR,
LVS, gatesim, equivalence, rtl, mutants and levels. DRC passed every density rule with the
project's metal fill, and failed only on the filler layers' drawing grid::

    fail rule/metal1_filler_Offgrid: 10540 of '3.1 metal1_filler_Offgrid: metal1_filler layer
         is Offgrid (All features are on a drawing grid of 5 nm)' at (2235.60, 2231.79) in gayal

and likewise on Metal3 (17,820), Metal4 (8,532) and Metal5 (17,876). The first markers stand by
the north-east corner cell, whose 45-degree edges, moved outward for the keepout, leave the free
polygons off the grid, and the fill's grid with them. The fill now moves each shape onto the
5 nm grid (``runs/closure.rst``). ``record`` failed only because ``signoff/pending`` still held the
row for the top's record, which the run then wrote.

gayal-signoff-6 and -7
----------------------

gayal-signoff-6 ran on the GDS with the fill on the 5 nm grid
(``runs/signoff/gayal_excerpt_run6.txt``). Every check that finished passed, DRC included, whose
only failing item was the pending row left in ``signoff/pending`` for it::

    fail pending/*: nothing fails under the pending row gayal:drc: remove the row

The rows for the top's DRC and record had been removed from the work tree but not committed, so the
copy that the run read still held them. The run was stopped during mutants, the file committed
(commit ecaad8e), and the whole run started again as gayal-signoff-7.

gayal-signoff-7 (``runs/signoff/gayal_excerpt_run7.txt``) gave SIGNOFF PASS with 30 checks passed:
setup +0.530 ns and hold +0.077 ns over both modes and the three corners, 86.3 mW with ``corr``,
IR 0.29% (VDD) and 0.26% (VSS) at the top, DRC clean (the 854 markers where a bond pad meets its
I/O cell lie inside the kit's cells and are not counted), LVS, crossings and levels passing. Its
figures are the top's row in ``runs/signoff.csv``.
