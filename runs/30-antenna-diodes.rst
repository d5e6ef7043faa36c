Antenna diodes at the blocks' edges and release 1.5
===================================================

The streams of release 1.4 break the kit's antenna rule on nets that cross a
block's edge: on the two-lane derivative the gate input6812/A on the input
load_in_data[40], and in the 140 MHz pair the gates behind u_engine0's
result_in_data[15], [10] and [9], chain nets from u_engine1's result_out pins
(_0016_, _0011_, _0010_). Release 1.5 puts antenna diodes at both ends of
every such net and lays the three products and their pairs out again; the
RTL, the constraints, the floorplans and the pins are unchanged. All layout
runs used 8 threads, which the build pins. Figures are sign-off's where a
line says so, and the flow's own timer at the slow corner otherwise.

Cause
-----

The router's antenna check reads the antenna values of the LEF views. The
memories' views model their pins in part, and the abstract that a chip top
or the pair reads of this macro carries none, so the wire and gates behind a
pin are unseen, and check_antennas passed every layout. A diode, or a
driver's source or drain, protects a wire only from the metal that joins it
to the wire. In the derivative's 1.4 stream (rebuilt from v1.4),
load_in_data[40] runs from the west pin over 1,139 um of Metal5, 178 um of
Metal4 and 96 um of Metal3 to input6812, a dlygate4sd3_1 hold buffer at
x = 1,232 um, with no diode, and joins the gate's own wires only through a
TopMetal1 jumper. In the pair, engine 1's output buffer reaches its
result_out pin through the engine's own wire, which climbs above Metal4, so
at Metal4 the chain net's wire inside both engines hangs on engine 0's input
gate alone.

Neither antenna deck of the project saw the derivative's net. The kit's deck,
made stricter so that a diode or driver counts only from the metal that
joins it (make antenna-strict), found 0 markers on that stream: it measures
each metal on the net as it stands when that metal is made and sums those
ratios, so the Metal5 wire, joined to the gate only once TopMetal1 is made,
never counts. scripts/antenna_cumulative.drc sums the area of every metal up
to each one on the net as it then stands, and holds it to the technology
LEF's limit (ANTENNACUMAREARATIO 200, and the PWL of ANTENNACUMDIFFAREARATIO
for the diffusion the net then reaches). It judges the nets that reach no
diffusion anywhere in the stream, which enter across its edge, and lists
apart those whose driver joins above a metal, which the kit's deck judges
metal by metal. On the 1.4 derivative's stream it fails 528 gates (30 at
Metal4, 106 at Metal5, 196 each at TopMetal1 and TopMetal2), among them
input6812's at TopMetal1 with a ratio of 2,732.7. make antenna-strict runs
both decks side by side and sees them fail two test streams first: 1 mm of
Metal2 on an inverter's input (12 markers in each deck), and the same wire
joined to the gate through a Metal3 bridge, which the kit's deck passes and
the cumulative deck fails (10 markers). make pair-antenna-strict runs both
on the pair's stream, with the engines' and memories' streams inside.

Mend
----

A diode (sg13g2_antennanp) goes beside each end of every net that crosses a
block's edge, before the first global route (flow/antenna_diodes.tcl, the
global route stage's hook):

.. code-block:: text

   antenna diodes (sg13g2_antennanp) inserted before global routing: 1827
     port_pins            201
     port_sinks           198
     memory_inputs        980
     memory_sinks         448
     tied_memory_inputs   994

that is, beside every input pin and each gate that an input drives, beside
every memory input that logic drives and each gate behind a memory output;
memory inputs that a tie cell drives are left out, since the tie's own
diffusion joins them on Metal1. The counts are the same on the three
products. The pair's layout (flow/pair/layout.tcl) puts one beside each
engine input that logic drives, just outside the engine, beside each gate
that an engine output drives, and beside each of its own input pins and the
gate behind it: 1,038 diodes (272, 272, 278 and 216; 4 tied engine inputs
left out). The chain nets between the engines are protected by the engines'
own diodes beside those pins.

Layout runs
-----------

Run 1 legalized the diodes with the rows as a whole. The legalizer also moved
tie cells and kept input buffers towards their ports (6 moves on the 160 MHz
grade), and the grade's ECO stage ended with a memory clock gate's enable
2.57 ns short of setup behind a nor4_1 that drove 0.25 pF. From run 2 every
other cell is locked while the diodes are legalized (28.3 um of
displacement at most), and the grade's routed database read +0.085 ns at the
start of the ECO stage.

