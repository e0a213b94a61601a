// Frame memory writer

module tsp_frame_writer
  import tsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic signed [FRAME_WIDTH-1:0] frame_i,
  input  logic signed [FRAME_WIDTH-1:0] frame_q,
  input  logic                          frame_shift,
  input  logic                          frame_last,
  input  logic                          config_load_i,
  input  logic                          config_load_q,
  input  logic [WORD_WIDTH-1:0]         config_data,
  output logic [WORD_WIDTH-1:0]         word_i,
  output logic [WORD_WIDTH-1:0]         word_q
);

  logic word_i_clk;
  logic word_q_clk;

  tsp_clock_gate u_word_i_gate (
    .clk       (clk),
    .enable    (frame_shift | config_load_i),
    .scan_en   (scan_en),
    .gated_clk (word_i_clk)
  );

  tsp_clock_gate u_word_q_gate (
    .clk       (clk),
    .enable    (frame_shift | config_load_q),
    .scan_en   (scan_en),
    .gated_clk (word_q_clk)
  );

  // Pack four values a word, value 32 alone in word 8. These registers drive
  // the memories' data pins, so configuration writes load them as well.
  always_ff @(posedge word_i_clk) begin
    if (config_load_i) begin
      word_i <= config_data;
    end else if (frame_last) begin
      word_i <= {48'd0, frame_i};
    end else begin
      word_i <= {frame_i, word_i[WORD_WIDTH-1:FRAME_WIDTH]};
    end
  end

  always_ff @(posedge word_q_clk) begin
    if (config_load_q) begin
      word_q <= config_data;
    end else if (frame_last) begin
      word_q <= {48'd0, frame_q};
    end else begin
      word_q <= {frame_q, word_q[WORD_WIDTH-1:FRAME_WIDTH]};
    end
  end

endmodule
