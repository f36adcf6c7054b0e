// Four-state reset check of lzmf_top: no control output is unknown after reset.
// Every flop and macro word starts at X. The three resets are applied at their
// minimum lengths, first together and then each alone during traffic, and every
// control output is sampled in each cycle of its clock from the first release on.

`timescale 1ns / 1ps

module lzmf_four_state_tb;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 2;
  localparam int TAP_RESET_CYCLES = 2;

  localparam int SWEEP_CYCLES = 512;
  localparam int REPORT_LIMIT = 20;

  // Run settings
  string hold_off = "";
  int beats = 1024;
  int idle_cycles = 200;
  int unsigned seed = 1;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;

  logic [31:0] in0_data = '0;
  logic        in0_valid = 1'b0;
  wire         in0_ready;
  logic [31:0] in1_data = '0;
  logic        in1_valid = 1'b0;
  wire         in1_ready;

  wire  [31:0] tok0_data;
  wire         tok0_valid;
  logic        tok0_ready = 1'b1;
  wire         tok0_commit;
  wire         tok0_abort;
  wire  [31:0] tok1_data;
  wire         tok1_valid;
  logic        tok1_ready = 1'b1;
  wire         tok1_commit;
  wire         tok1_abort;

  logic        reg_req = 1'b0;
  wire         reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;

  wire         fault;

  logic [29:0] scan_in = '0;
  wire  [29:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  lzmf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_data(in0_data),
    .in0_valid(in0_valid),
    .in0_ready(in0_ready),
    .in1_data(in1_data),
    .in1_valid(in1_valid),
    .in1_ready(in1_ready),
    .tok0_data(tok0_data),
    .tok0_valid(tok0_valid),
    .tok0_ready(tok0_ready),
    .tok0_commit(tok0_commit),
    .tok0_abort(tok0_abort),
    .tok1_data(tok1_data),
    .tok1_valid(tok1_valid),
    .tok1_ready(tok1_ready),
    .tok1_commit(tok1_commit),
    .tok1_abort(tok1_abort),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .fault(fault),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Clocks, asynchronous to each other
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // Checks
  localparam int OUTPUTS = 15;
  localparam int CONTROL_OUTPUTS = 12;
  string output_names[OUTPUTS];

  initial begin
    output_names[0] = "in0_ready";
    output_names[1] = "in1_ready";
    output_names[2] = "tok0_valid";
    output_names[3] = "tok0_commit";
    output_names[4] = "tok0_abort";
    output_names[5] = "tok1_valid";
    output_names[6] = "tok1_commit";
    output_names[7] = "tok1_abort";
    output_names[8] = "scan_out";
    output_names[9] = "reg_ack";
    output_names[10] = "tdo";
    output_names[11] = "fault";
    output_names[12] = "tok0_data with tok0_valid";
    output_names[13] = "tok1_data with tok1_valid";
    output_names[14] = "reg_rdata with reg_ack";
  end

  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  bit tap_armed = 1'b0;
  int unknown_count = 0;
  int stall_count = 0;
  int samples[OUTPUTS];
  int unknown_samples[OUTPUTS];
  int high_samples[OUTPUTS];
  realtime first_unknown[OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown_samples[i] = 0;
      high_samples[i] = 0;
    end
  end

  task automatic check(input int index, input logic [31:0] value, input int width);
    logic [31:0] mask;

    mask = (width == 32) ? 32'hFFFF_FFFF : (32'd1 << width) - 32'd1;
    samples[index]++;
    if ($isunknown(value & mask)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_samples[index]++;
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("%t: %s is unknown (%b)", $realtime, output_names[index], value & mask);
      end
    end else if ((value & mask) != 0) begin
      high_samples[index]++;
    end
  endtask

  // clk outputs are sampled at the edge that the receiver uses
  always @(posedge clk) begin
    if (core_armed) begin
      check(0, in0_ready, 1);
      check(1, in1_ready, 1);
      check(2, tok0_valid, 1);
      check(3, tok0_commit, 1);
      check(4, tok0_abort, 1);
      check(5, tok1_valid, 1);
      check(6, tok1_commit, 1);
      check(7, tok1_abort, 1);
      check(8, scan_out, 30);
      check(11, fault, 1);
      if (tok0_valid === 1'b1) begin
        check(12, tok0_data, 32);
      end
      if (tok1_valid === 1'b1) begin
        check(13, tok1_data, 32);
      end
    end
  end

  // Data outputs are checked only while their qualifier is high
  always @(posedge reg_clk) begin
    if (reg_armed) begin
      check(9, reg_ack, 1);
      if (reg_ack === 1'b1) begin
        check(14, reg_rdata, 32);
      end
    end
  end

  // tdo changes on the falling edge of tck and is taken on the rising edge
  always @(posedge tck) begin
    if (tap_armed) begin
      check(10, tdo, 1);
    end
  end

  int tokens[2] = '{0, 0};

  always @(posedge clk) begin
    if (tok0_valid === 1'b1 && tok0_ready) begin
      tokens[0]++;
    end
    if (tok1_valid === 1'b1 && tok1_ready) begin
      tokens[1]++;
    end
  end

  // Resets at their minimum lengths. A reset named by +hold_off is never
  // asserted, but its check is armed at the time it would have been released.
  task automatic core_reset();
    if (hold_off != "rst_n") begin
      rst_n = 1'b0;
    end
    #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b1;
    core_armed = 1'b1;
  endtask

  task automatic reg_reset();
    if (hold_off != "reg_rst_n") begin
      reg_rst_n = 1'b0;
    end
    #(REG_RESET_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    reg_armed = 1'b1;
  endtask

  // tms is held high across the release, so the TAP stays in Test-Logic-Reset
  task automatic tap_reset();
    tms = 1'b1;
    if (hold_off != "trst_n") begin
      trst_n = 1'b0;
    end
    #(TAP_RESET_CYCLES * TCK_PERIOD_NS);
    trst_n = 1'b1;
    tap_armed = 1'b1;
  endtask

  // Register port, four-phase handshake
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int wait_cycles;

    @(posedge reg_clk);
    #1.0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 64);
    if (reg_ack !== 1'b1) begin
      $display("%t: no reg_ack for address %02h", $realtime, address);
      stall_count++;
    end
    #1.0;
    reg_req = 1'b0;

    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 64);
  endtask

  // TAP, one tck cycle with tms and tdi set after the falling edge
  task automatic tap_step(input bit tms_value, input bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // From Run-Test/Idle, select IDCODE through Shift-IR and enter Shift-DR
  task automatic tap_enter_idcode_shift();
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, i == 0);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_read_idcode();
    tap_enter_idcode_shift();
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Input streams, words with repeats so that the engines find matches
  logic [31:0] pattern;

  function automatic logic [31:0] next_word(input int index);
    pattern = pattern * 32'd1103515245 + 32'd12345;
    return (index % 8 < 5) ? {4{8'h41 + 8'(index % 5)}} : pattern;
  endfunction

  // Valid and data stay until the beat is taken
  task automatic send_beats(input int channel, input int count);
    int sent;
    int wait_cycles;
    logic [31:0] word;

    sent = 0;
    wait_cycles = 0;
    word = next_word(0);
    @(negedge clk);
    while (sent < count && wait_cycles < 16 * count + 4 * SWEEP_CYCLES) begin
      if (channel == 0) begin
        in0_valid = 1'b1;
        in0_data = word;
      end else begin
        in1_valid = 1'b1;
        in1_data = word;
      end
      @(posedge clk);
      wait_cycles++;
      if ((channel == 0 && in0_ready === 1'b1) || (channel == 1 && in1_ready === 1'b1)) begin
        sent++;
        word = next_word(sent);
      end
      #1.0;
    end
    if (channel == 0) begin
      in0_valid = 1'b0;
    end else begin
      in1_valid = 1'b0;
    end

    $display("%t: channel %0d took %0d of %0d beats", $realtime, channel, sent, count);
    if (sent < count) begin
      stall_count++;
    end
  endtask

  // Token back-pressure, ready low in about one cycle of eight
  always @(negedge clk) begin
    tok0_ready = ($urandom % 8) != 0;
    tok1_ready = ($urandom % 8) != 0;
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // A token injection on one channel makes that block abort and replay
  task automatic traffic(input string what, input int inject_channel);
    $display("%t: traffic, %s", $realtime, what);
    fork
      send_beats(0, beats);
      send_beats(1, beats / 2);
      begin
        reg_access(1'b0, 8'h00, 32'd0);
        if (inject_channel >= 0) begin
          reg_access(1'b1, 8'h10, 32'(inject_channel) | 32'h2);
        end
        reg_access(1'b1, 8'h01, 32'd3);
        reg_access(1'b0, 8'h02, 32'd0);
        reg_access(1'b0, 8'h04, 32'd0);
      end
      tap_read_idcode();
    join
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("hold_off=%s", hold_off));
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("seed=%d", seed));
    pattern = seed;
    void'($urandom(seed));
    if (hold_off != "" && hold_off != "rst_n" && hold_off != "reg_rst_n" && hold_off != "trst_n") begin
      $display("FOUR-STATE FAIL: no reset is named %s", hold_off);
      $fatal(1);
    end
    if (hold_off != "") begin
      $display("reset left unasserted: %s", hold_off);
    end

    // Clocks run with every flop unknown before the first reset
    idle(6);
    #(CLK_PERIOD_NS / 3.0);

    $display("%t: all resets together", $realtime);
    fork
      core_reset();
      reg_reset();
      tap_reset();
    join
    tms = 1'b0;

    idle(idle_cycles);
    idle(SWEEP_CYCLES);
    traffic("after the common reset", 0);

    // Each reset alone, asserted while traffic runs, then traffic again
    $display("%t: rst_n alone", $realtime);
    fork
      send_beats(0, beats / 4);
      begin
        idle(5);
        core_reset();
      end
    join
    idle(idle_cycles + SWEEP_CYCLES);
    traffic("after rst_n", 1);

    $display("%t: reg_rst_n alone", $realtime);
    fork
      reg_access(1'b0, 8'h00, 32'd0);
      begin
        #(REG_PERIOD_NS * 1.3);
        reg_reset();
      end
    join
    idle(idle_cycles);
    traffic("after reg_rst_n", -1);

    $display("%t: trst_n alone", $realtime);
    tap_enter_idcode_shift();
    repeat (10) tap_step(1'b0, 1'b1);
    #(TCK_PERIOD_NS * 0.4);
    tap_reset();
    tms = 1'b0;
    idle(idle_cycles);
    traffic("after trst_n", -1);
    idle(idle_cycles);

    $display("tokens taken: %0d on channel 0, %0d on channel 1", tokens[0], tokens[1]);
    $display("%-26s %8s %8s %8s  %s", "output", "samples", "high", "unknown", "first unknown");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("%-26s %8d %8d %8d  %t", output_names[i], samples[i], high_samples[i], unknown_samples[i],
                 first_unknown[i]);
      end else begin
        $display("%-26s %8d %8d %8d", output_names[i], samples[i], high_samples[i], unknown_samples[i]);
      end
    end

    // A run in which a clock domain was never sampled or the traffic stalled checked too little
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        $display("FOUR-STATE FAIL: %s was never sampled", output_names[i]);
        $fatal(1);
      end
    end
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown samples", unknown_count);
      $fatal(1);
    end
    if (stall_count != 0 || tokens[0] == 0 || tokens[1] == 0) begin
      $display("FOUR-STATE FAIL: traffic stalled (%0d stalls, %0d and %0d tokens)", stall_count, tokens[0], tokens[1]);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
