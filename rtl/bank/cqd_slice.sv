// One bank slice: admission check, producer forwarding loop and host address.
// Every cycle one operation (a record, a register access or a recompute) may
// issue and read the consumer and configuration macros, and then the producer
// macro one edge later. Two rings share each producer word, so the two
// operations ahead forward both halves of a word that they will write, and
// an operation that meets one of them skips its read. The loop admits a
// record only while its index differs from the limit, and writes the new
// index back from the loop register. A record takes
// its output queue entry at issue, and every record or recompute broadcasts
// its ring's level when the level has changed.
module cqd_slice
  import cqd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // records
  input  logic         rec_valid,
  input  logic [1:0]   rec_lane,
  input  logic [7:0]   rec_index,
  input  logic [7:0]   rec_entry,
  input  logic [127:0] rec_data,
  output logic         alloc_credit,

  // ring writes and retires
  output logic         rw_valid,
  output logic [47:0]  rw_addr,
  output logic [127:0] rw_data,
  input  logic         rw_ready,
  output logic         ret_valid,
  output logic [1:0]   ret_lane,
  output logic [7:0]   ret_entry,

  // occupancy
  output logic         occ_valid,
  output logic [7:0]   occ_index,
  output logic [1:0]   occ_level,

  // doorbell, registered in the bank
  input  logic         db_valid,
  input  logic [7:0]   db_ring,
  input  logic [15:0]  db_index,

  // register access, held by the bank until acc_done
  input  logic         acc_start,
  input  logic         acc_write,
  input  logic [1:0]   acc_field,
  input  logic [7:0]   acc_ring,
  input  logic [31:0]  acc_wdata,
  input  logic [31:0]  cfg_staging,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  // drops
  output logic         drop_full,
  output logic         drop_disabled,

  // memory test
  input  logic         mbist_mode,
  input  logic         mbist_rst_n,
  input  logic         mbist_valid,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_invert,
  input  logic         mbist_clear,
  output logic [2:0]   mbist_fail
);

  localparam logic [1:0] FIELD_CFG_LO = 2'd0;
  localparam logic [1:0] FIELD_CFG_HI = 2'd1;
  localparam logic [1:0] FIELD_PROD = 2'd2;
  localparam logic [1:0] FIELD_CONS = 2'd3;
  localparam int SLOT_COUNT_W = $clog2(FORCED_SLOT_PERIOD);

  // record head
  logic         head_valid;
  logic [1:0]   head_lane;
  logic [7:0]   head_ring;
  logic [7:0]   head_entry;
  logic [127:0] head_data;
  logic         room;

  // register access state
  logic         access_waiting;
  logic         cons_write_waiting;
  logic         access_cfg_write;
  logic         access_prod_write;
  logic         access_cons_read;
  logic         access_prod_read;

  // consumer write port
  logic         cons_write;
  logic [7:0]   cons_write_ring;
  logic [15:0]  cons_write_index;
  logic         register_cons_write;

  // recompute
  logic         candidate_valid;
  logic [7:0]   candidate_ring;
  logic [1:0]   level_last;

  // issue
  logic [SLOT_COUNT_W-1:0] slot_count;
  logic [1:0]   forced_retry;
  logic         recompute_turn;
  logic         forced;
  logic         forced_take;
  logic         access_go;
  logic         recompute_go;
  logic         access_owner;
  logic         record_ready;
  logic         recompute_ready;
  logic         pick_record;
  logic         pick_access;
  logic         pick_recompute;
  logic         record_blocked;
  logic         access_blocked;
  logic         recompute_blocked;
  logic         issue;
  logic [7:0]   issue_ring;

  // stage A: consumer and configuration data
  logic         a_record;
  logic         a_access;
  logic         a_recompute;
  logic         a_may_write;
  logic         a_prod_read;
  logic [7:0]   a_ring;
  // Only the low 16 bits of each 32-bit slot hold an index.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  cons_word;
  logic [63:0]  prod_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  cfg_word;
  logic [15:0]  cons_index;
  logic [3:0]   a_log2;
  logic [3:0]   a_shift;
  logic         a_enabled;
  logic [15:0]  a_limit;
  logic [THRESHOLD_W-1:0] a_threshold [3];
  logic [15:0]  a_bound [3];
  logic [2:0]   a_zero;
  logic         a_word_one;
  logic         a_word_two;
  logic         a_same_one;
  logic         a_same_two;
  logic [31:0]  a_result;

  // stage B: forwarding loop
  logic         b_record;
  logic         b_access;
  logic         b_recompute;
  logic         b_may_write;
  logic [7:0]   b_ring;
  logic         b_enabled;
  logic [15:0]  b_limit;
  logic [15:0]  b_bound [3];
  logic [2:0]   b_zero;
  logic [3:0]   b_log2;
  logic [43:0]  b_base;
  logic         b_same_one;
  logic         b_partner_one;
  logic         b_same_two;
  logic         b_partner_two;
  logic [31:0]  b_result;
  logic [15:0]  prod_index;
  logic [15:0]  prod_partner;
  logic [15:0]  current;
  logic [15:0]  partner;
  logic         at_limit;
  logic         admit;
  logic         b_prod_write;
  logic [15:0]  next_index;
  logic [15:0]  loop_index;
  logic [15:0]  loop_index_last;
  logic [15:0]  loop_partner;
  logic [15:0]  loop_partner_last;

  // stage C: write back, address and level
  logic         c_record;
  logic         c_recompute;
  logic         c_may_write;
  logic         c_admitted;
  logic         c_write_back;
  logic [7:0]   c_ring;
  logic         c_enabled;
  logic [15:0]  c_bound [3];
  logic [2:0]   c_zero;
  logic [3:0]   c_log2;
  logic [43:0]  c_base;
  logic [14:0]  c_slot;
  logic [14:0]  slot_mask;
  logic [43:0]  host_address;
  // Only the sign of each difference is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  margin [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   above;
  logic [1:0]   level;
  logic         level_changed;

  // record input
  cqd_slice_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_lane(rec_lane),
    .rec_index(rec_index),
    .rec_entry(rec_entry),
    .rec_data(rec_data),
    .head_valid(head_valid),
    .head_lane(head_lane),
    .head_index(head_ring),
    .head_entry(head_entry),
    .head_data(head_data),
    .take(issue && pick_record),
    .alloc_credit(alloc_credit)
  );

  // register access
  assign access_cfg_write = acc_write && (acc_field == FIELD_CFG_LO);
  assign access_prod_write = acc_write && (acc_field == FIELD_PROD);
  assign access_cons_read = (acc_field == FIELD_CONS);
  assign access_prod_read = !acc_write && (acc_field == FIELD_PROD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_waiting <= 1'b0;
      cons_write_waiting <= 1'b0;
    end else begin
      access_waiting <= (acc_start && !(acc_write && (acc_field == FIELD_CONS))) || (access_waiting && !(issue && pick_access));
      cons_write_waiting <= (acc_start && acc_write && (acc_field == FIELD_CONS)) || (cons_write_waiting && db_valid);
    end
  end

  // consumer write port
  // A register write of a consumer index waits for a cycle without a doorbell.
  assign cons_write = db_valid || cons_write_waiting;
  assign cons_write_ring = db_valid ? db_ring : acc_ring;
  assign cons_write_index = db_valid ? db_index : acc_wdata[15:0];
  assign register_cons_write = cons_write_waiting && !db_valid;

  // issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // A forced slot whose owner is held back by a consumer write is tried again
  // in the next two cycles, so a doorbell stream can take at most three slots
  // from the records.
  assign forced = (forced_retry != 2'd0) || (slot_count == SLOT_COUNT_W'(FORCED_SLOT_PERIOD - 1));
  assign record_ready = head_valid && room;

  // The candidate is taken from the pending bits of the cycle before, and a
  // recompute clears its bit one edge after its issue, so the candidate is
  // stale for two cycles after a recompute issues.
  assign recompute_ready = candidate_valid && !a_recompute && !b_recompute;

  // Hold an operation back when its consumer word is written at this edge,
  // because the macro must not read a word that it writes. The producer
  // word needs no hold, as its reads that meet a write are skipped and
  // covered by forwarding.
  function automatic logic word_clash(input logic write, input logic [6:0] write_word, input logic [6:0] word);
    return write && (write_word == word);
  endfunction

  assign record_blocked = word_clash(cons_write, cons_write_ring[7:1], head_ring[7:1]);
  assign access_blocked = access_cons_read && word_clash(cons_write, cons_write_ring[7:1], acc_ring[7:1]);
  assign recompute_blocked = word_clash(cons_write, cons_write_ring[7:1], candidate_ring[7:1]);

  assign access_go = access_waiting && !access_blocked;
  assign recompute_go = recompute_ready && !recompute_blocked;
  assign forced_take = forced && (access_waiting || recompute_ready);
  assign access_owner = access_waiting && (!recompute_turn || !recompute_ready);

  // In a forced slot only the side whose turn it is may issue, and it keeps
  // the slot through the retries. A held-back record keeps its place, so
  // records stay in order.
  always_comb begin
    if (forced_take) begin
      pick_record = 1'b0;
      pick_access = access_owner && !access_blocked;
      pick_recompute = !access_owner && recompute_go;
    end else begin
      pick_record = record_ready;
      pick_access = !record_ready && access_go;
      pick_recompute = !record_ready && !access_go && recompute_go;
    end
  end

  assign issue = (pick_record && !record_blocked) || pick_access || pick_recompute;

  assign issue_ring = pick_record ? head_ring : (pick_access ? acc_ring : candidate_ring);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forced_retry <= 2'd0;
      recompute_turn <= 1'b0;
    end else begin
      if (forced_take && !issue && (forced_retry != 2'd2)) begin
        forced_retry <= forced_retry + 2'd1;
      end else begin
        forced_retry <= 2'd0;
      end
      if (forced_take && (issue || (forced_retry == 2'd2))) begin
        recompute_turn <= access_owner;
      end
    end
  end

  // consumer and configuration macros
  cqd_rf_128x64 u_cons_ram (
    .clk(clk),
    .rd_en(issue && (pick_record || pick_recompute || (pick_access && access_cons_read))),
    .rd_addr(issue_ring[7:1]),
    .rd_data(cons_word),
    .wr_en(cons_write),
    .wr_addr(cons_write_ring[7:1]),
    .wr_data({16'd0, cons_write_index, 16'd0, cons_write_index}),
    .wr_mask(cons_write_ring[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[1])
  );

  cqd_ram_256x64 u_cfg_ram (
    .clk(clk),
    .en(issue),
    .write(pick_access && access_cfg_write),
    .addr(issue_ring),
    .wr_data({cfg_staging, acc_wdata}),
    .rd_data(cfg_word),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[2])
  );

  // edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_record <= 1'b0;
      a_access <= 1'b0;
      a_recompute <= 1'b0;
      a_may_write <= 1'b0;
      a_prod_read <= 1'b0;
    end else begin
      a_record <= issue && pick_record;
      a_access <= issue && pick_access;
      a_recompute <= issue && pick_recompute;
      a_may_write <= issue && (pick_record || (pick_access && access_prod_write));
      a_prod_read <= issue && (pick_record || pick_recompute || (pick_access && (access_prod_read || access_prod_write)));
    end
  end

  always_ff @(posedge clk) begin
    a_ring <= issue_ring;
  end

  // stage A: limit, thresholds and hits
  assign cons_index = a_ring[0] ? cons_word[47:32] : cons_word[15:0];
  assign a_log2 = cfg_word[CFG_LOG2_LSB +: 4];
  assign a_shift = a_log2 - 4'd5;
  assign a_enabled = cfg_word[CFG_ENABLE_BIT] && (a_log2 >= 4'd6);
  assign a_limit = cons_index + (16'd1 << a_log2);

  // A threshold t counts when (producer - consumer) >> (log2 - 5) >= t, that
  // is when the producer reaches consumer + (t << (log2 - 5)). The bound is
  // formed here so that stage C needs only one subtraction per threshold.
  assign a_threshold[0] = cfg_word[CFG_T1_LSB +: THRESHOLD_W];
  assign a_threshold[1] = cfg_word[CFG_T2_LSB +: THRESHOLD_W];
  assign a_threshold[2] = cfg_word[CFG_T3_LSB +: THRESHOLD_W];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      a_bound[i] = cons_index + (16'(a_threshold[i]) << a_shift);
      a_zero[i] = (a_threshold[i] == '0);
    end
  end

  // Only operations that may write the producer index are forwarded, with
  // the other half of their word, which they read or took forwarded.
  assign a_word_one = b_may_write && (b_ring[7:1] == a_ring[7:1]);
  assign a_word_two = c_may_write && (c_ring[7:1] == a_ring[7:1]);
  assign a_same_one = b_ring[0] == a_ring[0];
  assign a_same_two = c_ring[0] == a_ring[0];

  always_comb begin
    case (acc_field)
      FIELD_CFG_LO: a_result = cfg_word[31:0];
      FIELD_CFG_HI: a_result = cfg_word[63:32];
      default:      a_result = {16'd0, cons_index};
    endcase
  end

  // producer macro
  // The read is skipped when a forwarded word will replace it or the
  // operation has no use for it. The write port is driven straight from the
  // loop register, and a producer write of a register access reads the word
  // first for the other half that it forwards.
  cqd_rf_128x64 u_prod_ram (
    .clk(clk),
    .rd_en(a_prod_read && !a_word_one && !a_word_two),
    .rd_addr(a_ring[7:1]),
    .rd_data(prod_word),
    .wr_en(c_write_back),
    .wr_addr(c_ring[7:1]),
    .wr_data({16'd0, loop_index, 16'd0, loop_index}),
    .wr_mask(c_ring[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[0])
  );

  // edge 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_record <= 1'b0;
      b_access <= 1'b0;
      b_recompute <= 1'b0;
      b_may_write <= 1'b0;
      b_same_one <= 1'b0;
      b_partner_one <= 1'b0;
      b_same_two <= 1'b0;
      b_partner_two <= 1'b0;
    end else begin
      b_record <= a_record;
      b_access <= a_access;
      b_recompute <= a_recompute;
      b_may_write <= a_may_write;
      b_same_one <= a_word_one && a_same_one;
      b_partner_one <= a_word_one && !a_same_one;
      b_same_two <= !a_word_one && a_word_two && a_same_two;
      b_partner_two <= !a_word_one && a_word_two && !a_same_two;
    end
  end

  always_ff @(posedge clk) begin
    b_ring <= a_ring;
    b_enabled <= a_enabled;
    b_limit <= a_limit;
    b_bound <= a_bound;
    b_zero <= a_zero;
    b_log2 <= a_log2;
    b_base <= cfg_word[CFG_BASE_LSB +: CFG_BASE_W];
    b_result <= a_result;
  end

  // stage B: forwarding loop
  // This cycle is kept free of test logic. A drop passes the index on
  // unchanged, so a record behind it never sees a slot that was not used.
  assign b_prod_write = b_access && access_prod_write;
  assign prod_index = b_ring[0] ? prod_word[47:32] : prod_word[15:0];
  assign prod_partner = b_ring[0] ? prod_word[15:0] : prod_word[47:32];

  always_comb begin
    case (1'b1)
      b_same_one: begin
        current = loop_index;
        partner = loop_partner;
      end
      b_partner_one: begin
        current = loop_partner;
        partner = loop_index;
      end
      b_same_two: begin
        current = loop_index_last;
        partner = loop_partner_last;
      end
      b_partner_two: begin
        current = loop_partner_last;
        partner = loop_index_last;
      end
      default: begin
        current = prod_index;
        partner = prod_partner;
      end
    endcase
  end

  assign at_limit = (current == b_limit);
  assign admit = b_record && b_enabled && !at_limit;

  always_comb begin
    if (admit) begin
      next_index = current + 16'd1;
    end else if (b_prod_write) begin
      next_index = acc_wdata[15:0];
    end else begin
      next_index = current;
    end
  end

  // edge 3
  always_ff @(posedge clk) begin
    loop_index <= next_index;
    loop_index_last <= loop_index;
    loop_partner <= partner;
    loop_partner_last <= loop_partner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_record <= 1'b0;
      c_recompute <= 1'b0;
      c_may_write <= 1'b0;
      c_admitted <= 1'b0;
      c_write_back <= 1'b0;
      drop_full <= 1'b0;
      drop_disabled <= 1'b0;
    end else begin
      c_record <= b_record;
      c_recompute <= b_recompute;
      c_may_write <= b_may_write;
      c_admitted <= admit;
      c_write_back <= admit || b_prod_write;
      drop_full <= b_record && b_enabled && at_limit;
      drop_disabled <= b_record && !b_enabled;
    end
  end

  always_ff @(posedge clk) begin
    c_ring <= b_ring;
    c_enabled <= b_enabled;
    c_bound <= b_bound;
    c_zero <= b_zero;
    c_log2 <= b_log2;
    c_base <= b_base;
    c_slot <= current[14:0];
  end

  // register access answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= b_access || register_cons_write;
    end
  end

  always_ff @(posedge clk) begin
    acc_rdata <= (acc_field == FIELD_PROD) ? {16'd0, current} : b_result;
  end

  // stage C: host address and level
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      slot_mask[i] = (4'(i) < c_log2);
    end
  end

  assign host_address = c_base + 44'(c_slot & slot_mask);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      margin[i] = loop_index - c_bound[i];
      above[i] = c_zero[i] || !margin[i][15];
    end
  end

  always_comb begin
    if (!c_enabled) begin
      level = 2'd0;
    end else begin
      level = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
    end
  end

  assign level_changed = (c_record || c_recompute) && (level != level_last);

  // edge 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_valid <= 1'b0;
    end else begin
      occ_valid <= level_changed;
    end
  end

  always_ff @(posedge clk) begin
    occ_index <= c_ring;
    occ_level <= level;
  end

  cqd_slice_recompute u_recompute (
    .clk(clk),
    .rst_n(rst_n),
    .write_set(cons_write),
    .write_ring(cons_write_ring),
    .stage_set(a_access && (access_cfg_write || access_prod_write)),
    .stage_clear(a_recompute),
    .stage_ring(a_ring),
    .level_write(level_changed),
    .level_ring(c_ring),
    .level_value(level),
    .level_last(level_last),
    .candidate_valid(candidate_valid),
    .candidate_ring(candidate_ring)
  );

  cqd_slice_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(issue && pick_record),
    .allocate_data(head_data),
    .allocate_lane(head_lane),
    .allocate_entry(head_entry),
    .room(room),
    .complete(c_record),
    .complete_write(c_admitted),
    .complete_address(host_address),
    .rw_valid(rw_valid),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .rw_ready(rw_ready),
    .ret_valid(ret_valid),
    .ret_lane(ret_lane),
    .ret_entry(ret_entry)
  );

endmodule
