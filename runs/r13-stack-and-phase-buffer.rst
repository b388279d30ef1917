.. ============================================================================
.. r13-stack-and-phase-buffer.rst : south-facing stack, phase buffer moved out
.. ============================================================================

===========================================================
r13: south-facing context_state stack, phase buffer moved
===========================================================

r13 is the first run whose floorplan keeps the fit engine in one piece. It
ran from ``make`` stages on the committed files of commit ``fcd474f`` (the
flow of ``41517fe`` is the same), on the default 8 threads and 12 for the
route stage, with the timer of run r11's record (sign-off's views and the
calibrated estimates).

Cause
=====

Run r11's record traced every failing family to the fit engine, whose
65,000 cells fill the arm and the south-west quarter. Two macro groups cut
it. The context_state strips faced each other in pairs over two 140 um
channels, so the fit engine's state loop sat in three places with strips
between them, and the phase buffer lay in the middle of the rest, so that
every net between its halves passed one end of the macro.

Fix
===

All five strips face south, with 53 um routing channels between them that
hold only the buffers and ties at the pins (20% density during global
placement), so that the registers and the write-back arithmetic lie
together under the stack. The phase buffer stands against the south edge
of the south-east quarter, with its pins facing the front end that writes
it. The placement picture is ``r13-place.png``.

Floorplan trials
================

The variants were compared on the placed database with a global route of
the signal nets only (ideal clocks, nets over 200 pins left out, 50
congestion iterations, calibrated timer), since the routers stop on the
untreed clock nets (GRT-0229). None overflowed.

=============================== ============ ============ ==========
Variant                         Placement    Global route Global
                                WNS / TNS    WNS / TNS    route
                                (ns)         (ns)         demand
=============================== ============ ============ ==========
r11 (pairs over two channels,   -0.075 /     -3.856 /     802,801
phase buffer west)              -0.124 [1]_  -1,108.3
r12 (r11's floorplan,           -1.898 /     -7.599 /     829,521
calibrated placement)           -289.7       -921.1
phase buffer beside the result  -2.457 /     -4.955 /     733,625
RAM, r11's stack                -653.4       -697.6
r13 (south-facing stack, phase  -1.355 /     -1.112 /     674,959
buffer in the south-east)       -8.622       -46.1
=============================== ============ ============ ==========

.. [1] placed on the flow's old timer, which read the wires 0.6 to 1.2 ns
   too fast on the worst paths

With the calibrated estimates the placer and its repair see the long wires,
and on r11's floorplan that moved the worst path to a multiplier split by
the phase buffer (-7.6 ns). Moving only the phase buffer left the state
loop across the stack (``p_new``, -4.96 ns). Only both changes together
removed the crossings, with 16% less wire than r11.

Placement, tree and global route
================================

============================== ================ ================
Figure                         r10              r13
============================== ================ ================
Placement WNS / TNS (ns)       -0.051 / -0.168  -1.355 / -8.622
Cells / area after placement   99,538 /         102,134 /
                               1,518,074 um2    1,549,924 um2
Setup after the tree (ns)      -0.098           -1.213 / -56.3
Global route overflow          0                0
Setup on global route (ns)     -8.401           -0.874 / -71.9
Setup after its repair (ns)    -1.835 / -598.0  -0.210 / -1.971
Hold after its repair (ns)     -0.562           -0.219
============================== ================ ================

r10's figures before global route are on the flow's old timer, which read
the wires too fast, so r13's placement and tree figures are not worse
designs but truer readings. From global route on, r13 gains 1.6 ns of
setup and 596 ns of TNS.

.. code-block:: text

   Layer    Resource  Demand   Usage   Overflow
   Metal2   760268    339267   44.62%  0
   Metal3   961594    375876   39.09%  0

The worst paths at global route, before repair, start and end in the
multipliers' operand registers (``g_multiplier[4].multiplier.a[12]``,
-0.874 ns).

The tree stage's old builder gave bclk an insertion of 3.04 ns at slow on
placement estimates, and the context_state3 and context_state4 clocks land
only 0.16 and 0.25 ns ahead of their flip-flops.

A tree for the L
================

A trunk for the L was written and tried on r10's placement: each mux
drives a sg13g2_buf_16 beside it, a placed trunk of sg13g2_buf_16 every 500
um runs to a hub in each half of the south arm and up a spine east of the
stack, the L is cut into regions with one tap each, the builder runs
below the taps only (``-clk_nets``), taps are balanced with delay cells,
and every SRAM clock and the shadow clock gate get an early line of their
own. On placement estimates of r10's placement it passed every item of
``scripts/clock_trees.tcl`` at three corners in both modes (bclk skew 0.476
ns and insertion 2.257 ns in func and 2.541 ns in shift at slow, against
0.770, 3.017 and 3.274 ns for the old builder on the same views), with the
SRAM clocks 0.27 to 0.34 ns early at slow. On r13's placement the same
script stopped at its own fanout check: one south region held 2,020 sinks
and the builder drove 16 loads from four of its nets. The trunk therefore
did not join the flow in this run. Its regions must be cut by sink count,
not by geometry alone.

