.. ============================================================================
.. r14-trunk-and-pin-buffers.rst : clock trunk for the L, SRAM pin buffers
.. ============================================================================

=================================================
r14: clock trunk for the L and SRAM pin buffers
=================================================

r14 keeps r13's floorplan and changes two things that r13's record traced
every remaining miss to. Its stages up to the route ran from ``make`` on
the committed files of commit ``629d927``, on the default 8 threads and 12
for the route stage. The ECO stage then ran by ``make eco`` on six threads
at commit ``db78e0c``, and ``make signoff`` ran finish and sign-off at
commit ``32ccb35``, where the ECO joined the chain with the same stage key,
so that make took its database as built. Synthesis and the floorplan were taken from r13's build, whose keys
are unchanged.

Cause
=====

r13's sign-off misses all sat at the SRAMs of the stack. The tree builder,
run once over the whole L, put the bclk root in the middle of the bounding
box and jumped its last levels over the context_state strips, so bclk had
1.144 ns of skew at slow and 3.139 ns of insertion, and the context_state
clocks reached their pins up to 0.134 ns after the flip-flops that feed
them instead of 0.2 to 0.4 ns before. A late SRAM clock takes its read
data late (setup -0.440 ns, context_state3 into the multipliers) and
captures its write data late (hold -0.354 ns, context_state4 and
context_state2). The slew and capacitance misses were SRAM pins driven or
loaded from across a strip.

Fixes
=====

* **SRAM pin buffers** (``flow/macro_pins.tcl``, in the place stage). Every
  SRAM output drives a buffer at its pin, every SRAM input is driven by one,
  and each net that crosses an SRAM gets a buffer at its driver. The pin
  nets are dont_touch, and scan stitching now taps such a net through a
  buffer of its own (it stopped on ODB-0373 in the first attempt of this
  run).
* **Clock trunk for the L** (``flow/cts.tcl``). Each root mux drives a
  sg13g2_buf_16 beside it, and a placed trunk of sg13g2_buf_16 every 600 um
  runs up a spine east of the stack and along a rail to a hub in each half
  of the south arm. Each stack channel is a region of its own, and the
  south arm is cut in columns and rows. Below each tap the sinks are cut at
  the median of the longer side into at most eight parts, each with a
  buffer at its middle, down to eight sinks, so that no clock net can pass
  Liberty's fanout of 8 (the stage stops if one does). Taps are balanced
  with delay cells, and every SRAM clock pin and the shadow clock gate get
  a line of their own, landed 0.3 ns ahead of the flip-flops that feed
  them. The builder's own tree (``clock_tree_synthesis -clk_nets``) was
  tried below the taps first: on regions cut to 250 sinks it drove all 32
  clusters of a region from its root net, since it buffers only branches
  longer than its buffer distance.
* **scan_clk feed** (``flow/balance.tcl``). The bclk mux beside the
  scan_clk pin takes the pin's net with no repeater, and the other three
  feeds share one buffer at the pin, which took bclk's shift arrival from
  2.363 to 2.204 ns.

Placement, tree and global route
================================

The pin buffers left placement where r13 was (-1.355 ns on the calibrated
estimates). The trunk took setup after the tree stage from -1.212 to -1.041
ns and the hold cells of the pre-route rounds from 756 to 593, and global
route gained 0.13 ns over r13 before its repair.

============================== ================ ================
Figure                         r13              r14
============================== ================ ================
Placement WNS / TNS (ns)       -1.355 / -8.622  -1.355 / -8.723
Cells after placement          102,134          102,719
Setup after the tree (ns)      -1.213 / -56.3   -1.041 / -38.7
Hold cells before routing      758              593
Global route overflow          0                0
Setup on global route (ns)     -0.874 / -71.9   -0.886 / -44.7
Setup after its repair (ns)    -0.210 / -1.971  -0.171 / -1.203
Hold after its repair (ns)     -0.219           -0.158
============================== ================ ================

The trunk's figures on placement estimates after the hold rounds, from
``scripts/clock_trees.tcl`` with ``PARASITICS=placement``:

======== ================= ================= =================
Tree     func slow         shift slow        func fast
         skew / insertion  skew / insertion  skew / insertion
======== ================= ================= =================
bclk     0.438 / 2.273     0.438 / 2.293     0.334 / 1.251
aclk     0.289 / 1.526     0.289 / 2.343     0.216 / 0.826
adc_clk  0.136 / 1.269     0.136 / 2.326     0.131 / 0.629
dclk     0.334 / 0.910     0.334 / 2.220     0.137 / 0.414
======== ================= ================= =================

