module qpe_divsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        op_sqrt,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result,
  output logic        nonfinite,
  output logic [5:0]  latency
);

  // one setup cycle, 13 double-step cycles, one rounding cycle
  localparam logic [5:0] LATENCY    = 6'd15;
  localparam logic [3:0] SETUP_STEP = 4'd0;
  localparam logic [3:0] LAST_STEP  = 4'd13;
  localparam logic [3:0] ROUND_STEP = 4'd14;

  assign latency = LATENCY;

  // control
  logic       accept;
  logic [3:0] step;

  assign accept = start & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else begin
      done <= busy & (step == ROUND_STEP);
      if (accept) begin
        busy <= 1'b1;
        step <= SETUP_STEP;
      end else if (busy) begin
        if (step == ROUND_STEP) begin
          busy <= 1'b0;
        end
        step <= step + 4'd1;
      end
    end
  end

  // operand capture
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        is_sqrt;

  always_ff @(posedge clk) begin
    if (accept) begin
      operand_a <= in_a;
      operand_b <= in_b;
      is_sqrt   <= op_sqrt;
    end
  end

  // operand classes, with exponent 0 flushed to zero
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;

  assign sign_a = operand_a[31];
  assign sign_b = operand_b[31];
  assign exp_a  = operand_a[30:23];
  assign exp_b  = operand_b[30:23];
  assign mant_a = {1'b1, operand_a[22:0]};
  assign mant_b = {1'b1, operand_b[22:0]};
  assign zero_a = (exp_a == 8'h00);
  assign zero_b = (exp_b == 8'h00);
  assign inf_a  = (exp_a == 8'hff) & (operand_a[22:0] == 23'd0);
  assign inf_b  = (exp_b == 8'hff) & (operand_b[22:0] == 23'd0);
  assign nan_a  = (exp_a == 8'hff) & (operand_a[22:0] != 23'd0);
  assign nan_b  = (exp_b == 8'hff) & (operand_b[22:0] != 23'd0);

  // special results
  logic setup_nan;
  logic setup_inf;
  logic setup_zero;
  logic setup_sign;

  always_comb begin
    if (is_sqrt) begin
      setup_nan  = nan_a | (sign_a & ~zero_a);
      setup_inf  = inf_a;
      setup_zero = zero_a;
      setup_sign = sign_a;
    end else begin
      setup_nan  = nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b);
      setup_inf  = inf_a | zero_b;
      setup_zero = zero_a | inf_b;
      setup_sign = sign_a ^ sign_b;
    end
  end

  // exponent before normalization, biased and signed
  logic signed [9:0] setup_exp;

  always_comb begin
    if (is_sqrt) begin
      setup_exp = 10'(({2'b00, exp_a} + 10'd127) >> 1);
    end else begin
      setup_exp = $signed({2'b00, exp_a}) - $signed({2'b00, exp_b}) + 10'sd127;
    end
  end

  // An even biased exponent is an odd true exponent, so the radicand is doubled
  // and the exponent made even before it is halved.
  logic [26:0] setup_partial;

  assign setup_partial = (is_sqrt & ~operand_a[23]) ? {1'b0, mant_a, 2'b00} : {2'b00, mant_a, 1'b0};

  logic              special_nan;
  logic              special_inf;
  logic              special_zero;
  logic              result_sign;
  logic signed [9:0] result_exp;

  always_ff @(posedge clk) begin
    if (busy & (step == SETUP_STEP)) begin
      special_nan  <= setup_nan;
      special_inf  <= setup_inf & ~setup_nan;
      special_zero <= setup_zero & ~setup_nan;
      result_sign  <= setup_sign;
      result_exp   <= setup_exp;
    end
  end

  // digit positions of this cycle
  logic [25:0] position_hi;
  logic [25:0] position_lo;

  assign position_hi = 26'h2000000 >> {step - 4'd1, 1'b0};
  assign position_lo = position_hi >> 1;

  // two restoring steps per cycle on a remainder scaled by 2^25
  logic [26:0] partial;
  logic [25:0] digits;
  logic [26:0] divisor;
  logic [27:0] twice_hi;
  logic [26:0] subtrahend_hi;
  logic [27:0] trial_hi;
  logic        digit_hi;
  logic [26:0] partial_hi;
  logic [27:0] twice_lo;
  logic [26:0] subtrahend_lo;
  logic [27:0] trial_lo;
  logic        digit_lo;
  logic [26:0] partial_lo;

  assign divisor = {1'b0, mant_b, 2'b00};

  // The subtrahend is below 4, so a doubled remainder of 4 or more always
  // gives a digit of 1 and the subtraction needs only its low 27 bits.
  assign twice_hi      = {partial, 1'b0};
  assign subtrahend_hi = is_sqrt ? ({digits, 1'b0} | {1'b0, position_hi}) : divisor;
  assign trial_hi      = {1'b0, twice_hi[26:0]} - {1'b0, subtrahend_hi};
  assign digit_hi      = twice_hi[27] | ~trial_hi[27];
  assign partial_hi    = digit_hi ? trial_hi[26:0] : twice_hi[26:0];

  assign twice_lo      = {partial_hi, 1'b0};
  assign subtrahend_lo = is_sqrt ? ({digits, 1'b0} | {position_hi & {26{digit_hi}}, 1'b0} | {1'b0, position_lo}) : divisor;
  assign trial_lo      = {1'b0, twice_lo[26:0]} - {1'b0, subtrahend_lo};
  assign digit_lo      = twice_lo[27] | ~trial_lo[27];
  assign partial_lo    = digit_lo ? trial_lo[26:0] : twice_lo[26:0];

  always_ff @(posedge clk) begin
    if (busy & (step == SETUP_STEP)) begin
      partial <= setup_partial;
      digits  <= 26'd0;
    end else if (busy & (step <= LAST_STEP)) begin
      partial <= partial_lo;
      digits  <= digits | (position_hi & {26{digit_hi}}) | (position_lo & {26{digit_lo}});
    end
  end

  // rounding, to nearest even with an unbounded exponent
  logic              leading;
  logic [22:0]       fraction;
  logic              round_bit;
  logic              sticky;
  logic [23:0]       rounded;
  logic signed [9:0] final_exp;
  logic              underflow;
  logic              overflow;
  logic [31:0]       packed_result;

  assign leading   = digits[25];
  assign fraction  = leading ? digits[24:2] : digits[23:1];
  assign round_bit = leading ? digits[1] : digits[0];
  assign sticky    = (leading & digits[0]) | (partial != 27'd0);
  assign rounded   = {1'b0, fraction} + {23'd0, round_bit & (sticky | fraction[0])};
  assign final_exp = result_exp - {9'd0, ~leading} + {9'd0, rounded[23]};
  assign underflow = (final_exp <= 10'sd0);
  assign overflow  = (final_exp >= 10'sd255);

  always_comb begin
    if (special_nan) begin
      packed_result = 32'h7fc00000;
    end else if (special_inf | overflow) begin
      packed_result = {result_sign, 8'hff, 23'd0};
    end else if (special_zero | underflow) begin
      packed_result = {result_sign, 31'd0};
    end else begin
      packed_result = {result_sign, final_exp[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (busy & (step == ROUND_STEP)) begin
      result <= packed_result;
    end
  end

  assign nonfinite = (result[30:23] == 8'hff);

endmodule
