// Reference model and scoreboard of the Firebug-CQD testbench
`timescale 1ns/1ps
package cqd_ref_pkg;

  import cqd_pkg::*;

  // register offsets
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] PARAMS = 16'h0001;
  localparam logic [15:0] BIST_CTRL = 16'h0010;
  localparam logic [15:0] BIST_STATUS = 16'h0011;
  localparam logic [15:0] BIST_FAIL = 16'h0012;
  localparam logic [15:0] BIST_CYCLES = 16'h0013;
  localparam logic [15:0] LANE_CTRL = 16'h0000;
  localparam logic [15:0] LANE_KEY = 16'h0001;
  localparam logic [15:0] LANE_STATUS = 16'h0002;
  localparam logic [15:0] ENTRY = 16'h0100;
  localparam logic [15:0] ENTRY_STATE = 16'h0200;
  localparam logic [15:0] RING_CFG_LO = 16'h0000;
  localparam logic [15:0] RING_CFG_HI = 16'h0400;
  localparam logic [15:0] RING_PROD = 16'h0800;
  localparam logic [15:0] RING_CONS = 16'h0C00;
  localparam logic [15:0] DROP_FULL = 16'h1000;
  localparam logic [15:0] DROP_DISABLED = 16'h1004;

  // expected outcome of a register access
  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // run state shared by the bench modules
  int error_count = 0;
  longint cycle = 0;
  bit outputs_checked = 1'b0;
  bit lanes_closed = 1'b0;
  bit banks_closed = 1'b0;
  bit core_resetting = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // random numbers, one stream seeded from +seed
  function automatic int unsigned random32();
    return $urandom;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // register addresses
  function automatic logic [19:0] root_register(logic [15:0] offset);
    return {4'd0, offset};
  endfunction

  function automatic logic [19:0] lane_register(int lane, logic [15:0] offset);
    return {4'(lane + 1), offset};
  endfunction

  function automatic logic [19:0] bank_register(logic [15:0] offset);
    return {4'd5, offset};
  endfunction

  function automatic logic [31:0] entry_word(int primary, int alternate);
    return {6'd0, 10'(alternate), 6'd0, 10'(primary)};
  endfunction

  // Toeplitz hash, flow bit 23 against the key's top window
  function automatic logic [7:0] toeplitz(logic [30:0] key, logic [23:0] flow);
    logic [7:0] hash;
    hash = '0;
    for (int i = 0; i < FLOW_W; i++)
      if (flow[FLOW_W - 1 - i])
        hash ^= key[30 - i -: 8];
    return hash;
  endfunction

  // ring configuration word
  function automatic logic [63:0] ring_config(logic [43:0] base, int log2_size, bit enable,
                                              int t1, int t2, int t3);
    logic [63:0] word;
    word = '0;
    word[CFG_BASE_LSB +: CFG_BASE_W] = base;
    word[CFG_LOG2_LSB +: 4] = 4'(log2_size);
    word[CFG_ENABLE_BIT] = enable;
    word[CFG_T1_LSB +: THRESHOLD_W] = 5'(t1);
    word[CFG_T2_LSB +: THRESHOLD_W] = 5'(t2);
    word[CFG_T3_LSB +: THRESHOLD_W] = 5'(t3);
    return word;
  endfunction

  function automatic bit ring_enabled(logic [63:0] word);
    int log2_size;
    log2_size = int'(word[CFG_LOG2_LSB +: 4]);
    return word[CFG_ENABLE_BIT] === 1'b1 && log2_size >= 6 && log2_size <= 15;
  endfunction

  function automatic int ring_size(logic [63:0] word);
    return 1 << int'(word[CFG_LOG2_LSB +: 4]);
  endfunction

  function automatic int ring_level(logic [63:0] word, logic [15:0] producer, logic [15:0] consumer);
    logic [15:0] occupancy;
    int scaled;
    int level;
    if (!ring_enabled(word))
      return 0;
    occupancy = producer - consumer;
    scaled = int'(occupancy) >> (int'(word[CFG_LOG2_LSB +: 4]) - 5);
    level = 0;
    if (scaled >= int'(word[CFG_T1_LSB +: THRESHOLD_W]))
      level++;
    if (scaled >= int'(word[CFG_T2_LSB +: THRESHOLD_W]))
      level++;
    if (scaled >= int'(word[CFG_T3_LSB +: THRESHOLD_W]))
      level++;
    return level;
  endfunction

  // One completion, tagged in its own data with a sequence number, lane and flow.
  class completion;
    int unsigned number;
    int lane;
    logic [23:0] flow;
    logic [127:0] data;
    int rings[$];
    longint accepted;
  endclass

  // what one lane offers
  class lane_traffic;
    int rate = 0;
    logic [23:0] pool[$];
    logic [23:0] script_flow[$];
    longint script_edge[$];
    bit withdraw = 1'b0;
    bit offering = 1'b0;
    bit offering_script = 1'b0;
    longint accepted = 0;
    longint last_accept = -1;
  endclass

  // how one host port answers
  class bank_sink;
    int ready_percent = 100;
    bit hold = 1'b0;
    longint written = 0;
    longint last_write = -1;
  endclass

  // doorbell plan of the host
  class doorbell_plan;
    int every_writes = 0;
    bit every_cycle = 1'b0;
    int ring_list[$];
    int script_ring[$];
    logic [15:0] script_index[$];
    longint script_edge[$];
    longint sent = 0;
  endclass

  // The scoreboard keeps what software programmed and what the host has seen. Every ring
  // write is matched to an accepted completion by its sequence number and checked against
  // the slot that the model's producer index gives, on one of the rings that the entry
  // named when the completion was accepted.
  class scoreboard;

    // rings as programmed and as seen by the host
    logic [63:0] ring_word[RINGS];
    logic [15:0] producer[RINGS];
    logic [15:0] consumer[RINGS];
    longint ring_writes[RINGS];
    logic [31:0] staging;
    bit staging_known = 1'b0;

    // lane tables
    logic [30:0] key[LANES];
    bit lane_enabled[LANES];
    int primary[LANES][ENTRIES];
    int alternate[LANES][ENTRIES];
    bit entry_known[LANES][ENTRIES];

    // table write that may or may not have landed yet
    int change_lane = -1;
    bit change_key = 1'b0;
    int change_entry = 0;
    logic [31:0] change_value = '0;

    // completions in flight
    int unsigned next_number = 1;
    completion outstanding[int unsigned];
    int unsigned last_number[logic [25:0]];
    longint accepted_count = 0;
    longint written_count = 0;
    longint settled_drops = 0;
    longint bank_writes[BANKS];
    logic [31:0] drop_known[2 * BANKS];
    int max_latency = -1;
    int last_latency = -1;
    int written_since_doorbell = 0;
    int recent_rings[$];
    longint last_write_cycle = 0;

    // lane of each ring write and the cycle it was offered to the host, in port order, while
    // lane_log is set
    bit lane_log = 1'b0;
    int written_lanes[BANKS][$];
    longint written_cycles[BANKS][$];

    // producer index written behind completions that are still on their way to the host
    int jump_ring = -1;
    longint jump_after = 0;
    logic [15:0] jump_value = '0;

    function new();
      for (int r = 0; r < RINGS; r++) begin
        ring_word[r] = '0;
        producer[r] = '0;
        consumer[r] = '0;
        ring_writes[r] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        key[lane] = '0;
        lane_enabled[lane] = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          primary[lane][e] = 0;
          alternate[lane][e] = 0;
          entry_known[lane][e] = 1'b0;
        end
      end
      staging = '0;
      foreach (bank_writes[b])
        bank_writes[b] = 0;
      foreach (drop_known[i])
        drop_known[i] = '0;
    endfunction

    function automatic completion offer(int lane, logic [23:0] flow);
      completion item;
      item = new();
      item.number = next_number;
      next_number++;
      item.lane = lane;
      item.flow = flow;
      item.data = {item.number, flow, 6'd0, 2'(lane), random32(), random32()};
      item.accepted = -1;
      return item;
    endfunction

    function automatic void add_ring(completion item, int ring);
      foreach (item.rings[i])
        if (item.rings[i] == ring)
          return;
      item.rings.push_back(ring);
    endfunction

    function automatic void add_entry(completion item, logic [30:0] lane_key);
      int entry;
      entry = int'(toeplitz(lane_key, item.flow));
      if (!entry_known[item.lane][entry]) begin
        fail($sformatf("lane %0d accepted flow %h, whose entry %0d was never programmed",
                       item.lane, item.flow, entry));
        return;
      end
      add_ring(item, primary[item.lane][entry]);
      add_ring(item, alternate[item.lane][entry]);
      if (change_lane == item.lane && !change_key && change_entry == entry) begin
        add_ring(item, int'(change_value[9:0]));
        add_ring(item, int'(change_value[25:16]));
      end
    endfunction

    // The transfer happens at edge `edge`; the rings are those the tables allow then.
    function automatic void accept(completion item, longint transfer_edge);
      item.accepted = transfer_edge;
      add_entry(item, key[item.lane]);
      if (change_lane == item.lane && change_key)
        add_entry(item, change_value[30:0]);
      if (!lane_enabled[item.lane])
        fail($sformatf("lane %0d accepted a completion while LANE_CTRL.enable is 0", item.lane));
      outstanding[item.number] = item;
      accepted_count++;
    endfunction

    function automatic logic [47:0] slot_address(int ring);
      logic [43:0] base;
      logic [15:0] mask;
      base = ring_word[ring][CFG_BASE_LSB +: CFG_BASE_W];
      mask = 16'((1 << int'(ring_word[ring][CFG_LOG2_LSB +: 4])) - 1);
      return {base + 44'(producer[ring] & mask), 4'b0};
    endfunction

    function automatic void ring_write(int bank, logic [47:0] address, logic [127:0] data,
                                       longint valid_since);
      int unsigned number;
      completion item;
      int ring;
      logic [15:0] occupancy;
      logic [25:0] flow_key;
      string expected;

      number = data[127:96];
      if (!outstanding.exists(number)) begin
        fail($sformatf("bank %0d wrote a record that is not in flight (number %0d, address %h)",
                       bank, number, address));
        return;
      end
      item = outstanding[number];
      outstanding.delete(number);
      if (lane_log) begin
        written_lanes[bank].push_back(item.lane);
        written_cycles[bank].push_back(valid_since);
      end
      if (data !== item.data)
        fail($sformatf("bank %0d wrote data %h for completion %0d, expected %h",
                       bank, data, number, item.data));

      // ring and slot
      if (jump_ring >= 0 && ring_writes[jump_ring] == jump_after) begin
        producer[jump_ring] = jump_value;
        jump_ring = -1;
      end
      ring = -1;
      expected = "";
      foreach (item.rings[i]) begin
        int candidate;
        candidate = item.rings[i];
        if (candidate % BANKS == bank && ring < 0 && address === slot_address(candidate))
          ring = candidate;
        expected = {expected, $sformatf(" ring %0d at %h", candidate, slot_address(candidate))};
      end
      if (ring < 0) begin
        fail($sformatf("completion %0d of lane %0d flow %h written by bank %0d at %h, expected one of%s",
                       number, item.lane, item.flow, bank, address, expected));
        return;
      end
      if (!ring_enabled(ring_word[ring]))
        fail($sformatf("completion %0d written to disabled ring %0d", number, ring));
      occupancy = producer[ring] - consumer[ring];
      if (int'(occupancy) >= ring_size(ring_word[ring]))
        fail($sformatf("completion %0d written to full ring %0d (producer %h, consumer %h)",
                       number, ring, producer[ring], consumer[ring]));
      producer[ring]++;
      ring_writes[ring]++;

      // order of one flow on one lane
      flow_key = {2'(item.lane), item.flow};
      if (last_number.exists(flow_key) && last_number[flow_key] > number)
        fail($sformatf("flow %h of lane %0d out of order: completion %0d written after %0d",
                       item.flow, item.lane, number, last_number[flow_key]));
      last_number[flow_key] = number;

      last_latency = int'(valid_since - item.accepted);
      if (last_latency > max_latency)
        max_latency = last_latency;
      written_count++;
      last_write_cycle = cycle;
      bank_writes[bank]++;
      written_since_doorbell++;
      recent_rings.push_back(ring);
      if (recent_rings.size() > 64)
        void'(recent_rings.pop_front());
    endfunction

    function automatic void clear_log(int bank);
      written_lanes[bank].delete();
      written_cycles[bank].delete();
    endfunction

    function automatic void producer_jump(int ring, longint after, logic [15:0] value);
      jump_ring = ring;
      jump_after = after;
      jump_value = value;
    endfunction

    function automatic void doorbell(int ring, logic [15:0] index);
      if (ring < RINGS)
        consumer[ring] = index;
    endfunction

    // effect of a register write that was answered without error
    function automatic void register_written(logic [19:0] address, logic [31:0] data);
      int node;
      int offset;
      int ring;
      node = int'(address[19:16]);
      offset = int'(address[15:0]);
      if (node >= 1 && node <= LANES) begin
        if (offset == int'(LANE_CTRL))
          lane_enabled[node - 1] = data[0];
        else if (offset == int'(LANE_KEY))
          key[node - 1] = data[30:0];
        else if (offset >= int'(ENTRY) && offset < int'(ENTRY) + ENTRIES) begin
          primary[node - 1][offset - int'(ENTRY)] = int'(data[9:0]);
          alternate[node - 1][offset - int'(ENTRY)] = int'(data[25:16]);
          entry_known[node - 1][offset - int'(ENTRY)] = 1'b1;
        end
      end else if (node == 5) begin
        ring = offset % 1024;
        case (offset / 1024)
          0: if (ring < RINGS) ring_word[ring] = {staging, data};
          1: if (ring < RINGS) begin
               staging = data;
               staging_known = 1'b1;
             end
          2: if (ring < RINGS) producer[ring] = data[15:0];
          3: if (ring < RINGS) consumer[ring] = data[15:0];
          4: if (offset - int'(DROP_FULL) < 2 * BANKS) drop_known[offset - int'(DROP_FULL)] = data;
          default: ;
        endcase
      end
    endfunction

    // Everything still in flight once the block has drained must have been dropped, and
    // the drop counters must have grown by exactly that number since the last look.
    function automatic void settle(logic [31:0] counters[2 * BANKS]);
      longint grown;
      grown = 0;
      foreach (counters[i]) begin
        grown += longint'(counters[i] - drop_known[i]);
        drop_known[i] = counters[i];
      end
      if (grown != outstanding.num())
        fail($sformatf("%0d completions unaccounted for: %0d accepted, %0d written, drop counters grew by %0d",
                       outstanding.num() - grown, accepted_count, written_count, grown));
      settled_drops += grown;
      outstanding.delete();
    endfunction

    // the same, when only one counter can have moved
    function automatic void settle_counter(int index, logic [31:0] value);
      logic [31:0] counters[2 * BANKS];
      counters = drop_known;
      counters[index] = value;
      settle(counters);
    endfunction

    // rst_n loses whatever was in flight and clears the lanes' registers
    function automatic void core_reset();
      outstanding.delete();
      foreach (key[lane]) begin
        key[lane] = '0;
        lane_enabled[lane] = 1'b0;
      end
      foreach (drop_known[i])
        drop_known[i] = '0;
      change_lane = -1;
      staging_known = 1'b0;
    endfunction

    // a memory test leaves every macro at zero
    function automatic void memories_cleared();
      for (int r = 0; r < RINGS; r++) begin
        ring_word[r] = '0;
        producer[r] = '0;
        consumer[r] = '0;
      end
      for (int lane = 0; lane < LANES; lane++)
        for (int e = 0; e < ENTRIES; e++) begin
          primary[lane][e] = 0;
          alternate[lane][e] = 0;
          entry_known[lane][e] = 1'b0;
        end
    endfunction

  endclass

  // bench-wide objects
  scoreboard board = new();
  lane_traffic traffic[LANES];
  bank_sink sink[BANKS];
  doorbell_plan host = new();

  function automatic void create_bench();
    foreach (traffic[lane])
      traffic[lane] = new();
    foreach (sink[bank])
      sink[bank] = new();
  endfunction

endpackage
