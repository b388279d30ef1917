.. ===========================================================================
.. fit_engine.rst : fit engine datasheet
.. ===========================================================================

==========
Fit engine
==========

1. Function
===========

The fit engine estimates, for every fit context, the injection phase offset,
the synchrotron tune and the damping per turn of one bunch slot. It runs a
recursive least-squares (RLS) fit of a second-order autoregressive model to the
slot's per-turn phase over a window of turns, then derives the three results
from the model coefficients and writes a four-word record into the result FIFO.

Each turn of 330 bclk cycles is divided into 55 frames of 6 cycles, and frame
``c`` serves context ``c``. Frames are counted from ``pb_slot`` delayed by one
cycle, so frame ``c`` spans the cycles in which the delayed slot count is
``6c`` to ``6c + 5``. Frames at or above the parameter ``CONTEXTS`` (32 to 54)
carry no update.
One update takes 22 products on five 24x18 signed multipliers. The operations
of one context are scheduled at fixed offsets from the start of its frame and
repeat every 6 cycles (initiation interval 6), so the update of a context
overlaps the updates of the following contexts. The window-close arithmetic
runs in the same schedule, directly after the last update, in product slots
that the update leaves free.

The model of one context is

.. math::

   u_t = a_1 u_{t-1} + a_2 u_{t-2} + c K + e_t, \qquad u_t = y_t - y_0

where ``y_t`` is the phase of turn ``t`` (16-bit signed, LSB 2^-12 of the
derivative over charge ratio), ``y_0`` is the first valid phase of the window
and ``K = 2^k`` LSB is a constant regressor. Centring on ``y_0`` keeps the
regressor small and makes the constant coefficient measure the offset
directly. The fit uses no forgetting factor, starts from ``P = 2^-D I`` and
``theta = 0`` at the start of every window, and is the bit-exact behaviour of
the integer model in ``model/fit.py``.

2. Ports
========

The ports are listed below. All signals are synchronous to ``clk`` (bclk), and
``rst_n`` is the synchronised bclk reset, active low.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and reset
   * - ``pb_slot``, ``pb_turn``
     - in
     - 9, 2
     - Slot and turn (mod 4) at the phase buffer write port
   * - ``pb_read_enable``, ``pb_read_address``
     - out
     - 1, 8
     - Phase buffer read request, address ``{bank, context}``
   * - ``pb_read_data``
     - in
     - 32
     - Phase buffer word, two cycles after the request
   * - ``ctx_query_index``
     - out
     - 6
     - Context whose table entry is read combinationally
   * - ``ctx_query_state``, ``_slot``, ``_first_bank``, ``_count``, ``_reinjected``
     - in
     - 3, 9, 2, 10, 1
     - Table entry of ``ctx_query_index``
   * - ``ctx_cmd_valid``, ``ctx_cmd_index``, ``ctx_cmd_op``
     - out
     - 1, 6, 2
     - Table command: 0 START, 1 ADVANCE, 2 CLOSE, 3 RELEASE
   * - ``cfg_window_turns``
     - in
     - 10
     - Window length in turns, clamped to 16 to 512
   * - ``cfg_fit_config``
     - in
     - 8
     - Fit configuration (section 9)
   * - ``res_write_valid``, ``res_write_first``, ``res_write_data``
     - out
     - 1, 1, 32
     - Result FIFO write, one word per cycle, ``first`` on word 0
   * - ``res_record_space``
     - in
     - 1
     - Four words are free and the FIFO write side accepts
   * - ``record_written_pulse``, ``record_dropped_pulse``
     - out
     - 1
     - One cycle per record written or dropped
   * - ``update_made_pulse``, ``update_due_pulse``
     - out
     - 1
     - One cycle per update made and per update due

The parameter ``CONTEXTS`` (32 in the block) sets the number of contexts served.
The five state memories ``context_state0`` to ``context_state4``
(``ipm_sram_1p64x64``) are instances inside the fit engine.

3. Context state
================

The state of one context is 320 bits, held in the five state memories at the
context's address. All five words are read together and written together. The
layout is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Bits (LSB first)
   * - 0
     - ``P00`` [23:0], ``P01`` [47:24], exponent ``X`` [54:48], valid ``v0`` [55],
       ``v1`` [56], ``v2`` [57], saturation [58], ``k`` [62:59], 0 [63]
   * - 1
     - ``P02`` [23:0], ``P11`` [47:24], ``y0`` [63:48]
   * - 2
     - ``P12`` [23:0], ``P22`` [47:24], ``y1`` [63:48]
   * - 3
     - ``a1`` [31:0], ``a2`` [63:32]
   * - 4
     - ``c`` [31:0], ``y2`` [47:32], updates made [57:48], 0 [63:58]

