// Slice output queue, ring write port and retires.
// A record takes an entry when it issues and its data is written there at
// once. The host address and the write bit follow four edges later, in
// issue order, and the oldest complete entry moves into the head register
// that drives the ring write port.
module cqd_slice_output
  import cqd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // entry taken by a record at its issue
  input  logic         allocate,
  input  logic [127:0] allocate_data,
  input  logic [1:0]   allocate_lane,
  input  logic [7:0]   allocate_entry,
  output logic         room,

  // admission result from the end of the pipeline
  input  logic         complete,
  input  logic         complete_write,
  input  logic [43:0]  complete_address,

  // ring write
  output logic         rw_valid,
  output logic [47:0]  rw_addr,
  output logic [127:0] rw_data,
  input  logic         rw_ready,

  // retire
  output logic         ret_valid,
  output logic [1:0]   ret_lane,
  output logic [7:0]   ret_entry
);

  // The head register is one of the places.
  localparam int DEPTH = OUT_FIFO_DEPTH - 1;
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int RECORD_W = 128 + 2 + 8;
  localparam int RESULT_W = 1 + 44;

  logic [RECORD_W-1:0] record_in;
  logic [RESULT_W-1:0] result_in;
  logic [RECORD_W-1:0] record_selected [DEPTH];
  logic [RESULT_W-1:0] result_selected [DEPTH];
  logic [RECORD_W-1:0] stored_record;
  logic [RESULT_W-1:0] stored_result;
  logic [DEPTH-1:0]    allocate_pointer;
  logic [DEPTH-1:0]    complete_pointer;
  logic [DEPTH-1:0]    read_pointer;
  logic [FILL_W-1:0]   allocated;
  logic [FILL_W-1:0]   completed;

  logic                head_valid;
  logic                head_write;
  logic [43:0]         head_address;
  logic [1:0]          head_lane;
  logic [7:0]          head_entry;
  logic [RESULT_W-1:0] head_result;
  logic                head_clk;
  logic                head_free;
  logic                head_load;
  logic                pop;

  assign record_in = {allocate_data, allocate_lane, allocate_entry};
  assign result_in = {complete_write, complete_address};

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= DEPTH'(1);
      complete_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      allocated <= '0;
      completed <= '0;
    end else begin
      if (allocate) begin
        allocate_pointer <= {allocate_pointer[DEPTH-2:0], allocate_pointer[DEPTH-1]};
      end
      if (complete) begin
        complete_pointer <= {complete_pointer[DEPTH-2:0], complete_pointer[DEPTH-1]};
      end
      if (head_load) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      allocated <= allocated + FILL_W'(allocate) - FILL_W'(head_load);
      completed <= completed + FILL_W'(complete) - FILL_W'(head_load);
    end
  end

  // A record issues only while an entry is free, so the pipeline behind the
  // queue never has to stall.
  assign room = (allocated != FILL_W'(DEPTH));

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                record_clk;
    logic                result_clk;
    logic [RECORD_W-1:0] record;
    logic [RESULT_W-1:0] result;

    cqd_clock_gate u_record_gate (
      .clk(clk),
      .enable(allocate && allocate_pointer[i]),
      .scan_en(scan_en),
      .gated_clk(record_clk)
    );

    cqd_clock_gate u_result_gate (
      .clk(clk),
      .enable(complete && complete_pointer[i]),
      .scan_en(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= record_in;
    end

    always_ff @(posedge result_clk) begin
      result <= result_in;
    end

    assign record_selected[i] = record & {RECORD_W{read_pointer[i]}};
    assign result_selected[i] = result & {RESULT_W{read_pointer[i]}};
  end

  always_comb begin
    stored_record = '0;
    stored_result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_record = stored_record | record_selected[i];
      stored_result = stored_result | result_selected[i];
    end
  end

  // head
  // The oldest entry may complete at this very edge, and then its result
  // bypasses the storage.
  assign pop = head_valid && (!head_write || rw_ready);
  assign head_free = !head_valid || pop;
  assign head_load = head_free && ((completed != '0) || complete);
  assign head_result = (completed != '0) ? stored_result : result_in;

  cqd_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    {rw_data, head_lane, head_entry} <= stored_record;
    {head_write, head_address} <= head_result;
  end

  // rw_valid is kept in its own flop so that the port comes from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      rw_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      rw_valid <= head_result[RESULT_W-1];
    end else if (head_free) begin
      head_valid <= 1'b0;
      rw_valid <= 1'b0;
    end
  end

  assign rw_addr = {head_address, 4'b0};

  // retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    ret_lane <= head_lane;
    ret_entry <= head_entry;
  end

endmodule
