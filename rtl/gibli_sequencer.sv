// Gibli-EQ load and pass sequencer

module gibli_sequencer
  import gibli_pkg::*;
#(
  parameter int STORE_LATENCY = 7,
  parameter int PRIOR_LATENCY = 2
) (
  input  logic                    clk,
  input  logic                    reset,

  // control and applied set from the registers
  input  logic                    enable,
  input  logic [3:0]              applied_generation,
  input  logic                    applied_fresh,
  input  logic [CARRIER_BITS-1:0] applied_last_carrier,
  input  logic [1:0]              applied_last_pass,
  input  logic [1:0]              applied_modulation,
  input  logic [TAPS-1:0][15:0]   applied_coef,

  // status to the registers
  output logic                    busy,
  output logic                    loading,
  output logic [7:0]              symbols,
  output logic [7:0]              applied_from,
  output logic                    take_toggle,
  output logic [3:0]              generation_taken,
  output logic                    done_toggle,

  // set of the symbol in flight
  output logic [CARRIER_BITS-1:0] last_carrier,
  output logic [1:0]              modulation,
  output logic [TAPS-1:0][15:0]   coef,

  // loader
  output logic                    load_start,
  input  logic                    load_done,

  // cell and channel store reads
  output logic                    store_read_valid,
  output logic [CARRIER_BITS-1:0] store_read_carrier,

  // canceller slots
  output logic                    data_valid,
  output logic                    data_real,
  output logic [1:0]              data_flags,
  input  logic                    slot_avail,
  output logic                    issue,
  output logic [ENTRY_BITS-1:0]   issue_entry,

  // prior stream and mapper
  input  logic                    prior_valid,
  output logic                    prior_ready,
  input  logic [47:0]             prior_data,
  output logic                    mapper_valid,
  output logic [47:0]             mapper_llr,
  output logic [CARRIER_BITS-1:0] mapper_carrier,
  input  logic                    mapped_valid,
  input  logic [ENTRY_BITS-1:0]   mapped_entry,
  input  logic [CARRIER_BITS-1:0] mapped_carrier,

  // prior store reads
  output logic                    prior_read_valid,
  output logic [CARRIER_BITS-1:0] prior_read_carrier,
  input  logic [ENTRY_BITS-1:0]   prior_read_entry,

  // output FIFO
  input  logic                    credit_return,
  input  logic                    last_beat_left,

  // clock gate enables
  output logic                    datapath_active,
  output logic                    mapper_active
);

  localparam int TAIL_BITS = 2;
  localparam int RESET_AGE_BITS = 8;
  localparam int READ_ROOM_BITS = $clog2(READ_AHEAD + 1);
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int BEAT_BITS = CARRIER_BITS + 2;
  localparam int SPACE_BITS = CARRIER_BITS + 1;
  localparam int ENTRY_SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam logic [ENTRY_BITS-1:0] ZERO_PRIOR = {4'd8, 12'd0};

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_PASSES,
    PHASE_DRAIN
  } phase_t;

  phase_t phase;
  logic   passes_start;
  logic   issue_last_slot;

  assign passes_start = (phase == PHASE_LOAD) && load_done;

  // Symbol set, held from the load start
  logic [1:0]  last_pass;
  logic [7:0]  load_count;
  logic [RESET_AGE_BITS-1:0] reset_age;

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && enable) begin
      last_carrier <= applied_last_carrier;
      last_pass <= applied_last_pass;
      modulation <= applied_modulation;
      coef <= applied_coef;
    end
  end

  // Phase and status
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      busy <= 1'b0;
      loading <= 1'b0;
      load_start <= 1'b0;
      symbols <= '0;
      load_count <= '0;
      applied_from <= '0;
      generation_taken <= '0;
    end else begin
      load_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (enable) begin
            phase <= PHASE_LOAD;
            busy <= 1'b1;
            loading <= 1'b1;
            load_start <= 1'b1;
            load_count <= load_count + 1'b1;
            if (applied_fresh) begin
              applied_from <= load_count;
            end
            generation_taken <= applied_generation;
          end
        end
        PHASE_LOAD: begin
          if (load_done) begin
            phase <= PHASE_PASSES;
            loading <= 1'b0;
          end
        end
        PHASE_PASSES: begin
          if (issue && issue_last_slot) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (last_beat_left) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
            symbols <= symbols + 1'b1;
          end
        end
      endcase
    end
  end

  // Age the core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_age <= {reset_age[RESET_AGE_BITS-2:0], 1'b1};
    end else begin
      reset_age <= '0;
    end
  end

  // Clear the done toggle only late in a core reset. The register side sees
  // the reset four of its cycles late, so a symbol that ends as the reset
  // takes effect is still reported, and the clearing is never taken for one.
  always_ff @(posedge clk) begin
    if (reset) begin
      if (&reset_age) begin
        done_toggle <= 1'b0;
      end
    end else if (phase == PHASE_DRAIN && last_beat_left) begin
      done_toggle <= !done_toggle;
    end
  end

  // Flip the take toggle at each load start, and clear it late in a core
  // reset as the done toggle is cleared
  always_ff @(posedge clk) begin
    if (reset) begin
      if (&reset_age) begin
        take_toggle <= 1'b0;
      end
    end else if (phase == PHASE_IDLE && enable) begin
      take_toggle <= !take_toggle;
    end
  end

  assign datapath_active = (phase == PHASE_PASSES) || (phase == PHASE_DRAIN);

  // Prior limits of the symbol, settled during the load. A beat waits while
  // N-1 entries are taken and not yet read. That is one fewer than the store
  // holds, so both entries of its word for the previous pass have been read.
  logic [BEAT_BITS-1:0]  prior_total;
  logic [SPACE_BITS-1:0] prior_space_limit;
  logic [BEAT_BITS-1:0]  carriers;

  assign carriers = BEAT_BITS'(last_carrier) + 1'b1;

  always_ff @(posedge clk) begin
    if (phase == PHASE_LOAD) begin
      case (last_pass)
        2'd0: prior_total <= '0;
        2'd1: prior_total <= carriers;
        2'd2: prior_total <= carriers << 1;
        default: prior_total <= (carriers << 1) + carriers;
      endcase
      prior_space_limit <= (last_carrier == '0) ? SPACE_BITS'(1) : SPACE_BITS'(last_carrier);
    end
  end

  // Read side: one word a slot, at most READ_AHEAD ahead of the issue
  logic [CARRIER_BITS-1:0]   read_carrier;
  logic                      read_in_tail;
  logic [TAIL_BITS-1:0]      read_tail;
  logic [1:0]                read_pass;
  logic                      reads_done;
  logic [READ_ROOM_BITS-1:0] read_room;
  logic                      send;
  logic                      read_at_last_carrier;
  logic                      read_at_last_tail;

  assign send = (phase == PHASE_PASSES) && !reads_done && read_room != '0;
  assign read_at_last_carrier = (read_carrier == last_carrier);
  assign read_at_last_tail = (read_tail == TAIL_BITS'(Q - 1));

  always_ff @(posedge clk) begin
    if (reset || passes_start) begin
      read_carrier <= '0;
      read_in_tail <= 1'b0;
      read_tail <= '0;
      read_pass <= '0;
      reads_done <= 1'b0;
    end else if (send) begin
      if (!read_in_tail) begin
        if (read_at_last_carrier) begin
          read_in_tail <= 1'b1;
          read_tail <= '0;
        end else begin
          read_carrier <= read_carrier + 1'b1;
        end
      end else if (read_at_last_tail) begin
        read_in_tail <= 1'b0;
        read_carrier <= '0;
        if (read_pass == last_pass) begin
          reads_done <= 1'b1;
        end else begin
          read_pass <= read_pass + 1'b1;
        end
      end else begin
        read_tail <= read_tail + 1'b1;
      end
    end
  end

  // Up-down counters select between precomputed neighbours, so that the
  // late enables never enter a carry chain.
  logic [READ_ROOM_BITS-1:0] read_room_less;
  logic [READ_ROOM_BITS-1:0] read_room_more;

  assign read_room_less = read_room - 1'b1;
  assign read_room_more = read_room + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_room <= READ_ROOM_BITS'(READ_AHEAD);
    end else if (send && !issue) begin
      read_room <= read_room_less;
    end else if (issue && !send) begin
      read_room <= read_room_more;
    end
  end

  // Word tags travel beside the store read buses
  logic       word_valid [STORE_LATENCY+1];
  logic       word_real [STORE_LATENCY+1];
  logic [1:0] word_flags [STORE_LATENCY+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i <= STORE_LATENCY; i++) begin
        word_valid[i] <= 1'b0;
      end
    end else begin
      word_valid[0] <= send;
      for (int i = 1; i <= STORE_LATENCY; i++) begin
        word_valid[i] <= word_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_real[0] <= send && !read_in_tail;
    word_flags[0] <= {read_pass == last_pass, !read_in_tail && read_at_last_carrier};
    for (int i = 1; i <= STORE_LATENCY; i++) begin
      word_real[i] <= word_real[i-1];
      word_flags[i] <= word_flags[i-1];
    end
    if (send) begin
      store_read_carrier <= read_carrier;
    end
  end

  assign store_read_valid = word_valid[0] && word_real[0];
  assign data_valid = word_valid[STORE_LATENCY];
  assign data_real = word_real[STORE_LATENCY];
  assign data_flags = word_flags[STORE_LATENCY];

  // Issue side
  logic [CARRIER_BITS-1:0] issue_carrier;
  logic                    issue_in_tail;
  logic [TAIL_BITS-1:0]    issue_tail;
  logic [1:0]              issue_pass;
  logic [TAIL_BITS-1:0]    issue_warmup;
  logic                    issue_end_of_pass;
  logic                    first_pass;
  logic                    needs_credit;
  logic                    needs_entry;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    head_ready;

  assign issue_end_of_pass = issue_in_tail && issue_tail == TAIL_BITS'(Q - 1);
  assign issue_last_slot = issue_end_of_pass && issue_pass == last_pass;

  assign issue = (phase == PHASE_PASSES)
              && slot_avail
              && (!needs_credit || credits != '0)
              && (!needs_entry || head_ready);

  // Step through the slots of each pass
  always_ff @(posedge clk) begin
    if (reset || passes_start) begin
      issue_carrier <= '0;
      issue_in_tail <= 1'b0;
      issue_tail <= '0;
      issue_pass <= '0;
    end else if (issue) begin
      if (!issue_in_tail) begin
        if (issue_carrier == last_carrier) begin
          issue_in_tail <= 1'b1;
          issue_tail <= '0;
        end else begin
          issue_carrier <= issue_carrier + 1'b1;
        end
      end else if (issue_end_of_pass) begin
        issue_in_tail <= 1'b0;
        issue_carrier <= '0;
        issue_pass <= issue_pass + 1'b1;
      end else begin
        issue_tail <= issue_tail + 1'b1;
      end
    end
  end

  // Mark the needs of the next slot. The first Q slots of a pass complete
  // empty slots of the previous pass and take no credit.
  always_ff @(posedge clk) begin
    if (reset || passes_start) begin
      first_pass <= 1'b1;
      needs_entry <= 1'b0;
      needs_credit <= 1'b0;
      issue_warmup <= '0;
    end else if (issue) begin
      if (issue_end_of_pass) begin
        first_pass <= 1'b0;
        needs_entry <= 1'b1;
        needs_credit <= 1'b0;
        issue_warmup <= '0;
      end else begin
        if (!issue_in_tail && issue_carrier == last_carrier) begin
          needs_entry <= 1'b0;
        end
        if (!needs_credit) begin
          issue_warmup <= issue_warmup + 1'b1;
          needs_credit <= (issue_warmup == TAIL_BITS'(Q - 1));
        end
      end
    end
  end

  // Output credits
  logic                   take_credit;
  logic [CREDIT_BITS-1:0] credits_less;
  logic [CREDIT_BITS-1:0] credits_more;

  assign take_credit = issue && needs_credit;
  assign credits_less = credits - 1'b1;
  assign credits_more = credits + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(FIFO_DEPTH);
    end else if (take_credit && !credit_return) begin
      credits <= credits_less;
    end else if (credit_return && !take_credit) begin
      credits <= credits_more;
    end
  end

  // Prior acceptance. The input prior_valid arrives late in the cycle, so
  // it reaches only the capture enables. The counters follow one cycle
  // later from the capture flag, and the ready flop allows for both the
  // beat in capture and a beat taken now.
  logic                    prior_ready_flop;
  logic                    accept;
  logic [BEAT_BITS-1:0]    beats_left;
  logic [SPACE_BITS-1:0]   prior_space;
  logic [CARRIER_BITS-1:0] beat_carrier;
  logic [CARRIER_BITS-1:0] beat_carrier_next;
  logic                    fill;
  logic [1:0]              beats_pending;
  logic                    more_beats;
  logic                    more_space;

  assign prior_ready = prior_ready_flop && !reset;
  assign accept = prior_valid && prior_ready;
  assign beat_carrier_next = (beat_carrier == last_carrier) ? '0 : beat_carrier + 1'b1;

  function automatic logic above(input logic [BEAT_BITS-1:0] count, input logic [1:0] pending);
    return count[BEAT_BITS-1:2] != '0 || count[1:0] > pending;
  endfunction

  assign beats_pending = 2'(prior_ready_flop) + 2'(mapper_valid);
  assign more_beats = above(beats_left, beats_pending);
  assign more_space = above(BEAT_BITS'(prior_space), beats_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      prior_ready_flop <= 1'b0;
    end else begin
      prior_ready_flop <= (phase == PHASE_PASSES) && more_beats && more_space;
    end
  end

  // Capture the beat at the east edge
  always_ff @(posedge clk) begin
    if (reset) begin
      mapper_valid <= 1'b0;
      beat_carrier <= '0;
    end else begin
      mapper_valid <= accept;
      if (passes_start) begin
        beat_carrier <= '0;
      end else if (accept) begin
        beat_carrier <= beat_carrier_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      mapper_llr <= prior_data;
      mapper_carrier <= beat_carrier;
    end
  end

  // Count the captured beats
  logic [BEAT_BITS-1:0]  beats_left_less;
  logic [SPACE_BITS-1:0] prior_space_less;
  logic [SPACE_BITS-1:0] prior_space_more;

  assign beats_left_less = beats_left - 1'b1;
  assign prior_space_less = prior_space - 1'b1;
  assign prior_space_more = prior_space + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= '0;
    end else if (passes_start) begin
      beats_left <= prior_total;
    end else if (mapper_valid) begin
      beats_left <= beats_left_less;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prior_space <= '0;
    end else if (passes_start) begin
      prior_space <= prior_space_limit;
    end else if (mapper_valid && !fill) begin
      prior_space <= prior_space_less;
    end else if (fill && !mapper_valid) begin
      prior_space <= prior_space_more;
    end
  end

  // Keep the mapper clock running until its last beat is out
  logic [MAPPER_LATENCY-1:0] mapper_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      mapper_flight <= '0;
    end else begin
      mapper_flight <= {mapper_flight[MAPPER_LATENCY-2:0], mapper_valid};
    end
  end

  assign mapper_active = mapper_valid || mapper_flight != '0;

  // Entry queue ahead of the issue. An entry is read from the prior store
  // once it is written. The next entry due is taken straight from the
  // mapper, and issued in the same cycle when the queue is empty, because
  // the loop has no room for a store read.
  logic [SPACE_BITS-1:0]   written_count;
  logic [SPACE_BITS-1:0]   filled_count;
  logic                    stored_waiting;
  logic [SLOT_BITS:0]      queue_count;
  logic                    queue_room;
  logic                    fill_from_store;
  logic                    fill_from_mapper;
  logic [CARRIER_BITS-1:0] fill_carrier;
  logic [SLOT_BITS-1:0]    fill_slot;
  logic [SLOT_BITS-1:0]    head_slot;
  logic                    take_entry;
  logic                    bypass_ready;

  assign queue_room = (queue_count != (SLOT_BITS+1)'(ENTRY_SLOTS));
  assign stored_waiting = (written_count != filled_count);
  assign fill_from_store = stored_waiting && queue_room;
  assign fill_from_mapper = !stored_waiting && mapped_valid && queue_room;
  assign fill = fill_from_store || fill_from_mapper;
  assign bypass_ready = !stored_waiting && mapped_valid && queue_count == '0;
  assign take_entry = issue && needs_entry;

  // Count written and queued entries
  always_ff @(posedge clk) begin
    if (reset) begin
      written_count <= '0;
      filled_count <= '0;
    end else begin
      if (mapped_valid) begin
        written_count <= written_count + 1'b1;
      end
      if (fill) begin
        filled_count <= filled_count + 1'b1;
      end
    end
  end

  logic [SLOT_BITS:0] queue_count_less;
  logic [SLOT_BITS:0] queue_count_more;

  assign queue_count_less = queue_count - 1'b1;
  assign queue_count_more = queue_count + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      fill_slot <= '0;
      head_slot <= '0;
    end else begin
      if (fill && !take_entry) begin
        queue_count <= queue_count_more;
      end else if (take_entry && !fill) begin
        queue_count <= queue_count_less;
      end
      if (fill) begin
        fill_slot <= fill_slot + 1'b1;
      end
      if (take_entry) begin
        head_slot <= head_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || passes_start) begin
      fill_carrier <= '0;
    end else if (fill) begin
      fill_carrier <= (fill_carrier == last_carrier) ? '0 : fill_carrier + 1'b1;
    end
  end

  // Prior store reads and their return
  logic                 return_valid [PRIOR_LATENCY+1];
  logic [SLOT_BITS-1:0] return_slot [PRIOR_LATENCY+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i <= PRIOR_LATENCY; i++) begin
        return_valid[i] <= 1'b0;
      end
    end else begin
      return_valid[0] <= fill_from_store;
      for (int i = 1; i <= PRIOR_LATENCY; i++) begin
        return_valid[i] <= return_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0] <= fill_slot;
    for (int i = 1; i <= PRIOR_LATENCY; i++) begin
      return_slot[i] <= return_slot[i-1];
    end
    if (fill_from_store) begin
      prior_read_carrier <= fill_carrier;
    end
  end

  assign prior_read_valid = return_valid[0];

  // Entry slots. A bypassed entry that is issued at once never becomes
  // valid in its slot.
  logic                  slot_valid [ENTRY_SLOTS];
  logic [ENTRY_BITS-1:0] slot_entry [ENTRY_SLOTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRY_SLOTS; i++) begin
      if (reset) begin
        slot_valid[i] <= 1'b0;
      end else if (take_entry && head_slot == SLOT_BITS'(i)) begin
        slot_valid[i] <= 1'b0;
      end else if (fill_from_mapper && fill_slot == SLOT_BITS'(i)) begin
        slot_valid[i] <= 1'b1;
      end else if (return_valid[PRIOR_LATENCY] && return_slot[PRIOR_LATENCY] == SLOT_BITS'(i)) begin
        slot_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRY_SLOTS; i++) begin
      if (fill_from_mapper && fill_slot == SLOT_BITS'(i)) begin
        slot_entry[i] <= mapped_entry;
      end else if (return_valid[PRIOR_LATENCY] && return_slot[PRIOR_LATENCY] == SLOT_BITS'(i)) begin
        slot_entry[i] <= prior_read_entry;
      end
    end
  end

  assign head_ready = slot_valid[head_slot] || bypass_ready;
  assign issue_entry = first_pass ? ZERO_PRIOR
                     : slot_valid[head_slot] ? slot_entry[head_slot] : mapped_entry;

`ifndef SYNTHESIS
  // Arm the checks once reset has acted, since any start state is legal before
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Interface rules
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      if (fill_from_mapper) begin
        assert (mapped_carrier == fill_carrier)
          else $error("gibli_sequencer: mapper carrier %0d, expected %0d", mapped_carrier, fill_carrier);
      end
      if (issue) begin
        assert (read_room != READ_ROOM_BITS'(READ_AHEAD))
          else $error("gibli_sequencer: issue without a word sent");
      end
    end
  end
`endif

endmodule
