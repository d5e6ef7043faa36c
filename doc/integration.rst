Integration notes
=================

The chip places four arborg_qpe macros in a row, west to east, with engine_id
strapped to 0, 1, 2 and 3. Neighbours abut: the east edge of one macro touches
the west edge of the next, and the chain pins meet with no cell and no routing
between them. The host drives the load chain into the west end of the row and
reads the result chain from the same end. The macro is 1,270.08 um wide and
1,905.12 um high, in the R0 orientation only.

Figures in these notes come from the release run of 1.6 (run record Diodes
after the routed repair, read captures and release 1.6) unless a section
names another run.

Hand-off package
----------------

``make handoff`` builds the package that the chip top reads, from the
engine's signed-off layout, into build/handoff/arborg_qpe for the 140 MHz
macro, build/handoff/arborg_qpe_160 for the 160 MHz grade (GRADE=160) and
build/handoff/arborg_qpe_l2 for the two-lane derivative (GRADE=l2). A package is built only from a
layout whose whole sign-off run passed, and the stream in it is the one that
sign-off checked.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - arborg_qpe.gds
     - stream of the signed-off layout, memories included
   * - arborg_qpe.lef
     - abstract, with obstructions that follow the metal
   * - arborg_qpe.pins
     - pin order by edge, with offsets, layers and directions
   * - arborg_qpe_slow.lib, arborg_qpe_typ.lib, arborg_qpe_fast.lib
     - port timing at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C
   * - arborg_qpe.v, arborg_qpe.pg.v
     - final netlist without and with supply pins, fill and decap cells left
       out, antenna diodes kept
   * - arborg_qpe_slow.spef, arborg_qpe_typ.spef, arborg_qpe_fast.spef
     - sign-off's own extraction at its three corners
   * - arborg_qpe.func.sdc, arborg_qpe.shift.sdc
     - constraints by mode, with every figure a number
   * - manifest.json
     - SHA-256, size and origin of every file, the commit and the sign-off
       verdict

Each Liberty model is written in a session of its own from the functional
constraints without their driving cells, so that no corner takes another's
delays and no arc counts the driver of the clock port. The models carry port
timing against clk and aclk, and the clock insertion delay as
min_clock_tree_path and max_clock_tree_path arcs. They carry no internal
register-to-register paths. The memories' fast view is characterised at
-55 C, not at the cells' -40 C, and it is used as it stands.

In the constraints of the package the port delays count from the register
that -reference_pin names, the one nearest the mean clock arrival. The files
hold no source command and no procedure call. Each is read back in OpenSTA with
the package's netlist and extraction before it is packaged, and its worst
setup and hold slack must lie within 5 ps of sign-off's at every corner. Loads
are in pF and times in ns.

manifest.json holds the keys design, release, commit (with -dirty appended
when the work tree had changes), changed_files, signoff (report path and SHA-256,
verdict, time and version) and files (name, SHA-256, size in bytes and origin
of each file).

Pin-order file
--------------

The pin-order file lists one pin a line after two comment lines::

    # arborg_qpe 1270.080 x 1905.120 um
    # edge offset_um pin layer direction, offsets from the south-west corner
    west 603.120 result_out_data[0] Metal3 output

The edge is west, east, north or south. The offset runs along the edge from
the south-west corner, in x on the north and south edges and in y on the west
and east edges. Every west pin has an east twin at the same offset on the
same layer, so that two macros abut pin to pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - 120 (load_in, result_out)
     - Metal3
   * - east
     - 120 (load_out, result_in)
     - Metal3
   * - north
     - 107 (AXI4-Lite, irq)
     - Metal2
   * - south
     - 24 (clocks, resets, engine_id, scan)
     - Metal2

Abutment
--------

Copies abut east edge to west edge in R0, at the same y. The chain pins then
meet at the same offsets, and the pair's layout and sign-off (arborg_pair)
check one such seam, which stands for every seam of the row. A pin-order check
(``make pair-layout``) holds the 120 chain pins of the package to their
neighbours'. In arborg_pair the west engine is strapped 0 and has s_axi0, irq0,
scan_in[7:0] and scan_out[7:0]. The east engine is strapped 1 and has s_axi1,
irq1, scan_in[15:8] and scan_out[15:8]. Both engines share clk, aclk, rst_n,
aresetn, scan_en and test_mode.

