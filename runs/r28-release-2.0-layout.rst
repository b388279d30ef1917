.. ============================================================================
.. r28-release-2.0-layout.rst : first layout of the gated design
.. ============================================================================

=========================================================
r28: one ``make signoff`` of the gated design and repairs
=========================================================

r28 is the first layout of the release 2.0 design: the gated RTL, the flow
of commits ``aa492d6`` and ``f1afdd1``, and the repairs of the
re-alignment, the reinjected flag, the AXI and readout resets and the slot
statistics after a bclk reset. It is a clean clone of commit ``c650e5e``
(whose RTL, constraints and flow are those of ``f1afdd1``; the commits in
between change documents only) with an empty build folder under
``/var/cache/ipm-build/run28`` and one command::

   make signoff SIGNOFF_FLAGS=--record

Threads were the pinned defaults (8, 12 for the route stage, 6 for the
ECO). For most of the run the machine also ran CI twice and, from 15:52,
run r29 at the lowest priority, so the stage times are longer than on an
idle machine. The slot statistics mend of commit ``00ce6dc`` is not in
this layout.

Stages
======

Times are from the files' modification times and the logs. The whole
command took 4 hours 55 minutes, from 14:30 to 19:25 UTC.

================ ========== ===========================================
Stage            Minutes    Result
================ ========== ===========================================
synthesis        2          78,132 cells, 1,155,585 um2
floorplan to     17         placement WNS -1.267 ns, TNS -43.9 ns;
placement                   61 gates, 273 copies (widest 398.8 um);
                            526 rebuffer cells removed
stitching        1          8 chains, longest 2,034
tree stage       23         setup -1.555 ns after the stage's repair
                            (-1.589 before), hold -1.218 ns
route stage      150        setup -0.075 ns after the global-route
                            repair; 0 router violations; antenna
                            turns 242, 33, 0 nets
post-route ECO   41         see below
finish to        61         SIGNOFF PASS at ``ipm``; the project's
sign-off                    clock-tree script failed
================ ========== ===========================================

The route stage took 150 minutes against r16's 88. The first detailed
route took 56 minutes, and each antenna turn re-ran the router's passes
for 66 and 27 minutes, most of it in single-threaded passes at the end
while run r29 and CI were routing and placing beside it.

ECO
===

The stage's own table, on its own extraction:

.. code-block:: text

   mode   corner   state    setup_wns  setup_tns   hold_wns   hold_tns   slew    cap fanout
   func   slow     before      -0.237     -1.327     -0.180     -0.659      0      0     36
   func   slow     after        0.040      0.000      0.039      0.000      0      0     36
   func   typical  before       2.384      0.000     -0.171     -0.534      0      0     36
   func   typical  after        2.383      0.000      0.071      0.000      0      0     36
   func   fast     before       2.724      0.000     -0.187     -1.752      0      0     36
   func   fast     after        2.723      0.000      0.011      0.000      0      0     36
   shift  slow     before      21.671      0.000     -0.129     -0.399      0      0     36
   shift  slow     after       21.668      0.000      0.129      0.000      0      0     36
   shift  typical  before      24.468      0.000     -0.088     -0.537      0      0     36
   shift  typical  after       24.465      0.000      0.089      0.000      0      0     36
   shift  fast     before      26.060      0.000     -0.133     -1.457      0      0     36
   shift  fast     after       26.058      0.000      0.050      0.000      0      0     36

   clock round: 7 delay cells on SRAM clock lines; setup round: 21 cells
   (isolation and weak-driver buffers) and 20 cells sized; hold rounds: 115,
   1, 20 cells in func and 4, 0, 0 in shift; route step: 684 nets routed
   with no router violation, antenna nets 2 to 0 in one round (19 minutes)

The setup round's own report, on estimated wires for its new cells, read
-0.245 ns after it (``RSZ-0062``), and the extraction after the route step
read +0.040 ns. The worst path before the ECO ran from
``u_fit_engine.p_new[3][27]`` through a ``sg13g2_a221oi_1`` driving 55 fF
(1.13 ns slew, 1.0 ns of delay) to ``u_fit_engine.context_state2.write_data[19]``,
whose clock arrived 0.32 ns before the launching register's (1.771 against
2.087 ns). The weak-driver step buffered that gate's net.

The fanout column counts the antenna diodes as loads, as the flow's
report does; it is not sign-off's figure.

Sign-off
========

``signoff run signoff/ipm.toml -D backend=build/backend --record`` gave
**SIGNOFF PASS ipm: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record**, with ``tb/pending`` empty. DRC took 3,159 s. Its figures
line:

.. code-block:: text

   synth_cells=78124 die_area_um2=4.7405e+06 core_area_um2=4.6744e+06
   cell_area_um2=1.6679e+06 wire_length_um=5.8168e+06 power_mw=112.38
   period_ns=8.005 setup_slack_ns=0.039599 hold_slack_ns=0.011407
   timed_endpoints=50940 exceptions=30 excepted_endpoints=3830

