Function mends: the six- and eight-lane chips laid out again
============================================================

Three defects of the function of releases 1.1 and 2.0 were seen at the pins of both chips, with
inputs that the interface note allows (design review FM-1 to FM-3). We mended them in one change
of the RTL, ``mend/mend_rtl.patch``, added a run of the testbench for each that fails without the
mend, laid out both chips again from their sources, and signed off every level. Run mend-1 is
that build, made stage by stage in the work tree from commit bb78fd2 (the last change of the flow
and tests), and its sign-off runs are listed below, with excerpts of their logs and of the own
checks in ``runs/signoff/mend1_*``.

Causes and mends
----------------

Peak queue turns (FM-1)
  ``seq_queue`` stepped its slot pointer past any slot that was not ready, a slot whose new peak
  was still being written included, and after a poll that found the sequencer busy again. During
  a long program the captures of new peaks pushed the pointer round, so the slot examined after
  the program depended on the last capture. With three codes confirming a peak every 13,440
  cycles, one code got 2 fixes in 40 bursts and another 23. The pointer now leaves a slot only
  when the slot is empty or a poll with the sequencer idle has judged it, so a takeable peak
  waits for at most one program of each other waiting code.

Live inputs of a fix program (FM-2)
  ``sequencer`` registered ``range_ok`` in every cycle and the program tested it three times, so a
  transmit packet inside the program gave a position set or updated with a measured range of 0.
  The transmit time and the time-sync pair were read live as well, and the report's two reads of
  the pair could straddle a ``pps`` latch. The program now copies the pair, its code's transmit
  time and beacon and every register that it reads when the ring search hands the peak over, and
  holds them to its end (449 flops). The initialization program copies ``P0_*`` at its start.
  ``time_base`` wrote a transmit time in two 16-bit steps and showed the entry invalid between
  them; it now writes the entry and its valid bit in one step. The specification's Kalman filter
  section says when a program takes its inputs.

Replica writes at ``corr``'s reset release (FM-3)
  ``corr``'s replica strobe register and drop pulse were reset by its own synchronized reset, so
  a write in the two cycles after ``rst_n`` rose vanished without a drop pulse. Both now sample
  in every cycle, reset or not, and the internal reset counts as busy, so the write is dropped,
  pulses ``ctl_rpl_drop`` and is counted in ``rpl_drops``.

Tests
-----

``mend/README.rst`` describes the runs. Each was run on the sources of both chips with the mends
(``make mend-bench``) and on copies without ``mend_rtl.patch`` (``make mend-before-fails``), whose
expected error lines are in ``tests/cases/mend``:

==========================  ===============================================================  ==========
Run                         Without the RTL mends (six and eight lanes alike)                With them
==========================  ===============================================================  ==========
``queue_turns``             4 errors: one entry releases the codes as 3 1 0 2; with two      BENCH PASS
                            codes one waits through 4 fixes of the other, with three
                            codes through 5
``fix_inputs``              8 errors: a first fix with range 0 sets the position; three      BENCH PASS
                            fixes with range 0 move it by 29.3, 14.3 and 9.4 m; four pps
                            leads of 40 to 46 cycles give arrival times 17,918 cycles off
``replica_reset``           7 errors: 7 of 12 phases lose the drop count and ``irq``         BENCH PASS
``mends``                   the 19 errors of the three runs above, in turn                   BENCH PASS
``corr_tb`` replica_reset   6 errors: writes one cycle before and in the two cycles          BENCH PASS
                            after the rise of ``rst_n`` give no drop pulse
==========================  ===============================================================  ==========

Every earlier run of both benches passed on the mended sources (ten top-level and five
``corr_tb`` runs at each lane count, the statistics clear's unit bench, the eight-lane detector
bench and the reset-unknowns check). The new runs are in the sign-off sets of all four levels.

Layout
------

The mends change ``corr``, so both chips need a new correlator level as well as a new top.
Release 1.1 had been an ECO on release 1.0's routed top with release 1.0's ``corr``. We laid the
six-lane chip out instead from its sources, as the levels ``corr_eco1`` and ``gayal_eco1``, with
release 1.0's outline and the top's flow, and with ``corr_eco1``'s clock pin balanced by its
Liberty as in ``gayal8``. Release 1.0's ``corr`` and ``gayal`` build as before, and their DEFs
equal their recorded digests. The ECO's make include and scripts stay in the tree, outside the
build and CI (``flow/gayal/eco1_layout.mk``; they run at commit 21d5252). The eight-lane chip
takes the mend patches before its lane patches and is laid out by its own flow as before.

