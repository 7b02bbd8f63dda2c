=================
make signoff runs
=================

``make signoff`` rebuilds both levels from a clean checkout, runs the whole
sign-off on the tile and then the engine, and then the project's own
checks. It ran twice from clean clones, on adf89da and on f948d2b. Both
built the tile and engine DEF of run route-7 byte for byte (tile
6d81119e..., engine b8029c79...), so every figure below belongs to that
one layout.

1. Sign-off runs
================

The run of adf89da ended as listed below. The tile passed. The engine
failed two checks, and the run was stopped after them, before its ir,
routing, macros, levels, goals and record steps::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    FAIL  crossings    7 of 8 items passed, 1808 s
        fail other/scan_in: scan_in, u_tile_*.scan_in: matches no crossing that an earlier entry has not taken
    FAIL  sdc          20 of 21 items passed, 8262 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more: no [[timing.port]] gives
        input_ns (the SDC has [0, 0.3] ns against the mean clock arrival at SS)

Every other engine check that ran passed: size, structure, design, equiv,
bench, rtl, coverage, gatesim, placement, mutants, lvs, grid, electrical,
parasitics, slack, corners, drc, power, exceptions, clocks and
constrained.

The engine's run was stopped before it wrote its report, so its figures
below are read from the run's own timing reports (``timing/MODE/CORNER``)
and its mutant table (``mutants/mutants.csv``).

======================================  ===========================
Figure                                  Engine, adf89da
======================================  ===========================
Setup slack, func, SS                   +14.3 ps
Hold slack, func, FF                    +9.8 ps
Setup slack, shift, SS                  +109.2 ps
Hold slack, shift, FF                   +9.8 ps
Mutants, all / control                  27 of 30 / 15 of 20 caught
======================================  ===========================

Both failures came from one earlier change. Since cf161fd the tile's own
constraints false-path its scan ports in ``func``, as the engine's do, so
the tile's timing views no longer carry arcs on ``scan_in``. The crossing
entry that excused the engine's 32 tile chain inputs in ``func`` then
matched nothing, and no port limit covered the input delays that the
engine's constraints still give those ports.

* f948d2b removes the crossing entry. The crossings check alone then passed
  on the same layout (7 of 7 items, 289 s).
* 08f2f36 gives the scan ports the shift mode's 0 to 0.3 ns budgets in
  ``func`` too. The sdc check alone then passed on the same layout::

      PASS  sdc          21 of 21 items passed, 4557 s

The run of f948d2b carries the first fix only. Its engine run had passed
19 checks when the session ended it, the crossings check among them (7 of
7 items): size, structure, design, equiv, rtl, bench, coverage, gatesim,
mutants, power, crossings, grid, electrical, parasitics, slack, corners,
lvs, placement and drc. Its ir, routing, macros, clocks, constrained,
exceptions, sdc, levels, goals and record steps had not ended, so it wrote
no engine figures and reached no own check. Its tile run passed again with the
same figures, and wrote them to ``runs/signoff.csv``::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_lane_occupancy_permille=997 bench_macs_per_cycle=255 bench_cycles=36115 synth_cells=36163
        die_area_um2=17190 core_area_um2=16615 cell_area_um2=5392.1 wire_length_um=2.3778e+05 power_mw=84.692
        period_ns=0.7407 setup_slack_ns=0.024905 hold_slack_ns=0.00916 timed_endpoints=21770 exceptions=4
        excepted_endpoints=8

The tile figures of that run are listed below (``report.json``).

======================================  ===========================
Figure                                  Tile, f948d2b
======================================  ===========================
Setup slack, func, SS                   +24.9 ps
Hold slack, func and shift, FF          +9.2 ps
Setup slack, shift, SS                  +4,206 ps
Port register skew                      9.0 ps (at most 37.0 ps)
Clock slew (TT)                         31.5 ps (at most 60 ps)
Static IR drop, worst rail              0.63% (at most 1%)
Power, workload at TT                   84.7 mW
Coverage, lines / branches              97.7% / 95.4%
Mutants, all / control                  26 of 30 / 14 of 20
Utilization after placement             67.1%
Routing, DRC, LVS                       0 violations, 0 DRC markers
                                        judged, traced clean
======================================  ===========================

2. Own checks
=============

The own checks of ``make signoff`` ran on the same layout, built in the
working tree with the flow of 08f2f36. Their result lines are listed below.

