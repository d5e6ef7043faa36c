Engine-ID ECO (release 1.1)
===========================

Release 1.1 makes the engine_id strap readable in CONFIG[9:8], so that
firmware can see a wrong strap or two slaves swapped in the fabric. It is made
as a functional ECO on the release 1.0 layout. The RTL, testbenches and flow
scripts of 1.0 are unchanged, and make still rebuilds the 1.0 database bit for
bit. The RTL and testbench changes are the patches eco/engine_id_rtl.patch and
eco/engine_id_tb.patch, which make applies to a copy in build/eco/src, and the
layout change is flow/eco_engine_id.tcl on the 1.0 final database.

The change
----------

In qpe_regs the CONFIG read becomes
``{CONFIG_VALUE[31:10], engine_id, CONFIG_VALUE[7:0]}``. RDATA is loaded from
the read multiplexer at the address handshake, so bits 8 and 9 need a term
that is high for a CONFIG read with the strap bit set, ORed into the existing
next-state logic of the two read data registers. For a CONFIG read that
logic gives 0 in both bits, so the OR gives the patched RTL's value. The
other 30 bits and every other register read as before.

Layout edit
-----------

The script reads the 1.0 final database and finds what it edits by name: the
read data registers ``u_axi.s_axi_rdata[8]`` and ``[9]``, the ARREADY
register, and the input buffers of s_axi_araddr[11:2], s_axi_arvalid and
engine_id[1:0], each found from its port. It adds six cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Location (um)
   * - eco_config_high_u, sg13g2_nor4_1
     - araddr[9:6] all low
     - 267.36, 1901.34
   * - eco_config_low_u, sg13g2_nor3_1
     - araddr[11:10] and araddr[2] low
     - 268.32, 1897.56
   * - eco_config_valid_u, sg13g2_and4_1
     - araddr[5:3] high and ARVALID
     - 298.08, 1901.34
   * - eco_config_read_u, sg13g2_and4_1
     - CONFIG address (0x038) with ARVALID and ARREADY
     - 327.84, 1878.66
   * - eco_rdata_8_u, eco_rdata_9_u, sg13g2_a21o_1
     - strap bit AND CONFIG read, OR the old D net, into the register's D
     - 345.12, 990.36 and 331.68, 971.46

Each cell takes the nearest run of sites that holds only fill and has no
Metal1, Metal2, Via1 or Via2 shape over it, and the fill that it does not
cover goes back in place (91,197 of the 91,207 fill cells stand as in 1.0).
No 1.0 cell is moved, resized or removed, and the clock tree is not touched.
No flip-flop is added, so the scan chains are those of 1.0.

.. figure:: ../doc/figures/arborg_qpe_eco_nets.png
   :width: 40%

   The 22 nets with new pins over the west 640 um of the layout, drawn by
   make eco-picture from the ECO's final DEF. The decode cells sit near the
   north edge and the two AND-OR cells beside the read data registers.

The 22 nets with new pins (6 new, 16 rewired) are routed in a session of
their own in which every other net of the 1.0 layout is a special net, and
their wiring is spliced into the edited DEF. An incremental global and
detailed route of the same edit, tried first, moved three neighbouring nets,
one of them a clock leaf, and the frozen check then counted 25 rerouted nets.
With the other nets held, none moves. The finishing session checks the
spliced layout with the router's checker, the wiring and the antenna rules,
and writes the database, DEF, netlist and extraction. It takes the 1.0
database's wire and via resistance, which the flow's stages had written into
the technology, so that the extraction equals 1.0's on every net the ECO did
not touch.

The ECO's report (build/arborg_qpe_eco/eco_report.txt), from the flow's own
timer at the slow and fast corners::

    before: setup 0.539 ns slow, 2.881 ns fast; hold 0.151 ns slow, 0.048 ns fast
    before: u_axi.s_axi_rdata\[8\]$_DFFE_PP0P_/D setup 4.033 ns slow, hold 0.183 ns fast
    before: u_axi.s_axi_rdata\[9\]$_DFFE_PP0P_/D setup 4.092 ns slow, hold 0.149 ns fast
    after: u_axi.s_axi_rdata\[8\]$_DFFE_PP0P_/D setup 2.275 ns slow, hold 0.234 ns fast
    after: u_axi.s_axi_rdata\[9\]$_DFFE_PP0P_/D setup 2.250 ns slow, hold 0.197 ns fast
    after: setup 0.539 ns slow, 2.881 ns fast; hold 0.151 ns slow, 0.048 ns fast
    after: 0 wiring faults, 0 antenna violations
    cells added: 6, cells removed: 0, cells resized: 0, cells moved: 0
    nets with other pins: 16, nets rerouted with pins unchanged: 0

