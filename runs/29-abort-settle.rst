Settled result words and release 1.4
====================================

An abort acted on at the start of a factorisation, a substitution or a
line-search trial ended the solve while operations of the phase before were
still in the issue stage, the operand pipeline or the lane. Release 1.4 mends
the sequencer and lays every product out afresh from the mended sources: the
140 MHz macro, the 160 MHz grade and the two-lane derivative. All layout runs
used 8 threads, which the build pins, and the figures are the flow's own timer
at the slow corner unless a line says sign-off.

Cause and mend
--------------

The abort branches of PHASE_FACTOR_START, PHASE_BACK_START and
PHASE_TRIAL_START went to PHASE_RESULT at once, and the result sender started
whenever the phase was PHASE_RESULT. Every other path into that phase comes
after a wait for ``settled`` (no bundle held, the engine idle for two cycles).
So BUSY could fall at the last status word with an FMA still in the operand
pipeline. busy_clock_enable then closed the issue, operand and sequencer gates,
the pipeline froze with the lane's valid set, and the lane's own gate stayed
open: the lane ran the frozen FMA every cycle through the register
write-through until it overflowed, about 40 cycles later. The next start word
reopened the gates and the operand network's nonfinite flag counted that
infinity for the new solve (0xF0 read 0x112 for 0x102). An abort at a
substitution start formed word 0xF0 before the factorisation's last FMAs had
left the lane, which lost their infinity (0x104 for 0x114). The lane clock ran
for as long as the engine then waited, which is the idle state of the power
target.

The sender now starts only when ``settled`` holds (rtl/qpe_sequencer.sv). On
every other path it already held, so the sender starts in the same cycle
there, and the locked testbench's workload iteration still takes 34,538
cycles at one lane.

Test
----

model/abort_points.c runs the reference model's own phase functions and lists
every assembly, factorisation, substitution and trial start of a solve, with
the status words 0xF0 to 0xF6 that an abort acted on there must give. It
checks itself against the model: its split of the substitution matches
``substitute()`` bit for bit, and the whole solve matches ``qpe_solve`` word
for word. The two problems of the fault report are cases abort_restart (13
points) and abort_factor_nonfinite (15 points). The core testbench aborts at
each point, checks the status words and registers, checks that no gated clock
moves for 384 cycles after the last word, and then, after an idle gap of 404
cycles, sends the start word again and checks every result word.

.. code-block:: text

   RTL before the mend, one lane:
   FAIL abort_restart abort at point 3, trial of iteration 0, trial 0: 384 gated clock edges while idle after the abort
   FAIL abort_restart word 25: index f0 data 00000112, expected index f0 data 00000102 mask f800fff7
   FAIL abort_factor_nonfinite abort at point 6, substitution of iteration 1, trial 0 word 0: index f0 data 00000104, expected index f0 data 00000114 mask f800fff7

Before the mend both cases fail at one and two lanes (9 and 6 failures at
one lane, 12 and 6 at two); with it both pass, 507 and 660 words, and the 16
earlier cases pass at both lane counts. In case 2 the model's infinity comes
from the forward substitution, which the engine runs inside its
factorisation, so the status expected at the substitution start is 0x114.

Not covered by the test: a second start within 33 cycles of the aborted
solve (only the 404-cycle gap runs), the top-level path of the abort through
the register file, random problems, warm starts, and three lanes. At an
abort on a search's first trial TRIALS[19:16] still shows the previous
search's count, and the test compares only TRIALS[15:0] there.

The 140 MHz macro laid out afresh
---------------------------------

Until release 1.3 the 140 MHz macro was the 1.0 layout with the engine-ID ECO.
A change of the sequencer's next-state logic is no small metal edit, so the
macro is now built from the patched sources like the other products
(flow/config_140.mk): the outline in the limits, given and not sized from the
netlist, the core reset as a balanced tree, and the routed margins of the
derivative (0.2 ns setup, 0.15 ns hold). Its outline and every pin equal those
of release 1.3's floorplan, rebuilt from v1.3 (scripts/compare_pins.py: PASS,
373 pins, on the derivative as well).

The first layout failed sign-off. The routed database read -3.39 ns of setup,
and the router's routed repair left it so:

