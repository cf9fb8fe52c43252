Release 2.0: clean-checkout sign-off
====================================

Settings: a fresh clone of commit 21d5252b90d65eb05e76e3df1a13adc33385d6e4 with ``build/`` a new,
empty link to a scratch disk, ``make signoff NUM_CORES=8`` as one command (run release-5). The
release bars ran on the same build with their own output folders, each once the level's
recording run had ended, as ``make signoff-LEVEL HEAVY= SIGNOFF_OUT=build/signoff_release
SIGNOFF_ARGS="--release --out build/signoff_release/LEVEL"``; ``HEAVY=`` lets them run beside the
build's own jobs, which hold the two slots. Then ``make handoff check-handoff
HANDOFF_LEVELS="corr8 gayal8" RELEASE=2.0 HANDOFF=build/handoff_2.0`` on the same build. The
recording runs are corr-signoff-12, corr8-signoff-3, gayal-signoff-12, gayal_eco1-signoff-5 and
gayal8-signoff-3, and the release bars corr-release-4, corr8-release-2, gayal-release-4,
gayal_eco1-release-3 and gayal8-release-3 (``runs/signoff.rst``). Excerpts of the console output
are in ``runs/signoff/release5_*``. Two earlier starts did not end, and are described at the end
(Earlier starts).

Results
-------

``make signoff`` ended with exit 0 after 17,832 s, with every step passing::

    PASS  corr
    PASS  gayal
    PASS  gayal_eco1
    PASS  corr8
    PASS  gayal8
    PASS  checks
    PASS  checks-eco1
    PASS  checks-lanes8
    PASS  antennas
    PASS  antenna-eco1
    PASS  antennas-lanes8
    PASS  release-defs

The recording runs (``--record``):

    SIGNOFF PASS corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS corr8: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gayal: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS gayal8: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS gayal_eco1: 31 passed; not applicable: rebuilt, faults, record

The release bars (``--release``, every figure within 2% of ``runs/signoff.csv``; nothing open):

    SIGNOFF PASS corr: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS corr8: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS gayal: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS gayal_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS gayal8: 31 passed; not applicable: frozen, rebuilt, faults

``gayal8``'s bars first started (gayal8-release-2) once its recording run had ended, 292 minutes
into the run, and had passed 20 checks, the last LVS at 2,093 s, when the machine stopped, which
ended that run without a verdict. The clone and its build were kept on the scratch disk, the
build complete (``make signoff`` had exited 0 before the stop). The same command then ran again
on the same clone and build, with no other job on the machine (gayal8-release-3): SIGNOFF PASS
with 31 checks, its last check (mutants) ending at 4,411 s, record 17 of 17 and goals 3 of 3
(``runs/signoff/release5_gayal8_bars.txt``). All five levels' bars have therefore passed on
release-5's build.

``gayal8``'s goals passed in its recording run and in its bars: ``die_area_um2`` 5.9505e+06 within 5,949,600 to
5,951,300, and ``bench_sweep_cycles`` 4,115 (at most 4,480). ``gayal``'s frozen die area passed
as before (5.8039e+06).

The final DEFs of all five levels equal their recorded digests (the build's own step
``release-defs``, ``runs/signoff/release5_release_defs.txt``): those of ``corr``, ``gayal`` and
``gayal_eco1`` as recorded from release 1.1's commit, and those of ``corr8`` and ``gayal8`` as
recorded from release-4's build (``runs/release_defs.txt``), which release-5 rebuilt line for line:

======  =================  ===========================================================
Level   sha256 (first 16)  Same layout as
======  =================  ===========================================================
corr8   82150d3f95d40a20   release-3 and release-4
gayal8  78f5685c4f0cfe53   lanes8-dev-4 and release-4 (release-3's was d5fcc8244600df43,
                           before R5-1)
======  =================  ===========================================================

