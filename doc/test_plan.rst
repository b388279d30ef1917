.. ============================================================================
.. test_plan.rst : top-level testbench, beam recipe and runs
.. ============================================================================

=============================================
Veneer-IPM Injection Phase Monitor: Test Plan
=============================================

1. Testbench
============

The top-level testbench ``ipm_tb`` drives every port of ``ipm`` and checks
its outputs against expected results computed beforehand by the system model.
It is written from *Specification* and *Interface* and uses no signal inside
the design. It is built with Verilator (``--binary --timing``) and run from
the project root, once for each run of section 4, with ``+test=NAME``
selecting the case file ``tests/cases/NAME.case`` and ``+period_ns`` setting
the bclk period.

The testbench contains the parts listed below. Each helper module has its own
file.

===================== ========================== ==============================================
Part                  File                       Function
===================== ========================== ==============================================
Clocks and timeline   ``tb/ipm_tb.sv``           bclk from ``+period_ns``, aclk, adc_clk,
                                                 dclk, ``turn_marker`` and
                                                 ``injection_trigger``
Beam                  ``tb/ipm_tb.sv``           The generator of section 2, one word per
                                                 adc_clk edge
Checks                ``tb/ipm_tb.sv``           Veto in every cycle, records, counters and
                                                 status, figures, watchdog
AXI4-Lite master      ``tb/ipm_tb_axi.sv``       One write and one read at a time, channel
                                                 and reset rules of the slave port
Readout sink          ``tb/ipm_tb_readout.sv``   Ready always, never or at random, stream
                                                 and record framing rules
===================== ========================== ==============================================

1.1 Clocks
----------

The clocks are generated as listed below. Every edge time is a whole number
of picoseconds, and the bclk high and low times differ by at most 1 ps.

========== ================================ ==============================================
Clock      Period                           Phase
========== ================================ ==============================================
bclk       ``+period_ns`` (8.005 ns)        Rising edge ``n`` at ``n`` periods
aclk       Two bclk periods                 Each edge 0.50 ns after a bclk rising edge
                                            (``+aclk_lag_ps``, 700 in fill_access and 300
                                            in config)
adc_clk    One bclk period on average       Rising edge ``k`` a programmed phase after
                                            bclk edge ``k``, moved by a drift per cycle
                                            between two bounds
dclk       10.0 ns                          3.217 ns offset (``+dclk_offset_ps``)
========== ================================ ==============================================

1.2 Timeline
------------

Crossing ``n`` is bclk edge ``n``. The testbench drives ``turn_marker`` so
that it is sampled high at every crossing of slot 0, and every other bclk
input half a cycle ahead of the edge that samples it. The word of crossing
``n`` is presented at the falling edge of adc_clk and loaded by adc_clk edge
``n``, which lies inside the window that *Interface*, section 2.1 allows for
it. Turn 0 of the beam starts at a slot-0 crossing at least one turn after
the set-up writes have been answered, so that the first shadow load of the
beam already holds the run's configuration.

AXI inputs are driven 1 ns after each aclk edge and outputs are sampled 1 ns
before the next, so a combinational ready is seen as the design drives it.
The readout sink works in the same way on dclk, and the veto is sampled at
the falling edge of bclk.

1.3 Port collision monitor
--------------------------

The macros have no conflict handling between their two ports (*Specification*,
section 3), but the kit's simulation model returns the old word when one port
reads an address that the other port writes at the same edge, so a collision
alone fails no check. The monitor ``tests/checks/sram_collision.sv`` is
therefore bound into both two-port wrappers. It records the enable and
address of each port at every rising edge of that port's clock, compares the
two records once both edges of a time step have been taken, and stops the
simulation with ``$fatal`` on a line beginning ``SRAM COLLISION`` that names
the instance, the address and the edge. It is compiled beside the RTL by the
builds of ``make bench`` and ``make bench-markers`` and by the ``fifo_tb`` and
``axi_reset_tb`` builds of ``make unit-infra``, so the locked testbench stays
as it is. Sign-off's bench check builds the files of ``design.json`` only and
runs without it.

The instances are judged as listed below.

================ ======================== ==================================================
Instance         Port clocks              Edges judged
================ ======================== ==================================================
fill_pattern     bclk on both ports       Every edge
phase_buffer     bclk on both ports       Every edge
result_ram       bclk write, dclk read    Only an edge of both clocks in one time step
================ ======================== ==================================================

The result FIFO's clocks are asynchronous, and the kit's datasheet gives no
separation of the two ports' edges below which an access is undefined, so no
window around an edge is judged there. In the testbench, ``fifo_tb`` and
``axi_reset_tb`` the bclk and dclk edge times never coincide, so the monitor
judges result_ram only in the capture run, where ``scan_clk`` drives both
trees. The FIFO keeps its ports apart by its pointers: a word is read only
after its record's commit has crossed a two-flop synchronizer into dclk, and
an entry is written again only after the read pointer has passed it and
crossed into bclk. ``fifo_tb`` checks those rules at the FIFO's ports.

2. Beam generator
=================

