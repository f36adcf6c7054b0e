Release 1.4 on release 1.3's sources: the fault output of lzmf_top for the chip's
safety manager, and IDCODE version 5 (0x54C5A001).

fault is set at the clk edge at which a counter takes a divergence (either
channel) or a parity error (any engine), and held until rst_n. The bench checks
it in every run, the four-state bench counts it as a control output, the
gate-level top connects it, and the port budgets give it 45% of the clk period
in every mode. Make applies this patch to a copy of the repository (make
eco-copy), and eco/fault_changes.tcl maps the change onto the spare and tie
cells of release 1.3's routed top.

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
diff --git a/scripts/four_state/lzmf_four_state_tb.sv b/scripts/four_state/lzmf_four_state_tb.sv
index e875b6c..7f8fc7c 100644
--- a/scripts/four_state/lzmf_four_state_tb.sv
+++ b/scripts/four_state/lzmf_four_state_tb.sv
@@ -61,6 +61,8 @@ module lzmf_four_state_tb;
   logic        tdi = 1'b0;
   wire         tdo;
 
+  wire         fault;
+
   logic [29:0] scan_in = '0;
   wire  [29:0] scan_out;
   logic        scan_en = 1'b0;
@@ -93,6 +95,7 @@ module lzmf_four_state_tb;
     .reg_addr(reg_addr),
     .reg_wdata(reg_wdata),
     .reg_rdata(reg_rdata),
+    .fault(fault),
     .tck(tck),
     .trst_n(trst_n),
     .tms(tms),
@@ -129,8 +132,8 @@ module lzmf_four_state_tb;
   end
 
   // Checks
-  localparam int OUTPUTS = 14;
-  localparam int CONTROL_OUTPUTS = 11;
+  localparam int OUTPUTS = 15;
+  localparam int CONTROL_OUTPUTS = 12;
   string output_names[OUTPUTS];
 
   initial begin
@@ -145,9 +148,10 @@ module lzmf_four_state_tb;
     output_names[8] = "scan_out";
     output_names[9] = "reg_ack";
     output_names[10] = "tdo";
-    output_names[11] = "tok0_data with tok0_valid";
-    output_names[12] = "tok1_data with tok1_valid";
-    output_names[13] = "reg_rdata with reg_ack";
+    output_names[11] = "fault";
+    output_names[12] = "tok0_data with tok0_valid";
+    output_names[13] = "tok1_data with tok1_valid";
+    output_names[14] = "reg_rdata with reg_ack";
   end
 
   bit core_armed = 1'b0;
@@ -199,11 +203,12 @@ module lzmf_four_state_tb;
       check(6, tok1_commit, 1);
       check(7, tok1_abort, 1);
       check(8, scan_out, 30);