The only file of the checkout that the run changed is ``runs/signoff.csv``. The recording runs of
the released levels wrote the same figures as before except power, which follows the shortened
workload (``gayal`` 86.3029 to 86.4862 mW, ``gayal_eco1`` 86.3154 to 86.4988 mW); ``gayal8``'s
rows, last written by release-3 before R5-1, now hold its final layout's figures (setup
+0.519 to +0.544 ns, hold +0.078 ns, power 93.34 to 93.53 mW, cell area and wire length of the
new tree), and ``corr``'s and ``corr8``'s are unchanged.

Figures of release 2.0
----------------------

==============================  ===============================  ===============================
Figure                          corr8                            gayal8 (with corr8)
==============================  ===============================  ===============================
setup slack, slow               +0.793 ns                        +0.544 ns
hold slack, all corners         +0.074 ns                        +0.078 ns
power at the workload           44.4 mW                          93.5 mW
static IR drop (VDD)            0.077%                           0.34%, summed 0.42%
cells after synthesis           16,217                           35,929
die                             1300.8 x 1001.7 um               2439.36 um square (5,950,477 um2)
DRC, LVS                        clean                            clean
mutants                         30 of 30, 18 of 20 control       29 of 30, 19 of 20 control
coverage (lines, branches)      100%, 100%                       99.1%, 98.4%
==============================  ===============================  ===============================

=========================================  ======================================================
Own check of gayal8 (``checks-lanes8``)    Result
=========================================  ======================================================
reset unknowns, four states                no control output unknown after reset
hold buffers                               0.3% of the cell area
clock insertion and skew (slow, fast)      2.845 and 1.261 ns; 0.327 and 0.189 ns, 11 SRAMs with L
flat timing, both modes                    setup +0.544 ns (func slow), hold +0.074 ns (fast)
IR drop summed, current density            0.42% VDD, 0.37% VSS; at most 18% of a DC limit
seal ring and fill                         97% of each edge on 8 layers; fill on every layer
strict antennas                            0 markers in 31 categories at corr8 and at gayal8
scan flush                                 chains of 3,265, 3,266 and 3,267 flops
floorplans                                 both pass; start utilization 53.2% of a 1753.92 um core
=========================================  ======================================================

The own checks of release 1.0's top (``runs/signoff/release5_checks.txt``) gave release-1's
figures again (insertion 2.885 / 1.289 ns, skew 0.318 / 0.209 ns, flat setup +0.530 ns and hold
+0.077 ns, scan chains 3,014 / 3,014 / 3,016, no strict antenna marker at ``corr`` or ``gayal``)
but for IR summed on VSS, 0.34% against 0.33% (0.36% on VDD), with the shortened workload's
activity. The own checks of
release 1.1's top (``checks-eco1``, ``runs/signoff/release5_eco1_checks.txt``) gave release-3's
figures (insertion 2.885 / 1.289 ns, skew 0.318 / 0.209 ns, flat setup +0.316 ns and hold
+0.077 ns, scan chains 3,014 / 3,014 / 3,016, the ECO's frozen cells and self-tests) with the same
change of IR on VSS, and the strict antenna deck found no marker in the ECO's GDS.

R5-1 in the release run
-----------------------

``gayal8``'s clock in release-5 is that of lanes8-dev-4 (``runs/gayal8_clock.rst``), with the same
layout: insertion 2.845 ns slow and 1.261 ns fast, skew 0.327 and 0.189 ns, against 2.971 / 1.313
and 0.453 / 0.194 ns in release-3. The cause was the top's balance of ``corr8``'s clock pin at the
block's own mean latency from the router's extraction (1.545 ns), which sign-off's parasitics put
at 1.626 ns, so ``corr8``'s registers arrived 0.135 ns behind the top's; ``gayal8`` now balances
the pin by the clock tree latency of ``corr8``'s Liberty at the pin's slew (1.634 ns). The latest
sink is still ``u_history0``'s clock pin inside ``corr8`` (counted +0.217 ns from the mean flop at
slow, in the SRAM clock table of ``doc/integration.rst``).

Hand-off 2.0
------------

