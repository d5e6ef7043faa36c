package qpe_core_pkg;

  localparam int MEMORIES = 7;
  localparam int REGISTERS = 16;

  // memory numbers
  localparam logic [2:0] MEMORY_STAGE0 = 3'd0;
  localparam logic [2:0] MEMORY_STAGE1 = 3'd1;
  localparam logic [2:0] MEMORY_FACTOR0 = 3'd2;
  localparam logic [2:0] MEMORY_FACTOR1 = 3'd3;
  localparam logic [2:0] MEMORY_FACTOR2 = 3'd4;
  localparam logic [2:0] MEMORY_DUAL = 3'd5;
  localparam logic [2:0] MEMORY_PRIMAL = 3'd6;

  // operand sources
  localparam logic [2:0] SOURCE_CONSTANT = 3'd0;
  localparam logic [2:0] SOURCE_MEMORY = 3'd1;
  localparam logic [2:0] SOURCE_REGISTER = 3'd2;
  localparam logic [2:0] SOURCE_QUOTIENT = 3'd3;
  localparam logic [2:0] SOURCE_BROADCAST = 3'd4;

  // constants and scalar registers
  localparam logic [3:0] CONSTANT_PLUS_ZERO = 4'd0;
  localparam logic [3:0] CONSTANT_MINUS_ZERO = 4'd1;
  localparam logic [3:0] CONSTANT_ONE = 4'd2;
  localparam logic [3:0] CONSTANT_MINUS_ONE = 4'd3;
  localparam logic [3:0] CONSTANT_HALF = 4'd4;
  localparam logic [3:0] CONSTANT_ARMIJO = 4'd5;
  localparam logic [3:0] CONSTANT_ALPHA = 4'd6;
  localparam logic [3:0] CONSTANT_SLOPE = 4'd7;
  localparam logic [3:0] CONSTANT_DUAL = 4'd8;
  localparam logic [3:0] CONSTANT_TRIAL_DUAL = 4'd9;
  localparam logic [3:0] CONSTANT_SCALED = 4'd10;
  localparam logic [3:0] CONSTANT_THRESHOLD = 4'd11;

  // scalar sinks of a lane 0 result
  localparam logic [2:0] SINK_NONE = 3'd0;
  localparam logic [2:0] SINK_ALPHA = 3'd1;
  localparam logic [2:0] SINK_SLOPE = 3'd2;
  localparam logic [2:0] SINK_TRIAL_DUAL = 3'd3;
  localparam logic [2:0] SINK_SCALED = 3'd4;
  localparam logic [2:0] SINK_THRESHOLD = 3'd5;

  // operations
  localparam logic [3:0] OP_FMA = 4'd0;
  localparam logic [3:0] OP_MOVE = 4'd1;
  localparam logic [3:0] OP_CLIP_LOW = 4'd2;
  localparam logic [3:0] OP_CLIP_HIGH = 4'd3;
  localparam logic [3:0] OP_CHECK = 4'd4;
  localparam logic [3:0] OP_CHECK_BOUNDS = 4'd5;
  localparam logic [3:0] OP_ARMIJO = 4'd6;
  localparam logic [3:0] OP_DIVIDE = 4'd7;
  localparam logic [3:0] OP_SQRT = 4'd8;

  typedef struct packed {
    logic [2:0] source;
    logic [3:0] constant;
    logic [3:0] register_index;
    logic [2:0] memory;
    logic [8:0] address;
    logic [3:0] stride;
    logic       negate;
    logic       masked;
  } operand_t;

  typedef struct packed {
    logic       register_write;
    logic [3:0] register_index;
    logic       memory_write;
    logic [2:0] memory;
    logic [8:0] address;
    logic [3:0] stride;
    logic       copy_write;
    logic [2:0] copy_memory;
    logic [8:0] copy_address;
    logic [2:0] sink;
    logic       broadcast;
    logic [1:0] broadcast_lane;
    logic       gradient;
  } destination_t;

  typedef struct packed {
    logic [3:0]   op;
    logic [2:0]   lanes;
    logic [4:0]   first;
    operand_t     a;
    operand_t     b;
    operand_t     c;
    logic         diagonal;
    logic [1:0]   diagonal_lane;
    logic [7:0]   mask_entry;
    logic [7:0]   entry;
    logic         check;
    logic [6:0]   fence;
    destination_t d;
  } bundle_t;

  // destination of one lane result, with its addresses resolved
  typedef struct packed {
    logic       register_write;
    logic [3:0] register_index;
    logic       memory_write;
    logic [2:0] memory;
    logic [8:0] address;
    logic       copy_write;
    logic [2:0] copy_memory;
    logic [8:0] copy_address;
    logic [2:0] sink;
    logic       broadcast;
    logic       gradient;
    logic       quiet;
  } tag_t;

  localparam int TAG_BITS = $bits(tag_t);

  // a move without a check runs through a lane as a * 1 - 0, at the latency of every other lane result
  function automatic logic in_lane(input logic [3:0] op, input logic check);
    return op == OP_FMA || (op == OP_MOVE && !check);
  endfunction

  // binary32 helpers, with an exponent of zero read as a zero
  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic is_nonfinite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  function automatic logic is_zero(input logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  function automatic logic [31:0] flushed(input logic [31:0] value);
    return is_zero(value) ? {value[31], 31'd0} : value;
  endfunction

  function automatic logic is_less(input logic [31:0] left, input logic [31:0] right);
    logic left_zero;
    logic right_zero;
    logic result;
    left_zero = is_zero(left);
    right_zero = is_zero(right);
    if (is_nan(left) || is_nan(right)) begin
      result = 1'b0;
    end else if (left_zero && right_zero) begin
      result = 1'b0;
    end else if (left_zero) begin
      result = ~right[31];
    end else if (right_zero) begin
      result = left[31];
    end else if (left[31] != right[31]) begin
      result = left[31];
    end else if (left[31]) begin
      result = left[30:0] > right[30:0];
    end else begin
      result = left[30:0] < right[30:0];
    end
    return result;
  endfunction

  function automatic logic is_less_equal(input logic [31:0] left, input logic [31:0] right);
    return !is_nan(left) && !is_nan(right) && !is_less(right, left);
  endfunction

  function automatic logic is_positive_normal(input logic [31:0] value);
    return !value[31] && value[30:23] != 8'd0 && value[30:23] != 8'hFF;
  endfunction

endpackage
