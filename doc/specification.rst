.. ============================================================================
.. specification.rst : block specification, floorplan and clocking
.. ============================================================================

==================================================
Veneer-IPM Injection Phase Monitor: Specification
==================================================

1. Overview
===========

The ``ipm`` block watches one button pickup of a storage ring with 330 bunch
slots (499.68 MHz RF, 2.64 us turn). In every bunch-clock cycle the front-end
ADC delivers the eight 10-bit samples of one slot. The block estimates the
charge and arrival phase of each slot, compares the charge with a stored fill
pattern to drive the experiment's injection veto, gives each newly injected
bunch a fit context, and fits the per-turn phase of every context over a
window of 512 turns. The fit is recursive least squares (RLS) on a
second-order autoregressive model, and its result is the injection phase
offset, synchrotron tune and damping of the bunch. Records leave on a 32-bit
valid/ready stream. Templates, thresholds and the fill pattern are written
over AXI4-Lite.

The block is built in IHP SG13G2 with the kit's SRAM macros and is hardened
flat as one level named ``ipm``.

1.1 Units
---------

The units are listed below in data-flow order.

===================== ================ =====================================================
Unit                  Clock            Function
===================== ================ =====================================================
sample_input          adc_clk, bclk    Port registers at the notch, 8-entry mesochronous
                                       FIFO into bclk, slot alignment to ``sample_marker``
timebase              bclk             Slot counter aligned to ``turn_marker``, turn count,
                                       phase-buffer write slot for the fit schedule
slot_estimator        bclk             Charge and derivative projections of the eight
                                       samples, coefficients -2 to +2
phase_divider         bclk             Pipelined signed divider, derivative sum over
                                       charge sum, one result per cycle
injection_detector    bclk             Fill-pattern read-modify-write per slot, veto
                                       decision, context allocation, AXI fill access
context_table         bclk             State, slot and phase count of every context in
                                       flip-flops
fit_engine            bclk             RLS update every 6 cycles, window-close arithmetic,
                                       record assembly
result_fifo           bclk, dclk       256-word SRAM FIFO, record commit pointer
                                       (section 2.1), whole-record flush
readout               dclk             32-bit valid/ready stream with record framing
axi_registers         aclk, bclk       AXI4-Lite slave, configuration, counters and
                                       status, fill-pattern access path into bclk
clock and reset       all              Root clock muxes, clock gates, reset and data
                                       synchronizers, each behind a wrapper
===================== ================ =====================================================

The estimator projects the samples onto two templates with coefficients in
-2 to +2, where a coefficient of 0 skips the sample. This is the projection
with punctured sampling of *Compressed Estimation ... with Punctured
Sampling*, section II (a multiply-accumulate unit that applies the
coefficients 1 and 2 by shift and 0 by not taking the sample) and section III
(the choice of coefficients that minimises the variance of the estimate). The
arithmetic, the detector rules and the veto pipeline are specified in
*Front End*, and the RLS arithmetic, schedule and record words in *Fit
Engine*.

1.2 Operation
-------------

The slot counter runs on bclk and is aligned by ``turn_marker``. Each sample
word crosses into bclk through the sample FIFO, is estimated, and is placed
in a small slot-indexed buffer that the detector reads at a fixed count of the
slot counter. The divided phase of a fitted slot is written to the phase
buffer at a fixed count as well. The veto for slot ``s`` is therefore driven at a
fixed number of bclk edges after the crossing of slot ``s``, independent of
the phase of adc_clk and of how the FIFO synchronizers resolve.

The detector reads the fill-pattern word of every slot once per turn. A charge
above the slot's reference by more than the threshold is an injection. It
starts the veto of that slot for the programmed number of turns and, if the
slot has fit enable and no context, allocates the lowest free context. The
phase of every fitted slot is written to the phase buffer once per turn, and
the fit engine updates each context once per turn in its own 6-cycle frame.
After the last phase of its window the context computes its result, writes a
4-word record into the result FIFO and is freed.

2. Clocks and modes
===================

2.1 Clocks
----------

The block has five clocks, named in the constraints as their ports.

========== ========== ============ ========================= ==================================
Clock      Period     Frequency    Source                    Logic clocked
========== ========== ============ ========================= ==================================
bclk       8.005 ns   124.92 MHz   Chip clock tracker, RF/4  Timebase, estimator, divider,
                                                             detector, contexts, fit engine,
                                                             result FIFO write side
aclk       16.010 ns  62.46 MHz    Same tracker, bclk / 2    AXI4-Lite registers
adc_clk    8.005 ns   124.92 MHz   Forwarded by the          Sample input registers, sample
                                   front-end, asynchronous   FIFO write side
dclk       10.0 ns    100 MHz      Readout serializer,       Result FIFO read side, readout
                                   asynchronous
scan_clk   40.0 ns    25 MHz       Tester                    Every flip-flop in scan shift
========== ========== ============ ========================= ==================================

aclk and bclk are timed as synchronous clocks with rising edges aligned at
the ports and aclk arriving later by the divider delay of the clock tracker.
The range of that delay is given in *Integration Notes*, section 2, and the
constraints use it. Paths between aclk and bclk are ordinary timed paths with
no synchronizer. A request from aclk to bclk is a level held until it is
acknowledged, because one aclk cycle spans two bclk cycles, and bclk captures
the address, data and mask when it accepts the request.

Every other crossing uses one of the schemes below.

==================== ====================== ===================================================
Crossing             Direction              Scheme
==================== ====================== ===================================================
Sample FIFO          adc_clk to bclk        Gray pointers, two-flop synchronizers
Result FIFO          bclk to dclk           Commit pointer by records, two-flop synchronizers
Result FIFO          dclk to bclk           Gray read pointer, two-flop synchronizers
FIFO side resets     each side to the other Two-flop synchronizer of the reset level
Port resets          port to own clock      Reset synchronizer with test bypass
==================== ====================== ===================================================

