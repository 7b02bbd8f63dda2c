=====================
First mutant runs
=====================

The sign-off command's mutant check was run on the engine, whose bench
covers both levels (``signoff run signoff/engine.toml --only mutants``).

1. Unmutated run failed
=======================

At 7cc29f3 the check stopped before drawing, because the workload run failed
on the RTL as the check reads it::

    error run: with no mutant on, run test=workload of mme_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL 20 mismatches in test=workload
    MISMATCH result beat 0 (tag 500000) got/expected: ch1 0000/489a ...

Every channel but the first of each output beat read zero. The check writes
the scatter's variable part-select on the left
(``out_data[16*scale_position[3] +: 16]``) as a part-select of a 16-bit
value with a negative base, which the simulator takes as wholly out of
range. The same write was moved to constant selects under a one-hot enable
(bfe5432), which gives the same hardware, and the unmutated runs then passed.

2. Result
=========

The second run (bfe5432, 24 minutes at 4 cores) reported::

    FAIL  mutants      1 of 2 items passed, 1424 s
          fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The control draw passed. The survivors of the draw over all modules are the
accumulate and combine adders' rounding in the subtract path (0, 28, 29,
30), a low bit of the exact four-term sum (9), one data bit of the result
port register (13), the batch counter's clear by the core reset (14), the
count of an empty batch (19) and the valid of broadcast row station 0 held
high (17). The bench data seldom reaches FP32 additions with lost bits or
four-term sums with their lowest bits set, and no run reads BATCHES after a
core reset or after an empty batch. The sequencer stalls a row only at its
first steps, which load their partial sums, so survivor 17 may have no legal
stimulus.

3. Better tests
===============

Every output passes through BF16 rounding, which keeps 8 bits, so a one-unit
FP32 rounding error in an accumulation never showed in the bench's ordinary
data. Two data flavours were added to the model and the bench (3d375f3): one
whose row sums cancel exactly, so the result is the accumulated rounding
error, and one that puts each row result next to a BF16 tie. The regroup run
also ends an empty batch and reads BATCHES. The check then caught 26 of 30
over all modules and 15 of 20 in control logic, and both bars were met. In
CI at 784a9f4 it passed again.

The survivors left are 13 (a result data bit that differs only while
``result_valid`` is low), 14 (a register that the same reset clears through
its only source), 17 (the sequencer stalls a row only at its second step,
where the repeated step adds zero) and 19 (a completion pulse that cannot
meet a second one in the next cycle). No stimulus that the specification
allows was found for them.

4. Port data between beats
==========================

The draw was repeated on the same RTL and gave the same numbers, with
survivors 13, 14, 17 and 19 among those of all modules::

    survivor 13 (all): rtl/mme_skid.sv:48: u_result_port.out_data[161] stuck at 0 in 'out_data <= in_data;'
    survivor 14 (all): rtl/mme_control_core.sv:124: u_control.u_core.core_rst stuck at 0 as the condition of 'if (core_rst) begin', in the logic of u_control.u_core.batch_counted
    survivor 17 (all): rtl/mme_bcast_station.sv:28: g_bcast_row[0].u_station.out_valid stuck at 1
    survivor 19 (all): rtl/mme_batch_tracker.sv:59: 'head_done || empty_batch' stuck at 0, in the logic of u_batch_tracker.done_owed

Mutant 13 clears bit 161 of the result port register at every edge that
brings no new beat, so the data changes while ``result_valid`` is low. The
port registers load only with a beat, and Ettringite-MME interface, section 2,
now states that ``gather_data``, ``result_data`` and ``result_tag`` hold
between beats. The bench checks both ports in every cycle of every run,
except from the fall of ``rst_n`` until the core is out of reset, and the
weights run then stops on the mutant::

    [3001000] MISMATCH result beat changed with result_valid low: tag 0c0002 to 0c0002, data bits 161

The gather half of the check failed in the same way on a copy of the engine
that drives ``gather_data`` to zero between requests. No run was added,
because the bench already has the twelve runs that the sign-off command
allows.

The other three change no output under any stimulus that the specification
allows, and they remain misses.

