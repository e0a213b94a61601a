// Scan shift testbench

`timescale 1ns/1ps

module shift_bench;

  localparam int CHAINS = 8;
  localparam int MEMORIES = 4;
  localparam int WORDS = 512;
  localparam int MARGIN = 16;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        afe_valid = 1'b0;
  logic        afe_cfg = 1'b0;
  logic [95:0] afe_data = '0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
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

  // Shift clock, 25 MHz
  always #20 clk_core = ~clk_core;

  // Memory enables of the netlist
  wire [MEMORIES-1:0] memory_enable = {dut.\u_mem_image.u_ram .A_MEN,
                                       dut.\u_mem_baseline.u_ram .A_MEN,
                                       dut.\u_mem_frame_q.u_ram .A_MEN,
                                       dut.\u_mem_frame_i.u_ram .A_MEN};

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  int errors;
  int enable_errors;

  function automatic logic [63:0] memory_word(int memory, int address);
    logic [63:0] word;
    word = {16'(address), 16'(memory), 16'(address * 7 + 3), 16'(~address)};
    return word ^ {4{16'(memory * 16'h9e37)}};
  endfunction

  function automatic bit pattern_bit(int chain, int cycle);
    int unsigned state;
    state = 32'(cycle) * 32'h9e3779b1 + 32'(chain) * 32'h85ebca6b + 32'h1234567;
    state = state ^ (state >> 15);
    state = state * 32'h2c1b3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // Preload every memory
  task automatic preload();
    for (int address = 0; address < WORDS; address++) begin
      dut.\u_mem_frame_i.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address] = memory_word(0, address);
      dut.\u_mem_frame_q.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address] = memory_word(1, address);
      dut.\u_mem_baseline.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address] = memory_word(2, address);
      dut.\u_mem_image.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address] = memory_word(3, address);
    end
  endtask

  // Count the words that changed
  task automatic compare_memories();
    logic [63:0] found [MEMORIES];
    int changed [MEMORIES];
    string names [MEMORIES] = '{"frame_i", "frame_q", "baseline", "image"};
    for (int memory = 0; memory < MEMORIES; memory++) begin
      changed[memory] = 0;
    end
    for (int address = 0; address < WORDS; address++) begin
      found[0] = dut.\u_mem_frame_i.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      found[1] = dut.\u_mem_frame_q.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      found[2] = dut.\u_mem_baseline.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      found[3] = dut.\u_mem_image.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (found[memory] !== memory_word(memory, address)) begin
          if (changed[memory] == 0) begin
            $display("shift: u_mem_%s word %0d changed to %h", names[memory], address, found[memory]);
          end
          changed[memory]++;
        end
      end
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("shift: u_mem_%s %0d of %0d words changed", names[memory], changed[memory], WORDS);
      errors += changed[memory];
    end
  endtask

  // The memories must stay disabled in every cycle of the shift
  always @(negedge clk_core) begin
    if (memory_enable !== '0) begin
      if (enable_errors == 0) begin
        $display("shift: memory enable %b at %0t", memory_enable, $time);
      end
      enable_errors++;
    end
  end

  initial begin
    int mismatches [CHAINS];
    int longest;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "shift: no length for chain %0d", chain);
      end
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + MARGIN;
    errors = 0;
    enable_errors = 0;

    preload();
    $display("shift: memories preloaded, shifting %0d cycles", cycles);

    // Shift: drive on the falling edge, look after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge clk_core);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = pattern_bit(chain, cycle + 1 - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("shift: chain %0d first mismatch after edge %0d, out %b, expected %b",
                       chain, cycle + 1, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift: chain %0d length %0d, %0d bits compared, %0d wrong",
               chain, length[chain], cycles - length[chain] + 1, mismatches[chain]);
      errors += mismatches[chain];
    end
    $display("shift: memory enable high or unknown in %0d cycles", enable_errors);
    errors += enable_errors;
    compare_memories();

    if (errors == 0) begin
      $display("SHIFT PASS");
    end else begin
      $error("SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