The result FIFO's commit pointer steps by one record of four words, so its
Gray code changes two bits at every record, and a capture that takes one bit
an edge late reads the old or the new value plus 3. The crossing is safe
because the read side issues at most one word a cycle and compares the
synchronized pointer for inequality alone, so a value seen torn for one cycle
releases no word that the new commit does not cover.

No configuration is needed by adc_clk or dclk logic.

2.2 Modes
---------

The block has two modes, set by the static inputs below.

========= =========== ========= ===================================================
Mode      test_mode   scan_en   Clock at the four roots
========= =========== ========= ===================================================
func      0           0         bclk, aclk, adc_clk and dclk
shift     1           1         scan_clk through every root mux
========= =========== ========= ===================================================

A clock mux (``ipm_clock_mux``) at each root selects ``scan_clk`` when
``test_mode`` is high, so every flip-flop shifts on the one test clock. In
``test_mode`` the reset synchronizers are bypassed, as *Resets*, section 4
describes.

2.3 Clock tree
--------------

Skew within each domain is at most 0.6 ns and insertion delay at most 2.7 ns,
SRAM clock pins included. Each of the four functional trees starts at its
root mux beside its clock pin. The SRAM clock pins are clocked about 0.30 ns
ahead of the flip-flops that feed them at the slow corner and about 0.15 ns
ahead at the fast corner. This gives every macro read path that margin and
shortens the delay that each macro input needs for hold, but does not remove
it (section 7.2).

From release 2.0 most registers that hold their value are clocked through
clock gates (section 8). Every gate is copied by place, at most 64 registers
a copy, and each copy enters its domain's tree three stages above the
registers, so that gated and ungated registers land together. The limits
above hold over gated and ungated sinks together, and each domain's mean
flip-flop arrival at the slow corner stays within 0.2 ns of release 1.2's.
The SRAM clocks stay ungated.

There are eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. Five
are on bclk and one each on aclk, adc_clk and dclk. No chain crosses from one tree to
another, and no chain ends on the first stage of a synchronizer. In shift mode
the trees may differ in insertion delay by more than the 0.8 ns window that
sign-off allows for port registers, so the registers at the scan ports are
kept on one arrival, either by balancing the trees in shift mode or by a head
and tail stage on a common branch.

2.4 Resets
----------

Each clock domain has its own active-low reset port with a reset synchronizer
on its own clock, and each FIFO is reset as a unit. The behaviour of each
reset alone, the synchronous assertion of the aclk and bclk resets and the
minimum length of every reset are given in *Resets*.

3. Memories
===========

All eight memories are kit macros behind one wrapper per type. The outline
sizes below are those of the kit LEF abstracts.

================ ================================= ================ ========== ===========================
Instance         Macro                             Size (um)        Clocks     Use
================ ================================= ================ ========== ===========================
fill_pattern     RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  bclk       One word per slot, port A
                                                                               writes, port B reads
context_state0-4 RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   bclk       RLS state of a context in
                                                                               five 64-bit words
phase_buffer     RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  bclk       Phase and charge, four
                                                                               turns of 64 contexts
result_fifo      RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  bclk, dclk Records, A write on bclk,
                                                                               B read on dclk
================ ================================= ================ ========== ===========================

Every wrapper returns read data two cycles after the request. The macro
registers the request at the first edge, and a capture register placed at the
macro's output pins samples the data at the second, with no logic in front of
it. This is needed because clock to data out at the slow corner is 6.56 ns
for the 512x32 and 5.2 ns for the others, against an 8.005 ns period.

The macros have no conflict handling. No address is read on one port in the
cycle that the other port writes it, and every word is written before it is
read. The BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied
high. Bit masks are tied to ones except on fill_pattern, whose host fields
(bits 15:0) and detector fields (bits 31:16) are written under separate
masks. The fill-pattern word is given in *Interface*, section 3.3, and the
phase-buffer word in *Front End*, section 5.3 (Phase-buffer write).

After every bclk reset a sweep of 330 cycles writes zero to every slot word of
fill_pattern, so that no read returns an unwritten word. A context's RLS state
is written whole when its fit starts, so no update reads a word of an earlier
owner. The phase of context ``c`` in turn ``t`` is written at phase-buffer
address ``{t mod 4, c}``, and a bank is reused only four turns later, so no
phase is overwritten before it is read.

4. Floorplan
============

4.1 Outline
-----------

The outline is an L: a square bounding box with a notch of one quarter of its
area at the north-east corner, which is left to the front-end ADC and its
reference beside the pickup input pads. The notch is half the box side in
each direction and carries no rows, pins, supply grid or routing, and the
abstract shows the L. The core follows the outline, notch edges included, at
a margin of 10 um. The size is derived in section 7.1.

4.2 Macro placement
-------------------

The placement follows the data flow from the inner corner of the notch, where
the sample bus enters, to the readout pins on the west edge and the AXI pins
on the south edge. The sample input registers, sample FIFO, estimator, divider
and detector form one cluster in the strip just south and west of the inner
corner, because the veto must leave at a fixed offset and the fill-pattern
read is the longest path in the cluster.

The macros are placed by script as listed below. All have their pins on the
bottom edge in R0, so MX turns the pin edge to the north. Every macro keeps a
20 um halo, and rows are cut under the macros and their halos.

================ ====================================== ============= =======================
Instance         Region                                 Orientation   Pin edge faces
================ ====================================== ============= =======================
fill_pattern     South-east quadrant against the east   MX            North, the detector
                 core edge, 150 um below the notch                    cluster
context_state0   North core edge, 80 um east of the     R0            South, channel 1
                 west core edge
