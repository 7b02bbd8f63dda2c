==================
Tile budget repair
==================

The engine times each tile through the setup arcs of the tile's own timing
views. Those arcs leave the spine tens of ps more than the tile's input
budget of 450 ps (Ettringite-MME clocks, resets and test, section 6), so on
the layout of adf89da the ``load_`` inputs of row 2 reached ``u_tile_5`` at
474.4 ps while flat setup still met by +10.0 ps. No repair touched them,
because nothing the engine timed was failing. The worst path, at the slow
corner with the NoC wires at Miller factor 2, ran from the row 2 load
station through five BUFx2 repeaters::

    462.9 ^ g_load_row[2].u_station.out_data[237]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    557.1 v g_load_row[2].u_station.out_data[237]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    604.5 v load_slew27890/Y (BUFx2_ASAP7_75t_R)
    ...
    928.3 ^ load_slew19125/Y (BUFx4_ASAP7_75t_R)
    937.7 ^ u_tile_5/load_data[109] (mme_tile)

1. Fix
======

The engine's routed repair rounds now hold the budget on every tile input
(``flow/eco_budgets.tcl``, settings ``tile_input_budget`` and
``tile_budget_margin`` of the engine). On each round's own parasitics, a
path delay limit is set on each tile input pin, counted from the launching
register's clock pin, that equals the budget plus the tile's mean insertion
plus the clock arrival at the tile's clock pin, less the launch clock's
arrival and a margin. The timer takes the tile's setup arc off such a limit,
so a trial limit first shows each path's own delay and arc, and the final
limit gives the path the lesser of its budget slack and its own setup slack.
The limits stand only in the repair session, never in the sign-off
constraints.

The margin was first 10 ps, for the tile's wire from a pin to its first
cell. The budget check then passed with 0.3 ps to spare, because the tile's
own run counts the driving cell of its clock port in its mean insertion
(145.3 ps, against 129.4 ps read from the pin in flat timing). The margin is
25 ps. The engine's repair takes up to five rounds (the 10 ps run needed a
fourth for one SRAM write path of -0.9 ps).

2. Result
=========

The routed database of route-7 was repaired again with the flow of 999cc1d
(the stages before the repair are unchanged, so a clean build gives the
same database). The repair closed in three rounds without a routing
violation and added 2 um2 of cells.

=============================================  ==============  ==============
Figure                                         route-7         999cc1d
=============================================  ==============  ==============
Repair rounds                                  3               3
Repair, slow setup at Miller 2                 +4.7 ps         +3.0 ps
Repair, fast hold at Miller 0                  +10.2 ps        +10.2 ps
``load_`` inputs, worst, SS late               474.4 ps        436.0 ps
``bcast_`` inputs, worst, SS late              411.6 ps        411.7 ps
``check-budgets``                              FAIL            PASS
Flat timing, func, SS setup / FF hold          +10.0 / +9.3    +9.9 / +9.3
NoC, Miller 2 setup / Miller 0 hold            +4.7 / +9.3     +3.0 / +9.3
Port registers from the mean, engine           6.4 ps          6.4 ps
=============================================  ==============  ==============

Every other own check passed on the same build (``make -k`` of the own
checks of ``make signoff``): floorplan, scan shift of both levels, the
four-state and random-start benches, SLVT share (22.15%), flat shift
timing (+89.7 / +9.3 ps), bus plan (B1 +154.8 ps at least), clock report,
broadcast stages, bump points, codebook path (+336.8 ps), abstract, pin
table and timing views (4,024 arcs a corner, none outside 2 ps or 1%).
``check-ir`` did not run there, because it reads the sign-off command's
power figures, which that build had not made. It runs in ``make signoff``
after both levels are signed off.
