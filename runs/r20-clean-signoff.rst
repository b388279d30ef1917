.. ============================================================================
.. r20-clean-signoff.rst : one make signoff for ipm and ipm_eco1
.. ============================================================================

=====================================================================
r20: one ``make signoff`` for release 1.1 and ECO 1 (release 1.2)
=====================================================================

r20 is the first clean run of ``make signoff`` that builds and signs off
both levels: ``ipm`` (release 1.1, unchanged) and ``ipm_eco1`` (ECO 1 on
release 1.1's routed database, release 1.2). It is a new git worktree
with an empty build folder on a machine of 15 cores that had just been
set up, and one command::

   make signoff SIGNOFF_FLAGS=--record

with the pinned thread counts (8, 12 for the route stage, 6 for the
base's post-route ECO and for ECO 1's stage). Nothing was done by hand
in the build. Beside it ran one CI run (``.ci/run`` in a clean clone, 19
minutes, during synthesis and placement), the layout pictures and a
``signoff run --early`` on ECO 1's edited database.

The run was cut short once and resumed, as below: it started on commit
``c189ae9`` and finished on commit ``19d2234``, which changes only how
``make`` writes its stage keys. Every stage that the first part built was
up to date for the second by its inputs' content, so nothing was built
twice.

Timeline
========

Times are UTC on 2026-12-27, from the files' modification times and the
logs.

========= ================================================================
Time      Event
========= ================================================================
15:37:16  ``make signoff`` starts on ``c189ae9``
15:39:08  synthesis done
15:51:01  placement done
16:10:40  clock tree stage done
17:50:25  route stage done: 99 minutes, no router violation, antenna
          nets 260 before the turns, 2 after the third, 0 after the
          post-route ECO
18:57:11  base post-route ECO done: 67 minutes, its table equal to
          r16's and r17's
19:01:52  ``final.gds`` of release 1.1, 3 hours 24 minutes after the
          start. ``final.odb`` has the SHA-256 ``4384da83…``, release
          1.1's database byte for byte (*Releases*, section 2.1)
19:02     ``ipm``'s sign-off and its own scripts start beside ECO 1's
          stage. The ECO stage's ``make`` stops at once:
          ``mv: cannot stat 'build/flow/floorplan.key.new'``. It and
          the base's scripts (``make check-floorplan``) had checked the
          same stage key at the same moment, and one had moved the
          other's temporary file away
19:06     the run is stopped; commit ``19d2234`` writes each key through
          a file named after the writing process
19:06:55  the same command resumes on ``19d2234`` in the same build
          folder. No stage of release 1.1 runs again. ``ipm``'s sign-off
          and scripts start over, beside ECO 1's stage
19:25:55  ECO 1's edit and hold rounds done (``edited.odb``, 19 minutes)
19:37:22  ``ipm``'s own scripts pass (30 minutes)
19:51:03  ECO 1's route step done (``eco.odb``, 25 minutes)
19:56:58  ECO 1's ``final.gds``; the stage took 50 minutes
19:58:39  ``ipm``'s sign-off: **SIGNOFF PASS** (51 minutes)
20:00     ECO 1's resynthesized patched RTL and patched sources done;
          ``ipm_eco1``'s sign-off and its own scripts start
20:24:50  ``ipm_eco1``'s own scripts pass (25 minutes)
20:49:41  ``ipm_eco1``'s sign-off: **SIGNOFF FAIL** on its goals alone
          (50 minutes); ``make signoff`` ends with ``make signoff:
          failed: ipm_eco1``. The resumed command took 1 hour 43
          minutes (``/usr/bin/time``)
========= ================================================================

Release 1.1 rebuilt
===================

``final.odb`` is release 1.1's byte for byte (SHA-256
``4384da83806eed44a98b7a5e91873ae5e2a0b3f613dc42a371bee51b14b539b0``, the
hash of run r17's database, which every standalone SDC of release 1.1
names). The layout picture drawn from it by ``scripts/layout_dump.tcl``
and ``scripts/layout_picture.py`` equals ``runs/r16-layout.png`` byte for
byte. ``signoff run --record`` wrote the 17 figures of ``ipm`` back into
``runs/signoff.csv`` and the file did not change.

