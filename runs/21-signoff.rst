Sign-off of arborg_qpe
======================

Two whole runs of ``signoff run signoff/arborg_qpe.toml -j 6`` were made on the layout of the flow of
commit 046119d, 22 minutes each. The first, with ``--record``, passed 29 checks and failed only record,
because signoff/pending still held the row that asked for runs/signoff.csv. That run wrote the file, the
row was removed (commit 4e64955), and the second run passed::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  crossings    4 of 4 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        39 of 39 items passed, 135 s
    PASS  routing      6 of 6 items passed, 299 s
    PASS  lvs          10 of 10 items passed, 388 s
    PASS  clocks       16 of 16 items passed, 395 s
    PASS  power        4 of 4 items passed, 512 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  gatesim      18 of 18 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 1235 s
    PASS  rtl          7 of 7 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS arborg_qpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The RTL then changed for the pair's gate-level check (see the README), with the same netlist and
layout, and a case was added to the testbenches. A third run failed only design, which refuses the
``ifndef SYNTHESIS`` guard of the first version of that change. The fourth, on commit 908aca2 with the
guard replaced by a declaration's initial value, passed again::

    PASS  rtl          7 of 7 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS arborg_qpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup slack +0.357 ns, hold slack +0.090 ns, 28,116 timed endpoints, cell area
697,290 um2, wire length 3.754 m, power 44.26 mW on the workload at 7.142 ns, iteration margin
1,462 cycles.

The checks' notes say what they did not cover. The memories are the kit's black boxes to drc and lvs,
and drc did not check density. Power comes from a run without cell delays, so glitch power is left out.
IR drop is static, fed over the 17 VDD and 18 VSS pin shapes on TopMetal1, and reads 0.07% on VDD and
0.11% on VSS; the chip's TopMetal2 crossings were not modelled as the feed points. rtl compares with
scan_en and test_mode at 0, and 41 of its 18,911 points (bits of the lane's s1_product) rest on 20,000
random cycles rather than a proof. The mutant check's control draw left three survivors::

    survivor 95 (control): rtl/qpe_address_gen.sv:221: 'broadcast_count != 6'd0' stuck at 0
    survivor 104 (control): rtl/qpe_sequencer.sv:1540: the case match for 'if (load_start) begin' stuck at 1
    survivor 111 (control): rtl/qpe_fma_lane.sv:339: u_core.u_lane[0].s4_valid is never reset

The project's own checks on the same layout:

::

    insertion delay 2.536 ns: target 2.4 missed, cap 2.7 met
    skew over all sinks 0.521 ns: target 0.4 missed, cap 0.6 met
    mean arrival of aclk minus clk -0.057 ns: limit 0.15 met
    RESET CHECK PASS
    idle standard-cell power 4.301 mW (sequential 1.783, combinational 0.012, clock 2.506)
    full load standard-cell power 32.606 mW (sequential 15.344, combinational 5.714, clock 11.549)
    idle over full-load standard-cell power: 13.19% against 15%
    slow: PASS, worst difference 0.0157 ns against 0.100 ns
    typ: PASS, worst difference 0.0139 ns against 0.100 ns
    fast: PASS, worst difference 0.0123 ns against 0.100 ns

The last three lines compare the Liberty views with the macro's own timing at each corner
(``make check-views``).