* Mutant 14 lets ``batch_counted`` follow ``batch_done`` during a core reset.
  ``batch_done`` is cleared at the first edge of the reset, and the counter is
  cleared at every edge of it, so the count differs only after a core reset
  of one cycle. The minimum reset is 80 ns (Ettringite-MME interface,
  section 11.4), about 108 cycles of ``clk``.
* Mutant 17 holds the step valid of row 0 high. The sequencer keeps its step
  at 0 between rows and stalls a row only at step 2, because the row room
  falls only after a push. A trace of all twelve runs in the simulator showed
  the row 0 station idle at steps 0 and 2 alone, with zero activations in
  every cycle without a step. An extra step 0 loads a partial sum that the
  real step 0 loads again, and an extra step 2 adds the four-term sum of zero
  activations, which is +0, or NaN where the real step 2 is NaN as well.
* Mutant 19 drops an owed count when a second completion follows it in the
  next cycle. A count is owed only when an empty batch ends in the cycle in
  which a final result beat transfers. The next cycle can bring neither
  event, because the regroup passes through RECORDS_DONE for a single cycle
  and the beat after a final beat is a half 0 beat, which ends no batch.

An assertion on internal signals could tell 14 and 17 from the design, for
example the row 0 valid against the sequencer's issue, while 19 changes no
register in any state that the design reaches. The sign-off command rejects
a bench that binds into the design (design check, item ``bench/inside``),
and its mutant runs simulate a flattened netlist in which only the macro
instances keep their names, so no such assertion was added.

The four survivors before and after the check of port data are listed
below.

========  ==========================================  ==========  ==============
Mutant    Change                                      Before      After
========  ==========================================  ==========  ==============
13        result data bit 161 cleared between beats   survived    caught
14        ``batch_counted`` kept through core reset   survived    survived
17        row 0 step valid stuck at 1                 survived    survived
19        owed batch count not held                   survived    survived
All       30 drawn over all modules                   26 caught   27 caught
Control   20 drawn in control logic                   15 caught   15 caught
========  ==========================================  ==========  ==============

Each draw took 17 minutes at 4 jobs. The runs were::

    signoff run signoff/engine.toml --only mutants -j 4
    signoff run signoff/engine.toml --only lock,design,bench,coverage

The second passed with the twelve runs taking 35.6 s together. The control
survivors 91, 97, 99, 102 and 103 were not examined.

5. Survivors 14, 17 and 19
==========================

The three survivors of section 4 were examined again against the RTL, with
the ideas that a one-cycle core reset could come from a register write, that
a negative zero could show the extra step of mutant 17, and that two
completions could follow each other in the tracker. None of them holds. No
mutant of the three changes an output under stimulus that the specification
allows, so no run was added and the bench, the model and the cases are
unchanged. Each argument is given below with the run that supports it.

5.1 Batch counter kept through a core reset (14)
------------------------------------------------

``core_rst`` has one source, the register in ``mme_control_core`` behind the
two-flop synchronizer of ``rst_n``. CTRL holds only ``enable`` and
``blocks_m1``, and no register write, APB reset or other event of the core
asserts it. It is therefore high for as many ``clk`` cycles as ``rst_n`` is
sampled low.

The mutant lets ``batch_counted`` follow ``batch_done`` at every edge of the
reset. The batch tracker clears ``batch_done`` at the first edge and the
counter is cleared at every edge, so from the second edge on both hold the
same state. The count differs only after a reset of exactly one cycle that
meets a ``batch_done`` pulse. The minimum reset is 80 ns, about 108 cycles of
``clk`` (Ettringite-MME interface, section 11.4).

A copy of the apb run that drops ``rst_n`` so that ``core_rst`` meets
``batch_done`` was run on the design and on the mutant, and was not kept.
BATCHES read after the reset is given below for each reset length.

===================  ======  ======
``rst_n`` low        Design  Mutant
===================  ======  ======
1 cycle (0.74 ns)    0       1
2 cycles             0       0
108 cycles (80 ns)   0       0
===================  ======  ======

