Arborg-QPE interface manual
===========================

An Arborg-QPE macro has three interfaces. The host loads problems over the
load chain, which enters on the west edge and leaves on the east edge. Results
return over the result chain, which enters on the east edge and leaves on the
west edge. Registers, status and the done interrupt are reached over an
AXI4-Lite slave on the north edge. Macros of an array abut west to east, and
each takes only the load words tagged with its strapped engine_id.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - clk
     - in
     - south
     -
     - Core clock, 140 MHz
   * - aclk
     - in
     - south
     -
     - AXI4-Lite clock, 70 MHz, divided from clk by the chip and rising with
       every other clk edge
   * - rst_n
     - in
     - south
     -
     - Core reset, active low
   * - aresetn
     - in
     - south
     -
     - AXI4-Lite reset, active low
   * - engine_id[1:0]
     - in
     - south
     - clk
     - Strapped engine number, static, also read in CONFIG
   * - load_in_data[63:0], load_in_tag[11:0], load_in_valid
     - in
     - west
     - clk
     - Load chain from the west neighbour or the host
   * - load_out_data[63:0], load_out_tag[11:0], load_out_valid
     - out
     - east
     - clk
     - Load chain to the east neighbour
   * - result_in_data[31:0], result_in_tag[9:0], result_in_valid
     - in
     - east
     - clk
     - Result chain from the east neighbour
   * - result_out_data[31:0], result_out_tag[9:0], result_out_valid
     - out
     - west
     - clk
     - Result chain to the west neighbour or the host
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - both
     - north
     - aclk
     - AXI4-Lite slave, 12-bit address, 32-bit data, with WSTRB and without
       AWPROT and ARPROT
   * - irq
     - out
     - north
     - aclk
     - Done interrupt, active high
   * - scan_en, test_mode
     - in
     - south
     - clk
     - Scan shift enable and test mode, 0 in functional operation
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - south
     - clk
     - Scan chains

The pin order and offsets of the chain ports match between the west and east
edges, so that load_out of one macro lands on load_in of its east neighbour and
result_out lands on the west neighbour's result_in.

Load chain
----------

A load word carries 64 bits of data and a 12-bit tag. Tag bits [11:10] name the
engine and bits [9:0] the word address. Every word passes through the macro
unchanged with a fixed latency of two cycles, whether this engine takes it or
not: load_out in clk cycle n+2 equals load_in in cycle n. A cycle with
load_in_valid low passes as an empty cycle with data and tag zero.

A word with load_in_valid high and tag[11:10] equal to engine_id is taken by
this engine. The word address selects its use.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Use
   * - 0x000 to 0x0FF
     - Word 0 to 255 of the stage0 memory
   * - 0x100 to 0x1FF
     - Word 0 to 255 of the stage1 memory
   * - 0x3FF
     - Start word. Data bit 0 requests a warm start. The other bits are
       ignored.
   * - any other
     - Dropped, and DROPPED is set

Each 64-bit word holds two values: value 2w in bits [31:0] and value 2w+1 in
bits [63:32] of word w. The problem occupies these values, with rows of A and
B and the vectors of each stage padded to fixed strides.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Memory
     - Values
     - Contents
   * - stage0
     - 8i + j, i and j < 8
     - A(i, j)
   * - stage0
     - 64 + 4i + j, i < 8 and j < 4
     - B(i, j)
   * - stage0
     - 96 + i, i < 8
     - c(i)
   * - stage0 for even k, stage1 for odd k
     - 128 + 48 floor(k/2) + i, i < 12
     - H(k, i)
   * - as above
     - 140 + 48 floor(k/2) + i
     - g(k, i)
   * - as above
     - 152 + 48 floor(k/2) + i
     - lo(k, i)
   * - as above
     - 164 + 48 floor(k/2) + i
     - hi(k, i)

Entry i of a stage vector is z entry i, a state for i < nx and an input for
nx <= i < nx + nu. Values beyond the problem's N, nx and nu are never read, so
the host needs to load only the words that hold used values. A full-size
problem has 436 words, and the start word follows them.

The start word is taken only while the engine is idle. While the engine is
busy, from the cycle after its start word is taken until its last result word
has been placed, every word for this engine is dropped and DROPPED is set.
The next start word after a drop is refused: the solve ends at once as INVALID
with INCOMPLETE set, and DROPPED is cleared, so that a complete reload can run.
Because the start word travels on the same chain as the data, it always arrives
behind the problem's last word. It may follow that word in the very next
cycle.

Result chain
------------