Sign-off configuration
----------------------

signoff/arborg_qpe_eco.toml (name arborg_qpe-eco) includes the locked limits
of arborg_qpe unchanged. Its [frozen] table starts from the 1.0 final DEF and
keeps ports, pins, pin order, outline, clock tree, placement and logic, with
the two read data registers as the only exception to logic. Its goals bound
cells_added at 6, cells_removed, cells_moved and cells_resized at 0 and
nets_rerouted at 22. Equivalence compares the ECO netlist with the synthesised
patched RTL (equiv) and the patched RTL (rtl).

Tests
-----

The macro testbench reads CONFIG with engine_id at 0, 1, 2 and 3, set in the
cycle before the address handshake and changed on every aclk edge until
RREADY, and checks all 32 bits. The first read that the slave accepts after
aresetn (at E3) is a CONFIG read with the strap at 3. The pair testbench
checks that engine 0 reads 0 and engine 1 reads 1 on their own slaves, also
in the first read after aresetn.

With the testbench patch alone on the 1.0 RTL, sign-off's bench check failed
on the new checks at both levels, in runs with the ECO's configurations
pointed at a copy of the 1.0 RTL with the patched testbenches::

    FAIL  bench        11 of 13 items passed, 34 s
          fail run/test=workload: BENCH FAIL workload: CONFIG 00000051 gives engine 0, expected 3
          fail run/test=reset_axi: BENCH FAIL strap 2: CONFIG 00000051 gives engine 0, expected 2
    FAIL  bench        11 of 12 items passed, 45 s
          fail run/test=registers: BENCH FAIL port 1: CONFIG 00000051 gives engine 0, expected 1

On the patched RTL, sign-off's mutant check of arborg_qpe-eco caught 30 of 30
of the full draw and 16 of 20 of the control draw, with survivors 94, 95, 104
and 111, the same as release 1.0's. The pair caught 26 of 30 and 17 of 20,
with survivors 13, 15, 22, 30, 97, 102 and 112. No mutant of either draw lies
in the changed logic, so none survives there. Three hand-made faults in the
changed logic, each in a copy of the patched qpe_regs, were caught by the
bench check of the macro::

    strap through a register, one aclk edge late
      fail run/test=reset_axi: BENCH FAIL strap 1 at the handshake, strap 0 after it:
        CONFIG 00000251 gives engine 2, expected 1
    strap ORed into bits [9:8] of every register read
      fail run/test=workload: BENCH FAIL workload.0: STATUS reads 00000301, status word 00000001
      (and six other runs)
    the two strap bits exchanged
      fail run/test=reset_axi: BENCH FAIL strap 2: CONFIG 00000151 gives engine 1, expected 2

Only reset_axi, which steps the strap through all four values, caught the
exchanged bits.

Equivalence
-----------

Sign-off's equiv and rtl checks pass on the ECO netlist. The machine's
equivalence checker first ended undecided (exit 2) on the ECO's routed
netlist against the patched RTL, after about ten minutes with "no relation
between the registers was found". The same happened to release 1.0's routed
netlist against the 1.0 RTL, so the cause lies in the routed netlist and not
in the ECO; the placed netlist passes in 8 s. Runs on the 1.0 netlists
narrowed it down:

.. list-table::
   :header-rows: 1

   * - Netlist against the 1.0 RTL
     - Exit
     - Time (s)
   * - placed
     - 0
     - 8
   * - routed
     - 2
     - 663
   * - routed, without the clock tree's buffers, the hold delay cells or all
       buffers (three runs)
     - 2
     - about 265 each
   * - placed, with the routed netlist's cell sizes
     - 0
     - 14
   * - placed, with three input exchanges of the routed netlist
     - 2
     - 112
   * - routed, with those three exchanges put back
     - 0
     - 13

