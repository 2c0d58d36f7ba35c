Greenling-DFE specification
===========================

Greenling-DFE is the equalizer of a single-carrier microwave backhaul modem with a
20 MHz channel and up to 1024-QAM. It takes complex 10-bit samples at two per symbol
and forms one soft symbol per 8-cycle slot from 18 fractionally spaced taps on the
samples, 6 taps on their conjugates and 8 symbol-spaced feedback tap pairs on past
decisions (24 and 8 with four lanes). It slices square 16- to 1024-QAM and adapts every coefficient by
signed-error delayed LMS, blind (multimodulus) after reset and decision directed once
the averaged error power falls below a threshold. Firmware can force a return to
blind mode through the ``blind`` setting. The block is hardened in IHP SG13G2 as one
flat block named ``dfe`` with a 137.5 MHz core clock. It has three tap lanes, six
256x32 two-port SRAMs and 42,754 standard cells after synthesis. The requirements
planned four lanes, eight SRAMs and about 33,000 cells, and the lane count was set
to three from the first synthesis.

Release 1.4 added the ``blind`` setting to release 1.3 as an ECO on release 1.3's
routed database. The sources now carry that change folded in, so ``rtl/``, the model
and the testbench are the patched copy that release 1.4 signed off. This document
describes that design.

This document is the reference for the RTL, the bit-exact Python model
(``model/dfe_model.py``) and the testbench. Ports and registers are listed in the
interface description, and placement and supply in the integration notes.

Parameters and names
--------------------

========================  ===============================================
Item                      Value
========================  ===============================================
Top module                ``dfe``
Tap lanes                 ``LANES`` = 3, set from the first synthesis (4 is supported)
Core clock                ``core_clk`` on port ``clk``, 7.2727 ns
Configuration clock       ``cfg_clk`` on port ``cfg_clk``, 20 ns, asynchronous
Resets                    ``rst_n`` (core), ``cfg_rst_n`` (configuration), active low
Modes                     ``func``, ``shift``
SRAM                      ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``dfe_sram``
Clock gate                ``dfe_clock_gate`` around ``sg13g2_slgcp_1``
Synchronizer              ``dfe_sync`` (two flip-flop stages)
Reset synchronizer        ``dfe_reset_sync``
========================  ===============================================

Number formats
--------------

Every value is two's complement. A format Qm.f has m integer bits including the sign
and f fractional bits, and an integer ``v`` in that format stands for ``v * 2**-f``.
``>>>`` is an arithmetic shift right, which truncates towards minus infinity.
``sat_N(v)`` clamps ``v`` to the range of an N-bit signed integer.

===============================  =========  =====================================
Quantity                         Format     Notes
===============================  =========  =====================================
Input sample (each part)         Q1.9       ports ``smp_i``, ``smp_q``
Coefficient (each part)          Q2.18      20 bits, FFE and feedback alike
Decision value for feedback      Q1.9       ``(2*k+1) << (9-b)``
Product coefficient x sample     Q3.27      exact, 30 bits
Slicer input ``z``               Q2.14      16 bits, port ``sym_soft_*``
Decision index ``k``             5 bits     port ``sym_dec_*``
Slicer error ``e_dd``            Q3.14      exact, 17 bits
Error output                     Q1.11      port ``err_*``, ``sat_12(e_dd >>> 3)``
Averaged error power ``P``       U2.22      24 bits unsigned
Mode threshold                   U2.14      16 bits unsigned
===============================  =========  =====================================

Samples and symbols
-------------------

Samples are numbered ``x[0], x[1], ...`` in the order in which ``smp_valid`` delivers
them after the core reset ends. Pairs are formed by count: pair ``n`` is
``(x[2n], x[2n+1])``, and symbol ``n`` is computed in the slot that consumes pair
``n``. The sample at tap position ``p`` for symbol ``n`` is

    ``S_n(p) = x[2n + 1 - p]``,  with ``x[k] = 0`` for ``k < 0``.

Position 0 is the newest sample. Slots are numbered by the symbols that they consume,
so "slot ``n``" is the run slot in which pair ``n`` enters the lanes. Stall slots
carry no number and change no state.

Tap map
-------

Each lane holds eight words. A word is one tap: either a direct tap ``w(p)``, which
multiplies ``S(p)``, or a conjugate tap ``v(p)``, which multiplies ``conj(S(p))``.
Every conjugate tap sits in the same lane as the direct tap of its position. The
conjugate taps are consecutive and placed around the cursor, four positions before it
and four from it on with four lanes, three and three with three lanes.

With ``LANES`` = 4 (24 direct taps at positions 0 to 23, conjugate taps at 8 to 15,
cursor at position 12):

======  ===================  ===================
Lane    Words 0-3            Words 4-7
======  ===================  ===================
0       w(0) w(1) w(2) w(3)  w(4) w(5) w(6) w(7)
1       w(8) to w(11)        v(8) to v(11)
2       w(12) to w(15)       v(12) to v(15)
3       w(16) to w(19)       w(20) to w(23)
======  ===================  ===================

With ``LANES`` = 3 (18 direct taps at 0 to 17, conjugate taps at 8 to 13, cursor at
position 11):

======  ===================  ==================================
Lane    Words 0-3            Words 4-7
======  ===================  ==================================
0       w(0) to w(3)         w(4) to w(7)
1       w(8) to w(11)        v(8) to v(11)
2       w(12) to w(15)       w(16) w(17) v(12) v(13)
======  ===================  ==================================

After the core reset the cursor tap is 1.0 (``w = 2**18 + 0j``) and every other
coefficient, conjugate and feedback coefficients included, is zero.

Equalizer output
----------------

Complex products are formed part by part and are exact:

* direct tap: ``re = wr*sr - wi*si``, ``im = wr*si + wi*sr``
* conjugate tap: ``re = vr*sr + vi*si``, ``im = vi*sr - vr*si``

The feedback section holds ``b(k)`` and ``c(k)`` for ``k`` = 1 to 8, which multiply
the decision ``d(n-k)`` and its conjugate in the same way as a direct and a conjugate
tap. ``d(m)`` is the decision value of symbol ``m`` in Q1.9, and ``d(m) = 0`` for
``m < 0``. For symbol ``n``, with every product in Q3.27:

* ``F(n)`` is the exact sum of all FFE products (direct and conjugate).
* ``G(n)`` is the exact sum of the feedback products for ``k`` = 2 to 8.
* ``H(n)`` is the feedback product for ``k`` = 1.
* ``A(n) = (F(n) + G(n)) >>> 13`` and ``B(n) = H(n) >>> 13``, both exact otherwise.
* ``z(n) = sat_16(A(n) + B(n))`` for each part, in Q2.14.

The split between ``A`` and ``B`` follows the hardware, in which ``B`` is the only
term in the decision loop.

Slicer
------

The QAM order sets ``b``, the number of bits per axis:

==========  ===========  =====  ========================  ==================
``qam``     Order        ``b``  Levels per axis           ``gamma`` (Q2.14)
==========  ===========  =====  ========================  ==================
0           16-QAM       2      ``±1, ±3`` x 2**-2        8396
1           64-QAM       3      ``±1 .. ±7`` x 2**-3      9472
2           256-QAM      4      ``±1 .. ±15`` x 2**-4     9740
3           1024-QAM     5      ``±1 .. ±31`` x 2**-5     9808
==========  ===========  =====  ========================  ==================

The levels fill the range ``(-1, 1)`` for every order, so the average symbol power is
close to 2/3 at every order. ``gamma`` is the dispersion constant of one axis,
``E[s**4] / E[s**2]``, truncated to Q2.14.

For each part of ``z``:

* ``k = clamp(z >>> (15 - b), -2**(b-1), 2**(b-1) - 1)``, the decision index
  (sign-extended to 5 bits on ``sym_dec_*``)
* decision value in Q2.14: ``D = (2*k + 1) << (14 - b)``
* decision value in Q1.9 for the feedback: ``d = (2*k + 1) << (9 - b)``
* decision-directed error: ``e_dd = z - D`` (Q3.14, exact)
* multimodulus error: ``q = (z*z) >>> 14``, ``e_mma = (z * (q - gamma)) >>> 14``
  (Q4.14, exact)

Error power and mode
--------------------

The instantaneous error power of symbol ``n`` is
``pw(n) = min((e_dd_re**2 + e_dd_im**2) >>> 14, 65535)`` in U2.14. The averaged power
``P`` is 24 bits with 22 fractional bits and is reset to ``2**24 - 1``. After symbol
``n`` is sliced:

    ``P <- P + (((pw(n) << 8) - P) >>> 8)``

The mode is blind after the core reset. ``mode(n)`` is the mode that applies to symbol
``n``. With the threshold ``T`` (16 bits, U2.14) in effect when symbol ``n`` is sliced,
the new ``P`` gives ``mode(n+1)``:

* blind to decision directed when ``P < T << 8``
* decision directed to blind when ``P >= T << 9``, compared at full width (25 bits)
* otherwise ``mode(n+1) = mode(n)``

The setting ``blind`` (``CTRL[3]``) overrides both rules. When ``blind`` of the slot
that slices symbol ``n`` is set, ``P`` after symbol ``n`` is ``2**24 - 1`` in place of
the update above, and ``mode(n+1)`` is blind. ``blind`` and ``T`` of that slot are
always used together.

The update error of symbol ``n`` is ``e(n) = e_dd(n)`` in decision-directed mode and
``e_mma(n)`` in blind mode.

Forced blind mode
~~~~~~~~~~~~~~~~~

``blind`` restarts acquisition without the core reset, which would also empty the
FIFO, restart the pair count and the lane initialization, drop output symbols and
return every coefficient to the center spike. Everything else follows from the rules
above. The updates that use the error of a blind-mode symbol write zero to every
conjugate and feedback coefficient, whatever ``freeze`` is, and the direct taps adapt
with the multimodulus error unless ``freeze`` is set. While ``blind`` stays set, ``P``
reads ``2**24 - 1`` after every symbol. Once it is cleared, the average starts again
from ``2**24 - 1``, so decision-directed mode returns only when the error power has
fallen below ``T << 8``, as after a core reset but with the direct taps kept.

A stall slot slices nothing and changes nothing, so ``blind`` acts only in run
slots, like every other setting. A value that is set and cleared again while the
stream is stopped never applies. To restart acquisition, firmware keeps ``blind``
set until a snapshot taken with samples flowing shows ``STATUS[0]`` = 0 and
``POWER`` = 0xFFFF, and then clears it. The symbols after that snapshot stay in blind mode until
the average has fallen again, so the conjugate and feedback coefficients are cleared
by the next updates even when ``blind`` is cleared at once.

If ``blind`` of slot ``n+1`` is set in the same slot in which ``P`` would have
switched the mode by the threshold rules, ``blind`` wins in both directions.

Error quantizer
---------------

Each part of ``e(n)`` (an integer ``E`` with 14 fractional bits) is reduced to a sign
``s``, a zero flag and an exponent ``j`` in 0 to 14:

* ``E = 0`` gives zero, and the part contributes nothing to any update.
* otherwise ``m = |E|``, ``p = floor(log2(m))`` and ``j = clamp(14 - p, 0, 14)``,
  so the part stands for ``s * 2**-j``.

Coefficient updates
-------------------

The step size is a power of two. Register field ``mu`` (4 bits) gives the step
``2**-(9 + mu)``. For one part of the error with sign ``s``, exponent ``j`` and zero
flag, and a Q1.9 regressor part ``r``, the update term is

    ``t(r) = 0`` if the part is zero, else ``(r >>> (mu + j))``, negated when ``s`` is negative.

The negation follows the shift. With ``t_re`` built from the real part of the error and
``t_im`` from the imaginary part, the updates are:

=====================  =====================================================
Coefficient            New value (each part saturated to 20 bits)
=====================  =====================================================
direct ``w`` on ``r``  ``re - (t_re(rr) + t_im(ri))``, ``im + (t_re(ri) - t_im(rr))``
conjugate ``v``        ``re + (t_im(ri) - t_re(rr))``, ``im - (t_im(rr) + t_re(ri))``
=====================  =====================================================

These are ``w - mu*e*conj(r)`` and ``v - mu*e*r`` with the quantized error.

Adaptation schedule
-------------------

The adaptation delay is two slots for every coefficient:

* FFE: the words read in slot ``n`` are written back updated with the error of symbol
  ``n-2`` and the regressor ``S_{n-2}(p)``, with ``mu_ffe`` and ``freeze`` as they
  stand in slot ``n``. So ``w_{n+1}(p) = upd(w_n(p), e(n-2), S_{n-2}(p))``, where
  ``w_n`` is the value used for symbol ``n``.