+      check(11, fault, 1);
       if (tok0_valid === 1'b1) begin
-        check(11, tok0_data, 32);
+        check(12, tok0_data, 32);
       end
       if (tok1_valid === 1'b1) begin
-        check(12, tok1_data, 32);
+        check(13, tok1_data, 32);
       end
     end
   end
@@ -213,7 +218,7 @@ module lzmf_four_state_tb;
     if (reg_armed) begin
       check(9, reg_ack, 1);
       if (reg_ack === 1'b1) begin
-        check(13, reg_rdata, 32);
+        check(14, reg_rdata, 32);
       end
     end
   end
diff --git a/scripts/gate/lzmf_top_dut.svh b/scripts/gate/lzmf_top_dut.svh
index 67abb15..d1a8efc 100644
--- a/scripts/gate/lzmf_top_dut.svh
+++ b/scripts/gate/lzmf_top_dut.svh
@@ -12,6 +12,7 @@
   wire        tok1_abort;
   wire        reg_ack;
   wire [31:0] reg_rdata;
+  wire        fault;
   wire        tdo;
   wire [29:0] scan_out;
 
@@ -42,6 +43,7 @@
     .reg_addr    (reg_addr),
     .reg_wdata   (reg_wdata),
     .reg_rdata   (reg_rdata),
+    .fault       (fault),
     .tck         (tck),
     .trst_n      (trst_n),
     .tms         (tms),
diff --git a/tb/lzmf_tb.sv b/tb/lzmf_tb.sv
index ec94679..07cf605 100644
--- a/tb/lzmf_tb.sv
+++ b/tb/lzmf_tb.sv
@@ -11,6 +11,13 @@ module lzmf_tb;
   localparam int HEX_WORDS = 1 << 17;
   localparam int SWEEP_CYCLES = 512;
 
+  // Cycles from fault rising to the abort word of the same divergence on tokN, with tokN_ready
+  // high since the output was last idle. The specification does not give the depth of the abort
+  // path, so the netlists are held to the count of the RTL. A parity error is counted one cycle
+  // before the divergence that it causes.
+  localparam int FAULT_LEAD_TOKEN = 2;
+  localparam int FAULT_LEAD_PARITY = 3;
+
   // Throughput limit of the sustained workload at four compare bytes
   localparam real CYCLES_PER_BYTE_LIMIT = 2.0;
 
@@ -77,6 +84,8 @@ module lzmf_tb;
   wire reg_ack;
   wire [31:0] reg_rdata;
 
+  wire fault;
+
   logic tms = 1'b1;
   logic tdi = 1'b0;
   wire tdo;
@@ -113,6 +122,7 @@ module lzmf_tb;
     .reg_addr   (reg_addr),
     .reg_wdata  (reg_wdata),
     .reg_rdata  (reg_rdata),
+    .fault      (fault),
     .tck        (tck),
     .trst_n     (trst_n),
     .tms        (tms),
@@ -220,6 +230,20 @@ module lzmf_tb;
   longint first_beat_cycle [CHANNELS] = '{-1, -1};
   longint last_commit_cycle [CHANNELS] = '{0, 0};
   real last_commit_ns [CHANNELS] = '{0.0, 0.0};
+  longint block_start_cycle [CHANNELS] = '{-1, -1};
+
+  // Fault output, and the first abort of each channel since rst_n
+  bit fault_expected = 1'b0;
+  bit previous_fault = 1'b0;
+  bit previous_rst_n = 1'b0;
+  longint fault_release_cycle = 0;
+  longint fault_rise_cycle = -1;
+  longint ready_low_cycle [CHANNELS] = '{0, 0};
+  longint output_idle_cycle [CHANNELS] = '{0, 0};
+  longint idle_at_rise [CHANNELS] = '{-1, -1};
+  longint first_abort_cycle [CHANNELS] = '{-1, -1};
+  bit first_abort_exact [CHANNELS] = '{0, 0};
+  int exact_leads [CHANNELS] = '{0, 0};
 
   // Clocks
 
@@ -377,6 +401,10 @@ module lzmf_tb;
       end
       $display("channel %0d block %s: abort after %0d words of attempt %0d", channel, slot_name[channel][slot], index,
                plan_aborts[channel][entry] + 1);
+      if (first_abort_cycle[channel] < 0) begin
+        first_abort_cycle[channel] = cycle;
+        first_abort_exact[channel] = ready_low_cycle[channel] < idle_at_rise[channel];
+      end
       plan_aborts[channel][entry]++;
       abort_count[channel]++;
       if (plan_aborts[channel][entry] > 2) begin
@@ -501,6 +529,7 @@ module lzmf_tb;
                      cycle - core_release_cycle));
     end
     if (source_beat[channel] == 0) begin
+      block_start_cycle[channel] = cycle;
       if (ctrl_pending) begin
         fail($sformatf("channel %0d block %s: started during a CTRL write (test sequence)", channel,
                        slot_name[channel][slot]));
@@ -578,8 +607,57 @@ module lzmf_tb;
     end
   endfunction
 
+  // Fault is low in reset and in the first cycle after it, rises only after a fault and holds
+  function automatic void fault_step();
+    bit rising;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      if (!tok_ready[channel]) begin
+        ready_low_cycle[channel] = cycle;
+      end else if (!tok_valid[channel]) begin
+        output_idle_cycle[channel] = cycle;
+      end
+    end
+    if (core_reset_seen && !random_inputs) begin
+      if (!rst_n) begin
+        if (fault !== 1'b0) begin
+          fail($sformatf("fault is %b while rst_n is low", fault));
+        end
+        fault_expected = 1'b0;
+        fault_rise_cycle = -1;
+        for (int channel = 0; channel < CHANNELS; channel++) begin
+          idle_at_rise[channel] = -1;
+          first_abort_cycle[channel] = -1;
+        end
+      end else begin
+        if (!previous_rst_n) begin
+          fault_release_cycle = cycle;
+        end
+        if ($isunknown(fault)) begin
+          fail("fault is unknown after reset");
+        end
+        rising = fault && !previous_fault;
+        if (previous_fault && !fault) begin
+          fail("fault fell while rst_n stayed high");
+        end
+        if (fault && cycle <= fault_release_cycle + 1) begin
+          fail($sformatf("fault high %0d cycles after rst_n was released", cycle - fault_release_cycle));
+        end
+        if (rising && !fault_expected) begin
+          fail("fault rose with no fault injected and no memory test since rst_n");
+        end
+        if (rising) begin
+          fault_rise_cycle = cycle;
+          idle_at_rise = output_idle_cycle;
+        end
+      end
+    end
+    previous_fault = rst_n && fault === 1'b1;
+    previous_rst_n = rst_n;
+  endfunction
+
   always @(posedge clk) begin
     cycle = cycle + 1;
+    fault_step();
     if (random_inputs) begin
       for (int channel = 0; channel < CHANNELS; channel++) begin
         in_valid[channel] <= random_word() % 2 == 0;
@@ -681,6 +759,9 @@ module lzmf_tb;
     wait (!reg_busy);
     reg_busy = 1'b1;
     interrupted = 1'b0;
+    if (write && (address == REG_INJECT_PARITY || (address == REG_INJECT_TOKEN && wdata[2:1] != 2'b00))) begin
+      fault_expected = 1'b1;
+    end
     rdata = '0;
     if (write && address == REG_CTRL) begin
       ctrl_pending = 1'b1;
@@ -778,6 +859,68 @@ module lzmf_tb;
       reg_expect(8'h07 + 8'(4 * channel), 32'(abort_count[channel]), 32'h0000_FFFF,
                  $sformatf("%s, CH%0d_DIVERGENCES", what, channel));
     end
+    check_fault_counters(what);
+  endtask
+
+  // Fault is high once a counter has taken an event since rst_n, and low while none has
+  task automatic check_fault_counters(input string what);
+    logic [31:0] divergences [CHANNELS];
+    logic [31:0] parity;
+    bit fault_before;
+    bit counted;
+    fault_before = fault;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      reg_read_word(8'h07 + 8'(4 * channel), divergences[channel]);
+    end
+    reg_read_word(REG_PARITY_ERRORS, parity);
+    counted = divergences[0][15:0] != 0 || divergences[1][15:0] != 0 || parity != 0;
+    if (counted && fault !== 1'b1) begin
+      fail($sformatf("%s: fault low with CH0_DIVERGENCES %0d, CH1_DIVERGENCES %0d, PARITY_ERRORS %08h", what,
+                     divergences[0][15:0], divergences[1][15:0], parity));
+    end
+    if (!counted && fault_before !== 1'b0) begin
+      fail($sformatf("%s: fault high with the divergence and parity counters at 0", what));
+    end
+  endtask
+
+  task automatic wait_fault(input longint limit, input string what);
+    longint start;
+    start = cycle;
+    while (fault_rise_cycle < 0) begin
+      @(posedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: fault still low %0d cycles later", what, limit));
+      end
+    end
+  endtask
+
+  // Fault against the first abort of a channel since rst_n: exact while nothing held the abort back,
+  // otherwise at least the lead
+  task automatic check_fault_lead(input int channel, input int lead, input string what);
+    longint measured;
+    if (fault_rise_cycle < 0) begin
+      fail($sformatf("%s: fault never rose", what));
+    end
+    if (first_abort_cycle[channel] < 0) begin
+      fail($sformatf("%s: no abort on channel %0d", what, channel));
+    end
+    measured = first_abort_cycle[channel] - fault_rise_cycle;
+    if (first_abort_exact[channel]) begin
+      $display("%s: fault rose %0d cycles ahead of the abort word of channel %0d", what, measured, channel);
+    end else begin
+      $display("%s: fault rose %0d cycles ahead of the abort word of channel %0d, after tok%0d_ready was low", what,
+               measured, channel, channel);
+    end
+    if (first_abort_exact[channel]) begin
+      exact_leads[channel]++;
+      if (measured != lead) begin
+        fail($sformatf("%s: fault rose %0d cycles before the abort word of channel %0d, expected %0d", what,
+                       measured, channel, lead));
+      end
+    end else if (measured < lead) begin
+      fail($sformatf("%s: fault rose %0d cycles before the abort word of channel %0d, expected %0d or more", what,
+                     measured, channel, lead));
+    end
   endtask
 
   task automatic check_quiet(input string what);
@@ -1269,13 +1412,16 @@ module lzmf_tb;
     check_status_idle("random_backpressure");
   endtask
 
+  // Each round starts from rst_n, so that its divergence is the first fault. With alone set the
+  // other channel stays idle and its gated banks closed.
   task automatic inject_round(input int channel, input int mode, input int bit_number, input int slot,
-                              input bit replace, input string what);
+                              input bit replace, input bit alone, input string what);
     logic [31:0] value;
     logic [31:0] rdata;
     int entry [CHANNELS];
     value = 32'((bit_number << 3) | (mode << 1) | channel);
     wait_idle(200000, what);
+    pulse_core_reset();
 
     // A later write replaces an armed injection
     if (replace) begin
@@ -1283,18 +1429,25 @@ module lzmf_tb;
     end
     reg_write_word(REG_INJECT_TOKEN, value);
     reg_expect(REG_INJECT_TOKEN, value, 32'h0000_00FF, $sformatf("%s, armed INJECT_TOKEN", what));
+    if (alone) begin
+      ready_force[channel] = 1;
+    end
     for (int c = 0; c < CHANNELS; c++) begin
       entry[c] = plan_length[c];
-      plan_add(c, (slot + c) % slot_count[c], 1'b1);
+      if (c == channel || !alone) begin
+        plan_add(c, (slot + c) % slot_count[c], 1'b1);
+      end
     end
     wait_idle(200000, what);
+    ready_force[channel] = -1;
     for (int c = 0; c < CHANNELS; c++) begin
       if (c == channel) begin
         expect_outcome(c, entry[c], mode == 3 ? 2 : 1, mode == 3, what);
-      end else begin
+      end else if (!alone) begin
         expect_outcome(c, entry[c], 0, 1'b0, $sformatf("%s, other channel", what));
       end
     end
+    check_fault_lead(channel, FAULT_LEAD_TOKEN, what);
     reg_read_word(REG_INJECT_TOKEN, rdata);
     if (rdata[2:1] != 2'b00) begin
       fail($sformatf("%s: INJECT_TOKEN mode %0d after the injection was spent", what, rdata[2:1]));
@@ -1312,16 +1465,26 @@ module lzmf_tb;
     end
 
     // Each mode on each channel, armed before the block
-    inject_round(0, 1, 0, 0, 1'b0, "next token, channel 0");
-    inject_round(1, 1, 31, 1, 1'b0, "next token, channel 1");
-    inject_round(0, 2, 16, 2, 1'b0, "until restart, channel 0");
-    inject_round(1, 2, 5, 3, 1'b0, "until restart, channel 1");
-    inject_round(0, 3, 30, 0, 1'b0, "both attempts, channel 0");
-    inject_round(1, 3, 12, 1, 1'b0, "both attempts, channel 1");
-    inject_round(1, 2, 9, 2, 1'b1, "replaced injection");
+    inject_round(0, 1, 0, 0, 1'b0, 1'b0, "next token, channel 0");
+    inject_round(1, 1, 31, 1, 1'b0, 1'b0, "next token, channel 1");
+    inject_round(0, 2, 16, 2, 1'b0, 1'b0, "until restart, channel 0");
+    inject_round(1, 2, 5, 3, 1'b0, 1'b0, "until restart, channel 1");
+    inject_round(0, 3, 30, 0, 1'b0, 1'b0, "both attempts, channel 0");
+    inject_round(1, 3, 12, 1, 1'b0, 1'b0, "both attempts, channel 1");
+    inject_round(1, 2, 9, 2, 1'b1, 1'b0, "replaced injection");
+
+    // One channel alone, the other with its replay bank idle
+    inject_round(0, 1, 17, 3, 1'b0, 1'b1, "channel 0 alone");
+    inject_round(1, 1, 2, 0, 1'b0, 1'b1, "channel 1 alone");
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (exact_leads[c] == 0) begin
+        fail($sformatf("no injection on channel %0d had its abort free of backpressure", c));
+      end
+    end
 
     // Divergence with tokens queued and tok0_ready low
     wait_idle(200000, "queued tokens");
+    pulse_core_reset();
     ready_force[0] = 0;
     for (int c = 0; c < CHANNELS; c++) begin
       entry[c] = plan_length[c];
@@ -1339,6 +1502,7 @@ module lzmf_tb;
     wait_cycles(300);
     ready_force[0] = -1;
     wait_idle(200000, "queued tokens");
+    check_fault_lead(0, FAULT_LEAD_TOKEN, "injection with tokens queued");
     expect_outcome(0, entry[0], 1, 1'b0, "injection with tokens queued");
     expect_outcome(1, entry[1], 0, 1'b0, "injection with tokens queued, other channel");
     reg_read_word(REG_INJECT_TOKEN, rdata);
@@ -1363,6 +1527,13 @@ module lzmf_tb;
     check_counters("inject_token");
     reg_expect(REG_PARITY_ERRORS, 32'h0, 32'hFFFF_FFFF, "inject_token, PARITY_ERRORS");
     check_status_idle("inject_token");
+    if (fault !== 1'b1) begin
+      fail("inject_token: fault low at the end, without rst_n since the last injection");
+    end
+
+    // rst_n clears it
+    pulse_core_reset();
+    check_counters("inject_token after rst_n");
 
   endtask
 
@@ -1428,51 +1599,57 @@ module lzmf_tb;
   endtask
 
   task automatic test_inject_parity();
-    int engine [5];
-    int memory [5];
     int entry [CHANNELS];
-    int slot [CHANNELS];
-    logic [31:0] count_before;
-    logic [31:0] count_after;
-    int field;
-    int injected_channel;
-
-    engine = '{0, 0, 0, 0, 3};
-    memory = '{0, 1, 2, 3, 1};
+    int slot;
+    int memory;
+    logic [3:0] engines;
+    logic [31:0] count;
+    logic [1:0] injected_channels;
+    string what;
+
     for (int r = 0; r < 5; r++) begin
       make_parity_block(r);
     end
 
-    // Armed during the sweep, an injection would land on a sweep write that no read may find
-    wait_sweep_done();
-    for (int r = 0; r < 5; r++) begin
-      injected_channel = engine[r] / 2;
-      reg_read_word(REG_PARITY_ERRORS, count_before);
-      reg_write_word(REG_INJECT_PARITY, 32'((memory[r] << 2) | engine[r]));
+    // Every memory of every engine alone, then the heads of all four engines in one cycle. Each
+    // round starts from rst_n, so that its parity error is the first fault.
+    for (int r = 0; r <= 16; r++) begin
+      engines = (r < 16) ? 4'(1 << (r / 4)) : 4'hF;
+      memory = (r < 16) ? r % 4 : 1;
+      slot = slot_count[0] - 5 + r % 5;
+      injected_channels = {engines[3] || engines[2], engines[1] || engines[0]};
+      what = $sformatf("parity injection on engines %04b memory %0d", engines, memory);
+      pulse_core_reset();
+
+      // Armed during the sweep, an injection would land on a sweep write that no read may find
+      wait_sweep_done();
+      for (int e = 0; e < 4; e++) begin
+        if (engines[e]) begin
+          reg_write_word(REG_INJECT_PARITY, 32'((memory << 2) | e));
+        end
+      end
       for (int channel = 0; channel < CHANNELS; channel++) begin
         entry[channel] = plan_length[channel];
-        slot[channel] = slot_count[channel] - 5 + r;
-        plan_add(channel, slot[channel], 1'b1);
+        plan_add(channel, slot, 1'b1);
       end
-      wait_idle(200000, $sformatf("parity injection %0d", r));
+      wait_idle(200000, what);
       for (int channel = 0; channel < CHANNELS; channel++) begin
-        expect_outcome(channel, entry[channel], channel == injected_channel ? 1 : 0, 1'b0,
-                       $sformatf("parity injection on engine %0d memory %0d", engine[r], memory[r]));
+        expect_outcome(channel, entry[channel], injected_channels[channel] ? 1 : 0, 1'b0, what);
+        if (injected_channels[channel]) begin
+          check_fault_lead(channel, FAULT_LEAD_PARITY, what);
+        end
       end
-      reg_read_word(REG_PARITY_ERRORS, count_after);
+      reg_read_word(REG_PARITY_ERRORS, count);
       for (int e = 0; e < 4; e++) begin
-        field = int'(count_after[8 * e +: 8]) - int'(count_before[8 * e +: 8]);
-        if (e == engine[r] && field < 1 && count_after[8 * e +: 8] != 8'hFF) begin
-          fail($sformatf("parity injection on engine %0d memory %0d: PARITY_ERRORS went from %08h to %08h",
-                         engine[r], memory[r], count_before, count_after));
+        if (engines[e] && count[8 * e +: 8] == 8'h00) begin
+          fail($sformatf("%s: PARITY_ERRORS %08h, no count for engine %0d", what, count, e));
         end
-        if (e != engine[r] && field != 0) begin
-          fail($sformatf("parity injection on engine %0d memory %0d: count of engine %0d moved, %08h to %08h",
-                         engine[r], memory[r], e, count_before, count_after));
+        if (!engines[e] && count[8 * e +: 8] != 8'h00) begin
+          fail($sformatf("%s: PARITY_ERRORS %08h counts engine %0d", what, count, e));
         end
       end
+      check_counters(what);
     end
-    check_counters("inject_parity");
     check_status_idle("inject_parity");
   endtask
 
@@ -1492,7 +1669,8 @@ module lzmf_tb;
     while (!(sink_entry[0] == 1 && source_entry[0] == 1 && source_beat[0] >= 300)) begin
       @(posedge clk);
     end
-    reg_write_word(REG_INJECT_TOKEN, 32'h0000_00A8);
+    reg_write_word(REG_INJECT_TOKEN, 32'h0000_00AA);
+    wait_fault(20000, "injection before rst_n");
     pulse_core_reset();
     reg_expect(REG_STATUS, 32'h0000_0030, 32'h0000_003F, "first access after rst_n, STATUS");
     reg_expect(REG_INJECT_TOKEN, 32'h0, 32'h0000_00FF, "after rst_n, INJECT_TOKEN");
@@ -1518,9 +1696,113 @@ module lzmf_tb;
     end
     wait_idle(400000, "reset_core");
     check_quiet("reset_core");
+    fault_reset_meeting(1, case_first[1]);
+    check_quiet("reset_core, divergence meeting the resets");
     check_status_idle("reset_core");
   endtask
 
+  task automatic wait_block_start(input int channel, input longint after, input string what);
+    while (block_start_cycle[channel] <= after) begin
+      @(posedge clk);
+      if (cycle - after > 20000) begin
+        fail($sformatf("%s: no block started on channel %0d", what, channel));
+      end
+    end
+  endtask
+
+  // A divergence meeting each reset. A first run of the block gives the cycle at which fault
+  // rises, counted from the block's first beat. Replays of it, with the other channel idle, assert
+  // rst_n in the cycle after the counter takes the divergence, in the cycle in which it is at the
+  // counter's input and in the cycle before, then hold reg_rst_n and trst_n across it.
+  task automatic fault_reset_meeting(input int channel, input int slot);
+    logic [31:0] value;
+    longint offset;
+    longint rise;
+    longint mark;
+    longint reset_cycle;
+    int entry;
+    string what;
+    value = 32'((9 << 3) | (1 << 1) | channel);
+    source_style[channel] = 0;
+    ready_force[channel] = 1;
+
+    // First run
+    pulse_core_reset();
+    reg_write_word(REG_INJECT_TOKEN, value);
+    mark = cycle;
+    plan_add(channel, slot, 1'b1);
+    wait_block_start(channel, mark, "divergence at a reset, first run");
+    wait_fault(20000, "divergence at a reset, first run");
+    offset = fault_rise_cycle - block_start_cycle[channel];
+    while (first_abort_cycle[channel] < 0) begin
+      @(posedge clk);
+      if (cycle - fault_rise_cycle > 100) begin
+        fail("divergence at a reset, first run: no abort");
+      end
+    end
+    check_fault_lead(channel, FAULT_LEAD_TOKEN, "divergence at a reset, first run");
+    $display("divergence at a reset: fault rises %0d cycles after the block's first beat", offset);
+
+    // The counter takes the divergence at the edge that starts cycle rise - 1
+    for (int step = 0; step < 5; step++) begin
+      pulse_core_reset();
+      reg_write_word(REG_INJECT_TOKEN, value);
+      mark = cycle;
+      if (channel_idle(channel)) begin
+        plan_add(channel, slot, 1'b1);
+      end
+      wait_block_start(channel, mark, "divergence at a reset");
+      rise = block_start_cycle[channel] + offset;
+      reset_cycle = (step < 3) ? rise - 1 - step : rise - 3;
+      while (cycle < reset_cycle) begin
+        @(negedge clk);
+      end
+      case (step)
+        0, 1, 2: begin
+          what = (step == 0) ? "rst_n in the cycle after the counter took the divergence" :
+                 (step == 1) ? "rst_n in the cycle of the divergence at the counter's input" :
+                 "rst_n in the cycle before the divergence";
+          if (fault !== (step == 0)) begin
+            fail($sformatf("%s: fault is %b at the assertion, the first run gives %0d", what, fault, step == 0));
+          end
+          rst_n = 1'b0;
+          last_reset_ns = $realtime;
+          #(4.0 * period_ns);
+          rst_n = 1'b1;
+          wait_cycles(8);
+        end
+        3: begin
+          what = "reg_rst_n across the divergence";
+          reg_rst_n = 1'b0;
+          last_reset_ns = $realtime;
+          #(2.0 * REG_PERIOD_NS);
+          reg_rst_n = 1'b1;
+          wait_fault(100, what);
+        end
+        default: begin
+          what = "trst_n across the divergence";
+          tms = 1'b1;
+          trst_n = 1'b0;
+          tap_reset_count++;
+          #(2.0 * TCK_PERIOD_NS);
+          trst_n = 1'b1;
+          wait_fault(100, what);
+        end
+      endcase
+      if (step >= 3 && fault_rise_cycle != rise) begin
+        fail($sformatf("%s: fault rose at cycle %0d, the first run gives %0d", what, fault_rise_cycle, rise));
+      end
+    end
+
+    // The block again, with no injection
+    pulse_core_reset();
+    entry = sink_entry[channel];
+    wait_idle(100000, "divergence at a reset, last run");
+    expect_outcome(channel, entry, 0, 1'b0, "divergence at a reset, last run");
+    source_style[channel] = 1;
+    ready_force[channel] = -1;
+  endtask
+
   task automatic test_reset_reg();
     logic [31:0] rdata;
     bit interrupted;
@@ -1569,13 +1851,33 @@ module lzmf_tb;
       reg_expect(REG_INJECT_TOKEN, kept, 32'h0000_00FF, $sformatf("first request after reg_rst_n case %0d", phase));
       reg_expect(REG_CTRL, 32'(CTRL_RESET), 32'hFFFF_FFFF, "after reg_rst_n, CTRL");
       reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after reg_rst_n, ID");
+
+      // Fault low for the first reset, high for the others
+      if (phase == 0) begin
+        reg_write_word(REG_INJECT_TOKEN, kept | 32'h2);
+        wait_fault(20000, "injection between reg_rst_n cases");
+      end
     end
     reg_write_word(REG_INJECT_TOKEN, 32'h0);
     wait_idle(400000, "reset_reg");
-    check_quiet("reset_reg");
+    check_one_divergence(1, "reset_reg");
     check_status_idle("reset_reg");
   endtask
 
+  // Counters and fault after one divergence on a channel and no rst_n since
+  task automatic check_one_divergence(input int channel, input string what);
+    check_counters(what);
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (abort_count[c] != ((c == channel) ? 1 : 0)) begin
+        fail($sformatf("%s: channel %0d had %0d divergences", what, c, abort_count[c]));
+      end
+    end
+    reg_expect(REG_PARITY_ERRORS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, PARITY_ERRORS", what));
+    if (fault !== 1'b1) begin
+      fail($sformatf("%s: fault low after a divergence with no rst_n since", what));
+    end
+  endtask
+
   task automatic test_reset_tap();
     logic [31:0] value;
     logic [19:0] status;
@@ -1621,6 +1923,11 @@ module lzmf_tb;
     @(posedge tck);
     tap_expect_idcode("IDCODE from the first tck cycle after trst_n, instruction scan");
 
+    // Fault low for the first reset, high for the second
+    reg_write_word(REG_INJECT_TOKEN, 32'((4 << 3) | (1 << 1)));
+    plan_add(0, case_first[0] + 1, 1'b1);
+    wait_fault(20000, "injection between trst_n cases");
+
     // Reset during a data scan
     tap_instruction(TAP_BYPASS);
     fork
@@ -1637,7 +1944,7 @@ module lzmf_tb;
     tap_expect_idcode("IDCODE from the first tck cycle after trst_n, data scan");
 
     wait_idle(400000, "reset_tap");
-    check_quiet("reset_tap");
+    check_one_divergence(0, "reset_tap");
     check_status_idle("reset_tap");
   endtask
 
@@ -1849,8 +2156,10 @@ module lzmf_tb;
     check_status_idle("registers");
   endtask
 
+  // The function is undefined during a memory test and its counters may count, so fault may rise
   task automatic mbist_start();
     logic [31:0] value;
+    fault_expected = 1'b1;
     tap_instruction(TAP_MBIST_START);
     tap_data(1, 32'h1, value);
   endtask
@@ -1928,6 +2237,7 @@ module lzmf_tb;
     tap_instruction(TAP_MBIST_STATUS);
     mbist_wait_done(start, "first test", 18'h0, first_duration);
     $display("memory test done after about %0d cycles", first_duration);
+    check_fault_counters("after the first memory test");
 
     // A second start clears done, and a start while a test runs is ignored
     mbist_start();
@@ -1954,6 +2264,7 @@ module lzmf_tb;
       in_valid[channel] <= 1'b0;
       tok_ready[channel] <= 1'b0;
     end
+    check_fault_counters("after the memory test during traffic");
 
     // Core reset, then traffic
     pulse_core_reset();
@@ -2055,6 +2366,7 @@ module lzmf_tb;
       mbist_wait_done(start, $sformatf("memory test %0d", test), expected[test], duration);
       $display("memory test %0d: fail bits %05h after about %0d cycles", test, expected[test], duration);
     end
+    check_fault_counters("after the memory tests with faults");
 
     // rst_n clears the fail bits, and the next test, with no fault, passes
     pulse_core_reset();
@@ -2209,7 +2521,7 @@ module lzmf_tb;
       "workload": watchdog_ns = 1.0e6;
       "random_backpressure": watchdog_ns = 2.0e6;
       "inject_token": watchdog_ns = 3.0e6;
-      "inject_parity": watchdog_ns = 1.5e6;
+      "inject_parity": watchdog_ns = 3.0e6;
       "reset_core": watchdog_ns = 1.5e6;
       "reset_reg": watchdog_ns = 1.0e6;
       "reset_tap": watchdog_ns = 1.0e6;
diff --git a/tests/bench/lzmf_extra_tb.sv b/tests/bench/lzmf_extra_tb.sv
index e64a822..7501226 100644
--- a/tests/bench/lzmf_extra_tb.sv
+++ b/tests/bench/lzmf_extra_tb.sv
@@ -60,6 +60,8 @@ module lzmf_extra_tb;
   wire reg_ack;
   wire [31:0] reg_rdata;
 
+  wire fault;
+
   logic tms = 1'b1;
   logic tdi = 1'b0;
   wire tdo;
@@ -96,6 +98,7 @@ module lzmf_extra_tb;
     .reg_addr   (reg_addr),
     .reg_wdata  (reg_wdata),
     .reg_rdata  (reg_rdata),
+    .fault      (fault),
     .tck        (tck),
     .trst_n     (trst_n),
     .tms        (tms),
