// Allocator between the lanes' per-bank queues and the bank slices.
// We count the completions that each lane holds for each bank and the free
// places of each slice's input FIFO. Every cycle a 4x4 wavefront allocator
// finds a maximal matching of lanes to banks, so a lane and a bank that could
// be paired are never both left idle. An enqueue pulse already requests in the
// cycle it arrives.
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
  localparam int QUEUE_W = $clog2(LANE_BUFFER_DEPTH + 1);
  localparam int CREDIT_W = $clog2(SLICE_FIFO_DEPTH + 1);

  // The wavefront walks diagonals of a square array.
  localparam int SIDE = LANES;
  localparam int PHASES = 2 * SIDE;

  logic [LANES-1:0][BANKS-1:0][QUEUE_W-1:0] queue_count;
  logic [LANES-1:0][BANKS-1:0]              queue_waiting;
  logic [BANKS-1:0][CREDIT_W-1:0]           credit_count;
  logic [BANKS-1:0]                         credit_left;
  logic [PHASES-1:0]                        phase;

  logic [LANES-1:0][BANKS-1:0]              arrival;
  logic [LANES-1:0][BANKS-1:0]              request;
  logic [PHASES-1:0][LANES-1:0][BANKS-1:0]  wave;
  logic [LANES-1:0][BANKS-1:0]              match;
  logic [BANKS-1:0]                         bank_taken;

  // requests
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        arrival[lane][bank] = enq_valid[lane] && enq_bank[lane] == BANK_W'(bank);
        request[lane][bank] = (queue_waiting[lane][bank] || arrival[lane][bank]) && credit_left[bank];
      end
    end
  end

  // wavefront
  // One copy per priority phase runs in parallel and the current phase picks
  // its result, which is shallower than a circular array. A phase is a first
  // diagonal and a direction in which the lanes are ranked. The diagonal moves
  // on every cycle and the direction turns every four cycles. With a single
  // direction, lane 0 would win three times in four against lane 1 for one
  // bank. Cells of one diagonal share no lane and no bank, so they decide side
  // by side.
  always_comb begin
    logic [LANES-1:0]  lane_open;
    logic [BANKS-1:0]  bank_open;
    logic [BANK_W-1:0] bank;
    int rank;
    for (int first = 0; first < PHASES; first++) begin
      lane_open = '1;
      bank_open = '1;
      for (int step = 0; step < SIDE; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          rank = (first < SIDE) ? lane : (SIDE - lane) % SIDE;
          bank = BANK_W'((first + step + SIDE - rank) % SIDE);
          wave[first][lane][bank] = request[lane][bank] && lane_open[lane] && bank_open[bank];
          lane_open[lane] = lane_open[lane] && !wave[first][lane][bank];
          bank_open[bank] = bank_open[bank] && !wave[first][lane][bank];
        end
      end
    end
  end

  always_comb begin
    match = '0;
    for (int first = 0; first < PHASES; first++) begin
      match = match | ({LANES*BANKS{phase[first]}} & wave[first]);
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

  // priority phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASES'(1);
    end else begin
      phase <= {phase[PHASES-2:0], phase[PHASES-1]};
    end
  end

endmodule
