========================
Ettringite-MME interface
========================

The engine (``mme_engine``) exchanges five valid/ready streams with the NoC
router on its north edge and is controlled through an APB slave. The streams
run on ``clk`` and the APB port on ``apb_clk``, which is asynchronous to
``clk``. The ports are registered next to their pins, and only the port paths
listed below have logic between pin and register.

* ``route_ready`` is the AND of two registers.
* ``route_valid``, ``act_valid`` and ``weight_valid`` are gated before their
  registers, and ``route_data`` and ``route_last`` reach the output register
  of the route port through a select with its spare register.
* The transfer of a route record (``route_valid``, ``route_ready`` and
  ``route_last``) also opens and closes the batch and applies the
  configuration in the regroup.
* ``gather_ready`` and ``result_ready`` select the next state and the load
  enables of their port's output and spare registers. ``gather_ready`` also
  marks, with ``gather_valid``, the transfer of a request in the register
  from which the weight distributor and the activation fill count it, and
  ``result_ready`` retires a batch in the batch tracker with its final
  result beat.
* The APB inputs pass the address decode before the APB output registers
  and CTRL.

The tightest of them inside the engine is ``route_valid`` into the spare
register of the route port, with +7.4 ps of setup slack at the slow corner
against the north port delay of Ettringite-MME specification, section 7.1
(sign-off run signoff-11).

1. Engine ports
===============

The ports of ``mme_engine`` are listed below. All of them are on the north
edge. The ``route_``, ``gather_``, ``act_``, ``weight_`` and ``result_``
ports belong to ``clk``, the ``apb_`` ports to ``apb_clk``.

==============  ===  =====  ==============================================================
Port            Dir  Width  Function
==============  ===  =====  ==============================================================
clk             in   1      Core clock
rst_n           in   1      Core reset, active low (section 11)
apb_clk         in   1      APB clock
apb_rst_n       in   1      APB reset, active low (section 11)
route_valid     in   1      Route record valid
route_ready     out  1      Route record ready
route_data      in   64     Route record (section 3.1)
route_last      in   1      Last record of the batch
gather_valid    out  1      Gather request valid
gather_ready    in   1      Gather request ready
gather_data     out  32     Gather request (section 4.1)
act_valid       in   1      Activation beat valid
act_ready       out  1      Activation beat ready
act_data        in   256    32 FP8 activations (section 5.1)
act_epoch       in   2      Epoch of the request that the beat answers (section 8)
weight_valid    in   1      Weight beat valid
weight_ready    out  1      Weight beat ready
weight_data     in   256    Codebook or code beat (sections 6.2 and 6.3)
weight_kind     in   1      0 codebooks, 1 codes
weight_expert   in   6      Expert of the beat
weight_block    in   8      Channel block of the beat, 0 for codebooks
weight_epoch    in   2      Epoch of the request that the beat answers
result_valid    out  1      Result beat valid
result_ready    in   1      Result beat ready
result_data     out  256    16 BF16 results (section 7.1)
result_tag      out  24     Half, token, slot, block and expert of the beat (section 7.1)
apb_sel         in   1      APB select
apb_enable      in   1      APB enable, high in the access phase
apb_write       in   1      APB write
apb_addr        in   12     Byte address
apb_wdata       in   32     Write data
apb_rdata       out  32     Read data
apb_ready       out  1      Access complete
apb_slverr      out  1      Error response
scan_en         in   1      Scan shift enable, low in functional mode
scan_in         in   37     Scan chain inputs
scan_out        out  37     Scan chain outputs
==============  ===  =====  ==============================================================

The assignment of scan chains to ``scan_in`` and ``scan_out`` bits is given
in Ettringite-MME clocks, resets and test, section 4. ``scan_en`` must be
stable for two shift periods (10 ns) before each clock edge that follows a
change of it, so it changes only with both clocks stopped.

2. Stream handshakes
====================

A beat transfers on a rising edge of ``clk`` at which valid and ready are both
high. The following rules apply to all five streams.

