Arborg-QPE specification
========================

Arborg-QPE solves one box-constrained stagewise quadratic program per control
period by dual Newton iterations. It is hardened as a macro for the IHP SG13G2
process and runs at 140 MHz; from release 1.2 a 160 MHz grade of the same
function, outline and pins is built beside it (Clocks, resets and modes), and
from release 1.3 a two-lane derivative in an outline of its own (Two-lane
derivative). A
motion-control chip places four copies side by
side, one per servo axis group, joined by a load chain and a result chain. The
host loads each copy's problem over the load chain, the engine solves it, and
the primal solution returns on the result chain.

The ports, registers and chain protocols are specified in the Arborg-QPE
interface manual. This manual specifies the computation, the arithmetic,
the memories, the units, the schedule, the floorplan and the clocking.

Problem
-------

A problem has N stages (1 to 16). Stage k has a state x(k) of nx entries (1 to
8) and an input u(k) of nu entries (1 to 4), joined as z(k) = (x(k), u(k)) with
nz = nx + nu entries. Entry i of z(k) is a state for i < nx and an input for
i >= nx. Each stage has a diagonal Hessian H(k), a gradient g(k) and bounds
lo(k) and hi(k), all of nz entries. The dynamics are shared by every stage::

    x(k+1) = A x(k) + B u(k) + c        A: nx x nx, B: nx x nu, c: nx

The engine minimises the sum over stages of 0.5 z'Hz + g'z subject to the
dynamics and lo <= z <= hi. The initial state is fixed by equal bounds on
stage 0. [A B] is written Mab, so that Mab(j, i) is A(j, i) for i < nx and
B(j, i - nx) otherwise.

The coupling constraints k = 1 to N-1 carry the duals lambda(k), nx entries
each. A full-size problem (N = 16, nx = 8, nu = 4) has 192 primal entries and
120 duals.

Arithmetic
----------

Every value is IEEE 754 binary32, and every rounding is round to nearest, ties
to even. The engine has three operations, each rounded once: the fused
multiply-add fma(a, b, c) = a * b + c, the divide div(a, b) and the square root
sqrt(a). A plain product is fma(a, b, -0), a sum a + c is fma(a, 1, c) and a
difference c - a is fma(a, -1, c). The following rules hold in every unit and
in the reference model.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Rule
   * - Subnormal operand
     - An operand whose exponent field is zero is read as a zero of the same
       sign, in every operation and every comparison.
   * - Tiny result
     - The exact result is rounded to a 24-bit significand as though the
       exponent range were unbounded. If that rounded magnitude is below
       2^-126, the result is a zero with the sign of the exact result. A value
       that rounds up to exactly 2^-126 is kept. No subnormal is ever produced.
   * - Overflow
     - A rounded magnitude of 2^128 or more gives an infinity with the sign of
       the exact result.
   * - NaN
     - Every NaN result is the quiet NaN 0x7FC00000. The invalid cases are
       inf * 0 (a flushed subnormal counts as 0), inf - inf in the addition of
       an FMA, 0/0, inf/inf and the square root of a negative non-zero value.
   * - Zero sum
     - When both a * b and c are zeros, the sum is -0 only if both are -0.
       When non-zero terms cancel exactly, the sum is +0.
   * - Divide specials
     - A finite non-zero value divided by zero is an infinity, a zero or finite
       value divided by an infinity is a zero, and an infinity divided by a
       finite value is an infinity, each with the exclusive-or of the signs.
   * - Square root specials
     - sqrt(-0) is -0 and sqrt(+inf) is +inf.
   * - Comparison
     - -0 equals +0, and every comparison with a NaN is false.

The hardware units also flag a non-finite result (an infinity or NaN), which
sets the sticky bit NONFINITE in STATUS.

Every reduction below is one sequential FMA chain. Its initial accumulator and
the order of its terms are stated, so the result is the same for any lane
count and any schedule. Lanes only ever work on independent chains.

Solve
-----

Setup
~~~~~

When the start word arrives, the engine copies SIZE, ITER_LIMIT, GRAD_TOL,
ARMIJO_C and PIVOT_FLOOR into its own registers and checks the problem. The
problem is invalid, and is not solved, in any of these cases:

- N, nx or nu is out of range,
- PIVOT_FLOOR is not a positive normal number,
- GRAD_TOL or ARMIJO_C is an infinity or a NaN,
- for some k < N and i < nz, H(k, i) is not a positive normal number, g(k, i),
  lo(k, i) or hi(k, i) is an infinity or a NaN, or lo(k, i) > hi(k, i),
- an entry of A, B or c within nx and nu is an infinity or a NaN,
- a load word for this engine was dropped since the previous start word (the
  stage memories then hold parts of two problems).

Entries beyond N, nx and nu are never read. For a valid problem the engine
computes hinv(k, i) = div(1, H(k, i)) for every k < N and i < nz. A cold start
sets every lambda(k, i) to +0. A warm start keeps the duals of the previous
solve, unless no solve has run since the core was last reset or SIZE
differs from that solve's. An aborted solve counts, with the duals it last
accepted. A warm start then runs as a cold start, and WARM_FALLBACK is set
in STATUS. A start refused as invalid leaves the duals, and the SIZE that a
warm start compares with, as they were.

