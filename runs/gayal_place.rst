Top placement at six lanes
==========================

Settings: core 1723.68 um square from 53% of both levels' cells and all eleven SRAMs (52.6%),
die 2409.12 um. Flow as committed with this record, ``make gayal-dplace``, slow corner for setup,
fast for hold, scan flops and clock gates in place.

Run 1 reached placement with the grid of the first plan. Run 2 has the denser grid and the reset
trees described below.

Setup
-----

Synthesis now aims at 86% of the period. The attitude read is registered in the RTL, and its path
(``A_DOUT`` to ``u_attitude.att_rdata``) is no longer the worst. Placement alone meets setup::

    0.34   core_clk      u_sequencer.ram_data[11]   (filter SRAM read, before the clock lead)
    1.33   rx_clk        u_host_rx.u_capture.data_q[2]
    1.52   asynchronous  u_sequencer.u_engine.return_i_1[3]   (datapath reset, recovery)
    1.53   tx_clk        tx_data[2]

Datapath reset
--------------

Placement buffered the synchronized datapath reset (5,244 loads) as a chain. In run 1 the
recovery path ran through 30 buffers, each with a fanout of 1 to 8, and met by 0.39 ns only::

    1.46 ^ _28885_/X (sg13g2_a21o_2)
    ...  30 buffers of sg13g2_buf_1 to sg13g2_buf_8
    6.41 ^ u_detector.g_code[2].value_i[16]$_DFFE_PP0P_/RESET_B

Global placement now strips the buffers off every net that reaches more than 64 reset pins and
builds a tree from the loads' positions (``flow/lib/fanout.tcl``): 893 buffers gave way to 751 in
four levels on the datapath reset, 205 to 170 on the link reset and 37 to 30 on the core reset.
The recovery slack of the datapath reset rose from +0.39 ns to +1.52 ns.

Transmit hold
-------------

Before the tree the constraints give the forwarded ``tx_clk`` a source latency of 5.0 ns, the slow
corner's divider and 16 mA pad. At the fast corner the data path through the same kind of pad takes
about 1.6 ns, so hold on ``tx_data`` and ``tx_valid`` reads -0.72 to -0.94 ns. This is not a fault
of the design: with the tree built the latency is propagated through the divider and its pad, and
hold on these outputs passes (``gayal_cts.rst``). A corner-free figure cannot be given in one SDC,
since setup and hold here are judged at different corners in the same session.

IR drop
-------

The estimate used the typical corner, an input activity of 0.2, 0.1 W for corr at its pins and no
current for the pads. Sources were placed on the core ring next to each supply pad.

======================================  ==========  ==========
Grid                                    VDD         VSS
======================================  ==========  ==========
10 um straps, a pair every 60 um        1.48%       1.46%
5 um straps, a pair every 30 um         0.81%       0.79%
======================================  ==========  ==========

The worst spots lay over the front end's product registers (2.3 mW in 60 x 60 um at this
activity), where a Metal1 rail spanned 60 um between via stacks of its net. Halving the pitch at the
same metal share halved the worst drop and left setup within 0.05 ns. The background drop of about
4 mV comes from the ring between the supply pads.

With sources on the pads' own supply pins the figure was 1.86% (VDD, pads' current included),
because the grid generator joins the pad ring to the core ring only on the east and west sides.
Sign-off feeds the grid at the bond pads, which reach the core ring only through the pad cells,
so its sources must be given on the ring next to the supply pads.

Not checked: the drop at the workload's activity, and the current density of the links.
