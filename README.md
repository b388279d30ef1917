# Veneer-IPM injection phase monitor (`ipm`)

`ipm` is the injection phase monitor of a beam-pickup timing chip, a digital
block in IHP SG13G2 hardened flat. It takes eight 10-bit samples of one bunch
slot per 124.92 MHz bunch-clock cycle from the front-end ADC (330 slots, a
2.64 us turn), estimates each slot's charge and arrival phase with punctured
projections, drives the experiment's injection veto from a stored fill
pattern, and fits the per-turn phase of every newly injected bunch with
recursive least squares on a second-order autoregressive model. Each fit gives
the injection phase offset, synchrotron tune and damping, and leaves as a
four-word record on a 32-bit valid/ready stream. Templates, thresholds and the
fill pattern are written over AXI4-Lite. The block has four clock domains
(bclk, aclk, adc_clk, dclk), a scan shift mode on one test clock, eight SRAM
macros and an L-shaped outline whose north-east notch is left to the ADC.

![Routed layout, run r16](runs/r16-layout.png)

The picture is run r16's final database: cells coloured by unit (fit engine
red, context table orange, detector green, divider purple, estimator brown,
sample input pink, registers cyan, result FIFO olive), clock-tree buffers
black, other gates grey, macros hatched. The five context_state strips face
south over routing channels at the top of the arm, and the phase buffer
stands against the south edge of the south-east quarter.

## Targets and results

The targets are the specification's limits. Figures come from the commit
named below unless a run is named.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Slots estimated per turn, sustained workload | at least 330 | 330 | bench, workload |
| Fit updates made of updates due | at least 100% | 100.0% | bench, workload |
| Injection veto latency, sample register to veto | at most 11 bclk cycles | 10.00 worst over all runs | bench, adc_phase |
| Result latency, window close to last record word | at most 2 turns | 1.45 worst over all runs | bench, config |
| Setup slack after placement, slow corner, OCV, scan | -0.40 ns or better | -1.355 ns (missed), on wire estimates calibrated to extraction; r10's -0.051 ns was read with estimates 0.6 to 1.2 ns too fast | run r13 |
| Setup and hold at slow, typical and fast, both modes | 0 ns or better | setup +0.053 ns at slow in func (shift +22.568), hold met in both modes at every corner (worst +0.052 ns, fast), sign-off on extracted parasitics | run r16 |
| Hold cells, all corners and modes | under 8% of cell area | 0.59% (636 cells, 10,342 um2), table in *Integration Notes* | run r16 |
| Clock skew in a domain / insertion delay | 0.6 ns / 2.7 ns | skew at most 0.485 ns (bclk at slow), insertion at most 2.180 ns in both modes at every corner (bclk 2.088 ns in func and 2.106 ns in shift at slow), extracted | run r16 |
| SRAM clock ahead of its flip-flops, slow corner | 0.2 to 0.4 ns | 0.231 to 0.344 ns | run r16 |
| Static IR drop per rail | 3% | 0.120% (1.44 mV) in sign-off, supplies fed over their TopMetal1 pins | run r16 |
| Synthesized size | planned 31,000 instances, ceiling 93,000 | 86,018 cells at 32 contexts | commit eee22d3 |

The size is 2.8 times the plan. No context count in the accepted range comes
near 31,000, so `CONTEXTS` is 32 (the nearest) and the specification's size
table gives the measured size of each unit.

## Status

Release 2.0, in work, re-implements the block from RTL with clock gating
for lower power and a smaller cell area, keeping release 1.2's outline,
pins and port timing. ECO 1's changes are now part of the RTL, the
testbench and the model, and the bench has its twelve runs (all in
`tests/cases`, written by `make vectors` with release 1.2's stimulus and
results except the additions to the train, resets and markers runs). The
re-alignment runs of `make bench-markers` (*Test Plan*, section 10) check a
turn_marker at every count at 32 and 54 contexts. The ECO's stage, scripts
and sign-off level `ipm_eco1` have left the main line (release 1.2 is
rebuilt from its own commit, *Releases*, section 3.1), and open items are
listed in `tb/pending`.

