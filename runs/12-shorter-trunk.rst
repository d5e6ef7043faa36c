Shorter trunk
=============

Each trunk cell of run 11-routed-clock-repair took 0.09 to 0.10 ns and its 250 um of wire about 0.01 ns,
so the trunk step was raised to 450 um, which leaves three sg13g2_buf_16 cells in place of six.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11-routed-clock-repair
     - Three trunk cells
   * - Insertion delay (nominal extraction)
     - 2.686 ns
     - 2.771 ns
   * - Skew over all sinks
     - 0.434 ns
     - 0.669 ns
   * - Routed skew of clk before the routed repair
     - 697 ps
     - 813 ps
   * - Final slow setup WNS
     - +0.342 ns
     - +0.219 ns

The tree below the root came out different, and the routed repair closed only part of its larger skew
(three rounds kept, 813 to 637 ps). The trunk's own saving did not reach the sinks, so the step went back
to 250 um.
