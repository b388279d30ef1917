.. ============================================================================
.. resets.rst : reset behaviour and minimum lengths by domain
.. ============================================================================

==========================================
Veneer-IPM Injection Phase Monitor: Resets
==========================================

1. Reset structure
==================

Each clock domain has its own active-low reset port, and each port has a
reset synchronizer (``ipm_reset_sync``) on its own root clock. The bclk
synchronizer has five flip-flops and the others two. The synchronizers differ
by domain as listed below.

============== ========== ================== ================== ==================
Port           Clock      Assertion          Release            Internal reset
============== ========== ================== ================== ==================
``bclk_rst_n`` bclk       fifth bclk edge    fifth bclk edge    ``bclk_rst_sync_n``
``aclk_rst_n`` aclk       second aclk edge   second aclk edge   ``aclk_rst_sync_n``
``adc_rst_n``  adc_clk    immediate          second adc_clk     ``adc_rst_sync_n``
                                             edge
``dclk_rst_n`` dclk       immediate          second dclk edge   ``dclk_rst_sync_n``
============== ========== ================== ================== ==================

The bclk and aclk resets are asserted as well as released on their own clock
edges, and the two flip-flops of these synchronizers carry no reset. aclk and
bclk logic exchange signals over ordinary timed paths without synchronizers,
so an asynchronous assertion could clear the request, address and data
flip-flops of one side at slightly different times while the other side
captures them. With synchronous assertion every crossing signal changes only
right after a clock edge and is covered by timing analysis. Because these two
synchronizers have no reset, the internal reset is unknown at power-up until
the port has been held low for five bclk edges or two aclk edges of a running
clock.

The bclk synchronizer also gives an early reset from its second flip-flop.
The AXI ready outputs are aclk registers, and aclk runs at half the bclk
rate, so the early reset closes the AXI port at least one aclk cycle before
the bclk logic behind it enters reset at the fifth edge, and keeps it closed
until one aclk cycle after the release.

The adc_clk and dclk resets assert at once and release on their own clock.
Their domains meet the others only through the two FIFOs, whose crossings are
synchronized.

Each FIFO is reset as a unit. The reset of either side reaches the other side
through a two-flop synchronizer, and that side then empties its half and drops
its valid and ready. The one exception is the read side of the result FIFO,
which a bclk reset clears at once and releases through its own synchronizer.
The readout behind it is reset by ``dclk_rst_n`` alone. No port accepts a
transfer while the logic behind it is in reset.

2. Reset of one domain alone
============================

2.1 bclk
--------

A bclk reset clears every bclk register. The slot counter restarts from 0
and is aligned again by the next ``turn_marker``, every context is freed, the
fit engine stops, and the counters, slot statistics and STATUS bits 7:1 are
cleared. The
configuration shadow returns to its reset values, with ENABLE, TRIGGER_GATE
and FIT_ENABLE low, and takes the aclk registers at the first count of 0 that
the slot counter reaches by wrapping, up to a turn after the first
``turn_marker``. Until then ENABLE is low in bclk, so the detector detects
nothing and vetoes no slot, late slots included, and VETO_FORCE acts as
*Interface*, section 5.6 states.

``injection_veto`` is low from the fifth bclk edge after ``bclk_rst_n`` is
sampled low, during the reset, and during the sweep that follows
it. The sweep starts at release and writes zero to all 330 fill-pattern
words, one per cycle, so it lasts 330 bclk cycles. The detector's passes, and
with them the veto and fill-pattern accesses, start after the sweep and the
first ``turn_marker``, so that no slot is decided on a count that the sample
stream does not share. From release 1.2 a CTRL.VETO_FORCE that is set raises
the veto at the first bclk edge after the sweep ends, without waiting for the
marker (*Interface*, section 5.6). The flip-flop that carries the late veto
beside the release stage is cleared with the other bclk registers, as is
LAST_INJECTION.

The AXI ready outputs are low during the reset and the sweep. The aclk
registers keep their values, and an accepted fill access is held and served
after the sweep, as *Interface*, section 5.2 states.

