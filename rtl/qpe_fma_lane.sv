module qpe_fma_lane #(
  parameter int LATENCY = 5,
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_nonfinite
);

  // the addend is aligned in a 74-bit field whose bit 0 weighs one product LSB
  // and whose bit 73 carries the biased exponent held with each rank
  localparam int FIELD = 74;
  localparam int EXTRA_RANKS = LATENCY - 5;

  function automatic logic [6:0] leading_zeros(input logic [FIELD-1:0] value);
    logic [6:0] count;
    count = 7'(FIELD);
    for (int i = 0; i < FIELD; i++) begin
      if (value[i]) begin
        count = 7'(FIELD - 1 - i);
      end
    end
    return count;
  endfunction

  // operand registers
  logic                 op_valid;
  logic [31:0]          op_a;
  logic [31:0]          op_b;
  logic [31:0]          op_c;
  logic [TAG_WIDTH-1:0] op_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      op_a <= in_a;
      op_b <= in_b;
      op_c <= in_c;
      op_tag <= in_tag;
    end
  end

  // stage 1: decode and flush
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] exp_c;
  logic       zero_a;
  logic       zero_b;
  logic       zero_c;
  logic       inf_a;
  logic       inf_b;
  logic       inf_c;
  logic       nan_a;
  logic       nan_b;
  logic       nan_c;
  logic       sign_product;
  logic       sign_addend;

  assign exp_a = op_a[30:23];
  assign exp_b = op_b[30:23];
  assign exp_c = op_c[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = exp_a == 8'd255 && op_a[22:0] == 23'd0;
  assign inf_b = exp_b == 8'd255 && op_b[22:0] == 23'd0;
  assign inf_c = exp_c == 8'd255 && op_c[22:0] == 23'd0;
  assign nan_a = exp_a == 8'd255 && op_a[22:0] != 23'd0;
  assign nan_b = exp_b == 8'd255 && op_b[22:0] != 23'd0;
  assign nan_c = exp_c == 8'd255 && op_c[22:0] != 23'd0;
  assign sign_product = op_a[31] ^ op_b[31];
  assign sign_addend = op_c[31];

  // special results
  logic zero_product;
  logic inf_product;
  logic invalid;
  logic special;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign zero_product = zero_a || zero_b;
  assign inf_product = inf_a || inf_b;
  assign invalid = (inf_a && zero_b) || (zero_a && inf_b) || (inf_product && inf_c && sign_product != sign_addend);
  assign special_nan = nan_a || nan_b || nan_c || invalid;
  assign special_inf = inf_product || inf_c;
  assign special = special_nan || special_inf || (zero_product && zero_c);

  always_comb begin
    if (inf_product) begin
      special_sign = sign_product;
    end else if (inf_c) begin
      special_sign = sign_addend;
    end else begin
      special_sign = sign_product && sign_addend;
    end
  end

  // significand product, zeroed later when an input is flushed
  logic [47:0] product;

  assign product = {1'b1, op_a[22:0]} * {1'b1, op_b[22:0]};

  // exponent and addend alignment
  logic signed [9:0]  exp_product;
  logic signed [9:0]  shift_raw;
  logic               addend_far;
  logic [6:0]         shift_amount;
  logic [FIELD+23:0]  addend_shifted;
  logic [FIELD-1:0]   addend_field;
  logic               addend_sticky;
  logic signed [9:0]  exp_top;

  assign exp_product = 10'(exp_a) + 10'(exp_b) - 10'sd100;
  assign shift_raw = exp_product - 10'(exp_c);
  assign addend_far = !zero_product && shift_raw >= 10'sd74;

  always_comb begin
    if (zero_product || shift_raw < 10'sd0) begin
      shift_amount = 7'd0;
    end else begin
      shift_amount = shift_raw[6:0];
    end
  end

  assign addend_shifted = {1'b1, op_c[22:0], 74'd0} >> shift_amount;

  always_comb begin
    if (zero_c || addend_far) begin
      addend_field = '0;
    end else begin
      addend_field = addend_shifted[FIELD+23:24];
    end
  end

  assign addend_sticky = !zero_c && (addend_far || addend_shifted[23:0] != 24'd0);

  always_comb begin
    if (zero_product) begin
      exp_top = 10'(exp_c);
    end else if (zero_c || shift_raw >= 10'sd0) begin
      exp_top = exp_product;
    end else begin
      exp_top = 10'(exp_c);
    end
  end

  // rank 1
  logic                 s1_valid;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [47:0]          s1_product;
  logic                 s1_zero_product;
  logic [FIELD-1:0]     s1_addend;
  logic                 s1_sticky;
  logic                 s1_sign_product;
  logic                 s1_sign_addend;
  logic signed [9:0]    s1_exponent;
  logic                 s1_special;
  logic                 s1_special_nan;
  logic                 s1_special_inf;
  logic                 s1_special_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      s1_tag <= op_tag;
      s1_product <= product;
      s1_zero_product <= zero_product;
      s1_addend <= addend_field;
      s1_sticky <= addend_sticky;
      s1_sign_product <= sign_product;
      s1_sign_addend <= sign_addend;
      s1_exponent <= exp_top;
      s1_special <= special;
      s1_special_nan <= special_nan;
      s1_special_inf <= special_inf;
      s1_special_sign <= special_sign;
    end
  end

  // stage 2: add or subtract the aligned terms
  logic [FIELD-1:0] product_field;
  logic             subtract;
  logic [FIELD-1:0] sum;
  logic [FIELD:0]   difference;
  logic [FIELD-1:0] reverse_difference;
  logic [FIELD-1:0] magnitude;
  logic             sign_result;

  assign product_field = s1_zero_product ? '0 : {26'd0, s1_product};
  assign subtract = s1_sign_product ^ s1_sign_addend;
  assign sum = s1_addend + product_field;
  assign difference = {1'b0, s1_addend} - {1'b0, product_field};

  // a set sticky bit means addend bits lie below the field, so the exact
  // product minus addend is one less than this difference plus a fraction
  assign reverse_difference = product_field - s1_addend - FIELD'(s1_sticky);

  always_comb begin
    if (!subtract) begin
      magnitude = sum;
      sign_result = s1_sign_addend;
    end else if (difference[FIELD]) begin
      magnitude = reverse_difference;
      sign_result = s1_sign_product;
    end else begin
      magnitude = difference[FIELD-1:0];
      sign_result = s1_sign_addend;
    end
  end

  // rank 2
  logic                 s2_valid;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [FIELD-1:0]     s2_magnitude;
  logic                 s2_sticky;
  logic                 s2_sign;
  logic signed [9:0]    s2_exponent;
  logic                 s2_special;
  logic                 s2_special_nan;
  logic                 s2_special_inf;
  logic                 s2_special_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_tag <= s1_tag;
      s2_magnitude <= magnitude;
      s2_sticky <= s1_sticky;
      s2_sign <= sign_result;
      s2_exponent <= s1_exponent;
      s2_special <= s1_special;
      s2_special_nan <= s1_special_nan;
      s2_special_inf <= s1_special_inf;
      s2_special_sign <= s1_special_sign;
    end
  end

  // stage 3: leading-zero count
  logic [6:0] shift_left;
  logic       exact_zero;

  assign shift_left = leading_zeros(s2_magnitude);
  assign exact_zero = s2_magnitude == '0 && !s2_sticky;

  // rank 3
  logic                 s3_valid;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic [FIELD-1:0]     s3_magnitude;
  logic [6:0]           s3_shift;
  logic                 s3_sticky;
  logic                 s3_sign;
  logic signed [9:0]    s3_exponent;
  logic                 s3_zero;
  logic                 s3_special;
  logic                 s3_special_nan;
  logic                 s3_special_inf;
  logic                 s3_special_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_tag <= s2_tag;
      s3_magnitude <= s2_magnitude;
      s3_shift <= shift_left;
      s3_sticky <= s2_sticky;
      s3_sign <= s2_sign;
      s3_exponent <= s2_exponent;
      s3_zero <= exact_zero;
      s3_special <= s2_special;
      s3_special_nan <= s2_special_nan;
      s3_special_inf <= s2_special_inf;
      s3_special_sign <= s2_special_sign;
    end
  end

  // stage 4: normalize
  logic [FIELD-1:0]  normalized;
  logic              round_bit;
  logic              sticky_bit;
  logic signed [9:0] exp_normalized;

  assign normalized = s3_magnitude << s3_shift;
  assign round_bit = normalized[FIELD-25];
  assign sticky_bit = normalized[FIELD-26:0] != '0 || s3_sticky;
  assign exp_normalized = s3_exponent - 10'(s3_shift);

  // rank 4
  logic                 s4_valid;
  logic [TAG_WIDTH-1:0] s4_tag;
  logic [22:0]          s4_fraction;
  logic                 s4_round;
  logic                 s4_sticky;
  logic                 s4_sign;
  logic signed [9:0]    s4_exponent;
  logic                 s4_zero;
  logic                 s4_special;
  logic                 s4_special_nan;
  logic                 s4_special_inf;
  logic                 s4_special_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_tag <= s3_tag;
      s4_fraction <= normalized[FIELD-2:FIELD-24];
      s4_round <= round_bit;
      s4_sticky <= sticky_bit;
      s4_sign <= s3_sign;
      s4_exponent <= exp_normalized;
      s4_zero <= s3_zero;
      s4_special <= s3_special;
      s4_special_nan <= s3_special_nan;
      s4_special_inf <= s3_special_inf;
      s4_special_sign <= s3_special_sign;
    end
  end

  // stage 5: round to nearest even and pack
  logic              round_up;
  logic [23:0]       fraction_rounded;
  logic signed [9:0] exp_rounded;
  logic              overflow;
  logic              underflow;
  logic [31:0]       result;
  logic              nonfinite;

  assign round_up = s4_round && (s4_sticky || s4_fraction[0]);
  assign fraction_rounded = {1'b0, s4_fraction} + 24'(round_up);
  assign exp_rounded = s4_exponent + 10'(fraction_rounded[23]);
  assign overflow = exp_rounded >= 10'sd255;
  assign underflow = exp_rounded <= 10'sd0;

  always_comb begin
    nonfinite = 1'b0;
    if (s4_special_nan) begin
      result = 32'h7fc0_0000;
      nonfinite = 1'b1;
    end else if (s4_special_inf) begin
      result = {s4_special_sign, 8'hff, 23'd0};
      nonfinite = 1'b1;
    end else if (s4_special) begin
      result = {s4_special_sign, 31'd0};
    end else if (s4_zero) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s4_sign, 8'hff, 23'd0};
      nonfinite = 1'b1;
    end else if (underflow) begin
      result = {s4_sign, 31'd0};
    end else begin
      // a carry out of the rounding leaves the fraction bits at zero
      result = {s4_sign, exp_rounded[7:0], fraction_rounded[22:0]};
    end
  end

  // result register
  logic                 s5_valid;
  logic [TAG_WIDTH-1:0] s5_tag;
  logic [31:0]          s5_result;
  logic                 s5_nonfinite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_tag <= s4_tag;
      s5_result <= result;
      s5_nonfinite <= nonfinite;
    end
  end

  // ranks beyond five only delay the result, so that a longer LATENCY can be
  // taken up by register retiming in synthesis
  if (EXTRA_RANKS == 0) begin : result_direct
    assign out_valid = s5_valid;
    assign out_tag = s5_tag;
    assign out_result = s5_result;
    assign out_nonfinite = s5_nonfinite;
  end else begin : result_delayed
    logic                 delay_valid [EXTRA_RANKS];
    logic [TAG_WIDTH-1:0] delay_tag [EXTRA_RANKS];
    logic [31:0]          delay_result [EXTRA_RANKS];
    logic                 delay_nonfinite [EXTRA_RANKS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < EXTRA_RANKS; i++) begin
          delay_valid[i] <= 1'b0;
        end
      end else begin
        delay_valid[0] <= s5_valid;
        for (int i = 1; i < EXTRA_RANKS; i++) begin
          delay_valid[i] <= delay_valid[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (s5_valid) begin
        delay_tag[0] <= s5_tag;
        delay_result[0] <= s5_result;
        delay_nonfinite[0] <= s5_nonfinite;
      end
      for (int i = 1; i < EXTRA_RANKS; i++) begin
        if (delay_valid[i-1]) begin
          delay_tag[i] <= delay_tag[i-1];
          delay_result[i] <= delay_result[i-1];
          delay_nonfinite[i] <= delay_nonfinite[i-1];
        end
      end
    end

    assign out_valid = delay_valid[EXTRA_RANKS-1];
    assign out_tag = delay_tag[EXTRA_RANKS-1];
    assign out_result = delay_result[EXTRA_RANKS-1];
    assign out_nonfinite = delay_nonfinite[EXTRA_RANKS-1];
  end

endmodule