Clip
~~~~

The clip pass computes the primal solution, the active set, the dual gradient
and the dual function at a given dual vector lambda. For each stage k = 0 to
N-1 and entry i = 0 to nz-1::

    q = g(k, i)
    if k >= 1 and i < nx:  q = fma(lambda(k, i), -1, q)
    if k <= N-2:           for j = 0 to nx-1:  q = fma(Mab(j, i), lambda(k+1, j), q)
    v = fma(-hinv(k, i), q, -0)
    if v < lo(k, i):       z(k, i) = lo(k, i),  active(k, i) = 1
    else if v > hi(k, i):  z(k, i) = hi(k, i),  active(k, i) = 1
    else:                  z(k, i) = v,         active(k, i) = 0

A bound is returned as read, that is flushed if it was subnormal. A NaN v
gives z = NaN with the entry free. The dual gradient of coupling k = 1 to N-1
is the residual of the dynamics, for i = 0 to nx-1::

    r = c(i)
    for j = 0 to nx-1:  r = fma(A(i, j), x(k-1, j), r)
    for j = 0 to nu-1:  r = fma(B(i, j), u(k-1, j), r)
    r = fma(x(k, i), -1, r)
    grad(k, i) = r

The dual function value d is summed by stage. For k = 0 to N-1::

    e = -0
    for i = 0 to nz-1:
        h = fma(H(k, i), z(k, i), -0)
        w = fma(0.5, h, g(k, i))
        e = fma(w, z(k, i), e)
    if k >= 1:  for i = 0 to nx-1:  e = fma(lambda(k, i), grad(k, i), e)
    part(k) = e

and then d = -0, and d = fma(part(k), 1, d) for k = 0 to N-1. The gradient
norm gmax is the largest magnitude of grad(k, i), +0 when N = 1, and the NaN 0x7FC00000
if any gradient entry is a NaN.

Newton iteration
~~~~~~~~~~~~~~~~

The engine runs the clip pass at the starting duals, then checks, in this
order, before every iteration:

1. An abort command has been received: the outcome is ABORTED.
2. N = 1, or gmax <= GRAD_TOL: the outcome is CONVERGED. A problem with N = 1
   therefore returns its clipped z after zero iterations.
3. ITERATIONS equals ITER_LIMIT: the outcome is ITERATION_LIMIT.

Otherwise it assembles, factors and solves, and searches along the step.

Assembly builds the banded matrix M, the negated dual Hessian, from the inverse
Hessian with zeros at active entries, P(k, i) = +0 if active(k, i) else
hinv(k, i). For each coupling k = 1 to N-1, the scaled rows of stage k-1 are::

    W(i, m) = fma(Mab(i, m), P(k-1, m), -0)          i < nx, m < nz

and the lower triangle of the diagonal block, for i = 0 to nx-1 and j = 0 to
i::

    s = P(k, i) if i == j else -0
    for m = 0 to nz-1:  s = fma(W(i, m), Mab(j, m), s)
    D(k)(i, j) = s

For k <= N-2 the block below the diagonal is E(k)(i, j) = fma(-A(i, j),
P(k, j), -0) for i, j < nx.

The factorisation is block-tridiagonal Cholesky, M = L L'. The diagonal blocks
of L are lower triangles that hold, in place of each diagonal entry, its
reciprocal r(j). The blocks below the diagonal overwrite E(k). For k = 1 to
N-1:

1. If k >= 2, with F = the factored E(k-1), for i >= j::

       s = D(k)(i, j)
       for m = 0 to nx-1:  s = fma(-F(i, m), F(j, m), s)
       D(k)(i, j) = s

2. For each column j = 0 to nx-1::

       p = D(k)(j, j)
       for m = 0 to j-1:  p = fma(-L(j, m), L(j, m), p)
       if not (p >= PIVOT_FLOOR):  p = PIVOT_FLOOR, and the pivot is counted
       r(j) = div(1, sqrt(p))
       for i = j+1 to nx-1:
           s = D(k)(i, j)
           for m = 0 to j-1:  s = fma(-L(i, m), L(j, m), s)
           L(i, j) = fma(s, r(j), -0)
       if k <= N-2:  for i = 0 to nx-1:
           s = E(k)(i, j)
           for m = 0 to j-1:  s = fma(-E(k)(i, m), L(j, m), s)
           E(k)(i, j) = fma(s, r(j), -0)

Here L(i, m) is the factored entry of D(k), and E(k)(i, m) for m < j is
already factored. The comparison catches a NaN pivot as well as a small one.
The square root is taken first and then the divide.

Forward substitution solves L y = grad, for k = 1 to N-1 and j = 0 to nx-1,
with F the factored E(k-1)::

    s = grad(k, j)
    if k >= 2:  for m = 0 to nx-1:  s = fma(-F(j, m), y(k-1, m), s)
    for m = 0 to j-1:  s = fma(-L(j, m), y(k, m), s)
    y(k, j) = fma(s, r(j), -0)

