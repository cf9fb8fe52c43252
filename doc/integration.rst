Integration notes
=================

Gayal-USBL is delivered as a complete chip with its pad ring, so integration
means placing the die in its 64-pin QFN and connecting the board. These notes
list what the hand-off contains and what the board and the package must give
the chip.

Hand-off
--------

``make signoff`` builds both levels from their sources to GDS and judges
them. ``make handoff`` then collects release 1.0 into ``build/handoff/``, one
folder a level, and ``make check-handoff`` reads every file back. The
hand-off holds each level's final stage and GDS, so it never rebuilds a
layout, and it takes the parasitics from sign-off's own extraction of the
same layouts. Only the timing views that are missing or older than their
database, the SRAM clock table and the bond pad list are written by it.

The manifest names the full commit of the checkout and lists every file that
differs from it, untracked files included, with its sha256. ``make
check-handoff`` fails when the checkout differs from that commit in a file that
the manifest does not list with the same digest. Another release takes its own level
set and folder, as in ``make handoff HANDOFF_LEVELS="corr_eco1 gayal_eco1"
RELEASE=1.1.1 HANDOFF=build/handoff_1.1.1``, and each level's folder and files are
named after its design.

Release 1.0 was built by the run ``release-1`` of commit 2ad10ee (tag ``v1.0``):
one ``make signoff`` in a clean checkout, whose sign-off runs ``corr-signoff-8``
and ``gayal-signoff-8`` and release runs ``corr-release-1`` and
``gayal-release-1`` all gave SIGNOFF PASS (``runs/release.rst``). Its layouts
are those of ``corr-final-3`` and ``gayal-final-3``, rebuilt line for line.
``make check-handoff`` holds the shipped GDS of both levels, the abstract and
Liberty views of ``corr``, both levels' DEF and the SDC files to the hashes
that these runs recorded for their inputs. That manifest names the commit
``2ad10ee9cde4-dirty``, since the recording runs rewrite ``runs/signoff.csv``
in the checkout. The manifest now gives the full commit and that file with its
digest instead.

Release 1.1 is release 1.0 with ECO 1, the statistics clear (interface note,
Statistics clear), made on release 1.0's routed top (``runs/eco1.rst``). At
its commit its top is the level ``gayal_eco1``, whose files keep the design's
name (``gayal/gayal.gds`` and so on), and ``corr`` is release 1.0's. It was built
by the run ``release-2`` of commit 79f41cdee9e4e6da6392fbc69bddb6bac4114b8d
(tag ``v1.1``), one ``make signoff`` in a clean checkout that also rebuilt
release 1.0's levels. Its hand-off was built on that build by ``make handoff
check-handoff HANDOFF_LEVELS="corr gayal_eco1" RELEASE=1.1
HANDOFF=build/handoff_1.1`` in 92 s: 26 views, 399 MB, and all 59 items of the
check passed. Its manifest names the full commit and the one file that differs
in the checkout, ``runs/signoff.csv`` with its sha256, which the recording run
had written. For the chip's integration the two
releases differ only inside the core: ports, pins, pad map, bond pads, outline
and clock tree are release 1.0's, and the per-SRAM clock table is written
again from release 1.1's own parasitics.

===================================  =========================================================
File (level ``L``)                   Contents
===================================  =========================================================
``L.gds``                            layout. The chip has its pads, bond pads, ``corr``, seal
                                     ring and all fill; ``corr`` alone carries its own Metal1
                                     to Metal5 fill and no seal ring.
``L.v``                              routed netlist, flat, with the stitched scan chains, fill,
                                     decap and pad ring cells and no supply pins; the chip's
                                     netlist places ``corr`` as a cell
``L.lef``                            abstract. ``corr`` as the top places it, with TopMetal2
                                     blocked over its SRAM stacks; the chip as its outline,
                                     with signal pins on Metal5 and supply pins on TopMetal2
                                     at the bond pads.
``L_slow.lib``, ``_typ``, ``_fast``  timing model in functional mode, one corner a file, each
                                     written in a session of its own
``L_slow_rcmax.spef`` and so on      sign-off's extraction, one RC corner a file (below)
``L_func.sdc``, ``L_shift.sdc``      constraints by mode
``gayal/padmap.rst``                 pins, signals and pad cells
``gayal/bondpads.csv``               bond pad centres in pin order, die coordinates in um
``gayal/sram_clocks.rst``, ``.csv``  insertion and skew per SRAM (below)
``manifest.json``, ``SHA256SUMS``    size and sha256 of every file, release, commit and the
                                     files that differ from it, build folder and sign-off
                                     verdicts; a view that was not found is listed as missing
                                     with its reason
===================================  =========================================================

