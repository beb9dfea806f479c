// Simulation model of the fakeregfile_32x46 macro
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  localparam int DEPTH = 32;
  localparam int WIDTH = 46;

  logic [WIDTH-1:0] memory [DEPTH];

  // instance path
  // Escaped names from a flat netlist come back with backslashes and
  // trailing spaces, and some tools write '/' as the hierarchy separator.
  // %m is taken in the initial block itself, because a block with its own
  // declarations adds a scope to the name in Verilator.
  string raw_path;
  string instance_path;
  string checked_macro;
  bit    faulty_macro;

  initial begin
    raw_path = $sformatf("%m");
    instance_path = "";
    for (int index = 0; index < raw_path.len(); index++) begin
      if (raw_path[index] == "/") begin
        instance_path = {instance_path, "."};
      end else if (raw_path[index] != "\\" && raw_path[index] != " ") begin
        instance_path = {instance_path, raw_path.substr(index, index)};
      end
    end
    checked_macro = "";
    faulty_macro = 1'b0;
  end

  // stuck-at fault on read
  function automatic logic [WIDTH-1:0] read_word(input int address);
    logic [WIDTH-1:0] word;
    word = memory[address];
    if (cqd_fault_pkg::fault_macro != checked_macro) begin
      checked_macro = cqd_fault_pkg::fault_macro;
      faulty_macro = cqd_fault_pkg::names_macro(instance_path, checked_macro);
    end
    if (faulty_macro && (cqd_fault_pkg::fault_word < 0 || cqd_fault_pkg::fault_word == address)
        && cqd_fault_pkg::fault_bit >= 0 && cqd_fault_pkg::fault_bit < WIDTH) begin
      word[cqd_fault_pkg::fault_bit] = cqd_fault_pkg::fault_value;
    end
    return word;
  endfunction

  // read port
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= read_word(int'(raddr_in));
      end
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || $isunknown(waddr_in)) begin
        if ($isunknown(waddr_in)) begin
          for (int address = 0; address < DEPTH; address++) begin
            memory[address] <= 'x;
          end
        end else begin
          memory[waddr_in] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
