.. ============================================================================
.. r15-sram-lines-and-setup-eco.rst : SRAM clock lines and setup moves in ECO
.. ============================================================================

=====================================================
r15: SRAM clock lines and setup moves in the ECO
=====================================================

r15 routes the two changes that r14 left unrouted, the port buffers at
placement (commit ``c044735``) and clock and scan tap nets named apart from
their drivers (commit ``062e5bc``), and moves the last clock and setup
fixes into the post-route ECO. Placement, stitching, the tree stage and the
route ran from ``make`` on the committed files of commit ``c42a47d``, on 8
threads and 12 for the route stage. The ECO and ``make signoff
SIGNOFF_FLAGS=--record`` then ran at commit ``33c61ce`` on the routed
database. Synthesis and the floorplan were taken from r14's build, whose
keys are unchanged.

Cause
=====

r14 missed four items, each by a small amount, and each traced to a figure
taken on estimates where the extracted route was needed.

* The SRAM clock lines were landed 0.30 ns ahead of their flip-flops on
  placement estimates. Extracted, the offsets spread from 0.231 to 0.424 ns
  (context_state0 over the 0.4 ns bound), and the ten bclk SRAM pins were
  the tree's ten earliest sinks, so the earliest of them set the bclk skew
  of 0.606 ns.
* The worst setup path, the veto decision from ``lookup_slot``, crossed a
  sg13g2_buf_4 that drove 271 fF to loads off the path. The ECO's setup
  round only sizes cells, and sizing cannot lighten a net.
* The six slew pins hung on one sg13g2_buf_1 that drove 0.381 pF of routed
  wire. ``repair_design`` times a net on its own wire estimate, and run on
  r14's routed database with the diodes on it found nothing to repair.
* The ECO's timer read the trunk's clock nets on placement estimates
  (STA-1652), which ``062e5bc`` fixes.

Fixes
=====

* **Clock round** (``flow/eco.tcl``, ahead of the setup round). On the
  extracted route it measures each SRAM clock pin's offset from the mean
  clock of the flip-flops that feed its port, as ``scripts/clock_trees.tcl``
  does, and adds one sg13g2_buf_8 (about 0.094 ns) ahead of the line's last
  buffer for each 0.094 ns that a pin lands over 0.35 ns early. While the
  latest bclk flip-flop is more than 0.57 ns after the earliest SRAM pin,
  that pin's line takes a cell more, down to a 0.22 ns offset. Cells are
  only added, because removing a buffer from a routed net crashed the
  router before (run r09).
* **Load isolation** (setup round). On each path under the round's margin,
  a net with at least four loads hands those with 0.3 ns of setup slack or
  more to a new sg13g2_buf_4 at their centre.
* **Extracted slew** (every repair round). After ``repair_design``, each
  buffer or inverter that drives a pin over its slew or capacitance limit
  on the extracted wires is sized up a step.
* **Setup margin**. The setup round now aims at 0.05 ns, since its new
  cells are timed on estimates until the route step.

Before routing r15, each change was run as a single ECO round on r14's
final database. The clock round added one cell to four lines and
predicted bclk skew 0.508 ns. One setup round with load isolation, routed
and extracted, moved setup from -0.129 to +0.027 ns and slew pins from 6
to 0 on that database.

Placement, tree and route
=========================

Port buffers left placement at r14's figures. After stitching, 15 of 253
ports reach a non-buffer: the four clock ports into their root muxes, two
constant outputs from tie cells, and nine unused inputs.

============================== ================ ================
Figure                         r14              r15
============================== ================ ================
Placement WNS / TNS (ns)       -1.355 / -8.723  -1.355 / -8.723
Cells after placement          102,719          102,937
Setup after the tree (ns)      -1.041 / -38.7   -1.041 / -38.7
Hold cells before routing      593              555
Global route overflow          0                0
Setup on global route (ns)     -0.886 / -44.7   -0.886 / -44.7
Setup after its repair (ns)    -0.171 / -1.203  -0.142
Hold after its repair (ns)     -0.158           -0.158
============================== ================ ================

The route stage ran to its end under ``make`` in 107 minutes on 12
threads, with no router violation and 2 antenna nets left after its three
antenna turns (260, 25, 5, 2). The ECO's route step repaired those.

.. code-block:: text

   pass   0       1       2       3      4    5   6   7   8
   r14    98,294  64,583  58,633  2,214  105  17  14  14  0
   r15    98,501  64,051  59,756  2,185  86   31  1   1   0

ECO
===

The ECO stage ran by ``make`` on six threads at commit ``33c61ce``. Its
own table, on its own extraction, which sign-off matched to the
picosecond:

