Plan
====

Gayal-USBL is built as one chip in IHP SG13G2 with two levels. The top level
``gayal`` holds the 64-pad ring, the host link, the ADC interface, the front
end, the detector, the bearing unit, the sequencer, the registers and the
clock and reset logic, with two attitude SRAMs (256x48) and the filter SRAM
(256x32). The correlator ``corr`` is hardened on its own with its eight SRAMs
and placed in the top as a block. Everything but the host receive port runs
on ``core_clk`` at 140 MHz (7.142 ns).

These notes derive the sizes and margins of the floorplan, and give the pad
order, the clock plan, the power plan and the port budgets of ``corr``. The
scripts that build the top are in ``flow/gayal/``. Figures marked as first
come from the first synthesis of both levels at eight lanes. The others come
from the synthesis at six lanes and from the placed top with the abstract of
``corr``, with estimated power.

Sizes
-----

Cells
~~~~~

==========  ==========  ==========  =================  ==================
Level       Cells       Registers   Cell area (mm2)    Source
==========  ==========  ==========  =================  ==================
``gayal``   35,446      6,921       0.596              six lanes
``corr``    12,482      2,122       0.206              six lanes
==========  ==========  ==========  =================  ==================

The first synthesis of the whole chip at eight lanes counted these cells
per unit (slow corner, before placement, pads and macros left out):

=====================  ========  ======================  ========
Unit                   Cells     Unit                    Cells
=====================  ========  ======================  ========
``corr`` (8 lanes)     16,641    ``regs``                3,376
``sequencer``          10,992    ``front_end``           2,749
``detector``           10,865    ``bearing``             1,961
``host_rx``            1,555     ``time_base``           1,363
``host_tx``            966       ``attitude_ring``       471
``adc_if``             412       glue and clock/reset    237
=====================  ========  ======================  ========

That is 51,600 cells, well above the specification's estimate of 32,000.
The lanes are the one sizing parameter: ``corr`` synthesized to 16,200,
14,400 and 12,600 cells at eight, seven and six lanes, and the detector
holds three values per lane. Both levels together come nearest 32,000 at
six lanes, so ``LANES`` is 6. The Doppler span searched stays +-62.5 Hz
(3 m/s at 31.25 kHz), with lanes 25 Hz apart. The top came out near twice
the architecture's 19,000 cells, mostly in the detector's candidate state
(about 255 bits per code beside the channel hold) and in the sequencer's
multiply-add, so the core is larger than the 1.57 mm first planned. The
floorplan script derives the core from the netlists at every run, so a
change in either level moves the core with it. The table above is updated
from the frozen netlists at RTL freeze.

SRAMs
~~~~~

==============  ======  =====================  ============
Macro           Count   Size (um)              Area (mm2)
==============  ======  =====================  ============
256x32          5       416.64 x 118.78        0.247
256x48          2       596.48 x 118.78        0.142
256x64          4       784.48 x 118.78        0.373
Total           11                             0.762
==============  ======  =====================  ============

Core and die
~~~~~~~~~~~~

The core is square and holds the cells after synthesis and all eleven SRAMs
at 53% utilization, counting ``corr`` by its contents and not by its
outline. The figures below are those of the netlists at RTL freeze. The core
and die sides are fixed numbers in the top's settings since then, so that a
later netlist moves no pad, macro or placement, and the floorplan check
reports the start utilization that they give and fails beyond one point from
53%:

- content = 0.596 + 0.191 (top) + 0.206 + 0.571 (``corr``) = 1.564 mm2
- core area = 1.564 / 0.53 = 2.951 mm2, side 1717.8 um
- the side is rounded up to a multiple of 30.24 um, the least common
  multiple of the site width (0.48 um) and the row height (3.78 um), which
  gives **1723.68 um** (456 rows) and 52.6% utilization.

The margin from the die edge to the core is the seal ring offset (70 um),
the bond pad (70 um), the pad cell (180 um) and a channel of 22.72 um for
the core ring, 342.72 um in all. The die is therefore **2409.12 um** square.
Rows start on a multiple of their height from the die origin, so the core
sits at (342.72, 343.98) and is 1.26 um above the centre.

Each side carries 16 pads of 80 um in a pad row of 1769.12 um, so the pads
stand at a pitch of 108 um with I/O fillers between them. No two pads abut,
which keeps the kit's supply pads clear of each other. The die is set by the
core, not by the pads.

Correlator outline
~~~~~~~~~~~~~~~~~~

