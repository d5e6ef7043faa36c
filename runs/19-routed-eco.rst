Routed ECO
==========

flow/eco.tcl repairs slew, load and setup on the routed database (``make eco``). It reads
routed.odb, extracts once and reads the extraction at each corner with sign-off's capacitance factor,
and lists the pins over their slew or load limit. The driver of each such net is sized up within its
family until the net meets its limits at both corners, and a net that its largest cell cannot carry
gets an sg13g2_buf_4 halfway between the driver and its loads. Setup is repaired to 0.05 ns by one size
step at a time on the worst path, kept only if hold at the fast corner stays at or above its value
before. The new and resized cells are legalised with every other cell LOCKED, the touched nets lose
their wires inside an incremental global route, and detailed routing, antenna repair and fill follow.

The first run read the layout of run 16-final (build/arborg_qpe/routed.odb) at 6 threads::

    before: slow corner, 479 pins over their slew or load limit
    before: fast corner, 449 pins over their slew or load limit
    before: slow setup wns -0.079 ns, fast hold wns 0.039 ns
    setup: _51895_ sized sg13g2_nand2_1 to sg13g2_nand2_2, worst slack -0.079 to 0.052 ns
    edits: 29, cells new or resized: 29
    nets rerouted: 101
    [WARNING DRT-9910] 258 violations are left after 4 rounds; this call does not close the route.

Of the 479 pins, 448 are memory read outputs, whose Liberty limit of 0 fF sign-off does not count, and
which the stage leaves alone. The other 31 are the pins that sign-off lists at the slow corner, less
u_core.u_sram_factor0.u_macro/A_WEN. Twenty-five nets were mended by one size step (buf_1 to buf_2,
inv_1 to inv_2, sdfrbpq_1 to sdfrbpq_2), and the three nets behind the worst slew (_23559_, _23877_,
_23923_, 2.84 ns against 2.507) took a buffer each.

Detailed routing ended with 240 violations (175 Metal Spacing, 57 Short, 5 LoosePatch, 2 Cut Short,
1 Min Width), most of them over u_core.u_sram_factor0.u_macro, and the stage stopped there. The halfway
place of the three buffers lies over a memory, so the legaliser moved them into a channel and their
nets crossed the memory again on TopMetal1. The result was not read by sign-off, and the stage is not
yet in the chain to the final stage, so ``make final`` still gives the layout of run 16-final.

Open:

* buffers placed in the channel nearest the driver, and a second detailed route where the first one
  stops short;
* A_WEN of u_core.u_sram_factor0, which sign-off reads at 0.738 ns against 0.595 (slow), 0.605 against
  0.476 (typical) and 0.504 against 0.38 (fast), while the flow's extraction reads it within its limit;
* sign-off's slack and electrical checks on an ECO layout.
