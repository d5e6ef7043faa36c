First pair layout
=================

The pair was synthesized with both engines as boxes, laid out around the engine views of run
04-pair-views, and timed flat with both engines' final netlists and SPEF (``make pair-synth pair-layout
pair-timing``, 4 threads).

Layout
------

The die is 2,600.64 x 1,965.60 um. The engines abut at x = 1,300.32 um inside a margin of 30.24 um (8
rows, 63 sites), so that their pins stay on the pair's track grid. Each port takes the layer and offset of
the engine pin behind it, and a port that reaches both engines sits midway between their pins. All 120
chain nets join two pins that touch at the shared edge, and none has a wire or a cell after routing.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Port buffers (sg13g2_buf_4)
     - 486
   * - Clock root and leaf buffers (sg13g2_buf_16)
     - 6
   * - Ties on engine_id (3 sg13g2_tielo, 1 sg13g2_tiehi)
     - 4
   * - Fill cells
     - 14,926

The four outputs tied to 0 inside the engines (bit 0 of each BRESP and RRESP) get no buffer. The
TopMetal2 straps (4.0 um wide, 75.6 um pitch) are the pair's supply pins and join the engines' TopMetal1
straps by vias alone.

The first route left 778 Metal2 violations at the north and south pins of both engines::

    Violations left: 520 Short on Metal2, 258 Metal Spacing on Metal2.
    15 at ( 58.46 1934.84 ) - ( 76.42 1936.10 ): pins or wires hemmed in by obstructions or supply wires

The abstract then blocked every used layer over the whole engine, and the engine's grid vias reach
0.63 um past its edge, so the blockage covered those pins. An abstract whose obstructions follow the
metal, with the signal layers blocked at the pair level over each engine less a 2 um ring, routed with no
violation.

Timing
------

Flat timing, one mode and corner in each session, with port budgets from the mean clock arrival over
both engines' registers:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Load chain setup, hold (ns)
     - Result chain setup, hold (ns)
   * - func, slow
     - 0.342
     - 0.176
     - 1.811, 1.791
     - 2.868, 1.578
   * - func, fast
     - 2.810
     - 0.018
     - 4.828, 0.701
     - 5.248, 0.613
   * - shift, slow
     - 18.452
     - 0.176
     - 34.669, 1.791
     - 35.726, 1.578
   * - shift, fast
     - 19.238
     - 0.018
     - 37.686, 0.701
     - 38.106, 0.613

The load chain has 78 timed ends from u_engine0 into u_engine1 and the result chain 44 from u_engine1
into u_engine0. The fast corner used the engine's single extraction. The flat timing failed as it should
with the engine SPEF missing (an error while reading) and with the functional clock set to 3.0 ns
(setup WNS -3.923 ns, "func slow: FAIL").

Sign-off, partial
-----------------

``signoff run signoff/arborg_pair.toml --only macros,grid,routing,antenna,placement,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions`` passed macros, grid, routing, antenna, placement,
corners, clocks, electrical, constrained and exceptions, and failed three checks.

* parasitics: the 120 chain nets carry no parasitics, because they have no wire by design.
* slack: hold misses by 2.33 ns at slow (1.02 ns at fast) on 258 inputs, and scan_out misses setup by
  0.58 ns in func. Sign-off times the pair by the engine's Liberty as given. The pair has no register
  outside the engines, so the port budgets count from the clock edge at the port, while the model's arcs
  contain the engine's insertion delay (a hold constraint of 2.114 ns on s_axi_wstrb[1]). The same
  constraints pass flat, where the budgets count from the engines' registers.
* sdc: the configuration gives no budget, driver or load for scan_in and scan_out in func, which the pair
  constraints now time as the engine's constraints do.

Not run: power, IR drop, DRC and LVS on the merged stream, equivalence and the bench on the pair's
netlists.
