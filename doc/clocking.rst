======================================
Ettringite-MME clocks, resets and test
======================================

The engine has two clocks. ``clk`` runs the spine and all eight tiles, and
``apb_clk`` runs only the APB registers and their ends of the crossings. Both
resets are synchronized in both domains, and all registers use a
synchronous reset. Scan is full, with one clock domain to a chain.

1. Clocks and modes
===================

The clocks are listed below for each mode.

===========  ======================================  ==========  ==========  ==============================
Clock        Domain                                  ``func``    ``shift``   Source
===========  ======================================  ==========  ==========  ==============================
``clk``      spine core logic, stations, tiles       740.7 ps    5 ns        pin on the north edge
``apb_clk``  APB registers, APB ends of crossings    10 ns       5 ns        pin on the north edge,
                                                                             asynchronous to ``clk``
===========  ======================================  ==========  ==========  ==============================

In ``func`` mode ``scan_en`` is low. In ``shift`` mode ``scan_en`` is high and
both clocks run at 200 MHz. The tile has only ``clk``.

In ``func`` mode both clocks can be stopped together between edges and
restarted, and the engine continues where it stopped. The bounds that
Ettringite-MME interface gives in cycles hold for ``clk`` periods from
740.7 ps to 1.2 ns and ``apb_clk`` periods of 10 ns and longer.

2. Resets
=========

2.1 Synchronizers
-----------------

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at their pins.
Each is sampled by a plain two-flop synchronizer (``mme_sync``, without an
asynchronous clear) in its own domain and by a second one in the other
domain. Assertion and release are therefore both synchronous. The registers
behind them use a synchronous reset, which lets them be scan flops, since the
scan flops of the kit have no asynchronous reset.

An asynchronously asserted reset was rejected. Its assertion can fall inside
the setup window of the registers and clock-gate enables that it drives, so
some of them would take the reset a cycle late and a clock gate could open or
close in the middle of a cycle. The cost of synchronous assertion is that a
reset acts only with its clock running and only after the synchronizer,
which the minimum reset length covers (Ettringite-MME interface, section
11.4).

2.2 Distribution
----------------

The reset signals inside the engine are listed below.

=====================  ===========  =============================================================
Signal                 Domain       Source and reach
=====================  ===========  =============================================================
``core_rst``           ``clk``      ``rst_n`` synchronized and registered, active high, spine
                                    core logic, 3 cycles after the pin
``tile_rst_n``         ``clk``      copy of ``core_rst``, active low, through S1, S2 and S3 to
                                    the ``rst_n`` pin of each tile, where it is registered once
                                    more, so every tile follows ``core_rst`` by 4 cycles
APB reset              ``apb_clk``  ``apb_rst_n`` synchronized, APB registers
core reset copy        ``apb_clk``  ``rst_n`` synchronized, clears the APB ends of the crossings
                                    and answers STATUS and errors during a core reset
APB reset copy         ``clk``      ``apb_rst_n`` synchronized, clears the core ends of the
                                    crossings and, with the core reset, the epoch
=====================  ===========  =============================================================

Both ends of each crossing are cleared while either domain is in reset. What
each reset clears and keeps, and the outcome at the ports, are specified in
Ettringite-MME interface, section 11.

2.3 Clock gates
---------------

Each clock gate is an ``mme_clock_gate``. It opens when its function enable
is high, when ``scan_en`` is high (test enable) and while the reset of its
domain is active (``force_open``). The last condition lets a synchronous reset
reach the registers behind a gate that the reset itself would close.

3. Crossings
============

Configuration crosses from ``apb_clk`` to ``clk`` as held data qualified by a
handshake, commands as toggles, and status back through synchronizers or a
request and acknowledge handshake for the multi-bit counter. The crossings
are listed below.

========================  ===============  ===========================================================
Crossing                  Direction        Scheme
========================  ===============  ===========================================================
Configuration (CTRL)      to ``clk``       9-bit word held stable, four-phase request and
                                           acknowledge through two-flop synchronizers, sent after
                                           every write and again after either reset ends
ERR_CLEAR                 to ``clk``       one toggle per error bit, echoed back so that the write
                                           completes when the clear has taken effect, the echo
                                           following the toggle also during a core reset
``busy``, error flags     to ``apb_clk``   two-flop synchronizer per bit
BATCHES                   to ``apb_clk``   16-bit snapshot of the counter, held stable, four-phase
                                           request and acknowledge
Core reset                to ``apb_clk``   two-flop synchronizer
APB reset                 to ``clk``       two-flop synchronizer
========================  ===============  ===========================================================

The held word is loaded one ``apb_clk`` cycle before its request rises, and
the snapshot no later than the cycle in which its acknowledge changes, so
each is stable before the other side can sample it. Crossing paths are not
cut in the constraints. They are bounded by a maximum delay of one period of
the receiving clock, without the hold check.

4. Scan
=======

