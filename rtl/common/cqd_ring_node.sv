// Ring half of a register node, in reg_clk.
// Every ring word passes through one output register. A word whose node
// field is 1 belongs to this node: it is held and handed to the core half by
// toggling req_toggle, and once the synchronized ack_toggle matches, the
// response leaves with node field 0. Other words are forwarded, with a node
// field above 1 decremented by one.
module cqd_ring_node (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rr_in_valid,
  input  logic        rr_in_write,
  input  logic        rr_in_error,
  input  logic [19:0] rr_in_addr,
  input  logic [31:0] rr_in_data,
  output logic        rr_out_valid,
  output logic        rr_out_write,
  output logic        rr_out_error,
  output logic [19:0] rr_out_addr,
  output logic [31:0] rr_out_data,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  logic [3:0] in_node;
  logic [3:0] next_node;
  logic       owned;
  logic       busy;
  logic       ack_seen;
  logic       answer;

  // node field
  assign in_node = rr_in_addr[19:16];
  assign next_node = (in_node == 4'd0) ? 4'd0 : in_node - 4'd1;
  assign owned = rr_in_valid && !busy && (in_node == 4'd1);

  // core handshake
  cqd_sync u_ack_sync (
    .clk(reg_clk),
    .d(ack_toggle),
    .q(ack_seen)
  );

  assign answer = busy && (ack_seen == req_toggle);

  // The write bit is cleared by reset so that a core half still out of reset
  // can at worst repeat the last access as a read when the toggle drops.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      busy <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
    end else if (owned) begin
      busy <= 1'b1;
      req_toggle <= !req_toggle;
      req_write <= rr_in_write;
    end else if (answer) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (owned) begin
      req_addr <= rr_in_addr[15:0];
      req_wdata <= rr_in_data;
    end
  end

  // output register
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rr_out_valid <= 1'b0;
    end else begin
      rr_out_valid <= answer || (rr_in_valid && !busy && !owned);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (answer) begin
      rr_out_write <= req_write;
      rr_out_error <= ack_error;
      rr_out_addr <= {4'd0, req_addr};
      rr_out_data <= req_write ? req_wdata : ack_rdata;
    end else begin
      rr_out_write <= rr_in_write;
      rr_out_error <= rr_in_error;
      rr_out_addr <= {next_node, rr_in_addr[15:0]};
      rr_out_data <= rr_in_data;
    end
  end

endmodule
