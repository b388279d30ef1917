.. ============================================================================
.. releases.rst : releases of the ipm block for chip integration
.. ============================================================================

============================================
Veneer-IPM Injection Phase Monitor: Releases
============================================

1. Releases
===========

A release is a commit of this repository whose files build the block, and
the implementation run that built it and took it through sign-off. A
release is named by its commit; the repository carries no tags. The run
records are in ``runs/`` under the run's name.

======= =========== ====== ======================= ==========================================
Release Commit      Run    Verdict                 Use
======= =========== ====== ======================= ==========================================
1.2     ``19a628c`` r23    SIGNOFF PASS at ``ipm`` The release for chip integration with
                           and at ``ipm_eco1``     ECO 1's registers (section 3); its
                                                   open items are in section 3.3
1.1     ``918b1ce`` r16    SIGNOFF PASS at ``ipm`` The release for chip integration
                                                   without ECO 1
1.0     ``a92f74b`` r13    SIGNOFF FAIL            Not signed off; superseded by 1.1, do not
                                                   integrate its views
======= =========== ====== ======================= ==========================================

A later commit than a release's may change documents, records and scripts
that measure, but a release's design is what its own commit builds.

Release 2.0, the gated design, is not a release yet. Its first layout, run
r28 of commit ``c650e5e``, gave SIGNOFF PASS at ``ipm`` but failed the
project's clock-tree script at the slow corner, and its RTL lacks the slot
statistics mend of commit ``00ce6dc``, so its views are not for
integration. The layout of the main line, run r31 of
commit ``04750e0``, gave SIGNOFF PASS at ``ipm`` and passed the project's
scripts, and run r32, a clean checkout of ``258717d``, rebuilt the same
databases and gave SIGNOFF PASS too. No release entry with view checksums
is written for it, so it is not a release yet.

2. Release 1.1
==============

2.1 Build
---------

Release 1.1 is the design of commit ``918b1ce`` as run r16 signed it off.
r16 was one command in a clean checkout of that commit, with an empty
build folder and the locked limits in ``signoff/``::

   git checkout 918b1ce
   make signoff SIGNOFF_FLAGS=--record

It ran synthesis, the back end through the post-route ECO, the GDS,
``signoff run`` at ``ipm`` in both modes at all three corners, ``make
handoff`` and the project's own scripts, with the pinned thread counts
(8, 12 for the route stage and 6 for the ECO). The threads are part of
the build: the router and the repairs are repeatable at a fixed thread
count, and at another count the database can differ.

