--- a/rtl/channelizer.sv
+++ b/rtl/channelizer.sv
@@ -165,6 +165,7 @@
   control_registers u_control_registers (
     .clk               (core_clk),
     .rst_n             (rst_n),
+    .access_rst_n      (access_rst_n),
     .reg_request       (reg_request),
     .reg_write         (reg_write),
     .reg_address       (reg_address),
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        access_rst_n,
   input  logic        reg_request,
   input  logic        reg_write,
   input  logic [15:0] reg_address,
@@ -51,7 +52,9 @@
   // decode
   assign correction = reg_address[14];
   assign correction_allowed = !enable & idle;
-  assign register_write = reg_request & reg_write & !correction;
+  // a write takes effect at the edge at which the bridge samples the reset copy for its answer,
+  // so that a core reset of any length gives either ERROR and no write or OKAY and the write
+  assign register_write = response & access_rst_n & reg_write & !correction;
 
   always_comb begin
     case (reg_address[5:2])
