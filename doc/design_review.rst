Design review
=============

The plan was read against the requirements before the RTL was written, with
concrete cases worked through the data flow, the floorplan, the timing budgets
and the clock and power plans. A second reading of the plan added the cases
SR-1 to SR-4, and a reading of the first signed-off layouts and their records
added CL-1 to CL-5. The statistics clear of release 1.1 was reviewed
before its patch was final, with its cases worked through the interface and
the RTL in two small simulations (SC-1 to SC-7), and a reading of release 1.0
as delivered added RR-1 to RR-4. The plan of the eight-lane derivative was read in the same way
(DV-01 to DV-04), a reading of release 1.1 as delivered added R4-1, and a reading of the derivative's first pass added R5-1 and R5-2. Three function defects seen at the pins of releases 1.1 and 2.0 added FM-1 to FM-3, and the runs of the mended layouts added FM-4 to FM-8. Each row gives the failing case, its severity, the fix now in the
plan and the specification, and the test or run that covers it. The last
column says where the covering test or run stands, from the runs named in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 15 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A channel-major sweep delivers the four channels of one (code, lane)
       3,072 cycles apart, so the detector would hold 6,144 bits of flops that
       no estimate counts.
     - high
     - Code-major sweep (code, channel, tap); the detector holds 3 x LANES
       values of 16 + 16 bits (768 bits at eight lanes).
     - Top testbench workload against the model; cell count per unit at
       first synthesis.
     - passes (workload run); counts in the plan
   * - DR-02
     - Replica words arrive with no flow control while the single-port
       replica SRAM is read by the sweep, so words are overwritten or mixed
       replicas reach one sample.
     - medium
     - Replica writes only while the sweep is stopped and the clear is done;
       others are dropped and counted; the loaded bit needs a complete
       in-order load.
     - Bench run ``midsweep``; corr bench drop test. A dropped word also
       clears its code's loaded bit, so that code's results stop until a
       complete reload while other codes are unchanged.
     - passes (``midsweep`` and corr ``replica`` runs)
   * - DR-03
     - SRAM rows wider than the core, and rows facing another row's back
       leave read registers 350 um from their macro.
     - medium
     - Four rows of replica plus history SRAM (1,241 um); inner rows face the
       lane band, outer rows the north and south bands; top SRAMs in the
       north arm.
     - Floorplan check script in CI; placed timing of the SRAM read paths.
     - passes (floorplan check on placed corr and top)
   * - DR-04
     - Results unloaded in the following correlation make the last one of a
       sweep wait for the next sample, so a stopped stream never delivers it.
     - medium
     - Holding registers unload at once, one lane a cycle; the last
       correlation inside the 384-cycle gap.
     - ``FIGURE sweep_cycles`` in the workload run; corr bench test of a
       stopped stream.
     - passes (4,113 cycles; corr ``stop`` run)
   * - DR-05
     - Never-written SRAM words are unknown in simulation and random in
       silicon, and reach the detector, ``irq`` and ``tx_valid``.
     - medium
     - Zero clear of all eight correlator SRAMs after reset; loaded bit per
       code; taps 254 and 255 forced to zero; attitude valid count;
       filter initialization program.
     - Four-state run with no unknown control output after reset; bench run
       ``idle``.
     - passes (reset X check, ``idle`` run)
   * - DR-06
     - The detector had no threshold, no confirmation rule and divided 0 by 0
       on idle input.
     - medium
     - Per-code threshold; confirmation after ``CONFIRM`` quiet samples;
       zero denominator gives zero offset; the earlier of two equal peaks
       wins.
     - Bench run ``idle``; detector unit bench (tie, zero denominator,
       confirmation latency).
     - passes (``idle``; detector ``det`` runs)
   * - DR-07
     - Time stamps wrap every 30.7 s; differences formed in FP32 across a
       wrap are off by 30 s.
     - medium
     - Wrapping 32-bit integer subtraction before conversion to FP32; ring
       searched by wrapping difference.
     - Bench run ``wrap``.
     - passes for host-time wraps; the time base's own 30.7 s wrap is not simulated
   * - DR-08
     - A receive reset released mid-packet lets payload bytes be parsed as a
       header, and framing stays lost.
     - medium
     - FIFO word carries a start flag; the receive side accepts from the
       first start flag after reset; the parser restarts on a start flag.
     - Bench run ``resets``.
     - passes (``resets`` run)
   * - DR-09
     - The kit's SRAM views give no clock latency, so skew is misjudged or
       SRAM input hold fails.
     - medium
     - Internal latency L defined per macro and corner as the ``A_DIN`` hold
       time at the tree's clock slew; SRAM clocks lead by L; the skew script
       adds L.
     - Own skew and insertion script per SRAM at both corners; SRAM input
       hold in sign-off timing.
     - corr: SRAM arrival plus L within 0.30 ns of its flops; sign-off hold passes at both levels
   * - DR-10
     - A transmit window of "data changes after the rising edge" fails hold
       at the host on all nine pins.
     - medium
     - Data settles within 2.5 ns of the ``tx_clk`` rising edge; the host
       samples on the falling edge.
     - Sign-off port budgets on ``tx_data`` and ``tx_valid`` at both corners.
     - passes (sign-off slack on the routed top)
   * - DR-11
     - A 2 mm die leaves only 1,327 um of core inside pads, bond pads and
       seal ring.
     - low
     - Die is the core plus about 340 um a side.
     - Floorplan script; die area figure.
     - die 2409 um from 53% utilization (plan)
   * - DR-12
     - TopMetal1 and TopMetal2 directions were swapped, leaving no crossing
       layer over the SRAMs.
     - low
     - TopMetal1 vertical, TopMetal2 horizontal; top straps over ``corr``
       only over the bands between SRAM rows.
     - Sign-off grid and IR checks at both levels.
     - grid passes at both levels; IR passes at corr
   * - DR-13
     - An attitude strobe stamped after the FIFO lands 5.9 to 6.9 cycles
       after the pad, and moves with phase.
     - low
     - The captured ``rx_valid`` rise passes its own synchronizer; offset
       stated as a window of one cycle.
     - Bench run ``stamp`` over swept ``rx_clk`` phases.
     - passes (``stamp`` run)
   * - DR-14
     - Negating ADC code -32768 wraps to -32768.
     - low
     - Negation saturates; FIR output saturates.
     - Bench run ``fullscale``.
     - passes (``fullscale`` run, also replayed in ``resets``)
   * - DR-15
     - ADC data sampled five cycles after launch misses the 42 ns round trip.
     - low
     - Sample seven cycles after the launching edge; 16 mA output pads.
     - Sign-off port budgets on ``adc_*``; bench check of the capture cycle.
     - passes (sign-off slack; the bench's ADC model drives each bit only around the seventh cycle)
   * - DR-16
     - Clock insertion across ``corr`` and each arm exceeds 3.5 ns at a
       100 um buffer distance.
     - low
     - Trunk extended into both arms; tree buffer distance at least 150 um.
     - Own insertion script at both corners.
     - passes (own insertion check on gayal-final-3 with both levels' parasitics: 2.885 ns
       slow, 1.289 ns fast)
   * - SR-1
     - Loading the time base at a PPS breaks every time difference that spans
       the load (a 5 s error in travel time, and an interpolation fraction of
       0.00005 for 0.25).
     - high
     - The time base is never loaded. At the PPS the chip latches the pair
       (local time, host time) and converts host times through it.
     - Bench run ``timesync``.
     - passes (``timesync`` run)
   * - SR-2
     - With no time propagation the filter only shrinks its covariance and
       lags a moving vehicle by tens of metres after 100 fixes.
     - high
     - A propagation program runs before each update (constant velocity,
       clock drift, process noise).
     - Workload run with a moving vehicle against the model.
     - passes (workload run, propagation in model and microcode)
   * - SR-3
     - A peak can be confirmed before the attitude entry after it exists, so
       interpolation would extrapolate or wait forever.
     - medium
     - A confirmed peak waits until an entry at or after its arrival exists,
       with a timeout after which it is discarded and counted.
     - Bench runs ``attitude_wait`` and ``attitude_timeout``.
     - passes (both runs)
   * - SR-4
     - Replica packets dropped during a sweep or the clear are lost without
       the host knowing, and a loaded code then mixes old and new taps.
     - medium
     - A status packet on request carries the drop count and the clear-done
       and sweep-stopped flags; the clear drops writes like a sweep; the
       loaded bit needs a complete in-order load.
     - Bench runs ``midsweep`` and ``status``.
     - passes (``midsweep`` and ``status`` runs)
   * - CL-1
     - The top's core side was derived from the synthesized area at every
       run, so any later netlist (an ECO, a new synthesis) would move the
       die, the pad ring and every placement.
     - medium
     - The core (1723.68 um) and die (2409.12 um) are numbers in the top's
       settings, derived once in the plan; the floorplan stage only reports
       the start utilization.
     - Floorplan check: die and core against the settings, start utilization
       within one point of 53%; self-test ``outline`` fails on a 20% case.
     - passes (52.6% on release-1; the floorplan DEF is unchanged)
   * - CL-2
     - The README called the design signed off before one ``make signoff``
       from a clean checkout had given SIGNOFF PASS.
     - low
     - The README states the verdict of the clean-checkout run and the
       commit it built.
     - The clean-checkout run release-1 and its release bars.
     - passes (release-1 at commit 2ad10ee: SIGNOFF PASS at both levels, every own check
       passes, release bars pass; ``runs/release.rst``)
   * - CL-3
     - Sign-off cannot see antennas on nets that cross the edge of ``corr``'s
       abstract, and the kit's deck credits a diode that only a higher metal
       joins.
     - medium
     - A strict copy of the kit's antenna deck, written at run time, runs on
       both levels' GDS inside ``make signoff``; a marker fails unless listed
       in ``signoff/pending`` with its ratio.
     - Own check ``check-antenna``; self-test ``antenna`` (a gate whose diode
       only Metal3 joins, which the kit's deck passes).
     - passes (0 markers at both levels on release-1)
   * - CL-4
     - 854 DRC markers inside the kit's pad cells, where each bond pad meets
       its I/O cell, were left uncounted without a cause.
     - low
     - None needed: the bond pads sit at the kit's offset (5, -70) um, and a
       lone pad cell placed so gives the same Pad.fR markers per cell type.
     - Test layouts of ``tests/cases/pads/bond_pad.py`` through the kit's
       deck (``runs/pad_drc.rst``).
     - explained; the markers come with the kit's cells
   * - CL-5
     - Five mutants survived sign-off's draw, among them the divider's
       denominator one LSB off, hidden by a fix time tolerance of four
       cycles.
     - medium
     - Fix time held to the derived window of one cycle; new run
       ``lowscale`` whose arrival moves four cycles with that LSB. The four
       other survivors change no port (reasons in ``tb/README.rst``).
     - Sign-off's mutant check at both levels.
     - passes (divider mutant caught; four survivors listed)
   * - SC-1
     - A ``CTRL`` word with ``stats_clear`` and ``dp_reset`` lands in the
       cycle whose closing edge launches a fix's checksum byte. The fix
       reaches the host whole, but the datapath reset clears ``fix_sent``
       before the counter sees it, so the count stays 0. Release 1.0 does the
       same with ``dp_reset`` alone, and a peak timeout on that edge is lost
       too.
     - high
     - Outcome stated under Resets in the interface note: such a fix, and a
       peak timeout on that edge, are not counted. No RTL change, since a
       register outside the datapath reset would be new.
     - Unit bench ``stats_clear_tb`` (``make eco1-unit``), which holds
       ``fix_sent`` low for a checksum byte launched on that edge.
     - passes
   * - SC-2
     - The clear is a separate write, so events between the start of the
       status packet that software read and the clear cycle appear in no
       packet: a fix sent 3 cycles after the take is lost to the count.
     - high
     - Stated in the interface note with the software procedure (keep the
       last reading and take differences, clear only to restart). A
       read-and-clear in one step needs a register to hold the request,
       and the ECO adds none to the frozen layout.
     - Unit bench rows "status packet queued at the clear" and "event in
       the cycle after the clear".
     - documented; not mended in hardware
   * - SC-3
     - A status request queued at a ``stats_clear`` with ``dp_reset``, or
       made during a datapath reset, is dropped by that reset and never
       answered, while the outcome table said a queued packet starts later.
     - medium
     - Outcome stated under Resets and in the table rows.
     - Unit bench, whose model drops such requests and fails on a packet
       that answers none.
     - passes
   * - SC-4
     - The first patch touched ``rtl/`` only, so no bench exercised a row of
       the outcome table.
     - medium
     - ``eco/stats_clear_tb.patch``: top-level runs ``clear_counts`` and
       ``clear_resets`` in the sign-off bench, and the cycle-exact unit
       bench.
     - ``make eco1-unit``, ``make eco1-bench``, sign-off bench of
       ``gayal_eco1``; ``make eco1-release1-fails`` shows them fail on
       release 1.0.
     - passes
   * - SC-5
     - The interface note said nothing of a packet acts before its end, but
       an unknown type is counted at its type byte and a packet cut short at
       the next start flag (release 1.0 behaviour).
     - medium
     - Interface note corrected.
     - ``clear_resets`` sends bad packets just before and after the clear.
     - passes
   * - SC-6
     - The definition of ``sweep_max`` still read "since the chip or
       datapath reset".
     - low
     - Now names the statistics clear and a sweep in flight at it.
     - Unit bench rows for a sweep ending in the clear cycle and in flight.
     - passes
   * - SC-7
     - Status flag 0, "clear done", reads like the new statistics clear.
     - low
     - Renamed "correlator clear done".
     - none needed (wording)
     - done
   * - RR-1
     - A fresh clone of the repository lists no tag, so ``v1.0`` cannot be
       found from it.
     - medium
     - The README names each release by its full commit hash; both tags are
       set again.
     - ``git tag -l`` in the repository (``v1.0`` on 2ad10ee, ``v1.1`` on
       79f41cd); whether tags travel with a landing was not checked.
     - done
   * - RR-2
     - The release 1.0 hand-off manifest names ``2ad10ee9cde4-dirty``,
       because the recording runs rewrite ``runs/signoff.csv``.
     - medium
     - The manifest gives the full commit and every file that differs from
       it with its digest; ``check-handoff`` fails on a dirty name or an
       unlisted or changed file.
     - Self-tests ``handoff-source`` and ``handoff-source-name``.
     - passes
   * - RR-3
     - Two mutant-survivor arguments rested on a k-induction proof and a
       400,000-cycle comparison that the project did not hold.
     - medium
     - Both are committed and rerun by ``make mutant-proofs`` (outside CI),
       each first seen to fail on a mutant that the ports show.
     - ``make mutant-proofs``
     - passes (proof at depth 5; 0 mismatches over four seeds)
   * - RR-4
     - In shift mode a third of the timed endpoints are excepted (removal of
       every flop's reset), with the reason that a reset has no hold relation
       to the clock, which is not true of that path.
     - medium
     - Both shift SDCs give the real reason: the test procedure holds
       ``rst_n`` high through shift.
     - Sign-off ``exceptions`` at every level.
     - passes
   * - DV-01
     - The top's content at eight lanes (about 1.634 mm2) needs a 1,755.8 um
       side at 53%; rounding the side up to the next 30.24 um step gives
       1,784.16 um and 51.3%, outside the floorplan check's one point.
     - medium
     - The step nearest 53% is taken: 1,753.92 um, fixed as a number in
       ``flow/lanes8/gayal8.tcl`` after the first full pass (content
       1.637 mm2 at synthesis, 53.2%).
     - Floorplan check of ``gayal8`` at global placement in CI and on the
       routed layout in ``make signoff``.
     - passes (CI at global placement and release-3 on the routed
       ``gayal8``: 53.2%, die 2439.36 um)
   * - DV-02
     - Editing ``rtl/corr.v``, ``detector.v`` or ``gayal.v`` for the lane count
       changes the frozen sources that ECO 1 stands on, and a top-level DEF
       comparison cannot see inside ``corr``, nor is any reference DEF in a
       clean checkout.
     - medium
     - ``rtl/`` stays as it is; the lane count is ``lanes8/lanes8_rtl.patch``,
       applied after ECO 1's to the same copy. The final DEFs of ``corr``,
       ``gayal`` and ``gayal_eco1`` built from release 1.1's commit are kept
       by digest in ``runs/release_defs.txt``, and ``make signoff`` compares
       each rebuild with them.
     - ``check-release-defs`` in ``make signoff``; self-test
       ``release-defs`` (a moved cell and a missing DEF) in CI; lock of
       ``rtl/``.
     - passes (release-3: all three rebuilt DEFs equal the record; the
       self-test fails as it should)
   * - DV-03
     - The detector hold was counted as 384 more flops; the results are
       narrowed to 16 + 16 bits first, so two more lanes add 2 x 3 x 32 = 192.
     - low
     - Estimate corrected to 192 flops.
     - ``make lanes8-units``: registers of ``u_detector`` 1,964 at six lanes,
       2,156 at eight.
     - confirmed (192)
   * - DV-04
     - The plan put the extra loads on the replica word, but each replica
       byte feeds only its lane; the history word feeds every lane, 64 loads
       per bit at eight lanes against 48, along about 1.29 mm.
     - low
     - The history word is a copy of its register for each pair of lanes,
       four at eight lanes; the replica byte stays local to its lane.
     - ``make corr8-history-fanout`` on the routed ``corr8``; slew,
       capacitance and fanout in ``corr8``'s sign-off.
     - passes (release-3 layout: four copies, at most 172 loads and 65 fF a
       net, +1.25 ns or more from every copy; corr8's electrical check
       passes)
   * - R4-1
     - The picture of the ECO's cells is a crop in which the copied gates,
       orange over red, can hardly be told from the rest.
     - low
     - ``make eco1-picture`` draws the whole die with every other standard
       cell hidden and exactly the 387 added cells (from the two DEFs, fill
       left out) in one contrasting colour.
     - ``doc/figures/gayal_eco1_cells.png``, redrawn from release 1.1's
       layout as rebuilt in release-3 (its DEF digest matches).
     - done
   * - R5-1
     - ``gayal8``'s skew at the slow corner is 0.453 ns against 0.318 ns at
       release 1.0: ``corr8``'s registers arrive 0.135 ns behind the top's,
       because the balance counts them at the block's own mean latency
       (router's extraction), 0.08 ns short of sign-off's.
     - medium
     - ``gayal8`` balances ``corr8``'s pin by the clock tree latency of
       ``corr8``'s Liberty at the pin's slew; ``gayal`` is unchanged.
     - ``runs/gayal8_clock.rst``: skew 0.327 / 0.189 ns and insertion
       2.845 / 1.261 ns on lanes8-dev-4, with per-level figures before and
       after; release-5 (``runs/release2.rst``) gave the same figures on the
       same layout from a clean checkout.
     - done; ``u_history0``'s late lead inside ``corr8`` stays open
   * - R5-2
     - The routed top pictures (``gayal_routed.png``, the README's, and
       ``gayal8_routed.png``) show mostly routing, the TopMetal grid and the
       row and grid overlays, so the SRAMs, the standard cells and ``u_corr``
       can hardly be read.
     - low
     - The final DEF is drawn as a placement view: nets, the TopMetal layers,
       filler cells, pin shapes and the overlays are hidden, leaving the pads,
       the three SRAMs, the ``u_corr`` abstract and the standard cells with
       their white space.
     - ``make gayal-picture`` and ``make lanes8-picture``;
       ``doc/figures/gayal_routed.png`` redrawn from release-3's ``gayal``
       layout (its DEF digest matches).
     - done for both; ``doc/figures/gayal8_routed.png`` and
       ``corr8_placed.png`` are now drawn from run mend-1's layouts
   * - FM-1
     - The peak queue's pointer steps past a slot whose new peak is still
       being written, and after a poll that found the sequencer busy, so
       with several codes busy one code waits through up to 18 fixes of the
       others and its peaks are replaced uncounted.
     - high
     - The pointer leaves a slot only when the slot is empty or a poll with
       the sequencer idle has judged it (``mend/``).
     - ``queue_turns`` in ``gayal_tb`` at both lane counts, also played in
       the sign-off run ``mends``; fails without the mend (``make
       mend-before-fails``).
     - passes (``make mend-bench``; gayal_eco1-signoff-8 and
       gayal8-signoff-6 of run mend-2)
   * - FM-2
     - A fix program reads the range condition, the transmit time and the
       time-sync pair live: a transmit packet during the program gives a
       position update with a range of 0, and a ``pps`` latch between the
       report's two reads tears the pair.
     - high
     - The program copies the pair, its code's transmit time and beacon and
       every register it reads when the ring search hands the peak over; a
       transmit time is written whole in one step (specification, Kalman
       filter).
     - ``fix_inputs`` in ``gayal_tb``; fails without the mend.
     - passes, as FM-1
   * - FM-3
     - A replica write that reaches ``corr`` while its own reset
       synchronizer still holds it in reset is lost without a drop pulse,
       so ``rpl_drops`` misses it (a case left open by SR-4).
     - medium
     - ``corr``'s replica strobe and drop pulse have no reset, and its
       internal reset counts as busy.
     - ``replica_reset`` in ``gayal_tb`` and in ``corr_tb``; fail without
       the mend.
     - passes, as FM-1, and in corr_eco1-signoff-1 and corr8-signoff-4
   * - FM-4
     - In shift, where both clock domains run on ``core_clk``, the receive
       FIFO's Gray pointers reach their first synchronizer stages 0.013 ns
       short of hold at the fast corner in the mended ``gayal8``, since the
       flow repairs hold in the functional mode only, where those paths are
       false.
     - medium
     - The clock tree stage of ``gayal8`` puts a delay cell on each direct
       data crossing between the two domains, as it does for chain steps.
     - Partial sign-off run (slack, electrical) of the new layout: hold
       +0.078 ns.
     - done: hold +0.089 ns in gayal8-signoff-5; ``gayal_eco1`` takes the
       same cells (+0.077 ns in gayal_eco1-signoff-7)
   * - FM-5
     - The first full sign-off runs of both mended tops failed crossings:
       each scan chain that ends at its ``scan_out`` pad ended on a receive
       FIFO synchronizer's first stage, which then drove the pad.
     - medium
     - A top's settings name the stages that no chain may end on
       (``scan_not_last``); both mended tops name every first stage.
     - Crossings in the partial and full sign-off runs of run mend-1;
       the floorplan check's chain ends.
     - done: crossings pass in gayal_eco1-signoff-7 and gayal8-signoff-5, and the floorplan check's chain ends pass
   * - FM-6
     - The mends add 449 flops to the sequencer, each copy with a hold
       multiplexer, about one point of start utilization. With ``gayal8``'s
       outline locked by its die area goal, its start utilization was 54.2%
       against the specification's 53%, one point being the floorplan
       check's tolerance.
     - low
     - The copies and the microcode's three registered conditions (451
       flops) load on two clock gates of their own beside the sequencer's
       unit gate, opened by the ring search's hand-over and by the first
       cycle after reset, and need no hold multiplexers (7,087 um2 less
       after synthesis).
     - The floorplan check of ``gayal8`` (``checks-lanes8``, and CI's
       ``lanes8-floorplan``).
     - done: 53.9% in run mend-2 (``gayal_eco1`` 53.5%)
   * - FM-7
     - In the first layout of ``gayal8`` in run mend-2, the flow's routed
       timing missed the functional bound of two core periods to
       ``scan_out[0]`` by 0.04 ns: each chain ended on its own slice's flop
       nearest its pad, and all three pads sit at the east end of the south
       side, so the west slice's nearest flop was 2 mm away.
     - low
     - A top's settings may take each chain's last flop from all the flops,
       nearest its pad; ``gayal8``'s do.
     - The flow's final timing and the flat timing check of ``gayal8``.
     - done: flow +0.26 ns, flat timing setup +0.529 ns in run mend-2
   * - FM-8
     - Three mutants of the mends survived sign-off at both tops in run
       mend-1: bit 10 of the held local time of the time-sync pair
       inverted, and the hold condition of ``q_accel_held`` and
       ``r_range_held`` inverted. No run checked an arrival time absolutely
       or wrote those registers during a program.
     - medium
     - ``fix_inputs`` checks every fix's arrival time against the host time
       of its ping by the pair, and runs three pings twice, the second time
       with the held registers rewritten during each program, requiring
       equal fixes.
     - The three mutants made by hand, and the program gate's enable
       inverted, each fail ``fix_inputs`` (``runs/mend.rst``).
     - done: 28, 1, 2 and 13 errors; sign-off's mutants 29 of 30 and 19 of
       20 control at both tops in run mend-2

