// Top level of the completion queue distributor: four lanes, the bank partition and the top's own units
module cqd_top
  import cqd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,

  input  logic                    cpl0_valid,
  input  logic [FLOW_W-1:0]       cpl0_flow,
  input  logic [DATA_W-1:0]       cpl0_data,
  output logic                    cpl0_ready,

  input  logic                    cpl1_valid,
  input  logic [FLOW_W-1:0]       cpl1_flow,
  input  logic [DATA_W-1:0]       cpl1_data,
  output logic                    cpl1_ready,

  input  logic                    cpl2_valid,
  input  logic [FLOW_W-1:0]       cpl2_flow,
  input  logic [DATA_W-1:0]       cpl2_data,
  output logic                    cpl2_ready,

  input  logic                    cpl3_valid,
  input  logic [FLOW_W-1:0]       cpl3_flow,
  input  logic [DATA_W-1:0]       cpl3_data,
  output logic                    cpl3_ready,

  output logic                    rw0_valid,
  output logic [ADDR_W-1:0]       rw0_addr,
  output logic [DATA_W-1:0]       rw0_data,
  input  logic                    rw0_ready,

  output logic                    rw1_valid,
  output logic [ADDR_W-1:0]       rw1_addr,
  output logic [DATA_W-1:0]       rw1_data,
  input  logic                    rw1_ready,

  output logic                    rw2_valid,
  output logic [ADDR_W-1:0]       rw2_addr,
  output logic [DATA_W-1:0]       rw2_data,
  input  logic                    rw2_ready,

  output logic                    rw3_valid,
  output logic [ADDR_W-1:0]       rw3_addr,
  output logic [DATA_W-1:0]       rw3_data,
  input  logic                    rw3_ready,

  input  logic                    db_valid,
  input  logic [RING_W-1:0]       db_ring,
  input  logic [PTR_W-1:0]        db_index,

  input  logic                    rr_in_valid,
  input  logic                    rr_in_write,
  input  logic                    rr_in_error,
  input  logic [RR_ADDR_W-1:0]    rr_in_addr,
  input  logic [RR_DATA_W-1:0]    rr_in_data,
  output logic                    rr_out_valid,
  output logic                    rr_out_write,
  output logic                    rr_out_error,
  output logic [RR_ADDR_W-1:0]    rr_out_addr,
  output logic [RR_DATA_W-1:0]    rr_out_data,

  input  logic                    mbist_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched in the layout.
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int LANE_W = $clog2(LANES);
  localparam int BANK_COPY = LANES;
  localparam int TOP_COPY = LANES + 1;
  localparam int COPIES = LANES + 2;
  localparam int BANK_SCAN_FIRST = LANES * LANE_SCAN_CHAINS;
  localparam int TOP_SCAN_FIRST = BANK_SCAN_FIRST + BANK_SCAN_CHAINS;
  localparam int RING_BACK = LANES + 1;
  localparam int ADDR_LOW_W = ADDR_W - CFG_BASE_W;

  // resets
  logic [COPIES-1:0]                  func_rst_n;
  logic [COPIES-1:0]                  mbist_rst_n;
  logic [COPIES-1:0]                  ring_rst_n;
  logic [COPIES-1:0]                  ring_core_rst_n;
  logic [COPIES-1:0]                  test_mode;

  // allocation and records
  logic [LANES-1:0]                   enq_valid;
  logic [LANES-1:0][BANK_W-1:0]       enq_bank;
  logic [LANES-1:0]                   grant_valid;
  logic [LANES-1:0][BANK_W-1:0]       grant_bank;
  logic [BANKS-1:0]                   credit;
  logic [LANES-1:0]                   lane_rec_valid;
  logic [LANES-1:0][RING_W-1:0]       lane_rec_ring;
  logic [LANES-1:0][ENTRY_W-1:0]      lane_rec_entry;
  logic [LANES-1:0][DATA_W-1:0]       lane_rec_data;
  logic [BANKS-1:0]                   rec_valid;
  logic [BANKS-1:0][LANE_W-1:0]       rec_lane;
  logic [BANKS-1:0][INDEX_W-1:0]      rec_index;
  logic [BANKS-1:0][ENTRY_W-1:0]      rec_entry;
  logic [BANKS-1:0][DATA_W-1:0]       rec_data;

  // occupancy and retires
  logic [BANKS-1:0]                   bank_occ_valid;
  logic [BANKS-1:0][INDEX_W-1:0]      bank_occ_index;
  logic [BANKS-1:0][LEVEL_W-1:0]      bank_occ_level;
  logic [BANKS-1:0]                   bank_ret_valid;
  logic [BANKS-1:0][LANE_W-1:0]       bank_ret_lane;
  logic [BANKS-1:0][ENTRY_W-1:0]      bank_ret_entry;
  logic [BANKS-1:0]                   occ_valid;
  logic [BANKS-1:0][INDEX_W-1:0]      occ_index;
  logic [BANKS-1:0][LEVEL_W-1:0]      occ_level;
  logic [LANES-1:0][BANKS-1:0]        ret_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]      ret_entry;

  // ring writes
  // Host addresses are multiples of 16. The bank drives the low address bits
  // as constants that its timing view has no arcs for, so they are tied here
  // instead, where timing sees the constant, and the bank's copies go unread.
  logic [BANKS-1:0]                   rw_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][ADDR_W-1:0]       rw_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0][DATA_W-1:0]       rw_data;

  // register ring, word L enters lane L, word 4 the bank and word 5 comes back to the root
  logic [RING_BACK:0]                 ring_valid;
  logic [RING_BACK:0]                 ring_write;
  logic [RING_BACK:0]                 ring_error;
  logic [RING_BACK:0][RR_ADDR_W-1:0]  ring_addr;
  logic [RING_BACK:0][RR_DATA_W-1:0]  ring_data;
  logic                               req_toggle;
  logic                               req_write;
  logic [RR_OFFSET_W-1:0]             req_addr;
  logic [RR_DATA_W-1:0]               req_wdata;
  logic                               ack_toggle;
  logic                               ack_error;
  logic [RR_DATA_W-1:0]               ack_rdata;

  // memory test
  logic                               bist_start;
  logic                               bist_busy;
  logic                               bist_done;
  logic [11:0]                        bist_cycles;
  logic                               test_valid;
  logic                               test_write;
  logic [MBIST_ADDR_W-1:0]            test_addr;
  logic                               test_invert;
  logic                               test_clear;
  logic                               mbist_valid;
  logic                               mbist_write;
  logic [MBIST_ADDR_W-1:0]            mbist_addr;
  logic                               mbist_invert;
  logic                               mbist_clear;
  logic [LANES-1:0][LANE_MACROS-1:0]  lane_fail;
  logic [BANK_MACROS-1:0]             bank_fail;

  // resets
  cqd_reset_sync #(
    .COPIES(COPIES)
  ) u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .mbist_mode(mbist_mode),
    .func_rst_n(func_rst_n),
    .mbist_rst_n(mbist_rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_core_rst_n(ring_core_rst_n),
    .test_mode(test_mode)
  );

  // lanes
  cqd_lane u_lane0 (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(func_rst_n[0]),
    .mbist_rst_n(mbist_rst_n[0]),
    .reg_rst_n(ring_rst_n[0]),
    .reg_core_rst_n(ring_core_rst_n[0]),
    .cpl_valid(cpl0_valid),
    .cpl_flow(cpl0_flow),
    .cpl_data(cpl0_data),
    .cpl_ready(cpl0_ready),
    .alloc_enq_valid(enq_valid[0]),
    .alloc_enq_bank(enq_bank[0]),
    .alloc_grant_valid(grant_valid[0]),
    .alloc_grant_bank(grant_bank[0]),
    .rec_valid(lane_rec_valid[0]),
    .rec_ring(lane_rec_ring[0]),
    .rec_entry(lane_rec_entry[0]),
    .rec_data(lane_rec_data[0]),
    .occ_valid(occ_valid),
    .occ_index(occ_index),
    .occ_level(occ_level),
    .ret_valid(ret_valid[0]),
    .ret_entry(ret_entry),
    .rr_in_valid(ring_valid[0]),
    .rr_in_write(ring_write[0]),
    .rr_in_error(ring_error[0]),
    .rr_in_addr(ring_addr[0]),
    .rr_in_data(ring_data[0]),
    .rr_out_valid(ring_valid[1]),
    .rr_out_write(ring_write[1]),
    .rr_out_error(ring_error[1]),
    .rr_out_addr(ring_addr[1]),
    .rr_out_data(ring_data[1]),
    .mbist_mode(test_mode[0]),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  cqd_lane u_lane1 (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(func_rst_n[1]),
    .mbist_rst_n(mbist_rst_n[1]),
    .reg_rst_n(ring_rst_n[1]),
    .reg_core_rst_n(ring_core_rst_n[1]),
    .cpl_valid(cpl1_valid),
    .cpl_flow(cpl1_flow),
    .cpl_data(cpl1_data),
    .cpl_ready(cpl1_ready),
    .alloc_enq_valid(enq_valid[1]),
    .alloc_enq_bank(enq_bank[1]),
    .alloc_grant_valid(grant_valid[1]),
    .alloc_grant_bank(grant_bank[1]),
    .rec_valid(lane_rec_valid[1]),
    .rec_ring(lane_rec_ring[1]),
    .rec_entry(lane_rec_entry[1]),
    .rec_data(lane_rec_data[1]),
    .occ_valid(occ_valid),
    .occ_index(occ_index),
    .occ_level(occ_level),
    .ret_valid(ret_valid[1]),
    .ret_entry(ret_entry),
    .rr_in_valid(ring_valid[1]),
    .rr_in_write(ring_write[1]),
    .rr_in_error(ring_error[1]),
    .rr_in_addr(ring_addr[1]),
    .rr_in_data(ring_data[1]),
    .rr_out_valid(ring_valid[2]),
    .rr_out_write(ring_write[2]),
    .rr_out_error(ring_error[2]),
    .rr_out_addr(ring_addr[2]),
    .rr_out_data(ring_data[2]),
    .mbist_mode(test_mode[1]),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  cqd_lane u_lane2 (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(func_rst_n[2]),
    .mbist_rst_n(mbist_rst_n[2]),
    .reg_rst_n(ring_rst_n[2]),
    .reg_core_rst_n(ring_core_rst_n[2]),
    .cpl_valid(cpl2_valid),
    .cpl_flow(cpl2_flow),
    .cpl_data(cpl2_data),
    .cpl_ready(cpl2_ready),
    .alloc_enq_valid(enq_valid[2]),
    .alloc_enq_bank(enq_bank[2]),
    .alloc_grant_valid(grant_valid[2]),
    .alloc_grant_bank(grant_bank[2]),
    .rec_valid(lane_rec_valid[2]),
    .rec_ring(lane_rec_ring[2]),
    .rec_entry(lane_rec_entry[2]),
    .rec_data(lane_rec_data[2]),
    .occ_valid(occ_valid),
    .occ_index(occ_index),
    .occ_level(occ_level),
    .ret_valid(ret_valid[2]),
    .ret_entry(ret_entry),
    .rr_in_valid(ring_valid[2]),
    .rr_in_write(ring_write[2]),
    .rr_in_error(ring_error[2]),
    .rr_in_addr(ring_addr[2]),
    .rr_in_data(ring_data[2]),
    .rr_out_valid(ring_valid[3]),
    .rr_out_write(ring_write[3]),
    .rr_out_error(ring_error[3]),
    .rr_out_addr(ring_addr[3]),
    .rr_out_data(ring_data[3]),
    .mbist_mode(test_mode[2]),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  cqd_lane u_lane3 (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(func_rst_n[3]),
    .mbist_rst_n(mbist_rst_n[3]),
    .reg_rst_n(ring_rst_n[3]),
    .reg_core_rst_n(ring_core_rst_n[3]),
    .cpl_valid(cpl3_valid),
    .cpl_flow(cpl3_flow),
    .cpl_data(cpl3_data),
    .cpl_ready(cpl3_ready),
    .alloc_enq_valid(enq_valid[3]),
    .alloc_enq_bank(enq_bank[3]),
    .alloc_grant_valid(grant_valid[3]),
    .alloc_grant_bank(grant_bank[3]),
    .rec_valid(lane_rec_valid[3]),
    .rec_ring(lane_rec_ring[3]),
    .rec_entry(lane_rec_entry[3]),
    .rec_data(lane_rec_data[3]),
    .occ_valid(occ_valid),
    .occ_index(occ_index),
    .occ_level(occ_level),
    .ret_valid(ret_valid[3]),
    .ret_entry(ret_entry),
    .rr_in_valid(ring_valid[3]),
    .rr_in_write(ring_write[3]),
    .rr_in_error(ring_error[3]),
    .rr_in_addr(ring_addr[3]),
    .rr_in_data(ring_data[3]),
    .rr_out_valid(ring_valid[4]),
    .rr_out_write(ring_write[4]),
    .rr_out_error(ring_error[4]),
    .rr_out_addr(ring_addr[4]),
    .rr_out_data(ring_data[4]),
    .mbist_mode(test_mode[3]),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(lane_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // bank partition
  cqd_bank u_bank (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(func_rst_n[BANK_COPY]),
    .mbist_rst_n(mbist_rst_n[BANK_COPY]),
    .reg_rst_n(ring_rst_n[BANK_COPY]),
    .reg_core_rst_n(ring_core_rst_n[BANK_COPY]),
    .rec_valid(rec_valid),
    .rec_lane(rec_lane),
    .rec_index(rec_index),
    .rec_entry(rec_entry),
    .rec_data(rec_data),
    .alloc_credit(credit),
    .rw_valid(rw_valid),
    .rw_addr(rw_addr),
    .rw_data(rw_data),
    .rw_ready({rw3_ready, rw2_ready, rw1_ready, rw0_ready}),
    .db_valid(db_valid),
    .db_ring(db_ring),
    .db_index(db_index),
    .occ_valid(bank_occ_valid),
    .occ_index(bank_occ_index),
    .occ_level(bank_occ_level),
    .ret_valid(bank_ret_valid),
    .ret_lane(bank_ret_lane),
    .ret_entry(bank_ret_entry),
    .rr_in_valid(ring_valid[LANES]),
    .rr_in_write(ring_write[LANES]),
    .rr_in_error(ring_error[LANES]),
    .rr_in_addr(ring_addr[LANES]),
    .rr_in_data(ring_data[LANES]),
    .rr_out_valid(ring_valid[RING_BACK]),
    .rr_out_write(ring_write[RING_BACK]),
    .rr_out_error(ring_error[RING_BACK]),
    .rr_out_addr(ring_addr[RING_BACK]),
    .rr_out_data(ring_data[RING_BACK]),
    .mbist_mode(test_mode[BANK_COPY]),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .mbist_fail(bank_fail),
    .scan_en(scan_en),
    .scan_in(scan_in[BANK_SCAN_FIRST +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[BANK_SCAN_FIRST +: BANK_SCAN_CHAINS])
  );

  assign rw0_valid = rw_valid[0];
  assign rw0_addr = {rw_addr[0][ADDR_W-1:ADDR_LOW_W], ADDR_LOW_W'(0)};
  assign rw0_data = rw_data[0];
  assign rw1_valid = rw_valid[1];
  assign rw1_addr = {rw_addr[1][ADDR_W-1:ADDR_LOW_W], ADDR_LOW_W'(0)};
  assign rw1_data = rw_data[1];
  assign rw2_valid = rw_valid[2];
  assign rw2_addr = {rw_addr[2][ADDR_W-1:ADDR_LOW_W], ADDR_LOW_W'(0)};
  assign rw2_data = rw_data[2];
  assign rw3_valid = rw_valid[3];
  assign rw3_addr = {rw_addr[3][ADDR_W-1:ADDR_LOW_W], ADDR_LOW_W'(0)};
  assign rw3_data = rw_data[3];

  assign scan_out[TOP_SCAN_FIRST +: TOP_SCAN_CHAINS] = '0;

  // allocator and crossbar
  cqd_alloc u_alloc (
    .clk(clk),
    .rst_n(func_rst_n[TOP_COPY]),
    .enq_valid(enq_valid),
    .enq_bank(enq_bank),
    .credit(credit),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank)
  );

  cqd_xbar u_xbar (
    .clk(clk),
    .rst_n(func_rst_n[TOP_COPY]),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .lane_rec_valid(lane_rec_valid),
    .lane_rec_ring(lane_rec_ring),
    .lane_rec_entry(lane_rec_entry),
    .lane_rec_data(lane_rec_data),
    .rec_valid(rec_valid),
    .rec_lane(rec_lane),
    .rec_index(rec_index),
    .rec_entry(rec_entry),
    .rec_data(rec_data)
  );

  // repeaters
  cqd_bcast u_bcast (
    .clk(clk),
    .rst_n(func_rst_n[TOP_COPY]),
    .mbist_rst_n(mbist_rst_n[TOP_COPY]),
    .bank_occ_valid(bank_occ_valid),
    .bank_occ_index(bank_occ_index),
    .bank_occ_level(bank_occ_level),
    .bank_ret_valid(bank_ret_valid),
    .bank_ret_lane(bank_ret_lane),
    .bank_ret_entry(bank_ret_entry),
    .occ_valid(occ_valid),
    .occ_index(occ_index),
    .occ_level(occ_level),
    .ret_valid(ret_valid),
    .ret_entry(ret_entry),
    .test_valid(test_valid),
    .test_write(test_write),
    .test_addr(test_addr),
    .test_invert(test_invert),
    .test_clear(test_clear),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear)
  );

  // register ring root
  cqd_ring_root u_ring_root (
    .reg_clk(reg_clk),
    .reg_rst_n(ring_rst_n[TOP_COPY]),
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
    .ring_out_valid(ring_valid[0]),
    .ring_out_write(ring_write[0]),
    .ring_out_error(ring_error[0]),
    .ring_out_addr(ring_addr[0]),
    .ring_out_data(ring_data[0]),
    .ring_in_valid(ring_valid[RING_BACK]),
    .ring_in_write(ring_write[RING_BACK]),
    .ring_in_error(ring_error[RING_BACK]),
    .ring_in_addr(ring_addr[RING_BACK]),
    .ring_in_data(ring_data[RING_BACK]),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata)
  );

  cqd_root_regs u_root_regs (
    .clk(clk),
    .reg_core_rst_n(ring_core_rst_n[TOP_COPY]),
    .rst_n(mbist_rst_n[TOP_COPY]),
    .mbist_mode(test_mode[TOP_COPY]),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_cycles(bist_cycles),
    .bist_fail({bank_fail, lane_fail}),
    .bist_start(bist_start)
  );

  // memory test
  cqd_mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(mbist_rst_n[TOP_COPY]),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .cycles(bist_cycles),
    .test_valid(test_valid),
    .test_write(test_write),
    .test_addr(test_addr),
    .test_invert(test_invert),
    .test_clear(test_clear)
  );

endmodule