Its worst slack per mode and corner, read from its reports, equals the ECO
stage's table to the picosecond:

======= ======== =========== ==========
Mode    Corner   Setup (ns)  Hold (ns)
======= ======== =========== ==========
func    slow     +0.040      +0.039
func    typical  +2.383      +0.071
func    fast     +2.723      +0.011
shift   slow     +21.668     +0.130
shift   typical  +24.465     +0.090
shift   fast     +26.058     +0.050
======= ======== =========== ==========

The mutants check passed with the same four survivors that the test plan
lists. The ``ipm`` rows of ``runs/signoff.csv`` are this run's.

Project's own scripts
=====================

``make signoff`` ran them beside sign-off on the final database. All but
the clock-tree script passed, and the run ended with ``checks-ipm: failed:
check-clock-trees``.

======================= =====================================================
Script                  Result
======================= =====================================================
floorplan rules         CHECK FLOORPLAN PASS (notch pins each within their
                        own edge's segment)
clock trees             FAIL at slow in both modes: bclk skew 0.716 ns over
                        10,179 sinks with its SRAM pins (flip-flops 1.774 to
                        2.415 ns, SRAM pins from 1.700), limit 0.60; adc_clk
                        mean flip-flop arrival 1.344 ns against release
                        1.2's 1.124 ns, rule 0.20. Typical and fast pass
                        (bclk skew 0.513 and 0.384 ns). Every SRAM clock
                        0.224 to 0.336 ns ahead of its flip-flops at slow
hold-cell area          838 cells, 13,633 um2, 0.82% of 1,667,934 um2 (limit
                        8%): 780 in func fast, 36 func slow, 11 func
                        typical, 11 shift fast
TopMetal2               no shape in the database or the GDS
four-state reset        FOURSTATE PASS, 24 turns after reset, 16 words out
hand-off views          every view built and read back, the pin table
                        equal to release 1.2's
scan shift              SCAN PASS, 8 chains, longest 2,034
======================= =====================================================

At slow, bclk's gated flip-flops arrive from 1.847 to 2.312 ns (mean
2.069) and its ungated ones from 1.774 to 2.415 ns (mean 2.021), so the
spread is that of the ungated branches and of the SRAM lines, not of the
gates. adc_clk's gated and ungated registers arrive together (means 1.343
and 1.349 ns); the whole domain is 0.22 ns later than release 1.2's, since
each copy's tree adds a stage that the tree stage's floor did not take
back. The tree stage's own estimate had put bclk's taps at 2.269 to 2.360
ns and adc_clk's at 1.359 ns.

``scripts/gate_enables.tcl`` at the tree stage (estimated wires, before
the route stage's repairs) read 14 of 61 gates under their budget, worst
-0.297 ns (``u_context_table.g_context[19]``). The script was not run on
the final database, where sign-off's slack check passed; whether that check
holds each gate's enable to the script's budget was not read.

Power
=====

Sign-off's power check passed. Its instance table, split by
``scripts/power_by_unit.tcl`` on the final database, sums to 112.38 mW on
the workload's activity, against release 1.2's 159.82 mW and the plan's
estimate of 129.0 mW (*Specification*, section 8):

================== ===========
Group              mW
================== ===========
clock trees        25.86 (bclk 23.13, adc_clk 1.59, dclk 0.67,
                   aclk 0.48)
sequential         44.96
combinational      33.09
macros             7.96
hold cells         0.50
================== ===========

The fit engine takes 26.95 mW of combinational and 25.82 mW of sequential
power, the injection detector 4.65 mW sequential and 4.50 mW in its macro.

Layout
======

.. image:: r28-layout.png

``runs/r28-layout.png`` is r28's final database, drawn by
``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` with
``MARK_NAMES='gate_cell(_copy[0-9]+)?$'``: the 334 clock gates and copies
are the magenta squares, over the colours of release 1.1's picture. The
copies stand inside their registers' clusters in the fit engine (red) and
the context table (orange), and along the sample input (pink).

Left open
=========

* The clock-tree script's two misses at the slow corner. bclk's spread is
  that of its ungated branches and SRAM lines (gated flip-flops 1.847 to
  2.312 ns), and adc_clk is late as a whole. The tree stage judged taps
  and means on estimated wires, which did not show either; the next run
  needs the tree rules judged on extracted arrivals first.
* The slot statistics mend (commit ``00ce6dc``) is not in this layout.
  Run r29, the same command on that commit, ran beside r28 at the lowest
  priority and failed sign-off on setup and clock slew (its own record).
* The setup target after placement (-0.40 ns) is missed at -1.267 ns, as
  in release 1.1 (-1.355 ns).
* ``scripts/gate_enables.tcl`` was not run on the final database.
