module qpe_sram_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic request,
  input  logic write,
  input  logic [1:0] write_half,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic request_q;
  logic write_q;
  logic read_q;
  logic [1:0] write_half_q;
  logic [7:0] address_q;
  logic [63:0] write_data_q;
  logic [63:0] bit_mask;
  logic [63:0] macro_data;
  logic macro_clk;
  logic input_clk;
  logic output_clk;

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      request_q <= request;
      write_q <= request & write;
      read_q <= request_q & ~write_q;
    end
  end

  qpe_clock_gate u_input_gate (
    .clk(clk),
    .enable(request | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q <= address;
    write_data_q <= write_data;
    write_half_q <= write_half;
  end

  assign bit_mask = {{32{write_half_q[1]}}, {32{write_half_q[0]}}};

  // macro clock runs only in access cycles
  qpe_clock_gate u_macro_gate (
    .clk(clk),
    .enable(request_q),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(request_q),
    .A_WEN(write_q),
    .A_REN(request_q & ~write_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // read data pins go straight to D, so the register is enabled by its clock
  qpe_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_q | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_data;
  end

endmodule
