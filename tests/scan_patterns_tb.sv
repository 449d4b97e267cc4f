// Scan pattern bench

`timescale 1ns/1ps

module scan_patterns_tb;

  localparam int CYCLE_NS = 50;
  localparam int INPUT_NS = 0;
  localparam int STROBE_NS = 20;
  localparam int PULSE_NS = 25;
  localparam int REPORT_LIMIT = 8;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic cell_valid;
  logic [63:0] cell_data;
  logic prior_valid;
  logic [47:0] prior_data;
  logic eq_ready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_rready;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;

  logic cell_ready;
  logic prior_ready;
  logic eq_valid;
  logic [39:0] eq_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;
  logic [7:0] scan_out;

  gibli_eq dut (.*);

  // Flat views of the ports, in the order of the port lists below
  localparam string INPUT_PORTS = {"clk:1 axi_clk:1 rst_n:1 axi_rst_n:1 cell_valid:1 cell_data:64 ",
                                   "prior_valid:1 prior_data:48 eq_ready:1 s_axi_awaddr:8 s_axi_awvalid:1 ",
                                   "s_axi_wdata:32 s_axi_wstrb:4 s_axi_wvalid:1 s_axi_bready:1 s_axi_araddr:8 ",
                                   "s_axi_arvalid:1 s_axi_rready:1 test_mode:1 scan_en:1 scan_in:8"};
  localparam string OUTPUT_PORTS = {"cell_ready:1 prior_ready:1 eq_valid:1 eq_data:40 s_axi_awready:1 ",
                                    "s_axi_wready:1 s_axi_bresp:2 s_axi_bvalid:1 s_axi_arready:1 ",
                                    "s_axi_rdata:32 s_axi_rresp:2 s_axi_rvalid:1 irq:1 scan_out:8"};
  localparam int INPUT_WIDTH = 186;
  localparam int OUTPUT_WIDTH = 93;

  logic [INPUT_WIDTH-1:0] stimulus;
  wire [OUTPUT_WIDTH-1:0] response;

  assign {clk, axi_clk, rst_n, axi_rst_n, cell_valid, cell_data, prior_valid, prior_data, eq_ready,
          s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready, s_axi_araddr,
          s_axi_arvalid, s_axi_rready, test_mode, scan_en, scan_in} = stimulus;
  assign response = {cell_ready, prior_ready, eq_valid, eq_data, s_axi_awready, s_axi_wready, s_axi_bresp,
                     s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, irq, scan_out};

  // Pattern file contents
  typedef struct {
    int index;
    bit shift;
    bit pulse_clk;
    bit pulse_axi_clk;
    string clocks;
    string loads[];
    string inputs;
    string outputs;
    string unloads[];
  } pattern_t;

  int input_bit[string];
  int output_bit[string];
  int file_inputs[$];
  int file_outputs[$];
  string file_output_names[$];
  int constant_bit[$];
  logic constant_value[$];
  int chains;
  int load_cycles;
  int chain_length[];
  int chain_scan_in[];
  int chain_scan_out[];
  string shift_inputs;
  int pattern_count;
  pattern_t patterns[$];

  string file_name;
  int file;
  int line_number;
  string line;

  int first_pattern;
  int last_pattern;
  int clk_bit;
  int axi_clk_bit;
  int scan_en_bit;

  // Results
  int compared[];
  int wrong[];
  int unknown[];
  int total_compared;
  int total_wrong;
  int total_unknown;
  int failing_patterns;
  int reported;
  int report_limit;

  task automatic fail(string message);
    $display("scan_patterns: %s", message);
    $display("SCAN_PATTERNS FAIL error %s", message);
    $fatal(1, "scan pattern bench stopped");
  endtask

  task automatic fail_line(string message);
    fail($sformatf("%s:%0d: %s", file_name, line_number, message));
  endtask

  // Build a name table from a port list
  function automatic void name_ports(string ports, int width, ref int names[string]);
    int position = 0;
    int offset = width;
    while (position < ports.len()) begin
      int stop = position;
      int colon;
      string name;
      int bits;
      while (stop < ports.len() && ports[stop] != " ")
        stop++;
      colon = position;
      while (ports[colon] != ":")
        colon++;
      name = ports.substr(position, colon - 1);
      bits = ports.substr(colon + 1, stop - 1).atoi();
      offset -= bits;
      if (bits == 1)
        names[name] = offset;
      else
        for (int b = 0; b < bits; b++)
          names[$sformatf("%s[%0d]", name, b)] = offset + b;
      position = stop + 1;
    end
    if (offset != 0)
      $fatal(1, "port list widths do not add up to %0d", width);
  endfunction

  // Split a line into words
  function automatic void split(string text, ref string words[$]);
    int position = 0;
    words.delete();
    while (position < text.len()) begin
      int stop;
      while (position < text.len() && text[position] == " ")
        position++;
      stop = position;
      while (stop < text.len() && text[stop] != " ")
        stop++;
      if (stop > position)
        words.push_back(text.substr(position, stop - 1));
      position = stop;
    end
  endfunction

  // Read the next line that is not blank or a comment
  function automatic bit next_line();
    while (!$feof(file)) begin
      int hash;
      line = "";
      if ($fgets(line, file) == 0)
        return 0;
      line_number++;
      hash = 0;
      while (hash < line.len() && line[hash] != "#")
        hash++;
      if (hash < line.len())
        line = hash == 0 ? "" : line.substr(0, hash - 1);
      while (line.len() > 0 && (line[line.len() - 1] inside {" ", "\n", "\r", "\t"}))
        line = line.substr(0, line.len() - 2);
      if (line.len() > 0)
        return 1;
    end
    return 0;
  endfunction

  task automatic expect_line(string what);
    if (!next_line())
      fail_line($sformatf("the file ends where %s is expected", what));
  endtask

  task automatic check_string(string text, int length, string allowed, string what);
    if (text.len() != length)
      fail_line($sformatf("%s has %0d characters, %0d expected", what, text.len(), length));
    for (int i = 0; i < length; i++) begin
      bit found = 0;
      for (int a = 0; a < allowed.len(); a++)
        if (text[i] == allowed[a])
          found = 1;
      if (!found)
        fail_line($sformatf("%s has '%s' at %0d", what, text.substr(i, i), i));
    end
  endtask

  // Read the header
  task automatic read_header();
    string words[$];
    string word;
    int value;
    int longest;

    expect_line("the format line");
    if (line != "format gibli-scan-patterns 1")
      fail_line($sformatf("unknown format '%s'", line));
    expect_line("the design line");
    if (line != "design gibli_eq")
      fail_line($sformatf("the file is not for gibli_eq: '%s'", line));
    expect_line("the cycle line");
    if (line != $sformatf("cycle %0d input %0d strobe %0d pulse %0d %0d", CYCLE_NS, INPUT_NS, STROBE_NS, PULSE_NS,
                          CYCLE_NS))
      fail_line($sformatf("the bench runs only the 50 ns protocol, not '%s'", line));

    expect_line("load_cycles");
    while (line.substr(0, 8) == "constant ") begin
      split(line, words);
      if (words.size() != 3 || !input_bit.exists(words[1]) || !(words[2] inside {"0", "1"}))
        fail_line($sformatf("bad constant '%s'", line));
      constant_bit.push_back(input_bit[words[1]]);
      constant_value.push_back(words[2] == "1");
      expect_line("load_cycles");
    end
    if (!input_bit.exists("test_mode") || !(input_bit["test_mode"] inside {constant_bit}))
      fail_line("test_mode is not held constant");

    split(line, words);
    if (words.size() != 2 || words[0] != "load_cycles")
      fail_line($sformatf("'%s' where load_cycles is expected", line));
    load_cycles = words[1].atoi();

    // Chains
    chains = 0;
    longest = 0;
    expect_line("a chain");
    while (line.substr(0, 5) == "chain ") begin
      split(line, words);
      if (words.size() != 6 || words[1].atoi() != chains || words[1] != $sformatf("%0d", chains))
        fail_line($sformatf("chain %0d is expected, not '%s'", chains, line));
      if (words[2] != $sformatf("scan_in[%0d]", chains) || words[3] != $sformatf("scan_out[%0d]", chains))
        fail_line($sformatf("chain %0d is not on scan_in[%0d] and scan_out[%0d]", chains, chains, chains));
      if (!(words[5] inside {"clk", "axi_clk"}))
        fail_line($sformatf("chain %0d has clock '%s'", chains, words[5]));
      chain_length = new[chains + 1](chain_length);
      chain_scan_in = new[chains + 1](chain_scan_in);
      chain_scan_out = new[chains + 1](chain_scan_out);
      chain_length[chains] = words[4].atoi();
      chain_scan_in[chains] = input_bit[words[2]];
      chain_scan_out[chains] = output_bit[words[3]];
      if (chain_length[chains] < 1)
        fail_line($sformatf("chain %0d has length '%s'", chains, words[4]));
      if ($value$plusargs($sformatf("length%0d=%%d", chains), value) && value != chain_length[chains])
        fail_line($sformatf("chain %0d has %0d flip-flops in the netlist and %0d in the file", chains, value,
                            chain_length[chains]));
      if (chain_length[chains] > longest)
        longest = chain_length[chains];
      chains++;
      expect_line("the inputs");
    end
    if (chains != $bits(dut.scan_out))
      fail_line($sformatf("%0d chains for a scan_out of %0d bits", chains, $bits(dut.scan_out)));
    if (load_cycles != longest)
      fail_line($sformatf("load_cycles is %0d but the longest chain has %0d", load_cycles, longest));

    // Port orders
    split(line, words);
    if (words.size() < 2 || words[0] != "inputs" || words[1].atoi() != words.size() - 2)
      fail_line("the inputs line does not give its count and names");
    for (int i = 2; i < words.size(); i++) begin
      if (!input_bit.exists(words[i]))
        fail_line($sformatf("%s is not an input of gibli_eq", words[i]));
      file_inputs.push_back(input_bit[words[i]]);
    end
    expect_line("the outputs");
    split(line, words);
    if (words.size() < 2 || words[0] != "outputs" || words[1].atoi() != words.size() - 2)
      fail_line("the outputs line does not give its count and names");
    for (int i = 2; i < words.size(); i++) begin
      if (!output_bit.exists(words[i]))
        fail_line($sformatf("%s is not an output of gibli_eq", words[i]));
      file_outputs.push_back(output_bit[words[i]]);
      file_output_names.push_back(words[i]);
    end

    // Shift values, with S on exactly the scan inputs
    expect_line("shift_inputs");
    split(line, words);
    if (words.size() != 2 || words[0] != "shift_inputs")
      fail_line($sformatf("'%s' where shift_inputs is expected", line));
    shift_inputs = words[1];
    check_string(shift_inputs, file_inputs.size(), "01S", "shift_inputs");
    for (int i = 0; i < file_inputs.size(); i++)
      if ((shift_inputs[i] == "S") != (file_inputs[i] inside {chain_scan_in}))
        fail_line($sformatf("shift_inputs has '%s' at %0d", shift_inputs.substr(i, i), i));
    check_protocol(shift_inputs, 1'b1, "shift_inputs");

    expect_line("the pattern count");
    split(line, words);
    if (words.size() != 2 || words[0] != "patterns" || words[1] != $sformatf("%0d", words[1].atoi()))
      fail_line($sformatf("'%s' where the pattern count is expected", line));
    pattern_count = words[1].atoi();
  endtask

  // Read one pattern block, skipping those outside the range
  task automatic read_pattern(int index);
    string words[$];
    pattern_t pattern;
    bit keep = index >= first_pattern && index <= last_pattern;
    int chain;

    expect_line($sformatf("pattern %0d", index));
    split(line, words);
    if (words.size() != 4 || words[0] != "pattern" || words[1] != $sformatf("%0d", index))
      fail_line($sformatf("pattern %0d is expected, not '%s'", index, line));
    if (!keep) begin
      do
        expect_line("end");
      while (line != "end");
      return;
    end

    pattern.index = index;
    if (!(words[2] inside {"shift", "capture"}))
      fail_line($sformatf("pattern %0d has kind '%s'", index, words[2]));
    pattern.shift = words[2] == "shift";
    if (!(words[3] inside {"clk", "axi_clk", "clk,axi_clk"}))
      fail_line($sformatf("pattern %0d has clocks '%s'", index, words[3]));
    pattern.clocks = words[3];
    pattern.pulse_clk = words[3] != "axi_clk";
    pattern.pulse_axi_clk = words[3] != "clk";
    pattern.loads = new[chains];
    pattern.unloads = new[chains];

    for (chain = 0; chain < chains; chain++) begin
      expect_line("a load");
      split(line, words);
      if (words.size() != 3 || words[0] != "load" || words[1] != $sformatf("%0d", chain))
        fail_line($sformatf("load %0d is expected", chain));
      check_string(words[2], chain_length[chain], "01", $sformatf("load %0d", chain));
      pattern.loads[chain] = words[2];
    end

    expect_line("the inputs");
    split(line, words);
    if (words.size() != 2 || words[0] != "input")
      fail_line("input is expected");
    check_string(words[1], file_inputs.size(), "01", "input");
    pattern.inputs = words[1];

    expect_line("the outputs");
    split(line, words);
    if (words.size() != 2 || words[0] != "output")
      fail_line("output is expected");
    check_string(words[1], file_outputs.size(), "01X", "output");
    pattern.outputs = words[1];

    for (chain = 0; chain < chains; chain++) begin
      expect_line("an unload");
      split(line, words);
      if (words.size() != 3 || words[0] != "unload" || words[1] != $sformatf("%0d", chain))
        fail_line($sformatf("unload %0d is expected", chain));
      check_string(words[2], chain_length[chain], "01X", $sformatf("unload %0d", chain));
      pattern.unloads[chain] = words[2];
    end

    expect_line("end");
    if (line != "end")
      fail_line("end is expected");

    check_protocol(pattern.inputs, pattern.shift, $sformatf("pattern %0d", index));
    patterns.push_back(pattern);
  endtask

  // The protocol drives the clocks, scan_en and the constants itself, so the file must agree
  task automatic check_protocol(string values, logic scan_enable, string what);
    for (int i = 0; i < file_inputs.size(); i++) begin
      logic value = values[i] == "1";
      if (file_inputs[i] inside {clk_bit, axi_clk_bit} && value !== 1'b0)
        fail_line($sformatf("%s holds a clock port at 1", what));
      if (file_inputs[i] == scan_en_bit && value !== scan_enable)
        fail_line($sformatf("%s sets scan_en to %b", what, value));
      foreach (constant_bit[k])
        if (file_inputs[i] == constant_bit[k] && value !== constant_value[k])
          fail_line($sformatf("%s changes a constant input", what));
    end
  endtask

  // Drive inputs from a file string, the constants on top
  function automatic void apply(string values);
    foreach (file_inputs[i])
      if (values[i] != "S" && !(file_inputs[i] inside {clk_bit, axi_clk_bit, scan_en_bit}))
        stimulus[file_inputs[i]] = values[i] == "1";
    foreach (constant_bit[k])
      stimulus[constant_bit[k]] = constant_value[k];
  endfunction

  // Compare one strobed bit, chain -1 for an output
  function automatic void compare(logic value, byte expected, int slot, int chain, int position);
    string where;
    if (expected == "X")
      return;
    compared[slot]++;
    if (value === (expected == "1"))
      return;
    if ($isunknown(value))
      unknown[slot]++;
    else
      wrong[slot]++;
    where = chain < 0 ? {"output:", file_output_names[position]} : $sformatf("unload:%0d:%0d", chain, position);
    if (reported++ < report_limit)
      $display("scan_patterns: mismatch pattern %0d %s expected %s got %b", patterns[slot].index, where,
               expected == "1" ? "1" : "0", value);
  endfunction

  // Load the next pattern while the last one unloads
  task automatic shift_chains(int next, int last);
    apply(shift_inputs);
    stimulus[scan_en_bit] = 1'b1;
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        int offset = cycle - (load_cycles - chain_length[chain]);
        stimulus[chain_scan_in[chain]] = next >= 0 && offset >= 0 ? patterns[next].loads[chain][offset] == "1" : 1'b0;
      end
      #(STROBE_NS - INPUT_NS);
      if (last >= 0)
        for (int chain = 0; chain < chains; chain++)
          if (cycle < chain_length[chain])
            compare(response[chain_scan_out[chain]], patterns[last].unloads[chain][cycle], last, chain, cycle);
      #(PULSE_NS - STROBE_NS);
      stimulus[clk_bit] = 1'b1;
      stimulus[axi_clk_bit] = 1'b1;
      #(CYCLE_NS - PULSE_NS);
      stimulus[clk_bit] = 1'b0;
      stimulus[axi_clk_bit] = 1'b0;
    end
  endtask

  // Capture: one cycle for the clock gates to settle, then the strobe and the pulse
  task automatic capture(int slot);
    apply(patterns[slot].inputs);
    stimulus[scan_en_bit] = patterns[slot].shift;
    #CYCLE_NS;
    #(STROBE_NS - INPUT_NS);
    foreach (file_outputs[i])
      compare(response[file_outputs[i]], patterns[slot].outputs[i], slot, -1, i);
    #(PULSE_NS - STROBE_NS);
    stimulus[clk_bit] = patterns[slot].pulse_clk;
    stimulus[axi_clk_bit] = patterns[slot].pulse_axi_clk;
    #(CYCLE_NS - PULSE_NS);
    stimulus[clk_bit] = 1'b0;
    stimulus[axi_clk_bit] = 1'b0;
  endtask

  // Sum up a pattern once its unload is done
  task automatic close_pattern(int slot);
    $display("scan_patterns: pattern %0d %s %s compared %0d wrong %0d unknown %0d%s", patterns[slot].index,
             patterns[slot].shift ? "shift" : "capture", patterns[slot].clocks, compared[slot], wrong[slot],
             unknown[slot], wrong[slot] + unknown[slot] > 0 ? " FAIL" : "");
    total_compared += compared[slot];
    total_wrong += wrong[slot];
    total_unknown += unknown[slot];
    if (wrong[slot] + unknown[slot] > 0)
      failing_patterns++;
  endtask

  initial begin
    int run;

    stimulus = '0;
    name_ports(INPUT_PORTS, INPUT_WIDTH, input_bit);
    name_ports(OUTPUT_PORTS, OUTPUT_WIDTH, output_bit);
    clk_bit = input_bit["clk"];
    axi_clk_bit = input_bit["axi_clk"];
    scan_en_bit = input_bit["scan_en"];

    // Read the file
    if (!$value$plusargs("patterns=%s", file_name))
      fail("no pattern file, give +patterns=FILE");
    file = $fopen(file_name, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", file_name));
    first_pattern = 0;
    last_pattern = -1;
    void'($value$plusargs("first=%d", first_pattern));
    void'($value$plusargs("last=%d", last_pattern));
    report_limit = REPORT_LIMIT;
    void'($value$plusargs("report=%d", report_limit));
    read_header();
    if (last_pattern < 0)
      last_pattern = pattern_count - 1;
    if (first_pattern < 0 || first_pattern > last_pattern || last_pattern >= pattern_count)
      fail($sformatf("patterns %0d to %0d are not in a file of %0d", first_pattern, last_pattern, pattern_count));
    for (int index = 0; index < pattern_count; index++)
      read_pattern(index);
    if (next_line())
      fail_line($sformatf("'%s' follows the last pattern", line));
    $fclose(file);
    run = patterns.size();
    compared = new[run];
    wrong = new[run];
    unknown = new[run];
    $display("scan_patterns: %s, patterns %0d to %0d of %0d, %0d chains, %0d load cycles", file_name,
             first_pattern, last_pattern, pattern_count, chains, load_cycles);

    // Each load goes in while the pattern before unloads, zeros after the last
    apply(shift_inputs);
    for (int slot = 0; slot <= run; slot++) begin
      shift_chains(slot < run ? slot : -1, slot - 1);
      if (slot > 0)
        close_pattern(slot - 1);
      if (slot < run)
        capture(slot);
    end

    // Summary
    if (total_compared == 0)
      fail("no bit was compared");
    if (failing_patterns == 0)
      $display("SCAN_PATTERNS PASS patterns %0d bits %0d wrong 0 unknown 0 failing 0", run, total_compared);
    else begin
      $display("SCAN_PATTERNS FAIL patterns %0d bits %0d wrong %0d unknown %0d failing %0d", run, total_compared,
               total_wrong, total_unknown, failing_patterns);
      $error("scan patterns mismatch");
    end
    $finish;
  end

endmodule