``P`` is symmetric and is held in block floating point: six 24-bit signed
mantissas and one shared exponent, ``P = Pm 2^-X``. The mantissas are
renormalised after every update so that the largest magnitude lies in
``[2^21, 2^22)``, because ``P`` falls by several decades over 512 updates. The
coefficients ``a1``, ``a2`` and ``c`` are 32-bit signed fixed point with LSB
2^-28. ``y1`` and ``y2`` are the two previous phases with their valid bits, and
``y0`` is the window's first valid phase.

4. Update arithmetic
====================

4.1 Notation
------------

All values are two's-complement integers. ``x >> n`` is an arithmetic shift
right (floor), and a negative ``n`` shifts left. ``sat_b(x)`` limits ``x`` to a
``b``-bit signed range, and ``len(x)`` is one more than the position of the
highest bit that differs from the sign bit (0 for 0 and -1). A saturation anywhere in an update
sets the context's saturation bit, which is reported in the record.

4.2 Frame without update
------------------------

Every consumed phase word shifts the regressor: ``y2 = y1``, ``v2 = v1``,
``y1 = y`` (0 when invalid), ``v1 = valid``, and the first valid phase also sets
``y0`` and ``v0``. An update is made only when the phase and both regressor
phases are valid. The first two phases of a window therefore only fill the
regressor, a window of ``W`` phases makes ``W - 2`` updates, and an invalid
phase (bit 30 low) is skipped and also removes the two updates whose regressor
contains it.

4.3 Update steps
----------------

The update steps are given in the following table, in the order in which they
execute. Products are exact. Widths are those of the registers that hold the
results.

.. list-table::
   :header-rows: 1
   :widths: 6 60 20 14

   * - Step
     - Operation
     - Result
     - Products
   * - 1
     - ``U = y - y0``, ``U1 = y1 - y0``, ``U2 = y2 - y0``
     - 17-bit
     - 0
   * - 2
     - ``G_i = P_i0 U1 + P_i1 U2 + (P_i2 << k)`` for rows 0, 1, 2
     - 44-bit
     - 6
   * - 3
     - ``E = (U << 20) - (a1 >> 8) U1 - (a2 >> 8) U2 - ((c << k) >> 8)``,
       ``e = sat_18((E + 2^17) >> 18)``, LSB 1/4
     - 18-bit
     - 2
   * - 4
     - ``h = max(0, len(G0 | G1 | G2) - 23)``, ``Gn_i = G_i >> h``
     - 24-bit
     - 0
   * - 5
     - ``S = max(0, Gn0 U1 + Gn1 U2 + (Gn2 << k))``
     - 43-bit
     - 2
   * - 6
     - ``q = max(0, X - h)``. If ``q <= 47``, ``Z = 2^q + S``, ``clip = 0``,
       else ``Z = 2^47 + (S >> (q - 47))``, ``clip = q - 47``
     - 48-bit
     - 0
   * - 7
     - ``L = len(Z)``, ``Dm = Z >> (L - 17)`` (the top 17 bits),
       ``Rm = floor((2^33 - 1) / Dm)``
     - 17-bit
     - reciprocal
   * - 8
     - ``Kt_i = (Gn_i Rm) >> 17``, ``Gs_i = Gn_i >> 6``
     - 24, 18-bit
     - 3
   * - 9
     - ``theta_i = sat_32(theta_i + sat_34((Kt_i e) >> (L + clip - 27)))``
     - 32-bit
     - 3
   * - 10
     - ``Pn_ij = sat_28(P_ij - sat_30((Gs_i Kt_j) >> (L + clip - h - 7)))``
       for ``ij`` in 00, 01, 02, 11, 12, 22
     - 28-bit
     - 6
   * - 11
     - ``n = 22 - len(OR of Pn_ij)``, ``P_ij = Pn_ij << n``,
       ``X = X + n`` limited to 0 to 127
     - 24-bit, 7-bit
     - 0