Routed timing repair exchanged the inputs of three symmetric cells (_28751_
nand4 A and C, _28788_ and4 A and C, _28812_ nand3 A and B), and with these
exchanges the synthesis stages no longer guide the checker. The proof of the
ECO netlist (make eco-equivalence, tools/README.rst) therefore finds the
exchanges by tracing both netlists, writes a copy with them put back after
checking that each cell's function is symmetric in the pair, proves the
routed netlist equal to that copy register by register with nothing held,
and proves the copy equal to the patched RTL with the usual job. Its hint is
the ladder of the 1.0 synthesis stages with the change made in each stage:
CONFIG's word in the read multiplexer of the eleven word-level stages, and
the AND-OR logic at read data bits 8 and 9 in the fourteen later ones.

A first hint, the 1.0 sized stage with the ECO's logic alone, passed in 79 s
on an earlier build, but on the machine of the release runs the second run
had not ended after 34 minutes, with 36 points of the FMA lane's product
register open, and hints that mixed ladders passed once and not on a repeat
(tools/README.rst lists the runs). With the whole changed ladder the second
run passed in 19 s at 4 threads and 35 s at one thread, and make
eco-equivalence on the dev build in 33 s for both runs::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
      register by register, assuming boxes, compared at their pins alone: 7
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
      with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

A copy of the ECO netlist with engine_id[0] and engine_id[1] exchanged on the
two AND-OR cells ended NOT-EQUIVALENT (exit 1) in the second run with the
changed ladder, and the swap finder refused a copy with the inputs of a
nand2b exchanged.

Results
-------

Both releases were built from clean checkouts with ``make signoff``, each in
a new clone whose build/ was a link to an empty folder in the cache area,
with an empty HOME and 4 layout threads. Sign-off's figures of the two
macros, from the release run of 1.1 and the run of release 1.0 below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, slow corner
     - +0.614 ns
     - +0.614 ns
   * - hold slack, every corner
     - +0.048 ns
     - +0.048 ns
   * - cells after synthesis
     - 33,682
     - 33,689 (patched RTL)
   * - cell area
     - 696,855 um2
     - 696,929 um2
   * - wire length
     - 3,609,713 um
     - 3,611,715 um
   * - power on the workload
     - 44.06 mW
     - 44.07 mW
   * - IR drop, VDD and VSS
     - 0.066% and 0.076%
     - 0.066% and 0.076%
   * - clock insertion delay and skew (make clock-report)
     - 2.264 and 0.335 ns
     - 2.264 and 0.334 ns
   * - Liberty against STA, worst at slow
     - 13.7 ps
     - 14.7 ps
   * - checks passed
     - 30
     - 31 (frozen added)

Release runs
~~~~~~~~~~~~

Two clean checkouts of commit d515a19, each with build/ a link to an empty
folder in the cache area, an empty HOME and 4 layout threads, ran ``make
signoff`` (release 1.1) and ``make signoff RELEASE=1.0`` side by side. Both
passed every step but two::

    PASS layout (379 s)
    PASS release-1.0-database (1 s)
    PASS eco (160 s)
    PASS eco-equivalence (33 s)
    PASS views (27 s)
    PASS signoff-arborg_qpe-eco (3131 s)
    PASS handoff (162 s)
    PASS floorplan-check (9 s)
    PASS clock-report (8 s)
    PASS ir-sources (2 s)
    PASS scan-shift (5 s)
    PASS reset-check (2 s)
    FAIL power-ratio (916 s)
    PASS liberty-against-sta (7 s)
    PASS view-diff (19 s)
    PASS pair-layout (18 s)
    PASS signoff-arborg_pair-eco (909 s)
    PASS pair-flat-timing (19 s)
    PASS pair-chain-timing (2 s)
    FAIL exit-criteria (3 s)
    release 1.1: 18 passed, 2 failed
    release 1.0, 14 passed, 2 failed: power-ratio (911 s) and exit-criteria

