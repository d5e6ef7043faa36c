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
with release 1.1's ECO nets in arborg_qpe_eco_nets.png (make eco-picture)
and the 160 MHz grade in arborg_qpe_160.png (make readme-picture GRADE=160).*

![Routed arborg_qpe_l2](doc/figures/arborg_qpe_l2.png)

*The two-lane derivative as routed (1,395.84 x 2,094.12 um), drawn by make
readme-picture GRADE=l2. Its placement, with registers coloured by unit and
the global router's gcells over capacity, is in arborg_qpe_l2_units.png.*

**Release 1.3** is commit 5778e85, tagged v1.3. It adds the two-lane
derivative of the engine (arborg_qpe_l2) beside the two products of release
1.2, which it keeps as they are. The derivative is release 1.1's function
with LANES = 2 at 140 MHz against the 140 MHz constraints, in an outline of
its own (1,395.84 x 2,094.12 um, sized from its first synthesis at 53% and an
aspect of 1.5) with 630 spare gates and flops for metal-only changes. A
full-size iteration with one trial takes 22,525 cycles, 6.22 iterations in a
1 kHz control period. Its `make signoff` on a clean checkout of that commit
passed 58 of 58 steps in 66 min 40 s (the three products side by side, then
the two grades' chain timing abutted), with SIGNOFF PASS for arborg_qpe_l2,
arborg_qpe_160 and arborg_qpe-eco, SIGNOFF OPEN for arborg_pair_l2,
arborg_pair_160 and arborg_pair-eco on their two 'tool:' rows alone, and 6 of
6 exit criteria from each package (run record Two-lane derivative, section
Release run of 1.3). Sign-off's lock check passed in that run, with the locked
limits and testbench beside the checkout.

What changed since 1.2: the derivative's build (make GRADE=l2) from a patched
copy of release 1.1's RTL whose only change is LANES = 2, its flow settings
(flow/config_l2.mk: the outline, the clock root above the clk pin, the reset
tree, spare cells, placement density 0.65, the routed margins), its sign-off
configurations, hand-off package with the spare-cell list, checks and the
memory path report, the spare-cell listing (make spare-cells), and `make
signoff`, which now builds the three products side by side. The placement
and floorplan checks accept a spare flop's tied clock, and the hand-off SDC
check finds the sign-off helper by its command names alone. Nothing that
builds releases 1.0 to 1.2 changed in what it makes: the 1.0 and 160 MHz
final DEFs still equal their releases'.

**Release 1.2** is commit d409c36, tagged v1.2, and `make signoff
RELEASE=1.2` rebuilds and signs off its two products from this commit. It adds the 160 MHz grade of
the engine (arborg_qpe_160) beside the 140 MHz macro of release 1.1, which it
keeps as it is. The grade has release 1.1's function, outline, pins, pin
order and offsets, so that the chip can place either grade in the same site;
it is laid out afresh from its own synthesis against clk at 6.25 ns and aclk
at 12.5 ns, and fits 4.63 full iterations into a 1 kHz control period, against
4.05 at 140 MHz. Its `make signoff` on a clean checkout of that commit passed
39 of 39 steps in 44 min 10 s (both products side by side, then their
chain timing abutted), with SIGNOFF PASS for arborg_qpe_160 and
arborg_qpe-eco, SIGNOFF OPEN for arborg_pair_160 and arborg_pair-eco on their
two 'tool:' rows alone, and 6 of 6 exit criteria from each package (run record The 160 MHz grade, section
Release run of 1.2).

What changed since 1.1: the grade's build (make GRADE=160) with its
constraints written from the 140 MHz ones with the periods as the only
difference, one RTL patch (grade/rtl_write_through.patch, which restructures
the register files' write-through within its cycle, proved equal to release
1.1's RTL), its flow settings (flow/config_160.mk: the 140 MHz outline, the
core reset built as a balanced tree, the routed repairs' margins and a setup
pass on the slow corner's wires), its sign-off configurations, hand-off
package and checks, and `make signoff`, which now builds both products side
by side. Nothing that builds release 1.0 or 1.1 changed in what it makes:
the 1.0 final DEF still equals release 1.0's.

**Release 1.1** is commit 48d2d97, tagged v1.1, and `make signoff RELEASE=1.1`
rebuilds and signs off it alone from this commit. Its `make signoff` on a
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
cell, wire or clock net moved. `make signoff RELEASE=1.1` rebuilds the 1.0 database,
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

Figures come from the release run of 1.3 on a clean checkout of commit
5778e85 (run record Two-lane derivative, section Release run of 1.3),
one table for each product, unless a row says otherwise. The 160 MHz and
140 MHz figures are those of the layouts of releases 1.2 and 1.1, which
release 1.3 rebuilds unchanged. The run records are in runs/.

### Two-lane derivative (arborg_qpe_l2, release 1.3)

| Target | Specification | Measured | State |
|---|---|---|---|
| Lanes | 2 (CONFIG[1:0]) | 2, read by the locked testbench | met (sign-off's goals) |
| Full-size iteration, one trial | at most 12,000 + 24,000 / 2 = 24,000 cycles; at least 5.0 iterations per 1 ms at 140 MHz | 22,525 cycles (margin 1,475), 6.22 iterations per ms | met (sign-off's goals) |
| Function | release 1.1's with LANES = 2, bit for bit against the model | locked testbench passes unchanged; coverage 99.49% of lines and 98.83% of branches; mutants 29 of 30 and 16 of 20; placed netlist, spare cells in, proved against the derivative's RTL (make equivalence GRADE=l2) | met |
| Size | planned 50,000 cells | 51,104 cells after synthesis (sign-off's size check), 63,502 after layout without fill, spares included; release 1.1: 33,689 and 42,452 | recorded |
| Outline | its own, 53% at the first floorplan, aspect 1.5 | 1,395.84 x 2,094.12 um (2.9231 mm2), 52.99% | met (make check-floorplan GRADE=l2) |
| Spare cells | about 1% of the cells, spread over the core | 630 gates and flops and 210 ties in 70 clusters of 7 kinds, 200 um apart, inputs tied, outputs open (make spare-cells GRADE=l2) | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative at 7.142 ns | +0.390 ns | met |
| Hold slack, every corner | not negative | +0.145 ns | met |
| Memory read and write paths | not the thinnest margins | read setup +0.927 ns against the design's +0.388 ns; write hold +0.152 ns against +0.145 ns (make memory-paths GRADE=l2) | met |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.269 ns | met |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.423 ns | cap met, target missed by 23 ps |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.044 ns earlier | met |
| Idle standard-cell power | at most 15% of full load | 10.56% (4.716 against 44.646 mW, make power-ratio GRADE=l2) | met |
| Static IR drop, macro share | 2% | 0.088% VDD, 0.078% VSS, fed at the chip's strap crossings | met |
| DRC and LVS | clean | clean at both levels, the abutted seam included (memories as the kit's black boxes) | met |
| Scan shift, 8 chains at 25 MHz | every chain | 8 chains of 943 or 944 flops shift through the final netlist | met (make scan-sim GRADE=l2) |
| Liberty port timing against the macro's STA | within 100 ps | worst 41.3 ps at slow, 37.6 typical, 30.1 fast | met (make check-views GRADE=l2) |
| Two abutted instances | chain timing met | chains by the Liberty views: setup +1.755 ns, hold +0.875 ns, 0 cells; flat pair timing: setup +0.388 ns, hold +0.145 ns | met |
| Sign-off | SIGNOFF PASS; pair OPEN on 'tool:' rows alone | arborg_qpe_l2: SIGNOFF PASS, 30 checks; arborg_pair_l2: SIGNOFF OPEN, 28 checks pass, 2 'tool:' rows | met for the macro, open for the pair (two 'tool:' rows) |

### 160 MHz grade (arborg_qpe_160, release 1.2, rebuilt in release 1.3)

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles; at least 4.5 iterations per 1 ms at 160 MHz | 34,538 cycles, 4.63 iterations per ms | met (sign-off's goals) |
| Function | release 1.1's, bit for bit | final netlist proved against release 1.1's RTL and the grade's own (make grade-function, make final-equivalence); locked testbench passes | met |
| Size | about 32,000 cells, corrected to 34,000 | 33,743 cells after synthesis (sign-off's size check), 42,760 after layout without fill; 140 MHz: 33,689 and 42,452 | recorded |
| Outline and pins | the 140 MHz macro's | 1,270.08 x 1,905.12 um (2.4197 mm2), pin section equal to release 1.0's | met (tests/grade/run.sh pins, sign-off goal die_area_um2) |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative at 6.25 ns | +0.120 ns (sign-off; the flow's final report +0.088 ns) | met |
| Hold slack, every corner | not negative | +0.006 ns | met |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns, absolute | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.402 ns | cap met, target missed by 2 ps |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.289 ns | met |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.007 ns earlier | met |
| Idle standard-cell power | at most 15% of full load | 13.09% (4.719 against 36.039 mW at 6.25 ns, make power-ratio GRADE=160) | met |
| Static IR drop, macro share | 2% | 0.076% VDD, 0.098% VSS, fed at the chip's strap crossings | met |
| DRC and LVS | clean | clean at both levels, the abutted seam included (memories as the kit's black boxes) | met |
| Scan shift, 8 chains at 25 MHz | every chain | 8 chains of 698 or 699 flops shift through the final netlist | met (make scan-sim GRADE=160) |
| Liberty port timing against the macro's STA | within 100 ps | worst 33.9 ps at slow, 31.8 typical, 26.4 fast | met (make check-views GRADE=160) |
| Two abutted instances | chain timing met | chains by the Liberty views: setup +1.729 ns, hold +0.686 ns, 0 cells; flat pair timing: setup +0.120 ns, hold +0.006 ns (make pair-chain-timing, make pair-timing GRADE=160); with one engine of each grade, at 140 MHz: setup +2.003 ns, hold +0.588 ns (make mixed-chain-timing) | met |
| Sign-off | SIGNOFF PASS; pair OPEN on 'tool:' rows alone | arborg_qpe_160: SIGNOFF PASS, 30 checks; arborg_pair_160: SIGNOFF OPEN, 28 checks pass, 2 'tool:' rows; the lock check passes (release run of 1.3) | met for the macro, open for the pair (two 'tool:' rows) |

### 140 MHz macro (arborg_qpe-eco, release 1.1, rebuilt in release 1.3)

Where a figure of release 1.0 differs, it follows in brackets from the release
run of 1.0 (run record Release).

| Target | Specification | Measured | State |
|---|---|---|---|
| Full-size iteration, one trial, LANES = 1 | at most 36,000 cycles | 34,538 cycles | met (testbench workload run) |
| Size | about 32,000 cells, corrected to 34,000 | 33,689 cells after synthesis of the patched RTL, 42,452 after layout (1.0: 33,682 and 42,446) | recorded (run records Sizing and Engine-ID ECO) |
| Outline | 1.5 aspect, 53% utilisation at the first floorplan, frozen at 1,270.08 x 1,905.12 um | 2.4197 mm2, 53.00% | met |
| Setup slack, slow corner, 5% OCV, 0.21 ns uncertainty | not negative at 7.142 ns | +0.614 ns | met |
| Hold slack, every corner | not negative | +0.048 ns | met |
| Slew, capacitance and fanout limits | Liberty's | no pin over | met |
| Chain and AXI4-Lite port budgets | 2.5 ns and 7.1 ns | met at sign-off (sdc and clocks pass) | met |
| Clock insertion delay | at most 2.7 ns, target 2.4 ns | 2.264 ns (make clock-report) | met |
| Clock skew over all sinks | at most 0.6 ns, target 0.4 ns | 0.334 ns (1.0: 0.335 ns) | met |
| Mean arrival of aclk against clk | within 0.15 ns | aclk 0.014 ns later (1.0: 0.013 ns) | met |
| Idle standard-cell power | at most 15% of full load | 12.90% (4.181 against 32.422 mW, make power-ratio; 1.0: 12.89%) | met |
| Static IR drop, macro share | 2% | 0.066% VDD, 0.076% VSS, fed at the chip's strap crossings | met |
| Static IR drop, pair share | 1% | 0.085% VDD, 0.082% VSS, fed over the pair's TopMetal2 pins (release run of 1.1) | met |
| DRC and LVS | clean | clean at both levels, the abutted seam included (memories as the kit's black boxes) | met |
| Liberty port timing against the macro's STA | within 100 ps | worst 14.7 ps at slow, 13.5 typical, 12.7 fast (1.0: 13.7, 12.4, 10.4) | met (make check-views) |
| Two abutted instances, no cells between | chain timing met | chains by the Liberty views: setup +2.429 ns, hold +0.692 ns, 0 cells (1.0: +2.431 ns setup); flat pair timing: setup +0.614 ns, hold +0.048 ns | met |
| ECO changes against release 1.0 | as few as the change needs | 6 cells added, 0 removed, moved or resized, 22 nets routed, clock tree, pins and outline unchanged | met (sign-off's frozen and goals checks) |
| Sign-off | SIGNOFF PASS at both levels | arborg_qpe-eco: SIGNOFF PASS, 31 checks; arborg_pair-eco: SIGNOFF OPEN, 28 checks pass, 2 'tool:' rows; the lock check passes (release run of 1.3) (1.0: arborg_qpe 29 checks, without the frozen check) | met for the macro, open for the pair (two 'tool:' rows) |

### Compare points that rest on random cycles

Sign-off's rtl check compares each signed-off final netlist with its RTL
point by point. Where it cannot decide a point, the point rests on 64 random
runs of 20,000 cycles, and the check says so; its folder's points.txt lists
them. In each one-lane layout they are registers of the lane's 24 x 24
product (s1_product, 44), the address generator's read_word_of (39) and
issue_tag (10), and the sequencer's instruction bundle and loop counters; in
the derivative they are the same kinds for both lanes (s1_product 88,
read_word_of 82, issue_tag 20, the lane-to-lane read_same and write_same 14).

| Layout | Points on random cycles | Run | What proves them |
|---|---|---|---|
| arborg_qpe_l2 (release 1.3) | 246 of 24,800 | release run of 1.3 | make equivalence GRADE=l2 proves the placed netlist, spare cells in, against the derivative's RTL, EQUIVALENT with registers free; the final netlist's own proof ends inconclusive (make final-equivalence GRADE=l2), so the routed repairs' changes rest on sign-off's equiv check against the synthesized netlist |
| arborg_qpe_160 (release 1.2) | 127 of 18,911 | release run of 1.2 | make final-equivalence proves the same final netlist against the grade's RTL, and make grade-function against release 1.1's, both EQUIVALENT with registers free: the points' effect at every port and memory pin, not each point as the check states it |
| arborg_qpe-eco (release 1.1) | 129 of 18,911 | release runs of 1.1 and 1.2 | make eco-equivalence proves the final netlist against the patched RTL by way of a copy with three pin swaps put back (the copy against the RTL with registers free): the same, through the copy |
| arborg_qpe (release 1.0) | 128 of 18,911 | signoff run --only rtl on the 1.0 database rebuilt from d409c36 (final DEF equal to release 1.0's) | no proof of the final netlist against the RTL: sign-off's equiv check proves it against the synthesized netlist point by point, and make equivalence proves the placed netlist against the RTL; an eqcheck run on the routed netlist ended undecided |

## What is closed and what is open

Closed:

- Release 1.3's two-lane derivative (run record Two-lane derivative): its
  sources with LANES = 2 from a patched copy, the locked testbench, coverage
  and mutants on its RTL, the core testbench at two lanes, an outline of its
  own from its first synthesis, the clock root above the clk pin, the reset
  tree and spare cells from the first layout, sign-off of the derivative and
  its pair, its hand-off package with the spare-cell list, the memory path
  report, and the specification's rules for metal-only changes
  (specification, Two-lane derivative).
- Release 1.2's 160 MHz grade (run record The 160 MHz grade): its
  constraints written from the 140 MHz ones (make grade-sdc), its sources
  with one RTL patch proved equal to release 1.1's function, its layout in the
  140 MHz outline and pins with the core reset built as a balanced tree,
  sign-off of the grade and its pair, its hand-off package, and the chain
  timing of the two grades abutted in one row (make mixed-chain-timing).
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
- The 160 MHz grade's mutant checks, on the grade's RTL in the release run of
  1.2, meet their bars with the same counts and survivors as release 1.1's
  (macro 30 of 30 and 16 of 20, survivors 94, 95, 104 and 111 of the control
  draw; pair 26 of 30 and 17 of 20). No mutant of either draw lies in the
  write-through that the grade's RTL patch changes; its test is the locked
  testbench, and its function is proved equal to release 1.1's
  (make grade-function).
- The equivalence tool proves release 1.1's routed netlist only by way of a copy in which three
  input pin swaps of the routed timing repair are put back (tools/README.rst);
  run directly on the routed netlist, of either release, it ends undecided.
- The 1.0 and 1.1 streams were not compared shape by shape; their
  abstracts, views, netlists and constraints were (integration notes).
- Comment findings in the flow scripts that build the 1.0 database
  (flow/eco.tcl, flow/eco.mk, flow/tapcell.tcl, flow/floorplan.tcl) are not
  applied, so that those scripts stay as the released database was built.
- In the 140 MHz layout of releases 1.0 and 1.1 the core reset's recovery
  paths from u_core_reset.stage2 run through a long chain of repair buffers,
  and their slack moves most between layouts; the 160 MHz grade builds that
  net as a balanced tree (worst recovery +1.09 ns at 6.25 ns).
- The 160 MHz grade's fast-corner hold margin is thin: +0.006 ns at sign-off.
  A hold pass in its ECO stage, tried once, left a memory input 0.049 ns
  short once routed, and was taken out (run record The 160 MHz grade).
- The 160 MHz grade's clock insertion delay, 2.402 ns, misses the 2.4 ns
  target by 2 ps, within the 2.7 ns cap.
- The pair's two 'tool:' rows hold at 160 MHz too: its slack check reads
  setup -1.077 ns (scan_out in func) and hold -1.907 ns at slow, short by the
  engines' mean clock arrival as at 140 MHz; the flat pair timing and the chain
  timing by the Liberty views pass at every corner.
- The north and south edges are not abutted in any checked layout. The
  integration notes give the distances a neighbour must respect there.
- The two-lane derivative's clock skew, 0.423 ns, misses the 0.4 ns target by
  23 ps, within the 0.6 ns cap, after three attempts (run record Two-lane
  derivative): the root above the clk pin, the placement density, and delay
  cells before every register that leads the mean by over 0.1 ns, which met
  the target (0.390 ns) but lengthened one detoured net past the 300 fF limit
  and was undone. Sign-off's clocks check, which judges the cap, passes.
- The derivative's final netlist is not proved against its RTL by the
  equivalence tool: run on the routed netlist (make final-equivalence
  GRADE=l2) it ends inconclusive, with no relation found between the
  registers, as on the 140 MHz macro's routed netlist. The placed netlist,
  spare cells in, is proved EQUIVALENT (make equivalence GRADE=l2), and
  sign-off's equiv and rtl checks pass on the final netlist.
- The derivative's mutant survivors in the release run, data 19 and control
  94, 95, 97 and 106, were read against the RTL: 19, 95 and 97 are argued, with hand-made copies
  in the core testbench, to change no output (run record Two-lane
  derivative); 94 and 106 survive at one lane too and were not examined again.
  Their proofs stayed undecided. In one development run of the same RTL,
  data mutant 2 (the operand network's CONSTANT_ONE select) also survived,
  while the release run and another development run caught it; why it was
  missed once was not found.
- The derivative's memory write hold (+0.152 ns) lies only 7 ps above its
  thinnest hold, a scan path into a memory wrapper's register.
- The derivative's units are placed by the timing-driven placer at a density
  of 0.65, with no region or fence: regions for the lanes' registers, tried
  once at placement, kept every other cell out of them (run record Two-lane
  derivative).

## Using the repository

The test command is

    make ci

which runs the model checks, the unit testbenches, the sign-off testbench
and mutant runs of both levels on the 1.0 RTL and on the patched RTL of
release 1.1, the flow through global placement of arborg_qpe with its
floorplan check, equivalence, the 160 MHz grade's constraint writer,
testbench, synthesis and placement with its floorplan, outline and pin checks,
its proof against release 1.1's RTL and its early sign-off, the two-lane
derivative's sources, testbench, coverage and mutants, the core testbench at
two lanes, its synthesis and placement with the floorplan check and the early
sign-off of both its levels, the tests of the spare-cell listing and of the
hand-off SDC check, the 1.0 layout to GDS and the ECO on it, with
the floorplan check, clock report, IR feed-point check and scan shift test on
the ECO's layout and sign-off's slack, electrical, clocks, parasitics and
frozen checks, and the early sign-off of both levels. `.ci/run` installs what
it needs and calls it.

`make signoff` rebuilds every product of release 1.3 to GDS, the three side
by side: the 140 MHz macro of release 1.1 (the 1.0 database, checked against
release 1.0's final DEF, then the ECO on it and its proof against the patched
RTL), the 160 MHz grade of release 1.2 (its synthesis, layout and the proofs
of its final netlist) and the two-lane derivative (its synthesis, layout, the
proof of its placed netlist, its spare-cell list and memory path report). For
each it runs the sign-off command of the macro and the pair, builds the
hand-off package and runs the project's own checks and the exit criteria, and
then times the two grades of one outline abutted in one row. Each product
alone: `make signoff GRADE=l2` for the two-lane derivative, `make signoff
GRADE=160` for the 160 MHz grade and `make signoff GRADE=140` for the 140 MHz
macro; `make signoff RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` rebuild
those releases from this commit, and `git checkout v1.0` (or v1.1, v1.2) and
`make signoff` rebuild a release from its tag. Every target below takes
GRADE=l2 or GRADE=160 to work on that product's layout, package and pair, or
RELEASE=1.0 for release 1.0's.
`SIGNOFF_RECORD=1 make signoff` also renews runs/signoff.csv after a change
that moves the main figures. Stage targets: `make synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `final`, `eco-sources`, `eco-layout`,
`eco-synth`, `grade-sources`, `grade-sdc`, `l2-sources`, `views`, `handoff`, `pair-synth` and
`pair-layout`; check targets: `check-floorplan`, `equivalence`, `final-equivalence`, `grade-function`,
`spare-cells`, `memory-paths`,
`mixed-chain-timing`, `eco-equivalence`, `clock-report`,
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
| grade/ | the 160 MHz grade's RTL patch and make rules |
| l2/ | the two-lane derivative's RTL patch and make rules |
| tools/ | everything that names a tool |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| scripts/ | CI driver and the project's own checks |
| runs/ | table of runs and a record of each |
