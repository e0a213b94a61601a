// Pontoise-TSP top

module tsp
  import tsp_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        afe_valid,
  input  logic        afe_cfg,
  input  logic [95:0] afe_data,
  output logic        afe_ready,
  output logic        tp_valid,
  output logic        tp_kind,
  output logic [11:0] tp_tag,
  output logic [63:0] tp_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int ENTRIES = CHANNELS / LANES;
  localparam int POSITION_WIDTH = $clog2(ENTRIES);

  logic                                rst_n_req;
  logic                                rst_n_sync;

  // West link
  logic                                port_sample;
  logic                                port_burst_start;
  logic                                port_request;
  logic                                port_read;
  logic                                demod_hold;
  logic                                queue_hold;
  logic                                pin_transfer;
  logic                                pin_cfg;
  logic [95:0]                         pin_data;

  // Demodulator
  logic                                demod_advance;
  logic [POSITION_WIDTH-1:0]           step_position;
  logic [1:0]                          difference_tag;
  logic                                nco_start;
  logic                                burst_open;
  logic [ROW_WIDTH-1:0]                burst_row;
  logic                                snapshot_load;
  logic                                burst_abandoned;
  logic                                row_rejected;
  logic                                beat_dropped;
  logic signed [TRIG_WIDTH-1:0]        cos_value;
  logic signed [TRIG_WIDTH-1:0]        sin_value;
  logic signed [VALUE_WIDTH-1:0]       lane_value [LANES];
  logic signed [VALUE_WIDTH-1:0]       edge_value;
  logic signed [ACCUMULATOR_WIDTH-1:0] lane_i [LANES][ENTRIES];
  logic signed [ACCUMULATOR_WIDTH-1:0] lane_q [LANES][ENTRIES];
  logic signed [ACCUMULATOR_WIDTH-1:0] edge_i [1];
  logic signed [ACCUMULATOR_WIDTH-1:0] edge_q [1];

  // Configuration
  logic                                average_enable;
  logic [10:0]                         burst_length;
  logic [PHASE_WIDTH-1:0]              nco_start_phase;
  logic [PHASE_WIDTH-1:0]              nco_step;
  logic [CODE_WIDTH-1:0]               phase_code [VALUES];
  logic                                config_access;
  logic                                config_write;
  logic [1:0]                          config_memory;
  logic [ADDRESS_WIDTH-1:0]            config_address;
  logic [WORD_WIDTH-1:0]               config_data;
  logic                                readback_valid;
  logic [TAG_WIDTH-1:0]                readback_tag;
  logic [WORD_WIDTH-1:0]               readback_data;

  // Reintegration
  logic                                snapshot_shift;
  logic [SNAPSHOT_WIDTH-1:0]           head_i;
  logic [SNAPSHOT_WIDTH-1:0]           head_q;
  logic [CODE_WIDTH-1:0]               head_code;
  logic signed [FRAME_WIDTH-1:0]       frame_i;
  logic signed [FRAME_WIDTH-1:0]       frame_q;
  logic                                frame_shift;
  logic                                frame_last;
  logic [ROW_WIDTH-1:0]                row;
  logic                                frame_write;
  logic [3:0]                          frame_word;
  logic                                image_read;
  logic [2:0]                          image_read_word;
  logic                                baseline_read;
  logic [2:0]                          baseline_word;
  logic                                result_valid;
  logic [TAG_WIDTH-1:0]                result_tag;
  logic [WORD_WIDTH-1:0]               result_data;
  logic                                row_window;
  logic                                east_reserved;

  // East port
  logic                                row_clipped;

  // Memories
  logic                                config_load_i;
  logic                                config_load_q;
  logic [3:0]                          memory_enable;
  logic [3:0]                          memory_write;
  logic [3:0]                          memory_read;
  logic [ADDRESS_WIDTH-1:0]            memory_address [4];
  logic [WORD_WIDTH-1:0]               memory_din [4];
  logic [WORD_WIDTH-1:0]               read_data [4];

  // The chains are inserted and stitched after synthesis
  assign scan_out = '0;

  tsp_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_req  (rst_n_req),
    .rst_n_sync (rst_n_sync)
  );

  tsp_link_rx #(
    .LANES (LANES)
  ) u_link_rx (
    .clk              (clk_core),
    .rst_n            (rst_n_sync),
    .rst_n_req        (rst_n_req),
    .scan_en          (scan_en),
    .afe_valid        (afe_valid),
    .afe_cfg          (afe_cfg),
    .afe_data         (afe_data),
    .afe_ready        (afe_ready),
    .port_sample      (port_sample),
    .port_burst_start (port_burst_start),
    .port_request     (port_request),
    .port_read        (port_read),
    .demod_hold       (demod_hold),
    .queue_hold       (queue_hold),
    .pin_transfer     (pin_transfer),
    .pin_cfg          (pin_cfg),
    .pin_data         (pin_data)
  );

  tsp_demod_ctrl #(
    .LANES (LANES)
  ) u_demod_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .port_sample      (port_sample),
    .port_burst_start (port_burst_start),
    .pin_transfer     (pin_transfer),
    .pin_cfg          (pin_cfg),
    .pin_data         (pin_data),
    .demod_hold       (demod_hold),
    .burst_length     (burst_length),
    .demod_advance    (demod_advance),
    .step_position    (step_position),
    .difference_tag   (difference_tag),
    .nco_start        (nco_start),
    .burst_open       (burst_open),
    .burst_row        (burst_row),
    .snapshot_load    (snapshot_load),
    .burst_abandoned  (burst_abandoned),
    .row_rejected     (row_rejected),
    .beat_dropped     (beat_dropped)
  );

  tsp_nco #(
    .LANES (LANES)
  ) u_nco (
    .clk           (clk_core),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .demod_advance (demod_advance),
    .nco_start     (nco_start),
    .start_phase   (nco_start_phase),
    .phase_step    (nco_step),
    .cos_value     (cos_value),
    .sin_value     (sin_value)
  );

  tsp_differencer #(
    .LANES (LANES)
  ) u_differencer (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .demod_advance (demod_advance),
    .step_position (step_position),
    .pin_data      (pin_data),
    .lane_value    (lane_value),
    .edge_value    (edge_value)
  );

  // Demodulator lanes and the edge lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tsp_demod_lane #(
      .ENTRIES (ENTRIES),
      .EDGE    (1'b0)
    ) u_lane (
      .clk             (clk_core),
      .rst_n           (rst_n_sync),
      .scan_en         (scan_en),
      .demod_advance   (demod_advance),
      .cos_value       (cos_value),
      .sin_value       (sin_value),
      .value           (lane_value[l]),
      .difference_tag  (difference_tag),
      .accumulator_i   (lane_i[l]),
      .accumulator_q   (lane_q[l])
    );
  end

  tsp_demod_lane #(
    .ENTRIES (1),
    .EDGE    (1'b1)
  ) u_edge_lane (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .demod_advance   (demod_advance),
    .cos_value       (cos_value),
    .sin_value       (sin_value),
    .value           (edge_value),
    .difference_tag  (difference_tag),
    .accumulator_i   (edge_i),
    .accumulator_q   (edge_q)
  );

  tsp_snapshot #(
    .LANES (LANES)
  ) u_snapshot (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .snapshot_load  (snapshot_load),
    .snapshot_shift (snapshot_shift),
    .lane_i         (lane_i),
    .lane_q         (lane_q),
    .edge_i         (edge_i[0]),
    .edge_q         (edge_q[0]),
    .phase_code     (phase_code),
    .head_i         (head_i),
    .head_q         (head_q),
    .head_code      (head_code)
  );

  tsp_reint u_reint (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .snapshot_load   (snapshot_load),
    .burst_row       (burst_row),
    .average_enable  (average_enable),
    .snapshot_shift  (snapshot_shift),
    .head_i          (head_i),
    .head_q          (head_q),
    .head_code       (head_code),
    .frame_i         (frame_i),
    .frame_q         (frame_q),
    .frame_shift     (frame_shift),
    .frame_last      (frame_last),
    .row             (row),
    .frame_write     (frame_write),
    .frame_word      (frame_word),
    .image_read      (image_read),
    .image_read_word (image_read_word),
    .baseline_read   (baseline_read),
    .baseline_word   (baseline_word),
    .image_data      (read_data[MEM_IMAGE]),
    .baseline_data   (read_data[MEM_BASELINE]),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_data     (result_data),
    .row_window      (row_window),
    .east_reserved   (east_reserved)
  );

  tsp_frame_writer u_frame_writer (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .frame_i       (frame_i),
    .frame_q       (frame_q),
    .frame_shift   (frame_shift),
    .frame_last    (frame_last),
    .config_load_i (config_load_i),
    .config_load_q (config_load_q),
    .config_data   (config_data),
    .word_i        (memory_din[MEM_FRAME_I]),
    .word_q        (memory_din[MEM_FRAME_Q])
  );

  tsp_config #(
    .LANES (LANES)
  ) u_config (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .afe_valid       (afe_valid),
    .pin_transfer    (pin_transfer),
    .pin_cfg         (pin_cfg),
    .pin_data        (pin_data),
    .port_request    (port_request),
    .port_read       (port_read),
    .queue_hold      (queue_hold),
    .burst_open      (burst_open),
    .burst_abandoned (burst_abandoned),
    .row_rejected    (row_rejected),
    .beat_dropped    (beat_dropped),
    .row_clipped     (row_clipped),
    .average_enable  (average_enable),
    .burst_length    (burst_length),
    .nco_start_phase (nco_start_phase),
    .nco_step        (nco_step),
    .phase_code      (phase_code),
    .row_window      (row_window),
    .east_reserved   (east_reserved),
    .config_access   (config_access),
    .config_write    (config_write),
    .config_memory   (config_memory),
    .config_address  (config_address),
    .config_data     (config_data),
    .read_data       (read_data),
    .readback_valid  (readback_valid),
    .readback_tag    (readback_tag),
    .readback_data   (readback_data)
  );

  tsp_mem_sched u_mem_sched (
    .clk             (clk_core),
    .rst_n           (rst_n_sync),
    .rst_n_req       (rst_n_req),
    .scan_en         (scan_en),
    .row             (row),
    .frame_write     (frame_write),
    .frame_word      (frame_word),
    .image_read      (image_read),
    .image_read_word (image_read_word),
    .baseline_read   (baseline_read),
    .baseline_word   (baseline_word),
    .result_valid    (result_valid),
    .result_word     (result_tag[2:0]),
    .result_data     (result_data),
    .config_access   (config_access),
    .config_write    (config_write),
    .config_memory   (config_memory),
    .config_address  (config_address),
    .config_data     (config_data),
    .config_load_i   (config_load_i),
    .config_load_q   (config_load_q),
    .memory_enable   (memory_enable),
    .memory_write    (memory_write),
    .memory_read     (memory_read),
    .memory_address  (memory_address),
    .baseline_din    (memory_din[MEM_BASELINE]),
    .image_din       (memory_din[MEM_IMAGE])
  );

  // Memories
  tsp_sram_512x64 u_mem_frame_i (
    .clk          (clk_core),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (memory_enable[MEM_FRAME_I]),
    .write_enable (memory_write[MEM_FRAME_I]),
    .read_enable  (memory_read[MEM_FRAME_I]),
    .address      (memory_address[MEM_FRAME_I]),
    .write_data   (memory_din[MEM_FRAME_I]),
    .read_data    (read_data[MEM_FRAME_I])
  );

  tsp_sram_512x64 u_mem_frame_q (
    .clk          (clk_core),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (memory_enable[MEM_FRAME_Q]),
    .write_enable (memory_write[MEM_FRAME_Q]),
    .read_enable  (memory_read[MEM_FRAME_Q]),
    .address      (memory_address[MEM_FRAME_Q]),
    .write_data   (memory_din[MEM_FRAME_Q]),
    .read_data    (read_data[MEM_FRAME_Q])
  );

  tsp_sram_512x64 u_mem_baseline (
    .clk          (clk_core),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (memory_enable[MEM_BASELINE]),
    .write_enable (memory_write[MEM_BASELINE]),
    .read_enable  (memory_read[MEM_BASELINE]),
    .address      (memory_address[MEM_BASELINE]),
    .write_data   (memory_din[MEM_BASELINE]),
    .read_data    (read_data[MEM_BASELINE])
  );

  tsp_sram_512x64 u_mem_image (
    .clk          (clk_core),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (memory_enable[MEM_IMAGE]),
    .write_enable (memory_write[MEM_IMAGE]),
    .read_enable  (memory_read[MEM_IMAGE]),
    .address      (memory_address[MEM_IMAGE]),
    .write_data   (memory_din[MEM_IMAGE]),
    .read_data    (read_data[MEM_IMAGE])
  );

  // A row word with its clip flag (tag bit 4) is on the east port: it sets
  // STATUS.ROW_CLIPPED at the end of that cycle
  assign row_clipped = tp_valid & ~tp_kind & tp_tag[4];

  tsp_tx_east u_tx_east (
    .clk            (clk_core),
    .rst_n          (rst_n_sync),
    .rst_n_req      (rst_n_req),
    .scan_en        (scan_en),
    .row_valid      (result_valid),
    .row_tag        (result_tag),
    .row_data       (result_data),
    .readback_valid (readback_valid),
    .readback_tag   (readback_tag),
    .readback_data  (readback_data),
    .tp_valid       (tp_valid),
    .tp_kind        (tp_kind),
    .tp_tag         (tp_tag),
    .tp_data        (tp_data)
  );

endmodule
