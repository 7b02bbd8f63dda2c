================================
Ettringite-MME integration notes
================================

Ettringite-MME is delivered as one hard macro, ``mme_engine``, of
409.806 um by 679.860 um (278,611 um2). All its signal pins are on the north
edge, where the NoC router abuts, and its supply pins are M9 straps over the
whole outline. The chip carries 48 engines. These notes give what the chip
team needs to place, connect, power, time and test one of them.

The figures come from the layout that a5fa56d builds, with the row 1 and
row 2 stations beside their tiles' pins, and from the checks of the
sign-off run signoff-11 of a5fa56d on it, unless another run is named
(record "make signoff runs", section 8). Release 1.0 (76b69c2) carries the
layout of 999cc1d, whose figures are given in section 6 of the same record.
The pin table has not changed since route-7 (pin table check of
signoff-11).

1. Hand-off set
===============

``make handoff`` builds the hand-off set in ``build/handoff/``, with a
manifest (``MANIFEST.txt``) that lists every file with its size and SHA-256
and names the commit that it was built from. The set is listed below, where
CORNER is ``slow``, ``typical`` or ``fast`` and MODE is ``func`` or
``shift``.

=========================================  ==============================================================
File                                       Content
=========================================  ==============================================================
``gds/mme_engine.gds``                     merged layout with top cell ``mme_engine``, the tile's layout
                                           in place of its abstract
``lef/mme_engine.lef``                     LEF abstract of the engine, every layer in use blocked, the
                                           NoC tracks of M7 open
``lef/mme_tile.lef``                       LEF abstract of the tile
``lib/mme_engine_CORNER.lib``              timing model of the engine, with its NoC coupling bound
                                           and its corrected arcs stated at its head (section 10)
``lib/mme_tile_CORNER.lib``                timing model of the tile
``netlist/mme_engine.v``                   gate-level netlist of the engine
``netlist/mme_tile.v``                     gate-level netlist of the tile
``spef/mme_engine_CORNER.spef``            parasitics of the engine from the sign-off extraction
``spef/mme_tile_CORNER.spef``              parasitics of the tile from the sign-off extraction
``sdc/mme_engine_MODE.sdc``                port constraints, with numeric port delays against the
                                           published insertion delay (section 6)
``sdc/internal/mme_engine_MODE.sdc``       the engine's own constraints, for timing it flat
``bus_plan/bus_plan.rst``                  Ettringite-MME bus plan, with the figures of the routed engine
``bus_plan/bus_plan_check.rpt``            report of the bus plan check on the same layout
=========================================  ==============================================================

Every timing figure of these views that involves an SRAM is an estimate,
because the SRAM views are typical only (section 10.3).

2. Pins
=======

.. include:: pins.rst

3. Placement and M7 tracks
==========================

The engine is placed so that its north edge faces the router. Tiles
``u_tile_0`` to ``u_tile_7`` stand in four rows on either side of the spine
and are part of the macro, so the chip places nothing inside the outline.

The layers over the engine are owned as listed below.

========  ===================================================  ================================
Layer     Engine                                               Chip
========  ===================================================  ================================
M1 to M6  every track                                          none
M7        two tracks in three, signals and one-track supply    every third track, counted from
          straps, never a clock net                            the first at the west edge
M8        supply straps, 1.8 um wide on a 6.0 um pitch         none
M9        supply pins, 1.8 um wide on a 10.8 um pitch          supply landings (section 4)
========  ===================================================  ================================

The reserved tracks of M7 are the NoC's, which crosses the engine from
north to south on them. Their grid, the first of them and their pitch are
given in section 2.3. They are empty in the layout and open in the abstract,
with the clearance that a NoC wire of minimum width on the track needs. A
NoC wire must be of minimum width and stay on its track, since the engine's
parasitics and timing model hold exactly such a wire on every reserved
track. Over the spine the bus plan check of signoff-11 gives the NoC 1,018
tracks, the engine's supply straps 680 and its signals 1,356
(Ettringite-MME bus plan, section 4). Over the tiles M7 carries only the engine's supply straps
between the NoC tracks.

4. Power
========

