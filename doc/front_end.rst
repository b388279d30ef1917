=========
Front end
=========

.. sectnum::

Design
======

The front end turns each bunch slot's eight samples into a charge and a phase,
decides the injection veto for the slot, and hands the phase of every fitted
slot to the phase buffer. It consists of six units, each in its own module.

The units are listed below in data-flow order.

===================== ============= ==================================================
Unit                  Clock         Function
===================== ============= ==================================================
timebase              bclk          Slot counter set by ``turn_marker``, turn count,
                                    phase-buffer write slot
sample_input          adc_clk, bclk Port registers, 8-entry mesochronous FIFO,
                                    slot index from ``sample_marker``
slot_estimator        bclk          Charge and derivative projections, slot buffer
phase_divider         bclk          Pipelined signed division, one result per cycle
injection_detector    bclk          Fill pattern, veto, new bunches, allocation,
                                    fill-pattern access, phase-buffer write
context_table         bclk          Per-context ownership and progress in flip-flops
===================== ============= ==================================================

Every bclk unit after the sample FIFO works on the slot counter's timeline and
not on the FIFO's output timing. The estimator writes each estimate into a
small buffer tagged with its slot, and the detector reads that buffer at a
fixed count from the slot counter. The veto and the phase-buffer write are
therefore at a constant offset from ``turn_marker``, whatever the crossing
does.

Slot timeline
=============

Edge E\ :sub:`n` is a rising edge of bclk. ``turn_marker`` is registered at the
south edge. When it is sampled high at E\ :sub:`n`, E\ :sub:`n` is the
crossing of slot 0 and the slot counter reads 1 after E\ :sub:`n+1`. Without a
marker the counter wraps from 329 to 0 by itself. After E\ :sub:`s` the counter
reads ``s``, which makes E\ :sub:`s` the crossing of slot ``s``.

The sample word of slot ``s`` (``sample_marker`` high on slot 0) must be
loaded into the sample-bus input register by an adc_clk edge in the interval
(E\ :sub:`s`, E\ :sub:`s+1`], at any phase. This is the one timing rule
between the two clocks.

Pipeline of one slot
--------------------

The table gives the bclk edge at which each register of slot ``s`` is loaded.
Where the FIFO crossing resolves late, the two entries of a row differ by one
edge.

============================================ ===================== ===============
Register                                     Unit                  Edge
============================================ ===================== ===============
Sample-bus input register                    sample_input          adc_clk edge in
                                                                   (E\ :sub:`s`,
                                                                   E\ :sub:`s+1`]
FIFO entry and write pointer                 sample_input          next adc_clk
                                                                   edge
FIFO read register (``fifo_data``)           sample_input          E\ :sub:`s+4` or
                                                                   E\ :sub:`s+5`
Weighted pairs (stage 1)                     slot_estimator        E\ :sub:`s+5` or
                                                                   E\ :sub:`s+6`
Slot buffer entry (stage 2)                  slot_estimator        E\ :sub:`s+6` or
                                                                   E\ :sub:`s+7`
Fill-pattern read address (port B)           injection_detector    E\ :sub:`s+5`
Fill-pattern read data, wrapper register     ipm_sram_2p512x32     E\ :sub:`s+7`
Slot buffer lookup, decision registers       injection_detector    E\ :sub:`s+8`
Write-back (port A), release register        injection_detector    E\ :sub:`s+9`
``injection_veto`` output register           injection_detector    E\ :sub:`s+10`
Divider operands                             phase_divider         E\ :sub:`s+8`
Phase result                                 phase_divider         E\ :sub:`s+25`
Phase-buffer write port (``pb_write_*``)     injection_detector    E\ :sub:`s+26`
============================================ ===================== ===============