Scan is full, with muxed-D scan flops and clock gates whose test enable is
``scan_en``. Chains are stitched by location after placement, and each chain
holds the flops of one clock domain, so no shift path crosses between
``clk`` and ``apb_clk``. No chain ends on the first stage of a synchronizer.
In the RTL the spine ties its ``scan_out`` bits low and the tile ties its
``scan_out`` low. The layout stitches the chains to the ports listed below.

==================  ===========  =======================================================
Engine port bits    Domain       Chain
==================  ===========  =======================================================
[4 *k* + *c*]       ``clk``      chain *c* (0 to 3) of tile *k* (0 to 7), through the
                                 tile ports ``scan_in``\[*c*] and ``scan_out``\[*c*]
[35:32]             ``clk``      spine chains 0 to 3
[36]                ``apb_clk``  spine APB chain
==================  ===========  =======================================================

The engine has 37 chains. Their lengths are not yet measured.

Both levels constrain the scan ports in the same way. In ``func`` mode
``scan_in`` and ``scan_out`` are false paths, because ``scan_en`` is held low
and no flop takes its scan input. In ``shift`` mode the chains are timed at
200 MHz, with the stream ports' budgets.

``scan_en`` is held by case analysis in both modes, since each mode is
defined by its value, so neither mode times its buffer tree. It changes only
between the shift and the capture cycles of a test, with the clocks stopped.
The tester must hold it stable for two shift periods (10 ns) before the next
clock edge. The bus plan check times the tree at the slow corner and fails
if its last load is reached later than that. On the routed engine of
b5119e3 the last load was reached at 1,233 ps.

5. Clock tree
=============

``clk`` enters at the north edge and runs down the centre channel of the spine
as a trunk with a tap at each tile row. The clock pin of a tile is at the
middle of its spine-facing edge. The engine tree balances the clock pins of
the tiles, using the insertion delay from the timing views of the tile,
against the station registers in the spine. The north port registers are
clocked within 30 ps of the mean arrival at the engine registers. Clock nets
stay off M7.

``apb_clk`` drives only the APB registers and the APB ends of the crossings
in the north band, and its tree stays there.

The insertion delay of the engine is not yet measured. It will be published
in Ettringite-MME integration notes from the first routed run, so that the
chip can align the clock of the NoC router with it. Flat timing of both
levels with extracted parasitics judges the result.

6. Tile port budgets
====================

Every functional tile port is registered inside the tile next to its pin,
and is driven or captured in the spine by the station of its row, so each
path through a tile pin runs from a register on one side of the pin to a
register on the other. The budgets divide the cycle between the two sides
at the pin. They count from the mean clock arrival at the registers of the
tile, each register taken midway between its early and late arrival at the
corner of the check. One set of budgets serves all eight tiles in both
orientations.

6.1 Budgets
-----------

The budgets of the tile ports are listed below by port group.

==============  =========  ====  ==========================  ===============  ===============
Port group      Direction  Bits  Register in the spine       Late, at most    Early, at least
==============  =========  ====  ==========================  ===============  ===============
``bcast_``      input      79    S3 broadcast station        450 ps           0 ps
``load_``       input      139   row load station            450 ps           0 ps
``rst_n``       input      1     S3 (``tile_rst_n``)         450 ps           0 ps
``result_``     output     35    row result station          300 ps           none
==============  =========  ====  ==========================  ===============  ===============

The late budget of an input is the time by which the spine delivers it at
the pin. The late budget of an output is the time by which the tile brings
it from its output register to the pin. An input may change at the pin from
its early budget on, and an output makes no hold demand of the spine. The
remaining ports have no budget in ``func``, because ``clk`` is the clock,
``scan_en`` is held by case analysis and ``scan_in`` and ``scan_out`` are
false paths (section 4).

6.2 Derivation
--------------

After the setup uncertainty of 22 ps a cycle of 740.7 ps leaves 718.7 ps for
the clock-to-output of the launching register, the wire and buffers on both
sides of the pin and the setup of the capturing register. The longer share
goes to the spine in both directions, because the long wire lies there. A
row station stands in the centre channel, 97.5 um from the pins of either
tile of its row (Ettringite-MME floorplan, section 3.3), while inside the
tile the pin registers stand in the strip along the pins. The split is
derived below.

=============================================  ==========  ===========
Item                                           Input (ps)  Output (ps)
=============================================  ==========  ===========
Cycle                                          740.7       740.7
Setup uncertainty                              22          22
Left for the path                              718.7       718.7
Budget at the pin, launching side              450         300
Left for the capturing side and its setup      268.7       418.7
=============================================  ==========  ===========

The tile is closed against the same numbers. Its constraints place an input
delay of 450 ps (late) and 0 ps (early) on every input and an output delay
of 440.7 ps (740.7 - 300) on every output, each counted from the register
nearest the mean clock arrival of the tile.

The budgets are derived once and hold for both orientations. The west tiles
(MY) are the layout of the east tiles (R0) mirrored about the vertical axis,
which keeps every pin at its height on the spine-facing edge and the clock
pin at the middle of that edge (Ettringite-MME floorplan, section 2.3). Each
row station is planned in the centre channel, midway between the pins of the
west and the east tile of its row, and the paths from the pins to the tile
registers are the same layout in either orientation. Nothing in the split
therefore depends on the side of the spine. The flat timing below is read
per orientation to confirm it.

