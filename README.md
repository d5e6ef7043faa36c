# Arborg-QPE

Arborg-QPE is the dual Newton QP solver engine of a motion-control MPC
processor. It solves one box-constrained stagewise quadratic program (up to 16
stages, 8 states and 4 inputs) per control period in IEEE binary32, bit-exact
against its C reference model. It is hardened as an arrayable IHP SG13G2 macro
at 140 MHz, with one FMA lane, an iterative divide and square-root unit and
seven 256x64 SRAMs. A chip places four copies side by side, joined by a load
chain and a result chain, with an AXI4-Lite slave for registers and a done
interrupt.

![Routed arborg_qpe](doc/figures/arborg_qpe.png)

*arborg_qpe as routed (1,270.08 x 1,905.12 um), memories in green 2.88 um
off the north, east and south edges, clock nets drawn over the cells. Drawn by
make readme-picture. Full-size pictures of both levels are in doc/figures/,
with release 1.1's ECO nets in arborg_qpe_eco_nets.png (make eco-picture).*

**Release 1.1** is commit 48d2d97, tagged v1.1. Its `make signoff` on a
clean checkout of that commit passed all 20 steps in 71 min 42 s, with
SIGNOFF PASS for arborg_qpe-eco, SIGNOFF OPEN for arborg_pair-eco on the two
'tool:' rows alone, and 6 of 6 exit criteria (run record Engine-ID ECO,
section Release run of 1.1). It is release 1.0 with one change: CONFIG[9:8] reads
the engine_id strap, so that firmware can see a wrong strap or two slaves
swapped in the fabric. The change is a functional ECO on the 1.0 layout. The
1.0 RTL, testbenches and the scripts that build the 1.0 database are
unchanged, so make rebuilds it bit for bit; the RTL and testbench changes
are patches in eco/ that make applies to a copy, and the layout change adds
six cells in free sites and routes the 22 nets that join them, with no 1.0
cell, wire or clock net moved. `make signoff` rebuilds the 1.0 database,
shows its final DEF equal to release 1.0's, makes the ECO and proves it
equal to the patched RTL, and signs off the ECO's layout (arborg_qpe-eco)
and the abutted pair (arborg_pair-eco).

**Release 1.0** is commit 817f5d1, tagged v1.0, and `make signoff RELEASE=1.0`
rebuilds and signs off it alone: on a clean checkout of 48d2d97 it passed 16
of 16 steps in 59 min 21 s, with every figure of its release run (run
records Release and Engine-ID ECO). Its CONFIG[9:8] reads 0.

The RTL was frozen at commit 3d08e71. It has changed once since, for a failing
sign-off check: the pair's gate-level simulation, which runs the engines as
RTL from random register values, failed at time 0 on the sequencer's one-hot
case, and the one-hot phase copy now has an initial value (commits a23b225 and
190e4a7). Release 1.1's RTL change is the ECO patch alone.

## Targets and measured results

