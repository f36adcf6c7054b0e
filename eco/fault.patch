diff --git a/constraints/lzmf_top/ports.sdc b/constraints/lzmf_top/ports.sdc
index 0017703..480e7fe 100644
--- a/constraints/lzmf_top/ports.sdc
+++ b/constraints/lzmf_top/ports.sdc
@@ -70,6 +70,10 @@ set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en test_mode}]
 set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
 set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
 
+# Fault to the chip's safety manager: an ordinary clk output at 45% of the period in every mode
+set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports fault]
+set_output_delay {*}$core -min 0 [get_ports fault]
+
 # Resets
 # Each reset is asserted asynchronously and released through lzmf_reset_sync in its own domain,
 # so the ports keep only a bound on their paths, as the clock crossings do.
diff --git a/rtl/lzmf_pkg.sv b/rtl/lzmf_pkg.sv
index c364a6b..7595c90 100644
--- a/rtl/lzmf_pkg.sv
+++ b/rtl/lzmf_pkg.sv
@@ -14,7 +14,7 @@ package lzmf_pkg;
 
   // IDCODE: version, part number 0x4C5A, manufacturer 0 and the mandatory 1. The version
   // bits come from tie cells (lzmf_revision) so that a metal-only change can move them.
-  parameter logic [3:0] IDCODE_VERSION = 4'd4;
+  parameter logic [3:0] IDCODE_VERSION = 4'd5;
   parameter logic [27:0] IDCODE_PART = 28'h4C5A001;
   parameter logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, IDCODE_PART};
 
diff --git a/rtl/lzmf_top.sv b/rtl/lzmf_top.sv
index 6f4f4b7..b662135 100644
--- a/rtl/lzmf_top.sv
+++ b/rtl/lzmf_top.sv
@@ -35,6 +35,9 @@ module lzmf_top (
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
 
+  // Fault for the chip's safety manager, in the clk domain, from a flop
+  output logic        fault,
+
   input  logic        tck,
   input  logic        trst_n,
   input  logic        tms,
@@ -737,4 +740,18 @@ module lzmf_top (
   assign par_err[2] = ch1_primary_par_err_late;
   assign par_err[3] = ch1_checker_par_err_arrived;
 
+  // Fault output: set in the cycle after any event that the counters count as a divergence or
+  // a parity error (also while a parity counter is saturated), held until the core reset
+  logic fault_event;
+
+  assign fault_event = (|divergence) || (|par_err);
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      fault <= 1'b0;
+    end else begin
+      fault <= fault || fault_event;
+    end
+  end
+
 endmodule
