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
  logic [ENTRIES-1:0]                  position;
  logic [ENTRIES-1:0]                  entry_write;
  logic signed [ACCUMULATOR_WIDTH-1:0] head_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] head_q;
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

  // Entry written by the step in the accumulate stage, one-hot. The first
  // load step of a burst writes entry 0, and each later step the next one,
  // so that entry e holds channel e of the lane at burst close.
  if (EDGE) begin : g_edge_write
    logic accumulate_edge;

    // The edge value is complete only on the last step of an instant
    always_ff @(posedge product_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulate_edge <= 1'b0;
      end else begin
        accumulate_edge <= difference_tag[0];
      end
    end

    assign position = '1;
    assign entry_write = {ENTRIES{accumulate_edge}};
  end else begin : g_position
    always_ff @(posedge product_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= ENTRIES'(1);
      end else if (difference_tag[1] && !accumulate_load) begin
        position <= ENTRIES'(1);
      end else if (ENTRIES > 1) begin
        position <= {position[ENTRIES-2:0], position[ENTRIES-1]};
      end
    end

    assign entry_write = position;
  end

  // Read the addressed entry through a one-hot multiplexer
  always_comb begin
    head_i = '0;
    head_q = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_i |= accumulator_i[e] & {ACCUMULATOR_WIDTH{position[e]}};
      head_q |= accumulator_q[e] & {ACCUMULATOR_WIDTH{position[e]}};
    end
  end

  // Load in the first instant, else add to the addressed entry
  assign sum_i = accumulate_load
               ? ACCUMULATOR_WIDTH'(product_i)
               : head_i + ACCUMULATOR_WIDTH'(product_i);
  assign sum_q = accumulate_load
               ? ACCUMULATOR_WIDTH'(product_q)
               : head_q + ACCUMULATOR_WIDTH'(product_q);

  // Each entry is clocked only on the steps that write it: its gates take
  // demod_advance together with the lane's registered write select
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    tsp_clock_gate u_entry_i_gate (
      .clk       (clk),
      .enable    (demod_advance & entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_i_clk[e])
    );

    tsp_clock_gate u_entry_q_gate (
      .clk       (clk),
      .enable    (demod_advance & entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_q_clk[e])
    );

    logic signed [ACCUMULATOR_WIDTH-1:0] entry_i;
    logic signed [ACCUMULATOR_WIDTH-1:0] entry_q;

    always_ff @(posedge entry_i_clk[e]) begin
      entry_i <= sum_i;
    end

    always_ff @(posedge entry_q_clk[e]) begin
      entry_q <= sum_q;
    end

    assign accumulator_i[e] = entry_i;
    assign accumulator_q[e] = entry_q;
  end

endmodule
