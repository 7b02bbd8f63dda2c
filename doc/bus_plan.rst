=======================
Ettringite-MME bus plan
=======================

The top-level buses of the engine run in the spine, between the port band
along the north edge, the bank block in the middle, the sequencer at the
south end and the row taps toward the tiles. Each bus is cut by station
registers into segments of a wire, repeaters and little or no logic, so that
every clocked segment closes within one ``clk`` cycle. Long vertical runs use
M7 and M5 over the whole width of the spine, also above the bank macros,
whose obstructions end at M4. Row taps use M4 and M6, and M6 alone where they
cross a macro.

All positions and lengths below are estimates from the floorplan
(Ettringite-MME floorplan, sections 1 and 3). Positions are given from the
south-west corner of the outline, with *x* to the east and *y* to the north.
The figures of the routed engine, measured by the bus plan check, are
given in section 7.

1. Buses
========

The buses of the engine are listed below, with the number of stations on
the way from source to destination.

===================  ===========  ======================  ========================  ================================
Bus                  Width        From                    To                        Stations
===================  ===========  ======================  ========================  ================================
Broadcast            79           bank block, sequencer   ``bcast_`` pins of all    S1, 2 x S2, 4 x S3
                                                          tiles
Weight trunk         269          ``weight_`` port        ``load_`` pins of all     distributor, 2 trunk stations,
                                                          tiles                     4 row stations
Result buses         8 x 35       ``result_`` pins of     scatter, sequencer        4 row stations, 2 trunk
                                  all tiles                                         stations, result head
Activation write     259, 290     ``act_`` port           16 bank macros            port register, write and
                                                                                    address registers
North ports          1,078 pins   north edge              north band, sequencer     port registers at the pins
Sequencer links      about 200    sequencer               north band, bank block    registers at both ends
Core reset to tiles  1            reset control           ``rst_n`` pins of all     S1, S2, S3
                                                          tiles
Scan enable          1            ``scan_en`` pin         spine, all tiles          none, buffer tree
Tile scan chains     64           ``scan_in`` pins        tiles, ``scan_out`` pins  none
===================  ===========  ======================  ========================  ================================

The broadcast carries 64 bits of activations, the 10-bit step index, two
half selects, two release flags and ``bcast_valid``. The weight trunk carries
256 bits of data, an 8-bit word address, a 2-bit row, the kind, the half and
a valid bit. Each result bus carries ``result_valid``, 32 bits of data and the
two release reports of one tile.

2. Stations and places
======================

The registers that bound the segments, and their places, are listed below.
Stations of the same rank share a place, so each row line and each trunk
line in the centre channel holds one station of each bus that reaches it.
The load and result stations of rows 1 and 2 are the exception: they stand
beside the tile pins they serve, which lie away from the row's centre line
(Ettringite-MME floorplan, section 3.3).

=============================================  ======  ==============  ===================================
Registers                                      Copies  *x* (um)        *y* (um)
=============================================  ======  ==============  ===================================
Port registers of the five streams             5       at their pins   about 675
Weight distributor output                      1       212.5           about 530
Result head station                            1       212.5           about 525
Scatter capture register                       1       about 250       about 545
Reset control (``core_rst``, ``tile_rst_n``)   1       about 150       about 600
S1, bank write, address and select registers   1       212.5           340
S2, trunk load and trunk result stations       2       212.5           512 and 168
S3, load and result stations, rows 0 and 3     2       212.5           598 and 82
S3, row 1 load station                         1       212.5           about 530 (gap 0-1 box)
S3, row 1 result station                       1       212.5           365
S3, row 2 load station                         1       212.5           303.5
S3, row 2 result station                       1       212.5           about 155 (gap 2-3 box)
Sequencer issue register and request slice     1       212.5           about 150
Tile pin registers (S4 and outputs)            8       tile pin strip  row line, within the pin group
=============================================  ======  ==============  ===================================

Placement holds every station of the table to a box on its line
(Ettringite-MME floorplan, section 3.3). The bank write, address and
enable registers, planned beside S1, are placed freely (section 7). Lines inside the bank block get a box across the
centre channel. The trunk and row 0 and row 3 lines, at or beyond the edges
of the block, get a wider box just outside it, so the trunk stations stand
about 7 um north of *y* = 512 and about 6 um south of *y* = 168. The port
registers are held to the port band along the north edge (section 3.5). The
check compares where the registers were placed with this table. Trunk station 0 of the weight trunk and of the result buses
serves rows 0 and 1, and trunk station 1 serves rows 2 and 3. Each row
station serves the west and the east tile of its row.