The RTL on the main line also mends six faults of release 1.2, each with a
test that fails on the RTL before its mend:
- an early or late turn_marker made the fill pattern and the phase buffer
  read an entry that their other port wrote in the same cycle (*Interface*,
  section 5.5, which now states what a re-alignment does to the work under
  way);
- a re-injection in the last 104 cycles before a record's word 0 was
  missing from its reinjected flag (*Fit Engine*, section 8);
- BVALID and RVALID stayed high one edge into an aclk reset (*Resets*,
  section 2.2);
- a bclk reset alone withdrew a word from the readout stream (*Resets*,
  sections 1 and 2.1);
- after a bclk reset whose first turn_marker fell on the counter's first
  wrap, SLOTS_MIN read 322 and two slots were decided with no estimate
  (*Interface*, section 3.1, and *Resets*, section 3.3);
- a turn_marker that re-aligned the counter (early, late, or the first
  after a bclk reset when the counter had already wrapped) made the slot
  statistics count the turn that it cut short and the next as one, so
  SLOTS_LAST and SLOTS_MIN read more than 330 or a value wrapped in nine
  bits (*Interface*, section 3.1).
The floorplan check now judges each notch pin along its own edge, and the
sample FIFO's crossing is bounded by the veto latency's budget (6.56 ns,
*Front End*, section 2.1). Release 1.2 below still has all six faults.

The gating plan is *Specification*, section 8: 61 gates in the RTL over
6,439 bclk and adc_clk flip-flops (aclk and dclk stay ungated), copied by
place into parts at most 400 um across and of at most 64 registers, each
copy entering its tree two or three levels above its registers. The
estimate for the layout is 129.0 mW on the workload against release 1.2's
159.82 mW, which sets the power goal, and release 1.2's 1,762,270 um2 is
the cell-area goal; both are in `signoff/ipm.toml`. The RTL passes `signoff
run --only lock,design,bench,mutants,coverage` and synthesizes to 77,838
cells and 1,153,620 um2 in run r29 (release 1.2's RTL: 86,668 and
1,239,449).

