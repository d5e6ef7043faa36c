Diodes after the routed repair, read captures and release 1.6
=============================================================

Release 1.5 left two faults that sign-off did not fail. The 160 MHz grade's
slow Liberty view gave clk a minimum period of 6.25159 ns against its 6.25 ns
clock, so arborg_pair_160, which times the engine from that view, missed
min_period by 1.6 ps and the grade's package met 5 of its 6 exit criteria.
And the ECO stage's buffers had taken the antenna diodes placed before
global routing behind them, so aclk's pin and its first gate had none in any
product. Release 1.6 lays the three products out again with a changed ECO
stage; the RTL, the constraints, the floorplans, the pins and the stages up
to detailed routing are those of release 1.5, and the routed databases that
enter the ECO stage are byte for byte release 1.5's. All layout runs used 8
threads, which the build pins. Figures are the flow's own timer at the slow
corner unless a line names sign-off.

Checks that fail first
----------------------

make check-views now also holds each view's minimum_period arcs to the
product's clock periods from its functional constraints
(scripts/check_view_period.py). Run as make check-views runs it on the views
of the release 1.5 run, it fails the 160 MHz grade's slow view:

.. code-block:: text

   arborg_qpe_slow.lib: clock clk: minimum period 6.25159 ns against the period 6.25 ns (-0.00159 ns): FAIL
   view periods: FAIL (1 misses)

and passes the other views (the 140 MHz macro's and the derivative's slow
views give clk 6.48927 and 6.82203 ns against 7.142 ns). tests/views/run.sh,
in CI, sees it pass a view within the periods and fail one over, one without
an aclk arc and one in picoseconds.

make antenna-diodes (and make pair-antenna-diodes) reads a final DEF in
OpenROAD (scripts/check_antenna_diodes.tcl) and matches the ends of every
net that crosses the layout's edge or a block's to the diodes on that net:
each input pin and each gate on its net needs a diode of its own within
20 um, each memory or engine input that logic drives and each gate behind a
memory or engine output one within 80 um, since a memory's inputs and
outputs lie a few um apart along one edge and the legalizer spreads all
their diodes along it (in release 1.5 a gate's diode lay up to 19.4 um from
it, and a memory input's up to 79 um). Each target first runs the check with
the clk pin's diodes taken off the layout as read, and fails unless the
check then finds that pin. On the release 1.5 layouts the check fails all
three macros and passes the three pairs:

.. code-block:: text

   140 MHz:  328 ends without a diode of their own: 323 memory inputs, aclk's pin and its gate aclk_delay16741,
             hold15407 (load_in_data[3], nearest diode 303.36 um), hold15720 (s_axi_wdata[25], 199.92 um),
             hold15873 (s_axi_arvalid, its one diode within reach serving the pin)
   160 MHz:  632: 312 memory inputs, 318 gates behind memory outputs, aclk's pin and aclk_delay17611
   two-lane: 315: 312 memory inputs, aclk's pin and aclk_delay22686, hold20790 (s_axi_wdata[9], 84.36 um)

make antenna-chip-wires, run by hand, places the macro's final stream in a
top cell with a 1 mm chip wire, 0.2 um wide, ending on input pins from
outside (tests/antenna/chip_wires.py), and runs both antenna decks on it. On
release 1.5's 140 MHz stream, with wires on aclk, clk and load_in_data[3],
the cumulative deck finds 10 markers, all at aclk_delay16741's gate
(444.91, 4.92 and 6.55 um, ratio 946.9, from Metal3 up), and the stricter
kit deck none. On release 1.5's derivative, with a wire on each
of its 201 input pins, the stricter kit deck finds 24 markers: 12 at
aclk_delay22686's gate (569.71, 1.01 and 2.63 um, Ant.b_Metal2 and up, ratio
940.5) and 12 at input6909's, behind the north pin s_axi_arvalid
(387.89, 2091.49 and 2093.11 um, ratio 940.5); the cumulative deck 12, at
aclk_delay22686's gate.

Cause
-----

The diodes go in before the first global route. In release 1.5 the ECO stage
then put its aclk delay buffer on the aclk port's net (insert_buffer -net),
and the router's routed repair put hold buffers after input pins and
buffers at memory pins; each new buffer takes the net's far end behind it,
diodes included, and leaves the near end without one. On the 160 MHz grade
that repair put a buffer after 318 memory outputs.