* A sender asserts valid without waiting for ready, and keeps valid and the
  data stable until the beat transfers. The engine follows this rule on
  ``gather_`` and ``result_``, except that a core reset withdraws
  ``gather_valid`` and ``result_valid`` (section 11.1).
* The engine can hold any of its readies low in any cycle, and the memory
  side can do the same with ``gather_ready`` and ``result_ready``.
* No ready of the engine is high while the logic behind it is in reset.

The engine keeps the data of its two output streams steady between beats.
While ``gather_valid`` is low, ``gather_data`` holds the last request
presented on the port, and while ``result_valid`` is low, ``result_data`` and
``result_tag`` hold the last result beat. A core reset can change these
outputs as it withdraws the valid, and they hold again from its release.

The streams are independent of each other. The memory side answers the
requests on ``act_`` and ``weight_`` in the order in which they were issued
(section 4.2), and no other order between the streams is required.

3. Route records and batches
============================

3.1 Record layout
-----------------

A route record holds one token with its two expert slots. Its fields are
listed below.

=======  ========  =================================================
Bits     Field     Content
=======  ========  =================================================
[7:0]    token     Token index, 0 to 255
[15:8]   expert 0  Expert of slot 0, valid range 0 to 63
[23:16]  expert 1  Expert of slot 1, valid range 0 to 63
[39:24]  gate 0    BF16 gate weight of slot 0
[55:40]  gate 1    BF16 gate weight of slot 1
[63:56]  reserved  Ignored
=======  ========  =================================================

3.2 Batches
-----------

A batch is the sequence of records from the first record transferred after
the previous batch closed up to and including the record that carries
``route_last``. It holds at most 256 tokens. A batch closes when the engine
can take the first record of the next batch, which is once its last entry
has been read from the lists. The sequencer has then taken every entry of
the batch but the last two, which wait in registers of the regroup. That can
be some rows before the last row of the batch is issued to the tiles. A
batch without an accepted record closes when its sort ends.

Up to four closed batches with results can wait for their result beats at
once. While four wait, the next batch waits to start and issues no gather
request, and ``route_ready`` stays low after its ``route_last`` record. A
batch of one accepted record then closes when its sort ends, so the records
of one more batch are taken first. The oldest waiting batch frees its place
when its final result beat transfers.

A batch without an accepted record (an empty batch) arises only from records
whose experts are all 64 or more, so it always sets ``err_expert``. It
issues no gather request and no result beat, ends 3 ``clk`` cycles after its
``route_last`` record transfers, and is counted in BATCHES then, also while
earlier batches still wait for their results. When it ends in the same cycle
as the final result beat of another batch, one of the two is counted a cycle
later.

``route_ready`` is low from the transfer of the ``route_last`` record until
the batch closes, because the lists are single-buffered. It is also low while
the applied configuration has ``enable`` = 0, and while the core is in reset
or not yet running (section 11.1). The configuration is applied only while no
batch is open (section 10), so a batch keeps the ``enable`` and NB with which
it opened.

3.3 Sorted order and groups
---------------------------

Each accepted record gives two entries (token, slot). The entries of a batch
are sorted by expert ascending, then token ascending, then slot. Experts
without entries are skipped. The entries of each expert are cut in sorted
order into groups of at most 16 (16, 16, ..., rest). The groups are numbered
*g* = 0 to *G* - 1 in sorted order and *e*\ (*g*) is the expert of group *g*.
Within a group the entries take bank slots 0, 1, 2 and so on, and bank slots
2 *p* and 2 *p* + 1 form pair *p*. A group of *n* entries has ceil(*n*/2)
pairs.

4. Gather requests
==================

4.1 Request layout
------------------

A gather request is one 32-bit beat. Fields that a kind does not use are
zero.

=======  ======  ============================================================
Bits     Field   Content
=======  ======  ============================================================
[7:0]    token   Token of a kind 0 request
[13:8]   expert  Expert of a kind 1 or kind 2 request
[21:14]  block   Channel block of a kind 2 request
[23:22]  epoch   Current epoch (section 8)
[29:24]          Zero
[31:30]  kind    0 token row, 1 codebooks, 2 codes (3 is not used)
=======  ======  ============================================================

