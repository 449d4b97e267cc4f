// Kit wrapper bench

`timescale 1ns / 1ps

module gibli_kit_tb;

  localparam realtime HALF_PERIOD = 6.667ns;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;

  logic        sp_select = 1'b0;
  logic        sp_write = 1'b0;
  logic [8:0]  sp_address = '0;
  logic [31:0] sp_write_data = '0;
  logic [31:0] sp_read_data;

  logic        dp_write_select = 1'b0;
  logic [8:0]  dp_write_address = '0;
  logic [31:0] dp_write_data = '0;
  logic [3:0]  dp_write_mask = '0;
  logic        dp_read_select = 1'b0;
  logic [8:0]  dp_read_address = '0;
  logic [31:0] dp_read_data;

  // twins of both wrappers, whose inputs differ from the reference ones in the flipped bits
  logic [42:0] sp_flip = '0;
  logic [42:0] sp_twin_inputs;
  logic [31:0] sp_twin_read_data;
  logic [55:0] dp_flip = '0;
  logic [55:0] dp_twin_inputs;
  logic [31:0] dp_twin_read_data;

  logic        gate_enable = 1'b0;
  logic        gate_test_enable = 1'b0;
  logic        gated_clk;

  // reference contents and expected read data
  logic [31:0] sp_memory [512];
  logic [31:0] dp_memory [512];
  logic        sp_read_stage = 1'b0;
  logic [31:0] sp_read_word;
  logic [31:0] sp_expected;
  logic        sp_expected_valid = 1'b0;
  logic        dp_read_stage = 1'b0;
  logic [31:0] dp_read_word;
  logic [31:0] dp_expected;
  logic        dp_expected_valid = 1'b0;

  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;
  int          gated_edges = 0;
  logic [31:0] signature = 32'h1;
  logic [31:0] random_state = 32'h1234_5678;

  // SRAM shadow and hold checks
  logic        sp_folded = 1'b0;
  logic        dp_folded = 1'b0;
  logic [79:0] sp_change [43];
  bit          sp_change_seen [43];
  logic [79:0] dp_change [56];
  bit          dp_change_seen [56];
  logic        twins_same = 1'b0;
  logic        inputs_same = 1'b0;
  logic        test_mode_last = 1'b0;
  int          twin_checks = 0;
  logic        sp_hold_check = 1'b0;
  logic [31:0] sp_held;
  logic        dp_hold_check = 1'b0;
  logic [31:0] dp_held;
  int          hold_checks = 0;

  always #(HALF_PERIOD) clk = !clk;

  gibli_sram_sp u_sp (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (sp_select),
    .write      (sp_write),
    .address    (sp_address),
    .write_data (sp_write_data),
    .read_data  (sp_read_data)
  );

  gibli_sram_dp u_dp (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_select  (dp_write_select),
    .write_address (dp_write_address),
    .write_data    (dp_write_data),
    .write_mask    (dp_write_mask),
    .read_select   (dp_read_select),
    .read_address  (dp_read_address),
    .read_data     (dp_read_data)
  );

  assign sp_twin_inputs = {sp_write_data, sp_address, sp_write, sp_select} ^ sp_flip;
  assign dp_twin_inputs = {dp_write_data, dp_write_mask, dp_write_address, dp_write_select, dp_read_address,
                           dp_read_select} ^ dp_flip;

  gibli_sram_sp u_sp_twin (
    .clk        (clk),
    .test_mode  (test_mode),
    .select     (sp_twin_inputs[0]),
    .write      (sp_twin_inputs[1]),
    .address    (sp_twin_inputs[10:2]),
    .write_data (sp_twin_inputs[42:11]),
    .read_data  (sp_twin_read_data)
  );

  gibli_sram_dp u_dp_twin (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_select  (dp_twin_inputs[10]),
    .write_address (dp_twin_inputs[19:11]),
    .write_data    (dp_twin_inputs[55:24]),
    .write_mask    (dp_twin_inputs[23:20]),
    .read_select   (dp_twin_inputs[0]),
    .read_address  (dp_twin_inputs[9:1]),
    .read_data     (dp_twin_read_data)
  );

  gibli_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  function automatic logic [31:0] pattern(input int address, input int round);
    return 32'(address) * 32'h9E37_79B1 ^ 32'(round) * 32'h85EB_CA6B ^ 32'h5A5A_0F0F;
  endfunction

  function automatic logic [31:0] apply_mask(input logic [31:0] old_word, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] word;
    word = old_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        word[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return word;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Model both memories
  always @(posedge clk) begin
    cycle <= cycle + 1;
    sp_read_stage <= sp_select && !sp_write;
    sp_read_word <= sp_memory[sp_address];
    if (sp_read_stage) begin
      sp_expected <= sp_read_word;
      sp_expected_valid <= 1'b1;
    end
    if (sp_select && sp_write) begin
      sp_memory[sp_address] <= sp_write_data;
    end
    dp_read_stage <= dp_read_select;
    dp_read_word <= dp_memory[dp_read_address];
    if (dp_read_stage) begin
      dp_expected <= dp_read_word;
      dp_expected_valid <= 1'b1;
    end
    if (dp_write_select) begin
      dp_memory[dp_write_address] <= apply_mask(dp_memory[dp_write_address], dp_write_data, dp_write_mask);
    end

    // Note when the read flip-flops take the folded inputs instead
    if (sp_read_stage) begin
      sp_folded <= 1'b0;
    end else if (test_mode) begin
      sp_folded <= 1'b1;
    end
    if (dp_read_stage) begin
      dp_folded <= 1'b0;
    end else if (test_mode) begin
      dp_folded <= 1'b1;
    end
  end

  // Compare read data every cycle, except while the flip-flops hold folded inputs
  always @(posedge clk) begin
    if (sp_expected_valid && !sp_folded) begin
      check(sp_read_data === sp_expected, $sformatf("sp read %h, expected %h", sp_read_data, sp_expected));
      signature = {signature[30:0], signature[31]} ^ sp_read_data;
    end
    if (dp_expected_valid && !dp_folded) begin
      check(dp_read_data === dp_expected, $sformatf("dp read %h, expected %h", dp_read_data, dp_expected));
      signature = {signature[30:0], signature[31]} ^ dp_read_data;
    end
  end

  // Note the edges at which both copies of a wrapper must hold the same folded word
  always @(posedge clk) begin
    inputs_same <= sp_flip == '0 && dp_flip == '0;
    test_mode_last <= test_mode;
    twins_same <= test_mode && test_mode_last && sp_flip == '0 && dp_flip == '0 && inputs_same
                  && !sp_read_stage && !dp_read_stage;
    sp_hold_check <= !test_mode && !sp_read_stage;
    sp_held <= sp_read_data;
    dp_hold_check <= !test_mode && !dp_read_stage;
    dp_held <= dp_read_data;
  end

  // Expect one folded word from both copies of a wrapper in test mode,
  // whatever their macros hold, and no change without a read outside it
  always @(negedge clk) begin
    if (twins_same) begin
      twin_checks++;
      check(sp_read_data === sp_twin_read_data, $sformatf("sp shadow %h, twin %h", sp_read_data, sp_twin_read_data));
      check(dp_read_data === dp_twin_read_data, $sformatf("dp shadow %h, twin %h", dp_read_data, dp_twin_read_data));
    end
    if (sp_hold_check || dp_hold_check) begin
      hold_checks++;
    end
    if (sp_hold_check && sp_read_data !== sp_held) begin
      check(1'b0, $sformatf("sp read data went from %h to %h without a read", sp_held, sp_read_data));
    end
    if (dp_hold_check && dp_read_data !== dp_held) begin
      check(1'b0, $sformatf("dp read data went from %h to %h without a read", dp_held, dp_read_data));
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sp_select = 1'b0;
      sp_write = 1'b0;
      dp_write_select = 1'b0;
      dp_read_select = 1'b0;
    end
  endtask

  task automatic sp_access(input bit write, input int address, input logic [31:0] data);
    @(negedge clk);
    sp_select = 1'b1;
    sp_write = write;
    sp_address = 9'(address);
    sp_write_data = data;
    dp_write_select = 1'b0;
    dp_read_select = 1'b0;
  endtask

  task automatic dp_access(input bit write, input int write_address, input logic [31:0] data, input logic [3:0] mask,
                           input bit read, input int read_address);
    @(negedge clk);
    sp_select = 1'b0;
    dp_write_select = write;
    dp_write_address = 9'(write_address);
    dp_write_data = data;
    dp_write_mask = mask;
    dp_read_select = read;
    dp_read_address = 9'(read_address);
  endtask

  // Check the latency of one read directly
  task automatic latency_probe(input int address);
    logic [31:0] previous;
    logic [31:0] want;
    idle(3);
    previous = sp_read_data;
    want = sp_memory[address];
    sp_access(1'b0, address, '0);
    idle(1);
    @(posedge clk);
    check(sp_read_data === previous, "sp data changed one cycle after the read");
    @(posedge clk);
    check(sp_read_data === want, "sp data missing two cycles after the read");
    idle(4);
    check(sp_read_data === want, "sp data not held");
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return {random_state[31:16], random_state[15:0] ^ random_state[31:16] * 16'h9E37};
  endfunction

  // Drive every input of both wrappers from the random stream, within
  // addresses 0 to 63 and with the dual-port read never on the written word
  task automatic random_access(input bit reads);
    logic [31:0] choice;
    @(negedge clk);
    choice = random_word();
    sp_select = choice[0] || choice[1];
    sp_write = choice[2] || !reads;
    sp_address = 9'(choice[13:8]);
    sp_write_data = random_word();
    dp_write_select = choice[3];
    dp_write_address = 9'(choice[19:14]);
    dp_write_data = random_word();
    dp_write_mask = choice[7:4];
    dp_read_select = reads && choice[20];
    dp_read_address = 9'(choice[26:21]);
    if (dp_read_address == dp_write_address) begin
      dp_read_address = 9'((dp_read_address + 9'd1) % 64);
    end
  endtask

  function automatic string sp_input_name(input int index);
    if (index == 0) return "select";
    if (index == 1) return "write";
    if (index <= 10) return $sformatf("address[%0d]", index - 2);
    return $sformatf("write_data[%0d]", index - 11);
  endfunction

  function automatic string dp_input_name(input int index);
    if (index == 0) return "read_select";
    if (index <= 9) return $sformatf("read_address[%0d]", index - 1);
    if (index == 10) return "write_select";
    if (index <= 19) return $sformatf("write_address[%0d]", index - 11);
    if (index <= 23) return $sformatf("write_mask[%0d]", index - 20);
    return $sformatf("write_data[%0d]", index - 24);
  endfunction

  // The dual-port wrapper keeps its port-0 byte beside the write pins, so
  // the chains observe it there, and its read flip-flops take the port-1
  // inputs
  function automatic logic [39:0] dp_observed();
    return {u_dp.write_shadow ^ u_dp_twin.write_shadow, dp_read_data ^ dp_twin_read_data};
  endfunction

  // Give one input of one wrapper's twin the other value for one cycle in
  // test mode. The change must show in the two captures that follow, and,
  // since the inputs are added bitwise, as the same change in every trial
  // of that input. A select that makes one copy read is only seen to show.
  task automatic flip_trial(input bit dual, input int index, input bit value);
    logic [55:0] base;
    logic [79:0] change;
    string       name;
    bit          reads;
    @(negedge clk);
    base = {random_word(), random_word()} & ~56'h0E_0780;
    sp_select = 1'b0;
    sp_write = base[1];
    sp_address = base[10:2];
    sp_write_data = base[42:11];
    dp_write_select = 1'b0;
    dp_write_address = base[19:11];
    dp_write_data = base[55:24];
    dp_write_mask = base[23:20];
    dp_read_select = 1'b0;
    dp_read_address = base[9:1];
    if (dual) begin
      {dp_write_data, dp_write_mask, dp_write_address, dp_write_select, dp_read_address, dp_read_select} =
        {dp_write_data, dp_write_mask, dp_write_address, dp_write_select, dp_read_address, dp_read_select}
        & ~(56'd1 << index) | 56'(value) << index;
      dp_flip = 56'd1 << index;
      name = $sformatf("dp %s", dp_input_name(index));
      reads = index == 0;
    end else begin
      {sp_write_data, sp_address, sp_write, sp_select} =
        {sp_write_data, sp_address, sp_write, sp_select} & ~(43'd1 << index) | 43'(value) << index;
      sp_flip = 43'd1 << index;
      name = $sformatf("sp %s", sp_input_name(index));
      reads = index == 0 && !sp_write;
    end
    @(negedge clk);
    change[79:40] = dual ? dp_observed() : {8'd0, sp_read_data ^ sp_twin_read_data};
    sp_flip = '0;
    dp_flip = '0;
    sp_select = 1'b0;
    dp_write_select = 1'b0;
    dp_read_select = 1'b0;
    @(negedge clk);
    change[39:0] = dual ? dp_observed() : {8'd0, sp_read_data ^ sp_twin_read_data};
    check(change != '0, $sformatf("%s at %0d on the twin left the shadow unchanged", name, !value));
    if (!reads) begin
      check(!$isunknown(change), $sformatf("%s at %0d on the twin: shadows differ in %h", name, !value, change));
      if (dual && !dp_change_seen[index]) begin
        dp_change[index] = change;
        dp_change_seen[index] = 1'b1;
      end else if (!dual && !sp_change_seen[index]) begin
        sp_change[index] = change;
        sp_change_seen[index] = 1'b1;
      end else begin
        check(change == (dual ? dp_change[index] : sp_change[index]),
              $sformatf("%s at %0d on the twin changed the shadows by %h, before by %h", name, !value, change,
                        dual ? dp_change[index] : sp_change[index]));
      end
    end
    idle(2);
  endtask

  // Count gated edges over a window
  task automatic gate_window(input bit enable_value, input bit test_value, input int cycles, input int expected);
    int start;
    @(negedge clk);
    gate_enable = enable_value;
    gate_test_enable = test_value;
    start = gated_edges;
    repeat (cycles) @(negedge clk);
    check(gated_edges - start == expected,
          $sformatf("clock gate enable %0d test %0d gave %0d edges, expected %0d", enable_value, test_value, gated_edges - start, expected));
  endtask

  initial begin
    $display("kit bench: single port");

    // Fill and read back the single-port memory
    for (int address = 0; address < 32; address++) begin
      sp_access(1'b1, address * 16 + address % 7, pattern(address, 1));
    end
    sp_access(1'b1, 511, pattern(511, 1));
    for (int address = 0; address < 32; address++) begin
      sp_access(1'b0, address * 16 + address % 7, '0);
    end
    sp_access(1'b0, 511, '0);
    idle(3);

    // Interleave reads, writes and idle cycles
    for (int step = 0; step < 24; step++) begin
      sp_access(step % 3 == 0, step * 16 + step % 7, pattern(step, 2));
      if (step % 4 == 1) begin
        idle(2);
      end
    end
    latency_probe(51);
    latency_probe(511);

    $display("kit bench: dual port");

    // Fill the dual-port memory while reading other words
    for (int address = 0; address < 32; address++) begin
      dp_access(1'b1, address * 8, pattern(address, 3), 4'hf, address > 0, (address - 1) * 8);
    end
    for (int address = 0; address < 32; address++) begin
      dp_access(1'b0, 0, '0, 4'h0, 1'b1, address * 8);
    end

    // Write every byte mask and read each result back
    for (int mask = 0; mask < 16; mask++) begin
      dp_access(1'b1, 16 + mask, pattern(mask, 4), 4'(mask), 1'b0, 0);
      dp_access(1'b1, 16 + mask, pattern(mask, 5), 4'(~mask), 1'b0, 0);
      dp_access(1'b1, 16 + mask, pattern(mask, 6), 4'(mask), mask > 0, 16 + mask - 1);
      dp_access(1'b0, 0, '0, 4'h0, 1'b1, 16 + mask);
    end

    // Read each word one cycle after its write
    for (int address = 100; address < 108; address++) begin
      dp_access(1'b1, address, pattern(address, 7), 4'hf, address > 100, address - 1);
    end
    dp_access(1'b0, 0, '0, 4'h0, 1'b1, 107);
    idle(4);

    $display("kit bench: clock gate");
    gate_window(1'b1, 1'b0, 8, 8);
    gate_window(1'b0, 1'b0, 8, 0);
    gate_window(1'b0, 1'b1, 5, 5);
    gate_window(1'b0, 1'b0, 3, 0);

    $display("kit bench: SRAM shadow in test mode");

    // Fill words 0 to 63 of both memories so every later read is known,
    // with inverted data in the twins
    sp_flip[42:11] = '1;
    dp_flip[55:24] = '1;
    for (int address = 0; address < 64; address++) begin
      sp_access(1'b1, address, pattern(address, 8));
      dp_access(1'b1, address, pattern(address, 9), 4'hf, 1'b0, 0);
    end
    idle(1);
    sp_flip = '0;
    dp_flip = '0;
    idle(2);

    // Idle inputs first, then every kind of access
    @(negedge clk);
    test_mode = 1'b1;
    idle(4);
    for (int step = 0; step < 200; step++) begin
      random_access(1'b1);
    end
    idle(2);

    // Flip each input of each wrapper both ways, twice each
    for (int index = 0; index < 43; index++) begin
      for (int trial = 0; trial < 4; trial++) begin
        flip_trial(1'b0, index, trial[0]);
      end
    end
    for (int index = 0; index < 56; index++) begin
      for (int trial = 0; trial < 4; trial++) begin
        flip_trial(1'b1, index, trial[0]);
      end
    end

    // Leave test mode with a read pending on both wrappers
    sp_access(1'b0, 5, '0);
    @(negedge clk);
    test_mode = 1'b0;
    dp_write_select = 1'b0;
    dp_read_select = 1'b1;
    dp_read_address = 9'd6;
    sp_select = 1'b0;
    idle(3);
    check(twin_checks > 300, $sformatf("shadows of the twins compared in %0d cycles", twin_checks));

    $display("kit bench: read data held without a read outside test mode");
    for (int step = 0; step < 100; step++) begin
      random_access(1'b0);
      dp_flip[55:20] = {random_word(), 4'hf};
    end

    // Enter test mode with the port-0 inputs of the twin changed until then.
    // The dual-port byte loads only in test mode, so both copies agree.
    check(u_dp.write_shadow === u_dp_twin.write_shadow,
          $sformatf("dp port-0 byte %h, twin %h after port-0 inputs differed outside test mode",
                    u_dp.write_shadow, u_dp_twin.write_shadow));
    @(negedge clk);
    test_mode = 1'b1;
    dp_flip = '0;
    dp_write_select = 1'b0;
    dp_read_select = 1'b0;
    sp_select = 1'b0;
    @(negedge clk);
    check(dp_read_data === dp_twin_read_data,
          $sformatf("dp shadow %h, twin %h after port-0 inputs differed outside test mode", dp_read_data, dp_twin_read_data));
    @(negedge clk);
    test_mode = 1'b0;
    idle(2);
    check(hold_checks > 200, $sformatf("read data hold checked in %0d cycles", hold_checks));

    // Read every word back outside test mode
    for (int address = 0; address < 64; address++) begin
      sp_access(1'b0, address, '0);
    end
    for (int address = 0; address < 64; address++) begin
      dp_access(1'b0, 0, '0, 4'h0, 1'b1, address);
    end
    idle(4);

    $display("kit bench: read trace signature %h", signature);
    $display("%0d passed, %0d failed", passed, failed);

    // Collide on purpose when asked; the wrapper assertion must stop the run
    if ($test$plusargs("collide")) begin
      $display("kit bench: reading and writing word 200 in one cycle");
      dp_access(1'b1, 200, 32'hdead_beef, 4'hf, 1'b1, 200);
      idle(3);
      $display("kit bench: collision was not flagged");
    end
    $finish;
  end

endmodule
