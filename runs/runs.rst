=============
Run table   
=============

Each row is one run that decided something. Slacks are in ps at the slow
corner (SS) for setup and the fast corner (FF) for hold, with the derates and
uncertainty of the constraints. Area is the die area in um2. A dash means
that the run did not reach the stage that gives the figure.

==========  =======  ======  ==============  ======  ========  ======  ========  =====  ========  ===================
Run         Commit   Level   Stage reached   WNS     TNS       Hold    Overflow  DRC    Area      Record
==========  =======  ======  ==============  ======  ========  ======  ========  =====  ========  ===================
place-1     d1df02b  tile    placement       +17.7   0         -       -         -      17,146    place_trial.rst
place-1     d1df02b  engine  placement       +32.8   0         -       -         -      278,246   place_trial.rst
ci-1        93f0317  tile    placement       +16.0   0         -       -         -      17,146    place_trial.rst
ci-1        93f0317  engine  placement       +24.9   0         -       -         -      278,246   place_trial.rst
mutants-1   7cc29f3  engine  mutants (fail)  -       -         -       -         -      -         mutants_first.rst
mutants-2   bfe5432  engine  mutants 21/30   -       -         -       -         -      -         mutants_first.rst
mutants-3   3d375f3  engine  mutants 26/30   -       -         -       -         -      -         mutants_first.rst
route-1     24bc65f  tile    detailed route  -       -         -       0         8      17,190    route_first.rst
route-2     784a9f4  tile    final GDS       +19.2   0         +8.9    0         0      17,190    route_first.rst
route-2     784a9f4  engine  final GDS       +30.3   0         +7.0    0         0      278,611   route_first.rst
route-3     f858959  tile    final GDS       +21.9   0         +8.6    0         0      17,190    route_first.rst
route-3     f858959  engine  final GDS       +5.5    0         +12.1   0         0      278,611   route_first.rst
noc-1       f858959  engine  flat, NoC       -4.8    -21.3     +8.6    -         -      278,611   noc_coupling.rst
route-4     72c3304  engine  final GDS       +3.7    0         +12.1   0         0      278,611   noc_coupling.rst
signoff-1   f858959  tile    sign-off FAIL   +20.0   0         +8.1    -         0      17,190    signoff_first.rst
signoff-2   72c3304  tile    SIGNOFF PASS    +20.0   0         +8.1    -         0      17,190    signoff_first.rst
signoff-3   72c3304  engine  sign-off FAIL   +11.7   0         +10.2   -         0      278,611   signoff_first.rst
route-5     30e52f6  engine  final GDS       +4.8    0         +12.0   0         0      278,611   signoff_first.rst
signoff-4   30e52f6  engine  SIGNOFF OPEN    +13.7   0         +9.0    -         0      278,611   signoff_first.rst
signoff-5   110b564  engine  SIGNOFF PASS    +13.7   0         +9.0    -         0      278,611   signoff_first.rst
route-6     b5119e3  engine  final GDS       +4.6    0         +3.2    0         0      278,611   noc_coupling.rst
noc-2       b5119e3  engine  flat, NoC       +4.6    0         -3.3    -         -      278,611   noc_coupling.rst
signoff-6   536884e  engine  SIGNOFF PASS    +8.5    0         +11.7   -         0      278,611   signoff_first.rst
route-7     e32c8b8  engine  final GDS       +4.7    0         +10.2   0         0      278,611   port_band.rst
noc-3       e32c8b8  engine  flat, NoC       +4.7    0         +9.3    -         -      278,611   port_band.rst
signoff-7   adf89da  tile    SIGNOFF PASS    +24.9   0         +9.2    -         0      17,190    make_signoff.rst
signoff-7   adf89da  engine  sign-off FAIL   +14.3   0         +9.8    -         0      278,611   make_signoff.rst
signoff-8   f948d2b  tile    SIGNOFF PASS    +24.9   0         +9.2    -         0      17,190    make_signoff.rst
budget-1    999cc1d  engine  final GDS       +3.0    0         +10.2   0         0      278,611   budget_repair.rst
signoff-9   999cc1d  tile    SIGNOFF PASS    +24.9   0         +9.2    -         0      17,190    make_signoff.rst
signoff-9   999cc1d  engine  SIGNOFF PASS    +13.8   0         +9.8    -         0      278,611   make_signoff.rst
release-1   ecc8d33  tile    SIGNOFF PASS    +24.9   0         +9.2    -         0      17,190    make_signoff.rst
release-1   ecc8d33  engine  killed, memory  -       -         -       -         -      278,611   make_signoff.rst
release-2   76b69c2  tile    SIGNOFF PASS    +24.9   0         +9.2    -         0      17,190    make_signoff.rst
release-2   76b69c2  engine  SIGNOFF PASS    +13.8   0         +9.8    -         0      278,611   make_signoff.rst
survivor-1  1448294  engine  own check PASS  -       -         -       -         -      -         mutants_first.rst
trial-1     f948d2b  engine  final GDS       +1.8    0         +11.2   0         0      278,611   views.rst
trial-2     f797515  engine  ECO, stopped    -71.5   -277.1    +11.4   0         -      278,611   stations.rst
trial-3     503024d  engine  final GDS       +4.8    0         +10.9   0         0      278,611   stations.rst
signoff-10  503024d  tile    SIGNOFF PASS    +24.9   0         +9.2    -         0      17,190    make_signoff.rst
signoff-10  503024d  engine  SIGNOFF PASS    +9.7    0         +9.0    -         0      278,611   make_signoff.rst
signoff-11  a5fa56d  tile    SIGNOFF PASS    +24.9   0         +9.2    -         0      17,190    make_signoff.rst
signoff-11  a5fa56d  engine  SIGNOFF PASS    +7.4    0         +9.5    -         0      278,611   make_signoff.rst
==========  =======  ======  ==============  ======  ========  ======  ========  =====  ========  ===================