The memories stand 2.88 um off the north, east and south edges, and the kit's
deck generates nBuLay under them to 0.33 um inside their outlines, so the
macro's nBuLay stays 3.21 um from every edge. No row, cell or fill lies in
those gaps. The rest of each edge is the end of a standard-cell row or a row
itself, and shapes of the cells, rails, pins and supply straps reach to the
edge or just past it. ``make edge-report`` measures the nearest drawn shape of
each layer from the release GDS. nBuLay is not drawn. Distances are in um from
the die edge, and a negative figure is a shape that reaches past the edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - West
     - East
     - South
     - North
   * - nBuLay (generated under the memories)
     - none within 10 um
     - 3.21
     - 3.21
     - 3.21
   * - NWell
     - -0.24
     - -0.24
     - 1.75
     - 1.75
   * - Activ
     - 0.00
     - 0.00
     - -0.15
     - -0.15
   * - GatPoly
     - 0.16
     - 0.16
     - 0.39
     - 0.29
   * - Metal1 (rails)
     - 0.00
     - 0.00
     - -0.22
     - -0.22
   * - Metal2 (north and south pins)
     - 0.31
     - 0.20
     - -0.14
     - -0.14
   * - Metal3 (chain pins)
     - 0.00
     - 0.00
     - -0.10
     - -0.10
   * - Metal4
     - 0.38
     - 0.42
     - -0.14
     - -0.14
   * - Metal5
     - 0.34
     - 0.39
     - -0.31
     - -0.31
   * - TopMetal1 (straps and routing)
     - 2.92
     - 2.40
     - -0.63
     - -0.63
   * - Memories
     - 482.72
     - 2.88
     - 2.88
     - 2.88

A neighbour on the west or east edge must be another copy, or a block whose
edge is a standard-cell row of the same kit on the same 3.78 um row grid. The
macro's NWell reaches 0.24 um past those edges, so the neighbour must keep its
own nBuLay at least 2.44 um from the shared edge (2.2 um of NBL.d plus that
overhang), as the macro keeps 3.21 um. The cells' wells and diffusion reach
the edge as they do inside a row, so they abut cleanly with such rows. The
north and south edges are not abutted in the pair. A block placed there must
keep its nBuLay 2.2 um from the edge, and its shapes clear of the macro's by
the kit's spacing rules, counted from the shapes that reach past the edge
(0.63 um for TopMetal1, 0.22 um for Metal1). TopMetal2 is free over the whole
macro.

Antennas
--------

The abstract carries no antenna values for the pins, so the chip's router
cannot see the wire and gates behind them. The macro protects its own side:
a diode (sg13g2_antennanp) stands beside every input pin and beside each gate
that an input drives, so a chip wire that ends on an input pin is protected
from the pin's layer up (Metal2 on the north and south edges, Metal3 on the
west and east), and the chain nets between abutted copies are protected the
same way. Two pins are protected only from Metal3 up, since their diodes
join them through Metal3 while the pin reaches its input buffer's gate on
Metal2: s_axi_araddr[10] on the 160 MHz grade and s_axi_arvalid on the
two-lane derivative, both on the north edge. A chip wire that reaches either
pin on Metal2 needs a diode of the chip's own beside the pin, joined on
Metal2 (make antenna-chip-wires, a 1 mm Metal2 wire on each input pin, finds
these two and no other). An output pin is driven by a buffer inside the macro whose wire to
the pin may climb above the pin's layer, so the chip protects a wire from an
output pin at its own end: a diode beside each gate that a macro output
drives, as the pair's layout does. Inside the macro every memory input that
logic drives, and every gate behind a memory output, has a diode too. The
diodes go in before the first global route, and after each timing repair on
the routed wires any end that a new buffer left without its diode gets one;
``make antenna-diodes`` (and ``make pair-antenna-diodes`` for the pair) checks
the final layout for a diode on the net within 20 um of every input pin and
each gate on its net, and within 80 um of every memory input and each gate
behind a memory output, whose diodes crowd along the memory's edge.

Clocks
------

clk and aclk enter on the south edge, at 466.56 um and 446.88 um. aclk is clk
divided by two in the chip's clock generator, edge-aligned, and both must
reach each macro's pins with the rising edge of aclk within 0.10 ns of the
matching rising edge of clk. The macro's timing assumes this skew in both
directions between the two clocks.

Abutted neighbours must see their clk pins within 0.15 ns of each other. The
chain ports are constrained with minimum input and output delays of -0.15 ns,
so a larger skew between neighbours can break hold on the chains in one
direction or the other, and no cell may be added between the macros to repair
it.

Inside the macro, by ``make clock-report`` at the slow corner with the late
derate, the clock insertion delay is 2.241 ns at most (cap 2.7 ns), the skew
over every sink 0.262 ns (cap 0.6 ns), and the mean arrival of aclk lies
0.031 ns before that of clk. Every copy is the same layout, so one clock branch
per macro balanced to the same length keeps the array at one latency.

