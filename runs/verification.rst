Testbench strengthening against mutants and coverage
=====================================================

The self-checking testbench of arborg_qpe was extended so that it catches
more mutants of the RTL and reaches more of its code. Neither the RTL nor the
mutant draw was changed. Every figure below comes from a sign-off run named
in the table, with LANES = 1.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Command
   * - Mutants before, seeds 1 to 3
     - ``signoff run signoff/arborg_qpe.toml --only mutants -j 4 [--seed N]``
       into build/signoff/ver_mutants, ver_mutants_s2 and ver_mutants_s3
   * - Coverage before
     - ``--only coverage -j 4`` into build/signoff/ver_coverage
   * - Bench before and after
     - ``--only bench`` into build/signoff/ver_bench_before and
       ver_bench_final
   * - Coverage after
     - ``--only coverage -j 4`` into build/signoff/ver_coverage_final
   * - Mutants after, seeds 1 to 3
     - into build/signoff/ver_mutants_after, ver_mutants_after_s2 and
       ver_mutants_after_s3

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Mutants caught, seed 1 (all, control)
     - 28 of 30, 15 of 20
     - 30 of 30, 16 of 20
   * - Mutants caught, seed 2 (all, control)
     - 26 of 30, 15 of 20
     - 27 of 30, 17 of 20
   * - Mutants caught, seed 3 (all, control)
     - 25 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - Line coverage
     - 98.94 % (2328 of 2353)
     - 99.49 % (2340 of 2352)
   * - Branch coverage
     - 97.24 % (915 of 941)
     - 98.83 % (925 of 936)
   * - Simulation time of the nine runs
     - 4.7 s
     - 5.0 s

Seed 3 failed its bar of 26 before the change (25 of 30). The simulation time
varies with the machine's load, and an earlier run of the same bench
(build/signoff/ver_bench) took 8.6 s.

New checks
----------

The model's generator writes three new vector cases, which the cases run
solves. dual_sum_specials holds one-stage problems whose bounds fix z, so that
the dual function value d is known exactly: two cancel in the FMA to one and
two product LSBs (2^-46 and 2^-45), and one overflows, so that an FMA takes
an infinite operand, forms inf - inf and then adds a finite product to the
NaN. invalid_hessian gives H entries of NaN and +inf, whose inverse the
divider forms before the problem is refused. long_horizon_clipped is a
random cold problem of twelve stages with tight bounds.

The other checks are directed:

- reset_axi writes each byte lane of SIZE, ITER_LIMIT, ARMIJO_C, PIVOT_FLOOR
  and IRQ_ENABLE alone, and writes with the address and data handshakes in
  different cycles, in both orders, changing the other bus once its valid has
  fallen.
- review writes all five solve parameters with other values right after a
  start word and expects the solve of the vectors.
- abort aborts twelve more times late in the only iteration of
  iteration_limit and requires TRIALS to equal ITERATIONS in both fields. It
  also places a start word in the first idle cycle after a solve and requires
  an abort to stop the solve that follows.
- reset_core raises test_mode around a core reset and an AXI4-Lite reset, and
  expects the word at E0 to be taken and the readies to rise at E0.
- idle waits 66,000 more cycles, so that the iteration timer carries into its
  upper half.

Each directed check was seen to fail once. The split write, the TRIALS rule,
the first-idle start and the AXI4-Lite bypass failed on drawn mutants (seed 2
numbers 92 and 93, seed 1 number 102, seed 3 number 8). The byte-lane, test
mode and parameter-copy checks failed on a scratch copy of the RTL in
build/ver/badrtl, in which the SIZE byte 1 strobe was ignored, qpe_sync
ignored test_mode and the sequencer copied ITER_LIMIT in every cycle.

Survivors
---------

