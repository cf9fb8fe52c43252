ECO 1: statistics clear
=======================

Release 1.1 adds ``CTRL.stats_clear`` (bit 10). A register packet that writes ``CTRL`` with the
bit set zeroes ``rpl_drops``, ``rx_errors``, ``peak_timeouts``, the fix count and ``sweep_max``
in its write cycle, and leaves every other register, the event bits and the datapath as they
are. The outcome table of the interface note ("Statistics clear (release 1.1)") says what
happens where the clear meets another request. ``rtl/`` and ``tb/`` stay as release 1.0, and
``make eco1-src`` applies the patches below in name order to a copy in
``build/gayal_eco1/src``.

Patches
-------

=============================  =================================================================
Patch                          Change
=============================  =================================================================
``stats_clear_rtl.patch``      ``regs`` decodes the clear from a ``CTRL`` write. Each
                               ``regs_counter`` takes the cycle's increment on top of zero in
                               the clear cycle. ``regs_sweep_monitor`` takes a sweep that ends in
                               the clear cycle as the new ``sweep_max`` and is zeroed otherwise.
``stats_clear_tb.patch``       The register constants in ``gayal_tb_pkg.sv``, two top-level runs
                               in ``gayal_tb.sv`` and the unit bench
                               ``tb/unit/stats_clear_tb.sv`` with its file list.
=============================  =================================================================

The ports of ``regs`` and ``host_tx`` are the same in both releases, so the unit bench builds on
either. The two runs are added to the sign-off set in ``designs/gayal_eco1.json``, which then
has ten runs.

Unit bench
----------

``stats_clear_tb`` holds ``regs`` with ``host_tx`` behind it, as in the chip: the status word
of ``regs`` goes to ``host_tx`` and ``fix_sent`` comes back. The bench stands in for the rest.
It writes registers at least 20 cycles apart, raises the event inputs, emulates the correlator's
samples, sweeps and clear after reset, holds fixes until ``out_ready``, and loops ``dp_reset``
back as a datapath reset through a two-edge release.

In every cycle the bench compares with its model:

- the status word of ``regs``, field by field, against counters and ``sweep_max`` worked out
  from the interface note;
- ``run`` and ``filter_enable`` against the last ``CTRL`` word;
- every other output, ``irq`` included, against a second ``regs`` that sees the same traffic
  with bit 10 always clear. This is what "keep their values" means for the registers and the
  event bits;
- ``fix_sent`` against the checksum byte of a fix on ``tx_data``;
- each status packet on the link against the model's status word of the cycle in which it
  started. That cycle is found among the design's own status words between the request and the
  first byte.

Directed cases then cover every row of the outcome table. A failure prints ``FAIL LABEL:`` with
the label below.

======================  ==========================================================================
Label                   Case
======================  ==========================================================================
``event_in_clear``      an event of each counter in the clear cycle (two receive errors for
                        ``rx_errors``), and a fix whose event falls in it
``event_after_clear``   an event in the cycle after the clear counts 1
``event_before_clear``  an event in the cycle before the clear is cleared with it
``address_error``       a write to no register 20 cycles before the clear and 20 cycles after it
``sweep_end_in_clear``  a sweep that ends in the clear cycle, shorter than the old ``sweep_max``,
                        becomes ``sweep_max``; one without results leaves 0
``sweep_in_flight``     the clear in the last cycle of a sweep, in its middle, and between the
                        channel 0 write and the start of the sweep
``sweep_before_clear``  a sweep that ended the cycle before the clear is cleared
``status_in_clear``     a status packet that starts in the clear cycle carries the counts from
                        before it
``status_after_clear``  one that starts in the cycle after carries the cleared counts
``status_queued``       one requested behind a fix on the link carries the cleared counts and the
                        fix itself
``clear_in_dp_reset``   the clear 20 cycles into a datapath reset
``dp_reset_in_word``    ``dp_reset`` in the clear word: the reset starts in the next cycle, and
                        the fix that it cuts is not counted
``link_reset_in_word``  ``link_reset`` in the clear word: its 32-cycle pulse starts in the next
                        cycle
``ctrl_bits``           ``run`` and ``filter_enable`` take the word's values
``irq``, ``registers``  ``irq`` stays high through the clear, and ``SHIFT`` and ``PEAK_TIMEOUT``
                        keep their values
``saturation``          counters held at 65,535 are cleared, with an event in the clear cycle
======================  ==========================================================================

The random phase then runs 200,000 cycles (``+cycles=N``, ``+seed=N``) of random register
writes (about 70% of ``CTRL`` writes carry the clear, some with ``dp_reset`` or ``link_reset``),
events, fixes, status requests, sweeps of random length and a chip reset. Events are ten times
as likely in a clear cycle and the one after, and some writes are placed on the end of the sweep
in flight. The bench draws from a random generator of its own, so a seed gives the same run in
Verilator and in the four-state simulator. Each of seeds 1 to 3 gave:

- about 1,300 clears, 5 to 16 status packets starting in a clear cycle and about 300 queued at
  a clear;
- 190 to 260 events of each of ``rpl_drops``, ``rx_errors`` and ``peak_timeouts`` in a clear
  cycle, as many in the cycle after, and 2 to 8 fix events in each;
- 27 to 40 sweeps ending in a clear cycle and 446 to 490 clears in a sweep;
- 29 to 36 clears with ``dp_reset``, 52 to 62 with ``link_reset`` and 2 to 5 inside a datapath
  reset.

Top-level runs
--------------

Both runs drive ``gayal_tb`` through the pins only. They run in sign-off and in
``make eco1-bench``.

