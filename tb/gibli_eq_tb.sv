// Gibli-EQ top-level testbench

`timescale 1ns/1ps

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
  localparam logic [7:0] REG_MBIST_CTRL = 8'h40;
  localparam logic [7:0] REG_MBIST_FORCE = 8'h44;
  localparam logic [7:0] REG_MBIST_STATUS = 8'h48;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h4C;
  localparam logic [7:0] REG_MBIST_EXPECTED = 8'h50;
  localparam logic [7:0] REG_MBIST_READ = 8'h54;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_36A8;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0003_37FF;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(FIFO_DEPTH), 6'd0, 2'(Q)};
  localparam logic [31:0] PARAMS_RELEASE = {8'd0, 8'd3, 8'(FIFO_DEPTH), 6'd0, 2'(Q)};
  localparam logic [31:0] MBIST_FORCE_FIELDS = 32'h0003_FFFF;

  // memory self-test length and the macro operations of one whole test
  // Every macro takes 5 reads and 5 writes an address on background 0 and 3
  // of each on backgrounds 1 to 5, and the prior macros 2 of each in M6.
  localparam longint MBIST_CYCLES = 53248;
  localparam longint MBIST_DONE_LIMIT = 53280;
  // clk edge at which a test ends, counted from the axi_clk edge that takes START
  localparam longint MBIST_END = 53259;
  localparam longint MBIST_MARCH_OPS = (5 + 5 * 3) * 512;
  localparam longint MBIST_PORT0_READS = 8 * MBIST_MARCH_OPS;
  localparam longint MBIST_PORT0_WRITES = 8 * MBIST_MARCH_OPS + 2 * (MBIST_MARCH_OPS + 2 * 512);
  localparam longint MBIST_PORT1_READS = 2 * (MBIST_MARCH_OPS + 2 * 512);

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
  bit loaded_checks = 0;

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

  // self-test state: the macros may be selected from the START write until DONE is read
  typedef struct {
    bit forced;
    int macro;
    int bit_number;
    int address;
  } self_test_setting_t;

  bit self_test_owns = 0;
  longint quiet_from = -1;
  longint quiet_until = -1;
  longint selects_at_start[3];
  longint tested_rise_offset = -1;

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
      if (cycle >= quiet_from && cycle <= quiet_until && (cell_ready || prior_ready || eq_valid))
        fail($sformatf("core port active during the self-test: cell_ready %0b prior_ready %0b eq_valid %0b",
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

      // The chains' ends pass scan_out only in test mode
      if (core_high_edges > 2 && test_mode === 1'b0 && scan_out !== 8'd0)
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

      // Mark the stores idle between symbols and after a core reset, unless a self-test owns them
      stores_idle <= !self_test_owns && (loaded_symbol < 0 || symbols[loaded_symbol].done());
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

  // Count irq rises just after each clk edge, and keep the cycle of the first since the test rearmed it.
  longint irq_rise_cycle = -1;
  int irq_rises = 0;
  bit irq_high = 0;

  always @(posedge clk) begin
    #(period_ns * 0.05);
    if (started && irq === 1'b1 && !irq_high) begin
      irq_rises++;
      if (irq_rise_cycle < 0)
        irq_rise_cycle = cycle;
    end
    irq_high = started && irq === 1'b1;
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
    logic [7:0] addresses[12] = '{REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_CONFIG, 8'h20, 8'h24, 8'h28, 8'h2C,
                                  8'h30, 8'h34, REG_MBIST_CTRL, REG_MBIST_FORCE};
    logic [31:0] masks[12] = '{32'h3, 32'h1, 32'h7, CONFIG_FIELDS, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                               32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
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

  // Move the last beat of a symbol across the end of a register reset. A beat
  // that leaves before the edge at which the reset ends must leave DONE at 0,
  // and one that leaves at that edge or later must set DONE at the fourth
  // axi_clk edge after it.
  task automatic test_done_at_axi_reset_end();
    symbol_settings_t settings;
    symbol_record symbol;
    logic [31:0] data;
    int shifts[7] = '{-7, -6, -2, -1, 0, 1, 2};
    $display("register reset around the last beat of a symbol");
    reset_pacing();
    settings = random_settings(40, 60, 1, 1);
    foreach (shifts[i]) begin
      longint fall_at;
      longint rise_at;
      longint reset_end;
      longint end_at;
      longint set_at;
      watchdog_limit = cycle + 6000;
      write_settings(settings);
      apply_settings();
      reg_write(REG_IRQ_STATUS, 32'h7);
      symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      symbol.hold_last = 1;
      offer_symbol(symbol);
      set_enable(1);
      wait_cells(symbol, 1);
      set_enable(0);
      wait_final_offered(symbol);

      // plan the reset on axi_clk edges and the last beat from the reset's end
      fall_at = cycle + 8;
      if (!is_axi_cycle(fall_at))
        fall_at++;
      rise_at = fall_at + 16;
      reset_end = rise_at + 4;
      end_at = reset_end + shifts[i];
      set_at = end_at + (is_axi_cycle(end_at) ? 2 : 1) + 6;
      symbol.release_cycle = end_at;
      irq_rise_cycle = -1;
      step_to(fall_at);
      axi_rst_n = 0;
      step_to(rise_at);
      axi_rst_n = 1;
      enable_bit = 0;
      reg_write(REG_IRQ_ENABLE, 32'h1);
      wait_done(symbol);
      step_to(reset_end + 40);
      reg_read(REG_IRQ_STATUS, data);
      if (symbol.done_cycle != end_at)
        fail($sformatf("last beat left at %0d, planned %0d", symbol.done_cycle, end_at));
      if (reset_end != axi_release_cycle + 2)
        fail($sformatf("register reset ended at %0d, planned %0d", axi_release_cycle + 2, reset_end));
      if (shifts[i] < 0 && (data[0] !== 1'b0 || irq_rise_cycle >= 0))
        fail($sformatf("DONE %0b for a symbol whose last beat left %0d clk edges before the register reset ended",
                       data[0], -shifts[i]));
      if (shifts[i] >= 0 && (data[0] !== 1'b1 || irq_rise_cycle != set_at))
        fail($sformatf("DONE %0b and irq rise at %0d for a symbol whose last beat left %0d clk edges after the register reset ended, expected 1 and %0d",
                       data[0], irq_rise_cycle, shifts[i], set_at));
      $display("last beat %0d clk edges from the register reset's end: DONE %0b", shifts[i], data[0]);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_IRQ_ENABLE, 32'h0);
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

  // Move the read address while a read response waits with s_axi_rready low.
  task automatic check_held_read(logic [7:0] address, logic [7:0] moved_first, logic [7:0] moved_second);
    logic [31:0] expected;
    logic [1:0] expected_response;
    logic [31:0] moved_value[2];
    logic [7:0] moved[2];
    logic [31:0] data;
    logic [1:0] response;
    longint taken;
    moved = '{moved_first, moved_second};
    axi_read(address, expected, expected_response, taken);
    foreach (moved[i]) begin
      axi_read(moved[i], moved_value[i], response, taken);
      if (moved_value[i] === expected && response === expected_response)
        fail($sformatf("held read setup: %02h and %02h answer alike", address, moved[i]));
    end

    rready_delay = 8;
    fork
      axi_read(address, data, response, taken);
      begin
        int count;
        count = reads_taken;
        while (reads_taken == count)
          step();
        step_axi();
        for (int i = 0; i < 6; i++) begin
          s_axi_araddr = moved[i % 2];
          s_axi_arvalid = (i / 2) % 2 == 1;
          step_axi();
          if (s_axi_arready)
            fail($sformatf("read of %02h taken while the read of %02h waits", moved[i % 2], address));
          if (!s_axi_rvalid || s_axi_rdata !== expected || s_axi_rresp !== expected_response)
            fail($sformatf("read of %02h waiting with %02h offered (valid %0b): %0b %08h %0b, expected %08h %0b",
                           address, moved[i % 2], s_axi_arvalid, s_axi_rvalid, s_axi_rdata, s_axi_rresp,
                           expected, expected_response));
        end
        s_axi_arvalid = 0;
        s_axi_araddr = address;
      end
    join
    rready_delay = 0;
    if (data !== expected || response !== expected_response)
      fail($sformatf("held read of %02h returned %08h %0b, expected %08h %0b", address, data, response,
                     expected, expected_response));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] response;
    longint taken;
    logic [7:0] unmapped[8] = '{8'h14, 8'h18, 8'h1C, 8'h38, 8'h58, 8'h5C, 8'h80, 8'hFC};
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

    // move the read address under a waiting response
    $display("read address and valid moved while a read response waits");
    check_held_read(REG_PARAMS, REG_CONFIG, 8'h58);
    check_held_read(REG_CONFIG, REG_PARAMS, REG_MBIST_FORCE);
    check_held_read(8'h14, REG_PARAMS, REG_CONFIG);
    check_held_read(8'h80, REG_MBIST_FORCE, REG_CONFIG);
    check_self_test_registers();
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

  // Run a symbol with no APPLY before it, which must leave APPLIED_FROM and APPLY_PENDING as they are.
  task automatic run_without_apply(symbol_settings_t settings, int applied_from, string what);
    symbol_record symbol;
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    print_symbol(symbol);
    step(LAG_CYCLES);
    check_reg(REG_STATUS, 32'h00FF_FF0F, {8'd0, 8'(applied_from), 8'(done_since_reset), 8'h00}, what);
  endtask

  // Sixteen APPLY writes between two load starts bring the 4-bit generation
  // back to the one that the core took last. Each must leave APPLY_PENDING
  // set, and the next load start must take the last set.
  task automatic test_apply_sixteen();
    symbol_settings_t settings;
    symbol_settings_t fresh;
    symbol_record first;
    symbol_record symbol;
    logic [31:0] status;
    $display("sixteen APPLY writes between load starts");
    watchdog_limit = cycle + 40000;
    reset_pacing();
    core_reset();
    enable_bit = 0;
    settings = random_settings(40, 60, 1, 2);
    write_settings(settings);
    apply_settings();
    first = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(first);
    print_symbol(first);
    step(LAG_CYCLES);
    check_reg(REG_STATUS, 32'h00FF_FF0F, {8'd0, 8'(first.number), 8'(done_since_reset), 8'h00},
              "STATUS after the first symbol took its set");

    // change CONFIG before each APPLY
    for (int count = 1; count <= 16; count++) begin
      fresh = random_settings(40, 60, 1, 2);
      settings.last_carrier = fresh.last_carrier;
      settings.last_pass = fresh.last_pass;
      settings.modulation = fresh.modulation;
      reg_write(REG_CONFIG, {14'd0, settings.modulation, 2'd0, settings.last_pass, 1'b0, settings.last_carrier});
      apply_settings();
      step(LAG_CYCLES);
      read_status(status);
      if ((status & 32'h00FF_FF0F) !== {8'd0, 8'(first.number), 8'(done_since_reset), 8'h08})
        fail($sformatf("STATUS %08h after APPLY %0d of 16 between load starts, expected APPLY_PENDING at 1", status,
                       count));
    end

    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    print_symbol(symbol);
    step(LAG_CYCLES);
    check_reg(REG_STATUS, 32'h00FF_FF0F, {8'd0, 8'(symbol.number), 8'(done_since_reset), 8'h00},
              "STATUS after the load start that took the sixteenth set");
    run_without_apply(settings, symbol.number, "STATUS after a load start with no APPLY");
    $display("symbol %0d took the set of the sixteenth APPLY", symbol.number);
  endtask

  // APPLY after a register reset, with the core at one taken set. The reset
  // starts the generation again from 0, so the first APPLY after it has the
  // generation that the core took last.
  task automatic test_apply_after_axi_reset();
    symbol_settings_t settings;
    symbol_record first;
    symbol_record symbol;
    logic [31:0] status;
    logic [31:0] expected;
    logic [1:0] response;
    longint write_taken;
    longint read_taken;
    $display("APPLY after a register reset");
    watchdog_limit = cycle + 40000;
    reset_pacing();
    both_reset();
    enable_bit = 0;
    settings = random_settings(40, 60, 1, 2);
    write_settings(settings);
    apply_settings();
    first = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(first);
    print_symbol(first);
    step(LAG_CYCLES);

    // reset the registers with the block idle, then apply a new set
    axi_reset();
    settings = random_settings(40, 60, 1, 2);
    write_settings(settings);
    axi_write(REG_CTRL, 32'h2, 4'hF, response, write_taken);
    if (response !== RESP_OKAY)
      fail($sformatf("APPLY write answered %0b", response));
    step_to(write_taken + 10);
    axi_read(REG_STATUS, status, response, read_taken);
    if (read_taken != write_taken + 12)
      fail($sformatf("STATUS read taken at %0d, planned %0d", read_taken, write_taken + 12));
    expected = {8'd0, 8'(first.number), 8'(done_since_reset), 8'h08};
    if (status !== expected)
      fail($sformatf("STATUS %08h six axi_clk cycles after the first APPLY that followed a register reset, expected %08h",
                     status, expected));

    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    print_symbol(symbol);
    step(LAG_CYCLES);
    check_reg(REG_STATUS, 32'h00FF_FF0F, {8'd0, 8'(symbol.number), 8'(done_since_reset), 8'h00},
              "STATUS after the load start that took the set applied after the register reset");
    run_without_apply(settings, symbol.number, "STATUS after a load start with no APPLY after the register reset");
    $display("symbol %0d took the set applied after the register reset", symbol.number);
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

  // release 1.4 registers: IRQ_STATUS.LOADED, IRQ_ENABLE.LOADED and PARAMS.REVISION
  localparam int LOAD_END = 0;
  localparam int LOAD_CORE_RESET = 1;

  task automatic check_release_registers();
    logic [31:0] values[4] = '{32'hFFFF_FFFF, 32'h0, 32'h00FF_0000, ~PARAMS_RELEASE};
    $display("PARAMS.REVISION and the LOADED fields after reset");
    check_reg(REG_PARAMS, 32'hFFFF_FFFF, PARAMS_RELEASE, "PARAMS after reset");
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after reset");
    check_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");

    // keep byte 0 of CONFIG and CTRL on a write without it, with both enables set
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CONFIG, 32'hFFFF_FF00, 4'hE);
    check_reg(REG_CONFIG, 32'h0000_00FF, 32'h0000_00A8, "CONFIG byte 0 after a write without it");
    reg_write(REG_CTRL, 32'hFFFF_FF00, 4'hE);
    check_reg(REG_CTRL, 32'h0000_0001, 32'h0, "CTRL.ENABLE after a write without byte 0");
    check_reg(REG_STATUS, 32'h0000_0008, 32'h0, "STATUS.APPLY_PENDING after a CTRL write without byte 0");
    reg_write(REG_CONFIG, 32'h0000_36A8);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // write PARAMS, which must not change
    foreach (values[i]) begin
      reg_write(REG_PARAMS, values[i]);
      check_reg(REG_PARAMS, 32'hFFFF_FFFF, PARAMS_RELEASE, $sformatf("PARAMS after a write of %08h", values[i]));
    end
    reg_write(REG_PARAMS, 32'h0000_0000, 4'h4);
    check_reg(REG_PARAMS, 32'hFFFF_FFFF, PARAMS_RELEASE, "PARAMS after a write of byte 2");

    // write IRQ_STATUS with nothing pending
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a write of ones");

    // read IRQ_ENABLE.LOADED back under the byte strobes
    reg_write(REG_IRQ_ENABLE, 32'h2);
    check_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE with LOADED alone");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE after a write of ones");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'h0);
    check_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE after an empty strobe");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'hE);
    check_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE after a strobe without byte 0");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE with DONE alone");
    check_same_cycle(REG_IRQ_ENABLE, 32'h2, 32'h3);
    check_same_cycle(REG_IRQ_ENABLE, 32'h0, 32'h3);
    if (irq !== 1'b0)
      fail("irq high with nothing pending");
  endtask

  // Set IRQ_ENABLE to each value in turn and expect irq from the pending bits.
  task automatic check_irq_enables(logic [1:0] pending, string what);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, {30'd0, pending}, what);
    for (int enable = 0; enable < 4; enable++) begin
      reg_write(REG_IRQ_ENABLE, 32'(enable));
      if (irq !== |(pending & 2'(enable)))
        fail($sformatf("%s: irq is %0b with IRQ_ENABLE %0d", what, irq, enable));
    end
  endtask

  task automatic test_loaded_irq();
    symbol_settings_t settings;
    symbol_record symbol;
    $display("irq for each pairing of DONE and LOADED with their enables");
    settings = random_settings(16, 16, 2, 2);
    write_settings(settings);
    apply_settings();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    check_irq_enables(2'b00, "nothing pending");
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    step(LAG_CYCLES);
    check_irq_enables(2'b11, "DONE and LOADED pending");

    // clear DONE, then try writes that must leave LOADED
    reg_write(REG_IRQ_STATUS, 32'h1);
    check_irq_enables(2'b10, "LOADED pending after DONE was cleared");
    reg_write(REG_IRQ_STATUS, 32'h2, 4'h0);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after a clear with an empty strobe");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after a clear without byte 0");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFD);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after a write of 0 to bit 1");
    reg_write(REG_IRQ_STATUS, 32'h2);
    check_irq_enables(2'b00, "LOADED cleared");

    // leave DONE pending alone
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    step(LAG_CYCLES);
    reg_write(REG_IRQ_STATUS, 32'h2);
    check_irq_enables(2'b01, "DONE pending after LOADED was cleared");
    reg_write(REG_IRQ_STATUS, 32'h1);
    check_irq_enables(2'b00, "DONE cleared");
    print_symbol(symbol);
  endtask

  // Queue a symbol without its last cell, so that the test chooses the cycle at which its load ends.
  task automatic offer_all_but_last_cell(symbol_record symbol);
    offer_symbol(symbol);
    void'(cell_owner.pop_back());
    void'(cell_index.pop_back());
  endtask

  // Offer the last cell, which is taken two cycles later.
  task automatic release_last_cell(symbol_record symbol);
    cell_owner.push_back(symbol.id);
    cell_index.push_back(symbol.carriers - 1);
  endtask

  // Run one symbol whose load ends at a planned cycle, by its last cell or by a
  // core reset, and take one read (with a LOADED clear beside it if asked) a
  // given number of axi_clk cycles from the edge at or before that end.
  task automatic loaded_case(symbol_settings_t settings, int kind, int phase, int offset, logic [7:0] address,
                             bit clear, logic [1:0] enable, output logic [31:0] during, output logic [31:0] after,
                             output longint rise);
    symbol_record symbol;
    longint base;
    longint end_at;
    longint target;
    longint write_taken;
    longint read_taken;
    logic [1:0] write_response;
    logic [1:0] read_response;
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_IRQ_ENABLE, {30'd0, enable});
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS before the load");
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    symbol.hold_last = 1;
    if (kind == LOAD_END)
      offer_all_but_last_cell(symbol);
    else
      offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    if (kind == LOAD_END)
      wait_cells(symbol, symbol.carriers - 1);

    // plan the end and the access on axi_clk edges counted from base
    base = cycle + 12;
    if (!is_axi_cycle(base))
      base++;
    end_at = base + phase;
    target = base + 2 * offset;
    write_taken = target;
    irq_rise_cycle = -1;
    fork
      begin
        if (kind == LOAD_END) begin
          step_to(end_at - 2);
          release_last_cell(symbol);
        end else begin
          step_to(end_at);
          if (symbol.cells_taken == 0 || symbol.cells_taken == symbol.carriers)
            fail("core reset not in the middle of a load");
          core_reset();
        end
      end
      begin
        step_to(target - 2);
        fork
          if (clear)
            axi_write(REG_IRQ_STATUS, 32'h2, 4'hF, write_response, write_taken);
          axi_read(address, during, read_response, read_taken);
        join
      end
    join
    if (read_taken != target || write_taken != target)
      fail($sformatf("read taken at %0d and clear at %0d, planned %0d", read_taken, write_taken, target));

    // let the symbol finish, then read what is left
    if (kind == LOAD_END) begin
      wait_cells(symbol, symbol.carriers);
      if (symbol.last_cell_cycle != end_at)
        fail($sformatf("last cell taken at %0d, planned %0d", symbol.last_cell_cycle, end_at));
      symbol.release_cycle = cycle + 4;
      wait_done(symbol);
    end
    step(2 * LAG_CYCLES);
    reg_read(REG_IRQ_STATUS, after);
    if (irq !== |(after[1:0] & enable))
      fail($sformatf("irq is %0b with IRQ_STATUS %08h and IRQ_ENABLE %0d", irq, after, enable));
    if (enable == 2'b00 && irq_rise_cycle >= 0)
      fail($sformatf("irq rose at cycle %0d with IRQ_ENABLE at 0", irq_rise_cycle));
    if (enable == 2'b01 && irq_rise_cycle >= 0 && irq_rise_cycle <= symbol.done_cycle)
      fail($sformatf("irq rose at cycle %0d, before DONE, with IRQ_ENABLE.LOADED at 0", irq_rise_cycle));
    rise = irq_rise_cycle < 0 ? -1000 : irq_rise_cycle - base;
  endtask

  // Sweep a STATUS read, and an IRQ_STATUS read with a LOADED clear, across
  // the end of a load at both clk phases.
  task automatic test_loaded_sweep(int kind);
    symbol_settings_t settings;
    logic [1:0] enables[4] = '{2'b10, 2'b11, 2'b01, 2'b00};
    string cause;
    cause = kind == LOAD_END ? "the last cell" : "a core reset";
    if (kind == LOAD_END)
      settings = random_settings(3, 3, 1, 1);
    else
      settings = random_settings(40, 40, 1, 1);
    write_settings(settings);
    apply_settings();
    for (int phase = 0; phase < 2; phase++) begin
      int offsets[$];
      bit loading[$];
      bit loaded[$];
      bit kept[$];
      longint rises[$];
      int first_low;
      $display("IRQ_STATUS.LOADED around a load ended by %s, phase %0d", cause, phase);
      offsets.delete();
      loading.delete();
      loaded.delete();
      kept.delete();
      rises.delete();
      for (int offset = -1; offset <= 8; offset++) begin
        logic [31:0] status;
        logic [31:0] pending;
        logic [31:0] after;
        logic [1:0] enable;
        longint rise;
        enable = enables[(offset + 1) % 4];
        loaded_case(settings, kind, phase, offset, REG_STATUS, 0, enable, status, after, rise);
        if (after[1:0] !== (kind == LOAD_END ? 2'b11 : 2'b10))
          fail($sformatf("IRQ_STATUS %08h after a load ended by %s", after, cause));
        if (enable[1])
          rises.push_back(rise);
        loaded_case(settings, kind, phase, offset, REG_IRQ_STATUS, kind == LOAD_END, 2'b10, pending, after, rise);
        if (pending[31:2] !== 30'd0 || pending[0] !== 1'b0)
          fail($sformatf("IRQ_STATUS %08h with the final beat held", pending));
        rises.push_back(rise);
        offsets.push_back(offset);
        loading.push_back(status[2]);
        loaded.push_back(pending[1]);
        kept.push_back(after[1]);
      end

      // expect LOADED set and irq raised at the first read of LOADING at 0
      first_low = -1;
      foreach (loading[i])
        if (!loading[i] && first_low < 0)
          first_low = i;
      if (first_low <= 0) begin
        fail($sformatf("sweep did not span the fall of STATUS.LOADING (%0d)", first_low));
        continue;
      end
      foreach (offsets[i]) begin
        if (loading[i] != (i < first_low))
          fail($sformatf("STATUS.LOADING read %0b at offset %0d, first 0 at offset %0d", loading[i], offsets[i],
                         offsets[first_low]));
        if (loaded[i] != (i > first_low))
          fail($sformatf("IRQ_STATUS.LOADED read %0b at offset %0d, STATUS.LOADING first 0 at offset %0d",
                         loaded[i], offsets[i], offsets[first_low]));
        if (kind == LOAD_END && kept[i] != (i <= first_low))
          fail($sformatf("LOADED clear at offset %0d left LOADED at %0b, STATUS.LOADING first 0 at offset %0d",
                         offsets[i], kept[i], offsets[first_low]));
        if (kind == LOAD_CORE_RESET && !kept[i])
          fail($sformatf("LOADED not set by the core reset at offset %0d", offsets[i]));
      end
      foreach (rises[i])
        if (rises[i] != 2 * offsets[first_low])
          fail($sformatf("irq rose %0d cycles from the base edge, STATUS.LOADING first read 0 at %0d", rises[i],
                         2 * offsets[first_low]));
      $display("LOADED set %0d cycles after %s, where STATUS.LOADING first read 0", 2 * offsets[first_low] - phase,
               cause);
    end
  endtask

  // Check LOADED is set once for loads of one to seven cells.
  task automatic test_loaded_short();
    int sizes[4] = '{1, 2, 3, 7};
    $display("IRQ_STATUS.LOADED once for each short load");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    foreach (sizes[i])
      for (int passes = 1; passes <= 2; passes++) begin
        symbol_settings_t settings;
        symbol_record symbol;
        logic [31:0] data;
        int polls;
        int rises;
        settings = random_settings(sizes[i], sizes[i], passes, passes);
        write_settings(settings);
        apply_settings();
        reg_write(REG_IRQ_STATUS, 32'h3);
        rises = irq_rises;
        symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
        symbol.hold_last = 1;
        offer_symbol(symbol);
        set_enable(1);
        wait_cells(symbol, 1);
        set_enable(0);

        // clear LOADED while the final beat is held, and expect no second one
        polls = 0;
        do begin
          reg_read(REG_IRQ_STATUS, data);
          polls++;
        end while (!data[1] && polls < 16);
        if (data !== 32'h2)
          fail($sformatf("IRQ_STATUS %08h after a load of %0d cells", data, symbol.carriers));
        reg_write(REG_IRQ_STATUS, 32'h2);
        symbol.release_cycle = cycle + 2;
        wait_done(symbol);
        step(2 * LAG_CYCLES);
        check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, $sformatf("IRQ_STATUS after symbol %0d", symbol.id));
        if (irq_rises - rises != 1)
          fail($sformatf("irq rose %0d times for one load of %0d cells", irq_rises - rises, symbol.carriers));
        print_symbol(symbol);
      end
  endtask

  // Poll STATUS with back-to-back reads until LOADING has read 1 and then 0.
  task automatic poll_load_end(symbol_record symbol, output longint high_at, output longint low_at);
    logic [31:0] status;
    logic [1:0] response;
    longint taken;
    int polls;
    high_at = -1;
    low_at = -1;
    polls = 0;
    while (low_at < 0 && polls < 200) begin
      axi_read(REG_STATUS, status, response, taken);
      polls++;
      if (status[2])
        high_at = taken;
      else if (high_at >= 0)
        low_at = taken;
    end
    if (low_at < 0)
      fail($sformatf("STATUS.LOADING did not read 1 and then 0 in the load of symbol %0d", symbol.id));
  endtask

  // Expect one LOADED for each symbol back to back, raised between the last
  // poll of LOADING at 1 and the first at 0.
  task automatic test_loaded_chain();
    symbol_record list[$];
    int sizes[5] = '{24, 57, 20, 33, 41};
    int rises;
    $display("IRQ_STATUS.LOADED for symbols back to back");
    foreach (sizes[i])
      list.push_back(make_symbol(random_settings(sizes[i], sizes[i], 2, 3), CELLS_TYPICAL, PRIORS_MIXED));
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h3);
    write_settings(list[0].settings);
    apply_settings();
    rises = irq_rises;
    irq_rise_cycle = -1;
    offer_symbol(list[0]);
    set_enable(1);
    foreach (list[i]) begin
      longint high_at;
      longint low_at;
      wait_cells(list[i], 1);
      fork
        poll_load_end(list[i], high_at, low_at);
        if (i + 1 < list.size()) begin
          write_settings(list[i + 1].settings);
          apply_settings();
          offer_symbol(list[i + 1]);
        end else begin
          set_enable(0);
        end
      join
      if (irq_rise_cycle <= high_at || irq_rise_cycle > low_at)
        fail($sformatf("irq rose at cycle %0d, LOADING read 1 at %0d and 0 at %0d", irq_rise_cycle, high_at, low_at));
      check_reg(REG_IRQ_STATUS, 32'h2, 32'h2, $sformatf("LOADED after the load of symbol %0d", list[i].id));
      reg_write(REG_IRQ_STATUS, 32'h2);
      if (irq !== 1'b0)
        fail("irq high after LOADED was cleared");
      irq_rise_cycle = -1;
    end
    foreach (list[i]) begin
      wait_done(list[i]);
      print_symbol(list[i]);
    end
    step(2 * LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'h2, 32'h0, "LOADED after the last symbol");
    if (irq_rises - rises != list.size())
      fail($sformatf("irq rose %0d times for %0d loads", irq_rises - rises, list.size()));
  endtask

  task automatic test_loaded_resets();
    symbol_settings_t settings;
    symbol_record symbol;
    logic [31:0] data;
    int first_set;
    int last_clear;

    // core reset in a pass after LOADED was cleared, then while idle
    $display("core reset after the load");
    settings = random_settings(40, 40, 3, 3);
    write_settings(settings);
    apply_settings();
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h3);
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    wait_beats(symbol, symbol.carriers + 8);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS in pass 2");
    reg_write(REG_IRQ_STATUS, 32'h2);
    irq_rise_cycle = -1;
    if (symbol.beats_out >= 2 * symbol.carriers)
      fail("symbol left pass 2 before the core reset");
    core_reset();
    step(2 * LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a core reset in a pass");
    core_reset();
    step(2 * LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a core reset while idle");
    if (irq_rise_cycle >= 0)
      fail($sformatf("irq rose at cycle %0d after a core reset outside a load", irq_rise_cycle));

    // register reset in a load, with LOADED pending and enabled
    $display("register reset in the middle of a load");
    settings = random_settings(240, 240, 2, 2);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    run_single(symbol);
    step(LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "LOADED before the register reset");
    if (irq !== 1'b1)
      fail("irq low with LOADED pending and enabled");
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    offer_symbol(symbol);
    cell_gap_percent = 40;
    set_enable(1);
    wait_cells(symbol, symbol.carriers / 3);
    axi_reset();
    enable_bit = 0;
    step(LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a register reset in a load");
    check_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a register reset");
    check_reg(REG_PARAMS, 32'hFFFF_FFFF, PARAMS_RELEASE, "PARAMS after a register reset");
    if (symbol.cells_taken == symbol.carriers)
      fail("load ended before LOADED was read after the register reset");
    wait_cells(symbol, symbol.carriers);
    step(2 * LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "LOADED for a load that outlived the register reset");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE reset");
    wait_done(symbol);
    print_symbol(symbol);
    cell_gap_percent = 0;

    // Move the end of a load across a register reset. A load that ends in the reset
    // must leave LOADED at 0, and one that ends after it must set LOADED. Ends in the
    // six cycles before the reset ends are only reported, because the status lag
    // leaves their outcome open.
    $display("register reset around the end of a load");
    settings = random_settings(3, 3, 1, 1);
    first_set = 1000;
    last_clear = -1000;
    for (int shift = -30; shift <= 12; shift++) begin
      longint fall_at;
      longint rise_at;
      longint reset_end;
      longint end_at;
      logic [31:0] status;
      logic [1:0] response;
      longint taken;
      write_settings(settings);
      apply_settings();
      reg_write(REG_IRQ_STATUS, 32'h3);
      symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
      offer_all_but_last_cell(symbol);
      set_enable(1);
      wait_cells(symbol, symbol.carriers - 1);
      set_enable(0);
      fall_at = cycle + 40;
      if (!is_axi_cycle(fall_at))
        fall_at++;
      rise_at = fall_at + 16;
      reset_end = rise_at + 4;
      end_at = reset_end + shift;
      fork
        begin
          step_to(fall_at);
          axi_rst_n = 0;
          step_to(rise_at);
          axi_rst_n = 1;
          step_to(rise_at + 2);
          axi_read(REG_STATUS, status, response, taken);
        end
        begin
          step_to(end_at - 2);
          release_last_cell(symbol);
        end
      join
      enable_bit = 0;
      wait_done(symbol);
      step(2 * LAG_CYCLES);
      if (symbol.last_cell_cycle != end_at)
        fail($sformatf("last cell taken at %0d, planned %0d", symbol.last_cell_cycle, end_at));
      if (reset_end != axi_release_cycle + 2)
        fail($sformatf("register reset ended at %0d, planned %0d", axi_release_cycle + 2, reset_end));
      reg_read(REG_IRQ_STATUS, data);
      if (data[1] && shift < first_set)
        first_set = shift;
      if (!data[1])
        last_clear = shift;
      if (shift < -6 && data[1])
        fail($sformatf("LOADED set by a load that ended %0d cycles before the register reset ended", -shift));
      if (shift >= 0 && !data[1])
        fail($sformatf("LOADED not set by a load that ended %0d cycles after the register reset ended", shift));
      if (shift >= -6 && shift < 0)
        $display("load end at cycle %0d, %0d before the register reset ended: STATUS.LOADING %0b at cycle %0d, LOADED %0b",
                 end_at, -shift, status[2], taken, data[1]);
      if (irq !== 1'b0)
        fail("irq high with IRQ_ENABLE reset");
    end
    if (last_clear >= first_set)
      fail($sformatf("LOADED outcome not monotonic across the register reset: set at %0d, clear at %0d", first_set,
                     last_clear));
    $display("LOADED set by loads that end from cycle %0d of the register reset's end on", first_set);

    // both resets in a load
    $display("both resets in the middle of a load");
    settings = random_settings(40, 40, 1, 1);
    write_settings(settings);
    apply_settings();
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h3);
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_RANDOM);
    offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    wait_cells(symbol, symbol.carriers / 2);
    both_reset();
    step(2 * LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after both resets in a load");
    if (irq !== 1'b0)
      fail("irq high after both resets");
  endtask

  task automatic test_loaded();
    watchdog_limit = cycle + 200000;
    reset_pacing();
    test_loaded_irq();
    test_loaded_sweep(LOAD_END);
    test_loaded_sweep(LOAD_CORE_RESET);
    test_loaded_short();
    test_loaded_chain();
    test_loaded_resets();
  endtask

  // memory self-test
  function automatic self_test_setting_t self_test_setting(bit forced, int macro, int bit_number, int address);
    self_test_setting_t setting;
    setting.forced = forced;
    setting.macro = macro;
    setting.bit_number = bit_number;
    setting.address = address;
    return setting;
  endfunction

  function automatic logic [31:0] force_word(self_test_setting_t setting);
    return {14'd0, 4'(setting.macro), 5'(setting.bit_number), 9'(setting.address)};
  endfunction

  // A forced macro above 9 is no macro, so nothing fails.
  function automatic bit self_test_fails(self_test_setting_t setting);
    return setting.forced && setting.macro <= 9;
  endfunction

  function automatic logic [31:0] self_test_status(self_test_setting_t setting, bit busy, bit done, bit refused,
                                                   bit failed);
    logic [31:0] status;
    status = '0;
    status[0] = busy;
    status[1] = done;
    status[2] = done && !self_test_fails(setting);
    status[3] = refused;
    if (failed && self_test_fails(setting))
      status[16 + setting.macro] = 1'b1;
    return status;
  endfunction

  function automatic logic [31:0] self_test_report(self_test_setting_t setting);
    if (!self_test_fails(setting))
      return 32'h0;
    return {1'b1, 13'd0, 4'(setting.macro), 5'(setting.bit_number), 9'(setting.address)};
  endfunction

  function automatic logic [31:0] self_test_expected(self_test_setting_t setting);
    return self_test_fails(setting) ? 32'h1 << setting.bit_number : 32'h0;
  endfunction

  task automatic write_force_setting(self_test_setting_t setting);
    reg_write(REG_MBIST_FORCE, force_word(setting));
    reg_write(REG_MBIST_CTRL, {30'd0, setting.forced, 1'b0});
  endtask

  // Write MBIST_CTRL with three reads of MBIST_STATUS beside it, taken first,
  // first + 2 and first + 4 axi_clk cycles after the write. Only the read
  // taken with the write may show the status from before the START, and
  // the two cycles after it read BUSY alone.
  task automatic write_start_in_window(logic [31:0] control, int first, logic [31:0] standing, logic [31:0] answer,
                                       string where, output longint taken);
    logic [31:0] status[3];
    logic [1:0] read_response[3];
    longint read_taken[3];
    logic [1:0] write_response;
    logic [31:0] expected;
    longint offset;
    step_axi();
    fork
      axi_write(REG_MBIST_CTRL, control, 4'hF, write_response, taken);
      begin
        repeat (first)
          step_axi();
        for (int i = 0; i < 3; i++)
          axi_read(REG_MBIST_STATUS, status[i], read_response[i], read_taken[i]);
      end
    join
    if (write_response !== RESP_OKAY)
      fail($sformatf("START write answered %0b", write_response));
    for (int i = 0; i < 3; i++) begin
      offset = (read_taken[i] - taken) / 2;
      if (read_taken[i] - taken != 2 * (first + 2 * i))
        fail($sformatf("MBIST_STATUS read %0d taken %0d cycles after the START write, planned %0d axi_clk cycles",
                       i, read_taken[i] - taken, first + 2 * i));
      if (offset == 0)
        expected = standing;
      else if (offset <= 2)
        expected = 32'h1;
      else
        expected = answer;
      if (read_response[i] !== RESP_OKAY || status[i] !== expected)
        fail($sformatf("MBIST_STATUS %0d axi_clk cycles after START %s: %08h %0b, expected %08h", offset, where,
                       status[i], read_response[i], expected));
    end
    $display("MBIST_STATUS read %08h, %08h, %08h at %0d, %0d and %0d axi_clk cycles after START %s", status[0],
             status[1], status[2], first, first + 2, first + 4, where);
  endtask

  // Start a test that must be taken, and expect the core ports quiet for its length.
  // A window of 0 or more reads MBIST_STATUS beside the START write.
  task automatic start_self_test(self_test_setting_t setting, output longint taken, input int window = -1,
                                 input logic [31:0] standing = '0);
    logic [1:0] response;
    write_force_setting(setting);
    selects_at_start = '{port0_reads, port0_writes, port1_reads};
    self_test_owns = 1;
    quiet_from = cycle;
    quiet_until = cycle + 40 + MBIST_CYCLES;
    if (window >= 0) begin
      write_start_in_window({30'd0, setting.forced, 1'b1}, window, standing, 32'h1, "taken", taken);
    end else begin
      axi_write(REG_MBIST_CTRL, {30'd0, setting.forced, 1'b1}, 4'hF, response, taken);
      if (response !== RESP_OKAY)
        fail($sformatf("START write answered %0b", response));
    end
    quiet_until = taken + MBIST_CYCLES;
    $display("self-test started at cycle %0d: FORCE %0b, macro %0d, bit %0d, address %0d", taken, setting.forced,
             setting.macro, setting.bit_number, setting.address);
  endtask

  // Expect everything cleared and BUSY set once a START is taken.
  task automatic check_test_taken(self_test_setting_t setting, longint taken);
    step_to(taken + 40);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h1, "MBIST_STATUS after START was taken");
    check_reg(REG_MBIST_FAIL, 32'hFFFF_FFFF, 32'h0, "MBIST_FAIL after START was taken");
    check_reg(REG_MBIST_EXPECTED, 32'hFFFF_FFFF, 32'h0, "MBIST_EXPECTED after START was taken");
    check_reg(REG_MBIST_READ, 32'hFFFF_FFFF, 32'h0, "MBIST_READ after START was taken");
    check_reg(REG_MBIST_CTRL, 32'hFFFF_FFFF, {30'd0, setting.forced, 1'b0}, "MBIST_CTRL while a test runs");
    check_reg(REG_STATUS, 32'h7, 32'h0, "STATUS while a test runs");
    check_reg(REG_IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS.TESTED while a test runs");
  endtask

  // The first read of the forced address comes in M1 of background 0, at
  // step 512 + 5a + b for bank b of a store and 512 + 5a for a prior macro.
  task automatic check_failure_in_flight(self_test_setting_t setting, longint taken, bit refused);
    longint at;
    at = taken + 512 + 5 * setting.address + (setting.macro < 8 ? setting.macro % 4 : 0) + 60;
    if (cycle < at)
      step_to(at);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, self_test_status(setting, 1, 0, refused, 1),
              "MBIST_STATUS after the first read of the forced address");
    check_reg(REG_MBIST_FAIL, 32'hFFFF_FFFF, self_test_report(setting), "MBIST_FAIL while the test runs");
    check_reg(REG_MBIST_EXPECTED, 32'hFFFF_FFFF, self_test_expected(setting), "MBIST_EXPECTED while the test runs");
    check_reg(REG_MBIST_READ, 32'hFFFF_FFFF, 32'h0, "MBIST_READ while the test runs");
  endtask

  // Read MBIST_STATUS now and then while the test runs, then back to back until DONE reads 1.
  task automatic wait_self_test(self_test_setting_t setting, longint taken, bit refused, output longint done_read);
    logic [31:0] status;
    logic [31:0] running;
    logic [1:0] response;
    longint read_taken;
    running = self_test_status(setting, 1, 0, refused, 1);
    for (longint at = taken + 4096; at < taken + MBIST_CYCLES - 200; at += 4096) begin
      if (at <= cycle)
        continue;
      step_to(at);
      reg_read(REG_MBIST_STATUS, status);
      if (status !== running)
        fail($sformatf("MBIST_STATUS %08h %0d cycles into the test, expected %08h", status, cycle - taken, running));
    end
    if (cycle < taken + MBIST_CYCLES - 60)
      step_to(taken + MBIST_CYCLES - 60);
    done_read = -1;
    while (done_read < 0 && cycle < taken + MBIST_DONE_LIMIT + 100) begin
      axi_read(REG_MBIST_STATUS, status, response, read_taken);
      if (response !== RESP_OKAY)
        fail($sformatf("MBIST_STATUS read answered %0b", response));
      if (status[1] === 1'b1)
        done_read = read_taken;
    end
    if (done_read < 0) begin
      fail($sformatf("MBIST_STATUS.DONE still 0 %0d cycles after START (MBIST_STATUS %08h)", cycle - taken, status));
      return;
    end
    self_test_owns = 0;
    if (done_read - taken <= MBIST_CYCLES || done_read - taken > MBIST_DONE_LIMIT)
      fail($sformatf("MBIST_STATUS.DONE first read 1 %0d cycles after the START write", done_read - taken));
    $display("self-test DONE first read %0d cycles after the START write", done_read - taken);
  endtask

  // Count the macro operations of a whole test, with no symbol in flight. The
  // kit models of other macros count nothing, so their runs skip the count.
  task automatic check_test_operations();
    longint counts[3];
    longint expected[3];
    if (!selects_counted)
      return;
    counts = '{port0_reads - selects_at_start[0], port0_writes - selects_at_start[1],
               port1_reads - selects_at_start[2]};
    expected = '{MBIST_PORT0_READS, MBIST_PORT0_WRITES, MBIST_PORT1_READS};
    if (counts != expected)
      fail($sformatf("self-test selected port 0 for %0d reads and %0d writes and port 1 for %0d reads, expected %0d, %0d and %0d",
                     counts[0], counts[1], counts[2], expected[0], expected[1], expected[2]));
  endtask

  // Check the report of a finished test, and that the four status registers ignore writes.
  task automatic check_test_result(self_test_setting_t setting, bit refused, string what);
    logic [7:0] addresses[4] = '{REG_MBIST_STATUS, REG_MBIST_FAIL, REG_MBIST_EXPECTED, REG_MBIST_READ};
    logic [31:0] values[4];
    values[0] = self_test_status(setting, 0, 1, refused, 1);
    values[1] = self_test_report(setting);
    values[2] = self_test_expected(setting);
    values[3] = 32'h0;
    foreach (addresses[i])
      check_reg(addresses[i], 32'hFFFF_FFFF, values[i], what);
    foreach (addresses[i]) begin
      reg_write(addresses[i], 32'hFFFF_FFFF);
      reg_write(addresses[i], 32'h0);
    end
    foreach (addresses[i])
      check_reg(addresses[i], 32'hFFFF_FFFF, values[i], {what, ", after writes"});
  endtask

  // Expect every self-test field at 0, as after a core reset.
  task automatic check_test_cleared(string what);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    check_reg(REG_MBIST_FAIL, 32'hFFFF_FFFF, 32'h0, what);
    check_reg(REG_MBIST_EXPECTED, 32'hFFFF_FFFF, 32'h0, what);
    check_reg(REG_MBIST_READ, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // Expect TESTED pending alone, with irq raised by it after the test ended, then clear it.
  task automatic check_tested(longint taken, longint done_read);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after the self-test");
    if (irq !== 1'b1)
      fail("irq low with TESTED pending and enabled");
    if (irq_rise_cycle <= taken + MBIST_CYCLES || irq_rise_cycle > done_read + 6)
      fail($sformatf("irq rose %0d cycles after the START write, DONE first read %0d cycles after it",
                     irq_rise_cycle - taken, done_read - taken));
    tested_rise_offset = irq_rise_cycle - taken;
    reg_write(REG_IRQ_STATUS, 32'h4);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after TESTED was cleared");
    if (irq !== 1'b0)
      fail("irq high after TESTED was cleared");
  endtask

  // Write START where it must be refused, and expect REFUSED alone to change.
  task automatic refuse_start(logic [31:0] previous, string where, output longint taken, input int window = -1);
    logic [1:0] response;
    if (window >= 0) begin
      write_start_in_window(32'h1, window, previous, previous | 32'h8, {"refused ", where}, taken);
    end else begin
      axi_write(REG_MBIST_CTRL, 32'h1, 4'hF, response, taken);
      if (response !== RESP_OKAY)
        fail($sformatf("START write answered %0b", response));
    end
    step(LAG_CYCLES);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, previous | 32'h8, {"MBIST_STATUS after START ", where});
  endtask

  // Run one symbol of several banks, which must match the model.
  task automatic run_symbol_after(string what, int passes_low = 2);
    symbol_settings_t settings;
    symbol_record symbol;
    settings = random_settings(600, 1705, passes_low, 4);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    run_single(symbol);
    print_symbol(symbol);
    $display("symbol %0d matched the model %s", symbol.id, what);
    step(LAG_CYCLES);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h3, {"IRQ_STATUS after the symbol ", what});
    reg_write(REG_IRQ_STATUS, 32'h3);
  endtask

  // whole test with one setting, TESTED raising irq, then a symbol
  task automatic run_self_test_case(self_test_setting_t setting);
    longint taken;
    longint done_read;
    $display("whole self-test, FORCE %0b on macro %0d", setting.forced, setting.macro);
    watchdog_limit = cycle + MBIST_DONE_LIMIT + 27200;
    reset_pacing();
    step(2 * LAG_CYCLES);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    irq_rise_cycle = -1;
    start_self_test(setting, taken);
    check_test_taken(setting, taken);
    check_failure_in_flight(setting, taken, 0);
    wait_self_test(setting, taken, 0, done_read);
    check_test_operations();
    step(LAG_CYCLES);
    check_test_result(setting, 0, "after the self-test");
    check_tested(taken, done_read);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    run_symbol_after(self_test_fails(setting) ? "after a failed self-test" : "after a passed self-test");
  endtask

  // Run the functional clocks with test_mode at 1 and both resets held high.
  // START must be refused there, and the folded inputs that the read
  // flip-flops take in test mode must not disturb the next symbol.
  task automatic test_self_test_mode();
    longint taken;
    $display("START with test_mode at 1 on the functional clocks");
    watchdog_limit = cycle + 40000;
    reset_pacing();
    step(2 * LAG_CYCLES);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h7);
    check_test_cleared("self-test fields before test mode");

    // enter test mode with the resets high
    test_mode = 1;
    step(64);
    check_reg(REG_STATUS, 32'h7, 32'h0, "STATUS in test mode");
    refuse_start(32'h0, "with test_mode at 1", taken, 1);

    // hold test mode, with no test running
    step_to(taken + 400);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h8, "MBIST_STATUS in test mode after START");
    check_reg(REG_MBIST_FAIL, 32'hFFFF_FFFF, 32'h0, "MBIST_FAIL in test mode after START");
    check_reg(REG_STATUS, 32'h7, 32'h0, "STATUS in test mode after START");
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS in test mode after START");

    // leave test mode and run a symbol
    test_mode = 0;
    step(LAG_CYCLES);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h8, "MBIST_STATUS after test mode");
    run_symbol_after("after functional clocks in test mode");
  endtask

  // fault-free test, its length, and TESTED against each enable
  task automatic test_self_test_pass();
    self_test_setting_t setting;
    longint taken;
    longint done_read;
    $display("whole self-test without FORCE");
    watchdog_limit = cycle + MBIST_DONE_LIMIT + 27200;
    reset_pacing();
    step(2 * LAG_CYCLES);

    // name a macro in MBIST_FORCE, which FORCE at 0 leaves unused
    setting = self_test_setting(0, 2, 3, 5);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    irq_rise_cycle = -1;

    // read beside START, over the REFUSED left by test mode
    start_self_test(setting, taken, 0, 32'h8);
    check_test_taken(setting, taken);
    check_failure_in_flight(setting, taken, 0);
    wait_self_test(setting, taken, 0, done_read);
    check_test_operations();
    $display("FIGURE mbist_cycles %0d", done_read - taken);
    step(LAG_CYCLES);
    check_test_result(setting, 0, "after the self-test without FORCE");
    check_reg(REG_MBIST_FORCE, 32'hFFFF_FFFF, force_word(setting), "MBIST_FORCE after the self-test");

    // check TESTED against each enable and each clear
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after the self-test");
    if (irq_rise_cycle >= 0 || irq !== 1'b0)
      fail("irq raised by TESTED with only DONE and LOADED enabled");
    for (int enable = 0; enable < 8; enable++) begin
      reg_write(REG_IRQ_ENABLE, 32'(enable));
      if (irq !== enable[2])
        fail($sformatf("irq is %0b with TESTED pending and IRQ_ENABLE %0d", irq, enable));
    end
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_IRQ_STATUS, 32'h4, 4'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFB);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after writes that leave TESTED");
    if (irq !== 1'b1)
      fail("irq low with TESTED pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after TESTED was cleared");
    if (irq !== 1'b0)
      fail("irq high after TESTED was cleared");

    // run a full symbol, which sets DONE and LOADED but not TESTED
    reg_write(REG_IRQ_ENABLE, 32'h0);
    run_symbol_after("after a passed self-test", 4);
  endtask

  // core reset in a forced test, with REFUSED set
  task automatic test_self_test_core_reset();
    self_test_setting_t setting;
    longint taken;
    $display("core reset in the middle of a forced self-test");
    watchdog_limit = cycle + MBIST_DONE_LIMIT + 47200;
    reset_pacing();
    step(2 * LAG_CYCLES);
    setting = self_test_setting(1, 6, 16, 448);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    irq_rise_cycle = -1;
    start_self_test(setting, taken);
    check_test_taken(setting, taken);
    check_failure_in_flight(setting, taken, 0);
    reg_write(REG_MBIST_CTRL, 32'h3);
    step(LAG_CYCLES);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, self_test_status(setting, 1, 0, 1, 1),
              "MBIST_STATUS after a second START");
    step_to(taken + 12000);
    core_reset();
    self_test_owns = 0;
    quiet_until = cycle;
    step(LAG_CYCLES);
    check_test_cleared("self-test fields after a core reset in the test");
    check_reg(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h2, "MBIST_CTRL after a core reset");
    check_reg(REG_MBIST_FORCE, 32'hFFFF_FFFF, force_word(setting), "MBIST_FORCE after a core reset");
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a core reset in the test");

    // run a symbol, then look again once the test would have ended
    run_symbol_after("after a core reset in a self-test");
    if (cycle < taken + MBIST_DONE_LIMIT + 100)
      step_to(taken + MBIST_DONE_LIMIT + 100);
    check_test_cleared("self-test fields after the aborted test's end");
    check_reg(REG_IRQ_STATUS, 32'h4, 32'h0, "TESTED after the aborted test's end");
    if (irq_rise_cycle >= 0)
      fail($sformatf("irq rose at cycle %0d after a core reset in the self-test", irq_rise_cycle));
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_MBIST_CTRL, 32'h0);
  endtask

  // register reset in a forced test, and across the end of a test
  task automatic test_self_test_axi_reset();
    self_test_setting_t setting;
    longint taken;
    longint done_read;
    logic [31:0] status;
    $display("register reset in the middle of a forced self-test");
    watchdog_limit = cycle + 2 * MBIST_DONE_LIMIT + 54400;
    reset_pacing();
    step(2 * LAG_CYCLES);
    setting = self_test_setting(1, 3, 30, 1);
    reg_write(REG_IRQ_STATUS, 32'h7);
    start_self_test(setting, taken);
    check_test_taken(setting, taken);
    check_failure_in_flight(setting, taken, 0);
    step_to(taken + 10000);
    axi_reset();
    enable_bit = 0;
    step(LAG_CYCLES);
    check_register_defaults("registers after a register reset in the self-test");
    check_failure_in_flight(setting, taken, 0);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    irq_rise_cycle = -1;
    wait_self_test(setting, taken, 0, done_read);
    check_test_operations();
    step(LAG_CYCLES);
    check_test_result(setting, 0, "after a register reset in the self-test");
    check_tested(taken, done_read);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    run_symbol_after("after a failed self-test that outlived a register reset");

    // DONE rises while the register domain is in reset, so TESTED stays 0
    $display("register reset across the end of a self-test");
    setting = self_test_setting(0, 0, 0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    irq_rise_cycle = -1;
    start_self_test(setting, taken);
    check_test_taken(setting, taken);

    // Hold the register reset from before the earliest end of the test
    // until after the latest DONE has crossed
    step_to(taken + MBIST_CYCLES - 168);
    axi_rst_n = 0;
    step_to(taken + MBIST_DONE_LIMIT + 160);
    axi_rst_n = 1;
    step(LAG_CYCLES);
    reg_read(REG_MBIST_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %08h after the register reset that spanned the test's end", status));
    self_test_owns = 0;
    check_test_operations();
    check_test_result(setting, 0, "after a self-test that ended in a register reset");
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a self-test that ended in a register reset");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    if (irq !== 1'b0 || irq_rise_cycle >= 0)
      fail("irq raised for a self-test that ended in a register reset");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    run_symbol_after("after a self-test that ended in a register reset");
  endtask

  // Self-test that ends three clk edges before a register reset ends. The
  // reset clears TESTED, and that end must not set it again.
  task automatic test_tested_at_axi_reset_end();
    self_test_setting_t setting;
    longint taken;
    longint end_at;
    longint fall_at;
    longint rise_at;
    longint reset_end;
    logic [31:0] data;
    $display("register reset that ends three clk edges after the end of a self-test");
    watchdog_limit = cycle + MBIST_DONE_LIMIT + 27200;
    reset_pacing();
    step(2 * LAG_CYCLES);

    // Plan the test's end from its START write, after checking the plan against the run's last test
    if (tested_rise_offset >= 0 && tested_rise_offset != MBIST_END + 7)
      fail($sformatf("irq rose %0d cycles after START, where a test that ends %0d cycles after it raises irq %0d after it",
                     tested_rise_offset, MBIST_END, MBIST_END + 7));
    setting = self_test_setting(0, 6, 12, 200);
    reg_write(REG_IRQ_STATUS, 32'h7);
    start_self_test(setting, taken);
    check_test_taken(setting, taken);
    end_at = taken + MBIST_END;
    reset_end = end_at + 3;
    rise_at = reset_end - 4;
    fall_at = rise_at - 16;
    if (!is_axi_cycle(fall_at))
      fail($sformatf("schedule: register reset planned at cycle %0d, between axi_clk edges", fall_at));
    step_to(fall_at);
    axi_rst_n = 0;
    step_to(rise_at);
    axi_rst_n = 1;
    enable_bit = 0;
    irq_rise_cycle = -1;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    step_to(reset_end + 40);
    if (reset_end != axi_release_cycle + 2)
      fail($sformatf("register reset ended at %0d, planned %0d", axi_release_cycle + 2, reset_end));
    reg_read(REG_IRQ_STATUS, data);
    if (data[2] !== 1'b0 || irq_rise_cycle >= 0)
      fail($sformatf("TESTED %0b for a self-test that ended 3 clk edges before the register reset ended", data[2]));
    $display("self-test ended at cycle %0d, register reset ended at %0d: TESTED %0b", end_at, reset_end, data[2]);
    reg_read(REG_MBIST_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %08h after the self-test's end", data));
    self_test_owns = 0;
    check_test_operations();
    check_test_result(setting, 0, "after a self-test that ended late in a register reset");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    run_symbol_after("after a self-test that ended late in a register reset");
  endtask

  // START refused in each state of a symbol, then while a test runs
  task automatic test_self_test_refusals();
    symbol_settings_t settings;
    symbol_record symbol;
    self_test_setting_t first;
    self_test_setting_t second;
    longint taken;
    longint done_read;
    watchdog_limit = cycle + 2 * MBIST_DONE_LIMIT + 94400;
    reset_pacing();
    step(2 * LAG_CYCLES);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h7);
    check_test_cleared("self-test fields before any START");

    // refuse START in a load, with the core's ENABLE back at 0
    $display("START refused in a load");
    settings = random_settings(300, 300, 2, 2);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    cell_gap_percent = 50;
    offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    step(LAG_CYCLES);
    refuse_start(32'h0, "in a load", taken, 1);
    if (symbol.last_cell_cycle >= 0 && symbol.last_cell_cycle <= taken)
      fail("load ended before the START write");
    cell_gap_percent = 0;
    wait_done(symbol);
    print_symbol(symbol);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h8, "MBIST_STATUS after the symbol");
    core_reset();
    step(LAG_CYCLES);
    check_test_cleared("self-test fields after a core reset");

    // refuse START in pass 2
    $display("START refused in a pass");
    settings = random_settings(200, 200, 3, 3);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    wait_beats(symbol, symbol.carriers + 40);
    refuse_start(32'h0, "in a pass", taken);
    if (symbol.beats_out >= 2 * symbol.carriers)
      fail("pass 2 ended before the START write was checked");
    wait_done(symbol);
    print_symbol(symbol);
    core_reset();
    step(LAG_CYCLES);
    check_test_cleared("self-test fields after a core reset");

    // refuse START while the final beat is held in the output
    $display("START refused with the final beat held");
    settings = random_settings(40, 40, 2, 2);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    symbol.hold_last = 1;
    offer_symbol(symbol);
    set_enable(1);
    wait_cells(symbol, 1);
    set_enable(0);
    wait_final_offered(symbol);
    step(LAG_CYCLES);
    refuse_start(32'h0, "with the final beat held", taken);
    if (symbol.done())
      fail("final beat left before START was checked");
    symbol.release_cycle = cycle;
    wait_done(symbol);
    print_symbol(symbol);
    step(LAG_CYCLES);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, 32'h8, "MBIST_STATUS after the held symbol");
    core_reset();
    step(LAG_CYCLES);
    check_test_cleared("self-test fields after a core reset");

    // refuse START written just after ENABLE, before any cell is offered
    $display("START refused after a write of ENABLE");
    settings = random_settings(64, 64, 2, 3);
    write_settings(settings);
    apply_settings();
    set_enable(1);
    refuse_start(32'h0, "after ENABLE", taken);
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    symbol.hold_last = 1;
    offer_symbol(symbol);
    wait_cells(symbol, 1);
    set_enable(0);
    step(LAG_CYCLES);
    symbol.release_cycle = cycle;
    wait_done(symbol);
    print_symbol(symbol);

    // Take a forced test over REFUSED, refuse a second START, change the
    // setting and write ENABLE while it runs.
    $display("forced self-test with a second START, a new setting and ENABLE written during it");
    first = self_test_setting(1, 9, 13, 257);
    second = self_test_setting(0, 10, 7, 100);
    settings = random_settings(600, 1705, 3, 4);
    write_settings(settings);
    apply_settings();
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    symbol.hold_last = 1;
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    irq_rise_cycle = -1;
    start_self_test(first, taken);
    check_test_taken(first, taken);
    reg_write(REG_MBIST_CTRL, 32'h3);
    step(LAG_CYCLES);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, self_test_status(first, 1, 0, 1, 0), "MBIST_STATUS after a second START");
    write_force_setting(second);
    check_reg(REG_MBIST_FORCE, 32'hFFFF_FFFF, force_word(second), "MBIST_FORCE written during a test");
    check_reg(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h0, "MBIST_CTRL written during a test");
    check_failure_in_flight(first, taken, 1);
    offer_symbol(symbol);
    set_enable(1);
    wait_self_test(first, taken, 1, done_read);
    wait_cells(symbol, 1);
    set_enable(0);
    if (cell_ready_rise_cycle <= taken + MBIST_CYCLES || cell_ready_rise_cycle > taken + MBIST_DONE_LIMIT)
      fail($sformatf("load opened %0d cycles after the START write, with ENABLE written during the test",
                     cell_ready_rise_cycle - taken));
    $display("load opened %0d cycles after the START write", cell_ready_rise_cycle - taken);
    step(LAG_CYCLES);
    check_reg(REG_MBIST_STATUS, 32'hFFFF_FFFF, self_test_status(first, 0, 1, 1, 1),
              "MBIST_STATUS after the test with a new setting");
    check_reg(REG_MBIST_FAIL, 32'hFFFF_FFFF, self_test_report(first), "MBIST_FAIL after the test with a new setting");
    check_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "TESTED after the test with a new setting");
    if (irq !== 1'b1 || irq_rise_cycle <= taken + MBIST_CYCLES || irq_rise_cycle > done_read + 6)
      fail($sformatf("irq %0b, rose %0d cycles after the START write", irq, irq_rise_cycle - taken));
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // refuse START in that symbol's load, which keeps the failed result
    if (symbol.cells_taken < symbol.carriers / 2)
      refuse_start(self_test_status(first, 0, 1, 1, 1), "in the load after a failed test", taken);
    else
      fail("load ended before the START write");
    check_test_result(first, 1, "after START in the load after a failed test");
    symbol.release_cycle = cycle;
    wait_done(symbol);
    print_symbol(symbol);
    $display("symbol %0d matched the model after a failed self-test", symbol.id);
    reg_write(REG_IRQ_STATUS, 32'h7);

    // take a test over REFUSED and the failed result, with FORCE cleared
    $display("self-test after a refused START, with FORCE at 0");
    start_self_test(second, taken);
    check_test_taken(second, taken);
    check_failure_in_flight(second, taken, 0);
    wait_self_test(second, taken, 0, done_read);
    check_test_operations();
    step(LAG_CYCLES);
    check_test_result(second, 0, "after the test that followed a refused START");

    // refuse START after ENABLE, which keeps DONE and PASS
    $display("START refused after ENABLE, with a passed result standing");
    settings = random_settings(600, 1705, 2, 4);
    write_settings(settings);
    apply_settings();
    set_enable(1);
    refuse_start(self_test_status(second, 0, 1, 0, 1), "after ENABLE with a result standing", taken, 0);
    symbol = make_symbol(settings, CELLS_TYPICAL, PRIORS_MIXED);
    symbol.hold_last = 1;
    offer_symbol(symbol);
    wait_cells(symbol, 1);
    set_enable(0);
    step(LAG_CYCLES);
    symbol.release_cycle = cycle;
    wait_done(symbol);
    print_symbol(symbol);
    step(LAG_CYCLES);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // Clear TESTED with a read beside it around the edge that sets it. The
  // edge lies at or before the irq rise that a first test measured. Each
  // START also reads MBIST_STATUS beside it, the last one after a passed test.
  task automatic test_tested_clear();
    self_test_setting_t settings[3];
    self_test_setting_t previous;
    int windows[3] = '{1, 0, 1};
    bit seen_before[$];
    bit kept[$];
    int offsets[3] = '{-2, 0, 2};
    previous = self_test_setting(1, 7, 1, 256);
    run_self_test_case(previous);
    $display("IRQ_STATUS.TESTED clear around its set edge, irq rose %0d cycles after START", tested_rise_offset);
    settings[0] = self_test_setting(1, 4, 16, 384);
    settings[1] = self_test_setting(0, 1, 2, 3);
    settings[2] = self_test_setting(1, 2, 9, 510);
    foreach (offsets[i]) begin
      longint taken;
      longint target;
      longint write_taken;
      longint read_taken;
      logic [31:0] during;
      logic [31:0] status;
      logic [1:0] write_response;
      logic [1:0] read_response;
      watchdog_limit = cycle + MBIST_DONE_LIMIT + 7200;
      reg_write(REG_IRQ_ENABLE, 32'h4);
      start_self_test(settings[i], taken, windows[i], self_test_status(previous, 0, 1, 0, 1));
      check_test_taken(settings[i], taken);
      previous = settings[i];
      target = taken + tested_rise_offset + offsets[i];
      step_to(target - 2);
      fork
        axi_write(REG_IRQ_STATUS, 32'h4, 4'hF, write_response, write_taken);
        axi_read(REG_IRQ_STATUS, during, read_response, read_taken);
      join
      if (write_taken != target || read_taken != target)
        fail($sformatf("TESTED clear taken at %0d and read at %0d, planned %0d", write_taken, read_taken, target));
      step(LAG_CYCLES);
      reg_read(REG_MBIST_STATUS, status);
      if (status[1] !== 1'b1)
        fail($sformatf("MBIST_STATUS %08h %0d cycles after START", status, cycle - taken));
      self_test_owns = 0;
      check_test_operations();
      check_test_result(settings[i], 0, "after the self-test with a TESTED clear");
      reg_read(REG_IRQ_STATUS, status);
      if (irq !== status[2])
        fail("irq does not follow TESTED");
      seen_before.push_back(during[2]);
      kept.push_back(status[2]);
      if (during[2] == status[2])
        fail($sformatf("TESTED clear %0d cycles from the irq rise: read %0b beside it, %0b after it", offsets[i],
                       during[2], status[2]));
      reg_write(REG_IRQ_STATUS, 32'h4);
      reg_write(REG_IRQ_ENABLE, 32'h0);
    end
    if (seen_before[0] || !seen_before[2])
      fail("TESTED clear sweep did not span the set edge");
    foreach (offsets[i])
      if (kept[i])
        $display("TESTED clear %0d cycles from the irq rise left TESTED set", offsets[i]);
    run_symbol_after("after the TESTED clear sweep");
  endtask

  // self-test register map
  task automatic check_self_test_registers();
    logic [7:0] results[4] = '{REG_MBIST_STATUS, REG_MBIST_FAIL, REG_MBIST_EXPECTED, REG_MBIST_READ};
    logic [31:0] value;
    logic [31:0] expected;
    $display("self-test registers");
    check_reg(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h0, "MBIST_CTRL after reset");
    check_reg(REG_MBIST_FORCE, 32'hFFFF_FFFF, 32'h0, "MBIST_FORCE after reset");
    check_test_cleared("self-test fields after reset");

    // write FORCE and every bit but START
    reg_write(REG_MBIST_CTRL, 32'hFFFF_FFFE);
    check_reg(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h2, "MBIST_CTRL after a write of ones without START");
    reg_write(REG_MBIST_CTRL, 32'h0, 4'hE);
    check_reg(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h2, "MBIST_CTRL after a strobe without byte 0");
    reg_write(REG_MBIST_CTRL, 32'h0);
    check_reg(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h0, "MBIST_CTRL after a write of 0");

    // check MBIST_FORCE fields under each strobe
    reg_write(REG_MBIST_FORCE, 32'hFFFF_FFFF);
    check_reg(REG_MBIST_FORCE, 32'hFFFF_FFFF, MBIST_FORCE_FIELDS, "MBIST_FORCE after a write of ones");
    expected = MBIST_FORCE_FIELDS;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = 32'(rng.next());
      reg_write(REG_MBIST_FORCE, value, 4'(strobe));
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          expected[8 * b +: 8] = value[8 * b +: 8];
      expected &= MBIST_FORCE_FIELDS;
      check_reg(REG_MBIST_FORCE, 32'hFFFF_FFFF, expected, $sformatf("MBIST_FORCE after strobe %0h", strobe));
    end
    check_same_cycle(REG_MBIST_FORCE, 32'h0002_A5A5, 32'hFFFF_FFFF);
    reg_write(REG_MBIST_FORCE, 32'h0);

    // write the read-only results
    foreach (results[i]) begin
      reg_write(results[i], 32'hFFFF_FFFF);
      check_reg(results[i], 32'hFFFF_FFFF, 32'h0, "self-test result after a write of ones");
    end
    check_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the self-test register writes");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    trace = $test$plusargs("trace");
    loaded_checks = $test$plusargs("loaded");
    rng = new(longint'(seed));
    cell_pacing = new(longint'(seed) + 101);
    prior_pacing = new(longint'(seed) + 202);
    ready_pacing = new(longint'(seed) + 303);
    $display("test %s seed %0d", test_name, seed);
    power_on_reset();
    if (loaded_checks)
      check_release_registers();
    case (test_name)
      "workload": test_workload();
      "loop": test_loop();
      "stalls": test_stalls();
      "modulations": test_modulations();
      "small": test_small();
      "core_reset": test_core_reset();
      "axi_reset": begin
        test_axi_reset();
        test_apply_after_axi_reset();
        test_done_at_axi_reset_end();
      end
      "reset_offsets": test_reset_offsets();
      "axi_races": begin
        test_axi_races();
        test_apply_sixteen();
      end
      "pilots": test_pilots();
      "back_to_back": test_back_to_back();
      "prior_edges": test_prior_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // memory self-test cases, spread over the runs
    case (test_name)
      "small": begin
        test_self_test_mode();
        test_self_test_pass();
      end
      "loop": run_self_test_case(self_test_setting(1, 10, 7, 100));
      "stalls": test_tested_clear();
      "modulations": run_self_test_case(self_test_setting(1, 8, 22, 300));
      "core_reset": test_self_test_core_reset();
      "axi_reset": begin
        test_self_test_axi_reset();
        test_tested_at_axi_reset_end();
      end
      "pilots": run_self_test_case(self_test_setting(1, 5, 31, 511));
      "back_to_back": run_self_test_case(self_test_setting(1, 0, 0, 0));
      "prior_edges": test_self_test_refusals();
      default: ;
    endcase
    if (loaded_checks)
      test_loaded();
    wait_idle();
    step(60);
    if (expect_owner.size() != 0 || cell_owner.size() != 0)
      fail("streams not drained");
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
