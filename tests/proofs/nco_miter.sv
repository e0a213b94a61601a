// NCO mutant miter

`ifdef CONTROL
`define NCO_UNDER_TEST nco_control
`else
`define NCO_UNDER_TEST nco_mutant
`endif

module nco_miter #(
  parameter int LANES = 8
) (
  input logic        rst_n,
  input logic        scan_en,
  input logic        demod_advance,
  input logic        nco_start,
  input logic [15:0] start_phase,
  input logic [15:0] phase_step
);

  localparam int POSITION_WIDTH = $clog2(32 / LANES);

  (* keep *) logic clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Change the inputs, reset included, with the falling edge only. This
  // stands for the flops that drive them, and lets each new value pass the
  // clock gates' latches in the low phase, as in the design.
  always @($global_clock) begin
    if (!$fell(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(scan_en));
      assume ($stable(demod_advance));
      assume ($stable(nco_start));
      assume ($stable(start_phase));
      assume ($stable(phase_step));
    end
  end

  logic signed [5:0]         cos_original, sin_original, cos_mutant, sin_mutant;
  logic [15:0]               phase_original, phase_mutant;
  logic [15:0]               step_original, step_mutant;
  logic [POSITION_WIDTH-1:0] count_original, count_mutant;

  nco_original u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .demod_advance  (demod_advance),
    .nco_start      (nco_start),
    .start_phase    (start_phase),
    .phase_step     (phase_step),
    .cos_value      (cos_original),
    .sin_value      (sin_original),
    .observed_phase (phase_original),
    .observed_count (count_original),
    .observed_step  (step_original)
  );

  `NCO_UNDER_TEST u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .demod_advance  (demod_advance),
    .nco_start      (nco_start),
    .start_phase    (start_phase),
    .phase_step     (phase_step),
    .cos_value      (cos_mutant),
    .sin_value      (sin_mutant),
    .observed_phase (phase_mutant),
    .observed_count (count_mutant),
    .observed_step  (step_mutant)
  );

  // Note the first reset, since no NCO register has a known value before it
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Track a load since the last reset, and a pair looked up after it
  logic loaded = 1'b0;
  logic pair_after_load = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      pair_after_load <= 1'b0;
    end else if (demod_advance | scan_en) begin
      loaded <= loaded | (nco_start & reset_seen);
      pair_after_load <= loaded;
    end
  end

  // Check the invariants that carry the induction, then the pair. The
  // mutant's phase flop differs from the original phase in bit 7 while the
  // step count is odd.
  always @(*) begin
`ifndef CONTROL
    if (reset_seen) begin
      count_equal: assert (count_original == count_mutant);
    end
    if (loaded) begin
      reset_before_load: assert (reset_seen);
      step_equal: assert (step_original == step_mutant);
      phase_relation: assert (phase_mutant == (phase_original ^ {8'd0, count_original[0], 7'd0}));
    end
`endif
    if (pair_after_load) begin
      cos_equal: assert (cos_original == cos_mutant);
      sin_equal: assert (sin_original == sin_mutant);
    end
  end

endmodule
