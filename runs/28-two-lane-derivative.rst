Two-lane derivative (release 1.3)
=================================

Release 1.3 adds a derivative of the engine with two FMA lanes at 140 MHz:
release 1.1's function with LANES = 2 (l2/rtl_lanes.patch on the patched copy
of release 1.1), the 140 MHz constraints unchanged, an outline of its own and
spare cells. It is built with ``GRADE=l2`` (build/arborg_qpe_l2) from
flow/config_l2.mk, which includes the 140 MHz configuration and adds what this
record gives the reasons for. Every layout figure is from the flow's own timer
at the slow corner with the 5% derate and 0.21 ns setup uncertainty, the slow
corner's wires at 12% more capacitance than the nominal extraction, unless a
line says sign-off. All runs used 8 layout threads, which the build pins.

Function and first synthesis
----------------------------

The locked testbench runs unchanged on the derivative's RTL and reads two lanes
from CONFIG. Its workload iteration takes 22,525 cycles (34,538 with one
lane), so the goals read a margin of 1,475 cycles against 12,000 + 24,000 / 2
and 6.22 iterations per 1 ms against at least 5.0. The core testbench passes
at LANES = 2 as well (tests/unit/core/run.sh verilator 2, 16 runs), and CI runs
it beside the one-lane run.

The first synthesis gave 51,111 cells, 7,550 of them registers, with the
clock met by 0.13 ns on synthesis's own estimate (release 1.1: 33,689
cells). By unit (make synth GRADE=l2, cells_by_unit.txt):

.. code-block:: text

   u_core/u_lane*                 15744   29.8%
   u_core/u_operand_net           15777   29.9%
   u_core/u_sequencer              6823   12.9%
   u_core/u_clip                   5383   10.2%
   u_core/u_address_gen            4051    7.7%
   u_core/u_divsqrt                1665    3.2%

The second lane doubles the lanes' share, and the operand network grows with
it, since each lane has its own register file and operand registers.