The 160 MHz grade's worst paths are memory reads into their read_data
registers. At the slow corner the memory's data leaves it 5.45 ns after its
clock, one or two buffers follow, and the register's clock arrives about
0.2 ns earlier than the memory's, so no repair of logic mends them; the
ECO stage's setup pass changed no cell on them. In release 1.5 such a path
ended at -0.003 ns by the flow's extraction, from which the views are
written, after the diodes beside the gates behind memory outputs had added
their load; the memory's read delay rises about 3.6 ps per fF of load.

Mend
----

Read captures (flow/eco.tcl). After the clock trims, each register that
takes memory read data and ends under 0.1 ns of setup slack gets a later
clock: a buf_4 before its clock pin, one for each clock net that drives such
registers, where its own launches keep 0.5 ns of setup, its data 0.5 ns of
hold at the fast corner, and its clock, 0.17 ns later, still arrives by
2.38 ns, inside the specification's 2.4 ns insertion target. In the
release layout of the 160 MHz grade the buffers add 0.148 to 0.187 ns. On
release 1.5's layout of the grade, paths from the seven memories' read_data
registers had 1.907 ns or more of setup slack, and the data of
u_sram_factor2's read_data registers 1.813 ns of hold at the fast corner.
The 140 MHz macro and the derivative have no such path under 0.1 ns, and
the step leaves them as they were.

Diodes after each repair (flow/antenna_diode_mend.tcl). After the routed
repair, and again after the repair that follows the route check, every end
that the diodes first covered is matched to the diodes on its net within
reach, the closest pairs first, and each end left over gets a new diode
beside it, placed as the first ones were; the new diodes alone are
legalized, with every other cell locked, and their nets routed again.

The aclk delay cell (flow/eco.tcl). The ECO stage's clock trims put a delay
cell into the aclk root chain where aclk leads clk; it now goes behind the
chain's first cell, not on the port's net, so that the port's net keeps the
diodes placed before global routing and the wires that the detailed route
stage gave them.

Layout runs
-----------

The stages up to detailed routing did not change, and each run below is the
ECO stage on release 1.5's routed databases.

Run 1 put the read captures' buffer only where the delayed clock stayed
under the tree's latest sink and the path was under 0.05 ns: 59 registers on
the 160 MHz grade (38 left for the bound), and the stage ended at +0.009 ns.
The diodes added after the repair cost 0.021 ns on the read paths.

Run 2 raised the bound to 0.1 ns and let the clocks arrive up to 2.38 ns with
an estimate of 0.18 ns for the buffer: 92 registers, +0.013 ns.

Run 3 took 0.17 ns for the buffer, the delay that the runs before had
shown: 152 registers on 31 clock nets, insertion 2.375 ns, skew 0.322 ns,
+0.017 ns at the end of the stage. make antenna-diodes then failed four
gates behind memory outputs on the 160 MHz grade whose new diodes the
legalizer had put 20.4 to 23.8 um away; the check now reads a gate behind a
memory output, like a memory input, within 80 um. A diode within reach of
two ends then still counted for both, and the aclk pin and its delay
buffer, a few um apart, shared one.

Run 4 gave each end a diode of its own (a matching of ends to diodes in the
check, the closest pairs first in the stage). make antenna-diodes passed all
three layouts, and the development sign-off below passed. make
antenna-chip-wires on the derivative, with wires on aclk, clk and
load_in_data[3], then still failed aclk: 12 markers of the stricter kit deck
at aclk_delay22686's gate (ratio 941.1). The stage had routed the two new
diodes of the aclk pin and gate through Metal3, while the pin reached the
gate on Metal2 and Metal1, so at Metal2 the chip wire, the pin and the gate
stood without a diode; make antenna-diodes judges the diode's place, not
the metal that joins it.

Run 5 puts the aclk delay cell behind the chain's first cell, and is the
release layout. Its ECO stage reports:

