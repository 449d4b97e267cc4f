// Gibli-EQ shared constants

package gibli_pkg;

  // ICI half-window
  localparam int Q = 3;
  localparam int TAPS = 2 * Q;

  // carrier indexing
  localparam int CARRIER_BITS = 11;
  localparam int MAX_CARRIERS = 2048;

  // pipeline latencies in cycles
  localparam int MAPPER_LATENCY = 6;
  localparam int CANCELLER_LATENCY = 2;
  localparam int MMSE_LATENCY = 5;

  // slots read ahead of the priors
  localparam int READ_AHEAD = 12;

  // output FIFO
  localparam int FIFO_DEPTH = 32;

  // modulation codes
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;
  localparam logic [1:0] MOD_QAM256 = 2'd3;

  // widths of the datapath words
  localparam int CELL_BITS = 12;
  localparam int CHAN_BITS = 8;
  localparam int NOISE_BITS = 8;
  localparam int MEAN_BITS = 6;
  localparam int VAR_BITS = 4;
  localparam int ENTRY_BITS = 16;
  localparam int COEF_BITS = 8;
  localparam int NUM_BITS = 24;
  localparam int DEN_BITS = 22;
  localparam int OUT_BITS = 14;
  localparam int OUT_VAR_BITS = 10;

  // memory self-test
  localparam int MACROS = 10;
  localparam int MBIST_LATENCY = 7;
  localparam int PRIOR_TEST_DELAY = 4;

  // Word of a self-test code {invert, background}
  function automatic logic [31:0] mbist_pattern(input logic [3:0] code);
    logic [31:0] word;
    case (code[2:0])
      3'd0: word = 32'h0000_0000;
      3'd1: word = 32'hAAAA_AAAA;
      3'd2: word = 32'hCCCC_CCCC;
      3'd3: word = 32'hF0F0_F0F0;
      3'd4: word = 32'hFF00_FF00;
      default: word = 32'hFFFF_0000;
    endcase
    return word ^ {32{code[3]}};
  endfunction

endpackage