**The layout of the main line is signed off.** It is run r31, of commit
`04750e0` (later commits on the main line change only comments, documents
and run records), and the record is runs/r31-release-2.0-layout.rst. r31 ran `make
eco` and then `make signoff SIGNOFF_FLAGS=--record`. Its build folder
started from run r29's, whose stages up to routing have the same keys.
Sign-off gave SIGNOFF PASS at `ipm` with all 29 of its checks passed:
setup and hold are met in both modes at every corner (worst +0.065 ns and
+0.043 ns), DRC has no violation, and LVS, clocks, IR drop, the gate-level
simulations, the mutants and the goals passed. Power is 112.13 mW on the
workload and cell area 1,658,129 um2. The project's own scripts all passed
on r31, the clock-tree script included (bclk skew 0.528 ns, every mean
within 0.2 ns of release 1.2's). Run r32, one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `258717d`, built
every database up to the final one byte-identical to r31's and gave SIGNOFF
PASS with the same figures in 4 h 14 min
(runs/r32-clean-checkout-signoff.rst). Release 2.0 is not in *Releases*
yet: no release entry with its views' checksums has been written.

Three earlier layouts missed:
- Run r28 (commit `c650e5e`, without the slot statistics mend) gave
  SIGNOFF PASS. The project's clock-tree script failed on it: bclk skew
  0.716 ns and adc_clk's mean arrival 0.22 ns after release 1.2's.
- Run r29 (commit `00ce6dc`) failed on setup (-0.401 ns), on clock slew
  (162 ps against 150 at typical) and on the same script.
- Run r30 is r29's route through the post-route ECO's new clock rounds
  (*Specification*, section 8.4). It met setup, clock slew and bclk skew.
  A leaf split on dclk made five scan inputs miss hold by 0.040 ns at the
  fast corner and raised dclk's skew to 0.624 ns. Commit `04750e0` removed
  that split.

The records are in runs/. The figures in the table below are release 1.1's and 1.2's.

Release 1.2 is release 1.1 with ECO 1: CTRL.VETO_FORCE, CTRL.VETO_MASK
and LAST_INJECTION at 0x064 (*ECO 1*, and *Interface*, sections
3.2, 3.5 and 5.6), made as a functional ECO on release 1.1's routed
database. Its design is commit `19a628c`. Run r23, `make signoff
SIGNOFF_FLAGS=--record` on that commit, gave **SIGNOFF PASS** at `ipm`
(release 1.1, unchanged) and **SIGNOFF PASS** at `ipm_eco1` (release
1.2): every check, timing in both modes at every corner and the ECO's
own goals included (232 cells added, none moved, removed or resized, 503
nets rerouted against a bound of 698). The project's own scripts pass on
both final databases. **Release 1.2 is signed off.** r23 ran in the
worktree of run r21, whose clean build of release 1.1 (byte for byte
release 1.1's database) it reused, and was stopped and resumed once at
the ECO's route step; its record (runs/) gives the figures per mode and
corner, the layout picture with the new cells marked and the time. The
ECO's stages add about 1 hour 33 minutes to `ipm` alone, more than the
hour that ECO 1 allows; that stays open (*Releases*, section 3.3).
Earlier attempts missed nets_rerouted: run r20 (801, the router moved
the changed nets' neighbours) and run r22 (a route holding every other
net, which had to release about 310 of them). r23 places the new cells
where the Metal2 tracks over their pins are free, which r22 showed was
the cause.

Release 1.1 is the design of commit `918b1ce`, signed off by run r16: it
gave **SIGNOFF PASS** at `ipm`, with every check passing and nothing
pending, and the project's own scripts pass on the same database. r16 is
one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that
commit with an empty build folder, with no step by hand. It took 4 hours
17 minutes on the machine of run r16 (15 cores); on a slower or busier
machine a clean run can take about six hours. Its final database equals
that of the earlier run r15d byte for byte. Run r17, a second clean build
of the same commit, passed sign-off and the release bars (`signoff run
--release`) with r16's figures, and gave the checksums of the views. The release notes
(*Releases*, among the documents in doc/) list each release with its
commit, run, verdict, figures, open items and the checksums of its
hand-off views. Release 1.0 (commit `a92f74b`, run r13)
is not signed off: its sign-off failed on setup, hold, electrical and the
clock trees.

The RTL is frozen at commit `74158c1`. Its synthesized cell area fixes the
outline: a bounding box of 2,177.28 x 2,177.28 um with a notch of
1,088.64 x 1,088.64 um at the north-east corner (53% utilization of cells
and macros over the L). After the freeze an RTL change needs a reason from a
report, a review finding or a failing test. Synthesis has run its memory
pass without widening since commit `eee22d3`, so that every flip-flop keeps
its RTL name; the outline is unchanged.

Closed:
- Full-size RTL of every unit, with the bit-exact reference model and a
  self-checking testbench of twelve runs that passes in `signoff run --only
  lock,design,bench`, with mutants and coverage (98.7% of lines, 96.6% of
  branches), all in CI.
- Constraints for the `func` and `shift` modes, the flow through placement
  on the L floorplan, `signoff run --early` on the placed database and the
  floorplan and scan rule check, all in CI.
- Sign-off of run r16 passed every check: electrical (slew,
  capacitance, fanout and a buffer at every switching port), slack, clocks,
  routing, antenna, DRC (the kit's decks, no waiver), LVS, lock, design,
  size, bench, placement, structure, grid, crossings, coverage,
  equivalence, RTL equivalence, parasitics, corners, macros, power, IR
  drop, constrained endpoints, exceptions, SDC, gate-level simulation and
  mutants. The project's own scripts
  pass on the same database: clock trees (skew, insertion and SRAM clock
  offsets in both modes at three corners), hold-cell area, TopMetal2,
  floorplan rules, four-state reset, scan shift through all eight chains
  and every hand-off view read-back.
- `make signoff` rebuilds the signed-off database from committed files
  alone: run r16, from a clean checkout of commit `918b1ce`, gave the
  same databases as r15 and r15d byte for byte at every stage compared
  (floorplan, scan, grid, placement, stitching, tree, route, ECO and
  final), at the pinned thread counts.
- The clock trees are built from a trunk for the L with the tree below each
  tap cut by sink count, so no clock net passes the fanout limit of 8, and
  every SRAM clock has an early line of its own.
- The flow's timer equals sign-off's: on r10's routed database the flow's
  own extraction and timing gave sign-off's slack to the picosecond in both
  modes at all three corners (`scripts/flow_timing.tcl`), and the wire
  estimates are calibrated to extraction.
- `make handoff` (also run by `make signoff`) builds the hand-off views
  (GDS, LEF abstract of the L, Liberty per corner and mode, netlists, SPEF,
  standalone SDC, hold-cell and pin tables) and reads each one back; see
  *Integration Notes*.

Open:
- Release 2.0: *Releases* has no entry for the signed-off layout (r31,
  rebuilt by r32), with its commit, verdict and view checksums.
- Design review rows W1, W2, W4 and W8 (weaknesses left by the repairs
  after release 1.2) are open, with the reasons given there.
- The setup target after placement (-0.40 ns) is missed at -1.355 ns on
  the wire estimates calibrated to extraction (see the table); the routed
  design meets setup after the route stage's repairs and the ECO.
- `test_mode` reaches the four root muxes' select pins with a rising
  transition of 0.870 to 1.089 ns at slow, and the muxes' late output slew
  is 0.104 to 0.120 ns against an early 0.087 to 0.098 ns. Measured on
  run r17's final database (`make select-slew`, release 1.1's design), it
  moves the late clock arrival at each domain's reference register by 9.3
  to 10.9 ps, widening the early-to-late spread by 9.1 to 10.7 ps in both
  modes. Every clock target is met with it; a buffer beside the muxes
  needs a new run through the tree (*Releases*, section 2.3).
- The design is flat, so no timing script across levels is needed.

## Hand-off views

`make handoff` builds the views for chip integration from the final
database into `build/handoff`, and `make signoff` runs it: the GDS, a LEF
abstract of the L (the notch and TopMetal2 free), Liberty models for
`func` at slow, typical and fast and for `shift` at slow and fast, the
netlist with and without supplies, SPEF for each corner, standalone SDC
for each mode with the port delays as numbers, and the hold-cell and pin
tables. Each view is read back by a tool that uses it, and the target
fails if one can't be read. *Integration Notes* gives the outline, pins,
supplies, clocks, budgets, resets, scan chains and hold cells.

## Tools

The project needs, on the machine: `signoff` (the project's sign-off: only
its SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with docutils, GNU make, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it uses and runs it. It runs `signoff run
signoff/ipm.toml --only lock,design,bench,mutants,coverage`, `make
unit-infra` (the result FIFO, the AXI registers and the AXI responses in an
aclk reset), `make bench-markers` (the re-alignment runs), `make
bench-statistics` (the slot statistics across re-alignments), `make
bench-fit` (a window whose denominator is clipped), the flow through
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and `scripts/check_floorplan.tcl`. The
builds of `make bench`, `bench-markers`, `bench-statistics`, `bench-fit`
and `unit-infra` bind a monitor into the two-port SRAM wrappers that stops a run
on a port collision (*Test Plan*, section 1.3); sign-off's bench check runs
without it. It took
about 12 minutes on 8 threads in a clean clone, and 20 minutes on a
machine busy with a route.

Other targets: `make lint`, `make bench` (the testbench without signoff),
`make bench-markers` (the re-alignment runs, two of them on a 54-context
build), `make bench-statistics`, `make bench-fit` (the fit_range run of
*Test Plan*, section 11), `make vectors` (the model's expected results), `make register-activity`
(each register group's load share on the workload run), `make unit-frontend`,
`make unit-fit`, `make unit-infra`, `make doc`, the flow stages `make
synth`, `floorplan`, `scan`, `grid`, `place`, `stitch`, `cts`, `route`,
`finish`, `eco`, `handoff`, `make select-slew` (the root muxes' select
transition measured on the final database and its views), and `make signoff` (`SIGNOFF_FLAGS=--record` renews
runs/signoff.csv). The route stage restarts at detailed routing with
`DETAILED_ROUTE_ONLY=1`, and `DETAILED_ROUTE_ITERATIONS` caps its passes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench (locked) and the open items (`tb/pending`) |
| model/ | bit-exact reference model, beam generator, vector generator |
| tests/ | vectors in tests/cases, unit tests, kit-cell models for unit sims |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, resets, fit engine, front end, test plan, design review, integration notes, releases |
| runs/ | table and records of the implementation runs |

Figures in this file come from the runs named in the table, recorded in runs/.
