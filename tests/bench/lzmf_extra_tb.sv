// Extra testbench of lzmf_top: memory test after traffic, parity on a skipped position, test-mode register port

module lzmf_extra_tb;

  import lzmf_tb_model::*;

  localparam int CHANNELS = 2;
  localparam int MAX_BLOCKS = 4;
  localparam int SWEEP_CYCLES = 512;

  // March C- makes ten accesses per word, and the history macros take a second pass
  localparam int MBIST_MIN_CYCLES = 2 * 10 * 512;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // Capture clock of the production tester (specification, section Modes)
  localparam real TESTER_PERIOD_NS = 40.0;

  // Requester outputs change this long after their clock edge
  localparam real OUTPUT_DELAY_NS = 1.0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h0C;
  localparam logic [7:0] REG_INJECT_PARITY = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_4D46;
  localparam int DEPTH_RESET = 4;

  localparam logic [3:0] TAP_MBIST_START = 4'b0010;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b0011;

  // Run settings
  string test_name = "mbist_after_traffic";
  real period_ns = 8.695;
  real watchdog_ns = 1.0e6;
  bit tester_clocking = 1'b0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;

  logic [1:0][31:0] in_data = '0;
  logic [1:0] in_valid = '0;
  wire [1:0] in_ready;
  wire [1:0][31:0] tok_data;
  wire [1:0] tok_valid;
  logic [1:0] tok_ready = '0;
  wire [1:0] tok_commit;
  wire [1:0] tok_abort;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire fault;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;

  logic [29:0] scan_in = '0;
  wire [29:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  lzmf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in0_data   (in_data[0]),
    .in0_valid  (in_valid[0]),
    .in0_ready  (in_ready[0]),
    .in1_data   (in_data[1]),
    .in1_valid  (in_valid[1]),
    .in1_ready  (in_ready[1]),
    .tok0_data  (tok_data[0]),
    .tok0_valid (tok_valid[0]),
    .tok0_ready (tok_ready[0]),
    .tok0_commit(tok_commit[0]),
    .tok0_abort (tok_abort[0]),
    .tok1_data  (tok_data[1]),
    .tok1_valid (tok_valid[1]),
    .tok1_ready (tok_ready[1]),
    .tok1_commit(tok_commit[1]),
    .tok1_abort (tok_abort[1]),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .fault      (fault),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // Failure and random numbers

  // Code in the same time step still runs after $finish, so the pass line checks this flag
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  int unsigned random_state = 32'h7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks, with unrelated phases

  real clk_half_ns = 4.3475;

  task automatic run_clocks();
    fork
      forever begin
        #(clk_half_ns);
        clk = ~clk;
      end
      if (!tester_clocking) begin
        #(13.1);
        forever begin
          #(REG_PERIOD_NS / 2.0);
          reg_clk = ~reg_clk;
        end
      end
      begin
        #(21.7);
        forever begin
          #(TCK_PERIOD_NS / 2.0);
          tck = ~tck;
        end
      end
    join_none
  endtask

  // Blocks of each channel: input beats and the tokens that the token rules give

  logic [31:0] block_beats [CHANNELS][MAX_BLOCKS][BLOCK_BEATS];
  logic [31:0] block_tokens [CHANNELS][MAX_BLOCKS][MAX_TOKENS];
  int block_token_count [CHANNELS][MAX_BLOCKS];
  string block_name [CHANNELS][MAX_BLOCKS];
  int block_aborts [CHANNELS][MAX_BLOCKS];
  bit block_stored [CHANNELS][MAX_BLOCKS];
  int planned [CHANNELS] = '{0, 0};

  // Adds block_bytes to a channel's plan, compressed at the reset depth
  function automatic void plan_block(int channel, string name);
    int index;
    index = planned[channel];
    if (index >= MAX_BLOCKS) begin
      fail("block plan full");
    end
    for (int k = 0; k < BLOCK_BEATS; k++) begin
      block_beats[channel][index][k] = {block_bytes[4 * k + 3], block_bytes[4 * k + 2], block_bytes[4 * k + 1],
                                        block_bytes[4 * k]};
    end
    compress(DEPTH_RESET);
    for (int i = 0; i < token_count; i++) begin
      block_tokens[channel][index][i] = tokens[i];
    end
    block_token_count[channel][index] = token_count;
    block_name[channel][index] = name;
    block_aborts[channel][index] = 0;
    block_stored[channel][index] = 1'b0;
    planned[channel]++;
  endfunction

  // Stream source: beats in order, always valid unless stopped before a given beat

  int source_block [CHANNELS] = '{0, 0};
  int source_beat [CHANNELS] = '{0, 0};
  int source_stop [CHANNELS] = '{-1, -1};
  bit streams_on = 1'b0;
  longint cycle = 0;

  // Stream sink: each word against the expected tokens, or the stored form after two aborts

  int sink_block [CHANNELS] = '{0, 0};
  int sink_word [CHANNELS] = '{0, 0};
  int sink_position [CHANNELS] = '{0, 0};
  bit sink_stored [CHANNELS] = '{0, 0};
  int committed_count [CHANNELS] = '{0, 0};
  int replayed_count [CHANNELS] = '{0, 0};
  int stored_count [CHANNELS] = '{0, 0};
  int abort_count [CHANNELS] = '{0, 0};

  function automatic void take_word(int channel, logic [31:0] word, bit commit, bit abort);
    int block;
    int index;
    logic [31:0] expected;
    string where;
    block = sink_block[channel];
    index = sink_word[channel];
    if (block >= planned[channel]) begin
      fail($sformatf("channel %0d: word %08h with no block planned", channel, word));
      return;
    end
    where = $sformatf("channel %0d block %s attempt %0d word %0d", channel, block_name[channel][block],
                      block_aborts[channel][block] + 1, index);
    if (commit && abort) begin
      fail($sformatf("%s: commit and abort together", where));
    end

    // Abort
    if (abort) begin
      if (word != END_ABORT || sink_stored[channel]) begin
        fail($sformatf("%s: abort on word %08h", where, word));
      end
      $display("channel %0d block %s: abort after %0d words of attempt %0d", channel, block_name[channel][block],
               index, block_aborts[channel][block] + 1);
      block_aborts[channel][block]++;
      abort_count[channel]++;
      if (block_aborts[channel][block] > 2) begin
        fail($sformatf("%s: third abort of one block", where));
      end
      sink_word[channel] = 0;
      sink_position[channel] = 0;
      return;
    end

    // Stored form
    if (sink_stored[channel]) begin
      if (index < BLOCK_BEATS) begin
        if (commit || word != block_beats[channel][block][index]) begin
          fail($sformatf("%s: stored word %08h commit %0d, input beat %08h", where, word, commit,
                         block_beats[channel][block][index]));
        end
        sink_word[channel]++;
        return;
      end
      if (word != END_COMMIT || !commit) begin
        fail($sformatf("%s: stored block closed by %08h commit %0d", where, word, commit));
      end
      block_stored[channel][block] = 1'b1;
      stored_count[channel]++;
      committed_count[channel]++;
      sink_stored[channel] = 1'b0;
      sink_word[channel] = 0;
      sink_block[channel]++;
      return;
    end
    if (index == 0 && word == STORED_WORD) begin
      if (commit || block_aborts[channel][block] != 2) begin
        fail($sformatf("%s: stored word after %0d aborts", where, block_aborts[channel][block]));
      end
      sink_stored[channel] = 1'b1;
      return;
    end

    // Compressed form
    if (index >= block_token_count[channel][block]) begin
      fail($sformatf("%s: word %08h beyond the expected tokens", where, word));
    end
    expected = block_tokens[channel][block][index];
    if (word != expected) begin
      fail($sformatf("%s: token %08h, expected %08h", where, word, expected));
    end
    if (commit != (expected == END_COMMIT)) begin
      fail($sformatf("%s: token %08h with commit %0d", where, word, commit));
    end
    if (commit) begin
      if (block_aborts[channel][block] > 1) begin
        fail($sformatf("%s: compressed commit after two aborts", where));
      end
      if (block_aborts[channel][block] > 0) begin
        replayed_count[channel]++;
      end
      committed_count[channel]++;
      sink_word[channel] = 0;
      sink_position[channel] = 0;
      sink_block[channel]++;
      return;
    end
    sink_word[channel]++;
    sink_position[channel] += (word[31:30] == 2'b01) ? int'(word[24:16]) : 1;
  endfunction

  // Both streams, sampled before the edge's updates
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (streams_on && rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (tok_valid[channel] && tok_ready[channel]) begin
          take_word(channel, tok_data[channel], tok_commit[channel], tok_abort[channel]);
        end
        if ($isunknown({in_ready[channel], tok_valid[channel], tok_commit[channel], tok_abort[channel]})) begin
          fail($sformatf("channel %0d: unknown value on a stream output", channel));
        end

        if (in_valid[channel] && in_ready[channel]) begin
          source_beat[channel]++;
          if (source_beat[channel] == BLOCK_BEATS) begin
            source_beat[channel] = 0;
            source_block[channel]++;
          end
        end
        if (!in_valid[channel] || in_ready[channel]) begin
          if (source_block[channel] < planned[channel] && source_beat[channel] != source_stop[channel]) begin
            in_valid[channel] <= 1'b1;
            in_data[channel] <= block_beats[channel][source_block[channel]][source_beat[channel]];
          end else begin
            in_valid[channel] <= 1'b0;
          end
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_committed(input longint limit, input string what);
    longint start;
    start = cycle;
    while (sink_block[0] != planned[0] || sink_block[1] != planned[1]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: blocks not committed after %0d cycles (channel 0 at %0d of %0d, channel 1 at %0d of %0d)",
                       what, limit, sink_block[0], planned[0], sink_block[1], planned[1]));
      end
    end
  endtask

  task automatic wait_beat(input int channel, input int beat, input string what);
    longint start;
    start = cycle;
    while (source_beat[channel] != beat) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: channel %0d never reached beat %0d", what, channel, beat));
      end
    end
  endtask

  function automatic void expect_outcome(int channel, int block, int aborts, bit stored, string what);
    if (block_aborts[channel][block] != aborts || block_stored[channel][block] != stored) begin
      fail($sformatf("%s: channel %0d block %s had %0d aborts and was committed %s; expected %0d aborts, %s", what,
                     channel, block_name[channel][block], block_aborts[channel][block],
                     block_stored[channel][block] ? "stored" : "compressed", aborts, stored ? "stored" : "compressed"));
    end
  endfunction

  // Register requester, four-phase, on reg_clk or on the tester's clk in test mode

  task automatic port_edge();
    if (tester_clocking) begin
      @(posedge clk);
    end else begin
      @(posedge reg_clk);
    end
  endtask

  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    port_edge();
    #(OUTPUT_DELAY_NS);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      port_edge();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for %s of address %02h", write ? "write" : "read", address));
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    #(OUTPUT_DELAY_NS);
    reg_req = 1'b0;
    do begin
      port_edge();
      waited++;
      if (waited > 800) begin
        fail($sformatf("reg_ack stays high after %s of address %02h", write ? "write" : "read", address));
      end
      if (reg_ack && reg_rdata != rdata) begin
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high", rdata, reg_rdata));
      end
    end while (reg_ack);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    reg_transfer(1'b1, address, wdata, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] rdata;
    reg_transfer(1'b0, address, '0, rdata);
    if ((rdata & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, rdata, expected,
                     mask));
    end
  endtask

  task automatic check_counters(input string what);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_expect(8'h04 + 8'(4 * channel), 32'(committed_count[channel]), 32'h0000_FFFF,
                 $sformatf("%s, CH%0d_COMMITTED", what, channel));
      reg_expect(8'h05 + 8'(4 * channel), 32'(replayed_count[channel]), 32'h0000_FFFF,
                 $sformatf("%s, CH%0d_REPLAYED", what, channel));
      reg_expect(8'h06 + 8'(4 * channel), 32'(stored_count[channel]), 32'h0000_FFFF,
                 $sformatf("%s, CH%0d_STORED", what, channel));
      reg_expect(8'h07 + 8'(4 * channel), 32'(abort_count[channel]), 32'h0000_FFFF,
                 $sformatf("%s, CH%0d_DIVERGENCES", what, channel));
    end
  endtask

  // TAP driver in tck

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    bit out_bit;
    data_out = '0;
    tap_step(1'b1, 1'b0, out_bit);
    if (instruction) begin
      tap_step(1'b1, 1'b0, out_bit);
    end
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      if ($isunknown(out_bit)) begin
        fail("unknown value on tdo while shifting");
      end
      data_out[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(code), captured);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %04b, the two low bits must be 01", captured[3:0]));
    end
  endtask

  task automatic tap_read_status(output logic [19:0] status);
    logic [31:0] value;
    tap_scan(1'b0, 20, 32'h0, value);
    status = value[19:0];
  endtask

  task automatic memory_test(input string what);
    logic [31:0] value;
    logic [19:0] status;
    longint start;
    int polls;

    // Functional operation during the test is undefined, and rst_n must follow it
    streams_on = 1'b0;
    in_valid <= '0;
    tap_instruction(TAP_MBIST_START);
    tap_scan(1'b0, 1, 32'h1, value);
    start = cycle;
    tap_instruction(TAP_MBIST_STATUS);
    polls = 0;
    do begin
      tap_read_status(status);
      polls++;
      if (polls > 4000) begin
        fail($sformatf("%s: memory test not done after %0d cycles, status %05h", what, cycle - start, status));
      end
      if (!status[0] && !status[1]) begin
        fail($sformatf("%s: MBIST_STATUS %05h, neither running nor done", what, status));
      end
    end while (!status[0]);
    if (cycle - start < MBIST_MIN_CYCLES) begin
      fail($sformatf("%s: memory test done after %0d cycles, two March C- passes need %0d", what, cycle - start,
                     MBIST_MIN_CYCLES));
    end
    if (status != 20'h00001) begin
      fail($sformatf("%s: MBIST_STATUS %05h, expected done with every fail bit clear (fail bits %05h)", what,
                     status, status[19:2]));
    end else begin
      $display("%s: memory test passed after about %0d cycles", what, cycle - start);
    end
  endtask

  // Resets

  task automatic power_on_reset();
    bit out_bit;
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;

    // Long enough for three tck cycles and four of the slowest clk
    #(3.0 * TCK_PERIOD_NS + 4.0 * TESTER_PERIOD_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  // rst_n at its minimum length, then the sweep
  task automatic core_reset();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    #(4.0 * period_ns);
    rst_n = 1'b1;
    streams_on = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sink_word[channel] = 0;
      sink_position[channel] = 0;
      sink_stored[channel] = 1'b0;
      committed_count[channel] = 0;
      replayed_count[channel] = 0;
      stored_count[channel] = 0;
      abort_count[channel] = 0;
    end
    wait_cycles(SWEEP_CYCLES + 64);
  endtask

  // Blocks

  function automatic void random_block(int byte_values);
    for (int i = 0; i < BLOCK_BYTES; i++) begin
      block_bytes[i] = 8'(random_word() % byte_values);
    end
  endfunction

  // Runs

  // A memory test that starts once the blocks are committed must pass on
  // every macro, whatever the engines' own pipelines last read and wrote.
  // One round ends on blocks whose last bytes repeat, one on random blocks.
  task automatic test_mbist_after_traffic();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      random_block(256);
      for (int i = BLOCK_BYTES - 64; i < BLOCK_BYTES; i++) begin
        block_bytes[i] = (channel == 0) ? 8'h00 : 8'h5A;
      end
      plan_block(channel, $sformatf("run_tail_ch%0d", channel));
    end
    streams_on = 1'b1;
    wait_committed(40000, "blocks ending in a run");
    memory_test("memory test after blocks ending in a run");

    core_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      random_block(4 + 60 * channel);
      plan_block(channel, $sformatf("random_ch%0d", channel));
    end
    wait_committed(40000, "random blocks");
    memory_test("memory test after random blocks");

    // Traffic again after rst_n
    core_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      random_block(16);
      plan_block(channel, $sformatf("after_test_ch%0d", channel));
    end
    wait_committed(40000, "traffic after the memory tests");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int block = 0; block < planned[channel]; block++) begin
        expect_outcome(channel, block, 0, 1'b0, "mbist_after_traffic");
      end
    end
    check_counters("mbist_after_traffic");
    reg_expect(REG_PARITY_ERRORS, 32'h0, 32'hFFFF_FFFF, "mbist_after_traffic, PARITY_ERRORS");
  endtask

  // Parity injection on the link entry of a position that the parse reaches
  // as a literal with no candidate, while the walk of the position before it
  // is still checking a candidate
  function automatic bit has_candidate(int position);
    return previous[position] >= 0 && position - previous[position] <= MAX_DISTANCE;
  endfunction

  // A position of block_bytes, after compress, that the parse takes as a
  // literal with no candidate, right after a literal that had one and before
  // a position that has one. No later walk follows its link entry, so that
  // entry is used exactly once, when the parse reaches it.
  function automatic int skipped_literal();
    bit literal_at [BLOCK_BYTES];
    int position;
    position = 0;
    for (int i = 0; i < token_count - 1; i++) begin
      if (tokens[i][31:30] == 2'b00) begin
        literal_at[position] = 1'b1;
        position++;
      end else begin
        position += int'(tokens[i][24:16]);
      end
    end
    for (int s = 256; s < BLOCK_BYTES - 64; s += 2) begin
      if (literal_at[s - 1] && has_candidate(s - 1) && literal_at[s] && !has_candidate(s) && has_candidate(s + 1)
          && !link_used[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic test_parity_skipped();
    int target;
    int memory;
    int stop;
    int tries;
    longint start;
    logic [31:0] counts;

    // Block and target position
    target = -1;
    tries = 0;
    while (target < 0) begin
      tries++;
      if (tries > 50) begin
        fail("no block with a literal of the required kind");
      end
      random_block(256);
      compress(DEPTH_RESET);
      target = skipped_literal();
    end
    plan_block(0, "skipped_literal");

    // Inserts stop three bytes short of the last beat taken, so the next
    // write to the target's link memory is the target's own entry
    memory = (target % 4 == 0) ? 2 : 3;
    stop = (memory == 2) ? target / 4 : (target + 2) / 4;
    $display("position %0d, link %0d, input held before beat %0d", target, memory - 2, stop);
    source_stop[0] = stop;
    streams_on = 1'b1;
    start = cycle;
    while (sink_position[0] < 4 * stop - 40) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("tokens stop at byte %0d with the input held before beat %0d", sink_position[0], stop));
      end
    end
    wait_cycles(100);
    reg_write_word(REG_INJECT_PARITY, 32'(memory << 2));
    wait_cycles(20);
    source_stop[0] = -1;

    wait_committed(40000, "parity_skipped");
    expect_outcome(0, 0, 1, 1'b0, "parity on a literal without candidate");
    reg_transfer(1'b0, REG_PARITY_ERRORS, '0, counts);
    if (counts[7:0] == 8'd0 || counts[31:8] != 24'd0) begin
      fail($sformatf("PARITY_ERRORS %08h after an injection on u_ch0_primary alone", counts));
    end
    check_counters("parity_skipped");
  endtask

  // In test mode the register port's own flops run on clk, so reg_ack may
  // change only just after a rising edge of clk
  bit ack_watch = 1'b0;
  logic ack_after_rise = 1'b0;
  int ack_changes = 0;

  always @(posedge clk) begin
    #(clk_half_ns / 2.0);
    if (ack_watch && reg_ack != ack_after_rise) begin
      ack_changes++;
    end
    ack_after_rise = reg_ack;
  end

  always @(negedge clk) begin
    #(clk_half_ns / 2.0);
    if (ack_watch && reg_ack !== ack_after_rise) begin
      fail($sformatf("reg_ack went from %0d to %0d after a falling edge of clk in test mode", ack_after_rise,
                     reg_ack));
    end
  end

  task automatic test_test_mode_registers();
    wait_cycles(16);
    ack_watch = 1'b1;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "test mode, ID");
    reg_expect(REG_CTRL, 32'(DEPTH_RESET), 32'hFFFF_FFFF, "test mode, CTRL after reset");
    reg_write_word(REG_CTRL, 32'h0000_0009);
    reg_expect(REG_CTRL, 32'h0000_0009, 32'hFFFF_FFFF, "test mode, CTRL written");
    ack_watch = 1'b0;
    if (ack_changes != 8) begin
      fail($sformatf("reg_ack changed %0d times in four transfers, expected 8", ack_changes));
    end
  endtask

  // Main sequence

  initial begin
    string period_text;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    if (period_ns <= 0.0) begin
      fail("bad period_ns");
    end

    case (test_name)
      "mbist_after_traffic": watchdog_ns = 1.0e6;
      "parity_skipped": watchdog_ns = 5.0e5;
      "test_mode_registers": begin
        watchdog_ns = 2.0e5;
        tester_clocking = 1'b1;
        period_ns = TESTER_PERIOD_NS;
        test_mode = 1'b1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clk_half_ns = period_ns / 2.0;
    tok_ready = '1;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none
    run_clocks();
    power_on_reset();
    wait_cycles(SWEEP_CYCLES + 64);

    case (test_name)
      "mbist_after_traffic": test_mbist_after_traffic();
      "parity_skipped": test_parity_skipped();
      "test_mode_registers": test_test_mode_registers();
      default: ;
    endcase

    if (!failed) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
