`timescale 1ns/1ps

module tb_scan_shift;
  localparam int CHAINS = 8;
  localparam time PERIOD = 40ns;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire [63:0] load_out_data;
  wire [11:0] load_out_tag;
  wire load_out_valid;
  wire [31:0] result_out_data;
  wire [9:0] result_out_tag;
  wire result_out_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;

  // shift mode: both clocks in phase, resets released, every other input quiet
  arborg_qpe dut (
    .clk(clk), .aclk(aclk), .rst_n(1'b1), .aresetn(1'b1), .engine_id(2'b00),
    .load_in_data('0), .load_in_tag('0), .load_in_valid(1'b0),
    .load_out_data(load_out_data), .load_out_tag(load_out_tag), .load_out_valid(load_out_valid),
    .result_in_data('0), .result_in_tag('0), .result_in_valid(1'b0),
    .result_out_data(result_out_data), .result_out_tag(result_out_tag), .result_out_valid(result_out_valid),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .irq(irq),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) aclk = ~aclk;

  int length [CHAINS];
  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no +length%0d for chain %0d", chain, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end

    // Each chain is flushed with its own pseudo-random pattern until the longest chain has passed
    // its whole length twice, so that every flop carries both values on its way to scan_out.
    cycles = 2 * longest + 32;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            wrong[chain]++;
          end
          checked[chain]++;
        end
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || wrong[chain] != 0 || unknown[chain] != 0) begin
        $error("FAIL chain %0d: length %0d, %0d bits checked, %0d wrong, %0d unknown", chain, length[chain],
          checked[chain], wrong[chain], unknown[chain]);
      end else begin
        $display("PASS chain %0d: length %0d, %0d bits checked at scan_out[%0d]", chain, length[chain],
          checked[chain], chain);
      end
    end
    $finish;
  end
endmodule
