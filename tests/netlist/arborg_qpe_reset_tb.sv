`timescale 1ns / 1ps

module arborg_qpe_reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int BURST_CYCLES = 64;
  localparam int TAIL_CYCLES = 200;
  localparam int RUN_LIMIT = 2000;
  localparam logic [1:0] ENGINE = 2'd1;
  localparam logic [11:0] REG_STATUS = 12'h004;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [1:0] engine_id = ENGINE;
  logic [63:0] load_in_data = '0;
  logic [11:0] load_in_tag = '0;
  logic load_in_valid = 1'b0;
  logic [63:0] load_out_data;
  logic [11:0] load_out_tag;
  logic load_out_valid;
  logic [31:0] result_in_data = '0;
  logic [9:0] result_in_tag = '0;
  logic result_in_valid = 1'b0;
  logic [31:0] result_out_data;
  logic [9:0] result_out_tag;
  logic result_out_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  arborg_qpe dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .engine_id(engine_id),
    .load_in_data(load_in_data),
    .load_in_tag(load_in_tag),
    .load_in_valid(load_in_valid),
    .load_out_data(load_out_data),
    .load_out_tag(load_out_tag),
    .load_out_valid(load_out_valid),
    .result_in_data(result_in_data),
    .result_in_tag(result_in_tag),
    .result_in_valid(result_in_valid),
    .result_out_data(result_out_data),
    .result_out_tag(result_out_tag),
    .result_out_valid(result_out_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // aclk rises with every other rising edge of clk
  real period_ns;
  int clk_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    forever begin
      #(period_ns / 2.0);
      aclk = !aclk;
      clk = 1'b1;
      clk_edges++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int errors = 0;
  int printed = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < 20) $display("RESET CHECK error: %s (%0.3f ns)", message, $realtime);
    printed++;
  endfunction

  // outputs are sampled at the falling edge of clk, between the edges that move them
  bit core_checking = 1'b0;
  bit axi_checking = 1'b0;
  int core_cycles = 0;
  int axi_cycles = 0;
  int unknown_cycles = 0;
  longint load_words_seen = 0;
  longint result_words_seen = 0;

  function automatic string unknown_outputs();
    string names = "";
    if (core_checking) begin
      if ($isunknown(load_out_valid)) names = {names, " load_out_valid"};
      if ($isunknown(load_out_data)) names = {names, $sformatf(" load_out_data=%h", load_out_data)};
      if ($isunknown(load_out_tag)) names = {names, $sformatf(" load_out_tag=%h", load_out_tag)};
      if ($isunknown(result_out_valid)) names = {names, " result_out_valid"};
      if ($isunknown(result_out_data)) names = {names, $sformatf(" result_out_data=%h", result_out_data)};
      if ($isunknown(result_out_tag)) names = {names, $sformatf(" result_out_tag=%h", result_out_tag)};
    end
    if (axi_checking) begin
      if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
      if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
      if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
      if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
      if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
      if ($isunknown(irq)) names = {names, " irq"};
    end
    return names;
  endfunction

  always @(negedge clk) begin
    string names;
    names = unknown_outputs();
    if (names != "") begin
      unknown_cycles++;
      fail($sformatf("unknown after reset in clk cycle %0d:%s", clk_edges, names));
    end
    if (core_checking) begin
      core_cycles++;
      if (load_out_valid === 1'b1) load_words_seen++;
      if (result_out_valid === 1'b1) result_words_seen++;
    end
    if (axi_checking) axi_cycles++;
    if (clk_edges > RUN_LIMIT) begin
      fail($sformatf("still running after %0d clk cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // resets
  // Both are asserted at time zero, from an unknown state, and each is held for the
  // minimum of four cycles of its own clock. aclk rises at clk edges 1, 3, 5 and 7.
  initial begin
    wait (clk_edges == RESET_CYCLES);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  end

  initial begin
    wait (clk_edges == 2 * RESET_CYCLES - 1);
    #(period_ns / 4.0);
    aresetn = 1'b1;
  end

  initial begin
    @(posedge rst_n);
    @(negedge clk);
    core_checking = 1'b1;
  end

  initial begin
    @(posedge aresetn);
    @(negedge clk);
    axi_checking = 1'b1;
  end

  // stimulus
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // a falling clk edge whose next rising edge is also an aclk edge
  task automatic wait_aclk_slot();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  longint load_words_sent = 0;
  longint result_words_sent = 0;
  int own_words_sent = 0;

  task automatic chain_burst(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      case (i % 4)
        0, 1: begin
          load_in_valid = 1'b1;
          load_in_tag = {ENGINE + 2'($urandom_range(3, 1)), 10'($urandom)};
          load_in_data = {$urandom, $urandom};
        end
        2: begin
          load_in_valid = 1'b1;
          load_in_tag = {ENGINE, 2'b00, 8'(i)};
          load_in_data = {$urandom, $urandom};
          own_words_sent++;
        end
        default: begin
          load_in_valid = 1'b0;
          load_in_tag = '0;
          load_in_data = '0;
        end
      endcase
      if (load_in_valid) load_words_sent++;
      if (i % 3 != 2) begin
        result_in_valid = 1'b1;
        result_in_tag = {ENGINE + 2'($urandom_range(3, 1)), 8'($urandom)};
        result_in_data = $urandom;
        result_words_sent++;
      end else begin
        result_in_valid = 1'b0;
        result_in_tag = '0;
        result_in_data = '0;
      end
    end
    @(negedge clk);
    load_in_valid = 1'b0;
    load_in_tag = '0;
    load_in_data = '0;
    result_in_valid = 1'b0;
    result_in_tag = '0;
    result_in_data = '0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int waited = 0;
    value = 'x;
    response = 'x;
    wait_aclk_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1) begin
      wait_aclk_slot();
      if (++waited > 16) begin
        fail($sformatf("read of %h never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    wait_aclk_slot();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      wait_aclk_slot();
      if (++waited > 16) begin
        fail($sformatf("no response to the read of %h", address));
        return;
      end
    end
    value = s_axi_rdata;
    response = s_axi_rresp;
    wait_aclk_slot();
  endtask

  task automatic finish_run();
    $display("reset check: %0d core cycles and %0d AXI4-Lite cycles checked, %0d with an unknown output",
             core_cycles, axi_cycles, unknown_cycles);
    $display("reset check: load words %0d sent, %0d seen; result words %0d sent, %0d seen", load_words_sent,
             load_words_seen, result_words_sent, result_words_seen);
    if (errors == 0 && core_cycles >= IDLE_CYCLES + BURST_CYCLES + TAIL_CYCLES && axi_cycles > IDLE_CYCLES) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    logic [31:0] status;
    logic [1:0] response;

    wait (axi_checking && core_checking);

    // idle inputs
    wait_cycles(IDLE_CYCLES);

    // chain traffic, then a register read
    chain_burst(BURST_CYCLES);
    wait_cycles(8);
    if (load_words_seen != load_words_sent) begin
      fail($sformatf("%0d load words sent, %0d left on load_out", load_words_sent, load_words_seen));
    end
    if (result_words_seen != result_words_sent) begin
      fail($sformatf("%0d result words sent, %0d left on result_out", result_words_sent, result_words_seen));
    end
    axi_read(REG_STATUS, status, response);
    if ($isunknown({status, response})) begin
      fail($sformatf("STATUS read returned %h with response %b", status, response));
    end else if (status !== {5'd0, 11'(own_words_sent), 16'd0} || response !== 2'b00) begin
      fail($sformatf("STATUS reads %h with response %b, expected WORDS %0d alone", status, response,
                     own_words_sent));
    end
    $display("reset check: STATUS %h after %0d words for this engine", status, own_words_sent);

    wait_cycles(TAIL_CYCLES);
    finish_run();
  end

endmodule