The supply pins are the ``VDD`` and ``VSS`` straps on M9 (section 2.2). The
engine's static IR analysis feeds each rail at bumps on a 43.2 um grid, with
a pad of 16 um that feeds the M9 strap under its centre at three points
6 um apart. The landings are listed below (engine sign-off configuration,
written by ``scripts/bump_points.py``).

====  ======  ==========================  ==========================
Rail  Bumps   First bump centre (um)      Grid (um)
====  ======  ==========================  ==========================
VDD   160     *x* = 9.68, *y* = 21.60     10 columns by 16 rows, 43.2
VSS   135     *x* = 28.08, *y* = 43.20    9 columns by 15 rows, 43.2
====  ======  ==========================  ==========================

The engine draws 848.6 mW in the workload at the typical corner, or about
1.21 A through each rail at 0.70 V. The eight tiles take 678 mW of it
(121 mA each) and the spine with its SRAMs the rest (sign-off of
signoff-11). That is about 7.6 mA on average for each VDD landing and 9.0 mA
for each VSS landing.

The static IR drop is limited to 3% on each rail, counted from the landings
at the nominal supply. The limit is shared out as below, and the engine and
the tile take all of it, so none of it is left to the chip. The chip must
deliver the nominal supply at the landings, and any drop in its own bumps
and grid comes on top of the 3%.

===========================================  =====  =====  =====  ===============================
Share                                        Limit  VDD    VSS    Run
===========================================  =====  =====  =====  ===============================
Engine, landings to its cells and tile pins  2%     1.07%  1.70%  sign-off of signoff-11
Engine, at the worst tile landing            2%     0.57%  1.69%  own IR check of signoff-11
Tile, its pins to its cells                  1%     0.63%  0.52%  sign-off of signoff-11
Chip, bumps and grid up to the landings      none
===========================================  =====  =====  =====  ===============================

5. Clocks
=========

``clk`` runs at 1.35 GHz (740.7 ps) and ``apb_clk`` at 100 MHz, asynchronous
to each other. Both run at 200 MHz in the ``shift`` mode. The insertion delay
of a clock is the time from its edge at the pin to the mean arrival at the
engine registers. It is listed below for each corner, from an ideal edge at
the pin, as the timing views and the hand-off constraints count it (header
of the hand-off constraints of signoff-11), and with the
``BUFx4_ASAP7_75t_R`` driver that the engine's own constraints put on the
pin (clock check of signoff-11, which reads the slow and fast corners only).
The figures come from the ``func`` constraints and the layout's extracted
parasitics.

===========  =======  ========================  ========================
Clock        Corner   Ideal edge at the pin     BUFx4 driving the pin
===========  =======  ========================  ========================
``clk``      slow     433.5 ps                  444.2 ps
``clk``      typical  353.8 ps                  not measured
``clk``      fast     312.5 ps                  317.4 ps
``apb_clk``  slow     44.8 ps                   61.5 ps
``apb_clk``  typical  35.5 ps                   not measured
``apb_clk``  fast     30.6 ps                   37.8 ps
===========  =======  ========================  ========================

The chip balances its clock tree to the engine as to one sink with that
insertion delay at its ``clk`` pin, so the edge must reach the pin early by
the insertion delay of the corner. The mean arrival at the engine registers
then coincides with the arrival at the registers of the NoC router. The tree
is balanced at the slow corner and checked at the fast one, where the
engine's insertion delay is 121.0 ps shorter. Any difference between the
router's arrival and the engine's mean comes out of the port budgets of
section 6. ``apb_clk`` is balanced in the same way, and its budgets leave
ample room.

6. Port timing
==============

The ports are registered next to their pins, and only the port paths listed
below have logic between pin and register.

* ``route_ready`` is the AND of two registers.
* ``route_valid``, ``act_valid`` and ``weight_valid`` are gated before their
  registers, and ``route_data`` and ``route_last`` reach the output register
  of the route port through a select with its spare register.
* The transfer of a route record (``route_valid``, ``route_ready`` and
  ``route_last``) also opens and closes the batch and applies the
  configuration in the regroup.
* ``gather_ready`` and ``result_ready`` select the next state and the load
  enables of their port's output and spare registers. ``gather_ready`` also
  marks, with ``gather_valid``, the transfer of a request in the register
  from which the weight distributor and the activation fill count it, and
  ``result_ready`` retires a batch in the batch tracker with its final
  result beat.
