// Block, match and token constants shared by the engine and the top
package lzmf_pkg;

  parameter int BLOCK_BYTES = 4096;
  parameter int BLOCK_BEATS = 1024;
  parameter int MIN_LENGTH = 3;
  parameter int MAX_LENGTH = 258;
  parameter int MAX_DISTANCE = 2032;

  parameter logic [1:0] TOKEN_LITERAL = 2'b00;
  parameter logic [1:0] TOKEN_MATCH = 2'b01;
  parameter logic [1:0] TOKEN_STORED = 2'b10;
  parameter logic [1:0] TOKEN_END = 2'b11;

  // IDCODE: version, part number 0x4C5A, manufacturer 0 and the mandatory 1. The version
  // bits come from tie cells (lzmf_revision) so that a metal-only change can move them.
  parameter logic [3:0] IDCODE_VERSION = 4'd6;
  parameter logic [27:0] IDCODE_PART = 28'h4C5A001;
  parameter logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, IDCODE_PART};

endpackage
