The 160 MHz grade (release 1.2)
===============================

Release 1.2 adds a 160 MHz grade of the engine beside the 140 MHz macro of
release 1.1: the same function (the patched RTL of release 1.1), the same
outline, pins, pin order and offsets, so that the chip can place either grade
in the same site, laid out afresh against clk at 6.25 ns and aclk at 12.5 ns.
At 160 MHz the bench iteration of 34,538 cycles fits 4.63 iterations into a
1 kHz control period, against 4.05 at 140 MHz.

The grade is built with ``GRADE=160`` (build/arborg_qpe_160). Its functional
constraints are written by ``make grade-sdc`` from the 140 MHz ones
(scripts/grade_sdc.py) with the two periods and the reset wires' bound as the
only difference; the shift constraints are shared. Its flow configuration,
flow/config_160.mk, includes the 140 MHz one and adds what this record
gives the reasons for. Every figure below is from the flow's own timer at the
slow corner with the 5% derate and 0.21 ns setup uncertainty, with the slow
corner's wires at 12% more capacitance than the nominal extraction, unless a
line says otherwise. All runs used 8 layout threads, which the grade's
build pins.

Where it started
----------------

A read of the release 1.0 netlist at 6.25 ns found 135 endpoints short: the
FMA lane's product and sticky bits, the divider's partial remainder and
operand_a, the memory clock gate enables, sequencer and memory address
registers, scan_out in func, and the core reset's recovery, which crossed a
long chain of repair buffers.

Run 1: the 140 MHz flow at 6.25 ns
----------------------------------

Synthesis of the patched RTL against the grade's constraints: 33,927 cells,
met with 0.08 ns to spare by the synthesis estimate. So the lane's and the
divider's logic classes of the 1.0 netlist were taken in by synthesis at the
new period, and they were not among the worst at any later stage of the
grade.

.. code-block:: text

    placed     setup -0.097 ns (u_lane[0].op_b -> s1_product, five endpoints)
    clock tree slow setup +0.182 ns, hold +0.210 ns
    routed     setup -0.044 ns, hold +0.077 ns
    final      slow setup -0.016 ns, fast hold +0.089 ns, 43,071 cells
               insertion 2.537 ns, skew 0.357 ns

The final worst path was the core reset's recovery into
u_core.u_sram_stage0.read_q: from u_core_reset.stage2 through the test-mode
multiplexer and 28 buffers of the placer's and the repairs' (load_slew*,
rebuffer*), 5.3 ns of buffers before the reset pin. The scan_out ports in func
were not among the ends within 0.15 ns of the worst: the stitch ends each
chain near its port.

Run 2: the core reset as a designed tree
----------------------------------------

flow/reset_tree.tcl runs before the repair of the placed netlist. It finds the
driver with the most reset pins below it (the core reset's test-mode
multiplexer), takes out every buffer that the placer had put below it, and
builds a balanced tree: the pins are halved along the longer side into groups
of eight at most, each group gets a buffer at the member nearest its centre,
and the buffers are grouped the same way until the root drives eight or
fewer.

.. code-block:: text

    reset tree: 1650 pins, 1633 of them reset pins; 275 buffers of the placer taken out
    reset tree: level 1: 256 sg13g2_buf_2, fanout 7 at most
    reset tree: level 2: 32 sg13g2_buf_4, fanout 8 at most
    reset tree: level 3: 4 sg13g2_buf_8, fanout 8 at most

The recovery paths left the list of ends within 0.2 ns of the worst. Final
slow setup -0.033 ns, fast hold +0.074 ns. The worst path was now from the
lane's s5_valid to the divider's operand_a: the lane's output valid chose the
written-back tag before the register files' write-through compared its index
with the operand's, and the match then chose the value, 27 gates in all.

Run 3: the write-through restructured
-------------------------------------

grade/rtl_write_through.patch compares the lane's tag and the clip unit's tag
with the index each on its own, so that the lane's valid only chooses between
two matches already made. It is the same function: the lane wins where it is
valid, the clip unit otherwise. ``make grade-function`` proves the grade's
placed netlist against release 1.1's RTL (EQUIVALENT in 9 s), and the locked
testbench passes on the patched RTL with the same iteration count.

Synthesis: 33,750 cells, met with 0.003 ns by its estimate. Placed +0.182 ns,
final slow setup +0.076 ns and fast hold +0.053 ns. But the outline had been
sized from the grade's netlist as the 140 MHz flow sizes it, to 1,271.52 x
1,908.90 um, and every pin had moved with it (scripts/compare_pins.py). Runs
1 to 3 share that outline.

Run 4: the 140 MHz outline
--------------------------

flow/outline_160.tcl gives the core the 140 MHz macro's 1,270.08 x 1,905.12
um in place of a size from the netlist. The floorplan script then puts every
memory and pin where the 140 MHz floorplan does: the pin section of the
grade's DEF equals release 1.0's (``tests/grade/run.sh pins``).

