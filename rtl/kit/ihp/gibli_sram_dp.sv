// Dual-port SRAM, IHP SG13G2

module gibli_sram_dp (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_select,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,
  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] bit_mask;
  logic [31:0] macro_data;
  logic [31:0] shadow_data;
  logic        read_pending;

  // Widen byte mask to bits
  assign bit_mask = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

  // Port A writes, port B reads, BIST parked
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_select),
    .A_WEN       (write_select),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_select),
    .B_WEN       (1'b0),
    .B_REN       (read_select),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Fold the macro inputs into one word for the scan test
  assign shadow_data = write_data ^ {8'd0, read_select, write_select, write_mask, read_address, write_address};

  // Capture only after a read, as on sky130, or the folded inputs in
  // every cycle in test mode
  always_ff @(posedge clk) begin
    read_pending <= read_select;
    if (read_pending || test_mode) begin
      read_data <= test_mode ? shadow_data : macro_data;
    end
  end

  // Reject a read of the word being written. The two kits return
  // different data in that case.
  always_ff @(posedge clk) begin
    if (write_select && read_select) begin
      assert (write_address != read_address)
        else $error("gibli_sram_dp: word %0d read and written in one cycle", read_address);
    end
  end

endmodule
