Placement at one lane
=====================

The first placement of the committed design, after LANES was set to 1
(commit 870b6ea), with ``make ci-flow`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Flat synthesis
     - 33,689 cells, 5,587 registers
   * - Cell area after scan replacement
     - 630,069 um2 (549,081 before)
   * - Core outline
     - 1,270.08 x 1,905.12 um, 53.00% utilisation, height over width 1.500
   * - Datapath band
     - 516.3 to 1,190.0 um, density 41.8%
   * - West strip density
     - 35.7%
   * - Setup WNS and TNS
     - -0.173 ns, -0.173 ns (one endpoint)
   * - Hold WNS (not repaired)
     - -0.704 ns
   * - Memory read path
     - +1.029 ns (primal)

The only failing endpoint is a lane operand register::

    u_core.u_operand_net.record4[103]$_DFFE_PP_/Q   0.39
    _50206_/Y (sg13g2_nand4_1)   slew 1.74   delay 1.49   5.25
    _50208_/Y (sg13g2_nand3b_1)  slew 0.80   delay 1.18   6.43
    u_core.u_lane[0].op_c[3]$_DFFE_PP_/D                  6.71
    slack (VIOLATED)                                      -0.17

A nand4 of the smallest drive feeds a long wire into the lane, which the
placement's repair did not buffer. The path is within the 5% of the period
that placement may miss by, and timing repair after the clock tree is
expected to size the driver. The asynchronous reset recovery paths from the
core's reset synchroniser have +1.29 ns through a chain of placement
buffers; the reset gets a buffer tree of its own after the clock tree.

Placement of the units, from the mean position of each unit's registers
(the combinational cells carry no unit name in the flat netlist):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Mean x (um)
     - Mean y (um)
     - In the band
   * - Lane
     - 726
     - 256
     - 532
     - 36%
   * - Divider
     - 170
     - 389
     - 669
     - 99%
   * - Clip unit
     - 476
     - 221
     - 755
     - 100%
   * - Sequencer
     - 767
     - 326
     - 1,271
     - 46%
   * - Address generators
     - 484
     - 437
     - 1,538
     - 0%
   * - Operand network
     - 1,410
     - 625
     - 916
     - 82%
   * - Memory wrappers
     - 1,015
     - 869
     - 998
     - 37%
   * - AXI4-Lite slave and register file
     - 217
     - 276
     - 1,170
     - 72%
   * - Load chain
     - 232
     - 947
     - 962
     - 100%
   * - Result chain
     - 88
     - 607
     - 816
     - 100%

The divider, the clip unit and the operand network sit in the band as
planned, with the divider and clip unit at its west end. The sequencer lies
just north of the band and the address generators further north in the west
strip. The lane sits at the south edge of the band rather than across it,
because with one lane the band is wider than the lane needs, and the AXI4-Lite
slave and register file sit in the middle of the west strip, nearer the
core's status registers than their north pins. Both are free placements that
meet timing, and no region constraint was added.

Not checked: hold, clock tree, routing and every sign-off check after
placement.
