// Self-checking testbench of cqd_top. Each run programs the block over the register ring,
// offers completions on the four lanes and answers the ring writes as the host would, while
// the scoreboard of cqd_ref_pkg checks every write against the rings it was programmed to
// use. Inputs change and outputs are read at falling clock edges.
`timescale 1ns/1ps
module cqd_tb;

  import cqd_pkg::*;
  import cqd_ref_pkg::*;

  // ports must close within this many clk edges of a reset edge at the pin
  localparam int RESET_SETTLE = 5;
  localparam int CORE_RESET_LENGTH = 16;
  localparam int REGISTER_RESET_LENGTH = 8;

  // allocator fairness, in clk cycles
  localparam int FAIRNESS_WARMUP = 400;
  localparam int FAIRNESS_WINDOW = 600;
  localparam int PAIRED_DRAWS = 3;
  localparam int GRANT_ORDER_SETS = 48;
  localparam int STRESS_CYCLES = 20000;
  localparam int STARVE_BACKLOG = 80;
  localparam int STARVE_STEADY = 40;
  localparam int STARVE_OFFSETS = 8;
  localparam int STARVE_TIMEOUT = 2000;

  // Below about 30 cycles of held writes the backlog was too short for the allocator fault
  // that starve_idle targets to show in most cases, so it holds them for 40.
  localparam int STARVE_IDLE_BACKLOG = 40;
  localparam int STARVE_IDLE_STEADY = 6;
  localparam int STARVE_IDLE_OFFSETS = 6;
  localparam int STARVE_IDLE_TIMEOUT = 200;

  // A completion that waits for a bank sees at most ALLOC_WAIT_GRANTS grants of that bank
  // to other lanes (the interface, Where two requests meet), so with the host ready it is
  // written within IDLE_LATENCY plus that many cycles. IDLE_LATENCY is the pipeline's count
  // with empty queues (the specification, Latency), not the limit of 16.
  localparam int IDLE_LATENCY = 13;
  localparam int ALLOC_WAIT_GRANTS = 10;
  // Its lane also turns down at most ALLOC_TURNED_GRANTS grants of that bank, so where no
  // other lane sends to the bank it is written within IDLE_LATENCY plus that many cycles.
  localparam int ALLOC_TURNED_GRANTS = 3;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period = 1.0;
  real register_period = 4.0;
  longint watchdog_cycles = 100000;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint register_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk keeps an odd phase to clk, so their edges never meet
  initial begin
    if (!$value$plusargs("reg_period_ns=%f", register_period))
      register_period = 4.0;
    #1.3;
    forever begin
      reg_clk = ~reg_clk;
      #(register_period / 2.0);
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge reg_clk)
    register_cycle = register_cycle + 1;

  // inputs, all driven from time 0
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic db_valid = 1'b0;
  logic [9:0] db_ring = '0;
  logic [15:0] db_index = '0;
  logic rr_in_valid = 1'b0;
  logic rr_in_write = 1'b0;
  logic rr_in_error = 1'b0;
  logic [19:0] rr_in_addr = '0;
  logic [31:0] rr_in_data = '0;
  logic cpl_valid [LANES];
  logic [23:0] cpl_flow [LANES];
  logic [127:0] cpl_data [LANES];
  logic rw_ready [BANKS];

  // outputs
  logic cpl_ready [LANES];
  logic rw_valid [BANKS];
  logic [47:0] rw_addr [BANKS];
  logic [127:0] rw_data [BANKS];
  logic rr_out_valid;
  logic rr_out_write;
  logic rr_out_error;
  logic [19:0] rr_out_addr;
  logic [31:0] rr_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  cqd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .cpl0_valid   (cpl_valid[0]),
    .cpl0_flow    (cpl_flow[0]),
    .cpl0_data    (cpl_data[0]),
    .cpl0_ready   (cpl_ready[0]),
    .cpl1_valid   (cpl_valid[1]),
    .cpl1_flow    (cpl_flow[1]),
    .cpl1_data    (cpl_data[1]),
    .cpl1_ready   (cpl_ready[1]),
    .cpl2_valid   (cpl_valid[2]),
    .cpl2_flow    (cpl_flow[2]),
    .cpl2_data    (cpl_data[2]),
    .cpl2_ready   (cpl_ready[2]),
    .cpl3_valid   (cpl_valid[3]),
    .cpl3_flow    (cpl_flow[3]),
    .cpl3_data    (cpl_data[3]),
    .cpl3_ready   (cpl_ready[3]),
    .rw0_valid    (rw_valid[0]),
    .rw0_addr     (rw_addr[0]),
    .rw0_data     (rw_data[0]),
    .rw0_ready    (rw_ready[0]),
    .rw1_valid    (rw_valid[1]),
    .rw1_addr     (rw_addr[1]),
    .rw1_data     (rw_data[1]),
    .rw1_ready    (rw_ready[1]),
    .rw2_valid    (rw_valid[2]),
    .rw2_addr     (rw_addr[2]),
    .rw2_data     (rw_data[2]),
    .rw2_ready    (rw_ready[2]),
    .rw3_valid    (rw_valid[3]),
    .rw3_addr     (rw_addr[3]),
    .rw3_data     (rw_data[3]),
    .rw3_ready    (rw_ready[3]),
    .db_valid     (db_valid),
    .db_ring      (db_ring),
    .db_index     (db_index),
    .rr_in_valid  (rr_in_valid),
    .rr_in_write  (rr_in_write),
    .rr_in_error  (rr_in_error),
    .rr_in_addr   (rr_in_addr),
    .rr_in_data   (rr_in_data),
    .rr_out_valid (rr_out_valid),
    .rr_out_write (rr_out_write),
    .rr_out_error (rr_out_error),
    .rr_out_addr  (rr_out_addr),
    .rr_out_data  (rr_out_data),
    .mbist_mode   (mbist_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cqd_tb_source u_source (
      .clk   (clk),
      .lane  (lane),
      .valid (cpl_valid[lane]),
      .flow  (cpl_flow[lane]),
      .data  (cpl_data[lane]),
      .ready (cpl_ready[lane])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    cqd_tb_sink u_sink (
      .clk     (clk),
      .bank    (bank),
      .valid   (rw_valid[bank]),
      .address (rw_addr[bank]),
      .data    (rw_data[bank]),
      .ready   (rw_ready[bank])
    );
  end

  // memory test mode is static
  longint mbist_changed = 0;

  always @(mbist_mode) begin
    assert (rst_n === 1'b0)
    else $error("mbist_mode changed while rst_n was high");
    mbist_changed = cycle;
  end

  always @(posedge rst_n)
    assert (cycle - mbist_changed >= 2)
    else $error("mbist_mode changed less than two cycles before rst_n rose");

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end

  // doorbells ----------------------------------------------------------------------------

  function automatic bit doorbells_ignored();
    return core_resetting || mbist_mode === 1'b1;
  endfunction

  task automatic ring_doorbell(int ring, logic [15:0] index);
    db_valid = 1'b1;
    db_ring = 10'(ring);
    db_index = index;
    if (!doorbells_ignored())
      board.doorbell(ring, index);
    host.sent++;
  endtask

  // The host returns the slots it has seen written: the consumer index it sends is the
  // model's producer index, which only counts writes that reached the host.
  initial begin
    forever begin
      @(negedge clk);
      db_valid = 1'b0;
      db_ring = 10'(random32());
      db_index = 16'(random32());
      if (host.script_ring.size() > 0 && host.script_edge[0] <= cycle + 1) begin
        int ring;
        logic [15:0] index;
        ring = host.script_ring.pop_front();
        index = host.script_index.pop_front();
        void'(host.script_edge.pop_front());
        ring_doorbell(ring, index);
      end else if (core_resetting) begin
        // The host keeps quiet while the core resets: a doorbell in the first cycles
        // after rst_n falls may or may not be taken.
      end else if (host.every_cycle && host.ring_list.size() > 0) begin
        int ring;
        ring = host.ring_list[random_below(host.ring_list.size())];
        ring_doorbell(ring, board.producer[ring]);
      end else if (host.every_writes > 0 && board.written_since_doorbell >= host.every_writes &&
                   board.recent_rings.size() > 0) begin
        int ring;
        board.written_since_doorbell -= host.every_writes;
        ring = board.recent_rings.pop_front();
        ring_doorbell(ring, board.producer[ring]);
      end
    end
  end

  // register ring ------------------------------------------------------------------------

  bit request_open = 1'b0;
  bit request_abandoned = 1'b0;
  int request_serial = 0;
  longint request_edge = 0;
  realtime request_time = 0;
  int response_count = 0;
  logic response_write;
  logic response_error;
  logic [19:0] response_address;
  logic [31:0] response_data;
  longint response_edge = 0;
  realtime response_time = 0;
  longint stray_until = -1;
  bit register_outputs_checked = 1'b0;
  realtime last_response_ns = 0;

  // response monitor, sampled at the falling edge of reg_clk
  initial begin
    forever begin
      @(negedge reg_clk);
      if (register_outputs_checked && reg_rst_n === 1'b1 && $isunknown(rr_out_valid))
        fail("rr_out_valid is unknown");
      if (rr_out_valid === 1'b1) begin
        if (request_open) begin
          response_write = rr_out_write;
          response_error = rr_out_error;
          response_address = rr_out_addr;
          response_data = rr_out_data;
          response_edge = register_cycle;
          response_time = $realtime;
          request_open = 1'b0;
          response_count++;
        end else if (register_cycle > stray_until && register_outputs_checked) begin
          fail($sformatf("register response to %h with no request outstanding", rr_out_addr));
        end
      end
    end
  end

  // configuration ------------------------------------------------------------------------

  // what the current test programs, kept so that it can be written again after a reset
  int plan_rings[$];
  logic [63:0] plan_words[$];
  int plan_high[$];
  logic [30:0] plan_keys[LANES];
  bit plan_used[LANES][ENTRIES];
  int plan_primary[LANES][ENTRIES];
  int plan_alternate[LANES][ENTRIES];
  logic [23:0] plan_pool[LANES][$];

  // The tests and the steps they share are methods of one class, because Verilator copies
  // a module's tasks into every caller, and the bench then grew too large to compile.
  class runner;

    // worst share spread and wait over the fairness subsets
    int fairness_spread = 0;
    int fairness_wait = 0;

    // worst rate over the paired-ring draws
    real paired_worst = 4.0;

    task automatic schedule_doorbell(int ring, logic [15:0] index, longint target);
      host.script_ring.push_back(ring);
      host.script_index.push_back(index);
      host.script_edge.push_back(target);
    endtask

    function automatic string register_name(logic [19:0] address);
      int node;
      int offset;
      string kind;
      node = int'(address[19:16]);
      offset = int'(address[15:0]);
      if (node >= 1 && node <= LANES)
        return $sformatf("lane %0d offset %h", node - 1, offset);
      if (node != 5 || offset >= 4096)
        return $sformatf("node %0d offset %h", node, offset);
      case (offset / 1024)
        0: kind = "RING_CFG_LO";
        1: kind = "RING_CFG_HI";
        2: kind = "RING_PROD";
        default: kind = "RING_CONS";
      endcase
      return $sformatf("%s of ring %0d", kind, offset % 1024);
    endfunction

    // One request, one response. With `immediate` the request goes out at this instant,
    // which the caller has placed at a falling edge of reg_clk.
    task automatic register_access(input bit write, input logic [19:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit error, output bit answered,
                                   input int timeout = 4000, input bit immediate = 1'b0,
                                   input bit error_in = 1'b0);
      int count_before;
      if (!immediate)
        @(negedge reg_clk);
      rr_in_valid = 1'b1;
      rr_in_write = write;
      rr_in_error = error_in;
      rr_in_addr = address;
      rr_in_data = data;
      count_before = response_count;
      request_open = 1'b1;
      request_abandoned = 1'b0;
      request_edge = register_cycle + 1;
      request_time = $realtime;
      request_serial++;
      @(negedge reg_clk);
      // A request that meets reg_rst_n low at its edge is never answered.
      if (reg_rst_n !== 1'b1)
        request_abandoned = 1'b1;
      rr_in_valid = 1'b0;
      rr_in_write = 1'(random32());
      rr_in_error = 1'(random32());
      rr_in_addr = 20'(random32());
      rr_in_data = random32();

      answered = 1'b0;
      error = 1'b1;
      read_data = '0;
      for (int waited = 0; waited < timeout; waited++) begin
        if (response_count != count_before) begin
          answered = 1'b1;
          break;
        end
        if (request_abandoned)
          break;
        @(negedge reg_clk);
      end
      if (!answered) begin
        if (!request_abandoned)
          fail($sformatf("no response to the %s of %s (%h)", write ? "write" : "read", register_name(address), address));
        request_open = 1'b0;
        return;
      end

      if (response_write !== write || response_address !== address)
        fail($sformatf("response (write %b, address %h) does not match the request (write %b, address %h)",
                       response_write, response_address, write, address));
      if (write && response_data !== data)
        fail($sformatf("write response to %s carries %h, not the write data %h",
                       register_name(address), response_data, data));
      if (response_edge - request_edge < 8)
        fail($sformatf("response to %s after %0d reg_clk cycles", register_name(address),
                       response_edge - request_edge));
      if ($isunknown(response_error))
        fail($sformatf("rr_out_error unknown in the response to %s", register_name(address)));
      read_data = response_data;
      error = response_error === 1'b1;
      last_response_ns = response_time - request_time;
    endtask

    // a lane table write can land at any moment until its response
    function automatic void note_table_change(logic [19:0] address, logic [31:0] data);
      int node;
      int offset;
      node = int'(address[19:16]);
      offset = int'(address[15:0]);
      board.change_lane = -1;
      if (node >= 1 && node <= LANES && offset == int'(LANE_KEY)) begin
        board.change_lane = node - 1;
        board.change_key = 1'b1;
        board.change_value = data;
      end else if (node >= 1 && node <= LANES && offset >= int'(ENTRY) && offset < int'(ENTRY) + ENTRIES) begin
        board.change_lane = node - 1;
        board.change_key = 1'b0;
        board.change_entry = offset - int'(ENTRY);
        board.change_value = data;
      end
    endfunction

    function automatic void check_outcome(string what, logic [19:0] address, bit error, int outcome);
      if (outcome == EXPECT_OK && error)
        fail($sformatf("%s of %s answered with an error", what, register_name(address)));
      if (outcome == EXPECT_ERROR && !error)
        fail($sformatf("%s of %s answered without the expected error", what, register_name(address)));
    endfunction

    task automatic write_register(input logic [19:0] address, input logic [31:0] data,
                                  input int outcome = EXPECT_OK, input int timeout = 4000);
      logic [31:0] unused;
      bit error;
      bit answered;
      note_table_change(address, data);
      if (address[19:16] >= 1 && address[19:16] <= LANES && address[15:0] == LANE_CTRL && data[0])
        board.lane_enabled[address[19:16] - 1] = 1'b1;
      register_access(1'b1, address, data, unused, error, answered, timeout);
      board.change_lane = -1;
      if (answered) begin
        check_outcome("write", address, error, outcome);
        if (!error)
          board.register_written(address, data);
      end
    endtask

    task automatic read_register(input logic [19:0] address, output logic [31:0] data,
                                 input int outcome = EXPECT_OK);
      bit error;
      bit answered;
      register_access(1'b0, address, '0, data, error, answered);
      if (answered)
        check_outcome("read", address, error, outcome);
    endtask

    task automatic check_register(input logic [19:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask = '1);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(address), value, expected, mask));
    endtask

    task automatic read_drop_counters(output logic [31:0] counters[2 * BANKS]);
      for (int i = 0; i < 2 * BANKS; i++)
        read_register(bank_register(DROP_FULL + 16'(i)), counters[i]);
    endtask

    // resets -------------------------------------------------------------------------------

    // rst_n low from now for `length` rising edges of clk, released at a falling edge
    task automatic pulse_core_reset(int length = CORE_RESET_LENGTH);
      rst_n = 1'b0;
      core_resetting = 1'b1;
      for (int i = 0; i < length; i++) begin
        @(posedge clk);
        if (i == RESET_SETTLE - 1) begin
          lanes_closed = 1'b1;
          banks_closed = 1'b1;
        end
      end
      @(negedge clk);
      rst_n = 1'b1;
      board.core_reset();
      core_resetting = 1'b0;
    endtask

    // reg_rst_n low from now for `length` rising edges of reg_clk; a request in flight is
    // abandoned, and a response in the next two cycles is still tolerated
    task automatic pulse_register_reset(int length = REGISTER_RESET_LENGTH);
      reg_rst_n = 1'b0;
      if (request_open) begin
        request_open = 1'b0;
        request_abandoned = 1'b1;
      end
      stray_until = register_cycle + 3;
      for (int i = 0; i < length; i++)
        @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      board.staging_known = 1'b0;
    endtask

    // both resets from time 0 at their minimum lengths
    task automatic initial_reset();
      lanes_closed = 1'b0;
      banks_closed = 1'b0;
      fork
        begin
          repeat (CORE_RESET_LENGTH) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (REGISTER_RESET_LENGTH) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      outputs_checked = 1'b1;
      register_outputs_checked = 1'b1;
      lanes_closed = 1'b1;
      banks_closed = 1'b1;
      board.core_reset();
      repeat (8) @(negedge clk);
    endtask

    function automatic void clear_plan();
      plan_rings.delete();
      plan_words.delete();
      plan_high.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        plan_keys[lane] = 31'(random32()) | 31'h1;
        plan_pool[lane].delete();
        for (int e = 0; e < ENTRIES; e++)
          plan_used[lane][e] = 1'b0;
      end
    endfunction

    // `high`, unless negative, gives bits [15:12] of the ring's first index
    function automatic void plan_ring(int ring, logic [63:0] word, int high = -1);
      plan_rings.push_back(ring);
      plan_words.push_back(word);
      plan_high.push_back(high);
    endfunction

    function automatic void plan_entry(int lane, int entry, int primary, int alternate);
      plan_used[lane][entry] = 1'b1;
      plan_primary[lane][entry] = primary;
      plan_alternate[lane][entry] = alternate;
    endfunction

    function automatic logic [43:0] ring_base(int ring);
      return {12'h3C5, 32'(ring) << 16 | 32'h0000_1230};
    endfunction

    // a flow of this lane that lands on `entry` under `key`
    function automatic logic [23:0] find_flow(logic [30:0] key, int entry);
      logic [23:0] flow;
      for (int tries = 0; tries < 100000; tries++) begin
        flow = 24'(random32());
        if (int'(toeplitz(key, flow)) == entry)
          return flow;
      end
      fail($sformatf("no flow found for entry %0d of key %h", entry, key));
      return '0;
    endfunction

    // a flow of this lane whose entry is not planned yet
    function automatic logic [23:0] fresh_flow(int lane);
      logic [23:0] flow;
      for (int tries = 0; tries < 100000; tries++) begin
        flow = 24'(random32());
        if (!plan_used[lane][toeplitz(plan_keys[lane], flow)])
          return flow;
      end
      fail("no fresh flow found");
      return '0;
    endfunction

    // one write to the staging register serves every ring whose upper word is the same
    task automatic commit_config(int ring, logic [63:0] word);
      if (!board.staging_known || board.staging !== word[63:32])
        write_register(bank_register(RING_CFG_HI + 16'(ring)), word[63:32]);
      write_register(bank_register(RING_CFG_LO + 16'(ring)), word[31:0]);
    endtask

    function automatic logic [63:0] disabled_config(logic [63:0] word);
      logic [63:0] disabled;
      disabled = word;
      disabled[CFG_ENABLE_BIT] = 1'b0;
      return disabled;
    endfunction

    task automatic program_ring(int ring, logic [63:0] word, logic [15:0] producer, logic [15:0] consumer);
      commit_config(ring, disabled_config(word));
      write_register(bank_register(RING_PROD + 16'(ring)), 32'(producer));
      write_register(bank_register(RING_CONS + 16'(ring)), 32'(consumer));
      commit_config(ring, word);
    endtask

    task automatic program_entry(int lane, int entry, int primary, int alternate);
      write_register(lane_register(lane, ENTRY + 16'(entry)), entry_word(primary, alternate));
    endtask

    // Rings start empty at a random index, or at index 0 with `from_zero`. Each programming
    // step is taken for all rings in turn, so that the staging register is seldom written again.
    task automatic apply_plan(bit from_zero = 1'b0);
      foreach (plan_rings[i])
        commit_config(plan_rings[i], disabled_config(plan_words[i]));
      foreach (plan_rings[i]) begin
        logic [15:0] start;
        start = 16'(random32());
        if (from_zero)
          start = '0;
        if (plan_high[i] >= 0)
          start[15:12] = 4'(plan_high[i]);
        write_register(bank_register(RING_PROD + 16'(plan_rings[i])), 32'(start));
        write_register(bank_register(RING_CONS + 16'(plan_rings[i])), 32'(start));
      end
      foreach (plan_rings[i])
        commit_config(plan_rings[i], plan_words[i]);
      for (int lane = 0; lane < LANES; lane++) begin
        write_register(lane_register(lane, LANE_KEY), 32'(plan_keys[lane]));
        for (int e = 0; e < ENTRIES; e++)
          if (plan_used[lane][e])
            program_entry(lane, e, plan_primary[lane][e], plan_alternate[lane][e]);
        traffic[lane].pool = plan_pool[lane];
      end
      host.ring_list = plan_rings;
      for (int i = 0; i < 2 * BANKS; i++)
        write_register(bank_register(DROP_FULL + 16'(i)), '0);
    endtask

    task automatic open_lanes();
      lanes_closed = 1'b0;
      banks_closed = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        write_register(lane_register(lane, LANE_CTRL), 32'd1);
    endtask

    // A few rings in every bank and a pool of flows on each lane, each entry with its
    // primary and alternate rings in different banks.
    function automatic void plan_basic(int rings_per_bank, int log2_size, int t1, int t2, int t3,
                                       int pool_size);
      clear_plan();
      for (int j = 0; j < rings_per_bank; j++)
        for (int bank = 0; bank < BANKS; bank++) begin
          int ring;
          ring = 512 + 4 * j + bank;
          plan_ring(ring, ring_config(ring_base(ring), log2_size, 1'b1, t1, t2, t3));
        end
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < pool_size; k++) begin
          logic [23:0] flow;
          int entry;
          int first;
          int second;
          flow = 24'(random32());
          entry = int'(toeplitz(plan_keys[lane], flow));
          plan_pool[lane].push_back(flow);
          if (!plan_used[lane][entry]) begin
            first = random_below(plan_rings.size());
            second = (first + 1 + random_below(BANKS - 1)) % plan_rings.size();
            while (plan_rings[second] % BANKS == plan_rings[first] % BANKS)
              second = (second + 1) % plan_rings.size();
            plan_entry(lane, entry, plan_rings[first], plan_rings[second]);
          end
        end
    endfunction

    // traffic ------------------------------------------------------------------------------

    task automatic start_traffic(int rate, int ready_percent, int doorbell_every);
      for (int lane = 0; lane < LANES; lane++) begin
        traffic[lane].withdraw = 1'b0;
        traffic[lane].rate = rate;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        sink[bank].ready_percent = ready_percent;
        sink[bank].hold = 1'b0;
      end
      host.every_writes = doorbell_every;
      host.every_cycle = 1'b0;
    endtask

    task automatic stop_traffic();
      for (int lane = 0; lane < LANES; lane++) begin
        traffic[lane].rate = 0;
        traffic[lane].script_flow.delete();
        traffic[lane].script_edge.delete();
        traffic[lane].withdraw = 1'b1;
      end
      host.every_writes = 0;
      host.every_cycle = 1'b0;
      repeat (2) @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        traffic[lane].withdraw = 1'b0;
    endtask

    task automatic script(int lane, logic [23:0] flow, int count, longint target = 0);
      for (int i = 0; i < count; i++) begin
        traffic[lane].script_flow.push_back(flow);
        traffic[lane].script_edge.push_back(target);
      end
    endtask

    task automatic wait_scripts();
      for (int lane = 0; lane < LANES; lane++)
        while (traffic[lane].script_flow.size() > 0 || traffic[lane].offering_script)
          @(negedge clk);
    endtask

    // Wait until every lane reports an empty pipeline and no count in flight, then account
    // for the completions that were dropped.
    task automatic drain(int limit = 20000);
      logic [31:0] status;
      logic [31:0] counters[2 * BANKS];
      longint start;
      bit empty;
      stop_traffic();
      for (int bank = 0; bank < BANKS; bank++) begin
        sink[bank].hold = 1'b0;
        sink[bank].ready_percent = 100;
      end
      start = cycle;
      while (board.outstanding.num() > 0 && cycle - start < limit &&
             (cycle - start < 300 || cycle - board.last_write_cycle < 300))
        repeat (16) @(negedge clk);
      empty = 1'b0;
      while (!empty && cycle - start < limit) begin
        empty = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          read_register(lane_register(lane, LANE_STATUS), status);
          if (status[1:0] !== 2'b11)
            empty = 1'b0;
        end
      end
      if (!empty)
        fail($sformatf("the block did not drain within %0d cycles (%0d completions in flight)",
                       limit, board.outstanding.num()));
      read_drop_counters(counters);
      board.settle(counters);
    endtask

    // measures ring writes per cycle over a window
    task automatic measure(int cycles, output real rate, output longint per_bank[BANKS]);
      longint written;
      longint bank_start[BANKS];
      written = board.written_count;
      foreach (bank_start[bank])
        bank_start[bank] = board.bank_writes[bank];
      repeat (cycles) @(negedge clk);
      rate = real'(board.written_count - written) / real'(cycles);
      foreach (per_bank[bank])
        per_bank[bank] = board.bank_writes[bank] - bank_start[bank];
    endtask

    // workload and doorbell storm ----------------------------------------------------------

    // On each lane 32 entries, each with a large primary ring of its own, eight in each
    // bank. The flows are drawn uniformly from 2,048 random flows per lane that land on
    // those entries, which keeps the programming short and the banks evenly loaded.
    task automatic setup_workload();
      clear_plan();
      for (int ring = 0; ring < 128; ring++)
        plan_ring(ring, ring_config(ring_base(ring), 15, 1'b1, 8, 16, 24));
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        count = 0;
        while (count < 32) begin
          int entry;
          entry = int'(toeplitz(plan_keys[lane], 24'(random32())));
          if (!plan_used[lane][entry]) begin
            plan_entry(lane, entry, 32 * lane + count, (32 * lane + count + 69) % 128);
            count++;
          end
        end
        while (plan_pool[lane].size() < 2048) begin
          logic [23:0] flow;
          flow = 24'(random32());
          if (plan_used[lane][toeplitz(plan_keys[lane], flow)])
            plan_pool[lane].push_back(flow);
        end
      end
      apply_plan();
      open_lanes();
    endtask

    // one register access of a bank under load, against the same access on an idle block
    task automatic check_access_bound(realtime idle_ns, int ring, string load);
      logic [31:0] value;
      realtime bound;
      bound = idle_ns + 64.0 * period + 2 * register_period;
      read_register(bank_register(RING_CFG_LO + 16'(ring)), value);
      if (last_response_ns > bound)
        fail($sformatf("RING_CFG_LO read under %s took %0.1f ns, bound %0.1f ns", load, last_response_ns, bound));
      else
        $display("RING_CFG_LO read under %s took %0.1f ns (idle %0.1f ns)", load, last_response_ns, idle_ns);
    endtask

    task automatic test_workload();
      real rate;
      real storm_rate;
      longint per_bank[BANKS];
      longint total;
      realtime idle_ns;
      logic [31:0] value;

      watchdog_cycles = 400000;
      setup_workload();
      read_register(bank_register(RING_CFG_LO + 16'd5), value);
      idle_ns = last_response_ns;
      start_traffic(100, 100, 8);
      repeat (1000) @(negedge clk);
      measure(20000, rate, per_bank);
      $display("FIGURE completions_per_cycle %0.3f", rate);
      if (rate < 3.5)
        fail($sformatf("sustained rate %0.3f completions per cycle is below 3.5", rate));

      // completions per bank
      total = 0;
      foreach (per_bank[bank])
        total += per_bank[bank];
      foreach (per_bank[bank]) begin
        real share;
        share = real'(per_bank[bank]) / real'(total);
        $display("bank %0d: %0d completions (%0.1f%%)", bank, per_bank[bank], 100.0 * share);
        if (share < 0.2 || share > 0.3)
          fail($sformatf("bank %0d carried %0.1f%% of the completions", bank, 100.0 * share));
      end

      check_access_bound(idle_ns, 6, "the workload");

      // Then a doorbell every cycle: records keep all but the forced recompute share.
      host.every_writes = 0;
      host.every_cycle = 1'b1;
      repeat (500) @(negedge clk);
      measure(10000, storm_rate, per_bank);
      $display("FIGURE storm_completions_per_cycle %0.3f", storm_rate);
      if (storm_rate < rate * 31.0 / 32.0)
        fail($sformatf("a doorbell every cycle cut the rate from %0.3f to %0.3f, below 31/32 of it",
                       rate, storm_rate));
      foreach (per_bank[bank])
        if (per_bank[bank] == 0)
          fail($sformatf("bank %0d wrote nothing under the doorbell storm", bank));
      check_access_bound(idle_ns, 6, "the doorbell storm");
      drain();
      if (board.settled_drops != 0)
        fail($sformatf("%0d completions dropped in the workload", board.settled_drops));
    endtask

    // latency ------------------------------------------------------------------------------

    task automatic test_latency();
      logic [23:0] flows[LANES][BANKS];
      int worst;

      watchdog_cycles = 60000;
      clear_plan();
      for (int bank = 0; bank < BANKS; bank++)
        plan_ring(40 + bank, ring_config(ring_base(40 + bank), 15, 1'b1, 8, 16, 24));
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++) begin
          flows[lane][bank] = fresh_flow(lane);
          plan_entry(lane, int'(toeplitz(plan_keys[lane], flows[lane][bank])), 40 + bank, 40 + bank);
        end
      apply_plan();
      open_lanes();
      repeat (200) @(negedge clk);

      worst = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++) begin
          longint written;
          longint start;
          written = board.written_count;
          script(lane, flows[lane][bank], 1);
          start = cycle;
          while (board.written_count == written && cycle - start < 200)
            @(negedge clk);
          if (board.written_count == written)
            fail($sformatf("completion of lane %0d to bank %0d not written within 200 cycles", lane, bank));
          else begin
            $display("lane %0d to bank %0d: %0d cycles", lane, bank, board.last_latency);
            if (board.last_latency > worst)
              worst = board.last_latency;
          end
          repeat (40) @(negedge clk);
        end
      $display("FIGURE idle_latency_cycles %0d", worst);
      if (worst > 16)
        fail($sformatf("idle latency %0d cycles is over the limit of 16", worst));

      // full queues
      // Each round sends 27 completions to every bank while the host holds all writes,
      // more than the bank's queues take. As 27 and 16 are coprime, the input queue is
      // full with its oldest record in a different place in each of the 16 rounds.
      for (int round = 0; round < 16; round++) begin
        longint start;
        foreach (sink[bank])
          sink[bank].hold = 1'b1;
        for (int bank = 0; bank < BANKS; bank++)
          script((bank + round) % LANES, flows[(bank + round) % LANES][bank], 27);
        repeat (80) @(negedge clk);
        foreach (sink[bank])
          sink[bank].hold = 1'b0;
        wait_scripts();
        start = cycle;
        while (board.outstanding.num() > 0 && cycle - start < 2000)
          @(negedge clk);
      end
      drain();
      if (board.settled_drops != 0)
        fail($sformatf("%0d completions dropped behind held ring writes", board.settled_drops));
    endtask

    // moves --------------------------------------------------------------------------------

    task automatic test_move();
      int level3_ring;
      int alternate_ring;
      int new_primary;
      int entry;
      logic [23:0] flow;
      logic [31:0] value;
      longint before_alternate;
      longint before_accepted;
      longint response_cycle;
      bit released;
      logic [30:0] second_key;
      int x_rings[$];
      int y_rings[$];
      longint y_before;

      watchdog_cycles = 150000;

      // thresholds of 0 put a ring at level 3 even when empty
      level3_ring = 81;
      alternate_ring = 82;
      new_primary = 83;
      clear_plan();
      plan_ring(level3_ring, ring_config(ring_base(level3_ring), 10, 1'b1, 0, 0, 0));
      plan_ring(alternate_ring, ring_config(ring_base(alternate_ring), 15, 1'b1, 8, 16, 24));
      plan_ring(new_primary, ring_config(ring_base(new_primary), 15, 1'b1, 8, 16, 24));
      flow = fresh_flow(0);
      entry = int'(toeplitz(plan_keys[0], flow));
      plan_entry(0, entry, level3_ring, alternate_ring);

      // key change rings: X under the first key, Y under the second
      second_key = 31'(random32()) | 31'h2;
      for (int bank = 0; bank < BANKS; bank++) begin
        x_rings.push_back(84 + bank);
        y_rings.push_back(88 + bank);
        plan_ring(84 + bank, ring_config(ring_base(84 + bank), 12, 1'b1, 8, 16, 24));
        plan_ring(88 + bank, ring_config(ring_base(88 + bank), 12, 1'b1, 8, 16, 24));
      end
      for (int k = 0; k < 16; k++) begin
        logic [23:0] pool_flow;
        int first;
        int second;
        pool_flow = 24'(random32());
        plan_pool[1].push_back(pool_flow);
        first = int'(toeplitz(plan_keys[1], pool_flow));
        second = int'(toeplitz(second_key, pool_flow));
        if (!plan_used[1][first])
          plan_entry(1, first, x_rings[first % BANKS], x_rings[(first + 1) % BANKS]);
        if (!plan_used[1][second])
          plan_entry(1, second, y_rings[second % BANKS], y_rings[(second + 1) % BANKS]);
      end
      apply_plan();
      open_lanes();
      repeat (100) @(negedge clk);

      // back-to-back completions of one flow on a level-3 ring with no count: all move
      script(0, flow, 32);
      wait_scripts();
      drain();
      if (board.ring_writes[alternate_ring] != 32 || board.ring_writes[level3_ring] != 0)
        fail($sformatf("of 32 completions at a level-3 ring, %0d stayed and %0d moved",
                       board.ring_writes[level3_ring], board.ring_writes[alternate_ring]));
      check_register(lane_register(0, ENTRY_STATE + 16'(entry)), 32'h0000_0100, 32'h0000_01FF);

      // entry write while the flow is held in the alternate's bank: it waits for the count
      before_alternate = board.ring_writes[alternate_ring];
      before_accepted = traffic[0].accepted;
      sink[alternate_ring % BANKS].hold = 1'b1;
      script(0, flow, 300);
      repeat (300) @(negedge clk);
      if (traffic[0].accepted - before_accepted < 20)
        fail($sformatf("only %0d completions accepted with the host holding one bank",
                       traffic[0].accepted - before_accepted));
      released = 1'b0;
      response_cycle = 0;
      fork
        begin
          write_register(lane_register(0, ENTRY + 16'(entry)), entry_word(new_primary, alternate_ring),
                         EXPECT_OK, 20000);
          response_cycle = cycle;
        end
        begin
          longint held_accepted;
          repeat (100) @(negedge clk);
          held_accepted = traffic[0].accepted;
          repeat (300) @(negedge clk);
          if (response_cycle != 0)
            fail("an entry write finished while completions of the entry were held by the host");
          if (traffic[0].accepted != held_accepted)
            fail("lane 0 accepted completions while an entry write waited");
          released = 1'b1;
          sink[alternate_ring % BANKS].hold = 1'b0;
        end
      join
      wait_scripts();
      drain();
      check_register(lane_register(0, ENTRY + 16'(entry)), entry_word(new_primary, alternate_ring), 32'h83FF_03FF);
      check_register(lane_register(0, ENTRY_STATE + 16'(entry)), 32'h0, 32'h0000_01FF);
      if (board.ring_writes[new_primary] == 0)
        fail("no completion reached the new primary ring after the entry write");
      $display("entry write under traffic: %0d completions before it, %0d after",
               board.ring_writes[alternate_ring] - before_alternate, board.ring_writes[new_primary]);

      // key change under traffic
      for (int bank = 0; bank < BANKS; bank++)
        sink[bank].ready_percent = 60;
      traffic[1].rate = 100;
      repeat (300) @(negedge clk);
      y_before = 0;
      foreach (y_rings[i])
        y_before += board.ring_writes[y_rings[i]];
      write_register(lane_register(1, LANE_KEY), 32'(second_key), EXPECT_OK, 20000);
      check_register(lane_register(1, LANE_KEY), 32'(second_key), 32'h7FFF_FFFF);
      repeat (500) @(negedge clk);
      drain();
      begin
        longint y_after;
        y_after = 0;
        foreach (y_rings[i])
          y_after += board.ring_writes[y_rings[i]];
        if (y_after == y_before)
          fail("no completion followed the new key");
      end
    endtask

    // full and disabled rings --------------------------------------------------------------

    task automatic expect_drops(logic [31:0] expected[2 * BANKS], string what);
      logic [31:0] counters[2 * BANKS];
      read_drop_counters(counters);
      foreach (counters[i])
        if (counters[i] !== expected[i])
          fail($sformatf("%s: %s of bank %0d is %0d, expected %0d", what,
                         i < BANKS ? "DROP_FULL" : "DROP_DISABLED", i % BANKS, counters[i], expected[i]));
    endtask

    task automatic test_full();
      int near_ring;
      int full_ring;
      int off_ring;
      int bad_size_ring;
      int idle_ring;
      logic [23:0] flows[4];
      logic [23:0] near_flows[LANES];
      logic [23:0] full_flows[LANES];
      logic [31:0] expected[2 * BANKS];
      longint near_before;
      realtime idle_ns;
      longint accepted_before;
      int loop_rings[3];
      logic [23:0] loop_flows[3];
      int loop_order[16];
      int pressure_rings[8];
      logic [23:0] drop_flows[LANES];
      realtime idle_read_ns;

      watchdog_cycles = 150000;
      near_ring = 120;
      full_ring = 121;
      off_ring = 122;
      bad_size_ring = 123;
      idle_ring = 125;

      // The first ring sits at the top of the address space, so its last slot wraps to 0.
      clear_plan();
      plan_ring(near_ring, ring_config(44'hFFF_FFFF_FFD0, 6, 1'b1, 8, 16, 24));
      plan_ring(full_ring, ring_config(ring_base(full_ring), 6, 1'b1, 8, 16, 24));
      plan_ring(off_ring, ring_config(ring_base(off_ring), 6, 1'b0, 8, 16, 24));
      plan_ring(bad_size_ring, ring_config(ring_base(bad_size_ring), 5, 1'b1, 8, 16, 24));
      plan_ring(idle_ring, ring_config(ring_base(idle_ring), 6, 1'b1, 8, 16, 24));
      for (int lane = 0; lane < LANES; lane++) begin
        near_flows[lane] = fresh_flow(lane);
        plan_entry(lane, int'(toeplitz(plan_keys[lane], near_flows[lane])), near_ring, near_ring);
        full_flows[lane] = fresh_flow(lane);
        plan_entry(lane, int'(toeplitz(plan_keys[lane], full_flows[lane])), full_ring, full_ring);
      end
      flows[0] = near_flows[0];
      flows[1] = full_flows[0];
      flows[2] = fresh_flow(0);
      plan_entry(0, int'(toeplitz(plan_keys[0], flows[2])), off_ring, off_ring);
      flows[3] = fresh_flow(0);
      plan_entry(0, int'(toeplitz(plan_keys[0], flows[3])), bad_size_ring, bad_size_ring);

      // three rings of bank 2, the first two sharing a producer word
      loop_rings = '{202, 206, 210};
      foreach (loop_rings[i]) begin
        plan_ring(loop_rings[i], ring_config(ring_base(loop_rings[i]), 8, 1'b1, 31, 31, 31));
        loop_flows[i] = fresh_flow(1);
        plan_entry(1, int'(toeplitz(plan_keys[1], loop_flows[i])), loop_rings[i], loop_rings[i]);
      end

      // Lane L fills bank L with completions to ring 120 + L, which drops them. Rings
      // 124 to 127 share the producer words of those rings, and doorbells to two more
      // rings of each bank keep recomputes waiting.
      pressure_rings = '{128, 129, 202, 131, 132, 133, 206, 135};
      for (int ring = 124; ring < 128; ring++)
        if (ring != idle_ring)
          plan_ring(ring, ring_config(ring_base(ring), 15, 1'b1, 8, 16, 24));
      foreach (pressure_rings[i])
        if (pressure_rings[i] % BANKS != 2)
          plan_ring(pressure_rings[i], ring_config(ring_base(pressure_rings[i]), 15, 1'b1, 8, 16, 24));
      drop_flows[0] = near_flows[0];
      drop_flows[1] = full_flows[1];
      for (int lane = 2; lane < LANES; lane++) begin
        drop_flows[lane] = fresh_flow(lane);
        plan_entry(lane, int'(toeplitz(plan_keys[lane], drop_flows[lane])), 120 + lane, 120 + lane);
      end
      apply_plan();
      program_ring(near_ring, plan_words[0], 16'hFFFF, 16'hFFC0);
      program_ring(full_ring, plan_words[1], 16'h0040, 16'h0000);
      open_lanes();
      repeat (100) @(negedge clk);
      foreach (expected[i])
        expected[i] = '0;

      // back to back into the last free slot, a full ring and two disabled ones
      near_before = board.ring_writes[near_ring];
      script(0, flows[0], 6);
      wait_scripts();
      drain();
      if (board.ring_writes[near_ring] != near_before + 1)
        fail($sformatf("%0d of 6 completions written into a ring with one free slot",
                       board.ring_writes[near_ring] - near_before));
      expected[near_ring % BANKS] = 5;
      script(0, flows[1], 4);
      wait_scripts();
      drain();
      expected[full_ring % BANKS] = 4;
      script(0, flows[2], 3);
      script(0, flows[3], 2);
      wait_scripts();
      drain();
      expected[BANKS + off_ring % BANKS] = 3;
      expected[BANKS + bad_size_ring % BANKS] = 2;
      expect_drops(expected, "after single-lane drops");

      // X, Y, Z, X and other back-to-back mixes through the producer index loop; the
      // scoreboard holds every write to its own slot
      loop_order = '{0, 1, 2, 0, 0, 1, 0, 2, 2, 0, 1, 1, 0, 2, 1, 0};
      foreach (loop_order[i])
        script(1, loop_flows[loop_order[i]], 1);
      wait_scripts();
      drain();
      if (board.ring_writes[loop_rings[0]] + board.ring_writes[loop_rings[1]] + board.ring_writes[loop_rings[2]] != 16)
        fail("completions of back-to-back mixes on three rings lost");
      check_register(bank_register(RING_PROD + 16'(near_ring)), 32'h0000_0000, 32'h0000_FFFF);
      check_register(bank_register(RING_PROD + 16'(full_ring)), 32'h0000_0040, 32'h0000_FFFF);

      // one free slot and four lanes at the same edge: one is written
      near_before = board.ring_writes[near_ring];
      write_register(bank_register(RING_CONS + 16'(near_ring)), 32'h0000_FFC1);
      repeat (50) @(negedge clk);
      begin
        longint target;
        target = cycle + 5;
        for (int lane = 0; lane < LANES; lane++)
          script(lane, near_flows[lane], 1, target);
      end
      wait_scripts();
      drain();
      if (board.ring_writes[near_ring] != near_before + 1)
        fail($sformatf("%0d of 4 simultaneous completions written into one free slot",
                       board.ring_writes[near_ring] - near_before));
      expected[near_ring % BANKS] += 3;
      expect_drops(expected, "after four lanes met at one free slot");

      // The same accesses, idle and with every bank saturated by drops while doorbells
      // keep recomputes waiting.
      write_register(bank_register(RING_CFG_LO + 16'(idle_ring)), plan_words[4][31:0]);
      idle_ns = last_response_ns;
      check_register(bank_register(RING_PROD + 16'(idle_ring)), 32'(board.producer[idle_ring]), 32'h0000_FFFF);
      idle_read_ns = last_response_ns;
      for (int lane = 0; lane < LANES; lane++) begin
        traffic[lane].pool.delete();
        traffic[lane].pool.push_back(drop_flows[lane]);
        traffic[lane].rate = 100;
      end
      repeat (100) @(negedge clk);
      accepted_before = board.accepted_count;
      repeat (200) @(negedge clk);
      $display("saturated banks take %0.2f completions per cycle",
               real'(board.accepted_count - accepted_before) / 200.0);
      for (int i = 0; i < 1000; i++)
        schedule_doorbell(pressure_rings[i % 8], board.producer[pressure_rings[i % 8]], cycle + 2 + i);
      repeat (100) @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        check_register(bank_register(RING_PROD + 16'(124 + bank)), 32'(board.producer[124 + bank]), 32'h0000_FFFF);
        $display("producer read of bank %0d took %0.1f ns under drops, %0.1f ns idle", bank, last_response_ns,
                 idle_read_ns);
        if (last_response_ns > idle_read_ns + 64.0 * period + 2 * register_period)
          fail($sformatf("producer read of bank %0d took %0.1f ns under drops, bound %0.1f ns", bank,
                         last_response_ns, idle_read_ns + 64.0 * period + 2 * register_period));
      end
      begin
        logic [63:0] disabled;
        realtime bound;
        disabled = plan_words[1];
        disabled[CFG_ENABLE_BIT] = 1'b0;
        write_register(bank_register(RING_CFG_HI + 16'(full_ring)), disabled[63:32]);
        write_register(bank_register(RING_CFG_LO + 16'(full_ring)), disabled[31:0]);
        bound = idle_ns + 64.0 * period + 2 * register_period;
        $display("disabling write took %0.1f ns under drops, %0.1f ns idle", last_response_ns, idle_ns);
        if (last_response_ns > bound)
          fail($sformatf("disabling write took %0.1f ns, bound %0.1f ns", last_response_ns, bound));
      end
      while (host.script_ring.size() > 0)
        @(negedge clk);
      repeat (200) @(negedge clk);
      drain();
      if (board.ring_writes[full_ring] != 0)
        fail("a full or disabled ring was written");
    endtask

    // host backpressure --------------------------------------------------------------------

    task automatic test_backpressure();
      int held_ring;
      int other_ring;
      int entry;
      logic [23:0] flow;
      int others[$];

      watchdog_cycles = 100000;
      held_ring = 141;
      other_ring = 142;
      others = '{144, 146, 147};

      // level 3 from 60 of 64 slots
      clear_plan();
      plan_ring(held_ring, ring_config(ring_base(held_ring), 6, 1'b1, 30, 30, 30));
      plan_ring(other_ring, ring_config(ring_base(other_ring), 15, 1'b1, 8, 16, 24));
      foreach (others[i])
        plan_ring(others[i], ring_config(ring_base(others[i]), 15, 1'b1, 8, 16, 24));
      flow = fresh_flow(0);
      entry = int'(toeplitz(plan_keys[0], flow));
      plan_entry(0, entry, held_ring, other_ring);
      for (int lane = 1; lane < LANES; lane++)
        for (int k = 0; k < 8; k++) begin
          logic [23:0] pool_flow;
          int e;
          pool_flow = 24'(random32());
          e = int'(toeplitz(plan_keys[lane], pool_flow));
          plan_pool[lane].push_back(pool_flow);
          if (!plan_used[lane][e])
            plan_entry(lane, e, others[e % 3], others[(e + 1) % 3]);
        end
      apply_plan();
      program_ring(held_ring, plan_words[0], 16'd58, 16'd0);
      open_lanes();
      repeat (100) @(negedge clk);

      // six admitted, two dropped, all waiting in the held bank
      for (int lane = 1; lane < LANES; lane++)
        traffic[lane].rate = 100;
      sink[held_ring % BANKS].hold = 1'b1;
      script(0, flow, 8);
      wait_scripts();
      repeat (300) @(negedge clk);
      if (board.ring_writes[other_ring] != 0 || board.ring_writes[held_ring] != 0)
        fail($sformatf("with the host holding bank %0d, %0d completions of the flow moved to ring %0d",
                       held_ring % BANKS, board.ring_writes[other_ring], other_ring));
      check_register(lane_register(0, ENTRY_STATE + 16'(entry)), 32'h0000_0008, 32'h0000_01FF);
      sink[held_ring % BANKS].hold = 1'b0;
      repeat (200) @(negedge clk);
      if (board.ring_writes[held_ring] != 6)
        fail($sformatf("%0d of 6 admitted completions written after the host let go", board.ring_writes[held_ring]));

      // the ring is full, so the next completion moves and the rest follow it
      script(0, flow, 4);
      wait_scripts();
      repeat (200) @(negedge clk);
      if (board.ring_writes[other_ring] != 4)
        fail($sformatf("%0d of 4 completions moved to the alternate ring", board.ring_writes[other_ring]));
      check_register(lane_register(0, ENTRY_STATE + 16'(entry)), 32'h0000_0100, 32'h0000_01FF);
      drain();
      if (board.settled_drops != 2)
        fail($sformatf("%0d drops counted, expected 2", board.settled_drops));
    endtask

    // registers ----------------------------------------------------------------------------

    task automatic check_unknown(logic [19:0] address);
      logic [31:0] value;
      read_register(address, value, EXPECT_ERROR);
      write_register(address, random32(), EXPECT_ERROR);
    endtask

    task automatic check_read_only(logic [19:0] address);
      write_register(address, random32(), EXPECT_ERROR);
    endtask

    task automatic registers_root();
      logic [31:0] value;
      check_register(root_register(ID), BLOCK_ID);
      check_register(root_register(PARAMS), {8'd0, 8'(MACROS), 16'(RINGS)}, 32'h00FF_FFFF);
      check_read_only(root_register(ID));
      check_read_only(root_register(PARAMS));
      check_register(root_register(BIST_CTRL), 32'h0);
      write_register(root_register(BIST_CTRL), 32'h1, EXPECT_ERROR);
      read_register(root_register(BIST_STATUS), value);
      check_read_only(root_register(BIST_STATUS));
      check_register(root_register(BIST_FAIL), 32'h0, 32'h0FFF_FFFF);
      check_read_only(root_register(BIST_FAIL));
      read_register(root_register(BIST_CYCLES), value);
      check_read_only(root_register(BIST_CYCLES));
      check_unknown(root_register(16'h0002));
      check_unknown(root_register(16'h000F));
      check_unknown(root_register(16'h0014));
      check_unknown(root_register(16'h8000));
      check_unknown(root_register(16'hFFFF));
      for (int node = 6; node < 16; node++)
        check_unknown({4'(node), 16'(random32())});
    endtask

    task automatic registers_lanes();
      for (int lane = 0; lane < LANES; lane++) begin
        logic [30:0] key;
        write_register(lane_register(lane, LANE_CTRL), 32'h1);
        check_register(lane_register(lane, LANE_CTRL), 32'h1, 32'h1);
        write_register(lane_register(lane, LANE_CTRL), 32'h0);
        check_register(lane_register(lane, LANE_CTRL), 32'h0, 32'h1);
        key = 31'(random32());
        write_register(lane_register(lane, LANE_KEY), {1'b1, key});
        check_register(lane_register(lane, LANE_KEY), {1'b0, key}, 32'h7FFF_FFFF);
        check_register(lane_register(lane, LANE_STATUS), 32'h3, 32'h3);
        check_read_only(lane_register(lane, LANE_STATUS));
        for (int k = 0; k < 10; k++) begin
          int e;
          logic [31:0] word;
          e = k == 0 ? 0 : k == 1 ? ENTRIES - 1 : random_below(ENTRIES);
          word = entry_word(random_below(RINGS), random_below(RINGS));
          write_register(lane_register(lane, ENTRY + 16'(e)), word | 32'h7C00_FC00);
          check_register(lane_register(lane, ENTRY + 16'(e)), word, 32'h83FF_03FF);
          check_register(lane_register(lane, ENTRY_STATE + 16'(e)), 32'h0, 32'h0000_01FF);
          if (k < 2)
            check_read_only(lane_register(lane, ENTRY_STATE + 16'(e)));

          // a ring number beyond the last ring is refused
          if (k == 2) begin
            write_register(lane_register(lane, ENTRY + 16'(e)), entry_word(RINGS + k, 3), EXPECT_ERROR);
            write_register(lane_register(lane, ENTRY + 16'(e)), entry_word(4, 1023), EXPECT_ERROR);
            check_register(lane_register(lane, ENTRY + 16'(e)), word, 32'h83FF_03FF);
          end
        end
        check_unknown(lane_register(lane, 16'h0003));
        check_unknown(lane_register(lane, 16'h00FF));
        check_unknown(lane_register(lane, 16'h0300));
        check_unknown(lane_register(lane, 16'h1000));
        check_unknown(lane_register(lane, 16'hFFFF));
      end
    endtask

    task automatic registers_bank();
      int rings[$];
      rings = '{0, 1, 2, 3, RINGS - 1, RINGS - 4};
      for (int k = 0; k < 2; k++)
        rings.push_back(random_below(RINGS));
      foreach (rings[i]) begin
        int ring;
        logic [63:0] first;
        logic [63:0] second;
        ring = rings[i];
        first = {random32(), random32()};
        second = {random32(), random32()};
        write_register(bank_register(RING_CFG_HI + 16'(ring)), first[63:32]);
        write_register(bank_register(RING_CFG_LO + 16'(ring)), first[31:0]);
        check_register(bank_register(RING_CFG_LO + 16'(ring)), first[31:0]);
        check_register(bank_register(RING_CFG_HI + 16'(ring)), first[63:32]);

        // the staging register is not what a read of RING_CFG_HI returns
        write_register(bank_register(RING_CFG_HI + 16'(ring)), second[63:32]);
        check_register(bank_register(RING_CFG_HI + 16'(ring)), first[63:32]);
        write_register(bank_register(RING_CFG_LO + 16'(ring)), second[31:0]);
        check_register(bank_register(RING_CFG_HI + 16'(ring)), second[63:32]);

        write_register(bank_register(RING_PROD + 16'(ring)), random32());
        check_register(bank_register(RING_PROD + 16'(ring)), 32'(board.producer[ring]), 32'h0000_FFFF);
        write_register(bank_register(RING_CONS + 16'(ring)), random32());
        check_register(bank_register(RING_CONS + 16'(ring)), 32'(board.consumer[ring]), 32'h0000_FFFF);
      end
      for (int i = 0; i < 2 * BANKS; i++) begin
        logic [31:0] value;
        value = random32();
        write_register(bank_register(DROP_FULL + 16'(i)), value);
        check_register(bank_register(DROP_FULL + 16'(i)), value);
        write_register(bank_register(DROP_FULL + 16'(i)), '0);
      end
      check_unknown(bank_register(RING_CFG_LO + 16'(RINGS)));
      check_unknown(bank_register(RING_CFG_HI + 16'(RINGS + 5)));
      check_unknown(bank_register(RING_PROD + 16'd1023));
      check_unknown(bank_register(RING_CONS + 16'(RINGS + 2)));
      check_unknown(bank_register(16'h1008));
      check_unknown(bank_register(16'h100F));
      check_unknown(bank_register(16'h2000));
      check_unknown(bank_register(16'hFFFF));

      // rr_in_error on a request is ignored
      begin
        logic [31:0] value;
        bit error;
        bit answered;
        register_access(1'b0, root_register(ID), '0, value, error, answered, 4000, 1'b0, 1'b1);
        if (!answered || error || value !== BLOCK_ID)
          fail("a request with rr_in_error set was not served normally");
      end
    endtask

    // A doorbell `offset` edges after the completion's acceptance edge (negative: before).
    // At or before that edge it must count; after it either outcome is correct, and the
    // drop counters say which.
    task automatic doorbell_meets_completion(int ring, logic [23:0] flow, int offset, int iteration);
      logic [15:0] producer;
      longint target;
      longint written;
      logic [31:0] drops;
      logic [31:0] drops_before;
      int actual;

      producer = 16'(iteration * 997);
      program_ring(ring, plan_words[0], producer, producer - 16'd64);
      drops_before = board.drop_known[ring % BANKS];
      repeat (30) @(negedge clk);
      written = board.ring_writes[ring];
      target = cycle + 10;
      schedule_doorbell(ring, producer - 16'd63, target + offset);
      script(0, flow, 1, target);
      wait_scripts();
      repeat (80) @(negedge clk);
      actual = offset + int'(target - traffic[0].last_accept);
      read_register(bank_register(DROP_FULL + 16'(ring % BANKS)), drops);
      if (board.ring_writes[ring] - written + longint'(drops - drops_before) != 1)
        fail($sformatf("doorbell at offset %0d: completion neither written nor dropped once", actual));
      if (actual <= 0 && board.ring_writes[ring] != written + 1)
        fail($sformatf("doorbell %0d edges before the completion did not count for it", -actual));
      board.settle_counter(ring % BANKS, drops);
    endtask

    // a doorbell to the ring that shares the consumer word must never be lost
    task automatic doorbell_beside_completion(int ring, int neighbour, logic [23:0] flow,
                                              logic [23:0] neighbour_flow, int offset, int iteration);
      logic [15:0] producer;
      longint target;
      longint written;
      logic [31:0] drops;

      producer = 16'(iteration * 331);
      program_ring(ring, plan_words[0], producer, producer - 16'd32);
      program_ring(neighbour, plan_words[1], producer, producer - 16'd64);
      repeat (30) @(negedge clk);
      written = board.ring_writes[neighbour];
      target = cycle + 10;
      schedule_doorbell(neighbour, producer - 16'd60, target + offset);
      script(0, flow, 1, target);
      wait_scripts();
      repeat (60) @(negedge clk);
      check_register(bank_register(RING_CONS + 16'(neighbour)), 32'(producer - 16'd60), 32'h0000_FFFF);
      script(0, neighbour_flow, 1);
      wait_scripts();
      repeat (60) @(negedge clk);
      if (board.ring_writes[neighbour] != written + 1)
        fail($sformatf("doorbell at offset %0d beside a completion was lost", offset));
      read_register(bank_register(DROP_FULL + 16'(ring % BANKS)), drops);
      board.settle_counter(ring % BANKS, drops);
    endtask

    // occupancy levels ----------------------------------------------------------------------

    // Rings 200 to 215 take random sizes, thresholds and occupancies, four in each bank,
    // so that ring r and ring r + 4 (r mod 8 below 4) share their index words. The top
    // bits of their indices differ from ring to ring, so that the sums of index and
    // threshold run over all 16 bits. Each is the primary of an entry of lane 1 or 3 whose
    // alternate, ring 216, has thresholds of 0, is at level 3 and so sends the entry back.
    localparam int LEVEL_RINGS = 16;
    localparam int LEVEL_FIRST = 200;
    localparam int LEVEL_SETTLE = 60;

    logic [23:0] level_flows[LEVEL_RINGS];
    bit level_select[LEVEL_RINGS];

    function automatic int level_lane(int k);
      return k < LEVEL_RINGS / 2 ? 1 : 3;
    endfunction

    function automatic int level_ring(int k, bit alternate);
      return alternate ? LEVEL_FIRST + LEVEL_RINGS : LEVEL_FIRST + k;
    endfunction

    function automatic void plan_levels();
      int high[BANKS];
      high = '{4'h0, 4'hF, 4'h5, 4'hA};
      plan_ring(level_ring(0, 1'b1), ring_config(ring_base(level_ring(0, 1'b1)), 15, 1'b1, 0, 0, 0));
      for (int k = 0; k < LEVEL_RINGS; k++) begin
        plan_ring(level_ring(k, 1'b0), ring_config(ring_base(level_ring(k, 1'b0)), 6, 1'b1, 1, 2, 3),
                  high[k / BANKS]);
        level_flows[k] = fresh_flow(level_lane(k));
        plan_entry(level_lane(k), int'(toeplitz(plan_keys[level_lane(k)], level_flows[k])), level_ring(k, 1'b0),
                   level_ring(k, 1'b1));
        level_select[k] = 1'b0;
      end
    endfunction

    // Sizes and thresholds over their whole fields, now and then a disabled ring or a
    // threshold at either end.
    function automatic logic [63:0] level_config(int ring);
      int log2_size;
      int threshold[3];
      log2_size = chance(8) ? random_below(6) : 6 + random_below(10);
      foreach (threshold[i])
        threshold[i] = chance(20) ? 31 * random_below(2) : random_below(32);
      return ring_config(ring_base(ring), log2_size, !chance(6), threshold[0], threshold[1], threshold[2]);
    endfunction

    // the occupancy from which the ring is at level 3
    function automatic int level_top(logic [63:0] word);
      int highest;
      highest = 0;
      for (int i = 0; i < 3; i++)
        if (int'(word[CFG_T1_LSB + THRESHOLD_W * i +: THRESHOLD_W]) > highest)
          highest = int'(word[CFG_T1_LSB + THRESHOLD_W * i +: THRESHOLD_W]);
      return highest << (int'(word[CFG_LOG2_LSB +: 4]) - 5);
    endfunction

    // mostly just below or at that occupancy, else anywhere up to full
    function automatic int level_occupancy(logic [63:0] word);
      int top;
      int size;
      if (!ring_enabled(word))
        return 0;
      top = level_top(word);
      size = ring_size(word);
      case (random_below(5))
        0: return top > 0 ? top - 1 : 0;
        1: return top;
        2: return top + random_below(size / 32);
        3: return size;
        default: return random_below(size + 1);
      endcase
    endfunction

    function automatic bit ring_full(int ring);
      return int'(16'(board.producer[ring] - board.consumer[ring])) >= ring_size(board.ring_word[ring]);
    endfunction

    // One completion on each entry, or on each entry that sits on its alternate, lands on
    // the ring that the model's level gives. Dropped completions stay in flight for the
    // scoreboard until the drain.
    task automatic level_probe(int round, bit alternates_only);
      longint previous[LEVEL_RINGS + 1];
      int expected[LEVEL_RINGS + 1];
      string state[LEVEL_RINGS + 1];
      int order[$];
      int drops;
      longint start;

      foreach (expected[i]) begin
        int ring;
        ring = LEVEL_FIRST + i;
        expected[i] = 0;
        previous[i] = board.ring_writes[ring];
        state[i] = $sformatf("%0s, %0d of %0d slots, thresholds %0d %0d %0d",
                             ring_enabled(board.ring_word[ring]) ? "on" : "off",
                             int'(16'(board.producer[ring] - board.consumer[ring])), ring_size(board.ring_word[ring]),
                             int'(board.ring_word[ring][CFG_T1_LSB +: THRESHOLD_W]),
                             int'(board.ring_word[ring][CFG_T2_LSB +: THRESHOLD_W]),
                             int'(board.ring_word[ring][CFG_T3_LSB +: THRESHOLD_W]));
      end
      drops = board.outstanding.num();
      for (int k = 0; k < LEVEL_RINGS; k++) begin
        int current;
        int ring;
        if (alternates_only && !level_select[k])
          continue;
        current = level_ring(k, level_select[k]);
        if (ring_level(board.ring_word[current], board.producer[current], board.consumer[current]) == 3)
          level_select[k] = !level_select[k];
        ring = level_ring(k, level_select[k]);
        if (ring_enabled(board.ring_word[ring]) && !ring_full(ring))
          expected[ring - LEVEL_FIRST]++;
        else
          drops++;
        order.push_back(k);
      end
      if (order.size() == 0)
        return;
      order.shuffle();
      foreach (order[i])
        script(level_lane(order[i]), level_flows[order[i]], 1);
      wait_scripts();
      start = cycle;
      while (board.outstanding.num() > drops && cycle - start < 1000)
        @(negedge clk);
      repeat (20) @(negedge clk);
      foreach (expected[i])
        if (board.ring_writes[LEVEL_FIRST + i] - previous[i] != expected[i])
          fail($sformatf("level round %0d: ring %0d (%0s) took %0d completions, expected %0d", round,
                         LEVEL_FIRST + i, state[i], board.ring_writes[LEVEL_FIRST + i] - previous[i], expected[i]));
      if (board.outstanding.num() != drops)
        fail($sformatf("level round %0d: %0d completions in flight, %0d drops expected", round,
                       board.outstanding.num(), drops));
    endtask

    // One round: doorbells set every primary's occupancy, then each entry's completion
    // stays or moves as the level says, and the entries that moved are brought back. In
    // a clash round the last of the doorbells is followed by a stream to the ring that
    // shares its consumer word, or to the ring itself, while its recompute waits.
    task automatic level_round(int round, bit reconfigure, int clash_bank, bit same_ring);
      logic [15:0] index[LEVEL_RINGS];
      int order[$];
      int last;
      int partner;
      longint target;

      // new configurations on emptied rings
      if (reconfigure) begin
        target = cycle + 2;
        for (int k = 0; k < LEVEL_RINGS; k++)
          schedule_doorbell(level_ring(k, 1'b0), board.producer[level_ring(k, 1'b0)], target + k);
        while (host.script_ring.size() > 0)
          @(negedge clk);
        for (int k = 0; k < LEVEL_RINGS; k++)
          commit_config(level_ring(k, 1'b0), level_config(level_ring(k, 1'b0)));
      end

      // occupancies, with the clash ring last
      last = -1;
      partner = -1;
      if (clash_bank >= 0) begin
        last = clash_bank + BANKS * random_below(BANKS);
        partner = same_ring ? last : last ^ BANKS;
      end
      for (int k = 0; k < LEVEL_RINGS; k++) begin
        index[k] = board.producer[level_ring(k, 1'b0)] - 16'(level_occupancy(board.ring_word[level_ring(k, 1'b0)]));
        if (k != last)
          order.push_back(k);
      end
      order.shuffle();
      if (last >= 0)
        order.push_back(last);
      target = cycle + 2;
      foreach (order[i])
        schedule_doorbell(level_ring(order[i], 1'b0), index[order[i]], target + i);
      if (partner >= 0)
        for (int i = 0; i < 24; i++)
          schedule_doorbell(level_ring(partner, 1'b0), index[partner], target + order.size() + i);
      while (host.script_ring.size() > 0)
        @(negedge clk);
      repeat (LEVEL_SETTLE) @(negedge clk);

      level_probe(round, 1'b0);
      level_probe(round, 1'b1);
    endtask

    // Every fourth round takes new configurations. Clash rounds go through the banks in
    // turn, on the ring that shares the word or on the ring itself.
    task automatic check_levels();
      for (int round = 0; round < 16; round++) begin
        level_round(round, round % 4 == 0, round % BANKS, round / BANKS % 2 == 1);
        if (error_count > 0)
          break;
      end
      drain();
    endtask

    task automatic test_registers();
      int ring;
      int neighbour;
      int moved_ring;
      int spare_ring;
      int entry;
      logic [23:0] flow;
      logic [23:0] neighbour_flow;
      logic [23:0] moved_flow;

      watchdog_cycles = 300000;
      lanes_closed = 1'b0;
      banks_closed = 1'b0;
      registers_root();
      registers_lanes();
      registers_bank();

      // Ring 160 and ring 164 are indices 40 and 41 of bank 0, one consumer word.
      ring = 160;
      neighbour = 164;
      moved_ring = 169;
      spare_ring = 170;
      clear_plan();
      plan_ring(ring, ring_config(ring_base(ring), 6, 1'b1, 31, 31, 31));
      plan_ring(neighbour, ring_config(ring_base(neighbour), 6, 1'b1, 31, 31, 31));
      plan_ring(moved_ring, ring_config(ring_base(moved_ring), 6, 1'b1, 16, 24, 28));
      plan_ring(spare_ring, ring_config(ring_base(spare_ring), 15, 1'b1, 8, 16, 24));
      flow = fresh_flow(0);
      plan_entry(0, int'(toeplitz(plan_keys[0], flow)), ring, ring);
      neighbour_flow = fresh_flow(0);
      plan_entry(0, int'(toeplitz(plan_keys[0], neighbour_flow)), neighbour, neighbour);
      moved_flow = fresh_flow(2);
      entry = int'(toeplitz(plan_keys[2], moved_flow));
      plan_entry(2, entry, moved_ring, spare_ring);
      plan_levels();
      apply_plan();
      open_lanes();

      // doorbells beyond the last ring are ignored
      schedule_doorbell(RINGS, 16'h5555, cycle + 4);
      schedule_doorbell(1023, 16'h5555, cycle + 5);
      repeat (20) @(negedge clk);
      foreach (plan_rings[i])
        check_register(bank_register(RING_CONS + 16'(plan_rings[i])), 32'(board.consumer[plan_rings[i]]),
                       32'h0000_FFFF);

      for (int offset = -3; offset <= 14; offset++)
        doorbell_meets_completion(ring, flow, offset, offset + 10);
      for (int offset = -2; offset <= 14; offset++)
        doorbell_beside_completion(ring, neighbour, flow, neighbour_flow, offset, offset + 10);

      // a producer write behind completions that wait for the host
      begin
        logic [15:0] jump;
        program_ring(ring, plan_words[0], 16'd100, 16'd90);
        sink[ring % BANKS].hold = 1'b1;
        script(0, flow, 4);
        wait_scripts();
        repeat (100) @(negedge clk);
        jump = 16'd124;
        board.producer_jump(ring, board.ring_writes[ring] + 4, jump);
        write_register(bank_register(RING_PROD + 16'(ring)), 32'(jump));
        board.producer[ring] = 16'd100;
        script(0, flow, 4);
        wait_scripts();
        repeat (60) @(negedge clk);
        sink[ring % BANKS].hold = 1'b0;
        drain();
        check_register(bank_register(RING_PROD + 16'(ring)), 32'(jump + 16'd4), 32'h0000_FFFF);
      end

      // a ring reinitialized after a move is at level 0 again
      program_ring(moved_ring, plan_words[2], 16'd56, 16'd0);
      repeat (60) @(negedge clk);
      script(2, moved_flow, 1);
      wait_scripts();
      drain();
      if (board.ring_writes[spare_ring] != 1)
        fail("completion did not move away from a ring at level 3");
      begin
        logic [63:0] disabled;
        disabled = plan_words[2];
        disabled[CFG_ENABLE_BIT] = 1'b0;
        write_register(bank_register(RING_CFG_HI + 16'(moved_ring)), disabled[63:32]);
        write_register(bank_register(RING_CFG_LO + 16'(moved_ring)), disabled[31:0]);
        write_register(bank_register(RING_PROD + 16'(moved_ring)), 32'h0);
        write_register(bank_register(RING_CONS + 16'(moved_ring)), 32'h0);
        write_register(bank_register(RING_CFG_HI + 16'(moved_ring)), plan_words[2][63:32]);
        write_register(bank_register(RING_CFG_LO + 16'(moved_ring)), plan_words[2][31:0]);
      end
      program_entry(2, entry, moved_ring, spare_ring);
      repeat (60) @(negedge clk);
      script(2, moved_flow, 8);
      wait_scripts();
      drain();
      if (board.ring_writes[moved_ring] != 8)
        fail($sformatf("after reinitializing its primary, %0d of 8 completions stayed on it",
                       board.ring_writes[moved_ring]));
      check_register(lane_register(2, ENTRY_STATE + 16'(entry)), 32'h0, 32'h0000_01FF);
      check_levels();
    endtask

    // resets -------------------------------------------------------------------------------

    // rewrite everything in the plan and let traffic in again
    task automatic reprogram();
      apply_plan();
      open_lanes();
    endtask

    task automatic random_delay_ns(int limit);
      #(real'(random_below(limit * 1000)) / 1000.0);
    endtask

    task automatic test_reset_core();
      int ring;
      logic [31:0] value;
      logic [15:0] consumer;
      int spare_entry;
      int spare_ring;
      longint latency;

      watchdog_cycles = 150000;
      plan_basic(1, 15, 8, 16, 24, 6);
      apply_plan();
      open_lanes();
      start_traffic(80, 80, 8);
      repeat (400) @(negedge clk);

      // rst_n alone in mid-traffic, at its minimum length; offers go on across it
      random_delay_ns(20);
      pulse_core_reset();
      repeat (4) @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        check_register(lane_register(lane, LANE_CTRL), 32'h0, 32'h1);
        check_register(lane_register(lane, LANE_KEY), 32'h0, 32'h7FFF_FFFF);
      end
      for (int i = 0; i < 2 * BANKS; i++)
        check_register(bank_register(DROP_FULL + 16'(i)), 32'h0);
      for (int e = 0; e < ENTRIES; e++)
        if (plan_used[0][e])
          check_register(lane_register(0, ENTRY_STATE + 16'(e)), 32'h0, 32'h0000_01FF);
      reprogram();
      repeat (600) @(negedge clk);

      // a long reset: accesses get an error and doorbells are ignored
      ring = plan_rings[0];
      consumer = board.consumer[ring];
      fork
        pulse_core_reset(700);
        begin
          repeat (RESET_SETTLE + 4) @(negedge clk);
          for (int node = 0; node <= 5; node++)
            read_register({4'(node), 16'h0000}, value, EXPECT_ERROR);
          write_register(lane_register(1, ENTRY + 16'd3), entry_word(1, 2), EXPECT_ERROR);
          schedule_doorbell(ring, consumer + 16'd5, cycle + 2);
        end
      join
      check_register(bank_register(RING_CONS + 16'(ring)), 32'(consumer), 32'h0000_FFFF);
      stop_traffic();

      // rst_n in each cycle of a register access handshake
      spare_ring = 700;
      spare_entry = 0;
      while (plan_used[0][spare_entry])
        spare_entry++;
      write_register(bank_register(RING_PROD + 16'(spare_ring)), 32'(board.producer[spare_ring]));
      write_register(lane_register(0, ENTRY + 16'(spare_entry)), entry_word(5, 6));
      latency = longint'(last_response_ns / period);
      $display("ENTRY write answered after %0d cycles", latency);
      for (int k = 0; k <= latency + 2; k++) begin
        logic [19:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] mask;
        logic [31:0] unused;
        int serial;
        bit error;
        bit answered;

        if (k % 2 == 0) begin
          address = lane_register(0, ENTRY + 16'(spare_entry));
          mask = 32'h03FF_03FF;
          old_value = entry_word(board.primary[0][spare_entry], board.alternate[0][spare_entry]);
          new_value = entry_word(random_below(RINGS), random_below(RINGS));
        end else begin
          address = bank_register(RING_PROD + 16'(spare_ring));
          mask = 32'h0000_FFFF;
          old_value = 32'(board.producer[spare_ring]);
          new_value = random32();
        end
        serial = request_serial;
        fork
          begin
            note_table_change(address, new_value);
            register_access(1'b1, address, new_value, unused, error, answered);
            board.change_lane = -1;
          end
          begin
            wait (request_serial != serial);
            repeat (k) @(negedge clk);
            pulse_core_reset();
          end
        join
        if (!answered)
          fail($sformatf("write of %s lost its response under rst_n", register_name(address)));
        // A write cut by rst_n is answered with an error and may or may not have
        // taken effect; either value is right, and it must then stay.
        repeat (4) @(negedge clk);
        if (answered && !error) begin
          board.register_written(address, new_value);
          check_register(address, new_value, mask);
        end else begin
          logic [31:0] seen;
          read_register(address, seen);
          if ((seen & mask) !== (old_value & mask) && (seen & mask) !== (new_value & mask))
            fail($sformatf("after a write cut by rst_n %s reads %h, neither %h nor %h", register_name(address), seen,
                           old_value, new_value));
          board.register_written(address, seen);
          new_value = seen;
        end

        // a fresh value written now must stay, so the cut write is never replayed
        new_value = k % 2 == 0 ? entry_word(k, k + 1) : 32'(k + 100);
        write_register(address, new_value);
        check_register(address, new_value, mask);
      end

      // after a reset, software programs the block again
      reprogram();
      start_traffic(80, 80, 8);
      repeat (1000) @(negedge clk);
      drain();
    endtask

    // reg_rst_n drops an entry write that waits for the host. The read sent in the
    // first reg_clk cycle after the reset is served normally, whenever the dropped write
    // ends, and the write may or may not have been performed.
    task automatic ring_reset_under_waiting_write();
      logic [23:0] flow;
      int entry;
      logic [19:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] unused;
      logic [31:0] key;
      logic [31:0] seen;
      bit error;
      bit answered;
      bit read_error;
      bit read_answered;
      int serial;

      stop_traffic();
      flow = plan_pool[0][0];
      entry = int'(toeplitz(plan_keys[0], flow));
      address = lane_register(0, ENTRY + 16'(entry));
      old_value = entry_word(plan_primary[0][entry], plan_alternate[0][entry]);
      new_value = entry_word(plan_alternate[0][entry], plan_primary[0][entry]);
      foreach (sink[bank])
        sink[bank].hold = 1'b1;
      script(0, flow, 4);
      wait_scripts();
      repeat (50) @(negedge clk);

      serial = request_serial;
      fork
        begin
          note_table_change(address, new_value);
          register_access(1'b1, address, new_value, unused, error, answered);
        end
        begin
          wait (request_serial != serial);
          repeat (200) @(negedge clk);
          pulse_register_reset();
          register_access(1'b0, lane_register(0, LANE_KEY), '0, key, read_error, read_answered, 4000, 1'b1);
        end
        begin
          wait (request_serial != serial);
          repeat (600) @(negedge clk);
          foreach (sink[bank])
            sink[bank].hold = 1'b0;
        end
      join
      if (answered)
        fail("an entry write dropped by reg_rst_n was answered");
      if (!read_answered || read_error)
        fail("the read after reg_rst_n dropped a waiting entry write was not served");
      else if (key[30:0] !== plan_keys[0])
        fail($sformatf("LANE_KEY read after reg_rst_n dropped a waiting entry write returned %h, key %h",
                       key, plan_keys[0]));
      repeat (100) @(negedge clk);
      read_register(address, seen);
      board.change_lane = -1;
      if ((seen & 32'h03FF_03FF) !== old_value && (seen & 32'h03FF_03FF) !== new_value)
        fail($sformatf("after reg_rst_n dropped its write, entry %0d reads %h, neither %h nor %h", entry, seen,
                       old_value, new_value));
      else begin
        board.register_written(address, seen & 32'h03FF_03FF);
        plan_primary[0][entry] = int'(seen[9:0]);
        plan_alternate[0][entry] = int'(seen[25:16]);
      end
      start_traffic(80, 80, 8);
    endtask

    // reg_rst_n drops a consumer write that waits for a doorbell stream to its bank. The
    // read sent in the first reg_clk cycle after the reset is answered with the right
    // data, the dropped write may or may not land, and nothing else is written.
    task automatic ring_reset_under_consumer_write();
      int stream_ring;
      int ring;
      logic [15:0] old_index;
      logic [15:0] new_index;
      logic [31:0] unused;
      logic [31:0] value;
      logic [31:0] seen;
      bit error;
      bit answered;
      bit read_error;
      bit read_answered;
      int serial;

      stop_traffic();
      stream_ring = plan_rings[0];
      ring = plan_rings[BANKS];
      old_index = board.consumer[ring];
      new_index = old_index == board.producer[ring] ? board.producer[ring] - 16'd1 : board.producer[ring];
      for (int i = 0; i < 1200; i++)
        schedule_doorbell(stream_ring, board.producer[stream_ring], cycle + 2 + i);

      serial = request_serial;
      fork
        register_access(1'b1, bank_register(RING_CONS + 16'(ring)), 32'(new_index), unused, error, answered);
        begin
          wait (request_serial != serial);
          repeat (150) @(negedge clk);
          pulse_register_reset();
          register_access(1'b0, bank_register(RING_CFG_LO + 16'(stream_ring)), '0, value, read_error,
                          read_answered, 4000, 1'b1);
        end
      join
      if (answered)
        fail("a consumer write dropped by reg_rst_n was answered");
      if (!read_answered || read_error)
        fail("the read after reg_rst_n dropped a waiting consumer write was not served");
      else if (value !== board.ring_word[stream_ring][31:0])
        fail($sformatf("RING_CFG_LO of ring %0d read %h after reg_rst_n dropped a consumer write, expected %h",
                       stream_ring, value, board.ring_word[stream_ring][31:0]));
      while (host.script_ring.size() > 0)
        @(negedge clk);
      repeat (50) @(negedge clk);
      check_register(bank_register(RING_CONS + 16'(stream_ring)), 32'(board.consumer[stream_ring]), 32'h0000_FFFF);
      read_register(bank_register(RING_CONS + 16'(ring)), seen);
      if (seen[15:0] !== old_index && seen[15:0] !== new_index)
        fail($sformatf("after reg_rst_n dropped its write, RING_CONS of ring %0d reads %h, neither %h nor %h",
                       ring, seen[15:0], old_index, new_index));
      board.consumer[ring] = seen[15:0];
      start_traffic(80, 80, 8);
    endtask

    task automatic test_reset_ring();
      longint accepted;
      longint written;
      int spare_entry;
      int spare_ring;
      int latency;
      logic [31:0] value;

      watchdog_cycles = 150000;
      plan_basic(2, 15, 8, 16, 24, 8);
      apply_plan();
      open_lanes();
      start_traffic(80, 80, 8);
      repeat (400) @(negedge clk);

      // reg_rst_n alone in mid-traffic: completions keep flowing through it
      accepted = board.accepted_count;
      written = board.written_count;
      random_delay_ns(20);
      pulse_register_reset();
      if (board.accepted_count - accepted < 40 || board.written_count - written < 40)
        fail($sformatf("traffic stalled under reg_rst_n: %0d accepted, %0d written",
                       board.accepted_count - accepted, board.written_count - written));
      check_register(root_register(ID), BLOCK_ID);

      // reg_rst_n in each cycle of an access; the access right after the reset is answered
      spare_entry = 0;
      while (plan_used[1][spare_entry])
        spare_entry++;
      spare_ring = 701;
      write_register(bank_register(RING_PROD + 16'(spare_ring)), 32'(board.producer[spare_ring]));
      write_register(lane_register(1, ENTRY + 16'(spare_entry)), entry_word(7, 8));
      latency = int'(last_response_ns / register_period);
      $display("ENTRY write answered after %0d reg_clk cycles", latency);
      for (int k = 0; k <= latency + 1; k++) begin
        logic [19:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] mask;
        logic [31:0] unused;
        logic [31:0] seen;
        int serial;
        bit error;
        bit answered;
        bit first_error;
        bit first_answered;

        if (k % 2 == 0) begin
          address = lane_register(1, ENTRY + 16'(spare_entry));
          mask = 32'h03FF_03FF;
          old_value = entry_word(board.primary[1][spare_entry], board.alternate[1][spare_entry]);
          new_value = entry_word(random_below(RINGS), random_below(RINGS));
        end else begin
          address = bank_register(RING_PROD + 16'(spare_ring));
          mask = 32'h0000_FFFF;
          old_value = 32'(board.producer[spare_ring]);
          new_value = random32();
        end
        serial = request_serial;
        fork
          begin
            note_table_change(address, new_value);
            register_access(1'b1, address, new_value, unused, error, answered);
            board.change_lane = -1;
          end
          begin
            wait (request_serial != serial);
            repeat (k) @(negedge reg_clk);
            pulse_register_reset();
            register_access(1'b0, address, '0, seen, first_error, first_answered, 4000, 1'b1);
          end
        join
        if (answered && !error)
          board.register_written(address, new_value);
        if (!first_answered || first_error)
          fail($sformatf("access in the first reg_clk cycle after reg_rst_n was not answered (k = %0d)", k));
        else if ((seen & mask) !== (new_value & mask) && ((seen & mask) !== (old_value & mask) || (answered && !error)))
          fail($sformatf("after reg_rst_n %s reads %h, neither %h nor %h", register_name(address), seen,
                         old_value, new_value));
        else
          board.register_written(address, seen);

        // nothing is replayed later
        new_value = k % 2 == 0 ? entry_word(k + 10, k + 20) : 32'(k + 1000);
        write_register(address, new_value);
        check_register(lane_register(1, ENTRY + 16'(spare_entry + 1)), '0, '0);
        check_register(address, new_value, mask);
      end
      ring_reset_under_waiting_write();
      ring_reset_under_consumer_write();

      if (traffic[0].accepted == 0)
        fail("no traffic on lane 0");
      accepted = board.accepted_count;
      repeat (300) @(negedge clk);
      if (board.accepted_count == accepted)
        fail("traffic did not resume after the register ring resets");
      drain();
    endtask

    task automatic test_reset_both();
      watchdog_cycles = 150000;
      plan_basic(2, 10, 10, 20, 28, 8);
      apply_plan();
      open_lanes();
      for (int round = 0; round < 2; round++) begin
        bit done;
        start_traffic(40 + random_below(60), 50 + random_below(51), 4 + random_below(8));
        done = 1'b0;
        fork
          begin
            while (!done) begin
              logic [31:0] value;
              logic [19:0] address;
              bit error;
              bit answered;
              case (random_below(3))
                0: address = root_register(ID);
                1: address = lane_register(random_below(LANES), LANE_STATUS);
                default: address = bank_register(RING_PROD + 16'(plan_rings[random_below(plan_rings.size())]));
              endcase

              // Check the reset at the edge that sends the request, since a request sent
              // while reg_rst_n is low is never answered.
              @(negedge reg_clk);
              while (reg_rst_n !== 1'b1)
                @(negedge reg_clk);
              register_access(1'b0, address, '0, value, error, answered, 4000, 1'b1);
              if (answered && !error && address == root_register(ID) && value !== BLOCK_ID)
                fail($sformatf("ID reads %h around a reset", value));
            end
          end
          begin
            repeat (200 + random_below(600)) @(negedge clk);
            random_delay_ns(4);
            reg_rst_n = 1'b0;
            fork
              pulse_core_reset();
              pulse_register_reset();
            join
            done = 1'b1;
          end
        join
        stop_traffic();
        reprogram();
        start_traffic(80, 70, 8);
        repeat (500) @(negedge clk);
      end
      drain();
    endtask

    // memory test --------------------------------------------------------------------------

    // The macros form a grid: the rows are the partitions and the columns the kinds of
    // macro. A fault in every macro of a row or of a column names each fail bit by the
    // row and column it shows up in, in 15 passes instead of 28.
    localparam int FAULT_GROUPS = LANES + BANKS + 4 + 3;

    function automatic string fault_group_name(int group);
      if (group < LANES)
        return $sformatf("u_lane%0d.u_macro", group);
      if (group < LANES + BANKS)
        return $sformatf("u_bank.u_slice%0d.u_macro", group - LANES);
      case (group - LANES - BANKS)
        0: return "u_table_ram.u_macro";
        1: return "u_buffer_ram0.u_macro";
        2: return "u_buffer_ram1.u_macro";
        3: return "u_buffer_ram2.u_macro";
        4: return "u_bank.u_prod_ram.u_macro";
        5: return "u_bank.u_cons_ram.u_macro";
        default: return "u_bank.u_cfg_ram.u_macro";
      endcase
    endfunction

    function automatic logic [31:0] fault_group_bits(int group);
      logic [31:0] bits;
      bits = '0;
      if (group < LANES)
        return 32'hF << (4 * group);
      if (group < LANES + BANKS)
        return 32'h7 << (16 + 3 * (group - LANES));
      for (int k = 0; k < 4; k++) begin
        if (group - LANES - BANKS < 4)
          bits[4 * k + group - LANES - BANKS] = 1'b1;
        else
          bits[16 + 3 * k + group - LANES - BANKS - 4] = 1'b1;
      end
      return bits;
    endfunction

    // the narrowest and shallowest macro of the group
    function automatic int fault_group_width(int group);
      return group < LANES || (group >= LANES + BANKS + 1 && group < LANES + BANKS + 4) ? 46 : 64;
    endfunction

    function automatic int fault_group_depth(int group);
      return group < LANES || (group >= LANES + BANKS + 1 && group < LANES + BANKS + 4) ? 32 : 128;
    endfunction

    // mbist_mode changes only under rst_n, two cycles before its release
    task automatic set_test_mode(bit mode);
      rst_n = 1'b0;
      core_resetting = 1'b1;
      repeat (CORE_RESET_LENGTH) @(posedge clk);
      @(negedge clk);
      lanes_closed = 1'b1;
      banks_closed = 1'b1;
      mbist_mode = mode;
      board.core_reset();
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      core_resetting = 1'b0;
    endtask

    // The first pass also checks that the test reports busy and refuses a second start.
    task automatic run_memory_test(input bit first, output logic [31:0] status,
                                   output logic [31:0] fails, output logic [31:0] cycles);
      longint start;
      write_register(root_register(BIST_CTRL), 32'h1);
      start = cycle;
      if (first) begin
        write_register(root_register(BIST_CTRL), 32'h1, EXPECT_ERROR);
        read_register(root_register(BIST_STATUS), status);
        if (status[0] !== 1'b1 && cycle - start < 2000)
          fail($sformatf("BIST_STATUS %h shortly after the start, busy expected", status));
      end
      status = '0;
      while (status[1] !== 1'b1 && cycle - start < 20000)
        read_register(root_register(BIST_STATUS), status);
      if (status[1] !== 1'b1)
        fail("memory test not done within 20,000 cycles");
      read_register(root_register(BIST_FAIL), fails);
      cycles = '0;
      if (first)
        read_register(root_register(BIST_CYCLES), cycles);
    endtask

    task automatic test_mbist();
      logic [31:0] status;
      logic [31:0] fails;
      logic [31:0] cycles;
      logic [31:0] value;

      watchdog_cycles = 250000;
      plan_basic(1, 15, 8, 16, 24, 6);
      apply_plan();
      open_lanes();
      start_traffic(80, 100, 8);
      repeat (300) @(negedge clk);

      // enter test mode under reset, with traffic and doorbells still offered
      host.every_writes = 0;
      host.every_cycle = 1'b1;
      set_test_mode(1'b1);
      for (int lane = 0; lane < LANES; lane++)
        traffic[lane].rate = 100;

      check_register(root_register(ID), BLOCK_ID);
      read_register(lane_register(0, ENTRY), value, EXPECT_ERROR);
      read_register(bank_register(RING_PROD), value, EXPECT_ERROR);

      // a clean pass
      run_memory_test(1'b1, status, fails, cycles);
      $display("FIGURE mbist_cycles %0d", cycles);
      if (status[2] !== 1'b0 || fails !== 32'h0)
        fail($sformatf("clean memory test failed: status %h, fail bits %h", status, fails));
      if (cycles > 2600 || cycles == 0)
        fail($sformatf("BIST_CYCLES %0d, the test must finish within 2,600 cycles", cycles));

      // a stuck bit in each row and each column of macros
      for (int group = 0; group < FAULT_GROUPS; group++) begin
        cqd_fault_pkg::fault_macro = fault_group_name(group);
        cqd_fault_pkg::fault_word = chance(50) ? -1 : random_below(fault_group_depth(group));
        cqd_fault_pkg::fault_bit = random_below(fault_group_width(group));
        cqd_fault_pkg::fault_value = 1'(random32());
        run_memory_test(1'b0, status, fails, cycles);
        if (status[2] !== 1'b1 || fails !== fault_group_bits(group))
          fail($sformatf("stuck bit %0d of word %0d at %b in every %s: status %h, fail bits %h, expected %h",
                         cqd_fault_pkg::fault_bit, cqd_fault_pkg::fault_word, cqd_fault_pkg::fault_value,
                         fault_group_name(group), status, fails, fault_group_bits(group)));
      end

      // rst_n in the middle of a test that finds a stuck bit in every configuration macro
      // clears the controller and the fail bits, and the next test starts afresh.
      begin
        int group;
        group = LANES + BANKS + 6;
        cqd_fault_pkg::fault_macro = fault_group_name(group);
        cqd_fault_pkg::fault_word = -1;
        cqd_fault_pkg::fault_bit = random_below(64);
        cqd_fault_pkg::fault_value = 1'(random32());
        write_register(root_register(BIST_CTRL), 32'h1);
        repeat (1000 + random_below(1000)) @(negedge clk);
        pulse_core_reset();
        repeat (4) @(negedge clk);
        check_register(root_register(BIST_STATUS), 32'h0, 32'h7);
        check_register(root_register(BIST_FAIL), 32'h0, 32'h0FFF_FFFF);
        run_memory_test(1'b0, status, fails, cycles);
        if (status[2] !== 1'b1 || fails !== fault_group_bits(group))
          fail($sformatf("test after rst_n cut the last one: status %h, fail bits %h, expected %h", status, fails,
                         fault_group_bits(group)));
      end
      cqd_fault_pkg::fault_macro = "";

      // leave test mode under reset; every macro reads zero
      host.every_cycle = 1'b0;
      stop_traffic();
      set_test_mode(1'b0);
      board.memories_cleared();
      repeat (8) @(negedge clk);
      for (int i = 0; i < 4; i++) begin
        int ring;
        ring = plan_rings[i];
        check_register(bank_register(RING_CFG_LO + 16'(ring)), 32'h0);
        check_register(bank_register(RING_CFG_HI + 16'(ring)), 32'h0);
        check_register(bank_register(RING_PROD + 16'(ring)), 32'h0, 32'h0000_FFFF);
        check_register(bank_register(RING_CONS + 16'(ring)), 32'h0, 32'h0000_FFFF);
      end
      for (int e = 0; e < ENTRIES; e++)
        if (plan_used[0][e])
          check_register(lane_register(0, ENTRY + 16'(e)), 32'h0, 32'h83FF_03FF);

      // the block works again once programmed
      reprogram();
      start_traffic(80, 80, 8);
      repeat (1000) @(negedge clk);
      drain();
    endtask

    // every entry and every ring ----------------------------------------------------------

    // Rings of 64 slots are at level 3 from two completions on. An empty ring sits at
    // level 1 or 2, since one or two of its thresholds are 0 and the others 1, so that
    // the recompute order can be seen between levels that the lanes treat alike. The
    // waits cover the recomputes that a step or a round of doorbells leaves queued.
    localparam int STEP_SETTLE = 150;
    localparam int DOORBELL_SETTLE = 300;

    bit sweep_select[LANES][ENTRIES];
    logic [23:0] sweep_flows[LANES][ENTRIES];

    // Two table layouts per lane. Over both, the entries of a lane name all 768 rings and
    // every entry retires from all four banks. The lanes start 192 rings apart.
    function automatic int sweep_ring(int lane, int layout, int entry, bit alternate);
      int ring;
      ring = 192 * lane + entry;
      if (layout == 0)
        ring += alternate ? 258 : 0;
      else
        ring += alternate ? 255 : 513;
      return ring % RINGS;
    endfunction

    // Odd indices are at level 1 when empty and even ones at level 2. The threshold that
    // differs from the other two moves with the index, so each of the three is compared.
    // The rings are committed in six groups of one upper word each.
    function automatic int sweep_group(int ring);
      int index;
      index = ring / BANKS;
      return 3 * (index % 2) + index / 2 % 3;
    endfunction

    function automatic logic [63:0] sweep_config(int ring);
      int group;
      int threshold[3];
      group = sweep_group(ring);
      foreach (threshold[i])
        threshold[i] = (i == group % 3) == (group < 3) ? 1 : 0;
      return ring_config(ring_base(ring), 6, 1'b1, threshold[0], threshold[1], threshold[2]);
    endfunction

    // one flow per entry of each lane
    function automatic void sweep_find_flows();
      for (int lane = 0; lane < LANES; lane++) begin
        bit found[ENTRIES];
        int count;
        count = 0;
        foreach (found[e])
          found[e] = 1'b0;
        for (int tries = 0; tries < 100000 && count < ENTRIES; tries++) begin
          logic [23:0] flow;
          int entry;
          flow = 24'(random32());
          entry = int'(toeplitz(plan_keys[lane], flow));
          if (!found[entry]) begin
            found[entry] = 1'b1;
            sweep_flows[lane][entry] = flow;
            count++;
          end
        end
        if (count < ENTRIES)
          fail($sformatf("key %h of lane %0d reaches only %0d entries", plan_keys[lane], lane, count));
      end
    endfunction

    task automatic sweep_program(int lane, int layout);
      for (int e = 0; e < ENTRIES; e++) begin
        program_entry(lane, e, sweep_ring(lane, layout, e, 1'b0), sweep_ring(lane, layout, e, 1'b1));
        sweep_select[lane][e] = 1'b0;
      end
    endtask

    task automatic sweep_doorbells(int rings[$]);
      longint target;
      target = cycle + 2;
      foreach (rings[i])
        schedule_doorbell(rings[i], board.producer[rings[i]], target + i);
      while (host.script_ring.size() > 0)
        @(negedge clk);
      repeat (DOORBELL_SETTLE) @(negedge clk);
    endtask

    // Doorbells put every ring at the same occupancy, bank after bank, so that each bank
    // has up to 192 recomputes queued at once.
    localparam int RAISE_SETTLE = 600;

    task automatic sweep_occupancy(logic [15:0] occupancy);
      longint target;
      target = cycle + 2;
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < RINGS / BANKS; index++) begin
          int ring;
          ring = BANKS * index + bank;
          schedule_doorbell(ring, board.producer[ring] - occupancy, target + RINGS / BANKS * bank + index);
        end
      while (host.script_ring.size() > 0)
        @(negedge clk);
      repeat (RAISE_SETTLE) @(negedge clk);
    endtask

    // One completion on every entry of the lane, or two back to back, which both stay.
    // Each entry has its own pair of rings, so the ring of every completion follows from
    // the levels before the step, and the write count of every ring is checked. With
    // `hold` the host first holds back all writes, so that the lane's buffer fills up.
    // With `percent` below 100 only a random share of the entries takes part. The entries
    // come in a random order, so that neighbours in time seldom share a select bit.
    task automatic sweep_step(int lane, int layout, bit hold, string what, int repeats = 1,
                              bit mirrors_cleared = 1'b0, int percent = 100);
      longint previous[RINGS];
      int expected[RINGS];
      int order[$];
      int wrong;
      longint start;

      foreach (previous[r]) begin
        previous[r] = board.ring_writes[r];
        expected[r] = 0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        int ring;
        if (percent < 100 && !chance(percent))
          continue;
        order.push_back(e);
        ring = sweep_ring(lane, layout, e, sweep_select[lane][e]);
        if (!mirrors_cleared && ring_level(board.ring_word[ring], board.producer[ring], board.consumer[ring]) == 3) begin
          sweep_select[lane][e] = !sweep_select[lane][e];
          ring = sweep_ring(lane, layout, e, sweep_select[lane][e]);
        end
        expected[ring] += repeats;
      end
      order.shuffle();

      foreach (sink[bank])
        sink[bank].hold = hold;
      foreach (order[i])
        script(lane, sweep_flows[lane][order[i]], repeats);
      if (hold) begin
        repeat (200) @(negedge clk);
        foreach (sink[bank])
          sink[bank].hold = 1'b0;
      end
      wait_scripts();
      start = cycle;
      while (board.outstanding.num() > 0 && cycle - start < 2000)
        @(negedge clk);
      repeat (STEP_SETTLE) @(negedge clk);

      wrong = 0;
      foreach (previous[r])
        if (board.ring_writes[r] - previous[r] != expected[r]) begin
          if (wrong < 4)
            fail($sformatf("sweep of lane %0d, layout %0d, %s: ring %0d took %0d completions, expected %0d",
                           lane, layout, what, r, board.ring_writes[r] - previous[r], expected[r]));
          wrong++;
        end
    endtask

    // Every entry in turn holds FILL_COUNT completions in flight, the most that one bank
    // and the lane's buffer take together, so each count runs through its low six bits.
    // Four entries with primaries in the four banks are filled at once, in pairs of two
    // back to back, while the host holds back every write. All stay on their primaries,
    // which end at level 3.
    localparam int FILL_COUNT = 32;

    task automatic sweep_fill(int lane, int layout);
      longint previous[ENTRIES];
      int fewest;
      logic [31:0] state;

      for (int e = 0; e < ENTRIES; e++)
        previous[e] = board.ring_writes[sweep_ring(lane, layout, e, 1'b0)];
      fewest = 4 * FILL_COUNT;
      for (int first = 0; first < ENTRIES; first += BANKS) begin
        longint accepted;
        longint start;
        accepted = traffic[lane].accepted;
        foreach (sink[bank])
          sink[bank].hold = 1'b1;
        for (int k = 0; k < FILL_COUNT / 2; k++)
          for (int e = first; e < first + BANKS; e++)
            script(lane, sweep_flows[lane][e], 2);
        start = cycle;
        while (traffic[lane].accepted - accepted < 4 * FILL_COUNT && cycle - start < 300)
          @(negedge clk);
        if (traffic[lane].accepted - accepted < fewest)
          fewest = int'(traffic[lane].accepted - accepted);

        // the count of a held entry is what it has in flight
        if (first == 0) begin
          read_register(lane_register(lane, ENTRY_STATE + 16'(first)), state);
          if (state[8:0] !== 9'(FILL_COUNT) && traffic[lane].accepted - accepted == 4 * FILL_COUNT)
            fail($sformatf("ENTRY_STATE of entry %0d reads %h with %0d completions held", first, state, FILL_COUNT));
        end
        foreach (sink[bank])
          sink[bank].hold = 1'b0;
        wait_scripts();
        start = cycle;
        while (board.outstanding.num() > 0 && cycle - start < 2000)
          @(negedge clk);
      end
      $display("fill of lane %0d: at least %0d of %0d completions held at once", lane, fewest, 4 * FILL_COUNT);
      repeat (STEP_SETTLE) @(negedge clk);
      for (int e = 0; e < ENTRIES; e++)
        if (board.ring_writes[sweep_ring(lane, layout, e, 1'b0)] - previous[e] != FILL_COUNT)
          fail($sformatf("fill of lane %0d: entry %0d put %0d of %0d completions on its primary", lane, e,
                         board.ring_writes[sweep_ring(lane, layout, e, 1'b0)] - previous[e], FILL_COUNT));
    endtask

    // The rings of every entry go up to level 3 and back. A random half of the entries
    // moves first, so that in the later steps neighbouring entries stay or move in
    // different ways. A primary at level 3 is emptied by its doorbell, seen through the
    // recompute queue, and brings its entry back.
    task automatic sweep_lane(int lane, int layout, bit fill);
      int primaries[$];
      int both[$];
      for (int e = 0; e < ENTRIES; e++) begin
        primaries.push_back(sweep_ring(lane, layout, e, 1'b0));
        both.push_back(sweep_ring(lane, layout, e, 1'b0));
        both.push_back(sweep_ring(lane, layout, e, 1'b1));
      end
      if (fill)
        sweep_fill(lane, layout);
      else
        sweep_step(lane, layout, 1'b1, "primary to level 3", 2);
      sweep_step(lane, layout, 1'b0, "half moves to the alternate", 1, 1'b0, 50);
      sweep_doorbells(primaries);
      sweep_step(lane, layout, 1'b0, "each stays on its ring");
      sweep_step(lane, layout, 1'b0, "moved half moves back");
      sweep_step(lane, layout, 1'b0, "other half moves");
      sweep_doorbells(both);
    endtask

    // A consumer read keeps its bound while doorbells write its word in three cycles of
    // four, since the stream leaves a cycle free. The gap is tried in each of the four
    // phases, and the rest of the stream is dropped once the read is answered.
    task automatic consumer_read_between_doorbells(int ring);
      realtime idle_ns;
      check_register(bank_register(RING_CONS + 16'(ring)), 32'(board.consumer[ring]), 32'h0000_FFFF);
      idle_ns = last_response_ns;
      for (int phase = 0; phase < 4; phase++) begin
        longint target;
        target = cycle + 2;
        for (int i = 0; i < 200; i++)
          if (i % 4 != phase)
            schedule_doorbell(ring ^ 4, board.producer[ring ^ 4], target + i);
        check_register(bank_register(RING_CONS + 16'(ring)), 32'(board.consumer[ring]), 32'h0000_FFFF);
        if (last_response_ns > idle_ns + 64.0 * period + 2 * register_period)
          fail($sformatf("RING_CONS read of ring %0d with a doorbell gap at phase %0d took %0.1f ns, %0.1f ns idle",
                         ring, phase, last_response_ns, idle_ns));
        host.script_ring.delete();
        host.script_index.delete();
        host.script_edge.delete();
        repeat (8) @(negedge clk);
      end
    endtask

    // A consumer write waits for a doorbell stream to its bank to pause. Configuration
    // and producer reads of the ring and of the ring that shares its index words keep
    // their bound meanwhile.
    task automatic sweep_consumer_under_doorbells();
      for (int bank = 0; bank < BANKS; bank++) begin
        int stream_ring;
        int ring;
        logic [15:0] value;
        logic [19:0] address[2];
        logic [31:0] expected[2];
        logic [31:0] mask[2];
        realtime idle_ns[2];
        stream_ring = 4 * random_below(RINGS / BANKS) + bank;
        ring = (stream_ring + 4 * (2 + random_below(RINGS / BANKS - 4))) % RINGS;
        address[0] = bank_register(RING_CFG_LO + 16'(stream_ring ^ 4));
        address[1] = bank_register(RING_PROD + 16'(stream_ring));
        expected[0] = board.ring_word[stream_ring ^ 4][31:0];
        expected[1] = 32'(board.producer[stream_ring]);
        mask = '{32'hFFFF_FFFF, 32'h0000_FFFF};
        foreach (address[i]) begin
          check_register(address[i], expected[i], mask[i]);
          idle_ns[i] = last_response_ns;
        end
        value = board.producer[ring] - 16'd1;
        for (int i = 0; i < 400; i++)
          schedule_doorbell(stream_ring, board.producer[stream_ring], cycle + 2 + i);
        repeat (10) @(negedge clk);
        foreach (address[i]) begin
          check_register(address[i], expected[i], mask[i]);
          if (last_response_ns > idle_ns[i] + 64.0 * period + 2 * register_period)
            fail($sformatf("read of %s under a doorbell stream took %0.1f ns, %0.1f ns idle",
                           register_name(address[i]), last_response_ns, idle_ns[i]));
        end
        write_register(bank_register(RING_CONS + 16'(ring)), 32'(value));
        check_register(bank_register(RING_CONS + 16'(ring)), 32'(value), 32'h0000_FFFF);
        while (host.script_ring.size() > 0)
          @(negedge clk);
        schedule_doorbell(ring, board.producer[ring], cycle + 2);
        repeat (20) @(negedge clk);
        consumer_read_between_doorbells(ring);
      end
    endtask

    // recompute order ----------------------------------------------------------------------

    // Lane 0 keeps one bank at a time busy with completions to a full ring, so that
    // recomputes and register reads get only the forced slot. Doorbells then raise half
    // the bank's rings from level 1 or 2 to level 3 behind 20 rings that must go first:
    // the lowest indices for the upper half, rings at level 3 for the lower half. The
    // probe window holds fewer forced slots than that, so a completion on each raised
    // ring must still find the old level and stay.
    localparam int ORDER_BLOCKERS = 20;
    localparam int ORDER_SETTLE = 200;
    localparam int SATURATING_ENTRY = ENTRIES - 1;
    localparam int FORCED_SLOT = 32;

    int order_lane[RINGS];
    int order_entry[RINGS];

    // an entry that sits on each ring, from lanes 1 to 3 before lane 0
    function automatic void order_map();
      foreach (order_lane[ring])
        order_lane[ring] = -1;
      for (int k = 1; k <= LANES; k++)
        for (int e = 0; e < ENTRIES; e++) begin
          int lane;
          int ring;
          lane = k % LANES;
          ring = sweep_ring(lane, 1, e, sweep_select[lane][e]);
          if (order_lane[ring] < 0 && !(lane == 0 && e == SATURATING_ENTRY)) begin
            order_lane[ring] = lane;
            order_entry[ring] = e;
          end
        end
    endfunction

    // With nothing else waiting, reads back to back take every forced slot. Configuration
    // reads are never held back, so each waits one slot at most.
    task automatic order_reads(int bank, realtime idle_ns);
      realtime longest;
      longest = 0;
      for (int k = 0; k < 6; k++) begin
        int ring;
        ring = bank + BANKS * random_below(RINGS / BANKS);
        check_register(bank_register(RING_CFG_LO + 16'(ring)), board.ring_word[ring][31:0]);
        if (last_response_ns > longest)
          longest = last_response_ns;
        if (last_response_ns > idle_ns + real'(FORCED_SLOT) * period + 2 * register_period)
          fail($sformatf("RING_CFG_LO read of ring %0d under load took %0.1f ns with nothing else waiting, %0.1f ns idle",
                         ring, last_response_ns, idle_ns));
      end
      $display("reads of bank %0d under load took up to %0.1f ns, %0.1f ns idle", bank, longest, idle_ns);
    endtask

    task automatic order_round(int bank, bit upper);
      int full_ring;
      int first;
      int blockers[$];
      int raised[$];
      longint previous[$];
      int probes;
      int written;
      int wrong;
      longint target;
      longint start;
      realtime idle_ns;

      full_ring = upper ? bank : bank + BANKS * (RINGS / BANKS - 1);
      program_entry(0, SATURATING_ENTRY, full_ring, full_ring);
      check_register(bank_register(RING_CFG_LO + 16'(full_ring)), board.ring_word[full_ring][31:0]);
      idle_ns = last_response_ns;
      traffic[0].pool.delete();
      traffic[0].pool.push_back(sweep_flows[0][SATURATING_ENTRY]);
      traffic[0].rate = 100;
      repeat (60) @(negedge clk);
      if (upper)
        order_reads(bank, idle_ns);

      // The lower half waits behind rings that the upper round left at level 3.
      for (int index = 1; blockers.size() < ORDER_BLOCKERS; index++) begin
        int ring;
        ring = upper ? full_ring + BANKS * index : full_ring - BANKS * index;
        if (upper || order_lane[ring] >= 0)
          blockers.push_back(ring);
      end
      first = upper ? RINGS / BANKS / 2 : 0;
      for (int index = first; index < first + RINGS / BANKS / 2; index++)
        if (bank + BANKS * index != full_ring)
          raised.push_back(bank + BANKS * index);

      target = cycle + 2;
      foreach (blockers[i])
        schedule_doorbell(blockers[i], board.consumer[blockers[i]], target + i);
      foreach (raised[i])
        schedule_doorbell(raised[i], board.producer[raised[i]] - 16'd2, target + blockers.size() + i);
      while (host.script_ring.size() > 0)
        @(negedge clk);
      repeat (40) @(negedge clk);

      // one completion on each raised ring
      probes = 0;
      foreach (raised[i]) begin
        int ring;
        ring = raised[i];
        previous.push_back(board.ring_writes[ring]);
        if (order_lane[ring] >= 0) begin
          script(order_lane[ring], sweep_flows[order_lane[ring]][order_entry[ring]], 1);
          probes++;
        end
      end
      wait_scripts();
      traffic[0].rate = 0;
      traffic[0].pool.delete();
      start = cycle;
      written = 0;
      while (written < probes && cycle - start < 2000) begin
        repeat (16) @(negedge clk);
        written = 0;
        foreach (raised[i])
          written += int'(board.ring_writes[raised[i]] - previous[i]);
      end
      wrong = 0;
      foreach (raised[i])
        if (order_lane[raised[i]] >= 0 && board.ring_writes[raised[i]] - previous[i] != 1) begin
          if (wrong < 4)
            fail($sformatf("recompute order in bank %0d: ring %0d, raised behind %0d others, took %0d completions, expected 1",
                           bank, raised[i], blockers.size(), board.ring_writes[raised[i]] - previous[i]));
          wrong++;
        end
      $display("recompute order in bank %0d, %0s half: %0d of %0d raised rings probed", bank,
               upper ? "upper" : "lower", probes, raised.size());

      // the next round's full ring, and the old one emptied
      if (upper) begin
        int next_full;
        next_full = bank + BANKS * (RINGS / BANKS - 1);
        schedule_doorbell(full_ring, board.producer[full_ring], cycle + 2);
        schedule_doorbell(next_full, board.producer[next_full] - 16'd64, cycle + 3);
        repeat (ORDER_SETTLE) @(negedge clk);
      end
    endtask

    task automatic sweep_order();
      longint target;
      order_map();

      // every ring empty, bar a full one at the bottom of each bank
      target = cycle + 2;
      for (int ring = 0; ring < RINGS; ring++)
        schedule_doorbell(ring, board.producer[ring] - (ring < BANKS ? 16'd64 : 16'd0), target + ring);
      while (host.script_ring.size() > 0)
        @(negedge clk);
      repeat (DOORBELL_SETTLE) @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        order_round(bank, 1'b1);
        order_round(bank, 1'b0);
        if (error_count > 0)
          return;
      end
    endtask

    task automatic test_sweep();
      logic [31:0] status;
      logic [31:0] fails;
      logic [31:0] cycles;

      watchdog_cycles = 400000;
      clear_plan();
      sweep_find_flows();

      // the memory test leaves every macro at zero, so each ring needs one write
      set_test_mode(1'b1);
      run_memory_test(1'b0, status, fails, cycles);
      if (status[2] !== 1'b0 || fails !== 32'h0)
        fail($sformatf("memory test failed: status %h, fail bits %h", status, fails));
      set_test_mode(1'b0);
      board.memories_cleared();
      repeat (8) @(negedge clk);
      for (int group = 0; group < 6; group++)
        for (int ring = 0; ring < RINGS; ring++)
          if (sweep_group(ring) == group)
            commit_config(ring, sweep_config(ring));
      for (int lane = 0; lane < LANES; lane++)
        write_register(lane_register(lane, LANE_KEY), 32'(plan_keys[lane]));
      open_lanes();
      sweep_consumer_under_doorbells();

      // A failed step leaves the levels unknown, so the run stops there.
      for (int layout = 0; layout < 2; layout++)
        for (int lane = 0; lane < LANES; lane++) begin
          sweep_program(lane, layout);
          sweep_lane(lane, layout, layout == 0 && lane == 0);
          if (error_count > 0)
            return;
        end

      // mirrors and last levels after rst_n
      // Every ring is at level 3 in every mirror and in its bank before rst_n. The
      // primaries of lanes 1 and 3 are disjoint and are not recomputed between rst_n and
      // their first completion, so only a mirror that kept its level moves one. Doorbells
      // then put every ring at level 3, which only a bank that cleared its last levels
      // broadcasts, and every entry moves to its alternate. Over the four lanes the
      // primaries and the alternates each name every ring, so the low level of the rings
      // that the last doorbells empty is checked on all of them too. The SRAMs keep their
      // contents, so the rings are not programmed again.
      sweep_occupancy(16'd2);
      pulse_core_reset();
      repeat (8) @(negedge clk);
      foreach (sweep_select[lane, e])
        sweep_select[lane][e] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        write_register(lane_register(lane, LANE_KEY), 32'(plan_keys[lane]));
      open_lanes();
      for (int lane = 1; lane < LANES; lane += 2)
        sweep_step(lane, 1, 1'b0, "first completion after rst_n", 1, 1'b1);
      sweep_occupancy(16'd2);
      for (int lane = 0; lane < LANES; lane++)
        sweep_step(lane, 1, 1'b0, "level 3 by doorbells after rst_n");
      sweep_occupancy(16'd0);
      for (int lane = 0; lane < LANES; lane++)
        sweep_step(lane, 1, 1'b0, "emptied by doorbells after rst_n");
      if (error_count == 0)
        sweep_order();
      if (error_count == 0)
        drain();
    endtask

    // random mix ---------------------------------------------------------------------------

    task automatic test_mixed();
      longint stop;
      logic [31:0] value;

      watchdog_cycles = 200000;
      plan_basic(4, 6, 8, 16, 24, 16);
      apply_plan();
      open_lanes();
      start_traffic(60, 60, 12);
      stop = cycle + 12000;
      while (cycle < stop) begin
        int lane;
        int choice;
        lane = random_below(LANES);
        choice = random_below(10);
        if (choice < 4) begin
          int e;
          e = 0;
          while (!plan_used[lane][e])
            e++;
          read_register(lane_register(lane, LANE_STATUS), value);
          read_register(bank_register(RING_PROD + 16'(plan_rings[random_below(plan_rings.size())])), value);
          check_register(lane_register(lane, ENTRY + 16'(e)), entry_word(plan_primary[lane][e],
                         plan_alternate[lane][e]), 32'h03FF_03FF);
          read_register(lane_register(lane, ENTRY_STATE + 16'(e)), value);
        end else if (choice < 6) begin
          int bank;
          bank = random_below(BANKS);
          sink[bank].hold = 1'b1;
          repeat (50 + random_below(250)) @(negedge clk);
          sink[bank].hold = 1'b0;
        end else if (choice < 8) begin
          int e;
          e = random_below(ENTRIES);
          if (plan_used[lane][e]) begin
            int swap;
            swap = plan_primary[lane][e];
            plan_primary[lane][e] = plan_alternate[lane][e];
            plan_alternate[lane][e] = swap;
            program_entry(lane, e, plan_primary[lane][e], plan_alternate[lane][e]);
          end
        end else if (choice == 8) begin
          for (int b = 0; b < BANKS; b++)
            sink[b].ready_percent = 30 + random_below(71);
          repeat (200) @(negedge clk);
        end else begin
          for (int l = 0; l < LANES; l++)
            traffic[l].rate = 20 + random_below(81);
          repeat (200) @(negedge clk);
        end
      end
      drain();
      $display("mixed: %0d accepted, %0d written, %0d dropped", board.accepted_count,
               board.written_count, board.settled_drops);
    endtask

    // allocator fairness ------------------------------------------------------------------

    // Four rings in every bank and 32 entries on every lane, eight to each bank with two
    // flows each. A lane's pool then decides which bank it waits on. The rings sit at even
    // indices, so that no two share an index word and the order seen is the allocator's alone.
    // A test that needs fewer flows can ask for four entries to each bank, which still puts
    // one entry of every lane on each ring and halves the table writes.
    function automatic int fairness_ring(int bank, int k);
      return BANKS * 2 * (k % 4) + bank;
    endfunction

    task automatic setup_fairness(output logic [23:0] bank_flows[LANES][BANKS][$], input int entries = 8);
      clear_plan();
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < BANKS; bank++)
          plan_ring(fairness_ring(bank, k),
                    ring_config(ring_base(fairness_ring(bank, k)), 15, 1'b1, 31, 31, 31));
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_flows[lane][bank].delete();
          for (int k = 0; k < entries; k++) begin
            logic [23:0] flow;
            int entry;
            flow = fresh_flow(lane);
            entry = int'(toeplitz(plan_keys[lane], flow));
            plan_entry(lane, entry, fairness_ring(bank, k), fairness_ring(bank, k + 1));
            bank_flows[lane][bank].push_back(flow);
            bank_flows[lane][bank].push_back(find_flow(plan_keys[lane], entry));
          end
        end
      apply_plan(1'b1);
      open_lanes();
    endtask

    // Checks the order in which one bank wrote the records of the lanes in `waiting`, which
    // offered to it alone in every cycle. Round robin gives every waiting lane one turn between
    // two turns of another. Lanes in `beside` sent to every bank, and their turns on this bank
    // are left out of the order.
    function automatic void check_turns(string test, int bank, bit [LANES-1:0] waiting,
                                        bit [LANES-1:0] beside, int window, int turns[$],
                                        output int spread, output int worst_wait);
      int count[LANES];
      int since[LANES][LANES];
      bit granted[LANES];
      int most;
      int least;
      int shared;
      int wrong;
      string name;
      string others;
      string counts;

      for (int lane = 0; lane < LANES; lane++) begin
        count[lane] = 0;
        granted[lane] = 1'b0;
        for (int other = 0; other < LANES; other++)
          since[lane][other] = 0;
      end
      worst_wait = 0;
      wrong = 0;
      foreach (turns[i]) begin
        int lane;
        lane = turns[i];
        count[lane]++;
        if (beside[lane])
          continue;
        if (!waiting[lane]) begin
          fail($sformatf("bank %0d wrote a record of lane %0d, which offered nothing", bank, lane));
          continue;
        end
        if (granted[lane])
          for (int other = 0; other < LANES; other++) begin
            if (other == lane || !waiting[other])
              continue;
            if (since[lane][other] > worst_wait)
              worst_wait = since[lane][other];
            if (since[lane][other] > 1) begin
              if (wrong < 4)
                fail($sformatf("bank %0d granted lane %0d %0d times between two grants of lane %0d (turn %0d of the window)",
                               bank, other, since[lane][other], lane, i));
              wrong++;
            end
          end
        granted[lane] = 1'b1;
        for (int other = 0; other < LANES; other++)
          since[lane][other] = 0;
        for (int other = 0; other < LANES; other++)
          if (other != lane)
            since[other][lane]++;
      end

      // shares over the window
      name = "";
      others = "";
      counts = "";
      most = 0;
      least = turns.size();
      shared = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (beside[lane])
          others = {others, $sformatf("%0d", lane)};
        if (waiting[lane]) begin
          name = {name, $sformatf("%0d", lane)};
          counts = {counts, $sformatf(" %0d", count[lane])};
          shared += count[lane];
          if (count[lane] > most)
            most = count[lane];
          if (count[lane] < least)
            least = count[lane];
        end
      end
      if (others != "")
        others = {" beside ", others};
      spread = most - least;
      $display("%s lanes %s on bank %0d%s: records%s, worst wait %0d", test, name, bank, others,
               counts, worst_wait);
      if (turns.size() < window / 2)
        fail($sformatf("bank %0d wrote only %0d records in %0d cycles for lanes %s%s",
                       bank, turns.size(), window, name, others));
      if (spread > 1)
        fail($sformatf("bank %0d shared %0d grants unevenly among waiting lanes %s%s:%s",
                       bank, shared, name, others, counts));
    endfunction

    task automatic test_fairness();
      logic [23:0] bank_flows[LANES][BANKS][$];
      int subset;
      longint drops;

      watchdog_cycles = 200000;
      drops = board.settled_drops;
      setup_fairness(bank_flows);
      subset = 0;
      for (int lanes = 0; lanes < 1 << LANES; lanes++) begin
        bit [LANES-1:0] waiting;
        int bank;
        int turns[$];
        int spread;
        int worst_wait;
        waiting = LANES'(lanes);
        if ($countones(waiting) < 2)
          continue;
        bank = subset % BANKS;
        subset++;

        // every lane of the subset offers to one bank in every cycle
        for (int lane = 0; lane < LANES; lane++) begin
          traffic[lane].pool.delete();
          if (waiting[lane])
            traffic[lane].pool = bank_flows[lane][bank];
        end
        start_traffic(100, 100, 0);
        repeat (FAIRNESS_WARMUP) @(negedge clk);
        board.clear_log(bank);
        board.lane_log = 1'b1;
        repeat (FAIRNESS_WINDOW) @(negedge clk);
        board.lane_log = 1'b0;
        turns = board.written_lanes[bank];
        check_turns("fairness", bank, waiting, '0, FAIRNESS_WINDOW, turns, spread, worst_wait);
        if (spread > fairness_spread)
          fairness_spread = spread;
        if (worst_wait > fairness_wait)
          fairness_wait = worst_wait;
        drain();
      end
      $display("FIGURE fairness_worst_spread %0d", fairness_spread);
      $display("FIGURE fairness_worst_wait %0d", fairness_wait);
      if (board.settled_drops != drops)
        fail($sformatf("%0d completions dropped in the fairness test", board.settled_drops - drops));
    endtask

    // Stops the traffic and waits until the block has written all it accepted, so that the
    // next case starts from empty queues. A full drain reads twelve registers over the ring and
    // takes about as long as a case, so the cross test reads the drop counters once, at its end.
    task automatic empty_queues();
      stop_traffic();
      while (board.outstanding.num() > 0 && cycle - board.last_write_cycle < 300)
        @(negedge clk);
    endtask

    // Two or three lanes offer to one bank alone while the others offer to every bank, with
    // one flow on each of the sixteen rings. Every grant the bank gives, including those that
    // complete the matching, must keep the round among the lanes that wait on it alone.
    // No doorbells are sent, so a ring gathers at most about 11,000 records over the 40 cases,
    // well below its first threshold.
    task automatic test_fairness_cross();
      logic [23:0] bank_flows[LANES][BANKS][$];
      logic [23:0] every_bank[LANES][$];
      int spread_worst;
      int wait_worst;
      longint drops;

      watchdog_cycles = cycle + 150000;
      drops = board.settled_drops;
      setup_fairness(bank_flows);
      for (int lane = 0; lane < LANES; lane++) begin
        every_bank[lane].delete();
        for (int bank = 0; bank < BANKS; bank++)
          for (int k = 0; k < 4; k++)
            every_bank[lane].push_back(bank_flows[lane][bank][2 * k]);
      end

      // pairs first, then triples, each on every bank
      spread_worst = 0;
      wait_worst = 0;
      for (int size = 2; size <= 3; size++)
        for (int lanes = 0; lanes < 1 << LANES; lanes++) begin
          bit [LANES-1:0] alone;
          alone = LANES'(lanes);
          if ($countones(alone) != size)
            continue;
          for (int bank = 0; bank < BANKS; bank++) begin
            int turns[$];
            int spread;
            int worst_wait;
            for (int lane = 0; lane < LANES; lane++)
              if (alone[lane])
                traffic[lane].pool = bank_flows[lane][bank];
              else
                traffic[lane].pool = every_bank[lane];
            start_traffic(100, 100, 0);
            repeat (FAIRNESS_WARMUP) @(negedge clk);
            board.clear_log(bank);
            board.lane_log = 1'b1;
            repeat (FAIRNESS_WINDOW) @(negedge clk);
            board.lane_log = 1'b0;
            turns = board.written_lanes[bank];
            check_turns("fairness_cross", bank, alone, ~alone, FAIRNESS_WINDOW, turns, spread, worst_wait);
            if (spread > spread_worst)
              spread_worst = spread;
            if (worst_wait > wait_worst)
              wait_worst = worst_wait;
            empty_queues();
          end
        end
      drain();
      $display("FIGURE fairness_cross_worst_spread %0d", spread_worst);
      $display("FIGURE fairness_cross_worst_wait %0d", wait_worst);
      if (board.settled_drops != drops)
        fail($sformatf("%0d completions dropped in the cross fairness test", board.settled_drops - drops));
    endtask

    // grant order after a rest ---------------------------------------------------------------

    task automatic wait_writes(int bank, int count, string what);
      longint start;
      start = cycle;
      while (board.written_lanes[bank].size() < count && cycle - start < 200)
        @(negedge clk);
      if (board.written_lanes[bank].size() < count)
        fail($sformatf("bank %0d wrote %0d of %0d records within 200 cycles (%s)",
                       bank, board.written_lanes[bank].size(), count, what));
    endtask

    // Each bank in turn takes sets of one to four lanes, one completion from each lane of a
    // set in one cycle, with a rest between sets. The lane pipelines have the same length, so
    // a set requests the bank in one cycle and must be written in turn from the lane after
    // the last one written, however long the bank was idle. The first set after the reset
    // starts from lane 0.
    task automatic test_grant_order();
      logic [23:0] bank_flows[LANES][BANKS][$];
      int cases;
      int wrong;
      longint drops;

      watchdog_cycles = cycle + 60000;
      drops = board.settled_drops;
      setup_fairness(bank_flows);
      board.lane_log = 1'b1;
      cases = 0;
      wrong = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        int last;
        last = LANES - 1;
        board.clear_log(bank);
        for (int i = 0; i < GRANT_ORDER_SETS; i++) begin
          bit [LANES-1:0] set;
          int expected[$];
          int turns[$];
          longint target;
          set = LANES'(1 + random_below((1 << LANES) - 1));
          target = cycle + 2;
          for (int step = 1; step <= LANES; step++) begin
            int lane;
            lane = (last + step) % LANES;
            if (set[lane]) begin
              script(lane, bank_flows[lane][bank][random_below(16)], 1, target);
              expected.push_back(lane);
            end
          end
          wait_writes(bank, expected.size(), $sformatf("lanes %b after lane %0d", set, last));
          turns = board.written_lanes[bank];
          board.clear_log(bank);
          if (turns != expected) begin
            if (wrong < 8)
              fail($sformatf("bank %0d wrote lanes %p after lane %0d and a rest, expected %p",
                             bank, turns, last, expected));
            wrong++;
          end
          if (turns.size() > 0)
            last = turns[$];
          cases++;
          repeat (random_below(8)) @(negedge clk);
        end
      end
      board.lane_log = 1'b0;
      drain();
      $display("grant_order: %0d sets, %0d out of order", cases, wrong);
      if (board.settled_drops != drops)
        fail($sformatf("%0d completions dropped in the grant order test", board.settled_drops - drops));
    endtask

    // allocator under load ----------------------------------------------------------------------

    // Every lane offers in every cycle, to a few banks that change every 10 to 60 cycles, and
    // some phases send most lanes to one bank. Lanes then hold completions for several banks
    // at once, which is when the allocator needs its later rounds. The scoreboard checks every
    // record, so a bank paired twice in one cycle shows as a lost or corrupted write.
    task automatic test_alloc_stress();
      logic [23:0] bank_flows[LANES][BANKS][$];
      int cycles;
      int phases;
      longint start;
      longint written;
      longint drops;

      if (!$value$plusargs("stress_cycles=%d", cycles))
        cycles = STRESS_CYCLES;
      watchdog_cycles = cycle + 3 * longint'(cycles) + 40000;
      drops = board.settled_drops;
      setup_fairness(bank_flows);
      written = board.written_count;
      start = cycle;
      phases = 0;

      // The sixteen rings hold about 150,000 cycles of this traffic, so a longer run has the
      // host return slots with a doorbell every 64 writes.
      start_traffic(100, 100, cycles > 100000 ? 64 : 0);
      while (cycle - start < cycles) begin
        int crowded;
        crowded = random_below(2) == 0 ? int'(random_below(BANKS)) : -1;
        for (int lane = 0; lane < LANES; lane++) begin
          bit [BANKS-1:0] banks;
          banks = '0;
          for (int count = 1 + random_below(BANKS); count > 0; count--)
            banks[random_below(BANKS)] = 1'b1;
          if (crowded >= 0 && random_below(4) != 0)
            banks[crowded] = 1'b1;
          traffic[lane].pool.delete();
          for (int bank = 0; bank < BANKS; bank++)
            if (banks[bank])
              for (int k = 0; k < bank_flows[lane][bank].size(); k++)
                traffic[lane].pool.push_back(bank_flows[lane][bank][k]);
        end
        phases++;
        repeat (10 + random_below(51)) @(negedge clk);
      end
      drain();
      $display("FIGURE alloc_stress_records %0d", board.written_count - written);
      $display("alloc_stress: %0d phases over %0d cycles, %0.3f records per cycle with the drain",
               phases, cycles, real'(board.written_count - written) / real'(cycles));
      if (board.settled_drops != drops)
        fail($sformatf("%0d completions dropped in the allocator stress test", board.settled_drops - drops));
    endtask

    // starved lane ---------------------------------------------------------------------------

    function automatic completion find_outstanding(int lane, logic [23:0] flow);
      foreach (board.outstanding[number])
        if (board.outstanding[number].lane == lane && board.outstanding[number].flow == flow)
          return board.outstanding[number];
      return null;
    endfunction

    // Two lanes offer to one bank alone in every cycle, a third sends to two or three other
    // banks and the fourth is idle. The third lane's hosts hold their writes at first, so that
    // it keeps completions for all of its banks once they are ready again. A fixed number of
    // cycles after that (the offset) it offers a single completion to the crowded bank, which
    // must be written within the bound. The allocator's pointers can run in a loop of a few
    // cycles here, and whether that completion is granted then depends on the cycle it
    // arrives in, so each case is swept over consecutive offsets. The lane roles rotate with
    // the bank and the number of other banks. No doorbells are sent. Even if every case timed
    // out, a ring would gather fewer than 20,000 records, below its first threshold.
    task automatic test_starve_cross();
      logic [23:0] bank_flows[LANES][BANKS][$];
      int worst_latency;
      int worst_others;
      int cases;
      int late;
      longint drops;

      watchdog_cycles = cycle + 2 * BANKS * STARVE_OFFSETS *
                        (STARVE_BACKLOG + STARVE_STEADY + STARVE_OFFSETS + STARVE_TIMEOUT + 400) + 40000;
      drops = board.settled_drops;
      setup_fairness(bank_flows, 4);
      board.lane_log = 1'b1;
      worst_latency = 0;
      worst_others = 0;
      cases = 0;
      late = 0;
      for (int bank = 0; bank < BANKS; bank++)
        for (int count = 2; count <= 3; count++) begin
          int role;
          int wide;
          int idle;
          bit [BANKS-1:0] banks;
          int alone[$];

          // lane roles and the wide lane's banks
          role = 2 * bank + count - 2;
          wide = (role + 1) % LANES;
          idle = (wide + 1 + (role + 1) % 3) % LANES;
          alone.delete();
          for (int lane = 0; lane < LANES; lane++)
            if (lane != wide && lane != idle)
              alone.push_back(lane);
          banks = ~(BANKS'(1) << bank);
          if (count == 2)
            banks[(bank + 1 + (bank + 1) % 3) % BANKS] = 1'b0;

          for (int offset = STARVE_STEADY; offset < STARVE_STEADY + STARVE_OFFSETS; offset++) begin
            completion item;
            logic [23:0] flow;
            longint start;
            int position;
            int latency;
            int others;
            bit in_time;
            string name;

            name = $sformatf("bank %0d, lanes %0d and %0d alone, lane %0d on %0d other banks, offset %0d",
                             bank, alone[0], alone[1], wide, count, offset);
            for (int lane = 0; lane < LANES; lane++) begin
              traffic[lane].pool.delete();
              if (lane == wide) begin
                for (int other = 0; other < BANKS; other++)
                  if (banks[other])
                    for (int k = 0; k < bank_flows[lane][other].size(); k++)
                      traffic[lane].pool.push_back(bank_flows[lane][other][k]);
              end else if (lane != idle) begin
                traffic[lane].pool = bank_flows[lane][bank];
              end
            end

            // backlog on the wide lane, then every host ready
            start_traffic(100, 100, 0);
            foreach (sink[other])
              sink[other].hold = banks[other];
            repeat (STARVE_BACKLOG) @(negedge clk);
            foreach (sink[other])
              sink[other].hold = 1'b0;
            repeat (offset) @(negedge clk);

            // the one completion to the crowded bank
            for (int other = 0; other < BANKS; other++)
              board.clear_log(other);
            flow = bank_flows[wide][bank][random_below(bank_flows[wide][bank].size())];
            script(wide, flow, 1);
            item = null;
            cases++;
            start = cycle;
            while (cycle - start < STARVE_TIMEOUT && (item == null || board.outstanding.exists(item.number))) begin
              @(negedge clk);
              if (item == null)
                item = find_outstanding(wide, flow);
            end
            if (item == null) begin
              fail($sformatf("starve_cross %s: the completion was not accepted within %0d cycles",
                             name, STARVE_TIMEOUT));
              empty_queues();
              continue;
            end
            in_time = !board.outstanding.exists(item.number);
            if (!in_time) begin
              late++;
              fail($sformatf("starve_cross %s: the completion was not written within %0d cycles",
                             name, STARVE_TIMEOUT));
            end
            empty_queues();

            // latency and the other lanes' records written meanwhile
            position = -1;
            for (int i = 0; i < board.written_lanes[bank].size(); i++)
              if (position < 0 && board.written_lanes[bank][i] == wide)
                position = i;
            if (position < 0) begin
              fail($sformatf("starve_cross %s: the completion was never written", name));
              continue;
            end
            latency = int'(board.written_cycles[bank][position] - item.accepted);
            others = 0;
            for (int i = 0; i < position; i++)
              if (board.written_cycles[bank][i] >= item.accepted)
                others++;
            $display("starve_cross %s: %0d cycles, %0d records of other lanes", name, latency, others);
            if (latency > worst_latency)
              worst_latency = latency;
            if (others > worst_others)
              worst_others = others;
            if (in_time && latency > IDLE_LATENCY + ALLOC_WAIT_GRANTS)
              fail($sformatf("starve_cross %s: written after %0d cycles, bound %0d", name, latency,
                             IDLE_LATENCY + ALLOC_WAIT_GRANTS));
          end
        end
      board.lane_log = 1'b0;
      drain();
      $display("FIGURE starve_cross_worst_latency %0d", worst_latency);
      $display("FIGURE starve_cross_worst_others %0d", worst_others);
      $display("starve_cross: %0d cases, %0d not written within %0d cycles", cases, late, STARVE_TIMEOUT);
      if (board.settled_drops != drops)
        fail($sformatf("%0d completions dropped in the starved lane test", board.settled_drops - drops));
    endtask

    // The wide lane sends to two or three banks in every cycle, and each of those banks also
    // serves a lane of its own that offers to it alone. Their hosts hold the writes at first,
    // so that the wide lane keeps completions for all of its banks. A fixed number of cycles
    // after the hosts are ready again (the offset), the wide lane offers one completion to the
    // fourth bank, which no other lane sends to and which can grant it in every cycle. The
    // allocator can fall into a loop of two or three cycles here, so every set of roles is
    // tried at consecutive offsets. The lane of its own of bank b follows from a rotation (two
    // other banks) or a reflection (three) that takes the idle bank to the wide lane, so the
    // roles turn with the idle bank.
    //
    // The queues are emptied only when the roles change and after a time-out. The next offset
    // holds the hosts again, which finds the queues still full and so keeps the backlog. Each
    // bank has one ring, and no doorbells are sent, but even if every offset timed out a ring
    // would gather fewer than 16,000 records, below its first threshold.
    task automatic test_starve_idle();
      logic [23:0] flows[LANES][BANKS];
      int worst_latency;
      int cases;
      int late;
      int lost;
      longint drops;

      watchdog_cycles = cycle + 2 * BANKS * STARVE_IDLE_OFFSETS *
                        (STARVE_IDLE_BACKLOG + STARVE_IDLE_STEADY + STARVE_IDLE_OFFSETS + STARVE_IDLE_TIMEOUT + 200) + 40000;
      drops = board.settled_drops;

      // ring b in bank b, one entry of every lane on each
      clear_plan();
      for (int bank = 0; bank < BANKS; bank++)
        plan_ring(bank, ring_config(ring_base(bank), 15, 1'b1, 31, 31, 31));
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++) begin
          flows[lane][bank] = fresh_flow(lane);
          plan_entry(lane, int'(toeplitz(plan_keys[lane], flows[lane][bank])), bank, bank);
        end
      apply_plan(1'b1);
      open_lanes();

      board.lane_log = 1'b1;
      worst_latency = 0;
      cases = 0;
      late = 0;
      lost = 0;
      for (int idle = 0; idle < BANKS; idle++)
        for (int count = 2; count <= 3; count++) begin
          int wide;
          int own[BANKS];
          bit [BANKS-1:0] banks;
          string roles;

          // lane roles and the wide lane's banks
          wide = (3 * idle + count) % LANES;
          banks = ~(BANKS'(1) << idle);
          if (count == 2)
            banks[(idle + 3 - idle % 2) % BANKS] = 1'b0;
          roles = "";
          for (int lane = 0; lane < LANES; lane++)
            traffic[lane].pool.delete();
          for (int bank = 0; bank < BANKS; bank++) begin
            if (count == 2)
              own[bank] = (bank + wide - idle + LANES) % LANES;
            else
              own[bank] = (wide + idle - bank + LANES) % LANES;
            if (banks[bank]) begin
              traffic[own[bank]].pool.push_back(flows[own[bank]][bank]);
              traffic[wide].pool.push_back(flows[wide][bank]);
              roles = {roles, $sformatf(", lane %0d on bank %0d", own[bank], bank)};
            end
          end

          for (int offset = STARVE_IDLE_STEADY; offset < STARVE_IDLE_STEADY + STARVE_IDLE_OFFSETS; offset++) begin
            completion item;
            longint start;
            int latency;
            string name;

            // backlog on the wide lane, then every host ready
            name = $sformatf("idle bank %0d, lane %0d on %0d banks%s, offset %0d",
                             idle, wide, count, roles, offset);
            start_traffic(100, 100, 0);
            foreach (sink[bank])
              sink[bank].hold = banks[bank];
            repeat (STARVE_IDLE_BACKLOG) @(negedge clk);
            foreach (sink[bank])
              sink[bank].hold = 1'b0;
            repeat (offset) @(negedge clk);

            // the one completion to the idle bank
            board.clear_log(idle);
            script(wide, flows[wide][idle], 1);
            item = null;
            cases++;
            start = cycle;
            while (cycle - start < STARVE_IDLE_TIMEOUT && (item == null || board.outstanding.exists(item.number))) begin
              @(negedge clk);
              if (item == null)
                item = find_outstanding(wide, flows[wide][idle]);
            end
            if (item == null || board.outstanding.exists(item.number)) begin
              if (item == null)
                fail($sformatf("starve_idle %s: the completion was not accepted within %0d cycles",
                               name, STARVE_IDLE_TIMEOUT));
              else
                fail($sformatf("starve_idle %s: the completion was not written within %0d cycles",
                               name, STARVE_IDLE_TIMEOUT));
              late++;
              lost++;
              empty_queues();
              continue;
            end

            // latency on the idle bank, which writes nothing else
            if (board.written_lanes[idle].size() != 1 || board.written_lanes[idle][0] != wide) begin
              fail($sformatf("starve_idle %s: bank %0d wrote %0d records, expected the one of lane %0d",
                             name, idle, board.written_lanes[idle].size(), wide));
              continue;
            end
            latency = int'(board.written_cycles[idle][0] - item.accepted);
            $display("starve_idle %s: %0d cycles", name, latency);
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency > IDLE_LATENCY + ALLOC_TURNED_GRANTS) begin
              late++;
              fail($sformatf("starve_idle %s: written after %0d cycles, bound %0d", name, latency,
                             IDLE_LATENCY + ALLOC_TURNED_GRANTS));
            end
          end
          empty_queues();
        end
      board.lane_log = 1'b0;
      drain();
      $display("FIGURE starve_idle_worst_latency %0d", worst_latency);
      $display("starve_idle: %0d cases, %0d later than %0d cycles (%0d of them not written within %0d)",
               cases, late, IDLE_LATENCY + ALLOC_TURNED_GRANTS, lost, STARVE_IDLE_TIMEOUT);
      if (board.settled_drops != drops)
        fail($sformatf("%0d completions dropped in the idle bank test", board.settled_drops - drops));
    endtask

    // rate with paired index words ----------------------------------------------------------

    // Rings 0 to 31 are indices 0 to 7 of every bank, so each bank's traffic falls on four
    // producer words and four consumer words, two rings to a word.
    task automatic test_paired_rate();
      real rate;
      longint per_bank[BANKS];
      longint drops;

      watchdog_cycles = 400000;
      for (int draw = 0; draw < PAIRED_DRAWS; draw++) begin
        clear_plan();
        for (int ring = 0; ring < 32; ring++)
          plan_ring(ring, ring_config(ring_base(ring), 12, 1'b1, 31, 31, 31));
        for (int lane = 0; lane < LANES; lane++) begin
          for (int entry = 0; entry < ENTRIES; entry++) begin
            int bank;
            bank = entry % BANKS;
            plan_entry(lane, entry, BANKS * random_below(8) + bank, BANKS * random_below(8) + bank);
          end
          while (plan_pool[lane].size() < 4096)
            plan_pool[lane].push_back(24'(random32()));
        end
        apply_plan(1'b1);
        open_lanes();
        drops = board.settled_drops;

        start_traffic(100, 100, 8);
        repeat (1000) @(negedge clk);
        measure(20000, rate, per_bank);
        $display("paired draw %0d: %0.3f completions per cycle, per bank %0d %0d %0d %0d",
                 draw, rate, per_bank[0], per_bank[1], per_bank[2], per_bank[3]);
        if (rate < paired_worst)
          paired_worst = rate;
        if (rate < 3.5)
          fail($sformatf("sustained rate %0.3f completions per cycle on rings 0 to 31 (draw %0d) is below 3.5",
                         rate, draw));
        drain();
        if (board.settled_drops != drops)
          fail($sformatf("%0d completions dropped on rings 0 to 31", board.settled_drops - drops));
        pulse_core_reset();
      end
      $display("FIGURE paired_completions_per_cycle %0.3f", paired_worst);
    endtask

    // A comma list runs its tests in turn, with a core reset between them, so that
    // the bench stays within the sign-off command's number of runs.
    task automatic run();
      string names[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      initial_reset();
      foreach (names[i]) begin
        if (i > 0)
          pulse_core_reset();
        run_one(names[i]);
      end
    endtask

    task automatic run_one(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "move": test_move();
        "full": test_full();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_both": test_reset_both();
        "mbist": test_mbist();
        "mixed": test_mixed();
        "sweep": test_sweep();
        "fairness": test_fairness();
        "fairness_cross": test_fairness_cross();
        "paired_rate": test_paired_rate();
        "grant_order": test_grant_order();
        "alloc_stress": test_alloc_stress();
        "starve_cross": test_starve_cross();
        "starve_idle": test_starve_idle();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // main ---------------------------------------------------------------------------------

  runner bench;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    create_bench();
    bench = new();
    bench.run();
    $display("test %s: %0d completions accepted, %0d written, %0d dropped, %0d cycles",
             test_name, board.accepted_count, board.written_count, board.settled_drops, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
