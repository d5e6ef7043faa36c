First route
===========

The first pass from placement to GDS (``make cts grt route final``, 8 threads). clk runs from its pin on
a trunk of six sg13g2_buf_16 cells, 250 um apart, with a non-default rule of double width and spacing, to
a root at the west end of the band (40 um from the west edge, at the band's mid height). The tree
builder works below the root with leaves of at most 8 pins and a skew bound of 0.3 ns. Delay cells in
front of the aclk tree bring its mean arrival to that of clk. After the tree the constraints are read
again with the tree built, and setup and hold are repaired at both corners with a hold margin of 0.1 ns.

Figures from this run to run 12-shorter-trunk read nominal wire capacitance, and those from run
13-signoff-corners on read sign-off's 1.12 at the slow corner. Overflow counts the tracks over the global
router's derated capacity. Runs that reached GDS give the figures of the final extraction.

Global routing
--------------

The global router ended with 1,407 tracks over the derated capacity on 1,265 gcell edges and none short
of real tracks. The overflow sat at the mouths of the memory channels::

    Metal3     271912   110146   40.51%    4 / 0 / 760
    TopMetal1   42868    13278   30.97%    0 / 1 / 513
    [INFO GRT-9010] 1265 gcell edges exceed the adjusted capacity by 1407 tracks; all have free tracks.

Raising the router's rounds from 30 to 100 gave the same result to the track, so the limit was not the
cause and the change was dropped.

Detailed routing
----------------

Detailed routing stopped with three spacing violations on TopMetal1, all over memories::

    1 at ( 599.64 303.22 ) ... more nets than tracks   (over primal)
    1 at ( 715.92 1289.38 ) ... more nets than tracks  (over factor0)
    1 at ( 1083.00 422.08 ) ... more nets than tracks  (over factor2)
    [WARNING DRT-9910] 3 violations are left after 12 rounds; this layout does not close.

TopMetal1 carries the only vertical wires over a memory, and the stage1 wrapper registers were placed in
the band, so their pin nets crossed primal and factor2 on TopMetal1.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Slow hold WNS
     - Fast hold WNS
   * - Clock tree
     - +0.704 ns
     - +0.150 ns
     - +0.099 ns
   * - Global route
     - +0.080 ns
     - +0.175 ns
     - +0.091 ns
   * - Final, nominal extraction
     - +0.322 ns
     - +0.160 ns
     - +0.054 ns

The first final report showed a hold miss of -0.66 ns at the slow corner. It came from the report
itself, which read the extraction without passing it to the timer, so that every wire counted as zero.
The report now writes the SPEF and reads it back, and the figures above are from that version.

The clock report on this layout (nominal extraction) gave an insertion delay of 2.545 ns and a skew of
0.544 ns over all sinks. The late end was three flops hung on the gated clock of one memory wrapper, and
the early end the memories' own clock pins.

Not checked: sign-off, electrical limits.