The beam is an integer recipe that the testbench and ``model/beam.py``
compute in the same order, so the words on the sample bus equal those of the
model bit for bit. The case file gives every constant that is not listed
below.

2.1 State
---------

Each slot ``s`` has the state listed below.

=============== ================================= =====================================
Name            Source                            Use
=============== ================================= =====================================
``A``           Sum of the slot's injections      Charge amplitude, sample LSB at the
                                                  pulse peak
``m``           ``bunch`` line                    Equilibrium phase
``a1``, ``a2``  ``bunch`` line                    AR(2) coefficients, scaled by 2^14
``y1``, ``y2``  Recurrence                        Last two values of the oscillation
=============== ================================= =====================================

An injection ``(turn, slot, amplitude, offset)`` adds its amplitude to ``A``
and sets ``y1`` and ``y2`` to the offset before the phase of that turn is
computed. The coefficients come from a tune ``q`` and a damping time ``tau``
in turns as ``a1 = round(2 r cos(2 pi q) 2^14)`` and ``a2 = round(-r^2 2^14)``
with ``r = 1 - 1/tau``. They are computed once by the model in floating
point and written to the case file as integers.

2.2 One slot of one turn
------------------------

Turn ``t`` computes slots 0 to 329 in order. For slot ``s`` the steps are as
follows, where ``>>`` is an arithmetic shift (rounding toward minus
infinity) and every product fits 32 bits.

1. Noise word ``h = X(X(seed ^ s * 0x9E3779B1 ^ t * 0x85EBCA77))``, with
   ``X`` the 32-bit xorshift ``x ^= x << 13; x ^= x >> 17; x ^= x << 5`` and
   the products taken modulo 2^32.
2. Oscillation ``y = ((a1 y1 + a2 y2 + 8192) >> 14) + (h mod 16) - 8``, then
   ``y2 = y1`` and ``y1 = y``.
3. Phase ``p = m + y``, clipped to -1023 to 1023.
4. Shift ``d = (A p) >> 10``.
5. Sample ``x_k = ((A P_k + d S_k) >> 7) + j_k`` for ``k`` = 0 to 7, with
   ``j_k = bit(h, 8 + 2k) - bit(h, 9 + 2k)``, clipped to -512 to 511.

The pulse ``P`` and its slope ``S`` are the constants below, scaled by 128.

======= ==== ==== ==== ==== ==== ==== ==== ====
Shape   k0   k1   k2   k3   k4   k5   k6   k7
======= ==== ==== ==== ==== ==== ==== ==== ====
P       6    38   100  128  96   52   20   4
S       10   50   54   0    -44  -40  -20  -6
======= ==== ==== ==== ==== ==== ==== ==== ====

With the reset templates the charge is about ``5 A`` and a phase ``p``
gives a measured phase of about ``-1.8 p`` phase units. Amplitudes above
about 500 clip the peak samples. Before turn 0 the bus carries zero words
with ``sample_valid`` high.

3. Expected results
===================

``model/ipm_model.py`` runs the beam of each run through the estimator,
divider and detector of ``model/frontend.py`` slot by slot and the fits of
``model/fit.py`` window by window. It applies a configuration write at the
shadow load that follows it, from slot 324 of the turn of the write, and a
host fill write from the turn after it. A context is freed in its close turn
or one of the two after, depending on its frame and the close arithmetic, so
the model refuses a run with an allocation in that span. A record carries the
reinjected flag when a re-injection of its slot was decided before word 0 was
written, which is at about ``E(6c + 131)`` of the turn in which frame ``c``
reads the window's last phase. The model refuses a re-injection decided
within two edges of that write, and one decided later that could take a new
context. ``model/vectors.py`` defines the runs and writes one case file for
each into ``tests/cases`` (``make vectors``).
A case file holds the beam, the set-up writes, the events of the run with
their turn and slot, and the expected results below.

============= ===================================================================
Line          Expected result
============= ===================================================================
``veto``      Slot and turns in which ``injection_veto`` is high, driven at
              ``E(s+10)``, and low in every other checked cycle
``skip``      Turns in which the veto is not compared, after a reset or a
              marker fault
``record``    The four words of a record, its close turn, its updates due, and
              whether it must come out (exact), may be missing (optional), or
              must only carry the expected context and slot (loose)
``dropped``   Records written in all and the range of those dropped, where the
              FIFO overflows. The records out must equal CNT_RECORDS, and
              CNT_RECORDS and CNT_DROPPED must add up to the records written
``expect``    Register value under a mask at the end of the run
============= ===================================================================

Records that close in one turn may leave in any order, so each record on the
stream is matched to an expected record that no earlier one took. A run
passes when every check holds, every exact record has come out, and no record
matches none.

4. Runs
=======

The runs are listed below. All use the 32 contexts of the build and a
window of 16 turns, except the workload, whose window is 512 turns. Every run
starts with all four resets asserted together at their minimum lengths
(*Resets*, section 3.2) from the state in which the design powers up. After an
injection the host writes the new charge as the slot's reference while the
veto runs, as a control system would, and ENABLE is cleared four turns before
the end so that the counters stand still when they are read.

