// Completion source of one lane
`timescale 1ns/1ps
module cqd_tb_source
  import cqd_pkg::*;
  import cqd_ref_pkg::*;
(
  input  logic         clk,
  input  int           lane,
  output logic         valid,
  output logic [23:0]  flow,
  output logic [127:0] data,
  input  logic         ready
);

  completion item;
  bit taken;
  bit from_script;

  function automatic completion next_item();
    lane_traffic plan;
    logic [23:0] chosen;
    plan = traffic[lane];
    from_script = 1'b0;
    if (plan.script_flow.size() > 0 && plan.script_edge[0] <= cycle + 1) begin
      chosen = plan.script_flow.pop_front();
      void'(plan.script_edge.pop_front());
      from_script = 1'b1;
      return board.offer(lane, chosen);
    end
    if (plan.script_flow.size() == 0 && plan.pool.size() > 0 && chance(plan.rate)) begin
      chosen = plan.pool[random_below(plan.pool.size())];
      return board.offer(lane, chosen);
    end
    return null;
  endfunction

  // Inputs change and outputs are read at the falling edge, so a transfer decided here
  // happens at the next rising edge whatever the order of events at that edge.
  initial begin
    valid = 1'b0;
    flow = '0;
    data = '0;
    item = null;
    taken = 1'b0;
    from_script = 1'b0;
    forever begin
      @(negedge clk);
      if (traffic[lane] != null) begin
        if (taken || traffic[lane].withdraw) begin
          item = null;
          taken = 1'b0;
        end
        if (item == null && !traffic[lane].withdraw)
          item = next_item();
        traffic[lane].offering = item != null;
        traffic[lane].offering_script = item != null && from_script;

        // checks of ready
        if (outputs_checked && $isunknown(ready))
          fail($sformatf("cpl%0d_ready is unknown", lane));
        if (lanes_closed && ready === 1'b1)
          fail($sformatf("cpl%0d_ready is high while the lane must be closed", lane));

        valid = item != null;
        if (item != null) begin
          flow = item.flow;
          data = item.data;
        end
        if (item != null && ready === 1'b1) begin
          taken = 1'b1;
          board.accept(item, cycle + 1);
          traffic[lane].accepted++;
          traffic[lane].last_accept = cycle + 1;
        end
      end
    end
  end

endmodule
