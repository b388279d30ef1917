.. ============================================================================
.. r17-release-rebuild.rst : release 1.1 rebuilt, its views and select slew
.. ============================================================================

=====================================================================
r17: release 1.1 rebuilt from its commit, its views and select slew
=====================================================================

r17 is a second clean build of commit ``918b1ce``, the commit that run
r16 signed off and that release 1.1 names. r16's build folder was not
kept on this machine, and the release notes need the checksums of its
hand-off views and a measurement on its final database. r17 is a new git
worktree at that commit with an empty build folder and one command::

   make signoff SIGNOFF_FLAGS=--record

with the pinned thread counts (8, 12 for the route stage, 6 for the ECO).
Nothing was done by hand. Beside it, once the final database was written,
``make handoff`` ran a second time into a folder of its own, and
``scripts/select_slew.tcl`` read that folder's views.

Stages
======

Times are from the files' modification times and the log. The machine has
15 cores, as r16's had; whether it is the same machine was not checked.
Nothing else ran on it until the final database but short timing
sessions.

================ ========== ===========================================
Stage            Minutes    Result
================ ========== ===========================================
synthesis to     43         as r16 (33 minutes there)
the tree stage
route stage      150        0 router violations; antenna turns 260, 25,
                            5, 2 nets, as r16 (88 minutes there)
post-route ECO   105        the stage's table equal to r16's to the
                            picosecond; route step 215 nets, antenna
                            nets 6 to 1 in two turns, then 1 to 0
finish           1          GDS written at 09:16, 4 hours 58 minutes
                            after the start
sign-off         61         SIGNOFF PASS ipm: 29 passed; not
                            applicable: frozen, rebuilt, levels,
                            faults, record; DRC 3,596 s (2,450 in r16)
own scripts      42         all pass, with r16's figures: floorplan
                            rules; clock trees in both modes at three
                            corners (bclk skew 0.485, 0.351, 0.264 ns;
                            bclk insertion 2.088 ns in func and 2.106 ns
                            in shift at slow); hold cells 636, 0.588%;
                            no TopMetal2; four-state reset; every
                            hand-off read-back; scan shift through 8
                            chains, longest 2,031
================ ========== ===========================================

The route stage took 150 minutes against r16's 88 on the same files and
thread counts, and the ECO 105 against 71. The stage logs' figures are
r16's. Why the same work took longer here was not found. From the final database on, the two extra ``make handoff`` runs, a CI run
and a ``signoff run --release`` ran beside sign-off and the scripts, so
their times (61 and 42 minutes, the whole command 6 hours 41 minutes)
are those of a busy machine: DRC took 3,596 s in ``make signoff`` beside
the two extra hand-off runs, and 1,589 s in the release run. A clean build can take
five to six hours.

Same database as r16
====================

r16's files were not kept, so r17's databases could not be compared with
them byte for byte. What was compared:

* The post-route ECO's table (setup and hold before and after in both
  modes at every corner, slew and capacitance counts) equals r16's record
  to the picosecond, and so do the ECO's route step (215 nets, antenna
  nets 6 to 1 in two turns) and the route stage's antenna turns.
* The layout picture of r17's final database, drawn by
  ``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``, equals
  ``runs/r16-layout.png`` byte for byte.
* ``signoff run --record`` compared its 17 figures with
  ``runs/signoff.csv`` and wrote them back: the committed file did not
  change, so setup (0.053417 ns), hold (0.051566 ns), power, wire length,
  cell area and the rest equal r16's to the digits recorded.
* The hand-off views' own timing of the final database gives sign-off's
  recorded slack: setup +0.0534 ns at ``func`` slow and hold +0.0516 ns
  at ``func`` fast, against 0.053417 and 0.051566 ns in
  ``runs/signoff.csv``.

Release bars
============

After ``make signoff``'s own sign-off run, ``signoff run
signoff/ipm.toml -D backend=build/backend --release --out
build/signoff-release -j 4`` ran on the same database, beside the
project's scripts: **SIGNOFF PASS ipm: 30 passed; not applicable: frozen,
rebuilt, levels, faults**, in 44 minutes, with DRC in 1,589 s. The
thirtieth check is the record, whose 19 items passed against
``runs/signoff.csv``. The configuration lists no fault, so the release
bars add no fault of the project's own.

Hand-off views
==============