Figures of the flow's final stage of the first layouts (slow setup and fast hold at the flow's
extraction; global routing had no overflow and the router no DRC marker in any of the four):

============  ========  =========  ==========  ===============
Level         WNS (ns)  Hold (ns)  Area (um2)  Cells (synth)
============  ========  =========  ==========  ===============
corr_eco1     +1.04     +0.12      839,697     12,437
gayal_eco1    +0.20     +0.05      2,314,597   36,951
corr8         +0.78     +0.10      916,474     16,232
gayal8        +0.26     +0.08      2,326,469   37,382
============  ========  =========  ==========  ===============

The first partial sign-off run of the new ``gayal8`` (slack and electrical only) failed hold in
shift at the fast corner by 0.013 ns on two endpoints, the receive FIFO's Gray pointers into
their first synchronizer stages::

    fail hold/shift/fast_1p32V_m40C: -0.013137 ns (at least 0),
      u_host_rx.u_fifo.write_gray[0]$_DFFE_PN0P_/Q to u_host_rx.u_fifo.u_write_sync0.stage1$_DFF_PN0_/D

In shift both clock domains run on ``core_clk``, and the launching register's leaf came 0.22 ns
before the capturing one's. The flow repairs hold in the functional mode only, where these paths
are false, so nothing had repaired them; release 2.0's placement had left them positive. The
clock tree stage already puts a delay cell on each chain step between the two domains. Where a
level's settings ask for it, it now does the same on each data input that a register of the
other domain drives directly (FM-4). ``gayal8`` asks for it and got 10 such cells; the next
partial run gave hold +0.078 ns and setup +0.355 ns (a sequencer path from ``attitude_edge`` to
the microcode's data register). ``gayal_eco1``'s partial run had passed without them (setup
+0.626 ns, hold +0.063 ns), so its settings leave them out.

The full sign-off runs of that layout (gayal_eco1-signoff-6, gayal8-signoff-4) then failed two
checks, with 28 passed each::

    fail bench/runs: 13 runs (at most 12)
    fail synchroniser/u_host_rx.u_fifo.write_gray*: u_host_rx.u_fifo.write_gray[4] to
      u_host_rx.u_fifo.u_write_sync4.stage1: stage 1 of 2 (u_host_rx.u_fifo.u_write_sync4.stage1)
      must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2], ...

Sign-off takes at most twelve bench runs a level, so ``gayal_tb`` now also plays the three new
runs in turn as one run, ``mends``, which replaces them in the sign-off sets (eleven runs). Each
top's scan chains end at the flop nearest their ``scan_out`` pad, which at both new placements was
a receive FIFO synchronizer's first stage, so that stage drove the pad as well (FM-5). ``corr``'s
settings already keep its reset synchronizer's first stage from the end of its chains; a top's
settings may now name such stages too, and both new tops name every first stage. The same fault shows in the project's
floorplan check, whose chain-end item failed on the same layout.

Both tops were placed again from global placement. ``gayal_eco1``'s next partial run passed
(setup +0.496 ns) with hold +0.016 ns, on the same FIFO pointer path in shift at the fast corner, so
its settings took the data steps too (11 cells). That run failed electrical: sign-off's parasitics
put an attitude SRAM's data output at 67.9 fF against its 64 fF limit, a net that the flow had
within its 20% margin. Its settings now repair slew and load to 60% of their limits, as
``corr8``'s do, and the next partial run passed with setup +0.675 ns and hold +0.077 ns.
``gayal8``'s passed at once with setup +0.171 ns and hold +0.089 ns.

==================  ========  ========  =======  =======  ===========  ===================
Level (mend-1)      WNS (ns)  Hold      Area     Data     Chains end   Sign-off run
                              (ns)      (um2)    steps    clear
==================  ========  ========  =======  =======  ===========  ===================
gayal_eco1, final   +0.20     +0.10     2311620  11       yes          gayal_eco1-signoff-7
gayal8, final       +0.12     +0.10     2325385  10       yes          gayal8-signoff-5
==================  ========  ========  =======  =======  ===========  ===================