============== ======= ==================================================================
Run            Turns   What it checks
============== ======= ==================================================================
workload       518     Sustained operation: ``sample_valid`` high, 200 stored bunches
                       (every sixth armed), all 32 contexts allocated in turns 1 to 3,
                       one bunch with clipped samples, a full 512-turn window and
                       ``readout_ready`` high. Gives every figure and the power activity
train          24      A train of 36 bunches injected in one turn. 32 contexts close in
                       one turn, 4 injections find no free context. The context view of
                       all 32 contexts while they fit, and CTRL.CLEAR while the windows
                       run, so the counters hold only what came after it. The veto of
                       17 turns runs out in the turn in which the records are written,
                       so every slot is injected again while its context closes, from
                       118 edges before word 0 of its record to 27 after it in steps of
                       5. Word 0 carries the reinjected flag exactly when the
                       re-injection was decided before it was written
slot_edges     24      Context 0 on slot 329 and context 31 on slot 0, with the fits of
                       both checked against the model. The context view of contexts 0,
                       1 and 31 in three turns of the window, phase count included
fill_access    58      Every slot armed with a bunch and no reference, so that every
                       slot is under veto and is detected again whenever its veto ends,
                       and 12 fitted slots take new contexts every 20 turns. One fill
                       write (a new reference, far below the charge) or read of a vetoed
                       slot in each of 21 turns, started at 16 distances from its pass,
                       and a reload of all 330 words in mid-traffic. A read returns the
                       host fields last written, every access is answered within 400
                       bclk cycles, and veto and records are unchanged
resets         256     dclk reset alone on each word of a record, aclk reset alone in
                       each of six aclk cycles of a fill write with the set-up written
                       again, and once just after a register write with every register
                       read back at its reset value. Fill words read back, adc_clk reset
                       alone at four phases with no marker fault after them, bclk reset
                       alone with live contexts and five swept words read back as zero,
                       all four together, and bclk reset alone twice more at crossings
                       four apart, with no late decision after each. Every reset at its
                       minimum length, with a register read in the first aclk cycle
                       after it ends. Fits of the last wave are exact. bclk reset alone
                       while a record word waits with ``readout_ready`` low, with the word
                       held until ready takes it, then a dclk reset. bclk reset alone 41
                       times, 325 to 365 edges before a ``turn_marker`` (343 is the first
                       wrap of the restarted counter). Two turns after the marker
                       SLOTS_LAST and SLOTS_MIN read 330 and DECISION_LATE is clear, and
                       the veto stays low after each reset
adc_phase      46      adc_clk phase swept by 2 ps a cycle from 15 ps after a bclk edge
                       to 15 ps before the next and back, with two adc_clk resets and
                       injections spread over the sweep. The veto is compared in every
                       cycle, so its latency is constant
backpressure   86      ``readout_ready`` low while three waves of 32 records are written,
                       then ready at random 40% of the cycles for a fourth wave. Every
                       record is either out whole or counted as dropped
markers        60      ``sample_valid`` low for 20 slots of fitted bunches, ``turn_marker``
                       missing, early and late, ``sample_marker`` missing, early and late.
                       Sticky status bits, TURN_EARLY cleared by the host near the end,
                       and exact records before and after the faults. Single invalid words on each of the four slot-buffer entries,
                       counted in SLOTS_LAST. A threshold of 10 at the end, with empty
                       armed slots whose charge is often below zero. A second
                       ``turn_marker`` four edges after a regular one, and a missing one
                       followed by one four edges late, while slots 325 to 329 are
                       written back in every pass (section 10)
config         54      Trigger gate, threshold raised and lowered in mid-turn, both
                       templates written in mid-turn (every code from -4 to 3 in use),
                       two injections with no free context that take
                       one at the next open gate, and a window that closes in the turn
                       its slot is injected again
capture        22      ``test_mode`` high and ``scan_en`` low, with ``scan_clk`` at 40 ns
                       as the only clock at the ports, so that every domain runs on the
                       test clock through its root mux. Veto, AXI access, records on the
                       readout and the fits of slots 0 and 329 as in functional mode.
                       A bunch injected with VETO_TURNS at 0, SLVERR and zero data for
                       unmapped, unaligned, fill and context addresses out of range,
                       WINDOW_TURNS written below 16 and above 512, and every AXI
                       response held for two cycles before it is taken
============== ======= ==================================================================

The run resets_dropped (``make bench-statistics``) is the resets run with
a second sweep of the same 41 resets in which the first ``turn_marker`` that
the block samples after the release is dropped, so that the counter runs
free past its first wrap. In the turn after the first whole turn SLOTS_LAST
and SLOTS_MIN must read 330, and DECISION_LATE, TURN_EARLY and TURN_MISSING
must be clear.