Resets
------

rst_n resets the core and aresetn the AXI4-Lite slave and the register file.
Both are common to every macro of an array. Each may be asserted
asynchronously and must be held low for at least four cycles of its clock.
Their release is synchronised inside each macro, and each may be asserted
without the other.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - At the ports while it is asserted
   * - rst_n
     - load_out and result_out carry no valid word, words on load_in and
       result_in are discarded, and a solve in progress is lost without
       result words or interrupt. The AXI4-Lite slave keeps working.
   * - aresetn
     - Every AXI4-Lite ready is low and no response is driven, and irq falls.
       The core keeps running and finishes a solve in progress.

After release, the word present at the third rising edge of the clock that
samples the reset high is the first that the chains take, and the first valid
word leaves one cycle after the fourth, as the interface manual states under
Resets.

Power
-----

The macro's supply pins are TopMetal1 straps, 2.2 um wide, across the whole
core height: 17 on VDD at x = 13.6 + 75.6 k um and 17 on VSS at
x = 51.4 + 75.6 k um, with one short VSS piece at x = 473.42 um by the north
edge. TopMetal2 is left free inside the macro for the chip's
straps, which must cross every TopMetal1 strap of each supply at a pitch of
75.6 um or less. The pair's grid lays them horizontally, 4 um wide, with VDD
at y = 69.14 + 75.6 k um and VSS at y = 31.34 + 75.6 k um from the macro's
south edge, and sign-off feeds the macro's static IR analysis at exactly
those crossings (425 points on each net).

The macro's static IR-drop share is 2% of the supply, with 1% left for the
chip's grid down to the TopMetal1 pins. At the crossings the drop is 0.081%
on VDD and 0.079% on VSS at 44.06 mW, sign-off's power on the workload run
at the typical corner. Idle, with every clock gate closed, the standard cells
take 4.22 mW against 32.46 mW at full load (13.01%, ``make power-ratio``),
and the memories add 2.07 mW at full load by the same run.

Scan
----

The macro has eight scan chains of 698 or 699 flip-flops, with scan_in[7:0]
and scan_out[7:0] on the south edge. Shift runs in the shift mode, with
scan_en and test_mode at 1 and both clocks in phase at 25 MHz (40 ns).
test_mode bypasses the reset synchronisers. Six lockup latches
(sg13g2_dllrq_1) stand where a chain passes from the clk tree to the aclk
tree. ``make scan-sim`` shifts a pattern through every chain of the final
netlist.

Engine ID
---------

engine_id[1:0] enters on the south edge and must be strapped to the macro's
place in the row, 0 at the west end. It is static: a macro takes only the load
words whose tag[11:10] equals it, and tags its result words with it.
From release 1.1, firmware reads the strap in CONFIG[9:8] on each macro's
own AXI4-Lite slave, which shows a wrong strap or two slaves swapped in the
fabric before a problem is sent. Release 1.0 reads 0 there.

Release 1.6 against release 1.5
-------------------------------

