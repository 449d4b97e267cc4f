// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 13.333;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int REPORT_LIMIT = 4;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [31:0] CTRL_APPLY_ENABLE = 32'h0000_0003;

  // Self-test result and interrupt status, read once after reset
  localparam int RESULT_READS = 5;
  localparam logic [7:0] RESULT_ADDRESSES[RESULT_READS] = '{8'h48, 8'h4C, 8'h50, 8'h54, 8'h08};
  string result_names[RESULT_READS] = '{"MBIST_STATUS", "MBIST_FAIL", "MBIST_EXPECTED", "MBIST_READ", "IRQ_STATUS"};

  logic clk = 0;
  logic rst_n = 1;
  logic axi_clk = 0;
  logic axi_rst_n = 1;
  logic cell_valid = 0;
  logic cell_ready;
  logic [63:0] cell_data = '0;
  logic prior_valid = 0;
  logic prior_ready;
  logic [47:0] prior_data = '0;
  logic eq_valid;
  logic eq_ready = 0;
  logic [39:0] eq_data;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic irq;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gibli_eq dut (.*);

  // Clocks, axi_clk rising on every other rising edge of clk
  bit axi_phase = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      axi_phase = !axi_phase;
      if (axi_phase)
        axi_clk = 1'b1;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if (!axi_phase)
        axi_clk = 1'b0;
    end
  end

  // Control outputs by name
  localparam int CONTROLS = 11;

  string names[CONTROLS] = '{"cell_ready", "prior_ready", "eq_valid", "eq_data[39:38]", "s_axi_awready",
                             "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq",
                             "scan_out"};

  function automatic logic [7:0] control_value(int index);
    case (index)
      0: return 8'(cell_ready);
      1: return 8'(prior_ready);
      2: return 8'(eq_valid);
      3: return 8'(eq_data[39:38]);
      4: return 8'(s_axi_awready);
      5: return 8'(s_axi_wready);
      6: return 8'(s_axi_bvalid);
      7: return 8'(s_axi_arready);
      8: return 8'(s_axi_rvalid);
      9: return 8'(irq);
      default: return scan_out;
    endcase
  endfunction

  // Sample every control output at each falling edge of clk once armed
  longint cycle = 0;
  bit armed = 0;
  string phase = "reset";
  int samples = 0;
  int bad_samples = 0;
  int bad_by_output[CONTROLS];
  longint first_bad_cycle[CONTROLS];

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        logic [7:0] value;
        value = control_value(index);
        if ($isunknown(value)) begin
          bad_samples++;
          if (bad_by_output[index] == 0)
            first_bad_cycle[index] = cycle;
          bad_by_output[index]++;
          if (bad_by_output[index] <= REPORT_LIMIT)
            $display("X/Z on %s = %b at cycle %0d (%s)", names[index], value, cycle, phase);
        end
      end
    end
  end

  // Step a number of clk cycles, ending just after a rising edge
  task automatic step(int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic step_axi();
    @(posedge axi_clk);
    #(DRIVE_DELAY);
  endtask

  // Read one register
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit ok);
    int waited;
    ok = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      step_axi();
      waited++;
    end
    if (s_axi_arready !== 1'b1) begin
      s_axi_arvalid = 1'b0;
      return;
    end
    step_axi();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      step_axi();
      waited++;
    end
    data = s_axi_rdata;
    ok = s_axi_rvalid === 1'b1;
    step_axi();
    s_axi_rready = 1'b0;
  endtask

  // Write one register with every byte strobe set
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output bit ok);
    int waited;
    ok = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT) begin
      step_axi();
      waited++;
    end
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      return;
    end
    step_axi();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      step_axi();
      waited++;
    end
    ok = s_axi_bvalid === 1'b1;
    step_axi();
    s_axi_bready = 1'b0;
  endtask

  int failures = 0;

  // Hold the design's assertions off until the core reset has acted. Any
  // start state is legal before that, and a random one can put one word on
  // both ports of a prior macro through the self-test's operation flops.
  initial begin
    $assertoff(0, dut);
    @(negedge rst_n);
    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    $asserton(0, dut);
    $display("four_state: assertions on at cycle %0d", cycle);
  end

  initial begin
    logic [31:0] status;
    bit ok;

    // Hold both resets low for their common minimum
    step(2);
    $display("four_state: both resets low for %0d clk cycles from cycle %0d", RESET_CYCLES, cycle);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("four_state: both resets released at cycle %0d", cycle);

    // Arm at the second rising edge of each clock after release
    repeat (2) @(posedge axi_clk);
    #(DRIVE_DELAY);
    armed = 1'b1;
    phase = "idle";
    $display("four_state: checks armed at cycle %0d", cycle);

    step(IDLE_CYCLES);
    $display("four_state: idle for %0d cycles, %0d samples with X or Z", IDLE_CYCLES, bad_samples);

    // Read STATUS, then apply and enable through CTRL
    phase = "read STATUS";
    axi_read(REG_STATUS, status, ok);
    if (!ok) begin
      $display("FAIL read of STATUS not answered");
      failures++;
    end else begin
      $display("four_state: STATUS reads %h at cycle %0d", status, cycle);
    end

    // Read the self-test result and IRQ_STATUS, whose data must be known
    for (int index = 0; index < RESULT_READS; index++) begin
      phase = {"read ", result_names[index]};
      axi_read(RESULT_ADDRESSES[index], status, ok);
      if (!ok) begin
        $display("FAIL read of %s not answered", result_names[index]);
        failures++;
      end else if ($isunknown(status)) begin
        $display("FAIL s_axi_rdata was X or Z in the read of %s: %b", result_names[index], status);
        failures++;
      end else begin
        $display("four_state: %s reads %h at cycle %0d", result_names[index], status, cycle);
      end
    end

    phase = "write CTRL";
    axi_write(REG_CTRL, CTRL_APPLY_ENABLE, ok);
    if (!ok) begin
      $display("FAIL write of CTRL not answered");
      failures++;
    end else begin
      $display("four_state: CTRL written at cycle %0d", cycle);
    end

    phase = "enabled";
    step(IDLE_CYCLES);
    $display("four_state: enabled for %0d cycles, cell_ready %b", IDLE_CYCLES, cell_ready);

    // Summary
    armed = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (bad_by_output[index] > 0) begin
        $display("FAIL %s was X or Z in %0d of %0d samples, first at cycle %0d", names[index],
                 bad_by_output[index], samples, first_bad_cycle[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FOUR_STATE PASS %0d samples of %0d control outputs", samples, CONTROLS);
    end else begin
      $display("FOUR_STATE FAIL %0d findings", failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
