Edge gaps and the ECO stage
===========================

The memories now stand 2.88 um off the north, east and south edges (commit e99d21a), which leaves
3.21 um from their nBuLay to every edge against the 2.2 um of NBL.d. The first layout with that floorplan,
built with the flow of commit 40c1641, failed the clock report badly::

    clk    5383 sinks (7 memories)  earliest 2.245  mean 2.603  latest 3.094  skew 0.849 ns
    insertion delay 3.094 ns: target 2.4 missed, cap 2.7 broken
    skew over all sinks 0.849 ns: target 0.4 missed, cap 0.6 broken

Its latest sinks were the write-data registers of u_sram_stage0, behind a leaf buffer (sg13g2_buf_8)
driving 0.25 pF along the channel, and its earliest the memories' own clock pins, 0.36 ns before the
clk mean. The routed clock repair of the route hook improved the skew of clk alone from 751 to 605 ps in its first
round and then undid that round for a single routing violation, which the router placed over
u_sram_factor0 ("fewer wires over blocks"). Each of these causes moved between layouts, so the fixes
below work on the extracted routed trees rather than on the tree builder's estimate.

Fixes
-----

* Leaf clusters span 100 um at most (``-sink_clustering_max_diameter``), less than a memory's height, so
  that no leaf net serves the channels on both sides of a memory.
* The route hook no longer runs the routed clock repair.
* A new ECO stage (``make eco``, flow/eco.tcl) measures the extracted routed trees at the slow corner
  with sign-off's 12% of extra capacitance, and trims them in up to three rounds, each legalized and
  routed incrementally. It puts a delay cell before memory clock pins that lead the clk mean by over
  0.1 ns and before registers that lead it by over 0.15 ns (a delay cell drives a buffer when it serves
  more than one pin), gives the next size to drivers of registers that lag the mean by over 0.15 ns and
  to clock buffers with an edge over 0.18 ns, and extends or resizes the aclk root chain until the two
  means lie within 0.05 ns. The router's routed repair then mends slew, load, setup and hold.
* Global-route repair is skipped. On the layout with short leaf clusters it strung 34 buffers on the
  core reset's recovery paths, from u_core_reset.stage2 round the north channels and back, and the
  routed layout kept 0.04 ns of setup on them.

Layouts
-------

Every layout below has the memories off the edges and was built from the floorplan at 4 threads. The
clock figures are those of ``make clock-report`` (slow corner, late derate, 1.12 times the extracted
capacitance); setup and hold are the flow's final report unless marked as sign-off's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion delay
     - Skew
     - aclk mean minus clk
     - Setup, hold
   * - a: flow of 40c1641
     - 3.094 ns
     - 0.849 ns
     - -0.136 ns
     - +0.583, +0.092 ns
   * - b: a with leaf clusters of 100 um
     - 2.526 ns
     - 0.639 ns
     - -0.336 ns
     - +0.005, +0.075 ns (routed, before the ECO)
   * - c: a with the first ECO (memory pins, aclk, slow edges)
     - 2.584 ns
     - 0.402 ns
     - -0.087 ns
     - +0.696, +0.055 ns (sign-off)
   * - d: a with the ECO that also trims early and late registers
     - 2.640 ns
     - 0.452 ns
     - +0.049 ns
     - +0.631, +0.045 ns
   * - e: b with the ECO of d
     - 2.341 ns
     - 0.327 ns
     - +0.006 ns
     - +0.026, +0.018 ns (sign-off)
   * - f: e without the routed clock repair
     - 2.216 ns
     - 0.295 ns
     - +0.001 ns
     - +0.036, +0.034 ns
   * - g: f without global-route repair, final ECO (commit f5ff7a6)
     - 2.264 ns
     - 0.335 ns
     - +0.013 ns
     - +0.614, +0.048 ns (sign-off)

Before the ECO, the routed trees of these layouts lay between 2.44 and 3.09 ns of insertion delay and
0.64 and 0.85 ns of skew; after it, between 2.22 and 2.64 ns and 0.30 and 0.45 ns, every one within
both caps. Sign-off's clocks check failed layout e on 26 register clock pins at 182 ps of slew at the
typical corner (limit 150 ps). Each was driven by one of the ECO's delay cells that served a whole
group of registers. The final ECO gives such a cell a buffer and sizes up the driver of any sink whose
edge is slow, and layout g passed sign-off's slack, electrical, clocks and routing checks::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=3.6097e+06 period_ns=7.142 setup_slack_ns=0.61441 hold_slack_ns=0.047775

The ECO report of layout g::

    routed database: insertion 2.444 ns, skew 0.684 ns, aclk mean minus clk -0.146 ns
    routed database: setup 0.537 ns, hold 0.058 ns, 46 pins over the flow slew limit
    round 1: insertion 2.264 ns, skew 0.369 ns, aclk mean minus clk +0.014 ns
    round 2: insertion 2.264 ns, skew 0.335 ns, aclk mean minus clk +0.013 ns
    round 3: the clock trees need no trim
    after the stage: setup 0.539 ns, hold 0.048 ns, 28 pins over the flow slew limit

The pins over the flow's slew limit are counted against its own limit of 1 ns, not Liberty's, which
sign-off's electrical check holds.

Open
----

The reset recovery paths from u_core_reset.stage2 still run through a long chain of repair buffers
(19 cells on layout g), and their slack moves most between layouts. The ECO trims follow the measured
tree, so they hold the caps while the tree below them changes, but each layout still needs its own
trims.