context_state1   140 um channel below context_state0    MX            North, channel 1
context_state2   Two halos below context_state1         R0            South, channel 2
context_state3   140 um channel below context_state2    MX            North, channel 2
context_state4   Two halos below context_state3         R0            South, fit engine area
phase_buffer     West half, 80 um west of and 60 um     MX            North, fit engine area
                 below the inner corner
result_fifo      Against the west edge, above a 180 um  R0            South, FIFO and readout
                 band along the south edge                            logic in the band
================ ====================================== ============= =======================

The fit engine fills the two channels between the context strips and the area
below them. It joins the five state words, so many of its nets run from one
channel to another. They cannot cross a strip on Metal2 to Metal4, and the
80 um street between the stack and the west edge lets them pass at the west
end of the stack as well as at the east end (runs r08 and r09). The band along the south edge holds the result FIFO logic, the
readout and the AXI registers at their pins. The RAM of result_fifo is the
instance ``result_ram`` inside that unit.

4.3 Pin edges
-------------

Every port of the block lies on the edge segment listed below. Distances on
the south edge are from the west end, on the west edge from the south end, and
on the notch edges from the inner corner.

=================== =============================================== ====================
Edge                Ports                                           Segment
=================== =============================================== ====================
Notch, south edge   ``adc_clk``, ``adc_rst_n``, ``sample_valid``,   10 to 245 um
                    ``sample_data[39:0]``
Notch, west edge    ``sample_marker``, ``sample_data[79:40]``       10 to 245 um
South               ``test_mode``, ``scan_en``,                     40 to 150 um
                    ``scan_in[7:0]``, ``scan_out[7:0]``
South               ``aclk``, ``aclk_rst_n``                        170 to 175 um
South               ``s_axi_*``                                     200 to 650 um
South               ``turn_marker``, ``injection_trigger``,         48 um west of the
                    ``scan_clk``, ``bclk``, ``bclk_rst_n``,         inner corner to
                    ``injection_veto``                              under it
West                ``dclk``, ``dclk_rst_n``, ``readout_*``         30 to 180 um
=================== =============================================== ====================

This gives 84 pins on the notch edges, 132 on the south edge and 37 on the
west edge, 253 in all. Pins on horizontal edges are on Metal2 and pins on
vertical edges on Metal3.

4.4 Supply grid
---------------

The block's supply pins are TopMetal1 straps, VDD and VSS alternating, 4.0 um
wide and north to south at a same-net pitch of 75.6 um. They reach the Metal1
rails through stacked vias at every crossing. The SRAMs have Metal5 stripes
over their Metal4 supply pins, joined to the TopMetal1 straps. The core has no
Metal5 straps. Metal5 runs parallel to the rails, so a core strap could join
them only by a via stack along the whole rail, and such stacks cut every
vertical Metal2 and Metal4 track (run r07). TopMetal2 belongs to the chip, and signals route on Metal1 to Metal5. The
static IR budget and the assumed feed points are given in *Integration
Notes*, section 5.

5. Timing budget
================

5.1 Setup
---------

Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV and an
uncertainty of 3% of each period. After placement, with scan flip-flops,
clock gates, OCV and uncertainty in, the worst slack must be no worse than
-0.40 ns (5% of 8.005 ns). Long paths are cut in the RTL before routing.

The paths expected to bind, with their margin at the slow corner, are listed
below.

=============================== ==================================================== ==========
Path                            Arithmetic                                           Margin
=============================== ==================================================== ==========
fill_pattern read to capture    8.005 + 0.30 early clock - 6.56 macro - 0.33 OCV     about
register                        - 0.241 uncertainty - 0.15 setup                     1.0 ns
Other macro reads               8.005 + 0.30 - 5.25 - 0.26 - 0.241 - 0.15            about
                                                                                     2.4 ns
Veto output register to the     Output register at the south edge, 4.0 ns external,  about
``injection_veto`` pin          3.76 ns left for clock to output and the pin wire    3 ns
Multiplier second stage,        Pipelined in the RTL, measured at placement          closed at
divider stages                                                                       placement
=============================== ==================================================== ==========

5.2 Port budgets
----------------

The port budgets are the locked ones, listed below with the time that is left
inside the block for setup at the slow corner. The sample bus is timed against
the clock at its pin. Every other budget is timed against the mean arrival of
the clock at the port registers.

================= ========= ========= ========= ==========================================
Ports             Clock     Input     Output    Left inside (period - budget - uncertainty)
================= ========= ========= ========= ==========================================
``sample_*``      adc_clk   3.2 ns              4.56 ns to the input register
``turn_marker``   bclk      4.4 ns              3.36 ns to the south-edge register
``injection_*``   bclk      4.4 ns    4.0 ns    3.36 ns in, 3.76 ns out
``s_axi_*``       aclk      7.2 ns    7.2 ns    8.33 ns in and out
``readout_*``     dclk      4.5 ns    4.5 ns    5.20 ns in and out
``scan_*``        scan_clk  10 ns     10 ns     28.8 ns in shift mode
================= ========= ========= ========= ==========================================

Every minimum port delay is 0 ns, so hold at the port registers is closed
inside the block (section 7.2).

5.3 Hold
--------

Hold is closed at the slow, typical and fast corners in both modes with an
uncertainty of 50 ps. Cells inserted for hold over all corners and modes must
stay under 8% of standard-cell area. The budget is derived in section 7.2.

6. Verification figures
=======================

The testbench prints the figures below, which the limits hold as goals.

========================== ===================================================== =============
Figure                     Meaning                                               Bound
========================== ===================================================== =============
``slots_per_turn``         Fewest slots estimated in one turn of the sustained   at least 330
                           workload, ``sample_valid`` high
``context_updates_pct``    Updates made over updates due, all allocated          at least 100
                           contexts, sustained workload
