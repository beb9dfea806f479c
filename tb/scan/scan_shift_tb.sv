// Scan shift testbench for one stitched netlist
`timescale 1ns/10ps
module scan_shift_tb;

  import scan_shift_pkg::*;

  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [EDGES];

  scan_shift_dut u_dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One clock pulses while the other rests, so a chain that also moves on
  // the wrong clock shows up. scan_out is sampled just before each rising
  // edge, and once more after the last one.
  task automatic shift(input bit on_reg_clk, input string name);
    for (int count = 1; count <= EDGES + 1; count++) begin
      if (count <= EDGES) begin
        scan_in = stimulus[count - 1];
      end
      #(HALF_PERIOD - 1.0);
      $display("shift %s %0d %b", name, count, scan_out);
      #1.0;
      if (count <= EDGES) begin
        if (on_reg_clk) begin
          reg_clk = 1'b1;
        end else begin
          clk = 1'b1;
        end
      end
      #(HALF_PERIOD);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
    #(2 * HALF_PERIOD);
    shift(1'b0, "clk");
    shift(1'b1, "reg_clk");
    $display("shift done");
    $finish;
  end

endmodule
