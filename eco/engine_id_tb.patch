diff --git a/tb/README.rst b/tb/README.rst
index b75688a..2208f22 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,7 +17,8 @@ the same time base, so that every other rising edge of clk is also a rising
 edge of aclk. Inputs are driven at the falling edge of clk, and outputs are
 sampled there too, which gives the value captured at the next rising edge.
 rst_n and aresetn change a quarter period after a rising edge. Each run straps
-its own engine number on engine_id.
+its own engine number on engine_id. Only the reset_axi run changes the strap,
+while the engine is idle and no word is on either chain.
 
 Every cycle, a monitor checks both chains exactly. load_out must equal the
 word that entered two cycles earlier (four in the pair), an empty input cycle
@@ -89,7 +90,8 @@ Runs of arborg_qpe_tb
        started). Every result word, the status registers and the interrupt of
        each problem. The next problem's registers are written during the
        solve, and its data is sent while the host takes the interrupt.
-       STATUS reads BUSY early in each solve. Prints FIGURE lanes from CONFIG
+       STATUS reads BUSY early in each solve. Checks every bit of CONFIG
+       with engine_id 3, prints FIGURE lanes from it
        and FIGURE iteration_cycles from ITER_CYCLES after the last problem,
        and fails above 12000 + 24000 / LANES.
      - Throughput goal, activity for full-load power, register write during a
@@ -146,9 +148,16 @@ Runs of arborg_qpe_tb
        ITER_LIMIT, ARMIJO_C, PIVOT_FLOOR and IRQ_ENABLE one at a time. Writes
        whose address and data handshakes fall in different cycles, in both
        orders, with the other bus changed once its valid has fallen.
+       CONFIG read with the strap at 1, 3, 2 and 0, each set in the cycle
+       before the address handshake and changed on every aclk edge until
+       RREADY: ENGINE_ID must read the strap at the handshake and every other
+       bit as in the first read. A third aresetn, after which the first read
+       is CONFIG at E3, with the strap changed to 3 in the cycle before.
      - AXI4-Lite reset alone in mid-solve (solve parameters copied at the
        start), first handshake after release, AXI read and write of one
-       register at the same edge, separate address and data handshakes
+       register at the same edge, separate address and data handshakes,
+       ENGINE_ID taken at the address handshake and in the first read after
+       aresetn
    * - +test=chains
      - Other engines' words on every load cycle for 600 cycles, then during
        two solves with this engine's words among them. The result chain is
@@ -228,7 +237,9 @@ words of engine 1, and they widen the bound of engine 0.
        and a 70% busy result chain. Then one problem on both engines.
      - Insertion order across two engines
    * - +test=registers
-     - Reset values on both ports after power-on and equal CONFIG. The
+     - Reset values on both ports after power-on. CONFIG reads ENGINE_ID 0
+       on port 0 and 1 on port 1, and the same word in every other bit, also
+       in the first read after an aresetn, at E3 on both ports. The
        register rules of the reset_axi run on port 0 and then on port 1, while
        the other port's registers must keep their values, followed by a data
        handshake for another register while PIVOT_FLOOR is still the held
@@ -238,7 +249,8 @@ words of engine 1, and they widen the bound of engine 0.
        bit-exact. Parameters written through both ports during the solves
        leave them as the vectors give them.
      - Per-port register file, WSTRB, SLVERR, split handshakes, interrupt
-       masking per engine, AXI4-Lite reset of both ports
+       masking per engine, AXI4-Lite reset of both ports, engine number of
+       each engine in CONFIG
    * - +test=resets
      - rst_n in mid-solve of both engines, with 40% traffic for engines 2
        and 3 and a write and a read open on each port. The responses
@@ -303,6 +315,9 @@ The documents leave some points open. The testbench takes these readings.
 - A start word refused after dropped words sends zero in status words 0xF1
   to 0xF5, as the model writes them for INVALID.
 - Address bits [1:0] are not decoded, so a read of 0x00A returns SIZE.
