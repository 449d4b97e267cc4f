// Faulty memory and March reference for the self-test bench

package gibli_mbist_fault_pkg;

  localparam int WORDS = 512;
  localparam int MACROS = 10;
  localparam int BACKGROUNDS = 6;
  localparam int TEST_STEPS = 53248;
  localparam int STORE_OPS = 20480;
  localparam int PRIOR_OPS = 22528;

  // clk cycle count that the bench keeps, for the step of each macro access
  int clock_cycle = 0;

  typedef enum int {
    FAULT_NONE,
    STUCK,
    NO_RISE,
    NO_FALL,
    DECODER_ALSO,
    DECODER_INSTEAD,
    WORD_INVERSION,
    WORD_IDEMPOTENT,
    WORD_STATE,
    BIT_INVERSION,
    BIT_IDEMPOTENT,
    BIT_STATE,
    MASK_WRITTEN,
    MASK_DROPPED,
    PORT1_STUCK
  } fault_kind_e;

  // One fault of one macro. The aggressor, or the faulty cell, is
  // (word, bit_index) and the victim is (other_word, other_bit). A decoder
  // fault uses the two words alone, and a byte mask fault takes its lane
  // from bit_index.
  typedef struct {
    fault_kind_e kind;
    int          word;
    int          bit_index;
    int          other_word;
    int          other_bit;
    bit          value;
    bit          state;
  } fault_t;

  typedef struct {
    bit          write;
    int          address;
    logic [31:0] data;
    logic [3:0]  mask;
    int          background;
    int          element;
    int          step;
  } march_op_t;

  // Background g: bit j is bit g-1 of j
  function automatic logic [31:0] background_word(input int g);
    logic [31:0] word;
    word = '0;
    if (g > 0) begin
      for (int j = 0; j < 32; j++) begin
        word[j] = (j >> (g - 1)) & 1;
      end
    end
    return word;
  endfunction

  // Backgrounds after the first leave out the two downward elements
  function automatic bit element_runs(input int background, input int element);
    return background == 0 || (element != 3 && element != 4);
  endfunction

  // Operations of one macro on one address
  function automatic int element_ops(input int element);
    case (element)
      0, 5: return 1;
      6: return 4;
      default: return 2;
    endcase
  endfunction

  // Steps on one address: a write is one step for every macro, and a read
  // one step for each store bank
  function automatic int element_steps(input int element);
    case (element)
      0: return 1;
      5, 6: return 4;
      default: return 5;
    endcase
  endfunction

  // Step of a read in its group of four, where the prior macros read with bank 0
  function automatic int read_bank(input int macro);
    return (macro < 8) ? macro % 4 : 0;
  endfunction

  // Operation offset of one element on one macro, the element starting at step first_step
  function automatic march_op_t element_op(input int macro, input int background, input int element,
                                           input int offset, input int first_step);
    march_op_t   op;
    logic [31:0] word;
    int          position;
    bit          second;

    op.background = background;
    op.element = element;
    op.mask = 4'b1111;
    position = offset / element_ops(element);
    op.address = (element == 3 || element == 4) ? WORDS - 1 - position : position;

    // Byte mask element on the prior macros, one step an operation
    if (element == 6) begin
      op.step = first_step + offset;
      case (offset % 4)
        0: begin op.write = 1'b1; op.data = 32'h0000_ffff; op.mask = 4'b0011; end
        1: begin op.write = 1'b0; op.data = 32'hffff_ffff; end
        2: begin op.write = 1'b1; op.data = 32'h0000_0000; op.mask = 4'b1100; end
        default: begin op.write = 1'b0; op.data = 32'h0000_ffff; end
      endcase
      return op;
    end

    word = background_word(background);
    case (element)
      0: begin
        op.write = 1'b1;
        op.data = word;
        op.step = first_step + position;
      end
      5: begin
        op.write = 1'b0;
        op.data = word;
        op.step = first_step + 4 * position + read_bank(macro);
      end
      default: begin
        second = offset % 2;
        op.write = second;
        op.data = (element % 2 == second) ? ~word : word;
        op.step = first_step + 5 * position + (second ? 4 : read_bank(macro));
      end
    endcase
    return op;
  endfunction

  // Operation number index of one macro, with the step that issues it
  function automatic march_op_t march_op(input int macro, input int index);
    int first_op;
    int first_step;
    int span;

    first_op = 0;
    first_step = 0;
    for (int g = 0; g < BACKGROUNDS; g++) begin
      for (int e = 0; e <= 5; e++) begin
        if (!element_runs(g, e)) begin
          continue;
        end
        span = WORDS * element_ops(e);
        if (index < first_op + span) begin
          return element_op(macro, g, e, index - first_op, first_step);
        end
        first_op += span;
        first_step += WORDS * element_steps(e);
      end
    end
    return element_op(macro, BACKGROUNDS - 1, 6, index - first_op, first_step);
  endfunction

  function automatic int macro_ops(input int macro);
    return (macro >= 8) ? PRIOR_OPS : STORE_OPS;
  endfunction

  // Port that the test reads a macro on
  function automatic int read_port(input int macro);
    return (macro >= 8) ? 1 : 0;
  endfunction

  // Hierarchical names of the macros, matched at the end of %m
  function automatic string macro_suffix(input int macro);
    if (macro < 4) begin
      return $sformatf("u_cell_store.gen_bank[%0d].u_sram.u_macro", macro);
    end
    if (macro < 8) begin
      return $sformatf("u_chan_store.gen_bank[%0d].u_sram.u_macro", macro - 4);
    end
    return $sformatf("u_prior_store.gen_bank[%0d].u_sram.u_macro", macro - 8);
  endfunction

  function automatic int macro_number(input string path);
    string suffix;
    for (int m = 0; m < MACROS; m++) begin
      suffix = macro_suffix(m);
      if (path.len() >= suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
        return m;
      end
    end
    return -1;
  endfunction

  class faulty_memory;
    int          macro;
    logic [31:0] words [WORDS];
    fault_t      fault;
    int          accesses;
    int          deviations;
    string       first_deviation;
    bit          timed;
    int          lag;
    int          late;
    string       first_late;

    function new(input int number);
      macro = number;
      fault.kind = FAULT_NONE;
      clear_trace();
    endfunction

    function void clear_trace();
      accesses = 0;
      deviations = 0;
      first_deviation = "";
      timed = 1'b0;
      lag = 0;
      late = 0;
      first_late = "";
    endfunction

    function void fill(input logic [31:0] value);
      foreach (words[a]) begin
        words[a] = value;
      end
      hold_state();
    endfunction

    // Port 0 write. The decoder faults are on port 0, which writes every macro.
    function void write(input int address, input logic [31:0] data, input logic [3:0] mask);
      if (fault.kind == DECODER_ALSO && address == fault.word) begin
        store(address, data, mask);
        store(fault.other_word, data, mask);
      end else if (fault.kind == DECODER_INSTEAD && address == fault.word) begin
        store(fault.other_word, data, mask);
      end else begin
        store(address, data, mask);
      end
    endfunction

    // Two words selected together read as their AND
    function logic [31:0] read(input int port, input int address);
      logic [31:0] word;
      word = words[address];
      if (port == 0 && fault.kind == DECODER_ALSO && address == fault.word) begin
        word = words[address] & words[fault.other_word];
      end
      if (port == 0 && fault.kind == DECODER_INSTEAD && address == fault.word) begin
        word = words[fault.other_word];
      end
      if (address == fault.word && (fault.kind == STUCK || (fault.kind == PORT1_STUCK && port == 1))) begin
        word[fault.bit_index] = fault.value;
      end
      return word;
    endfunction

    function void store(input int address, input logic [31:0] data, input logic [3:0] mask);
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [3:0]  lanes;
      bit          here;
      bit          rise;
      int          b;
      int          v;

      here = address == fault.word;
      b = fault.bit_index;
      v = fault.other_bit;
      old_word = words[address];
      new_word = old_word;
      lanes = mask;

      // Apply the byte mask
      if (here && fault.kind == MASK_WRITTEN) begin
        lanes[b] = 1'b1;
      end
      if (here && fault.kind == MASK_DROPPED) begin
        lanes[b] = 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane] === 1'b1) begin
          new_word[8*lane +: 8] = data[8*lane +: 8];
        end
      end

      // Apply the cell and in-word faults
      rise = here && old_word[b] === 1'b0 && new_word[b] === 1'b1;
      if (here) begin
        case (fault.kind)
          NO_RISE: if (rise) new_word[b] = 1'b0;
          NO_FALL: if (old_word[b] === 1'b1 && new_word[b] === 1'b0) new_word[b] = 1'b1;
          BIT_INVERSION: if (rise) new_word[v] = !new_word[v];
          BIT_IDEMPOTENT: if (rise) new_word[v] = fault.value;
          default: ;
        endcase
      end
      words[address] = new_word;

      // Apply the coupling to another word
      if (rise && fault.kind == WORD_INVERSION) begin
        words[fault.other_word][v] = !words[fault.other_word][v];
      end
      if (rise && fault.kind == WORD_IDEMPOTENT) begin
        words[fault.other_word][v] = fault.value;
      end
      hold_state();
    endfunction

    // Force the victim of a state coupling while its aggressor holds the state
    function void hold_state();
      if (fault.kind == WORD_STATE && words[fault.word][fault.bit_index] === fault.state) begin
        words[fault.other_word][fault.other_bit] = fault.value;
      end
      if (fault.kind == BIT_STATE && words[fault.word][fault.bit_index] === fault.state) begin
        words[fault.word][fault.other_bit] = fault.value;
      end
    endfunction

    // Compare one access of the macro with the operation that the test owes
    // it. The lag from the step's number to the access must stay the same
    // over the whole test, so that every access comes in its own step.
    function void note(input bit write, input int port, input logic [8:0] address, input logic [31:0] data,
                       input logic [3:0] mask);
      march_op_t op;
      bit        wrong;
      string     seen;
      if (accesses >= macro_ops(macro)) begin
        wrong = 1'b1;
        op.write = write;
        op.address = -1;
        op.data = 'x;
        op.mask = 'x;
      end else begin
        op = march_op(macro, accesses);
        wrong = write !== op.write || address !== 9'(op.address) || port != (write ? 0 : read_port(macro));
        if (write) begin
          wrong |= mask !== op.mask;
          for (int lane = 0; lane < 4; lane++) begin
            if (op.mask[lane] && data[8*lane +: 8] !== op.data[8*lane +: 8]) begin
              wrong = 1'b1;
            end
          end
        end
      end
      if (wrong) begin
        deviations++;
      end
      if (wrong && deviations == 1) begin
        seen = write ? $sformatf("write %0d of %h mask %b", address, data, mask)
                     : $sformatf("read %0d on port %0d", address, port);
        first_deviation = (op.address < 0) ? $sformatf("access %0d is one too many: %s", accesses, seen)
                        : $sformatf("access %0d: %s, where the test owes %s %0d%s (background %0d, M%0d)",
                                    accesses, seen, op.write ? "write" : "read", op.address,
                                    op.write ? $sformatf(" of %h mask %b", op.data, op.mask) : "",
                                    op.background, op.element);
      end

      // Time the access against its step
      if (!wrong && !timed) begin
        timed = 1'b1;
        lag = clock_cycle - op.step;
      end else if (!wrong && clock_cycle - op.step != lag) begin
        late++;
        if (late == 1) begin
          first_late = $sformatf("access %0d (step %0d, background %0d M%0d) came %0d cycles after its step, the first access %0d",
                                 accesses, op.step, op.background, op.element, clock_cycle - op.step, lag);
        end
      end
      accesses++;
    endfunction
  endclass

  // Every macro model enters its memory here
  faulty_memory memories [MACROS];
  string        macro_paths [MACROS];

endpackage
