========================
Ettringite-MME floorplan
========================

The engine is a rectangle of about 425 um by 680 um, 1.6 tall to 1 wide. Four
rows of mirrored tile pairs stand on either side of a vertical spine, which
holds the ports in a band along the north edge, a block of 16 activation
SRAMs in its middle and the sequencer at its south end. All sizes in this
document are an estimate from the data flow and the macro abstracts of the
kit, and will be replaced by the figures of the first synthesis and placement.

1. Outline
==========

The figure shows the engine from above, with the north edge at the top.

::

                  north edge: all ports
    +----------+-----------------------------+----------+
    | u_tile_0 | port registers, APB,        | u_tile_1 |   row 0
    |   MY     | regroup, scatter, weight    |   R0     |
    |          | distributor, row 0 station  |          |
    +----------+-----------------------------+----------+
    | u_tile_2 | bank block, 4 x 4 macros:   | u_tile_3 |   row 1
    |   MY     | bank 0 in the north half,   |   R0     |
    +----------+ bank 1 in the south half,   +----------+
    | u_tile_4 | S1, S2 and the row 1 and    | u_tile_5 |   row 2
    |   MY     | row 2 stations in the       |   R0     |
    |          | centre channel              |          |
    +----------+-----------------------------+----------+
    | u_tile_6 | sequencer, row 3 station    | u_tile_7 |   row 3
    |   MY     |                             |   R0     |
    +----------+-----------------------------+----------+

The main sizes are derived in the table below.

=====================  ===========  ======================================================
Item                   Estimate     Derivation
=====================  ===========  ======================================================
Tile                   115 x 162    section 2.1
Outline height         680 um       4 rows of 162 um and 3 channels of 10 um give 678 um
Spine width            185 um       section 3.1
Outline width          425 um       2 x 115 + 185, with a 5 um channel on either side
Aspect ratio           1.6          680 / 425
=====================  ===========  ======================================================

Channels between tiles and between tiles and spine are at most 10 um wide.
Positions below are given from the south-west corner of the outline, with *x*
to the east and *y* to the north. The tile rows span *y* = 517 to 679
(row 0), 345 to 507 (row 1), 173 to 335 (row 2) and 1 to 163 (row 3). The
west tiles span *x* = 0 to 115, the spine 120 to 305 and the east tiles 310
to 425.

2. Tile
=======

2.1 Size
--------

The tile holds about 36,000 cells, about 5,000 um2 after scan, hold buffers
and repair. Its ten macros take 5,618 um2 (eight 256x32 macros of 8.36 x 42 um
and two 256x128 macros of 16.72 x 84 um). At 62% utilization this gives a core
of about 17,100 um2, or 17,500 um2 with macro halos, which fits an outline of
115 um by 162 um.

2.2 Arrangement
---------------

The tile is designed in R0, with its spine-facing edge on the west. In this
orientation the tile contains, from west to east:

* a strip of about 8 um along the pins, which holds the pin registers (S4 and
  the output registers),
* the two code buffers side by side in the middle of the height, facing each
  other across a channel of about 8 um that holds the load and code word
  registers,
* four lane columns of about 16 um, each with its codebook pair stacked
  beside its logic and facing it.

The tile keeps the same data flow in both orientations, since the west tiles
are the same layout mirrored. The hop from S4 to the farthest lane operand
register is then up to about 190 um.

2.3 Pins
--------

All tile pins are on the spine-facing edge, on M4 and M6. From north to south
the pins are ordered ``scan_in``, ``load_``, ``bcast_``, ``result_`` and
``scan_out``. The clock pin is at the middle of the edge, within the
``bcast_`` group, with ``rst_n`` and ``scan_en`` beside it. Mirroring about
the vertical axis keeps this order, so the pins of all tiles face the same
row station taps.

3. Spine
========

3.1 Columns
-----------

The bank block is four columns of four 256x256 macros (33.25 x 84 um each),
about 352 um tall with halos. The outer two columns face the inner two across
two pin channels, and the inner two stand back to back on either side of the
centre channel. The columns of the spine are listed from west to east below.

==========================  ==========  ==================  ================
Column                      Width (um)  *x* (um)            Macro placement
==========================  ==========  ==================  ================
West strip                  8           120 to 128
Outer west macro column     33.25       128 to 161.25       MY, pins east
West pin channel            8           161.25 to 169.25
Inner west macro column     33.25       169.25 to 202.5     R0, pins west
Centre channel              20          202.5 to 222.5
Inner east macro column     33.25       222.5 to 255.75     MY, pins east
East pin channel            8           255.75 to 263.75
Outer east macro column     33.25       263.75 to 297       R0, pins west
East strip                  8           297 to 305
==========================  ==========  ==================  ================