+- CONFIG gives LANES 1 to 3 and an FMA latency of 5 to 7, the five stages
+  of the FMA lane and the LATENCY of 6 or 7 (specification, FMA lane), and
+  reads 0 outside [1:0], [7:4] and ENGINE_ID [9:8].
 - A write with A_REN high also reads the written word to the macro's output,
   which makes two accesses in one cycle. The memory model takes the
   specification's one access a cycle (Memories) to rule this out.
diff --git a/tb/arborg_pair_tb.sv b/tb/arborg_pair_tb.sv
index 2b659db..1472578 100644
--- a/tb/arborg_pair_tb.sv
+++ b/tb/arborg_pair_tb.sv
@@ -1325,6 +1325,7 @@ module arborg_pair_tb;
   task automatic release_axi_reset_checked(string label, bit after_aclk_edge, logic [11:0] read_address,
                                            logic [31:0] read_expected, logic [11:0] write_address,
                                            logic [31:0] write_value);
+    logic [31:0] port_expected [2];
     for (int port = 0; port < 2; port++) begin
       axi_awaddr[port] <= write_address;
       axi_awvalid[port] <= 1'b1;
@@ -1355,12 +1356,14 @@ module arborg_pair_tb;
     end
     next_aclk_slot();
     for (int port = 0; port < 2; port++) begin
+      // engine number of the port in CONFIG
+      port_expected[port] = (read_address == REG_CONFIG) ? config_for_engine(read_expected, 2'(port)) : read_expected;
       axi_awvalid[port] <= 1'b0;
       axi_wvalid[port] <= 1'b0;
       axi_arvalid[port] <= 1'b0;
-      check(axi_rvalid[port] === 1'b1 && axi_rresp[port] === RESP_OKAY && axi_rdata[port] === read_expected,
+      check(axi_rvalid[port] === 1'b1 && axi_rresp[port] === RESP_OKAY && axi_rdata[port] === port_expected[port],
             $sformatf("%s: read at E3 on port %0d returned %h %b, expected %h", label, port, axi_rdata[port],
-                      axi_rresp[port], read_expected));
+                      axi_rresp[port], port_expected[port]));
     end
     next_aclk_slot();
     for (int port = 0; port < 2; port++) begin
@@ -1380,6 +1383,7 @@ module arborg_pair_tb;
     logic [31:0] values [2];
     longint start;
     int words_before [2];
+    string error;
 
     read_pair_cases(small_problems, coupling_problems);
     scenarios_planned = 5;
@@ -1395,9 +1399,22 @@ module arborg_pair_tb;
       expect_register_reset_values(port, $sformatf("port %0d after power-on", port));
       expect_reg(port, REG_STATUS, 32'h0, '1, $sformatf("port %0d after power-on", port));
       read_reg(port, REG_CONFIG, values[port]);
