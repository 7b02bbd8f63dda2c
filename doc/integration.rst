================================
Ettringite-MME integration notes
================================

Ettringite-MME is delivered as one hard macro, ``mme_engine``, of
409.806 um by 679.860 um (278,611 um2), with all signal pins on its north edge, where the NoC
router abuts. The chip carries 48 engines. These notes give what the chip
team needs to place, connect, time and test one of them. Figures that no run
has measured yet are marked as not yet measured.

1. Views
========

The views listed below are delivered for each engine release.

=======================  ==============================================================
View                     Content
=======================  ==============================================================
GDS                      full layout of the engine with its tiles
LEF abstract             outline, pins, obstructions up to M7, with the NoC tracks of
                         M7 open
Liberty                  timing model at the slow, typical and fast corners
Netlist                  gate-level netlist of the engine and the tile
SPEF                     extracted parasitics of the engine and the tile
SDC                      constraints of the ``func`` and ``shift`` modes
Bus plan                 Ettringite-MME bus plan, with the figures of the routed engine
=======================  ==============================================================

The figures of the timing model rest on SRAM views that are typical only and
are derated by 10%, and are estimates in that respect.

2. Placement and routing over the macro
=======================================

The engine is placed so that its north edge faces the router. Every third M7
track across the whole engine, counted from the first M7 track at its west
edge, is reserved for NoC wires that cross it. These tracks are empty in the
layout and open in the abstract. The other M7 tracks, and all layers from
M1 to M6, belong to the engine. The engine's parasitics and timing model
include a grounded wire of minimum width on every reserved track, and clock
nets of the engine are kept off M7. The engine's timing repairs take the
coupling of switching NoC wires as a bound (Ettringite-MME design review,
finding F3): at a Miller factor of 2 on every NoC wire the engine meets
setup with 4.7 ps to spare, and at 0 it meets hold with 9.3 ps (flat
timing of run route-7). NoC wires that switch with a larger effect than
these bounds must be timed together with the engine.

3. Ports and budgets
====================

The ports, their fields and their protocols are specified in Ettringite-MME
interface. The budgets that the chip must meet at the pins are listed below.
They count from the mean clock arrival at the engine registers, not from the
clock pin.

=========================================  ===================================================
Ports                                      Budget outside the engine
=========================================  ===================================================
``route_``, ``gather_``, ``act_``,         300 ps for inputs and for outputs, on ``clk``
``weight_``, ``result_``
``apb_``                                   4 ns for inputs and for outputs, on ``apb_clk``
=========================================  ===================================================

The engine timing assumes a ``BUFx4_ASAP7_75t_R`` driving each input and a
load of 5 fF on each output. Each port is registered next to its pin, and the
port registers are clocked within 30 ps of the mean arrival.

4. Clocks
=========

``clk`` runs at 1.35 GHz and ``apb_clk`` at 100 MHz, asynchronous to each
other. Both run at 200 MHz in the ``shift`` mode. The insertion delay of
``clk`` from its pin to the mean arrival at the engine registers is 476 ps at
the slow corner and 342 ps at the fast corner, with the input driver of
section 3 (clock report of 72c3304). The port registers lie within 11 ps of
that mean. The chip must align the clock of the NoC router at its registers
to that delay.

5. Resets
=========

``rst_n`` and ``apb_rst_n`` are active low and can be asserted and released at
any time, independently of each other. The engine synchronizes both, and each
must be held low for the minimum length given in Ettringite-MME interface,
section 11.4, with both clocks running.
At power-on both are asserted together. A core reset withdraws
``gather_valid`` and ``result_valid``, including a beat that the router has
not yet taken, and no ready of the engine is high while the logic behind it
is in reset. After a core reset the readies rise once the configuration has
been received again. The rules in full are in Ettringite-MME interface,
section 11.

6. Memory side
==============

The memory system answers each gather request on ``act_`` or ``weight_`` in
request order and copies the epoch of the request into ``act_epoch`` or
``weight_epoch`` of each beat. Across a core reset it can deliver or drop the
beats that it still owes, because the engine accepts and discards beats of an
old epoch. Owed beats must be gone before the fourth core reset release after
their request, and must be dropped when both resets are active together,
since that clears the epoch (Ettringite-MME interface, section 8). The peak
rate needs each request answered within 960 cycles and one beat per cycle
after that (Ettringite-MME specification, section 5).

7. Power
========

The supply pins of the engine are the ``VDD`` and ``VSS`` straps on M9. The
static IR drop of the engine is at most 3% per rail, counted from those pins,
with the chip feeding them at its bump pitch. The SRAMs are analysed at 70 mW
in the spine and 136 mW in the eight tiles. The total power of the engine is
not yet measured.

8. Test
=======

Scan is full, with 37 chains, each within one clock domain, on ``scan_in``
and ``scan_out``. ``scan_en`` is held low in functional mode. The chain
assignment is given in Ettringite-MME clocks, resets and test, section 4.
The 32 tile chains hold 1,280 or 1,281 flops each, the four spine chains
on ``clk`` 2,087 or 2,088, and the ``apb_clk`` chain 83.