``veto_latency_cycles``    Sample-bus input register to ``injection_veto``, in   at most 11
                           bclk cycles, worst over the run
``result_latency_turns``   Window close to the record's last word out,           at most 2
                           ``readout_ready`` high, worst over the run
========================== ===================================================== =============

Window close is the write of the window's last phase into the phase buffer.

7. Sizes and margins
====================

Macro timing, macro power and the macro outlines come from the kit's Liberty
models and LEF abstracts, and the cell area from synthesis. Figures that rest
on the SRAM models (read margins, the hold cells at macro inputs, IR drop
near the macros) are estimates until they are measured on the routed design.
Note that the kit characterises the SRAM fast corner at -55 C and the standard
cells at -40 C.

7.1 Outline
-----------

The macro area is the sum of the kit LEF outlines.

================ ====== =================== ==============
Macro            Count  Size (um)           Area (um2)
================ ====== =================== ==============
2P 512x32        1      685.49 x 219.77     150,650
1P 64x64         5      784.48 x 64.36      252,446
2P 256x32        2      702.83 x 136.97     192,533
Total            8                          595,629
================ ====== =================== ==============

The cell area is taken from synthesis. The RTL at ``CONTEXTS`` = 32 gives
85,679 cells with 1,233,381 um2 of standard cells, about twice the
600,000 um2 planned. At a starting utilization of 53% over the L, the core
area is

  A = (595,629 + 1,233,381) / 0.53 = 3,450,962 um2.

With a box side ``W``, a notch of ``W/2`` and a core margin ``m`` of 7.56 um,
the core L has the area ``(W - 2m)^2 - (W/2)^2``. Solving for ``W`` gives

  W = (4m + sqrt(16m^2 - 3(4m^2 - A))) / 1.5 = 2,165.2 um.

The half side is rounded up to a whole pair of rows (7.56 um), which gives a
box of 2,177.28 x 2,177.28 um with a notch of 1,088.64 x 1,088.64 um, a core
L of 3,489,799 um2 (3.49 mm2) as the floorplan builds it, and a utilization of
52.4%. Each 100,000 um2 of
cell area moves the side by about 58 um. The macros take 17% of the core, and
the widest (784.48 um plus two halos of 20 um, 824.5 um) fits the 1,068.6 um
core width of the west half.

The RTL is frozen at commit ``74158c1``, and the cell area above (1,233,381
um2, 85,679 cells) is that commit's synthesized netlist, so the outline is
fixed: a bounding box of 2,177.28 x 2,177.28 um with the notch of 1,088.64 x
1,088.64 um at the north-east corner. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

7.2 Hold budget
---------------

The macro inputs need the most hold cells. Data-input hold at the sharpest
slews of the kit tables is 1.03 ns at the slow corner and 0.40 ns at the fast
corner (address 0.85 ns and 0.34 ns), against a flip-flop clock to output of
about 0.36 ns and 0.14 ns. The early SRAM clock of section 2.3 adds 0.30 ns
and 0.15 ns of margin. With 50 ps of uncertainty the delay still missing on a
data input is

  slow: 1.03 + 0.05 - 0.36 - 0.30 = 0.42 ns,
  fast: 0.40 + 0.05 - 0.14 - 0.15 = 0.16 ns.

One ``sg13g2_dlygate4sd3_1`` (16.33 um2, about 0.6 ns at slow and 0.27 ns at
fast under a light load) covers both. The driven macro inputs are counted
below. Tied pins (BIST, ``*_DLY`` and the tied masks) need no cell.

================ ====== =================================== ===============
Instance         Count  Driven inputs per macro             Pins
================ ====== =================================== ===============
fill_pattern     1      A: MEN, WEN, ADDR 9, DIN 32, BM 32  86
                        B: MEN, REN, ADDR 9
context_state    5      MEN, WEN, REN, ADDR 6, DIN 64       365
phase_buffer     1      A: MEN, WEN, ADDR 8, DIN 32         52
                        B: MEN, REN, ADDR 8
result_fifo      1      as phase_buffer                     52
Total                                                       555
================ ====== =================================== ===============

The 528 address, data and mask pins are the "about 530" of the design review
(finding R7). The enables hold for 0.91 ns at slow and so take one cell each
as well. One cell on each of the 555 pins is 555 x 16.33 = 9,060 um2, 0.7% of
the synthesized cell area.

The other consumers are estimated as follows.

============================== ================================================ ==========
Consumer                       Arithmetic                                       Area (um2)
============================== ================================================ ==========
Macro inputs                   555 pins, one cell each                          9,060
Sample-bus inputs              82 inputs timed against the pin with 0 ns        6,700
                               minimum delay, fast insertion delay of up to
                               1.35 ns, five cells each
bclk to aclk paths             about 40 aclk endpoints captured from bclk       2,000
                               (read data, fill handshake), up to 0.70 ns of
                               aclk lag, three cells each
Scan shift and other ports     allowance for scan-port head and tail stages     5,000
                               and the south-edge registers
Total                                                                           22,760
============================== ================================================ ==========

The total is 1.9% of the synthesized cell area against a limit of 8%
(98,000 um2), which leaves about 75,000 um2 of margin. Against the planned
600,000 um2 it would be 3.8%, still inside the limit. Paths from aclk to
bclk gain hold margin from the lag and need no cells. The hold-cell area is
measured by corner and mode after clock tree synthesis and at every sign-off
run.

7.3 Veto latency
----------------

The veto latency is counted from the adc_clk edge that loads the sample-bus
input register to the bclk edge that drives ``injection_veto``. The word of
slot ``s`` is loaded by an adc_clk edge after bclk edge ``E(s)`` and no later
than ``E(s+1)``, where ``E(s)`` is the edge at which the slot counter marks
the crossing of slot ``s``. The steps in the latest case are listed below.

