First placement at two lanes
============================

The flow's first run on the real RTL used a copy of rtl/ taken before the core
was committed, at two lanes. It decided the placement settings, and it is kept
for that reason although its RTL was never committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Flat synthesis
     - 52,020 cells, 7,002 registers
   * - Core outline
     - 1,384.80 x 2,079.00 um, 52.97% utilisation
   * - Cell area after scan replacement
     - 872,614 um2
   * - Setup WNS at placement
     - +0.072 ns, timing-driven placement
   * - Setup WNS, placement without timing drive
     - -3.446 ns
   * - Hold WNS (not repaired)
     - -0.687 ns
   * - Memory read path
     - +0.815 ns (factor2)
   * - Density
     - band 45.8%, west strip 39.8%

Placement without timing drive left the operand network's paths into the lane
operand registers 3.4 ns short, because the placer spread the network along
the band while its sources sit at the memory channels. Timing-driven placement
pulled them together, so it stays on in the flow.
