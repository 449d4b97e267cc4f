// Soft mapper bench

`timescale 1ns / 1ps

module gibli_soft_mapper_tb;

  import gibli_pkg::*;

  localparam int BEATS_PER_ROUND = 3000;

  logic                    clk = 1'b0;
  logic                    reset = 1'b1;
  logic [1:0]              modulation = MOD_QPSK;
  logic                    in_valid = 1'b0;
  logic [47:0]             in_llr = '0;
  logic [CARRIER_BITS-1:0] in_carrier = '0;
  logic                    out_valid;
  logic [ENTRY_BITS-1:0]   out_entry;
  logic [CARRIER_BITS-1:0] out_carrier;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // Keep the expected beats by the cycle in which they must leave
  logic [ENTRY_BITS-1:0]   expected_entry [int];
  logic [CARRIER_BITS-1:0] expected_carrier [int];

  always #6.667 clk = !clk;

  gibli_soft_mapper u_mapper (
    .clk         (clk),
    .reset       (reset),
    .modulation  (modulation),
    .in_valid    (in_valid),
    .in_llr      (in_llr),
    .in_carrier  (in_carrier),
    .out_valid   (out_valid),
    .out_entry   (out_entry),
    .out_carrier (out_carrier)
  );

  // Model the mapper from the arithmetic of the interface
  // Round half up while shifting right
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint table_bit(int llr);
    int levels [9] = '{0, 16, 30, 41, 49, 54, 58, 60, 62};
    int magnitude;
    longint level;
    magnitude = (llr < 0) ? -llr : llr;
    level = (magnitude > 8) ? 63 : longint'(levels[magnitude]);
    return (llr < 0) ? -level : level;
  endfunction

  function automatic logic [15:0] model_entry(logic [47:0] llr, logic [1:0] code);
    int      m;
    longint  mean_scale;
    longint  variance_scale;
    longint  soft_value [5];
    longint  gain;
    longint  moment;
    longint  product;
    longint  mean [2];
    longint  variance [2];
    longint  code_value;
    int      field;
    logic [5:0] means [2];
    m = int'(code) + 1;
    case (code)
      2'd0: begin
        mean_scale = 724;
        variance_scale = 16384;
      end
      2'd1: begin
        mean_scale = 324;
        variance_scale = 3277;
      end
      2'd2: begin
        mean_scale = 158;
        variance_scale = 780;
      end
      default: begin
        mean_scale = 79;
        variance_scale = 193;
      end
    endcase
    for (int axis = 0; axis < 2; axis++) begin
      for (int i = 1; i <= m; i++) begin
        field = axis + 2 * (i - 1);
        soft_value[i] = table_bit(int'($signed(llr[6 * field +: 6])));
      end
      gain = 64;
      moment = 4096;
      for (int i = m - 1; i >= 1; i--) begin
        product = round_shift(soft_value[i + 1] * gain, 6);
        gain = 64 * (longint'(1) << (m - i)) + product;
        moment = 4096 * (longint'(1) << (2 * (m - i))) + 128 * (longint'(1) << (m - i)) * product + moment;
      end
      mean[axis] = round_shift(soft_value[1] * gain, 6);
      variance[axis] = moment - mean[axis] * mean[axis];
      if (variance[axis] < 0) begin
        variance[axis] = 0;
      end
      code_value = round_shift(mean[axis] * mean_scale, 12);
      if (code_value > 31) begin
        code_value = 31;
      end
      if (code_value < -32) begin
        code_value = -32;
      end
      means[axis] = 6'(code_value);
    end
    code_value = round_shift(((variance[0] + variance[1]) >>> 6) * variance_scale, 18);
    if (code_value > 15) begin
      code_value = 15;
    end
    return {4'(code_value), means[1], means[0]};
  endfunction

  // Count one check and report it
  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Name a modulation by its code
  function automatic string modulation_name(int code);
    string names [4] = '{"QPSK", "16-QAM", "64-QAM", "256-QAM"};
    return names[code];
  endfunction

  // Levels of one axis by label {b1 .. bm}, from the DVB-T2 constellations (EN 302 755, 6.2)
  function automatic int gray_level(int m, int label);
    int qpsk [2] = '{1, -1};
    int qam16 [4] = '{3, 1, -3, -1};
    int qam64 [8] = '{7, 5, 1, 3, -7, -5, -1, -3};
    int qam256 [16] = '{15, 13, 9, 11, 1, 3, 7, 5, -15, -13, -9, -11, -1, -3, -7, -5};
    case (m)
      1: return qpsk[label];
      2: return qam16[label];
      3: return qam64[label];
      default: return qam256[label];
    endcase
  endfunction

  // Spell a label in bits, b1 first
  function automatic string label_text(int m, int label);
    string text = "";
    for (int i = m - 1; i >= 0; i--) begin
      text = {text, ((label >> i) & 1) ? "1" : "0"};
    end
    return text;
  endfunction

  // Decode a mean to the nearest level of an axis, or to 0 on a tie
  // A level l reads as a mean of l x K / 64, so 64 x mean is compared with K x l in integers.
  function automatic int nearest_level(int m, int scale, int mean);
    int best;
    int best_distance;
    best = 0;
    best_distance = -1;
    for (int level = 1 - (1 << m); level < (1 << m); level += 2) begin
      int distance;
      distance = 64 * mean - scale * level;
      distance = (distance < 0) ? -distance : distance;
      if (best_distance < 0 || distance < best_distance) begin
        best = level;
        best_distance = distance;
      end else if (distance == best_distance) begin
        best = 0;
      end
    end
    return best;
  endfunction

  // Pick an LLR that reaches the table ends and saturation now and then
  function automatic logic [5:0] pick_llr(int mode);
    case (mode)
      0: return 6'($urandom_range(0, 63));
      1: return 6'($signed(6'($urandom_range(0, 18)) - 6'sd9));
      2: return ($urandom_range(0, 1) != 0) ? 6'h20 : 6'h1f;
      default: return '0;
    endcase
  endfunction

  // Drive one round of beats of one modulation
  task automatic drive_round(logic [1:0] code, int gap_percent, int mode);
    int sent;
    int mixed_mode;
    modulation = code;
    sent = 0;
    while (sent < BEATS_PER_ROUND) begin
      @(negedge clk);
      if ($urandom_range(0, 99) >= gap_percent) begin
        in_valid = 1'b1;
        for (int field = 0; field < 8; field++) begin
          mixed_mode = (mode < 0) ? int'($urandom_range(0, 3)) : mode;
          in_llr[6 * field +: 6] = pick_llr(mixed_mode);
        end
        in_carrier = CARRIER_BITS'($urandom);
        sent++;
      end else begin
        in_valid = 1'b0;
        in_llr = 48'($urandom) ^ {$urandom, 16'd0};
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (MAPPER_LATENCY + 2) @(negedge clk);
  endtask

  // Send one beat alone and return its entry
  task automatic map_beat(logic [1:0] code, logic [47:0] llr, output logic [ENTRY_BITS-1:0] entry);
    @(negedge clk);
    modulation = code;
    in_valid = 1'b1;
    in_llr = llr;
    @(negedge clk);
    in_valid = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 2 * MAPPER_LATENCY && !out_valid; wait_cycle++) begin
      @(negedge clk);
    end
    entry = out_entry;
  endtask

  // Check the table and scale of each modulation
  // The mean scale K must be 1024 / sqrt(E), rounded, where E is the mean energy of a symbol in
  // squared levels, so that a level l gives a mean of 16 l / sqrt(E).
  task automatic check_tables();
    int scales [4] = '{724, 324, 158, 79};
    for (int code = 0; code < 4; code++) begin
      int m;
      int size;
      int energy;
      real ideal;
      bit ok;
      bit [15:0] seen;
      m = code + 1;
      size = 1 << m;
      energy = 2 * ((1 << (2 * m)) - 1) / 3;
      ideal = 1024.0 / $sqrt(real'(energy));
      ok = (scales[code] == int'(ideal));
      seen = '0;
      for (int label = 0; label < size; label++) begin
        int level;
        level = gray_level(m, label);
        ok &= (level % 2 != 0) && (level > -size) && (level < size) && !seen[(level + size - 1) / 2];
        ok &= ((level < 0) == (label >= size / 2));
        seen[(level + size - 1) / 2] = 1'b1;
        for (int other = 0; other < size; other++) begin
          if (gray_level(m, other) == level + 2) begin
            ok &= ($countones(label ^ other) == 1);
          end
        end
      end
      check(ok, $sformatf("%s table: Gray, sign in b1, K %0d for E %0d (1024 / sqrt(E) = %.2f)",
                          modulation_name(code), scales[code], energy, ideal));
    end
  endtask

  // Check the exact means of known points
  task automatic check_points();
    int strong_means [4] = '{11, 15, 17, 18};
    logic [47:0] llr;
    logic [ENTRY_BITS-1:0] entry;
    for (int code = 0; code < 4; code++) begin
      map_beat(2'(code), {8{6'h1f}}, entry);
      check($signed(entry[5:0]) == strong_means[code] && $signed(entry[11:6]) == strong_means[code],
            $sformatf("%s, every LLR at +31: mI %0d, mQ %0d, expected %0d", modulation_name(code),
                      $signed(entry[5:0]), $signed(entry[11:6]), strong_means[code]));
    end
    llr = {8{6'h1f}};
    llr[12 +: 6] = 6'h20;
    llr[18 +: 6] = 6'h20;
    map_beat(MOD_QAM16, llr, entry);
    check($signed(entry[5:0]) == 5 && $signed(entry[11:6]) == 5,
          $sformatf("16-QAM, bits 2 and 3 at -32 (+1+1j): mI %0d, mQ %0d, expected 5",
                    $signed(entry[5:0]), $signed(entry[11:6])));
  endtask

  // Decode every label of both axes to its nearest level
  // Each beat drives hard LLRs (+31 for 0, -32 for 1) on the I and Q labels together, and
  // leaves the bits above m at zero.
  task automatic check_constellation();
    int scales [4] = '{724, 324, 158, 79};
    string axis_names [2] = '{"I", "Q"};
    logic [47:0] llr;
    logic [ENTRY_BITS-1:0] entry;
    for (int code = 0; code < 4; code++) begin
      int m;
      int size;
      int means [2][16];
      int wrong [2][16];
      m = code + 1;
      size = 1 << m;
      $display("%s: every label of both axes", modulation_name(code));
      for (int label = 0; label < size; label++) begin
        for (int axis = 0; axis < 2; axis++) begin
          wrong[axis][label] = 0;
        end
      end

      for (int label_i = 0; label_i < size; label_i++) begin
        for (int label_q = 0; label_q < size; label_q++) begin
          int labels [2];
          labels = '{label_i, label_q};
          llr = '0;
          for (int i = 1; i <= m; i++) begin
            for (int axis = 0; axis < 2; axis++) begin
              llr[6 * (2 * (i - 1) + axis) +: 6] = ((labels[axis] >> (m - i)) & 1) ? 6'h20 : 6'h1f;
            end
          end
          map_beat(2'(code), llr, entry);
          for (int axis = 0; axis < 2; axis++) begin
            int mean;
            mean = (axis == 0) ? int'($signed(entry[5:0])) : int'($signed(entry[11:6]));
            if (nearest_level(m, scales[code], mean) != gray_level(m, labels[axis])) begin
              wrong[axis][labels[axis]]++;
              means[axis][labels[axis]] = mean;
            end else if (wrong[axis][labels[axis]] == 0) begin
              means[axis][labels[axis]] = mean;
            end
          end
        end
      end

      for (int axis = 0; axis < 2; axis++) begin
        string text;
        int wrong_labels;
        text = "";
        wrong_labels = 0;
        for (int label = 0; label < size; label++) begin
          text = {text, $sformatf(" %0d", means[axis][label])};
          if (wrong[axis][label] != 0) begin
            wrong_labels++;
            $display("  %s label %s: m%s %0d decodes to level %0d, expected %0d", axis_names[axis],
                     label_text(m, label), axis_names[axis], means[axis][label],
                     nearest_level(m, scales[code], means[axis][label]), gray_level(m, label));
          end
        end
        check(wrong_labels == 0, $sformatf("%s %s axis: %0d of %0d labels off their level, m%s by label%s",
                                           modulation_name(code), axis_names[axis], wrong_labels, size,
                                           axis_names[axis], text));
      end
    end
  endtask

  // Record each beat as it enters and check the output every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && in_valid) begin
      expected_entry[cycle + MAPPER_LATENCY] = model_entry(in_llr, modulation);
      expected_carrier[cycle + MAPPER_LATENCY] = in_carrier;
    end
    if (!reset) begin
      if (expected_entry.exists(cycle)) begin
        if (out_valid && out_entry == expected_entry[cycle] && out_carrier == expected_carrier[cycle]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch at cycle %0d: valid %b entry %h carrier %0d, expected entry %h carrier %0d",
                     cycle, out_valid, out_entry, out_carrier, expected_entry[cycle], expected_carrier[cycle]);
          end
        end
        expected_entry.delete(cycle);
        expected_carrier.delete(cycle);
      end else if (out_valid) begin
        failed++;
        $display("unexpected beat at cycle %0d", cycle);
      end
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Check that a zero beat gives {8, 0, 0} in every modulation
    for (int code = 0; code < 4; code++) begin
      $display("zero LLRs, modulation %0d", code);
      modulation = 2'(code);
      @(negedge clk);
      in_valid = 1'b1;
      in_llr = '0;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (MAPPER_LATENCY + 1) @(negedge clk);
      if (model_entry('0, 2'(code)) != 16'h8000) begin
        failed++;
        $display("model gives %h for a zero beat", model_entry('0, 2'(code)));
      end
    end

    check_tables();
    check_points();
    check_constellation();

    for (int code = 0; code < 4; code++) begin
      $display("modulation %0d: random LLRs, back to back", code);
      drive_round(2'(code), 0, 0);
      $display("modulation %0d: small LLRs with gaps", code);
      drive_round(2'(code), 30, 1);
      $display("modulation %0d: saturated and mixed LLRs", code);
      drive_round(2'(code), 10, -1);
      $display("modulation %0d: %0d passed, %0d failed so far", code, passed, failed);
    end

    // Reset in mid-stream, which drops the beats in flight
    $display("reset with beats in flight");
    fork
      drive_round(MOD_QAM256, 0, 0);
      begin
        repeat (200) @(negedge clk);
        reset = 1'b1;
        expected_entry.delete();
        expected_carrier.delete();
        @(negedge clk);
        reset = 1'b0;
      end
    join

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
