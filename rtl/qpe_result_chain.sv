module qpe_result_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  engine_id,
  input  logic [31:0] result_in_data,
  input  logic [9:0]  result_in_tag,
  input  logic        result_in_valid,
  output logic [31:0] result_out_data,
  output logic [9:0]  result_out_tag,
  output logic        result_out_valid,
  input  logic        result_valid,
  input  logic [7:0]  result_index,
  input  logic [31:0] result_data,
  output logic        result_taken
);

  logic        input_valid;
  logic [31:0] input_data;
  logic [9:0]  input_tag;
  logic        input_clk;
  logic        output_clk;
  logic        insert;

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= result_in_valid;
    end
  end

  // the gate also opens for the empty cycle after a word, which clears the
  // stage so that empty cycles leave with zero data and tag
  qpe_clock_gate u_input_gate (
    .clk(clk),
    .enable(result_in_valid | input_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= 32'd0;
      input_tag <= 10'd0;
    end else begin
      input_data <= result_in_valid ? result_in_data : 32'd0;
      input_tag <= result_in_valid ? result_in_tag : 10'd0;
    end
  end

  // own words go only into empty cycles
  assign insert = result_valid & ~input_valid;
  assign result_taken = insert;

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_out_valid <= 1'b0;
    end else begin
      result_out_valid <= input_valid | insert;
    end
  end

  qpe_clock_gate u_output_gate (
    .clk(clk),
    .enable(input_valid | result_valid | result_out_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_out_data <= 32'd0;
      result_out_tag <= 10'd0;
    end else if (insert) begin
      result_out_data <= result_data;
      result_out_tag <= {engine_id, result_index};
    end else begin
      result_out_data <= input_data;
      result_out_tag <= input_tag;
    end
  end

endmodule
