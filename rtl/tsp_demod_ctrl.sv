// Demodulator control

module tsp_demod_ctrl
  import tsp_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES,
  localparam int STEPS_PER_BEAT = SAMPLES_PER_BEAT / LANES,
  localparam int STEPS_PER_INSTANT = CHANNELS / LANES,
  localparam int POSITION_WIDTH = $clog2(STEPS_PER_INSTANT)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // West link
  input  logic                      port_sample,
  input  logic                      port_burst_start,
  input  logic                      pin_transfer,
  input  logic                      pin_cfg,
  input  logic [95:0]               pin_data,
  output logic                      demod_hold,

  // Burst length register
  input  logic [10:0]               burst_length,

  // Step enable and tags
  output logic                      demod_advance,
  output logic [POSITION_WIDTH-1:0] step_position,
  output logic [1:0]                difference_tag,
  output logic                      nco_start,

  // Burst state
  output logic                      burst_open,
  output logic [ROW_WIDTH-1:0]      burst_row,
  output logic                      snapshot_load,

  // Status events
  output logic                      burst_abandoned,
  output logic                      row_rejected,
  output logic                      beat_dropped
);

  localparam int CLOSE_STAGES = STEPS_PER_BEAT + 2;

  logic                      pin_packet;
  logic                      pin_burst_start;
  logic                      pin_beat;
  logic                      pin_beat_in_burst;
  logic                      pin_last_beat;
  logic                      port_step;
  logic                      port_last_beat;
  logic [12:0]               beats_left;
  logic [CLOSE_STAGES-1:0]   close_stage;
  logic [CLOSE_STAGES:0]     closing;
  logic                      flush_next;
  logic                      step_data_next;
  logic                      advance_next;
  logic                      step_data;
  logic                      first_instant;
  logic                      tag_clk;

  // Decode the pin stage
  assign pin_packet = pin_transfer & pin_cfg;
  assign pin_burst_start = pin_packet
                         & (pin_data[OPCODE_LSB +: 4] == OP_BURST_START)
                         & (pin_data[5:3] != 3'b111);
  assign row_rejected = pin_packet
                      & (pin_data[OPCODE_LSB +: 4] == OP_BURST_START)
                      & (pin_data[5:3] == 3'b111);
  assign pin_beat = pin_transfer & ~pin_cfg;
  assign pin_beat_in_burst = pin_beat & burst_open;
  assign pin_last_beat = pin_beat_in_burst & (beats_left == 13'd1);
  assign beat_dropped = pin_beat & ~burst_open;
  assign burst_abandoned = pin_burst_start & burst_open;

  // The pin stage has not yet counted a beat accepted last cycle
  assign port_step = port_sample & burst_open;
  assign port_last_beat = port_step
                        & (pin_beat_in_burst ? (beats_left == 13'd2) : (beats_left == 13'd1));

  // Burst framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      beats_left <= '0;
      burst_row <= '0;
    end else begin
      if (pin_burst_start) begin
        burst_open <= 1'b1;
        beats_left <= {burst_length, 2'b00};
        burst_row <= pin_data[ROW_WIDTH-1:0];
      end else if (pin_beat_in_burst) begin
        burst_open <= ~pin_last_beat;
        beats_left <= beats_left - 13'd1;
      end
    end
  end

  // Track the cycles after the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stage <= '0;
    end else begin
      close_stage <= {close_stage[CLOSE_STAGES-2:0], pin_last_beat};
    end
  end

  // Bit n is high in cycle n + 1 after the last beat
  assign closing = {close_stage, pin_last_beat};
  assign flush_next = closing[STEPS_PER_BEAT-1] | closing[STEPS_PER_BEAT];
  assign snapshot_load = closing[STEPS_PER_BEAT+2];
  assign demod_hold = port_last_beat | (|closing[STEPS_PER_BEAT+1:0]);

  // Schedule the next step
  always_comb begin
    step_data_next = port_step;
    if ((STEPS_PER_BEAT == 2) && pin_beat_in_burst) begin
      step_data_next = 1'b1;
    end
  end

  assign advance_next = step_data_next | port_burst_start | pin_burst_start | flush_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_advance <= 1'b0;
      step_data <= 1'b0;
    end else begin
      demod_advance <= advance_next;
      step_data <= step_data_next;
    end
  end

  assign nco_start = pin_burst_start;

  // Tag each step with its first instant and instant end
  tsp_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (demod_advance),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_position <= '0;
      first_instant <= 1'b0;
      difference_tag <= '0;
    end else begin
      difference_tag <= step_data
                      ? {first_instant, step_position == POSITION_WIDTH'(STEPS_PER_INSTANT - 1)}
                      : 2'b00;
      if (pin_burst_start) begin
        step_position <= '0;
        first_instant <= 1'b1;
      end else if (step_data) begin
        step_position <= step_position + 1'b1;
        if (step_position == POSITION_WIDTH'(STEPS_PER_INSTANT - 1)) begin
          first_instant <= 1'b0;
        end
      end
    end
  end

endmodule
