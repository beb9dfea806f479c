// Lane partition of the completion queue distributor.
// A completion accepted at the port is hashed to an indirection entry. Its
// ring pair is read from the table macro and looked up in the occupancy
// mirror, and at the fourth edge after acceptance the decided completion is
// written into the shared buffer on its bank's list. Grants from the
// allocator read list heads out as records. The pipeline never stalls,
// because cpl_ready only opens when the buffer has a place for every
// completion already inside.
module cqd_lane
  import cqd_pkg::*;
(
  input  logic                          clk,
  input  logic                          reg_clk,
  input  logic                          rst_n,
  input  logic                          mbist_rst_n,
  input  logic                          reg_rst_n,
  input  logic                          reg_core_rst_n,

  input  logic                          cpl_valid,
  input  logic [FLOW_W-1:0]             cpl_flow,
  input  logic [DATA_W-1:0]             cpl_data,
  output logic                          cpl_ready,

  output logic                          alloc_enq_valid,
  output logic [1:0]                    alloc_enq_bank,
  input  logic                          alloc_grant_valid,
  input  logic [1:0]                    alloc_grant_bank,

  output logic                          rec_valid,
  output logic [RING_W-1:0]             rec_ring,
  output logic [ENTRY_W-1:0]            rec_entry,
  output logic [DATA_W-1:0]             rec_data,

  input  logic [BANKS-1:0]              occ_valid,
  input  logic [BANKS*INDEX_W-1:0]      occ_index,
  input  logic [BANKS*LEVEL_W-1:0]      occ_level,

  input  logic [BANKS-1:0]              ret_valid,
  input  logic [BANKS*ENTRY_W-1:0]      ret_entry,

  input  logic                          rr_in_valid,
  input  logic                          rr_in_write,
  input  logic                          rr_in_error,
  input  logic [RR_ADDR_W-1:0]          rr_in_addr,
  input  logic [RR_DATA_W-1:0]          rr_in_data,
  output logic                          rr_out_valid,
  output logic                          rr_out_write,
  output logic                          rr_out_error,
  output logic [RR_ADDR_W-1:0]          rr_out_addr,
  output logic [RR_DATA_W-1:0]          rr_out_data,

  input  logic                          mbist_mode,
  input  logic                          mbist_valid,
  input  logic                          mbist_write,
  input  logic [MBIST_ADDR_W-1:0]       mbist_addr,
  input  logic                          mbist_invert,
  input  logic                          mbist_clear,
  output logic [LANE_MACROS-1:0]        mbist_fail,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched in the layout, so the RTL leaves scan_in open.
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

  localparam int PLACE_W = $clog2(LANE_BUFFER_DEPTH);
  localparam int WORD_W = RING_W + DATA_W;
  localparam int TABLE_ADDR_W = ENTRY_W - 1;
  localparam int CLAIM_W = PLACE_W + 2;

  // register node
  logic                 req_toggle;
  logic                 req_write;
  logic [15:0]          req_addr;
  logic [31:0]          req_wdata;
  logic                 ack_toggle;
  logic                 ack_error;
  logic [31:0]          ack_rdata;
  logic                 acc_valid;
  logic                 acc_write;
  logic [15:0]          acc_addr;
  logic [31:0]          acc_wdata;
  logic                 acc_done;
  logic                 acc_error;
  logic [31:0]          acc_rdata;

  // register block
  logic                 lane_enable;
  logic [KEY_W-1:0]     lane_key;
  logic                 table_hold;
  logic                 drained;
  logic                 lane_empty;
  logic                 all_idle;
  logic [ENTRY_W-1:0]   access_entry;
  logic                 entry_select;
  logic [COUNT_W-1:0]   entry_count;
  logic                 clear_select;
  logic                 reg_table_read;
  logic                 reg_table_write;
  logic [63:0]          reg_table_wr_data;
  logic [63:0]          reg_table_wr_mask;

  // table macro
  logic                    table_rd_en;
  logic [TABLE_ADDR_W-1:0] table_rd_addr;
  logic [63:0]             table_rd_data;

  // port stage
  logic                 accept;
  logic                 port_valid;
  logic [FLOW_W-1:0]    port_flow;
  logic [DATA_W-1:0]    port_data;
  logic [ENTRY_W-1:0]   hash;

  // table stage
  logic                 table_valid;
  logic [ENTRY_W-1:0]   table_entry;
  logic [DATA_W-1:0]    table_data;
  logic [RING_W-1:0]    table_primary;
  logic [RING_W-1:0]    table_alternate;

  // ring pair stage
  logic                 pair_valid;
  logic [ENTRY_W-1:0]   pair_entry;
  logic [RING_W-1:0]    pair_primary;
  logic [RING_W-1:0]    pair_alternate;
  logic [DATA_W-1:0]    pair_data;
  logic                 lookup_primary_top;
  logic                 lookup_alternate_top;

  // level stage, decided in this cycle
  logic                 level_valid;
  logic [ENTRY_W-1:0]   level_entry;
  logic [RING_W-1:0]    level_primary;
  logic [RING_W-1:0]    level_alternate;
  logic [DATA_W-1:0]    level_data;
  logic                 primary_top;
  logic                 alternate_top;
  logic                 choose_alternate;
  logic [RING_W-1:0]    chosen_ring;

  // buffer
  logic                 buffer_wr_en;
  logic [PLACE_W-1:0]   buffer_wr_addr;
  logic [WORD_W-1:0]    buffer_wr_data;
  logic                 buffer_rd_en;
  logic [PLACE_W-1:0]   buffer_rd_addr;
  logic [WORD_W-1:0]    buffer_rd_data;
  logic [PLACE_W:0]     buffer_used;

  // ready
  logic [2:0]           pipeline_count;
  logic [CLAIM_W-1:0]   claimed;
  logic                 room;

  assign scan_out = '0;

  // register node and bridge
  cqd_ring_node u_ring_node (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rr_in_valid(rr_in_valid),
    .rr_in_write(rr_in_write),
    .rr_in_error(rr_in_error),
    .rr_in_addr(rr_in_addr),
    .rr_in_data(rr_in_data),
    .rr_out_valid(rr_out_valid),
    .rr_out_write(rr_out_write),
    .rr_out_error(rr_out_error),
    .rr_out_addr(rr_out_addr),
    .rr_out_data(rr_out_data),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata)
  );

  cqd_ring_bridge u_ring_bridge (
    .clk(clk),
    .reg_core_rst_n(reg_core_rst_n),
    .core_rst_n(rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata)
  );

  cqd_lane_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .lane_enable(lane_enable),
    .lane_key(lane_key),
    .table_hold(table_hold),
    .drained(drained),
    .lane_empty(lane_empty),
    .all_idle(all_idle),
    .access_entry(access_entry),
    .entry_select(entry_select),
    .entry_count(entry_count),
    .clear_select(clear_select),
    .table_read(reg_table_read),
    .table_write(reg_table_write),
    .table_wr_data(reg_table_wr_data),
    .table_wr_mask(reg_table_wr_mask),
    .table_rd_data(table_rd_data)
  );

  // port register
  assign accept = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_flow <= '0;
      port_data <= '0;
    end else begin
      port_valid <= accept;
      port_flow <= accept ? cpl_flow : '0;
      port_data <= accept ? cpl_data : '0;
    end
  end

  // Toeplitz hash
  // Flow bit m selects the key window [m+7:m], so index bit j is the parity
  // of the flow masked with key bits [j+23:j].
  for (genvar bit_index = 0; bit_index < ENTRY_W; bit_index++) begin : g_hash
    assign hash[bit_index] = ^(port_flow & lane_key[bit_index +: FLOW_W]);
  end

  // table read port
  // Register reads only take the port while the pipeline is drained.
  assign table_rd_en = port_valid || reg_table_read;
  assign table_rd_addr = port_valid ? hash[ENTRY_W-1:1] : access_entry[ENTRY_W-1:1];

  cqd_rf_128x64 u_table_ram (
    .clk(clk),
    .rd_en(table_rd_en),
    .rd_addr(table_rd_addr),
    .rd_data(table_rd_data),
    .wr_en(reg_table_write),
    .wr_addr(access_entry[ENTRY_W-1:1]),
    .wr_data(reg_table_wr_data),
    .wr_mask(reg_table_wr_mask),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[0])
  );

  // table stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_entry <= '0;
    end else begin
      table_valid <= port_valid;
      table_entry <= hash;
    end
  end

  // Completion data behind the port register has no reset term. The port
  // register loads zero whenever nothing is accepted, and rst_n stays low for
  // at least 16 cycles, so the stages below are flushed to zero by reset.
  always_ff @(posedge clk) begin
    table_data <= port_data;
    pair_data <= table_data;
    level_data <= pair_data;
  end

  // ring pair register
  // Entry e sits in half e[0] of word e[7:1].
  assign table_primary = table_entry[0] ? table_rd_data[32 +: RING_W] : table_rd_data[0 +: RING_W];
  assign table_alternate = table_entry[0] ? table_rd_data[48 +: RING_W] : table_rd_data[16 +: RING_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_entry <= '0;
      pair_primary <= '0;
      pair_alternate <= '0;
    end else begin
      pair_valid <= table_valid;
      pair_entry <= table_entry;
      pair_primary <= table_valid ? table_primary : '0;
      pair_alternate <= table_valid ? table_alternate : '0;
    end
  end

  // occupancy mirror
  cqd_lane_mirror u_mirror (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .occ_valid(occ_valid),
    .occ_index(occ_index),
    .occ_level(occ_level),
    .primary_ring(pair_primary),
    .alternate_ring(pair_alternate),
    .primary_top(lookup_primary_top),
    .alternate_top(lookup_alternate_top)
  );

  // level register
  // Without a completion the entry field takes the register access's entry,
  // so register reads and waits use the decision's selectors.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_entry <= '0;
      level_primary <= '0;
      level_alternate <= '0;
      primary_top <= 1'b0;
      alternate_top <= 1'b0;
    end else begin
      level_valid <= pair_valid;
      level_entry <= pair_valid ? pair_entry : access_entry;
      level_primary <= pair_primary;
      level_alternate <= pair_alternate;
      primary_top <= pair_valid && lookup_primary_top;
      alternate_top <= pair_valid && lookup_alternate_top;
    end
  end

  // decision
  cqd_lane_entries u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .ret_valid(ret_valid),
    .ret_entry(ret_entry),
    .decide_valid(level_valid),
    .decide_entry(level_entry),
    .primary_top(primary_top),
    .alternate_top(alternate_top),
    .choose_alternate(choose_alternate),
    .clear_select(clear_select),
    .entry_select(entry_select),
    .entry_count(entry_count),
    .all_idle(all_idle)
  );

  assign chosen_ring = choose_alternate ? level_alternate : level_primary;

  // shared buffer
  cqd_lane_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(level_valid),
    .write_entry(level_entry),
    .primary_bank(level_primary[1:0]),
    .alternate_bank(level_alternate[1:0]),
    .choose_alternate(choose_alternate),
    .write_enable(buffer_wr_en),
    .write_place(buffer_wr_addr),
    .grant_valid(alloc_grant_valid),
    .grant_bank(alloc_grant_bank),
    .read_enable(buffer_rd_en),
    .read_place(buffer_rd_addr),
    .read_word(buffer_rd_data),
    .used_count(buffer_used),
    .alloc_enq_valid(alloc_enq_valid),
    .alloc_enq_bank(alloc_enq_bank),
    .rec_valid(rec_valid),
    .rec_ring(rec_ring),
    .rec_entry(rec_entry),
    .rec_data(rec_data)
  );

  assign buffer_wr_data = {chosen_ring, level_data};

  // buffer macros, side by side
  cqd_rf_32x46 u_buffer_ram0 (
    .clk(clk),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rd_data(buffer_rd_data[45:0]),
    .wr_en(buffer_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(buffer_wr_data[45:0]),
    .wr_mask({46{1'b1}}),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[1])
  );

  cqd_rf_32x46 u_buffer_ram1 (
    .clk(clk),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rd_data(buffer_rd_data[91:46]),
    .wr_en(buffer_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(buffer_wr_data[91:46]),
    .wr_mask({46{1'b1}}),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[2])
  );

  cqd_rf_32x46 u_buffer_ram2 (
    .clk(clk),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rd_data(buffer_rd_data[137:92]),
    .wr_en(buffer_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(buffer_wr_data[137:92]),
    .wr_mask({46{1'b1}}),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[3])
  );

  // ready
  // Every completion inside the pipeline, and one more that may be accepted
  // at the coming edge, must find a free place at its decision.
  assign pipeline_count = 3'(port_valid) + 3'(table_valid) + 3'(pair_valid) + 3'(level_valid);
  assign claimed = CLAIM_W'(buffer_used) + CLAIM_W'(pipeline_count) + CLAIM_W'(cpl_ready);
  assign room = claimed < CLAIM_W'(LANE_BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= lane_enable && !table_hold && room;
    end
  end

  // drain status
  assign drained = !cpl_ready && pipeline_count == '0;
  assign lane_empty = pipeline_count == '0 && buffer_used == '0;

endmodule