======  ================  ========  ==============  =======================
Corner  Cells             RC        Liberty         SPEF
======  ================  ========  ==============  =======================
slow    1.08 V, 125 C     maximum   ``L_slow.lib``  ``L_slow_rcmax.spef``
typ     1.20 V, 25 C      nominal   ``L_typ.lib``   ``L_typ_rcnom.spef``
fast    1.32 V, -40 C     minimum   ``L_fast.lib``  ``L_fast_rcmin.spef``
======  ================  ========  ==============  =======================

- Sign-off makes its RC corners from one extraction by scaling the
  capacitance, so the three SPEF files differ only in ``*C_UNIT`` (1.12, 1
  and 0.88 pF). Resistance is the same in all three.
- The kit's SRAM models at the fast corner are for -55 C, the cells' for
  -40 C.
- The Liberty views are written from the final database with the flow's own
  extraction, not sign-off's, and with ideal drivers on the inputs. Path
  exceptions given with ``-through`` or ``-to`` are not in the models, so a
  model can be tighter than the layout. No model is written for shift mode.

We ran ``make handoff`` and ``make check-handoff`` on the build of release-1,
after its release runs, in 61 s. Every item passed:

=====================  ==================================================================
Item                   Result
=====================  ==================================================================
manifest               26 files, each with the size and sha256 that it lists
sign-off's inputs      every shipped GDS, LEF and Liberty file, DEF and SDC that a run
                       recorded is the file that it read, with verdict PASS
LEF and Liberty pins   names and directions equal the netlist's ports (``corr`` 200,
                       chip 40)
netlist with SPEF      links at every corner; no net with loads lacks parasitics (72 of
                       16,688 nets in ``corr`` and 41 of 42,198 in the chip have none,
                       all without loads)
SPEF corners           ``corr`` 197.7, 176.5 and 155.3 pF, chip 378.5, 338.0 and 297.4 pF
                       of net capacitance at rcmax, rcnom and rcmin
SDC                    both modes read with no unmatched object
GDS                    one top cell each, spanning the DEF's die (``corr`` 1300.8 by
                       1001.7 um, chip 2409.12 um square)
SRAM clock table       11 rows for the 11 SRAMs of the netlists
=====================  ==================================================================

Not delivered, or not checked by the hand-off:

- A transistor-level netlist, a netlist with supply pins, SDF, timing models
  of shift mode and board models of the pads. The pads are kit cells, named
  in the pad map.
- The hand-off check reads the files and holds them to each other and to
  sign-off. It repeats no DRC, LVS or timing, and checks only the top cell
  and extent of each GDS. The bond pad list is read from the DEF and is not
  compared with the GDS.
- Capture in test mode (``test_mode`` high, ``scan_en`` low) is not a timed
  mode, and no test patterns are delivered.

SRAM clock insertion and skew
-----------------------------

The specification asks for the insertion delay and skew of each SRAM. The
clock check (``check-clock``) times both levels as one design, and ``make
handoff`` writes its table into the hand-off, from where ``make
integration-table`` copies it below. The L of each macro is the ``A_DIN``
hold time at the plan's slews.

.. SRAM CLOCK TABLE

Arrivals of core_clk count from the CLK pad's input (the ``clk`` port) with nominal delays,
on sign-off's routed netlists and parasitics of both levels. L is the SRAM's internal clock
latency, counted is the arrival plus L, and the offset is counted less the mean flop arrival.

Written by ``make handoff`` at commit 2ad10ee9cde4-dirty from the clock check on sign-off's
netlists and parasitics (sign-off 1.6d, verdict PASS, top GDS sha256 2e5b5750fc66a796).

==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
SRAM clock pin                                      slow (ns)                        fast (ns)
--------------------------------------------------  -------------------------------  -------------------------------
Pin                                         Macro   arrival  L      counted  offset  arrival  L      counted  offset
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
``u_attitude.u_ram_a.u_macro/A_CLK``        256x48  1.661    1.076  2.737    -0.020  0.750    0.407  1.158    -0.049
``u_attitude.u_ram_b.u_macro/A_CLK``        256x48  1.647    1.076  2.723    -0.033  0.766    0.407  1.173    -0.033
``u_corr/u_history0.u_macro/A_CLK``         256x32  2.031    0.905  2.936    +0.180  0.877    0.344  1.221    +0.015
``u_corr/u_history1.u_macro/A_CLK``         256x32  1.833    0.905  2.739    -0.018  0.792    0.344  1.136    -0.070
``u_corr/u_history2.u_macro/A_CLK``         256x32  1.855    0.905  2.760    +0.004  0.800    0.344  1.144    -0.062
``u_corr/u_history3.u_macro/A_CLK``         256x32  1.789    0.905  2.694    -0.062  0.777    0.344  1.121    -0.085
``u_corr/u_replica0.u_macro/A_CLK``         256x64  1.776    1.044  2.820    +0.064  0.777    0.397  1.174    -0.032
``u_corr/u_replica1.u_macro/A_CLK``         256x64  1.638    1.044  2.682    -0.074  0.702    0.397  1.099    -0.107
``u_corr/u_replica2.u_macro/A_CLK``         256x64  1.682    1.044  2.726    -0.030  0.718    0.397  1.115    -0.091
``u_corr/u_replica3.u_macro/A_CLK``         256x64  1.573    1.044  2.618    -0.138  0.683    0.397  1.080    -0.126
``u_sequencer.u_filter_ram.u_macro/A_CLK``  256x32  1.728    0.905  2.633    -0.123  0.780    0.344  1.124    -0.082
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======

