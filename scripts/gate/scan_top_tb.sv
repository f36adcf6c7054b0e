// Scan shift of the lzmf_top netlist with its four engine netlists

module scan_top_tb;

  localparam int CHAINS = 30;

  logic clk;
  logic [CHAINS-1:0] scan_in;

  // Resets released, so that test_mode leaves every flop free to shift; reg_clk and the TAP idle
  wire        rst_n = 1'b1;
  wire [31:0] in0_data = 32'h0;
  wire        in0_valid = 1'b0;
  wire [31:0] in1_data = 32'h0;
  wire        in1_valid = 1'b0;
  wire        tok0_ready = 1'b1;
  wire        tok1_ready = 1'b1;
  wire        reg_clk = 1'b0;
  wire        reg_rst_n = 1'b1;
  wire        reg_req = 1'b0;
  wire        reg_write = 1'b0;
  wire [7:0]  reg_addr = 8'h0;
  wire [31:0] reg_wdata = 32'h0;
  wire        tck = 1'b0;
  wire        trst_n = 1'b0;
  wire        tms = 1'b1;
  wire        tdi = 1'b0;
  wire        scan_en = 1'b1;
  wire        test_mode = 1'b1;

`include "lzmf_top_dut.svh"

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