* Feedback: ``b_{n+1}(k) = upd(b_n(k), e(n-2), d(n-2-k))`` and likewise ``c``, with
  ``mu_fbe`` and ``freeze`` as they stand in slot ``n+1``. ``b_n`` is the value used
  for symbol ``n``. The update in slot ``n+1`` needs the decisions ``d(n-3)`` to
  ``d(n-10)``, so the decision history holds ten decisions besides the newest.
* There is no update while ``n-2 < 0``.
* When ``freeze`` is set, no coefficient changes, except as below.
* Conjugate and feedback coefficients are held at zero in blind mode. When
  ``mode(n-2)`` is blind, the update that would use ``e(n-2)`` writes zero to every
  conjugate and feedback coefficient, whatever ``freeze`` is. So they are cleared on
  any return to blind mode, and adapt only with the decision-directed error.
* Direct FFE taps adapt in both modes.

Holding the conjugate taps at zero in blind mode keeps both outputs from locking to
the same transmitted component when the blind start meets a rotated constellation.

Settings and slots
------------------

A setting written through the register port is taken by the core at a slot boundary,
so it applies to whole slots. "The settings of slot ``m``" are those taken at or
before the boundary that opens slot ``m``. Symbol ``n`` is sliced in slot ``n+1`` and
uses the QAM order, threshold and ``blind`` of slot ``n+1`` for its decision, its
errors, its power and its mode. The FFE words read in slot ``n`` use ``mu_ffe`` and ``freeze`` of
slot ``n``. The feedback update made in slot ``n+1`` uses ``mu_fbe`` and ``freeze``
of slot ``n+1``. Each value travels with its word or symbol through the pipeline, so
a change never splits one symbol's work.

A setting taken while the block is stalled applies from the next run slot. A
testbench that stops the sample stream, writes a register and waits for
``reg_ack`` before it resumes therefore knows the slot exactly: it is the slot of the
first pair sent after the acknowledge.

Slot timeline
-------------

The block works in slots of eight core cycles numbered 0 to 7. A register "visible in
cycle c" was loaded by the clock edge that opens cycle c. Each slot consumes one
sample pair when it runs.

Every lane reads word ``c`` of its eight words in cycle ``c`` of slot ``n`` and writes it
back seven cycles later, so words 1 to 7 are written in cycles 0 to 6 of the next
slot. The lane accumulators close in cycle 3 of slot ``n+1``. The section on the tap
lanes gives the schedule of every word.

Output slot (symbol ``n`` in slot ``n+1``):

=================  ==================================================================
Cycle              Event
=================  ==================================================================
4                  lane sum of ``F(n)`` visible
5                  ``A(n)`` visible (lane sum plus feedback taps 2 to 8)
6                  ``z(n)`` visible (``A(n) + B(n)``), the slicer input register
7                  decision, ``e_dd(n)`` visible
0 of slot n+2      ``B(n+1)`` visible (first feedback tap pair on ``d(n)``), outputs
                   of symbol n on the ports with ``sym_valid`` and ``err_valid``
1, 2 of slot n+2   multimodulus error
3 of slot n+2      quantized error ``e(n)`` visible, used by the words read in slot n+2
=================  ==================================================================

The decision loop holds three registers (slicer input, decision, first-tap product),
so a decision reaches the next symbol's slicer input through three register stages.

Tap lanes
---------

Each lane holds eight words in its pair of SRAMs and runs the same schedule in every
run slot. It reads word ``c`` in cycle ``c``, multiplies its coefficient by its sample,
adds the complex product into the lane accumulator, and writes the word back seven
cycles after the read with the updated coefficient and the sample of the position two
above. All lanes run in step, for ``LANES`` = 3 and 4 alike.

Word layout
~~~~~~~~~~~

Word ``c`` of a lane is at address ``c`` of both SRAMs of the lane. Port A of each
SRAM only reads and port B only writes. Addresses 8 to 255 are never accessed.

=========  ==========  ===================================================
Bits       SRAM        Field
=========  ==========  ===================================================
19:0       real        coefficient, real part (Q2.18)
29:20      real        sample, real part (Q1.9)
31:30      real        spare, written as zero
51:32      imaginary   coefficient, imaginary part (Q2.18)
61:52      imaginary   sample, imaginary part (Q1.9)
63:62      imaginary   spare, written as zero
=========  ==========  ===================================================

Slot counter and phases
~~~~~~~~~~~~~~~~~~~~~~~

Every lane, and the lane array for its tail and lane sum, keeps its own copy of the
slot counter. The copy is reset by the core reset, whose release copies leave reset
at the same edge in every region, and then counts freely, so it always equals the input
stage's counter (``slot_cycle``), which the lanes use only in an assertion. The cycle
decodes are registered one-hot phases, and every select in front of a multiplier, an
adder, a link or a write register is registered a cycle ahead of its use. No counter or
decode drives loads outside its own lane. Registers that are replicated on purpose
have ``_copy`` in their names, which keeps synthesis from merging them.

Word schedule
~~~~~~~~~~~~~

The table gives, for the words read in slot ``n``, the edge that reads or writes the
SRAM and the cycle in which each stage is visible. "n+1:2" is cycle 2 of the next run
slot. The address and enables of an SRAM access are visible in the cycle before its
edge.

====  =========  =======  ======  ==========  ===========  =========  ==========  ==========
Word  Read edge  Capture  Digits  Carry-save  Accumulated  Lower sum  Write data  Write edge
      (opens)                                                                     (opens)
====  =========  =======  ======  ==========  ===========  =========  ==========  ==========
0     n:0        n:1      n:2     n:3         n:4          n:5        n:6         n:7
1     n:1        n:2      n:3     n:4         n:5          n:6        n:7         n+1:0
2     n:2        n:3      n:4     n:5         n:6          n:7        n+1:0       n+1:1
3     n:3        n:4      n:5     n:6         n:7          n+1:0      n+1:1       n+1:2
4     n:4        n:5      n:6     n:7         n+1:0        n+1:1      n+1:2       n+1:3
5     n:5        n:6      n:7     n+1:0       n+1:1        n+1:2      n+1:3       n+1:4
6     n:6        n:7      n+1:0   n+1:1       n+1:2        n+1:3      n+1:4       n+1:5
7     n:7        n+1:0    n+1:1   n+1:2       n+1:3        n+1:4      n+1:5       n+1:6
====  =========  =======  ======  ==========  ===========  =========  ==========  ==========

The edge that opens cycle 0 of slot ``n`` closes the previous slot, so the read of
word 0 is enabled by the previous run slot, or by the initialization for the first run
slot. The SRAM holds its read data while it is not enabled, as the macro's model does,
and the capture register takes word 0 at the edge that opens cycle 1 of slot ``n``
however many stall slots lie between. No address is read and written at the same
edge, and every write lands at least one edge before the next read of its word.

The sample of a captured word is recoded into five radix-4 Booth digits per part. The
digits are registered a cycle after the capture, in one copy for the lower and one for
the upper half of the rows that they select, beside two copies of the coefficient, one
for each part of the product. The imaginary sample is recoded twice, negated for the
real part of a direct tap and for the imaginary part of a conjugate tap, so that

* real part: ``cr * sr + ci * (±si)``, minus for a direct tap
* imaginary part: ``cr * (±si) + ci * sr``, minus for a conjugate tap

are each the sum of ten Booth rows. The rows, their carry bits and one constant for
all their sign extensions are reduced by full adders to a sum and a carry word of 34
bits, which are registered.

The accumulator adds both words to itself (or to zero for word 0) modulo ``2**34``,
which is exact because every partial sum of a slot fits in 34 bits. It is kept as two
17-bit halves and the carry out of the lower half, which is added into the upper half
one cycle later, so no carry runs through all 34 bits in the accumulator loop. The
accumulator starts with word 0 in cycle 4. Its last step for slot ``n``, made in cycle
2 of slot ``n+1``, is also loaded, with the pending carry added, into the lane's
closed-sum register, which holds the lane's share of ``F(n)`` from cycle 3 of slot
``n+1`` to cycle 2 of the next run slot. The accumulator thus stays beside its adder,
and the closed sum can be placed near the lane sum adder. The lane sum registers take
the ``LANES`` closed sums at the edge that opens cycle 4 and hold ``F(n)`` from cycle
4 of slot ``n+1`` to cycle 3 of the next run slot. The closed sums are only reduced by
full adders to a sum word and a carry word of 37 bits, whose sum modulo ``2**37`` is
``F(n)``, and the carries are resolved in the adder that forms ``A(n)``. The wires
from the lanes to the hub leave no time for a carry chain in that cycle. In the first
run slot after the core reset both words are zero.

The update of word ``c`` takes two cycles. The regressor ``S_{n-2}(p) = S_n(p+4)`` is
registered at the edge that opens cycle ``c+4``, already shifted right by ``mu``. In
cycle ``c+4`` the two terms of each part are shifted right by their exponents ``j``
and signed, and the lower ten bits of the coefficient are added to them. The two
shifts give ``r >>> (mu + j)`` exactly, and a shift past 9 leaves only sign bits, so no
adder or clamp is needed. In cycle ``c+5`` the upper ten bits of the coefficient, plus
the carry of the lower sum less the sign extensions of the terms (-2 to +2), are
placed above the lower sum, and the result is saturated to 20 bits.

Each lane registers the bundle as it arrives, with no logic in front, at the edge that
opens cycle 4 of slot ``n``, and holds it to cycle 3 of slot ``n+1``, exactly the
cycles in which the terms of words 0 to 7 are formed. The step size ``mu_ffe`` reaches
the lanes a cycle ahead of the bundle. Each lane registers it at the edge that opens
cycle 3 of slot ``n`` and holds it to cycle 2 of slot ``n+1``, the cycles in which the
regressors of words 0 to 7 are shifted. Every hub signal therefore enters a lane
register before it reaches lane logic.

In a synthesis of one lane without wires at the slow corner, with the clock
uncertainty and 5% derate, every register-to-register stage of the lane has more than
2.5 ns of slack. The read capture has 1.3 ns with ideal clocks, before the SRAM clock
advance.

Sample movement
~~~~~~~~~~~~~~~

The sample field of every word read in slot ``n`` holds ``S_n(p)``, and the word is
written with ``S_n(p-2)``. A lane takes samples from five kinds of source.

==================  ========================================================
Source              Contents
==================  ========================================================
word k written      the sample field written into word ``k = c+4`` of the
                    lane in slot ``n-1``, which is ``S_n(p+4)``, from the
                    write register in cycle ``c+2`` through one register
word k delayed      the sample of word ``k = c-2`` of the lane, delayed from
                    its capture by the sample pipeline registers
head first, second  lane 0: ``S_n(0)`` and ``S_n(1)`` from the pair, taken at
                    the edge that opens cycle 1. Other lanes: the write-data
                    samples of words 6 and 7 of the previous lane, taken at the
                    edges that open cycles 5 and 6
hold k              the read-capture sample of word ``k`` of the next lane,
                    taken at the edge that opens cycle ``k+2`` and kept to
                    cycle ``k+9``
zero                lane 0 words 0 and 1 keep a zero sample field
==================  ========================================================

Lane 0 multiplies words 0 and 1 by the head samples ``S_n(0)`` and ``S_n(1)``. Their
sample fields are zero, so the head sample is ORed into the captured sample in the
cycles of their capture. Every other word is multiplied by its own sample field.

With ``LANES`` = 4:

======  ======  ========  ====================  ==========================
Lane    Word    Tap       Regressor             New sample
======  ======  ========  ====================  ==========================
0       0-3     w(0-3)    word c+4 written      zero, zero, head first,
                                                head second
0       4-7     w(4-7)    hold 0-3              word c-2 delayed
1       0-3     w(8-11)   hold 0-3              head first, head second,
                                                word c-2 delayed (2, 3)
1       4-7     v(8-11)   hold 0-3              head first, head second,
                                                word c-2 delayed (6, 7)
2       0-3     w(12-15)  hold 0-3              as lane 1
2       4-7     v(12-15)  hold 0-3              as lane 1
3       0-3     w(16-19)  word c+4 written      head first, head second,
                                                word c-2 delayed (2, 3)
3       4-7     w(20-23)  hold 0-3 (tail)       word c-2 delayed
======  ======  ========  ====================  ==========================

With ``LANES`` = 3 lanes 0 and 1 are as above, and lane 2 is:

======  ========  ====================  ==========================
Word    Tap       Regressor             New sample
======  ========  ====================  ==========================
0, 1    w(12-13)  word c+4 written      head first, head second
2-5     w(14-17)  hold 0-3 (tail)       word c-2 delayed
6, 7    v(12-13)  word c-2 delayed      head first, head second
======  ========  ====================  ==========================

Tail
~~~~

Past the last lane a tail of four registers keeps the samples of the last two direct
positions ``q`` and ``q+1`` of the two previous slots. It stands in for a further lane
at positions ``P`` to ``P+3`` and feeds the hold registers of the last lane.