======================================================= ================= =========
Step                                                    Latest edge       Cycles
======================================================= ================= =========
Sample word in the input register (adc_clk)             E(s+1)            1
FIFO write (adc_clk)                                    E(s+2)            1
Write pointer through the synchronizer, FIFO read       E(s+5)            3
register, latest phase and resolution
Estimator coefficients and adder tree                   E(s+7)            2
Comparison with the fill-pattern word, decision         E(s+8)            1
register (word read on port B from E(s+5))
Release register                                        E(s+9)            1
Output register at the south edge                       E(s+10)           1
======================================================= ================= =========

The veto is released at ``E(s+10)`` from the slot counter and not from the
FIFO output, so its timing is constant from turn to turn and from one reset to
the next. Measured from the loading edge it lies between 9 and 10 cycles, one
cycle inside the limit of 11. A decision that is not ready at ``E(s+8)`` sets
the sticky decision-late status and the veto is asserted for that slot. The
register of every stage is given in *Front End*, section 2.1 (Pipeline of one
slot).

7.4 Fit schedule and product count
----------------------------------

A turn is 330 bclk cycles, which is 55 frames of 6 cycles, and frame ``f``
serves context ``f``. With at most 54 contexts frame 54 carries no update.
The frames are counted from the slot being written at the phase-buffer write
port, delayed by one cycle, so a phase is never read before it is written.
Frame ``c`` uses the current turn's phase of its slot if that slot has already
been written in the turn, and the previous turn's otherwise, so no phase waits
much more than one turn.

One update with the regressor (previous phase, phase before that, 1) takes the
products below. Products with the constant 1 are additions.

============================================= ==========
Step                                          Products
============================================= ==========
P times the regressor (3 rows x 2 terms)      6
Quadratic form of the regressor               2
Prediction                                    2
Gain (after one reciprocal)                   3
Parameter update                              3
Covariance update (6 entries of symmetric P)  6
Total                                         22
============================================= ==========

Five multipliers over six cycles give 30 product slots a frame, so 8 are free
in every frame that carries an update. The window-close arithmetic (offset,
tune and damping) takes 6 products and one reciprocal per context, and it runs
in the context's own lane of the schedule, directly after the last update.
A frame that closes a window therefore uses 28 of its 30 slots, the close
needs no queue, and all contexts closing in one turn take no longer than one
closing alone. The 6 close products are well inside the allowance of about 24
that the two-turn limit leaves.

The result latency is counted from window close, the write of the window's
last phase into the phase buffer. The budget in bclk cycles is listed below.

============================================== ===================
Step                                           bclk cycles
============================================== ===================
Phase buffer write to the frame's read         2 to 331
Read to record word 3 at the result FIFO       106
Commit, pointer crossing, prefetch and four    about 15
words at 100 MHz
Total                                          123 to 452
Limit (two turns)                              660
============================================== ===================

The worst case is 452 cycles, 1.37 turns. With every context closing in one
turn, records reach the FIFO at most once a frame (four words in 48 ns), which
is slower than the readout drains them (four words in 40 ns), so no backlog
forms. The schedule, the reservation table and the close arithmetic are given
in *Fit Engine*, sections 5 and 7.

7.5 FIFO depths
---------------

The sample FIFO has 8 entries and no full check, because adc_clk and bclk run
at one rate. A word is read four or five bclk cycles after its slot edge (the
port register, the FIFO write, two synchronizer stages and the read register),
so at most four entries hold unread words. A full flag computed from the read
pointer would see five or six words once the pointer had crossed back, and
would drop slots. Eight entries rather than four keep every entry that is
being read at least three cycles clear of its next write at any adc_clk
phase.

The result FIFO has 256 words. A record is 4 words, so the worst case of all
54 contexts closing in one turn (a whole train injected at once) is 216 words.
It fits with 40 words (10 records) to spare, and with ``readout_ready`` high
the 216 words leave in 2.16 us at 100 MHz, which is 0.82 of a turn. Under
back-pressure a record is dropped whole and counted when fewer than four words
are free at its first word. The read side reads up to four words ahead of the
readout into its own buffer, and their places in the memory are then free, so
64 or 65 records wait before one is dropped, 65 once the read-ahead holds the
head record.

7.6 Size by unit
----------------

The sizing parameter is the number of fit contexts, ``CONTEXTS``, accepted
from 32 to 54. The first synthesis gave 84,804 cells at 48 contexts and
82,567 at 32, so a context moves about 140 cells and no value in range comes
near the planned 31,000 instances. ``CONTEXTS`` is set to 32, the value that
comes nearest, and the planned size is replaced by the measured one. The
design is neither padded nor cut.

Each unit was synthesized alone with the flow's script at ``CONTEXTS`` = 32
(adders mapped to prefix structures, multipliers Booth-encoded), which gives
the sizes below. The plan's estimates are kept for comparison.

===================== ============== ============== ==================
Unit                  Planned        Measured       Standard-cell
                      instances      cells          area (um2)
===================== ============== ============== ==================
sample_input          1,500          2,790          65,066
timebase              (in detector)  140            2,270
slot_estimator        1,800          3,627          41,459
phase_divider         3,500          3,986          60,456
injection_detector    2,500          1,664          49,718
context_table         3,500          7,936          100,912
fit_engine            12,500         65,018         863,791
result_fifo           600            1,162          22,857
readout               400            151            2,616
axi_registers         3,500          3,290          50,878
Whole block, flat     30,000         86,472         1,236,135
===================== ============== ============== ==================

The whole block is smaller than the sum of its units because flat synthesis
shares logic across unit boundaries. The fit engine is 75% of the block. Its
five 24x18 multipliers alone take about 14,000 cells, and its pipeline
carries the whole RLS state of several contexts at once, because an update
spans more than one frame (*Fit Engine*, section on the schedule). The
flip-flops take 44% of the cell area. The size ceiling that the limits set
for synthesis is 1.5 times 62,000, which is 93,000 cells, and the block stays
under it. The count and setting of every synthesis are recorded with the
runs.