In that second sweep the internal bclk reset is released
13 edges after the crossing of the reset, and the counter reads 0 there. Up
to a distance of 343 edges the marker dropped is the sweep's own, and the
next one meets the free-running counter at counts 312 to 330. From 344 edges
it is the marker 14 to 35 edges after the fall, and the sweep's marker is the
single one that aligns the counter, at counts 1 to 22. The sample stream
starts at its first ``sample_marker`` after the release. A marker moves the
crossing of slot 0 to its own edge (*Interface*, section 5.5), so the turn
that it cuts short is not a whole turn, and the first whole turn after the
reset starts at the first marker sampled (*Interface*, section 3.1). The
reads are placed in the turn after it, where that turn is the only one
reported, and every slot of it is estimated. That marker is the first since
the reset, so it raises no marker flag.

``make bench-statistics`` also runs marker_statistics, which holds the
re-alignments of normal operation. It has the set-up of the resets run, so
every sample is valid and ENABLE and FIT_ENABLE are set, with 70 stored
bunches that are not armed. Its 63 turns hold the eleven episodes below,
five turns apart, each around a marker turn ``t``.

=========== =============================================== ==========================
Episode     Markers in turn ``t``                           Values
=========== =============================================== ==========================
Early       One at count ``c``                              ``c`` = 5, 100, 181, 182,
                                                            200 and 329
Late        None at slot 0, so the counter wraps, then one  ``k`` = 3, 50 and 300
            ``k`` edges after the wrap
Two early   At slots ``c1`` and ``c2`` of the regular       (``c1``, ``c2``) = (100,
            count, so at counts ``c1`` and ``c2 - c1``      104) and (60, 250)
=========== =============================================== ==========================

The testbench goes on driving the regular marker at every crossing of slot 0
(section 1.2), so that marker re-aligns the counter once more at the start
of turn ``t+1``. Every turn from the start of turn ``t`` to there is cut
short, and the first whole turn is turn ``t+1``. It is reported at
E\ :sub:`8` of turn ``t+2`` (*Interface*, section 3.1). In turn ``t+2``
SLOTS_LAST and SLOTS_MIN must read 330, TURN_EARLY must be set, and
TURN_MISSING must be set after a late marker only (*Interface*, section
5.5). Both flags are cleared in turn ``t-1``.

The statistics are also read in turn ``t+1``, where no cut turn may have
been reported. An early episode clears them with CTRL.CLEAR in turn ``t-1``,
so they read 0 and 0x1FF there. A late episode clears them in turn ``t-2``,
so the turn that the wrap ends at the start of turn ``t`` is whole and both
read 330. The counts 181 and 182 put ``c`` + 330 at 511 and 512, on either
side of the nine-bit range of the registers. The veto is left free as in section 10.2,
and DECISION_LATE is not compared.

The FIFO holds 64 records, so the backpressure run keeps 64 of the 96
records of its first three waves. The words that the readout holds beyond
the FIFO are not specified, so one record more may be kept and 31 or 32 are
dropped.

In the capture run the reset synchronizers are bypassed, so every reset port
acts at once, and each reset is held for eight ``scan_clk`` cycles. The word
of crossing ``n`` is loaded by the same edge that closes its interval, which
is the latest load that *Interface*, section 2.1 allows.

The context view is read at slot 150 of a turn. Frame ``c`` of the fit engine
consumes the phase of a slot ``s`` at most ``6c`` in the turn in which it is
written, and any other slot's phase one turn later, each about 30 cycles
after the write port reaches slot ``6c``. The expected count follows from this
rule, and a read within 50 cycles of a consumption is not planned.

Every run checks the rules below as well.

* Every set-up register reads back as written.
* No AXI request is accepted at an aclk edge at which aclk logic is in reset,
  or bclk logic has been in reset since the edge before. The testbench
  follows both reset synchronizers (assertion and release at the second edge
  of the own clock).
* A response holds until it is taken, and no response comes without a
  request.
* ``readout_valid`` is low in a dclk reset, a waiting word does not change
  (also through a bclk reset alone), word 0 of every record carries the tag
  0xA, and ``readout_last`` is high on word 3 only.
* ``injection_veto`` is low from the first bclk edge after the internal reset
  asserts until 330 cycles after the release.
* A configuration write that ends after the turn it was planned in, or AXI
  traffic still running at the last turn, fails the run, since the expected
  results rest on their timing.
* A watchdog ends the run 20 turns after its last turn, or 120 turns after
  the start if the beam never starts.

5. Figures
==========

The figures are measured at the ports as listed below.

========================== ====================================================================
Figure                     Measurement
========================== ====================================================================
``veto_latency_cycles``    At each rising edge of ``injection_veto`` that starts an expected veto
                           run, the time from the adc_clk edge that loaded the run's first slot
                           to the bclk edge that drove the veto, in bclk periods. Worst value
``result_latency_turns``   For every exact record, the time from the adc_clk edge that loaded
                           the slot's sample in the window's last turn to the dclk edge that
                           took the record's last word, in turns. Only while ``readout_ready``
                           has been high all the run. Worst value
``slots_per_turn``         SLOTS_MIN at the end of the workload. Because every slot of the
                           workload is also compared for its veto, a slot without an estimate
                           would show there as a late decision
``context_updates_pct``    Updates in the headers of the workload's records over the updates
                           due that the model gives for them
========================== ====================================================================

