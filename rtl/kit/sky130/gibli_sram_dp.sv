// Dual-port SRAM, sky130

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

  logic [31:0] macro_data;
  logic [31:0] write_fold;
  (* keep *) logic [7:0] write_shadow;
  logic [31:0] shadow_data;
  logic        read_pending;

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_select),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_select),
    .addr1  (read_address),
    .dout1  (macro_data)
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

  // Capture only after a read. The macro drives dout1 after the falling
  // edge and leaves it undefined shortly after every rising edge. In test
  // mode the flip-flops take the folded inputs through their hold path,
  // which adds nothing to the path from the macro.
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
