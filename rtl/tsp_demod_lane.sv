// Demodulator lane

module tsp_demod_lane
  import tsp_pkg::*;
#(
  parameter int ENTRIES = 4,
  parameter bit EDGE = 1'b0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                demod_advance,
  input  logic signed [TRIG_WIDTH-1:0]        cos_value,
  input  logic signed [TRIG_WIDTH-1:0]        sin_value,
  input  logic signed [VALUE_WIDTH-1:0]       value,
  input  logic [1:0]                          difference_tag,
  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_i [ENTRIES],
  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q [ENTRIES]
);

  logic signed [TRIG_WIDTH-1:0]        cos_copy;
  logic signed [TRIG_WIDTH-1:0]        sin_copy;
  logic signed [PRODUCT_WIDTH-1:0]     product_i;
  logic signed [PRODUCT_WIDTH-1:0]     product_q;
  logic                                accumulate_load;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_q;
  logic                                product_i_clk;
  logic                                product_q_clk;
  logic [ENTRIES-1:0]                  entry_i_clk;
  logic [ENTRIES-1:0]                  entry_q_clk;

  tsp_clock_gate u_product_i_gate (
    .clk       (clk),
    .enable    (demod_advance),
    .scan_en   (scan_en),
    .gated_clk (product_i_clk)
  );

  tsp_clock_gate u_product_q_gate (
    .clk       (clk),
    .enable    (demod_advance),
    .scan_en   (scan_en),
    .gated_clk (product_q_clk)
  );

  // Copy the broadcast pair and form the products
  always_ff @(posedge product_i_clk) begin
    cos_copy <= cos_value;
    product_i <= value * cos_copy;
  end

  always_ff @(posedge product_q_clk) begin
    sin_copy <= sin_value;
    product_q <= value * sin_copy;
  end

  // Keep a copy of the step tag in each lane to spare one wide fan-out
  always_ff @(posedge product_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_load <= 1'b0;
    end else begin
      accumulate_load <= difference_tag[1];
    end
  end

  // Load in the first instant, else add to the head entry
  assign sum_i = accumulate_load
               ? ACCUMULATOR_WIDTH'(product_i)
               : accumulator_i[0] + ACCUMULATOR_WIDTH'(product_i);
  assign sum_q = accumulate_load
               ? ACCUMULATOR_WIDTH'(product_q)
               : accumulator_q[0] + ACCUMULATOR_WIDTH'(product_q);

  // Rotate the bank, one gate per entry and component
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    tsp_clock_gate u_entry_i_gate (
      .clk       (clk),
      .enable    (demod_advance),
      .scan_en   (scan_en),
      .gated_clk (entry_i_clk[e])
    );

    tsp_clock_gate u_entry_q_gate (
      .clk       (clk),
      .enable    (demod_advance),
      .scan_en   (scan_en),
      .gated_clk (entry_q_clk[e])
    );

    logic signed [ACCUMULATOR_WIDTH-1:0] entry_i;
    logic signed [ACCUMULATOR_WIDTH-1:0] entry_q;

    if (EDGE) begin : g_edge
      logic accumulate_edge;

      always_ff @(posedge product_q_clk or negedge rst_n) begin
        if (!rst_n) begin
          accumulate_edge <= 1'b0;
        end else begin
          accumulate_edge <= difference_tag[0];
        end
      end

      // The edge value is complete only on the last step of an instant
      always_ff @(posedge entry_i_clk[e]) begin
        if (accumulate_edge) begin
          entry_i <= sum_i;
        end
      end

      always_ff @(posedge entry_q_clk[e]) begin
        if (accumulate_edge) begin
          entry_q <= sum_q;
        end
      end
    end else if (e == ENTRIES - 1) begin : g_tail
      always_ff @(posedge entry_i_clk[e]) begin
        entry_i <= sum_i;
      end

      always_ff @(posedge entry_q_clk[e]) begin
        entry_q <= sum_q;
      end
    end else begin : g_shift
      always_ff @(posedge entry_i_clk[e]) begin
        entry_i <= accumulator_i[e+1];
      end

      always_ff @(posedge entry_q_clk[e]) begin
        entry_q <= accumulator_q[e+1];
      end
    end

    assign accumulator_i[e] = entry_i;
    assign accumulator_q[e] = entry_q;
  end

endmodule