.. code-block:: text

    placed     setup +0.156 ns
    clock tree slow setup +0.131 ns
    final      slow setup -0.062 ns, fast hold +0.081 ns, 42,745 cells
               insertion 2.399 ns, skew 0.285 ns

Worst: the enable of u_core.g_memory_gate[1] from the address generator's
reservations (-0.062 ns), and u_clip.gradient_maximum to u_clip.converged
(-0.055 ns). The memory clock gates stand beside the root of the tree, where
the clock arrives at 0.82 ns, while the enable starts from a register clocked
at 2.26 ns, so the path loses 1.44 ns to the tree before its 4.1 ns of logic.

Run 5: the routed repair's margin
---------------------------------

The routed repair of the ECO stage had read +0.112 ns where the stage's own
report then read -0.062 ns: the repair times the nominal extraction, the
report and sign-off the slow corner's wires with 12% more capacitance. The
grade's routed repairs aim 0.2 ns over the period (flow/route_160.mk,
flow/eco_160.mk). Final slow setup -0.021 ns, fast hold +0.002 ns: the
repair's rounds after the first were undone as costing more than they won,
and the gate enable stayed the worst path. Sign-off's slack and electrical
checks on this layout passed, with setup +0.010 ns and hold +0.006 ns.

Run 6: the root gates' arrival in synthesis (undone)
----------------------------------------------------

Synthesis was told the arrival of the clock at the 13 unit gates beside the
root (0.8 ns) and at the registers (2.3 ns), so that it would build the
enables faster. It did (34,014 cells, met with 0.06 ns), but the layout came
out with the operand network's store registers 0.41 ns short of the memories'
write data registers and 1,124 pins over the flow's slew limit. The change
was taken back.

Runs 7 and 8: a setup pass on sign-off's view of the wires
-----------------------------------------------------------

flow/eco_repair_160.tcl follows the routed repair of the ECO stage with a
setup pass on the corners as the stage reads them (slow wires at 1.12 times
the nominal capacitance): cells sized and buffers added where the slow corner
ends under 0.05 ns of margin, only the edited cells legalized and their nets
routed again, pins not swapped and gates not cloned. In run 7 a hold pass
followed and put 100 delay buffers on five memory input paths; once routed,
they left u_sram_stage1's A_DIN[38] 0.049 ns short at the fast corner, so
the hold pass was taken out. Run 8:

.. code-block:: text

    routed repair: setup -0.021 ns, hold 0.002 ns, 34 pins over the flow slew limit
    setup pass: 0 cells added, 1 resized
    setup pass: setup 0.088 ns, hold 0.002 ns, 34 pins over the flow slew limit
    after the stage: insertion 2.402 ns, skew 0.289 ns, aclk mean minus clk -0.007 ns

The classes of the start, in run 8's final layout:

.. code-block:: text

    u_core_reset.stage2 -> u_sram_stage0.read_q/RESET_B           +1.638 ns (run 1: -0.016 ns)
    worst recovery, u_core_reset.stage2 -> u_sequencer.primal_value[10]/RESET_B   +1.093 ns
    worst divider operand_a[6], from u_clip.result_tag[33]          +0.380 ns (run 2: -0.033 ns)
    g_memory_gate[1] enable, from u_address_gen.memory_reserved[57]  +0.088 ns (run 4: -0.062 ns)

The core reset's worst recovery margin is 1.09 ns at 6.25 ns, against 1.02 ns
at 7.142 ns in the 140 MHz release layout.

.. figure:: ../doc/figures/arborg_qpe_160.png
   :width: 40%

   The grade as routed in run 8 (make readme-picture GRADE=160): memories in
   green, clock nets over the cells.

Sign-off of run 8
-----------------

``signoff run signoff/arborg_qpe_160.toml`` on run 8's layout, in the
development tree: every check passed but record, since runs/signoff.csv had no
row for the new configuration; run again with ``--record`` it gave SIGNOFF
PASS with 29 checks, and those rows are committed. Excerpt:

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 127 of 18911 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        3 of 3 items passed
    figures: ... synth_cells=33743 ... power_mw=49.284 period_ns=6.25 setup_slack_ns=0.11974
             hold_slack_ns=0.005528 ... iteration_cycle_margin=1462 iterations_per_ms=4.6326

Sign-off reads setup 0.032 ns better than the flow's final report (+0.120
against +0.088 ns) and hold 0.004 ns better (+0.006 against +0.002 ns). The
pair, from the grade's package: SIGNOFF OPEN on its two 'tool:' rows alone,
27 checks passed; both rows were run again at this grade and fail as at 140
MHz for the same reasons (120 chain nets without parasitics; slack counted
from the pair's own registers: hold -1.907 ns at slow, and at 160 MHz also
setup -1.077 ns at scan_out in func). The flat pair timing passes every mode
and corner (setup +0.120 ns, hold +0.006 ns) and the chain timing by the
Liberty views passes at every corner (setup +1.729 ns, hold +0.686 ns).

