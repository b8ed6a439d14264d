..
   ===========================================================================
   update_arith.rst : fixed-point arithmetic of the weight update
   ===========================================================================

==============================
Weight update arithmetic
==============================

1 Design
========

The update engine computes the pseudo-inverse weights of one detector from
its histogram snapshot and the two species patterns. With the count c(j) and
the pattern pair p(j) = (p1(j), p2(j)) of bin j, the weights are

   A = sum over j of p(j) p(j)^T / c(j)

   w(j) = 2^24 A^-1 p(j) / c(j)

where bins with c(j) = 0 are left out of A and get zero weights. Every step
below uses unsigned integers on 32x32 multipliers, with an explicit exponent
wherever the range of a quantity exceeds 32 bits. The bit-exact reference is
the model function ``compute_table`` in ``flcs_model.update``, and the RTL
must match it word for word.

The inputs and the output are listed in the following table. Both passes
read the same 64-bit ``pat`` word, because the snapshot places the count in
its upper half.

.. table:: Inputs and output

   ========  ======  ====================  =================================
   Symbol    Bits    Source                Format
   ========  ======  ====================  =================================
   c(j)      32      ``pat[j][63:32]``     unsigned count
   p1(j)     16      ``pat[j][15:0]``      unsigned pattern of species 1
   p2(j)     16      ``pat[j][31:16]``     unsigned pattern of species 2
   w1(j)     16      ``pat[j][47:32]``     signed, 8 fraction bits
   w2(j)     16      ``pat[j][63:48]``     signed, 8 fraction bits
   ========  ======  ====================  =================================

2 Scaling of the weights
========================

The weights are integers in units of 2^-8 with

   sum over j of w_k(j) p_l(j) = 2^24 when k = l, and 0 otherwise,

before rounding. For patterns normalized to a sum of 65536 a photon of pure
species k therefore adds 256 LSB (1.0) to its bin sum S_k on average, and
nothing to the other sum. The weights do not depend on the scale of the
counts, since doubling every c(j) halves A and doubles A^-1. They do depend
on the pattern scale: patterns with a sum of 32768 give weights twice as
large.

3 Reciprocal of a count
=======================

A count c > 0 is normalized by its leading-zero count n (0 to 31) to the
mantissa m = c * 2^n in [2^31, 2^32). The reciprocal mantissa y approximates
2^63 / m, so that

   1 / c = y * 2^(n - 63).

The seed is taken from a 64-entry table of 8-bit values indexed by m[30:25],
the six bits after the leading one. Entry i is

   T(i) = floor((Y(i) - 2^31 + 2^22) / 2^23),
   Y(i) = floor((floor(2^40 / (129 + 2i)) + 1) / 2),