Back substitution solves L' dl = y, for k = N-1 down to 1 and j = nx-1 down to
0, with G the factored E(k)::

    s = y(k, j)
    if k <= N-2:  for m = 0 to nx-1:  s = fma(-G(m, j), dl(k+1, m), s)
    for m = j+1 to nx-1:  s = fma(-L(m, j), dl(k, m), s)
    dl(k, j) = fma(s, r(j), -0)

The directional derivative is gdd = -0, then gdd = fma(grad(k, j), dl(k, j),
gdd) for k = 1 to N-1 and j = 0 to nx-1.

Line search
~~~~~~~~~~~

The step length alpha starts at 1. For each trial, up to 8:

1. The trial duals are lambda_t(k, i) = fma(alpha, dl(k, i), lambda(k, i)).
2. The clip pass runs at lambda_t, giving z_t, grad_t, d_t and gmax_t.
3. The threshold is fma(fma(ARMIJO_C, alpha, -0), gdd, d).
4. If d_t >= threshold, the trial is accepted: lambda, z, the active set,
   grad, d and gmax take the trial's values and ITERATIONS is incremented.
5. Otherwise alpha = fma(alpha, 0.5, -0), and the next trial follows.

If the eighth trial is also rejected, the outcome is LINE_SEARCH_FAILED. The
engine then runs the clip pass once more at the last accepted duals, so that
the returned z, gmax and d belong to them. A NaN in d_t or in the threshold
rejects the trial. An abort command is acted on at the start of the next
assembly, factorisation, substitution or trial, and the duals stay at the last
accepted values.

Results
~~~~~~~

On CONVERGED, ITERATION_LIMIT and LINE_SEARCH_FAILED the engine sends z(k, i)
for k = 0 to N-1 and i = 0 to nz-1, in that order, and then the status words.
On ABORTED and INVALID it sends the status words alone. The words leave only
once every operation already issued has finished and its flags are in STATUS,
so after an abort the phase before the abort point has run whole. The word
formats are given in the interface manual.

Reference model
---------------

The C reference model in model/ follows this section operation by operation.
It is built on one FMA, one divide and one square-root primitive that flush
exactly as the hardware does, and it writes the test vectors in tests/cases/.
It is checked against an independent double-precision solve of the same
problems.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Module
     - Function
     - Planned cells
     - First synthesis
   * - qpe_fma_lane
     - binary32 fused multiply-add, one issue a cycle, 5 cycles from operand
       register to result register (LANES copies)
     - 8,000 each
     - 7,822
   * - qpe_divsqrt
     - divide and square root by digit recurrence, one operation at a time
     - 2,500
     - 1,534
   * - qpe_clip
     - clip to bounds, active-set flags for 16 x 12 entries, gradient maximum,
       Armijo, pivot-floor and validation comparisons
     - 2,500
     - 3,285
   * - qpe_sequencer, qpe_address_gen
     - phase control, loop counters, stop tests, status, result sending, one
       address generator for each memory
     - 3,000
     - 9,109
   * - qpe_operand_net
     - memory read registers to lane operand registers, a 16-entry register
       file for each lane, result write-back
     - 2,500
     - 9,778
   * - qpe_sram_256x64
     - address, write-data and read-data registers around one memory macro,
       clock gates, BIST inputs tied off (7 copies)
     - 2,500 in all
     - 1,190 in all
   * - qpe_axi_slave, qpe_regs, qpe_load_chain, qpe_result_chain
     - AXI4-Lite slave, register file, interrupt, chain stages, tag match,
       result insertion
     - 3,500
     - 1,648
   * - qpe_clock_gate, qpe_sync, glue
     - wrappers of the clock-gate cell sg13g2_slgcp_1 and of the two-stage
       reset synchroniser, and the logic between units
     -
     - 454

The last column counts cells by unit at the first synthesis with LANES = 1,
in a pass that keeps every module (34,820 cells). The flat netlist that the
flow lays out has 33,689 cells, 5,587 of them registers.

LANES (1 to 3) is the sizing parameter of arborg_qpe, and it is set to the
count whose cell total comes nearest the planned 32,000. The engine core with
its lanes counts 31,257 cells at one lane, 48,575 at two and 67,852 at three,
and the interfaces add about 1,650, so LANES = 1. One lane meets the
throughput requirement, with 34,538 cycles for a full-size iteration against
the 36,000 allowed. The operand network, the sequencer and the address
generators are larger than planned, because the two read ports of each
16-entry register file and the bundle logic outgrew their estimates, so the
engine's planned size is corrected to 34,000 cells.
Clock gates, memories and synchronisers are instantiated only through their
wrappers.

Memories
--------

