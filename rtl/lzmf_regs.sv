// Register file in the clk domain behind a four-phase request/acknowledge port
// on reg_clk. The reg_clk side takes each new request with its direction,
// address and data into reg_clk flops and hands it to the clk side, which makes
// the access once and reads only those flops while its synchronized request is
// high. The access's completion crosses back to reg_clk, where reg_ack is set
// while reg_req is high. The file also keeps the block counters and arms the
// token and parity injection.

module lzmf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_clock,
  input  logic        reg_clock_rst_n,
  input  logic        core_seen_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [3:0]  cfg_depth,
  output logic [15:0] inject_parity,
  output logic [1:0]  inject_token_enable,
  output logic [4:0]  inject_bit,
  input  logic [1:0]  inject_used,
  input  logic [1:0]  checker_restart,

  input  logic [3:0]  channel_state,
  input  logic [1:0]  sweeping,
  input  logic [1:0]  divergence,
  input  logic [1:0]  committed,
  input  logic [1:0]  committed_replay,
  input  logic [1:0]  committed_stored,
  input  logic [3:0]  par_err
);

  localparam logic [31:0] BLOCK_ID = 32'h4C5A4D46;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CH0_COMMITTED = 8'h04;
  localparam logic [7:0] ADDR_CH0_REPLAYED = 8'h05;
  localparam logic [7:0] ADDR_CH0_STORED = 8'h06;
  localparam logic [7:0] ADDR_CH0_DIVERGENCES = 8'h07;
  localparam logic [7:0] ADDR_CH1_COMMITTED = 8'h08;
  localparam logic [7:0] ADDR_CH1_REPLAYED = 8'h09;
  localparam logic [7:0] ADDR_CH1_STORED = 8'h0A;
  localparam logic [7:0] ADDR_CH1_DIVERGENCES = 8'h0B;
  localparam logic [7:0] ADDR_PARITY_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_INJECT_TOKEN = 8'h10;
  localparam logic [7:0] ADDR_INJECT_PARITY = 8'h11;

  // reg_clk side. reg_clock_rst_n comes from reg_rst_n alone; rst_n reaches
  // this side only through core_up, a synchronized copy of the core reset as
  // core_seen_rst_n catches it, so every flop here changes at a reg_clk edge
  // and the requester and this side always see the same reg_ack.
  logic        core_up;
  logic        done_seen;
  logic        pending;
  logic        answered;
  logic        busy;
  logic        handed;
  logic        answer;
  logic        take;
  logic        field_write;
  logic [7:0]  field_addr;
  logic [7:0]  field_wdata;
  logic [23:0] unused_wdata;

  assign unused_wdata = reg_wdata[31:8];

  lzmf_sync #(.WIDTH(1)) u_core_up_sync (
    .clk(reg_clock),
    .rst_n(1'b1),
    .d(core_seen_rst_n),
    .q(core_up)
  );

  // A request is taken once, at the first edge that sees it high and not yet
  // answered, with its fields. The fields change at no other edge, so the clk
  // side reads the request's own fields for as long as it sees the request.
  // busy is pending or answered without a reset: reg_rst_n clears those two at
  // any point of the cycle, and busy keeps take low until the edge after that,
  // by which time the requester's own reset has lowered reg_req.
  assign take = reg_req && !busy;

  always_ff @(posedge reg_clock) begin
    busy <= (pending && !answer) || take || (reg_req && (answered || answer));
  end

  always_ff @(posedge reg_clock) begin
    if (take) begin
      field_write <= reg_write;
      field_addr <= reg_addr;
      field_wdata <= reg_wdata[7:0];
    end
  end

  // The request goes to clk as handed. It rises only once the completion of
  // the previous hand-over has fallen, so a completion seen while it is high
  // is this hand-over's own. It falls at the answer, and also while the core
  // is seen in reset: a completion that has not been answered by then is
  // dropped, and the request is handed again after the reset.
  assign answer = pending && handed && done_seen && core_up;

  always_ff @(posedge reg_clock or negedge reg_clock_rst_n) begin
    if (!reg_clock_rst_n) begin
      pending <= 1'b0;
      handed <= 1'b0;
      answered <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      pending <= (pending && !answer) || take;
      handed <= ((pending && !answer) || take) && core_up && (handed || !done_seen);
      answered <= reg_req && (answered || answer);
      reg_ack <= reg_req && core_up && (reg_ack || answer);
    end
  end

  // clk side. The core reset clears this side, and after it the side makes no
  // access until it has seen core_up fall and rise again, so that the reg_clk
  // side has settled every request that the reset met. core_up_seen also
  // blocks the cycles in which handed has not yet fallen behind core_up.
  logic request;
  logic core_up_seen;
  logic waiting;
  logic done;
  logic access;
  logic write_access;

  lzmf_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(handed),
    .q(request)
  );

  // Not reset, so that after the core reset it shows core_up as it is
  lzmf_sync #(.WIDTH(1)) u_core_up_back_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_up),
    .q(core_up_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b1;
    end else if (!core_up_seen) begin
      waiting <= 1'b0;
    end
  end

  assign access = request && !done && core_up_seen && !waiting;
  assign write_access = access && field_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= request && (done || access);
    end
  end

  lzmf_sync #(.WIDTH(1)) u_done_sync (
    .clk(reg_clock),
    .rst_n(1'b1),
    .d(done),
    .q(done_seen)
  );

  // Read data, taken at the access and held until the next one. No reset
  // clears it, so a read answered while rst_n is asserted returns the value
  // that its access read.
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= field_write ? 32'd0 : read_value;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_depth <= 4'd4;
    end else if (write_access && (field_addr == ADDR_CTRL)) begin
      cfg_depth <= field_wdata[3:0];
    end
  end

  // Parity injection, bit 4 * engine + memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_parity <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        inject_parity[i] <= write_access
                            && (field_addr == ADDR_INJECT_PARITY)
                            && ({field_wdata[1:0], field_wdata[3:2]} == 4'(i));
      end
    end
  end

  // Token injection
  logic       inject_channel;
  logic [1:0] inject_mode;
  logic       inject_restarted;
  logic       channel_used;
  logic       channel_restart;
  logic       channel_stored;

  assign channel_used = inject_used[inject_channel];
  assign channel_restart = checker_restart[inject_channel];
  assign channel_stored = (inject_channel ? channel_state[3:2] : channel_state[1:0]) == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_channel <= 1'b0;
      inject_mode <= 2'd0;
      inject_bit <= 5'd0;
      inject_restarted <= 1'b0;
    end else if (write_access && (field_addr == ADDR_INJECT_TOKEN)) begin
      inject_channel <= field_wdata[0];
      inject_mode <= field_wdata[2:1];
      inject_bit <= field_wdata[7:3];
      inject_restarted <= 1'b0;
    end else begin
      case (inject_mode)
        2'd1: begin
          if (channel_used) begin
            inject_mode <= 2'd0;
          end
        end
        2'd2: begin
          if (channel_restart) begin
            inject_mode <= 2'd0;
          end
        end
        // A restart that enters STORED also ends the injection, so that one
        // written during a replay ends with its block
        2'd3: begin
          if (channel_restart) begin
            inject_restarted <= 1'b1;

            if (inject_restarted || channel_stored) begin
              inject_mode <= 2'd0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign inject_token_enable[0] = (inject_mode != 2'd0) && !inject_channel;
  assign inject_token_enable[1] = (inject_mode != 2'd0) && inject_channel;

  // Block counters, each behind a clock gate opened by its event. Every gate
  // of a register with an asynchronous reset also opens during reset, so that
  // a simulation that starts in reset, with no falling edge of rst_n, resets it.
  logic [15:0] committed_count [2];
  logic [15:0] replayed_count [2];
  logic [15:0] stored_count [2];
  logic [15:0] divergence_count [2];
  logic [1:0]  count_event [4];

  assign count_event[0] = committed;
  assign count_event[1] = committed_replay;
  assign count_event[2] = committed_stored;
  assign count_event[3] = divergence;

  for (genvar k = 0; k < 4; k++) begin : g_kind
    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic        count_clk;
      logic [15:0] count;

      lzmf_clock_gate u_gate (
        .clk(clk),
        .enable(count_event[k][c] || !rst_n),
        .test_enable(scan_en),
        .gated_clk(count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= count + 16'd1;
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_count
    assign committed_count[c] = g_kind[0].g_channel[c].count;
    assign replayed_count[c] = g_kind[1].g_channel[c].count;
    assign stored_count[c] = g_kind[2].g_channel[c].count;
    assign divergence_count[c] = g_kind[3].g_channel[c].count;
  end

  // Parity error counters, saturating
  logic [7:0] parity_count [4];

  for (genvar e = 0; e < 4; e++) begin : g_parity
    logic parity_clk;

    lzmf_clock_gate u_gate (
      .clk(clk),
      .enable((par_err[e] && (parity_count[e] != 8'hFF)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(parity_clk)
    );

    always_ff @(posedge parity_clk or negedge rst_n) begin
      if (!rst_n) begin
        parity_count[e] <= '0;
      end else begin
        parity_count[e] <= parity_count[e] + 8'd1;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (field_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {28'd0, cfg_depth};
      ADDR_STATUS: read_value = {26'd0, sweeping, channel_state};
      ADDR_CH0_COMMITTED: read_value = {16'd0, committed_count[0]};
      ADDR_CH0_REPLAYED: read_value = {16'd0, replayed_count[0]};
      ADDR_CH0_STORED: read_value = {16'd0, stored_count[0]};
      ADDR_CH0_DIVERGENCES: read_value = {16'd0, divergence_count[0]};
      ADDR_CH1_COMMITTED: read_value = {16'd0, committed_count[1]};
      ADDR_CH1_REPLAYED: read_value = {16'd0, replayed_count[1]};
      ADDR_CH1_STORED: read_value = {16'd0, stored_count[1]};
      ADDR_CH1_DIVERGENCES: read_value = {16'd0, divergence_count[1]};
      ADDR_PARITY_ERRORS: read_value = {parity_count[3], parity_count[2], parity_count[1], parity_count[0]};
      ADDR_INJECT_TOKEN: read_value = {24'd0, inject_bit, inject_mode, inject_channel};
      default: read_value = 32'd0;
    endcase
  end

endmodule
