// Place management of the shared buffer: a used map, one linked list per bank
// and the entry index of each place. The decided completion is written at the
// place prepared in fill_place and appended to its bank's list. A grant reads
// the head of that bank's list at the next edge, the record leaves one edge
// later, and the place is released together with the record, so it is
// written again two edges after its read at the earliest.
module cqd_lane_buffer
  import cqd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                write_valid,
  input  logic [ENTRY_W-1:0]                  write_entry,
  input  logic [1:0]                          primary_bank,
  input  logic [1:0]                          alternate_bank,
  input  logic                                choose_alternate,
  output logic                                write_enable,
  output logic [$clog2(LANE_BUFFER_DEPTH)-1:0] write_place,

  input  logic                                grant_valid,
  input  logic [1:0]                          grant_bank,
  output logic                                read_enable,
  output logic [$clog2(LANE_BUFFER_DEPTH)-1:0] read_place,
  input  logic [RING_W+DATA_W-1:0]            read_word,

  output logic [$clog2(LANE_BUFFER_DEPTH):0]  used_count,

  output logic                                alloc_enq_valid,
  output logic [1:0]                          alloc_enq_bank,
  output logic                                rec_valid,
  output logic [RING_W-1:0]                   rec_ring,
  output logic [ENTRY_W-1:0]                  rec_entry,
  output logic [DATA_W-1:0]                   rec_data
);

  localparam int DEPTH = LANE_BUFFER_DEPTH;
  localparam int PLACE_W = $clog2(DEPTH);
  localparam int USED_W = PLACE_W + 1;

  logic [DEPTH-1:0]      used;
  logic [DEPTH-1:0]      used_next;
  logic [DEPTH-1:0]      fill_hot;
  logic [PLACE_W-1:0]    fill_place;
  logic [PLACE_W-1:0]    fill_next;

  logic [PLACE_W-1:0]    head [BANKS];
  logic [PLACE_W-1:0]    tail [BANKS];
  logic [BANKS-1:0]      filled;
  logic [BANKS-1:0]      single;
  logic [BANKS-1:0]      primary_hot;
  logic [BANKS-1:0]      alternate_hot;
  logic [1:0]            write_bank;
  logic [BANKS-1:0]      push;
  logic [BANKS-1:0]      pop;

  logic [PLACE_W-1:0]    link [DEPTH];
  logic [DEPTH-1:0]      link_enable;
  logic [DEPTH-1:0]      link_clk;
  logic [PLACE_W-1:0]    link_data;
  logic [PLACE_W-1:0]    head_link;

  logic [ENTRY_W-1:0]    entry_index [DEPTH];
  logic [DEPTH-1:0]      entry_enable;
  logic [DEPTH-1:0]      entry_clk;
  logic [ENTRY_W-1:0]    entry_data;

  logic                  read_pending;
  logic [PLACE_W-1:0]    read_place_held;
  logic [DEPTH-1:0]      release_hot;

  // write port
  assign write_enable = write_valid;
  assign write_place = fill_place;

  // used map
  // A released place was read an edge earlier and is never the fill place,
  // so setting and clearing one bit in the same cycle cannot happen.
  for (genvar place = 0; place < DEPTH; place++) begin : g_used
    assign fill_hot[place] = fill_place == PLACE_W'(place);
    assign release_hot[place] = read_pending && read_place_held == PLACE_W'(place);
    assign used_next[place] = (used[place] || (write_valid && fill_hot[place])) && !release_hot[place];
  end

  // lowest free place for the next write
  always_comb begin
    fill_next = '0;
    for (int place = DEPTH - 1; place >= 0; place--) begin
      if (!used_next[place]) begin
        fill_next = PLACE_W'(place);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      fill_place <= '0;
      used_count <= '0;
    end else begin
      used <= used_next;
      fill_place <= fill_next;
      used_count <= used_count + USED_W'(write_valid) - USED_W'(read_pending);
    end
  end

  // bank lists
  // The push picks between one-hot banks that are ready early, so the late
  // decision passes a single mux. A list with one element that is popped and
  // pushed in the same cycle takes the pushed place as its new head.
  assign head_link = link[read_place];
  assign write_bank = choose_alternate ? alternate_bank : primary_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_list
    assign primary_hot[bank] = primary_bank == 2'(bank);
    assign alternate_hot[bank] = alternate_bank == 2'(bank);
    assign push[bank] = write_valid && (choose_alternate ? alternate_hot[bank] : primary_hot[bank]);
    assign pop[bank] = grant_valid && grant_bank == 2'(bank);
    assign single[bank] = head[bank] == tail[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[bank] <= '0;
        tail[bank] <= '0;
        filled[bank] <= 1'b0;
      end else begin
        if (push[bank] && (!filled[bank] || (pop[bank] && single[bank]))) begin
          head[bank] <= fill_place;
        end else if (pop[bank]) begin
          head[bank] <= head_link;
        end

        if (push[bank]) begin
          tail[bank] <= fill_place;
        end

        if (push[bank]) begin
          filled[bank] <= 1'b1;
        end else if (pop[bank] && single[bank]) begin
          filled[bank] <= 1'b0;
        end
      end
    end
  end

  // links and entry indices, one clock gate per place
  assign link_data = rst_n ? fill_place : '0;
  assign entry_data = rst_n ? write_entry : '0;

  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic [BANKS-1:0]   append;
    logic [PLACE_W-1:0] link_held;
    logic [ENTRY_W-1:0] entry_held;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_append
      assign append[bank] = push[bank] && filled[bank] && tail[bank] == PLACE_W'(place);
    end

    assign link_enable[place] = !rst_n || (|append);
    assign entry_enable[place] = !rst_n || (write_valid && fill_hot[place]);

    cqd_clock_gate u_link_gate (
      .clk(clk),
      .enable(link_enable[place]),
      .scan_en(scan_en),
      .gated_clk(link_clk[place])
    );

    cqd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[place]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[place])
    );

    always_ff @(posedge link_clk[place]) begin
      link_held <= link_data;
    end

    always_ff @(posedge entry_clk[place]) begin
      entry_held <= entry_data;
    end

    assign link[place] = link_held;
    assign entry_index[place] = entry_held;
  end

  // read port
  // The grant drives the macro address straight from the head register.
  assign read_enable = grant_valid;
  assign read_place = head[grant_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_place_held <= '0;
    end else begin
      read_pending <= grant_valid;
      read_place_held <= grant_valid ? read_place : '0;
    end
  end

  // enqueue and record registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_enq_valid <= 1'b0;
      alloc_enq_bank <= '0;
      rec_valid <= 1'b0;
      rec_ring <= '0;
      rec_entry <= '0;
      rec_data <= '0;
    end else begin
      alloc_enq_valid <= write_valid;
      alloc_enq_bank <= write_valid ? write_bank : 2'd0;
      rec_valid <= read_pending;
      rec_ring <= read_pending ? read_word[DATA_W +: RING_W] : '0;
      rec_entry <= read_pending ? entry_index[read_place_held] : '0;
      rec_data <= read_pending ? read_word[DATA_W-1:0] : '0;
    end
  end

endmodule