All seven memories are RM_IHPSG13_1P_256x64_c2_bm_bist macros (784.48 x
118.78 um, one port, one access a cycle, signal pins on the bottom edge). The
wrapper registers the request at the end of the cycle that presents it, the
macro is clocked at the end of the next cycle, and the read data register
captures the macro's output one cycle later. Read data is therefore available
three cycles after the request. Each read data pin drives the D pin of its
read register with no logic between them, because the path leaves little time
after the macro's access (see Timing budgets). A_DLY is tied to 1 and every
BIST input is tied off. The wrapper's registers are clocked only in cycles
with an access.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Memory
     - Contents
     - Values used of 512
   * - stage0, stage1
     - A, B, c and the stage data H, g, lo, hi, loaded by the host
     - 872 of 1,024
   * - factor0, factor1, factor2
     - M, factored in place: 15 diagonal blocks of 36 values and 14 blocks
       below the diagonal of 64 values
     - 1,436 of 1,536
   * - dual
     - lambda, the trial duals, the forward-substitution vector (overwritten
       by the step) and the gradient
     - 480 of 512
   * - primal
     - z and the inverse Hessian diagonal
     - 384 of 512

The layout of the stage memories is given in the interface manual, because
the host writes it.

FMA lane
--------

qpe_fma_lane takes a, b and c into its operand registers when in_valid is
high, and its result register holds fma(a, b, c) five cycles later. A new
operation can start every cycle. The pipeline is split so that no stage holds
both a wide adder and a wide shifter.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - Decode with input flushing, the special cases (NaN, invalid, infinity,
       the sign of a zero sum), the 24 x 24 product, the exponent difference,
       and the alignment of c into a 74-bit field with a sticky bit. The
       alignment shifter runs beside the multiplier.
   * - 2
     - Three 74-bit adders in parallel (the sum, c - p and p - c with the
       sticky borrow) and the choice of magnitude and sign.
   * - 3
     - Leading-zero count and the exact-zero flag.
   * - 4
     - Normalising shift, round and sticky bits, and the exponent less the
       count.
   * - 5
     - Round to nearest even, overflow to infinity, flushing below 2^-126
       after rounding, the NaN and infinity results and the non-finite flag.

Data registers load only when the valid bit of the rank before them is set,
so an idle lane does not toggle. Only the valid bits are reset. The
LATENCY parameter adds delay ranks after stage 5 for 6 or 7 cycles, which
synthesis may retime. Alone, the lane synthesised to 6,710 cells with +1.58
ns of slow-corner slack in its worst stage.

Divide and square root
----------------------

qpe_divsqrt keeps a non-redundant remainder scaled by 2^25 and retires two
result bits a cycle with two restoring steps, which share one datapath for
both operations. For a square root the subtrahend is 2Q + 2^(1-j), decoded
from the step counter, and for a divide it is the divisor. The operands are
captured when start is taken, one setup cycle classifies the special
operands, 13 step cycles give 26 bits, and a last cycle rounds to nearest
even with an unbounded exponent, flushes below 2^-126 and overflows to
infinity at 2^128. Every operation, special operands included, takes 15
cycles, so the sequencer's schedule is fixed. busy is low again in the cycle
of done, so the divide that follows a square root can start without a gap.
An exact tie cannot arise in a binary32 divide or square root, so the
round-to-even term is never decisive. The unit synthesised alone to about
1,400 cells.

Engine core
-----------

The engine core issues one bundle per cycle. A bundle is one operation for up
to LANES lanes, and each lane works on its own chain: a row of a block, or an
entry of a stage vector. Lane l of a bundle whose group starts at row f uses,
for every memory operand and destination, the value address
base + stride * (f + l). A stride of zero broadcasts one value to every lane.
Operands come from a memory, from the lane's own 16-entry register file, from
a constant or scalar register, from the divider result, or from the broadcast
register, which holds one lane result for the next column's pivot.

Issue pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - g-2
     - The sequencer generates the bundle from its loop counters.
   * - g-1
     - The address generator resolves the word and half of every lane.
   * - g
     - The issue check passes the lanes that fit. Memory requests are
       presented.
   * - g+3
     - The read registers hold the words. The operand network selects each
       lane's value.
   * - g+4
     - Operands reach the lanes, the clip unit or the divider.
   * - g+5+5
     - FMA results (g+5+FMA_LATENCY) are written to the register file, with
       write-through, and to the write-back registers.
   * - g+6
     - Results of compare operations and checked moves from the clip unit.
   * - g+6+L
     - Results of the divider, whose latency L is 15.

A lane joins the issue when all of these hold:

- its source and destination registers are free in the per-lane scoreboard,
- its write-back slot is free,
- every memory word it reads matches the word already chosen for that memory
  in this cycle,
- no write is reserved in the read cycle of those memories,
- the write slot of the shared write bus is free.

Lanes that do not fit issue in a later cycle. Moves without a check run
through the lanes as a * 1 - 0, so that every lane result has the FMA latency.
Read-after-write through memory is ordered by fences. A fence on the first
bundle of a step holds it until no write to the named memories is pending.
Register, broadcast, scalar and divider hazards are held by scoreboards.

Memory map
~~~~~~~~~~

