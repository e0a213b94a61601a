// Reset synchronizer
//
// In function mode rst_n is taken only at rising clock edges, both as it
// falls and as it rises. Two stages take it, so that rst_n_req falls at the
// second edge after rst_n falls and rises at the second edge after it
// rises. rst_n_sync, the asynchronous clear of every control flop, follows
// rst_n_req one edge later, so it reaches the flops only just after a clock
// edge, through a path that recovery and removal time. The flops that feed
// the outputs and the memories take rst_n_req as a synchronous clear and
// are already low at the edge at which rst_n_sync falls.

module tsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_req,
  output logic rst_n_sync
);

  logic test_clear_n;
  logic stage_first;
  logic stage_second;
  logic stage_hold;

  // In test mode the reset clears the stages at once, so that a reset that
  // is held while test_mode falls stays in force. In function mode the
  // stages have no asynchronous clear.
  assign test_clear_n = rst_n | ~test_mode;

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
      stage_hold <= 1'b0;
    end else begin
      stage_first <= rst_n;
      stage_second <= stage_first;
      stage_hold <= stage_second;
    end
  end

  // Let the tester drive the reset directly in test mode
  assign rst_n_req = test_mode ? rst_n : stage_second;
  assign rst_n_sync = test_mode ? rst_n : stage_hold;

endmodule