=========================================  ==========  ==========
Reference and targets (ns)                 slow        fast
=========================================  ==========  ==========
``clk``, the CLK pad's input               0.000       0.000
``u_pad_clk/p2c`` (sg13g2_IOPadIn output)  0.125       0.051
flop arrival, minimum                      2.628       1.145
flop arrival, mean                         2.756       1.206
flop arrival, maximum                      2.885       1.289
insertion (limit 3.500)                    2.885 PASS  1.289 PASS
skew, SRAMs counted with L (limit 0.600)   0.318 PASS  0.209 PASS
=========================================  ==========  ==========

.. END OF SRAM CLOCK TABLE

Package and board
-----------------

- The pin order, pad cells and supplies are in the pad map, and the bond pad
  centres in ``bondpads.csv``. CLK is pin 1 at the southwest corner, beside
  the board's oscillator.
- Outputs drive 10 pF. The ADC outputs and the transmit port use 16 mA pads;
  ``irq`` and the scan outputs use 4 mA pads and are timed to two core periods.
- ``test_mode`` and ``scan_en`` are tied low on a functional board, and
  ``scan_in`` is tied low too.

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

Supplies
~~~~~~~~

Every supply pad must be bonded. Sign-off's IR analysis feeds each core rail
at the links of all eight of its pads to the core ring (``signoff/gayal.toml``),
so an open pad moves its current to its neighbours and the figures below no
longer hold. The I/O supplies feed the pad ring only and are not part of the
analysis.

======  =======  ==============================  ===================================
Rail    Voltage  Pins                            Static IR drop (chip + ``corr``)
======  =======  ==============================  ===================================
VDD     1.2 V    3, 18, 31, 34, 47, 59, 61, 63   0.29% + 0.07% = 0.36%
VSS     0 V      2, 17, 32, 33, 48, 60, 62, 64   0.26% + 0.07% = 0.33%
IOVDD   3.3 V    9, 29, 35, 57                   not analysed
IOVSS   0 V      10, 30, 46, 58                  not analysed
======  =======  ==============================  ===================================

The drops are those of ``gayal-signoff-8`` and ``corr-signoff-8``, summed by
the IR check against the specification's 2.5% per rail.

Clocks and reset at the board
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- CLK runs at 140 MHz (7.142 ns). The constraints take a 50% duty cycle and
  budget 0.2 ns of clock uncertainty for setup and 50 ps for hold, so the
  oscillator's jitter must fit within these. Every input pin is timed with a
  1 ns edge.
- ``rx_clk`` comes from the host at 50 MHz with any phase to CLK. It must run
  during the chip reset and for at least four cycles after ``rst_n`` rises
  before the first packet starts.
- ``rst_n`` is asserted asynchronously and must stay low for at least 100 ns
  with both clocks running. The core domain sees its release two CLK edges
  later, the receive domain two ``rx_clk`` edges later.
- ``pps`` is asynchronous and passes a two-stage synchronizer.

=============  ===========  ==============================================================
Clock          Frequency    Relation
=============  ===========  ==============================================================
``clk``        140 MHz      from the board's oscillator
``rx_clk``     50 MHz       from the host, asynchronous to ``clk``
``tx_clk``     70 MHz       ``clk`` divided by 2, forwarded with ``tx_data`` and
                            ``tx_valid``; the host samples on its falling edge
``adc_sclk``   5 MHz        a data output (``clk``/28), not a clock of the chip
=============  ===========  ==============================================================

Timing at the pins
------------------

The budgets below are those of ``constraints/gayal_func.sdc`` and
``gayal_shift.sdc``, which sign-off also holds to the port budgets of
``signoff/gayal.toml``. All are at the pins, with 10 pF on every output.

The ADC outputs are ``adc_sclk``, ``adc_cnv``, ``adc_cs_n`` and ``adc_rst_n``.

Functional mode (``test_mode`` and ``scan_en`` low, CLK at 7.142 ns):

