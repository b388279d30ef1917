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

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` then ran to its end: finish, the
stream to GDS, the whole ``signoff run`` in both modes at all three corners,
and the project's own scripts. The verdict was SIGNOFF FAIL: 19 checks
passed, rtl, clocks and constrained failed only because their pending rows
had nothing left under them (the rows are removed), record failed because
runs/signoff.csv was written by this run, and sdc failed on the scan ports'
func-mode budgets, which had no ``[[timing.port]]``. With that entry in
signoff/ipm.toml, ``signoff run --only sdc`` on the same database passed
every item.

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       setup -1.890 ns at slow in func, 1,089 endpoints, TNS -563.5
            ns, ``reciprocal.divisor_stage[4][14]`` to
            ``remainder_stage[200]``; hold -0.633, -0.269 and -0.139 ns in
            func and -0.110, -0.041 and -0.077 ns in shift
electrical  66 pins over the slew limit at slow (context_state2
            ``A_DIN[31]`` 1.071 ns against 0.595), 47 over the capacitance
            limit (``divisor_stage[4][14]`` Q 411.2 fF against 300)
antenna     212 nets over the ratio limit (worst about 234 against 200)
routing     6,985 router violations; the check finds 2,584 Metal2, 1,113
            Metal3, 1,202 Metal4 and 573 Metal5 shorts
lvs         72 shorts (r09: 3,236), and no wire on a macro's inner layers
drc         512 M2.b, 190 M4.b, 56 M3.b, 19 M5.b, 5 M5.e, 6 M2.a and 1
            V2.b marker (r09: 12,988 M2.b and about 900 others)
rtl         passed: every register proved or matched on random runs, with
            279 of 37,034 points on 20,000 random cycles
=========== ==============================================================

Lock, design, size, bench, placement, structure, grid, crossings,
coverage, equiv, parasitics, corners, macros, power, IR drop, exceptions,
gatesim, mutants and goals passed. The figures of the run are in
runs/signoff.csv.

The worst path of each mode and corner, from the slack check:

====== ====== ======= ========== =====================================================
Check  Mode   Corner  Slack (ns) Path
====== ====== ======= ========== =====================================================
setup  func   slow    -1.890     ``reciprocal.divisor_stage[4][14]`` to ``remainder_stage[200]``
setup  func   typical +1.949     ``lane_start[10]`` to ``g_multiplier[3].multiplier.b[13]``
setup  func   fast    +2.561     ``injection_trigger`` to ``trigger_q``
setup  shift  slow    +22.025    ``s_axi_awvalid`` to ``write_data[10]``
hold   func   slow    -0.633     ``threshold[10]`` to ``cfg_threshold[10]``
hold   func   typical -0.269     ``threshold[10]`` to ``cfg_threshold[10]``
hold   func   fast    -0.139     ``s_axi_awaddr[2]`` to ``write_address[2]``
hold   shift  slow    -0.110     ``threshold[10]`` to ``cfg_threshold[10]``
hold   shift  typical -0.041     ``threshold[10]`` to ``cfg_threshold[10]``
hold   shift  fast    -0.077     ``context_state2.write_data[60]`` to its SRAM input
====== ====== ======= ========== =====================================================

The shadow registers' hold miss grew from -0.165 ns (r09) to -0.633 ns.
The split of the shadow clock's root net gave that tree one more stage
than the AXI registers that feed it, and the repair at global route left
the path short.

The project's own scripts on the same database:

======================= =====================================================
Script                  Result
======================= =====================================================
scan shift              SCAN PASS, 8 chains, longest 2,031
four-state reset        FOURSTATE PASS, 24 turns after reset, 16 words out
hold-cell area          1,070 cells, 17,450.9 um2, 0.994% of 1,755,423 um2
                        (limit 8%)
TopMetal2               no shape in the database or the GDS
clock trees             failed in make signoff in every mode and corner,
                        because the script never read the extracted
                        parasitics back into the timer. Fixed (write_spef and
                        read_spef, and drivers of nets without loads, unused
                        inputs and dummy loads, are not asked for wires), and
                        run again on the same database: bclk skew 0.839,
                        0.682 and 0.573 ns at slow, typical and fast against
                        0.6; bclk insertion 2.903 ns in func and 3.159 ns in
                        shift at slow against 2.7, and dclk 2.763 ns in shift
                        at slow; the phase buffer's B_CLK arrives 0.117 to
                        0.194 ns after its feeding flip-flops instead of 0.2
                        to 0.4 ns ahead. Every other tree, corner and SRAM
                        pin passed. On the unrouted database the script
                        fails.
floorplan rules         pass
======================= =====================================================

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

A second trial, after the detailed route's markers were read, also moved
the phase buffer against the west core edge (its west blockage dropped),
which leaves about 350 um between the macro and the inner corner. It had no
overflow at global route, setup -5.071 ns there and -1.539 ns after repair,
and hold -0.370 ns. Its guide picture shows the crowding moved to the
macro's east end rather than gone, so the throat still needs a detailed
route to judge. Neither trial is in the committed flow.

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