The read side of the sample FIFO is reset, and the write side in adc_clk sees
the reset through its synchronizer and empties its half. The write side of the
result FIFO is reset together with the read side, and no new word is offered
to the readout until both have left reset. The readout itself is not reset,
so a word on the stream stays there with ``readout_data`` and ``readout_last``
unchanged until ``readout_ready`` takes it. Words that were in the result FIFO
are lost, a record that the readout was sending is cut short without
``readout_last``, and the stream restarts at the first word of the next record
written.

2.2 aclk
--------

An aclk reset returns every AXI register to its reset value (*Interface*,
section 3.1) and ends any AXI transaction in progress without a response.
``s_axi_bvalid`` and ``s_axi_rvalid`` are cleared by ``aclk_rst_n`` itself,
so they are low from the aclk edge after the first one that samples the port
low, one edge ahead of the internal reset.
A fill-pattern request that the detector has not yet taken is withdrawn. One
that the detector has taken is completed in bclk, and its response is not
given. The bclk shadow keeps its contents until the next slot 0, when it
takes the reset values of the registers. The counters, LAST_INJECTION and
STATUS bits 7:1 are bclk registers and are not cleared. CTRL.VETO_FORCE and
CTRL.VETO_MASK act on the veto without the shadow, so their clearing reaches
``injection_veto`` at the bclk edge after the aclk reset asserts.

2.3 adc_clk
-----------

An adc_clk reset clears the valid and marker port registers and the write
side of the sample FIFO at once. The read side in bclk sees the reset through its
synchronizer, empties its half and loses its slot alignment. No slot is
estimated from then until the first ``sample_marker`` after release. With
ENABLE set, every slot in that interval reaches its decision edge without an
estimate, so DECISION_LATE is set and the veto is asserted for those slots,
with CTRL.VETO_MASK set as well.
This interval lasts at most the reset, the release synchronizer and one turn.

2.4 dclk
--------

A dclk reset clears the readout and the read side of the result FIFO at once,
so ``readout_valid`` falls. The write side in bclk sees the reset through its
synchronizer and empties its half, and it stays in reset until the read side
has left its own. Words in the FIFO are lost, and a record that the readout
was sending is cut short without ``readout_last``.

The write side restarts on record boundaries. After its reset it accepts a
word only if the word is the first of a record and four words are free, so
the rest of a record that the fit engine was writing is discarded. A record
is committed to the read side only when its fourth word is written, so the
readout always restarts at a first word and ``readout_last`` stays on every
fourth word after a reset. Records offered while the write side is in reset
are dropped whole and counted in CNT_DROPPED. Note that a record whose first
word was accepted before the reset is counted in CNT_RECORDS, although it
does not come out.

3. Minimum lengths
==================

3.1 Derivation
--------------

A reset must last long enough for every clock, pipeline, handshake and FIFO
flush that it has to clear. The figures below rest on these rules:

* A level that crosses a two-flop synchronizer is captured cleanly at the
  second edge of the receiving clock at the latest, since the first can be
  metastable, and it leaves the synchronizer one edge later.
* A FIFO side flushes at the edge after the synchronized reset appears, so a
  flush is complete within four cycles of the receiving clock.
* A port with synchronous assertion must be low for one more cycle of its own
  clock than its internal reset has to last, because the port is sampled. A
  port with immediate assertion needs no such cycle.
* Every bclk and aclk control register has a reset, so one edge in reset
  clears the pipelines of the own domain, and data registers without a reset
  are ignored once their valid bits are low.

The time that each internal reset must last is set by the slowest clock that
it has to reach.

====================== ================================================ ==============
Reset                  Slowest requirement                              Internal reset
====================== ================================================ ==============
``bclk_rst_n``         Sample FIFO write side in adc_clk. Two           32.02 ns
                       synchronizer edges, the output edge and the
                       flush edge make 4 adc_clk cycles, complete
                       before the read side leaves reset
``aclk_rst_n``         AXI registers, one aclk edge. bclk sees the      16.01 ns
                       withdrawn fill request at its next edge, inside
                       the same aclk cycle