Note that the result latency starts at the sample load, which lies about 26
cycles before the phase-buffer write that *Specification*, section 6 calls
window close, so the figure errs on the high side.

6. Review findings
==================

The runs that cover the findings of *Design Review* are listed below.

=========== ================================================================================
Finding     Runs
=========== ================================================================================
R1          slot_edges (context 0 on slot 329, last context on slot 0)
R2          fill_access (every cycle of the read-to-write-back window, reload in mid-traffic)
R3          resets (each reset alone and together, minimum length, first-cycle access)
R4          resets (bclk reset with live contexts, veto low through the sweep)
R6          adc_phase (phase sweep and drift, two resets), every run (veto in every cycle)
S1          adc_phase, resets
S2          fill_access (all 330 slots under veto, expired vetoes restarting)
S3          resets (aclk reset in each cycle of a fill access, fill words read back)
S4          train, config (releases and allocations around window close)
S5          workload, train (``result_latency_turns``)
S6          resets (dclk reset on each record word), backpressure
W3          every run of ``make bench`` and ``make bench-markers``, ``fifo_tb`` and
            ``axi_reset_tb`` (port collision monitor, section 1.3)
W5          resets_dropped, ``make bench-statistics`` (first ``turn_marker`` after a bclk
            reset dropped, single marker 344 to 365 edges after the fall), failing
W7          marker_statistics, ``make bench-statistics`` (early, late and paired markers
            in operation, statistics read in the two turns after), failing
W6          ``axi_reset`` unit test (register and fill-pattern accesses, section 8.3)
=========== ================================================================================

R4 is also covered by the four-state simulation and R5 by the scan shift
simulation of section 8. R7, R8 and R9 are covered outside the testbench.

7. Limits of the testbench
==========================

The runs do not cover the items below.

* The estimator's use of a template write near slot 324 is not compared,
  because the estimator's stage at that edge depends on the adc_clk phase.
  The fitted slots of the config run lie below slot 318.
* Records of windows that overlap an adc_clk reset or a marker fault are
  checked for context and slot only, and the veto is not compared in the
  turns listed as skipped.
* Counter values that depend on the timing of a fault (updates, due,
  DECISION_LATE and SAMPLE_GAP) are not compared in the runs with faults.
* The reset of a synchronizer on its metastable edge is not modelled, since
  RTL simulation resolves every synchronizer at once.
* The order of records from contexts that close in one turn is not checked.
* No run allocates a context in the close turn of another or the two turns
  after it, and no re-injection is decided within two edges of the write of
  its record's word 0, because the model does not follow the close sequencer
  cycle by cycle.
* Scan shift is not run by the testbench. The capture run holds
  ``scan_en`` low.
* The bank chosen by the fit engine for contexts 51 to 53 is reached only
  by the 54-context runs of section 10, which are not among the twelve,
  since the testbench overrides no parameter.
* The passes and decisions of the slots around a re-alignment and the
  record of a window that runs across one are not compared (section 10).
* The port collision monitor judges the result FIFO's two ports only where
  their edges coincide, which only the capture run gives (section 1.3), and
  sign-off's bench runs without the monitor.
* No run of the twelve clips the denominator of an update (*Fit Engine*,
  section 4.3, step 6): their largest ``q`` is 42, in the workload. The
  fit_range run of section 11 clips it, with ``q`` at most 48, so a clip
  amount above 1 is reached by no run. The model gives amounts of 3 to 6
  for other sequences of full-scale phases with FIT_CONFIG 0xE8, found by a
  search over such sequences, which no run uses.

Four mutants of the RTL survive the twelve runs. Three cannot be reached by
a test at the ports of the 32-context build, and the fourth is killed by the
54-context runs of section 10, which are not among the twelve. They are
listed below.

======================== ===================================================================
Mutant                   Reason no port test reaches it
======================== ===================================================================
``pb_turn`` one turn     ``pb_turn`` is wrong only while the write port is at slots 304
high in timebase         to 329, and the fit engine reads it there only for the bank
                         choice of frames 51 to 53, which carry no context in a build with
                         32 contexts
FILL_PENDING leads to    The fill response is carried by the serve pipeline whatever the
the unused state 3 in    state. State 3 differs from FILL_DONE only in leaving when
injection_detector       ``fill_req_valid`` falls, which needs an aclk reset between the
                         acceptance and the serve (3 bclk cycles), and the AXI port then
                         stays closed for longer than that
A constant bit of the    The view of a context at or above CONTEXTS is never selected,
context view out of      because the register decode answers those addresses with SLVERR
range in context_table   and data 0
The phase buffer's       The frame's read and a phase write meet on one entry only at
write kept whatever the  frames 51 to 53, beyond 32 contexts. With the mutant,
read address (ipm)       marker_phase_54 and marker_sweep_54 of ``make bench-markers``
                         stop on the phase-buffer assertion
======================== ===================================================================

8. Reset and scan simulations
=============================

Three short simulations outside the testbench cover the power-up state, the
scan chains and the AXI responses in an aclk reset.

8.1 Four-state reset
--------------------

