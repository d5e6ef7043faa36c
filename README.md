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
a passing testbench, and arborg_qpe is laid out through global placement.
Clock trees, routing, GDS, the hand-off views and the sign-off run are still
to come.

## Targets and measured results

Figures come from commit 870b6ea (the testbench under `signoff run --only
bench`, and `make ci-flow` at 8 threads) unless a row says otherwise. The run
records are in runs/.

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles | 34,538 cycles | met (testbench workload run) |
| Size | about 32,000 cells, corrected to 34,000 | 33,689 cells after synthesis | recorded (runs/01-sizing.rst) |
| Utilisation at the first floorplan | 53% | 53.00% | met |
| Core aspect, height over width | 1.5 | 1.500 (1,270.08 x 1,905.12 um) | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative | -0.173 ns at global placement | open: not routed |
| Hold slack, slow and fast corners | not negative | -0.704 ns at placement, not repaired | open |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | constrained, timed only before the clock tree | open |
| Clock insertion delay and skew | at most 2.7 ns and 0.6 ns | no clock tree yet | open |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Static IR drop | 3% per rail, 2% inside the macro | not measured | open |
| Liberty port timing against the macro's STA | within 100 ps | no views yet | open |
| Two abutted instances, no cells between | chain timing met | pair RTL and testbench pass, not laid out | open |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass; early sign-off passes at both levels | open |

## What is closed and what is open

Closed:

- The specification, the interface manual, the design review and the
  integration notes (doc/).
- The C reference model with its test cases, checked against exact rational
  arithmetic and an independent double-precision solve (model/, tests/cases/).
- The RTL of every unit at full size, with unit testbenches for the FMA lane,
  the divider, the interfaces and the core (rtl/, tests/unit/).
- The self-checking testbenches of both levels, written from the documents,
  with the workload figure, idle, resets, chains, abort, interrupts and the
  review cases (tb/). The sign-off command's mutant check passes.
- The lane count, set by the first synthesis.
- Constraints for the func and shift modes at both levels, and the flow
  through synthesis, floorplan, scan replacement, power grid and global
  placement, with equivalence of the placed netlist against the RTL.

Open:

- Scan stitching, clock trees, timing repair, routing, GDS, hand-off views
  and the arborg_pair layout.
- A whole `signoff run` at both levels, and signoff/pending with its rows.
- The project's own checks of scan shift, four-state reset, idle power ratio,
  insertion delay and skew, flat timing of the pair and Liberty against STA.
- Coverage in CI and RTL freeze.

## Using the repository

The test command is

    make ci

which runs the model checks, the unit testbenches, the sign-off testbench
and mutant runs of both levels, the flow through global placement of
arborg_qpe with its floorplan check, equivalence, and the early sign-off of
both levels. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make
check-floorplan`, `make cases` (rewrites tests/cases from the model) and
`make netlist DESIGN=arborg_pair`. Build outputs go to build/, which should be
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
