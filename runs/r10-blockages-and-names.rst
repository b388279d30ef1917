.. ============================================================================
.. r10-blockages-and-names.rst : partial blockages, register names, make route
.. ============================================================================

=============================================================
r10: partial blockages beside the macros, RTL register names
=============================================================

r10 is the first run of the back end from ``make`` stages alone, synthesis to
global route and the detailed route's first seven passes. Its inputs are
the committed files of commit ``0ea2ec6`` and the RTL frozen at ``74158c1``.
The placement, tree and hold stages ran on 8 threads, the route stage on 12.

Changes
=======

================================ ==========================================
Change                           Reason
================================ ==========================================
memory -nowiden in synthesis     the rtl check of r09 paired 380 RTL
                                 registers with nothing, because Yosys had
                                 packed the stages of 21 register arrays
                                 into wide words and named their flip-flops
                                 by group
partial blockages at 20%         r09's router markers lay in the street and
                                 the column beside the context_state stack
                                 and at both ends of the phase buffer
scan port budgets in func mode   constrained check of r09
clock net split at fanout 8      the shadow clock's root buffer drove 16
route stage on 12 threads        detailed routing is most of the run
================================ ==========================================

With the unwidened netlist, synthesis gives 86,018 cells (r09 85,679) and
1,235,448 um2 of cell area. The outline, computed from that area, is
unchanged (2,177.28 um box, 1,088.64 um notch).

Placement trials
================

Placement variants were taken to a trial global route (30 congestion
iterations, no tree) on 4 threads, from r09's grid database. The layer
adjustments are those of Metal2, Metal3, Metal4 and Metal5.

================================ ============ ===================================
Placement                        Setup (ns)   Global route overflow
================================ ============ ===================================
r09 as committed                 -0.185       34 at 0.3/0.2/0/0, 2,227 at
                                              0.45/0.35/0.05/0.05
blockages at 40%                 --           legalization failed (DPL-0036,
                                              769 cells), also with the
                                              blockages taken out before it
routability-driven               -0.401       253 at 0.3/0.2/0/0
blockages at 40%, routability    --           legalization failed (DPL-0036)
blockages at 20%                 -0.325       0 at 0.2/0.1/0/0, 2,294 at
                                              0.45/0.35/0.05/0.05; GRT-0229 and
                                              GRT-0228 (edge usage 65535) at
                                              0.3/0.2/0/0 and 0.3/0.2/0.05/0
================================ ============ ===================================

The blockages brought the cell density in the four areas from 48-61% to
12-15%, with the rest of the L from 48.7% to 52.2% in a sample area. The
0.3/0.2 trials stopped with an edge usage of 65535 in the router's extra
iterations, which is an underflow inside the global router, not congestion.
On a tree database of the same placement (the widened netlist) adjustments
of 0.2/0.1/0/0 left 38 overflows after 30 iterations and no adjustment left
none, so the route stage kept no adjustment.

Placement, tree and global route
================================

============================== ================ ================
Figure                         r09              r10
============================== ================ ================
Placement WNS / TNS (ns)       -0.185 / -2.71   -0.051 / -0.168
Cells / area after placement   100,284 /        99,538 /
                               1,527,474 um2    1,518,074 um2
Setup after the tree (ns)      -0.379           -0.098
bclk skew / insertion, func    0.589 / 2.698    0.736 / 2.862
bclk insertion, shift          2.78 to 2.94     3.106
Hold cells                     1,006            1,070
Global route overflow          0                0
Global route wire length (m)   8.52             9.01
Setup on global route (ns)     -4.649           -8.401
Setup after its repair (ns)    -1.298           -1.835 (TNS -598.0)
============================== ================ ================

Skew and insertion are from ``scripts/clock_trees.tcl`` on the tree
database with placement parasitics, slow corner. Without derates, 1% of the
bclk sinks arrive more than 0.35 ns after the median, in the far corners of
the L (south-east and south-west corners, north-west top, and the stack),
which sets both the skew and the insertion. A tree variant with only
sg13g2_buf_8 and sg13g2_buf_16 gave the same tree to the picosecond.