Values are 32-bit. Word w holds values 2w and 2w+1. Here cb(j) is 0, 8, 16,
22, 28, 32, 36 and 38 for j = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Memory
     - Contents
     - Values
   * - stage0
     - A, B, c and the even stages, as loaded
     - layout of the interface manual
   * - stage1
     - odd stages, as loaded
     - layout of the interface manual
   * - stage1
     - A and B transposed, written at setup
     - A(i, j) at 8j + i, B(i, j) at 64 + 8j + i
   * - factor (k mod 3)
     - E(k), factored in place
     - 64 floor((k-1)/3) + 8j + i
   * - factor ((k+1) mod 3)
     - D(k) lower triangle by column, rows from 2 floor(j/2), L(k) in
       place with r(j) on the diagonal, for k up to 12
     - 320 + 40 floor((k-1)/3) + cb(j) + i - 2 floor(j/2)
   * - primal
     - D(k) as above, for k = 13 to 15
     - 384 + 40 (k - 13) + cb(j) + i - 2 floor(j/2)
   * - primal
     - z and hinv
     - z at 12k + i, hinv at 192 + 12k + i
   * - dual
     - two dual buffers, accepted and trial
     - 128 b + 8k + i, with b the buffer number
   * - dual
     - y, overwritten by dl during back substitution
     - 256 + 8k + j
   * - dual
     - dual gradient
     - 384 + 8k + i
   * - factor0
     - w(k, i) = fma(0.5, H z, g) during a clip pass
     - 12k + i

The dual buffer that does not hold the accepted duals is scratch until it
receives the trial duals. During assembly it holds W(i, m) at 8m + i. During
the factorisation it holds copies of the factored E at 8m + i and of the
factored D at 64 + cb(j) + i - 2 floor(j/2), which serve as broadcast
operands. The active set (16 x 12 flags) is held in the clip unit.

Schedule
~~~~~~~~

A solve starts with setup:

- the transposed copy of A and B, with their checks (96 cycles),
- the checks of c, g, lo and hi (about 300 cycles),
- hinv by 192 divides (3,028 cycles at full size),
- for a cold start, the zeroing of the duals,
- the first clip pass.

Every iteration then runs the phases below in order, one block k = 1 to N-1
at a time where a block is named. The figures are cycles of one full-size
iteration with one trial, measured by the core's own testbench on the
workload case.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Phase
     - Work
     - LANES 1
     - LANES 2
     - LANES 3
   * - Assembly: W, D(k) in passes of columns whose chains fit the
       register file, E(k)
     - per block
     - 9,352
     - 5,139
     - 5,991
   * - Update of D(k) and of the y chains with the factored E(k-1), for
       k >= 2
     - per block
     - 5,544
     - 2,996
     - 3,542
   * - Columns, as described below
     - per column
     - 9,981
     - 6,825
     - 9,281
   * - Back substitution in lane 0, with the first trial duals
       (alpha = 1) written as each dl is found
     - per block
     - 4,368
     - 4,368
     - 4,353
   * - Trial clip pass: q, v, clip, h and w, with the directional
       derivative chain riding along the first trial
     - per stage
     - 3,051
     - 1,711
     - 2,079
   * - Trial clip pass: dual gradient, two couplings at a time
     - per pair
     - 1,578
     - 822
     - 998
   * - Trial clip pass: dual function, in chains of seven stages in lane 0
     - per batch
     - 611
     - 611
     - 612
   * - Armijo threshold and decision
     -
     - 55
     - 55
     - 55
   * - Total (ITER_CYCLES)
     -
     - 34,538
     - 22,525
     - 26,909
   * - Limit, 12,000 + 24,000 / LANES
     -
     - 36,000
     - 24,000
     - 20,000

Each column j of block k runs these steps:

#. The last term of the pivot chain, from the broadcast register.
#. The square root, with the pivot floor applied to its operand.
#. The last term of the other D rows, then of the E rows and the y row. The
   forward substitution rides in the factorisation as this extra row.
#. The initial moves of column j+1.
#. The divide.
#. The terms of column j+1 except its last, while the divide runs.
#. The scaling by r(j). The y row comes first. The broadcast register captures
   L(j+1, j), the results are copied into the dual scratch buffer, and r(j) is
   written in place of the diagonal.

The critical path of a column is one FMA latency, the square root, the divide
and one more FMA latency, about 50 cycles. Later trials halve alpha and write
the trial duals in a separate phase before their clip pass. ITER_CYCLES ends
when the accept decision is taken, about 30 cycles after the trial's clip
pass, and word 0xF6 carries SOLVE_CYCLES as it stood when the word was first
presented to the result chain.

Three lanes miss their limit. One memory word holds two values, so a group of
three rows spans two words and most bundles issue over two cycles. LANES = 3
would need a memory layout that feeds the third lane from another memory.

Interfaces and register file
----------------------------

The load chain (qpe_load_chain) has two register stages. The input stage is
placed beside the west pins and the output stage beside the east pins, with
only wire between them, so a word crosses the macro in one cycle and leaves two
cycles after it arrived. Each stage keeps its valid bit on the free-running
clock and its data and tag registers behind a clock gate. The gate opens for a
valid word and for the empty cycle after one, in which the input stage loads
zeros, so an empty cycle leaves with zero data and tag whatever the neighbour
drove. The tag compare reads only the input stage. A valid word whose
tag[11:10] equals engine_id is registered once more as load_valid, load_addr
and load_data, and reaches the core in the cycle in which it leaves on
load_out. The core alone decides whether the word is used or dropped.