``make handoff`` ran three times on r17's final database: twice beside
the sign-off run into two folders of its own (about 21 minutes each), and
once in ``make signoff`` after it. Every read-back passed in all three.
``python3 scripts/view_checksums.py`` compared the first with each of the
other two: the Liberty models, the LEF,
both netlists, the standalone SDC files and the hold-cell and pin tables
were equal byte for byte; the three SPEF files differed in their
``*DATE`` line alone; the GDS is a copy of ``final.gds`` in both. The
table of checksums is in *Releases*, section 2.4, and the GDS and SPEF
content hashes without dates beside it.

Read from the views for the integration notes, all in run r17:

* The paths between registers and macros timed from the netlist and SPEF
  as on the database in every view (``func`` slow: setup +0.0534 ns, hold
  +0.0566 ns), and all 466 port slacks of each view moved as predicted
  within 0.1 ps.
* With the standalone SDC, AXI outputs are short of hold at ``func``
  typical (2, worst -0.049 ns) and fast (38, worst -0.204 ns,
  ``s_axi_arready``), by the aclk source latency range that the numbers
  no longer share between launch and capture; no input and no port in
  ``shift`` is short. The notes' r10 table had 10, 38 and 4 outputs short and 14 inputs.
* The models' largest port-slack differences from the flat netlist are
  +0.332 / +0.165 ns (inputs, setup / hold) and -0.105 / +0.259 ns
  (outputs) at ``func`` slow.
* The pin and tie tables equal the integration notes' (they were r10's);
  the strap table has a 15th VDD strap in the east arm at x = 2124.14 um,
  which the notes' table, labelled r10, did not list. It is now listed.

Select transition at the root muxes
===================================

