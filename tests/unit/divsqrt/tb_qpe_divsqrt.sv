module tb_qpe_divsqrt;

  localparam int MAX_VECTORS = 1 << 20;
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        op_sqrt = 1'b0;
  logic [31:0] in_a = 32'd0;
  logic [31:0] in_b = 32'd0;
  logic        busy;
  logic        done;
  logic [31:0] result;
  logic        nonfinite;
  logic [5:0]  latency;

  qpe_divsqrt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .op_sqrt   (op_sqrt),
    .in_a      (in_a),
    .in_b      (in_b),
    .busy      (busy),
    .done      (done),
    .result    (result),
    .nonfinite (nonfinite),
    .latency   (latency)
  );

  always #5 clk = ~clk;

  logic [103:0] vectors [MAX_VECTORS];
  int           passed = 0;
  int           failed = 0;
  int           protocol_errors = 0;
  logic [31:0]  noise = 32'h1;

  // xorshift, so both simulators drive the same stimulus
  function automatic logic [31:0] next_noise(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic protocol_error(string what);
    protocol_errors++;
    if (protocol_errors <= MAX_REPORTS) begin
      $display("PROTOCOL %s at %0t", what, $time);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
    noise = next_noise(noise);
  endtask

  // Start one operation and follow it to its result. While busy, start is
  // pulsed with unrelated operands, which the unit must ignore.
  task automatic run_vector(input int index, input logic [103:0] vector);
    logic [31:0] held;
    logic        sqrt;
    logic [31:0] expected;
    logic        expected_nonfinite;

    sqrt = vector[100];
    expected = vector[35:4];
    expected_nonfinite = vector[0];

    start = 1'b1;
    op_sqrt = sqrt;
    in_a = vector[99:68];
    in_b = vector[67:36];
    tick();

    for (int cycle = 0; cycle < int'(latency); cycle++) begin
      if (busy !== 1'b1) protocol_error($sformatf("busy low %0d cycles after start (vector %0d)", cycle, index));
      if (done !== 1'b0) protocol_error($sformatf("done %0d cycles after start (vector %0d)", cycle, index));
      start = noise[0];
      op_sqrt = noise[1];
      in_a = next_noise(noise ^ 32'h5a5a5a5a);
      in_b = next_noise(noise ^ 32'h3c3c3c3c);
      tick();
    end
    start = 1'b0;

    if (done !== 1'b1 || busy !== 1'b0) begin
      protocol_error($sformatf("no done with busy low %0d cycles after start (vector %0d)", latency, index));
    end
    if (result === expected && nonfinite === expected_nonfinite) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_REPORTS) begin
        $display("MISMATCH vector %0d: %s a=%08h b=%08h result=%08h nonfinite=%b expected %08h nonfinite=%b",
                 index, sqrt ? "sqrt" : "div", vector[99:68], vector[67:36], result, nonfinite,
                 expected, expected_nonfinite);
      end
    end

    // idle cycles before the next start, or none
    held = result;
    for (int gap = noise[3:2] == 2'd0 ? 0 : int'(noise[5:4]); gap > 0; gap--) begin
      tick();
      if (busy !== 1'b0 || done !== 1'b0) protocol_error($sformatf("busy or done while idle (vector %0d)", index));
      if (result !== held) protocol_error($sformatf("result not held while idle (vector %0d)", index));
    end
  endtask

  initial begin
    string path;
    int    expected_count;
    int    count;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    if (!$value$plusargs("count=%d", expected_count)) $fatal(1, "no +count=N");
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = 'x;
    $readmemh(path, vectors);

    count = 0;
    while (count < MAX_VECTORS && vectors[count][103:100] !== 4'hf) begin
      if ($isunknown(vectors[count]) || vectors[count][103:101] !== 3'b000) begin
        $fatal(1, "vector file %s: bad entry %0d", path, count);
      end
      count++;
    end
    if (count == MAX_VECTORS || count != expected_count || count == 0) begin
      $fatal(1, "vector file %s: read %0d vectors, expected %0d", path, count, expected_count);
    end

    // reset
    repeat (3) tick();
    if (busy !== 1'b0 || done !== 1'b0) protocol_error("busy or done in reset");
    rst_n = 1'b1;
    tick();
    if (latency == 6'd0 || latency > 6'd18) protocol_error($sformatf("latency %0d outside 1 to 18", latency));

    // a reset during an operation ends it without a done
    start = 1'b1;
    op_sqrt = 1'b0;
    in_a = 32'h3f800000;
    in_b = 32'h40400000;
    tick();
    start = 1'b0;
    repeat (5) tick();
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    for (int cycle = 0; cycle < int'(latency) + 2; cycle++) begin
      if (busy !== 1'b0 || done !== 1'b0) protocol_error("busy or done after a reset during an operation");
      tick();
    end

    for (int i = 0; i < count; i++) begin
      run_vector(i, vectors[i]);
    end

    $display("divsqrt: latency %0d, %0d vectors, %0d protocol errors", latency, count, protocol_errors);
    failed += protocol_errors;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "divsqrt: %0d failures", failed);
    $finish;
  end

endmodule
