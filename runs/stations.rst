==================
Row station boxes
==================

The bus plan puts each row's load and result stations beside its broadcast
station, in the centre channel on the row's centre line (Ettringite-MME bus
plan, section 2). Up to the release layout (run release-2 of the run table,
layout of 999cc1d) placement held the stations of rows 0 and 3 and of both
trunk lines in boxes, and left the load and result stations of rows 1 and 2
free. This record gives where those four stations stood, the three trials
that held them, and the floorplan of 503024d that came out of the third.

1. Where the pins and the free stations were
=============================================

Every signal pin of the tile stands on its edge toward the spine. Counted
from the tile's south edge, its pin groups lie as listed below (tile
abstract of the release run). The row's centre line, on which the bus plan
puts the row stations, is at 81 um.

===========  =====  ===================
Pin group    Pins   *y* above the tile
===========  =====  ===================
``load_``    139    102.3 to 158.7 um
``bcast_``   79     37.5 to 101.9 um
``result_``  35     3.6 to 36.5 um
===========  =====  ===================

The tiles of row 1 stand from *y* = 344.8 to 506.8 um and those of row 2
from 173.0 to 335.0 um; the bank block spans 165.9 to 514.0 um. The row 1
load pins thus face the block's north edge and the row 2 result pins its
south edge, while the row 1 result and row 2 load pins lie beside the
middle of the block. The free stations of the release layout stood as
follows (placed layout, range and mean of each station's flops).

==============  =====  ===============  ================  =======================
Station         Flops  *x* (um)         *y* (um)          Pins it serves, *y*
==============  =====  ===============  ================  =======================
row 1 load      267    157.0 to 252.3   517.3 to 538.9    447 to 504
row 1 result    68     157.5 to 253.7   345.1 to 520.3    348 to 381
row 2 load      267    148.5 to 258.1   156.6 to 173.3    275 to 331
row 2 result    68     155.9 to 267.5   156.9 to 163.1    176 to 209
==============  =====  ===============  ================  =======================

The placer drew the row 1 load and both row 2 stations onto the trunk
boxes at the block's edges, and spread the row 1 result station over
175 um. The bus plan check of the release run measured L5 at 245.0 um and
R1 at 242.0 um, against up to 170 um planned, and the tile budget check's
worst input was a ``load_`` pin of row 2 (436.0 ps against 450 ps).

2. Trials
=========

Each trial ran the engine layout from the release netlists, with the tile
layout of the release, through the ECO stage, and then the bus plan, tile
budget, NoC and flat timing checks where the ECO closed. The flow of each
trial differed from that of the release only in the station lines.

=========  ==================================================  =======  ===========================  ======================
Run        Station lines                                       Rounds   ECO slack, SS / FF           Result
=========  ==================================================  =======  ===========================  ======================
trial-1    row 1 and row 2 load stations on their row lines,   3        +1.8 / +11.2 ps              budgets worse, not
           in the broadcast boxes (netlists of f948d2b)                                              kept
trial-2    all four on the middle of their pin group, four     5,       -75.0 to -1.6 ps SS,         stopped in round 5
           boxes in the centre channel                         stopped  +11.4 ps FF
trial-3    row 1 load on the gap 0-1 line, row 2 result on     2        +4.8 / +10.9 ps              kept (503024d)
           the gap 2-3 line, row 2 load and row 1 result on
           the middle of their pin group in the channel
=========  ==================================================  =======  ===========================  ======================

The ECO slacks are those of the ECO stage itself, with the NoC couplings
at Miller factor 2 at the slow corner and 0 at the fast.

Trial 1 is described in the record "Hand-off views and their checks",
section 4. A station on the row line stands about 100 um from the load pins
of its tiles, and its wires share the channel with the broadcast station's:
``load_`` stayed at 474.8 ps and ``bcast_`` rose from 411.6 to 465.6 ps,
before the budget repair of the record "Tile budget repair" existed.

Trial 2 put each station beside its own pins, in boxes of 17.84 um across
the channel at *y* = 475.3, 364.9, 303.5 and 193.0 um (18.36, 8.64, 18.36
and 8.64 um tall). The budgets were met from the second round on (worst
+4.9 ps, then +5.8 ps against the budget less the ECO's margin), and the
first detailed route ended with no violation. The setup repair did not settle: the
worst path alternated between the write data of the bank registers to
macro 12 (A2, -75.4, -75.0 and -71.5 ps in rounds 0, 1 and 4) and a read of
macro 12 into the broadcast head (B1, -1.6 ps in rounds 2 and 3), and in
round 5 the router still held 13 to 27 markers after repeated passes. The
run was stopped. Its cause was not separated further; the four boxes put
672 registers and their wires into the channel, against 336 in trial 3.

Trial 3 keeps out of the channel the two stations whose pins face an edge
of the block. The row 1 load station joins the gap 0-1 box north of the
block (now 54.00 x 23.22 um, 1,028 cells), the row 2 result station joins
the gap 2-3 box south of it (54.00 x 12.96 um, 554 cells), and the row 2
load and row 1 result stations get boxes in the channel at *y* = 303.5 and
364.9 um (17.84 x 18.36 and 17.84 x 8.64 um), clear of the broadcast boxes
at 254.0 and 425.8 um. The placed stations stood as listed below.

==============  ===============  ================
Station         *x* (um)         *y* (um)
==============  ===============  ================
row 1 load      177.9 to 230.5   519.8 to 540.0
row 1 result    196.1 to 212.3   360.7 to 367.7
row 2 load      196.1 to 212.3   294.6 to 312.4
row 2 result    177.9 to 230.5   151.5 to 160.4
==============  ===============  ================

3. Trial 3 against the release layout
=====================================

The own checks of trial 3 gave the figures below, against those of the
release run release-2.

======================================  ================  ================
Figure                                  release-2         trial-3
======================================  ================  ================
ECO rounds, setup SS / hold FF          3, +3.0 / +10.2   2, +4.8 / +10.9
L5, row station to tile load pins       245.0 um          170.9 um
R1, tile result pins to row station     242.0 um          157.9 um
L4, trunk to row load station           91.1 um           173.7 um
R2, row to trunk result station         179.6 um          181.4 um
B1 / A2 slack in the bus plan check     +154.8 / +282.9   +139.4 / +243.5
Tile inputs, SS late: ``load_``         436.0 ps          434.7 ps
Tile inputs, SS late: ``bcast_``        411.7 ps          434.6 ps
Tile inputs, SS late: ``rst_n``         296.8 ps          374.3 ps
Tile outputs, SS late: ``result_``      185.8 ps          183.8 ps
Flat func, SS setup / FF hold           +9.9 / +9.3 ps    +9.3 / +9.3 ps
Flat shift, SS setup / FF hold          +89.7 / +9.3 ps   +54.6 / +9.3 ps
NoC Miller 2 setup / Miller 0 hold      +3.0 / +9.3 ps    +4.8 / +9.3 ps
======================================  ================  ================

L5 and R1 now keep to the plan's 170 um (L5 by 0.9 um over, which the plan
takes up as measured). L4 grows, since the row 2 load station stands
50 um north of the row line and 135 um from trunk station 1; it meets
setup by +399.3 ps. Every tile input stays within its 450 ps budget. The
broadcast and ``rst_n`` inputs lost margin, since their wires now pass the
station boxes beside the row lines, and the worst input is 434.7 ps
against 436.0 ps before. The flat shift figure is an APB read path
(``apb_addr[11]`` to ``apb_rdata[11]``), timed in shift mode with the APB
clock's input delay, and it moved with the placement of the control
block. The trials' reports were read from their build folders and not
kept; the sign-off of the layout is recorded in the record "make signoff
runs".
