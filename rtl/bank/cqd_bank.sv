// Bank partition: four bank slices, doorbell routing and register node 5.
// Ring r lives in slice r[1:0] at index r[9:2]. Doorbells are registered here
// and written into their slice's consumer macro at the next edge. Accesses to
// ring configuration and indices are decoded here and handed to the slice,
// which answers once the access has passed its pipeline. The staging register
// and the drop counters are kept here.
module cqd_bank
  import cqd_pkg::*;
(
  input  logic                          clk,
  input  logic                          reg_clk,
  input  logic                          rst_n,
  input  logic                          mbist_rst_n,
  input  logic                          reg_rst_n,
  input  logic                          reg_core_rst_n,

  // register ring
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

  // memory test and scan
  input  logic                          mbist_mode,
  input  logic                          mbist_valid,
  input  logic                          mbist_write,
  input  logic [MBIST_ADDR_W-1:0]       mbist_addr,
  input  logic                          mbist_invert,
  input  logic                          mbist_clear,
  output logic [BANK_MACROS-1:0]        mbist_fail,
  input  logic                          scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out,

  // records from the crossbar
  input  logic [BANKS-1:0]              rec_valid,
  input  logic [BANKS*2-1:0]            rec_lane,
  input  logic [BANKS*INDEX_W-1:0]      rec_index,
  input  logic [BANKS*ENTRY_W-1:0]      rec_entry,
  input  logic [BANKS*DATA_W-1:0]       rec_data,
  output logic [BANKS-1:0]              alloc_credit,

  // ring writes
  output logic [BANKS-1:0]              rw_valid,
  output logic [BANKS*ADDR_W-1:0]       rw_addr,
  output logic [BANKS*DATA_W-1:0]       rw_data,
  input  logic [BANKS-1:0]              rw_ready,

  // doorbells
  input  logic                          db_valid,
  input  logic [RING_W-1:0]             db_ring,
  input  logic [PTR_W-1:0]              db_index,

  // occupancy and retires
  output logic [BANKS-1:0]              occ_valid,
  output logic [BANKS*INDEX_W-1:0]      occ_index,
  output logic [BANKS*LEVEL_W-1:0]      occ_level,
  output logic [BANKS-1:0]              ret_valid,
  output logic [BANKS*2-1:0]            ret_lane,
  output logic [BANKS*ENTRY_W-1:0]      ret_entry
);

  localparam logic [1:0] FIELD_CFG_HI = 2'd1;
  localparam logic [15:0] DROP_BASE = 16'h1000;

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

  // decode
  logic                 ring_register;
  logic                 drop_register;
  logic                 staging_write;
  logic                 slice_access;
  logic [31:0]          drop_value;
  logic                 held_write;
  logic [1:0]           held_field;
  logic [INDEX_W-1:0]   held_ring;
  logic [31:0]          held_wdata;
  logic [BANKS-1:0]     slice_start;
  logic [31:0]          cfg_staging;

  // doorbells
  logic [BANKS-1:0]     db_slice_valid;
  logic [INDEX_W-1:0]   db_slice_ring;
  logic [PTR_W-1:0]     db_slice_index;

  // slices
  logic [BANKS-1:0]     slice_done;
  logic [31:0]          slice_rdata [BANKS];
  logic [BANKS-1:0]     slice_drop_full;
  logic [BANKS-1:0]     slice_drop_disabled;
  logic [31:0]          drop_full_count [BANKS];
  logic [31:0]          drop_disabled_count [BANKS];
  logic [31:0]          answer_rdata;

  // The scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANK_SCAN_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_unused = scan_in;
  assign scan_out = '0;

  // register node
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

  // register decode
  // Offsets 0x0000 to 0x0FFF hold the four ring registers of every ring,
  // 0x1000 to 0x1007 the drop counters of the four slices.
  assign ring_register = (acc_addr[15:12] == 4'd0) && (32'(acc_addr[9:0]) < RINGS);
  assign drop_register = (acc_addr[15:3] == DROP_BASE[15:3]);
  assign staging_write = ring_register && acc_write && (acc_addr[11:10] == FIELD_CFG_HI);
  assign slice_access = ring_register && !staging_write;
  assign drop_value = acc_addr[2] ? drop_disabled_count[acc_addr[1:0]] : drop_full_count[acc_addr[1:0]];

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      held_write <= acc_write;
      held_field <= acc_addr[11:10];
      held_ring <= acc_addr[9:2];
      held_wdata <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_start <= '0;
      cfg_staging <= '0;
    end else begin
      for (int n = 0; n < BANKS; n++) begin
        slice_start[n] <= acc_valid && slice_access && (acc_addr[1:0] == 2'(n));
      end
      if (acc_valid && staging_write) begin
        cfg_staging <= acc_wdata;
      end
    end
  end

  // answer
  always_comb begin
    answer_rdata = '0;
    for (int n = 0; n < BANKS; n++) begin
      answer_rdata = answer_rdata | (slice_rdata[n] & {32{slice_done[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_error <= 1'b0;
    end else begin
      acc_done <= (acc_valid && !slice_access) || (|slice_done);
      acc_error <= acc_valid && !slice_access && !drop_register && !staging_write;
    end
  end

  always_ff @(posedge clk) begin
    acc_rdata <= acc_valid ? drop_value : answer_rdata;
  end

  // drop counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < BANKS; n++) begin
        drop_full_count[n] <= '0;
        drop_disabled_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < BANKS; n++) begin
        if (acc_valid && drop_register && acc_write && !acc_addr[2] && (acc_addr[1:0] == 2'(n))) begin
          drop_full_count[n] <= acc_wdata;
        end else if (slice_drop_full[n]) begin
          drop_full_count[n] <= drop_full_count[n] + 32'd1;
        end
        if (acc_valid && drop_register && acc_write && acc_addr[2] && (acc_addr[1:0] == 2'(n))) begin
          drop_disabled_count[n] <= acc_wdata;
        end else if (slice_drop_disabled[n]) begin
          drop_disabled_count[n] <= drop_disabled_count[n] + 32'd1;
        end
      end
    end
  end

  // doorbell routing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_slice_valid <= '0;
    end else begin
      for (int n = 0; n < BANKS; n++) begin
        db_slice_valid[n] <= db_valid && (db_ring[1:0] == 2'(n)) && (32'(db_ring) < RINGS);
      end
    end
  end

  always_ff @(posedge clk) begin
    db_slice_ring <= db_ring[RING_W-1:2];
    db_slice_index <= db_index;
  end

  // slices
  // Each slice is named on its own, because the macro instance paths are
  // part of the interface.
  cqd_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid[0]),
    .rec_lane(rec_lane[0*2 +: 2]),
    .rec_index(rec_index[0*INDEX_W +: INDEX_W]),
    .rec_entry(rec_entry[0*ENTRY_W +: ENTRY_W]),
    .rec_data(rec_data[0*DATA_W +: DATA_W]),
    .alloc_credit(alloc_credit[0]),
    .rw_valid(rw_valid[0]),
    .rw_addr(rw_addr[0*ADDR_W +: ADDR_W]),
    .rw_data(rw_data[0*DATA_W +: DATA_W]),
    .rw_ready(rw_ready[0]),
    .ret_valid(ret_valid[0]),
    .ret_lane(ret_lane[0*2 +: 2]),
    .ret_entry(ret_entry[0*ENTRY_W +: ENTRY_W]),
    .occ_valid(occ_valid[0]),
    .occ_index(occ_index[0*INDEX_W +: INDEX_W]),
    .occ_level(occ_level[0*LEVEL_W +: LEVEL_W]),
    .db_valid(db_slice_valid[0]),
    .db_ring(db_slice_ring),
    .db_index(db_slice_index),
    .acc_start(slice_start[0]),
    .acc_write(held_write),
    .acc_field(held_field),
    .acc_ring(held_ring),
    .acc_wdata(held_wdata),
    .cfg_staging(cfg_staging),
    .acc_done(slice_done[0]),
    .acc_rdata(slice_rdata[0]),
    .drop_full(slice_drop_full[0]),
    .drop_disabled(slice_drop_disabled[0]),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[0*3 +: 3])
  );

  cqd_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid[1]),
    .rec_lane(rec_lane[1*2 +: 2]),
    .rec_index(rec_index[1*INDEX_W +: INDEX_W]),
    .rec_entry(rec_entry[1*ENTRY_W +: ENTRY_W]),
    .rec_data(rec_data[1*DATA_W +: DATA_W]),
    .alloc_credit(alloc_credit[1]),
    .rw_valid(rw_valid[1]),
    .rw_addr(rw_addr[1*ADDR_W +: ADDR_W]),
    .rw_data(rw_data[1*DATA_W +: DATA_W]),
    .rw_ready(rw_ready[1]),
    .ret_valid(ret_valid[1]),
    .ret_lane(ret_lane[1*2 +: 2]),
    .ret_entry(ret_entry[1*ENTRY_W +: ENTRY_W]),
    .occ_valid(occ_valid[1]),
    .occ_index(occ_index[1*INDEX_W +: INDEX_W]),
    .occ_level(occ_level[1*LEVEL_W +: LEVEL_W]),
    .db_valid(db_slice_valid[1]),
    .db_ring(db_slice_ring),
    .db_index(db_slice_index),
    .acc_start(slice_start[1]),
    .acc_write(held_write),
    .acc_field(held_field),
    .acc_ring(held_ring),
    .acc_wdata(held_wdata),
    .cfg_staging(cfg_staging),
    .acc_done(slice_done[1]),
    .acc_rdata(slice_rdata[1]),
    .drop_full(slice_drop_full[1]),
    .drop_disabled(slice_drop_disabled[1]),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[1*3 +: 3])
  );

  cqd_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid[2]),
    .rec_lane(rec_lane[2*2 +: 2]),
    .rec_index(rec_index[2*INDEX_W +: INDEX_W]),
    .rec_entry(rec_entry[2*ENTRY_W +: ENTRY_W]),
    .rec_data(rec_data[2*DATA_W +: DATA_W]),
    .alloc_credit(alloc_credit[2]),
    .rw_valid(rw_valid[2]),
    .rw_addr(rw_addr[2*ADDR_W +: ADDR_W]),
    .rw_data(rw_data[2*DATA_W +: DATA_W]),
    .rw_ready(rw_ready[2]),
    .ret_valid(ret_valid[2]),
    .ret_lane(ret_lane[2*2 +: 2]),
    .ret_entry(ret_entry[2*ENTRY_W +: ENTRY_W]),
    .occ_valid(occ_valid[2]),
    .occ_index(occ_index[2*INDEX_W +: INDEX_W]),
    .occ_level(occ_level[2*LEVEL_W +: LEVEL_W]),
    .db_valid(db_slice_valid[2]),
    .db_ring(db_slice_ring),
    .db_index(db_slice_index),
    .acc_start(slice_start[2]),
    .acc_write(held_write),
    .acc_field(held_field),
    .acc_ring(held_ring),
    .acc_wdata(held_wdata),
    .cfg_staging(cfg_staging),
    .acc_done(slice_done[2]),
    .acc_rdata(slice_rdata[2]),
    .drop_full(slice_drop_full[2]),
    .drop_disabled(slice_drop_disabled[2]),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[2*3 +: 3])
  );

  cqd_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid[3]),
    .rec_lane(rec_lane[3*2 +: 2]),
    .rec_index(rec_index[3*INDEX_W +: INDEX_W]),
    .rec_entry(rec_entry[3*ENTRY_W +: ENTRY_W]),
    .rec_data(rec_data[3*DATA_W +: DATA_W]),
    .alloc_credit(alloc_credit[3]),
    .rw_valid(rw_valid[3]),
    .rw_addr(rw_addr[3*ADDR_W +: ADDR_W]),
    .rw_data(rw_data[3*DATA_W +: DATA_W]),
    .rw_ready(rw_ready[3]),
    .ret_valid(ret_valid[3]),
    .ret_lane(ret_lane[3*2 +: 2]),
    .ret_entry(ret_entry[3*ENTRY_W +: ENTRY_W]),
    .occ_valid(occ_valid[3]),
    .occ_index(occ_index[3*INDEX_W +: INDEX_W]),
    .occ_level(occ_level[3*LEVEL_W +: LEVEL_W]),
    .db_valid(db_slice_valid[3]),
    .db_ring(db_slice_ring),
    .db_index(db_slice_index),
    .acc_start(slice_start[3]),
    .acc_write(held_write),
    .acc_field(held_field),
    .acc_ring(held_ring),
    .acc_wdata(held_wdata),
    .cfg_staging(cfg_staging),
    .acc_done(slice_done[3]),
    .acc_rdata(slice_rdata[3]),
    .drop_full(slice_drop_full[3]),
    .drop_disabled(slice_drop_disabled[3]),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail[3*3 +: 3])
  );

endmodule
