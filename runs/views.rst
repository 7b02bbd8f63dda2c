===============================
Hand-off views and their checks
===============================

The hand-off views of the engine were built and checked on the layout that
adf89da builds, which is the layout of run route-7 (the same engine and tile
DEF, byte for byte). The flow and checks are those of the commits named
below. Nothing of this record has run from a clean checkout of one commit
yet; that is the release run.

1. Abstract
===========

``make check-abstract`` (e14e5ab) compares the engine's LEF with the frozen
outline, the layout's pins, the netlist's ports and the GDS pin labels, and
looks for obstructions over the reserved M7 tracks. Once the abstract kept
its obstructions to M1 to M7 (afefbdb), it passed::

    PASS  LEF size 409.806 x 679.860 um, frozen outline 409.806 x 679.860 um
    PASS  LEF signal pins 1078, netlist ports 1078
    PASS  LEF pin shapes equal the layout's pins in layer and position (0 differ)
    PASS  GDS pin labels in name, layer and position (0 differ)
    PASS  supply pin VDD with 37 shapes on M9
    PASS  supply pin VSS with 38 shapes on M9
    PASS  2135 reserved M7 tracks, first at x = 0.016 um, pitch 0.192 um, 0 under an obstruction
    PASS  obstructions on M1 M2 M3 M4 M5 M6 M7
    PASS abstract

On a copy of the LEF with ``act_data[145]`` moved by 0.2 um and an M7
blockage from x = 100 to 101 um, it failed::

    FAIL  LEF pin shapes equal the layout's pins in layer and position (1 differ: act_data[145])
    FAIL  GDS pin labels in name, layer and position (1 differ: act_data[145] (M5 187.452 679.752))
    FAIL  2135 reserved M7 tracks, first at x = 0.016 um, pitch 0.192 um, 5 under an obstruction (first at x = 100.048)
    FAIL abstract

The first abstract blocked M8, M9 and the implant layers over the whole
outline as well. It now blocks M1 to M7 only, with the NoC tracks open,
and above M7 holds only the supply pins.

2. Timing views
===============

``make check-timing-model`` times every port twice at each corner, on the
extracted layout and on a wrapper around the view, and compares each setup,
hold and clock-to-output arc by edge against 2 ps or 1% of the arc. Its
first run (346eb7d) failed at every corner.

=========  =====  =======  ================  ==================================
Corner     Arcs   Failing  On one side only  Largest difference
=========  =====  =======  ================  ==================================
slow       4,004  155      148               -237.74 ps, ``weight_ready`` late
typical    4,004  152      148               -144.52 ps, ``weight_ready`` late
fast       4,004  153      148               -94.33 ps, ``weight_ready`` late
=========  =====  =======  ================  ==================================

All other arcs agreed to 0.00 ps. The misses had three causes. The view
writer keeps the clock-to-output arcs of the 37 ``scan_out`` ports, which
the ``func`` constraints false-path (tool notes, section 5). It gives
``weight_ready``, which the netlist drives through a buffer from the
``act_ready`` port, a late clock-to-output of 950.3 ps against the layout's
712.6 ps and an early one of 603.9 ps against 620.7 ps at the slow corner,
optimistic for hold. And it is 4.0 ps pessimistic on the setup of
``act_valid`` and 2.8 ps on ``result_ready``. A copy of the slow view with
the ``gather_ready`` setup arc raised by 10 ps failed on that arc as well::

    gather_ready      clk      setup           rise   -53.94   -63.94      -10.00       2.00  FAIL

Since e327238 the engine's view constraints keep the scan ports' arcs, and
the flow measures each written view against the layout and moves every
table that misses onto the layout's value, listing it at the head of the
view (7 tables at the slow corner, 4 at typical, 5 at fast). The check then
passed::

    slow     4024 arcs, 0 failing, largest difference -1.96 ps: scan_out[30] clk-to-out max fall
    typical  4024 arcs, 0 failing, largest difference -1.92 ps: act_valid setup fall
    fast     4024 arcs, 0 failing, largest difference -1.14 ps: act_valid setup fall

At the reference point of the check (zero input slew, 5 fF) the moved
tables equal the layout by construction, so for those 16 tables the check
shows only that the correction was applied. The other table points of
those arcs keep the writer's slopes. Each view states its NoC coupling
bound (Miller factor 2 slow, 1 typical, 0 fast) at its head.

3. Hand-off set
===============

``make handoff`` at 58e0b7e built 23 files (1.14 GB) with a manifest of
size and SHA-256 for each. The sign-off extraction uses one set of rules,
so its parasitics of the three corners are the same file at each level.
The constraints by mode give each port delay as a number against an ideal
clock edge at the port, with the mean insertion delay measured in a session
of each mode and corner.

