Trunk buffer at the pin
=======================

The clock report of run 16-final reads 2.789 ns of insertion delay. The latest sinks are the aclk
registers of u_axi (2.789 ns) and the clk registers of u_core.u_operand_net (2.787 ns). The path to
u_core.u_operand_net.issued3, read from the final extraction at the slow corner's capacitance::

    clock_trunk_0/X (sg13g2_buf_16)   0.15   0.21
    ...
    clock_trunk_5/X (sg13g2_buf_16)   0.13   0.81
    clkbuf_0_clock_root/X (sg13g2_buf_8)   cap 0.24 pF   slew 0.20   0.27   1.08
    clkbuf_leaf_1_clock_root/X (sg13g2_buf_16)             0.24   1.32
    u_core.u_operand_gate.u_cell/GCLK (sg13g2_slgcp_1)      0.17   1.64
    clkbuf_0__00462_/X (sg13g2_buf_8)   cap 0.29 pF   slew 0.24   0.29   1.93
    clkbuf_2_1_0__00462_/X (sg13g2_buf_8)                  0.31   2.24
    clkbuf_leaf_13__00462_/X (sg13g2_buf_4)                0.19   2.64

The trunk is routed on Metal4 (vertical, about 210 um a segment) and Metal5 (horizontal), not on
TopMetal1, and each 250 um segment carries 0.05 to 0.06 pF. Its wire costs a few ps a segment, and the
0.8 ns from the pin to the root is almost all in the six sg13g2_buf_16 cells. The tree builder also
moves the unit gates that the trunk script puts beside the root back to their registers, and places its
own first buffer (clkbuf_0_clock_root) at (656, 937) um, so the clock runs 430 um west to the root at
40 um and 616 um back east on the root net. On aclk, the last of five delay cells drives 0.08 pF of wire
with a slew of 0.52 ns (0.58 ns), and the aclk root buffer takes 0.52 ns behind it.

The trunk script was changed to place its first buffer at the pin, and CLOCK_TRUNK_STEP was raised to
650 um, which leaves three trunk cells (pin, 640 um, root). ``make final clock-report`` at 6 threads,
1 min 58 s from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16-final
     - Three trunk cells, first at the pin
   * - Tree latency by the tree builder
     - 2.105 to 2.370 ns
     - 1.826 to 2.104 ns
   * - Global route overflow (derated)
     - 3,460 tracks
     - 4,747 tracks
   * - Global route slow setup WNS
     - +0.034 ns
     - -0.234 ns
   * - Routed skew of clk before and after the routed repair
     - 697, 413 ps
     - 663, 566 ps
   * - Insertion delay
     - 2.789 ns
     - 2.595 ns
   * - Skew over all sinks
     - 0.468 ns
     - 0.643 ns
   * - Mean arrival of aclk minus clk
     - 0.137 ns
     - 0.145 ns
   * - Final slow setup WNS, TNS
     - -0.079, -0.079 ns
     - -0.353, -0.457 ns
   * - Final fast hold WNS
     - +0.039 ns
     - +0.025 ns

The insertion delay met the cap, but the earliest clk sinks came to 1.952 ns, so skew broke its cap,
and setup fell by 0.27 ns. As in run 12-shorter-trunk, the tree below the root came out different, and
the routed repair closed less of its skew. Both files went back to the settings of run 16-final. Sizing
clkbuf_0_clock_root and the aclk delay chain in the ECO stage was not tried.