8. Clock gating
===============

From release 2.0 the registers that hold their value for most cycles are
clocked through clock gates instead of feedback multiplexers. The function,
the outline, the pins and the port timing stay those of release 1.2. This
section gives release 1.2's power, the load share of every register group,
the gates, their place in the clock trees, the timing of their enables, and
the saving that sets the goals.

8.1 Release 1.2 power
---------------------

Release 1.2's power is sign-off's power check on run r23's final database,
with its clock trees and extracted parasitics, on the workload run at the
typical corner (1.20 V, 25 C) in ``func`` mode. The groups are sign-off's.

=================== ========== =====================================================
Group               Power (mW) Contents
=================== ========== =====================================================
Clock               48.40      Root muxes, trunk and tree buffers, the shadow bank's
                               gate, and the switching of every clock net, the
                               flip-flops' clock pins included
Sequential          65.95      Flip-flops and their tie cells
Combinational       37.50      Logic, repair and hold buffers
Macro               7.96       The eight SRAMs
Leakage             0.02       Included in the groups above
Total               159.82
=================== ========== =====================================================

The table below splits the same figures by unit (``scripts/power_by_unit.tcl``
on the final database and sign-off's ``power/instances.tsv``). A flip-flop,
its tie cell and a macro belong to the unit in their names. A gate that
synthesis or the back end named belongs to the unit of the nearest named
instance over signal nets. Registers that synthesis named after a top-level
net (unit outputs such as ``fifo_data``) are under ``ipm``. The clock
network is given per domain. The sums equal sign-off's groups to 0.01 mW.

===================== ============ =============== ======= ========
Unit                  Sequential   Combinational   Macro   Total
                      (mW)         (mW)            (mW)    (mW)
===================== ============ =============== ======= ========
fit_engine            40.25        30.53           3.15    73.93
injection_detector    5.01         0.73            4.50    10.24
sample_input          4.17         1.89                    6.06
phase_divider         4.81         0.92                    5.73
context_table         3.97         0.63                    4.60
ipm (top level)       2.46         1.85            0.20    4.51
slot_estimator        1.73         0.65                    2.38
axi_registers         1.96         0.18                    2.15
result_fifo           1.52         0.11            0.11    1.74
Others                0.07         0.01                    0.08
Clock tree, bclk                                           43.17
Clock tree, adc_clk                                        3.91
Clock tree, dclk                                           0.77
Clock tree, aclk                                           0.55
===================== ============ =============== ======= ========

A flip-flop of sg13g2_sdfrbpq_1 that holds its value draws 4.56 uW on bclk
(the mean of the 956 bclk flip-flops whose group loads in under 1% of the
cycles), nearly all of it on its clock pin's edges, and its share of its
leaf buffer and leaf net is 2.31 uW on average. A held flip-flop on bclk
therefore costs about 6.9 uW, or about 73 mW for the 10,632 bclk flip-flops
together. This is what gating takes back.

8.2 Register groups and their load share
----------------------------------------

A register group is one declared variable of the RTL (indices and structure
fields folded in). Its load share is the share of its own domain's cycles in
which its enable is true on the workload run, where the enable holds every
condition that loads the register, a synchronous reset included. ``make
register-activity`` measures it: Yosys flattens the RTL and extracts each
flip-flop's enable, a counter is added for every distinct enable, and the
unchanged testbench runs the workload on that netlist, which must pass. It
writes the whole list of groups (``build/activity/register_groups.tsv``). The
summary by unit and domain for release 1.2's RTL is below. The counts are
those of the RTL after ``opt_dff``; synthesis later removes 460 constant or
unread bits, so the netlist has 11,440 flip-flops.

===================== ========= ========== ========== =========== ==========
Unit                  Domain    Flip-flops Under 1/2  Under 1/6   Mean share
===================== ========= ========== ========== =========== ==========
fit_engine            bclk      7,247      4,602      4,602       0.471
context_table         bclk      814        704        704         0.136
axi_registers         aclk      227        216        216         0.049
axi_registers         bclk      376        167        167         0.557
sample_input          adc_clk   763        656        656         0.248
sample_input          bclk      106        1          1           0.991
result_fifo           dclk      228        164        164         0.281
result_fifo           bclk      92         12         12          0.870
slot_estimator        bclk      280        160        0           0.575
injection_detector    bclk      908        72         72          0.921
readout               dclk      36         35         35          0.029
phase_divider         bclk      745        0          0           1.000
timebase, resets,     all       70         0          0           1.000
phase buffer output
All                   all       11,892     6,789      6,629       0.504
===================== ========= ========== ========== =========== ==========

Every bclk and adc_clk group of 8 or more flip-flops that loads in fewer
than half of the cycles has a gate, except the two below. The gates of the
RTL are listed below by unit, with the flip-flops under them and their
enable's share on the workload run (``make register-activity`` on the gated
RTL, where a gated register's load condition is its gate's enable).

===================== ========= ====== =========== ========== ================================================
Unit                  Domain    Gates  Flip-flops  Share      Enables
===================== ========= ====== =========== ========== ================================================
fit_engine            bclk      8      4,565       0.167      The frame-cycle registers ``at[0]`` to ``at[5]``
                                                              (one gate each, the lanes under cycle 1),
                                                              cycles 2 or 3 for ``p_step``, cycle 1 or reset
                                                              for the lane flags
context_table         bclk      32     800         0.003      One per context: allocation, priming, command,
                                                              reinjection or reset