-      check(values[port][1:0] >= 2'd1, $sformatf("port %0d: CONFIG %h gives no lanes", port, values[port]));
+      error = config_error(values[port], 2'(port));
+      check(error == "", $sformatf("port %0d: CONFIG %h %s", port, values[port], error));
     end
-    check(values[0] === values[1], $sformatf("CONFIG reads %h and %h on the two ports", values[0], values[1]));
+    check(config_for_engine(values[0], 2'd0) === config_for_engine(values[1], 2'd0),
+          $sformatf("CONFIG reads %h and %h on the two ports, which differ outside ENGINE_ID", values[0], values[1]));
+
+    // first read after aresetn is CONFIG on both ports
+    fork
+      axi_acquire(0);
+      axi_acquire(1);
+    join
+    next_aclk_slot();
+    hold_axi_reset_checked("aresetn before a CONFIG read", 1'b1, slot + 12);
+    release_axi_reset_checked("CONFIG first after aresetn", 1'b1, REG_CONFIG, values[0], REG_IRQ_ENABLE, 32'h0);
+    axi_busy[0] = 1'b0;
+    axi_busy[1] = 1'b0;
     scenario_done("reset values on both ports");
 
     // each port alone, the other port's registers untouched
diff --git a/tb/arborg_qpe_tb.sv b/tb/arborg_qpe_tb.sv
index 8729f7b..0286d65 100644
--- a/tb/arborg_qpe_tb.sv
+++ b/tb/arborg_qpe_tb.sv
@@ -140,6 +140,15 @@ module arborg_qpe_tb;
     if (!condition) fail(message);
   endfunction
 
+  // every bit of a CONFIG word, and outside ENGINE_ID the bits of an earlier word
+  function automatic void check_config(string label, logic [31:0] value, logic [1:0] engine, logic [31:0] base);
+    string error;
+    error = config_error(value, engine);
+    check(error == "", $sformatf("%s: CONFIG %h %s", label, value, error));
+    check(value === config_for_engine(base, engine), $sformatf("%s: CONFIG %h, expected %h", label, value,
+                                                               config_for_engine(base, engine)));
+  endfunction
+
   function automatic void scenario_done(string name);
     scenarios_done++;
     $display("scenario %0d done: %s", scenarios_done, name);
@@ -937,6 +946,7 @@ module arborg_qpe_tb;
     read_reg(REG_CONFIG, config_value);
     lanes = int'(config_value[1:0]);
     check(lanes >= 1 && lanes <= 3, $sformatf("CONFIG %h gives %0d lanes", config_value, lanes));
+    check_config("workload", config_value, engine_id, config_value);
     $display("CONFIG %h: %0d lanes, FMA latency %0d", config_value, lanes, config_value[7:4]);
     $display("FIGURE lanes %0d", lanes);
 
@@ -1281,9 +1291,10 @@ module arborg_qpe_tb;
   endtask
 
   // requests presented from the release on complete their first handshake at E3
+  // a strap of 0 to 3 is applied in the slot before E3
   task automatic release_axi_reset_checked(string label, bit after_aclk_edge, logic [11:0] read_address,
                                            logic [31:0] read_expected, logic [11:0] write_address,
-                                           logic [31:0] write_value);
+                                           logic [31:0] write_value, int strap_at_e3 = -1);
     s_axi_awaddr <= write_address;
     s_axi_awvalid <= 1'b1;
     s_axi_wdata <= write_value;
@@ -1301,6 +1312,7 @@ module arborg_qpe_tb;
       check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, $sformatf("%s: a response at E%0d", label, e));
     end
     next_aclk_slot();
+    if (strap_at_e3 >= 0) engine_id = 2'(strap_at_e3);
     check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1,
           $sformatf("%s: first handshake not at E3 (awready %b, wready %b, arready %b)", label, s_axi_awready,
                     s_axi_wready, s_axi_arready));
@@ -1347,6 +1359,32 @@ module arborg_qpe_tb;
     expect_reg(REG_IRQ_STATUS, 32'h0, '1, label);
   endtask
 
