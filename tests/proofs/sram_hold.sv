// SRAM macro with a free read word

// Same module and pins as the kit's 512x64 macro. A_DOUT takes a free word at
// an edge with A_MEN and A_REN high (a read, or a write with A_REN) and holds
// at every other edge, as in the kit's behavioural model. The array is left
// out, because the capture proof rests on that hold alone. The control lets
// A_DOUT change at every edge.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] fresh_word;
  logic [63:0] data_out;

  assign fresh_word = $anyseq;

`ifdef CONTROL
  always @(posedge A_CLK) begin
    data_out <= fresh_word;
  end
`else
  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      data_out <= fresh_word;
    end
  end
`endif

  assign A_DOUT = data_out;

endmodule
