// Reset and test mode synchronizers, with one register copy for each partition and the top
module cqd_reset_sync #(
  parameter int COPIES = 6
) (
  input  logic              clk,
  input  logic              reg_clk,
  input  logic              rst_n,
  input  logic              reg_rst_n,
  input  logic              mbist_mode,

  output logic [COPIES-1:0] func_rst_n,
  output logic [COPIES-1:0] mbist_rst_n,
  output logic [COPIES-1:0] ring_rst_n,
  output logic [COPIES-1:0] ring_core_rst_n,
  output logic [COPIES-1:0] test_mode
);

  logic core_level;
  logic mode_level;
  logic ring_level;
  logic ring_core_level;

  // synchronizers
  cqd_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_level)
  );

  cqd_sync u_mode_sync (
    .clk(clk),
    .d(mbist_mode),
    .q(mode_level)
  );

  cqd_sync u_ring_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(ring_level)
  );

  cqd_sync u_ring_core_sync (
    .clk(clk),
    .d(reg_rst_n),
    .q(ring_core_level)
  );

  // fan-out stage
  // Each copy is loaded from the same synchronizer, so every partition leaves
  // reset in the same cycle. The copies are kept apart so that each can be
  // placed beside the partition it drives.
  always_ff @(posedge clk) begin
    func_rst_n <= {COPIES{core_level && !mode_level}};
    mbist_rst_n <= {COPIES{core_level}};
    ring_core_rst_n <= {COPIES{ring_core_level}};
    test_mode <= {COPIES{mode_level}};
  end

  always_ff @(posedge reg_clk) begin
    ring_rst_n <= {COPIES{ring_level}};
  end

endmodule