sample_input          adc_clk   8      656         0.125      One per FIFO entry: write and entry select
axi_registers         bclk      4      167         under      Shadow bank (turn start or reset), fill read
                                                   0.004      data, last injection, slot statistics
result_fifo           bclk      1      21          0.001      Record write or reset
slot_estimator        bclk      4      160         0.25       One per estimate entry
injection_detector    bclk      4      70          under      Fill access served, fill response, sweep,
                                                   0.003      trigger window
All                             61     6,439
===================== ========= ====== =========== ========== ================================================

The aclk and dclk registers stay ungated (397 flip-flops that load in
under 1% of the cycles). Their trees are two levels deep, and a gate with
the buffer beside it and its leaves puts its registers a stage and about
0.17 ns later than two levels of buffers, so the mean arrival of these
mostly gated domains moved by 0.20 ns (aclk) and 0.24 ns (dclk) in run r27's
trial tree, against the 0.2 ns of section 8.4. Their saving was estimated
at 1.4 mW.

Two groups of the fit engine stay ungated: ``clip_amount`` (28 flip-flops)
and ``h_late`` (25) are delay lines whose entries (7 and 5 flip-flops) each
load in a different frame cycle, so a gate for the whole array would run in
four or five of the six cycles, and each entry alone is under 8 flip-flops.
Groups under 8 flip-flops stay ungated unless they share an enable with a
gated group. The pipelines that load in every cycle (the multipliers, the
reciprocal, the square root, the CORDIC, the phase divider, 3,390 flip-flops
in all) and the six 32-bit counters of the register file, which are written
as ``count + pulse`` and so load in every cycle, stay ungated too.
Synchronizers, reset synchronizers and the FIFO pointers' synchronizer stages
are never gated.

An array whose entries each have a gate is declared packed, because Yosys
maps an unpacked one to a memory and refuses a memory with several write
clocks. The variable names are those of release 1.2.

8.3 Gates and copies
--------------------

Every gate is an ``ipm_clock_gate``, the kit's latch-based gate
``sg13g2_slgcp_1`` behind the wrapper, written in the RTL. The RTL has one
gate for each enable. Its ``scan_en`` input takes the ``scan_en`` port, so in
shift mode every gated register shifts, while capture runs on the functional
enables and their faults stay testable. An enable holds every condition that
loads its registers: the load itself, a synchronous clear (CTRL.CLEAR), the
fill sweep, and a synchronous reset, so that a register with a synchronous
reset keeps its clock in reset. A register with an asynchronous reset resets
without a clock. The SRAM clocks stay ungated, because their chip enables
already stop them and their clock pins keep release 1.2's early arrival.

The placement stage cuts the registers of each gate by place and gives each
part its own copy of the gate, on the gate's clock, enable and scan enable,
beside the register nearest the middle of the part. A part is cut first at
the middle of every context_state strip that it reaches across, as the bclk
tap regions are, then halved at the middle of its longer side until its
registers' box is at most 400 um wide plus high, so that no register is
more than about 200 um from its copy, and last cut into parts of at most 64
registers. The copies are listed with their register count and span in
``place_gates.txt`` of the flow folder.

8.4 Gates in the clock trees
----------------------------

Each copy drives one sg13g2_buf_16 beside it, which drives the leaves of its
registers (at most 8 leaves of at most 8 registers). A gated register is thus
three stages below its copy: the copy, the buffer and the leaf. At the slow
corner these three put it about as late as three levels of buffers, and
about 0.17 ns later than two (run r27's trial tree). The tree below each tap
is built from the registers up, and a copy enters it three levels above the
registers where the tap's ungated registers need three levels or more, and
two levels above them elsewhere, so a tap with few ungated registers gives
them a second level. Where copies enter two levels above the registers,
each ungated branch at that level gets a sg13g2_buf_8 ahead of it, which
halves the difference. The taps are balanced as before, over gated and
ungated registers together, and a domain whose latest tap is earlier than
release 1.2's mean arrival at the same stage is raised to it. In run r27's
trial tree (estimated wires, slow corner, ``func``) this gave bclk a skew of
0.524 ns with its SRAM pins, against 0.649 ns without the delay cells, and
mean arrivals within 0.11 ns of release 1.2's at the same stage in every
domain.

The tree stage balances on placement estimates. The post-route ECO corrects
the tree on extracted wires, in three clock rounds ahead of its setup and
hold rounds. At the typical corner, a leaf whose sink slew passes 0.145 ns
has its sinks cut at their widest gap, and the far group gets a buffer of
its own. At the slow corner, a tap that holds the latest bclk sink, more
than 0.57 ns after the earliest, loses delay cells from the chain ahead of
it. A tap that launches a setup path under zero slack loses delay cells
too, within the setup slack of its own registers. Then the SRAM lines are
trimmed as before. In shift mode, the last scan balance cell of a tree
whose mean arrival is more than 0.15 ns after release 1.2's is taken a
size down. The setup round may then delay the leaf of a failing capture
register, within the same 0.57 ns of the earliest sink (``flow/eco.tcl``).
Run r29 needed these rounds: its bclk skew was 0.656 ns, its dclk shift
mean 2.209 ns, and five registers had 162 ps of clock slew.

A copy fed from a leaf would put its registers about 0.8 ns after the
others at the slow corner (the gate, two sg13g2_buf_16 and a sg13g2_buf_8 at
a fanout of 8 on release 1.2's shadow bank, run r23), which breaks both the
skew and the insertion limit.

Every clock target of section 2.3 holds over gated and ungated sinks together:
skew within a domain at most 0.6 ns, insertion at most 2.7 ns with the SRAM
clock pins, and the SRAM clock pins 0.2 to 0.4 ns ahead of their flip-flops
at the slow corner, in both modes at three corners. Each domain's mean
flip-flop arrival at the slow corner must stay within 0.2 ns of release
1.2's in both modes, because the port budgets and the hand-off Liberty count
from it. Release 1.2's means (``scripts/clock_trees.tcl`` on run r23's final
database, extracted) are below. The clock-tree script compares against them
and reports the gated and ungated flip-flops of each domain apart.

======== ============== ===============
Domain   func, slow     shift, slow
======== ============== ===============
bclk     1.941 ns       1.960 ns
aclk     1.193 ns       1.884 ns
adc_clk  1.124 ns       2.024 ns
dclk     0.846 ns       1.982 ns
======== ============== ===============

8.5 Enable timing
-----------------

A gate's clock pin sees the clock earlier than its registers by the tree
below the gate, and the latch must hold the enable before the clock rises.
An enable path therefore has the bclk period less that delay, less the
latch's setup, less the 1 ns that the fit engine's timing rule keeps for
wires, uncertainty and OCV (5% derate on a 6 to 7 ns path is about 0.35 ns
alone).

=============================================== ===========
Term                                            Slow corner
=============================================== ===========
Period (bclk, adc_clk)                          8.005 ns
Delay below a copy: the gate, a sg13g2_buf_16   0.60 ns
and a sg13g2_buf_8 leaf
Latch setup (sg13g2_slgcp_1, GATE)              0.20 ns
Wires, uncertainty and OCV                      1.00 ns
Budget for the enable path                      6.20 ns
=============================================== ===========

The delay below a copy is taken from release 1.2's shadow-bank tree at the
slow corner (gate 0.25 ns driving one sg13g2_buf_16, a sg13g2_buf_16 at a
fanout of 8 0.18 to 0.24 ns, a leaf 0.13 ns). The budget includes the
enable's own fanout to its copies, at most about 40 for the largest gate,
which the placement stage buffers. ``scripts/gate_enables.tcl`` reports each gate's enable at synthesis
against the budget, and the gating check's slack at placement (target -0.40
ns, as every path) and after the tree. Sign-off's slack check includes the
gating checks in both modes at every corner.