===========================  ======  ===================================================================
Check                        Result  Figure
===========================  ======  ===================================================================
``check-floorplan``          PASS    both levels, no item failed
``check-scan-tile``          PASS    4 chains of 1,280 or 1,281 flops, 128 of 128 bits each
``check-scan-engine``        PASS    37 chains
``check-xprop``              PASS    no control output unknown after reset (29 RTL files)
``check-random-start``       PASS    4 cases x 8 seeds, resets of 80 ns
``check-slvt``               PASS    22.15% of 375,938 cells, engine with its tiles (spine 23.34%)
``check-flat``               PASS    func SS setup +10.0 ps, FF hold +9.3 ps; shift SS setup +89.7 ps,
                                     FF hold +9.3 ps; SRAM derates of both levels, 4 of 4 masters
``check-busplan``            PASS    every segment meets timing, least B1 +154.8 ps
``check-clock``              PASS    port registers from the mean at SS: tile 7.6 ps, engine 6.4 ps,
                                     flat 6.6 ps (at most 30 ps)
``check-bcast``              PASS    5 stages in all 8 tiles
``check-noc``                PASS    SS setup +10.0 ps grounded, +4.7 ps at Miller 2; FF hold +9.3 ps
                                     at Miller 0
``check-ir``                 PASS    worst tile landing 0.57% VDD, 1.69% VSS (at most 2%), with the
                                     instance powers of the adf89da run
``check-bumps``              PASS    295 lines of feed points equal their generator's
``check-codebook``           PASS    +336.8 ps behind a codebook read, +336.7 ps behind a code buffer
``check-abstract``           PASS    1,078 pins, 2,135 reserved M7 tracks open, obstructions M1 to M7
``check-pins``               PASS    pin table equal to the abstract
``check-timing-model``       PASS    4,024 arcs at each corner, largest difference 1.96 ps
``check-budgets``            FAIL    ``load_`` inputs of row 2 at 474.4 ps against 450 ps
===========================  ======  ===================================================================

The miss of ``check-budgets`` is listed in ``signoff/pending``. Neither
clean run reached its own checks: the adf89da run stopped at the engine's
failure, as its recipe then did, and the f948d2b run was ended in its
engine run. The hand-off set was
built from the same layout (record "Hand-off views and their checks").

3. Not run
==========

No whole engine run has been made at 08f2f36. The engine's IR drop,
power and coverage figures of this layout were not written, so those of
run signoff-6 on the layout of b5119e3 stand in the run table, and the
engine row of ``runs/signoff.csv`` is that run's. No release run has been
made.

4. Recorded run of 999cc1d
==========================

``make signoff`` ran from a clean clone of 999cc1d with an empty build
folder, with ``--record`` (the default), from 08:28 to 12:51 on a machine
shared with the release run below. It exited 0: SIGNOFF PASS at both levels
and every own check passed. The clone stood outside the project's usual
parent folder, so the sign-off lock check had nothing to compare there
(N/A); the lock was compared in the release run's tile check (PASS) and in
CI. Its verdict lines and own check result lines read::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    scan shift: PASS                      (tile)
    scan shift: PASS                      (engine)
    four-state: PASS
    random start: PASS
    random start check: PASS
    slvt share: PASS
    ir tiles: PASS
    PASS bump points
    PASS codebook path
    PASS abstract
    PASS pin table
    PASS timing model                     (slow, typical, fast)
    PASS tile budgets
    exit 0 2026-12-24 12:51:43

The floorplan, flat timing, bus plan, clock, broadcast and NoC checks print
a bare PASS line, and all passed. The run wrote the engine row of
``runs/signoff.csv``, committed with this record. Its main figures are
listed below against the row it replaces, that of signoff-6 on the layout of
b5119e3.

======================  ==============  ==============
Engine figure           signoff-6       999cc1d
======================  ==============  ==============
Setup slack, SS         +8.5 ps         +13.8 ps
Hold slack, FF          +11.7 ps        +9.8 ps
Shift setup / hold      -               +109.2 / +9.8 ps
Cell area (spine)       7,440.9 um2     7,648.9 um2
Wire length             1,114,450 um    1,283,765 um
Power, TT               848.7 mW        848.6 mW
IR drop                 -               1.70%
Mutants, all / control  -               90% / 75%
Synthesis cells         26,450          26,397
======================  ==============  ==============

The tile's figures equal those of signoff-7 and signoff-8 (setup
+24.9 ps, hold +9.2 ps, IR 0.63%, 84.7 mW).

