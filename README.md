# Arborg-QPE

Arborg-QPE is the dual Newton QP solver engine of a motion-control MPC
processor. It solves one box-constrained stagewise quadratic program (up to 16
stages, 8 states and 4 inputs) per control period in IEEE binary32, bit-exact
against its C reference model. It is hardened as an arrayable IHP SG13G2 macro
at 140 MHz, with one FMA lane, an iterative divide and square-root unit and
seven 256x64 SRAMs. A chip places four copies side by side, joined by a load
chain and a result chain, with an AXI4-Lite slave for registers and a done
interrupt.

![Routed arborg_qpe](doc/figures/arborg_qpe_final.png)

*arborg_qpe as routed by the flow of commit 046119d (1,270.08 x 1,905.12 um).
Memories in green, the clock trunk's pin on the south edge. Drawn by
flow/final_image.tcl.*

![Routed arborg_pair](doc/figures/arborg_pair_final.png)

*arborg_pair: two engines abutted west to east (die 2,600.64 x 1,965.60 um),
with the 120 chain nets meeting at the shared edge and the pair's TopMetal2
straps. Drawn by flow/pair/image.tcl.*

The design is **not signed off at both levels**. arborg_qpe passes a whole
`signoff run` (SIGNOFF PASS, runs/21-signoff.rst). arborg_pair is laid out
from the macro's views and its flat timing passes every mode and corner, but
its own sign-off run left four open rows in signoff/pending, among them DRC
markers at the seam between the two engines (runs/22-seam-drc.rst). The
mutant row has since been closed by the testbenches' memory model, and three
rows stay open.

The RTL was frozen at commit 3d08e71. It has changed once since, for a failing
sign-off check: the pair's gate-level simulation, which runs the engines as
RTL from random register values, failed at time 0 on the sequencer's one-hot
case, and the one-hot phase copy now has an initial value (commits a23b225 and
190e4a7). Synthesis gives the same netlist byte for byte, so the layout is
unchanged.

## Targets and measured results

Figures come from the layout built by the flow of commit 046119d and its
whole sign-off run (runs/20-closure.rst, runs/21-signoff.rst), unless a row
says otherwise. The run records are in runs/.

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles | 34,538 cycles | met (testbench workload run) |
| Size | about 32,000 cells, corrected to 34,000 | 33,682 cells after synthesis, 42,598 after layout | recorded (runs/01-sizing.rst) |
| Outline | 1.5 aspect, 53% utilisation at the first floorplan | core and die 1,270.08 x 1,905.12 um (2.4197 mm2), 53.00% | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative | +0.357 ns | met |
| Hold slack, every corner | not negative | +0.090 ns | met |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.536 ns (make clock-report) | cap met, target missed |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.521 ns | cap met, target missed |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.057 ns earlier | met |
| Idle standard-cell power | at most 15% of full load | 13.19% (4.301 against 32.606 mW, make power-ratio) | met |
| Static IR drop inside the macro | 2% | 0.07% VDD, 0.11% VSS, fed over the whole TopMetal1 pins | met |
| DRC and LVS | clean | arborg_qpe clean (memories as the kit's black boxes); arborg_pair: 15 nBuLay markers at the seam | met for arborg_qpe, open for the abutted row |
| Liberty port timing against the macro's STA | within 100 ps | worst 15.7 ps at slow, 13.9 typical, 12.3 fast | met (make check-views) |
| Two abutted instances, no cells between | chain timing met | flat pair timing passes every mode and corner (setup +0.353 ns, hold +0.089 ns) | met (make pair-timing) |
| Sign-off | SIGNOFF PASS at both levels | arborg_qpe: SIGNOFF PASS, 30 checks; arborg_pair: see runs/23-pair-signoff.rst | met for arborg_qpe, open for arborg_pair |

## What is closed and what is open

Closed:

- The specification, the interface manual, the design review and the
  integration notes (doc/).
- The C reference model with its test cases, checked against exact rational
  arithmetic and an independent double-precision solve (model/, tests/cases/).
- The RTL of every unit at full size, frozen, with unit testbenches for the
  FMA lane, the divider, the interfaces and the core (rtl/, tests/unit/).
- The self-checking testbenches of both levels, written from the documents
  (tb/). At the macro level the mutant check passes and coverage is 99.5% of
  lines and 98.8% of branches. The pair's mutant check catches 26 of 30
  against its bar of 26, with the memory access rules checked at the macro's
  pins. Its four survivors change nothing at the ports or at those pins (run
  record Testbench strengthening against mutants and coverage, section Memory
  access rules and the last survivors).
- Constraints for the func and shift modes at both levels; the flow through
  synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  routed repair and GDS; equivalence of the placed netlist against the RTL.
- arborg_qpe's timing, electrical limits, clock insertion delay and skew caps,
  idle power, IR drop, DRC and LVS at sign-off.
- The project's own checks: floorplan and scan targets, scan shift through
  all eight chains, insertion delay and skew, four-state reset, idle power
  ratio, Liberty against STA and flat timing of the pair.

Open:

- arborg_pair's sign-off (runs/23-pair-signoff.rst). Its DRC finds 15
  markers of rules NBL.b and NBL.d at the seam: the nBuLay that the kit
  generates under one engine's memories, which stand flush with its east edge,
  comes within 0.4 um of the next engine's west rows. Moving the memories
  2.88 um west would leave 3.27 um of PWell there, but none of the four engine
  layouts made with the move met every clock limit (runs/22-seam-drc.rst), and
  no pair was checked with it, so an abutted row of this release fails those
  two rules at every seam.
- Its slack check times the engines by their Liberty views, which carry the
  engines' 2.26 ns mean clock arrival, and counts the pair's port budgets from
  its own registers, of which it has none, so hold at its inputs reads short by
  that arrival. Its parasitics check counts the 120 chain nets, which join
  abutted pins with no wire, as unextracted. Both rows begin with 'tool:' in
  signoff/pending, and the flat timing of the pair (make pair-timing) stands in.
- The insertion delay and skew targets (2.4 and 0.4 ns), which are missed
  within their caps.
- IR drop is fed over the whole TopMetal1 pins, not at the crossings of the
  chip's TopMetal2 straps.

## Using the repository

The test command is

    make ci

which runs the model checks, the unit testbenches, the sign-off testbench
and mutant runs of both levels, the flow through global placement of
arborg_qpe with its floorplan check, equivalence, the layout to GDS with the
clock report, the scan shift test and sign-off's slack, electrical, clocks and
parasitics checks, and the early sign-off of both levels. `.ci/run` installs
what it needs and calls it.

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
