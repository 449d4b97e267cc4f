// Memory self-test sequence bench

`timescale 1ns/1ps

module mbist_sequence_tb;
  import gibli_bench_pkg::*;

  localparam real CLK_NS = 13.333;
  localparam real CLK_MHZ = 75.0;
  localparam real DRIVE_NS = 1.0;
  localparam int RESET_CLK_CYCLES = 32;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int POLL_REPORT_CYCLES = 4096;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        axi_clk = 0;
  logic        axi_rst_n = 0;
  logic        cell_valid = 0;
  logic        cell_ready;
  logic [63:0] cell_data = '0;
  logic        prior_valid = 0;
  logic        prior_ready;
  logic [47:0] prior_data = '0;
  logic        eq_valid;
  logic        eq_ready = 0;
  logic [39:0] eq_data;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1;
  logic        irq;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  gibli_eq dut (.*);

  // Slave outputs as the slave's own flops see them at an axi_clk edge
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  longint      axi_cycle = 0;

  // Clocks, with axi_clk rising on every other rising edge of clk
  // The outputs are sampled just before the edge, so that a zero-delay
  // netlist cannot race the bench.
  initial begin
    bit axi_phase = 0;
    forever begin
      #(CLK_NS / 2.0);
      axi_phase = !axi_phase;
      if (axi_phase) begin
        seen_awready = s_axi_awready;
        seen_wready = s_axi_wready;
        seen_bvalid = s_axi_bvalid;
        seen_bresp = s_axi_bresp;
        seen_arready = s_axi_arready;
        seen_rvalid = s_axi_rvalid;
        seen_rdata = s_axi_rdata;
        seen_rresp = s_axi_rresp;
        axi_cycle++;
        axi_clk = 1'b1;
      end
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
      if (!axi_phase)
        axi_clk = 1'b0;
    end
  end

  string sequence_file;
  int line_number;
  string operation;
  int operations = 0;
  int failures = 0;
  longint last_write_cycle = -1;
  longint poll_cycles = -1;

  // End the run with the verdict
  task automatic finish_run();
    $display("mbist_sequence: %0d operations, %0d failed", operations, failures);
    if (failures == 0 && operations > 0) begin
      $display("MBIST_SEQUENCE PASS");
      $finish;
    end
    $display("MBIST_SEQUENCE FAIL");
    $fatal(1, "memory self-test sequence failed");
  endtask

  function automatic void fail(string reason);
    failures++;
    $display("FAIL line %0d: %s", line_number, reason);
  endfunction

  // Stop on a failure after which the sequence cannot go on
  task automatic stop(string reason);
    fail(reason);
    finish_run();
  endtask

  // Parse one field of a line, hexadecimal or decimal, digits only
  function automatic bit parse_number(string field, bit hexadecimal, output longint value);
    value = 0;
    if (field.len() == 0 || field.len() > (hexadecimal ? 8 : 12))
      return 0;
    for (int index = 0; index < field.len(); index++) begin
      byte digit;
      digit = field[index];
      if (digit >= "0" && digit <= "9")
        value = value * (hexadecimal ? 16 : 10) + (digit - "0");
      else if (hexadecimal && digit >= "a" && digit <= "f")
        value = value * 16 + (digit - "a" + 10);
      else if (hexadecimal && digit >= "A" && digit <= "F")
        value = value * 16 + (digit - "A" + 10);
      else
        return 0;
    end
    return 1;
  endfunction

  // Wait for the edge at which a handshake output is high
  task automatic wait_edge(ref logic seen, input string what);
    int waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT)
        stop($sformatf("%s not seen in %0d axi_clk cycles", what, HANDSHAKE_LIMIT));
    end while (seen !== 1'b1);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    #(DRIVE_NS);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do
      wait_edge(seen_awready, "s_axi_awready");
    while (seen_wready !== 1'b1);
    last_write_cycle = axi_cycle;
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_edge(seen_bvalid, "s_axi_bvalid");
    if (seen_bresp !== 2'b00)
      fail($sformatf("write %02h: response %b, expected OKAY", address, seen_bresp));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data, output longint taken,
                               input bit polling = 0);
    #(DRIVE_NS);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_edge(seen_arready, "s_axi_arready");
    taken = axi_cycle;
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    wait_edge(seen_rvalid, "s_axi_rvalid");
    data = seen_rdata;
    if (seen_rresp !== 2'b00 && polling)
      stop($sformatf("poll %02h: response %b, expected OKAY", address, seen_rresp));
    if (seen_rresp !== 2'b00)
      fail($sformatf("read %02h: response %b, expected OKAY", address, seen_rresp));
  endtask

  // Run one operation line
  task automatic run_line(string line);
    string fields[6];
    int count;
    longint values[5];
    bit hexadecimal[5];
    int numbers;
    logic [31:0] data;
    longint taken;

    for (int index = 0; index < 6; index++)
      fields[index] = "";
    count = $sscanf(line, "%s %s %s %s %s %s", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]);
    operation = fields[0];
    hexadecimal = '{1, 1, 1, 1, 1};
    case (operation)
      "wait": begin
        numbers = 1;
        hexadecimal[0] = 0;
      end
      "write": numbers = 2;
      "read", "read_min": numbers = 3;
      "poll": begin
        numbers = 4;
        hexadecimal[3] = 0;
      end
      default: stop($sformatf("unknown operation '%s'", operation));
    endcase
    if (count != numbers + 1)
      stop($sformatf("%s takes %0d fields, the line has %0d", operation, numbers, count - 1));
    for (int index = 0; index < numbers; index++)
      if (!parse_number(fields[index + 1], hexadecimal[index], values[index]))
        stop($sformatf("'%s' is not a %s number", fields[index + 1], hexadecimal[index] ? "hexadecimal" : "decimal"));
    if (operation != "wait" && values[0] > 8'hFF)
      stop($sformatf("address %0h is beyond the 8-bit address bus", values[0]));
    operations++;

    case (operation)
      "wait": begin
        repeat (values[0])
          @(posedge axi_clk);
        $display("mbist_sequence: line %0d: waited %0d axi_clk cycles", line_number, values[0]);
      end
      "write": begin
        write_register(values[0], values[1]);
        $display("mbist_sequence: line %0d: wrote %08h to %02h at axi_clk cycle %0d",
                 line_number, values[1], values[0], last_write_cycle);
      end
      "read", "read_min": begin
        logic [31:0] masked;
        bit good;
        read_register(values[0], data, taken);
        masked = data & values[2];
        if (operation == "read")
          good = masked === 32'(values[1]);
        else
          good = !$isunknown(masked) && masked >= values[1];
        $display("mbist_sequence: line %0d: read %02h = %08h, %s %08h under mask %08h: %s", line_number,
                 values[0], data, operation == "read" ? "expected" : "at least", values[1], values[2],
                 good ? "ok" : "wrong");
        if (!good)
          fail($sformatf("%s %02h: %08h under mask %08h, expected %s%08h", operation, values[0], masked,
                         values[2], operation == "read" ? "" : "at least ", values[1]));
      end
      "poll": begin
        longint reads = 0;
        longint reported = 0;
        if (last_write_cycle < 0)
          stop("poll before any write");
        forever begin
          read_register(values[0], data, taken, 1);
          reads++;
          if ((data & values[2]) === 32'(values[1]))
            break;
          if (taken - last_write_cycle >= values[3])
            stop($sformatf("poll %02h: %08h under mask %08h after %0d axi_clk cycles, expected %08h within %0d",
                           values[0], data & values[2], values[2], taken - last_write_cycle, values[1], values[3]));
          if (taken - last_write_cycle >= reported + POLL_REPORT_CYCLES) begin
            reported = taken - last_write_cycle;
            $display("mbist_sequence: line %0d: polling, %02h = %08h after %0d axi_clk cycles", line_number,
                     values[0], data, reported);
          end
        end
        poll_cycles = taken - last_write_cycle;
        $display("mbist_sequence: line %0d: poll %02h = %08h after %0d reads, taken %0d axi_clk cycles (%0d clk cycles, %0.1f us at %0.0f MHz) after the write, bound %0d",
                 line_number, values[0], data, reads, poll_cycles, 2 * poll_cycles,
                 2.0 * poll_cycles / CLK_MHZ, CLK_MHZ, values[3]);
        $display("POLL_CYCLES %0d axi_clk %0d clk", poll_cycles, 2 * poll_cycles);
      end
    endcase
  endtask

  initial begin
    int file;
    string line;
    longint begin_cycle;
    longint total;

    // Watch the macros' ports for a read of the word that port 0 writes
    sram_checks_on = 1'b1;
    stores_idle = 1'b0;

    if (!$value$plusargs("sequence=%s", sequence_file)) begin
      $display("FAIL no sequence file given (+sequence=FILE)");
      $fatal(1, "no sequence file");
    end
    file = $fopen(sequence_file, "r");
    if (file == 0) begin
      $display("FAIL %s does not open", sequence_file);
      $fatal(1, "no sequence file");
    end
    $display("mbist_sequence: %s, clk %0.3f ns, axi_clk = clk/2, test_mode = 0, scan_en = 0", sequence_file, CLK_NS);

    // Reset both domains together
    repeat (RESET_CLK_CYCLES)
      @(posedge clk);
    @(posedge axi_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("mbist_sequence: resets released after %0d clk cycles", RESET_CLK_CYCLES);
    @(posedge axi_clk);
    begin_cycle = axi_cycle;

    // Run the operations in order
    line_number = 0;
    while ($fgets(line, file)) begin
      string first;
      line_number++;
      first = "";
      if ($sscanf(line, "%s", first) != 1 || first.substr(0, 0) == "#")
        continue;
      run_line(line);
    end
    $fclose(file);

    total = axi_cycle - begin_cycle;
    $display("mbist_sequence: sequence took %0d axi_clk cycles (%0d clk cycles), %0.1f us at %0.0f MHz",
             total, 2 * total, 2.0 * total / CLK_MHZ, CLK_MHZ);
    $display("TOTAL_CYCLES %0d axi_clk %0d clk", total, 2 * total);
    if (poll_cycles < 0 && failures == 0)
      $display("mbist_sequence: the sequence has no poll");
    finish_run();
  end

endmodule
