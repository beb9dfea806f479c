// Root of the register ring, in reg_clk.
// A request for node 0 goes to the root's own ring node and its bridge, and
// any other request travels the ring from lane 0 to the bank and comes back
// here. The root keeps the request's address and write bit for the response,
// and a word that comes back with a node field other than 0 had no owner and
// is answered with an error.
module cqd_ring_root
  import cqd_pkg::*;
(
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,

  input  logic                    rr_in_valid,
  input  logic                    rr_in_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // The error bit of a request has no meaning.
  input  logic                    rr_in_error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [RR_ADDR_W-1:0]    rr_in_addr,
  input  logic [RR_DATA_W-1:0]    rr_in_data,
  output logic                    rr_out_valid,
  output logic                    rr_out_write,
  output logic                    rr_out_error,
  output logic [RR_ADDR_W-1:0]    rr_out_addr,
  output logic [RR_DATA_W-1:0]    rr_out_data,

  output logic                    ring_out_valid,
  output logic                    ring_out_write,
  output logic                    ring_out_error,
  output logic [RR_ADDR_W-1:0]    ring_out_addr,
  output logic [RR_DATA_W-1:0]    ring_out_data,
  input  logic                    ring_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The response carries the restored request fields instead.
  input  logic                    ring_in_write,
  input  logic [RR_ADDR_W-1:0]    ring_in_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    ring_in_error,
  input  logic [RR_DATA_W-1:0]    ring_in_data,

  output logic                    req_toggle,
  output logic                    req_write,
  output logic [RR_OFFSET_W-1:0]  req_addr,
  output logic [RR_DATA_W-1:0]    req_wdata,
  input  logic                    ack_toggle,
  input  logic                    ack_error,
  input  logic [RR_DATA_W-1:0]    ack_rdata
);

  localparam int NODE_W = RR_ADDR_W - RR_OFFSET_W;
  localparam int HOLD = 4;

  logic [HOLD-1:0]         request_hold;
  logic                    request_write;
  logic [RR_ADDR_W-1:0]    request_addr;
  logic [RR_DATA_W-1:0]    request_data;
  logic                    launch_ring;
  logic                    launch_root;

  logic                    node_valid;
  logic                    node_error;
  logic [RR_DATA_W-1:0]    node_data;

  // request capture
  // A request is taken even while the ring is still in reset and waits four
  // cycles before it enters the ring. The synchronizer and the fan-out stage
  // take up to four edges to release the nodes, and a request in the first
  // cycle after reg_rst_n rises must still be served.
  always_ff @(posedge reg_clk) begin
    request_hold <= {request_hold[HOLD-2:0], rr_in_valid};
  end

  always_ff @(posedge reg_clk) begin
    if (rr_in_valid) begin
      request_write <= rr_in_write;
      request_addr <= rr_in_addr;
      request_data <= rr_in_data;
    end
  end

  // launch
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      launch_ring <= 1'b0;
      launch_root <= 1'b0;
    end else begin
      launch_ring <= request_hold[HOLD-1] && request_addr[RR_ADDR_W-1:RR_OFFSET_W] != '0;
      launch_root <= request_hold[HOLD-1] && request_addr[RR_ADDR_W-1:RR_OFFSET_W] == '0;
    end
  end

  assign ring_out_valid = launch_ring;
  assign ring_out_write = request_write;
  assign ring_out_error = 1'b0;
  assign ring_out_addr = request_addr;
  assign ring_out_data = request_data;

  // root node
  // The root's own node owns field 1, so node 0 requests are handed to it
  // with that field. Its response address is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    node_write;
  logic [RR_ADDR_W-1:0]    node_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  cqd_ring_node u_node (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rr_in_valid(launch_root),
    .rr_in_write(request_write),
    .rr_in_error(1'b0),
    .rr_in_addr({NODE_W'(1), request_addr[RR_OFFSET_W-1:0]}),
    .rr_in_data(request_data),
    .rr_out_valid(node_valid),
    .rr_out_write(node_write),
    .rr_out_error(node_error),
    .rr_out_addr(node_addr),
    .rr_out_data(node_data),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata)
  );

  // response
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rr_out_valid <= 1'b0;
    end else begin
      rr_out_valid <= node_valid || ring_in_valid;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (node_valid) begin
      rr_out_error <= node_error;
      rr_out_data <= node_data;
    end else begin
      // Qualified by valid, since the idle ring carries the root's unreset
      // request address.
      rr_out_error <= ring_in_valid && (ring_in_error || ring_in_addr[RR_ADDR_W-1:RR_OFFSET_W] != '0);
      rr_out_data <= ring_in_data;
    end
  end

  assign rr_out_write = request_write;
  assign rr_out_addr = request_addr;

endmodule
