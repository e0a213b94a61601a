// Pontoise-TSP testbench

`timescale 1ns / 1ps

module tsp_tb;

  localparam int STIMULUS_DEPTH = 1 << 15;
  localparam int ROW_DEPTH = 1 << 12;
  localparam int READBACK_DEPTH = 1 << 11;
  localparam int ROW_WORDS = 8;
  localparam int MAX_ERRORS_SHOWN = 25;

  // Stimulus operations
  localparam logic [3:0] OP_TRANSFER = 4'd0;
  localparam logic [3:0] OP_RESET = 4'd1;
  localparam logic [3:0] OP_ARM = 4'd2;
  localparam logic [3:0] OP_MARK = 4'd3;
  localparam logic [3:0] OP_DRAIN = 4'd4;
  localparam logic [3:0] OP_REPEAT = 4'd5;
  localparam logic [3:0] OP_BEGIN = 4'd6;
  localparam logic [3:0] OP_SCAN = 4'd7;
  localparam logic [3:0] OP_END = 4'd15;

  // Readback flags: a LANES read may give 4 or 8, and an ID read's line holds
  // the block identifier with the revision byte as 00
  localparam int READBACK_LANES = 80;
  localparam int READBACK_ID = 81;
  localparam logic [31:8] ID_BLOCK = 24'h545350;

  // Readback flag of a STATUS line whose bit 6 the case knows. Without it the
  // bench alone decides bit 6, from the queue stalls that it counts.
  localparam int READBACK_STALL = 82;
  localparam int STATUS_QUEUE_STALL = 6;
  localparam logic [7:0] REGISTER_STATUS = 8'h06;

  localparam int FLAG_ROW = 0;
  localparam int FLAG_MEASURE_FIRST = 1;
  localparam int FLAG_MEASURE_LAST = 2;
  localparam int FLAG_AT_WORD = 3;
  localparam int FLAG_MEETS_CLIP = 4;
  localparam int FLAG_ON_ACCESS = 5;
  localparam int FLAG_TEST_EXIT = 6;

  // What an armed reset waits for, at the memories' pins and on the east port
  localparam int ACCESS_ANY = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int WORD_ANY = 0;
  localparam int WORD_ROW = 1;
  localparam int WORD_READBACK = 2;

  typedef enum int {
    FETCH,
    GAP,
    OFFER,
    REPEAT,
    DRAIN,
    IN_RESET,
    WAIT_RESET,
    SCAN,
    SCAN_EXIT,
    FINAL,
    DONE
  } mode_t;

  typedef struct {
    longint last_beat;
    int record;
    int word;
    longint first_word;
    bit late;
  } pending_row_t;

  typedef struct {
    longint accepted;
    int record;
    int request;
    bit status;
    bit queue_stall;
  } pending_readback_t;

  typedef struct {
    longint cycle;
    int request;
  } settled_t;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic afe_valid = 1'b0;
  logic afe_cfg = 1'b0;
  logic [95:0] afe_data = '0;
  logic afe_ready;
  logic tp_valid;
  logic tp_kind;
  logic [11:0] tp_tag;
  logic [63:0] tp_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tsp dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .afe_valid(afe_valid),
    .afe_cfg(afe_cfg),
    .afe_data(afe_data),
    .afe_ready(afe_ready),
    .tp_valid(tp_valid),
    .tp_kind(tp_kind),
    .tp_tag(tp_tag),
    .tp_data(tp_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cases
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [79:0] row_expect [ROW_DEPTH];
  logic [83:0] readback_expect [READBACK_DEPTH];

  string test_name;
  string cases_dir;

  // ID.REVISION, defined once in the model's revision file and read at run
  // time, never from the design
  string revision_file;
  logic [7:0] revision = '0;
  int unsigned seed = 0;
  int unsigned random_state = 0;
  real period_ns = 0.0;

  // Run state
  mode_t mode = FETCH;
  int pointer = 0;
  int count = 0;
  logic [127:0] entry = '0;
  longint cycle = 0;
  longint watchdog = 0;
  int rows_total = 0;
  int readbacks_total = 0;

  longint ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint east_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
  int scan_first = 0;
  int scan_entries = 0;
  bit armed = 0;
  longint reset_at = 0;
  // A reset takes effect at the third rising edge after rst_core_n falls, and
  // afe_ready may rise at the fourth after it rises (interface, West link)
  localparam int RESET_ASSERT_CYCLES = 3;
  localparam int RESET_RELEASE_CYCLES = 3;
  longint reset_effect_at = 64'h7FFF_FFFF_FFFF_FFFF;
  longint released_at = 0;
  bit reset_pending = 1'b0;

  // A reset armed on an SRAM access is asserted by the edge process, at its
  // offset within the cycle, and taken up by drive() at the next falling edge
  bit access_armed = 1'b0;
  bit access_fired = 1'b0;
  longint access_from = 0;
  longint access_until = 0;
  longint access_period = 0;
  longint access_cycle = 0;
  int access_offset = 0;
  logic [3:0] access_memories = '0;
  int access_kind = ACCESS_ANY;
  int access_word = WORD_ANY;
  int access_resets = 0;

  // Exit from test mode with clk_core stopped, armed on a clipped row word
  bit clock_running = 1'b1;
  bit exit_armed = 1'b0;
  longint exit_from = 0;
  longint exit_until = 0;
  int exit_hold = 0;

  // SRAM pins as the watchers see them, memories in the packets' order. The
  // watchers are bound only in the runs of make bench-sram-watch, which give
  // +sram_watch, because sign-off refuses a bench that binds into the design.
  string sram_keys [4] = '{"frame_i", "frame_q", "baseline", "image"};
  string sram_names [4] = '{"frame I", "frame Q", "baseline", "image"};
  int sram_watchers [4] = '{0, 0, 0, 0};
  bit sram_watch = 1'b0;
  logic [3:0] sram_enable = '0;
  logic [3:0] sram_write = '0;
  logic [3:0] sram_read = '0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  int edge_faults = 0;
  longint ready_low_until = 0;
  longint last_row_beat = 0;
  bit timed = 0;
  longint clip_meeting_at = 0;
  int clip_meetings = 0;

  // STATUS.QUEUE_STALL as the port rules give it
  bit queue_held = 0;
  bit rule_held = 0;
  bit queue_stall = 0;
  longint free_of_stall = -1;

  pending_row_t rows_pending[$];
  pending_readback_t readbacks_pending[$];
  int row_next = 0;
  int readback_next = 0;
  int requests_accepted = 0;
  int requests_done = 0;
  int last_memory_request = 0;
  settled_t settles[$];
  int reads_accepted = 0;
  int readbacks_seen = 0;

  int lanes = 0;
  int latency_expected = 0;
  int latency_min = 0;
  int latency_max = 0;
  bit latency_seen = 0;
  longint measure_first = 0;
  longint measure_last = 0;
  int measure_beats = 0;
  bit measuring = 0;

  int errors = 0;
  int queue_holds = 0;
  int queue_stalls = 0;
  int other_low_valid = 0;
  int status_reads = 0;
  int status_stall_reads = 0;
  int status_stall_checks = 0;
  int rows_checked = 0;
  int readbacks_checked = 0;
  int transfers = 0;
  int resets = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Reset entry and exit

  // The reset synchronizer takes rst_core_n at the rising edges: a reset
  // asserted in cycle c reaches the ports and the logic at the third edge
  // after it, so the block works as before through cycles c + 1 and c + 2,
  // and the reset takes effect from cycle c + 3 on. In test mode the reset
  // acts at once. A reset that the edge process asserted late in cycle c is
  // taken up in cycle c + 1, and asserted names c.
  function automatic void begin_reset(int length, bit at_once = 1'b0, longint asserted = -1);
    if (asserted < 0)
      asserted = cycle;
    rst_core_n = 1'b0;
    afe_valid = 1'b0;
    afe_cfg = 1'b0;
    afe_data = '0;
    count = length;
    mode = IN_RESET;
    released_at = 0;
    reset_effect_at = at_once ? cycle : asserted + RESET_ASSERT_CYCLES;
    reset_pending = 1'b1;
    if (at_once)
      reset_effect();
    resets++;
    $display("progress: cycle %0d, reset for %0d cycles%s", cycle, length,
             queue_held ? ", while the queue holds afe_ready low" : "");
  endfunction

  // From the edge at which the reset takes effect, afe_ready is low until
  // RESET_RELEASE_CYCLES after rst_core_n rises, the east outputs are zero,
  // and every transfer in flight is dropped
  function automatic void reset_effect();
    ready_low_until = released_at != 0 ? released_at + RESET_RELEASE_CYCLES : 64'h7FFF_FFFF_FFFF_FFFF;
    rows_pending.delete();
    readbacks_pending.delete();
    settles.delete();
    requests_accepted = 0;
    requests_done = 0;
    last_memory_request = 0;
    reads_accepted = 0;
    readbacks_seen = 0;
    measuring = 1'b0;
    timed = 1'b0;
    clip_meeting_at = 0;
    queue_held = 1'b0;
    queue_stall = 1'b0;
    reset_pending = 1'b0;
  endfunction

  function automatic void skip_to_mark();
    logic [127:0] skipped;
    int skipped_transfers = 0;
    forever begin
      if (pointer >= STIMULUS_DEPTH) begin
        fail("stimulus has no mark after an armed reset");
        return;
      end
      skipped = stimulus[pointer];
      pointer++;
      if (skipped[127:124] == OP_MARK)
        break;
      if (skipped[127:124] == OP_TRANSFER) begin
        skipped_transfers++;
        if (skipped[97 + FLAG_ROW])
          row_next += ROW_WORDS;
        if (skipped[96] && (skipped[95:92] == 4'd3 || skipped[95:92] == 4'd5))
          readback_next++;
      end
    end
    $display("progress: cycle %0d, %0d transfers of the segment not sent", cycle,
             skipped_transfers);
  endfunction

  // Accepted transfers

  function automatic void accept(logic [127:0] accepted);
    logic [3:0] opcode;
    bit status_read;
    transfers++;
    if (accepted[97 + FLAG_MEETS_CLIP])
      clip_meeting_at = cycle + 1;
    if (!accepted[96]) begin
      if (lanes == 0)
        fail("sample beat sent before LANES was read");
      if (lanes == 4)
        ready_low_until = later(ready_low_until, cycle + 1);
      if (measuring)
        measure_beats++;
      if (accepted[97 + FLAG_MEASURE_FIRST]) begin
        measure_first = cycle;
        measure_beats = 1;
        measuring = 1'b1;
      end
      if (accepted[97 + FLAG_MEASURE_LAST] && measuring) begin
        measure_last = cycle;
        measuring = 1'b0;
      end
      if (accepted[97 + FLAG_ROW]) begin
        // Memory accesses accepted before the last beat are done by the row's baseline read
        settles.push_back('{cycle + 41, last_memory_request});
        rows_pending.push_back('{cycle, row_next, 0, 0, 1'b0});
        last_row_beat = cycle;
        row_next += ROW_WORDS;
        ready_low_until = later(ready_low_until, cycle + (lanes == 4 ? 5 : 4));
      end
    end else begin
      opcode = accepted[95:92];
      if (opcode == 4'd1 && accepted[5:0] <= 6'd55)
        ready_low_until = later(ready_low_until, cycle + 1);
      if (opcode == 4'd3 || opcode == 4'd4 || opcode == 4'd5)
        requests_accepted++;
      if (opcode == 4'd4 || opcode == 4'd5)
        last_memory_request = requests_accepted;
      status_read = opcode == 4'd3 && accepted[87:80] == REGISTER_STATUS;
      if (opcode == 4'd3 || opcode == 4'd5) begin
        readbacks_pending.push_back('{cycle, readback_next, requests_accepted, status_read,
                                      queue_stall});
        readback_next++;
        reads_accepted++;
      end
      if (opcode == 4'd2 && accepted[87:80] == REGISTER_STATUS && accepted[STATUS_QUEUE_STALL])
        queue_stall = 1'b0;
    end

    // Only a request can fill the queue, so the next cycle is no queue stall
    if (!accepted[96] || !(accepted[95:92] inside {4'd3, 4'd4, 4'd5}))
      free_of_stall = cycle + 1;
  endfunction

  // West link checks

  function automatic void check_ready();
    while (settles.size() > 0 && settles[0].cycle <= cycle) begin
      if (settles[0].request > requests_done)
        requests_done = settles[0].request;
      void'(settles.pop_front());
    end
    if (cycle <= ready_low_until) begin
      rule_held = 1'b1;
      if (afe_ready)
        fail("afe_ready is high in a cycle where the interface holds it low");
    end else if (!afe_ready) begin
      queue_holds++;
      queue_held = 1'b1;
      if (requests_accepted - requests_done < 4 && reads_accepted - readbacks_seen < 4)
        fail($sformatf("afe_ready is low with %0d requests and %0d readbacks outstanding",
                       requests_accepted - requests_done, reads_accepted - readbacks_seen));
    end
  endfunction

  // A queue stall sets STATUS.QUEUE_STALL at the edge that ends its cycle.
  // The bench offers after the ready check, so afe_valid is known only here.
  function automatic void note_queue_stall();
    if (rule_held && afe_valid && rst_core_n)
      other_low_valid++;
    if (!queue_held || !afe_valid)
      return;
    queue_stalls++;
    if (cycle == free_of_stall)
      fail("queue stall in the cycle after a transfer that is not a request");
    queue_stall = 1'b1;
  endfunction

  // East link checks

  function automatic void check_row_word();
    pending_row_t head;
    logic [79:0] expected;
    int latency;
    head = rows_pending[0];
    expected = row_expect[head.record + head.word];
    if (head.word == 0) begin
      latency = int'(cycle - head.last_beat);
      latency_min = latency_seen ? (latency < latency_min ? latency : latency_min) : latency;
      latency_max = latency_seen ? (latency > latency_max ? latency : latency_max) : latency;
      latency_seen = 1'b1;
      if (latency != latency_expected)
        fail($sformatf("row tag %03h: latency %0d, expected %0d", expected[75:64], latency,
                       latency_expected));
      head.first_word = cycle;
    end
    if (tp_tag != expected[75:64] || tp_data != expected[63:0])
      fail($sformatf("row word: expected tag %03h data %016h, seen tag %03h data %016h",
                     expected[75:64], expected[63:0], tp_tag, tp_data));
    head.word++;
    if (head.word == ROW_WORDS) begin
      void'(rows_pending.pop_front());
      rows_checked++;
    end else begin
      rows_pending[0] = head;
    end
  endfunction

  // Bit 6 comes from the bench's own count, and must also match the case
  // where the case knows it
  function automatic void check_status(pending_readback_t request, logic [83:0] expected);
    logic [63:0] value;
    status_reads++;
    if (expected[READBACK_STALL]) begin
      status_stall_checks++;
      if (expected[STATUS_QUEUE_STALL] != request.queue_stall)
        fail($sformatf("STATUS tag %03h: the case expects QUEUE_STALL %0d, the queue stalls seen give %0d",
                       expected[75:64], expected[STATUS_QUEUE_STALL], request.queue_stall));
    end else if (expected[STATUS_QUEUE_STALL]) begin
      fail($sformatf("STATUS line of tag %03h sets bit 6 without the QUEUE_STALL flag",
                     expected[75:64]));
    end
    value = expected[63:0];
    value[STATUS_QUEUE_STALL] = request.queue_stall;
    if (tp_tag != expected[75:64] || tp_data != value)
      fail($sformatf("STATUS readback: expected tag %03h data %016h (QUEUE_STALL %0d from the queue stalls seen), seen tag %03h data %016h",
                     expected[75:64], value, request.queue_stall, tp_tag, tp_data));
    if (tp_data[STATUS_QUEUE_STALL])
      status_stall_reads++;
  endfunction

  function automatic void check_readback();
    pending_readback_t request;
    logic [83:0] expected;
    request = readbacks_pending.pop_front();
    expected = readback_expect[request.record];
    readbacks_seen++;
    if (request.request > requests_done)
      requests_done = request.request;
    readbacks_checked++;
    if (expected[READBACK_ID]) begin
      if (expected[7:0] != 8'h00)
        fail($sformatf("ID line of tag %03h holds revision byte %02h: the revision comes from %s",
                       expected[75:64], expected[7:0], revision_file));
      else if (tp_tag != expected[75:64])
        fail($sformatf("readback: expected tag %03h (ID), seen tag %03h", expected[75:64], tp_tag));
      else if (tp_data[63:8] != expected[63:8])
        fail($sformatf("ID readback: part field %014h seen, the case expects %014h",
                       tp_data[63:8], expected[63:8]));
      else if (tp_data[7:0] != revision)
        fail($sformatf("ID readback: revision %02h seen, the model's (%s) is %02h",
                       tp_data[7:0], revision_file, revision));
    end else if (expected[63:32] == 32'd0 && expected[31:8] == ID_BLOCK) begin
      fail($sformatf("readback line of tag %03h holds an ID value without the ID flag",
                     expected[75:64]));
    end else if (expected[READBACK_STALL] && !request.status) begin
      fail($sformatf("readback line of tag %03h has the QUEUE_STALL flag, but its read is not of STATUS",
                     expected[75:64]));
    end else if (request.status) begin
      check_status(request, expected);
    end else if (expected[READBACK_LANES]) begin
      if (tp_tag != expected[75:64] || (tp_data != 64'd8 && tp_data != 64'd4)) begin
        fail($sformatf("LANES readback: tag %03h data %0d", tp_tag, tp_data));
      end else begin
        lanes = int'(tp_data);
        latency_expected = lanes == 4 ? 46 : 45;
      end
    end else if (tp_tag != expected[75:64] || tp_data != expected[63:0]) begin
      fail($sformatf("readback: expected tag %03h data %016h, seen tag %03h data %016h",
                     expected[75:64], expected[63:0], tp_tag, tp_data));
    end
  endfunction

  function automatic void check_east();
    bit due;
    bit delivered;
    pending_row_t head;
    due = 1'b0;
    delivered = 1'b0;
    if (rows_pending.size() > 0) begin
      head = rows_pending[0];
      if (head.word == 0)
        due = cycle >= head.last_beat + latency_expected;
      else
        due = 1'b1;
    end

    if (!tp_valid) begin
      if (tp_kind || tp_tag != '0 || tp_data != '0)
        fail("tp_kind, tp_tag or tp_data is not zero while tp_valid is low");
    end else if (!tp_kind) begin
      if (rows_pending.size() == 0) begin
        fail($sformatf("row word tag %03h with no row owed", tp_tag));
      end else begin
        if (head.word != 0 && cycle != head.first_word + head.word)
          fail("row words are not on consecutive cycles");
        check_row_word();
        delivered = 1'b1;
      end
    end else begin
      if (readbacks_pending.size() == 0)
        fail($sformatf("readback word tag %03h with no request owed", tp_tag));
      else
        check_readback();
    end

    // A transfer marked to meet a clipped row word takes effect at the edge
    // that ends the word's cycle, so the word must follow it directly
    if (cycle == clip_meeting_at) begin
      if (tp_valid && !tp_kind && tp_tag[4]) begin
        clip_meetings++;
        $display("progress: cycle %0d, clipped row word %03h meets the transfer of cycle %0d",
                 cycle, tp_tag, cycle - 1);
      end else begin
        fail("no clipped row word on the east port in the cycle after its marked transfer");
      end
    end

    // Missing and lost words
    if (due && !delivered) begin
      if (head.word != 0) begin
        fail($sformatf("row tag %03h stops after word %0d", row_expect[head.record][75:64],
                       head.word));
        void'(rows_pending.pop_front());
      end else if (!head.late) begin
        fail($sformatf("row tag %03h word 0 not sent %0d cycles after its last beat",
                       row_expect[head.record][75:64], latency_expected));
        head.late = 1'b1;
        rows_pending[0] = head;
      end else if (cycle > head.last_beat + 1000) begin
        fail($sformatf("row tag %03h never sent", row_expect[head.record][75:64]));
        void'(rows_pending.pop_front());
      end
    end
    if (readbacks_pending.size() > 0 && cycle > readbacks_pending[0].accepted + 4000) begin
      fail($sformatf("readback tag %03h never sent",
                     readback_expect[readbacks_pending[0].record][75:64]));
      void'(readbacks_pending.pop_front());
    end
  endfunction

  // Edges of the memory pins and outputs

  // Find the memory of a watcher from its own instance path
  function automatic int sram_register(string path);
    string key;
    for (int memory = 0; memory < 4; memory++) begin
      key = sram_keys[memory];
      for (int i = 0; i + key.len() <= path.len(); i++) begin
        if (path.substr(i, i + key.len() - 1) == key) begin
          sram_watchers[memory]++;
          return memory;
        end
      end
    end
    fail($sformatf("SRAM %s is none of the four memories", path));
    return -1;
  endfunction

  function automatic void sram_pins(int memory, logic enable, logic write, logic read);
    if (memory < 0)
      return;
    sram_enable[memory] = enable;
    sram_write[memory] = write;
    sram_read[memory] = read;
  endfunction

  // In function mode, from the first reset's effect on, a watched signal may
  // change only in the time step of a rising edge of clk_core. The edge
  // process of this time step may not have run yet, which a clock that is
  // high with no rise noted since the last fall shows.
  function automatic void judge_edge(string signal);
    realtime rise;
    if (cycle < ready_checks_from || test_mode || scan_en)
      return;
    rise = clk_core && last_fall >= last_rise ? $realtime : last_rise;
    if ($realtime != rise) begin
      edge_faults++;
      fail($sformatf("%s changes %0.3f ns after a rising edge of clk_core", signal,
                     $realtime - rise));
    end
  endfunction

  function automatic void judge_sram(int memory, string pin);
    judge_edge($sformatf("%s of the %s SRAM", pin, memory < 0 ? "unknown" : sram_names[memory]));
  endfunction

  // An armed reset falls in the first cycle of its window with a word of its
  // kind on the east port, so that it falls in the same cycle whether the
  // watchers are bound or not. The case places the window so that this
  // cycle has the access of the reset's kind at the pins of every memory in
  // its set, which the watchers confirm.
  function automatic bit word_met();
    if (!tp_valid)
      return 1'b0;
    if (access_word == WORD_ROW)
      return !tp_kind;
    if (access_word == WORD_READBACK)
      return tp_kind;
    return 1'b1;
  endfunction

  function automatic bit access_met();
    for (int memory = 0; memory < 4; memory++) begin
      if (!access_memories[memory])
        continue;
      if (!sram_enable[memory])
        return 1'b0;
      if (access_kind == ACCESS_READ && !sram_read[memory])
        return 1'b0;
      if (access_kind == ACCESS_WRITE && !sram_write[memory])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string access_wanted();
    string text;
    text = "an access";
    if (access_kind == ACCESS_WRITE)
      text = "a write";
    else if (access_kind == ACCESS_READ)
      text = "a read";
    text = {text, " of the"};
    for (int memory = 0; memory < 4; memory++) begin
      if (!access_memories[memory])
        continue;
      if (access_memories & ((4'b1 << memory) - 4'b1))
        text = {text, " and"};
      text = {text, " ", sram_names[memory]};
    end
    if ($countones(access_memories) > 1)
      return {text, " SRAMs"};
    return {text, " SRAM"};
  endfunction

  function automatic string accesses_seen();
    string text;
    string access;
    text = "";
    for (int memory = 0; memory < 4; memory++) begin
      if (!sram_watch || !sram_enable[memory])
        continue;
      access = "an access";
      if (sram_write[memory])
        access = "a write";
      else if (sram_read[memory])
        access = "a read";
      text = {text, access, " of the ", sram_names[memory], " SRAM, "};
    end
    if (sram_watch && text == "")
      text = "no SRAM access, ";
    if (!tp_valid)
      return {text, "no east word"};
    if (tp_kind)
      return {text, "a readback word"};
    return {text, "a row word"};
  endfunction

  // Stimulus

  function automatic bit idle();
    return rows_pending.size() == 0 && readbacks_pending.size() == 0;
  endfunction

  function automatic void drive();
    logic [19:0] earliest;
    logic [19:0] latest;
    longint target;
    longint window;

    // Take up a reset that the edge process asserted
    if (access_fired) begin
      access_fired = 1'b0;
      begin_reset(2, 1'b0, access_cycle);
      skip_to_mark();
      return;
    end

    // Fire an armed reset
    if (armed && cycle >= reset_at) begin
      armed = 1'b0;
      begin_reset(2);
      skip_to_mark();
      return;
    end

    forever begin
      case (mode)
        FETCH: begin
          entry = stimulus[pointer];
          case (entry[127:124])
            OP_TRANSFER: begin
              count = int'(entry[123:104]);
              if (entry[97 + FLAG_AT_WORD]) begin
                // Offer in the cycle that is the signed count after the latest row's word 0
                target = last_row_beat + latency_expected + longint'($signed(entry[123:104]));
                if (target < cycle) begin
                  fail($sformatf("stimulus entry %0d is due in cycle %0d, already past", pointer,
                                 target));
                  target = cycle;
                end
                count = int'(target - cycle);
                timed = 1'b1;
              end
              mode = GAP;
            end
            OP_REPEAT: begin
              count = int'(entry[123:104]);
              mode = REPEAT;
            end
            OP_RESET: begin
              pointer++;
              begin_reset(int'(entry[123:104]));
              return;
            end
            OP_ARM: begin
              earliest = entry[19:0];
              latest = entry[39:20];
              if (entry[97 + FLAG_ON_ACCESS]) begin
                if (entry[97 + FLAG_AT_WORD]) begin
                  // Count a signed window from the latest row's word 0
                  window = last_row_beat + latency_expected;
                  access_from = window + longint'($signed(earliest));
                  access_until = window + longint'($signed(latest));
                end else begin
                  access_from = cycle + earliest;
                  access_until = cycle + latest;
                end
                access_offset = int'(entry[43:40]);
                access_memories = entry[47:44];
                access_kind = int'(entry[49:48]);
                access_word = int'(entry[51:50]);
                access_armed = 1'b1;
              end else if (entry[97 + FLAG_TEST_EXIT]) begin
                window = last_row_beat + latency_expected;
                exit_from = window + longint'($signed(earliest));
                exit_until = window + longint'($signed(latest));
                exit_hold = int'(entry[47:40]);
                exit_armed = 1'b1;
              end else begin
                reset_at = cycle + earliest + next_random() % (latest - earliest + 1);
                armed = 1'b1;
              end
              pointer++;
            end
            OP_MARK: begin
              if (armed || access_armed || exit_armed) begin
                mode = WAIT_RESET;
              end else begin
                fail("stimulus mark without an armed reset");
                pointer++;
              end
            end
            OP_DRAIN: begin
              count = int'(entry[123:104]);
              mode = DRAIN;
            end
            OP_BEGIN: pointer++;
            OP_SCAN: begin
              count = int'(entry[123:104]);
              scan_first = pointer + 1;
              scan_entries = int'(entry[15:0]);
              ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
              east_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
              mode = SCAN;
            end
            OP_END: begin
              count = 100;
              mode = FINAL;
            end
            default: begin
              fail($sformatf("stimulus entry %0d has an unknown operation", pointer));
              mode = DONE;
            end
          endcase
        end
        GAP: begin
          if (count == 0) begin
            mode = OFFER;
          end else begin
            count--;
            afe_valid = 1'b0;
            return;
          end
        end
        OFFER: begin
          afe_valid = 1'b1;
          afe_cfg = entry[96];
          afe_data = entry[95:0];
          if (timed && !afe_ready)
            fail($sformatf("afe_ready is low in the cycle due for stimulus entry %0d", pointer));
          timed = 1'b0;
          if (afe_ready) begin
            accept(entry);
            pointer++;
            mode = FETCH;
          end
          return;
        end
        REPEAT: begin
          afe_valid = 1'b1;
          afe_cfg = 1'b0;
          afe_data = entry[95:0];
          if (afe_ready) begin
            accept(entry);
            count--;
            if (count == 0) begin
              pointer++;
              mode = FETCH;
            end
          end
          return;
        end
        DRAIN: begin
          afe_valid = 1'b0;
          if (!idle())
            return;
          if (count == 0) begin
            pointer++;
            mode = FETCH;
          end else begin
            count--;
            return;
          end
        end
        IN_RESET: begin
          if (count > 0)
            count--;
          if (count > 0)
            return;
          if (!rst_core_n) begin
            rst_core_n = 1'b1;
            released_at = cycle;
            if (!reset_pending)
              ready_low_until = released_at + RESET_RELEASE_CYCLES;
          end
          // Offer nothing before the reset has taken effect
          if (reset_pending)
            return;
          mode = FETCH;
        end
        WAIT_RESET: begin
          afe_valid = 1'b0;
          return;
        end
        SCAN: begin
          scan_en = 1'b1;
          test_mode = 1'b1;
          scan_in = 8'(next_random());
          entry = stimulus[scan_first + count % scan_entries];
          afe_valid = 1'b1;
          afe_cfg = entry[96];
          afe_data = entry[95:0];
          count--;
          if (count == 0) begin
            // Enter reset while still in test mode, so nothing queued can reach a memory
            rst_core_n = 1'b0;
            mode = SCAN_EXIT;
          end
          return;
        end
        SCAN_EXIT: begin
          scan_en = 1'b0;
          test_mode = 1'b0;
          scan_in = '0;
          pointer = scan_first + scan_entries;
          begin_reset(2, 1'b1);
          ready_checks_from = cycle + 1;
          east_checks_from = cycle + 1;
          return;
        end
        FINAL: begin
          afe_valid = 1'b0;
          if (!idle())
            return;
          if (count == 0)
            mode = DONE;
          else
            count--;
          return;
        end
        default: return;
      endcase
    end
  endfunction

  // Exit from test mode

  function automatic bit clipped_word();
    return tp_valid && !tp_kind && tp_tag[4];
  endfunction

  // Stop clk_core low after the falling edge of the cycle, then raise scan_en
  // and test_mode, assert rst_core_n, and lower scan_en and then test_mode, a
  // half period apart. With the clock stopped only the asynchronous clear can
  // act, so afe_ready and the east outputs must be zero before the clock runs
  // again. The reset is then held for exit_hold cycles.
  task automatic leave_test_mode();
    realtime stopped;
    exit_armed = 1'b0;
    if (clipped_word())
      $display("progress: cycle %0d, clk_core stopped with clipped row word %03h on the east port",
               cycle, tp_tag);
    else
      fail($sformatf("exit from test mode met no clipped row word by cycle %0d", cycle));
    clock_running = 1'b0;
    stopped = $realtime;

    // Enter test mode with the clock stopped
    #(period_ns);
    scan_en = 1'b1;
    test_mode = 1'b1;

    // Assert the reset, which acts at once in test mode
    #(period_ns / 2.0);
    begin_reset(exit_hold, 1'b1);
    skip_to_mark();

    // Leave test mode with the reset held
    #(period_ns / 2.0);
    scan_en = 1'b0;
    #(period_ns / 2.0);
    test_mode = 1'b0;
    #(period_ns / 2.0);

    // Check the ports before the clock runs again
    if (last_rise > stopped || clk_core)
      fail("clk_core was not stopped low during the exit from test mode");
    if (afe_ready)
      fail("afe_ready is high in reset after test mode, with clk_core stopped");
    if (tp_valid || tp_kind || tp_tag != '0 || tp_data != '0)
      fail($sformatf("east outputs are not zero in reset after test mode, with clk_core stopped: tp_valid %0d tp_kind %0d tp_tag %03h tp_data %016h",
                     tp_valid, tp_kind, tp_tag, tp_data));
    $display("progress: cycle %0d, test mode left, clk_core runs again with rst_core_n low", cycle);
    clock_running = 1'b1;
  endtask

  // Summary

  task automatic finish_run();
    longint burst_cycles;
    int expected_cycles;
    if (row_next != rows_total)
      fail($sformatf("%0d of %0d row words were owed", row_next, rows_total));
    if (readback_next != readbacks_total)
      fail($sformatf("%0d of %0d readbacks were owed", readback_next, readbacks_total));
    if (latency_seen) begin
      $display("FIGURE row_latency_max %0d", latency_max);
      $display("FIGURE row_latency_min %0d", latency_min);
    end
    if (measure_last != 0) begin
      burst_cycles = measure_last - measure_first + 1;
      expected_cycles = lanes == 4 ? 2 * measure_beats - 1 : measure_beats;
      if (burst_cycles != expected_cycles)
        fail($sformatf("burst of %0d beats took %0d cycles, expected %0d", measure_beats,
                       burst_cycles, expected_cycles));
      $display("FIGURE burst_cycles %0d", burst_cycles);
      $display("FIGURE lanes %0d", lanes);
    end
    if (clip_meetings > 0)
      $display("progress: %0d transfers met a clipped row word at the same edge", clip_meetings);
    for (int memory = 0; memory < 4; memory++) begin
      if (sram_watchers[memory] != int'(sram_watch))
        fail($sformatf("%0d watchers on the pins of the %s SRAM, expected %0d", sram_watchers[memory],
                       sram_names[memory], sram_watch));
    end
    if (access_resets > 0)
      $display("progress: %0d resets met an SRAM access and an east word", access_resets);
    $display("FIGURE edge_faults %0d", edge_faults);
    $display("FIGURE queue_holds %0d", queue_holds);
    $display("FIGURE queue_stalls %0d", queue_stalls);
    $display("FIGURE other_low_valid %0d", other_low_valid);
    $display("FIGURE status_reads %0d", status_reads);
    $display("FIGURE status_stall_reads %0d", status_stall_reads);
    $display("FIGURE status_stall_checks %0d", status_stall_checks);
    $display("summary: test=%s seed=%0d lanes=%0d cycles=%0d transfers=%0d rows=%0d readbacks=%0d resets=%0d queue_holds=%0d queue_stalls=%0d other_low_valid=%0d status_reads=%0d (%0d with QUEUE_STALL) errors=%0d",
             test_name, seed, lanes, cycle, transfers, rows_checked, readbacks_checked, resets,
             queue_holds, queue_stalls, other_low_valid, status_reads, status_stall_reads, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Read the revision file as the model does: one byte as two hex digits,
  // with // comments. Anything else gives -1, since $readmemh would take
  // forms such as 016 or 0x16 that the model refuses.
  function automatic bit is_hex(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  function automatic int read_revision(string path);
    int file;
    int tokens;
    int value;
    string line;
    string token;
    byte c;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    tokens = 0;
    value = -1;
    while ($fgets(line, file) > 0) begin
      token = "";
      for (int i = 0; i <= line.len(); i++) begin
        c = i < line.len() ? line.getc(i) : 8'd32;
        if (c == "/" && i + 1 < line.len() && line.getc(i + 1) == "/")
          c = 8'd0;
        if (c == 8'd0 || c == " " || c == "\t" || c == "\n" || c == "\r") begin
          if (token.len() > 0) begin
            tokens++;
            if (token.len() == 2 && is_hex(token.getc(0)) && is_hex(token.getc(1)))
              value = token.atohex();
            else
              value = -1;
          end
          token = "";
          if (c == 8'd0)
            break;
        end else begin
          token = {token, string'(c)};
        end
      end
    end
    $fclose(file);
    return tokens == 1 ? value : -1;
  endfunction

  // A run that cannot start ends at once; the delay lets $finish take effect
  // before the rest of the start-up runs
  task automatic stop_now(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  // Clock edges, for the judges of the watched signals
  always @(posedge clk_core)
    last_rise = $realtime;

  always @(negedge clk_core)
    last_fall = $realtime;

  always @(afe_ready)
    judge_edge("afe_ready");

  always @(tp_valid)
    judge_edge("tp_valid");

  always @(tp_kind)
    judge_edge("tp_kind");

  always @(tp_tag)
    judge_edge("tp_tag");

  always @(tp_data)
    judge_edge("tp_data");

  // Assert an armed reset at its offset after a rising edge, in the first
  // cycle of its window with its east word. The reset falls in cycle
  // access_period, whose falling edge is the next one for an offset under
  // half a cycle and the last one for a later offset.
  always @(posedge clk_core) begin
    if (access_armed && cycle + 1 >= access_from) begin
      access_period = cycle + 1;
      #(period_ns * access_offset / 8.0);
      if (access_armed && (word_met() || access_period >= access_until)) begin
        if (!word_met())
          fail($sformatf("armed reset met no east word of its kind by cycle %0d (%s)",
                         access_period, accesses_seen()));
        else if (sram_watch && !access_met())
          fail($sformatf("reset in cycle %0d met %s, not %s", access_period, accesses_seen(),
                         access_wanted()));
        rst_core_n = 1'b0;
        access_armed = 1'b0;
        access_fired = 1'b1;
        access_cycle = access_period;
        access_resets++;
        $display("progress: cycle %0d, reset asserted %0d/8 of a cycle after the rising edge, with %s",
                 access_period, access_offset, accesses_seen());
      end
    end
  end

  initial begin
    int revision_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("revision_file=%s", revision_file))
      revision_file = "model/revision.hex";
    sram_watch = $test$plusargs("sram_watch");
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;

    // Load the case
    stimulus[0] = '0;
    $readmemh({cases_dir, "/", test_name, ".stim"}, stimulus);
    $readmemh({cases_dir, "/", test_name, ".rows"}, row_expect);
    $readmemh({cases_dir, "/", test_name, ".rdbk"}, readback_expect);
    if (stimulus[0][127:124] != OP_BEGIN)
      stop_now($sformatf("%s/%s.stim is missing or has no header entry", cases_dir, test_name));
    revision_value = read_revision(revision_file);
    if (revision_value < 0)
      stop_now($sformatf("%s is missing or holds no revision byte", revision_file));
    revision = revision_value[7:0];
    watchdog = longint'(stimulus[0][31:0]);
    rows_total = int'(stimulus[0][63:32]);
    readbacks_total = int'(stimulus[0][95:64]);
    $display("progress: test=%s seed=%0d period %0.3f ns, %0d row words and %0d readbacks owed from %s, revision %02h from %s",
             test_name, seed, period_ns, rows_total, readbacks_total, cases_dir, revision, revision_file);

    // A stopped clock stays low, and rises half a period after it is let run
    fork
      forever begin
        #(period_ns / 2.0);
        if (!clk_core && !clock_running) begin
          wait (clock_running);
          #(period_ns / 2.0);
        end
        clk_core = ~clk_core;
      end
    join_none

    forever begin
      @(negedge clk_core);
      cycle++;
      if (reset_pending && cycle == reset_effect_at)
        reset_effect();
      if (cycle >= east_checks_from)
        check_east();
      queue_held = 1'b0;
      rule_held = 1'b0;
      if (cycle >= ready_checks_from)
        check_ready();
      if (exit_armed && cycle >= exit_from && (clipped_word() || cycle >= exit_until))
        leave_test_mode();
      else
        drive();
      note_queue_stall();
      // Judge ready from the first reset's effect on, and the east outputs a
      // cycle later
      if (mode == IN_RESET && resets == 1 && ready_checks_from == 64'h7FFF_FFFF_FFFF_FFFF) begin
        ready_checks_from = reset_effect_at;
        east_checks_from = reset_effect_at + 1;
      end
      if (cycle % 20000 == 0)
        $display("progress: cycle %0d, %0d rows and %0d readbacks checked", cycle, rows_checked,
                 readbacks_checked);
      if (mode == DONE)
        break;
      if (cycle > watchdog) begin
        fail($sformatf("watchdog after %0d cycles at stimulus entry %0d", cycle, pointer));
        break;
      end
    end
    finish_run();
  end

endmodule

// SRAM pin watcher

module tsp_sram_watch (
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [8:0]  address,
  input logic [63:0] data
);

  int memory = -1;

  initial
    memory = tsp_tb.sram_register($sformatf("%m"));

  always @(enable or write or read)
    tsp_tb.sram_pins(memory, enable, write, read);

  always @(enable)
    tsp_tb.judge_sram(memory, "A_MEN");

  always @(write)
    tsp_tb.judge_sram(memory, "A_WEN");

  always @(read)
    tsp_tb.judge_sram(memory, "A_REN");

  always @(address)
    tsp_tb.judge_sram(memory, "A_ADDR");

  always @(data)
    tsp_tb.judge_sram(memory, "A_DIN");

endmodule