5. Release run of ecc8d33
=========================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of ecc8d33
(the same layout as 999cc1d) at the same time, from 08:47 to 12:29. The tile
gave SIGNOFF PASS with 29 checks, the lock and record checks among them.
The engine's sign-off was killed by the kernel for lack of memory after
8,010 s, with 23 checks passed (lock among them) and none failed, while
drc, lvs, routing, macros, levels, goals and record had not finished, since two engine sign-off runs at once need
more than the machine's 47 GB. The own checks and ``make handoff`` (23
files) then passed. The release run of the engine has therefore not been
made. It would also have failed its record check, because the engine row
then committed was that of signoff-6, whose wire length lies 15% below this
layout's; the row is now that of the recorded run above.

6. Release run of 76b69c2
=========================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 76b69c2
with an empty build folder, alone on the machine, from 15:22 to 20:15. The
tile's sign-off ended at 16:16 and the engine's at 19:53. The clone stood
where the lock folder is found, so the lock check compared the locked limits
at both levels. The release bars leave nothing open, and the record
check compared the figures with ``runs/signoff.csv``, the row of the
recorded run above. The run exited 0. Its verdict lines and the own
check result lines read::

    SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s             (engine)
    PASS  record       18 of 18 items passed, 0 s           (engine)
    scan shift: PASS                      (tile)
    scan shift: PASS                      (engine)
    four-state: PASS
    random start: PASS
    random start check: PASS
    slvt share: PASS
    ir tiles: PASS
    PASS bump points
    PASS codebook path
    PASS abstract
    PASS pin table
    PASS timing model                     (slow, typical, fast)
    PASS tile budgets
    exit 0 2026-12-24 20:15

The floorplan, flat timing, bus plan, clock, broadcast and NoC checks print
a bare PASS line, and all passed. ``make handoff`` built the 23 files of the
hand-off set, and its manifest names 76b69c2 with no uncommitted change.

The own check reports equal those of the recorded run, apart from folder
names, and the timing model check gives 1.95 ps, 1.93 ps and 1.13 ps as the
largest difference at the slow, typical and fast corners. The run rebuilt
the layout of the recorded run byte for byte: the engine
and tile DEF files, the engine database and both synthesis netlists are
equal, and the engine GDS differs only in the time stamps of its library
and cell records (283 records). The engine's figures are therefore those of
section 4 (setup +13.8 ps at SS, hold +9.8 ps at FF, IR drop 1.70%,
848.6 mW), and the tile's are +24.9 ps, +9.2 ps, 0.63% and 84.7 mW.

The run is release 1.0. Neither the RTL nor the constraints, the flow or
the sign-off configuration have changed since. Later commits change the
bench, add the survivor check and correct documents, and ``make signoff``
at such a commit also runs ``check-survivors``, which the release run did
not.

7. Recorded run of 503024d
==========================

``make signoff`` ran from a clean clone of 503024d with an empty build
folder, with ``--record`` (the default), from 22:51 to 03:30 (run
signoff-10 of the run table). 503024d holds the load and result stations of
rows 1 and 2 beside their tiles' pins (record "Row station boxes"). The
tile's sign-off ended at 23:44 and the engine's at 03:14. The clone stood
where the lock folder is found, so the lock check compared the locked
limits at both levels. The machine also ran partial sign-off runs and own
checks of the same layout in another folder during its first two and a half
hours. The run exited 0. Its verdict lines and own check result lines
read::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan shift: PASS                      (tile)
    scan shift: PASS                      (engine)
    four-state: PASS
    random start: PASS
    random start check: PASS
    mutant 17 stopped by an assertion in 12 of 12 runs
    survivor runs: PASS
    slvt share: PASS
    ir tiles: PASS
    PASS bump points
    PASS codebook path
    PASS abstract
    PASS pin table
    PASS timing model                     (slow, typical, fast)
    PASS tile budgets
    make signoff exit 0 2026-12-25T03:30:11Z

The floorplan, flat timing, bus plan, clock, broadcast and NoC checks print
a bare PASS line, and all eight passed. The own check reports equal those
of trial-3 on the same layout, apart from folder names, and the timing
model check gives 1.46 ps, 1.19 ps and 0.91 ps as the largest difference at
the slow, typical and fast corners, with no arc moved by the view
correction. ``make handoff`` built the 23 files of the hand-off set, and
its manifest names 503024d with uncommitted changes. The only change was
``runs/signoff.csv``, which the run itself had written with ``--record``.

The engine layout is that of run trial-3 byte for byte (DEF, netlist and
SPEF), and the tile's DEF, netlist and SPEF equal those of release-2. The
tile GDS has the same size and differs in 1,410 bytes, the first of them in
the library's time stamp; the others were not read. The run wrote the engine row of
``runs/signoff.csv``, committed with this record, and left the tile row
unchanged. The engine's main figures are listed below against the row it
replaces, that of the layout of 999cc1d (signoff-9, release-2).

