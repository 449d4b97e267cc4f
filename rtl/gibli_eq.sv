// Gibli-EQ top

module gibli_eq
  import gibli_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // cell input
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [63:0] cell_data,

  // priors
  input  logic        prior_valid,
  output logic        prior_ready,
  input  logic [47:0] prior_data,

  // equalized output
  output logic        eq_valid,
  input  logic        eq_ready,
  output logic [39:0] eq_data,

  // AXI4-Lite slave
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Latencies of the stores as the sequencer sees them
  localparam int STORE_LATENCY = 7;
  localparam int PRIOR_LATENCY = 2;

  // Resets
  logic core_reset;
  logic axi_reset;

  gibli_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  gibli_reset_sync u_axi_rst (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // Registers
  logic                    core_busy;
  logic                    core_loading;
  logic [7:0]              core_symbols;
  logic [7:0]              core_applied_from;
  logic                    core_take_toggle;
  logic [3:0]              core_generation;
  logic                    core_done_toggle;
  logic                    enable;
  logic [3:0]              applied_generation;
  logic                    applied_fresh;
  logic [CARRIER_BITS-1:0] applied_last_carrier;
  logic [1:0]              applied_last_pass;
  logic [1:0]              applied_modulation;
  logic [TAPS-1:0][15:0]   applied_coef;

  // Self-test status and control
  logic                    test_start;
  logic                    test_force;
  logic [8:0]              test_force_address;
  logic [4:0]              test_force_bit;
  logic [3:0]              test_force_macro;
  logic                    test_active;
  logic                    test_done;
  logic                    test_end_toggle;
  logic                    test_refused;
  logic [MACROS-1:0]       test_fail_map;
  logic                    test_fail_valid;
  logic [3:0]              test_fail_macro;
  logic [8:0]              test_fail_address;
  logic [4:0]              test_fail_bit;
  logic [3:0]              test_fail_code;
  logic                    test_fail_flip;
  logic [4:0]              test_fail_flip_bit;
  logic [31:0]             test_fail_read;

  gibli_axi_regs u_regs (
    .axi_clk           (axi_clk),
    .reset             (axi_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .core_reset        (core_reset),
    .core_done_toggle  (core_done_toggle),
    .core_busy         (core_busy),
    .core_loading      (core_loading),
    .core_symbols      (core_symbols),
    .core_applied_from (core_applied_from),
    .core_take_toggle  (core_take_toggle),
    .core_generation   (core_generation),
    .test_busy          (test_active),
    .test_done          (test_done),
    .test_end_toggle    (test_end_toggle),
    .test_refused       (test_refused),
    .test_fail_map      (test_fail_map),
    .test_fail_valid    (test_fail_valid),
    .test_fail_macro    (test_fail_macro),
    .test_fail_address  (test_fail_address),
    .test_fail_bit      (test_fail_bit),
    .test_fail_code     (test_fail_code),
    .test_fail_flip     (test_fail_flip),
    .test_fail_flip_bit (test_fail_flip_bit),
    .test_fail_read     (test_fail_read),
    .enable            (enable),
    .generation        (applied_generation),
    .set_fresh         (applied_fresh),
    .last_carrier      (applied_last_carrier),
    .last_pass         (applied_last_pass),
    .modulation        (applied_modulation),
    .coef              (applied_coef),
    .test_start         (test_start),
    .test_force         (test_force),
    .test_force_address (test_force_address),
    .test_force_bit     (test_force_bit),
    .test_force_macro   (test_force_macro)
  );

  // Memory self-test
  logic        bank_test_valid;
  logic        bank_test_write;
  logic [8:0]  bank_test_address;
  logic [1:0]  bank_test_number;
  logic [3:0]  bank_test_code;
  logic        prior_test_write;
  logic [8:0]  prior_test_write_address;
  logic [3:0]  prior_test_write_code;
  logic [1:0]  prior_test_half;
  logic        prior_test_read;
  logic [8:0]  prior_test_read_address;
  logic [3:0]  prior_test_read_code;
  logic        prior_test_force;
  logic        prior_test_force_bank;
  logic [1:0]  prior_test_fail;
  logic [31:0] prior_test_word;
  logic        sequencer_enable;

  gibli_mbist u_mbist (
    .clk                 (clk),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .start_request       (test_start),
    .sequencer_busy      (core_busy),
    .enable              (enable),
    .force_enable        (test_force),
    .force_address       (test_force_address),
    .force_bit           (test_force_bit),
    .force_macro         (test_force_macro),
    .active              (test_active),
    .bank_valid          (bank_test_valid),
    .bank_write          (bank_test_write),
    .bank_number         (bank_test_number),
    .bank_address        (bank_test_address),
    .bank_code           (bank_test_code),
    .prior_write         (prior_test_write),
    .prior_write_address (prior_test_write_address),
    .prior_write_code    (prior_test_write_code),
    .prior_half          (prior_test_half),
    .prior_read          (prior_test_read),
    .prior_read_address  (prior_test_read_address),
    .prior_read_code     (prior_test_read_code),
    .prior_force         (prior_test_force),
    .prior_force_bank    (prior_test_force_bank),
    .cell_word           (data_cell[31:0]),
    .channel_word        (data_cell[63:32]),
    .prior_fail          (prior_test_fail),
    .prior_word          (prior_test_word),
    .done                (test_done),
    .end_toggle          (test_end_toggle),
    .refused             (test_refused),
    .fail_map            (test_fail_map),
    .fail_valid          (test_fail_valid),
    .fail_macro          (test_fail_macro),
    .fail_address        (test_fail_address),
    .fail_bit            (test_fail_bit),
    .fail_code           (test_fail_code),
    .fail_flip           (test_fail_flip),
    .fail_flip_bit       (test_fail_flip_bit),
    .fail_read           (test_fail_read)
  );

  // The sequencer sees ENABLE low while the self-test owns the macros
  assign sequencer_enable = enable && !test_active;

  // Sequencer
  logic [CARRIER_BITS-1:0] last_carrier;
  logic [1:0]              modulation;
  logic [TAPS-1:0][15:0]   coef;
  logic                    load_start;
  logic                    load_done;
  logic                    sequencer_read_valid;
  logic [CARRIER_BITS-1:0] sequencer_read_carrier;
  logic                    store_read_valid;
  logic [CARRIER_BITS-1:0] store_read_carrier;
  logic                    data_valid;
  logic                    data_real;
  logic [1:0]              data_flags;
  logic [63:0]             data_cell;
  logic                    slot_avail;
  logic                    issue;
  logic [ENTRY_BITS-1:0]   issue_entry;
  logic                    mapper_valid;
  logic [47:0]             mapper_llr;
  logic [CARRIER_BITS-1:0] mapper_carrier;
  logic                    mapped_valid;
  logic [ENTRY_BITS-1:0]   mapped_entry;
  logic [CARRIER_BITS-1:0] mapped_carrier;
  logic                    sequencer_prior_valid;
  logic [CARRIER_BITS-1:0] sequencer_prior_carrier;
  logic                    prior_read_valid;
  logic [CARRIER_BITS-1:0] prior_read_carrier;
  logic [ENTRY_BITS-1:0]   prior_read_entry;
  logic                    credit_return;
  logic                    last_beat_left;
  logic                    datapath_active;
  logic                    mapper_active;

  gibli_sequencer #(
    .STORE_LATENCY (STORE_LATENCY),
    .PRIOR_LATENCY (PRIOR_LATENCY)
  ) u_seq (
    .clk                  (clk),
    .reset                (core_reset),
    .enable               (sequencer_enable),
    .applied_generation   (applied_generation),
    .applied_fresh        (applied_fresh),
    .applied_last_carrier (applied_last_carrier),
    .applied_last_pass    (applied_last_pass),
    .applied_modulation   (applied_modulation),
    .applied_coef         (applied_coef),
    .busy                 (core_busy),
    .loading              (core_loading),
    .symbols              (core_symbols),
    .applied_from         (core_applied_from),
    .take_toggle          (core_take_toggle),
    .generation_taken     (core_generation),
    .done_toggle          (core_done_toggle),
    .last_carrier         (last_carrier),
    .modulation           (modulation),
    .coef                 (coef),
    .load_start           (load_start),
    .load_done            (load_done),
    .store_read_valid     (sequencer_read_valid),
    .store_read_carrier   (sequencer_read_carrier),
    .data_valid           (data_valid),
    .data_real            (data_real),
    .data_flags           (data_flags),
    .slot_avail           (slot_avail),
    .issue                (issue),
    .issue_entry          (issue_entry),
    .prior_valid          (prior_valid),
    .prior_ready          (prior_ready),
    .prior_data           (prior_data),
    .mapper_valid         (mapper_valid),
    .mapper_llr           (mapper_llr),
    .mapper_carrier       (mapper_carrier),
    .mapped_valid         (mapped_valid),
    .mapped_entry         (mapped_entry),
    .mapped_carrier       (mapped_carrier),
    .prior_read_valid     (sequencer_prior_valid),
    .prior_read_carrier   (sequencer_prior_carrier),
    .prior_read_entry     (prior_read_entry),
    .credit_return        (credit_return),
    .last_beat_left       (last_beat_left),
    .datapath_active      (datapath_active),
    .mapper_active        (mapper_active)
  );

  // Self-test operations travel on the stores' read requests
  assign store_read_valid = sequencer_read_valid || bank_test_valid;
  assign store_read_carrier = test_active ? {bank_test_number, bank_test_address} : sequencer_read_carrier;

  assign prior_read_valid = sequencer_prior_valid || prior_test_read;
  assign prior_read_carrier = test_active ? {1'b0, prior_test_read_address, 1'b0} : sequencer_prior_carrier;

  // Clock gates, open during reset
  logic loader_busy;
  logic loader_clk;
  logic mapper_clk;
  logic datapath_clk;

  gibli_clock_gate u_gate_loader (
    .clk         (clk),
    .enable      (load_start || loader_busy || core_reset),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  gibli_clock_gate u_gate_mapper (
    .clk         (clk),
    .enable      (mapper_active || core_reset),
    .test_enable (scan_en),
    .gated_clk   (mapper_clk)
  );

  gibli_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (datapath_active || core_reset),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Loader
  logic                    write_valid;
  logic                    write_last;
  logic [CARRIER_BITS-1:0] write_carrier;
  logic [31:0]             write_cell;
  logic [31:0]             write_channel;

  gibli_loader u_load (
    .clk           (loader_clk),
    .reset         (core_reset),
    .start         (load_start),
    .last_carrier  (last_carrier),
    .busy          (loader_busy),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_data     (cell_data),
    .write_valid   (write_valid),
    .write_last    (write_last),
    .write_carrier (write_carrier),
    .write_cell    (write_cell),
    .write_channel (write_channel)
  );

  assign load_done = write_valid && write_last;

  // Cell and channel stores
  gibli_bank_store u_cell_store (
    .clk           (clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .write_valid   (write_valid),
    .write_carrier (write_carrier),
    .write_data    (write_cell),
    .read_valid    (store_read_valid),
    .read_carrier  (store_read_carrier),
    .read_data     (data_cell[31:0]),
    .test_active   (test_active),
    .test_write    (bank_test_write),
    .test_code     (bank_test_code)
  );

  gibli_bank_store u_chan_store (
    .clk           (clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .write_valid   (write_valid),
    .write_carrier (write_carrier),
    .write_data    (write_channel),
    .read_valid    (store_read_valid),
    .read_carrier  (store_read_carrier),
    .read_data     (data_cell[63:32]),
    .test_active   (test_active),
    .test_write    (bank_test_write),
    .test_code     (bank_test_code)
  );

  // Soft mapper and prior store
  gibli_soft_mapper u_mapper (
    .clk         (mapper_clk),
    .reset       (core_reset),
    .modulation  (modulation),
    .in_valid    (mapper_valid),
    .in_llr      (mapper_llr),
    .in_carrier  (mapper_carrier),
    .out_valid   (mapped_valid),
    .out_entry   (mapped_entry),
    .out_carrier (mapped_carrier)
  );

  gibli_prior_store u_prior_store (
    .clk           (clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .write_valid   (mapped_valid),
    .write_carrier (mapped_carrier),
    .write_entry   (mapped_entry),
    .read_valid    (prior_read_valid),
    .read_carrier  (prior_read_carrier),
    .read_entry    (prior_read_entry),
    .test_active        (test_active),
    .test_write         (prior_test_write),
    .test_write_address (prior_test_write_address),
    .test_write_code    (prior_test_write_code),
    .test_half          (prior_test_half),
    .test_read_code     (prior_test_read_code),
    .test_force    (prior_test_force),
    .force_bank    (prior_test_force_bank),
    .test_fail     (prior_test_fail),
    .test_word     (prior_test_word)
  );

  // Canceller and MMSE
  logic                       cancelled_valid;
  logic signed [NUM_BITS-1:0] cancelled_num_i;
  logic signed [NUM_BITS-1:0] cancelled_num_q;
  logic [DEN_BITS-1:0]        cancelled_den;
  logic [DEN_BITS-1:0]        cancelled_nu;
  logic [1:0]                 cancelled_flags;
  logic                       equalized_valid;
  logic [39:0]                equalized_data;

  gibli_ici_canceller u_canceller (
    .clk         (datapath_clk),
    .reset       (core_reset),
    .coef        (coef),
    .data_valid  (data_valid),
    .data_real   (data_real),
    .data_cell   (data_cell),
    .data_flags  (data_flags),
    .slot_avail  (slot_avail),
    .issue       (issue),
    .issue_entry (issue_entry),
    .out_valid   (cancelled_valid),
    .out_num_i   (cancelled_num_i),
    .out_num_q   (cancelled_num_q),
    .out_den     (cancelled_den),
    .out_nu      (cancelled_nu),
    .out_flags   (cancelled_flags)
  );

  gibli_mmse u_mmse (
    .clk       (datapath_clk),
    .reset     (core_reset),
    .in_valid  (cancelled_valid),
    .in_num_i  (cancelled_num_i),
    .in_num_q  (cancelled_num_q),
    .in_den    (cancelled_den),
    .in_nu     (cancelled_nu),
    .in_flags  (cancelled_flags),
    .out_valid (equalized_valid),
    .out_data  (equalized_data)
  );

  // Output FIFO
  gibli_out_fifo u_out (
    .clk            (clk),
    .reset          (core_reset),
    .write_valid    (equalized_valid),
    .write_data     (equalized_data),
    .eq_valid       (eq_valid),
    .eq_ready       (eq_ready),
    .eq_data        (eq_data),
    .credit_return  (credit_return),
    .last_beat_left (last_beat_left)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
