// Memory test collar beside one macro.
// The test command from the partition port is registered here and, in test
// mode, drives the macro pins through the wrapper's pin-side muxes. A read
// registered at edge k reaches the macro at edge k + 1, and its data is
// compared into the sticky fail flop at edge k + 2.
module cqd_mbist_collar #(
  parameter int DEPTH = 256,
  parameter int ADDR_W = 8,
  parameter int WIDTH = 64
) (
  input  logic              clk,
  input  logic              mbist_mode,
  input  logic              mbist_rst_n,
  input  logic              mbist_valid,
  input  logic              mbist_write,
  input  logic [7:0]        mbist_addr,
  input  logic              mbist_invert,
  input  logic              mbist_clear,
  output logic              test_read,
  output logic              test_write,
  output logic [ADDR_W-1:0] test_addr,
  output logic [WIDTH-1:0]  test_data,
  input  logic [WIDTH-1:0]  test_rd_data,
  output logic              mbist_fail
);

  logic       in_range;
  logic       command_valid;
  logic       command_write;
  logic       command_invert;
  logic       command_clear;
  logic       compare_valid;
  logic       compare_invert;
  logic       mismatch;

  // command register
  // Addresses at or beyond the depth are dropped here, so they make neither
  // an access nor a compare.
  assign in_range = 9'(mbist_addr) < 9'(DEPTH);

  always_ff @(posedge clk) begin
    if (!mbist_rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_invert <= 1'b0;
      command_clear <= 1'b0;
      test_addr <= '0;
    end else begin
      command_valid <= mbist_valid && mbist_mode && in_range;
      command_write <= mbist_write;
      command_invert <= mbist_invert;
      command_clear <= mbist_clear;
      test_addr <= mbist_addr[ADDR_W-1:0];
    end
  end

  assign test_read = command_valid && !command_write;
  assign test_write = command_valid && command_write;
  assign test_data = {WIDTH{command_invert}};

  // read in the macro
  always_ff @(posedge clk) begin
    if (!mbist_rst_n) begin
      compare_valid <= 1'b0;
      compare_invert <= 1'b0;
    end else begin
      compare_valid <= test_read;
      compare_invert <= command_invert;
    end
  end

  // compare and sticky fail
  assign mismatch = |(test_rd_data ^ {WIDTH{compare_invert}});

  always_ff @(posedge clk) begin
    if (!mbist_rst_n) begin
      mbist_fail <= 1'b0;
    end else if (command_clear) begin
      mbist_fail <= 1'b0;
    end else if (compare_valid && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
