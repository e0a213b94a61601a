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

  localparam int FLAG_ROW = 0;
  localparam int FLAG_MEASURE_FIRST = 1;
  localparam int FLAG_MEASURE_LAST = 2;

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
  } pending_readback_t;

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
  longint ready_low_until = 0;

  pending_row_t rows_pending[$];
  pending_readback_t readbacks_pending[$];
  int row_next = 0;
  int readback_next = 0;
  int requests_accepted = 0;
  int requests_done = 0;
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
  int queue_stalls = 0;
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

  function automatic void begin_reset(int length);
    rst_core_n = 1'b0;
    afe_valid = 1'b0;
    afe_cfg = 1'b0;
    afe_data = '0;
    count = length;
    mode = IN_RESET;
    ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    rows_pending.delete();
    readbacks_pending.delete();
    requests_accepted = 0;
    requests_done = 0;
    reads_accepted = 0;
    readbacks_seen = 0;
    measuring = 1'b0;
    resets++;
    $display("progress: cycle %0d, reset for %0d cycles", cycle, length);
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
    transfers++;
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
        rows_pending.push_back('{cycle, row_next, 0, 0, 1'b0});
        row_next += ROW_WORDS;
        ready_low_until = later(ready_low_until, cycle + (lanes == 4 ? 5 : 4));
      end
    end else begin
      opcode = accepted[95:92];
      if (opcode == 4'd1 && accepted[5:0] <= 6'd55)
        ready_low_until = later(ready_low_until, cycle + 1);
      if (opcode == 4'd3 || opcode == 4'd4 || opcode == 4'd5)
        requests_accepted++;
      if (opcode == 4'd3 || opcode == 4'd5) begin
        readbacks_pending.push_back('{cycle, readback_next, requests_accepted});
        readback_next++;
        reads_accepted++;
      end
    end
  endfunction

  // West link checks

  function automatic void check_ready();
    if (cycle <= ready_low_until) begin
      if (afe_ready)
        fail("afe_ready is high in a cycle where the interface holds it low");
    end else if (!afe_ready) begin
      queue_stalls++;
      if (requests_accepted - requests_done < 4 && reads_accepted - readbacks_seen < 4)
        fail($sformatf("afe_ready is low with %0d requests and %0d readbacks outstanding",
                       requests_accepted - requests_done, reads_accepted - readbacks_seen));
    end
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

  function automatic void check_readback();
    pending_readback_t request;
    logic [83:0] expected;
    request = readbacks_pending.pop_front();
    expected = readback_expect[request.record];
    readbacks_seen++;
    requests_done = request.request;
    readbacks_checked++;
    if (expected[80]) begin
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

  // Stimulus

  function automatic bit idle();
    return rows_pending.size() == 0 && readbacks_pending.size() == 0;
  endfunction

  function automatic void drive();
    logic [19:0] earliest;
    logic [19:0] latest;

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
              reset_at = cycle + earliest + next_random() % (latest - earliest + 1);
              armed = 1'b1;
              pointer++;
            end
            OP_MARK: begin
              if (armed) begin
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
          count--;
          if (count > 0)
            return;
          rst_core_n = 1'b1;
          ready_low_until = cycle + 2;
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
          begin_reset(2);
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
    $display("summary: test=%s seed=%0d lanes=%0d cycles=%0d transfers=%0d rows=%0d readbacks=%0d resets=%0d queue_stalls=%0d errors=%0d",
             test_name, seed, lanes, cycle, transfers, rows_checked, readbacks_checked, resets,
             queue_stalls, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;

    // Load the case
    stimulus[0] = '0;
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".rows"}, row_expect);
    $readmemh({"tests/cases/", test_name, ".rdbk"}, readback_expect);
    if (stimulus[0][127:124] != OP_BEGIN) begin
      $display("ERROR: tests/cases/%s.stim is missing or has no header entry", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog = longint'(stimulus[0][31:0]);
    rows_total = int'(stimulus[0][63:32]);
    readbacks_total = int'(stimulus[0][95:64]);
    $display("progress: test=%s seed=%0d period %0.3f ns, %0d row words and %0d readbacks owed",
             test_name, seed, period_ns, rows_total, readbacks_total);

    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
    join_none

    forever begin
      @(negedge clk_core);
      cycle++;
      if (cycle >= east_checks_from)
        check_east();
      if (cycle >= ready_checks_from)
        check_ready();
      drive();
      // Judge ready from the first reset on, and the east outputs a cycle later
      if (mode == IN_RESET && resets == 1 && ready_checks_from > cycle) begin
        ready_checks_from = cycle + 1;
        east_checks_from = cycle + 2;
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