.. code-block:: text

   140 MHz:  round 1: sg13g2_buf_2 added behind the aclk port's first cell, aclk 0.057 ns before the clk mean
             read captures: none under 0.100 ns that can take a later clock (0 left as they are)
             diodes after_repair: 326 added (port_pins 0, port_sinks 3, memory_inputs 323, memory_sinks 0)
             diodes after the repair again: 55 added (port_pins 0, port_sinks 0, memory_inputs 55, memory_sinks 0)
             after the stage: insertion 2.241 ns, skew 0.262 ns, aclk mean minus clk -0.031 ns
             after the stage: setup 0.282 ns, hold 0.166 ns, 57 pins over the flow slew limit
   160 MHz:  round 1: sg13g2_buf_2 added behind the aclk port's first cell, aclk 0.065 ns before the clk mean
             read captures: sg13g2_buf_4 before 152 registers that take memory read data, on 31 clock nets (95 left as they are)
             diodes after_repair: 622 added (port_pins 0, port_sinks 0, memory_inputs 304, memory_sinks 318): setup 0.017 ns
             diodes after the repair again: 57 added (port_pins 0, port_sinks 0, memory_inputs 52, memory_sinks 5)
             after the stage: insertion 2.376 ns, skew 0.322 ns, aclk mean minus clk +0.033 ns
             after the stage: setup 0.017 ns, hold 0.080 ns, 35 pins over the flow slew limit
   two-lane: round 2: sg13g2_buf_2 added behind the aclk port's first cell, aclk 0.080 ns before the clk mean
             read captures: none under 0.100 ns that can take a later clock (0 left as they are)
             diodes after_repair: 300 added (port_pins 0, port_sinks 1, memory_inputs 297, memory_sinks 2)
             diodes after the repair again: 48 added (port_pins 0, port_sinks 0, memory_inputs 48, memory_sinks 0)
             after the stage: insertion 2.222 ns, skew 0.358 ns, aclk mean minus clk +0.019 ns
             after the stage: setup 0.080 ns, hold 0.150 ns, 84 pins over the flow slew limit

On the 160 MHz grade the worst of the 95 registers left as they are,
u_sram_stage0's read_data[12] at +0.017 ns in run 4, is the grade's worst
path; its clock arrives at 2.209 ns, and the buffer would take it past
2.38 ns. The aclk net of each product again holds the pin, the chain's first
cell and the two diodes placed before global routing; on the derivative
``( PIN aclk ) ( aclk_delay16102 A ) ( antenna_port_1 A ) ( antenna_port_2 A )``.
make antenna-diodes passes all three final layouts (0 ends without a diode
of their own), the outline and every pin of each product equal release
1.5's (scripts/compare_pins.py on the final DEFs against the 1.5 release
run's), and the 160 MHz grade's equal the 140 MHz macro's.

make antenna-chip-wires on run 5's layouts, with a wire on every input pin:

.. code-block:: text

   140 MHz:  strict antenna deck 0 markers, cumulative antenna deck 0 markers
   160 MHz:  strict antenna deck 12 markers, all at input5049's gate behind s_axi_araddr[10] (257.81, 1902.48 and
             1904.11 um, Ant.b_Metal2 and up, ratio 940.5); cumulative antenna deck 0 markers
   two-lane: strict antenna deck 12 markers, all at input6909's gate behind s_axi_arvalid (387.89, 2091.49 and
             2093.11 um, ratio 940.5); cumulative antenna deck 0 markers

The aclk faults are gone. The two that remain sit on north-edge inputs whose
nets the ECO stage does not touch: their routes are byte for byte those of
release 1.5's final DEFs. The detailed route stage joined each pin to its
input buffer's gate on Metal2 and Metal1, and both diodes beside them
through Metal3, so a chip wire that ends on either pin on Metal2 meets a gate
with no diode until Metal3 is made. They are open (README, What is open).

Sign-off in the development tree
--------------------------------

``SIGNOFF_RECORD=1 make signoff`` on run 4 (8b134e2, development tree) ran 67
steps in 91 min 15 s and passed all of them. The three macros signed off
with setup +0.322, +0.035 and +0.078 ns and hold +0.132, +0.051 and
+0.151 ns (140 MHz, 160 MHz, two-lane); the three pairs are open on their
'tool:' rows alone, and each package meets 6 of 6 exit criteria. The views'
clock periods:

.. code-block:: text

   build/handoff/arborg_qpe/arborg_qpe_slow.lib: clock clk: minimum period 6.48926 ns against the period 7.142 ns (+0.65274 ns): PASS
   build/handoff/arborg_qpe_160/arborg_qpe_slow.lib: clock clk: minimum period 6.22294 ns against the period 6.25 ns (+0.02706 ns): PASS
   build/handoff/arborg_qpe_l2/arborg_qpe_slow.lib: clock clk: minimum period 6.82203 ns against the period 7.142 ns (+0.31997 ns): PASS

