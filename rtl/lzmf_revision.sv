// IDCODE version bits, each from one of a pair of tie cells placed side by side, so that a
// metal-only change can move a bit to the other cell of its pair
module lzmf_revision #(
  parameter logic [3:0] VERSION = lzmf_pkg::IDCODE_VERSION
) (
  output logic [3:0] version
);

  logic [3:0] high;
  logic [3:0] low;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    (* keep *) sg13g2_tiehi u_high (.L_HI(high[bit_index]));
    (* keep *) sg13g2_tielo u_low (.L_LO(low[bit_index]));
    assign version[bit_index] = VERSION[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
