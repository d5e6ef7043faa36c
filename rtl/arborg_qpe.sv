module arborg_qpe #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic [1:0]  engine_id,
  input  logic [63:0] load_in_data,
  input  logic [11:0] load_in_tag,
  input  logic        load_in_valid,
  output logic [63:0] load_out_data,
  output logic [11:0] load_out_tag,
  output logic        load_out_valid,
  input  logic [31:0] result_in_data,
  input  logic [9:0]  result_in_tag,
  input  logic        result_in_valid,
  output logic [31:0] result_out_data,
  output logic [9:0]  result_out_tag,
  output logic        result_out_valid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int FMA_LATENCY = 5;

  logic        core_rst_n;
  logic        axi_rst_n;

  logic        load_valid;
  logic [9:0]  load_addr;
  logic [63:0] load_data;

  logic        result_valid;
  logic [7:0]  result_index;
  logic [31:0] result_data;
  logic        result_taken;

  logic [4:0]  size_n;
  logic [3:0]  size_nx;
  logic [2:0]  size_nu;
  logic [15:0] iter_limit;
  logic [31:0] grad_tol;
  logic [31:0] armijo_c;
  logic [31:0] pivot_floor;
  logic        abort_pulse;

  logic [31:0] status;
  logic [15:0] iterations;
  logic [19:0] trials;
  logic [15:0] pivot_flags;
  logic [31:0] solve_cycles;
  logic [31:0] iter_cycles;
  logic        done_event;

  logic        write_enable;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [11:2] read_address;
  logic [31:0] read_data;
  logic        read_error;

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // resets
  qpe_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  qpe_sync u_axi_reset (
    .clk(aclk),
    .rst_n_in(aresetn),
    .test_mode(test_mode),
    .rst_n_out(axi_rst_n)
  );

  // chains
  qpe_load_chain u_load_chain (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .engine_id(engine_id),
    .load_in_data(load_in_data),
    .load_in_tag(load_in_tag),
    .load_in_valid(load_in_valid),
    .load_out_data(load_out_data),
    .load_out_tag(load_out_tag),
    .load_out_valid(load_out_valid),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data)
  );

  qpe_result_chain u_result_chain (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .engine_id(engine_id),
    .result_in_data(result_in_data),
    .result_in_tag(result_in_tag),
    .result_in_valid(result_in_valid),
    .result_out_data(result_out_data),
    .result_out_tag(result_out_tag),
    .result_out_valid(result_out_valid),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_data(result_data),
    .result_taken(result_taken)
  );

  // engine
  qpe_core #(
    .LANES(LANES),
    .FMA_LATENCY(FMA_LATENCY)
  ) u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_data(result_data),
    .result_taken(result_taken),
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
    .done_event(done_event)
  );

  // register access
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

endmodule