4.2 Answers
-----------

The memory side answers each request with the beats listed below, in the
order in which the requests of that port were issued. Each beat carries the
epoch of its request in ``act_epoch`` or ``weight_epoch``.

====  ================  ===========  =====  =====================================================
Kind  Request           Port         Beats  Content
====  ================  ===========  =====  =====================================================
0     T, token row      ``act_``     128    activations of the token, beat *b* holds positions
                                            32 *b* to 32 *b* + 31 (section 5.1)
1     K, codebooks      ``weight_``  1024   codebooks of the expert, ``weight_kind`` = 0,
                                            ``weight_block`` = 0 (section 6.2)
2     C, codes          ``weight_``  1024   codes of the expert and block, ``weight_kind`` = 1
                                            (section 6.3)
====  ================  ===========  =====  =====================================================

The beats of one answer follow each other with no beat of another answer
between them, and valid can be low between any two of them. A request is
issued when it transfers on ``gather_``. From that edge until its last beat
transfers, a weight request is outstanding and a token row is owed, and the
first beat can transfer at the next edge.

4.3 Gather program
------------------

The requests of a batch follow the program below, in which NB is
``blocks_m1`` + 1 of the configuration applied to the batch. A block starts
when its first step is issued.

::

    prologue:                                     T(0), K(0), C(0,0)
    when block b of group g starts:
        if b = 0 and g+1 < G:                     T(g+1)
        if b+1 < NB:                              C(g,b+1)
        else if g+1 < G:                          C(g+1,0)
        if b = 0 and g+1 < G and e(g+1) /= e(g):  K(g+1)

T(*g*) is one kind 0 request for each entry of group *g*, in bank slot order.
K(*g*) requests the codebooks of *e*\ (*g*), and C(*g*, *b*) the codes of
block *b* of *e*\ (*g*). Each request waits until its buffer is free and
``gather_ready`` is high, and the requests after it wait behind it. The order
of the requests is therefore fixed by the batch and NB, and only their timing
varies. The prologue of the next batch is issued after all requests of the
current batch has been issued and its sort is done.

4.4 Buffers and start conditions
--------------------------------

Each request fills one buffer, which is free under the condition given in the
table.

==============  ========================================  ==========================================================
Request         Buffer                                    Free when
==============  ========================================  ==========================================================
T(*g*)          bank, alternating with each group, bank   the spine has read the bank for the last row of its
                slot in order                             previous group
K(*g*)          codebook half, alternating with each K    all eight tiles have reported the last read of the half
                                                          (``result_book_free``)
C(*g*, *b*)     code half, alternating with each C        all eight tiles have reported the last read of the half
                                                          (``result_code_free``)
==============  ========================================  ==========================================================

Each buffer alternates across batch boundaries, and after a core reset the
first group takes bank 0 and the first K and C requests half 0. A group
starts when its bank holds all its entries and its codebooks and the codes
of block 0 are loaded. A later block starts when its codes are loaded.
The rows of a block are the pairs of the group in ascending order, each of
1024 steps.

5. Activations
==============

5.1 Beat layout
---------------

An ``act_`` beat holds 32 FP8 values. In beat *b* of a token row, value *j*
(0 to 31) is input position 32 *b* + *j* and sits at bits [8 *j* + 7 : 8 *j*].
The engine places the beats of the *i*-th kind 0 request of T(*g*) in bank
slot *i* of the bank of group *g* (section 4.4), in arrival order.

5.2 Bank layout
---------------

Bank slot *t* (0 to 15) of a group is stored in macro *t* mod 8 of the bank,
at row 128 x (*t* div 8) + *b* for beat *b*. The row of pair *p* reads macros
2 *p* mod 8 and 2 *p* + 1 mod 8 at each step *s*, at row
128 x (2 *p* div 8) + *s* div 8, and takes bits
[32 (*s* mod 8) + 31 : 32 (*s* mod 8)] of each word. These are positions
4 *s* to 4 *s* + 3 of the two tokens. When a group has an odd number of
entries, its last pair has no token B. The token B half of its broadcast is
zero and its token B results are dropped.

