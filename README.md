# Arborg-QPE

Arborg-QPE is the dual Newton QP solver engine of a motion-control MPC
processor. It solves one box-constrained stagewise quadratic program (up to 16
stages, 8 states and 4 inputs) per control period in IEEE binary32, bit-exact
against its C reference model. It is hardened as an arrayable IHP SG13G2 macro
at 140 MHz, with one FMA lane, an iterative divide and square-root unit and
seven 256x64 SRAMs. A chip places four copies side by side, joined by a load
chain and a result chain, with an AXI4-Lite slave for registers and a done
interrupt.

![Placed layout, registers coloured by unit](doc/figures/arborg_qpe_placed.png)

*Placement of arborg_qpe at commit 870b6ea (1,270 x 1,905 um core). Memories
in grey, lane red, divider orange, clip unit yellow, sequencer green, address
generators blue, operand network purple, memory wrappers cyan, chains white,
AXI4-Lite slave and register file pink, other cells dark grey. Drawn by
scripts/unit_map.py.*

The design is **not signed off**. Both levels exist at full size as RTL with
passing testbenches, arborg_qpe is routed to GDS and has been through one
whole `signoff run`, and the pair is laid out from the macro's views. The
open items stand in signoff/pending with their figures.

## Targets and measured results

Figures come from the layout built by the flow of commit 8cd2fa3 and its
whole sign-off run (runs/17-first-signoff.rst), unless a row says otherwise.
The run records are in runs/.

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles | 34,538 cycles | met (testbench workload run) |
| Size | about 32,000 cells, corrected to 34,000 | 33,682 cells after synthesis, 41,505 after layout | recorded (runs/01-sizing.rst) |
| Utilisation at the first floorplan | 53% | 53.00% | met |
| Core aspect, height over width | 1.5 | 1.500 (1,270.08 x 1,905.12 um) | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative | -0.110 ns on 1 of 12,164 endpoints | open |
| Hold slack, slow and fast corners | not negative | +0.018 ns | met |
| Slew, capacitance and fanout limits | Liberty's | 7 slew and 13 load misses | open |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns | 2.789 ns (make clock-report) | open |
| Clock skew | at most 0.6 ns | 0.468 ns | met |
| Idle standard-cell power | at most 15% of full load | 14.53% on a routed snapshot (make power-ratio) | provisional: the margin is 0.47 points and another timer reads 15.5% |
| Static IR drop | 2% inside the macro | not measured | open: stopped by a netlist name clash |
| DRC and LVS | clean | clean (memories as the kit's black boxes) | met |
| Liberty port timing against the macro's STA | within 100 ps | worst 15.6 ps at slow, 14.0 typical, 13.7 fast | met (make check-views) |
| Two abutted instances, no cells between | chain timing met | flat pair timing passes every mode and corner, chain nets without cell or wire | met (make pair-timing) |
| Sign-off | SIGNOFF PASS at both levels | arborg_qpe: 19 checks pass, 11 fail; arborg_pair: no whole run yet | open |

## What is closed and what is open

Closed:

- The specification, the interface manual, the design review and the
  integration notes (doc/).
- The C reference model with its test cases, checked against exact rational
  arithmetic and an independent double-precision solve (model/, tests/cases/).
- The RTL of every unit at full size, with unit testbenches for the FMA lane,
  the divider, the interfaces and the core (rtl/, tests/unit/).
- The self-checking testbenches of both levels, written from the documents
  (tb/). At the macro level the mutant check passes and coverage is 99.5% of
  lines and 98.8% of branches.
- The lane count, set by the first synthesis.
- Constraints for the func and shift modes at both levels; the flow through
  synthesis, floorplan, scan, power grid, placement, clock trees, routing and
  GDS; equivalence of the placed netlist against the RTL.
- The project's own checks: floorplan and scan targets, scan shift through
  all eight chains, insertion delay and skew, four-state reset, idle power
  ratio, Liberty against STA and flat timing of the pair.

Open:

- The last setup, slew and capacitance misses, and the clock insertion delay
  over its cap.
- The rebuilt layout with the renamed clock-trunk nets, and the sign-off
  checks that the name clash stopped (gatesim, rtl, equiv, structure,
  crossings, power, ir).
- A whole `signoff run` of arborg_pair, and its two known misses (hold at the
  inputs against the engine's Liberty, and the unextracted abutted chain
  nets, which the flat timing stands in for).
- RTL freeze.

## Using the repository

The test command is

    make ci

which runs the model checks, the unit testbenches, the sign-off testbench
and mutant runs of both levels, the flow through global placement of
arborg_qpe with its floorplan check, equivalence, and the early sign-off of
both levels. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds every level to GDS and runs the sign-off command and
the project's own checks. Stage targets: `make synth`, `floorplan`, `place`,
`cts`, `grt`, `route`, `final`, `views`, `pair-synth` and `pair-layout`; check
targets: `check-floorplan`, `equivalence`, `clock-report`, `scan-sim`,
`reset-check`, `power-ratio`, `check-views` and `pair-timing`; `make cases`
rewrites tests/cases from the model. Build outputs go to build/, which should be
a link to a folder in a cache area; every stage reruns only when the content
of its inputs changes.

Required tools:

- `signoff`, the project's sign-off command, configured in signoff/;
- the synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, with their versions and the step each one runs;
- OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), OpenROAD,
  Verilator and the IHP SG13G2 PDK ($PDK_ROOT);
- gcc, GNU make and Python 3 with NumPy.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface manual, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbenches and test plan |
| model/ | C reference model, vector generator, checks |
| tests/ | unit testbenches and the generated cases |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan and placement scripts |
| tools/ | everything that names a tool |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| scripts/ | CI driver and the project's own checks |
| runs/ | table of runs and a record of each |