===================================  =======  ==========================================================
Run                                  Cycles   Checks
===================================  =======  ==========================================================
``clear_counts +rx_phase_ns=3.8``    1.53 M   The ``stamp`` scenario with three clears. The first comes
                                              after a replica word dropped in corr's clear and two
                                              receive errors, inside a sweep, between two status
                                              requests. The second comes while fix 1 is on the link,
                                              with a status request queued behind the fix, whose packet
                                              must show the fix and nothing else. After fix 2,
                                              ``PEAK_TIMEOUT`` is cut to 1, a replica word inside a sweep
                                              is dropped, and peak 3, which never gets an attitude entry
                                              after its arrival, times out. The third clear then meets
                                              all five counters nonzero. Fixes 0 to 2 must equal the
                                              model's, so registers, time sync, attitude ring and
                                              filter state carried on through the clears
``clear_resets +rx_phase_ns=12.9``   94 k     One code, no ping. Register packets to no register just
                                              before and after the clear, ``link_reset`` in the clear
                                              word with a packet cut behind it, the clear sent inside a
                                              receive reset (dropped, counters kept), a clear with
                                              ``run`` and ``filter_enable`` low and then high, the clear
                                              about 22 cycles into a datapath reset, and ``dp_reset`` in
                                              the clear word
===================================  =======  ==========================================================

In both runs the attitude count, loaded codes and flags must not change across a clear, ``irq``
stays high with its receive error event pending, and a receive error after a clear counts 1.
Each clear is sent inside a sweep, so that ``sweep_max`` reads 0 just after it and the full
sweep once the sweep in flight has ended. The stamp scenario's fourth fix is given up for the
peak timeout, so ``peak_timeouts`` is made nonzero and cleared at the top level too.

The clear cycle is not visible at the pins, so a status packet that starts in the clear cycle,
an event of a counter in that exact cycle and a fix cut by ``dp_reset`` in the clear word are
covered by the unit bench alone.

Readings of the interface note
------------------------------

The bench takes these cycle-level readings where the note leaves a choice.

- A sweep ends in the first cycle with ``ctl_sweeping`` low. A clear in the sweep's last high
  cycle finds it in flight, one in the first low cycle finds it ending, and one a cycle later
  clears it.
- The fix count's event is the cycle that starts with the launch of the fix's checksum byte.
- A fix whose checksum byte leaves on the edge at which a datapath reset begins is whole on the
  link but is not counted and raises no fix event, because its event falls in the first reset
  cycle. The random phase met this twice with seed 1 and once with seed 3. It is release 1.0
  behaviour of ``host_tx``, and the bench counts such fixes apart instead of failing them. The
  note should say which way this boundary goes.
- ``rx_errors`` of ``regs`` is driven with 0, 1 or 2 a cycle, the most that the receive parser
  reports in one cycle.

Running
-------

=================================================================  ===========================================================
Command                                                            Does
=================================================================  ===========================================================
``make eco1-unit``                                                 the unit bench on the patched RTL, seeds 1 to 3
``make eco1-bench``                                                both runs on the patched RTL in the simulator
``make eco1-netlist-bench NETLIST=N``                              both runs on the top netlist ``N`` (default the ECO's
                                                                   routed netlist) with corr's routed netlist
                                                                   (``CORR_NETLIST``)
``make eco1-release1-fails``                                       the unit bench on release 1.0's RTL and both runs on its
                                                                   routed netlist (``RELEASE1_NETLIST``), each of which must
                                                                   fail with the lines in ``tests/cases/eco1``
``signoff run signoff/gayal_eco1.toml --only design,bench -j 4``   the whole sign-off set in Verilator
=================================================================  ===========================================================

On release 1.0's routed netlist ``clear_counts`` stops after its first clear
(``+watchdog=200000``). The whole run would take about a quarter of an hour there (estimated
from 1,650 cycles a second on that netlist). Logs go to ``build/eco1_bench`` and, for
the release 1.0 checks, to ``build/checks/selftest_eco1-*.log``. CI runs ``make eco1-unit`` and
the sign-off bench with ``-j 4``.

Results
-------

All on this branch's patches, four threads at most.

=================================================================  =======================================================  ==========
Command                                                            Result                                                   Time
=================================================================  =======================================================  ==========
``make -j 2 eco1-unit``                                            BENCH PASS for seeds 1, 2 and 3                          1 s
``make -j 2 eco1-bench``                                           BENCH PASS for both runs                                 7 s
``make -j 2 eco1-release1-fails`` with release 1.0's routed        all three fail as expected: the unit bench with its      1 min 57 s
netlists                                                           18 labels, ``clear_counts`` with 3, ``clear_resets``
                                                                   with 5
``make -j 2 eco1-netlist-bench`` with the synthesized netlist of   BENCH PASS for both runs                                 9 min 17 s
the patched RTL (``build/gayal_eco1/synth/gayal.v``)
``signoff run signoff/gayal_eco1.toml --only design,bench -j 4``   PASS, 14 of 14 items; the ten runs took 33.2 s           31 s
                                                                   together (4.9 s and 0.3 s for the new ones)
=================================================================  =======================================================  ==========

Release 1.0's eight runs alone took 29.5 s together in the same command. Without ``-j`` and
with other jobs on the machine the ten runs took 53 s together, over the 40 s bar, because
sign-off then starts every run at once; the new runs were 9.4 s of that.

The unit bench also caught each of seven wrong versions of the patched RTL, tried once outside
the project: the clear losing the cycle's increment, a registered clear one cycle late, the
clear decoded from any address, the clear also zeroing the event bits, ``sweep_max`` kept
through the clear, a sweep ending in the clear cycle dropped, and the sweep measurement
restarted by the clear.

Not run
-------

- The routed netlist of ECO 1 did not exist yet, so ``eco1-netlist-bench`` ran on the
  synthesized netlist only.
- Sign-off's gate, coverage and mutant checks of ``gayal_eco1`` were not run.