``tests/fourstate/ipm_fourstate_tb.sv`` runs the RTL of the build in Icarus
(``-g2012``) with the kit's SRAM models, whose words are all unknown at the
start, and with every flip-flop unknown. All five clocks run from time zero.
The four reset ports fall together at 50 ns, and each is released after its
minimum length of *Resets*, section 3.2. Each control output is judged at every
change and at every edge of its clock, from the moment its own domain's reset
has acted, as listed below. It must then never be unknown or floating.

=============================================== ===============================================
Outputs                                         Judged from
=============================================== ===============================================
``injection_veto``                              Fifth bclk edge with ``bclk_rst_n`` low
``s_axi_awready``, ``s_axi_wready``,            Second aclk edge with ``aclk_rst_n`` low
``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid``, ``s_axi_bresp``,
``s_axi_rresp``
``readout_valid``, ``readout_last``             Fall of ``dclk_rst_n``
=============================================== ===============================================

After the sweep the simulation reads a swept fill word as zero, arms slots 0,
87, 166 and 329 with fit enable and a window of 16 turns, and runs a beam for
22 turns. The injections, the active contexts and the records are read back
over AXI, every word on the readout must be known, and the four records must
come out. ``make fourstate`` builds and runs it and passes on the line
``FOURSTATE PASS``. ``FOURSTATE_RTL`` names another folder in place of
``rtl``, so that a changed copy can be run.

8.2 Scan shift
--------------

``make scan-shift`` writes the Verilog netlist of the stitched database
(``SCAN_DB``, by default the final database) with OpenROAD and reads the
chain lengths from the stitching report (``SCAN_CHAINS``). The cells are
modelled from the kit's typical Liberty by Yosys, except the clock gate, whose
model is ``tests/models/sg13g2_slgcp_1.v``, and the SRAMs use the kit's
models. ``tests/scan/ipm_scan_tb.sv`` is built with Verilator and holds
``test_mode`` and ``scan_en`` high, every reset port high and every functional
clock low, with ``scan_clk`` at 40 ns.

Every chain takes random bits from ``scan_in`` for twice its length. From cycle
``L`` of a chain of length ``L`` on, each bit at ``scan_out`` must be the bit
driven ``L`` cycles before, so each chain is checked for its length, its order
and every flip-flop on it, and a reset synchronizer that resets its domain in
mid-shift fails the run (finding R5). The run passes on the line ``SCAN PASS``.

8.3 AXI responses in an aclk reset
----------------------------------

The testbench does not judge the response valids while ``aclk_rst_n`` is
low, so ``tests/unit/infra/axi_reset_tb.sv`` drives ``ipm`` at its ports for
this case alone, with ``turn_marker`` at every 330th bclk edge so that the
detector's passes run. After all four resets and the sweep, it writes
THRESHOLD with ``s_axi_bready`` low and reads it with ``s_axi_rready`` low.
The handshake is sampled at aclk edge A0 and the response must be waiting at
A3. ``aclk_rst_n`` falls 1 ns before A3 or before A6 and is held for two aclk
cycles. The response valid must be low at every edge from the one after the
first edge that samples the port low until four edges after the release, and
a register read after the reset returns the reset value.

The same is then done with a write and a read of the fill word of slot 100
(0x990). Their responses come when the detector has served them (*Interface*,
section 5.1), at edge AR, and ``aclk_rst_n`` falls 1 ns before AR+1 or AR+4.
The write carries ones in bits 31:16, and a read of the word after the reset
returns the host fields as written with bits 31:16 zero, because the detector
had finished the write before its response (*Interface*, section 5.2).
Outputs are sampled and inputs driven 1 ns before each aclk edge. ``make unit-infra`` builds it with the other
infrastructure tests and runs it from three random start states, and it
passes on the line ``UNIT PASS axi_reset``.

9. Release 1.2 runs
===================

Release 1.2 adds CTRL.VETO_FORCE, CTRL.VETO_MASK and LAST_INJECTION
(*Interface*, sections 3.5 and 5.6), and with them two runs,
``veto_controls`` and ``last_injection``. Release 1.2 built its testbench
and model as patched copies beside release 1.1's. From release 2.0 they are
the testbench and model of the design: the bench has its twelve runs, every
case file is in ``tests/cases``, and ``make vectors`` writes those of the
twelve and of the runs of section 10. Apart from the additions to train,
resets and markers, the runs of section 4 read the same stimulus and expect
the same results as in release 1.2.

9.1 Testbench additions
-----------------------

The case file of a release 1.2 run has the lines and events below in addition
to those of section 3.

===================== =========================================================================
Line or event         Meaning
===================== =========================================================================
``late``              Slot and turns decided without an estimate, which keep the veto under
                      the mask
``skipslots``         Slots of one turn whose veto is not compared
``at ... lastread``   A read of LAST_INJECTION near the load of an injection, with the value
                      before and after that load
``expect 064``        LAST_INJECTION at the end of the run
===================== =========================================================================

The testbench samples the handshake of every CTRL write at the ports. The
write's bits 5:4 apply to the veto from edge W+3, where W is the bclk edge that
samples the handshake. An aclk reset clears both bits from the bclk edge after
its second aclk edge with ``aclk_rst_n`` low. At every bclk edge the veto is
then compared as listed below.

