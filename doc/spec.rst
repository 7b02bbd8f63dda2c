============================
Ettringite-MME specification
============================

1. Design
=========

Ettringite-MME is a mixture-of-experts GEMM engine for FP8 activations and
codebook-compressed FP8 weights. For each token that the router sends to an
expert, the engine multiplies the 4096 activations of the token by the weight
matrix of that expert, one block of 32 output channels at a time. It scales
each FP32 result by the gate weight of the token and returns it as BF16.

The weights are not stored as values. For each output channel and each step
of four input positions, the memory system holds an 8-bit code, and the code
selects one of 256 entries in a codebook that belongs to one lane and one
expert. An entry holds the four FP8 weights of that step.

The engine is an ASAP7 hard macro clocked at 1.35 GHz at the slow corner. It
contains eight copies of one hardened tile around a central spine. The spine
sorts the route records of a batch by expert, requests activations, codebooks
and codes from the memory system, holds the activations of two token groups
and broadcasts them to the tiles. Each tile contains four decode lanes with
their codebooks and two code buffers. The spine scales the tile results and
returns them in a fixed order. All ports are on the north edge, where the NoC
router abuts.

2. Levels and names
===================

The design is signed off at two levels, which are listed in the table below.

=======  ==============  ==============  ===============================================
Level    Top module      Sign-off name   Contents
=======  ==============  ==============  ===============================================
engine   ``mme_engine``  ``engine``      spine logic, 20 spine SRAMs, eight tile instances
tile     ``mme_tile``    ``tile``        ``LANES`` decode lanes, 10 SRAMs, placed eight times
=======  ==============  ==============  ===============================================

Tile *k* (0 to 7) is instance ``u_tile_k`` and sits in row *k*/2 (integer
division), with row 0 at the north edge. Even tiles form the west column and
are placed MY. Odd tiles form the east column and are placed R0, which is the
orientation in which the tile is designed.

``LANES`` is a parameter of ``mme_tile`` with the default 4 set in the RTL.
The engine does not override it. Values from 2 to 4 are accepted as a sizing
fallback. With fewer than four lanes, lane slots ``LANES`` to 3 of each load
word are ignored, the results of the missing channels are +0.0 and the
throughput scales with ``LANES``/4. The rest of this specification assumes
``LANES`` = 4.

3. Function
===========

3.1 Computed result
-------------------

An accepted route record gives two entries, one for each expert slot *i*
(0 or 1), each made of a token *t*, an expert *e* and a BF16 gate *g*. The
number of channel blocks NB (1 to 256) is a configuration value. For each
entry and each block *b* from 0 to NB-1, the engine returns the 32 channels
*c* = 32 *b* + *m* (*m* = 0 to 31) of

    *y* = round_bf16(*r* x *g*)

where *r* is the FP32 result of lane *m* for token *t* over the 1024 steps of
block *b*. Lane *m* is lane *l* = *m* mod 4 of tile *k* = *m* div 4. At step
*s* the lane reads its code *q* for (*e*, *b*, *s*), takes entry *q* of its
codebook for expert *e*, and multiplies the four weights of that entry with
activations 4 *s* to 4 *s* + 3 of the token. The arithmetic, including all
roundings and special value, is defined in Ettringite-MME numerics.

3.2 Regroup
-----------

Route records arrive in any token order. Each record is written to row *t* of
the two list SRAMs, slot 0 to list 0 and slot 1 to list 1, while per-expert
counters in registers count the entries. A 256-bit arrival vector in flops
marks the tokens of the current batch and is cleared for each batch. The
records that the engine rejects are listed in Ettringite-MME interface,
section 12.

When the last record has arrived, the counters are turned into prefix sums and
a pointer pass runs token-major over the arrived rows only, reading row *t* of
both lists together. It writes the sorted order into the pointer field by
read-modify-write, because the macros have no write mask, which takes about
three cycles a token. The list word is laid out as follows.

