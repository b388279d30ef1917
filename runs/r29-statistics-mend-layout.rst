.. ============================================================================
.. r29-statistics-mend-layout.rst : layout of the slot statistics mend
.. ============================================================================

===============================================================
r29: ``make signoff`` of the main line with the statistics mend
===============================================================

r29 is the same command as r28 (``make signoff SIGNOFF_FLAGS=--record``)
in a clean clone of commit ``00ce6dc``, which adds the slot statistics mend
to r28's design. It ran at the lowest priority beside r28 from 15:52 UTC,
at the pinned thread counts. Sign-off failed on setup and on the clock
slew limit, and the project's clock-tree script failed too. Sign-off's
DRC, LVS and the slower checks were still running when the session's
work was handed in; the lines below are what had been printed by then.

Stages
======

================ ============ ==========================================
Stage            Finished     Result
================ ============ ==========================================
synthesis        15:53        77,838 cells, 1,153,620 um2
placement        16:11        WNS -0.580 ns, TNS -2.90 ns
tree stage       16:35        bclk taps 2.259 to 2.347 ns
route stage      18:25        setup -0.560 ns on global-route parasitics
                              after repair; antenna turns 28, 7, 1 nets
post-route ECO   19:05        func slow setup -0.458 before, -0.401 after
                              (its setup round read -0.566 on estimates)
finish           19:10        GDS written
================ ============ ==========================================

Sign-off
========

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 572 s
           fail setup/func/slow_1p08V_125C: -0.40145 ns (at least 0),
           u_fit_engine.p_shift[3][1]$_DFF_P_/Q to
           u_fit_engine.step_saturated_early$_DFF_P_/D; 2 of 23691 endpoints
           miss, by 0.7256 ns in all
   FAIL  clocks       17 of 19 items passed, 1245 s
           fail slew/func/typ_1p20V_25C: 162.33 ps (at most 150),
           u_fit_engine.cordic.y_stage[69]$_DFF_P_/CLK; 5 of 11437 pins over

The project's clock-tree script failed at slow: bclk skew 0.656 ns against
0.6 in both modes, and in ``shift`` dclk's mean flip-flop arrival 2.209 ns
against release 1.2's 1.982 ns (rule 0.20). The other checks that had
ended passed, DRC and LVS included.

Against r28, whose design differs by the statistics mend alone (eight
delay flip-flops and a term of the statistics gate's enable), placement
read 0.69 ns better and the routed design 0.44 ns worse. Synthesis already
differs (77,838 against 78,132 cells), so the stages are not comparable
path by path. A setup miss of two endpoints in the fit engine's
step saturation and a clock slew miss of five fit-engine clock pins at the
typical corner are left for the next run; neither was analysed further.