================================  =====================  ===============================================
Pins                              Reference              Requirement
================================  =====================  ===============================================
``rx_data[7:0]``, ``rx_valid``    ``rx_clk`` rising      valid from 3 ns before to 2 ns after the edge
``tx_data[7:0]``, ``tx_valid``    ``tx_clk`` rising      change only within 2.5 ns either side of the
                                                         edge
``tx_clk``                        CLK rising             leaves within 12 ns
ADC outputs                       CLK rising             valid within 12 ns
``adc_data[3:0]``                 CLK edge that          valid within 42 ns, sampled seven core cycles
                                  launched ``adc_sclk``  (50 ns) after that edge
``irq``, ``scan_out[2:0]``        CLK rising             within 14.284 ns, no hold relation
``pps``, ``rst_n``                none                   synchronized, wire delay within one period
================================  =====================  ===============================================

Shift mode (``test_mode`` and ``scan_en`` high, CLK at 40 ns):

================================  =====================  ===============================================
Pins                              Reference              Requirement
================================  =====================  ===============================================
``scan_in[2:0]``                  CLK rising             change after the edge and settle within 20 ns
``scan_out[2:0]``, ``irq``        CLK rising             valid by the next rising edge
``tx_clk``                        CLK rising             CLK divided by 2, leaves within 44.858 ns
``adc_data[3:0]``                 CLK rising             within 20 ns; the capture flops take scan data
``rx_data[7:0]``, ``rx_valid``    none                   wire delay within 20 ns, not sampled
``pps``                           none                   wire delay within 20 ns
``rst_n``                         none                   wire delay within 20 ns; clears the flops
                                                         directly
``tx_data[7:0]``, ``tx_valid``    none                   within 40 ns; nothing samples them
ADC outputs                       none                   within 40 ns; nothing samples them
================================  =====================  ===============================================

``gayal-signoff-7`` met every budget in both modes at the three corners. The
closest at the pins were the ``irq`` output at slow in functional mode
(+1.095 ns setup) and ``tx_data[7]`` (+1.493 ns hold).

Scan
----

Three chains run from ``scan_in[k]`` through the ``corr`` segment ``k`` and
then the top segment ``k`` to ``scan_out[k]``. Within each segment the flops
are cut into equal slices from west to east, one a chain, and each slice is
run in stripes of four rows from south to north, in alternate directions. A step between a receive
register and a core register has a delay cell in front of its scan data pin.

=====  ===============  ====  =====  =====  ================
Chain  In (pin)         corr  top    Total  Out (pin)
=====  ===============  ====  =====  =====  ================
0      ``scan_in[0]``   707   2,307  3,014  ``scan_out[0]``
       (6)                                  (13)
1      ``scan_in[1]``   707   2,307  3,014  ``scan_out[1]``
       (7)                                  (14)
2      ``scan_in[2]``   708   2,308  3,016  ``scan_out[2]``
       (8)                                  (15)
=====  ===============  ====  =====  =====  ================

The lengths are those of the scan flush of the routed netlists
(``check-scan-flush`` and ``check-scan-flush-corr`` on ``gayal-final-3`` and
``corr-final-3``), which also passed a 0011 pattern through every chain.

To enter test mode and shift:

1. Stop CLK and ``rx_clk``, then raise ``test_mode``. The receive clock mux
   may switch only while both clocks are stopped. In test mode ``rx_clk`` is
   replaced by CLK, the reset synchronizers pass ``rst_n`` straight to every
   flop and the soft resets are blocked.
2. Hold ``rst_n`` high, since a low level now clears every flop with a reset
   at once.
3. Raise ``scan_en``. Every scan flop takes its scan input and the unit
   clock gates are held open. Run CLK at 25 MHz or slower, drive ``scan_in``
   by mid-period and read ``scan_out`` before the next rising edge.
4. Lower ``scan_en`` for capture, with ``test_mode`` still high.
5. To leave, stop CLK, lower ``test_mode`` and reset the chip with ``rst_n``.

Release 2.0: eight lanes
------------------------

Release 2.0 is release 1.1's function with eight Doppler lanes in place of six
(Functional specification, Derivative: eight lanes). It is built as two levels
of its own from a patched copy of the sources: ``corr8``, the correlator, and
``gayal8``, the chip around it. The figures below are those of run
``release-5``, the clean-checkout ``make signoff`` of commit 21d5252 in which
all five levels gave SIGNOFF PASS and every own check of the three chips
passed; the release bars passed at all five levels on the same build.

Pins and registers
~~~~~~~~~~~~~~~~~~

The chip's pins, pad cells and supplies, its registers and packets, the
statistics clear and the timing at the pins are those of release 1.1.
``corr8`` has the 200 signal pins of ``corr`` with the same names and
directions. The lane fields keep their widths (``res_lane`` 3 bits, the lane
byte of the fix packet 8 bits) and now carry 0 to 7. What the host sees
changes as follows (Interface, Eight lanes):