=======  =======  ===================================================================
Bits     Field    Content of row *t* of list *s*
=======  =======  ===================================================================
[5:0]    expert   Expert of token *t*, slot *s*
[21:6]   gate     BF16 gate of token *t*, slot *s*
[22]     valid    Entry written in this batch
[31:23]  pointer  {slot, token} of the entry at sorted position *p* = 256 *s* + *t*
=======  =======  ===================================================================

The sorted order is expert ascending, then token ascending, then slot. Each
expert list is cut into groups of at most 16 entries. The lists are single
buffered, so the next batch is accepted only once the last entry of the
current batch has been read from them.

3.3 Gather program and buffers
------------------------------

The sequencer requests the token rows of a group one group ahead, the
codebooks of the next expert as soon as the current group starts, and the
codes of each block one block ahead. An expert that is split over several
groups has its codes requested again for each group, and an expert with no
entries is skipped. The requests follow a fixed program, so their order
depends only on the batch and NB. The program, the buffer that each request
fills and the conditions under which a group or block starts are given in
Ettringite-MME interface, section 4.

Each buffer is double, and its two parts are used in turn across batch
boundaries. Banks alternate with each group, codebook halves with each
codebook request and code halves with each code request. After a core reset
the first group goes into bank 0, and the first codebook and the first codes
into half 0. A bank is released by the last read of the spine, and a code or
codebook half by the report of the last read from all eight tiles
(``result_code_free``, ``result_book_free``), not by the issue of that read.
A tile reads a code half for the last time at step 1020 of the last row that
uses it, and a codebook half at step 1023.

3.4 Activation banks
--------------------

Each bank holds one group of up to 16 tokens of 4096 FP8 values in eight
256x256 SRAMs. One bank fills from ``act_`` while the other feeds the tiles.
The two tokens of a pair are always in two different macros, so both are
read in each cycle and 32 bits of each word are selected. The broadcast then
carries 64 bits a cycle, four consecutive values of each token, without a
holding register. The layout is given in Ettringite-MME interface, section 5.

3.5 Sequencer
-------------

A row is one pair of a group (token A in bank slot 2 *p*, token B in slot
2 *p* + 1) over one channel block, and takes 1024 steps. The sequencer runs
the blocks of a group in order and, within a block, the pairs in ascending
order. With each step it sends the step index, the code and codebook halves
of the row, and two release flags that mark the last row to read a code half
or a codebook half. At the first step of a row it pushes the tokens, slots,
gates, expert and block of the row to the scatter.

The sequencer issues a step only while the scatter reports room
(``row_room``, section 3.7). A result port held not ready therefore stalls
the broadcast in the middle of a row. The scatter lowers the room two cycles
after the push at step 0, so every stall falls at step 2.

3.6 Lanes
---------

In each step a lane takes one code, looks up four weights and multiplies them
with four values of each of the two tokens. The four exact products of a token
are summed exactly and rounded once to FP32. The sum is added to one of two
FP32 partial sums, chosen by the parity of the step index and not of the
cycle, so a stall cannot change a result. The accumulate loop spans two
register stages. At the end of a row the two partial sums are added by one
FP32 combine adder shared by the lanes of the tile, which serializes the
eight results of the row onto ``result_data``.

3.7 Scatter
-----------

The scatter stages the FP32 results of the tiles and scales them on the way
out. The eight tiles deliver a row in lockstep, one 256-bit word of eight
FP32 results a cycle for eight cycles (tile *k* at bits
[32 *k* + 31 : 32 *k*]). The four words of token A are written to the low
staging SRAM and the four of token B to the high one, at word
4 *s* + *l* for row slot *s* and lane *l*. The scatter has 14 row slots,
used in turn.

At the first step of each row the sequencer pushes the tokens, slots, gates,
expert and block of the row, which the scatter keeps as a 65-bit row
descriptor. The descriptor of slot *s* is written to word 56 + (*s* mod 8) of
the low SRAM for slots 0 to 7 and of the high SRAM for slots 8 to 13. These
are the spare words that slots 14 and 15 would take. Result writes have
priority over the descriptor write and over reads, because the tiles cannot
wait. The descriptor is laid out as follows.

