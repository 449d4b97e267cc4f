// Gibli-EQ four-bank store

module gibli_bank_store
  import gibli_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // writes from the loader
  input  logic                    write_valid,
  input  logic [CARRIER_BITS-1:0] write_carrier,
  input  logic [31:0]             write_data,

  // reads from the sequencer, data seven cycles later
  input  logic                    read_valid,
  input  logic [CARRIER_BITS-1:0] read_carrier,
  output logic [31:0]             read_data,

  // self-test requests on the read request: a write goes to every bank,
  // a read to the bank that it names, and the read data leaves on read_data
  input  logic                    test_active,
  input  logic                    test_write,
  input  logic [3:0]              test_code
);

  localparam int BANKS = 4;

  // Request bus, one register stage a column
  logic        request_valid [BANKS];
  logic        request_write [BANKS];
  logic [1:0]  request_bank [BANKS];
  logic [8:0]  request_address [BANKS];
  logic [31:0] request_data [BANKS];
  logic        bank_select [BANKS];
  logic        request_broadcast [BANKS];

  // Read bus, joined eastward
  logic        read_pending [BANKS];
  logic        read_arrived [BANKS];
  logic [31:0] bank_data [BANKS];
  logic [31:0] joined_data [BANKS];

  // Request at the west entry
  logic                    entry_valid;
  logic                    entry_write;
  logic [CARRIER_BITS-1:0] entry_carrier;
  logic [31:0]             entry_data;

  // Self-test requests come as read requests while the test owns the
  // macros, so that no multiplexer stands in front of the macro pins
  assign entry_valid = write_valid || read_valid;
  assign entry_write = test_active ? test_write : write_valid;
  assign entry_carrier = write_valid ? write_carrier : read_carrier;
  assign entry_data = test_active ? mbist_pattern(test_code) : write_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    logic                    upstream_valid;
    logic                    upstream_write;
    logic [1:0]              upstream_bank;
    logic [8:0]              upstream_address;
    logic [31:0]             upstream_data;
    logic [31:0]             upstream_joined;
    logic                    upstream_broadcast;

    if (b == 0) begin : gen_west
      assign upstream_valid = entry_valid;
      assign upstream_write = entry_write;
      assign upstream_bank = entry_carrier[10:9];
      assign upstream_address = entry_carrier[8:0];
      assign upstream_data = entry_data;
      assign upstream_joined = '0;
      assign upstream_broadcast = test_active && test_write;
    end else begin : gen_inner
      assign upstream_valid = request_valid[b-1] && (request_broadcast[b-1] || request_bank[b-1] != 2'(b - 1));
      assign upstream_write = request_write[b-1];
      assign upstream_bank = request_bank[b-1];
      assign upstream_address = request_address[b-1];
      assign upstream_data = request_data[b-1];
      assign upstream_joined = joined_data[b-1];
      assign upstream_broadcast = request_broadcast[b-1];
    end

    // Pass the request east until it reaches its bank
    always_ff @(posedge clk) begin
      if (reset) begin
        request_valid[b] <= 1'b0;
        request_broadcast[b] <= 1'b0;
        bank_select[b] <= 1'b0;
      end else begin
        request_valid[b] <= upstream_valid;
        request_broadcast[b] <= upstream_valid && upstream_broadcast;
        bank_select[b] <= upstream_valid && (upstream_broadcast || upstream_bank == 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      if (upstream_valid) begin
        request_write[b] <= upstream_write;
        request_bank[b] <= upstream_bank;
        request_address[b] <= upstream_address;
      end
      if (upstream_valid && upstream_write) begin
        request_data[b] <= upstream_data;
      end
    end

    gibli_sram_sp u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .select     (bank_select[b]),
      .write      (request_write[b]),
      .address    (request_address[b]),
      .write_data (request_data[b]),
      .read_data  (bank_data[b])
    );

    // Track the read through the macro
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pending[b] <= 1'b0;
        read_arrived[b] <= 1'b0;
      end else begin
        read_pending[b] <= bank_select[b] && !request_write[b];
        read_arrived[b] <= read_pending[b];
      end
    end

    // Join the read bus
    always_ff @(posedge clk) begin
      joined_data[b] <= read_arrived[b] ? bank_data[b] : upstream_joined;
    end

  end

  assign read_data = joined_data[BANKS-1];

`ifndef SYNTHESIS
  // Arm the checks once reset has acted, since any start state is legal before
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Loads and passes never overlap
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && write_valid) begin
      assert (!read_valid)
        else $error("gibli_bank_store: read and write offered together");
    end
  end
`endif

endmodule
