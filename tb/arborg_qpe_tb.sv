`timescale 1ns / 1ps

module arborg_qpe_tb;

  import arborg_tb_pkg::*;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic [1:0] engine_id;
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
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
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

  // clocks from one time base
  real period_ns;
  realtime half_period;
  longint edge_count;

  // aclk is updated before clk so that a process woken by clk sees the new aclk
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

  // results and bookkeeping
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

  // per-slot state, updated at every falling clk edge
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

  load_word_t load_queue [$];
  result_word_t result_queue [$];
  int load_fill_percent = 0;
  int result_fill_percent = 0;
  int load_queue_percent = 100;
  bit idle_junk = 1'b0;

  load_word_t load_history [8];
  result_word_t result_history [8];
  bit accept_history [8];
  bit aclk_edge_history [8];
  bit axi_reset_history [8];
  int core_high_edges = 0;
  int release_edges = 3;
  bit checking_on = 1'b0;

  longint last_start_slot = 0;
  int starts_sent = 0;

  logic [7:0] own_index [$];
  logic [31:0] own_data [$];
  longint own_slot [$];
  int own_words_total = 0;

  longint passing_words = 0;
  int irq_rises = 0;
  longint last_irq_rise_slot = 0;
  logic irq_previous = 1'b0;
  logic [41:0] axi_outputs_previous = '0;
  longint chain_compares = 0;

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

  function automatic logic [1:0] other_engine();
    logic [1:0] engine;
    engine = 2'($urandom_range(3, 1));
    return engine_id + engine;
  endfunction

  // start words for other engines are sent on purpose
  function automatic load_word_t foreign_load_word();
    load_word_t word;
    word.valid = 1'b1;
    word.tag[11:10] = other_engine();
    word.tag[9:0] = ($urandom_range(15) == 0) ? START_ADDRESS : 10'($urandom);
    word.data = {$urandom, $urandom};
    return word;
  endfunction

  function automatic result_word_t foreign_result_word();
    result_word_t word;
    word.valid = 1'b1;
    word.tag[9:8] = other_engine();
    word.tag[7:0] = ($urandom_range(3) == 0) ? 8'($urandom_range(8'hF6, 8'hF0)) : 8'($urandom);
    word.data = $urandom;
    return word;
  endfunction

  // monitor then drivers, in the middle of each clk cycle
  always @(negedge clk) begin
    load_word_t expected_load;
    result_word_t passing;
    load_word_t next_load;
    result_word_t next_result;
    logic [41:0] axi_outputs;
    int back2;
    int back1;
    int here;

    slot = edge_count + 1;
    aclk_edge_next = !aclk;
    here = int'(slot % 8);
    back1 = int'((slot + 7) % 8);
    back2 = int'((slot + 6) % 8);

    if (rst_n === 1'b1) begin
      if (core_high_edges < 1000) core_high_edges++;
    end else begin
      core_high_edges = 0;
    end
    accept_history[here] = core_high_edges >= release_edges;
    aclk_edge_history[here] = aclk_edge_next;
    axi_reset_history[here] = aresetn !== 1'b1;

    if (checking_on) begin
      // load chain, cycle exact
      expected_load = '0;
      if (rst_n === 1'b1 && accept_history[back2] && load_history[back2].valid) begin
        expected_load = load_history[back2];
      end
      chain_compares++;
      if (load_out_valid !== expected_load.valid || load_out_tag !== expected_load.tag || load_out_data !== expected_load.data) begin
        fail($sformatf("load_out %b %h %h, expected %b %h %h", load_out_valid, load_out_tag, load_out_data,
                       expected_load.valid, expected_load.tag, expected_load.data));
      end

      // result chain: passing words exact, own words only in free cycles
      passing = '0;
      if (rst_n === 1'b1 && accept_history[back2] && result_history[back2].valid) begin
        passing = result_history[back2];
      end
      if (rst_n !== 1'b1) begin
        if (result_out_valid !== 1'b0 || result_out_tag !== '0 || result_out_data !== '0) begin
          fail($sformatf("result_out %b %h %h while the core is in reset", result_out_valid, result_out_tag, result_out_data));
        end
      end else if (passing.valid) begin
        passing_words++;
        if (result_out_valid !== 1'b1 || result_out_tag !== passing.tag || result_out_data !== passing.data) begin
          fail($sformatf("result_out %b %h %h, expected passing word %h %h", result_out_valid, result_out_tag,
                         result_out_data, passing.tag, passing.data));
        end
      end else if (result_out_valid === 1'b1) begin
        if (result_out_tag[9:8] !== engine_id) begin
          fail($sformatf("result word %h %h in a free cycle carries another engine", result_out_tag, result_out_data));
        end
        own_index.push_back(result_out_tag[7:0]);
        own_data.push_back(result_out_data);
        own_slot.push_back(slot);
        own_words_total++;
      end else if (result_out_valid !== 1'b0 || result_out_tag !== '0 || result_out_data !== '0) begin
        fail($sformatf("empty result_out cycle carries %b %h %h", result_out_valid, result_out_tag, result_out_data));
      end

      // slave outputs and irq move only on aclk edges
      axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                     s_axi_rdata, s_axi_rresp, irq};
      if (axi_outputs !== axi_outputs_previous && !aclk_edge_history[back1] && !axi_reset_history[here]
          && !axi_reset_history[back1]) begin
        fail($sformatf("AXI4-Lite outputs or irq changed on a clk edge that is not an aclk edge"));
      end
      axi_outputs_previous = axi_outputs;

      if ($isunknown({load_out_valid, result_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                      s_axi_rvalid, irq})) begin
        fail("a control output is unknown after reset");
      end

      if (irq === 1'b1 && irq_previous !== 1'b1) begin
        irq_rises++;
        last_irq_rise_slot = slot;
      end
      irq_previous = irq;
    end

    // load chain driver
    if (load_queue.size() > 0 && (load_fill_percent == 0 || $urandom_range(99) < load_queue_percent)) begin
      next_load = load_queue.pop_front();
    end else if (load_fill_percent > 0 && $urandom_range(99) < load_fill_percent) begin
      next_load = foreign_load_word();
    end else begin
      next_load = empty_load_word();
    end
    if (next_load.valid && next_load.tag == {engine_id, START_ADDRESS}) begin
      last_start_slot = slot;
      starts_sent++;
    end
    load_history[here] = next_load;
    load_in_valid <= next_load.valid;
    load_in_tag <= next_load.tag;
    load_in_data <= next_load.data;

    // result chain driver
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

  // waiting on slots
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

  // slot of parity 1 is followed by an aclk edge
  task automatic align_to_aclk_parity(bit parity);
    do @(slot_done); while (aclk_edge_next != parity);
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

  task automatic set_test_mode(bit level);
    @(posedge clk);
    #(period_ns / 4.0);
    test_mode = level;
  endtask

  task automatic set_axi_reset(bit level, bit after_aclk_edge);
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (aclk != after_aclk_edge);
    aresetn = level;
  endtask

  // AXI4-Lite master, one process serving queued jobs so that the handshake code exists once
  bit axi_busy = 1'b0;
  bit axi_serving = 1'b0;
  longint last_write_edge = 0;
  longint last_read_edge = 0;
  axi_job axi_jobs [$];

  // call in an aclk slot, both handshakes are expected at the first edge.
  // once address and data are held the write takes effect at the next aclk edge, and BVALID follows it.
  task automatic axi_write_here(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                output logic [1:0] response);
    bit address_pending;
    bit data_pending;
    bit address_now;
    bit data_now;
    int waited;
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= value;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    address_pending = 1'b1;
    data_pending = 1'b1;
    waited = 0;
    response = 2'bxx;
    while (address_pending || data_pending) begin
      address_now = address_pending && s_axi_awready === 1'b1;
      data_now = data_pending && s_axi_wready === 1'b1;
      if (waited == 0 && !(address_now && data_now)) begin
        fail($sformatf("write to %h not accepted at the first edge (awready %b, wready %b)", address, s_axi_awready,
                       s_axi_wready));
      end
      if ((address_now || !address_pending) && (data_now || !data_pending)) last_write_edge = slot + 2;
      next_aclk_slot();
      if (address_now) begin
        address_pending = 1'b0;
        s_axi_awvalid <= 1'b0;
      end
      if (data_now) begin
        data_pending = 1'b0;
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("write to %h never accepted", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
    end
    check(s_axi_bvalid === 1'b0, $sformatf("BVALID before the write to %h took effect", address));
    next_aclk_slot();
    check(s_axi_bvalid === 1'b1, $sformatf("BVALID not in the cycle after the write to %h took effect", address));
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 64) begin
      next_aclk_slot();
      waited++;
    end
    response = s_axi_bresp;
    next_aclk_slot();
  endtask

  task automatic axi_read_here(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int waited;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    waited = 0;
    value = 'x;
    response = 2'bxx;
    if (s_axi_arready !== 1'b1) begin
      fail($sformatf("read of %h not accepted at the first edge", address));
    end
    while (s_axi_arready !== 1'b1) begin
      next_aclk_slot();
      waited++;
      if (waited > 64) begin
        fail($sformatf("read of %h never accepted", address));
        s_axi_arvalid <= 1'b0;
        return;
      end
    end
    last_read_edge = slot;
    next_aclk_slot();
    s_axi_arvalid <= 1'b0;
    check(s_axi_rvalid === 1'b1, $sformatf("RVALID not in the cycle after the read of %h", address));
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 64) begin
      next_aclk_slot();
      waited++;
    end
    value = s_axi_rdata;
    response = s_axi_rresp;
    next_aclk_slot();
  endtask

  // address and data handshakes in different aclk cycles; the address bus is changed once AWVALID falls
  task automatic axi_write_split(input logic [11:0] address, input logic [31:0] value, input bit address_first,
                                 input int gap, output logic [1:0] response);
    int waited;
    axi_acquire();
    next_aclk_slot();
    s_axi_bready <= 1'b1;
    if (address_first) begin
      s_axi_awaddr <= address;
      s_axi_awvalid <= 1'b1;
    end else begin
      s_axi_wdata <= value;
      s_axi_wstrb <= 4'hF;
      s_axi_wvalid <= 1'b1;
    end
    check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1, $sformatf("split write to %h: slave not ready", address));
    next_aclk_slot();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_awaddr <= ~address;
    s_axi_wdata <= ~value;
    for (int i = 0; i < gap; i++) begin
      check(s_axi_bvalid === 1'b0, $sformatf("split write to %h answered before both halves", address));
      check(address_first ? (s_axi_awready === 1'b0 && s_axi_wready === 1'b1)
                          : (s_axi_awready === 1'b1 && s_axi_wready === 1'b0),
            $sformatf("split write to %h: AWREADY %b, WREADY %b with one half held", address, s_axi_awready,
                      s_axi_wready));
      next_aclk_slot();
    end
    if (address_first) begin
      s_axi_wdata <= value;
      s_axi_wstrb <= 4'hF;
      s_axi_wvalid <= 1'b1;
    end else begin
      s_axi_awaddr <= address;
      s_axi_awvalid <= 1'b1;
    end
    next_aclk_slot();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_awaddr <= ~address;
    s_axi_wdata <= ~value;
    check(s_axi_bvalid === 1'b0, $sformatf("split write to %h: BVALID before the write took effect", address));
    next_aclk_slot();
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 8) begin
      next_aclk_slot();
      waited++;
    end
    check(waited == 0, $sformatf("split write to %h: BVALID %0d cycles late", address, waited));
    response = s_axi_bresp;
    next_aclk_slot();
    axi_busy = 1'b0;
  endtask

  initial begin
    axi_job job;
    logic [31:0] value;
    logic [1:0] response;
    forever begin
      @(slot_done);
      if (axi_jobs.size() > 0 && !axi_busy && aclk_edge_next && slot >= axi_jobs[0].not_before) begin
        job = axi_jobs.pop_front();
        axi_serving = 1'b1;
        value = '0;
        if (job.write) begin
          axi_write_here(job.address, job.data, job.strobe, response);
          job.handshake_edge = last_write_edge;
        end else begin
          axi_read_here(job.address, value, response);
          job.handshake_edge = last_read_edge;
        end
        job.read_value = value;
        job.response = response;
        if (job.expect_okay) begin
          check(response === RESP_OKAY, $sformatf("%s %s of %h answered %b", job.label, job.write ? "write" : "read",
                                                  job.address, response));
        end
        if (job.compare) begin
          check((value & job.mask) === (job.expected & job.mask),
                $sformatf("%s: register %h reads %h, expected %h under mask %h", job.label, job.address, value,
                          job.expected, job.mask));
        end
        job.done = 1'b1;
        axi_serving = 1'b0;
      end
    end
  end

  task automatic run_axi(axi_job job);
    axi_jobs.push_back(job);
    while (!job.done) @(slot_done);
  endtask

  // for transfers driven by hand, with the master process idle
  task automatic axi_acquire();
    while (axi_busy || axi_serving || axi_jobs.size() > 0) @(slot_done);
    axi_busy = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_job job;
    job = new(1'b1, address, value);
    job.strobe = strobe;
    job.expect_okay = 1'b0;
    run_axi(job);
    response = job.response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    axi_job job;
    job = new(1'b0, address, 32'h0);
    job.expect_okay = 1'b0;
    run_axi(job);
    value = job.read_value;
    response = job.response;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    axi_job job;
    job = new(1'b1, address, value);
    run_axi(job);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    axi_job job;
    job = new(1'b0, address, 32'h0);
    run_axi(job);
    value = job.read_value;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string label);
    axi_job job;
    job = new(1'b0, address, 32'h0);
    job.compare = 1'b1;
    job.expected = expected;
    job.mask = mask;
    job.label = label;
    run_axi(job);
  endtask

  // load chain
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

  task automatic wait_load_drained();
    while (load_queue.size() > 0) @(slot_done);
  endtask

  task automatic push_problem_data(qpe_problem problem, int first, int last);
    for (int i = first; i <= last && i < problem.address.size(); i++) begin
      push_load(engine_id, problem.address[i], problem.data[i]);
    end
  endtask

  task automatic send_problem(qpe_problem problem, int warm = -1);
    push_problem_data(problem, 0, problem.address.size() - 1);
    push_load(engine_id, START_ADDRESS, (warm < 0) ? problem.start_data : 64'(warm));
    wait_load_drained();
  endtask

  task automatic send_start(bit warm);
    push_load(engine_id, START_ADDRESS, 64'(warm));
    wait_load_drained();
  endtask

  // start word driven in a slot of the given aclk parity
  task automatic send_start_aligned(bit warm, bit parity);
    align_to_aclk_parity(!parity);
    send_start(warm);
    check(aclk_edge_history[int'(last_start_slot % 8)] == parity, "start word missed its aclk parity");
  endtask

  task automatic write_problem_regs(qpe_problem problem);
    write_reg(REG_SIZE, problem.regs[0]);
    write_reg(REG_ITER_LIMIT, problem.regs[1]);
    write_reg(REG_GRAD_TOL, problem.regs[2]);
    write_reg(REG_ARMIJO_C, problem.regs[3]);
    write_reg(REG_PIVOT_FLOOR, problem.regs[4]);
  endtask

  // result collection
  task automatic expect_no_own_words(string label);
    check(own_index.size() == 0, $sformatf("%s: %0d result words left over from an earlier solve", label,
                                           own_index.size()));
    own_index.delete();
    own_data.delete();
    own_slot.delete();
  endtask

  task automatic collect_solve(input string label, input int timeout, output qpe_words seen);
    longint deadline;
    seen = new();
    seen.start_slot = last_start_slot;
    seen.passing_at_start = passing_words;
    deadline = slot + timeout;
    forever begin
      while (own_index.size() == 0 && slot < deadline) @(slot_done);
      if (own_index.size() == 0) begin
        fail($sformatf("%s: %0d result words, then none for %0d cycles", label, seen.size(), timeout));
        return;
      end
      seen.add(own_index.pop_front(), own_data.pop_front(), '1);
      seen.slot.push_back(own_slot.pop_front());
      seen.passing_at_end = passing_words;
      if (seen.index[seen.size() - 1] == INDEX_SOLVE_CYCLES) return;
      if (seen.size() > 250) begin
        fail($sformatf("%s: more than 250 result words", label));
        return;
      end
    end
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
      bit same;
      same = seen.index[i] === expected.index[i] && (seen.data[i] & expected.mask[i]) === (expected.data[i] & expected.mask[i]);
      checks++;
      if (!same) begin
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

  // status registers against the status words just sent
  task automatic check_status_registers(string label, qpe_words seen);
    logic [31:0] value;
    longint measured;
    logic [31:0] status_mask;
    status_mask = ~(STATUS_BUSY | STATUS_WORDS);
    read_reg(REG_STATUS, value);
    check((value & status_mask) === (seen.value(INDEX_STATUS) & status_mask),
          $sformatf("%s: STATUS reads %h, status word %h", label, value, seen.value(INDEX_STATUS)));
    check((value & STATUS_BUSY) == 0, $sformatf("%s: STATUS.BUSY still set after the last result word", label));
    expect_reg(REG_ITERATIONS, seen.value(INDEX_ITERATIONS), '1, label);
    expect_reg(REG_TRIALS, seen.value(INDEX_TRIALS), '1, label);
    expect_reg(REG_PIVOT_FLAGS, seen.value(INDEX_PIVOT_FLAGS), '1, label);
    read_reg(REG_SOLVE_CYCLES, value);
    check(value === seen.value(INDEX_SOLVE_CYCLES), $sformatf("%s: SOLVE_CYCLES reads %0d, the last word sent %0d",
                                                              label, value, seen.value(INDEX_SOLVE_CYCLES)));
    // the count ends before the last word waits for a free result cycle, so passing words widen the bound
    measured = last_word_delay(seen);
    check(longint'(value) <= measured && longint'(value) + 8 + (seen.passing_at_end - seen.passing_at_start) >= measured,
          $sformatf("%s: SOLVE_CYCLES %0d, but %0d cycles passed from the start word to the last result word",
                    label, value, measured));
  endtask

  // DONE raises irq after the last result word and is cleared by writing 1
  int irq_expected = 0;

  task automatic take_interrupt(string label, qpe_words seen);
    longint done_slot;
    logic [31:0] value;
    int waited;
    done_slot = (seen.size() > 0) ? seen.slot[seen.size() - 1] : slot;
    waited = 0;
    while (irq !== 1'b1 && waited < 64) begin
      next_slot();
      waited++;
    end
    irq_expected++;
    check(irq === 1'b1, $sformatf("%s: irq did not rise after the last result word", label));
    check(irq_rises == irq_expected, $sformatf("%s: %0d irq rises, expected %0d", label, irq_rises, irq_expected));
    check(last_irq_rise_slot >= done_slot && last_irq_rise_slot <= done_slot + 4,
          $sformatf("%s: irq rose in slot %0d, last result word in slot %0d", label, last_irq_rise_slot, done_slot));
    read_reg(REG_IRQ_STATUS, value);
    check(value === 32'h1, $sformatf("%s: IRQ_STATUS reads %h with irq high", label, value));
    write_reg(REG_IRQ_STATUS, 32'h1);
    read_reg(REG_IRQ_STATUS, value);
    check(value === 32'h0, $sformatf("%s: IRQ_STATUS reads %h after the clear", label, value));
    check(irq === 1'b0, $sformatf("%s: irq still high after the clear", label));
  endtask

  // checks after a solve, done by one checker process
  solve_job solve_jobs [$];

  initial begin
    solve_job job;
    forever begin
      @(slot_done);
      if (solve_jobs.size() > 0) begin
        job = solve_jobs.pop_front();
        if (job.expected != null) compare_words(job.label, job.expected, job.seen);
        if (job.registers) check_status_registers(job.label, job.seen);
        if (job.interrupt) take_interrupt(job.label, job.seen);
        job.done = 1'b1;
      end
    end
  end

  task automatic check_solve(string label, qpe_words expected, qpe_words seen, bit registers, bit interrupt);
    solve_job job;
    job = new(label, expected, seen);
    job.registers = registers;
    job.interrupt = interrupt;
    solve_jobs.push_back(job);
    while (!job.done) @(slot_done);
  endtask

  task automatic finish_solve(string label, qpe_words expected, qpe_words seen);
    check_solve(label, expected, seen, 1'b1, 1'b1);
    solves_checked++;
  endtask

  task automatic solve_problem(input qpe_problem problem, input string label, output qpe_words seen,
                               input int warm = -1);
    expect_no_own_words(label);
    write_problem_regs(problem);
    send_problem(problem, warm);
    collect_solve(label, solve_timeout, seen);
    finish_solve(label, problem.expected, seen);
  endtask

  // STATUS early in a solve, once the start word has passed the chain stage
  task automatic check_busy(string label);
    logic [31:0] value;
    wait_slots(8);
    read_reg(REG_STATUS, value);
    check((value & STATUS_BUSY) != 0, $sformatf("%s: STATUS %h lacks BUSY during the solve", label, value));
    check((value & STATUS_OUTCOME) == OUTCOME_NONE, $sformatf("%s: STATUS %h has an outcome during the solve", label,
                                                              value));
    check((value & STATUS_WORDS) == 0, $sformatf("%s: STATUS %h has WORDS set during the solve", label, value));
  endtask

  task automatic check_core_registers_zero(string label);
    expect_reg(REG_STATUS, 32'h0, ~STATUS_WORDS, label);
    expect_reg(REG_ITERATIONS, 32'h0, '1, label);
    expect_reg(REG_TRIALS, 32'h0, '1, label);
    expect_reg(REG_PIVOT_FLAGS, 32'h0, '1, label);
    expect_reg(REG_SOLVE_CYCLES, 32'h0, '1, label);
    expect_reg(REG_ITER_CYCLES, 32'h0, '1, label);
  endtask

  // no result word and no interrupt for a while
  task automatic expect_quiet(string label, int cycles);
    int rises;
    rises = irq_rises;
    wait_slots(cycles);
    check(own_index.size() == 0, $sformatf("%s: %0d unexpected result words", label, own_index.size()));
    check(irq_rises == rises && irq !== 1'b1, $sformatf("%s: unexpected interrupt", label));
    expect_no_own_words(label);
  endtask

  task automatic read_case_checked(string name, ref qpe_problem problems [$]);
    string error;
    read_case(name, problems, error);
    check(error == "" && problems.size() > 0, $sformatf("case %s: %s", name, error));
  endtask

  // bench start and end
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
    if (own_index.size() != 0) fail($sformatf("%0d result words were never claimed", own_index.size()));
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

  // workload: a warm-started stream of full-size problems
  task automatic test_workload();
    qpe_problem problems [$];
    qpe_words seen;
    logic [31:0] config_value;
    logic [31:0] iteration_cycles;
    int lanes;
    int limit;

    read_case_checked("workload", problems);
    scenarios_planned = problems.size() + 1;
    check(problems.size() >= 4, $sformatf("workload has %0d problems", problems.size()));
    power_on_reset();

    read_reg(REG_CONFIG, config_value);
    lanes = int'(config_value[1:0]);
    check(lanes >= 1 && lanes <= 3, $sformatf("CONFIG %h gives %0d lanes", config_value, lanes));
    $display("CONFIG %h: %0d lanes, FMA latency %0d", config_value, lanes, config_value[7:4]);
    $display("FIGURE lanes %0d", lanes);

    write_reg(REG_IRQ_ENABLE, 32'h1);
    write_problem_regs(problems[0]);
    push_problem_data(problems[0], 0, problems[0].address.size() - 1);
    iteration_cycles = 0;

    foreach (problems[k]) begin
      string label;
      label = problems[k].name;
      push_load(engine_id, START_ADDRESS, problems[k].start_data);
      wait_load_drained();
      check_busy(label);

      // next parameters go in during this solve
      if (k + 1 < problems.size()) write_problem_regs(problems[k + 1]);
      collect_solve(label, solve_timeout, seen);
      check_solve(label, problems[k].expected, seen, 1'b0, 1'b0);

      // next data streams in while the host takes the interrupt
      fork
        begin
          check_solve(label, null, seen, 1'b1, 1'b0);
          read_reg(REG_ITER_CYCLES, iteration_cycles);
          check_solve(label, null, seen, 1'b0, 1'b1);
        end
        begin
          if (k + 1 < problems.size()) begin
            push_problem_data(problems[k + 1], 0, problems[k + 1].address.size() - 1);
            wait_load_drained();
          end
        end
      join
      solves_checked++;
      $display("%s: outcome %0d, %0d iterations, SOLVE_CYCLES %0d, ITER_CYCLES %0d", label, seen.outcome(),
               seen.value(INDEX_ITERATIONS), seen.value(INDEX_SOLVE_CYCLES), iteration_cycles);
      scenario_done(label);
    end

    check(problems[problems.size() - 1].size_reg() == 32'h0004_0810, "the last workload problem is not full size");
    check(iteration_cycles != 0, "ITER_CYCLES is zero after the last workload problem");
    if (lanes >= 1) begin
      limit = 12000 + 24000 / lanes;
      check(iteration_cycles <= limit, $sformatf("ITER_CYCLES %0d over the limit %0d for %0d lanes",
                                                 iteration_cycles, limit, lanes));
    end
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    scenario_done("iteration figure");
  endtask

  // idle: the engine waits for a problem with the clocks running
  localparam int IDLE_CYCLES = 5000;
  localparam int LONG_IDLE_CYCLES = 66000;

  task automatic test_idle();
    qpe_problem problems [$];
    qpe_words seen;
    realtime idle_start;
    realtime idle_end;
    int rises;

    read_case_checked("n1", problems);
    scenarios_planned = 3;
    power_on_reset();
    write_problem_regs(problems[0]);
    write_reg(REG_IRQ_ENABLE, 32'h1);
    expect_reg(REG_STATUS, 32'h0, '1, "idle before");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "idle before");

    next_aclk_slot();
    rises = irq_rises;
    idle_start = $realtime;
    wait_slots(IDLE_CYCLES);
    idle_end = $realtime;
    check(own_index.size() == 0, "result words sent while idle");
    check(irq_rises == rises && irq === 1'b0, "irq rose while idle");
    expect_reg(REG_STATUS, 32'h0, '1, "idle after");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "idle after");
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    scenario_done("idle window");

    foreach (problems[k]) solve_problem(problems[k], {"after idle ", problems[k].name}, seen);
    scenario_done("solve after idle");

    // the iteration timer keeps counting while idle and carries into its upper half
    rises = irq_rises;
    wait_slots(LONG_IDLE_CYCLES);
    check(own_index.size() == 0 && irq_rises == rises, "result words or irq during the long idle period");
    expect_reg(REG_STATUS, expected_status(problems[0]), ~STATUS_WORDS, "after the long idle period");
    expect_reg(REG_ITER_CYCLES, 32'h0, '1, "after the long idle period");
    foreach (problems[k]) solve_problem(problems[k], {"after a long idle period ", problems[k].name}, seen);
    scenario_done("solve after a long idle period");
  endtask

  // every small case against its vectors
  task automatic test_cases(string names [$]);
    qpe_problem problems [$];

    scenarios_planned = names.size();
    power_on_reset();
    write_reg(REG_IRQ_ENABLE, 32'h1);
    foreach (names[n]) begin
      problems.delete();
      read_case_checked(names[n], problems);
      if (problems.size() == 0) continue;

      // every case starts from a state without stored duals
      if (problems[0].warm()) hold_core_reset(8);

      foreach (problems[k]) begin
        qpe_words seen;
        logic [31:0] value;
        string label;
        label = problems[k].name;
        expect_no_own_words(label);
        write_problem_regs(problems[k]);
        push_problem_data(problems[k], 0, problems[k].address.size() - 1);
        wait_load_drained();
        wait_slots(2);
        read_reg(REG_STATUS, value);
        check(int'(value[26:16]) == problems[k].address.size(), $sformatf("%s: STATUS.WORDS %0d after %0d words",
                                                                          label, value[26:16],
                                                                          problems[k].address.size()));
        send_start(problems[k].warm());
        if (problems[k].expected.primal_words() > 0) check_busy(label);
        collect_solve(label, solve_timeout, seen);
        finish_solve(label, problems[k].expected, seen);
        $display("%s: outcome %0d, %0d iterations, SOLVE_CYCLES %0d", label, seen.outcome(),
                 seen.value(INDEX_ITERATIONS), seen.value(INDEX_SOLVE_CYCLES));
      end
      scenario_done(names[n]);
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    qpe_problem small_problems [$];
    qpe_problem other_problems [$];
    qpe_problem problem;
    qpe_problem other;
    qpe_words seen;
    qpe_words expected;
    logic [31:0] value;
    longint reference_cycles;
    longint start;
    int rises;

    read_case_checked("small", small_problems);
    read_case_checked("n1", other_problems);
    scenarios_planned = 8;
    problem = first_cold(small_problems);
    if (problem == null || other_problems.size() == 0) begin
      fail("reset_core needs a cold small problem and n1");
      return;
    end
    other = other_problems[0];
    power_on_reset();
    write_reg(REG_IRQ_ENABLE, 32'h1);

    solve_problem(problem, {problem.name, " reference"}, seen);
    reference_cycles = last_word_delay(seen);
    scenario_done("reference solve");

    // traffic on both chains and two AXI4-Lite transfers open
    idle_junk = 1'b1;
    load_fill_percent = 40;
    result_fill_percent = 40;
    write_problem_regs(problem);
    send_problem(problem);
    start = last_start_slot;
    wait_until_slot(start + first_word_delay(seen) / 2);

    axi_acquire();
    next_aclk_slot();
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    s_axi_awaddr <= REG_ITER_LIMIT;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0033;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= REG_GRAD_TOL;
    s_axi_arvalid <= 1'b1;
    check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1,
          "slave not ready for the transfers left open across the core reset");
    next_aclk_slot();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    next_aclk_slot();
    check(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1, "responses of the open transfers not pending");

    rises = irq_rises;
    check(own_index.size() == 0, "result words before the core reset");
    set_core_reset(1'b0);
    wait_slots(8);
    check(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1, "the core reset dropped a pending AXI4-Lite response");
    next_aclk_slot();
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    check(s_axi_bresp === RESP_OKAY, "write left open across the core reset not answered OKAY");
    check(s_axi_rresp === RESP_OKAY && s_axi_rdata === problem.regs[2],
          $sformatf("read left open across the core reset returned %h %b", s_axi_rdata, s_axi_rresp));
    next_aclk_slot();
    axi_busy = 1'b0;
    check_core_registers_zero("in core reset");
    expect_reg(REG_STATUS, 32'h0, '1, "in core reset");

    // words at E0 and E1 are discarded, the word at E2 is taken and passed
    next_slot();
    push_load(engine_id, 10'h010, 64'h1111_2222_3333_4444);
    push_load(engine_id, 10'h011, 64'h5555_6666_7777_8888);
    push_load(engine_id, 10'h012, 64'h9999_AAAA_BBBB_CCCC);
    push_load(other_engine(), 10'h013, 64'hDDDD_EEEE_FFFF_0000);
    push_result(other_engine(), 8'h21, 32'hA5A5_0001);
    push_result(other_engine(), 8'h22, 32'hA5A5_0002);
    push_result(other_engine(), 8'h23, 32'hA5A5_0003);
    push_result(other_engine(), 8'h24, 32'hA5A5_0004);
    set_core_reset(1'b1);
    next_slot();
    check(core_high_edges == 1 && load_history[int'(slot % 8)].tag == {engine_id, 10'h010},
          "bench misplaced the words around E0");
    wait_slots(20);
    read_reg(REG_STATUS, value);
    check(value === 32'h0001_0000, $sformatf("STATUS %h after words at E0, E1 and E2, expected WORDS 1 alone", value));

    // the solve in progress is lost
    wait_until_slot(start + 2 * reference_cycles + 500);
    check(own_index.size() == 0, "the solve lost in the core reset sent result words");
    check(irq_rises == rises, "the solve lost in the core reset raised irq");
    expect_no_own_words("after core reset");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "after core reset");

    // register file unchanged
    expect_reg(REG_SIZE, problem.regs[0], '1, "register file after core reset");
    expect_reg(REG_ITER_LIMIT, 32'h0000_0033, '1, "register file after core reset");
    expect_reg(REG_GRAD_TOL, problem.regs[2], '1, "register file after core reset");
    expect_reg(REG_ARMIJO_C, problem.regs[3], '1, "register file after core reset");
    expect_reg(REG_PIVOT_FLOOR, problem.regs[4], '1, "register file after core reset");
    expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "register file after core reset");
    scenario_done("core reset in mid-solve");

    // a warm start after the reset runs cold
    expected = problem.expected.copy();
    check((expected.mask_of(INDEX_STATUS) & STATUS_WARM_FALLBACK) != 0, "STATUS mask leaves out WARM_FALLBACK");
    expected.set_value(INDEX_STATUS, expected.value(INDEX_STATUS) | STATUS_WARM_FALLBACK);
    write_problem_regs(problem);
    send_problem(problem, 1);
    collect_solve("warm start after core reset", solve_timeout, seen);
    finish_solve("warm start after core reset", expected, seen);
    scenario_done("warm start after core reset");

    solve_problem(other, {other.name, " after core reset"}, seen);
    scenario_done("other problem after core reset");

    // four-cycle reset after a completed solve, with other engines' words at E0 to E3
    solve_problem(problem, {problem.name, " before the short reset"}, seen);
    read_reg(REG_SOLVE_CYCLES, value);
    check(value != 0, "SOLVE_CYCLES zero before the short reset");
    read_reg(REG_STATUS, value);
    check(value != 0, "STATUS zero before the short reset");
    next_slot();
    hold_core_reset(4);
    push_load(other_engine(), 10'h020, 64'h0123_4567_89AB_CDEF);
    push_load(other_engine(), 10'h021, 64'hFEDC_BA98_7654_3210);
    push_load(other_engine(), 10'h022, 64'h0F0F_0F0F_F0F0_F0F0);
    push_load(other_engine(), 10'h023, 64'h3C3C_3C3C_C3C3_C3C3);
    push_result(other_engine(), 8'h31, 32'h5A5A_0001);
    push_result(other_engine(), 8'h32, 32'h5A5A_0002);
    push_result(other_engine(), 8'h33, 32'h5A5A_0003);
    push_result(other_engine(), 8'h34, 32'h5A5A_0004);
    next_slot();
    check(core_high_edges == 1, "bench misplaced the words around E0 after the short reset");
    wait_slots(20);
    check_core_registers_zero("after the four-cycle core reset");
    scenario_done("four-cycle core reset");

    write_problem_regs(problem);
    send_problem(problem);
    collect_solve({problem.name, " after the short reset"}, solve_timeout, seen);
    finish_solve({problem.name, " after the short reset"}, problem.expected, seen);
    load_fill_percent = 0;
    result_fill_percent = 0;
    scenario_done("solve after the four-cycle reset");

    // four-cycle resets while the lane streams terms, each followed by a solve compared word for word
    for (int eighth = 4; eighth <= 5; eighth++) begin
      string label;
      label = $sformatf("%s after a reset at %0d/8 of the solve", problem.name, eighth);
      rises = irq_rises;
      write_problem_regs(problem);
      send_problem(problem);
      start = last_start_slot;
      wait_until_slot(start + reference_cycles * eighth / 8);
      check(own_index.size() == 0 && irq_rises == rises, {label, ": the solve ended before the reset"});
      hold_core_reset(4);
      wait_slots(20);
      check(own_index.size() == 0 && irq_rises == rises, {label, ": the lost solve sent words or raised irq"});
      expect_no_own_words(label);
      solve_problem(problem, label, seen);
    end
    scenario_done("four-cycle resets with the lane busy");

    // test_mode bypasses the synchroniser, so the word at E0 is already taken and passed
    next_slot();
    set_test_mode(1'b1);
    hold_core_reset(4);
    release_edges = 1;
    push_load(engine_id, 10'h030, 64'h0202_0303_0404_0505);
    push_load(other_engine(), 10'h031, 64'h0606_0707_0808_0909);
    push_result(other_engine(), 8'h41, 32'h3C3C_0001);
    push_result(other_engine(), 8'h42, 32'h3C3C_0002);
    next_slot();
    check(core_high_edges == 1 && load_history[int'(slot % 8)].tag == {engine_id, 10'h030},
          "bench misplaced the words around E0 in test mode");
    wait_slots(20);
    read_reg(REG_STATUS, value);
    check(value === 32'h0001_0000, $sformatf("STATUS %h after a word at E0 in test mode, expected WORDS 1", value));

    // the same bypass lets the slave's readies rise at E0
    axi_acquire();
    set_axi_reset(1'b0, 1'b1);
    wait_slots(8);
    set_axi_reset(1'b1, 1'b1);
    next_aclk_slot();
    check(s_axi_awready === 1'b0 && s_axi_arready === 1'b0, "test mode: a ready is high before E0");
    next_aclk_slot();
    check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1,
          "test mode: the readies did not rise at E0 after aresetn");
    axi_busy = 1'b0;
    write_reg(REG_IRQ_ENABLE, 32'h1);
    set_test_mode(1'b0);
    wait_slots(4);
    release_edges = 3;
    write_problem_regs(problem);
    send_problem(problem);
    collect_solve({problem.name, " after a reset in test mode"}, solve_timeout, seen);
    finish_solve({problem.name, " after a reset in test mode"}, problem.expected, seen);
    scenario_done("core reset in test mode");
  endtask

  // requests presented from the release on complete their first handshake at E3
  task automatic release_axi_reset_checked(string label, bit after_aclk_edge, logic [11:0] read_address,
                                           logic [31:0] read_expected, logic [11:0] write_address,
                                           logic [31:0] write_value);
    s_axi_awaddr <= write_address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= write_value;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= read_address;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    set_axi_reset(1'b1, after_aclk_edge);
    for (int e = 0; e < 3; e++) begin
      next_aclk_slot();
      check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0,
            $sformatf("%s: a ready is high at E%0d", label, e));
      check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, $sformatf("%s: a response at E%0d", label, e));
    end
    next_aclk_slot();
    check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1,
          $sformatf("%s: first handshake not at E3 (awready %b, wready %b, arready %b)", label, s_axi_awready,
                    s_axi_wready, s_axi_arready));
    check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, $sformatf("%s: a response at E3", label));
    next_aclk_slot();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    check(s_axi_rvalid === 1'b1 && s_axi_rresp === RESP_OKAY && s_axi_rdata === read_expected,
          $sformatf("%s: read at E3 returned %h %b, expected %h", label, s_axi_rdata, s_axi_rresp, read_expected));
    next_aclk_slot();
    check(s_axi_bvalid === 1'b1 && s_axi_bresp === RESP_OKAY, $sformatf("%s: write at E3 not answered", label));
    next_aclk_slot();
  endtask

  // aresetn alone, during reset every ready and response stays low
  task automatic hold_axi_reset_checked(string label, bit after_aclk_edge, longint until_slot);
    set_axi_reset(1'b0, after_aclk_edge);
    s_axi_awaddr <= REG_ITER_LIMIT;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0077;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= REG_SIZE;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    do begin
      next_aclk_slot();
      check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0,
            $sformatf("%s: slave ready during reset", label));
      check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0 && irq === 1'b0,
            $sformatf("%s: response or irq during reset", label));
    end while (slot < until_slot);
  endtask

  task automatic expect_register_reset_values(string label);
    expect_reg(REG_CTRL, 32'h0, '1, label);
    expect_reg(REG_SIZE, RESET_SIZE, '1, label);
    expect_reg(REG_ITER_LIMIT, RESET_ITER_LIMIT, '1, label);
    expect_reg(REG_GRAD_TOL, RESET_GRAD_TOL, '1, label);
    expect_reg(REG_ARMIJO_C, RESET_ARMIJO_C, '1, label);
    expect_reg(REG_PIVOT_FLOOR, RESET_PIVOT_FLOOR, '1, label);
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, label);
  endtask

  // aresetn alone in mid-solve and in mid-transfer
  task automatic test_reset_axi();
    qpe_problem small_problems [$];
    qpe_problem problem;
    qpe_words seen;
    qpe_words reference;
    logic [31:0] value;
    logic [1:0] response;
    longint start;
    longint reset_from;
    longint reset_until;
    bit parity;
    int rises;
    int words_before;

    read_case_checked("small", small_problems);
    scenarios_planned = 5;
    problem = first_cold(small_problems);
    if (problem == null) begin
      fail("reset_axi needs a cold small problem");
      return;
    end
    power_on_reset();
    write_reg(REG_IRQ_ENABLE, 32'h1);
    solve_problem(problem, {problem.name, " reference"}, reference);
    parity = aclk_edge_history[int'(last_start_slot % 8)];
    scenario_done("reference solve");

    // a write address held and a read response pending when aresetn falls
    send_start_aligned(1'b0, parity);
    start = last_start_slot;
    words_before = own_words_total;
    wait_until_slot(start + first_word_delay(reference) / 3);
    axi_acquire();
    next_aclk_slot();
    s_axi_rready <= 1'b0;
    s_axi_awaddr <= REG_GRAD_TOL;
    s_axi_awvalid <= 1'b1;
    s_axi_araddr <= REG_SIZE;
    s_axi_arvalid <= 1'b1;
    check(s_axi_awready === 1'b1 && s_axi_arready === 1'b1, "slave not ready before aresetn");
    next_aclk_slot();
    s_axi_awvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    check(s_axi_rvalid === 1'b1 && s_axi_bvalid === 1'b0, "read response not pending before aresetn");
    hold_axi_reset_checked("aresetn in mid-solve", 1'b1, slot + 16);
    release_axi_reset_checked("aresetn in mid-solve", 1'b1, REG_SIZE, RESET_SIZE, REG_IRQ_ENABLE, 32'h1);
    axi_busy = 1'b0;
    check(own_words_total == words_before, "aresetn was not in mid-solve");
    expect_reg(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_OUTCOME, "core during aresetn");
    expect_register_reset_values("after aresetn in mid-solve");
    expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "after aresetn in mid-solve");
    collect_solve("solve across aresetn", solve_timeout, seen);
    finish_solve("solve across aresetn", problem.expected, seen);
    scenario_done("aresetn in mid-solve");

    // the done event falls inside aresetn and is lost, the results still leave
    write_problem_regs(problem);
    send_start_aligned(1'b0, parity);
    start = last_start_slot;
    wait_until_slot(start + last_word_delay(reference) - 40);
    axi_acquire();
    next_aclk_slot();
    s_axi_bready <= 1'b0;
    s_axi_awaddr <= REG_ITER_LIMIT;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h0000_0055;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    next_aclk_slot();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    next_aclk_slot();
    check(s_axi_bvalid === 1'b1, "write response not pending before aresetn");
    rises = irq_rises;
    reset_from = slot;
    hold_axi_reset_checked("aresetn over the done event", 1'b0, start + last_word_delay(reference) + 40);
    reset_until = slot;
    release_axi_reset_checked("aresetn over the done event", 1'b0, REG_IRQ_STATUS, 32'h0, REG_IRQ_ENABLE, 32'h1);
    axi_busy = 1'b0;
    collect_solve("solve with done inside aresetn", solve_timeout, seen);
    check_solve("solve with done inside aresetn", problem.expected, seen, 1'b0, 1'b0);
    check(seen.size() > 0 && seen.slot[seen.size() - 1] > reset_from + 4 && seen.slot[seen.size() - 1] < reset_until,
          "the last result word did not fall inside aresetn, so the lost done event was not tested");
    wait_slots(16);
    check(irq_rises == rises && irq === 1'b0, "a done event inside aresetn raised irq");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "done event inside aresetn");
    expect_reg(REG_ITER_LIMIT, RESET_ITER_LIMIT, '1, "write answered during aresetn");
    check_solve("solve with done inside aresetn", null, seen, 1'b1, 1'b0);
    solves_checked++;
    scenario_done("done event inside aresetn");

    // register file rules
    write_problem_regs(problem);
    axi_write(REG_GRAD_TOL, 32'hA1B2_C3D4, 4'b0101, response);
    check(response === RESP_OKAY, "strobed write not answered OKAY");
    expect_reg(REG_GRAD_TOL, {problem.regs[2][31:24], 8'hB2, problem.regs[2][15:8], 8'hD4}, '1, "WSTRB");
    write_reg(REG_GRAD_TOL, problem.regs[2]);
    axi_read(12'h03C, value, response);
    check(response === RESP_SLVERR && value === 32'h0, $sformatf("read of 03C returned %h %b", value, response));
    axi_read(12'hFFC, value, response);
    check(response === RESP_SLVERR && value === 32'h0, $sformatf("read of FFC returned %h %b", value, response));
    // address bits [1:0] are not decoded, so 00A is SIZE
    axi_read(12'h00A, value, response);
    check(response === RESP_OKAY && value === problem.regs[0], $sformatf("read of 00A returned %h %b", value, response));
    axi_write(12'h03C, 32'hFFFF_FFFF, 4'hF, response);
    check(response === RESP_SLVERR, $sformatf("write to 03C answered %b", response));
    expect_reg(REG_GRAD_TOL, problem.regs[2], '1, "after a write to an unused address");
    expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "after a write to an unused address");
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL");
    read_reg(REG_CONFIG, value);
    axi_write(REG_CONFIG, ~value, 4'hF, response);
    expect_reg(REG_CONFIG, value, '1, "write to CONFIG");
    read_reg(REG_STATUS, value);
    axi_write(REG_STATUS, ~value, 4'hF, response);
    expect_reg(REG_STATUS, value, '1, "write to STATUS");

    // each byte lane of the other parameter registers alone
    axi_write(REG_SIZE, 32'hFFFF_FF03, 4'b0001, response);
    expect_reg(REG_SIZE, {problem.regs[0][31:8], 8'h03}, '1, "SIZE byte 0");
    axi_write(REG_SIZE, 32'hFFFF_07FF, 4'b0010, response);
    expect_reg(REG_SIZE, {problem.regs[0][31:16], 8'h07, 8'h03}, '1, "SIZE byte 1");
    axi_write(REG_SIZE, 32'hFF02_FFFF, 4'b0100, response);
    expect_reg(REG_SIZE, {problem.regs[0][31:24], 8'h02, 8'h07, 8'h03}, '1, "SIZE byte 2");
    axi_write(REG_ITER_LIMIT, 32'hFFFF_1234, 4'b0010, response);
    expect_reg(REG_ITER_LIMIT, {16'h0, 8'h12, problem.regs[1][7:0]}, '1, "ITER_LIMIT byte 1");
    axi_write(REG_ITER_LIMIT, 32'hFFFF_5678, 4'b1101, response);
    expect_reg(REG_ITER_LIMIT, 32'h0000_1278, '1, "ITER_LIMIT byte 0");
    axi_write(REG_ARMIJO_C, 32'h1122_3344, 4'b1010, response);
    expect_reg(REG_ARMIJO_C, {8'h11, problem.regs[3][23:16], 8'h33, problem.regs[3][7:0]}, '1, "ARMIJO_C strobes");
    axi_write(REG_PIVOT_FLOOR, 32'h5566_7788, 4'b0101, response);
    expect_reg(REG_PIVOT_FLOOR, {problem.regs[4][31:24], 8'h66, problem.regs[4][15:8], 8'h88}, '1,
               "PIVOT_FLOOR strobes");
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'b1110, response);
    expect_reg(REG_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE without byte 0");

    // address and data in separate handshakes, in both orders
    axi_write_split(REG_GRAD_TOL, 32'h3F00_0001, 1'b1, 2, response);
    check(response === RESP_OKAY, "address-first write not answered OKAY");
    expect_reg(REG_GRAD_TOL, 32'h3F00_0001, '1, "address-first write");
    axi_write_split(REG_ARMIJO_C, 32'h3E00_0002, 1'b0, 3, response);
    check(response === RESP_OKAY, "data-first write not answered OKAY");
    expect_reg(REG_ARMIJO_C, 32'h3E00_0002, '1, "data-first write");
    expect_reg(REG_GRAD_TOL, 32'h3F00_0001, '1, "data-first write to another register");
    axi_write_split(12'h040, 32'h1, 1'b1, 1, response);
    check(response === RESP_SLVERR, $sformatf("address-first write to 040 answered %b", response));
    write_problem_regs(problem);

    // read of a register at the edge where a write to it takes effect
    axi_acquire();
    next_aclk_slot();
    s_axi_awaddr <= REG_IRQ_ENABLE;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= 32'h0;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1, "slave not ready");
    next_aclk_slot();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_araddr <= REG_IRQ_ENABLE;
    s_axi_arvalid <= 1'b1;
    check(s_axi_arready === 1'b1, "slave not ready for a read beside a write");
    next_aclk_slot();
    s_axi_arvalid <= 1'b0;
    check(s_axi_rvalid === 1'b1 && s_axi_rdata === 32'h1 && s_axi_bvalid === 1'b1,
          $sformatf("read at the edge of a write returned %h, expected the old value 1", s_axi_rdata));
    next_aclk_slot();
    axi_busy = 1'b0;
    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "after the same-edge write");
    write_reg(REG_IRQ_ENABLE, 32'h1);
    scenario_done("register file rules");

    write_problem_regs(problem);
    send_problem(problem);
    collect_solve({problem.name, " after the AXI4-Lite resets"}, solve_timeout, seen);
    finish_solve({problem.name, " after the AXI4-Lite resets"}, problem.expected, seen);
    scenario_done("solve after the AXI4-Lite resets");
  endtask

  // chains under full traffic
  task automatic test_chains();
    qpe_problem small_problems [$];
    qpe_problem other_problems [$];
    qpe_problem problem;
    qpe_problem other;
    qpe_words seen;
    logic [31:0] value;
    longint burst_start;
    int first_total;

    read_case_checked("small", small_problems);
    read_case_checked("n1", other_problems);
    scenarios_planned = 4;
    problem = first_cold(small_problems);
    if (problem == null || other_problems.size() == 0) begin
      fail("chains needs a cold small problem and n1");
      return;
    end
    other = (small_problems.size() > 1 && !small_problems[1].warm()) ? small_problems[1] : other_problems[0];
    power_on_reset();
    write_reg(REG_IRQ_ENABLE, 32'h1);
    idle_junk = 1'b1;

    // every cycle valid, none for this engine
    load_fill_percent = 100;
    wait_slots(600);
    check(own_index.size() == 0, "result words while only other engines' words passed");
    read_reg(REG_STATUS, value);
    check(value === 32'h0, $sformatf("STATUS %h after other engines' words alone", value));
    scenario_done("full-rate pass-through");

    // own words among other engines' words, busy result chain
    load_queue_percent = 50;
    result_fill_percent = 75;
    solve_problem(problem, {problem.name, " under traffic"}, seen);
    scenario_done("solve under traffic");

    // result chain full for 300 cycles once the results have begun
    load_queue_percent = 100;
    result_fill_percent = 0;
    write_problem_regs(problem);
    send_start(problem.warm());
    first_total = own_words_total;
    fork
      collect_solve({problem.name, " against a full result chain"}, solve_timeout, seen);
      begin
        while (own_words_total == first_total) next_slot();
        result_fill_percent = 100;
        burst_start = slot;
        wait_slots(300);
        result_fill_percent = 60;
      end
    join
    for (int i = 0; i < seen.size(); i++) begin
      check(!(seen.slot[i] > burst_start + 2 && seen.slot[i] <= burst_start + 300),
            $sformatf("result word %0d placed in slot %0d while the result chain was full", i, seen.slot[i]));
    end
    finish_solve({problem.name, " against a full result chain"}, problem.expected, seen);
    scenario_done("results against a full result chain");

    result_fill_percent = 75;
    load_queue_percent = 30;
    solve_problem(other, {other.name, " under traffic"}, seen);
    load_fill_percent = 0;
    result_fill_percent = 0;
    scenario_done("second problem under traffic");
  endtask

  // abort command
  task automatic abort_at(longint target);
    axi_job job;
    job = new(1'b1, REG_CTRL, 32'h1);
    job.not_before = target;
    job.label = "abort";
    run_axi(job);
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
            $sformatf("%s: gmax %h and d %h are not those of the starting duals (%h, %h)", label,
                      seen.value(INDEX_GMAX), seen.value(INDEX_DUAL), at_start.value(INDEX_GMAX),
                      at_start.value(INDEX_DUAL)));
    end else if (accepted == iterations_at_end) begin
      check(seen.value(INDEX_GMAX) === at_end.value(INDEX_GMAX) && seen.value(INDEX_DUAL) === at_end.value(INDEX_DUAL),
            $sformatf("%s: gmax %h and d %h are not those after %0d iterations", label, seen.value(INDEX_GMAX),
                      seen.value(INDEX_DUAL), accepted));
    end
    return accepted;
  endfunction

  task automatic abort_and_restart(input string label, input qpe_problem problem, input longint delay,
                                   input bit parity, input qpe_words at_start, input qpe_words at_end,
                                   output int accepted, output logic [31:0] trials);
    qpe_words seen;
    logic [31:0] limit;
    limit = problem.regs[1];
    write_reg(REG_ITER_LIMIT, limit);
    send_start_aligned(1'b0, parity);
    abort_at(last_start_slot + delay);
    collect_solve(label, solve_timeout, seen);
    accepted = check_aborted(label, seen, at_start, at_end, int'(at_end.value(INDEX_ITERATIONS)));
    trials = seen.value(INDEX_TRIALS);
    check_solve(label, null, seen, 1'b1, 1'b1);
    solves_checked++;
    $display("%s: abort %0d cycles after the start, %0d iterations and %0d trials before it", label, delay,
             accepted, trials[15:0]);

    write_reg(REG_ITER_LIMIT, limit - 32'(accepted));
    send_start(1'b1);
    collect_solve({label, " restart"}, solve_timeout, seen);
    finish_solve({label, " restart"}, restart_expectation(problem, accepted), seen);
    check((seen.value(INDEX_STATUS) & STATUS_WARM_FALLBACK) == 0, $sformatf("%s: the abort lost the duals", label));
  endtask

  task automatic test_abort();
    qpe_problem limit_problems [$];
    qpe_problem search_problems [$];
    qpe_problem problem;
    qpe_problem search;
    qpe_words reference;
    qpe_words probe;
    qpe_words search_reference;
    qpe_words search_probe;
    qpe_words seen;
    logic [31:0] value;
    logic [31:0] trials;
    longint early;
    longint late;
    longint delay;
    longint start;
    longint repeat_delay;
    real fractions [7];
    bit parities [7];
    real low;
    real high;
    real fraction;
    int accepted;
    int words_before;
    bit landed;

    read_case_checked("iteration_limit", limit_problems);
    read_case_checked("line_search_fail", search_problems);
    scenarios_planned = 8;
    if (limit_problems.size() == 0 || search_problems.size() == 0) return;
    problem = limit_problems[0];
    search = search_problems[0];
    power_on_reset();
    write_reg(REG_IRQ_ENABLE, 32'h1);

    // first result word with ITER_LIMIT 1 and 0 brackets the first iteration
    solve_problem(problem, {problem.name, " reference"}, reference);
    late = first_word_delay(reference);
    write_reg(REG_ITER_LIMIT, 32'h0);
    send_start(1'b0);
    collect_solve("zero-iteration probe", solve_timeout, probe);
    early = first_word_delay(probe);
    check(probe.outcome() == OUTCOME_ITERATION_LIMIT && probe.value(INDEX_ITERATIONS) == 0,
          $sformatf("zero-iteration probe ended with STATUS %h", probe.value(INDEX_STATUS)));
    check(probe.primal_words() == reference.primal_words(), "zero-iteration probe sent another number of words");
    check_solve("zero-iteration probe", null, probe, 1'b1, 1'b1);
    check(late > early + 50, $sformatf("first iteration spans %0d to %0d cycles, too short to aim at", early, late));
    $display("first iteration between %0d and %0d cycles after the start word", early, late);
    scenario_done("reference and zero-iteration probe");

    // aborts across the first iteration, one point in both aclk phases
    fractions = '{-1.0, 0.1, 0.3, 0.5, 0.5, 0.7, 0.9};
    parities = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    foreach (fractions[i]) begin
      delay = (fractions[i] < 0.0) ? 2 : early + longint'(fractions[i] * real'(late - early));
      abort_and_restart($sformatf("abort %0d", i), problem, delay, parities[i], probe, reference, accepted, trials);
    end
    scenario_done("aborts across an iteration");

    // the only iteration accepts its first trial, so a trial counted before an abort was also accepted
    check(reference.value(INDEX_TRIALS) == 32'h0001_0001 && reference.value(INDEX_ITERATIONS) == 1,
          "iteration_limit vectors do not accept the first trial of one iteration");
    write_reg(REG_ITER_LIMIT, problem.regs[1]);
    for (int point = 0; point < 12; point++) begin
      string label;
      qpe_words aborted;
      label = $sformatf("abort late in the iteration %0d", point);
      delay = early + longint'((0.66 + 0.02 * real'(point)) * real'(late - early));
      send_start_aligned(1'b0, point[0]);
      abort_at(last_start_slot + delay);
      collect_solve(label, solve_timeout, aborted);
      accepted = check_aborted(label, aborted, probe, reference, 1);
      trials = aborted.value(INDEX_TRIALS);
      check(trials === {12'd0, 4'(accepted), 16'(accepted)},
            $sformatf("%s: TRIALS %h after %0d accepted iterations", label, trials, accepted));
      check_solve(label, null, aborted, 1'b1, 1'b1);
      solves_checked++;
    end
    scenario_done("aborts before and after the first trial");

    // abort inside a failing line search, found by bisection on the trial count
    solve_problem(search, {search.name, " reference"}, search_reference);
    late = first_word_delay(search_reference);
    write_reg(REG_ITER_LIMIT, 32'h0);
    send_start(1'b0);
    collect_solve("line search probe", solve_timeout, search_probe);
    early = first_word_delay(search_probe);
    check_solve("line search probe", null, search_probe, 1'b1, 1'b1);
    write_reg(REG_ITER_LIMIT, search.regs[1]);
    low = 0.0;
    high = 1.0;
    fraction = 0.7;
    landed = 1'b0;
    for (int attempt = 0; attempt < 6 && !landed; attempt++) begin
      string label;
      label = $sformatf("line search abort %0d", attempt);
      delay = early + longint'(fraction * real'(late - early));
      send_start_aligned(1'b0, attempt[0]);
      abort_at(last_start_slot + delay);
      collect_solve(label, solve_timeout, seen);
      if (seen.size() > 0 && seen.index[0] == INDEX_STATUS) begin
        accepted = check_aborted(label, seen, search_probe, search_reference,
                                 int'(search_reference.value(INDEX_ITERATIONS)));
        trials = seen.value(INDEX_TRIALS);
        check_solve(label, null, seen, 1'b1, 1'b1);
        solves_checked++;
        $display("%s: at %0d cycles, %0d trials before the abort", label, delay, trials[15:0]);
        if (trials[15:0] >= 1 && trials[15:0] <= 7) begin
          landed = 1'b1;
          write_reg(REG_ITER_LIMIT, search.regs[1] - 32'(accepted));
          send_start(1'b1);
          collect_solve({label, " restart"}, solve_timeout, seen);
          finish_solve({label, " restart"}, restart_expectation(search, accepted), seen);
          write_reg(REG_ITER_LIMIT, search.regs[1]);
        end else begin
          low = fraction;
        end
      end else begin
        finish_solve({label, " decided before the abort"}, search.expected, seen);
        high = fraction;
      end
      fraction = (low + high) / 2.0;
    end
    check(landed, "no abort landed inside the failing line search");
    scenario_done("abort in the line search");

    // abort once the result words have begun
    solve_problem(problem, {problem.name, " reload"}, seen);
    send_start(1'b0);
    words_before = own_words_total;
    fork
      collect_solve("abort during the result words", solve_timeout, seen);
      begin
        while (own_words_total == words_before) next_slot();
        abort_at(slot);
      end
    join
    finish_solve("abort during the result words", problem.expected, seen);
    scenario_done("abort during the result words");

    // abort while idle
    read_reg(REG_STATUS, value);
    abort_at(slot + 4);
    expect_quiet("abort while idle", 400);
    expect_reg(REG_STATUS, value, '1, "abort while idle");
    send_start(1'b0);
    collect_solve("solve after an idle abort", solve_timeout, seen);
    finish_solve("solve after an idle abort", problem.expected, seen);
    scenario_done("abort while idle");

    // a second abort in the same solve changes nothing
    send_start_aligned(1'b0, 1'b1);
    abort_at(last_start_slot + 2);
    abort_at(slot + 6);
    collect_solve("two aborts", solve_timeout, seen);
    accepted = check_aborted("two aborts", seen, probe, reference, int'(reference.value(INDEX_ITERATIONS)));
    check_solve("two aborts", null, seen, 1'b1, 1'b1);
    solves_checked++;
    expect_quiet("after two aborts", 400);
    send_start(1'b0);
    collect_solve("solve after two aborts", solve_timeout, seen);
    finish_solve("solve after two aborts", problem.expected, seen);
    repeat_delay = last_word_delay(seen);
    scenario_done("two aborts in one solve");

    // a start word in the first idle cycle opens a solve that an abort still stops
    send_start(1'b0);
    start = last_start_slot;
    fork
      collect_solve("solve before a start in the first idle cycle", solve_timeout, seen);
      begin
        wait_until_slot(start + repeat_delay - 3);
        push_load(engine_id, START_ADDRESS, 64'h0);
      end
    join
    check(seen.size() > 0 && last_start_slot == seen.slot[seen.size() - 1] - 2,
          $sformatf("start word in slot %0d, last result word in slot %0d, so not in the first idle cycle",
                    last_start_slot, seen.size() > 0 ? seen.slot[seen.size() - 1] : 0));
    // the next solve is already running, so its registers are read after the abort
    check_solve("solve before a start in the first idle cycle", problem.expected, seen, 1'b0, 1'b1);
    solves_checked++;
    abort_at(slot);
    collect_solve("abort after a start in the first idle cycle", solve_timeout, seen);
    accepted = check_aborted("abort after a start in the first idle cycle", seen, probe, reference, 1);
    check_solve("abort after a start in the first idle cycle", null, seen, 1'b1, 1'b1);
    solves_checked++;
    scenario_done("start word in the first idle cycle");
  endtask

  // done event and interrupt clear
  task automatic test_irq();
    qpe_problem problems [$];
    qpe_problem problem;
    qpe_words seen;
    axi_job job;
    logic [31:0] value;
    longint delta;
    longint target;

    read_case_checked("n1", problems);
    scenarios_planned = 3;
    if (problems.size() == 0) return;
    problem = problems[0];
    power_on_reset();
    write_problem_regs(problem);
    write_reg(REG_IRQ_ENABLE, 32'h1);
    push_problem_data(problem, 0, problem.address.size() - 1);
    wait_load_drained();

    for (int parity = 0; parity < 2; parity++) begin
      string label;

      // the edge that sets DONE
      label = $sformatf("phase %0d", parity);
      send_start_aligned(problem.warm(), parity[0]);
      collect_solve(label, solve_timeout, seen);
      check_solve(label, problem.expected, seen, 1'b0, 1'b0);
      wait_slots(8);
      delta = last_irq_rise_slot - last_start_slot;
      check_solve(label, null, seen, 1'b1, 1'b1);
      solves_checked++;
      $display("%s: irq first seen %0d cycles after the start word", label, delta);

      // clear at the edge that sets DONE: DONE stays set
      label = $sformatf("phase %0d clear at the done edge", parity);
      send_start_aligned(problem.warm(), parity[0]);
      target = last_start_slot + delta - 1;
      fork
        collect_solve(label, solve_timeout, seen);
        begin
          job = new(1'b1, REG_IRQ_STATUS, 32'h1);
          job.not_before = target - 2;
          run_axi(job);
          check(job.handshake_edge == target, $sformatf("%s: clear landed at %0d, not at the done edge %0d", label,
                                                        job.handshake_edge, target));
        end
      join
      check_solve(label, problem.expected, seen, 1'b0, 1'b0);
      wait_slots(8);
      irq_expected++;
      check(irq === 1'b1 && irq_rises == irq_expected, $sformatf("%s: the done event was lost", label));
      read_reg(REG_IRQ_STATUS, value);
      check(value === 32'h1, $sformatf("%s: IRQ_STATUS reads %h", label, value));
      write_reg(REG_IRQ_STATUS, 32'h1);
      expect_reg(REG_IRQ_STATUS, 32'h0, '1, label);
      check(irq === 1'b0, $sformatf("%s: irq high after the clear", label));
      check_solve(label, null, seen, 1'b1, 1'b0);
      solves_checked++;

      // a read at the done edge returns the value from before it
      label = $sformatf("phase %0d read at the done edge", parity);
      send_start_aligned(problem.warm(), parity[0]);
      target = last_start_slot + delta - 1;
      fork
        collect_solve(label, solve_timeout, seen);
        begin
          job = new(1'b0, REG_IRQ_STATUS, 32'h0);
          job.not_before = target;
          run_axi(job);
          check(job.handshake_edge == target && job.read_value === 32'h0,
                $sformatf("%s: read at %0d returned %h, expected 0 at the done edge %0d", label, job.handshake_edge,
                          job.read_value, target));
        end
      join
      check_solve(label, problem.expected, seen, 1'b0, 1'b0);
      check_solve(label, null, seen, 1'b1, 1'b1);
      solves_checked++;
      scenario_done(label);
    end

    // IRQ_ENABLE masks irq but not DONE
    write_reg(REG_IRQ_ENABLE, 32'h0);
    send_start(problem.warm());
    collect_solve("masked", solve_timeout, seen);
    check_solve("masked", problem.expected, seen, 1'b0, 1'b0);
    wait_slots(16);
    check(irq === 1'b0 && irq_rises == irq_expected, "irq rose while IRQ_ENABLE was clear");
    expect_reg(REG_IRQ_STATUS, 32'h1, '1, "masked done");
    write_reg(REG_IRQ_ENABLE, 32'h1);
    wait_slots(2);
    irq_expected++;
    check(irq === 1'b1 && irq_rises == irq_expected, "irq did not rise when IRQ_ENABLE was set over a pending DONE");
    write_reg(REG_IRQ_STATUS, 32'h1);
    wait_slots(2);
    check(irq === 1'b0, "irq high after the clear");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "masked done cleared");
    check_solve("masked", null, seen, 1'b1, 1'b0);
    solves_checked++;
    scenario_done("IRQ_ENABLE masking");
  endtask

  // review findings
  task automatic test_review();
    qpe_problem small_problems [$];
    qpe_problem clipped_problems [$];
    qpe_problem other_problems [$];
    qpe_problem first;
    qpe_problem second;
    qpe_problem clipped;
    qpe_words seen;
    qpe_words expected;
    qpe_words reference;
    logic [31:0] value;
    logic [31:0] status;
    longint start;
    int half;
    int last;

    read_case_checked("small", small_problems);
    read_case_checked("clipped_coupling", clipped_problems);
    read_case_checked("n1", other_problems);
    scenarios_planned = 6;
    first = first_cold(small_problems);
    second = (small_problems.size() > 1 && !small_problems[1].warm()) ? small_problems[1] :
             (other_problems.size() > 0 ? other_problems[0] : null);
    if (first == null || second == null || clipped_problems.size() == 0) begin
      fail("review needs two cold problems and clipped_coupling");
      return;
    end
    clipped = clipped_problems[0];
    power_on_reset();
    write_reg(REG_IRQ_ENABLE, 32'h1);

    // words and a start word dropped during a solve make the next start word INVALID with INCOMPLETE
    write_problem_regs(first);
    send_problem(first);
    start = last_start_slot;
    wait_slots(20);
    half = second.address.size() / 2;
    push_problem_data(second, 0, half - 1);
    push_load(engine_id, START_ADDRESS, 64'h0);
    wait_load_drained();
    last_start_slot = start;
    expected = first.expected.copy();
    check((expected.mask_of(INDEX_STATUS) & STATUS_DROPPED) != 0, "STATUS mask leaves out DROPPED");
    expected.set_value(INDEX_STATUS, expected.value(INDEX_STATUS) | STATUS_DROPPED);
    collect_solve("solve with dropped words", solve_timeout, seen);
    finish_solve("solve with dropped words", expected, seen);
    write_problem_regs(second);
    push_problem_data(second, half, second.address.size() - 1);
    push_load(engine_id, START_ADDRESS, second.start_data);
    wait_load_drained();
    collect_solve("start after dropped words", solve_timeout, seen);
    check(seen.size() == 7 && seen.primal_words() == 0, $sformatf("start after dropped words sent %0d words", seen.size()));
    status = seen.value(INDEX_STATUS);
    check((status & (STATUS_OUTCOME | STATUS_DROPPED | STATUS_INCOMPLETE)) == (OUTCOME_INVALID | STATUS_INCOMPLETE),
          $sformatf("start after dropped words: STATUS word %h, expected INVALID with INCOMPLETE", status));
    check(seen.value(INDEX_ITERATIONS) == 0 && seen.value(INDEX_TRIALS) == 0 && seen.value(INDEX_PIVOT_FLAGS) == 0
          && seen.value(INDEX_GMAX) == 0 && seen.value(INDEX_DUAL) == 0,
          "start after dropped words: status words 0xF1 to 0xF5 not zero as for INVALID");
    check_solve("start after dropped words", null, seen, 1'b1, 1'b1);
    solves_checked++;
    solve_problem(second, {second.name, " full reload"}, seen);
    scenario_done("dropped words");

    // start word in the cycle after a last data word that replaces a stale one
    write_problem_regs(first);
    last = first.address.size() - 1;
    push_problem_data(first, 0, last - 1);
    push_load(engine_id, first.address[last], 64'h7FC0_0000_7FC0_0000);
    wait_load_drained();
    wait_slots(10);
    push_load(engine_id, first.address[last], first.data[last]);
    push_load(engine_id, START_ADDRESS, first.start_data);
    wait_load_drained();
    collect_solve("start right after the last word", solve_timeout, reference);
    finish_solve("start right after the last word", first.expected, reference);
    scenario_done("start word right after the last data word");

    // parameters written during a solve wait for the next start word
    send_start(1'b0);
    write_reg(REG_SIZE, 32'h0004_0810);
    write_reg(REG_ITER_LIMIT, 32'h0000_0001);
    write_reg(REG_GRAD_TOL, 32'h7F00_0000);
    write_reg(REG_ARMIJO_C, 32'h4000_0000);
    write_reg(REG_PIVOT_FLOOR, 32'h3F80_0000);
    check(own_index.size() == 0, "parameters were not all written before the first result word");
    collect_solve("register writes during a solve", solve_timeout, seen);
    finish_solve("register writes during a solve", first.expected, seen);
    check(seen.value(INDEX_ITERATIONS) > 1, "register writes during a solve: too few iterations to tell ITER_LIMIT");
    write_problem_regs(first);
    scenario_done("register writes during a solve");

    // abort, then aresetn alone during the next solve: no false abort
    send_start(1'b0);
    abort_at(last_start_slot + 20);
    collect_solve("abort before aresetn", solve_timeout, seen);
    check(seen.outcome() == OUTCOME_ABORTED && seen.size() == 7, "abort before aresetn did not abort");
    check_solve("abort before aresetn", null, seen, 1'b1, 1'b1);
    solves_checked++;
    send_start(1'b0);
    start = last_start_slot;
    wait_until_slot(start + first_word_delay(reference) / 3);
    axi_acquire();
    hold_axi_reset_checked("aresetn after an abort", 1'b1, slot + 12);
    release_axi_reset_checked("aresetn after an abort", 1'b1, REG_CTRL, 32'h0, REG_IRQ_ENABLE, 32'h1);
    axi_busy = 1'b0;
    collect_solve("solve across aresetn after an abort", solve_timeout, seen);
    finish_solve("solve across aresetn after an abort", first.expected, seen);
    scenario_done("aresetn after an abort");

    // abort, then rst_n alone: no command after the release
    write_problem_regs(first);
    send_start(1'b0);
    abort_at(last_start_slot + 20);
    collect_solve("abort before rst_n", solve_timeout, seen);
    check(seen.outcome() == OUTCOME_ABORTED && seen.size() == 7, "abort before rst_n did not abort");
    check_solve("abort before rst_n", null, seen, 1'b1, 1'b1);
    solves_checked++;
    next_slot();
    hold_core_reset(8);
    wait_slots(10);
    send_problem(first);
    collect_solve("solve after rst_n after an abort", solve_timeout, seen);
    finish_solve("solve after rst_n after an abort", first.expected, seen);
    scenario_done("rst_n after an abort");

    // a four-cycle rst_n clears PIVOT_FLAGS and ITER_CYCLES
    solve_problem(clipped, {clipped.name, " before the short reset"}, seen);
    check(clipped.expected.value(INDEX_PIVOT_FLAGS) != 0, "clipped_coupling vectors have no replaced pivot");
    read_reg(REG_PIVOT_FLAGS, value);
    check(value != 0, "PIVOT_FLAGS zero before the short reset");
    read_reg(REG_ITER_CYCLES, value);
    check(value != 0, "ITER_CYCLES zero before the short reset");
    next_slot();
    hold_core_reset(4);
    wait_slots(10);
    check_core_registers_zero("after the four-cycle reset");
    solve_problem(first, {first.name, " after the four-cycle reset"}, seen);
    scenario_done("four-cycle reset clears the core registers");
  endtask

  // run selection
  bit test_started = 1'b0;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    engine_id = 2'd0;
    load_in_valid = 1'b0;
    load_in_tag = '0;
    load_in_data = '0;
    result_in_valid = 1'b0;
    result_in_tag = '0;
    result_in_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // each run straps its own engine number
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": begin
        engine_id = 2'd3;
        watchdog_slots = 4000000;
        solve_timeout = 2000000;
      end
      "idle": begin
        engine_id = 2'd0;
        watchdog_slots = 200000;
      end
      "cases": begin
        engine_id = 2'd2;
        watchdog_slots = 3000000;
      end
      "reset_core": begin
        engine_id = 2'd1;
        watchdog_slots = 2000000;
      end
      "reset_axi": begin
        engine_id = 2'd2;
        watchdog_slots = 2000000;
      end
      "chains": begin
        engine_id = 2'd1;
        watchdog_slots = 2000000;
      end
      "abort": begin
        engine_id = 2'd3;
        watchdog_slots = 3000000;
      end
      "irq": begin
        engine_id = 2'd0;
        watchdog_slots = 1000000;
      end
      "review": begin
        engine_id = 2'd2;
        watchdog_slots = 3000000;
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
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    string names [$];
    wait (test_started);
    if (test_name == "cases") begin
      small_case_names(names);
      test_cases(names);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "chains") begin
      test_chains();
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

  initial begin
    wait (test_started);
    if (test_name == "irq") begin
      test_irq();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

endmodule
