Sign-off corners in the flow
============================

Run 11-routed-clock-repair read +0.342 ns where sign-off read -0.110 ns, because sign-off reads the slow
corner with 12% more wire capacitance and the fast corner with 12% less. Two changes followed:

* The stage reports and the clock report read the one extraction at each corner with sign-off's factor
  (the SPEF's ``*C_UNIT`` set to 1.12 or 0.88), and the stage reports' estimates take the platform's layer
  values scaled the same way (``flow/layer_rc.tcl``). All figures from here on are read this way.
* For this run only, the flow's own estimates from the clock tree on took the same factors, and slew and
  load were repaired with a margin of 20%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 layout, read at sign-off's corners
     - Scaled estimates and margins
   * - Final slow setup WNS (flow)
     - -0.079 ns
     - -0.197 ns
   * - Final hold WNS, fast (flow)
     - +0.039 ns
     - +0.007 ns
   * - Insertion delay
     - 2.789 ns
     - 2.785 ns
   * - Skew over all sinks
     - 0.468 ns
     - 0.493 ns
   * - Sign-off setup, hold
     - -0.110, +0.018 ns
     - -0.078, -0.007 ns
   * - Sign-off slew and load misses (slow)
     - 7 and 13 pins
     - 6 and 30 pins
   * - Sign-off clocks
     - pass
     - clock pin slew 242.8 ps at typical on 4 pins (at most 150)

The scaled estimates moved the tree and the repairs without gaining anywhere at sign-off: the hold and
clock slew checks that passed before failed, and the load misses doubled, because the long wires that
break the limits come from detours that the global routes do not show. The flow went back to the
platform's nominal estimates for its repairs, and kept the scaled reading for its reports.

Both layouts miss the insertion delay cap of 2.7 ns once the slow corner's wires carry sign-off's
capacitance. At nominal capacitance the same tree read 2.686 ns.
