// SRAM wrapper with read capture

module tsp_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic [63:0] ram_data;
  logic        read_pending;
  logic        capture_clk;

  // Keep scan shift from writing the array
  assign memory_enable = enable & ~(scan_en | test_mode);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Note a read issued this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & read_enable;
    end
  end

  tsp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Capture the word straight from the pins
  always_ff @(posedge capture_clk) begin
    read_data <= ram_data;
  end

endmodule
