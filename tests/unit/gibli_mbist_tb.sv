// Memory self-test bench with injected faults

`timescale 1ns/1ps

module gibli_mbist_tb;
  import gibli_bench_pkg::*;
  import gibli_mbist_fault_pkg::*;

  localparam int TEST_CYCLES = TEST_STEPS;
  localparam int DONE_CYCLES = 53280;
  localparam logic [31:0] PRESET = 32'h0000_0000;

  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] MBIST_CTRL = 8'h40;
  localparam logic [7:0] MBIST_FORCE = 8'h44;
  localparam logic [7:0] MBIST_STATUS = 8'h48;
  localparam logic [7:0] MBIST_FAIL = 8'h4c;
  localparam logic [7:0] MBIST_EXPECTED = 8'h50;
  localparam logic [7:0] MBIST_READ = 8'h54;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        cell_valid;
  logic        cell_ready;
  logic [63:0] cell_data;
  logic        prior_valid;
  logic        prior_ready;
  logic [47:0] prior_data;
  logic        eq_valid;
  logic        eq_ready;
  logic [39:0] eq_data;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gibli_eq dut (.*);

  // Clocks: clk of 13.333 ns, axi_clk rising with every second clk edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #6.667;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #6.666;
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clock_cycle <= clock_cycle + 1;
  end

  // Book the errors of the case in progress
  string case_name;
  int    errors = 0;

  task automatic report(input string text);
    $display("FAIL %s: %s", case_name, text);
    errors++;
  endtask

  // Register accesses, with the clk cycle of the axi_clk edge that takes them
  int write_cycle;
  int read_cycle;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    write_cycle = cycle;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) @(negedge axi_clk);
    if (s_axi_bresp != 2'b00) begin
      report($sformatf("write %h answered %0d", address, s_axi_bresp));
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    read_cycle = cycle;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(negedge axi_clk);
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) begin
      report($sformatf("read %h answered %0d", address, s_axi_rresp));
    end
    @(negedge axi_clk);
  endtask

  task automatic read_expect(input logic [7:0] address, input string name, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      report($sformatf("%s %h, expected %h", name, data, expected));
    end
  endtask

  // Cases from the case file
  typedef struct {
    string  name;
    fault_t faults [MACROS];
    bit     faulty [MACROS];
    bit     forced;
    int     force_macro;
    int     force_word;
    int     force_bit;
  } case_t;

  case_t cases [$];

  function automatic fault_kind_e fault_kind(input string name, output bit known);
    known = 1'b1;
    case (name)
      "stuck": return STUCK;
      "no_rise": return NO_RISE;
      "no_fall": return NO_FALL;
      "decoder_also": return DECODER_ALSO;
      "decoder_instead": return DECODER_INSTEAD;
      "word_inversion": return WORD_INVERSION;
      "word_idempotent": return WORD_IDEMPOTENT;
      "word_state": return WORD_STATE;
      "bit_inversion": return BIT_INVERSION;
      "bit_idempotent": return BIT_IDEMPOTENT;
      "bit_state": return BIT_STATE;
      "mask_written": return MASK_WRITTEN;
      "mask_dropped": return MASK_DROPPED;
      "port1_stuck": return PORT1_STUCK;
      default: begin
        known = 1'b0;
        return FAULT_NONE;
      end
    endcase
  endfunction

  // Read the cases; lines that share a name make one case
  task automatic read_cases(input string path);
    int          file;
    int          line_number;
    int          fields;
    string       line;
    string       name;
    string       kind;
    int          macro;
    int          word;
    int          bit_index;
    int          other_word;
    int          other_bit;
    int          value;
    int          state;
    bit          known;
    bit          open;
    fault_t      fault;
    case_t       entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the case file %s", path);
      $finish;
    end
    line_number = 0;
    open = 1'b0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      fields = $sscanf(line, "%s %s %d %d %d %d %d %d %d", name, kind, macro, word, bit_index, other_word,
                       other_bit, value, state);
      if (fields <= 0 || name.getc(0) == "#") begin
        continue;
      end
      if (fields != 9) begin
        $error("%s line %0d: %0d fields of 9", path, line_number, fields);
        $finish;
      end
      if (!open || entry.name != name) begin
        if (open) begin
          cases.push_back(entry);
        end
        open = 1'b1;
        entry.name = name;
        entry.forced = 1'b0;
        foreach (entry.faulty[m]) begin
          entry.faulty[m] = 1'b0;
          entry.faults[m].kind = FAULT_NONE;
        end
      end
      if (kind == "none") begin
        continue;
      end
      if (kind == "force") begin
        if (macro < 0 || macro > 15 || word < 0 || word >= WORDS || bit_index < 0 || bit_index > 31) begin
          $error("%s line %0d: force out of range", path, line_number);
          $finish;
        end
        entry.forced = 1'b1;
        entry.force_macro = macro;
        entry.force_word = word;
        entry.force_bit = bit_index;
        continue;
      end
      fault.kind = fault_kind(kind, known);
      fault.word = word;
      fault.bit_index = bit_index;
      fault.other_word = other_word;
      fault.other_bit = other_bit;
      fault.value = value;
      fault.state = state;
      if (!known || macro < 0 || macro >= MACROS || entry.faulty[macro] || word < 0 || word >= WORDS
          || other_word < 0 || other_word >= WORDS || bit_index < 0 || bit_index > 31 || other_bit < 0
          || other_bit > 31 || ((fault.kind == MASK_WRITTEN || fault.kind == MASK_DROPPED) && bit_index > 3)) begin
        $error("%s line %0d: not a fault this bench can inject, or a second one on macro %0d", path, line_number,
               macro);
        $finish;
      end
      entry.faults[macro] = fault;
      entry.faulty[macro] = 1'b1;
    end
    $fclose(file);
    if (open) begin
      cases.push_back(entry);
    end
    if (cases.size() == 0) begin
      $error("no case in %s", path);
      $finish;
    end
  endtask

  // Reference: the March run on a copy of each faulty or forced macro. The
  // first failure is the failing read of the lowest step, and of the lowest
  // macro within that step.
  typedef struct {
    bit          fails;
    int          step;
    int          background;
    int          element;
    int          macro;
    int          address;
    int          bit_index;
    logic [31:0] expected;
    logic [31:0] read;
  } failure_t;

  function automatic int lowest_bit(input logic [31:0] word);
    for (int b = 0; b < 32; b++) begin
      if (word[b] !== 1'b0) begin
        return b;
      end
    end
    return -1;
  endfunction

  task automatic predict(input case_t entry, output failure_t first, output logic [9:0] map);
    faulty_memory copy;
    march_op_t    op;
    logic [31:0]  expected;
    logic [31:0]  word;
    bit           forced;

    first.fails = 1'b0;
    map = '0;
    for (int m = 0; m < MACROS; m++) begin
      forced = entry.forced && entry.force_macro == m;
      if (!entry.faulty[m] && !forced) begin
        continue;
      end
      copy = new(m);
      if (entry.faulty[m]) begin
        copy.fault = entry.faults[m];
      end
      copy.fill(PRESET);
      for (int n = 0; n < macro_ops(m); n++) begin
        op = march_op(m, n);
        if (op.write) begin
          copy.write(op.address, op.data, op.mask);
          continue;
        end
        expected = op.data;
        if (forced && op.address == entry.force_word) begin
          expected[entry.force_bit] = !expected[entry.force_bit];
        end
        word = copy.read(read_port(m), op.address);
        if (word !== expected) begin
          map[m] = 1'b1;
          if (!first.fails || op.step < first.step) begin
            first.fails = 1'b1;
            first.step = op.step;
            first.background = op.background;
            first.element = op.element;
            first.macro = m;
            first.address = op.address;
            first.bit_index = lowest_bit(word ^ expected);
            first.expected = expected;
            first.read = word;
          end
          break;
        end
      end
    end
  endtask

  function automatic int macro_lag(input int macro);
    return (macro < 8) ? macro % 4 : 4;
  endfunction

  // Reset the core alone
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  // Run one case from a core reset
  int passed = 0;
  int failed = 0;

  task automatic run_case(input case_t entry);
    int          errors_before;
    int          start;
    int          done_after;
    failure_t    first;
    logic [9:0]  map;
    logic [31:0] status;
    logic [31:0] fail_word;
    string       outcome;

    case_name = entry.name;
    errors_before = errors;
    $display("case %s", entry.name);
    core_reset();

    // Expect the core reset to clear the result
    read_expect(MBIST_STATUS, "MBIST_STATUS after the core reset", '0);
    read_expect(MBIST_FAIL, "MBIST_FAIL after the core reset", '0);
    read_expect(MBIST_EXPECTED, "MBIST_EXPECTED after the core reset", '0);
    read_expect(MBIST_READ, "MBIST_READ after the core reset", '0);

    // Set the faults and a known content
    for (int m = 0; m < MACROS; m++) begin
      memories[m].fault.kind = FAULT_NONE;
      if (entry.faulty[m]) begin
        memories[m].fault = entry.faults[m];
      end
      memories[m].fill(PRESET);
      memories[m].clear_trace();
    end
    predict(entry, first, map);

    // Start, with the force setting written ahead of START
    if (entry.forced) begin
      axi_write(MBIST_FORCE, {14'd0, 4'(entry.force_macro), 5'(entry.force_bit), 9'(entry.force_word)});
    end else begin
      axi_write(MBIST_FORCE, '0);
    end
    axi_write(MBIST_CTRL, {30'd0, entry.forced, 1'b0});
    axi_write(MBIST_CTRL, {30'd0, entry.forced, 1'b1});
    start = write_cycle;

    // Expect BUSY once the status has crossed
    repeat (64) @(posedge clk);
    axi_read(MBIST_STATUS, status);
    if (status[3:0] !== 4'b0001) begin
      report($sformatf("MBIST_STATUS %h %0d cycles after START, expected BUSY alone", status, read_cycle - start));
    end

    // Poll for DONE, from shortly before it is due
    wait (cycle >= start + TEST_CYCLES - 64);
    do begin
      axi_read(MBIST_STATUS, status);
      if (status[1] === 1'b1 && read_cycle - start <= TEST_CYCLES) begin
        report($sformatf("DONE read %0d cycles after START, before the test's %0d cycles", read_cycle - start,
                         TEST_CYCLES));
      end
      if (status[1] !== 1'b1 && read_cycle - start >= DONE_CYCLES) begin
        report($sformatf("DONE still 0 %0d cycles after START (MBIST_STATUS %h)", read_cycle - start, status));
        break;
      end
    end while (status[1] !== 1'b1);
    done_after = read_cycle - start;

    // Compare the result with the reference
    read_expect(MBIST_STATUS, "MBIST_STATUS", {6'd0, map, 12'd0, 1'b0, map == 0, 1'b1, 1'b0});
    if (first.fails) begin
      read_expect(MBIST_FAIL, "MBIST_FAIL", {1'b1, 13'd0, 4'(first.macro), 5'(first.bit_index), 9'(first.address)});
      read_expect(MBIST_EXPECTED, "MBIST_EXPECTED", first.expected);
      read_expect(MBIST_READ, "MBIST_READ", first.read);
    end else begin
      read_expect(MBIST_FAIL, "MBIST_FAIL", '0);
      read_expect(MBIST_EXPECTED, "MBIST_EXPECTED", '0);
      read_expect(MBIST_READ, "MBIST_READ", '0);
    end

    // Expect TESTED, then clear it
    axi_read(IRQ_STATUS, status);
    if (status[2] !== 1'b1) begin
      report($sformatf("IRQ_STATUS %h after DONE, expected TESTED", status));
    end
    axi_write(IRQ_STATUS, 32'h4);

    // Hold the faults to what the specification claims
    axi_read(MBIST_STATUS, status);
    for (int m = 0; m < MACROS; m++) begin
      if (entry.faulty[m] && status[16 + m] !== 1'b1) begin
        report($sformatf("the fault on macro %0d went undetected (FAIL_MAP %h, PASS %b), where every fault of the case must be found",
                         m, status[25:16], status[2]));
      end
      if (entry.faulty[m] && !map[m]) begin
        report($sformatf("the reference March misses the fault on macro %0d", m));
      end
    end

    // Expect each macro to have seen exactly the test's operations
    for (int m = 0; m < MACROS; m++) begin
      if (memories[m].deviations > 0) begin
        report($sformatf("macro %0d, %0d accesses off the test, first at %s", m, memories[m].deviations,
                         memories[m].first_deviation));
      end else if (memories[m].accesses != macro_ops(m)) begin
        report($sformatf("macro %0d saw %0d accesses, expected %0d", m, memories[m].accesses, macro_ops(m)));
      end
      if (memories[m].late > 0) begin
        report($sformatf("macro %0d, %0d accesses out of step, first at %s", m, memories[m].late,
                         memories[m].first_late));
      end
    end

    // Expect bank 0 to take step 0 at the fourth clk edge after the START write: the core takes START
    // at the second, issues the step in the next cycle, and column 0 registers it a cycle later
    if (memories[0].timed && memories[0].lag - start != 4) begin
      report($sformatf("macro 0 takes step 0 %0d clk edges after the START write, expected 4",
                       memories[0].lag - start));
    end

    // Expect bank b to take each step b cycles after bank 0, and the prior macros 4 cycles after
    for (int m = 1; m < MACROS; m++) begin
      if (memories[m].timed && memories[0].timed && memories[m].lag - memories[0].lag != macro_lag(m)) begin
        report($sformatf("macro %0d takes its steps %0d cycles after macro 0, expected %0d", m,
                         memories[m].lag - memories[0].lag, macro_lag(m)));
      end
    end

    if (first.fails) begin
      outcome = $sformatf("first failure macro %0d address %0d bit %0d in step %0d, background %0d M%0d, map %h",
                          first.macro, first.address, first.bit_index, first.step, first.background,
                          first.element, map);
    end else begin
      outcome = "pass";
    end
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s: %s, DONE read %0d cycles after START", entry.name, outcome, done_after);
    end else begin
      failed++;
      $display("FAIL %s: reference %s, %0d errors", entry.name, outcome, errors - errors_before);
    end
  endtask

  initial begin
    string path;
    int    last_prior;
    int    last_store;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cell_valid = 1'b0;
    cell_data = '0;
    prior_valid = 1'b0;
    prior_data = '0;
    eq_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    if (!$value$plusargs("cases=%s", path)) begin
      $error("no case file, give +cases=FILE");
      $finish;
    end
    read_cases(path);

    // Hold the reference to the test's length
    last_prior = march_op(9, PRIOR_OPS - 1).step;
    last_store = march_op(3, STORE_OPS - 1).step;
    if (last_prior != TEST_STEPS - 1 || last_store != TEST_STEPS - 2049) begin
      $error("the reference March ends in step %0d on the prior macros and %0d on bank 3, expected %0d and %0d",
             last_prior, last_store, TEST_STEPS - 1, TEST_STEPS - 2049);
      $finish;
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // List the macros by the path that each model found
    for (int m = 0; m < MACROS; m++) begin
      if (memories[m] == null) begin
        $error("macro %0d (%s) was not found", m, macro_suffix(m));
        $finish;
      end
      $display("macro %0d is %s", m, macro_paths[m]);
    end
    sram_checks_on = 1'b1;

    foreach (cases[i]) begin
      run_case(cases[i]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
