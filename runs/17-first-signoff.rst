First whole sign-off of arborg_qpe
==================================

``signoff run signoff/arborg_qpe.toml -j 6`` on the routed layout of run
16-final (flow of commit 8cd2fa3), 20.5 minutes. Verdict SIGNOFF FAIL, with
19 checks passing.

Passed: lock, design, size, bench, coverage, mutants, placement, grid,
antenna, routing, macros, corners, clocks, sdc, constrained, exceptions, drc,
lvs and goals (iteration_cycle_margin = 1,462 cycles). DRC and LVS ran on the
streamed GDS with the memories as the kit's black boxes; density was not
checked.

Failed::

    ERROR rtl  yosys exited with 1: final.v:137478: ERROR: Cannot add cell `\clock_trunk_0'
           because a signal with the same name was already created at final.v:27080
    FAIL  parasitics  5 of 42126 loaded nets have no or partial parasitics: clock_trunk_0 ... clock_trunk_4
    FAIL  slack  setup/func/slow_1p08V_125C: -0.11004 ns, u_core.u_operand_net.register_count[3]$_DFFE_PP0P_/Q
          to u_core.u_sram_factor1.address_q[4]$_DFF_P_/D; 1 of 12164 endpoints miss
    FAIL  electrical  slew/func/slow: 7 pins over; worst _51955_/B1 2.721 ns (at most 2.507)
                      capacitance/func/slow: 13 pins over; worst u_core.u_sram_stage0.read_data[43]$_DFF_P_/Q 380.2 fF
    ERROR record  runs/signoff.csv has no row for arborg_qpe

The clock-trunk script gave each trunk buffer and the net it drives the same
name, which the netlist writer emits as a cell and a wire of one name. That
stopped every check that reads the final netlist (gatesim, rtl, equiv,
structure, crossings, power and ir) and also left the five trunk nets
unmatched by the extraction. The nets are now named clock_trunk_net_N. The
setup, slew and capacitance misses are the ones the flow's own reports showed
(run 16-final), and the clock insertion delay of 2.789 ns over the 2.7 ns cap
stands as well. Each miss is listed in signoff/pending with its figure.

Not run or not judged: the checks stopped by the name clash, density, and the
pair level, whose whole sign-off needs the macro's views from a layout that
passes.