``signoff run signoff/ipm.toml``: **SIGNOFF PASS ipm: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record**, DRC 3,091 s. The
project's own scripts passed with r16's figures: floorplan rules; clock
trees in both modes at three corners (bclk skew 0.485 ns and insertion
2.088 ns at slow in ``func``); hold cells 636, 0.588%; no TopMetal2;
four-state reset; every hand-off read-back; scan shift through 8 chains,
longest 2,031.

ECO 1's stage
=============

The stage ran on release 1.1's ``final.odb`` as this run built it, with
the scripts of commit ``c189ae9`` (``19d2234`` did not change them).

Edit (``eco1_edit.txt`` and the edit log):

* 127 patch cells (24 of them instantiated ``sg13g2_mux2_1``), 58
  isolating ``sg13g2_buf_2`` and 27 scan flip-flops; 127 new nets and 399
  nets changed, against 390 in the edit list of *ECO 1*, section 2.3 (the
  list was counted before the neighbours were chosen for fanout room).
* Every new cell within 113.73 um of its target; longest link from a new
  flip-flop to its scan neighbour 107.2 um (limit 250 um).
* 1,375 flip-flops could take a new one after them. The new flip-flops
  joined chain 3 (2,031 to 2,056) and chain 5 (229 to 231).

Hold rounds, fast first, on the extracted layout with estimates for the
new nets: 19 buffers for slew and capacitance at ``func`` fast and 1 at
``func`` slow, no cell resized and no hold cell. The route step rerouted
419 nets with no router violation, and its antenna repair took 19 nets
to 0 in one round with 23 diodes.

The stage's table, worst slack in ns before (release 1.1) and after, on
extracted parasitics of the routed database:

====== ======== ========= ========= ========= ========= ==========
Mode   Corner   Setup 1.1 Setup 1.2 Hold 1.1  Hold 1.2  Electrical
====== ======== ========= ========= ========= ========= ==========
func   slow     +0.053    +0.043    +0.057    +0.064    0 slew, 0 cap
func   typical  +2.665    +2.673    +0.088    +0.091    0 slew, 0 cap
func   fast     +2.926    +2.931    +0.052    +0.027    0 slew, 0 cap
shift  slow     +22.568   +22.530   +0.140    +0.142    0 slew, 0 cap
shift  typical  +25.032   +25.012   +0.097    +0.098    0 slew, 0 cap
shift  fast     +26.428   +26.416   +0.052    +0.055    0 slew, 0 cap
====== ======== ========= ========= ========= ========= ==========

Total negative slack is 0.000 ns before and after in every row.

.. image:: r20-eco1-layout.png

The picture is ECO 1's final database, drawn as the README's picture of
release 1.1 with the 255 cells that release 1.1's final database does not
hold drawn as magenta squares of 14 um: the 232 cells of the edit and the
hold rounds and the 23 antenna diodes. Most sit among the AXI registers
(cyan) in the middle of the south arm, where the read data is registered;
the rest lie where the patch reads its inputs, the isolating buffers
beside their drivers.

Sign-off of ``ipm_eco1``
========================

``signoff run signoff/ipm_eco1.toml -D backend=build/eco1/backend -D
base=build/backend --record``: **SIGNOFF FAIL ipm_eco1 (not signed off):
29 passed; failed: goals; not applicable: rebuilt, levels, faults,
record**. Every check of the block passed: lock, design, size, bench (19
items, the new runs included), placement, structure, grid, antenna,
crossings, parasitics, equiv (the ECO's netlist against the resynthesized
patched RTL), electrical (no fanout over 8 on any clock leaf, the miss
of r18b), slack, corners, frozen, coverage, power, routing, clocks,
constrained, sdc, exceptions, lvs, ir, gatesim, macros, mutants (the two
survivors of the base), rtl and drc (3,052 s). The goals:

