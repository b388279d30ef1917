.. ============================================================================
.. eco1.rst : ECO 1, veto controls and last injection
.. ============================================================================

===========================================================
Veneer-IPM Injection Phase Monitor: ECO 1 (Release 1.2)
===========================================================

1. Change
=========

ECO 1 adds two veto controls and one status register for commissioning, as
a functional ECO on the routed database of release 1.1 (commit ``918b1ce``).
What is seen at the ports and registers is given in *Interface*: CTRL bits 4
(VETO_FORCE) and 5 (VETO_MASK) in section 3.2 and section 5.6, and
LAST_INJECTION at 0x064 in section 3.5. The register map's other addresses
and reset values do not move, ``injection_veto`` keeps its output register
with no gate after it, and the veto latency stays 10 bclk edges from the
crossing.

Release 1.1 is frozen. Its RTL, constraints and flow scripts are unchanged,
so that ``make`` rebuilds its databases, and the ECO is made as patches and
scripts in eco/ that act on copies in the build.

This document describes release 1.2 as its commit ``19a628c`` builds it.
From release 2.0 the patches are applied to the RTL, the testbench and the
model, and the ECO's scripts, its sign-off level ``ipm_eco1`` and its make
files are no longer part of the main line (*Releases*, section 3.1 gives
the commands that rebuild release 1.2).

2. Logic
========

2.1 New registers
-----------------

The new registers are listed below. Each is a scan flip-flop with an
asynchronous reset (``sg13g2_sdfrbpq_1``), on the clock and reset of its
domain.

============================================= ======= ==================================================
Register                                      Clock   Next state
============================================= ======= ==================================================
``cfg_veto_force``                            aclk    ``write_data[4]`` when a CTRL write with
                                                      ``write_strobe[0]`` is decoded, else held
``cfg_veto_mask``                             aclk    ``write_data[5]`` under the same condition
``u_injection_detector.release_late``         bclk    ``decision_late_pulse``
``u_axi_registers.last_valid``                bclk    0 on ``counter_clear``, else 1 on
                                                      ``injection_pulse``, else held
``u_axi_registers.last_slot[8:0]``            bclk    0 on ``counter_clear``, else ``decide_slot`` on
                                                      ``injection_pulse``, else held
``u_axi_registers.last_charge[13:0]``         bclk    0 on ``counter_clear``, else ``decide_charge`` on
                                                      ``injection_pulse``, else held
============================================= ======= ==================================================

``decide_slot`` and ``decide_charge`` are the detector's registers of the
decision stage. They hold the slot and the charge of the injection in the
cycle in which ``injection_pulse`` is high, so LAST_INJECTION is loaded at
the same edge as CNT_INJECTIONS counts it. ``release_late`` carries the late
outcome beside ``release_veto``, so that the mask can keep it.

2.2 Changed registers
---------------------

Each register whose next state changes keeps its present input logic, and a
select is added in front of its D input. The conditions use the state bits
of the AXI state machines, which synthesis encodes one-hot. The decode
states are ``write_state[2]`` and ``read_state[2]``, and the fill states are
the flip-flops named ``fill_want_write`` and ``fill_want_read``:

* ``write_ctrl``: write decode state and ``write_address`` = 0x004
* ``write_last``: write decode state, not the write fill state, and
  ``write_address`` = 0x064
* ``read_ctrl``: read decode state, not the read fill state, and
  ``read_address`` = 0x004
* ``read_last``: read decode state, not the read fill state, and
  ``read_address`` = 0x064

In release 1.1 the fill branch decides the read data and both responses
whenever its state bit is set, also in the unreachable states in which the
decode bit is set as well, while ``ctrl`` is written in the decode state
whatever the fill bit is. The selects keep that priority, so that they agree
with the resynthesized RTL in every state and not only in the reachable
ones.

The changed registers and their new inputs are listed below, where ``D`` is
the present input.

