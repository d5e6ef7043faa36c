Routed clock repair
===================

The tree builder balances on estimated wires, and the routed trees of run 10-unit-gates-at-root read
0.697 ns of skew for clk. A hook after detailed routing now evens out the routed trees against the skew
target of 0.4 ns, judging each round by skew, routing and extracting again, and keeping a round only if
the design rules stay clean (see tools/README.rst)::

    [INFO CTS-0903] Routed: skew of clk 697.2 ps ... setup slack 499.6 ps, hold slack 18.1 ps
    [INFO CTS-0904] Round 1 kept: skew of clk 413.1 ps ... setup slack 342.2 ps, hold slack 44.7 ps
    [INFO CTS-0905] Round 2 undone: skew of clk 430.0 ps ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10-unit-gates-at-root
     - With the routed repair
   * - Final slow setup WNS
     - +0.500 ns
     - +0.342 ns
   * - Final hold WNS, slow and fast
     - +0.174, +0.018 ns
     - +0.181, +0.045 ns
   * - Insertion delay (nominal extraction)
     - 2.952 ns
     - 2.686 ns
   * - Skew over all sinks
     - 0.732 ns
     - 0.434 ns
   * - Mean arrival of aclk minus clk
     - -0.062 ns
     - +0.110 ns
   * - Detailed route violations
     - 0
     - 0

Sign-off on this layout (``--only slack,electrical,clocks``, out build/signoff/pd_run6) passed clocks and
failed slack and electrical::

    fail setup/func/slow_1p08V_125C: -0.11004 ns, u_core.u_operand_net.register_count[3]$_DFFE_PP0P_/Q
         to u_core.u_sram_factor1.address_q[4]$_DFF_P_/D; 1 of 12164 endpoints miss
    fail slew/func/slow_1p08V_125C: 7 pins over; worst _51955_/B1 2.721 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_core.u_sram_stage0.read_data[43]$_DFF_P_/Q
         380.2 fF (at most 300)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_sram_factor0.u_macro/A_WEN 0.5036 ns (at most 0.38)
    figures: setup_slack_ns=-0.11004 hold_slack_ns=0.018068

The flow read the same path at +0.342 ns. Sign-off's SPEF of the slow corner carries ``*C_UNIT 1.12 PF``
and that of the fast corner 0.88, over the same extraction rules, so the flow's nominal wires were 12%
light at the slow corner. Run 13-signoff-corners takes that up.