The result chain (qpe_result_chain) has the same two stages, with the input
stage beside the east pins and the output stage beside the west pins. The
output stage takes the incoming word whenever the input stage holds one. When
the input stage is empty and the core presents a word (result_valid), the
output stage takes that word with the tag {engine_id, result_index}, and
result_taken is asserted in the same cycle so that the core moves to its next
word at that edge. A passing word therefore always goes first.

Every chain register, valid, data and tag alike, is reset asynchronously by
the synchronised core reset, and every chain clock gate is held open while that
reset is asserted. The reset synchroniser releases after E1, the input stages
load first at E2 and the output stages at E3, which gives the first transfers
that the interface manual lists under Resets.

The AXI4-Lite slave (qpe_axi_slave) has one holding register for the write
address and one for the write data and strobes. AWREADY, WREADY and ARREADY
are registers loaded from the next state of the slave, so that no output
depends on an input in the same cycle. A ready is low while its holding
register is full or a response of its kind is pending. When both write holding
registers are full, the register file is written at the next edge and the
response is loaded. A read loads RDATA and RRESP from the register file's read
multiplexer at the edge of the address handshake, so a read and a write at the
same edge return the value from before the write. Every slave register is
reset asynchronously by the synchronised aresetn, which keeps every ready and
valid low during reset. The readies are first loaded at E2, so the first
handshake completes at E3. Only OKAY and SLVERR are returned, so bit 0 of
BRESP and RRESP is tied to 0.

The register file (qpe_regs) runs on aclk without a clock gate. Any register
number above that of CONFIG returns SLVERR. CONFIG[9:8] reads the engine_id
pins as they stand at the edge of the read's address handshake, so that
firmware can check which engine answers at an address. Release 1.0 reads 0 in
those bits. Every other bit of every register reads the same in both releases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - Storage
     - Reset
   * - SIZE, ITER_LIMIT, GRAD_TOL, ARMIJO_C, PIVOT_FLOOR
     - defined fields only
     - synchronous
   * - CTRL.ABORT
     - abort_pulse
     - synchronous
   * - IRQ_ENABLE, IRQ_STATUS, irq
     - one bit each
     - asynchronous
   * - STATUS, ITERATIONS, TRIALS, PIVOT_FLAGS, SOLVE_CYCLES, ITER_CYCLES
     - core registers, read directly
     - core reset
   * - CONFIG
     - constants LANES and FMA_LATENCY, and engine_id
     -

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Crossing signal
     - Direction
     - Form
   * - size_n, size_nx, size_nu, iter_limit, grad_tol, armijo_c, pivot_floor
     - aclk to clk
     - level, copied by the core when it takes a start word
   * - abort_pulse
     - aclk to clk
     - pulse of one aclk cycle
   * - status, iterations, trials, pivot_flags, solve_cycles, iter_cycles
     - clk to aclk
     - level, sampled at a read address handshake
   * - done_event
     - clk to aclk
     - pulse of two clk cycles
   * - engine_id (port)
     - clk to aclk
     - static strap, read by CONFIG without a synchroniser (release 1.1)

A write of 1 to CTRL[0] with WSTRB[0] sets abort_pulse at the write edge, and
it falls at the next aclk edge. irq is a register of its own, loaded with the
next values of DONE and IRQ_ENABLE, so it follows them without delay and
changes only at aclk edges and when aresetn is asserted.

Clocks, resets and modes
------------------------

clk (140 MHz, 7.142 ns) runs the engine and the chains. aclk (70 MHz, 14.284
ns) runs the AXI4-Lite slave and the register file. The chip divides aclk from
clk, so every aclk rising edge coincides with a clk rising edge, and paths
between the two domains are timed as ordinary synchronous paths. The chip's
clock branches to a macro may differ, so the constraints add 0.10 ns of
inter-clock uncertainty in both directions between clk and aclk, and the chip
must keep the two pins of each macro within 0.10 ns of each other.

The 160 MHz grade runs clk at 6.25 ns and aclk at 12.5 ns, with the same
uncertainties and the same absolute port budgets (chains 2.5 ns, AXI4-Lite
and irq 7.1 ns), since the abutting neighbour and the fabric are no faster at
this grade; the reset wires' bound is one clk period. At 160 MHz the bench's
full-size iteration of 34,538 cycles fits 4.63 iterations into a 1 kHz
control period, and the grade must fit at least 4.5. Its constraints are the
140 MHz constraints with the periods and the reset bound replaced.

Timing alone does not carry an event across, because one aclk cycle spans two
clk cycles. An event from clk to aclk (the done event) is a pulse two clk
cycles long, which covers exactly one aclk edge. A command from aclk to clk
(abort) is a pulse one aclk cycle long, which the core sees in two clk cycles
and acts on at its rising edge. The abort register in aclk resets to zero and
the core's copy of its previous value resets to one, so a reset of either
domain alone never creates a command. Multi-bit values cross as levels that
stay constant while they are sampled: the core copies SIZE and the solve
parameters when it takes a start word, and the register file reads the core's
status registers, each of which changes on a clk edge.

