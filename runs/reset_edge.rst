=============================
Weight beat at the reset edge
=============================

The weight port's pin register in ``mme_engine`` (``weight_beat_valid``) is
cleared by the core reset. An edit that removes that clear, leaving the rest
of the RTL of 3aa67d8 as it is, passed every test that CI ran at 3aa67d8.
861fdee adds the bench test ``reset_edge``, which fails with the edit and
passes without it. The RTL is unchanged (last changed at c1c8a00).

1. Why no test saw it
=====================

Without the clear, a weight beat taken at the rising edge at which the core
reset takes effect stays in the register through the reset and reaches the
weight distributor in the first cycle after the release. The distributor
takes it as a beat of the current epoch if the ``weight_epoch`` pins showed
the new epoch at the last edge of the reset. With no request outstanding, it
then sets ``err_weight`` (Ettringite-MME interface, section 12).

* After a core reset alone the epoch advances. The bench's memory side held
  the sidebands of its last beat, of the old epoch, so the beat was dropped
  as stale and nothing showed at the ports.
* After both resets the epoch returns to 1, the value of the requests of the
  first epoch, so a held beat of that epoch does count. But the bench's
  memory side dropped its owed beats at the first ``clk`` edge after
  ``rst_n`` fell, 3 or 4 cycles before the core reset took effect, so no beat
  was taken at that edge.
* The random start check holds ``weight_epoch`` at 0 from power-on, so a
  register that starts at 1 and keeps it through the power-on resets shows
  nothing there either.

2. Test
=======

``test=reset_edge`` runs after ``test=reset_both`` in the same bench run,
since the sign-off bench takes at most twelve runs. Its vectors are two
batches written by ``tests/gen_cases.py``.

* Batch 0 starts, and the test waits until a weight load of epoch 1 is
  between its beats 256 and 767, with a beat transferring in that cycle.
* Both resets fall together and are held 80 ns. The memory side goes on
  delivering until the readies fall, as interface section 12 allows up to
  the edge at which the core reset takes effect, and drops every owed beat
  from then on (section 8). A monitor records whether a weight
  beat transferred at the last edge before ``weight_ready`` fell, and the
  test fails if none did.
* Once the core runs again, STATUS must read 0 (no error flag, not busy, out
  of reset) and BATCHES 0. Batch 1 then runs and its results, gather
  requests, flags and BATCHES are checked as in every test.

3. Results
==========

Runs on this machine on 2026-12-26. "Edit" is 861fdee's bench on the RTL of
3aa67d8 without the clear of ``weight_beat_valid``.

======================================  ==========================  =================================
Run                                     RTL of 3aa67d8              Edit
======================================  ==========================  =================================
Four-state simulator, ``reset_edge``    pass, 9,583 cycles          fail, STATUS reads 0x00000400
                                                                    after the release and after
                                                                    batch 1 (``err_weight``)
Four-state simulator, ``reset_both``    pass                        pass (the gap)
Four-state simulator,                   pass                        fail, the same 2 mismatches in
``reset_both,reset_edge``                                           ``reset_edge``
Sign-off bench step, twelve runs        16 of 16 items passed       15 of 16 items passed, run
                                                                    ``reset_both,reset_edge`` fails
                                                                    with 2 mismatches
``check-survivors``, twelve runs        pass, mutant 17 stopped in  not run
                                        12 of 12
======================================  ==========================  =================================

The sign-off bench step on 861fdee read::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 93 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_lane_occupancy_permille=997 bench_macs_per_cycle=255 bench_cycles=36115

The bench of 3aa67d8 took 55 s on this machine in the same step, so the new
test adds about 2 s. The CI run of 861fdee (``.ci/run`` in a clean clone,
26 passed, 0 failed, 37 min) ran the bench in 56 s, and its mutant and
coverage steps gave the figures of signoff-11: mutants 90% and 80% (control)
with survivors 14, 17 and 19 (and 91, 99, 102 and 103 among the control
mutants), and engine coverage 98.8% of lines and 98.1% of branches. signoff-11 measured 42 s for the bench of 16dfd1b on
another machine.

The test's own checks were each seen to fail once. With the wait changed to
look for a cycle without a weight beat, which never comes in the middle of a
load, the test reported ``no weight load under way in the first batch`` and
``no weight beat transferred at the edge at which the core reset took
effect``.

4. Unchecked and weak
=====================

* The same edit on the activation port's pin register (``beat_valid``)
  survives ``reset_edge``, ``reset_core`` and ``reset_both`` in the
  four-state simulator. An activation beat of the current epoch with no
  token row owed is discarded without a flag (interface, section 12), so no
  output is expected to show it, but that was not proved.
* A register that starts at 1 from a random power-up state is not covered:
  neither bench drives ``weight_epoch`` to 1 while both power-on resets are
  released.
* ``reset_edge`` takes the beat at the reset edge only in the first epoch
  and only on the weight port.
