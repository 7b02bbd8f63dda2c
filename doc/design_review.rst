=============================
Ettringite-MME design review
=============================

The plan was reviewed against the requirements before any design work, and a
second review followed the changes to resets, crossings and the NoC tracks.
Changes to the architecture made during the RTL design are listed in
section 3. Each entry below is stated with its failing case, its severity, the
fix or the reason for none, and the test or run that covers it with its
result. Testbench runs are named by their ``test`` argument, and the own
checks by their make target. The sign-off bench step passed all twelve runs
at 744b55d (run record "First mutant runs", section 4), again at 16dfd1b,
after the spine repairs of section 3, and at 861fdee, where the testbench
gained ``test=reset_edge`` (run record "Weight beat at the reset edge"). So
every entry that passes at 744b55d passes at 861fdee as well. The RTL has
not changed since c1c8a00, nor the testbench since 861fdee. Run names such
as signoff-11 are those of the run table.

1. Plan review
==============

The serious findings of the plan review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R1
     - A list word had no room for the token, which was implied by the
       arrival address. Records for tokens 37, 5 and 200 arriving first were
       tagged as tokens 0, 1 and 2, stale rows of a longer earlier batch
       corrupted the sort, and a slot-major pass listed expert 5 as
       [200, 3].
     - serious
     - Row *t* of list *s* holds token *t*, slot *s*. An arrival vector is
       cleared for each batch, and the pointer pass runs token-major over
       arrived rows only. Duplicate tokens and experts of 64 or more are
       rejected and flagged.
     - ``test=regroup``: records out of token order, a duplicate token, an
       expert out of range, a short batch after a full one. Pass at 744b55d.
   * - R2
     - Results in ascending token order within a group cannot happen when a
       block is reused by all pairs, and the two beats of a token shared
       one tag.
     - serious
     - Results leave by block, then token, then half. The tag carries token,
       slot, block and half.
     - ``test=groups``: order and tags of a 3-token group over 2 blocks.
       Pass at 744b55d.
   * - R3
     - Nothing told the memory system what to send. An expert split into
       groups of 16 and 4 needs its codes twice and an empty expert none, so
       the stream deadlocked or ran on wrong codes unnoticed.
     - serious
     - Gather requests carry a kind and follow a fixed program in the order
       of use. Weight beats carry expert and block, checked on arrival.
     - ``test=groups`` (20-token expert, empty experts), ``test=weights``
       (a mismatching beat flagged). Both pass at 744b55d.
   * - R4
     - The two tokens of a pair in one single-port macro need two reads a
       cycle.
     - serious
     - Bank slot *t* in macro *t* mod 8, row 128 (*t* div 8) + beat, both
       macros read in each cycle.
     - ``test=workload`` on 16-token groups, and the assertion of the
       activation bank that each pair read enables two macros (one without
       token B), active in every run. Pass at 744b55d.
   * - R5
     - Groups of 1 to 3 tokens starve the weight port. The next codebook
       and the codes of the next block do not fit, and a stream ordered by
       tile halves the trunk.
     - serious
     - Next codebooks requested at group start. Each beat feeds the west and
       east tile of a row together. The peak rate is stated for groups of at
       least 3 tokens over at least 2 blocks, and the rate of smaller groups
       is specified.
     - ``test=workload`` (lane occupancy 997 per mille against at least
       990, sign-off run signoff-11), ``test=groups`` (rate of consecutive
       1-token groups). Both pass at 744b55d.
   * - R6
     - A reset of one domain alone corrupted the toggles and handshakes
       between the clocks. An APB reset mid-batch decoded a second command,
       a core reset replayed a pending one, and an APB read waited for ever
       on a core in reset.
     - serious
     - Each reset is synchronized into the other domain, and both ends of
       every crossing are cleared while either is in reset. APB accesses that
       need the core complete at once with an error during a core reset.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``: each
       reset alone and together, in each cycle of each handshake, and an
       access in the first cycle after each reset. All pass at 744b55d.
   * - R7
     - The tiles left reset up to 4 cycles after the spine, so the first
       weight beat after reset was dropped by a tile still in reset.
     - serious
     - Readies stay low and the sequencer idle until the release has reached
       the farthest tile. The minimum reset length covers the synchronizer,
       the station depth and the handshakes.
     - ``test=reset_core``: first beat in the first ready cycle, to tiles in
       rows 0 and 3. Pass at 744b55d.
   * - R8
     - A synchronous reset could not reach registers behind a clock gate that
       the reset itself closed, so a codebook select stayed at 1 or X.
     - serious
     - Each clock gate is also opened by its reset and by ``scan_en``.
     - Four-state simulation (``check-xprop``, reset while idle, no unknown
       control output): pass in signoff-11. ``test=reset_core`` (reset in the
       middle of an expert): pass at 744b55d.
   * - R9
     - Stitching by location mixed ``apb_clk`` and ``clk`` flops in one
       chain, an untimed shift hop that failed hold by about 140 ps.
     - serious
     - One clock domain to a chain.
     - Scan shift simulation through all chains (``check-scan-tile``,
       ``check-scan-engine``): 4 tile and 37 engine chains shifted end to
       end, pass in signoff-11. Shift-mode hold at the fast corner in flat
       timing (``check-flat-shift``): +9.3 ps in signoff-11.
   * - R10
     - North port budgets counted from a clock arriving at 0. With about
       400 ps of insertion all outputs missed by about 120 ps.
     - serious
     - Budgets count from the mean clock arrival at the engine registers,
       port registers sit within 30 ps of it, and the integration notes
       publish the insertion delay. An early clock branch for the port
       registers was rejected, because it breaks the port register skew
       rule.
     - Engine sign-off timing in ``func``: setup +7.4 ps at SS and hold
       +9.5 ps at FF (signoff-11). Port registers within 6.0 ps of the mean
       (``check-clock``, signoff-11). Insertion delay published in
       Ettringite-MME integration notes, section 5.
   * - R11
     - The floorplan did not close. Four rows of 155 um and three channels
       gave 650 um against 640 um, and a 4 x 4 bank block 149 um wide left
       11 um of a 160 um spine for pin channels and stations.
     - serious
     - Outline of about 425 x 680 um, spine of about 185 um with two 8 um pin
       channels and a 20 um centre channel.
     - Placement of the engine with the floorplan check
       (``check-floorplan``: utilization, channels, macro orientation, pin
       sides): pass at adf89da, 69.8% of the core against at most 75%, and
       again in signoff-11.
   * - R12
     - The SRAM models of the kit OR a write into the old word and drive X
       after a cycle without a read, so a reloaded codebook read 0x78787878
       after 0x38383838 and then 0x40404040.
     - serious
     - Own model for each macro type, used at both levels, and read data
       used only in the cycle after its read.
     - ``test=reload``: a codebook and a list reloaded with other data,
       pass at 744b55d. Gate-level runs with the own models (sign-off
       ``gatesim``): pass in signoff-11.
   * - R13
     - A partial sum chosen by cycle parity makes the result depend on
       stalls. Sums 2^18, 2^-6, -2^18, 2^-6 gave 2^-5 without a bubble and
       0 with one.
     - serious
     - Partial sum chosen by the parity of the step index.
     - ``test=stalls``: stalls within rows, compared bit for bit with the
       model. Pass at 744b55d.

