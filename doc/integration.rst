Integration notes
=================

Gayal-USBL is delivered as a complete chip with its pad ring, so integration
means placing the die in its 64-pin QFN and connecting the board. These notes
list what the hand-off contains and what the board and the package must give
the chip.

Hand-off views
--------------

``make handoff`` collects the views of the last routed layout of each level
into ``build/handoff/``:

=====================  =============================================================
View                   Contents
=====================  =============================================================
GDS                    the chip with pads, bond pads, ``corr``, seal ring and fill
netlist                the routed netlist of each level (Verilog)
LEF                    the abstract of ``corr`` as the top uses it
Liberty                ``corr`` at the slow, typical and fast corners, one corner per
                       file, each written in a session of its own
SPEF                   extracted parasitics of each level
SDC                    the constraints by mode, ``func`` and ``shift``
pad map                ``doc/padmap.rst``
clock report           core_clk insertion and skew per SRAM at slow and fast
=====================  =============================================================

Package and board
-----------------

- The pin order, pad cells and supplies are in the pad map. CLK is pin 1 at
  the southwest corner, beside the board's oscillator.
- Eight core supply pairs (``VDD``, ``VSS``, 1.2 V) and four I/O pairs
  (``IOVDD``, ``IOVSS``, 3.3 V) must all be bonded: the IR figures in the
  plan assume every supply pad carries current.
- Outputs drive 10 pF. The ADC outputs and the transmit port use 16 mA pads;
  ``irq`` and the scan outputs use 4 mA pads and are timed to two core periods.
- ``rx_clk`` must run whenever packets are sent, and for at least four cycles
  after ``rst_n`` rises before the first packet. ``rst_n`` must stay low for
  at least 100 ns with both clocks running.
- ``test_mode`` and ``scan_en`` are tied low on a functional board.

Bond pads
~~~~~~~~~

Every pad cell carries a 70 um square bond pad (``bondpad_70x70``) outboard of
it, 5 um in from each side of the 80 um cell and abutting the cell's outer
edge over the kit's pad pin. This is the offset that the kit's own flow
configuration uses. The bond pads stand at the pads' pitch of 108 um, their
outer edge 70 um from the die edge, and their passivation opening is 65.7 um
square. The kit's DRC reports 854 markers of its recommended metal exit rule
(Pad.fR, 7 um) inside the pad cells, 3 to 7 um in from their outer edge,
because the kit's pad pin reaches only 3 um into the cell before its supply
bus. A lone pad cell with its bond pad placed as the kit intends gives the
same markers for each cell type, and no bond pad offset removes them without
opening the pad or breaking other rules (``runs/pad_drc.rst``). Sign-off does
not count them.

Clocks seen from outside
------------------------

=============  ===========  ==============================================================
Clock          Frequency    Relation
=============  ===========  ==============================================================
``clk``        140 MHz      from the board's oscillator
``rx_clk``     50 MHz       from the host, asynchronous to ``clk``
``tx_clk``     70 MHz       ``clk`` divided by 2, forwarded with ``tx_data`` and
                            ``tx_valid``; the host samples on its falling edge
``adc_sclk``   5 MHz        a data output (``clk``/28), not a clock of the chip
=============  ===========  ==============================================================

Scan
----

Three chains run from ``scan_in[k]`` through the ``corr`` segment ``k`` and
the top segment ``k`` to ``scan_out[k]``, shifted at 25 MHz with
``test_mode`` and ``scan_en`` high. In ``test_mode`` the reset synchronizers
pass ``rst_n`` straight through, ``rx_clk`` is replaced by ``clk``, and the
soft resets are blocked.