6.3 Flat timing
---------------

The budgets are measured in flat timing of both levels, with the routed
netlists of the engine and the tile, their extracted parasitics, the
engine's ``func`` constraints and the SRAM derates of both levels, setup at
the slow corner and hold at the fast corner. The figures of this section
come from ``make check-budgets`` on the layout of a5fa56d (sign-off run
signoff-11 of the run table). On the same netlists ``make check-bcast``
finds 5 register stages from the bank read data to the lane operand
registers in all eight tiles, so the flat timing is at the fixed broadcast
latency.

Each arrival counts from the mean clock arrival at the registers of its own
tile (5,131 registers a tile, between 440.3 and 447.9 ps at the slow corner
and between 319.4 and 327.0 ps at the fast corner). The timer keeps no
arrival at a hierarchical pin, so the check reads a late arrival at the
cells that receive the pin's signal and an early arrival at the cell that
drives it. Either reading bounds the pin from the safe side, and the report
gives the other side of the pin too. The scatter reads ``result_valid`` of
tile 0 only, so that pin of the other seven tiles has no receiver and is
left out. The check fails on a tile port that is in no group of section
6.1, on a pin that lacks an arrival on either side and on a group that
misses its budget in any tile.

The worst arrival of each port group is listed below, over all eight tiles
and for each orientation (MY for ``u_tile_0``, 2, 4 and 6, R0 for
``u_tile_1``, 3, 5 and 7). The margin is that of the worst tile.

==============  ========  ==========  =========  =========  =========  ==========
Port group      Check     Budget      All (ps)   MY (ps)    R0 (ps)    Margin
==============  ========  ==========  =========  =========  =========  ==========
``bcast_``      SS late   450 ps      437.1      437.1      434.6      12.9 ps
``load_``       SS late   450 ps      435.7      435.1      435.7      14.3 ps
``rst_n``       SS late   450 ps      378.3      378.3      371.1      71.7 ps
``result_``     SS late   300 ps      187.8      183.9      187.8      112.2 ps
``bcast_``      FF early  0 ps        47.6       53.0       47.6       47.6 ps
``load_``       FF early  0 ps        53.9       53.9       59.1       53.9 ps
``rst_n``       FF early  0 ps        61.4       61.4       64.0       61.4 ps
==============  ========  ==========  =========  =========  =========  ==========

Every group meets its budget in both orientations. The engine's own timing
sees the tile through its setup arcs, which leave the spine tens of ps more
than the budget, so a spine path could meet flat setup and still reach its
tile pin late. On the layout of adf89da the ``load_`` inputs of row 2 did so,
arriving at 474.4 ps (``u_tile_5``) while flat setup met (+10.0 ps). The
engine's routed repair rounds therefore hold the budget as a path delay limit
on every tile input, from the launching register's clock pin, with the
budget, the tile's mean insertion and the launch clock's arrival taken in.
The limit keeps 25 ps in hand, 16 ps because the tile's own run counts the
driving cell of its clock port in its mean insertion (145.3 ps against
129.4 ps read from the pin in flat timing) and 9 ps for the tile's own wire
from a pin to its first cell. With 10 ps in hand the check's worst margin
was 0.3 ps. The flat timing of the same layout meets setup by +7.1 ps and
hold by +9.3 ps (``make check-flat-func``).

The late input arrivals are listed below by row. The repair rounds hold
each input to its limit and no further, so every input that would have
arrived later now lies close under it: the ``bcast_`` inputs of tiles 1
to 5 and the ``load_`` inputs of tiles 3, 4 and 5 arrive within 23 ps of
the budget, and the least margin is 12.9 ps (``bcast_data[30]`` of
``u_tile_4``). The two tiles of a row differ by at most 32.7 ps (``load_``
of row 0), so the layout around each station, not the orientation, sets the
margin. The load and result stations of rows 1 and 2 stand beside their tiles' pins
(Ettringite-MME floorplan, section 3.3). ``rst_n`` is one wire a tile; its
latest is ``u_tile_4`` at 378.3 ps, with 71.7 ps of margin.

===  ===============  ====================  ====================  =================
Row  Tiles            ``bcast_`` (ps)       ``load_`` (ps)        ``rst_n`` (ps)
===  ===============  ====================  ====================  =================
0    0 (MY), 1 (R0)   405.2, 427.0          372.5, 405.2          267.2, 371.1
1    2 (MY), 3 (R0)   434.7, 433.2          420.1, 434.8          365.2, 318.7
2    4 (MY), 5 (R0)   437.1, 434.6          435.1, 435.7          378.3, 301.3
3    6 (MY), 7 (R0)   359.7, 361.4          377.4, 398.8          307.7, 254.4
===  ===============  ====================  ====================  =================

Against the estimates of Ettringite-MME specification, section 7.2, which
left 168 ps at the input pins and 142 ps at the output pins, the layout
leaves 12.9 ps on the broadcast inputs, 14.3 ps on the loads and 112.2 ps
on the outputs.