=======  =======  =====================================================
Bits     Field    Content
=======  =======  =====================================================
[7:0]    token_a  Token of bank slot 2 *p*
[15:8]   token_b  Token of bank slot 2 *p* + 1
[16]     slot_a   Expert slot of token A
[17]     slot_b   Expert slot of token B
[18]     has_b    The pair has a token B
[24:19]  expert   Expert of the group
[32:25]  block    Channel block of the row
[48:33]  gate_a   BF16 gate of token A
[64:49]  gate_b   BF16 gate of token B
=======  =======  =====================================================

Rows are read out in the order in which they were pushed. For each row the
scatter reads the descriptor, then builds each result beat from 16 reads of
one FP32 value each, which pass through one BF16 scaler of three pipeline
stages (Ettringite-MME numerics, section 4). The beats of a row leave in the
order token A half 0, token A half 1, token B half 0, token B half 1, with a
tag that names token, slot, block and expert. A beat takes about 22 cycles
and a row about 90, well inside the 1,024 cycles of its broadcast, so one
scaler keeps up with the tiles. The results of a missing token B (odd group)
are written but never read.

A row is held from its push until its last beat is taken by the result port
register. ``row_room`` is high while fewer than 14 rows are held, so a result
port held not ready stops the sequencer at step 2 of the fourteenth held
row, and the results already computed wait in staging.

4. Pipeline
===========

4.1 Activation broadcast
------------------------

The broadcast takes 5 cycles from the clock edge that reads the bank to the
lane operand register, in all tiles. The requirement allows 6. The sixth
stage is a reserve that can be spent only before RTL freeze, and then in every
tile alike. The stages are placed as follows (positions in Ettringite-MME
floorplan, section 3.3).

=====  ==============================  ======  =============================================  ============================
Stage  Register                        Copies  Place                                          Hop after it
=====  ==============================  ======  =============================================  ============================
S1     broadcast head, 64 bits and     1       centre channel, middle of the bank block       about 170 um vertical
       control
S2     trunk station                   2       centre channel, between rows 0/1 and 2/3       about 85 um vertical
S3     row station                     4       on the centre line of the row                  about 95 um horizontal
S4     tile input register             8       inside the tile at its pins                    up to 190 um inside the tile
S5     lane operand register           32      in each lane
=====  ==============================  ======  =============================================  ============================

No hop is longer than about 200 um, and no register drives more than two
stations. The step control travels through the same stations and reaches
each station and tile pin 3 cycles ahead of the activations of the same step
(LEAD = 3). Each segment, with its layers, length and repeaters, is planned
in Ettringite-MME bus plan.

4.2 Tile pipeline
-----------------

The table gives the tile pipeline for one step, counted from edge *k* at which
the step control is captured in S4. Every step takes the same path, so the
steps of a row follow each other through it one per cycle, with gaps where
``bcast_valid`` was low.

==========  ======  ================================================================
Edge        Stage   Action
==========  ======  ================================================================
*k*         S4      Step control captured at the tile pins
*k*\+1      C0      Code buffer read at word *s*\[9:2], only when *s*\[1:0] = 0
*k*\+2      C1      Code word register
*k*\+3              Codebook read at the entry in byte 4 *s*\[1:0] + *l* of the
                    code word, activations captured in S4
*k*\+4      C2, S5  Weight register and lane operand register
*k*\+5      C3      Eight exact products
*k*\+6      C4      Four-term sum of each token, carry-save register
*k*\+7      C4      Four-term sum, full sum
*k*\+8      C5      Rounding, magnitude and leading zeros
*k*\+9      C5      Rounding, FP32 value
*k*\+10     C6      Accumulate, first stage
*k*\+11     C7      Accumulate, second stage, partial sum *s*\[0] written
*k*\+12             Hold registers take the partial sums after step 1023
*k*\+16             First result beat in the output register
==========  ======  ================================================================

The weight register follows the codebook access of 240 ps and the selection
of the codebook half. The four-term sum and the rounding take two stages
each, to keep each stage to about 15 to 20 gate levels. The accumulate loop
spans C6 and C7, and a step reads the partial sum that the step two before
it wrote.

