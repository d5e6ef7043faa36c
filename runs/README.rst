Runs
====

Each row is a run that decided something. The record of each run gives the
report lines, the diagnosis and what followed. Slacks are at the slow corner
with the 5% derate and the 0.21 ns setup uncertainty, from the flow's own
timer unless a record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 8 8 8 8 8 10

   * - Run
     - Commit or state
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01-sizing
     - a386d7a
     - synthesis
     -
     -
     -
     -
     -
     -
   * - 02-first-placement
     - LANES = 2, uncommitted RTL
     - global placement
     - +0.072
     - 0
     - -0.687
     -
     -
     - 872,614
   * - 03-placement-one-lane
     - 870b6ea
     - global placement
     - -0.173
     - -0.173
     - -0.704
     -
     -
     - 630,069
   * - 04-pair-views
     - engine database 6c8f98883cf3, uncommitted views
     - engine views
     -
     -
     -
     -
     -
     -
   * - 05-pair-layout
     - engine database 6c8f98883cf3, uncommitted pair flow
     - pair routed, flat timing
     - +0.342
     - 0
     - +0.176
     -
     - 0
     - 7,356 (pair cells only)
   * - 06-scan-stitch
     - 870b6ea, stitched chains (uncommitted)
     - global placement
     - -0.193
     - -0.193
     - -0.714
     -
     -
     - 642,601
   * - 07-first-route
     - 870b6ea, first clock tree and route flow
     - GDS
     - +0.322
     - 0
     - +0.160
     - 1,407 (0 short)
     - 3
     - 688,213
   * - 08-wrapper-regions
     - as 07, wrapper regions
     - global route
     - -2.483
     - -90.105
     - -0.110
     - 17,741 (44 edges short)
     -
     - 696,893
   * - 09-top-layer-capacity
     - as 07, TopMetal1 derated
     - GDS
     - -0.198
     - -0.248
     - +0.164
     - 4,898 (0 short)
     - 0
     - 692,595
   * - 10-unit-gates-at-root
     - as 09, unit gates at the root
     - GDS
     - +0.500
     - 0
     - +0.174
     - 5,245 (0 short)
     - 0
     - 691,167
   * - 11-routed-clock-repair
     - as 10, routed clock repair
     - GDS
     - +0.342
     - 0
     - +0.181
     - 3,460 (0 short)
     - 0
     - 687,238
   * - 12-shorter-trunk
     - as 11, three trunk cells
     - GDS
     - +0.219
     - 0
     - +0.094
     - 3,427 (0 short)
     - 0
     - 688,289
   * - 13-signoff-corners
     - as 11, scaled estimates and margins
     - GDS
     - -0.197
     - -0.197
     - +0.110
     - 4,068 (0 short)
     - 0
     - 686,945
   * - 14-root-at-channel-mouths
     - as 13, root at 440 um (best of four)
     - GDS
     - -0.225
     - -0.236
     - +0.198
     - 4,252 (0 short)
     - 0
     - 690,337
   * - 15-routed-timing-repair
     - as 11, routed timing repair
     - GDS
     - -0.079
     - -0.079
     - +0.210
     - 3,460 (0 short)
     - 0
     - 688,677
   * - 16-final
     - settings of 11, uncommitted
     - GDS
     - -0.079
     - -0.079
     - +0.196
     - 3,460 (0 short)
     - 0
     - 687,238
   * - 17-first-signoff
     - 8cd2fa3
     - whole sign-off
     - -0.110
     - -0.110
     - +0.018
     -
     - 0
     - 687,238
   * - 18-trunk-at-pin
     - as 16, three trunk cells, first at the pin
     - GDS
     - -0.353
     - -0.457
     - +0.163
     - 4,747 (0 short)
     - not kept
     - 686,981
   * - 19-routed-eco
     - as 16, routed ECO (uncommitted)
     - detailed route of the ECO
     - +0.052 (before routing)
     -
     - +0.039 (before routing)
     -
     - 240
     -
   * - 20-closure
     - 046119d
     - GDS and whole sign-off
     - +0.353
     - 0
     - +0.089
     - 5,160 (0 short)
     - 0
     - 697,290
   * - 21-signoff
     - 4e64955, layout of 046119d
     - SIGNOFF PASS of arborg_qpe
     - +0.357 (sign-off)
     - 0
     - +0.090 (sign-off)
     -
     - 0
     - 697,290
   * - 22-seam-drc
     - memories 2.88 um off the east edge, uncommitted
     - GDS, sign-off's slack, electrical, routing and clocks
     - +0.132 to -0.067
     -
     - +0.043 to +0.074
     -
     - 0
     - 695,554 to 699,569
   * - 23-pair-signoff
     - 908aca2
     - SIGNOFF OPEN of arborg_pair
     - -0.394 (sign-off, tool row)
     -
     - -1.793 (sign-off, tool row)
     -
     - 15 seam markers
     - 7,356 (pair's own cells)
   * - 24-edge-gaps-and-eco
     - memories 2.88 um off the edges, seven layouts to f5ff7a6
     - GDS, sign-off's slack, electrical, clocks and routing
     - +0.614 (sign-off, layout g)
     - 0
     - +0.048 (sign-off, fast corner, layout g)
     -
     - 0
     - 696,855 (layout g)
   * - 25-release
     - 0dbcbc6, then 817f5d1 (v1.0), clean checkouts
     - make signoff: SIGNOFF PASS of arborg_qpe, SIGNOFF OPEN of arborg_pair on its two 'tool:' rows
     - +0.614 (sign-off)
     - 0
     - +0.048 (sign-off, fast corner)
     -
     - 0 at both levels
     - 696,855
   * - 26-engine-id-eco
     - d515a19, clean checkout (power check timed out; not tagged), then 48d2d97 (v1.1), clean checkout
     - make signoff: the 1.0 database and the ECO on it; SIGNOFF PASS of arborg_qpe-eco, SIGNOFF OPEN of
       arborg_pair-eco on its two 'tool:' rows
     - +0.614 (sign-off)
     - 0
     - +0.048 (sign-off, fast corner)
     -
     - 0 at both levels
     - 696,929
   * - 27-grade-160, runs 1 to 3 (160 MHz grade, outline sized from the netlist)
     - uncommitted grade flow
     - final
     - -0.016, -0.033, +0.076
     -
     - +0.089, +0.074, +0.053 (fast)
     -
     -
     - 
   * - 27-grade-160, runs 4 to 8 (the 140 MHz outline)
     - uncommitted grade flow; run 8 is 989ffcc
     - final
     - -0.062, -0.021, -0.409, +0.067, +0.088
     -
     - +0.081, +0.002, +0.025, -0.049, +0.002 (fast)
     -
     -
     - 695,884 (run 8)
   * - 27-grade-160, run 8
     - 989ffcc, development tree
     - sign-off of arborg_qpe_160: every check but record passed (no row yet in runs/signoff.csv)
     - +0.120 (sign-off)
     - 0
     - +0.006 (sign-off)
     -
     - 0
     - 695,884
   * - 27-grade-160, release run of 1.2
     - d409c36 (v1.2), clean checkout
     - make signoff: both products; SIGNOFF PASS of arborg_qpe_160 and arborg_qpe-eco, SIGNOFF OPEN of both
       pairs on their two 'tool:' rows
     - +0.120 (160 MHz), +0.614 (140 MHz), sign-off
     - 0
     - +0.006 (160 MHz), +0.048 (140 MHz), sign-off
     -
     - 0 at both levels of both grades
     - 695,884 (160 MHz), 696,929 (140 MHz)
   * - 28-two-lane-derivative, runs 1 to 3 (root moved, spare cells)
     - uncommitted derivative flow
     - final; sign-off of runs 1 (timing) and 3 (every check but record)
     - -0.035, +0.357 (flow), +0.171 (sign-off)
     - 0
     - +0.061 (sign-off), +0.096 (flow), +0.051 (sign-off)
     -
     - 0 (run 3)
     - 987,180 (run 3)
   * - 28-two-lane-derivative, lane regions and placement density
     - uncommitted derivative flow
     - global placement
     - +0.355 (regions), +0.463 (0.65), +0.191 (0.75)
     - 0
     -
     -
     -
     -
   * - 28-two-lane-derivative, run 4
     - 38c6548 and later, development tree
     - sign-off of arborg_qpe_l2: SIGNOFF PASS; arborg_pair_l2 OPEN on its two 'tool:' rows
     - +0.390 (sign-off)
     - 0
     - +0.145 (sign-off)
     - 5,201 tracks at global route
     - 0
     - 993,900
   * - 28-two-lane-derivative, run 5 (undone)
     - 011891c, development tree
     - sign-off of arborg_qpe_l2: every check but electrical (323.6 fF on one net)
     - +0.391 (sign-off)
     - 0
     - +0.139 (sign-off)
     -
     - 0
     - 994,230
   * - 28-two-lane-derivative, release run of 1.3
     - 5778e85 (v1.3), clean checkout
     - make signoff: three products; SIGNOFF PASS of arborg_qpe_l2, arborg_qpe_160 and arborg_qpe-eco,
       SIGNOFF OPEN of the three pairs on their two 'tool:' rows
     - +0.390 (two-lane), +0.120 (160 MHz), +0.614 (140 MHz), sign-off
     - 0
     - +0.145 (two-lane), +0.006 (160 MHz), +0.048 (140 MHz), sign-off
     -
     - 0 at both levels of every product
     - 993,900 (two-lane)
   * - 29-abort-settle, 140 MHz macro, first layout
     - f40fd71 before flow/eco_repair_140.tcl
     - final; sign-off slack, electrical, clocks: FAIL (hold, 165 pins over slew at slow)
     - +0.536, sign-off
     - 0
     - -0.037, sign-off
     -
     - 0
     - 701,654
   * - 29-abort-settle, 140 MHz macro, setup pass before the routed repair
     - f40fd71
     - final; sign-off PASS
     - +0.054, sign-off
     - 0
     - +0.064, sign-off
     -
     - 0
     - 706,888
   * - 29-abort-settle, 160 MHz grade and two-lane derivative, laid out afresh
     - f40fd71
     - final; sign-off PASS
     - +0.095 (160 MHz), +0.152 (two-lane), sign-off
     - 0
     - +0.012 (160 MHz), +0.131 (two-lane), sign-off
     -
     - 0
     - 691,938 (160 MHz), 992,470 (two-lane)
   * - 29-abort-settle, release run of 1.4
     - 968f031 (v1.4), clean checkout
     - make signoff: three products, 55 of 55 steps; SIGNOFF PASS of arborg_qpe, arborg_qpe_160 and
       arborg_qpe_l2, SIGNOFF OPEN of the three pairs on their narrowed 'tool:' rows
     - +0.054 (140 MHz), +0.095 (160 MHz), +0.152 (two-lane), sign-off
     - 0
     - +0.064 (140 MHz), +0.012 (160 MHz), +0.131 (two-lane), sign-off
     -
     - 0 at both levels of every product
     - 706,888 (140 MHz)
   * - 30-antenna-diodes, run 1 (diodes legalized with the rows)
     - uncommitted flow
     - final
     - -2.566 (160 MHz)
     - -2.566
     - -0.020 (160 MHz)
     -
     - 0
     - 701,645 (160 MHz)
   * - 30-antenna-diodes, run 3 (diodes legalized alone)
     - uncommitted flow
     - sign-off of arborg_qpe: every check but routing and drc (one TopMetal1 notch)
     - +0.319 (140 MHz), sign-off
     - 0
     - +0.132 (140 MHz), sign-off
     -
     - 1 (140 MHz)
     - 722,369 (140 MHz)
   * - 30-antenna-diodes, run 4 (rule check of the ECO stage's wires)
     - df6bcc4, development tree
     - make signoff: SIGNOFF PASS of the three macros; the pairs failed on items outside their rows
     - +0.322 (140 MHz), +0.007 (160 MHz), +0.078 (two-lane), sign-off
     - 0
     - +0.132 (140 MHz), +0.028 (160 MHz), +0.151 (two-lane), sign-off
     -
     - 0
     - 722,405 (140 MHz)
   * - 30-antenna-diodes, release run of 1.5
     - c72c665 (v1.5), clean checkout
     - make signoff: three products, 60 of 61 steps (the 160 MHz exit criteria fail on arborg_pair_160's
       listed miss); SIGNOFF PASS of the three macros, SIGNOFF OPEN of the three pairs
     - +0.322 (140 MHz), +0.007 (160 MHz), +0.078 (two-lane), sign-off
     - 0
     - +0.132 (140 MHz), +0.028 (160 MHz), +0.151 (two-lane), sign-off
     -
     - 0 at both levels of every product
     - 722,405 (140 MHz)
   * - 31-diodes-after-repair, runs 1 to 3 (ECO stage on release 1.5's routed databases)
     - uncommitted flow
     - ECO stage of the 160 MHz grade
     - +0.009, +0.013, +0.017 (160 MHz), flow
     - 0
     - +0.073, +0.079, +0.079 (160 MHz), flow
     -
     -
     -
   * - 31-diodes-after-repair, run 4 (a diode of its own at each end)
     - 8b134e2, development tree
     - make signoff: 67 of 67 steps; SIGNOFF PASS of the three macros, SIGNOFF OPEN of the three pairs on
       their 'tool:' rows alone
     - +0.322 (140 MHz), +0.035 (160 MHz), +0.078 (two-lane), sign-off
     - 0
     - +0.132 (140 MHz), +0.051 (160 MHz), +0.151 (two-lane), sign-off
     -
     - 0
     - 725,696 (140 MHz)
   * - 31-diodes-after-repair, release run of 1.6
     - 0dee55f (v1.6), clean checkout
     - make signoff: three products, 67 of 67 steps in 106 min 12 s; SIGNOFF PASS of the three macros,
       SIGNOFF OPEN of the three pairs on their 'tool:' rows alone
     - +0.322 (140 MHz), +0.035 (160 MHz), +0.085 (two-lane), sign-off
     - 0
     - +0.132 (140 MHz), +0.053 (160 MHz), +0.145 (two-lane), sign-off
     -
     - 0 at both levels of every product
     - 725,686 (140 MHz)
Clock figures by layout
-----------------------

Insertion delay and skew over every sink at the slow corner with the late derate, and the mean arrival
of aclk minus that of clk, from ``make clock-report`` or the clock report of each record. They show how
far the clock trees moved between layouts.

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion delay (ns)
     - Skew (ns)
     - aclk minus clk (ns)
   * - 11-routed-clock-repair
     - 2.686
     - 0.434
     -
   * - 12-shorter-trunk
     - 2.771
     - 0.669
     -
   * - 14-root-at-channel-mouths, four variants
     - 2.516 to 2.731
     - 0.600 to 0.831
     -
   * - 16-final
     - 2.789
     - 0.468
     - +0.137
   * - 18-trunk-at-pin
     - 2.595
     - 0.643
     - +0.145
   * - 20-closure (046119d)
     - 2.536
     - 0.521
     - -0.057
   * - 22-seam-drc, four variants
     - 2.571 to 2.845
     - 0.493 to 0.773
     - -0.087 to +0.183
   * - 24-edge-gaps-and-eco, a and b (no ECO)
     - 2.526 to 3.094
     - 0.639 to 0.849
     - -0.336 to -0.136
   * - 24-edge-gaps-and-eco, c to g (ECO stage)
     - 2.216 to 2.640
     - 0.295 to 0.452
     - -0.087 to +0.049
   * - 24-edge-gaps-and-eco, g (f5ff7a6)
     - 2.264
     - 0.335
     - +0.013
   * - 26-engine-id-eco (d515a19 and 48d2d97)
     - 2.264
     - 0.334
     - +0.014
   * - 27-grade-160, runs 1 to 3 (160 MHz grade)
     - 2.413 to 2.537
     - 0.293 to 0.371
     -
   * - 27-grade-160, run 8 (989ffcc) and release run of 1.2 (d409c36)
     - 2.402
     - 0.289
     - -0.007
   * - 28-two-lane-derivative, runs 1 to 3 (two-lane derivative)
     - 2.894, 2.372, 2.422
     - 0.495, 0.371, 0.457
     - +0.041, +0.004, +0.013
   * - 28-two-lane-derivative, runs 4 and 5
     - 2.269, 2.269
     - 0.423, 0.390
     - -0.044, -0.045
   * - 29-abort-settle, 140 MHz, 160 MHz and two-lane layouts of release 1.4
     - 2.322, 2.380, 2.209
     - 0.350, 0.322, 0.354
     - -0.043, +0.024, +0.020
   * - 30-antenna-diodes, 140 MHz, 160 MHz and two-lane layouts of release 1.5
     - 2.241, 2.351, 2.223
     - 0.262, 0.297, 0.358
     - -0.031, +0.046, +0.024
   * - 31-diodes-after-repair, 140 MHz, 160 MHz and two-lane layouts of release 1.6
     - 2.241, 2.376, 2.222
     - 0.262, 0.322, 0.358
     - -0.031, +0.033, +0.019

runs/signoff.csv holds the main figures of the last whole sign-off run of each configuration, written by
``signoff run CONFIGURATION --record`` (``SIGNOFF_RECORD=1 make signoff``), and sign-off's record check
compares each later run against it. The rows of arborg_qpe-eco and arborg_pair-eco are those of release
1.1's ECO, which runs at v1.3.
