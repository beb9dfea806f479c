// Core half of a register node, in clk.
// A change of the synchronized req_toggle opens a request. With the core out
// of reset it becomes a one-cycle acc_valid and the answer waits for
// acc_done. With the core in reset it is answered at once with an error.
// Either way the answer is posted on ack_error and ack_rdata and then
// ack_toggle is flipped to match.
module cqd_ring_bridge (
  input  logic        clk,
  input  logic        reg_core_rst_n,
  input  logic        core_rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  logic req_seen;
  logic request_open;
  logic issued;
  logic core_busy;
  logic start;
  logic refuse;
  logic complete;
  logic abandon;

  // request handshake
  cqd_sync u_req_sync (
    .clk(clk),
    .d(req_toggle),
    .q(req_seen)
  );

  assign request_open = (req_seen != ack_toggle) && !issued;
  assign start = request_open && reg_core_rst_n && core_rst_n && !core_busy;
  assign refuse = request_open && !core_rst_n;
  assign complete = issued && acc_done;
  assign abandon = issued && !acc_done && !core_rst_n;

  always_ff @(posedge clk) begin
    if (!reg_core_rst_n) begin
      issued <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      issued <= start || (issued && !complete && !abandon);
      acc_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      acc_write <= req_write;
      acc_addr <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // Track the access that the core still owes an answer for. This flag is
  // left alone by reg_core_rst_n, because the core answers an access even
  // after the ring reset has dropped it, and a new access must not start
  // before that late acc_done has gone by.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
    end else if (start) begin
      core_busy <= 1'b1;
    end else if (acc_done) begin
      core_busy <= 1'b0;
    end
  end

  // answer
  // The error bit is set by reset so that an answer seen by a ring half that
  // has not yet been reset reads as an error.
  always_ff @(posedge clk) begin
    if (!reg_core_rst_n) begin
      ack_toggle <= 1'b0;
      ack_error <= 1'b1;
    end else if (complete || abandon || refuse) begin
      ack_toggle <= !ack_toggle;
      ack_error <= !complete || acc_error;
    end
  end

  always_ff @(posedge clk) begin
    if (complete || abandon || refuse) begin
      ack_rdata <= complete ? acc_rdata : 32'd0;
    end
  end

endmodule
