Integration notes
=================

The chip places four arborg_qpe macros in a row, west to east, with engine_id
strapped to 0, 1, 2 and 3. Neighbours abut: the east edge of one macro touches
the west edge of the next, and the chain pins meet with no cell and no routing
between them. The host drives the load chain into the west end of the row and
reads the result chain from the same end.

In this release the memories stand flush with each macro's east edge, and
the kit's generated nBuLay under them comes within 0.4 um of the well of the
next macro's west rows, where rules NBL.b and NBL.d of the kit's DRC deck ask
for 1.5 um and 2.2 um. An abutted row therefore fails those two rules at every
seam. Moving the memories 2.88 um west of the east edge would leave 3.27 um of
PWell there.

Views
-----

The chip top receives the GDS, the LEF, Liberty models at the slow, typical
and fast corners, and the pin-order file, all built by ``make views``. The
Liberty models describe port timing against the clock pins. They carry no
internal register-to-register paths, so the two clock requirements below are
the chip's own to meet.

Clocks
------

clk and aclk must reach each macro's pins with the rising edge of aclk within
0.10 ns of the matching rising edge of clk. The macro's timing assumes this
skew in both directions between the two clocks. aclk is clk divided by two in
the chip's clock generator, edge-aligned.

Abutted neighbours must see their clk pins within 0.15 ns of each other. The
chain ports are constrained with minimum input and output delays of -0.15 ns,
so a larger skew between neighbours can break hold on the chains in one
direction or the other, and no cell may be added between the macros to repair
it.

The macro's clock insertion delay is at most 2.7 ns at the slow corner and is
the same in every copy, so one clock branch per macro balanced to the same
length keeps the array at one latency.

Resets
------

rst_n and aresetn are common to every macro of an array. Each may be asserted
asynchronously and must be held low for at least four cycles of its clock.
Their release is synchronised inside each macro.

Power
-----

The macro's supply pins are TopMetal1 straps across the whole core. TopMetal2
is left free inside the macro for the chip's straps, which must cross every
TopMetal1 strap of each supply at a pitch of 75.6 um or less, as the pair's
grid does with straps 4 um wide. The macro's static IR-drop share is 2% of the
supply, with 1% left for the chip's grid down to the TopMetal1 pins.
