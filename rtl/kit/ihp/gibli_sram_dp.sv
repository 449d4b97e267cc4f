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
  logic [31:0] write_fold;
  (* keep *) logic [7:0] write_shadow;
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

  // Fold the port-0 inputs into one byte for the scan test. Port 0 faces
  // away from the read flip-flops, so the byte stays beside its pins, where
  // the chains observe it, and is kept although nothing reads it.
  assign write_fold = write_data ^ {18'd0, write_select, write_mask, write_address};

  always_ff @(posedge clk) begin
    if (test_mode) begin
      write_shadow <= write_fold[7:0] ^ write_fold[15:8] ^ write_fold[23:16] ^ write_fold[31:24];
    end
  end

  // Fold the port-1 inputs beside the read flip-flops
  assign shadow_data = {22'd0, read_select, read_address};

  // Capture only after a read, as on sky130. In test mode the flip-flops
  // take the folded inputs through their hold path, which adds nothing to
  // the path from the macro.
  always_ff @(posedge clk) begin
    read_pending <= read_select;
    if (read_pending) begin
      read_data <= macro_data;
    end else if (test_mode) begin
      read_data <= shadow_data;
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