=============  =====  =======  =====
Clock          Slow   Typical  Fast
=============  =====  =======  =====
``clk``        423.3  347.0    307.7
``apb_clk``    46.6   37.1     32.2
=============  =====  =======  =====

A north input thus reads ``set_input_delay 723.3328 -max`` (300 ps plus
423.3 ps) and ``307.6791 -min``, and a north output ``-123.3328 -max``
and ``-307.6791 -min``.

4. Further checks
=================

The other own checks written for the hand-off ran on the same layout.

===================  ==========  ==========================================================
Check                Result      Figure
===================  ==========  ==========================================================
``check-pins``       PASS        pin table of the integration notes equal to the abstract
``check-codebook``   PASS        +336.8 ps behind a codebook read, +336.7 ps behind a code
                                 buffer read (slow corner); failed with 337 ps required
``check-bumps``      PASS        295 lines of feed points equal to their generator's;
                                 failed on one point moved by 0.1 um
``check-budgets``    FAIL        ``load_`` inputs of row 2 at 474.4 ps against 450 ps
                                 (24.4 ps late at ``u_tile_5``); every other group meets
===================  ==========  ==========================================================

The tile port budget miss is listed in ``signoff/pending`` and described in
Ettringite-MME clocks, resets and test, section 6.3. The flat paths through
those pins meet setup, so the miss lies in the budget split and the row 2
load station, not in the function. The station registers of the routed
engine stand as listed below (mean of each station's flops).

=================  =====  ================  =====================================
Station            Flops  Mean (x, y) um    Row line or trunk line
=================  =====  ================  =====================================
row 0 load         267    204.0, 597.8      row 0 at y = 598, held in its box
row 1 load         267    204.3, 527.3      row 1 at y = 426, placed freely
row 2 load         267    203.7, 161.4      row 2 at y = 254, placed freely
row 3 load         267    203.8, 84.4       row 3 at y = 82, held in its box
trunk 0 load       269    204.5, 530.6      gap 0-1 at y = 512
trunk 1 load       269    203.4, 157.9      gap 2-3 at y = 168
=================  =====  ================  =====================================

Placement pulled the free row 1 and row 2 load stations onto their trunk
stations, 93 to 101 um off their row lines, and the row 2 station even
below the south edge of its tiles (*y* = 173 to 335 um). Their wires to the
tile pins are then the longest of any row, which is what the budget check
sees. Holding those stations on their row lines inside the bank block is
what trials 1 to 4 of the port band record tried, together with the result
stations and the write registers, and the centre channel's repeaters then
piled up at the box edges.

A trial held the row 1 and row 2 load stations alone on their row lines,
in the centre channel's boxes with the broadcast stations (17.84 by
23.76 um each), from the synthesis netlist of f948d2b. It routed with no
violation and its ECO closed in three rounds (+1.8 ps SS setup at Miller 2,
+11.2 ps FF hold at Miller 0), but the budgets got worse, so it was not
kept.

===================  ==========  ==========
Group, SS late       Layout      Trial
===================  ==========  ==========
``load_``            474.4 ps    474.8 ps
``bcast_``           411.6 ps    465.6 ps
``rst_n``            296.8 ps    375.9 ps
``result_``          185.8 ps    183.9 ps
===================  ==========  ==========

A station on the row line still stands about 100 um from the pins of each
tile of its row, across the centre channel and the bank columns, and its
139 load wires then share the channel with the broadcast station's, which
moved the broadcast arrivals past the budget too. The spine's load paths
are long by their layout, not only by where placement put the station.

The worst path of the routed engine shows where the time goes (engine
timing at the slow corner, the tile as its view)::

    462.9 ^ g_load_row[2].u_station.out_data[237]$_DFF_P_/CLK   behind u_word_gate.u_icg and two buffers
    557.1 v g_load_row[2].u_station.out_data[237]$_DFF_P_/QN
    604.5 v load_slew27890/Y (BUFx2_ASAP7_75t_R)
    637.0 ^ _32522_/Y (INVx2_ASAP7_75t_SL)
    702.9 ^ load_slew40539/Y (BUFx2_ASAP7_75t_R)
    755.0 ^ rebuffer12739/Y (BUFx2_ASAP7_75t_R)
    818.6 ^ load_slew31079/Y (BUFx2_ASAP7_75t_R)
    902.2 ^ load_slew19125/Y (BUFx4_ASAP7_75t_R)
    910.1 ^ u_tile_5/load_data[109] (mme_tile)
     78.5   slack (MET)

The station's clock runs through its word gate and reaches it 29 ps after
the mean arrival at the engine registers (433.9 ps), and the data then
takes 447 ps through weak repeaters with slews of 60 to 76 ps. Repair had
no reason to do better, since the path meets setup by 78.5 ps against the
tile's own arcs. The second of the attempts then named, a repair stage that
holds the station-to-pin paths to the budget, met it at 999cc1d (record
"Tile budget repair"), so the word gate stays where it is.