The strips along the tiles hold the taps and repeaters toward the tile pins.
The pin channels hold the lane selection of the bank reads and the buffers of
the write bus. The centre channel holds the broadcast stations, the row and
trunk stations of the load and result buses, the write and address registers
of the banks, which serve both pin channels, and the vertical trunks.

3.2 Bands
---------

The spine is divided into three bands, listed below.

==============  ==============  =========================================================
Band            *y* (um)        Contents
==============  ==============  =========================================================
North band      516 to 680      port registers, APB registers, regroup and its two list
                                SRAMs, scatter and its two staging SRAMs, weight
                                distributor, result collection, row 0 station
Bank block      164 to 516      bank 0 in the north two macro rows (340 to 516), bank 1
                                in the south two (164 to 340), stations in the centre
                                channel
South band      0 to 164        sequencer, row 3 station
==============  ==============  =========================================================

Each bank lies within two macro rows of S1, so both banks reach the broadcast
head over the same distance.

3.3 Stations
------------

The broadcast stations and their estimated positions are listed below. The
broadcast stations of rows 0 to 3 sit on the centre lines of their rows
(*y* = 598, 426, 254 and 82).

========================  ======  =============  ===================  ====================
Station                   Copies  *x* (um)       *y* (um)             Hop after it
========================  ======  =============  ===================  ====================
S1 broadcast head         1       212.5          340                  172 um to each S2
S2 trunk station          2       212.5          512 and 168          86 um to each S3
S3 row station            4       212.5          598, 426, 254, 82    97.5 um to the pins
========================  ======  =============  ===================  ====================

The load and result stations of rows 0 and 3 share their row's line. Those
of rows 1 and 2 stand beside the pin groups they serve, since a tile's load
pins lie 102 to 159 um and its result pins 4 to 37 um above its south
edge, away from the row's centre line at 81 um. The row 1 load pins face
the block's north edge and the row 2 result pins its south edge, so those
two stations join the trunk stations on the gap lines. The row 2 load and
row 1 result stations stand in the centre channel on the middle of their
pin group (*y* = 303.5 and 364.9 um), clear of the broadcast boxes.

Placement holds the registers of each station line to a box. Inside the
bank block a box spans the centre channel (17.8 um between the macro
halos). The trunk lines and the row 0 and row 3 lines lie at or beyond the
north and south edges of the block, and their boxes are 54 um wide and stand
just outside it, so the trunk stations sit north of the gap line at
*y* = 512 and south of the one at *y* = 168. A box is as tall as its
registers need at a density of 0.3, and at least 8.64 um. The lines and
their boxes are listed below, from north to south.

=============  ===============================================  =====  ==============
Line           Registers held                                   Cells  Box (um)
=============  ===============================================  =====  ==============
row_0          S3 of row 0 (broadcast, load, result)            417    54.00 x 9.72
gap_0_1        S2 of trunk 0 (broadcast, load, result),         1,028  54.00 x 23.22
               result head, load station of row 1
row_1          S3 broadcast station of row 1                    80     17.84 x 8.64
pins_1_result  S3 result station of row 1                       68     17.84 x 8.64
head           S1 broadcast head                                80     17.84 x 8.64
pins_2_load    S3 load station of row 2                         268    17.84 x 18.36
row_2          S3 broadcast station of row 2                    80     17.84 x 8.64
gap_2_3        S2 of trunk 1 (broadcast, load, result),         554    54.00 x 12.96
               result station of row 2
row_3          S3 of row 3 (broadcast, load, result)            416    54.00 x 9.72
=============  ===============================================  =====  ==============

The centre channel is the only room inside the block for the repeaters of
the vertical buses (the weight trunk to trunk 1, the activation feed and
the result returns). In trials that held the row 1 and row 2 load and
result stations and the bank write registers on the row lines, the
repeaters piled up at the boxes' edges and the ECO's reroute left 24 to 434
violations there, and with all four stations in the channel beside their
pins the ECO did not converge (record "Row station boxes", section 2). The
bank write registers are placed freely (Ettringite-MME bus plan, section
7). A soft blockage 3 um wide keeps global placement off the clock trunk's
line down the middle of the channel, where the trunk's stages stand.

3.4 Ports
---------

The engine pins are on M5 along the 185 um of the north edge that belongs to
the spine. The 1,078 signal pins use about one track in three of M5
(48 nm pitch). They are grouped by interface, and each group faces the block
of the north band that registers it.

