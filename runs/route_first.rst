=====================================
First routed layouts of both levels
=====================================

The clock tree, routing, ECO and finish stages were added to the flow and run
from a clean build in CI. The tile is routed first, and the engine is then
synthesized, placed and routed against the routed tile's views. The slack
figures are the flow's own, from its extraction at the slow corner for setup
and the fast corner for hold, with 5% OCV, the SRAM derate and the clock
uncertainties. They are estimates until the sign-off command has timed the
same layouts.

1. Router spacing violations in the tile
========================================

The first clean CI run (24bc65f) stopped after the tile's detailed routing::

    Violations left: 4 Metal Spacing on M4.
    [WARNING DRT-9957] 4 pair(s) of macros abut, and their pins or
    obstructions meet or are too near (first: lanes\[0\].u_lane.books\[0\]...
    Error: route.tcl, 107 route: 8 violations left after detailed routing

Each lane's two codebook SRAMs were stacked with no gap, so the M4 pin
shapes of one macro stood too close to the other's edge. The floorplan now
keeps the stacked codebooks four M4 pitches (0.192 um) apart (784a9f4), and
the tile routes with no violation.

2. Both levels after routing
============================

The figures of the clean CI run at 784a9f4 are listed below. The engine's
tree latency spans its own registers and the tile clock pins, which it
balances by the insertion delay of the tile's views.

==============================  ===================  ===================
Figure                          Tile                 Engine
==============================  ===================  ===================
Clock tree latency (SS)         159 to 174 ps        361 to 532 ps
Mean clock arrival, SS / FF     148.8 / 96.7 ps      470.1 / 335.9 ps
Global route overflow           0                    0
Setup WNS at SS after ECO       +19.2 ps             +30.3 ps
Hold WNS at FF after ECO        +8.9 ps              +7.0 ps
Router violations               0                    0
Cell area, utilization          11,174 um2, 67%      193,833 um2, 70%
==============================  ===================  ===================

The engine's ECO stage ended with::

    eco 0 slow  setup    30.3 tns       0.0 hold    21.7 tns       0.0
    eco 0 fast  setup   192.4 tns       0.0 hold     7.0 tns       0.0
    eco: 0 rounds, 0 routing violations

3. Not checked
==============

The tile figures of section 2 come from a rerun of the tile stages on the
fix before the clean run, which gave the same layout. The sign-off command
has not timed these layouts, nor run its power, IR
drop, DRC or LVS checks on them. The reports above are of the functional
mode only, so shift-mode timing is unchecked.
