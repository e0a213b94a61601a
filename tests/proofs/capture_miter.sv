// Read capture gate mutant miter

module capture_miter (
  input logic        rst_n,
  input logic        enable,
  input logic        write_enable,
  input logic        read_enable,
  input logic [8:0]  address,
  input logic [63:0] write_data
);

  (* keep *) logic clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Change the inputs, reset included, with the falling edge only, as for
  // inputs launched by flops
  always @($global_clock) begin
    if (!$fell(clk)) begin
      assume ($stable(rst_n));
      assume ($stable({enable, write_enable, read_enable, address, write_data}));
    end
  end

  // Original and mutated wrappers, in function mode
  logic [63:0] data_original;
  logic [63:0] data_mutant;

  tsp_sram_512x64 u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (data_original)
  );

  tsp_sram_512x64_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (data_mutant)
  );

  // Note a read since the last reset, and the edge after it. A reset between
  // a read and its capture edge clears the original's read_pending, so only
  // the mutant takes that word, and the comparison must wait for the next read.
  logic read_seen = 1'b0;
  logic read_captured = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_seen <= read_seen | (enable & read_enable);
      read_captured <= read_captured | read_seen;
    end
  end

  // Compare the captured words
  always @(*) begin
    if (read_captured) begin
      read_data_equal: assert (data_original == data_mutant);
    end
  end

endmodule
