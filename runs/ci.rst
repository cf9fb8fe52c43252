CI time
=======

CI (``.ci/run``, which installs its packages and runs ``make test``) has an aim of 20 minutes.
This record gives where its time goes, what the shorter top-level runs changed, and CI's time
per track from a fresh clone with an empty HOME.

Where the time goes
-------------------

``make test`` runs a short serial prelude and then four tracks side by side
(``tests/run_all.sh``): the function checks of release 1.0's top, of release 1.1's top and of the
eight-lane derivative, at four simulator jobs each, and the layout steps at the flow's eight
threads, followed by the two correlator function checks. Each function check is sign-off's
``--only lock,design,bench,mutants,coverage``. In ``gayal8``'s check after the runs were shortened
(run outside CI at commit 214216c, four jobs, beside the two other tops' checks), the bench and
coverage were done 193 and 195 s after the start and the mutants after 1,399 s, so the mutants
set the time of every top's track. Their logs show where it went: about 4 minutes to read the
RTL, draw the mutants and build the mutated bench, then 19 minutes of runs and proofs for 55
mutants. 48 were caught by a failing run. No run caught the other seven (the two survivors, four
that a proof then showed equivalent and one set aside), so each of them costs every run of the
bench and then a proof of up to 20 s of CPU time; the last survivor's runs and proof end the
check.

A top-level run with a ping cannot be shorter than about 1.31 million cycles: 258 samples of
history before the first peak (the 254-sample code), 16 samples of confirmation and the
70,000-cycle program bound before the closing status request (``tb/README.rst``, Run lengths).
Six of the eight runs of ``gayal`` and seven of the ten of ``gayal_eco1`` and ``gayal8`` have a
ping. That floor, not lead-in or idle time, is what keeps the runs at 66 to 78 s of CPU time a
top against sign-off's guidance of 40 s.

Shorter runs
------------

The workload's peaks are 28 samples apart instead of 50, ``fullscale`` (replayed by ``resets``)
and ``lowscale`` take their peak once it is confirmed, and ``attitude_timeout`` sends its
entries and its second peak earlier and now lasts until both timeouts (``tb/README.rst``).

Run timing-1: each sign-off run of each top, one at a time, from the bench binaries of the
function checks, with the vectors before (commit e5a2252) and after (commit c83fe47). The
machine was running a layout build beside it (load 2 to 12 on 15 cores), and the same run varies
by up to about 20% between measurements, so the CPU times are indicative; the cycles are exact.
Every run printed BENCH PASS.

=====================  ===========  ===========  ===============  ===============  ===============
Run                    Cycles       Cycles       CPU (s) gayal    CPU (s)          CPU (s) gayal8
                       before       after        before / after   gayal_eco1       before / after
                                                                  before / after
=====================  ===========  ===========  ===============  ===============  ===============
``workload``           2,922,591    2,230,091    20.5 / 15.3      22.3 / 15.5      21.0 / 15.1
``lowscale``           1,370,091    1,317,619    9.9 / 11.3       10.1 / 10.7      9.3 / 9.8
``resets``             1,457,925    1,405,453    9.7 / 11.7       9.7 / 11.4       10.4 / 10.2
``attitude_timeout``   1,350,094    1,366,699    11.4 / 11.0      8.9 / 11.0       10.8 / 9.8
``stamp``              1,608,871    1,608,871    11.9 / 13.4      12.4 / 12.9      11.5 / 11.5
``idle``               194,877      194,877      1.3 / 2.0        1.9 / 1.3        1.5 / 1.6
``midsweep``           96,317       96,317       0.6 / 1.0        0.9 / 0.7        0.9 / 0.9
``status``             52,598       52,598       0.4 / 0.4        0.4 / 0.5        0.4 / 0.6
``clear_counts``       1,529,928    1,529,928                     11.5 / 13.5      10.8 / 10.6
``clear_resets``       93,794       93,794                        0.6 / 0.7        0.8 / 0.7
all runs                                         65.6 / 66.2      78.5 / 78.2      77.5 / 70.8
=====================  ===========  ===========  ===============  ===============  ===============

``gayal8``'s ``stamp`` and ``clear_counts`` runs take 1,604,871 and 1,525,446 cycles. The cycles
of the sets fell by 8.6% (``gayal``, 9,053,364 to 8,272,525) and 7.3% (``gayal_eco1`` and
``gayal8``, about 10.67 to 9.89 million). Only the workload's change, a quarter of its time,
stands out of the noise; it is the longest run, so a bench run four at a time ends sooner, but
the mutants are mostly caught by runs near the floor (in ``gayal8``'s check, 23 of the 48 caught
mutants by ``lowscale`` and 20 by the statistics clear runs), and their time hardly changed.

Mutant scores
-------------

==============  ==========================  ==========================  =========================
Top             Release-3 (before)          Shortened runs (after)      Survivors, both
==============  ==========================  ==========================  =========================
``gayal``       29 of 30, 19 of 20 control  29 of 30, 19 of 20 control  ``sweep_max[6]``, the
``gayal_eco1``  29 of 30, 19 of 20 control  29 of 30, 19 of 20 control  divider's count cleared
``gayal8``      29 of 30, 19 of 20 control  29 of 30, 19 of 20 control  in ``STATE_IDLE``
==============  ==========================  ==========================  =========================

Line and branch coverage stayed at 99.1% and 98.4%. The benches of ``corr`` and ``corr8`` did not
change.

CI in tracks
------------

Before (run ci-tracks of ``runs/lanes8.rst``, ``.ci/run`` from a fresh clone of commit 83cd4bf
with an empty HOME on an otherwise idle machine): 1,813 s for the test command, 1,955 s with the
installs. The derivative's track (``corr8-function`` 194 s, ``gayal8-function`` 1,566 s) set it;
release 1.0's track took 1,675 s and release 1.1's 1,467 s.

After: CI's own run of commit c83fe47 passed in 1,397 s. Its output is not kept for a run that
passed, so its time per track is not known. On this machine the three top-level function checks
of the shortened runs, run side by side outside CI at four jobs each (not from a fresh clone,
with the layout track not running), took 1,259 s (``gayal``), 1,407 s (``gayal_eco1``) and 1,401 s
(``gayal8``); the runner now puts the two correlator function checks (180 and 194 s before) behind
the layout steps, so the longest track is a top's function check. A fresh-clone run of
``.ci/run`` with an empty HOME was not made after the runs were shortened: the machine was
running the release builds release-4 and release-5 (``runs/release2.rst``) in that time, and a CI
run beside them would have measured neither. Commit 21d5252, the release commit, changes no test.
That run was made later (ci-fresh-1, below).

CI therefore stays over its 20-minute aim. What sets it is the mutant check of each top: about
four minutes of set-up and some 19 minutes of runs and proofs for 55 mutants at four jobs, in
which the runs near the 1.31-million-cycle floor and the seven mutants that no run catches take
most of the time.

CI of the release records
-------------------------

CI's run of commit 1fbba91 (the Release 2.0 records) failed with exit code 2 after 1,551 s, the
test command taking 1,538 s. Its output gives the time of each step. The four tracks took 1,260 s
(release 1.0's top: ``gayal-function`` 1,243 s, ``gayal-extra-runs`` 17 s), 1,333 s (release 1.1's
top), 1,502 s (the derivative: ``gayal8-function`` 1,484 s, ``lanes8-extra-runs`` 18 s) and 1,100 s
(the layout steps, ``gayal-early`` 430 s the longest, then the correlator function checks, 148 and
144 s), after a prelude of 36 s. 21 steps passed and two failed: ``vectors-current`` and
``vectors8-current``, each printing ``differs: stamp_fix.hex`` and ``differs: workload_fix.hex``.

Cause: the filter model's float32 matrix products run in the BLAS library that numpy loads, and
the library picks its kernel by processor. On a host with AVX-512 it takes a kernel that sums in
another order than the AVX2 kernel that wrote the committed vectors, and the last bits of some
fix words change. On this machine, which has AVX-512, the generator gave the same two
differences; with the AVX2 kernel named (``OPENBLAS_CORETYPE=Haswell``) it wrote every file
unchanged, and so did the AMD Zen kernel, while the AVX-512, Sandy Bridge and SSE3
kernels did not. Numpy 2.3.5 and 2.4.5 gave the same differences as 2.4.6, so the numpy
version is not the cause. The generator now names the AVX2 kernel before numpy loads
(``tests/cases/README.rst``); the committed vectors did not change, and the bench, which compares
fix words within the specification's tolerance, is not affected. Commit 1fbba91's function
checks, which read the committed vectors, all passed.

CI from a fresh clone after the fix
-----------------------------------

Run ci-fresh-1: ``.ci/run`` from a fresh clone of commit 545dd8a (the generator fix on top of
the release records) with an empty HOME and an empty ``build/``, on an otherwise idle machine.
It passed, 23 of 23 steps, in 1,407 s, 1,399 s of them the test command:

=========  ===========================================================  =========
Track      Steps (s)                                                    Total (s)
=========  ===========================================================  =========
prelude    model-tests 2, vectors-current 22, vectors8-current 19,      45
           microcode-current 0, padmap-current 0, eco1-unit 2,
           lanes8-unit 0
release10  gayal-function 1,165, gayal-extra-runs 18                    1,183
release11  gayal-eco1-function 1,286                                    1,286
lanes8     gayal8-function 1,336, lanes8-extra-runs 18                  1,354
layout     corr-placed 24, own-checks 19, corr-early 23,                1,061
           gayal-early 397, gayal-eco1-early 71, lanes8-floorplan 148,
           lanes8-padmap 5, corr8-early 21, gayal8-early 58,
           corr-function 151, corr8-function 144
=========  ===========================================================  =========

Against run ci-tracks (1,813 s for the test command, 1,955 s with the installs, before the runs
were shortened) the test command is 414 s shorter and the whole run 548 s. It is still 207 s over
the 20-minute aim. What sets it is the derivative's function check, 1,336 s, as above nearly all
of it the mutant check of ``gayal8``.


CI after the function mends
---------------------------

Run ci-fresh-2: ``.ci/run`` from a fresh clone of commit 1972d06 (the records of run mend-1) with
an empty HOME and an empty ``build/``, on an otherwise idle machine. The test command ran 26 steps
in 992 s (999 s with the installs): 25 passed and one failed, ``lanes8-floorplan``, on the
eight-lane top's start utilization at global placement::

    FAIL utilization: start utilization 54.2% (904301 um2 of cells, 761864 um2 of SRAM) in a core
      of 1753.92 um square, target 53% +- 1 point

That is the miss FM-6 of ``doc/design_review.rst``: the mends add 449 flops to the sequencer,
and the eight-lane outline is locked. The check stays as it is, and the step fails until the
area is recovered.

=========  ===========================================================  =========
Track      Steps (s)                                                    Total (s)
=========  ===========================================================  =========
prelude    model-tests 2, vectors-current 8, vectors8-current 9,        21
           microcode-current 1, padmap-current 0, eco1-unit 1,
           lanes8-unit 0
release10  gayal-function 960, gayal-extra-runs 11                      971
release11  gayal-eco1-function 870                                      870
lanes8     gayal8-function 891, lanes8-extra-runs 11                    902
layout     corr-placed 20, own-checks 15, corr-early 14, gayal-early    907
           264, corr-eco1-early 16, gayal-eco1-early 85,
           lanes8-floorplan 80 (FAIL), lanes8-padmap 3, corr8-early
           17, gayal8-early 34, corr-function 122, mend-before-fails
           14, corr-eco1-function 110, corr8-function 113
=========  ===========================================================  =========

The function checks of the tops took 870 to 960 s each, with one more run each, against 1,165 to
1,336 s in ci-fresh-1. The two runs were made on different machines, which may differ;
the figures were not repeated on one machine.


CI after the program input gates
--------------------------------

Run ci-fresh-3: ``.ci/run`` from a fresh clone of commit 02757d0 (the records of run mend-2) with
an empty HOME and an empty ``build/``, beside the two hand-off runs of releases 1.1.1 and 2.0.1
for a few minutes. All 26 steps passed in 825 s (830 s with the installs), ``lanes8-floorplan``
among them::

    PASS utilization: start utilization 53.9% (897203 um2 of cells, 761864 um2 of SRAM) in a core
      of 1753.92 um square, target 53% +- 1 point

=========  ===========================================================  =========
Track      Steps (s)                                                    Total (s)
=========  ===========================================================  =========
prelude    model-tests 1, vectors-current 6, vectors8-current 7,        15
           microcode-current 0, padmap-current 0, eco1-unit 1,
           lanes8-unit 0
release10  gayal-function 749, gayal-extra-runs 8                       757
release11  gayal-eco1-function 810                                      810
lanes8     gayal8-function 765, lanes8-extra-runs 9                     774
layout     corr-placed 17, own-checks 13, corr-early 13, gayal-early    751
           222, corr-eco1-early 11, gayal-eco1-early 74,
           lanes8-floorplan 61, lanes8-padmap 3, corr8-early 13,
           gayal8-early 26, corr-function 103, mend-before-fails 10,
           corr-eco1-function 99, corr8-function 81
=========  ===========================================================  =========

The function checks of the six- and eight-lane tops took 810 and 765 s with the longer
``fix_inputs``, against 870 and 891 s in ci-fresh-2; the two runs were made on one machine, whose
load from other work differed.