``make select-slew`` (``scripts/select_slew.tcl``) read r17's final
database at the slow corner, one session for each mode, on the extraction
that the second ``make handoff`` wrote. At each reference register (the
register that the hand-off SDC counts the port delays from: one for each
func clock, and in ``shift`` the same four registers on ``scan_clk`` and
``scan_clk``'s own) it reads the early and late clock arrival at the rising
edge, then annotates a transition of 0 on the four root muxes' select pins
and reads them again. Its output, as printed:

.. code-block:: text

   select_slew: database build/backend/final.odb, 4384da83806eed44a98b7a5e91873ae5e2a0b3f613dc42a371bee51b14b539b0
   select_slew: func mode, slow corner, extraction /var/cache/ipm-build/r17-handoff-b/work/ipm.spef

   Clock arrival (rise) at the reference registers, ns; spread = late - early
   register       clock        early     late   spread     early0    late0  spread0    d_early   d_late d_spread
   bclk           bclk        1.8368   2.0409   0.2040     1.8367   2.0303   0.1936     0.0001   0.0106   0.0104
   aclk           aclk        1.4256   1.9538   0.5282     1.4255   1.9442   0.5187     0.0001   0.0095   0.0094
   adc_clk        adc_clk     1.0620   1.1847   0.1227     1.0619   1.1739   0.1120     0.0001   0.0109   0.0107
   dclk           dclk        0.7989   0.8923   0.0935     0.7987   0.8830   0.0843     0.0002   0.0093   0.0091
   (early0, late0, spread0: with a transition of 0 annotated on the four select pins;
    d_: as read less with the ideal transition, so a positive d_spread is what the
    select transition adds; aclk's arrivals hold its 0.30 to 0.70 ns source latency)

   Transition (rise) at the root muxes, ns
   pin                                             early     late     early0    late0
   u_aclk_mux.root_mux/S                          0.8703   0.8703     0.0000   0.0000
   u_adc_clk_mux.root_mux/S                       1.0889   1.0889     0.0000   0.0000
   u_bclk_mux.root_mux/S                          1.0098   1.0098     0.0000   0.0000
   u_dclk_mux.root_mux/S                          0.8701   0.8701     0.0000   0.0000
   u_aclk_mux.root_mux/X                          0.0870   0.1043     0.0867   0.0872
   u_adc_clk_mux.root_mux/X                       0.0976   0.1196     0.0973   0.0978
   u_bclk_mux.root_mux/X                          0.0899   0.1103     0.0896   0.0901
   u_dclk_mux.root_mux/X                          0.0885   0.1057     0.0882   0.0886

   reference register of bclk: u_fit_engine.g_multiplier[1].multiplier.high_partial[20]$_DFF_P_/CLK
   reference register of aclk: u_axi_registers.template_q[22]$_DFFE_PN0P_/CLK
   reference register of adc_clk: u_sample_input.port_data[43]$_DFF_P_/CLK
   reference register of dclk: u_result_fifo.buffer[0][26]$_DFFE_PP_/CLK

.. code-block:: text

   select_slew: database build/backend/final.odb, 4384da83806eed44a98b7a5e91873ae5e2a0b3f613dc42a371bee51b14b539b0
   select_slew: shift mode, slow corner, extraction /var/cache/ipm-build/r17-handoff-b/work/ipm.spef

   Clock arrival (rise) at the reference registers, ns; spread = late - early
   register       clock        early     late   spread     early0    late0  spread0    d_early   d_late d_spread
   bclk tree      scan_clk    1.8544   2.0603   0.2059     1.8543   2.0497   0.1955     0.0001   0.0106   0.0104
   aclk tree      scan_clk    1.7822   1.9795   0.1973     1.7821   1.9699   0.1879     0.0001   0.0095   0.0094
   adc_clk tree   scan_clk    1.9168   2.1294   0.2127     1.9166   2.1186   0.2020     0.0001   0.0109   0.0107
   dclk tree      scan_clk    1.8785   2.0856   0.2071     1.8783   2.0763   0.1980     0.0002   0.0093   0.0091
   scan_clk ref   scan_clk    1.8575   2.0637   0.2062     1.8574   2.0531   0.1958     0.0001   0.0106   0.0104
   (early0, late0, spread0: with a transition of 0 annotated on the four select pins;
    d_: as read less with the ideal transition, so a positive d_spread is what the
    select transition adds; aclk's arrivals hold its 0.30 to 0.70 ns source latency)

   Transition (rise) at the root muxes, ns
   pin                                             early     late     early0    late0
   u_aclk_mux.root_mux/S                          0.8703   0.8703     0.0000   0.0000
   u_adc_clk_mux.root_mux/S                       1.0889   1.0889     0.0000   0.0000
   u_bclk_mux.root_mux/S                          1.0098   1.0098     0.0000   0.0000
   u_dclk_mux.root_mux/S                          0.8701   0.8701     0.0000   0.0000
   u_aclk_mux.root_mux/X                          0.0870   0.1043     0.0867   0.0872
   u_adc_clk_mux.root_mux/X                       0.0976   0.1196     0.0973   0.0978
   u_bclk_mux.root_mux/X                          0.0899   0.1103     0.0896   0.0901
   u_dclk_mux.root_mux/X                          0.0885   0.1057     0.0882   0.0886

   reference register of bclk tree: u_fit_engine.g_multiplier[1].multiplier.high_partial[20]$_DFF_P_/CLK
   reference register of aclk tree: u_axi_registers.template_q[22]$_DFFE_PN0P_/CLK
   reference register of adc_clk tree: u_sample_input.port_data[43]$_DFF_P_/CLK
   reference register of dclk tree: u_result_fifo.buffer[0][26]$_DFFE_PP_/CLK
   reference register of scan_clk ref: u_fit_engine.gn[0][8]$_DFFE_PP_/CLK

What it shows:

* ``test_mode`` is held by case analysis in both modes, yet its net reaches
  the select pins with a rising transition of 0.870 to 1.089 ns, and the
  late slew at each mux output follows it: 0.104 to 0.120 ns, against
  0.087 to 0.098 ns with the ideal transition, which is the early slew.
  So the select transition is the whole difference between the early and
  late slew at the mux outputs.
* At every reference register the late arrival moves by 9.3 to 10.9 ps
  and the early one by 0.1 to 0.2 ps, so the spread between them is 9.1 to
  10.7 ps wider, by domain: bclk 10.4, aclk 9.4, adc_clk 10.7 and dclk
  9.1 ps, the same in both modes. Spreads with the select transition are
  0.093 to 0.213 ns (aclk's 0.528 ns in ``func`` holds its 0.40 ns source
  latency range).
* Where it counts: a port budget counts from the reference register's late
  arrival for setup and its early arrival for hold, and a path between two
  trees has no common clock pin past the ports, so those paths carry the
  extra spread. On a path within one tree the mux is common to launch and
  capture, and the timer's removal of common-path pessimism should give it
  back; that was reasoned, not measured here.
* Every clock target is met with it (r16's sign-off and the clock-tree
  script). On r14 the same effect was read, by another method, as about
  5 ps a side of the derate's spread; here it is about 10 ps, nearly all
  on the late side.
* The fix stays a buffer on ``test_mode`` beside the muxes, which needs a
  new run through the tree stage. It is left for the next such run, so
  that release 1.1's database stays r16's.
