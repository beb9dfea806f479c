// March C- sequencer for every macro at once.
// One counter numbers the cycles of a run, and the operation of each cycle is
// decoded from it: 256 writes of zero, then four elements of a read and a
// write per address, then 256 reads. After the last read the counter runs on
// until that read has been compared in the collars, and its final value is
// the length of the run.
module cqd_mbist_ctrl
  import cqd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,

  output logic                     busy,
  output logic                     done,
  output logic [11:0]              cycles,

  output logic                     test_valid,
  output logic                     test_write,
  output logic [MBIST_ADDR_W-1:0]  test_addr,
  output logic                     test_invert,
  output logic                     test_clear
);

  localparam int DEPTH = 2 ** MBIST_ADDR_W;
  localparam int ELEMENT_BLOCKS = 10;

  // The last read is registered here, in the top's repeater and in the
  // collar, reaches the macro one edge later and is compared one edge after
  // that.
  localparam int DRAIN = 4;
  localparam int LAST_STEP = ELEMENT_BLOCKS * DEPTH + DRAIN;

  localparam int STEP_W = 12;
  localparam int BLOCK_W = STEP_W - MBIST_ADDR_W;

  logic [STEP_W-1:0]        step;
  logic [BLOCK_W-1:0]       block;
  logic [2:0]               middle;
  logic [MBIST_ADDR_W-1:0]  sweep;
  logic                     operation_valid;
  logic                     operation_write;
  logic [MBIST_ADDR_W-1:0]  operation_addr;
  logic                     operation_invert;

  // operation of this step
  // Blocks of 256 steps: 0 is the first element (w0), 1 to 8 are the four
  // read-write elements at two blocks each, 9 is the final element (r0). In
  // the middle blocks step bit 0 picks read or write, and of the block number
  // less one, bit 0 is the top address bit, bit 1 the read polarity and bit 2
  // the downward direction.
  assign block = step[STEP_W-1:MBIST_ADDR_W];
  assign middle = 3'(block - 1'b1);
  assign sweep = {middle[0], step[MBIST_ADDR_W-1:1]};

  always_comb begin
    operation_valid = busy && block < BLOCK_W'(ELEMENT_BLOCKS);
    if (block == '0 || block == BLOCK_W'(ELEMENT_BLOCKS - 1)) begin
      operation_write = block == '0;
      operation_invert = 1'b0;
      operation_addr = step[MBIST_ADDR_W-1:0];
    end else begin
      operation_write = step[0];
      operation_invert = middle[1] ^ step[0];
      operation_addr = middle[2] ? ~sweep : sweep;
    end
  end

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= '0;
    end else if (busy) begin
      step <= step + 1'b1;
      if (step == STEP_W'(LAST_STEP)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign cycles = step;

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_valid <= operation_valid;
      test_clear <= start && !busy;
    end
  end

  always_ff @(posedge clk) begin
    test_write <= operation_write;
    test_addr <= operation_addr;
    test_invert <= operation_invert;
  end

endmodule
