// Memory scheduler

module tsp_mem_sched
  import tsp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_n_req,
  input  logic                     scan_en,

  // Row accesses
  input  logic [ROW_WIDTH-1:0]     row,
  input  logic                     frame_write,
  input  logic [3:0]               frame_word,
  input  logic                     image_read,
  input  logic [2:0]               image_read_word,
  input  logic                     baseline_read,
  input  logic [2:0]               baseline_word,
  input  logic                     result_valid,
  input  logic [2:0]               result_word,
  input  logic [WORD_WIDTH-1:0]    result_data,

  // Configuration accesses
  input  logic                     config_access,
  input  logic                     config_write,
  input  logic [1:0]               config_memory,
  input  logic [ADDRESS_WIDTH-1:0] config_address,
  input  logic [WORD_WIDTH-1:0]    config_data,
  output logic                     config_load_i,
  output logic                     config_load_q,

  // Memory pins, each straight from a flop
  output logic [3:0]               memory_enable,
  output logic [3:0]               memory_write,
  output logic [3:0]               memory_read,
  output logic [ADDRESS_WIDTH-1:0] memory_address [4],
  output logic [WORD_WIDTH-1:0]    baseline_din,
  output logic [WORD_WIDTH-1:0]    image_din
);

  logic [3:0]               config_select;
  logic [3:0]               write_next;
  logic [3:0]               read_next;
  logic [ADDRESS_WIDTH-1:0] address_next [4];
  logic [ADDRESS_WIDTH-1:0] frame_address;
  logic [3:0]               address_clk;
  logic                     baseline_din_clk;
  logic                     image_din_clk;
  logic                     config_baseline_write;
  logic                     config_image_write;

  // Decode the configuration access
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      config_select[i] = config_access & (config_memory == 2'(i));
    end
  end

  assign config_load_i = config_select[MEM_FRAME_I] & config_write;
  assign config_load_q = config_select[MEM_FRAME_Q] & config_write;
  assign config_baseline_write = config_select[MEM_BASELINE] & config_write;
  assign config_image_write = config_select[MEM_IMAGE] & config_write;

  // Merge row and configuration accesses, which never meet
  assign frame_address = ADDRESS_WIDTH'({row, 3'b000}) + ADDRESS_WIDTH'(row)
                       + ADDRESS_WIDTH'(frame_word);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_next[i] = config_select[i] & config_write;
      read_next[i] = config_select[i] & ~config_write;
      address_next[i] = config_address;
    end
    if (frame_write) begin
      write_next[MEM_FRAME_I] = 1'b1;
      write_next[MEM_FRAME_Q] = 1'b1;
      address_next[MEM_FRAME_I] = frame_address;
      address_next[MEM_FRAME_Q] = frame_address;
    end
    if (baseline_read) begin
      read_next[MEM_BASELINE] = 1'b1;
      address_next[MEM_BASELINE] = {row, baseline_word};
    end
    if (image_read) begin
      read_next[MEM_IMAGE] = 1'b1;
      address_next[MEM_IMAGE] = {row, image_read_word};
    end
    if (result_valid) begin
      write_next[MEM_IMAGE] = 1'b1;
      address_next[MEM_IMAGE] = {row, result_word};
    end
  end

  // A reset request closes every memory at the next edge, the edge at which
  // the logic enters reset: an access that the logic issued before it is
  // made whole, and none is issued after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      memory_read <= '0;
    end else begin
      memory_enable <= (write_next | read_next) & {4{rst_n_req}};
      memory_write <= write_next & {4{rst_n_req}};
      memory_read <= read_next & {4{rst_n_req}};
    end
  end

  // Load an address only for an access
  for (genvar i = 0; i < 4; i++) begin : g_address
    tsp_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (write_next[i] | read_next[i]),
      .scan_en   (scan_en),
      .gated_clk (address_clk[i])
    );

    logic [ADDRESS_WIDTH-1:0] address_held;

    always_ff @(posedge address_clk[i]) begin
      address_held <= address_next[i];
    end

    assign memory_address[i] = address_held;
  end

  // Data for the baseline and image memories
  tsp_clock_gate u_baseline_din_gate (
    .clk       (clk),
    .enable    (config_baseline_write),
    .scan_en   (scan_en),
    .gated_clk (baseline_din_clk)
  );

  always_ff @(posedge baseline_din_clk) begin
    baseline_din <= config_data;
  end

  tsp_clock_gate u_image_din_gate (
    .clk       (clk),
    .enable    (result_valid | config_image_write),
    .scan_en   (scan_en),
    .gated_clk (image_din_clk)
  );

  always_ff @(posedge image_din_clk) begin
    image_din <= result_valid ? result_data : config_data;
  end

endmodule
