// Allocator between the lanes' per-bank queues and the bank slices.
// We count the completions that each lane holds for each bank and the free
// places of each slice's input FIFO. Every cycle up to four rounds of request,
// grant and accept run with round-robin pointers on both sides. A lane that a
// bank passes over because another bank took it is owed a grant there. Owed
// pairs go first on both sides, oldest first, and an owed grant leaves the
// bank's pointer alone, so no lane loses its turn. A lane that turns down a
// bank's grant owes that bank an acceptance. A lane's debts of both kinds
// share one age order and go first in its accept order, oldest first, so a
// bank that keeps granting a lane is accepted after at most three of the
// lane's older debts. An enqueue pulse already requests in the cycle it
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
  logic [BANKS-1:0][LANES-1:0]              owed;
  logic [LANES-1:0][BANKS-1:0]              turned_down;
  logic [BANKS-1:0][LANES-1:0][LANES-1:0]   bank_newer;
  logic [LANES-1:0][BANKS-1:0][BANKS-1:0]   lane_newer;

  logic [LANES-1:0][BANKS-1:0]              arrival;
  logic [LANES-1:0][BANKS-1:0]              request;
  logic [BANKS-1:0][LANES-1:0][LANES-1:0]   pointer_ahead;
  logic [BANKS-1:0][LANES-1:0][LANES-1:0]   lane_ahead;
  logic [LANES-1:0][BANKS-1:0][BANKS-1:0]   bank_ahead;
  logic [LANES-1:0][BANKS-1:0]              match;
  logic [BANKS-1:0]                         bank_taken;
  logic [BANKS-1:0][LANES-1:0]              passed;
  logic [LANES-1:0][BANKS-1:0]              lane_debt;
  logic [LANES-1:0][BANKS-1:0]              declined;
  logic [LANES-1:0][BANKS-1:0]              new_lane_debt;

  // priority
  // Entry [x][y][z] is set when z comes before y in x's order. Debts come
  // first, the oldest ahead, and the rest follow x's pointer. A bank's debts
  // are the lanes it owes a grant; a lane's are the banks that owe it a grant
  // and the banks it owes an acceptance. All of it comes from registers, so
  // the rounds below see each pick as one AND-OR.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_debt[lane][bank] = owed[bank][lane] || turned_down[lane][bank];
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          pointer_ahead[bank][lane][other] = LANE_W'(other - bank_pointer[bank]) < LANE_W'(lane - bank_pointer[bank]);
          lane_ahead[bank][lane][other] = owed[bank][other] && (!owed[bank][lane] || bank_newer[bank][lane][other])
                                          || !owed[bank][other] && !owed[bank][lane] && pointer_ahead[bank][lane][other];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other = 0; other < BANKS; other++) begin
          bank_ahead[lane][bank][other] = lane_debt[lane][other]
                                          && (!lane_debt[lane][bank] || lane_newer[lane][bank][other])
                                          || !lane_debt[lane][other] && !lane_debt[lane][bank]
                                             && BANK_W'(other - lane_pointer[lane]) < BANK_W'(bank - lane_pointer[lane]);
        end
      end
    end
  end

  // requests
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        arrival[lane][bank] = enq_valid[lane] && enq_bank[lane] == BANK_W'(bank);
        request[lane][bank] = (queue_waiting[lane][bank] || arrival[lane][bank]) && credit_left[bank];
      end
    end
  end

  // rounds of request, grant and accept
  // Each open bank grants the first open requesting lane in its order, and
  // each lane accepts the first granting bank in its own. A round that leaves
  // an open lane with a request to an open bank adds at least one pair, so
  // after three rounds such a lane and bank are the last ones open, and the
  // fourth round pairs them without a pick.
  always_comb begin
    logic [LANES-1:0] lane_open;
    logic [BANKS-1:0] bank_open;
    logic [BANKS-1:0][LANES-1:0] granted;
    logic [LANES-1:0][BANKS-1:0] accepted;
    logic blocked;

    lane_open = '1;
    bank_open = '1;
    match = '0;
    declined = '0;
    for (int round = 0; round < 3; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          blocked = 1'b0;
          for (int other = 0; other < LANES; other++) begin
            blocked = blocked || (lane_ahead[bank][lane][other] && request[other][bank] && lane_open[other]);
          end
          granted[bank][lane] = request[lane][bank] && lane_open[lane] && bank_open[bank] && !blocked;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          blocked = 1'b0;
          for (int other = 0; other < BANKS; other++) begin
            blocked = blocked || (bank_ahead[lane][bank][other] && granted[other][lane]);
          end
          accepted[lane][bank] = granted[bank][lane] && !blocked;
        end
      end
      // A lane that gets any grant accepts one, so a grant not accepted is
      // one the lane turned down for another bank, and a lane closes on its
      // grants alone. That keeps the accept step off the lanes' path into
      // the next round.
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          declined[lane][bank] = declined[lane][bank] || granted[bank][lane] && !accepted[lane][bank];
          match[lane][bank] = match[lane][bank] || accepted[lane][bank];
          lane_open[lane] = lane_open[lane] && !granted[bank][lane];
          bank_open[bank] = bank_open[bank] && !accepted[lane][bank];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        match[lane][bank] = match[lane][bank] || (request[lane][bank] && lane_open[lane] && bank_open[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_taken[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_taken[bank] = bank_taken[bank] || match[lane][bank];
      end
    end
  end

  // debts
  // A bank that pairs with a lane it does not owe has passed over every lane
  // ahead of it in pointer order that still requests it. Such a lane was taken
  // by another bank in an earlier round, so it is owed a grant here.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < LANES; other++) begin
        passed[bank][other] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          passed[bank][other] = passed[bank][other]
                                || match[lane][bank] && !owed[bank][lane] && pointer_ahead[bank][lane][other];
        end
        passed[bank][other] = passed[bank][other] && request[other][bank] && !owed[bank][other];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        new_lane_debt[lane][bank] = (passed[bank][lane] || declined[lane][bank]) && !lane_debt[lane][bank];
      end
    end
  end

  // pointers and debts
  // A lane's pointer moves past the bank it accepted. A bank's pointer moves
  // past the lane it paired with unless it owed that lane. A pair clears the
  // debts of both kinds between its lane and bank. A new debt is newer than
  // every debt already held on the same bank or lane, and debts made together
  // keep pointer order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= '0;
      lane_pointer <= '0;
      owed <= '0;
      turned_down <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (match[lane][bank]) begin
            lane_pointer[lane] <= BANK_W'(bank + 1);
            owed[bank][lane] <= 1'b0;
            turned_down[lane][bank] <= 1'b0;
            if (!owed[bank][lane]) begin
              bank_pointer[bank] <= LANE_W'(lane + 1);
            end
          end
          if (passed[bank][lane]) begin
            owed[bank][lane] <= 1'b1;
          end
          if (declined[lane][bank]) begin
            turned_down[lane][bank] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (passed[bank][lane]) begin
            bank_newer[bank][lane][other] <= owed[bank][other] || passed[bank][other] && pointer_ahead[bank][lane][other];
          end else if (passed[bank][other]) begin
            bank_newer[bank][lane][other] <= 1'b0;
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other = 0; other < BANKS; other++) begin
          if (new_lane_debt[lane][bank]) begin
            lane_newer[lane][bank][other] <= lane_debt[lane][other]
                                             || new_lane_debt[lane][other]
                                                && BANK_W'(other - lane_pointer[lane]) < BANK_W'(bank - lane_pointer[lane]);
          end else if (new_lane_debt[lane][other]) begin
            lane_newer[lane][bank][other] <= 1'b0;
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
