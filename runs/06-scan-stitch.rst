Scan stitching
==============

The eight chains are stitched by location after the first global placement (``flow/scan_stitch.tcl``, the
hook after global placement), and the scan ports got input and output delays in the functional
constraints. ``make ci-flow`` and ``make equivalence`` at 8 threads.

Each chain takes a slab of the core with an equal share of the flops, counted from south to north. Inside
its slab a chain runs east along the lower half and back west along the upper half, in columns of 30 um
that alternate up and down, so that both of its ends lie at the west end of the slab. The clk flops of a
chain come first and its aclk flops last, with one sg13g2_dllrq_1 lockup latch between them (RESET_B on a
tie cell of its own, GATE_N on the clock of the last clk flop). scan_in[i] reaches the first flop and the
last flop reaches scan_out[i] through an sg13g2_buf_4 beside the pin, in place of the tie cell that drove
scan_out. scan_en drives its 5,641 pins through a tree of buffers built over groups of at most 8 pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Last flop
   * - 0
     - 699
     - 1
     - u_axi_reset.stage2
   * - 1, 2
     - 699
     - 0
     - u_core.u_clip.active[83], active[32]
   * - 3 to 7
     - 698
     - 1 each
     - aclk flops of u_regs and u_axi

The 5,587 flops make 699 in three chains and 698 in five, and 6 lockup latches. No chain ends on
u_core_reset.stage1 or u_axi_reset.stage1. The scan_en tree has 811 buffers in 6 levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 03-placement-one-lane)
     - After
   * - Setup WNS, TNS
     - -0.173, -0.173 ns
     - -0.193, -0.193 ns
   * - Hold WNS (not repaired)
     - -0.704 ns
     - -0.714 ns
   * - Memory read path
     - +1.029 ns
     - +1.036 ns
   * - Band density
     - 41.8%
     - 42.3%

The equivalence check proved the stitched placed netlist equal to the RTL with scan_en held at 0 (EQUIVALENT, exit 0,
8 s). The floorplan checks and the early sign-off run pass on it (run 16-final).

The chains are checked in simulation by ``make scan-sim`` (run 16-final). The floorplan check script does
not look at the chains.
