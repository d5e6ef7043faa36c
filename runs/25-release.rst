Release
=======

The closed layout was signed off twice from a clean checkout, each time with
``make signoff`` in a new clone whose build/ was a link to an empty folder in
the cache area, an empty HOME and 4 layout threads. Release 1.0 is the commit
of the second run, 817f5d1, tagged v1.0.

First run, commit 0dbcbc6
-------------------------

Command: ``SIGNOFF_RECORD=1 make signoff``, since the memory move and the
ECO stage moved the main figures past the 2% that the record check allows.
It took 33 min 29 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - layout, views
     - pass
     - 133 s, 8 s
   * - signoff-arborg_qpe
     - SIGNOFF PASS, 29 checks (record not applicable while recording)
     - 1,108 s
   * - handoff
     - pass, 13 files and the manifest
     - 69 s
   * - floorplan-check, clock-report, ir-sources, scan-shift, reset-check
     - pass
     - 9 s together
   * - power-ratio
     - pass, 12.89%
     - 275 s
   * - liberty-against-sta
     - pass, worst 13.7 ps
     - 2 s
   * - pair-layout
     - pass
     - 9 s
   * - signoff-arborg_pair
     - SIGNOFF OPEN, 27 checks pass, open only on the two 'tool:' rows
     - 387 s
   * - pair-flat-timing, pair-chain-timing
     - pass
     - 8 s
   * - exit-criteria
     - fail, 5 of 6
     - 1 s

The exit criteria failed on the Liberty check alone::

    FAIL  Liberty against STA    build/arborg_qpe/view_check/slow_compare.txt was made from
          build/arborg_qpe/view_check/slow_flat.txt, which is missing

make had removed the port tables as intermediate files once it had made the
comparisons. They are now kept (commit d5dbb66), and with the comparisons made
again on the same build the exit criteria met all six::

    PASS  sign-off arborg_qpe    SIGNOFF PASS, 29 checks pass, 25 inputs unchanged
    PASS  sign-off arborg_pair   SIGNOFF OPEN, 27 checks pass, open with 'tool:' rows: parasitics, slack, open otherwise: none
    PASS  Liberty against STA    worst 13.7 ps at slow (slow 13.7, typ 12.4, fast 10.4 ps), limit 100 ps
    PASS  pair chains by models  setup +2.431 ns, hold +0.692 ns over func, shift at slow, typ, fast; 120 chain nets each, 0 cells on them
    PASS  pair flat timing       setup +0.614 ns, hold +0.048 ns, whole pair, over func slow, func fast, shift slow, shift fast
    PASS  idle power ratio       12.89% (4.180 against 32.420 mW, build/arborg_qpe/final.v), limit 15%

runs/signoff.csv holds the figures that this run recorded. The pair's drc
check passed in this run with the memories 2.88 um off the edges, where the
run of 908aca2 had found 15 markers of NBL.b and NBL.d at the seam
(runs/23-pair-signoff.rst)::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN arborg_pair (not signed off): 27 passed; open: parasitics, slack

Sign-off's figures of arborg_qpe in this run: setup +0.614 ns, hold +0.048 ns,
44.06 mW on the workload, IR drop 0.066% on VDD and 0.076% on VSS at the 425
feed points of each net, 31,814 cells without buffers and ties.

Release run, commit 817f5d1 (v1.0)
----------------------------------

Command: ``make signoff``, without recording, so that sign-off's record check
held the run to the figures of the first. It took 37 min 10 s, and every step
passed::

    PASS layout (166 s)
    PASS views (7 s)
    PASS signoff-arborg_qpe (1185 s)
    PASS handoff (78 s)
    PASS floorplan-check (1 s)
    PASS clock-report (5 s)
    PASS ir-sources (1 s)
    PASS scan-shift (3 s)
    PASS reset-check (0 s)
    PASS power-ratio (327 s)
    PASS liberty-against-sta (2 s)
    PASS pair-layout (11 s)
    PASS signoff-arborg_pair (434 s)
    PASS pair-flat-timing (8 s)
    PASS pair-chain-timing (1 s)
    PASS exit-criteria (1 s)
    16 passed, 0 failed

The verdicts::

    SIGNOFF PASS arborg_qpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN arborg_pair (not signed off): 28 passed; open: parasitics, slack; not applicable: frozen, rebuilt, goals, faults

arborg_pair's open checks are its two 'tool:' rows of signoff/pending::

    OPEN  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 120 of 1108 loaded nets have no or partial parasitics ... [open: tool: ...]
    OPEN  slack        30 of 36 items passed
          fail hold/func/slow_1p08V_125C: -1.7336 ns (at least 0), s_axi1_rready to u_engine1/s_axi_rready ... [open: tool: ...]

The layout is the same as that of the first run (the final DEF is identical),
and sign-off's record check passed on all 15 recorded figures of arborg_qpe.
The exit criteria printed the same six lines as the first run's repeat above.
The package's manifest names commit 817f5d1 without local changes and the
sign-off report of 22:46:08 UTC with verdict PASS.

Other figures of this run, not in the table of the README: arborg_pair's
static IR drop is 0.085% on VDD and 0.082% on VSS against its 1% share, fed
over the pair's TopMetal2 pins with each engine's power from the pair's
workload (88.90 mW for both); the memories of one engine take 2.07 mW at full
load by ``make power-ratio``. The scan chains hold 698 or 699 flip-flops each,
with 6 lockup latches, and the shift test passed on all eight.

Differences from the README: none. The README's figures are this run's.