Every SRAM clock pin landed 0.260 to 0.324 ns ahead of its flip-flops at
slow on those estimates.

Detailed route
==============

The route stage ran to its end under ``make`` in 122 minutes on 12 threads,
with a second run (r14a, main's old tree on the same placement) beside it
for the first hour. r14a reached no router violation in 67 minutes and was
stopped in its second antenna turn to give r14 the cores.

.. code-block:: text

   pass   0       1       2       3      4    5   6   7   8
   r13    98,853  63,602  58,363  2,073  54   1   1   0
   r14    98,294  64,583  58,633  2,214  105  17  14  14  0

   antenna nets after routing 246, after the stage's turns 27, 3 and 0

Sign-off without the ECO
========================

``make signoff SIGNOFF_FLAGS=--record`` on the route stage's database (the
chain of commit ``2f73b7f``) gave SIGNOFF OPEN with 27 checks passing and
only slack and electrical open. Clocks, routing, antenna, DRC and LVS
passed. Its first attempt stopped at the netlist: the trunk gives a
buffer's output net the buffer's own name, which Verilog does not allow,
and finish now renames such nets (2,540 of them).

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       setup -0.240 ns at slow in func (11 endpoints, TNS -1.61 ns),
            ``lookup_slot[0]`` to ``decide_veto_left[3]``; hold -0.252,
            -0.160 and -0.253 ns at slow, typical and fast in func
            (``context_state4`` ``A_DIN[41]`` at slow, ``s_axi_awaddr[7]``
            at typical and fast), -0.252, -0.155 and -0.127 ns in shift
electrical  6 pins over the slew limit at slow, all on one net
            (``net66382``, a sg13g2_buf_1 driving six sg13g2_buf_1 and
            four antenna diodes, 2.554 ns against 2.507); 99 ports meet
            logic with no buffer between
clocks      passed
=========== ==============================================================

The port-buffer item also failed in r13 (71 ports), where the electrical
row of the pending list covered it unread: the flow has never buffered its
ports.

Post-route ECO
==============

The ECO stage (``make eco``, commit ``db78e0c``) then ran on the same
routed database, on six threads, with two changes from run r13's trial of
it: antenna diodes leave their nets during a round, because the timer
counts them against Liberty's fanout limit and ``repair_design`` split 19
diode nets into sg13g2_buf_1 strings on r13, and the hold rounds leave
alone every net with under 0.8 ns of setup slack at slow, because one
fast-corner delay cell put 18 write-back registers 0.2 ns under setup on
r13. The stage's own table, on its own extraction:

.. code-block:: text

   mode   corner   state    setup_wns  setup_tns   hold_wns   hold_tns   slew    cap
   func   slow     before      -0.434     -3.981     -0.433     -5.818      6      0
   func   slow     after       -0.139     -0.632      0.058      0.000      6      0
   func   typical  after        2.395      0.000      0.051      0.000      0      0
   func   fast     before       2.735      0.000     -0.250     -5.200      0      0
   func   fast     after        2.735      0.000      0.005      0.000      0      0
   shift  fast     before      26.537      0.000     -0.199     -4.240      0      0
   shift  fast     after       26.539      0.000      0.005      0.000      0      0

   hold cells added 165, 20, 34 in func (fast, typical, slow), 12 in shift
   fast; 477 nets rerouted with no router violation; 17 antenna nets
   repaired in one turn; 20 minutes for the route step

The stage's timer read setup and hold about 0.19 ns worse than sign-off
on this database. Its extraction named each trunk net after its driver,
and OpenSTA took the SPEF's internal nodes of those nets for pins of the
driver (STA-1652, over 1,000 times), so about 2,500 clock nets kept their
placement estimates. The tree stage now names every net apart from its
driver. The ECO therefore repaired more hold than sign-off needed, which
cost no setup, as the sign-off below shows.

Sign-off with the ECO
=====================

With the ECO between route and finish (commit ``32ccb35``), ``make signoff
SIGNOFF_FLAGS=--record`` ran finish and the whole ``signoff run`` on the
ECO's database. The verdict was SIGNOFF OPEN, with 27 checks passing and
only slack and electrical open, both on the pending list. Hold passes in
both modes at every corner. ``runs/signoff.csv`` is from this run.

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       setup -0.129 ns at slow in func (6 of 23,355 endpoints, TNS
            -0.554 ns), ``lookup_slot[1]`` to the injection detector's
            ``decide_veto_left[3]``; hold +0.091, +0.088 and +0.015 ns
            in func and +0.140, +0.068 and +0.026 ns in shift at slow,
            typical and fast