At synthesis every enable meets its budget. ``scripts/gate_enables.tcl`` on
the synthesized netlist, with ideal clocks, no wires and each stage that
drives more than 8 pins counted as the buffer tree that the placement stage
puts there (0.25 ns a level), gives a worst margin of 1.81 ns, on the
context table's gate of context 30, whose enable decodes the fit engine's
command index. The fit engine's gates take their enables straight from the
``at`` register and have 2.8 ns or more. No enable had to be pipelined.

8.6 Expected saving and goals
-----------------------------

The saving is estimated per gated flip-flop from release 1.2's final
database (``scripts/gating_estimate.py``). A gated flip-flop saves its held
power and its share of its leaf, both measured there, in every cycle in
which its gate is closed: (4.56 uW + leaf share) x (1 - share) on bclk and
adc_clk, with 2.69 uW held on aclk and 4.30 uW on dclk. Against that count
the copies of the gates at full clock rate (1.94 uW each on bclk, release
1.2's shadow-bank gate) and, for each gated flip-flop, one toggle of its raw
data input in three cycles (0.020 pJ at the D pin), which the feedback
multiplexer held still before. The multiplexers' own power that goes is not
counted. The upper levels of the trees are assumed unchanged.

===================== ============ ============ ============
Gates                 Flip-flops   Saving (mW)  Cost (mW)
===================== ============ ============ ============
fit_engine, at[k]     4,219        24.28        3.71
context_table         800          5.42         0.74
sample_input          656          4.03         0.59
fit_engine, others    215          1.26         0.19
All others            813          4.38         0.62
All                   6,703        39.37        5.85
===================== ============ ============ ============

6,703 of the 6,836 gated flip-flops have a name in release 1.2's database;
the others are counted as nothing saved. The estimate is 159.82 - 39.37 +
5.85 = 126.3 mW on the same workload, 21% below release 1.2. It is lower
than 135.8 mW, 15% below release 1.2.

The layout differs from that count in four ways, which the goal includes.
The aclk and dclk registers stay ungated (section 8.2), which gives up
1.38 mW of saving and 0.24 mW of cost. The copies are cut by span as well
as by count (section 8.3), so run r27's placement has 322 gates and copies
where the count assumed about 140, which adds 0.35 mW at 1.94 uW each. Each
copy's sg13g2_buf_16 adds about 3.1 uW at its gate's share (0.47 mW for 153
copies in the design review, *Design Review*, section 4, G4), 0.99 mW in
all. The fit engine's step gate is open in two cycles of six rather than
its counted share, 0.21 mW. The estimate for the layout is therefore 126.3
+ 1.14 + 0.35 + 0.99 + 0.21 = 129.0 mW, 19% below release 1.2, and the
power goal is ``power_mw`` at most 129.0.

Synthesis gives back the feedback multiplexers: release 1.2's RTL
synthesizes to 86,668 cells and 1,239,449 um2, the gated RTL to 76,932
cells and 1,146,522 um2, 92,927 um2 (7.5%) less, with 79 gates (2,437
um2). The copies, about 150 in all, add about 70 gates (2,200 um2) and a
sg13g2_buf_16 each (6,800 um2), so the layout is expected to come out near
80,000 um2 below release 1.2's. The area goal is release 1.2's: ``cell_area_um2`` at
most 1,762,270 (run r23). Both goals are in ``signoff/ipm.toml``.

8.7 Verification of the gates
-----------------------------

The locked testbench runs unchanged on the gated RTL, on the synthesized
netlist and on the final one, in every run. Equivalence is checked between
the RTL and the netlists by sign-off. A mutant that survives in a gate's
enable gets stimulus in an existing run. The four-state reset simulation
and the scan shift simulation run on the views that release 1.2 used, with
the gates in. The design review's rows for the gating (*Design Review*,
section 4) give the test or run of each finding.