Coverage and mutants at two lanes (signoff run --only
lock,design,bench,coverage,mutants): lines 99.49% (2,347 of 2,359), branches
98.83% (932 of 943), data mutants 29 of 30 and control 16 of 20. The 11
uncovered branches are release 1.1's list less one, which two lanes now
reach. Of the three coverage exclusions written for one lane, the two on the
operand network hold at any lane count; the third, on the sequencer's
last-row step, argued that group 0 never occurs with LANES = 1, and with two
lanes the step starts at group 0 for every even column, so it is left out of
the derivative's configuration. The surviving mutants were read against the
RTL and by hand-made copies in the core testbench: data 19 (the divider's
write-back half flag for memory 2, which the divider never writes), control
95 (the broadcast count on port 0, held back by port 1's check) and control
97 (lane 1's leading-zero count for a zero magnitude, which is then forced to
zero) change no output; the same faults on memory 6, on both ports or on a
non-zero magnitude fail the core testbench. This is an argument with
simulations, not a proof: the prover did not decide these mutants.

Outline
-------

The first floorplan sized the core with flow/outline.tcl: 896,629 um2 of cells
after scan replacement and 652,264 um2 of memories at 53% utilization and an
aspect of 1.5 give 1,395.84 x 2,094.12 um (52.99%). That outline is frozen in
flow/outline_l2.tcl. The memories keep the macro's two groups at the east
edge with 80 um channels and 2.88 um edge gaps, which leaves a band from
519.22 to 1,376.12 um (857 um against the macro's 668 um) and a west strip
608.48 um wide. The floorplan check passes with the derivative's figures
(make check-floorplan GRADE=l2).

Run 1: the 140 MHz flow in the new outline
-------------------------------------------

The 140 MHz flow with the core reset built as a tree: +0.063 ns at placement,
+0.035 ns after the ECO stage. The clock tree broke the insertion cap:

.. code-block:: text

   clk    7342 sinks (7 memories)  earliest 2.399  mean 2.539  latest 2.894  skew 0.495 ns
   FAIL insertion delay 2.894 ns over the cap

Sign-off's timing read -0.035 ns from u_sequencer.solve_armijo[10] to
u_divsqrt.operand_a[12]: the register, a size-1 flop, drove 150 fF at 0.78 ns
slew, and the capture branch through the divider's gate arrived 0.47 ns before
the launch branch. The root stood at the band's west end, as on the macro, and
the farthest channel end lay about 2.3 mm of wire beyond it.

Run 2: the root above the clk pin
---------------------------------

Every memory channel opens at the east side of the west strip, and clk enters
below it. CLOCK_ROOT_INSET = 560 puts the root at the band's height straight
above the pin, so that the branches west over the strip and east along the
channels are both 1.7 to 1.8 mm and the trunk runs north alone. The routed
repairs aim 0.2 ns over the period and the ECO stage adds the 160 MHz grade's
setup pass on the slow corner's wires (flow/route_l2.mk, flow/eco_l2.mk),
since run 1's ECO stage had read +0.035 ns where sign-off read -0.035 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
     - aclk - clk
     - Setup after ECO
     - Hold after ECO
   * - 1
     - 2.894 ns
     - 0.495 ns
     - +0.041 ns
     - +0.035 ns
     - +0.081 ns
   * - 2
     - 2.372 ns
     - 0.371 ns
     - +0.004 ns
     - +0.357 ns
     - +0.096 ns

Run 3: spare cells
------------------

flow/spare_cells.tcl runs before the legalizer (PRE_DETAIL_PLACE_TCL) and
puts a cluster in each of 7 x 10 tiles, 70 in all: 630 gates and flops and
210 ties. The legalizer moved them 67 um at most. The first sign-off of this
layout stopped its rtl, structure, equiv and crossings checks: each tie cell
and its net had the same name, which a Verilog netlist cannot hold. The ties
are now named spare_cCC_rRR_tielo_N. With that, sign-off passed every check
but its record: setup +0.171 ns, hold +0.051 ns, 2.422 ns insertion and
0.457 ns skew. The thinnest hold path was a scan path between two memory
wrappers, u_sram_stage1.write_data_q[18] to u_sram_primal.write_data_q[20]
(SCD), which the flow's report had read at +0.12 ns: sign-off placed the
capturing wrapper's clock 0.07 ns later.

The placement check's search for unclocked registers and the floorplan
check's count of plain flops now set aside registers whose clock is tied
(the spare flops); sign-off needed no entry for them.

An attempt at lane regions
--------------------------

Regions for the lanes' registers in the east half of the band, lane 0 under
factor0 and lane 1 over factor2, were tried at placement. Scan replacement
recreates the flops after the floorplan, so only their tie cells joined the
groups, and the placer kept every other cell out of the regions: the east
half of the band stayed empty, the band held 27.9% and the west strip 58.8%
of their area, and the worst placed path read +0.355 ns. The regions were
dropped, but the run showed that closing the units up helped.

Run 4: placement density
------------------------

The derivative's core is sized for two lanes at 53% with the memories, so the
band and strip hold more free area than the macro's, and at the macro's
PLACE_DENSITY of 0.55 the placer spread the lanes and the operand network over
the whole band. At placement:

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - Worst placed path
     - Band density
     - West strip density
   * - 0.55
     - +0.050 ns
     - 47.7%
     - 36.5%
   * - 0.65
     - +0.463 ns
     - 55.0%
     - 28.2%
   * - 0.75
     - +0.191 ns
     - 61.8%
     - 17.3%

At 0.65 the operand network takes the middle of the band, the lanes lie
between it and the south group (lane 1 facing factor2's pin edge), the divider
sits at the band's east end and the sequencer, address generator and register
file fill the strip north of the band (doc/figures/arborg_qpe_l2_units.png,
registers coloured by unit, with the global router's gcells over capacity in
light blue). The worst placed paths are then lane 0's s5_valid to the
divider's operand_a (+0.46 ns). Global routing ended with 5,201 tracks of
overflow, 2,967 of them on TopMetal1 over the memories, 0.2% of the die over
100% and the tightest gcell at 105%; detailed routing left no violation. The
routed hold margin rose to 0.15 ns, for the 0.07 ns that sign-off had read
below the flow's report in run 3.

Run 5: early registers delayed (undone)
---------------------------------------

Run 4's ECO stage left the skew at 0.42 ns over its last two rounds, with the
leaves of the late sinks already resized. Registers that lead the clk mean by
over 0.1 ns were then given a delay cell, not only those over 0.15 ns
(ECO_EARLY_LEAD), which raised the earliest sink from 1.846 to 1.879 ns and
met the target:

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
     - aclk - clk
     - Setup (flow's final report)
     - Hold (flow's final report)
   * - 3
     - 2.422 ns
     - 0.457 ns
     - +0.013 ns
     - +0.175 ns
     - +0.115 ns
   * - 4
     - 2.269 ns
     - 0.423 ns
     - -0.044 ns
     - +0.366 ns
     - +0.090 ns
   * - 5
     - 2.269 ns
     - 0.390 ns
     - -0.045 ns
     - +0.366 ns
     - +0.089 ns

Sign-off of run 5 passed every check but electrical, which read 323.6 fF on
u_sram_stage1.read_data[50] against the 300 fF limit. That register stands
in stage1's channel and drives a repair buffer in the band, 430 um north, so
its net detours round the south memories; the ECO stage's reroute after the
delay cells lengthened it. The change was undone, and the derivative is run
4's layout (its final DEF rebuilt byte for byte). The skew target of 0.4 ns
stays missed by 23 ps, within the 0.6 ns cap, after three attempts: the root
above the clk pin, the placement density, and the early registers delayed.
The flow's final report reads its thinnest hold at the load chain's output
ports, whose budget counts from the mean clock arrival.

Memory paths
------------

make memory-paths GRADE=l2 times the memories' read paths (from A_DOUT) and
write paths (into every data, address and control pin) on sign-off's
extraction at the slow and fast corners, beside the design's worst. On run 4's
layout, signed off:

.. code-block:: text

   slow read setup     0.927 ns  u_core.u_sram_factor2.u_macro/A_DOUT[0] to u_core.u_sram_factor2.read_data[0]$_DFF_P_/D
   slow design setup   0.388 ns  u_core.u_address_gen.current[88]$_DFFE_PP_/Q to u_core.g_memory_gate[1].u_gate.u_cell/GATE
   fast write hold     0.152 ns  u_core.u_sram_factor1.write_data_q[39]$_DFF_P_/Q to u_core.u_sram_factor1.u_macro/A_DIN[39]
   fast design hold    0.145 ns  u_core.u_sequencer.solve_floor[20]$_DFFE_PP0P_/Q to u_core.u_sram_factor1.read_data[9]$_DFF_P_/SCD

So neither the memory read setup nor the write hold is the design's thinnest
margin, but the write hold lies only 7 ps above it. On the 160 MHz grade the
two were its thinnest (+0.120 and +0.006 ns).

Release run of 1.3
------------------

``make signoff`` on a clean checkout of 5778e85 (build/ a link to an empty
cache folder, an empty HOME, the locked limits and testbench beside the
checkout) passed 58 of 58 steps in 66 min 40 s, the three products side by
side with five sign-off cores each, then the chain timing of the two grades
of one outline abutted. Commit 5778e85 is release 1.3, tagged v1.3.

.. code-block:: text

   SIGNOFF PASS arborg_qpe_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN arborg_pair_l2 (not signed off): 28 passed; open: parasitics, slack
   SIGNOFF PASS arborg_qpe_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arborg_qpe-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  pair chains by models  setup +1.755 ns, hold +0.875 ns over func, shift at slow, typ, fast
   PASS  pair flat timing       setup +0.388 ns, hold +0.145 ns, whole pair
   PASS  idle power ratio       10.56% (4.716 against 44.646 mW, clk 7.142 ns), limit 15%
   exit criteria: 6 of 6 met
   58 passed, 0 failed

The derivative's figures equal those of run 4 in the development tree: setup
+0.390 ns and hold +0.145 ns at sign-off, 58.90 mW on the workload, IR drop
0.088% VDD and 0.078% VSS, insertion 2.269 ns, skew 0.423 ns, aclk 0.044 ns
before clk, 51,104 cells after synthesis and 63,502 after layout without
fill, Liberty within 41.3 ps of the macro's STA, and its final DEF is byte for
byte the development one. The 1.0 final DEF (fe84dee7...) and the 160 MHz
grade's (e058b743...) equal their releases'. Sign-off's lock check passed on
every configuration. The pair's two 'tool:' rows were run again for the
derivative and fail for the reasons that signoff/pending gives: the 120
chain nets without wire, and hold at the pair's inputs short by the engines'
1.98 ns mean clock arrival (-1.49 ns at slow). The mutant survivors were data
19 and control 94, 95, 97 and 106.

Not checked: the derivative's routed netlist against its RTL by the
equivalence tool (it ends inconclusive), and the north and south edges
abutted.
