.. ============================================================================
.. r27-gating-trials.rst : release 2.0 trials through placement and the tree
.. ============================================================================

=====================================================================
r27: trials of the gated design through placement and the tree
=====================================================================

r27 tried the fixes of design review rows G1 to G4 on the gated RTL before
a full run. Each trial ran in a build folder of its own under
``/var/cache/ipm-build`` (``t1`` to ``t4``, not kept), from the working
tree between commits ``8065b7c`` and ``aa492d6``, at the pinned 8 threads.
Nothing was routed. The tree stage was judged on estimated wires at the
slow corner in ``func`` mode, with ``scripts/clock_trees.tcl`` run with
``PARASITICS=placement`` on ``cts_tree.odb``. Its mean-arrival verdict
compares with release 1.2's extracted means, so at this stage the figures
are read against release 1.2's own tree stage with estimated wires (run
r21): bclk 2.184, aclk 1.433, adc_clk 1.199 and dclk 0.898 ns.

Trials
======

The four trials are listed below with what each changed.

==== ============================================================ ==========================
Run  Change                                                       Stages
==== ============================================================ ==========================
t1   79 gates. Copies cut at the strips and to a span of 400 um,  synthesis to placement,
     then by 64. Gates enter three levels above the registers     then stitch and the tree
     or at the top of a smaller tap. Placement first with the
     wide legalizer window, then with the default one
t2   aclk and dclk registers ungated (61 gates). Gates enter two  synthesis to placement,
     or three levels above the registers                          then stitch and the tree
t3   As t2, with a gate driving one or two leaves itself          tree only, on t2's stitch
t4   As t2, with a delay cell on each ungated branch where gates  tree only, on t2's stitch
     enter two levels up
==== ============================================================ ==========================

Placement
=========

The legalizer's wide window (1000 by 200 um from the start, commit
``8065b7c``) moved cells by up to 785 um (``max displacement 785.3 u``)
and left a sample_input path at -3.053 ns, with a 4 ns slew on a net that
a repair buffer 400 um away drove. The default window with the wide one as
fallback placed every cell at the first try in t1 and t2, with a largest
move of 327 and 391 um inside that window, and the fallback was not
needed.

========================== ============ ============ ============
Figure                     t1, wide     t1, default  t2
========================== ============ ============ ============
Gates and copies           321          321          322
Setup WNS (ns)             -3.053       -0.765       -0.906
Setup TNS (ns)             -18.2        -11.6        -39.7
Cells                      91,252       91,251       93,487
Cell area (um2)            1,453,418    1,453,403    1,477,582
========================== ============ ============ ============

t2's worst paths end in the fit engine's ``mu_rel_late`` and ``theta_new``
registers (``-0.906 slack (VIOLATED)``), the paths that release 1.2's
placement also missed by 1.355 ns and closed after the tree. The target of
-0.40 ns is missed. t2 has 61 gates and 261 copies, at most 399.8 um wide
plus high, with 14 registers in the median copy. A span of 200 um gave 543
copies in a first t1 placement, which was stopped.

Tree stage
==========

The mean arrivals and the bclk skew (with its SRAM clock pins) are below.
t1 misses the 0.2 ns rule in aclk and dclk, where nearly every register was
gated: a gate with its buffer and leaves is one stage and about 0.17 ns more
than two levels of buffers (aclk's gated registers 0.31 ns and dclk's 0.23
ns after the ungated ones). In bclk's taps with two levels the gated
registers came 0.17 to 0.21 ns after the ungated ones, and set the skew.
t1's tree was built on its placement with the wide window.

============= =========== =========== =========== =========== ===========
Figure        Release 1.2 t1          t2          t3          t4
============= =========== =========== =========== =========== ===========
bclk mean     2.184       2.309       2.245                   2.265
bclk skew                 0.678       0.649                   0.524
aclk mean     1.433       1.635       1.406                   1.406
adc_clk mean  1.199       1.305       1.297                   1.310
dclk mean     0.898       1.140       0.895                   0.895
============= =========== =========== =========== =========== ===========

In t3 the gates that drove their one or two leaves themselves spread their
registers from 2.01 to 2.58 ns in bclk, against 2.16 to 2.46 ns in t2, so
it was dropped. t4 kept t2's tree and added 52 delay cells, and is the
rule of commit ``aa492d6``. Lines from t4's clock-tree script::

   clock_trees func slow: note: bclk     gated     5633 flip-flops from 2.159 to 2.433 ns, mean 2.294, estimated
   clock_trees func slow: note: bclk     ungated   4536 flip-flops from 2.145 to 2.368 ns, mean 2.230, estimated
   clock_trees func slow: pass: bclk     skew 0.524 ns over 10179 sinks (10 SRAM), limit 0.60, estimated
   clock_trees func slow: pass: adc_clk  skew 0.162 ns over 764 sinks (0 SRAM), limit 0.60, estimated

After the tree's setup repair (full ``cts.tcl``) t1 read -1.085 ns and t2
-1.053 ns (TNS -85.2 ns), against release 1.2's -1.041 ns at the same
stage. t2's repair took 41 minutes against 14 for t1.

The picture below is t4's tree database: cells coloured by unit, clock
gates and copies marked in magenta.

.. image:: r27-tree.png

Not run
=======

No trial ran the balance or hold stages, routing, the shift mode or any
corner but slow. The power goal was not measured: sign-off's power check
needs the final database. The trials' build folders were not kept.
