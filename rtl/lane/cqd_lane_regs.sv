// Lane registers behind the register node's core half.
// An access is captured, decoded in the next cycle and answered with one
// acc_done. Every access to the tables closes the port and waits for the
// pipeline to drain, because it borrows the decision's entry selectors and
// the table's ports. Writes then also wait for the counts they depend on to
// reach zero.
module cqd_lane_regs
  import cqd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   acc_valid,
  input  logic                   acc_write,
  input  logic [15:0]            acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // No register has a bit 31 to write.
  input  logic [31:0]            acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   acc_done,
  output logic                   acc_error,
  output logic [31:0]            acc_rdata,

  output logic                   lane_enable,
  output logic [KEY_W-1:0]       lane_key,
  output logic                   table_hold,
  input  logic                   drained,
  input  logic                   lane_empty,
  input  logic                   all_idle,

  output logic [ENTRY_W-1:0]     access_entry,
  input  logic                   entry_select,
  input  logic [COUNT_W-1:0]     entry_count,
  output logic                   clear_select,

  output logic                   table_read,
  output logic                   table_write,
  output logic [63:0]            table_wr_data,
  output logic [63:0]            table_wr_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the ring fields of each half are kept.
  input  logic [63:0]            table_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_DRAIN,
    SETTLED,
    TABLE_WRITE,
    TABLE_READ,
    READ_DATA
  } state_t;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_CTRL,
    KIND_KEY,
    KIND_STATUS,
    KIND_ENTRY,
    KIND_STATE
  } kind_t;

  state_t                state;
  kind_t                 kind;
  kind_t                 kind_decoded;
  logic                  write;
  logic [KEY_W-1:0]      data;
  logic [31:0]           entry_word;
  logic [RING_W-1:0]     table_primary;
  logic [RING_W-1:0]     table_alternate;
  logic                  rings_valid;

  // address decode
  always_comb begin
    if (acc_addr == 16'h0000) begin
      kind_decoded = KIND_CTRL;
    end else if (acc_addr == 16'h0001) begin
      kind_decoded = KIND_KEY;
    end else if (acc_addr == 16'h0002) begin
      kind_decoded = KIND_STATUS;
    end else if (acc_addr[15:8] == 8'h01) begin
      kind_decoded = KIND_ENTRY;
    end else if (acc_addr[15:8] == 8'h02) begin
      kind_decoded = KIND_STATE;
    end else begin
      kind_decoded = KIND_NONE;
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= KIND_NONE;
      write <= 1'b0;
      access_entry <= '0;
      data <= '0;
    end else if (acc_valid) begin
      kind <= kind_decoded;
      write <= acc_write;
      access_entry <= acc_addr[ENTRY_W-1:0];
      data <= acc_wdata[KEY_W-1:0];
    end
  end

  // entry word layout
  assign rings_valid = (32'(data[RING_W-1:0]) < RINGS) && (32'(data[16 +: RING_W]) < RINGS);

  assign table_primary = access_entry[0] ? table_rd_data[32 +: RING_W] : table_rd_data[0 +: RING_W];
  assign table_alternate = access_entry[0] ? table_rd_data[48 +: RING_W] : table_rd_data[16 +: RING_W];
  assign entry_word = {entry_select, 5'd0, table_alternate, 6'd0, table_primary};

  assign table_wr_data = {2{6'd0, data[16 +: RING_W], 6'd0, data[RING_W-1:0]}};
  assign table_wr_mask = access_entry[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_enable <= 1'b0;
      lane_key <= '0;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= '0;

      case (state)
        IDLE: begin
          if (acc_valid) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= IDLE;
          acc_done <= 1'b1;
          case (kind)
            KIND_CTRL: begin
              if (write) begin
                lane_enable <= data[0];
              end else begin
                acc_rdata <= {31'd0, lane_enable};
              end
            end

            KIND_KEY: begin
              if (write) begin
                state <= WAIT_DRAIN;
                acc_done <= 1'b0;
              end else begin
                acc_rdata <= 32'(lane_key);
              end
            end

            KIND_STATUS: begin
              acc_error <= write;
              acc_rdata <= write ? 32'd0 : {30'd0, all_idle, lane_empty};
            end

            KIND_ENTRY: begin
              if (write && !rings_valid) begin
                acc_error <= 1'b1;
              end else begin
                state <= WAIT_DRAIN;
                acc_done <= 1'b0;
              end
            end

            KIND_STATE: begin
              if (write) begin
                acc_error <= 1'b1;
              end else begin
                state <= WAIT_DRAIN;
                acc_done <= 1'b0;
              end
            end

            default: begin
              acc_error <= 1'b1;
            end
          endcase
        end

        // A key write needs every count at zero.
        WAIT_DRAIN: begin
          if (drained && kind == KIND_KEY) begin
            if (all_idle) begin
              state <= IDLE;
              lane_key <= data;
              acc_done <= 1'b1;
            end
          end else if (drained) begin
            state <= SETTLED;
          end
        end

        // The level stage now holds the access's entry. An entry write waits
        // here for that entry's count to reach zero.
        SETTLED: begin
          if (kind == KIND_STATE) begin
            state <= IDLE;
            acc_done <= 1'b1;
            acc_rdata <= {23'd0, entry_select, entry_count};
          end else if (!write) begin
            state <= TABLE_READ;
          end else if (entry_count == '0) begin
            state <= TABLE_WRITE;
          end
        end

        TABLE_WRITE: begin
          state <= IDLE;
          acc_done <= 1'b1;
        end

        TABLE_READ: begin
          state <= READ_DATA;
        end

        READ_DATA: begin
          state <= IDLE;
          acc_done <= 1'b1;
          acc_rdata <= entry_word;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // table access strobes
  assign table_write = state == TABLE_WRITE;
  assign table_read = state == TABLE_READ;
  assign clear_select = state == TABLE_WRITE;
  assign table_hold = state inside {WAIT_DRAIN, SETTLED, TABLE_WRITE, TABLE_READ, READ_DATA};

endmodule