=========================================  ==============  ================================
Item                                       Release 1.1     Release 2.0
=========================================  ==============  ================================
Doppler lanes                              6 (0 to 5)      8 (0 to 7)
span searched at the 25 Hz lane spacing    +-62.5 Hz       +-87.5 Hz (4.2 m/s closing)
replica word bits read                     47 to 0         63 to 0, lanes 6 and 7 in bits
                                                           55:48 and 63:56
last result slot of a sweep                ``p + 4110``    ``p + 4112``
``sweep_max`` with all four codes loaded   4,113           4,115
=========================================  ==============  ================================

- The host loads all 64 bits of each replica word. A set written for six
  lanes, with zeros in the top two bytes, leaves lanes 6 and 7 without taps,
  so their results are zero.
- ``ctl_sweeping`` at the pins of ``corr8`` falls two cycles later than at
  those of ``corr``. A sweep still ends well within the 4,480 cycles of a
  baseband sample.

Outline and pads
~~~~~~~~~~~~~~~~

The cells and SRAMs of ``gayal8`` fill 53.2% of its core at the start, so
core and die grow by one 30.24 um step. The pads keep their order and sides
on the larger ring, and CLK stays pin 1 at the southwest corner. ``corr8``
keeps the outline of ``corr``.

===================  ===================  ===================
Figure               Release 1.1          Release 2.0
===================  ===================  ===================
chip core            1723.68 um square    1753.92 um square
die                  2409.12 um square    2439.36 um square
pad pitch            108 um               110 um
correlator core      1291.20 x 994.14 um  1291.20 x 994.14 um
correlator outline   1300.8 x 1001.7 um   1300.8 x 1001.7 um
===================  ===================  ===================

The bond pads are placed as in release 1.0, so every bond pad moves with its
pad. The centres of both are listed in the pad map of gayal8, and those of the
bond pads also in ``bondpads.csv`` of the hand-off, both read from the DEF of
``gayal8``.

Power and supplies
~~~~~~~~~~~~~~~~~~

Sign-off's power at the workload:

==========================  =======================  =======================
Level                       Release 1.1 (release-2)  Release 2.0 (release-5)
==========================  =======================  =======================
chip with its correlator    86.3 mW                  93.53 mW
correlator                  36.9 mW                  44.36 mW
==========================  =======================  =======================

Every supply pad must be bonded, as in release 1.0. Sign-off's IR run of
``gayal8`` feeds each core rail at one point beside each of its eight pads,
found from the placed grid (``signoff/gayal8_power.toml``). In release-5 the
static drop was 0.34% + 0.077% (``corr8``) = 0.42% on VDD and 0.30% + 0.065% =
0.37% on VSS, summed by the IR check against the specification's 2.5% per
rail.

The scan chains keep their pins and segment order. Release-5's scan flush
counted 3,265, 3,266 and 3,267 flops in the three chains.

Build and hand-off
~~~~~~~~~~~~~~~~~~

``make corr8-views gayal8-views`` builds both levels from their patched
sources to GDS and timing views, ``corr8`` first because ``gayal8`` places its
abstract and reads its timing views and GDS. ``make signoff`` builds and signs
off both with the three released levels. The hand-off is then collected from
that build and read back by::

    make handoff check-handoff HANDOFF_LEVELS="corr8 gayal8" RELEASE=2.0 HANDOFF=build/handoff_2.0

As in release 1.1, folders and files are named after the designs, so
``corr/`` holds the views of ``corr8`` and ``gayal/`` those of ``gayal8``. The
constraints are those of release 1.0 (``corr_func.sdc``, ``corr_shift.sdc``,
``gayal_func.sdc`` and ``gayal_shift.sdc``), which both derivative levels use.
``gayal/padmap.rst`` is the pad map of gayal8, which ``make check-padmap8``
holds to the DEF of ``gayal8`` before anything is collected, and the clock
check runs on the sign-off outputs of ``gayal8`` and ``corr8``. What is not
delivered or not checked is as for release 1.0.

The command ran on release-5's build, the clean checkout of the release
commit. It wrote the three timing views of ``gayal8`` from its final database,
each corner in a session of its own, and rebuilt no layout; all 49 items of
the check passed on 26 views in 203 s:

=====================  ==================================================================
Item                   Result
=====================  ==================================================================
sign-off's inputs      every shipped GDS, LEF and Liberty file, DEF and SDC that
                       ``corr8-signoff-3`` and ``gayal8-signoff-3`` recorded is the file
                       that they read, with verdict PASS
LEF and Liberty pins   names and directions equal the netlist's ports (``corr8`` 200,
                       chip 40)