The command took 4 hours 17 minutes in r16 on a machine of 15 cores. Run
r17, a second clean build of the same commit for these notes, on a
machine of 15 cores (whether the same one was not checked), took 4 hours
58 minutes to the final database alone (route stage 150 minutes against
88, ECO 105 against 71); its sign-off and the project's scripts followed
on a machine busy with other runs (6 hours 41 minutes in all, see run
r17's record). The route stage, the ECO and the kit's DRC deck take most
of the time, and they slow down on a slower or busier machine: a clean
run can take about six hours, which is a whole working session. ``make
handoff`` alone rebuilds the views from a final database in about 20
minutes.

Run r16's final database equals that of the earlier run r15d byte for byte
at every stage compared. r16's files were not kept, so r17's could not be
compared with them byte for byte. What was compared: the post-route ECO's
table of slacks before and after in both modes at every corner equals
r16's to the picosecond, its route step and antenna turns are r16's, the
layout picture of r17's final database equals r16's byte for byte, and
r17's sign-off (SIGNOFF PASS, 29 checks) wrote back the 17 figures of
``runs/signoff.csv`` unchanged. r17's final database (``final.odb``) has the SHA-256
``4384da83806eed44a98b7a5e91873ae5e2a0b3f613dc42a371bee51b14b539b0``,
which every standalone SDC below also names.

2.2 Verdict and figures
-----------------------

``signoff run`` gave **SIGNOFF PASS** at ``ipm`` in r16, with every check
passing, nothing pending and no waiver, and the project's own scripts
passed on the same database. On r17's rebuild of the same commit the
release bars (``signoff run --release``, where nothing may be open) gave
SIGNOFF PASS with 30 checks, the record included. The figures below are r16's, from sign-off's
record (``runs/signoff.csv``) and the project's scripts.

============================================ ========================= ==============================
Figure                                       Limit                     Run r16
============================================ ========================= ==============================
Setup slack, slow corner, ``func``           0 ns or better            +0.053 ns (``shift`` +22.568)
Hold slack, worst over modes and corners     0 ns or better            +0.052 ns (fast)
Hold cells, all corners and modes            under 8% of cell area     636 cells, 0.59%
Clock skew in a domain                       at most 0.6 ns            0.485 ns (bclk, slow)
Clock insertion delay                        at most 2.7 ns            2.180 ns (adc_clk in
                                                                       ``shift``, slow); bclk 2.088
                                                                       ns in ``func``
SRAM clock ahead of its flip-flops, slow     0.2 to 0.4 ns             0.231 to 0.344 ns
Static IR drop per rail                      3%                        0.120% (1.44 mV)
Slew, capacitance, fanout                    kit and sign-off limits   no violation
DRC (the kit's decks), antenna, LVS          clean                     clean, no waiver
Power, func, typical, workload                                         159.44 mW
Cell area                                                              1,758,440 um2
Synthesized cells                            ceiling 93,000            86,069 (sign-off's count)
============================================ ========================= ==============================

The figures of the testbench and the other targets are in the README's
table of targets and results.

2.3 Open
--------

These items stay open in release 1.1. None fails a sign-off check.

* The setup target after placement (-0.40 ns) is missed at -1.355 ns on
  the wire estimates calibrated to extraction. The routed design meets
  setup after the route stage's repairs and the post-route ECO.
* ``test_mode`` reaches the select pins of the four root clock muxes with
  a rising transition of 0.870 to 1.089 ns at the slow corner. The late slew at the
  mux outputs follows it, so the early and late clock arrivals lie further
  apart than the derates alone give. Measured on run r17's final database
  at slow in both modes (``make select-slew``), the select transition
  moves the late clock arrival at each domain's reference register by 9.3
  to 10.9 ps and the early one by 0.1 to 0.2 ps, so their spread is 9.1 to
  10.7 ps wider: bclk 10.4, aclk 9.4, adc_clk 10.7 and dclk 9.1 ps, the
  same in both modes. Port budgets and paths between trees carry it. Every
  clock target is met with it. The fix is a buffer on ``test_mode`` beside
  the muxes, in the next run through the clock tree stage; run r17's
  record gives the measurement.
* Two RTL mutants survive the testbench, as *Test Plan* lists them.

2.4 Hand-off views
------------------

``make handoff`` writes the views into ``build/handoff`` from the final
database, and ``make signoff`` runs it after sign-off; *Integration Notes*,
section 1 describes each view and its read-back. The standalone SDC
files and the two tables name the run they belong to, by default
``commit-`` and the commit that built it; to rebuild release 1.1's views from a later commit with the same
flow, set ``HANDOFF_RUN=commit-918b1ce``.

The views of run r17 have the SHA-256 below, as ``scripts/view_checksums.py``
printed them from r17's hand-off folder (a generated table, pasted here
from that script's output).

======================== ================================================================ =========
View                     SHA-256                                                          Bytes
======================== ================================================================ =========
``ipm.gds``              54e3499b830401be14801e6155cd4b90e507afeac5ce71531c6f597c165d61c7 138315262
``ipm.lef``              6f929376f0ac0cd34cb0659767cb817ea224bb6a68091b85538be4620542f086 62291
``ipm_func_slow.lib``    a50e8b505d4695db7880f6251ead450b76236badd794bb571193aef73d9fe4d2 177148
``ipm_func_typical.lib`` cfed02b48097dc573329b370e8bb57b146e8b35597a6d59ff47197459c1eb7d8 177150
``ipm_func_fast.lib``    536ca666176ce522823fea91d34021a3350bf9f80889635aefc94a4e131220e6 177147
``ipm_shift_slow.lib``   05bc6b7460afe16c25f07619b447e1d354df920a35449a861e1a7bbc3bac498c 176702
``ipm_shift_fast.lib``   7aace9678c9f951a13b9372493bbc633fb15e20257d0d1eef5d9e29b3c5b730f 176700
``ipm.v``                ca411663b1c4eb2117ab20769205b7bf3e2f1e142a3a6775eeac99606abd2e52 14739345
``ipm_pg.v``             fde0fb465cbfcf329ab30a3abae7e3ebfb55249b800225ba8021f0f99131a493 18363919
``ipm_slow.spef``        d308f4af3c2aacd837ac0bfc0342fdeeb65b12fcf9993f025298fd897eae089e 131430505
``ipm_typical.spef``     cd5eda06e791b7d5d562000c6d0741eb7f9f9125a39cf509e7dd0c7360811302 131430504
``ipm_fast.spef``        f13b6835a8f9ed2fec8bb7f4e319652ef430d9779857f02a0b173fc84174c06f 131430505
``ipm_func_slow.sdc``    4db14fd292787b1b68295e83d37aae7231eb804bc87bc4ca06faf666c10b57ee 273113
``ipm_func_typical.sdc`` 093ee79c385e9e3dd2198a53c414f64aedf4eca2ee3b5d2a8eefef8d48617fd5 273122
``ipm_func_fast.sdc``    536e56d85666cb7dcb4e50582aeac78f004c03036224ac7a4ed53eea27032597 273113
``ipm_shift_slow.sdc``   f0964ea8b6add36471c223be7803f13180484ccf7754f803e0631b7b74aa72a8 78630
``ipm_shift_fast.sdc``   31f1796279d9a07480444a5e7984a60f63787b3d419eb3f3f699047f9626b684 78630
``hold_cells.rst``       d5020f770e3bc191fcb9d5495f71351aab61d07fc9f3e31e7fb693be3cf90552 1468
``pins.rst``             1810f60828c791c390957b24eb45b673260047271315d655ea65209bda0d8d4e 5301
======================== ================================================================ =========

``make handoff`` ran three times on r17's final database, once in ``make
signoff`` and twice beside it into folders of its own, and the script
compared the first of these with the other two, with the same result:

* Every Liberty model, the LEF, both netlists, every standalone SDC and
  both tables were equal byte for byte.
* The three SPEF files differ in their ``*DATE`` line, which OpenROAD
  writes at extraction, and were equal without it.
* The GDS is a copy of the final database's stream, so both folders hold
  the same file. A new build streams it again, and KLayout writes the
  time into the library header and into each cell's record, so its bytes
  differ between builds in those dates; the content hash below leaves
  them out.

For the GDS and the SPEF the script also hashes the content with the
dates taken out (the 24 date bytes of every BGNLIB and BGNSTR record set
to zero, the ``*DATE`` line left out)::

   ipm.gds without dates: 477e45fca3302a437daa4db7df67f8d5fe6b58cadb3d272ca475922e3a4696d8
   ipm_slow.spef without dates: 1c2781e7b73227251b2f05849b5b67e8a82d73b71a3a37d281b4b09a3c94e520
   ipm_typical.spef without dates: d5ad5aa98e05b7b3698cbe0a4e072235df547b937de32adf5f0a79fddd3f8870
   ipm_fast.spef without dates: 0f61802334754b6874375d2cda89aecb5f45fe146caf5ed498d1eafeae9f9497

The standalone SDC files name the run (``commit-918b1ce``) and the
SHA-256 of the final database that they were written from. Built from a
later commit with the same flow, the run name in the SDC files and the
two tables changes unless ``HANDOFF_RUN`` is set as above. Another thread count or another version of the
tools gives another database and other views.

3. Release 1.2
==============

3.1 Build
---------

Release 1.2 is release 1.1 with ECO 1 (*ECO 1*): CTRL.VETO_FORCE,
CTRL.VETO_MASK and LAST_INJECTION (*Interface*, sections 3.2, 3.5 and
5.6), made as a functional ECO on release 1.1's routed database. Its
design is that of commit ``19a628c``: release 1.1's files unchanged, the
patches and the ECO stage in ``eco/`` and its sign-off configuration
``signoff/ipm_eco1.toml``. One command builds and signs off both
releases::

   git worktree add --detach ../release-1.2/ipm 19a628c
   cd ../release-1.2/ipm
   make signoff SIGNOFF_FLAGS=--record

The worktree's parent folder must hold no locked files. Release 1.2's
commit carries the testbench in release 1.1's form and builds release
1.2's testbench as a patched copy, while the locked testbench of later
releases is release 1.2's own, so a lock check against today's files would
fail. With no lock beside it, the lock check has nothing to compare (N/A)
and the other checks run as they did in r23. Run r25 followed these
commands from a new worktree as far as ``make eco1-src`` and ``signoff run
--only lock,design,bench`` at both levels: ``lock`` N/A, ``design`` and
``bench`` passed at ``ipm`` (17 items) and at ``ipm_eco1`` (19 items, the
two runs of release 1.2 included), 23 seconds each.

The command builds release 1.1 to its final database, runs ``ipm``'s sign-off and
the project's scripts on it beside ECO 1's stage, and then ``ipm_eco1``'s
sign-off beside the project's scripts on the ECO's database. The ECO's
views are written into ``build/eco1/handoff`` by ``make handoff
BACKEND_DIR=build/eco1/backend HANDOFF_DIR=build/eco1/handoff``, which
``make signoff`` runs.

Run r23 is that command in the worktree of run r21, whose build folder
held release 1.1 as r21 had rebuilt it from a clean checkout with an
empty build folder (``final.odb`` release 1.1's byte for byte). ``make``
found release 1.1's stages up to date and started at ECO 1's edit stage.
r23 started on commit ``dea4d4b``, was stopped after the edit stage, and
resumed on ``19a628c``, which changes the route step only; the edit
stage did not run again (run r23's record).

Time, measured on 15 cores: release 1.1's final database after 3 hours
24 minutes (run r20; 4 hours 10 minutes in run r21 on a shared machine);
then ECO 1's edit stage 26 minutes, its route step 63 minutes, fill and
GDS 6 minutes and the resynthesis 2 minutes, beside ``ipm``'s sign-off
(70 minutes in r23, 51 in r20) and scripts (42 minutes); then
``ipm_eco1``'s sign-off (47 minutes) beside its scripts (26 minutes).
The critical path is release 1.1's final database, ECO 1's stages and
``ipm_eco1``'s sign-off: about 3 hours 24 minutes and 2 hours 24
minutes, about 5 hours 48 minutes in all, a sum of measured parts and
not one uninterrupted run. On the machine of run r17, where release
1.1's final database took 4 hours 58 minutes, the same path scaled by
that ratio (1.46) would take about 8 hours 30 minutes, more than one
session; that figure is an estimate, not a measurement. A run cut short
resumes at its first unfinished stage, as r20 and r23 did.

3.2 Verdict and figures
-----------------------

In run r23 ``signoff run`` gave **SIGNOFF PASS** at ``ipm`` (29 checks,
release 1.1 unchanged) and **SIGNOFF PASS** at ``ipm_eco1`` (30 checks,
the goals included). Release 1.2 is **signed off**. The ECO's goals:

================ ====== ========= ========= ===================================
Goal             Bound  Run r20   Run r23   Result in r23
================ ====== ========= ========= ===================================
cells_added      366    232       232       pass
cells_removed    0      0         0         pass
cells_moved      0      0         0         pass
cells_resized    10     0         0         pass
nets_rerouted    698    801       503       pass: 419 nets routed, 29 held
                                            nets released, and the nets that
                                            the mending route and the antenna
                                            turn moved
================ ====== ========= ========= ===================================

Run r20 missed nets_rerouted because the router rerouted the changed
nets' neighbours; run r22, a route that holds every other net, had to
release about 310 of them, because the new cells sat in former fill
sites under other nets' Metal2 wires. r23 places them where the tracks
over their pins are free (*ECO 1*, section 3.1).

Every check of the block passed at ``ipm_eco1``: among them slack,
corners, electrical, clocks, drc, lvs, antenna, equivalence of the ECO's
netlist with the resynthesized patched RTL, frozen (ports, pins, pin
order, outline and clock tree unchanged but for the 27 new sinks),
bench, mutants and gate-level simulation. The project's own scripts
passed on the ECO's database. Its figures against release 1.1:

============================================ ============ ============
Figure                                       Release 1.1  Run r23, 1.2
============================================ ============ ============
Setup slack, slow corner, ``func``           +0.053 ns    +0.057 ns
Hold slack, worst over modes and corners     +0.052 ns    +0.040 ns
                                                          (``func`` fast)
Hold cells                                   636, 0.59%   636, 0.59%
Clock skew, bclk at slow                     0.485 ns     0.485 ns
Clock insertion, bclk at slow, ``func``      2.088 ns     2.089 ns
Longest scan chain                           2,031        2,056
Power, func, typical, workload               159.44 mW    159.82 mW
Cell area                                    1,758,440    1,762,265
                                             um2          um2
============================================ ============ ============

Run r23's record gives setup and hold for each mode and corner before and
after the ECO. ECO 1's ``final.odb`` has the SHA-256
``8b5d9d8e1da75bc226e533b397b46f34dcb055c5f0ae8af1a00d19f3e16b9442``.
The hand-off views that r23 wrote into ``build/eco1/handoff``, by
``scripts/view_checksums.py`` (SHA-256 and size in bytes):

======================== ================================================================ =========
View                     SHA-256                                                          Bytes
======================== ================================================================ =========
``ipm.gds``              6b86df23fb88b4c9743665c347f54ed071fac347de4ee9e7553c52316cfcbfb3 138917496
``ipm.lef``              75d3d393ff49324c8058ceee1836535680e685145f4e66df4b84014ce1044357 62291
``ipm_func_slow.lib``    fbcda270bec2d19960cfa0d0c637a48fa1152ce1a459599696a62ec44d6e84c9 177148
``ipm_func_typical.lib`` 357f57a5fb0623d42e70c8813fa4b1424ea7d2236ddaef96a2a56133aa86148c 177150
``ipm_func_fast.lib``    e06b17530f8e3b0eeae0ddabf23c1b55b28fd7bc9d0cfcf7c0d2a4497c7fb629 177147
``ipm_shift_slow.lib``   5ab8447c1e92b40c0738de9bd93b1b1404eb77375f662afc7b17e7ab941846df 176697
``ipm_shift_fast.lib``   f25e1098026d48c946f30e02efc5448a433b983ee99fd76b3fae9032f44dc68d 176701
``ipm.v``                41b3f6df51de49b38d5e5792fe10741c720985a37f68d5b46e797637eac04aa7 14772534
``ipm_pg.v``             29a0297d72c283907fea3d4d2677b1b53cf861c6fb001d161b4ca4c6f2dd9466 18404548
``ipm_slow.spef``        e2226ebbb7e32160d73e1f3af54b4c0ea4046501fb42364552dcc47674f49eb2 132252484
``ipm_typical.spef``     a9bc1d7faea2c31ce37d6258970afcb166ccc1c682abddc9d34f05873f5648f2 132252483
``ipm_fast.spef``        a54d4d0a7fbca7f4575e8ba726a3ff8f2251fec73dc182293d5dd14f6c065a0d 132252484
``ipm_func_slow.sdc``    743f9294b5751879789be45ec34353db864a4f620447470102cac13b55697941 273118
``ipm_func_typical.sdc`` a54e772deafbfd80e242b634be03232a45fd86bd5550360ec7c362255ce45233 273127
``ipm_func_fast.sdc``    da1b0208b59a8bb875316b7775664c53dfbde5577f31b4342a0c45aaae96ce02 273118
``ipm_shift_slow.sdc``   7d8e76baca73627ecd250cc48b72e8d5180c18f0d3227d3aeef45e1bbf4d7ea4 78635
``ipm_shift_fast.sdc``   5488dd0be65e082961c5ebe769391e62cf6c5eeb9ed18162b9256ada192eac4d 78635
``hold_cells.rst``       1dfd001766099bd8e1cbb5fb6b18077cb5c760621aa6763580b34f8adab8c680 1468
``pins.rst``             e9d0297883faea4cb629c413b4e63089e1eee6ae97262be9f66a6d78d2846e47 5301
======================== ================================================================ =========

The GDS and the SPEF files carry dates; without them their SHA-256 are
``f43ac199…`` (GDS), ``bf047145…`` (slow), ``4d83fcce…`` (typical) and
``fb3104c4…`` (fast).

3.3 Open
--------

* Time: the ECO's stages add about 1 hour 33 minutes to ``ipm`` alone,
  against the hour that ECO 1 allows. The held route's two attempts (34
  minutes) and the mending route with its antenna turn (28 minutes) are
  most of it; each reruns the router's pin access over the whole block.
  The route step runs at 6 threads beside ``ipm``'s sign-off; more
  threads there, or fewer passes (attempt 1 was steady from its ninth
  pass, attempt 2 from its sixth), would shorten it; neither was tried.
  One held attempt before the mending route took the step from 63 to 49
  minutes in a trial (run r24, 490 changed nets by a count before
  sign-off), but left hold at ``func`` fast at +0.016 ns against
  +0.040 ns, and was not made the default.
* r23 is not one uninterrupted ``make signoff`` from an empty build
  folder: release 1.1's stages came from run r21 in the same worktree,
  and the run was stopped and resumed once. The time above is a sum of
  measured parts.
* ``signoff run --release`` has not been run on ``ipm_eco1``.
* One new flip-flop, ``u_axi_registers.last_valid``, found no position
  with free tracks over its pins within 240 um and sits under other
  nets' wires; the routes reached it.
* The items of release 1.1 (section 2.3) stay open, and *Test Plan*,
  section 9 lists what the release 1.2 runs do not cover.


4. Release 1.0
==============

Release 1.0 is commit ``a92f74b``, run r13. It is **not signed off**: its
``signoff run`` gave SIGNOFF FAIL with 22 checks passing, and its views
must not be taken for signed-off ones. Routing, antenna, DRC and LVS
passed. The misses were:

* Setup -0.440 ns at slow in ``func`` on 39 endpoints (TNS -5.50 ns), on
  the read path of one context-state SRAM; hold -0.354, -0.319 and
  -0.285 ns at slow, typical and fast in both modes, at the write-data
  inputs of two context-state SRAMs.
* Electrical: 28 pins over the slew limit and 17 over the capacitance
  limit, all SRAM pins of the context-state stack.
* Clock slew of 185 ps against 150 ps at the typical corner on two
  flip-flops.
* The project's clock-tree script failed: bclk skew 1.144 ns at slow
  (limit 0.6 ns), bclk insertion 3.139 ns in ``func`` and 3.400 ns in
  ``shift`` at slow (limit 2.7 ns), and four context-state SRAM clocks and
  the result FIFO's write clock landing -0.134 to 0.159 ns ahead of their
  flip-flops instead of 0.2 to 0.4 ns.

Its hold cells took 0.70% of cell area (758 cells), and the other scripts
passed. The checksums of its views were not recorded. Run r13's record
gives its figures.
