// Allocator between the lanes' per-bank queues and the bank slices.
// We count the completions that each lane holds for each bank and the free
// places of each slice's input FIFO. Every cycle one round of request, grant
// and accept runs with round-robin pointers on both sides, and a wavefront
// over the lanes and banks left over completes it to a maximal matching, so a
// lane and a bank that could be paired are never both left idle. Only the
// first round moves the pointers, so lanes that wait for one bank alone are
// granted it in turn. An enqueue pulse already requests in the cycle it
// arrives.
module cqd_alloc
  import cqd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [LANES-1:0]                     enq_valid,
  input  logic [LANES-1:0][$clog2(BANKS)-1:0]  enq_bank,
  input  logic [BANKS-1:0]                     credit,

  output logic [LANES-1:0]                     grant_valid,
  output logic [LANES-1:0][$clog2(BANKS)-1:0]  grant_bank
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int LANE_W = $clog2(LANES);
  localparam int QUEUE_W = $clog2(LANE_BUFFER_DEPTH + 1);
  localparam int CREDIT_W = $clog2(SLICE_FIFO_DEPTH + 1);

  logic [LANES-1:0][BANKS-1:0][QUEUE_W-1:0] queue_count;
  logic [LANES-1:0][BANKS-1:0]              queue_waiting;
  logic [BANKS-1:0][CREDIT_W-1:0]           credit_count;
  logic [BANKS-1:0]                         credit_left;
  logic [BANKS-1:0][LANE_W-1:0]             bank_pointer;
  logic [LANES-1:0][BANK_W-1:0]             lane_pointer;

  logic [LANES-1:0][BANKS-1:0]              arrival;
  logic [LANES-1:0][BANKS-1:0]              request;
  logic [BANKS-1:0][LANES-1:0]              offered;
  logic [BANKS-1:0][LANES-1:0]              granted;
  logic [LANES-1:0][BANKS-1:0]              received;
  logic [LANES-1:0][BANKS-1:0]              accepted;
  logic [LANES-1:0]                         lane_matched;
  logic [BANKS-1:0]                         bank_matched;
  logic [LANES-1:0][BANKS-1:0]              filled;
  logic [LANES-1:0][BANKS-1:0]              match;
  logic [BANKS-1:0]                         bank_taken;

  // Round-robin pick: the first set bit at or after the pointer
  function automatic logic [3:0] round_robin(input logic [3:0] candidates, input logic [1:0] pointer);
    logic [3:0] pick;
    logic [1:0] index;
    pick = '0;
    for (int step = 3; step >= 0; step--) begin
      index = pointer + 2'(step);
      if (candidates[index]) begin
        pick = '0;
        pick[index] = 1'b1;
      end
    end
    return pick;
  endfunction

  // requests
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        arrival[lane][bank] = enq_valid[lane] && enq_bank[lane] == BANK_W'(bank);
        request[lane][bank] = (queue_waiting[lane][bank] || arrival[lane][bank]) && credit_left[bank];
        offered[bank][lane] = request[lane][bank];
      end
    end
  end

  // grant and accept
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      granted[bank] = round_robin(offered[bank], bank_pointer[bank]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        received[lane][bank] = granted[bank][lane];
      end
      accepted[lane] = round_robin(received[lane], lane_pointer[lane]);
      lane_matched[lane] = |accepted[lane];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_matched[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_matched[bank] = bank_matched[bank] || accepted[lane][bank];
      end
    end
  end

  // wavefront over the rest
  // Cells of one diagonal share no lane and no bank, so they decide side by
  // side, and four diagonals leave no open lane and open bank with a request
  // between them.
  always_comb begin
    logic [LANES-1:0] lane_open;
    logic [BANKS-1:0] bank_open;
    logic [BANK_W-1:0] bank;
    lane_open = ~lane_matched;
    bank_open = ~bank_matched;
    for (int step = 0; step < LANES; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank = BANK_W'((step + lane) % BANKS);
        filled[lane][bank] = request[lane][bank] && lane_open[lane] && bank_open[bank];
        lane_open[lane] = lane_open[lane] && !filled[lane][bank];
        bank_open[bank] = bank_open[bank] && !filled[lane][bank];
      end
    end
  end

  assign match = accepted | filled;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_taken[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_taken[bank] = bank_taken[bank] || match[lane][bank];
      end
    end
  end

  // pointers
  // A bank's pointer moves past the lane that accepted it, and a lane's past
  // the bank it accepted. Grants of the wavefront leave them where they are.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= '0;
      lane_pointer <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (accepted[lane][bank]) begin
            bank_pointer[bank] <= LANE_W'(lane + 1);
            lane_pointer[lane] <= BANK_W'(bank + 1);
          end
        end
      end
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant_valid[lane] <= |match[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant_bank[lane] <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (match[lane][bank]) begin
          grant_bank[lane] <= BANK_W'(bank);
        end
      end
    end
  end

  // queue counts
  // The flag beside each count says whether it is above zero, so the request
  // needs no compare.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!rst_n) begin
          queue_count[lane][bank] <= '0;
          queue_waiting[lane][bank] <= 1'b0;
        end else if (arrival[lane][bank] && !match[lane][bank]) begin
          queue_count[lane][bank] <= queue_count[lane][bank] + 1'b1;
          queue_waiting[lane][bank] <= 1'b1;
        end else if (match[lane][bank] && !arrival[lane][bank]) begin
          queue_count[lane][bank] <= queue_count[lane][bank] - 1'b1;
          queue_waiting[lane][bank] <= queue_count[lane][bank] != QUEUE_W'(1);
        end
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        credit_count[bank] <= CREDIT_W'(SLICE_FIFO_DEPTH);
        credit_left[bank] <= 1'b1;
      end else if (credit[bank] && !bank_taken[bank]) begin
        credit_count[bank] <= credit_count[bank] + 1'b1;
        credit_left[bank] <= 1'b1;
      end else if (bank_taken[bank] && !credit[bank]) begin
        credit_count[bank] <= credit_count[bank] - 1'b1;
        credit_left[bank] <= credit_count[bank] != CREDIT_W'(1);
      end
    end
  end

endmodule
