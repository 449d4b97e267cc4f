// Gibli-EQ top-level testbench

`timescale 1ns/1ps

// Bench state for the SRAM model's checks
package gibli_bench_pkg;
  bit sram_checks_on = 1'b0;
  bit stores_idle = 1'b0;
endpackage

module gibli_eq_tb;

  import gibli_pkg::*;
  import gibli_model_pkg::*;
  import gibli_bench_pkg::*;

  // register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_CONFIG = 8'h10;
  localparam logic [7:0] REG_COEF_M1 = 8'h20;
  localparam logic [7:0] REG_PARAMS = 8'h3C;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_36A8;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0003_37FF;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(FIFO_DEPTH), 6'd0, 2'(Q)};

  // Wait four axi_clk cycles after a core event, because status fields lag by up to three.
  localparam int LAG_CYCLES = 8;

  // stream styles
  localparam int CELLS_TYPICAL = 0;
  localparam int CELLS_RANDOM = 1;
  localparam int CELLS_EXTREME = 2;
  localparam int CELLS_SMALL_DEN = 3;
  localparam int PRIORS_RANDOM = 0;
  localparam int PRIORS_STRONG = 1;
  localparam int PRIORS_MIXED = 2;
  localparam int PRIORS_ZERO = 3;
  localparam int PRIORS_STEPS = 4;

  // source and sink pacing
  localparam int PRIOR_ALWAYS = 0;
  localparam int PRIOR_RANDOM = 1;
  localparam int PRIOR_LOOP = 2;
  localparam int PRIOR_SLOW_LAST = 3;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_LOW = 3;

  // Draw from an own generator rather than $urandom, because the gate-level
  // runs reseed $urandom and the trace must not depend on it.
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class symbol_record;
    int id;
    symbol_settings_t settings;
    int carriers;
    int passes;
    logic [63:0] cells[$];
    logic [47:0] priors[$];
    logic [39:0] expected[$];
    int cells_taken;
    int priors_taken;
    int beats_out;
    int number;
    longint first_cell_cycle;
    longint last_cell_cycle;
    longint done_cycle;
    longint prior_cycle[$];
    longint out_cycle[$];
    bit hold_last;
    longint release_cycle;
    bit aborted;

    function new(int id, symbol_settings_t settings);
      this.id = id;
      this.settings = settings;
      carriers = int'(settings.last_carrier) + 1;
      passes = int'(settings.last_pass) + 1;
      cells_taken = 0;
      priors_taken = 0;
      beats_out = 0;
      number = -1;
      first_cell_cycle = -1;
      last_cell_cycle = -1;
      done_cycle = -1;
      hold_last = 0;
      release_cycle = -1;
      aborted = 0;
    endfunction

    function int total_beats();
      return carriers * passes;
    endfunction

    function bit done();
      return done_cycle >= 0;
    endfunction
  endclass

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic axi_clk = 0;
  logic axi_rst_n = 0;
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

  // run options
  real period_ns = 13.333;
  real drive_delay = 1.0;
  real test_delay = 2.0;
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  int max_failures = 1;

  random_stream rng = new(1);
  random_stream cell_pacing = new(2);
  random_stream prior_pacing = new(3);
  random_stream ready_pacing = new(4);

  // clocks, with axi_clk rising on every other rising edge of clk
  bit axi_phase = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns * 0.1;
    test_delay = period_ns * 0.2;
    forever begin
      #(period_ns / 2.0);
      axi_phase = !axi_phase;
      if (axi_phase)
        axi_clk = 1'b1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (!axi_phase)
        axi_clk = 1'b0;
    end
  end

  // bench state
  longint cycle = 0;
  bit started = 0;
  longint watchdog_limit = 200000;
  int failures = 0;
  longint core_release_cycle = 0;
  longint axi_release_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit axi_edge = 0;
  longint last_axi_edge = 0;

  symbol_record symbols[$];
  int cell_owner[$];
  int cell_index[$];
  int prior_owner[$];
  int prior_index[$];
  int expect_owner[$];
  int expect_index[$];
  int loaded_symbol = -1;
  int loads_since_reset = 0;
  int done_since_reset = 0;
  longint cell_ready_rise_cycle = -1;
  bit cell_ready_seen = 0;

  int cell_gap_percent = 0;
  int prior_mode = PRIOR_ALWAYS;
  int prior_gap_percent = 0;
  int prior_lead = 0;
  int prior_slow_period = 6;
  bit prior_pause = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_period = 1;

  bit eq_held = 0;
  logic [39:0] eq_held_data = '0;
  bit cell_held = 0;
  longint cell_restart_cycle = -1;

  int writes_taken = 0;
  int reads_taken = 0;
  int write_responses = 0;
  int read_responses = 0;
  longint write_taken_cycle = -1;
  longint read_taken_cycle = -1;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  bit bresp_due = 0;
  bit rresp_due = 0;
  bit b_held = 0;
  bit r_held = 0;
  logic [1:0] b_held_resp = '0;
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  int bready_delay = 0;
  int rready_delay = 0;
  bit irq_must_be_low = 0;
  bit enable_bit = 0;

  longint pass_cycles = 0;
  longint loop_latency = 0;

  // failure report
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    if (failures >= max_failures)
      $finish;
  endfunction

  function automatic longint max_long(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // core domain, sources, sink and port checks
  always @(posedge clk) begin
    bit cell_offer;
    bit prior_offer;
    bit ready_next;
    bit core_quiet;
    bit core_disturbed;
    cycle = cycle + 1;
    axi_edge = axi_phase;

    // Judge nothing until the power-on reset has acted, since flops start random.
    if (!started) begin
      if (axi_edge)
        last_axi_edge = cycle;
      cell_valid <= #(drive_delay) 1'b0;
      prior_valid <= #(drive_delay) 1'b0;
      eq_ready <= #(drive_delay) 1'b0;
    end else begin
      // track the core reset port
      if (!rst_n) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        core_high_edges++;
        if (core_high_edges == 1)
          core_release_cycle = cycle;
      end
      if (rst_n)
        core_quiet = core_high_edges == 1 && core_low_edges >= 3;
      else
        core_quiet = core_low_edges >= 3;
      if (rst_n && core_high_edges > 1)
        core_low_edges = 0;
      core_disturbed = !rst_n || core_high_edges <= 2;
      if (core_quiet && (cell_ready || prior_ready || eq_valid))
        fail($sformatf("core port active in reset: cell_ready %0b prior_ready %0b eq_valid %0b",
                       cell_ready, prior_ready, eq_valid));

      // take cell beats
      if (cell_valid && cell_ready) begin
        symbol_record symbol;
        int owner;
        int index;
        if (cell_owner.size() == 0) begin
          fail("cell taken with nothing queued");
        end else begin
          owner = cell_owner.pop_front();
          index = cell_index.pop_front();
          symbol = symbols[owner];
          if (index == 0) begin
            if (loaded_symbol >= 0 && !symbols[loaded_symbol].done() && !symbols[loaded_symbol].aborted)
              fail($sformatf("symbol %0d load started before symbol %0d finished", owner, loaded_symbol));
            symbol.number = loads_since_reset;
            symbol.first_cell_cycle = cycle;
            loads_since_reset++;
            loaded_symbol = owner;
          end
          if (index != symbol.cells_taken)
            fail($sformatf("symbol %0d cell %0d taken out of order", owner, index));
          symbol.cells_taken++;
          if (symbol.cells_taken == symbol.carriers)
            symbol.last_cell_cycle = cycle;
        end
      end else if (loaded_symbol >= 0 && cell_ready && !core_disturbed) begin
        symbol_record symbol;
        symbol = symbols[loaded_symbol];
        if (symbol.last_cell_cycle >= 0 && symbol.last_cell_cycle < cycle && !symbol.done() && !symbol.aborted)
          fail($sformatf("cell_ready high after the load of symbol %0d", loaded_symbol));
      end
      if (cell_ready && !cell_ready_seen)
        cell_ready_rise_cycle = cycle;
      cell_ready_seen = cell_ready;

      // take priors
      if (prior_valid && prior_ready) begin
        symbol_record symbol;
        int owner;
        int index;
        if (prior_owner.size() == 0) begin
          fail("prior taken with nothing queued");
        end else begin
          owner = prior_owner.pop_front();
          index = prior_index.pop_front();
          symbol = symbols[owner];
          if (symbol.last_cell_cycle < 0 || symbol.last_cell_cycle >= cycle)
            fail($sformatf("prior %0d of symbol %0d taken before its pass 1", index, owner));
          if (index != symbol.priors_taken)
            fail($sformatf("prior %0d of symbol %0d taken out of order", index, owner));
          symbol.priors_taken++;
          symbol.prior_cycle.push_back(cycle);
        end
      end

      // check held output and compare every beat with the model
      if (eq_held && !core_disturbed && !(eq_valid && eq_data == eq_held_data))
        fail($sformatf("eq_data changed or eq_valid fell while eq_ready was low: held %010h now valid %0b data %010h",
                       eq_held_data, eq_valid, eq_data));
      if (eq_valid && eq_ready) begin
        symbol_record symbol;
        int owner;
        int index;
        if (trace)
          $display("TRACE %0d %010h", cycle - core_release_cycle, eq_data);
        if (expect_owner.size() == 0) begin
          fail($sformatf("unexpected output beat %010h", eq_data));
        end else begin
          owner = expect_owner.pop_front();
          index = expect_index.pop_front();
          symbol = symbols[owner];
          if (eq_data !== symbol.expected[index])
            fail($sformatf("symbol %0d pass %0d carrier %0d: expected %010h got %010h",
                           owner, index / symbol.carriers + 1, index % symbol.carriers,
                           symbol.expected[index], eq_data));
          symbol.beats_out++;
          symbol.out_cycle.push_back(cycle);
          if (symbol.beats_out == symbol.total_beats()) begin
            symbol.done_cycle = cycle;
            done_since_reset++;
          end
        end
      end
      eq_held = eq_valid && !eq_ready && !core_disturbed;
      eq_held_data = eq_data;

      // check the stream inputs are held until taken
      if (cell_held && !core_disturbed && !cell_valid && cycle > cell_restart_cycle + 2)
        fail("bench dropped cell_valid");
      cell_held = cell_valid && !cell_ready;

      if (core_high_edges > 2 && scan_out !== 8'd0)
        fail($sformatf("scan_out is %02h in functional mode", scan_out));

      if (cycle > watchdog_limit)
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_limit));

      // offer the next cell
      cell_offer = 0;
      if (cell_owner.size() > 0) begin
        if (cell_valid && !cell_ready)
          cell_offer = 1;
        else
          cell_offer = !cell_pacing.chance(cell_gap_percent);
      end
      cell_valid <= #(drive_delay) cell_offer;
      if (cell_owner.size() > 0)
        cell_data <= #(drive_delay) symbols[cell_owner[0]].cells[cell_index[0]];

      // offer the next prior
      prior_offer = 0;
      if (prior_owner.size() > 0) begin
        if (prior_valid && !prior_ready)
          prior_offer = 1;
        else if (!prior_pause)
          prior_offer = prior_allowed(prior_owner[0], prior_index[0]);
      end
      prior_valid <= #(drive_delay) prior_offer;
      if (prior_owner.size() > 0)
        prior_data <= #(drive_delay) symbols[prior_owner[0]].priors[prior_index[0]];

      // pace eq_ready
      case (ready_mode)
        READY_RANDOM: ready_next = ready_pacing.chance(ready_percent);
        READY_PERIODIC: ready_next = (cycle + 1) % ready_period == 0;
        READY_LOW: ready_next = 0;
        default: ready_next = 1;
      endcase
      if (expect_owner.size() > 0) begin
        symbol_record symbol;
        symbol = symbols[expect_owner[0]];
        if (symbol.hold_last && expect_index[0] == symbol.total_beats() - 1
            && (symbol.release_cycle < 0 || cycle + 1 < symbol.release_cycle))
          ready_next = 0;
      end
      eq_ready <= #(drive_delay) ready_next;

      if (axi_edge)
        axi_monitor();

      // Mark the stores idle between symbols and after a core reset
      stores_idle <= loaded_symbol < 0 || symbols[loaded_symbol].done();
    end
  end

  // Check the core outputs move only at clock edges, because valid inputs and
  // both reset ports change in the middle of the cycle.
  always @(posedge clk) begin
    logic [43:0] early;
    #(period_ns * 0.05);
    early = {cell_ready, prior_ready, eq_valid, eq_data, irq};
    #(period_ns * 0.85);
    if (started && {cell_ready, prior_ready, eq_valid, eq_data, irq} !== early)
      fail($sformatf("core outputs changed between clock edges: %011h to %011h", early,
                     {cell_ready, prior_ready, eq_valid, eq_data, irq}));
  end

  function automatic bit prior_allowed(int owner, int index);
    symbol_record symbol;
    int pass;
    int carrier;
    int need;
    symbol = symbols[owner];
    pass = index / symbol.carriers + 2;
    carrier = index % symbol.carriers;
    case (prior_mode)
      PRIOR_RANDOM:
        return !prior_pacing.chance(prior_gap_percent);
      PRIOR_LOOP: begin
        need = (pass - 1) * symbol.carriers;
        if (carrier - Q - prior_lead > 0)
          need += carrier - Q - prior_lead;
        return symbol.beats_out >= need;
      end
      PRIOR_SLOW_LAST:
        return pass < symbol.passes || cycle % prior_slow_period == 0;
      default:
        return 1;
    endcase
  endfunction

  // register domain, protocol and reset checks
  function automatic void axi_monitor();
    bit axi_quiet;
    bit write_blocked;
    bit axi_blocked;
    last_axi_edge = cycle;
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      axi_high_edges++;
      if (axi_high_edges == 1)
        axi_release_cycle = cycle;
    end
    if (axi_rst_n)
      axi_quiet = axi_high_edges == 1 && axi_low_edges >= 3;
    else
      axi_quiet = axi_low_edges >= 3;
    if (axi_rst_n && axi_high_edges > 1)
      axi_low_edges = 0;
    if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq))
      fail("register port active in reset");
    axi_blocked = !axi_rst_n || axi_high_edges <= 2;
    write_blocked = axi_blocked || !rst_n || cycle - core_release_cycle < 40;
    if (irq_must_be_low && irq)
      fail("irq raised for an aborted symbol");

    // write channel
    if (s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
      fail("write ready without both valids");
    if (bresp_due && !axi_blocked && !s_axi_bvalid)
      fail("write response not one cycle after the write");
    if (b_held && !axi_blocked && !(s_axi_bvalid && s_axi_bresp == b_held_resp))
      fail("write response not held until s_axi_bready");
    if (s_axi_bvalid && s_axi_bready) begin
      write_responses++;
      last_bresp = s_axi_bresp;
    end
    bresp_due = 0;
    if (s_axi_awvalid && s_axi_awready) begin
      if (s_axi_bvalid && !s_axi_bready)
        fail("write taken while a response waits");
      writes_taken++;
      write_taken_cycle = cycle;
      bresp_due = 1;
    end else if (s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !write_blocked) begin
      fail("write not taken");
    end
    b_held = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;

    // read channel
    if (s_axi_arready && !s_axi_arvalid)
      fail("read ready without s_axi_arvalid");
    if (rresp_due && !axi_blocked && !s_axi_rvalid)
      fail("read data not one cycle after the read");
    if (r_held && !axi_blocked && !(s_axi_rvalid && s_axi_rdata == r_held_data && s_axi_rresp == r_held_resp))
      fail("read data not held until s_axi_rready");
    if (s_axi_rvalid && s_axi_rready) begin
      read_responses++;
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
    end
    rresp_due = 0;
    if (s_axi_arvalid && s_axi_arready) begin
      if (s_axi_rvalid && !s_axi_rready)
        fail("read taken while data waits");
      reads_taken++;
      read_taken_cycle = cycle;
      rresp_due = 1;
    end else if (s_axi_arvalid && !s_axi_rvalid && !axi_blocked) begin
      fail("read not taken");
    end
    r_held = s_axi_rvalid && !s_axi_rready;
    r_held_resp = s_axi_rresp;
    r_held_data = s_axi_rdata;
  endfunction

  // timing helpers
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(test_delay);
  endtask

  task automatic step_to(longint target);
    if (cycle >= target)
      fail($sformatf("schedule: cycle %0d already passed", target));
    while (cycle < target)
      step();
  endtask

  task automatic step_axi();
    step();
    while (!axi_edge)
      step();
  endtask

  function automatic bit is_axi_cycle(longint target);
    return (target - last_axi_edge) % 2 == 0;
  endfunction

  task automatic wait_done(symbol_record symbol, int limit = 40000);
    longint start;
    start = cycle;
    while (!symbol.done()) begin
      if (cycle - start > limit) begin
        fail($sformatf("symbol %0d did not finish: %0d of %0d beats, %0d of %0d cells",
                       symbol.id, symbol.beats_out, symbol.total_beats(), symbol.cells_taken, symbol.carriers));
        return;
      end
      step();
    end
  endtask

  task automatic wait_cells(symbol_record symbol, int count, int limit = 20000);
    longint start;
    start = cycle;
    while (symbol.cells_taken < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("symbol %0d load stuck at %0d cells", symbol.id, symbol.cells_taken));
        return;
      end
      step();
    end
  endtask

  task automatic wait_beats(symbol_record symbol, int count, int limit = 20000);
    longint start;
    start = cycle;
    while (symbol.beats_out < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("symbol %0d output stuck at %0d beats", symbol.id, symbol.beats_out));
        return;
      end
      step();
    end
  endtask

  // Wait until the final beat of a held symbol is offered.
  task automatic wait_final_offered(symbol_record symbol, int limit = 20000);
    longint start;
    start = cycle;
    while (!(symbol.beats_out == symbol.total_beats() - 1 && eq_valid)) begin
      if (cycle - start > limit) begin
        fail($sformatf("final beat of symbol %0d never offered (%0d of %0d out)",
                       symbol.id, symbol.beats_out, symbol.total_beats()));
        return;
      end
      step();
    end
  endtask

  task automatic wait_idle(int limit = 60000);
    longint start;
    start = cycle;
    while (expect_owner.size() > 0 || cell_owner.size() > 0 || prior_owner.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("not idle: %0d beats, %0d cells, %0d priors outstanding",
                       expect_owner.size(), cell_owner.size(), prior_owner.size()));
        return;
      end
      step();
    end
  endtask

  // AXI master with one agent per channel, so that a read and a write can meet in one cycle
  logic [7:0] write_address[$];
  logic [31:0] write_data[$];
  logic [3:0] write_strobe[$];
  logic [1:0] write_result[$];
  longint write_result_cycle[$];
  logic [7:0] read_address[$];
  logic [31:0] read_result[$];
  logic [1:0] read_result_response[$];
  longint read_result_cycle[$];
  event write_request;
  event write_finished;
  event read_request;
  event read_finished;

  initial begin : write_agent
    int count;
    longint taken;
    logic [1:0] response;
    forever begin
      while (write_address.size() == write_result.size())
        @(write_request);
      taken = -1;
      response = 2'bxx;
      count = writes_taken;
      s_axi_awaddr = write_address[write_result.size()];
      s_axi_wdata = write_data[write_result.size()];
      s_axi_wstrb = write_strobe[write_result.size()];
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      while (writes_taken == count && axi_rst_n)
        step();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (axi_rst_n) begin
        taken = write_taken_cycle;
        count = write_responses;
        repeat (bready_delay)
          step_axi();
        s_axi_bready = 1;
        while (write_responses == count && axi_rst_n)
          step();
        s_axi_bready = 0;
        if (axi_rst_n)
          response = last_bresp;
      end
      write_result_cycle.push_back(taken);
      write_result.push_back(response);
      -> write_finished;
    end
  end

  initial begin : read_agent
    int count;
    longint taken;
    logic [1:0] response;
    logic [31:0] data;
    forever begin
      while (read_address.size() == read_result.size())
        @(read_request);
      taken = -1;
      response = 2'bxx;
      data = 'x;
      count = reads_taken;
      s_axi_araddr = read_address[read_result.size()];
      s_axi_arvalid = 1;
      while (reads_taken == count && axi_rst_n)
        step();
      s_axi_arvalid = 0;
      if (axi_rst_n) begin
        taken = read_taken_cycle;
        count = read_responses;
        repeat (rready_delay)
          step_axi();
        s_axi_rready = 1;
        while (read_responses == count && axi_rst_n)
          step();
        s_axi_rready = 0;
        if (axi_rst_n) begin
          response = last_rresp;
          data = last_rdata;
        end
      end
      read_result_cycle.push_back(taken);
      read_result_response.push_back(response);
      read_result.push_back(data);
      -> read_finished;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output longint taken);
    int ticket;
    ticket = write_address.size();
    write_address.push_back(address);
    write_data.push_back(data);
    write_strobe.push_back(strobe);
    -> write_request;
    while (write_result.size() <= ticket)
      @(write_finished);
    response = write_result[ticket];
    taken = write_result_cycle[ticket];
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint taken);
    int ticket;
    ticket = read_address.size();
    read_address.push_back(address);
    -> read_request;
    while (read_result.size() <= ticket)
      @(read_finished);
    data = read_result[ticket];
    response = read_result_response[ticket];
    taken = read_result_cycle[ticket];
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    longint taken;
    axi_write(address, data, strobe, response, taken);
    if (response !== RESP_OKAY)
      fail($sformatf("write of %02h answered %0b", address, response));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint taken;
    axi_read(address, data, response, taken);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %02h answered %0b", address, response));
  endtask

  task automatic check_reg(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // software sequences
  function automatic logic [7:0] coef_address(int tap);
    return tap < 0 ? 8'(REG_COEF_M1 + 8 * (-tap - 1)) : 8'(REG_COEF_M1 + 4 + 8 * (tap - 1));
  endfunction

  task automatic write_settings(symbol_settings_t settings);
    for (int index = 0; index < 7; index++) begin
      logic [7:0] address;
      logic [31:0] value;
      if (index == 0) begin
        address = REG_CONFIG;
        value = {14'd0, settings.modulation, 2'd0, settings.last_pass, 1'b0, settings.last_carrier};
      end else begin
        address = REG_COEF_M1 + 8'(4 * (index - 1));
        value = {16'd0, index % 2 == 1 ? settings.coef_minus[(index - 1) / 2] : settings.coef_plus[(index - 1) / 2]};
      end
      reg_write(address, value);
    end
  endtask

  task automatic apply_settings();
    reg_write(REG_CTRL, {30'd0, 1'b1, enable_bit});
  endtask

  task automatic set_enable(bit value);
    enable_bit = value;
    reg_write(REG_CTRL, {31'd0, value});
  endtask

  task automatic clear_done();
    reg_write(REG_IRQ_STATUS, 32'd1);
  endtask

  // Expect DONE to be exactly as given, with irq following it when enabled.
  task automatic check_done(bit expected, bit irq_enabled, string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (data[0] !== expected)
      fail($sformatf("%s: IRQ_STATUS.DONE is %0b, expected %0b", what, data[0], expected));
    if (irq !== (expected && irq_enabled))
      fail($sformatf("%s: irq is %0b", what, irq));
  endtask

  // symbol data
  function automatic symbol_settings_t random_settings(int carriers_low, int carriers_high, int passes_low,
                                                       int passes_high, int modulation = -1, int coef_limit = 127);
    symbol_settings_t settings;
    settings = '0;
    settings.last_carrier = 11'(rng.range(carriers_low, carriers_high) - 1);
    settings.last_pass = 2'(rng.range(passes_low, passes_high) - 1);
    settings.modulation = modulation < 0 ? 2'(rng.below(4)) : 2'(modulation);
    for (int tap = 0; tap < 3; tap++) begin
      settings.coef_minus[tap] = {8'(rng.range(-coef_limit - 1, coef_limit)), 8'(rng.range(-coef_limit - 1, coef_limit))};
      settings.coef_plus[tap] = {8'(rng.range(-coef_limit - 1, coef_limit)), 8'(rng.range(-coef_limit - 1, coef_limit))};
    end
    return settings;
  endfunction

  function automatic logic [7:0] extreme_byte();
    case (rng.below(6))
      0: return 8'h80;
      1: return 8'h7F;
      2: return 8'h00;
      3: return 8'h01;
      4: return 8'hFF;
      default: return 8'(rng.below(256));
    endcase
  endfunction

  function automatic logic [11:0] extreme_sample();
    case (rng.below(5))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h000;
      3: return 12'hFFF;
      default: return 12'(rng.below(4096));
    endcase
  endfunction

  function automatic logic [63:0] make_cell(int style);
    logic [11:0] y_i, y_q;
    logic [7:0] noise, h_i, h_q, s_i, s_q;
    case (style)
      CELLS_RANDOM: begin
        return {32'(rng.next()), 32'(rng.next())};
      end
      CELLS_EXTREME: begin
        y_i = extreme_sample();
        y_q = extreme_sample();
        noise = rng.chance(30) ? 8'd0 : (rng.chance(40) ? 8'd255 : 8'(rng.below(256)));
        h_i = rng.chance(15) ? 8'd0 : extreme_byte();
        h_q = rng.chance(15) ? 8'd0 : extreme_byte();
        s_i = extreme_byte();
        s_q = extreme_byte();
      end
      CELLS_SMALL_DEN: begin
        y_i = 12'(rng.range(-2048, 2047));
        y_q = 12'(rng.range(-2048, 2047));
        noise = rng.chance(80) ? 8'd0 : 8'(rng.below(3));
        h_i = rng.chance(70) ? 8'd0 : 8'(rng.range(-1, 1));
        h_q = rng.chance(70) ? 8'd0 : 8'(rng.range(-1, 1));
        s_i = 8'(rng.range(-6, 6));
        s_q = 8'(rng.range(-6, 6));
      end
      default: begin
        h_i = 8'(rng.range(-100, 100));
        h_q = 8'(rng.range(-100, 100));
        y_i = 12'(rng.range(-1500, 1500));
        y_q = 12'(rng.range(-1500, 1500));
        noise = 8'(rng.range(0, 60));
        s_i = 8'(rng.range(-48, 48));
        s_q = 8'(rng.range(-48, 48));
      end
    endcase
    return {s_q, s_i, h_q, h_i, noise, y_q, y_i};
  endfunction

  function automatic logic [5:0] make_llr(int style);
    case (style)
      PRIORS_STRONG:
        return rng.chance(80) ? (rng.chance(50) ? 6'd31 : 6'h20) : 6'(rng.below(64));
      PRIORS_MIXED:
        case (rng.below(4))
          0: return 6'd0;
          1: return 6'(rng.range(-3, 3));
          2: return rng.chance(50) ? 6'd31 : 6'h20;
          default: return 6'(rng.below(64));
        endcase
      PRIORS_ZERO:
        return 6'd0;
      default:
        return 6'(rng.below(64));
    endcase
  endfunction

  // Code a sum of axis variances as the mapper does
  function automatic int variance_code(longint sum, logic [1:0] modulation);
    longint variance_scale[4] = '{16384, 3277, 780, 193};
    return int'(min_of(15, rs((sum >>> 6) * variance_scale[modulation], 18)));
  endfunction

  function automatic longint first_sum_with_code(int code, logic [1:0] modulation);
    longint low = 0;
    longint high = longint'(1) <<< 24;
    while (low < high) begin
      longint middle = (low + high) / 2;
      if (variance_code(middle, modulation) >= code)
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  function automatic int first_at_least(ref longint values[$], input longint target);
    int low = 0;
    int high = values.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (values[middle] >= target)
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  // Find beats on the steps of the variance code. For each code, keep the beat whose variance sum lies
  // nearest above its lower boundary and the one nearest below its upper boundary, because a small
  // error in either axis variance then moves v. Keep the search out of line, because make_symbol is
  // inlined at each of its many calls.
  function automatic void variance_step_priors(logic [1:0] modulation, ref logic [47:0] beats[$]);
    /*verilator no_inline_task*/
    logic [23:0] axis_llrs[longint];
    longint values[$];
    int bits;
    int tuples;
    bits = int'(modulation) + 1;
    tuples = 1;
    repeat (bits)
      tuples *= 19;
    beats.delete();

    // list every variance of one axis, with LLRs of -9 to 9 that give it
    for (int index = 0; index < tuples; index++) begin
      logic [47:0] beat;
      logic [23:0] llrs;
      longint mean;
      longint variance;
      int rest;
      beat = '0;
      llrs = '0;
      rest = index;
      for (int i = 0; i < bits; i++) begin
        llrs[6 * i +: 6] = 6'(rest % 19 - 9);
        beat[12 * i +: 6] = llrs[6 * i +: 6];
        rest /= 19;
      end
      axis_moments(beat, 0, bits, mean, variance);
      if (!axis_llrs.exists(variance))
        axis_llrs[variance] = llrs;
    end
    foreach (axis_llrs[variance])
      values.push_back(variance);

    // pair the axes nearest each boundary
    for (int code = 0; code < 16; code++)
      for (int upper = 0; upper < 2; upper++) begin
        longint boundary;
        longint best = -1;
        longint best_i = 0;
        longint best_q = 0;
        if ((!upper && code == 0) || (upper && code == 15))
          continue;
        boundary = upper ? first_sum_with_code(code + 1, modulation) - 1 : first_sum_with_code(code, modulation);
        foreach (values[i]) begin
          int partner;
          longint sum;
          longint distance;
          if (upper)
            partner = first_at_least(values, boundary - values[i] + 1) - 1;
          else
            partner = first_at_least(values, boundary - values[i]);
          if (partner < 0 || partner >= values.size())
            continue;
          sum = values[i] + values[partner];
          distance = upper ? boundary - sum : sum - boundary;
          if (variance_code(sum, modulation) == code && (best < 0 || distance < best)) begin
            best = distance;
            best_i = values[i];
            best_q = values[partner];
          end
          if (best == 0)
            break;
        end
        if (best >= 0) begin
          logic [47:0] beat;
          beat = '0;
          for (int i = 0; i < bits; i++) begin
            beat[12 * i +: 6] = axis_llrs[best_i][6 * i +: 6];
            beat[12 * i + 6 +: 6] = axis_llrs[best_q][6 * i +: 6];
          end
          beats.push_back(beat);
        end
      end
  endfunction

  // Make a symbol and its expected output. A pilot phase of 0 to 3 zeroes
  // the priors of every twelfth carrier from 3 times that phase.
  function automatic symbol_record make_symbol(symbol_settings_t settings, int cell_style, int prior_style,
                                               int pilot_phase = -1);
    symbol_record symbol;
    logic [63:0] cells[$];
    logic [47:0] priors[$];
    logic [39:0] words[$];
    logic [47:0] beat;
    logic [47:0] steps[$];
    symbol = new(symbols.size(), settings);
    for (int k = 0; k < symbol.carriers; k++)
      cells.push_back(make_cell(cell_style));
    if (prior_style == PRIORS_STEPS)
      variance_step_priors(settings.modulation, steps);
    for (int index = 0; index < (symbol.passes - 1) * symbol.carriers; index++) begin
      if (prior_style == PRIORS_STEPS)
        beat = steps[index % steps.size()];
      else
        for (int b = 0; b < 8; b++)
          beat[6 * b +: 6] = make_llr(prior_style);
      if (pilot_phase >= 0 && (index % symbol.carriers) % 12 == 3 * pilot_phase)
        beat = '0;
      priors.push_back(beat);
    end
    equalize_symbol(settings, cells, priors, words);
    symbol.cells = cells;
    symbol.priors = priors;
    symbol.expected = words;
    symbols.push_back(symbol);
    return symbol;
  endfunction

  // Queue a symbol's cells, priors and expected beats behind the others.
  task automatic offer_symbol(symbol_record symbol);
    offer_cells_and_beats(symbol);
    offer_priors(symbol);
  endtask

  task automatic offer_priors(symbol_record symbol);
    for (int index = 0; index < symbol.priors.size(); index++) begin
      prior_owner.push_back(symbol.id);
      prior_index.push_back(index);
    end
  endtask

  task automatic offer_cells_and_beats(symbol_record symbol);
    for (int k = 0; k < symbol.carriers; k++) begin
      cell_owner.push_back(symbol.id);
      cell_index.push_back(k);
    end
    for (int index = 0; index < symbol.total_beats(); index++) begin
      expect_owner.push_back(symbol.id);
      expect_index.push_back(index);
    end
  endtask

  // Drop everything in flight after a core reset, because the sources restart at carrier 0.
  task automatic abort_streams();
    foreach (symbols[i])
      if (!symbols[i].done() && !symbols[i].aborted && (symbols[i].cells_taken > 0 || symbols[i].beats_out > 0))
        symbols[i].aborted = 1;
    cell_owner.delete();
    cell_index.delete();
    cell_restart_cycle = cycle;
    prior_owner.delete();
    prior_index.delete();
    expect_owner.delete();
    expect_index.delete();
    loaded_symbol = -1;
    loads_since_reset = 0;
    done_since_reset = 0;
  endtask

  task automatic reset_pacing();
    cell_gap_percent = 0;
    prior_mode = PRIOR_ALWAYS;
    prior_gap_percent = 0;
    prior_pause = 0;
    ready_mode = READY_ALWAYS;
  endtask

  // Run one held symbol with ENABLE set only around its load start.
  task automatic run_single(symbol_record symbol);
    symbol.hold_last = 1;
    offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    step(LAG_CYCLES);
    symbol.release_cycle = cycle;
    wait_done(symbol);
  endtask

  task automatic print_symbol(symbol_record symbol);
    $display("symbol %0d: N %0d P %0d modulation %0d, %0d beats matched", symbol.id, symbol.carriers,
             symbol.passes, symbol.settings.modulation, symbol.beats_out);
  endtask

  // Run symbols back to back, applying each set while the one before runs.
  task automatic run_back_to_back(symbol_record list[$]);
    write_settings(list[0].settings);
    apply_settings();
    foreach (list[i])
      list[i].hold_last = 1;
    offer_symbol(list[0]);
    set_enable(1);
    foreach (list[i]) begin
      wait_cells(list[i], 1);
      if (i + 1 < list.size()) begin
        write_settings(list[i + 1].settings);
        apply_settings();
        offer_symbol(list[i + 1]);
      end else begin
        set_enable(0);
      end
      list[i].release_cycle = cycle;
      wait_done(list[i]);
      print_symbol(list[i]);
    end
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    axi_rst_n = 0;
    repeat (20) @(posedge clk);
    #(test_delay);
    started = 1;
    sram_checks_on = 1;
    step();
    rst_n = 1;
    axi_rst_n = 1;
    step(4);
  endtask

  task automatic core_reset(int length = 16);
    rst_n = 0;
    step(length);
    rst_n = 1;
    step();
    abort_streams();
  endtask

  task automatic axi_reset(int length = 16);
    axi_rst_n = 0;
    step(length);
    axi_rst_n = 1;
  endtask

  // sustained workload
  task automatic test_workload();
    symbol_record list[$];
    logic [1:0] modulations[3] = '{MOD_QAM16, MOD_QAM64, MOD_QAM256};
    watchdog_limit = 40000;
    reg_write(REG_IRQ_ENABLE, 1);
    for (int i = 0; i < 3; i++)
      list.push_back(make_symbol(random_settings(1705, 1705, 4, 4, int'(modulations[i])), CELLS_TYPICAL, PRIORS_RANDOM));
    write_settings(list[0].settings);
    apply_settings();
    offer_symbol(list[0]);
    set_enable(1);
    foreach (list[i]) begin
      wait_cells(list[i], 1);
      if (i + 1 < list.size()) begin
        write_settings(list[i + 1].settings);
        apply_settings();
        offer_symbol(list[i + 1]);
      end
      wait_done(list[i]);
      pass_cycles = max_long(pass_cycles, list[i].done_cycle - list[i].last_cell_cycle);
      print_symbol(list[i]);
    end
    step(LAG_CYCLES);
    check_done(1, 1, "after the workload");
    check_reg(REG_STATUS, 32'h0000_FF07, {16'd0, 8'd3, 8'd5}, "status with the next load open");
    $display("FIGURE pass_cycles %0d", pass_cycles);
  endtask

  // decoder stand-in that waits for each carrier
  task automatic test_loop();
    symbol_record list[$];
    watchdog_limit = 60000;
    prior_mode = PRIOR_LOOP;
    prior_lead = 0;
    list.push_back(make_symbol(random_settings(300, 300, 4, 4, MOD_QAM256), CELLS_TYPICAL, PRIORS_RANDOM));
    list.push_back(make_symbol(random_settings(211, 211, 4, 4, MOD_QPSK), CELLS_TYPICAL, PRIORS_MIXED));
    run_back_to_back(list);
    foreach (list[s]) begin
      for (int pass = 2; pass <= list[s].passes; pass++)
        for (int k = 0; k < list[s].carriers; k++) begin
          int source;
          longint latency;
          source = k + Q < list[s].carriers ? k + Q : list[s].carriers - 1;
          latency = list[s].out_cycle[(pass - 1) * list[s].carriers + k]
                    - list[s].prior_cycle[(pass - 2) * list[s].carriers + source];
          loop_latency = max_long(loop_latency, latency);
        end
    end
    $display("FIGURE loop_latency_cycles %0d", loop_latency);
  endtask

  // random stalls, then eq_ready at every period from 2 to 12
  task automatic test_stalls();
    symbol_record list[$];
    int sizes[7] = '{8, 9, 16, 33, 2, 64, 2048};
    watchdog_limit = 80000;
    cell_gap_percent = 30;
    prior_mode = PRIOR_RANDOM;
    prior_gap_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    foreach (sizes[i])
      list.push_back(make_symbol(random_settings(sizes[i], sizes[i], 2, 4), CELLS_TYPICAL, PRIORS_MIXED));
    run_back_to_back(list);
    ready_percent = 15;
    list.delete();
    list.push_back(make_symbol(random_settings(40, 40, 4, 4), CELLS_TYPICAL, PRIORS_RANDOM));
    run_back_to_back(list);
    cell_gap_percent = 0;
    prior_mode = PRIOR_LOOP;
    prior_lead = 1;
    ready_mode = READY_PERIODIC;
    for (int period = 2; period <= 12; period++) begin
      $display("eq_ready period %0d", period);
      ready_period = period;
      list.delete();
      list.push_back(make_symbol(random_settings(8, 8, 4, 4), CELLS_TYPICAL, PRIORS_RANDOM));
      list.push_back(make_symbol(random_settings(13, 13, 4, 4), CELLS_TYPICAL, PRIORS_RANDOM));
      run_back_to_back(list);
    end
  endtask

  // every modulation with random and extreme values
  task automatic test_modulations();
    symbol_record list[$];
    symbol_settings_t settings;
    watchdog_limit = 60000;
    for (int modulation = 0; modulation < 4; modulation++) begin
      list.push_back(make_symbol(random_settings(64, 64, 4, 4, modulation), CELLS_RANDOM, PRIORS_RANDOM));
      settings = random_settings(48, 48, 4, 4, modulation);
      for (int tap = 0; tap < 3; tap++) begin
        settings.coef_minus[tap] = {extreme_byte(), extreme_byte()};
        settings.coef_plus[tap] = {extreme_byte(), extreme_byte()};
      end
      list.push_back(make_symbol(settings, CELLS_EXTREME, PRIORS_STRONG));
      list.push_back(make_symbol(random_settings(40, 40, 4, 4, modulation, 40), CELLS_SMALL_DEN, PRIORS_STRONG));
      settings = random_settings(24, 24, 3, 3, modulation);
      for (int tap = 0; tap < 3; tap++) begin
        settings.coef_minus[tap] = rng.chance(50) ? 16'h8080 : 16'h7F7F;
        settings.coef_plus[tap] = rng.chance(50) ? 16'h807F : 16'h7F80;
      end
      list.push_back(make_symbol(settings, CELLS_EXTREME, PRIORS_MIXED));
      settings = '0;
      settings.last_carrier = 15;
      settings.last_pass = 1;
      settings.modulation = 2'(modulation);
      list.push_back(make_symbol(settings, CELLS_SMALL_DEN, PRIORS_ZERO));
      list.push_back(make_symbol(random_settings(32, 32, 3, 3, modulation), CELLS_TYPICAL, PRIORS_STEPS));
    end
    run_back_to_back(list);
  endtask

  // short symbols that end without a following load
  task automatic test_small();
    int sizes[6] = '{1, 2, 3, 7, 8, 9};
    symbol_record list[$];
    symbol_record symbol;
    symbol_settings_t settings;
    watchdog_limit = 60000;
    reg_write(REG_IRQ_ENABLE, 1);
    foreach (sizes[i])
      for (int passes = 1; passes <= 4; passes++)
        list.push_back(make_symbol(random_settings(sizes[i], sizes[i], passes, passes), CELLS_TYPICAL, PRIORS_MIXED));
    foreach (list[i]) begin
      symbol = list[i];
      write_settings(symbol.settings);
      apply_settings();
      symbol.hold_last = 1;
      if (i == 0)
        offer_symbol(symbol);
      set_enable(1);
      wait_cells(symbol, 1);
      set_enable(0);
      if (i + 1 < list.size())
        offer_symbol(list[i + 1]);
      step(LAG_CYCLES);
      symbol.release_cycle = cycle;
      wait_done(symbol);
      step(40);
      if (i + 1 < list.size() && list[i + 1].cells_taken != 0)
        fail("a load started while ENABLE was 0");
      check_done(1, 1, $sformatf("after N %0d P %0d", symbol.carriers, symbol.passes));
      clear_done();
      print_symbol(symbol);
    end

    // run tiny symbols back to back until SYMBOLS wraps
    $display("STATUS counters past 256 symbols");
    settings = random_settings(1, 3, 1, 2);
    write_settings(settings);
    apply_settings();
    list.delete();
    while (done_since_reset + list.size() < 260)
      list.push_back(make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED));
    foreach (list[i])
      offer_symbol(list[i]);
    symbol = list[list.size() - 1];
    symbol.hold_last = 1;
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    step(LAG_CYCLES);
    symbol.release_cycle = cycle;
    wait_done(symbol);
    step(LAG_CYCLES);
    check_idle_status(done_since_reset, "status after the run of tiny symbols");
    check_done(1, 1, "after the run of tiny symbols");
    clear_done();

    // apply a set past the wrap, so that APPLIED_FROM wraps too
    settings = random_settings(4, 9, 1, 4);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    run_single(symbol);
    step(LAG_CYCLES);
    check_reg(REG_STATUS, 32'h00FF_FF0F, {8'd0, 8'(symbol.number), 8'(done_since_reset), 8'd0},
              "status after the counters wrapped");
    print_symbol(symbol);
    $display("%0d symbols completed, symbol %0d took the last set", done_since_reset, symbol.number);
  endtask

  // Poll STATUS until CORE_RESET reads 1, then write ENABLE, which must wait for the reset to end.
  task automatic enable_during_reset(output longint taken);
    logic [31:0] status;
    logic [1:0] response;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[1] && polls < 8);
    if (!status[1])
      fail("STATUS.CORE_RESET never read 1 during the core reset");
    enable_bit = 1;
    axi_write(REG_CTRL, 32'd1, 4'hF, response, taken);
    if (response !== RESP_OKAY)
      fail("ENABLE write during the core reset failed");
  endtask

  task automatic check_idle_status(int symbols_done, string what);
    check_reg(REG_STATUS, 32'h0000_FF07, {16'd0, 8'(symbols_done), 8'd0}, what);
  endtask

  // core reset alone, mid-load and mid-pass
  task automatic test_core_reset();
    symbol_settings_t settings;
    symbol_record symbol;
    symbol_record restart;
    longint taken;
    watchdog_limit = 60000;
    settings = random_settings(160, 160, 3, 3, MOD_QAM16);
    reg_write(REG_IRQ_ENABLE, 1);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    print_symbol(symbol);
    step(LAG_CYCLES);
    check_done(1, 1, "before the resets");
    clear_done();

    // reset mid-load and write ENABLE during the reset
    $display("core reset in the middle of a load");
    cell_gap_percent = 20;
    prior_mode = PRIOR_RANDOM;
    prior_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, symbol.carriers / 2);
    restart = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    irq_must_be_low = 1;
    fork
      begin
        core_reset();
        offer_symbol(restart);
      end
      enable_during_reset(taken);
    join
    if (taken < core_release_cycle + 6)
      fail($sformatf("ENABLE write taken at cycle %0d, core reset released at %0d", taken, core_release_cycle));
    wait_done(restart);
    irq_must_be_low = 0;
    print_symbol(restart);
    step(LAG_CYCLES);
    check_done(1, 1, "after the restarted symbol");
    check_reg(REG_STATUS, 32'h0000_FF0F, 32'h0000_0105, "status with the next load open");
    clear_done();

    // reset mid-pass, which clears ENABLE
    $display("core reset in the middle of pass 2");
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    offer_symbol(symbol);
    set_enable(1);
    wait_beats(symbol, symbol.carriers + symbol.carriers / 2);
    irq_must_be_low = 1;
    core_reset();
    restart = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    offer_symbol(restart);
    step(LAG_CYCLES);
    check_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after the core reset");
    check_idle_status(0, "status after the core reset");
    check_done(0, 1, "after the aborted symbol");
    step(100);
    if (restart.cells_taken != 0)
      fail("a load started after the core reset before ENABLE was set");
    set_enable(1);
    wait_done(restart);
    irq_must_be_low = 0;
    print_symbol(restart);
    step(LAG_CYCLES);
    check_done(1, 1, "after the second restart");
    clear_done();

    // block the output, then reset with the FIFO full
    $display("core reset with the output blocked");
    reset_pacing();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    offer_symbol(symbol);
    wait_beats(symbol, 10);
    ready_mode = READY_LOW;
    step(200);
    irq_must_be_low = 1;
    core_reset();
    ready_mode = READY_ALWAYS;
    restart = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    step(LAG_CYCLES);
    check_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after the third core reset");
    run_single(restart);
    irq_must_be_low = 0;
    print_symbol(restart);
    step(LAG_CYCLES);
    check_done(1, 1, "after the third restart");
  endtask

  task automatic check_register_defaults(string what);
    logic [7:0] addresses[10] = '{REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_CONFIG, 8'h20, 8'h24, 8'h28, 8'h2C,
                                  8'h30, 8'h34};
    logic [31:0] masks[10] = '{32'h3, 32'h1, 32'h1, CONFIG_FIELDS, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                               32'hFFFF};
    foreach (addresses[i])
      check_reg(addresses[i], masks[i], addresses[i] == REG_CONFIG ? CONFIG_RESET : 32'h0, what);
    check_reg(REG_PARAMS, 32'h0000_FF03, PARAMS_VALUE, what);
  endtask

  // AXI reset alone, mid-pass and mid-load
  task automatic test_axi_reset();
    symbol_settings_t settings;
    symbol_record symbol;
    symbol_record next;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_taken;
    longint read_taken;
    watchdog_limit = 60000;
    settings = random_settings(240, 240, 3, 3, MOD_QAM64);
    for (int round = 0; round < 2; round++) begin
      $display("AXI reset in the middle of a %s", round == 0 ? "pass" : "load");
      reg_write(REG_IRQ_ENABLE, 1);
      write_settings(settings);
      apply_settings();
      symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      next = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      offer_symbol(symbol);
      offer_symbol(next);
      cell_gap_percent = round == 0 ? 0 : 40;
      set_enable(1);
      if (round == 0)
        wait_beats(symbol, symbol.carriers + 40);
      else
        wait_cells(symbol, symbol.carriers / 3);
      step_axi();
      fork
        axi_read(REG_STATUS, status, read_response, read_taken);
        axi_reset();
      join
      if (irq !== 0)
        fail("irq high after the AXI reset");

      // offer a write and a read in the first cycle after release
      fork
        axi_write(coef_address(-1), 32'h0000_1234, 4'hF, write_response, write_taken);
        axi_read(REG_CONFIG, data, read_response, read_taken);
      join
      if (write_taken <= axi_release_cycle || read_taken <= axi_release_cycle)
        fail("access taken in the first cycle after the AXI reset");
      if (data !== CONFIG_RESET || read_response !== RESP_OKAY || write_response !== RESP_OKAY)
        fail($sformatf("first access after the AXI reset: CONFIG %08h", data));
      enable_bit = 0;
      check_reg(coef_address(-1), 32'hFFFF, 32'h1234, "write in the first cycle after the AXI reset");
      reg_write(coef_address(-1), 32'h0);
      check_register_defaults("registers after the AXI reset");
      step(LAG_CYCLES);
      read_status(status);
      if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[3] !== 1'b0)
        fail($sformatf("STATUS %08h during the surviving symbol", status));

      wait_done(symbol);
      print_symbol(symbol);
      step(200);
      if (next.cells_taken != 0)
        fail("a load started after the AXI reset");
      check_reg(REG_STATUS, 32'h7, 32'h0, "status after the surviving symbol");
      check_done(1, 0, "after the surviving symbol");

      reg_write(REG_IRQ_ENABLE, 1);
      clear_done();
      write_settings(settings);
      apply_settings();
      cell_gap_percent = 0;
      next.hold_last = 1;
      set_enable(1);
      wait_cells(next, 1);
      set_enable(0);
      next.release_cycle = cycle + LAG_CYCLES;
      wait_done(next);
      print_symbol(next);
      step(LAG_CYCLES);
      check_done(1, 1, "after the symbol that follows the AXI reset");
      clear_done();
    end
  endtask

  // each reset at every offset around a DONE event and a load start
  longint load_delay = 0;
  int cases_run = 0;
  int cases_completed = 0;
  int cases_loaded = 0;

  task automatic both_reset();
    axi_rst_n = 0;
    core_reset();
    axi_rst_n = 1;
  endtask

  task automatic offset_reset(int kind);
    case (kind)
      0: core_reset();
      1: axi_reset();
      default: both_reset();
    endcase
  endtask

  task automatic offset_case(symbol_settings_t settings, int kind, int anchor, int offset, int parity);
    symbol_record symbol;
    symbol_record next;
    longint release_at;
    longint write_at;
    longint taken;
    logic [31:0] data;
    logic [1:0] response;
    string where;
    where = $sformatf("offset %0d of a %s", offset, anchor == 0 ? "DONE event" : "load start");

    // bring the DONE count to the wanted parity
    if ((done_since_reset + (anchor == 0 ? 1 : 0)) % 2 != parity) begin
      symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      run_single(symbol);
      step(LAG_CYCLES);
      clear_done();
    end

    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    if (anchor == 0) begin
      symbol.hold_last = 1;
      offer_symbol(symbol);
      set_enable(1);
      wait_cells(symbol, 1);
      set_enable(0);
      wait_final_offered(symbol);
      step(LAG_CYCLES);
      release_at = cycle + 6 + (offset & 1);
      symbol.release_cycle = release_at;
      step_to(release_at + offset);
      offset_reset(kind);
    end else begin
      offer_symbol(symbol);
      write_at = cycle + 12;
      if (!is_axi_cycle(write_at))
        write_at++;
      enable_bit = 1;
      fork
        begin
          step_to(write_at - 2);
          axi_write(REG_CTRL, 32'd1, 4'hF, response, taken);
        end
        begin
          step_to(write_at + load_delay + offset);
          offset_reset(kind);
        end
      join
    end
    enable_bit = 0;
    step(2 * LAG_CYCLES);
    cases_run++;
    if (symbol.done() || (kind == 1 && symbol.cells_taken > 0))
      cases_completed++;
    if (symbol.cells_taken > 0)
      cases_loaded++;

    // judge DONE
    if (kind == 0) begin
      check_done(anchor == 0 && symbol.done(), 1, {"core reset at ", where});
      check_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after the core reset");
      check_idle_status(0, "status after the core reset");
    end else begin
      if (kind == 1 && symbol.cells_taken > 0)
        wait_done(symbol);
      step(LAG_CYCLES);
      reg_read(REG_IRQ_STATUS, data);
      if (kind == 2 && data[0] !== 1'b0)
        fail({"DONE set after both resets at ", where});
      if (kind == 1 && symbol.done_cycle > axi_release_cycle + 4 && data[0] !== 1'b1)
        fail({"DONE lost after the AXI reset at ", where});
      if (kind == 1 && !symbol.done() && data[0] !== 1'b0)
        fail({"false DONE after the AXI reset at ", where});
      if (irq !== 0)
        fail("irq high with IRQ_ENABLE reset");
      check_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after the AXI reset");
      check_reg(REG_CONFIG, CONFIG_FIELDS, CONFIG_RESET, "CONFIG after the AXI reset");
      write_settings(settings);
      apply_settings();
      reg_write(REG_IRQ_ENABLE, 1);
    end
    clear_done();
    step(LAG_CYCLES);
    check_done(0, 1, "after clearing DONE");

    // run the next symbol, which must match and raise DONE
    if (kind == 1 && symbol.cells_taken == 0) begin
      next = symbol;
    end else begin
      next = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      offer_symbol(next);
    end
    next.hold_last = 1;
    set_enable(1);
    wait_cells(next, 1);
    set_enable(0);
    step(LAG_CYCLES);
    next.release_cycle = cycle;
    wait_done(next);
    step(LAG_CYCLES);
    check_done(1, 1, "after the symbol that follows the reset");
    if (kind != 1)
      check_idle_status(done_since_reset, "status after the symbol that follows the reset");
    clear_done();
    wait_idle();
  endtask

  task automatic test_reset_offsets();
    symbol_settings_t settings;
    symbol_record symbol;
    longint taken;
    logic [1:0] response;
    string kinds[3] = '{"core", "AXI", "both"};
    watchdog_limit = 150000;
    settings = random_settings(12, 12, 2, 2);
    reg_write(REG_IRQ_ENABLE, 1);
    write_settings(settings);
    apply_settings();

    // measure the delay from ENABLE to the first cell taken
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    symbol.hold_last = 1;
    offer_symbol(symbol);
    step_axi();
    enable_bit = 1;
    axi_write(REG_CTRL, 32'd1, 4'hF, response, taken);
    wait_cells(symbol, 1);
    load_delay = symbol.first_cell_cycle - taken;
    set_enable(0);
    symbol.release_cycle = cycle;
    wait_done(symbol);
    step(LAG_CYCLES);
    clear_done();
    $display("load start %0d cycles after the ENABLE write", load_delay);

    for (int kind = 0; kind < 3; kind++)
      for (int anchor = 0; anchor < 2; anchor++) begin
        cases_run = 0;
        cases_completed = 0;
        cases_loaded = 0;
        for (int offset = -4; offset <= 4; offset++) begin
          if (kind == 2 && offset % 2 != 0)
            continue;
          for (int parity = 0; parity < 2; parity++)
            offset_case(settings, kind, anchor, offset, parity);
        end
        $display("%s reset around a %s: %0d cases, %0d symbols loaded, %0d completed", kinds[kind],
                 anchor == 0 ? "DONE event" : "load start", cases_run, cases_loaded, cases_completed);
      end
  endtask

  // register behaviour and the cases where accesses meet
  task automatic check_same_cycle(logic [7:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] previous;
    logic [31:0] during;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_taken;
    longint read_taken;
    reg_read(address, previous);
    step_axi();
    fork
      axi_write(address, value, 4'hF, write_response, write_taken);
      axi_read(address, during, read_response, read_taken);
    join
    if (write_taken != read_taken)
      fail($sformatf("read and write of %02h not taken together", address));
    if ((during & mask) !== (previous & mask))
      fail($sformatf("read of %02h in the cycle of a write returned %08h, not %08h", address, during, previous));
    check_reg(address, mask, value, "value after a same-cycle write");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] response;
    longint taken;
    logic [7:0] unmapped[8] = '{8'h14, 8'h18, 8'h1C, 8'h38, 8'h40, 8'h44, 8'h80, 8'hFC};
    logic [1:0] write_response;
    longint write_taken;

    $display("register defaults, strobes and unmapped addresses");
    check_register_defaults("registers after reset");
    check_reg(REG_STATUS, 32'h00FF_FF0F, 32'h0, "STATUS after reset");

    // check byte strobes
    expected = CONFIG_RESET;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = 32'(rng.next());
      reg_write(REG_CONFIG, value, 4'(strobe));
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          expected[8 * b +: 8] = value[8 * b +: 8];
      check_reg(REG_CONFIG, CONFIG_FIELDS, expected, $sformatf("CONFIG after strobe %0h", strobe));
    end
    expected = 0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = 32'(rng.next());
      reg_write(coef_address(2), value, 4'(strobe));
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          expected[8 * b +: 8] = value[8 * b +: 8];
      check_reg(coef_address(2), 32'hFFFF, expected, $sformatf("COEF_P2 after strobe %0h", strobe));
    end
    reg_write(REG_IRQ_ENABLE, 32'h1, 4'h0);
    check_reg(REG_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after an empty strobe");
    reg_write(REG_CTRL, 32'h1, 4'hE);
    check_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after a strobe without byte 0");

    // write the read-only registers
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_PARAMS, 32'hFFFF_FFFF);
    check_reg(REG_STATUS, 32'h00FF_FF0F, 32'h0, "STATUS after a write");
    check_reg(REG_PARAMS, 32'h0000_FF03, PARAMS_VALUE, "PARAMS after a write");

    // check taps beyond Q
    for (int tap = Q + 1; tap <= 3; tap++) begin
      reg_write(coef_address(-tap), 32'hFFFF_FFFF);
      reg_write(coef_address(tap), 32'hFFFF_FFFF);
      check_reg(coef_address(-tap), 32'hFFFF_FFFF, 32'h0, "COEF beyond Q");
      check_reg(coef_address(tap), 32'hFFFF_FFFF, 32'h0, "COEF beyond Q");
    end

    // check unmapped addresses
    reg_read(REG_CONFIG, previous);
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response, taken);
      if (data !== 32'h0 || response !== RESP_SLVERR)
        fail($sformatf("read of unmapped %02h: %08h %0b", unmapped[i], data, response));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, taken);
      if (response !== RESP_SLVERR)
        fail($sformatf("write of unmapped %02h answered %0b", unmapped[i], response));
    end
    check_reg(REG_CONFIG, CONFIG_FIELDS, previous, "CONFIG after unmapped writes");
    check_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after unmapped writes");
    check_reg(REG_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after unmapped writes");

    // hold responses with slow ready
    bready_delay = 3;
    rready_delay = 4;
    reg_write(coef_address(1), 32'h0000_5AA5);
    check_reg(coef_address(1), 32'hFFFF, 32'h5AA5, "COEF_P1 with slow ready");
    bready_delay = 0;
    rready_delay = 0;

    // offer a second access while each response waits
    bready_delay = 6;
    rready_delay = 6;
    fork
      axi_write(coef_address(-2), 32'h0000_3C3C, 4'hF, write_response, write_taken);
      axi_read(REG_CONFIG, data, response, taken);
      begin
        int count;
        count = reads_taken;
        while (reads_taken == count)
          step();
        step_axi();
        s_axi_araddr = 8'h40;
        s_axi_awaddr = 8'h44;
        s_axi_arvalid = 1;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        repeat (3)
          step_axi();
        s_axi_arvalid = 0;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_araddr = REG_CONFIG;
        s_axi_awaddr = coef_address(-2);
      end
    join
    bready_delay = 0;
    rready_delay = 0;
    if (data !== previous || response !== RESP_OKAY || write_response !== RESP_OKAY)
      fail($sformatf("held responses: read %08h %0b, write %0b", data, response, write_response));
    check_reg(coef_address(-2), 32'hFFFF, 32'h3C3C, "COEF_M2 after a held response");

    // read and write one register in one cycle
    check_same_cycle(REG_CONFIG, 32'h0001_2345, CONFIG_FIELDS);
    check_same_cycle(coef_address(-1), 32'h0000_C3A5, 32'hFFFF);
    check_same_cycle(REG_IRQ_ENABLE, 32'h1, 32'h1);
    check_same_cycle(REG_IRQ_ENABLE, 32'h0, 32'h1);
  endtask

  // Sweep a DONE clear with a read of IRQ_STATUS across the DONE event.
  task automatic test_done_clear(symbol_settings_t settings);
    int seen_before[$];
    int cleared[$];
    longint offsets[$];
    symbol_record symbol;
    longint release_at;
    longint target;
    logic [31:0] during;
    logic [31:0] after;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_taken;
    longint read_taken;
    int last_kept;
    $display("IRQ_STATUS clear around the DONE event");
    write_settings(settings);
    apply_settings();
    reg_write(REG_IRQ_ENABLE, 1);
    for (int i = 0; i < 10; i++) begin
      clear_done();
      symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      symbol.hold_last = 1;
      offer_symbol(symbol);
      set_enable(1);
      wait_cells(symbol, 1);
      set_enable(0);
      wait_final_offered(symbol);
      step(LAG_CYCLES);
      check_done(0, 1, "before the DONE event");
      release_at = cycle + 8;
      if (!is_axi_cycle(release_at))
        release_at++;
      symbol.release_cycle = release_at;
      target = release_at + 2 * (i - 1);
      step_to(target - 2);
      fork
        axi_write(REG_IRQ_STATUS, 32'd1, 4'hF, write_response, write_taken);
        axi_read(REG_IRQ_STATUS, during, read_response, read_taken);
      join
      if (write_taken != target || read_taken != target)
        fail($sformatf("clear taken at %0d and %0d, planned %0d", write_taken, read_taken, target));
      wait_done(symbol);
      if (symbol.done_cycle != release_at)
        fail($sformatf("final beat left at %0d, planned %0d", symbol.done_cycle, release_at));
      step(2 * LAG_CYCLES);
      reg_read(REG_IRQ_STATUS, after);
      if (irq !== after[0])
        fail("irq does not follow DONE");
      seen_before.push_back(int'(during[0]));
      cleared.push_back(int'(!after[0]));
      offsets.push_back(target - release_at);
    end

    // expect DONE kept up to the cycle it is set, and cleared after
    last_kept = -1;
    foreach (offsets[i]) begin
      if (seen_before[i] != cleared[i])
        fail($sformatf("clear at offset %0d: read %0d, cleared %0d", offsets[i], seen_before[i], cleared[i]));
      if (!cleared[i])
        last_kept = i;
    end
    foreach (offsets[i])
      if ((i <= last_kept) == cleared[i])
        fail($sformatf("DONE clear outcome not monotonic at offset %0d", offsets[i]));
    if (last_kept < 0 || last_kept == offsets.size() - 1)
      fail("DONE clear sweep did not span the DONE event");
    else
      $display("DONE set %0d cycles after the final beat; a clear in that cycle kept it", offsets[last_kept]);

    // read STATUS three axi_clk cycles after the final beat
    for (int phase = 0; phase < 2; phase++) begin
      logic [31:0] status;
      logic [1:0] response;
      longint taken;
      symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      symbol.hold_last = 1;
      offer_symbol(symbol);
      set_enable(1);
      wait_cells(symbol, 1);
      set_enable(0);
      wait_final_offered(symbol);
      step(LAG_CYCLES);
      release_at = cycle + 8 + phase;
      symbol.release_cycle = release_at;
      step_to(release_at + 6);
      if (!is_axi_cycle(release_at + 8))
        step();
      axi_read(REG_STATUS, status, response, taken);
      if (taken > release_at + 9 || status[0] !== 1'b0 || status[15:8] !== 8'(done_since_reset))
        fail($sformatf("STATUS %08h read %0d cycles after the final beat", status, taken - release_at));
    end
  endtask

  // Sweep APPLY around a load start and judge each symbol by STATUS.
  task automatic test_apply_sweep();
    symbol_settings_t applied;
    symbol_settings_t fresh;
    symbol_settings_t taken_set;
    symbol_record running;
    symbol_record next;
    longint ready_delay_cycles;
    longint release_at;
    longint target;
    longint write_taken;
    longint rise;
    logic [31:0] status;
    logic [1:0] response;
    longint distance[$];
    bit took_new[$];
    longint newest_new;
    longint oldest_old;
    bit newer;
    $display("APPLY around a load start");
    applied = random_settings(10, 24, 1, 2);
    write_settings(applied);
    apply_settings();

    // measure the delay from the final beat to the next load start
    running = make_symbol(applied, CELLS_TYPICAL, PRIORS_RANDOM);
    running.hold_last = 1;
    offer_symbol(running);
    set_enable(1);
    wait_final_offered(running);
    step(4);
    running.release_cycle = cycle + 2;
    wait_done(running);
    while (cell_ready_rise_cycle <= running.done_cycle)
      step();
    ready_delay_cycles = cell_ready_rise_cycle - running.done_cycle;
    $display("load start %0d cycles after the final beat", ready_delay_cycles);
    next = make_symbol(applied, CELLS_TYPICAL, PRIORS_RANDOM);
    next.hold_last = 1;
    offer_symbol(next);
    running = next;

    for (int offset = -20; offset <= 20; offset++) begin
      fresh = random_settings(10, 24, 1, 2);
      write_settings(fresh);
      wait_final_offered(running);
      release_at = cycle + 30;
      target = release_at + ready_delay_cycles + offset;
      if (!is_axi_cycle(target)) begin
        release_at++;
        target++;
      end
      running.release_cycle = release_at;
      step_to(target - 2);
      axi_write(REG_CTRL, 32'h3, 4'hF, response, write_taken);
      if (write_taken != target)
        fail($sformatf("APPLY taken at %0d, planned %0d", write_taken, target));
      wait_done(running);
      while (cell_ready_rise_cycle <= running.done_cycle)
        step();
      rise = cell_ready_rise_cycle;
      while (cycle < max_long(rise, write_taken) + LAG_CYCLES)
        step();
      read_status(status);
      if (status[3:0] !== 4'b0101 && status[3:0] !== 4'b1101)
        fail($sformatf("STATUS %08h during a load", status));
      newer = !status[3];
      if (newer && status[23:16] != 8'(loads_since_reset))
        fail($sformatf("STATUS %08h: APPLIED_FROM does not name symbol %0d", status, loads_since_reset));
      taken_set = newer ? fresh : applied;
      distance.push_back(write_taken - rise);
      took_new.push_back(newer);
      applied = fresh;
      next = make_symbol(taken_set, CELLS_TYPICAL, PRIORS_RANDOM);
      next.hold_last = 1;
      offer_symbol(next);
      running = next;
    end
    set_enable(0);
    running.release_cycle = cycle + LAG_CYCLES;
    wait_done(running);

    // expect the new set at every distance before the boundary
    newest_new = -1000;
    oldest_old = 1000;
    foreach (distance[i]) begin
      if (took_new[i] && distance[i] > newest_new)
        newest_new = distance[i];
      if (!took_new[i] && distance[i] < oldest_old)
        oldest_old = distance[i];
    end
    if (newest_new >= oldest_old)
      fail($sformatf("APPLY outcome not monotonic: new set at %0d, old set at %0d", newest_new, oldest_old));
    if (newest_new == -1000 || oldest_old == 1000)
      fail("APPLY sweep did not span the load start");
    else
      $display("APPLY up to %0d cycles from the load start was taken, from %0d it waited", newest_new, oldest_old);
  endtask

  task automatic test_axi_races();
    symbol_settings_t first;
    symbol_settings_t second;
    symbol_record symbol;
    logic [31:0] status;
    watchdog_limit = 100000;
    test_registers();
    reg_write(REG_IRQ_ENABLE, 0);

    // write shadows after APPLY
    $display("shadow writes after APPLY");
    first = random_settings(20, 40, 2, 3);
    second = random_settings(20, 40, 2, 3);
    write_settings(first);
    apply_settings();
    check_reg(REG_STATUS, 32'h8, 32'h8, "APPLY_PENDING after APPLY");
    write_settings(second);
    symbol = make_symbol(first, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    read_status(status);
    if (status[3] !== 1'b0 || status[23:16] !== 8'(symbol.number))
      fail($sformatf("STATUS %08h after symbol %0d took the set", status, symbol.number));
    check_reg(REG_CONFIG, CONFIG_FIELDS, {14'd0, second.modulation, 2'd0, second.last_pass, 1'b0, second.last_carrier},
              "CONFIG shadow");

    // apply twice between load starts
    $display("two APPLY writes before a load start");
    apply_settings();
    first = random_settings(20, 40, 2, 3);
    write_settings(first);
    apply_settings();
    symbol = make_symbol(first, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    print_symbol(symbol);

    test_apply_sweep();
    test_done_clear(random_settings(3, 3, 1, 1));
    step(LAG_CYCLES);
    check_reg(REG_STATUS, 32'h0000_FF0F, {16'd0, 8'(done_since_reset), 8'd0}, "STATUS at the end");
  endtask

  // scattered pilots carry zero priors
  task automatic test_pilots();
    symbol_record list[$];
    watchdog_limit = 60000;
    for (int s = 0; s < 4; s++)
      list.push_back(make_symbol(random_settings(432, 432, 3, 4, s), CELLS_TYPICAL, PRIORS_RANDOM, s));
    run_back_to_back(list);
  endtask

  // back-to-back symbols with a slow last pass
  task automatic test_back_to_back();
    symbol_record list[$];
    int sizes[8] = '{37, 300, 5, 128, 1, 250, 64, 19};
    watchdog_limit = 60000;
    prior_mode = PRIOR_SLOW_LAST;
    prior_slow_period = 7;
    foreach (sizes[i])
      list.push_back(make_symbol(random_settings(sizes[i], sizes[i], 1, 4), CELLS_TYPICAL, PRIORS_MIXED));
    run_back_to_back(list);
  endtask

  // priors early, beyond the symbol, late, and with P = 1
  task automatic test_prior_edges();
    symbol_record list[$];
    symbol_record symbol;
    watchdog_limit = 60000;
    list.push_back(make_symbol(random_settings(40, 40, 3, 3), CELLS_TYPICAL, PRIORS_RANDOM));
    list.push_back(make_symbol(random_settings(30, 30, 2, 2), CELLS_TYPICAL, PRIORS_RANDOM));
    list.push_back(make_symbol(random_settings(20, 20, 1, 1), CELLS_TYPICAL, PRIORS_RANDOM));
    list.push_back(make_symbol(random_settings(25, 25, 3, 3), CELLS_TYPICAL, PRIORS_STRONG));
    list.push_back(make_symbol(random_settings(50, 50, 4, 4), CELLS_TYPICAL, PRIORS_RANDOM));

    // offer every prior before the first load
    $display("priors offered before the load");
    foreach (list[i])
      offer_priors(list[i]);
    step(100);
    if (list[0].priors_taken != 0)
      fail("prior taken before any load");
    write_settings(list[0].settings);
    apply_settings();
    foreach (list[i]) begin
      list[i].hold_last = 1;
      offer_cells_and_beats(list[i]);
    end
    set_enable(1);
    foreach (list[i]) begin
      symbol = list[i];
      wait_cells(symbol, 1);
      if (i + 1 < list.size()) begin
        write_settings(list[i + 1].settings);
        apply_settings();
      end else begin
        set_enable(0);
      end

      // hold the priors back in pass 2 of the last symbol
      if (i == list.size() - 1) begin
        $display("priors offered late");
        prior_pause = 1;
        wait_beats(symbol, symbol.carriers - 1);
        step(300);
        if (symbol.beats_out > symbol.carriers)
          fail("pass 2 ran ahead of its priors");
        prior_pause = 0;
        wait_beats(symbol, symbol.carriers + 20);
        prior_pause = 1;
        step(200);
        prior_pause = 0;
      end
      symbol.release_cycle = cycle;
      wait_done(symbol);
      print_symbol(symbol);
    end

    // Run small symbols of four passes with every prior offered at once. The
    // priors of a pass then trail the reads of the pass before by a few
    // cycles, and an entry is read from the forward buffer while the other
    // half of its word is written.
    $display("prior reads beside the write of their word");
    list.delete();
    list.push_back(make_symbol(random_settings(8, 8, 4, 4), CELLS_TYPICAL, PRIORS_RANDOM));
    list.push_back(make_symbol(random_settings(11, 11, 4, 4), CELLS_TYPICAL, PRIORS_RANDOM));
    run_back_to_back(list);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    trace = $test$plusargs("trace");
    rng = new(longint'(seed));
    cell_pacing = new(longint'(seed) + 101);
    prior_pacing = new(longint'(seed) + 202);
    ready_pacing = new(longint'(seed) + 303);
    $display("test %s seed %0d", test_name, seed);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "loop": test_loop();
      "stalls": test_stalls();
      "modulations": test_modulations();
      "small": test_small();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_offsets": test_reset_offsets();
      "axi_races": test_axi_races();
      "pilots": test_pilots();
      "back_to_back": test_back_to_back();
      "prior_edges": test_prior_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    step(60);
    if (expect_owner.size() != 0 || cell_owner.size() != 0)
      fail("streams not drained");
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
