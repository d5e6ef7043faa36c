`timescale 1ns/1ps

module tb_axi_regs;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int LANES = 2;
  localparam int FMA_LATENCY = 5;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SIZE = 12'h008;
  localparam logic [11:0] ITER_LIMIT = 12'h00C;
  localparam logic [11:0] GRAD_TOL = 12'h010;
  localparam logic [11:0] ARMIJO_C = 12'h014;
  localparam logic [11:0] PIVOT_FLOOR = 12'h018;
  localparam logic [11:0] ITERATIONS = 12'h01C;
  localparam logic [11:0] TRIALS = 12'h020;
  localparam logic [11:0] PIVOT_FLAGS = 12'h024;
  localparam logic [11:0] SOLVE_CYCLES = 12'h028;
  localparam logic [11:0] ITER_CYCLES = 12'h02C;
  localparam logic [11:0] IRQ_ENABLE = 12'h030;
  localparam logic [11:0] IRQ_STATUS = 12'h034;
  localparam logic [11:0] CONFIG = 12'h038;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        aresetn = 1'b1;
  logic        axi_rst_n;
  logic        core_rst_n = 1'b0;

  logic [11:0] s_axi_awaddr = 12'd0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        write_enable;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic        read_error;

  logic [4:0]  size_n;
  logic [3:0]  size_nx;
  logic [2:0]  size_nu;
  logic [15:0] iter_limit;
  logic [31:0] grad_tol;
  logic [31:0] armijo_c;
  logic [31:0] pivot_floor;
  logic        abort_pulse;
  logic        irq;

  logic [31:0] status = 32'h0123_4567;
  logic [15:0] iterations = 16'h89AB;
  logic [19:0] trials = 20'hCDEF1;
  logic [15:0] pivot_flags = 16'h2345;
  logic [31:0] solve_cycles = 32'h6789_ABCD;
  logic [31:0] iter_cycles = 32'hEF01_2345;
  logic        done_event = 1'b0;

  int passed = 0;
  int failed = 0;

  // register model
  logic [31:0] expected_value[15];
  logic [31:0] writable_mask[15];

  // core-side model of the abort command
  logic        abort_previous;
  int          abort_commands = 0;
  int          abort_clk_edges = 0;
  int          abort_aclk_edges = 0;
  int          irq_rises = 0;

  realtime last_aclk_edge = -1.0;
  realtime last_axi_reset = -1.0;
  int aclk_edges = 0;

  // clk and aclk change in the same time step, aclk rising on every other clk edge
  initial begin
    forever begin
      #4;
      clk = 1'b1;
      aclk = ~aclk;
      #4;
      clk = 1'b0;
    end
  end

  qpe_sync u_axi_reset (
    .clk(aclk),
    .rst_n_in(aresetn),
    .test_mode(1'b0),
    .rst_n_out(axi_rst_n)
  );

  qpe_axi_slave u_axi (
    .aclk(aclk),
    .rst_n(axi_rst_n),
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
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_address(read_address),
    .read_data(read_data),
    .read_error(read_error)
  );

  qpe_regs #(
    .LANES(LANES),
    .FMA_LATENCY(FMA_LATENCY)
  ) u_regs (
    .aclk(aclk),
    .rst_n(axi_rst_n),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_address(read_address),
    .read_data(read_data),
    .read_error(read_error),
    .size_n(size_n),
    .size_nx(size_nx),
    .size_nu(size_nu),
    .iter_limit(iter_limit),
    .grad_tol(grad_tol),
    .armijo_c(armijo_c),
    .pivot_floor(pivot_floor),
    .abort_pulse(abort_pulse),
    .status(status),
    .iterations(iterations),
    .trials(trials),
    .pivot_flags(pivot_flags),
    .solve_cycles(solve_cycles),
    .iter_cycles(iter_cycles),
    .done_event(done_event),
    .irq(irq)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // the core acts on the rising edge of the abort pulse, with the previous
  // value reset to 1
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      abort_previous <= 1'b1;
    end else begin
      abort_previous <= abort_pulse;
      if (abort_pulse && !abort_previous) begin
        abort_commands <= abort_commands + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (abort_pulse) begin
      abort_clk_edges++;
    end
  end

  always @(posedge aclk) begin
    last_aclk_edge = $realtime;
    aclk_edges++;
    if (abort_pulse) begin
      abort_aclk_edges++;
    end
  end

  always @(negedge aresetn) last_axi_reset = $realtime;

  always @(posedge irq) irq_rises++;

  // slave outputs and irq change only at an aclk edge or when aresetn falls
  always @(s_axi_awready or s_axi_wready or s_axi_bresp or s_axi_bvalid or s_axi_arready
           or s_axi_rdata or s_axi_rresp or s_axi_rvalid or irq) begin
    if ($realtime > 0.0 && $realtime != last_aclk_edge && $realtime != last_axi_reset) begin
      check(1'b0, "AXI output or irq changed between aclk edges");
    end
  end

  // signals read by the core change only at an aclk edge, reset included
  always @(size_n or size_nx or size_nu or iter_limit or grad_tol or armijo_c or pivot_floor or abort_pulse) begin
    if ($realtime > 0.0 && $realtime != last_aclk_edge) begin
      check(1'b0, "crossing register changed between aclk edges");
    end
  end

  task automatic tick();
    @(posedge aclk);
    #1;
  endtask

  task automatic clk_tick();
    @(posedge clk);
    #1;
  endtask

  task automatic reset_model();
    for (int index = 0; index < 15; index++) begin
      expected_value[index] = 32'd0;
      writable_mask[index] = 32'd0;
    end
    expected_value[1] = status;
    expected_value[2] = 32'h0004_0810;
    expected_value[3] = 32'h0000_0014;
    expected_value[4] = 32'h38D1_B717;
    expected_value[5] = 32'h38D1_B717;
    expected_value[6] = 32'h2EDB_E6FF;
    expected_value[7] = {16'd0, iterations};
    expected_value[8] = {12'd0, trials};
    expected_value[9] = {16'd0, pivot_flags};
    expected_value[10] = solve_cycles;
    expected_value[11] = iter_cycles;
    expected_value[14] = {24'd0, 4'(FMA_LATENCY), 2'd0, 2'(LANES)};
    writable_mask[2] = 32'h0007_0F1F;
    writable_mask[3] = 32'h0000_FFFF;
    writable_mask[4] = 32'hFFFF_FFFF;
    writable_mask[5] = 32'hFFFF_FFFF;
    writable_mask[6] = 32'hFFFF_FFFF;
    writable_mask[12] = 32'h0000_0001;
  endtask

  function automatic bit mapped(input logic [11:0] address);
    return address[11:2] <= 10'd14;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    logic [31:0] mask;
    if (!mapped(address)) begin
      return;
    end
    index = int'(address[5:2]);
    mask = writable_mask[index] & strobe_mask(strobe);
    expected_value[index] = (expected_value[index] & ~mask) | (data & mask);
    if (index == 13 && strobe[0] && data[0]) begin
      expected_value[13] = 32'd0;
    end
  endtask

  // write with separate address, data and response delays
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           output logic [1:0] response);
    int cycle = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_fire;
    bit data_fire;
    int wait_cycles = 0;
    while (!(address_done && data_done)) begin
      s_axi_awvalid = !address_done && (cycle >= address_delay);
      s_axi_awaddr = s_axi_awvalid ? address : 12'($urandom);
      s_axi_wvalid = !data_done && (cycle >= data_delay);
      s_axi_wdata = s_axi_wvalid ? data : $urandom;
      s_axi_wstrb = s_axi_wvalid ? strobe : 4'($urandom);
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      tick();
      address_done = address_done || address_fire;
      data_done = data_done || data_fire;
      cycle++;
      if (cycle > 50) begin
        check(1'b0, "write handshake timed out");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;

    // both held now, so the write takes effect at the next edge
    check(!s_axi_bvalid, "BVALID before the write took effect");
    check(!s_axi_awready && !s_axi_wready, "ready while a write is held");
    tick();
    model_write(address, data, strobe);
    check(s_axi_bvalid, "BVALID not raised in the cycle after the write");
    response = s_axi_bresp;
    while (wait_cycles < response_delay) begin
      check(s_axi_bvalid && s_axi_bresp == response, "B not held until BREADY");
      check(!s_axi_awready && !s_axi_wready, "next write accepted before the response handshake");
      tick();
      wait_cycles++;
    end
    s_axi_bready = 1'b1;
    tick();
    s_axi_bready = 1'b0;
    check(!s_axi_bvalid, "BVALID held after the response handshake");
    check(s_axi_awready && s_axi_wready, "readies not back after the response handshake");
  endtask

  task automatic axi_read(input logic [11:0] address, input int address_delay, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response);
    int cycle = 0;
    bit fire = 1'b0;
    while (!fire) begin
      s_axi_arvalid = (cycle >= address_delay);
      s_axi_araddr = s_axi_arvalid ? address : 12'($urandom);
      fire = s_axi_arvalid && s_axi_arready;
      tick();
      cycle++;
      if (cycle > 50) begin
        check(1'b0, "read handshake timed out");
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    check(s_axi_rvalid, "RVALID not raised in the cycle after the address handshake");
    check(!s_axi_arready, "ARREADY while a read is pending");
    data = s_axi_rdata;
    response = s_axi_rresp;
    for (int wait_cycles = 0; wait_cycles < response_delay; wait_cycles++) begin
      tick();
      check(s_axi_rvalid && s_axi_rdata == data && s_axi_rresp == response, "R not held until RREADY");
    end
    s_axi_rready = 1'b1;
    tick();
    s_axi_rready = 1'b0;
    check(!s_axi_rvalid, "RVALID held after the read handshake");
    check(s_axi_arready, "ARREADY not back after the read handshake");
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, $urandom_range(2), $urandom_range(2), $urandom_range(2), response);
    check(response == (mapped(address) ? OKAY : SLVERR),
          $sformatf("write %03h gave BRESP %0d", address, response));
  endtask

  task automatic read_check(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    axi_read(address, $urandom_range(2), $urandom_range(2), data, response);
    expected = mapped(address) ? expected_value[address[5:2]] : 32'd0;
    check(data == expected && response == (mapped(address) ? OKAY : SLVERR),
          $sformatf("read %03h gave %08h/%0d, expected %08h", address, data, response, expected));
  endtask

  task automatic read_all();
    for (int index = 0; index < 15; index++) begin
      read_check(12'(4 * index));
    end
  endtask

  task automatic check_parameters();
    check({13'd0, size_nu, 4'd0, size_nx, 3'd0, size_n} == expected_value[2], "size outputs");
    check({16'd0, iter_limit} == expected_value[3], "iter_limit output");
    check(grad_tol == expected_value[4], "grad_tol output");
    check(armijo_c == expected_value[5], "armijo_c output");
    check(pivot_floor == expected_value[6], "pivot_floor output");
  endtask

  // aresetn falls and rises in the middle of an aclk cycle, and the master
  // holds every valid high so that the first handshake shows
  task automatic axi_reset_and_first_handshake(input logic [31:0] data);
    #2;
    aresetn = 1'b0;
    #0.5;
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid && !irq,
          "slave not idle at once in reset");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = GRAD_TOL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = GRAD_TOL;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (5) begin
      tick();
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
            "slave responds in reset");
    end
    reset_model();
    check_parameters();
    #4;
    aresetn = 1'b1;
    for (int edge_number = 0; edge_number <= 3; edge_number++) begin
      tick();
      if (edge_number < 2) begin
        check(!s_axi_awready && !s_axi_wready && !s_axi_arready,
              $sformatf("ready high after E%0d", edge_number));
      end
      if (edge_number == 2) begin
        check(s_axi_awready && s_axi_wready && s_axi_arready, "readies not high after E2");
      end
      if (edge_number == 3) begin
        check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "first handshake not at E3");
        check(s_axi_rvalid && s_axi_rdata == 32'h38D1_B717 && s_axi_rresp == OKAY, "first read wrong");
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    tick();
    model_write(GRAD_TOL, data, 4'hF);
    check(s_axi_bvalid && s_axi_bresp == OKAY, "first write has no response");
    check(grad_tol == data, "first write lost");
    s_axi_rready = 1'b0;
    tick();
    s_axi_bready = 1'b0;
    tick();
  endtask

  // done event of two clk cycles starting on the clk edge with offset 0 or 1
  // from an aclk edge
  task automatic done_pulse(input int offset);
    @(posedge aclk);
    repeat (offset) begin
      @(posedge clk);
    end
    #1;
    done_event = 1'b1;
    clk_tick();
    clk_tick();
    done_event = 1'b0;
  endtask

  task automatic abort_test();
    int commands_before;
    logic [1:0] response;
    commands_before = abort_commands;
    abort_clk_edges = 0;
    abort_aclk_edges = 0;
    write_check(CTRL, 32'h1, 4'h1);
    repeat (3) begin
      tick();
    end
    check(abort_commands == commands_before + 1, "abort write not seen exactly once by the core");
    check(abort_clk_edges == 2, $sformatf("abort pulse seen at %0d clk edges", abort_clk_edges));
    check(abort_aclk_edges == 1, $sformatf("abort pulse seen at %0d aclk edges", abort_aclk_edges));
    write_check(CTRL, 32'h0, 4'hF);
    write_check(CTRL, 32'hFFFF_FFFE, 4'hF);
    write_check(CTRL, 32'h1, 4'hE);
    repeat (3) begin
      tick();
    end
    check(abort_commands == commands_before + 1, "abort issued without a 1 in CTRL[0]");
    check(abort_clk_edges == 2, "abort pulse without command");
    read_check(CTRL);
  endtask

  task automatic done_test(input int offset);
    int rises_before;
    rises_before = irq_rises;
    done_pulse(offset);
    check(irq == expected_value[12][0], "irq not raised at the edge that sets DONE");
    repeat (2) begin
      tick();
    end
    expected_value[13] = 32'd1;
    read_check(IRQ_STATUS);
    check(irq == expected_value[12][0], "irq does not follow DONE and IRQ_ENABLE");
    check(irq_rises == rises_before + (expected_value[12][0] ? 1 : 0), "irq rose more than once");
    write_check(IRQ_STATUS, 32'h0, 4'hF);
    read_check(IRQ_STATUS);
    write_check(IRQ_STATUS, 32'h1, 4'hE);
    read_check(IRQ_STATUS);
    write_check(IRQ_STATUS, 32'h1, 4'h1);
    read_check(IRQ_STATUS);
    check(!irq, "irq after clear");
  endtask

  // the clear and a done event meet at one aclk edge, and the set wins
  task automatic done_against_clear(input int offset);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = IRQ_STATUS;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'h1;
    check(s_axi_awready && s_axi_wready, "slave not ready for the clash test");
    tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // the write takes effect at the next aclk edge, two clk edges away, and
    // the done event is sampled at both clk edges (offset 0) or at the
    // second and the one after it (offset 1)
    if (offset == 1) begin
      @(posedge clk);
      #1;
    end
    done_event = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    done_event = 1'b0;
    check(s_axi_bvalid, "clash write did not complete");
    expected_value[13] = 32'd1;
    s_axi_bready = 1'b1;
    tick();
    s_axi_bready = 1'b0;
    read_check(IRQ_STATUS);
    check(irq == expected_value[12][0], "irq lost to a clear at the same edge");
    write_check(IRQ_STATUS, 32'h1, 4'h1);
    read_check(IRQ_STATUS);
  endtask

  // a read and a write of one register at the same edge
  task automatic same_edge(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    old_value = expected_value[address[5:2]];
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    check(s_axi_awready && s_axi_wready && s_axi_arready, "slave not ready for the same-edge test");
    tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    tick();
    s_axi_arvalid = 1'b0;
    model_write(address, data, 4'hF);
    check(s_axi_bvalid && s_axi_rvalid, "same-edge write and read did not both complete");
    check(s_axi_rdata == old_value, $sformatf("same-edge read gave %08h, expected the old %08h",
                                              s_axi_rdata, old_value));
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    tick();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    read_check(address);
  endtask

  task automatic random_traffic(input int count);
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] read_value;
    logic [1:0] response;
    for (int operation = 0; operation < count; operation++) begin
      address = ($urandom_range(9) == 0) ? 12'($urandom) : 12'(4 * $urandom_range(15));
      if ($urandom_range(3) == 0) begin
        address[1:0] = 2'($urandom);
      end
      if ($urandom_range(1) == 0) begin
        data = $urandom;
        strobe = 4'($urandom);
        // no abort or interrupt clear in this run
        if (address[11:2] == 10'd0 || address[11:2] == 10'd13) begin
          data[0] = 1'b0;
        end
        axi_write(address, data, strobe, $urandom_range(3), $urandom_range(3), $urandom_range(3), response);
        check(response == (mapped(address) ? OKAY : SLVERR), "random write response");
      end else begin
        axi_read(address, $urandom_range(3), $urandom_range(3), read_value, response);
        check(read_value == (mapped(address) ? expected_value[address[5:2]] : 32'd0)
              && response == (mapped(address) ? OKAY : SLVERR),
              $sformatf("random read %03h gave %08h/%0d", address, read_value, response));
      end
      check_parameters();
    end
  endtask

  initial begin
    int commands_before;
    #1;
    aresetn = 1'b0;
    core_rst_n = 1'b0;
    reset_model();
    repeat (4) begin
      tick();
    end
    core_rst_n = 1'b1;
    #4;
    aresetn = 1'b1;
    repeat (3) begin
      tick();
    end

    // reset values, then the values the core drives
    check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                       s_axi_rdata, s_axi_rresp, irq, abort_pulse, size_n, size_nx, size_nu, iter_limit,
                       grad_tol, armijo_c, pivot_floor}),
          "output unknown after reset");
    check_parameters();
    check(!abort_pulse && !irq, "abort or irq after reset");
    read_all();

    // every writable register, all bits, and the read-only ones
    for (int index = 0; index < 15; index++) begin
      if (index != 0 && index != 13) begin
        write_check(12'(4 * index), 32'hFFFF_FFFF, 4'hF);
      end
    end
    read_all();
    check_parameters();
    for (int index = 0; index < 15; index++) begin
      if (index != 0 && index != 13) begin
        write_check(12'(4 * index), 32'h0000_0000, 4'hF);
      end
    end
    read_all();
    check_parameters();

    // one byte lane at a time
    for (int index = 2; index <= 6; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_check(12'(4 * index), 32'hA5C3_965A ^ (32'h1111_1111 << lane), 4'(1 << lane));
        read_check(12'(4 * index));
      end
    end
    check_parameters();

    // unmapped addresses and the ignored byte offset
    write_check(12'h03C, 32'hFFFF_FFFF, 4'hF);
    write_check(12'h040, 32'hFFFF_FFFF, 4'hF);
    write_check(12'hFFC, 32'hFFFF_FFFF, 4'hF);
    write_check(12'h800, 32'hFFFF_FFFF, 4'hF);
    read_check(12'h03C);
    read_check(12'h040);
    read_check(12'h100);
    read_check(12'hFFF);
    read_all();
    read_check(12'h005);
    read_check(12'h00B);
    write_check(12'h00E, 32'h0000_0033, 4'h1);
    read_check(ITER_LIMIT);

    // core status is read as it stands at the address handshake
    status = 32'h0700_01FF;
    iterations = 16'h0001;
    trials = 20'hF0000;
    solve_cycles = 32'hFFFF_FFFF;
    iter_cycles = 32'h0000_0000;
    expected_value[1] = status;
    expected_value[7] = {16'd0, iterations};
    expected_value[8] = {12'd0, trials};
    expected_value[10] = solve_cycles;
    expected_value[11] = iter_cycles;
    read_all();

    same_edge(GRAD_TOL, 32'h3F80_0000);
    same_edge(SIZE, 32'h0001_0101);
    check_parameters();

    // abort command crossing
    abort_test();

    // done event in both clk phases, with and without the interrupt enabled
    write_check(IRQ_ENABLE, 32'h1, 4'h1);
    read_check(IRQ_ENABLE);
    done_test(0);
    done_test(1);
    write_check(IRQ_ENABLE, 32'h0, 4'h1);
    done_test(0);
    done_test(1);
    write_check(IRQ_ENABLE, 32'h1, 4'h1);
    done_against_clear(0);
    done_against_clear(1);

    // enabling with DONE already set raises irq at the write edge
    write_check(IRQ_ENABLE, 32'h0, 4'h1);
    done_pulse(1);
    tick();
    check(!irq, "irq while disabled");
    write_check(IRQ_ENABLE, 32'h1, 4'h1);
    check(irq, "irq not raised by enabling with DONE set");
    write_check(IRQ_STATUS, 32'h1, 4'h1);
    expected_value[13] = 32'd0;
    check(!irq, "irq not cleared");

    random_traffic(300);

    // AXI reset alone, then a done event lost in reset
    commands_before = abort_commands;
    axi_reset_and_first_handshake(32'h4120_0000);
    check(abort_commands == commands_before, "abort command from an AXI reset");
    read_all();
    write_check(IRQ_ENABLE, 32'h1, 4'h1);
    #2;
    aresetn = 1'b0;
    done_pulse(1);
    repeat (4) begin
      tick();
    end
    #2;
    aresetn = 1'b1;
    reset_model();
    repeat (3) begin
      tick();
    end
    read_all();
    check(!irq, "done event in AXI reset not lost");

    // core reset alone
    commands_before = abort_commands;
    #1;
    core_rst_n = 1'b0;
    repeat (3) begin
      tick();
    end
    core_rst_n = 1'b1;
    repeat (3) begin
      tick();
    end
    check(abort_commands == commands_before, "abort command from a core reset");
    abort_test();
    read_all();

    $display("%0d abort commands, %0d irq rises", abort_commands, irq_rises);
    $display("tb_axi_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_axi_regs failed");
    end
    $finish;
  end

endmodule