which is 2^63 / m at the centre of the interval, rounded to 8 bits below the
leading one. The seed is y0 = 2^31 + T(i) * 2^23. Two Newton-Raphson steps
follow, each on two multiplications:

   d = (2^32 - 1) - floor(m * y / 2^32)      (one's complement of the high word)

   y' = floor(y * d / 2^31)

The seed is within 2^-6.5 of 2^63 / m, and the two steps reduce the relative
error to below 2^-27 over the whole mantissa range. A Newton step never
returns more than 2^63 / m, so y' fits in 32 bits without a clamp.

The same unit forms the reciprocal of the determinant (section 5) from its
normalized mantissa.

4 Pass 1: matrix sums
=====================

For each bin with c(j) > 0, pass 1 forms y and n and then the scaled
patterns and the three matrix terms:

   t1 = floor(p1 * y / 2^16),   t2 = floor(p2 * y / 2^16)   (32 bits each)

   q11 = p1 * t1,   q12 = p2 * t1,   q22 = p2 * t2             (48 bits each)

The value of a term is q * 2^(n - 47). It is brought to units of 2^-32 by

   Q = floor(q * 2^16 / 2^(31 - n)),

a right shift of 0 to 31 places of the 64-bit word q * 2^16, and added to
its sum Acc11, Acc12 or Acc22. A term is at most 2^64 and a sum at most
512 * 2^64, so the three sums are 73-bit unsigned integers with no overflow.
The truncations of t and Q lose at most 2^-22 of a typical term (p near 128)
and always round down, which the precision figures of section 8 include.

5 Inverse of the matrix
=======================

The matrix is brought to 32-bit mantissas with one common exponent. With L
the leading-one position of (Acc11 OR Acc22), which is that of the larger
diagonal element,

   a_xy = floor(Acc_xy * 2^31 / 2^L)     (32 bits, A = a * 2^(L - 63)).

The determinant and the singular test use two products:

   diag = a11 * a22,   det = diag - a12 * a12   (65-bit signed)

The matrix is singular when det <= floor(diag / 2^16), that is when the
square of the weighted correlation of the two patterns exceeds 1 - 2^-16. This covers
Acc11 and Acc22 both zero, a zero diagonal element and proportional
patterns, whose det is only rounding noise. A singular detector skips pass 2
and keeps its table (section 7).

Otherwise det is normalized like a count: with D its leading-one position
(0 to 63), the mantissa floor(det * 2^31 / 2^D) goes through the reciprocal
of section 3 and gives z, with 1/det = z * 2^(-32 - D). The adjugate is
scaled by z into three gains and one exponent:

   g11 = floor(a22 * z / 2^32),   g12 = floor(a12 * z / 2^32),
   g22 = floor(a11 * z / 2^32)

   E = L + D - 40

so that A^-1 = [[g11, -g12], [-g12, g22]] * 2^(23 - E). All three gains
are non-negative, because every pattern and count is, and the multipliers
therefore stay unsigned. The inverse takes 2 + 4 + 3 = 9 multiplications per
detector.

6 Pass 2: weights
=================

For each bin with c(j) > 0, pass 2 forms y and n again and two signed
numerators of 33 bits:

   u1 = floor(g11 * p1 / 2^16) - floor(g12 * p2 / 2^16)

   u2 = floor(g22 * p2 / 2^16) - floor(g12 * p1 / 2^16)

Each magnitude abs(u_k) fits in 32 bits and is multiplied by y into the
64-bit product W_k = abs(u_k) * y. The weight is W_k * 2^(-s) with the shift

   s = E - n,

rounded half away from zero:

.. table:: Rounding and saturation of a weight

   ===================  ==================================================
   Case                 Magnitude
   ===================  ==================================================
   W_k = 0              0
   s <= 0               saturated
   1 <= s <= 64         floor((floor(W_k / 2^(s - 1)) + 1) / 2)
   s >= 65              0
   ===================  ==================================================

The magnitude saturates at 32767 for a positive numerator and at 32768 for
a negative one, and the sign of u_k is applied last. A bin with c(j) = 0
gets the word 0. The word written to ``pat[j][63:32]`` is {w2, w1}.

7 Special cases
===============

The outcome of each special case is given in the following table.

.. table:: Special cases

   ==============================  ========================================
   Case                            Outcome
   ==============================  ========================================
   c(j) = 0                        no terms in pass 1, word 0 in pass 2
   all counts zero                 singular
   det <= diag / 2^16              singular: pass 2 and the switch are
                                   skipped, ``pat[j][63:32]`` keeps the
                                   counts, ``UPD_RESULT`` bit set
   weight beyond the 16-bit range  saturated, no flag
   p1(j) = p2(j) = 0, c(j) > 0     word 0
   ==============================  ========================================

8 Precision
===========

The fixed-point weights were compared with a double-precision evaluation of
2^24 A^-1 p / c, clipped to the 16-bit range, on Poisson histograms of two
exponential decays over 512 bins of 50 ps (from the model's self-check). The
largest differences are listed in the following table. They include the
final rounding (0.5 LSB), so the arithmetic adds at most 0.26 LSB even for
lifetimes only 30% apart.

.. table:: Largest difference against double precision

   ============  ==========  ==============  =============  ==========
   Lifetimes     Photons     Counts          Weights        Difference
   (ns)                      per bin         (LSB)          (LSB)
   ============  ==========  ==============  =============  ==========
   1.0 and 4.0   10^5        0 to 3062       -1821 to 3341  0.50
   1.0 and 4.0   10^8        702 to 3.1e6    -333 to 611    0.50
   2.0 and 3.0   10^9        0 to 1.9e7      -2644 to 2905  0.51
   0.5 and 5.0   5x10^8      1.5e4 to 2.6e7  -105 to 365    0.50
   1.0 and 1.3   10^8        0 to 4.3e6      -8060 to 8332  0.76
   ============  ==========  ==============  =============  ==========

9 Schedule and cycle count
==========================

The multiplications per bin are listed in the following table. The
reciprocal is formed again in pass 2 rather than stored, because 512 stored
reciprocals would need a macro.

.. table:: Multiplications per bin

   ======  ==========  ====================================  ======
   Pass    Reciprocal  Other                                 Total
   ======  ==========  ====================================  ======
   1       4           t1, t2, q11, q12, q22                 9
   2       4           four gain products, W1, W2            10
   ======  ==========  ====================================  ======

One update of both detectors therefore needs 2 * 512 * 19 = 19,456
multiplications and 18 for the two inverses. The engine has M =
``UPDATE_MULTIPLIERS`` lanes with one multiplier each, so a pass of 512 bins
takes about 512 * 9 / M or 512 * 10 / M cycles. Each detector also needs the
snapshot and the table copy of 512 cycles each.

10 Engine
=========

10.1 Lanes
----------

Each lane holds three bins in three slots and works on them in rotation,
one slot per cycle. A slot issues one multiplication every three cycles:
the operands are selected and the 32x8 partial products registered in the
first cycle, summed into the 64-bit product in the second, and the product
is turned into the slot's next operand in the third. A slot runs a fixed
program of 9 steps in pass 1 and 10 in pass 2, listed in the following
table, and takes the next bin when its program counter returns to 0.

.. table:: Lane program (A, B, C are slot registers, m and y0 the staged bin)

   ====  ======================  ===========================================
   Step  Pass 1                  Pass 2
   ====  ======================  ===========================================
   0     m * y0, C = d           same
   1     B * C, B = y1           same
   2     A * B, C = d            same
   3     B * C, B = y            same
   4     p1 * y, A = t1          g11 * p1, A = high word
   5     p2 * y, C = t2          g12 * p2, C = abs(A - high word), sign u1
   6     p1 * t1, term q11       g22 * p2, A = high word
   7     p2 * t1, term q12       g12 * p1, A = abs(A - high word), sign u2
   8     p2 * t2, term q22       C * y, weight W1
   9     --                      A * y, weight W2
   ====  ======================  ===========================================

Lane k starts floor(k * S / M) turns after lane 0, where S is the program
length. The lanes' program counters therefore differ by at least two turns,
so in any cycle at most one lane takes a bin, at most one adds a term of
each kind and at most one produces a weight. This lets one staging register,
three accumulators and one rounding unit serve every lane, and the RTL
asserts it. The first weight of a bin waits in the rounding unit until the
second arrives three cycles later, and the pair is written as one word.

10.2 Stalls
-----------

A bin is staged from the word queue with its count already normalized. When
a slot reaches step 0 and no bin is staged, or when the write queue is full,
every lane stops for that cycle. Both conditions come from registers. The
inverse of section 5 runs on the multiplier of lane 0 between the passes. It
normalizes the sums and the determinant by shifts of one place per cycle
rather than by barrel shifters, and takes at most 135 cycles per detector.

10.3 Pattern memory port
------------------------

The ``pat`` macro has one port, shared in the following order of priority.

.. table:: Port priority on ``pat``

   ========  ===================  =============================================
   Priority  Requester            Access
   ========  ===================  =============================================
   1         clear sequence       zero into the staged half at ``clear_addr``
   2         host                 granted in its request cycle
   3         write queue          snapshot counts, pass-2 words (4 entries)
   4         word fetch           next word for a pass or the copy (4 entries)
   ========  ===================  =============================================

The fetch for a pass or for the copy starts from word 0 and only when the
engine restarts it, so a word in the queue always belongs to the current
pass. Writes go before reads, so a pass never reads a word whose write is
still queued.

10.4 Snapshot and switch
------------------------

A hold raises ``hold_en`` with ``hold_bin`` one above the later of the two
bin indices, compared by their 16-bit difference. The engine looks at
``held0`` and ``held1`` only from the third cycle of the hold, so that a path
still showing the previous hold is not taken as stopped. The first histogram
read or table write is issued in the cycle in which both paths are seen
held, and ``hold_en`` falls in the cycle after the last grant. The copy
prefetches four words while it waits for the paths. A hold therefore lasts
512 cycles plus one for each cycle withheld by a host access, plus the
delay between the two paths' ``held``.

A hold is set only while ``run`` is 1 and was 1 in the cycle before, and
no earlier than 640 cycles after the photon paths last resumed: after the
previous hold was released or after ``run`` rose. A hold leaves up to 217
records in each FIFO, and a stop of the core up to 255, and they drain at
about 0.58 records a cycle at the highest port rate, so the switch of
detector 0 and the snapshot of detector 1, or a hold right after the core
resumes, would otherwise overflow the 256-entry FIFOs. A hold that the
paths have not both reached when ``run`` falls is given up, and the engine
waits again. The wait costs nothing before a switch, which follows its
snapshot by a whole computation.

An ``upd_start`` that arrives while an update runs is ignored. With
``upd_auto`` set the next update starts in the cycle after ``upd_done``. The
results of an update are given in the following table. All are updated
together when ``upd_done`` is pulsed.

.. table:: Update results

   ===============  =========================================================
   Output           Value
   ===============  =========================================================
   upd_snap0, 1     ``hold_bin`` of the snapshot of detector 0, 1
   upd_switch0, 1   ``hold_bin`` of the switch, or the snapshot bin for a
                    detector that kept its table
   upd_kept         bit d set when detector d was singular
   upd_singular     one pulse for each singular detector, after its inverse
   ===============  =========================================================

The engine's registers, apart from the sequence, the hold and the results,
are behind one ``flcs_icg`` gate that is open from the start of an update to
its end.

11 Measured figures
===================

The update time of the chip is given as a bound in the plan, section 3.3.
The unit testbench runs four cases from the model (two normal, one with an
empty detector, one with proportional patterns), an automatic repeat and
host accesses during the copies. The cell count of ``flcs_update`` alone
from synthesis at the slow corner (8.333 ns, 0.25 ns uncertainty, the
``pat`` macro counted as one cell) is given in the following table.

.. table:: Size by multiplier count

   ==================  ==========  =========
   UPDATE_MULTIPLIERS  Cells       Registers
   ==================  ==========  =========
   1                   20,905      2,337
   2                   30,288      3,013
   4                   48,681      4,365
   ==================  ==========  =========

A lane adds about 9,300 cells, of which the 32x32 multiplier is 5,200, and
the accumulators, the inverse, the rounding unit, the queues and the port
logic take about 11,600 in all. Every hold in the runs lasted 517 cycles
from the first held path to its release.
