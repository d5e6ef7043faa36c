Routed timing repair
====================

Sign-off's setup, slew and load misses on run 11-routed-clock-repair sit on long routed wires, which only a
repair on the extracted routes can see. The hook after detailed routing ran the router's routed timing
repair after the clock repair, with 0.15 ns of setup margin for sign-off's extra capacitance and 0.05 ns of
hold margin.

The first round inserted 5 buffers on 3 nets. Rounds 2 to 4 were undone, because they won less than they
lost::

    [INFO RSZ-0036] Found 448 capacitance violations.
    [INFO RCX-0912] Round 4 undone: what it won weighs less than what it lost in total slack, hold or limits:
        setup slack 0.343, total 0.000, hold slack 0.090, pins at or over limits 448
    [INFO RCX-0970] The rounds end short of the target (limits), since round 4 was undone.

The 448 pins are the memories' read data outputs (7 x 64), whose own capacitance limit every read wire
breaks in the flow's view. Sign-off does not count them, and the repair cannot mend them without a buffer
between a memory output and its read register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 layout
     - With the routed timing repair
   * - Final slow setup WNS
     - -0.079 ns
     - -0.079 ns
   * - Final hold WNS, fast
     - +0.039 ns
     - +0.083 ns
   * - Insertion delay, skew
     - 2.789, 0.468 ns
     - 2.789, 0.468 ns
   * - Cell area
     - 687,238 um2
     - 688,677 um2

The worst setup path did not move, so the repair was dropped and the hook went back to the clock repair
alone. Its effect on sign-off's slew and load checks was not measured.
