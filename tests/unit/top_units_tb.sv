// Unit testbench of the top's store, link slices, input distributor, merger, arbiter, registers, scheduler and DMA.
`timescale 1ns / 1ps

module top_units_tb;
  import lzd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #0.476 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $error("%0t %s", $time, message);
  endtask

  // The bench drives and samples at the falling edge, so that it never races the design.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ===========================================================================
  // CONTEXT STORE
  // ===========================================================================
  logic          st_wr_en = 1'b0;
  logic [2:0]    st_wr_slot;
  logic [8:0]    st_wr_row;
  logic [246:0]  st_wr_data;
  logic          st_rd_en = 1'b0;
  logic [2:0]    st_rd_slot;
  logic [8:0]    st_rd_row;
  logic          st_rd_valid;
  logic [246:0]  st_rd_data;
  logic          st_rd_corrected;
  logic          st_rd_uncorrectable;
  logic          st_inject_valid = 1'b0;
  logic [1:0]    st_inject_flips = 2'd0;

  lzd_ctx_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_en            (st_wr_en),
    .wr_slot          (st_wr_slot),
    .wr_row           (st_wr_row),
    .wr_data          (st_wr_data),
    .rd_en            (st_rd_en),
    .rd_slot          (st_rd_slot),
    .rd_row           (st_rd_row),
    .rd_valid         (st_rd_valid),
    .rd_data          (st_rd_data),
    .rd_corrected     (st_rd_corrected),
    .rd_uncorrectable (st_rd_uncorrectable),
    .inject_valid     (st_inject_valid),
    .inject_flips     (st_inject_flips)
  );

  function automatic logic [246:0] row_pattern(input int slot, input int row, input int salt);
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = 32'(slot * 32'h01000193 + row * 32'h9E3779B1 + salt * 32'h7F4A7C15 + k * 32'h2545F491);
    return value[246:0];
  endfunction

  task automatic store_write(input int slot, input int row, input logic [246:0] data);
    @(negedge clk);
    st_wr_en = 1'b1;
    st_wr_slot = 3'(slot);
    st_wr_row = 9'(row);
    st_wr_data = data;
    @(negedge clk);
    st_wr_en = 1'b0;
  endtask

  // One read, with its result and flags.
  task automatic store_read(input int slot, input int row, output logic [246:0] data,
                            output logic corrected, output logic uncorrectable);
    int latency;
    @(negedge clk);
    st_rd_en = 1'b1;
    st_rd_slot = 3'(slot);
    st_rd_row = 9'(row);
    @(negedge clk);
    st_rd_en = 1'b0;
    latency = 1;
    while (!st_rd_valid) begin
      @(negedge clk);
      latency++;
      if (latency > 8) begin
        fail("store read returned no data");
        break;
      end
    end
    if (latency != 6)
      fail($sformatf("store read latency %0d, expected 6", latency));
    data = st_rd_data;
    corrected = st_rd_corrected;
    uncorrectable = st_rd_uncorrectable;
  endtask

  task automatic store_check(input int slot, input int row, input logic [246:0] expect_data,
                             input logic expect_corrected, input logic expect_uncorrectable,
                             input string label);
    logic [246:0] data;
    logic corrected;
    logic uncorrectable;
    store_read(slot, row, data, corrected, uncorrectable);
    checks++;
    if (!expect_uncorrectable && data !== expect_data)
      fail($sformatf("%s: slot %0d row %0d data mismatch", label, slot, row));
    if (corrected !== expect_corrected || uncorrectable !== expect_uncorrectable)
      fail($sformatf("%s: slot %0d row %0d flags corrected %b uncorrectable %b, expected %b %b",
                     label, slot, row, corrected, uncorrectable, expect_corrected, expect_uncorrectable));
  endtask

  // Flip stored code bits through the macro model, row r of the slot.
  task automatic flip_stored(input int slot, input int row, input int bit_a, input int bit_b);
    int macro_index;
    wait_cycles(2);
    macro_index = 2 * slot + row / 256;
    case (macro_index)
      0:  begin u_store.g_store[0].u_sram.u_macro.mem[row % 256][bit_a] ^= 1'b1;  if (bit_b >= 0) u_store.g_store[0].u_sram.u_macro.mem[row % 256][bit_b] ^= 1'b1;  end
      3:  begin u_store.g_store[3].u_sram.u_macro.mem[row % 256][bit_a] ^= 1'b1;  if (bit_b >= 0) u_store.g_store[3].u_sram.u_macro.mem[row % 256][bit_b] ^= 1'b1;  end
      15: begin u_store.g_store[15].u_sram.u_macro.mem[row % 256][bit_a] ^= 1'b1; if (bit_b >= 0) u_store.g_store[15].u_sram.u_macro.mem[row % 256][bit_b] ^= 1'b1; end
      default: fail("flip_stored: macro not wired in the bench");
    endcase
  endtask

  task automatic test_store();
    int rows[6] = '{0, 1, 255, 256, 300, 511};
    logic [246:0] data;
    logic corrected;
    logic uncorrectable;
    int errors_at_start;

    // Plain writes and reads in every slot and both macros of each
    errors_at_start = errors;
    for (int slot = 0; slot < 8; slot++)
      foreach (rows[i])
        store_write(slot, rows[i], row_pattern(slot, rows[i], 0));
    for (int slot = 0; slot < 8; slot++)
      foreach (rows[i])
        store_check(slot, rows[i], row_pattern(slot, rows[i], 0), 1'b0, 1'b0, "plain");

    // Back-to-back reads, one per cycle
    begin
      int seen = 0;
      for (int k = 0; k < 20; k++) begin
        @(negedge clk);
        if (st_rd_valid) begin
          checks++;
          if (st_rd_data !== row_pattern(seen % 8, rows[seen % 6], 0))
            fail($sformatf("streamed read %0d mismatch", seen));
          seen++;
        end
        st_rd_en = (k < 12);
        st_rd_slot = 3'(k % 8);
        st_rd_row = 9'(rows[k % 6]);
      end
      if (seen != 12)
        fail($sformatf("streamed reads returned %0d rows, expected 12", seen));
    end
    $display("store: plain and streamed reads, %0d errors", errors - errors_at_start);

    // A write and a read in one cycle, to two macros of the same column
    errors_at_start = errors;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        int write_macro = 8 * (column / 2) + 2 * row + column % 2;
        int read_macro = 8 * (column / 2) + 2 * ((row + 1) % 4) + column % 2;
        int write_row = 40 + 256 * (write_macro % 2) + row;
        int read_row = (read_macro % 2) ? 300 : 1;
        int latency = 1;
        @(negedge clk);
        st_wr_en = 1'b1;
        st_wr_slot = 3'(write_macro / 2);
        st_wr_row = 9'(write_row);
        st_wr_data = row_pattern(write_macro / 2, write_row, 5);
        st_rd_en = 1'b1;
        st_rd_slot = 3'(read_macro / 2);
        st_rd_row = 9'(read_row);
        @(negedge clk);
        st_wr_en = 1'b0;
        st_rd_en = 1'b0;
        while (!st_rd_valid && latency <= 8) begin
          @(negedge clk);
          latency++;
        end
        checks++;
        if (!st_rd_valid || st_rd_data !== row_pattern(read_macro / 2, read_row, 0))
          fail($sformatf("read of macro %0d beside a write to macro %0d mismatch", read_macro, write_macro));
        store_check(write_macro / 2, write_row, row_pattern(write_macro / 2, write_row, 5), 1'b0, 1'b0,
                    $sformatf("write to macro %0d beside a read", write_macro));
      end
    end
    $display("store: writes beside reads in each column, %0d errors", errors - errors_at_start);

    // Every single-bit error corrected, in a low and a high macro
    errors_at_start = errors;
    for (int b = 0; b < 256; b++) begin
      store_write(0, 7, row_pattern(0, 7, b));
      flip_stored(0, 7, b, -1);
      store_check(0, 7, row_pattern(0, 7, b), 1'b1, 1'b0, $sformatf("single bit %0d", b));
    end
    for (int b = 0; b < 256; b += 17) begin
      store_write(7, 400, row_pattern(7, 400, b));
      flip_stored(7, 400, b, -1);
      store_check(7, 400, row_pattern(7, 400, b), 1'b1, 1'b0, $sformatf("single bit %0d high", b));
    end
    $display("store: single-bit correction, %0d errors", errors - errors_at_start);

    // Double-bit errors detected
    errors_at_start = errors;
    for (int k = 0; k < 200; k++) begin
      int bit_a = $urandom_range(0, 255);
      int bit_b = (bit_a + $urandom_range(1, 255)) % 256;
      store_write(1, 260, row_pattern(1, 260, k));
      flip_stored(1, 260, bit_a, bit_b);
      store_check(1, 260, row_pattern(1, 260, k), 1'b0, 1'b1, $sformatf("double bits %0d %0d", bit_a, bit_b));
    end
    $display("store: double-bit detection, %0d errors", errors - errors_at_start);

    // Fault injection into the next written row only
    errors_at_start = errors;
    @(negedge clk);
    st_inject_valid = 1'b1;
    st_inject_flips = 2'd1;
    @(negedge clk);
    st_inject_valid = 1'b0;
    wait_cycles(3);
    store_write(2, 10, row_pattern(2, 10, 1));
    store_write(2, 11, row_pattern(2, 11, 1));
    store_check(2, 10, row_pattern(2, 10, 1), 1'b1, 1'b0, "inject one");
    store_check(2, 11, row_pattern(2, 11, 1), 1'b0, 1'b0, "row after inject one");
    @(negedge clk);
    st_inject_valid = 1'b1;
    st_inject_flips = 2'd2;
    @(negedge clk);
    st_inject_valid = 1'b0;
    store_write(5, 499, row_pattern(5, 499, 2));
    store_write(5, 498, row_pattern(5, 498, 2));
    store_check(5, 499, row_pattern(5, 499, 2), 1'b0, 1'b1, "inject two");
    store_check(5, 498, row_pattern(5, 498, 2), 1'b0, 1'b0, "row after inject two");
    $display("store: fault injection, %0d errors", errors - errors_at_start);
  endtask

  // ===========================================================================
  // LINK SLICE AND PIPELINE REGISTER
  // ===========================================================================
  logic        ls_in_valid = 1'b0;
  logic        ls_in_ready;
  logic [15:0] ls_in_data;
  logic        ls_out_valid;
  logic        ls_out_ready = 1'b0;
  logic [15:0] ls_out_data;
  logic        ls_idle;
  logic        lr_in_valid = 1'b0;
  logic [15:0] lr_in_data;
  logic        lr_out_valid;
  logic [15:0] lr_out_data;

  lzd_link_slice #(
    .WIDTH      (16),
    .RESET_BITS (2)
  ) u_link_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ls_in_valid),
    .in_ready  (ls_in_ready),
    .in_data   (ls_in_data),
    .out_valid (ls_out_valid),
    .out_ready (ls_out_ready),
    .out_data  (ls_out_data),
    .idle      (ls_idle)
  );

  lzd_link_register #(
    .WIDTH (16)
  ) u_link_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lr_in_valid),
    .in_data   (lr_in_data),
    .out_valid (lr_out_valid),
    .out_data  (lr_out_data)
  );

  // Phase 0 runs both sides at full rate, phase 1 with random valid and ready. The slice must
  // keep order, lose and repeat nothing, pass one message a cycle at full rate, hold its
  // output while stalled, and read idle exactly after a cycle with nothing inside or offered.
  task automatic test_link_slice();
    int errors_at_start;
    int sent;
    int received;
    int held_count;
    int full_rate_cycles;
    bit producer_fire;
    bit consumer_fire;
    bit quiet;
    bit stalled;
    logic [15:0] stalled_data;
    int register_sent;
    int register_seen;
    errors_at_start = errors;
    sent = 0;
    received = 0;
    held_count = 0;
    full_rate_cycles = 0;
    producer_fire = 1'b0;
    consumer_fire = 1'b0;
    stalled = 1'b0;
    quiet = 1'b1;
    register_sent = 0;
    register_seen = 0;

    checks++;
    if (ls_out_data[1:0] !== 2'b00)
      fail("link slice: reset bits of the output not 0 after reset");

    for (int cycle = 0; cycle < 4000; cycle++) begin
      bit random_phase = cycle >= 200;
      @(negedge clk);

      // Transfers at the last edge
      if (producer_fire) begin
        sent++;
        held_count++;
        ls_in_valid = 1'b0;
        producer_fire = 1'b0;
      end
      if (consumer_fire) begin
        held_count--;
        received++;
        consumer_fire = 1'b0;
      end

      checks++;
      if (ls_idle != quiet)
        fail($sformatf("link slice: idle %b, expected %b", ls_idle, quiet));
      if (stalled && (!ls_out_valid || ls_out_data !== stalled_data))
        fail("link slice: output changed while stalled");
      if (held_count == 2 && ls_in_ready)
        fail("link slice: ready with both entries full");
      if (held_count < 2 && !ls_in_ready)
        fail("link slice: not ready with an entry free");
      if (ls_out_valid != (held_count != 0))
        fail($sformatf("link slice: valid %b with %0d messages held_count", ls_out_valid, held_count));

      // Pipeline register: each message one cycle later
      if (lr_out_valid) begin
        checks++;
        if (lr_out_data !== 16'(register_seen * 7 + 3))
          fail($sformatf("link register: message %0d wrong", register_seen));
        register_seen++;
      end
      lr_in_valid = random_phase ? ($urandom_range(0, 1) == 1) : 1'b1;
      if (lr_in_valid) begin
        lr_in_data = 16'(register_sent * 7 + 3);
        register_sent++;
      end

      if (!ls_in_valid && (!random_phase || $urandom_range(0, 2) != 0)) begin
        ls_in_valid = 1'b1;
        ls_in_data = 16'(sent * 13 + 5);
      end
      ls_out_ready = random_phase ? ($urandom_range(0, 2) != 0) : 1'b1;

      if (ls_out_valid && ls_out_ready) begin
        checks++;
        if (ls_out_data !== 16'(received * 13 + 5))
          fail($sformatf("link slice: message %0d out of order or lost", received));
        consumer_fire = 1'b1;
        if (!random_phase)
          full_rate_cycles++;
      end
      stalled = ls_out_valid && !ls_out_ready;
      stalled_data = ls_out_data;
      if (ls_in_valid && ls_in_ready)
        producer_fire = 1'b1;
      quiet = held_count == 0 && !ls_in_valid;
    end

    @(negedge clk);
    if (lr_out_valid) begin
      checks++;
      if (lr_out_data !== 16'(register_seen * 7 + 3))
        fail($sformatf("link register: message %0d wrong", register_seen));
      register_seen++;
    end
    ls_in_valid = 1'b0;
    lr_in_valid = 1'b0;
    ls_out_ready = 1'b1;
    wait_cycles(4);
    checks++;
    if (full_rate_cycles < 195)
      fail($sformatf("link slice: %0d transfers in 200 full-rate cycles", full_rate_cycles));
    if (register_seen != register_sent)
      fail($sformatf("link register: %0d of %0d messages", register_seen, register_sent));
    $display("link slice: %0d messages, %0d at full rate, register %0d messages, %0d errors",
             received, full_rate_cycles, register_seen, errors - errors_at_start);
  endtask

  // ===========================================================================
  // INPUT DISTRIBUTOR
  // ===========================================================================
  logic [PARTS-1:0]                dist_req_valid = '0;
  logic [PARTS-1:0]                dist_req_ready;
  logic [PARTS-1:0][LANE_W-1:0]    dist_req_lane;
  logic [PARTS-1:0][STREAM_W-1:0]  dist_req_stream;
  logic [PARTS-1:0][5:0]           dist_req_bytes;
  logic                            in_req_valid;
  logic                            in_req_ready = 1'b0;
  logic [STREAM_W-1:0]             in_req_stream;
  logic [5:0]                      in_req_bytes;
  logic                            s_tvalid = 1'b0;
  logic [127:0]                    s_tdata;
  logic [15:0]                     s_tkeep;
  logic [STREAM_W-1:0]             s_tid;
  logic                            s_tlast;
  logic [PARTS-1:0]                feed_valid;
  logic [LANE_W-1:0]               feed_lane;
  logic [127:0]                    feed_data;
  logic [15:0]                     feed_keep;
  logic                            feed_last;
  logic [PARTS-1:0][LANES-1:0]     lane_input_open;
  logic [15:0]                     dropped_beats;

  lzd_in_dist u_in_dist (
    .clk             (clk),
    .rst_n           (rst_n),
    .part_req_valid  (dist_req_valid),
    .part_req_ready  (dist_req_ready),
    .part_req_lane   (dist_req_lane),
    .part_req_stream (dist_req_stream),
    .part_req_bytes  (dist_req_bytes),
    .in_req_valid    (in_req_valid),
    .in_req_ready    (in_req_ready),
    .in_req_stream   (in_req_stream),
    .in_req_bytes    (in_req_bytes),
    .s_axis_tvalid   (s_tvalid),
    .s_axis_tdata    (s_tdata),
    .s_axis_tkeep    (s_tkeep),
    .s_axis_tid      (s_tid),
    .s_axis_tlast    (s_tlast),
    .feed_valid      (feed_valid),
    .feed_lane       (feed_lane),
    .feed_data       (feed_data),
    .feed_keep       (feed_keep),
    .feed_last       (feed_last),
    .lane_input_open (lane_input_open),
    .dropped_beats   (dropped_beats)
  );

  function automatic logic [7:0] stream_byte(input int stream, input int index);
    return 8'(stream * 37 + index * 11 + (index >> 8));
  endfunction

  // Lane models: lane l of partition p runs stream 16*(p%2) + 4*l + p/2 + 32*(l%2).
  int  lane_stream  [PARTS][LANES];
  bit  lane_waiting [PARTS][LANES];
  int  lane_left    [PARTS][LANES];
  int  lane_taken   [PARTS][LANES];
  int  lane_done    [PARTS][LANES];
  int  dist_target;
  int  dist_answers;

  // Source model: requests queued in arrival order, answers interleaved by stream.
  int  source_stream [$];
  int  source_left   [$];
  int  source_sent   [STREAMS];

  task automatic test_in_dist();
    int errors_at_start;
    int dropped_at_start;
    bit request_fire [PARTS];
    bit source_fire;
    int source_fire_stream;
    int source_fire_bytes;
    errors_at_start = errors;
    dist_target = 40;
    dist_answers = 0;
    source_fire = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      request_fire[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_stream[p][l] = 16 * (p % 2) + 4 * l + p / 2 + 32 * (l % 2);
        lane_waiting[p][l] = 1'b0;
        lane_taken[p][l] = 0;
        lane_done[p][l] = 0;
      end
    end
    foreach (source_sent[s])
      source_sent[s] = 0;

    while (dist_answers < dist_target * PARTS * LANES) begin
      @(negedge clk);

      // Feed beats of the last cycle
      for (int p = 0; p < PARTS; p++) begin
        if (feed_valid[p]) begin
          int lane = int'(feed_lane);
          int count = $countones(feed_keep);
          int stream = lane_stream[p][lane];
          checks++;
          if (!lane_waiting[p][lane])
            fail($sformatf("feed beat to partition %0d lane %0d without a request", p, lane));
          for (int k = 0; k < count; k++)
            if (feed_data[8*k +: 8] !== stream_byte(stream, lane_taken[p][lane] + k))
              fail($sformatf("feed byte %0d of stream %0d wrong", lane_taken[p][lane] + k, stream));
          lane_taken[p][lane] += count;
          lane_left[p][lane] -= count;
          if (feed_last != (lane_left[p][lane] == 0))
            fail($sformatf("feed_last wrong for stream %0d", stream));
          if (feed_last) begin
            lane_waiting[p][lane] = 1'b0;
            lane_done[p][lane]++;
            dist_answers++;
          end
        end
      end

      // Partition request ports
      for (int p = 0; p < PARTS; p++) begin
        if (request_fire[p]) begin
          dist_req_valid[p] = 1'b0;
          request_fire[p] = 1'b0;
        end
        if (!dist_req_valid[p]) begin
          int lane = $urandom_range(0, LANES - 1);
          if (!lane_waiting[p][lane] && lane_done[p][lane] < dist_target && $urandom_range(0, 3) != 0) begin
            int bytes = $urandom_range(1, 32);
            lane_waiting[p][lane] = 1'b1;
            lane_left[p][lane] = bytes;
            dist_req_valid[p] = 1'b1;
            dist_req_lane[p] = LANE_W'(lane);
            dist_req_stream[p] = STREAM_W'(lane_stream[p][lane]);
            dist_req_bytes[p] = 6'(bytes);
          end
        end
        if (dist_req_valid[p] && dist_req_ready[p])
          request_fire[p] = 1'b1;
      end

      // Source request port with random backpressure
      if (source_fire) begin
        source_stream.push_back(source_fire_stream);
        source_left.push_back(source_fire_bytes);
        source_fire = 1'b0;
      end
      in_req_ready = ($urandom_range(0, 2) != 0);
      if (in_req_valid && in_req_ready) begin
        source_fire = 1'b1;
        source_fire_stream = int'(in_req_stream);
        source_fire_bytes = int'(in_req_bytes);
      end

      // Source beats, any queued stream, one beat per cycle at most
      s_tvalid = 1'b0;
      if (source_stream.size() != 0 && $urandom_range(0, 4) != 0) begin
        int pick = $urandom_range(0, source_stream.size() - 1);
        int stream = source_stream[pick];
        int count = (source_left[pick] > 16) ? 16 : source_left[pick];
        logic [127:0] data = '0;
        for (int k = 0; k < count; k++)
          data[8*k +: 8] = stream_byte(stream, source_sent[stream] + k);
        source_sent[stream] += count;
        source_left[pick] -= count;
        s_tvalid = 1'b1;
        s_tdata = data;
        s_tkeep = 16'((32'd1 << count) - 1);
        s_tid = STREAM_W'(stream);
        s_tlast = (source_left[pick] == 0);
        if (source_left[pick] == 0) begin
          source_stream.delete(pick);
          source_left.delete(pick);
        end
      end
    end
    in_req_ready = 1'b0;
    wait_cycles(4);

    // A beat for a stream with no request is dropped and counted
    dropped_at_start = int'(dropped_beats);
    @(negedge clk);
    s_tvalid = 1'b1;
    s_tid = 6'd63;
    s_tkeep = 16'h00FF;
    s_tlast = 1'b1;
    @(negedge clk);
    s_tvalid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (feed_valid != '0)
        fail("beat without a request reached a partition");
    end
    checks++;
    if (int'(dropped_beats) != dropped_at_start + 1)
      fail($sformatf("dropped beat count %0d, expected %0d", dropped_beats, dropped_at_start + 1));
    $display("input distributor: %0d answers, %0d errors", dist_answers, errors - errors_at_start);
  endtask

  // ===========================================================================
  // TOKEN MERGER
  // ===========================================================================
  logic [PARTS-1:0]                tm_valid = '0;
  logic [PARTS-1:0]                tm_ready;
  logic [PARTS-1:0][127:0]         tm_data;
  logic [PARTS-1:0][15:0]          tm_keep;
  logic [PARTS-1:0][STREAM_W-1:0]  tm_stream;
  logic [PARTS-1:0][1:0]           tm_user;
  logic [PARTS-1:0]                tm_last;
  logic                            m_tvalid;
  logic                            m_tready = 1'b0;
  logic [127:0]                    m_tdata;
  logic [15:0]                     m_tkeep;
  logic [STREAM_W-1:0]             m_tid;
  logic [1:0]                      m_tuser;
  logic                            m_tlast;
  logic [PARTS-1:0]                tm_drained;

  lzd_tok_merge u_tok_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .part_tok_valid  (tm_valid),
    .part_tok_ready  (tm_ready),
    .part_tok_data   (tm_data),
    .part_tok_keep   (tm_keep),
    .part_tok_stream (tm_stream),
    .part_tok_user   (tm_user),
    .part_tok_last   (tm_last),
    .m_axis_tvalid   (m_tvalid),
    .m_axis_tready   (m_tready),
    .m_axis_tdata    (m_tdata),
    .m_axis_tkeep    (m_tkeep),
    .m_axis_tid      (m_tid),
    .m_axis_tuser    (m_tuser),
    .m_axis_tlast    (m_tlast),
    .part_drained    (tm_drained)
  );

  task automatic test_tok_merge();
    int errors_at_start;
    int beats = 300;
    int sent[PARTS];
    int seen[PARTS];
    int in_merger[PARTS];
    bit producer_fire[PARTS];
    bit consumer_fire;
    bit quiet[PARTS];
    logic [127:0] out_data;
    logic [15:0] out_keep;
    logic [STREAM_W-1:0] out_stream;
    logic [1:0] out_user;
    logic out_last;
    int finished;
    errors_at_start = errors;
    foreach (sent[p]) begin
      sent[p] = 0;
      seen[p] = 0;
      in_merger[p] = 0;
      producer_fire[p] = 1'b0;
      quiet[p] = !tm_valid[p];
    end
    consumer_fire = 1'b0;
    finished = 0;

    while (finished < beats * PARTS) begin
      @(negedge clk);

      // Transfers at the last edge
      for (int p = 0; p < PARTS; p++) begin
        if (producer_fire[p]) begin
          tm_valid[p] = 1'b0;
          in_merger[p]++;
          sent[p]++;
          producer_fire[p] = 1'b0;
        end
      end
      if (consumer_fire) begin
        int p = int'(out_data[127:96]);
        int index = int'(out_data[95:64]);
        checks++;
        in_merger[p]--;
        if (index != seen[p])
          fail($sformatf("merger beat %0d of partition %0d out of order (expected %0d)", index, p, seen[p]));
        if (out_stream != STREAM_W'(8 * p + index % 3) || out_user != 2'(index % 4)
            || out_last != (index % 7 == 6) || out_keep != 16'(16'hFFFF >> (4 * (index % 3))))
          fail($sformatf("merger beat %0d of partition %0d has wrong fields", index, p));
        seen[p]++;
        finished++;
        consumer_fire = 1'b0;
      end

      // Drained flags: registered, set only after a cycle with no beat inside and none offered
      for (int p = 0; p < PARTS; p++) begin
        checks++;
        if (tm_drained[p] && in_merger[p] != 0)
          fail($sformatf("drained flag of partition %0d is set with %0d beats inside", p, in_merger[p]));
        if (tm_drained[p] != quiet[p])
          fail($sformatf("drained flag of partition %0d is %b, expected %b", p, tm_drained[p], quiet[p]));
      end

      // Partition token ports
      for (int p = 0; p < PARTS; p++) begin
        if (!tm_valid[p] && sent[p] < beats && $urandom_range(0, 3) != 0) begin
          tm_valid[p] = 1'b1;
          tm_data[p] = {32'(p), 32'(sent[p]), 64'hA5A5_0000_0000_5A5A};
          tm_keep[p] = 16'(16'hFFFF >> (4 * (sent[p] % 3)));
          tm_stream[p] = STREAM_W'(8 * p + sent[p] % 3);
          tm_user[p] = 2'(sent[p] % 4);
          tm_last[p] = (sent[p] % 7 == 6);
        end
        if (tm_valid[p] && tm_ready[p])
          producer_fire[p] = 1'b1;
      end

      // Token port with random backpressure
      m_tready = ($urandom_range(0, 3) != 0);
      if (m_tvalid && m_tready) begin
        consumer_fire = 1'b1;
        out_data = m_tdata;
        out_keep = m_tkeep;
        out_stream = m_tid;
        out_user = m_tuser;
        out_last = m_tlast;
      end
      for (int p = 0; p < PARTS; p++)
        quiet[p] = in_merger[p] == 0 && !tm_valid[p];
    end
    m_tready = 1'b0;
    wait_cycles(2);
    checks++;
    if (tm_drained != '1)
      fail("merger not drained at the end");
    $display("token merger: %0d beats, %0d errors", finished, errors - errors_at_start);
  endtask

  // ===========================================================================
  // HISTORY ARBITER
  // ===========================================================================
  logic [PARTS-1:0]                ha_req_valid = '0;
  logic [PARTS-1:0]                ha_req_ready;
  logic [PARTS-1:0][STREAM_W-1:0]  ha_req_stream;
  logic [PARTS-1:0][POS_W-1:0]     ha_req_pos;
  logic [PARTS-1:0][2:0]           ha_req_tag;
  logic                            hist_req_valid;
  logic                            hist_req_ready = 1'b0;
  logic [STREAM_W-1:0]             hist_req_stream;
  logic [POS_W-1:0]                hist_req_pos;
  logic [4:0]                      hist_req_tag;
  logic                            hist_rsp_valid = 1'b0;
  logic [7:0]                      hist_rsp_byte;
  logic [4:0]                      hist_rsp_tag;
  logic [PARTS-1:0]                ha_rsp_valid;
  logic [7:0]                      ha_rsp_byte;
  logic [2:0]                      ha_rsp_tag;

  lzd_hist_arb u_hist_arb (
    .clk             (clk),
    .rst_n           (rst_n),
    .part_req_valid  (ha_req_valid),
    .part_req_ready  (ha_req_ready),
    .part_req_stream (ha_req_stream),
    .part_req_pos    (ha_req_pos),
    .part_req_tag    (ha_req_tag),
    .hist_req_valid  (hist_req_valid),
    .hist_req_ready  (hist_req_ready),
    .hist_req_stream (hist_req_stream),
    .hist_req_pos    (hist_req_pos),
    .hist_req_tag    (hist_req_tag),
    .hist_rsp_valid  (hist_rsp_valid),
    .hist_rsp_byte   (hist_rsp_byte),
    .hist_rsp_tag    (hist_rsp_tag),
    .part_rsp_valid  (ha_rsp_valid),
    .part_rsp_byte   (ha_rsp_byte),
    .part_rsp_tag    (ha_rsp_tag)
  );

  function automatic logic [7:0] history_byte(input int stream, input longint pos);
    return 8'(stream * 5 + pos * 3 + (pos >> 9));
  endfunction

  task automatic test_hist_arb();
    int errors_at_start;
    int target = 60;
    bit      outstanding [PARTS][8];
    int      want_stream [PARTS][8];
    longint  want_pos    [PARTS][8];
    bit      request_fire [PARTS];
    int      answered;
    int      copy_tag    [$];
    int      copy_stream [$];
    longint  copy_pos    [$];
    bit      copy_fire;
    int      fire_tag;
    int      fire_stream;
    longint  fire_pos;
    errors_at_start = errors;
    answered = 0;
    copy_fire = 1'b0;
    foreach (outstanding[p, t])
      outstanding[p][t] = 1'b0;
    foreach (request_fire[p])
      request_fire[p] = 1'b0;

    while (answered < target * PARTS * 8) begin
      @(negedge clk);

      // Responses of the last cycle
      for (int p = 0; p < PARTS; p++) begin
        if (ha_rsp_valid[p]) begin
          int tag = int'(ha_rsp_tag);
          checks++;
          if (!outstanding[p][tag])
            fail($sformatf("history response to partition %0d tag %0d not requested", p, tag));
          else if (ha_rsp_byte !== history_byte(want_stream[p][tag], want_pos[p][tag]))
            fail($sformatf("history byte to partition %0d tag %0d wrong", p, tag));
          outstanding[p][tag] = 1'b0;
          answered++;
        end
      end

      // Partition request ports
      for (int p = 0; p < PARTS; p++) begin
        int tag = $urandom_range(0, 7);
        if (request_fire[p]) begin
          ha_req_valid[p] = 1'b0;
          request_fire[p] = 1'b0;
        end
        if (!ha_req_valid[p] && !outstanding[p][tag] && $urandom_range(0, 2) != 0) begin
          longint pos = {$urandom(), $urandom()} & 64'hFFFF_FFFF_FFFF;
          int stream = $urandom_range(0, 63);
          outstanding[p][tag] = 1'b1;
          want_stream[p][tag] = stream;
          want_pos[p][tag] = pos;
          ha_req_valid[p] = 1'b1;
          ha_req_stream[p] = STREAM_W'(stream);
          ha_req_pos[p] = POS_W'(pos);
          ha_req_tag[p] = 3'(tag);
        end
        if (ha_req_valid[p] && ha_req_ready[p])
          request_fire[p] = 1'b1;
      end

      // Copy unit: takes requests, answers them in random order
      if (copy_fire) begin
        copy_tag.push_back(fire_tag);
        copy_stream.push_back(fire_stream);
        copy_pos.push_back(fire_pos);
        copy_fire = 1'b0;
      end
      hist_rsp_valid = 1'b0;
      if (copy_tag.size() != 0 && $urandom_range(0, 2) != 0) begin
        int pick = $urandom_range(0, copy_tag.size() - 1);
        hist_rsp_valid = 1'b1;
        hist_rsp_tag = 5'(copy_tag[pick]);
        hist_rsp_byte = history_byte(copy_stream[pick], copy_pos[pick]);
        copy_tag.delete(pick);
        copy_stream.delete(pick);
        copy_pos.delete(pick);
      end
      hist_req_ready = ($urandom_range(0, 3) != 0);
      if (hist_req_valid && hist_req_ready) begin
        copy_fire = 1'b1;
        fire_tag = int'(hist_req_tag);
        fire_stream = int'(hist_req_stream);
        fire_pos = longint'(hist_req_pos);
      end
    end
    hist_req_ready = 1'b0;
    hist_rsp_valid = 1'b0;
    wait_cycles(4);
    $display("history arbiter: %0d responses, %0d errors", answered, errors - errors_at_start);
  endtask

  // ===========================================================================
  // TOP REGISTERS
  // ===========================================================================
  logic                            ring_clk = 1'b0;
  logic                            ring_rst_n = 1'b0;
  logic                            ring_in_valid = 1'b0;
  logic                            ring_in_write;
  logic [RING_ADDR_W-1:0]          ring_in_addr;
  logic [RING_DATA_W-1:0]          ring_in_data;
  logic                            ring_out_valid;
  logic                            ring_out_write;
  logic                            ring_out_resp;
  logic                            ring_out_err;
  logic [RING_ADDR_W-1:0]          ring_out_addr;
  logic [RING_DATA_W-1:0]          ring_out_data;
  logic [5:0]                      rg_in_progress = 6'd0;
  logic                            rg_restore_done = 1'b0;
  logic [15:0]                     rg_restore_cycles;
  logic [STREAMS-1:0][3:0]         rg_desc_status;
  logic                            rg_desc_valid;
  logic                            rg_desc_ready = 1'b0;
  logic [STREAM_W-1:0]             rg_desc_stream;
  logic                            rg_desc_dict;
  logic [31:0]                     rg_desc_data;
  logic                            rg_report_valid = 1'b0;
  logic                            rg_report_ready;
  logic [STREAM_W-1:0]             rg_report_stream;
  logic [1:0]                      rg_report_status;
  logic [POS_W-1:0]                rg_report_offset;
  logic [POS_W-1:0]                rg_report_position;
  logic                            rg_corrected = 1'b0;
  logic                            rg_uncorrectable = 1'b0;
  logic                            rg_inject_valid;
  logic [1:0]                      rg_inject_flips;

  always #5 ring_clk = ~ring_clk;

  lzd_top_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_async_n         (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_rst_async_n    (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_resp        (1'b0),
    .ring_in_err         (1'b0),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_resp       (ring_out_resp),
    .ring_out_err        (ring_out_err),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .streams_in_progress (rg_in_progress),
    .restore_done        (rg_restore_done),
    .restore_cycles      (rg_restore_cycles),
    .desc_status         (rg_desc_status),
    .desc_valid          (rg_desc_valid),
    .desc_ready          (rg_desc_ready),
    .desc_stream         (rg_desc_stream),
    .desc_dict           (rg_desc_dict),
    .desc_data           (rg_desc_data),
    .report_valid        (rg_report_valid),
    .report_ready        (rg_report_ready),
    .report_stream       (rg_report_stream),
    .report_status       (rg_report_status),
    .report_offset       (rg_report_offset),
    .report_position     (rg_report_position),
    .ecc_corrected       (rg_corrected),
    .ecc_uncorrectable   (rg_uncorrectable),
    .inject_valid        (rg_inject_valid),
    .inject_flips        (rg_inject_flips),
    .dropped_beats       (16'd7)
  );

  // Inject pulses and descriptor writes seen on the core side
  int          inject_pulses = 0;
  logic [1:0]  inject_last;
  int          desc_writes = 0;
  logic [STREAM_W-1:0] desc_last_stream;
  logic        desc_last_dict;
  logic [31:0] desc_last_data;

  always @(negedge clk) begin
    if (rg_inject_valid) begin
      inject_pulses++;
      inject_last = rg_inject_flips;
    end
    if (rg_desc_valid && rg_desc_ready) begin
      desc_writes++;
      desc_last_stream = rg_desc_stream;
      desc_last_dict = rg_desc_dict;
      desc_last_data = rg_desc_data;
    end
  end

  task automatic ring_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] result, output logic err);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = {4'd0, addr};
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!(ring_out_valid && ring_out_resp) && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("ring access to 0x%03h never came back", addr));
    result = ring_out_data;
    err = ring_out_err;
  endtask

  task automatic ring_expect(input logic [11:0] addr, input logic [31:0] expect_data, input string label);
    logic [31:0] result;
    logic err;
    ring_access(1'b0, addr, 32'd0, result, err);
    checks++;
    if (err || result !== expect_data)
      fail($sformatf("%s: read 0x%03h gave 0x%08h err %b, expected 0x%08h", label, addr, result, err, expect_data));
  endtask

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] result;
    logic err;
    ring_access(1'b1, addr, data, result, err);
    checks++;
    if (err)
      fail($sformatf("write 0x%03h refused", addr));
  endtask

  task automatic test_top_regs();
    int errors_at_start;
    errors_at_start = errors;
    for (int s = 0; s < STREAMS; s++)
      rg_desc_status[s] = 4'(s * 7);
    rg_desc_ready = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // Identity and status
    ring_expect(12'h000, 32'h4C5A4401, "ID");
    rg_in_progress = 6'd23;
    ring_expect(12'h001, 32'd23, "STREAMS_IN_PROGRESS");
    ring_expect(12'h006, 32'd7, "INPUT_DROPPED");

    // Longest restore, cleared by a write of zero
    for (int k = 0; k < 3; k++) begin
      @(negedge clk);
      rg_restore_done = 1'b1;
      rg_restore_cycles = 16'(k == 1 ? 900 : 400 + k);
      @(negedge clk);
      rg_restore_done = 1'b0;
    end
    ring_expect(12'h002, 32'd900, "RESTORE_MAX_CYCLES");
    ring_write(12'h002, 32'd0);
    ring_expect(12'h002, 32'd0, "RESTORE_MAX_CYCLES cleared");

    // Error counters
    repeat (3) begin
      @(negedge clk);
      rg_corrected = 1'b1;
      @(negedge clk);
      rg_corrected = 1'b0;
    end
    @(negedge clk);
    rg_uncorrectable = 1'b1;
    @(negedge clk);
    rg_uncorrectable = 1'b0;
    ring_expect(12'h003, 32'd3, "ECC_CORRECTED");
    ring_expect(12'h004, 32'd1, "ECC_UNCORRECTABLE");

    // Fault injection pulses
    ring_write(12'h005, 32'd2);
    checks++;
    if (inject_pulses != 1 || inject_last != 2'd2)
      fail($sformatf("ECC_INJECT write gave %0d pulses, flips %0d", inject_pulses, inject_last));
    ring_write(12'h005, 32'd3);
    checks++;
    if (inject_pulses != 1)
      fail("ECC_INJECT accepted a value other than 1 or 2");

    // Descriptors
    ring_write(12'h100 + 12'(2 * 45) + 12'd1, 32'h0080_0000);
    checks++;
    if (desc_writes != 1 || desc_last_stream != 6'd45 || !desc_last_dict || desc_last_data != 32'h0080_0000)
      fail("DESC_DICT write not passed to the stream table");
    ring_write(12'h100 + 12'(2 * 9), 32'd1);
    checks++;
    if (desc_writes != 2 || desc_last_stream != 6'd9 || desc_last_dict || desc_last_data != 32'd1)
      fail("DESC_CTRL write not passed to the stream table");
    ring_expect(12'h100 + 12'(2 * 9), {28'd0, 4'(9 * 7)}, "DESC_CTRL");

    // Report queue: fill, see it full, pop in order
    for (int k = 0; k < 17; k++) begin
      @(negedge clk);
      rg_report_valid = 1'b1;
      rg_report_stream = 6'(k + 3);
      rg_report_status = 2'(k);
      rg_report_offset = 48'h1234_0000_0000 + 48'(k);
      rg_report_position = 48'hBEEF_0000_0000 + 48'(k * 3);
      checks++;
      if (rg_report_ready != (k < 16))
        fail($sformatf("report queue ready %b with %0d entries", rg_report_ready, k));
    end
    @(negedge clk);
    rg_report_valid = 1'b0;
    ring_expect(12'h008, 32'd16, "REPORT_COUNT full");
    for (int k = 0; k < 16; k++) begin
      ring_expect(12'h009, {1'b1, 21'd0, 2'(k), 2'd0, 6'(k + 3)}, "REPORT_HEAD");
      ring_expect(12'h00A, 32'(k), "REPORT_OFFSET_LO");
      ring_expect(12'h00B, 32'h1234, "REPORT_OFFSET_HI");
      ring_expect(12'h00C, 32'(k * 3), "REPORT_POS_LO");
      ring_expect(12'h00D, 32'hBEEF, "REPORT_POS_HI");
      ring_write(12'h00E, 32'd0);
    end
    ring_expect(12'h008, 32'd0, "REPORT_COUNT empty");
    ring_expect(12'h009, 32'd0, "REPORT_HEAD empty");

    // A packet for another node passes with its hop count lowered
    begin
      logic [31:0] result;
      logic err;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_addr = 16'h3000;
      ring_in_data = 32'h55;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      checks++;
      if (!ring_out_valid || ring_out_resp || ring_out_addr != 16'h2000)
        fail("ring packet for another node not passed on");
    end
    $display("top registers: %0d errors", errors - errors_at_start);
  endtask

  // ===========================================================================
  // SCHEDULER AND CONTEXT DMA
  // ===========================================================================
  localparam int STREAM_LIMIT = PARTS * SETS + 8 - PARTS;   // every set and store slot, less one slot held per partition

  // The partitions are behavioural models of the link protocol. Each set image is a pattern
  // of its stream and a seed, so that a restored image can be checked against its spill.
  logic [PARTS-1:0]                    pm_restore_valid;
  logic [PARTS-1:0]                    pm_restore_ready = '1;
  logic [PARTS-1:0][1:0]               pm_restore_op;
  logic [PARTS-1:0][LANE_W-1:0]        pm_restore_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      pm_restore_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   pm_restore_addr;
  logic [PARTS-1:0]                    pm_restore_last;
  logic [PARTS-1:0][WORD_W-1:0]        pm_restore_data;
  logic [PARTS-1:0]                    pm_spill_valid = '0;
  logic [PARTS-1:0]                    pm_spill_ready;
  logic [PARTS-1:0][1:0]               pm_spill_op;
  logic [PARTS-1:0][LANE_W-1:0]        pm_spill_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      pm_spill_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   pm_spill_addr;
  logic [PARTS-1:0]                    pm_spill_last;
  logic [PARTS-1:0][WORD_W-1:0]        pm_spill_data;
  logic                                sd_cmd_valid;
  logic                                sd_cmd_ready;
  logic [1:0]                          sd_cmd_part;
  logic [1:0]                          sd_cmd_op;
  logic [LANE_W-1:0]                   sd_cmd_lane;
  logic [STREAM_W-1:0]                 sd_cmd_stream;
  logic [31:0]                         sd_cmd_dict;
  logic [2:0]                          sd_cmd_slot;
  logic [PARTS-1:0]                    sd_event_valid;
  logic [PARTS-1:0]                    sd_event_ready;
  logic [PARTS-1:0][1:0]               sd_event_op;
  logic [PARTS-1:0][LANE_W-1:0]        sd_event_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      sd_event_stream;
  logic [PARTS-1:0][97:0]              sd_event_data;
  logic                                sd_spilled_valid;
  logic [1:0]                          sd_spilled_part;
  logic                                sd_restored_valid;
  logic [1:0]                          sd_restored_part;
  logic                                cs_wr_en;
  logic [2:0]                          cs_wr_slot;
  logic [8:0]                          cs_wr_row;
  logic [246:0]                        cs_wr_data;
  logic                                cs_rd_en;
  logic [2:0]                          cs_rd_slot;
  logic [8:0]                          cs_rd_row;
  logic                                cs_rd_valid;
  logic [246:0]                        cs_rd_data;
  logic                                cs_rd_corrected;
  logic                                cs_rd_uncorrectable;
  logic                                cs_inject_valid = 1'b0;
  logic [1:0]                          cs_inject_flips = 2'd0;
  logic [PARTS-1:0]                    sd_drained = '1;
  logic [5:0]                          sd_in_progress;
  logic                                sd_restore_done;
  logic [15:0]                         sd_restore_cycles;
  logic [STREAMS-1:0][3:0]             sd_desc_status;
  logic                                sd_desc_valid = 1'b0;
  logic                                sd_desc_ready;
  logic [STREAM_W-1:0]                 sd_desc_stream;
  logic                                sd_desc_dict;
  logic [31:0]                         sd_desc_data;
  logic                                sd_report_valid;
  logic                                sd_report_ready = 1'b1;
  logic [STREAM_W-1:0]                 sd_report_stream;
  logic [1:0]                          sd_report_status;
  logic [POS_W-1:0]                    sd_report_offset;
  logic [POS_W-1:0]                    sd_report_position;

  lzd_ctx_store u_store_dma (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_en            (cs_wr_en),
    .wr_slot          (cs_wr_slot),
    .wr_row           (cs_wr_row),
    .wr_data          (cs_wr_data),
    .rd_en            (cs_rd_en),
    .rd_slot          (cs_rd_slot),
    .rd_row           (cs_rd_row),
    .rd_valid         (cs_rd_valid),
    .rd_data          (cs_rd_data),
    .rd_corrected     (cs_rd_corrected),
    .rd_uncorrectable (cs_rd_uncorrectable),
    .inject_valid     (cs_inject_valid),
    .inject_flips     (cs_inject_flips)
  );

  lzd_ctx_dma u_dma (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .restore_valid          (pm_restore_valid),
    .restore_ready          (pm_restore_ready),
    .restore_op             (pm_restore_op),
    .restore_lane           (pm_restore_lane),
    .restore_stream         (pm_restore_stream),
    .restore_addr           (pm_restore_addr),
    .restore_last           (pm_restore_last),
    .restore_data           (pm_restore_data),
    .spill_valid            (pm_spill_valid),
    .spill_ready            (pm_spill_ready),
    .spill_op               (pm_spill_op),
    .spill_lane             (pm_spill_lane),
    .spill_stream           (pm_spill_stream),
    .spill_addr             (pm_spill_addr),
    .spill_last             (pm_spill_last),
    .spill_data             (pm_spill_data),
    .cmd_valid              (sd_cmd_valid),
    .cmd_ready              (sd_cmd_ready),
    .cmd_part               (sd_cmd_part),
    .cmd_op                 (sd_cmd_op),
    .cmd_lane               (sd_cmd_lane),
    .cmd_stream             (sd_cmd_stream),
    .cmd_dict               (sd_cmd_dict),
    .cmd_slot               (sd_cmd_slot),
    .event_valid            (sd_event_valid),
    .event_ready            (sd_event_ready),
    .event_op               (sd_event_op),
    .event_lane             (sd_event_lane),
    .event_stream           (sd_event_stream),
    .event_data             (sd_event_data),
    .spilled_valid          (sd_spilled_valid),
    .spilled_part           (sd_spilled_part),
    .restored_valid         (sd_restored_valid),
    .restored_part          (sd_restored_part),
    .store_wr_en            (cs_wr_en),
    .store_wr_slot          (cs_wr_slot),
    .store_wr_row           (cs_wr_row),
    .store_wr_data          (cs_wr_data),
    .store_rd_en            (cs_rd_en),
    .store_rd_slot          (cs_rd_slot),
    .store_rd_row           (cs_rd_row),
    .store_rd_valid         (cs_rd_valid),
    .store_rd_data          (cs_rd_data),
    .store_rd_uncorrectable (cs_rd_uncorrectable)
  );

  lzd_sched u_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cmd_valid           (sd_cmd_valid),
    .cmd_ready           (sd_cmd_ready),
    .cmd_part            (sd_cmd_part),
    .cmd_op              (sd_cmd_op),
    .cmd_lane            (sd_cmd_lane),
    .cmd_stream          (sd_cmd_stream),
    .cmd_dict            (sd_cmd_dict),
    .cmd_slot            (sd_cmd_slot),
    .event_valid         (sd_event_valid),
    .event_ready         (sd_event_ready),
    .event_op            (sd_event_op),
    .event_lane          (sd_event_lane),
    .event_stream        (sd_event_stream),
    .event_data          (sd_event_data),
    .spilled_valid       (sd_spilled_valid),
    .spilled_part        (sd_spilled_part),
    .restored_valid      (sd_restored_valid),
    .restored_part       (sd_restored_part),
    .part_drained        (sd_drained),
    .lane_input_open     ('0),
    .streams_in_progress (sd_in_progress),
    .restore_done        (sd_restore_done),
    .restore_cycles      (sd_restore_cycles),
    .desc_status         (sd_desc_status),
    .desc_valid          (sd_desc_valid),
    .desc_ready          (sd_desc_ready),
    .desc_stream         (sd_desc_stream),
    .desc_dict           (sd_desc_dict),
    .desc_data           (sd_desc_data),
    .report_valid        (sd_report_valid),
    .report_ready        (sd_report_ready),
    .report_stream       (sd_report_stream),
    .report_status       (sd_report_status),
    .report_offset       (sd_report_offset),
    .report_position     (sd_report_position)
  );

  function automatic logic [127:0] image_word(input int seed, input int index);
    logic [127:0] value;
    for (int k = 0; k < 4; k++)
      value[32*k +: 32] = 32'(seed * 32'h9E3779B1 + index * 32'h85EBCA6B + k * 32'hC2B2AE35 + (seed >> 3));
    if (index < 727)
      value[127:121] = '0;
    if (index == 727)
      value[127:119] = '0;
    if (index == 729)
      value[127:32] = '0;
    return value;
  endfunction

  // Word index of a link address: 0 to 729 for set words, 730 to 857 for tail words.
  function automatic int link_index(input logic [LINK_ADDR_W-1:0] addr);
    if (addr[10])
      return 730 + int'(addr[6:0]);
    return 3 * int'(addr[9:2]) + int'(addr[1:0]);
  endfunction

  function automatic logic [LINK_ADDR_W-1:0] link_addr(input int index);
    if (index >= 730)
      return {1'b1, 3'd0, 7'(index - 730)};
    return {1'b0, 8'(index / 3), 2'(index % 3)};
  endfunction

  // Spill order: probability words ascending, a tail word after every fifth from the third,
  // and the state words last in the order A, B, C.
  function automatic int spill_order(input int position);
    int group;
    int member;
    if (position < 2 + 6 * 128) begin
      if (position < 2)
        return position;
      group = (position - 2) / 6;
      member = (position - 2) % 6;
      if (member == 5)
        return 730 + group;
      return 2 + 5 * group + member;
    end
    return position - 128;
  endfunction

  // Model state
  int   stream_seed     [STREAMS];     // seed of the image in the store, or in a set
  int   stream_work     [STREAMS];     // cycles of decoding left
  int   stream_damaged  [STREAMS];
  int   stream_reported [STREAMS];
  int   stream_dict     [STREAMS];
  int   spare_phase     [PARTS];       // 0 empty, 1 initialising, 2 filling, 3 ready, 4 spilling
  int   spare_stream_m  [PARTS];
  int   spare_seed      [PARTS];
  int   spare_timer     [PARTS];
  int   spare_words     [PARTS];
  bit   spare_seen      [PARTS][IMAGE_WORDS];
  bit   spare_last_tail [PARTS];
  bit   spare_state_seen[PARTS];
  bit   spare_error     [PARTS];
  int   spare_start     [PARTS];
  bit   lane_live       [PARTS][LANES];
  int   lane_stream_m   [PARTS][LANES];
  int   lane_seed       [PARTS][LANES];
  bit   lane_switch     [PARTS][LANES];
  int   lane_boundary   [PARTS][LANES];
  bit   lane_stop       [PARTS][LANES];  // ends at once with the ECC status
  int   out_op          [PARTS][$];
  int   out_lane        [PARTS][$];
  int   out_stream      [PARTS][$];
  int   out_addr        [PARTS][$];
  bit   out_last        [PARTS][$];
  logic [127:0] out_data [PARTS][$];
  bit   out_fire        [PARTS];
  int   cycle_count;
  int   next_seed;
  int   reports;
  int   restores;
  int   restore_longest;
  int   sched_restore_longest;
  int   corrected_rows;
  int   uncorrectable_rows;
  int   damaged_images;
  bit   double_injected;
  bit   double_watch;
  int   double_row;                    // store row that took the double flip
  int   spill_end_cycle;
  int   spill_end_previous;
  bit   restore_stalls;                  // the partitions drop restore_ready now and then

  // A restore on a link that never stalls runs at the link's rate: the store's read ahead of
  // the first word, then one word a cycle. Row buffers that fall behind the read latency show here.
  localparam int RESTORE_LINK_BOUND = IMAGE_WORDS + 16;

  task automatic push_message(input int p, input logic [1:0] op, input int lane, input int stream,
                              input int addr, input bit last, input logic [127:0] data);
    out_op[p].push_back(int'(op));
    out_lane[p].push_back(lane);
    out_stream[p].push_back(stream);
    out_addr[p].push_back(addr);
    out_last[p].push_back(last);
    out_data[p].push_back(data);
  endtask

  // One lane takes the spare at a chunk boundary.
  task automatic lane_swap(input int p, input int l);
    bit live = lane_live[p][l];
    int old_stream = lane_stream_m[p][l];
    int old_seed;
    push_message(p, SPILL_OP_SWITCHED, l, live ? old_stream : 0, 0, !live, 128'(live));
    if (live) begin
      old_seed = next_seed++;
      stream_seed[old_stream] = old_seed;
      for (int k = 0; k < IMAGE_WORDS; k++) begin
        int index = spill_order(k);
        push_message(p, SPILL_OP_DATA, l, old_stream, int'(link_addr(index)), k == IMAGE_WORDS - 1, image_word(old_seed, index));
      end
      spare_phase[p] = 4;
    end else begin
      spare_phase[p] = 0;
    end
    lane_live[p][l] = 1'b1;
    lane_stream_m[p][l] = spare_stream_m[p];
    lane_seed[p][l] = spare_seed[p];
    lane_stop[p][l] = spare_error[p];
    lane_switch[p][l] = 1'b0;
  endtask

  task automatic lane_end(input int p, input int l, input int status);
    int s = lane_stream_m[p][l];
    push_message(p, SPILL_OP_END, l, s, 0, 1'b0,
                 128'({48'(s * 2000 + 9), 48'(s * 1000 + 7), 2'(status)}));
    lane_live[p][l] = 1'b0;
  endtask

  task automatic partition_step(input int p);
    // Restore link message of the last cycle
    if (pm_restore_valid[p] && pm_restore_ready[p]) begin
      int s = int'(pm_restore_stream[p]);
      checks++;
      case (pm_restore_op[p])
        RESTORE_OP_NEW: begin
          if (spare_phase[p] != 0)
            fail($sformatf("NEW to partition %0d whose spare is not empty", p));
          if (int'(pm_restore_data[p][31:0]) != stream_dict[s])
            fail($sformatf("NEW of stream %0d with dictionary size %0d", s, pm_restore_data[p][31:0]));
          spare_phase[p] = 1;
          spare_timer[p] = 243;
          spare_stream_m[p] = s;
          spare_seed[p] = next_seed++;
          spare_error[p] = 1'b0;
        end
        RESTORE_OP_HEAD: begin
          if (spare_phase[p] != 0)
            fail($sformatf("HEAD to partition %0d whose spare is not empty", p));
          if (int'(pm_restore_data[p][31:0]) != stream_dict[s])
            fail($sformatf("HEAD of stream %0d with dictionary size %0d", s, pm_restore_data[p][31:0]));
          spare_phase[p] = 2;
          spare_stream_m[p] = s;
          spare_seed[p] = stream_seed[s];
          spare_words[p] = 0;
          spare_last_tail[p] = 1'b0;
          spare_state_seen[p] = 1'b0;
          spare_error[p] = 1'b0;
          spare_start[p] = cycle_count;
          for (int k = 0; k < IMAGE_WORDS; k++)
            spare_seen[p][k] = 1'b0;
        end
        RESTORE_OP_DATA: begin
          int index = link_index(pm_restore_addr[p]);
          logic [127:0] expect_word = image_word(spare_seed[p], index);
          if (spare_phase[p] != 2)
            fail($sformatf("restore DATA to partition %0d without HEAD", p));
          if (index >= IMAGE_WORDS || spare_seen[p][index])
            fail($sformatf("restore word %0d of stream %0d repeated or out of range", index, s));
          else
            spare_seen[p][index] = 1'b1;
          if (index >= 730 && spare_last_tail[p])
            fail($sformatf("two tail words in a row in the restore of stream %0d", s));
          if (index < 727 && spare_state_seen[p] || index >= 730 && spare_state_seen[p])
            fail($sformatf("restore of stream %0d sent a state word before word %0d", s, index));
          // A double flip injected into the store shows as bits 0 and 1 of one word.
          if (double_injected && (pm_restore_data[p][127:0] ^ expect_word) == 128'd3 && stream_damaged[s] == 0) begin
            stream_damaged[s] = 1;
            expect_word = pm_restore_data[p][127:0];
          end
          if (index == 727) begin
            spare_error[p] = pm_restore_data[p][127];
            expect_word[127] = pm_restore_data[p][127];
          end
          if (pm_restore_data[p][127:0] !== expect_word)
            fail($sformatf("restore word %0d of stream %0d differs from its spill", index, s));
          spare_last_tail[p] = index >= 730;
          spare_state_seen[p] = spare_state_seen[p] || index >= 727 && index <= 729;
          spare_words[p]++;
          if (pm_restore_last[p] != (spare_words[p] == IMAGE_WORDS))
            fail($sformatf("restore_last wrong on word %0d of stream %0d", spare_words[p], s));
          if (pm_restore_last[p]) begin
            int took = cycle_count - spare_start[p];
            restores++;
            // The damaged word may come after state word A, so the flag is checked at the end.
            if (spare_error[p] != (stream_damaged[s] != 0))
              fail($sformatf("store error flag of stream %0d is %b", s, spare_error[p]));
            if (took > restore_longest)
              restore_longest = took;
            if (took >= 1000)
              fail($sformatf("restore of stream %0d took %0d cycles", s, took));
            if (!restore_stalls && took > RESTORE_LINK_BOUND)
              fail($sformatf("restore of stream %0d took %0d cycles on a free link, more than %0d", s, took, RESTORE_LINK_BOUND));
            if (spare_error[p])
              damaged_images++;
            spare_phase[p] = 1;
            spare_timer[p] = 2;
          end
        end
        default: begin
          int l = int'(pm_restore_lane[p]);
          if (spare_phase[p] != 3)
            fail($sformatf("SWITCH to partition %0d whose spare is not ready", p));
          if (l >= LANES)
            fail($sformatf("SWITCH to lane %0d of partition %0d, which has %0d lanes", l, p, LANES));
          else if (lane_switch[p][l])
            fail($sformatf("second SWITCH to lane %0d of partition %0d", l, p));
          lane_switch[p][l] = 1'b1;
          lane_boundary[p][l] = lane_live[p][l] ? $urandom_range(0, 60) : 0;
          spare_phase[p] = 5;
        end
      endcase
    end

    // Spare initialisation and the end of a restore
    if (spare_phase[p] == 1) begin
      if (spare_timer[p] == 0) begin
        push_message(p, SPILL_OP_READY, 0, spare_stream_m[p], 0, 1'b0, '0);
        spare_phase[p] = 3;
      end else begin
        spare_timer[p]--;
      end
    end

    // Lanes: decode, end, take the spare at a chunk boundary
    for (int l = 0; l < LANES; l++) begin
      if (lane_live[p][l]) begin
        int s = lane_stream_m[p][l];
        if (lane_stop[p][l]) begin
          lane_end(p, l, 3);
          lane_stop[p][l] = 1'b0;
        end else if (stream_work[s] > 0) begin
          stream_work[s]--;
        end else if (!(lane_switch[p][l] && lane_boundary[p][l] == 0)) begin
          lane_end(p, l, s % 3);
        end
      end
      if (lane_switch[p][l]) begin
        if (lane_boundary[p][l] == 0 || !lane_live[p][l])
          lane_swap(p, l);
        else
          lane_boundary[p][l]--;
      end
    end

    // Spill link
    if (out_fire[p]) begin
      if (out_op[p][0] == int'(SPILL_OP_DATA) && out_last[p][0]) begin
        spare_phase[p] = 0;
        spill_end_previous = spill_end_cycle;
        spill_end_cycle = cycle_count;
      end
      void'(out_op[p].pop_front());
      void'(out_lane[p].pop_front());
      void'(out_stream[p].pop_front());
      void'(out_addr[p].pop_front());
      void'(out_last[p].pop_front());
      void'(out_data[p].pop_front());
      out_fire[p] = 1'b0;
    end
    pm_spill_valid[p] = out_op[p].size() != 0;
    if (pm_spill_valid[p]) begin
      pm_spill_op[p] = 2'(out_op[p][0]);
      pm_spill_lane[p] = LANE_W'(out_lane[p][0]);
      pm_spill_stream[p] = STREAM_W'(out_stream[p][0]);
      pm_spill_addr[p] = LINK_ADDR_W'(out_addr[p][0]);
      pm_spill_last[p] = out_last[p][0];
      pm_spill_data[p] = out_data[p][0];
      out_fire[p] = pm_spill_ready[p];
    end
  endtask

  // RESTORE TIMES
  // Each restore is timed from the scheduler's HEAD command to the READY that its partition then
  // sends, as the scheduler takes it, however restores into different partitions overlap. The
  // scheduler's restore_cycles must come one cycle after each such READY, with that restore's
  // own count, and at no other time.
  bit   restore_watch = 1'b0;
  int   watch_cycle = 0;
  bit   watch_open     [PARTS];
  int   watch_start    [PARTS];
  bit   watch_due = 1'b0;
  int   watch_expect;
  int   watch_heads;
  int   watch_timed;
  int   watch_longest;
  int   watch_overlaps;

  always @(posedge clk) begin
    if (restore_watch) begin
      watch_cycle++;
      if (watch_due) begin
        checks++;
        if (!sd_restore_done)
          fail("READY of a restore taken, but no restore_done after it");
        else if (int'(sd_restore_cycles) != watch_expect)
          fail($sformatf("restore_cycles %0d where the restore took %0d cycles from its command to its READY",
                         sd_restore_cycles, watch_expect));
      end else if (sd_restore_done) begin
        fail($sformatf("restore_done with %0d cycles where no restore's READY was taken", sd_restore_cycles));
      end
      watch_due = 1'b0;
      for (int p = 0; p < PARTS; p++)
        if (sd_event_valid[p] && sd_event_ready[p] && sd_event_op[p] == SPILL_OP_READY && watch_open[p]) begin
          watch_open[p] = 1'b0;
          watch_due = 1'b1;
          watch_expect = watch_cycle - watch_start[p] - 1;
          if (watch_expect > 65535)
            watch_expect = 65535;
          if (watch_expect > watch_longest)
            watch_longest = watch_expect;
          watch_timed++;
        end
      if (sd_cmd_valid && sd_cmd_ready && sd_cmd_op == RESTORE_OP_HEAD) begin
        if (watch_open[sd_cmd_part])
          fail($sformatf("HEAD to partition %0d before the READY of its last restore", sd_cmd_part));
        for (int p = 0; p < PARTS; p++)
          if (watch_open[p])
            watch_overlaps++;
        watch_open[sd_cmd_part] = 1'b1;
        watch_start[sd_cmd_part] = watch_cycle;
        watch_heads++;
      end
    end
  end

  task automatic test_sched_dma(input int stream_count, input int work_low, input int work_high,
                                input bit inject_errors, input bit merger_busy, input bit link_stalls,
                                input bit report_hold);
    int errors_at_start;
    int limit_seen;
    int spillers;
    errors_at_start = errors;
    reports = 0;
    restores = 0;
    restore_longest = 0;
    sched_restore_longest = 0;
    corrected_rows = 0;
    uncorrectable_rows = 0;
    damaged_images = 0;
    double_injected = 1'b0;
    double_watch = 1'b0;
    double_row = -1;
    spill_end_cycle = 0;
    spill_end_previous = 0;
    restore_stalls = link_stalls;
    for (int p = 0; p < PARTS; p++)
      watch_open[p] = 1'b0;
    watch_due = 1'b0;
    watch_heads = 0;
    watch_timed = 0;
    watch_longest = 0;
    watch_overlaps = 0;
    restore_watch = 1'b1;
    limit_seen = 0;
    cycle_count = 0;
    next_seed = 1000;
    for (int p = 0; p < PARTS; p++) begin
      spare_phase[p] = 0;
      out_fire[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_live[p][l] = 1'b0;
        lane_switch[p][l] = 1'b0;
        lane_stop[p][l] = 1'b0;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_work[s] = $urandom_range(work_low, work_high);
      stream_damaged[s] = 0;
      stream_reported[s] = 0;
      stream_dict[s] = 4096 * (s + 1);
    end

    begin
      int  write_index = 0;
      bit  write_fire = 1'b0;
      while (reports < stream_count && cycle_count < 400000) begin
        @(negedge clk);
        cycle_count++;
        // The partitions drop restore_ready now and then, which the DMA's link queues absorb.
        if (link_stalls)
          for (int p = 0; p < PARTS; p++)
            pm_restore_ready[p] = ($urandom_range(0, 31) != 0);
        for (int p = 0; p < PARTS; p++)
          partition_step(p);

        // Descriptor writes: the dictionary size, then enable, of each stream
        if (write_fire) begin
          write_index++;
          write_fire = 1'b0;
        end
        sd_desc_valid = write_index < 2 * stream_count;
        sd_desc_stream = STREAM_W'(write_index / 2);
        sd_desc_dict = write_index % 2 == 0;
        sd_desc_data = (write_index % 2 == 0) ? 32'(stream_dict[write_index / 2]) : 32'd1;
        write_fire = sd_desc_valid && sd_desc_ready;
        // A busy copy unit keeps beats in the merger, and a slow host leaves the report queue full.
        if (merger_busy) begin
          sd_drained = 4'($urandom_range(0, 15));
          sd_report_ready = ($urandom_range(0, 7) == 0);
        end
        // A host that pops nothing for 4,000 cycles of every 6,000: ENDs wait at the full report
        // queue, and a READY behind one of them waits with it while other restores are commanded.
        if (report_hold)
          sd_report_ready = (cycle_count % 6000) >= 4000;
        // Store faults: one flip at cycle 3000, then two flips in the row of state word C, which
        // is read after the row that carries the flag. The row after a row 492 is that row when
        // one spill has just left the partition models and no other spill runs or ended shortly before.
        spillers = 0;
        for (int p = 0; p < PARTS; p++)
          spillers += int'(spare_phase[p] == 4);
        if (double_watch && cs_wr_en) begin
          double_row = int'(cs_wr_row);
          double_watch = 1'b0;
        end
        cs_inject_valid = 1'b0;
        if (inject_errors && cycle_count == 3000) begin
          cs_inject_valid = 1'b1;
          cs_inject_flips = 2'd1;
        end
        if (inject_errors && cycle_count >= 6000 && !double_injected && cs_wr_en && cs_wr_row == 9'd492
            && spillers == 0 && cycle_count - spill_end_cycle <= 8 && spill_end_cycle - spill_end_previous > 16) begin
          cs_inject_valid = 1'b1;
          cs_inject_flips = 2'd2;
          double_injected = 1'b1;
          double_watch = 1'b1;
        end
        if (int'(sd_in_progress) > limit_seen)
          limit_seen = int'(sd_in_progress);
        if (int'(sd_in_progress) > STREAM_LIMIT)
          fail($sformatf("%0d streams in progress", sd_in_progress));
        if (sd_restore_done && int'(sd_restore_cycles) > sched_restore_longest)
          sched_restore_longest = int'(sd_restore_cycles);
        if (cs_rd_corrected)
          corrected_rows++;
        if (cs_rd_uncorrectable)
          uncorrectable_rows++;
        if (sd_report_valid && sd_report_ready) begin
          int s = int'(sd_report_stream);
          checks++;
          reports++;
          stream_reported[s]++;
          if (stream_reported[s] != 1)
            fail($sformatf("stream %0d reported %0d times", s, stream_reported[s]));
          if (stream_damaged[s] == 0 && sd_report_status != 2'(s % 3) || stream_damaged[s] != 0 && sd_report_status != 2'd3)
            fail($sformatf("stream %0d reported status %0d", s, sd_report_status));
          if (sd_report_offset != 48'(s * 1000 + 7) || sd_report_position != 48'(s * 2000 + 9))
            fail($sformatf("stream %0d report has offset %0d position %0d", s, sd_report_offset, sd_report_position));
        end
      end
    end
    sd_desc_valid = 1'b0;
    pm_restore_ready = '1;
    sd_drained = '1;
    sd_report_ready = 1'b1;
    wait_cycles(10);
    restore_watch = 1'b0;
    checks++;
    if (watch_timed != watch_heads || watch_timed != restores)
      fail($sformatf("%0d restores, %0d HEAD commands, %0d READYs timed", restores, watch_heads, watch_timed));
    checks++;
    if (sched_restore_longest != watch_longest)
      fail($sformatf("longest restore_cycles %0d, longest restore %0d cycles", sched_restore_longest, watch_longest));
    if (inject_errors) begin
      checks++;
      if (corrected_rows != 1 || uncorrectable_rows != 1 || damaged_images != 1)
        fail($sformatf("%0d rows corrected, %0d uncorrectable, %0d damaged images, expected 1 each",
                       corrected_rows, uncorrectable_rows, damaged_images));
      checks++;
      if (double_row != 493)
        fail($sformatf("two flips in store row %0d, not in the row of state word C", double_row));
    end

    checks++;
    if (reports != stream_count)
      fail($sformatf("%0d of %0d streams reported", reports, stream_count));
    for (int s = 0; s < stream_count; s++) begin
      checks++;
      if (sd_desc_status[s] != 4'b1000)
        fail($sformatf("stream %0d reads state %0d enable %0d at the end", s, sd_desc_status[s][3:1], sd_desc_status[s][0]));
    end
    checks++;
    if (sd_in_progress != 6'd0)
      fail($sformatf("%0d streams still in progress at the end", sd_in_progress));
    $display("scheduler and DMA: %0d streams, %0d restores, longest %0d cycles to the final word, %0d to READY (scheduler %0d), %0d commanded while another was timed, at most %0d in progress, %0d corrected and %0d uncorrectable rows, %0d cycles, %0d errors",
             stream_count, restores, restore_longest, watch_longest, sched_restore_longest, watch_overlaps, limit_seen,
             corrected_rows, uncorrectable_rows, cycle_count, errors - errors_at_start);
  endtask

  // RESTART OF AN ENDED STREAM
  // The copy unit holds its ready low, so every partition stays undrained and a stream's final
  // beat may still wait in a slice or the merger. The host restarts each stream as soon as its
  // report is popped. No NEW for a restarted stream may go out before the drained flags rise.
  task automatic test_sched_restart(input int stream_count, input int hold_cycles);
    int errors_at_start;
    int desc_stream_q[$];
    bit desc_dict_q[$];
    int desc_data_q[$];
    bit restart_hold[STREAMS];
    int restarted;
    int held_news;
    int release_cycle;
    errors_at_start = errors;
    reports = 0;
    restores = 0;
    restore_longest = 0;
    double_injected = 1'b0;
    cycle_count = 0;
    next_seed = 5000;
    restore_stalls = 1'b0;
    restarted = 0;
    held_news = 0;
    release_cycle = 0;
    for (int p = 0; p < PARTS; p++) begin
      spare_phase[p] = 0;
      out_fire[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_live[p][l] = 1'b0;
        lane_switch[p][l] = 1'b0;
        lane_stop[p][l] = 1'b0;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_work[s] = $urandom_range(400, 900);
      stream_damaged[s] = 0;
      stream_reported[s] = 0;
      stream_dict[s] = 8192 * (s + 1);
      restart_hold[s] = 1'b0;
    end
    for (int s = 0; s < stream_count; s++) begin
      desc_stream_q.push_back(s);
      desc_dict_q.push_back(1'b1);
      desc_data_q.push_back(stream_dict[s]);
      desc_stream_q.push_back(s);
      desc_dict_q.push_back(1'b0);
      desc_data_q.push_back(1);
    end
    sd_drained = '0;

    begin
      bit write_fire = 1'b0;
      while (reports < 2 * stream_count && cycle_count < 100000) begin
        @(negedge clk);
        cycle_count++;
        for (int p = 0; p < PARTS; p++)
          partition_step(p);

        // Commands: a NEW of a restarted stream waits for the drained flags
        if (sd_cmd_valid && sd_cmd_ready && sd_cmd_op == RESTORE_OP_NEW) begin
          int s = int'(sd_cmd_stream);
          checks++;
          if (restart_hold[s])
            fail($sformatf("NEW of restarted stream %0d before its partition drained after the END", s));
        end

        // The copy unit takes beats again once every stream has been restarted and held a while.
        if (restarted == stream_count && release_cycle == 0)
          release_cycle = cycle_count + hold_cycles;
        if (release_cycle != 0 && cycle_count == release_cycle) begin
          sd_drained = '1;
          for (int s = 0; s < STREAMS; s++)
            restart_hold[s] = 1'b0;
        end

        // Descriptor writes from the queue
        if (write_fire) begin
          void'(desc_stream_q.pop_front());
          void'(desc_dict_q.pop_front());
          void'(desc_data_q.pop_front());
          write_fire = 1'b0;
        end
        sd_desc_valid = desc_stream_q.size() != 0;
        if (sd_desc_valid) begin
          sd_desc_stream = STREAM_W'(desc_stream_q[0]);
          sd_desc_dict = desc_dict_q[0];
          sd_desc_data = 32'(desc_data_q[0]);
        end
        write_fire = sd_desc_valid && sd_desc_ready;

        // Reports: the first end of each stream restarts it
        if (sd_report_valid && sd_report_ready) begin
          int s = int'(sd_report_stream);
          checks++;
          reports++;
          stream_reported[s]++;
          if (stream_reported[s] > 2)
            fail($sformatf("stream %0d reported %0d times", s, stream_reported[s]));
          if (sd_report_status != 2'(s % 3))
            fail($sformatf("stream %0d reported status %0d", s, sd_report_status));
          if (stream_reported[s] == 1) begin
            restart_hold[s] = sd_drained == '0;
            stream_work[s] = $urandom_range(400, 900);
            desc_stream_q.push_back(s);
            desc_dict_q.push_back(1'b0);
            desc_data_q.push_back(1);
            restarted++;
          end
        end
        if (restart_hold.sum() with (int'(item)) != 0 && sd_in_progress == 6'd0 && desc_stream_q.size() == 0)
          held_news++;
      end
    end
    sd_desc_valid = 1'b0;
    sd_drained = '1;
    wait_cycles(10);

    checks++;
    if (reports != 2 * stream_count)
      fail($sformatf("%0d of %0d reports after the restarts", reports, 2 * stream_count));
    checks++;
    if (held_news == 0)
      fail("no cycle saw a restarted stream enabled and held with nothing in progress");
    for (int s = 0; s < stream_count; s++) begin
      checks++;
      if (sd_desc_status[s] != 4'b1000)
        fail($sformatf("stream %0d reads state %0d enable %0d at the end", s, sd_desc_status[s][3:1], sd_desc_status[s][0]));
    end
    $display("restart of ended streams: %0d streams, %0d reports, %0d cycles held with nothing in progress, %0d cycles, %0d errors",
             stream_count, reports, held_news, cycle_count, errors - errors_at_start);
  endtask

  // ===========================================================================
  // CONTEXT DMA ON ITS OWN
  // ===========================================================================
  // A second DMA and store, with a reset of their own. The bench plays the scheduler and the
  // four partitions, so that a command, a dropped ready or a reset can fall on any cycle.
  logic                                dd_rst_n = 1'b0;
  logic [PARTS-1:0]                    dd_restore_valid;
  logic [PARTS-1:0]                    dd_restore_ready = '1;
  logic [PARTS-1:0][1:0]               dd_restore_op;
  logic [PARTS-1:0][LANE_W-1:0]        dd_restore_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      dd_restore_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   dd_restore_addr;
  logic [PARTS-1:0]                    dd_restore_last;
  logic [PARTS-1:0][WORD_W-1:0]        dd_restore_data;
  logic [PARTS-1:0]                    dd_spill_valid = '0;
  logic [PARTS-1:0]                    dd_spill_ready;
  logic [PARTS-1:0][1:0]               dd_spill_op;
  logic [PARTS-1:0][LANE_W-1:0]        dd_spill_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      dd_spill_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   dd_spill_addr;
  logic [PARTS-1:0]                    dd_spill_last;
  logic [PARTS-1:0][WORD_W-1:0]        dd_spill_data;
  logic                                dd_cmd_valid = 1'b0;
  logic                                dd_cmd_ready;
  logic [1:0]                          dd_cmd_part;
  logic [1:0]                          dd_cmd_op;
  logic [LANE_W-1:0]                   dd_cmd_lane;
  logic [STREAM_W-1:0]                 dd_cmd_stream;
  logic [31:0]                         dd_cmd_dict;
  logic [2:0]                          dd_cmd_slot;
  logic [PARTS-1:0]                    dd_event_valid;
  logic [PARTS-1:0]                    dd_event_ready = '0;
  logic [PARTS-1:0][1:0]               dd_event_op;
  logic [PARTS-1:0][LANE_W-1:0]        dd_event_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      dd_event_stream;
  logic [PARTS-1:0][97:0]              dd_event_data;
  logic                                dd_spilled_valid;
  logic [1:0]                          dd_spilled_part;
  logic                                dd_restored_valid;
  logic [1:0]                          dd_restored_part;
  logic                                dd_wr_en;
  logic [2:0]                          dd_wr_slot;
  logic [8:0]                          dd_wr_row;
  logic [246:0]                        dd_wr_data;
  logic                                dd_rd_en;
  logic [2:0]                          dd_rd_slot;
  logic [8:0]                          dd_rd_row;
  logic                                dd_rd_valid;
  logic [246:0]                        dd_rd_data;
  logic                                dd_rd_corrected;
  logic                                dd_rd_uncorrectable;

  lzd_ctx_store u_store_direct (
    .clk              (clk),
    .rst_n            (dd_rst_n),
    .wr_en            (dd_wr_en),
    .wr_slot          (dd_wr_slot),
    .wr_row           (dd_wr_row),
    .wr_data          (dd_wr_data),
    .rd_en            (dd_rd_en),
    .rd_slot          (dd_rd_slot),
    .rd_row           (dd_rd_row),
    .rd_valid         (dd_rd_valid),
    .rd_data          (dd_rd_data),
    .rd_corrected     (dd_rd_corrected),
    .rd_uncorrectable (dd_rd_uncorrectable),
    .inject_valid     (1'b0),
    .inject_flips     (2'd0)
  );

  lzd_ctx_dma u_dma_direct (
    .clk                    (clk),
    .rst_n                  (dd_rst_n),
    .restore_valid          (dd_restore_valid),
    .restore_ready          (dd_restore_ready),
    .restore_op             (dd_restore_op),
    .restore_lane           (dd_restore_lane),
    .restore_stream         (dd_restore_stream),
    .restore_addr           (dd_restore_addr),
    .restore_last           (dd_restore_last),
    .restore_data           (dd_restore_data),
    .spill_valid            (dd_spill_valid),
    .spill_ready            (dd_spill_ready),
    .spill_op               (dd_spill_op),
    .spill_lane             (dd_spill_lane),
    .spill_stream           (dd_spill_stream),
    .spill_addr             (dd_spill_addr),
    .spill_last             (dd_spill_last),
    .spill_data             (dd_spill_data),
    .cmd_valid              (dd_cmd_valid),
    .cmd_ready              (dd_cmd_ready),
    .cmd_part               (dd_cmd_part),
    .cmd_op                 (dd_cmd_op),
    .cmd_lane               (dd_cmd_lane),
    .cmd_stream             (dd_cmd_stream),
    .cmd_dict               (dd_cmd_dict),
    .cmd_slot               (dd_cmd_slot),
    .event_valid            (dd_event_valid),
    .event_ready            (dd_event_ready),
    .event_op               (dd_event_op),
    .event_lane             (dd_event_lane),
    .event_stream           (dd_event_stream),
    .event_data             (dd_event_data),
    .spilled_valid          (dd_spilled_valid),
    .spilled_part           (dd_spilled_part),
    .restored_valid         (dd_restored_valid),
    .restored_part          (dd_restored_part),
    .store_wr_en            (dd_wr_en),
    .store_wr_slot          (dd_wr_slot),
    .store_wr_row           (dd_wr_row),
    .store_wr_data          (dd_wr_data),
    .store_rd_en            (dd_rd_en),
    .store_rd_slot          (dd_rd_slot),
    .store_rd_row           (dd_rd_row),
    .store_rd_valid         (dd_rd_valid),
    .store_rd_data          (dd_rd_data),
    .store_rd_uncorrectable (dd_rd_uncorrectable)
  );

  typedef struct packed {
    logic [1:0]             op;
    logic [LANE_W-1:0]      lane;
    logic [STREAM_W-1:0]    stream;
    logic [LINK_ADDR_W-1:0] addr;
    logic                   last;
    logic [WORD_W-1:0]      data;
  } link_message;

  typedef struct packed {
    logic [1:0]             part;
    logic [1:0]             op;
    logic [LANE_W-1:0]      lane;
    logic [STREAM_W-1:0]    stream;
    logic [31:0]            dict;
    logic [2:0]             slot;
  } dma_command;

  localparam int IMAGE_ROWS = 494;

  // Restore order of the engine: five set words, then a tail word, until the tail is done.
  function automatic int restore_order(input int position);
    if (position < 6 * TAIL_WORDS) begin
      if (position % 6 == 5)
        return 730 + position / 6;
      return 5 * (position / 6) + position % 6;
    end
    return position - TAIL_WORDS;
  endfunction

  // Store row that a spill word completes, or -1
  function automatic int completed_row(input int index);
    if (index >= 730)
      return 364 + index - 730;
    if (index == 729)
      return 493;
    if (index == 728)
      return 492;
    if (index == 726)
      return 363;
    if (index < 726 && index % 2 == 1)
      return index / 2;
    return -1;
  endfunction

  function automatic logic [246:0] image_row(input int seed, input int row);
    logic [127:0] low;
    logic [127:0] high;
    if (row < 363) begin
      low = image_word(seed, 2 * row);
      high = image_word(seed, 2 * row + 1);
      return {5'd0, high[120:0], low[120:0]};
    end
    if (row == 363) begin
      low = image_word(seed, 726);
      return {126'd0, low[120:0]};
    end
    if (row < 492)
      return {119'd0, image_word(seed, 730 + row - 364)};
    if (row == 492) begin
      low = image_word(seed, 727);
      high = image_word(seed, 728);
      return {high, low[118:0]};
    end
    return {119'd0, image_word(seed, 729)};
  endfunction

  // Model state
  link_message dd_restore_expect [PARTS][$];  // restore link traffic, in its order
  link_message dd_spill_out      [PARTS][$];  // spill messages still in the partition
  link_message dd_event_expect   [PARTS][$];
  int          dd_event_rows     [PARTS][$];  // rows completed on the link before the message
  dma_command  dd_commands[$];
  int          dd_restored_expect[$];         // partition of each HEAD
  int          dd_restored_cycles[PARTS][$];  // restored_valid pulses whose final word is not yet out
  bit          dd_restore_stalls [PARTS][$];  // each restore under way has a dropped ready
  int          dd_stall_at       [PARTS][$];  // the ready drops once the restore has taken this many
  int          dd_stall_len      [PARTS][$];
  int          dd_stall_left     [PARTS];
  int          dd_taken          [PARTS];     // messages taken on the link since the last HEAD command
  bit          dd_restoring      [PARTS];     // between HEAD and final word on the link
  bit          dd_final_seen     [PARTS];
  int          dd_head_cycle     [PARTS];
  int          dd_bubbles        [PARTS];     // ready but nothing offered, inside a restore
  int          dd_data_bubbles   [PARTS];     // the same, after the first DATA, but for state word A
  bit          dd_data_started   [PARTS];
  int          dd_dropped        [PARTS];     // ready low inside a restore
  int          dd_span           [PARTS];     // cycles from HEAD to the final word, last restore
  int          dd_span_bubbles   [PARTS];
  int          dd_span_dropped   [PARTS];
  int          dd_event_delay    [PARTS];     // cycles a message waits before the bench takes it
  int          dd_event_age      [PARTS];
  bit          dd_event_shown    [PARTS];
  bit          dd_spill_offered  [PARTS];
  int          dd_rows_queued    [PARTS];
  int          dd_rows_written   [PARTS];
  int          dd_spill_slot     [PARTS];
  bit          dd_switched_wait  [PARTS];     // SWITCHED of an image sent and not yet taken
  int          dd_switched_take  [PARTS];
  int          dd_image_final    [PARTS];     // cycle the final DATA went out
  int          dd_spilled_cycle  [PARTS];
  int          dd_spills_open    [PARTS];
  int          dd_slot_seed      [8];         // image in the slot, -1 if none
  int          dd_slot_fill      [8];         // image being spilled into the slot
  int          dd_slot_link      [8];
  bit          dd_row_done       [8][IMAGE_ROWS];
  bit          dd_spill_gaps;
  int          dd_cycle;

  // Cases reached
  int          dd_head_behind_other;          // HEAD taken while the emit register holds a final word
  int          dd_head_behind_same;           // HEAD to that partition refused in that cycle
  int          dd_command_behind_same;        // NEW or SWITCH to that partition refused in that cycle
  int          dd_stage_waits;                // a completed row waited in its stage

  task automatic dd_clear_model();
    dd_commands.delete();
    dd_restored_expect.delete();
    for (int p = 0; p < PARTS; p++) begin
      dd_restore_expect[p].delete();
      dd_spill_out[p].delete();
      dd_event_expect[p].delete();
      dd_event_rows[p].delete();
      dd_restored_cycles[p].delete();
      dd_restore_stalls[p].delete();
      dd_stall_at[p].delete();
      dd_stall_len[p].delete();
      dd_stall_left[p] = 0;
      dd_taken[p] = 0;
      dd_restoring[p] = 1'b0;
      dd_final_seen[p] = 1'b0;
      dd_event_age[p] = 0;
      dd_event_shown[p] = 1'b0;
      dd_spill_offered[p] = 1'b0;
      dd_rows_queued[p] = 0;
      dd_rows_written[p] = 0;
      dd_switched_wait[p] = 1'b0;
      dd_spills_open[p] = 0;
    end
  endtask

  task automatic dd_queue_spill(input int p, input link_message message);
    int row;
    dd_spill_out[p].push_back(message);
    if (message.op != SPILL_OP_DATA) begin
      dd_event_expect[p].push_back(message);
      dd_event_rows[p].push_back(dd_rows_queued[p]);
    end else begin
      row = completed_row(link_index(message.addr));
      if (row >= 0)
        dd_rows_queued[p]++;
    end
  endtask

  // SWITCHED and, from a live lane, the old set's image in the partition's spill order
  task automatic dd_send_switched(input int p, input int lane, input int stream, input int seed);
    int slot = dd_spill_slot[p];
    dd_queue_spill(p, {SPILL_OP_SWITCHED, LANE_W'(lane), STREAM_W'(stream), LINK_ADDR_W'(0), 1'b0, WORD_W'(1)});
    dd_slot_fill[slot] = seed;
    dd_slot_seed[slot] = -1;
    for (int r = 0; r < IMAGE_ROWS; r++)
      dd_row_done[slot][r] = 1'b0;
    for (int k = 0; k < IMAGE_WORDS; k++) begin
      int index = spill_order(k);
      dd_queue_spill(p, {SPILL_OP_DATA, LANE_W'(lane), STREAM_W'(stream), link_addr(index),
                         k == IMAGE_WORDS - 1, image_word(seed, index)});
    end
    dd_spills_open[p]++;
  endtask

  task automatic dd_send_end(input int p, input int lane, input int stream);
    dd_queue_spill(p, {SPILL_OP_END, LANE_W'(lane), STREAM_W'(stream), LINK_ADDR_W'(0), 1'b0,
                       WORD_W'({48'(stream * 2000 + 9), 48'(stream * 1000 + 7), 2'(stream % 3)})});
  endtask

  task automatic dd_command(input int p, input logic [1:0] op, input int lane, input int stream,
                            input int slot);
    dd_commands.push_back({2'(p), op, LANE_W'(lane), STREAM_W'(stream), 32'(4096 * (stream + 1)), 3'(slot)});
  endtask

  task automatic dd_command_taken(input dma_command command);
    int p = int'(command.part);
    if (command.op == RESTORE_OP_HEAD) begin
      int seed = dd_slot_seed[command.slot];
      if (seed < 0)
        fail($sformatf("DMA bench: HEAD of slot %0d, which holds no whole image", command.slot));
      dd_restore_expect[p].push_back({RESTORE_OP_HEAD, LANE_W'(0), command.stream, LINK_ADDR_W'(0), 1'b0,
                                      WORD_W'(command.dict)});
      for (int k = 0; k < IMAGE_WORDS; k++) begin
        int index = restore_order(k);
        dd_restore_expect[p].push_back({RESTORE_OP_DATA, LANE_W'(0), command.stream, link_addr(index),
                                        k == IMAGE_WORDS - 1, image_word(seed, index)});
      end
      dd_restored_expect.push_back(p);
      dd_restore_stalls[p].push_back(dd_stall_at[p].size() != 0);
      dd_taken[p] = 0;
    end else begin
      dd_restore_expect[p].push_back({command.op, command.lane, command.stream, LINK_ADDR_W'(0), 1'b0,
                                      WORD_W'(command.dict)});
      if (command.op == RESTORE_OP_SWITCH) begin
        dd_spill_slot[p] = int'(command.slot);
        dd_slot_link[command.slot] = p;
      end
    end
  endtask

  // Transfer ends and store writes of the last edge
  task automatic dd_observe();
    if (dd_restored_valid) begin
      checks++;
      if (dd_restored_expect.size() == 0) begin
        fail("DMA: restored_valid with no restore under way");
      end else begin
        int p = dd_restored_expect.pop_front();
        if (int'(dd_restored_part) != p)
          fail($sformatf("DMA: restored_part %0d, expected %0d", dd_restored_part, p));
        dd_restored_cycles[p].push_back(dd_cycle);
      end
    end

    for (int p = 0; p < PARTS; p++) begin
      if (dd_restore_valid[p] && dd_restore_op[p] == RESTORE_OP_DATA && dd_restore_last[p] && !dd_final_seen[p]) begin
        dd_final_seen[p] = 1'b1;
        checks++;
        if (dd_restored_cycles[p].size() == 0 || dd_restore_stalls[p].size() == 0) begin
          fail($sformatf("DMA: final restore word on link %0d before restored_valid", p));
        end else begin
          int pulse = dd_restored_cycles[p].pop_front();
          bit stalled = dd_restore_stalls[p].pop_front();
          if (!stalled && pulse != dd_cycle)
            fail($sformatf("DMA: restored_valid %0d cycles before the final word reached free link %0d",
                           dd_cycle - pulse, p));
        end
      end
    end

    if (dd_wr_en) begin
      int slot = int'(dd_wr_slot);
      int row = int'(dd_wr_row);
      int p = dd_slot_link[slot];
      checks++;
      if (p < 0) begin
        fail($sformatf("DMA: store write to slot %0d, which no spill targets", slot));
      end else begin
        if (dd_switched_wait[p])
          fail($sformatf("DMA: row %0d of link %0d written before the scheduler took its SWITCHED", row, p));
        if (row >= IMAGE_ROWS || dd_row_done[slot][row])
          fail($sformatf("DMA: row %0d of slot %0d written twice or out of range", row, slot));
        else
          dd_row_done[slot][row] = 1'b1;
        if (dd_wr_data !== image_row(dd_slot_fill[slot], row))
          fail($sformatf("DMA: row %0d of slot %0d written with wrong data", row, slot));
        dd_rows_written[p]++;
      end
    end

    if (dd_spilled_valid) begin
      int p = int'(dd_spilled_part);
      int slot = dd_spill_slot[p];
      int rows = 0;
      checks++;
      for (int r = 0; r < IMAGE_ROWS; r++)
        rows += int'(dd_row_done[slot][r]);
      if (dd_spills_open[p] == 0)
        fail($sformatf("DMA: spilled_valid for link %0d with no spill under way", p));
      else if (rows != IMAGE_ROWS)
        fail($sformatf("DMA: spilled_valid for link %0d with %0d of %0d rows written", p, rows, IMAGE_ROWS));
      else begin
        dd_spills_open[p]--;
        dd_slot_seed[slot] = dd_slot_fill[slot];
        dd_spilled_cycle[p] = dd_cycle;
      end
    end

    // A message shows only after the rows before it have left the queue. All of them are
    // written by then, but for the last one, which may still wait in its row stage.
    for (int p = 0; p < PARTS; p++) begin
      if (dd_event_valid[p] && !dd_event_shown[p]) begin
        dd_event_shown[p] = 1'b1;
        dd_event_age[p] = 0;
        checks++;
        if (dd_event_expect[p].size() == 0)
          fail($sformatf("DMA: message on link %0d that the partition did not send", p));
        else if (dd_rows_written[p] < dd_event_rows[p][0] - 1)
          fail($sformatf("DMA: message on link %0d ahead of its rows, %0d of %0d written",
                         p, dd_rows_written[p], dd_event_rows[p][0]));
      end
    end
  endtask

  // Inputs for the next edge
  task automatic dd_drive();
    dd_cmd_valid = dd_rst_n && dd_commands.size() != 0;
    if (dd_cmd_valid)
      {dd_cmd_part, dd_cmd_op, dd_cmd_lane, dd_cmd_stream, dd_cmd_dict, dd_cmd_slot} = dd_commands[0];

    for (int p = 0; p < PARTS; p++) begin
      if (dd_stall_left[p] == 0 && dd_stall_at[p].size() != 0 && dd_taken[p] == dd_stall_at[p][0]
          && dd_restore_valid[p]) begin
        dd_stall_left[p] = dd_stall_len[p].pop_front();
        void'(dd_stall_at[p].pop_front());
      end
      dd_restore_ready[p] = dd_stall_left[p] == 0;
      if (dd_stall_left[p] != 0)
        dd_stall_left[p]--;

      // A message once offered stays offered until taken.
      if (!dd_spill_offered[p])
        dd_spill_offered[p] = dd_rst_n && dd_spill_out[p].size() != 0
                              && !(dd_spill_gaps && $urandom_range(0, 3) == 0);
      dd_spill_valid[p] = dd_spill_offered[p];
      if (dd_spill_offered[p])
        {dd_spill_op[p], dd_spill_lane[p], dd_spill_stream[p], dd_spill_addr[p], dd_spill_last[p],
         dd_spill_data[p]} = dd_spill_out[p][0];

      dd_event_ready[p] = dd_rst_n && dd_event_valid[p] && dd_event_age[p] >= dd_event_delay[p];
      if (dd_event_valid[p])
        dd_event_age[p]++;
    end
  endtask

  // Transfers at the next edge
  task automatic dd_handshakes();
    if (dd_cmd_valid && u_dma_direct.emit_q_valid && u_dma_direct.emit_q_last) begin
      if (dd_cmd_op == RESTORE_OP_HEAD && dd_cmd_part != u_dma_direct.emit_q_part && dd_cmd_ready)
        dd_head_behind_other++;
      if (dd_cmd_op == RESTORE_OP_HEAD && dd_cmd_part == u_dma_direct.emit_q_part && !dd_cmd_ready)
        dd_head_behind_same++;
      if (dd_cmd_op != RESTORE_OP_HEAD && dd_cmd_part == u_dma_direct.emit_q_part && !dd_cmd_ready)
        dd_command_behind_same++;
    end
    if (dd_cmd_valid && dd_cmd_ready)
      dd_command_taken(dd_commands.pop_front());

    for (int p = 0; p < PARTS; p++) begin
      if (dd_restore_valid[p] && dd_restore_ready[p]) begin
        link_message got;
        got = {dd_restore_op[p], dd_restore_lane[p], dd_restore_stream[p], dd_restore_addr[p],
               dd_restore_last[p], dd_restore_data[p]};
        checks++;
        if (dd_restore_expect[p].size() == 0) begin
          fail($sformatf("DMA: restore link %0d sent op %0d with nothing due", p, got.op));
        end else begin
          link_message want;
          want = dd_restore_expect[p].pop_front();
          if (got !== want)
            fail($sformatf("DMA: restore link %0d sent op %0d addr %0h last %b, expected op %0d addr %0h last %b%s",
                           p, got.op, got.addr, got.last, want.op, want.addr, want.last,
                           got.data === want.data ? "" : ", data differs"));
        end
        dd_taken[p]++;
        if (got.op == RESTORE_OP_HEAD) begin
          dd_restoring[p] = 1'b1;
          dd_head_cycle[p] = dd_cycle;
          dd_bubbles[p] = 0;
          dd_data_bubbles[p] = 0;
          dd_data_started[p] = 1'b0;
          dd_dropped[p] = 0;
        end
        if (got.op == RESTORE_OP_DATA)
          dd_data_started[p] = 1'b1;
        if (got.op == RESTORE_OP_DATA && got.last) begin
          dd_restoring[p] = 1'b0;
          dd_final_seen[p] = 1'b0;
          dd_span[p] = dd_cycle - dd_head_cycle[p];
          dd_span_bubbles[p] = dd_bubbles[p];
          dd_span_dropped[p] = dd_dropped[p];
          // Once the first row is in, the engine keeps up with a ready link. Only state word A
          // waits, for the read of row 493 and its error flag.
          checks++;
          if (dd_data_bubbles[p] != 0)
            fail($sformatf("DMA: restore link %0d idle %0d cycles between its first and final words", p, dd_data_bubbles[p]));
        end
      end else if (dd_restoring[p]) begin
        if (dd_restore_ready[p]) begin
          dd_bubbles[p]++;
          if (dd_data_started[p] && dd_restore_expect[p].size() != 0
              && dd_restore_expect[p][0].addr != link_addr(STATE_WORD0))
            dd_data_bubbles[p]++;
        end else
          dd_dropped[p]++;
      end

      if (dd_spill_valid[p] && dd_spill_ready[p]) begin
        link_message sent;
        sent = dd_spill_out[p].pop_front();
        dd_spill_offered[p] = 1'b0;
        if (sent.op == SPILL_OP_SWITCHED)
          dd_switched_wait[p] = 1'b1;
        if (sent.op == SPILL_OP_DATA && sent.last)
          dd_image_final[p] = dd_cycle;
      end

      if (dd_event_valid[p] && dd_event_ready[p]) begin
        checks++;
        if (dd_event_expect[p].size() != 0) begin
          link_message want;
          want = dd_event_expect[p].pop_front();
          void'(dd_event_rows[p].pop_front());
          if (dd_event_op[p] != want.op || dd_event_lane[p] != want.lane || dd_event_stream[p] != want.stream
              || dd_event_data[p] != want.data[97:0])
            fail($sformatf("DMA: link %0d message op %0d lane %0d stream %0d, expected op %0d lane %0d stream %0d",
                           p, dd_event_op[p], dd_event_lane[p], dd_event_stream[p], want.op, want.lane, want.stream));
          if (want.op == SPILL_OP_SWITCHED) begin
            dd_switched_wait[p] = 1'b0;
            dd_switched_take[p] = dd_cycle;
          end
        end
        dd_event_shown[p] = 1'b0;
      end

      if (u_dma_direct.stage_valid[p] && !u_dma_direct.write_grant[p])
        dd_stage_waits++;
    end
  endtask

  task automatic dd_step();
    @(negedge clk);
    dd_cycle++;
    if (dd_rst_n)
      dd_observe();
    dd_drive();
    #0.05;
    if (dd_rst_n)
      dd_handshakes();
  endtask

  // Runs until every command, message and transfer end is through, or fails after the limit.
  task automatic dd_run_until_quiet(input int limit, input string label);
    int spent = 0;
    bit busy = 1'b1;
    while (busy && spent < limit) begin
      dd_step();
      spent++;
      busy = dd_commands.size() != 0 || dd_restored_expect.size() != 0;
      for (int p = 0; p < PARTS; p++)
        busy = busy || dd_restore_expect[p].size() != 0 || dd_spill_out[p].size() != 0
               || dd_event_expect[p].size() != 0 || dd_spills_open[p] != 0;
    end
    checks++;
    if (busy)
      fail($sformatf("DMA: %s not done in %0d cycles", label, limit));
    for (int p = 0; p < PARTS; p++)
      if (dd_stall_at[p].size() != 0)
        fail($sformatf("DMA bench: %0d dropped readies of link %0d never placed in %s", dd_stall_at[p].size(), p, label));
    repeat (4)
      dd_step();
  endtask

  task automatic dd_run_commands(input int limit);
    int spent = 0;
    while (dd_commands.size() != 0 && spent < limit) begin
      dd_step();
      spent++;
    end
    if (dd_commands.size() != 0)
      fail("DMA: command not taken");
  endtask

  // Reset of the DMA and its store from the next edge on. Every port must be idle after it.
  task automatic dd_reset(input int cycles, input string label);
    dd_rst_n = 1'b0;
    dd_cmd_valid = 1'b0;
    dd_spill_valid = '0;
    dd_event_ready = '0;
    repeat (cycles)
      @(negedge clk);
    dd_rst_n = 1'b1;
    dd_clear_model();
    for (int slot = 0; slot < 8; slot++)
      if (dd_slot_seed[slot] < 0)
        dd_slot_link[slot] = -1;
    for (int k = 0; k < 20; k++) begin
      dd_step();
      checks++;
      if (dd_restore_valid != '0 || dd_event_valid != '0 || dd_wr_en || dd_rd_en || dd_restored_valid
          || dd_spilled_valid || dd_spill_ready != '1)
        fail($sformatf("DMA: not idle %0d cycles after a reset %s", k, label));
    end
  endtask

  task automatic test_dma_direct();
    int errors_at_start;
    int free_span;
    int free_bubbles;
    int lone_span;
    int lone_spilled;
    int worst_excess;
    int concurrent_start;
    int concurrent_cycles;
    errors_at_start = errors;
    dd_cycle = 0;
    dd_spill_gaps = 1'b0;
    dd_head_behind_other = 0;
    dd_head_behind_same = 0;
    dd_command_behind_same = 0;
    dd_stage_waits = 0;
    worst_excess = -1000;
    for (int slot = 0; slot < 8; slot++) begin
      dd_slot_seed[slot] = -1;
      dd_slot_link[slot] = -1;
    end
    for (int p = 0; p < PARTS; p++) begin
      dd_event_delay[p] = 0;
      dd_spill_slot[p] = 0;
    end
    dd_clear_model();
    wait_cycles(4);
    dd_rst_n = 1'b1;
    wait_cycles(2);

    // Lone spill, the scheduler taking each message at once. Two words wait in the queue
    // behind the SWITCHED, and the other 856 then pass at one a cycle through the tail rows.
    dd_command(0, RESTORE_OP_SWITCH, 1, 5, 0);
    dd_run_commands(20);
    dd_send_switched(0, 1, 5, 100);
    dd_run_until_quiet(3000, "lone spill");
    lone_span = dd_image_final[0] - dd_switched_take[0];
    lone_spilled = dd_spilled_cycle[0] - dd_image_final[0];
    checks++;
    if (lone_span > IMAGE_WORDS)
      fail($sformatf("DMA: lone spill took %0d cycles after its SWITCHED for %0d words", lone_span, IMAGE_WORDS));

    // Four spills at once, so that rows wait in their stages. The scheduler takes messages
    // after 0, 1, 2 and 40 cycles. An END comes right before one SWITCHED and right after
    // two final words.
    for (int p = 0; p < PARTS; p++) begin
      dd_command(p, RESTORE_OP_SWITCH, p % 3, 10 + p, 1 + p);
      dd_event_delay[p] = (p == 3) ? 40 : p;
    end
    dd_run_commands(40);
    dd_send_end(2, 0, 33);
    for (int p = 0; p < PARTS; p++)
      dd_send_switched(p, p % 3, 10 + p, 101 + p);
    dd_send_end(1, 2, 34);
    dd_send_end(3, 1, 35);
    concurrent_start = dd_cycle;
    dd_run_until_quiet(8000, "four spills");
    concurrent_cycles = dd_cycle - concurrent_start;
    checks++;
    if (dd_stage_waits == 0)
      fail("DMA: no row waited in its stage during four spills");

    // A spill whose partition leaves gaps
    for (int p = 0; p < PARTS; p++)
      dd_event_delay[p] = 0;
    dd_command(2, RESTORE_OP_SWITCH, 0, 20, 5);
    dd_run_commands(20);
    dd_spill_gaps = 1'b1;
    dd_send_switched(2, 0, 20, 105);
    dd_run_until_quiet(4000, "spill with gaps");
    dd_spill_gaps = 1'b0;

    // Restore on a free link, the reference for the ones below
    dd_command(0, RESTORE_OP_HEAD, 0, 5, 0);
    dd_run_until_quiet(2000, "restore on a free link");
    free_span = dd_span[0];
    free_bubbles = dd_span_bubbles[0];
    checks++;
    if (free_span > RESTORE_LINK_BOUND)
      fail($sformatf("DMA: restore on a free link took %0d cycles from HEAD to the final word", free_span));

    // Dropped readies at the start, in the middle and on the final word, and a mix. No
    // restore may leave the link idle more often than the free one, nor take longer than it
    // by more than the cycles its ready was low.
    begin
      int starts[4] = '{0, 1, 400, IMAGE_WORDS};
      int lengths[3] = '{1, 2, 40};
      foreach (starts[i]) begin
        foreach (lengths[j]) begin
          dd_stall_at[1].push_back(starts[i]);
          dd_stall_len[1].push_back(lengths[j]);
          dd_command(1, RESTORE_OP_HEAD, 0, 11, 2);
          dd_run_until_quiet(2000, $sformatf("restore with the ready low %0d cycles at word %0d", lengths[j], starts[i]));
          checks++;
          if (dd_span_bubbles[1] > free_bubbles || dd_span[1] > free_span + dd_span_dropped[1])
            fail($sformatf("DMA: restore with the ready low %0d cycles at word %0d took %0d cycles, %0d idle, against %0d and %0d",
                           lengths[j], starts[i], dd_span[1], dd_span_bubbles[1], free_span, free_bubbles));
          if (dd_span[1] - dd_span_dropped[1] - free_span > worst_excess)
            worst_excess = dd_span[1] - dd_span_dropped[1] - free_span;
        end
      end
      for (int k = 1; k <= IMAGE_WORDS; k++) begin
        if (k == 1 || k == 100 || k == 101 || k == 500 || k == IMAGE_WORDS || k % 11 == 5) begin
          dd_stall_at[1].push_back(k);
          dd_stall_len[1].push_back(k == 500 ? 40 : 1 + k % 3);
        end
      end
      dd_command(1, RESTORE_OP_HEAD, 0, 11, 2);
      dd_run_until_quiet(3000, "restore with many dropped readies");
      checks++;
      if (dd_span_bubbles[1] > free_bubbles || dd_span[1] > free_span + dd_span_dropped[1])
        fail($sformatf("DMA: restore with many dropped readies took %0d cycles, %0d low, %0d idle",
                       dd_span[1], dd_span_dropped[1], dd_span_bubbles[1]));
    end

    // HEADs held behind a running restore. One to another partition is taken while the emit
    // register holds the final word, one to the same partition a cycle later. A SWITCH to the
    // partition whose final word is in the emit register waits for it.
    dd_command(2, RESTORE_OP_HEAD, 0, 12, 3);
    dd_command(3, RESTORE_OP_HEAD, 0, 13, 4);
    dd_command(2, RESTORE_OP_NEW, 0, 40, 0);
    dd_command(3, RESTORE_OP_HEAD, 0, 14, 1);
    dd_command(3, RESTORE_OP_SWITCH, 2, 41, 6);
    dd_command(3, RESTORE_OP_NEW, 0, 42, 0);
    dd_run_until_quiet(4000, "restores behind restores");

    // The final word stuck in a stalled link while the next HEAD runs on another partition,
    // and a SWITCH queued behind it
    dd_stall_at[0].push_back(IMAGE_WORDS);
    dd_stall_len[0].push_back(60);
    dd_command(0, RESTORE_OP_HEAD, 0, 15, 5);
    dd_command(1, RESTORE_OP_HEAD, 0, 16, 0);
    dd_command(0, RESTORE_OP_SWITCH, 1, 43, 7);
    dd_run_until_quiet(4000, "restore behind a stalled final word");

    checks++;
    if (dd_head_behind_other == 0 || dd_head_behind_same == 0 || dd_command_behind_same == 0)
      fail($sformatf("DMA: cases behind a final word not reached: HEAD %0d and %0d, NEW or SWITCH %0d",
                     dd_head_behind_other, dd_head_behind_same, dd_command_behind_same));

    // Resets with a full link queue and the engine held, with the final word in the emit
    // register, and in four spills with rows in their stages and a SWITCHED held
    dd_stall_at[1].push_back(300);
    dd_stall_len[1].push_back(200);
    dd_command(1, RESTORE_OP_HEAD, 0, 17, 2);
    for (int k = 0; k < 400; k++)
      dd_step();
    dd_stall_at[1].delete();
    dd_stall_left[1] = 0;
    dd_reset(1, "in a stalled restore");

    dd_command(3, RESTORE_OP_HEAD, 0, 18, 3);
    for (int k = 0; k < 2000 && !(u_dma_direct.emit_q_valid && u_dma_direct.emit_q_last); k++)
      dd_step();
    checks++;
    if (!(u_dma_direct.emit_q_valid && u_dma_direct.emit_q_last))
      fail("DMA: final word never in the emit register");
    dd_reset(2, "with the final word in the emit register");

    for (int p = 0; p < PARTS; p++) begin
      dd_command(p, RESTORE_OP_SWITCH, 0, 50 + p, 4 + p);
      dd_event_delay[p] = (p == 1) ? 500 : 0;
    end
    dd_run_commands(40);
    for (int p = 0; p < PARTS; p++)
      dd_send_switched(p, 0, 50 + p, 200 + p);
    for (int k = 0; k < 300; k++)
      dd_step();
    dd_reset(3, "in four spills");
    for (int p = 0; p < PARTS; p++)
      dd_event_delay[p] = 0;

    // After the resets: a spill and its restore
    dd_command(3, RESTORE_OP_SWITCH, 2, 60, 6);
    dd_run_commands(20);
    dd_send_switched(3, 2, 60, 300);
    dd_run_until_quiet(3000, "spill after the resets");
    dd_command(2, RESTORE_OP_HEAD, 0, 60, 6);
    dd_run_until_quiet(2000, "restore after the resets");

    $display("DMA alone: free restore %0d cycles, %0d idle; dropped readies cost at most %0d more than their own cycles; lone spill %0d cycles after SWITCHED, spilled_valid %0d after the final word; four spills %0d cycles, %0d stage waits; behind a final word %0d, %0d and %0d; %0d errors",
             free_span, free_bubbles, worst_excess, lone_span, lone_spilled, concurrent_cycles, dd_stage_waits,
             dd_head_behind_other, dd_head_behind_same, dd_command_behind_same, errors - errors_at_start);
  endtask

  // ===========================================================================
  // SEQUENCE
  // ===========================================================================
  initial begin
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(2);

    test_store();
    test_link_slice();
    test_in_dist();
    test_tok_merge();
    test_hist_arb();
    test_top_regs();
    test_sched_dma(3, 2000, 4000, 1'b0, 1'b0, 1'b0, 1'b0);
    test_sched_dma(30, 3000, 9000, 1'b1, 1'b0, 1'b0, 1'b0);
    test_sched_dma(64, 1000, 6000, 1'b0, 1'b1, 1'b1, 1'b0);
    test_sched_dma(64, 2000, 5000, 1'b0, 1'b0, 1'b0, 1'b1);
    test_sched_restart(4, 3000);
    test_dma_direct();

    if (errors == 0)
      $display("PASS top_units_tb: %0d checks", checks);
    else
      $display("FAIL top_units_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #2000000;
    $error("timeout");
    $finish;
  end

endmodule