=========== ========== ===================================================================
VETO_FORCE  VETO_MASK  Expected ``injection_veto``
=========== ========== ===================================================================
1           either     High at every edge outside a bclk reset and its sweep, up to the
                       fourth edge with ``bclk_rst_n`` sampled low and from the first edge
                       after the sweep. The fifth edge with ``bclk_rst_n`` low is not
                       compared, and the veto is low from the sixth to the end of the sweep
0           1          High for the slots of the ``late`` lines only
0           0          As the ``veto`` lines, as in section 4
=========== ========== ===================================================================

Each CTRL write that changes a control bit is printed with its handshake and
the first slot with the new setting, so that the edge of every change can be
seen in the log. The figure ``veto_latency_cycles`` is taken only at edges
with both bits clear in that edge and the one before.

The read data of an AXI read is loaded at the aclk edge that shares bclk edge
W+2. In the timed netlist that edge still sees LAST_INJECTION as it stood after
W+1. In the testbench aclk rises 0.5 ns after bclk and the RTL has no delay,
so the read also sees the load of edge W+2. The ``lastread`` probes therefore
expect an injection loaded at ``E(s+9)`` from a handshake at ``E(s+7)`` on.
CNT_INJECTIONS of release 1.1 is read in the same way in the testbench. A run
fails unless at least one probe falls on the last edge with the old value and
one on the first edge with the new value.

9.2 Runs
--------

The two runs are listed below. Both use no contexts, start with all four
resets together and clear ENABLE four turns before the end, as the runs of
section 4 do.

=============== ======= ==================================================================
Run             Turns   What it checks
=============== ======= ==================================================================
veto_controls   44      Slots 100 to 139 vetoed in every turn, single injections with a
                        veto of 6 turns. VETO_FORCE set and cleared in mid-turn over empty
                        slots, VETO_MASK set and cleared inside the vetoed block, and mask
                        changes whose handshake is at ``E(s+6)``, ``E(s+7)`` and ``E(s+8)``
                        of an injection in slot ``s``. The mask over running veto turns, one
                        slot vetoed again after the clear and one that runs out under the
                        mask, with its veto turns left read from the fill pattern. Both bits
                        at once, and CTRL read back whole after the changes outside the
                        injection turns. adc_clk reset with the mask set (late slots stay
                        vetoed) and with both set, dclk reset with the force set, aclk
                        reset with both set (both clear, LAST_INJECTION
                        kept), bclk reset with the force set (low through the sweep, high
                        before the next ``turn_marker``) and all four together, each at its
                        minimum length
last_injection  30      LAST_INJECTION and CNT_INJECTIONS after one injection and after
                        several in one turn, 16 reads near an injection's load with the
                        handshake from ``E(s+6)`` to ``E(s+9)``, CTRL.CLEAR, a write to 0x064
                        answered OKAY that changes nothing, and reads after an aclk, adc_clk,
                        dclk and bclk reset alone and after all four together, each at its
                        minimum length, then after the next injection
=============== ======= ==================================================================

The runs cover the findings of *Design Review* for release 1.2 as listed
below.

=========== ===================================================================================
Finding     Runs
=========== ===================================================================================
E3          last_injection (each reset alone and together, CTRL.CLEAR), veto_controls (aclk
            reset keeps LAST_INJECTION)
E4          veto_controls (VETO_MASK set through an adc_clk reset, late slots vetoed)
E5          veto_controls (VETO_FORCE set through a bclk reset and its sweep)
=========== ===================================================================================

9.3 Limits
----------

The release 1.2 runs do not cover the items below.

* The first slot decided late after an adc_clk reset is not specified to the
  cycle. The slots from 10 before to 4 after the reset's crossing are not
  compared, and the model checks that each of them decides alike with and
  without an estimate. The rest of that turn is compared as late.
* The edges at which CTRL.CLEAR clears LAST_INJECTION (*Interface*, section
  3.5) are not probed to the cycle, nor is the edge of a bclk reset. Reads
  away from the ``lastread`` probes are placed only where the register does
  not change from 12 crossings before the read to 40 after it.
* A CTRL write interrupted by an aclk reset is not run.

10. Re-alignment runs
=====================

An early or late ``turn_marker`` moves the slot counter and the turn count
while slots decided on the old count are still in the detector and the
divider. These runs place markers where that work meets the fill pattern's
two ports and the phase buffer's two ports. Any failed assertion at a
macro's ports, and any collision that the monitor of section 1.3 sees, stops
the run, and a run passes only on ``BENCH PASS``.

10.1 Runs
---------

The markers run of section 4 holds the re-alignment case of the 32-context
build. Slots 325 to 329 carry charges near 2000 over references of 0 to 300.
VETO_TURNS is 2 while they are armed, so each pass of them either detects
the bunch or counts its veto down, and writes back on port A. A second
marker comes four edges after a regular one, and later a missing marker is
followed by one four edges late. Three of the slots' fill words are read
back after the faults. CNT_INJECTIONS, LAST_INJECTION and CNT_RECORDS are
read before the first fault, and CTRL.CLEAR clears the counters once the
slots are disarmed and their veto has run out, so the end values count the
last wave alone.

