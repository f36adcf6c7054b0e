Trial of a metal-only change on the routed top of release 1.2. No requirement asks
for it, and the trial's database is not a release.

The IDCODE version goes from 2 to 3, and inject_bit (INJECT_TOKEN [7:3]) resets to 1,
so INJECT_TOKEN reads 0x00000008 after rst_n. The bench expects both. Make applies
this patch to a copy of the repository (make eco-trial), and eco/trial_changes.tcl
maps the change onto the spare and tie cells of the release's database.

diff --git a/rtl/lzmf_pkg.sv b/rtl/lzmf_pkg.sv
index 64c235d..6e127a7 100644
--- a/rtl/lzmf_pkg.sv
+++ b/rtl/lzmf_pkg.sv
@@ -14,7 +14,7 @@ package lzmf_pkg;
 
   // IDCODE: version, part number 0x4C5A, manufacturer 0 and the mandatory 1. The version
   // bits come from tie cells (lzmf_revision) so that a metal-only change can move them.
-  parameter logic [3:0] IDCODE_VERSION = 4'd2;
+  parameter logic [3:0] IDCODE_VERSION = 4'd3;
   parameter logic [27:0] IDCODE_PART = 28'h4C5A001;
   parameter logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, IDCODE_PART};
 
diff --git a/rtl/lzmf_regs.sv b/rtl/lzmf_regs.sv
index a02bf21..70a9e53 100644
--- a/rtl/lzmf_regs.sv
+++ b/rtl/lzmf_regs.sv
@@ -129,7 +129,7 @@ module lzmf_regs (
     if (!rst_n) begin
       inject_channel <= 1'b0;
       inject_mode <= 2'd0;
-      inject_bit <= 5'd0;
+      inject_bit <= 5'd1;
       inject_restarted <= 1'b0;
     end else if (write_access && (reg_addr == ADDR_INJECT_TOKEN)) begin
       inject_channel <= reg_wdata[0];
diff --git a/tb/lzmf_tb.sv b/tb/lzmf_tb.sv
index ec94679..3116394 100644
--- a/tb/lzmf_tb.sv
+++ b/tb/lzmf_tb.sv
@@ -39,6 +39,7 @@ module lzmf_tb;
   localparam logic [7:0] REG_INJECT_PARITY = 8'h11;
   localparam logic [31:0] ID_VALUE = 32'h4C5A_4D46;
   localparam int CTRL_RESET = 4;
+  localparam logic [31:0] INJECT_TOKEN_RESET = 32'h0000_0008;
 
   localparam logic [3:0] TAP_IDCODE = 4'b0001;
   localparam logic [3:0] TAP_MBIST_START = 4'b0010;
@@ -1495,7 +1496,7 @@ module lzmf_tb;
     reg_write_word(REG_INJECT_TOKEN, 32'h0000_00A8);
     pulse_core_reset();
     reg_expect(REG_STATUS, 32'h0000_0030, 32'h0000_003F, "first access after rst_n, STATUS");
-    reg_expect(REG_INJECT_TOKEN, 32'h0, 32'h0000_00FF, "after rst_n, INJECT_TOKEN");
+    reg_expect(REG_INJECT_TOKEN, INJECT_TOKEN_RESET, 32'h0000_00FF, "after rst_n, INJECT_TOKEN");
     reg_expect(REG_CTRL, 32'(CTRL_RESET), 32'hFFFF_FFFF, "after rst_n, CTRL");
     reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after rst_n, ID");
     check_counters("after rst_n");
@@ -1674,7 +1675,7 @@ module lzmf_tb;
       begin
         wait (!reg_rst_n);
         wait (reg_rst_n);
-        reg_expect(REG_INJECT_TOKEN, 32'h0, 32'h0000_00FF, $sformatf("%s, first request, INJECT_TOKEN", what));
+        reg_expect(REG_INJECT_TOKEN, INJECT_TOKEN_RESET, 32'h0000_00FF, $sformatf("%s, first request, INJECT_TOKEN", what));
         reg_expect(REG_CTRL, 32'(CTRL_RESET), 32'hFFFF_FFFF, $sformatf("%s, CTRL", what));
         reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("%s, ID", what));
       end
@@ -1824,7 +1825,7 @@ module lzmf_tb;
         reg_expect(8'h07 + 8'(4 * channel), 32'h0, 32'h0000_FFFF, "DIVERGENCES during traffic");
       end
       reg_expect(REG_PARITY_ERRORS, 32'h0, 32'hFFFF_FFFF, "PARITY_ERRORS during traffic");
-      reg_expect(REG_INJECT_TOKEN, 32'h0, 32'h0000_00FF, "INJECT_TOKEN during traffic");
+      reg_expect(REG_INJECT_TOKEN, INJECT_TOKEN_RESET, 32'h0000_00FF, "INJECT_TOKEN during traffic");
       reg_read_word(REG_INJECT_PARITY, rdata);
     end
     wait_idle(300000, "registers");