netlist with SPEF      links at every corner, and every net with loads has parasitics
                       (8 of 21,529 nets in ``corr8`` and 43 of 42,731 in the chip have
                       none, all without loads)
SPEF corners           ``corr8`` 242.1, 216.1 and 190.2 pF, chip 402.4, 359.3 and
                       316.2 pF of net capacitance at rcmax, rcnom and rcmin
SDC                    both modes read with no unmatched object
GDS                    one top cell each, spanning the DEF's die (``corr8`` 1300.8 by
                       1001.7 um, chip 2439.36 um square)
SRAM clock table       11 rows for the 11 SRAMs of the netlists
=====================  ==================================================================

The manifest names commit 21d5252 with one changed file, ``runs/signoff.csv``,
which the recording runs rewrote. The pad map in the hand-off names release-4
as the run whose DEF it was read from; release-5's DEF is the same.

SRAM clock insertion and skew of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off of release 2.0 carries its own table, written from the sign-off
outputs of ``gayal8`` and ``corr8``. ``make integration-table RELEASE=2.0
HANDOFF=build/handoff_2.0`` copies it below from the hand-off of the release
run.

.. SRAM CLOCK TABLE 2.0

Arrivals of core_clk count from the CLK pad's input (the ``clk`` port) with nominal delays,
on sign-off's routed netlists and parasitics of both levels. L is the SRAM's internal clock
latency, counted is the arrival plus L, and the offset is counted less the mean flop arrival.

Written by ``make handoff`` of release 2.0 at commit 21d5252b90d65eb05e76e3df1a13adc33385d6e4
(with the changes listed in the manifest) from the clock check on sign-off's netlists and
parasitics (sign-off 1.6d, verdict PASS, top GDS sha256 54efe6c63d5201e0).

==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
SRAM clock pin                                      slow (ns)                        fast (ns)
--------------------------------------------------  -------------------------------  -------------------------------
Pin                                         Macro   arrival  L      counted  offset  arrival  L      counted  offset
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
``u_attitude.u_ram_a.u_macro/A_CLK``        256x48  1.575    1.076  2.651    -0.048  0.709    0.407  1.117    -0.068
``u_attitude.u_ram_b.u_macro/A_CLK``        256x48  1.604    1.076  2.680    -0.019  0.724    0.407  1.131    -0.054
``u_corr/u_history0.u_macro/A_CLK``         256x32  2.011    0.905  2.917    +0.217  0.892    0.344  1.237    +0.052
``u_corr/u_history1.u_macro/A_CLK``         256x32  1.862    0.905  2.767    +0.068  0.813    0.344  1.157    -0.028
``u_corr/u_history2.u_macro/A_CLK``         256x32  1.696    0.905  2.601    -0.098  0.732    0.344  1.076    -0.109
``u_corr/u_history3.u_macro/A_CLK``         256x32  1.758    0.905  2.663    -0.036  0.756    0.344  1.100    -0.085
``u_corr/u_replica0.u_macro/A_CLK``         256x64  1.803    1.044  2.847    +0.148  0.795    0.397  1.192    +0.007
``u_corr/u_replica1.u_macro/A_CLK``         256x64  1.724    1.044  2.768    +0.069  0.748    0.397  1.145    -0.040
``u_corr/u_replica2.u_macro/A_CLK``         256x64  1.552    1.044  2.597    -0.102  0.674    0.397  1.071    -0.114
``u_corr/u_replica3.u_macro/A_CLK``         256x64  1.638    1.044  2.683    -0.016  0.697    0.397  1.094    -0.091
``u_sequencer.u_filter_ram.u_macro/A_CLK``  256x32  1.755    0.905  2.660    -0.039  0.798    0.344  1.143    -0.042
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======

=========================================  ==========  ==========
Reference and targets (ns)                 slow        fast
=========================================  ==========  ==========
``clk``, the CLK pad's input               0.000       0.000
``u_pad_clk/p2c`` (sg13g2_IOPadIn output)  0.125       0.051
flop arrival, minimum                      2.589       1.133
flop arrival, mean                         2.699       1.185
flop arrival, maximum                      2.845       1.261
insertion (limit 3.500)                    2.845 PASS  1.261 PASS
skew, SRAMs counted with L (limit 0.600)   0.327 PASS  0.189 PASS
=========================================  ==========  ==========

.. END OF SRAM CLOCK TABLE 2.0

Releases 1.1.1 and 2.0.1: function mends
----------------------------------------

Release 1.1.1 is release 1.1's six-lane chip and release 2.0.1 release 2.0's
eight-lane chip, each with the three mends of ``mend/``: the peak queue takes
waiting codes in turn, a fix program holds every input that it reads from its
start to its end, and the correlator counts a replica write that reaches it
while its reset is released. Pins, pad cells, supplies, registers, packets and
the timing at the pins are those of releases 1.1 and 2.0, and the correlator
keeps its 200 signal pins. The host sees the mends only where the interface
note (Transmit) and the functional specification (Peak queue, Kalman filter)
say so.