The three runs below are outside the bench's list of twelve. ``make
bench-markers`` runs them, the first on the bench build and the other two
on a build with ``CONTEXTS`` at 54. That build compiles a copy of
``rtl/ipm.sv`` whose parameter default is 54, because the testbench
instantiates ``ipm`` without parameters. Each case file names its context
count, which the testbench compares with the CONTEXTS register.

================ ======== ====== ===============================================================
Run              Contexts Turns  What it checks
================ ======== ====== ===============================================================
marker_sweep     32       98     One marker every two turns: after a regular marker at counts 1
                                 to 20, 40, 80, 150 and 300, then after a missing one at counts
                                 1 to 20. The regular marker that follows an early one at count
                                 ``c`` comes at count 330 - ``c``, which covers the counts across
                                 the turn. Sixty fitted slots, every sixth from slot 2 to 314
                                 and slot 320 with six more above it, and every slot from 300
                                 to 30 are armed far below their charge with two veto turns, so
                                 nearly every word near the turn start is written back in every
                                 pass. Windows of 512 turns stay open to the end
marker_phase_54  54       24     Sixty fitted bunches injected in one turn, so that context 53
                                 owns slot 320 and six bunches find no context, with windows of
                                 16 turns and two veto turns. Markers at count 9 and at count
                                 14. At count 14 the phase of slot 320 decided before the marker
                                 reaches the phase buffer in the cycle in which frame 53 reads
                                 its word. The threshold is raised after the injection turn, so
                                 every counter is exact
marker_sweep_54  54       98     The sweep of marker_sweep, with contexts 51 to 53 on slots 308,
                                 314 and 320
================ ======== ====== ===============================================================

10.2 What is compared
---------------------

*Interface*, section 5.5 fixes that operation goes on after a re-alignment,
and *Specification*, section 3 that no macro address is read on one port in
the cycle in which the other port writes it. Which slots are passed and
decided around the marker, and what a window running across it reports, are
not compared. The runs therefore leave the items below free.

* The veto in the turn of each marker, and in the first 25 and the last 30
  slots of the turns before and after it.
* The records of windows that run across a marker, which are checked for
  context and slot only.
* CNT_INJECTIONS and CNT_ALLOC_FAIL in the two sweeps, because every armed
  slot there is detected in every second pass it makes.
* The veto turns left of a slot written back in every pass, of which a
  fill-word read expects only that at most one turn is left.

Everything else is compared as in section 4. A slot that is written back in
every pass is vetoed in every pass, so its veto is compared in every turn
outside the free ones. CNT_RECORDS, CNT_DROPPED, ACTIVE, ALLOC_FAIL,
RECORD_DROPPED, TURN_EARLY and TURN_MISSING are compared at the end of each
run.

11. Fit range run
=================

The run fit_range (``make bench-fit``, outside the bench's list of twelve)
drives the fit engine's denominator past its 48-bit range, where step 6 of
*Fit Engine*, section 4.3 clips it and the clip amount enters the step
exponents of steps 9 and 10. That needs ``X - h`` above 47, which takes
phase swings near the full scale of 16 bits over most of a 512-turn window
with a large constant regressor. No beam of the other runs comes near it.

================ ======== ====== ===============================================================
Run              Contexts Turns  What it checks
================ ======== ====== ===============================================================
fit_range        32       520    Four bunches injected in turn 1 in slots 40 to 43, with
                                 FIT_CONFIG 0xFF (``D`` = 15, ``k`` = 15) and windows of 512
                                 turns. The templates weigh samples 0 and 6 for the charge
                                 (47 to 113) and give a derivative beyond eight times the
                                 charge at a beam phase of 1000 or -1000, so the divider
                                 saturates on every phase. Each window starts with a phase at
                                 -32768, and a few more at -32768 follow (window phases 2 to 7,
                                 2 to 13, 5 to 7 and 2 to 3), the rest at 32767. The model
                                 clips the denominator in 136 to 197 of the 510 updates of each
                                 window, 701 in all, with ``q`` at 48. The four records, the
                                 veto and the counters are compared as in section 4
================ ======== ====== ===============================================================

The phase of each slot is set turn by turn through the beam generator of
section 2: the bunches sit at phase 1000 with ``a1`` = 8192 and ``a2`` = 0,
and an injection of no charge sets both previous values to -4000 in each
turn of a negative phase and to 0 in the turn after it. The threshold is 30,
and the reference is raised to 16383 two turns after the injection, so no
slot is detected again.

All four records are saturated (the header's saturated bit is set, the
offset reads -32768, the damping 0xFFFF and the tune 0 with no
oscillation), and the clip shows in the equilibrium phase ``mu`` of word 1
alone. With the load of ``clip_amount[0]`` removed from
``rtl/fit_engine.sv``, so that the clip amount stays 0, all four records
differ from the model's in ``mu`` (by 14 to 365 LSB) and the run fails.