Release run of 1.2
------------------

``make signoff`` on a clean clone of commit d409c36 (tagged v1.2), with
build/ a link to an empty folder in the cache area, an empty HOME, the 140 MHz
layout at 4 threads and the grade's at 8, the two products side by side with
7 cores for each sign-off run, and the CI run of the commit before it beside
it for its first 11 minutes. All 39 steps passed in 44 min 10 s:

.. code-block:: text

    PASS layout (153 s)                     PASS 160-layout (156 s)
    PASS release-1.0-database (1 s)         PASS 160-final-equivalence (10 s)
    PASS eco (59 s)                         PASS 160-function (6 s)
    PASS eco-equivalence (13 s)             PASS 160-views (6 s)
    PASS views (9 s)                        PASS 160-signoff-arborg_qpe_160 (1305 s)
    PASS signoff-arborg_qpe_eco (1381 s)    PASS 160-handoff (76 s)
    PASS handoff (72 s)                     PASS 160-floorplan-check (4 s)
    PASS floorplan-check (3 s)              PASS 160-clock-report (3 s)
    PASS clock-report (5 s)                 PASS 160-ir-sources (1 s)
    PASS ir-sources (1 s)                   PASS 160-scan-shift (2 s)
    PASS scan-shift (2 s)                   PASS 160-reset-check (1 s)
    PASS reset-check (0 s)                  PASS 160-power-ratio (337 s)
    PASS power-ratio (317 s)                PASS 160-liberty-against-sta (1 s)
    PASS liberty-against-sta (3 s)          PASS 160-pair-layout (10 s)
    PASS view-diff (11 s)                   PASS 160-signoff-arborg_pair_160 (601 s)
    PASS pair-layout (9 s)                  PASS 160-pair-flat-timing (8 s)
    PASS signoff-arborg_pair_eco (597 s)    PASS 160-pair-chain-timing (2 s)
    PASS pair-flat-timing (10 s)            PASS 160-exit-criteria (1 s)
    PASS pair-chain-timing (1 s)            160 MHz: 18 passed, 0 failed
    PASS exit-criteria (1 s)
    140 MHz: 20 passed, 0 failed
    PASS mixed-chain-timing (2 s)
    39 passed, 0 failed

The grade's final DEF is byte for byte that of run 8 in the development tree
(sha256 e058b743...), and the 1.0 final DEF equals release 1.0's
(fe84dee7...). Exit criteria from the grade's package:

.. code-block:: text

    PASS  sign-off arborg_qpe_160 SIGNOFF PASS, 29 checks pass, 25 inputs unchanged
    PASS  sign-off arborg_pair_160 SIGNOFF OPEN, 27 checks pass, open with 'tool:' rows: parasitics, slack, open otherwise: none
    PASS  Liberty against STA    worst 33.9 ps at slow (slow 33.9, typ 31.8, fast 26.4 ps), limit 100 ps
    PASS  pair chains by models  setup +1.729 ns, hold +0.686 ns over func, shift at slow, typ, fast; 120 chain nets each, 0 cells on them
    PASS  pair flat timing       setup +0.120 ns, hold +0.006 ns, whole pair, over func slow, func fast, shift slow, shift fast
    PASS  idle power ratio       13.09% (4.719 against 36.039 mW, build/arborg_qpe_160/final.v, clk 6.25 ns), limit 15%
    exit criteria: 6 of 6 met

and from release 1.1's, rebuilt: SIGNOFF PASS of arborg_qpe-eco with 30
checks, SIGNOFF OPEN of arborg_pair-eco on its 'tool:' rows, Liberty 14.7 ps,
chains +2.429 / +0.692 ns, flat pair +0.614 / +0.048 ns, idle 12.90% at
7.142 ns; 6 of 6. The lock check reads not applicable in the clean clone,
which has no reference copy of the limits beside it. The packages' manifests
name release 1.2 and grade 160, and release 1.1 and grade 140, both with
commit d409c36 and no local change.

The grade's figures at sign-off: setup +0.120 ns, hold +0.006 ns, 49.28 mW on
the workload at 6.25 ns (44.07 mW for the 140 MHz macro at 7.142 ns), IR drop
0.076% VDD and 0.098% VSS, 33,743 cells after synthesis and 42,760 after
layout without fill (release 1.1: 33,689 and 42,452), 4.63 iterations per
ms; clock report: insertion 2.402 ns (target 2.4 missed by 2 ps, cap 2.7
met), skew 0.289 ns, aclk 0.007 ns before clk; rtl: 127 of 18,911 compare
points on random cycles (129 for arborg_qpe-eco). The chains of a pair with
one engine of each grade, at the 140 MHz row clock: setup +2.003 ns and hold
+0.674 ns with the 140 MHz engine to the west, +2.463 ns and +0.588 ns in the
other order, every mode and corner passed.

CI (.ci/run) on a clean clone of 650df73, beside the release run: 32 of 32
steps in 17 min 7 s.