Both chips were laid out again from their sources. The six-lane chip is the
levels ``corr_eco1`` and ``gayal_eco1`` in release 1.0's outline, with
release 1.0's pad ring and bond pads (``doc/padmap.rst``), but with cells and
a clock tree of its own, since it is no longer an ECO of release 1.0's routed
top. The eight-lane chip is ``corr8`` and ``gayal8`` in release 2.0's outline,
whose pad map (``doc/padmap8.rst``) holds for the new DEF. The figures below
are those of run mend-2 (``runs/mend.rst``), a build of the work tree made
stage by stage, not one ``make signoff`` from a clean checkout, in which the
tops were laid out again and the correlator levels kept from run mend-1.

=================================  =========================  =========================
Figure (run mend-2)                Release 1.1.1              Release 2.0.1
=================================  =========================  =========================
chip core, die                     1723.68, 2409.12 um        1753.92, 2439.36 um
                                   square                     square
power at the workload, chip        86.1 mW                    94.8 mW
correlator                         36.6 mW                    44.5 mW
static IR drop summed, VDD / VSS   0.35% / 0.33%              0.41% / 0.37%
scan chains                        3,164, 3,164, 3,165        3,415, 3,416, 3,416
                                   flops                      flops
clock insertion, slow / fast       3.014 / 1.336 ns           2.955 / 1.315 ns
skew with SRAM latency             0.445 / 0.197 ns           0.388 / 0.210 ns
=================================  =========================  =========================

Every supply pad must be bonded, as before. The scan chains keep their pins
and segment order; their lengths grow by the mends' registers. The
sequencer's copies of a program's inputs sit behind two clock gates of their
own, which the scan enable holds open in shift like the unit gates.

``make signoff`` builds and signs off both chips with release 1.0's levels.
The hand-offs are then collected from that build and read back by::

    make handoff check-handoff HANDOFF_LEVELS="corr_eco1 gayal_eco1" RELEASE=1.1.1 HANDOFF=build/handoff_1.1.1
    make handoff check-handoff HANDOFF_LEVELS="corr8 gayal8" RELEASE=2.0.1 HANDOFF=build/handoff_2.0.1

As before, folders and files are named after the designs, so ``corr/`` holds
the views of ``corr_eco1`` or ``corr8`` and ``gayal/`` those of the top.

The commands ran on mend-2's build. Each wrote the three timing views of its
top from the final database, one corner a session, rebuilt no layout, and
passed 49 of 49 items on 26 views. The manifests name the commit that they
were written at and list the files that differed from it.

SRAM clock insertion and skew of releases 1.1.1 and 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hand-off carries its own table, written from the sign-off outputs of its
top and correlator. ``make integration-table RELEASE=1.1.1
HANDOFF=build/handoff_1.1.1`` and the same for 2.0.1 copy them below.

.. SRAM CLOCK TABLE 1.1.1

Arrivals of core_clk count from the CLK pad's input (the ``clk`` port) with nominal delays,
on sign-off's routed netlists and parasitics of both levels. L is the SRAM's internal clock
latency, counted is the arrival plus L, and the offset is counted less the mean flop arrival.

Written by ``make handoff`` of release 1.1.1 at commit 1976c88385d8342d1ef0fe76c4e561a65e3593b2
from the clock check on sign-off's netlists and parasitics (sign-off 1.6d, verdict PASS, top GDS
sha256 8d206799f0dce04d).

==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
SRAM clock pin                                      slow (ns)                        fast (ns)
--------------------------------------------------  -------------------------------  -------------------------------
Pin                                         Macro   arrival  L      counted  offset  arrival  L      counted  offset
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
``u_attitude.u_ram_a.u_macro/A_CLK``        256x48  1.724    1.076  2.800    -0.108  0.780    0.407  1.187    -0.089
``u_attitude.u_ram_b.u_macro/A_CLK``        256x48  1.717    1.076  2.793    -0.115  0.776    0.407  1.184    -0.093
``u_corr/u_history0.u_macro/A_CLK``         256x32  2.329    0.905  3.234    +0.326  1.033    0.344  1.377    +0.100
``u_corr/u_history1.u_macro/A_CLK``         256x32  2.190    0.905  3.095    +0.187  0.954    0.344  1.298    +0.022
``u_corr/u_history2.u_macro/A_CLK``         256x32  2.028    0.905  2.934    +0.025  0.873    0.344  1.217    -0.059
``u_corr/u_history3.u_macro/A_CLK``         256x32  1.996    0.905  2.901    -0.007  0.857    0.344  1.201    -0.075
``u_corr/u_replica0.u_macro/A_CLK``         256x64  2.141    1.044  3.186    +0.277  0.943    0.397  1.340    +0.064
``u_corr/u_replica1.u_macro/A_CLK``         256x64  2.038    1.044  3.082    +0.174  0.896    0.397  1.292    +0.016
``u_corr/u_replica2.u_macro/A_CLK``         256x64  1.946    1.044  2.990    +0.082  0.842    0.397  1.239    -0.038
``u_corr/u_replica3.u_macro/A_CLK``         256x64  1.844    1.044  2.889    -0.019  0.783    0.397  1.180    -0.097
``u_sequencer.u_filter_ram.u_macro/A_CLK``  256x32  1.884    0.905  2.789    -0.119  0.839    0.344  1.184    -0.093
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======

