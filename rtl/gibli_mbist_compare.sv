// Self-test compare beside one macro

module gibli_mbist_compare
  import gibli_pkg::*;
(
  input  logic        check,
  input  logic [3:0]  code,
  input  logic        forced,
  input  logic [31:0] read_data,
  output logic        mismatch
);

  assign mismatch = check && (read_data != mbist_pattern(code) || forced);

endmodule