The minor findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Finding
     - Severity
     - Outcome
     - Covered by, result
   * - m1
     - The row-end addition of the two partial sums needs an adder outside
       the loop.
     - minor
     - One FP32 combine adder per tile, shared by its lanes.
     - All testbench runs, ``test=special`` for the adder rules. All pass
       at 744b55d.
   * - m2
     - Single-buffered lists idle the engine for about 3,000 cycles a batch.
     - minor
     - Accepted. ``route_ready`` stays low until the sequencer has taken
       the last group of the batch from the lists.
     - ``test=regroup`` (two batches back to back). Pass at 744b55d.
   * - m3
     - A core reset while ``result_valid`` is high and ``result_ready`` low
       withdraws the beat.
     - minor
     - Stated in the interface and integration notes.
     - ``test=reset_core``. Pass at 744b55d.
   * - m4
     - A buffer freed on the issue of its last read can be overwritten
       before the far tiles read it.
     - minor
     - Buffers are released on the report of the last read from the tiles.
     - ``test=reload``, ``test=backpressure``. Both pass at 744b55d.
   * - m5
     - The flat 50 ps hold time of the SRAM inputs at all corners needs
       hold buffers on about 5,500 SRAM input pins.
     - minor
     - Included in the cell estimates. Hold at the fast corner is watched.
     - Flat timing, hold at the fast corner (``check-flat``): +9.3 ps in
       signoff-11.
   * - m6
     - The hop from S4 to S5 inside the tile can reach 190 um.
     - minor
     - Hop lengths corrected in the broadcast plan.
     - Tile sign-off timing: setup +24.9 ps at SS (signoff-11). Flat timing
       (``check-flat``): setup +7.1 ps at SS in signoff-11.
   * - m7
     - The two-stage accumulate is frozen by the bit-exact order.
     - minor
     - The lane is trial-synthesized before the model is frozen.
     - Tile placement timing: +17.7 ps at SS (place-1). Tile sign-off
       timing: +24.9 ps (signoff-11).