The step exponents follow from ``k = g / d = Gn / Z`` and
``1 / Z = Rm 2^(-16-L)``, so the shared exponent ``X`` cancels from the gain.
Shift amounts outside -31 to 48 are clamped, which changes no saturated
result. The prediction error is rounded rather than truncated because a floor
bias of 1/8 LSB moves ``c`` by about 4% and the equilibrium phase with it.

5. Window-close arithmetic
==========================

After the last update of a window the engine derives the results from
``a1``, ``a2`` and ``c`` (all LSB 2^-28). The operations are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Result
     - Operation
     - Products
   * - Equilibrium
     - ``den = 2^28 - a1 - a2``. ``Rd = floor((2^33 - 1) / Dm(den))`` with
       ``Ld = len(den)``. ``mu_rel = sat_18(((c >> 8) Rd) >> (Ld + 8 - k))``,
       0 if ``den <= 0`` (no equilibrium)
     - 1 and the reciprocal
   * - Offset, ``mu``
     - ``offset = sat_16(-mu_rel)``, ``mu = sat_16(y0 + mu_rel)``, LSB 2^-12
     - 0
   * - Damping
     - ``z = clamp((2^28 + a2) >> 2, 0, 2^23 - 1)`` (LSB 2^-26, ``z = 1 - r^2``).
       ``T1 = 8192 + (5z >> 16)``, ``T2 = 16384 + ((z T1) >> 26)``,
       ``T3 = 65536 + ((z T2) >> 26)``, ``damping = clamp((z T3) >> 23, 0, 65535)``,
       LSB 2^-20 per turn
     - 3
   * - Discriminant
     - ``H = a1 >> 14``, ``Lo = a1 & (2^14 - 1)``,
       ``disc = (-a2 << 16) - (((H H << 28) + (H Lo << 15)) >> 14)``, LSB 2^-44
     - 2
   * - Tune
     - ``im = floor(sqrt(disc))`` (LSB 2^-22), ``re = a1 >> 7``.
       Vectoring CORDIC of ``(re, im)``, 24 iterations, angle LSB 2^-26 of a turn,
       ``tune = angle >> 2`` limited to 24 bits, 0 if ``disc <= 0`` (no oscillation)
     - 0

The damping uses the series ``1 - sqrt(1 - z) = z/2 + z^2/8 + z^3/16 + 5z^4/128``
in Horner form. Its truncation error is below 2^-20 for ``z`` up to 0.125, which is the
range that ``z`` is clamped to, so a damping above 0.0625 per turn or a
growing oscillation (``z < 0``) sets the range flag. The tune is the angle of
the root ``(a1/2, sqrt(-a2 - a1^2/4))`` of the characteristic polynomial,
which equals ``arccos(a1 / 2r) / 2 pi``. The square root finds one bit per
cycle, and the CORDIC, which starts with a quarter-turn rotation when
``re < 0``, runs one iteration per cycle, both with shifts and adds only. The
constant ``5z`` is a shift and an add.

The close takes six products and one reciprocal per context, against eight
free product slots a frame, and the reciprocal is issued in a different cycle
of the frame from the update's. Every context closes in its own lane of the
schedule, so the close needs no queue, and all contexts closing in one turn
take no longer than one.

6. Record words
===============

A record is four words, written in consecutive cycles. Word 0 is the header
given in the block specification. The words are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - Tag ``4'hA``
   * -
     - [27:22], [21:13]
     - Context, slot
   * -
     - [12:3]
     - Updates made in the window
   * -
     - [2], [1], [0]
     - Re-injected, saturation seen, 0
   * - 1
     - [31:16]
     - Injection offset, first phase minus ``mu``, signed, LSB 2^-12
   * -
     - [15:0]
     - Equilibrium phase ``mu``, signed, LSB 2^-12
   * - 2
     - [31], [30], [29]
     - No equilibrium, no oscillation, damping out of range
   * -
     - [28:24]
     - 0
   * -
     - [23:0]
     - Tune, unsigned, LSB 2^-24 of the revolution frequency
   * - 3
     - [31:16]
     - Damping per turn (``1 - r``), unsigned, LSB 2^-20
   * -
     - [15:0]
     - First valid phase of the window, signed, LSB 2^-12

7. Schedule
===========

7.1 Program of one context
--------------------------