6. Weights
==========

6.1 Sidebands
-------------

A weight beat carries its kind, expert, block and epoch in sidebands. The
engine stores each beat whose epoch is current as the next beat of the weight
request at the head of its outstanding requests, and compares the sidebands
with that request:

* ``weight_kind`` is 0 for a K and 1 for a C request,
* ``weight_expert`` equals the expert of the request,
* ``weight_block`` equals the block of a C request, and 0 for a K request.

A mismatch sets ``err_weight`` and the beat is still stored in place of the
expected one. The head request retires after 1024 beats.

6.2 Codebook beats
------------------

Beat *i* (0 to 1023) of a codebook answer is entry *n* = *i* mod 256 of the
tiles in row *r* = *i* div 256. Bits [127:0] go to tile 2 *r* (west) and
[255:128] to tile 2 *r* + 1 (east). Within each half, lane *l* takes bits
[32 *l* + 31 : 32 *l*], and byte *j* of those is the weight that lane *l*
applies to input position 4 *s* + *j* at a step *s* whose code is *n*.

6.3 Code beats
--------------

Beat *i* of a codes answer is code word *w* = *i* mod 256 of row
*r* = *i* div 256, with the halves split as for codebooks. Byte 4 *j* + *l* of
a half is the code of lane *l* at step 4 *w* + *j*.

7. Results
==========

7.1 Beat layout and tag
-----------------------

A result beat holds 16 BF16 values of one entry and one block. Value *j*
(0 to 15) sits at bits [16 *j* + 15 : 16 *j*] and is output channel
32 x block + 16 x half + *j* of the expert. The tag identifies the beat as
follows.

=======  ======  ======================================================
Bits     Field   Content
=======  ======  ======================================================
[0]      half    0 for channels 0 to 15 of the block, 1 for 16 to 31
[8:1]    token   Token of the entry
[9]      slot    Expert slot of the entry
[17:10]  block   Channel block
[23:18]  expert  Expert
=======  ======  ======================================================

The values are computed as defined in Ettringite-MME numerics.

7.2 Order
---------

Results leave by group, then block, then entry in bank slot order (ascending
token, then slot), then half 0 before half 1. Each accepted entry gives
2 x NB beats, and the beats of a batch leave before those of the next one.
Holding ``result_ready`` low stalls the broadcast, also within a row, and
loses no result and changes no value.

8. Epoch
========

The epoch is a 2-bit counter in the ``clk`` domain that lets the engine tell
answers to requests issued before a core reset from answers to later ones.

* It is cleared while both resets are active, and an APB reset alone leaves
  it unchanged. When the later of the two assertions and the earlier of the
  two releases are less than 4 ``clk`` cycles apart, in either order, the
  resets may or may not count as both active, and the owed beats must then
  be dropped as well.
* It is incremented by one, modulo 4, each time the core reset is released.
  After the power-on resets the first requests therefore carry epoch 1.
* Each gather request carries the current epoch, and each ``act_`` and
  ``weight_`` beat must carry the epoch of the request that it answers.
* A beat whose epoch differs from the current one is accepted like any other
  beat and discarded. It sets no error and counts toward no request.
* For requests issued before a core reset, the memory side can either deliver
  the owed beats or drop them. They must be delivered or dropped before the
  fourth core reset release after the request, because the epoch then
  returns to the value of the request.
* Beats owed when both resets are active together must be dropped, because
  the epoch is cleared then and can return to the value of their request at
  the next release.

9. APB registers
================

9.1 Protocol
------------

The slave follows the AMBA APB protocol with ``apb_ready`` and
``apb_slverr``, without strobes or protection bits. An access has one setup
cycle (``apb_sel`` high, ``apb_enable`` low) and one or more access cycles
(``apb_enable`` high), and ends in the access cycle in which ``apb_ready`` is
high. ``apb_ready`` is high only in that cycle. ``apb_rdata`` is valid in it
for a read, and is 0 for a write or an error response. A write with an error
response has no effect.