Release 1.6 lays each product out again with a changed ECO stage: a diode of
its own beside every edge net end that the stage's buffers had left without
one (section Antennas), and on the 160 MHz grade 31 clock buffers before
registers that take memory read data, so that its slow view gives clk a
minimum period of 6.223 ns, within its 6.25 ns clock, where release 1.5's
gave 6.2516 ns. Every file of each package is new: the stream, the
abstract's obstructions, the Liberty views, the netlists, which list the
diodes, the SPEF and the manifest, which names release 1.6. What a chip top
depends on stays: the cell name, ports, outline, pin order, offsets and
layers of each product equal release 1.5's and so release 1.4's
(scripts/compare_pins.py on the final DEFs against the 1.5 release run's),
and the supply straps, row grid and edge rules above are those of the same
scripts. The constraints and the function are unchanged.

The 160 MHz grade
-----------------

The second grade of the engine, arborg_qpe at 160 MHz, has its package built
by ``make handoff GRADE=160`` into build/handoff/arborg_qpe_160; its manifest
names grade 160.
The two grades have the same function, the same cell name, and the same
outline, pins, pin order and offsets, supply straps and edge distances, so
the chip places either grade in the same site with the same floorplan, and
the sections above hold for both. What the chip top changes between them:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 140 MHz
     - 160 MHz
   * - clk, aclk periods
     - 7.142 ns, 14.284 ns
     - 6.25 ns, 12.5 ns
   * - Liberty views
     - build/handoff/arborg_qpe/arborg_qpe_{slow,typ,fast}.lib
     - build/handoff/arborg_qpe_160/arborg_qpe_{slow,typ,fast}.lib
   * - Full-load power (sign-off, workload run, typical corner)
     - 44.06 mW
     - 49.85 mW
   * - Idle standard-cell power (make power-ratio)
     - 4.22 mW, 13.01% of 32.47 mW
     - 4.70 mW, 12.86% of 36.58 mW
   * - Clock insertion delay, skew, aclk after clk (make clock-report)
     - 2.241 ns, 0.262 ns, -0.031 ns
     - 2.376 ns, 0.322 ns, +0.033 ns
   * - Port budgets
     - chains 2.5 ns, AXI4-Lite and irq 7.1 ns
     - the same absolute budgets

The chain and AXI4-Lite budgets stay absolute at 160 MHz, since the abutting
neighbour and the fabric are no faster. The reset bound of rst_n and
aresetn is one clk period, 6.25 ns.

Mixing the grades in one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row that holds a 140 MHz engine runs at 140 MHz. ``make mixed-chain-timing``
times the load and result chains of a pair with one engine of each grade, in
both orders, by the two packages' Liberty views at the 140 MHz row clock,
every mode and corner: every check passes. With the 140 MHz
engine to the west and the 160 MHz engine to the east, the worst setup slack
on the chains is +2.597 ns and the worst hold slack +0.786 ns; in the other
order +1.496 ns and +0.838 ns. So the two grades may abut
in one row, which then runs at 140 MHz; the pins, straps and edge distances
are the same, so the seam is the one that the pairs of each grade check.

The two-lane derivative
-----------------------

The two-lane derivative of the engine, arborg_qpe with LANES = 2 at 140 MHz,
has its package built by ``make handoff GRADE=l2`` into
build/handoff/arborg_qpe_l2; its manifest names the two-lane derivative. It has the function, registers, ports, pin rules, supply straps and
edge distances of the 140 MHz macro, and CONFIG[1:0] reads 2. Its outline is
its own, so it shares no site with the one-lane macro: a row holds four
derivatives or four one-lane macros, not a mix.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - One-lane 140 MHz macro
     - Two-lane derivative
   * - Outline
     - 1,270.08 x 1,905.12 um
     - 1,395.84 x 2,094.12 um
   * - Row of four, abutted
     - 5,080.32 um wide
     - 5,583.36 um wide
   * - West and east chain pins (offsets from the south edge)
     - 603.120 to 1,102.920 um
     - 597.660 to 1,297.380 um
   * - North pins (offsets from the west edge)
     - 11.520 to 469.440 um
     - 23.520 to 583.200 um
   * - South pins, clk and aclk
     - 13.920 to 466.560 um, clk at 466.560, aclk at 446.880
     - 10.560 to 595.680 um, clk at 595.680, aclk at 570.240
   * - Liberty views
     - build/handoff/arborg_qpe/arborg_qpe_{slow,typ,fast}.lib
     - build/handoff/arborg_qpe_l2/arborg_qpe_{slow,typ,fast}.lib
   * - Full-load power (sign-off, workload run, typical corner)
     - 44.06 mW
     - 58.26 mW
   * - Idle standard-cell power (make power-ratio)
     - 4.22 mW, 13.01% of 32.47 mW
     - 4.20 mW, 9.53% of 44.04 mW
   * - Full-size iteration, one trial
     - 34,538 cycles, 4.05 iterations per 1 ms
     - 22,525 cycles, 6.22 iterations per 1 ms
   * - Clock insertion delay, skew, aclk after clk (make clock-report)
     - 2.241 ns, 0.262 ns, -0.031 ns
     - 2.222 ns, 0.358 ns, +0.019 ns
   * - Spare cells
     - none
     - 630 gates and flops and 210 ties in 70 clusters (arborg_qpe.spares.txt)

The chain pins keep their west and east twins at equal offsets, so two
derivatives abut pin to pin, and the pair of derivatives (arborg_pair_l2)
checks that seam. The chip's TopMetal2 straps keep their pitch and offsets
(75.6 um, VDD at 69.14 um and VSS at 31.34 um from the south edge), and the
derivative's IR-drop analysis feeds each net at their crossings with its
TopMetal1 straps. The chip's
clock branch to each derivative must allow for its insertion delay as for the
macro's.

The package lists the spare cells by kind, instance name and location. The
specification (Two-lane derivative, Spare cells) states what a metal-only
change may use.
