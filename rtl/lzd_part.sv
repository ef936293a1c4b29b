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
  logic restore_ready_q;
  logic hist_rsp_ready_q;
  logic spill_valid_q;
  logic feed_req_valid_q;
  logic tok_valid_q;
  logic hist_req_valid_q;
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

  // INPUT PORT REGISTERS
  // The link, feed and history response ports each end in a register next to the pin, so that
  // the top's long wires meet no logic. The partition takes every restore message, feed beat
  // and history answer at once, so these registers need no ready of their own.
  logic                   restore_valid_q;
  logic [1:0]             restore_op_q;
  logic [LANE_W-1:0]      restore_lane_q;
  logic [STREAM_W-1:0]    restore_stream_q;
  logic [LINK_ADDR_W-1:0] restore_addr_q;
  logic                   restore_last_q;
  logic [WORD_W-1:0]      restore_data_q;
  logic                   feed_valid_q;
  logic [LANE_W-1:0]      feed_lane_q;
  logic [127:0]           feed_data_q;
  logic [15:0]            feed_keep_q;
  logic                   feed_last_q;
  logic                   hist_rsp_valid_q;
  logic [7:0]             hist_rsp_byte_q;
  logic [2:0]             hist_rsp_tag_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      restore_valid_q <= 1'b0;
      feed_valid_q <= 1'b0;
      hist_rsp_valid_q <= 1'b0;
    end else begin
      restore_valid_q <= restore_valid && restore_ready;
      feed_valid_q <= feed_valid;
      hist_rsp_valid_q <= hist_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    restore_op_q <= restore_op;
    restore_lane_q <= restore_lane;
    restore_stream_q <= restore_stream;
    restore_addr_q <= restore_addr;
    restore_last_q <= restore_last;
    restore_data_q <= restore_data;
    feed_lane_q <= feed_lane;
    feed_data_q <= feed_data;
    feed_keep_q <= feed_keep;
    feed_last_q <= feed_last;
    hist_rsp_byte_q <= hist_rsp_byte;
    hist_rsp_tag_q <= hist_rsp_tag;
  end

  // The handshake registers have no asynchronous reset, so that they can be scan flops. Both
  // reset synchronizer outputs gate them on the way to the pins.
  always_ff @(posedge clk) begin
    restore_ready_q <= core_rst_n;
    hist_rsp_ready_q <= core_rst_n;
  end

  assign restore_ready = restore_ready_q && core_up;
  assign hist_rsp_ready = hist_rsp_ready_q && core_up;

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
      .feed_data       (feed_data_q),
      .feed_keep       (feed_keep_q),
      .feed_last       (feed_last_q),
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
      .hist_rsp_byte   (hist_rsp_byte_q),
      .hist_rsp_tag    (hist_rsp_tag_q[0]),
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
  logic [LANES-1:0]       tok_pending;       // a beat of the lane waits in the token queue
  logic                   ctx_spill_valid;
  logic                   ctx_spill_ready;
  logic [1:0]             ctx_spill_op;
  logic [LANE_W-1:0]      ctx_spill_lane;
  logic [STREAM_W-1:0]    ctx_spill_stream;
  logic [LINK_ADDR_W-1:0] ctx_spill_addr;
  logic                   ctx_spill_last;
  logic [WORD_W-1:0]      ctx_spill_data;

  lzd_ctx_engine u_ctx_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .restore_valid     (restore_valid_q && core_up),
    .restore_ready     (),
    .restore_op        (restore_op_q),
    .restore_lane      (restore_lane_q),
    .restore_stream    (restore_stream_q),
    .restore_addr      (restore_addr_q),
    .restore_last      (restore_last_q),
    .restore_data      (restore_data_q),
    .spill_valid       (ctx_spill_valid),
    .spill_ready       (ctx_spill_ready),
    .spill_op          (ctx_spill_op),
    .spill_lane        (ctx_spill_lane),
    .spill_stream      (ctx_spill_stream),
    .spill_addr        (ctx_spill_addr),
    .spill_last        (ctx_spill_last),
    .spill_data        (ctx_spill_data),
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
    .lane_status       (lane_status),
    .tok_pending       (tok_pending),
    .end_valid         (lane_end_valid),
    .end_ready         (lane_end_ready),
    .end_stream        (lane_end_stream),
    .end_status        (lane_end_status),
    .end_offset        (lane_end_offset),
    .end_position      (lane_end_position)
  );

  // SPILL QUEUE
  // Two messages deep, so that the top's ready only moves the queue's pointers and the context
  // engine sees a ready taken from the queue's own count.
  logic                        spill_push;
  logic                        spill_pop;
  logic [1:0]                  spill_count;
  logic                        spill_head;
  logic [1:0][1:0]             spill_op_q;
  logic [1:0][LANE_W-1:0]      spill_lane_q;
  logic [1:0][STREAM_W-1:0]    spill_stream_q;
  logic [1:0][LINK_ADDR_W-1:0] spill_addr_q;
  logic [1:0]                  spill_last_q;
  logic [1:0][WORD_W-1:0]      spill_data_q;

  assign ctx_spill_ready = spill_count != 2'd2;
  assign spill_push = ctx_spill_valid && ctx_spill_ready;
  assign spill_pop = spill_valid && spill_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spill_count <= '0;
      spill_head <= 1'b0;
    end else begin
      spill_count <= spill_count + 2'(spill_push) - 2'(spill_pop);
      if (spill_pop)
        spill_head <= !spill_head;
    end
  end

  always_ff @(posedge clk) begin
    spill_valid_q <= core_rst_n && (spill_count + 2'(spill_push) - 2'(spill_pop) != 2'd0);
  end

  assign spill_valid = spill_valid_q && core_up;

  always_ff @(posedge clk) begin
    if (spill_push) begin
      spill_op_q[spill_head ^ spill_count[0]] <= ctx_spill_op;
      spill_lane_q[spill_head ^ spill_count[0]] <= ctx_spill_lane;
      spill_stream_q[spill_head ^ spill_count[0]] <= ctx_spill_stream;
      spill_addr_q[spill_head ^ spill_count[0]] <= ctx_spill_addr;
      spill_last_q[spill_head ^ spill_count[0]] <= ctx_spill_last;
      spill_data_q[spill_head ^ spill_count[0]] <= ctx_spill_data;
    end
  end

  assign spill_op = spill_op_q[spill_head];
  assign spill_lane = spill_lane_q[spill_head];
  assign spill_stream = spill_stream_q[spill_head];
  assign spill_addr = spill_addr_q[spill_head];
  assign spill_last = spill_last_q[spill_head];
  assign spill_data = spill_data_q[spill_head];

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
    assign lane_feed_valid[lane] = feed_valid_q && core_up && (feed_lane_q == LANE_W'(lane));
  end

  // OUTPUT QUEUES
  // The input request, token and history request ports each send from a queue of two entries.
  // Its room is taken from its own count, so the top's ready only moves the queue's pointers,
  // and its valid output is a register of its own.

  // INPUT REQUEST QUEUE
  logic                   feed_req_take;
  logic                   feed_req_push;
  logic                   feed_req_pop;
  logic [1:0]             feed_req_count;
  logic                   feed_req_head;
  logic                   feed_req_slot;
  logic [LANE_W-1:0]      feed_req_grant;
  logic [LANE_W-1:0]      feed_req_last_lane;
  logic [1:0][LANE_W-1:0] feed_req_lane_q;
  logic [1:0][STREAM_W-1:0] feed_req_stream_q;
  logic [1:0][5:0]        feed_req_bytes_q;

  assign feed_req_grant = round_robin(lane_feed_req_valid, feed_req_last_lane);
  assign feed_req_take = feed_req_count != 2'd2;
  assign feed_req_push = feed_req_take && (|lane_feed_req_valid);
  assign feed_req_pop = feed_req_valid && feed_req_ready;
  assign feed_req_slot = feed_req_head ^ feed_req_count[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_feed_req_ready
    assign lane_feed_req_ready[lane] = feed_req_take && (feed_req_grant == LANE_W'(lane));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      feed_req_count <= '0;
      feed_req_head <= 1'b0;
      feed_req_last_lane <= '0;
    end else begin
      feed_req_count <= feed_req_count + 2'(feed_req_push) - 2'(feed_req_pop);
      if (feed_req_pop)
        feed_req_head <= !feed_req_head;
      if (feed_req_push)
        feed_req_last_lane <= feed_req_grant;
    end
  end

  always_ff @(posedge clk) begin
    feed_req_valid_q <= core_rst_n && (feed_req_count + 2'(feed_req_push) - 2'(feed_req_pop) != 2'd0);
  end

  assign feed_req_valid = feed_req_valid_q && core_up;

  always_ff @(posedge clk) begin
    if (feed_req_push) begin
      feed_req_lane_q[feed_req_slot] <= feed_req_grant;
      feed_req_stream_q[feed_req_slot] <= lane_feed_req_stream[feed_req_grant];
      feed_req_bytes_q[feed_req_slot] <= lane_feed_req_bytes[feed_req_grant];
    end
  end

  assign feed_req_lane = feed_req_lane_q[feed_req_head];
  assign feed_req_stream = feed_req_stream_q[feed_req_head];
  assign feed_req_bytes = feed_req_bytes_q[feed_req_head];

  // TOKEN QUEUE
  // Lanes take turns by whole beats. tok_pending tells the context engine that a beat of the
  // lane is still in the queue, that is, has not yet left the partition.
  logic                     tok_take;
  logic                     tok_push;
  logic                     tok_pop;
  logic [1:0]               tok_count;
  logic                     tok_head;
  logic                     tok_slot;
  logic [1:0]               tok_held;            // entry holds a beat
  logic [LANE_W-1:0]        tok_grant;
  logic [LANE_W-1:0]        tok_last_lane;
  logic [1:0][LANE_W-1:0]   tok_lane_q;
  logic [1:0][127:0]        tok_data_q;
  logic [1:0][15:0]         tok_keep_q;
  logic [1:0][STREAM_W-1:0] tok_stream_q;
  logic [1:0][1:0]          tok_user_q;
  logic [1:0]               tok_last_q;

  assign tok_grant = round_robin(lane_tok_valid, tok_last_lane);
  assign tok_take = tok_count != 2'd2;
  assign tok_push = tok_take && (|lane_tok_valid);
  assign tok_pop = tok_valid && tok_ready;
  assign tok_slot = tok_head ^ tok_count[0];
  assign tok_held[0] = (tok_count == 2'd2) || ((tok_count == 2'd1) && !tok_head);
  assign tok_held[1] = (tok_count == 2'd2) || ((tok_count == 2'd1) && tok_head);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tok_ready
    assign lane_tok_ready[lane] = tok_take && (tok_grant == LANE_W'(lane));
    assign tok_pending[lane] = (tok_held[0] && (tok_lane_q[0] == LANE_W'(lane)))
                            || (tok_held[1] && (tok_lane_q[1] == LANE_W'(lane)));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tok_count <= '0;
      tok_head <= 1'b0;
      tok_last_lane <= '0;
    end else begin
      tok_count <= tok_count + 2'(tok_push) - 2'(tok_pop);
      if (tok_pop)
        tok_head <= !tok_head;
      if (tok_push)
        tok_last_lane <= tok_grant;
    end
  end

  always_ff @(posedge clk) begin
    tok_valid_q <= core_rst_n && (tok_count + 2'(tok_push) - 2'(tok_pop) != 2'd0);
  end

  assign tok_valid = tok_valid_q && core_up;

  always_ff @(posedge clk) begin
    if (tok_push) begin
      tok_lane_q[tok_slot] <= tok_grant;
      tok_data_q[tok_slot] <= lane_tok_data[tok_grant];
      tok_keep_q[tok_slot] <= lane_tok_keep[tok_grant];
      tok_stream_q[tok_slot] <= lane_tok_stream[tok_grant];
      tok_user_q[tok_slot] <= lane_tok_user[tok_grant];
      tok_last_q[tok_slot] <= lane_tok_last[tok_grant];
    end
  end

  assign tok_data = tok_data_q[tok_head];
  assign tok_keep = tok_keep_q[tok_head];
  assign tok_stream = tok_stream_q[tok_head];
  assign tok_user = tok_user_q[tok_head];
  assign tok_last = tok_last_q[tok_head];

  // HISTORY REQUEST QUEUE
  logic                     hist_req_take;
  logic                     hist_req_push;
  logic                     hist_req_pop;
  logic [1:0]               hist_req_count;
  logic                     hist_req_head;
  logic                     hist_req_slot;
  logic [LANE_W-1:0]        hist_req_grant;
  logic [LANE_W-1:0]        hist_req_last_lane;
  logic [1:0][2:0]          hist_req_tag_q;
  logic [1:0][STREAM_W-1:0] hist_req_stream_q;
  logic [1:0][POS_W-1:0]    hist_req_pos_q;

  assign hist_req_grant = round_robin(lane_hist_req_valid, hist_req_last_lane);
  assign hist_req_take = hist_req_count != 2'd2;
  assign hist_req_push = hist_req_take && (|lane_hist_req_valid);
  assign hist_req_pop = hist_req_valid && hist_req_ready;
  assign hist_req_slot = hist_req_head ^ hist_req_count[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hist_req_ready
    assign lane_hist_req_ready[lane] = hist_req_take && (hist_req_grant == LANE_W'(lane));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hist_req_count <= '0;
      hist_req_head <= 1'b0;
      hist_req_last_lane <= '0;
    end else begin
      hist_req_count <= hist_req_count + 2'(hist_req_push) - 2'(hist_req_pop);
      if (hist_req_pop)
        hist_req_head <= !hist_req_head;
      if (hist_req_push)
        hist_req_last_lane <= hist_req_grant;
    end
  end

  always_ff @(posedge clk) begin
    hist_req_valid_q <= core_rst_n && (hist_req_count + 2'(hist_req_push) - 2'(hist_req_pop) != 2'd0);
  end

  assign hist_req_valid = hist_req_valid_q && core_up;

  always_ff @(posedge clk) begin
    if (hist_req_push) begin
      hist_req_tag_q[hist_req_slot] <= {hist_req_grant, lane_hist_req_tag[hist_req_grant]};
      hist_req_stream_q[hist_req_slot] <= lane_hist_req_stream[hist_req_grant];
      hist_req_pos_q[hist_req_slot] <= lane_hist_req_pos[hist_req_grant];
    end
  end

  assign hist_req_tag = hist_req_tag_q[hist_req_head];
  assign hist_req_stream = hist_req_stream_q[hist_req_head];
  assign hist_req_pos = hist_req_pos_q[hist_req_head];

  // HISTORY RESPONSE DEMULTIPLEXER
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hist_rsp
    assign lane_hist_rsp_valid[lane] = hist_rsp_valid_q && core_up && (hist_rsp_tag_q[2:1] == LANE_W'(lane));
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
