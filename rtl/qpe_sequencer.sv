module qpe_sequencer
  import qpe_core_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,

  // load words
  input  logic        load_valid,
  input  logic [9:0]  load_addr,
  input  logic        load_warm,
  output logic        load_write,
  output logic        load_memory,
  output logic [7:0]  load_address,

  // parameters
  input  logic [4:0]  size_n,
  input  logic [3:0]  size_nx,
  input  logic [2:0]  size_nu,
  input  logic [15:0] iter_limit,
  input  logic [31:0] grad_tol,
  input  logic [31:0] armijo_c,
  input  logic [31:0] pivot_floor,
  output logic [31:0] solve_tolerance,
  output logic [31:0] solve_armijo,
  output logic [31:0] solve_floor,
  input  logic        abort_pulse,

  // bundles
  output logic        bundle_valid,
  output bundle_t     bundle,
  input  logic        bundle_done,
  input  logic        engine_idle,
  output logic        busy_clock_enable,

  // units
  output logic        gradient_clear,
  output logic        gradient_commit,
  input  logic        converged,
  input  logic [31:0] gradient_maximum,
  output logic        checks_clear,
  input  logic        invalid,
  input  logic        accepted,
  input  logic        pivot_counted,
  input  logic        nonfinite_seen,
  output logic        alpha_reset,
  output logic        dual_commit,
  output logic        dual_clear,
  input  logic [31:0] dual,

  // result words
  output logic        direct_read,
  output logic [7:0]  direct_address,
  input  logic [63:0] primal_data,
  output logic        result_valid,
  output logic [7:0]  result_index,
  output logic [31:0] result_data,
  input  logic        result_taken,

  // status registers
  output logic [31:0] status,
  output logic [15:0] iterations,
  output logic [19:0] trials,
  output logic [15:0] pivot_flags,
  output logic [31:0] solve_cycles,
  output logic [31:0] iter_cycles,
  output logic        done_event
);

  localparam int PASS_COLUMNS = (LANES == 1) ? 2 : 4;

  localparam logic [2:0] OUTCOME_CONVERGED = 3'd1;
  localparam logic [2:0] OUTCOME_LIMIT = 3'd2;
  localparam logic [2:0] OUTCOME_SEARCH_FAILED = 3'd3;
  localparam logic [2:0] OUTCOME_ABORTED = 3'd4;
  localparam logic [2:0] OUTCOME_INVALID = 3'd5;

  typedef enum logic [4:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_COPY,
    PHASE_CHECK_C,
    PHASE_CHECK_STAGE,
    PHASE_INVERSE,
    PHASE_SETUP_WAIT,
    PHASE_COLD,
    PHASE_CLIP_PRIMAL,
    PHASE_CLIP_GRADIENT,
    PHASE_CLIP_DUAL,
    PHASE_CLIP_WAIT,
    PHASE_ITERATE,
    PHASE_ASSEMBLE,
    PHASE_FACTOR_START,
    PHASE_UPDATE,
    PHASE_COLUMN,
    PHASE_BACK_START,
    PHASE_BACK,
    PHASE_TRIAL_START,
    PHASE_HALVE,
    PHASE_TRIAL_DUALS,
    PHASE_ARMIJO,
    PHASE_ARMIJO_WAIT,
    PHASE_RESULT,
    PHASE_SETTLE
  } phase_t;

  typedef enum logic [1:0] {
    PURPOSE_INITIAL,
    PURPOSE_TRIAL,
    PURPOSE_RECOVER
  } purpose_t;

  // column sub-steps
  localparam logic [3:0] COLUMN_PIVOT = 4'd0;
  localparam logic [3:0] COLUMN_SQRT = 4'd1;
  localparam logic [3:0] COLUMN_LAST_D = 4'd2;
  localparam logic [3:0] COLUMN_LAST_E = 4'd3;
  localparam logic [3:0] COLUMN_INIT = 4'd4;
  localparam logic [3:0] COLUMN_DIVIDE = 4'd5;
  localparam logic [3:0] COLUMN_TERMS = 4'd6;
  localparam logic [3:0] COLUMN_SCALE = 4'd7;

  // clip pass sub-steps
  localparam logic [3:0] CLIP_INIT = 4'd0;
  localparam logic [3:0] CLIP_DUALS = 4'd1;
  localparam logic [3:0] CLIP_TERMS = 4'd2;
  localparam logic [3:0] CLIP_SCALE = 4'd3;
  localparam logic [3:0] CLIP_LOW = 4'd4;
  localparam logic [3:0] CLIP_HIGH = 4'd5;
  localparam logic [3:0] CLIP_HESSIAN = 4'd6;
  localparam logic [3:0] CLIP_HALF = 4'd7;

  phase_t      phase;
  purpose_t    purpose;
  logic        phase_first;

  // solve state
  logic        abort_previous;
  logic        abort_pending;
  logic [2:0]  outcome;
  logic        nonfinite;
  logic        dropped;
  logic        incomplete;
  logic        warm_fallback;
  logic        pivot_replaced;
  logic [10:0] words;
  logic [3:0]  search_trials;
  logic        busy;
  logic        sending;
  logic [31:0] iteration_count;
  logic        decided;
  logic [2:0]  final_outcome;
  logic        take;
  logic [1:0]  settle;
  logic        settled;
  logic        last_sent;
  logic        last_taken;

  // copied parameters
  logic [4:0]  n;
  logic [3:0]  nx;
  logic [2:0]  nu;
  logic [3:0]  nz;
  logic [15:0] limit;
  logic        warm;
  logic [18:0] size_copy;

  // loop counters
  logic [4:0]  block;
  logic [3:0]  column;
  logic [3:0]  step;
  logic [4:0]  term;
  logic [4:0]  group;
  logic [3:0]  pass;
  logic [4:0]  accumulator;
  logic [4:0]  block_next;
  logic [3:0]  column_next;
  logic [3:0]  step_next;
  logic [4:0]  term_next;
  logic [4:0]  group_next;
  logic [3:0]  pass_next;
  logic [4:0]  accumulator_next;
  logic        phase_end;

  // persistent duals
  logic        lambda_select;
  logic        duals_valid;
  logic [18:0] duals_size;
  logic        clip_select;

  function automatic logic [4:0] groups(input logic [4:0] count);
    return 5'((count + 5'(LANES) - 5'd1) / 5'(LANES));
  endfunction

  function automatic logic [2:0] lane_mask(input logic [4:0] first, input logic [4:0] low, input logic [4:0] high);
    logic [2:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = (first + 5'(lane) >= low) && (first + 5'(lane) < high);
    end
    return mask;
  endfunction

  function automatic logic [3:0] row_base(input logic [3:0] index);
    return (LANES == 2) ? {index[3:1], 1'b0} : index;
  endfunction

  function automatic logic [8:0] column_start(input logic [3:0] index);
    logic [8:0] start;
    case (index[2:0])
      3'd0: start = 9'd0;
      3'd1: start = 9'd8;
      3'd2: start = 9'd16;
      3'd3: start = 9'd22;
      3'd4: start = 9'd28;
      3'd5: start = 9'd32;
      3'd6: start = 9'd36;
      default: start = 9'd38;
    endcase
    return start;
  endfunction

  // diagonal block layout: column j holds rows from j rounded down to even
  function automatic logic [8:0] diagonal_offset(input logic [4:0] row, input logic [3:0] index);
    return column_start(index) + 9'(row) - 9'({index[3:1], 1'b0});
  endfunction

  function automatic logic [1:0] modulo3(input logic [4:0] value);
    return 2'(value % 5'd3);
  endfunction

  function automatic logic [2:0] slot3(input logic [4:0] value);
    return 3'((value - 5'd1) / 5'd3);
  endfunction

  function automatic logic [2:0] diagonal_memory(input logic [4:0] k);
    logic [1:0] bank;
    bank = modulo3(k + 5'd1);
    return slot3(k) == 3'd4 ? MEMORY_PRIMAL : MEMORY_FACTOR0 + 3'(bank);
  endfunction

  function automatic logic [8:0] diagonal_base(input logic [4:0] k);
    logic [2:0] slot;
    slot = slot3(k);
    return slot == 3'd4 ? 9'd384 + 9'd40 * 9'(k - 5'd13) : 9'd320 + 9'd40 * 9'(slot);
  endfunction

  function automatic logic [2:0] lower_memory(input logic [4:0] k);
    return MEMORY_FACTOR0 + 3'(modulo3(k));
  endfunction

  function automatic logic [8:0] lower_base(input logic [4:0] k);
    return 9'd64 * 9'(slot3(k));
  endfunction

  function automatic logic [2:0] stage_memory(input logic [4:0] k);
    return k[0] ? MEMORY_STAGE1 : MEMORY_STAGE0;
  endfunction

  // vector 0 is H, 1 is g, 2 is lo and 3 is hi
  function automatic logic [8:0] stage_value(input logic [4:0] k, input logic [1:0] vector, input logic [4:0] entry);
    return 9'd128 + 9'd48 * 9'(k[4:1]) + 9'd12 * 9'(vector) + 9'(entry);
  endfunction

  function automatic operand_t from_memory(input logic [2:0] memory, input logic [8:0] address, input logic [3:0] stride);
    operand_t operand;
    operand = '0;
    operand.source = SOURCE_MEMORY;
    operand.memory = memory;
    operand.address = address;
    operand.stride = stride;
    return operand;
  endfunction

  function automatic operand_t from_register(input logic [4:0] index);
    operand_t operand;
    operand = '0;
    operand.source = SOURCE_REGISTER;
    operand.register_index = index[3:0];
    return operand;
  endfunction

  function automatic operand_t from_constant(input logic [3:0] select);
    operand_t operand;
    operand = '0;
    operand.source = SOURCE_CONSTANT;
    operand.constant = select;
    return operand;
  endfunction

  function automatic operand_t from_special(input logic [2:0] source);
    operand_t operand;
    operand = '0;
    operand.source = source;
    return operand;
  endfunction

  function automatic operand_t negated(input operand_t operand);
    operand_t result;
    result = operand;
    result.negate = 1'b1;
    return result;
  endfunction

  // sizes derived from the copied parameters
  logic [4:0] x_groups;
  logic [4:0] z_groups;
  logic       lower_rows;

  // group counts of the solve, fixed once the parameters are copied
  logic [4:0] state_input_groups;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_groups <= '0;
      z_groups <= '0;
      state_input_groups <= '0;
    end else begin
      x_groups <= groups(5'(nx));
      z_groups <= groups(5'(nz));
      state_input_groups <= groups(5'(nx)) + groups(5'(nu));
    end
  end
  assign lower_rows = block + 5'd1 < n;

  function automatic logic [4:0] column_groups(input logic [3:0] index);
    return groups(5'(nx) - 5'(row_base(index)));
  endfunction

  // passes of the assembly: columns 0..7 fill up to 15 chains at one lane and 14 at two, and smaller
  // problems have fewer chains
  function automatic logic [3:0] pass_end(input logic [3:0] start);
    logic [3:0] finish;
    if (LANES == 1) begin
      finish = start < 4'd2 ? 4'd2 : (start < 4'd5 ? 4'd5 : 4'd8);
    end else if (LANES == 2) begin
      finish = start < 4'd4 ? 4'd4 : 4'd8;
    end else begin
      finish = 4'd8;
    end
    return finish < nx ? finish : nx;
  endfunction

  // addresses that depend on the block alone, registered one cycle ahead of their use
  logic [4:0] derived_block;
  logic       derived_ready;
  logic [2:0] block_stage_memory;
  logic [8:0] block_stage_base;
  logic [8:0] block_twelve;
  logic [8:0] block_twelve_below;
  logic [2:0] block_diagonal_memory;
  logic [8:0] block_diagonal_base;
  logic [2:0] block_lower_memory;
  logic [8:0] block_lower_base;
  logic [2:0] above_lower_memory;
  logic [8:0] above_lower_base;
  logic       block_not_last;
  logic [3:0] derived_column;
  logic [4:0] column_groups_now;
  logic [4:0] column_groups_next;
  logic [4:0] row_base_now;
  logic [4:0] row_base_next;
  logic [4:0] scale_first_group;
  logic [4:0] column_rows_now;
  logic [4:0] column_rows_next;
  logic [3:0] derived_pass;
  logic [3:0] assemble_end;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      derived_block <= '0;
      block_stage_memory <= MEMORY_STAGE0;
      block_stage_base <= 9'd128;
      block_twelve <= '0;
      block_twelve_below <= '0;
      block_diagonal_memory <= MEMORY_FACTOR0;
      block_diagonal_base <= '0;
      block_lower_memory <= MEMORY_FACTOR0;
      block_lower_base <= '0;
      above_lower_memory <= MEMORY_FACTOR0;
      above_lower_base <= '0;
      block_not_last <= 1'b0;
      derived_column <= '0;
      column_groups_now <= '0;
      column_groups_next <= '0;
      row_base_now <= '0;
      row_base_next <= '0;
      scale_first_group <= '0;
      column_rows_now <= '0;
      column_rows_next <= '0;
      derived_pass <= '0;
      assemble_end <= '0;
    end else begin
      derived_block <= block;
      block_stage_memory <= stage_memory(block);
      block_stage_base <= stage_value(block, 2'd0, 5'd0);
      block_twelve <= 9'd12 * 9'(block);
      block_twelve_below <= 9'd12 * 9'(block - 5'd1);
      block_diagonal_memory <= diagonal_memory(block);
      block_diagonal_base <= diagonal_base(block);
      block_lower_memory <= lower_memory(block);
      block_lower_base <= lower_base(block);
      above_lower_memory <= lower_memory(block - 5'd1);
      above_lower_base <= lower_base(block - 5'd1);
      block_not_last <= block + 5'd1 < n;
      derived_column <= column;
      column_groups_now <= column_groups(column);
      column_groups_next <= column_groups(column + 4'd1);
      row_base_now <= 5'(row_base(column));
      row_base_next <= 5'(row_base(column + 4'd1));
      scale_first_group <= (5'(column) + 5'd1 - 5'(row_base(column))) / 5'(LANES);
      column_rows_now <= column_groups(column) + (block + 5'd1 < n ? x_groups : 5'd0);
      column_rows_next <= column_groups(column + 4'd1) + (block + 5'd1 < n ? x_groups : 5'd0);
      derived_pass <= pass;
      assemble_end <= pass_end(pass);
    end
  end

  // the generator decodes the phase from a one-hot copy that trails the phase by a cycle
  // A simulation that starts from random register values meets the generator's one-hot case before the
  // first reset, so the copy starts at the idle phase. Synthesis leaves the initial value out.
  logic [31:0] phase_is = 32'd1;
  phase_t      decoded_phase;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_is <= 32'd1;
      decoded_phase <= PHASE_IDLE;
    end else begin
      phase_is <= 32'd1 << phase;
      decoded_phase <= phase;
    end
  end

  assign derived_ready = derived_block == block && decoded_phase == phase
                         && (phase != PHASE_COLUMN || derived_column == column)
                         && (phase != PHASE_ASSEMBLE || derived_pass == pass);

  // bundle generation
  bundle_t     generated;
  logic        generating;

  always_comb begin
    logic [4:0] first;
    logic [4:0] limit_row;
    logic [4:0] k;
    logic [4:0] count;
    logic [4:0] d_groups;
    logic [8:0] free_base;
    logic [8:0] lambda_base;
    logic [8:0] trial_base;
    logic [4:0] kind_group;
    logic [1:0] kind;

    generated = '0;
    generated.lanes = 3'b001;
    generated.a = from_constant(CONSTANT_PLUS_ZERO);
    generated.b = from_constant(CONSTANT_PLUS_ZERO);
    generated.c = from_constant(CONSTANT_MINUS_ZERO);
    generated.diagonal_lane = 2'd3;
    generating = 1'b0;
    phase_end = 1'b0;
    block_next = block;
    column_next = column;
    step_next = step;
    term_next = term;
    group_next = group + 5'd1;
    pass_next = pass;
    accumulator_next = accumulator;
    first = '0;
    limit_row = '0;
    k = block;
    count = '0;
    d_groups = '0;
    free_base = lambda_select ? 9'd0 : 9'd128;
    lambda_base = lambda_select ? 9'd128 : 9'd0;
    trial_base = lambda_select ? 9'd0 : 9'd128;
    kind_group = '0;
    kind = '0;

    unique case (1'b1)

      // transposed copy of A and B into the free start of stage1
      phase_is[PHASE_COPY]: begin
        generating = 1'b1;
        first = group * 5'(LANES);
        count = step == 4'd0 ? 5'(nx) : 5'(nu);
        generated.op = OP_MOVE;
        generated.check = 1'b1;
        generated.lanes = lane_mask(first, 5'd0, count);
        generated.d.memory_write = 1'b1;
        generated.d.memory = MEMORY_STAGE1;
        generated.d.stride = 4'd8;
        if (step == 4'd0) begin
          generated.a = from_memory(MEMORY_STAGE0, 9'd8 * 9'(column), 4'd1);
          generated.d.address = 9'(column);
        end else begin
          generated.a = from_memory(MEMORY_STAGE0, 9'd64 + 9'd4 * 9'(column), 4'd1);
          generated.d.address = 9'd64 + 9'(column);
        end
        if (group + 5'd1 >= groups(count)) begin
          group_next = '0;
          step_next = step + 4'd1;
          if (step == 4'd1) begin
            step_next = '0;
            column_next = column + 4'd1;
            if (column + 4'd1 >= nx) begin
              phase_end = 1'b1;
            end
          end
        end
      end

      phase_is[PHASE_CHECK_C]: begin
        generating = 1'b1;
        first = group * 5'(LANES);
        generated.op = OP_CHECK;
        generated.lanes = lane_mask(first, 5'd0, 5'(nx));
        generated.a = from_memory(MEMORY_STAGE0, 9'd96, 4'd1);
        if (group + 5'd1 >= x_groups) begin
          phase_end = 1'b1;
        end
      end

      // g finite, lo finite, hi finite and not below lo
      phase_is[PHASE_CHECK_STAGE]: begin
        generating = 1'b1;
        first = group * 5'(LANES);
        generated.lanes = lane_mask(first, 5'd0, 5'(nz));
        case (step)
          4'd0: begin
            generated.op = OP_CHECK;
            generated.a = from_memory(block_stage_memory, block_stage_base + 9'd12, 4'd1);
          end
          4'd1: begin
            generated.op = OP_MOVE;
            generated.check = 1'b1;
            generated.a = from_memory(block_stage_memory, block_stage_base + 9'd24, 4'd1);
            generated.d.register_write = 1'b1;
            generated.d.register_index = group[3:0];
          end
          default: begin
            generated.op = OP_CHECK_BOUNDS;
            generated.a = from_memory(block_stage_memory, block_stage_base + 9'd36, 4'd1);
            generated.b = from_register(group);
          end
        endcase
        if (group + 5'd1 >= z_groups) begin
          group_next = '0;
          step_next = step + 4'd1;
          if (step == 4'd2) begin
            step_next = '0;
            block_next = block + 5'd1;
            if (block + 5'd1 >= n) begin
              phase_end = 1'b1;
            end
          end
        end
      end

      // hinv = div(1, H), one at a time, with the check of H on the divider operand
      phase_is[PHASE_INVERSE]: begin
        generating = 1'b1;
        generated.op = OP_DIVIDE;
        generated.check = 1'b1;
        generated.a = from_constant(CONSTANT_ONE);
        generated.b = from_memory(block_stage_memory, block_stage_base + 9'd0 + 9'(group), 4'd0);
        generated.d.memory_write = 1'b1;
        generated.d.memory = MEMORY_PRIMAL;
        generated.d.address = 9'd192 + block_twelve + 9'(group);
        if (group + 5'd1 >= 5'(nz)) begin
          group_next = '0;
          block_next = block + 5'd1;
          if (block + 5'd1 >= n) begin
            phase_end = 1'b1;
          end
        end
      end

      phase_is[PHASE_COLD]: begin
        generating = 1'b1;
        first = group * 5'(LANES);
        generated.op = OP_MOVE;
        generated.lanes = lane_mask(first, 5'd0, 5'(nx));
        generated.a = from_constant(CONSTANT_PLUS_ZERO);
        generated.d.memory_write = 1'b1;
        generated.d.memory = MEMORY_DUAL;
        generated.d.address = lambda_base + 9'd8 * 9'(block);
        generated.d.stride = 4'd1;
        if (group + 5'd1 >= x_groups) begin
          group_next = '0;
          block_next = block + 5'd1;
          if (block + 5'd1 >= n) begin
            phase_end = 1'b1;
          end
        end
      end

      // primal solution, active set and the terms of the dual function
      phase_is[PHASE_CLIP_PRIMAL]: begin
        logic [8:0] duals;
        logic       state_group;
        logic       slope_terms;
        logic [4:0] chain;
        generating = 1'b1;
        duals = clip_select ? 9'd128 : 9'd0;
        slope_terms = purpose == PURPOSE_TRIAL && search_trials == 4'd1 && step == CLIP_TERMS;
        chain = slope_terms ? group - 5'd1 : group;
        state_group = chain < x_groups;
        first = state_group ? chain * 5'(LANES) : 5'(nx) + (chain - x_groups) * 5'(LANES);
        limit_row = state_group ? 5'(nx) : 5'(nz);
        generated.lanes = lane_mask(first, 5'd0, limit_row);
        generated.op = OP_FMA;
        generated.fence = phase_first ? 7'h7F : 7'h00;
        generated.entry = {block[3:0], first[3:0]};
        generated.d.register_write = 1'b1;
        generated.d.register_index = chain[3:0];
        case (step)
          CLIP_INIT: begin
            generated.op = OP_MOVE;
            generated.a = from_memory(block_stage_memory, block_stage_base + 9'd12, 4'd1);
          end
          CLIP_DUALS: begin
            generated.a = from_memory(MEMORY_DUAL, duals + 9'd8 * 9'(block), 4'd1);
            generated.b = from_constant(CONSTANT_MINUS_ONE);
            generated.c = from_register(chain);
          end
          CLIP_TERMS: begin
            if (state_group) begin
              generated.a = from_memory(MEMORY_STAGE0, 9'd8 * 9'(term), 4'd1);
            end else begin
              generated.a = from_memory(MEMORY_STAGE0, 9'd64 + 9'd4 * 9'(term) - 9'(nx), 4'd1);
            end
            generated.b = from_memory(MEMORY_DUAL, duals + 9'd8 * 9'(block + 5'd1) + 9'(term), 4'd0);
            generated.c = from_register(chain);
          end
          CLIP_SCALE: begin
            generated.a = negated(from_memory(MEMORY_PRIMAL, 9'd192 + block_twelve, 4'd1));
            generated.b = from_register(chain);
          end
          CLIP_LOW: begin
            generated.op = OP_CLIP_LOW;
            generated.a = from_memory(block_stage_memory, block_stage_base + 9'd24, 4'd1);
            generated.b = from_register(chain);
          end
          CLIP_HIGH: begin
            generated.op = OP_CLIP_HIGH;
            generated.a = from_memory(block_stage_memory, block_stage_base + 9'd36, 4'd1);
            generated.b = from_register(chain);
            generated.d.memory_write = 1'b1;
            generated.d.memory = MEMORY_PRIMAL;
            generated.d.address = block_twelve;
            generated.d.stride = 4'd1;
          end
          CLIP_HESSIAN: begin
            generated.a = from_memory(block_stage_memory, block_stage_base + 9'd0, 4'd1);
            generated.b = from_register(chain);
          end
          default: begin
            generated.a = from_constant(CONSTANT_HALF);
            generated.b = from_register(chain);
            generated.c = from_memory(block_stage_memory, block_stage_base + 9'd12, 4'd1);
            generated.d.register_write = 1'b0;
            generated.d.memory_write = 1'b1;
            generated.d.memory = MEMORY_FACTOR0;
            generated.d.address = block_twelve;
            generated.d.stride = 4'd1;
          end
        endcase
        // the directional derivative rides along the terms of the first trial
        if (slope_terms && group == 5'd0) begin
          generated.op = OP_MOVE;
          generated.lanes = 3'b001;
          generated.a = from_memory(MEMORY_DUAL, 9'd384 + 9'd8 * 9'(block + 5'd1) + 9'(term), 4'd0);
          generated.b = from_constant(CONSTANT_PLUS_ZERO);
          generated.c = from_constant(CONSTANT_MINUS_ZERO);
          generated.d.register_index = 4'd14;
        end
        if (slope_terms && group == state_input_groups + 5'd1) begin
          generated.op = OP_FMA;
          generated.lanes = 3'b001;
          generated.a = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block + 5'd1) + 9'(term), 4'd0);
          generated.b = from_register(5'd14);
          generated.c = (block == 5'd0 && term == 5'd0) ? from_constant(CONSTANT_MINUS_ZERO) : from_register(5'd15);
          generated.d.register_index = 4'd15;
          if (block + 5'd2 == n && term + 5'd1 == 5'(nx)) begin
            generated.d.sink = SINK_SLOPE;
          end
        end
        count = step == CLIP_DUALS ? x_groups : state_input_groups + (slope_terms ? 5'd2 : 5'd0);
        if (group + 5'd1 >= count) begin
          group_next = '0;
          case (step)
            CLIP_INIT: begin
              step_next = block != 5'd0 ? CLIP_DUALS : (block + 5'd1 < n ? CLIP_TERMS : CLIP_SCALE);
              term_next = '0;
            end
            CLIP_DUALS: begin
              step_next = block + 5'd1 < n ? CLIP_TERMS : CLIP_SCALE;
              term_next = '0;
            end
            CLIP_TERMS: begin
              term_next = term + 5'd1;
              if (term + 5'd1 >= 5'(nx)) begin
                step_next = CLIP_SCALE;
              end
            end
            CLIP_HALF: begin
              step_next = CLIP_INIT;
              block_next = block + 5'd1;
              if (block + 5'd1 >= n) begin
                phase_end = 1'b1;
              end
            end
            default: begin
              step_next = step + 4'd1;
            end
          endcase
        end
      end

      // dual gradient, two couplings at a time so that enough chains are in flight
      phase_is[PHASE_CLIP_GRADIENT]: begin
        logic       second;
        logic [4:0] local_group;
        logic [8:0] pair_offset;
        generating = 1'b1;
        second = group >= x_groups;
        local_group = second ? group - x_groups : group;
        k = block + 5'(second);
        first = local_group * 5'(LANES);
        pair_offset = second ? 9'd12 : 9'd0;
        generated.lanes = lane_mask(first, 5'd0, 5'(nx));
        generated.op = OP_FMA;
        generated.fence = phase_first ? 7'h7F : 7'h00;
        generated.d.register_write = 1'b1;
        generated.d.register_index = group[3:0];
        generated.c = from_register(group);
        if (term < 5'(nx)) begin
          generated.a = from_memory(MEMORY_STAGE1, 9'd8 * 9'(term), 4'd1);
          generated.b = from_memory(MEMORY_PRIMAL, block_twelve_below + pair_offset + 9'(term), 4'd0);
          if (term == 5'd0) begin
            generated.c = from_memory(MEMORY_STAGE0, 9'd96, 4'd1);
          end
        end else if (term < 5'(nz)) begin
          generated.a = from_memory(MEMORY_STAGE1, 9'd64 + 9'd8 * 9'(term - 5'(nx)), 4'd1);
          generated.b = from_memory(MEMORY_PRIMAL, block_twelve_below + pair_offset + 9'(term), 4'd0);
        end else begin
          generated.a = from_memory(MEMORY_PRIMAL, block_twelve + pair_offset, 4'd1);
          generated.b = from_constant(CONSTANT_MINUS_ONE);
          generated.d.register_write = 1'b0;
          generated.d.memory_write = 1'b1;
          generated.d.memory = MEMORY_DUAL;
          generated.d.address = 9'd384 + 9'd8 * 9'(k);
          generated.d.stride = 4'd1;
          generated.d.gradient = 1'b1;
        end
        count = block_not_last ? x_groups * 5'd2 : x_groups;
        if (group + 5'd1 >= count) begin
          group_next = '0;
          term_next = term + 5'd1;
          if (term >= 5'(nz)) begin
            term_next = '0;
            block_next = block + 5'd2;
            if (block + 5'd2 >= n) begin
              phase_end = 1'b1;
            end
          end
        end
      end

      // dual function by stage, seven stage chains in lane 0
      phase_is[PHASE_CLIP_DUAL]: begin
        logic [8:0] duals;
        logic [4:0] stages;
        generating = 1'b1;
        duals = clip_select ? 9'd128 : 9'd0;
        stages = n - block < 5'd7 ? n - block : 5'd7;
        k = block + group;
        generated.op = OP_FMA;
        generated.fence = 7'h7F;
        generated.d.register_write = 1'b1;
        generated.d.register_index = group[3:0];
        case (step)
          4'd0: begin
            generated.a = from_memory(MEMORY_PRIMAL, block_twelve + 9'd12 * 9'(group) + 9'(term), 4'd0);
            generated.b = from_memory(MEMORY_FACTOR0, block_twelve + 9'd12 * 9'(group) + 9'(term), 4'd0);
            generated.c = term == 5'd0 ? from_constant(CONSTANT_MINUS_ZERO) : from_register(group);
          end
          4'd1: begin
            generated.op = OP_MOVE;
            generated.lanes = {2'b00, k != 5'd0};
            generated.a = from_memory(MEMORY_DUAL, 9'd384 + 9'd8 * 9'(k) + 9'(term), 4'd0);
            generated.d.register_index = 4'd7 + group[3:0];
          end
          4'd2: begin
            generated.lanes = {2'b00, k != 5'd0};
            generated.a = from_memory(MEMORY_DUAL, duals + 9'd8 * 9'(k) + 9'(term), 4'd0);
            generated.b = from_register(5'd7 + group);
            generated.c = from_register(group);
          end
          default: begin
            generated.a = from_constant(CONSTANT_ONE);
            generated.b = from_register(group);
            generated.c = k == 5'd0 ? from_constant(CONSTANT_MINUS_ZERO) : from_register(5'd15);
            generated.d.register_index = 4'd15;
            if (k + 5'd1 == n) begin
              generated.d.sink = SINK_TRIAL_DUAL;
            end
          end
        endcase
        if (group + 5'd1 >= stages) begin
          group_next = '0;
          case (step)
            4'd0: begin
              term_next = term + 5'd1;
              if (term + 5'd1 >= 5'(nz)) begin
                term_next = '0;
                step_next = n > 5'd1 ? 4'd1 : 4'd3;
              end
            end
            4'd1: begin
              step_next = 4'd2;
            end
            4'd2: begin
              step_next = 4'd1;
              term_next = term + 5'd1;
              if (term + 5'd1 >= 5'(nx)) begin
                term_next = '0;
                step_next = 4'd3;
              end
            end
            default: begin
              step_next = 4'd0;
              term_next = '0;
              block_next = block + 5'd7;
              if (block + 5'd7 >= n) begin
                phase_end = 1'b1;
              end
            end
          endcase
        end
      end

      // assembly of block k: scaled rows W, the diagonal block D and the block E below it
      phase_is[PHASE_ASSEMBLE]: begin
        generating = 1'b1;
        generated.op = OP_FMA;
        case (step)
          4'd0: begin
            first = group * 5'(LANES);
            generated.lanes = lane_mask(first, 5'd0, 5'(nx));
            generated.fence = phase_first ? 7'h7F : 7'h00;
            if (term < 5'(nx)) begin
              generated.a = from_memory(MEMORY_STAGE1, 9'd8 * 9'(term), 4'd1);
            end else begin
              generated.a = from_memory(MEMORY_STAGE1, 9'd64 + 9'd8 * 9'(term - 5'(nx)), 4'd1);
            end
            generated.b = from_memory(MEMORY_PRIMAL, 9'd192 + block_twelve_below + 9'(term), 4'd0);
            generated.b.masked = 1'b1;
            generated.mask_entry = {4'(block - 5'd1), term[3:0]};
            generated.d.memory_write = 1'b1;
            generated.d.memory = MEMORY_DUAL;
            generated.d.address = free_base + 9'd8 * 9'(term);
            generated.d.stride = 4'd1;
            if (group + 5'd1 >= x_groups) begin
              group_next = '0;
              term_next = term + 5'd1;
              if (term + 5'd1 >= 5'(nz)) begin
                term_next = '0;
                step_next = 4'd1;
                pass_next = '0;
                column_next = '0;
                accumulator_next = '0;
              end
            end
          end
          4'd1: begin
            first = 5'(row_base(column)) + group * 5'(LANES);
            generated.lanes = lane_mask(first, 5'(column), 5'(nx));
            generated.fence = (term == 5'd0 && column == pass && group == 5'd0) ? 7'h7F : 7'h00;
            generated.a = from_memory(MEMORY_DUAL, free_base + 9'd8 * 9'(term), 4'd1);
            if (term < 5'(nx)) begin
              generated.b = from_memory(MEMORY_STAGE0, 9'd8 * 9'(column) + 9'(term), 4'd0);
            end else begin
              generated.b = from_memory(MEMORY_STAGE0, 9'd64 + 9'd4 * 9'(column) + 9'(term) - 9'(nx), 4'd0);
            end
            if (term == 5'd0) begin
              generated.c = from_memory(MEMORY_PRIMAL, 9'd192 + block_twelve + 9'(column), 4'd0);
              generated.c.masked = 1'b1;
              generated.mask_entry = {block[3:0], column};
              generated.diagonal = 1'b1;
              generated.diagonal_lane = (5'(column) >= first && 5'(column) < first + 5'(LANES)) ? 2'(5'(column) - first) : 2'd3;
            end else begin
              generated.c = from_register(accumulator + group);
            end
            if (term + 5'd1 >= 5'(nz)) begin
              generated.d.memory_write = 1'b1;
              generated.d.memory = block_diagonal_memory;
              generated.d.address = block_diagonal_base + diagonal_offset(5'd0, column);
              generated.d.stride = 4'd1;
            end else begin
              generated.d.register_write = 1'b1;
              generated.d.register_index = 4'(accumulator + group);
            end
            if (group + 5'd1 >= column_groups(column)) begin
              group_next = '0;
              column_next = column + 4'd1;
              accumulator_next = accumulator + column_groups(column);
              if (column + 4'd1 >= assemble_end) begin
                column_next = pass;
                accumulator_next = '0;
                term_next = term + 5'd1;
                if (term + 5'd1 >= 5'(nz)) begin
                  term_next = '0;
                  pass_next = assemble_end;
                  column_next = assemble_end;
                  if (assemble_end >= nx) begin
                    column_next = '0;
                    step_next = lower_rows ? 4'd2 : 4'd0;
                    if (!lower_rows) begin
                      block_next = block + 5'd1;
                      if (block + 5'd1 >= n) begin
                        phase_end = 1'b1;
                      end
                    end
                  end
                end
              end
            end
          end
          default: begin
            first = group * 5'(LANES);
            generated.lanes = lane_mask(first, 5'd0, 5'(nx));
            generated.a = negated(from_memory(MEMORY_STAGE1, 9'd8 * 9'(column), 4'd1));
            generated.b = from_memory(MEMORY_PRIMAL, 9'd192 + block_twelve + 9'(column), 4'd0);
            generated.b.masked = 1'b1;
            generated.mask_entry = {block[3:0], column};
            generated.d.memory_write = 1'b1;
            generated.d.memory = block_lower_memory;
            generated.d.address = block_lower_base + 9'd8 * 9'(column);
            generated.d.stride = 4'd1;
            if (group + 5'd1 >= x_groups) begin
              group_next = '0;
              column_next = column + 4'd1;
              if (column + 4'd1 >= nx) begin
                column_next = '0;
                step_next = 4'd0;
                block_next = block + 5'd1;
                if (block + 5'd1 >= n) begin
                  phase_end = 1'b1;
                end
              end
            end
          end
        endcase
      end

      // update of D(k) with the factored block above, and the y chains with the y of the block above
      phase_is[PHASE_UPDATE]: begin
        logic       last_pass;
        logic [3:0] update_step;
        logic       y_group;
        logic [4:0] y_register;
        generating = 1'b1;
        generated.op = OP_FMA;
        generated.fence = phase_first ? 7'h7F : 7'h00;
        last_pass = pass + 4'(PASS_COLUMNS) >= nx;
        update_step = (step == 4'd0 && last_pass) ? 4'd1 : step;
        y_group = update_step == 4'd2 && column >= nx;
        y_register = 5'd16 - x_groups + group;
        case (update_step)
          4'd1: begin
            // y chains start at the gradient
            first = group * 5'(LANES);
            generated.op = OP_MOVE;
            generated.lanes = lane_mask(first, 5'd0, 5'(nx));
            generated.a = from_memory(MEMORY_DUAL, 9'd384 + 9'd8 * 9'(block), 4'd1);
            generated.d.register_write = 1'b1;
            generated.d.register_index = y_register[3:0];
            if (group + 5'd1 >= x_groups) begin
              group_next = '0;
              step_next = 4'd2;
              column_next = pass;
              term_next = '0;
              accumulator_next = '0;
            end
          end
          default: begin
            if (y_group) begin
              first = group * 5'(LANES);
              generated.lanes = lane_mask(first, 5'd0, 5'(nx));
              generated.a = negated(from_memory(above_lower_memory, above_lower_base + 9'd8 * 9'(term), 4'd1));
              generated.b = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block - 5'd1) + 9'(term), 4'd0);
              generated.c = from_register(y_register);
              if (term + 5'd1 >= 5'(nx)) begin
                generated.d.memory_write = 1'b1;
                generated.d.memory = MEMORY_DUAL;
                generated.d.address = 9'd256 + 9'd8 * 9'(block);
                generated.d.stride = 4'd1;
              end else begin
                generated.d.register_write = 1'b1;
                generated.d.register_index = y_register[3:0];
              end
              count = x_groups;
            end else begin
              first = 5'(row_base(column)) + group * 5'(LANES);
              generated.lanes = lane_mask(first, 5'(column), 5'(nx));
              generated.a = negated(from_memory(above_lower_memory, above_lower_base + 9'd8 * 9'(term), 4'd1));
              generated.b = from_memory(MEMORY_DUAL, free_base + 9'd8 * 9'(term) + 9'(column), 4'd0);
              if (term == 5'd0) begin
                generated.c = from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'd0, column), 4'd1);
              end else begin
                generated.c = from_register(accumulator + group);
              end
              if (term + 5'd1 >= 5'(nx)) begin
                generated.d.memory_write = 1'b1;
                generated.d.memory = block_diagonal_memory;
                generated.d.address = block_diagonal_base + diagonal_offset(5'd0, column);
                generated.d.stride = 4'd1;
              end else begin
                generated.d.register_write = 1'b1;
                generated.d.register_index = 4'(accumulator + group);
              end
              count = column_groups(column);
            end
            if (group + 5'd1 >= count) begin
              logic pass_columns_done;
              group_next = '0;
              column_next = column + 4'd1;
              accumulator_next = accumulator + column_groups(column);
              if (update_step == 4'd2) begin
                pass_columns_done = y_group;
              end else begin
                pass_columns_done = column + 4'd1 >= pass + 4'(PASS_COLUMNS);
              end
              if (pass_columns_done) begin
                column_next = pass;
                accumulator_next = '0;
                term_next = term + 5'd1;
                if (term + 5'd1 >= 5'(nx)) begin
                  term_next = '0;
                  if (update_step == 4'd2) begin
                    phase_end = 1'b1;
                  end else begin
                    pass_next = pass + 4'(PASS_COLUMNS);
                    column_next = pass + 4'(PASS_COLUMNS);
                    step_next = 4'd0;
                  end
                end
              end
            end
          end
        endcase
      end

      // one column of block k: last term, pivot, scaling, and the early terms of the next column
      phase_is[PHASE_COLUMN]: begin
        logic [3:0] index;
        logic [4:0] pivot_lane;
        logic [6:0] diagonal_fence;
        logic [6:0] lower_fence;
        logic [4:0] scale_start;
        logic [4:0] scale_group;
        logic [4:0] rows;
        generating = 1'b1;
        generated.op = OP_FMA;
        index = (step == COLUMN_INIT || step == COLUMN_TERMS) ? column + 4'd1 : column;
        d_groups = (step == COLUMN_INIT || step == COLUMN_TERMS) ? column_groups_next : column_groups_now;
        rows = (step == COLUMN_INIT || step == COLUMN_TERMS) ? column_rows_next : column_rows_now;
        // the scaling step starts with the y row, whose read would otherwise meet the copy writes
        scale_group = step == COLUMN_SCALE ? group - 5'd1 : group;
        kind = scale_group < d_groups ? 2'd0 : (scale_group < rows ? 2'd1 : (scale_group == rows ? 2'd2 : 2'd3));
        if (step == COLUMN_SCALE && group == 5'd0) begin
          kind = 2'd2;
        end
        if (step == COLUMN_SCALE && group == rows + 5'd1) begin
          kind = 2'd3;
        end
        kind_group = kind == 2'd0 ? scale_group : (kind == 2'd1 ? scale_group - d_groups : 5'd0);
        first = kind == 2'd0 ? ((step == COLUMN_INIT || step == COLUMN_TERMS) ? row_base_next : row_base_now)
                               + scale_group * 5'(LANES) : kind_group * 5'(LANES);
        pivot_lane = 5'(column) - row_base_now;
        scale_start = scale_first_group;
        diagonal_fence = 7'(1 << block_diagonal_memory);
        lower_fence = 7'(1 << block_lower_memory);
        generated.d.register_write = 1'b1;
        generated.d.register_index = group[3:0];
        case (step)
          COLUMN_PIVOT: begin
            generated.lanes = 3'(1 << pivot_lane);
            generated.a = negated(from_special(SOURCE_BROADCAST));
            generated.b = from_special(SOURCE_BROADCAST);
            generated.c = from_register(5'd0);
            generated.d.register_index = 4'd0;
            count = 5'd1;
          end
          COLUMN_SQRT: begin
            generated.op = OP_SQRT;
            generated.lanes = 3'(1 << pivot_lane);
            generated.d.register_write = 1'b0;
            if (column == 4'd0) begin
              generated.fence = 7'h7F;
              generated.b = from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'(column), column), 4'd0);
            end else begin
              generated.b = from_register(5'd0);
            end
            count = 5'd1;
          end
          COLUMN_LAST_D: begin
            generated.lanes = lane_mask(first, 5'(column) + 5'd1, 5'(nx));
            generated.fence = group == 5'd0 ? diagonal_fence : 7'h00;
            generated.a = negated(from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'd0, column - 4'd1), 4'd1));
            generated.b = from_special(SOURCE_BROADCAST);
            generated.c = from_register(group);
            generated.d.register_write = 1'b0;
            generated.d.memory_write = 1'b1;
            generated.d.memory = block_diagonal_memory;
            generated.d.address = block_diagonal_base + diagonal_offset(5'd0, column);
            generated.d.stride = 4'd1;
            count = d_groups;
          end
          COLUMN_LAST_E: begin
            generated.fence = (group == d_groups) ? (lower_fence | 7'h20) : 7'h00;
            generated.b = from_special(SOURCE_BROADCAST);
            generated.c = from_register(group);
            generated.d.register_write = 1'b0;
            generated.d.memory_write = 1'b1;
            if (kind == 2'd1) begin
              generated.lanes = lane_mask(first, 5'd0, 5'(nx));
              generated.a = negated(from_memory(block_lower_memory, block_lower_base + 9'd8 * 9'(column - 4'd1), 4'd1));
              generated.d.memory = block_lower_memory;
              generated.d.address = block_lower_base + 9'd8 * 9'(column);
              generated.d.stride = 4'd1;
            end else begin
              generated.lanes = 3'b001;
              generated.a = negated(from_special(SOURCE_BROADCAST));
              generated.b = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block) + 9'(column) - 9'd1, 4'd0);
              generated.d.memory = MEMORY_DUAL;
              generated.d.address = 9'd256 + 9'd8 * 9'(block) + 9'(column);
            end
            count = rows + 5'd1;
          end
          COLUMN_INIT: begin
            generated.op = OP_MOVE;
            case (kind)
              2'd0: begin
                generated.lanes = lane_mask(first, 5'(index), 5'(nx));
                generated.a = from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'd0, index), 4'd1);
              end
              2'd1: begin
                generated.lanes = lane_mask(first, 5'd0, 5'(nx));
                generated.a = from_memory(block_lower_memory, block_lower_base + 9'd8 * 9'(index), 4'd1);
              end
              default: begin
                generated.lanes = 3'b001;
                if (block == 5'd1) begin
                  generated.a = from_memory(MEMORY_DUAL, 9'd384 + 9'd8 + 9'(index), 4'd0);
                end else begin
                  generated.a = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block) + 9'(index), 4'd0);
                end
              end
            endcase
            count = rows + 5'd1;
          end
          COLUMN_DIVIDE: begin
            generated.op = OP_DIVIDE;
            generated.lanes = 3'b001;
            generated.a = from_constant(CONSTANT_ONE);
            generated.b = from_special(SOURCE_QUOTIENT);
            generated.d.register_write = 1'b0;
            count = 5'd1;
          end
          COLUMN_TERMS: begin
            generated.c = from_register(group);
            case (kind)
              2'd0: begin
                generated.lanes = lane_mask(first, 5'(index), 5'(nx));
                generated.a = negated(from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'd0, term[3:0]), 4'd1));
                generated.b = from_memory(MEMORY_DUAL, free_base + 9'd64 + diagonal_offset(5'(index), term[3:0]), 4'd0);
              end
              2'd1: begin
                generated.lanes = lane_mask(first, 5'd0, 5'(nx));
                generated.a = negated(from_memory(block_lower_memory, block_lower_base + 9'd8 * 9'(term), 4'd1));
                generated.b = from_memory(MEMORY_DUAL, free_base + 9'd64 + diagonal_offset(5'(index), term[3:0]), 4'd0);
              end
              default: begin
                generated.lanes = 3'b001;
                generated.a = negated(from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'(index), term[3:0]), 4'd0));
                generated.b = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block) + 9'(term), 4'd0);
              end
            endcase
            count = rows + 5'd1;
          end
          default: begin
            generated.fence = group == 5'd0 ? (diagonal_fence | lower_fence | 7'h20) : 7'h00;
            generated.a = from_special(SOURCE_QUOTIENT);
            generated.c = from_constant(CONSTANT_MINUS_ZERO);
            generated.d.register_write = 1'b0;
            generated.d.memory_write = 1'b1;
            generated.d.copy_write = 1'b1;
            generated.d.copy_memory = MEMORY_DUAL;
            generated.d.stride = 4'd1;
            case (kind)
              2'd0: begin
                generated.lanes = lane_mask(first, 5'(column) + 5'd1, 5'(nx));
                generated.b = from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'd0, column), 4'd1);
                generated.d.memory = block_diagonal_memory;
                generated.d.address = block_diagonal_base + diagonal_offset(5'd0, column);
                generated.d.copy_address = free_base + 9'd64 + diagonal_offset(5'd0, column);
                if (5'(column) + 5'd1 >= first && 5'(column) + 5'd1 < first + 5'(LANES) && column + 4'd1 < nx) begin
                  generated.d.broadcast = 1'b1;
                  generated.d.broadcast_lane = 2'(5'(column) + 5'd1 - first);
                end
              end
              2'd1: begin
                generated.lanes = lane_mask(first, 5'd0, 5'(nx));
                generated.b = from_memory(block_lower_memory, block_lower_base + 9'd8 * 9'(column), 4'd1);
                generated.d.memory = block_lower_memory;
                generated.d.address = block_lower_base + 9'd8 * 9'(column);
                generated.d.copy_address = free_base + 9'd8 * 9'(column);
              end
              2'd2: begin
                generated.lanes = 3'b001;
                generated.d.copy_write = 1'b0;
                generated.d.stride = 4'd0;
                if (block == 5'd1 && column == 4'd0) begin
                  generated.b = from_memory(MEMORY_DUAL, 9'd384 + 9'd8, 4'd0);
                end else begin
                  generated.b = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block) + 9'(column), 4'd0);
                end
                generated.d.memory = MEMORY_DUAL;
                generated.d.address = 9'd256 + 9'd8 * 9'(block) + 9'(column);
              end
              default: begin
                // the reciprocal takes the place of the diagonal entry
                generated.op = OP_MOVE;
                generated.lanes = 3'b001;
                generated.d.copy_write = 1'b0;
                generated.d.stride = 4'd0;
                generated.d.memory = block_diagonal_memory;
                generated.d.address = block_diagonal_base + diagonal_offset(5'(column), column);
              end
            endcase
            count = rows + 5'd2;
          end
        endcase
        if (step == COLUMN_SCALE && group == 5'd0) begin
          group_next = scale_start + 5'd1;
        end
        if (group + 5'd1 >= count) begin
          logic [3:0] following;
          group_next = '0;
          following = step + 4'd1;
          if (step == COLUMN_TERMS && term + 5'd1 < 5'(column)) begin
            following = COLUMN_TERMS;
            term_next = term + 5'd1;
          end else begin
            term_next = '0;
            if (following == COLUMN_LAST_D && column == 4'd0) begin
              following = COLUMN_INIT;
            end
            if (following == COLUMN_INIT && column + 4'd1 >= nx) begin
              following = COLUMN_DIVIDE;
            end
            if (following == COLUMN_TERMS && (column == 4'd0 || column + 4'd1 >= nx)) begin
              following = COLUMN_SCALE;
            end
          end
          step_next = following;
          if (following == COLUMN_LAST_D) begin
            group_next = scale_start;
          end
          if (following == COLUMN_LAST_E) begin
            group_next = column_groups_now;
          end
          if (step == COLUMN_SCALE) begin
            column_next = column + 4'd1;
            step_next = COLUMN_PIVOT;
            if (column + 4'd1 >= nx) begin
              phase_end = 1'b1;
            end
          end
        end
      end

      // back substitution in lane 0; dl of the block below stays in the other half of the registers
      phase_is[PHASE_BACK]: begin
        logic [4:0] half_now;
        logic [4:0] half_below;
        generating = 1'b1;
        generated.op = OP_FMA;
        generated.fence = phase_first ? 7'h7F : 7'h00;
        half_now = block[0] ? 5'd8 : 5'd0;
        half_below = block[0] ? 5'd0 : 5'd8;
        generated.d.register_write = 1'b1;
        group_next = '0;
        case (step)
          4'd0: begin
            generated.op = OP_MOVE;
            generated.a = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block) + 9'(group), 4'd0);
            generated.d.register_index = 4'(half_now + group);
            group_next = group + 5'd1;
            if (group + 5'd1 >= 5'(nx)) begin
              group_next = '0;
              step_next = 4'd3;
              column_next = nx - 4'd1;
            end
          end
          4'd1: begin
            generated.a = negated(from_memory(block_lower_memory, block_lower_base + 9'd8 * 9'(group) + 9'(term), 4'd0));
            generated.b = from_register(half_below + term);
            generated.c = term == 5'd0 ? from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block) + 9'(group), 4'd0)
                                       : from_register(half_now + group);
            generated.d.register_index = 4'(half_now + group);
            group_next = group + 5'd1;
            if (group + 5'd1 >= 5'(nx)) begin
              group_next = '0;
              term_next = term + 5'd1;
              if (term + 5'd1 >= 5'(nx)) begin
                term_next = '0;
                step_next = 4'd3;
                column_next = nx - 4'd1;
              end
            end
          end
          4'd2: begin
            // terms m = j+1 .. nx-1 of the chain of column j, in that order
            generated.a = negated(from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(term, column), 4'd0));
            generated.b = from_register(half_now + term);
            generated.c = from_register(half_now + 5'(column));
            generated.d.register_index = 4'(half_now + 5'(column));
            term_next = term + 5'd1;
            if (term + 5'd1 >= 5'(nx)) begin
              step_next = 4'd3;
            end
          end
          4'd3: begin
            generated.a = from_memory(block_diagonal_memory, block_diagonal_base + diagonal_offset(5'(column), column), 4'd0);
            generated.b = from_register(half_now + 5'(column));
            generated.c = from_constant(CONSTANT_MINUS_ZERO);
            generated.d.register_index = 4'(half_now + 5'(column));
            generated.d.memory_write = 1'b1;
            generated.d.memory = MEMORY_DUAL;
            generated.d.address = 9'd256 + 9'd8 * 9'(block) + 9'(column);
            step_next = 4'd4;
          end
          default: begin
            // duals of the first trial, whose alpha is 1
            generated.a = from_constant(CONSTANT_ONE);
            generated.b = from_register(half_now + 5'(column));
            generated.c = from_memory(MEMORY_DUAL, lambda_base + 9'd8 * 9'(block) + 9'(column), 4'd0);
            generated.d.register_write = 1'b0;
            generated.d.memory_write = 1'b1;
            generated.d.memory = MEMORY_DUAL;
            generated.d.address = trial_base + 9'd8 * 9'(block) + 9'(column);
            if (column == 4'd0) begin
              block_next = block - 5'd1;
              step_next = 4'd1;
              term_next = '0;
              if (block == 5'd1) begin
                phase_end = 1'b1;
              end
            end else begin
              column_next = column - 4'd1;
              term_next = 5'(column);
              step_next = 4'd2;
            end
          end
        endcase
      end

      phase_is[PHASE_HALVE]: begin
        generating = 1'b1;
        generated.op = OP_FMA;
        generated.a = from_constant(CONSTANT_ALPHA);
        generated.b = from_constant(CONSTANT_HALF);
        generated.d.sink = SINK_ALPHA;
        phase_end = 1'b1;
      end

      phase_is[PHASE_TRIAL_DUALS]: begin
        generating = 1'b1;
        first = group * 5'(LANES);
        generated.lanes = lane_mask(first, 5'd0, 5'(nx));
        generated.fence = phase_first ? 7'h7F : 7'h00;
        if (step == 4'd0) begin
          generated.op = OP_MOVE;
          generated.a = from_memory(MEMORY_DUAL, 9'd256 + 9'd8 * 9'(block), 4'd1);
          generated.d.register_write = 1'b1;
          generated.d.register_index = group[3:0];
        end else begin
          generated.op = OP_FMA;
          generated.a = from_constant(CONSTANT_ALPHA);
          generated.b = from_register(group);
          generated.c = from_memory(MEMORY_DUAL, lambda_base + 9'd8 * 9'(block), 4'd1);
          generated.d.memory_write = 1'b1;
          generated.d.memory = MEMORY_DUAL;
          generated.d.address = trial_base + 9'd8 * 9'(block);
          generated.d.stride = 4'd1;
        end
        if (group + 5'd1 >= x_groups) begin
          group_next = '0;
          step_next = step + 4'd1;
          if (step == 4'd1) begin
            step_next = '0;
            block_next = block + 5'd1;
            if (block + 5'd1 >= n) begin
              phase_end = 1'b1;
            end
          end
        end
      end

      phase_is[PHASE_ARMIJO]: begin
        generating = 1'b1;
        case (step)
          4'd0: begin
            generated.op = OP_FMA;
            generated.a = from_constant(CONSTANT_ARMIJO);
            generated.b = from_constant(CONSTANT_ALPHA);
            generated.d.sink = SINK_SCALED;
          end
          4'd1: begin
            generated.op = OP_FMA;
            generated.a = from_constant(CONSTANT_SCALED);
            generated.b = from_constant(CONSTANT_SLOPE);
            generated.c = from_constant(CONSTANT_DUAL);
            generated.d.sink = SINK_THRESHOLD;
          end
          default: begin
            generated.op = OP_ARMIJO;
            generated.a = from_constant(CONSTANT_TRIAL_DUAL);
            generated.b = from_constant(CONSTANT_THRESHOLD);
            phase_end = 1'b1;
          end
        endcase
        step_next = step + 4'd1;
      end

      default: begin
      end
    endcase
    generated.first = first;
  end


  assign take = !bundle_valid || bundle_done;

  // decisions wait two idle cycles, so that every result and the gradient maximum have settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (bundle_valid || !engine_idle) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = !bundle_valid && engine_idle && settle >= 2'd2;

  // loads and drops
  logic load_stage;
  logic load_start;

  assign load_stage = load_valid && load_addr[9] == 1'b0;
  assign load_start = load_valid && load_addr == 10'h3FF && !busy;
  assign load_write = load_stage && !busy;
  assign load_memory = load_addr[8];
  assign load_address = load_addr[7:0];

  // parameters that size the solve
  logic size_ok;
  logic parameters_ok;

  assign size_ok = size_n >= 5'd1 && size_n <= 5'd16 && size_nx >= 4'd1 && size_nx <= 4'd8
                   && size_nu >= 3'd1 && size_nu <= 3'd4;
  assign parameters_ok = is_positive_normal(pivot_floor) && !is_nonfinite(grad_tol) && !is_nonfinite(armijo_c);

  logic start_invalid;

  assign busy_clock_enable = busy || load_valid;

  always_ff @(posedge datapath_clk) begin
    if (generating && derived_ready && take) begin
      bundle <= generated;
    end
  end

  // phase control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      purpose <= PURPOSE_INITIAL;
      phase_first <= 1'b0;
      bundle_valid <= 1'b0;
      block <= '0;
      column <= '0;
      step <= '0;
      term <= '0;
      group <= '0;
      pass <= '0;
      accumulator <= '0;
      n <= '0;
      nx <= '0;
      nu <= '0;
      nz <= '0;
      limit <= '0;
      warm <= 1'b0;
      size_copy <= '0;
      solve_tolerance <= '0;
      solve_armijo <= '0;
      solve_floor <= '0;
      lambda_select <= 1'b0;
      duals_valid <= 1'b0;
      duals_size <= '0;
      clip_select <= 1'b0;
      decided <= 1'b0;
      final_outcome <= '0;
      start_invalid <= 1'b0;
    end else begin
      if (bundle_done) begin
        bundle_valid <= 1'b0;
      end
      if (generating && derived_ready && take) begin
        bundle_valid <= 1'b1;
        phase_first <= 1'b0;
        block <= block_next;
        column <= column_next;
        step <= step_next;
        term <= term_next;
        group <= group_next;
        pass <= pass_next;
        accumulator <= accumulator_next;
      end

      case (phase)
        PHASE_IDLE: begin
          if (load_start) begin
            n <= size_n;
            nx <= size_nx;
            nu <= size_nu;
            nz <= size_nx + 4'(size_nu);
            limit <= iter_limit;
            warm <= load_warm;
            size_copy <= {size_nu, 4'd0, size_nx, 3'd0, size_n};
            solve_tolerance <= grad_tol;
            solve_armijo <= armijo_c;
            solve_floor <= pivot_floor;
            start_invalid <= dropped || !size_ok || !parameters_ok;
            decided <= 1'b0;
            phase <= PHASE_START;
          end
        end

        PHASE_START: begin
          if (start_invalid) begin
            decided <= 1'b1;
            final_outcome <= OUTCOME_INVALID;
            phase <= PHASE_RESULT;
          end else begin
            phase <= PHASE_COPY;
            phase_first <= 1'b1;
            block <= '0;
            column <= '0;
            step <= '0;
            group <= '0;
          end
        end

        PHASE_COPY, PHASE_CHECK_C, PHASE_CHECK_STAGE, PHASE_INVERSE, PHASE_COLD, PHASE_CLIP_PRIMAL,
        PHASE_CLIP_GRADIENT, PHASE_CLIP_DUAL, PHASE_ASSEMBLE, PHASE_UPDATE, PHASE_COLUMN, PHASE_BACK,
        PHASE_HALVE, PHASE_TRIAL_DUALS, PHASE_ARMIJO: begin
          if (take && derived_ready && phase_end) begin
            phase_first <= 1'b1;
            block <= '0;
            column <= '0;
            step <= '0;
            term <= '0;
            group <= '0;
            pass <= '0;
            accumulator <= '0;
            case (phase)
              PHASE_COPY: begin
                phase <= PHASE_CHECK_C;
              end
              PHASE_CHECK_C: begin
                phase <= PHASE_CHECK_STAGE;
              end
              PHASE_CHECK_STAGE: begin
                phase <= PHASE_INVERSE;
              end
              PHASE_INVERSE: begin
                phase <= PHASE_SETUP_WAIT;
              end
              PHASE_COLD: begin
                phase <= PHASE_CLIP_PRIMAL;
              end
              PHASE_CLIP_PRIMAL: begin
                phase <= n > 5'd1 ? PHASE_CLIP_GRADIENT : PHASE_CLIP_DUAL;
                block <= n > 5'd1 ? 5'd1 : 5'd0;
              end
              PHASE_CLIP_GRADIENT: begin
                phase <= PHASE_CLIP_DUAL;
              end
              PHASE_CLIP_DUAL: begin
                phase <= PHASE_CLIP_WAIT;
              end
              PHASE_ASSEMBLE: begin
                phase <= PHASE_FACTOR_START;
              end
              PHASE_UPDATE: begin
                phase <= PHASE_COLUMN;
                block <= block;
                step <= COLUMN_SQRT;
              end
              PHASE_COLUMN: begin
                if (block + 5'd1 < n) begin
                  phase <= PHASE_UPDATE;
                  block <= block + 5'd1;
                end else begin
                  phase <= PHASE_BACK_START;
                end
              end
              PHASE_BACK: begin
                phase <= PHASE_TRIAL_START;
              end
              PHASE_HALVE: begin
                phase <= PHASE_TRIAL_DUALS;
                block <= 5'd1;
              end
              PHASE_TRIAL_DUALS: begin
                phase <= PHASE_CLIP_PRIMAL;
                purpose <= PURPOSE_TRIAL;
                clip_select <= ~lambda_select;
              end
              default: begin
                phase <= PHASE_ARMIJO_WAIT;
              end
            endcase
          end
        end

        PHASE_SETUP_WAIT: begin
          if (settled) begin
            phase_first <= 1'b1;
            block <= '0;
            group <= '0;
            step <= '0;
            purpose <= PURPOSE_INITIAL;
            clip_select <= lambda_select;
            if (invalid) begin
              decided <= 1'b1;
              final_outcome <= OUTCOME_INVALID;
              phase <= PHASE_RESULT;
            end else if (warm && duals_valid && duals_size == size_copy) begin
              phase <= PHASE_CLIP_PRIMAL;
            end else if (n > 5'd1) begin
              phase <= PHASE_COLD;
              block <= 5'd1;
            end else begin
              phase <= PHASE_CLIP_PRIMAL;
            end
          end
        end

        PHASE_CLIP_WAIT: begin
          if (settled) begin
            case (purpose)
              PURPOSE_INITIAL: begin
                phase <= PHASE_SETTLE;
              end
              PURPOSE_TRIAL: begin
                phase <= PHASE_ARMIJO;
                phase_first <= 1'b1;
                step <= '0;
              end
              default: begin
                decided <= 1'b1;
                final_outcome <= OUTCOME_SEARCH_FAILED;
                phase <= PHASE_RESULT;
              end
            endcase
          end
        end

        PHASE_SETTLE: begin
          phase <= PHASE_ITERATE;
        end

        PHASE_ITERATE: begin
          phase_first <= 1'b1;
          block <= 5'd1;
          column <= '0;
          step <= '0;
          term <= '0;
          group <= '0;
          pass <= '0;
          accumulator <= '0;
          if (abort_pending) begin
            decided <= 1'b1;
            final_outcome <= OUTCOME_ABORTED;
            phase <= PHASE_RESULT;
          end else if (n == 5'd1 || converged) begin
            decided <= 1'b1;
            final_outcome <= OUTCOME_CONVERGED;
            phase <= PHASE_RESULT;
          end else if (iterations == limit) begin
            decided <= 1'b1;
            final_outcome <= OUTCOME_LIMIT;
            phase <= PHASE_RESULT;
          end else begin
            phase <= PHASE_ASSEMBLE;
          end
        end

        PHASE_FACTOR_START: begin
          phase_first <= 1'b1;
          block <= 5'd1;
          column <= '0;
          step <= '0;
          term <= '0;
          group <= '0;
          if (abort_pending) begin
            decided <= 1'b1;
            final_outcome <= OUTCOME_ABORTED;
            phase <= PHASE_RESULT;
          end else begin
            phase <= PHASE_COLUMN;
            step <= COLUMN_SQRT;
          end
        end

        PHASE_BACK_START: begin
          phase_first <= 1'b1;
          block <= n - 5'd1;
          column <= '0;
          step <= '0;
          term <= '0;
          group <= '0;
          if (abort_pending) begin
            decided <= 1'b1;
            final_outcome <= OUTCOME_ABORTED;
            phase <= PHASE_RESULT;
          end else begin
            phase <= PHASE_BACK;
          end
        end

        PHASE_TRIAL_START: begin
          phase_first <= 1'b1;
          block <= '0;
          column <= '0;
          step <= '0;
          term <= '0;
          group <= '0;
          if (abort_pending) begin
            decided <= 1'b1;
            final_outcome <= OUTCOME_ABORTED;
            phase <= PHASE_RESULT;
          end else if (search_trials == 4'd0) begin
            phase <= PHASE_CLIP_PRIMAL;
            purpose <= PURPOSE_TRIAL;
            clip_select <= ~lambda_select;
          end else begin
            phase <= PHASE_HALVE;
          end
        end

        PHASE_ARMIJO_WAIT: begin
          if (settled) begin
            phase_first <= 1'b1;
            block <= '0;
            step <= '0;
            term <= '0;
            group <= '0;
            if (accepted) begin
              lambda_select <= ~lambda_select;
              phase <= PHASE_SETTLE;
            end else if (search_trials == 4'd8) begin
              purpose <= PURPOSE_RECOVER;
              clip_select <= lambda_select;
              phase <= PHASE_CLIP_PRIMAL;
            end else begin
              phase <= PHASE_TRIAL_START;
            end
          end
        end

        PHASE_RESULT: begin
          if (last_taken) begin
            phase <= PHASE_IDLE;
            if (final_outcome != OUTCOME_INVALID) begin
              duals_valid <= 1'b1;
              duals_size <= size_copy;
            end
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // control pulses to the units
  assign gradient_clear = phase == PHASE_CLIP_PRIMAL && phase_first;
  assign gradient_commit = (phase == PHASE_CLIP_WAIT && settled && purpose != PURPOSE_TRIAL)
                           || (phase == PHASE_ARMIJO_WAIT && settled && accepted);
  assign dual_commit = gradient_commit;
  assign dual_clear = phase == PHASE_START;
  assign checks_clear = phase == PHASE_START;
  assign alpha_reset = phase == PHASE_TRIAL_START && search_trials == 4'd0;

  // result words
  typedef enum logic [1:0] {
    SEND_READ,
    SEND_WAIT,
    SEND_HOLD
  } send_t;

  send_t      send_state;
  logic [1:0] send_wait;
  logic [4:0] send_block;
  logic [3:0] send_entry;
  logic       send_status;
  logic [2:0] status_index;
  logic [31:0] primal_value;
  logic       primal_words;

  assign primal_words = final_outcome == OUTCOME_CONVERGED || final_outcome == OUTCOME_LIMIT
                        || final_outcome == OUTCOME_SEARCH_FAILED;

  logic [8:0] primal_address;
  assign primal_address = 9'd12 * 9'(send_block) + 9'(send_entry);
  assign direct_read = phase == PHASE_RESULT && sending && !send_status && send_state == SEND_READ;
  assign direct_address = primal_address[8:1];

  logic [31:0] status_word;
  logic [31:0] status_live;

  always_comb begin
    status_live = '0;
    status_live[2:0] = outcome;
    status_live[3] = busy;
    status_live[4] = nonfinite;
    status_live[5] = dropped;
    status_live[6] = incomplete;
    status_live[7] = warm_fallback;
    status_live[8] = pivot_replaced;
    status_live[26:16] = words;
    status_word = status_live;
    status_word[2:0] = final_outcome;
    status_word[3] = 1'b0;
    if (final_outcome == OUTCOME_INVALID) begin
      status_word[4] = 1'b0;
      status_word[7] = 1'b0;
      status_word[8] = 1'b0;
    end
  end

  always_comb begin
    result_index = 8'hF0 + 8'(status_index);
    case (status_index)
      3'd0: result_data = status_word;
      3'd1: result_data = {16'd0, iterations};
      3'd2: result_data = {12'd0, trials};
      3'd3: result_data = {16'd0, pivot_flags};
      3'd4: result_data = final_outcome == OUTCOME_INVALID ? 32'd0 : gradient_maximum;
      3'd5: result_data = final_outcome == OUTCOME_INVALID ? 32'd0 : dual;
      default: result_data = solve_cycles;
    endcase
    if (!send_status) begin
      result_index = 8'(9'd12 * 9'(send_block) + 9'(send_entry));
      result_data = primal_value;
    end
  end

  // An abort at a phase start leaves the phase before in flight, so the words wait until its results
  // and flags have landed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_state <= SEND_READ;
      send_wait <= '0;
      send_block <= '0;
      send_entry <= '0;
      send_status <= 1'b0;
      status_index <= '0;
      primal_value <= '0;
      result_valid <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      if (phase != PHASE_RESULT) begin
        sending <= 1'b0;
        last_sent <= 1'b0;
      end else if (!sending && busy && !last_sent && settled) begin
        sending <= 1'b1;
        send_state <= primal_words ? SEND_READ : SEND_HOLD;
        send_block <= '0;
        send_entry <= '0;
        send_status <= !primal_words;
        status_index <= '0;
        result_valid <= !primal_words;
      end else if (sending) begin
        case (send_state)
          SEND_READ: begin
            send_state <= SEND_WAIT;
            send_wait <= 2'd0;
          end
          SEND_WAIT: begin
            send_wait <= send_wait + 2'd1;
            if (send_wait == 2'd2) begin
              primal_value <= primal_address[0] ? primal_data[63:32] : primal_data[31:0];
              result_valid <= 1'b1;
              send_state <= SEND_HOLD;
            end
          end
          default: begin
            if (result_taken) begin
              result_valid <= 1'b0;
              if (!send_status) begin
                send_entry <= send_entry + 4'd1;
                send_state <= SEND_READ;
                if (send_entry + 4'd1 >= nz) begin
                  send_entry <= '0;
                  send_block <= send_block + 5'd1;
                  if (send_block + 5'd1 >= n) begin
                    send_status <= 1'b1;
                    send_state <= SEND_HOLD;
                    result_valid <= 1'b1;
                  end
                end
              end else begin
                status_index <= status_index + 3'd1;
                result_valid <= status_index != 3'd6;
                if (status_index == 3'd6) begin
                  sending <= 1'b0;
                  last_sent <= 1'b1;
                end
              end
            end
          end
        endcase
      end
    end
  end

  // status registers on the free-running clock with a synchronous reset
  logic [1:0] done_count;

  assign last_taken = sending && send_status && status_index == 3'd6 && result_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_previous <= 1'b1;
      abort_pending <= 1'b0;
      outcome <= '0;
      busy <= 1'b0;
      nonfinite <= 1'b0;
      dropped <= 1'b0;
      incomplete <= 1'b0;
      warm_fallback <= 1'b0;
      pivot_replaced <= 1'b0;
      words <= '0;
      iterations <= '0;
      trials <= '0;
      search_trials <= '0;
      pivot_flags <= '0;
      solve_cycles <= '0;
      iter_cycles <= '0;
      iteration_count <= '0;
      done_event <= 1'b0;
      done_count <= '0;
    end else begin
      abort_previous <= abort_pulse;
      if (abort_pulse && !abort_previous && busy && !decided) begin
        abort_pending <= 1'b1;
      end

      // load traffic
      if (load_valid) begin
        if (load_write && words != 11'h7FF) begin
          words <= words + 11'd1;
        end
        if ((load_stage && busy) || (load_addr == 10'h3FF && busy) || (!load_stage && load_addr != 10'h3FF)) begin
          dropped <= 1'b1;
        end
      end

      if (load_start) begin
        busy <= 1'b1;
        outcome <= '0;
        nonfinite <= 1'b0;
        warm_fallback <= 1'b0;
        pivot_replaced <= 1'b0;
        words <= '0;
        iterations <= '0;
        trials <= '0;
        search_trials <= '0;
        pivot_flags <= '0;
        solve_cycles <= '0;
        iter_cycles <= '0;
        incomplete <= dropped;
        dropped <= 1'b0;
        abort_pending <= 1'b0;
      end

      // cycle counters count in two halves to keep the carry short
      if (busy && !(sending && send_status && status_index == 3'd6 && result_valid) && solve_cycles != 32'hFFFF_FFFF) begin
        solve_cycles[15:0] <= solve_cycles[15:0] + 16'd1;
        if (solve_cycles[15:0] == 16'hFFFF) begin
          solve_cycles[31:16] <= solve_cycles[31:16] + 16'd1;
        end
      end

      if (nonfinite_seen && busy) begin
        nonfinite <= 1'b1;
      end
      if (pivot_counted) begin
        pivot_replaced <= 1'b1;
        if (pivot_flags != 16'hFFFF) begin
          pivot_flags <= pivot_flags + 16'd1;
        end
      end

      if (phase == PHASE_SETUP_WAIT && settled && !invalid && warm
          && !(duals_valid && duals_size == size_copy)) begin
        warm_fallback <= 1'b1;
      end

      // iteration timing, from the start of assembly to the end of the first trial
      if (phase == PHASE_ITERATE) begin
        iteration_count <= '0;
      end else if (iteration_count != 32'hFFFF_FFFF) begin
        iteration_count[15:0] <= iteration_count[15:0] + 16'd1;
        if (iteration_count[15:0] == 16'hFFFF) begin
          iteration_count[31:16] <= iteration_count[31:16] + 16'd1;
        end
      end

      if (phase == PHASE_TRIAL_START && !abort_pending) begin
        search_trials <= search_trials + 4'd1;
        if (trials[15:0] != 16'hFFFF) begin
          trials[15:0] <= trials[15:0] + 16'd1;
        end
        trials[19:16] <= search_trials + 4'd1;
      end

      if (phase == PHASE_ARMIJO_WAIT && settled) begin
        if (accepted) begin
          iterations <= iterations + 16'd1;
          search_trials <= '0;
          if (search_trials == 4'd1) begin
            iter_cycles <= iteration_count;
          end
        end
      end

      if (last_taken) begin
        busy <= 1'b0;
        outcome <= final_outcome;
        done_event <= 1'b1;
        done_count <= 2'd2;
      end else if (done_count != 2'd0) begin
        done_count <= done_count - 2'd1;
        if (done_count == 2'd1) begin
          done_event <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    status = '0;
    status[2:0] = outcome;
    status[3] = busy;
    status[4] = nonfinite && !(outcome == OUTCOME_INVALID);
    status[5] = dropped;
    status[6] = incomplete;
    status[7] = warm_fallback && !(outcome == OUTCOME_INVALID);
    status[8] = pivot_replaced;
    status[26:16] = words;
  end

endmodule
