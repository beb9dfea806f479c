// Record crossbar from the lanes to the bank slices, one output mux and register per bank.
// The lane's record leaves its output register two edges after the grant
// edge, so the grant is delayed by two registers here and then selects the
// record for the bank that granted it.
module cqd_xbar
  import cqd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [LANES-1:0]                     grant_valid,
  input  logic [LANES-1:0][$clog2(BANKS)-1:0]  grant_bank,

  input  logic [LANES-1:0]                     lane_rec_valid,
  // Ring bits [1:0] name the bank, which the grant already gives.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][RING_W-1:0]         lane_rec_ring,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][ENTRY_W-1:0]        lane_rec_entry,
  input  logic [LANES-1:0][DATA_W-1:0]         lane_rec_data,

  output logic [BANKS-1:0]                     rec_valid,
  output logic [BANKS-1:0][$clog2(LANES)-1:0]  rec_lane,
  output logic [BANKS-1:0][INDEX_W-1:0]        rec_index,
  output logic [BANKS-1:0][ENTRY_W-1:0]        rec_entry,
  output logic [BANKS-1:0][DATA_W-1:0]         rec_data
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int LANE_W = $clog2(LANES);

  logic [BANKS-1:0][LANES-1:0] granted;
  logic [BANKS-1:0][LANES-1:0] source;

  // grant delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      source <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          granted[bank][lane] <= grant_valid[lane] && grant_bank[lane] == BANK_W'(bank);
        end
      end
      source <= granted;
    end
  end

  // output mux and register of each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                picked_valid;
    logic [LANE_W-1:0]   picked_lane;
    logic [INDEX_W-1:0]  picked_index;
    logic [ENTRY_W-1:0]  picked_entry;
    logic [DATA_W-1:0]   picked_data;

    always_comb begin
      picked_valid = 1'b0;
      picked_lane = '0;
      picked_index = '0;
      picked_entry = '0;
      picked_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        picked_valid = picked_valid | (source[bank][lane] & lane_rec_valid[lane]);
        picked_lane = picked_lane | ({LANE_W{source[bank][lane]}} & LANE_W'(lane));
        picked_index = picked_index | ({INDEX_W{source[bank][lane]}} & lane_rec_ring[lane][RING_W-1:RING_W-INDEX_W]);
        picked_entry = picked_entry | ({ENTRY_W{source[bank][lane]}} & lane_rec_entry[lane]);
        picked_data = picked_data | ({DATA_W{source[bank][lane]}} & lane_rec_data[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_valid[bank] <= 1'b0;
      end else begin
        rec_valid[bank] <= picked_valid;
      end
    end

    always_ff @(posedge clk) begin
      rec_lane[bank] <= picked_lane;
      rec_index[bank] <= picked_index;
      rec_entry[bank] <= picked_entry;
      rec_data[bank] <= picked_data;
    end
  end

endmodule
