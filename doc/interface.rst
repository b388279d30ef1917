.. ============================================================================
.. interface.rst : ports, registers and record format
.. ============================================================================

=============================================
Veneer-IPM Injection Phase Monitor: Interface
=============================================

1. Ports
========

The block has the ports listed below. Budgets are the external input or
output delays of functional mode. The sample bus is timed against the clock
at its pin and every other interface against the mean arrival of its clock at
the port registers. Every minimum port delay is 0 ns.

======================= ==== ===== ========= ============================================= ==============
Port                    Dir  Width Clock     Function                                      Budget
======================= ==== ===== ========= ============================================= ==============
``bclk``                in   1               Bunch clock, 124.92 MHz
``aclk``                in   1               Register clock, bclk / 2, later than bclk
``adc_clk``             in   1               Sample clock forwarded by the front-end
``dclk``                in   1               Readout clock, 100 MHz
``scan_clk``            in   1               Scan shift clock, 25 MHz
``bclk_rst_n``          in   1     async     bclk domain reset, active low
``aclk_rst_n``          in   1     async     aclk domain reset, active low
``adc_rst_n``           in   1     async     adc_clk domain reset, active low
``dclk_rst_n``          in   1     async     dclk domain reset, active low
``sample_data[79:0]``   in   80    adc_clk   Sample ``k`` in bits ``10k+9:10k``,           in 3.2 ns (pin)
                                             two's complement, ``k`` = 0 to 7
``sample_valid``        in   1     adc_clk   Samples of this word are valid                in 3.2 ns (pin)
``sample_marker``       in   1     adc_clk   High on the word of slot 0                    in 3.2 ns (pin)
``turn_marker``         in   1     bclk      High at the crossing of slot 0                in 4.4 ns
``injection_trigger``   in   1     bclk      Injection announced, opens the trigger gate   in 4.4 ns
``injection_veto``      out  1     bclk      Veto for the slot 10 edges earlier            out 4.0 ns
``s_axi_awaddr[11:0]``  in   12    aclk      Write address, bytes                          in 7.2 ns
``s_axi_awvalid``       in   1     aclk      Write address valid                           in 7.2 ns
``s_axi_awready``       out  1     aclk      Write address accepted                        out 7.2 ns
``s_axi_wdata[31:0]``   in   32    aclk      Write data                                    in 7.2 ns
``s_axi_wstrb[3:0]``    in   4     aclk      Write byte strobes                            in 7.2 ns
``s_axi_wvalid``        in   1     aclk      Write data valid                              in 7.2 ns
``s_axi_wready``        out  1     aclk      Write data accepted                           out 7.2 ns
``s_axi_bresp[1:0]``    out  2     aclk      Write response, OKAY 0 or SLVERR 2            out 7.2 ns
``s_axi_bvalid``        out  1     aclk      Write response valid                          out 7.2 ns
``s_axi_bready``        in   1     aclk      Write response taken                          in 7.2 ns
``s_axi_araddr[11:0]``  in   12    aclk      Read address, bytes                           in 7.2 ns
``s_axi_arvalid``       in   1     aclk      Read address valid                            in 7.2 ns
``s_axi_arready``       out  1     aclk      Read address accepted                         out 7.2 ns
``s_axi_rdata[31:0]``   out  32    aclk      Read data                                     out 7.2 ns
``s_axi_rresp[1:0]``    out  2     aclk      Read response, OKAY 0 or SLVERR 2             out 7.2 ns
``s_axi_rvalid``        out  1     aclk      Read data valid                               out 7.2 ns
``s_axi_rready``        in   1     aclk      Read data taken                               in 7.2 ns
``readout_data[31:0]``  out  32    dclk      Record word                                   out 4.5 ns
``readout_valid``       out  1     dclk      Word valid                                    out 4.5 ns
``readout_last``        out  1     dclk      High on the fourth word of a record           out 4.5 ns
``readout_ready``       in   1     dclk      Serializer takes the word                     in 4.5 ns
``test_mode``           in   1     static    0 in func, 1 in shift
``scan_en``             in   1     static    0 in func, 1 in shift
``scan_in[7:0]``        in   8     scan_clk  Scan chain inputs                             in 10 ns (shift)
``scan_out[7:0]``       out  8     scan_clk  Scan chain outputs, low in the RTL            out 10 ns (shift)
======================= ==== ===== ========= ============================================= ==============

