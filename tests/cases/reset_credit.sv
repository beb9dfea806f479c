// Credit counter whose count misses its reset, so credit_ready is unknown after reset
module reset_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic spend,
  input  logic refund,
  output logic credit_ready,
  output logic refund_valid
);

  logic [3:0] count;

  always_ff @(posedge clk) begin
    count <= count + 4'(refund) - 4'(spend);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ready <= 1'b0;
      refund_valid <= 1'b0;
    end else begin
      credit_ready <= count != '0;
      refund_valid <= refund;
    end
  end

endmodule