``adc_rst_n``          Sample FIFO read side in bclk, 4 bclk cycles,    32.02 ns
                       complete before the write side leaves reset
``dclk_rst_n``         Result FIFO write side in bclk. Two              24.02 ns
                       synchronizer edges and the output edge make
                       3 bclk cycles, and the flush is immediate
====================== ================================================ ==============

The result FIFO read side is reset at once by the bclk internal reset, so
dclk sets no requirement on ``bclk_rst_n``. The AXI ready outputs are gated by
the bclk internal reset over a timed path, which needs no extra cycle.

3.2 Minimum port lengths
------------------------

The minimum length of each reset port, in cycles of every clock it must
clear, is listed below. A reset of any length at or above these values leaves
the block in the state of section 2.

============== =========== ============ ============ ============ ============
Port           Length      bclk cycles  aclk cycles  adc_clk      dclk cycles
                                                     cycles
============== =========== ============ ============ ============ ============
``bclk_rst_n`` 64.04 ns    8            4            8            7
``aclk_rst_n`` 32.02 ns    4            2
``adc_rst_n``  64.04 ns    8                         8
``dclk_rst_n`` 30.00 ns    4                                      3
============== =========== ============ ============ ============ ============

Section 3.1 gives ``bclk_rst_n`` 4 bclk cycles internally plus one sampled
cycle, 5 bclk cycles in all. ``aclk_rst_n`` needs one aclk cycle plus one
sampled cycle, so 2 aclk cycles (32.02 ns). ``adc_rst_n`` asserts at once and
needs 32.02 ns, which is 4 adc_clk cycles. ``dclk_rst_n`` asserts at once and
needs 24.02 ns, which is 3 dclk cycles (30.00 ns). The sample FIFO asks for
8 cycles of its own clock on either side (*Front End*, section 6.2), which is
longer than the 5 and 4 cycles derived here, so ``bclk_rst_n`` and
``adc_rst_n`` take 8 cycles (64.04 ns). The other columns give each length in
cycles of the other clocks it reaches, rounded up.

Every clock that a reset reaches must run during the reset. Note that a bclk
reset given while adc_clk is stopped cannot empty the write side of the
sample FIFO, so ``adc_rst_n`` must then be asserted as well until adc_clk has
run for 8 cycles.

3.3 Recovery
------------

The time from the release of each port to the first transfer it allows is
listed below.

============== ===================================================================
Port           Recovery after release
============== ===================================================================
``bclk_rst_n`` 5 bclk cycles of the release synchronizer and 330 cycles of the sweep,
               after which AXI transfers are accepted. The detector's passes start
               with the first read of slot 0 after the sweep has ended and a
               ``turn_marker`` has been seen since the release, a marker during the
               sweep included. ENABLE takes effect at the first count of 0 that the
               slot counter reaches by wrapping, up to a turn after that first
               marker, and until then no slot is detected or vetoed other than by
               VETO_FORCE
``aclk_rst_n`` 2 aclk cycles of the release synchronizer, after which the slave
               answers a valid address with ready in the next cycle
``adc_rst_n``  2 adc_clk cycles, then the first words are written. Slots are estimated
               from the first ``sample_marker`` that reaches bclk
``dclk_rst_n`` 2 dclk cycles for the read side, one dclk cycle and 2 bclk cycles more for
               the write side, which then accepts the first word of the next record
============== ===================================================================

3.4 Resets together
-------------------

Any set of resets may be asserted together and released in any order. Each
FIFO restarts when both of its sides have left reset, and AXI transfers are
accepted when aclk and bclk logic are both out of reset and the sweep has
ended.

4. Test-mode bypass
===================

In ``test_mode`` each reset synchronizer passes its port straight to the
internal reset, and the result FIFO's write side takes ``bclk_rst_n``
directly. The tester then controls every internal reset from the ports, and
shifting scan data through the synchronizer flip-flops never resets a domain
in the middle of a pattern. The synchronizer flip-flops stay on their chains,
and no chain ends on the first stage of a synchronizer. The reset ports are
held high during shift.
