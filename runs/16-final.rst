Routed database
===============

The layout that stands: the settings of run 11-routed-clock-repair, with the reports reading sign-off's
corner capacitance (run 13-signoff-corners). ``make ci-flow cts grt route final clock-report scan-sim
equivalence`` at 8 threads, then sign-off with ``--only slack,electrical,clocks`` (out build/signoff/pd_final)
and ``--early`` on the placed DEF.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, TNS
     - Slow hold WNS
     - Fast setup WNS
     - Fast hold WNS
     - Run time
   * - Clock tree and repair (estimated wires)
     - +0.491, 0 ns
     - +0.203 ns
     - +2.800 ns
     - +0.068 ns
     - 27 s
   * - Global route and repair
     - +0.034, 0 ns
     - +0.243 ns
     - +2.750 ns
     - +0.059 ns
     - 16 s
   * - Detailed route, routed clock repair, fill
     -
     -
     -
     -
     - 38 s
   * - Final (extracted)
     - -0.079, -0.079 ns
     - +0.196 ns
     - +2.831 ns
     - +0.039 ns
     - 9 s with the GDS

Global routing ended with 3,460 tracks over the derated capacity on 3,333 gcell edges and none short of
real tracks. Detailed routing, with the antenna repair and the routed clock repair, ended with 0
violations and 0 antenna violations. Cell area without fill is 687,238 um2 in 41,505 cells.

Clocks
------

``make clock-report`` on build/arborg_qpe/final.def::

    clk    5383 sinks (7 memories)  earliest 2.321  mean 2.626  latest 2.787  skew 0.466 ns
    aclk    217 sinks (0 memories)  earliest 2.706  mean 2.763  latest 2.789  skew 0.083 ns
    insertion delay 2.789 ns: target 2.4 missed, cap 2.7 broken
    skew over all sinks 0.468 ns: target 0.4 missed, cap 0.6 met
    mean arrival of aclk minus clk 0.137 ns: limit 0.15 met

The insertion delay misses the specification's cap by 0.089 ns, and both targets are missed. The same
layout read 2.686 ns with nominal wire capacitance. The report failed as it should on the placed DEF, where
no tree is built (insertion delay 46.9 ns, skew 46.3 ns, 3 failures).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - pass, 16 of 16
   * - slack
     - setup -0.110 ns at func and slow, 1 of 12,164 endpoints (u_core.u_operand_net.register_count[3] to
       u_core.u_sram_factor1.address_q[4], an sg13g2_nand2_1 driving 0.25 pF); hold +0.018 ns; shift setup
       +18.4 ns
   * - electrical
     - slew over the limit on 7 pins at slow (worst 2.721 ns against 2.507) and on u_core.u_sram_factor0.u_macro/A_WEN
       at typical and fast (0.605 ns against 0.476, 0.504 against 0.38); load over 300 fF on 13 pins at slow (worst
       u_core.u_sram_stage0.read_data[43] at 380 fF)
   * - early (lock, sdc, constrained, exceptions)
     - partial pass, after the scan ports got their functional budgets in the configuration

The late path and the slew and load misses are long routed wires behind weak drivers, between the band and
the memory channels, that the repair on global routes did not see at their routed length.

Scan
----

``make scan-sim`` flushed 731 or 732 bits through each of the eight chains of build/arborg_qpe/final.v in
shift mode and compared every bit at every scan_out (pass). With one link cut in a copy of the netlist
(the SCD pin of one flop of chain 2 left open), chain 2 failed with 731 unknown bits and the run exited 1;
with no netlist the script stopped with ``FAIL no netlist``.

The equivalence check proved the stitched placed netlist (EQUIVALENT, exit 0). The routed netlist was not compared with
the RTL here. Sign-off compares build/arborg_qpe/final.def against files.synth, the synthesized netlist,
with scan_en held at 0.

Not run or not checked: the whole sign-off run (routing, antenna, DRC, LVS, IR drop, power, equivalence,
crossings); KLayout DRC of final.gds; the strict antenna deck for the memory pins; hold and setup in shift
mode beyond sign-off's slack check above.
