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
