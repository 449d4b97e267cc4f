// Gibli-EQ prior store

module gibli_prior_store
  import gibli_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // entries from the mapper
  input  logic                    write_valid,
  input  logic [CARRIER_BITS-1:0] write_carrier,
  input  logic [ENTRY_BITS-1:0]   write_entry,

  // reads from the sequencer, entry two cycles later
  input  logic                    read_valid,
  input  logic [CARRIER_BITS-1:0] read_carrier,
  output logic [ENTRY_BITS-1:0]   read_entry,

  // self-test writes to both macros, and the code of the self-test read
  // that comes on the read request
  input  logic                    test_active,
  input  logic                    test_write,
  input  logic [8:0]              test_write_address,
  input  logic [3:0]              test_write_code,
  input  logic [1:0]              test_half,
  input  logic [3:0]              test_read_code,
  input  logic                    test_force,
  input  logic                    force_bank,
  output logic [1:0]              test_fail,
  output logic [31:0]             test_word
);

  localparam int BUFFER_DEPTH = 3;

  // Forward buffer, newest at 0. Slot 0 is also the write register of the
  // macros, so the newest entry reaches them one cycle after the mapper. A
  // self-test write passes through slot 0 too, and leaves the buffer empty,
  // so that no test word is ever served as a prior.
  logic                    buffer_valid [BUFFER_DEPTH];
  logic [CARRIER_BITS-1:0] buffer_carrier [BUFFER_DEPTH];
  logic [ENTRY_BITS-1:0]   buffer_entry [BUFFER_DEPTH];
  logic                    write_pending;
  logic                    write_both;
  logic [ENTRY_BITS-1:0]   write_high;
  logic [3:0]              write_mask;
  logic [31:0]             test_pattern;

  assign test_pattern = mbist_pattern(test_write_code);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_both <= 1'b0;
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer_valid[i] <= 1'b0;
      end
    end else begin
      write_pending <= write_valid || test_write;
      write_both <= test_write;
      if (test_active) begin
        for (int i = 0; i < BUFFER_DEPTH; i++) begin
          buffer_valid[i] <= 1'b0;
        end
      end else if (write_valid) begin
        buffer_valid[0] <= 1'b1;
        for (int i = 1; i < BUFFER_DEPTH; i++) begin
          buffer_valid[i] <= buffer_valid[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid || test_write) begin
      buffer_carrier[0] <= test_write ? {1'b0, test_write_address, 1'b0} : write_carrier;
      buffer_entry[0] <= test_write ? test_pattern[15:0] : write_entry;
      for (int i = 1; i < BUFFER_DEPTH; i++) begin
        buffer_carrier[i] <= buffer_carrier[i-1];
        buffer_entry[i] <= buffer_entry[i-1];
      end
    end
  end

  // Upper half and byte mask of the macro write, beside slot 0
  always_ff @(posedge clk) begin
    if (test_write) begin
      write_high <= test_pattern[31:16];
      case (test_half)
        2'd1: write_mask <= 4'b0011;
        2'd2: write_mask <= 4'b1100;
        default: write_mask <= 4'b1111;
      endcase
    end else if (write_valid) begin
      write_high <= write_entry;
      write_mask <= write_carrier[0] ? 4'b1100 : 4'b0011;
    end
  end

  // Look the read up in the buffer, newest first
  logic                  buffer_hit;
  logic [ENTRY_BITS-1:0] buffer_hit_entry;

  always_comb begin
    buffer_hit = 1'b0;
    buffer_hit_entry = buffer_entry[0];
    for (int i = BUFFER_DEPTH - 1; i >= 0; i--) begin
      if (buffer_valid[i] && buffer_carrier[i] == read_carrier) begin
        buffer_hit = 1'b1;
        buffer_hit_entry = buffer_entry[i];
      end
    end
  end

  // Macros, bank k[10], word k[9:1], half k[0]. The self-test selects both
  // macros, and its reads come on the read request.
  logic            sram_read;
  logic [31:0]     sram_data [2];
  logic            check_pending;
  logic            check_arrived;
  logic [3:0]      code_pending;
  logic [3:0]      code_arrived;
  logic            force_pending;
  logic            force_arrived;
  logic [1:0]      mismatch;

  assign sram_read = read_valid && !buffer_hit;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    gibli_sram_dp u_sram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_select  (write_pending && (write_both || buffer_carrier[0][10] == 1'(b))),
      .write_address (buffer_carrier[0][9:1]),
      .write_data    ({write_high, buffer_entry[0]}),
      .write_mask    (write_mask),
      .read_select   (sram_read && (test_active || read_carrier[10] == 1'(b))),
      .read_address  (read_carrier[9:1]),
      .read_data     (sram_data[b])
    );

    // Compare a self-test read beside the macro
    gibli_mbist_compare u_compare (
      .check     (check_arrived),
      .expected  (mbist_pattern(code_arrived)),
      .forced    (force_arrived && force_bank == 1'(b)),
      .read_data (sram_data[b]),
      .mismatch  (mismatch[b])
    );
  end

  // Follow self-test reads through the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      check_pending <= 1'b0;
      check_arrived <= 1'b0;
    end else begin
      check_pending <= read_valid && test_active;
      check_arrived <= check_pending;
    end
  end

  always_ff @(posedge clk) begin
    code_pending <= test_read_code;
    code_arrived <= code_pending;
    force_pending <= test_force;
    force_arrived <= force_pending;
  end

  assign test_fail = mismatch;
  assign test_word = mismatch[0] ? sram_data[0] : sram_data[1];

  // Align buffer hits with macro reads
  logic                  hit_delayed [2];
  logic [ENTRY_BITS-1:0] hit_entry_delayed [2];
  logic                  bank_delayed [2];
  logic                  half_delayed [2];

  always_ff @(posedge clk) begin
    hit_delayed[0] <= buffer_hit;
    hit_entry_delayed[0] <= buffer_hit_entry;
    bank_delayed[0] <= read_carrier[10];
    half_delayed[0] <= read_carrier[0];
    hit_delayed[1] <= hit_delayed[0];
    hit_entry_delayed[1] <= hit_entry_delayed[0];
    bank_delayed[1] <= bank_delayed[0];
    half_delayed[1] <= half_delayed[0];
  end

  // Select the entry
  logic [31:0] sram_word;

  assign sram_word = bank_delayed[1] ? sram_data[1] : sram_data[0];
  assign read_entry = hit_delayed[1] ? hit_entry_delayed[1]
                    : half_delayed[1] ? sram_word[31:16] : sram_word[15:0];

`ifndef SYNTHESIS
  // Arm the checks once reset has acted, since any start state is legal before
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // The partner of the word being written is always still in the buffer
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && write_pending && read_valid && !buffer_hit) begin
      assert (buffer_carrier[0][10:1] != read_carrier[10:1])
        else $error("gibli_prior_store: word %0d read while written", read_carrier[10:1]);
    end
  end
`endif

endmodule
