======================================
NoC wires beside the engine's M7 wires
======================================

The chip routes its NoC on every third M7 track across the engine, so every
engine wire on M7 has a NoC wire on one side. The routed engine of f858959
was timed without them. The NoC coupling check (``make check-noc``) now
adds a dummy wire of minimum width over the full height of each reserved
track, extracts the engine again and times it flat with its eight tiles in
``func`` mode. The timer has no crosstalk delay, so the coupling to the NoC
wires is grounded as extracted, doubled (Miller factor 2, a NoC wire
switching against the engine wire, for setup) and dropped (Miller factor 0,
switching with it, for hold). The wires shield the engine wires from each
other in all three cases.

1. First run
============

On the routed engine of f858959 the check added 18,725 fF of coupling to
6,343 engine nets, or 13,182 fF once grounded. Grounded, the slow-corner
setup slack fell from +5.5 to -4.8 ps, on the bank read path from
``u_act_bank.g_macro[2]`` to the broadcast head, whose repeaters' loads
rose from about 6 to about 8.4 fF.

2. Stand-ins in the flow
========================

The ECO stage and the final extraction of the engine now add a stand-in
wire without pins on each reserved track before they extract, and remove
them before any routing (1a753f2). The extraction takes wires without pins
as grounded metal, so the repair rounds and the engine's parasitics carry
the grounded NoC load. The ECO rounds then stopped sizing at +1.0 ps,
because the layout tool's repair judged further steps too costly in area.
A hook that raises the repair's price of the period (``tools/``) let them
end at +3.7 ps.

The engine's ECO stage ended with::

    eco 0 slow  setup     8.6 tns       0.0 hold    20.8 tns       0.0
    eco 0 fast  setup   189.7 tns       0.0 hold    -1.4 tns      -1.4
    eco 1 slow  setup   -36.6 tns    -229.8 hold    26.9 tns       0.0
    eco 2 slow  setup     3.7 tns       0.0 hold    26.9 tns       0.0
    eco 2 fast  setup   186.4 tns       0.0 hold    12.1 tns       0.0
    eco: 2 rounds, 0 routing violations

The first round's 996 hold buffers, for the 50 ps hold time of the SRAM
inputs at the fast corner, rerouted nets near the bank read paths and cost
setup, which the second round recovered.

3. Results
==========

The worst slacks of the check, in ps, are listed below for the engine of
f858959 and for that of 72c3304 (ECO with stand-ins).

==========  ======  ==========  ========  ==========  ==========  ==========
Engine      Corner  Check       Without   Grounded    Miller 2    Miller 0
==========  ======  ==========  ========  ==========  ==========  ==========
f858959     SS      setup       +5.5      -4.8        -161.3      +7.5
f858959     FF      hold        +8.6      +8.6        +8.6        +2.9
72c3304     SS      setup       +11.3     +3.7        -161.3      +11.6
72c3304     FF      hold        +5.7      +8.6        +8.6        -7.1
30e52f6     SS      setup       +10.9     +4.8        -186.3      +10.3
30e52f6     FF      hold        +3.0      +8.6        +8.6        -13.7
b5119e3     SS      setup       +11.7     +9.3        +4.6        +12.0
b5119e3     FF      hold        +8.6      +8.6        +8.6        -3.3
==========  ======  ==========  ========  ==========  ==========  ==========

The grounded case, the design review's model of the NoC neighbours, now
meets timing. The Miller bounds do not. At factor 2 the worst path runs from
``u_tile_7/u_results.result_data[21]`` to the row 3 result station through
seven BUFx2 repeaters on M7, whose loads rise from about 5.5 to 16 fF. At
factor 0 the worst hold is the fast-corner path from the port
``act_data[16]`` to its port register (-7.1 ps).

The engine of 30e52f6 has M7 supply straps every 0.576 um in place of every
5.76 um, so its own M7 wires share two thirds of the engine tracks that they
had, and more of them run beside a NoC track: the check added 14,847 fF of
coupling to 5,049 engine nets (9,644 fF grounded). The grounded case meets
timing (+4.8 ps). The Miller bounds fail by more: the same row 3 result path
from ``u_tile_7`` at factor 2 (-186.3 ps) and the port path from
``act_data[188]`` at factor 0 (-13.7 ps).

4. Repairs on the bounds
========================

From b5119e3 the ECO stage repairs the engine on the bounds themselves. Each
round extracts the stand-ins as nets of their own (each with a port, so that
the extraction keeps their couplings apart) and writes one set of
parasitics a corner: the slow corner reads the couplings to the NoC doubled
(Miller 2) and the fast corner drops them (Miller 0). Setup is thus repaired
against NoC wires switching against the engine wires, and hold against
wires switching with them. The engine's constraints are read again after
each extraction, since the port budgets count from the register nearest
the mean clock arrival, which the constraints choose when read; chosen on
the estimates of the first read, the ECO had read the act_data port paths'
hold at FF 10 ps better than the flat timing did.

The engine's ECO stage, rebuilt from the routed database of 30e52f6 with
the flow of b5119e3, ended with::

    eco 0 slow  setup  -186.6 tns   -1564.6 hold    20.6 tns       0.0
    eco 0 fast  setup   177.1 tns       0.0 hold   -19.4 tns    -517.6
    eco 1 slow  setup  -112.7 tns   -5263.9 hold    28.2 tns       0.0
    eco 1 fast  setup   168.9 tns       0.0 hold     2.8 tns       0.0
    eco 2 slow  setup   -61.5 tns     -61.5 hold    28.2 tns       0.0
    eco 2 fast  setup   183.5 tns       0.0 hold     3.2 tns       0.0
    eco 3 slow  setup     4.6 tns       0.0 hold    28.2 tns       0.0
    eco 3 fast  setup   183.5 tns       0.0 hold     3.2 tns       0.0
    eco: 3 rounds, 0 routing violations

The row 3 result chain now runs on larger repeaters, and the NoC check on
that layout (b5119e3 row above) meets the Miller 2 bound at the slow corner
(+4.6 ps). The Miller 0 bound at the fast corner still misses hold by
3.3 ps, on the port path from ``act_data[145]`` to ``beat_data[145]``. Its
register stands 188 um from the port on the north edge, so the path is long
at both corners: at the slow corner it meets setup by only 7.7 ps with
Miller 2, and the ECO's hold repair found no delay to add that setup could
spare (RSZ-0064, 35 hold buffers tried on its last round). The ECO read
that path at +3.2 ps; the flat check reads -3.3 ps, because it picks the
port budgets' reference register on the Miller 0 parasitics at both
corners, 6.4 ps earlier at FF. Closing it needs the north port registers
placed nearer their ports.

Three trials, all before the constraints were read again each round, showed
that more rounds or a higher price of the period do not close the bounds on
their own: five rounds ended at -5.3 ps Miller 2 setup on the bank read
path to the broadcast head, and a setup margin of 15 ps or a price of the
period of 50 ended at -8.3 ps and -8.7 ps.

5. Open
=======

The Miller bounds are pessimistic, since they switch every NoC wire against
every engine wire at once, but no crosstalk-aware timer is at hand to
replace them. The item stays open as ``noc_m7_coupling`` for the Miller 0
hold miss of 3.3 ps. The tiles' own M6 wires under the NoC are not
modelled, since the tile parasitics come from the tile alone, and shift
mode was not run with the dummy wires.