=========  ====================  ====================  =======================
``LANES``  Positions ``q, q+1``  Taken from words      ``P`` (hold 0 to 3)
=========  ====================  ====================  =======================
4          22, 23                6, 7 of lane 3        24
3          16, 17                4, 5 of lane 2        18
=========  ====================  ====================  =======================

The first pair of tail registers shifts at the edge after the read capture of
position ``q`` (cycle 0 for ``LANES`` = 4, cycle 6 for ``LANES`` = 3) and the second
pair one edge later for ``q+1``. In cycles 1 to 4 the last lane's hold registers see
``S_{n-1}(q)``, ``S_{n-1}(q+1)``, ``S_{n-2}(q)`` and ``S_{n-2}(q+1)``, which are
``S_n(P)`` to ``S_n(P+3)``, through a one-hot select registered a cycle ahead.

Register groups and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane register group has its own clock gate. Its enable is ``slot_run`` of the
lane ANDed with the phase in which the group loads, so a stall slot clocks no lane
register of these groups and enables no SRAM. The pipeline gate also opens for the
initialization slot.

=====================  ================  =============================================
Group                  Bits              Loads at the edge that opens
=====================  ================  =============================================
pipeline               802 (lane 0:      every cycle of a run slot
                       842, last lane:
                       822)
bundle                 14                cycle 4
step size              4                 cycle 3
closed sum             68                cycle 3
head (lane 0)          40                cycle 1
head (other lanes)     2 x 20            cycles 5 and 6
hold 0 to 3            4 x 20            cycles 2 to 5
tail first, second     2 x 40            cycles 0 and 1 (``LANES`` = 4), 6 and 7 (3)
lane sum               148               cycle 4
=====================  ================  =============================================

The slot counter copy, the phases, the initialization state, the flag of a completed
run slot and the selects registered a cycle ahead (37 bits in each lane, 17 in the
lane array) run on the ungated clock. They depend only on the counter and on registers
that hold in a stall slot, so in every run cycle they hold the values of that cycle.

The read enable of a lane's SRAMs is ``slot_run``. The write enable is ``slot_run``
in cycles 6 and 7, and in cycles 0 to 5 only once the lane has completed a run slot
since the core reset, so the first run slot writes only its own words 0 and 1.

Initialization
~~~~~~~~~~~~~~

After the core reset each lane waits for cycle 7 and then spends one slot writing its
words. The writes are made at the edges that open cycles 2 to 7 of that slot and
cycles 0 and 1 of the next, in the order of words 3 to 7, 0, 1 and 2, with the initial
coefficient and a zero sample. The edge that opens cycle 0 of the next slot also reads
word 0 for the first run slot. ``init_done`` is visible from cycle 2 of the slot after
the initialization slot, so the first run slot can be the one after that.

All lane registers have the asynchronous reset. Only the registers on the ungated
clock depend on it. Every gated register is loaded before its value can reach an SRAM
or the lane sum.

Checks
~~~~~~

The lane RTL asserts that its slot counter equals the input stage's, that no address
is read and written at the same edge, that no gate or SRAM enable is active in a stall
slot after initialization, that every update uses the bundle registered in the
slot of its word's read, and that every regressor is shifted by the step size
registered in that slot. The lane array asserts that its counter equals the input
stage's and that the ``slot_run`` copies agree.

Hub timeline
------------

The hub works in the same slots as the lanes. A register that is "visible in cycle c"
was loaded by the edge that opens cycle c. Every hub register is loaded only by edges
that a run slot controls, except the output valids, the input stage, the stall control
and the slot counter with its local copies and the tap selects decoded from them.
Slots are numbered by the pairs that they consume, so symbol ``n`` has its lane slot
``n`` and its output slot ``n+1``, and a stall slot between them changes nothing.

Input stage and run decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot counter runs freely from 0 after the core reset ends. A cycle with
``smp_valid`` high delivers its sample at the edge that closes it. The FIFO keeps
eight samples in four pair places. The sample goes to the next free place unless eight
samples are held and no pair leaves at that edge, in which case it is dropped and the
overflow flag is set. A drop and a ``core_overflow_clear`` pulse on the same edge leave
the flag set.

In cycle 7 of every slot the run decision is formed from the FIFO count visible in
that cycle, so a sample delivered by the edge that closes cycle 7 does not count:

    ``run = init_done and core_settings_loaded and count >= 2``

The edge that closes cycle 7 loads every copy of ``slot_run`` with the decision. When
the decision is to run, the same edge moves the oldest pair into the pair register
(``S_n(1) = x[2n]`` in ``pair_old``, ``S_n(0) = x[2n+1]`` in ``pair_new``), which
holds it through any stall slots that follow.

Feedback taps
~~~~~~~~~~~~~

One multiplier pair forms every feedback product. A tap pair is read into a register
one cycle before its tap register, which is loaded with ``b_re(k) + c_re(k)``,
``c_im(k) - b_im(k)``, ``b_im(k) + c_im(k)`` and ``b_re(k) - c_re(k)`` and with the
decision that the tap multiplies. The product of that tap is formed in the following
cycle. The decision history is shifted by the edge that closes cycle 7, so that in
run slot ``m`` it holds ``d(m-2)`` to ``d(m-11)``.

The tap register holds the four sums shifted left by ``3 - qam``, where ``qam`` is the
QAM order of the decision, and the decision both as it is and as three radix-4 Booth
digits per part, in one copy for each part of the product. Then ``B`` and the products
of taps 2 to 8, which are shifted by ``6 + qam`` to the right and ``7 - qam`` to the
left, become fixed bit ranges of one product. The shift is registered a cycle ahead
from the QAM order of the next tap's decision. For the tap of cycle 0 that decision is
read one place nearer the front of the history, before the shift at the slot end.
The feedback RTL asserts that the shift of every loaded tap belongs to its decision.

The product is formed from six Booth rows and reduced to a sum word and a carry word,
which stand for the product modulo ``2**37``. ``B`` takes its bits after one carry
chain, and the product registers take both words, so the carries of taps 2 to 8 are
resolved in the sum of the taps and in the adder that forms ``A(n)``.

For symbol ``n``:

=============================  =====  ================================  ================
Tap register loaded by the     Tap    Decision                          Product used as
edge that closes
=============================  =====  ================================  ================
cycle 3 of slot n              2      ``d(n-2)``                        ``G(n)``
cycle 4 of slot n              3      ``d(n-3)``                        ``G(n)``
cycle 5 of slot n              4      ``d(n-4)``                        ``G(n)``
cycle 6 of slot n              1      ``d(n-1)``, from the slicer       ``B(n)``
cycle 7 of slot n              5      ``d(n-5)``                        ``G(n)``
cycle 0 of slot n+1            6      ``d(n-6)``                        ``G(n)``
cycle 1 of slot n+1            7      ``d(n-7)``                        ``G(n)``
cycle 2 of slot n+1            8      ``d(n-8)``                        ``G(n)``
=============================  =====  ================================  ================

The products of taps 2 to 4 are summed by the edges that close cycles 5 to 7 of slot
``n``, those of taps 5 to 7 by the edges that close cycles 1 to 3 of slot ``n+1``, and
the product of tap 8 is added when ``A(n)`` is formed. ``B(n)`` is loaded by the edge
that closes cycle 7 of slot ``n``.

Decision loop and slicer
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==========================================================
Visible in             Register
=====================  ==========================================================
cycle 0 of slot n+1    ``B(n) = H(n) >>> 13``, from the tap register of cycle 6
cycle 4 of slot n+1    lane sum ``F(n)``, as a sum word and a carry word
cycle 5 of slot n+1    ``A(n) = sat_20((F(n) + G(n)) >>> 13)``
cycle 6 of slot n+1    ``z(n) = sat_16(A(n) + B(n))``, the slicer input register
cycle 7 of slot n+1    decision ``k(n)``, ``e_dd(n)`` and ``mode(n)``, and ``d(n)``
                       in the tap register
cycle 0 of slot n+2    ``B(n+1)``, and the outputs of symbol ``n``
=====================  ==========================================================

``A`` is saturated to 20 bits, which leaves ``sat_16(A + B)`` unchanged because
``|B| < 2**17``. The decision loop holds exactly three registers: the slicer input,
the tap register with ``d(n)``, and ``B(n+1)``. The slicer uses the QAM order of slot
``n+1``.

The output registers are loaded by the edge that closes cycle 7 of slot ``n+1``, and
``sym_valid`` and ``err_valid`` are high in the cycle that follows, whether it belongs
to a run slot or a stall slot. No symbol is delivered by the first run slot after the
core reset.

Errors, error power and mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One squarer serves both the multimodulus error and the error power. Its operand
register is loaded a cycle ahead of its first stage, and one carry chain follows the
first stage. The multimodulus constant is that of slot ``n+1``, and the threshold and
``blind`` are taken together by the edge that closes cycle 7 of slot ``n+1``. For symbol ``n``:

=========================  ================================================================
Edge that closes           Loads
=========================  ================================================================
cycle 5 of slot n+1        squarer operand, ``z_re``
cycle 6 of slot n+1        squarer first stage, ``z_re``; squarer operand, ``z_im``
cycle 7 of slot n+1        squarer first stage, ``z_im``; squarer operand, ``e_dd_re``;
                           ``q_re - gamma``; threshold and ``blind``
cycle 0 of slot n+2        squarer first stage, ``e_dd_re``; squarer operand, ``e_dd_im``;
                           ``q_im - gamma``; ``e_mma_re``
cycle 1 of slot n+2        squarer first stage, ``e_dd_re**2 + e_dd_im**2``; ``e_mma_im``;
                           ``mu_ffe`` of slot n+2 (the step size)
cycle 2 of slot n+2        ``pw(n)``; quantized ``e(n)`` with ``freeze`` of slot n+2 (the
                           update bundle)
cycle 3 of slot n+2        averaged power ``P`` including ``pw(n)``, or ``2**24 - 1``
                           when ``blind`` is set
cycle 4 of slot n+2        ``mode(n+1)``
=========================  ================================================================

The squarer operand register holds the operand in two copies, its low 16 bits as eight
radix-4 Booth digits in two copies, and the row of the ninth digit, which is
``x[15] - x[16]`` for a 17-bit operand ``x``. That row is zero for ``z``, and it is
formed whole for the errors, so that no row leaves a negative carry at the top. ``z_im``
is stable from cycle 6 and ``e_dd`` from cycle 7, so their operands are taken from
their registers. ``z_re`` has no such cycle, because the slicer input register takes
it by the same edge as its operand, so its operand is taken from the slicer's
saturated sum ``sat_16(A + B)``.

The first stage reduces the nine rows by full adders to a sum word and a carry word,
whose sum modulo ``2**34`` is the square. In cycles 6 and 7 the word
``-(gamma << 14)`` joins them, and in cycle 1 the two words of ``e_dd_re**2`` from
cycle 0 join them. From cycle 2 the first stage therefore holds the energy
``e_dd_re**2 + e_dd_im**2``, and no separate register holds ``e_dd_re**2``. One carry
chain resolves ``q - gamma`` in cycles 7 and 0 and the energy in cycle 2. The error
unit asserts that the operand register equals its source in each cycle of the first
stage, and that the energy resolved in cycle 2 is that of the errors in the decision
register.

The factor ``z`` of the multimodulus product is registered with ``q - gamma`` as eight
radix-4 Booth digits, since ``z`` is stable from cycle 6 and its recoding need not
fall in the product's cycle. The product is formed from eight Booth rows, reduced by
full adders and resolved by one carry chain. The digits are held in two copies, one
for each half of every row, and ``q - gamma`` in two copies, one for four rows each.

The update bundle is visible from cycle 3 of slot ``n+2`` through cycle 2 of slot
``n+3``, and the step size from cycle 2 of slot ``n+2`` through cycle 1 of slot
``n+3``. The step size is taken a cycle ahead of the bundle so that each lane can
register it before its first shift in cycle 3. Because the core copy of ``mu_ffe``
changes only at slot boundaries, the value taken in cycle 1 is the one of cycle 2.
``mode(n+1)`` is visible from cycle 5 of slot ``n+2`` and is taken with the decision
of symbol ``n+1`` by the edge that closes cycle 6.

A read of ``STATUS`` or ``POWER`` while the block is stalled after run slot ``m``
returns ``P`` after the symbols up to ``m-2`` and ``mode(m-1)``. A read before pair
``m`` therefore sees the readback that the model gives before pair ``m-1``.

Feedback updates
~~~~~~~~~~~~~~~~

The update of run slot ``n+1`` forms ``b_{n+1}(k)`` and ``c_{n+1}(k)`` from the error
``e(n-2)``, which the edge that closes cycle 7 of slot ``n`` copies from the update
bundle, and from ``mu_fbe`` and ``freeze`` of slot ``n+1``. It works on one tap pair
per cycle in three stages. The regressor is read from the history one cycle ahead
(in cycle 7 of slot ``n`` for the first tap). The second stage reads the tap pair,
forms the four step terms and decides the write, and the third stage adds and
saturates and writes the pair at the edge that closes the next cycle.