* The APB inputs pass the address decode before the APB output registers
  and CTRL.

The port registers are clocked within 6.0 ps of the mean arrival at the
engine registers at the slow corner (4.8 ps flat with the tiles), against a
limit of 30 ps (clock check of signoff-11). The budgets below count from that
mean arrival. The engine's timing assumes a ``BUFx4_ASAP7_75t_R`` driving
each input and a load of 5 fF on each output.

=================================  =====  ==============================================  ========
Ports                              Dir    Budget outside the engine                       Clock
=================================  =====  ==============================================  ========
``route_``, ``gather_``,           in     arrive at most 300 ps after the mean arrival,   ``clk``
``act_``, ``weight_``,                    and change no earlier than 0 ps after it
``result_``                        out    valid at the pin 440.7 ps after the mean
                                          arrival, leaving 300 ps outside, and unchanged
                                          until 0 ps after it
``apb_``                           both   4 ns outside, 0 ps for hold                     ``apb_clk``
``scan_in``, ``scan_out``          both   false paths in ``func``, and in ``shift`` the   own
                                          stream ports' budgets on the chain's clock      chain
``rst_n``, ``apb_rst_n``           in     asynchronous, wire bounded to 740.7 ps
``scan_en``                        in     stable 10 ns before a clock edge (section 9)
=================================  =====  ==============================================  ========

Against these budgets the tightest port path inside the engine,
``route_valid`` into the spare register of the route port, has +7.4 ps of
setup slack at the slow corner (sign-off of signoff-11).

The hand-off constraints (section 1) write these budgets as numeric delays
against an ideal edge at the clock pin, adding the insertion delay of the
register that the budgets count from: at the slow corner for the maximum
delays and at the fast corner for the minimum ones. Chain 36 shifts on
``apb_clk`` and every other chain on ``clk``.

7. Resets
=========

``rst_n`` and ``apb_rst_n`` are active low and can be asserted and released
at any time, independently of each other. The engine synchronizes both into
both clock domains, so a reset acts only while both clocks run. The minimum
lengths are listed below (Ettringite-MME interface, section 11.4).

=================  ======================================  =====================================
Reset              Minimum length, both clocks running     Clears
=================  ======================================  =====================================
``rst_n``          8 ``apb_clk`` cycles (80 ns, about      spine, tiles, port registers, applied
                   108 ``clk`` cycles)                     configuration, error flags, BATCHES
``apb_rst_n``      8 ``apb_clk`` cycles (80 ns)            APB registers, CTRL to 0
both together      8 ``apb_clk`` cycles (80 ns)            all of the above and the epoch
=================  ======================================  =====================================

At power-on the chip runs the sequence below.

#. Start both clocks and assert both resets together.
#. Hold both low for at least 80 ns with both clocks running.
#. Release them, in any order. The synchronized core reset falls 3 or 4
   ``clk`` cycles after ``rst_n`` rises.
#. The readies stay low for at least 8 ``clk`` cycles and until the core
   has received its configuration from the APB side, within 12 ``apb_clk``
   cycles after ``rst_n`` rises (about 40 to 60 ns) when the APB side is out
   of reset.
#. Write CTRL with ``enable`` = 1 and the number of channel blocks. The
   configuration after an APB reset has ``enable`` = 0, so the engine takes
   no route record until CTRL is written.

A core reset alone withdraws ``gather_valid`` and ``result_valid``, including
a beat that the router has not yet taken, and the port is quiet by the
fourth rising ``clk`` edge after ``rst_n`` falls, or the fifth. No ready of
the engine is high while the logic behind it is in reset. The rules in full
are in Ettringite-MME interface, section 11.

8. Memory side
==============

The memory system answers each gather request on ``act_`` or ``weight_`` in
request order and copies the epoch of the request into ``act_epoch`` or
``weight_epoch`` of each beat. Across a core reset it can deliver or drop the
beats that it still owes, because the engine accepts and discards beats of
an old epoch. Owed beats must be gone before the fourth core reset release
after their request, and must be dropped when both resets are active
together, since that clears the epoch (Ettringite-MME interface, section 8).
When the later of the two assertions and the earlier of the two releases are
less than 4 ``clk`` cycles apart, in either order, the resets may or may not
count as both active, and the owed beats must then be dropped as well.
The peak rate needs each request answered within 960 cycles and one beat per
cycle after that (Ettringite-MME specification, section 5).

