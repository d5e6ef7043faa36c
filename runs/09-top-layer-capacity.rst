TopMetal1 capacity
==================

Runs 07-first-route left three TopMetal1 spacing violations over memories. The global router counted
TopMetal1 at 85% of its tracks (the 0.15 adjustment of the upper layers), but a TopMetal1 via needs
3.21 um against a track pitch of 2.28 um, and over a memory the vias also have to land between the
memory's Metal5 straps (2 um in every 10 um). The routing hook before global routing
(``flow/route_layers.tcl``) now derates TopMetal1 by 0.3 everywhere and by a further 0.5 over each
memory.

.. list-table::
   :header-rows: 1

   * - Setting
     - Derated overflow (tracks)
     - Detailed route violations
     - Final slow setup WNS
   * - 0.15 (run 07-first-route)
     - 1,407
     - 3
     - +0.322 ns
   * - 0.3 everywhere
     - 1,898
     - 1 (over factor2)
     - not run
   * - 0.3, and 0.5 over memories
     - 4,898
     - 0
     - -0.198 ns

Every gcell edge over the derated capacity still had free tracks in all three. With the memories
derated, the wires between the band and the upper channels go round through the channel mouths, and two
paths became late once routed::

    u_core.u_sequencer.busy -> u_core.g_memory_gate[0] (clock gating check)
      _29108_/Y (sg13g2_nor3_2)   cap 0.24 pF   slew 2.37   delay 1.85
      slack -0.20
    u_core.u_operand_net.record4[103] -> u_core.u_lane[0].op_c[30]
      _50804_/Y (sg13g2_o21ai_1)  cap 0.13 pF   slew 1.93   delay 1.82
      slack -0.05

The gating check fails because the memory gate sits at its memory while its enable comes from the
sequencer, and the gate's clock arrives 1.1 ns before the registers'. The
clock report gave 2.653 ns of insertion delay and 0.580 ns of skew (nominal extraction).
