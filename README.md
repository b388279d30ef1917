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

![Routed layout, run r14](runs/r14-layout.png)

The picture is run r14's final database: cells coloured by unit (fit engine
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
| Setup and hold at slow, typical and fast, both modes | 0 ns or better | setup -0.129 ns at slow in func (missed, 6 endpoints, TNS -0.554 ns), hold met in both modes at every corner (worst +0.015 ns, func fast), sign-off on extracted parasitics | run r14 |
| Hold cells, all corners and modes | under 8% of cell area | 0.76% (824 cells, 13,412 um2), table in doc/integration.rst | run r14 |
| Clock skew in a domain / insertion delay | 0.6 ns / 2.7 ns | insertion at most 2.201 ns in both modes at every corner (bclk 2.094 ns in func and 2.112 ns in shift at slow); skew met in every domain except bclk at slow, 0.606 ns (missed by 6 ps), extracted | run r14 |
| SRAM clock ahead of its flip-flops, slow corner | 0.2 to 0.4 ns | 0.231 to 0.382 ns, except context_state0 at 0.424 ns (missed) | run r14 |
| Static IR drop per rail | 3% | 0.097% (1.16 mV) in sign-off, supplies fed over their TopMetal1 pins | run r14 |
| Synthesized size | planned 31,000 instances, ceiling 93,000 | 86,018 cells at 32 contexts | commit eee22d3 |

The size is 2.8 times the plan. No context count in the accepted range comes
near 31,000, so `CONTEXTS` is 32 (the nearest) and the specification's size
table gives the measured size of each unit.

## Status

**The block is not signed off.** The best routed database is run r14
(the flow of commit `32ccb35`), whose sign-off gave SIGNOFF OPEN: 27 checks
pass and only slack and electrical are open, with the misses listed under
Open below. Release 1.0 (commit `a92f74b`, tag `v1.0`) is the older run
r13. Since r14 the flow names clock nets apart from their drivers and
buffers every port at placement; no run past placement has been made with
those two changes.

The RTL is frozen at commit `74158c1`. Its synthesized cell area fixes the
outline: a bounding box of 2,177.28 x 2,177.28 um with a notch of
1,088.64 x 1,088.64 um at the north-east corner (53% utilization of cells
and macros over the L). After the freeze an RTL change needs a reason from a
report, a review finding or a failing test. Synthesis has run its memory
pass without widening since commit `eee22d3`, so that every flip-flop keeps
its RTL name; the outline is unchanged.

Closed:
- Full-size RTL of every unit, with the bit-exact reference model and a
  self-checking testbench of ten runs that passes in `signoff run --only
  lock,design,bench`, with mutants and coverage (98.7% of lines, 96.6% of
  branches), all in CI.
- Constraints for the `func` and `shift` modes, the flow through placement
  on the L floorplan, `signoff run --early` on the placed database and the
  floorplan and scan rule check, all in CI.
- `make signoff` ran to its end on run r14 with no step by hand, the
  post-route ECO included. Detailed routing ended with no violation inside
  the route stage's own budget, and the stage's antenna turns left no
  antenna net. Clocks, hold, routing, antenna, DRC (the kit's decks, no
  waiver), LVS, lock, design, size, bench, placement, structure, grid,
  crossings, coverage, equivalence, RTL equivalence, parasitics, corners,
  macros, power, IR drop, constrained endpoints, exceptions, SDC,
  gate-level simulation and mutants pass. runs/signoff.csv is from that
  run.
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
  doc/integration.rst.

Open:
- The design is **not signed off**. Sign-off of r14 gave SIGNOFF OPEN:
  setup -0.129 ns at slow in func on 6 endpoints, the injection detector's
  veto decision (`lookup_slot` to `decide_veto_left`); 6 pins over the
  slew limit at slow, all on one net of a sg13g2_buf_1 with four antenna
  diodes; and 80 ports that meet logic with no buffer between (the flow
  had never buffered its ports, and r13's pending row covered this item
  unread). `signoff/pending` lists each miss with its figure.
- The clock-tree script misses two items by a few picoseconds: bclk skew
  0.606 ns at slow against 0.6, and the context_state0 clock 0.424 ns ahead
  of its flip-flops against 0.4 at most.
- In `make handoff` the standalone SDC's port timing differs from the
  committed SDC's by up to 6.2 ps on some ports against the check's 5 ps,
  so the view check fails for r14 (see the run record).
- The post-route ECO timed about 2,500 clock nets of r14 on placement
  estimates, because their nets shared their drivers' names and OpenSTA
  read the extracted nodes as pins (STA-1652). The tree stage now names
  them apart, which has not been routed yet.
- The design is flat, so no timing script across levels is needed.

## Hand-off views

`make handoff` builds the views for chip integration from the final
database into `build/handoff`, and `make signoff` runs it: the GDS, a LEF
abstract of the L (the notch and TopMetal2 free), Liberty models for
`func` at slow, typical and fast and for `shift` at slow and fast, the
netlist with and without supplies, SPEF for each corner, standalone SDC
for each mode with the port delays as numbers, and the hold-cell and pin
tables. Each view is read back by a tool that uses it, and the target
fails if one can't be read. doc/integration.rst gives the outline, pins,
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
signoff/ipm.toml --only lock,design,bench,mutants,coverage`, the flow through
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and `scripts/check_floorplan.tcl`. It took
about 12 minutes on 8 threads in a clean clone, and 20 minutes on a
machine busy with a route.

Other targets: `make lint`, `make bench` (the testbench without signoff),
`make vectors` (the model's expected results), `make unit-frontend`,
`make unit-fit`, `make unit-infra`, `make doc`, the flow stages `make
synth`, `floorplan`, `scan`, `grid`, `place`, `stitch`, `cts`, `route`,
`finish`, `eco`, `handoff`, and `make signoff` (`SIGNOFF_FLAGS=--record` renews
runs/signoff.csv). The route stage restarts at detailed routing with
`DETAILED_ROUTE_ONLY=1`, and `DETAILED_ROUTE_ITERATIONS` caps its passes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | bit-exact reference model, beam generator, vector generator |
| tests/ | vectors in tests/cases, unit tests, kit-cell models for unit sims |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, resets, fit engine, front end, test plan, design review, integration notes |
| runs/ | table and records of the implementation runs |

Figures in this file come from the runs named in the table, recorded in runs/.
