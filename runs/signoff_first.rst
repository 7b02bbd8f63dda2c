===========================
First whole sign-off runs
===========================

The sign-off command ran every check on the routed tile and engine, in both
modes (``func`` and ``shift``) and at the slow, typical and fast corners.
Each run read the layouts, netlists and views that the committed flow
builds; a clean CI build of 72c3304 gave the same engine DEF and netlist,
byte for byte, as the build that was signed off.

1. Tile, first run (layout of f858959)
======================================

All checks passed except two::

    FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed3, ones: %Error: mme_engine.sv:907:
            Assertion failed in mme_tb.dut.g_lead_check[0]: 'assert' failed.
        fail final/test=workload: fails from ones: %Error: mme_act_bank.sv:244:
            Assertion failed in mme_tb.dut.u_act_bank: 'assert' failed.
    ERROR record       runs/signoff.csv has no row for tile

The tile's gate-level simulation runs the engine bench with the spine in
RTL and the tile as a netlist, from random and all-ones start states. The
spine's assertions were disabled only while ``core_rst`` was high. From an
all-ones start the reset synchronizer releases ``core_rst`` for a few
cycles before the asserted ``rst_n`` reaches it, and the pipelines still
hold their start state then, so the assertions fired in the first cycle.
The assertions now apply only after four cycles of core reset, counted from
a declared start value (0f158fb). The counters drive no logic, and the
engine's synthesized netlist stayed the same. The record error goes away
once a run with ``--record`` has written the figures.

2. Tile, second run (72c3304)
=============================

The run with ``--record`` ended::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, antenna, rebuilt,
        levels, goals, faults, record

Its main figures are listed below.

==================================  =======================================
Figure                              Tile, 72c3304
==================================  =======================================
Setup slack, func, SS               +20.0 ps (``load_data[28]`` port path)
Hold slack, func and shift, FF      +8.1 ps
Setup slack, shift, SS              +4,279 ps
Port register skew (SS)             7.9 ps (at most 37.0 ps)
Clock slew (TT)                     34.7 ps (at most 60 ps)
IR drop, VDD / VSS                  0.60% / 0.51% (at most 1%)
Power, workload at TT               84.8 mW
Coverage, lines / branches          97.7% / 95.4%
Mutants, all / control              26 of 30 / 14 of 20
Routing, DRC, LVS                   0 violations, 0 opens, 0 shorts
Die, core, cell area                17,190 / 16,615 / 5,398 um2
==================================  =======================================

3. Engine, whole run (72c3304)
==============================

The engine's whole run with ``--record`` ran every check but its DRC, which
had finished 403 of 558 windows when the machine ran out of memory and
ended the run, with a second whole run beside it. So the run wrote no
report, and its results stand only in its log::

    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    FAIL  crossings    6 of 7 items passed
        fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31]
            (asynchronous) to u_tile_7.scan_in[3] (clk).
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.4893 % (at most 2), 38.4 mV at u_tile_1 (355.671, 599.136)
        fail drop/VSS: 6.1499 % (at most 2), 43 mV at u_tile_5 (355.671, 255.072)

Lock, size, design, structure, rtl, placement, parasitics, corners,
constrained and exceptions passed as well.

Crossings. The 32 tile chain inputs go straight from the ``scan_in`` pins to
the tiles. The tiles' timing views do not carry the scan multiplexers that
``scan_en`` holds in ``func``, so the check took them for asynchronous
inputs into clocked pins. They are listed with that reason (26c0721), and
the check then passed in a run of its own and in the crossings step of the
second whole run (8 of 8 items).

IR drop. The engine feeds each tile's 84.8 mW into its M6 straps through
one-track M7 straps, since M7 may carry no wide strap between the NoC
tracks. Inside a tile's outline the M6-M7 vias carry the tile's 121 mA, and
each M7 strap runs up to 5.4 um between an M8 strap and the tile strap that
it feeds, at 12.5 ohm per um. These runs carry most of the 38 to 43 mV. The
spine's own cells see at most 1.4% and the SRAMs 1.5%. Laying the M8
straps over the tile straps, so that each M8-M7-M6 via stack stands in one
place, would take the M7 runs out of the path. That change needs the engine
rebuilt from its power grid and has not been made.

The second whole run, at 26c0721, was stopped in its DRC step, as it could
not end in the time that was left.

4. Engine layout checks again (26c0721)
=======================================

The layout and timing checks of the engine were run again on their own, on
the same layout, with ``--only`` and ``--record``. Their figures are listed
below, with the whole run's IR drop.