The 2 x ``LANES`` results of a row leave on consecutive cycles from edge
*k* + 16 of step 1023, through the combine adder of the tile. The release
reports are registered at edge *k* + 2 of step 1020 (``result_code_free``)
and at edge *k* + 4 of step 1023 (``result_book_free``), each one cycle after
the last read of its half.

5. Throughput
=============

5.1 Peak rate
-------------

Each lane consumes one code per cycle. With 32 lanes, four weights and two
tokens, the engine performs 256 FP8 multiply-accumulates per cycle, and a row
of 4096 positions takes 1024 cycles. The weight stream carries 256 bits a
cycle, which are the 32 codes of 8 bits that the lanes consume when each block
of codes serves one row.

A group of *n* entries has *R* = ceil(*n*/2) rows per block, and each block
of codes (1024 beats) is used *R* times. Over NB blocks the group needs
NB x 1024 code beats, plus 1024 codebook beats when its expert is new, while
it computes for *R* x NB x 1024 cycles. With *R* of at least 2 and NB of at
least 2, the spare time on the weight stream is at least (NB - 1) x 1024
cycles. The codes of block *b* + 1 are requested when block *b* starts and are
needed *R* x 1024 cycles later.

The peak rate is therefore sustained for groups of at least 3 tokens over at
least 2 blocks, under three conditions:

* the memory system answers each request within *L* = 960 cycles of its
  transfer and then sends one beat per cycle,
* from the start of the block that requests a reload to the first step
  that can use it, the engine adds at most 64 cycles to *L* and the 1024
  beats of the reload, when the weight port is not busy with an earlier
  request,
* ``result_ready`` stays high.

The first two add up to the 1024 cycles of one row.

5.2 Groups of one or two tokens
-------------------------------

A group of one or two tokens runs one row per block, so its rate is bounded by
the weight stream and the latency of the memory system rather than by the
lanes. A group over NB blocks needs NB x 1024 code beats, and 1024 codebook
beats more when its expert differs from that of the previous group, against
NB x 1024 steps. For consecutive 1-token groups of different experts the lane
occupancy is therefore at most NB/(NB + 1).

The codes of block *b* + 1 are requested when block *b* starts (section 5.1),
and a block of one row ends before they can arrive. Each block therefore
waits up to *L* + 64 cycles and the 1024 beats of its codes from the start of
the block before it, where *L* is the latency of the memory system. The
codebooks of the next expert are requested at the start of block 0, behind
its codes request, and add 1024 beats to each group. For *L* of at most 960,
*L* + 64 fits in those 1024 cycles, so from NB = 2 on the codebook beats also
cover the latency of the codes that block 1 requests. Consecutive groups of
one or two tokens with different experts then start at most
(NB + 1) x 1024 + max(1, NB - 1) x (*L* + 64) cycles apart, and their lane
occupancy is at least
1000 x NB x 1024 / ((NB + 1) x 1024 + max(1, NB - 1) x (*L* + 64)) per mille.
A 1-token group uses half of the products, since token B is absent. This
lower bound is tabulated below for *L* = 960.

========  ==================================  ===================  ====================
NB        Occupancy, lower bound (per mille)  MACs/cycle, 1 token  MACs/cycle, 2 tokens
========  ==================================  ===================  ====================
1         333                                 42.7                 85.3
2 to 256  500                                 64.0                 128.0
========  ==================================  ===================  ====================

When a 1- or 2-token group has the expert of the previous group (the last
group of an expert with more than 16 entries), no codebooks are loaded and
each block starts at most 1024 + *L* + 64 cycles after the previous one.

5.3 Measured figures
--------------------

The testbench reports two figures from its sustained workload on groups of 16
tokens, measured at the ports over the cycles from the first result beat to
the last. Only the rows whose results leave after those of the first row are
counted.

* ``lane_occupancy_permille`` is 1000 x 1024 x (rows counted) / cycles. The
  specification requires at least 990.
