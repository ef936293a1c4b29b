`timescale 1ns/1ps

module lzd_tb;
  import lzd_pkg::*;

  // CASE TABLE SIZES
  localparam int MAX_STREAMS = 64;
  localparam int INPUT_DEPTH = 1 << 21;
  localparam int ITEM_DEPTH = 1 << 20;
  localparam int HISTORY_DEPTH = 1 << 22;
  localparam int TOTAL_LANES = PARTS * LANES;
  localparam int MAX_HISTORY_WAITS = 2 * TOTAL_LANES;
  localparam int STORE_SLOTS = 8;
  localparam int MAX_IN_PROGRESS = PARTS * SETS + STORE_SLOTS - PARTS;   // one slot held per partition
  localparam int RESTORE_BOUND = 1000;
  localparam int LANE_CYCLES_PER_DECISION = 4;
  localparam int GOAL_PER_KCYCLE = 950 * TOTAL_LANES / LANE_CYCLES_PER_DECISION;

  // TOP NODE REGISTERS
  localparam int REG_ID = 'h000;
  localparam int REG_STREAMS_IN_PROGRESS = 'h001;
  localparam int REG_RESTORE_MAX_CYCLES = 'h002;
  localparam int REG_ECC_CORRECTED = 'h003;
  localparam int REG_ECC_UNCORRECTABLE = 'h004;
  localparam int REG_ECC_INJECT = 'h005;
  localparam int REG_INPUT_DROPPED = 'h006;
  localparam int REG_REPORT_COUNT = 'h008;
  localparam int REG_REPORT_HEAD = 'h009;
  localparam int REG_REPORT_OFFSET_LO = 'h00A;
  localparam int REG_REPORT_OFFSET_HI = 'h00B;
  localparam int REG_REPORT_POS_LO = 'h00C;
  localparam int REG_REPORT_POS_HI = 'h00D;
  localparam int REG_REPORT_POP = 'h00E;
  localparam int REG_DESC_CTRL = 'h100;
  localparam int REG_DESC_DICT = 'h101;
  localparam logic [31:0] TOP_ID = 32'h4C5A4401;

  // PARTITION NODE REGISTERS
  localparam int REG_CYCLES = 'h008;
  localparam int REG_COUNTER_CTRL = 'h009;
  localparam int REG_DECISIONS = 'h010;
  localparam int REG_BUSY_CYCLES = 'h011;
  localparam int REG_LANE_STATUS = 'h012;
  localparam logic [31:0] PART_ID = 32'h4C5A4402;

  // RING OUTCOMES
  localparam int RING_OK = 0;
  localparam int RING_ERR = 1;
  localparam int RING_DROPPED = 2;
  localparam int RING_UNMATCHED = 3;

  // DUT PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b1;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [127:0]           s_axis_tdata = '0;
  logic [15:0]            s_axis_tkeep = '0;
  logic [STREAM_W-1:0]    s_axis_tid = '0;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready;
  logic                   in_req_valid;
  logic                   in_req_ready = 1'b1;
  logic [STREAM_W-1:0]    in_req_stream;
  logic [5:0]             in_req_bytes;
  logic [127:0]           m_axis_tdata;
  logic [15:0]            m_axis_tkeep;
  logic [STREAM_W-1:0]    m_axis_tid;
  logic [1:0]             m_axis_tuser;
  logic                   m_axis_tlast;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready = 1'b1;
  logic                   hist_req_valid;
  logic                   hist_req_ready = 1'b1;
  logic [STREAM_W-1:0]    hist_req_stream;
  logic [POS_W-1:0]       hist_req_pos;
  logic [4:0]             hist_req_tag;
  logic                   hist_rsp_valid = 1'b0;
  logic                   hist_rsp_ready;
  logic [7:0]             hist_rsp_byte = '0;
  logic [4:0]             hist_rsp_tag = '0;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_write = 1'b0;
  logic                   ring_in_resp = 1'b0;
  logic                   ring_in_err = 1'b0;
  logic [RING_ADDR_W-1:0] ring_in_addr = '0;
  logic [RING_DATA_W-1:0] ring_in_data = '0;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic                   ring_out_resp;
  logic                   ring_out_err;
  logic [RING_ADDR_W-1:0] ring_out_addr;
  logic [RING_DATA_W-1:0] ring_out_data;

  lzd_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tid      (s_axis_tid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .in_req_valid    (in_req_valid),
    .in_req_ready    (in_req_ready),
    .in_req_stream   (in_req_stream),
    .in_req_bytes    (in_req_bytes),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tid      (m_axis_tid),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .hist_req_valid  (hist_req_valid),
    .hist_req_ready  (hist_req_ready),
    .hist_req_stream (hist_req_stream),
    .hist_req_pos    (hist_req_pos),
    .hist_req_tag    (hist_req_tag),
    .hist_rsp_valid  (hist_rsp_valid),
    .hist_rsp_ready  (hist_rsp_ready),
    .hist_rsp_byte   (hist_rsp_byte),
    .hist_rsp_tag    (hist_rsp_tag),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_resp    (ring_in_resp),
    .ring_in_err     (ring_in_err),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_resp   (ring_out_resp),
    .ring_out_err    (ring_out_err),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data)
  );

  // RUN SETTINGS
  string test_name = "basic";
  int    enable_rotation = 0;
  string cases_dir = "tests/cases";
  real   period_ns = 0.952;
  int    seed = 1;
  bit    input_slow = 1'b0;          // source answers late and leaves gaps between beats
  bit    token_stalls = 1'b0;        // copy unit drops tready at random
  bit    history_random = 1'b0;      // history answers late and out of order
  bit    previous_late = 1'b0;       // the previous byte is answered after the match byte
  bit    history_slow = 1'b0;        // history answers 200 to 400 cycles after the byte arrives
  bit    check_figures = 1'b0;
  bit    reuse_stopped = 1'b0;       // a stopped stream's entry is enabled again at once
  bit    restart_ended = 1'b0;       // every stream is enabled again at its first report
  bit    token_long_holds = 1'b0;    // copy unit holds tready low near each stream's end
  bit    token_long_stalls = 1'b0;   // with token_stalls, now and then 2,000 to 5,000 cycles low
  int    long_stall_every = 4000;    // mean cycles between long stalls
  bit    ecc_test = 1'b0;
  bit    workload_test = 1'b0;
  bit    many_test = 1'b0;
  bit    short_beats = 1'b0;         // source answers in beats of 1 to 16 bytes, junk past tkeep
  longint unsigned watchdog_cycles = 64'd3_000_000;
  longint unsigned stall_cycles = 64'd20_000;

  // CASE TABLES
  logic [127:0] stream_lines [0:MAX_STREAMS];
  logic [7:0]   input_bytes [0:INPUT_DEPTH-1];
  logic [63:0]  expect_items [0:ITEM_DEPTH-1];
  logic [63:0]  expect_index [0:MAX_STREAMS-1];
  logic [63:0]  figure_lines [0:MAX_STREAMS-1];
  logic [7:0]   history_bytes [0:HISTORY_DEPTH-1];

  int          stream_count = 0;
  int          stream_id [0:MAX_STREAMS-1];
  logic [31:0] dict_size [0:MAX_STREAMS-1];
  int          input_first [0:MAX_STREAMS-1];
  int          input_count [0:MAX_STREAMS-1];
  int          item_first [0:MAX_STREAMS-1];
  int          item_count [0:MAX_STREAMS-1];
  longint      output_size [0:MAX_STREAMS-1];
  longint      output_base [0:MAX_STREAMS-1];
  longint      model_decisions = 0;  // decisions and direct bits of every case run so far
  bit          tail_held [longint];  // by stream index and output position: the previous byte is in the tail

  // PER STREAM STATE, BY STREAM ID
  int     stream_index [0:STREAMS-1];
  int     enables [0:STREAMS-1];
  int     needed_runs [0:STREAMS-1];
  int     reports_seen [0:STREAMS-1];
  int     tokens_ended [0:STREAMS-1];
  int     input_next [0:STREAMS-1];
  int     header_end [0:STREAMS-1];   // input offsets of the current chunk's header end and chunk end
  int     chunk_end [0:STREAMS-1];
  int     answer_left [0:STREAMS-1];
  bit     answer_open [0:STREAMS-1];
  longint answer_due [0:STREAMS-1];
  int     item_next [0:STREAMS-1];
  longint output_count [0:STREAMS-1];
  bit     stream_broken [0:STREAMS-1];

  // HISTORY REQUESTS HELD BY THE COPY UNIT
  bit     wait_used [0:MAX_HISTORY_WAITS-1];
  int     wait_stream [0:MAX_HISTORY_WAITS-1];
  longint wait_pos [0:MAX_HISTORY_WAITS-1];
  int     wait_tag [0:MAX_HISTORY_WAITS-1];
  longint wait_due [0:MAX_HISTORY_WAITS-1];
  int     wait_held = -1;            // entry whose answer is on hist_rsp
  int     token_hold = 0;            // cycles left with tready low
  localparam int TOKEN_LONG_HOLD = 12000;
  localparam int RESTORE_RESETS = 4;
  localparam longint RESTORE_RESET_MARGIN = 32;   // cycles kept clear of each end of the restore
  localparam int TOKEN_HOLD_ITEMS = 3;    // items left in a stream when a long hold starts

  // RUN COUNTERS
  longint unsigned cycle = 0;
  longint unsigned run_start_cycle = 0;
  longint unsigned last_progress = 0;
  int     failures = 0;
  bit     finished = 1'b0;
  bit     reset_done = 1'b0;
  localparam int ECC_DOUBLE_FLIPS = 40;
  localparam longint unsigned ECC_FLIP_SPACING = 1000;   // cycles between double flips, above a spill's 858
  localparam longint unsigned FLIP_WINDOW_LENGTH = 3000;
  localparam longint unsigned FLIP_WINDOW_GAP = 2000;     // above four spills sharing the store's write port
  longint unsigned ecc_armed_cycle = 0;
  bit     ecc_stopped [0:STREAMS-1];      // the final beat carried status 3
  bit     ecc_reported [0:STREAMS-1];
  longint ecc_stop_position [0:STREAMS-1];
  int     ecc_stops = 0;
  int     ecc_reports = 0;
  int     ecc_armed = 0;
  bit     flip_window_test = 1'b0;
  bit     flip_window_open = 1'b0;
  longint unsigned flip_window_next = 0;
  int     flip_windows = 0;
  localparam longint unsigned SPILL_FLIP_SPACING = 400;  // below a spill's 858 cycles
  bit     spill_flip_test = 1'b0;
  longint unsigned spill_flip_next = 0;
  int     spill_flips = 0;
  int     ecc_reports_base = 0;           // stops, rows and corrections before the spaced flips
  logic [31:0] ecc_rows_base = '0;
  logic [31:0] ecc_corrected_base = '0;
  int     stored_at_limit = -1;      // streams in the store when the limit was first reached
  int     source_last = 0;
  int     token_beats = 0;
  int     input_beats = 0;
  int     history_answers = 0;
  longint history_requests = 0;
  int     reports_total = 0;
  int     reused_entries = 0;
  int unsigned random_state = 32'h1234_5678;
  int     history_waits = 0;
  int     window_state = 0;

  // TAIL RATE ROUND
  bit     tail_round = 1'b0;
  int     tail_state = 0;
  longint unsigned tail_round_start = 0;
  longint tail_requests = 0;
  longint tail_start_cycles [0:PARTS-1];
  longint tail_start_decisions [0:TOTAL_LANES-1];
  int     ecc_phase = 0;
  int     after_reset_outcome = RING_DROPPED;
  logic [31:0] in_progress = '0;
  logic [31:0] most_in_progress = '0;
  string  round_names [$];

  // COUNTER SNAPSHOTS
  longint snap_cycles [0:PARTS-1];
  longint snap_decisions [0:TOTAL_LANES-1];
  longint snap_busy [0:TOTAL_LANES-1];
  longint start_cycles [0:PARTS-1];
  longint start_decisions [0:TOTAL_LANES-1];
  longint start_busy [0:TOTAL_LANES-1];
  longint end_cycles [0:PARTS-1];
  longint end_decisions [0:TOTAL_LANES-1];
  longint end_busy [0:TOTAL_LANES-1];

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges slide across the core clock's.
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // COMMON HELPERS
  // Execution goes on behind $finish until the time step ends, so later messages are held back.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL after %0d failures", failures);
      $error("BENCH FAIL after %0d failures", failures);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle - run_start_cycle, $realtime);
    if (failures >= 5)
      finish_run();
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit stream_known(int id);
    return stream_index[id] >= 0 && enables[id] > 0;
  endfunction

  // WATCHDOGS
  function automatic void show_waiting();
    $display("NOTE %0d streams in progress at the last read of STREAMS_IN_PROGRESS", in_progress);
    for (int s = 0; s < STREAMS; s++)
      if (stream_known(s) && (reports_seen[s] < needed_runs[s] || tokens_ended[s] < needed_runs[s]))
        $display("NOTE stream %0d: item %0d of %0d, input %0d of %0d bytes%s, reports %0d, ends %0d of %0d", s,
                 item_next[s], item_count[stream_index[s]], input_next[s], input_count[stream_index[s]],
                 answer_open[s] ? string'(" (answer open)") : string'(""), reports_seen[s], tokens_ended[s],
                 needed_runs[s]);
    for (int e = 0; e < MAX_HISTORY_WAITS; e++)
      if (wait_used[e])
        $display("NOTE history request tag %0d: stream %0d byte %0d, %0d bytes held", wait_tag[e], wait_stream[e],
                 wait_pos[e], output_count[wait_stream[e]]);
  endfunction

  always @(posedge clk) begin
    if (reset_done && cycle - run_start_cycle > watchdog_cycles) begin
      show_waiting();
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (reset_done && cycle - last_progress > stall_cycles) begin
      show_waiting();
      fail($sformatf("watchdog: no input, token or report for %0d cycles", stall_cycles));
      finish_run();
    end
  end

  // PORTS IN RESET
  always @(posedge clk) begin
    if (!rst_n && (s_axis_tready !== 1'b0 || in_req_valid !== 1'b0 || m_axis_tvalid !== 1'b0
                   || hist_req_valid !== 1'b0 || hist_rsp_ready !== 1'b0))
      fail($sformatf("a core port offers or accepts a transfer during rst_n (ready %b%b, valid %b%b%b)",
                     s_axis_tready, hist_rsp_ready, in_req_valid, m_axis_tvalid, hist_req_valid));
    if (rst_n && reset_done && $isunknown({s_axis_tready, in_req_valid, m_axis_tvalid, hist_req_valid, hist_rsp_ready}))
      fail("a core valid or ready output is unknown after reset");
  end

  // Ready and valid fall with the asynchronous reset, before any clock edge.
  always @(negedge rst_n) begin
    #0.01;
    if (!rst_n && (s_axis_tready !== 1'b0 || in_req_valid !== 1'b0 || m_axis_tvalid !== 1'b0
                   || hist_req_valid !== 1'b0 || hist_rsp_ready !== 1'b0))
      fail("a core ready or valid output stays high after rst_n falls");
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid !== 1'b0)
      fail("ring_out_valid during ring_rst_n");
  end

  // LATE LAST PIECE
  // The lastbyte run answers every request that ends at a chunk's last data byte this many cycles late.
  localparam longint LAST_PIECE_DELAY = 3000;
  bit     last_piece_late = 1'b0;
  // HELD END BYTES
  localparam longint HELD_ANSWER_DUE = 64'h4000_0000_0000_0000;
  bit end_hold = 1'b0;                // the source holds the answer to each end byte request
  bit end_held [0:STREAMS-1];
  bit input_hold [0:STREAMS-1];       // the source holds every answer of the stream

  // INPUT SOURCE
  function automatic int input_byte(int id, int offset);
    int index;
    index = stream_index[id];
    return offset < input_count[index] ? int'(input_bytes[input_first[index] + offset]) : 0;
  endfunction

  // Output position at a chunk start
  function automatic longint chunk_start_position(int id, longint offset);
    longint position;
    int at;
    int control;
    position = 0;
    at = 0;
    while (longint'(at) < offset) begin
      control = input_byte(id, at);
      if (control == 8'h01 || control == 8'h02) begin
        position += input_byte(id, at + 1) * 256 + input_byte(id, at + 2) + 1;
        at += 3 + input_byte(id, at + 1) * 256 + input_byte(id, at + 2) + 1;
      end else if (control >= 8'h80) begin
        position += (control % 32) * 65536 + input_byte(id, at + 1) * 256 + input_byte(id, at + 2) + 1;
        at += (control >= 8'hC0 ? 6 : 5) + input_byte(id, at + 3) * 256 + input_byte(id, at + 4) + 1;
      end else begin
        break;
      end
    end
    return position;
  endfunction

  // Output position of the first chunk boundary after a position, or -1 past the last chunk
  function automatic longint next_chunk_boundary(int id, longint after);
    longint position;
    int at;
    int control;
    position = 0;
    at = 0;
    while (position <= after) begin
      control = input_byte(id, at);
      if (control == 8'h01 || control == 8'h02) begin
        position += input_byte(id, at + 1) * 256 + input_byte(id, at + 2) + 1;
        at += 3 + input_byte(id, at + 1) * 256 + input_byte(id, at + 2) + 1;
      end else if (control >= 8'h80) begin
        position += (control % 32) * 65536 + input_byte(id, at + 1) * 256 + input_byte(id, at + 2) + 1;
        at += (control >= 8'hC0 ? 6 : 5) + input_byte(id, at + 3) * 256 + input_byte(id, at + 4) + 1;
      end else begin
        return -1;
      end
    end
    return position;
  endfunction

  // Whether an input offset is a control byte of the stream
  function automatic bit chunk_start(int id, longint offset);
    int at;
    int control;
    at = 0;
    while (longint'(at) < offset) begin
      control = input_byte(id, at);
      if (control == 8'h01 || control == 8'h02)
        at += 3 + input_byte(id, at + 1) * 256 + input_byte(id, at + 2) + 1;
      else if (control >= 8'h80)
        at += (control >= 8'hC0 ? 6 : 5) + input_byte(id, at + 3) * 256 + input_byte(id, at + 4) + 1;
      else
        return 1'b0;
    end
    return longint'(at) == offset;
  endfunction

  // Chunk bounds of a request
  function automatic void check_chunk_bounds(int id, int bytes);
    int start;
    int control;
    start = input_next[id];
    if (chunk_end[id] < 0) begin
      fail($sformatf("stream %0d: input request after its end or an invalid control byte", id));
    end else if (start == chunk_end[id]) begin
      if (bytes != 1)
        fail($sformatf("stream %0d: request of %0d bytes at the control byte at offset %0d", id, bytes, start));
      control = input_byte(id, start);
      if (control == 8'h01 || control == 8'h02) begin
        header_end[id] = start + 3;
        chunk_end[id] = header_end[id] + input_byte(id, start + 1) * 256 + input_byte(id, start + 2) + 1;
      end else if (control >= 8'h80) begin
        header_end[id] = start + (control >= 8'hC0 ? 6 : 5);
        chunk_end[id] = header_end[id] + input_byte(id, start + 3) * 256 + input_byte(id, start + 4) + 1;
      end else begin
        chunk_end[id] = -1;
      end
    end else if (start < header_end[id]) begin
      if (start + bytes > header_end[id])
        fail($sformatf("stream %0d: request of %0d bytes at offset %0d runs past the chunk header", id, bytes, start));
    end else if (start + bytes > chunk_end[id]) begin
      fail($sformatf("stream %0d: request of %0d bytes at offset %0d runs past the chunk end at %0d", id, bytes,
                     start, chunk_end[id]));
    end
  endfunction

  function automatic void take_input_request(int id, int bytes);
    int index;
    index = stream_index[id];
    if (bytes < 1 || bytes > 32) begin
      fail($sformatf("input request of %0d bytes for stream %0d", bytes, id));
      return;
    end
    if (!stream_known(id)) begin
      fail($sformatf("input request for stream %0d, which is not enabled", id));
      return;
    end
    if (answer_open[id]) begin
      fail($sformatf("second input request for stream %0d while the first is unanswered", id));
      return;
    end
    if (input_next[id] + bytes > input_count[index]) begin
      fail($sformatf("input request for stream %0d past its %0d bytes (offset %0d, %0d bytes)",
                     id, input_count[index], input_next[id], bytes));
      return;
    end
    check_chunk_bounds(id, bytes);
    answer_open[id] = 1'b1;
    answer_left[id] = bytes;
    answer_due[id] = longint'(cycle);
    if (input_slow)
      answer_due[id] += random_below(160);
    if (last_piece_late && input_next[id] >= header_end[id] && input_next[id] + bytes == chunk_end[id])
      answer_due[id] += LAST_PIECE_DELAY;
    if (end_hold && input_next[id] == input_count[index] - 1) begin
      answer_due[id] = HELD_ANSWER_DUE;
      end_held[id] = 1'b1;
    end
    if (input_hold[id])
      answer_due[id] = HELD_ANSWER_DUE;
  endfunction

  function automatic int choose_answer();
    for (int step = 1; step <= STREAMS; step++) begin
      int id;
      id = (source_last + step) % STREAMS;
      if (answer_open[id] && answer_left[id] > 0 && longint'(cycle) >= answer_due[id])
        return id;
    end
    return -1;
  endfunction

  always @(posedge clk) begin : input_source
    int id;
    int count;
    int index;
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      in_req_ready <= 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        answer_open[s] = 1'b0;
        answer_left[s] = 0;
      end
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        input_beats++;
        last_progress = cycle;
        if (s_axis_tlast)
          answer_open[s_axis_tid] = 1'b0;
      end

      if (in_req_valid && in_req_ready)
        take_input_request(int'(in_req_stream), int'(in_req_bytes));

      // One beat at a time, taken from the open answers in turn
      if (!s_axis_tvalid || s_axis_tready) begin
        id = choose_answer();
        if (id < 0 || (input_slow && random_below(4) == 0)) begin
          s_axis_tvalid <= 1'b0;
          s_axis_tlast <= 1'b0;
        end else begin
          index = stream_index[id];
          count = answer_left[id] < 16 ? answer_left[id] : 16;
          if (short_beats)
            count = 1 + random_below(count);
          for (int k = 0; k < 16; k++)
            s_axis_tdata[8*k +: 8] <= k < count ? input_bytes[input_first[index] + input_next[id] + k] : 8'h00;
          if (short_beats)
            for (int k = count; k < 16; k++)
              s_axis_tdata[8*k +: 8] <= 8'(next_random());
          s_axis_tkeep <= 16'((32'd1 << count) - 1);
          s_axis_tid <= STREAM_W'(id);
          s_axis_tlast <= count == answer_left[id];
          s_axis_tvalid <= 1'b1;
          input_next[id] += count;
          answer_left[id] -= count;
          source_last = id;
        end
      end

      in_req_ready <= input_slow ? random_below(4) != 0 : 1'b1;
    end
  end

  // COPY UNIT: TOKENS
  function automatic void take_literal(int id, logic [7:0] value);
    int index;
    logic [63:0] item;
    index = stream_index[id];
    if (stream_broken[id])
      return;
    if (item_next[id] >= item_count[index] - 1) begin
      fail($sformatf("stream %0d: literal %02h after its last expected item", id, value));
      stream_broken[id] = 1'b1;
      return;
    end
    item = expect_items[item_first[index] + item_next[id]];
    if (item[63:62] != 2'd0 || item[7:0] != value) begin
      fail($sformatf("stream %0d item %0d: literal %02h, expected %016h", id, item_next[id], value, item));
      stream_broken[id] = 1'b1;
      return;
    end
    history_bytes[output_base[index] + output_count[id]] = value;
    output_count[id]++;
    item_next[id]++;
  endfunction

  function automatic void take_match(int id, int length, logic [31:0] distance);
    int index;
    logic [63:0] item;
    longint from;
    index = stream_index[id];
    if (item_next[id] >= item_count[index] - 1) begin
      fail($sformatf("stream %0d: match after its last expected item", id));
      stream_broken[id] = 1'b1;
      return;
    end
    item = expect_items[item_first[index] + item_next[id]];
    if (item[63:62] != 2'd1 || int'(item[40:32]) != length || item[31:0] != distance) begin
      fail($sformatf("stream %0d item %0d: match length %0d distance-1 %0d, expected %016h",
                     id, item_next[id], length, distance, item));
      stream_broken[id] = 1'b1;
      return;
    end
    if (length < 1 || length > 273 || longint'(distance) >= output_count[id]) begin
      fail($sformatf("stream %0d: match length %0d distance-1 %0d at position %0d", id, length, distance,
                     output_count[id]));
      stream_broken[id] = 1'b1;
      return;
    end
    from = output_base[index] + output_count[id] - longint'(distance) - 1;
    for (int k = 0; k < length; k++)
      history_bytes[output_base[index] + output_count[id] + k] = history_bytes[from + k];
    output_count[id] += length;
    item_next[id]++;
  endfunction

  function automatic void take_end(int id, logic [1:0] status);
    int index;
    logic [63:0] item;
    index = stream_index[id];
    item = expect_items[item_first[index] + item_next[id]];
    if (ecc_test && status == END_ECC_ERROR && !ecc_stopped[id]) begin
      $display("NOTE stream %0d stopped by an uncorrectable context error after %0d items", id, item_next[id]);
      ecc_stopped[id] = 1'b1;
      ecc_stop_position[id] = output_count[id];
      ecc_stops++;
    end else if (item[63:62] != 2'd3) begin
      fail($sformatf("stream %0d ended with status %0d at item %0d of %0d", id, status, item_next[id],
                     item_count[index]));
    end else if (item[1:0] != status) begin
      fail($sformatf("stream %0d ended with status %0d, expected %0d", id, status, item[1:0]));
    end
    tokens_ended[id]++;
    item_next[id] = 0;
    output_count[id] = 0;
    stream_broken[id] = 1'b0;
  endfunction

  function automatic void take_token_beat();
    int id;
    int words;
    int w;
    logic [31:0] word;
    longint beat_start;
    longint boundary;
    id = int'(m_axis_tid);
    token_beats++;
    last_progress = cycle;
    if (!stream_known(id) || tokens_ended[id] >= enables[id]) begin
      fail($sformatf("token beat for stream %0d, which is not running", id));
      return;
    end
    case (m_axis_tkeep)
      16'h0000: words = 0;
      16'h000F: words = 1;
      16'h00FF: words = 2;
      16'h0FFF: words = 3;
      16'hFFFF: words = 4;
      default: begin
        fail($sformatf("stream %0d: token beat with tkeep %04h", id, m_axis_tkeep));
        words = 0;
      end
    endcase
    if (words == 0 && !m_axis_tlast)
      fail($sformatf("stream %0d: empty token beat without tlast", id));
    if (!m_axis_tlast && m_axis_tuser != 2'd0)
      fail($sformatf("stream %0d: tuser %0d on a beat without tlast", id, m_axis_tuser));

    beat_start = output_count[id];
    w = 0;
    while (w < words && !stream_broken[id]) begin
      word = m_axis_tdata[32*w +: 32];
      if (word[31:30] == 2'b00 && word[25:24] != 2'd3) begin
        for (int k = 0; k <= int'(word[25:24]); k++)
          take_literal(id, word[8*k +: 8]);
        w++;
      end else if (word[31:30] == 2'b01 && w + 1 < words) begin
        take_match(id, int'(word[8:0]), m_axis_tdata[32*(w+1) +: 32]);
        w += 2;
      end else begin
        fail($sformatf("stream %0d: bad token word %08h in word %0d of %0d", id, word, w, words));
        stream_broken[id] = 1'b1;
      end
    end

    // The formatter flushes its partial beat at every chunk boundary.
    if (!stream_broken[id] && output_count[id] > beat_start) begin
      boundary = next_chunk_boundary(id, beat_start);
      if (boundary > 0 && boundary < output_count[id])
        fail($sformatf("stream %0d: a token beat runs from position %0d to %0d across the chunk boundary at %0d",
                       id, beat_start, output_count[id], boundary));
    end

    if (token_long_holds && !m_axis_tlast && !stream_broken[id]
        && item_count[stream_index[id]] - item_next[id] <= TOKEN_HOLD_ITEMS)
      token_hold = TOKEN_LONG_HOLD;

    if (m_axis_tlast)
      take_end(id, m_axis_tuser);
  endfunction

  // COPY UNIT: HISTORY
  function automatic longint tail_key(int index, longint position);
    return (longint'(index) << 40) | position;
  endfunction

  // SLOW HISTORY ANSWERS
  // A request's delay starts once a token has brought its byte, so that a lane restored after a
  // switch meets its next chunk header with the answers still out.
  localparam longint HISTORY_UNTIMED = 64'h7FFF_FFFF_FFFF_FFFF;

  function automatic void time_slow_answers();
    for (int e = 0; e < MAX_HISTORY_WAITS; e++) begin
      if (wait_used[e] && wait_due[e] == HISTORY_UNTIMED && wait_pos[e] < output_count[wait_stream[e]])
        wait_due[e] = longint'(cycle) + 200 + random_below(201);
    end
  endfunction

  function automatic void take_history_request(int id, longint pos, int tag);
    int index;
    int free;
    index = stream_index[id];
    if (!stream_known(id)) begin
      fail($sformatf("history request for stream %0d, which is not enabled", id));
      return;
    end
    if (pos >= output_size[index]) begin
      fail($sformatf("history request for byte %0d of stream %0d, which has %0d bytes", pos, id, output_size[index]));
      return;
    end
    // Request 0 for the previous byte after a marked match, which the lane holds or finds in its tail
    if (tag % 2 == 0 && tail_held.exists(tail_key(index, pos + 1)))
      fail($sformatf("stream %0d: history request for byte %0d, held by the lane after the match ending at %0d", id,
                     pos, pos + 1));
    free = -1;
    for (int e = 0; e < MAX_HISTORY_WAITS; e++) begin
      if (wait_used[e] && wait_tag[e] == tag) begin
        fail($sformatf("history request with tag %0d while that tag is outstanding", tag));
        return;
      end
      if (!wait_used[e] && free < 0)
        free = e;
    end
    if (free < 0) begin
      fail("more than two history requests outstanding per lane");
      return;
    end
    wait_used[free] = 1'b1;
    wait_stream[free] = id;
    wait_pos[free] = pos;
    wait_tag[free] = tag;
    wait_due[free] = longint'(cycle);
    if (history_random)
      wait_due[free] += random_below(24);
    else if (previous_late && tag % 2 == 0)
      wait_due[free] += 8;
    else if (history_slow)
      wait_due[free] = HISTORY_UNTIMED;
  endfunction

  // The answer goes out in the cycle after the request, once the byte has arrived in a token.
  function automatic int choose_history_answer();
    int found;
    int seen;
    found = -1;
    seen = 0;
    for (int e = 0; e < MAX_HISTORY_WAITS; e++) begin
      if (wait_used[e] && e != wait_held && longint'(cycle) >= wait_due[e]
          && wait_pos[e] < output_count[wait_stream[e]]) begin
        seen++;
        if (found < 0 || (history_random ? random_below(seen) == 0 : wait_due[e] < wait_due[found]))
          found = e;
      end
    end
    return found;
  endfunction

  always @(posedge clk) begin : copy_unit
    int entry;
    if (!rst_n) begin
      m_axis_tready <= 1'b1;
      hist_req_ready <= 1'b1;
      hist_rsp_valid <= 1'b0;
      wait_held = -1;
      for (int e = 0; e < MAX_HISTORY_WAITS; e++)
        wait_used[e] = 1'b0;
    end else begin
      if (m_axis_tvalid && m_axis_tready)
        take_token_beat();

      if (hist_rsp_valid && hist_rsp_ready) begin
        wait_used[wait_held] = 1'b0;
        wait_held = -1;
        history_answers++;
      end

      if (hist_req_valid && hist_req_ready) begin
        history_requests++;
        if (tail_round)
          tail_requests++;
        take_history_request(int'(hist_req_stream), longint'(hist_req_pos), int'(hist_req_tag));
      end

      if (history_slow)
        time_slow_answers();
      if (wait_held < 0) begin
        entry = choose_history_answer();
        if (entry >= 0) begin
          wait_held = entry;
          hist_rsp_valid <= 1'b1;
          hist_rsp_tag <= 5'(wait_tag[entry]);
          hist_rsp_byte <= history_bytes[output_base[stream_index[wait_stream[entry]]] + wait_pos[entry]];
        end else begin
          hist_rsp_valid <= 1'b0;
        end
      end

      history_waits = 0;
      for (int e = 0; e < MAX_HISTORY_WAITS; e++)
        history_waits += int'(wait_used[e]);

      // Long holds fill the partitions' and the merger's token queues. In the restart run a
      // hold starts a few items before a stream's end, so that its final beat still waits in a
      // slice or the merger when the restarted stream's first beat reaches another partition.
      if (token_long_holds) begin
        if (token_hold > 0)
          token_hold--;
        m_axis_tready <= token_hold == 0;
      end else if (!token_stalls) begin
        m_axis_tready <= 1'b1;
      end else if (token_hold > 0) begin
        token_hold--;
        m_axis_tready <= 1'b0;
      end else if (token_long_stalls && random_below(long_stall_every) == 0) begin
        token_hold = 2000 + random_below(3001);
        m_axis_tready <= 1'b0;
      end else if (random_below(200) == 0) begin
        token_hold = 16 + random_below(64);
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= random_below(3) != 0;
      end
      hist_req_ready <= history_random ? random_below(4) != 0 : 1'b1;
    end
  end

  // REGISTER RING HOST
  function automatic string ring_outcome_name(int outcome);
    case (outcome)
      RING_OK: return "answered";
      RING_ERR: return "refused";
      RING_UNMATCHED: return "matched no node";
      default: return "lost";
    endcase
  endfunction

  // The host drives and samples the ring 1 ns after each ring_clk edge, clear of the edge itself.
  task automatic ring_access(input bit write, input int hop, input int register, input logic [31:0] value,
                             output logic [31:0] result, output int outcome, input bit at_once = 1'b0);
    logic [15:0] address;
    address = {4'(hop), 12'(register)};
    result = '0;
    outcome = RING_DROPPED;
    if (!at_once) begin
      @(posedge ring_clk);
      #1;
    end
    if (!ring_rst_n)
      return;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_resp = 1'b0;
    ring_in_err = 1'b0;
    ring_in_addr = address;
    ring_in_data = value;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    for (int waited = 0; waited < 300; waited++) begin
      if (!ring_rst_n)
        return;
      if (ring_out_valid === 1'b1) begin
        if (ring_out_addr[11:0] != address[11:0] || ring_out_write != write)
          fail($sformatf("ring answer %04h does not match request %04h", ring_out_addr, address));
        result = ring_out_data;
        outcome = !ring_out_resp ? RING_UNMATCHED : ring_out_err ? RING_ERR : RING_OK;
        return;
      end
      @(posedge ring_clk);
      #1;
    end
  endtask

  task automatic reg_read(input int hop, input int register, output logic [31:0] value);
    int outcome;
    ring_access(1'b0, hop, register, '0, value, outcome);
    if (outcome != RING_OK)
      fail($sformatf("ring read of hop %0d register %03h %s", hop, register,
                     ring_outcome_name(outcome)));
  endtask

  task automatic reg_write(input int hop, input int register, input logic [31:0] value);
    logic [31:0] unused;
    int outcome;
    ring_access(1'b1, hop, register, value, unused, outcome);
    if (outcome != RING_OK)
      fail($sformatf("ring write of hop %0d register %03h %s", hop, register, ring_outcome_name(outcome)));
  endtask

  // Accesses right after a reset may be refused while the clk side is still in reset.
  task automatic reg_read_retry(input int hop, input int register, output logic [31:0] value);
    int outcome;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b0, hop, register, '0, value, outcome);
      if (outcome == RING_OK)
        return;
    end
    fail($sformatf("ring read of hop %0d register %03h refused 50 times", hop, register));
  endtask

  // RESETS
  // Resets start between clock edges, so no process samples a port in the same time step.
  task automatic core_reset();
    #(period_ns * 0.21);
    rst_n = 1'b0;
    fork
      repeat (8) @(posedge clk);
      repeat (4) @(posedge ring_clk);
    join
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    #1.3;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // CASE LOADING
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    longint total_output;
    longint position;
    logic [63:0] item;
    folder = {cases_dir, "/", name};
    foreach (stream_lines[i])
      stream_lines[i] = '0;
    foreach (expect_index[i])
      expect_index[i] = '0;
    foreach (figure_lines[i])
      figure_lines[i] = '0;
    foreach (stream_index[i])
      stream_index[i] = -1;
    tail_held.delete();
    stream_count = 0;
    if (!file_exists({folder, "/streams.hex"}) || !file_exists({folder, "/input.hex"})
        || !file_exists({folder, "/expect.hex"}) || !file_exists({folder, "/expindex.hex"})
        || !file_exists({folder, "/figures.hex"})) begin
      fail($sformatf("case %s is missing or incomplete", folder));
      finish_run();
    end
    $readmemh({folder, "/streams.hex"}, stream_lines);
    $readmemh({folder, "/input.hex"}, input_bytes);
    $readmemh({folder, "/expect.hex"}, expect_items);
    $readmemh({folder, "/expindex.hex"}, expect_index);
    $readmemh({folder, "/figures.hex"}, figure_lines);

    total_output = 0;
    for (int i = 0; i < MAX_STREAMS && stream_lines[i][103:72] != 0; i++) begin
      int id;
      id = int'(stream_lines[i][5:0]);
      if (stream_index[id] >= 0)
        fail($sformatf("case %s names stream %0d twice", name, id));
      stream_index[id] = i;
      stream_id[i] = id;
      dict_size[i] = stream_lines[i][39:8];
      input_first[i] = int'(stream_lines[i][71:40]);
      input_count[i] = int'(stream_lines[i][103:72]);
      item_first[i] = int'(expect_index[i][31:0]);
      item_count[i] = int'(expect_index[i][63:32]);
      if (input_first[i] + input_count[i] > INPUT_DEPTH || item_first[i] + item_count[i] > ITEM_DEPTH
          || item_count[i] < 1)
        fail($sformatf("case %s stream %0d does not fit the bench's tables", name, id));
      position = 0;
      for (int k = 0; k < item_count[i]; k++) begin
        item = expect_items[item_first[i] + k];
        if ((item[63:62] == 2'd3) != (k == item_count[i] - 1) || item[63:62] == 2'd2
            || (item[63:62] == 2'd1 && longint'(item[31:0]) >= position))
          fail($sformatf("case %s stream %0d: bad expected item %0d (%016h)", name, id, k, item));
        position += item[63:62] == 2'd1 ? longint'(item[40:32]) : item[63:62] == 2'd0 ? 1 : 0;
        if (item[63:61] == 3'b011)
          tail_held[tail_key(i, position)] = 1'b1;
      end
      output_size[i] = position;
      if (item[1:0] == END_OK && chunk_start_position(id, longint'(item[55:8])) != position)
        fail($sformatf("case %s stream %0d: chunk sizes give %0d output bytes, the items %0d", name, id,
                       chunk_start_position(id, longint'(item[55:8])), position));
      output_base[i] = total_output;
      total_output += position;
      stream_count++;
    end
    if (stream_count == 0)
      fail($sformatf("case %s has no streams", name));
    if (total_output > HISTORY_DEPTH)
      fail($sformatf("case %s has %0d output bytes, more than the bench holds", name, total_output));
    $display("NOTE case %s: %0d streams, %0d output bytes", name, stream_count, total_output);
  endtask

  // STREAM CONTROL
  task automatic clear_stream_state();
    for (int s = 0; s < STREAMS; s++) begin
      enables[s] = 0;
      needed_runs[s] = 0;
      reports_seen[s] = 0;
      tokens_ended[s] = 0;
      input_next[s] = 0;
      header_end[s] = 0;
      chunk_end[s] = 0;
      item_next[s] = 0;
      output_count[s] = 0;
      stream_broken[s] = 1'b0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      ecc_stopped[s] = 1'b0;
      ecc_reported[s] = 1'b0;
    end
  endtask

  task automatic enable_stream(int index);
    int id;
    id = stream_id[index];
    input_next[id] = 0;
    header_end[id] = 0;
    chunk_end[id] = 0;
    enables[id]++;
    needed_runs[id]++;
    reg_write(0, REG_DESC_DICT + 2 * id, dict_size[index]);
    reg_write(0, REG_DESC_CTRL + 2 * id, 32'd1);
  endtask

  // A later round of the same case enables the streams in another order, so that each stream
  // meets other lanes.
  task automatic start_streams();
    for (int i = 0; i < stream_count; i++)
      enable_stream((i + enable_rotation) % stream_count);
  endtask

  function automatic bit round_finished();
    for (int i = 0; i < stream_count; i++) begin
      int id;
      id = stream_id[i];
      if (reports_seen[id] < needed_runs[id] || tokens_ended[id] < needed_runs[id] || answer_open[id])
        return 1'b0;
    end
    return history_waits == 0;
  endfunction

  // REPORT QUEUE
  task automatic check_report();
    logic [31:0] head;
    logic [31:0] offset_lo;
    logic [31:0] offset_hi;
    logic [31:0] pos_lo;
    logic [31:0] pos_hi;
    logic [63:0] item;
    longint offset;
    longint position;
    int id;
    int index;
    logic [1:0] status;
    reg_read(0, REG_REPORT_HEAD, head);
    reg_read(0, REG_REPORT_OFFSET_LO, offset_lo);
    reg_read(0, REG_REPORT_OFFSET_HI, offset_hi);
    reg_read(0, REG_REPORT_POS_LO, pos_lo);
    reg_read(0, REG_REPORT_POS_HI, pos_hi);
    reg_write(0, REG_REPORT_POP, 32'd1);
    last_progress = cycle;
    reports_total++;
    id = int'(head[5:0]);
    status = head[9:8];
    offset = longint'({offset_hi[15:0], offset_lo});
    position = longint'({pos_hi[15:0], pos_lo});
    if (!head[31]) begin
      fail("REPORT_HEAD not valid while REPORT_COUNT is nonzero");
      return;
    end
    if (!stream_known(id) || reports_seen[id] >= enables[id]) begin
      fail($sformatf("report for stream %0d, which is not running", id));
      return;
    end
    index = stream_index[id];
    item = expect_items[item_first[index] + item_count[index] - 1];
    if (answer_open[id])
      fail($sformatf("stream %0d reported while its input is still in flight", id));
    if (ecc_test && status == END_ECC_ERROR && !ecc_reported[id]) begin
      check_ecc_report(id, offset, position);
    end else begin
      if (status != item[1:0])
        fail($sformatf("report of stream %0d: status %0d, expected %0d", id, status, item[1:0]));
      if (offset != longint'(item[55:8]))
        fail($sformatf("report of stream %0d: input offset %0d, expected %0d", id, offset, item[55:8]));
      if (position != chunk_start_position(id, longint'(item[55:8])))
        fail($sformatf("report of stream %0d: output position %0d, expected %0d", id, position,
                       chunk_start_position(id, longint'(item[55:8]))));
    end
    reports_seen[id]++;

    // The entry is reused at once, while the lane may still hold the old stream's late input.
    if ((reuse_stopped && status != END_OK || restart_ended) && enables[id] == 1) begin
      reused_entries++;
      enable_stream(index);
    end
  endtask

  // Offset and position come from the restored state word A, written at a chunk boundary.
  task automatic check_ecc_report(int id, longint offset, longint position);
    int index;
    logic [63:0] item;
    index = stream_index[id];
    item = expect_items[item_first[index] + item_count[index] - 1];
    ecc_reported[id] = 1'b1;
    ecc_reports++;
    $display("NOTE stream %0d reported an uncorrectable context error at offset %0d, position %0d", id, offset,
             position);
    if (offset > longint'(item[55:8]) || !chunk_start(id, offset))
      fail($sformatf("ECC report of stream %0d: input offset %0d is not a chunk start of the stream", id, offset));
    else if (position != chunk_start_position(id, offset))
      fail($sformatf("ECC report of stream %0d: output position %0d, expected %0d at offset %0d", id, position,
                     chunk_start_position(id, offset), offset));
    if (ecc_stopped[id] && position != ecc_stop_position[id])
      fail($sformatf("ECC report of stream %0d: output position %0d, its tokens gave %0d bytes", id, position,
                     ecc_stop_position[id]));
  endtask

  task automatic service_reports();
    logic [31:0] count;
    reg_read(0, REG_REPORT_COUNT, count);
    if (count > 16)
      fail($sformatf("REPORT_COUNT reads %0d, the queue holds 16", count));
    for (int r = 0; r < int'(count) && r < 16; r++)
      check_report();
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int p = 0; p < PARTS; p++) begin
      reg_read(p + 1, REG_CYCLES, value);
      snap_cycles[p] = longint'(value);
      for (int l = 0; l < LANES; l++) begin
        reg_read(p + 1, REG_DECISIONS + 4 * l, value);
        snap_decisions[p * LANES + l] = longint'(value);
        reg_read(p + 1, REG_BUSY_CYCLES + 4 * l, value);
        snap_busy[p * LANES + l] = longint'(value);
      end
    end
  endtask

  task automatic counter_control(logic [31:0] value);
    for (int p = 0; p < PARTS; p++)
      reg_write(p + 1, REG_COUNTER_CTRL, value);
  endtask

  task automatic check_ids();
    logic [31:0] value;
    int outcome;
    reg_read(0, REG_ID, value);
    if (value != TOP_ID)
      fail($sformatf("top ID reads %08h", value));
    for (int p = 0; p < PARTS; p++) begin
      reg_read(p + 1, REG_ID, value);
      if (value != PART_ID)
        fail($sformatf("partition %0d ID reads %08h", p, value));
    end
    ring_access(1'b0, PARTS + 1, REG_ID, '0, value, outcome);
    if (outcome != RING_UNMATCHED)
      fail($sformatf("a packet for hop %0d %s", PARTS + 1, ring_outcome_name(outcome)));
  endtask

  // Lane counters against the model
  task automatic check_lane_figures();
    longint decisions;
    longint busy;
    int mismatched;
    counter_control(32'd2);
    read_counters();
    decisions = 0;
    busy = 0;
    mismatched = 0;
    for (int l = 0; l < TOTAL_LANES; l++) begin
      decisions += snap_decisions[l];
      busy += snap_busy[l];
      if (snap_busy[l] != LANE_CYCLES_PER_DECISION * snap_decisions[l]) begin
        $display("NOTE lane %0d: BUSY_CYCLES %0d for %0d decisions", l, snap_busy[l], snap_decisions[l]);
        mismatched++;
      end
    end
    $display("NOTE lane decisions %0d, busy cycles %0d, model decisions %0d", decisions, busy, model_decisions);
    if (busy != LANE_CYCLES_PER_DECISION * decisions)
      fail($sformatf("the lanes' BUSY_CYCLES add up to %0d for %0d decisions", busy, decisions));
    if (mismatched != 0)
      fail($sformatf("%0d lanes have BUSY_CYCLES other than four per decision", mismatched));
    if (decisions != model_decisions)
      fail($sformatf("lanes made %0d decisions, the model %0d", decisions, model_decisions));
    if (!workload_test)
      check_counter_clear();
    counter_control(32'd0);
  endtask

  // A clear while frozen leaves every counter at 0.
  task automatic check_counter_clear();
    counter_control(32'd3);
    read_counters();
    for (int p = 0; p < PARTS; p++) begin
      if (snap_cycles[p] != 0)
        fail($sformatf("partition %0d CYCLES reads %0d after a clear", p, snap_cycles[p]));
      for (int l = 0; l < LANES; l++) begin
        if (snap_decisions[p * LANES + l] != 0 || snap_busy[p * LANES + l] != 0)
          fail($sformatf("partition %0d lane %0d counters read %0d and %0d after a clear", p, l,
                         snap_decisions[p * LANES + l], snap_busy[p * LANES + l]));
      end
    end
  endtask

  // ROUNDS
  task automatic add_model_figures();
    for (int i = 0; i < stream_count; i++)
      model_decisions += longint'(figure_lines[i][31:0]) + longint'(figure_lines[i][63:32]);
  endtask

  function automatic int unfinished_streams();
    int count;
    count = 0;
    for (int i = 0; i < stream_count; i++)
      count += int'(reports_seen[stream_id[i]] < needed_runs[stream_id[i]]);
    return count;
  endfunction

  // The window opens once every lane holds a stream and closes while enough streams wait to refill the
  // lanes and spares, so every lane has work throughout it.
  task automatic workload_step();
    if (window_state == 0 && in_progress >= TOTAL_LANES) begin
      wait_core_cycles(2000);
      read_counters();
      start_cycles = snap_cycles;
      start_decisions = snap_decisions;
      start_busy = snap_busy;
      window_state = 1;
    end else if (window_state >= 1 && unfinished_streams() >= TOTAL_LANES + PARTS + 4
                 && in_progress >= TOTAL_LANES) begin
      read_counters();
      end_cycles = snap_cycles;
      end_decisions = snap_decisions;
      end_busy = snap_busy;
      window_state = 2;
    end
  endtask

  // The window opens 15,000 cycles into the round and closes 100,000 cycles later, while every stream of
  // 16,000 bytes still runs.
  task automatic tailrate_step();
    if (tail_state == 0 && cycle - tail_round_start >= 64'd15_000) begin
      read_counters();
      tail_start_cycles = snap_cycles;
      tail_start_decisions = snap_decisions;
      tail_state = 1;
    end else if (tail_state == 1 && cycle - tail_round_start >= 64'd115_000) begin
      real rate;
      read_counters();
      rate = 0.0;
      for (int p = 0; p < PARTS; p++) begin
        longint part_decisions;
        part_decisions = 0;
        for (int l = p * LANES; l < (p + 1) * LANES; l++)
          part_decisions += snap_decisions[l] - tail_start_decisions[l];
        if (snap_cycles[p] > tail_start_cycles[p])
          rate += 1000.0 * real'(part_decisions) / real'(snap_cycles[p] - tail_start_cycles[p]);
      end
      $display("NOTE tailrate window of %0d cycles", snap_cycles[0] - tail_start_cycles[0]);
      $display("FIGURE tailrate_decisions_per_kcycle %0d", longint'(rate));
      if (unfinished_streams() != stream_count)
        fail($sformatf("%0d streams ended inside the tailrate window", stream_count - unfinished_streams()));
      if (rate < real'(GOAL_PER_KCYCLE))
        fail($sformatf("tailrate: %0d decisions per 1,000 cycles, below the goal of %0d", longint'(rate),
                       GOAL_PER_KCYCLE));
      tail_state = 2;
    end
  endtask

  // Every match of the tailrate case is at most 9 bytes long and at most 2,048 bytes back, so the tail
  // holds every byte that a literal of the round needs.
  task automatic report_tailrate();
    $display("FIGURE tailrate_history_requests %0d", tail_requests);
    if (tail_state != 2)
      fail("the tailrate window never closed");
    if (tail_requests != 0)
      fail($sformatf("tailrate: %0d history requests for bytes that the window tail holds", tail_requests));
  endtask

  task automatic report_workload();
    real rate;
    longint decisions;
    longint busy;
    logic [31:0] restore;
    rate = 0.0;
    decisions = 0;
    busy = 0;
    if (window_state != 2) begin
      fail("the workload never had every lane busy with streams waiting");
      return;
    end
    for (int p = 0; p < PARTS; p++) begin
      longint part_decisions;
      part_decisions = 0;
      for (int l = p * LANES; l < (p + 1) * LANES; l++) begin
        part_decisions += end_decisions[l] - start_decisions[l];
        busy += end_busy[l] - start_busy[l];
      end
      decisions += part_decisions;
      if (end_cycles[p] > start_cycles[p])
        rate += 1000.0 * real'(part_decisions) / real'(end_cycles[p] - start_cycles[p]);
    end
    reg_read(0, REG_RESTORE_MAX_CYCLES, restore);
    $display("NOTE workload window of %0d cycles", end_cycles[0] - start_cycles[0]);
    $display("FIGURE decisions_per_kcycle %0d", longint'(rate));
    $display("FIGURE decision_interval_cycles %0.3f", decisions > 0 ? real'(busy) / real'(decisions) : 0.0);
    $display("FIGURE restore_cycles %0d", restore);
    if (restore == 0)
      fail("the workload ran no restore");
    if (restore > RESTORE_BOUND)
      fail($sformatf("a restore took %0d cycles, more than %0d", restore, RESTORE_BOUND));
    if (rate < real'(GOAL_PER_KCYCLE))
      fail($sformatf("%0d decisions per 1,000 cycles, below the goal of %0d", longint'(rate), GOAL_PER_KCYCLE));
  endtask

  // Requests taken at the history port, over the decisions and direct bits of the model
  function automatic void report_history_requests();
    $display("NOTE %0d history requests for %0d decisions", history_requests, model_decisions);
    $display("FIGURE history_requests_per_kdecision %0.1f",
             model_decisions > 0 ? 1000.0 * real'(history_requests) / real'(model_decisions) : 0.0);
    if (model_decisions == 0)
      fail("no decisions to count history requests against");
  endfunction

  // The single flip is armed first and has met a spill by the time the stream limit is reached with
  // streams in the store. Double flips follow while streams still wait to start, so that push-outs and
  // spills go on and the stopped streams land in several lanes. A flip that meets no spill before the
  // next is armed is replaced and lost.
  task automatic ecc_step();
    if (ecc_phase == 0) begin
      reg_write(0, REG_ECC_INJECT, 32'd1);
      ecc_phase = 1;
    end else if (ecc_armed < ECC_DOUBLE_FLIPS && stored_at_limit > 0
                 && (ecc_armed == 0 || cycle >= ecc_armed_cycle + ECC_FLIP_SPACING)
                 && unfinished_streams() > int'(in_progress)) begin
      reg_write(0, REG_ECC_INJECT, 32'd2);
      ecc_armed++;
      ecc_armed_cycle = cycle;
      $display("NOTE double flip %0d armed with %0d streams in progress at cycle %0d", ecc_armed, in_progress,
               cycle - run_start_cycle);
    end
  endtask

  // A double flip is pending only from its write until the single flip that closes its window replaces
  // it, so it lands only in a spill that writes a row inside the window. A spill takes 858 link words,
  // two to a store row, and shares the store's one write port with at most three others. With the
  // write arbiter serving them in turn it ends within 1,716 cycles of its first row, and the gap after
  // each window is longer, so no spill takes rows of two windows. The single flips are corrected on
  // restore and stop nothing.
  task automatic flip_window_step();
    if (flip_window_open && cycle >= flip_window_next) begin
      reg_write(0, REG_ECC_INJECT, 32'd1);
      flip_window_open = 1'b0;
      flip_window_next = cycle + FLIP_WINDOW_GAP;
    end else if (!flip_window_open && cycle >= flip_window_next && flip_windows < ECC_DOUBLE_FLIPS
                 && stored_at_limit > 0 && unfinished_streams() > int'(in_progress)) begin
      reg_write(0, REG_ECC_INJECT, 32'd2);
      flip_window_open = 1'b1;
      flip_windows++;
      flip_window_next = cycle + FLIP_WINDOW_LENGTH;
    end
  endtask

  // A double flip is armed every 400 cycles, well inside a spill, so one is pending for nearly the
  // whole round and almost every restore of the round stops its stream.
  task automatic spill_flip_step();
    if (cycle >= spill_flip_next) begin
      reg_write(0, REG_ECC_INJECT, 32'd2);
      spill_flips++;
      spill_flip_next = cycle + SPILL_FLIP_SPACING;
    end
  endtask

  // FLIP WINDOW ROUND
  // Every row that the round counts comes from a spill of its own, and so from a restore of its own.
  // The lane that loads that restore's state word A must stop the stream with status 3, so the round
  // must count exactly as many rows as streams stopped.
  task automatic flip_window_round(string name);
    logic [31:0] rows_base;
    logic [31:0] rows;
    int reports_base;
    reg_read(0, REG_ECC_UNCORRECTABLE, rows_base);
    reports_base = ecc_reports;
    flip_windows = 0;
    flip_window_next = 0;
    flip_window_test = 1'b1;
    run_round(name);
    flip_window_test = 1'b0;
    if (flip_window_open)
      reg_write(0, REG_ECC_INJECT, 32'd1);
    flip_window_open = 1'b0;

    reg_read(0, REG_ECC_UNCORRECTABLE, rows);
    rows -= rows_base;
    $display("NOTE flip window round: %0d windows, %0d streams stopped, %0d rows counted uncorrectable",
             flip_windows, ecc_reports - reports_base, rows);
    if (rows != 32'(ecc_reports - reports_base))
      fail($sformatf("flip window round: %0d rows counted uncorrectable, but %0d streams stopped", rows,
                     ecc_reports - reports_base));
    if (rows == 0)
      fail("flip window round: no double flip met a spill");
  endtask

  // SPILL FLIP ROUND
  // The lanes that take the restores are the scheduler's choice, so the round stops every stored stream
  // to spread the stops over many lanes. A lane must report each stop with the restored offset.
  task automatic spill_flip_round(string name);
    logic [31:0] rows_base;
    logic [31:0] rows;
    int reports_base;
    int stops;
    reg_read(0, REG_ECC_UNCORRECTABLE, rows_base);
    reports_base = ecc_reports;
    spill_flips = 0;
    spill_flip_next = 0;
    spill_flip_test = 1'b1;
    run_round(name);
    spill_flip_test = 1'b0;

    reg_read(0, REG_ECC_UNCORRECTABLE, rows);
    rows -= rows_base;
    stops = ecc_reports - reports_base;
    $display("NOTE spill flip round: %0d double flips, %0d streams stopped, %0d rows counted uncorrectable",
             spill_flips, stops, rows);
    if (rows < 32'(stops))
      fail($sformatf("spill flip round: %0d rows counted uncorrectable, fewer than the %0d streams stopped", rows,
                     stops));
    if (stops == 0)
      fail("spill flip round: no stream stopped");
  endtask

  task automatic count_stored_streams();
    logic [31:0] value;
    bit running_seen;
    stored_at_limit = 0;
    running_seen = 1'b0;
    for (int i = 0; i < stream_count; i++) begin
      reg_read(0, REG_DESC_CTRL + 2 * stream_id[i], value);
      stored_at_limit += int'(value[3:1] == 3'd3);
      if (value[3:1] == 3'd2 && !running_seen && !workload_test) begin
        running_seen = 1'b1;
        disable_running_stream(stream_id[i]);
      end
    end
    $display("NOTE %0d streams in progress, %0d of them in the store, at cycle %0d", in_progress, stored_at_limit,
             cycle - run_start_cycle);
    if (!workload_test)
      check_live_lanes();
  endtask

  // Enable 0 takes a waiting stream back to idle. The stream that was enabled last waits behind
  // the others, unless it has started by the time it is read.
  task automatic disable_waiting_stream(int id);
    logic [31:0] value;
    reg_read(0, REG_DESC_CTRL + 2 * id, value);
    if (value[3:1] != 3'd1) begin
      $display("NOTE stream %0d was in state %0d when it was to be disabled", id, value[3:1]);
      return;
    end
    reg_write(0, REG_DESC_CTRL + 2 * id, 32'd0);
    reg_read(0, REG_DESC_CTRL + 2 * id, value);
    if (value[3:1] == 3'd1 || (value[3:1] == 3'd0 && value[0]))
      fail($sformatf("DESC_CTRL of waiting stream %0d reads %08h after enable 0", id, value));
    if (value[3:1] == 3'd0) begin
      reg_write(0, REG_DESC_CTRL + 2 * id, 32'd1);
      reg_read(0, REG_DESC_CTRL + 2 * id, value);
      if (value[3:1] == 3'd0 || !value[0])
        fail($sformatf("DESC_CTRL of stream %0d reads %08h after it was enabled again", id, value));
      $display("NOTE stream %0d disabled while waiting and enabled again", id);
    end
  endtask

  // Enable 0 is ignored by a stream in progress.
  task automatic disable_running_stream(int id);
    logic [31:0] value;
    reg_write(0, REG_DESC_CTRL + 2 * id, 32'd0);
    reg_read(0, REG_DESC_CTRL + 2 * id, value);
    if (value[3:1] < 3'd2 || (value[3:1] != 3'd4 && !value[0]))
      fail($sformatf("DESC_CTRL of stream %0d in progress reads %08h after enable 0", id, value));
  endtask

  // With the block full, some lane of each partition decodes a stream.
  task automatic check_live_lanes();
    logic [31:0] value;
    int live;
    for (int p = 0; p < PARTS; p++) begin
      live = 0;
      for (int l = 0; l < LANES; l++) begin
        reg_read(p + 1, REG_LANE_STATUS + 4 * l, value);
        live += int'(value[7]);
      end
      if (live == 0)
        fail($sformatf("no lane of partition %0d holds a stream with %0d in progress", p, in_progress));
    end
  endtask

  task automatic run_round(string name);
    bit [5:0] run_settings;

    // ROUND SETTINGS
    // A round whose case stands for a port behaviour of its own takes that behaviour for the
    // round alone, and the run's settings come back after it.
    run_settings = {short_beats, last_piece_late, history_slow, history_random, token_stalls, token_long_stalls};
    case (name)
      "beats": short_beats = 1'b1;
      "lastbyte": last_piece_late = 1'b1;
      "dictreset": begin
        history_slow = 1'b1;
        history_random = 1'b0;
        token_stalls = 1'b0;
        token_long_stalls = 1'b0;
      end
      default: ;
    endcase

    load_case(name);
    add_model_figures();
    clear_stream_state();
    if (name == "tailrate") begin
      tail_round = 1'b1;
      tail_state = 0;
      tail_requests = 0;
      tail_round_start = cycle;
    end
    start_streams();
    if (ecc_test)
      disable_waiting_stream(stream_id[(stream_count - 1 + enable_rotation) % stream_count]);
    while (!round_finished()) begin
      service_reports();
      if (workload_test || many_test) begin
        reg_read(0, REG_STREAMS_IN_PROGRESS, in_progress);
        if (in_progress > most_in_progress)
          most_in_progress = in_progress;
        if (in_progress > MAX_IN_PROGRESS)
          fail($sformatf("%0d streams in progress, more than %0d", in_progress, MAX_IN_PROGRESS));
        if (in_progress == MAX_IN_PROGRESS && stored_at_limit < 0)
          count_stored_streams();
      end
      if (tail_round)
        tailrate_step();
      else if (workload_test)
        workload_step();
      if (spill_flip_test)
        spill_flip_step();
      else if (flip_window_test)
        flip_window_step();
      else if (ecc_test)
        ecc_step();
    end
    if (tail_round)
      report_tailrate();
    tail_round = 1'b0;
    end_round_checks();
    enable_rotation += 7;
    {short_beats, last_piece_late, history_slow, history_random, token_stalls, token_long_stalls} = run_settings;
  endtask

  task automatic end_round_checks();
    logic [31:0] value;
    for (int i = 0; i < stream_count; i++) begin
      reg_read(0, REG_DESC_CTRL + 2 * stream_id[i], value);
      if (value[3:1] != 3'd4)
        fail($sformatf("stream %0d is in state %0d after its report", stream_id[i], value[3:1]));
    end
    reg_read(0, REG_STREAMS_IN_PROGRESS, value);
    if (value != 0)
      fail($sformatf("%0d streams in progress after every stream ended", value));
    reg_read(0, REG_REPORT_COUNT, value);
    if (value != 0)
      fail($sformatf("%0d reports left after every stream ended", value));
    if (ecc_test)
      for (int s = 0; s < STREAMS; s++)
        if (ecc_stopped[s] != ecc_reported[s])
          fail($sformatf("stream %0d: uncorrectable error %s at the token port but %s in the report", s,
                         ecc_stopped[s] ? "seen" : "not seen", ecc_reported[s] ? "seen" : "not seen"));
    if (!workload_test)
      check_idle_registers();
  endtask

  // The workload run leaves these out, so that its cycle figure stays comparable.
  task automatic check_idle_registers();
    logic [31:0] value;
    logic [31:0] restore_max;

    // Empty report queue
    reg_write(0, REG_REPORT_POP, 32'd1);
    reg_read(0, REG_REPORT_COUNT, value);
    if (value != 0)
      fail($sformatf("REPORT_COUNT reads %0d after a pop of the empty queue", value));
    reg_read(0, REG_REPORT_HEAD, value);
    if (value != 0)
      fail($sformatf("REPORT_HEAD reads %08h with the queue empty", value));

    // Registers that read 0
    reg_read(0, REG_ECC_INJECT, value);
    if (value != 0)
      fail($sformatf("ECC_INJECT reads %08h", value));
    reg_read(0, REG_DESC_DICT + 2 * stream_id[0], value);
    if (value != 0)
      fail($sformatf("DESC_DICT of stream %0d reads %08h", stream_id[0], value));
    if (!input_slow && test_name != "reset") begin
      reg_read(0, REG_INPUT_DROPPED, value);
      if (value != 0)
        fail($sformatf("INPUT_DROPPED reads %0d with every answer asked for", value));
    end

    // Restore maximum: other values are ignored, 0 clears
    reg_read(0, REG_RESTORE_MAX_CYCLES, restore_max);
    if (restore_max > RESTORE_BOUND)
      fail($sformatf("RESTORE_MAX_CYCLES reads %0d, above %0d", restore_max, RESTORE_BOUND));
    reg_write(0, REG_RESTORE_MAX_CYCLES, 32'd7);
    reg_read(0, REG_RESTORE_MAX_CYCLES, value);
    if (value != restore_max)
      fail($sformatf("RESTORE_MAX_CYCLES reads %0d after a write of 7, %0d before", value, restore_max));
    reg_write(0, REG_RESTORE_MAX_CYCLES, 32'd0);
    reg_read(0, REG_RESTORE_MAX_CYCLES, value);
    if (value != 0)
      fail($sformatf("RESTORE_MAX_CYCLES reads %0d after a write of 0", value));

    // Lanes hold no stream, and lane addresses past the last lane read 0
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        reg_read(p + 1, REG_LANE_STATUS + 4 * l, value);
        if (value[7])
          fail($sformatf("partition %0d lane %0d STATUS reads %08h after every stream ended", p, l, value));
      end
      for (int r = REG_DECISIONS; r <= REG_LANE_STATUS; r++) begin
        reg_read(p + 1, r + 4 * LANES, value);
        if (value != 0)
          fail($sformatf("partition %0d register %03h past the last lane reads %08h", p, r + 4 * LANES, value));
      end
    end
  endtask

  task automatic ring_reset_sweep();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int outcome;
    old_value = 32'h0000_0000;
    reg_write(0, REG_DESC_DICT + 2 * 63, old_value);
    for (int k = 0; k < 12; k++) begin
      new_value = k % 2 == 0 ? 32'hA5A5_5A5A ^ 32'(k) : 32'h5A5A_A5A5 ^ 32'(k);
      fork
        ring_access(1'b1, 0, REG_DESC_DICT + 2 * 63, new_value, value, outcome);
        begin
          @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          #(0.7 * real'(random_below(13)));
          ring_reset_with_access();
        end
      join
      reg_read_retry(0, REG_DESC_DICT + 2 * 63, value);
      if (value != old_value && value != new_value)
        fail($sformatf("ring reset %0d cycles into a write left %08h, neither %08h nor %08h", k, value,
                       old_value, new_value));
      old_value = value;
      last_progress = cycle;
    end
  endtask

  // The ring nodes are still in reset at the first edge after the release, so that packet must vanish.
  task automatic ring_reset_with_access();
    #1.3;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_resp = 1'b0;
    ring_in_err = 1'b0;
    ring_in_addr = 16'(REG_ID);
    ring_in_data = '0;
    #2.1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    after_reset_outcome = RING_DROPPED;
    for (int waited = 0; waited < 60; waited++) begin
      if (ring_out_valid === 1'b1) begin
        after_reset_outcome = !ring_out_resp ? RING_UNMATCHED : ring_out_err ? RING_ERR : RING_OK;
        fail($sformatf("a packet sent at the first ring_clk edge after ring reset was %s",
                       ring_outcome_name(after_reset_outcome)));
        break;
      end
      @(posedge ring_clk);
      #1;
    end
  endtask

  // A read of each partition's ID, with the ring reset while the partition's node holds the access
  task automatic partition_reset_sweep();
    logic [31:0] value;
    int outcome;
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < 14; k += 2) begin
        fork
          ring_access(1'b0, p + 1, REG_ID, '0, value, outcome);
          begin
            @(posedge ring_clk);
            repeat (p + k) @(posedge ring_clk);
            #(0.7 * real'(random_below(13)));
            ring_reset_with_access();
          end
        join
        reg_read_retry(p + 1, REG_ID, value);
        if (value != PART_ID)
          fail($sformatf("partition %0d ID reads %08h after a ring reset %0d cycles into a read", p, value, k));
        last_progress = cycle;
      end
    end
  endtask

  task automatic core_reset_sweep();
    logic [31:0] value;
    int outcome;
    for (int k = 0; k < 8; k++) begin
      fork
        ring_access(1'b1, 0, REG_DESC_DICT + 2 * 62, 32'h3C3C_C3C3 ^ 32'(k), value, outcome);
        begin
          @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          #(0.7 * real'(random_below(13)));
          core_reset();
        end
      join
      if (outcome == RING_DROPPED || outcome == RING_UNMATCHED)
        fail($sformatf("core reset %0d ring cycles into a write: the packet %s", k, ring_outcome_name(outcome)));
      reg_read_retry(0, REG_ID, value);
      last_progress = cycle;
    end
  endtask

  task automatic both_reset_sweep();
    logic [31:0] value;
    int outcome;
    for (int k = 0; k < 6; k++) begin
      fork
        ring_access(1'b1, 0, REG_DESC_DICT + 2 * 61, 32'h0FF0_F00F ^ 32'(k), value, outcome);
        begin
          @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          #(0.7 * real'(random_below(13)));
          fork
            core_reset();
            ring_reset_with_access();
          join
        end
      join
      reg_read_retry(0, REG_ID, value);
      last_progress = cycle;
    end
  endtask

  // Resets in traffic come after the case's first token beats, while requests are outstanding.
  task automatic wait_for_traffic();
    int mark;
    bit open;
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (round_finished()) begin
        end_round_checks();
        restart_round();
      end
      mark = token_beats;
      while (token_beats < mark + 2 && !round_finished())
        service_reports();
      open = 1'b0;
      for (int step = 0; step < 4000 && !round_finished(); step++) begin
        for (int s = 0; s < STREAMS; s++)
          open |= answer_open[s];
        if (open && (history_waits > 0 || step > 2000))
          break;
        @(posedge clk);
      end
      if (!round_finished()) begin
        $display("NOTE reset with input %sin flight and %0d history requests held",
                 open ? string'("") : string'("not "), history_waits);
        return;
      end
    end
    fail("the case ends too soon for a reset in its traffic");
  endtask

  // The packet is on ring_in at the first ring_clk edge after rst_n rises.
  task automatic core_reset_with_access();
    logic [31:0] value;
    int outcome;
    core_reset();
    ring_access(1'b0, 0, REG_ID, '0, value, outcome, 1'b1);
    if (outcome == RING_DROPPED || outcome == RING_UNMATCHED || (outcome == RING_OK && value != TOP_ID))
      fail($sformatf("the first access after a core reset %s with %08h", ring_outcome_name(outcome), value));
  endtask

  task automatic restart_round();
    logic [31:0] value;
    reg_read_retry(0, REG_ID, value);
    clear_stream_state();
    counter_control(32'd1);
    start_streams();
  endtask

  // First restore of a round, from RESTORE_MAX_CYCLES read back to back from the round's start.
  // It ended after the start of the last read of 0 (not_ended) and by the end of the first read
  // that shows it (seen), both in cycles from round_start.
  task automatic find_first_restore(input longint unsigned round_start, output longint not_ended,
                                    output longint seen, output logic [31:0] length);
    longint read_start;
    logic [31:0] count;
    length = '0;
    not_ended = 0;
    while (length == 0 && cycle - round_start < 64'd100_000) begin
      read_start = longint'(cycle - round_start);
      reg_read(0, REG_RESTORE_MAX_CYCLES, length);
      if (length == 0)
        not_ended = read_start;
    end
    seen = longint'(cycle - round_start);
    if (length == 0)
      fail("no restore in the first 100,000 cycles of the overlimit case");

    // No report has been popped, so a count below 16 shows that no END waited on a full queue.
    reg_read(0, REG_REPORT_COUNT, count);
    $display("NOTE %0d reports in the queue when the first restore was seen", count);
    if (count >= 16)
      fail("the report queue filled before the first restore of the overlimit case");
  endtask

  // POWER-ON RESET
  // The ring's reset runs in a process of its own beside the core's, not in a fork of the main
  // block, because the coverage build's simulator lost that fork's join state when it split the
  // long main block into functions.
  bit power_on_started = 1'b0;
  bit power_on_ring_done = 1'b0;

  initial begin
    wait (power_on_started);
    ring_reset();
    power_on_ring_done = 1'b1;
  end

  task automatic power_on_reset();
    power_on_started = 1'b1;
    core_reset();
    wait (power_on_ring_done);
  endtask

  task automatic reset_test();
    longint unsigned round_start;
    longint not_ended;
    longint restore_seen;
    longint final_not_ended;
    longint final_seen;
    longint first_reset;
    longint last_reset;
    longint reset_at;
    longint read_span;
    logic [31:0] restore_max;
    logic [31:0] final_max;
    logic [31:0] value;
    ring_reset_sweep();
    partition_reset_sweep();
    core_reset_sweep();
    both_reset_sweep();

    load_case("records");
    clear_stream_state();
    start_streams();

    // Core reset alone
    wait_for_traffic();
    core_reset_with_access();
    restart_round();

    // Ring reset alone, with a packet in flight
    wait_for_traffic();
    fork
      begin
        logic [31:0] value;
        int outcome;
        ring_access(1'b0, 0, REG_REPORT_COUNT, '0, value, outcome);
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset_with_access();
      end
    join
    $display("NOTE ring reset alone: the first packet after it was %s", ring_outcome_name(after_reset_outcome));
    while (!round_finished())
      service_reports();
    end_round_checks();

    // Both together
    wait_for_traffic();
    fork
      core_reset();
      ring_reset_with_access();
    join
    restart_round();

    while (!round_finished())
      service_reports();
    end_round_checks();

    // Core resets inside a restore. Each round of the overlimit case starts from a core reset and
    // runs the same way up to the first restore that RESTORE_MAX_CYCLES records, which goes to a
    // far partition, so the first round places it. Its start lies at most its length before the
    // read that saw it, and its end after the last read of 0, so resets spread between those two
    // points fall inside it. Reports are left in the queue until then, so that the reads follow
    // back to back. The case ends fewer streams than the queue holds before that restore, and the
    // scheduler sees the queue only when it is full.
    load_case("overlimit");
    core_reset_with_access();
    reg_read_retry(0, REG_ID, value);
    clear_stream_state();
    start_streams();
    round_start = cycle;
    find_first_restore(round_start, not_ended, restore_seen, restore_max);
    read_span = restore_seen - not_ended;
    first_reset = restore_seen - longint'(restore_max) + RESTORE_RESET_MARGIN;
    last_reset = not_ended - RESTORE_RESET_MARGIN;
    $display("NOTE overlimit case: first restore of %0d cycles ended between %0d and %0d cycles into the round",
             restore_max, not_ended, restore_seen);
    if (restore_max != 0 && last_reset <= first_reset)
      fail($sformatf("the overlimit case's first restore, %0d cycles seen by reads of %0d, leaves no room for resets",
                     restore_max, read_span));
    for (int k = 0; k < RESTORE_RESETS && restore_max != 0 && last_reset > first_reset; k++) begin
      core_reset_with_access();
      reg_read_retry(0, REG_ID, value);
      clear_stream_state();
      start_streams();
      round_start = cycle;

      // The last read before the reset must still find the restore running.
      reset_at = first_reset + (last_reset - first_reset) * k / (RESTORE_RESETS - 1);
      while (longint'(cycle - round_start) < reset_at - read_span)
        @(posedge clk);
      reg_read(0, REG_RESTORE_MAX_CYCLES, value);
      if (value != 0)
        fail($sformatf("core reset %0d: the first restore had ended %0d cycles into the overlimit case", k,
                       cycle - round_start));
      while (longint'(cycle - round_start) < reset_at)
        @(posedge clk);
      $display("NOTE core reset %0d cycles into the overlimit case, %0d after its first restore started at the latest",
               cycle - round_start, longint'(cycle - round_start) - restore_seen + longint'(restore_max));
    end
    core_reset_with_access();
    restart_round();

    // The first restore after the last reset must come where the first round saw it, or the
    // resets' places say nothing.
    round_start = cycle;
    find_first_restore(round_start, final_not_ended, final_seen, final_max);
    if (final_max != restore_max || final_seen > restore_seen + read_span || restore_seen > final_seen + read_span)
      fail($sformatf("the first restore after the resets took %0d cycles, seen %0d cycles in, against %0d and %0d",
                     final_max, final_seen, restore_max, restore_seen));
    while (!round_finished())
      service_reports();
    end_round_checks();
  endtask

  // PUSH-OUT WITH HELD END BYTES
  localparam longint unsigned SLOWEND_START_BOUND = 1000;    // from the release to the waiting stream's start
  localparam longint unsigned SLOWEND_PUSH_WAIT = 5000;      // with the waiting stream enabled, before the release
  localparam longint unsigned SLOWEND_POLL_LIMIT = 10000;

  // The head entry's fields read 0 with no entry, as REPORT_HEAD does.
  task automatic check_empty_report_fields(string when);
    logic [31:0] fields [4];
    for (int r = 0; r < 4; r++)
      reg_read(0, REG_REPORT_OFFSET_LO + r, fields[r]);
    if ({fields[0], fields[1], fields[2], fields[3]} !== 128'd0)
      fail($sformatf("REPORT_OFFSET_LO to REPORT_POS_HI read %08h %08h %08h %08h %s", fields[0], fields[1],
                     fields[2], fields[3], when));
  endtask

  task automatic wait_end_request(int id);
    longint unsigned start;
    start = cycle;
    while (!end_held[id] && cycle - start < 64'd20_000)
      @(posedge clk);
    if (!end_held[id])
      fail($sformatf("stream %0d never asked for its end byte", id));
  endtask

  task automatic release_end_byte(int id);
    answer_due[id] = longint'(cycle);
    end_held[id] = 1'b0;
  endtask

  // Twelve streams fill the lanes one at a time, so that each takes an idle lane, and four more fill
  // the spares. The twelfth comes more than an age tick after the others, so its lane is the youngest
  // of its partition and never the one pushed out. With every end byte held, a waiting stream must
  // start soon after that lane alone gets its answer and ends.
  task automatic slowend_test();
    logic [31:0] value;
    longint unsigned released;
    int waiting_id;
    load_case("slowend");
    add_model_figures();
    clear_stream_state();
    if (stream_count != TOTAL_LANES + PARTS + 1) begin
      fail($sformatf("case slowend has %0d streams, the run needs %0d", stream_count, TOTAL_LANES + PARTS + 1));
      return;
    end
    for (int s = 0; s < STREAMS; s++)
      end_held[s] = 1'b0;
    end_hold = 1'b1;

    for (int i = 0; i < TOTAL_LANES; i++) begin
      if (i == TOTAL_LANES - 1)
        wait_core_cycles(1100);
      enable_stream(i);
      wait_end_request(stream_id[i]);
    end
    for (int i = TOTAL_LANES; i < TOTAL_LANES + PARTS; i++)
      enable_stream(i);
    for (int k = 0; k < 100 && in_progress != 32'(TOTAL_LANES + PARTS); k++)
      reg_read(0, REG_STREAMS_IN_PROGRESS, in_progress);
    if (in_progress != 32'(TOTAL_LANES + PARTS))
      fail($sformatf("%0d streams in progress with the lanes and spares filled", in_progress));
    wait_core_cycles(1000);

    waiting_id = stream_id[stream_count - 1];
    enable_stream(stream_count - 1);
    reg_read(0, REG_DESC_CTRL + 2 * waiting_id, value);
    if (value != 32'h3)
      fail($sformatf("DESC_CTRL of stream %0d reads %08h with every lane and spare full", waiting_id, value));
    last_progress = cycle;
    wait_core_cycles(int'(SLOWEND_PUSH_WAIT));

    release_end_byte(stream_id[TOTAL_LANES - 1]);
    released = cycle;
    last_progress = cycle;
    value = 32'h3;
    while (value[3:1] == 3'd1 && cycle - released < SLOWEND_POLL_LIMIT)
      reg_read(0, REG_DESC_CTRL + 2 * waiting_id, value);
    $display("NOTE stream %0d: DESC_CTRL %08h %0d cycles after the end byte of stream %0d was answered",
             waiting_id, value, cycle - released, stream_id[TOTAL_LANES - 1]);
    if (value[3:1] == 3'd1 || cycle - released > SLOWEND_START_BOUND)
      fail($sformatf("stream %0d waited %0d cycles after a lane went idle, more than %0d", waiting_id,
                     cycle - released, SLOWEND_START_BOUND));

    end_hold = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      if (end_held[s])
        release_end_byte(s);
    while (!round_finished())
      service_reports();
    end_round_checks();
    check_empty_report_fields("with the report queue empty");
  endtask

  // PUSH-OUT WITH HELD INPUT ANSWERS
  localparam int HELDINPUT_LONG = 16;                          // streams 0 to 15 fill the lanes and spares
  localparam longint unsigned HELDINPUT_HOLD_AT = 6000;        // round cycle from which their answers are held
  localparam longint unsigned HELDINPUT_RELEASE_AFTER = 2000;  // cycles of holding before one stream goes on
  localparam longint unsigned HELDINPUT_END_LIMIT = 40000;
  // From the released stream's final beat to a waiting stream leaving the waiting state. The END, the
  // idle lane's swap and SWITCHED take well under 100 cycles and the NEW follows at once. The rest covers
  // the 260-cycle refill of the spare and the host's reads of the four waiting streams over the ring.
  localparam longint unsigned HELDINPUT_START_BOUND = 2000;
  localparam longint unsigned HELDINPUT_POLL_LIMIT = 10000;

  task automatic wait_first_request(int id);
    longint unsigned start;
    start = cycle;
    while (!answer_open[id] && input_next[id] == 0 && cycle - start < 64'd20_000)
      @(posedge clk);
    if (!answer_open[id] && input_next[id] == 0)
      fail($sformatf("stream %0d never asked for input", id));
  endtask

  task automatic release_input(int id);
    input_hold[id] = 1'b0;
    if (answer_open[id] && answer_due[id] == HELD_ANSWER_DUE)
      answer_due[id] = longint'(cycle);
  endtask

  // Twelve long streams fill the lanes one at a time, the twelfth more than an age tick after the
  // others, so that its lane is the youngest of its partition and is never pushed out. Four more fill
  // the spares and four short ones wait, so that admission pushes out one lane of each partition. The
  // pushed-out lanes stay far from their chunk boundary while the source holds every answer of the
  // long streams. It then answers the twelfth stream alone, and once that stream has ended, a waiting
  // stream must be started in the spare of its partition within the bound.
  task automatic heldinput_test();
    logic [31:0] value;
    longint unsigned round_start;
    longint unsigned released;
    longint unsigned ended;
    int released_id;
    int started_id;
    round_start = cycle;
    load_case("heldinput");
    add_model_figures();
    clear_stream_state();
    if (stream_count != HELDINPUT_LONG + 4) begin
      fail($sformatf("case heldinput has %0d streams, the run needs %0d", stream_count, HELDINPUT_LONG + 4));
      return;
    end

    for (int i = 0; i < TOTAL_LANES; i++) begin
      if (i == TOTAL_LANES - 1)
        wait_core_cycles(1100);
      enable_stream(i);
      wait_first_request(stream_id[i]);
    end
    for (int i = TOTAL_LANES; i < HELDINPUT_LONG; i++)
      enable_stream(i);
    for (int k = 0; k < 100 && in_progress != 32'(HELDINPUT_LONG); k++)
      reg_read(0, REG_STREAMS_IN_PROGRESS, in_progress);
    if (in_progress != 32'(HELDINPUT_LONG))
      fail($sformatf("%0d streams in progress with the lanes and spares filled", in_progress));
    for (int i = HELDINPUT_LONG; i < stream_count; i++)
      enable_stream(i);
    for (int i = HELDINPUT_LONG; i < stream_count; i++) begin
      reg_read(0, REG_DESC_CTRL + 2 * stream_id[i], value);
      if (value != 32'h3)
        fail($sformatf("DESC_CTRL of stream %0d reads %08h with every lane and spare full", stream_id[i], value));
    end

    while (cycle - round_start < HELDINPUT_HOLD_AT)
      @(posedge clk);
    for (int i = 0; i < HELDINPUT_LONG; i++)
      input_hold[stream_id[i]] = 1'b1;
    $display("NOTE heldinput: answers of streams %0d to %0d held from cycle %0d of the round", stream_id[0],
             stream_id[HELDINPUT_LONG - 1], cycle - round_start);
    wait_core_cycles(int'(HELDINPUT_RELEASE_AFTER));

    released_id = stream_id[TOTAL_LANES - 1];
    release_input(released_id);
    released = cycle;
    while (tokens_ended[released_id] == 0 && cycle - released < HELDINPUT_END_LIMIT)
      @(posedge clk);
    ended = cycle;
    if (tokens_ended[released_id] == 0)
      fail($sformatf("stream %0d did not end within %0d cycles of its release", released_id, HELDINPUT_END_LIMIT));
    $display("NOTE heldinput: stream %0d released at cycle %0d of the round, final beat %0d cycles later",
             released_id, released - round_start, ended - released);

    started_id = -1;
    last_progress = cycle;
    while (started_id < 0 && cycle - ended < HELDINPUT_POLL_LIMIT) begin
      for (int i = HELDINPUT_LONG; i < stream_count && started_id < 0; i++) begin
        reg_read(0, REG_DESC_CTRL + 2 * stream_id[i], value);
        if (value[3:1] != 3'd1)
          started_id = stream_id[i];
      end
    end
    if (started_id < 0) begin
      fail($sformatf("no waiting stream started within %0d cycles of the final beat of stream %0d",
                     HELDINPUT_POLL_LIMIT, released_id));
    end else begin
      $display("NOTE heldinput: stream %0d left the waiting state %0d cycles after the final beat of stream %0d",
               started_id, cycle - ended, released_id);
      if (cycle - ended > HELDINPUT_START_BOUND)
        fail($sformatf("stream %0d started %0d cycles after a lane went idle, more than %0d", started_id,
                       cycle - ended, HELDINPUT_START_BOUND));
    end

    for (int i = 0; i < HELDINPUT_LONG; i++)
      release_input(stream_id[i]);
    last_progress = cycle;
    while (!round_finished())
      service_reports();
    end_round_checks();
  endtask

  // MAIN
  initial begin : main
    // The design's assertions describe a reset design, so they wait for the power-on reset;
    // from a random start state they would fire before it.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    clear_stream_state();
    for (int s = 0; s < STREAMS; s++) begin
      stream_index[s] = -1;
      answer_open[s] = 1'b0;
      answer_left[s] = 0;
      input_hold[s] = 1'b0;
    end
    for (int e = 0; e < MAX_HISTORY_WAITS; e++)
      wait_used[e] = 1'b0;

    case (test_name)
      "basic": begin
        round_names = '{"beats", "basic"};
        check_figures = 1'b1;
      end
      "chunks": begin
        round_names = '{"farslots", "chunks"};
        check_figures = 1'b1;
      end
      "props": begin
        round_names = '{"lastbyte", "props", "unsupported"};
        check_figures = 1'b1;
      end
      "corrupt": begin
        round_names = '{"stops", "corrupt", "corrupt"};
        check_figures = 1'b1;
      end
      "farmatch": begin
        round_names = '{"farmatch"};
        check_figures = 1'b1;
        previous_late = 1'b1;
        token_stalls = 1'b1;
        token_long_stalls = 1'b1;
        long_stall_every = 1000;
      end
      "records": begin
        round_names = '{"records"};
        check_figures = 1'b1;
      end
      "nearmatch": begin
        round_names = '{"nearmatch"};
        check_figures = 1'b1;
        many_test = 1'b1;
      end
      "workload": begin
        round_names = '{"tailrate", "workload"};
        check_figures = 1'b1;
        workload_test = 1'b1;
      end
      "many": begin
        round_names = '{"dictreset", "many"};
        many_test = 1'b1;
        token_stalls = 1'b1;
        token_long_stalls = 1'b1;
        history_random = 1'b1;
      end
      "ecc": begin
        round_names = '{"spills", "many"};
        ecc_test = 1'b1;
        many_test = 1'b1;
      end
      "slow": begin
        round_names = '{"corrupt", "nearmatch"};
        input_slow = 1'b1;
        token_stalls = 1'b1;
        history_random = 1'b1;
        reuse_stopped = 1'b1;
      end
      "restart": begin
        round_names = '{"basic"};
        restart_ended = 1'b1;
        token_long_holds = 1'b1;
      end
      "reset": begin
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // Stall settings can be overridden to isolate a failure
    void'($value$plusargs("input_slow=%d", input_slow));
    void'($value$plusargs("token_stalls=%d", token_stalls));
    void'($value$plusargs("history_random=%d", history_random));

    power_on_reset();
    $asserton;
    repeat (6) @(posedge ring_clk);
    reset_done = 1'b1;
    run_start_cycle = cycle;
    last_progress = cycle;

    check_ids();
    counter_control(32'd1);

    if (test_name == "records") begin
      check_empty_report_fields("after reset");
      heldinput_test();
      slowend_test();
    end
    if (test_name == "reset") begin
      reset_test();
    end else begin
      if (ecc_test) begin
        flip_window_round("spills");
        flip_window_round("many");
        spill_flip_round("nearmatch");
        spill_flip_round("spills");

        // The single flip replaces the last round's double flip, which may still be pending, and the
        // spaced flips start again from the stream limit.
        reg_write(0, REG_ECC_INJECT, 32'd1);
        ecc_phase = 1;
        stored_at_limit = -1;
        reg_read(0, REG_ECC_CORRECTED, ecc_corrected_base);
        reg_read(0, REG_ECC_UNCORRECTABLE, ecc_rows_base);
        ecc_reports_base = ecc_reports;
      end
      foreach (round_names[r])
        run_round(round_names[r]);
      if (workload_test)
        report_workload();
      if (workload_test || test_name == "nearmatch")
        report_history_requests();
      if (check_figures)
        check_lane_figures();
    end

    if (ecc_test) begin
      logic [31:0] corrected;
      logic [31:0] uncorrectable;
      int stops;
      reg_read(0, REG_ECC_CORRECTED, corrected);
      reg_read(0, REG_ECC_UNCORRECTABLE, uncorrectable);
      corrected -= ecc_corrected_base;
      uncorrectable -= ecc_rows_base;
      stops = ecc_reports - ecc_reports_base;
      // A flip armed after the last spill never lands, so only the stops are counted against the register.
      $display("NOTE %0d double flips armed, %0d streams stopped, %0d rows counted uncorrectable", ecc_armed,
               stops, uncorrectable);
      // The counter counts rows, and two flips can meet rows of one spill.
      if (corrected != 1 || uncorrectable < 32'(stops) || uncorrectable > 32'(ecc_armed) || stops < 2)
        fail($sformatf("ECC counters read %0d corrected and %0d uncorrectable, %0d streams stopped by %0d flips",
                       corrected, uncorrectable, stops, ecc_armed));
      // Flips are armed more than a spill's 858 cycles apart, and a flip that has not landed is replaced
      // by the next, so no three flips meet one spill. Every counted row belongs to a stream that must stop.
      if (uncorrectable > 32'(2 * stops))
        fail($sformatf("%0d rows counted uncorrectable, more than two for each of the %0d stopped streams",
                       uncorrectable, stops));
    end

    $display("NOTE %0d input beats, %0d token beats, %0d history answers, %0d reports, %0d entries reused",
             input_beats, token_beats, history_answers, reports_total, reused_entries);
    if (many_test)
      $display("NOTE at most %0d streams in progress", most_in_progress);

    // Every stream that was in the full store has since finished, so switching went on.
    if (many_test && !ecc_test) begin
      if (most_in_progress != MAX_IN_PROGRESS)
        fail($sformatf("at most %0d streams in progress, the store never filled to %0d", most_in_progress,
                       MAX_IN_PROGRESS));
      else if (stored_at_limit <= 0)
        fail($sformatf("no stream was in the store with %0d streams in progress", MAX_IN_PROGRESS));
    end
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    finish_run();
  end

endmodule
