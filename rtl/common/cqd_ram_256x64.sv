// Single-port RAM of 256 words by 64 bits, with its memory test collar
module cqd_ram_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,
  input  logic        mbist_mode,
  input  logic        mbist_rst_n,
  input  logic        mbist_valid,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_invert,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  logic        test_read;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [63:0] test_data;

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wr_data;

  cqd_mbist_collar #(
    .DEPTH(256),
    .ADDR_W(8),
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
  assign macro_enable = mbist_mode ? (test_read || test_write) : en;
  assign macro_write = mbist_mode ? test_write : write;
  assign macro_addr = mbist_mode ? test_addr : addr;
  assign macro_wr_data = mbist_mode ? test_data : wr_data;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(macro_wr_data),
    .rd_out(rd_data)
  );

endmodule