Run 2 stopped in the 160 MHz grade's ECO stage: the setup pass's repair
changed no cell but removed the wires of the 512 nets that it had tried, and
the extraction then found them open. The setup passes now route every net
that a repair left without wires.

Run 3 passed the flow on all three products, and sign-off then failed the
140 MHz macro's routing and DRC checks on one TopMetal1 notch of net14992
(TM1.b, 1.64 um, at 1,005.80, 1,241.52 um), two pieces of one net that the
ECO stage's routing had left too close; the router checks no spacing within
a net. The ECO stage now runs the detailed router's rule checker (in
OpenROAD, flow/route_check.tcl) on a DEF of the stage before the timing
repair and again after it, and routes the signal nets it flags again; after
the second round the router's routed repair runs once more. Clock nets stay
as routed. A first version with the rounds at the end of the stage moved
the wires of nets around the rerouted ones, and two nets that no round named
read 333.2 and 321.3 fF at the slow corner (limit 300 fF), so the rounds now
come before and around the repair.

Run 4 is the release layout. Its ECO stage reports:

.. code-block:: text

   140 MHz:  route check before_repair: 16 violations by the router's checker, on 14 signal nets and 0 clock nets ()
             route check after_repair: 7 violations by the router's checker, on 6 signal nets and 0 clock nets ()
             route check end: 6 violations by the router's checker, on 5 signal nets and 0 clock nets ()
             after the stage: setup 0.282 ns, hold 0.166 ns, 57 pins over the flow slew limit
   160 MHz:  route check before_repair: 9 violations by the router's checker, on 6 signal nets and 1 clock nets (clk)
             route check end: 4 violations by the router's checker, on 2 signal nets and 1 clock nets (clk)
             after the stage: setup -0.003 ns, hold 0.076 ns, 41 pins over the flow slew limit
   two-lane: route check before_repair: 19 violations by the router's checker, on 15 signal nets and 1 clock nets (clock_trunk_net_1)
             route check end: 9 violations by the router's checker, on 6 signal nets and 1 clock nets (clock_trunk_net_1)
             after the stage: setup 0.069 ns, hold 0.162 ns, 87 pins over the flow slew limit

What the checker still flags are Min Width and Min Area slivers and Metal5
spacing slivers of 0.01 um that sign-off's routing and DRC checks passed on
earlier layouts too; sign-off judges the release layouts below.

The outline and every pin of each product equal release 1.4's
(scripts/compare_pins.py on the final DEFs: the 140 MHz macro and the
derivative against their 1.4 layouts rebuilt from v1.4, the 160 MHz grade
against the 140 MHz macro).

Sign-off in the development tree
--------------------------------

``SIGNOFF_RECORD=1 make signoff`` on run 4 (df6bcc4, development tree)
passed the three macros: SIGNOFF PASS, with setup +0.322, +0.007 and
+0.078 ns and hold +0.132, +0.028 and +0.151 ns at sign-off (140 MHz, 160 MHz,
two-lane). Both antenna decks found 0 markers on the three macros' streams and
the three pairs':

.. code-block:: text

   strict antenna deck on final.gds (arborg_qpe): 31 rules, 0 markers
   cumulative antenna deck (limit 0:200,0.159:200,0.16:3200,100:2e+06) on final.gds (arborg_qpe): 7 rules, 0 markers
     listed apart, not judged here: joined_above_Metal3 20 (up to 348.0), joined_above_Metal4 230 (up to 658.0), joined_above_Metal5 117 (up to 645.2)
   strict antenna deck on final.gds (arborg_pair): 31 rules, 0 markers
   cumulative antenna deck (limit 0:200,0.159:200,0.16:3200,100:2e+06) on final.gds (arborg_pair): 7 rules, 0 markers

The same decks on the 1.4 streams, rebuilt from v1.4 at the same thread
count, fail the faults that the diodes mend. The derivative's stream: the
cumulative deck 528 markers (input6812's gate among them, 2,732.7 at
TopMetal1), the strict deck 0. The 140 MHz pair's stream: the strict deck 24
markers, the three chain nets' gates at Metal4 and above (ratios 853.2,
481.2 and 237.6), the cumulative deck 0, since those nets reach engine 1's
driver once every metal is made:

