Memories off the east edge
==========================

The first whole sign-off run of arborg_pair failed drc at the seam between the two engines::

    fail rule/NBL.b: 13 of '5.3.NBL.b : Min. nBuLay space or notch (same net) is 1.5 um' at (1299.99, 1252.47) ...
    fail rule/NBL.d: 2 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (1300.38, 1339.34) ...

The kit's deck generates nBuLay under every NWell wider than about 3 um, so the memories of u_engine0,
which stand flush with its east edge, carry nBuLay to 0.33 um inside that edge. The well of
u_engine1's west rows starts 0.06 um inside the other side. Each engine alone passes drc, because
nothing stands beyond its edges, but every seam of an abutted row fails.

The planned fix is to stand both memory groups 2.88 um (six sites) west of the east core edge and to cut
the row pieces that this leaves east of each memory, so that no cell or fill puts a well there (cut_rows
with a least row width of 10 um). By the markers' places that leaves 3.27 um of PWell at the seam; no
pair was laid out and checked by DRC with it. It moves every memory, so
the layout was built again from the floorplan (2 min 40 s at 4 threads):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final slow setup WNS
     - Insertion delay
     - Skew
     - aclk mean minus clk
   * - Commit 046119d, memories flush
     - +0.353 ns
     - 2.536 ns
     - 0.521 ns
     - -0.057 ns
   * - Memories 2.88 um off the edge
     - +0.132 ns
     - 2.595 ns
     - 0.517 ns
     - +0.169 ns
   * - As above, aclk balanced again on the routed trees
     - +0.130 ns
     - 2.571 ns
     - 0.493 ns
     - +0.065 ns
   * - As above, leaf clusters at most 100 um across
     - -0.067 ns
     - 2.618 ns
     - 0.773 ns
     - +0.183 ns
   * - As above, buffers before each memory clock pin that leads the mean by over 0.15 ns
     - -0.027 ns
     - 2.845 ns
     - 0.552 ns
     - -0.087 ns

The aclk delay cells are chosen on placement estimates, and routing moved the two trees' means apart
by -0.13 to +0.17 ns over the layouts of runs 20 and 22. A balance step on the routed trees took
out the delay cell next to the aclk port while aclk was late and rerouted its net; on the second layout
it brought aclk from 0.151 to 0.065 ns after clk by the flow's reading. Sign-off then passed slack
(+0.108 ns setup, +0.055 ns hold), electrical and routing, but clocks failed on four register clock pins
at 180 ps of slew at the typical corner (limit 150 ps). Their leaf buffer drove sinks in two channels on
either side of u_sram_factor1, and its net ran 1,195 um round the memory. Bounding the leaf clusters to
100 um, less than a memory's height, gave a different tree whose routed skew the clock repair could not
reduce (its round was undone for one routing violation), and the balance step could only have taken out
a 0.69 ns delay cell, so it left aclk late.

In the last three layouts the memories' clock pins were the earliest sinks, 0.2 to 0.35 ns before the
registers' mean, because each hangs straight off its gate. Twelve buffers before them (placement
estimates) brought the skew within its cap, but that tree came out 0.3 ns later overall. No layout with
the memories off the edge met every cap within the session, so arborg_qpe keeps the
signed-off layout of 046119d, and the seam markers stand in signoff/pending. Open:

* a leaf clustering that keeps each leaf net on one side of a memory without disturbing the rest of
  the tree;
* a routed aclk balance that resizes its delay cells rather than only taking one out;
* the routed clock repair's rounds, which are undone by a single routing violation.