The one-cycle pulse gave the only difference::

    GLITCH offset 4 BATCHES 1 slverr 0

5.2 Row 0 step valid stuck at 1 (17)
------------------------------------

The sequencer registers its step counter into ``step_index`` in every cycle,
and the stations carry it with the valid. Between rows the counter stays at
0. Within a row a step is held back only by ``row_room``, which the scatter
lowers only in the cycle after a push, and a push comes with step 0. Step 1
issues before the fall, so every stall is at step 2. With the mutant the two
tiles of row 0 see extra steps with index 0 or 2 alone. Their activations
are zero, because the bank's lane selects are low in every cycle without a
step.

* An extra step 0 reads code word 0 and loads the even partial sum. The real
  step 0 of the next row reads the word and loads the sum again, and the
  hold copy of the previous row is taken no later than the edge at which a
  step after step 1023 can write. The release pulses are taken only with steps 1020 and 1023.
* An extra step 2 adds the four-term sum of zero activations to the even
  partial sum. That sum is exactly zero and rounds to +0 whatever the signs
  of the products (Ettringite-MME numerics, section 2), or it is NaN when the
  weight of step 2 is NaN, and the real step 2 is then NaN as well. Extra
  steps in consecutive cycles read the partial sum before the previous write,
  but each writes the same value.

A negative zero cannot tell the extra step apart. Activations of -0 (0x80)
with positive weights give products of -0, but their exact sum is a zero of
the fixed-point field, which ``mme_fp32_round`` and the model both turn into
+0 (the example "80 80 80 80" of Ettringite-MME numerics, section 5.1). A
partial sum is therefore never -0 (Ettringite-MME numerics, section 3), and
adding +0 returns it unchanged.

5.3 Owed batch count (19)
-------------------------

``done_owed`` is set only when a final result beat (``head_done``) and the end
of an empty batch (``empty_batch``) fall in the same cycle. The mutant drops
the owed count only when a third completion comes in the next cycle, which
cannot happen.

* ``head_done`` needs a half 1 beat, and the beat after a half 1 beat is a
  half 0 beat (Ettringite-MME interface, section 7.2), so it is never high in
  two consecutive cycles.
* ``empty_batch`` is registered from state ``RECORDS_DONE`` of the regroup
  with no accepted token. The regroup then passes through ``CLEAR`` to
  ``COLLECT`` and must take another record with ``route_last`` before it
  returns, so two pulses are at least three cycles apart.

The term ``done_owed && (head_done || empty_batch)`` is therefore never true
in a state that the design reaches. Two completions in consecutive cycles
are possible (a final beat, then an empty batch), but they do not set
``done_owed``.

5.4 Runs
--------

A copy of the bench with a monitor bound to internal signals, which the
sign-off design check does not accept and which was not kept, counted the
events below over the twelve runs on the design.

=========================================================  ===================
Event                                                      Count
=========================================================  ===================
Shortest ``core_rst`` pulse                                108 cycles
Idle cycles of row 0 at step index 0                       659,933
Idle cycles of row 0 at step index 2                       22,606, in one
                                                           stall of the
                                                           stalls run
Idle cycles of row 0 at any other index                    0
Completions in consecutive cycles                          0
Final beat and empty batch in the same cycle               0
=========================================================  ===================

The mutant check was then run on the unchanged RTL and bench::

    signoff run signoff/engine.toml --only lock,design,bench,mutants -j 4

It passed, with the same draws and the same survivors as section 4. The
check's line and its two items in ``report.json`` read::

    PASS  mutants      2 of 2 items passed, 1335 s
    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The survivors before and after this examination are listed below.

========  ==========================================  ==========  =====================
Mutant    Change                                      Before      After
========  ==========================================  ==========  =====================
14        ``batch_counted`` kept through core reset   survived    survived, needs a
                                                                  one-cycle reset
17        row 0 step valid stuck at 1                 survived    survived, no legal
                                                                  stimulus
19        owed batch count not held                   survived    survived, unreachable
All       30 drawn over all modules                   27 caught   27 caught
Control   20 drawn in control logic                   15 caught   15 caught
========  ==========================================  ==========  =====================

