// Channel differencer

module tsp_differencer
  import tsp_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES,
  localparam int STEPS_PER_INSTANT = CHANNELS / LANES,
  localparam int POSITION_WIDTH = $clog2(STEPS_PER_INSTANT)
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          demod_advance,
  input  logic [POSITION_WIDTH-1:0]     step_position,
  input  logic [95:0]                   pin_data,
  output logic signed [VALUE_WIDTH-1:0] lane_value [LANES],
  output logic signed [VALUE_WIDTH-1:0] edge_value
);

  logic signed [SAMPLE_WIDTH-1:0] sample [LANES];
  logic signed [SAMPLE_WIDTH-1:0] last_sample;
  logic signed [VALUE_WIDTH-1:0]  difference [LANES];
  logic [LANES/2-1:0]             value_clk;
  logic                           edge_clk;

  // Select the samples of this step
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (LANES == SAMPLES_PER_BEAT) begin
        sample[i] = pin_data[SAMPLE_WIDTH*i +: SAMPLE_WIDTH];
      end else begin
        sample[i] = pin_data[SAMPLE_WIDTH*(LANES*int'(step_position[0]) + i) +: SAMPLE_WIDTH];
      end
    end
  end

  // Channel 0 stands alone, every other channel takes its left neighbour
  always_comb begin
    if (step_position == '0) begin
      difference[0] = VALUE_WIDTH'(sample[0]);
    end else begin
      difference[0] = VALUE_WIDTH'(sample[0]) - VALUE_WIDTH'(last_sample);
    end
    for (int i = 1; i < LANES; i++) begin
      difference[i] = VALUE_WIDTH'(sample[i]) - VALUE_WIDTH'(sample[i-1]);
    end
  end

  // Register the values in pairs of lanes
  for (genvar g = 0; g < LANES / 2; g++) begin : g_pair
    tsp_clock_gate u_value_gate (
      .clk       (clk),
      .enable    (demod_advance),
      .scan_en   (scan_en),
      .gated_clk (value_clk[g])
    );

    logic signed [VALUE_WIDTH-1:0] even_value;
    logic signed [VALUE_WIDTH-1:0] odd_value;

    always_ff @(posedge value_clk[g]) begin
      even_value <= difference[2*g];
      odd_value <= difference[2*g+1];
    end

    assign lane_value[2*g] = even_value;
    assign lane_value[2*g+1] = odd_value;
  end

  // The last sample is both the edge value and the next step's left neighbour
  tsp_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (demod_advance),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    last_sample <= sample[LANES-1];
  end

  assign edge_value = VALUE_WIDTH'(last_sample);

endmodule