Sign-off
--------

Every level was signed off with ``--record`` on mend-1's build:

======================  ==========================================================  ==========
Run                     Verdict                                                     Setup/hold
======================  ==========================================================  ==========
corr-signoff-13         SIGNOFF PASS, 28 checks (release 1.0's ``corr``)            +0.741 /
                                                                                    +0.092 ns
gayal-signoff-13        SIGNOFF PASS, 30 checks (release 1.0's top)                 +0.530 /
                                                                                    +0.077 ns
corr_eco1-signoff-1     SIGNOFF PASS, 28 checks                                     +0.931 /
                                                                                    +0.105 ns
gayal_eco1-signoff-7    SIGNOFF PASS, 30 checks, goals 3 of 3                       +0.675 /
                                                                                    +0.077 ns
corr8-signoff-4         SIGNOFF PASS, 28 checks                                     +0.658 /
                                                                                    +0.094 ns
gayal8-signoff-5        SIGNOFF PASS, 30 checks, goals 3 of 3 (die area among       +0.171 /
                        them)                                                       +0.089 ns
======================  ==========================================================  ==========

Mutants: 30 of 30 and 18 of 20 control at ``corr_eco1`` and ``corr8`` (the two survivors of
``corr``), and 28 of 30 and 18 of 20 control at both tops, against 29 of 30 and 19 of 20 at
release 2.0. The new survivors are mutants of the mends' own registers::

    survivor 6 (all): sequencer.v:149: u_sequencer.sync_local_held[10] inverted
    survivor 91 (control): sequencer.v:165: u_sequencer.search_found inverted as the condition of
      'end else if (search_found) begin', in the logic of u_sequencer.q_accel_held
    survivor 102 (control): the same, in the logic of u_sequencer.r_range_held

No run writes ``Q_ACCEL`` or ``R_RANGE`` during a program, so holding them on the wrong cycle is
not seen. Why no run sees bit 10 of the held local time inverted was not analysed. Both need a
better test, not written in this run. Release 1.0's levels gave release-5's figures again, but for
power at the workload (86.5 mW).

The project's own checks, on the same build:

=====================================  ==============================  ==============================
Own check                              ``gayal_eco1`` with             ``gayal8`` with ``corr8``
                                       ``corr_eco1``
=====================================  ==============================  ==============================
reset unknowns, four states            PASS                            PASS
hold buffers                           0.5% of the cell area           0.4%
clock insertion (slow, fast)           2.910, 1.283 ns                 2.983, 1.324 ns
skew with SRAM latency (slow, fast)    0.428, 0.197 ns                 0.388, 0.226 ns
flat timing, both modes                setup +0.675, hold +0.077 ns    setup +0.171, hold +0.089 ns
IR drop summed (VDD, VSS)              0.35%, 0.33%                    0.41%, 0.37%
current density                        at most 28% of a limit          at most 24% of a limit
seal ring and fill                     PASS                            PASS
strict antennas                        0 markers at both levels        0 markers at both levels
scan flush                             3,164, 3,164, 3,165 flops       3,415, 3,416, 3,416 flops
floorplans, start utilization          PASS, 53.8%                     FAIL on utilization only:
                                                                       54.2% (53% +- 1 point)
statistics clear runs on release       PASS (fail as listed)
1.0's netlist
=====================================  ==============================  ==============================

``gayal8``'s start utilization is the one miss (FM-6): the mends add 449 flops, about one point
of the fixed core, and its locked die area goal keeps the outline. The DEFs of all six levels are
recorded in ``runs/release_defs.txt`` from this build, and release 1.0's equal their earlier
digests. ``make handoff check-handoff`` for release 1.1.1 (``corr_eco1``, ``gayal_eco1``) and for
release 2.0.1 (``corr8``, ``gayal8``) each wrote 26 views and passed 49 of 49 items, and their SRAM
clock tables are in ``doc/integration.rst``.

Wall time
---------

Layouts took about two minutes a top and one a correlator, on eight threads. The kit's fill of a
top took 25 to 30 minutes, and a top's sign-off run 75 minutes, with the two tops side by side;
a correlator's took 20 to 25 minutes. The first fill of ``gayal_eco1`` was ended by the kernel's
out-of-memory killer at 19.4 GB, while ``gayal8``'s fill, release 1.0's sign-off run and two
correlator sign-off runs started outside the two heavy slots were running; it ran again in a slot.

Not run or not judged
---------------------

- mend-1 is a build of the work tree made stage by stage, not one ``make signoff`` from a clean
  checkout, and the release bars (``--release``) were not run on it.
- The fresh-clone CI run was not made after the mends; its new steps (the early runs of
  ``corr_eco1`` and ``gayal_eco1``, ``mend-before-fails``, ``checks-ci``) passed one by one in a
  fresh clone.
- The three mutants above had no better test in this run; run mend-2 below adds it.


Run mend-2: the held inputs behind clock gates
==============================================

Run mend-1 left ``gayal8``'s start utilization at 54.2% and three mutants of the mends alive at
both tops. Run mend-2 is the build of commit 2559a3b, made stage by stage in the work tree, with
the two tops laid out again. ``corr_eco1``, ``corr8`` and release 1.0's levels did not change
(their sources, settings and DEFs are those of mend-1), so their layouts and mend-1's sign-off
runs stand.

Area of the held inputs (FM-6)
------------------------------

Synthesis had put a hold multiplexer (an ``a22oi`` and an inverter, 16.3 um2) on every flop that
the sequencer copies for a program. The copies and the three registered conditions of the
microcode (451 flops) now load on two clock gates of their own, beside the sequencer's unit gate
in ``clock_reset``: one opens in the cycle in which the ring search hands a peak over, the other
in the first cycle after reset, for ``P0_*``. Each enable is the unit gate's enable and the load
strobe, so the flops see exactly the edges they loaded on before, and the test enable holds both
open in shift. The tree stage gives each gate copy its drive buffer and balances the groups as it
does the unit gates' groups.

=====================================  ==================  ==================
``gayal8`` after synthesis             mend-1              mend-2
=====================================  ==================  ==================
cells (synthesis report)               37,410              36,599
cell area with pads and macros (um2)   2,933,485           2,926,398
start utilization (floorplan check)    54.2%, FAIL         53.9%, PASS
=====================================  ==================  ==================

``gayal_eco1`` went from 53.8% to 53.5%.

Scan chain ends of ``gayal8`` (FM-7)
------------------------------------

The first layout of ``gayal8`` in this run routed clean, but the flow's final timing missed the
functional bound of two core periods to ``scan_out[0]`` by 0.04 ns::

    Startpoint: u_regs.shift[3]$_DFFE_PN1P_ ...
    Endpoint: scan_out[0] (output port)
        2.98 clock network delay, 0.33 clock to Q, six inverters to the pad (0.81),
        10.21 u_pad_scan_out0/pad (sg13g2_IOPadOut4mA, 11.6 pF)
        -0.04 slack (VIOLATED)

Chain k takes the k-th slice of the flops from west to east and ends on the slice's flop nearest
its ``scan_out`` pad. All three pads sit at the east end of the south side, so the nearest flop of
the west slice stood at (977, 1402) um, 2 mm from its pad at (1670, 140) um. In mend-1 the same
path had passed by a small margin. A top's settings may now take each chain's last flop from all
the flops, nearest its pad, before the slices are cut, and ``gayal8``'s settings do. The default
is unchanged: ``gayal_eco1``'s placed and final DEFs were the same bytes with the new script.

==================  ========  =========  ==========  ===========================
Layout (mend-2)     WNS (ns)  Hold (ns)  Area (um2)  Partial sign-off run
==================  ========  =========  ==========  ===========================
gayal_eco1, final   +0.10     +0.10      2,311,095   gayal_eco1-partial-5: setup
                                                     +0.410, hold +0.081 ns
gayal8, first       -0.04     +0.10      2,326,679   not run
gayal8, final       +0.26     +0.10      2,328,219   gayal8-partial-4: setup
                                                     +0.529, hold +0.085 ns
==================  ========  =========  ==========  ===========================

Global routing of both tops left no gcell edge over its free tracks, and the router reported no
DRC marker. ``gayal_eco1``'s setup slack fell from +0.675 to +0.410 ns against mend-1, on a
sequencer path from the engine's index register to the microcode's data register.

Better tests for the surviving mutants (FM-8)
---------------------------------------------

``fix_inputs`` now checks the arrival time of every fix against the host time of its ping by the
known time-sync pair (3 or 4 cycles earlier, from the stamp offsets of the interface note), and
runs three pings of code 0 twice, the second time with ``SOUND_SPEED``, ``R_RANGE``,
``R_BEARING``, ``Q_ACCEL``, ``Q_CLOCK`` and beacon 0 rewritten during each program, and requires
equal fixes. Each mutant, made by hand in a copy of the eight-lane sources, now fails the run:

===================================================  ================================================
Mutant                                               ``fix_inputs`` at eight lanes
===================================================  ================================================
bit 10 of the held ``sync_local`` inverted           28 errors, before and with the gates ("an
                                                     arrival time -1027 cycles from the host time of
                                                     its ping by the pair, expected -4 to -3")
``q_accel_held`` loaded when the hand-over is low    1 error, "held inputs: ping 2 gives another fix"
(before the gates)
``r_range_held`` loaded when the hand-over is low    2 errors, pings 1 and 2
(before the gates)
program gate's enable with the hand-over inverted    13 errors (a first fix with range 0 sets the
(``clock_reset``, with the gates)                    position, fixes with range 0 move it, and the
                                                     held inputs differ)
===================================================  ================================================

The run takes 635,236 cycles at eight lanes (182,000 more), and ``mends`` 949,423.

Sign-off
--------

======================  ====================================================  ================
Run                     Verdict                                               Setup/hold (ns)
======================  ====================================================  ================
gayal_eco1-signoff-8    SIGNOFF PASS, 30 checks, goals 3 of 3, --record       +0.410 / +0.081
gayal8-signoff-6        SIGNOFF PASS, 30 checks, goals 3 of 3 (the die area   +0.529 / +0.085
                        among them), --record
======================  ====================================================  ================

Mutants: 29 of 30 and 19 of 20 control at both tops, the two survivors being those of release
1.0 (``sweep_max[6]`` stuck at 0, and a constant bit of ``detector_interp``'s count), whose
reasons are in ``tb/README.rst``. Sign-off draws its mutants from the sources, and this run's
draw held none of the mends' registers. Power at the workload is 94.8 mW at ``gayal8`` (94.4 mW
in mend-1) and 86.1 mW at ``gayal_eco1`` (86.5 mW).

The project's own checks, on the same build (``runs/signoff/mend2_*``):

=====================================  ==============================  ==============================
Own check                              ``gayal_eco1`` with             ``gayal8`` with ``corr8``
                                       ``corr_eco1``
=====================================  ==============================  ==============================
reset unknowns, four states            PASS                            PASS
hold buffers                           0.5% of the cell area           0.4%
clock insertion (slow, fast)           3.014, 1.336 ns                 2.955, 1.315 ns
skew with SRAM latency (slow, fast)    0.445, 0.197 ns                 0.388, 0.210 ns
flat timing, both modes                setup +0.410, hold +0.081 ns    setup +0.529, hold +0.085 ns
IR drop summed (VDD, VSS)              0.35%, 0.33%                    0.41%, 0.37%
current density                        at most 28% of a limit          at most 31% of a limit
seal ring and fill                     PASS                            PASS
strict antennas                        0 markers at both levels        0 markers at both levels
scan flush                             3,164, 3,164, 3,165 flops       3,415, 3,416, 3,416 flops
floorplans, start utilization          PASS, 53.5%                     PASS, 53.9%
statistics clear runs on release       PASS (fail as listed)
1.0's netlist
=====================================  ==============================  ==============================

``runs/release_defs.txt`` holds the DEF digests of this build, and ``make check-release-defs``
passed on it. ``make handoff check-handoff`` for releases 1.1.1 and 2.0.1 each wrote 26 views and
passed 49 of 49 items, and their SRAM clock tables in ``doc/integration.rst`` are this build's.

The release bars (``--release``, with an output folder for each level) then
passed at all four mended levels on the same build: corr_eco1-release-1 and corr8-release-3 with
29 checks each, gayal_eco1-release-4 and gayal8-release-4 with 31, ``gayal8``'s goals with its die
area among them, every recorded figure within its bar (``runs/signoff/mend2_bars.txt``).

Not run or not judged
---------------------

- mend-2 is a build of the work tree made stage by stage, not one ``make signoff`` from a clean
  checkout.
- The copy of ``P0_*`` at the start of the initialization program has no test that writes
  ``P0_*`` at that moment.

