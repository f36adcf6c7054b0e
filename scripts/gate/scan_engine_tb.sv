// Scan shift of one lzmf_engine netlist

module scan_engine_tb;

  localparam int CHAINS = 7;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  lzmf_engine dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .in_valid          (1'b0),
    .in_data           (32'h0),
    .in_ready          (),
    .in_restart        (1'b0),
    .tok_valid         (),
    .tok_data          (),
    .tok_end           (),
    .tok_ready         (1'b1),
    .cfg_depth         (4'h4),
    .cfg_inject_parity (4'h0),
    .sweep_busy        (),
    .par_err           (),
    .mbist_start       (1'b0),
    .mbist_done        (),
    .mbist_fail        ()
  );

endmodule