The bench figure ``bench_cycles`` stays at 36,115. The bench runs took 69 s
together in this run, on a machine shared with two sign-off runs, against
35.6 s in section 4. The coverage check was not run. The control survivors
91, 97, 99, 102 and 103 were not examined. Two gaps remain in the bench: the
broadcast stalls only once, in the stalls run, since the backpressure run
never fills the 14 row slots of the scatter, and batches never overlap, so
the tracker's four entries and the count of an empty batch that ends with a
final beat are not tested.

6. Survivor states under bound checks
=====================================

The sign-off mutant check reads the RTL with its assertions removed before
it plants a mutant, so the engine's own assertions cannot stop one there.
One of them, the lead check of the engine top, requires every broadcast row
station to repeat the head station two cycles later, and that is exactly
what mutant 17 breaks. The sign-off bench may not reach inside the design,
so the states that mutants 14 and 19 need cannot be watched there either.

``make check-survivors`` (``scripts/survivor_runs.py``) therefore runs the
twelve bench runs of the sign-off bench in the simulator, with two checks
bound into the engine from ``tb/survivors/survivor_checks.sv``. The first
requires every core reset to last two cycles or more, the state that
mutant 14 needs being a single-cycle reset. The second requires that an
owed batch count never meets a further completion, the only state in
which mutant 19 differs. A copy of the RTL with mutant 17 applied (the row
0 station's valid held at 1) runs the same twelve runs with the engine's
own assertions in force. Both bound checks start after the first reset of
four cycles, as the engine's assertions do, because a random power-up state
can give a single-cycle core reset before ``rst_n`` arrives.

The results at 1448294 are given below. Each planted fault makes the state
of one bound check reachable, and was run once to see the check fail.

=====================================  ==========  ===================================
Run                                    Result      First message
=====================================  ==========  ===================================
Design, bound checks                   12 of 12    none
                                       passed
Mutant 17, engine assertions           12 of 12    lead check of row 0 at 89 ns
                                       stopped
Planted ``core_pulse``, one-cycle      12 of 12    core reset of one cycle
core reset at each batch completion    failed
Planted ``owed_sticky``, owed count    12 of 12    owed count met by a completion
held once set                          failed      (4 runs), no BENCH PASS (8)
=====================================  ==========  ===================================

The report of the design run ends with these lines::

    mutant 17  test=apb                   FAIL: ERROR: mme_engine.sv:921: [ProcAssertFail] concurrent assertion failed

    mutant 17 stopped by an assertion in 12 of 12 runs
    survivor runs: PASS

Mutant 17 is thus stopped by the design's own assertion in every run, but
the sign-off draw still counts it as a survivor, since that check strips
the assertion. Mutants 14 and 19 remain survivors of the draw as well. The
bound checks show that the states they need do not arise in the twelve
runs, which is a statement about this stimulus and not a proof over all
legal stimulus. No formal proof was run. The whole check takes about 75 s
on four simulator threads.

7. Open batches in the stalls run
=================================

The counts of section 5.4 showed two gaps in the bench: the broadcast
stalled only once, and batches never overlapped, so the tracker never held
more than one entry and ``done_owed`` was never set. From 2135e62 the
stalls run lets single rows out of the held result port, and then offers six
one-row batches and four batches without an accepted record behind it. The
bench checks at the ports that the fifth batch issues no request and that
later records wait while four batches wait for results, and it places three
final beats in, one cycle after and one cycle before the cycle in which an
empty batch ends, reading BATCHES after each. The workload run and its
figures are unchanged.

A copy of the bench with a monitor bound to internal signals, which was not
kept, counted the events below over the twelve runs before and after the
change.

=========================================================  =========  ==========
Event                                                      Before     2135e62
=========================================================  =========  ==========
Most tracker entries in use                                1          4
Cycles with ``full`` asserted                              0          3,867
Cycles a record waited at the route port                   0          13,338
``done_owed`` set                                          0          1
Completions in consecutive cycles                          0          2
Broadcast stalls, all at step 2                            1          3
=========================================================  =========  ==========

A tracker copy that drops the owed count (``batch_done`` without
``done_owed``) fails the new stalls run with four BATCHES mismatches, where
the bench before passed with the same fault, and a copy whose ``full``
stays low fails on the request check. On the same content, the sign-off
checks gave the lines below (the lock check had nothing to compare in that
clone)::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 1481 s
    PASS  coverage     3 of 3 items passed

The mutant draw gave 27 of 30 and 15 of 20 again, with the same survivors,
since survivor 19 differs only when an owed count meets a further
completion, which the monitor still never saw. Line coverage rose to
98.8% (1,311 of 1,327) and branch coverage to 98.0% (600 of 612), the new
branch being the regroup's wait for the sequencer. The bench runs took 64 s
in all on a machine shared with a sign-off run, against 69 s for the
unchanged bench on the same machine, so the 40 s that the sign-off bench
allows was not measured on an idle machine.

8. Formal proofs of survivors 14 and 19
=======================================

The bound checks of section 6 show that the states which mutants 14 and 19
need do not arise in the twelve bench runs. ``make check-formal``
(``scripts/formal_runs.py``) now proves that they cannot arise under any
stimulus that the interface allows. It runs four SymbiYosys jobs from
``formal/``, each with a prove task and a cover task, into
``build/checks/formal``, and passes only when every task ends PASS. A task
that ends FAIL, UNKNOWN or ERROR, runs out of its 240 s, or leaves no status
fails the check.

8.1 Jobs
--------

Each job binds a property module into the smallest part of the RTL that
carries its step of the argument, and reads the RTL files unchanged. The
proof front end cannot read the implications of the engine's own
assertions, so the RTL is read without them and the property modules raise
their obligations through separate cells. The cover tasks show that the
states around each property stay reachable under the assumptions.

Every solver step is one rising edge of ``clk``. ``rst_n`` is a free input
at each edge, which is what the first flop of the RTL's two-flop
synchronizer can capture from an asynchronous pin, a metastable sample
resolving to either level. The synchronizer and the ``core_rst`` register
are the RTL's own. In the control job every register of the ``apb_clk``
domain is cut to a free value in each ``clk`` cycle, which covers any
frequency and phase of ``apb_clk``. None of these registers reaches
``core_rst`` or the batch counter. The other jobs hold only ``clk``
registers. The SRAM macros return a free word in every cycle, and the
scatter's clock gates are modelled open, since the registers behind them
hold result values only.

The jobs and their properties are listed below.

=============  ================================  ===============================================  ============
Job            Part of the RTL                   Properties                                       Prove engine
=============  ================================  ===============================================  ============
core_reset     ``mme_control``                   no core reset of one cycle, and a model of        k-induction
                                                 mutant 14's counter equal to ``batch_count``
batch_tracker  ``mme_batch_tracker``             an owed count never meets a completion, a         k-induction
                                                 model of mutant 19's ``batch_done`` equal to
                                                 the design's, ``batch_done`` low after a cycle
                                                 of core reset
result_half    ``mme_scatter`` and the result    taken beats alternate half 0 and half 1, no       PDR
               port register, connected as in    half 1 beats taken in consecutive cycles
               ``mme_engine``
empty_batch    ``mme_regroup``                   no empty batch ends in consecutive cycles         k-induction
=============  ================================  ===============================================  ============

Mutant 14 differs only if a core reset of exactly one cycle meets
``batch_done``, and core_reset proves that no such reset occurs after the
first core reset of two cycles or more. Mutant 19 differs only if an owed
count meets a further completion. The batch_tracker job proves that it
cannot, given that neither kind of completion comes in two consecutive
cycles, and result_half and empty_batch prove these two facts on the
modules that drive ``result_tag`` and ``empty_batch``. Every property holds from the cycle
after the first core reset on, as the engine's own assertions do, because
a random power-up state can give any pattern before ``rst_n`` reaches the
core.

8.2 Assumptions
---------------

The assumptions of the prove tasks are listed below. Each is written in its
property file with its reason.

=============  ==================================================  ==================================================
Job            Assumption                                          Reason
=============  ==================================================  ==================================================
core_reset     once ``rst_n`` is sampled low, it is sampled low    the minimum reset of 80 ns spans about 108
               at two ``clk`` edges or more                        ``clk`` cycles (Ettringite-MME interface,
                                                                   section 11.4)
core_reset     ``batch_done`` is low in the cycle after a cycle    proved as a property of batch_tracker
               with ``core_rst`` high
batch_tracker  no two empty batch ends in consecutive cycles       proved by empty_batch
batch_tracker  no two half 1 beats taken in consecutive cycles     proved by result_half
=============  ==================================================  ==================================================

The engine connects the same ``core_rst``, ``batch_done``,
``empty_batch``, ``result_tag`` and ``result_valid && result_ready`` nets
between these modules. The sources of the last two assumptions are proved
with all their inputs free, so the chain has no circular step.

8.3 Results
-----------

The results of ``make check-formal`` on the frozen RTL of 0f158fb are given
below, with the time of each task. The whole check took 36.6 s at two tasks at a time, on a
machine shared with a sign-off run.

=============  ======  ========  ======  ========  ==========================================
Job            Prove   Time (s)  Cover   Time (s)  Cover reached
=============  ======  ========  ======  ========  ==========================================
core_reset     PASS    1.1       PASS    1.4       a later reset meeting ``batch_done``,
                                                   a count after its release
batch_tracker  PASS    0.9       PASS    1.0       an owed count, a completion two cycles
                                                   after it was set
result_half    PASS    12.8      PASS    32.8      two beats taken back to back through the
                                                   spare entry, at step 56
empty_batch    PASS    3.8       PASS    3.9       two empty batch ends three cycles apart
=============  ======  ========  ======  ========  ==========================================

``FORMAL_PLANT`` plants a fault into a copy of the RTL, which must fail the
prove task of its job with a counterexample. The two faults of section 6
were planted for mutants 14 and 19, and one fault for each source job. The
results are given below.

=============  =============================================  ===============================================
Plant          Change                                         Result
=============  =============================================  ===============================================
core_pulse     ``core_rst`` also rises for one cycle after    core_reset FAIL, no core reset of one cycle
               ``batch_done``                                 fails at step 5
owed_sticky    ``done_owed`` set by every final beat and      batch_tracker FAIL, owed count met by a
               held                                           completion at step 3
half_repeat    the scatter's half stays 1 after a beat        result_half FAIL, both properties at step 110
empty_repeat   the regroup stays in ``RECORDS_DONE`` with     empty_batch FAIL at step 4
               no accepted record
=============  =============================================  ===============================================

In the core_pulse trace ``core_rst`` is high for two cycles, low for one in
which ``batch_done`` is high, then high for the single cycle at step 4. The
report line reads::

    core_reset      prove  FAIL         1.3s  trace core_reset_prove/engine_0/trace.vcd; u_no_single_reset failed at step 5

Three further runs on copies of the property files, which were not kept,
showed that the properties depend on their assumptions. With ``rst_n``
allowed low at a single edge, the one-cycle reset fails at step 4, and with
that property removed the counter model of mutant 14 differs from the
design at step 5. Without the assumption on half 1 beats, the
``batch_done`` model of mutant 19 differs from the design. The check
itself failed on a proof command that leaves no status, and on a time
limit of 5 s, which stopped result_half as TIMEOUT.

8.4 Open points
---------------

The proofs show that neither mutant changes the batch counter or anything
behind it under any legal stimulus, so both are equivalent to the design
from the first core reset on. The sign-off draw still counts them
as survivors, since its check cannot see internal states. The following
points were not proved or not run.

* The four jobs are joined by the argument of section 8.1 and not in one
  proof. The result path repeats the connections of ``mme_engine`` by
  hand, so a change of them there is not seen.
* The engine's own assertions are not read by the jobs.
* Nothing is claimed from power-up until the first core reset.
* ``check-formal`` is a test step and an own check of ``make signoff`` from
  the commit that adds it. The sign-off run signoff-10 of 503024d started
  before it and does not include it.
