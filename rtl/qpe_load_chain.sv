module qpe_load_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  engine_id,
  input  logic [63:0] load_in_data,
  input  logic [11:0] load_in_tag,
  input  logic        load_in_valid,
  output logic [63:0] load_out_data,
  output logic [11:0] load_out_tag,
  output logic        load_out_valid,
  output logic        load_valid,
  output logic [9:0]  load_addr,
  output logic [63:0] load_data
);

  logic        input_valid;
  logic [63:0] input_data;
  logic [11:0] input_tag;
  logic        input_clk;
  logic        output_clk;
  logic        take;
  logic        take_clk;

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= load_in_valid;
    end
  end

  // the gate also opens for the empty cycle after a word, which clears the
  // stage so that empty cycles leave with zero data and tag
  qpe_clock_gate u_input_gate (
    .clk(clk),
    .enable(load_in_valid | input_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= 64'd0;
      input_tag <= 12'd0;
    end else begin
      input_data <= load_in_valid ? load_in_data : 64'd0;
      input_tag <= load_in_valid ? load_in_tag : 12'd0;
    end
  end

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_out_valid <= 1'b0;
    end else begin
      load_out_valid <= input_valid;
    end
  end

  qpe_clock_gate u_output_gate (
    .clk(clk),
    .enable(input_valid | load_out_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_out_data <= 64'd0;
      load_out_tag <= 12'd0;
    end else begin
      load_out_data <= input_data;
      load_out_tag <= input_tag;
    end
  end

  // words for this engine
  assign take = input_valid & (input_tag[11:10] == engine_id);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= take;
    end
  end

  qpe_clock_gate u_take_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_addr <= 10'd0;
      load_data <= 64'd0;
    end else begin
      load_addr <= input_tag[9:0];
      load_data <= input_data;
    end
  end

endmodule