.. code-block:: text

   Ant.b_Metal4 gate at (1279.55, 760.80) in arborg_pair: ratio 853.2
   Ant.b_Metal4 gate at (1268.99, 753.24) in arborg_pair: ratio 481.2
   Ant.b_Metal4 gate at (1269.95, 783.48) in arborg_pair: ratio 237.6

The pairs failed on items outside their rows. arborg_pair's output_setup at
scan_out in func now misses as well (4 of 216 endpoints, -0.195 ns at
scan_out[12]), for the reason that the other two pairs' 'tool:' rows give;
it has a row of its own now. arborg_pair_160's min_period at u_engine0/clk
misses by 1.6 ps: the grade's slow view, written by the flow from its own
extraction, gives clk a minimum period of 6.2516 ns, where the flow's timer
reads the grade's worst path (memory u_sram_factor2's read into its
read_data register, behind two buffers) 0.003 ns short and sign-off's
extraction +0.007 ns. That row is a miss, not a 'tool:' row; the grade's
layout needs more margin on that path, which no repair in the ECO stage
found. The figures of the 'tool:' rows are those of these runs, and
runs/signoff.csv holds the main figures of all six.

The cumulative deck lists apart, on every stream, some 300 to 370 gates whose
driver joins the net only above a metal; its sum counts metal that was
already covered when the higher metal joined it, and the kit's deck judges
those nets metal by metal. In the mutant draws of this run the 140 MHz macro
and the derivative each let one more mutant survive than in release 1.4's
run: bit 1 of CONSTANT_ONE inverted in qpe_operand_net.sv (a select
compare), caught on the 160 MHz grade.

Release run of 1.5
------------------

``make signoff`` on a clean clone of c72c665 (build/ an empty cache folder,
empty HOME), the three products side by side, ran 61 steps in 107 min 19 s
and passed 60; the one failed step is the 160 MHz package's exit criteria, 5 of 6,
on arborg_pair_160's listed miss. The final DEFs are byte for byte those of
run 4 (sha256 c3417c6d..., 9e6e9a55... and 01a79aa1... for the 140 MHz,
160 MHz and two-lane layouts).

.. code-block:: text

   SIGNOFF PASS arborg_qpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arborg_qpe_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arborg_qpe_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN arborg_pair (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   SIGNOFF OPEN arborg_pair_160 (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   SIGNOFF OPEN arborg_pair_l2 (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   strict antenna deck on final.gds (arborg_qpe): 31 rules, 0 markers
   cumulative antenna deck (limit 0:200,0.159:200,0.16:3200,100:2e+06) on final.gds (arborg_qpe): 7 rules, 0 markers
   160-exit criteria: 5 of 6 met
   60 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 140 MHz
     - 160 MHz
     - two-lane
   * - Setup, hold
     - +0.322, +0.132 ns
     - +0.007, +0.028 ns
     - +0.078, +0.151 ns
   * - Cells after layout, without fill (flow)
     - 46,061
     - 44,977
     - 65,640
   * - Insertion, skew, aclk minus clk (make clock-report)
     - 2.241, 0.262, -0.031 ns
     - 2.351, 0.297, +0.046 ns
     - 2.223, 0.358, +0.024 ns
   * - Idle standard-cell power (make power-ratio)
     - 13.01%
     - 12.87%
     - 9.54%
   * - IR drop VDD, VSS
     - 0.081%, 0.079%
     - 0.072%, 0.108%
     - 0.091%, 0.080%
   * - Pair flat timing, setup and hold
     - +0.320, +0.132 ns
     - +0.007, +0.028 ns
     - +0.077, +0.137 ns
   * - Antenna markers, both decks, macro and pair
     - 0
     - 0
     - 0
   * - Mixed-grade chains (make mixed-chain-timing)
     - setup +2.595, hold +0.780 ns (140 MHz west)
     - setup +1.496, hold +0.841 ns (160 MHz west)
     -
   * - Mutants, data and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 28 of 30 (2 and 19 survive), 16 of 20

Not run or not checked: the stricter kit deck and the cumulative deck were
not run on the 1.4 streams of the 160 MHz grade and of the two-lane and
160 MHz pairs; the edge report was run on the 140 MHz macro's development
build alone (same final DEF), whose distances equal the integration notes';
the diodes' own effect on each net's route was not measured apart from the
layouts as a whole.