Accesses to ID, CTRL and STATUS, a read of ERR_CLEAR, and accesses that
receive an error response when they start, complete in the first access
cycle. A write to ERR_CLEAR and a read of BATCHES take at most 6 wait
states. For a read of BATCHES this includes the wait for the handshake of
the previous read to end. No access completes while the APB reset is active in the
``apb_clk`` domain.

9.2 Register map
----------------

The registers are 32 bits wide at word-aligned byte addresses, as listed
below.

=======  =========  ======  ============  ===========================================
Address  Name       Access  Reset value   Function
=======  =========  ======  ============  ===========================================
0x000    ID         RO      0x4D4D4531    Identification
0x004    CTRL       RW      0x00000000    Configuration
0x008    STATUS     RO      0x00000000    Busy, error flags and core reset
0x00C    ERR_CLEAR  WO                    Clears error flags
0x010    BATCHES    RO      0x00000000    Batches completed since the core reset
=======  =========  ======  ============  ===========================================

Bits that the tables below do not list read as 0 and ignore writes. CTRL is
reset by the APB reset. STATUS and BATCHES reflect core state, which is reset
by the core reset.

The fields of CTRL are the configuration.

=======  =========  ======  =====  ==========================================================
Bits     Field      Access  Reset  Function
=======  =========  ======  =====  ==========================================================
[0]      enable     RW      0      Route records are accepted only when 1
[15:8]   blocks_m1  RW      0      Channel blocks per expert minus one (NB = blocks_m1 + 1)
=======  =========  ======  =====  ==========================================================

The fields of STATUS are synchronized from the core. The error flags stay
set until they are cleared through ERR_CLEAR or by a core reset.

=======  ==========  ======  =====  ==========================================================
Bits     Field       Access  Reset  Function
=======  ==========  ======  =====  ==========================================================
[0]      busy        RO      0      A batch has been opened and its last result beat has not
                                    yet transferred (its sort not yet ended, if empty)
[8]      err_dup     RO      0      Set when a record for a token already in the batch is
                                    rejected
[9]      err_expert  RO      0      Set when a record with an expert of 64 or more is rejected
[10]     err_weight  RO      0      Set when a weight beat does not match its request
[31]     core_reset  RO      0      1 while the core is in reset, as seen in the ``apb_clk``
                                    domain
=======  ==========  ======  =====  ==========================================================

ERR_CLEAR has one write-only field per error flag. A read of it returns 0.

=======  ================  ======  ==========================================================
Bits     Field             Access  Function
=======  ================  ======  ==========================================================
[8]      clear_dup         WO      Writing 1 clears ``err_dup``
[9]      clear_expert      WO      Writing 1 clears ``err_expert``
[10]     clear_weight      WO      Writing 1 clears ``err_weight``
=======  ================  ======  ==========================================================

BATCHES counts the batches whose last result beat has transferred, and a
batch without accepted records when its sort ends.

=======  =========  ======  =====  ==========================================================
Bits     Field      Access  Reset  Function
=======  =========  ======  =====  ==========================================================
[15:0]   count      RO      0      Batches completed since the core reset, wrapping from
                                   65535 to 0
=======  =========  ======  =====  ==========================================================

9.3 Error responses
-------------------

The accesses below complete with ``apb_slverr`` high. Their read data is 0 and
a write has no effect.

* An address other than the five of the register map, including any address
  with ``apb_addr``\[1:0] not 0.
* A write to ID, STATUS or BATCHES.
* An access to ERR_CLEAR or a read of BATCHES while the core is in reset
  (section 12).

10. Configuration and status
============================

CTRL crosses to the core as held data with a handshake. It is sent after each
write and again after either reset ends. The core applies a received
configuration at once when no batch is open, and otherwise when the open
batch closes. A received configuration with ``enable`` = 1 raises
``route_ready`` within 2 ``clk`` cycles when no batch waits to close. When
several writes follow each other closely, the core receives the last value
written, and earlier values can be skipped.

The bounds that a testbench can rely on are listed below, in ``apb_clk``
cycles.

