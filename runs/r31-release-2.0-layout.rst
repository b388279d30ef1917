.. ============================================================================
.. r31-release-2.0-layout.rst : layout of the main line, commit 04750e0
.. ============================================================================

=====================================================
r31: layout of the main line with the ECO's mend
=====================================================

r31 is the layout of commit ``04750e0``, which has every mend of the issue
"Repairs for one layout" and the post-route ECO's clock rounds. It ran at
the pinned thread counts in a clone of that commit. Its build folder
started as a copy of run r29's, since ``04750e0`` has the same RTL,
constraints and flow scripts as r29's commit ``00ce6dc`` up to the route
stage. So the stage keys of synthesis to routing matched, and only the ECO
and the stages after it ran again. A clean build of the same commit redoes
those stages. Three commands ran:

- ``make eco`` from 01:16 UTC, beside r30's sign-off, at nice 5;
- ``make signoff SIGNOFF_FLAGS=--record`` from 02:19 UTC, ended by the
  session's stop;
- the same command again from 04:16 UTC on 2026-12-30.

The only difference from r30 is the leaf-split bound (0.145 ns): the dclk
leaf that r30 split was left alone.

ECO
===

.. code-block:: text

   mode   corner   state    setup_wns  setup_tns   hold_wns   hold_tns
   func   slow     before      -0.458     -0.921     -0.112     -0.469
   func   slow     after        0.065      0.000      0.046      0.000
   func   typical  after        2.722      0.000      0.094      0.000
   func   fast     after        2.967      0.000      0.043      0.000
   shift  slow     after       23.339      0.000      0.152      0.000
   shift  typical  after       25.506      0.000      0.094      0.000
   shift  fast     after       26.713      0.000      0.043      0.000

   round                   limits   sized  timing    nets  minutes
   clock_func_typical           0       0       1       3        1
   clock_func_slow              0       0       9       9        1
   clock_shift_slow             0       0       2       4        1
   setup_func_slow              0       0      12      97        1
   hold_func_fast               0       0     112     224        1
   hold_func_slow               0       0      12      24        1
   hold_shift_fast              0       0       1       2        1
   route: 419 nets, 0 DRC markers, 11 antenna nets to 0 in one round, 21 min

- Leaf split: bclk_tap_south_0_0_l0_16 (0.162 ns at typical) alone, with 5
  of its 8 registers on the new buffer.
- Tap chains: two cells out ahead of each of south_0_0, south_3_1 and
  south_0_1 (south_0_1 for the launch of the worst setup paths).
- Scan balance: dclk sg13g2_dlygate4sd3_1 to sd2_1 (mean 2.204 -> 1.913 ns
  predicted), adc_clk sd2_1 to sd1_1 (2.220 -> 2.141).
- Setup round: two delay cells ahead of step_saturated_early's leaf. The
  earliest bclk sink was result_ram A_CLK at 1.640 ns, so the capture
  clocks were held to 2.210 ns.

Sign-off
========

Worst slack per mode and corner, from the sign-off timing reports:

.. code-block:: text

   mode   corner  setup      hold
   func   slow    +0.0649    +0.0460
   func   typ     +2.7225    +0.0941
   func   fast    +2.9667    +0.0432
   shift  slow    +23.3388   +0.1515
   shift  typ     +25.5065   +0.0940
   shift  fast    +26.7131   +0.0432

The first sign-off command (02:19 UTC) was ended by the session's stop
while drc, mutants, rtl and goals were still running; the 25 checks that had
ended had passed. ``make signoff SIGNOFF_FLAGS=--record`` then ran again on
the same build folder from 04:16 UTC on 2026-12-30. Every stage key matched,
so only sign-off and the project's scripts ran, and it ended with **SIGNOFF
PASS** at ``ipm``: 29 checks passed, none failed, and frozen, rebuilt,
levels, faults and record are not applicable. Excerpt of
``build/signoff/ipm.log``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 406 s
   PASS  clocks       19 of 19 items passed, 628 s
   PASS  lvs          12 of 12 items passed, 1106 s
   PASS  power        6 of 6 items passed, 1335 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  gatesim      24 of 24 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 2784 s
   PASS  rtl          7 of 7 items passed, 3157 s
   PASS  drc          3 of 3 items passed, 3473 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from sign-off's report (``report.json``), also in runs/signoff.csv:

- power 112.13 mW on the workload (goal 129.0; release 1.2: 159.82): clock
  25.54, sequential 44.85, combinational 33.78, macro 7.96, leakage 0.02 mW;
- cell area 1,658,129 um2 (goal 1,762,270), 110,648 placed cells, 48.2% of
  the core;
- 0 DRC violations, 0 router violations, IR drop 1.23 mV (0.10%);
- wire length 5,772,457 um, 795,457 vias;
- coverage: lines 98.8%, branches 96.2%, mutants 93.3% (control 90.0%).

The project's scripts ran again with the second sign-off command and gave
the same figures. The clock-tree script passed in both modes at every corner:

- bclk skew 0.528 ns at slow (r29: 0.656), 0.371 at typical and 0.284 at
  fast;
- dclk skew 0.527 ns at slow;
- means at slow in func: bclk 1.985, aclk 1.271, adc_clk 1.288 and dclk
  1.033 ns (release 1.2: 1.941, 1.193, 1.124, 0.846);
- means at slow in shift: bclk 2.004, aclk 1.946, adc_clk 2.137 and dclk
  1.915 ns (release 1.2: 1.960, 1.884, 2.024, 1.982);
- every SRAM clock pin 0.2 to 0.4 ns ahead of its flip-flops.

The project's other scripts (``checks-ipm``) all passed: floorplan rules,
hold cells (841 cells, 13,697 um2, 0.83% of 1,658,129 um2), TopMetal2, the
four-state run, the hand-off views read back, and the scan shift (8
chains, longest 2036).

Layout
======

.. image:: r31-layout.png

The final database after the ECO. Cells are coloured by unit as in the
README, and the 289 clock-gate cells and copies are marked.
