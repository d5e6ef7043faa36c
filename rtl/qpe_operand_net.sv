module qpe_operand_net
  import qpe_core_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FMA_LATENCY = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // issue
  input  logic [LANES-1:0]                 issued,
  input  bundle_t                          bundle,
  input  logic [LANES-1:0][2:0]            half,
  input  tag_t [LANES-1:0]                 issue_tag,
  input  logic [LANES-1:0][7:0]            issue_entry,
  input  logic                             mask_active,
  output logic [LANES-1:0][REGISTERS-1:0]  register_busy,

  // memory read registers
  input  logic [MEMORIES-1:0][63:0]        read_data,

  // lanes
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][31:0]           lane_a,
  output logic [LANES-1:0][31:0]           lane_b,
  output logic [LANES-1:0][31:0]           lane_c,
  output tag_t [LANES-1:0]                 lane_tag,
  input  logic [LANES-1:0]                 lane_out_valid,
  input  logic [LANES-1:0][31:0]           lane_out_result,
  input  tag_t [LANES-1:0]                 lane_out_tag,
  input  logic [LANES-1:0]                 lane_out_nonfinite,

  // clip unit
  output logic [LANES-1:0]                 compare_valid,
  output logic [3:0]                       compare_op,
  output logic                             compare_check,
  output logic [LANES-1:0][31:0]           compare_a,
  output logic [LANES-1:0][31:0]           compare_b,
  output logic [LANES-1:0][7:0]            compare_entry,
  output tag_t [LANES-1:0]                 compare_tag,
  input  logic [LANES-1:0]                 clip_valid,
  input  logic [LANES-1:0][31:0]           clip_result,
  input  tag_t [LANES-1:0]                 clip_tag,
  output logic [LANES-1:0]                 gradient_valid,
  output logic [LANES-1:0][31:0]           gradient_value,
  output logic [31:0]                      pivot,
  input  logic [31:0]                      pivot_kept,
  input  logic                             pivot_replaced,
  output logic                             pivot_counted,
  output logic                             hessian_check,
  output logic [31:0]                      hessian_value,

  // divide and square root
  output logic                             divider_start,
  output logic                             divider_sqrt,
  output logic [31:0]                      divider_a,
  output logic [31:0]                      divider_b,
  input  logic                             divider_done,
  input  logic [31:0]                      divider_result,
  input  logic                             divider_nonfinite,

  // memory writes
  output logic [MEMORIES-1:0]              write_request,
  output logic [MEMORIES-1:0][7:0]         write_address,
  output logic [MEMORIES-1:0][1:0]         write_half,
  output logic [MEMORIES-1:0][63:0]        write_data,

  // scalar registers
  input  logic [31:0]                      armijo_c,
  input  logic                             alpha_reset,
  input  logic                             dual_commit,
  input  logic                             dual_clear,
  output logic [31:0]                      dual,
  output logic                             nonfinite_seen
);

  typedef struct packed {
    logic [3:0]             op;
    logic                   check;
    logic [2:0][2:0]        source;
    logic [2:0][3:0]        constant;
    logic [2:0][3:0]        register_index;
    logic [2:0][2:0]        memory;
    logic [2:0]             negate;
    logic [2:0]             masked;
    logic                   diagonal;
    logic [1:0]             diagonal_lane;
    logic                   mask_active;
    logic [LANES-1:0][2:0]  half;
    tag_t [LANES-1:0]       tag;
    logic [LANES-1:0][7:0]  entry;
  } record_t;

  record_t issue_record;
  record_t record1;
  record_t record2;
  record_t record3;
  record_t record4;

  always_comb begin
    issue_record.op = bundle.op;
    issue_record.check = bundle.check;
    issue_record.source = {bundle.c.source, bundle.b.source, bundle.a.source};
    issue_record.constant = {bundle.c.constant, bundle.b.constant, bundle.a.constant};
    issue_record.register_index = {bundle.c.register_index, bundle.b.register_index, bundle.a.register_index};
    issue_record.memory = {bundle.c.memory, bundle.b.memory, bundle.a.memory};
    issue_record.negate = {bundle.c.negate, bundle.b.negate, bundle.a.negate};
    issue_record.masked = {bundle.c.masked, bundle.b.masked, bundle.a.masked};
    issue_record.diagonal = bundle.diagonal;
    issue_record.diagonal_lane = bundle.diagonal_lane;
    issue_record.mask_active = mask_active;
    issue_record.half = half;
    issue_record.tag = issue_tag;
    issue_record.entry = issue_entry;
  end

  // operand pipeline, matched to the memory read latency
  logic [LANES-1:0] issued1;
  logic [LANES-1:0] issued2;
  logic [LANES-1:0] issued3;
  logic [LANES-1:0] issued4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued1 <= '0;
      issued2 <= '0;
      issued3 <= '0;
      issued4 <= '0;
    end else begin
      issued1 <= issued;
      issued2 <= issued1;
      issued3 <= issued2;
      issued4 <= issued3;
    end
  end

  always_ff @(posedge clk) begin
    if (|issued) begin
      record1 <= issue_record;
    end
    if (|issued1) begin
      record2 <= record1;
    end
    if (|issued2) begin
      record3 <= record2;
    end
    if (|issued3) begin
      record4 <= record3;
    end
  end

  // memory values, taken from the read registers in the cycle their word is there
  logic [LANES-1:0][2:0][31:0] memory_value;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < 3; port++) begin
        if (issued3[lane] && record3.source[port] == SOURCE_MEMORY) begin
          logic [63:0] data;
          data = record3.memory[port] < 3'(MEMORIES) ? read_data[record3.memory[port]] : '0;
          memory_value[lane][port] <= record3.half[lane][port] ? data[63:32] : data[31:0];
        end
      end
    end
  end

  // write-back from the lanes and the clip unit, which never meet in one cycle
  logic [LANES-1:0]       back_valid;
  logic [LANES-1:0][31:0] back_value;
  tag_t [LANES-1:0]       back_tag;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      back_valid[lane] = lane_out_valid[lane] | clip_valid[lane];
      back_value[lane] = lane_out_valid[lane] ? lane_out_result[lane] : clip_result[lane];
      back_tag[lane] = lane_out_valid[lane] ? lane_out_tag[lane] : clip_tag[lane];
      gradient_valid[lane] = back_valid[lane] & back_tag[lane].gradient;
      gradient_value[lane] = back_value[lane];
    end
  end

  // register files with write-through
  logic [LANES-1:0][REGISTERS-1:0][31:0] registers;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (back_valid[lane] && back_tag[lane].register_write) begin
        registers[lane][back_tag[lane].register_index] <= back_value[lane];
      end
    end
  end

  function automatic logic [31:0] register_read(input int lane, input logic [3:0] index);
    logic [31:0] value;
    value = registers[lane][index];
    if (back_valid[lane] && back_tag[lane].register_write && back_tag[lane].register_index == index) begin
      value = back_value[lane];
    end
    return value;
  endfunction

  // register scoreboard
  logic [LANES-1:0][REGISTERS-1:0][2:0] register_count;
  logic [2:0] issue_latency;

  assign issue_latency = in_lane(bundle.op, bundle.check) ? 3'(FMA_LATENCY) : 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < REGISTERS; index++) begin
          if (issued[lane] && issue_tag[lane].register_write && issue_tag[lane].register_index == 4'(index)) begin
            register_count[lane][index] <= issue_latency;
          end else if (register_count[lane][index] != 3'd0) begin
            register_count[lane][index] <= register_count[lane][index] - 3'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < REGISTERS; index++) begin
        register_busy[lane][index] = register_count[lane][index] != 3'd0;
      end
    end
  end

  // broadcast value and scalar registers
  logic [31:0] broadcast;
  logic [31:0] alpha;
  logic [31:0] slope;
  logic [31:0] trial_dual;
  logic [31:0] scaled;
  logic [31:0] threshold;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (back_valid[lane] && back_tag[lane].broadcast) begin
        broadcast <= back_value[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= 32'h3F80_0000;
      slope <= '0;
      trial_dual <= '0;
      scaled <= '0;
      threshold <= '0;
      dual <= '0;
    end else begin
      if (alpha_reset) begin
        alpha <= 32'h3F80_0000;
      end else if (back_valid[0] && back_tag[0].sink == SINK_ALPHA) begin
        alpha <= back_value[0];
      end
      if (back_valid[0] && back_tag[0].sink == SINK_SLOPE) begin
        slope <= back_value[0];
      end
      if (back_valid[0] && back_tag[0].sink == SINK_TRIAL_DUAL) begin
        trial_dual <= back_value[0];
      end
      if (back_valid[0] && back_tag[0].sink == SINK_SCALED) begin
        scaled <= back_value[0];
      end
      if (back_valid[0] && back_tag[0].sink == SINK_THRESHOLD) begin
        threshold <= back_value[0];
      end
      if (dual_clear) begin
        dual <= '0;
      end else if (dual_commit) begin
        dual <= trial_dual;
      end
    end
  end

  function automatic logic [31:0] constant_value(input logic [3:0] select);
    logic [31:0] value;
    case (select)
      CONSTANT_PLUS_ZERO: value = 32'h0000_0000;
      CONSTANT_MINUS_ZERO: value = 32'h8000_0000;
      CONSTANT_ONE: value = 32'h3F80_0000;
      CONSTANT_MINUS_ONE: value = 32'hBF80_0000;
      CONSTANT_HALF: value = 32'h3F00_0000;
      CONSTANT_ARMIJO: value = armijo_c;
      CONSTANT_ALPHA: value = alpha;
      CONSTANT_SLOPE: value = slope;
      CONSTANT_DUAL: value = dual;
      CONSTANT_TRIAL_DUAL: value = trial_dual;
      CONSTANT_SCALED: value = scaled;
      CONSTANT_THRESHOLD: value = threshold;
      default: value = 32'h0000_0000;
    endcase
    return value;
  endfunction

  // operands in the cycle before the lanes take them
  logic [LANES-1:0][2:0][31:0] operand;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < 3; port++) begin
        logic [31:0] value;
        case (record4.source[port])
          SOURCE_MEMORY: value = memory_value[lane][port];
          SOURCE_REGISTER: value = register_read(lane, record4.register_index[port]);
          SOURCE_QUOTIENT: value = divider_result;
          SOURCE_BROADCAST: value = broadcast;
          default: value = constant_value(record4.constant[port]);
        endcase
        if (record4.masked[port] && record4.mask_active) begin
          value = 32'h0000_0000;
        end
        if (port == 2 && record4.diagonal && record4.diagonal_lane != 2'(lane)) begin
          value = 32'h8000_0000;
        end
        if (record4.negate[port]) begin
          value[31] = ~value[31];
        end
        operand[lane][port] = value;
      end
    end
  end

  logic is_compare;
  logic is_divider_op;

  assign is_compare = !in_lane(record4.op, record4.check) && record4.op != OP_DIVIDE && record4.op != OP_SQRT;
  assign is_divider_op = record4.op == OP_DIVIDE || record4.op == OP_SQRT;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = issued4[lane] && in_lane(record4.op, record4.check);
      lane_a[lane] = operand[lane][0];
      lane_b[lane] = record4.op == OP_MOVE ? 32'h3F80_0000 : operand[lane][1];
      lane_c[lane] = record4.op == OP_MOVE ? 32'h8000_0000 : operand[lane][2];
      lane_tag[lane] = record4.tag[lane];
      compare_valid[lane] = issued4[lane] && is_compare;
      compare_a[lane] = operand[lane][0];
      compare_b[lane] = operand[lane][1];
      compare_entry[lane] = record4.entry[lane];
      compare_tag[lane] = record4.tag[lane];
    end
    compare_op = record4.op;
    compare_check = record4.check;
  end

  // divide and square root take the operands of the one lane that issued them
  logic        divider_issue;
  logic [31:0] divider_operand_a;
  logic [31:0] divider_operand_b;
  tag_t        divider_issue_tag;
  tag_t        divider_tag;

  always_comb begin
    divider_issue = 1'b0;
    divider_operand_a = operand[0][0];
    divider_operand_b = operand[0][1];
    divider_issue_tag = record4.tag[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (issued4[lane]) begin
        divider_issue = is_divider_op;
        divider_operand_a = operand[lane][0];
        divider_operand_b = operand[lane][1];
        divider_issue_tag = record4.tag[lane];
      end
    end
  end

  assign pivot = divider_operand_b;
  assign divider_start = divider_issue;
  assign divider_sqrt = record4.op == OP_SQRT;
  assign divider_a = record4.op == OP_SQRT ? pivot_kept : divider_operand_a;
  assign divider_b = divider_operand_b;
  assign pivot_counted = divider_issue && record4.op == OP_SQRT && pivot_replaced;
  assign hessian_check = divider_issue && record4.op == OP_DIVIDE && record4.check;
  assign hessian_value = divider_operand_b;

  always_ff @(posedge clk) begin
    if (divider_issue) begin
      divider_tag <= divider_issue_tag;
    end
  end

  // write-back registers in front of the memories
  logic [LANES-1:0]       store_valid;
  logic [LANES-1:0][31:0] store_value;
  tag_t [LANES-1:0]       store_tag;
  logic                   divider_store_valid;
  logic [31:0]            divider_store_value;
  tag_t                   divider_store_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= '0;
      divider_store_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        store_valid[lane] <= back_valid[lane] && (back_tag[lane].memory_write || back_tag[lane].copy_write);
      end
      divider_store_valid <= divider_done && divider_tag.memory_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (back_valid[lane]) begin
        store_value[lane] <= back_value[lane];
        store_tag[lane] <= back_tag[lane];
      end
    end
    if (divider_done) begin
      divider_store_value <= divider_result;
      divider_store_tag <= divider_tag;
    end
  end

  logic [1:0][31:0] write_bus;

  always_comb begin
    write_bus = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (store_valid[lane] && store_tag[lane].memory_write) begin
        write_bus[store_tag[lane].address[0]] = store_value[lane];
      end
      if (store_valid[lane] && store_tag[lane].copy_write) begin
        write_bus[store_tag[lane].copy_address[0]] = store_value[lane];
      end
    end
    if (divider_store_valid) begin
      write_bus[divider_store_tag.address[0]] = divider_store_value;
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      write_request[memory] = 1'b0;
      write_address[memory] = '0;
      write_half[memory] = 2'b00;
      write_data[memory] = write_bus;
      for (int lane = 0; lane < LANES; lane++) begin
        if (store_valid[lane] && store_tag[lane].memory_write && store_tag[lane].memory == 3'(memory)) begin
          write_request[memory] = 1'b1;
          write_address[memory] = store_tag[lane].address[8:1];
          write_half[memory][store_tag[lane].address[0]] = 1'b1;
        end
        if (store_valid[lane] && store_tag[lane].copy_write && store_tag[lane].copy_memory == 3'(memory)) begin
          write_request[memory] = 1'b1;
          write_address[memory] = store_tag[lane].copy_address[8:1];
          write_half[memory][store_tag[lane].copy_address[0]] = 1'b1;
        end
      end
      if (divider_store_valid && divider_store_tag.memory == 3'(memory)) begin
        write_request[memory] = 1'b1;
        write_address[memory] = divider_store_tag.address[8:1];
        write_half[memory][divider_store_tag.address[0]] = 1'b1;
      end
    end
  end

  // sticky source of the non-finite status bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonfinite_seen <= 1'b0;
    end else begin
      logic [LANES-1:0] counted;
      for (int lane = 0; lane < LANES; lane++) begin
        counted[lane] = lane_out_valid[lane] && lane_out_nonfinite[lane] && !lane_out_tag[lane].quiet;
      end
      nonfinite_seen <= |counted || (divider_done && divider_nonfinite);
    end
  end

endmodule
