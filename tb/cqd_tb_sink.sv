// Host side of one ring write port
`timescale 1ns/1ps
module cqd_tb_sink
  import cqd_pkg::*;
  import cqd_ref_pkg::*;
(
  input  logic         clk,
  input  int           bank,
  input  logic         valid,
  input  logic [47:0]  address,
  input  logic [127:0] data,
  output logic         ready
);

  bit waiting;
  logic [47:0] held_address;
  logic [127:0] held_data;
  longint valid_since;

  // sampled at the falling edge, like the completion sources
  initial begin
    ready = 1'b0;
    waiting = 1'b0;
    held_address = '0;
    held_data = '0;
    valid_since = 0;
    forever begin
      @(negedge clk);
      // Nothing is judged or taken before the first reset has acted, since a
      // gate netlist starts from an arbitrary state.
      if (sink[bank] != null && outputs_checked) begin
        if ($isunknown(valid))
          fail($sformatf("rw%0d_valid is unknown", bank));
        if (banks_closed && valid === 1'b1)
          fail($sformatf("rw%0d_valid is high while the bank must be closed", bank));

        // a write offered and not taken stays as it is
        if (valid === 1'b1 && waiting) begin
          if (address !== held_address || data !== held_data)
            fail($sformatf("rw%0d changed from %h to %h while rw%0d_ready was low",
                           bank, held_address, address, bank));
        end else if (valid === 1'b1) begin
          valid_since = cycle;
        end else if (waiting && !core_resetting) begin
          fail($sformatf("rw%0d_valid fell before rw%0d_ready", bank, bank));
        end

        ready = !sink[bank].hold && chance(sink[bank].ready_percent);
        waiting = valid === 1'b1 && !ready;
        held_address = address;
        held_data = data;
        if (valid === 1'b1 && ready) begin
          board.ring_write(bank, address, data, valid_since);
          sink[bank].written++;
          sink[bank].last_write = cycle + 1;
        end
      end
    end
  end

endmodule
