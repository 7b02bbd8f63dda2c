============================
Spine RTL repairs at c1c8a00
============================

Three defects of the spine RTL, unchanged from 0f158fb to 8cabaa0, broke the
interface at the ports. All three lie in the regroup, the sequencer, the
activation banks and the weight distributor. The tile is not affected. The
repairs went into one RTL commit (c1c8a00), and three bench tests that fail
on 8cabaa0 and pass after the repair followed in 16dfd1b. The engine was then
laid out and signed off again from a clean clone (run signoff-11, record
"make signoff runs", section 8).

1. NB of a batch changed by a later CTRL write
===============================================

A batch keeps the ``enable`` and NB with which it opened (Ettringite-MME
interface, section 3.2). The regroup loaded the next batch's block count into
its stream register in every cycle of the stream's start state, also while
the last entry of the previous batch still waited in the holding register.
That entry left through the flush path with the new count, and the sequencer
takes a group's NB from its last member. Whenever the next batch's records
came before the previous batch's last group started, that group ran with the
next batch's NB. From NB 1 to NB 2 it requested C(20,1), which no block of NB
1 has, and from NB 2 to NB 1 it never requested C(20,1), and the four block 1
result beats of expert 20 never left.

The stream register and the stream index are now loaded only in the cycle in
which the stream's start state is left, after the held entry has gone. The
flush path reads nothing else that the next batch can write: the held entry
has its own registers, and the sequencer takes every other value from the
entry itself.

2. Bank order restarted with each batch
=======================================

The sequencer and the activation fill restarted at bank 0 with every batch.
After a batch with an odd number of groups, the next batch's first group
needed the bank that the previous batch's last group still read, so its
token rows and the memory latency were fetched only after that group ended.
Groups now take the two banks in turn from the core reset on, also across
batches (Ettringite-MME specification, section 3.3). The results are
unchanged, because the bank only places the token rows.

3. Stray beats while a request waited at the gather port
========================================================

The distributor queued a weight request one cycle after the sequencer handed
it to its own slice, and the activation fill counted a token row as owed
from the same hand-over. Both came before the request had crossed the
sequencer's slice and the gather port register and transferred. A beat that
broke the protocol by coming while the request waited at the port was stored
as the first beat of its answer, and every later beat of that port landed
one place late.

A register at the gather port now marks each transfer, with the request's
kind, expert and block. The distributor queues weight requests and the fill
counts owed rows from that register, one cycle after the transfer, which is
in time for a beat that follows the transfer by one cycle, since the beat
registers delay the beat by one cycle as well. The distributor takes each
request's code or codebook half from its own turn-taking, which matches the
sequencer's because requests transfer in the order in which the sequencer
issues them. The sequencer's request and fill outputs that fed the old
counting were removed.

4. Tests
========

The three tests are runs of the project's own engine testbench, with vectors
from the reference model. The sign-off bench allows twelve runs, and the
engine's list already held twelve, so ``+test`` takes a list of tests, each
after the first starting from both resets with the bench as at power-on.
``test=reload`` and ``test=special`` now share a run, and the three new
tests share another. The tests and their outcome on each RTL are listed
below (runs in the sign-off command's bench simulation, each test also run
alone on 8cabaa0).

===============  ==========================================  ===================================  ====================
Test             Stimulus                                    8cabaa0                              c1c8a00
===============  ==========================================  ===================================  ====================
``nb_change``    CTRL written with the other NB right after  fail, gather request 12 is C(20,1)   pass, no mismatch
                 batch A's last record, batch B offered 14   where T(6) is expected, 20
                 ``apb_clk`` cycles later, both orders,      mismatches
                 then six small random batches with CTRL
                 written at random times. Memory answers 0
                 to 5 cycles after each transfer.
``bank_order``   two batches of three 16-entry groups, NB    fail, 968.5 per mille, 247 MACs      pass, 999.2 per
                 2, every request answered 960 cycles after  per cycle                            mille, 255 MACs per
                 it transfers                                                                     cycle
``stray_beat``   a weight beat, then an activation beat,     fail, results wrong from beat 0, 4   pass, no mismatch
                 while T(7) waits at a held gather port      of 8 beats mismatch
===============  ==========================================  ===================================  ====================

The sign-off bench step at 8cabaa0 with the new bench read
``FAIL bench 15 of 16 items passed``. With the repaired RTL it read::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 72 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_lane_occupancy_permille=997 bench_macs_per_cycle=255 bench_cycles=36115

The workload figures are those of 8cabaa0, since no workload run mixes NB
or has batches with an odd number of groups back to back. The sign-off bench
of signoff-11 took 42 s for its twelve runs. The bench of 8cabaa0 took
41 s on the repaired RTL in a partial sign-off run, and the new bench 49 s
in the run quoted above, while other jobs shared the machine. ``check-formal``
and ``check-survivors`` pass on the repaired RTL.

5. Unchecked and weak
=====================

* A bench run stops after 20 mismatches, so on 8cabaa0 the joint run shows
  only the ``nb_change`` failure. The other two were seen failing in runs of
  their own.
* The flags of ``stray_beat`` do not tell the two RTLs apart, since 8cabaa0
  also set ``err_weight`` and no activation flag. Only the results do.
* The random part of ``nb_change`` fails on 8cabaa0 at its first NB change.
  How many of its later changes would also fail was not counted.
* The bench runs take 42 to 49 s, over the 40 s after which the sign-off
  bench notes that the gate-level and mutant checks slow down.
* The restart between the tests of one run was first simulated on a
  netlist in the gate-level check of signoff-11, which passed.