+  // strap set in the slot before the handshake, then changed until the read completes
+  // call only with the engine idle and both chains empty, because the chains take and tag words by the strap
+  task automatic read_config_strapped(logic [1:0] strap, logic [31:0] base);
+    string label;
+    label = $sformatf("strap %0d at the handshake", strap);
+    axi_acquire();
+    next_aclk_slot();
+    engine_id = strap;
+    s_axi_araddr <= REG_CONFIG;
+    s_axi_arvalid <= 1'b1;
+    s_axi_rready <= 1'b0;
+    check(s_axi_arready === 1'b1, {label, ": slave not ready for a CONFIG read"});
+    next_slot();
+    s_axi_arvalid <= 1'b0;
+    for (int i = 1; i <= 3; i++) begin
+      engine_id = strap ^ 2'(i);
+      next_aclk_slot();
+      check(s_axi_rvalid === 1'b1, {label, ": RVALID low before RREADY"});
+      check_config($sformatf("%s, strap %0d after it", label, strap ^ 2'(i)), s_axi_rdata, strap, base);
+    end
+    s_axi_rready <= 1'b1;
+    next_aclk_slot();
+    check(s_axi_rvalid === 1'b0, {label, ": RVALID high after RREADY"});
+    axi_busy = 1'b0;
+  endtask
+
   // aresetn alone in mid-solve and in mid-transfer
   task automatic test_reset_axi();
     qpe_problem small_problems [$];
@@ -1361,9 +1399,11 @@ module arborg_qpe_tb;
     bit parity;
     int rises;
     int words_before;
+    logic [31:0] config_base;
+    logic [1:0] strap_order [4] = '{2'd1, 2'd3, 2'd2, 2'd0};
 
     read_case_checked("small", small_problems);
-    scenarios_planned = 5;
+    scenarios_planned = 7;
     problem = first_cold(small_problems);
     if (problem == null) begin
       fail("reset_axi needs a cold small problem");
@@ -1520,6 +1560,25 @@ module arborg_qpe_tb;
     write_reg(REG_IRQ_ENABLE, 32'h1);
     scenario_done("register file rules");
 
+    // CONFIG at every strap value
+    read_reg(REG_CONFIG, config_base);
+    check_config($sformatf("strap %0d", engine_id), config_base, engine_id, config_base);
+    foreach (strap_order[i]) read_config_strapped(strap_order[i], config_base);
+    engine_id = 2'd2;
+    scenario_done("CONFIG reads the strap at the handshake");
+
+    // first read after aresetn is CONFIG, strap changed in the slot before E3
+    axi_acquire();
+    next_aclk_slot();
+    hold_axi_reset_checked("aresetn before a CONFIG read", 1'b1, slot + 12);
+    release_axi_reset_checked("CONFIG first after aresetn", 1'b1, REG_CONFIG, config_for_engine(config_base, 2'd3),
+                              REG_IRQ_ENABLE, 32'h1, 3);
+    axi_busy = 1'b0;
+    engine_id = 2'd2;
+    expect_register_reset_values("after aresetn before a CONFIG read");
+    expect_reg(REG_CONFIG, config_for_engine(config_base, 2'd2), '1, "CONFIG after aresetn");
+    scenario_done("CONFIG first after aresetn");
+
     write_problem_regs(problem);
     send_problem(problem);
     collect_solve({problem.name, " after the AXI4-Lite resets"}, solve_timeout, seen);
diff --git a/tb/arborg_tb_pkg.sv b/tb/arborg_tb_pkg.sv
index a27bee9..094449b 100644
--- a/tb/arborg_tb_pkg.sv
+++ b/tb/arborg_tb_pkg.sv
@@ -54,6 +54,23 @@ package arborg_tb_pkg;
 
   localparam logic [9:0] START_ADDRESS = 10'h3FF;
 
+  // CONFIG fields: [1:0] LANES, [7:4] FMA latency, [9:8] ENGINE_ID
+  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_03F3;
+
+  // empty when the word is a CONFIG value for this engine
+  function automatic string config_error(logic [31:0] value, logic [1:0] engine);
+    if ($isunknown(value)) return "has unknown bits";
+    if (value[1:0] == 2'd0) return "gives no lanes";
+    if (value[7:4] < 4'd5 || value[7:4] > 4'd7) return $sformatf("gives FMA latency %0d", value[7:4]);
+    if ((value & ~CONFIG_FIELDS) != 32'h0) return "sets bits outside its fields";
+    if (value[9:8] != engine) return $sformatf("gives engine %0d, expected %0d", value[9:8], engine);
+    return "";
+  endfunction
+
+  function automatic logic [31:0] config_for_engine(logic [31:0] value, logic [1:0] engine);
+    return {value[31:10], engine, value[7:0]};
+  endfunction
+
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
