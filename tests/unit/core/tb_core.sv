`timescale 1ns / 1ps

module tb_core;

  parameter int LANES = 2;
  parameter int FMA_LATENCY = 5;

  localparam int MAX_LOAD = 1024;
  localparam int MAX_RESULT = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_valid = 1'b0;
  logic [9:0]  load_addr = '0;
  logic [63:0] load_data = '0;
  logic        result_valid;
  logic [7:0]  result_index;
  logic [31:0] result_data;
  logic        result_taken = 1'b0;
  logic [4:0]  size_n = '0;
  logic [3:0]  size_nx = '0;
  logic [2:0]  size_nu = '0;
  logic [15:0] iter_limit = '0;
  logic [31:0] grad_tol = '0;
  logic [31:0] armijo_c = '0;
  logic [31:0] pivot_floor = '0;
  logic        abort_pulse = 1'b0;
  logic [31:0] status;
  logic [15:0] iterations;
  logic [19:0] trials;
  logic [15:0] pivot_flags;
  logic [31:0] solve_cycles;
  logic [31:0] iter_cycles;
  logic        done_event;

  always #3.571 clk = ~clk;

  qpe_core #(
    .LANES(LANES),
    .FMA_LATENCY(FMA_LATENCY)
  ) u_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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

  logic [75:0] load_words [MAX_LOAD];
  logic [31:0] regs [5];
  logic [71:0] expected [MAX_RESULT];
  logic [31:0] count_word [1];

  string cases;
  string name;
  int    problems;
  int    failures;
  int    words_checked;
  int    timeout;
  int    count_file;
  int    abort_after;
  int    drop_after;
  int    reset_after;
  logic  refused = 1'b0;
  logic  abort_sweep;

  // a solve, then a core reset in the middle of a second one: no result word, status cleared, and the
  // duals of the first solve invalid
  task automatic reset_check();
    int index;
    int seen;
    run_problem({cases, "/", name});
    $readmemh({cases, "/", name, ".regs.hex"}, regs);
    $readmemh({cases, "/", name, ".load.hex"}, load_words);
    size_n = regs[0][4:0];
    size_nx = regs[0][11:8];
    size_nu = regs[0][18:16];
    iter_limit = regs[1][15:0];
    grad_tol = regs[2];
    armijo_c = regs[3];
    pivot_floor = regs[4];
    index = 0;
    while (load_words[index][75:64] !== 12'hFFF) begin
      @(negedge clk);
      load_valid = 1'b1;
      load_addr = load_words[index][73:64];
      load_data = load_words[index][63:0];
      index++;
    end
    @(negedge clk);
    load_valid = 1'b0;
    repeat (reset_after) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (status !== 32'd0 || iterations !== 16'd0 || solve_cycles !== 32'd0 || result_valid !== 1'b0) begin
      $display("FAIL %s: status %h iterations %h cycles %h result_valid %b in reset", name, status, iterations,
               solve_cycles, result_valid);
      failures++;
    end
    rst_n = 1'b1;
    seen = 0;
    repeat (2000) begin
      @(negedge clk);
      seen += result_valid;
    end
    if (seen != 0 || status !== 32'd0) begin
      $display("FAIL %s: words or status %h after reset", name, status);
      failures++;
    end

    // idle: the gated clocks of the lanes, divider and memories stand still
    clock_edges = 0;
    repeat (200) @(negedge clk);
    if (clock_edges != 0) begin
      $display("FAIL %s: %0d gated clock edges while idle", name, clock_edges);
      failures++;
    end

    // the same problem again as a warm start, which runs cold because of the reset
    load_words[index - 1][0] = 1'b1;
    run_problem_loaded({cases, "/", name});
    if (status[7] !== 1'b1) begin
      $display("FAIL %s: warm start after reset without WARM_FALLBACK, status %h", name, status);
      failures++;
    end
  endtask

  int clock_edges;

  always @(posedge u_core.divider_clk or posedge u_core.operand_clk or posedge u_core.clip_clk
           or posedge u_core.sequencer_clk or posedge u_core.issue_clk) begin
    clock_edges++;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_edges
    always @(posedge u_core.lane_clk[lane]) begin
      clock_edges++;
    end
  end

  for (genvar memory = 0; memory < qpe_core_pkg::MEMORIES; memory++) begin : g_memory_edges
    always @(posedge u_core.memory_clk[memory]) begin
      clock_edges++;
    end
  end

  // abort points passed since the last start word, read from the sequencer's phase to place each abort:
  // ITERATE, FACTOR_START, BACK_START and TRIAL_START in its encoding, the cycles that act on a pending abort
  localparam int MAX_POINTS = 64;

  int         point_visits;
  logic [1:0] point_kinds [MAX_POINTS];

  function automatic int point_kind(int phase);
    case (phase)
      12: return 0;
      14: return 1;
      17: return 2;
      19: return 3;
      default: return -1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (point_kind(int'(u_core.u_sequencer.phase)) >= 0) begin
      if (point_visits < MAX_POINTS) begin
        point_kinds[point_visits] = 2'(point_kind(int'(u_core.u_sequencer.phase)));
      end
      point_visits++;
    end
  end

  task automatic run_problem(input string prefix);
    for (int i = 0; i < MAX_LOAD; i++) begin
      load_words[i] = 'x;
    end
    $readmemh({prefix, ".load.hex"}, load_words);
    run_problem_loaded(prefix);
  endtask

  task automatic apply_registers(input string prefix);
    $readmemh({prefix, ".regs.hex"}, regs);
    size_n = regs[0][4:0];
    size_nx = regs[0][11:8];
    size_nu = regs[0][18:16];
    iter_limit = regs[1][15:0];
    grad_tol = regs[2];
    armijo_c = regs[3];
    pivot_floor = regs[4];
  endtask

  // load words back to back, the start word last
  task automatic send_load_words();
    int index;
    index = 0;
    point_visits = 0;
    while (load_words[index][75:64] !== 12'hFFF) begin
      @(negedge clk);
      load_valid = 1'b1;
      load_addr = load_words[index][73:64];
      load_data = load_words[index][63:0];
      index++;
    end
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  task automatic run_problem_loaded(input string prefix);
    int received;
    int wait_cycles;
    logic [7:0]  want_index;
    logic [31:0] want_data;
    logic [31:0] want_mask;

    for (int i = 0; i < MAX_RESULT; i++) begin
      expected[i] = 'x;
    end
    $readmemh({prefix, ".result.hex"}, expected);
    apply_registers(prefix);
    send_load_words();

    if (drop_after > 0) begin
      fork
        begin
          repeat (drop_after) @(negedge clk);
          load_valid = 1'b1;
          load_addr = 10'h004;
          load_data = 64'h0;
          @(negedge clk);
          load_valid = 1'b0;
        end
      join_none
    end

    if (refused) begin
      for (int i = 0; i < 7; i++) begin
        expected[i] = {8'hF0 + 8'(i), i == 0 ? 32'h0000_0045 : 32'h0000_0000, i == 6 ? 32'h0000_0000 : 32'hFFFF_FFFF};
      end
      expected[0][31:0] = 32'h0000_00F7;
      expected[7] = {8'hFF, 64'h0};
    end

    if (abort_after > 0) begin
      fork
        begin
          repeat (abort_after) @(negedge clk);
          abort_pulse = 1'b1;
          repeat (2) @(negedge clk);
          abort_pulse = 1'b0;
        end
      join_none
      for (int i = 0; i < 7; i++) begin
        expected[i] = {8'hF0 + 8'(i), 32'h0000_0004, i == 0 ? 32'h0000_0007 : 32'h0000_0000};
      end
      expected[7] = {8'hFF, 64'h0};
    end

    // take each result word a few cycles after it appears
    received = 0;
    wait_cycles = 0;
    while (expected[received][71:64] !== 8'hFF) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > timeout) begin
        $display("FAIL %s: timeout waiting for result word %0d", prefix, received);
        failures++;
        return;
      end
      if (result_valid && (wait_cycles % 3 == 0)) begin
        want_index = expected[received][71:64];
        want_data = expected[received][63:32];
        want_mask = expected[received][31:0];
        if (drop_after > 0 && want_index == 8'hF0) begin
          want_mask[5] = 1'b0;
        end
        if (reset_after > 0 && want_index == 8'hF0) begin
          want_mask[7] = 1'b0;
        end
        words_checked++;
        if (result_index !== want_index || ((result_data ^ want_data) & want_mask) != 32'd0) begin
          $display("FAIL %s word %0d: index %h data %h, expected index %h data %h mask %h",
                   prefix, received, result_index, result_data, want_index, want_data, want_mask);
          failures++;
        end
        result_taken = 1'b1;
        @(negedge clk);
        result_taken = 1'b0;
        received++;
      end
    end
    repeat (4) @(negedge clk);
    if (result_valid) begin
      $display("FAIL %s: extra result word %h", prefix, result_index);
      failures++;
    end
    $display("RESULT %s words=%0d iterations=%0d trials=%h pivots=%0d solve_cycles=%0d iter_cycles=%0d status=%h",
             prefix, received, iterations, trials, pivot_flags, solve_cycles, iter_cycles, status);
  endtask

  // STATUS with BUSY low, ITERATIONS, TRIALS and PIVOT_FLAGS against the status words of the solve
  task automatic check_registers(input string label, input logic [71:0] status_word,
                                 input logic [71:0] iterations_word, input logic [71:0] trials_word,
                                 input logic [71:0] pivots_word);
    if (((status ^ status_word[63:32]) & (status_word[31:0] | 32'h8)) != 32'd0
        || ((32'(iterations) ^ iterations_word[63:32]) & iterations_word[31:0]) != 32'd0
        || ((32'(trials) ^ trials_word[63:32]) & trials_word[31:0]) != 32'd0
        || ((32'(pivot_flags) ^ pivots_word[63:32]) & pivots_word[31:0]) != 32'd0) begin
      $display("FAIL %s: registers status %h iterations %h trials %h pivots %h, expected %h %h %h %h", label,
               status, iterations, trials, pivot_flags, status_word[63:32], iterations_word[63:32],
               trials_word[63:32], pivots_word[63:32]);
      failures++;
    end
  endtask

  logic [71:0] abort_table [MAX_POINTS * 8];
  string       point_names [4] = '{"assembly", "factorisation", "substitution", "trial"};

  // one solve aborted at the given point of the model's list, with its status words and registers
  task automatic aborted_solve(input string prefix, input int point);
    string label;
    int    received;
    int    wait_cycles;
    int    held;
    logic  raised;
    logic [71:0] want;

    label = $sformatf("%s abort at point %0d, %s of iteration %0d, trial %0d", prefix, point,
                      point_names[abort_table[8 * point][65:64]], abort_table[8 * point][63:32],
                      abort_table[8 * point][31:0]);
    apply_registers(prefix);
    send_load_words();

    received = 0;
    wait_cycles = 0;
    held = 0;
    raised = 1'b0;
    while (received < 7) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > timeout) begin
        $display("FAIL %s: timeout waiting for status word %0d", label, received);
        failures++;
        abort_pulse = 1'b0;
        return;
      end

      // raise the abort once the point before has passed, so that it is pending at this one
      if (abort_pulse) begin
        held++;
        if (held == 2) begin
          abort_pulse = 1'b0;
        end
      end else if (!raised && status[3] && point_visits == point) begin
        abort_pulse = 1'b1;
        raised = 1'b1;
      end

      // every word is taken in the cycle it appears, so that the gates close as early as they can
      result_taken = result_valid;
      if (result_valid) begin
        want = abort_table[8 * point + 1 + received];
        words_checked++;
        if (result_index !== want[71:64] || ((result_data ^ want[63:32]) & want[31:0]) != 32'd0) begin
          $display("FAIL %s word %0d: index %h data %h, expected index %h data %h mask %h", label, received,
                   result_index, result_data, want[71:64], want[63:32], want[31:0]);
          failures++;
        end
        received++;
      end
    end
    @(negedge clk);
    result_taken = 1'b0;
    repeat (4) @(negedge clk);
    if (result_valid) begin
      $display("FAIL %s: extra result word %h", label, result_index);
      failures++;
    end

    if (point_visits != point + 1 || point_kinds[point] !== abort_table[8 * point][65:64]) begin
      $display("FAIL %s: acted after %0d points, the last a %s start", label, point_visits,
               point_names[point_kinds[point_visits - 1]]);
      failures++;
    end
    check_registers(label, abort_table[8 * point + 1], abort_table[8 * point + 2], abort_table[8 * point + 3],
                    abort_table[8 * point + 4]);
    $display("RESULT %s status=%h iterations=%0d trials=%h pivots=%0d", label, status, iterations, trials,
             pivot_flags);

    // idle: every gated clock stands still once the last word has gone
    repeat (16) @(negedge clk);
    clock_edges = 0;
    repeat (384) @(negedge clk);
    if (clock_edges != 0) begin
      $display("FAIL %s: %0d gated clock edges while idle after the abort", label, clock_edges);
      failures++;
    end
  endtask

  // an abort at every point of the model's list, each followed by the whole solve from the start word alone
  task automatic abort_sweep_check();
    string prefix;
    int    points;
    int    start;
    logic [75:0] problem_words [MAX_LOAD];
    logic [71:0] status_word;
    logic [71:0] iterations_word;
    logic [71:0] trials_word;
    logic [71:0] pivots_word;

    prefix = {cases, "/", name};
    for (int i = 0; i < MAX_POINTS * 8; i++) begin
      abort_table[i] = 'x;
    end
    $readmemh({prefix, ".abort.hex"}, abort_table);
    points = 0;
    while (points < MAX_POINTS - 1 && abort_table[8 * points][71:66] === 6'd0) begin
      points++;
    end
    if (points == 0 || abort_table[8 * points][71:64] !== 8'hFF) begin
      $display("FAIL %s: abort list unread, or without its end after %0d points", prefix, points);
      failures++;
      return;
    end

    for (int i = 0; i < MAX_LOAD; i++) begin
      problem_words[i] = 'x;
    end
    $readmemh({prefix, ".load.hex"}, problem_words);
    start = 0;
    while (start < MAX_LOAD - 1 && problem_words[start][75:64] !== 12'h3FF) begin
      start++;
    end

    for (int point = 0; point < points; point++) begin
      load_words = problem_words;
      aborted_solve(prefix, point);

      load_words[0] = problem_words[start];
      load_words[1] = {12'hFFF, 64'h0};
      run_problem_loaded(prefix);
      status_word = {8'hF0, 32'h0, 32'hFFFF_FFFF};
      iterations_word = {8'hF1, 32'h0, 32'hFFFF_FFFF};
      trials_word = {8'hF2, 32'h0, 32'hFFFF_FFFF};
      pivots_word = {8'hF3, 32'h0, 32'hFFFF_FFFF};
      for (int i = 0; i < MAX_RESULT && expected[i][71:64] !== 8'hFF; i++) begin
        case (expected[i][71:64])
          8'hF0: status_word = expected[i];
          8'hF1: iterations_word = expected[i];
          8'hF2: trials_word = expected[i];
          8'hF3: pivots_word = expected[i];
          default: begin
          end
        endcase
      end
      check_registers($sformatf("%s after abort point %0d", prefix, point), status_word, iterations_word,
                      trials_word, pivots_word);
      if (point_visits != points) begin
        $display("FAIL %s: %0d abort points passed in the whole solve, the model lists %0d", prefix,
                 point_visits, points);
        failures++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "small";
    end
    if (!$value$plusargs("reset_after=%d", reset_after)) begin
      reset_after = 0;
    end
    if (!$value$plusargs("drop_after=%d", drop_after)) begin
      drop_after = 0;
    end
    if (!$value$plusargs("abort_after=%d", abort_after)) begin
      abort_after = 0;
    end
    if (!$value$plusargs("timeout=%d", timeout)) begin
      timeout = 2000000;
    end
    abort_sweep = $test$plusargs("abort_sweep");
    failures = 0;
    words_checked = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    count_file = $fopen({cases, "/", name, ".count.hex"}, "r");
    if (reset_after > 0) begin
      reset_check();
    end else if (abort_sweep) begin
      abort_sweep_check();
    end else if (drop_after > 0) begin
      run_problem({cases, "/", name});
      if (status[5] !== 1'b1) begin
        $display("FAIL %s: DROPPED not set after a word during the solve", name);
        failures++;
      end
      drop_after = 0;
      refused = 1'b1;
      run_problem({cases, "/", name});
      refused = 1'b0;
      if (status[6] !== 1'b1 || status[5] !== 1'b0) begin
        $display("FAIL %s: refused start left status %h", name, status);
        failures++;
      end
      run_problem({cases, "/", name});
    end else if (count_file == 0) begin
      run_problem({cases, "/", name});
    end else begin
      $fclose(count_file);
      $readmemh({cases, "/", name, ".count.hex"}, count_word);
      problems = count_word[0];
      for (int p = 0; p < problems; p++) begin
        run_problem($sformatf("%s/%s.%0d", cases, name, p));
      end
    end
    if (failures == 0 && words_checked > 0) begin
      $display("PASS %s lanes=%0d words=%0d", name, LANES, words_checked);
    end else begin
      $display("FAIL %s lanes=%0d failures=%0d words=%0d", name, LANES, failures, words_checked);
    end
    $finish;
  end

  // cycles per sequencer phase between iteration checks, with +trace_phases
  int phase_cycles [32];
  int issue_cycles [32];

  always @(posedge clk) begin
    if ($test$plusargs("trace_phases")) begin
      if (int'(u_core.u_sequencer.phase) == 12) begin
        $display("PHASES iteration");
        for (int i = 0; i < 32; i++) begin
          if (phase_cycles[i] != 0) begin
            $display("PHASE %0d cycles %0d issue %0d", i, phase_cycles[i], issue_cycles[i]);
          end
          phase_cycles[i] = 0;
          issue_cycles[i] = 0;
        end
      end else begin
        phase_cycles[int'(u_core.u_sequencer.phase)]++;
        if (|u_core.issued) begin
          issue_cycles[int'(u_core.u_sequencer.phase)]++;
        end
      end
    end
  end

endmodule
