gayal8 clock balance
====================

Finding R5-1 asked why ``gayal8``'s skew at the slow corner was 0.453 ns
against 0.318 ns at release 1.0. We ran the clock check on release-3's
sign-off outputs with a report of the flops by level and the sinks at each end
of the spread (``checks/clock_targets.tcl``).

Cause
-----

``corr8``'s registers came out 0.135 ns behind the top's. The top's balance
counts ``corr8``'s registers at the clock pin's arrival plus the mean latency
of ``corr8``'s own tree, 1.545 ns, as the block's final stage measures it with
the router's extraction. With sign-off's parasitics the mean from the pin is
1.626 ns, and ``corr8``'s Liberty gives 1.634 ns (its ``max_clock_tree_path``
at the 0.089 ns slew that reaches the pin). The balance therefore gave the
pin's branch one buffer too many. The latest sink is the clock pin of
``u_history0`` inside ``corr8``, whose lead misses by +0.266 ns in ``corr8``'s
own clock stage and which no trim can advance.

Fix
---

``gayal8`` now enters ``corr8``'s registers into the balance at the latency of
``corr8``'s Liberty at the pin's slew (``corr_balance_latency liberty`` in
``flow/lanes8/gayal8.tcl``). ``gayal`` keeps the mean of its own tree, and
``corr8`` is unchanged. The top's clock and final stages now also count the
clock scripts and the correlator's clock file among their inputs.

Result
------

Run lanes8-dev-4: ``gayal8`` rebuilt from its floorplan in the development
build, then ``signoff run signoff/gayal8.toml`` (SIGNOFF PASS, 31 checks,
the ``die_area_um2`` goal among them: 5.9505e+06) and the clock check on its
outputs. Setup +0.544 ns, hold +0.078 ns, 93.5 mW. ``corr8`` gave SIGNOFF PASS
on the same build with its release-3 figures.

=================================  ==============  ==============
Figure (slow unless named)         release-3       lanes8-dev-4
=================================  ==============  ==============
top flops, min / mean / max        2.589 / 2.698   2.589 / 2.696
                                   / 2.814 ns      / 2.815 ns
corr8 flops, min / mean / max      2.780 / 2.833   2.655 / 2.708
                                   / 2.971 ns      / 2.845 ns
``u_history0`` counted (+ L)       3.042 ns        2.917 ns
``u_replica0`` counted (+ L)       2.973 ns        2.847 ns
earliest sink                      detector flop   detector flop
                                   2.589 ns        2.589 ns
insertion slow / fast              2.971 / 1.313   2.845 / 1.261
skew slow / fast                   0.453 / 0.194   0.327 / 0.189
=================================  ==============  ==============

The remaining skew at the slow corner is set by ``u_history0`` inside
``corr8`` (latest) and the detector's flops at the top (earliest). Mending
the lead of ``u_history0`` would change ``corr8``'s layout, which this pass
leaves as it is. The own checks other than the clock check and the strict
antenna deck (no marker at ``corr8`` or ``gayal8``) were not run again on
lanes8-dev-4.