9. Test
=======

Scan is full, with 37 chains on ``scan_in`` and ``scan_out``, each within
one clock domain (Ettringite-MME clocks, resets and test, section 4). The
chains hold the flops listed below (scan stitch of the layout of a5fa56d in
signoff-11).

=====================  ======  =============  ===============
Chains                 Count   Clock          Flops each
=====================  ======  =============  ===============
Tile chains, 0 to 31   32      ``clk``        1,280 or 1,281
Spine, 32 to 35        4       ``clk``        2,088
Spine APB, 36          1       ``apb_clk``    83
=====================  ======  =============  ===============

``scan_en`` is held low in functional mode and changes only with both clocks
stopped. The tester must hold it stable for two shift periods (10 ns) before
the next clock edge. Its buffer tree reaches its last load at 1,107.6 ps
at the slow corner (bus plan check of signoff-11).

10. Timing model bounds
=======================

10.1 NoC coupling
-----------------

The engine's parasitics hold a wire of minimum width on every reserved M7
track. Each timing view takes the coupling to these wires at a Miller factor
of its own, stated at the head of the view, as listed below. The engine was
closed against Miller 2 for setup at the slow corner and Miller 0 for hold
at the fast corner. The flat timing of the engine with its tiles meets both
bounds (NoC coupling check of signoff-11).

=============  =============  ====================================  ==========================
Timing view    Miller factor  NoC wires taken as                    Flat timing, signoff-11
=============  =============  ====================================  ==========================
slow           2              switching against the engine's wires  +4.7 ps setup at SS
typical        1              grounded                              +7.1 ps setup at SS
fast           0              switching with the engine's wires     +9.3 ps hold at FF
=============  =============  ====================================  ==========================

NoC wires that switch with a larger effect than these bounds, for example
with edges faster than those of the engine's wires beside them, must be
timed together with the engine. No crosstalk-aware timer has checked the
bounds themselves.

10.2 Accuracy of the timing views
---------------------------------

Each timing view is checked arc by arc against the engine's own timing on
its extracted layout, at zero input slew and a load of 5 fF, within 2 ps
or 1% of the arc (``make check-timing-model``). Where the view writer
misses the layout on a port, the flow moves that table onto the layout's
values and lists it at the head of the view. On the release layout it moved
seven arcs at the slow corner, among them the clock-to-output of
``weight_ready`` by -237.7 ps. On this layout it moved none, and all 4,024
arcs of each corner agree within 3.02 ps at the slow corner, 1.14 ps at
the typical and 0.83 ps at the fast (timing model check of signoff-11). The
``scan_out`` ports keep their clock-to-output arcs in every view, for the
chip's ``shift`` mode.

10.3 SRAM views
---------------

The views of the 100 SRAMs are typical only. The engine's timing derates
them by 10% at every corner (an access of 218 ps becomes 240 ps), and gives
their inputs a flat hold time of 50 ps. Every timing figure through an SRAM
is therefore an estimate, among them the engine's tightest path, from a bank
SRAM to the broadcast head, and the codebook reads in every tile.

11. Open
========

* The engine and the tile are signed off on this layout: ``make signoff``
  from a clean clone of a5fa56d gave SIGNOFF PASS at both levels and
  passed every own check (run signoff-11, record "make signoff runs",
  section 8). The release bars have not been run on this layout. Release
  1.0 (76b69c2) passed them on the layout of 999cc1d (section 6 of the same
  record).
* The NoC coupling bounds are pessimistic and were not checked by a
  crosstalk-aware timer. The tiles' own M6 wires under the NoC are not
  modelled, since the tile parasitics come from the tile alone, and the
  ``shift`` mode was not timed with the NoC wires.
* The SRAM views are typical only (section 10.3).
* The sign-off extraction has one set of rules for ASAP7, so the SPEF of
  the three corners are the same file at each level.