=====================  =====  =============  ====================================
Second stage in cycle  Tap    Regressor      Written by the edge that closes
=====================  =====  =============  ====================================
0 of slot n+1          2      ``d(n-4)``     cycle 1
1                      3      ``d(n-5)``     cycle 2
2                      4      ``d(n-6)``     cycle 3
3                      1      ``d(n-3)``     cycle 4
4                      5      ``d(n-7)``     cycle 5
5                      6      ``d(n-8)``     cycle 6
6                      7      ``d(n-9)``     cycle 7
7                      8      ``d(n-10)``    cycle 0 of slot n+2
=====================  =====  =============  ====================================

Every tap pair is written after its last read for symbol ``n`` and before its first
read for symbol ``n+1``. Nothing is written while the error is not valid. When
``mode(n-2)`` is blind, zero is written to every pair. Otherwise nothing is written
while ``freeze`` is set.

Clock gates
~~~~~~~~~~~

Every hub gate has ``scan_en`` as its test enable, and every enable below includes the
hub copy of ``slot_run`` except those of the input stage and the stall control.

=====================  =======================================  ====================
Unit                   Register group                           Enabled in cycles
=====================  =======================================  ====================
input stage            each FIFO place                          a sample written there
input stage            pair register                            7, when a slot runs
stall control          each ``slot_run`` copy                   7
feedback               history, error copy, ``B``               7
feedback               tap pair read, tap register, update      every cycle
                       regressor and second stage
feedback               tap products                             all but 7
feedback               sum of taps 2 to 7                       all but 0 and 4
feedback               ``A``                                    4, after the first slot
feedback               each tap pair                            the cycle of its write
slicer                 slicer input ``z``                       5
slicer                 decision register                        6
error unit             squarer operand                          5, 6, 7 and 0
error unit             squarer first stage                      6, 7, 0 and 1
error unit             ``q - gamma`` and its factor             7 and 0
error unit             ``e_mma_re``, ``e_mma_im``               0, 1
error unit             ``pw``, threshold with ``blind``         2, 7
error unit             ``P``                                    3, for a valid symbol
quantizer              step size                                1
quantizer              update bundle                            2
output stage           output registers                         7, for a valid symbol
=====================  =======================================  ====================

The mode flag is a single flip-flop with its own enable in cycle 4, and the output
valids are ungated.

Stall and clock gating
----------------------

``slot_run`` is decided in cycle 7 of every slot from the input FIFO and registered by
the edge that opens the next slot. A slot runs when the FIFO holds a whole pair at
that decision and the lanes have finished their initialization. ``slot_run`` is the
enable term of every clock gate and the memory, read and write enable of every SRAM
during the whole slot, and it controls the eight edges that close the slot's cycles 0
to 7. In a stall slot every register of the lanes, the feedback section, the slicer and
error unit and the output stage holds, and no SRAM is accessed. Only the input stage,
the slot counter, the stall control and the register file run.

The output valids are ungated. They clear on every edge and are set only on the edge
that carries a new symbol, so every symbol is delivered exactly once. The pipeline
advances only in run slots. The outputs of symbol ``n`` are loaded by the edge that
closes run slot ``n+1`` and appear in cycle 0 of the slot that follows it, run or
stall. So ``N`` pairs give ``N-1`` output symbols, and the output of a run is
bit-identical with and without input gaps.

Input stage
-----------

Each core cycle with ``smp_valid`` high delivers one sample. The FIFO holds eight
samples (four pairs) and gives up a pair at the edge that opens a run slot. A sample
is dropped when eight samples are held at the edge that delivers it and no pair leaves
at that edge. A dropped sample sets the sticky overflow flag and does not count, so pairs are
formed from the accepted samples in order. After the core reset the FIFO
is empty and the pair count restarts at zero.

Initialization
--------------

After the core reset each lane writes its eight words with the initial coefficients
and zero samples, under an init enable that is ORed into its clock-gate and SRAM
enables. ``slot_run`` stays low until every lane has finished, and the FIFO keeps the
samples that arrive meanwhile. The averaged error power starts at ``2**24 - 1``, the
mode is blind, and the feedback section, the decision history and the pipeline are
cleared.

Register map
------------

The register port runs on ``cfg_clk``. Addresses are 4 bits and data 16 bits.

=======  ==========  ======  =========  ==============================================
Address  Name        Access  Reset      Fields
=======  ==========  ======  =========  ==============================================
0x0      ``CTRL``    RW      0x0000     [1:0] ``qam``, [2] ``freeze``, [3] ``blind``
0x1      ``STEP``    RW      0x0022     [3:0] ``mu_ffe``, [7:4] ``mu_fbe``
0x2      ``THRESH``  RW      0x0300     [15:0] mode threshold ``T`` (U2.14)
0x8      ``STATUS``  R/W1C   0x0000     [0] decision-directed mode, [1] FIFO overflow
                                        (sticky, write 1 to clear), [2] init done
0x9      ``POWER``   R       0xFFFF     [15:0] ``P >>> 8`` (U2.14)
=======  ==========  ======  =========  ==============================================

A snapshot shows the core at one slot boundary. The error power and the mode of a
symbol are updated two run slots after the slot that consumed its pair, so in a stall
``POWER`` and the mode bit reflect the symbols up to the third-last one consumed, and
the last two follow once the stream resumes.

Unused bits read as zero. Other addresses read as zero and ignore writes. In
``STATUS`` only bit 1 can be written (1 clears it), and writes to ``POWER`` are
ignored. The core reset clears the overflow flag. When a
clear of the overflow flag is taken at the same edge as a new overflow, the flag stays
set.

A request is made by raising ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holding them until ``reg_ack`` is high for one ``cfg_clk`` cycle.
``reg_rdata`` is valid in that cycle, and it holds the data of the last read until the
next read is acknowledged. The next request may start in the cycle after
``reg_ack``. A write to ``CTRL``, ``STEP``, ``THRESH`` or ``STATUS`` and a read of
``STATUS`` or ``POWER`` are core accesses: they cross into the core by a four-phase
level handshake whose idle state is the reset state of both ends, and ``reg_ack``
returns only after the core has taken the value (a write) or the snapshot has been
taken at a slot boundary (a read). Back-to-back writes therefore can't be lost or torn.
Reads of ``CTRL``, ``STEP`` and ``THRESH`` return the held value without a crossing.

Register file and crossings
---------------------------

The register file holds every setting twice. The held value sits in the
configuration domain and is written by the port. The core copy sits in the core
domain and is what the hub uses (``core_qam``, ``core_freeze``, ``core_blind``,
``core_mu_ffe``, ``core_mu_fbe``, ``core_thresh``). The core copy is loaded from the
held values only at a slot boundary, that is at the ``clk`` edge that ends a cycle
with ``slot_last`` high, and always as a whole: every load copies all six fields
together, so the core never holds a mixture of two writes. ``blind`` is held in
``u_regfile.held_blind`` and copied to ``u_regfile.core_blind``, and the error unit
takes its per-symbol copy ``u_error.symbol_blind`` with the threshold.

Three kinds of event cross between the domains:

=================  ==========================================================
Crossing           Purpose
=================  ==========================================================
take handshake     a write or a snapshot read, and the load after a
                   configuration reset
reload handshake   the load of every held value after a core reset
run handshake      stops the core from loading while the configuration side
                   is in reset
=================  ==========================================================

Each is a four-phase level handshake whose idle state is the reset state of both
ends. Every control signal crosses through a ``dfe_sync`` and comes straight from
a flip-flop. The held values, the overflow clear request and the status snapshot
cross as held data. They are captured only under an enable that follows from a
synchronizer out of their own domain, and they are stable for at least two cycles
of the capturing clock before that enable can rise.

Take handshake
~~~~~~~~~~~~~~

A core access (a write of ``CTRL``, ``STEP``, ``THRESH`` or ``STATUS``, a read of
``STATUS`` or ``POWER``) starts only when the handshake is idle. In that cycle the
written field of the held value is updated and the request is raised. The core
sees the request through its synchronizer and serves it at the next slot boundary.
It loads all held values, samples ``status_dd``, ``status_overflow``,
``status_init_done`` and ``status_power`` into the snapshot, and pulses
``core_overflow_clear`` if the access was a ``STATUS`` write with bit 1 set. Its
acknowledge returns through a synchronizer, and ``reg_ack`` is raised with the
snapshot field in ``reg_rdata`` for a read. The request then falls, the core
drops its acknowledge, and the handshake is idle again once that has crossed back.

The held values do not change between the request and the take, so two writes
can never be lost or torn. A read of ``CTRL``, ``STEP`` or ``THRESH`` returns the
held value at once, and after a write has been acknowledged the held value and
the core copy are equal.

Port timing
~~~~~~~~~~~

Cycles count ``cfg_clk`` cycles. The request is first visible in cycle 0 and is
sampled at the edge that ends it. The figures hold for RTL simulation. In
silicon a synchronizer that resolves late adds one cycle of its own clock, which
can move a take to the next slot boundary.

=================================================  ===========================
Case                                               ``reg_ack`` high in cycle
=================================================  ===========================
held-value access (reads of ``CTRL``, ``STEP``,    1
``THRESH``, any access to other addresses,
writes of ``POWER``)
core access, handshake idle                        4 to 7
core access requested in the cycle after the       5 to 9
previous core access's ``reg_ack``
=================================================  ===========================

The handshake is idle from the third cycle after the ``reg_ack`` of a core access.
Held-value accesses are served while the handshake returns to idle, so one every
two cycles is possible at any time. A testbench should allow 12 cycles for a core
access when neither domain is in reset, which covers late synchronizer resolution.

Core-side signals
~~~~~~~~~~~~~~~~~

=========================  ===================================================
Signal                     Behaviour
=========================  ===================================================
``core_*`` settings        reset to the register reset values by the core
                           reset, change only at a slot boundary, all together
``core_settings_loaded``   low from the core reset, high from the first slot
                           boundary that reloads the held values or finds
                           ``cfg_run_sync`` low
``core_overflow_clear``    high for exactly the cycle after the slot boundary
                           of the take (cycle 0 of the new slot), only for a
                           ``STATUS`` write with bit 1 set, once per write
``status_*``               sampled at the slot boundary of the take, so the
                           values of cycle 7 of that slot are returned
=========================  ===================================================

