.. ============================================================================
.. r11-timer-and-floorplan.rst : sign-off's timer in the flow, phase buffer west
.. ============================================================================

=======================================================
r11: sign-off's timer in the flow, phase buffer west
=======================================================

r11 ran the back end from ``make`` stages on commit ``af69d4b``: synthesis
to the tree on 8 threads, the route stage on 8. It moved the phase buffer
out of the throat at the inner corner and gave the flush macros a street.
The flow's timer was brought to sign-off's on r10's database alongside it,
and the trials of this record ran on that timer.

The flow's timer against sign-off
=================================

Run r10's sign-off misses were first read on the flow's own timer, which
disagreed with sign-off in three ways: the cells' Liberty (the kit's
release, where sign-off reads the platform's copy), the cut resistance
(the platform's RC script sets a tenth of the LEF's 20 ohm) and the
analysis (no on-chip variation, no recovery, removal and gating checks).
Every flow session now reads sign-off's views, sets the LEF's cut
resistances, scales capacitance by corner as sign-off scales its extracted
files (1.12 slow, 0.88 fast) and times with on-chip variation.

``scripts/flow_timing.tcl`` extracts a routed database with the kit's rules
in a session of one corner and reports the worst slack. On r10's final
database it gave sign-off's figures to the picosecond, and its path reports
were identical to sign-off's:

====== ======== ============ ============== =========== =============
Mode   Corner   Flow setup   Sign-off setup Flow hold   Sign-off hold
====== ======== ============ ============== =========== =============
func   slow     -1.8903      -1.8903        -0.6331     -0.6331
func   typical  1.9489       1.9489         -0.2692     -0.2692
func   fast     2.5610       2.5610         -0.1392     -0.1392
shift  slow     22.0254      22.0254        -0.1101     -0.1101
shift  typical  24.6576      24.6576        -0.0415     -0.0415
shift  fast     26.1810      26.1810        -0.0768     -0.0768
====== ======== ============ ============== =========== =============

Agreement needs the parasitics ahead of the constraints. The SDC picks each
port budget's reference register from the clock arrivals as it is read, so
read the other way round (as the ECO stage did) shift setup moved by 0.46
ns. The hold, route and ECO sessions now estimate or read the wires first.

The estimates were then calibrated against the extracted nets of the same
database. The platform's layer values read 0.63 to 2.5 ohm/um where
extraction gives 0.44 on Metal2 to Metal5, and global routing lays 25% more
wire than the router (3.50 m against 2.22 m on Metal2). The layer and wire
values are now scaled so that the totals match, and the worst slack of the
estimates moved as follows (func, ns):

============== ========== ================== ==================
Corner, check  Extracted  Placement, before  Global route,
                          and after          before and after
============== ========== ================== ==================
slow setup     -1.890     -0.797, -1.460     -2.304, -1.630
slow hold      -0.633     -0.133, -0.166     -0.535, -0.411
fast hold      -0.139     -0.052, -0.007     -0.554, -0.183
============== ========== ================== ==================

The estimates stay optimistic at the worst path (0.43 ns at placement, 0.26
ns at global route), and placement reads about 15% too much capacitance on
short nets. Only r10's database was used for the factors.

Floorplan
=========

The phase buffer sits against the west edge, which leaves about 350 um
between its east end and the inner corner, and the fill pattern and result
RAMs stand 80 um off their core edges, with 20% placement density in the
new streets. The placement picture is ``r11-place.png``.

============================== ================ ================
Figure                         r10              r11
============================== ================ ================
Placement WNS / TNS (ns)       -0.051 / -0.168  -0.075 / -0.124
Setup after the tree (ns)      -0.098           -0.049
Global route overflow          0                0
Global route wire length (m)   9.01             8.96
Setup on global route (ns)     -8.401           -4.646
Setup after its repair (ns)    -1.835 / -598.0  -1.619 / -674.6
Hold after its repair (ns)     -0.562           -0.455
============================== ================ ================

These figures are on the flow's old timer, which r11's commit still had.
On the calibrated timer the same tree database reads -4.449 ns at global
route before repair.

Global-route layer adjustments were tried on r11's tree database (4
threads, 50 congestion iterations). Holding back capacity pushes wire from
Metal2 and Metal3, which the route fills to 43%, up to Metal4 and Metal5
(12%), but the L's crowded areas could not take it:

