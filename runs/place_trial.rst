=======================================
Trial placement of both levels
=======================================

Both levels were synthesized from the full RTL (``LANES`` = 4) and placed on
the designed floorplans, with scan flops swapped in after the floorplan and
chains stitched by location after the first global placement. Timing is at
SS with scan flops, clock gates, 5% OCV on cells and nets, the 10% derate on
the SRAMs and 22 ps of setup uncertainty, with ideal clocks and placement
parasitics, so it is an estimate until the clock trees and routing exist.

1. Results
==========

The figures before and after the repair stage are listed below.

==============================  ==============  ==============
Figure                          Tile            Engine
==============================  ==============  ==============
Cells after synthesis           36,173          26,414 + 8 tiles
Flops swapped to scan           5,078           8,900
Die (um)                        105.84 x 162.0  409.27 x 679.86
WNS / TNS after global place    -37.0 / -180    -381 / -14,822
WNS / TNS after repair          +17.7 / 0       +32.8 / 0
Same, clean CI run at 93f0317   +16.0 / 0       +24.9 / 0
Utilization                     66.0%           69.8%
Chains                          4 x 1,269       4 x 2,204 clk, 1 x 83 apb_clk
==============================  ==============  ==============

The repair log of the engine closes with::

    worst slack max 32.76
    tns max 0.00
    Design area 192540 um^2 70% utilization.

2. Causes and fixes
===================

The broadcast head S1 first drifted away from the bank block, and the path
from the bank read to S1 missed by 6.8 ps. The stations S1, S2 and S3 are now
held to their planned lines in the centre channel by placement regions.

The scan swap recreated every flop, which dropped the station registers out
of their regions. The swap now carries each flop's region over.

39 slew violations came from tile result registers placed far from their
pins. The tile's port registers are now held in a strip along the pin edge
(slew at the tile ports fell from 265 ps to 100 ps).

The grid generator dropped the engine's VSS straps that stood too close to
the NoC blockages on M7. The blockages are now made after the grid.

3. Not checked
==============

Hold, clock skew, routing and IR drop were not checked by these runs. The
load and result stations are not held in place, and the own bus plan check
found the hop from ``u_tile_6`` to its result row station at 483 um against a
plan of at most 170 um, so those stations still need regions.
