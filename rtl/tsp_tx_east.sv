// East transmitter

module tsp_tx_east
  import tsp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_req,
  input  logic                  scan_en,
  input  logic                  row_valid,
  input  logic [TAG_WIDTH-1:0]  row_tag,
  input  logic [WORD_WIDTH-1:0] row_data,
  input  logic                  readback_valid,
  input  logic [TAG_WIDTH-1:0]  readback_tag,
  input  logic [WORD_WIDTH-1:0] readback_data,
  output logic                  tp_valid,
  output logic                  tp_kind,
  output logic [TAG_WIDTH-1:0]  tp_tag,
  output logic [WORD_WIDTH-1:0] tp_data
);

  logic word_clk;
  logic row_send;
  logic readback_send;

  // A reset request clears the outputs at the next edge, the edge at which
  // the logic enters reset, so that they change only at clock edges
  assign row_send = row_valid & rst_n_req;
  assign readback_send = readback_valid & rst_n_req;

  // Load a word, or clear the outputs after one. The gate also opens on a
  // reset request, to clear the outputs at its edge.
  tsp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (row_valid | readback_valid | tp_valid | ~rst_n_req),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_valid <= 1'b0;
      tp_kind <= 1'b0;
      tp_tag <= '0;
      tp_data <= '0;
    end else if (row_send) begin
      tp_valid <= 1'b1;
      tp_kind <= 1'b0;
      tp_tag <= row_tag;
      tp_data <= row_data;
    end else if (readback_send) begin
      tp_valid <= 1'b1;
      tp_kind <= 1'b1;
      tp_tag <= readback_tag;
      tp_data <= readback_data;
    end else begin
      tp_valid <= 1'b0;
      tp_kind <= 1'b0;
      tp_tag <= '0;
      tp_data <= '0;
    end
  end

endmodule
