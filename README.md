# Arborg-QPE

Arborg-QPE is the dual Newton QP solver engine of a motion-control MPC
processor. It solves one box-constrained stagewise quadratic program (up to 16
stages, 8 states and 4 inputs) per control period in IEEE binary32, bit-exact
against its C reference model. It is hardened as an arrayable IHP SG13G2 macro
in two grades of one outline and pinout, 140 MHz and 160 MHz, with one FMA
lane, an iterative divide and square-root unit and seven 256x64 SRAMs, and as
a two-lane derivative at 140 MHz in an outline of its own. A chip places four
copies of one of them side by side, joined by a load chain and a result chain,
with an AXI4-Lite slave for registers and a done interrupt.

![Routed arborg_qpe](doc/figures/arborg_qpe.png)

*arborg_qpe as routed (1,270.08 x 1,905.12 um), memories in green 2.88 um
off the north, east and south edges, clock nets drawn over the cells. Drawn by
make readme-picture. Full-size pictures of both levels are in doc/figures/,
with the 160 MHz grade in arborg_qpe_160.png (make readme-picture GRADE=160).*

![Routed arborg_qpe_l2](doc/figures/arborg_qpe_l2.png)

*The two-lane derivative as routed (1,395.84 x 2,094.12 um), drawn by make
readme-picture GRADE=l2. Its placement, with registers coloured by unit and
the global router's gcells over capacity, is in arborg_qpe_l2_units.png.*

**Release 1.6** mends two faults of release 1.5 that sign-off did not fail.
The 160 MHz grade's slow Liberty view gave clk a minimum period of
6.2516 ns, 1.6 ps over its 6.25 ns clock, so its pair missed min_period and
its package met 5 of 6 exit criteria; and the ECO stage's buffers had taken
the antenna diodes placed before global routing behind them, leaving the
aclk pin and its first gate, hold buffers behind three inputs and a few
hundred memory pins and gates behind memory outputs without a diode of their
own. The ECO stage now gives a later clock to the registers that take memory
read data where they end under 0.1 ns of setup, puts its aclk delay cell
behind the aclk chain's first cell instead of on the port's net, and after
each repair on the routed wires puts a diode beside every end left without
its own. The three
products are laid out again from release 1.5's routed databases, in the
same outlines and pins: the 140 MHz macro (arborg_qpe), the 160 MHz grade
(arborg_qpe_160) and the two-lane derivative (arborg_qpe_l2). Release 1.6 is
commit 0dee55f, tagged v1.6. Its `make signoff` on a clean checkout (build/
an empty cache folder, empty HOME) ran 67 steps in 106 min 12 s and passed
all of them, the three products side by side: SIGNOFF PASS for arborg_qpe,
arborg_qpe_160 and arborg_qpe_l2 (30 checks each), SIGNOFF OPEN for
arborg_pair, arborg_pair_160 and arborg_pair_l2 (28 checks each) with every
failed item under a 'tool:' row, both antenna decks clean on all six
streams, a diode of its own at every edge net end of every macro and pair
(make antenna-diodes), 6 of 6 exit criteria for each package, and the two
grades' chain timing abutted (run record Diodes after the routed repair,
read captures and release 1.6, section Release run of 1.6).

What changed since 1.5: the ECO stage's read captures, its aclk delay cell
and its diodes after each repair (flow/eco.tcl, flow/antenna_diode_mend.tcl,
flow/eco.mk); make antenna-diodes and make pair-antenna-diodes
(scripts/check_antenna_diodes.tcl), in `make signoff`; make
antenna-chip-wires (tests/antenna/chip_wires.py), run by hand; make check-views, which now also holds each view's
minimum clock periods to the product's clock periods
(scripts/check_view_period.py); and `make signoff`, which builds release 1.6
only. The RTL, the constraints, the floorplans and the function are those of
release 1.4, and the stages up to detailed routing those of release 1.5.