2. Second review
================

The findings of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - F1
     - After a core reset alone, the memory system still delivers beats of
       requests issued before the reset, and they fill the bank of the new
       batch as stale activations.
     - serious
     - A 2-bit epoch, incremented at each core reset release, is carried by
       each request and echoed by each beat. Beats of another epoch are
       accepted and discarded.
     - ``test=reset_core``: owed beats delivered after the reset. Pass at
       744b55d.
   * - F2
     - An asynchronously asserted reset violates the setup of the registers
       and clock-gate enables that it drives.
     - serious
     - Plain two-flop synchronizers with synchronous assertion and release.
       The minimum reset length counts the synchronizer with both clocks
       running.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``: pass
       at 744b55d. Random start check (``check-random-start``): power-on,
       core, APB and both resets from eight random start states, pass in
       signoff-11. Four-state simulation: pass in signoff-11. Flat timing of
       the reset paths (``check-flat``): +7.1 ps setup, +9.3 ps hold in
       signoff-11.
   * - F3
     - The NoC wires on the reserved M7 tracks are absent when the engine is
       timed, so the coupling and load they add to the neighbouring engine
       wires are missing from its timing model.
     - serious
     - Clock nets are kept off M7. The ECO stage and the final extraction of
       the engine add a stand-in wire on every reserved track, so the
       timing views carry the NoC's load, and the ECO repairs setup with
       the couplings to them doubled and hold with them left out.
     - NoC coupling check (``check-noc``, signoff-11): grounded wires
       (+7.1 ps SS setup), the Miller 2 setup bound (+4.7 ps) and the
       Miller 0 hold bound (+9.3 ps FF) meet timing, once the port
       registers stand at their pins. Pass.
   * - F4
     - After a reset of one domain alone the core lost its configuration
       while CTRL still held it, so the engine ran with values that software
       had not written.
     - serious
     - CTRL is sent again after either reset ends and applied at the next
       batch start. Readies stay low after a core reset until it arrives.
     - ``test=reset_core``, ``test=reset_apb``. Both pass at 744b55d.

3. Design changes
=================

The changes to the architecture that were made during the RTL design, and
the repairs of the spine RTL at c1c8a00 (run record "Spine RTL repairs"),
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - D1
     - The plan scaled each result and rounded it to BF16 before the staging
       write. The eight tiles deliver their results in the same cycle, so
       that needs eight BF16 scalers. In trial synthesis the scatter came to
       18,192 cells and missed the clock by an estimated 89 ps.
     - serious
     - Results are staged as FP32, token A in the low SRAM and token B in
       the high one, with the row descriptor in the spare words 56 to 63.
       One scaler of three stages scales each value on readout, about one
       beat every 22 cycles and a row in about 90, against 1,024 cycles a
       row (Ettringite-MME specification, section 3.7). The scatter came to
       3,561 cells in trial synthesis.
     - ``test=special`` (scaling rules), ``test=backpressure`` (result port
       held not ready), ``test=workload`` (rate). All pass at 744b55d.
   * - D2
     - A CTRL write that changed NB while a batch was open gave the batch's
       last group the next batch's NB when the next batch's records came
       before that group started (interface, section 3.2).
     - serious
     - The regroup takes the next batch's block count only once the last
       entry of the batch before has left its holding register.
     - ``test=nb_change``. Fails at 8cabaa0, passes at 16dfd1b.
   * - D3
     - Every batch restarted at bank 0, so after a batch with an odd number
       of groups the next batch's first group waited for the bank still in
       use: 968.5 per mille on groups of 16 tokens against at least 990.
     - moderate
     - Groups take the two banks in turn from the core reset on, across
       batches (Ettringite-MME specification, section 3.3).
     - ``test=bank_order``, 999.2 per mille at 16dfd1b.
   * - D4
     - A weight or activation beat that came while a request waited at the
       gather port was stored as that request's first beat, and every later
       beat of the port landed one place late (interface, section 12).
     - serious
     - A request counts as outstanding or owed from the cycle after it
       transfers at the port.
     - ``test=stray_beat``. Fails at 8cabaa0, passes at 16dfd1b.