Cycle ``t`` counts from the first cycle of the context's frame. The program is
given in the following table. The operands of a product are selected and
registered in the cycle before its slot, the product is available two cycles
after the slot, and the reciprocal returns 17 cycles after its input. Each
cycle holds at most one wide add.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Operation
   * - 0
     - Context table query, answer registered
   * - 1
     - Bank choice, START or consume decision, phase buffer and state reads
   * - 2, 3
     - START or ADVANCE command, CLOSE command after the last phase
   * - 3
     - Phase and state words decoded, centred regressor, counter pulses
   * - 4, 5
     - ``P`` times regressor and prediction products
   * - 6 to 8
     - Gain vector sums, prediction error, normalisation of ``G``
   * - 9 to 16
     - Quadratic form, denominator ``Z`` (added in two halves), normalised divisor
   * - 20 to 37
     - Reciprocal
   * - 39 to 41
     - Gain products
   * - 42 to 45
     - Covariance and parameter products and shifts, second state read at 44
   * - 46 to 48
     - New state, renormalisation, state write at 48
   * - 47 to 71
     - Close products, equilibrium reciprocal (49 to 66), offset and ``mu``
   * - 51 to 74
     - Square root
   * - 75 to 98
     - CORDIC
   * - 104 to 107
     - Record words 0 to 3
   * - 108
     - RELEASE command

The state memory is read at cycle 1 and again at cycle 44 and written at
cycle 48, which fall in frame cycles 1, 2 and 0, so the three accesses of
successive contexts never meet. The second read brings back ``P`` and
``theta`` for the new state and saves about 500 flip-flops of pipeline.
Values that live longer than a frame move through copy registers that load
in the same frame cycle as the original, and the context's tag (index, slot
and close results) moves through 18 lane registers, one a frame.

The saturation bit of the new state is completed one cycle after the other
fields, because the covariance and coefficient sums, their range checks and
the OR of all checks into the bit do not fit one cycle at the slow corner. At
cycle 46 the bit is loaded from the state read at cycle 44, and the checks
are held in the registers given in the following table. At cycle 47 their OR,
qualified by the update flag, is added to the bit as the renormalised state is
loaded. Nothing reads the bit between the two cycles, so the state word and
the record are the same as with a single-cycle check.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Width
     - Content, loaded at cycle 46
   * - ``sum_overflow``
     - 9
     - Bits 0 to 5: a covariance sum outside 28 bits. Bits 6 to 8: a
       coefficient sum outside 32 bits
   * - ``step_overflow``
     - 1
     - Prediction error or a covariance or coefficient step saturated
   * - ``new_update``
     - 1
     - The frame made an update

7.2 Reservation table
---------------------

The product slots of one frame are given in the following table. Each entry
names the operation and, in parentheses, its cycle in the program.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Frame cycle
     - M0
     - M1
     - M2
     - M3
     - M4
   * - 0
     - ``Gs0 Kt0`` (42)
     - ``Gs0 Kt1`` (42)
     - ``Gs0 Kt2`` (42)
     - ``Gs1 Kt1`` (42)
     - ``Gs1 Kt2`` (42)
   * - 1
     - ``Gs2 Kt2`` (43)
     - ``Kt0 e`` (43)
     - ``Kt1 e`` (43)
     - ``Kt2 e`` (43)
     - close ``z T2`` (55)
   * - 2
     - close ``z T1`` (50)
     - close ``c Rd`` (68)
     - close ``z T3`` (62)
     - free
     - free
   * - 3
     - ``Gn0 U1`` (9)
     - ``Gn1 U2`` (9)
     - ``Gn0 Rm`` (39)
     - ``Gn1 Rm`` (39)
     - ``Gn2 Rm`` (39)
   * - 4
     - ``P00 U1`` (4)
     - ``P01 U2`` (4)
     - ``P01 U1`` (4)
     - ``P11 U2`` (4)
     - ``P02 U1`` (4)
   * - 5
     - ``P12 U2`` (5)
     - ``a1 U1`` (5)
     - ``a2 U2`` (5)
     - close ``H H`` (47)
     - close ``H Lo`` (47)

The update takes 22 of the 30 slots and the close takes 6 of the remaining 8.
The reciprocal takes the update's divisor in frame cycle 2 and the close's in
frame cycle 1.

7.3 Phase buffer bank
---------------------

Frame ``c`` reads the phase buffer in its cycle 1, when the write port is at
slot ``6c + 2``. A context whose slot ``s`` is at most ``6c`` has been written
at least two cycles earlier in the same turn, and its frame reads bank
``pb_turn``. Any other context reads bank ``pb_turn - 1``, which the write port
is not addressing. The choice depends only on ``s`` and ``c``, so it is fixed
for the context and every phase is read exactly once. A phase waits between 2
and 331 cycles from its write to its read. This holds for a regular count.
After a ``turn_marker`` re-alignment, a write that meets the frame's read of
its own entry is dropped (*Interface*, section 5.5).

