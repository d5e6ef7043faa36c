`timescale 1ns / 1ps

package arborg_tb_pkg;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SIZE = 12'h008;
  localparam logic [11:0] REG_ITER_LIMIT = 12'h00C;
  localparam logic [11:0] REG_GRAD_TOL = 12'h010;
  localparam logic [11:0] REG_ARMIJO_C = 12'h014;
  localparam logic [11:0] REG_PIVOT_FLOOR = 12'h018;
  localparam logic [11:0] REG_ITERATIONS = 12'h01C;
  localparam logic [11:0] REG_TRIALS = 12'h020;
  localparam logic [11:0] REG_PIVOT_FLAGS = 12'h024;
  localparam logic [11:0] REG_SOLVE_CYCLES = 12'h028;
  localparam logic [11:0] REG_ITER_CYCLES = 12'h02C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h030;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;
  localparam logic [11:0] REG_CONFIG = 12'h038;

  // reset values
  localparam logic [31:0] RESET_SIZE = 32'h0004_0810;
  localparam logic [31:0] RESET_ITER_LIMIT = 32'h0000_0014;
  localparam logic [31:0] RESET_GRAD_TOL = 32'h38D1_B717;
  localparam logic [31:0] RESET_ARMIJO_C = 32'h38D1_B717;
  localparam logic [31:0] RESET_PIVOT_FLOOR = 32'h2EDB_E6FF;

  // STATUS fields
  localparam logic [31:0] STATUS_OUTCOME = 32'h0000_0007;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0008;
  localparam logic [31:0] STATUS_NONFINITE = 32'h0000_0010;
  localparam logic [31:0] STATUS_DROPPED = 32'h0000_0020;
  localparam logic [31:0] STATUS_INCOMPLETE = 32'h0000_0040;
  localparam logic [31:0] STATUS_WARM_FALLBACK = 32'h0000_0080;
  localparam logic [31:0] STATUS_PIVOT_REPLACED = 32'h0000_0100;
  localparam logic [31:0] STATUS_WORDS = 32'h07FF_0000;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_CONVERGED = 1;
  localparam int OUTCOME_ITERATION_LIMIT = 2;
  localparam int OUTCOME_LINE_SEARCH_FAILED = 3;
  localparam int OUTCOME_ABORTED = 4;
  localparam int OUTCOME_INVALID = 5;

  // result word indices
  localparam logic [7:0] INDEX_STATUS = 8'hF0;
  localparam logic [7:0] INDEX_ITERATIONS = 8'hF1;
  localparam logic [7:0] INDEX_TRIALS = 8'hF2;
  localparam logic [7:0] INDEX_PIVOT_FLAGS = 8'hF3;
  localparam logic [7:0] INDEX_GMAX = 8'hF4;
  localparam logic [7:0] INDEX_DUAL = 8'hF5;
  localparam logic [7:0] INDEX_SOLVE_CYCLES = 8'hF6;

  localparam logic [9:0] START_ADDRESS = 10'h3FF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam string CASE_DIRECTORY = "tests/cases/";

  // result words of one solve, expected or seen
  class qpe_words;
    logic [7:0] index [$];
    logic [31:0] data [$];
    logic [31:0] mask [$];
    longint slot [$];
    longint start_slot;
    longint passing_at_start;
    longint passing_at_end;

    function void add(logic [7:0] word_index, logic [31:0] word_data, logic [31:0] word_mask);
      index.push_back(word_index);
      data.push_back(word_data);
      mask.push_back(word_mask);
    endfunction

    function int size();
      return index.size();
    endfunction

    function int find(logic [7:0] word_index);
      foreach (index[i]) begin
        if (index[i] == word_index) return i;
      end
      return -1;
    endfunction

    function logic [31:0] value(logic [7:0] word_index);
      int position = find(word_index);
      if (position < 0) return '0;
      return data[position];
    endfunction

    function logic [31:0] mask_of(logic [7:0] word_index);
      int position = find(word_index);
      if (position < 0) return '0;
      return mask[position];
    endfunction

    function void set_value(logic [7:0] word_index, logic [31:0] word_data);
      int position = find(word_index);
      if (position >= 0) data[position] = word_data;
    endfunction

    function void set_mask(logic [7:0] word_index, logic [31:0] word_mask);
      int position = find(word_index);
      if (position >= 0) mask[position] = word_mask;
    endfunction

    function qpe_words copy();
      qpe_words result = new();
      result.index = index;
      result.data = data;
      result.mask = mask;
      result.slot = slot;
      result.start_slot = start_slot;
      result.passing_at_start = passing_at_start;
      result.passing_at_end = passing_at_end;
      return result;
    endfunction

    function int outcome();
      return int'(value(INDEX_STATUS) & STATUS_OUTCOME);
    endfunction

    function int primal_words();
      int count = 0;
      foreach (index[i]) begin
        if (index[i] < INDEX_STATUS) count++;
      end
      return count;
    endfunction
  endclass

  // one AXI4-Lite transfer for the bench master, with an optional compare
  class axi_job;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint not_before;
    bit expect_okay;
    bit compare;
    logic [31:0] expected;
    logic [31:0] mask;
    string label;
    logic [31:0] read_value;
    logic [1:0] response;
    longint handshake_edge;
    bit done;

    function new(bit is_write, logic [11:0] job_address, logic [31:0] job_data);
      write = is_write;
      address = job_address;
      data = job_data;
      strobe = 4'hF;
      not_before = 0;
      expect_okay = 1'b1;
      compare = 1'b0;
      expected = '0;
      mask = '0;
      label = "";
      read_value = '0;
      response = '0;
      handshake_edge = 0;
      done = 1'b0;
    endfunction
  endclass

  // the checks that follow a solve, done by the bench checker
  class solve_job;
    string label;
    qpe_words expected;
    qpe_words seen;
    bit registers;
    bit interrupt;
    bit done;

    function new(string job_label, qpe_words job_expected, qpe_words job_seen);
      label = job_label;
      expected = job_expected;
      seen = job_seen;
      registers = 1'b1;
      interrupt = 1'b1;
      done = 1'b0;
    endfunction
  endclass

  // one problem as the host sends it, with its expected results
  class qpe_problem;
    string name;
    string error;
    logic [9:0] address [$];
    logic [63:0] data [$];
    logic [63:0] start_data;
    logic [31:0] regs [5];
    qpe_words expected;

    function new(string problem_name);
      name = problem_name;
      error = "";
      expected = new();
    endfunction

    function bit warm();
      return start_data[0];
    endfunction

    function logic [31:0] size_reg();
      return regs[0];
    endfunction

    function int stages();
      return int'(regs[0][4:0]);
    endfunction
  endclass

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic qpe_problem read_problem(string base);
    logic [75:0] load_lines [0:1023];
    logic [31:0] reg_lines [0:7];
    logic [31:0] reg_check [0:7];
    logic [71:0] result_lines [0:511];
    string load_path;
    string regs_path;
    string result_path;
    bit marker_seen;
    qpe_problem problem;

    problem = new(base);
    load_path = {CASE_DIRECTORY, base, ".load.hex"};
    regs_path = {CASE_DIRECTORY, base, ".regs.hex"};
    result_path = {CASE_DIRECTORY, base, ".result.hex"};
    if (!file_exists(load_path) || !file_exists(regs_path) || !file_exists(result_path)) begin
      problem.error = $sformatf("missing vector file for %s", base);
      return problem;
    end

    // unread lines stay all ones, which no valid line is
    foreach (load_lines[i]) load_lines[i] = '1;
    foreach (reg_lines[i]) reg_lines[i] = '1;
    foreach (reg_check[i]) reg_check[i] = '0;
    foreach (result_lines[i]) result_lines[i] = '1;
    $readmemh(load_path, load_lines);
    $readmemh(regs_path, reg_lines);
    $readmemh(regs_path, reg_check);
    $readmemh(result_path, result_lines);

    // load words, start word last, then the marker
    marker_seen = 1'b0;
    problem.start_data = '1;
    foreach (load_lines[i]) begin
      logic [11:0] line_address;
      logic [63:0] line_data;
      line_address = load_lines[i][75:64];
      line_data = load_lines[i][63:0];
      if (load_lines[i] == '1) begin
        problem.error = $sformatf("%s: load file ends without its marker", base);
        return problem;
      end
      if (line_address == 12'hFFF && line_data == '0) begin
        marker_seen = 1'b1;
        break;
      end
      if (line_address[11:10] != 2'b00) begin
        problem.error = $sformatf("%s: load line %0d has engine bits set", base, i);
        return problem;
      end
      if (problem.start_data != '1) begin
        problem.error = $sformatf("%s: load line %0d follows the start word", base, i);
        return problem;
      end
      if (line_address[9:0] == START_ADDRESS) begin
        problem.start_data = line_data;
      end else begin
        problem.address.push_back(line_address[9:0]);
        problem.data.push_back(line_data);
      end
    end
    if (!marker_seen || problem.start_data == '1) begin
      problem.error = $sformatf("%s: load file has no start word", base);
      return problem;
    end

    // a line that kept both fill values was never read
    for (int i = 0; i < 5; i++) begin
      if (reg_lines[i] != reg_check[i]) begin
        problem.error = $sformatf("%s: regs file is short", base);
        return problem;
      end
      problem.regs[i] = reg_lines[i];
    end

    // expected words, ending with the marker
    marker_seen = 1'b0;
    foreach (result_lines[i]) begin
      if (result_lines[i] == '1) break;
      if (result_lines[i] == {8'hFF, 64'h0}) begin
        marker_seen = 1'b1;
        break;
      end
      problem.expected.add(result_lines[i][71:64], result_lines[i][63:32], result_lines[i][31:0]);
    end
    if (!marker_seen) begin
      problem.error = $sformatf("%s: result file ends without its marker", base);
      return problem;
    end
    if (problem.expected.size() < 7 || problem.expected.index[problem.expected.size() - 1] != INDEX_SOLVE_CYCLES) begin
      problem.error = $sformatf("%s: result file does not end with the status words", base);
      return problem;
    end
    return problem;
  endfunction

  // a case is NAME.* or, for a sequence, NAME.0.* to NAME.(count-1).*
  function automatic void read_case(string name, ref qpe_problem problems [$], output string error);
    logic [31:0] count_lines [0:3];
    string count_path;
    int count;

    error = "";
    count_path = {CASE_DIRECTORY, name, ".count.hex"};
    if (file_exists(count_path)) begin
      foreach (count_lines[i]) count_lines[i] = '1;
      $readmemh(count_path, count_lines);
      count = int'(count_lines[0]);
      if (count_lines[0] == '1 || count < 1 || count > 64) begin
        error = $sformatf("%s: unreadable count file", name);
        return;
      end
      for (int i = 0; i < count; i++) begin
        qpe_problem problem;
        problem = read_problem($sformatf("%s.%0d", name, i));
        if (problem.error != "") begin
          error = problem.error;
          return;
        end
        problems.push_back(problem);
      end
    end else begin
      qpe_problem problem;
      problem = read_problem(name);
      if (problem.error != "") begin
        error = problem.error;
        return;
      end
      problems.push_back(problem);
    end
  endfunction

  function automatic qpe_problem first_cold(ref qpe_problem problems [$]);
    foreach (problems[i]) begin
      if (!problems[i].warm()) return problems[i];
    end
    return null;
  endfunction

  function automatic logic [31:0] expected_status(qpe_problem problem);
    return problem.expected.value(INDEX_STATUS);
  endfunction

  // a warm restart after an abort continues from the last accepted duals
  function automatic qpe_words restart_expectation(qpe_problem problem, int accepted);
    qpe_words expected;
    int remaining;
    expected = problem.expected.copy();
    if (accepted == 0) return expected;
    remaining = int'(problem.expected.value(INDEX_ITERATIONS)) - accepted;
    expected.set_value(INDEX_ITERATIONS, 32'(remaining));
    expected.set_mask(INDEX_ITERATIONS, '1);
    if (remaining == 0) begin
      expected.set_value(INDEX_TRIALS, 32'h0);
      expected.set_value(INDEX_PIVOT_FLAGS, 32'h0);
      expected.set_value(INDEX_STATUS, expected.value(INDEX_STATUS) & ~STATUS_PIVOT_REPLACED);
    end else begin
      expected.set_mask(INDEX_TRIALS, 32'h0);
      expected.set_mask(INDEX_PIVOT_FLAGS, 32'h0);
      expected.set_mask(INDEX_STATUS, expected.mask_of(INDEX_STATUS) & ~STATUS_PIVOT_REPLACED);
    end
    return expected;
  endfunction

  // cases small enough for a cases run
  function automatic void small_case_names(ref string names [$]);
    names = '{"small", "n1", "zero_h", "nan_input", "floor_zero", "clipped_coupling", "g_zero_cold",
              "nonfinite_clip", "warm_after_size_change", "line_search_fail", "iteration_limit",
              "invalid_checks", "dual_sum_specials", "invalid_hessian", "long_horizon_clipped",
              "signed_zero_bounds"};
  endfunction

endpackage
