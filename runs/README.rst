Runs
====

One row per run that reached a stage worth keeping. Slack is at the slow corner for setup and at
the fast corner for hold, from the flow's own reports (5% OCV, 0.2 ns setup uncertainty, scan flops
in place). Area is the cells and macros over the core as the flow reports it, with corr counted by
its outline at the top. Overflow is that of global routing, DRC the router's count.

===============  ======  ======  ========  ========  =========  ========  ===  ==========  ===================
Run              Level   Stage   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Record
===============  ======  ======  ========  ========  =========  ========  ===  ==========  ===================
corr-lanes6      corr    final   +0.73     0.00      +0.11      0         0    840,548     ``corr_lanes6.rst``
corr-lead400     corr    final   +0.81     0.00      +0.11      0         0    840,548     ``corr_lanes6.rst``
gayal-place-1    gayal   dplace  +0.39     0.00      -0.93      n/a       n/a  2,220,616   ``gayal_place.rst``
gayal-place-2    gayal   dplace  +0.55     0.00      -0.88      n/a       n/a  2,227,277   ``gayal_place.rst``
gayal-cts-stock  gayal   cts     failed    n/a       n/a        n/a       n/a  n/a         ``gayal_cts.rst``
gayal-cts-trunk  gayal   cts     +0.04     0.00      +0.10      n/a       n/a  2,255,502   ``gayal_cts.rst``
gayal-final-1    gayal   final   -2.06     -390.14   +0.10      0         0    2,273,191   ``gayal_final.rst``
gayal-final-2    gayal   final   +0.21     0.00      -0.18      0         0    2,269,649   ``gayal_final.rst``
corr-final-3     corr    final   +0.82     0.00      +0.10      0         0    838,384     ``closure.rst``
gayal-final-3    gayal   final   +0.14     0.00      +0.10      0         0    2,268,578   ``closure.rst``
release-1        corr    final   +0.82     0.00      +0.10      0         0    838,384     ``release.rst``
release-1        gayal   final   +0.14     0.00      +0.10      0         0    2,268,578   ``release.rst``
eco1-dev         eco1    final   +0.14     0.00      +0.10      0         0    2,269,847   ``eco1.rst``
release-2        corr    final   +0.82     0.00      +0.10      0         0    838,384     ``eco1.rst``
release-2        gayal   final   +0.14     0.00      +0.10      0         0    2,268,578   ``eco1.rst``
release-2        eco1    final   +0.14     0.00      +0.10      0         0    2,269,847   ``eco1.rst``
lanes8-dev-1     corr8   groute  failed    n/a       n/a        363       n/a  n/a         ``lanes8.rst``
lanes8-dev-2     corr8   final   +0.53     0.00      +0.10      133       0    n/a         ``lanes8.rst``
lanes8-dev-3     corr8   final   +0.98     0.00      +0.11      n/a       0    910,949     ``lanes8.rst``
release-3        corr8   final   +0.88     0.00      +0.11      33        0    916,873     ``lanes8.rst``
release-3        gayal8  final   +0.38     0.00      +0.10      0         0    2,283,502   ``lanes8.rst``
lanes8-dev-4     gayal8  final   +0.51     0.00      +0.10      0         0    2,282,972   ``gayal8_clock.rst``
release-4        corr    final   +0.82     0.00      +0.10      0         0    838,384     ``release2.rst``
release-4        gayal   final   +0.14     0.00      +0.10      0         0    2,268,578   ``release2.rst``
release-4        eco1    final   +0.14     0.00      +0.10      0         0    2,269,847   ``release2.rst``
release-4        corr8   final   +0.88     0.00      +0.11      33        0    916,873     ``release2.rst``
release-4        gayal8  final   +0.51     0.00      +0.10      0         0    2,282,972   ``release2.rst``
release-5        corr    final   +0.82     0.00      +0.10      0         0    838,384     ``release2.rst``
release-5        gayal   final   +0.14     0.00      +0.10      0         0    2,268,578   ``release2.rst``
release-5        eco1    final   +0.14     0.00      +0.10      0         0    2,269,847   ``release2.rst``
release-5        corr8   final   +0.88     0.00      +0.11      33        0    916,873     ``release2.rst``
release-5        gayal8  final   +0.51     0.00      +0.10      0         0    2,282,972   ``release2.rst``
mend-1           corr    final   +0.82     0.00      +0.10      0         0    838,384     ``mend.rst``
mend-1           gayal   final   +0.14     0.00      +0.10      0         0    2,268,578   ``mend.rst``
mend-1           corr_e  final   +1.04     0.00      +0.12      0         0    839,697     ``mend.rst``
mend-1           eco1    final   +0.20     0.00      +0.10      0         0    2,311,620   ``mend.rst``
mend-1           corr8   final   +0.78     0.00      +0.10      0         0    916,474     ``mend.rst``
mend-1           gayal8  final   +0.12     0.00      +0.10      0         0    2,325,385   ``mend.rst``
mend-2           eco1    final   +0.10     0.00      +0.10      0         0    2,311,095   ``mend.rst``
mend-2-first     gayal8  final   -0.04     -0.04     +0.10      0         0    2,326,679   ``mend.rst``
mend-2           gayal8  final   +0.26     0.00      +0.10      0         0    2,328,219   ``mend.rst``
===============  ======  ======  ========  ========  =========  ========  ===  ==========  ===================

The hold figures of the placed top are those of the transmit outputs before the tree, which the
constraints model with the slow corner's pad delay (see ``gayal_place.rst``). Overflow counts
global-routing edges over their real capacity, not over the adjusted one. The layouts of release-4
and release-5, and mend-1's corr and gayal, are those of the rows they equal by DEF digest
(release-1 and release-2 for corr, gayal and eco1, release-3 for corr8, lanes8-dev-4 for gayal8),
so their flow figures are taken from those rows, not read again.
The derivative's overflow column counts gcell edges with more wires than free tracks after repair
(GRT-9014; lanes8-dev-1 stopped with 363 short of free tracks). Up to release-5 the level ``eco1`` is ``gayal_eco1``, release 1.0's top with ECO 1, whose stages
add no global route of their own beyond the incremental one of the touched nets. In mend-1,
``eco1`` is ``gayal_eco1`` laid out from its sources and ``corr_e`` is ``corr_eco1``. Run mend-2
laid out only the two tops again, and kept mend-1's correlator levels and release 1.0's levels.
The flow's hold figure of gayal-final-2 is on scan enable paths that only the flow times (it leaves
scan_en free in functional mode). Sign-off's hold slack on that layout is +0.053 ns in every mode
and corner.