=========================================  ==========  ==========
Reference and targets (ns)                 slow        fast
=========================================  ==========  ==========
``clk``, the CLK pad's input               0.000       0.000
``u_pad_clk/p2c`` (sg13g2_IOPadIn output)  0.125       0.051
flop arrival, minimum                      2.794       1.226
flop arrival, mean                         2.908       1.277
flop arrival, maximum                      3.014       1.336
insertion (limit 3.500)                    3.014 PASS  1.336 PASS
skew, SRAMs counted with L (limit 0.600)   0.445 PASS  0.197 PASS
=========================================  ==========  ==========

.. END OF SRAM CLOCK TABLE 1.1.1

.. SRAM CLOCK TABLE 2.0.1

Arrivals of core_clk count from the CLK pad's input (the ``clk`` port) with nominal delays,
on sign-off's routed netlists and parasitics of both levels. L is the SRAM's internal clock
latency, counted is the arrival plus L, and the offset is counted less the mean flop arrival.

Written by ``make handoff`` of release 2.0.1 at commit 1976c88385d8342d1ef0fe76c4e561a65e3593b2
from the clock check on sign-off's netlists and parasitics (sign-off 1.6d, verdict PASS, top GDS
sha256 c5a03595899b0d79).

==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
SRAM clock pin                                      slow (ns)                        fast (ns)
--------------------------------------------------  -------------------------------  -------------------------------
Pin                                         Macro   arrival  L      counted  offset  arrival  L      counted  offset
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======
``u_attitude.u_ram_a.u_macro/A_CLK``        256x48  1.746    1.076  2.822    -0.012  0.788    0.407  1.195    -0.048
``u_attitude.u_ram_b.u_macro/A_CLK``        256x48  1.721    1.076  2.797    -0.037  0.776    0.407  1.183    -0.060
``u_corr/u_history0.u_macro/A_CLK``         256x32  2.115    0.905  3.021    +0.186  0.914    0.344  1.258    +0.015
``u_corr/u_history1.u_macro/A_CLK``         256x32  2.117    0.905  3.022    +0.188  0.912    0.344  1.256    +0.013
``u_corr/u_history2.u_macro/A_CLK``         256x32  1.952    0.905  2.857    +0.023  0.835    0.344  1.180    -0.063
``u_corr/u_history3.u_macro/A_CLK``         256x32  1.966    0.905  2.871    +0.037  0.843    0.344  1.188    -0.055
``u_corr/u_replica0.u_macro/A_CLK``         256x64  2.064    1.044  3.108    +0.274  0.900    0.397  1.297    +0.054
``u_corr/u_replica1.u_macro/A_CLK``         256x64  1.823    1.044  2.867    +0.033  0.775    0.397  1.172    -0.071
``u_corr/u_replica2.u_macro/A_CLK``         256x64  1.675    1.044  2.720    -0.114  0.708    0.397  1.105    -0.138
``u_corr/u_replica3.u_macro/A_CLK``         256x64  1.976    1.044  3.021    +0.186  0.879    0.397  1.276    +0.033
``u_sequencer.u_filter_ram.u_macro/A_CLK``  256x32  1.838    0.905  2.744    -0.091  0.835    0.344  1.180    -0.063
==========================================  ======  =======  =====  =======  ======  =======  =====  =======  ======

=========================================  ==========  ==========
Reference and targets (ns)                 slow        fast
=========================================  ==========  ==========
``clk``, the CLK pad's input               0.000       0.000
``u_pad_clk/p2c`` (sg13g2_IOPadIn output)  0.125       0.051
flop arrival, minimum                      2.737       1.174
flop arrival, mean                         2.834       1.243
flop arrival, maximum                      2.955       1.315
insertion (limit 3.500)                    2.955 PASS  1.315 PASS
skew, SRAMs counted with L (limit 0.600)   0.388 PASS  0.210 PASS
=========================================  ==========  ==========

.. END OF SRAM CLOCK TABLE 2.0.1
