// Pending recomputes and last broadcast levels of the rings of one slice
module cqd_slice_recompute
  import cqd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // consumer write at this edge
  input  logic         write_set,
  input  logic [7:0]   write_ring,

  // operation one edge after its issue
  input  logic         stage_set,
  input  logic         stage_clear,
  input  logic [7:0]   stage_ring,

  // last broadcast level
  input  logic         level_write,
  input  logic [7:0]   level_ring,
  input  logic [1:0]   level_value,
  output logic [1:0]   level_last,

  // next ring to recompute
  output logic         candidate_valid,
  output logic [7:0]   candidate_ring
);

  localparam int SLICE_RINGS = RINGS / BANKS;
  localparam int TREE_LEAVES = 1 << (RING_W - 2);

  logic [SLICE_RINGS-1:0] pending;
  logic [SLICE_RINGS-1:0] top;
  logic [SLICE_RINGS-1:0] chosen;
  logic [1:0]             level [SLICE_RINGS];
  logic                   any_top;
  logic                   any_waiting;
  logic [7:0]             first_ring;

  // Lowest set bit, as a tree of pairs so the depth is eight muxes.
  function automatic logic [7:0] first_set(input logic [SLICE_RINGS-1:0] vector);
    logic [TREE_LEAVES-1:0] found;
    logic [7:0]             index [TREE_LEAVES];
    found = TREE_LEAVES'(vector);
    for (int leaf = 0; leaf < TREE_LEAVES; leaf++) begin
      index[leaf] = '0;
    end
    for (int step = 0; step < 8; step++) begin
      for (int node = 0; node < (TREE_LEAVES >> (step + 1)); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | 8'(1 << step));
        found[node] = found[2 * node] || found[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  // pending bits
  // A set wins over a clear of the same ring, since the set comes from a
  // write that the clearing recompute did not see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < SLICE_RINGS; i++) begin
        if ((write_set && (write_ring == 8'(i))) || (stage_set && (stage_ring == 8'(i)))) begin
          pending[i] <= 1'b1;
        end else if (stage_clear && (stage_ring == 8'(i))) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // last levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLICE_RINGS; i++) begin
        level[i] <= 2'd0;
      end
    end else if (level_write && (32'(level_ring) < SLICE_RINGS)) begin
      level[level_ring] <= level_value;
    end
  end

  // Ring indices beyond RINGS are refused at the ports, so only a table
  // programmed against the rules can name one; it reads level 0.
  assign level_last = (32'(level_ring) < SLICE_RINGS) ? level[level_ring] : 2'd0;

  // candidate
  always_comb begin
    for (int i = 0; i < SLICE_RINGS; i++) begin
      top[i] = (level[i] == 2'd3);
    end
  end

  assign any_top = |(pending & top);
  assign chosen = pending & (top | {SLICE_RINGS{!any_top}});
  assign any_waiting = |pending;
  assign first_ring = first_set(chosen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= any_waiting;
    end
  end

  always_ff @(posedge clk) begin
    candidate_ring <= first_ring;
  end

endmodule