.. code-block:: text

   mode   corner   state    setup_wns  setup_tns   hold_wns   hold_tns   slew    cap
   func   slow     before      -0.228     -1.530     -0.247     -1.322      0      0
   func   slow     after       -0.089     -0.089      0.057      0.000      0      0
   func   typical  before       2.665      0.000     -0.155     -0.995      0      0
   func   typical  after        2.665      0.000      0.087      0.000      0      0
   func   fast     before       2.926      0.000     -0.132     -1.943      0      0
   func   fast     after        2.926      0.000      0.044      0.000      0      0
   shift  slow     after       22.568      0.000      0.140      0.000      0      0
   shift  fast     before      26.429      0.000     -0.130     -1.016      0      0
   shift  fast     after       26.428      0.000      0.044      0.000      0      0

   clock round: one cell on context_state0 (0.438 ns early), context_state3,
   context_state4 and both fill_pattern ports; setup round: 4 isolation
   buffers (one on lookup_slot[0]); hold rounds: 66, 0, 8 cells in func,
   6, 0, 0 in shift; 211 nets rerouted with no router violation; 6 antenna
   nets repaired in one turn; 30 minutes for the route step

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` gave **SIGNOFF OPEN**, with 28
checks passing and only slack open, on the pending list. Electrical passes
now, port buffers included, and clocks, routing, antenna, DRC and LVS pass
as in r14. ``runs/signoff.csv`` is from this run.

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       setup -0.089 ns at slow in func, one of 23,355 endpoints,
            ``u_fit_engine.lane_start[10]`` to
            ``u_fit_engine.g_multiplier[3].multiplier.b[2]``; hold
            +0.057, +0.087 and +0.044 ns in func and +0.140, +0.097 and
            +0.044 ns in shift at slow, typical and fast
electrical  passed: no slew, capacitance or fanout pin over its limit, and
            every switching port has a buffer
clocks      passed
=========== ==============================================================

=========================== ============== ==============
Figure                      r14            r15
=========================== ============== ==============
Setup at slow, func (ns)    -0.129         -0.089
Setup TNS (ns)              -0.554         -0.089
Setup endpoints missing     6              1
Hold, worst (ns)            +0.015         +0.044
Slew / capacitance pins     6 / 0          0 / 0
Ports without a buffer      80             0
Router violations           0              0
Wire length (m)             6.06           6.06
Cell area (um2)             1,759,220      1,758,226
Power (mW)                  159.31         159.44
IR drop                     0.097%         0.120%
=========================== ============== ==============

The remaining path starts at ``lane_start[10]`` and runs through 30 gates
of the multiplier's operand selection to ``b[2]``. Its slowest stage is a
sg13g2_nand3_1, the kit's only nand3, that drives 50 fF over 175 um with
0.695 ns of slew (0.655 ns of delay). Before the ECO the worst path into
``b[2]`` started at ``context_state3.read_data[18]``, a sg13g2_sdfrbpq_1
whose Q drove 185 fF over 245 um (1.142 ns). The sizer changes neither:
the gate has no larger size, and it leaves flip-flops alone.

The project's own scripts on the ECO's database, run by ``make signoff``:

======================= =====================================================
Script                  Result
======================= =====================================================
clock trees             all targets met in both modes at every corner; bclk
                        skew 0.485 ns at slow (0.606 in r14), 0.351 and
                        0.264 ns at typical and fast; insertion at most
                        2.180 ns (adc_clk in shift at slow), bclk 2.088 ns
                        in func and 2.106 ns in shift at slow; every SRAM
                        clock 0.231 to 0.344 ns ahead of its flip-flops at
                        slow
hold-cell area          635 cells, 10,326 um2, 0.59% of 1,758,226 um2
                        (limit 8%), 80 of them from the ECO
scan shift              SCAN PASS, 8 chains, longest 2,031
four-state reset        FOURSTATE PASS, 24 turns after reset, 16 words out
TopMetal2               no shape in the database or the GDS
floorplan rules         pass
hand-off views          every view built and read back, the func slow
                        view's port slacks included (see below)
======================= =====================================================

The hand-off view check failed on r14 because it predicted the move of a
port slack between the two SDC forms as 5% of the clock's mean arrival.
The early and late slews at the root mux and ``bclk_trunk_root`` spread
the reference register's two arrivals 5 ps wider than the derate alone
(bclk at func slow: 0.1019 ns a side against 0.0969), so 123 slacks moved
past the 5 ps tolerance. The view writer now records the reference pin's
early and late arrival and the check predicts from them, with the
tolerance unchanged (commit ``33c61ce``). Run on r14's views the check
passed all five within 0.1 ps, and with one ``set_input_delay`` moved by
10 ps in a copy it failed on that port. On r15 every read-back passed.

r15c: two more setup moves
==========================

Two moves joined the setup round after this sign-off, one for each of the
two stages above. Both ran in a whole ECO stage on r15's routed database
(build r15c, ``make`` at commit ``d985f63``).

* **Launching registers** (commits ``6117a88`` to ``8276bc1``). A
  sg13g2_sdfrbpq_1 or sg13g2_sdfrbp_1 that launches a path under the
  margin takes the double drive. A path lists its pins from the endpoint
  back to the clock port, so the first attempt sized 19 endpoint registers
  instead, and the second took the clock port. Both were stopped in their
  setup round. The third finds the first flip-flop from the port's end.
* **Weak drivers** (commit ``d985f63``). A gate on such a path whose
  output slew passes 0.4 ns gets a sg13g2_buf_4 beside it that drives its
  whole net. Run as one setup round on r15's ECO database, before the
  whole stage, it moved setup from -0.089 to +0.053 ns on its estimates.

The stage's own table gave setup +0.053 ns at slow in func, and hold
+0.057, +0.088 and +0.052 ns in func and +0.140, +0.097 and +0.052 ns in
shift at slow, typical and fast, with no slew or capacitance pin over its
limit. The setup round added 4 isolation buffers and 13 buffers at weak
drivers and sized one register (``context_state3.read_data[18]``). The
hold rounds added 67, 0 and 8 cells in func and 6, 0 and 0 in shift, and
215 nets were rerouted with no router violation. The route step's antenna
turns went from 6 nets to 1 to 1 and stopped, since the second turn gained
nothing.

Sign-off of r15c was run by hand, as ``signoff run`` with ``--record`` beside
the project's own scripts. Slack passed in both modes at every corner, and
electrical, clocks, routing, LVS and every other check that finished
passed. Antenna failed on the one net left,
``u_fit_engine.context_state0.macro_read_data[45]``, whose Metal3 ratio at
``read_data[45]/D`` was 336.72 against 200. The run was stopped in its DRC
check to free the cores for r15d. The project's own scripts all passed on
r15c's database.

r15d: last antenna turns
========================

The ECO stage now ends with up to two more antenna turns, with a ratio
margin of 60 and ten iterations, run only where the route step left an
antenna net (commit ``186e92f``). r15d ran that step by hand on r15c's
ECO database. The stage's rounds and route step are unchanged from
``d985f63``, so ``make`` at this commit runs them as r15c did and then this
step, but that whole stage has not been run. One turn put two diodes on the net and left no antenna net and
no router violation, in 9 minutes. The extraction, the six timing reports
and the summary of the stage then ran as the stage runs them, and gave the
same table as r15c to the picosecond. ``make finish`` (told to take the
ECO database as built) wrote the GDS, and ``signoff run --record`` and the
project's own scripts ran side by side on it.

``signoff run --record`` gave **SIGNOFF PASS** at ``ipm``, with 29 checks
passing, nothing pending, and frozen, rebuilt, levels, faults and record
not applicable to this block. ``runs/signoff.csv`` is from this
run.

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       setup +0.053 ns at slow in func and +22.568 ns in shift; hold
            +0.057, +0.088 and +0.052 ns in func and +0.140, +0.097 and
            +0.052 ns in shift at slow, typical and fast
electrical  passed
clocks      passed
antenna     passed, no net over a ratio
routing     passed: no short, no open, no spacing marker
drc         passed under the kit's decks, no waiver
lvs         passed, the SRAMs as the kit's black boxes
=========== ==============================================================

=========================== ============== ============== ==============
Figure                      r14            r15            r15d
=========================== ============== ============== ==============
Setup at slow, func (ns)    -0.129         -0.089         +0.053
Setup endpoints missing     6              1              0
Hold, worst (ns)            +0.015         +0.044         +0.052
Slew / capacitance pins     6 / 0          0 / 0          0 / 0
Ports without a buffer      80             0              0
Antenna nets                0              0              0
Hold cells                  824            635            636
Wire length (m)             6.06           6.06           6.06
Cell area (um2)             1,759,220      1,758,226      1,758,440
Power (mW)                  159.31         159.44         159.44
IR drop                     0.097%         0.120%         0.120%
=========================== ============== ============== ==============

The layout pictures are ``runs/r15-layout.png`` (r15) and
``runs/r15d-layout.png`` (r15d). The project's own scripts on r15d's
database all passed, as on r15: clock
trees (bclk skew 0.485 ns at slow, insertion at most 2.180 ns, SRAM clocks
0.231 to 0.344 ns ahead), hold-cell area (636 cells, 10,342 um2, 0.59%),
SCAN PASS through 8 chains (longest 2,031), FOURSTATE PASS, no TopMetal2
shape, the floorplan rules and every hand-off view read-back.

Next
====

* ``make signoff`` from a clean checkout of the landed commit, which runs
  the ECO stage with its last antenna step in one go and rebuilds r15d's
  result from committed files alone. This was run r16, which gave the
  same final database and SIGNOFF PASS (see its record).
* The early and late slews at the root muxes. Traced on r14's func slow
  view, the late slew at the bclk root mux output comes from its select
  arc (``test_mode``, held at 0 but with a 0.8 to 1.0 ns transition), and
  it widens the reference register's arrival spread by about 5 ps a side.
  This has not been checked on r15.
