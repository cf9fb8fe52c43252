Pad exit-length markers at the bond pads
========================================

Settings: the top's final GDS (``build/gayal/final/gayal.gds``) and the BEOL report of the top's
sign-off DRC (``build/signoff/gayal/drc/back.lyrdb``); test layouts written by
``tests/cases/pads/bond_pad.py`` from the platform's ``sg13g2_io.gds`` and ``bondpad_70x70.gds``,
the same files that the flow streams. No flow stage was run again.

Sign-off's DRC leaves 854 markers out of the top's count::

    not counted: 854 markers inside black boxes, where a bond pad meets its I/O cell
    (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

All of them are in the BEOL report, which runs the kit's main deck flat with ``no_feol=true`` and
``no_recommended=false``. Pad.fR is a recommended rule of the pad table (6.9, minimum metal exit
length 7 um): on each metal it takes the shapes that touch a pad opening (Passiv, dfpad and
TopMetal2), keeps what lies outside dfpad, and marks where that metal does not reach 7 um in from
the dfpad edge. With ``no_recommended=true`` the deck does not run it.

Markers by pad cell
-------------------

Every marker falls inside a pad cell, within x 5 to 75 um and y 3 to 7 um of the cell's own
frame (y = 0 is the cell's outer edge). Each cell type gives the same markers at every pad, on
every side:

===================  ====  =========  ===  ===  ===  ===  ===  ===  =====
Pad cell             Pads  Per pad    M2   M3   M4   M5   TM1  TM2  Total
===================  ====  =========  ===  ===  ===  ===  ===  ===  =====
sg13g2_IOPadIn       22    8          66   22   22   22   22   22   176
sg13g2_IOPadOut4mA   4     8          12   4    4    4    4    4    32
sg13g2_IOPadOut16mA  14    11         84   14   14   14   14   14   154
sg13g2_IOPadVdd      8     32         192  8    8    8    8    32   256
sg13g2_IOPadVss      8     9          32   8    8    8    8    8    72
sg13g2_IOPadIOVdd    4     32         96   4    4    4    4    16   128
sg13g2_IOPadIOVss    4     9          16   4    4    4    4    4    36
all                  64               498  64   64   64   64   100  854
===================  ====  =========  ===  ===  ===  ===  ===  ===  =====

By side the totals are 178 (south), 203 (east), 233 (north) and 240 (west), which differ only by
the mix of cell types. The corner cells hold none.

Bond pad placement
------------------

The kit's pad cells have their ``pad`` pin at (5, 0) to (75, 3) um on Metal2 to TopMetal2, in the
LEF and in the GDS pin shapes, and no Passiv or dfpad of their own. ``bondpad_70x70`` is a 70 um
square on Metal2 to TopMetal2 with dfpad over the whole square, a Passiv opening of 65.7 um inset
by 2.14 um, and via stacks. No bond pad is documented with the I/O library, but the kit's own
LibreLane configuration for ``sg13g2_io`` places ``bondpad_70x70`` on every ``sg13g2_IOPad*`` at
offset (5.0, -70.0), unrotated in the pad's frame, and the platform's ``pad.tcl`` does the same.
``flow/gayal/pads.tcl`` gives ``place_bondpad`` the offset (``bondpad_shift``, -``bondpad_size``),
also (5, -70).

Measured in the final GDS, every one of the 64 bond pads sits at (5, -70) to (75, 0) in its pad
cell's frame with no rotation of its own, so its inner edge meets the pin's outer edge over the
full 70 um without overlap:

=====  ===================  ===========================  ==========================  =================
Side   Pad                  Pad cell (DEF)               Bond pad (um)               In the cell frame
=====  ===================  ===========================  ==========================  =================
south  ``u_pad_clk``        N at (348, 140)              (353, 70; 423, 140)         (5, -70; 75, 0)
south  ``u_pad_vdd0``       N at (564, 140)              (569, 70; 639, 140)         (5, -70; 75, 0)
east   ``u_pad_iovss1``     W at (2089, 1752)            (2269, 1757; 2339, 1827)    (5, -70; 75, 0)
east   ``u_pad_vdd2``       W at (2089, 1860)            (2269, 1865; 2339, 1935)    (5, -70; 75, 0)
north  ``u_pad_iovdd2``     FS at (1752, 2089)           (1757, 2269; 1827, 2339)    (5, -70; 75, 0)
north  ``u_pad_vdd3``       FS at (1860, 2089)           (1865, 2269; 1935, 2339)    (5, -70; 75, 0)
west   ``u_pad_adc_data1``  FW at (140, 1752)            (70, 1757; 140, 1827)       (5, -70; 75, 0)
west   ``u_pad_adc_data2``  FW at (140, 1860)            (70, 1865; 140, 1935)       (5, -70; 75, 0)
=====  ===================  ===========================  ==========================  =================

The corner cells are 180.62 um squares that reach from 140 to 320.62 um in from both die edges
at each corner, and the nearest bond pad along each side starts 32.38 um beyond them.

At the junction, in the cell's frame, Metal3 to TopMetal1 of bond pad and pin merge into one
shape ending at y = 3, and the cell's next shape on those layers is its supply bus from y = 7
(from 6.09 or 6.175 on Metal3 of the output and supply pads). On TopMetal2 the bus starts at 8.5.
On Metal2 the pad reaches the cell's circuit through straps 0.6 to 1.3 um wide, and the supply
pads also through a slotted TopMetal2 tab. The rule therefore finds 3 um of exit metal across
most of the 70 um edge, whatever bond pad abuts the pin.

Experiment
----------

Each test layout holds one pad cell and one bond pad under a top cell ``pad_test``, and was run
through the kit's deck with sign-off's options for the BEOL report. "kit" places the bond pad at
the kit's offset, "flow" copies a pad and its bond pad from the final GDS with their placement,
shifted to the origin.

=========================================  ===  ===  ===  ===  ===  ===  ==========================
Case                                       M2   M3   M4   M5   TM1  TM2  Other markers
=========================================  ===  ===  ===  ===  ===  ===  ==========================
kit, ``sg13g2_IOPadIn``                    3    1    1    1    1    1    none
kit, ``sg13g2_IOPadOut4mA``                3    1    1    1    1    1    none
kit, ``sg13g2_IOPadOut16mA``               6    1    1    1    1    1    none
kit, ``sg13g2_IOPadVdd``                   24   1    1    1    1    4    none
kit, ``sg13g2_IOPadVss``                   4    1    1    1    1    1    none
kit, ``sg13g2_IOPadIOVdd``                 24   1    1    1    1    4    none
kit, ``sg13g2_IOPadIOVss``                 4    1    1    1    1    1    none
flow, south ``u_pad_clk`` (In)             3    1    1    1    1    1    none
flow, east ``u_pad_rx_data0`` (In)         3    1    1    1    1    1    none
flow, north ``u_pad_tx_data0`` (Out16mA)   6    1    1    1    1    1    none
flow, west ``u_pad_adc_data0`` (In)        3    1    1    1    1    1    none
kit, In, ``no_recommended=true``           0    0    0    0    0    0    none
In, bond pad 1 um outboard (5, -71)        0    0    0    0    0    0    TM1.b, TM2.b, TM2.bR
In, bond pad 4 um into the cell (5, -66)   1    0    0    0    0    0    347 via markers
=========================================  ===  ===  ===  ===  ===  ===  ==========================

The per-pad counts of the kit's placement times the pads of each type give the chip's 854
markers exactly, rule by rule, and the flow's placement on every side gives the same counts. The
markers are therefore the kit's pad cells' own, with the bond pad where the kit puts it, and
``flow/gayal/pads.tcl`` stays as it is. No offset removes them in a usable way: 1 um outboard the
bond pad no longer touches the pin, which opens the pad and breaks TopMetal1 and TopMetal2
spacing, and 4 um into the cell its via stacks collide with the cell's (V2.a 93, V2.b 157, V3.b
33, V4.a 25, V4.b 12, TV1.b 27). From about 6 um in, the bond pad would short the pad to the
supply bus. The wrapper that sign-off ran around the deck (``drc/tiled.drc`` in its output) gave
the same 8 markers on the first case.

Commands::

    python3 tests/cases/pads/bond_pad.py measure build/gayal/final/gayal.gds \
        --report build/signoff/gayal/drc/back.lyrdb
    python3 tests/cases/pads/bond_pad.py cell kit_In.gds --cell sg13g2_IOPadIn
    python3 tests/cases/pads/bond_pad.py cell gap1_In.gds --dy -71
    python3 tests/cases/pads/bond_pad.py cell over4_In.gds --dy -66
    python3 tests/cases/pads/bond_pad.py copy build/gayal/final/gayal.gds 388 230 flow_S.gds
    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc \
        -rd input=kit_In.gds -rd report=kit_In.lyrdb -rd topcell=pad_test -rd top_cell=pad_test \
        -rd thr=2 -rd threads=2 -rd run_mode=flat -rd no_recommended=false -rd no_feol=true \
        -rd log=kit_In.log
    python3 tests/cases/pads/bond_pad.py count kit_In.lyrdb

The other cell types use ``--cell``, the east, north and west copies the points (2180, 600),
(710, 2180) and (230, 1680). Each deck run took about 6 s.

Not checked: the FEOL, density and extra decks on the test layouts (the markers come from the
BEOL report alone); the deck on the current final GDS, which was streamed again after the sign-off
run whose report is read here (the pad placement is the same, and every marker of that report maps
onto the same box of its pad cell in the current GDS); the kit's bond pad PCell in place of the
platform's cell; and the assembly rules of the package for the opening and pitch.
The 567 other markers of the BEOL and extra reports lie inside ``corr``'s outline and are outside
this record.