A result word carries 32 bits of data and a 10-bit tag. Tag bits [9:8] name the
engine and bits [7:0] the word's index. A word arriving on result_in passes
unchanged with a fixed latency of two cycles: result_out in cycle n+2 equals
result_in in cycle n. When result_in is empty in cycle n (result_in_valid
low), the engine may place its next result word in cycle n+2. Passing words
always have priority, and the engine's own words leave in order. A cycle in
which no word leaves is empty, with data and tag zero, as on the load chain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Data
   * - 12k + i
     - z(k, i), for k < N and i < nz, in increasing k and then i
   * - 0xF0
     - STATUS as it stands at the edge at which this word is placed, with
       OUTCOME final and BUSY 0
   * - 0xF1
     - ITERATIONS
   * - 0xF2
     - TRIALS
   * - 0xF3
     - PIVOT_FLAGS
   * - 0xF4
     - gmax, the largest gradient magnitude at the returned duals (binary32)
   * - 0xF5
     - d, the dual function value at the returned duals (binary32)
   * - 0xF6
     - SOLVE_CYCLES, the last word of every solve

The primal words are sent for the outcomes CONVERGED, ITERATION_LIMIT and
LINE_SEARCH_FAILED. For ABORTED and INVALID only the status words 0xF0 to 0xF6
are sent. After an abort, gmax and d are those of the last accepted duals.
After INVALID, both words are +0. DONE in IRQ_STATUS is set when word 0xF6
has been placed. The engine is idle from the cycle in which word 0xF6 is on
result_out, and a load word reaches the engine in the cycle in which it leaves
on load_out.

Registers
---------

Addresses are byte addresses of 32-bit registers, decoded from address bits
[11:2]. A read of any other address
returns zero with SLVERR, and a write to it has no effect and returns SLVERR.
The core copies SIZE, ITER_LIMIT, GRAD_TOL, ARMIJO_C and PIVOT_FLOOR when it
takes a start word, so they may be written at any time and take effect at the
next start.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - W
     - 0
     - [0] ABORT: writing 1 issues an abort command. Reads return 0.
   * - 0x04
     - STATUS
     - R
     - 0
     - [2:0] OUTCOME, [3] BUSY, [4] NONFINITE, [5] DROPPED, [6] INCOMPLETE,
       [7] WARM_FALLBACK, [8] PIVOT_REPLACED, [26:16] WORDS
   * - 0x08
     - SIZE
     - RW
     - 0x0004_0810
     - [4:0] N, [11:8] NX, [18:16] NU
   * - 0x0C
     - ITER_LIMIT
     - RW
     - 0x0000_0014
     - [15:0] largest number of Newton iterations
   * - 0x10
     - GRAD_TOL
     - RW
     - 0x38D1_B717
     - binary32 gradient tolerance (1e-4)
   * - 0x14
     - ARMIJO_C
     - RW
     - 0x38D1_B717
     - binary32 Armijo constant (1e-4)
   * - 0x18
     - PIVOT_FLOOR
     - RW
     - 0x2EDB_E6FF
     - binary32 pivot floor (1e-10)
   * - 0x1C
     - ITERATIONS
     - R
     - 0
     - [15:0] Newton iterations accepted in the current or last solve
   * - 0x20
     - TRIALS
     - R
     - 0
     - [15:0] line-search trials in the solve, saturating, [19:16] trials of
       the latest line search, counted as each trial starts
   * - 0x24
     - PIVOT_FLAGS
     - R
     - 0
     - [15:0] pivots replaced by the floor in the solve, saturating
   * - 0x28
     - SOLVE_CYCLES
     - R
     - 0
     - [31:0] clk cycles from the start word to the last result word,
       saturating. It stops when word 0xF6 is first presented, so it equals
       that word.
   * - 0x2C
     - ITER_CYCLES
     - R
     - 0
     - [31:0] clk cycles of the last iteration whose first trial was accepted,
       from the start of assembly to the end of that trial's clip pass
   * - 0x30
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE
   * - 0x34
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE: set when a solve's last result word has been placed, cleared
       by writing 1
   * - 0x38
     - CONFIG
     - R
     - per build
     - [1:0] LANES, [7:4] FMA latency in cycles, [9:8] ENGINE_ID

ENGINE_ID is the value of engine_id at the edge of the read's address
handshake, so that firmware can tell which engine answers at an address. It
was added in release 1.1, and release 1.0 reads 0 in CONFIG[9:8].

irq is high while DONE is set in both IRQ_STATUS and IRQ_ENABLE. It changes
only on rising edges of aclk.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - OUTCOME
     - Name
     - Meaning
   * - 0
     - NONE
     - No solve has ended since reset, or a solve is running
   * - 1
     - CONVERGED
     - gmax <= GRAD_TOL, or N = 1
   * - 2
     - ITERATION_LIMIT
     - ITER_LIMIT iterations were accepted
   * - 3
     - LINE_SEARCH_FAILED
     - Eight trials were rejected in one line search
   * - 4
     - ABORTED
     - An abort command stopped the solve
   * - 5
     - INVALID
     - The problem or the parameters failed the checks of the specification,
       or words had been dropped (INCOMPLETE)