.. code-block:: text

   routed database: setup -3.388 ns, hold 0.124 ns, 2049 pins over the flow slew limit
   routed repair: setup -3.391 ns, hold 0.046 ns, 1743 pins over the flow slew limit
   [INFO RCX-0911] Round 1 kept: setup slack -2.609, total -8.546, hold slack 0.052, pins at or over limits 2138.
   [INFO RCX-0912] Round 3 undone: it brought violations, or lost a check that was met: ...
   setup pass: 317 cells added, 100 resized
   setup pass: setup 0.504 ns, hold 0.046 ns, 1655 pins over the flow slew limit

   signoff --only slack,electrical,clocks:
   fail hold/func/fast_1p32V_m40C: -0.03664 ns, u_core.u_sram_stage0.request_q$_DFF_PP0_/Q to u_core.memory_activity[0][0]$_DFF_PP0_/SCD
   fail slew/func/slow_1p08V_125C: 165 pins over; worst u_core.u_sram_stage0.write_data_q[47]$_DFF_P_/D 3.524 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 83 pins over; worst u_core.u_sram_dual.read_data[58]$_DFF_P_/Q 495.1 fF (at most 300)

The failing paths at global route were clock-gating checks on the memories'
clock gates, whose enables come from the load chain's address registers at
the west edge (u_load_chain.load_addr[9] to g_memory_gate[0], -1.91 ns). The
gates stand near the clock root, 0.83 ns into the tree against 2.16 ns at the
launching register, and the enable runs through small gates that drive
0.23 pF of wire with 2.1 ns edges. The routed repair took on no setup path
that far short: its rounds went to load and hold, left setup where it was,
and the last round was undone. The setup pass that followed mended the
gating checks with 317 buffers, but by then no routed repair was left for the
slews and loads.

flow/eco_repair_140.tcl runs the setup pass first, then the routed repair,
then the setup pass again:

.. code-block:: text

   first setup pass: 215 cells added, 97 resized
   first setup pass: setup 0.075 ns, hold 0.045 ns, 1961 pins over the flow slew limit
   routed repair: setup 0.099 ns, hold 0.130 ns, 47 pins over the flow slew limit
   last setup pass: 0 cells added, 0 resized

.. list-table::
   :header-rows: 1

   * - 140 MHz layout
     - Setup (sign-off)
     - Hold (sign-off)
     - Slew and load misses
     - Cells
   * - routed repair, then setup pass
     - +0.536 ns
     - -0.037 ns
     - 165 and 83 pins at slow
     - 42,886
   * - setup pass, routed repair, setup pass
     - +0.054 ns
     - +0.064 ns
     - none
     - 43,353

Setup is met with little margin: sign-off reads it 0.045 ns below the flow's
final report. The routed netlist is EQUIVALENT to the RTL directly.

The 160 MHz grade and the derivative
------------------------------------

Both were laid out again from their unchanged flow settings. The grade reads
setup +0.095 ns and hold +0.012 ns at sign-off (release 1.2: +0.120 and
+0.006 ns), insertion 2.380 ns, which now meets the 2.4 ns target, and skew
0.322 ns. The derivative reads +0.152 and +0.131 ns (release 1.3: +0.390 and
+0.145 ns), insertion 2.209 ns and skew 0.354 ns, which now meets the 0.4 ns
target that release 1.3 missed by 23 ps. Its memory write hold, +0.131 ns,
equals its thinnest hold.

The grade's routed netlist ended INCONCLUSIVE against its RTL (exit 2 after
798 s, no relation between the registers), although release 1.2's had passed:
the routed repair had exchanged the A and C inputs of one and4. The
derivative's exchanged those of one nand4. make final-equivalence now proves every routed
netlist in two runs (tools/equivalence.mk): against a copy with the exchanges
put back, register by register, and that copy against the RTL. All three
pass, and the grade's copy passes against the 140 MHz macro's RTL. A copy of
the grade's netlist with one nand2 made a nor2 ends INCONCLUSIVE (exit 2), so
the proof does not pass it.

The pair's pending rows
-----------------------

The two 'tool:' rows named no item, so they covered every item of both
checks. The pair runs of the development sign-off listed the items that fail:

