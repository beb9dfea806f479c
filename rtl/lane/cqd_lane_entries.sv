// Select bits and in-flight counts of the 256 indirection entries.
// The decision reads the entry's select bit and count, decides and writes
// both back in one cycle, so a completion of the same entry in the next
// cycle sees the result without forwarding. Every count takes the decision's
// increment and up to four retires per cycle, all of them on one entry if
// need be. Register accesses read through the decision's own selectors, by
// steering the level stage's entry while the pipeline is empty.
module cqd_lane_entries
  import cqd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [BANKS-1:0]           ret_valid,
  input  logic [BANKS*ENTRY_W-1:0]   ret_entry,

  input  logic                       decide_valid,
  input  logic [ENTRY_W-1:0]         decide_entry,
  input  logic                       primary_top,
  input  logic                       alternate_top,
  output logic                       choose_alternate,

  input  logic                       clear_select,
  output logic                       entry_select,
  output logic [COUNT_W-1:0]         entry_count,
  output logic                       all_idle
);

  // The sum of all counts never exceeds the completions a lane can have in
  // flight, but it is kept as wide as the worst case of every count full.
  localparam int TOTAL_W = COUNT_W + ENTRY_W;

  logic [BANKS-1:0]      retire_valid;
  logic [ENTRY_W-1:0]    retire_entry [BANKS];
  logic [2:0]            retire_sum;
  logic [TOTAL_W-1:0]    total;

  logic [ENTRIES-1:0]    select;
  logic [COUNT_W-1:0]    count [ENTRIES];

  logic                  busy;
  logic                  current_top;
  logic                  move;

  // retire registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_retire
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retire_valid[bank] <= 1'b0;
        retire_entry[bank] <= '0;
      end else begin
        retire_valid[bank] <= ret_valid[bank];
        retire_entry[bank] <= ret_entry[bank*ENTRY_W +: ENTRY_W];
      end
    end
  end

  // selected entry
  assign entry_select = select[decide_entry];
  assign entry_count = count[decide_entry];

  // decision
  // A move needs the current ring at level 3 and nothing of the entry in
  // flight. The other ring's level is not looked at.
  assign busy = |entry_count;
  assign current_top = entry_select ? alternate_top : primary_top;
  assign move = current_top && !busy;
  assign choose_alternate = entry_select ^ move;

  // per entry state
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                selected;
    logic                decided;
    logic [BANKS-1:0]    retired;
    logic [2:0]          retire_total;
    logic [2:0]          step;
    logic [COUNT_W-1:0]  count_next;

    assign selected = decide_entry == ENTRY_W'(entry);
    assign decided = decide_valid && selected;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_hit
      assign retired[bank] = retire_valid[bank] && retire_entry[bank] == ENTRY_W'(entry);
    end

    // The step runs from -4 to +1 and is added sign-extended.
    assign retire_total = 3'(retired[0]) + 3'(retired[1]) + 3'(retired[2]) + 3'(retired[3]);
    assign step = 3'(decided) - retire_total;
    assign count_next = count[entry] + {{(COUNT_W - 3){step[2]}}, step};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[entry] <= '0;
      end else begin
        count[entry] <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select[entry] <= 1'b0;
      end else if (decided) begin
        select[entry] <= choose_alternate;
      end else if (clear_select && selected) begin
        select[entry] <= 1'b0;
      end
    end
  end

  // sum of all counts
  assign retire_sum = 3'(retire_valid[0]) + 3'(retire_valid[1]) + 3'(retire_valid[2]) + 3'(retire_valid[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total + TOTAL_W'(decide_valid) - TOTAL_W'(retire_sum);
    end
  end

  assign all_idle = total == '0;

endmodule
