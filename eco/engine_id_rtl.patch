diff --git a/rtl/arborg_qpe.sv b/rtl/arborg_qpe.sv
index fa11aaa..593c86c 100644
--- a/rtl/arborg_qpe.sv
+++ b/rtl/arborg_qpe.sv
@@ -203,6 +203,7 @@ module arborg_qpe #(
   ) u_regs (
     .aclk(aclk),
     .rst_n(axi_rst_n),
+    .engine_id(engine_id),
     .write_enable(write_enable),
     .write_address(write_address),
     .write_data(write_data),
diff --git a/rtl/qpe_regs.sv b/rtl/qpe_regs.sv
index b87c322..b418db8 100644
--- a/rtl/qpe_regs.sv
+++ b/rtl/qpe_regs.sv
@@ -4,6 +4,7 @@ module qpe_regs #(
 ) (
   input  logic        aclk,
   input  logic        rst_n,
+  input  logic [1:0]  engine_id,
   input  logic        write_enable,
   input  logic [11:2] write_address,
   input  logic [31:0] write_data,
@@ -170,6 +171,8 @@ module qpe_regs #(
   end
 
   // read multiplexer
+  // engine_id is a strap that the chip holds still, so CONFIG reads it in the
+  // aclk domain without a synchronizer
   always_comb begin
     case (read_address)
       REG_STATUS: read_data = status;
@@ -185,7 +188,7 @@ module qpe_regs #(
       REG_ITER_CYCLES: read_data = iter_cycles;
       REG_IRQ_ENABLE: read_data = {31'd0, irq_enable};
       REG_IRQ_STATUS: read_data = {31'd0, irq_done};
-      REG_CONFIG: read_data = CONFIG_VALUE;
+      REG_CONFIG: read_data = {CONFIG_VALUE[31:10], engine_id, CONFIG_VALUE[7:0]};
       default: read_data = 32'd0;
     endcase
   end
