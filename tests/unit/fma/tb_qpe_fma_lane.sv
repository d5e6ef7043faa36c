module tb_qpe_fma_lane;

  parameter int LATENCY = 5;
  localparam int TAG_WIDTH = 8;
  localparam int MAX_REPORTS = 20;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [31:0]          in_a = '0;
  logic [31:0]          in_b = '0;
  logic [31:0]          in_c = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [31:0]          out_result;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 out_nonfinite;

  qpe_fma_lane #(
    .LATENCY(LATENCY),
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_a(in_a),
    .in_b(in_b),
    .in_c(in_c),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_result(out_result),
    .out_tag(out_tag),
    .out_nonfinite(out_nonfinite)
  );

  always #5 clk = ~clk;

  // vectors
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic [31:0] vector_expected [$];

  // issued operations in order, with the edge that captured them
  int unsigned issued_index [$];
  longint unsigned issued_edge [$];

  longint unsigned edge_count = 0;
  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned protocol_errors = 0;
  int unsigned idle_cycles = 0;
  bit result_seen = 1'b0;
  logic [31:0]          held_result;
  logic [TAG_WIDTH-1:0] held_tag;
  logic                 held_nonfinite;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic bit is_nonfinite(logic [31:0] value);
    return value[30:23] == 8'hff;
  endfunction

  task automatic read_vectors(input string path);
    int handle;
    int fields;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] expected;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open vector file %s", path);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h\n", a, b, c, expected);
      if (fields == 4) begin
        vector_a.push_back(a);
        vector_b.push_back(b);
        vector_c.push_back(c);
        vector_expected.push_back(expected);
      end else if (fields > 0 || !$feof(handle)) begin
        $fatal(1, "unparsed line after vector %0d in %s", vector_a.size(), path);
      end
    end
    $fclose(handle);
    if (vector_a.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // output check, half a cycle after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (issued_index.size() > 0 && issued_edge[0] + 64'(LATENCY) == edge_count) begin
        int unsigned index;
        logic [31:0] expected;
        index = issued_index.pop_front();
        void'(issued_edge.pop_front());
        expected = vector_expected[index];
        if (!out_valid) begin
          protocol_errors++;
          failed++;
          if (failed <= MAX_REPORTS) begin
            $display("MISS vector %0d: out_valid low %0d cycles after issue", index, LATENCY);
          end
        end else if (out_result !== expected || out_tag !== TAG_WIDTH'(index) || out_nonfinite !== is_nonfinite(expected)) begin
          failed++;
          if (failed <= MAX_REPORTS) begin
            $display("MISS vector %0d: fma(%08h, %08h, %08h) gave %08h nonfinite %b tag %02h, expected %08h nonfinite %b tag %02h",
                     index, vector_a[index], vector_b[index], vector_c[index], out_result, out_nonfinite, out_tag,
                     expected, is_nonfinite(expected), TAG_WIDTH'(index));
          end
        end else begin
          passed++;
        end
      end else if (out_valid !== 1'b0) begin
        protocol_errors++;
        failed++;
        if (failed <= MAX_REPORTS) begin
          $display("MISS out_valid is %b at edge %0d with no result due", out_valid, edge_count);
        end
      end else if (result_seen && (out_result !== held_result || out_tag !== held_tag || out_nonfinite !== held_nonfinite)) begin
        // an idle lane must not toggle its result register
        protocol_errors++;
        failed++;
        if (failed <= MAX_REPORTS) begin
          $display("MISS result register changed while idle at edge %0d", edge_count);
        end
      end
      if (out_valid === 1'b1) begin
        result_seen = 1'b1;
        held_result = out_result;
        held_tag = out_tag;
        held_nonfinite = out_nonfinite;
      end
    end else if (out_valid !== 1'b0) begin
      protocol_errors++;
      failed++;
      $display("MISS out_valid is %b in reset", out_valid);
    end
  end

  // stimulus, driven on the falling edge
  initial begin
    string path;
    int unsigned seed;
    int unsigned next;
    int unsigned gap_percent;
    bit reset_done;
    bit issue_now;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors(path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    next = 0;
    while (next < vector_a.size()) begin
      @(negedge clk);

      // reset in mid-traffic: operations in flight are lost and issued again,
      // the first of them at the first edge after reset ends
      issue_now = 1'b0;
      if (!reset_done && next >= vector_a.size() / 2 && issued_index.size() >= LATENCY - 1) begin
        reset_done = 1'b1;
        #2;
        rst_n = 1'b0;
        next = issued_index[0];
        issued_index.delete();
        issued_edge.delete();
        in_valid = 1'b1;
        in_a = $urandom();
        in_b = $urandom();
        in_c = $urandom();
        repeat (2) @(negedge clk);
        #2;
        rst_n = 1'b1;
        issue_now = 1'b1;
      end

      // bursts without gaps alternate with stretches of random gaps
      gap_percent = ((next / 4096) % 2 == 0) ? 0 : 30;
      if (!issue_now && $urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        in_a = $urandom();
        in_b = $urandom();
        in_c = $urandom();
        in_tag = TAG_WIDTH'($urandom());
        idle_cycles++;
      end else begin
        in_valid = 1'b1;
        in_a = vector_a[next];
        in_b = vector_b[next];
        in_c = vector_c[next];
        in_tag = TAG_WIDTH'(next);
        issued_index.push_back(next);
        issued_edge.push_back(edge_count + 1);
        next++;
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (issued_index.size() != 0) begin
      $display("MISS %0d results never arrived", issued_index.size());
      failed += issued_index.size();
    end
    if (!reset_done) begin
      $display("MISS no reset in mid-traffic was applied");
      failed++;
    end
    $display("fma lane: %0d vectors, %0d idle cycles, %0d protocol errors, latency %0d",
             vector_a.size(), idle_cycles, protocol_errors, LATENCY);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != vector_a.size()) begin
      $fatal(1, "fma lane bench failed");
    end
    $finish;
  end

endmodule