Earlier releases build from their tags: v1.0 (commit 817f5d1), v1.1
(48d2d97), v1.2 (d409c36), v1.3 (5778e85), v1.4 (968f031) and v1.5
(c72c665). At v1.5 and v1.4 `make signoff` builds that release; at v1.3 it
builds release 1.3, and `make signoff RELEASE=1.0`, `1.1` or `1.2` the
earlier ones. Release 1.1's layout ECO on the 1.0
database (eco/engine_id.mk, flow/eco_engine_id.tcl and the scripts that
eco/README.rst lists, with its sign-off configurations
signoff/arborg_qpe_eco.toml and arborg_pair_eco.toml) stays in the tree but
is no longer part of the build or of CI; it runs at commit 5778e85. Its RTL
and testbench patches (eco/) still apply to every product's copy of the
sources.

The RTL was frozen at commit 3d08e71 and has changed twice since, each time
for a failing check: the sequencer's one-hot phase copy got an initial value
for the pair's gate-level simulation (commits a23b225 and 190e4a7), and the
result sender waits for the engine to settle (release 1.4).

## Targets and measured results

One table for each product. Figures come from the release run of 1.6 on a
clean checkout of commit 0dee55f unless a row says otherwise; the run
records are in runs/.

### 140 MHz macro (arborg_qpe)

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles | 34,538 cycles (margin 1,462), 4.05 iterations per 1 ms | met (sign-off's goals) |
| Function | the specification's, bit for bit against the model | locked testbench passes; core testbench with the abort sweep; coverage 99.41% of lines and 98.83% of branches; mutants 30 of 30 and 16 of 20; final netlist proved against the RTL (make final-equivalence) | met |
| Size | about 32,000 cells, corrected to 34,000 | 33,801 cells after synthesis (sign-off's size check), 46,608 after layout without fill, 2,213 antenna diodes among them | recorded |
| Outline and pins | 1.5 aspect, 53% at the first floorplan, frozen at 1,270.08 x 1,905.12 um | 2.4197 mm2; outline and every pin equal to release 1.5's and so to 1.4's (scripts/compare_pins.py against the final DEF of the 1.5 release run) | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative at 7.142 ns | +0.322 ns | met |
| Hold slack, every corner | not negative | +0.132 ns | met |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.241 ns (make clock-report) | met |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.262 ns | met |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.031 ns earlier | met |
| Idle standard-cell power | at most 15% of full load | 13.01% (4.223 against 32.465 mW, make power-ratio) | met |
| Static IR drop, macro share | 2% | 0.081% VDD, 0.079% VSS, fed at the chip's strap crossings | met |
| DRC and LVS | clean | clean at both levels, the abutted seam included (memories as the kit's black boxes) | met |
| Scan shift, 8 chains at 25 MHz | every chain | 8 chains of 698 or 699 flops shift through the final netlist | met (make scan-sim) |
| Liberty port timing against the macro's STA | within 100 ps | worst 30.5 ps at slow, 28.8 typical, 24.5 fast; clk minimum period 6.489 ns in the slow view against 7.142 ns | met (make check-views) |
| Two abutted instances, no cells between | chain timing met | chains by the Liberty views: setup +1.596 ns, hold +0.896 ns, 0 cells; flat pair timing: setup +0.320 ns, hold +0.132 ns | met |
| Antenna rule | the technology LEF's limits | 0 markers by the kit's deck made stricter and by the cumulative deck, on the macro's stream and the pair's (make antenna-strict, make pair-antenna-strict); a diode of its own at every edge net end of the macro and the pair (make antenna-diodes, make pair-antenna-diodes) | met |
| Sign-off | SIGNOFF PASS; pair OPEN on 'tool:' rows alone | arborg_qpe: SIGNOFF PASS, 30 checks; arborg_pair: SIGNOFF OPEN, 28 checks pass, every failed item under a 'tool:' row | met for the macro, open for the pair |

### 160 MHz grade (arborg_qpe_160)

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles; at least 4.5 iterations per 1 ms at 160 MHz | 34,538 cycles, 4.63 iterations per ms | met (sign-off's goals) |
| Function | the 140 MHz macro's, bit for bit | final netlist proved against the grade's RTL (make final-equivalence) and, through the same copy, against the 140 MHz macro's RTL (make grade-function); locked testbench passes; mutants 30 of 30 and 16 of 20 | met |
| Size | about 32,000 cells, corrected to 34,000 | 33,800 cells after synthesis, 45,692 after layout without fill, 2,508 antenna diodes and 31 read capture buffers among them | recorded |
| Outline and pins | the 140 MHz macro's | 1,270.08 x 1,905.12 um, outline and every pin equal to the 140 MHz macro's final DEF | met (tests/grade/run.sh pins, sign-off goal die_area_um2) |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative at 6.25 ns | +0.035 ns | met |
| Hold slack, every corner | not negative | +0.053 ns | met |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns, absolute | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.376 ns | met |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.322 ns | met |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.033 ns later | met |
| Idle standard-cell power | at most 15% of full load | 12.86% (4.703 against 36.581 mW at 6.25 ns, make power-ratio GRADE=160) | met |
| Static IR drop, macro share | 2% | 0.0715% VDD, 0.108% VSS, fed at the chip's strap crossings | met |
| DRC and LVS | clean | clean at both levels, the abutted seam included | met |
| Scan shift, 8 chains at 25 MHz | every chain | 8 chains of 698 or 699 flops | met (make scan-sim GRADE=160) |
| Liberty port timing against the macro's STA | within 100 ps | worst 25.9 ps at slow, 27.2 typical, 20.7 fast; clk minimum period 6.223 ns in the slow view against 6.25 ns | met (make check-views GRADE=160) |
| Two abutted instances | chain timing met | chains by the Liberty views: setup +1.990 ns, hold +0.700 ns, 0 cells; flat pair timing: setup +0.035 ns, hold +0.053 ns; one engine of each grade at 140 MHz: setup +1.496 ns, hold +0.786 ns over both orders (make mixed-chain-timing) | met |
| Antenna rule | the technology LEF's limits | 0 markers by both decks on the macro's stream and the pair's; a diode of its own at every edge net end | met |
| Sign-off | SIGNOFF PASS; pair OPEN on 'tool:' rows alone | arborg_qpe_160: SIGNOFF PASS, 30 checks; arborg_pair_160: SIGNOFF OPEN, 28 checks pass, every failed item under a 'tool:' row | met for the macro, open for the pair |

### Two-lane derivative (arborg_qpe_l2)

| Target | Specification | Measured | State |
|---|---|---|---|
| Lanes | 2 (CONFIG[1:0]) | 2, read by the locked testbench | met (sign-off's goals) |
| Full-size iteration, one trial | at most 12,000 + 24,000 / 2 = 24,000 cycles; at least 5.0 iterations per 1 ms at 140 MHz | 22,525 cycles (margin 1,475), 6.22 iterations per ms | met (sign-off's goals) |
| Function | the 140 MHz macro's with LANES = 2, bit for bit against the model | locked testbench passes; core testbench at two lanes with the abort sweep; coverage 99.41% of lines and 98.83% of branches; mutants 28 of 30 and 16 of 20; final netlist, spare cells in, proved against the derivative's RTL (make final-equivalence GRADE=l2) | met |
| Size | planned 50,000 cells | 50,892 cells after synthesis, 66,025 after layout without fill, spares and 2,180 antenna diodes included | recorded |
| Outline and pins | its own, 1,395.84 x 2,094.12 um (limits' die area) | outline and every pin equal to release 1.5's and so to 1.4's (scripts/compare_pins.py against the final DEF of the 1.5 release run) | met (make check-floorplan GRADE=l2, sign-off goal die_area_um2) |
| Spare cells | about 1% of the cells, spread over the core | 630 gates and flops and 210 ties in 70 clusters, inputs tied, outputs open (make spare-cells GRADE=l2) | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative at 7.142 ns | +0.085 ns | met |
| Hold slack, every corner | not negative | +0.145 ns | met |
| Memory read and write paths | not the thinnest margins | read setup +0.753 ns against the design's +0.084 ns; write hold +0.142 ns, which is the design's thinnest hold (make memory-paths GRADE=l2) | met for reads; the write hold is the thinnest |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.222 ns | met |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.358 ns | met |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.019 ns later | met |
| Idle standard-cell power | at most 15% of full load | 9.53% (4.199 against 44.041 mW, make power-ratio GRADE=l2) | met |
| Static IR drop, macro share | 2% | 0.0905% VDD, 0.079% VSS, fed at the chip's strap crossings | met |
| DRC and LVS | clean | clean at both levels, the abutted seam included | met |
| Scan shift, 8 chains at 25 MHz | every chain | 8 chains of 943 or 944 flops | met (make scan-sim GRADE=l2) |
| Liberty port timing against the macro's STA | within 100 ps | worst 44.9 ps at slow, 41.5 typical, 33.6 fast; clk minimum period 6.822 ns in the slow view against 7.142 ns | met (make check-views GRADE=l2) |
| Two abutted instances | chain timing met | chains by the Liberty views: setup +1.513 ns, hold +0.845 ns, 0 cells; flat pair timing: setup +0.084 ns, hold +0.138 ns | met |
| Antenna rule | the technology LEF's limits | 0 markers by both decks on the macro's stream and the pair's; a diode of its own at every edge net end | met |
| Sign-off | SIGNOFF PASS; pair OPEN on 'tool:' rows alone | arborg_qpe_l2: SIGNOFF PASS, 30 checks; arborg_pair_l2: SIGNOFF OPEN, 28 checks pass, every failed item under a 'tool:' row | met for the macro, open for the pair |

### Compare points that rest on random cycles

Sign-off's rtl check compares each signed-off final netlist with its RTL
point by point. Where it cannot decide a point, the point rests on 64 random
runs of 20,000 cycles, and the check says so. They are registers of the lane's
24 x 24 product, the address generator's read_word_of and issue_tag, and the
sequencer's instruction bundle and loop counters. make final-equivalence
proves each final netlist against its RTL with registers free, by way of a
copy with the routed repair's pin swaps put back (none on the 140 MHz macro,
one on each of the others): the points' effect at every port and memory pin,
not each point as the check states it.

| Layout | Points on random cycles |
|---|---|
| arborg_qpe | 125 of 18,911 |
| arborg_qpe_160 | 129 of 18,911 |
| arborg_qpe_l2 | 244 of 24,800 |

## What is closed and what is open

Closed:

- Release 1.6's mend of release 1.5's two faults: the 160 MHz grade's slow
  view gives clk a minimum period of 6.223 ns against 6.25 ns and its pair is
  open on its 'tool:' rows alone, and every edge net end of every product and
  pair has a diode of its own after the ECO stage's repairs; with a 1 mm chip
  wire on every input pin, neither deck finds a marker at aclk on any
  product. make check-views and make antenna-diodes fail release 1.5's
  160 MHz views and macro layouts, and make antenna-chip-wires the aclk pins
  of its 140 MHz macro and derivative (run record Diodes after the routed repair, read captures and release
  1.6).
- Release 1.5's antenna diodes at both ends of every net that crosses a
  block's edge, in each product and pair, with both antenna decks clean on
  all six streams; on the 1.4 streams rebuilt from v1.4 the decks fail the
  faults that the diodes mend (run record Antenna diodes at the blocks'
  edges and release 1.5).
- Release 1.4's mend of the abort at a phase start, with the core testbench's
  abort sweep over every assembly, factorisation, substitution and trial start
  of two problems at one and two lanes, which fails on the RTL before the mend
  (run record Settled result words and release 1.4).
- The three products laid out again in their outlines and pins, each signed
  off with its pair, with its hand-off package, the project's own checks and
  the exit criteria; the chain timing of the two grades abutted in one row.
- The pair's 'tool:' rows narrowed to the items that their reason covers.
- The specification, the interface manual, the design review and the
  integration notes (doc/).
- The C reference model with its test cases, checked against exact rational
  arithmetic and an independent double-precision solve (model/, tests/cases/).
- The RTL of every unit at full size, with unit testbenches for the FMA lane,
  the divider, the interfaces and the core (rtl/, tests/unit/).
- The self-checking testbenches of both levels, written from the documents
  (tb/), with the memory access rules checked at the macro pins.
- Constraints for the func and shift modes at both levels; the flow through
  synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  routed repair, the ECO stage and GDS; equivalence of the placed and the
  final netlists against the RTL.
- The project's own checks: floorplan, edge keep-outs and scan targets, scan
  shift through all eight chains, insertion delay and skew, IR feed points,
  four-state reset, idle power ratio, Liberty against STA, chain timing by the
  Liberty views and flat timing of the pair, spare cells, memory paths.
- Two antenna decks on every macro and pair stream, in `make signoff` (make
  antenna-strict and make pair-antenna-strict): the kit's deck made stricter,
  so that a diode or driver counts only from the metal that joins it, and the
  project's cumulative deck, which sums every metal that the net holds once a
  metal is made and judges the nets that enter the stream across its edge
  against the technology LEF's limit. Both are seen to fail a stream with one
  unprotected 1 mm wire, and the cumulative deck one whose wire joins the gate
  through a Metal3 bridge, which the kit's deck passes.

Open:

- The pairs' slack and parasitics checks stay open on 'tool:' rows. The slack
  check times the engines by their Liberty views, which carry the engines'
  mean clock arrival, and counts the pair's port budgets from the pair's own
  registers, of which it has none, so hold at the pair's 258 inputs reads short
  by that arrival (-1.60 ns at slow for arborg_pair), and setup at scan_out in
  func for all three pairs. The parasitics check counts
  the 120 chain nets, which join abutted pins with no wire, as unextracted.
  The command's items are per kind, mode and corner, and per corner, so the
  rows cover whole items: any other hold miss at the pair level, and any other
  net without parasitics, would fall under them too. The flat timing of the
  pair and the chain timing by the Liberty views stand in.
- The 160 MHz grade is met with small margins: setup +0.035 ns and hold
  +0.053 ns at sign-off, and its slow view's clk minimum period 27 ps inside
  6.25 ns, on memory reads into their read_data registers. 95 such
  registers under 0.1 ns of setup kept their clocks, since a later clock
  would arrive after 2.38 ns, inside the 2.4 ns insertion target.
- The two-lane derivative's setup slack is +0.085 ns at sign-off, met with
  little margin, and its thinnest hold by make memory-paths, +0.142 ns, is a
  memory write path (into u_sram_stage1's A_DIN[48]).
- Two input pins are protected against a chip wire only from Metal3 up:
  s_axi_araddr[10] on the 160 MHz grade and s_axi_arvalid on the derivative,
  both on the north edge. The detailed route stage joined each pin to its
  input buffer's gate on Metal2 and Metal1 and both diodes beside them
  through Metal3, so make antenna-chip-wires (a 1 mm Metal2 wire on every
  input pin) fails the kit's deck made stricter at that gate (12 markers,
  ratio 940.5 against 200, on each). Their routes are those of release 1.5;
  the integration notes (Antennas) ask the chip for a diode of its own there.
  The 140 MHz macro passes that test. make antenna-diodes holds a diode to be
  beside its pin or gate by distance (20 um, or 80 um at a memory's edge),
  not by the metal that joins them, and passes both; make antenna-chip-wires
  runs by hand, not in make signoff.
- The cumulative antenna deck lists apart, without judging them, the gates
  whose driver joins the net only above a metal: about 290 to 370 on each
  stream, with a sum of every metal up to 959 times the gate area at worst.
  Its sum counts metal that was covered when the higher metal joined it; the
  kit's deck made stricter judges those nets metal by metal and finds none
  over the limit, as did the router's own antenna check after routing.
- The detailed router's rule checker still flags 4 to 9 slivers on each
  product after the ECO stage's rounds (Min Width, Min Area and 0.01 um
  spacing; on the 160 MHz grade and the derivative one of them is on a clock
  net, which the rounds leave as routed), and sign-off's routing and DRC
  checks pass them.
- The chip top's own side of the antenna rule, a diode beside each gate that
  a macro output drives, is stated in the integration notes and done only in
  the pair's layout here.
- Mutants that survive: control 94, 95, 104 and 111 on the one-lane products;
  data 2 and 19 and control 94, 95, 97 and 106 on the derivative. Data 2 (bit
  1 of CONSTANT_ONE inverted in the operand network's select compare)
  survived the release runs of 1.5 and 1.6 on the derivative and was caught
  in this release's development run there; on the 140 MHz macro it survived
  one development run of release 1.5 and was caught in every run since; its
  cause was not examined. The others are argued in the run records Testbench
  strengthening against mutants and coverage and Two-lane derivative. Their
  proofs stayed undecided.
- The abort sweep leaves out a second start within 33 cycles of the aborted
  solve, the abort's path through the register file at the top level, random
  problems, warm starts and three lanes, and compares only TRIALS[15:0] at an
  abort on a search's first trial.
- The north and south edges are not abutted in any checked layout. The
  integration notes give the distances a neighbour must respect there.
- The derivative's units are placed by the timing-driven placer with no region
  or fence (run record Two-lane derivative).

## Using the repository

The test command is

    make ci

which runs the model checks, the unit testbenches (the core's at one and two
lanes, with the abort sweep), and then for each product its sources, the
sign-off testbench (with mutants and coverage for the 140 MHz macro and the
derivative), the flow through global placement with the floorplan check and
the early sign-off; for the 140 MHz macro also the pair's testbench, the
equivalence of the placed netlist and the early sign-off of the pair; for the
160 MHz grade its constraint writer test, outline and pin check and the proof
of its placed netlist against the 140 MHz macro's RTL; for the derivative the
early sign-off of its pair; and the tests of the spare-cell listing, of the
hand-off SDC check and of the views' clock period check. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the three products of release 1.6 to GDS side by
side: for each the synthesis, layout and the proof of its final netlist (and
for the grade the proof against the 140 MHz macro's RTL, for the derivative
its spare-cell list and memory path report), the sign-off command of the
macro and the pair, the hand-off package, the project's own checks, the
antenna diode check of the macro's and the pair's layouts, the two antenna
decks on their streams (beside the other steps) and the exit criteria; then the two grades of one outline abutted in one row. `make
signoff GRADE=140`, `GRADE=160` or `GRADE=l2` runs one product. Every target
below takes GRADE=160 or GRADE=l2 to work on that product's layout, package
and pair. `SIGNOFF_RECORD=1 make signoff` also renews runs/signoff.csv after a
change that moves the main figures. Stage targets: `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `eco-sources`,
`grade-sources`, `grade-sdc`, `l2-sources`, `views`, `handoff`, `pair-synth`
and `pair-layout`; check targets: `check-floorplan`, `equivalence`,
`final-equivalence`, `grade-function`, `spare-cells`, `memory-paths`,
`mixed-chain-timing`, `clock-report`, `ir-sources`, `scan-sim`,
`reset-check`, `power-ratio`, `check-views`, `pair-timing`,
`pair-chain-timing`, `edge-report`, `antenna-diodes`, `pair-antenna-diodes`,
`antenna-strict` and `pair-antenna-strict` (20 to 30 minutes each),
`antenna-chip-wires` (run by hand: both decks with a 1 mm chip wire on every
input pin) and `exit-criteria`; `make cases` rewrites
tests/cases from the model, and `make readme-picture` draws the picture
above. Build outputs go to build/, which should be a link to a folder in a
cache area; every stage reruns only when the content of its inputs changes.

Required tools:

- `signoff`, the project's sign-off command, configured in signoff/;
- the synthesis, place-and-route, simulation and equivalence tools named in
  tools/README.rst, with their versions and the step each one runs;
- OpenROAD-flow-scripts with the ihp-sg13g2 platform ($FLOW_HOME), OpenROAD,
  Verilator and the IHP SG13G2 PDK ($PDK_ROOT);
- gcc, GNU make, patch and Python 3 with NumPy, and a Python with the
  klayout module in $PYTHON_EXE for `make edge-report` and `make antenna-strict`;
- KLayout (`klayout`) for the antenna decks.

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
| eco/ | release 1.1's RTL and testbench patches, and its layout ECO, which runs at v1.3 |
| grade/ | the 160 MHz grade's RTL patch and make rules |
| l2/ | the two-lane derivative's RTL patch and make rules |
| tools/ | everything that names a tool |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| scripts/ | CI driver and the project's own checks |
| runs/ | table of runs and a record of each |
