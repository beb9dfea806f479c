// Occupancy mirror of every ring, with the two lookups of the level stage.
// Ring {index, n} is written only by bank n, so the rings of one bank share a
// clock gate that opens on that bank's updates, and each ring's two flops load
// when the index matches. Only level 3 matters to the decision, so the lookups
// select the per-ring top flag rather than both level bits.
module cqd_lane_mirror
  import cqd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [BANKS-1:0]           occ_valid,
  input  logic [BANKS*INDEX_W-1:0]   occ_index,
  input  logic [BANKS*LEVEL_W-1:0]   occ_level,
  input  logic [RING_W-1:0]          primary_ring,
  input  logic [RING_W-1:0]          alternate_ring,
  output logic                       primary_top,
  output logic                       alternate_top
);

  logic [BANKS-1:0]             update_valid;
  logic [INDEX_W-1:0]           update_index [BANKS];
  logic [LEVEL_W-1:0]           update_level [BANKS];
  logic [LEVEL_W-1:0]           write_level [BANKS];
  logic [BANKS-1:0]             bank_clk;
  logic [RINGS-1:0]             top;

  // input registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid[bank] <= 1'b0;
        update_index[bank] <= '0;
        update_level[bank] <= '0;
      end else begin
        update_valid[bank] <= occ_valid[bank];
        update_index[bank] <= occ_index[bank*INDEX_W +: INDEX_W];
        update_level[bank] <= occ_level[bank*LEVEL_W +: LEVEL_W];
      end
    end

    // Reset opens the gate and writes zero into every ring of the bank.
    assign write_level[bank] = rst_n ? update_level[bank] : '0;

    cqd_clock_gate u_gate (
      .clk(clk),
      .enable(update_valid[bank] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(bank_clk[bank])
    );
  end

  // mirror flops
  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    localparam int BANK = ring % BANKS;
    localparam int INDEX = ring / BANKS;

    logic [LEVEL_W-1:0] level;

    always_ff @(posedge bank_clk[BANK]) begin
      if (!rst_n || (update_index[BANK] == INDEX_W'(INDEX))) begin
        level <= write_level[BANK];
      end
    end

    assign top[ring] = &level;
  end

  // lookups
  // Register writes refuse ring numbers beyond RINGS, so only a table left
  // unprogrammed can name one; it reads as not full.
  assign primary_top = (32'(primary_ring) < RINGS) && top[primary_ring];
  assign alternate_top = (32'(alternate_ring) < RINGS) && top[alternate_ring];

endmodule
