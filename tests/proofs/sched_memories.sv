// Memories behind the scheduler

module sched_memories
  import tsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0]                    memory_enable,
  input  logic [3:0]                    memory_write,
  input  logic [3:0]                    memory_read,
  input  logic [ADDRESS_WIDTH-1:0]      memory_address [4],
  input  logic [3:0][WORD_WIDTH-1:0]    memory_din,
  output logic [3:0][WORD_WIDTH-1:0]    read_data
);

  // Hold scan and test mode off
  for (genvar i = 0; i < 4; i++) begin : g_memory
    tsp_sram_512x64 u_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .enable       (memory_enable[i]),
      .write_enable (memory_write[i]),
      .read_enable  (memory_read[i]),
      .address      (memory_address[i]),
      .write_data   (memory_din[i]),
      .read_data    (read_data[i])
    );
  end

endmodule