3. Segments
===========

A segment is named by its bus and number. Its length is the Manhattan length
from the driving register to the farthest receiving pin. The expected
repeaters follow the rule of section 5 and are counted per bit of the
segment.

3.1 Broadcast
-------------

The broadcast segments are listed below. Each row tap feeds the two tiles of
its row, west and east.

====  =====================================  ============================  =====  ===========  =======  ==========
ID    From                                   To                            Bits   Length (um)  Layers   Repeaters
====  =====================================  ============================  =====  ===========  =======  ==========
B1    bank macros, lane select in the pin    S1                            64     about 225    M4, M5   1
      channels
B2    sequencer issue register               S1 and bank read registers    21     about 190    M5       0
B3    S1                                     S2, two branches              80     172          M5       0
B4    S2                                     S3, two branches each         80     86           M5       0
B5    S3                                     tile ``bcast_`` pins          80     up to 170    M4, M6   0 or 1
====  =====================================  ============================  =====  ===========  =======  ==========

B1 starts at the SRAM clock and carries the 240 ps access, so it is the
tightest segment of the plan (section 5). Token A comes from the west pin
channel and token B from the east one, since even bank slots stand west. B3
to B5 also carry ``tile_rst_n``, which is counted in their 80 bits. The hop
from S4 to the lane operand register S5 lies inside the tile and is not part
of this plan.

3.2 Weight trunk
----------------

The weight trunk segments are listed below. The distributor drives both
trunk stations in the same cycle, and each row station drives 128 data bits
and 11 control bits to each of its two tiles.

====  =====================================  ============================  =====  ===========  =======  ==========
ID    From                                   To                            Bits   Length (um)  Layers   Repeaters
====  =====================================  ============================  =====  ===========  =======  ==========
L1    weight port register                   distributor                   274    about 170    M5       1
L2    distributor                            trunk load station 0          269    about 20     M5       0
L3    distributor                            trunk load station 1          269    about 362    M7       1
L4    trunk load station                     row load stations             269    86           M5       0
L5    row load station                       tile ``load_`` pins           139    up to 170    M4, M6   0 or 1
====  =====================================  ============================  =====  ===========  =======  ==========

3.3 Result buses
----------------

The result segments are listed below. Every tile passes three stations on
the way back, so the eight results of a cycle reach the scatter in the same
cycle. After the head station the eight release reports of each kind are
combined into one bit for the sequencer.

====  =====================================  ============================  =====  ===========  =======  ==========
ID    From                                   To                            Bits   Length (um)  Layers   Repeaters
====  =====================================  ============================  =====  ===========  =======  ==========
R1    tile output registers                  row result station            35     up to 170    M4, M6   0 or 1
R2    row result station                     trunk result station          70     86           M5       0
R3    trunk result station 0                 result head station           140    about 15     M5       0
R4    trunk result station 1                 result head station           140    about 357    M7       1
R5    result head station                    scatter capture register      264    about 60     M4, M5   0
R6    result head station                    sequencer                     2      about 375    M7       1
====  =====================================  ============================  =====  ===========  =======  ==========

3.4 Activation write bus
------------------------

The activation write segments are listed below. The write register and the
address and enable registers stand beside S1, and each bit of write data
branches west and east into the two pin channels and then north and south
along them to 16 macro pins.

====  =====================================  ============================  =====  ===========  =======  ==========
ID    From                                   To                            Bits   Length (um)  Layers   Repeaters
====  =====================================  ============================  =====  ===========  =======  ==========
A1    ``act_`` port register                 bank write register           259    about 365    M7       1
A2    write and address registers            macro pins, both pin          290    about 225    M5, M4   2 to 4
                                             channels
====  =====================================  ============================  =====  ===========  =======  ==========

The 290 bits of A2 are 256 bits of write data, an 8-bit address and a write
enable for each bank, and one enable for each macro. A data bit has two
branches with a repeater each way along its pin channel (4), and an address
or write enable bit reaches one bank only (2). The macro inputs have a flat
hold time of 50 ps, so A2 can also need hold buffers at the fast corner,
which are counted with the repeaters.

3.5 North ports
---------------

Each stream port is registered next to its pins, within the path of about
420 ps that the port budget leaves inside the engine (Ettringite-MME
specification, section 7.1). The port groups, the span of their pins along
the north edge and the segment behind their port register are listed below.

