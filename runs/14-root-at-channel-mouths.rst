Root at the channel mouths
==========================

To cut the insertion delay, the root moved from 40 um to 440 um from the west edge, still at the band's
mid height but at the x of the channel mouths, straight above the clk pin. The trunk shrank from 1,279 um
with six cells to 879 um with four, and the branches to the channels lost the run back east. Four runs
were made from there (all with the scaled estimates of run 13-signoff-corners):

.. list-table::
   :header-rows: 1

   * - Variant
     - Final slow setup WNS
     - Insertion delay
     - Skew
     - Route violations
   * - Routed clock repair judged by skew
     - -1.122 ns
     - 2.595 ns
     - 0.600 ns
     - 0
   * - Routed clock repair judged by slack, then a routed timing repair
     - -0.225 ns
     - 2.516 ns
     - 0.725 ns
     - 0
   * - As above, with delay cells before the memories' clock pins
     - -0.216 ns
     - 2.731 ns
     - 0.831 ns
     - 1
   * - Clock repair judged by skew, then the routed timing repair
     - -0.318 ns
     - 2.641 ns
     - 0.647 ns
     - 0

The insertion delay fell by 0.15 to 0.25 ns, but the routed skew of clk rose to 0.65 to 0.70 ns before any
repair, against 0.45 with the root at 40 um, with the memory branches late by about 0.3 ns against the
core units. The clock repair then cost up to 0.33 ns of setup, the routed timing repair gave most of it
back and undid part of the skew gain, and the memories' own clock pins (0.2 to 0.3 ns early) could not be
lifted without raising the insertion delay past the cap. No variant met both caps, and the series was
stopped there. The root went back to 40 um.
