// Slice record queue, whose entries also serve as the input register
module cqd_slice_input
  import cqd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // records from the crossbar
  input  logic         rec_valid,
  input  logic [1:0]   rec_lane,
  input  logic [7:0]   rec_index,
  input  logic [7:0]   rec_entry,
  input  logic [127:0] rec_data,

  // oldest waiting record
  output logic         head_valid,
  output logic [1:0]   head_lane,
  output logic [7:0]   head_index,
  output logic [7:0]   head_entry,
  output logic [127:0] head_data,
  input  logic         take,

  output logic         alloc_credit
);

  localparam int DEPTH = SLICE_FIFO_DEPTH;
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int RECORD_W = 2 + 8 + 8 + 128;

  logic [RECORD_W-1:0] port_record;
  logic [DEPTH-1:0]    write_pointer;
  logic [DEPTH-1:0]    read_pointer;
  logic [FILL_W-1:0]   count;
  logic [RECORD_W-1:0] head;
  logic [RECORD_W-1:0] selected [DEPTH];

  assign port_record = {rec_lane, rec_index, rec_entry, rec_data};

  // pointers
  // The allocator holds one credit per entry, so a record never arrives at a
  // full queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (rec_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (take) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + FILL_W'(rec_valid) - FILL_W'(take);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [RECORD_W-1:0] stored;

    cqd_clock_gate u_gate (
      .clk(clk),
      .enable(rec_valid && write_pointer[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_record;
    end

    assign selected[i] = stored & {RECORD_W{read_pointer[i]}};
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | selected[i];
    end
  end

  assign head_valid = (count != '0);
  assign {head_lane, head_index, head_entry, head_data} = head;

  // credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_credit <= 1'b0;
    end else begin
      alloc_credit <= take;
    end
  end

endmodule