===========  =====  ===================  ==========================  ===========  ==========
Port group   Pins   Pin span *x* (um)    Register behind the port    Length (um)  Segment
===========  =====  ===================  ==========================  ===========  ==========
``apb_``     83     about 128 to 143     APB registers               about 60
``route_``   67     about 143 to 155     regroup record check        about 100
``gather_``  34     about 155 to 161     sequencer request slice     about 580    Q4
``act_``     260    about 161 to 208     bank write register         about 365    A1
``weight_``  275    about 217 to 257     distributor                 about 170    L1
``result_``  282    about 257 to 298     scatter output register     about 100
===========  =====  ===================  ==========================  ===========  ==========

A transfer register beside the gather port marks each request as it
transfers, with its kind, expert and block. The distributor queues the
weight requests and the bank fill logic counts the owed token rows from it
(Ettringite-MME interface, section 4.2). Its segment is listed below.

====  ==========================  ============================  =====  ===========  =======  ==========
ID    From                        To                            Bits   Length (um)  Layers   Repeaters
====  ==========================  ============================  =====  ===========  =======  ==========
G1    gather transfer register    distributor request queue     16     about 100    M5       0
G1    gather transfer register    bank fill logic beside S1     1      about 380    M7       1
====  ==========================  ============================  =====  ===========  =======  ==========

The scan ports of the west tiles stand at the west end of the pin row, those
of the east tiles at the east end, and ``clk``, ``rst_n``, ``scan_en`` and
the spine chains in the middle.

3.6 Sequencer links
-------------------

The sequencer stands in the south band, so its links to the north band cross
the bank block. They are listed below, with the bits in each direction.

====  ===========================  ==========  ==========  ===========================  ===========  =======  ==========
ID    Link                         North bits  South bits  Far end                      Length (um)  Layers   Repeaters
====  ===========================  ==========  ==========  ===========================  ===========  =======  ==========
Q1    sorted entries               1           42          regroup                      about 420    M7       2
Q2    row metadata and room        66          1           scatter                      about 440    M7       2
Q3    weight load reports          0           3           distributor                  about 380    M7       1
Q4    gather requests              27          1           gather port register         about 580    M7       2
Q5    batch tracker                24          1           batch tracker                about 570    M7       2
Q6    fill control                 12          4           bank fill logic beside S1    about 190    M5       0
====  ===========================  ==========  ==========  ===========================  ===========  =======  ==========

3.7 Core reset, scan enable and scan chains
-------------------------------------------

The remaining nets are listed below. ``tile_rst_n`` joins the broadcast at
S1 and follows it to the tiles (B3 to B5). ``scan_en`` is fixed in each mode
(low in ``func``, high in ``shift``), so its tree is held to slew and
capacitance limits only. The tile chains are timed in ``shift`` at 200 MHz
and need repeaters only for slew.

====  =====================================  ============================  =====  ===========  =======  =============
ID    From                                   To                            Bits   Length (um)  Layers   Repeaters
====  =====================================  ============================  =====  ===========  =======  =============
T1    reset control                          S1                            1      about 320    M7       1
T2    reset control (``core_rst``)           spine registers               1      up to 650    M7, M5   buffer tree
E1    ``scan_en`` pin                        spine scan cells, tile pins   1      about 700    M7, M6   buffer tree
C1    scan pins at the ends of the pin row   tile ``scan_`` pins           64     up to 610    M7, M6   2 or 3
====  =====================================  ============================  =====  ===========  =======  =============

The tile chains run down the west and east strips, 32 wires in each, and
enter the tiles at the middle of their spine-facing edge. The spine chains
are stitched by location inside the spine and form no bus.

4. Layers and tracks
====================

The vertical demand is highest between S2 and the row 1 line
(*y* about 470 um). The feeds of rows 2 and 3 from the north band, their
returns, the activation feed, the sequencer links, the gather transfer and
the north half of the write bus all pass there. The wires at that line are counted below.

================================================  =====  ==========
Segments crossing *y* = 470 um                    Wires  Layer
================================================  =====  ==========
L3, R4, R6, A1, T1, T2, E1, Q1 to Q5, G1, C1      888    M7
B1, B3, B4, L4, R2, A2 (north half)               1,101  M5
Total                                             1,989
================================================  =====  ==========

Vertical segments longer than about 200 um are planned on M7 and shorter
ones on M5. Clock nets stay off M7 and run on M4 to M6. The M7 tracks over
the spine, between the tile columns, are shared as listed below, from the
bus plan check on the layout of a5fa56d in signoff-11 (142,743 um and
15.5% on the release layout in release-2).