These mutants still survive. Each is argued from the RTL, because no proof
finished within the tool's minute.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Reason
   * - seed 1, 94
     - group is 0 whenever the phase is START. Every phase end, reset and
       hand-over into RESULT clears it, so skipping the clear on an invalid
       start changes nothing.
   * - seed 1, 95
     - Removes the broadcast read interlock. The only broadcast writer is the
       column scaling step, and no bench run saw a stale value (the interlock
       line is reached). An input that makes it matter was not found, so this
       is a weakness left open rather than a proof.
   * - seed 1, 104
     - limit is copied in every idle cycle instead of only at the start word.
       It is read only in PHASE_ITERATE, and its last copy is always the one
       at the start word.
   * - seed 1, 111
     - s4_valid of the lane keeps its value through a core reset. The stale
       result is written once at the lane's first use in the next solve, to
       a destination that the solve writes again before reading it. Only a
       reset landing on a non-quiet non-finite or gradient result could show
       it, and no test aims at that cycle.
   * - seed 2, 2
     - send_status keeps its value through a core reset. The next result
       phase loads it before result_valid rises, and nothing else reads it.
   * - seed 2, 16
     - read_chosen no longer waits for joined. A memory request still needs
       a joined lane, and the wrapper's address register loads only with a
       request.
   * - seed 2, 30
     - Bit 4 of send_block stuck at 0 only changes the value after the last
       block of N = 16, when send_status is already set and the primal
       address is no longer read.
   * - seed 2, 94 and seed 3, 97
     - The clock gate of factor2 stays open. The wrapper's registers are
       enabled by request or by their own gates, so only power changes.
   * - seed 2, 103
     - final_outcome loses bit 0 while the back substitution starts. Every
       path into PHASE_RESULT sets final_outcome again before it is read.
   * - seed 2, 111
     - column_groups_now bit 3 is set only for column 0 with nx = 8 at
       LANES = 1, and the step that reads it never runs for column 0.
   * - seed 3, 10
     - The clock gate of stage0 opens whenever the core is out of reset
       instead of only during it. Power only.
   * - seed 3, 12
     - The read register of stage1 loads in every cycle. The operand network
       takes its value only three cycles after a read request.
   * - seed 3, 91
     - purpose is set to TRIAL during the trial-dual phase instead of at its
       end. It is first read in the clip pass that follows.
   * - seed 3, 93
     - The divider's result register also loads at intermediate steps. Its
       readers wait for quotient_count, which expires after the rounding
       step.
   * - seed 3, 100
     - block is left at 16 instead of 0 when the factorisation ends, and
       PHASE_BACK_START loads n - 1 into it at once.
   * - seed 3, 26
     - Reserves a primal write slot for every issue, which only adds stalls.
       The documents fix no cycle count tighter than the ITER_CYCLES limit,
       which the workload still meets.
   * - seed 3, 27
     - The active flag of stage 5, entry 2 is never written. None of the
       cases clips that entry, and problems that pin it made the model's line
       search fail, so no case was added.

Uncovered code
--------------

Three exclusions were added to signoff/arborg_qpe.toml, each with its
reason: the operand network's arms for memory 7 and for constant codes 12 to
15, and the last-row fence for group 0, which LANES = 1 never reaches. Four
more points cannot be reached either, but an exclusion matches by source
text, and their text also stands on reachable lines, so they stay counted as
uncovered:

- qpe_sequencer.sv:923 and 950, assembly branches whose condition
  contradicts lower_rows, which selects the step they sit in,
- qpe_sequencer.sv:1801, the default of the phase case, which lists all 26
  phases,
- qpe_sequencer.sv:1905, the result phase with neither sending set nor
  sending starting, because the phase is left at the edge that clears
  sending.

The points below are reachable but not reached.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Code
     - Reason
   * - qpe_address_gen.sv:237
     - A broadcast writer waiting for an earlier broadcast. The LANES = 1
       schedule never issues two in that window.
   * - qpe_clip.sv:196 and 214
     - A NaN gradient magnitude and a NaN trial d. Both need gradients that
       overflow during the line search, and no case was written for them.
   * - qpe_fma_lane.sv:108
     - An infinite addend with a finite product. In the new cases the
       infinite addend always meets an infinite product or a NaN.
   * - qpe_sequencer.sv:2022, 2035, 2044
     - Saturation of PIVOT_FLAGS, the iteration timer and TRIALS, which needs
       65,535 replaced pivots or trials, or 2^32 cycles.

Open points
-----------

The interface manual says that an address other than a register's returns
SLVERR, and also that registers are decoded from address bits [11:2]. The
bench reads 0x00A as SIZE, which follows the second statement and the
specification's rule that only register numbers above CONFIG return SLVERR.

The double-precision check of the model passes dual_sum_specials problem 2
only because its comparisons with a NaN d are false. Its d is checked
exactly by the model's own expectation in the generator instead.

Pair testbench against mutants of the pair
==========================================

At the pair level the mutants are drawn over all of the pair's RTL, both
engines included. The pair testbench had two runs and caught 20 of 30 mutants
(bar 26) and 13 of 20 in control logic (bar 14). It now has seven runs, which
exercise each engine through its own AXI4-Lite port and check both engines
against the vectors in tests/cases at once: cases, workload, registers,
resets and abort beside the earlier dual and swap. The runs are listed in the
testbench README. The case list and the expected words of a warm restart
after an abort moved into arborg_tb_pkg, and the macro testbench calls them
from there with the same checks. Neither the RTL nor the mutant draw was
changed.

Runs
----

