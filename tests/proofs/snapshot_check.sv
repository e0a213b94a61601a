// Snapshot load timing check

module snapshot_check (
  input logic        rst_n,
  input logic        rst_n_req,
  input logic        afe_valid,
  input logic        afe_cfg,
  input logic [95:0] afe_data,
  input logic        queue_hold,
  input logic [10:0] burst_length
);

  (* keep *) logic clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Change the inputs, reset included, with the rising edge only
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(rst_n_req));
      assume ($stable(afe_valid));
      assume ($stable(afe_cfg));
      assume ($stable(afe_data));
      assume ($stable(queue_hold));
      assume ($stable(burst_length));
    end
  end

  logic        port_sample;
  logic        port_burst_start;
  logic        demod_hold;
  logic        pin_transfer;
  logic        pin_cfg;
  logic [95:0] pin_data;
  logic        demod_advance;
  logic        snapshot_load;

  tsp_link_rx u_link_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_req        (rst_n_req),
    .scan_en          (1'b0),
    .afe_valid        (afe_valid),
    .afe_cfg          (afe_cfg),
    .afe_data         (afe_data),
    .afe_ready        (),
    .port_sample      (port_sample),
    .port_burst_start (port_burst_start),
    .port_request     (),
    .port_read        (),
    .demod_hold       (demod_hold),
    .queue_hold       (queue_hold),
    .pin_transfer     (pin_transfer),
    .pin_cfg          (pin_cfg),
    .pin_data         (pin_data)
  );

  tsp_demod_ctrl u_demod_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .port_sample      (port_sample),
    .port_burst_start (port_burst_start),
    .pin_transfer     (pin_transfer),
    .pin_cfg          (pin_cfg),
    .pin_data         (pin_data),
    .demod_hold       (demod_hold),
    .burst_length     (burst_length),
    .demod_advance    (demod_advance),
    .step_position    (),
    .difference_tag   (),
    .nco_start        (),
    .burst_open       (),
    .burst_row        (),
    .snapshot_load    (snapshot_load),
    .burst_abandoned  (),
    .row_rejected     (),
    .beat_dropped     ()
  );

  // Note the first reset and the step of the previous cycle
  logic reset_seen = 1'b0;
  logic advance_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    advance_before <= demod_advance;
  end

  // Require a snapshot load in a cycle without a step. The early task asks
  // the same of the cycle before, which holds the last flush step.
  always @(*) begin
    if (reset_seen && snapshot_load) begin
`ifdef EARLY
      load_without_step: assert (!advance_before);
`else
      load_without_step: assert (!demod_advance);
`endif
    end
  end

endmodule
