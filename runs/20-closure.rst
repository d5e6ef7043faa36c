Closure of arborg_qpe
=====================

The layout was first rebuilt from commit 26fab09 on a new machine, with the clock-trunk nets renamed
(``make final`` from synthesis, 1 min 40 s at 8 threads). It reproduced run 16-final exactly: slow setup
-0.079 ns, fast hold +0.039 ns, 41,505 cells. Sign-off's gatesim, rtl, equiv, power, ir and parasitics
checks then passed on it. Structure asked for the six lockup latches, bit 0 of both AXI responses and
address bits 1:0 to be listed, and crossings listed 344 paths between aclk and clk, which the
specification times as synchronous. These are listed now, with aclk and clk declared related.

Setup, slew and load
--------------------

The setup miss and most slew and load misses sat on nets between the band and the upper memory
channels. Such a net detours round the west end of a memory, because only TopMetal1 runs upright over
it::

    _23459_  a221oi_1 (770, 1157) to nand2_2 (780, 1357)   wire 780 um
    _23460_  nand2_2  (780, 1357) to address_q[7] (810, 1535)   wire 884 um

The worst path ended in a nand2_1 driving 0.226 pF of such wire with 2.09 ns of slew, inside Liberty's
limit of 2.507 ns. On the nominal extraction its slack is +0.342 ns. With sign-off's 12% of extra
slow-corner capacitance it is -0.079 ns by the flow's own report and -0.110 ns by sign-off, because both
the gate's delay and the capturing flip-flop's setup time grow with the slew.

.. list-table::
   :header-rows: 1

   * - Trial, from placement
     - Final slow setup WNS
     - Fast hold WNS
     - Cells
   * - Run 16-final, rebuilt
     - -0.079 ns
     - +0.039 ns
     - 41,505
   * - Corner-scaled wire estimates after the tree and global route, 10% slew and load margin
     - -0.395 ns
     - +0.040 ns
     - 41,461
   * - Routed timing repair in the route hook, nominal extraction, 20% slew and load margin
     - -0.079 ns
     - +0.083 ns
     - 41,695
   * - As above, with a flow slew limit of 0.75 ns from global routing on
     - +0.391 ns
     - +0.078 ns
     - 42,998
   * - As above, with a flow slew limit of 1.0 ns
     - +0.368 ns
     - +0.080 ns
     - 42,313

The routed repair alone read the worst path at +0.343 ns, above its 0.1 ns margin, and left it. Its
extraction option for a late capacitance share stopped with "No extraction has judged the nets", so the
cure is the slew limit of the flow's own: with every net under 1 ns, no gate's delay swings with the
corner's capacitance. On the 1.0 ns layout sign-off read setup +0.373 ns and hold +0.079 ns, and its
electrical check passed, A_WEN of u_sram_factor0 included.

Clock insertion delay
---------------------

That layout's clock report read 2.860 ns of insertion delay against the 2.7 ns cap. The clock passed six
trunk cells (0.81 ns), three root buffers (0.70 ns), the unit's gate and four levels below the operand
network's gate (0.96 ns).

.. list-table::
   :header-rows: 1

   * - Trial, from the tree
     - Routed skew before the routed clock repair
     - Insertion delay
     - Skew over all sinks
     - aclk mean minus clk
   * - Six trunk cells (250 um)
     - 736 ps, two rounds kept
     - 2.860 ns
     - 0.495 ns
     - +0.124 ns
   * - Three trunk cells (450 um)
     - 885 ps, two rounds kept
     - 2.889 ns
     - 0.667 ns
     - +0.012 ns
   * - Six trunk cells, slew aim 0.12 ns at the register pins
     - not read
     - 2.976 ns
     - 0.568 ns
     - -0.150 ns
   * - Three trunk cells, slew aim 0.12 ns
     - 476 ps, round undone
     - 2.530 ns
     - 0.517 ns
     - -0.057 ns

The routed clock repair evens out skew by delaying the early branches, so each round it keeps raises the
insertion delay. With three trunk cells and the slew aim, the routed tree came out with 476 ps of skew,
the repair's one round lost and was undone, and the tree kept its latency. Copying the unit clock gates,
to cut a level below the largest ones, changed nothing: the gates are under dont_touch from synthesis.

On that layout sign-off read hold -0.017 ns on 12 load chain inputs at the fast corner (the input
register clocked 0.13 ns after sign-off's reference register), which the flow read as met. The route
hook now reads the committed constraints again on the extracted routed wires before the routed repair,
as sign-off reads them on the final layout. The repair then put a delay cell on these inputs (input4966
became an sg13g2_dlygate4sd3_1), and the layout of commit 046119d reads:

::

    clk    5383 sinks (7 memories)  earliest 2.016  mean 2.264  latest 2.536  skew 0.521 ns
    aclk    217 sinks (0 memories)  earliest 2.096  mean 2.207  latest 2.248  skew 0.152 ns
    insertion delay 2.536 ns: target 2.4 missed, cap 2.7 met
    skew over all sinks 0.521 ns: target 0.4 missed, cap 0.6 met
    mean arrival of aclk minus clk -0.057 ns: limit 0.15 met

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.142 setup_slack_ns=0.35703 hold_slack_ns=0.090215

The flow's final report reads slow setup +0.353 ns, fast hold +0.089 ns, 42,598 cells and 697,290 um2
of cell area without fill. The insertion delay and skew targets (2.4 and 0.4 ns) are still missed, and
how far the routed tree's skew depends on the tree builder's draw was not measured beyond these runs.