Figures come from the release run of 1.1 on a clean checkout of commit
48d2d97 (run record Engine-ID ECO), unless a row says otherwise. Where a figure of release 1.0 differs, it follows in
brackets from the release run of 1.0 (run record Release). The run records
are in runs/.

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles | 34,538 cycles | met (testbench workload run) |
| Size | about 32,000 cells, corrected to 34,000 | 33,689 cells after synthesis of the patched RTL, 42,452 after layout (1.0: 33,682 and 42,446) | recorded (run records Sizing and Engine-ID ECO) |
| Outline | 1.5 aspect, 53% utilisation at the first floorplan, frozen at 1,270.08 x 1,905.12 um | 2.4197 mm2, 53.00% | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative | +0.614 ns | met |
| Hold slack, every corner | not negative | +0.048 ns | met |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.264 ns (make clock-report) | met |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.334 ns (1.0: 0.335 ns) | met |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.014 ns later (1.0: 0.013 ns) | met |
| Idle standard-cell power | at most 15% of full load | 12.90% (4.181 against 32.422 mW, make power-ratio; 1.0: 12.89%) | met |
| Static IR drop, macro share | 2% | 0.066% VDD, 0.076% VSS, fed at the chip's strap crossings | met |
| Static IR drop, pair share | 1% | 0.085% VDD, 0.082% VSS, fed over the pair's TopMetal2 pins | met |
| DRC and LVS | clean | clean at both levels, the abutted seam included (memories as the kit's black boxes) | met |
| Liberty port timing against the macro's STA | within 100 ps | worst 14.7 ps at slow, 13.5 typical, 12.7 fast (1.0: 13.7, 12.4, 10.4) | met (make check-views) |
| Two abutted instances, no cells between | chain timing met | chains by the Liberty views: setup +2.429 ns, hold +0.692 ns, 0 cells (1.0: +2.431 ns setup); flat pair timing: setup +0.614 ns, hold +0.048 ns | met (make pair-chain-timing, make pair-timing) |
| ECO changes against release 1.0 | as few as the change needs | 6 cells added, 0 removed, moved or resized, 22 nets routed, clock tree, pins and outline unchanged | met (sign-off's frozen and goals checks) |
| Sign-off | SIGNOFF PASS at both levels | arborg_qpe-eco: SIGNOFF PASS, 30 checks; arborg_pair-eco: SIGNOFF OPEN, 27 checks pass, 2 'tool:' rows; the lock check reads not applicable in a clean checkout with no reference copy of the limits beside it, and passes at both levels where there is one (1.0: arborg_qpe 29 checks in the same clean checkout, without the frozen check) | met for the macro, open for the pair (two 'tool:' rows) |

## What is closed and what is open

Closed:

- The specification, the interface manual, the design review and the
  integration notes (doc/), the last of which is the chip team's reference
  for the hand-off package, abutment and edge rules, clocks, resets, power
  and scan.
- The C reference model with its test cases, checked against exact rational
  arithmetic and an independent double-precision solve (model/, tests/cases/).
- The RTL of every unit at full size, frozen, with unit testbenches for the
  FMA lane, the divider, the interfaces and the core (rtl/, tests/unit/).
- The self-checking testbenches of both levels, written from the documents
  (tb/), with the memory access rules checked at the macro pins. At the macro
  level the mutant check catches 30 of 30 and 16 of 20 of the control draw,
  and coverage is 99.5% of lines and 98.8% of branches. The pair's mutant
  check catches 26 of 30 against its bar of 26, and 17 of 20 of the control
  draw.
- Constraints for the func and shift modes at both levels; the flow through
  synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  routed repair, the ECO stage and GDS; equivalence of the placed netlist
  against the RTL.
- Release 1.1's engine-ID change: the RTL and testbench patches (eco/), the
  testbench checks of CONFIG at every strap value and after aresetn, which
  fail on the 1.0 RTL, the layout ECO on the 1.0 database (make eco-layout),
  its own sign-off configuration with the 1.0 layout frozen and the changes
  bounded, the proof of its routed netlist against the patched RTL (make
  eco-equivalence), the 1.1 hand-off package and the list of what differs
  from 1.0 for the chip top (integration notes, make view-diff).
- Memories 2.88 um off the north, east and south edges, so that an abutted row
  passes DRC at every seam (run record Edge gaps and the ECO stage).
- The ECO stage on the routed database (make eco), which trims the routed
  clock trees and repairs timing, and brought the clock figures of all five
  layouts it ran on within both caps (same record).
- The hand-off package (make handoff) and the exit criteria read from it
  (make exit-criteria).
- The project's own checks: floorplan, edge keep-outs and scan targets, scan
  shift through all eight chains, insertion delay and skew, IR feed points,
  four-state reset, idle power ratio, Liberty against STA, chain timing by the
  Liberty views and flat timing of the pair.
- The kit's antenna deck with no credit for diodes or drivers (make
  antenna-strict), as a chip top sees the nets that cross the macro's edge:
  0 markers on the 1.1 stream of the release run's build; it is seen to
  fail on a stream with one unprotected 1 mm wire.

Open:

- arborg_pair's slack check times the engines by their Liberty views, which
  carry the engines' 2.08 ns mean clock arrival, and counts the pair's port
  budgets from its own registers, of which it has none, so hold at its inputs
  reads short by that arrival (-1.73 ns at slow). Its parasitics check counts
  the 120 chain nets, which join abutted pins with no wire, as unextracted.
  Both rows begin with 'tool:' in signoff/pending, and the flat timing of the
  pair and the chain timing by the Liberty views stand in. Both checks were
  run again in the release run of 1.1, with the same version of the command
  (signoff 1.6d), and failed in the same way (hold -1.727 ns at slow).
- Eleven mutants survive in the release run of 1.1: pair 13, 15, 22 and 30
  of the full draw, pair 97, 102 and 112 and macro 94, 95, 104 and 111 of the
  control draw (1.0: pair 94 in place of 97). Pair 13, 15, 22 and 30 and
  macro 95, 104 and 111 are argued, and in part probed, not to change a port
  or memory pin (run record Testbench strengthening against mutants and
  coverage, section Memory access rules and the last survivors); the others
  were not examined, since both control bars are met. Their proofs stayed
  undecided. No mutant of either draw lies in the logic that release 1.1
  changed.
- The equivalence tool proves the routed netlist only by way of a copy in which three
  input pin swaps of the routed timing repair are put back (tools/README.rst);
  run directly on the routed netlist, of either release, it ends undecided.
- The 1.0 and 1.1 streams were not compared shape by shape; their
  abstracts, views, netlists and constraints were (integration notes).
- Comment findings in the flow scripts that build the 1.0 database
  (flow/eco.tcl, flow/eco.mk, flow/tapcell.tcl, flow/floorplan.tcl) are not
  applied, so that those scripts stay as the released database was built.
- The core reset's recovery paths from u_core_reset.stage2 run through a long
  chain of repair buffers, and their slack moves most between layouts.
- The north and south edges are not abutted in any checked layout. The
  integration notes give the distances a neighbour must respect there.

## Using the repository

The test command is

    make ci

which runs the model checks, the unit testbenches, the sign-off testbench
and mutant runs of both levels on the 1.0 RTL and on the patched RTL of
release 1.1, the flow through global placement of arborg_qpe with its
floorplan check, equivalence, the 1.0 layout to GDS and the ECO on it, with
the floorplan check, clock report, IR feed-point check and scan shift test on
the ECO's layout and sign-off's slack, electrical, clocks, parasitics and
frozen checks, and the early sign-off of both levels. `.ci/run` installs what
it needs and calls it.

`make signoff` rebuilds every level of release 1.1 to GDS: the 1.0 database,
checked against release 1.0's final DEF, then the ECO on it and its proof
against the patched RTL. It runs the sign-off command, builds the hand-off
package and runs the project's own checks and the exit criteria. `make
signoff RELEASE=1.0` does the same for release 1.0 alone, and every target
below takes RELEASE=1.0 to work on the 1.0 layout, package and pair.
`SIGNOFF_RECORD=1 make signoff` also renews runs/signoff.csv after a change
that moves the main figures. Stage targets: `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `final`, `eco-sources`, `eco-layout`,
`eco-synth`, `views`, `handoff`, `pair-synth` and `pair-layout`; check
targets: `check-floorplan`, `equivalence`, `eco-equivalence`, `clock-report`,
`ir-sources`, `scan-sim`, `reset-check`, `power-ratio`, `check-views`,
`view-diff`, `pair-timing`, `pair-chain-timing`, `edge-report`,
`antenna-strict` (about 20 minutes, not part of `make signoff`) and
`exit-criteria`; `make cases` rewrites tests/cases from the model,
`make readme-picture` draws the picture above and `make eco-picture` the
picture of the ECO's nets in doc/figures. Build outputs go to build/, which should be
a link to a folder in a cache area; every stage reruns only when the content
of its inputs changes.

Required tools:

- `signoff`, the project's sign-off command, configured in signoff/;
- the synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, with their versions and the step each one runs;
- OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), OpenROAD,
  Verilator and the IHP SG13G2 PDK ($PDK_ROOT);
- gcc, GNU make, patch and Python 3 with NumPy, and a Python with the
  klayout module in $PYTHON_EXE for `make edge-report` and `make antenna-strict`.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface manual, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbenches and test plan |
| model/ | C reference model, vector generator, checks |
| tests/ | unit testbenches and the generated cases |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement and ECO layout scripts |
| eco/ | release 1.1's RTL and testbench patches and the make rules of its ECO |
| tools/ | everything that names a tool |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| scripts/ | CI driver and the project's own checks |
| runs/ | table of runs and a record of each |