designs/arborg_pair.json still lists only the two earlier runs, so the
seven-run figures come from a scratch configuration,
build/pairver/pairver.toml, which differs from signoff/arborg_pair.toml only
in a design file with the seven plusargs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Command and folder
   * - Mutants before, seed 1
     - ``signoff run signoff/arborg_pair.toml --only mutants -j 4`` into
       build/signoff/pair_mutants_before
   * - Mutants after, seed 1
     - ``signoff run build/pairver/pairver.toml --only mutants -j 4`` into
       build/signoff/pairver_mutants
   * - Pair bench, seven runs
     - ``--only bench`` with build/pairver/pairver.toml into
       build/signoff/pairver_bench7
   * - Pair bench, the design's two runs
     - ``signoff run signoff/arborg_pair.toml --only bench`` into
       build/signoff/pairver_bench
   * - Macro bench
     - ``signoff run signoff/arborg_qpe.toml --only bench`` into
       build/signoff/pairver_qbench

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Pair mutants caught, seed 1 (all)
     - 20 of 30
     - 23 of 30
   * - Pair mutants caught, seed 1 (control)
     - 13 of 20
     - 16 of 20
   * - Simulation time of the pair runs
     - 0.73 s (two runs)
     - 8.0 s (seven runs)
   * - Simulation time of the macro runs
     - 5.0 s
     - 6.5 s

The pair still fails its bar for all mutants (23 of 30 against 26) and now
meets the one for control logic. Seed 2 was not run. The macro bench passes
its nine runs, and its time varies with the machine's load.

The new checks were seen to fail on drawn mutants: the register rules on
port 1 on number 2 (GRAD_TOL never written) and number 19 (PIVOT_FLOOR
written by a later data handshake), the warm start after a core reset on
number 23, the abort checks on numbers 96 and 110, and the workload on
number 106. The cases run was seen to fail on numbers 11 and 29 when run
alone, which the dual run catches first.

Survivors
---------

No proof finished for these within the tool's minute. Each is argued from the
RTL, and where no input was found the point stays open as a weakness of the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Reason
   * - 4
     - is_zero of the upper bound in the bounds check of engine 1 tests an
       exponent of one instead of zero. The result differs only for an
       upper bound of -0 against a zero lower bound, or one of exponent one.
       No case holds such a bound pair, and the model writes the cases, so
       this stays open.
   * - 6
     - A_REN of factor0 is also high during writes, which makes the macro
       write through to its output. read_data loads only in the cycle after
       a read, before a later write can change the output, so no output
       changes.
   * - 13
     - The clock gate of factor2 in engine 0 stays open. The wrapper's
       registers load by request or behind their own gates, so only power
       changes.
   * - 15
     - Bit 0 of status_index flips in a mux arm of the SEND_WAIT state of
       engine 1. Every case sends its status words with the right indices,
       odd and even numbers of primal words included, so the arm is not
       reached in any run. No input was found that reaches it.
   * - 21
     - state_input_groups of engine 0 is one larger for an even nx, which
       adds one group to each clip pass over the terms. The workload
       (nx = 8) still ends exactly as the vectors on engine 0, so in that
       run the extra group changed no result word. Its cycle count is not
       pinned, because the specification fixes none tighter than the
       ITER_CYCLES limit. No input was found that makes the extra group
       matter.
   * - 22
     - One operand port of engine 0 no longer waits for a pending scalar
       result before it takes the constant ALPHA. No LANES = 1 schedule in
       the runs issues such an operand in that window. This interlock is
       left open, like the broadcast interlock of the macro.
   * - 30
     - Bit 4 of the stage1 address of engine 1 is stuck at one for the
       engine's own writes. No run showed a difference in any result word,
       and the reason was not found. It stays open.
   * - 94
     - special_zero of the divider in engine 1 loads in every cycle instead
       of only at the setup step. It is read at the rounding step of the same
       operation, and it changes nothing if its inputs hold until then. That
       they hold was not shown, so this stays open.
   * - 101
     - A pass of engine 1 ends after its first term. The runs give no
       difference, and the reason was not found. It stays open.
   * - 102
     - decided of engine 0 is not set at the start of a factorisation. No
       case was seen to differ, and no argument from the RTL was completed,
       so this stays open.
   * - 112
     - The condition on update_step of engine 1 is dropped for the columns
       from nx on. The runs give no difference, and the reason was not
       found. It stays open.

Memory access rules and the last survivors
==========================================

Both testbenches now run with a model of the memory macro that checks the
access rules of the Arborg-QPE specification (sections Memories and Clock
structure) at every rising edge of A_CLK, as the testbench README describes
under Memory access rules. The macro testbench's reset_core run gained two
four-cycle resets while the lane streams terms, each followed by a solve
compared word for word. Neither the RTL nor the mutant draw was changed, and
no new vector case was needed.

Runs
----

