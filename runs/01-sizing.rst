Sizing the lane count
=====================

The first synthesis counted cells by unit at each lane count, to set LANES to
the value nearest the planned 32,000 cells. The counts come from synthesis with
every module kept (slow corner, technology LEF, speed goal), on the engine
core with its lanes, and the cycle figures from the core's own testbench on
the workload case (full size, one trial).

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES 1
     - LANES 2
     - LANES 3
   * - Sequencer
     - 6,278
     - 6,371
     - 6,829
   * - Address generators
     - 1,693
     - 3,006
     - 4,570
   * - Operand network
     - 8,877
     - 14,712
     - 19,678
   * - Clip unit
     - 2,889
     - 5,086
     - 7,743
   * - Lanes
     - 8,114
     - 15,939
     - about 25,500
   * - Divider
     - 1,761
     - 1,728
     - 1,783
   * - Memory wrappers and core glue
     - 1,645
     - 1,733
     - 1,747
   * - Core total
     - 31,257
     - 48,575
     - 67,852
   * - Full-size iteration (cycles)
     - 34,538
     - 22,525
     - 26,909
   * - Limit (cycles)
     - 36,000
     - 24,000
     - 20,000

The interfaces add about 1,650 cells at any lane count. One lane comes
nearest 32,000 and meets its throughput limit with 4% to spare, so LANES was
set to 1 (commit 870b6ea). Three lanes miss their limit, because a group of
three rows spans two memory words and most bundles then issue over two
cycles.

The operand network, the sequencer and the address generators came out three
to four times their planned sizes. The two read ports of each lane's 16-entry
register file alone exceed the operand network's estimate. The planned size
of the engine was corrected to 34,000 cells in the specification rather than
cutting function.

Not checked here: the counts at two and three lanes were not laid out, and the
FMA latency of 6 and 7 was timed in cycles only at two lanes (23,614 and
25,058 cycles), so the one-lane margin at a longer FMA latency is unknown.
