.. ============================================================================
.. r32-clean-checkout-signoff.rst : make signoff from a clean checkout of 258717d
.. ============================================================================

=====================================================
r32: sign-off of the main line from a clean checkout
=====================================================

r32 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``258717d``, with an empty build folder, at the Makefile's pinned
thread counts (8, routing 12, ECO 6) and at nice 5. ``258717d`` differs
from r31's commit ``04750e0`` only in comments, documents and run records.
It started at 04:18:09 UTC on 2026-12-30 and ended at 08:32:38 UTC, so the
clean build took 4 h 14 min. Its first hour overlapped r31's second
sign-off command, and one CI run overlapped the routing stage.

Stages
======

.. code-block:: text

   stage          ended (UTC)  compared with r31's build folder
   synthesis      04:20        synth.v byte-identical
   placement      04:38        place.odb byte-identical
   clock tree     05:02        cts.odb byte-identical
   route          06:38        route.odb byte-identical (96 min)
   ECO            07:30        eco.odb byte-identical
   finish         07:36        final.odb byte-identical; final.gds equal
                               except the dates of its 423 library and
                               structure headers
   sign-off       08:32

The comparison was made with sha256sum on each database, and for the GDS
with a script that walks its records (13,702,840 records; only BGNLIB and
BGNSTR records, which hold dates, differ). So the layout that r31 signed off
is what ``make signoff`` builds from a clean checkout.

Sign-off
========

Excerpt of ``build/signoff/ipm.log``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 2591 s
   PASS  rtl          7 of 7 items passed, 2923 s
   PASS  drc          3 of 3 items passed, 3331 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the 102 figures in sign-off's report, all but one equal r31's; the
exception is the RTL simulation's run time. Its ``runs/signoff.csv`` equals
the one committed from r31:

- worst setup +0.0649 ns and worst hold +0.0432 ns;
- power 112.13 mW: clock 25.54, sequential 44.85, combinational 33.78,
  macro 7.96, leakage 0.02 mW;
- cell area 1,658,129 um2, 110,648 placed cells, 0 DRC violations, IR drop
  1.23 mV.

``make signoff`` ended with "every check passed at ipm". The project's
scripts gave r31's figures: bclk skew 0.528 ns and dclk skew 0.527 ns at
slow, mean arrivals at slow in func bclk 1.985, aclk 1.271, adc_clk 1.288
and dclk 1.033 ns, every SRAM clock pin 0.222 to 0.305 ns ahead of its
flip-flops, 841 hold cells (13,697 um2, 0.826%), the floorplan rules, the
four-state run, the hand-off views and the scan shift through 8 chains
(longest 2036).

Layout
======

.. image:: r32-layout.png

The final database, drawn by ``scripts/layout_picture.py`` with the 289
clock-gate cells and copies marked. The picture file is byte-identical to
r31's.
