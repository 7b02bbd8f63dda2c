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