The top-level parameter ``CONTEXTS`` sets the number of fit contexts (default
32, legal 32 to 54) and can be read in the CONTEXTS register.

2. Transfers
============

2.1 Bunch timing
----------------

``turn_marker`` is registered at the south edge. If it is sampled high at
bclk edge ``E(n)``, that edge is the crossing of slot 0 and the slot counter
reads 1 after ``E(n+1)``. Edge ``E(s)`` below means the crossing of slot
``s``. The counter wraps from 329 to 0 by itself when no marker comes.

The word of slot ``s`` must be loaded into the sample-bus input register by an
adc_clk edge after ``E(s)`` and no later than ``E(s+1)``, at any phase, with
``sample_marker`` high on the word of slot 0. Both edges are taken at the
clock pins of those registers, ``E(s)`` at the ``turn_marker`` register and
the adc_clk edge at the sample-bus input register. ``injection_veto`` for slot
``s`` is driven by the output register at ``E(s+10)``.

A slot is an injection when the detector is enabled, the slot is armed, its
veto has run out, its samples are valid, the trigger gate is open and its
charge exceeds the reference charge by more than the threshold. The veto is
then high for the slot in that turn and in the next VETO_TURNS - 1 turns, and
is low for every turn when VETO_TURNS is 0. With TRIGGER_GATE set the gate is
open for 330 cycles after a registered ``injection_trigger`` and closed
otherwise, at the edges given in *Front End*, section 4.2 (Trigger gate). The
arithmetic of the charge and phase is given in *Front End*, section 3.

2.2 AXI4-Lite
-------------

The slave follows AXI4-Lite with 12-bit byte addresses and 32-bit data. It
takes a write only when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high
and then raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle.
It holds one write and one read at a time, and the two channels run
independently. A register access is answered in the second aclk cycle after
the handshake. A fill-pattern access is answered when the detector has served
it (section 5.1).

Write strobes apply by byte to the registers, and byte 3 of a register write
is ignored because no register has writable bits there. Writes to read-only
registers and to the context view return OKAY and change nothing. Unaligned
addresses, unmapped addresses, contexts at or above ``CONTEXTS`` and fill
slots at or above 330 return SLVERR, and a read with SLVERR returns zero.

2.3 Readout stream
------------------

The stream follows AXI-Stream rules. ``readout_data`` and ``readout_last``
are stable while ``readout_valid`` is high and ``readout_ready`` is low. A
record is four words in order, and ``readout_last`` is high on the fourth. A
record reaches the stream only when all four of its words are in the result
FIFO, so the stream never waits inside a record for the fit engine.

3. Registers
============

3.1 Map
-------

The register map is listed below. Addresses are byte addresses, and every
register is 32 bits wide with unused bits reading zero.

======== ================ ====== ============ ===================================================
Address  Name             Access Reset        Function
======== ================ ====== ============ ===================================================
0x000    ID               RO     0x4950_4D01  Block identifier
0x004    CTRL             RW     0x0000_0000  Enables and counter clear (section 3.2)
0x008    STATUS           RW1C   0x0000_0000  Live sweep flag and sticky errors (section 3.2)
0x00C    THRESHOLD        RW     0x0000_00C8  [13:0] charge above the reference that marks an
                                              injection, 200
0x010    VETO_TURNS       RW     0x0000_0010  [8:0] turns of veto from the injection turn, 16
0x014    WINDOW_TURNS     RW     0x0000_0200  [9:0] phases in a fit window, 512. A write below
                                              16 sets 16, and values above 512 act as 512
0x018    TEMPLATE_Q       RW     0x0000_9488  [23:0] charge template (section 3.2)
0x01C    TEMPLATE_D       RW     0x0000_A1B8  [23:0] derivative template (section 3.2)
0x020    FIT_CONFIG       RW     0x0000_0084  [7:0] fit settings, given in *Fit Engine*,
                                              section 9