The latest path fixes the decision edge. The input register is loaded at
E\ :sub:`s+1` at the latest and the FIFO entry one adc_clk period later. The
first synchronizer stage can miss the write pointer at E\ :sub:`s+2` and take
it at E\ :sub:`s+3`, the second stage then holds it after E\ :sub:`s+4`, and
the read register is loaded at E\ :sub:`s+5`. Two estimator stages bring the
estimate to the buffer at E\ :sub:`s+7`, and the lookup in the following cycle
meets the fill word, which the wrapper captures at E\ :sub:`s+7` and which is
used only in the cycle after that capture. The decision is therefore
registered at E\ :sub:`s+8`, with no spare cycle in the latest case. One
release register and the output register at the south edge follow, so the
veto of slot ``s`` is driven at E\ :sub:`s+10`. Counted from the input
register's adc_clk edge, the veto latency is at least 9 and less than 10 bclk
periods, and it is the same in every turn and after every reset.

That latest case holds only if the first stage takes a write pointer launched
at E\ :sub:`s+2` at E\ :sub:`s+3`. Both edges of the window in *Interface*,
section 2.1 are taken at registers, so the pointer's register can be clocked
after the sample-bus input register and the first stage before the
``turn_marker`` register, each by up to its domain's skew limit of 0.6 ns
(*Specification*, section 2.3). A max-delay bound carries no clock
uncertainty, so the 3% setup uncertainty of bclk is kept as the margin. The
bound on the path from the pointer's clock pin to the first stage is derived
below.

=================================================== ============
Term                                                Time (ns)
=================================================== ============
bclk period                                         8.005
adc_clk skew, pointer after the input register      -0.600
bclk skew, first stage before ``turn_marker``       -0.600
Margin, setup uncertainty of bclk                   -0.241
Bound (``set_max_delay -ignore_clock_latency``)     6.564
Setup of the first stage, slow corner               about -0.34
Left for clock to output and wire                   about 6.2
=================================================== ============

The constraints round the bound down to 6.56 ns, and the timer deducts the
first stage's setup from it at the path's own slews. The kit's slow table for
``sg13g2_sdfrbpq_1`` gives 0.32 ns rising and 0.34 ns falling at its sharpest
slews, and more at slower data. The FIFO entries are read two bclk cycles
after their pointer reaches the first stage, and the entry read mux takes the
same bound, which leaves it one period spare.

The phase-buffer write offset is W = 26, the decision edge plus the 18
registers of the divider. ``pb_slot`` and ``pb_turn`` from timebase name the
slot whose phase is at the write port in the current cycle, which is
(slot counter minus 26) modulo 330 together with its turn modulo 4.

Arithmetic
==========

The estimator forms two projections of the eight samples of a slot, as in
"Compressed Estimation ... with Punctured Sampling", section II. Each
coefficient is -2, -1, 0, +1 or +2, so a product is a shift and a sign, and a
coefficient of 0 skips the sample. Coefficient ``k`` of a template register is
held in bits 3k+2 to 3k as a 3-bit two's complement value.

The codes of a template coefficient are decoded as follows.

====== ====== ==========================================
Code   Weight Note
====== ====== ==========================================
000    0      sample skipped
001    +1
010    +2
011    0      +3 is outside the set and skips the sample
100    0      -4 is outside the set and skips the sample
101    0      -3 is outside the set and skips the sample
110    -2
111    -1
====== ====== ==========================================

Sample ``k`` is ``sample_data[10k+9:10k]`` in two's complement. The charge sum
is Q = sum of q\ :sub:`k` x\ :sub:`k` over the charge template
(``cfg_template_q``) and the derivative sum is D = sum of d\ :sub:`k`
x\ :sub:`k` over the derivative template (``cfg_template_d``). Both lie in
-8192 to +8176 and are held as 15-bit two's complement values without
rounding or wrap. The templates are sampled by the first estimator stage, in
the same cycle as the sample word.

The phase is

  phase = saturate16((D x 4096) / Q)

with the quotient truncated toward zero. A quotient of magnitude 32768 or more
gives +32767 for D of zero or more and -32768 for negative D. When Q is zero
or negative the phase is 0. The divider computes the magnitude quotient by
restoring division, one quotient bit per register stage. Its first stage finds
saturation directly, because the quotient reaches 2\ :sup:`15` exactly when
\|D\| divided by 8, rounded down, is at least Q.

