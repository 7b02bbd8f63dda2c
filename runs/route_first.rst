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

4. Clock trunk, port buffers and shift hold (f858959)
=====================================================

Timing checks of the sign-off command (``--only slack,electrical,clocks``)
were run on layouts built with the flow files of f858959 from synthesis
netlists of an earlier RTL (before 7cc29f3), so they show the flow's
behaviour and are not the figures of the landed RTL. They found three faults
that the flow's own reports had not shown:

* Two tile ports and ten engine ports reached logic with no buffer
  (``electrical``). The clock tree stage now buffers each such port and keeps
  the repairs from removing the buffer.
* Shift-mode hold failed at FF on three engine endpoints, the worst
  -28.6 ps from ``scan_in[35]``, because the functional constraints cut the
  scan ports and the flow never repaired those paths. Every repair now runs
  with ``scan_en`` free and the scan-port hold exceptions lifted. Shift hold
  then read +7.8 ps.
* 49 clock leaf nets had been routed on M7, because the router holds only
  the upper tree levels to the clock layers. A router hook now holds every
  clock net below M7.

The engine's global-route setup gate also stopped at -20.6 ps on
``result_ready`` fanning out to the result register, since port paths get no
credit for the shared trunk. The trunk now runs down the centre channel into
an H with one tap per tile row, on wires of twice the width and spacing,
which took the mean arrival at the engine registers from 500 to 440 ps. The
figures on those layouts are listed below (ps).

=============================  ============  ============
Figure, sign-off timing        Tile          Engine
=============================  ============  ============
Setup, SS                      +26.0         +6.4
Hold, SS                       +22.9         +20.8
Hold, FF                       +9.3          +7.8
Mean clock arrival, SS / FF    152.8 / 99.2  470.5 / 346.2
Clock skew                     13.8          36.5
Port-register skew (limit 30)  7.8           19.1
=============================  ============  ============

On the tile, the placement, grid, routing, macros, drc and lvs checks
passed as well. The engine's layout and deck checks were not run. The
engine's setup margin of 6.4 ps is thin. Its binding path is
``result_ready`` fanning out inside the result port register, which a
registered ready would relieve.