0x024    CONTEXTS         RO     CONTEXTS     Number of fit contexts of this build
0x040    CNT_INJECTIONS   RO     0            Injections detected
0x044    CNT_ALLOC_FAIL   RO     0            Injections that found no free context
0x048    CNT_RECORDS      RO     0            Records written whole to the result FIFO
0x04C    CNT_DROPPED      RO     0            Records dropped because the FIFO had no room
0x050    CNT_UPDATES      RO     0            RLS updates made
0x054    CNT_DUE          RO     0            RLS updates due
0x058    SLOTS_LAST       RO     0            [8:0] slots estimated in the last whole turn
0x05C    SLOTS_MIN        RO     0x0000_01FF  [8:0] fewest slots estimated in a whole turn
0x060    ACTIVE           RO     0            [6:0] contexts that are not free
0x064    LAST_INJECTION   RO     0            Slot and charge of the last injection, from
                                              release 1.2 (section 3.5)
0x100    CONTEXT[c]       RO                  Context view, ``c`` = 0 to CONTEXTS - 1, at
                                              0x100 + 4c (section 3.4)
0x800    FILL[s]          RW                  Fill-pattern word, ``s`` = 0 to 329, at
                                              0x800 + 4s (section 3.3)
======== ================ ====== ============ ===================================================

Configuration registers live in aclk and keep their values through a bclk
reset. The counters, SLOTS_LAST, SLOTS_MIN, LAST_INJECTION and STATUS bits
7:1 are bclk registers read directly over a timed path. A bclk reset clears
them all, CTRL.CLEAR clears all but STATUS, and an aclk reset clears none. The counters are 32 bits and
wrap. The slot statistics count the estimates of slots 0 to 329 of one turn,
from the estimate of slot 0 at E\ :sub:`8` to the next. They start with the
first whole turn after a reset or a clear, and SLOTS_MIN reads 0x1FF until
then. A ``turn_marker`` that re-aligns the counter (section 5.5) ends the turn
in progress, which is not a whole turn and is not reported, and the turn that
it starts is counted from its own E\ :sub:`8`.

3.2 Fields
----------

CTRL and STATUS have the fields below.

========== ===== ================ ====== ======================================================
Register   Bit   Name             Access Function
========== ===== ================ ====== ======================================================
CTRL       0     ENABLE           RW     Detection, veto and late-decision checks run
CTRL       1     TRIGGER_GATE     RW     Detection only while the trigger gate is open
CTRL       2     FIT_ENABLE       RW     New contexts are allocated and fitted
CTRL       3     CLEAR            WO     Writing 1 clears every counter, the slot
                                         statistics and LAST_INJECTION. Reads 0
CTRL       4     VETO_FORCE       RW     ``injection_veto`` is high for every slot
                                         (section 5.6). From release 1.2
CTRL       5     VETO_MASK        RW     The veto of detected injections is not driven
                                         onto ``injection_veto`` (section 5.6). From
                                         release 1.2
STATUS     0     SWEEP_BUSY       RO     Fill-pattern sweep after a bclk reset is running
STATUS     1     DECISION_LATE    RW1C   A slot had no estimate at its decision edge
STATUS     2     ALLOC_FAIL       RW1C   An injection found no free context
STATUS     3     RECORD_DROPPED   RW1C   A record was dropped
STATUS     4     TURN_EARLY       RW1C   ``turn_marker`` came at a count other than 0
STATUS     5     TURN_MISSING     RW1C   The counter wrapped with no ``turn_marker``
STATUS     6     SAMPLE_MARKER    RW1C   ``sample_marker`` was high at a count other than 0,
                                         or low at 0
STATUS     7     SAMPLE_GAP       RW1C   The sample FIFO was empty in a cycle after its start
========== ===== ================ ====== ======================================================

A STATUS bit is cleared by writing 1 to it with ``s_axi_wstrb[0]`` high. A
STATUS write whose handshake is at bclk edge ``W`` clears at ``W+3`` and
``W+4``, as CTRL.CLEAR does (section 3.5). An event that sets the bit at
``W+4`` or later keeps it set, and one that sets it at ``W+3`` or earlier is
cleared. TURN_EARLY and
TURN_MISSING are raised only after the first ``turn_marker`` since reset.

