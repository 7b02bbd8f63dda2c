===========================
Port band and station boxes
===========================

The engine layout of b5119e3 left its stream port registers where placement
put them (``act_data[145]`` 188 um from its pin) and held only the broadcast
stations. The NoC check then missed its Miller 0 hold bound by 3.3 ps on
that port path, because the path had no setup slack left for hold repair,
and the bus plan check read R1 at 532 um against up to 170 um planned. This
record follows the floorplan changes that closed the first and shortened
the second. All trials were judged at global route and in the ECO stage,
from the synthesis netlist of the frozen RTL.

1. Changes
==========

* Every stream port register (907 flops) is held to a box of a port band
  6.48 um deep along the north edge, above its own pin (Ettringite-MME
  floorplan, section 3.4).
* The stations of the trunk lines and of rows 0 and 3 are held to boxes
  54 um wide just outside the bank block, the broadcast stations inside it
  to boxes across the centre channel (section 3.3).
* A soft blockage 3 um wide keeps global placement off the clock trunk's
  line, so the trunk stages stay on their lines.
* An ECO round whose detailed route leaves violations routes again, up to
  twice, with a new seed.

2. Trials
=========

Each trial below changed the floorplan of the one before it. Slacks are the
ECO's own, with the NoC couplings at Miller factor 2 at the slow corner and
0 at the fast.

=====  ==================================================  ==========  =========  ================================
Trial  Floorplan                                           GRT setup   ECO round  Result
                                                           (ps, SS)    0 (ps)
=====  ==================================================  ==========  =========  ================================
1      port band (direct D only), all stations and the      +6.3       -58.1 SS   36 violations after round 1 at
       write registers boxed at density 0.5                                       the row 1 box's north edge
2      port band with skid inputs, density 0.3               +13.3      -69.9 SS   24 violations at the row 1 box
                                                                                  and the gap 0-1 box edges
3      wide boxes outside the block, density 0.2             -16.2      -62.0 SS   434 violations at the row 1 box
4      density 0.3, soft blockage on the clock trunk line    +14.7      -45.7 SS   116 violations after two
                                                                                  retries, row 1 box edge
5      only broadcast stations boxed inside the block        +4.9       -72.5 SS   0 violations, ECO closed in 3
                                                                                  rounds: +4.7 SS, +10.2 FF
=====  ==================================================  ==========  =========  ================================

In trials 1 to 4 the violations stood where the slew and setup repeaters of
the vertical buses, which can only stand in the centre channel inside the
bank block, piled up against the edge of a full station box. A probe of
trial 4's routed database counted 655 cells in a strip of 20 by 8 um above
the row 1 box: repeaters of the row 1 broadcast station (103), the weight
trunk to trunk 1 (83), the activation feed (80), the trunk 0 load and result
stations and the broadcast head. In trials 1 and 2 the row 1 clock tap had
also been pushed to the box edge. Trial 5 keeps the row 1 and row 2 load and
result stations and the bank write registers out of the channel's boxes.

3. Result
=========

The layout of trial 5 (run route-7 of the run table) gave the figures below
in the own checks, against the layout of b5119e3.

=========================================  ===========  ===========
Check                                      b5119e3      route-7
=========================================  ===========  ===========
NoC Miller 2, flat SS setup                +4.6 ps      +4.7 ps
NoC Miller 0, flat FF hold                 -3.3 ps      +9.3 ps
NoC grounded, flat SS setup                +9.3 ps      +10.0 ps
Flat func, SS setup / FF hold              +9.3 / +8.6  +10.0 / +9.3
Flat shift, SS setup / FF hold             +85.3 / +8.6 +89.7 / +9.3
Port registers from the mean, flat (SS)    27.6 ps      6.6 ps
Port registers from the mean, engine (SS)  15.4 ps      6.4 ps
R1, L5 (um)                                532, 316     242, 245
A2, L3 (um)                                521, 303     564, 545
M7 signal share of free spine tracks       13.1%        15.5%
=========================================  ===========  ===========

The check report lines of the NoC run::

                       without  grounded  miller 2  miller 0    change     worst
    pass  SS  setup        9.5      10.0       4.7      10.0       0.4      -4.9
    pass  FF  hold         9.3       9.3       9.3       9.3       0.0       0.0

Every own check of the layout passed: check-noc, check-flat, check-busplan,
check-clock and check-bcast. The ``gather_ready`` path left the top of the
list, and the worst engine setup path at the end of the ECO runs from a
bank macro into the broadcast head (B1). R1, L5, A2 and L3 stay longer than
the plan, which Ettringite-MME bus plan, section 7, corrects with the
reason.