Every run used ``-j 4`` and the default seed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Command and out folder
   * - Mutants before
     - ``signoff run signoff/arborg_qpe.toml --only mutants`` into so_qpe_mut0,
       and the same for arborg_pair into so_pair_mut0
   * - Mutants after
     - the same into so_qpe_mut and so_pair_mut
   * - Bench and coverage after
     - ``--only lock,design,bench,coverage`` into so_qpe_bench and
       so_pair_bench
   * - Gate-level runs after
     - ``--only gatesim`` into so_qpe_gatesim and so_pair_gatesim
   * - Macro views after
     - ``--only macros`` into so_qpe_macros and so_pair_macros, which compare
       the model's pins with the LEF

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Pair mutants caught (all, bar 26)
     - 25 of 30
     - 26 of 30
   * - Pair mutants caught (control, bar 14)
     - 17 of 20
     - 17 of 20
   * - Macro mutants caught (all, control)
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Macro coverage, lines and branches
     - 99.49 %, 98.825 %
     - 99.49 %, 98.825 %
   * - Pair coverage, lines and branches
     - 99.193 %, 98.193 %
     - 99.193 %, 98.193 %
   * - Simulation time, macro and pair runs
     - 5.3 s and 8.7 s
     - 6.3 s and 12.2 s

The times before come from the last sign-off runs of main, and they vary with
the machine's load. Both gate-level checks pass every run on the synthesised
and final netlists from three random starts and from all ones, with the
model in place of the kit's. The power check, which also simulates with the
model, was not run. The pair's mutant row in signoff/pending was removed,
because its bar is now met.

Mutant 6 of the pair (A_REN of factor0 in engine 1 raised during writes) is
caught by the one-access rule in the swap run. Each rule of the model was
also seen to fail on a scratch copy of the memory wrapper, run through the
idle run of the macro testbench: A_DLY tied to 0, the macro's clock gate held
open (which failed during the power-on reset), A_REN tied to 0, and A_REN
equal to A_MEN. Each ended the run with $fatal in Verilator, and in the
project's simulator the last case ended with a fatal error before BENCH PASS.
The two checks around the new resets failed on scratch copies of the
testbench, one resetting at nine eighths of the solve (the solve had ended)
and one waiting out the solve in place of the reset (its words arrived).

Survivors
---------

No proof finished within the tool's minute for any of these. The reasons
below replace those given for the same mutants in the two sections above.
Where they rest on a probe, the probe was a scratch copy of the macro
testbench with hierarchical references, run on the RTL over the nine runs and
not committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Reason
   * - pair 13
     - The clock gate of factor2 in engine 0 stays open. The gate of the
       wrapper's input registers and that of the macro still open only with a
       request, and the request registers settle to zero within the four
       cycles that the gate stays open after an access. No port and no macro
       pin changes, so only power differs, which no simulation shows.
   * - pair 15
     - Bit 0 of status_index of engine 1 flips in every cycle of the READ
       and WAIT states of a primal word. Every primal word spends exactly one
       cycle in READ and three in WAIT, so the bit has flipped an even number
       of times when the status words start, and nothing reads status_index
       before them.
   * - pair 22
     - Operand b of engine 0 no longer waits for a pending scalar. The only
       bundles that read a scalar on operand b are the three steps of the
       Armijo test. The first follows the clip pass's settling, when no
       scalar is pending, and the other two read a scalar on operand a as
       well, which waits on the same counter. The probe found no cycle in
       which this wait alone held an issue.
   * - pair 30
     - Bit 4 of the stage1 address of engine 1 is forced to one only in a
       cycle in which a load word is written to stage0. Load words are
       written only while the engine is not busy, and the engine requests no
       memory then, so the forced address is never used. The probe found no
       engine request while not busy, across the aborts of the abort and
       review runs.
   * - macro 95
     - Operand a no longer waits for the broadcast register. Operand a reads
       it only in the last-term step of a column, and the pivot step of the
       same column has read it on operand b before, waiting on the same
       counter. The probe found no cycle in which operand a's wait alone held
       an issue, also over extra problems of nx = 1, 2, 4 and 8.
   * - macro 104
     - limit is copied at every start word instead of only at one in the
       idle phase. A start word is taken only while the engine is not busy,
       and busy and the idle phase change together at the same edges. The
       probe saw no start word outside the idle phase.
   * - macro 111
     - s4_valid of the lane loses its reset. The lane's clock gate is held
       open while the core is in reset, so s4_valid takes the reset s3_valid
       at the first edge of any reset, and every reset lasts at least four
       cycles. The new resets of reset_core land with all five valid bits of
       the lane set, as the probe showed, and the mutant still survives them.
   * - pair 94, 102 and 112
     - Control survivors of the pair, whose bar is met. They were not
       examined here, and the reasons in the section above stand.