The charge passed to the detector and the phase buffer is Q clipped to
0..16383. With eight 10-bit samples it never exceeds 8176, so only the lower
clip takes effect.

The reference model (``model/frontend.py``) holds the same arithmetic in the
functions ``estimate``, ``divide_phase`` and ``clip_charge``.

Injection detector
==================

Port B of the fill-pattern memory reads slot ``s`` every pass, and the
detector decides in the cycle before E\ :sub:`s+8` from the fill word, the
slot buffer and the context table. The fill word has host fields (reference
charge, fit enable, armed) and detector fields (context valid, context number,
veto turns left).

Veto and new bunches
--------------------

An estimate is present when the slot buffer entry of ``s`` is valid and
carries the tag ``s``. It is measured when it is present and its
``sample_valid`` was high. Each lookup consumes its entry, so an estimate is
never used twice.

The configuration in force for a slot is the one seen at its decision edge,
so the last eight slots of a turn are decided with the configuration loaded
for the next turn. The rules for one pass are given below. ``cfg_enable`` low forces every
outcome in the table to false, but the veto turns left still count down.

================ =====================================================================
Outcome          Condition
================ =====================================================================
late             no estimate is present
new bunch        armed, measured, charge > reference + ``cfg_threshold``, veto turns
                 left is 0, and the trigger gate is open
veto             late, or veto turns left is not 0, or a new bunch with
                 ``cfg_veto_turns`` not 0
================ =====================================================================

After a new bunch the veto turns left become ``cfg_veto_turns`` - 1 (0 when
``cfg_veto_turns`` is 0), so the slot is vetoed in the turn of the detection
and the ``cfg_veto_turns`` - 1 turns after it. Otherwise the count falls by
one per pass until it reaches 0. A bunch whose charge stays above the
reference is detected again in the first pass with no veto turns left, which
restarts the veto and marks a re-injection. The host is expected to raise the
reference within ``cfg_veto_turns`` turns.

A late decision asserts the veto for that slot and pulses
``decision_late_pulse``. From release 1.2 a flip-flop beside the release
stage carries the late outcome alone, so that CTRL.VETO_MASK can drop the
veto of new bunches and running veto turns and keep that of late decisions,
and CTRL.VETO_FORCE sets the output register's input high once the sweep has
ended (*Interface*, section 5.6). Neither bit changes the table above or the
veto turns left written back to the fill pattern. It follows a missing or unaligned sample stream and can
follow a sample word that arrives outside its interval. A present estimate with
``sample_valid`` low is neither late nor a new bunch.

Trigger gate
------------

With ``cfg_trigger_gate`` low the gate is always open. With it high a new
bunch is accepted only in the 330 cycles after an ``injection_trigger``
pulse. ``injection_trigger`` is registered at the south edge, and a decision
registered at E\ :sub:`d` sees the gate open when that register was loaded
high at one of the edges E\ :sub:`d-331` to E\ :sub:`d-2`. For slot ``s``
these are E\ :sub:`s-323` to E\ :sub:`s+6`.

Status pulses
-------------

The front end reports these one-cycle pulses to the register block, which
keeps the sticky bits and counters.

============================= ================== ======================================
Pulse                         Edge               Meaning
============================= ================== ======================================
``injection_pulse``           E\ :sub:`s+8`      new bunch in slot ``s``
``decision_late_pulse``       E\ :sub:`s+8`      late decision for slot ``s``
``slot_estimated_pulse``      E\ :sub:`s+8`      measured estimate for slot ``s``
``alloc_fail_pulse``          E\ :sub:`s+9`      new bunch needed a context and none
                                                 was free
``turn_early_pulse``          after the marker   ``turn_marker`` at a count other than 0
``turn_missing_pulse``        at count 0         no ``turn_marker`` at the crossing of
                                                 slot 0
``sample_marker_error_pulse`` after the read     ``sample_marker`` early, late or
                                                 missing