The failing step is the project's own idle power ratio: its gate-level
simulation of the workload passed five of its scenarios and was stopped by
the script's 900 s limit, which it had met in about 300 s when it ran alone.
Repeated after the two runs on both builds, side by side with nothing else
running, it timed out once more,
so the figure of 12.90% (1.0: 12.89%) in the README comes from the earlier
build of the same layout and is not reproduced on this machine. The exit
criteria then failed on the missing power report alone::

    SIGNOFF PASS arborg_qpe-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN arborg_pair-eco (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults
    PASS  sign-off arborg_qpe-eco SIGNOFF PASS, 31 checks pass, 26 inputs unchanged
    PASS  sign-off arborg_pair-eco SIGNOFF OPEN, 28 checks pass, open with 'tool:' rows: parasitics, slack, open otherwise: none
    PASS  Liberty against STA    worst 14.7 ps at slow (slow 14.7, typ 13.5, fast 12.7 ps), limit 100 ps
    PASS  pair chains by models  setup +2.429 ns, hold +0.692 ns over func, shift at slow, typ, fast; 120 chain nets each, 0 cells on them
    PASS  pair flat timing       setup +0.614 ns, hold +0.048 ns, whole pair, over func slow, func fast, shift slow, shift fast
    FAIL  idle power ratio       no report build/checks/power/power_ratio.txt
    exit criteria: 5 of 6 met

The release-1.0-database step printed::

    release 1.0 final DEF build/arborg_qpe/final.def: sha256 fe84dee7bb74afb846b70ad4b0aa483495aff4b8f55e2ca02885ce0f2344479c, equal to release 1.0's

Every sign-off figure in the table above was read from the two runs'
reports: setup +0.614 ns and hold +0.048 ns in both, power 44.07 and 44.06
mW, 33,689 and 33,682 cells after synthesis, 42,452 and 42,446 placed, IR
drop 0.076% on VSS. The clock report read insertion delay 2.264 ns, skew 0.334 ns and aclk
0.014 ns after clk; the pair's sign-off read hold -1.727 ns on its 'tool:'
slack row and 0.085% IR drop. Both equivalence runs of the ECO passed (33 s
for the step). The package's manifest names release 1.1 and commit
d515a19 without local changes. make antenna-strict on the 1.1 build found
0 markers in 31 rules after the long-wire stream had failed with 12.

Since the run did not pass as a whole, release 1.1 was not tagged on d515a19.

Release run of 1.1
~~~~~~~~~~~~~~~~~~

The workload simulation of the power check was timed alone on the d515a19
build of the 1.1 layout, with the same arguments as the script: 46 s
without activity and 443 s with it at 4 threads, alone, then 421 s at 8
threads and 663 s at 1 thread, those two side by side. The three
activity files were byte for byte the same. The check had simply been given
too little time for two such runs side by side, each at 4 threads, with
the rest of both sign-offs; its limit on each simulation is now 1800 s
(commit 48d2d97), which stops a hung run and nothing else. The check's
method, window and figures are unchanged.

A clean checkout of commit 48d2d97, with build/ a link to an empty folder in
the cache area, an empty HOME and 4 layout threads, ran ``make signoff``
alone on the machine. It passed every step, in 71 min 42 s of wall time and
6.6 GB of peak memory::

    PASS layout (343 s)
    PASS release-1.0-database (1 s)
    PASS eco (120 s)
    PASS eco-equivalence (18 s)
    PASS views (11 s)
    PASS signoff-arborg_qpe-eco (2353 s)
    PASS handoff (96 s)
    PASS floorplan-check (5 s)
    PASS clock-report (5 s)
    PASS ir-sources (1 s)
    PASS scan-shift (3 s)
    PASS reset-check (1 s)
    PASS power-ratio (444 s)
    PASS liberty-against-sta (4 s)
    PASS view-diff (16 s)
    PASS pair-layout (16 s)
    PASS signoff-arborg_pair-eco (843 s)
    PASS pair-flat-timing (18 s)
    PASS pair-chain-timing (1 s)
    PASS exit-criteria (3 s)
    20 passed, 0 failed

The verdicts and the exit criteria::

    SIGNOFF PASS arborg_qpe-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN arborg_pair-eco (not signed off): 27 passed; open: parasitics, slack; not applicable: lock, frozen, rebuilt, goals, faults
    PASS  sign-off arborg_qpe-eco SIGNOFF PASS, 30 checks pass, 26 inputs unchanged
    PASS  sign-off arborg_pair-eco SIGNOFF OPEN, 27 checks pass, open with 'tool:' rows: parasitics, slack, open otherwise: none
    PASS  Liberty against STA    worst 14.7 ps at slow (slow 14.7, typ 13.5, fast 12.7 ps), limit 100 ps
    PASS  pair chains by models  setup +2.429 ns, hold +0.692 ns over func, shift at slow, typ, fast; 120 chain nets each, 0 cells on them
    PASS  pair flat timing       setup +0.614 ns, hold +0.048 ns, whole pair, over func slow, func fast, shift slow, shift fast
    PASS  idle power ratio       12.90% (4.181 against 32.422 mW, build/arborg_qpe_eco/final.v), limit 15%
    exit criteria: 6 of 6 met

The lock check compares the locked limits with a reference copy beside the
checkout; this clean checkout had none, so the check read not applicable,
and the counts are one lower than in the d515a19 runs, whose checkouts had
one. Run alone in the development tree, ``signoff run --only lock`` passed
on both configurations.

The power check's simulations took 3 s (idle), 4 s (idle window) and 427 s
(workload), and its report reads 12.90%: idle 4.181 mW, full load 32.422
mW, activity on 151,202 of 151,202 pins. The release-1.0-database step
printed the same DEF checksum as above (fe84dee7...2344479c), and the ECO's
final DEF is byte for byte the one of the d515a19 runs (sha256
5f9a62a3...1ced052). The sign-off figures equal those of the d515a19 run:
setup +0.614 ns, hold +0.048 ns, power 44.065 mW, 33,689 cells after
synthesis, 28,116 timed endpoints. The clock report read insertion delay
2.264 ns, skew 0.334 ns and aclk 0.014 ns after clk. The second equivalence
run ended EQUIVALENT (exit 0). The mutant survivors are the eleven of the
d515a19 run. The pair's 'tool:' rows, tried again with signoff 1.6d, read
as before: 120 chain nets without parasitics, and hold -1.727 ns at slow.
The package's manifest names release 1.1 and commit 48d2d97 without local
changes. Release 1.1 is tagged v1.1 on commit 48d2d97.

Then a second clean checkout of commit 48d2d97, with an empty cache folder,
ran ``make signoff RELEASE=1.0``, beside the antenna run below and CI. It
passed 16 of 16 steps in 59 min 21 s, with every figure of the release 1.0
run::

    PASS  sign-off arborg_qpe    SIGNOFF PASS, 29 checks pass, 25 inputs unchanged
    PASS  sign-off arborg_pair   SIGNOFF OPEN, 27 checks pass, open with 'tool:' rows: parasitics, slack, open otherwise: none
    PASS  Liberty against STA    worst 13.7 ps at slow (slow 13.7, typ 12.4, fast 10.4 ps), limit 100 ps
    PASS  pair chains by models  setup +2.431 ns, hold +0.692 ns over func, shift at slow, typ, fast; 120 chain nets each, 0 cells on them
    PASS  pair flat timing       setup +0.614 ns, hold +0.048 ns, whole pair, over func slow, func fast, shift slow, shift fast
    PASS  idle power ratio       12.89% (4.180 against 32.420 mW, build/arborg_qpe/final.v), limit 15%
    exit criteria: 6 of 6 met

Its final DEF has the checksum of release 1.0 (fe84dee7...2344479c), its
sign-off read setup +0.614 ns, hold +0.048 ns, 44.063 mW and 33,682 cells,
its clock report 2.264 ns insertion, 0.335 ns skew and aclk 0.013 ns after
clk, and its workload simulation took 393 s. The lock check read not
applicable, as in the run of 1.1.

After the 1.1 run, ``make antenna-strict`` in the same checkout and build failed
the long-wire stream with 12 markers, as it should, and then found 0 markers
in 31 rules on the 1.1 stream (16 min 51 s for both).

An earlier run of the same sequence found the package's manifest reading its
commit as dirty, with flow/__pycache__/ as the changed file: the free-site
script imports the held-net module, and Python left its byte-code beside
them. Byte-code folders are now ignored.

What was not checked
--------------------

- A single equivalence run on the routed netlist as it stands ends
  undecided; the proof goes through the copy with the three pin exchanges put
  back. The hint for the second run encodes the ECO's logic in the names of
  the 1.0 synthesis, and a synthesis of the patched RTL does not serve as
  one.
- Neither mutant draw places a mutant in the changed logic. The three
  hand-made faults above stand in for it.
- The stricter antenna deck (make antenna-strict) is not part of make
  signoff; it was run on the 1.1 stream of each release run's build after
  that run (sections Release runs and Release run of 1.1).
- The two streams were not compared shape by shape; the abstracts, views,
  netlists and constraints were (integration notes, Release 1.1 against
  release 1.0).
- arborg_pair-eco stays open on the two 'tool:' rows, which failed as in
  1.0 when run again.