============================== ===============================================================
Register                       New D input
============================== ===============================================================
``injection_veto``             (``veto_force`` and not ``sweep_busy``) or (``veto_mask`` ?
                               ``release_late`` : ``release_veto``)
``s_axi_rdata[13:0]``          ``read_last`` ? ``last_charge`` : ``D``, and for bits 4 and 5
                               ``read_ctrl`` ? ``veto_force``, ``veto_mask`` first
``s_axi_rdata[24:16]``         ``read_last`` ? ``last_slot`` : ``D``
``s_axi_rdata[31]``            ``read_last`` ? ``last_valid`` : ``D``
``s_axi_rresp[1]``             ``D`` and not ``read_last``
``s_axi_bresp[1]``             ``D`` and not ``write_last``
============================== ===============================================================

In release 1.1 the decode state with address 0x064 loads ``s_axi_rdata``
with zero and both responses with SLVERR, and with address 0x004 it loads
bits 5:4 of ``s_axi_rdata`` with zero. Each select therefore changes the next
state only in the cases that the change asks for, and the equivalence check
against the resynthesized patched RTL proves it register by register. The
flip-flop of ``sweep_busy`` stores the inverse, because its reset value is 1
and the scan flip-flop resets to 0, so the patch takes its output as the
idle level.

The rest of the read path stays as it is. A patch of the whole fan-in cone
of ``s_axi_rdata`` would re-place the context view's read mux, which reaches
back into the context table, and the hold cells on those aclk paths.

2.3 Edit list
-------------

The select logic is written as one small module (``ipm_eco1_patch``) whose
inputs are the existing nets and whose outputs are the new D inputs. The
mux in front of each changed read-data bit is instantiated, so that the
present read data passes one cell. Yosys maps the rest onto the kit's cells
with the flow's cell list, for area, and the ECO script copies its cells and
nets into the database. Each existing register output that the patch reads
goes through a buffer of its own beside its driver, so that the register's
present loads see one more pin and not the new long wires. The new
flip-flops are made by the script. The counts below come from that mapping
and set the targets of section 4.

============================ ======================================================
Item                         Count
============================ ======================================================
New flip-flops               27 (2 aclk, 25 bclk)
Select and decode gates      127, of them 24 instantiated muxes
Isolating buffers            58 (``sg13g2_buf_2``), one for each register output
                             that the patch reads
Changed D inputs             27 (``injection_veto``, 24 ``s_axi_rdata`` bits,
                             ``s_axi_rresp[1]``, ``s_axi_bresp[1]``)
Nets changed by the edit     390 (new nets, nets that gained or lost a pin, clock,
                             reset and scan-enable leaves of the new flip-flops)
============================ ======================================================

3. Layout
=========

3.1 Steps
---------

The ECO is a stage of its own after release 1.1's ``final.odb``. The base's
post-route timing ECO (``flow/eco.tcl``) is a different stage and is not
run again. The steps are:

1. Fill is removed and every existing cell is locked in place.
2. The patch cells and the new flip-flops are created, and their data pins
   are connected.
3. Each new cell is placed at the mean position of the pins it connects,
   and is then legalized to free sites nearby where no other net's wire
   stands over its pins (``eco/eco1_clean.tcl``). A pin under another
   net's Metal2 wire has no access, and the router can reach it only by
   moving that net: in run r22, 613 of the 649 violations that the held
   route of step 6 left after its first attempt lay over a new cell. The
   stage first maps the free sites that routed signal nets' Metal1 or
   Metal2 shapes, Via1 or Via2 cross. Each new flip-flop (35 sites wide)
   is then put at the free position nearest its target where a Metal2
   track over each of its pins is free and no other net's Metal1 or Via1
   lies over it, within 240 um, and locked; where no such position lies in
   reach it takes the nearest free one, and the log names it. Every other
   wired free site gets a hard placement blockage, and detailed placement
   moves the patch cells to free sites nearby outside them. No existing
   cell moves.
