`timescale 1ns / 1ps

module arborg_pair_tb;

  import arborg_tb_pkg::*;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic [63:0] load_in_data;
  logic [11:0] load_in_tag;
  logic load_in_valid;
  logic [63:0] load_out_data;
  logic [11:0] load_out_tag;
  logic load_out_valid;
  logic [31:0] result_in_data;
  logic [9:0] result_in_tag;
  logic result_in_valid;
  logic [31:0] result_out_data;
  logic [9:0] result_out_tag;
  logic result_out_valid;
  logic [11:0] axi_awaddr [2];
  logic axi_awvalid [2];
  logic axi_awready [2];
  logic [31:0] axi_wdata [2];
  logic [3:0] axi_wstrb [2];
  logic axi_wvalid [2];
  logic axi_wready [2];
  logic [1:0] axi_bresp [2];
  logic axi_bvalid [2];
  logic axi_bready [2];
  logic [11:0] axi_araddr [2];
  logic axi_arvalid [2];
  logic axi_arready [2];
  logic [31:0] axi_rdata [2];
  logic [1:0] axi_rresp [2];
  logic axi_rvalid [2];
  logic axi_rready [2];
  logic irq_line [2];
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  arborg_pair dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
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
    .s_axi0_awaddr(axi_awaddr[0]),
    .s_axi0_awvalid(axi_awvalid[0]),
    .s_axi0_awready(axi_awready[0]),
    .s_axi0_wdata(axi_wdata[0]),
    .s_axi0_wstrb(axi_wstrb[0]),
    .s_axi0_wvalid(axi_wvalid[0]),
    .s_axi0_wready(axi_wready[0]),
    .s_axi0_bresp(axi_bresp[0]),
    .s_axi0_bvalid(axi_bvalid[0]),
    .s_axi0_bready(axi_bready[0]),
    .s_axi0_araddr(axi_araddr[0]),
    .s_axi0_arvalid(axi_arvalid[0]),
    .s_axi0_arready(axi_arready[0]),
    .s_axi0_rdata(axi_rdata[0]),
    .s_axi0_rresp(axi_rresp[0]),
    .s_axi0_rvalid(axi_rvalid[0]),
    .s_axi0_rready(axi_rready[0]),
    .irq0(irq_line[0]),
    .s_axi1_awaddr(axi_awaddr[1]),
    .s_axi1_awvalid(axi_awvalid[1]),
    .s_axi1_awready(axi_awready[1]),
    .s_axi1_wdata(axi_wdata[1]),
    .s_axi1_wstrb(axi_wstrb[1]),
    .s_axi1_wvalid(axi_wvalid[1]),
    .s_axi1_wready(axi_wready[1]),
    .s_axi1_bresp(axi_bresp[1]),
    .s_axi1_bvalid(axi_bvalid[1]),
    .s_axi1_bready(axi_bready[1]),
    .s_axi1_araddr(axi_araddr[1]),
    .s_axi1_arvalid(axi_arvalid[1]),
    .s_axi1_arready(axi_arready[1]),
    .s_axi1_rdata(axi_rdata[1]),
    .s_axi1_rresp(axi_rresp[1]),
    .s_axi1_rvalid(axi_rvalid[1]),
    .s_axi1_rready(axi_rready[1]),
    .irq1(irq_line[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks from one time base, aclk updated first
  real period_ns;
  realtime half_period;
  longint edge_count;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    half_period = period_ns / 2.0;
    edge_count = 0;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(half_period);
      aclk = 1'b1;
      clk = 1'b1;
      edge_count++;
      #(half_period);
      clk = 1'b0;
      #(half_period);
      aclk = 1'b0;
      clk = 1'b1;
      edge_count++;
      #(half_period);
      clk = 1'b0;
    end
  end

  int errors = 0;
  int checks = 0;
  int printed_failures = 0;
  int solves_checked = 0;
  int scenarios_done = 0;
  int scenarios_planned = -1;
  longint watchdog_slots = 0;
  int solve_timeout = 400000;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (printed_failures < 40) begin
      $display("BENCH FAIL %s (slot %0d, %0.3f ns)", message, edge_count + 1, $realtime);
    end else if (printed_failures == 40) begin
      $display("BENCH FAIL further failures are counted but not printed");
    end
    printed_failures++;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic void scenario_done(string name);
    scenarios_done++;
    $display("scenario %0d done: %s", scenarios_done, name);
  endfunction

  // per-slot state
  longint slot = 0;
  bit aclk_edge_next = 1'b0;
  event slot_done;

  typedef struct packed {
    logic valid;
    logic [11:0] tag;
    logic [63:0] data;
  } load_word_t;

  typedef struct packed {
    logic valid;
    logic [9:0] tag;
    logic [31:0] data;
  } result_word_t;

  localparam int PAIR_LATENCY = 4;

  load_word_t load_queue [$];
  result_word_t result_queue [$];
  int load_fill_percent = 0;
  int load_queue_percent = 100;
  int result_fill_percent = 0;
  bit idle_junk = 1'b1;

  load_word_t load_history [8];
  result_word_t result_history [8];
  bit accept_history [8];
  bit aclk_edge_history [8];
  bit axi_reset_history [8];
  int core_high_edges = 0;
  bit checking_on = 1'b0;
  longint chain_compares = 0;
  longint passing_words = 0;

  longint last_start_slot [2];
  logic [7:0] own_index [2][$];
  logic [31:0] own_data [2][$];
  longint own_slot [2][$];
  int own_words_total [2];

  int irq_rises [2];
  int irq_expected [2];
  longint last_irq_rise_slot [2];
  logic irq_previous [2];
  logic [41:0] axi_outputs_previous [2];

  // words for engines 2 and 3 only, since the pair holds engines 0 and 1
  function automatic logic [1:0] foreign_engine();
    return 2'($urandom_range(3, 2));
  endfunction

  function automatic load_word_t foreign_load_word();
    load_word_t word;
    word.valid = 1'b1;
    word.tag[11:10] = foreign_engine();
    word.tag[9:0] = ($urandom_range(15) == 0) ? START_ADDRESS : 10'($urandom);
    word.data = {$urandom, $urandom};
    return word;
  endfunction

  function automatic result_word_t foreign_result_word();
    result_word_t word;
    word.valid = 1'b1;
    word.tag[9:8] = foreign_engine();
    word.tag[7:0] = ($urandom_range(3) == 0) ? 8'($urandom_range(8'hF6, 8'hF0)) : 8'($urandom);
    word.data = $urandom;
    return word;
  endfunction

  function automatic load_word_t empty_load_word();
    load_word_t word;
    word.valid = 1'b0;
    word.tag = idle_junk ? 12'($urandom) : 12'h0;
    word.data = idle_junk ? {$urandom, $urandom} : 64'h0;
    return word;
  endfunction

  function automatic result_word_t empty_result_word();
    result_word_t word;
    word.valid = 1'b0;
    word.tag = idle_junk ? 10'($urandom) : 10'h0;
    word.data = idle_junk ? $urandom : 32'h0;
    return word;
  endfunction

  function automatic logic [41:0] axi_outputs(int port);
    return {axi_awready[port], axi_wready[port], axi_bvalid[port], axi_bresp[port], axi_arready[port],
            axi_rvalid[port], axi_rdata[port], axi_rresp[port], irq_line[port]};
  endfunction

  // monitor then drivers, in the middle of each clk cycle
  always @(negedge clk) begin
    load_word_t expected_load;
    result_word_t passing;
    load_word_t next_load;
    result_word_t next_result;
    logic [41:0] outputs;
    int here;
    int back;
    int back1;
    int engine;

    slot = edge_count + 1;
    aclk_edge_next = !aclk;
    here = int'(slot % 8);
    back = int'((slot + 8 - PAIR_LATENCY) % 8);
    back1 = int'((slot + 7) % 8);
    if (rst_n === 1'b1) begin
      if (core_high_edges < 1000) core_high_edges++;
    end else begin
      core_high_edges = 0;
    end
    accept_history[here] = core_high_edges >= 3;
    aclk_edge_history[here] = aclk_edge_next;
    axi_reset_history[here] = aresetn !== 1'b1;

    if (checking_on) begin
      expected_load = '0;
      if (rst_n === 1'b1 && accept_history[back] && load_history[back].valid) expected_load = load_history[back];
      chain_compares++;
      if (load_out_valid !== expected_load.valid || load_out_tag !== expected_load.tag || load_out_data !== expected_load.data) begin
        fail($sformatf("load_out %b %h %h, expected %b %h %h", load_out_valid, load_out_tag, load_out_data,
                       expected_load.valid, expected_load.tag, expected_load.data));
      end

      passing = '0;
      if (rst_n === 1'b1 && accept_history[back] && result_history[back].valid) passing = result_history[back];
      if (rst_n !== 1'b1) begin
        if (result_out_valid !== 1'b0 || result_out_tag !== '0 || result_out_data !== '0) begin
          fail($sformatf("result_out %b %h %h while the cores are in reset", result_out_valid, result_out_tag,
                         result_out_data));
        end
      end else if (passing.valid) begin
        passing_words++;
        if (result_out_valid !== 1'b1 || result_out_tag !== passing.tag || result_out_data !== passing.data) begin
          fail($sformatf("result_out %b %h %h, expected passing word %h %h", result_out_valid, result_out_tag,
                         result_out_data, passing.tag, passing.data));
        end
      end else if (result_out_valid === 1'b1) begin
        engine = int'(result_out_tag[9:8]);
        if (engine > 1) begin
          fail($sformatf("result word %h %h in a free cycle carries engine %0d", result_out_tag, result_out_data,
                         engine));
        end else begin
          own_index[engine].push_back(result_out_tag[7:0]);
          own_data[engine].push_back(result_out_data);
          own_slot[engine].push_back(slot);
          own_words_total[engine]++;
        end
      end else if (result_out_valid !== 1'b0 || result_out_tag !== '0 || result_out_data !== '0) begin
        fail($sformatf("empty result_out cycle carries %b %h %h", result_out_valid, result_out_tag, result_out_data));
      end

      if ($isunknown({load_out_valid, result_out_valid, axi_awready[0], axi_wready[0], axi_bvalid[0], axi_arready[0],
                      axi_rvalid[0], irq_line[0], axi_awready[1], axi_wready[1], axi_bvalid[1], axi_arready[1],
                      axi_rvalid[1], irq_line[1]})) begin
        fail("a control output is unknown after reset");
      end

      for (int port = 0; port < 2; port++) begin
        outputs = axi_outputs(port);
        if (outputs !== axi_outputs_previous[port] && !aclk_edge_history[back1] && !axi_reset_history[here]
            && !axi_reset_history[back1]) begin
          fail($sformatf("port %0d: AXI4-Lite outputs or irq changed on a clk edge that is not an aclk edge", port));
        end
        axi_outputs_previous[port] = outputs;
        if (irq_line[port] === 1'b1 && irq_previous[port] !== 1'b1) begin
          irq_rises[port]++;
          last_irq_rise_slot[port] = slot;
        end
        irq_previous[port] = irq_line[port];
      end
    end

    if (load_queue.size() > 0 && (load_fill_percent == 0 || $urandom_range(99) < load_queue_percent)) begin
      next_load = load_queue.pop_front();
    end else if (load_fill_percent > 0 && $urandom_range(99) < load_fill_percent) begin
      next_load = foreign_load_word();
    end else begin
      next_load = empty_load_word();
    end
    if (next_load.valid && next_load.tag[9:0] == START_ADDRESS && next_load.tag[11:10] < 2) begin
      last_start_slot[next_load.tag[11:10]] = slot;
    end
    load_history[here] = next_load;
    load_in_valid <= next_load.valid;
    load_in_tag <= next_load.tag;
    load_in_data <= next_load.data;

    if (result_queue.size() > 0) begin
      next_result = result_queue.pop_front();
    end else if (result_fill_percent > 0 && $urandom_range(99) < result_fill_percent) begin
      next_result = foreign_result_word();
    end else begin
      next_result = empty_result_word();
    end
    result_history[here] = next_result;
    result_in_valid <= next_result.valid;
    result_in_tag <= next_result.tag;
    result_in_data <= next_result.data;

    if (watchdog_slots > 0 && slot > watchdog_slots) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_slots));
      finish_run();
    end

    -> slot_done;
  end

  task automatic next_slot();
    @(slot_done);
  endtask

  task automatic wait_slots(int count);
    repeat (count) @(slot_done);
  endtask

  task automatic wait_until_slot(longint target);
    while (slot < target) @(slot_done);
  endtask

  task automatic next_aclk_slot();
    do @(slot_done); while (!aclk_edge_next);
  endtask

  // resets change a quarter period after a rising clk edge
  task automatic set_core_reset(bit level);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = level;
  endtask

  task automatic hold_core_reset(int edges);
    longint first_edge;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    first_edge = edge_count;
    while (edge_count < first_edge + edges) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic set_axi_reset(bit level, bit after_aclk_edge);
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (aclk != after_aclk_edge);
    aresetn = level;
  endtask

  // AXI4-Lite masters, one process per port
  bit axi_busy [2];
  bit axi_serving [2];
  longint last_write_edge [2];
  longint last_read_edge [2];
  axi_job axi_jobs [2][$];

  // once address and data are held the write takes effect at the next aclk edge, and BVALID follows it
  task automatic axi_write_here(input int port, input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] strobe, output logic [1:0] response);
    int waited;
    axi_awaddr[port] <= address;
    axi_awvalid[port] <= 1'b1;
    axi_wdata[port] <= value;
    axi_wstrb[port] <= strobe;
    axi_wvalid[port] <= 1'b1;
    axi_bready[port] <= 1'b1;
    response = 2'bxx;
    check(axi_awready[port] === 1'b1 && axi_wready[port] === 1'b1,
          $sformatf("port %0d: write to %h not accepted at the first edge", port, address));
    waited = 0;
    while ((axi_awready[port] !== 1'b1 || axi_wready[port] !== 1'b1) && waited < 64) begin
      next_aclk_slot();
      waited++;
    end
    last_write_edge[port] = slot + 2;
    next_aclk_slot();
    axi_awvalid[port] <= 1'b0;
    axi_wvalid[port] <= 1'b0;
    check(axi_bvalid[port] === 1'b0, $sformatf("port %0d: BVALID before the write to %h took effect", port, address));
    next_aclk_slot();
    check(axi_bvalid[port] === 1'b1, $sformatf("port %0d: BVALID not in the cycle after the write to %h took effect",
                                               port, address));
    waited = 0;
    while (axi_bvalid[port] !== 1'b1 && waited < 64) begin
      next_aclk_slot();
      waited++;
    end
    response = axi_bresp[port];
    next_aclk_slot();
  endtask

  task automatic axi_read_here(input int port, input logic [11:0] address, output logic [31:0] value,
                               output logic [1:0] response);
    int waited;
    axi_araddr[port] <= address;
    axi_arvalid[port] <= 1'b1;
    axi_rready[port] <= 1'b1;
    value = 'x;
    response = 2'bxx;
    check(axi_arready[port] === 1'b1, $sformatf("port %0d: read of %h not accepted at the first edge", port, address));
    waited = 0;
    while (axi_arready[port] !== 1'b1 && waited < 64) begin
      next_aclk_slot();
      waited++;
    end
    last_read_edge[port] = slot;
    next_aclk_slot();
    axi_arvalid[port] <= 1'b0;
    check(axi_rvalid[port] === 1'b1, $sformatf("port %0d: RVALID not in the cycle after the read of %h", port, address));
    value = axi_rdata[port];
    response = axi_rresp[port];
    next_aclk_slot();
  endtask

  // address and data handshakes in different aclk cycles, the other bus changed once its valid falls
  task automatic axi_write_split(input int port, input logic [11:0] address, input logic [31:0] value,
                                 input bit address_first, input int gap, output logic [1:0] response);
    int waited;
    axi_acquire(port);
    next_aclk_slot();
    axi_bready[port] <= 1'b1;
    if (address_first) begin
      axi_awaddr[port] <= address;
      axi_awvalid[port] <= 1'b1;
    end else begin
      axi_wdata[port] <= value;
      axi_wstrb[port] <= 4'hF;
      axi_wvalid[port] <= 1'b1;
    end
    check(axi_awready[port] === 1'b1 && axi_wready[port] === 1'b1,
          $sformatf("port %0d: split write to %h, slave not ready", port, address));
    next_aclk_slot();
    axi_awvalid[port] <= 1'b0;
    axi_wvalid[port] <= 1'b0;
    axi_awaddr[port] <= ~address;
    axi_wdata[port] <= ~value;
    for (int i = 0; i < gap; i++) begin
      check(axi_bvalid[port] === 1'b0, $sformatf("port %0d: split write to %h answered before both halves", port,
                                                 address));
      check(address_first ? (axi_awready[port] === 1'b0 && axi_wready[port] === 1'b1)
                          : (axi_awready[port] === 1'b1 && axi_wready[port] === 1'b0),
            $sformatf("port %0d: split write to %h, AWREADY %b and WREADY %b with one half held", port, address,
                      axi_awready[port], axi_wready[port]));
      next_aclk_slot();
    end
    if (address_first) begin
      axi_wdata[port] <= value;
      axi_wstrb[port] <= 4'hF;
      axi_wvalid[port] <= 1'b1;
    end else begin
      axi_awaddr[port] <= address;
      axi_awvalid[port] <= 1'b1;
    end
    next_aclk_slot();
    axi_awvalid[port] <= 1'b0;
    axi_wvalid[port] <= 1'b0;
    axi_awaddr[port] <= ~address;
    axi_wdata[port] <= ~value;
    check(axi_bvalid[port] === 1'b0, $sformatf("port %0d: split write to %h, BVALID before the write took effect",
                                               port, address));
    next_aclk_slot();
    waited = 0;
    while (axi_bvalid[port] !== 1'b1 && waited < 8) begin
      next_aclk_slot();
      waited++;
    end
    check(waited == 0, $sformatf("port %0d: split write to %h, BVALID %0d cycles late", port, address, waited));
    response = axi_bresp[port];
    next_aclk_slot();
    axi_busy[port] = 1'b0;
  endtask

  task automatic serve_axi(int port);
    axi_job job;
    logic [31:0] value;
    logic [1:0] response;
    forever begin
      @(slot_done);
      if (axi_jobs[port].size() > 0 && !axi_busy[port] && aclk_edge_next && slot >= axi_jobs[port][0].not_before) begin
        job = axi_jobs[port].pop_front();
        axi_serving[port] = 1'b1;
        value = '0;
        if (job.write) begin
          axi_write_here(port, job.address, job.data, job.strobe, response);
          job.handshake_edge = last_write_edge[port];
        end else begin
          axi_read_here(port, job.address, value, response);
          job.handshake_edge = last_read_edge[port];
        end
        job.read_value = value;
        job.response = response;
        if (job.expect_okay) begin
          check(response === RESP_OKAY, $sformatf("port %0d: %s %s of %h answered %b", port, job.label,
                                                  job.write ? "write" : "read", job.address, response));
        end
        if (job.compare) begin
          check((value & job.mask) === (job.expected & job.mask),
                $sformatf("port %0d %s: register %h reads %h, expected %h under mask %h", port, job.label,
                          job.address, value, job.expected, job.mask));
        end
        job.done = 1'b1;
        axi_serving[port] = 1'b0;
      end
    end
  endtask

  initial serve_axi(0);
  initial serve_axi(1);

  task automatic run_axi(int port, axi_job job);
    axi_jobs[port].push_back(job);
    while (!job.done) @(slot_done);
  endtask

  // for transfers driven by hand, with the port's master process idle
  task automatic axi_acquire(int port);
    while (axi_busy[port] || axi_serving[port] || axi_jobs[port].size() > 0) @(slot_done);
    axi_busy[port] = 1'b1;
  endtask

  task automatic axi_write(input int port, input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobe, output logic [1:0] response);
    axi_job job;
    job = new(1'b1, address, value);
    job.strobe = strobe;
    job.expect_okay = 1'b0;
    run_axi(port, job);
    response = job.response;
  endtask

  task automatic axi_read(input int port, input logic [11:0] address, output logic [31:0] value,
                          output logic [1:0] response);
    axi_job job;
    job = new(1'b0, address, 32'h0);
    job.expect_okay = 1'b0;
    run_axi(port, job);
    value = job.read_value;
    response = job.response;
  endtask

  task automatic write_reg(int port, logic [11:0] address, logic [31:0] value);
    axi_job job;
    job = new(1'b1, address, value);
    job.label = "write";
    run_axi(port, job);
  endtask

  task automatic read_reg(input int port, input logic [11:0] address, output logic [31:0] value);
    axi_job job;
    job = new(1'b0, address, 32'h0);
    job.label = "read";
    run_axi(port, job);
    value = job.read_value;
  endtask

  task automatic expect_reg(int port, logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    axi_job job;
    job = new(1'b0, address, 32'h0);
    job.compare = 1'b1;
    job.expected = expected;
    job.mask = mask;
    job.label = label;
    run_axi(port, job);
  endtask

  task automatic write_problem_regs(int port, qpe_problem problem);
    write_reg(port, REG_SIZE, problem.regs[0]);
    write_reg(port, REG_ITER_LIMIT, problem.regs[1]);
    write_reg(port, REG_GRAD_TOL, problem.regs[2]);
    write_reg(port, REG_ARMIJO_C, problem.regs[3]);
    write_reg(port, REG_PIVOT_FLOOR, problem.regs[4]);
  endtask

  task automatic write_both_problem_regs(qpe_problem first, qpe_problem second);
    fork
      write_problem_regs(0, first);
      write_problem_regs(1, second);
    join
  endtask

  task automatic write_both(logic [11:0] address, logic [31:0] value);
    fork
      write_reg(0, address, value);
      write_reg(1, address, value);
    join
  endtask

  task automatic abort_at(int port, longint target);
    axi_job job;
    job = new(1'b1, REG_CTRL, 32'h1);
    job.not_before = target;
    job.label = "abort";
    run_axi(port, job);
  endtask

  // load and result chains
  task automatic push_load(logic [1:0] engine, logic [9:0] address, logic [63:0] data);
    load_word_t word;
    word.valid = 1'b1;
    word.tag = {engine, address};
    word.data = data;
    load_queue.push_back(word);
  endtask

  task automatic push_result(logic [1:0] engine, logic [7:0] index, logic [31:0] data);
    result_word_t word;
    word.valid = 1'b1;
    word.tag = {engine, index};
    word.data = data;
    result_queue.push_back(word);
  endtask

  task automatic push_problem_data(int engine, qpe_problem problem);
    foreach (problem.address[i]) push_load(2'(engine), problem.address[i], problem.data[i]);
  endtask

  // data words, then the start word in the very next queue position
  task automatic push_problem(int engine, qpe_problem problem);
    push_problem_data(engine, problem);
    push_load(2'(engine), START_ADDRESS, problem.start_data);
  endtask

  task automatic wait_load_drained();
    while (load_queue.size() > 0) @(slot_done);
  endtask

  task automatic send_start(int engine, bit warm);
    push_load(2'(engine), START_ADDRESS, 64'(warm));
    wait_load_drained();
  endtask

  // start words of both engines in consecutive cycles
  task automatic send_starts(int first_engine, bit warm);
    push_load(2'(first_engine), START_ADDRESS, 64'(warm));
    push_load(2'(1 - first_engine), START_ADDRESS, 64'(warm));
    wait_load_drained();
  endtask

  // words that pass an engine on the result chain, which delay its own words
  function automatic longint passing_for(int engine);
    return (engine == 0) ? passing_words + longint'(own_words_total[1]) : passing_words;
  endfunction

  task automatic expect_no_own_words(int engine, string label);
    check(own_index[engine].size() == 0, $sformatf("%s: %0d result words of engine %0d left over", label,
                                                   own_index[engine].size(), engine));
    own_index[engine].delete();
    own_data[engine].delete();
    own_slot[engine].delete();
  endtask

  // result words of one engine up to its last status word
  task automatic collect_solve(input int engine, input string label, output qpe_words seen);
    longint deadline;
    seen = new();
    seen.start_slot = last_start_slot[engine];
    seen.passing_at_start = passing_for(engine);
    deadline = slot + solve_timeout;
    forever begin
      while (own_index[engine].size() == 0 && slot < deadline) @(slot_done);
      if (own_index[engine].size() == 0) begin
        fail($sformatf("%s: %0d result words, then none for %0d cycles", label, seen.size(), solve_timeout));
        return;
      end
      seen.add(own_index[engine].pop_front(), own_data[engine].pop_front(), '1);
      seen.slot.push_back(own_slot[engine].pop_front());
      seen.passing_at_end = passing_for(engine);
      if (seen.index[seen.size() - 1] == INDEX_SOLVE_CYCLES) return;
      if (seen.size() > 250) begin
        fail($sformatf("%s: more than 250 result words", label));
        return;
      end
    end
  endtask

  task automatic collect_both(input string label, output qpe_words seen [2]);
    qpe_words first;
    qpe_words second;
    fork
      collect_solve(0, $sformatf("%s engine 0", label), first);
      collect_solve(1, $sformatf("%s engine 1", label), second);
    join
    seen[0] = first;
    seen[1] = second;
  endtask

  function automatic longint first_word_delay(qpe_words seen);
    if (seen.size() == 0) return 0;
    return seen.slot[0] - seen.start_slot;
  endfunction

  function automatic longint last_word_delay(qpe_words seen);
    if (seen.size() == 0) return 0;
    return seen.slot[seen.size() - 1] - seen.start_slot;
  endfunction

  function automatic void compare_words(string label, qpe_words expected, qpe_words seen);
    int shown = 0;
    int limit;
    check(seen.size() == expected.size(), $sformatf("%s: %0d result words, expected %0d", label, seen.size(),
                                                    expected.size()));
    limit = (seen.size() < expected.size()) ? seen.size() : expected.size();
    for (int i = 0; i < limit; i++) begin
      checks++;
      if (seen.index[i] !== expected.index[i] || (seen.data[i] & expected.mask[i]) !== (expected.data[i] & expected.mask[i])) begin
        if (shown < 6) begin
          fail($sformatf("%s: word %0d is %h %h, expected %h %h under mask %h", label, i, seen.index[i], seen.data[i],
                         expected.index[i], expected.data[i], expected.mask[i]));
        end else begin
          errors++;
        end
        shown++;
      end
    end
  endfunction

  // status registers of the engine behind the port against the status words it just sent
  task automatic check_status_registers(int engine, string label, qpe_words seen);
    logic [31:0] value;
    logic [31:0] status_mask;
    longint measured;
    status_mask = ~(STATUS_BUSY | STATUS_WORDS);
    read_reg(engine, REG_STATUS, value);
    check((value & status_mask) === (seen.value(INDEX_STATUS) & status_mask),
          $sformatf("%s: STATUS reads %h, status word %h", label, value, seen.value(INDEX_STATUS)));
    check((value & STATUS_BUSY) == 0, $sformatf("%s: STATUS.BUSY still set after the last result word", label));
    expect_reg(engine, REG_ITERATIONS, seen.value(INDEX_ITERATIONS), '1, label);
    expect_reg(engine, REG_TRIALS, seen.value(INDEX_TRIALS), '1, label);
    expect_reg(engine, REG_PIVOT_FLAGS, seen.value(INDEX_PIVOT_FLAGS), '1, label);
    read_reg(engine, REG_SOLVE_CYCLES, value);
    check(value === seen.value(INDEX_SOLVE_CYCLES), $sformatf("%s: SOLVE_CYCLES reads %0d, the last word sent %0d",
                                                              label, value, seen.value(INDEX_SOLVE_CYCLES)));
    // engine 1 sits two chain stages further from both pair edges
    measured = last_word_delay(seen) - 2 * engine;
    check(longint'(value) <= measured && longint'(value) + 8 + (seen.passing_at_end - seen.passing_at_start) >= measured,
          $sformatf("%s: SOLVE_CYCLES %0d, but %0d cycles passed between the engine's start word and last result word",
                    label, value, measured));
  endtask

  // DONE raises irq within four cycles of the engine placing its last word
  task automatic take_interrupt(int engine, string label, qpe_words seen);
    longint done_slot;
    logic [31:0] value;
    int waited;
    done_slot = ((seen.size() > 0) ? seen.slot[seen.size() - 1] : slot) - 2 * engine;
    waited = 0;
    while (irq_line[engine] !== 1'b1 && waited < 64) begin
      next_slot();
      waited++;
    end
    irq_expected[engine]++;
    check(irq_line[engine] === 1'b1, $sformatf("%s: irq%0d did not rise after the last result word", label, engine));
    check(irq_rises[engine] == irq_expected[engine], $sformatf("%s: %0d rises of irq%0d, expected %0d", label,
                                                               irq_rises[engine], engine, irq_expected[engine]));
    check(last_irq_rise_slot[engine] >= done_slot && last_irq_rise_slot[engine] <= done_slot + 4,
          $sformatf("%s: irq%0d rose in slot %0d, last result word placed in slot %0d", label, engine,
                    last_irq_rise_slot[engine], done_slot));
    read_reg(engine, REG_IRQ_STATUS, value);
    check(value === 32'h1, $sformatf("%s: IRQ_STATUS reads %h with irq%0d high", label, value, engine));
    write_reg(engine, REG_IRQ_STATUS, 32'h1);
    read_reg(engine, REG_IRQ_STATUS, value);
    check(value === 32'h0, $sformatf("%s: IRQ_STATUS reads %h after the clear", label, value));
    check(irq_line[engine] === 1'b0, $sformatf("%s: irq%0d still high after the clear", label, engine));
  endtask

  task automatic check_solve(int engine, string label, qpe_words expected, qpe_words seen, bit registers,
                             bit interrupt);
    if (expected != null) compare_words(label, expected, seen);
    if (registers) check_status_registers(engine, label, seen);
    if (interrupt) take_interrupt(engine, label, seen);
  endtask

  task automatic finish_solve(int engine, string label, qpe_words expected, qpe_words seen);
    check_solve(engine, label, expected, seen, 1'b1, 1'b1);
    solves_checked++;
  endtask

  task automatic finish_both(string label, qpe_words expected [2], qpe_words seen [2]);
    fork
      finish_solve(0, $sformatf("%s engine 0", label), expected[0], seen[0]);
      finish_solve(1, $sformatf("%s engine 1", label), expected[1], seen[1]);
    join
  endtask

  // both engines solving at once from one load stream
  task automatic dual_solve(input string label, input int first_engine, input qpe_problem first,
                            input qpe_problem second, output qpe_words seen [2]);
    qpe_problem problems [2];
    qpe_words expected [2];
    int other_engine;
    other_engine = 1 - first_engine;
    problems[first_engine] = first;
    problems[other_engine] = second;
    expect_no_own_words(0, label);
    expect_no_own_words(1, label);
    write_both_problem_regs(problems[0], problems[1]);
    push_problem(first_engine, first);
    push_problem(other_engine, second);
    wait_load_drained();
    check(last_start_slot[other_engine] > last_start_slot[first_engine], $sformatf("%s: start words out of order", label));
    collect_both(label, seen);
    expected[0] = problems[0].expected;
    expected[1] = problems[1].expected;
    finish_both(label, expected, seen);
  endtask

  task automatic solve_one(input int engine, input qpe_problem problem, input string label, output qpe_words seen);
    expect_no_own_words(engine, label);
    write_problem_regs(engine, problem);
    push_problem(engine, problem);
    wait_load_drained();
    collect_solve(engine, label, seen);
    finish_solve(engine, label, problem.expected, seen);
  endtask

  // STATUS of both engines early in their solves
  task automatic check_busy(int engine, string label);
    logic [31:0] value;
    read_reg(engine, REG_STATUS, value);
    check((value & STATUS_BUSY) != 0, $sformatf("%s: STATUS %h lacks BUSY during the solve", label, value));
    check((value & STATUS_OUTCOME) == OUTCOME_NONE, $sformatf("%s: STATUS %h has an outcome during the solve", label,
                                                              value));
    check((value & STATUS_WORDS) == 0, $sformatf("%s: STATUS %h has WORDS set during the solve", label, value));
  endtask

  task automatic check_both_busy(string label);
    wait_slots(8 + PAIR_LATENCY);
    fork
      check_busy(0, $sformatf("%s engine 0", label));
      check_busy(1, $sformatf("%s engine 1", label));
    join
  endtask

  // both engines are the same macro with a fixed schedule, so one problem takes the same iteration on each
  task automatic expect_equal_iteration_cycles(string label);
    logic [31:0] values [2];
    fork
      read_reg(0, REG_ITER_CYCLES, values[0]);
      read_reg(1, REG_ITER_CYCLES, values[1]);
    join
    check(values[0] === values[1], $sformatf("%s: ITER_CYCLES reads %0d on engine 0 and %0d on engine 1", label,
                                             values[0], values[1]));
  endtask

  task automatic check_core_registers_zero(int engine, string label);
    expect_reg(engine, REG_STATUS, 32'h0, ~STATUS_WORDS, label);
    expect_reg(engine, REG_ITERATIONS, 32'h0, '1, label);
    expect_reg(engine, REG_TRIALS, 32'h0, '1, label);
    expect_reg(engine, REG_PIVOT_FLAGS, 32'h0, '1, label);
    expect_reg(engine, REG_SOLVE_CYCLES, 32'h0, '1, label);
    expect_reg(engine, REG_ITER_CYCLES, 32'h0, '1, label);
  endtask

  task automatic expect_register_reset_values(int port, string label);
    expect_reg(port, REG_CTRL, 32'h0, '1, label);
    expect_reg(port, REG_SIZE, RESET_SIZE, '1, label);
    expect_reg(port, REG_ITER_LIMIT, RESET_ITER_LIMIT, '1, label);
    expect_reg(port, REG_GRAD_TOL, RESET_GRAD_TOL, '1, label);
    expect_reg(port, REG_ARMIJO_C, RESET_ARMIJO_C, '1, label);
    expect_reg(port, REG_PIVOT_FLOOR, RESET_PIVOT_FLOOR, '1, label);
    expect_reg(port, REG_IRQ_ENABLE, 32'h0, '1, label);
    expect_reg(port, REG_IRQ_STATUS, 32'h0, '1, label);
  endtask

  task automatic expect_problem_regs(int port, qpe_problem problem, string label);
    expect_reg(port, REG_SIZE, problem.regs[0], '1, label);
    expect_reg(port, REG_ITER_LIMIT, problem.regs[1], '1, label);
    expect_reg(port, REG_GRAD_TOL, problem.regs[2], '1, label);
    expect_reg(port, REG_ARMIJO_C, problem.regs[3], '1, label);
    expect_reg(port, REG_PIVOT_FLOOR, problem.regs[4], '1, label);
  endtask

  // no result word and no interrupt from either engine for a while
  task automatic expect_quiet(string label, int cycles);
    int rises [2];
    rises = irq_rises;
    wait_slots(cycles);
    for (int engine = 0; engine < 2; engine++) begin
      check(own_index[engine].size() == 0, $sformatf("%s: %0d unexpected result words of engine %0d", label,
                                                     own_index[engine].size(), engine));
      check(irq_rises[engine] == rises[engine] && irq_line[engine] !== 1'b1,
            $sformatf("%s: unexpected irq%0d", label, engine));
      expect_no_own_words(engine, label);
    end
  endtask

  task automatic read_case_checked(string name, ref qpe_problem problems [$]);
    string error;
    read_case(name, problems, error);
    check(error == "" && problems.size() > 0, $sformatf("case %s: %s", name, error));
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_slots(10);
    checking_on = 1'b1;
    wait_slots(2);
    set_core_reset(1'b1);
    set_axi_reset(1'b1, 1'b1);
    wait_slots(12);
  endtask

  task automatic finish_run();
    for (int engine = 0; engine < 2; engine++) begin
      if (own_index[engine].size() != 0) fail($sformatf("%0d result words of engine %0d never claimed", own_index[engine].size(), engine));
    end
    $display("test %s: %0d checks, %0d solves checked, %0d of %0d scenarios, %0d chain cycles compared, %0d errors",
             test_name, checks, solves_checked, scenarios_done, scenarios_planned, chain_compares, errors);
    if (errors == 0 && scenarios_done == scenarios_planned && checks > 0 && chain_compares > 0) begin
      $display("BENCH PASS");
    end else if (errors == 0) begin
      $display("BENCH FAIL %0d of %0d scenarios completed", scenarios_done, scenarios_planned);
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic read_pair_cases(ref qpe_problem small_problems [$], ref qpe_problem coupling_problems [$]);
    read_case_checked("small", small_problems);
    read_case_checked("clipped_coupling", coupling_problems);
    check(small_problems.size() >= 2, "case small has fewer than two problems");
  endtask

  task automatic enable_interrupts();
    write_both(REG_IRQ_ENABLE, 32'h1);
  endtask

  // engine 1 loads last, its start word right behind its last data word
  task automatic test_dual();
    qpe_problem small_problems [$];
    qpe_problem coupling_problems [$];
    qpe_words seen [2];
    read_pair_cases(small_problems, coupling_problems);
    scenarios_planned = 3;
    if (small_problems.size() < 2 || coupling_problems.size() < 1) return;
    power_on_reset();
    enable_interrupts();

    load_fill_percent = 100;
    result_fill_percent = 100;
    wait_slots(800);
    check(own_index[0].size() == 0 && own_index[1].size() == 0, "result words while only engines 2 and 3 had traffic");
    expect_reg(0, REG_STATUS, 32'h0, '1, "engine 0 after foreign traffic");
    expect_reg(1, REG_STATUS, 32'h0, '1, "engine 1 after foreign traffic");
    scenario_done("pass-through for engines 2 and 3");

    load_fill_percent = 0;
    result_fill_percent = 0;
    dual_solve("quiet chains", 0, small_problems[0], coupling_problems[0], seen);
    scenario_done("both engines from one load stream");

    load_fill_percent = 50;
    result_fill_percent = 50;
    dual_solve("traffic for engines 2 and 3", 0, small_problems[1], small_problems[0], seen);
    load_fill_percent = 0;
    result_fill_percent = 0;
    scenario_done("both engines among other traffic");
  endtask

  // engine 0 loads last, under full-rate traffic on the load chain
  task automatic test_swap();
    qpe_problem small_problems [$];
    qpe_problem coupling_problems [$];
    qpe_words seen [2];
    read_pair_cases(small_problems, coupling_problems);
    scenarios_planned = 2;
    if (small_problems.size() < 2 || coupling_problems.size() < 1) return;
    power_on_reset();
    enable_interrupts();

    load_fill_percent = 100;
    load_queue_percent = 50;
    result_fill_percent = 70;
    dual_solve("engine 1 first", 1, coupling_problems[0], small_problems[0], seen);
    scenario_done("engine 1 loaded first");

    dual_solve("same problem on both", 1, small_problems[1], small_problems[1], seen);
    load_fill_percent = 0;
    result_fill_percent = 0;
    scenario_done("one problem on both engines");
  endtask

  // every small case on both engines at once, among words for engines 2 and 3
  task automatic test_cases();
    string names [$];
    small_case_names(names);
    scenarios_planned = names.size();
    power_on_reset();
    enable_interrupts();
    load_fill_percent = 20;
    result_fill_percent = 20;
    foreach (names[n]) begin
      qpe_problem problems [$];
      read_case_checked(names[n], problems);
      if (problems.size() == 0) continue;

      // rst_n reaches both engines, so both start the case without stored duals
      if (problems[0].warm()) hold_core_reset(8);

      foreach (problems[k]) begin
        qpe_words seen [2];
        qpe_words expected [2];
        string label;
        int first;
        label = problems[k].name;
        first = (n + k) % 2;
        expect_no_own_words(0, label);
        expect_no_own_words(1, label);
        write_both_problem_regs(problems[k], problems[k]);
        push_problem_data(first, problems[k]);
        push_problem_data(1 - first, problems[k]);
        wait_load_drained();
        wait_slots(2 + PAIR_LATENCY);
        fork
          expect_reg(0, REG_STATUS, 32'(problems[k].address.size()) << 16, STATUS_WORDS, {label, " WORDS"});
          expect_reg(1, REG_STATUS, 32'(problems[k].address.size()) << 16, STATUS_WORDS, {label, " WORDS"});
        join
        send_starts(first, problems[k].warm());
        if (problems[k].expected.primal_words() > 0) check_both_busy(label);
        collect_both(label, seen);
        expected[0] = problems[k].expected;
        expected[1] = problems[k].expected;
        finish_both(label, expected, seen);
        expect_equal_iteration_cycles(label);
        $display("%s: outcome %0d and %0d, %0d iterations", label, seen[0].outcome(), seen[1].outcome(),
                 seen[0].value(INDEX_ITERATIONS));
      end
      scenario_done(names[n]);
    end
    load_fill_percent = 0;
    result_fill_percent = 0;
  endtask

  // every small case on each engine alone, on quiet chains: no result word of either engine waits, so both
  // engines must send the same words, SOLVE_CYCLES included, and read the same ITER_CYCLES
  task automatic test_alone();
    string names [$];
    small_case_names(names);
    scenarios_planned = names.size();
    power_on_reset();
    enable_interrupts();
    load_fill_percent = 0;
    result_fill_percent = 0;
    foreach (names[n]) begin
      qpe_problem problems [$];
      read_case_checked(names[n], problems);
      if (problems.size() == 0) continue;

      // rst_n reaches both engines, so both start the case without stored duals
      if (problems[0].warm()) hold_core_reset(8);

      foreach (problems[k]) begin
        qpe_words seen [2];
        logic [31:0] iteration_cycles [2];
        string label;
        int first;
        first = (n + k) % 2;
        for (int i = 0; i < 2; i++) begin
          int engine;
          engine = (i == 0) ? first : 1 - first;
          label = $sformatf("%s alone on engine %0d", problems[k].name, engine);
          solve_one(engine, problems[k], label, seen[engine]);
          read_reg(engine, REG_ITER_CYCLES, iteration_cycles[engine]);
        end
        label = problems[k].name;
        check(seen[0].value(INDEX_SOLVE_CYCLES) === seen[1].value(INDEX_SOLVE_CYCLES),
              $sformatf("%s alone: SOLVE_CYCLES word %0d on engine 0 and %0d on engine 1", label,
                        seen[0].value(INDEX_SOLVE_CYCLES), seen[1].value(INDEX_SOLVE_CYCLES)));
        // engine 1 is one chain stage (two cycles) further in on the load chain and on the result chain
        check(last_word_delay(seen[0]) + 4 == last_word_delay(seen[1]),
              $sformatf("%s alone: last result word %0d cycles after the start word on engine 0, %0d on engine 1",
                        label, last_word_delay(seen[0]), last_word_delay(seen[1])));
        check(iteration_cycles[0] === iteration_cycles[1],
              $sformatf("%s alone: ITER_CYCLES %0d on engine 0 and %0d on engine 1", label, iteration_cycles[0],
                        iteration_cycles[1]));
        $display("%s alone: outcome %0d and %0d, SOLVE_CYCLES %0d, ITER_CYCLES %0d", label, seen[0].outcome(),
                 seen[1].outcome(), seen[0].value(INDEX_SOLVE_CYCLES), iteration_cycles[0]);
      end
      scenario_done(names[n]);
    end
  endtask

  // the start of the warm-started workload stream on both engines
  localparam int WORKLOAD_PROBLEMS = 3;

  task automatic test_workload();
    qpe_problem problems [$];
    int count;

    read_case_checked("workload", problems);
    count = (problems.size() < WORKLOAD_PROBLEMS) ? problems.size() : WORKLOAD_PROBLEMS;
    scenarios_planned = WORKLOAD_PROBLEMS;
    check(count == WORKLOAD_PROBLEMS, $sformatf("workload has %0d problems", problems.size()));
    if (count == 0) return;
    power_on_reset();
    enable_interrupts();
    write_both_problem_regs(problems[0], problems[0]);
    push_problem_data(0, problems[0]);
    push_problem_data(1, problems[0]);
    wait_load_drained();

    for (int k = 0; k < count; k++) begin
      qpe_words seen [2];
      qpe_words expected [2];
      string label;
      label = problems[k].name;
      send_starts(k % 2, problems[k].warm());
      check_both_busy(label);

      // next parameters go in during this solve, the next data while the host takes the interrupts
      if (k + 1 < count) write_both_problem_regs(problems[k + 1], problems[k + 1]);
      collect_both(label, seen);
      expected[0] = problems[k].expected;
      expected[1] = problems[k].expected;
      fork
        finish_both(label, expected, seen);
        begin
          if (k + 1 < count) begin
            push_problem_data(1 - k % 2, problems[k + 1]);
            push_problem_data(k % 2, problems[k + 1]);
            wait_load_drained();
          end
        end
      join
      expect_equal_iteration_cycles(label);
      $display("%s: outcome %0d and %0d, %0d iterations, SOLVE_CYCLES %0d and %0d", label, seen[0].outcome(),
               seen[1].outcome(), seen[0].value(INDEX_ITERATIONS), seen[0].value(INDEX_SOLVE_CYCLES),
               seen[1].value(INDEX_SOLVE_CYCLES));
      scenario_done(label);
    end
  endtask

  // register file rules through one port
  task automatic register_rules(int port, qpe_problem problem);
    logic [31:0] value;
    logic [1:0] response;
    string label;
    label = $sformatf("port %0d", port);
    write_problem_regs(port, problem);
    write_reg(port, REG_IRQ_ENABLE, 32'h1);
    expect_problem_regs(port, problem, {label, " parameters"});

    axi_write(port, REG_GRAD_TOL, 32'hA1B2_C3D4, 4'b0101, response);
    check(response === RESP_OKAY, {label, ": strobed write not answered OKAY"});
    expect_reg(port, REG_GRAD_TOL, {problem.regs[2][31:24], 8'hB2, problem.regs[2][15:8], 8'hD4}, '1, {label, " WSTRB"});
    write_reg(port, REG_GRAD_TOL, problem.regs[2]);
    axi_read(port, 12'h03C, value, response);
    check(response === RESP_SLVERR && value === 32'h0, $sformatf("%s: read of 03C returned %h %b", label, value,
                                                                  response));
    axi_read(port, 12'hFFC, value, response);
    check(response === RESP_SLVERR && value === 32'h0, $sformatf("%s: read of FFC returned %h %b", label, value,
                                                                  response));
    axi_read(port, 12'h00A, value, response);
    check(response === RESP_OKAY && value === problem.regs[0], $sformatf("%s: read of 00A returned %h %b", label,
                                                                          value, response));
    axi_write(port, 12'h03C, 32'hFFFF_FFFF, 4'hF, response);
    check(response === RESP_SLVERR, $sformatf("%s: write to 03C answered %b", label, response));
    expect_reg(port, REG_GRAD_TOL, problem.regs[2], '1, {label, " after a write to an unused address"});
    expect_reg(port, REG_IRQ_ENABLE, 32'h1, '1, {label, " after a write to an unused address"});
    expect_reg(port, REG_CTRL, 32'h0, '1, {label, " CTRL"});
    read_reg(port, REG_CONFIG, value);
    axi_write(port, REG_CONFIG, ~value, 4'hF, response);
    expect_reg(port, REG_CONFIG, value, '1, {label, " write to CONFIG"});
    read_reg(port, REG_STATUS, value);
    axi_write(port, REG_STATUS, ~value, 4'hF, response);
    expect_reg(port, REG_STATUS, value, '1, {label, " write to STATUS"});

    // each byte lane alone
    axi_write(port, REG_SIZE, 32'hFFFF_FF03, 4'b0001, response);
    expect_reg(port, REG_SIZE, {problem.regs[0][31:8], 8'h03}, '1, {label, " SIZE byte 0"});
    axi_write(port, REG_SIZE, 32'hFFFF_07FF, 4'b0010, response);
    expect_reg(port, REG_SIZE, {problem.regs[0][31:16], 8'h07, 8'h03}, '1, {label, " SIZE byte 1"});
    axi_write(port, REG_SIZE, 32'hFF02_FFFF, 4'b0100, response);
    expect_reg(port, REG_SIZE, {problem.regs[0][31:24], 8'h02, 8'h07, 8'h03}, '1, {label, " SIZE byte 2"});
    axi_write(port, REG_ITER_LIMIT, 32'hFFFF_1234, 4'b0010, response);
    expect_reg(port, REG_ITER_LIMIT, {16'h0, 8'h12, problem.regs[1][7:0]}, '1, {label, " ITER_LIMIT byte 1"});
    axi_write(port, REG_ITER_LIMIT, 32'hFFFF_5678, 4'b1101, response);
    expect_reg(port, REG_ITER_LIMIT, 32'h0000_1278, '1, {label, " ITER_LIMIT byte 0"});
    axi_write(port, REG_ARMIJO_C, 32'h1122_3344, 4'b1010, response);
    expect_reg(port, REG_ARMIJO_C, {8'h11, problem.regs[3][23:16], 8'h33, problem.regs[3][7:0]}, '1,
               {label, " ARMIJO_C strobes"});
    axi_write(port, REG_PIVOT_FLOOR, 32'h5566_7788, 4'b0101, response);
    expect_reg(port, REG_PIVOT_FLOOR, {problem.regs[4][31:24], 8'h66, problem.regs[4][15:8], 8'h88}, '1,
               {label, " PIVOT_FLOOR strobes"});
    axi_write(port, REG_IRQ_ENABLE, 32'h0, 4'b1110, response);
    expect_reg(port, REG_IRQ_ENABLE, 32'h1, '1, {label, " IRQ_ENABLE without byte 0"});

    // address and data in separate handshakes, in both orders
    axi_write_split(port, REG_GRAD_TOL, 32'h3F00_0001, 1'b1, 2, response);
    check(response === RESP_OKAY, {label, ": address-first write not answered OKAY"});
    expect_reg(port, REG_GRAD_TOL, 32'h3F00_0001, '1, {label, " address-first write"});
    axi_write_split(port, REG_ARMIJO_C, 32'h3E00_0002, 1'b0, 3, response);
    check(response === RESP_OKAY, {label, ": data-first write not answered OKAY"});
    expect_reg(port, REG_ARMIJO_C, 32'h3E00_0002, '1, {label, " data-first write"});
    expect_reg(port, REG_GRAD_TOL, 32'h3F00_0001, '1, {label, " data-first write to another register"});

    // write data taken while the address of an earlier write is still held must not reach that register
    write_reg(port, REG_PIVOT_FLOOR, problem.regs[4]);
    axi_write_split(port, REG_GRAD_TOL, 32'h3D00_0003, 1'b0, 2, response);
    expect_reg(port, REG_GRAD_TOL, 32'h3D00_0003, '1, {label, " data-first write after PIVOT_FLOOR"});
    expect_reg(port, REG_PIVOT_FLOOR, problem.regs[4], '1, {label, " PIVOT_FLOOR after a data-first write"});
    axi_write_split(port, 12'h040, 32'h1, 1'b1, 1, response);
    check(response === RESP_SLVERR, $sformatf("%s: address-first write to 040 answered %b", label, response));

    // read of a register at the edge where a write to it takes effect
    axi_acquire(port);
    next_aclk_slot();
    axi_awaddr[port] <= REG_IRQ_ENABLE;
    axi_awvalid[port] <= 1'b1;
    axi_wdata[port] <= 32'h0;
    axi_wstrb[port] <= 4'hF;
    axi_wvalid[port] <= 1'b1;
    check(axi_awready[port] === 1'b1 && axi_wready[port] === 1'b1 && axi_arready[port] === 1'b1,
          {label, ": slave not ready"});
    next_aclk_slot();
    axi_awvalid[port] <= 1'b0;
    axi_wvalid[port] <= 1'b0;
    axi_araddr[port] <= REG_IRQ_ENABLE;
    axi_arvalid[port] <= 1'b1;
    check(axi_arready[port] === 1'b1, {label, ": slave not ready for a read beside a write"});
    next_aclk_slot();
    axi_arvalid[port] <= 1'b0;
    check(axi_rvalid[port] === 1'b1 && axi_rdata[port] === 32'h1 && axi_bvalid[port] === 1'b1,
          $sformatf("%s: read at the edge of a write returned %h, expected the old value 1", label, axi_rdata[port]));
    next_aclk_slot();
    axi_busy[port] = 1'b0;
    expect_reg(port, REG_IRQ_ENABLE, 32'h0, '1, {label, " after the same-edge write"});
    write_reg(port, REG_IRQ_ENABLE, 32'h1);
    write_problem_regs(port, problem);
  endtask

  // aresetn reaches both ports: every ready, response and irq stays low
  task automatic hold_axi_reset_checked(string label, bit after_aclk_edge, longint until_slot);
    set_axi_reset(1'b0, after_aclk_edge);
    for (int port = 0; port < 2; port++) begin
      axi_awaddr[port] <= REG_ITER_LIMIT;
      axi_awvalid[port] <= 1'b1;
      axi_wdata[port] <= 32'h0000_0077;
      axi_wstrb[port] <= 4'hF;
      axi_wvalid[port] <= 1'b1;
      axi_araddr[port] <= REG_SIZE;
      axi_arvalid[port] <= 1'b1;
      axi_bready[port] <= 1'b1;
      axi_rready[port] <= 1'b1;
    end
    do begin
      next_aclk_slot();
      for (int port = 0; port < 2; port++) begin
        check(axi_awready[port] === 1'b0 && axi_wready[port] === 1'b0 && axi_arready[port] === 1'b0,
              $sformatf("%s: port %0d ready during reset", label, port));
        check(axi_bvalid[port] === 1'b0 && axi_rvalid[port] === 1'b0 && irq_line[port] === 1'b0,
              $sformatf("%s: response or irq on port %0d during reset", label, port));
      end
    end while (slot < until_slot);
  endtask

  // requests presented on both ports from the release on complete their first handshake at E3
  task automatic release_axi_reset_checked(string label, bit after_aclk_edge, logic [11:0] read_address,
                                           logic [31:0] read_expected, logic [11:0] write_address,
                                           logic [31:0] write_value);
    for (int port = 0; port < 2; port++) begin
      axi_awaddr[port] <= write_address;
      axi_awvalid[port] <= 1'b1;
      axi_wdata[port] <= write_value;
      axi_wstrb[port] <= 4'hF;
      axi_wvalid[port] <= 1'b1;
      axi_araddr[port] <= read_address;
      axi_arvalid[port] <= 1'b1;
      axi_bready[port] <= 1'b1;
      axi_rready[port] <= 1'b1;
    end
    set_axi_reset(1'b1, after_aclk_edge);
    for (int e = 0; e < 3; e++) begin
      next_aclk_slot();
      for (int port = 0; port < 2; port++) begin
        check(axi_awready[port] === 1'b0 && axi_wready[port] === 1'b0 && axi_arready[port] === 1'b0,
              $sformatf("%s: a ready of port %0d is high at E%0d", label, port, e));
        check(axi_bvalid[port] === 1'b0 && axi_rvalid[port] === 1'b0,
              $sformatf("%s: a response on port %0d at E%0d", label, port, e));
      end
    end
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      check(axi_awready[port] === 1'b1 && axi_wready[port] === 1'b1 && axi_arready[port] === 1'b1,
            $sformatf("%s: first handshake of port %0d not at E3", label, port));
      check(axi_bvalid[port] === 1'b0 && axi_rvalid[port] === 1'b0, $sformatf("%s: a response on port %0d at E3",
                                                                            label, port));
    end
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      axi_awvalid[port] <= 1'b0;
      axi_wvalid[port] <= 1'b0;
      axi_arvalid[port] <= 1'b0;
      check(axi_rvalid[port] === 1'b1 && axi_rresp[port] === RESP_OKAY && axi_rdata[port] === read_expected,
            $sformatf("%s: read at E3 on port %0d returned %h %b, expected %h", label, port, axi_rdata[port],
                      axi_rresp[port], read_expected));
    end
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      check(axi_bvalid[port] === 1'b1 && axi_bresp[port] === RESP_OKAY,
            $sformatf("%s: write at E3 on port %0d not answered", label, port));
    end
    next_aclk_slot();
  endtask

  task automatic test_registers();
    qpe_problem small_problems [$];
    qpe_problem coupling_problems [$];
    qpe_problem problem;
    qpe_problem other;
    qpe_words seen [2];
    qpe_words expected [2];
    logic [31:0] values [2];
    longint start;
    int words_before [2];

    read_pair_cases(small_problems, coupling_problems);
    scenarios_planned = 5;
    problem = first_cold(small_problems);
    if (problem == null || coupling_problems.size() == 0) begin
      fail("registers needs a cold small problem and clipped_coupling");
      return;
    end
    other = coupling_problems[0];
    power_on_reset();

    for (int port = 0; port < 2; port++) begin
      expect_register_reset_values(port, $sformatf("port %0d after power-on", port));
      expect_reg(port, REG_STATUS, 32'h0, '1, $sformatf("port %0d after power-on", port));
      read_reg(port, REG_CONFIG, values[port]);
      check(values[port][1:0] >= 2'd1, $sformatf("port %0d: CONFIG %h gives no lanes", port, values[port]));
    end
    check(values[0] === values[1], $sformatf("CONFIG reads %h and %h on the two ports", values[0], values[1]));
    scenario_done("reset values on both ports");

    // each port alone, the other port's registers untouched
    register_rules(0, problem);
    expect_register_reset_values(1, "port 1 after the rules on port 0");
    register_rules(1, other);
    expect_problem_regs(0, problem, "port 0 after the rules on port 1");
    expect_reg(0, REG_IRQ_ENABLE, 32'h1, '1, "port 0 after the rules on port 1");
    dual_solve("parameters from each port", 0, problem, other, seen);
    scenario_done("register file rules on each port");

    // IRQ_ENABLE masks one engine's irq and leaves the other's
    for (int masked = 0; masked < 2; masked++) begin
      string label;
      int unmasked;
      unmasked = 1 - masked;
      label = $sformatf("irq%0d masked", masked);
      write_reg(masked, REG_IRQ_ENABLE, 32'h0);
      write_both_problem_regs(problem, other);
      push_problem(masked, (masked == 0) ? problem : other);
      push_problem(unmasked, (unmasked == 0) ? problem : other);
      wait_load_drained();
      collect_both(label, seen);
      fork
        check_solve(0, {label, " engine 0"}, problem.expected, seen[0], 1'b1, unmasked == 0);
        check_solve(1, {label, " engine 1"}, other.expected, seen[1], 1'b1, unmasked == 1);
      join
      wait_slots(16);
      check(irq_line[masked] === 1'b0 && irq_rises[masked] == irq_expected[masked],
            $sformatf("%s: irq%0d rose while its IRQ_ENABLE was clear", label, masked));
      expect_reg(masked, REG_IRQ_STATUS, 32'h1, '1, {label, " DONE"});
      write_reg(masked, REG_IRQ_ENABLE, 32'h1);
      wait_slots(2);
      irq_expected[masked]++;
      check(irq_line[masked] === 1'b1 && irq_rises[masked] == irq_expected[masked],
            $sformatf("%s: irq%0d did not rise when IRQ_ENABLE was set over a pending DONE", label, masked));
      write_reg(masked, REG_IRQ_STATUS, 32'h1);
      wait_slots(2);
      check(irq_line[masked] === 1'b0, $sformatf("%s: irq%0d high after the clear", label, masked));
      expect_reg(masked, REG_IRQ_STATUS, 32'h0, '1, {label, " cleared"});
      solves_checked += 2;
    end
    scenario_done("IRQ_ENABLE on each port");

    // aresetn in mid-solve with a write address held and a read response pending on both ports
    write_both_problem_regs(problem, other);
    push_problem(0, problem);
    push_problem(1, other);
    wait_load_drained();
    start = last_start_slot[1];
    words_before = own_words_total;
    wait_slots(40);
    fork
      axi_acquire(0);
      axi_acquire(1);
    join
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      axi_rready[port] <= 1'b0;
      axi_awaddr[port] <= REG_GRAD_TOL;
      axi_awvalid[port] <= 1'b1;
      axi_araddr[port] <= REG_SIZE;
      axi_arvalid[port] <= 1'b1;
      check(axi_awready[port] === 1'b1 && axi_arready[port] === 1'b1,
            $sformatf("port %0d not ready before aresetn", port));
    end
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      axi_awvalid[port] <= 1'b0;
      axi_arvalid[port] <= 1'b0;
      check(axi_rvalid[port] === 1'b1 && axi_bvalid[port] === 1'b0,
            $sformatf("port %0d: read response not pending before aresetn", port));
    end
    hold_axi_reset_checked("aresetn in mid-solve", 1'b1, slot + 16);
    release_axi_reset_checked("aresetn in mid-solve", 1'b1, REG_SIZE, RESET_SIZE, REG_IRQ_ENABLE, 32'h1);
    axi_busy[0] = 1'b0;
    axi_busy[1] = 1'b0;
    check(own_words_total[0] == words_before[0] && own_words_total[1] == words_before[1],
          "aresetn was not in mid-solve");
    for (int port = 0; port < 2; port++) begin
      string label;
      label = $sformatf("port %0d after aresetn in mid-solve", port);
      expect_reg(port, REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_OUTCOME, label);
      expect_reg(port, REG_CTRL, 32'h0, '1, label);
      expect_reg(port, REG_SIZE, RESET_SIZE, '1, label);
      expect_reg(port, REG_ITER_LIMIT, RESET_ITER_LIMIT, '1, label);
      expect_reg(port, REG_GRAD_TOL, RESET_GRAD_TOL, '1, label);
      expect_reg(port, REG_ARMIJO_C, RESET_ARMIJO_C, '1, label);
      expect_reg(port, REG_PIVOT_FLOOR, RESET_PIVOT_FLOOR, '1, label);
      expect_reg(port, REG_IRQ_STATUS, 32'h0, '1, label);
      expect_reg(port, REG_IRQ_ENABLE, 32'h1, '1, label);
    end
    collect_both("solve across aresetn", seen);
    expected[0] = problem.expected;
    expected[1] = other.expected;
    finish_both("solve across aresetn", expected, seen);
    scenario_done("aresetn in mid-solve of both engines");

    // parameters copied at the start word, written again through each port during the solve
    write_both_problem_regs(problem, other);
    push_problem(1, other);
    push_problem(0, problem);
    wait_load_drained();
    fork
      begin
        write_reg(0, REG_SIZE, 32'h0004_0810);
        write_reg(0, REG_ITER_LIMIT, 32'h0000_0001);
        write_reg(0, REG_GRAD_TOL, 32'h7F00_0000);
      end
      begin
        write_reg(1, REG_ARMIJO_C, 32'h4000_0000);
        write_reg(1, REG_PIVOT_FLOOR, 32'h3F80_0000);
        write_reg(1, REG_ITER_LIMIT, 32'h0000_0001);
      end
    join
    check(own_index[0].size() == 0 && own_index[1].size() == 0,
          "parameters were not all written before the first result word");
    collect_both("register writes during the solves", seen);
    finish_both("register writes during the solves", expected, seen);
    scenario_done("register writes during the solves");
  endtask

  // rst_n reaches both engines in mid-solve
  task automatic test_resets();
    qpe_problem small_problems [$];
    qpe_problem coupling_problems [$];
    qpe_problem problem;
    qpe_problem other;
    qpe_words reference;
    qpe_words seen [2];
    qpe_words expected [2];
    logic [31:0] value;
    longint start;
    int rises [2];

    read_pair_cases(small_problems, coupling_problems);
    scenarios_planned = 5;
    problem = first_cold(small_problems);
    if (problem == null || coupling_problems.size() == 0) begin
      fail("resets needs a cold small problem and clipped_coupling");
      return;
    end
    other = coupling_problems[0];
    power_on_reset();
    enable_interrupts();
    solve_one(0, problem, {problem.name, " reference"}, reference);
    scenario_done("reference solve");

    // traffic on both chains and two AXI4-Lite transfers open on each port
    idle_junk = 1'b1;
    load_fill_percent = 40;
    result_fill_percent = 40;
    write_both_problem_regs(problem, problem);
    push_problem(0, problem);
    push_problem(1, problem);
    wait_load_drained();
    start = last_start_slot[1];
    wait_until_slot(start + first_word_delay(reference) / 2);
    fork
      axi_acquire(0);
      axi_acquire(1);
    join
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      axi_bready[port] <= 1'b0;
      axi_rready[port] <= 1'b0;
      axi_awaddr[port] <= REG_ITER_LIMIT;
      axi_awvalid[port] <= 1'b1;
      axi_wdata[port] <= 32'h0000_0033 + 32'(port);
      axi_wstrb[port] <= 4'hF;
      axi_wvalid[port] <= 1'b1;
      axi_araddr[port] <= REG_GRAD_TOL;
      axi_arvalid[port] <= 1'b1;
      check(axi_awready[port] === 1'b1 && axi_wready[port] === 1'b1 && axi_arready[port] === 1'b1,
            $sformatf("port %0d not ready for the transfers left open across the core reset", port));
    end
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      axi_awvalid[port] <= 1'b0;
      axi_wvalid[port] <= 1'b0;
      axi_arvalid[port] <= 1'b0;
    end
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      check(axi_bvalid[port] === 1'b1 && axi_rvalid[port] === 1'b1,
            $sformatf("port %0d: responses of the open transfers not pending", port));
    end

    rises = irq_rises;
    check(own_index[0].size() == 0 && own_index[1].size() == 0, "result words before the core reset");
    set_core_reset(1'b0);
    wait_slots(8);
    next_aclk_slot();
    for (int port = 0; port < 2; port++) begin
      check(axi_bvalid[port] === 1'b1 && axi_rvalid[port] === 1'b1,
            $sformatf("port %0d: the core reset dropped a pending response", port));
      axi_bready[port] <= 1'b1;
      axi_rready[port] <= 1'b1;
      check(axi_bresp[port] === RESP_OKAY, $sformatf("port %0d: write open across the core reset not OKAY", port));
      check(axi_rresp[port] === RESP_OKAY && axi_rdata[port] === problem.regs[2],
            $sformatf("port %0d: read open across the core reset returned %h %b", port, axi_rdata[port],
                      axi_rresp[port]));
    end
    next_aclk_slot();
    axi_busy[0] = 1'b0;
    axi_busy[1] = 1'b0;
    fork
      check_core_registers_zero(0, "engine 0 in core reset");
      check_core_registers_zero(1, "engine 1 in core reset");
    join

    // words at E0 and E1 are discarded at the west edge, the word at E2 reaches engine 1
    next_slot();
    push_load(2'd1, 10'h010, 64'h1111_2222_3333_4444);
    push_load(2'd0, 10'h011, 64'h5555_6666_7777_8888);
    push_load(2'd1, 10'h012, 64'h9999_AAAA_BBBB_CCCC);
    push_load(foreign_engine(), 10'h013, 64'hDDDD_EEEE_FFFF_0000);
    push_result(foreign_engine(), 8'h21, 32'hA5A5_0001);
    push_result(foreign_engine(), 8'h22, 32'hA5A5_0002);
    push_result(foreign_engine(), 8'h23, 32'hA5A5_0003);
    push_result(foreign_engine(), 8'h24, 32'hA5A5_0004);
    set_core_reset(1'b1);
    next_slot();
    check(core_high_edges == 1 && load_history[int'(slot % 8)].tag == {2'd1, 10'h010},
          "bench misplaced the words around E0");
    wait_slots(20);
    expect_reg(0, REG_STATUS, 32'h0, '1, "engine 0 after words at E0, E1 and E2");
    expect_reg(1, REG_STATUS, 32'h0001_0000, '1, "engine 1 after words at E0, E1 and E2");

    // both solves are lost, the register files are kept
    wait_until_slot(start + 2 * last_word_delay(reference) + 500);
    for (int engine = 0; engine < 2; engine++) begin
      check(own_index[engine].size() == 0, $sformatf("engine %0d sent words of the solve lost in reset", engine));
      check(irq_rises[engine] == rises[engine], $sformatf("the solve lost in reset raised irq%0d", engine));
      expect_no_own_words(engine, "after core reset");
      expect_reg(engine, REG_IRQ_STATUS, 32'h0, '1, "after core reset");
      expect_reg(engine, REG_SIZE, problem.regs[0], '1, "register file after core reset");
      expect_reg(engine, REG_ITER_LIMIT, 32'h0000_0033 + 32'(engine), '1, "register file after core reset");
      expect_reg(engine, REG_GRAD_TOL, problem.regs[2], '1, "register file after core reset");
      expect_reg(engine, REG_ARMIJO_C, problem.regs[3], '1, "register file after core reset");
      expect_reg(engine, REG_PIVOT_FLOOR, problem.regs[4], '1, "register file after core reset");
      expect_reg(engine, REG_IRQ_ENABLE, 32'h1, '1, "register file after core reset");
    end
    scenario_done("core reset in mid-solve of both engines");

    // a warm start after the reset runs cold on both
    expected[0] = problem.expected.copy();
    check((expected[0].mask_of(INDEX_STATUS) & STATUS_WARM_FALLBACK) != 0, "STATUS mask leaves out WARM_FALLBACK");
    expected[0].set_value(INDEX_STATUS, expected[0].value(INDEX_STATUS) | STATUS_WARM_FALLBACK);
    expected[1] = expected[0];
    write_both_problem_regs(problem, problem);
    push_problem_data(1, problem);
    push_problem_data(0, problem);
    send_starts(1, 1'b1);
    collect_both("warm start after core reset", seen);
    finish_both("warm start after core reset", expected, seen);
    scenario_done("warm start after core reset");

    // four-cycle reset after completed solves, engine 0's word at E2 this time
    dual_solve("before the short reset", 1, problem, other, seen);
    for (int engine = 0; engine < 2; engine++) begin
      read_reg(engine, REG_SOLVE_CYCLES, value);
      check(value != 0, $sformatf("SOLVE_CYCLES of engine %0d zero before the short reset", engine));
    end
    next_slot();
    hold_core_reset(4);
    push_load(2'd0, 10'h020, 64'h0123_4567_89AB_CDEF);
    push_load(2'd1, 10'h021, 64'hFEDC_BA98_7654_3210);
    push_load(2'd0, 10'h022, 64'h0F0F_0F0F_F0F0_F0F0);
    push_load(foreign_engine(), 10'h023, 64'h3C3C_3C3C_C3C3_C3C3);
    push_result(foreign_engine(), 8'h31, 32'h5A5A_0001);
    push_result(foreign_engine(), 8'h32, 32'h5A5A_0002);
    push_result(foreign_engine(), 8'h33, 32'h5A5A_0003);
    push_result(foreign_engine(), 8'h34, 32'h5A5A_0004);
    next_slot();
    check(core_high_edges == 1 && load_history[int'(slot % 8)].tag == {2'd0, 10'h020},
          "bench misplaced the words around E0 after the short reset");
    wait_slots(20);
    fork
      check_core_registers_zero(0, "engine 0 after the four-cycle reset");
      check_core_registers_zero(1, "engine 1 after the four-cycle reset");
    join
    expect_reg(0, REG_STATUS, 32'h0001_0000, '1, "engine 0 after words at E0, E1 and E2");
    expect_reg(1, REG_STATUS, 32'h0, '1, "engine 1 after words at E0, E1 and E2");
    scenario_done("four-cycle core reset");

    dual_solve("after the short reset", 0, other, problem, seen);
    load_fill_percent = 0;
    result_fill_percent = 0;
    scenario_done("solves after the four-cycle reset");
  endtask

  // an aborted solve sends the status words alone, with gmax and d at the last accepted duals
  function automatic int check_aborted(string label, qpe_words seen, qpe_words at_start, qpe_words at_end,
                                       int iterations_at_end);
    int accepted;
    logic [31:0] status;
    check(seen.size() == 7, $sformatf("%s: %0d words after an abort, expected the 7 status words", label, seen.size()));
    for (int i = 0; i < seen.size() && i < 7; i++) begin
      check(seen.index[i] == INDEX_STATUS + 8'(i), $sformatf("%s: word %0d has index %h", label, i, seen.index[i]));
    end
    status = seen.value(INDEX_STATUS);
    check((status & STATUS_OUTCOME) == OUTCOME_ABORTED, $sformatf("%s: STATUS word %h is not ABORTED", label, status));
    check((status & (STATUS_DROPPED | STATUS_INCOMPLETE | STATUS_WARM_FALLBACK)) == 0,
          $sformatf("%s: STATUS word %h has stray flags", label, status));
    accepted = int'(seen.value(INDEX_ITERATIONS));
    check(accepted <= iterations_at_end, $sformatf("%s: %0d iterations before the abort", label, accepted));
    if (accepted == 0) begin
      check(seen.value(INDEX_GMAX) === at_start.value(INDEX_GMAX) && seen.value(INDEX_DUAL) === at_start.value(INDEX_DUAL),
            $sformatf("%s: gmax %h and d %h are not those of the starting duals", label, seen.value(INDEX_GMAX),
                      seen.value(INDEX_DUAL)));
    end else if (accepted == iterations_at_end) begin
      check(seen.value(INDEX_GMAX) === at_end.value(INDEX_GMAX) && seen.value(INDEX_DUAL) === at_end.value(INDEX_DUAL),
            $sformatf("%s: gmax %h and d %h are not those after %0d iterations", label, seen.value(INDEX_GMAX),
                      seen.value(INDEX_DUAL), accepted));
    end
    return accepted;
  endfunction

  task automatic test_abort();
    qpe_problem limit_problems [$];
    qpe_problem problem;
    qpe_words reference [2];
    qpe_words probe [2];
    qpe_words seen [2];
    qpe_words expected [2];
    qpe_words restarted;
    logic [31:0] values [2];
    real fractions [4];
    longint early;
    longint late;
    longint delay;
    int accepted;
    int words_before [2];

    read_case_checked("iteration_limit", limit_problems);
    scenarios_planned = 5;
    if (limit_problems.size() == 0) return;
    problem = limit_problems[0];
    power_on_reset();
    enable_interrupts();

    // first result word with ITER_LIMIT 1 and 0 brackets the first iteration
    dual_solve({problem.name, " reference"}, 0, problem, problem, reference);
    write_both(REG_ITER_LIMIT, 32'h0);
    send_starts(0, 1'b0);
    collect_both("zero-iteration probe", probe);
    for (int engine = 0; engine < 2; engine++) begin
      check(probe[engine].outcome() == OUTCOME_ITERATION_LIMIT && probe[engine].value(INDEX_ITERATIONS) == 0,
            $sformatf("zero-iteration probe of engine %0d ended with STATUS %h", engine,
                      probe[engine].value(INDEX_STATUS)));
    end
    fork
      check_solve(0, "zero-iteration probe engine 0", null, probe[0], 1'b1, 1'b1);
      check_solve(1, "zero-iteration probe engine 1", null, probe[1], 1'b1, 1'b1);
    join
    early = first_word_delay(probe[0]);
    late = first_word_delay(reference[0]);
    check(late > early + 50, $sformatf("first iteration spans %0d to %0d cycles, too short to aim at", early, late));
    scenario_done("reference and zero-iteration probe");

    // one engine aborted through its own port while the other solves on, then restarted warm
    fractions = '{-1.0, 0.2, 0.5, 0.8};
    foreach (fractions[i]) begin
      string label;
      int aborted;
      int running;
      aborted = i % 2;
      running = 1 - aborted;
      label = $sformatf("abort %0d of engine %0d", i, aborted);
      delay = (fractions[i] < 0.0) ? 2 : early + longint'(fractions[i] * real'(late - early));
      write_both(REG_ITER_LIMIT, problem.regs[1]);
      send_starts(running, 1'b0);
      abort_at(aborted, last_start_slot[aborted] + delay + 2 * aborted);
      collect_both(label, seen);
      accepted = check_aborted(label, seen[aborted], probe[aborted], reference[aborted],
                               int'(reference[aborted].value(INDEX_ITERATIONS)));
      fork
        check_solve(aborted, label, null, seen[aborted], 1'b1, 1'b1);
        check_solve(running, $sformatf("engine %0d beside %s", running, label), problem.expected, seen[running], 1'b1,
                    1'b1);
      join
      solves_checked += 2;

      write_reg(aborted, REG_ITER_LIMIT, problem.regs[1] - 32'(accepted));
      send_start(aborted, 1'b1);
      collect_solve(aborted, {label, " restart"}, restarted);
      finish_solve(aborted, {label, " restart"}, restart_expectation(problem, accepted), restarted);
      check((restarted.value(INDEX_STATUS) & STATUS_WARM_FALLBACK) == 0, $sformatf("%s: the abort lost the duals",
                                                                                  label));
    end
    write_both(REG_ITER_LIMIT, problem.regs[1]);
    scenario_done("aborts of one engine beside a solve");

    // both aborted, then rst_n alone: no abort acts after the release
    send_starts(1, 1'b0);
    fork
      abort_at(0, last_start_slot[0] + 20);
      abort_at(1, last_start_slot[1] + 22);
    join
    collect_both("abort before rst_n", seen);
    for (int engine = 0; engine < 2; engine++) begin
      accepted = check_aborted($sformatf("abort of engine %0d before rst_n", engine), seen[engine], probe[engine],
                               reference[engine], int'(reference[engine].value(INDEX_ITERATIONS)));
    end
    fork
      check_solve(0, "abort before rst_n engine 0", null, seen[0], 1'b1, 1'b1);
      check_solve(1, "abort before rst_n engine 1", null, seen[1], 1'b1, 1'b1);
    join
    solves_checked += 2;
    next_slot();
    hold_core_reset(8);
    wait_slots(10);
    dual_solve("solve after rst_n after aborts", 0, problem, problem, seen);
    scenario_done("rst_n after aborts");

    // aborts once the result words have begun change nothing
    words_before = own_words_total;
    send_starts(0, 1'b0);
    fork
      collect_both("aborts during the result words", seen);
      begin
        while (own_words_total[0] == words_before[0]) next_slot();
        abort_at(0, slot);
      end
      begin
        while (own_words_total[1] == words_before[1]) next_slot();
        abort_at(1, slot);
      end
    join
    expected[0] = problem.expected;
    expected[1] = problem.expected;
    finish_both("aborts during the result words", expected, seen);

    // aborts while idle change nothing
    read_reg(0, REG_STATUS, values[0]);
    read_reg(1, REG_STATUS, values[1]);
    fork
      abort_at(0, slot + 4);
      abort_at(1, slot + 6);
    join
    expect_quiet("aborts while idle", 400);
    expect_reg(0, REG_STATUS, values[0], '1, "engine 0 after an idle abort");
    expect_reg(1, REG_STATUS, values[1], '1, "engine 1 after an idle abort");
    send_starts(1, 1'b0);
    collect_both("solves after idle aborts", seen);
    finish_both("solves after idle aborts", expected, seen);
    scenario_done("aborts after the outcome and while idle");

    // a second abort in one solve changes nothing, on engine 1 while engine 0 solves on
    send_starts(0, 1'b0);
    abort_at(1, last_start_slot[1] + 4);
    abort_at(1, slot + 6);
    collect_both("two aborts", seen);
    accepted = check_aborted("two aborts", seen[1], probe[1], reference[1], int'(reference[1].value(INDEX_ITERATIONS)));
    fork
      check_solve(0, "engine 0 beside two aborts", problem.expected, seen[0], 1'b1, 1'b1);
      check_solve(1, "two aborts", null, seen[1], 1'b1, 1'b1);
    join
    solves_checked += 2;
    expect_quiet("after two aborts", 400);
    send_starts(1, 1'b0);
    collect_both("solves after two aborts", seen);
    finish_both("solves after two aborts", expected, seen);
    scenario_done("two aborts in one solve");
  endtask

  bit test_started = 1'b0;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    load_in_valid = 1'b0;
    load_in_tag = '0;
    load_in_data = '0;
    result_in_valid = 1'b0;
    result_in_tag = '0;
    result_in_data = '0;
    for (int port = 0; port < 2; port++) begin
      axi_awaddr[port] = '0;
      axi_awvalid[port] = 1'b0;
      axi_wdata[port] = '0;
      axi_wstrb[port] = '0;
      axi_wvalid[port] = 1'b0;
      axi_bready[port] = 1'b1;
      axi_araddr[port] = '0;
      axi_arvalid[port] = 1'b0;
      axi_rready[port] = 1'b1;
      axi_busy[port] = 1'b0;
      axi_serving[port] = 1'b0;
      last_write_edge[port] = 0;
      last_read_edge[port] = 0;
      axi_outputs_previous[port] = '0;
      irq_rises[port] = 0;
      irq_expected[port] = 0;
      irq_previous[port] = 1'b0;
      last_irq_rise_slot[port] = 0;
      last_start_slot[port] = 0;
      own_words_total[port] = 0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "dual";
    case (test_name)
      "dual", "swap", "registers": watchdog_slots = 600000;
      "cases", "resets", "abort", "alone": watchdog_slots = 2000000;
      "workload": begin
        watchdog_slots = 3000000;
        solve_timeout = 2000000;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    test_started = 1'b1;
  end

  // one process per run keeps each generated coroutine small
  initial begin
    wait (test_started);
    if (test_name == "dual") begin
      test_dual();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "swap") begin
      test_swap();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "alone") begin
      test_alone();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "abort") begin
      test_abort();
      finish_run();
    end
  end

endmodule