Each template holds eight 3-bit two's-complement coefficients, coefficient
``k`` in bits ``3k+2:3k``, applied to sample ``k``. The values -2, -1, 0, 1
and 2 are used as they are, and -3 and -4 select no sample, as 0 does. The
reset values give the coefficients below.

=========== ==== ==== ==== ==== ==== ==== ==== ====
Template    k0   k1   k2   k3   k4   k5   k6   k7
=========== ==== ==== ==== ==== ==== ==== ==== ====
TEMPLATE_Q  0    1    2    2    1    1    0    0
TEMPLATE_D  0    -1   -2   0    2    1    0    0
=========== ==== ==== ==== ==== ==== ==== ==== ====

3.3 Fill-pattern word
---------------------

Each slot has one fill-pattern word with the fields below. The host writes
bits 15:0 only, under ``s_axi_wstrb[1:0]``, and the detector writes bits
31:16. A read returns the whole word.

====== ===================== ========= =================================================
Bits   Field                 Owner     Function
====== ===================== ========= =================================================
13:0   Reference charge      host      Unsigned, compared with the slot's charge
14     Fit enable            host      An injection in this slot may take a context
15     Armed                 host      Detection is enabled for this slot
16     Context valid         detector  The slot has a context
22:17  Context number        detector  Context of the slot while bit 16 is set
31:23  Veto turns left       detector  Turns of veto still to come after this one
====== ===================== ========= =================================================

Every word reads zero after the sweep that follows a bclk reset.

3.4 Context view
----------------

CONTEXT[c] shows context ``c`` with the fields below.

====== ============ ====================================================================
Bits   Field        Function
====== ============ ====================================================================
31:29  State        0 FREE, 1 WAIT_FIRST, 2 PRIMED, 3 FITTING, 4 CLOSING
28     Reinjected   The slot was injected again during the window
25:16  Count        Phases consumed in the window
8:0    Slot         Slot that owns the context
====== ============ ====================================================================

A context is allocated in WAIT_FIRST, becomes PRIMED when its first phase is
written, FITTING when its fit starts, CLOSING after the last phase of its
window, and FREE once its record is in the result FIFO or has been dropped.

3.5 Last injection
------------------

LAST_INJECTION holds the last injection that the detector found, with the
fields below. It is loaded at the edge that counts the injection in
CNT_INJECTIONS, ``E(s+9)`` for slot ``s``, so the two registers always
agree.

====== ============ ====================================================================
Bits   Field        Function
====== ============ ====================================================================
31     Valid        An injection has been found since the last bclk reset or CTRL.CLEAR
24:16  Slot         Slot of the injection
13:0   Charge       Charge of the injection in the scaling of the fill pattern's
                    reference charge (section 3.3), unsigned
====== ============ ====================================================================

All three fields are one bclk register and are read in one aclk read, so a
read never returns the slot of one injection with the charge of another. A
read whose handshake is sampled at bclk edge ``W`` takes its data at the aclk
edge that coincides with bclk edge ``W+2``. It returns every injection loaded
at ``W+1`` or earlier and none loaded at ``W+3`` or later. For one loaded at
``W+2`` the order is free: the timed netlist, whose hold checks keep the
capture ahead of the new value, returns the register as it stood after
``W+1``, and a simulation without delays in which aclk rises after bclk
returns the new value. CNT_INJECTIONS behaves the same way. A bclk reset and CTRL.CLEAR clear the register to zero,
and an aclk reset leaves it unchanged. A CTRL write with CLEAR whose
handshake is at ``W`` clears at bclk edges ``W+3`` and ``W+4``, as it does the
counters. An injection loaded at either edge is lost from LAST_INJECTION and
CNT_INJECTIONS alike, one loaded at ``W+2`` is cleared at ``W+3``, and one
loaded at ``W+5`` is kept. Every injection that CNT_INJECTIONS counts loads
the register, a re-injection and one that finds no free context included.