==================================  =======================================
Figure                              Engine, layout of 72c3304
==================================  =======================================
Setup slack, func, SS               +11.7 ps (``result_ready`` into the
                                    result port's spare register)
Hold slack, func and shift, FF      +10.2 ps (``act_data[117]`` port path)
Setup slack, shift, SS              +125.4 ps (APB address path)
Output setup, func, SS              +127.1 ps
Power, workload at TT               848 mW (eight tiles 678 mW)
IR drop, VDD / VSS                  5.49% / 6.15% (at most 2%)
DRC                                 558 windows, no violation
Slack, corners, electrical, power   passed
==================================  =======================================

The clocks check passed as well (16 of 16 items). This run's routing check
and its IR drop on VSS had not ended when this record was written, so it
gave no verdict here, and its ``--record`` figures were not yet written.

5. Engine on a new power grid (30e52f6)
=======================================

Cause. The engine's IR step draws each tile's whole current at one node on
each of its M6 supply straps, at the tile's centre. On the 72c3304 grid the
own check with the tile power spread evenly over the engine's via landings
on the tile straps (``make check-ir``) still read 5.33% VDD and 4.59% VSS
at the worst landings: the one-track M7 straps on a 5.76 um pitch, and the
tile straps at the top and bottom edges far from a same-net M8 strap.

Trials. The grid was rebuilt on the routed 72c3304 database in a scratch
session and judged by the own check (worst tile landing, VDD / VSS):

==============================================================  ================
Grid                                                            Worst landing
==============================================================  ================
As built (M7 5.76 um, M8 1.6 / 10.8 um, M9 1.6 / 21.6 um)       5.33% / 4.59%
M7 every 0.576 um                                               1.20% / 2.89%
and M8 2.0 um on 10.8 um                                        1.10% / 2.62%
and M8 2.0 um on 6.0 um                                         0.64% / 2.08%
and M9 2.0 um wide                                              0.57% / 1.87%
and M9 on 10.8 um                                               0.57% / 1.61%
M7 0.576, M8 1.8 / 6.0, M9 1.8 / 10.8 um (chosen)               0.62% / 1.81%
==============================================================  ================

Widths stay at 1.8 um, under the deck's 2 um maximum. The engine was then
rebuilt from its power grid (30e52f6); the spine's straps stop 0.6 um from
the tiles' sides, after a first try left 229 router violations at the
tiles' edge pins. The router and the ECO stage ended with no violation,
ECO setup +4.8 ps SS and hold +12.0 ps FF.

Whole run. ``signoff run signoff/engine.toml -j 6 --record`` on that layout
ended SIGNOFF OPEN: 28 checks passed, among them drc (558 windows, none),
lvs, routing (6 of 6), slack (setup +13.7 ps SS, hold +9.0 ps FF, shift
setup +106.4 ps), clocks, crossings, power (848.6 mW) and mutants. Only ir
stayed open, because the bump points of the configuration still followed
the old M9 straps and lay on no wire. They were moved onto the new straps
(6fbfa28) and the IR step run alone (``--only ir``, no record):

    ir: drop/VDD 1.07% (7.5 mV), drop/VSS 1.70% (11.9 mV), at most 2%

Its only failing item was the pending row ``engine:ir``, under which nothing
failed any more; the row is removed. No whole run has ended at 6fbfa28, so
the engine is not signed off. The own check reads 0.57% VDD and 1.69% VSS
at the worst tile landing, and 1.45% / 1.11% for the spine's cells and SRAMs.

6. Engine, whole run at 110b564 (layout of 30e52f6)
===================================================

``signoff run signoff/engine.toml -j 6 --record`` on the layout of 30e52f6
with the configuration of 110b564 (bump points on the new M9 straps) took
8,848 s and ended::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =======================================
Check                               Result
==================================  =======================================
slack, func                         setup +13.7 ps SS, hold +9.0 ps FF
slack, shift                        setup +106.4 ps SS, hold +9.0 ps FF
ir                                  VDD 1.07% (7.5 mV), VSS 1.70% (11.9 mV)
drc                                 558 of 2,788 windows, no violation
lvs, routing                        7 of 7, 6 of 6 items passed
power, workload at TT               848.6 mW
==================================  =======================================

The worst setup path runs from the bank SRAM ``u_act_bank.g_macro[2]`` to
the broadcast head, and the worst hold path from the port
``weight_data[115]`` to its port register. The figures of its record
(``runs/signoff.csv``) equal those of the OPEN run of section 5, since the
layout is the same.

7. Engine, whole run on the layout of b5119e3
=============================================

The ECO stage of b5119e3 repairs on the NoC coupling bounds
(``runs/noc_coupling.rst``, section 4). ``signoff run signoff/engine.toml
-j 6 --record`` on the layout that b5119e3 builds, with the sign-off files
of 536884e, took 9,890 s and ended::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =======================================
Check                               Result
==================================  =======================================
slack, func                         setup +8.5 ps SS, hold +11.7 ps FF
slack, shift                        setup +106.4 ps SS, hold +11.7 ps FF
ir                                  VDD 1.07% (7.5 mV), VSS 1.70% (11.9 mV)
drc                                 558 of 2,788 windows, no violation
lvs, routing                        7 of 7, 6 of 6 items passed
power, workload at TT               848.7 mW
==================================  =======================================

The worst setup path now runs from the port ``gather_ready`` to the gather
port's registers, and the worst hold path from the bank's select register
to a broadcast station's scan input. Cell area rose from 7,317 to
7,441 um2 (the ECO's larger repeaters and hold buffers), power by 0.15 mW.
The record in ``runs/signoff.csv`` holds these figures.