7.4 Latency
-----------

Window close is the cycle in which the window's last phase is written to the
phase buffer. Record word 3 is presented to the result FIFO 106 cycles after
the frame's read, so 108 to 437 cycles (at most 1.33 turns) after window close.
This holds when every context closes in the same turn, because each close runs
in its own lane. Records then arrive at most once a frame (4 words in
48 ns), which is below the readout rate of 4 words in 40 ns, so the two-turn
limit is met with about 0.67 turns left for the FIFO crossing and readout.

8. Context handling
===================

The context table is queried in cycle 0 of frame ``c`` with
``ctx_query_index = c``, and the answer is registered. In the cycle of a
record's word 0 the index is the record's context instead, and word 0 takes
its reinjected flag from that answer, so every re-injection decided before
word 0 is written is reported. A context in state
PRIMED whose frame reads bank ``first_bank`` starts its window: the engine
issues START, consumes the phase and writes the whole state without reading
the old words, so no value of an earlier owner survives. A context in state
FITTING consumes the phase and ADVANCE is issued.

The window length ``W`` is ``cfg_window_turns`` limited to 16 to 512, and it is
evaluated in cycle 1 of every frame, at the phase buffer read. The phase whose index (``count + 1``) reaches the
value in force is the last, and CLOSE follows in the next cycle. A reduction
below the current count therefore closes the window at the next phase, and an
increase lengthens the running window.

A record is written only if ``res_record_space`` is high in the cycle of word
0. Otherwise the whole record is dropped and ``record_dropped_pulse`` is
asserted. RELEASE is issued in cycle 108, the cycle after word 3, whether the
record was written or dropped, so a context is never free while its record is
unfinished.

``update_due_pulse`` is asserted for every phase of a FITTING context from the
third of the window on, and ``update_made_pulse`` for every update made. Their
ratio is the figure ``context_updates_pct``, which is 100 when every phase is
valid.

A bclk reset clears the frame timing, the query and the control bit of every
lane, so all updates and records in flight are abandoned, and no command,
memory access or FIFO write is issued while ``rst_n`` is low. The context
table is reset by the same reset, and the state memories need no clearing
because every window starts by writing its whole state. One cycle of reset is
enough for the fit engine.

9. Configuration
================

The fields of ``cfg_fit_config`` are given in the following table. Both are
taken from the shadow in cycle 46 of the frame that issues START, when the slot
counter reads ``6c + 73`` (modulo 330), and hold for the whole window (``k`` is
kept in the state). With ``CONTEXTS`` above 43, contexts 43 and above
therefore take the shadow loaded at ``E(1)`` of the turn after their frame's
read (*Interface*, section 5.3).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Reset
     - Function
   * - [3:0]
     - 4
     - ``D``, initial covariance ``P = 2^-D I`` (``X = 21 + D``)
   * - [7:4]
     - 8
     - ``k``, constant regressor ``K = 2^k`` LSB

A small ``D`` keeps ``phi' P phi`` of the first updates within the 17 bits of
the reciprocal and the 18-bit gain operand, which limits the cancellation in
the first covariance updates. ``K`` near the oscillation amplitude balances the
columns of ``P`` under the shared exponent.

10. Accuracy
============

The accuracy of the fixed-point fit was measured on 10,000 generated windows
of 512 turns, each a damped oscillation with offset 0.05 to 0.2 (either sign),
tune 0.005 to 0.05, damping 0.0005 to 0.005 per turn, equilibrium -0.5 to 0.5
and white phase noise of 0.0001 to 0.0005, quantised to the 16-bit phase word.
The command is ``python3 model/fit_float.py --windows 10000`` (seed 1), and
seeds 2 to 4 move no figure by more than 10%. Windows with a record flag set
(377 of 10,000) are left out. Four in five of them have a tune below 0.01 and
none above 0.024, and the floating-point fit of the same data fails as well,
with no oscillation or a damping above 0.03 per turn. The absolute errors are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Quantity
     - Unit
     - Fixed against float, median
     - Fixed against float, 95%
     - Float against truth, median
     - Fixed against truth, median
   * - Offset
     - LSB 2^-12
     - 0.61
     - 3.0
     - 0.16
     - 0.66
   * - Tune
     - revolution
     - 5.0e-6
     - 4.9e-5
     - 3.5e-5
     - 3.6e-5
   * - Damping
     - per turn
     - 3.5e-5
     - 6.8e-4
     - 2.0e-3
     - 2.0e-3

