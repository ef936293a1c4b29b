// Decode partition: four lanes, five probability sets and their crossbar.
module lzd_part
  import lzd_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // SCAN
  input  logic                     scan_en,
  input  logic [PART_CHAINS-1:0]   scan_in,
  output logic [PART_CHAINS-1:0]   scan_out,

  // RESTORE LINK FROM THE TOP
  input  logic                     restore_valid,
  output logic                     restore_ready,
  input  logic [1:0]               restore_op,
  input  logic [LANE_W-1:0]        restore_lane,
  input  logic [STREAM_W-1:0]      restore_stream,
  input  logic [LINK_ADDR_W-1:0]   restore_addr,
  input  logic                     restore_last,
  input  logic [WORD_W-1:0]        restore_data,

  // SPILL LINK TO THE TOP
  output logic                     spill_valid,
  input  logic                     spill_ready,
  output logic [1:0]               spill_op,
  output logic [LANE_W-1:0]        spill_lane,
  output logic [STREAM_W-1:0]      spill_stream,
  output logic [LINK_ADDR_W-1:0]   spill_addr,
  output logic                     spill_last,
  output logic [WORD_W-1:0]        spill_data,

  // COMPRESSED INPUT
  output logic                     feed_req_valid,
  input  logic                     feed_req_ready,
  output logic [LANE_W-1:0]        feed_req_lane,
  output logic [STREAM_W-1:0]      feed_req_stream,
  output logic [5:0]               feed_req_bytes,
  input  logic                     feed_valid,
  input  logic [LANE_W-1:0]        feed_lane,
  input  logic [127:0]             feed_data,
  input  logic [15:0]              feed_keep,
  input  logic                     feed_last,

  // TOKENS
  output logic                     tok_valid,
  input  logic                     tok_ready,
  output logic [127:0]             tok_data,
  output logic [15:0]              tok_keep,
  output logic [STREAM_W-1:0]      tok_stream,
  output logic [1:0]               tok_user,
  output logic                     tok_last,

  // HISTORY
  output logic                     hist_req_valid,
  input  logic                     hist_req_ready,
  output logic [STREAM_W-1:0]      hist_req_stream,
  output logic [POS_W-1:0]         hist_req_pos,
  output logic [2:0]               hist_req_tag,
  input  logic                     hist_rsp_valid,
  output logic                     hist_rsp_ready,
  input  logic [7:0]               hist_rsp_byte,
  input  logic [2:0]               hist_rsp_tag,

  // REGISTER RING
  input  logic                     ring_in_valid,
  input  logic                     ring_in_write,
  input  logic                     ring_in_resp,
  input  logic                     ring_in_err,
  input  logic [RING_ADDR_W-1:0]   ring_in_addr,
  input  logic [RING_DATA_W-1:0]   ring_in_data,
  output logic                     ring_out_valid,
  output logic                     ring_out_write,
  output logic                     ring_out_resp,
  output logic                     ring_out_err,
  output logic [RING_ADDR_W-1:0]   ring_out_addr,
  output logic [RING_DATA_W-1:0]   ring_out_data
);

  // RESETS
  logic core_rst_async_n;
  logic core_rst_n;                          // aligned, resets every core flop
  logic core_up;
  logic ring_rst_async_n;
  logic ring_rst_sync_n;

  lzd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_n)
  );

  lzd_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .rst_async_n (ring_rst_async_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  assign core_up = core_rst_async_n && core_rst_n;

  // LANE SIGNALS
  logic [LANES-1:0]                   lane_rd_en;
  logic [LANES-1:0][SET_ADDR_W-1:0]   lane_rd_addr;
  logic [LANES-1:0][3:0]              lane_rd_slot;
  logic [LANES-1:0][PROB_W-1:0]       lane_rd_prob;
  logic [LANES-1:0][WORD_W-1:0]       lane_rd_word;
  logic [LANES-1:0]                   lane_wr_en;
  logic [LANES-1:0]                   lane_wr_full;
  logic [LANES-1:0][SET_ADDR_W-1:0]   lane_wr_addr;
  logic [LANES-1:0][3:0]              lane_wr_slot;
  logic [LANES-1:0][PROB_W-1:0]       lane_wr_prob;
  logic [LANES-1:0][WORD_W-1:0]       lane_wr_word;
  logic [LANES-1:0]                   lane_init;
  logic [LANES-1:0]                   lane_init_busy;
  logic [LANES-1:0]                   lane_live;
  logic [LANES-1:0][STREAM_W-1:0]     lane_stream;
  logic [LANES-1:0][31:0]             lane_dict_size;
  logic [LANES-1:0]                   lane_free;
  logic [LANES-1:0]                   lane_tail_en;
  logic [LANES-1:0]                   lane_tail_we;
  logic [LANES-1:0][7:0]              lane_tail_addr;
  logic [LANES-1:0][63:0]             lane_tail_wdata;
  logic [LANES-1:0][63:0]             lane_tail_rdata;
  logic [LANES-1:0]                   lane_switch_req;
  logic [LANES-1:0]                   lane_swap;
  logic [LANES-1:0]                   lane_switch_done;
  logic [LANES-1:0]                   lane_end_valid;
  logic [LANES-1:0]                   lane_end_ready;
  logic [LANES-1:0][STREAM_W-1:0]     lane_end_stream;
  logic [LANES-1:0][1:0]              lane_end_status;
  logic [LANES-1:0][POS_W-1:0]        lane_end_offset;
  logic [LANES-1:0][POS_W-1:0]        lane_end_position;
  logic [LANES-1:0]                   lane_feed_req_valid;
  logic [LANES-1:0]                   lane_feed_req_ready;
  logic [LANES-1:0][STREAM_W-1:0]     lane_feed_req_stream;
  logic [LANES-1:0][5:0]              lane_feed_req_bytes;
  logic [LANES-1:0]                   lane_feed_valid;
  logic [LANES-1:0]                   lane_tok_valid;
  logic [LANES-1:0]                   lane_tok_ready;
  logic [LANES-1:0][127:0]            lane_tok_data;
  logic [LANES-1:0][15:0]             lane_tok_keep;
  logic [LANES-1:0][STREAM_W-1:0]     lane_tok_stream;
  logic [LANES-1:0][1:0]              lane_tok_user;
  logic [LANES-1:0]                   lane_tok_last;
  logic [LANES-1:0]                   lane_hist_req_valid;
  logic [LANES-1:0]                   lane_hist_req_ready;
  logic [LANES-1:0][STREAM_W-1:0]     lane_hist_req_stream;
  logic [LANES-1:0][POS_W-1:0]        lane_hist_req_pos;
  logic [LANES-1:0]                   lane_hist_req_tag;
  logic [LANES-1:0]                   lane_hist_rsp_valid;
  logic [LANES-1:0]                   lane_perf_decision;
  logic [LANES-1:0]                   lane_perf_busy;
  logic [LANES-1:0][7:0]              lane_status;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lzd_lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .rst_async_n     (core_rst_async_n),
      .set_rd_en       (lane_rd_en[lane]),
      .set_rd_addr     (lane_rd_addr[lane]),
      .set_rd_slot     (lane_rd_slot[lane]),
      .set_rd_prob     (lane_rd_prob[lane]),
      .set_rd_word     (lane_rd_word[lane]),
      .set_wr_en       (lane_wr_en[lane]),
      .set_wr_full     (lane_wr_full[lane]),
      .set_wr_addr     (lane_wr_addr[lane]),
      .set_wr_slot     (lane_wr_slot[lane]),
      .set_wr_prob     (lane_wr_prob[lane]),
      .set_wr_word     (lane_wr_word[lane]),
      .set_init        (lane_init[lane]),
      .set_init_busy   (lane_init_busy[lane]),
      .set_live        (lane_live[lane]),
      .set_stream      (lane_stream[lane]),
      .set_dict_size   (lane_dict_size[lane]),
      .set_free        (lane_free[lane]),
      .tail_en         (lane_tail_en[lane]),
      .tail_we         (lane_tail_we[lane]),
      .tail_addr       (lane_tail_addr[lane]),
      .tail_wdata      (lane_tail_wdata[lane]),
      .tail_rdata      (lane_tail_rdata[lane]),
      .switch_req      (lane_switch_req[lane]),
      .swap            (lane_swap[lane]),
      .switch_done     (lane_switch_done[lane]),
      .end_valid       (lane_end_valid[lane]),
      .end_ready       (lane_end_ready[lane]),
      .end_stream      (lane_end_stream[lane]),
      .end_status      (lane_end_status[lane]),
      .end_offset      (lane_end_offset[lane]),
      .end_position    (lane_end_position[lane]),
      .feed_req_valid  (lane_feed_req_valid[lane]),
      .feed_req_ready  (lane_feed_req_ready[lane]),
      .feed_req_stream (lane_feed_req_stream[lane]),
      .feed_req_bytes  (lane_feed_req_bytes[lane]),
      .feed_valid      (lane_feed_valid[lane]),
      .feed_data       (feed_data),
      .feed_keep       (feed_keep),
      .feed_last       (feed_last),
      .tok_valid       (lane_tok_valid[lane]),
      .tok_ready       (lane_tok_ready[lane]),
      .tok_data        (lane_tok_data[lane]),
      .tok_keep        (lane_tok_keep[lane]),
      .tok_stream      (lane_tok_stream[lane]),
      .tok_user        (lane_tok_user[lane]),
      .tok_last        (lane_tok_last[lane]),
      .hist_req_valid  (lane_hist_req_valid[lane]),
      .hist_req_ready  (lane_hist_req_ready[lane]),
      .hist_req_stream (lane_hist_req_stream[lane]),
      .hist_req_pos    (lane_hist_req_pos[lane]),
      .hist_req_tag    (lane_hist_req_tag[lane]),
      .hist_rsp_valid  (lane_hist_rsp_valid[lane]),
      .hist_rsp_byte   (hist_rsp_byte),
      .hist_rsp_tag    (hist_rsp_tag[0]),
      .perf_decision   (lane_perf_decision[lane]),
      .perf_busy       (lane_perf_busy[lane]),
      .status          (lane_status[lane])
    );
  end

  // SET SIGNALS
  logic [SETS-1:0]                    set_rd_en;
  logic [SETS-1:0][SET_ADDR_W-1:0]    set_rd_addr;
  logic [SETS-1:0][3:0]               set_rd_slot;
  logic [SETS-1:0][PROB_W-1:0]        set_rd_prob;
  logic [SETS-1:0][WORD_W-1:0]        set_rd_word;
  logic [SETS-1:0]                    set_wr_en;
  logic [SETS-1:0]                    set_wr_full;
  logic [SETS-1:0][SET_ADDR_W-1:0]    set_wr_addr;
  logic [SETS-1:0][3:0]               set_wr_slot;
  logic [SETS-1:0][PROB_W-1:0]        set_wr_prob;
  logic [SETS-1:0][WORD_W-1:0]        set_wr_word;
  logic [SETS-1:0]                    set_init;
  logic [SETS-1:0]                    set_init_busy;
  logic [SETS-1:0]                    set_free;
  logic [SETS-1:0]                    set_live;
  logic [SETS-1:0][STREAM_W-1:0]      set_stream;
  logic [SETS-1:0][31:0]              set_dict_size;
  logic [SETS-1:0]                    set_tail_en;
  logic [SETS-1:0]                    set_tail_we;
  logic [SETS-1:0][7:0]               set_tail_addr;
  logic [SETS-1:0][63:0]              set_tail_wdata;
  logic [SETS-1:0][63:0]              set_tail_rdata;
  logic [SETS-1:0]                    set_ctx_en;
  logic [SETS-1:0][WORD_W-1:0]        set_ctx_rdata;
  logic [SETS-1:0]                    set_ctx_tail_en;
  logic [SETS-1:0]                    set_ctx_init;
  logic [SETS-1:0]                    set_ctx_meta_we;

  // CONTEXT ENGINE SIGNALS
  logic                               ctx_en;
  logic                               ctx_we;
  logic [SET_ADDR_W-1:0]              ctx_addr;
  logic [WORD_W-1:0]                  ctx_wdata;
  logic [WORD_W-1:0]                  ctx_rdata;
  logic                               ctx_tail_en;
  logic                               ctx_tail_we;
  logic [7:0]                         ctx_tail_addr;
  logic [63:0]                        ctx_tail_wdata;
  logic [63:0]                        ctx_tail_rdata;
  logic                               ctx_init;
  logic                               ctx_init_busy;
  logic                               ctx_meta_we;
  logic                               ctx_live;
  logic [STREAM_W-1:0]                ctx_stream;
  logic [31:0]                        ctx_dict_size;
  logic                               spare_live;
  logic [STREAM_W-1:0]                spare_stream;

  // CROSSBAR
  lzd_xbar u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_rd_en      (lane_rd_en),
    .lane_rd_addr    (lane_rd_addr),
    .lane_rd_slot    (lane_rd_slot),
    .lane_rd_prob    (lane_rd_prob),
    .lane_rd_word    (lane_rd_word),
    .lane_wr_en      (lane_wr_en),
    .lane_wr_full    (lane_wr_full),
    .lane_wr_addr    (lane_wr_addr),
    .lane_wr_slot    (lane_wr_slot),
    .lane_wr_prob    (lane_wr_prob),
    .lane_wr_word    (lane_wr_word),
    .lane_init       (lane_init),
    .lane_init_busy  (lane_init_busy),
    .lane_free       (lane_free),
    .lane_live       (lane_live),
    .lane_stream     (lane_stream),
    .lane_dict_size  (lane_dict_size),
    .lane_tail_en    (lane_tail_en),
    .lane_tail_we    (lane_tail_we),
    .lane_tail_addr  (lane_tail_addr),
    .lane_tail_wdata (lane_tail_wdata),
    .lane_tail_rdata (lane_tail_rdata),
    .lane_swap       (lane_swap),
    .ctx_en          (ctx_en),
    .ctx_rdata       (ctx_rdata),
    .ctx_tail_en     (ctx_tail_en),
    .ctx_tail_rdata  (ctx_tail_rdata),
    .ctx_init        (ctx_init),
    .ctx_init_busy   (ctx_init_busy),
    .ctx_meta_we     (ctx_meta_we),
    .spare_live      (spare_live),
    .spare_stream    (spare_stream),
    .set_rd_en       (set_rd_en),
    .set_rd_addr     (set_rd_addr),
    .set_rd_slot     (set_rd_slot),
    .set_rd_prob     (set_rd_prob),
    .set_rd_word     (set_rd_word),
    .set_wr_en       (set_wr_en),
    .set_wr_full     (set_wr_full),
    .set_wr_addr     (set_wr_addr),
    .set_wr_slot     (set_wr_slot),
    .set_wr_prob     (set_wr_prob),
    .set_wr_word     (set_wr_word),
    .set_init        (set_init),
    .set_init_busy   (set_init_busy),
    .set_free        (set_free),
    .set_live        (set_live),
    .set_stream      (set_stream),
    .set_dict_size   (set_dict_size),
    .set_tail_en     (set_tail_en),
    .set_tail_we     (set_tail_we),
    .set_tail_addr   (set_tail_addr),
    .set_tail_wdata  (set_tail_wdata),
    .set_tail_rdata  (set_tail_rdata),
    .set_ctx_en      (set_ctx_en),
    .set_ctx_rdata   (set_ctx_rdata),
    .set_ctx_tail_en (set_ctx_tail_en),
    .set_ctx_init    (set_ctx_init),
    .set_ctx_meta_we (set_ctx_meta_we)
  );

  // SETS
  for (genvar set = 0; set < SETS; set++) begin : g_set
    lzd_set u_set (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .rd_en          (set_rd_en[set]),
      .rd_addr        (set_rd_addr[set]),
      .rd_slot        (set_rd_slot[set]),
      .rd_prob        (set_rd_prob[set]),
      .rd_word        (set_rd_word[set]),
      .wr_en          (set_wr_en[set]),
      .wr_full        (set_wr_full[set]),
      .wr_addr        (set_wr_addr[set]),
      .wr_slot        (set_wr_slot[set]),
      .wr_prob        (set_wr_prob[set]),
      .wr_word        (set_wr_word[set]),
      .init           (set_init[set]),
      .init_busy      (set_init_busy[set]),
      .free           (set_free[set]),
      .live           (set_live[set]),
      .stream         (set_stream[set]),
      .dict_size      (set_dict_size[set]),
      .tail_en        (set_tail_en[set]),
      .tail_we        (set_tail_we[set]),
      .tail_addr      (set_tail_addr[set]),
      .tail_wdata     (set_tail_wdata[set]),
      .tail_rdata     (set_tail_rdata[set]),
      .ctx_en         (set_ctx_en[set]),
      .ctx_we         (ctx_we),
      .ctx_addr       (ctx_addr),
      .ctx_wdata      (ctx_wdata),
      .ctx_rdata      (set_ctx_rdata[set]),
      .ctx_tail_en    (set_ctx_tail_en[set]),
      .ctx_tail_we    (ctx_tail_we),
      .ctx_tail_addr  (ctx_tail_addr),
      .ctx_tail_wdata (ctx_tail_wdata),
      .ctx_init       (set_ctx_init[set]),
      .ctx_meta_we    (set_ctx_meta_we[set]),
      .ctx_live       (ctx_live),
      .ctx_stream     (ctx_stream),
      .ctx_dict_size  (ctx_dict_size)
    );
  end

  // CONTEXT ENGINE
  logic [LANES-1:0] tok_pending;             // a beat of the lane waits in the token register
  logic             ctx_restore_ready;
  logic             ctx_spill_valid;

  lzd_ctx_engine u_ctx_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .restore_valid     (restore_valid && core_up),
    .restore_ready     (ctx_restore_ready),
    .restore_op        (restore_op),
    .restore_lane      (restore_lane),
    .restore_stream    (restore_stream),
    .restore_addr      (restore_addr),
    .restore_last      (restore_last),
    .restore_data      (restore_data),
    .spill_valid       (ctx_spill_valid),
    .spill_ready       (spill_ready && core_up),
    .spill_op          (spill_op),
    .spill_lane        (spill_lane),
    .spill_stream      (spill_stream),
    .spill_addr        (spill_addr),
    .spill_last        (spill_last),
    .spill_data        (spill_data),
    .ctx_en            (ctx_en),
    .ctx_we            (ctx_we),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_rdata         (ctx_rdata),
    .ctx_tail_en       (ctx_tail_en),
    .ctx_tail_we       (ctx_tail_we),
    .ctx_tail_addr     (ctx_tail_addr),
    .ctx_tail_wdata    (ctx_tail_wdata),
    .ctx_tail_rdata    (ctx_tail_rdata),
    .ctx_init          (ctx_init),
    .ctx_init_busy     (ctx_init_busy),
    .ctx_meta_we       (ctx_meta_we),
    .ctx_live          (ctx_live),
    .ctx_stream        (ctx_stream),
    .ctx_dict_size     (ctx_dict_size),
    .spare_live        (spare_live),
    .spare_stream      (spare_stream),
    .switch_req        (lane_switch_req),
    .lane_swap         (lane_swap),
    .tok_pending       (tok_pending),
    .end_valid         (lane_end_valid),
    .end_ready         (lane_end_ready),
    .end_stream        (lane_end_stream),
    .end_status        (lane_end_status),
    .end_offset        (lane_end_offset),
    .end_position      (lane_end_position)
  );

  assign restore_ready = ctx_restore_ready && core_up;
  assign spill_valid = ctx_spill_valid && core_up;

  // LANE ROUND ROBIN
  function automatic logic [LANE_W-1:0] round_robin(input logic [LANES-1:0] request,
                                                    input logic [LANE_W-1:0] last);
    logic [2*LANES-1:0] rotated;
    rotated = {request, request} >> (int'(last) + 1);
    round_robin = last;
    for (int index = LANES - 1; index >= 0; index--) begin
      if (rotated[index])
        round_robin = LANE_W'((int'(last) + 1 + index) % LANES);
    end
  endfunction

  // COMPRESSED INPUT DEMULTIPLEXER
  for (genvar lane = 0; lane < LANES; lane++) begin : g_feed
    assign lane_feed_valid[lane] = feed_valid && core_up && (feed_lane == LANE_W'(lane));
  end

  // INPUT REQUEST REGISTER
  logic                feed_req_full;
  logic                feed_req_take;
  logic [LANE_W-1:0]   feed_req_grant;
  logic [LANE_W-1:0]   feed_req_last_lane;
  logic [LANE_W-1:0]   feed_req_lane_q;
  logic [STREAM_W-1:0] feed_req_stream_q;
  logic [5:0]          feed_req_bytes_q;

  assign feed_req_grant = round_robin(lane_feed_req_valid, feed_req_last_lane);
  assign feed_req_take = !feed_req_full || (feed_req_valid && feed_req_ready);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_feed_req_ready
    assign lane_feed_req_ready[lane] = feed_req_take && (feed_req_grant == LANE_W'(lane));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      feed_req_full <= 1'b0;
      feed_req_last_lane <= '0;
    end else if (feed_req_take) begin
      feed_req_full <= |lane_feed_req_valid;
      if (|lane_feed_req_valid)
        feed_req_last_lane <= feed_req_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_req_take && (|lane_feed_req_valid)) begin
      feed_req_lane_q <= feed_req_grant;
      feed_req_stream_q <= lane_feed_req_stream[feed_req_grant];
      feed_req_bytes_q <= lane_feed_req_bytes[feed_req_grant];
    end
  end

  assign feed_req_valid = feed_req_full && core_up;
  assign feed_req_lane = feed_req_lane_q;
  assign feed_req_stream = feed_req_stream_q;
  assign feed_req_bytes = feed_req_bytes_q;

  // TOKEN REGISTER
  // Lanes take turns by whole beats. The register holds one beat, and tok_pending tells the
  // context engine that a lane's beat has not yet left the partition.
  logic                tok_full;
  logic                tok_take;
  logic [LANE_W-1:0]   tok_grant;
  logic [LANE_W-1:0]   tok_last_lane;
  logic [LANE_W-1:0]   tok_lane_q;
  logic [127:0]        tok_data_q;
  logic [15:0]         tok_keep_q;
  logic [STREAM_W-1:0] tok_stream_q;
  logic [1:0]          tok_user_q;
  logic                tok_last_q;

  assign tok_grant = round_robin(lane_tok_valid, tok_last_lane);
  assign tok_take = !tok_full || (tok_valid && tok_ready);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tok_ready
    assign lane_tok_ready[lane] = tok_take && (tok_grant == LANE_W'(lane));
    assign tok_pending[lane] = tok_full && (tok_lane_q == LANE_W'(lane));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tok_full <= 1'b0;
      tok_last_lane <= '0;
    end else if (tok_take) begin
      tok_full <= |lane_tok_valid;
      if (|lane_tok_valid)
        tok_last_lane <= tok_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_take && (|lane_tok_valid)) begin
      tok_lane_q <= tok_grant;
      tok_data_q <= lane_tok_data[tok_grant];
      tok_keep_q <= lane_tok_keep[tok_grant];
      tok_stream_q <= lane_tok_stream[tok_grant];
      tok_user_q <= lane_tok_user[tok_grant];
      tok_last_q <= lane_tok_last[tok_grant];
    end
  end

  assign tok_valid = tok_full && core_up;
  assign tok_data = tok_data_q;
  assign tok_keep = tok_keep_q;
  assign tok_stream = tok_stream_q;
  assign tok_user = tok_user_q;
  assign tok_last = tok_last_q;

  // HISTORY REQUEST REGISTER
  logic                hist_req_full;
  logic                hist_req_take;
  logic [LANE_W-1:0]   hist_req_grant;
  logic [LANE_W-1:0]   hist_req_last_lane;
  logic [2:0]          hist_req_tag_q;
  logic [STREAM_W-1:0] hist_req_stream_q;
  logic [POS_W-1:0]    hist_req_pos_q;

  assign hist_req_grant = round_robin(lane_hist_req_valid, hist_req_last_lane);
  assign hist_req_take = !hist_req_full || (hist_req_valid && hist_req_ready);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hist_req_ready
    assign lane_hist_req_ready[lane] = hist_req_take && (hist_req_grant == LANE_W'(lane));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hist_req_full <= 1'b0;
      hist_req_last_lane <= '0;
    end else if (hist_req_take) begin
      hist_req_full <= |lane_hist_req_valid;
      if (|lane_hist_req_valid)
        hist_req_last_lane <= hist_req_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_req_take && (|lane_hist_req_valid)) begin
      hist_req_tag_q <= {hist_req_grant, lane_hist_req_tag[hist_req_grant]};
      hist_req_stream_q <= lane_hist_req_stream[hist_req_grant];
      hist_req_pos_q <= lane_hist_req_pos[hist_req_grant];
    end
  end

  assign hist_req_valid = hist_req_full && core_up;
  assign hist_req_tag = hist_req_tag_q;
  assign hist_req_stream = hist_req_stream_q;
  assign hist_req_pos = hist_req_pos_q;

  // HISTORY RESPONSE DEMULTIPLEXER
  assign hist_rsp_ready = core_up;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hist_rsp
    assign lane_hist_rsp_valid[lane] = hist_rsp_valid && core_up && (hist_rsp_tag[2:1] == LANE_W'(lane));
  end

  // REGISTER RING
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  lzd_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_rst_async_n (ring_rst_async_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_async_n      (core_rst_async_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_resp     (ring_in_resp),
    .ring_in_err      (ring_in_err),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_resp    (ring_out_resp),
    .ring_out_err     (ring_out_err),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

  lzd_part_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .perf_decision (lane_perf_decision),
    .perf_busy     (lane_perf_busy),
    .lane_status   (lane_status)
  );

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