============================================  =============================================================
Event                                         Bound
============================================  =============================================================
CTRL write, value received by the core        12 cycles after the write completes
Change in the core, seen in STATUS            4 cycles after the change
ERR_CLEAR write                               completes once the flag is clear in STATUS, so a STATUS read
                                              that follows sees it clear unless the error occurred again
BATCHES read                                  the count lies between its values at the start and at the end
                                              of the access. A batch that completes in the cycle of the
                                              snapshot is counted by the next read
============================================  =============================================================

11. Resets
==========

11.1 Core reset
---------------

``rst_n`` resets the ``clk`` domain of the spine and, through the stations,
the tiles. It clears the regroup, the sequencer, the banks and buffers (their
contents remain but are treated as empty), the scatter, the port registers,
the applied configuration (to 0), the error flags, ``busy``, the batch
counter and the ``clk`` end of each crossing. The APB side sees the core in
reset and clears the APB end. The core reset keeps CTRL, which is sent to the
core again after the release, and the rest of the ``apb_clk`` domain. It also
keeps the epoch, which it increments on release (section 8).

The synchronized core reset (``core_rst``) rises 3 ``clk`` cycles after
``rst_n`` falls, and an extra cycle can occur in the synchronizer. From then
on ``act_ready`` and ``weight_ready`` are low, and from the next cycle
``route_ready``, ``gather_valid`` and ``result_valid`` are low as well. A
request or result beat that had not transferred is withdrawn and not sent.
The batch in progress is abandoned and is not counted in BATCHES.

``core_rst`` falls 3 ``clk`` cycles after ``rst_n`` rises, again with a
possible extra cycle. After that, ``route_ready``, ``act_ready`` and
``weight_ready`` stay low and the sequencer stays idle for at least 8
``clk`` cycles, which covers the release of the farthest tile (4 cycles after
``core_rst``), and until the configuration has been received again from the
APB side. Both conditions are met within 12 ``apb_clk`` cycles after
``rst_n`` rises, provided the APB domain is out of reset. The configuration
arrives about 40 to 60 ns after ``rst_n`` rises, since the APB side first has
to see the release. When both resets were active, the readies wait for both
releases and then for the configuration. Once the conditions are met, the
readies rise within 2 ``clk`` cycles, ``route_ready`` only when the
configuration has ``enable`` = 1. From the first cycle in which a ready is
high, a beat is taken normally, also by the tiles of rows 0 and 3.

11.2 APB reset
--------------

``apb_rst_n`` resets the ``apb_clk`` domain. It sets CTRL to 0, holds
``apb_ready`` low and clears the APB end of each crossing. An access that was
waiting for the core is dropped. The core sees the APB reset and clears the
core end. An APB reset alone keeps all core state, including the applied
configuration, the error flags, ``busy``, the batch counter and the epoch,
and the core finishes the open batch. After the release, CTRL (now 0) is sent
to the core and applied when no batch is open, so the core receives
``enable`` = 0 and ``blocks_m1`` = 0. The engine then accepts no new batch
until CTRL is written again.

11.3 Power-on
-------------

At power-on both resets must be asserted together, and held together for the
minimum length below, so that the epoch is cleared. The engine then behaves as
after a core reset.

11.4 Minimum length
-------------------

Each reset must be held low for at least 8 ``apb_clk`` cycles (80 ns, about
108 ``clk`` cycles) with both clocks running. A shorter pulse has no defined
outcome. The length follows from the chains listed below, each of which the
reset must cover.

===============================================  ================  ================
Step                                             ``rst_n``         ``apb_rst_n``
===============================================  ================  ================
Synchronizer in its own domain                   3 ``clk``         3 ``apb_clk``
Registered reset to the farthest tile            4 ``clk``
Reset taken by the last register                 1 ``clk``         1 ``apb_clk``
Synchronizer into the other domain               3 ``apb_clk``     3 ``clk``
Other end of each crossing cleared               1 ``apb_clk``     1 ``clk``
Longest chain                                    4 ``apb_clk``     4 ``apb_clk``
===============================================  ================  ================

