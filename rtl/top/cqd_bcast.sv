// Repeaters from the bank partition to the lanes, and of the memory test command to every partition
module cqd_bcast
  import cqd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  mbist_rst_n,

  input  logic [BANKS-1:0]                      bank_occ_valid,
  input  logic [BANKS-1:0][INDEX_W-1:0]         bank_occ_index,
  input  logic [BANKS-1:0][LEVEL_W-1:0]         bank_occ_level,
  input  logic [BANKS-1:0]                      bank_ret_valid,
  input  logic [BANKS-1:0][$clog2(LANES)-1:0]   bank_ret_lane,
  input  logic [BANKS-1:0][ENTRY_W-1:0]         bank_ret_entry,

  output logic [BANKS-1:0]                      occ_valid,
  output logic [BANKS-1:0][INDEX_W-1:0]         occ_index,
  output logic [BANKS-1:0][LEVEL_W-1:0]         occ_level,
  output logic [LANES-1:0][BANKS-1:0]           ret_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0]         ret_entry,

  input  logic                                  test_valid,
  input  logic                                  test_write,
  input  logic [MBIST_ADDR_W-1:0]               test_addr,
  input  logic                                  test_invert,
  input  logic                                  test_clear,

  output logic                                  mbist_valid,
  output logic                                  mbist_write,
  output logic [MBIST_ADDR_W-1:0]               mbist_addr,
  output logic                                  mbist_invert,
  output logic                                  mbist_clear
);

  localparam int LANE_W = $clog2(LANES);

  // occupancy changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_valid <= '0;
    end else begin
      occ_valid <= bank_occ_valid;
    end
  end

  always_ff @(posedge clk) begin
    occ_index <= bank_occ_index;
    occ_level <= bank_occ_level;
  end

  // retires
  // The lane is decoded ahead of the register, so every lane's valid comes
  // straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          ret_valid[lane][bank] <= bank_ret_valid[bank] && bank_ret_lane[bank] == LANE_W'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ret_entry <= bank_ret_entry;
  end

  // memory test command
  always_ff @(posedge clk) begin
    if (!mbist_rst_n) begin
      mbist_valid <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_valid <= test_valid;
      mbist_clear <= test_clear;
    end
  end

  always_ff @(posedge clk) begin
    mbist_write <= test_write;
    mbist_addr <= test_addr;
    mbist_invert <= test_invert;
  end

endmodule
