Top routed to GDS
=================

Settings: flow as committed with this record, ``make gayal-final`` and
``make build/gayal/final/gayal.gds``; sign-off checks run as
``signoff run signoff/gayal.toml --only slack,electrical`` on a copy of the configuration with the
three entries noted below.

Extraction first put the clock insertion at 5.11 ns and setup at -2.06 ns. Every pad pin carried
about 1.5 pF once extracted, on top of its Liberty's 0.22 pF, and the constraints drove each input
from a ``sg13g2_buf_4``::

     2    1.86    2.90    2.14    2.14 ^ clk (in)
     1    0.02    0.17    0.14    2.28 ^ u_pad_clk/p2c (sg13g2_IOPadIn)

The board's parts drive the pins, so the constraints now give each input an edge of 1 ns at its pin
instead. The failing paths before that were the scan enable tree and the receive inputs, both from
pads.

Sign-off's timing then failed hold only in shift, on the receive registers, which shift clocks from
core_clk through the clock mux::

    fail hold/shift/slow_1p08V_125C: -1.7892 ns, rx_valid to u_host_rx.u_capture.valid_q/D
    fail hold/shift/typ_1p20V_25C: -0.86727 ns, u_host_rx.u_fifo.u_write_sync2.stage1/Q to
         u_host_rx.u_fifo.write_gray[2]/SCD

The mux's core_clk input hung on a balanced tap, so in shift the receive tree came 1.5 ns after the
other registers. It is now led like an SRAM clock, and each of the 68 chain steps between the
receive registers and the others has a delay cell, kept from repair by a don't-touch (repair had
taken 35 of them out again).

================================================  ==========  ==========
Figure                                            before      after
================================================  ==========  ==========
flow setup slack, extracted, slow                 -2.06 ns    +0.21 ns
flow hold slack, fast                             +0.10 ns    -0.18 ns
sign-off setup slack, all modes and corners       +0.44 ns    +0.47 ns
sign-off hold slack, all modes and corners        -1.79 ns    +0.053 ns
clock insertion, both levels, slow and fast       5.11 ns     2.89, 1.24
clock skew, both levels, slow and fast            0.21 ns     0.36, 0.16
router DRC markers                                0           0
antenna violations after repair                   0           0
hold buffers, share of the top's cell area        n/a         0.2%
================================================  ==========  ==========

The after column is the layout of the RTL with the clock gates' enable held open from a register in
reset. Sign-off's electrical check passes with the output pads listed as facing the board. The
flow's hold figure of that layout is on scan enable paths, which only the flow times.

The three configuration entries are a ``[platform]`` LEF list with the pad and bond pad LEFs (the
DEF cannot be read without them), ``[[timing.macro_pin]]`` for the 18 output pads, whose Liberty
limits lie below the board's 10 pF, and ``power.sources`` on the core ring.

Sign-off's power and IR checks, with sources on the core ring beside each supply pad, pass: the
workload draws 48.5 mW, and the drop is 0.14% on VDD and 0.15% on VSS (corr's power from its Liberty
alone).

The kit's density rules on the sealed GDS:

==========================================  ======================  ======================
Rule                                        metal fill only         with Activ and GatPoly
==========================================  ======================  ======================
AFil.g, GFil.g (global Activ, GatPoly)      fail                    pass
M2Fil.h to M5Fil.h (800 um windows)         7 to 9 windows fail     fail, over corr
M2.j (global Metal2)                        fail                    fail
==========================================  ======================  ======================

In the worst window over corr the kit's fill adds 2.6% to 6.6% and the layers reach 19.5% (Metal5)
to 23.1% (Metal4) against 25%. The Activ and GatPoly step took 18.5 minutes and 20 GB.

Not run: sign-off's layout, DRC and LVS checks, and the flat timing of both levels.