The ``clk`` path of the core reset takes 8 cycles (5.9 ns), less than one
``apb_clk`` cycle, so the longest chain in either case is 4 ``apb_clk``
cycles. The specification doubles it, so that both ends of a handshake that
was in any cycle of a transfer between the clocks are held clear together
for at least 4 cycles of the slower clock.

12. Conflicts and special cases
===============================

The outcome of each case in which two requests or events can meet is given
below. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A route record for a token already accepted in the batch
     - Rejected whole, ``err_dup`` set. The earlier record stands.
   * - A route record with expert 0 or expert 1 of 64 or more
     - Rejected whole, ``err_expert`` set. The token is not marked present,
       so a later valid record for it is accepted.
   * - A record that is both a duplicate and out of range
     - Rejected whole, only ``err_dup`` set.
   * - A record with expert 0 equal to expert 1
     - Accepted. The token appears twice in the list of that expert, slot 0
       first, and is requested and returned once for each slot.
   * - ``route_last`` on a rejected record
     - The record is rejected and the batch still ends.
   * - CTRL write while a batch is open
     - Applied when the batch closes.
   * - CTRL write while the core is in reset
     - Completes normally. The value is sent after the core reset ends.
   * - ERR_CLEAR write and a new error of the same kind in the same cycle
     - The flag stays set.
   * - Codebook or code load and a read of the same half
     - Cannot occur. The load request is issued only after all eight tiles
       have reported the last read of the half. In the tile a load would
       take the SRAM in that cycle and the read data would be undefined.
   * - Bank fill and a read of the same bank
     - Cannot occur. A bank fills only after the last read of its previous
       group.
   * - Weight beat of the current epoch whose sidebands differ from the head
       request
     - Stored as the expected beat, ``err_weight`` set.
   * - Weight beat of the current epoch while no weight request is
       outstanding (section 4.2), even if one is presented on ``gather_``
       and not yet transferred
     - Discarded, ``err_weight`` set.
   * - Activation beat of the current epoch while no token row is owed
       (section 4.2), even if a kind 0 request is presented on ``gather_``
       and not yet transferred
     - Discarded.
   * - Beat with an epoch other than the current one
     - Accepted and discarded, no error.
   * - Stream beat on the rising edge at which the core reset takes effect
     - Transfers if valid and ready are both high at that edge. A request
       sent this way is answered with the old epoch. An ``act_`` or
       ``weight_`` beat taken this way is discarded by the reset. It sets no
       error and counts toward no request, also when both resets are active
       and the epoch after the release equals the beat's.
   * - ``gather_valid`` or ``result_valid`` high when the core reset takes
       effect
     - Withdrawn. The port is quiet by the fourth rising ``clk`` edge after
       ``rst_n`` falls, or the fifth when the synchronizer takes an extra
       cycle.
   * - APB access while the APB reset is active
     - Not completed (``apb_ready`` low). An access still open when the
       synchronized reset releases is taken as a new access in the first
       cycle after it and answered normally, so an ERR_CLEAR write that was
       waiting when the reset came can take effect twice. The synchronizer
       takes 2 or 3 ``apb_clk`` cycles, so an access that starts in the
       first cycle after ``apb_rst_n`` rises waits until then.
   * - Read of STATUS while the core is in reset
     - Completes normally with read data 0x80000000.
   * - Read of ID or access to CTRL while the core is in reset
     - Completes normally.
   * - Access to ERR_CLEAR or read of BATCHES while the core is in reset
     - ``apb_slverr``, read data 0, no effect.
   * - ERR_CLEAR write or BATCHES read waiting when the core reset is seen
     - Completes with ``apb_slverr`` and read data 0. Before the APB side
       sees the reset (2 or 3 ``apb_clk`` cycles after ``rst_n`` falls), an
       access that the core has already answered completes normally. The
       order is free.
   * - APB access in the first 3 ``apb_clk`` cycles after ``rst_n`` rises
     - Answered either as during the core reset or normally. The order is
       free. Later accesses are answered normally.
   * - Stream beat in the first cycle after the readies rise
     - Transfers normally and reaches all tiles.
   * - Core reset alone, mid-batch
     - As in section 11.1. Owed beats are handled by the epoch (section 8).
   * - APB reset alone, mid-batch
     - As in section 11.2. The batch completes.

