// lzmf_top as the gate benches instantiate it. The bench declares every input by its port name.

  wire        in0_ready;
  wire        in1_ready;
  wire [31:0] tok0_data;
  wire        tok0_valid;
  wire        tok0_commit;
  wire        tok0_abort;
  wire [31:0] tok1_data;
  wire        tok1_valid;
  wire        tok1_commit;
  wire        tok1_abort;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        fault;
  wire        tdo;
  wire [29:0] scan_out;

  lzmf_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in0_data    (in0_data),
    .in0_valid   (in0_valid),
    .in0_ready   (in0_ready),
    .in1_data    (in1_data),
    .in1_valid   (in1_valid),
    .in1_ready   (in1_ready),
    .tok0_data   (tok0_data),
    .tok0_valid  (tok0_valid),
    .tok0_ready  (tok0_ready),
    .tok0_commit (tok0_commit),
    .tok0_abort  (tok0_abort),
    .tok1_data   (tok1_data),
    .tok1_valid  (tok1_valid),
    .tok1_ready  (tok1_ready),
    .tok1_commit (tok1_commit),
    .tok1_abort  (tok1_abort),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .fault       (fault),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );
