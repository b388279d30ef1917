.. ============================================================================
.. r16-clean-signoff.rst : one make signoff from a clean checkout
.. ============================================================================

===============================================
r16: one ``make signoff`` from a clean checkout
===============================================

r16 rebuilds r15d's result from committed files alone. It is a new git
worktree at commit ``918b1ce`` with an empty build folder, nothing copied
into it, and one command::

   make signoff SIGNOFF_FLAGS=--record

which ran synthesis, the floorplan, scan, the grid, placement, stitching,
the tree stage, the route stage, the post-route ECO (its clock, setup and
six hold rounds, its route step and its last antenna step), ``make
finish``, ``signoff run signoff/ipm.toml --record`` and then the project's
own scripts on the final database. Nothing was run by hand. Threads were
the pinned defaults: 8, 12 for the route stage and 6 for the ECO.

Stages
======

Times are from the files' modification times in the build folder. The
whole command took 4 hours 17 minutes, from 17:21 to 21:38 UTC.

================ ========== ===========================================
Stage            Minutes    Result
================ ========== ===========================================
synthesis        2          86,069 cells (sign-off's count)
floorplan to     10         placement WNS -1.355 ns, as r15
placement
stitching        1          8 chains, longest 2,031
tree stage       20         bclk 2.204 ns, aclk 2.250, adc_clk 2.238,
                            dclk 2.208 (the stage's own estimate)
route stage      88         0 router violations; antenna turns 260, 25,
                            5, 2 nets
post-route ECO   71         see below
finish           1          GDS written
sign-off         41         SIGNOFF PASS, see below
own scripts      25         all pass, see below
================ ========== ===========================================

Every stage reproduced the earlier build of the same inputs byte for byte:
``synth.v``, ``place.odb``, ``stitch.odb``, ``cts.odb`` and ``route.odb``
equal r15's, and ``floorplan.odb``, ``scan.odb``, ``grid.odb``,
``eco_input.odb``, ``eco.odb``, ``final.odb``, ``final.def`` and
``final.v`` equal r15d's. The GDS differs only in the date in its header. The route
stage's log equals r15's line for line apart from its run times (87
minutes against 107). So r16 is the database that r15d signed off, now
made by ``make`` alone; the ECO stage of commit ``186e92f`` ran in one go
for the first time here.

ECO
===

The stage's own table, on its own extraction, equal to r15d's to the
picosecond:

.. code-block:: text

   mode   corner   state    setup_wns  setup_tns   hold_wns   hold_tns   slew    cap
   func   slow     before      -0.228     -1.530     -0.247     -1.322      0      0
   func   slow     after        0.053      0.000      0.057      0.000      0      0
   func   typical  before       2.665      0.000     -0.155     -0.995      0      0
   func   typical  after        2.665      0.000      0.088      0.000      0      0
   func   fast     before       2.926      0.000     -0.132     -1.943      0      0
   func   fast     after        2.926      0.000      0.052      0.000      0      0
   shift  slow     after       22.568      0.000      0.140      0.000      0      0
   shift  typical  after       25.032      0.000      0.097      0.000      0      0
   shift  fast     before      26.429      0.000     -0.130     -1.016      0      0
   shift  fast     after       26.428      0.000      0.052      0.000      0      0

   clock round: 5 delay cells on SRAM clock lines; setup round: 17 cells
   (isolation and weak-driver buffers) and one register sized; hold
   rounds: 67, 0, 8 cells in func and 6, 0, 0 in shift; route step: 215
   nets rerouted with no router violation, antenna nets 6 to 1 in two
   turns (39 minutes); last antenna step: 1 net to 0 in one turn, no router
   violation (9 minutes)

Sign-off
========

``signoff run signoff/ipm.toml -D backend=build/backend --record`` gave
**SIGNOFF PASS ipm: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record**, with ``signoff/pending`` empty. The 17 figures it wrote to
``runs/signoff.csv`` equal r15d's, so the committed file is unchanged.

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       39 of 39 items: setup +0.053 ns at slow in func (0.053417)
            and +22.568 ns in shift; hold worst +0.052 ns (0.051566)
electrical  19 of 19 items: no slew, capacitance or fanout pin over its
            limit, a buffer at every switching port
clocks      19 of 19 items
antenna     1 of 1 item, no net over a ratio
routing     6 of 6 items
drc         3 of 3 items under the kit's decks, no waiver (2,450 s)
lvs         12 of 12 items, the SRAMs as the kit's black boxes
power, ir   159.44 mW; static IR drop 0.120% (1.44 mV) per rail
others      lock, design, bench, size, placement, structure, grid,
            crossings, equiv, coverage, parasitics, corners, constrained,
            sdc, exceptions, macros, gatesim, mutants, rtl and goals pass
=========== ==============================================================

The mutants check passes with two survivors, the same two that
doc/test_plan.rst lists.

Project's own scripts
=====================

``make signoff`` then ran each of them and ended with ``make signoff:
every check passed``.

======================= =====================================================
Script                  Result
======================= =====================================================
floorplan rules         CHECK FLOORPLAN PASS
clock trees             all targets met in both modes at slow, typical and
                        fast: bclk skew 0.485, 0.351 and 0.264 ns; insertion
                        at most 2.180 ns, bclk 2.088 ns in func at slow;
                        every SRAM clock 0.231 to 0.344 ns ahead of its
                        flip-flops at slow
hold-cell area          636 cells, 10,342.1 um2, 0.588% of 1,758,440.3 um2
                        (limit 8%)
TopMetal2               no shape in the database or the GDS
four-state reset        FOURSTATE PASS, 24 turns after reset, 16 words out
hand-off views          every view built and read back; the Liberty models,
                        LEF and netlists equal r15d's byte for byte
scan shift              SCAN PASS, 8 chains, longest 2,031, every bit
                        compared
======================= =====================================================

Layout
======

``runs/r16-layout.png`` is r16's final database, drawn by
``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``. It is the
same image as ``runs/r15d-layout.png``, since the databases are equal.

Left as it was
==============

* The setup target after placement (-0.40 ns) is missed at -1.355 ns on
  the wire estimates calibrated to extraction, as in r13 to r15.
* The late slew at the root muxes. Read on r15d's final database (which
  r16's equals) at func slow on its extraction, with OpenROAD's pin slew
  properties in a session outside the flow: ``test_mode`` reaches the four
  root muxes' select pins with a 0.70 to 1.09 ns transition, and the mux
  outputs' late slew is 0.104 to 0.120 ns against an early 0.087 to
  0.098 ns. On r14 the same effect widened the reference register's
  arrival spread by about 5 ps a side; on r16 the spread was not
  measured. Every clock target is met with it. A buffer on ``test_mode``
  beside the muxes would remove it; that needs a new run through the tree.