make antenna-diodes and make pair-antenna-diodes found 0 ends without a
diode of their own on the three macros and the three pairs, after each found
the clk pin with its diodes taken off; both antenna decks found 0 markers on
all six streams. The row that listed arborg_pair_160's min_period miss is
gone from signoff/pending, and the 'tool:' rows carry this run's figures;
runs/signoff.csv holds the main figures of all six configurations. Run 5
differs from run 4 in the aclk root chain and the nets that its routing
moved; the release run below signs it off, and sign-off's record check
holds its main figures within 2% of run 4's (of the period for a slack).

The derivative's thinnest hold by make memory-paths is a memory write path
in run 4, +0.148 ns from u_sram_dual's write_half_q[1] to A_BM[36] at the
fast corner (release 1.5: the write hold +0.162 ns against the design's
+0.149 ns).

Release run of 1.6
------------------

``make signoff`` on a clean clone of 0dee55f (build/ an empty cache folder,
empty HOME), the three products side by side, ran 67 steps in 106 min 12 s
and passed all of them. The final DEFs are byte for byte those of run 5, and
the routed databases that entered the ECO stage those of the release 1.5
run.

.. code-block:: text

   SIGNOFF PASS arborg_qpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arborg_qpe_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arborg_qpe_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN arborg_pair (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   SIGNOFF OPEN arborg_pair_160 (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   SIGNOFF OPEN arborg_pair_l2 (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   PASS  sign-off arborg_pair_160 SIGNOFF OPEN, 28 checks pass, open with 'tool:' rows: parasitics, slack, open otherwise: none
   build/handoff/arborg_qpe_160/arborg_qpe_slow.lib: clock clk: minimum period 6.22267 ns against the period 6.25 ns (+0.02733 ns): PASS
   exit criteria: 6 of 6 met   (each of the three packages)
   67 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 140 MHz
     - 160 MHz
     - two-lane
   * - Setup, hold
     - +0.322, +0.132 ns
     - +0.035, +0.053 ns
     - +0.085, +0.145 ns
   * - Slow view's clk minimum period (make check-views)
     - 6.489 ns
     - 6.223 ns
     - 6.822 ns
   * - Cells after layout, without fill (flow); antenna diodes among them
     - 46,608; 2,213
     - 45,692; 2,508
     - 66,025; 2,180
   * - Insertion, skew, aclk minus clk (make clock-report)
     - 2.241, 0.262, -0.031 ns
     - 2.376, 0.322, +0.033 ns
     - 2.222, 0.358, +0.019 ns
   * - Idle standard-cell power (make power-ratio)
     - 13.01%
     - 12.86%
     - 9.53%
   * - IR drop VDD, VSS
     - 0.081%, 0.079%
     - 0.0715%, 0.108%
     - 0.0905%, 0.079%
   * - Pair flat timing, setup and hold
     - +0.320, +0.132 ns
     - +0.035, +0.053 ns
     - +0.084, +0.138 ns
   * - Chains by the views, setup and hold
     - +1.596, +0.896 ns
     - +1.990, +0.700 ns
     - +1.513, +0.845 ns
   * - Antenna markers, both decks, macro and pair; ends without a diode of their own
     - 0; 0
     - 0; 0
     - 0; 0
   * - Mixed-grade chains (make mixed-chain-timing)
     - setup +2.597, hold +0.786 ns (140 MHz west)
     - setup +1.496, hold +0.838 ns (160 MHz west)
     -
   * - Mutants, data and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 28 of 30 (2 and 19 survive), 16 of 20

The derivative's thinnest hold by make memory-paths is a memory write path,
+0.142 ns into u_sram_stage1's A_DIN[48] at the fast corner, where the
design's thinnest hold lies. The pictures in doc/figures are drawn from this
run's layouts.

Not run or not checked: make antenna-chip-wires is not part of make
signoff, and was run on run 5's layouts (equal to this run's) and on release
1.5's 140 MHz macro and derivative, not on release 1.5's 160 MHz grade; no
check judges the metal that joins a diode to its pin or gate other than the
two decks with chip wires; the two north-edge pins that still fail that test
were not rerouted.