In release 1.1 the address 0x064 is unmapped and answers SLVERR. From release
1.2 a read returns OKAY with the register, and a write returns OKAY and
changes nothing, as for every read-only register.

4. Record format
================

Each record is four words, sent in the order below. Word 0 is the header.

====== ====== ==================== ==============================================================
Word   Bits   Field                Function
====== ====== ==================== ==============================================================
0      31:28  Tag                  0xA
0      27:22  Context              Context that made the record
0      21:13  Slot                 Slot of the fitted bunch
0      12:3   Updates              RLS updates made in the window
0      2      Reinjected           The slot was injected again during the window
0      1      Saturated            Saturation was seen in the fit arithmetic
0      0      Zero                 0
1      31:16  Offset               Injection phase offset (first phase minus equilibrium),
                                   signed, phase units
1      15:0   Equilibrium          Equilibrium phase, signed, phase units
2      31     No equilibrium       The fit has no equilibrium, offset is 0 and equilibrium is the
                                   first phase
2      30     No oscillation       The fit has no complex root, tune is 0
2      29     Out of range         The damping result was clipped
2      28:24  Zero                 0
2      23:0   Tune                 Synchrotron tune, unsigned fraction of a turn
3      31:16  Damping              Damping per turn, unsigned
3      15:0   First phase          First valid phase of the window, signed
====== ====== ==================== ==============================================================

The phase unit is 2^-12 of the derivative to charge ratio. The scaling of the
tune and damping is given in *Fit Engine*, section 6, and the accuracy of
every result in section 10.

5. Shared resources and special cases
=====================================

5.1 Fill-pattern access
-----------------------

An AXI read or write of slot ``s`` waits for the detector's own pass of slot
``s``. The request is taken at the edge after the read of slot ``s`` is
issued on port B (``E(s+6)``), so its data and write-back belong to one pass.
The read returns the word that the pass read, before its write-back. A write
is merged into the write-back of that pass at ``E(s+9)``, under its strobes on
bits 15:0 and the detector's fields on bits 31:16. Port A is written only by
the write-back and the sweep, and the write-back trails the read by four
slots, so the two ports never hold one address in one cycle. The pass that
serves a write still decides with the old host fields, and the write takes
effect from the next pass of the slot.

An access that reaches the detector after the read of its slot has been
issued, while that pass is between its read and its write-back, is served in
the next pass of the slot. The wait from the request reaching the detector to
its response is therefore at most 334 bclk cycles once the passes run,
whatever the veto traffic on port A, and the aclk handshake adds a few aclk
cycles. An access made before the first ``turn_marker`` after a bclk reset
waits for that marker, and its AXI channel takes no other transfer meanwhile.
A write waiting together with a read is sent to the detector first. Because
one access is in progress at a time, a reload of all 330 words in ascending
slot order takes one turn per word. An order that steps by 17 slots takes about 17 turns when
each write is valid at the first aclk edge after the handshake of the previous
response, and one that steps by 19 slots takes about 19 turns when the write
comes one aclk cycle later. With a shorter step a write can miss its slot and
wait a turn.

Passes start after the sweep and the first ``turn_marker`` that follow a bclk
reset, and then run in every turn, with ENABLE low and when later markers are
missing.

5.2 Access during a reset or the sweep
--------------------------------------

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while aclk
or bclk logic is in reset and while the sweep runs, so no AXI transfer of any
address is accepted then. Because no read is accepted during the sweep,
SWEEP_BUSY reads 1 only for a read accepted just before a bclk reset. The
outcomes for an access already accepted are listed below.

===================================== ==================================================================
Event                                 Outcome
===================================== ==================================================================
aclk reset, register access           The access is lost with no response. A register write takes
accepted                              effect only if its decode cycle ended before the reset
aclk reset, fill access waiting for   The request is withdrawn and no write takes effect
its slot
aclk reset, fill access taken by the  The detector finishes the pass. A write takes effect and no
detector                              response is given
bclk reset, fill access waiting or    Unless its response has already reached aclk, the request is held,
taken                                 served in the first pass of its slot after the sweep and the first
                                      ``turn_marker``, and answered then. A write is merged into the
                                      swept (zero) word
===================================== ==================================================================

