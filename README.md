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

![Placed layout, run r10](runs/r10-place.png)

The picture is run r10 after placement: flip-flops coloured by unit (fit
engine red, context table orange, detector green, divider purple, estimator
brown, sample input pink, registers cyan, result FIFO olive), other gates
grey, macros hatched. The sparse areas beside the context_state stack and
at both ends of the phase buffer are held at 20% during global placement.

## Targets and results

The targets are the specification's limits. Figures come from the commit
named below unless a run is named.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Slots estimated per turn, sustained workload | at least 330 | 330 | bench, workload |
| Fit updates made of updates due | at least 100% | 100.0% | bench, workload |
| Injection veto latency, sample register to veto | at most 11 bclk cycles | 10.00 worst over all runs | bench, adc_phase |
| Result latency, window close to last record word | at most 2 turns | 1.45 worst over all runs | bench, config |
| Setup slack after placement, slow corner, OCV, scan | -0.40 ns or better | -0.051 ns | run r10 |
| Setup and hold at slow, typical and fast, both modes | 0 ns or better | setup -1.890 ns at slow (1,089 endpoints), hold -0.633 ns worst (2 to 34 endpoints a corner), sign-off on extracted parasitics of an unfinished route (missed) | run r10 |
| Hold cells, all corners and modes | under 8% of cell area | 0.99% (1,070 cells, 17,451 um2) | run r10 |
| Clock skew in a domain / insertion delay | 0.6 ns / 2.7 ns | bclk skew 0.839, 0.682 and 0.573 ns at slow, typical and fast, insertion 2.903 ns in func and 3.159 ns in shift at slow (missed), extracted; other trees within limits except dclk insertion 2.763 ns in shift at slow | run r10 |
| Static IR drop per rail | 3% | passed in sign-off, supplies fed over their TopMetal1 pins | run r10 |
| Synthesized size | planned 31,000 instances, ceiling 93,000 | 86,018 cells at 32 contexts | commit eee22d3 |

The size is 2.8 times the plan. No context count in the accepted range comes
near 31,000, so `CONTEXTS` is 32 (the nearest) and the specification's size
table gives the measured size of each unit.

## Status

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
- `make signoff` ran to its end on run r10 (the route stage's detailed route
  restarted by hand with its passes capped; see the run record). Lock,
  design, size, bench, placement, structure, grid, crossings, coverage,
  equivalence, RTL equivalence, parasitics, corners, macros, power, IR
  drop, constrained endpoints, clocks, exceptions, gate-level simulation
  and mutants pass. The scan shift simulation through all eight chains, the
  four-state reset run, the hold-cell area (0.99% against 8%) and the
  TopMetal2 check pass on the same database.

Open:
- The design is **not signed off**. Detailed routing stopped after seven
  passes with 6,985 violations (r09: 74,655 after three), 95% of them at
  the two ends of the phase buffer, so routing, LVS (72 shorts), antennas
  (212 nets) and DRC (512 Metal2 spacing markers among others) fail, and
  setup (-1.890 ns), hold (-0.633 ns), pin slew and capacitance miss their
  limits. The bclk tree misses the skew and insertion targets. The sdc
  check failed on the scan ports' func-mode budgets, which the
  configuration now lists. `signoff/pending` lists each miss with its
  figure.
- The post-route ECO stage (`make eco`) exists but is not between route
  and finish, because it made setup worse on the databases it was tried on.
- The design is flat, so no timing script across levels is needed.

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
about 11 minutes on 8 threads in a clean clone.

Other targets: `make lint`, `make bench` (the testbench without signoff),
`make vectors` (the model's expected results), `make unit-frontend`,
`make unit-fit`, `make unit-infra`, `make doc`, the flow stages `make
synth`, `floorplan`, `scan`, `grid`, `place`, `stitch`, `cts`, `route`,
`finish`, `eco`, and `make signoff` (`SIGNOFF_FLAGS=--record` renews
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
