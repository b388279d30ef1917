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

![Placed layout, run r13](runs/r13-place.png)

The picture is run r13 after placement: flip-flops coloured by unit (fit
engine red, context table orange, detector green, divider purple, estimator
brown, sample input pink, registers cyan, result FIFO olive), other gates
grey, macros hatched. The five context_state strips face south over routing
channels at the top of the arm, and the phase buffer stands against the
south edge of the south-east quarter.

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
| Setup and hold at slow, typical and fast, both modes | 0 ns or better | setup -0.440 ns at slow in func (39 endpoints, TNS -5.50 ns), hold -0.354, -0.319 and -0.285 ns at slow, typical and fast (missed), sign-off on extracted parasitics | run r13 |
| Hold cells, all corners and modes | under 8% of cell area | 0.70% (758 cells, 12,378 um2), table in doc/integration.rst | run r13 |
| Clock skew in a domain / insertion delay | 0.6 ns / 2.7 ns | bclk skew 1.144, 0.832 and 0.642 ns at slow, typical and fast, insertion 3.139 ns in func and 3.400 ns in shift at slow (missed), extracted; in shift at slow aclk 2.742, adc_clk 3.121 and dclk 2.763 ns (missed); four context_state clocks and the result RAM's write clock land late | run r13 |
| Static IR drop per rail | 3% | passed in sign-off, supplies fed over their TopMetal1 pins | run r13 |
| Synthesized size | planned 31,000 instances, ceiling 93,000 | 86,018 cells at 32 contexts | commit eee22d3 |

The size is 2.8 times the plan. No context count in the accepted range comes
near 31,000, so `CONTEXTS` is 32 (the nearest) and the specification's size
table gives the measured size of each unit.

## Status

**The block is not signed off.** Release 1.0 is commit `a92f74b` (tag
`v1.0`), built from the best routed database, run r13, whose sign-off gave
SIGNOFF FAIL with the misses listed under Open below. Since the release,
placement buffers every SRAM pin and the nets that cross an SRAM
(`flow/macro_pins.tcl`); no run past placement has been made with it.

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
- `make signoff` ran to its end on run r13 (commit `fcd474f`, the flow of
  `41517fe`) with no step by hand. Detailed routing ended with no
  violation inside the route stage's own budget, and the stage's antenna
  turns left no antenna net. Routing, antenna, DRC (the kit's decks, no
  waiver), LVS, lock, design, size, bench, placement, structure, grid,
  crossings, coverage, equivalence, RTL equivalence, parasitics, corners,
  macros, power, IR drop, constrained endpoints, exceptions, SDC,
  gate-level simulation and mutants pass. runs/signoff.csv is from that
  run.
- The flow's timer equals sign-off's: on r10's routed database the flow's
  own extraction and timing gave sign-off's slack to the picosecond in both
  modes at all three corners (`scripts/flow_timing.tcl`), and the wire
  estimates are calibrated to extraction.
- `make handoff` (also run by `make signoff`) builds the hand-off views
  (GDS, LEF abstract of the L, Liberty per corner and mode, netlists, SPEF,
  standalone SDC, hold-cell and pin tables) and reads each one back; see
  doc/integration.rst.

Open:
- The design is **not signed off**. Sign-off of r13 gave SIGNOFF FAIL:
  setup -0.440 ns at slow (39 endpoints, the context_state3 read path),
  hold -0.354 ns (write data into the context_state4 and context_state2
  SRAMs), 28 SRAM pins over the slew limit and 17 over the capacitance
  limit, and clock slew 185 ps against 150 at typical on two flip-flops.
  All of them sit at the SRAMs of the stack, whose clocks the tree builder
  lands late. bclk misses the skew and insertion targets. Routing,
  antenna, DRC and LVS failed in that run only on their pending rows from
  r10, which are removed. `signoff/pending` lists each miss with its
  figure.
- The post-route ECO stage (`make eco`) exists but is not between route
  and finish, because it made setup worse on the databases it was tried on
  before the flow's timer was aligned with sign-off's.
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