The fixed-point fit follows the floating-point RLS closely, and the error
against the generated truth is that of the method. Phase noise biases the AR(2)
coefficients toward less oscillation, which raises the damping estimate by
about 0.002 per turn at these noise levels and is the main limit on damping.

11. Timing and size
===================

Every register-to-register path must fit 8.005 ns at the slow corner (1.08 V,
125 C) with about 1 ns left for wires, uncertainty and OCV. The SRAM read data
is used only after the wrapper's capture register, the multiplier operands
come from registers, and the reciprocal, the square root and the CORDIC
resolve one bit or one iteration per cycle. The delays below were measured on
a quick synthesis (Yosys ``synth``, ``abc -D 8005`` with the slow Liberty)
followed by OpenROAD ``repair_design`` with a fanout limit of 16, an ideal
clock and no wire parasitics, so they are estimates. The stages measured
alone are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Stage
     - Path (ns)
     - Logic
   * - Multiplier, partial products from the operand pins
     - 6.79
     - Two 24x9 products
   * - Multiplier, sum of the partial products
     - 6.64
     - 42-bit add (5.5 with a prefix adder)
   * - Reciprocal stage
     - 4.84
     - 17-bit subtract and select
   * - Square-root stage
     - 7.12
     - 28-bit subtract and select
   * - CORDIC stage
     - 7.02
     - One-hot shift select, 27-bit add

In the whole engine the result depends on how the adders are mapped, as the
following table shows. With the default ripple mapping the 44-bit and 51-bit
sums after the multipliers miss the period, while a parallel-prefix mapping
(``techmap -map +/techmap.v -map +/choices/kogge-stone.v`` before
``synth -run fine:``) meets it on every endpoint. The flow's synthesis must
therefore map wide adders to a prefix structure. Even then ten register groups
keep less than the intended 1 ns of slack, because the mapper trades the
prefix structure back for area once the target is met. The worst are the
discriminant ``disc_full`` (7.7 ns), the in-engine partial products (7.3 ns),
the operand registers (7.2 ns) and the new coefficients (7.1 ns).

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 30

   * - Adder mapping
     - Worst slack (ns)
     - Failing endpoints
     - Cells
     - Worst endpoints
   * - Default (ripple)
     - -1.00
     - 250
     - 51,488
     - ``s``, ``disc_full`` (-0.99), ``g1_sum`` (-0.80)
   * - Kogge-Stone
     - +0.04
     - 0
     - 54,573
     - ``disc_full``, ``g_multiplier`` (+0.52), ``mul_a`` (+0.58)

The cell counts are for ``CONTEXTS = 48`` and include 6,945 flip-flops and the
five state memories. The five multipliers take about 14,100 cells, the CORDIC
5,400, the reciprocal 2,300 and the square root 1,400. The count does not
depend on ``CONTEXTS`` beyond the frame decode, because the schedule has one
lane per frame and not per context.

12. Verification
================

The unit test (``make unit-fit``) plays the phase buffer (the kit's two-port
SRAM model behind ``ipm_sram_2p256x32``), the context table and the result FIFO
around ``fit_engine`` at ``CONTEXTS = 48`` with a window of 20 turns, and
compares every record word with ``model/fit.py``. It covers context 0 on slot
329 and context 47 on slot 0 (both bank choices at the ends of the turn), a
context with one phase in five invalid, overlapping windows, a dropped record,
the reuse of a context after RELEASE, and a window length raised to 24 turns
and then cut to 16 while two windows run, one of them already past 16 phases.
Three further contexts saturate in the update and never in the close, so
their record's saturation bit comes from the update alone. One overflows a
coefficient sum, one saturates the prediction error, and one trips the step
and sum checks of both ``P`` and ``theta`` and the exponent limit.
It checks the legality of every table command, the count at CLOSE against the
window in force, the made and due counts, and that the phase buffer is never
read and written at one address in one cycle. It runs on Verilator and on
Icarus. It does not cover a reset in mid-traffic, a ``CONTEXTS`` value other
than 48 or a window of 512 turns, which are left to the block testbench.