4. Each new flip-flop then takes its clock, reset and scan enable from the
   nearest placed flip-flop that sits on an ungated tap of its domain's
   tree and has the domain's reset, traced through its buffers to the same
   root as the domain's reference register (``counter_clear`` for aclk,
   ``injection_veto`` for bclk). Most flip-flops have their reset tied off,
   and the configuration shadow runs on a gated clock, so neither is taken.
   A neighbour is taken only where its clock, reset and scan-enable nets
   stay within the fanout limit of 8 loads with the new flip-flops added
   (antenna diodes not counted), since the tree stage cut its leaves at 8
   sinks. The new flip-flop follows that neighbour on its scan chain.
   Synchronizer stages are never taken, and the stage fails if a
   neighbour lies more than 250 um away.
5. The hold rounds of the post-route timing ECO run in each mode and corner,
   fast first, on the extracted layout with estimates for the new nets. Each
   round repairs slew, capacitance and fanout first, which buffers the new
   long nets, and then hold on every endpoint with the base's margin of
   0.05 ns. Nets of release 1.1 that have less than 0.8 ns of setup slack
   at the slow corner are kept from hold buffering, as in the base. The
   blockages of step 3 steer the rounds' new cells too, and are removed
   after the last round (``eco/eco1_unblock.tcl``), which then counts the
   added cells that lack a free track over a pin.
6. Every net whose pins changed is routed with every other net held
   (``eco/eco1_route.tcl``): in a session of its own from the edited
   database's DEF and guides, each routed net that the ECO did not change
   becomes a special net with its shapes as special wires, which the
   router keeps, and only the changed nets are routed. The held nets that
   the violations left after 12 passes name are released (regular nets
   with their wires and guides, which the router may move) and the session
   runs again once; the routed nets' wiring is then spliced into the
   edited DEF (``eco/eco1_splice.py``) and read back, and antennas are
   repaired. Where the second attempt still leaves violations, its layout
   is spliced as it is and mended: read back with every net a regular
   net, and routed again from those wires, so that the router rips up and
   reroutes only round its violations. ``make eco1 ECO1_HOLD=0`` runs an
   incremental global and detailed route of the changed nets from the
   edited database instead, which lets the router reroute their
   neighbours too, as in run r20.
7. Fill goes back, and the GDS is streamed as for the base.

3.2 Timing of the new paths
---------------------------

The new paths cross between aclk and bclk, which are related and timed
(*Specification*, section 2.1). ``veto_force`` and ``veto_mask`` reach the
veto register from aclk, and LAST_INJECTION reaches ``s_axi_rdata`` from
bclk. Both cross over the period of one bclk cycle, as the counters' read
path does, and need no new constraint. The veto register's input gains a
few gates, and its source registers are one stage away, so its setup slack
stays large. The sources of ``decide_charge`` lie spread over the core, so
the nets into LAST_INJECTION run up to about 2 mm and are buffered by the
repair of step 5. The setup and hold slack of every mode and corner is
reported before and after the ECO.

3.3 Scan
--------

The 27 new flip-flops are scan flip-flops on the existing chains: the two
aclk flip-flops on chain 5 and the 25 bclk flip-flops on the bclk chains,
each after its neighbour of step 4. The chains grow by 27 flip-flops in all,
and the ECO writes its own chain table, which the scan shift simulation
reads. Because the neighbours are chosen by place, most bclk flip-flops join
one chain, which grew from 2,031 to 2,056 in run r20 (chain 5, aclk, from
229 to 231), and the shift time grows with the longest chain by about 1%. No coverage is lost.

4. Sign-off
===========

The level ``ipm_eco1`` has its own sign-off configuration. It includes the
specification's limits unchanged, with the same modes and constraints, and a
frozen table whose start is release 1.1's ``final.odb``. It keeps the ports,
pin shapes, pin order, outline and clock tree, with the new flip-flops listed
as exceptions to the clock tree. Its goals, set from the edit list before
the first ECO run, are listed below. Setup and hold must be met at every
corner in both modes, as for the base.