* ``macs_per_cycle`` is 131072 multiply-accumulates for each token and block
  counted, divided by the cycles. It is recorded, with 256 as its peak.

6. Memories
===========

The engine holds 100 SRAM macros, listed in the table below. Each is used
through a wrapper module of its type.

===================  ====================  ======  ==============  ==================  ========================================
Function             Macro                 Level   Count           Wrapper             Use
===================  ====================  ======  ==============  ==================  ========================================
Regroup lists        fakeram7_256x32       spine   2               mme_sram_256x32     row *t* of list *s*: token *t*, slot *s*
Activation banks     fakeram7_256x256      spine   16 (2 x 8)      mme_sram_256x256    one group of 16 tokens per bank
Scatter staging      fakeram7_64x256       spine   2               mme_sram_64x256     FP32 row results and row descriptors
Lane codebooks       fakeram7_256x32       tile    8 (64 total)    mme_sram_256x32     two halves of 256 entries per lane
Code buffers         fakeram_256x128       tile    2 (16 total)    mme_sram_256x128    two halves of 256 code words
===================  ====================  ======  ==============  ==================  ========================================

With ``LANES`` = 4 the engine holds 20 + 8 x 10 = 100 macros.

The Liberty of these macros is typical only, so sign-off derates them by 10%
and the access time of 218 ps becomes 240 ps. It also gives all macro inputs
a flat hold time of 50 ps at all corners, so the SRAM inputs need hold
buffers at the fast corner.

The simulation models of the kit OR a write into the old word and drive X on
the outputs after a cycle without a read, and the 64x256 macro has only an
empty stub. The project therefore uses a model of its own for each type, in which a
write replaces the word and the outputs are X unless the previous cycle read.
The design uses read data only in the cycle after its read.

7. Budgets
==========

7.1 Timing targets
------------------

The targets below are those of the Ettringite-MME requirements and the
figures derived from them. They hold at the slow corner (SS, 0.63 V, 100 C)
for setup and at the fast corner for hold.

======================================  =================================================================
Item                                    Value
======================================  =================================================================
Core clock period                       740.7 ps (1.35 GHz)
Clock uncertainty                       22 ps setup, 8 ps hold
On-chip variation                       5% on cells and nets, 10% on SRAM instances
SRAM access after derate                240 ps
Register to register                    718.7 ps after uncertainty, about 15 to 20 gate levels
North port delay outside                300 ps, counted from the mean clock arrival at the engine registers
North port path inside                  about 420 ps (740.7 - 300 - 22) between pin and port register
Port register clock arrival             within 30 ps of the mean arrival
APB port delay outside                  4 ns on ``apb_clk``
Placed slow-corner slack before freeze  no worse than -37 ps (5% of the period), with scan, clock gates,
                                        derates and uncertainty in
SLVT cells                              at most 32% at each level and for the engine as a whole
Static IR drop                          2% for the engine, measured to the tile pins, plus 1% inside
                                        the tile, on each rail
======================================  =================================================================

The minimum reset lengths are given in Ettringite-MME interface, section
11.4.

7.2 Tile port budgets
---------------------

Each tile port is registered inside the tile next to its pin and is driven or
captured in the spine by a station register in the same row, so no path
through a tile pin has more than a wire and buffers on either side. One set of
budgets serves all instances in both orientations. They count from the mean
clock arrival at the tile registers, which the engine clock tree aligns with
the station registers.

* An input arrives at the tile pin at most 450 ps after the clock edge.
* An output leaves its register and reaches the tile pin within 300 ps.
* For hold, an input may change from 0 ps after the edge, and an output
  makes no demand of the spine.

The budgets cover a station register plus up to 190 um of wire in the spine,
the distance from a station anywhere in the row band of the spine to the far
tile pins. The estimate below uses the slow-corner tables of the kit (a
flip-flop output of about 110 ps, a x4 buffer of about 60 ps into 33 fF) and
its M5 resistance and capacitance (19 ohm and 0.17 fF per um). It is replaced
by the figures of the first placed run.