Every register whose output crosses between the domains has a synchronous
reset from its own domain's synchronised reset, so that a reset changes a
crossing signal only at a clock edge. Each reset input is asserted
asynchronously and released through qpe_sync, two flip-flops in its own clock
domain. Every clock gate that feeds a synchronously reset register is held
open while its domain is in reset, and each reset must be held for at least
four cycles of its clock. The reset of one domain leaves the other running, as
the interface manual states.

The functional mode is func. The scan shift mode is shift, in which scan_en
and test_mode are 1 and both clocks run in phase at 25 MHz (40 ns). test_mode
bypasses the reset synchronisers. The design has eight scan chains, balanced
to within one flip-flop, with a lockup latch (sg13g2_dllrq_1) wherever a chain
passes from the clk tree to the aclk tree.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Budget
     - Derivation
   * - Memory read path
     - The macro's output is valid 5.15 to 5.29 ns after its clock at the slow
       corner, or 5.41 to 5.55 ns with the 5% late derate. Of the 7.142 ns
       period, the 0.21 ns setup uncertainty and about 0.25 ns of scan
       flip-flop setup leave about 1.1 to 1.3 ns for the wire to the read
       register and the clock skew between the macro and the register, which
       is why no logic may sit on this path and the register is placed within
       about 100 um of the pin.
   * - Chain ports
     - With 2.5 ns outside on each side and the mean clock arrival as
       reference, the input path to the first register and the output path
       from the last register each have 7.142 - 2.5 - 0.21 = 4.43 ns, which
       a register next to its pin uses only in small part. Between two
       abutted macros the output path of one and the input path of the other
       meet with no cell between them.
   * - Chain hold
     - The minimum input and output delays of the chain ports are -0.15 ns,
       so that an abutted neighbour whose clock arrives up to 0.15 ns apart
       still meets hold.
   * - AXI4-Lite
     - 7.1 ns outside each way of the 14.284 ns period leaves 6.97 ns inside
       for each port path, after the uncertainty. No path runs from an input
       port to an output port.
   * - Insertion delay
     - The cap is 2.7 ns and the target 2.4 ns at the slow corner with the 5%
       late derate. The farthest sink, at the east end of the stage0 channel,
       lies about 2.6 mm of wire from the clock pin, which costs about 1.3 ns
       of repeated wire, and the root gates and the leaf buffers take most of
       the rest.
   * - Skew
     - Target 0.4 ns against the 0.6 ns cap, over every sink including the
       memories' clock pins.

Floorplan
---------

The core is a rectangle 1.5 times as tall as it is wide, sized for 53%
utilisation at the first floorplan, counting the standard cells after scan
replacement and the seven memories over the core area. The memories take
7 x 784.48 x 118.78 = 0.652 mm2, and the first synthesis gave 0.630 mm2 of
cells after scan replacement. The core area is therefore (0.630 + 0.652) /
0.53 = 2.420 mm2, and 1.5 w^2 = 2.420 mm2 gives a core of 1,270.08 x 1,905.12
um (rounded to the placement grid). The first placed run records these
figures.

The memories sit in two groups at the east core edge, with their pin edges
facing a horizontal datapath band that spans the full core width across the
middle of the core. Every memory stands 2.88 um (six sites) in from the east
edge, and the outermost memory of each group 2.88 um in from the north or
south edge. The kit's deck generates nBuLay under the memories up to 0.33 um
inside their outlines, and rule NBL.d asks 2.2 um of PWell between it and the
wells of an abutted neighbour, whose cells reach 0.24 um past its edge, so
the gap needs 2.11 um and six sites leave 0.77 um in hand. The north group holds, from the band outward, factor0,
factor1, dual and stage0 in orientation R0, and the south group factor2,
primal and stage1 in orientation MX, so that every pin edge faces the band.
Each memory has a channel of at least 80 um on its pin edge for its wrapper
registers and their wiring. The north group then spans 4 x 118.78 + 3 x 80 =
715 um and the south group 3 x 118.78 + 2 x 80 = 516 um, the band takes the
remaining height less the two edge gaps, about 668 um, and a strip about
483 um wide runs along the west edge beside both groups. The band covers
1,270 x 668 um = 0.848 mm2. The units planned for it (the lane, the operand
network, the divider and the clip unit) hold about 64% of the cells, or about
0.40 mm2, which puts the band near 47% density if they all stay in it.

The FMA lanes and the operand network spread across the band, facing the
factor memories' pin edges. The divider and the clip unit sit at the band's
west end, and the sequencer sits in the west strip just north of the band. The
AXI4-Lite slave and the register file sit at the north end of the west strip,
under their pins. North and south pins are placed only above and below the
west strip, because Metal1 to Metal4 are blocked over the memories, so no
vertical route can cross them. The chain pins are placed at the band's height
on Metal3, with each load_in bit at the same offset on the west edge as its
load_out bit on the east edge, and each result_out bit at the same offset as
its result_in bit. Each chain stage register sits next to its pins.

Power grid
----------