``make handoff check-handoff`` for ``corr8`` and ``gayal8`` took 203 s: 26 views (GDS with seal
ring and fill, LEF, Liberty at slow, typical and fast, netlist, SPEF at three RC corners, SDC of
both modes, the pad map, the bond pad centres and the SRAM clock table), and 49 of 49 items of
the read-back passed. The manifest names commit 21d5252 with one file changed, ``runs/signoff.csv``
(written by the run). The pad map names run release-4 as its source layout; release-5's DEF is
the same (``check-padmap8`` passes on it). ``doc/integration.rst`` took its SRAM clock table from
this hand-off (``make integration-table RELEASE=2.0``).

Wall time
---------

Times from the start of ``make signoff`` (20:15 on the run's clock), from the files' times:

================================  ===========================================================
Step                              Ended after (minutes)
================================  ===========================================================
release-defs (all five DEFs)      2
GDS of corr, corr8                5, 5
GDS of gayal, gayal_eco1          66, 70
GDS of gayal8                     180 (its kit fill waited for a slot from about 70 to 131,
                                  behind the recording runs of gayal and gayal_eco1, then took
                                  48)
recording runs                    corr 25, corr8 28, gayal 131, gayal_eco1 167, gayal8 292
strict antennas                   antennas 114, antenna-eco1 118, antennas-lanes8 234
own checks                        checks 136, checks-eco1 173, checks-lanes8 297
make signoff                      297 (17,832 s, exit 0)
================================  ===========================================================

The release bars, beside it: ``corr`` 18 minutes and ``corr8`` 18 (from 70 and 72), ``gayal``
42 (from 131), ``gayal_eco1`` 75 (from 180, held until ``gayal8``'s fill had freed its memory),
``gayal8`` no verdict in its first start (ended by the machine's stop about 40 minutes after it
began), then 74 minutes alone on the machine in gayal8-release-3. The hand-off took 203 s once
``gayal8``'s recording run had ended. The memory in use (``free``, every 30 s) peaked at 40.5 GB of 47, with ``gayal8``'s kit fill (about
19 GB) beside ``gayal_eco1``'s recording run and ``gayal``'s bars.

Earlier starts
--------------

Release-4, a fresh clone of commit c83fe47 (the same layouts, with the antenna decks in the heavy
slots), built all five levels and gave SIGNOFF PASS in the recording runs and release bars of
``corr`` (corr-signoff-11, corr-release-3), ``corr8`` (corr8-signoff-2, corr8-release-1),
``gayal`` (gayal-signoff-11, gayal-release-3) and ``gayal8`` (gayal8-signoff-2,
gayal8-release-1), with the figures above, the release-defs step, both strict antenna steps and
the own checks of ``gayal`` and ``gayal8`` passing, and its hand-off 2.0 (26 views, 49 of 49
items) read back (excerpts ``runs/signoff/release4_*``). Its ``gayal_eco1`` fill had waited an hour
behind the antenna decks in the slots, and the machine stopped during ``gayal_eco1``'s recording
run (gayal_eco1-signoff-4), so that run, the ECO's antenna and own checks, its bars and the
verdict of ``make signoff`` never came; the build was lost with the machine. Commit 21d5252 then
took the antenna decks out of the slots and recorded ``corr8``'s and ``gayal8``'s digests from
release-4's build.

Release-5 was first started from a clone whose folder had no copy of the locked limits beside
it, so that sign-off's lock check was not applicable; that start was stopped after 16 minutes,
with its ``corr`` and ``corr8`` recording runs unfinished, and the clone and its build were
removed. The run recorded here started again from a new clone and an empty build.

Not run or not judged
---------------------

- ``gayal8``'s release bars passed in a second start on the kept build after the machine's stop
  (above), not beside ``make signoff`` like the other four levels' bars.
- CI was not run from a fresh clone beside this run; its times are in ``runs/ci.rst``.
- The heavy slots go to whichever job asks first. ``gayal8``'s kit fill, on the longest chain
  (fill, recording run, bars), waited about an hour behind two recording runs, which made the
  run about an hour longer than its work needed; fills first would have shortened it.
- ``u_history0``'s late clock lead inside ``corr8`` stays as it is.