5.3 Configuration changes in mid-turn
-------------------------------------

bclk logic uses a shadow of CTRL bits 2:0, THRESHOLD, VETO_TURNS,
WINDOW_TURNS, both templates and FIT_CONFIG. The shadow is loaded at the edge
after the slot counter reads 0, which is ``E(1)`` of each turn, so one turn
always runs with one configuration. A register reads back its new value at
once, and the new value reaches bclk logic at the next load. A write whose
register changes at the aclk edge that coincides with the load edge takes
effect one turn later.

Each stage uses the shadow at the edge at which it processes a slot. The
detector decides slot ``s`` at ``E(s+8)``, so a threshold, veto setting or
enable loaded at ``E(1)`` of turn ``t`` applies from slot 324 of turn ``t-1``
to slot 323 of turn ``t``. The estimator takes the templates at its first
stage, ``E(s+5)`` or ``E(s+6)`` depending on the adc_clk phase, so new
templates apply from slot 327 or 326 of turn ``t-1``. To change the templates and the threshold as one
set, write them within one turn, or clear ENABLE for the turn of the change.

After a bclk reset alone the shadow holds the reset values (ENABLE, TRIGGER_GATE
and FIT_ENABLE low) until its first load, which then takes the aclk registers
as they stand. The first load comes at the first count of 0 that the slot
counter reaches by wrapping, up to a turn after the first ``turn_marker``,
because the marker that re-aligns the count skips 0 (section 5.5). Until then
ENABLE is low in bclk, so the detector detects nothing and vetoes no slot,
late slots included, and VETO_FORCE acts as section 5.6 states.

5.4 Contexts
------------

The table below gives the outcome wherever contexts, slots and the result
FIFO meet.

========================================= ==================================================================
Case                                      Outcome
========================================= ==================================================================
Injection with fit enable and no context  The lowest free context is allocated to the slot
Injection and no free context             The slot gets no context, CNT_ALLOC_FAIL counts one and
                                          STATUS.ALLOC_FAIL is set. The veto runs as usual. The slot can
                                          take a context at its next injection
Injection in a slot that has a context    No second context is allocated. The running window goes on, and
(re-injection)                            the reinjected flag is set and reported in word 0 of its record
Window closes while its slot is           The record is made as for any close and carries the reinjected
re-injected                               flag if the re-injection came before word 0 was written. The
                                          context stays with the slot until it is FREE, and only a later
                                          injection can then allocate one
Result FIFO with fewer than four free     The record is dropped whole at its first word, CNT_DROPPED
words at a record's first word            counts one, STATUS.RECORD_DROPPED is set and the context is
                                          freed. A record that is accepted is completed unless a reset of
                                          the FIFO interrupts it
Readout back-pressure                     Words wait in the FIFO. Records leave whole and in order, and
                                          only the records that find no room are dropped
Context freed                             Only when its record is in the FIFO or has been dropped, so no
                                          context is given away with its fit or record unfinished
========================================= ==================================================================

Note that an injection is detected only when the slot's veto has run out, so
a re-injection is seen at the earliest VETO_TURNS turns after the injection
that started the window.

5.5 Markers and invalid samples
-------------------------------

The outcomes for irregular markers and invalid samples are listed below.

========================================= ==================================================================
Case                                      Outcome
========================================= ==================================================================
``turn_marker`` missing                   The counter wraps from 329 to 0 by itself and STATUS.TURN_MISSING
                                          is set. Operation goes on at the free-running count
``turn_marker`` early or late             The edge at which the marker is sampled becomes the crossing of
                                          slot 0, and STATUS.TURN_EARLY is set. A late marker also sets
                                          TURN_MISSING at the wrap before it. The re-aligned turn skips
                                          count 0, so the shadow is not loaded in it. Work under way keeps
                                          the old count, as described below the table
``sample_marker`` at a count other than   No slot is estimated before the first marker. A later marker
0, or missing at 0                        re-aligns the FIFO output and sets STATUS.SAMPLE_MARKER. A slot
                                          whose estimate is then not ready at its decision edge sets
                                          DECISION_LATE and has its veto asserted
