// Four-state reset testbench

`timescale 1ns/1ps

module reset_bench;

  localparam real PERIOD = 8.333;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 20;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        afe_valid = 1'bx;
  logic        afe_cfg = 1'bx;
  logic [95:0] afe_data = 'x;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;
  logic [7:0]  scan_in = 'x;
  wire         afe_ready;
  wire         tp_valid;
  wire         tp_kind;
  wire  [11:0] tp_tag;
  wire  [63:0] tp_data;
  wire  [7:0]  scan_out;

  tsp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .afe_valid  (afe_valid),
    .afe_cfg    (afe_cfg),
    .afe_data   (afe_data),
    .afe_ready  (afe_ready),
    .tp_valid   (tp_valid),
    .tp_kind    (tp_kind),
    .tp_tag     (tp_tag),
    .tp_data    (tp_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  int unknown [6];
  string names [6] = '{"afe_ready", "tp_valid", "tp_kind", "tp_tag", "tp_data", "scan_out"};

  // Count the cycles in which each control output holds an X or Z bit
  task automatic look(int cycle);
    bit bad [6];
    bad[0] = $isunknown(afe_ready);
    bad[1] = $isunknown(tp_valid);
    bad[2] = $isunknown(tp_kind);
    bad[3] = $isunknown(tp_tag);
    bad[4] = $isunknown(tp_data);
    bad[5] = $isunknown(scan_out);
    for (int output_index = 0; output_index < 6; output_index++) begin
      if (bad[output_index]) begin
        if (unknown[output_index] == 0) begin
          $display("reset: %s unknown in cycle %0d after release", names[output_index], cycle);
        end
        unknown[output_index]++;
      end
    end
  endtask

  initial begin
    int errors;

    // Start from X, with the clock running
    repeat (UNKNOWN_CYCLES) @(posedge clk_core);

    // Assert the reset for its minimum length, in function mode
    @(negedge clk_core);
    rst_core_n = 1'b0;
    afe_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("reset: rst_core_n low at %0t ns for %0d cycles", $time, RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("reset: released at %0t ns, running %0d cycles", $time, RUN_CYCLES);

    // Look just before each rising edge
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk_core);
      #(PERIOD - 0.5);
      look(cycle);
    end

    $display("reset: afe_ready=%b tp_valid=%b tp_kind=%b tp_tag=%h scan_out=%b",
             afe_ready, tp_valid, tp_kind, tp_tag, scan_out);
    $display("reset: tp_data=%h", tp_data);
    errors = 0;
    for (int output_index = 0; output_index < 6; output_index++) begin
      $display("reset: %-9s unknown in %0d of %0d cycles", names[output_index], unknown[output_index], RUN_CYCLES);
      errors += unknown[output_index];
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d unknown output cycles", errors);
    end
    $finish;
  end

endmodule
