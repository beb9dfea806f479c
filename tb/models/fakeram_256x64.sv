// Simulation model of the fakeram_256x64 single-port macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int DEPTH = 256;
  localparam int WIDTH = 64;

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

  // A write leaves rd_out as it was.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || (we_in !== 1'b0 && we_in !== 1'b1) || $isunknown(addr_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          if ($isunknown(addr_in)) begin
            for (int address = 0; address < DEPTH; address++) begin
              memory[address] <= 'x;
            end
          end else begin
            memory[addr_in] <= 'x;
          end
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= read_word(int'(addr_in));
      end
    end
  end

endmodule