``corr`` is 1300.80 x 1001.70 um. Its width is its SRAM row (784.48 +
40 + 416.64 um) with 25 um channels at the ends and its core inset, and its
height is fixed so that the north arm of the top stays wide enough for two
SRAM tiers. Its own utilization is 60.5% at six lanes. We kept the outline
when the lane count fell: the top's core shrank by 30.24 um only, and each
outer band of ``corr`` must stay tall enough for a TopMetal2 pair of the
top's grid to cross it. The rest of the top core holds 0.787 mm2 of top cells
and SRAMs in 1.668 mm2, which is 47%.

Floorplan
---------

.. figure:: figures/gayal_floorplan.png
   :width: 70%

   Floorplan with the pad ring, the correlator block and the three top SRAMs.

.. figure:: figures/gayal_placed.png
   :width: 70%

   Placement of the top cells in the L around the correlator.

``corr`` sits in the south-west of the core with its clock port beside the
CLK pad. The top logic takes an L along the north and east of it. All
positions below are in core coordinates (um), lower-left corners.

=====================================  =========  ===========  ===================  ======================
Instance                               Macro      Orientation  Position             Pins face
=====================================  =========  ===========  ===================  ======================
``u_corr``                             ``corr``   R0           (40.32, 41.58)       the L, mostly north
``u_attitude/u_ram_a``                 256x48     R0           (235.20, 1572.48)    sequencer band
``u_attitude/u_ram_b``                 256x48     R0           (891.84, 1572.48)    sequencer band
``u_sequencer/u_filter_ram``           256x32     MX           (924.48, 1323.00)    sequencer band
=====================================  =========  ===========  ===================  ======================

- **Channels.** The 40.32 um channel west of ``corr`` and the 41.58 um
  channel south of it carry the clock trunk and the south pad nets. They are
  placement blockages, and only the trunk buffers are placed there, by hand.
- **North arm** (680.4 um tall). From the north edge down it holds a band
  of 32.4 um for the transmit registers, the attitude SRAM tier, the
  sequencer band (130.7 um) with the filter SRAM under it, and a band of
  280 um above ``corr``. The attitude pair stands symmetric about the core's
  centre line with a 60 um channel between the two SRAMs, in line with the
  transmit pads. The channel carries the nets from the transmit logic below
  the tier to the pad registers above it, so none crosses an SRAM. The
  filter SRAM is mirrored so that its pins face the
  same band as the attitude pair, and its east edge is in line with that of
  ``corr`` so that the east arm runs straight up into the sequencer band.
  The ADC interface and the front end sit in the north-west by the ADC pads,
  the detector and the bearing unit in the band above ``corr``, close to the
  ``res_`` ports.
- **East arm** (412.80 um wide). It holds the receive capture, the FIFO and
  the parser by the east pads, and the reset synchronizers, the time base
  and the registers towards the south pads.
- **Transmit registers.** Left alone, the placer draws the ten pad registers
  of the transmit port (``tx_data``, ``tx_valid`` and the ``tx_clk``
  divider) into the east arm next to the logic that feeds them, 1.5 mm from
  their pads. A placement region holds them in the band under the north
  edge, over the span of the transmit pads, and other cells may share it.
- Every SRAM is unrotated and its pin edge faces a cell band that holds its
  read register. No SRAM faces the back of another. A 10 um halo keeps cells
  off every macro edge.
- No top signal crosses ``corr``. Its abstract blocks Metal1 to TopMetal1
  over its whole outline, so the router goes around it.

Scan flops are swapped in after the floorplan, before the grid. After global
placement the three chains are stitched by location. Chain k leaves ``corr``
on ``scan_out[k]``, runs through a third of the top's flops (2,307 each) and
ends at the pad of ``scan_out[k]``. Each chain ends at its flop nearest to
that pad, because a 4 mA pad into 10 pF takes 9 ns and leaves no time for a
wire across the die.

Pads
----

The pad map, with pin numbers, sides, pad cells and instances, is in
``doc/padmap.rst``. It is generated from ``flow/gayal/padmap.tcl``, which
the floorplan reads, and the floorplan stops when a pad in the netlist
differs from it. The order follows the floorplan:

- CLK is pin 1, the westernmost pad of the south side. Its inner pin is
  83 um from the clock port of ``corr``, and core ground pads stand on both
  sides of the corner (pins 2 and 64).
