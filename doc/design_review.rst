Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and received only the requirements and the plan. Each finding below is a
failing case that was worked through the plan, with the change that answered
it and the test or run that covers it. Serious findings must have their test
or run in place before sign-off. The second table holds the cases of a later
reading of the plan against the requirements.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A start command over AXI4-Lite overtakes the last load words on the
       chain, so a far engine starts before its problem has arrived, in every
       control period.
     - serious
     - The start is a load word at address 0x3FF, so the chain keeps it
       behind the data. STATUS.WORDS counts the words taken.
     - Pair testbench run ``pair``: engine 1's start word in the cycle after
       its last data word.
   * - 2
     - A one-cycle clk event is missed by aclk on every other edge, and a
       one-cycle aclk command is seen twice by clk.
     - serious
     - Events to aclk last two clk cycles. Commands to clk are one aclk cycle
       long and act on their rising edge.
     - Runs ``irq`` and ``abort``, in both aclk phases.
   * - 3
     - aresetn alone clears SIZE while the sequencer compares against it, and
       the asynchronous change can upset clk flip-flops.
     - serious
     - The core copies SIZE and the parameters at the start. Crossing
       registers have synchronous resets.
     - Run ``reset_axi``: aresetn in mid-solve, results bit-exact.
   * - 4
     - A zero or flushed H entry, a NaN input, a pivot floor of zero or a pivot
       of +0 lets infinities and NaNs into the step.
     - serious
     - Such problems are invalid. A pivot that is not greater than or equal to
       the floor is replaced and counted. NONFINITE records any non-finite
       result.
     - Cases ``zero_h``, ``nan_input``, ``floor_zero`` and
       ``clipped_coupling`` in run ``cases``.
   * - 5
     - With a tolerance of zero and a large iteration limit a solve runs for
       many control periods, and only rst_n stops it.
     - serious
     - CTRL.ABORT ends the solve at the next step with its status words and
       the interrupt.
     - Run ``abort``, at several points of a solve and during result
       insertion.
   * - 6
     - The datapath band between the memory groups was too small for the
       cells placed in it.
     - serious
     - The band spans the full core width, and the divider, clip unit and
       sequencer sit at its west end.
     - Run record of the first one-lane placement: band density and the
       placement of every unit.
   * - 7
     - A clock root at the band's centre adds a long detour to every memory
       channel and leaves too little margin below the insertion-delay cap.
     - serious
     - The root sits at the band's west end, clk enters at the east end of
       the west strip, and the 2.4 ns target includes the late derate.
     - ``make clock-report`` on the routed layout: insertion delay and skew
       over every sink, memory clock pins included. The release layout is
       inside the caps of 2.7 and 0.6 ns and the targets of 2.4 and 0.4 ns,
       after the ECO stage's clock trims (run record Edge gaps and the ECO
       stage).
   * - 8
     - A warm start after a core reset or a SIZE change reads duals that are
       random or of another shape.
     - moderate
     - Such a warm start runs cold and sets WARM_FALLBACK.
     - Case ``warm_after_size_change``, and run ``reset_core``.
   * - 9
     - N = 1 has no couplings, and loops of N-1 and N-2 trips wrap.
     - moderate
     - N = 1 returns the clipped z after zero iterations.
     - Case ``n1``.
   * - 10
     - Chain tag registers gated by valid and not reset are unknown after
       reset.
     - moderate
     - Every chain port register is reset.
     - ``make reset-check``: four-state simulation of the laid-out netlist,
       no output unknown after reset.
   * - 11
     - A cold start with g = 0 gives -0 in one formulation and +0 in another,
       and the tininess rule decides whether a result flushes.
     - moderate
     - A plain product is fma(a, b, -0), every chain's initial accumulator
       and the tininess rule are specified, and the model uses the same
       primitives.
     - Case ``g_zero_cold``, and the FMA unit vectors.
   * - 12
     - The pivot reciprocal read as 1/p, and the stored off-diagonal block was
       the upper one.
     - moderate
     - r = 1/sqrt(p), as a square root and then a divide, and the stored
       block is M(k+1, k) = -A Px(k).
     - The model's double-precision check.
   * - 13
     - The SRAM read path leaves about 1.05 ns, less than first stated.
     - moderate
     - Each read data pin drives its register's D pin with no logic between.
     - Placed and routed timing of the read paths at the slow corner, in the
       run records.
   * - 14
     - The unit table summed to more than the planned 32,000 cells.
     - minor
     - The table was corrected, and the outline follows the first synthesis.
     - First synthesis, cell count by unit.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Words dropped while a solve overruns are followed by an accepted start
       word, so the engine solves a mixture of two problems.
     - serious
     - A dropped word marks the load incomplete. The next start word is
       refused as INVALID with INCOMPLETE, and the mark is cleared.
     - Run ``review``: partial load during a solve, then a full reload.
   * - 16
     - clk and aclk reach each macro through separate chip branches, and
       their skew breaks internal crossing paths that macro timing calls
       clean.
     - serious
     - A permitted clk-to-aclk pin skew of 0.10 ns is added as inter-clock
       uncertainty in both directions, and the integration notes require it
       of the chip.
     - Macro timing in the func mode with the added uncertainty, at every
       stage and in sign-off.
   * - 17
     - A toggle that resets in one domain alone looks like a new command in
       the other.
     - serious
     - The abort command is a pulse that resets to zero, detected on its
       rising edge by a register that resets to one. IRQ_STATUS needs no
       command to clk.
     - Run ``review``: an abort, then each reset alone during later solves.
   * - 18
     - Abutted neighbours with separately balanced clocks see chain hold
       paths with no margin for their skew.
     - serious
     - The chain ports' minimum input and output delays are -0.15 ns at both
       levels, and the integration notes bound neighbour skew to 0.15 ns.
     - Macro timing and the pair's flat timing (``make pair-timing``) in the
       func mode at the fast corner.
   * - 19
     - A synchronously reset register behind a closed clock gate never sees
       its reset.
     - serious
     - Every clock gate that feeds a synchronously reset register is held
       open while its domain is in reset, and each reset must last four
       cycles.
     - Run ``review``: rst_n alone after a solve, then the status registers
       read zero.
