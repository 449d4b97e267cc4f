// Self-test compare of one read word

module gibli_mbist_compare (
  input  logic        check,
  input  logic [31:0] expected,
  input  logic        forced,
  input  logic [31:0] read_data,
  output logic        mismatch
);

  assign mismatch = check && (read_data != expected || forced);

endmodule
