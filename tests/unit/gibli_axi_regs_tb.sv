// Register slave bench

`timescale 1ns / 1ps

module gibli_axi_regs_tb;

  import gibli_pkg::*;

  localparam realtime CLK_HALF = 6.667ns;

  // register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] CONFIG = 8'h10;
  localparam logic [7:0] COEF_M1 = 8'h20;
  localparam logic [7:0] COEF_P1 = 8'h24;
  localparam logic [7:0] COEF_M2 = 8'h28;
  localparam logic [7:0] COEF_P2 = 8'h2C;
  localparam logic [7:0] COEF_M3 = 8'h30;
  localparam logic [7:0] COEF_P3 = 8'h34;
  localparam logic [7:0] PARAMS = 8'h3C;
  localparam logic [7:0] MBIST_CTRL = 8'h40;
  localparam logic [7:0] MBIST_FORCE = 8'h44;
  localparam logic [7:0] MBIST_STATUS = 8'h48;
  localparam logic [7:0] MBIST_FAIL = 8'h4C;
  localparam logic [7:0] MBIST_EXPECTED = 8'h50;
  localparam logic [7:0] MBIST_READ = 8'h54;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_36A8;
  localparam logic [31:0] CONFIG_MASK = 32'h0003_37FF;
  localparam logic [31:0] MBIST_FORCE_MASK = 32'h0003_FFFF;
  localparam logic [7:0] REVISION = 8'd3;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, REVISION, 8'd32, 6'd0, 2'(Q)};

  logic                    clk = 1'b0;
  logic                    axi_clk = 1'b0;
  logic                    axi_rst_n = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    axi_reset;
  logic                    core_reset;
  logic [1:0]              core_reset_late = '0;
  logic                    flag_late = 1'b0;
  logic                    core_reset_flag;

  logic [7:0]              s_axi_awaddr = '0;
  logic                    s_axi_awvalid = 1'b0;
  logic                    s_axi_awready;
  logic [31:0]             s_axi_wdata = '0;
  logic [3:0]              s_axi_wstrb = '0;
  logic                    s_axi_wvalid = 1'b0;
  logic                    s_axi_wready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready = 1'b0;
  logic [7:0]              s_axi_araddr = '0;
  logic                    s_axi_arvalid = 1'b0;
  logic                    s_axi_arready;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready = 1'b0;
  logic                    irq;

  // core stand-in
  logic                    done_request = 1'b0;
  logic                    load_request = 1'b0;
  logic                    core_done_toggle;
  logic [7:0]              core_reset_age;
  logic                    core_take_toggle;
  logic [3:0]              core_generation;
  logic                    core_busy = 1'b0;
  logic                    core_loading = 1'b0;
  logic [7:0]              core_symbols = '0;
  logic [7:0]              core_applied_from = '0;

  logic                    enable;
  logic [3:0]              generation;
  logic                    set_fresh;
  logic [CARRIER_BITS-1:0] last_carrier;
  logic [1:0]              last_pass;
  logic [1:0]              modulation;
  logic [TAPS-1:0][15:0]   coef;

  // self-test stand-in
  logic                    test_busy = 1'b0;
  logic                    test_done = 1'b0;
  logic                    test_end_request = 1'b0;
  logic                    test_end_toggle;
  logic                    test_refused = 1'b0;
  logic [MACROS-1:0]       test_fail_map = '0;
  logic                    test_fail_valid = 1'b0;
  logic [3:0]              test_fail_macro = '0;
  logic [8:0]              test_fail_address = '0;
  logic [4:0]              test_fail_bit = '0;
  logic [3:0]              test_fail_code = '0;
  logic                    test_fail_flip = 1'b0;
  logic [4:0]              test_fail_flip_bit = '0;
  logic [31:0]             test_fail_read = '0;
  logic                    test_start;
  logic                    test_force;
  logic [8:0]              test_force_address;
  logic [4:0]              test_force_bit;
  logic [3:0]              test_force_macro;
  int                      start_pulses = 0;
  int                      start_cycle = -1;
  int                      start_write_cycle = -1;
  int                      answer_mode = 0;
  logic [1:0]              start_seen = '0;
  realtime                 reset_on_time = 0;
  realtime                 reset_off_time = 0;

  int                      passed = 0;
  int                      failed = 0;
  int                      axi_cycle = 0;
  int                      done_events = 0;
  int                      take_events = 0;
  int                      monitor_errors = 0;
  int                      last_reset_cycle = 0;
  logic [4:0]              core_reset_pipe = '0;
  logic                    expected_hold;

  // Clocks with coinciding rising edges
  initial begin
    #(CLK_HALF);
    forever begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    #(CLK_HALF);
    forever begin
      axi_clk = 1'b1;
      #(2 * CLK_HALF);
      axi_clk = 1'b0;
      #(2 * CLK_HALF);
    end
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  gibli_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (1'b0),
    .reset     (axi_reset)
  );

  gibli_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .reset     (core_reset)
  );

  // Pass the reset flag on directly, or two clk cycles late, the most
  // that three delay flops in the receiver can cover
  always_ff @(posedge clk) begin
    core_reset_late <= {core_reset_late[0], core_reset};
  end

  assign core_reset_flag = flag_late ? core_reset_late[1] : core_reset;

  // Age the core reset as the sequencer does
  always_ff @(posedge clk) begin
    core_reset_age <= core_reset ? {core_reset_age[6:0], 1'b1} : 8'd0;
  end

  // Toggle on done and on load start, and clear both toggles late in a core
  // reset. A load start takes the generation of the applied set.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      if (&core_reset_age) begin
        core_done_toggle <= 1'b0;
        core_take_toggle <= 1'b0;
      end
      core_generation <= 4'd0;
    end else begin
      if (done_request) begin
        core_done_toggle <= !core_done_toggle;
      end
      if (load_request) begin
        core_take_toggle <= !core_take_toggle;
        core_generation <= generation;
      end
    end
  end

  // Number the load starts and keep APPLIED_FROM as the sequencer does, from
  // the fresh flag that each load start sees
  int                      core_loads = 0;
  int                      fresh_from = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      core_loads <= 0;
      fresh_from <= 0;
    end else if (load_request) begin
      core_loads <= core_loads + 1;
      if (set_fresh) begin
        fresh_from <= core_loads;
      end
    end
  end

  // Toggle at the end of a test, and clear the toggle late in a core reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      if (&core_reset_age) begin
        test_end_toggle <= 1'b0;
      end
    end else if (test_end_request) begin
      test_end_toggle <= !test_end_toggle;
    end
  end

  // Answer START in the core cycle that sees its rise when asked to: 1
  // takes the test, 2 refuses it
  always @(posedge clk) begin
    start_seen <= {start_seen[0], test_start};
    if (start_seen == 2'b01 && answer_mode == 1) begin
      test_busy <= 1'b1;
      test_done <= 1'b0;
      test_refused <= 1'b0;
      test_fail_map <= '0;
      test_fail_valid <= 1'b0;
      test_fail_macro <= '0;
      test_fail_address <= '0;
      test_fail_bit <= '0;
      test_fail_code <= '0;
      test_fail_flip <= 1'b0;
      test_fail_flip_bit <= '0;
      test_fail_read <= '0;
    end else if (start_seen == 2'b01 && answer_mode == 2) begin
      test_refused <= 1'b1;
    end
  end

  gibli_axi_regs dut (
    .axi_clk            (axi_clk),
    .reset              (axi_reset),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .core_reset         (core_reset_flag),
    .core_done_toggle   (core_done_toggle),
    .core_busy          (core_busy),
    .core_loading       (core_loading),
    .core_symbols       (core_symbols),
    .core_applied_from  (core_applied_from),
    .core_take_toggle   (core_take_toggle),
    .core_generation    (core_generation),
    .test_busy          (test_busy),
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
    .enable             (enable),
    .generation         (generation),
    .set_fresh          (set_fresh),
    .last_carrier       (last_carrier),
    .last_pass          (last_pass),
    .modulation         (modulation),
    .coef               (coef),
    .test_start         (test_start),
    .test_force         (test_force),
    .test_force_address (test_force_address),
    .test_force_bit     (test_force_bit),
    .test_force_macro   (test_force_macro)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL axi cycle %0d: %s", axi_cycle, what);
    end
  endtask

  task automatic monitor_fail(input string what);
    monitor_errors++;
    if (monitor_errors <= 10) begin
      $display("FAIL axi cycle %0d: monitor: %s", axi_cycle, what);
    end
  endtask

  // Model the synchronized core reset and the write hold-off
  always @(posedge axi_clk) begin
    core_reset_pipe <= {core_reset_pipe[3:0], core_reset_flag};
  end

  assign expected_hold = core_reset_pipe[1] || core_reset_pipe[2] || core_reset_pipe[3];

  // Note when the register reset takes effect and when it ends
  always @(posedge axi_reset) begin
    reset_on_time = $realtime;
  end

  always @(negedge axi_reset) begin
    reset_off_time = $realtime;
  end

  // Check the handshakes and the applied set at every edge
  logic                  last_bvalid = 1'b0;
  logic                  last_bready = 1'b0;
  logic [1:0]            last_bresp = '0;
  logic                  last_rvalid = 1'b0;
  logic                  last_rready = 1'b0;
  logic [33:0]           last_rbeat = '0;
  logic                  last_reset = 1'b1;
  logic [3:0]            last_generation = '0;
  logic [CARRIER_BITS+3:0] last_config = '0;
  logic [TAPS-1:0][15:0] last_coef = '0;
  logic                  last_start = 1'b0;

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    if (axi_reset) begin
      last_reset_cycle <= axi_cycle;
    end
    if (dut.done_event) begin
      done_events++;
    end
    if (dut.take_event) begin
      take_events++;
    end
    if (!axi_reset && dut.apply_pending && !set_fresh) begin
      monitor_fail("APPLY_PENDING without the fresh flag");
    end

    if (axi_reset && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq)) begin
      monitor_fail("an output is high during reset");
    end
    if (s_axi_awready != s_axi_wready) begin
      monitor_fail("awready and wready differ");
    end
    if (s_axi_awready != (s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !expected_hold && !axi_reset)) begin
      monitor_fail($sformatf("awready %0d, expected %0d (hold %0d)", s_axi_awready,
                             s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !expected_hold && !axi_reset, expected_hold));
    end
    if (s_axi_arready != (s_axi_arvalid && !s_axi_rvalid && !axi_reset)) begin
      monitor_fail("arready wrong");
    end
    if (!axi_reset && !last_reset && last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
      monitor_fail("write response not held");
    end
    if (!axi_reset && !last_reset && last_rvalid && !last_rready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != last_rbeat)) begin
      monitor_fail("read response not held");
    end
    if (core_reset_pipe[1] != dut.core_reset_seen) begin
      monitor_fail("core reset flag is not two flops behind");
    end
    if (!last_reset && generation == last_generation
        && ({last_carrier, last_pass, modulation} != last_config || coef != last_coef)) begin
      monitor_fail("applied set changed without an apply");
    end
    if (!last_reset && generation != last_generation && generation != last_generation + 4'd1) begin
      monitor_fail("generation skipped");
    end

    // Count START pulses and time them from the write that asked for them
    if (s_axi_awready && s_axi_awaddr == MBIST_CTRL) begin
      start_write_cycle <= axi_cycle;
    end
    if (test_start && !last_start) begin
      start_pulses++;
      start_cycle <= axi_cycle;
    end
    if (test_start && last_start) begin
      monitor_fail("START pulse longer than one axi_clk cycle");
    end

    last_bvalid <= s_axi_bvalid;
    last_bready <= s_axi_bready;
    last_bresp <= s_axi_bresp;
    last_rvalid <= s_axi_rvalid;
    last_rready <= s_axi_rready;
    last_rbeat <= {s_axi_rresp, s_axi_rdata};
    last_reset <= axi_reset;
    last_generation <= generation;
    last_config <= {last_carrier, last_pass, modulation};
    last_coef <= coef;
    last_start <= test_start;
  end

  // AXI write, with the response checked one cycle after the handshake
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int bready_delay = 0);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = bready_delay == 0;
    @(posedge axi_clk);
    check(s_axi_bvalid, "write response not one cycle after the handshake");
    repeat (bready_delay) @(posedge axi_clk);
    if (bready_delay > 0) begin
      @(negedge axi_clk);
      s_axi_bready = 1'b1;
      @(posedge axi_clk);
    end
    response = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  // AXI read, with the data checked one cycle after the handshake
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int rready_delay = 0);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = rready_delay == 0;
    @(posedge axi_clk);
    check(s_axi_rvalid, "read data not one cycle after the handshake");
    repeat (rready_delay) @(posedge axi_clk);
    if (rready_delay > 0) begin
      @(negedge axi_clk);
      s_axi_rready = 1'b1;
      @(posedge axi_clk);
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(response == expected_response, $sformatf("write %h: response %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(data == expected && response == expected_response,
          $sformatf("read %h: %h/%0d, expected %h/%0d", address, data, response, expected, expected_response));
  endtask

  // Wait for a clk falling edge before a chosen rising edge: phase 0 is
  // the edge shared with axi_clk, phase 1 the one between
  task automatic wait_clk_phase(input int phase);
    do @(negedge clk); while ((axi_clk == 1'b0) != (phase == 0));
  endtask

  task automatic done_pulse(input int phase);
    wait_clk_phase(phase);
    done_request = 1'b1;
    @(negedge clk);
    done_request = 1'b0;
  endtask

  task automatic load_start(input int phase);
    wait_clk_phase(phase);
    load_request = 1'b1;
    @(negedge clk);
    load_request = 1'b0;
  endtask

  // Drop core rst_n some ns after an axi_clk edge, release after a number of clk cycles
  task automatic core_reset_pulse(input int offset, input int length);
    @(posedge axi_clk);
    repeat (offset) #1ns;
    core_rst_n = 1'b0;
    repeat (length) @(posedge clk);
    repeat (offset) #1ns;
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int length);
    @(negedge axi_clk);
    #3ns;
    axi_rst_n = 1'b0;
    repeat (length) @(posedge axi_clk);
    #3ns;
    axi_rst_n = 1'b1;
    repeat (3) @(posedge axi_clk);
  endtask

  task automatic settle();
    repeat (8) @(posedge axi_clk);
  endtask

  task automatic clear_done();
    write_expect(IRQ_STATUS, 32'h1, 4'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Check every register against its reset value
  task automatic check_reset_values();
    read_expect(CTRL, 32'h0, OKAY);
    read_expect(STATUS, 32'h0, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    read_expect(IRQ_ENABLE, 32'h0, OKAY);
    read_expect(CONFIG, CONFIG_RESET, OKAY);
    read_expect(COEF_M1, 32'h0, OKAY);
    read_expect(COEF_P1, 32'h0, OKAY);
    read_expect(COEF_M2, 32'h0, OKAY);
    read_expect(COEF_P2, 32'h0, OKAY);
    read_expect(COEF_M3, 32'h0, OKAY);
    read_expect(COEF_P3, 32'h0, OKAY);
    read_expect(PARAMS, PARAMS_VALUE, OKAY);
    read_expect(MBIST_CTRL, 32'h0, OKAY);
    read_expect(MBIST_FORCE, 32'h0, OKAY);
    read_expect(MBIST_STATUS, 32'h0, OKAY);
    read_expect(MBIST_FAIL, 32'h0, OKAY);
    read_expect(MBIST_EXPECTED, 32'h0, OKAY);
    read_expect(MBIST_READ, 32'h0, OKAY);
    check(!enable && generation == 4'd0 && coef == '0, "applied set not at reset");
    check(!test_force && {test_force_macro, test_force_bit, test_force_address} == '0, "self-test setting not at reset");
    check({last_carrier, last_pass, modulation} == {CONFIG_RESET[10:0], CONFIG_RESET[13:12], CONFIG_RESET[17:16]},
          "applied configuration not at reset");
    check(!irq, "irq high after reset");
  endtask

  task automatic test_registers();
    logic [7:0] unmapped [9] = '{8'h14, 8'h18, 8'h1C, 8'h38, 8'h58, 8'h80, 8'hFC, 8'h01, 8'h22};

    $display("regs bench: reset values");
    check_reset_values();

    $display("regs bench: read and write every register");
    write_expect(CONFIG, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(CONFIG, CONFIG_MASK, OKAY);
    write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(IRQ_ENABLE, 32'h7, OKAY);
    write_expect(IRQ_ENABLE, 32'h0, 4'hF, OKAY);
    read_expect(IRQ_ENABLE, 32'h0, OKAY);
    write_expect(CTRL, 32'hFFFF_FFFD, 4'hF, OKAY);
    read_expect(CTRL, 32'h1, OKAY);
    write_expect(CTRL, 32'h0, 4'hF, OKAY);
    read_expect(CTRL, 32'h0, OKAY);
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], 32'h0, SLVERR);
    end
    for (int tap = 1; tap <= 3; tap++) begin
      logic [7:0] minus;
      logic [7:0] plus;
      minus = 8'(COEF_M1 + 8 * (tap - 1));
      plus = 8'(COEF_P1 + 8 * (tap - 1));
      write_expect(minus, 32'hFFFF_0000 | 32'(16'h1111 * tap), 4'hF, OKAY);
      write_expect(plus, 32'hFFFF_0000 | 32'(16'h2222 * tap), 4'hF, OKAY);
      read_expect(minus, tap <= Q ? 32'(16'h1111 * tap) : 32'h0, OKAY);
      read_expect(plus, tap <= Q ? 32'(16'h2222 * tap) : 32'h0, OKAY);
    end

    $display("regs bench: byte strobes");
    write_expect(CONFIG, 32'h0, 4'hF, OKAY);
    write_expect(CONFIG, 32'hFFFF_FFFF, 4'h1, OKAY);
    read_expect(CONFIG, 32'h0000_00FF, OKAY);
    write_expect(CONFIG, 32'hFFFF_FFFF, 4'h2, OKAY);
    read_expect(CONFIG, 32'h0000_37FF, OKAY);
    write_expect(CONFIG, 32'h0000_0000, 4'h1, OKAY);
    read_expect(CONFIG, 32'h0000_3700, OKAY);
    write_expect(CONFIG, 32'hFFFF_FFFF, 4'h4, OKAY);
    read_expect(CONFIG, 32'h0003_3700, OKAY);
    write_expect(CONFIG, 32'h0, 4'h8, OKAY);
    read_expect(CONFIG, 32'h0003_3700, OKAY);
    write_expect(COEF_P2, 32'h0000_ABCD, 4'h1, OKAY);
    read_expect(COEF_P2, 32'h0000_44CD, OKAY);
    write_expect(COEF_P2, 32'h0000_ABCD, 4'h2, OKAY);
    read_expect(COEF_P2, 32'h0000_ABCD, OKAY);
    write_expect(COEF_M1, 32'h0000_5678, 4'hC, OKAY);
    read_expect(COEF_M1, 32'h0000_1111, OKAY);
    write_expect(IRQ_ENABLE, 32'h1, 4'h2, OKAY);
    read_expect(IRQ_ENABLE, 32'h0, OKAY);
    write_expect(CTRL, 32'h3, 4'h2, OKAY);
    read_expect(CTRL, 32'h0, OKAY);
    check(generation == 4'd0, "APPLY taken without its byte strobe");

    $display("regs bench: SLVERR and read-only registers");
    foreach (unmapped[index]) begin
      write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    write_expect(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(PARAMS, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(STATUS, 32'h0, OKAY);
    read_expect(PARAMS, PARAMS_VALUE, OKAY);
    read_expect(CONFIG, 32'h0003_3700, OKAY);
    read_expect(CTRL, 32'h0, OKAY);
    read_expect(IRQ_ENABLE, 32'h0, OKAY);
    read_expect(COEF_M1, 32'h0000_1111, OKAY);
    read_expect(COEF_P1, 32'h0000_2222, OKAY);
    read_expect(COEF_M2, 32'h0000_2222, OKAY);
    read_expect(COEF_P2, 32'h0000_ABCD, OKAY);

    $display("regs bench: STATUS fields");
    @(negedge clk);
    core_busy = 1'b1;
    core_loading = 1'b1;
    core_symbols = 8'hA5;
    core_applied_from = 8'h3C;
    settle();
    read_expect(STATUS, 32'h003C_A505, OKAY);
    @(negedge clk);
    core_busy = 1'b0;
    core_loading = 1'b0;
    core_symbols = 8'h00;
    core_applied_from = 8'h00;
    settle();
    read_expect(STATUS, 32'h0, OKAY);

    // The fall of LOADING has set LOADED
    read_expect(IRQ_STATUS, 32'h2, OKAY);
    write_expect(IRQ_STATUS, 32'h2, 4'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  task automatic test_handshakes();
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [7:0]  targets [3] = '{CONFIG, COEF_P2, MBIST_FORCE};

    $display("regs bench: response back-pressure");
    axi_write(COEF_M2, 32'h0000_0F0F, 4'hF, response, 5);
    check(response == OKAY, "delayed write response");
    axi_read(COEF_M2, data, response, 6);
    check(data == 32'h0000_0F0F && response == OKAY, "delayed read response");

    // Offer a second write while the first response waits
    fork
      axi_write(COEF_M1, 32'h0000_1234, 4'hF, response, 6);
      begin
        repeat (3) @(posedge axi_clk);
        write_expect(COEF_P1, 32'h0000_4321, 4'hF, OKAY);
      end
    join
    read_expect(COEF_M1, 32'h0000_1234, OKAY);
    read_expect(COEF_P1, 32'h0000_4321, OKAY);

    $display("regs bench: read and write of one register in one cycle");
    foreach (targets[index]) begin
      logic [7:0] address;
      address = targets[index];
      axi_read(address, old_value, response);
      @(negedge axi_clk);
      s_axi_awaddr = address;
      s_axi_wdata = ~old_value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      @(posedge axi_clk);
      check(s_axi_awready && s_axi_arready, "write and read not taken together");
      @(negedge axi_clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      @(posedge axi_clk);
      check(s_axi_rvalid && s_axi_rdata == old_value, $sformatf("same-cycle read gave %h, expected old %h", s_axi_rdata, old_value));
      check(s_axi_bvalid && s_axi_bresp == OKAY, "same-cycle write response");
      @(negedge axi_clk);
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      case (address)
        CONFIG: data = ~old_value & CONFIG_MASK;
        MBIST_FORCE: data = ~old_value & MBIST_FORCE_MASK;
        default: data = ~old_value & 32'h0000_FFFF;
      endcase
      read_expect(address, data, OKAY);
    end
  endtask

  task automatic test_apply();
    logic [31:0] coef_values [TAPS];
    logic [3:0]  start_generation;
    int          distance;

    $display("regs bench: APPLY copies the whole set at once");
    start_generation = generation;
    write_expect(CONFIG, 32'h0002_1234, 4'hF, OKAY);
    for (int tap = 0; tap < TAPS; tap++) begin
      distance = tap < Q ? Q - tap : tap - Q + 1;
      coef_values[tap] = 32'h0000_0102 + 32'(tap) * 32'h0000_0202;
      write_expect(8'(32'h20 + 8 * (distance - 1) + (tap < Q ? 0 : 4)), coef_values[tap], 4'hF, OKAY);
    end
    check(generation == start_generation, "shadow writes moved the generation");
    write_expect(CTRL, 32'h2, 4'h1, OKAY);
    check(generation == start_generation + 4'd1, "APPLY did not advance the generation");
    check(last_carrier == 11'h234 && last_pass == 2'd1 && modulation == 2'd2, "applied configuration");
    for (int tap = 0; tap < TAPS; tap++) begin
      check(coef[tap] == coef_values[tap][15:0], $sformatf("applied tap %0d is %h", tap, coef[tap]));
    end
    read_expect(CTRL, 32'h0, OKAY);
    read_expect(STATUS, 32'h8, OKAY);

    $display("regs bench: shadow writes leave the applied set");
    write_expect(CONFIG, 32'h0001_0005, 4'hF, OKAY);
    write_expect(COEF_M1, 32'h0000_FFFF, 4'hF, OKAY);
    check(last_carrier == 11'h234 && coef[Q-1] == coef_values[Q-1][15:0], "shadow write reached the core");
    write_expect(CTRL, 32'h0, 4'hF, OKAY);
    check(generation == start_generation + 4'd1, "CTRL write without APPLY advanced the generation");

    $display("regs bench: APPLY_PENDING until a load start takes the set");
    load_start(1);
    settle();
    read_expect(STATUS, 32'h0, OKAY);
    write_expect(CTRL, 32'h3, 4'h1, OKAY);
    check(enable && last_carrier == 11'h005 && coef[Q-1] == 16'hFFFF, "second APPLY with ENABLE");
    read_expect(STATUS, 32'h8, OKAY);
    read_expect(CTRL, 32'h1, OKAY);

    // Load start in the same axi_clk cycle as an APPLY takes the old set
    @(negedge axi_clk);
    s_axi_awaddr = CTRL;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'h1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    load_request = 1'b1;
    @(negedge clk);
    load_request = 1'b0;
    check(s_axi_awready, "APPLY not taken with the load start");
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    check(core_generation == generation - 4'd1, "load start took the new set");
    settle();
    read_expect(STATUS, 32'h8, OKAY);
    load_start(0);
    settle();
    check(core_generation == generation, "next load start missed the new set");
    read_expect(STATUS, 32'h0, OKAY);

    // Two APPLY writes before a load start
    write_expect(COEF_P2, 32'h0000_1111, 4'hF, OKAY);
    write_expect(CTRL, 32'h3, 4'h1, OKAY);
    write_expect(COEF_P2, 32'h0000_2222, 4'hF, OKAY);
    write_expect(COEF_M2, 32'h0000_3333, 4'hF, OKAY);
    write_expect(CTRL, 32'h3, 4'h1, OKAY);
    check(coef[Q+1] == 16'h2222 && coef[Q-2] == 16'h3333, "later APPLY not whole");
    read_expect(STATUS, 32'h8, OKAY);
    load_start(1);
    settle();
    read_expect(STATUS, 32'h0, OKAY);
    write_expect(CTRL, 32'h0, 4'h1, OKAY);
  endtask

  // Raise LOADING as a load starts
  task automatic start_load();
    @(negedge clk);
    core_loading = 1'b1;
    settle();
  endtask

  // Let LOADING fall before a clk edge of the given phase, and take a read of
  // IRQ_STATUS, or a clear of LOADED, at the given axi_clk edge after the fall.
  // Also return the edge after the fall at which irq rose, 0 for none.
  task automatic end_load(input int phase, input int access_edge, input bit clear, output logic [31:0] data,
                          output int irq_edge);
    int edge_index;
    wait_clk_phase(phase);
    core_loading = 1'b0;
    irq_edge = 0;
    fork
      for (edge_index = 1; edge_index <= access_edge + 2; edge_index++) begin
        @(posedge axi_clk);
        #1ns;
        if (irq && irq_edge == 0) begin
          irq_edge = edge_index;
        end
      end
      begin
        if (access_edge > 1) begin
          repeat (access_edge - 1) @(posedge axi_clk);
          @(negedge axi_clk);
        end
        if (clear) begin
          s_axi_awaddr = IRQ_STATUS;
          s_axi_wdata = 32'h2;
          s_axi_wstrb = 4'h1;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = IRQ_STATUS;
          s_axi_arvalid = 1'b1;
        end
        @(posedge axi_clk);
        check(clear ? s_axi_awready : s_axi_arready, $sformatf("IRQ_STATUS access not taken at edge %0d", access_edge));
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        @(posedge axi_clk);
        data = s_axi_rdata;
        @(negedge axi_clk);
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    join
  endtask

  task automatic clear_loaded();
    write_expect(IRQ_STATUS, 32'h2, 4'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  task automatic test_loaded();
    logic [31:0] data;
    int          irq_edge;

    $display("regs bench: LOADED and irq at the second axi_clk edge after LOADING falls");
    write_expect(IRQ_ENABLE, 32'h2, 4'h2, OKAY);
    read_expect(IRQ_ENABLE, 32'h0, OKAY);
    write_expect(IRQ_ENABLE, 32'h2, 4'h1, OKAY);
    read_expect(IRQ_ENABLE, 32'h2, OKAY);
    for (int phase = 0; phase < 2; phase++) begin
      for (int access_edge = 1; access_edge <= 4; access_edge++) begin
        start_load();
        read_expect(IRQ_STATUS, 32'h0, OKAY);
        check(!irq, "irq high in a load");
        end_load(phase, access_edge, 1'b0, data, irq_edge);
        check(irq_edge == 2, $sformatf("phase %0d: irq rose at edge %0d after the fall", phase, irq_edge));
        check(data == {30'd0, access_edge > 2, 1'b0},
              $sformatf("phase %0d: IRQ_STATUS read at edge %0d after the fall gave %h", phase, access_edge, data));
        settle();
        read_expect(IRQ_STATUS, 32'h2, OKAY);
        clear_loaded();
        check(!irq, "irq high after LOADED was cleared");
        settle();
        read_expect(IRQ_STATUS, 32'h0, OKAY);
      end
    end

    $display("regs bench: LOADED clear in the cycle of the set");
    for (int phase = 0; phase < 2; phase++) begin
      for (int access_edge = 1; access_edge <= 4; access_edge++) begin
        start_load();
        end_load(phase, access_edge, 1'b1, data, irq_edge);
        settle();
        read_expect(IRQ_STATUS, {30'd0, access_edge <= 2, 1'b0}, OKAY);
        check(irq == (access_edge <= 2), $sformatf("phase %0d: irq after a clear at edge %0d", phase, access_edge));
        if (access_edge <= 2) begin
          clear_loaded();
        end
      end
    end

    $display("regs bench: writes that leave LOADED");
    write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY);
    start_load();
    end_load(0, 1, 1'b0, data, irq_edge);
    settle();
    check(!irq && irq_edge == 0, "irq with IRQ_ENABLE.LOADED at 0");
    write_expect(IRQ_STATUS, 32'h1, 4'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h2, OKAY);
    write_expect(IRQ_STATUS, 32'h2, 4'h0, OKAY);
    read_expect(IRQ_STATUS, 32'h2, OKAY);
    write_expect(IRQ_STATUS, 32'hFFFF_FFFF, 4'hE, OKAY);
    read_expect(IRQ_STATUS, 32'h2, OKAY);
    write_expect(IRQ_STATUS, 32'hFFFF_FFFD, 4'hF, OKAY);
    read_expect(IRQ_STATUS, 32'h2, OKAY);
    clear_loaded();

    $display("regs bench: irq for each pairing of DONE, LOADED and TESTED with their enables");
    for (int pending = 0; pending < 8; pending++) begin
      write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY);
      if (pending[0]) begin
        done_pulse(0);
      end
      if (pending[1]) begin
        start_load();
        end_load(1, 1, 1'b0, data, irq_edge);
      end
      if (pending[2]) begin
        end_test(pending % 2);
      end
      settle();
      read_expect(IRQ_STATUS, 32'(pending), OKAY);
      for (int enables = 0; enables < 8; enables++) begin
        write_expect(IRQ_ENABLE, 32'(enables), 4'h1, OKAY);
        check(irq == |(pending[2:0] & enables[2:0]), $sformatf("irq %0d with IRQ_STATUS %0d and IRQ_ENABLE %0d",
                                                              irq, pending, enables));
      end
      write_expect(IRQ_STATUS, 32'h7, 4'h1, OKAY);
      read_expect(IRQ_STATUS, 32'h0, OKAY);
    end
    @(negedge clk);
    test_done = 1'b0;
    write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY);
  endtask

  // Move the fall of LOADING across a register reset. LOADED must survive
  // exactly when its set edge comes after the last edge that sees the reset.
  task automatic test_loaded_reset();
    int kept = 0;
    int lost = 0;

    $display("regs bench: LOADED around a register reset");
    for (int phase = 0; phase < 2; phase++) begin
      for (int shift = 0; shift < 16; shift++) begin
        int          set_cycle;
        logic [31:0] data;
        logic [1:0]  response;
        start_load();
        fork
          axi_reset_pulse(8);
          begin
            repeat (shift) @(posedge axi_clk);
            wait_clk_phase(phase);
            set_cycle = axi_cycle + 1;
            core_loading = 1'b0;
          end
        join
        settle();
        axi_read(IRQ_STATUS, data, response);
        check(data == {30'd0, set_cycle > last_reset_cycle, 1'b0},
              $sformatf("set edge at cycle %0d, last reset edge %0d: IRQ_STATUS %h", set_cycle, last_reset_cycle, data));
        if (data[1]) begin
          kept++;
          clear_loaded();
        end else begin
          lost++;
        end
      end
    end
    $display("regs bench: %0d loads kept LOADED and %0d lost it to the register reset", kept, lost);
    check(kept > 0 && lost > 0, "register reset sweep missed an outcome");
  endtask

  task automatic test_irq();
    $display("regs bench: DONE and irq");
    done_pulse(0);
    settle();
    check(done_events == 1, "first done event not seen once");
    read_expect(IRQ_STATUS, 32'h1, OKAY);
    check(!irq, "irq high while disabled");
    write_expect(IRQ_ENABLE, 32'h1, 4'h1, OKAY);
    check(irq, "irq low while DONE and enabled");
    write_expect(IRQ_STATUS, 32'h0, 4'hF, OKAY);
    read_expect(IRQ_STATUS, 32'h1, OKAY);
    write_expect(IRQ_STATUS, 32'h1, 4'h2, OKAY);
    read_expect(IRQ_STATUS, 32'h1, OKAY);
    write_expect(IRQ_STATUS, 32'h1, 4'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    check(!irq, "irq high after clear");
    done_pulse(1);
    settle();
    check(irq, "irq low after a done at the other phase");
    clear_done();
    write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY);
  endtask

  // Issue a clear at several delays after an event; when both meet, DONE stays set
  task automatic test_set_clear_race();
    int met = 0;

    $display("regs bench: clear in the cycle of the set");
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 12; delay++) begin
        int event_cycle;
        int clear_cycle;
        logic [31:0] data;
        logic [1:0] response;
        event_cycle = -1;
        clear_cycle = -1;
        fork
          done_pulse(phase);
          begin
            wait_clk_phase(phase);
            repeat (delay) @(posedge clk);
            @(negedge axi_clk);
            s_axi_awaddr = IRQ_STATUS;
            s_axi_wdata = 32'h1;
            s_axi_wstrb = 4'h1;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            @(posedge axi_clk);
            clear_cycle = axi_cycle;
            @(negedge axi_clk);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b1;
            @(negedge axi_clk);
            s_axi_bready = 1'b0;
          end
          begin
            do @(posedge axi_clk); while (!dut.done_event);
            event_cycle = axi_cycle;
          end
        join
        settle();
        axi_read(IRQ_STATUS, data, response);
        if (clear_cycle == event_cycle) begin
          met++;
        end
        check(data[0] == (clear_cycle <= event_cycle),
              $sformatf("clear at cycle %0d, set at %0d, DONE reads %0d", clear_cycle, event_cycle, data[0]));
        if (data[0]) begin
          clear_done();
        end
      end
    end
    check(met >= 2, $sformatf("set and clear met in %0d cases", met));
  endtask

  // Core reset at every offset after odd and even event counts
  task automatic test_core_reset_sweep();
    int resets = 0;
    int toggle_high_at_reset = 0;

    $display("regs bench: core reset after odd and even event counts at every phase");
    for (int late = 0; late < 4; late++) begin
      int phase;
      flag_late = late >= 2;
      phase = late % 2;
      for (int count = 1; count <= 4; count++) begin
        for (int offset = 1; offset < 27; offset += 2) begin
          int base;
          logic start_toggle;
          logic [31:0] data;
          logic [1:0] response;

          write_expect(CTRL, 32'h1, 4'h1, OKAY);
          start_toggle = core_done_toggle;
          base = done_events;
          for (int index = 0; index < count; index++) begin
            done_pulse((phase + index) % 2);
            repeat (9) @(posedge clk);
          end
          settle();
          check(done_events - base == count, $sformatf("%0d events gave %0d", count, done_events - base));
          check(core_done_toggle == (start_toggle ^ count[0]), "toggle parity");
          toggle_high_at_reset += int'(core_done_toggle);
          resets++;
          clear_done();

          base = done_events;
          fork
            core_reset_pulse(offset, 20);
            begin
              repeat (8) @(posedge axi_clk);
              axi_read(STATUS, data, response);
              check(data[1] == 1'b1, "CORE_RESET not seen during the core reset");
              write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY);
            end
          join
          settle();
          check(done_events == base, $sformatf("false DONE after core reset, offset %0d, count %0d", offset, count));
          read_expect(IRQ_STATUS, 32'h0, OKAY);
          read_expect(CTRL, 32'h0, OKAY);
          check(!enable, "ENABLE survived the core reset");

          base = done_events;
          done_pulse(phase);
          settle();
          check(done_events - base == 1, "receiver did not realign after the core reset");
          clear_done();
        end
      end
    end
    flag_late = 1'b0;
    $display("regs bench: %0d core resets, %0d with the toggle high", resets, toggle_high_at_reset);
    check(toggle_high_at_reset > 0 && toggle_high_at_reset < resets, "toggle levels at reset not both covered");
  endtask

  // Core reset a few cycles after an event: at most one DONE, and one once the event is clear of it
  task automatic test_event_near_reset();
    $display("regs bench: event just before a core reset");
    for (int late = 0; late < 4; late++) begin
      int phase;
      flag_late = late >= 2;
      phase = late % 2;
      for (int delta = 0; delta < 12; delta++) begin
        int base;
        logic [31:0] data;
        logic [1:0] response;
        base = done_events;
        done_pulse(phase);
        repeat (delta) @(posedge clk);
        #1ns;
        core_rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #1ns;
        core_rst_n = 1'b1;
        settle();
        settle();
        check(done_events - base <= 1, $sformatf("event %0d cycles before reset set DONE %0d times", delta, done_events - base));
        if (delta >= 4) begin
          check(done_events - base == 1, $sformatf("event %0d cycles before reset was lost", delta));
        end
        axi_read(IRQ_STATUS, data, response);
        if (data[0]) begin
          clear_done();
        end
      end
    end
    flag_late = 1'b0;
  endtask

  task automatic test_axi_reset();
    logic [1:0] response;

    $display("regs bench: register reset alone");
    write_expect(IRQ_ENABLE, 32'h1, 4'h1, OKAY);
    write_expect(CONFIG, 32'h0001_0101, 4'hF, OKAY);
    write_expect(COEF_M1, 32'h0000_7777, 4'hF, OKAY);
    write_expect(CTRL, 32'h3, 4'h1, OKAY);
    if (!core_done_toggle) begin
      done_pulse(0);
    end
    settle();
    check(irq && core_done_toggle, "irq before the register reset");

    // Leave a write response waiting across the reset
    fork
      begin
        @(negedge axi_clk);
        s_axi_awaddr = COEF_P1;
        s_axi_wdata = 32'h5555;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do @(posedge axi_clk); while (!s_axi_awready);
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      axi_reset_pulse(8);
    join
    check(!s_axi_bvalid, "write response survived the register reset");
    settle();
    check(!dut.irq_done, "false DONE after the register reset");
    check_reset_values();

    // Events during and just after a register reset
    for (int phase = 0; phase < 2; phase++) begin
      int base;
      base = done_events;
      fork
        axi_reset_pulse(8);
        begin
          repeat (4) @(posedge axi_clk);
          done_pulse(phase);
        end
      join
      settle();
      check(done_events == base, "event inside a register reset reported");
      read_expect(IRQ_STATUS, 32'h0, OKAY);
      base = done_events;
      done_pulse(phase);
      settle();
      check(done_events - base == 1, "event after a register reset not seen once");
      clear_done();
    end
    axi_write(CTRL, 32'h0, 4'h1, response);
  endtask

  task automatic test_write_hold();
    logic [1:0] response;

    $display("regs bench: ENABLE and APPLY wait while the core is in reset");
    fork
      core_reset_pulse(5, 24);
      begin
        repeat (6) @(posedge axi_clk);
        axi_write(CTRL, 32'h3, 4'h1, response);
      end
    join
    check(response == OKAY && enable, "held write lost");
    read_expect(STATUS, 32'h8, OKAY);
    load_start(0);
    settle();
    read_expect(STATUS, 32'h0, OKAY);
    write_expect(CTRL, 32'h0, 4'h1, OKAY);
  endtask

  // Sixteen APPLY writes between two load starts bring the 4-bit generation
  // back to the one that the core took last. Each must leave the set pending
  // and fresh, and the next load start must take it.
  task automatic test_apply_wrap();
    logic [31:0] status;
    logic [1:0]  response;
    int          takes;

    $display("regs bench: sixteen APPLY writes between load starts");
    write_expect(CTRL, 32'h2, 4'h1, OKAY);
    load_start(0);
    settle();
    read_expect(STATUS, 32'h0, OKAY);
    check(!set_fresh && fresh_from == core_loads - 1, "load start did not take the applied set");

    for (int count = 1; count <= 16; count++) begin
      write_expect(CONFIG, 32'h0001_1000 | 32'(count), 4'hF, OKAY);
      write_expect(CTRL, 32'h2, 4'h1, OKAY);
      settle();
      axi_read(STATUS, status, response);
      check(status == 32'h8 && set_fresh,
            $sformatf("STATUS %h and fresh flag %0d after APPLY %0d of 16", status, set_fresh, count));
    end
    check(generation == core_generation, "sixteen APPLY writes did not come back to the core's generation");

    takes = take_events;
    load_start(1);
    settle();
    check(take_events - takes == 1, $sformatf("one load start gave %0d take events", take_events - takes));
    read_expect(STATUS, 32'h0, OKAY);
    check(!set_fresh && fresh_from == core_loads - 1,
          $sformatf("load start %0d after sixteen APPLY writes left APPLIED_FROM at %0d", core_loads - 1, fresh_from));
    check(last_carrier == 11'h010 && last_pass == 2'd1 && modulation == 2'd1, "sixteenth set not applied");
  endtask

  // A register reset starts the generation again from 0 while the core keeps
  // the one that it took last, so one of the next sixteen APPLY writes meets
  // it. Every one must stay pending until a load start takes it.
  task automatic test_apply_after_reset();
    logic [31:0] status;
    logic [1:0]  response;
    int          takes;

    $display("regs bench: APPLY writes after a register reset");
    for (int sets = 1; sets <= 3; sets++) begin
      axi_reset_pulse(8);
      for (int count = 0; count < sets; count++) begin
        write_expect(CTRL, 32'h2, 4'h1, OKAY);
      end
      load_start(sets % 2);
      settle();
      read_expect(STATUS, 32'h0, OKAY);
      check(core_generation == 4'(sets), $sformatf("core took generation %0d, expected %0d", core_generation, sets));

      takes = take_events;
      axi_reset_pulse(8);
      settle();
      read_expect(STATUS, 32'h0, OKAY);
      check(set_fresh && generation == 4'd0, "register reset left the reset set stale");
      for (int count = 1; count <= 16; count++) begin
        write_expect(CTRL, 32'h2, 4'h1, OKAY);
        repeat (6) @(posedge axi_clk);
        axi_read(STATUS, status, response);
        check(status == 32'h8 && set_fresh,
              $sformatf("STATUS %h and fresh flag %0d after APPLY %0d of a register reset, with the core at generation %0d",
                        status, set_fresh, count, core_generation));
      end
      check(take_events == takes, "take event with no load start");
      load_start(0);
      settle();
      read_expect(STATUS, 32'h0, OKAY);
      check(!set_fresh && fresh_from == core_loads - 1,
            $sformatf("load start %0d after a register reset left APPLIED_FROM at %0d", core_loads - 1, fresh_from));
    end

    // load start of the reset set, with no APPLY
    axi_reset_pulse(8);
    settle();
    check(set_fresh, "fresh flag low after a register reset");
    load_start(1);
    settle();
    check(!set_fresh && fresh_from == core_loads - 1, "load start of the reset set did not move APPLIED_FROM");
    read_expect(STATUS, 32'h0, OKAY);

    // load start inside a register reset, whose toggle change the copy follows
    takes = take_events;
    fork
      axi_reset_pulse(8);
      begin
        repeat (4) @(posedge axi_clk);
        load_start(0);
      end
    join
    settle();
    check(take_events == takes, "load start inside a register reset gave a take event");
    check(set_fresh, "load start inside a register reset cleared the fresh flag");
    load_start(1);
    settle();
    check(take_events - takes == 1 && !set_fresh, "load start after a register reset not taken once");
    read_expect(STATUS, 32'h0, OKAY);
  endtask

  // The core clears its take toggle late in its reset, while writes are held
  // off, so the clearing takes no set and an APPLY before the reset stays
  // pending with the toggle high or low
  task automatic test_take_core_reset();
    int takes;
    int toggle_high = 0;
    int resets = 0;

    $display("regs bench: take toggle across core resets");
    for (int late = 0; late < 2; late++) begin
      flag_late = late == 1;
      for (int loads = 1; loads <= 2; loads++) begin
        for (int offset = 1; offset < 27; offset += 8) begin
          write_expect(CTRL, 32'h2, 4'h1, OKAY);
          for (int index = 0; index < loads; index++) begin
            load_start(index % 2);
          end
          settle();
          read_expect(STATUS, 32'h0, OKAY);
          write_expect(CTRL, 32'h2, 4'h1, OKAY);
          toggle_high += int'(core_take_toggle);
          resets++;
          takes = take_events;
          core_reset_pulse(offset, 20);
          settle();
          settle();
          check(take_events == takes, $sformatf("core reset at offset %0d gave %0d take events", offset, take_events - takes));
          read_expect(STATUS, 32'h8, OKAY);
          check(set_fresh && !core_take_toggle, "fresh flag or take toggle wrong after a core reset");
          load_start(offset % 2);
          settle();
          check(take_events - takes == 1 && !set_fresh && fresh_from == 0, "first load start after a core reset not taken once as a fresh set");
          read_expect(STATUS, 32'h0, OKAY);
        end
      end
    end
    flag_late = 1'b0;
    check(toggle_high > 0 && toggle_high < resets, "take toggle levels at reset not both covered");
  endtask

  // Start and end a test as the core does
  task automatic begin_test();
    @(negedge clk);
    test_busy = 1'b1;
    test_done = 1'b0;
    test_refused = 1'b0;
    test_fail_map = '0;
  endtask

  task automatic end_test(input int phase);
    wait_clk_phase(phase);
    test_end_request = 1'b1;
    test_busy = 1'b0;
    test_done = 1'b1;
    @(negedge clk);
    test_end_request = 1'b0;
  endtask

  task automatic clear_tested();
    write_expect(IRQ_STATUS, 32'h4, 4'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Drive the stand-in's self-test result
  task automatic drive_test_status(input logic busy, input logic done, input logic refused, input logic [MACROS-1:0] map);
    test_busy = busy;
    test_done = done;
    test_refused = refused;
    test_fail_map = map;
  endtask

  task automatic drive_test_failure(input logic valid, input logic [3:0] macro, input logic [8:0] address,
                                    input logic [4:0] bit_index, input logic [31:0] expected, input logic [31:0] read_word);
    test_fail_valid = valid;
    test_fail_macro = macro;
    test_fail_address = address;
    test_fail_bit = bit_index;
    encode_expected(expected);
    test_fail_read = read_word;
  endtask

  // The core reports the expected word as a background code and at most one
  // forced bit, so find the code and the bit that give this word
  task automatic encode_expected(input logic [31:0] expected);
    for (int code = 0; code < 16; code++) begin
      logic [31:0] difference;
      difference = expected ^ mbist_pattern(4'(code));
      if (difference == '0 || $onehot(difference)) begin
        test_fail_code = 4'(code);
        test_fail_flip = difference != '0;
        test_fail_flip_bit = '0;
        for (int j = 0; j < 32; j++) begin
          if (difference[j]) begin
            test_fail_flip_bit = 5'(j);
          end
        end
        return;
      end
    end
    $error("regs bench: expected word %h is no background with one forced bit", expected);
  endtask

  function automatic logic [31:0] mbist_status_word(input logic busy, input logic done, input logic refused,
                                                    input logic [MACROS-1:0] map);
    logic [31:0] word;
    word = 32'd0;
    word[0] = busy;
    word[1] = done;
    word[2] = done && map == '0;
    word[3] = refused;
    word[16 +: MACROS] = map;
    return word;
  endfunction

  function automatic logic [31:0] mbist_fail_word(input logic valid, input logic [3:0] macro, input logic [8:0] address,
                                                  input logic [4:0] bit_index);
    return {valid, 13'd0, macro, bit_index, address};
  endfunction

  // Write MBIST_CTRL and count the START pulses that follow
  task automatic start_write(input logic [31:0] data, input logic [3:0] strobe, input int pulses);
    int base;
    base = start_pulses;
    write_expect(MBIST_CTRL, data, strobe, OKAY);
    repeat (3) @(posedge axi_clk);
    check(start_pulses - base == pulses, $sformatf("MBIST_CTRL write %h under strobe %h gave %0d START pulses, expected %0d",
                                                   data, strobe, start_pulses - base, pulses));
    if (pulses > 0) begin
      check(start_cycle - start_write_cycle inside {[1:2]},
            $sformatf("START pulse %0d axi_clk cycles after its write", start_cycle - start_write_cycle));
    end
  endtask

  task automatic test_mbist_control();
    logic [31:0] force_value;

    $display("regs bench: MBIST_FORCE and its byte strobes");
    write_expect(MBIST_FORCE, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(MBIST_FORCE, MBIST_FORCE_MASK, OKAY);
    check(test_force_address == 9'h1FF && test_force_bit == 5'h1F && test_force_macro == 4'hF,
          "MBIST_FORCE outputs after writing ones");
    write_expect(MBIST_FORCE, 32'h0, 4'hF, OKAY);
    read_expect(MBIST_FORCE, 32'h0, OKAY);
    write_expect(MBIST_FORCE, 32'hFFFF_FFFF, 4'h1, OKAY);
    read_expect(MBIST_FORCE, 32'h0000_00FF, OKAY);
    write_expect(MBIST_FORCE, 32'hFFFF_FFFF, 4'h4, OKAY);
    read_expect(MBIST_FORCE, 32'h0003_00FF, OKAY);
    write_expect(MBIST_FORCE, 32'hFFFF_FFFF, 4'h2, OKAY);
    read_expect(MBIST_FORCE, 32'h0003_FFFF, OKAY);
    write_expect(MBIST_FORCE, 32'h0, 4'h8, OKAY);
    read_expect(MBIST_FORCE, 32'h0003_FFFF, OKAY);
    write_expect(MBIST_FORCE, 32'h0, 4'h2, OKAY);
    read_expect(MBIST_FORCE, 32'h0003_00FF, OKAY);
    for (int macro = 0; macro < 16; macro += 3) begin
      force_value = {14'h3FFF, 4'(macro), 5'(7 * macro + 1), 9'(37 * macro + 5)};
      write_expect(MBIST_FORCE, force_value, 4'hF, OKAY);
      read_expect(MBIST_FORCE, force_value & MBIST_FORCE_MASK, OKAY);
      check({test_force_macro, test_force_bit, test_force_address} == force_value[17:0],
            $sformatf("MBIST_FORCE outputs %h, written %h", {test_force_macro, test_force_bit, test_force_address},
                      force_value[17:0]));
    end
    check(start_pulses == 0, "START pulse from an MBIST_FORCE write");

    $display("regs bench: MBIST_CTRL.FORCE and the START pulse");
    start_write(32'h2, 4'h1, 0);
    read_expect(MBIST_CTRL, 32'h2, OKAY);
    check(test_force, "FORCE output low after writing it");
    start_write(32'hFFFF_FFFF, 4'hF, 1);
    read_expect(MBIST_CTRL, 32'h2, OKAY);
    start_write(32'h1, 4'h1, 1);
    read_expect(MBIST_CTRL, 32'h0, OKAY);
    check(!test_force, "FORCE output high after clearing it");
    start_write(32'h3, 4'h2, 0);
    read_expect(MBIST_CTRL, 32'h0, OKAY);
    start_write(32'h3, 4'h1, 1);
    read_expect(MBIST_CTRL, 32'h2, OKAY);
    start_write(32'h0000_0103, 4'hE, 0);
    read_expect(MBIST_CTRL, 32'h2, OKAY);
    start_write(32'h0, 4'h1, 0);
    read_expect(MBIST_CTRL, 32'h0, OKAY);
    start_write(32'h1, 4'h1, 1);
    start_write(32'h1, 4'h1, 1);
    check(start_pulses == 5, $sformatf("%0d START pulses, expected 5", start_pulses));

    $display("regs bench: self-test status registers are read-only");
    write_expect(MBIST_FORCE, 32'h0001_5A5A, 4'hF, OKAY);
    write_expect(MBIST_CTRL, 32'h2, 4'h1, OKAY);
    @(negedge clk);
    drive_test_status(1'b0, 1'b1, 1'b1, 10'h2A5);
    drive_test_failure(1'b1, 4'd7, 9'h13C, 5'd21, 32'hFFDF_FFFF, 32'hFFFF_FFFF);
    settle();
    for (int address = MBIST_STATUS; address <= MBIST_READ; address += 4) begin
      logic [31:0] value;
      case (address)
        MBIST_STATUS: value = mbist_status_word(1'b0, 1'b1, 1'b1, 10'h2A5);
        MBIST_FAIL: value = mbist_fail_word(1'b1, 4'd7, 9'h13C, 5'd21);
        MBIST_EXPECTED: value = 32'hFFDF_FFFF;
        default: value = 32'hFFFF_FFFF;
      endcase
      read_expect(8'(address), value, OKAY);
      write_expect(8'(address), 32'hFFFF_FFFF, 4'hF, OKAY);
      read_expect(8'(address), value, OKAY);
      write_expect(8'(address), 32'h0, 4'hF, OKAY);
      read_expect(8'(address), value, OKAY);
    end
    read_expect(MBIST_CTRL, 32'h2, OKAY);
    read_expect(MBIST_FORCE, 32'h0001_5A5A, OKAY);
    check(start_pulses == 5, "START pulse from a write to a status register");

    // Addresses beside the new registers
    for (int address = MBIST_CTRL + 1; address < 8'h60; address += 4) begin
      read_expect(8'(address), 32'h0, SLVERR);
    end
    read_expect(8'h58, 32'h0, SLVERR);
    read_expect(8'h5C, 32'h0, SLVERR);
    write_expect(8'h41, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(8'h5C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_expect(MBIST_CTRL, 32'h2, OKAY);
    check(start_pulses == 5, "START pulse from a write beside MBIST_CTRL");

    // TESTED comes from the end toggle alone, not from DONE
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    @(negedge clk);
    drive_test_status(1'b0, 1'b0, 1'b0, '0);
    drive_test_failure(1'b0, '0, '0, '0, '0, '0);
    write_expect(MBIST_CTRL, 32'h0, 4'h1, OKAY);
    write_expect(MBIST_FORCE, 32'h0, 4'hF, OKAY);
    settle();
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Fields of a self-test register, each of which must read all old or all new
  function automatic logic [31:0] field_mask(input logic [7:0] address, input int field);
    case (address)
      MBIST_STATUS: begin
        case (field)
          0: return 32'h0000_0001;
          1: return 32'h0000_0002;
          2: return 32'h0000_0008;
          3: return 32'h03FF_0000;
          default: return 32'h0;
        endcase
      end
      MBIST_FAIL: begin
        case (field)
          0: return 32'h0000_01FF;
          1: return 32'h0000_3E00;
          2: return 32'h0003_C000;
          3: return 32'h8000_0000;
          default: return 32'h0;
        endcase
      end
      default: return field == 0 ? 32'hFFFF_FFFF : 32'h0;
    endcase
  endfunction

  // Change the self-test result before a clk edge of the given phase, and
  // take a read of one register at the given axi_clk edge after the change
  task automatic move_and_read(input int phase, input int access_edge, input logic [7:0] address,
                               input logic [3:0] flags, input logic [MACROS-1:0] map, input logic [3:0] macro,
                               input logic [8:0] fail_address, input logic [4:0] bit_index, input logic [31:0] expected,
                               input logic [31:0] read_word, output logic [31:0] data);
    wait_clk_phase(phase);
    drive_test_status(flags[0], flags[1], flags[2], map);
    drive_test_failure(flags[3], macro, fail_address, bit_index, expected, read_word);
    if (access_edge > 1) begin
      repeat (access_edge - 1) @(posedge axi_clk);
      @(negedge axi_clk);
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk);
    check(s_axi_arready, $sformatf("read of %h not taken at edge %0d", address, access_edge));
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    data = s_axi_rdata;
    check(s_axi_rvalid && s_axi_rresp == OKAY, $sformatf("read of %h not answered OKAY", address));
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  // Step the stand-in through the results of a few tests. Every read taken
  // while a result moves returns each field old or new, with PASS following
  // the DONE and FAIL_MAP that it returns, and the new result from the
  // fourth axi_clk edge on.
  task automatic test_mbist_status();
    localparam int STEPS = 8;
    // flags: [0] BUSY, [1] DONE, [2] REFUSED, [3] VALID
    logic [3:0]        flags [STEPS] = '{4'b0001, 4'b0101, 4'b1101, 4'b1110, 4'b0001, 4'b0010, 4'b0110, 4'b1010};
    logic [MACROS-1:0] maps [STEPS] = '{10'h000, 10'h000, 10'h200, 10'h201, 10'h000, 10'h000, 10'h000, 10'h3FF};
    logic [3:0]        macros [STEPS] = '{4'd0, 4'd0, 4'd9, 4'd9, 4'd0, 4'd0, 4'd0, 4'd0};
    logic [8:0]        addresses [STEPS] = '{9'd0, 9'd0, 9'h1FF, 9'h1FF, 9'd0, 9'd0, 9'd0, 9'h0A3};
    logic [4:0]        bits [STEPS] = '{5'd0, 5'd0, 5'd31, 5'd31, 5'd0, 5'd0, 5'd0, 5'd6};
    logic [31:0]       expecteds [STEPS] = '{32'h0, 32'h0, 32'h8000_0000, 32'h8000_0000, 32'h0, 32'h0, 32'h0,
                                             32'hCCCC_CCCC};
    logic [31:0]       reads [STEPS] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'hCCCC_CC8C};
    logic [7:0]        registers [4] = '{MBIST_STATUS, MBIST_FAIL, MBIST_EXPECTED, MBIST_READ};
    int                early_new = 0;
    int                early_old = 0;

    $display("regs bench: self-test status fields as the result moves");
    for (int step = 0; step < STEPS; step++) begin
      int last;
      last = step == 0 ? STEPS - 1 : step - 1;
      foreach (registers[index]) begin
        logic [7:0]  address;
        logic [31:0] old_word;
        logic [31:0] new_word;
        address = registers[index];
        case (address)
          MBIST_STATUS: begin
            old_word = mbist_status_word(flags[last][0], flags[last][1], flags[last][2], maps[last]);
            new_word = mbist_status_word(flags[step][0], flags[step][1], flags[step][2], maps[step]);
          end
          MBIST_FAIL: begin
            old_word = mbist_fail_word(flags[last][3], macros[last], addresses[last], bits[last]);
            new_word = mbist_fail_word(flags[step][3], macros[step], addresses[step], bits[step]);
          end
          MBIST_EXPECTED: begin
            old_word = expecteds[last];
            new_word = expecteds[step];
          end
          default: begin
            old_word = reads[last];
            new_word = reads[step];
          end
        endcase
        for (int phase = 0; phase < 2; phase++) begin
          for (int access_edge = 1; access_edge <= 5; access_edge++) begin
            logic [31:0] data;
            string       what;
            @(negedge clk);
            drive_test_status(flags[last][0], flags[last][1], flags[last][2], maps[last]);
            drive_test_failure(flags[last][3], macros[last], addresses[last], bits[last], expecteds[last], reads[last]);
            settle();
            read_expect(address, old_word, OKAY);
            move_and_read(phase, access_edge, address, flags[step], maps[step], macros[step], addresses[step],
                          bits[step], expecteds[step], reads[step], data);
            what = $sformatf("step %0d, phase %0d, edge %0d", step, phase, access_edge);
            for (int field = 0; field < 4; field++) begin
              logic [31:0] mask;
              mask = field_mask(address, field);
              check((data & mask) == (old_word & mask) || (data & mask) == (new_word & mask),
                    $sformatf("%s: read %h gave %h, where field %h is neither %h nor %h", what, address, data, mask,
                              old_word, new_word));
            end
            if (address == MBIST_STATUS) begin
              check(data[2] == (data[1] && data[25:16] == '0), $sformatf("%s: PASS %0d in MBIST_STATUS %h", what,
                                                                         data[2], data));
              check((data & 32'hFC00_FFF0) == 32'h0, $sformatf("%s: MBIST_STATUS %h sets a reserved bit", what, data));
            end
            if (address == MBIST_FAIL) begin
              check((data & 32'h7FFC_0000) == 32'h0, $sformatf("%s: MBIST_FAIL %h sets a reserved bit", what, data));
            end
            if (access_edge >= 4) begin
              check(data == new_word, $sformatf("%s: read %h gave %h, expected %h", what, address, data, new_word));
            end else if (old_word != new_word) begin
              early_new += int'(data == new_word);
              early_old += int'(data == old_word);
            end
            settle();
            read_expect(address, new_word, OKAY);
          end
        end
      end
    end
    $display("regs bench: reads in the first three edges of a change: %0d new, %0d old", early_new, early_old);
    check(early_new > 0 && early_old > 0, "the change sweep missed an outcome");

    // Leave the stand-in idle. No test has ended, so TESTED is still 0.
    @(negedge clk);
    drive_test_status(1'b0, 1'b0, 1'b0, '0);
    drive_test_failure(1'b0, '0, '0, '0, '0, '0);
    settle();
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Write START with a read of MBIST_STATUS taken a number of axi_clk edges
  // after the write's handshake
  task automatic start_and_read(input logic [31:0] control, input int offset, output logic [31:0] data);
    fork
      write_expect(MBIST_CTRL, control, 4'h1, OKAY);
      begin
        @(negedge axi_clk);
        repeat (offset) @(negedge axi_clk);
        s_axi_araddr = MBIST_STATUS;
        s_axi_arvalid = 1'b1;
        @(posedge axi_clk);
        check(s_axi_arready, $sformatf("MBIST_STATUS read not taken %0d edges after START", offset));
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        @(posedge axi_clk);
        data = s_axi_rdata;
        @(negedge axi_clk);
        s_axi_rready = 1'b0;
      end
    join
  endtask

  // Poll MBIST_STATUS around START writes with the stand-in taking the test,
  // refusing it, or not answering at all
  task automatic test_start_poll();
    logic [31:0] before_start;
    logic [31:0] answer;
    logic [31:0] data;
    string       modes [3] = '{"no answer", "taken", "refused"};

    $display("regs bench: MBIST_STATUS reads BUSY alone in the two axi_clk cycles after START");
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset <= 5; offset++) begin
        answer_mode = 0;
        @(negedge clk);
        drive_test_status(1'b0, 1'b1, 1'b0, 10'h004);
        drive_test_failure(1'b1, 4'd2, 9'h0F0, 5'd3, 32'h0000_0008, 32'h0);
        settle();
        before_start = mbist_status_word(1'b0, 1'b1, 1'b0, 10'h004);
        read_expect(MBIST_STATUS, before_start, OKAY);
        answer_mode = mode;
        start_and_read(32'h1, offset, data);
        case (mode)
          1: answer = mbist_status_word(1'b1, 1'b0, 1'b0, '0);
          2: answer = mbist_status_word(1'b0, 1'b1, 1'b1, 10'h004);
          default: answer = before_start;
        endcase
        if (offset == 0) begin
          check(data == before_start, $sformatf("%s: MBIST_STATUS read with the START write gave %h, expected %h",
                                                modes[mode], data, before_start));
        end else if (offset <= 2) begin
          check(data == 32'h1, $sformatf("%s: MBIST_STATUS read %0d edges after START gave %h, expected BUSY alone",
                                         modes[mode], offset, data));
        end else begin
          check(data == answer, $sformatf("%s: MBIST_STATUS read %0d edges after START gave %h, expected %h",
                                          modes[mode], offset, data, answer));
        end
        settle();
        read_expect(MBIST_STATUS, answer, OKAY);
      end
    end

    // A write of FORCE alone is no START
    answer_mode = 0;
    for (int offset = 1; offset <= 2; offset++) begin
      start_and_read(32'h2, offset, data);
      check(data == mbist_status_word(1'b0, 1'b1, 1'b1, 10'h004),
            $sformatf("MBIST_STATUS read %0d edges after a FORCE write gave %h", offset, data));
    end
    write_expect(MBIST_CTRL, 32'h0, 4'h1, OKAY);
    @(negedge clk);
    drive_test_status(1'b0, 1'b0, 1'b0, '0);
    drive_test_failure(1'b0, '0, '0, '0, '0, '0);
    settle();
  endtask

  // Present a START write at each offset from the fall of the register
  // reset port. One taken at the edge where the reset takes effect still
  // gives its pulse.
  task automatic test_start_at_reset();
    int at_effect = 0;

    $display("regs bench: START writes around the edge where a register reset takes effect");
    for (int offset = 0; offset < 4; offset++) begin
      int base;
      bit taken_at_effect;
      base = start_pulses;
      taken_at_effect = 1'b0;
      fork
        axi_reset_pulse(8);
        begin
          @(negedge axi_clk);
          repeat (offset) @(negedge axi_clk);
          s_axi_awaddr = MBIST_CTRL;
          s_axi_wdata = 32'h1;
          s_axi_wstrb = 4'h1;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          do @(posedge axi_clk); while (!s_axi_awready);
          #1ns;
          taken_at_effect = axi_reset;
          @(negedge axi_clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b1;
        end
      join
      settle();
      s_axi_bready = 1'b0;
      at_effect += int'(taken_at_effect);
      check(start_pulses - base == 1, $sformatf("START write %0d cycles into the reset gave %0d pulses", offset,
                                                start_pulses - base));
      check(start_cycle - start_write_cycle inside {[1:2]},
            $sformatf("START pulse %0d axi_clk cycles after its write, %0d cycles into the reset",
                      start_cycle - start_write_cycle, offset));
    end
    check(at_effect == 1, $sformatf("%0d START writes were taken at the edge where the reset takes effect", at_effect));
  endtask

  task automatic test_tested();
    int irq_edge;

    $display("regs bench: TESTED at the end of a test");
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    write_expect(IRQ_ENABLE, 32'h4, 4'h2, OKAY);
    read_expect(IRQ_ENABLE, 32'h0, OKAY);
    write_expect(IRQ_ENABLE, 32'h3, 4'h1, OKAY);
    for (int phase = 0; phase < 2; phase++) begin
      begin_test();
      settle();
      read_expect(IRQ_STATUS, 32'h0, OKAY);
      end_test(phase);
      settle();
      read_expect(IRQ_STATUS, 32'h4, OKAY);
      check(!irq, "irq high with IRQ_ENABLE.TESTED at 0");
      write_expect(IRQ_ENABLE, 32'h4, 4'h1, OKAY);
      check(irq, "irq low with TESTED and its enable");
      write_expect(IRQ_STATUS, 32'h4, 4'h2, OKAY);
      read_expect(IRQ_STATUS, 32'h4, OKAY);
      write_expect(IRQ_STATUS, 32'hFFFF_FFFB, 4'hF, OKAY);
      read_expect(IRQ_STATUS, 32'h4, OKAY);
      check(irq, "irq low after writes that leave TESTED");
      clear_tested();
      check(!irq, "irq high after TESTED was cleared");

      // DONE staying high sets nothing more
      settle();
      read_expect(IRQ_STATUS, 32'h0, OKAY);
      write_expect(IRQ_ENABLE, 32'h3, 4'h1, OKAY);
    end

    $display("regs bench: TESTED from a test whose result a new START cleared at once");
    begin_test();
    for (int phase = 0; phase < 2; phase++) begin
      wait_clk_phase(phase);
      test_end_request = 1'b1;
      @(negedge clk);
      test_end_request = 1'b0;
      settle();
      read_expect(IRQ_STATUS, 32'h4, OKAY);
      read_expect(MBIST_STATUS, mbist_status_word(1'b1, 1'b0, 1'b0, '0), OKAY);
      clear_tested();
    end

    $display("regs bench: irq at the fourth axi_clk edge after the end of a test");
    write_expect(IRQ_ENABLE, 32'h4, 4'h1, OKAY);
    for (int phase = 0; phase < 2; phase++) begin
      begin_test();
      settle();
      wait_clk_phase(phase);
      test_end_request = 1'b1;
      test_busy = 1'b0;
      test_done = 1'b1;
      @(posedge clk);
      #1ns;
      irq_edge = 0;
      fork
        begin
          @(negedge clk);
          test_end_request = 1'b0;
        end
        for (int edge_index = 1; edge_index <= 6; edge_index++) begin
          @(posedge axi_clk);
          #1ns;
          if (irq && irq_edge == 0) begin
            irq_edge = edge_index;
          end
        end
      join
      check(irq_edge == 4, $sformatf("phase %0d: irq rose at axi_clk edge %0d after the end of a test", phase, irq_edge));
      clear_tested();
    end
    write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY);
  endtask

  // Clear TESTED at several delays after a test ends, with irq showing the
  // edge that sets it. When both meet, TESTED stays set.
  task automatic test_tested_race();
    int met = 0;

    $display("regs bench: TESTED cleared in the cycle of the set");
    write_expect(IRQ_ENABLE, 32'h4, 4'h1, OKAY);
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 12; delay++) begin
        int event_cycle;
        int clear_cycle;
        logic [31:0] data;
        logic [1:0] response;
        event_cycle = -1;
        clear_cycle = -1;
        fork
          end_test(phase);
          begin
            wait_clk_phase(phase);
            repeat (delay) @(posedge clk);
            @(negedge axi_clk);
            s_axi_awaddr = IRQ_STATUS;
            s_axi_wdata = 32'h4;
            s_axi_wstrb = 4'h1;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            @(posedge axi_clk);
            clear_cycle = axi_cycle;
            @(negedge axi_clk);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b1;
            @(negedge axi_clk);
            s_axi_bready = 1'b0;
          end
          for (int edge_index = 0; edge_index < 16 && event_cycle < 0; edge_index++) begin
            @(posedge axi_clk);
            #1ns;
            if (irq) begin
              event_cycle = axi_cycle - 1;
            end
          end
        join
        settle();
        axi_read(IRQ_STATUS, data, response);
        check(event_cycle >= 0, $sformatf("clear at cycle %0d: irq never rose", clear_cycle));
        if (clear_cycle == event_cycle) begin
          met++;
        end
        check(data[2] == (clear_cycle <= event_cycle),
              $sformatf("clear at cycle %0d, set at %0d, TESTED reads %0d", clear_cycle, event_cycle, data[2]));
        if (data[2]) begin
          clear_tested();
        end
      end
    end
    check(met >= 2, $sformatf("set and clear of TESTED met in %0d cases", met));
    write_expect(IRQ_ENABLE, 32'h0, 4'h1, OKAY);
  endtask

  // Move the end of a test across a register reset. TESTED reads 1 after the
  // reset if the test ended after the reset had ended, and 0 if it ended
  // before the reset or while it held. A test that ends in the four axi_clk
  // cycles before either edge of the reset may go either way.
  task automatic test_tested_reset();
    realtime axi_period;
    int      after_reset = 0;
    int      in_reset = 0;
    int      before_reset = 0;
    int      near_edge = 0;
    real     latest_set = -1.0;

    $display("regs bench: TESTED around a register reset");
    axi_period = 4 * CLK_HALF;
    for (int phase = 0; phase < 2; phase++) begin
      for (int shift = 0; shift < 26; shift++) begin
        realtime     end_time;
        logic [31:0] data;
        logic [1:0]  response;
        fork
          begin
            repeat (6) @(posedge axi_clk);
            axi_reset_pulse(8);
          end
          begin
            repeat (shift) @(posedge axi_clk);
            wait_clk_phase(phase);
            test_end_request = 1'b1;
            @(posedge clk);
            end_time = $realtime;
            @(negedge clk);
            test_end_request = 1'b0;
          end
        join
        settle();
        axi_read(IRQ_STATUS, data, response);
        check((data & ~32'h4) == 32'h0, $sformatf("IRQ_STATUS %h after a register reset", data));
        if (end_time > reset_off_time) begin
          after_reset++;
          check(data[2], $sformatf("test ended %0.1f axi_clk cycles after the reset ended, TESTED reads 0",
                                   (end_time - reset_off_time) / axi_period));
        end else if (end_time >= reset_on_time && end_time < reset_off_time - 4 * axi_period) begin
          in_reset++;
          check(!data[2], $sformatf("test ended %0.1f axi_clk cycles into the reset, TESTED reads 1",
                                    (end_time - reset_on_time) / axi_period));
        end else if (end_time < reset_on_time - 4 * axi_period) begin
          before_reset++;
          check(!data[2], "TESTED set before the reset survived it");
        end else begin
          near_edge++;
          if (data[2] && (reset_off_time - end_time) / axi_period > latest_set) begin
            latest_set = (reset_off_time - end_time) / axi_period;
          end
        end
        if (data[2]) begin
          clear_tested();
        end
      end
    end
    $display("regs bench: tests ended %0d times after the reset, %0d in it, %0d before it and %0d near its edges",
             after_reset, in_reset, before_reset, near_edge);
    if (latest_set >= 0.0) begin
      $display("regs bench: a test that ended %0.1f axi_clk cycles before the reset ended still set TESTED", latest_set);
    end
    check(after_reset > 0 && in_reset > 0 && before_reset > 0, "register reset sweep missed a case");
  endtask

  // Flip the done or the test-end toggle at clk edges around the end of a
  // register reset whose port rises after clk edge 16 and which ends at edge
  // 20. Only a flip at or after edge 20 sets its flag, and it does so at the
  // fourth axi_clk edge after the flip.
  task automatic test_flags_at_reset_end();
    $display("regs bench: DONE and TESTED around the edge at which a register reset ends");
    for (int tested = 0; tested < 2; tested++) begin
      for (int shift = -8; shift <= 2; shift++) begin
        int          flip_edge;
        int          set_edge;
        int          expected_edge;
        int          end_edge;
        logic [31:0] data;
        logic [1:0]  response;
        flip_edge = 20 + shift;
        expected_edge = shift < 0 ? 0 : flip_edge + (flip_edge % 2 == 0 ? 2 : 1) + 6;
        set_edge = 0;
        end_edge = 0;
        @(posedge axi_clk);
        #1ns;
        fork
          begin
            axi_rst_n = 1'b0;
            repeat (16) @(posedge clk);
            #1ns;
            axi_rst_n = 1'b1;
          end
          begin
            repeat (flip_edge - 1) @(posedge clk);
            @(negedge clk);
            done_request = tested == 0;
            test_end_request = tested == 1;
            @(negedge clk);
            done_request = 1'b0;
            test_end_request = 1'b0;
          end
          for (int edge_index = 1; edge_index <= 36; edge_index++) begin
            @(posedge clk);
            #1ns;
            if (end_edge == 0 && edge_index > 4 && !axi_reset) begin
              end_edge = edge_index;
            end
            if (set_edge == 0 && (tested == 1 ? dut.irq_tested : dut.irq_done)) begin
              set_edge = edge_index;
            end
          end
        join
        check(end_edge == 20, $sformatf("register reset ended at clk edge %0d, planned 20", end_edge));
        check(set_edge == expected_edge,
              $sformatf("%s toggle flipped at clk edge %0d, %0d from the reset's end: flag set at edge %0d, expected %0d",
                        tested == 1 ? "test-end" : "done", flip_edge, shift, set_edge, expected_edge));
        settle();
        axi_read(IRQ_STATUS, data, response);
        check(data == (shift < 0 ? 32'h0 : tested == 1 ? 32'h4 : 32'h1),
              $sformatf("IRQ_STATUS %h after a %s toggle flip %0d clk edges from the reset's end", data,
                        tested == 1 ? "test-end" : "done", shift));
        if (data != 32'h0) begin
          write_expect(IRQ_STATUS, 32'h7, 4'h1, OKAY);
        end
      end
    end
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Clear the toggle in core resets after odd and even test counts: only
  // the ends of tests set TESTED, and one after the reset sets it again
  task automatic test_tested_core_reset();
    $display("regs bench: TESTED across core resets");
    for (int late = 0; late < 4; late++) begin
      int phase;
      flag_late = late >= 2;
      phase = late % 2;
      for (int count = 1; count <= 2; count++) begin
        for (int offset = 1; offset < 27; offset += 6) begin
          for (int index = 0; index < count; index++) begin
            end_test((phase + index) % 2);
            repeat (9) @(posedge clk);
          end
          settle();
          read_expect(IRQ_STATUS, 32'h4, OKAY);
          clear_tested();
          core_reset_pulse(offset, 20);
          settle();
          settle();
          read_expect(IRQ_STATUS, 32'h0, OKAY);
          end_test(phase);
          settle();
          read_expect(IRQ_STATUS, 32'h4, OKAY);
          clear_tested();
        end
      end
    end
    flag_late = 1'b0;
    @(negedge clk);
    drive_test_status(1'b0, 1'b0, 1'b0, '0);
  endtask

  // A register reset keeps the result of the self-test and clears its setting
  task automatic test_mbist_reset();
    $display("regs bench: register reset with a self-test result");
    write_expect(MBIST_FORCE, 32'h0002_7E01, 4'hF, OKAY);
    write_expect(MBIST_CTRL, 32'h2, 4'h1, OKAY);
    write_expect(IRQ_ENABLE, 32'h4, 4'h1, OKAY);
    begin_test();
    drive_test_status(1'b1, 1'b0, 1'b0, 10'h021);
    drive_test_failure(1'b1, 4'd5, 9'h0C3, 5'd12, 32'h0000_1000, 32'h0);
    end_test(0);
    test_refused = 1'b1;
    settle();
    check(irq, "irq low before the register reset");
    axi_reset_pulse(8);
    settle();
    read_expect(MBIST_STATUS, mbist_status_word(1'b0, 1'b1, 1'b1, 10'h021), OKAY);
    read_expect(MBIST_FAIL, mbist_fail_word(1'b1, 4'd5, 9'h0C3, 5'd12), OKAY);
    read_expect(MBIST_EXPECTED, 32'h0000_1000, OKAY);
    read_expect(MBIST_READ, 32'h0, OKAY);
    read_expect(MBIST_CTRL, 32'h0, OKAY);
    read_expect(MBIST_FORCE, 32'h0, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    read_expect(IRQ_ENABLE, 32'h0, OKAY);
    check(!irq && !test_force && {test_force_macro, test_force_bit, test_force_address} == '0,
          "self-test setting or irq survived the register reset");
    @(negedge clk);
    drive_test_status(1'b0, 1'b0, 1'b0, '0);
    drive_test_failure(1'b0, '0, '0, '0, '0, '0);
    settle();
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  initial begin
    repeat (20) @(posedge clk);
    #1ns;
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(posedge axi_clk);

    test_registers();
    test_handshakes();
    test_apply();
    test_irq();
    test_loaded();
    test_set_clear_race();
    test_write_hold();
    test_apply_wrap();
    test_apply_after_reset();
    test_take_core_reset();
    test_core_reset_sweep();
    test_event_near_reset();
    test_axi_reset();
    test_loaded_reset();
    test_mbist_control();
    test_mbist_status();
    test_start_poll();
    test_start_at_reset();
    test_tested();
    test_tested_race();
    test_tested_reset();
    test_flags_at_reset_end();
    test_tested_core_reset();
    test_mbist_reset();

    check(monitor_errors == 0, $sformatf("protocol monitor found %0d errors", monitor_errors));
    $display("regs bench: %0d axi_clk cycles, %0d done events", axi_cycle, done_events);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
