.. ============================================================================
.. r18-eco1-trials.rst : first runs of ECO 1's stage on release 1.1
.. ============================================================================

=====================================================
r18: first runs of ECO 1's stage on release 1.1
=====================================================

r18 is three runs of ECO 1's stage (*ECO 1*, section 3.1) on release 1.1's
``final.odb`` (SHA-256 ``4384da83…``, the database of run r17), each from
the ECO scripts of the day, with the pinned ECO thread count of 6. They
were made to find out whether the edit holds timing and passes sign-off
before the clean run. None of them is a release: release 1.2 is signed off
only by one clean ``make signoff`` (see the record of the run that makes
it).

The build folders of r18 were on a machine that was shut down during
r18c's route step, and did not come back. The figures below are those of
the stage logs and the sign-off log as they were read while the runs went
on; no log is left to read again. The layout picture is the one file that
was kept.

r18a: first edit
================

The edit of that day mapped the whole select logic freely, for area, and
connected it straight to the existing register outputs. The stage's hold
rounds time the extracted layout with estimates for the new nets. Their
report showed two new misses against release 1.1 at the slow corner in
``func``:

* the counters' carry (``count_injections``) at -0.54 ns: the patch's
  pins and wires on the counter outputs that LAST_INJECTION does not read
  but that share their nets with the read mux;
* the context view's read path into ``s_axi_rdata``: ``s_axi_rdata[4]``
  at -0.18 ns against +1.84 ns in release 1.1, about 2 ns later, because
  the mapped select put up to three gates after the present read data.

The run was stopped before the route step. Both causes went into the next
edit: a buffer (``sg13g2_buf_2``) beside each existing register output
that the patch reads, so that the register's present loads see one more
pin and not the new wires, and one instantiated ``sg13g2_mux2_1`` in
front of each changed read-data bit, so that the present read data passes
one cell.

r18b: isolated edit
===================

The edit made 127 patch cells (24 of them the instantiated muxes), 58
isolating buffers and 27 flip-flops. The hold rounds added 27 repair
buffers and 1 hold cell: 241 cells in all, no existing cell moved, removed
or resized. The route step took 38 minutes and left no router violation;
the antenna repair took the nets from 7 to 0. The whole stage took about
68 minutes.

The stage's summary against release 1.1 (worst slack, ns):

============== ============ =========== ===========
Mode, corner   Figure       Release 1.1 r18b
============== ============ =========== ===========
func, slow     setup        +0.053      +0.035
func, slow     hold         +0.057      +0.081
func, fast     hold         +0.052      +0.049
shift          setup, hold  met         met
============== ============ =========== ===========

``signoff run signoff/ipm_eco1.toml --early`` on the edited database
passed equivalence (the ECO's netlist against the resynthesized patched
RTL), structure, crossings and frozen (cells added 241, moved, removed and
resized 0). The full sign-off (``--record``, level ``ipm_eco1``) then
passed lock, design, size, bench, placement, structure, grid, antenna,
crossings, equiv, parasitics, slack, corners, coverage, macros, frozen,
constrained, clocks, sdc, exceptions, routing, power, ir, lvs, gatesim,
mutants (the two survivors of the base, *Test Plan*) and rtl, and
**failed electrical**: four clock leaf pins drove more than the fanout
limit of 8, among them ``bclk_tap_south_2_1_b1_b3/X`` with 10 loads and
``bclk_tap_south_2_0_b3_b5_b0/X`` with 9. The stage had taken each new
flip-flop's clock from its nearest neighbour on a tap leaf, and several
new flip-flops joined the same leaves, which the tree stage had cut at 8
sinks. The results of drc, goals, faults and record were not read before
the machine was shut down. The project's four-state reset check passed on
the patched RTL.

The clock trees with the new sinks (``scripts/clock_trees.tcl`` on r18b's
database): bclk skew 0.487 ns and insertion 2.090 ns at slow,
against 0.485 and 2.088 ns in release 1.1.

.. image:: r18-layout.png

The picture is r18b's ECO database drawn as the README's picture of
release 1.1, with the 249 cells that release 1.1's database does not hold
drawn as magenta squares of 14 um, so that single cells can be seen. Most
of them cluster among the AXI registers (cyan) in the middle of the south
arm, where the read data is registered; the rest lie spread where the
patch reads its inputs, among them the isolating buffers beside their
drivers.

r18c: anchors with fanout room
==============================

The edit now takes a neighbour only on a leaf whose clock, reset and scan
enable nets stay within 8 loads with the new flip-flops added (antenna
diodes not counted), and chooses the neighbours from the data targets
before legalization. Its edit log gave a longest link of 107 um, a largest
displacement of 114 um and 399 changed nets. The machine was shut down
during its route step, so r18c has no routed database and no sign-off.
Its scripts are those of commit ``c189ae9``, which the clean run builds.

What is left
============

The clean run of ``make signoff`` on commit ``c189ae9`` is the first that
routes and signs off the edit of r18c.
