// Self-test compare beside one macro

module gibli_mbist_compare
  import gibli_pkg::*;
#(
  parameter int MACRO = 0
) (
  input  logic        check,
  input  logic [3:0]  code,
  input  logic        force_read,
  input  logic [3:0]  force_macro,
  input  logic [4:0]  force_bit,
  input  logic [31:0] read_data,
  output logic        mismatch
);

  logic [31:0] expected;

  // Invert the forced bit on the chosen macro
  always_comb begin
    expected = mbist_pattern(code);
    if (force_read && force_macro == 4'(MACRO)) begin
      expected[force_bit] = !expected[force_bit];
    end
  end

  assign mismatch = check && read_data != expected;

endmodule
