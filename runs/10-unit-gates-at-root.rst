Unit gates at the root
======================

The specification puts one clock gate for each unit below the root. The trunk script now moves the 13
gates that stop whole units (the lane, divider, clip unit, sequencer, issue and operand gates and the
seven memory gates, all named u_core.*) into a block beside the root before the tree is built, so that
each stopped branch starts at the root and the enables from the sequencer stay short. The gates of
register groups and of the chains stay with their registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09-top-layer-capacity
     - Gates at the root
   * - Final slow setup WNS, TNS
     - -0.198, -0.248 ns
     - +0.500, 0 ns
   * - Final hold WNS, slow and fast
     - +0.164, +0.064 ns
     - +0.174, +0.018 ns
   * - Insertion delay (nominal extraction)
     - 2.653 ns
     - 2.952 ns
   * - Skew over all sinks
     - 0.580 ns
     - 0.732 ns

Both late paths of run 09-top-layer-capacity were met. The clock report failed both caps. The latest
sinks were again the three flops that hang straight on each memory gate's clock (2.952 ns on
g_memory_gate[0]), now at the far end of a branch that leaves from the root, and the earliest were the
memories' clock pins (2.22 to 2.38 ns).