The stream ports (``route_``, ``gather_``, ``act_``, ``weight_`` and
``result_``) are registered beside their pins. Every register that takes a
stream input on D, straight or through one cell (the input mux of a skid
buffer), or drives a stream output through at most a buffer or an
inverter, is held to a box of the port band: the spine's width is cut into
boxes 10.8 um wide, and a register goes to the box above which its pin
stands, data pins taking precedence over valid and ready. The depth of the
band follows from the fullest box and a density of 0.4, which leaves room
for the port buffers and the hold buffers of the port paths. It is derived
in the table below.

==============================  ===========  ==========================================
Item                            Value        Derivation
==============================  ===========  ==========================================
Port registers                  907          floorplan log of the engine layout
Fullest box                     74 flops     ``weight_`` pins, 0.146 um apart
Area of the fullest box         27.0 um2     scan flops of 1.35 x 0.27 um
Band depth                      6.48 um      27.0 / (10.8 x 0.4) = 6.25 um, in pairs of rows
Register to pin, at most        about 17 um  6.5 um deep and 10.8 um along the edge
==============================  ===========  ==========================================

Eighteen stream ports have no port register: the reserved bits of
``route_data`` and ``gather_data``, which are unread or constant,
``route_ready``, which logic drives, and ``route_valid``, ``gather_ready``
and ``result_ready``, which reach their registers through more than one
cell.

A port register that stood far from its pin (188 um at the ``act_data``
port) left its port path too little setup slack for the hold repair that
the NoC coupling bound asks for.

4. Macros
=========

Each macro has its pins on M4 along one edge, which is the west edge in R0.
A macro is placed in R0 or MY only, and the orientation is chosen so that its
pin edge faces the logic that it serves. The macro sizes from the abstracts of
the kit are listed below.

==================  ==============  ======================
Macro               Size (um)       Used in
==================  ==============  ======================
fakeram7_256x256    33.25 x 84.0    activation banks
fakeram7_256x32     8.36 x 42.0     lists, codebooks
fakeram7_64x256     33.25 x 46.8    scatter staging
fakeram_256x128     16.72 x 84.0    code buffers
==================  ==============  ======================

5. Layers
=========

The routing layers are assigned as follows.

=====  ==========  ==========  ==========================================================
Layer  Direction   Pitch (nm)  Use
=====  ==========  ==========  ==========================================================
M1     vertical    36          cells, supply rails
M2     horizontal  36          cells, supply rails
M3     vertical    36          local routing
M4     horizontal  48          local routing, row taps, tile pins, macro pins
M5     vertical    48          long vertical runs in the spine, engine pins, tile straps
M6     horizontal  64          row taps, tile pins, tile supply straps and pins
M7     vertical    64          spine only, long vertical runs on the engine tracks
M8     horizontal  80          power
M9     vertical    80          power, engine supply pins
=====  ==========  ==========  ==========================================================

Tiles route on M1 to M6 and keep nothing above M6. The spine routes on M1 to
M7. Every third M7 track across the whole engine belongs to the NoC of the
chip, counted from the first M7 track at the west edge of the engine (tracks
0, 3, 6 and so on). These tracks stay empty in the layout and open in the
abstract, which leaves the engine two tracks in three, about 1,930 tracks over
the width of the spine. Clock nets are kept off M7.

6. Power grid
=============

The tile grid consists of M1 and M2 rails with M5 and M6 straps, and the
supply pins of the tile are its M6 straps. The engine grid adds M8 and M9
straps over the whole outline and reaches the M6 straps of the tiles through
M7. M7 carries no wide strap, because two thirds of its tracks belong to the
engine and the rest to the NoC. Power crosses M7 only in straps one track
wide on engine tracks: a VSS and VDD pair on the two engine tracks of every
third three-track group (0.576 um), across the whole outline. Each tile draws
about 121 mA through these thin straps, so their runs from an M8 strap to a
tile strap must stay short; at a 5.76 um pitch they held most of a 5% drop.
M8 straps are 1.8 um wide on a 6.0 um pitch and M9 straps 1.8 um wide on a
10.8 um pitch, below the 2 um maximum width of the rules. The spine's own
straps stop 0.6 um from each tile's sides, which keeps the M6-M7 vias of the
close M7 straps away from the tile's edge pins.

The static IR analysis is fed at points on M9 at a bump pitch, not over each
strap. The limit of 3% per rail is shared out as 2% for the engine, measured
to the tile pins, and 1% inside the tile. The analysis uses the SRAM powers of
the requirements: 4 mW for a 256x256 macro, 2.5 mW for a 256x128 macro and
1.5 mW for a 256x32 or 64x256 macro, which add up to 70 mW in the spine and
17 mW in each tile. The strap widths and pitches are set in the power grid
stage and are judged by that analysis.