BUSY is 1 from the cycle after the start word is taken until the last result
word has been placed. When a start word is taken, OUTCOME, NONFINITE,
WARM_FALLBACK, PIVOT_REPLACED, WORDS, ITERATIONS, TRIALS, PIVOT_FLAGS,
SOLVE_CYCLES and ITER_CYCLES return to zero. INCOMPLETE is loaded from DROPPED,
and DROPPED is cleared. A refused start leaves WARM_FALLBACK at zero. WORDS counts the words written to the stage memories
since the last start word, saturating at 2047. NONFINITE is set by any
infinity or NaN that an arithmetic unit produces during the solve. When a
solve ends as INVALID, NONFINITE, WARM_FALLBACK and PIVOT_REPLACED read 0.

AXI4-Lite slave
---------------

The slave holds one write and one read at a time. AWREADY is high while no
write address is held, and WREADY while no write data is held. The write takes
effect at the first edge at which both are held, one edge after the later of
the two handshakes, and BVALID rises in the next cycle and stays high until
BREADY. Address and data of the next write are
accepted after the response handshake. ARREADY is high while no read is
pending. A read returns the register's value at the edge of its address
handshake, with RVALID in the next cycle, held until RREADY. Each WSTRB bit
enables its byte lane. Read-only bits ignore writes.

Commands cross from aclk to clk and events from clk to aclk without a
synchroniser, because the two clocks are synchronous. An abort command is a
pulse one aclk cycle long, which the core sees for two clk cycles and acts on
once, at its rising edge. The done event is a pulse two clk cycles long, which
covers exactly one aclk edge.

Resets
------

rst_n resets the core: the engine, the chains and the status registers that
the core drives. The stage memories are not kept, so after rst_n the host loads
a whole problem before the next start word. aresetn resets the AXI4-Lite slave
and the register file. Either may be asserted without the other, at any time
and asynchronously. Its release is synchronised to its own clock. Each must be held low for at least
four cycles of its clock, so that every synchronously reset register sees it;
clock gates are held open while their domain is in reset for the same reason.
In scan test (test_mode high) the synchronisers are bypassed.

While the core is in reset, load_out and result_out carry no valid word (valid,
data and tag are zero), and words arriving on load_in and result_in are
discarded. STATUS, ITERATIONS, TRIALS, PIVOT_FLAGS, SOLVE_CYCLES and ITER_CYCLES
clear at the first clk edge after rst_n falls, and a read whose address
handshake is at that edge returns the value before it. A solve in progress is
lost without result words or interrupt, and the stored duals are marked
invalid, so that a later warm start runs cold. The register file keeps its
contents.

While the AXI4-Lite domain is in reset, the slave accepts nothing (every ready
output is low) and drives no response, and the register file returns to its
reset values, which clears IRQ_ENABLE, IRQ_STATUS and irq. The core is not
affected. A solve in progress finishes with the parameters it copied and sends
its results. A done event is lost if it falls while aresetn is low, or at E0
or E1 after its release.

Let E0 be the first rising edge of a domain's clock at which its reset input is
sampled high.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - First transfer after reset
   * - load_in, result_in
     - The word present at E2 is the first that is taken or passed. Words at
       E0 and E1 are discarded.
   * - load_out, result_out
     - The first valid word leaves in the cycle after E3.
   * - AXI4-Lite slave
     - AWREADY, WREADY and ARREADY rise after E2, so the first address or data
       handshake completes at E3.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Load words for this engine during a solve
     - Dropped, with DROPPED set. The next start word is refused as INVALID
       with INCOMPLETE.
   * - Start word in the cycle right after the last data word
     - Normal start. The last word is in memory before the engine reads it.
   * - Start word during a solve
     - Dropped like any other word.
   * - Abort command while idle, or after the outcome is decided
     - No effect. Once the result words have begun, the solve ends with its
       own outcome.
   * - Abort command during a solve
     - Acted on at the start of the next assembly, factorisation,
       substitution or line-search trial. A second abort in the same solve
       has no further effect.
   * - Writing 1 to IRQ_STATUS.DONE at the edge where a done event arrives
     - DONE stays set, so no interrupt is lost.
   * - AXI read and write of one register at the same edge
     - The read returns the value from before the write.
   * - Register write during a solve
     - Takes effect at the next start word.
   * - Engine result word against a busy result chain
     - The passing word goes first. The engine waits for an empty cycle.
   * - Words for other engines
     - Pass unchanged whatever this engine's state, except while its core is
       in reset.