``sample_gap_pulse``          after the read     FIFO found empty after it started
============================= ================== ======================================

The turn pulses are given only after the first ``turn_marker`` following a
bclk reset, and the marker error only after the first ``sample_marker``.

Contexts
========

Each context has a state, a slot, a first bank, a count of consumed phases and
a re-injection flag, all in flip-flops. ``CONTEXTS`` (32 to 54, 32 in the block)
sets how many exist. A context number at or above ``CONTEXTS`` reads as free.

State changes
-------------

The table lists every change of a context's state and who makes it.

=========== ============ ============================================= ==============
From        To           Event                                         Edge
=========== ============ ============================================= ==============
FREE        WAIT_FIRST   new bunch in a slot with fit enable and
                         ``cfg_fit_enable``, slot owns no context      E\ :sub:`s+9`
WAIT_FIRST  PRIMED       first phase-buffer write of its slot,
                         first bank = that write's turn modulo 4       E\ :sub:`s+27`
PRIMED      FITTING      fit engine START, count = 1                   command
FITTING     FITTING      fit engine ADVANCE, count + 1                 command
FITTING     CLOSING      fit engine CLOSE                              command
CLOSING     FREE         fit engine RELEASE                            command
=========== ============ ============================================= ==============

A fit engine command in any other state is ignored. A command takes effect at
the edge that ends the cycle in which ``ctx_cmd_valid`` is high. The detector
gives the lowest free context. The allocation index is a register that
excludes the context being allocated in the same cycle, so new bunches in
neighbouring slots get different contexts. A context freed at E\ :sub:`n`
is allocated at E\ :sub:`n+2` at the earliest, so to a new bunch in slot
``n - 7`` or later. Context ``c`` is freed at E\ :sub:`6c+136` (modulo 330),
and slot ``6c + 129`` is the first that can take it.

Ownership and release
---------------------

A slot owns a context when its fill word has the context valid bit set, the
context is not FREE, and the context's slot is the slot being passed. In
every pass that finds the context valid bit set without ownership, the
detector clears the field in its write-back. A new bunch in a slot that owns
a context sets the re-injection flag and keeps the running window. No second
context is allocated for it.

Phase-buffer write
------------------

The phase of slot ``s`` is written at E\ :sub:`s+26` when the slot owned its
context at the decision and still owns it at the write, with the context in
WAIT_FIRST, PRIMED or FITTING. The address is {turn modulo 4, context}. In the
turn of the allocation the fill word held no context, so the first phase of a
window is that of the following turn.

The phase-buffer word is built as follows.

====== ===================================================================
Bits   Content
====== ===================================================================
15:0   phase, or 0 when the estimate is not measured
29:16  charge clipped to 0..16383, or 0 when the estimate is not measured
30     measured
31     0
====== ===================================================================

Sample input
============

The input registers load ``sample_data``, ``sample_valid`` and
``sample_marker`` on every adc_clk edge. The next edge writes them into one of
eight FIFO entries and advances the 3-bit Gray write pointer, which reaches
bclk through a two-flop synchronizer (``ipm_sync``). The read side reads one
word in every cycle in which the synchronized pointer differs from its own.
Each word therefore leaves within four or five bclk cycles of its slot edge,
and once the lag is five it stays five.

The writer has no full check, because both clocks run at one rate and every
word is read within four cycles of its write. At most four entries then hold
unread words. Eight entries are used, not four, because a reader at a lag of
five with the adc_clk edge just after the bclk edge would otherwise read an
entry in the same cycle that the writer overwrites it. With eight, an entry is
rewritten at least three cycles after its read.

Slot index and markers
----------------------

The read side numbers the words it reads. The table gives the outcome of each
word.

=============================== ================================== ==============
Word read                       Slot index                         Marker error
=============================== ================================== ==============
marker, expected index 0        0                                  no
marker, expected index not 0    0 (re-aligned)                     yes
no marker, expected index 0     0 (numbering kept)                 yes
no marker, other index          previous + 1                       no
any word before the first       none, ``fifo_valid`` stays low     no
marker after a reset
=============================== ================================== ==============

