Wrapper regions
===============

To keep the memory wrappers' pin nets off TopMetal1, each wrapper's cells (424 each, registers and clock
gates) were held to the channel on its memory's pin edge by an inclusive region before global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07-first-route
     - With regions
   * - Placement setup WNS
     - -0.193 ns
     - -1.070 ns
   * - Memory read path at placement
     - +1.036 ns
     - -0.112 ns (stage0 read_data[50])
   * - Global route overflow (derated)
     - 1,782 tracks
     - 17,741 tracks, 44 edges short of real tracks
   * - Global route slow setup WNS
     - +0.080 ns
     - -2.483 ns

The regions span the whole length of each channel, and the placer drew the wrapper registers to the
channels' west ends, towards their loads. Read registers of the far bits then lay up to 700 um from their
memory pins, and every wrapper net passed through the channel mouths, which overflowed.

The regions were dropped, and the layout went back to the placement of run 07-first-route.
