module qpe_core
  import qpe_core_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FMA_LATENCY = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load_valid,
  input  logic [9:0]  load_addr,
  input  logic [63:0] load_data,
  output logic        result_valid,
  output logic [7:0]  result_index,
  output logic [31:0] result_data,
  input  logic        result_taken,
  input  logic [4:0]  size_n,
  input  logic [3:0]  size_nx,
  input  logic [2:0]  size_nu,
  input  logic [15:0] iter_limit,
  input  logic [31:0] grad_tol,
  input  logic [31:0] armijo_c,
  input  logic [31:0] pivot_floor,
  input  logic        abort_pulse,
  output logic [31:0] status,
  output logic [15:0] iterations,
  output logic [19:0] trials,
  output logic [15:0] pivot_flags,
  output logic [31:0] solve_cycles,
  output logic [31:0] iter_cycles,
  output logic        done_event
);

  // sequencer
  logic        load_write;
  logic        load_memory;
  logic [7:0]  load_address;
  logic [31:0] solve_tolerance;
  logic [31:0] solve_armijo;
  logic [31:0] solve_floor;
  logic        bundle_valid;
  bundle_t     bundle;
  bundle_t     issue_bundle;
  logic        bundle_done;
  logic        engine_idle;
  logic        busy_clock_enable;
  logic        gradient_clear;
  logic        gradient_commit;
  logic        converged;
  logic [31:0] gradient_maximum;
  logic        checks_clear;
  logic        invalid;
  logic        accepted;
  logic        pivot_counted;
  logic        nonfinite_seen;
  logic        alpha_reset;
  logic        dual_commit;
  logic        dual_clear;
  logic [31:0] dual;
  logic        direct_read;
  logic [7:0]  direct_address;

  // memories
  logic [MEMORIES-1:0]        memory_request;
  logic [MEMORIES-1:0]        memory_write;
  logic [MEMORIES-1:0][1:0]   memory_half;
  logic [MEMORIES-1:0][7:0]   memory_address;
  logic [MEMORIES-1:0][63:0]  memory_data;
  logic [MEMORIES-1:0][63:0]  read_data;
  logic [MEMORIES-1:0]        write_request;
  logic [MEMORIES-1:0][7:0]   write_address;
  logic [MEMORIES-1:0][1:0]   write_half;
  logic [MEMORIES-1:0][63:0]  write_data;

  // issue
  logic [LANES-1:0]                issued;
  logic [LANES-1:0][2:0]           half;
  tag_t [LANES-1:0]                issue_tag;
  logic [LANES-1:0][7:0]           issue_entry;
  logic [LANES-1:0][REGISTERS-1:0] register_busy;
  logic                            mask_active;

  // lanes
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][31:0]  lane_a;
  logic [LANES-1:0][31:0]  lane_b;
  logic [LANES-1:0][31:0]  lane_c;
  tag_t [LANES-1:0]        lane_tag;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0][31:0]  lane_out_result;
  tag_t [LANES-1:0]        lane_out_tag;
  logic [LANES-1:0]        lane_out_nonfinite;

  // clip unit
  logic [LANES-1:0]        compare_valid;
  logic [3:0]              compare_op;
  logic                    compare_check;
  logic [LANES-1:0][31:0]  compare_a;
  logic [LANES-1:0][31:0]  compare_b;
  logic [LANES-1:0][7:0]   compare_entry;
  tag_t [LANES-1:0]        compare_tag;
  logic [LANES-1:0]        clip_valid;
  logic [LANES-1:0][31:0]  clip_result;
  tag_t [LANES-1:0]        clip_tag;
  logic [LANES-1:0]        gradient_valid;
  logic [LANES-1:0][31:0]  gradient_value;
  logic [31:0]             pivot;
  logic [31:0]             pivot_kept;
  logic                    pivot_replaced;
  logic                    hessian_check;
  logic [31:0]             hessian_value;

  // divider
  logic        divider_start;
  logic        divider_sqrt;
  logic [31:0] divider_a;
  logic [31:0] divider_b;
  logic        divider_busy;
  logic        divider_done;
  logic [31:0] divider_result;
  logic        divider_nonfinite;
  logic [5:0]  divider_latency;

  // clock gates: a gate is held open during reset so that its registers see it
  logic sequencer_clk;
  logic issue_clk;
  logic operand_clk;
  logic clip_clk;
  logic divider_clk;
  logic [LANES-1:0] lane_clk;
  logic [MEMORIES-1:0] memory_clk;

  logic [FMA_LATENCY+1:0] lane_activity [LANES];
  logic [3:0]             memory_activity [MEMORIES];
  logic                   divider_activity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_activity[lane] <= '0;
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        memory_activity[memory] <= '0;
      end
      divider_activity <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_activity[lane] <= {lane_activity[lane][FMA_LATENCY:0], lane_valid[lane]};
      end
      for (int memory = 0; memory < MEMORIES; memory++) begin
        memory_activity[memory] <= {memory_activity[memory][2:0], memory_request[memory]};
      end
      divider_activity <= divider_start | divider_busy | divider_done;
    end
  end

  qpe_clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(busy_clock_enable | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(sequencer_clk)
  );

  qpe_clock_gate u_issue_gate (
    .clk(clk),
    .enable(busy_clock_enable | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  qpe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(busy_clock_enable | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  qpe_clock_gate u_clip_gate (
    .clk(clk),
    .enable(busy_clock_enable | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(clip_clk)
  );

  qpe_clock_gate u_divider_gate (
    .clk(clk),
    .enable(divider_start | divider_activity | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(divider_clk)
  );

  // memories
  localparam int MEMORY_COUNT = MEMORIES;

  generate
    for (genvar memory = 0; memory < MEMORY_COUNT; memory++) begin : g_memory_gate
      qpe_clock_gate u_gate (
        .clk(clk),
        .enable(memory_request[memory] | (|memory_activity[memory]) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(memory_clk[memory])
      );
    end
  endgenerate

  always_comb begin
    memory_data = write_data;
    if (load_write) begin
      memory_data[{2'b00, load_memory}] = load_data;
    end
  end

  qpe_sram_256x64 u_sram_stage0 (
    .clk(memory_clk[MEMORY_STAGE0]),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request(memory_request[MEMORY_STAGE0]),
    .write(memory_write[MEMORY_STAGE0]),
    .write_half(memory_half[MEMORY_STAGE0]),
    .address(memory_address[MEMORY_STAGE0]),
    .write_data(memory_data[MEMORY_STAGE0]),
    .read_data(read_data[MEMORY_STAGE0])
  );

  qpe_sram_256x64 u_sram_stage1 (
    .clk(memory_clk[MEMORY_STAGE1]),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request(memory_request[MEMORY_STAGE1]),
    .write(memory_write[MEMORY_STAGE1]),
    .write_half(memory_half[MEMORY_STAGE1]),
    .address(memory_address[MEMORY_STAGE1]),
    .write_data(memory_data[MEMORY_STAGE1]),
    .read_data(read_data[MEMORY_STAGE1])
  );

  qpe_sram_256x64 u_sram_factor0 (
    .clk(memory_clk[MEMORY_FACTOR0]),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request(memory_request[MEMORY_FACTOR0]),
    .write(memory_write[MEMORY_FACTOR0]),
    .write_half(memory_half[MEMORY_FACTOR0]),
    .address(memory_address[MEMORY_FACTOR0]),
    .write_data(memory_data[MEMORY_FACTOR0]),
    .read_data(read_data[MEMORY_FACTOR0])
  );

  qpe_sram_256x64 u_sram_factor1 (
    .clk(memory_clk[MEMORY_FACTOR1]),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request(memory_request[MEMORY_FACTOR1]),
    .write(memory_write[MEMORY_FACTOR1]),
    .write_half(memory_half[MEMORY_FACTOR1]),
    .address(memory_address[MEMORY_FACTOR1]),
    .write_data(memory_data[MEMORY_FACTOR1]),
    .read_data(read_data[MEMORY_FACTOR1])
  );

  qpe_sram_256x64 u_sram_factor2 (
    .clk(memory_clk[MEMORY_FACTOR2]),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request(memory_request[MEMORY_FACTOR2]),
    .write(memory_write[MEMORY_FACTOR2]),
    .write_half(memory_half[MEMORY_FACTOR2]),
    .address(memory_address[MEMORY_FACTOR2]),
    .write_data(memory_data[MEMORY_FACTOR2]),
    .read_data(read_data[MEMORY_FACTOR2])
  );

  qpe_sram_256x64 u_sram_dual (
    .clk(memory_clk[MEMORY_DUAL]),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request(memory_request[MEMORY_DUAL]),
    .write(memory_write[MEMORY_DUAL]),
    .write_half(memory_half[MEMORY_DUAL]),
    .address(memory_address[MEMORY_DUAL]),
    .write_data(memory_data[MEMORY_DUAL]),
    .read_data(read_data[MEMORY_DUAL])
  );

  qpe_sram_256x64 u_sram_primal (
    .clk(memory_clk[MEMORY_PRIMAL]),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .request(memory_request[MEMORY_PRIMAL]),
    .write(memory_write[MEMORY_PRIMAL]),
    .write_half(memory_half[MEMORY_PRIMAL]),
    .address(memory_address[MEMORY_PRIMAL]),
    .write_data(memory_data[MEMORY_PRIMAL]),
    .read_data(read_data[MEMORY_PRIMAL])
  );

  // units
  qpe_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .datapath_clk(sequencer_clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_warm(load_data[0]),
    .load_write(load_write),
    .load_memory(load_memory),
    .load_address(load_address),
    .size_n(size_n),
    .size_nx(size_nx),
    .size_nu(size_nu),
    .iter_limit(iter_limit),
    .grad_tol(grad_tol),
    .armijo_c(armijo_c),
    .pivot_floor(pivot_floor),
    .solve_tolerance(solve_tolerance),
    .solve_armijo(solve_armijo),
    .solve_floor(solve_floor),
    .abort_pulse(abort_pulse),
    .bundle_valid(bundle_valid),
    .bundle(bundle),
    .bundle_done(bundle_done),
    .engine_idle(engine_idle),
    .busy_clock_enable(busy_clock_enable),
    .gradient_clear(gradient_clear),
    .gradient_commit(gradient_commit),
    .converged(converged),
    .gradient_maximum(gradient_maximum),
    .checks_clear(checks_clear),
    .invalid(invalid),
    .accepted(accepted),
    .pivot_counted(pivot_counted),
    .nonfinite_seen(nonfinite_seen),
    .alpha_reset(alpha_reset),
    .dual_commit(dual_commit),
    .dual_clear(dual_clear),
    .dual(dual),
    .direct_read(direct_read),
    .direct_address(direct_address),
    .primal_data(read_data[MEMORY_PRIMAL]),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_data(result_data),
    .result_taken(result_taken),
    .status(status),
    .iterations(iterations),
    .trials(trials),
    .pivot_flags(pivot_flags),
    .solve_cycles(solve_cycles),
    .iter_cycles(iter_cycles),
    .done_event(done_event)
  );

  qpe_address_gen #(
    .LANES(LANES),
    .FMA_LATENCY(FMA_LATENCY)
  ) u_address_gen (
    .clk(issue_clk),
    .rst_n(rst_n),
    .bundle_valid(bundle_valid),
    .bundle(bundle),
    .bundle_done(bundle_done),
    .issue_bundle(issue_bundle),
    .issued(issued),
    .half(half),
    .issue_tag(issue_tag),
    .issue_entry(issue_entry),
    .register_busy(register_busy),
    .divider_latency(divider_latency),
    .engine_idle(engine_idle),
    .direct_read(direct_read),
    .direct_address(direct_address),
    .write_request(write_request),
    .write_address(write_address),
    .write_half(write_half),
    .load_write(load_write),
    .load_memory(load_memory),
    .load_address(load_address),
    .memory_request(memory_request),
    .memory_write(memory_write),
    .memory_half(memory_half),
    .memory_address(memory_address)
  );

  qpe_operand_net #(
    .LANES(LANES),
    .FMA_LATENCY(FMA_LATENCY)
  ) u_operand_net (
    .clk(operand_clk),
    .rst_n(rst_n),
    .issued(issued),
    .bundle(issue_bundle),
    .half(half),
    .issue_tag(issue_tag),
    .issue_entry(issue_entry),
    .mask_active(mask_active),
    .register_busy(register_busy),
    .read_data(read_data),
    .lane_valid(lane_valid),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .lane_c(lane_c),
    .lane_tag(lane_tag),
    .lane_out_valid(lane_out_valid),
    .lane_out_result(lane_out_result),
    .lane_out_tag(lane_out_tag),
    .lane_out_nonfinite(lane_out_nonfinite),
    .compare_valid(compare_valid),
    .compare_op(compare_op),
    .compare_check(compare_check),
    .compare_a(compare_a),
    .compare_b(compare_b),
    .compare_entry(compare_entry),
    .compare_tag(compare_tag),
    .clip_valid(clip_valid),
    .clip_result(clip_result),
    .clip_tag(clip_tag),
    .gradient_valid(gradient_valid),
    .gradient_value(gradient_value),
    .pivot(pivot),
    .pivot_kept(pivot_kept),
    .pivot_replaced(pivot_replaced),
    .pivot_counted(pivot_counted),
    .hessian_check(hessian_check),
    .hessian_value(hessian_value),
    .divider_start(divider_start),
    .divider_sqrt(divider_sqrt),
    .divider_a(divider_a),
    .divider_b(divider_b),
    .divider_done(divider_done),
    .divider_result(divider_result),
    .divider_nonfinite(divider_nonfinite),
    .write_request(write_request),
    .write_address(write_address),
    .write_half(write_half),
    .write_data(write_data),
    .armijo_c(solve_armijo),
    .alpha_reset(alpha_reset),
    .dual_commit(dual_commit),
    .dual_clear(dual_clear),
    .dual(dual),
    .nonfinite_seen(nonfinite_seen)
  );

  qpe_clip #(
    .LANES(LANES)
  ) u_clip (
    .clk(clip_clk),
    .rst_n(rst_n),
    .compare_valid(compare_valid),
    .compare_op(compare_op),
    .compare_check(compare_check),
    .compare_a(compare_a),
    .compare_b(compare_b),
    .compare_entry(compare_entry),
    .compare_tag(compare_tag),
    .result_valid(clip_valid),
    .result(clip_result),
    .result_tag(clip_tag),
    .mask_entry(issue_bundle.mask_entry),
    .mask_active(mask_active),
    .gradient_clear(gradient_clear),
    .gradient_valid(gradient_valid),
    .gradient_value(gradient_value),
    .gradient_commit(gradient_commit),
    .gradient_tolerance(solve_tolerance),
    .gradient_maximum(gradient_maximum),
    .converged(converged),
    .pivot_floor(solve_floor),
    .pivot(pivot),
    .pivot_kept(pivot_kept),
    .pivot_replaced(pivot_replaced),
    .checks_clear(checks_clear),
    .hessian_check(hessian_check),
    .hessian_value(hessian_value),
    .invalid(invalid),
    .accepted(accepted)
  );

  qpe_divsqrt u_divsqrt (
    .clk(divider_clk),
    .rst_n(rst_n),
    .start(divider_start),
    .op_sqrt(divider_sqrt),
    .in_a(divider_a),
    .in_b(divider_b),
    .busy(divider_busy),
    .done(divider_done),
    .result(divider_result),
    .nonfinite(divider_nonfinite),
    .latency(divider_latency)
  );

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane_gate
      qpe_clock_gate u_gate (
        .clk(clk),
        .enable(lane_valid[lane] | (|lane_activity[lane]) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(lane_clk[lane])
      );
    end

  endgenerate

  qpe_fma_lane #(
    .LATENCY(FMA_LATENCY),
    .TAG_WIDTH(TAG_BITS)
  ) u_lane [LANES-1:0] (
    .clk(lane_clk),
    .rst_n(rst_n),
    .in_valid(lane_valid),
    .in_a(lane_a),
    .in_b(lane_b),
    .in_c(lane_c),
    .in_tag(lane_tag),
    .out_valid(lane_out_valid),
    .out_result(lane_out_result),
    .out_tag(lane_out_tag),
    .out_nonfinite(lane_out_nonfinite)
  );

endmodule
