// West link receiver

module tsp_link_rx
  import tsp_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_req,
  input  logic        scan_en,

  input  logic        afe_valid,
  input  logic        afe_cfg,
  input  logic [95:0] afe_data,
  output logic        afe_ready,

  // Transfer offered at the pins this cycle
  output logic        port_sample,
  output logic        port_burst_start,
  output logic        port_request,
  output logic        port_read,

  // Holds on the next cycle's ready
  input  logic        demod_hold,
  input  logic        queue_hold,

  // Transfer accepted in the previous cycle
  output logic        pin_transfer,
  output logic        pin_cfg,
  output logic [95:0] pin_data
);

  logic       valid_pin;
  logic       ready_pin;
  logic       pin_clk;
  logic [3:0] port_opcode;
  logic       port_packet;
  logic       ready_next;

  // Decode the offered transfer
  assign port_opcode = afe_data[OPCODE_LSB +: 4];
  assign port_packet = afe_valid & afe_ready & afe_cfg;
  assign port_sample = afe_valid & afe_ready & ~afe_cfg;
  assign port_burst_start = port_packet
                          & (port_opcode == OP_BURST_START)
                          & (afe_data[5:3] != 3'b111);
  assign port_request = port_packet
                      & ((port_opcode == OP_REGISTER_READ)
                       | (port_opcode == OP_MEMORY_WRITE)
                       | (port_opcode == OP_MEMORY_READ));
  assign port_read = port_packet
                   & ((port_opcode == OP_REGISTER_READ)
                    | (port_opcode == OP_MEMORY_READ));

  // Compute ready one cycle ahead
  always_comb begin
    ready_next = 1'b1;
    if (port_burst_start) begin
      ready_next = 1'b0;
    end
    if ((LANES == 4) && port_sample) begin
      ready_next = 1'b0;
    end
    if (demod_hold || queue_hold) begin
      ready_next = 1'b0;
    end
  end

  // A reset request takes afe_ready low at the next edge, the edge at which
  // the logic behind the port enters reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_ready <= 1'b0;
      valid_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      afe_ready <= ready_next & rst_n_req;
      valid_pin <= afe_valid;
      ready_pin <= afe_ready;
    end
  end

  // Load the pin register in every ready cycle
  tsp_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (afe_ready),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_cfg <= afe_cfg;
    pin_data <= afe_data;
  end

  assign pin_transfer = valid_pin & ready_pin;

endmodule
