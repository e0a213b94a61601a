// Memory scheduler mutant miter

module sched_miter (
  input logic        rst_n,
  input logic        rst_n_req,
  input logic [5:0]  row,
  input logic        frame_write,
  input logic [3:0]  frame_word,
  input logic [63:0] frame_din_i,
  input logic [63:0] frame_din_q,
  input logic        image_read,
  input logic [2:0]  image_read_word,
  input logic        baseline_read,
  input logic [2:0]  baseline_word,
  input logic        result_valid,
  input logic [2:0]  result_word,
  input logic [63:0] result_data,
  input logic        config_access,
  input logic        config_write,
  input logic [1:0]  config_memory,
  input logic [8:0]  config_address,
  input logic [63:0] config_data
);

  (* keep *) logic clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // Change the inputs, reset included, with the falling edge only, as for
  // inputs launched by flops
  always @($global_clock) begin
    if (!$fell(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(rst_n_req));
      assume ($stable({row, frame_write, frame_word, frame_din_i, frame_din_q}));
      assume ($stable({image_read, image_read_word, baseline_read, baseline_word}));
      assume ($stable({result_valid, result_word, result_data}));
      assume ($stable({config_access, config_write, config_memory, config_address, config_data}));
    end
  end

  // Follow the reset request with the clear one cycle later, as the reset
  // synchronizer's last stage does
  always @($global_clock) begin
    if ($fell(clk))
      assume (rst_n == $past(rst_n_req));
  end

  // Original scheduler and memories
  logic [3:0]   enable_original, write_original, read_original;
  logic [35:0]  address_original;
  logic [63:0]  baseline_din_original, image_din_original;
  logic [255:0] data_original;

  tsp_mem_sched_original u_sched_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_req       (rst_n_req),
    .scan_en         (1'b0),
    .row             (row),
    .frame_write     (frame_write),
    .frame_word      (frame_word),
    .image_read      (image_read),
    .image_read_word (image_read_word),
    .baseline_read   (baseline_read),
    .baseline_word   (baseline_word),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .result_data     (result_data),
    .config_access   (config_access),
    .config_write    (config_write),
    .config_memory   (config_memory),
    .config_address  (config_address),
    .config_data     (config_data),
    .config_load_i   (),
    .config_load_q   (),
    .memory_enable   (enable_original),
    .memory_write    (write_original),
    .memory_read     (read_original),
    .memory_address  (address_original),
    .baseline_din    (baseline_din_original),
    .image_din       (image_din_original)
  );

  sched_memories u_memories_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .memory_enable  (enable_original),
    .memory_write   (write_original),
    .memory_read    (read_original),
    .memory_address (address_original),
    .memory_din     ({image_din_original, baseline_din_original, frame_din_q, frame_din_i}),
    .read_data      (data_original)
  );

  // Mutated scheduler and memories
  logic [3:0]   enable_mutant, write_mutant, read_mutant;
  logic [35:0]  address_mutant;
  logic [63:0]  baseline_din_mutant, image_din_mutant;
  logic [255:0] data_mutant;

  tsp_mem_sched_mutant u_sched_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_req       (rst_n_req),
    .scan_en         (1'b0),
    .row             (row),
    .frame_write     (frame_write),
    .frame_word      (frame_word),
    .image_read      (image_read),
    .image_read_word (image_read_word),
    .baseline_read   (baseline_read),
    .baseline_word   (baseline_word),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .result_data     (result_data),
    .config_access   (config_access),
    .config_write    (config_write),
    .config_memory   (config_memory),
    .config_address  (config_address),
    .config_data     (config_data),
    .config_load_i   (),
    .config_load_q   (),
    .memory_enable   (enable_mutant),
    .memory_write    (write_mutant),
    .memory_read     (read_mutant),
    .memory_address  (address_mutant),
    .baseline_din    (baseline_din_mutant),
    .image_din       (image_din_mutant)
  );

  sched_memories u_memories_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .memory_enable  (enable_mutant),
    .memory_write   (write_mutant),
    .memory_read    (read_mutant),
    .memory_address (address_mutant),
    .memory_din     ({image_din_mutant, baseline_din_mutant, frame_din_q, frame_din_i}),
    .read_data      (data_mutant)
  );

  // Follow each configuration read to the cycle where the readback stage
  // takes its word, three cycles after the access. The control samples one
  // cycle later, after the extra read of a following write may have landed.
`ifdef ONE_CYCLE_LATE
  localparam int SAMPLE = 3;
`else
  localparam int SAMPLE = 2;
`endif

  logic [3:0] read_stage = '0;
  logic [1:0] read_memory_0, read_memory_1, read_memory_2, read_memory_3;
  logic [1:0] sample_memory;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:0], config_access & ~config_write};
      read_memory_0 <= config_memory;
      read_memory_1 <= read_memory_0;
      read_memory_2 <= read_memory_1;
      read_memory_3 <= read_memory_2;
    end
  end

  assign sample_memory = (SAMPLE == 2) ? read_memory_2 : read_memory_3;

  // Compare the writes, and the readback word where it is sampled
  always @(*) begin
    writes_equal: assert (write_original == write_mutant);
    if (read_stage[SAMPLE]) begin
      readback_equal: assert (data_original[64*sample_memory +: 64]
                              == data_mutant[64*sample_memory +: 64]);
    end
  end

endmodule
