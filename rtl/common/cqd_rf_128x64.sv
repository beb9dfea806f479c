// Two-port register file of 128 words by 64 bits, with its memory test collar
module cqd_rf_128x64 (
  input  logic          clk,
  input  logic          rd_en,
  input  logic [6:0]    rd_addr,
  output logic [63:0]   rd_data,
  input  logic          wr_en,
  input  logic [6:0]    wr_addr,
  input  logic [63:0]   wr_data,
  input  logic [63:0]   wr_mask,
  input  logic          mbist_mode,
  input  logic          mbist_rst_n,
  input  logic          mbist_valid,
  input  logic          mbist_write,
  input  logic [7:0]    mbist_addr,
  input  logic          mbist_invert,
  input  logic          mbist_clear,
  output logic          mbist_fail
);

  logic        test_read;
  logic        test_write;
  logic [6:0]  test_addr;
  logic [63:0] test_data;

  logic        macro_rd_en;
  logic [6:0]  macro_rd_addr;
  logic        macro_wr_en;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_wr_mask;

  cqd_mbist_collar #(
    .DEPTH(128),
    .ADDR_W(7),
    .WIDTH(64)
  ) u_collar (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .mbist_rst_n(mbist_rst_n),
    .mbist_valid(mbist_valid),
    .mbist_write(mbist_write),
    .mbist_addr(mbist_addr),
    .mbist_invert(mbist_invert),
    .mbist_clear(mbist_clear),
    .test_read(test_read),
    .test_write(test_write),
    .test_addr(test_addr),
    .test_data(test_data),
    .test_rd_data(rd_data),
    .mbist_fail(mbist_fail)
  );

  // test path mux at the pins
  assign macro_rd_en = mbist_mode ? test_read : rd_en;
  assign macro_rd_addr = mbist_mode ? test_addr : rd_addr;
  assign macro_wr_en = mbist_mode ? test_write : wr_en;
  assign macro_wr_addr = mbist_mode ? test_addr : wr_addr;
  assign macro_wr_data = mbist_mode ? test_data : wr_data;
  assign macro_wr_mask = mbist_mode ? {64{1'b1}} : wr_mask;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(macro_rd_en),
    .raddr_in(macro_rd_addr),
    .rdata_out(rd_data),
    .wclk(clk),
    .wen_in(macro_wr_en),
    .waddr_in(macro_wr_addr),
    .wdata_in(macro_wr_data),
    .wmask_in(macro_wr_mask)
  );

endmodule