``sample_valid`` low                      The slot is not counted as estimated and cannot be an injection.
                                          A running veto still counts down. A fitted slot writes its
                                          phase-buffer word with the sample-valid bit low, and the fit
                                          engine skips the updates that need it
Sample FIFO empty after its start         STATUS.SAMPLE_GAP is set. The slots whose words are missing have
                                          late decisions and an asserted veto while ENABLE is set
========================================= ==================================================================

The veto is asserted for a slot whose decision is late, which is the safe side
for the experiment. This holds with CTRL.VETO_MASK set as well.

A re-alignment leaves the slots already read with their passes. The detector
reads each slot four slots behind the count and writes its fill word back four
cycles later. A slot that the re-aligned count brings round while its pass is
still under way is not read again: it keeps the pass and decision of the old
count, and its veto in the new count is low. A slot that comes round after its
pass has ended is passed again, and slots that the count skips are not passed
in that turn. A host access waits for the next pass of its slot. A phase on
its way to the phase buffer is written under the turn of its decision, and is
dropped where the frame of the re-aligned count reads that entry in the same
cycle. The content of a record whose window runs across a re-alignment is
therefore not defined. Software that sees TURN_EARLY discards the records that
leave the block within WINDOW_TURNS + 7 turns after it. A re-alignment steps
the two-bit turn count, so a context allocated before it can start its window
up to three turns late, when its frame next reads its first bank. The period
adds those three turns to the about two turns from the detection to the first
phase, the window itself, and the at most two turns from window close to the
last record word.

5.6 Veto controls
-----------------

CTRL.VETO_FORCE and CTRL.VETO_MASK act on the veto output register directly,
and not through the configuration shadow of section 5.3, so that the
experiment can test its veto path at any time. The register that drives
``injection_veto`` takes the value below at every bclk edge, where the
detector's veto is that of section 2.1 and the late veto is that of a late
decision (section 5.5), both for the slot being released.

=========== ========== =========================================================
VETO_FORCE  VETO_MASK  ``injection_veto``
=========== ========== =========================================================
0           0          Detector's veto
0           1          Late veto only
1           either     1, once the bclk logic is out of reset and the sweep has
                       ended
=========== ========== =========================================================

The force acts whatever ENABLE, the fill pattern and the detector's state
are. While bclk logic is in reset and during the sweep that follows, the veto
stays low as *Resets*, section 2.1 states, and a force that is set then
raises it at the first bclk edge after STATUS.SWEEP_BUSY falls. It does not
wait for a ``turn_marker``.

The mask removes only the veto of detected injections and of their running
veto turns from the output. Detection, allocation, fitting, the counters and
STATUS go on as without it. A slot's veto turns left still count down once a
pass while the mask is set, and the slot is not detected again until its
count has run out, masked or not. When the mask is cleared, every slot whose
veto leaves at or after the edge given below is vetoed again while its count
runs, and a slot whose count ran out while the mask was set is not vetoed
again. A late decision asserts the veto with the mask set, so the veto is
still high for every late slot after an adc_clk reset or a sample gap.

Both bits take effect at a fixed edge. A write whose AXI handshake is sampled
at bclk edge ``W`` (an aclk edge) changes CTRL at ``W+2``, and the veto
register takes the new setting at ``W+3``. Since ``injection_veto`` for slot
``s`` is driven at ``E(s+10)``, the first slot with the new setting is the
one that crossed at ``W-7``, and every later slot has it. The figure of 3
bclk edges holds exactly, because every aclk edge is a bclk edge. A read of
CTRL whose handshake is at ``W+2`` or later returns the new value. A write to
CTRL sets every field of byte 0, so a write that only clears the counters
must repeat VETO_FORCE and VETO_MASK to keep them.

An aclk reset clears both bits at the edge at which the internal aclk reset
asserts, the second aclk edge after ``aclk_rst_n`` is sampled low (*Resets*,
section 1), and the veto register follows the detector from the next bclk
edge. A bclk reset leaves both bits set. A forced veto stays high until the
fifth bclk edge after ``bclk_rst_n`` is sampled low, when the veto register
is reset. An adc_clk or dclk reset does not touch the bits.