.. code-block:: text

   Layer    Resource  Demand   Usage   Overflow
   Metal2   760854    331061   43.51%  0
   Metal3   961767    413598   43.00%  0
   Metal4   768621    94238    12.26%  0
   Metal5   957384    125480   13.11%  0

The worst path on global-route parasitics, and still after repair, ends in
the reciprocal's remainder stages. One of its nets runs from (2155, 639) to
(2165, 1002), 363 um straight up, across the fill pattern RAM, which sits
flush against the east core edge. The route goes round the macro's west end
at x = 1461, about 1.4 mm, and repair hung seven wire buffers on it (1.6 ns).
At placement 199 nets have pins on both sides of the fill pattern RAM, 98
of the result RAM (flush against the west edge), 812 of the phase buffer and
about 460 of each state strip.

Detailed route
==============

Detailed routing with 64 passes, as the route stage has it, ran passes 0 to
6 in 84 minutes on 12 threads (about 2.7 cores in use in the later passes)
and was stopped during pass 7, where the count fell by 5% a pass:

.. code-block:: text

   pass   0        1       2       3       4      5      6
   r09    102,840  ~80,000 74,655  --      --     --     --
   r10    105,299  72,798  69,080  11,171  8,193  7,395  6,985

Detailed routing was then restarted from the saved database ahead of it
with its passes capped (``DETAILED_ROUTE_ONLY=1 DETAILED_ROUTE_ITERATIONS=6
make route``). It repeated the counts above exactly and ended after pass 6
with 6,985 violations and 212 antenna nets, 95 minutes after the restart.
Every later step is ``make signoff``.

The wire moved up as the passes went on: after pass 5, 2.18 m on Metal2,
3.03 m on Metal3, 1.06 m on Metal4 and 0.94 m on Metal5. The 6,985 markers
are shorts (2,768 on Metal2, 1,251 on Metal4, 1,176 on Metal3, 573 on
Metal5) and 1,214 spacing markers. Only 277 involve a supply net and 8 a
macro. They lie in two places, per 100 um square of the die:

.. code-block:: text

   x (um)    y (um)      markers   place
   1000-1100 1000-1100   3,730     inner corner, east of the phase buffer
   900-1000  1000-1100     259
   200-300   1000-1100   1,113     west end of the phase buffer
   200-300    800-900      852
   others                1,031     mostly beside the phase buffer

The phase buffer (x 298 to 1001, y 881 to 1018) fills most of the width of
the west arm where it meets the rest of the L. Every net between the fit
engine in the arm and the front end and detector to the south-east passes
either through the 80 um between the macro's east halo and the inner
corner, or west of it. The next run moves the phase buffer out of that
throat (against the west edge, which leaves about 350 um at the inner corner),
judged at global route and then by detailed routing.

Trial: streets beside the flush macros
======================================

A trial from the same commit moved the fill pattern RAM 80 um off the east
core edge and the result RAM 80 um off the west edge, so that nets can pass
them on both sides. It ran synthesis to the repair at global route on 4
threads in a separate work tree, so its placement is not r10's:

============================== ================ ================
Figure                         r10              streets trial
============================== ================ ================
Placement WNS / TNS (ns)       -0.051 / -0.168  -0.460 / -0.951
Setup after the tree (ns)      -0.098           -0.046
Global route overflow          0                0
Setup on global route (ns)     -8.401           -3.612
Setup after its repair (ns)    -1.835 / -598.0  -1.497 / -382.0
Hold after its repair (ns)     -0.562           -0.128
============================== ================ ================

The worst path after repair moved from the reciprocal (the fill pattern
detour) to the covariance update (``theta_new``, ``p_new``). The trial did
not go on to detailed routing.

.. figure:: r10-place.png

   r10 after placement: flip-flops coloured by unit, macros hatched. The
   street and column beside the stack and both ends of the phase buffer
   are held at 20%.

.. figure:: r10-congestion.png

   r10 global route: for each 7.2 um gcell, the largest share of a layer's
   tracks taken by route guides along that layer (yellow from 50%, orange
   from 70%, red from 90%, purple from 100%), drawn by
   scripts/congestion_picture.py from route.guide, an upper bound of the
   router's own use. The router reported no overflow.
