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

  // Fold the macro inputs into one word for the scan test
  assign shadow_data = write_data ^ {8'd0, read_select, write_select, write_mask, read_address, write_address};

  // Capture only after a read. The macro drives dout1 after the falling
  // edge and leaves it undefined shortly after every rising edge. In test
  // mode the flip-flops take the folded inputs in every cycle instead.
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