.. code-block:: text

   arborg_pair      parasitics slow, typ, fast: 120 of 1108 loaded nets (the chain nets)
                    hold/func and hold/shift at slow, typ, fast: 258 of 378 endpoints, -1.6021 ns at slow
   arborg_pair_160  the same, hold -1.8484 ns at slow, and
                    output_setup/func/slow_1p08V_125C: -1.1555 ns, 120 of 216 endpoints (scan_out)
   arborg_pair_l2   the same, hold -1.4601 ns at slow, and
                    output_setup/func/slow_1p08V_125C: -0.001226 ns, 1 of 216 endpoints (scan_out[14])

The rows now name those items (signoff/pending). The command's items are per
kind, mode and corner, and per corner for parasitics, so a row cannot name
ports or nets, and each reason says so. ``signoff run --only
parasitics,slack`` on the three pairs then gives OPEN with 9, 10 and 10 failed
items, each under a row, and no row without a failure. With the
arborg_pair_160 output-setup row taken out the same run gives SIGNOFF FAIL.

Release run of 1.4
------------------

A clean clone of commit 968f031, build/ an empty cache folder, empty HOME, the
locked files beside the checkout, nothing else running but CI on a clean
clone of f1bed6a for its first 12 minutes:

.. code-block:: text

   release 1.4, products: 140 160 l2
   PASS layout (264 s)                 PASS 160-layout (230 s)            PASS l2-layout (208 s)
   PASS final-equivalence (20 s)       PASS 160-final-equivalence (11 s)  PASS l2-final-equivalence (22 s)
                                       PASS 160-function (15 s)           PASS l2-spare-cells (3 s)
   PASS signoff-arborg_qpe (2062 s)    PASS 160-signoff-arborg_qpe_160 (2072 s)
                                                                          PASS l2-signoff-arborg_qpe_l2 (2614 s)
   PASS signoff-arborg_pair (711 s)    PASS 160-signoff-arborg_pair_160 (693 s)
                                                                          PASS l2-signoff-arborg_pair_l2 (877 s)
   PASS mixed-chain-timing (2 s)
   55 passed, 0 failed
   real 71m36.016s

   SIGNOFF PASS arborg_qpe, arborg_qpe_160, arborg_qpe_l2: 30 checks each
   SIGNOFF OPEN arborg_pair (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   SIGNOFF OPEN arborg_pair_160 (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   SIGNOFF OPEN arborg_pair_l2 (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
   exit criteria: 6 of 6 met (each package)

The pairs' failed items were 9, 10 and 10, each under one of the narrowed
rows (29 '[open: tool: ...]' lines), and no row was without a failure.
Sign-off's lock check passed on all six configurations, and its record check
on all six against the rows that the development run wrote. The three final
DEFs equal the development run's byte for byte, so the figures of this record
and of the README are those of both runs.

.. list-table::
   :header-rows: 1

   * - Product
     - Setup
     - Hold
     - Insertion, skew
     - Idle power
     - Power, IR drop
   * - 140 MHz macro
     - +0.054 ns
     - +0.064 ns
     - 2.322, 0.350 ns
     - 13.09%
     - 44.12 mW, 0.082%
   * - 160 MHz grade
     - +0.095 ns
     - +0.012 ns
     - 2.380, 0.322 ns
     - 12.94%
     - 49.74 mW, 0.110%
   * - two-lane derivative
     - +0.152 ns
     - +0.131 ns
     - 2.209, 0.354 ns
     - 9.45%
     - 58.33 mW, 0.091%

Mutants: data 30 of 30 and control 16 of 20 on both one-lane products
(survivors control 94, 95, 104 and 111, as in release 1.1); 28 of 30 and 16 of
20 on the derivative (survivors data 11 and 19, control 94, 95, 97 and 106).
Data 11, an inverted test enable on the result chain's input clock gate, keeps
that gate open; the locked testbench cannot see a clock that runs more than
it needs, and it was not examined further.

make antenna-strict and make edge-report ran on the development build, whose
final DEFs equal the release run's: the strict antenna deck found 0 markers
in 31 rules on each of the three streams, after failing the long-wire stream
with 12 each time, and the edge distances are those in the integration
notes.
