// Reset synchronizer of release 1.7, with the reset asserted at once

module tsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_req,
  output logic rst_n_sync
);

  logic stage_first;
  logic stage_second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Let the tester drive the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n : stage_second;

  // The request falls with the clear, as every control flop did before it
  assign rst_n_req = rst_n_sync;

endmodule