=======================  ================  ================
Engine figure            999cc1d           503024d
=======================  ================  ================
Setup slack, SS          +13.8 ps          +9.7 ps
Hold slack, FF           +9.8 ps           +9.0 ps
Shift setup / hold       +109.2 / +9.8 ps  +74.8 / +9.0 ps
Cell area (spine)        7,648.9 um2       7,819.6 um2
Wire length              1,283,765 um      1,307,950 um
Power, TT                848.6 mW          848.7 mW
IR drop, VDD / VSS       1.07% / 1.70%     1.07% / 1.70%
Coverage, engine         98.8% / 97.9%     98.8% / 98.0%
Mutants, all / control   90% / 75%         90% / 75%
Synthesis cells          26,397            26,397
=======================  ================  ================

The setup path of the engine is now a north port input (``result_ready``
into a spare entry of the result port register, +9.7 ps), and the hold path
a weight data input into its beat register (+9.0 ps). The shift setup is an
APB read path, timed with the APB clock's input delay. The branch coverage
rose by one branch with the stalls run of 2135e62, and signoff-10 is the
first whole run with that bench. The tile's figures equal those of
release-2 (setup +24.9 ps, hold +9.2 ps, IR 0.63%, 84.7 mW).

``check-formal`` joined the own checks at 716d50d, after this run started,
and is not among its lines. The release bars have not been run on this
layout.
8. Recorded run of a5fa56d
==========================

``make signoff`` ran from a clean clone of a5fa56d with an empty build
folder, with ``--record``, from 14:22 to 17:13 (run signoff-11 of the run
table), alone on the machine. a5fa56d holds the spine RTL repairs of c1c8a00
(record "Spine RTL repairs at c1c8a00"), the bench of 16dfd1b with their
tests, and the bus plan segment G1 of af80b62. The tile's sign-off ended
at 14:58. The lock check compared the locked limits at both levels. The run
exited 0. Its verdict lines and own check result lines read::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan shift: PASS                      (tile)
    scan shift: PASS                      (engine)
    four-state: PASS
    random start: PASS
    random start check: PASS
    mutant 17 stopped by an assertion in 12 of 12 runs
    survivor runs: PASS
    formal runs: PASS
    slvt share: PASS
    ir tiles: PASS
    PASS bump points
    PASS codebook path
    PASS abstract
    PASS pin table
    PASS timing model                     (slow, typical, fast)
    PASS tile budgets

The floorplan, flat timing, bus plan, clock, broadcast and NoC checks print
a bare PASS line, and all eight passed. It is the first ``make signoff``
that ran ``check-formal`` (four jobs, 37.2 s of task time). The bus plan
check passed every segment, G1 included (78 paths, 142 um, +203.5 ps), B1
being the tightest at +140.3 ps. ``make handoff`` built the 23 files of the
hand-off set, and its manifest names a5fa56d with uncommitted changes, which
were ``runs/signoff.csv`` as the run wrote it.

The engine was laid out anew, since its synthesis changed. The ECO stage
closed in three rounds with no router violation. The tile was rebuilt from
the same RTL and gave the figures of signoff-10 (setup +24.9 ps, hold
+9.2 ps, 84.7 mW). The engine's main figures are listed below against those
of signoff-10.

=======================  ================  ================
Engine figure            503024d           a5fa56d
=======================  ================  ================
Setup slack, SS          +9.7 ps           +7.4 ps
Hold slack, FF           +9.0 ps           +9.5 ps
Shift setup / hold       +74.8 / +9.0 ps   +160.8 / +9.5 ps
Cell area (spine)        7,819.6 um2       7,825.1 um2
Wire length              1,307,950 um      1,311,258 um
Power, TT                848.7 mW          848.6 mW
IR drop, VDD / VSS       1.07% / 1.70%     1.07% / 1.70%
Coverage, engine         98.8% / 98.0%     98.8% / 98.1%
Mutants, all / control   90% / 75%         90% / 80%
Synthesis cells          26,397            26,484
=======================  ================  ================

The setup path of the engine is now ``route_valid`` into the spare entry of
the route port register (+7.4 ps), and the hold path an activation data
input into its beat register (+9.5 ps). The tile budgets hold with 12.9 ps
to spare on the broadcast inputs (437.1 of 450 ps) and 71.7 ps on
``rst_n``. The control draw catches 16 of 20 mutants, against 15 in
signoff-10, and its survivors are 91, 99, 102 and 103. Survivors 14, 17 and
19 remain in the whole draw. The bench runs took 42 s in all, and the bench
step notes that over 40 s the gate-level and mutant checks slow down.

The release bars have not been run on this layout.
