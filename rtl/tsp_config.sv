// Configuration unit

module tsp_config
  import tsp_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // West link
  input  logic                     afe_valid,
  input  logic                     pin_transfer,
  input  logic                     pin_cfg,
  input  logic [95:0]              pin_data,
  input  logic                     port_request,
  input  logic                     port_read,
  output logic                     queue_hold,

  // Status events
  input  logic                     burst_open,
  input  logic                     burst_abandoned,
  input  logic                     row_rejected,
  input  logic                     beat_dropped,
  input  logic                     row_clipped,

  // Register values
  output logic                     average_enable,
  output logic [10:0]              burst_length,
  output logic [PHASE_WIDTH-1:0]   nco_start_phase,
  output logic [PHASE_WIDTH-1:0]   nco_step,
  output logic [CODE_WIDTH-1:0]    phase_code [VALUES],

  // Row holds
  input  logic                     row_window,
  input  logic                     east_reserved,

  // Memory accesses
  output logic                     config_access,
  output logic                     config_write,
  output logic [1:0]               config_memory,
  output logic [ADDRESS_WIDTH-1:0] config_address,
  output logic [WORD_WIDTH-1:0]    config_data,
  input  logic [WORD_WIDTH-1:0]    read_data [4],

  // Readback words
  output logic                     readback_valid,
  output logic [TAG_WIDTH-1:0]     readback_tag,
  output logic [WORD_WIDTH-1:0]    readback_data
);

  localparam int READBACK_STAGES = 3;

  // Pin stage fields
  logic                      pin_packet;
  logic [95:0]               packet_data;
  logic [3:0]                opcode;
  logic [7:0]                register_address;
  logic [REGISTER_WIDTH-1:0] register_data;
  logic                      register_write;
  logic                      register_read;
  logic                      known_opcode;
  logic                      known_address;
  logic                      phase_address;
  logic [5:0]                phase_index;
  logic [CODE_WIDTH-1:0]     phase_readable [64];
  logic [10:0]               length_value;
  logic                      length_in_range;
  logic                      write_control;
  logic                      write_length;
  logic                      write_start;
  logic                      write_step;
  logic                      write_status;
  logic                      write_dropped;
  logic [VALUES-1:0]         write_phase;
  logic [REGISTER_WIDTH-1:0] register_value;
  logic [REVISION_WIDTH-1:0] revision;
  logic [3:0]                status_sticky;
  logic                      row_clipped_sticky;
  logic                      queue_stall_cause;
  logic                      queue_stall;
  logic                      queue_stall_sticky;
  logic [15:0]               dropped_beats;
  logic [3:0]                status_events;

  // Request queue
  request_t                  queue [QUEUE_DEPTH];
  request_t                  push_request;
  request_t                  head;
  logic                      push;
  logic                      pop;
  logic                      pin_read;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [2:0]                queued;
  logic [2:0]                owed;
  logic [2:0]                queued_next;
  logic [2:0]                owed_next;
  logic                      head_memory;
  logic                      head_read;
  logic [QUEUE_DEPTH-1:0]    queue_clk;

  // Readback pipeline
  logic [READBACK_STAGES-1:0] readback_stage_valid;
  logic [READBACK_STAGES-1:0] readback_stage_memory;
  logic [1:0]                 readback_stage_select [READBACK_STAGES];
  logic [TAG_WIDTH-1:0]       readback_stage_tag [READBACK_STAGES];
  logic [REGISTER_WIDTH-1:0]  readback_stage_value [READBACK_STAGES];
  logic [READBACK_STAGES-1:0] readback_clk;

  // Gated register clocks
  logic                      start_clk;
  logic                      step_clk;
  logic [VALUES-1:0]         phase_clk;

  // Decode the packet in the pin register. Sample beats pass the same pin
  // register, so its bits reach the registers and the queue only with a
  // packet: the data inputs of about 700 flops then hold still between
  // packets instead of following every beat.
  assign pin_packet = pin_transfer & pin_cfg;
  assign packet_data = pin_data & {96{pin_packet}};
  assign opcode = packet_data[OPCODE_LSB +: 4];
  assign register_address = packet_data[ADDRESS_LSB +: 8];
  assign register_data = packet_data[REGISTER_WIDTH-1:0];
  assign register_write = pin_packet & (opcode == OP_REGISTER_WRITE);
  assign register_read = pin_packet & (opcode == OP_REGISTER_READ);
  assign known_opcode = (opcode >= OP_BURST_START) & (opcode <= OP_MEMORY_READ);
  assign phase_address = (register_address >= REG_PHASE_CODE)
                       & (register_address < REG_PHASE_CODE + 8'(VALUES));
  assign phase_index = register_address[5:0];
  assign known_address = (register_address <= REG_DROPPED_BEATS) | phase_address;

  // Register write enables
  assign length_value = register_data[10:0];
  assign length_in_range = (length_value >= 11'(MIN_BURST)) & (length_value <= 11'(MAX_BURST));
  assign write_control = register_write & (register_address == REG_CONTROL);
  assign write_length = register_write & (register_address == REG_BURST_LENGTH) & length_in_range;
  assign write_start = register_write & (register_address == REG_NCO_START);
  assign write_step = register_write & (register_address == REG_NCO_STEP);
  assign write_status = register_write & (register_address == REG_STATUS);
  assign write_dropped = register_write & (register_address == REG_DROPPED_BEATS);

  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      write_phase[v] = register_write & phase_address & (phase_index == 6'(v));
    end
  end

  // Sticky status events
  assign status_events[STATUS_LENGTH_REJECTED] = register_write
                                               & (register_address == REG_BURST_LENGTH)
                                               & ~length_in_range;
  assign status_events[STATUS_BURST_ABANDONED] = burst_abandoned;
  assign status_events[STATUS_ROW_REJECTED] = row_rejected;
  assign status_events[STATUS_BAD_PACKET] = (pin_packet & ~known_opcode)
                                          | ((register_write | register_read) & ~known_address);

  // Small registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_enable <= 1'b0;
      burst_length <= BURST_LENGTH_RESET;
      status_sticky <= '0;
      row_clipped_sticky <= 1'b0;
      dropped_beats <= '0;
    end else begin
      if (write_control) begin
        average_enable <= register_data[0];
      end
      if (write_length) begin
        burst_length <= length_value;
      end
      if (write_status) begin
        status_sticky <= (status_sticky & ~register_data[3:0]) | status_events;
      end else begin
        status_sticky <= status_sticky | status_events;
      end
      if (write_status) begin
        row_clipped_sticky <= (row_clipped_sticky & ~register_data[STATUS_ROW_CLIPPED]) | row_clipped;
      end else begin
        row_clipped_sticky <= row_clipped_sticky | row_clipped;
      end
      if (write_dropped) begin
        dropped_beats <= '0;
      end else if (beat_dropped && (dropped_beats != 16'hffff)) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
    end
  end

  // STATUS.QUEUE_STALL. queue_hold keeps afe_ready low in the next cycle,
  // so its registered copy is the queue cause of that cycle. The copy is
  // cleared with the rest, because the first edge after the clear can catch
  // queue_hold unsettled, and a reset that one edge takes ends after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_stall_cause <= 1'b0;
    end else begin
      queue_stall_cause <= queue_hold;
    end
  end

  assign queue_stall = afe_valid & queue_stall_cause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_stall_sticky <= 1'b0;
    end else if (write_status) begin
      queue_stall_sticky <= (queue_stall_sticky & ~register_data[STATUS_QUEUE_STALL]) | queue_stall;
    end else begin
      queue_stall_sticky <= queue_stall_sticky | queue_stall;
    end
  end

  // Drive phase registers, gated by their writes. The gates also open in
  // reset, as a simulation that starts with the reset already low sees no
  // falling edge and needs a clock to clear them.
  tsp_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (write_start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_start_phase <= '0;
    end else begin
      nco_start_phase <= register_data[PHASE_WIDTH-1:0];
    end
  end

  tsp_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (write_step | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_step <= '0;
    end else begin
      nco_step <= register_data[PHASE_WIDTH-1:0];
    end
  end

  for (genvar v = 0; v < VALUES; v++) begin : g_phase
    tsp_clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (write_phase[v] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (phase_clk[v])
    );

    logic [CODE_WIDTH-1:0] code;

    always_ff @(posedge phase_clk[v] or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
      end else begin
        code <= register_data[CODE_WIDTH-1:0];
      end
    end

    assign phase_code[v] = code;
  end

  // Revision field, set by metal in tie cells
  tsp_revision #(
    .WIDTH (REVISION_WIDTH),
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Read a register at once
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      phase_readable[i] = (i < VALUES) ? phase_code[i] : '0;
    end
  end

  always_comb begin
    register_value = '0;
    if (phase_address) begin
      register_value = REGISTER_WIDTH'(phase_readable[phase_index]);
    end else begin
      case (register_address)
        REG_ID: register_value = {ID_BLOCK, revision};
        REG_LANES: register_value = REGISTER_WIDTH'(LANES);
        REG_CONTROL: register_value = REGISTER_WIDTH'(average_enable);
        REG_BURST_LENGTH: register_value = REGISTER_WIDTH'(burst_length);
        REG_NCO_START: register_value = REGISTER_WIDTH'(nco_start_phase);
        REG_NCO_STEP: register_value = REGISTER_WIDTH'(nco_step);
        REG_STATUS: register_value = REGISTER_WIDTH'({queue_stall_sticky, row_clipped_sticky, burst_open,
                                                       status_sticky});
        REG_DROPPED_BEATS: register_value = REGISTER_WIDTH'(dropped_beats);
        default: register_value = '0;
      endcase
    end
  end

  // Queue register reads and memory accesses in order
  assign push = pin_packet
              & ((opcode == OP_REGISTER_READ)
               | (opcode == OP_MEMORY_WRITE)
               | (opcode == OP_MEMORY_READ));
  assign pin_read = pin_packet & ((opcode == OP_REGISTER_READ) | (opcode == OP_MEMORY_READ));

  always_comb begin
    push_request.memory = packet_data[MEMORY_LSB +: 2];
    push_request.address = packet_data[ADDRESS_LSB +: ADDRESS_WIDTH];
    push_request.tag = packet_data[TAG_LSB +: TAG_WIDTH];
    if (opcode == OP_REGISTER_READ) begin
      push_request.kind = REQUEST_REGISTER_READ;
      push_request.data = WORD_WIDTH'(register_value);
    end else if (opcode == OP_MEMORY_WRITE) begin
      push_request.kind = REQUEST_MEMORY_WRITE;
      push_request.data = packet_data[WORD_WIDTH-1:0];
    end else begin
      push_request.kind = REQUEST_MEMORY_READ;
      push_request.data = packet_data[WORD_WIDTH-1:0];
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    tsp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[i])
    );

    request_t entry;

    always_ff @(posedge queue_clk[i]) begin
      entry <= push_request;
    end

    assign queue[i] = entry;
  end

  // Hold memory accesses through the row's memory window, and reads whose
  // word would reach the east port while the row is sent there
  assign head = queue[read_pointer];
  assign head_memory = head.kind != REQUEST_REGISTER_READ;
  assign head_read = head.kind != REQUEST_MEMORY_WRITE;
  assign pop = (queued != 3'd0)
             & ~(head_memory & row_window)
             & ~(head_read & east_reserved);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      owed <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      queued <= queued + 3'(push) - 3'(pop);
      owed <= owed + 3'(pin_read) - 3'(readback_valid);
    end
  end

  // Stop the link before the queue or the owed words overflow. The
  // transfer at the pins this cycle is counted, so ready is low in
  // the cycle that would start with four.
  assign queued_next = queued + 3'(push) - 3'(pop);
  assign owed_next = owed + 3'(pin_read) - 3'(readback_valid);
  assign queue_hold = (queued_next >= 3'(QUEUE_DEPTH))
                    | ((queued_next == 3'(QUEUE_DEPTH - 1)) & port_request)
                    | (owed_next >= 3'(OWED_LIMIT))
                    | ((owed_next == 3'(OWED_LIMIT - 1)) & port_read);

  // Issue the memory access of the head
  assign config_access = pop & head_memory;
  assign config_write = head.kind == REQUEST_MEMORY_WRITE;
  assign config_memory = head.memory;
  assign config_address = head.address;
  assign config_data = head.data;

  // Carry reads to the east port in the memory's latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_stage_valid <= '0;
    end else begin
      readback_stage_valid <= {readback_stage_valid[READBACK_STAGES-2:0], pop & head_read};
    end
  end

  for (genvar s = 0; s < READBACK_STAGES; s++) begin : g_readback
    tsp_clock_gate u_readback_gate (
      .clk       (clk),
      .enable    ((s == 0) ? (pop & head_read) : readback_stage_valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (readback_clk[s])
    );

    logic                      memory_held;
    logic [1:0]                select_held;
    logic [TAG_WIDTH-1:0]      tag_held;
    logic [REGISTER_WIDTH-1:0] value_held;

    if (s == 0) begin : g_first
      always_ff @(posedge readback_clk[s]) begin
        memory_held <= head.kind == REQUEST_MEMORY_READ;
        select_held <= head.memory;
        tag_held <= head.tag;
        value_held <= head.data[REGISTER_WIDTH-1:0];
      end
    end else begin : g_next
      always_ff @(posedge readback_clk[s]) begin
        memory_held <= readback_stage_memory[s-1];
        select_held <= readback_stage_select[s-1];
        tag_held <= readback_stage_tag[s-1];
        value_held <= readback_stage_value[s-1];
      end
    end

    assign readback_stage_memory[s] = memory_held;
    assign readback_stage_select[s] = select_held;
    assign readback_stage_tag[s] = tag_held;
    assign readback_stage_value[s] = value_held;
  end

  assign readback_valid = readback_stage_valid[READBACK_STAGES-1];
  assign readback_tag = readback_stage_tag[READBACK_STAGES-1];
  assign readback_data = readback_stage_memory[READBACK_STAGES-1]
                       ? read_data[readback_stage_select[READBACK_STAGES-1]]
                       : WORD_WIDTH'(readback_stage_value[READBACK_STAGES-1]);

endmodule