Metal1 rails run along the rows. Metal5 straps cross the memories' Metal4
supply pins (VDD!, VDDARRAY! and VSS!). TopMetal1 straps across the whole core
are the macro's supply pins. There is no ring, so that instances abut.
TopMetal2 stays empty for the chip, whose TopMetal2 straps cross the macro's
TopMetal1 straps at the pitch that the integration notes state; these
crossings are the feed points of the IR-drop analysis. The static IR-drop
limit of 3% per rail is shared as 2% inside the macro and 1% in the level
above it.

Clock structure
---------------

clk enters on the south edge at the east end of the west strip and runs on an
upper-metal trunk with a non-default rule to a root at the band's west end,
where the branches to the lanes, the west strip and every memory channel
leave. Below the root, one qpe_clock_gate for each unit (lanes, divider, clip
unit, sequencer, each memory wrapper) stops the unit while it has no work,
which idle power needs. Register groups inside the units are gated again where
they hold data for several cycles. The chain stages' data registers are gated
by their valid bits. The chain valid bits, the register file and the control
state machine stay on free-running branches. aclk has its own tree, with its
root delay set so that its mean arrival matches that of clk within 0.15 ns.

Releases
--------

Release 1.0 is the first hardened macro. Release 1.1 adds ENGINE_ID to CONFIG
and is otherwise the 1.0 layout. Its RTL is the 1.0 RTL with one patch, which
passes engine_id to the register file and drives CONFIG[9:8] from it. The 1.1
layout is the 1.0 final layout with six standard cells added in free sites:
an address decode of CONFIG (four cells) and an AND-OR gate ahead of the D pin
of each of the read data registers of bits 8 and 9. Every 1.0 cell, the clock
tree, the pins and the outline stay where they are, and only the nets with new
pins are routed again.

Release 1.2 adds the 160 MHz grade and release 1.3 the two-lane derivative.
Release 1.4 holds a solve's result words until the engine has settled
(Results), and every product is laid out afresh from that RTL in the outline
and pins of its earlier release. The 140 MHz macro then has a layout of its
own, built as the grade's is, in place of the 1.0 layout with the engine-ID
ECO.

Two-lane derivative
-------------------

The derivative is the 140 MHz macro's function with LANES = 2, at 140 MHz
against the 140 MHz constraints, so CONFIG[1:0] reads 2. The lanes take independent
outputs of every reduction, so its results equal the one-lane engine's bit for
bit, and a full-size iteration with one trial takes 22,525 cycles in place of
34,538: 6.2 iterations in a 1 kHz control period.

Its first synthesis gave 51,111 cells, 7,550 of them registers, and 0.897 mm2
of cells after scan replacement. With the memories' 0.652 mm2 at 53%
utilisation and an aspect of 1.5, the core is 1,395.84 x 2,094.12 um, and this
outline is kept for the derivative's later netlists. The memories keep the
macro's arrangement, four in the north group and three in the south group at
the east edge with 80 um channels and 2.88 um edge gaps, which leaves a band
857 um high and a west strip 608 um wide. The cells are placed at a density
of 0.65 rather than the macro's 0.55, so that the units close up round the
channels' mouths at the east side of the west strip instead of spreading over
the wider band: the operand network takes the middle of the band, the two
lanes lie between it and the south group with lane 1 facing factor2's pin
edge, the divider sits at the band's east end, and the sequencer, the address
generator and the register file fill the west strip north of the band. Each
memory's read-data and write-data registers stand in its channel beside its
pins. The pins follow the macro's rules, so two derivative instances abut pin
to pin, but the derivative is wider and taller than the one-lane macro and
shares no site with it.

The clock root stands at the east side of the west strip at the band's height,
straight above the clk pin. Every memory channel opens there, so the branches
west over the strip and east along the channels are both about 1.7 to 1.8 mm
long and the trunk runs north alone.

Spare cells
~~~~~~~~~~~

The derivative carries spare cells for metal-only changes. The core is cut
into 7 x 10 tiles of about 200 um, and each tile holds one cluster at the free
spot nearest its centre: two sg13g2_inv_2, one sg13g2_buf_2, two
sg13g2_nand2_2, one sg13g2_nor2_2, one sg13g2_a21o_2, one sg13g2_mux2_2 and
one sg13g2_dfrbp_1, with three sg13g2_tielo cells that tie every input of the
cluster, eight pins at most to each. That is 630 spare gates and flops and 210
ties, about 1.1% of the cells, and every cell of the logic lies within about
200 um of a cluster. The spares are placed before the clock tree, their
outputs are open, and no spare is on a clock, reset or scan net. Spare
instances are named spare_cCC_rRR_KIND_N after their tile's column and row,
and make spare-cells lists each one by kind, name and location from the final
layout.

A metal-only change may:

* disconnect a spare's inputs from its tie net and connect them, and its
  output, to the logic, on Metal1 to TopMetal1;
* use a spare flop's clock pin only on a leaf of the clk or aclk tree, with
  its reset pin on the core reset tree or on a tie-high, since the flop is
  kept in reset until the change connects it;
* leave unused spares and tie cells in place.

It may not move, add or resize a cell, use filler sites, touch TopMetal2 or
the pins, or change the clock trees above their leaves. A spare flop joins no
scan chain, so a register built from one is not scanned, and the change must
be signed off like any layout.
