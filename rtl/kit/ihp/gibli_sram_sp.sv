// Single-port SRAM, IHP SG13G2

module gibli_sram_sp (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic [31:0] input_fold;
  logic [7:0]  input_shadow;
  logic [31:0] shadow_data;
  logic        read_pending;

  // Functional port only, BIST parked
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Fold the macro inputs into one byte for the scan test. The byte is
  // kept beside the input pins, so that only eight wires reach the read
  // flip-flops.
  assign input_fold = write_data ^ {21'd0, write, select, address};

  always_ff @(posedge clk) begin
    if (test_mode) begin
      input_shadow <= input_fold[7:0] ^ input_fold[15:8] ^ input_fold[23:16] ^ input_fold[31:24];
    end
  end

  assign shadow_data = {24'd0, input_shadow};

  // Capture only after a read, as on sky130. In test mode the flip-flops
  // take the folded inputs through their hold path, which adds nothing to
  // the path from the macro.
  always_ff @(posedge clk) begin
    read_pending <= select && !write;
    if (read_pending) begin
      read_data <= macro_data;
    end else if (test_mode) begin
      read_data <= shadow_data;
    end
  end

endmodule
