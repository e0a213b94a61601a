// Drive NCO

module tsp_nco
  import tsp_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES,
  localparam int STEPS_PER_INSTANT = CHANNELS / LANES,
  localparam int POSITION_WIDTH = $clog2(STEPS_PER_INSTANT)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         demod_advance,
  input  logic                         nco_start,
  input  logic [PHASE_WIDTH-1:0]       start_phase,
  input  logic [PHASE_WIDTH-1:0]       phase_step,
  output logic signed [TRIG_WIDTH-1:0] cos_value,
  output logic signed [TRIG_WIDTH-1:0] sin_value
);

  // cos[j] = floor(31 cos(2 pi j / 64) + 0.5), and sin[j] = cos[j - 16]
  localparam logic signed [TRIG_WIDTH-1:0] COS_TABLE [64] = '{
     6'sd31,  6'sd31,  6'sd30,  6'sd30,  6'sd29,  6'sd27,  6'sd26,  6'sd24,
     6'sd22,  6'sd20,  6'sd17,  6'sd15,  6'sd12,  6'sd9,   6'sd6,   6'sd3,
     6'sd0,  -6'sd3,  -6'sd6,  -6'sd9,  -6'sd12, -6'sd15, -6'sd17, -6'sd20,
    -6'sd22, -6'sd24, -6'sd26, -6'sd27, -6'sd29, -6'sd30, -6'sd30, -6'sd31,
    -6'sd31, -6'sd31, -6'sd30, -6'sd30, -6'sd29, -6'sd27, -6'sd26, -6'sd24,
    -6'sd22, -6'sd20, -6'sd17, -6'sd15, -6'sd12, -6'sd9,  -6'sd6,  -6'sd3,
     6'sd0,   6'sd3,   6'sd6,   6'sd9,   6'sd12,  6'sd15,  6'sd17,  6'sd20,
     6'sd22,  6'sd24,  6'sd26,  6'sd27,  6'sd29,  6'sd30,  6'sd30,  6'sd31
  };

  logic [PHASE_WIDTH-1:0]    phase;
  logic [PHASE_WIDTH-1:0]    step_copy;
  logic [POSITION_WIDTH-1:0] step_count;
  logic [5:0]                index;
  logic                      nco_clk;
  logic                      step_clk;

  tsp_clock_gate u_nco_gate (
    .clk       (clk),
    .enable    (demod_advance),
    .scan_en   (scan_en),
    .gated_clk (nco_clk)
  );

  tsp_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (nco_start),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // Take the phase step at the burst start
  always_ff @(posedge step_clk) begin
    step_copy <= phase_step;
  end

  // Count steps within an instant
  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (nco_start) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 1'b1;
    end
  end

  // Advance the phase once an instant. The pair reaches the multipliers two
  // steps after its lookup, so the phase leads the data by two steps.
  always_ff @(posedge nco_clk) begin
    if (nco_start) begin
      phase <= start_phase;
    end else if (step_count == POSITION_WIDTH'(STEPS_PER_INSTANT - 1)) begin
      phase <= phase + step_copy;
    end
  end

  // Look up and register the pair
  assign index = phase[PHASE_WIDTH-1 -: 6];

  always_ff @(posedge nco_clk) begin
    cos_value <= COS_TABLE[index];
    sin_value <= COS_TABLE[index - 6'd16];
  end

endmodule