================ ====== ========= =================================
Goal             Bound  r20       Result
================ ====== ========= =================================
cells_added      366    232       pass
cells_removed    0      0         pass
cells_moved      0      0         pass
cells_resized    10     0         pass
nets_rerouted    698    801       **fail**
================ ====== ========= =================================

Sign-off's figures against release 1.1's (``runs/signoff.csv``): setup
+0.043381 ns against +0.053417, hold +0.027162 ns against +0.051566
(``func`` fast), cell area 1,762,270 um2 against 1,758,440, wire length
6,148,700 um against 6,056,830, power 159.785 mW against 159.44,
synthesized cells 86,660 against 86,069, timed endpoints 50,295 against
50,133.

Why nets_rerouted missed
------------------------

The bound counted the 390 nets of the edit list and two for each cell
that the hold rounds would add. The route step itself reported 419 nets
routed, within that count. Sign-off counts every net whose wiring
differs from release 1.1's, 801, so 382 more nets than the route step
was given changed their wires. The detailed router rips up and reroutes
neighbours of the nets it routes to clear its own violations, and
``signoff help closing`` says that the router also moves neighbours and
the clock trunks. The DEF files that the frozen check wrote
(``frozen/start.def`` and ``frozen/final.def`` of the sign-off folder)
show it: against release 1.1, 232 nets are new and 579 have other
wiring, and 391 of those 579 keep exactly the same pins, so only their
wires moved; 22 of the 391 are clock-tree nets (``aclk_tap_all_net``
and others). These counts come from a short comparison of the two DEF
files' NETS sections, run by hand on r20's folder and not committed;
sign-off's own count is 801. Every other goal is well inside its
bound.

What was not done: the bound was not raised, since it was set before the
ECO ran and a target is not relaxed. The next attempt keeps every net
outside the changed list fixed during the route step, by making each of
them a special net with its shapes held, as the ECO section of ``signoff
help closing`` describes, and routes only the changed nets. It was not
tried in this session.

Own scripts on both databases
=============================

``ipm``: as above. ``ipm_eco1`` (``make checks-eco1``), all passed:

* clock trees in both modes at three corners: all targets met; bclk
  10,190 sinks, skew 0.487 ns, insertion 2.090 ns (``func``) and
  2.109 ns (``shift``) at slow; aclk 231 sinks, skew 0.136 ns;
* hold cells 636, 10,342 um2, 0.587% (the ECO added none);
* no shape on TopMetal2, in the database and in the GDS;
* four-state reset on the patched RTL: ``FOURSTATE PASS 24 turns after
  reset, 16 words out``;
* ``make handoff`` into ``build/eco1/handoff``: every read-back passed;
* scan shift on the ECO's database with its chain table: ``SCAN PASS 8
  chains, longest 2056``.

Release 1.1's hand-off views of this run, by ``scripts/view_checksums.py``:
the LEF, the Liberty models and both netlists have the SHA-256 of the
release notes' table, and the GDS and the three SPEF files the same
content hashes without dates. The standalone SDC files and the two
tables name this run's commit and were not compared further.

Time
====

From the start to release 1.1's final database: 3 hours 24 minutes 36
seconds. The resumed command, from its start to its end: 1 hour 42
minutes 45 seconds, of which ECO 1's stage with its resynthesis took 53
minutes beside ``ipm``'s sign-off (51 minutes), and ``ipm_eco1``'s
sign-off 50 minutes beside its scripts (25 minutes). The whole command
without the stop would have taken about 5 hours 7 minutes: the final
database, then ECO 1's stage (53 minutes, longer than ``ipm``'s sign-off
by 2), then ``ipm_eco1``'s sign-off. ``ipm`` alone (final database and
sign-off) took 4 hours 16 minutes, so the ECO adds about 51 minutes.

Verdict
=======

* ``ipm`` (release 1.1): **SIGNOFF PASS**, and the project's scripts
  pass.
* ``ipm_eco1`` (release 1.2): **SIGNOFF FAIL**, on the goal
  nets_rerouted alone (801, bound 698); the project's scripts pass.
  Release 1.2 is not signed off.
