// Four-word SRAM stand-in

// Same module and pins as the kit's 512x64 macro, with its port behaviour:
// a write, a write with REN that also drives the new word out, and a read.
// Only A_ADDR[1:0] is decoded.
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

  logic [63:0] words [4];
  logic [63:0] word_written;
  logic [63:0] data_out;

  assign word_written = (words[A_ADDR[1:0]] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      words[A_ADDR[1:0]] <= word_written;
      if (A_REN) begin
        data_out <= word_written;
      end
    end else if (A_MEN && A_REN) begin
      data_out <= words[A_ADDR[1:0]];
    end
  end

  assign A_DOUT = data_out;

endmodule
