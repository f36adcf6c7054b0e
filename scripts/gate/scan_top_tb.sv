// Scan shift of the lzmf_top netlist with its four engine netlists

module scan_top_tb;

  localparam int CHAINS = 30;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Resets released, so that test_mode leaves every flop free to shift; reg_clk and the TAP idle
  lzmf_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in0_data    (32'h0),
    .in0_valid   (1'b0),
    .in0_ready   (),
    .in1_data    (32'h0),
    .in1_valid   (1'b0),
    .in1_ready   (),
    .tok0_data   (),
    .tok0_valid  (),
    .tok0_ready  (1'b1),
    .tok0_commit (),
    .tok0_abort  (),
    .tok1_data   (),
    .tok1_valid  (),
    .tok1_ready  (1'b1),
    .tok1_commit (),
    .tok1_abort  (),
    .reg_clk     (1'b0),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_ack     (),
    .reg_write   (1'b0),
    .reg_addr    (8'h0),
    .reg_wdata   (32'h0),
    .reg_rdata   (),
    .tck         (1'b0),
    .trst_n      (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (1'b1),
    .test_mode   (1'b1)
  );

endmodule
