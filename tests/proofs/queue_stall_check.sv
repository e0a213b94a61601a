// STATUS write and queue stall check

module queue_stall_check (
  input logic        rst_n,
  input logic        afe_valid,
  input logic        afe_cfg,
  input logic [95:0] afe_data,
  input logic        demod_hold,
  input logic        burst_open,
  input logic        burst_abandoned,
  input logic        row_rejected,
  input logic        beat_dropped,
  input logic        row_clipped,
  input logic        row_window,
  input logic        east_reserved,
  input logic [255:0] read_data
);

  (* keep *) logic clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Hold scan_en at 0. In scan shift the open entry gates rewrite the queued
  // requests, so the owed count loses its meaning until the next reset.
  logic scan_en;
  assign scan_en = 1'b0;

  // Start in reset, and change the inputs with the rising edge only
  initial assume (!rst_n);
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(afe_valid));
      assume ($stable(afe_cfg));
      assume ($stable(afe_data));
      assume ($stable(demod_hold));
      assume ($stable({burst_open, burst_abandoned, row_rejected, beat_dropped, row_clipped}));
      assume ($stable({row_window, east_reserved}));
      assume ($stable(read_data));
    end
  end

  logic        port_request;
  logic        port_read;
  logic        queue_hold;
  logic        pin_transfer;
  logic        pin_cfg;
  logic [95:0] pin_data;
  logic        write_status;
  logic        queue_stall;

  tsp_link_rx u_link_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .afe_valid        (afe_valid),
    .afe_cfg          (afe_cfg),
    .afe_data         (afe_data),
    .afe_ready        (),
    .port_sample      (),
    .port_burst_start (),
    .port_request     (port_request),
    .port_read        (port_read),
    .demod_hold       (demod_hold),
    .queue_hold       (queue_hold),
    .pin_transfer     (pin_transfer),
    .pin_cfg          (pin_cfg),
    .pin_data         (pin_data)
  );

  // The elaborated config unit takes its four memory words as one vector
  tsp_config_observed u_config (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .afe_valid             (afe_valid),
    .pin_transfer          (pin_transfer),
    .pin_cfg               (pin_cfg),
    .pin_data              (pin_data),
    .port_request          (port_request),
    .port_read             (port_read),
    .queue_hold            (queue_hold),
    .burst_open            (burst_open),
    .burst_abandoned       (burst_abandoned),
    .row_rejected          (row_rejected),
    .beat_dropped          (beat_dropped),
    .row_clipped           (row_clipped),
    .average_enable        (),
    .burst_length          (),
    .nco_start_phase       (),
    .nco_step              (),
    .phase_code            (),
    .row_window            (row_window),
    .east_reserved         (east_reserved),
    .config_access         (),
    .config_write          (),
    .config_memory         (),
    .config_address        (),
    .config_data           (),
    .read_data             (read_data),
    .readback_valid        (),
    .readback_tag          (),
    .readback_data         (),
    .observed_write_status (write_status),
    .observed_queue_stall  (queue_stall)
  );

  // A STATUS write never meets a queue stall, so the set term of the write
  // branch is always 0. The control claims the same of any packet in the pin
  // register, which fails after the request that fills the queue.
  always @($global_clock) begin
`ifdef CONTROL
    no_stall_after_transfer: assert (!(pin_transfer && queue_stall));
`else
    no_stall_with_write: assert (!(write_status && queue_stall));
`endif
  end

endmodule
