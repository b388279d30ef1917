.. ============================================================================
.. design_review.rst : review findings, fixes and their tests
.. ============================================================================

=================================================
Veneer-IPM Injection Phase Monitor: Design Review
=================================================

1. Design review
================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are those of *Test Plan*.

==== ========================================= ========== ======================================== ============================
ID   Failing case                              Severity   Fix or reason                            Covered by
==== ========================================= ========== ======================================== ============================
R1   Context 0 on slot 329. Its phase reaches  high       Fit frames are counted from the slot at  Run slot_edges (context 0 on
     the phase buffer about 16 cycles into                the phase-buffer write port, delayed by  slot 329, last context on
     the next turn, after frame 0 has read, so            one cycle. Longest wait 649 cycles       slot 0). Assertion on the
     the update uses a word four turns old                                                         phase-buffer port addresses
R2   AXI write to slot 17 between the          high       Masks by field owner, and a fill access  Run fill_access (every cycle
     detector's read and write-back is                    is served inside the detector's own      of the window, full reload
     overwritten. A write in the cycle of the             pass of its slot. The two ports never    in mid-traffic). Assertion
     port-B read gives undefined read data                hold one address in one cycle            on the two port addresses
R3   One FIFO side reset alone. A dclk reset   high       Each FIFO is reset as a unit through a   Run resets (each reset alone
     resends 36 delivered words, an adc_clk               synchronizer into the other side. AXI    in mid-traffic, at minimum
     reset leaves three stale entries, AXI                is held off while aclk or bclk is in     length, in each cycle of a
     writes go on during a bclk reset                     reset. Minimum lengths cover the other   transfer, first-cycle
                                                          side's synchronizer and flush            access)
R4   Fill pattern not cleared by reset. The    high       A 330-cycle sweep clears the fill        Four-state reset simulation
     veto goes X at power-up, and after a                 pattern after every bclk reset, with the with X-filled macros. Run
     bclk reset slot 100 still names context              veto low and AXI held off. Context state resets (bclk reset with live
     9, which is then given to slot 200                   is written whole at allocation           contexts)
R5   Reset synchronizers on scan chains with   medium     In ``test_mode`` the reset wrapper       Scan shift simulation
     no bypass. A 0 shifted into the second               passes the port straight through         through every chain
     stage resets the bclk domain in mid-shift
R6   Veto latency not constant. Near the       medium     The veto is released at a fixed bclk     Run adc_phase (phase sweep
     synchronizer's sampling instant the                  count from the slot counter, 10 edges    through 0, slow drift, veto
     crossing takes three cycles instead of               after the crossing. A late decision sets latency constant and at most
     two, and the veto moves by one slot                  a sticky error and asserts the veto      11)
R7   The early SRAM clock does not remove      medium     One delay cell budgeted per driven macro Hold-cell area by corner and
     input hold. About 0.4 ns is still                    input, 555 pins, about 9,060 um2 (1.5%   mode after clock tree
     missing at slow and 0.17 ns at fast on               of cell area). Early offset stated per   synthesis and at every
     every driven macro input                             corner                                   sign-off run
R8   Scan port registers on four trees of      medium     Scan port registers kept on one arrival, ``signoff run`` in shift mode,
     different insertion delay may spread                 by balancing the trees in shift mode or  clock checks
     beyond the 0.8 ns window at 40 ns                    by a head and tail stage on one branch
R9   The ``cells`` limit of 62,000 would pass  not        None. The limit is the ceiling of the    Cell count at first
     a netlist of twice the planned size       accepted   size check, and synthesis settings alone synthesis, in the README and
                                                          move the count by about half. The size   the runs table. The first
                                                          is held by ``CONTEXTS`` and the size     synthesis gave 84,804 cells,
                                                          table of *Specification*, section 7.6    and 85,889 at 32 contexts
==== ========================================= ========== ======================================== ============================

Two points were raised without a failing case and were left to the design.
The window-close arithmetic takes 6 products a context, against about 24 that
the two-turn limit allows (*Specification*, section 7.4). The fast-corner hold
of the early SRAM clock is covered by the hold budget of *Specification*,
section 7.2.

2. Second review of the plan
============================

A second review of the plan found the cases below, each of which held for the
plan as it then stood.

==== ========================================= ========== ======================================== ============================
ID   Failing case                              Severity   Fix or reason                            Covered by
==== ========================================= ========== ======================================== ============================
S1   The slot count came from the FIFO         high       The slot counter is set by               Run adc_phase, with the veto
     output, so after one reset slot 0 left               ``turn_marker`` in bclk, and the veto is latency checked over the
     after two cycles and after the next after            released at a fixed count from it. The   phase sweep and across
     three. The veto moved by one bunch slot              sample timing against ``turn_marker`` is repeated resets (run
                                                          specified at the port                    resets)
S2   With every slot under veto, port A is     high       A waiting AXI access is served in its    Run fill_access with all 330
     busy in every cycle and an AXI access                slot's own pass, read from port B and    slots under veto and an
     hangs. After a bclk reset with beam in               merged into that pass's write-back. The  expired veto restarting
     every slot the veto can restart for ever             wait is at most one turn
S3   An asynchronous aclk reset just before a  high       The aclk and bclk resets are asserted    Run resets (aclk reset alone
     bclk edge clears the request, address                as well as released on their own clock   in each cycle of a fill
     and data flops at different times, and               edges. The minimum lengths include the   write, fill words checked)
     bclk writes another slot's reference                 sampled cycle
S4   A context freed at the slot's 512th turn  high       A context is freed only when its record  Run train (a train injected
     is given to a new bunch while its last               is in the result FIFO or has been        within a few turns of window
     update and close are still pending, so               dropped. After allocation no update runs close, records and fits
     the old record is lost or mixed with the             until the new owner's first phase has    checked against the model)
     new state                                            been written
S5   The 512th phase waits until frame 53 of   high       Window close is the write of the last    Run workload and run train
     the next turn (cycle 649 of 660), which              phase. A frame uses the current turn's   (``result_latency_turns`` at
     leaves 11 cycles for the last update,                phase of its slot if it has been         most 2, measured from the
     close arithmetic and readout                         written, else the previous turn's        last phase)
S6   A dclk reset while words 0 and 1 of a     high       The write side restarts on record        Run resets (dclk reset in
     record are written leaves words 2 and 3              boundaries. After a reset it accepts a   each cycle of a record
     to be read as the start of a record,                 word only if it is a record's first, and write) and run backpressure
     which shifts every later record                      commits records whole
==== ========================================= ========== ======================================== ============================

3. Review of ECO 1
==================

ECO 1 (release 1.2) changes the register map and the veto path, so its
request and then its implementation plan (*ECO 1*) were reviewed in the same
way before the RTL patch was written. The request's review gave E1 to E5,
whose fixes were written into the request. The plan's review gave F1 to F10.

==== ========================================= ========== ======================================== ============================
ID   Failing case                              Severity   Fix or reason                            Covered by
==== ========================================= ========== ======================================== ============================
E1   A patch of each changed register's whole  high       A select at each changed register's D    ECO record: cells added,
     resynthesized fan-in cone takes in the               input, the existing logic kept. Goals    removed, moved and nets
     context view's read mux and its hold                 from the edit list. Equivalence with the rerouted against the
     cells, and misses a cells-added target               resynthesized patched RTL. Hold repaired goals, equivalence, hold per
     several times over                                   again in every mode and corner           corner and mode
E2   The time bound left the ECO stage less    medium     Own scripts beside each level's          Clean-checkout ``make
     than the base's own post-route ECO                   sign-off, the ECO stage beside the       signoff`` time in the ECO's
                                                          base's sign-off, bound from the          record
                                                          measured critical path
E3   LAST_INJECTION cleared by an aclk reset   medium     Cleared by a bclk reset and CTRL.CLEAR   Run last_injection (each
     reads invalid beside CNT_INJECTIONS = 3              only, as the counters. A bclk register   reset alone and together,
     and adds an aclk-to-bclk reset path                                                           CTRL.CLEAR)
E4   VETO_MASK drops the late veto: after an   medium     The mask drops only the veto of          Run veto_controls (adc_clk
     adc_clk reset every slot is late and                 detected injections and their running    reset with the mask set)
     unvetoed                                             turns. *Interface*, section 5.6
E5   VETO_FORCE taken straight from CTRL       low        The force acts once bclk logic is out of Run veto_controls (force set
     raises the veto during the sweep after a             reset and the sweep has ended, whatever  through a bclk reset and its
     bclk reset                                           ENABLE is                                sweep)
F1   In unreachable states with the decode     high       The selects are qualified with the fill  ``equiv`` of ``ipm_eco1``
     and fill bits both set, the base gives               state bits as the base netlist is        against the resynthesized
     the fill branch priority, and a plain                (*ECO 1*, section 2.2)                   patched RTL
     decode select fails equivalence on 26
     registers
F2   The nearest flip-flop mostly has its      high       The neighbour must sit on an ungated     ECO stage fails otherwise;
     reset tied off or a gated clock, so a                tap of the domain and have the domain's  run last_injection on the
     new register would survive its reset                 reset, traced to the reference root.     final netlist (gate
                                                          Synchronizer stages are never taken      simulation)
F3   The neighbour was chosen before the new   medium     The neighbour is chosen from the placed  ECO link table with each
     flip-flop had a place, stretching a                  position, with a 250 um bound, and hold  distance, clock tree check on
     clock leaf by about 1 mm                             is repaired on every endpoint            the ECO's database
F4   New nets into LAST_INJECTION run up to    medium     Each hold round repairs slew,            Sign-off electrical and
     2 mm on X1 drivers, over the capacitance             capacitance and fanout first, which      slack of ``ipm_eco1``
     limit                                                buffers the long nets
F5   Goals taken from the run being judged     medium     Goals set from the mapped patch before   ``goals`` of ``ipm_eco1``
     cannot fail, and goals without repair                the first ECO run, with stated
     and hold cells fail at once                          allowances (*ECO 1*, section 4)
F6   The plan counted 30 changed D inputs      low        27: the veto, 24 read-data bits and      *ECO 1*, section 2.3
     where there are 27                                   two response bits
F7   ``sweep_busy`` is stored inverted, so     low        The patch takes the flip-flop's output   ``equiv`` and run
     its flip-flop's output would force the               as the idle level                        veto_controls on the final
     veto during the sweep                                                                         netlist
F8   *Interface*, section 5.6 said a cleared   low        The text states the one edge rule        Run veto_controls (mask
     mask acts from the slot's next pass, and                                                      changes at each edge of an
     also from the slot that crossed at W-7                                                        injection)
F9   *Interface*, section 3.1 said CTRL.CLEAR  low        The text says that CLEAR leaves STATUS   No run reads STATUS right
     clears STATUS bits 7:1, which it never               alone. The RTL is unchanged there        after a clear; the text was
     did                                                                                           corrected from the RTL
F10  Test plan, review table, bench runs and   low        Added: *Test Plan*, section 9, this      Document index
     document index had no ECO entries                    table, two bench runs, the index
==== ========================================= ========== ======================================== ============================

In run r20, the first ``make signoff`` of both levels, the rows' checks
gave: equivalence of ``ipm_eco1`` passed (E1, F1, F7); gate-level
simulation, with the new runs on the final netlist, passed (F2, F7); the
longest link was 107.2 um and the clock-tree script met every target on
the ECO's database (F3); electrical and slack passed in both modes at
every corner (F4); cells added 232, moved, removed and resized 0 (E1).
The goals failed on nets_rerouted, 801 against 698 (E1, F5): the
allowance counted the nets of the edit and of the repair cells, and not
the neighbours whose wires the router changed, so F5's fix stands but its
allowance is short. The time is measured in run r20's record (E2).
The held route tried on r20's edited database (run r22) kept the
unchanged nets as they were but had to release about 310 of them, 302
of which the router rerouted, so it does not close F5's allowance either.
In run r23, with the new cells placed where the Metal2 tracks over their
pins are free and the held route, sign-off counted 503 nets rerouted and
every goal passed (F5), and both levels gave SIGNOFF PASS; equivalence,
gate-level simulation, electrical, slack and the clock-tree script
passed again (E1, F1 to F4, F7), with the longest link at 220.1 um of
the 250 um bound (F3). The ECO's stages added about 1 hour 33 minutes to
``ipm`` alone, over the hour allowed (E2, *Releases*, section 3.3).

Points that were ambiguous but not wrong were settled in *Interface*: the two
edges at which CTRL.CLEAR acts, the read of CTRL after its write, the edge
of an aclk reset counted from the port, that a CTRL write sets every field of
byte 0, that a forced veto lasts until the bclk reset asserts, and which
injections load LAST_INJECTION.


4. Review of release 2.0
========================

Release 2.0 adds clock gating (*Specification*, section 8). Its request was
reviewed before it was filed, which gave P1 to P5. The gating plan and the
gated RTL were then reviewed by one reviewer who had no part in them, who
worked failing cases through them and through the first trial through the
tree (run r26), which gave G1 to G12. G1 to G4 have their fixes, checked
through the tree stage in run r27. The other G rows are open. None of the
covering runs has been made on a routed layout of release 2.0.

==== ========================================= ========== ======================================== ============================
ID   Failing case                              Severity   Fix or reason                            Covered by
==== ========================================= ========== ======================================== ============================
P1   One gate fed from a leaf for the 1,205    high       Gates copied by place, at most 64        Clock-tree script: skew,
     lane registers drives three buffer                   registers each; a copy enters its tree   insertion and mean arrival
     stages and puts them about 0.83 ns late,             three stages above the registers;        with gated and ungated
     over the skew or insertion limit                     means within 0.2 ns of release 1.2's     flip-flops, both modes,
                                                          (*Specification*, sections 8.3, 8.4)     three corners
P2   An enable that meets period less delay    high       Budget 8.005 ns less the delay below     ``scripts/gate_enables.tcl``
     below, setup and uncertainty fails the               the gate, the latch setup and 1 ns;      at synthesis, placement and
     gating check by about 0.4 ns at                      fanout to the copies counted             after the tree; sign-off's
     sign-off under 5% derate                             (*Specification*, section 8.5)           slack check
P3   A power baseline from the placed          high       Baseline from run r23's final database   *Specification*, section
     database has no clock tree                           with its trees, sign-off's power check   8.1; release 2.0's record
P4   Release 1.2 cannot be signed off from     low        Rebuilt in a worktree with no lock       Run r25
     its commit against today's lock                      beside it (*Releases*, section 3.1)
P5   A four-state run on the final netlist     low        The four-state and scan shift            Four-state and scan shift
     in Icarus reads new values behind a                  simulations stay on release 1.2's views  simulations in release
     deep clock tree                                                                               2.0's record
G1   Mean flip-flop arrival misses 0.2 ns      high       Copies enter three levels above the      Clock-tree script at the
     of release 1.2's in every domain in run              registers where the tap needs three,     tree stage (run r27, within
     r26 (aclk 2.19 against 1.19 ns at the                else two with a delay cell on each       0.11 ns) and on the final
     tree stage); gates force three levels                ungated branch; aclk and dclk ungated;   database, both modes, three
                                                          domains raised to release 1.2's means    corners
G2   Copies cut by count only: 108 of 153      high       Cut at the strips, then to a span of     Copy span report at
     copies have a register over 200 um                   400 um (200 um from the copy), then by   placement (run r27: 322
     away; aclk skew 0.74 ns in run r26                   64; each copy's span in                  copies, widest 399.8 um);
                                                          ``place_gates.txt``                      skew per domain
G3   Port registers now gated (AXI address,    high       aclk and dclk registers ungated, so no   ``signoff run --only
     data, read data, readout data) land up               port-path register is gated              clocks,slack`` in both modes
     to 0.47 ns off the mean                              (*Specification*, section 8.2)
G4   Power goal set from the estimate with     high       Root buffers, the step gate's share,     Sign-off's power check on
     no allowance; copies' root buffers and               the extra copies and the ungated         the final database
     the step gate's open share left out                  domains counted: goal 129.0 mW
     (about 0.7 mW)                                       (*Specification*, section 8.6)
G5   ``gate_enables.tcl`` at synthesis drops   medium     Keep the reported arrival and replace    Script figures against
     launch edge, input delay and source                  only high-fanout stages; budget per      ``report_checks`` for the
     latency for cross-domain enables                     pair of clocks                           four gates named
G6   Six 32-bit counters stay ungated only     low        Gate them on pulse, clear or reset, or   Activity table, bench runs,
     because they are written count + pulse               give a reason                            equivalence
G7   Section 8.3's copy figures differ from    low        Correct from ``place_gates.txt``         Document
     the placed netlist (1,501 registers in
     24 copies for frame cycle 1)
G8   Trial runs shared one build folder and    low        Trials in own folders, recorded          Run r26's record
     were not recorded
G9   Function unchanged rests on the twelve    low        Equivalence per unit between release     Per-unit equivalence runs
     bench runs alone                                     1.2's RTL and the gated RTL
G10  Capture mode: a reset released near a     low        State the rule for capture in *Resets*   Document
     scan_clk edge can clip a gated clock                 and the integration notes
G11  The bclk reset synchronizer output also   medium     Read the gating slack of every gate      ``gate_enables.tcl`` at
     feeds about 40 gate enables, unbuffered              with a reset term at placement and       placement and after the
     at synthesis                                         after the tree                           tree
G12  No hold-cell figure for the gated         medium     Measure after G1 and G2                  Hold-cell area per corner
     design; hold WNS -1.06 ns before repair                                                       and mode
==== ========================================= ========== ======================================== ============================


5. Weaknesses of the repairs after release 1.2
==============================================

The repairs of the re-alignment, the reinjected flag, the AXI and readout
resets and the slot statistics left the weaknesses below, found while the
mends and their tests were written. W3, W5, W6 and W7 are covered by tests,
and W5 and W7 are mended. The others are open.

==== ========================================= ========== ======================================== ============================
ID   Failing case                              Severity   Fix or reason                            Covered by
==== ========================================= ========== ======================================== ============================
W1   A bclk reset clears the result FIFO's     medium     None yet. A dclk synchronizer on the     Not covered: sign-off does
     read side at any point of a dclk cycle,              bclk reset would keep offering words     not judge reset-domain
     while the readout, now on the dclk reset             for up to three dclk cycles of the bclk  crossings
     alone, samples its valid and data. A                 reset. The record is cut short either
     word may be taken or not, or captured                way
     metastable, in that cycle
W2   The locked readout checker resets its     low        Top-level cases hold the stream on word  Run resets; ``fifo_tb``
     word position only on a dclk reset, so a             3 or check the cut record in the unit    checks a bclk reset at
     top-level bclk reset inside a record is              test                                     eight phases
     misjudged after the cut record
W3   The kit's SRAM model returns the old      low        A monitor bound into both two-port       Every run of ``make bench``
     word on a port collision, so a mend that             wrappers stops the run on a read of an   and ``make bench-markers``,
     removed the assertions would pass the                address that the other port writes at    ``fifo_tb`` and
     re-alignment runs                                    that edge, whatever the RTL asserts.     ``axi_reset_tb``
                                                          The result FIFO's two clocks are judged  (*Test Plan*, section 1.3)
                                                          only where their edges coincide
W4   A re-injection within two edges of word   low        The model refuses such a case; the       Run train (118 edges before
     0 and a word 0 after the record turn are             documents give word 0 at E(6c+131) or    to 27 after word 0)
     not compared, and the model places word              E(6c+132)
     0 at E(6c+131)
W5   Slot statistics with the first marker     medium     Mended. A re-aligning ``turn_marker``    Run resets_dropped (41 bclk
     after a bclk reset dropped and a single              ends the counted turn, which is not      resets with the first marker
     marker 345 to 365 edges after the port               reported (*Interface*, section 3.1).     dropped). Before the mend
     fell                                                 The turn from the counter's first wrap   40 of them failed with 331
                                                          through the first re-alignment was       to 333, or 146 and 147,
                                                          reported whole                           against 330
W7   An early or late ``turn_marker`` in       medium     Mended with W5, which has the same       Run marker_statistics
     operation: the turn that it cuts short               cause                                    (early, late and paired
     and the re-aligned turn are counted as                                                        markers). Before the mend
     one, so SLOTS_LAST and SLOTS_MIN can read                                                     all 11 episodes failed:
     more than 330, or a value wrapped in 9                                                        SLOTS_LAST read the first
     bits                                                                                          count plus 330 in 9 bits
W6   BVALID and RVALID in an aclk reset are    low        None needed. Fill accesses keep their    ``axi_reset`` unit test,
     tested on register accesses only                     response in the same valid registers,    register and fill-pattern
                                                          and the test now holds both kinds        accesses
W8   After a lone early or late                low        The sample stream keeps its own slot 0,  Not compared: the
     ``turn_marker`` the slots are decided                so estimates are not in the slot buffer  re-alignment and statistics
     late, with DECISION_LATE and the veto,               at the re-aligned decision edges. The    runs leave the veto and
     until the streams agree again.                       safe side, as for ``sample_marker``,     DECISION_LATE free around
     *Interface*, section 5.5 does not                    but no document or run states it         the marker
     state it
==== ========================================= ========== ======================================== ============================