================ ====== ===========================================================
Figure           Bound  Derivation
================ ====== ===========================================================
cells_added      366    127 patch cells, 58 isolating buffers, 27 flip-flops, up to
                        100 buffers on the new long nets (about two for each of the
                        48 LAST_INJECTION nets) and 54 hold cells (one for each new
                        path: 24 read-data bits, the veto, two CTRL bits and 27
                        scan links)
cells_removed    0      No existing cell is taken out
cells_moved      0      Existing cells are locked
cells_resized    10     Drivers sized up by the repair rounds
nets_rerouted    698    390 nets of the edit and two for each repair or hold cell
================ ====== ===========================================================

The first trial of the stage, without the isolating buffers and with the
read-data selects mapped freely, put the counters' carry 0.54 ns late and
the context view's read path 2.0 ns later than release 1.1 at the slow
corner, on the extracted layout with estimates for the new nets. It was
stopped before routing. The buffers and the instantiated muxes are its fix.
The bounds above were revised from the edit list that followed while the
route step of run r18 was running, after its edit and hold rounds had added
241 cells, and the clean run's ECO stage runs with them as committed.

``make signoff`` builds and signs off both levels, ``ipm`` (release 1.1,
unchanged) and ``ipm_eco1`` (release 1.2), and runs the project's own scripts
on each final database.

In run r20 the ECO added 232 cells (127 patch cells, 58 isolating
buffers, 27 flip-flops and 20 buffers of the hold rounds' slew and
capacitance repair, with no hold cell) and 23 antenna diodes, and moved,
removed and resized none. The route step routed 419 nets, but sign-off
counted 801 nets whose wiring differs from release 1.1's, so the goal
nets_rerouted (698) failed, and with it ``ipm_eco1``'s sign-off; every
other check passed. The derivation above did not count neighbours that
the detailed router rips up and reroutes. Run r20's record gives the
figures.

The second attempt on this goal, a route that held every unchanged net,
was tried on r20's edited database (run r22). It kept every held net as
it was, but about 255 held nets stood in the changed nets' way, and each
one released was rerouted whole: after four attempts 310 nets were
released, 302 of them rerouted, with 4 router violations left, so the
count would have been about 720, still over 698. 613 of its first
attempt's 649 violations lay over a new cell.

The third attempt is the stage as section 3.1 gives it: new cells placed
where the Metal2 tracks over their pins are free (step 3), the held
route with two attempts and the mending route (step 6). In run r23 the
edit placed 26 of the 27 flip-flops and every other new cell that way
and left 0 of the 232 added cells with a pin under a kept wire (the same
count gives 161 on r20's edited database); the held route's first
attempt left 37 violations and released 29 nets, the second 10, and the
mending route cleared them. Sign-off counted 503 nets rerouted, and
``ipm_eco1`` gave **SIGNOFF PASS** with every goal met:

================ ====== ========= ========= =========
Goal             Bound  r20       r22 (est) r23
================ ====== ========= ========= =========
cells_added      366    232       --        232
cells_removed    0      0         --        0
cells_moved      0      0         --        0
cells_resized    10     0         --        0
nets_rerouted    698    801       about 720 503
================ ====== ========= ========= =========

The new cells keep further from their targets than in r20 (up to 220 um
for a flip-flop and 214 um for a patch cell, against 114 um), since about
60% of the free sites lie under wires, and setup and hold stayed met at
every corner in both modes (run r23's record). The stage is slower than
r20's: the held route's attempts and the mending route took 63 minutes,
against 25 for r20's route step (*Releases*, section 3.3).

5. Verification
===============

The testbench change is a patch in eco/ written from *Interface*, sections
3.5 and 5.6, by someone other than the author of the RTL patch. Its runs are
listed in *Test Plan*. The base's ten runs pass unchanged on the patched
design. Mutants and coverage run on the patched RTL as on the base.
