`timescale 1ns/1ps

module tb_chains;

  typedef struct packed {
    logic        valid;
    logic [11:0] tag;
    logic [63:0] data;
  } load_word_t;

  typedef struct packed {
    logic        valid;
    logic [9:0]  tag;
    logic [31:0] data;
  } result_word_t;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_EMPTY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  engine_id = 2'd2;
  logic        core_rst_n;

  logic [63:0] load_in_data = 64'd0;
  logic [11:0] load_in_tag = 12'd0;
  logic        load_in_valid = 1'b0;
  logic [63:0] load_out_data;
  logic [11:0] load_out_tag;
  logic        load_out_valid;
  logic        load_valid;
  logic [9:0]  load_addr;
  logic [63:0] load_data;

  logic [31:0] result_in_data = 32'd0;
  logic [9:0]  result_in_tag = 10'd0;
  logic        result_in_valid = 1'b0;
  logic [31:0] result_out_data;
  logic [9:0]  result_out_tag;
  logic        result_out_valid;
  logic        result_valid = 1'b0;
  logic [7:0]  result_index = 8'd0;
  logic [31:0] result_data = 32'd0;
  logic        result_taken;

  int passed = 0;
  int failed = 0;

  // reset model, from the pin alone
  int high_edges = 0;
  bit accepted_now = 1'b0;
  bit accepted_previous = 1'b0;

  load_word_t load_now;
  load_word_t load_previous;
  result_word_t result_now;
  result_word_t result_previous;
  result_word_t placed_word;
  bit placed = 1'b0;

  // stand-in for the core's pending result words
  logic [39:0] pending[$];
  int next_index = 0;

  int mode = MODE_RANDOM;
  int own_word_chance = 30;
  int count_passed_load = 0;
  int count_taken = 0;
  int count_passed_result = 0;
  int count_inserted = 0;
  int count_blocked = 0;
  int count_first_cycle = 0;

  realtime last_edge = 0.0;
  realtime last_reset = -1.0;

  always #4 clk = ~clk;

  qpe_sync u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  qpe_load_chain u_load_chain (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(1'b0),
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
    .test_enable(1'b0),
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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // outputs may change only at a clock edge or when reset is asserted
  always @(posedge clk) last_edge = $realtime;
  always @(negedge rst_n) last_reset = $realtime;

  always @(load_out_data or load_out_tag or load_out_valid or load_valid or load_addr or load_data
           or result_out_data or result_out_tag or result_out_valid) begin
    if ($realtime > 0.0 && $realtime != last_edge && $realtime != last_reset) begin
      check(1'b0, "chain output changed between clock edges");
    end
  end

  function automatic load_word_t random_load_word(input bit valid);
    load_word_t word;
    word.valid = valid;
    word.tag = 12'($urandom);
    word.data = {$urandom, $urandom};
    return word;
  endfunction

  function automatic result_word_t random_result_word(input bit valid);
    result_word_t word;
    word.valid = valid;
    word.tag = 10'($urandom);
    word.data = $urandom;
    return word;
  endfunction

  task automatic drive_inputs();
    bit load_valid_next;
    bit result_valid_next;
    load_word_t load_word;
    result_word_t result_word;
    case (mode)
      MODE_FULL: begin
        load_valid_next = 1'b1;
        result_valid_next = 1'b1;
      end
      MODE_EMPTY: begin
        load_valid_next = 1'b0;
        result_valid_next = 1'b0;
      end
      default: begin
        load_valid_next = ($urandom_range(99) < 50);
        result_valid_next = ($urandom_range(99) < 50);
      end
    endcase
    // garbage on data and tag in empty cycles must not leave the macro
    load_word = random_load_word(load_valid_next);
    result_word = random_result_word(result_valid_next);
    load_in_valid = load_word.valid;
    load_in_tag = load_word.tag;
    load_in_data = load_word.data;
    result_in_valid = result_word.valid;
    result_in_tag = result_word.tag;
    result_in_data = result_word.data;
  endtask

  task automatic drive_core();
    if (accepted_now && $urandom_range(99) < own_word_chance && pending.size() < 8) begin
      pending.push_back({8'(next_index), $urandom});
      next_index++;
    end
    if (accepted_now && pending.size() > 0) begin
      result_valid = 1'b1;
      result_index = pending[0][39:32];
      result_data = pending[0][31:0];
    end else begin
      result_valid = 1'b0;
      result_index = 8'($urandom);
      result_data = $urandom;
    end
  endtask

  task automatic check_outputs();
    bit input_full;
    load_word_t load_expected;
    result_word_t result_expected;
    bit take_expected;

    check(!$isunknown({load_out_valid, load_out_tag, load_out_data, load_valid, load_addr, load_data,
                       result_out_valid, result_out_tag, result_out_data}),
          "chain output unknown");

    // load chain
    load_expected = '0;
    if (accepted_previous && accepted_now && load_previous.valid) begin
      load_expected = load_previous;
      count_passed_load++;
    end
    check({load_out_valid, load_out_tag, load_out_data} == load_expected,
          $sformatf("load_out %0h/%0h/%0h, expected %0h/%0h/%0h", load_out_valid, load_out_tag,
                    load_out_data, load_expected.valid, load_expected.tag, load_expected.data));

    take_expected = load_expected.valid && (load_expected.tag[11:10] == engine_id);
    check(load_valid == take_expected, $sformatf("load_valid %0b, expected %0b", load_valid, take_expected));
    if (take_expected) begin
      count_taken++;
      check(load_addr == load_expected.tag[9:0] && load_data == load_expected.data,
            $sformatf("taken word %0h/%0h, expected %0h/%0h", load_addr, load_data,
                      load_expected.tag[9:0], load_expected.data));
    end

    // result chain
    input_full = accepted_previous && result_previous.valid;
    result_expected = '0;
    if (accepted_now && input_full) begin
      result_expected = result_previous;
      count_passed_result++;
    end else if (accepted_now && placed) begin
      result_expected = placed_word;
      count_inserted++;
    end
    check({result_out_valid, result_out_tag, result_out_data} == result_expected,
          $sformatf("result_out %0h/%0h/%0h, expected %0h/%0h/%0h", result_out_valid, result_out_tag,
                    result_out_data, result_expected.valid, result_expected.tag, result_expected.data));
  endtask

  // one clock cycle
  task automatic step();
    @(posedge clk);
    high_edges = rst_n ? high_edges + 1 : 0;
    accepted_previous = accepted_now;
    accepted_now = (high_edges >= 3);
    result_previous = result_now;
    load_previous = load_now;
    load_now = {load_in_valid, load_in_tag, load_in_data};
    result_now = {result_in_valid, result_in_tag, result_in_data};
    if (placed && accepted_now) begin
      void'(pending.pop_front());
    end

    #1;
    check_outputs();
    placed = 1'b0;
    drive_inputs();
    drive_core();

    #1;
    // the input stage holds result_now during this cycle
    check(result_taken == (result_valid && !(accepted_now && result_now.valid)),
          $sformatf("result_taken %0b with result_valid %0b", result_taken, result_valid));
    if (result_valid && result_now.valid && accepted_now) begin
      count_blocked++;
    end
    if (result_taken) begin
      placed = 1'b1;
      placed_word = {1'b1, engine_id, result_index, result_data};
    end
  endtask

  // called at edge + 2 ns, so reset changes in the middle of a cycle
  task automatic assert_reset();
    #1;
    rst_n = 1'b0;
    result_valid = 1'b0;
    placed = 1'b0;
    pending.delete();
    high_edges = 0;
    accepted_now = 1'b0;
    #0.5;
    check({load_out_valid, load_out_tag, load_out_data, load_valid, load_addr, load_data} == '0,
          "load chain not cleared at once by reset");
    check({result_out_valid, result_out_tag, result_out_data} == '0,
          "result chain not cleared at once by reset");
    check({u_load_chain.input_valid, u_load_chain.input_tag, u_load_chain.input_data} == '0
          && {u_result_chain.input_valid, u_result_chain.input_tag, u_result_chain.input_data} == '0,
          "input stage not cleared at once by reset");
  endtask

  // release between edges, with a distinct valid word at every edge, and
  // check the cycle after E2 (still empty) and after E3 (the word from E2)
  task automatic release_reset();
    load_word_t words[6];
    result_word_t result_words[6];
    #1;
    rst_n = 1'b1;
    for (int edge_number = 0; edge_number < 6; edge_number++) begin
      words[edge_number] = random_load_word(1'b1);
      words[edge_number].tag[11:10] = engine_id;
      result_words[edge_number] = random_result_word(1'b1);
      load_in_valid = 1'b1;
      load_in_tag = words[edge_number].tag;
      load_in_data = words[edge_number].data;
      result_in_valid = 1'b1;
      result_in_tag = result_words[edge_number].tag;
      result_in_data = result_words[edge_number].data;
      @(posedge clk);
      high_edges = high_edges + 1;
      accepted_previous = accepted_now;
      accepted_now = (high_edges >= 3);
      load_previous = load_now;
      result_previous = result_now;
      load_now = {load_in_valid, load_in_tag, load_in_data};
      result_now = {result_in_valid, result_in_tag, result_in_data};
      #1;
      check_outputs();
      if (edge_number == 2) begin
        check(!load_out_valid && !load_valid && !result_out_valid, "valid word leaves in the cycle after E2");
        count_first_cycle++;
      end
      if (edge_number == 3) begin
        check(load_out_valid && load_out_tag == words[2].tag && load_out_data == words[2].data,
              "load word from E2 does not leave in the cycle after E3");
        check(load_valid && load_data == words[2].data, "load word from E2 not taken in the cycle after E3");
        check(result_out_valid && result_out_tag == result_words[2].tag
              && result_out_data == result_words[2].data,
              "result word from E2 does not leave in the cycle after E3");
        count_first_cycle++;
      end
    end
  endtask

  task automatic run(input int cycles, input int run_mode);
    mode = run_mode;
    repeat (cycles) begin
      step();
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #0.5;
    check({load_out_valid, load_valid, result_out_valid} == 3'b000, "valid output at the first reset");
    repeat (5) begin
      step();
    end
    release_reset();

    // normal traffic
    run(400, MODE_RANDOM);

    // no insertion while every incoming cycle is busy
    own_word_chance = 100;
    run(40, MODE_FULL);
    run(20, MODE_EMPTY);
    own_word_chance = 30;
    run(200, MODE_RANDOM);

    // core reset in mid-traffic, then another engine number
    assert_reset();
    repeat (4) begin
      step();
    end
    engine_id = 2'd1;
    release_reset();
    run(400, MODE_RANDOM);

    // a second reset, then engine 0
    assert_reset();
    repeat (4) begin
      step();
    end
    engine_id = 2'd0;
    release_reset();
    run(200, MODE_RANDOM);

    check(count_passed_load > 200, "too few load words passed");
    check(count_taken > 50, "too few load words taken");
    check(count_passed_result > 200, "too few result words passed");
    check(count_inserted > 100, "too few result words inserted");
    check(count_blocked > 20, "too few cycles with an own word held back");
    check(count_first_cycle == 6, "first-cycle checks not all reached");
    $display("load passed %0d, taken %0d, result passed %0d, inserted %0d, held back %0d",
             count_passed_load, count_taken, count_passed_result, count_inserted, count_blocked);
    $display("tb_chains: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_chains failed");
    end
    $finish;
  end

endmodule