The WNS of noc-1 and route-4 is that of flat timing with the NoC wires
grounded. The sign-off rows give the sign-off command's own figures, and
signoff-3 combines the whole run, ended in its DRC step, with the layout
checks run again on their own. signoff-4 left only ir open (bump points off
the new M9 straps); its IR step alone passed at 6fbfa28. signoff-5 ran on
the layout of 30e52f6 with the configuration of 110b564. The WNS and hold
of route-6 are the ECO's own, with the NoC couplings at Miller factor 2 at
the slow corner and 0 at the fast; those of noc-2 are the NoC check's
Miller 2 setup and Miller 0 hold. The layout of route-6 was built from the
routed database of 30e52f6 with the flow of b5119e3, and CI's rebuild of
b5119e3 from a clean clone gave the same DEF. signoff-6 ran on that layout
with the sign-off files of 536884e. Rows route-7 and noc-3 ran on the flow
of e32c8b8, which adds the port band and the station boxes. Their WNS and
hold are those of the ECO and of the NoC check, as for route-6 and noc-2.
signoff-7 and signoff-8 are the ``make signoff`` runs from clean clones;
both rebuilt the layout of route-7 byte for byte, and the engine run of
signoff-7 failed its crossings and sdc checks and was stopped before its
last steps. trial-1 held the row 1 and row 2 load stations on their row
lines; its WNS and hold are those of its ECO. trial-2 ran the flow of
f797515 with the row 1 and row 2 load and result stations boxed in the
centre channel beside their pins; its figures are those of ECO round 4, the
last that reported, before the run was stopped in the router. trial-3 ran
the station lines that 503024d commits, from the release netlists; its WNS
and hold are those of its ECO. signoff-10 is the ``make signoff`` run of
503024d from a clean clone; it rebuilt the layout of trial-3 byte for byte.