electrical  6 pins over the slew limit at slow on ``net66382`` (2.555 ns
            against 2.507), which the ECO did not reach because its
            rounds take the net's four antenna diodes off; 80 ports meet
            logic with no buffer between (19 fewer than before the ECO,
            since its hold cells sit at inputs)
clocks      passed
routing     passed: no short, no open, no spacing marker
antenna     passed
drc         passed under the kit's decks, no waiver
lvs         passed, the SRAMs as the kit's black boxes
=========== ==============================================================

=========================== ============== ============== ==============
Figure                      r13            r14, no ECO    r14
=========================== ============== ============== ==============
Setup at slow, func (ns)    -0.440         -0.240         -0.129
Setup TNS (ns)              -5.50          -1.61          -0.554
Setup endpoints missing     39             11             6
Hold, worst (ns)            -0.354         -0.253         +0.015
Slew / capacitance pins     28 / 17        6 / 0          6 / 0
Ports without a buffer      71             99             80
Router violations           0              0              0
Wire length (m)             6.13           6.05           6.06
Cell area (um2)             1,770,490      1,755,301      1,759,220
Power (mW)                  166.08         159.27         159.31
=========================== ============== ============== ==============

The worst setup path is the injection detector's veto decision: 6.7 ns of
logic from the slot lookup register, with one sg13g2_buf_4 driving 271 fF
on the way. The ECO's setup round only sizes cells on a routed database,
and it judged the path on its mistimed clock nets (see above).

The project's own scripts on the ECO's database, run by ``make signoff``:

======================= =====================================================
Script                  Result
======================= =====================================================
clock trees             every tree within 2.7 ns of insertion in both modes
                        at every corner (bclk 2.094 ns in func and 2.112 ns
                        in shift at slow, adc_clk 2.201 ns in shift); bclk
                        skew 0.606 ns at slow against 0.60 (missed), 0.374
                        and 0.249 ns at typical and fast; every SRAM clock
                        0.231 to 0.382 ns ahead of its flip-flops at slow,
                        except context_state0 at 0.424 ns (missed, 0.4 at
                        most)
hold-cell area          824 cells, 13,412 um2, 0.76% of 1,759,220 um2
                        (limit 8%), 231 of them from the ECO
scan shift              SCAN PASS, 8 chains, longest 2,031
four-state reset        FOURSTATE PASS, 24 turns after reset, 16 words out
TopMetal2               no shape in the database or the GDS
floorplan rules         pass
hand-off views          every view built; the read-back of the func slow
                        view failed on 123 of 466 port slacks of the bclk
                        domain (``turn_marker``, ``injection_veto``, the
                        scan ports of chains 0 to 4), which move by up to
                        6.8 ps more than the standalone SDC's numbers
                        predict against the check's 5 ps, so the later
                        views were not read back
======================= =====================================================

The view check compares the standalone SDC, whose port delays count from
the mean clock arrival, with the committed SDC, which takes the register
whose clock lands nearest that mean. On the trunk the bclk registers' late
arrivals sit in steps, so the nearest one is a few picoseconds off the mean.
That cause is read from the check's lines and has not been traced further.

The stitch stage's chain table (``stitch_chains.txt``), which the scan
shift test reads, was copied by hand from r14a's build together with the
stitched database, whose copy into r14's build had left the table behind.
Both come from the same stitch run.

Next
====

* The veto decision path: let the ECO's setup round buffer the 271 fF net,
  or pull ``lookup_slot`` towards the detector, now that the ECO times the
  clock nets on their extraction.
* The net of the six slew pins: let ``repair_design`` see the antenna
  diodes' load on nets that carry them, or size the net's sg13g2_buf_1
  in the ECO.
* Port buffers: placement now buffers every switching port. On r14's
  placement that left 16 of 253 ports without a buffer (the clock ports,
  two constant outputs and the scan outputs, which stitching buffers). Not
  yet routed.
* The bclk skew (6 ps over) and the context_state0 clock (24 ps early):
  one delay cell less on that SRAM line, and the tap balance on extracted
  rather than estimated arrivals.
* The view check's 5 ps against the trunk's arrival steps.