=======================================  ==============  ==============
Path part (estimates)                    Input (ps)      Output (ps)
=======================================  ==============  ==============
Budget at the tile pin                   450             300
Flip-flop clock to output                110 (station)   110 (tile)
Buffer and pin wire in the tile                          40
Buffer and 190 um of wire in the spine   130
5% OCV on the above                      12              8
Skew between station and tile registers  30
Margin against the budget                168             142
Left for the other side                  268.7           418.7
Needed by the other side                 about 70        about 190
=======================================  ==============  ==============

The input side leaves the tile 268.7 ps (740.7 - 22 - 450) for a buffer, the
wire to S4 and its setup. The output side leaves the spine 418.7 ps
(740.7 - 22 - 300) for 190 um of wire, skew and the setup of the station
register.

Counted from the clock pin of the tile, an output spends an estimated 150 ps
of clock latency inside the tile before its register launches it, and then
its clock-to-output. That latency is not part of the output budget, because the
budgets count from the mean clock arrival at the tile registers. The budgets
therefore hold in flat timing only when the engine clock tree gives the
station registers the same arrival as the tile registers.

7.3 Known risks
---------------

The requirements name four risks of the architecture. The layout that
a5fa56d builds answers each of them with the figures in the table below,
from the own checks and the layout logs of the sign-off run signoff-11.
Slacks are setup slacks at the slow corner with the derates and uncertainty
of section 7.1.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Risk
     - Figure of the routed engine
     - Record
   * - The 64-bit activation broadcast fans out to every lane's multipliers
       along the full spine, inside its fixed latency, with two thirds of M7
       left.
     - The broadcast reaches the lane operand registers in 5 register stages
       in all eight tiles. Its segments B1 to B5 meet timing with at least
       +140.3 ps (B1, behind the bank SRAM access), and B5 drives 640 paths
       to the pins of all eight tiles with +338.3 ps. Of the 3,054 M7 tracks
       over the spine, 1,018 belong to the NoC and 680 carry supply straps,
       which leaves 1,356 tracks (44%) to signals. Their wires fill 15.7% of
       the length of those tracks, and global routing used 2.5% of the M7
       capacity with no overflow on any layer.
     - Broadcast latency and bus plan checks of signoff-11, Ettringite-MME
       bus plan, sections 4 and 7
   * - The 256-bit weight stream and eight 32-bit result buses compete for
       the same tracks.
     - The two buses meet on M7 over the bank block, where the weight trunk
       runs south to trunk station 1 (L3, 269 bits, 525 um, 4,978 M7
       shapes) and the results of rows 2 and 3 return north from it (R4,
       136 bits, 407 um, 1,636 M7 shapes). L3 meets timing with +372.2 ps
       and R4 with +355.6 ps. Every weight segment (L1 to L5) keeps at
       least +228.2 ps and every result segment (R1 to R6) at least
       +192.1 ps. Routing ended with no overflow and no violation.
     - Bus plan check of signoff-11, Ettringite-MME bus plan, section 7
   * - Inside the tile, the codebook read, decode and multiply path starts
       behind a 218 ps SRAM access.
     - The codebook read has a pipeline stage of its own, from the SRAM
       clock to the weight register (C2), with the access derated to
       240 ps. The code word is decoded into the codebook address in the
       stage before it, and the products follow in the stage after it
       (section 4.2). The worst path behind a codebook read, into a lane's
       weight register, has +336.8 ps, and the worst behind a code buffer
       read +336.7 ps.
     - Codebook path check (``check-codebook``) of signoff-11
   * - Tile pins must reach the spine from both mirrored orientations.
     - Every tile pin is on the spine-facing edge, and mirroring keeps
       their order. The row segments join all eight tiles, four placed MY
       and four R0: B5 with 640 paths (longest 150 um, +338.3 ps), L5 with
       1,112 paths (179 um, +322.3 ps) and R1 with 273 paths (173 um,
       +380.3 ps). All 64 tile chain hops (C1) join their pins. The check
       does not report the two orientations apart.
     - Bus plan check of signoff-11, Ettringite-MME bus plan, section 7
