// Memory test of lzmf_top started and read through the TAP

module mbist_tb;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;

  localparam logic [3:0] IR_MBIST_START = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = lzmf_pkg::IDCODE_VALUE;

  // Two passes of ten accesses over 512 words
  localparam int MIN_CYCLES = 2 * 10 * 512;
  localparam int TIMEOUT_CYCLES = 3 * MIN_CYCLES;

  localparam int POLL_TCK_CYCLES = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  // Streams, register port and scan idle
  wire [31:0] in0_data = 32'h0;
  wire        in0_valid = 1'b0;
  wire [31:0] in1_data = 32'h0;
  wire        in1_valid = 1'b0;
  wire        tok0_ready = 1'b1;
  wire        tok1_ready = 1'b1;
  wire        reg_req = 1'b0;
  wire        reg_write = 1'b0;
  wire [7:0]  reg_addr = 8'h0;
  wire [31:0] reg_wdata = 32'h0;
  wire [29:0] scan_in = 30'h0;
  wire        scan_en = 1'b0;
  wire        test_mode = 1'b0;

`include "lzmf_top_dut.svh"

  // Clocks with unrelated phases
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(13.1);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end
  initial begin
    #(21.7);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    $display("MBIST FAIL: %s", message);
    errors++;
  endtask

  // TAP driver: inputs change on the falling edge of tck, tdo is read on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle through a scan of the IR or a DR and back, least significant bit first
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
      data_out[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;

    tap_scan(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("IR captured %04b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic read_status(output logic [19:0] status);
    logic [31:0] value;

    tap_scan(1'b0, 20, 32'h0, value);
    status = value[19:0];
  endtask

  // SVF player for the statements of the hand-off sequence: SIR and SDR of up to 32 bits that
  // start and end in Run-Test/Idle, RUNTEST in Run-Test/Idle, STATE RESET and then IDLE, TRST,
  // and headers and trailers of length 0
  int svf_compares = 0;

  function automatic void svf_words(input string statement, ref string words[$]);
    string word;

    word = "";
    for (int i = 0; i <= statement.len(); i++) begin
      if (i == statement.len() || statement[i] inside {" ", "\t", "\n", "\r", "(", ")"}) begin
        if (word.len() > 0) begin
          words.push_back(word.toupper());
        end
        word = "";
      end else begin
        word = {word, statement.substr(i, i)};
      end
    end
  endfunction

  task automatic svf_statement(input string statement);
    string words[$];
    bit out_bit;
    int length;
    logic [31:0] data_in;
    logic [31:0] data_out;
    logic [31:0] expected;
    logic [31:0] mask;
    bit compare;
    realtime start;
    real seconds;

    svf_words(statement, words);
    if (words.size() == 0) begin
      return;
    end
    case (words[0])
      "FREQUENCY": begin
      end
      "HIR", "TIR", "HDR", "TDR": begin
        if (words.size() < 2 || words[1] != "0") begin
          fail($sformatf("SVF: %s with a length other than 0", words[0]));
        end
      end
      "ENDIR", "ENDDR": begin
        if (words.size() < 2 || words[1] != "IDLE") begin
          fail($sformatf("SVF: %s to a state other than IDLE", words[0]));
        end
      end
      "TRST": begin
        trst_n = words.size() > 1 && words[1] inside {"OFF", "ABSENT", "Z"};
      end
      "STATE": begin
        for (int i = 1; i < words.size(); i++) begin
          if (words[i] == "RESET") begin
            repeat (5) tap_step(1'b1, 1'b0, out_bit);
          end else if (words[i] == "IDLE") begin
            tap_step(1'b0, 1'b0, out_bit);
          end else begin
            fail($sformatf("SVF: STATE %s", words[i]));
          end
        end
      end
      "SIR", "SDR": begin
        length = words[1].atoi();
        data_in = '0;
        expected = '0;
        mask = '1;
        compare = 1'b0;
        for (int i = 2; i + 1 < words.size(); i += 2) begin
          case (words[i])
            "TDI": data_in = words[i + 1].atohex();
            "TDO": begin
              expected = words[i + 1].atohex();
              compare = 1'b1;
            end
            "MASK": mask = words[i + 1].atohex();
            default: fail($sformatf("SVF: %s field %s", words[0], words[i]));
          endcase
        end
        if (length < 1 || length > 32) begin
          fail($sformatf("SVF: %s of %0d bits", words[0], length));
        end else begin
          tap_scan(words[0] == "SIR", length, data_in, data_out);
          if (length < 32) begin
            mask &= (32'd1 << length) - 1;
          end
          if (compare) begin
            svf_compares++;
            if ((data_out & mask) !== (expected & mask)) begin
              fail($sformatf("SVF: %s %0d read %h, expected %h under mask %h", words[0], length, data_out & mask,
                             expected & mask, mask));
            end
          end
        end
      end
      "RUNTEST": begin
        start = $realtime;
        seconds = 0.0;
        for (int i = 1; i < words.size(); i++) begin
          if (words[i] == "TCK") begin
            repeat (words[i - 1].atoi()) tap_step(1'b0, 1'b0, out_bit);
          end else if (words[i] == "SEC") begin
            seconds = words[i - 1].atoreal();
          end
        end
        if ($realtime - start < seconds * 1.0e9) begin
          #(seconds * 1.0e9 - ($realtime - start));
        end
      end
      default: fail($sformatf("SVF: statement %s", words[0]));
    endcase
  endtask

  task automatic svf_play(input string file_name);
    int handle;
    string line;
    string statement;

    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail($sformatf("SVF: cannot open %s", file_name));
      return;
    end
    statement = "";
    while ($fgets(line, handle) > 0) begin
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "!" || (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/")) begin
          break;
        end
        if (line[i] == ";") begin
          svf_statement(statement);
          statement = "";
        end else begin
          statement = {statement, line.substr(i, i)};
        end
      end
      statement = {statement, " "};
    end
    $fclose(handle);
  endtask

  function automatic string failed_macros(logic [17:0] fail_bits);
    string names [18] = '{"ch0 block buffer", "ch1 block buffer",
                          "u_ch0_primary history", "u_ch0_primary heads", "u_ch0_primary link 0", "u_ch0_primary link 1",
                          "u_ch0_checker history", "u_ch0_checker heads", "u_ch0_checker link 0", "u_ch0_checker link 1",
                          "u_ch1_primary history", "u_ch1_primary heads", "u_ch1_primary link 0", "u_ch1_primary link 1",
                          "u_ch1_checker history", "u_ch1_checker heads", "u_ch1_checker link 0", "u_ch1_checker link 1"};
    string text;

    text = "";
    for (int i = 0; i < 18; i++) begin
      if (fail_bits[i]) begin
        text = {text, text.len() > 0 ? ", " : "", names[i]};
      end
    end
    return text;
  endfunction

  initial begin
    logic [31:0] value;
    logic [19:0] status;
    bit out_bit;
    longint start;
    longint duration;
    logic [17:0] expected_fail;
    string svf_file;

    // Fail bits that the planted memory faults must set, none without them
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end

    // Resets: tms stays high across the release of trst_n
    repeat (4) @(posedge tck);
    @(negedge clk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // The engines sweep their heads for 512 cycles after reset
    repeat (1000) @(posedge clk);

    // +svf=FILE plays the hand-off sequence in place of the steps below
    if ($value$plusargs("svf=%s", svf_file)) begin
      svf_play(svf_file);
      if (svf_compares == 0) begin
        fail($sformatf("SVF: %s compares nothing", svf_file));
      end
      if (errors == 0) begin
        $display("MBIST PASS: %s played, all %0d compares matched", svf_file, svf_compares);
      end else begin
        $display("MBIST FAIL: %0d errors in %s", errors, svf_file);
      end
      $finish;
    end

    tap_step(1'b0, 1'b0, out_bit);

    // IDCODE is selected by the reset
    tap_scan(1'b0, 32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %08h, expected %08h", value, IDCODE_VALUE));
    end

    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== 20'h0) begin
      fail($sformatf("MBIST_STATUS %05h before the start, expected 00000", status));
    end

    // Start
    tap_instruction(IR_MBIST_START);
    tap_scan(1'b0, 1, 32'h1, value);
    start = cycle;

    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== 20'h2) begin
      fail($sformatf("MBIST_STATUS %05h just after the start, expected running alone (00002)", status));
    end

    // Poll until done
    while (status[0] !== 1'b1 && cycle - start < TIMEOUT_CYCLES) begin
      repeat (POLL_TCK_CYCLES) @(posedge tck);
      read_status(status);
    end
    duration = cycle - start;

    if (status[0] !== 1'b1) begin
      fail($sformatf("not done %0d cycles after the start, MBIST_STATUS %05h", duration, status));
    end else begin
      $display("MBIST done within %0d clk cycles of the start, MBIST_STATUS %05h", duration, status);
      if (duration < MIN_CYCLES) begin
        fail($sformatf("done after %0d cycles, fewer than the %0d of two March C- passes", duration, MIN_CYCLES));
      end
      if (status[1] !== 1'b0) begin
        fail("running still set with done");
      end
      if (status[19:2] !== expected_fail) begin
        fail($sformatf("fail bits %05h (%s), expected %05h (%s)", status[19:2], failed_macros(status[19:2]),
                       expected_fail, failed_macros(expected_fail)));
      end
    end

    if (errors == 0 && expected_fail == '0) begin
      $display("MBIST PASS: done, all 18 fail bits clear");
    end else if (errors == 0) begin
      $display("MBIST PASS: done, fail bits %05h as planted (%s)", expected_fail, failed_macros(expected_fail));
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
