// Row reintegration

module tsp_reint
  import tsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Burst close
  input  logic                          snapshot_load,
  input  logic [ROW_WIDTH-1:0]          burst_row,
  input  logic                          average_enable,
  output logic                          snapshot_shift,
  input  logic [SNAPSHOT_WIDTH-1:0]     head_i,
  input  logic [SNAPSHOT_WIDTH-1:0]     head_q,
  input  logic [CODE_WIDTH-1:0]         head_code,

  // Rounded raw values for the frame memories
  output logic signed [FRAME_WIDTH-1:0] frame_i,
  output logic signed [FRAME_WIDTH-1:0] frame_q,
  output logic                          frame_shift,
  output logic                          frame_last,

  // Row accesses, each strobe one cycle before the memory sees it
  output logic [ROW_WIDTH-1:0]          row,
  output logic                          frame_write,
  output logic [3:0]                    frame_word,
  output logic                          image_read,
  output logic [2:0]                    image_read_word,
  output logic                          baseline_read,
  output logic [2:0]                    baseline_word,
  input  logic [WORD_WIDTH-1:0]         image_data,
  input  logic [WORD_WIDTH-1:0]         baseline_data,

  // Result words
  output logic                          result_valid,
  output logic [TAG_WIDTH-1:0]          result_tag,
  output logic [WORD_WIDTH-1:0]         result_data,

  // Holds on configuration requests
  output logic                          row_window,
  output logic                          east_reserved
);

  localparam int CORRECTION_WIDTH = SPREAD_WIDTH - SPREAD_SHIFT;
  localparam int UPDATE_WIDTH = SUM_WIDTH + 1;
  localparam int OUTPUT_WIDTH = UPDATE_WIDTH + 1;
  localparam int COLUMN_DEPTH = ROW_WORDS;
  localparam int SCALED_WIDTH = SUM_WIDTH + RECIPROCAL_WIDTH;

  // Row sequencer
  logic                                       row_active;
  logic [5:0]                                 row_cycle;
  logic                                       averaged;
  logic [ROWS-1:0]                            image_valid;
  logic [2**ROW_WIDTH-1:0]                    image_valid_padded;
  logic [2:0]                                 result_word;

  // Schedule decodes
  logic                                       stage_head;
  logic                                       stage_product;
  logic                                       stage_sum;
  logic                                       stage_column;
  logic                                       stage_scale;
  logic                                       stage_base;
  logic                                       stage_correction;
  logic                                       stage_output;
  logic                                       stage_result;
  logic                                       column_drain;

  // Pass 1 datapath
  logic signed [COEFFICIENT_WIDTH-1:0]        cos_lookup;
  logic signed [COEFFICIENT_WIDTH-1:0]        sin_lookup;
  logic signed [COEFFICIENT_WIDTH-1:0]        cos_coefficient;
  logic signed [COEFFICIENT_WIDTH-1:0]        sin_coefficient;
  logic signed [FRAME_WIDTH+COEFFICIENT_WIDTH-1:0] product_i;
  logic signed [FRAME_WIDTH+COEFFICIENT_WIDTH-1:0] product_q;
  logic signed [PRODUCT_SUM_WIDTH-1:0]        product_sum;
  logic signed [PROJECTION_WIDTH-1:0]         projection;
  logic signed [SUM_WIDTH-1:0]                running_sum;
  logic signed [FRAME_WIDTH-1:0]              previous;
  logic signed [UPDATE_WIDTH-1:0]             update;
  logic signed [UPDATE_WIDTH-1:0]             column [4][COLUMN_DEPTH];

  // Pass 2 datapath
  logic signed [SCALED_WIDTH-1:0]             scaled_error;
  logic signed [SPREAD_WIDTH-3:0]             spread_base;
  logic signed [SPREAD_WIDTH-1:0]             spread_word;
  logic signed [SPREAD_WIDTH-1:0]             spread [4];
  logic signed [CORRECTION_WIDTH-1:0]         correction [4];
  logic signed [OUTPUT_WIDTH-1:0]             difference [4];
  logic signed [OUTPUT_WIDTH-1:0]             average [4];
  logic signed [FRAME_WIDTH-1:0]              saturated [4];
  logic [3:0]                                 above;
  logic [3:0]                                 below;
  logic                                       result_clipped;

  // Gated clocks
  logic                                       head_clk;
  logic                                       product_clk;
  logic                                       sum_clk;
  logic                                       scale_clk;
  logic                                       base_clk;
  logic [3:0]                                 correction_clk;
  logic [3:0]                                 difference_clk;
  logic                                       result_clk;
  logic [3:0]                                 column_enable;
  logic [3:0][COLUMN_DEPTH-1:0]               column_clk;

  // Run the row schedule from the snapshot load to the last image write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_cycle <= '0;
      row <= '0;
      averaged <= 1'b0;
    end else if (snapshot_load) begin
      row_active <= 1'b1;
      row_cycle <= 6'd1;
      row <= burst_row;
      averaged <= average_enable & image_valid_padded[burst_row];
    end else if (row_active) begin
      row_active <= (row_cycle != 6'(ROW_LAST_CYCLE));
      row_cycle <= row_cycle + 6'd1;
    end
  end

  // Mark the row's image as written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_valid <= '0;
    end else if (row_active && (row_cycle == 6'(ROW_LAST_CYCLE))) begin
      image_valid[row] <= 1'b1;
    end
  end

  assign image_valid_padded = (2**ROW_WIDTH)'(image_valid);

  // Decode the schedule (value v leaves the snapshot in cycle 1 + v)
  assign stage_head = row_active & (row_cycle <= 6'd33);
  assign snapshot_shift = row_active & (row_cycle <= 6'd32);
  assign stage_product = row_active & (row_cycle >= 6'd2) & (row_cycle <= 6'd34);
  assign stage_sum = row_active & (row_cycle >= 6'd3) & (row_cycle <= 6'd35);
  assign stage_column = row_active & (row_cycle >= 6'd4) & (row_cycle <= 6'd35);
  assign stage_scale = row_active & (row_cycle == 6'd36);
  assign stage_base = row_active & (row_cycle >= 6'd36) & (row_cycle <= 6'd43);
  assign stage_correction = row_active & (row_cycle >= 6'd37) & (row_cycle <= 6'd44);
  assign stage_output = row_active & (row_cycle >= 6'd38) & (row_cycle <= 6'd45);
  assign stage_result = row_active & (row_cycle >= 6'd39) & (row_cycle <= 6'd46);
  assign column_drain = row_active & (row_cycle >= 6'd38) & (row_cycle <= 6'd44);

  // Memory strobes
  assign frame_shift = stage_product;
  assign frame_last = row_active & (row_cycle == 6'd34);
  assign frame_write = row_active
                     & (((row_cycle[1:0] == 2'd1) & (row_cycle >= 6'd5) & (row_cycle <= 6'd33))
                      | (row_cycle == 6'd34));
  assign frame_word = (row_cycle == 6'd34) ? 4'd8 : 4'(row_cycle[5:2] - 4'd1);
  assign image_read = row_active & averaged & (row_cycle[1:0] == 2'd1) & (row_cycle <= 6'd29);
  assign image_read_word = row_cycle[4:2];
  assign baseline_read = row_active & (row_cycle >= 6'd35) & (row_cycle <= 6'd42);
  assign baseline_word = 3'(row_cycle - 6'd35);

  // Keep configuration off the memories and the east port
  assign row_window = snapshot_load | row_active;
  assign east_reserved = row_active & (row_cycle >= 6'(EAST_RESERVED_FIRST))
                       & (row_cycle <= 6'(EAST_RESERVED_LAST));

  // Round the snapshot value and look up its coefficients
  tsp_phase_table u_phase_table (
    .phase_code      (head_code),
    .cos_coefficient (cos_lookup),
    .sin_coefficient (sin_lookup)
  );

  tsp_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (stage_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    frame_i <= head_i[SNAPSHOT_WIDTH-1:1] + FRAME_WIDTH'(head_i[0]);
    frame_q <= head_q[SNAPSHOT_WIDTH-1:1] + FRAME_WIDTH'(head_q[0]);
    cos_coefficient <= cos_lookup;
    sin_coefficient <= sin_lookup;
  end

  // Multiply by the coefficients
  tsp_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_product),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= frame_i * cos_coefficient;
    product_q <= frame_q * sin_coefficient;
  end

  // Project and run the sum, which value 32 closes into the error
  assign product_sum = PRODUCT_SUM_WIDTH'(product_i) + PRODUCT_SUM_WIDTH'(product_q)
                     + PRODUCT_SUM_WIDTH'(256);
  assign projection = product_sum[PRODUCT_SUM_WIDTH-1:9];

  tsp_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage_sum),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (row_cycle == 6'd3) begin
      running_sum <= SUM_WIDTH'(projection);
    end else if (row_cycle == 6'd35) begin
      running_sum <= running_sum - SUM_WIDTH'(projection);
    end else begin
      running_sum <= running_sum + SUM_WIDTH'(projection);
    end
  end

  // Add the previous image now, so that it need not be kept until pass 2
  assign previous = averaged ? image_data[FRAME_WIDTH*row_cycle[1:0] +: FRAME_WIDTH] : '0;
  assign update = UPDATE_WIDTH'(running_sum) + UPDATE_WIDTH'(previous);

  // Store sums by channel column, four channels to a word
  for (genvar m = 0; m < 4; m++) begin : g_column
    assign column_enable[m] = (stage_column & (row_cycle[1:0] == 2'(m))) | column_drain;

    for (genvar w = 0; w < COLUMN_DEPTH; w++) begin : g_word
      tsp_clock_gate u_column_gate (
        .clk       (clk),
        .enable    (column_enable[m]),
        .scan_en   (scan_en),
        .gated_clk (column_clk[m][w])
      );

      logic signed [UPDATE_WIDTH-1:0] entry;

      if (w == COLUMN_DEPTH - 1) begin : g_tail
        always_ff @(posedge column_clk[m][w]) begin
          entry <= update;
        end
      end else begin : g_shift
        always_ff @(posedge column_clk[m][w]) begin
          entry <= column[m][w+1];
        end
      end

      assign column[m][w] = entry;
    end
  end

  // Scale the error by the reciprocal of 31
  tsp_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (stage_scale),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scaled_error <= SCALED_WIDTH'(running_sum) * SCALED_WIDTH'(RECIPROCAL);
  end

  // Step k x e x R by 4 e R per word. The base starts at the rounding half
  // and is kept in units of four, since its two low bits stay zero.
  tsp_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (stage_base),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (stage_scale) begin
      spread_base <= (SPREAD_WIDTH-2)'(1) <<< (SPREAD_SHIFT - 3);
    end else begin
      spread_base <= spread_base + (SPREAD_WIDTH-2)'(scaled_error);
    end
  end

  assign spread_word = {spread_base, 2'b00};
  assign spread[0] = spread_word;
  assign spread[1] = spread_word + SPREAD_WIDTH'(scaled_error);
  assign spread[2] = spread_word + (SPREAD_WIDTH'(scaled_error) <<< 1);
  assign spread[3] = spread_word + SPREAD_WIDTH'(scaled_error) + (SPREAD_WIDTH'(scaled_error) <<< 1);

  // Pass 2, one word of four channels a cycle
  for (genvar m = 0; m < 4; m++) begin : g_channel
    tsp_clock_gate u_correction_gate (
      .clk       (clk),
      .enable    (stage_correction),
      .scan_en   (scan_en),
      .gated_clk (correction_clk[m])
    );

    logic signed [CORRECTION_WIDTH-1:0] correction_held;
    logic signed [OUTPUT_WIDTH-1:0]     difference_held;

    always_ff @(posedge correction_clk[m]) begin
      correction_held <= spread[m][SPREAD_WIDTH-1:SPREAD_SHIFT];
    end

    assign correction[m] = correction_held;

    tsp_clock_gate u_difference_gate (
      .clk       (clk),
      .enable    (stage_output),
      .scan_en   (scan_en),
      .gated_clk (difference_clk[m])
    );

    always_ff @(posedge difference_clk[m]) begin
      difference_held <= OUTPUT_WIDTH'(column[m][0]) - OUTPUT_WIDTH'(correction[m])
                       - OUTPUT_WIDTH'($signed(baseline_data[FRAME_WIDTH*m +: FRAME_WIDTH]));
    end

    assign difference[m] = difference_held;

    // Average with the previous image, which is already in the sum
    assign average[m] = averaged ? ((difference[m] + OUTPUT_WIDTH'(1)) >>> 1) : difference[m];

    // Clip to 16 bits; the word's tag marks a clipped channel
    assign above[m] = average[m] > OUTPUT_WIDTH'(32767);
    assign below[m] = average[m] < OUTPUT_WIDTH'(-32768);

    always_comb begin
      if (above[m]) begin
        saturated[m] = 16'sh7fff;
      end else if (below[m]) begin
        saturated[m] = 16'sh8000;
      end else begin
        saturated[m] = FRAME_WIDTH'(average[m]);
      end
    end
  end

  tsp_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage_result),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= {saturated[3], saturated[2], saturated[1], saturated[0]};
    result_clipped <= |(above | below);
  end

  // Tag the result words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_word <= '0;
    end else begin
      result_valid <= stage_result;
      result_word <= stage_result ? 3'(row_cycle - 6'd39) : 3'd0;
    end
  end

  assign result_tag = {row, 1'b0, result_clipped, averaged, result_word};

endmodule
