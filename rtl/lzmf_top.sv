// Top level of the duplicated-lockstep LZ77 match finder, two channels.
// Each channel buffers a raw 4 KB block, feeds it to its primary engine and,
// two cycles later through the stagger, to its checker, and compares the two
// engines' outputs in every cycle. A block whose engines disagree is replayed
// from the buffer, and sent stored after a second disagreement.

module lzmf_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in0_data,
  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [31:0] in1_data,
  input  logic        in1_valid,
  output logic        in1_ready,

  output logic [31:0] tok0_data,
  output logic        tok0_valid,
  input  logic        tok0_ready,
  output logic        tok0_commit,
  output logic        tok0_abort,
  output logic [31:0] tok1_data,
  output logic        tok1_valid,
  input  logic        tok1_ready,
  output logic        tok1_commit,
  output logic        tok1_abort,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Fault for the chip's safety manager, in the clk domain, from a flop
  output logic        fault,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic [29:0] scan_in,
  output logic [29:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Resets
  logic core_rst_n;
  logic reg_clock;
  logic reg_clock_rst_n;

  lzmf_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  lzmf_test_clock_mux u_reg_clock_mux (
    .func_clk(reg_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(reg_clock)
  );

  // reg_rst_n resets the reg_clk half of the register handshake, and the clk
  // half follows the request that it lowers. The core reset reaches the reg_clk
  // half only through u_core_seen_sync and a synchronizer in the register file,
  // so that reg_ack changes only at reg_clk edges; u_core_seen_sync's
  // asynchronous assertion catches a core reset shorter than a reg_clk cycle.
  logic core_seen_rst_n;

  lzmf_reset_sync u_reg_clock_reset_sync (
    .clk(reg_clock),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_clock_rst_n)
  );

  lzmf_reset_sync u_core_seen_sync (
    .clk(reg_clock),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_seen_rst_n)
  );

  // Register file
  logic [3:0]  cfg_depth;
  logic [15:0] inject_parity;
  logic [1:0]  inject_token_enable;
  logic [4:0]  inject_bit;
  logic [1:0]  inject_used;
  logic [1:0]  checker_restart;
  logic [3:0]  channel_state;
  logic [1:0]  sweeping;
  logic [1:0]  divergence;
  logic [1:0]  committed;
  logic [1:0]  committed_replay;
  logic [1:0]  committed_stored;
  logic [3:0]  par_err;

  lzmf_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reg_clock(reg_clock),
    .reg_clock_rst_n(reg_clock_rst_n),
    .core_seen_rst_n(core_seen_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_depth(cfg_depth),
    .inject_parity(inject_parity),
    .inject_token_enable(inject_token_enable),
    .inject_bit(inject_bit),
    .inject_used(inject_used),
    .checker_restart(checker_restart),
    .channel_state(channel_state),
    .sweeping(sweeping),
    .divergence(divergence),
    .committed(committed),
    .committed_replay(committed_replay),
    .committed_stored(committed_stored),
    .par_err(par_err)
  );

  // Test access port and memory test
  logic        mbist_request;
  logic        mbist_acknowledge;
  logic        mbist_start;
  logic        mbist_running;
  logic        mbist_done;
  logic [17:0] mbist_fail;
  logic [3:0]  engine_mbist_done;
  logic [15:0] engine_mbist_fail;

  logic [3:0] idcode_version;

  lzmf_revision u_revision (
    .version(idcode_version)
  );

  // trst_n comes from the tester with tck and is timed as a tck input, so the
  // TAP takes it without a synchronizer and acts on the first edge after it.
  lzmf_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .version(idcode_version),
    .mbist_request(mbist_request),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_done(mbist_done),
    .mbist_running(mbist_running),
    .mbist_fail(mbist_fail)
  );

  logic        buffer_bist_enable;
  logic        buffer_bist_write;
  logic [1:0]  buffer_bist_access;
  logic [8:0]  buffer_bist_address;
  logic [63:0] buffer_bist_wdata;
  logic [63:0] ch0_read_data;
  logic [63:0] ch1_read_data;

  lzmf_mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(mbist_request),
    .acknowledge(mbist_acknowledge),
    .start(mbist_start),
    .engine_done(engine_mbist_done),
    .engine_fail(engine_mbist_fail),
    .running(mbist_running),
    .done(mbist_done),
    .fail(mbist_fail),
    .buffer_bist_enable(buffer_bist_enable),
    .buffer_bist_write(buffer_bist_write),
    .buffer_bist_access(buffer_bist_access),
    .buffer_bist_address(buffer_bist_address),
    .buffer_bist_wdata(buffer_bist_wdata),
    .buffer0_read_data(ch0_read_data),
    .buffer1_read_data(ch1_read_data)
  );

  // Every chain runs from scan_in to scan_out of the same index. The top's own
  // flops are stitched in after synthesis, so the two top-only chains are
  // empty here.
  assign scan_out[29:28] = scan_in[29:28];

  // Channel 0 block buffer
  logic        ch0_stream_open;
  logic        ch0_release;
  logic [9:0]  ch0_words_written;
  logic        ch0_feeder_read;
  logic [8:0]  ch0_feeder_address;
  logic        ch0_feeder_grant;
  logic        ch0_stored_read;
  logic [8:0]  ch0_stored_address;
  logic        ch0_stored_grant;

  lzmf_block_buffer u_ch0_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(in0_valid),
    .in_data(in0_data),
    .in_ready(in0_ready),
    .stream_open(ch0_stream_open),
    .release_block(ch0_release),
    .words_written(ch0_words_written),
    .feeder_read(ch0_feeder_read),
    .feeder_address(ch0_feeder_address),
    .feeder_grant(ch0_feeder_grant),
    .stored_read(ch0_stored_read),
    .stored_address(ch0_stored_address),
    .stored_grant(ch0_stored_grant),
    .read_data(ch0_read_data),
    .bist_enable(buffer_bist_enable),
    .bist_mem_enable(buffer_bist_access[0]),
    .bist_write(buffer_bist_write),
    .bist_address(buffer_bist_address),
    .bist_wdata(buffer_bist_wdata)
  );

  // Channel 0 feeder
  logic        ch0_feed_enable;
  logic        ch0_restart;
  logic        ch0_primary_in_valid;
  logic [31:0] ch0_primary_in_data;
  logic        ch0_primary_in_ready;

  lzmf_feeder u_ch0_feeder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ch0_feed_enable),
    .restart(ch0_restart || ch0_release),
    .words_written(ch0_words_written),
    .read_request(ch0_feeder_read),
    .read_address(ch0_feeder_address),
    .read_grant(ch0_feeder_grant),
    .read_data(ch0_read_data),
    .in_valid(ch0_primary_in_valid),
    .in_data(ch0_primary_in_data),
    .in_ready(ch0_primary_in_ready)
  );

  // Channel 0 primary engine
  logic        ch0_primary_rst_n;
  logic        ch0_primary_tok_valid;
  logic [31:0] ch0_primary_tok_data;
  logic        ch0_primary_tok_end;
  logic        ch0_primary_tok_ready;
  logic        ch0_primary_sweep_busy;
  logic        ch0_primary_par_err;

  lzmf_engine u_ch0_primary (
    .clk(clk),
    .rst_n(ch0_primary_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[6:0]),
    .scan_out(scan_out[6:0]),
    .in_valid(ch0_primary_in_valid),
    .in_data(ch0_primary_in_data),
    .in_ready(ch0_primary_in_ready),
    .in_restart(ch0_restart),
    .tok_valid(ch0_primary_tok_valid),
    .tok_data(ch0_primary_tok_data),
    .tok_end(ch0_primary_tok_end),
    .tok_ready(ch0_primary_tok_ready),
    .cfg_depth(cfg_depth),
    .cfg_inject_parity(inject_parity[3:0]),
    .sweep_busy(ch0_primary_sweep_busy),
    .par_err(ch0_primary_par_err),
    .mbist_start(mbist_start),
    .mbist_done(engine_mbist_done[0]),
    .mbist_fail(engine_mbist_fail[3:0])
  );

  // Channel 0 stagger
  logic        ch0_checker_rst_n;
  logic        ch0_checker_in_valid;
  logic [31:0] ch0_checker_in_data;
  logic        ch0_checker_in_restart;
  logic        ch0_checker_tok_ready;
  logic [3:0]  ch0_checker_cfg_depth;
  logic        ch0_checker_tok_valid;
  logic [31:0] ch0_checker_tok_data;
  logic        ch0_checker_tok_end;
  logic        ch0_checker_in_ready;
  logic        ch0_checker_sweep_busy;
  logic        ch0_checker_par_err;
  logic        ch0_primary_fire_late;
  logic [31:0] ch0_primary_data_late;
  logic        ch0_primary_end_late;
  logic        ch0_primary_in_ready_late;
  logic        ch0_primary_sweep_busy_late;
  logic        ch0_primary_par_err_late;
  logic        ch0_checker_fire_arrived;
  logic [31:0] ch0_checker_data_arrived;
  logic        ch0_checker_end_arrived;
  logic        ch0_checker_in_ready_arrived;
  logic        ch0_checker_sweep_busy_arrived;
  logic        ch0_checker_par_err_arrived;

  lzmf_stagger u_ch0_stagger (
    .clk(clk),
    .rst_n(core_rst_n),
    .primary_in_valid(ch0_primary_in_valid),
    .primary_in_data(ch0_primary_in_data),
    .primary_in_restart(ch0_restart),
    .primary_tok_ready(ch0_primary_tok_ready),
    .primary_cfg_depth(cfg_depth),
    .primary_rst_n(ch0_primary_rst_n),
    .checker_rst_n(ch0_checker_rst_n),
    .checker_in_valid(ch0_checker_in_valid),
    .checker_in_data(ch0_checker_in_data),
    .checker_in_restart(ch0_checker_in_restart),
    .checker_tok_ready(ch0_checker_tok_ready),
    .checker_cfg_depth(ch0_checker_cfg_depth),
    .primary_tok_valid(ch0_primary_tok_valid),
    .primary_tok_data(ch0_primary_tok_data),
    .primary_tok_end(ch0_primary_tok_end),
    .primary_in_ready(ch0_primary_in_ready),
    .primary_sweep_busy(ch0_primary_sweep_busy),
    .primary_par_err(ch0_primary_par_err),
    .checker_tok_valid(ch0_checker_tok_valid),
    .checker_tok_data(ch0_checker_tok_data),
    .checker_tok_end(ch0_checker_tok_end),
    .checker_in_ready(ch0_checker_in_ready),
    .checker_sweep_busy(ch0_checker_sweep_busy),
    .checker_par_err(ch0_checker_par_err),
    .primary_fire_late(ch0_primary_fire_late),
    .primary_data_late(ch0_primary_data_late),
    .primary_end_late(ch0_primary_end_late),
    .primary_in_ready_late(ch0_primary_in_ready_late),
    .primary_sweep_busy_late(ch0_primary_sweep_busy_late),
    .primary_par_err_late(ch0_primary_par_err_late),
    .checker_fire_arrived(ch0_checker_fire_arrived),
    .checker_data_arrived(ch0_checker_data_arrived),
    .checker_end_arrived(ch0_checker_end_arrived),
    .checker_in_ready_arrived(ch0_checker_in_ready_arrived),
    .checker_sweep_busy_arrived(ch0_checker_sweep_busy_arrived),
    .checker_par_err_arrived(ch0_checker_par_err_arrived)
  );

  // Channel 0 checker engine
  lzmf_engine u_ch0_checker (
    .clk(clk),
    .rst_n(ch0_checker_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:7]),
    .scan_out(scan_out[13:7]),
    .in_valid(ch0_checker_in_valid),
    .in_data(ch0_checker_in_data),
    .in_ready(ch0_checker_in_ready),
    .in_restart(ch0_checker_in_restart),
    .tok_valid(ch0_checker_tok_valid),
    .tok_data(ch0_checker_tok_data),
    .tok_end(ch0_checker_tok_end),
    .tok_ready(ch0_checker_tok_ready),
    .cfg_depth(ch0_checker_cfg_depth),
    .cfg_inject_parity(inject_parity[7:4]),
    .sweep_busy(ch0_checker_sweep_busy),
    .par_err(ch0_checker_par_err),
    .mbist_start(mbist_start),
    .mbist_done(engine_mbist_done[1]),
    .mbist_fail(engine_mbist_fail[7:4])
  );

  // Channel 0 compare and token FIFO
  logic        ch0_accept_tokens;
  logic        ch0_divergence;
  logic        ch0_commit_written;
  logic        ch0_insert_valid;
  logic [31:0] ch0_insert_data;
  logic        ch0_insert_commit;
  logic        ch0_insert_abort;
  logic        ch0_insert_ready;
  logic [4:0]  ch0_fifo_count;
  logic        ch0_commit_taken;

  lzmf_token_compare u_ch0_compare (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .primary_fire_late(ch0_primary_fire_late),
    .primary_data_late(ch0_primary_data_late),
    .primary_end_late(ch0_primary_end_late),
    .primary_in_ready_late(ch0_primary_in_ready_late),
    .primary_sweep_busy_late(ch0_primary_sweep_busy_late),
    .primary_par_err_late(ch0_primary_par_err_late),
    .checker_fire_arrived(ch0_checker_fire_arrived),
    .checker_data_arrived(ch0_checker_data_arrived),
    .checker_end_arrived(ch0_checker_end_arrived),
    .checker_in_ready_arrived(ch0_checker_in_ready_arrived),
    .checker_sweep_busy_arrived(ch0_checker_sweep_busy_arrived),
    .checker_par_err_arrived(ch0_checker_par_err_arrived),
    .checker_in_restart(ch0_checker_in_restart),
    .inject_enable(inject_token_enable[0]),
    .inject_bit(inject_bit),
    .inject_used(inject_used[0]),
    .accept_tokens(ch0_accept_tokens),
    .divergence(ch0_divergence),
    .commit_written(ch0_commit_written),
    .insert_valid(ch0_insert_valid),
    .insert_data(ch0_insert_data),
    .insert_commit(ch0_insert_commit),
    .insert_abort(ch0_insert_abort),
    .insert_ready(ch0_insert_ready),
    .fifo_count(ch0_fifo_count),
    .primary_tok_ready(ch0_primary_tok_ready),
    .tok_valid(tok0_valid),
    .tok_data(tok0_data),
    .tok_commit(tok0_commit),
    .tok_abort(tok0_abort),
    .tok_ready(tok0_ready),
    .commit_taken(ch0_commit_taken)
  );

  // Channel 0 replay sequencer
  lzmf_replay u_ch0_replay (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .primary_sweep_busy(ch0_primary_sweep_busy_late),
    .checker_sweep_busy(ch0_checker_sweep_busy_arrived),
    .stream_open(ch0_stream_open),
    .divergence(ch0_divergence),
    .commit_written(ch0_commit_written),
    .commit_taken(ch0_commit_taken),
    .accept_tokens(ch0_accept_tokens),
    .insert_valid(ch0_insert_valid),
    .insert_data(ch0_insert_data),
    .insert_commit(ch0_insert_commit),
    .insert_abort(ch0_insert_abort),
    .insert_ready(ch0_insert_ready),
    .fifo_count(ch0_fifo_count),
    .restart(ch0_restart),
    .feed_enable(ch0_feed_enable),
    .release_block(ch0_release),
    .words_written(ch0_words_written),
    .stored_read(ch0_stored_read),
    .stored_address(ch0_stored_address),
    .stored_grant(ch0_stored_grant),
    .read_data(ch0_read_data),
    .state(channel_state[1:0]),
    .committed(committed[0]),
    .committed_replay(committed_replay[0]),
    .committed_stored(committed_stored[0])
  );

  assign checker_restart[0] = ch0_checker_in_restart;
  assign sweeping[0] = ch0_primary_sweep_busy_late || ch0_checker_sweep_busy_arrived;
  assign divergence[0] = ch0_divergence;
  assign par_err[0] = ch0_primary_par_err_late;
  assign par_err[1] = ch0_checker_par_err_arrived;

  // Channel 1 block buffer
  logic        ch1_stream_open;
  logic        ch1_release;
  logic [9:0]  ch1_words_written;
  logic        ch1_feeder_read;
  logic [8:0]  ch1_feeder_address;
  logic        ch1_feeder_grant;
  logic        ch1_stored_read;
  logic [8:0]  ch1_stored_address;
  logic        ch1_stored_grant;

  lzmf_block_buffer u_ch1_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(in1_valid),
    .in_data(in1_data),
    .in_ready(in1_ready),
    .stream_open(ch1_stream_open),
    .release_block(ch1_release),
    .words_written(ch1_words_written),
    .feeder_read(ch1_feeder_read),
    .feeder_address(ch1_feeder_address),
    .feeder_grant(ch1_feeder_grant),
    .stored_read(ch1_stored_read),
    .stored_address(ch1_stored_address),
    .stored_grant(ch1_stored_grant),
    .read_data(ch1_read_data),
    .bist_enable(buffer_bist_enable),
    .bist_mem_enable(buffer_bist_access[1]),
    .bist_write(buffer_bist_write),
    .bist_address(buffer_bist_address),
    .bist_wdata(buffer_bist_wdata)
  );

  // Channel 1 feeder
  logic        ch1_feed_enable;
  logic        ch1_restart;
  logic        ch1_primary_in_valid;
  logic [31:0] ch1_primary_in_data;
  logic        ch1_primary_in_ready;

  lzmf_feeder u_ch1_feeder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ch1_feed_enable),
    .restart(ch1_restart || ch1_release),
    .words_written(ch1_words_written),
    .read_request(ch1_feeder_read),
    .read_address(ch1_feeder_address),
    .read_grant(ch1_feeder_grant),
    .read_data(ch1_read_data),
    .in_valid(ch1_primary_in_valid),
    .in_data(ch1_primary_in_data),
    .in_ready(ch1_primary_in_ready)
  );

  // Channel 1 primary engine
  logic        ch1_primary_rst_n;
  logic        ch1_primary_tok_valid;
  logic [31:0] ch1_primary_tok_data;
  logic        ch1_primary_tok_end;
  logic        ch1_primary_tok_ready;
  logic        ch1_primary_sweep_busy;
  logic        ch1_primary_par_err;

  lzmf_engine u_ch1_primary (
    .clk(clk),
    .rst_n(ch1_primary_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[20:14]),
    .scan_out(scan_out[20:14]),
    .in_valid(ch1_primary_in_valid),
    .in_data(ch1_primary_in_data),
    .in_ready(ch1_primary_in_ready),
    .in_restart(ch1_restart),
    .tok_valid(ch1_primary_tok_valid),
    .tok_data(ch1_primary_tok_data),
    .tok_end(ch1_primary_tok_end),
    .tok_ready(ch1_primary_tok_ready),
    .cfg_depth(cfg_depth),
    .cfg_inject_parity(inject_parity[11:8]),
    .sweep_busy(ch1_primary_sweep_busy),
    .par_err(ch1_primary_par_err),
    .mbist_start(mbist_start),
    .mbist_done(engine_mbist_done[2]),
    .mbist_fail(engine_mbist_fail[11:8])
  );

  // Channel 1 stagger
  logic        ch1_checker_rst_n;
  logic        ch1_checker_in_valid;
  logic [31:0] ch1_checker_in_data;
  logic        ch1_checker_in_restart;
  logic        ch1_checker_tok_ready;
  logic [3:0]  ch1_checker_cfg_depth;
  logic        ch1_checker_tok_valid;
  logic [31:0] ch1_checker_tok_data;
  logic        ch1_checker_tok_end;
  logic        ch1_checker_in_ready;
  logic        ch1_checker_sweep_busy;
  logic        ch1_checker_par_err;
  logic        ch1_primary_fire_late;
  logic [31:0] ch1_primary_data_late;
  logic        ch1_primary_end_late;
  logic        ch1_primary_in_ready_late;
  logic        ch1_primary_sweep_busy_late;
  logic        ch1_primary_par_err_late;
  logic        ch1_checker_fire_arrived;
  logic [31:0] ch1_checker_data_arrived;
  logic        ch1_checker_end_arrived;
  logic        ch1_checker_in_ready_arrived;
  logic        ch1_checker_sweep_busy_arrived;
  logic        ch1_checker_par_err_arrived;

  lzmf_stagger u_ch1_stagger (
    .clk(clk),
    .rst_n(core_rst_n),
    .primary_in_valid(ch1_primary_in_valid),
    .primary_in_data(ch1_primary_in_data),
    .primary_in_restart(ch1_restart),
    .primary_tok_ready(ch1_primary_tok_ready),
    .primary_cfg_depth(cfg_depth),
    .primary_rst_n(ch1_primary_rst_n),
    .checker_rst_n(ch1_checker_rst_n),
    .checker_in_valid(ch1_checker_in_valid),
    .checker_in_data(ch1_checker_in_data),
    .checker_in_restart(ch1_checker_in_restart),
    .checker_tok_ready(ch1_checker_tok_ready),
    .checker_cfg_depth(ch1_checker_cfg_depth),
    .primary_tok_valid(ch1_primary_tok_valid),
    .primary_tok_data(ch1_primary_tok_data),
    .primary_tok_end(ch1_primary_tok_end),
    .primary_in_ready(ch1_primary_in_ready),
    .primary_sweep_busy(ch1_primary_sweep_busy),
    .primary_par_err(ch1_primary_par_err),
    .checker_tok_valid(ch1_checker_tok_valid),
    .checker_tok_data(ch1_checker_tok_data),
    .checker_tok_end(ch1_checker_tok_end),
    .checker_in_ready(ch1_checker_in_ready),
    .checker_sweep_busy(ch1_checker_sweep_busy),
    .checker_par_err(ch1_checker_par_err),
    .primary_fire_late(ch1_primary_fire_late),
    .primary_data_late(ch1_primary_data_late),
    .primary_end_late(ch1_primary_end_late),
    .primary_in_ready_late(ch1_primary_in_ready_late),
    .primary_sweep_busy_late(ch1_primary_sweep_busy_late),
    .primary_par_err_late(ch1_primary_par_err_late),
    .checker_fire_arrived(ch1_checker_fire_arrived),
    .checker_data_arrived(ch1_checker_data_arrived),
    .checker_end_arrived(ch1_checker_end_arrived),
    .checker_in_ready_arrived(ch1_checker_in_ready_arrived),
    .checker_sweep_busy_arrived(ch1_checker_sweep_busy_arrived),
    .checker_par_err_arrived(ch1_checker_par_err_arrived)
  );

  // Channel 1 checker engine
  lzmf_engine u_ch1_checker (
    .clk(clk),
    .rst_n(ch1_checker_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:21]),
    .scan_out(scan_out[27:21]),
    .in_valid(ch1_checker_in_valid),
    .in_data(ch1_checker_in_data),
    .in_ready(ch1_checker_in_ready),
    .in_restart(ch1_checker_in_restart),
    .tok_valid(ch1_checker_tok_valid),
    .tok_data(ch1_checker_tok_data),
    .tok_end(ch1_checker_tok_end),
    .tok_ready(ch1_checker_tok_ready),
    .cfg_depth(ch1_checker_cfg_depth),
    .cfg_inject_parity(inject_parity[15:12]),
    .sweep_busy(ch1_checker_sweep_busy),
    .par_err(ch1_checker_par_err),
    .mbist_start(mbist_start),
    .mbist_done(engine_mbist_done[3]),
    .mbist_fail(engine_mbist_fail[15:12])
  );

  // Channel 1 compare and token FIFO
  logic        ch1_accept_tokens;
  logic        ch1_divergence;
  logic        ch1_commit_written;
  logic        ch1_insert_valid;
  logic [31:0] ch1_insert_data;
  logic        ch1_insert_commit;
  logic        ch1_insert_abort;
  logic        ch1_insert_ready;
  logic [4:0]  ch1_fifo_count;
  logic        ch1_commit_taken;

  lzmf_token_compare u_ch1_compare (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .primary_fire_late(ch1_primary_fire_late),
    .primary_data_late(ch1_primary_data_late),
    .primary_end_late(ch1_primary_end_late),
    .primary_in_ready_late(ch1_primary_in_ready_late),
    .primary_sweep_busy_late(ch1_primary_sweep_busy_late),
    .primary_par_err_late(ch1_primary_par_err_late),
    .checker_fire_arrived(ch1_checker_fire_arrived),
    .checker_data_arrived(ch1_checker_data_arrived),
    .checker_end_arrived(ch1_checker_end_arrived),
    .checker_in_ready_arrived(ch1_checker_in_ready_arrived),
    .checker_sweep_busy_arrived(ch1_checker_sweep_busy_arrived),
    .checker_par_err_arrived(ch1_checker_par_err_arrived),
    .checker_in_restart(ch1_checker_in_restart),
    .inject_enable(inject_token_enable[1]),
    .inject_bit(inject_bit),
    .inject_used(inject_used[1]),
    .accept_tokens(ch1_accept_tokens),
    .divergence(ch1_divergence),
    .commit_written(ch1_commit_written),
    .insert_valid(ch1_insert_valid),
    .insert_data(ch1_insert_data),
    .insert_commit(ch1_insert_commit),
    .insert_abort(ch1_insert_abort),
    .insert_ready(ch1_insert_ready),
    .fifo_count(ch1_fifo_count),
    .primary_tok_ready(ch1_primary_tok_ready),
    .tok_valid(tok1_valid),
    .tok_data(tok1_data),
    .tok_commit(tok1_commit),
    .tok_abort(tok1_abort),
    .tok_ready(tok1_ready),
    .commit_taken(ch1_commit_taken)
  );

  // Channel 1 replay sequencer
  lzmf_replay u_ch1_replay (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .primary_sweep_busy(ch1_primary_sweep_busy_late),
    .checker_sweep_busy(ch1_checker_sweep_busy_arrived),
    .stream_open(ch1_stream_open),
    .divergence(ch1_divergence),
    .commit_written(ch1_commit_written),
    .commit_taken(ch1_commit_taken),
    .accept_tokens(ch1_accept_tokens),
    .insert_valid(ch1_insert_valid),
    .insert_data(ch1_insert_data),
    .insert_commit(ch1_insert_commit),
    .insert_abort(ch1_insert_abort),
    .insert_ready(ch1_insert_ready),
    .fifo_count(ch1_fifo_count),
    .restart(ch1_restart),
    .feed_enable(ch1_feed_enable),
    .release_block(ch1_release),
    .words_written(ch1_words_written),
    .stored_read(ch1_stored_read),
    .stored_address(ch1_stored_address),
    .stored_grant(ch1_stored_grant),
    .read_data(ch1_read_data),
    .state(channel_state[3:2]),
    .committed(committed[1]),
    .committed_replay(committed_replay[1]),
    .committed_stored(committed_stored[1])
  );

  assign checker_restart[1] = ch1_checker_in_restart;
  assign sweeping[1] = ch1_primary_sweep_busy_late || ch1_checker_sweep_busy_arrived;
  assign divergence[1] = ch1_divergence;
  assign par_err[2] = ch1_primary_par_err_late;
  assign par_err[3] = ch1_checker_par_err_arrived;

  // Fault output: set in the cycle after any event that the counters count as a divergence or
  // a parity error (also while a parity counter is saturated), held until the core reset
  logic fault_event;

  assign fault_event = (|divergence) || (|par_err);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fault <= 1'b0;
    end else begin
      fault <= fault || fault_event;
    end
  end

endmodule
