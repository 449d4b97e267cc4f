// AXI4-Lite register slave

module gibli_axi_regs
  import gibli_pkg::*;
(
  input  logic                    axi_clk,
  input  logic                    reset,

  // AXI4-Lite slave
  input  logic [7:0]              s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [7:0]              s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic                    irq,

  // core status
  input  logic                    core_reset,
  input  logic                    core_done_toggle,
  input  logic                    core_busy,
  input  logic                    core_loading,
  input  logic [7:0]              core_symbols,
  input  logic [7:0]              core_applied_from,
  input  logic                    core_take_toggle,
  input  logic [3:0]              core_generation,

  // self-test status
  input  logic                    test_busy,
  input  logic                    test_done,
  input  logic                    test_end_toggle,
  input  logic                    test_refused,
  input  logic [MACROS-1:0]       test_fail_map,
  input  logic                    test_fail_valid,
  input  logic [3:0]              test_fail_macro,
  input  logic [8:0]              test_fail_address,
  input  logic [4:0]              test_fail_bit,
  input  logic [3:0]              test_fail_code,
  input  logic                    test_fail_flip,
  input  logic [4:0]              test_fail_flip_bit,
  input  logic [31:0]             test_fail_read,

  // control and applied set
  output logic                    enable,
  output logic [3:0]              generation,
  output logic                    set_fresh,
  output logic [CARRIER_BITS-1:0] last_carrier,
  output logic [1:0]              last_pass,
  output logic [1:0]              modulation,
  output logic [TAPS-1:0][15:0]   coef,

  // self-test control
  output logic                    test_start,
  output logic                    test_force,
  output logic [8:0]              test_force_address,
  output logic [4:0]              test_force_bit,
  output logic [3:0]              test_force_macro
);

  // register offsets
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_CONFIG = 8'h10;
  localparam logic [7:0] ADDR_COEF_FIRST = 8'h20;
  localparam logic [7:0] ADDR_COEF_LAST = 8'h34;
  localparam logic [7:0] ADDR_PARAMS = 8'h3C;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h40;
  localparam logic [7:0] ADDR_MBIST_FORCE = 8'h44;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h48;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h4C;
  localparam logic [7:0] ADDR_MBIST_EXPECTED = 8'h50;
  localparam logic [7:0] ADDR_MBIST_READ = 8'h54;

  // responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // fixed values
  localparam logic [31:0] CONFIG_RESET = 32'h0000_36A8;
  localparam logic [7:0] REVISION = 8'd3;
  localparam logic [31:0] PARAMS_WORD = {8'd0, REVISION, 8'(FIFO_DEPTH), 6'd0, 2'(Q)};

  logic                    core_reset_seen;
  logic [1:0]              core_reset_trail;
  logic                    write_hold;

  logic                    busy_seen;
  logic                    loading_seen;
  logic                    loading_last;
  logic                    load_event;
  logic [7:0]              symbols_seen;
  logic [7:0]              applied_from_seen;
  logic                    take_seen;
  logic                    take_copy;
  logic                    take_event;
  logic [3:0]              generation_seen;

  logic [2:0]              done_delay;
  logic                    done_copy;
  logic                    done_event;

  logic                    irq_done;
  logic                    irq_enable_done;
  logic                    irq_loaded;
  logic                    irq_enable_loaded;
  logic                    irq_tested;
  logic                    irq_enable_tested;
  logic                    test_busy_seen;
  logic                    test_done_seen;
  logic                    test_refused_seen;
  logic [MACROS-1:0]       test_fail_map_seen;
  logic                    test_start_last;
  logic                    test_answer_pending;
  logic [2:0]              tested_delay;
  logic                    tested_copy;
  logic                    tested_event;
  logic                    apply_pending;
  logic [CARRIER_BITS-1:0] shadow_last_carrier;
  logic [1:0]              shadow_last_pass;
  logic [1:0]              shadow_modulation;
  logic [TAPS-1:0][15:0]   coef_shadow;

  logic                    write_take;
  logic [31:0]             write_merged;
  logic                    apply;
  logic                    write_response_pending;

  logic                    read_take;
  logic                    read_response_pending;

  // COEF_M1 to COEF_P3, used by Q or not
  function automatic logic is_coef_address(input logic [7:0] address);
    return address >= ADDR_COEF_FIRST && address <= ADDR_COEF_LAST && address[1:0] == 2'b00;
  endfunction

  // Offset of the register that holds a tap
  function automatic logic [7:0] coef_address(input int tap);
    if (tap < Q) begin
      return ADDR_COEF_FIRST + 8'(8 * (Q - 1 - tap));
    end
    return ADDR_COEF_FIRST + 8'(4 + 8 * (tap - Q));
  endfunction

  function automatic logic is_register(input logic [7:0] address);
    case (address)
      ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_CONFIG, ADDR_PARAMS: return 1'b1;
      ADDR_MBIST_CTRL, ADDR_MBIST_FORCE, ADDR_MBIST_STATUS, ADDR_MBIST_FAIL: return 1'b1;
      ADDR_MBIST_EXPECTED, ADDR_MBIST_READ: return 1'b1;
      default: return is_coef_address(address);
    endcase
  endfunction

  // Expected word of the first failure, from its code and forced bit
  logic [31:0] expected_word;

  always_comb begin
    expected_word = mbist_pattern(test_fail_code);
    if (test_fail_flip) begin
      expected_word[test_fail_flip_bit] = !expected_word[test_fail_flip_bit];
    end
  end

  // Read-back value of a register
  function automatic logic [31:0] register_word(input logic [7:0] address);
    logic [31:0] word;
    word = 32'd0;
    case (address)
      ADDR_CTRL: word[0] = enable;
      ADDR_STATUS: word = {8'd0, applied_from_seen, symbols_seen, 4'd0, apply_pending, loading_seen, core_reset_seen, busy_seen};
      ADDR_IRQ_STATUS: word[2:0] = {irq_tested, irq_loaded, irq_done};
      ADDR_IRQ_ENABLE: word[2:0] = {irq_enable_tested, irq_enable_loaded, irq_enable_done};
      ADDR_CONFIG: word = {14'd0, shadow_modulation, 2'd0, shadow_last_pass, 1'b0, shadow_last_carrier};
      ADDR_PARAMS: word = PARAMS_WORD;
      ADDR_MBIST_CTRL: word[1] = test_force;
      ADDR_MBIST_FORCE: word[17:0] = {test_force_macro, test_force_bit, test_force_address};
      ADDR_MBIST_STATUS: begin
        if (test_answer_pending) begin
          word[0] = 1'b1;
        end else begin
          word = {6'd0, test_fail_map_seen, 12'd0, test_refused_seen, test_done_seen && test_fail_map_seen == '0, test_done_seen, test_busy_seen};
        end
      end
      ADDR_MBIST_FAIL: word = {test_fail_valid, 13'd0, test_fail_macro, test_fail_bit, test_fail_address};
      ADDR_MBIST_EXPECTED: word = expected_word;
      ADDR_MBIST_READ: word = test_fail_read;
      default: word = 32'd0;
    endcase
    for (int tap = 0; tap < TAPS; tap++) begin
      if (address == coef_address(tap)) begin
        word[15:0] = coef_shadow[tap];
      end
    end
    return word;
  endfunction

  // Synchronize core reset
  gibli_sync u_core_reset_sync (
    .clk (axi_clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // Trail the core reset by two cycles. These flops have no reset so that
  // a register reset cannot cut the hold-off short.
  always_ff @(posedge axi_clk) begin
    core_reset_trail <= {core_reset_trail[0], core_reset_seen};
  end

  assign write_hold = core_reset_seen || core_reset_trail != 2'b00;

  // Capture core status
  always_ff @(posedge axi_clk) begin
    busy_seen <= core_busy;
    loading_seen <= core_loading;
    symbols_seen <= core_symbols;
    applied_from_seen <= core_applied_from;
    take_seen <= core_take_toggle;
    generation_seen <= core_generation;
  end

  // Take each load start once. The core flips its toggle as it copies the
  // applied set and clears it late in its own reset, so the change that the
  // clearing makes arrives while writes are held off and is dropped.
  always_ff @(posedge axi_clk) begin
    take_copy <= take_seen;
  end

  assign take_event = take_seen != take_copy && !write_hold && !reset;

  // Capture self-test status
  always_ff @(posedge axi_clk) begin
    test_busy_seen <= test_busy;
    test_done_seen <= test_done;
    test_refused_seen <= test_refused;
    test_fail_map_seen <= test_fail_map;
  end

  // Report BUSY alone until the core's answer to a START can be seen
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      test_start_last <= 1'b0;
    end else begin
      test_start_last <= test_start;
    end
  end

  assign test_answer_pending = test_start || test_start_last;

  // Take the end of a test as the done toggle is taken
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      tested_delay <= {3{test_end_toggle}};
      tested_copy <= test_end_toggle;
    end else begin
      tested_delay <= {tested_delay[1:0], test_end_toggle};
      tested_copy <= tested_delay[2];
    end
  end

  assign tested_event = tested_delay[2] != tested_copy && !core_reset_trail[1] && !reset;

  // Trail LOADING by one cycle. This flop has no reset, so that a load that
  // ends just after a register reset still sets LOADED.
  always_ff @(posedge axi_clk) begin
    loading_last <= loading_seen;
  end

  assign load_event = loading_last && !loading_seen;

  // Delay the done toggle three flops and hold events off with the core
  // reset flag four flops late. A symbol that ends at the edge where the core
  // reset takes effect is then still counted, and the toggle that the core
  // clears eight cycles into its reset arrives only while events are held off.
  // A register reset loads the delay and copy with the toggle, so a symbol
  // that ends before the edge at which the reset ends sets no DONE after it.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      done_delay <= {3{core_done_toggle}};
      done_copy <= core_done_toggle;
    end else begin
      done_delay <= {done_delay[1:0], core_done_toggle};
      done_copy <= done_delay[2];
    end
  end

  assign done_event = done_delay[2] != done_copy && !core_reset_trail[1] && !reset;

  // Write handshake
  assign write_take = s_axi_awvalid && s_axi_wvalid && !write_response_pending && !write_hold && !reset;
  assign s_axi_awready = write_take;
  assign s_axi_wready = write_take;

  // Merge strobed bytes into the addressed register
  always_comb begin
    write_merged = register_word(s_axi_awaddr);
    for (int lane = 0; lane < 4; lane++) begin
      if (s_axi_wstrb[lane]) begin
        write_merged[8*lane +: 8] = s_axi_wdata[8*lane +: 8];
      end
    end
  end

  // CTRL
  assign apply = write_take && s_axi_awaddr == ADDR_CTRL && write_merged[1];

  always_ff @(posedge axi_clk) begin
    if (reset || core_reset_seen) begin
      enable <= 1'b0;
    end else if (write_take && s_axi_awaddr == ADDR_CTRL) begin
      enable <= write_merged[0];
    end
  end

  // IRQ_STATUS, set wins over clear
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      irq_done <= 1'b0;
    end else if (done_event) begin
      irq_done <= 1'b1;
    end else if (write_take && s_axi_awaddr == ADDR_IRQ_STATUS && s_axi_wstrb[0] && s_axi_wdata[0]) begin
      irq_done <= 1'b0;
    end
  end

  // IRQ_STATUS.LOADED, set wins over clear
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      irq_loaded <= 1'b0;
    end else if (load_event) begin
      irq_loaded <= 1'b1;
    end else if (write_take && s_axi_awaddr == ADDR_IRQ_STATUS && s_axi_wstrb[0] && s_axi_wdata[1]) begin
      irq_loaded <= 1'b0;
    end
  end

  // IRQ_STATUS.TESTED, set wins over clear
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      irq_tested <= 1'b0;
    end else if (tested_event) begin
      irq_tested <= 1'b1;
    end else if (write_take && s_axi_awaddr == ADDR_IRQ_STATUS && s_axi_wstrb[0] && s_axi_wdata[2]) begin
      irq_tested <= 1'b0;
    end
  end

  // IRQ_ENABLE
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      irq_enable_done <= 1'b0;
      irq_enable_loaded <= 1'b0;
      irq_enable_tested <= 1'b0;
    end else if (write_take && s_axi_awaddr == ADDR_IRQ_ENABLE) begin
      irq_enable_done <= write_merged[0];
      irq_enable_loaded <= write_merged[1];
      irq_enable_tested <= write_merged[2];
    end
  end

  assign irq = (irq_done && irq_enable_done || irq_loaded && irq_enable_loaded || irq_tested && irq_enable_tested) && !reset;

  // MBIST_CTRL.START, one cycle
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      test_start <= 1'b0;
    end else begin
      test_start <= write_take && s_axi_awaddr == ADDR_MBIST_CTRL && write_merged[0];
    end
  end

  // MBIST_CTRL.FORCE and MBIST_FORCE
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      test_force <= 1'b0;
    end else if (write_take && s_axi_awaddr == ADDR_MBIST_CTRL) begin
      test_force <= write_merged[1];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      test_force_address <= '0;
      test_force_bit <= '0;
      test_force_macro <= '0;
    end else if (write_take && s_axi_awaddr == ADDR_MBIST_FORCE) begin
      test_force_address <= write_merged[8:0];
      test_force_bit <= write_merged[13:9];
      test_force_macro <= write_merged[17:14];
    end
  end

  // CONFIG shadow
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      shadow_last_carrier <= CONFIG_RESET[10:0];
      shadow_last_pass <= CONFIG_RESET[13:12];
      shadow_modulation <= CONFIG_RESET[17:16];
    end else if (write_take && s_axi_awaddr == ADDR_CONFIG) begin
      shadow_last_carrier <= write_merged[10:0];
      shadow_last_pass <= write_merged[13:12];
      shadow_modulation <= write_merged[17:16];
    end
  end

  // COEF shadows
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      coef_shadow <= '0;
    end else if (write_take) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (s_axi_awaddr == coef_address(tap)) begin
          coef_shadow[tap] <= write_merged[15:0];
        end
      end
    end
  end

  // Copy the shadows into the applied set
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      generation <= 4'd0;
      last_carrier <= CONFIG_RESET[10:0];
      last_pass <= CONFIG_RESET[13:12];
      modulation <= CONFIG_RESET[17:16];
      coef <= '0;
    end else if (apply) begin
      generation <= generation + 4'd1;
      last_carrier <= shadow_last_carrier;
      last_pass <= shadow_last_pass;
      modulation <= shadow_modulation;
      coef <= coef_shadow;
    end
  end

  // Track the set until a load start takes it
  // The generation tells a load start that took the set from before an APPLY
  // in flight, which leaves the newer set pending. The set after a register
  // reset is new to the core as well.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      apply_pending <= 1'b0;
      set_fresh <= 1'b1;
    end else if (apply) begin
      apply_pending <= 1'b1;
      set_fresh <= 1'b1;
    end else if (take_event && generation_seen == generation) begin
      apply_pending <= 1'b0;
      set_fresh <= 1'b0;
    end
  end

  // Write response
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_response_pending <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_take) begin
      write_response_pending <= 1'b1;
      s_axi_bresp <= is_register(s_axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      write_response_pending <= 1'b0;
    end
  end

  assign s_axi_bvalid = write_response_pending && !reset;

  // Read handshake
  assign read_take = s_axi_arvalid && !read_response_pending && !reset;
  assign s_axi_arready = read_take;

  // Read response
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      read_response_pending <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_take) begin
      read_response_pending <= 1'b1;
      s_axi_rdata <= register_word(s_axi_araddr);
      s_axi_rresp <= is_register(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      read_response_pending <= 1'b0;
    end
  end

  assign s_axi_rvalid = read_response_pending && !reset;

endmodule
