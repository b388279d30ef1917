.. ============================================================================
.. r23-eco1-clean-placement.rst : ECO 1 placed off other nets' wires, held route
.. ============================================================================

=====================================================================
r23: ``make signoff`` with ECO 1 placed off other nets' wires
=====================================================================

r23 is the third attempt on the goal that run r20 missed, nets_rerouted
(801 against 698). Run r22 had shown the cause: 613 of the 649
violations that the held route left after its first attempt lay over one
of the cells that the ECO added, whose pins the placer had put in former
fill sites under other nets' Metal2 wires, so the router had to move
those nets. r23 places the new cells only where the Metal2 tracks over
their pins are free (*ECO 1*, section 3.1, step 3), routes the changed
nets with every other net held, and mends what the held route leaves
(step 6).

It ran in the git worktree of run r21 (``/work/r21``, build folder
``/var/cache/ipm-build/r21``), which holds release 1.1 as r21 rebuilt it
from a clean checkout with an empty build folder (``final.odb`` with
SHA-256 ``4384da83…``, release 1.1 byte for byte). The worktree was
moved to the commit of the run, and one command ran::

   make signoff SIGNOFF_FLAGS=--record

with the pinned thread counts. ``make`` found every stage of release 1.1
up to date by its inputs' content and started at ECO 1's edit stage.
So r23 is not one clean run from an empty build folder: release 1.1's
stages ran in r21 (4 hours 10 minutes, on commit ``f6d5b72``, whose
inputs to those stages equal this commit's), and r23 ran everything
after them. Nothing was done by hand in the build.

The run was stopped once. It started on commit ``dea4d4b`` (the placement
and the held route as default, with four held attempts and the timing
ECO's route as the fallback). A trial of the same stage in the dev build
(below) showed, while r23's edit stage ran, that the second held attempt
stays at about ten violations and that the fallback would reroute the
changed nets' neighbours again. Commit ``19a628c`` changed the route step
only (two held attempts of 12 passes, then the mending route). r23 was
stopped after its edit stage had written ``edited.odb``, and the same
command resumed on ``19a628c``: the edit stage's key was unchanged, so it
did not run again, and ``ipm``'s sign-off, which had run for 27 minutes,
started over.

Timeline
========

Times are UTC on 2026-12-28, from the files' modification times and the
logs.

========= ================================================================
Time      Event
========= ================================================================
03:18:17  ``make signoff`` starts on ``dea4d4b``; ``ipm``'s sign-off and
          its own scripts start beside ECO 1's edit stage
03:44:26  ECO 1's edit and hold rounds done (``edited.odb``, 26 minutes)
03:45:34  the run is stopped and resumes on ``19a628c``; the edit stage
          is up to date; ``ipm``'s sign-off and scripts start over
04:03:53  held attempt 1: 37 violations after 12 passes, 29 held nets
          named
04:18:59  held attempt 2, the 29 released: 10 violations after 12
          passes, 7 held nets named
04:27:50  ``ipm``'s own scripts pass (42 minutes)
04:48:18  mending route: 0 violations after 16 minutes; 15 antenna nets,
          16 diodes, 0 after one turn; the stage's timing reports
          (``eco.odb``; the route step took 63 minutes)
04:54:09  ECO 1's ``final.gds``, 69 minutes after the resumption
04:55:44  ``ipm``'s sign-off: **SIGNOFF PASS** (70 minutes)
04:56     ECO 1's resynthesized patched RTL done; ``ipm_eco1``'s sign-off
          and its own scripts start
05:21:55  ``ipm_eco1``'s own scripts pass (26 minutes)
05:43:21  ``ipm_eco1``'s sign-off: **SIGNOFF PASS** (47 minutes);
          ``make signoff`` ends with ``make signoff: every check passed
          at ipm and ipm_eco1``. The resumed command took 1 hour 58
          minutes (``time``)
========= ================================================================

The whole run from release 1.1's final database took 2 hours 25 minutes
with the stop (03:18 to 05:43), of which 26 minutes were the edit stage
before it. Without the stop, the measured critical path is the edit
stage (26 minutes), the route step (63), fill and GDS (6), resynthesis
(2) and ``ipm_eco1``'s sign-off (47): 2 hours 24 minutes after release
1.1's final database, which took 3 hours 24 minutes in run r20 and 4
hours 10 minutes in run r21 on a shared machine, so about 5 hours 50
minutes for a clean ``make signoff`` on this machine. ``ipm``'s sign-off
(70 minutes here, 51 in r20 on a quieter machine) ran beside the ECO
stage and is not on that path. The ECO's stages now add about 1 hour 33
minutes to ``ipm`` alone (its verdict 4 hours 15 minutes after the start
in r20), against about 51 minutes in r20: the route step is the cost of
the held route.

Edit stage
==========

The figures of ``eco1_edit.txt``, the edit log and ``unblock.log``:

* 127 patch cells, 58 isolating buffers and 27 scan flip-flops; 127 new
  nets and 399 nets changed, as in r20.
* 468,176 free sites once fill was removed, 280,734 of them under a
  routed signal net's Metal1 or Metal2 shape, Via1 or Via2; 84,982 hard
  blockages over those.
* 26 of the 27 flip-flops placed where a free Metal2 track runs over
  each pin, within 220.08 um of the target; no such position lay within
  240 um of ``u_axi_registers.last_valid``, which took the nearest free
  one. The patch cells and buffers were placed within 213.57 um of their
  targets (113.73 um in r20). Longest link from a new flip-flop to its
  scan neighbour 220.1 um (limit 250 um; 107.2 um in r20).
* Hold rounds: 19 buffers for slew and capacitance at ``func`` fast and 1
  at ``func`` slow, no cell resized and no hold cell, as in r20.
* After the rounds the blockages were removed, and 0 of the 232 added
  cells had a pin without a free Metal2 track under the wires that stay.
  The same count on r20's edited database gives 161 of 232, so the count
  does fail on a placement without the rule.

The edited database is the same byte for byte as that of the dev trial
below (SHA-256 ``a5b666eb…``), made with the same scripts and thread
count.

Route stage
===========

The route step's figures (``eco_route.txt``): 419 nets routed, 29 held
nets released after the first attempt, 120,550 held, 7 more named after
the second, which stayed held and were left to the mending route; 0
router violations and 0 antenna nets at the end. The timing table of
the stage, worst slack in ns on extracted parasitics of the routed
database, release 1.1 against this run:

====== ======== ========= ========= ========= ========= ==========
Mode   Corner   Setup 1.1 Setup 1.2 Hold 1.1  Hold 1.2  Electrical
====== ======== ========= ========= ========= ========= ==========
func   slow     +0.053    +0.057    +0.057    +0.057    0 slew, 0 cap
func   typical  +2.665    +2.673    +0.088    +0.086    0 slew, 0 cap
func   fast     +2.926    +2.930    +0.052    +0.040    0 slew, 0 cap
shift  slow     +22.568   +22.528   +0.140    +0.142    0 slew, 0 cap
shift  typical  +25.032   +25.010   +0.097    +0.098    0 slew, 0 cap
shift  fast     +26.428   +26.415   +0.052    +0.053    0 slew, 0 cap
====== ======== ========= ========= ========= ========= ==========

Total negative slack is 0.000 ns before and after in every row. The
report's fanout count is 18 before and after; it counts antenna diodes,
which sign-off does not.

Nets whose wiring differs from release 1.1's, counted before sign-off by
a comparison of each signal net's wire shapes in the two final databases
(a short OpenROAD and Python script run by hand in the dev build and not
committed; on r20's databases it gives 801, sign-off's count): 232 new
nets and 269 with other wiring, 501 in all.

.. image:: r23-eco1-layout.png

The picture is ECO 1's final database, drawn as the README's picture of
release 1.1 (``scripts/layout_dump.tcl``, ``scripts/layout_picture.py``)
with the 248 cells that release 1.1's final database does not hold drawn
as magenta squares of 14 um: the 232 cells of the edit and the hold
rounds and the 16 antenna diodes. They spread further round the AXI
registers (cyan) than in r20's picture, since they keep off the wired
sites.

Sign-off
========

``ipm``: ``signoff run signoff/ipm.toml`` as ``make signoff`` calls it:
**SIGNOFF PASS ipm: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record**, DRC 4,196 s. The project's own scripts passed on
release 1.1's database (floorplan rules, clock trees in both modes at
three corners with bclk skew 0.485 ns and insertion 2.088 ns at slow in
``func``, hold cells, TopMetal2, four-state reset, hand-off read-backs,
scan shift). ``--record`` wrote the same 17 figures of ``ipm`` into
``runs/signoff.csv``.

``ipm_eco1``: ``signoff run signoff/ipm_eco1.toml -D
backend=build/eco1/backend -D base=build/backend --record``: **SIGNOFF
PASS ipm_eco1: 30 passed; not applicable: rebuilt, levels, faults,
record**. Every check passed, among them frozen, equiv (the ECO's
netlist against the resynthesized patched RTL), slack, corners,
electrical, clocks, bench (19 items), gatesim (24 items), mutants, lvs,
antenna and drc (2,818 s), and the goals:

================ ====== ========= ========= =================================
Goal             Bound  r20       r23       Result
================ ====== ========= ========= =================================
cells_added      366    232       232       pass
cells_removed    0      0         0         pass
cells_moved      0      0         0         pass
cells_resized    10     0         0         pass
nets_rerouted    698    801       503       pass
================ ====== ========= ========= =================================

Sign-off's figures of ``ipm_eco1`` against release 1.1's
(``runs/signoff.csv``, and ``report.json`` per mode and corner):

===================================== ========== ========== ==========
Figure                                1.1        r20        r23
===================================== ========== ========== ==========
Setup, ``func`` slow (ns)             +0.0534    +0.0434    +0.0565
Hold, ``func`` slow (ns)              +0.0566    --         +0.0573
Hold, ``func`` typical (ns)           +0.0876    --         +0.0863
Hold, ``func`` fast (ns)              +0.0516    +0.0272    +0.0403
Hold, ``shift`` slow (ns)             +0.1397    --         +0.1419
Hold, ``shift`` typical (ns)          +0.0972    --         +0.0985
Hold, ``shift`` fast (ns)             +0.0523    --         +0.0529
Setup, ``func`` typical / fast (ns)   +2.665 /   --         +2.673 /
                                      +2.926                +2.930
Setup, ``shift`` slow / typical /     +22.568 /  --         +22.528 /
fast (ns)                             +25.032 /             +25.010 /
                                      +26.428               +26.415
Cell area (um2)                       1,758,440  1,762,270  1,762,265
Wire length (um)                      6,056,828  6,148,700  6,162,611
Power (mW)                            159.44     159.79     159.82
===================================== ========== ========== ==========

Own scripts on ECO 1's database (``make checks-eco1``), all passed:
clock trees in both modes at three corners with every target met (bclk
10,190 sinks, skew 0.485 ns, insertion 2.089 ns in ``func`` and 2.107 ns
in ``shift`` at slow; aclk 231 sinks, skew 0.133 ns, insertion 1.228 ns
in ``func`` at slow); hold cells 636, 10,342 um2, 0.587% (the ECO added
none); no shape on TopMetal2; ``FOURSTATE PASS 24 turns after reset, 16
words out``; ``make handoff`` into ``build/eco1/handoff`` with every
read-back passing; ``SCAN PASS 8 chains, longest 2056``.

ECO 1's ``final.odb`` has the SHA-256
``8b5d9d8e1da75bc226e533b397b46f34dcb055c5f0ae8af1a00d19f3e16b9442``;
the checksums of its hand-off views are in *Releases*, section 3.

Dev trial
=========

Before and beside r23, the same stage ran in the dev build on the same
release 1.1 (r20's, the same ``final.odb``), one OpenROAD session of 6
threads at a time:

* the first edit with blockages alone: the detailed placer left 21 of the
  27 flip-flops unplaced (DPL-0036), since a flip-flop is 35 sites wide
  and free runs that long with no wire over them were too rare; hence
  the flip-flops' own legalizer;
* with the legalizer and a reach of 150 um: no position for
  ``last_slot[8]``; with 240 um: none for ``last_valid``; hence the
  nearest free position where none fits;
* the held route on that edit with four attempts as committed in
  ``dea4d4b``: 37 violations after attempt 1, 11 after attempt 2 (24
  passes, steady at 10 from the sixth). It was stopped as attempt 3
  began, and attempt 2's layout was mended by hand with the read step
  of ``19a628c``: 0 violations after 12 minutes, 15 antenna nets to 0 in
  two turns; 522 nets with other wiring by the comparison above. Timing
  on that database, extracted: ``func`` slow setup +0.057, hold +0.057;
  ``func`` fast hold +0.039.

After the run: one held attempt, then the mending route (r24)
=============================================================

To see how much of the route step's time the second held attempt costs,
the route step of ``19a628c`` ran once more in the dev build on the same
edited database (the dev trial's, equal to r23's) with ``make
ECO1_ATTEMPTS=1``, beside the CI run of this record's commit. It is a
trial: nothing of it reached sign-off, and the figures are the stage's.

* Held attempt 1 as in r23: 37 violations, 29 held nets named; they
  stayed held, and the mending route took the 37 to 0 in 10 minutes.
  Antennas: 13 nets, 0 after two turns.
* The route step took 49 minutes, against 63 in r23.
* Nets whose wiring differs from release 1.1's, by the comparison above:
  490 (232 new, 258 other wiring), against 501 for r23's database by the
  same comparison.
* The stage's timing table after the route: every row as r23's within
  7 ps except hold at ``func`` fast, +0.016 ns against +0.040 ns (release
  1.1: +0.052 ns), so the mending route's wider rip-up cost hold margin on
  one path. That path was not read here.

So one attempt is enough for the goal and saves about a quarter of an
hour, at a cost in fast-corner hold that would need reading before it is
made the default; the default stays two attempts, as r23 ran.

Not done
========

* The comparison script that counts changed nets before sign-off is not
  committed; sign-off's own count (503) is the figure of record.
* ``signoff run --release`` was not run on ``ipm_eco1``.
* ``u_axi_registers.last_valid`` had no position with free tracks within
  240 um and sits where its pins lie under other nets' wires; the held
  route and the mending route reached it.
* The run was stopped and resumed once (above), and release 1.1's stages
  came from run r21 in the same worktree, so no single uninterrupted
  ``make signoff`` from an empty build folder has been timed for both
  levels; the total above is a sum of measured parts.