======================================  ======  =====================================
Owner                                   Tracks  Use
======================================  ======  =====================================
NoC of the chip, every third track      1,018   empty in the engine's layout
Engine supply straps (VDD, VSS)         680     one track wide, 2 of every 9 tracks
Engine signals                          1,356   144,591 um of wire, 15.7% of their length
Total over the spine (x = 107 to 303)   3,054
======================================  ======  =====================================

The straps were kept as they are. Global routing of that layout used 2.5% of
the M7 capacity of the whole outline, with no overflow on any layer, so no
signal competes for the strap tracks. Over the tiles M7 carries only the
straps, which feed each tile's 121 mA and hold the IR drop (Ettringite-MME
floorplan, section 6), so thinning them there would gain no signal track.
M5 has 3,854 tracks over the spine at a pitch of 48 nm, about 3,500 after its
supply straps.

The row taps of one row and one side carry about 255 wires (B5, L5, R1 and
``scan_en``). A row band of 162 um holds 2,531 tracks of M6, so the taps take
about a tenth of M6 even where they cross a macro and cannot use M4.

5. Repeaters and margin
=======================

The repeater spacing is derived from the slow-corner estimate of the budgets
(a x4 buffer of about 60 ps into 33 fF) and the wire resistance and
capacitance of the kit (M5 19 ohm and 0.17 fF per um, M7 12.5 ohm and
0.15 fF per um). A x4 buffer drives 200 um of M7 (30 fF, with a distributed
wire term of 0.38 x 2.5 kohm x 30 fF = 28 ps) in about 85 ps, and 150 um of
M5 (26 fF, 0.38 x 2.9 kohm x 26 fF = 28 ps) in about 80 ps. The wire term
grows with the square of the length beyond that. The plan therefore counts
one repeater for every further 200 um of M7 and 150 um of M5, and the
station register drives the first piece.

The margin of the three tightest segments is estimated below against the
718.7 ps that a cycle leaves after uncertainty. The clock-to-output of a
register is about 110 ps and a setup about 30 ps, or 55 ps at a macro input
after derate.

===================================================  =============  ===========
Segment and path                                     Estimate (ps)  Margin (ps)
===================================================  =============  ===========
B1, SRAM access, lane select, 225 um of M5, setup    about 500      about 220
Q4, register, 580 um of M7 with 2 repeaters, setup   about 415      about 305
A2, register, buffer tree to 16 macro pins, setup    about 390      about 330
===================================================  =============  ===========

Each estimate includes 5% OCV on cells and wires. Every segment of the plan
fits in one cycle, so the limit of the buses is the track demand of section 4
rather than their delay.

6. Feedthroughs
===============

No bus passes through a tile. Every tile pin faces the spine. The
``bcast_``, ``load_``, ``result_`` and ``rst_n`` pins of a tile connect only
to the stations of its own row, and its chains enter and leave only through
its own ``scan_in`` and ``scan_out`` pins. All vertical runs stay within the
spine (*x* = 120 to 305 um). The tiles keep nothing above M6, and no bus is
routed above a tile.

7. Check on the routed engine
=============================

The bus plan check reads the routed engine, traces every segment of section 3
from its driving registers to its receivers and reports the figures below.
It fails on any negative slack, on an unrouted net and on any engine shape on
a NoC track. Paths counts the driver and receiver pairs, length is the
Manhattan distance from a driver to its farthest receiver, repeaters gives
the fewest and most buffers or inverters on one path, and M7 shapes counts
the segment's wire shapes on M7, all of which lie on engine tracks.
Slack is the worst setup slack at the slow corner with the layout's own
extraction (``shift`` marks the scan nets, which are timed in that mode).