- South: the test inputs and ``scan_in`` lie towards the west, where the
  scan chains enter ``corr``. ``rst_n``, ``pps``, ``scan_out`` and ``irq``
  lie towards the east arm, where their logic is.
- East: the ten receive pads are grouped in the middle of the east side
  (pins 19 to 28), by the east arm, with ``rx_valid`` and ``rx_clk`` at
  their centre, so the capture registers stay close together.
- North: the ten transmit pads are centred on the channel between the
  attitude SRAMs, with ``tx_clk`` and ``tx_valid`` at the centre. The I/O
  supply pair flanks the group of 16 mA drivers.
- West: the ADC pads take the northern half of the side, next to the
  front end, with the I/O pair beside the four outputs. The three core pairs
  of the west side stand beside ``corr``, which draws about half of the
  chip's current.

Clocks
------

core_clk drives about 6,900 top flops, the three top SRAMs and the clock
port of ``corr``, behind which ``corr`` has its own tree to 2,122 flops and
eight SRAMs.

Trunk
~~~~~

- A root buffer stands in the south channel under the CLK pad's inner pin.
- From the root, the trunk runs as placed buffers (``sg13g2_buf_16``), one
  every 300 um at most, on Metal4 and Metal5 at double width and double
  spacing:

  1. straight to the clock port of ``corr``, 83 um away,
  2. up the west channel, then east along the middle of each clear band of
     the north arm: the band between ``corr`` and the SRAMs above it, and the
     sequencer band between the filter SRAM and the attitude SRAMs, each with
     a tap at every buffer,
  3. east along the south channel to the middle of the east arm, then north
     through it, with a tap at every buffer.

- Every sink goes to its nearest tap. Under each tap the tree builder makes
  the leaves with a fanout of at most 8 and a buffer distance of at least
  150 um.
- A clock gate whose registers lie under several taps gets a copy at each
  of them, with the same enable and test enable. The copies take their clock
  from a buffer of their own beside the tap, off the tap's tree, and drive
  their tree through a strong buffer. Otherwise the tree builder would pad
  the tap's other registers to the gated ones.
- SRAM clock pins are held on a buffer of their own while the tree is built,
  for the same reason, and are led after it (see below). An SRAM behind a
  clock gate gets a gate copy of its own.
- ``corr`` is the earliest tap, because its own tree adds its internal
  latency (1.66 ns at slow, 0.72 ns at fast, written by its final stage)
  behind the port.
- After the tree, the registers of each tap, of each gated group and of
  ``corr`` are delayed to the latest of these groups with chains of buffers.
  A gated group is delayed ahead of its gate, which gives the enable more
  time.

Test mode
~~~~~~~~~

In test mode the clock mux hands core_clk to the receive registers. Its
core_clk input is led like an SRAM pin, by the delay of the mux and of the
receive tree behind it, so that in shift the receive registers are clocked
with the others. The flow times the receive registers on ``rx_clk``, apart
from core_clk, and so cannot repair hold on a chain step between the two
domains. Each such step (68 in all) gets a delay cell
(``sg13g2_dlygate4sd3_1``) in front of its scan data pin.

Insertion
~~~~~~~~~

The budget is 3.5 ns from the CLK pad to every flop and SRAM clock pin.
The figures below are from the routed and extracted top, with ``corr``
counted by the earliest and latest sink of its own run (SRAM pins with L).

==============================================  ==========  ==========
Part of the path (slow)                         Plan (ns)   Routed (ns)
==============================================  ==========  ==========
CLK pad and root buffer                         0.2         0.28
trunk to the first and last tap                 1.1         1.09 to 1.94
leaf trees and balance                          0.8         to 2.89
total to the latest sink                        2.1         2.89
margin to the budget                            1.4         0.61
==============================================  ==========  ==========

==============================  ==========  ==========
Both levels                     slow (ns)   fast (ns)
==============================  ==========  ==========
insertion                       2.89        1.24
skew, SRAMs counted with L      0.36        0.16
==============================  ==========  ==========

The pins of the chip are driven by parts on the board, so the constraints
give each input an edge of 1 ns at its pin. Once extracted, every pad pin
carries about 1.8 pF, and a core buffer as the driver would put 2 ns of the
board's own edge into the insertion.

Skew and SRAM latency
~~~~~~~~~~~~~~~~~~~~~

