// Gibli-EQ memory self-test controller

module gibli_mbist
  import gibli_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // start from the register clock, and what may refuse it
  input  logic        start_request,
  input  logic        sequencer_busy,
  input  logic        enable,
  input  logic        force_enable,
  input  logic [8:0]  force_address,
  input  logic [4:0]  force_bit,
  input  logic [3:0]  force_macro,

  // ownership of the macros
  output logic        active,

  // cell and channel store operation: a write goes to every bank, a read
  // to one bank
  output logic        bank_valid,
  output logic        bank_write,
  output logic [1:0]  bank_number,
  output logic [8:0]  bank_address,
  output logic [3:0]  bank_code,

  // prior store write four cycles later, and read five cycles later
  output logic        prior_write,
  output logic [8:0]  prior_write_address,
  output logic [3:0]  prior_write_code,
  output logic [1:0]  prior_half,
  output logic        prior_read,
  output logic [8:0]  prior_read_address,
  output logic [3:0]  prior_read_code,
  output logic        prior_force,
  output logic        prior_force_bank,

  // read words of the cell and channel stores, and the prior store's
  // results, seven cycles after the operation
  input  logic [31:0] cell_word,
  input  logic [31:0] channel_word,
  input  logic [1:0]  prior_fail,
  input  logic [31:0] prior_word,

  // status
  output logic        done,
  output logic        end_toggle,
  output logic        refused,
  output logic [MACROS-1:0] fail_map,
  output logic        fail_valid,
  output logic [3:0]  fail_macro,
  output logic [8:0]  fail_address,
  output logic [4:0]  fail_bit,
  output logic [3:0]  fail_code,
  output logic        fail_flip,
  output logic [4:0]  fail_flip_bit,
  output logic [31:0] fail_read
);

  // elements of the march
  localparam logic [2:0] ELEMENT_WRITE = 3'd0;
  localparam logic [2:0] ELEMENT_UP_TRUE = 3'd1;
  localparam logic [2:0] ELEMENT_UP_INVERTED = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_TRUE = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_INVERTED = 3'd4;
  localparam logic [2:0] ELEMENT_READ = 3'd5;
  localparam logic [2:0] ELEMENT_MASK = 3'd6;
  localparam logic [2:0] LAST_BACKGROUND = 3'd5;

  typedef struct packed {
    logic       valid;
    logic       bank_read;
    logic       prior_read;
    logic       prior_write;
  } control_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [8:0] address;
    logic [3:0] code;
    logic [1:0] half;
    logic       force_read;
  } operand_t;

  // Take the rising edge of the start pulse
  logic start_seen;
  logic start_last;
  logic start_event;
  logic accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
      start_last <= 1'b0;
    end else begin
      start_seen <= start_request;
      start_last <= start_seen;
    end
  end

  assign start_event = start_seen && !start_last;
  // The read flip-flops hold the folded inputs in test mode, so refuse
  assign accept = start_event && !active && !sequencer_busy && !enable && !test_mode;

  // Position in the march. A read of the cell and channel stores takes
  // one step for each bank, banks 0 to 3 in turn, and a write one step for
  // all four.
  logic       issuing;
  logic [2:0] background;
  logic [2:0] element;
  logic [8:0] index;
  logic [2:0] step;
  logic       force_on;
  logic [8:0] force_word;
  logic [4:0] force_index;
  logic [3:0] force_target;
  logic       last_step;
  logic       last_index;

  logic       next_down;

  always_comb begin
    case (element)
      ELEMENT_WRITE: last_step = 1'b1;
      ELEMENT_READ, ELEMENT_MASK: last_step = step == 3'd3;
      default: last_step = step == 3'd4;
    endcase
  end

  // Backgrounds after the first skip the two downward elements
  assign next_down = element == ELEMENT_UP_INVERTED && background != 3'd0;

  assign last_index = index == 9'd511;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      background <= '0;
      element <= ELEMENT_WRITE;
      index <= '0;
      step <= '0;
    end else if (accept) begin
      issuing <= 1'b1;
      background <= '0;
      element <= ELEMENT_WRITE;
      index <= '0;
      step <= '0;
    end else if (issuing) begin
      step <= last_step ? 3'd0 : step + 3'd1;
      if (last_step) begin
        index <= index + 9'd1;
      end
      if (last_step && last_index) begin
        if (element == ELEMENT_MASK) begin
          issuing <= 1'b0;
        end else if (next_down) begin
          element <= ELEMENT_READ;
        end else if (element != ELEMENT_READ) begin
          element <= element + 3'd1;
        end else if (background != LAST_BACKGROUND) begin
          background <= background + 3'd1;
          element <= ELEMENT_WRITE;
        end else begin
          element <= ELEMENT_MASK;
        end
      end
    end
  end

  // Copy the force setting at the start
  always_ff @(posedge clk) begin
    if (reset) begin
      force_on <= 1'b0;
      force_word <= '0;
      force_index <= '0;
      force_target <= '0;
    end else if (accept) begin
      force_on <= force_enable;
      force_word <= force_address;
      force_index <= force_bit;
      force_target <= force_macro;
    end
  end

  // Decode the operation of this cycle
  control_t control;
  operand_t operand;
  logic     operation_write;

  logic     write_step;

  // The last step of a read-and-write element writes
  assign write_step = step == 3'd4;

  always_comb begin
    operand = '0;
    operation_write = 1'b0;
    operand.bank = step[1:0];
    operand.address = (element == ELEMENT_DOWN_TRUE || element == ELEMENT_DOWN_INVERTED) ? ~index : index;
    case (element)
      ELEMENT_WRITE: begin
        operation_write = 1'b1;
        operand.code = {1'b0, background};
      end
      ELEMENT_UP_TRUE, ELEMENT_DOWN_TRUE: begin
        operation_write = write_step;
        operand.code = {write_step, background};
      end
      ELEMENT_UP_INVERTED, ELEMENT_DOWN_INVERTED: begin
        operation_write = write_step;
        operand.code = {!write_step, background};
      end
      ELEMENT_READ: begin
        operand.code = {1'b0, background};
      end
      default: begin
        operation_write = !step[0];
        operand.half = step[1] ? 2'd2 : !step[0] ? 2'd1 : 2'd0;
        case (step[1:0])
          2'd0: operand.code = {1'b1, LAST_BACKGROUND};
          2'd1: operand.code = 4'b1000;
          2'd2: operand.code = 4'b0000;
          default: operand.code = {1'b1, LAST_BACKGROUND};
        endcase
      end
    endcase
    operand.force_read = force_on && !operation_write && operand.address == force_word;
    control.valid = issuing;
    control.bank_read = issuing && element != ELEMENT_MASK && !operation_write;
    // The prior macros read once an address, with bank 0
    control.prior_read = issuing && !operation_write && (element == ELEMENT_MASK || step == 3'd0);
    control.prior_write = issuing && operation_write;
  end

  assign bank_valid = issuing && element != ELEMENT_MASK;
  assign bank_write = operation_write;
  assign bank_number = operand.bank;
  assign bank_address = operand.address;
  assign bank_code = operand.code;

  // Follow each operation to its results, which the compare registers one
  // stage after they arrive
  localparam int RESULT_STAGE = MBIST_LATENCY + 1;

  control_t stage_control [1:RESULT_STAGE];
  operand_t stage_operand [1:RESULT_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i <= RESULT_STAGE; i++) begin
        stage_control[i] <= '0;
      end
    end else begin
      stage_control[1] <= control;
      for (int i = 2; i <= RESULT_STAGE; i++) begin
        stage_control[i] <= stage_control[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_operand[1] <= operand;
    for (int i = 2; i <= RESULT_STAGE; i++) begin
      stage_operand[i] <= stage_operand[i-1];
    end
  end

  // A write passes through the prior store's write register, and a read
  // goes straight to the read pins, so reads leave one stage later
  assign prior_write = stage_control[PRIOR_TEST_DELAY].prior_write;
  assign prior_write_address = stage_operand[PRIOR_TEST_DELAY].address;
  assign prior_write_code = stage_operand[PRIOR_TEST_DELAY].code;
  assign prior_half = stage_operand[PRIOR_TEST_DELAY].half;
  assign prior_read = stage_control[PRIOR_TEST_DELAY + 1].prior_read;
  assign prior_read_address = stage_operand[PRIOR_TEST_DELAY + 1].address;
  assign prior_read_code = stage_operand[PRIOR_TEST_DELAY + 1].code;
  assign prior_force = stage_operand[PRIOR_TEST_DELAY + 1].force_read && force_target[3:1] == 3'd4;
  assign prior_force_bank = force_target[0];

  // Own the macros until the last result is in
  logic in_flight;

  always_comb begin
    in_flight = 1'b0;
    for (int i = 1; i <= RESULT_STAGE; i++) begin
      in_flight = in_flight || stage_control[i].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (start_event) begin
        refused <= 1'b1;
      end
      if (active && !issuing && !in_flight) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Age the core reset
  localparam int RESET_AGE_BITS = 8;

  logic [RESET_AGE_BITS-1:0] reset_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_age <= {reset_age[RESET_AGE_BITS-2:0], 1'b1};
    end else begin
      reset_age <= '0;
    end
  end

  // Toggle at the end of each test. Clear the toggle only late in a core
  // reset, so that the register side, which sees the reset four of its
  // cycles late, never takes the clearing for the end of a test.
  always_ff @(posedge clk) begin
    if (reset) begin
      if (&reset_age) begin
        end_toggle <= 1'b0;
      end
    end else if (active && !issuing && !in_flight) begin
      end_toggle <= !end_toggle;
    end
  end

  // Compare the read words of the cell and channel stores at their east
  // ends. A forced read of the chosen bank mismatches.
  operand_t          arrived;
  logic [31:0]       arrived_expected;
  logic              cell_mismatch;
  logic              channel_mismatch;
  logic [3:0]        cell_fail;
  logic [3:0]        channel_fail;

  assign arrived = stage_operand[MBIST_LATENCY];
  assign arrived_expected = mbist_pattern(arrived.code);

  gibli_mbist_compare u_cell_compare (
    .check     (stage_control[MBIST_LATENCY].bank_read),
    .expected  (arrived_expected),
    .forced    (arrived.force_read && force_target == {2'b00, arrived.bank}),
    .read_data (cell_word),
    .mismatch  (cell_mismatch)
  );

  gibli_mbist_compare u_channel_compare (
    .check     (stage_control[MBIST_LATENCY].bank_read),
    .expected  (arrived_expected),
    .forced    (arrived.force_read && force_target == {2'b01, arrived.bank}),
    .read_data (channel_word),
    .mismatch  (channel_mismatch)
  );

  assign cell_fail = 4'(cell_mismatch) << arrived.bank;
  assign channel_fail = 4'(channel_mismatch) << arrived.bank;

  // Register the results of one operation
  logic [MACROS-1:0] failing;
  logic [31:0]       result_cell_word;
  logic [31:0]       result_channel_word;
  logic [31:0]       result_prior_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      failing <= '0;
    end else begin
      failing <= {prior_fail, channel_fail, cell_fail};
    end
  end

  always_ff @(posedge clk) begin
    result_cell_word <= cell_word;
    result_channel_word <= channel_word;
    result_prior_word <= prior_word;
  end

  // Collect the failures of one operation
  logic [3:0]        first_macro;
  logic [31:0]       first_word;
  logic              first_flip;
  logic [31:0]       first_expected;
  logic [31:0]       difference;
  logic [4:0]        first_bit;

  always_comb begin
    first_macro = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (failing[m]) begin
        first_macro = 4'(m);
      end
    end
  end

  always_comb begin
    if (first_macro < 4'd4) begin
      first_word = result_cell_word;
    end else if (first_macro < 4'd8) begin
      first_word = result_channel_word;
    end else begin
      first_word = result_prior_word;
    end
  end

  // Invert the forced bit in the expected word of the forced macro
  assign first_flip = stage_operand[RESULT_STAGE].force_read && force_target == first_macro;

  always_comb begin
    first_expected = mbist_pattern(stage_operand[RESULT_STAGE].code);
    if (first_flip) begin
      first_expected[force_index] = !first_expected[force_index];
    end
  end

  assign difference = first_word ^ first_expected;

  always_comb begin
    first_bit = '0;
    for (int j = 31; j >= 0; j--) begin
      if (difference[j]) begin
        first_bit = 5'(j);
      end
    end
  end

  // Keep the map and the first failure
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      fail_map <= '0;
      fail_valid <= 1'b0;
      fail_macro <= '0;
      fail_address <= '0;
      fail_bit <= '0;
      fail_code <= '0;
      fail_flip <= 1'b0;
      fail_flip_bit <= '0;
      fail_read <= '0;
    end else begin
      fail_map <= fail_map | failing;
      if (!fail_valid && failing != '0) begin
        fail_valid <= 1'b1;
        fail_macro <= first_macro;
        fail_address <= stage_operand[RESULT_STAGE].address;
        fail_bit <= first_bit;
        fail_code <= stage_operand[RESULT_STAGE].code;
        fail_flip <= first_flip;
        fail_flip_bit <= force_index;
        fail_read <= first_word;
      end
    end
  end

endmodule
