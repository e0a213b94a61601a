// Demodulator lane mutant miter

module lane_miter #(
  parameter int LANES = 8
) (
  input logic               rst_n,
  input logic               demod_advance,
  input logic signed [5:0]  cos_value,
  input logic signed [5:0]  sin_value,
  input logic signed [12:0] value,
  input logic [1:0]         difference_tag
);

  localparam int ENTRIES = 32 / LANES;
  localparam int WIDTH = 29;

  // Start in the high phase, right after a rising edge
  (* keep *) logic clk = 1'b1;
  always @($global_clock) clk <= !clk;

  // Change the inputs, reset included, with the rising edge only. They come
  // from rising-edge flops in the design, so the mutant's gate latch, open
  // in the high phase, sees each step's values before it closes.
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(demod_advance));
      assume ($stable(cos_value));
      assume ($stable(sin_value));
      assume ($stable(value));
      assume ($stable(difference_tag));
    end
  end

  logic [ENTRIES*WIDTH-1:0] bank_i_original, bank_q_original;
  logic [ENTRIES*WIDTH-1:0] bank_i_mutant, bank_q_mutant;
  logic signed [5:0]        cos_original, cos_mutant, sin_original, sin_mutant;
  logic signed [18:0]       product_i_original, product_i_mutant;
  logic signed [18:0]       product_q_original, product_q_mutant;
  logic                     load_original, load_mutant;
  logic [ENTRIES-1:0]       position_original, position_mutant;
  logic signed [WIDTH-1:0]  sum_q_original, sum_q_mutant;

  tsp_demod_lane_original u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .demod_advance      (demod_advance),
    .cos_value          (cos_value),
    .sin_value          (sin_value),
    .value              (value),
    .difference_tag     (difference_tag),
    .accumulator_i      (bank_i_original),
    .accumulator_q      (bank_q_original),
    .observed_cos       (cos_original),
    .observed_sin       (sin_original),
    .observed_product_i (product_i_original),
    .observed_product_q (product_q_original),
    .observed_load      (load_original),
    .observed_position  (position_original),
    .observed_sum_q     (sum_q_original)
  );

  tsp_demod_lane_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .demod_advance      (demod_advance),
    .cos_value          (cos_value),
    .sin_value          (sin_value),
    .value              (value),
    .difference_tag     (difference_tag),
    .accumulator_i      (bank_i_mutant),
    .accumulator_q      (bank_q_mutant),
    .observed_cos       (cos_mutant),
    .observed_sin       (sin_mutant),
    .observed_product_i (product_i_mutant),
    .observed_product_q (product_q_mutant),
    .observed_load      (load_mutant),
    .observed_position  (position_mutant),
    .observed_sum_q     (sum_q_mutant)
  );

  // Entry 0 sits at the top of the flattened bank
  logic [WIDTH-1:0]             entry_q0_original, entry_q0_mutant;
  logic [(ENTRIES-1)*WIDTH-1:0] rest_q_original, rest_q_mutant;

  assign {entry_q0_original, rest_q_original} = bank_q_original;
  assign {entry_q0_mutant, rest_q_mutant} = bank_q_mutant;

  // Start both copies in reset from one arbitrary state. The entries have
  // no reset, so they start equal but not zero.
  logic started = 1'b0;
  always @($global_clock) started <= 1'b1;

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
      assume (bank_i_original == bank_i_mutant);
      assume (bank_q_original == bank_q_mutant);
      assume (cos_original == cos_mutant);
      assume (sin_original == sin_mutant);
      assume (product_i_original == product_i_mutant);
      assume (product_q_original == product_q_mutant);
    end
  end

  // Check the invariants that carry the induction, then the sampled banks.
  // In the low phase of a step that writes entry 0, the mutant's entry 0
  // already holds the sum that the original takes at the next rising edge.
  always @(*) begin
`ifndef CONTROL
    copies_equal: assert (cos_original == cos_mutant && sin_original == sin_mutant
                          && product_i_original == product_i_mutant
                          && product_q_original == product_q_mutant
                          && load_original == load_mutant
                          && position_original == position_mutant);
    position_one_hot: assert ($onehot(position_original));
    bank_i_equal: assert (bank_i_original == bank_i_mutant);
    rest_q_equal: assert (rest_q_original == rest_q_mutant);
    if (clk) begin
      entry_q0_equal: assert (entry_q0_original == entry_q0_mutant);
    end else if (demod_advance && position_original[0]) begin
      entry_q0_early: assert (entry_q0_mutant == sum_q_original);
    end else begin
      entry_q0_held: assert (entry_q0_original == entry_q0_mutant);
    end
`endif

    // Compare the banks that the next rising edge samples. The snapshot
    // loads only in a cycle without a step, which the control drops.
`ifdef CONTROL
    if (!clk) begin
`else
    if (!clk && !demod_advance) begin
`endif
      sampled_equal: assert (bank_i_original == bank_i_mutant
                             && bank_q_original == bank_q_mutant);
    end
  end

endmodule
