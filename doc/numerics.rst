=======================
Ettringite-MME numerics
=======================

The engine rounds each result in three places. An exact four-term sum is
rounded once to FP32 for each token and step, the sums are added in FP32 into
two partial sums that are combined at the end of the row, and the product
with the gate weight is rounded once to BF16. The reference model and the RTL agree
bit for bit on the rules below.

1. Formats
==========

Activations and weights are FP8 E4M3 as defined by the OCP 8-bit floating
point specification. The encodings that matter for verification are listed
below.

===========  ==========  ====================================================
Encoding     Value       Note
===========  ==========  ====================================================
0x00, 0x80   +0, -0
0x01         2^-9        smallest subnormal, *m*/8 x 2^-6 for exponent field 0
0x08         2^-6        smallest normal
0x38         1.0         exponent bias 7
0x78         256
0x7E         448         largest value
0x7F, 0xFF   NaN         S.1111.111, either sign
===========  ==========  ====================================================

E4M3 has no infinity. Partial sums and row results are FP32, and gate
weights and outputs are BF16. A NaN that the engine produces is canonical
(FP32 0x7FC00000, BF16 0x7FC0).

2. Four-term sum
================

For each token and step, the four products of activation and weight are
exact. A product is NaN if either operand is NaN. The four products are added
exactly in fixed point with an LSB of 2^-18, which holds the smallest product
(2^-9 x 2^-9), and the largest sum (4 x 448^2, below 2^20) needs no more than
38 bits and a sign. The exact sum is then rounded once to FP32, to nearest
with ties to even.

* If any product is NaN, the sum is 0x7FC00000.
* An exact zero gives +0.0, whatever the signs of the products.

A nonzero sum is at least 2^-18 and below 2^20 in magnitude, so the rounded
sum is always a normal FP32 number.

3. Accumulation
===============

Each lane keeps two FP32 partial sums for each token, chosen by the parity of
the step index *s*\[0]. Step 0 loads partial sum 0 and step 1 loads partial
sum 1 with the four-term sum, without an addition. Each later step adds its
sum to the partial sum of its parity. At the end of the row the result is
partial sum 0 plus partial sum 1, added by the same rules.

The lane forms the load of steps 0 and 1 as an addition of +0 in the same
adder. Under the rules below this returns every value that the four-term sum
can take (+0, a normal number or 0x7FC00000) unchanged, so the result is the
same as a load.

The FP32 addition follows IEEE 754 round to nearest even, with the rules
listed below, applied in this order.

#. A NaN operand gives 0x7FC00000.
#. A subnormal operand is taken as zero of its sign.
#. Infinity plus infinity of the other sign gives 0x7FC00000. Otherwise an
   infinite operand gives that infinity.
#. Two zero operands give -0 if both are -0 and +0 otherwise. A zero operand
   and a nonzero one give the nonzero one.
#. An exact sum of zero from nonzero operands gives +0.
#. Otherwise the exact sum is rounded to 24 significant bits with an
   unbounded exponent. An exponent below -126 then gives zero of the sign of
   the result, and an exponent above 127 gives infinity of that sign.

Because each four-term sum is a multiple of 2^-18 below 2^20, all partial
sums stay a multiple of 2^-18 below 2^30. Subnormals, flushing, overflow and
-0 therefore cannot occur in a lane, and a row result is a normal number,
+0 or NaN. The rules for them keep the adder defined for any input.

4. Scaling
==========

The scatter multiplies each FP32 row result by the BF16 gate of its entry and
rounds the product once to BF16, with the rules below applied in this order.

#. A NaN in either operand gives 0x7FC0.
#. A subnormal gate is taken as zero of its sign.
#. Infinity times zero gives 0x7FC0.
#. Infinity times a nonzero value gives infinity, and zero times a finite
   value gives zero. The sign is the exclusive or of the operand signs.
#. Otherwise the exact product is rounded to 8 significant bits, to nearest
   with ties to even, with an unbounded exponent. An exponent below -126 then
   gives zero of the sign of the product, and an exponent above 127 gives
   infinity of that sign.

5. Worked examples
==================

5.1 Four-term sums
------------------

The sums below show the single rounding and the zero and NaN rules.

=====================  =====================  ================================  ==========
Activations (FP8)      Weights (FP8)          Exact sum                         FP32
=====================  =====================  ================================  ==========
38 40 B0 00            40 38 38 7E            2 + 2 - 0.5 + 0 = 3.5             0x40600000
78 01 01 00            38 04 01 00            2^8 + 2^-16 + 2^-18               0x43800001
78 01 00 00            38 04 00 00            2^8 + 2^-16, a tie                0x43800000
38 B8 00 00            38 38 00 00            1 - 1 = 0                         0x00000000
80 80 80 80            38 38 38 38            four products of -0               0x00000000
00 38 38 38            7F 38 38 38            NaN weight times 0                0x7FC00000
=====================  =====================  ================================  ==========

In the second row the FP32 spacing at 2^8 is 2^-15, and the rest of
2^-16 + 2^-18 is more than half of it, so the sum rounds up. Rounding after
each addition would have given 2^8.

5.2 Step parity and stalls
--------------------------

Take a row in which steps 0 to 3 give the four-term sums 2^18, 2^-6, -2^18
and 2^-6 and all other steps give +0. Step 0 uses four products of
256 x 256, step 2 the same with weights of -256 (0xF8), and steps 1 and 3 one
product of 0.125 x 0.125 (0x20).

==========  ===========  =====================  =====================
Step        Sum          Partial sum 0          Partial sum 1
==========  ===========  =====================  =====================
0           2^18         2^18 (loaded)
1           2^-6                                2^-6 (loaded)
2           -2^18        +0
3           2^-6                                2^-5
4 to 1023   +0           +0                     2^-5
==========  ===========  =====================  =====================

The row result is 2^-5 (0x3D000000) however the steps are stalled. Had the
partial sum been chosen by cycle parity, one idle cycle after step 0 would
have put 2^-6 twice onto 2^18, where each is a tie that rounds back to 2^18,
and the row result would have been 0.

5.3 Scaling
-----------

The products below show rounding, range and the special cases of the
scatter.

==============  ============  ===================================  ======
Result (FP32)   Gate (BF16)   Exact product                        BF16
==============  ============  ===================================  ======
0x3F800000      0x3F00        1.0 x 0.5                            0x3F00
0x3F808000      0x3F80        1 + 2^-8, a tie                      0x3F80
0x3F818000      0x3F80        1 + 3 x 2^-8, a tie                  0x3F82
0x48800000      0x7B80        2^18 x 2^120, overflow               0x7F80
0x36800000      0x8380        2^-18 x -2^-120, below the range     0x8000
0xC0400000      0x0001        -3.0 x subnormal gate                0x8000
0x00000000      0x7F80        +0 x infinity                        0x7FC0
0x40400000      0x7FC1        NaN gate                             0x7FC0
0x7FC00000      0x3F80        NaN result                           0x7FC0
==============  ============  ===================================  ======
