// Root registers (node 0): block identity and memory test control, behind the root's bridge
module cqd_root_regs
  import cqd_pkg::*;
(
  input  logic                    clk,
  input  logic                    reg_core_rst_n,
  input  logic                    rst_n,
  input  logic                    mbist_mode,

  input  logic                    req_toggle,
  input  logic                    req_write,
  input  logic [RR_OFFSET_W-1:0]  req_addr,
  input  logic [RR_DATA_W-1:0]    req_wdata,
  output logic                    ack_toggle,
  output logic                    ack_error,
  output logic [RR_DATA_W-1:0]    ack_rdata,

  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [11:0]             bist_cycles,
  input  logic [MACROS-1:0]       bist_fail,
  output logic                    bist_start
);

  localparam logic [RR_OFFSET_W-1:0] ID_OFFSET = 16'h0000;
  localparam logic [RR_OFFSET_W-1:0] PARAMS_OFFSET = 16'h0001;
  localparam logic [RR_OFFSET_W-1:0] BIST_CTRL_OFFSET = 16'h0010;
  localparam logic [RR_OFFSET_W-1:0] BIST_STATUS_OFFSET = 16'h0011;
  localparam logic [RR_OFFSET_W-1:0] BIST_FAIL_OFFSET = 16'h0012;
  localparam logic [RR_OFFSET_W-1:0] BIST_CYCLES_OFFSET = 16'h0013;

  localparam logic [RR_DATA_W-1:0] PARAMS_VALUE = {8'd0, 8'(MACROS), 16'(RINGS)};

  logic                    acc_valid;
  logic                    acc_write;
  logic [RR_OFFSET_W-1:0]  acc_addr;
  // Only the start bit of BIST_CTRL is written.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RR_DATA_W-1:0]    acc_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    acc_done;
  logic                    acc_error;
  logic [RR_DATA_W-1:0]    acc_rdata;

  logic                    known;
  logic                    writable;
  logic                    start_allowed;
  logic                    refused;
  logic [RR_DATA_W-1:0]    read_data;

  // core half of the root node
  // The bridge keeps the root registers reachable during the memory test,
  // since only the core reset stops them.
  cqd_ring_bridge u_bridge (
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

  // decode
  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_data = '0;
    case (acc_addr)
      ID_OFFSET:          read_data = BLOCK_ID;
      PARAMS_OFFSET:      read_data = PARAMS_VALUE;
      BIST_CTRL_OFFSET:   writable = 1'b1;
      BIST_STATUS_OFFSET: read_data = {29'd0, |bist_fail, bist_done, bist_busy};
      BIST_FAIL_OFFSET:   read_data = RR_DATA_W'(bist_fail);
      BIST_CYCLES_OFFSET: read_data = RR_DATA_W'(bist_cycles);
      default:            known = 1'b0;
    endcase
  end

  assign start_allowed = mbist_mode && !bist_busy;
  assign refused = !known || (acc_write && (!writable || !start_allowed));

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      acc_done <= acc_valid;
      bist_start <= acc_valid && acc_write && !refused && acc_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    acc_error <= refused;
    acc_rdata <= read_data;
  end

endmodule
