// East port word check

module east_check #(
  parameter int TAG_WIDTH = 12,
  parameter int WORD_WIDTH = 64
) (
  input logic                          rst_n,
  input logic                          rst_n_req,
  input logic                          row_valid,
  input logic [TAG_WIDTH-1:0] row_tag,
  input logic [WORD_WIDTH-1:0] row_data,
  input logic                          readback_valid,
  input logic [TAG_WIDTH-1:0] readback_tag,
  input logic [WORD_WIDTH-1:0] readback_data
);

  (* keep *) logic clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Start in reset, and change the inputs with the rising edge only
  initial assume (!rst_n);
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(rst_n_req));
      assume ($stable(row_valid));
      assume ($stable(row_tag));
      assume ($stable(row_data));
      assume ($stable(readback_valid));
      assume ($stable(readback_tag));
      assume ($stable(readback_data));
    end
  end

  logic                          tp_valid;
  logic                          tp_kind;
  logic [TAG_WIDTH-1:0] tp_tag;
  logic [WORD_WIDTH-1:0] tp_data;

  tsp_tx_east u_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_req      (rst_n_req),
    .scan_en        (1'b0),
    .row_valid      (row_valid),
    .row_tag        (row_tag),
    .row_data       (row_data),
    .readback_valid (readback_valid),
    .readback_tag   (readback_tag),
    .readback_data  (readback_data),
    .tp_valid       (tp_valid),
    .tp_kind        (tp_kind),
    .tp_tag         (tp_tag),
    .tp_data        (tp_data)
  );

  // Without a word on the port, kind and tag are 0, so a set term without
  // tp_valid is the same function. The control claims that no readback
  // word is ever sent, which the free inputs break.
  always @($global_clock) begin
`ifdef CONTROL
    no_readback: assert (!(tp_valid && tp_kind));
`else
    idle_port_clear: assert (tp_valid || (!tp_kind && tp_tag == '0));
`endif
  end

endmodule
