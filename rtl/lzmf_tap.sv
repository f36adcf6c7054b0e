// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory test controls.
// MBIST_START raises a request level that is held until the clk side echoes it
// back through a synchronizer. MBIST_STATUS captures the synchronized done and
// running bits, and the fail bits only while the synchronized done is high,
// because they are stable only then. TDO changes on the falling edge of TCK.

module lzmf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [3:0]  version,

  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [17:0] mbist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // Controller
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // Status from the clk domain
  logic done_sync;
  logic running_sync;
  logic acknowledge_sync;

  lzmf_sync #(.WIDTH(3)) u_status_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d({mbist_done, mbist_running, mbist_acknowledge}),
    .q({done_sync, running_sync, acknowledge_sync})
  );

  // Data registers share one shift register
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic        dr_in_msb;
  logic        dr_in_bit19;

  always_comb begin
    case (instruction)
      IR_IDCODE: dr_capture = {version, lzmf_pkg::IDCODE_PART};
      IR_MBIST_STATUS: dr_capture = {12'd0, done_sync ? mbist_fail : 18'd0, running_sync, done_sync};
      default: dr_capture = 32'd0;
    endcase
  end

  assign dr_in_msb = instruction == IR_IDCODE;
  assign dr_in_bit19 = instruction == IR_MBIST_STATUS;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      if (dr_in_msb) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (dr_in_bit19) begin
        dr_shift <= {12'd0, tdi, dr_shift[19:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  // Memory test request
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else if (acknowledge_sync) begin
      mbist_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_START) && dr_shift[0]) begin
      mbist_request <= 1'b1;
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
