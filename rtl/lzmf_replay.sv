// Block sequencer of one channel: first attempt, replay, stored.
// Every divergence restarts both engines and the feeder. While the block is
// open and not yet stored, a divergence also queues an abort word for the FIFO
// and moves the block to its next attempt, and after the second one the block
// is sent stored from the buffer. The committing end word closes the block,
// and the buffer is released when that word is taken on the token stream.

module lzmf_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        primary_sweep_busy,
  input  logic        checker_sweep_busy,
  output logic        stream_open,

  input  logic        divergence,
  input  logic        commit_written,
  input  logic        commit_taken,
  output logic        accept_tokens,
  output logic        insert_valid,
  output logic [31:0] insert_data,
  output logic        insert_commit,
  output logic        insert_abort,
  input  logic        insert_ready,
  input  logic [4:0]  fifo_count,

  output logic        restart,
  output logic        feed_enable,
  output logic        release_block,

  input  logic [9:0]  words_written,
  output logic        stored_read,
  output logic [8:0]  stored_address,
  input  logic        stored_grant,
  input  logic [63:0] read_data,

  output logic [1:0]  state,
  output logic        committed,
  output logic        committed_replay,
  output logic        committed_stored
);

  import lzmf_pkg::TOKEN_STORED;
  import lzmf_pkg::TOKEN_END;

  localparam logic [1:0] FIRST = 2'd0;
  localparam logic [1:0] REPLAY = 2'd1;
  localparam logic [1:0] STORED = 2'd2;

  localparam logic [31:0] STORED_WORD = {TOKEN_STORED, 17'd0, 13'd4096};
  localparam logic [31:0] COMMIT_WORD = {TOKEN_END, 17'd0, 13'd4096};
  localparam logic [31:0] ABORT_WORD = {TOKEN_END, 30'd0};

  typedef enum logic [1:0] {
    STORE_HEAD,
    STORE_DATA,
    STORE_END,
    STORE_DONE
  } store_phase_t;

  logic         block_open;
  logic [1:0]   abort_pending;
  store_phase_t store_phase;
  logic         storing;
  logic         insert_taken;
  logic         attempt_diverged;

  assign storing = (state == STORED) && (abort_pending == 2'd0) && (store_phase != STORE_DONE);
  assign insert_taken = insert_valid && insert_ready;
  assign attempt_diverged = divergence && block_open && !commit_written && (state != STORED);

  // Input opens after both engines' first sweep, or at once for a stored block
  logic sweep_seen;
  logic swept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_seen <= 1'b0;
      swept <= 1'b0;
    end else begin
      if (checker_sweep_busy) begin
        sweep_seen <= 1'b1;
      end

      if (sweep_seen && !checker_sweep_busy && !primary_sweep_busy) begin
        swept <= 1'b1;
      end
    end
  end

  assign stream_open = swept || (state == STORED);

  // Attempts and aborts
  logic [1:0] committed_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FIRST;
      block_open <= 1'b1;
      abort_pending <= '0;
      committed_state <= FIRST;
      restart <= 1'b0;
    end else begin
      restart <= divergence;

      if (attempt_diverged) begin
        state <= (state == FIRST) ? REPLAY : STORED;
      end

      if (attempt_diverged && !(insert_taken && insert_abort)) begin
        abort_pending <= abort_pending + 2'd1;
      end else if (!attempt_diverged && insert_taken && insert_abort) begin
        abort_pending <= abort_pending - 2'd1;
      end

      if (commit_written) begin
        block_open <= 1'b0;
        committed_state <= state;
      end

      if (storing && (store_phase == STORE_END) && insert_taken) begin
        block_open <= 1'b0;
        committed_state <= STORED;
      end

      if (release_block) begin
        state <= FIRST;
        block_open <= 1'b1;
      end
    end
  end

  assign accept_tokens = block_open && (state != STORED) && (abort_pending == 2'd0);
  assign feed_enable = accept_tokens;

  // Stored emission
  logic [9:0]  next_word;
  logic        data_first;
  logic        data_second;
  logic        hold_valid;
  logic        hold_high;
  logic [63:0] hold_word;
  logic [31:0] hold_beat;
  logic        store_idle;

  assign store_idle = !data_first && !data_second && !hold_valid;
  assign stored_read = storing && (store_phase == STORE_DATA) && store_idle
                       && (next_word < words_written) && (fifo_count <= 5'd14);
  assign stored_address = next_word[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_phase <= STORE_HEAD;
      next_word <= '0;
      data_first <= 1'b0;
      data_second <= 1'b0;
      hold_valid <= 1'b0;
      hold_high <= 1'b0;
    end else if (release_block) begin
      store_phase <= STORE_HEAD;
      next_word <= '0;
      data_first <= 1'b0;
      data_second <= 1'b0;
      hold_valid <= 1'b0;
      hold_high <= 1'b0;
    end else begin
      if (stored_grant) begin
        next_word <= next_word + 10'd1;
      end

      data_first <= stored_grant;
      data_second <= data_first;

      if (data_second) begin
        hold_valid <= 1'b1;
        hold_high <= 1'b0;
      end else if (storing && (store_phase == STORE_DATA) && insert_taken) begin
        hold_high <= 1'b1;

        if (hold_high) begin
          hold_valid <= 1'b0;
        end
      end

      case (store_phase)
        STORE_HEAD: begin
          if (storing && insert_taken) begin
            store_phase <= STORE_DATA;
          end
        end
        STORE_DATA: begin
          if ((next_word == 10'd512) && store_idle) begin
            store_phase <= STORE_END;
          end
        end
        STORE_END: begin
          if (storing && insert_taken) begin
            store_phase <= STORE_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  logic hold_clk;

  lzmf_clock_gate u_hold_gate (
    .clk(clk),
    .enable(data_second),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= read_data;
  end

  assign hold_beat = hold_high ? hold_word[63:32] : hold_word[31:0];

  // Inserted words, aborts first
  always_comb begin
    insert_valid = 1'b0;
    insert_data = ABORT_WORD;
    insert_commit = 1'b0;
    insert_abort = 1'b0;

    if (abort_pending != 2'd0) begin
      insert_valid = 1'b1;
      insert_abort = 1'b1;
    end else if (storing) begin
      case (store_phase)
        STORE_HEAD: begin
          insert_valid = 1'b1;
          insert_data = STORED_WORD;
        end
        STORE_DATA: begin
          insert_valid = hold_valid;
          insert_data = hold_beat;
        end
        default: begin
          insert_valid = 1'b1;
          insert_data = COMMIT_WORD;
          insert_commit = 1'b1;
        end
      endcase
    end
  end

  // Release and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_block <= 1'b0;
      committed <= 1'b0;
      committed_replay <= 1'b0;
      committed_stored <= 1'b0;
    end else begin
      release_block <= commit_taken;
      committed <= commit_taken;
      committed_replay <= commit_taken && (committed_state == REPLAY);
      committed_stored <= commit_taken && (committed_state == STORED);
    end
  end

endmodule