Configuration reset
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` is asserted asynchronously, and the port drops ``reg_ack`` and
ignores requests at once. ``reg_rdata`` is cleared to zero at the same moment and
stays zero until the first read that is acknowledged after the release. The held
values have no asynchronous reset and keep their contents at first. The core
learns of the reset through its run synchronizer and stops loading. A take, or a
reload after a core reset, can still fall on a slot boundary at the first or second
rising ``clk`` edge after ``cfg_rst_n`` falls (the third if the synchronizer resolves
late), and none later. A write whose
take coincides with the reset is therefore either taken whole or not at all, and
the core keeps its old settings or the complete new value. The core reports that
it has stopped through a synchronizer back, and only then are the held values
cleared to their reset values. The internal reset is stretched until this has
happened, so a short pulse has the same effect as a long one.

When the stretched reset ends, one take loads all reset values into the core
together at one slot boundary. After a configuration reset alone, that boundary comes
by cycle 22 after ``cfg_rst_n`` rises. A pending core access is served after that load.
The sample path and the core settings are not disturbed in between. For a request
that is held across the release, cycle 0 below is the cycle in which ``cfg_rst_n``
rises.

=================================================  ===========================
Request held across the release                    ``reg_ack`` high in cycle
=================================================  ===========================
held-value access                                  6
core access                                        at most 22
=================================================  ===========================

Core reset
~~~~~~~~~~

The core reset clears the core copy to the reset values and sets a reload
request, which stays set until the core has reloaded. The configuration side
therefore sees a core reset of any length. It drops any take request that is in
flight, keeps the held values still and grants the reload. After the core reset
ends, the core loads every held value at the first slot boundary at which it sees
the grant, and ``core_settings_loaded`` rises there. The grant is seen from the
third ``clk`` edge after ``core_rst_n`` rises. If the slot counter restarts with
the core reset, the reload falls on the first slot boundary after a reset with
``rst_n`` low for 30 ns or longer, and on the first or the second after a
shorter pulse.

While the configuration side is in reset, the core need not wait for the reload.
At a slot boundary at which ``cfg_run_sync`` is low, ``core_settings_loaded`` rises
and the core runs on the reset values, which are also what the configuration reset
leaves in the held values. The reload request stays set, and the reload follows at
the first slot boundary at which the core sees the grant.

The register file keeps every setting. A core access is not acknowledged while the
configuration side sees the core in reset. A core access requested during the core
reset is held and acknowledged only after the core has left reset and reloaded.
A core access requested in the first ``cfg_clk`` cycle after ``rst_n`` rises is
acknowledged by cycle 16.

A core access whose take happened just before the core reset may still be
acknowledged up to the third ``cfg_clk`` edge after ``rst_n`` falls, because its
acknowledge was already crossing. The write then stands in the held value and is
part of the reload, and a read returns the snapshot taken before the reset.

When both resets overlap, the first slot runs as after a core reset alone, with the
reset values if the configuration side is not yet running. The reload falls on the
first slot boundary at which the core sees the grant once the configuration side has
raised ``cfg_run``. It comes after the held values have been cleared, so it carries the
reset values and stands for the load after the configuration reset, and a pending
core access is served at a later slot boundary. The acknowledge figures of the
interface description hold in either release order.

Resets
------

Each reset is asserted asynchronously and released through ``dfe_reset_sync``.
``test_mode`` bypasses the reset synchronizers for scan.

* Core reset alone. The core returns to its reset state (coefficients,
  FIFO, pipeline, power, mode), ``smp_valid`` is ignored, and no output valid is set.
  The register file keeps every setting. A core access requested while the core is in
  reset is not acknowledged until the core has left reset. When the core reset ends,
  every held setting is loaded into the core before the first slot runs, and the
  pending access then completes.
* Configuration reset alone. The register file returns to its reset values and does
  not acknowledge any request while in reset. The core first stops taking settings
  through a two-stage synchronizer, so it keeps its old settings complete, and only
  then are the held values cleared. A short reset is stretched until this is done.
  When the configuration reset ends, all settings, now at their reset values, are
  loaded into the core together at one slot boundary. The sample path runs on
  throughout.
* The configuration reset is released through a two-stage synchronizer, so the
  register file leaves reset at the second rising edge of ``cfg_clk`` after
  ``cfg_rst_n`` rises. The core reset is released through two synchronizer stages and
  the release copies of section Core reset release, so the core leaves reset at the
  third rising edge of ``clk`` after ``rst_n`` rises. A sample presented with
  ``smp_valid`` at that edge or earlier is ignored, and the first sample counted is
  one presented at the fourth edge or later. A register request is a level
  held until ``reg_ack``, so one raised in the first ``cfg_clk`` cycle after
  ``cfg_rst_n`` or ``rst_n`` rises waits and is then served normally.

Core reset release
~~~~~~~~~~~~~~~~~~

The core reset reaches about 5,000 reset pins, too many for one flip-flop to release
within a cycle. ``u_core_reset`` therefore has a two-stage synchronizer (``meta``,
which may go metastable and feeds nothing else, then ``settled``) and
behind it a release flip-flop replicated once for each region, ``LANES`` + 2
flip-flops in all. Every copy takes ``settled`` at the same ``clk`` edge and is
cleared with it by ``rst_n``, so all regions enter reset together and leave it at the
same edge. A first stage that fed the copies directly could resolve differently in two
of them, so that one region would leave reset a cycle after another. ``test_mode``
bypasses each copy alike. The layout places each copy beside its region.

==================================  ==========================================================
Register                            Region
==================================  ==========================================================
``u_core_reset.meta``               first synchronizer stage, feeds only ``settled``
``u_core_reset.settled``            second synchronizer stage, feeds every copy
``u_core_reset.release_copy[k]``    lane ``k`` (``u_lanes.g_lane[k].u_lane``), ``k`` = 0 to
                                    ``LANES`` - 1; the last lane's copy also resets the tail
                                    registers behind it
``u_core_reset.release_copy[3]``    hub: input stage, stall control, feedback, slicer, error
                                    unit, quantizer, output stage, and the lane array's
                                    counter, selects and lane sum
``u_core_reset.release_copy[4]``    core side of the register file
==================================  ==========================================================

The indices are those for ``LANES`` = 3. With 4 lanes the hub copy is index 4 and the
register file's index 5. The reset synchronizer asserts that all copies are equal at
every ``clk`` edge outside ``test_mode``, so a region that leaves reset a cycle after
another stops the testbench. The configuration reset feeds a single region, so its
second stage is the release flip-flop itself
(``u_regfile.u_cfg_reset_sync.release_copy``).

Modes
-----

In ``shift`` both clock ports carry the tester's 25 MHz shift clock. Chains 0 to 6
hold the ``clk`` registers and chain 7 the ``cfg_clk`` registers. ``scan_en`` drives
the test enable of every clock gate, so the gates are open in shift and work normally
in capture. ``test_mode`` only bypasses the reset synchronizers. ``scan_en`` and
``test_mode`` are held low in ``func``.

Floorplan
---------

The block is one flat L-shaped macro. The bounding box has an aspect ratio of 1.4 to 1,
and the northeast notch, which holds the recovery block of the top, takes 35% of the
width and 40% of the height. The core lies 10 um inside the die on every edge.

The three lanes stand in a row along the south edge, lane 0 at the east end under the
notch and lane 2 at the west edge. Each lane's two SRAMs are turned upright with their
pins facing a channel between them, in which the lane's registers are spread in their
east-west order. The hub (input stage, stall control, feedback, slicer, error unit,
quantizer and output stage) fills the band above the lanes and the east end beside
lane 0, and the register file lies at the west edge beside its pins.

Outline
~~~~~~~

The outline was derived once from the measured area so that the standard cells and
SRAMs fill 52% of the L, and is frozen with the RTL: the die area is a limit of the
specification (3,160,000 to 3,170,000 um2), and the floorplan script takes the die,
notch corner and core margins below as fixed figures rather than deriving them again.
The derivation is kept here for the record.

===========================================  =====================
Quantity                                     Value
===========================================  =====================
standard cells after the tree, run 5         795,181 um2
added at global routing, run 5               about 1.2%
standard-cell area allowed for               805,000 um2
SRAMs, 6 x 702.83 x 136.97 um                577,600 um2
L-shaped core at 52%                         2,658,846 um2
share of the bounding box in the L           1 - 0.35 x 0.40 = 0.86
core bounding box                            3,091,681 um2
core height and width                        1,486.0 x 2,080.4 um
die, rounded to rows and sites               2,100.48 x 1,508.22 um
notch corner                                 1,365.12, 903.42 um
core margins, x and y                        10.08 and 11.34 um
die bounding-box area                        3.168 mm2
===========================================  =====================

The lane row takes the core's width but for a corridor of 130 um at the east end, which
holds the soft-symbol pins and the output registers. The lane channels share the rest
equally, 372.96 um each on this outline, because the lanes of run 6 held 136,000 to
166,000 um2 of cells each and filled channels sized from the synthesized lane area to
68 to 83%.

Clocking
--------

``core_clk`` runs at 137.5 MHz (7.2727 ns) and ``cfg_clk`` at 50 MHz. The two are
asynchronous and meet only in the register file's four-phase handshakes and the reset
synchronizers. The tree of ``cfg_clk`` (58 registers) is built by the tree builder from
its port. The distribution of ``core_clk`` is planned from the floorplan, in the tree
stage, and is described here. Every figure that the stage uses is set in the flow's
setup and clock scripts.

Regions
~~~~~~~

The ``core_clk`` registers are divided into regions that no SRAM column splits. Below the
SRAM tops, each lane's channel between its two columns is a region (``lane0`` to
``lane2``), and the corridor east of the last column is one too. Above the SRAM tops, the
area is cut midway between neighbouring SRAM pairs, except within 100 um of the notch,
and at the notch's lower edge. That gives the band over the lanes (``band``), the arm
above it (``hub``), the west end with the register file and control (``west``) and the
input stage and output registers beside the notch (``notch``). A region of fewer than
150 registers joins the region above or below it that no column separates from it (the
band slice over lane 2 joins ``west``, and the empty corridor joins ``notch``), and a
region of more than 1,200 is halved along its longer side. The stage finds the SRAM
columns, the regions and every gate's registers by querying the placed database.

A clock gate whose registers lie in more than one region keeps those of the region that
holds most of them, and each other region gets a clone of the gate, on the same clock,
enable and test enable, named ``<gate>_clone_<region>``. A clone gates the same
registers with the same enable, so the gated clock that each register sees is
unchanged. Every gate and clone is placed at the centroid of its registers.

Tap points and top level
~~~~~~~~~~~~~~~~~~~~~~~~

Each region has one tap point at the centroid of its registers, a root buffer
(``clock_tap_<region>``, ``sg13g2_buf_8``). Its loads are the region's gates and clones,
the balancing cell of its ungated registers and, in a lane region, the lane's SRAM clock
path. A region with more than eight loads gets one fan-out level of ``sg13g2_buf_4``
(``clock_fan_<region>_<n>``), each driving a group of at most eight loads taken in order
along the longer side of their spread, at the centroid of its group.

The top level runs from the ``clk`` pin on the west edge to the tap points through
``sg13g2_buf_16`` at computed points (``clock_top_<n>``). The taps are halved along the
longer side of their spread until a group holds at most three, and each group's buffer
stands at the centroid of its members, above the SRAM tops. A wire longer than 900 um
gets repeaters at even steps along an L whose horizontal leg runs at the height of its
upper end, so that no repeater stands on an SRAM. The top-level nets carry a
non-default rule of double width and double spacing on Metal3, Metal4 and Metal5, so
that their resistance is about half a default wire's. Metal3 joined the rule in release
2.1, since the router took the top level's east-west runs there as often as on Metal5
(run 31: 2.8 of 5.5 mm). Only Metal5 crosses an SRAM. The top level is
not padded to equal length: the tap points' arrivals differ, and the offset is absorbed
by the balancing below the gates.

The top level, the tap points and their fan-out level are the only parts of the tree
that run in a stall slot. The stalled-power check reports their cells and their power in
the stalled window.

Subtrees and balancing
~~~~~~~~~~~~~~~~~~~~~~

Each gate, and each group of a region's ungated registers, drives its registers through
a chain of balancing cells (``clock_bal_<branch>_<n>``, and ``clock_free_<region>_<n>``
for the ungated registers), which stops with the gate. A region's ungated registers are
halved at the middle of the longer side of their box until each group's box is at most
200 um on its longer side, since one subtree over the west region's ungated registers
(the register file at the top of the arm, the step sizes and the reset synchronizer
600 um below) spread their clock by 0.40 ns. Below the chain, the tree builder builds
the branch's subtree (``sg13g2_buf_2`` and ``sg13g2_buf_4``, leaves of at most eight
sinks within 60 um, no dummy loads), because the kit's fanout limit of 8 binds the clock
nets too. Each leaf then moves to the middle of its registers, a leaf whose registers
lie more than 150 um apart is split, and every subtree buffer moves to the mean of its
loads' and its driver's positions in 30 passes. A buffer that still drives more than
eight branches gets one more level.

Every chain starts as one ``sg13g2_dlygate4sd1_1``. The latest branch, tap arrival
included, sets the latency target, and every other branch's chain gets delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``, ``sg13g2_buf_2``) until its mean register latency
lies within 30 ps of the target. A first round picks cells by their slow-corner delay at
a light load (0.17, 0.27, 0.35 and 0.63 ns), and each later round measures again and
makes the one swap, removal or addition per branch that brings it nearest the target,
either way. The latest branch keeps its one cell, so that it too can be trimmed either
way.

A gate's enable is launched at the register latency and captured at the gate's clock,
which comes earlier by the gate, its chain and its subtree. Where the enable would keep
less than 0.5 ns of setup slack, cells of the chain move above the gate until it keeps
0.5 ns or one cell is left below it, and the branches are balanced again.

The balance is made on placement estimates in the tree stage, again on global-route
parasitics after global routing, by cell swaps only (new nets there leave the
parasitics estimator inconsistent), and again on the routed database's extracted
parasitics before the ECO stage (Clock trim).

SRAM clocks
~~~~~~~~~~~

The SRAMs are clocked early. The advance covers the SRAMs' hold requirement on their
address, data and enable pins, which their registers launch at the register latency,
and gives the read path its margin. Each lane's pair takes its clock from its lane
region's tap point (through the fan-out level where the region has one) through two trim
cells (``sram_clock_lane<k>_trim`` and ``_delay``) and a buffer
(``sram_clock_lane<k>_buffer``) at the centroid of its four clock pins. The advance of a
lane is its mean register latency less the arrival at its latest SRAM clock pin. Each
trim takes one of ``sg13g2_buf_1``, ``buf_2`` and ``sg13g2_dlygate4sd1_1`` to ``sd3_1``,
and the buffer one of ``sg13g2_buf_1`` to ``buf_16``. The combination that leaves the
advance farthest inside both windows is chosen after the balancing, in the tree stage
and again at global route. A change of master drops the parasitics of the changed cell's
nets until they are estimated again, so each combination is timed after the nets of the
changed cells are estimated once more, as a change from the same nets' estimate before
the search added to the figure that the stage's parasitics give.

=================  ==========  ======================================
Corner             Advance     Window held by the clock report
=================  ==========  ======================================
slow, 1.08 V       1.0 ns      0.85 to 1.15 ns, each lane 50 ps inside
fast, 1.32 V       about 0.4   0.35 to 0.65 ns, each lane 50 ps inside
=================  ==========  ======================================

Clock trim
~~~~~~~~~~

The routed database is extracted and trimmed in rounds before the ECO stage. Each round
measures every register's clock arrival at both corners and every lane's advance on the
extracted parasitics. The spread is judged over all registers, so a round looks for the
window of 0.35 ns, the slow corner's bar less 50 ps, that leaves out the fewest branches,
and changes only the branches whose registers reach outside it. Such a branch takes the
change that leaves it least outside the window, and of those the one with the fewest
steps and then the smallest shift. The candidates are one or two swaps of its balancing
cells, one new balancing cell at the head of its chain, and a new cell with one swap. A
change is kept only if it takes at least 10 ps off the branch's distance outside the
window and keeps the fast corner's spread under 0.22 ns or where it was. Each candidate is
timed with the changed cells' nets estimated again, as a change from the same nets'
estimate before the change, added to the extracted figure. Each lane's register latency
after the changes is found in the same way.

The window replaced a trim towards the branches' median latency weighted by their
registers. That trim left run 34 at 0.427 ns, because its latest branch (lane 1's
pipeline, 772 registers behind one sg13g2_dlygate4sd3_1, 0.14 ns above the median) had
no swap that came nearer the median, while a swap down to sg13g2_dlygate4sd2_1 under a
new buffer would have brought its registers inside the bar.

A swap keeps the cell in place where the new master fits in its row segment, from the
cell's origin or from an origin moved left by no more than the added width. Filler and
decap count as free there, and the decap under a wider master is removed before the cell
is legalized (Decoupling). A cell within 25 um of a top-level or tap-point cell changes
only to a master that fits without moving, since a wider master pushed by legalization
moved cells up to 58 um and gave 591 violations to the incremental route in run 30. A new
cell goes to the nearest run of free or decap sites, and the decap there is removed. Its
nets are made again inside the incremental route, which takes only nets made or changed
while it is open. The Makefile extracts each round's database, and the next round
measures it, until a round changes nothing or three have run.

A lane whose advance lies within 50 ps of any edge of its two windows chooses its trims
and buffer again. Every combination is judged at both corners, and the one that leaves
the most room to the nearest of the four edges is kept. The slow-to-fast ratio of the
advance was 2.52 to 2.74 over runs 29 to 31. At a ratio of 2.56 the room can reach
71 ps (slow 1.079 ns, fast 0.421 ns), and at 2.74 only 51 ps (slow 1.099 ns). The
ratio follows the kinds of cell in the SRAM path against those in the registers' path,
because delay cells and buffers slow down by different factors at the slow corner, so
the search over delay cells and buffers for both trims sets it too.

Before each trim round's incremental route the top level's nets release their
non-default rule, because with the rule kept an incremental route after an earlier one
tore a top-level net open at its driver and stopped (DRT-0206, runs 29 and 30). A piece
that such a route redraws takes the default width. A net without its rule is also
written to the DEF without it, and the GDS is drawn from the DEF, so release 2.0's GDS
drew the whole top level at the default width while the extraction from the database
read the rule's width. The ECO stage therefore gives every top-level net its rule back
and destroys its wires inside its incremental route, which draws them again in full
with the rule. The clock report counts the top-level wire on the rule's layers that the
final database's DEF gives at the default width, and fails on any.

Figures of run 31
~~~~~~~~~~~~~~~~~

Release 2.0's tree, as run 31 built it (``make signoff`` of 607d2c3 from an empty build
folder; ``runs/r31_release_2_0.rst``). Seven regions (``lane0`` to ``lane2``, ``band``,
``hub``, ``notch``, ``west``) hold 299 to 1,169 registers each, and 33 clones were made
for gates whose registers lay in more than one region. The top level is seven
``sg13g2_buf_16`` (one a repeater) on 15 nets with the non-default rule, and the seven
tap roots drive 2 to 4 loads each through 20 fan-out buffers. Below the 72 gates and
33 clones and the 18 groups of ungated registers, 1,539 subtree buffers and 431
balancing cells; 9 cells on the SRAM clocks.

The latency target came from the latest branch on placement estimates, 3.535 ns at the
slow corner in the tree stage; on the extraction the trim rounds aimed at the
register-weighted median, 3.208 and then 3.216 ns, since the estimates read the
latency about 0.48 ns above the extraction. The trim rounds made 55, 13 and 1 swaps.

On the final extracted database: mean register latency 3.179 ns slow and 1.310 ns
fast, spread 0.385 and 0.163 ns, SRAM advance 0.979/0.976/1.032 ns slow and
0.383/0.381/0.402 ns fast for lanes 0 to 2 (each lane's mean register latency less the
latest arrival at its four SRAM clock pins). In a stall slot the top level, tap roots
and fan-out level draw 0.968 mW of the stalled window's 8.473 mW of standard-cell
power (13.01% of full load), and sign-off's clock power is 11.54 mW.

Timing repair after the tree reads the constraints again, so the port budgets count
from the propagated clock.

Spare cells
-----------

The base layers carry clusters of spare cells, so that a fault found after tapeout can
be fixed in metal only. Every cluster holds the same mix, every input of a spare is tied
to a tie cell of its own cluster, and every register lies within 150 um (Manhattan) of
the middle of a cluster. The spares are placed in the placement stage after its repairs
and before legalization (``flow/spare_cells.tcl``). Scan stitching is done in global
placement, so no chain takes a spare, and the tree is built after them.

Mix
~~~

=====================  ========================  ==========================================
Kind                   Cell                      Reason
=====================  ========================  ==========================================
``inverter``           ``sg13g2_inv_2``          a polarity fix, or a driver for a net
                                                 that a change makes longer
``buffer``             ``sg13g2_buf_2``          a slew repair, or a load split off
``delay``              ``sg13g2_dlygate4sd3_1``  a hold fix at a spare flop taken into use,
                                                 which needs 0.1 to 0.15 ns at the fast
                                                 corner. The cell gives 0.24 to 0.27 ns
                                                 there at a light load, where buffers
                                                 would take three or four cells
``nand``, ``nor``      ``sg13g2_nand2_1``,       a term added to or taken from an enable,
                       ``sg13g2_nor2_1``         a decode or a reset condition
``and``, ``or``        ``sg13g2_and2_1``,        the same without an inversion
                       ``sg13g2_or2_1``
``xor``, ``xnor``      ``sg13g2_xor2_1``,        a sign or conjugate fix in the
                       ``sg13g2_xnor2_1``        two's complement datapath
``mux``                ``sg13g2_mux2_1``         a choice between an old and a new source,
                                                 or a bypass
``aoi``, ``oai``       ``sg13g2_a21oi_1``,       a three-term condition in one cell
                       ``sg13g2_o21ai_1``
``flop``               ``sg13g2_sdfrbpq_1``      a register added to a pipeline, with the
                                                 asynchronous reset of every register
``set_reset_flop``     ``sg13g2_sdfbbp_1``       a register that resets to 1. The register
                                                 file's reset values are the most likely
                                                 late change, and this scan flop is the
                                                 kit's only flop with set and reset
=====================  ========================  ==========================================

Each cluster holds one of each, 14 spare cells with 35 inputs. ``SET_B`` of the set/reset
flop is on one ``sg13g2_tiehi``, and the other 34 inputs are shared out over five
``sg13g2_tielo``, seven or six each, within the kit's fanout limit of 8. A spare flop's clock, data, scan
data and scan enable pins are tied low, and so is ``RESET_B``, so the flop holds 0 and
draws leakage only. No output is connected.

Names
~~~~~

Every instance and net of a cluster starts with ``spare_<cluster>_``, which no other cell
or net uses. The clusters are numbered from 0 in rows from the south.

=====================================  ==================================================
Name                                   Object
=====================================  ==================================================
``spare_<cluster>_<kind>``             spare cell of the kind in the table
``spare_<cluster>_tie_low_<n>``        tie cells 0 to 4, net ``spare_<cluster>_tie_low_<n>_net``
``spare_<cluster>_tie_high_0``         tie cell, net ``spare_<cluster>_tie_high_0_net``
``spare_<cluster>_clock_leaf``         own ``core_clk`` leaf buffer, net with ``_net``
``spare_<cluster>_config_clock_leaf``  own ``cfg_clk`` leaf buffer, net with ``_net``
=====================================  ==================================================

The spare gates, the tie cells, the tie nets and the leaf buffers are dont_touch, so
the repairs of the later stages leave them as placed. The flops are left free, because
the tree builder stops at a dont_touch flop. They have no timed path, and the spare
report checks that every cluster still holds its mix. Note that odb refuses to change a
connection of a dont_touch cell or net, so an ECO clears the flag of what it changes.

Lattice
~~~~~~~

The stage finds the standard-cell regions in the database. The SRAM columns and the
lane channels between each lane's two columns are found as for the clock regions
(Clocking, Regions). The corridor lies east of the last column, and the L above the SRAM
tops takes in the band, the input stage, the hub and the register file's arm. Each
region is the area outside the SRAMs' 10 um halo, and the notch is taken from the
notch corner.

Each region gets its own staggered lattice for a reach R. With n the region's width over
2R rounded up and a the width over 2n, rows of n points 2a apart alternate with rows of
n + 1 points shifted by a. The rows lie 2R - a apart, the first and last R - a inside
the region's edges, so every point of the region lies within R of a lattice point. A
region where rows of one point 2(R - a) apart need fewer points takes those. R is
145 um, 5 um less than the reach, which leaves room for the spread of a cluster (about
24 x 15 um) and the legalizer's moves. A point that falls in the notch moves to its
edge, and every point is kept half a cluster inside its region.

=============  ==============  =========  ========  =========  =======  ====================
Region         Width x height  Points a   In-row    Row        Points   Clusters, trial on
               (um)            row        pitch     pitch               run 31's placement
=============  ==============  =========  ========  =========  =======  ====================
``lane0`` to   353 x 703       2 and 3    176 um    202 um     10 each  10 each
``lane2``
corridor       120 x 703       1          -         170 um     5        1
L above the    2,080 x 773     8 and 9    260 um    160 um     51       31
SRAMs
=============  ==============  =========  ========  =========  =======  ====================

A point then goes when no register lies within R of it, or when every register in its
reach also lies in the reach of another point, those with the fewest registers first.
That removes the points over the top of the arm and in the edge rows where the L meets
the channels. A region left without a point keeps the one nearest its middle, so the
output corridor, which holds repeaters and no register, keeps one cluster. A register that is still out
of reach would get a cluster at the middle of its neighbours. The cells of a cluster are
set in rows of about 24 um around its point, legalized with the rest of the design and
then held FIRM, because the tree stage's legalization otherwise scattered a cluster in a
lane channel over up to 95 um.

Figures
~~~~~~~

From a trial on run 31's global placement, through the placement, tree and global-route
stages, and from the final database of run 38, release 2.1's run.

============================================  ===============================  =====================
Quantity                                      Trial on run 31's placement      Run 38, final
============================================  ===============================  =====================
clusters                                      61, none added for a register    62, none added
                                              out of reach
spare cells                                   854, 2.01% of the 42,581         868, 2.04%
                                              synthesized cells
tie cells                                     305 ``sg13g2_tielo``, 61         310 and 62
                                              ``sg13g2_tiehi``
area of spare and tie cells                   18,373 um2, 301 um2 a cluster    18,828 um2
utilization added                             0.70 point at the tree stage     0.71 point
farthest register from a cluster              144.8 um                         144.8 um
legalizer's displacement, placement stage     2.8 um mean (2.7 without         not read
                                              spares), largest 159.6 um
farthest spare cell from its cluster's point  39.0 um after legalization       not read
spare report                                  every check passes               every check passes
============================================  ===============================  =====================

Run 31's final utilization was 51.80%, so the spares leave the block at about 52.5%,
within a point of the 52% target. Decap is left out of the utilization, and the spares
are counted in it.

Clock leaf room
~~~~~~~~~~~~~~~

A spare flop taken into use needs a clock leaf with room for one more sink near its
cluster, on the clock that it will take. Leaves are built with at most eight sinks. After
the tree (``flow/spare_clock.tcl``, in the tree stage), each cluster looks for a
``core_clk`` leaf net, that is a clock net that drives register clock pins, with at most
seven sinks and a pin within 50 um of the cluster's middle. A cluster without one gets a
leaf buffer of its own (``sg13g2_buf_2``) at its middle, with no sinks until an ECO gives
it some. The buffer's input is on the nearest subtree net of that clock whose driver
keeps within the fanout limit of 8, or on a leaf net if no subtree net has room. The
clusters within 150 um of a ``cfg_clk`` register, which lie in the register file's arm,
get the same on ``cfg_clk``.

On the trial on run 31's placement:

====================  ========  ====================  ====================================
Clock                 Clusters  Leaf with room        Leaf buffers added
                                within 50 um
====================  ========  ====================  ====================================
``core_clk``          61        47                    14, fed from nets 66 to 300 um away
``cfg_clk``           3         1                     2
====================  ========  ====================  ====================================

Run 38's spare report finds 48 leaves with room and 17 leaf buffers, and no cluster
without either.

The far feeds are at the top of the arm, where registers are few. Each leaf buffer
switches with its clock although it drives nothing, and that power was not measured on
the trial. The clock report counts the leaf buffers among its dummy loads.

Checks
~~~~~~

``make spare-report`` runs ``scripts/spare_report.tcl`` on the final database, as a step
of ``make signoff``, and writes ``reports/spare.txt`` with the count by master, the
clusters, the share and area, and each cluster's leaf.

======================  =================================================================
Check                   Passes when
======================  =================================================================
``spare_mix``           every cluster holds the same cells, none removed or resized
``spare_reach``         every sequential standard cell lies within 150 um of the middle
                        of a cluster (the mean of its spare and tie cells' middles)
``spare_ties``          every spare input is on a tie cell of its own cluster
``spare_outputs``       no spare output has a load
``spare_flop_clocks``   every spare flop's ``CLK`` and ``SCE`` are on ``sg13g2_tielo``
``spare_flop_scan``     no spare flop takes scan data from a cell other than a tie cell or
                        drives a load
``spare_clock_leaves``  each cluster has a leaf with room within 50 um, or its own leaf
                        buffer within 50 um with at most seven sinks on a net of its clock
                        that drives at most eight, on ``core_clk`` and, near a
                        ``cfg_clk`` register, on ``cfg_clk``
======================  =================================================================

``make spare-report-fails`` requires each check to fail on a copy of the final database
with a spare input untied and an output loaded in cluster 0, a flop's clock on the tie
high and a buffer resized in cluster 1, the leaf buffers of cluster 2 removed and its
leaves filled to eight sinks, a scan path between the two flops of cluster 3, and the
one cluster in reach of some register removed.

The scan-shift check (``scripts/scan_shift.py --spares``) and the hand-off's check of
unclocked register pins (``sdc_MODE_unclocked``) leave out exactly the flops of the spare
list whose clock pin is on a tie cell. Each has a fault case in which ``spare_0_flop``
is left off the list, and the check then fails.

Decoupling
----------

Decap cells between VDD and VSS fill part of the free rows of the standard-cell area.
They supply the charge of each clock edge's current burst that the grid cannot deliver
in time. They are inserted in the route stage, after the tree and before detailed
routing (``flow/decap.tcl``), because the kit's decap cells placed after routing broke
Metal1 spacing next to some cells, while the router keeps them clean. Every decap
instance is LOCKED, so that ``remove_fillers`` in the route, trim and ECO stages leaves
it in place.

Droop
~~~~~

Timing is signed off at 1.08 V, 10% under the nominal 1.2 V. The static IR drop limit
takes 3% of that, and the block allows 5% (60 mV) of dynamic droop on VDD at a clock
edge, which leaves 2% to the chip's supply and package.

Burst charge
~~~~~~~~~~~~

A full-load cycle draws about 395 pC from VDD, which is 65.1 mW of standard-cell power
at 1.2 V and 137.5 MHz (the busy window of the workload run at the typical corner, SRAMs
left out). Most of it flows just after the clock edge. The leaf clock buffers, the clock
gates and the flops switch within a few tenths of a nanosecond of one another, and the
internal power of the sequential cells alone is 28.6 mW. The logic behind them settles
over the rest of the cycle at a falling rate.

The share was measured on run 31's final netlist with its extracted parasitics and the
workload's activity at the typical corner. Each cell's power was spread evenly over the
window between its output's earliest and latest arrival. Of the cycle's standard-cell
energy, 2% falls before 1.9 ns after the edge at the clock port, 56% between 1.9 and
2.4 ns (around the registers' clock arrival), 79% by 3.0 ns and nearly all by 5.5 ns.
The burst is taken as those 0.5 ns. ``scripts/decap_burst.tcl`` gives that
distribution, and ``scripts/decap_idle.tcl`` the net capacitance of the next section,
each on the final netlist, SPEF and busy-window activity of the build folder in
``BUILD``.

Within the burst the grid is taken to deliver no more than the average current of
54.3 mA, since the package and the chip's supply respond far more slowly than 0.5 ns.
The rest must come from charge stored on the block.

Idle cells
~~~~~~~~~~

A cell that does not switch holds its output at a rail through a conducting transistor.
The capacitance of its net (the gate capacitance of the inputs that it drives and most
of the wire capacitance) then lies between VDD and VSS in series with a few kilohms,
which responds well within the burst. On the same netlist the 51,336 driven nets carry
854 pF, 646 pF of it weighted by the probability that the net does not switch in a
cycle. Half of that is credited, because only part of each net's capacitance lies
across the rails in either state. The cells' internal nodes and the n-well junctions
are not credited.

Decap needed
~~~~~~~~~~~~

==============================================  ===================================
Quantity                                        Value
==============================================  ===================================
charge of a full-load cycle                     394.5 pC
charge within the 0.5 ns burst, 56%             220.9 pC
delivered by the grid at 54.3 mA                27.1 pC
charge stored on the block                      193.8 pC
capacitance for a 60 mV droop                   3.23 nF
credit for idle cells, half of 646 pF           0.32 nF
decap needed                                    2.91 nF
==============================================  ===================================

Kit cells
~~~~~~~~~

==================  ==============  ==========  ==============  ========
Cell                Size            Gate area   Capacitance     Per site
==================  ==============  ==========  ==============  ========
``sg13g2_decap_8``  3.36 x 3.78 um  2.84 um2    35.5 fF         5.07 fF
``sg13g2_decap_4``  1.92 x 3.78 um  1.42 um2    17.9 fF         4.48 fF
==================  ==============  ==========  ==============  ========

The cells take 7 and 4 sites. Each is one NMOS and one PMOS device with a gate length of
1 um (widths 0.84 and 2.0 um in ``sg13g2_decap_8``, 0.42 and 1.0 um in
``sg13g2_decap_4``, from the kit's CDL netlist). The model files give a gate oxide of
2.24 nm for the NMOS and 1.97 nm for the PMOS device, about 48 fF of oxide capacitance
in ``sg13g2_decap_8``. The capacitance in the table is from an AC simulation (ngspice,
``scripts/decap_cell.sh``) of the kit's cell netlist with the kit's typical models at 1.2 V, about three quarters
of the oxide figure. At 1.08 V it is 0.2% lower. Liberty gives the cells area and
leakage only (791 pW for ``sg13g2_decap_8``).

Share of the free sites
~~~~~~~~~~~~~~~~~~~~~~~

A free site is a site of a row that holds no cell other than filler or decap. Run 31's
global-route database has 666,075 free sites (1.21 mm2), which would hold 3.38 nF as
``sg13g2_decap_8``, so 2.91 nF would take 86% of them. The decap is therefore capped at
50% of the free sites. The other half stays filler, so that the trim's wider masters,
the antenna diodes and the ECO's hold cells (up to 9 sites) find room next to the
cell that they serve without removing decap. In run 31 those stages took 545 sites.

Each row gap takes its part of the decap, in proportion to its length less one site at
each end. It takes ``sg13g2_decap_8`` cells and one ``sg13g2_decap_4`` for a remainder,
spread evenly along the gap, and what a gap cannot take is carried to the next. A gap of
fewer than 6 sites takes none. The target is the smaller of the decap needed and the
cap. The decap follows the free space, so the top of the register file's arm and the
output corridor hold more of it than the dense lane channels and hub, where most of the
current is drawn. The grid resistance between them is not counted in the derivation.

Figures of a trial of the route stage on run 31's global-route database, and of run 38:

==============================================  ===============================  ====================
Quantity                                        Trial on run 31's global route   Run 38
==============================================  ===============================  ====================
decap needed                                    2.91 nF                          2.91 nF (run 31's)
``sg13g2_decap_8``                              42,881                           42,152 (final)
``sg13g2_decap_4``                              7,057                            6,853 (final)
decap inserted                                  1.649 nF, 49.3% of the free      49,009 cells,
                                                sites                            1.619 nF, 49.3%
shortfall                                       1.26 nF                          1.29 nF
droop with the inserted decap and idle cells    98 mV (8.2%), against 60 mV      not derived again
                                                allowed
decap removed after routing                     --                               4 (trim rounds)
detailed route                                  no DRC or antenna violation      no DRC or antenna
                                                after two repair rounds          violation
==============================================  ===============================  ====================

The shortfall stands. With the decap that the cap allows, the burst's droop is about
8% of VDD, 3 points more than the block allows, and the chip's supply and decap must
carry the rest.

Later stages
~~~~~~~~~~~~

The trim rounds and the ECO stage treat decap as free space in their fit checks. Where a
new or wider cell overlaps decap, ``clear_decap`` removes exactly the decap instances
that overlap it, since removal after routing is clean and insertion is not. The freed
sites are filled with filler. A metal-only change removes no fill or decap.

Each stage writes its count to a report under ``reports/``:

================================  ===========================================
Report                            Line
================================  ===========================================
``5_route_decap.txt``             ``decap inserted: N``, with the count by master
                                  and the capacitance
``5_2_clock_trim_<round>.txt``    ``decap removed: N``
``5_3_eco_decap.txt``             ``decap removed: N``
================================  ===========================================

Checks
~~~~~~

``make decap-report`` runs ``scripts/decap_report.tcl`` on the final database, as a step
of ``make signoff``. It gives the count by master, the capacitance and the share of the
free sites.

==================  ==================================================================
Check               Passes when
==================  ==================================================================
``decap_locked``    every decap instance is LOCKED
``decap_share``     the decap takes at most 50% of the free sites
``decap_count``     the count equals the count inserted at routing less the counts
                    removed by every trim round and the ECO stage
``decap_removed``   every trim round's report and the ECO's report has one
                    ``decap removed`` line
==================  ==================================================================

``make decap-report-fails`` requires the report to fail without a database, and for
``decap_locked`` and ``decap_share`` on a copy of the final database with one decap
instance unlocked and decap added to about 70% of the free sites.

Antennas
--------

The SRAM abstract gives each pin's antenna areas at Metal2 only, while the GDS holds
more of the macro's own metal and gates, and an SRAM output's driver joins its net only
through the macro's metal. ``check_antennas``, in the route, trim and ECO stages and in
sign-off, reads the abstract, so it passes nets at the SRAMs' edges that break the kit's
rule of 200 in the GDS. Which nets break it follows the route, so every such net is
protected, not only those found.

Diodes at the SRAMs
~~~~~~~~~~~~~~~~~~~

=========================================  ===========================================
Pin                                        Protection
=========================================  ===========================================
SRAM input driven by a logic or clock      an ``sg13g2_antennanp`` within 40 um of the
cell                                       pin, on the free sites nearest a point 12 um
                                           outside the SRAM's edge
cell input driven by an SRAM output        an ``sg13g2_antennanp`` within 40 um of the
                                           cell's pin
SRAM input on a tie cell's net             none: the floorplan's shared tie cells stand
                                           within a span of 30 um of their pins, and the
                                           tie cell's diffusion joins the net there
=========================================  ===========================================

The global-route stage places the diodes after its last repair, so that no buffer of
that stage comes between a pin and its diode (``flow/sram_diodes.tcl``). Each diode is
LOCKED on its sites while legalization moves the placed cells off them, and a pin whose
diode legalization moved out of reach gets a new one, in up to three passes. The ECO
stage gives a diode to any pin that a new cell left without one. The diodes are named
``sram_diode_<n>`` and ``sram_diode_eco_<n>``.

Strict antenna check
~~~~~~~~~~~~~~~~~~~~

``make antenna-strict`` runs the kit's antenna deck on the final GDS, with the macros'
metal and gates, as a step of ``make signoff``. ``scripts/antenna_strict.sh`` copies the
deck into the build folder at run time with two changes: a net's diode flag is never
set, and each layer's ratio counts only where no diode or driver is yet joined to the
gate through that layer and those below it. The kit's deck counts a driver that only a
higher metal joins, and passes most of the faults at the SRAMs' edges. The run takes
over half an hour.

``scripts/antenna_strict.py`` judges the report. Gates with equal ratios are one net. A
net whose cumulative metal ratio (Ant.b) lies above 220 fails; one from 200 to
220 is listed as standing, since the kit's guidance lets an antenna ratio up to 220
stand against the limit of 200. Any item of another rule fails, and so does a report
that lacks a rule's category or holds a value that the script cannot read.

``make sram-diodes`` checks on the final database that each pin of the table above has
its diode within 40 um (``scripts/sram_diodes.tcl``), as a step of ``make signoff``.

``make antenna-strict-fails`` requires the strict check to fail without a GDS, and on a
layout of one SRAM that ``scripts/antenna_strict_fault.py`` builds from the kit's views:
a 200 um Metal2 wire on ``B_ADDR[1]`` must be flagged (ratio 315), while a 2 um wire on
``B_ADDR[0]`` and a 200 um wire with a diode joined by Metal2 on ``B_ADDR[2]`` must not;
it runs in ``make ci``. ``make sram-diodes-fails`` requires the database check to fail
without a database, and to name both pins on a copy of the final database without the
diode of one SRAM input and of one cell that an SRAM drives.

ECO of release 1.4
------------------

Release 1.4 was release 1.3's final database with the ``blind`` setting added by
``flow/eco_blind.tcl``. Release 1.3's RTL and scripts stayed unchanged, so ``make``
rebuilt its database, and the ECO started from that database. The RTL change was
``eco/01_rtl.patch``, synthesized alone as the reference for equivalence. The main line
now folds the change into its sources and builds it from synthesis. The ECO's script,
patches and sign-off configuration are kept at release 1.4.1's commit, from which that
release is built (Releases, Building release 1.4.1).

The three new flops are ``u_regfile.held_blind``, ``core_blind`` and
``u_error.symbol_blind``. Each copied a template register of the same kind
(``held_freeze``, ``core_thresh[0]`` and the threshold copy of ``core_thresh[0]``): its
cell, its clock leaf (or a sibling leaf with a load to spare), its reset and a scan
enable nearby, and the gates of the template's fan-in that depend on the changed
sources. An existing gate with the same function of the same sources was used again.
Each new flop joined its template's scan chain just ahead of the template, so that no
chain's first or last flop and no port register changed. The forced average and mode
and the ``CTRL`` readback are gates in front of the D pins of the 24 average flops,
``dd`` and ``reg_rdata[3]``. ``dd``'s enable was not decoded again. The script found the
net that carries it in ``dd``'s fan-in by evaluating the candidates over every value of
its five source registers.

A net over the fanout limit of 8 handed its loads to buffers in groups of seven, and a
net whose loads lay more than 400 um from its driver got repeaters at equal steps. A
new flop whose hold slack read under 0.15 ns on placement estimates got a delay cell
in front of D. Each new cell was placed in the row nearest its target, on a run of
filler cells of exactly its width, so no existing cell moved and no cell was resized.
The paths through the new cells had to show 0.3 ns of setup slack and 0.05 ns of hold
slack, in both modes, on placement estimates before the route, or the stage stopped.

The route was incremental, with the existing routes kept. The detailed router also
redid the tapered pin connections of clock nets with a non-default rule across the
die, which the ECO did not need. A changed net whose change lay more than 5 um from
every change that stayed was therefore given its signed-off wire again, so the layout
there is release 1.3's. Antennas were checked and repaired if needed, and the database
was extracted as every other.

The ECO's own sign-off configuration, ``signoff/dfe_blind.toml``, had the same locked
limits, a ``[frozen]`` table against release 1.3's final database (ports, placement,
pins, pin order and outline) and the ECO's bounds: at most 100 cells added, none removed
or moved, and at most 200 nets rerouted.

Parasitics
----------

Sign-off extracts the routed layout with the kit's rules and via resistances of 22 ohm a
contact, 20 ohm a cut from Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. It
times the slow corner with the ground and coupling capacitance scaled by 1.12 and the
fast corner with 0.88. The flow extracts the same way in a session of its own and writes
a SPEF for each corner, which every later step reads with the corner named. Read in the
session that extracted them, the parasitics reached neither of the timer's corners, so
every net was timed with its pin capacitance alone. That gave run 9's routed database
+0.865 ns of setup slack where its SPEF gives -1.974 ns, and it put the clock report's
register latency at 1.85 ns where the tree has 2.71 ns.

The estimates before routing take the platform's layer figures with the corner scaling
and with factors measured on run 9, by comparing the estimated and extracted SPEFs of
the same nets.

=========================  ==========  ===========  =====================================
Estimate                   Resistance  Capacitance  Measured on run 9 (estimate/extracted)
=========================  ==========  ===========  =====================================
placement, signal nets     x 1.69      x 0.97       0.59 and 1.03 over 43,344 nets
placement, clock nets      x 0.73      x 1.17       1.36 and 0.86 over 314 nets
global route, all layers   x 1.32      x 1.0        0.76 and 1.18 over 44,771 nets
=========================  ==========  ===========  =====================================

The global-route capacitance stays as the platform gives it, because the nets of the
worst lane paths were short in the estimate (8 fF against 25 fF on one of them) while
the total was long. The remaining offset on run 9's routed database, at the slow corner:

===================================  ==========  ==========  =========  ==========
Parasitics on run 9                  Setup, ns   Hold, ns    Latency    Spread
===================================  ==========  ==========  =========  ==========
after the tree, placement estimate   -0.369      -0.016      2.937      0.605
global route estimate                -1.980      -0.402      3.022      1.136
extracted, corner SPEF               -2.515      -0.064      2.710      0.774
sign-off on the routed database      -2.515      -0.064      2.581 (1)  0.737 (1)
===================================  ==========  ==========  =========  ==========

(1) Sign-off's mean clock arrival and skew figures, whose definitions differ from the
flow's mean register latency and spread.

The extracted corner SPEFs give sign-off's own slack. The global-route estimate reads
setup 0.54 ns better than sign-off, so timing repair at global route works to a setup
margin of 0.5 ns, and hold reads 0.34 ns worse there, so hold repair keeps 0.05 ns.

Clock nets at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's layer figures read the clock latency about 0.48 ns above the extraction at
the slow corner on run 31, 0.30 to 0.34 ns of it at the tap points. The kit's extraction
rules hold one width per layer and give Metal2 to Metal5 the same 0.44 ohm/um at every drawn
width, and 20 ohm a cut from Via1 to Via4. With the factor of 1.32, the platform's figures
give 3.35, 2.04, 0.83 and 0.90 ohm/um on Metal2 to Metal5 and 2 ohm a cut. On short signal
nets the two errors offset each other, because their resistance lies mostly in vias. On the
clock nets they do not. In release 2.0 the top level's rule widened only Metal4 and
Metal5, so half of its routed length (2,785 of 5,494 um on run 31) was Metal3 at the
default width (release 2.1's rule widens Metal3 too, Clocking), and its seven
nets were estimated at 7,698 ohm and 1,069 fF against 4,174 ohm and 781 fF extracted. The
estimator also halves the resistance of the double-width pieces, which the extraction does
not. Below the tap points, the 1,539 nets of the tree builder were estimated at 30.8 pF
against 25.6 pF extracted. The platform's capacitance is 1.1 to 1.4 times that of the extracted clock nets on
Metal2 to Metal4 and 0.57 times on Metal5.

The clock-tree steps at global route (the balancing and the SRAM clock choice) therefore
estimate with the figures below, for every net, since they time the clock network alone.
The resistance is the kit's, and the capacitance was measured on run 31's 2,120 extracted
clock nets, layer by layer, at the nominal corner. The top-level nets' rule is lifted for
the estimate, so that their double-width pieces take the extraction's resistance. The
timing repair of the global-route stage keeps the platform's figures.

========  ==============  ================  ==========================
Layer     Resistance      Capacitance       Platform, with the factor
========  ==============  ================  ==========================
Metal2    0.44 ohm/um     0.151 fF/um       3.35 ohm/um, 0.169 fF/um
Metal3    0.44 ohm/um     0.133 fF/um       2.04 ohm/um, 0.183 fF/um
Metal4    0.44 ohm/um     0.132 fF/um       0.83 ohm/um, 0.166 fF/um
Metal5    0.44 ohm/um     0.150 fF/um       0.90 ohm/um, 0.086 fF/um
Via1-4    20 ohm a cut                      2 ohm a cut
========  ==============  ================  ==========================

A net estimated alone after a cell swap gets a Steiner tree estimate, even after a
global-route estimate. A clock net then takes 1.5 ohm and 0.146 fF per micron of tree, the
totals of run 31's extracted tap, fan-out and SRAM clock nets over their tree length.

The calibration on run 31 (global-route estimate of ``5_1_grt.odb`` against the extracted
``5_route.odb``, clock arrival in ns, error as estimate less extraction):

==========  =========  =======  =======  =========  =======  =======
Point       Slow,      Error    Error    Fast,      Error    Error
            extracted  before   after    extracted  before   after
==========  =========  =======  =======  =========  =======  =======
mean        3.170      +0.478   +0.043   1.306      +0.274   +0.014
band        0.853      +0.335   +0.022   0.378      +0.233   +0.009
hub         0.743      +0.314   +0.025   0.335      +0.220   +0.009
lane0       0.850      +0.329   +0.017   0.379      +0.230   +0.005
lane1       0.861      +0.337   +0.025   0.384      +0.234   +0.010
lane2       0.740      +0.337   +0.030   0.332      +0.237   +0.013
notch       0.845      +0.328   +0.017   0.375      +0.229   +0.005
west        0.728      +0.295   +0.036   0.323      +0.205   +0.017
==========  =========  =======  =======  =========  =======  =======

The mean is the mean late arrival at the ``core_clk`` registers, and a tap point's figure
is the arrival at the input of its ``clock_tap_<region>`` cell. The SRAM advance read
0.995, 0.986 and 1.031 ns at the slow corner after the calibration, against 0.985, 0.985
and 1.051 ns extracted.

Nets of the top-level rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's top-level rule widens Metal3 as well, so the top level has double width and
spacing over its whole routed length. On run 34 the estimate above read the clock latency
0.106 ns above the extraction at the slow corner, 0.075 to 0.083 ns of it at the tap
points. The error built up net by net along the top level, whose seven nets were estimated
at 733 fF against 590 fF extracted (nominal corner) and at a resistance within 7% of the
extraction. These nets extract at 0.108 fF/um of routed length on Metal3 and on Metal4
alike, where a default-width Metal3 clock wire has 0.133 fF/um. Below the tap points the
error grew by 0.027 ns, against 0.019 ns on run 31, and the difference lies in the tap
cells, whose input slew follows the top level's capacitance. The tree builder's nets kept
run 31's ratios of estimate to extraction (capacitance 0.98 against 0.97, resistance 1.27
against 1.28), so the spare cells and decap add no error of their own.

The estimator has one capacitance per layer for every net. After the global-route estimate,
each net of the top-level rule is therefore estimated again alone on a Steiner tree, with
the kit's 0.44 ohm/um and with 0.109 fF/um, run 34's extracted capacitance of these nets
over their 5,438 um of tree. The estimator adds the vias at the pins. A top-level net
estimated alone after a cell swap takes the same figures. On run 34 (clock arrival in ns,
error as estimate less extraction):

==========  =========  =======  =======  =========  =======  =======
Point       Slow,      Error    Error    Fast,      Error    Error
            extracted  before   after    extracted  before   after
==========  =========  =======  =======  =========  =======  =======
mean        3.325      +0.106   +0.014   1.371      +0.045   -0.005
band        0.802      +0.077   -0.010   0.355      +0.035   -0.011
hub         0.686      +0.083   +0.005   0.308      +0.036   -0.006
lane0       0.800      +0.075   -0.012   0.357      +0.034   -0.012
lane1       0.811      +0.076   -0.012   0.361      +0.035   -0.012
lane2       0.687      +0.083   +0.006   0.308      +0.037   -0.005
notch       0.795      +0.075   -0.011   0.353      +0.034   -0.012
west        0.684      +0.080   +0.003   0.306      +0.034   -0.007
==========  =========  =======  =======  =========  =======  =======

Run 31's top level had 2,785 um of default-width Metal3, which the same figures take as
double-spaced, so its estimate now reads low: the mean by 0.046 ns and the tap points by
0.041 to 0.062 ns at the slow corner, and by 0.034 ns and 0.024 to 0.035 ns at the fast
corner. On run 34's tree database the balancing ends 0.162 ns off at its worst branch, as
before, and the SRAM clock choice takes the same cells at the same advance. Its target
falls from 3.385 to 3.298 ns.

``make correlation`` writes the table of the tree stage (placement estimate), the
global-route stage (the platform's estimate as ``5_1_grt`` and the clock-tree steps' as
``5_1_grt_clock``) and the routed stage (extracted), at both corners, with the mean
latency and every tap point's arrival. The placed database is left out, because its clock
is ideal before the tree. The check passes when ``5_1_grt_clock`` lies within 0.10 ns of
the extraction at both corners, for the mean and every tap point. Its report follows the
hashes of the stage inputs and of its own script, and ``make correlation-fails`` shows it
failing on a copy of the extraction in which the top-level and tap nets' resistance is
raised fourfold.