13. Tile ports
==============

13.1 Port list
--------------

The ports of ``mme_tile`` are listed below. They are all on the edge that
faces the spine, belong to ``clk`` and are registered next to their pins
inside the tile (S4 for inputs, an output register for outputs). Their
budgets are given in Ettringite-MME specification, section 7.2.

===================  ===  =====  ==================================================================
Port                 Dir  Width  Function
===================  ===  =====  ==================================================================
clk                  in   1      Core clock
rst_n                in   1      Synchronous reset, active low, from a spine station register
scan_en              in   1      Scan shift enable
scan_in              in   4      Tile scan chain inputs
scan_out             out  4      Tile scan chain outputs, tied low in the RTL
bcast_valid          in   1      A step is issued
bcast_step           in   10     Step index *s*, 0 to 1023 within the row
bcast_code_sel       in   1      Code half that holds the codes of this block
bcast_book_sel       in   1      Codebook half of the expert of this group
bcast_code_release   in   1      This row is the last to read this code half
bcast_book_release   in   1      This row is the last to read this codebook half
bcast_data           in   64     [31:0] token A, [63:32] token B, byte *j* = position 4 *s* + *j*
load_valid           in   1      One load word
load_kind            in   1      0 codebook entry, 1 code word
load_sel             in   1      Half written
load_addr            in   8      Codebook entry or code word address
load_data            in   128    Load word (section 13.3)
result_valid         out  1      One FP32 row result
result_data          out  32     FP32 result
result_code_free     out  1      Pulse, the last read of a released code half has happened
result_book_free     out  1      Pulse, the last read of a released codebook half has happened
===================  ===  =====  ==================================================================

13.2 Broadcast
--------------

``bcast_valid`` marks a step, and ``bcast_step`` and the four select and
release signals belong to that step. A row is steps 0 to 1023 in order, and
cycles without ``bcast_valid`` can occur between any two steps. The select and
release signals are constant over the steps of a row. The tile takes
``bcast_code_release`` with step 1020, its last read of the code half, and
``bcast_book_release`` with step 1023. The ``bcast_data`` of a step arrives
3 cycles after its ``bcast_valid`` (LEAD = 3) at each station and at the tile
pins, whatever stalls occur. The token B half is zero for a pair without
token B.

13.3 Loads
----------

A word with ``load_kind`` = 0 writes entry ``load_addr`` of codebook half
``load_sel`` in all lanes, lane *l* taking bits [32 *l* + 31 : 32 *l*] (byte
*j* is the weight for position 4 *s* + *j*). A word with ``load_kind`` = 1
writes code word ``load_addr`` of code half ``load_sel``, byte 4 *j* + *l*
being the code of lane *l* at step 4 x ``load_addr`` + *j*. A load word
captured at the pins at edge *n* is written at edge *n* + 1, and a read of the
half after that edge returns it. The spine loads a half only after the tile
has reported the last read of it. A load and a read of the same half in one
cycle are outside this rule (section 12).

13.4 Results and releases
-------------------------

The tile sends the 2 x ``LANES`` FP32 results of a row, one per cycle with
``result_valid`` high, in the order *i* = 0 to 2 x ``LANES`` - 1. Result *i*
belongs to token *i* div ``LANES`` (A, then B) and lane *i* mod ``LANES``.
For each row that carries ``bcast_code_release``, ``result_code_free`` pulses
high for one cycle after the last read of that code half, and
``result_book_free`` does the same for ``bcast_book_release``. The cycles of
the results and pulses, counted from the capture of the step at the pins, are
the same in every tile and are given in Ettringite-MME specification, section
4.2.

``rst_n`` is registered at the pin, so the reset inside the tile starts and
ends one cycle after the pin changes. While it is active the inputs are
ignored and ``result_valid``, ``result_code_free`` and ``result_book_free``
are held low. ``result_data`` is undefined while ``result_valid`` is low.