================================ ===========================================
Adjustment, Metal2 to Metal5     Result
================================ ===========================================
0, 0, 0, 0                       0 overflow after 12 extra iterations
0.40, 0.30, 0.10, 0.10           3,362 overflow after 50 extra iterations,
                                 most at y 900 to 1000 along the phase
                                 buffer and over the context_state stack
0.65, 0.50, 0.15, 0.15           stopped after 45 extra iterations, still
                                 overflowed
================================ ===========================================

On the placed database without a tree, global routing stopped with
GRT-0229 and GRT-0228 (edge usage 65535) at no adjustment, as in r10, so
trials without a tree route signal nets only (``-skip_large_fanout_nets
200``).

Detailed route
==============

Detailed routing ran four passes on 8 threads while other
jobs shared the machine, and was stopped in the fifth, 99 minutes in:

.. code-block:: text

   pass   0        1       2       3       4
   r10    105,299  72,798  69,080  11,171  8,193
   r11    109,287  77,789  73,905  17,299  16,728 at 40%

The phase buffer's move did not make the route converge faster. The
congestion picture (``r11-congestion.png``, track use per gcell of the
global route) shows why: the fullest gcells moved with the macro's east
end, and run from there to the inner corner. The phase buffer still splits
the fit engine, whose 65,000 cells fill the arm and the south-west
quarter, and every net between its two halves passes that end.

Setup on the calibrated timer
=============================

On r11's tree database with the calibrated timer, every bclk family over
-2.7 ns at global route is in the fit engine:

========================================== ========== =========
Endpoints                                  Slack (ns) Endpoints
========================================== ========== =========
``context_state1.write_data``              -4.449     43
``context_state0.write_data``              -4.040     46
``context_state2.write_data``              -3.616     43
``p_new``                                  -3.546     35
``p_step``                                 -3.138     29
``sum_overflow``                           -3.055     1
``c_term``                                 -2.749     2
========================================== ========== =========

The write-data registers are the final state of the covariance
renormalisation, whose leading-one search over six terms and six barrel
shifters take 5 to 6 ns of logic alone. The five context_state strips
block Metal1 to Metal4, and the fit engine's logic sat in the two 140 um
channels and below the stack, so its nets hop across strips and round the
stack's ends: one inverter at (471, 1724) drove (475, 1406) in 1.77 ns, and
the write-data paths crossed between y 1743 and y 1988 five times.

Stack trials
============

Three stack layouts were taken to global route on the calibrated timer (4
threads, r11's netlist), each judged by its worst families:

============================ ============ =============== ====================
Stack                        Placement    Global route    Worst families
                             WNS (ns)     WNS / TNS (ns)
============================ ============ =============== ====================
r11 (pairs face two          -1.204       -4.449 /        state write data,
140 um channels)                          -1,335          p_new, p_step
thin (all strips face south, -2.246       -5.357 / -576   multiplier partial
53 um routing channels)                                   products, p_step
central (strips 0 and 1      -1.712       -3.874 /        multiplier, p_step,
share a 180 um channel)                   -1,081          state write data
thin, phase buffer beside    failed       not run         DPL-0036 in
the result RAM                                            legalization
============================ ============ =============== ====================

The thin stack removed every state family from the failing list and cut
TNS by 57%, because the registers at the pins no longer pull the logic into
the channels. The fit engine then spread south across the phase buffer,
whose crossings set the new worst paths (an xnor2_1 at (128, 1111) drove
(128, 798) in 3.0 ns). Both results point at the same cause: the phase
buffer must leave the fit engine's area.

Changes that landed with this record
====================================

* Sign-off's views, cut resistance, corner scale and analysis in every flow
  session, and the calibrated estimates.
* Parasitics ahead of the constraints in the hold, route and ECO sessions.
* Antenna repair after detailed routing in the route stage, up to three
  turns of diodes and rerouting. Not yet run.
* The phase buffer against the west edge and the streets beside the flush
  macros.

Not run
=======

No GDS, sign-off or own script was run on r11, because the route was
stopped. r10 remains the last signed-off database, and its misses stay in
signoff/pending.
