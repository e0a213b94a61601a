// Burst snapshot

module tsp_snapshot
  import tsp_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES,
  localparam int ENTRIES = CHANNELS / LANES
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                snapshot_load,
  input  logic                                snapshot_shift,
  input  logic signed [ACCUMULATOR_WIDTH-1:0] lane_i [LANES][ENTRIES],
  input  logic signed [ACCUMULATOR_WIDTH-1:0] lane_q [LANES][ENTRIES],
  input  logic signed [ACCUMULATOR_WIDTH-1:0] edge_i,
  input  logic signed [ACCUMULATOR_WIDTH-1:0] edge_q,
  input  logic [CODE_WIDTH-1:0]               phase_code [VALUES],
  output logic [SNAPSHOT_WIDTH-1:0]           head_i,
  output logic [SNAPSHOT_WIDTH-1:0]           head_q,
  output logic [CODE_WIDTH-1:0]               head_code
);

  localparam int SLOT_WIDTH = 2 * SNAPSHOT_WIDTH + CODE_WIDTH;

  logic [SLOT_WIDTH-1:0] taken [VALUES];
  logic [SLOT_WIDTH-1:0] slot [VALUES+1];
  logic [VALUES-1:0]     slot_clk;
  logic                  slot_enable;

  // Keep the top 16 bits and the round bit of each accumulator
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      taken[v] = {lane_i[v % LANES][v / LANES][ACCUMULATOR_WIDTH-1 -: SNAPSHOT_WIDTH],
                  lane_q[v % LANES][v / LANES][ACCUMULATOR_WIDTH-1 -: SNAPSHOT_WIDTH],
                  phase_code[v]};
    end
    taken[VALUES-1] = {edge_i[ACCUMULATOR_WIDTH-1 -: SNAPSHOT_WIDTH],
                       edge_q[ACCUMULATOR_WIDTH-1 -: SNAPSHOT_WIDTH],
                       phase_code[VALUES-1]};
  end

  assign slot_enable = snapshot_load | snapshot_shift;

  // Load all values, then shift one out a cycle
  for (genvar v = 0; v < VALUES; v++) begin : g_slot
    tsp_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[v])
    );

    logic [SLOT_WIDTH-1:0] held;

    always_ff @(posedge slot_clk[v]) begin
      held <= snapshot_load ? taken[v] : slot[v+1];
    end

    assign slot[v] = held;
  end

  // Nothing shifts into the last slot
  assign slot[VALUES] = taken[VALUES-1];

  assign {head_i, head_q, head_code} = slot[0];

endmodule
