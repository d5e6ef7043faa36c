Sign-off of arborg_pair
=======================

``signoff run signoff/arborg_pair.toml -j 6 --record`` ran on commit 908aca2, after arborg_qpe's own
SIGNOFF PASS on the same GDS and RTL, with the views and the pair layout made from that engine
(``make views pair-layout``). It took 10 minutes::

    PASS  crossings    6 of 6 items passed, 3 s
    OPEN  parasitics   0 of 3 items passed, 21 s
    PASS  electrical   19 of 19 items passed, 26 s
    OPEN  slack        29 of 36 items passed, 26 s
    PASS  clocks       2 of 2 items passed, 26 s
    PASS  sdc          21 of 21 items passed, 31 s
    PASS  bench        12 of 12 items passed, 175 s
    PASS  lvs          10 of 10 items passed, 200 s
    PASS  gatesim      16 of 16 items passed, 229 s
    OPEN  drc          3 of 5 items passed, 301 s
    OPEN  mutants      1 of 2 items passed, 610 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN arborg_pair (not signed off): 25 passed; open: mutants, drc, parasitics, slack

Every open check has its row in signoff/pending:

* drc: 13 markers of NBL.b and 2 of NBL.d at the seam, where the nBuLay under u_engine0's memories
  meets the well of u_engine1's west rows (runs/22-seam-drc.rst).
* slack: hold at 258 inputs reads -1.79 ns at slow, -1.17 ns typical and -0.83 ns fast, and scan_out
  setup -0.39 ns in func, because the check counts port budgets from the pair's own registers and
  times the engines by their Liberty views, which carry the engines' mean clock arrival. The row begins
  with 'tool:'. The flat timing of both engines with their own extraction at each corner (``make
  pair-timing``) stands in: func slow setup +0.353 ns and hold +0.225 ns, func fast hold +0.089 ns,
  and the shift mode passes too.
* parasitics: the 120 chain nets join abutted pins with no wire, and the check counts them as
  unextracted. The row begins with 'tool:'.
* mutants: 25 of 30 caught over all modules against a bar of 26, the control bar met.

The first whole run of the pair, started on commit 8e221e0, also failed size (no planned size in its
configuration), crossings (the resets reach the engines' pins, not flip-flops of the pair's) and gatesim
(the sequencer's one-hot case at time 0, from random register values). The planned size, a crossing
entry for the resets and an initial value for the one-hot copy cleared them.

The run wrote the pair's figures to runs/signoff.csv: power 89.3 mW on the dual workload, die
5.112 mm2, 23,080 um of the pair's own wire and 7,356 um2 of its own cells. Not judged by this run:
timing inside the engines (their Liberty views stand for them), and metal density.
