// Single-port SRAM, sky130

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

  // Port 0 reads and writes, port 1 is parked
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!select),
    .web0   (!write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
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

  // Capture only after a read. The macro drives dout0 after the falling
  // edge and leaves it undefined shortly after every rising edge. In test
  // mode the flip-flops take the folded inputs through their hold path,
  // which adds nothing to the path from the macro.
  always_ff @(posedge clk) begin
    read_pending <= select && !write;
    if (read_pending) begin
      read_data <= macro_data;
    end else if (test_mode) begin
      read_data <= shadow_data;
    end
  end

endmodule