==  =====  ===========  =================  =========  =======  =========  ==========
ID  Paths  Length (um)  Layers used        Repeaters  Planned  M7 shapes  Slack (ps)
==  =====  ===========  =================  =========  =======  =========  ==========
B1  64     195          M2,M3,M4,M5,M6,M7  0 to 7     1        1214       140.3
B2  36     212          M2,M3,M4,M5,M6,M7  0 to 7     0        27         386.5
B3  160    197          M2,M3,M4,M5,M6,M7  5 to 9     0        804        394.0
B4  320    107          M2,M3,M4,M5,M6,M7  2 to 5     0        721        448.0
B5  640    150          M2,M3,M4,M5,M6,M7  2 to 7     0 or 1   993        338.3
L1  274    196          M2,M3,M4,M5,M6,M7  2 to 7     1        852        228.2
L2  269    144          M2,M3,M4,M5,M6,M7  0 to 5     0        642        512.0
L3  269    525          M2,M3,M4,M5,M6,M7  8 to 15    1        4978       372.2
L4  1145   178          M2,M3,M4,M5,M6,M7  0 to 7     0        2319       350.0
L5  1112   179          M2,M3,M4,M5,M6,M7  2 to 8     0 or 1   3288       322.3
R1  273    173          M2,M3,M4,M5,M6,M7  1 to 5     0 or 1   612        380.3
R2  285    180          M2,M3,M4,M5,M6,M7  0 to 8     0        221        416.5
R3  167    25           M2,M3,M4,M5,M6     0 to 2     0        0          525.8
R4  136    407          M2,M3,M4,M5,M6,M7  8 to 16    1        1636       355.6
R5  258    87           M2,M3,M4,M5,M6,M7  1 to 3     0        9          491.5
R6  10     91           M2,M3,M4,M5        3 to 4     1        0          192.1
A1  289    252          M2,M3,M4,M5,M6,M7  0 to 8     1        408        380.4
A2  4096   559          M2,M3,M4,M5,M6,M7  3 to 18    2 to 4   124342     247.1
Q1  1044   133          M2,M3,M4,M5,M6,M7  0 to 9     2        894        229.2
Q2  292    185          M2,M3,M4,M5,M6,M7  0 to 7     2        81         225.4
Q3  23     59           M2,M3,M4,M5,M6,M7  0 to 3     1        6          309.8
Q4  108    80           M2,M3,M4,M5,M6,M7  3 to 7     2        297        215.0
Q5  123    104          M2,M3,M4,M5,M6,M7  0 to 6     2        102        268.2
Q6  28     128          M2,M3,M4,M5,M6,M7  0 to 5     0        54         208.8
G1  78     142          M2,M3,M4,M5,M6,M7  0 to 7     0 or 1   54         203.5
T1  1      290          M2,M3,M4,M5,M6,M7  7          1        9          488.4
T2  1318   521          M2,M3,M4,M5,M6,M7  2 to 15    tree     6960       242.9
E1  8483   695          M2,M3,M4,M5,M6,M7  1093       tree     60         shift
C1  64     613          M2,M3,M4,M5,M6,M7  1 to 17    2 or 3   318        shift
==  =====  ===========  =================  =========  =======  =========  ==========

The figures are those of the bus plan check's report on the layout of
a5fa56d in the sign-off run signoff-11 of the run table, which leaves all
2,135 reserved M7 tracks empty. Every segment meets timing, the tightest
being B1 at 140 ps.

Eleven segments are longer than planned by more than a tenth and more than
20 um, and the plan is corrected to the lengths below. None of them binds:
each has over 220 ps of slack.

====  ==============  ==============  ===========================================================
ID    Planned (um)    Routed (um)     Reason
====  ==============  ==============  ===========================================================
B2    about 190       212             The sequencer's step registers are not held. They spread
                                      from S1 up to the north band, and the release flags stand
                                      north of S1.
B3    172             197             The trunk boxes stand just outside the bank block, beyond
                                      their gap lines (Ettringite-MME floorplan, section 3.3).
B4    86              107             The same for the trunk boxes.
L1    about 170       196             The weight distributor is not held. Its registers spread
                                      from the weight port band down to the gap 0-1 box.
L2    about 20        144             The same: the distributor's load registers stand north of
                                      trunk station 0.
L3    about 362       525             The same: the distributor's load registers stand north of
                                      their planned place.
L4    86              178             The row 2 load station stands beside its tiles' load pins,
                                      north of the row line (section 2).
R2    86              180             The row 1 result station stands beside its tiles' result
                                      pins, south of the row line (section 2).
R4    about 357       407             The result head stands in the trunk 0 box, north of the
                                      gap line, and trunk station 1 south of its line.
R5    about 60        87              The scatter capture register is not held and stands
                                      north-east of the result head.
A2    about 225       559             The bank write, address and enable registers are not held
                                      beside S1, since the centre channel must keep its room
                                      for the repeaters of the vertical buses; the placer keeps
                                      them near the north band.
====  ==============  ==============  ===========================================================

The release layout (run release-2) had R1 at 242 um and L5 at 245 um, with
the row 1 and row 2 stations placed freely. Since those stations are held
beside their pins, both keep to the plan within a tenth (L5 at 178.8 um and
R1 at 172.8 um). The sequencer links came out shorter than planned, since
the placer drew their far ends toward the sequencer. The longest path of G1
is the one to the bank fill (142 um, against about 380 um planned). Its
branch to the distributor is not reported on its own. The repeater counts
exceed the plan on most segments, because the layout's repair also buffers
for slew, hold and fanout, and A2 carries the hold buffers of the macro
inputs.