A marker that comes early or late thus gives one error when it arrives and,
for a late marker, one more at the expected slot 0 before it. ``sample_valid``
travels with its word and reaches the phase-buffer word as the measured bit.

A cycle in which the started read side finds the FIFO empty pulses
``sample_gap_pulse``. One such gap is expected when the crossing moves from
the early to the late resolution, and it does not move the veto. Repeated
gaps mean that adc_clk does not run at the bclk rate.

Resets of the FIFO
------------------

The FIFO is reset as a unit. The bclk reset reaches the write side and the
adc_clk reset reaches the read side through ``ipm_sync``, and the side that
sees the other's reset flushes.

============== ============================================================
Reset          Outcome
============== ============================================================
bclk alone     read side clears at once, write side holds its pointer at 0
               within three adc_clk edges and resumes three edges after the
               release, words are numbered again from the next marker
adc_clk alone  write side clears at once, read side clears within three bclk
               cycles and drops alignment, words resume with the next marker
============== ============================================================

The reset of either side must last at least 8 cycles of its own clock, which
covers the other side's synchronizer and flush. While the sample stream is
not aligned every decision is late, so the veto is asserted for those slots
if ``cfg_enable`` is set.

Fill-pattern access
===================

An AXI read or write of slot ``s`` (``fill_req_valid``, held until
``fill_rsp_pulse``) is served in the detector's own pass of slot ``s``. The
request is taken in the cycle after the port-B read of ``s`` is issued, and
only one request is in progress at a time. Its response pulses at
E\ :sub:`s+9` of that pass.

The outcomes of an access are listed below.

================== ===========================================================
Access             Outcome
================== ===========================================================
read               ``fill_rsp_rdata`` is the whole word that port B read in the
                   pass, before the pass changed it
write              bits 15:0 selected by ``fill_req_wstrb`` are merged into the
                   pass's write-back on port A, and ``fill_rsp_rdata`` holds the
                   word as read
request during the the access waits for the next pass of ``s``, one turn later
pass of its slot
request during     the access is not taken until the sweep has ended
the sweep
================== ===========================================================

A write takes effect from the next pass of its slot. The pass that serves it
still decides with the old host fields. Once the passes run, an access waits
at most 334 cycles from its request to its response. After a response a new request is taken only when
``fill_req_valid`` has been low for at least one cycle. Port A is written only
by the write-back and the sweep, and port A and port B never hold one address
in one cycle, because the write-back trails the read by four slots.

A reload of all 330 words in ascending slot order takes one turn per word.
Faster orders and the master timing they need are given in *Interface*,
section 5.1.

Sweep after reset
=================

After every bclk reset the detector writes 0 to every fill-pattern word, one
slot per cycle, for 330 cycles. During the sweep ``sweep_busy`` is high, the
veto is low, and no fill access is taken. The first pass, that of slot 0, starts
after the sweep and after the first ``turn_marker``, so no slot is decided with slot
numbers that the sample stream does not share. Every host field is 0 after
the sweep, so no slot is armed until the host writes it.

Verification
============

The unit tests (``make unit-frontend``) compare the RTL with the reference
model. The estimator and divider run on 2000 random words and templates. The
timebase sees an early and a missing ``turn_marker``. The sample FIFO runs at
eight adc_clk phases, under a slow phase drift, through a reset of either side
alone and with a missing and an early ``sample_marker``. The whole chain runs
over 12 turns at five adc_clk phases with new bunches, re-injections,
allocation failures, fit engine commands on one context, an early
``sample_marker`` that makes the rest of a turn late, and fill-pattern reads
while slots are under veto. A second vector set repeats the chain with the
trigger gate. Every FIFO and chain run is repeated with a synchronizer model
that takes a late-changing bit one edge late at random, and the veto and the
phase-buffer writes must not change. The top-level testbench remains the
reference for sign-off.
