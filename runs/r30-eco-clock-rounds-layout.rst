.. ============================================================================
.. r30-eco-clock-rounds-layout.rst : r29's route with the ECO's clock rounds
.. ============================================================================

==================================================================
r30: ``make signoff`` of the main line with the ECO's clock rounds
==================================================================

r30 is ``make signoff SIGNOFF_FLAGS=--record`` on commit ``1e6af85``, at
the pinned thread counts, from 00:11 UTC. Its build folder started as a
copy of run r29's. Commit ``1e6af85`` changes only the post-route ECO
(``flow/eco.tcl``, ``mk/backend.mk``), and r29 ran commit ``00ce6dc``, whose
RTL, constraints and flow scripts are the same as ``1e6af85``'s up to the
route stage. So the stage keys of synthesis to routing matched, and only
the ECO and the stages after it ran again. A clean build of the same commit
would redo those stages and, at the same thread counts, give the same route
database.

Sign-off failed on one item: hold at the fast corner in both modes, -0.040
ns on five dclk scan inputs. Every other check passed, the clock slew and
DRC included. The project's clock-tree script failed on dclk skew
(0.624 ns at slow, against 0.6). The cause of both misses is traced below,
and commit ``04750e0`` holds the mend. It is not yet in a signed-off layout.

What the ECO's clock rounds did
===============================

The rounds are in ``flow/eco.tcl`` and are described in *Specification*,
section 8.4. Figures come from the round files in ``build/backend``.

- Typical corner, leaf slew: bclk_tap_south_0_0_l0_16 (0.162 ns) handed 5
  of its 8 registers to a new buffer fed from bclk_tap_south_0_0_l1_2.
  dclk_tap_all_l0_23 (0.141 ns) handed 3 of 8 registers to a new buffer
  fed from dclk_tap_all_l1_3.
- Slow corner, tap chains: two delay cells came out ahead of each of
  south_0_0 and south_3_1, because the latest bclk flip-flops were there.
  Two more came out ahead of south_0_1, which launched the worst setup
  paths; that stopped at its registers' setup slack and the tree's earliest
  sink. Predicted latest bclk flip-flop: 2.170 ns, against the earliest
  sink (result_ram A_CLK) at 1.634 ns.
- SRAM lines: one cell each on context_state3 and context_state0 A_CLK.
- Shift mode, scan balance: dclk's cell went from sg13g2_dlygate4sd3_1 to
  sd2_1 (mean 2.182 -> 1.891 ns). adc_clk's went from sd2_1 to sd1_1
  (2.220 -> 2.141 ns).
- Setup round (three passes): the leaf of step_saturated_early took one
  delay cell. The round's figure went from -0.254 ns to +0.047 ns.

.. code-block:: text

   mode   corner   state    setup_wns  setup_tns   hold_wns   hold_tns
   func   slow     before      -0.458     -0.921     -0.112     -0.469
   func   slow     after        0.058      0.000      0.046      0.000
   func   fast     after        2.967      0.000     -0.040     -0.138
   shift  fast     after       26.713      0.000     -0.040     -0.138

   round                   limits   sized  timing    nets  minutes
   clock_func_typical           0       0       2       6        1
   clock_func_slow              0       0       8       7        1
   clock_shift_slow             0       0       2       4        1
   setup_func_slow              0       0      11      96        1
   hold_func_fast               0       0     106     212        1
   hold_func_slow               0       0      12      24        1
   hold_shift_fast              0       0       1       2        1
   route: 407 nets, 0 DRC markers, 11 antenna nets to 0 in one round, 27 min

Sign-off
========

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 305 s
           fail hold/func/fast_1p32V_m40C: -0.040451 ns (at least 0),
           u_result_fifo.buffer[21]$_DFFE_PP_/Q to
           u_result_fifo.buffer[115]$_DFFE_PP_/SCD; 5 of 23661 endpoints
           miss, by 0.1375 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.040467 ns, same path, 5 of
           23683 endpoints
   PASS  clocks       19 of 19 items passed, 770 s
   PASS  lvs          12 of 12 items passed, 1041 s

The run ended ``SIGNOFF FAIL ipm (not signed off): 28 passed; failed:
slack``. DRC passed in 3510 s. Worst slack per mode and corner, from the
sign-off timing reports:

.. code-block:: text

   mode   corner  setup      hold
   func   slow    +0.0583    +0.0460
   func   typ     +2.7232    +0.0418
   func   fast    +2.9672    -0.0405
   shift  slow    +23.3398   +0.1470
   shift  typ     +25.5070   +0.0418
   shift  fast    +26.7135   -0.0405

Power 112.10 mW on the workload (goal 129.0), cell area 1,658,030 um2
(goal 1,762,270), 110,641 placed cells, worst clock slew 114.9 ps at the
typical corner (r29: 162.3).

The project's scripts (``checks-ipm``) failed on ``check-clock-trees``
only:

- bclk skew 0.518 ns at slow (r29: 0.656), insertion 2.170 ns;
- bclk mean 1.984 ns in func and 2.003 ns in shift at slow (release 1.2:
  1.941 and 1.960);
- dclk mean in shift 1.908 ns (r29: 2.209; release 1.2: 1.982);
- adc_clk mean in shift 2.137 ns (release 1.2: 2.024);
- dclk skew 0.624 ns at slow in both modes (r29: 0.539), which FAILS.

The floorplan check, the hold-cell count (835 cells, 0.82% of 1,658,030
um2), the TopMetal2 check, the four-state run, the hand-off views and the
scan shift (8 chains, longest 2036) passed.

Cause of the two misses
=======================

Every path in the hold miss is captured below dclk_tap_all_l1_3. That net
also feeds the new buffer of the dclk leaf split. With the split buffer,
dclk_tap_all_l1_3 drives 8 loads and 297 fF. At the fast corner its output
comes 0.173 ns after its input, and the capture clock of buffer[115] arrives
at 0.659 ns against the launch's 0.394. The hold round at the fast corner
timed the split's new net on placement estimates. The dclk skew rose with
the same split. The split was not needed: 0.141 ns is under sign-off's
150 ps, and on r29 the ECO's extraction read the same slew as sign-off
(162.3 ps). Commit ``04750e0`` moves the split bound to 0.145 ns, so only
the bclk leaf at 0.162 ns is split.

Layout
======

.. image:: r30-layout.png

The final database after the ECO, with cells coloured by unit as in the
README and the 289 clock-gate cells and copies marked.