Skew is at most 0.6 ns over all flops and SRAM clock pins, counting each
SRAM's internal clock latency L. The kit gives no latency figure, so L is
taken per macro and corner as the hold time of ``A_DIN`` in the kit's
Liberty at the tree's slews. We assume a clock slew of 0.15 ns at slow and
0.09 ns at fast at the SRAM pins, and a data slew of 0.06 ns at slow and
0.04 ns at fast. ``make sram-latency`` prints the table from the Liberty
files with ``flow/gayal/sram_latency.tcl``, which also gives the procedure
``sram_latency`` to scripts that need L.

==========  ==========  ==========
Macro       L slow      L fast
==========  ==========  ==========
256x32      0.905 ns    0.344 ns
256x48      1.076 ns    0.407 ns
256x64      1.044 ns    0.397 ns
==========  ==========  ==========

Note that the kit's fast SRAM corner is at -55 C, and the cells' at -40 C.

Each SRAM clock pin is driven earlier than the flops by a lead D, so that
its counted arrival (pin arrival plus L) meets the flops. The lead is built
of buffers, which are about 0.47 times as fast at the fast corner as at the
slow one (from the kit's buffer tables), while L shrinks to about 0.38
times. We split the error between the corners with D = (L_slow + L_fast) /
1.47 at slow:

==========  ============  =============================
Macro       D at slow     Residual at either corner
==========  ============  =============================
256x32      0.85 ns       0.055 ns
256x48      1.01 ns       0.067 ns
256x64      0.98 ns       0.064 ns
==========  ============  =============================

The SRAM clock pins are joined after the tree to a branch of their own from
the tree net of their clock domain (behind the same clock gate, or none)
whose arrival comes nearest to the mean register arrival less L. The branch
has a ``sg13g2_buf_16`` every 400 um. The delay of a branch is only
estimated when it is chosen, so an SRAM that then comes more than 0.05 ns
early gets delay buffers in front of its pin. Both levels lead by L at slow,
which leaves a residual of about 0.1 ns at fast. The early SRAM clock also
gives the read path its margin: the clock to output is 5.1 to 5.4 ns at
slow, and the read register must sit in the band straight in front of the
macro's pins.

============================  ==============  ==============
SRAM, arrival + L less mean   slow (ns)       fast (ns)
============================  ==============  ==============
``u_attitude/u_ram_a``        -0.01           -0.01
``u_attitude/u_ram_b``        -0.01           -0.04
``u_sequencer/u_filter_ram``  +0.05           +0.02
``corr`` SRAMs                -0.04 to +0.17  -0.08 to +0.11
============================  ==============  ==============

Power
-----

Grid
~~~~

- A ring of TopMetal1 (vertical sides) and TopMetal2 (horizontal sides),
  8 um per net with 2 um spacing, lies 2 um outside the core and is joined
  to the eight core supply pairs.
- The mesh has TopMetal1 straps (vertical) and TopMetal2 straps
  (horizontal), 5 um wide, a VDD and VSS pair every 30 um, down to the
  Metal1 rails (0.44 um) through via stacks at every crossing.
- Over the top's SRAMs only Metal5 and TopMetal1 are used. Metal5 straps of
  4 um every 20 um cross the SRAMs' vertical Metal4 supply pins
  (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and meet the TopMetal1 straps.
  TopMetal2 keeps 5 um off every SRAM.
- ``corr`` brings its supply up on TopMetal1 pins (2.2 um every 50.4 um).
  The top's TopMetal1 straps stop at its edge, and its TopMetal2 straps
  cross it only over the bands between its SRAM stacks, where vias join
  them to its pins. The abstract of ``corr`` carries TopMetal2 obstructions
  over its SRAM stacks, at which the straps are cut.

IR drop
~~~~~~~

The requirement's limit of 2.5% per rail is shared as 1.5% at ``gayal``
(pads to cells and to the pins of ``corr``) and 1.0% inside ``corr``. At
1.2 V this is 18 mV at the top and 12 mV in ``corr``.

We plan with 0.2 W (about 0.1 W each for the top and ``corr``), which is
165 mA per rail. A mesh of pitch p and strap width w has an effective sheet
resistance of R_s p / w, and a square of side D fed at its edge drops at
most 0.074 I R_s p / w in the middle. With TopMetal1 (0.021 ohm per square)
and TopMetal2 (0.0145 ohm per square) at p / w = 6 this is 1.3 mV, so the
mesh itself is far inside the budget. The pitch is set by two other things:

- The Metal1 rails. Between two via stacks of its net a rail carries the
  current of the cells along it, and its drop grows with the square of the
  span. Over the front end's product registers (about 0.65 W/mm2 at the
  estimate's activity) a span of 60 um cost 13 mV on its own.
- The bands of ``corr``. Its outer bands are 68 um tall and clear of the
  TopMetal2 keep-outs for 63 um, and each must be crossed by a TopMetal2
  strap of each net.

We use 5 um straps every 30 um. The metal share is that of 10 um every
60 um, and the rails' span is halved.

A vectorless analysis of the placed top (typical corner, input activity 0.2,
``corr`` as 0.1 W at its pins, the pads' own current left out, sources on the
core ring next to each supply pad) gave:

==============================================  ==========  ==========
Grid                                            VDD         VSS
==============================================  ==========  ==========
10 um straps, a pair every 60 um                1.48%       1.46%
5 um straps, a pair every 30 um                 0.81%       0.79%
==============================================  ==========  ==========

The worst spots lie over the front end's product registers, whose activity
the vectorless estimate takes as every cycle while the filter uses them for
a few percent of the cycles. The rest of the top drops about 4 mV, mostly in
the ring between the supply pads. The grid generator joins the pad ring to
the core ring only on the east and west sides, where the pads' supply pins
lie along the ring's direction. The pad cells' own supply rails carry the
current of the north and south pads round to them, so the core ring is fed
on all sides, but a drop analysis of the routed wires alone does not see the
pad cells and must be given its sources on the ring. Sign-off judges the
drop at the workload's activity: with sources on the ring next to each
supply pad, the routed top drew 48.5 mW and dropped 0.14% on VDD and 0.15%
on VSS. ``corr``'s share of that power comes from its Liberty alone, so
these figures are estimates.

The top metals have a density window of 25% to 70%. The straps give 33%,
but over the SRAM tiers TopMetal2 is absent, so the fill of the bands beside
the SRAMs must make up the TopMetal2 density there.

Resets and the forwarded clock
------------------------------

Each reset synchronizer's output is a register (or, in test mode, the pin).
Placement buffers a net of thousands of reset pins as one long chain, so the
global placement stage strips the buffers off every net that reaches more
than 64 reset pins and builds a tree from the loads' positions: clusters of
at most 8 loads, cut along the longer side, with a buffer at each cluster's
centre, level by level. The datapath reset (5,244 loads) gets 751 buffers in
four levels, and its recovery slack is +1.5 ns after placement.

``tx_clk`` is a generated clock on its port. Before the tree, the
constraints give it the slow corner's divider and pad delay (5.0 ns), so
hold on ``tx_data`` and ``tx_valid`` reads about 0.9 ns short at the fast
corner until the tree is built. From the tree on, its latency is propagated
through the divider and its pad at each corner.

Port budgets of the correlator
------------------------------

Every ``corr`` input and output is registered inside ``corr``, and every top
signal that meets it is registered at the top too, so each boundary path
runs from one register to another across the port. The period is shared
between the two sides:

- the top gets 60% (4.285 ns), because its side of the path runs up to
  about 1.2 mm from the L to the port,
- ``corr`` keeps 40% (2.857 ns) for the wire from its edge to its port
  registers in the nearest band.

At the slow corner the top's side needs about 0.45 ns of clock to output and
0.8 ns of buffered wire, and ``corr``'s side about 0.5 ns of wire and a
setup time of 0.2 ns, so both shares hold a margin of more than 2 ns before
the uncertainty of 0.2 ns.

=================================================  ==============  ==============
Ports                                              Max (ns)        Min (ns)
=================================================  ==============  ==============
inputs ``smp_*``, ``rpl_*``, ``ctl_run``,          4.285           0.1
``test_mode``, ``scan_in``, ``rst_n``
input ``scan_en``                                  1.0             0.1
outputs ``ctl_*``, ``res_*``, ``scan_out``         4.285           0.0
=================================================  ==============  ==============

The times count from the mean clock arrival at the port registers.
``rst_n`` passes ``corr``'s own reset synchronizer, so inside ``corr`` only
its wire to the synchronizer is bounded (one period, no hold check).
``scan_en`` keeps most of the period for its tree to every scan flop.

Derivative: eight lanes
-----------------------

The eight-lane chip builds the six-lane chip's RTL at ``LANES`` = 8 as two
levels of its own, ``corr8`` and ``gayal8``. Their sources are a copy of
``rtl/`` and ``tb/`` with ECO 1's patches, the function mends of ``mend/``
and then the lane patches in ``lanes8/``; their settings are release 1.0's
with the few lines in ``flow/lanes8/``. ``make signoff`` compares the final
DEFs of every level with the digests in ``runs/release_defs.txt``.

Sizes
~~~~~

First synthesis of both levels (``make lanes8-units``), pads and macros left
out of the cells:

============================  ============  ============
Figure                        Six lanes     Eight lanes
============================  ============  ============
``corr`` cells                12,436        16,217
``corr`` registers            2,122         2,684
cells of the lane copies      9,349         12,482
registers of ``u_readout``    467           595
top cells                     35,605        35,889
top registers                 6,922         7,114
registers of ``u_detector``   1,964         2,156
============================  ============  ============

The detector grows by exactly 3 x 2 x 32 = 192 registers, the narrowed hold
of channels 0 to 2 for two more lanes. Every other unit of the top is
unchanged. ``corr`` grows by two lane copies, 128 readout registers, the
fourth copy of the history word and the top 16 bits of the four replica
read registers.

Correlator outline
~~~~~~~~~~~~~~~~~~

``corr8`` keeps ``corr``'s outline, pins and SRAM rows. Its cells and SRAMs
fill 65.1% of the core at the floorplan (60.5% at six lanes). The SRAM rows
span the core, so every net between the bands crosses the stacks in the two
30 um end channels and the 40 um channel between replica and history SRAM.
With the stock reserve on Metal2 the router counted 424 nets across the
north stack for 260 tracks and stopped. No cell sits in the channels, so
Metal2 keeps only Metal4's reserve (0.15) there and global routing passes.

Each copy of the history word feeds one pair of lanes, four copies at eight
lanes, 32 registers each. The paths from them are recorded with the first
pass (``runs/lanes8.rst``).

Sign-off's parasitics read clock leaf slews well above the flow's and made a
weakly driven SRAM address path 0.6 ns later than the flow saw it. ``corr8``
therefore builds leaves of six sinks, repairs setup to 0.7 ns of the flow's
slack and keeps slew and load to 60% of their limits.

Core and die
~~~~~~~~~~~~

As for release 1.0, the core is square and holds the synthesized cells and
every SRAM at 53% at the start, ``corr8`` counted by its contents:

- content = 0.610 + 0.191 (top) + 0.265 + 0.571 (``corr8``) = 1.637 mm2
- core area = 1.637 / 0.53 = 3.088 mm2, side 1757.3 um
- the nearest 30.24 um step is 58 steps, **1753.92 um**, at 53.2%; the next
  one up, 1784.16 um, would give 51.4%, outside the check's one point.

The margins are release 1.0's, so the die is **2439.36 um** square
(5.950 mm2). The pads keep their order and sides, CLK stays pin 1 at the
southwest corner, and the pitch grows from 108 to 110 um. The core and die
sides are numbers in ``flow/lanes8/gayal8.tcl``.

The IR run feeds the grid at one point beside each core supply pad.
``flow/lib/power_sources.py`` finds each as the nearest point of the pad's
net on TopMetal2 to the middle of the pad's inner edge, 1 um inside the
shape, and writes ``signoff/gayal8_power.toml``; ``check-gayal8-power``
holds the file to the placed grid. On release 1.0's grid the script gives
15 of the 16 points typed for it and the last 0.12 um from it. The bond pad
list comes from the routed DEF as before.

Risks and open items
--------------------

- The top is about 0.6 mm2 of cells against the 0.32 mm2 first planned,
  which made the core 1.724 mm and the die 2.41 mm.
- The kit's metal fill left the 800 um windows over ``corr`` short of the
  25% metal coverage on Metal2 to Metal5 (19.5% to 23.1% in the worst
  window), and Metal2 short of its global minimum. Metal1 to Metal5 now take
  the project's own fill (``flow/lib/metal_fill.py``): squares, then bars
  along each layer's routing direction, 0.45 um from metal and 0.6 um from
  other fill. ``corr`` carries it in its own GDS, 2 um inside its outline,
  and the chip fills around ``corr``; the kit's fill still does Activ,
  GatPoly and the top metals, its Activ and GatPoly step taking about
  20 minutes on this die (``runs/closure.rst``).
- Global Metal4 and Metal5 come within 2.5 points of the kit's 60% upper
  bound once filled, since the pad ring and bond pads carry 40% of those
  layers outside ``corr``. A denser block or a wider ring needs lighter fill
  on those layers.
- The kit's pad ring left router DRC violations in an earlier use of it.
  The pad nets are routed inside the 22 um channel between pads and core.
