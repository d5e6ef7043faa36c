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
  int load_fill_percent = 0;
  int load_queue_percent = 100;
  int result_fill_percent = 0;
  bit idle_junk = 1'b1;

  load_word_t load_history [8];
  result_word_t result_history [8];
  bit accept_history [8];
  bit aclk_edge_history [8];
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
  longint last_irq_rise_slot [2];
  logic irq_previous [2];

  // words for engines 2 and 3 only, since the pair holds engines 0 and 1
  function automatic load_word_t foreign_load_word();
    load_word_t word;
    word.valid = 1'b1;
    word.tag[11:10] = 2'($urandom_range(3, 2));
    word.tag[9:0] = ($urandom_range(15) == 0) ? START_ADDRESS : 10'($urandom);
    word.data = {$urandom, $urandom};
    return word;
  endfunction

  function automatic result_word_t foreign_result_word();
    result_word_t word;
    word.valid = 1'b1;
    word.tag[9:8] = 2'($urandom_range(3, 2));
    word.tag[7:0] = 8'($urandom);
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

  // monitor then drivers, in the middle of each clk cycle
  always @(negedge clk) begin
    load_word_t expected_load;
    result_word_t passing;
    load_word_t next_load;
    result_word_t next_result;
    int here;
    int back;
    int engine;

    slot = edge_count + 1;
    aclk_edge_next = !aclk;
    here = int'(slot % 8);
    back = int'((slot + 8 - PAIR_LATENCY) % 8);
    if (rst_n === 1'b1) begin
      if (core_high_edges < 1000) core_high_edges++;
    end else begin
      core_high_edges = 0;
    end
    accept_history[here] = core_high_edges >= 3;
    aclk_edge_history[here] = aclk_edge_next;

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
      if (passing.valid) begin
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

    if (result_fill_percent > 0 && $urandom_range(99) < result_fill_percent) begin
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

  task automatic wait_slots(int count);
    repeat (count) @(slot_done);
  endtask

  task automatic next_aclk_slot();
    do @(slot_done); while (!aclk_edge_next);
  endtask

  // AXI4-Lite masters, one process per port
  axi_job axi_jobs [2][$];

  task automatic axi_write_here(input int port, input logic [11:0] address, input logic [31:0] value,
                                output logic [1:0] response);
    int waited;
    axi_awaddr[port] <= address;
    axi_awvalid[port] <= 1'b1;
    axi_wdata[port] <= value;
    axi_wstrb[port] <= 4'hF;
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
    next_aclk_slot();
    axi_awvalid[port] <= 1'b0;
    axi_wvalid[port] <= 1'b0;
    waited = 0;
    while (axi_bvalid[port] !== 1'b1 && waited < 64) begin
      next_aclk_slot();
      waited++;
    end
    check(axi_bvalid[port] === 1'b1, $sformatf("port %0d: no write response for %h", port, address));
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
    next_aclk_slot();
    axi_arvalid[port] <= 1'b0;
    check(axi_rvalid[port] === 1'b1, $sformatf("port %0d: RVALID not in the cycle after the read of %h", port, address));
    value = axi_rdata[port];
    response = axi_rresp[port];
    next_aclk_slot();
  endtask

  task automatic serve_axi(int port);
    axi_job job;
    logic [31:0] value;
    logic [1:0] response;
    forever begin
      @(slot_done);
      if (axi_jobs[port].size() > 0 && aclk_edge_next) begin
        job = axi_jobs[port].pop_front();
        value = '0;
        if (job.write) axi_write_here(port, job.address, job.data, response);
        else axi_read_here(port, job.address, value, response);
        job.read_value = value;
        job.response = response;
        check(response === RESP_OKAY, $sformatf("port %0d: %s of %h answered %b", port, job.label, job.address,
                                                response));
        if (job.compare) begin
          check((value & job.mask) === (job.expected & job.mask),
                $sformatf("port %0d %s: register %h reads %h, expected %h under mask %h", port, job.label,
                          job.address, value, job.expected, job.mask));
        end
        job.done = 1'b1;
      end
    end
  endtask

  initial serve_axi(0);
  initial serve_axi(1);

  task automatic run_axi(int port, axi_job job);
    axi_jobs[port].push_back(job);
    while (!job.done) @(slot_done);
  endtask

  task automatic write_reg(int port, logic [11:0] address, logic [31:0] value);
    axi_job job;
    job = new(1'b1, address, value);
    job.label = "write";
    run_axi(port, job);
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

  task automatic push_load(logic [1:0] engine, logic [9:0] address, logic [63:0] data);
    load_word_t word;
    word.valid = 1'b1;
    word.tag = {engine, address};
    word.data = data;
    load_queue.push_back(word);
  endtask

  // data words, then the start word in the very next queue position
  task automatic push_problem(int engine, qpe_problem problem);
    foreach (problem.address[i]) push_load(2'(engine), problem.address[i], problem.data[i]);
    push_load(2'(engine), START_ADDRESS, problem.start_data);
  endtask

  task automatic wait_load_drained();
    while (load_queue.size() > 0) @(slot_done);
  endtask

  // result words of one engine up to its last status word
  task automatic collect_solve(input int engine, input string label, output qpe_words seen);
    longint deadline;
    seen = new();
    seen.start_slot = last_start_slot[engine];
    deadline = slot + solve_timeout;
    forever begin
      while (own_index[engine].size() == 0 && slot < deadline) @(slot_done);
      if (own_index[engine].size() == 0) begin
        fail($sformatf("%s: %0d result words, then none for %0d cycles", label, seen.size(), solve_timeout));
        return;
      end
      seen.add(own_index[engine].pop_front(), own_data[engine].pop_front(), '1);
      seen.slot.push_back(own_slot[engine].pop_front());
      if (seen.index[seen.size() - 1] == INDEX_SOLVE_CYCLES || seen.size() > 250) return;
    end
  endtask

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

  // registers of the engine behind the port, then its interrupt
  task automatic finish_solve(int engine, string label, qpe_words expected, qpe_words seen);
    int waited;
    longint done_slot;
    compare_words(label, expected, seen);
    expect_reg(engine, REG_STATUS, seen.value(INDEX_STATUS), ~(STATUS_BUSY | STATUS_WORDS), label);
    expect_reg(engine, REG_ITERATIONS, seen.value(INDEX_ITERATIONS), '1, label);
    expect_reg(engine, REG_TRIALS, seen.value(INDEX_TRIALS), '1, label);
    expect_reg(engine, REG_PIVOT_FLAGS, seen.value(INDEX_PIVOT_FLAGS), '1, label);
    expect_reg(engine, REG_SOLVE_CYCLES, seen.value(INDEX_SOLVE_CYCLES), '1, label);
    done_slot = (seen.size() > 0) ? seen.slot[seen.size() - 1] : slot;
    waited = 0;
    while (irq_line[engine] !== 1'b1 && waited < 64) begin
      @(slot_done);
      waited++;
    end
    check(irq_line[engine] === 1'b1 && irq_rises[engine] == 1 && last_irq_rise_slot[engine] >= done_slot - 2 * PAIR_LATENCY,
          $sformatf("%s: irq%0d rose %0d times, last in slot %0d, last result word seen in slot %0d", label, engine,
                    irq_rises[engine], last_irq_rise_slot[engine], done_slot));
    expect_reg(engine, REG_IRQ_STATUS, 32'h1, '1, label);
    write_reg(engine, REG_IRQ_STATUS, 32'h1);
    expect_reg(engine, REG_IRQ_STATUS, 32'h0, '1, label);
    check(irq_line[engine] === 1'b0, $sformatf("%s: irq%0d high after the clear", label, engine));
    irq_rises[engine] = 0;
    solves_checked++;
  endtask

  // both engines solving at once from one load stream
  task automatic dual_solve(string label, int first_engine, qpe_problem first, qpe_problem second);
    qpe_problem problems [2];
    qpe_words seen [2];
    int other_engine;
    other_engine = 1 - first_engine;
    problems[first_engine] = first;
    problems[other_engine] = second;
    write_problem_regs(first_engine, first);
    write_problem_regs(other_engine, second);
    push_problem(first_engine, first);
    push_problem(other_engine, second);
    wait_load_drained();
    check(last_start_slot[other_engine] > last_start_slot[first_engine], $sformatf("%s: start words out of order", label));
    fork
      collect_solve(0, $sformatf("%s engine 0", label), seen[0]);
      collect_solve(1, $sformatf("%s engine 1", label), seen[1]);
    join
    for (int engine = 0; engine < 2; engine++) begin
      finish_solve(engine, $sformatf("%s engine %0d", label, engine), problems[engine].expected, seen[engine]);
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_slots(10);
    checking_on = 1'b1;
    wait_slots(2);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    aresetn = 1'b1;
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
    string error;
    read_case("small", small_problems, error);
    check(error == "" && small_problems.size() >= 2, $sformatf("case small: %s", error));
    read_case("clipped_coupling", coupling_problems, error);
    check(error == "" && coupling_problems.size() >= 1, $sformatf("case clipped_coupling: %s", error));
  endtask

  // engine 1 loads last, its start word right behind its last data word
  task automatic test_dual();
    qpe_problem small_problems [$];
    qpe_problem coupling_problems [$];
    read_pair_cases(small_problems, coupling_problems);
    scenarios_planned = 3;
    if (small_problems.size() < 2 || coupling_problems.size() < 1) return;
    power_on_reset();
    write_reg(0, REG_IRQ_ENABLE, 32'h1);
    write_reg(1, REG_IRQ_ENABLE, 32'h1);

    load_fill_percent = 100;
    result_fill_percent = 100;
    wait_slots(800);
    check(own_index[0].size() == 0 && own_index[1].size() == 0, "result words while only engines 2 and 3 had traffic");
    expect_reg(0, REG_STATUS, 32'h0, '1, "engine 0 after foreign traffic");
    expect_reg(1, REG_STATUS, 32'h0, '1, "engine 1 after foreign traffic");
    scenario_done("pass-through for engines 2 and 3");

    load_fill_percent = 0;
    result_fill_percent = 0;
    dual_solve("quiet chains", 0, small_problems[0], coupling_problems[0]);
    scenario_done("both engines from one load stream");

    load_fill_percent = 50;
    result_fill_percent = 50;
    dual_solve("traffic for engines 2 and 3", 0, small_problems[1], small_problems[0]);
    load_fill_percent = 0;
    result_fill_percent = 0;
    scenario_done("both engines among other traffic");
  endtask

  // engine 0 loads last, under full-rate traffic on the load chain
  task automatic test_swap();
    qpe_problem small_problems [$];
    qpe_problem coupling_problems [$];
    read_pair_cases(small_problems, coupling_problems);
    scenarios_planned = 2;
    if (small_problems.size() < 2 || coupling_problems.size() < 1) return;
    power_on_reset();
    write_reg(0, REG_IRQ_ENABLE, 32'h1);
    write_reg(1, REG_IRQ_ENABLE, 32'h1);

    load_fill_percent = 100;
    load_queue_percent = 50;
    result_fill_percent = 70;
    dual_solve("engine 1 first", 1, coupling_problems[0], small_problems[0]);
    scenario_done("engine 1 loaded first");

    dual_solve("same problem on both", 1, small_problems[1], small_problems[1]);
    load_fill_percent = 0;
    result_fill_percent = 0;
    scenario_done("one problem on both engines");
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
      irq_rises[port] = 0;
      irq_previous[port] = 1'b0;
      last_irq_rise_slot[port] = 0;
      last_start_slot[port] = 0;
      own_words_total[port] = 0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "dual";
    watchdog_slots = 600000;
    if (test_name != "dual" && test_name != "swap") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1'b1;
  end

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

endmodule