Detailed route
==============

The route stage ran to its end under ``make``, inside its own budget of 64
passes, with no restart, in 98 minutes on 12 threads:

.. code-block:: text

   pass   0       1       2       3      4    5   6   7
   r10    105,299 72,798  69,080  11,171 8,193 ...
   r13    98,853  63,602  58,363  2,073  54   1   1   0

The router's own wiring then broke the antenna ratio on 251 nets. The
stage's antenna turns (diodes in place of fill, then the router on the
changed nets) left 21, 2 and 0 nets, each turn ending with no router
violation. The route stage's summary:

.. code-block:: text

   drc_markers                   0
   antenna_nets_before         251
   antenna_turns                 3
   antenna_nets                  0
   run_time                 98 min

Each turn reran the router on about 14,000, 2,500 and 2,500 violations
first, and OpenROAD warned (GRT-0121) that ``repair_antennas`` should run
one iteration on a detailed route, where the stage asks for five.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` then ran finish, the GDS and the
whole ``signoff run``. The verdict was SIGNOFF FAIL, with 22 checks
passing. Routing, antenna, DRC and LVS passed every item of their own and
failed only on their pending rows from r10, which are now removed. Slack
and electrical stayed open, and clocks failed on two flip-flops.

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       setup -0.440 ns at slow in func (39 of 23,355 endpoints, TNS
            -5.50 ns), ``context_state3.read_data[5]`` to
            ``g_multiplier[3].multiplier.b[2]``; hold -0.354, -0.319 and
            -0.285 ns at slow, typical and fast in both modes (26 to 134
            endpoints), ``context_state4.write_data[55]`` to its SRAM's
            ``A_DIN[55]``
electrical  28 pins over the slew limit at slow (context_state0
            ``A_DIN[61]`` 0.836 ns against 0.595) and 17 over the
            capacitance limit (context_state0 ``A_DOUT[18]`` 86.8 fF
            against 64), all at SRAM pins of the stack
clocks      clock slew 184.75 ps against 150 at typical at two flip-flops
            (``context_state3.read_data[16]``), in both modes
routing     passed: no short, no open, no spacing marker
antenna     passed
drc         passed under the kit's decks, no waiver
lvs         passed, the SRAMs as the kit's black boxes
=========== ==============================================================

=========================== ============== ============== ==============
Figure                      r10            r13            Change
=========================== ============== ============== ==============
Setup at slow, func (ns)    -1.890         -0.440         +1.450
Setup TNS (ns)              -563.5         -5.50          99% less
Setup endpoints missing     1,089          39
Hold, worst (ns)            -0.633         -0.354
Router violations           6,985          0
Antenna nets                212            0
DRC markers                 about 790      0
LVS shorts                  72             0
Slew / capacitance pins     66 / 47        28 / 17
Wire length (m)             7.20           6.13
Cell area (um2)             1,755,423      1,770,490
=========================== ============== ============== ==============

Both remaining timing misses sit at the SRAMs of the stack, whose clocks
the old tree builder lands late: context_state3's read path fails setup,
and the write data into context_state4 and context_state2 fail hold,
because those clocks reach their pins after the flip-flops that feed them
instead of 0.2 to 0.4 ns ahead. The slew and capacitance misses are the
same pins, driven or loaded across a strip.

Next
====

* A buffer at every SRAM pin and on nets that cross an SRAM, placed ahead
  of placement repair. On r13's floorplan it brought the SRAM pins over
  their limits at global route from 134 inputs and 122 outputs to none,
  and the other slew and capacitance violators from 155 and 122 to 21 and
  0, with the same setup (-1.046 ns on global route of signal nets).
* The trunk for the L, with its regions cut by sink count, so that every
  SRAM clock lands early.
* A hold round after the global-route repair, and ``repair_antennas`` with
  one iteration after detailed routing.

The project's own scripts on the same database, run by ``make signoff``:

======================= =====================================================
Script                  Result
======================= =====================================================
scan shift              SCAN PASS, 8 chains, longest 2,031
four-state reset        FOURSTATE PASS, 24 turns after reset, 16 words out
hold-cell area          758 cells, 12,378 um2, 0.70% of 1,770,492 um2
                        (limit 8%)
TopMetal2               no shape in the database or the GDS
floorplan rules         pass
hand-off views          every view built and read back
clock trees             failed: bclk skew 1.144, 0.832 and 0.642 ns at slow,
                        typical and fast; bclk insertion 3.139 ns in func
                        and 3.400 ns in shift at slow, and aclk 2.742,
                        adc_clk 3.121 and dclk 2.763 ns in shift at slow;
                        the context_state0, 2, 3 and 4 clocks and the
                        result RAM's write clock land -0.134 to 0.159 ns
                        ahead of their flip-flops instead of 0.2 to 0.4
======================= =====================================================
