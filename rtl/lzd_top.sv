// Range-decoder context engine: scheduler, context store and four partitions.
module lzd_top
  import lzd_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // SCAN
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // COMPRESSED INPUT
  input  logic [127:0]             s_axis_tdata,
  input  logic [15:0]              s_axis_tkeep,
  input  logic [STREAM_W-1:0]      s_axis_tid,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,

  // INPUT REQUESTS
  output logic                     in_req_valid,
  input  logic                     in_req_ready,
  output logic [STREAM_W-1:0]      in_req_stream,
  output logic [5:0]               in_req_bytes,

  // TOKENS
  output logic [127:0]             m_axis_tdata,
  output logic [15:0]              m_axis_tkeep,
  output logic [STREAM_W-1:0]      m_axis_tid,
  output logic [1:0]               m_axis_tuser,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,

  // HISTORY
  output logic                     hist_req_valid,
  input  logic                     hist_req_ready,
  output logic [STREAM_W-1:0]      hist_req_stream,
  output logic [POS_W-1:0]         hist_req_pos,
  output logic [4:0]               hist_req_tag,
  input  logic                     hist_rsp_valid,
  output logic                     hist_rsp_ready,
  input  logic [7:0]               hist_rsp_byte,
  input  logic [4:0]               hist_rsp_tag,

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
  logic core_rst_n;                                   // aligned, resets every core flop
  logic ring_rst_async_n;
  logic ring_rst_sync_n;
  logic ring_up;

  lzd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_n)
  );

  // Input side on the west edge, token and history side on the east edge. Each side's
  // logic and port handshakes use a synchronizer of their own, so that the gates at the
  // ports need no reset from the middle of the die.
  logic west_rst_async_n;
  logic west_rst_n;
  logic west_up;
  logic east_rst_async_n;
  logic east_rst_n;
  logic east_up;

  lzd_reset_sync u_west_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_async_n (west_rst_async_n),
    .rst_sync_n  (west_rst_n)
  );

  lzd_reset_sync u_east_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_async_n (east_rst_async_n),
    .rst_sync_n  (east_rst_n)
  );

  lzd_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .rst_async_n (ring_rst_async_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  assign west_up = west_rst_async_n && west_rst_n;
  assign east_up = east_rst_async_n && east_rst_n;
  assign ring_up = ring_rst_async_n && ring_rst_sync_n;

  // PARTITION SIGNALS
  logic [PARTS-1:0]                    part_restore_valid;
  logic [PARTS-1:0]                    part_restore_ready;
  logic [PARTS-1:0][1:0]               part_restore_op;
  logic [PARTS-1:0][LANE_W-1:0]        part_restore_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      part_restore_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   part_restore_addr;
  logic [PARTS-1:0]                    part_restore_last;
  logic [PARTS-1:0][WORD_W-1:0]        part_restore_data;
  logic [PARTS-1:0]                    part_spill_valid;
  logic [PARTS-1:0]                    part_spill_ready;
  logic [PARTS-1:0][1:0]               part_spill_op;
  logic [PARTS-1:0][LANE_W-1:0]        part_spill_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      part_spill_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   part_spill_addr;
  logic [PARTS-1:0]                    part_spill_last;
  logic [PARTS-1:0][WORD_W-1:0]        part_spill_data;
  logic [PARTS-1:0]                    dma_restore_valid;
  logic [PARTS-1:0]                    dma_restore_ready;
  logic [PARTS-1:0][1:0]               dma_restore_op;
  logic [PARTS-1:0][LANE_W-1:0]        dma_restore_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      dma_restore_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   dma_restore_addr;
  logic [PARTS-1:0]                    dma_restore_last;
  logic [PARTS-1:0][WORD_W-1:0]        dma_restore_data;
  logic [PARTS-1:0]                    dma_spill_valid;
  logic [PARTS-1:0]                    dma_spill_ready;
  logic [PARTS-1:0][1:0]               dma_spill_op;
  logic [PARTS-1:0][LANE_W-1:0]        dma_spill_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      dma_spill_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   dma_spill_addr;
  logic [PARTS-1:0]                    dma_spill_last;
  logic [PARTS-1:0][WORD_W-1:0]        dma_spill_data;
  logic [PARTS-1:0]                    feed_req_valid;
  logic [PARTS-1:0]                    feed_req_ready;
  logic [PARTS-1:0][LANE_W-1:0]        feed_req_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      feed_req_stream;
  logic [PARTS-1:0][5:0]               feed_req_bytes;
  logic [PARTS-1:0]                    feed_valid;
  logic [PARTS-1:0][LANE_W-1:0]        feed_lane;
  logic [PARTS-1:0][127:0]             feed_data;
  logic [PARTS-1:0][15:0]              feed_keep;
  logic [PARTS-1:0]                    feed_last;
  logic [PARTS-1:0]                    tok_valid;
  logic [PARTS-1:0]                    tok_ready;
  logic [PARTS-1:0][127:0]             tok_data;
  logic [PARTS-1:0][15:0]              tok_keep;
  logic [PARTS-1:0][STREAM_W-1:0]      tok_stream;
  logic [PARTS-1:0][1:0]               tok_user;
  logic [PARTS-1:0]                    tok_last;
  logic [PARTS-1:0]                    part_hist_req_valid;
  logic [PARTS-1:0]                    part_hist_req_ready;
  logic [PARTS-1:0][STREAM_W-1:0]      part_hist_req_stream;
  logic [PARTS-1:0][POS_W-1:0]         part_hist_req_pos;
  logic [PARTS-1:0][2:0]               part_hist_req_tag;
  logic [PARTS-1:0]                    part_hist_rsp_valid;
  logic [PARTS-1:0][7:0]               part_hist_rsp_byte;
  logic [PARTS-1:0][2:0]               part_hist_rsp_tag;

  // Unit ends of the same paths, reached by the far partitions through the band slices
  logic [PARTS-1:0]                    restore_valid;
  logic [PARTS-1:0]                    restore_ready;
  logic [PARTS-1:0][1:0]               restore_op;
  logic [PARTS-1:0][LANE_W-1:0]        restore_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      restore_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   restore_addr;
  logic [PARTS-1:0]                    restore_last;
  logic [PARTS-1:0][WORD_W-1:0]        restore_data;
  logic [PARTS-1:0]                    spill_valid;
  logic [PARTS-1:0]                    spill_ready;
  logic [PARTS-1:0][1:0]               spill_op;
  logic [PARTS-1:0][LANE_W-1:0]        spill_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      spill_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   spill_addr;
  logic [PARTS-1:0]                    spill_last;
  logic [PARTS-1:0][WORD_W-1:0]        spill_data;
  logic [PARTS-1:0]                    dist_req_in_valid;
  logic [PARTS-1:0]                    dist_req_in_ready;
  logic [PARTS-1:0][LANE_W-1:0]        dist_req_in_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      dist_req_in_stream;
  logic [PARTS-1:0][5:0]               dist_req_in_bytes;
  logic [PARTS-1:0]                    dist_feed_valid;
  logic [PARTS-1:0][LANE_W-1:0]        dist_feed_lane;
  logic [PARTS-1:0][127:0]             dist_feed_data;
  logic [PARTS-1:0][15:0]              dist_feed_keep;
  logic [PARTS-1:0]                    dist_feed_last;
  logic [PARTS-1:0]                    merge_tok_valid;
  logic [PARTS-1:0]                    merge_tok_ready;
  logic [PARTS-1:0][127:0]             merge_tok_data;
  logic [PARTS-1:0][15:0]              merge_tok_keep;
  logic [PARTS-1:0][STREAM_W-1:0]      merge_tok_stream;
  logic [PARTS-1:0][1:0]               merge_tok_user;
  logic [PARTS-1:0]                    merge_tok_last;
  logic [PARTS-1:0]                    arb_req_in_valid;
  logic [PARTS-1:0]                    arb_req_in_ready;
  logic [PARTS-1:0][STREAM_W-1:0]      arb_req_in_stream;
  logic [PARTS-1:0][POS_W-1:0]         arb_req_in_pos;
  logic [PARTS-1:0][2:0]               arb_req_in_tag;
  logic [PARTS-1:0]                    arb_rsp_valid;
  logic [PARTS-1:0][7:0]               arb_rsp_byte;
  logic [PARTS-1:0][2:0]               arb_rsp_tag;
  logic [PARTS-1:0]                    tok_slice_idle;

  // Ring segments: 0 leaves the top's node, p+1 leaves u_part(p).
  logic [PARTS:0]                      ring_valid;
  logic [PARTS:0]                      ring_write;
  logic [PARTS:0]                      ring_resp;
  logic [PARTS:0]                      ring_err;
  logic [PARTS:0][RING_ADDR_W-1:0]     ring_addr;
  logic [PARTS:0][RING_DATA_W-1:0]     ring_data;

  // INPUT DISTRIBUTOR
  logic                                dist_req_valid;
  logic [PARTS-1:0][LANES-1:0]         lane_input_open;
  logic [15:0]                         dropped_beats;

  lzd_in_dist u_in_dist (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .part_req_valid  (dist_req_in_valid),
    .part_req_ready  (dist_req_in_ready),
    .part_req_lane   (dist_req_in_lane),
    .part_req_stream (dist_req_in_stream),
    .part_req_bytes  (dist_req_in_bytes),
    .in_req_valid    (dist_req_valid),
    .in_req_ready    (in_req_ready),
    .in_req_stream   (in_req_stream),
    .in_req_bytes    (in_req_bytes),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tid      (s_axis_tid),
    .s_axis_tlast    (s_axis_tlast),
    .feed_valid      (dist_feed_valid),
    .feed_lane       (dist_feed_lane),
    .feed_data       (dist_feed_data),
    .feed_keep       (dist_feed_keep),
    .feed_last       (dist_feed_last),
    .lane_input_open (lane_input_open),
    .dropped_beats   (dropped_beats)
  );

  assign in_req_valid = dist_req_valid && west_up;
  assign s_axis_tready = west_up;

  // TOKEN MERGER
  logic                                merge_valid;
  logic [PARTS-1:0]                    merge_drained;
  logic [PARTS-1:0]                    part_drained;

  lzd_tok_merge u_tok_merge (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .part_tok_valid  (merge_tok_valid),
    .part_tok_ready  (merge_tok_ready),
    .part_tok_data   (merge_tok_data),
    .part_tok_keep   (merge_tok_keep),
    .part_tok_stream (merge_tok_stream),
    .part_tok_user   (merge_tok_user),
    .part_tok_last   (merge_tok_last),
    .m_axis_tvalid   (merge_valid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tid      (m_axis_tid),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .part_drained    (merge_drained)
  );

  assign m_axis_tvalid = merge_valid && east_up;

  // The drained flags cross from the east strip to the scheduler through a second register.
  // The cycle it adds is safe, since a SWITCHED reaches the scheduler several cycles after the
  // beats it waited for entered the merger. A far partition's beat is already counted while it
  // stands in its band slice.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      part_drained <= '0;
    else
      part_drained <= merge_drained & tok_slice_idle;
  end

  // HISTORY ARBITER
  logic                                arb_req_valid;

  lzd_hist_arb u_hist_arb (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .part_req_valid  (arb_req_in_valid),
    .part_req_ready  (arb_req_in_ready),
    .part_req_stream (arb_req_in_stream),
    .part_req_pos    (arb_req_in_pos),
    .part_req_tag    (arb_req_in_tag),
    .hist_req_valid  (arb_req_valid),
    .hist_req_ready  (hist_req_ready),
    .hist_req_stream (hist_req_stream),
    .hist_req_pos    (hist_req_pos),
    .hist_req_tag    (hist_req_tag),
    .hist_rsp_valid  (hist_rsp_valid),
    .hist_rsp_byte   (hist_rsp_byte),
    .hist_rsp_tag    (hist_rsp_tag),
    .part_rsp_valid  (arb_rsp_valid),
    .part_rsp_byte   (arb_rsp_byte),
    .part_rsp_tag    (arb_rsp_tag)
  );

  assign hist_req_valid = arb_req_valid && east_up;
  assign hist_rsp_ready = east_up;

  // CONTEXT STORE
  logic                                store_wr_en;
  logic [2:0]                          store_wr_slot;
  logic [8:0]                          store_wr_row;
  logic [246:0]                        store_wr_data;
  logic                                store_rd_en;
  logic [2:0]                          store_rd_slot;
  logic [8:0]                          store_rd_row;
  logic                                store_rd_valid;
  logic [246:0]                        store_rd_data;
  logic                                store_rd_corrected;
  logic                                store_rd_uncorrectable;
  logic                                inject_valid;
  logic [1:0]                          inject_flips;

  lzd_ctx_store u_ctx_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_en            (store_wr_en),
    .wr_slot          (store_wr_slot),
    .wr_row           (store_wr_row),
    .wr_data          (store_wr_data),
    .rd_en            (store_rd_en),
    .rd_slot          (store_rd_slot),
    .rd_row           (store_rd_row),
    .rd_valid         (store_rd_valid),
    .rd_data          (store_rd_data),
    .rd_corrected     (store_rd_corrected),
    .rd_uncorrectable (store_rd_uncorrectable),
    .inject_valid     (inject_valid),
    .inject_flips     (inject_flips)
  );

  // CONTEXT DMA
  logic                                cmd_valid;
  logic                                cmd_ready;
  logic [1:0]                          cmd_part;
  logic [1:0]                          cmd_op;
  logic [LANE_W-1:0]                   cmd_lane;
  logic [STREAM_W-1:0]                 cmd_stream;
  logic [31:0]                         cmd_dict;
  logic [2:0]                          cmd_slot;
  logic [PARTS-1:0]                    event_valid;
  logic [PARTS-1:0]                    event_ready;
  logic [PARTS-1:0][1:0]               event_op;
  logic [PARTS-1:0][LANE_W-1:0]        event_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      event_stream;
  logic [PARTS-1:0][97:0]              event_data;
  logic                                spilled_valid;
  logic [1:0]                          spilled_part;
  logic                                restored_valid;
  logic [1:0]                          restored_part;

  lzd_ctx_dma u_ctx_dma (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .restore_valid          (dma_restore_valid),
    .restore_ready          (dma_restore_ready),
    .restore_op             (dma_restore_op),
    .restore_lane           (dma_restore_lane),
    .restore_stream         (dma_restore_stream),
    .restore_addr           (dma_restore_addr),
    .restore_last           (dma_restore_last),
    .restore_data           (dma_restore_data),
    .spill_valid            (dma_spill_valid),
    .spill_ready            (dma_spill_ready),
    .spill_op               (dma_spill_op),
    .spill_lane             (dma_spill_lane),
    .spill_stream           (dma_spill_stream),
    .spill_addr             (dma_spill_addr),
    .spill_last             (dma_spill_last),
    .spill_data             (dma_spill_data),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_part               (cmd_part),
    .cmd_op                 (cmd_op),
    .cmd_lane               (cmd_lane),
    .cmd_stream             (cmd_stream),
    .cmd_dict               (cmd_dict),
    .cmd_slot               (cmd_slot),
    .event_valid            (event_valid),
    .event_ready            (event_ready),
    .event_op               (event_op),
    .event_lane             (event_lane),
    .event_stream           (event_stream),
    .event_data             (event_data),
    .spilled_valid          (spilled_valid),
    .spilled_part           (spilled_part),
    .restored_valid         (restored_valid),
    .restored_part          (restored_part),
    .store_wr_en            (store_wr_en),
    .store_wr_slot          (store_wr_slot),
    .store_wr_row           (store_wr_row),
    .store_wr_data          (store_wr_data),
    .store_rd_en            (store_rd_en),
    .store_rd_slot          (store_rd_slot),
    .store_rd_row           (store_rd_row),
    .store_rd_valid         (store_rd_valid),
    .store_rd_data          (store_rd_data),
    .store_rd_uncorrectable (store_rd_uncorrectable)
  );

  // LINK REGISTERS
  // Each restore link leaves the top from a register and each spill link enters it in one, so
  // that every link wire runs from one cell to one pin or slice. A near partition takes every
  // restore message at once, so its restore register passes the ready straight through. A far
  // link's restore register is a slice, because the band slice's ready comes back over the near
  // partition's band and must reach only that slice's flags and load enables, not the DMA. The
  // spill side adds a skid register, so that its ready to the partition is a register too and
  // the link still carries a message in every cycle.
  logic [PARTS-1:0]                    capture_valid;
  logic [PARTS-1:0][1:0]               capture_op;
  logic [PARTS-1:0][LANE_W-1:0]        capture_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      capture_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   capture_addr;
  logic [PARTS-1:0]                    capture_last;
  logic [PARTS-1:0][WORD_W-1:0]        capture_data;
  logic [PARTS-1:0]                    skid_valid;
  logic [PARTS-1:0][1:0]               skid_op;
  logic [PARTS-1:0][LANE_W-1:0]        skid_lane;
  logic [PARTS-1:0][STREAM_W-1:0]      skid_stream;
  logic [PARTS-1:0][LINK_ADDR_W-1:0]   skid_addr;
  logic [PARTS-1:0]                    skid_last;
  logic [PARTS-1:0][WORD_W-1:0]        skid_data;

  // RESTORE
  // Near links, u_part0 and u_part2
  logic [1:0]                          restore_near_valid;
  logic [1:0][1:0]                     restore_near_op;
  logic [1:0][LANE_W-1:0]              restore_near_lane;
  logic [1:0][STREAM_W-1:0]            restore_near_stream;
  logic [1:0][LINK_ADDR_W-1:0]         restore_near_addr;
  logic [1:0]                          restore_near_last;
  logic [1:0][WORD_W-1:0]              restore_near_data;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (!core_rst_n)
        restore_near_valid[n] <= 1'b0;
      else
        restore_near_valid[n] <= dma_restore_valid[2 * n] && restore_ready[2 * n];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      restore_near_op[n] <= dma_restore_op[2 * n];
      restore_near_lane[n] <= dma_restore_lane[2 * n];
      restore_near_stream[n] <= dma_restore_stream[2 * n];
      restore_near_addr[n] <= dma_restore_addr[2 * n];
      restore_near_last[n] <= dma_restore_last[2 * n];
      restore_near_data[n] <= dma_restore_data[2 * n];
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_restore_near
    assign dma_restore_ready[2 * n] = restore_ready[2 * n];
    assign restore_valid[2 * n] = restore_near_valid[n];
    assign {restore_op[2 * n], restore_lane[2 * n], restore_stream[2 * n], restore_addr[2 * n], restore_last[2 * n], restore_data[2 * n]}
      = {restore_near_op[n], restore_near_lane[n], restore_near_stream[n], restore_near_addr[n], restore_near_last[n], restore_near_data[n]};
  end

  // Far links, u_part1 and u_part3
  lzd_link_slice #(
    .WIDTH (2 + LANE_W + STREAM_W + LINK_ADDR_W + 1 + WORD_W)
  ) restore_slice_part1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (dma_restore_valid[1]),
    .in_ready  (dma_restore_ready[1]),
    .in_data   ({dma_restore_op[1], dma_restore_lane[1], dma_restore_stream[1], dma_restore_addr[1], dma_restore_last[1], dma_restore_data[1]}),
    .out_valid (restore_valid[1]),
    .out_ready (restore_ready[1]),
    .out_data  ({restore_op[1], restore_lane[1], restore_stream[1], restore_addr[1], restore_last[1], restore_data[1]}),
    .idle      ()
  );

  lzd_link_slice #(
    .WIDTH (2 + LANE_W + STREAM_W + LINK_ADDR_W + 1 + WORD_W)
  ) restore_slice_part3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (dma_restore_valid[3]),
    .in_ready  (dma_restore_ready[3]),
    .in_data   ({dma_restore_op[3], dma_restore_lane[3], dma_restore_stream[3], dma_restore_addr[3], dma_restore_last[3], dma_restore_data[3]}),
    .out_valid (restore_valid[3]),
    .out_ready (restore_ready[3]),
    .out_data  ({restore_op[3], restore_lane[3], restore_stream[3], restore_addr[3], restore_last[3], restore_data[3]}),
    .idle      ()
  );

  // SPILL
  // The skid register always holds the older message. The capture register's message goes
  // to the DMA when the skid register is empty, else it moves into the skid register.
  for (genvar p = 0; p < PARTS; p++) begin : g_spill_link
    logic take;
    logic dma_take;
    logic capture_out;
    logic capture_to_skid;
    logic capture_next;
    logic skid_next;

    assign take = spill_valid[p] && spill_ready[p];
    assign dma_take = dma_spill_valid[p] && dma_spill_ready[p];
    assign capture_out = capture_valid[p] && !skid_valid[p] && dma_take;
    assign capture_to_skid = capture_valid[p] && !capture_out && (!skid_valid[p] || dma_take);
    assign capture_next = take || (capture_valid[p] && !capture_out && !capture_to_skid);
    assign skid_next = (skid_valid[p] && !dma_take) || capture_to_skid;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        capture_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
        spill_ready[p] <= 1'b0;
      end else begin
        capture_valid[p] <= capture_next;
        skid_valid[p] <= skid_next;
        spill_ready[p] <= !(capture_next && skid_next);
      end
    end

    // The capture register takes the pins' data whenever its ready is out, since its message
    // then always leaves in the same cycle; the valid wire reaches only the valid flag.
    always_ff @(posedge clk) begin
      if (spill_ready[p]) begin
        capture_op[p] <= spill_op[p];
        capture_lane[p] <= spill_lane[p];
        capture_stream[p] <= spill_stream[p];
        capture_addr[p] <= spill_addr[p];
        capture_last[p] <= spill_last[p];
        capture_data[p] <= spill_data[p];
      end
      if (capture_to_skid) begin
        skid_op[p] <= capture_op[p];
        skid_lane[p] <= capture_lane[p];
        skid_stream[p] <= capture_stream[p];
        skid_addr[p] <= capture_addr[p];
        skid_last[p] <= capture_last[p];
        skid_data[p] <= capture_data[p];
      end
    end

    assign dma_spill_valid[p] = capture_valid[p] || skid_valid[p];
    assign dma_spill_op[p] = skid_valid[p] ? skid_op[p] : capture_op[p];
    assign dma_spill_lane[p] = skid_valid[p] ? skid_lane[p] : capture_lane[p];
    assign dma_spill_stream[p] = skid_valid[p] ? skid_stream[p] : capture_stream[p];
    assign dma_spill_addr[p] = skid_valid[p] ? skid_addr[p] : capture_addr[p];
    assign dma_spill_last[p] = skid_valid[p] ? skid_last[p] : capture_last[p];
    assign dma_spill_data[p] = skid_valid[p] ? skid_data[p] : capture_data[p];
  end

  // STREAM SCHEDULER
  logic [5:0]                          streams_in_progress;
  logic                                restore_done;
  logic [15:0]                         restore_cycles;
  logic [STREAMS-1:0][3:0]             desc_status;
  logic                                desc_valid;
  logic                                desc_ready;
  logic [STREAM_W-1:0]                 desc_stream;
  logic                                desc_dict;
  logic [31:0]                         desc_data;
  logic                                report_valid;
  logic                                report_ready;
  logic [STREAM_W-1:0]                 report_stream;
  logic [1:0]                          report_status;
  logic [POS_W-1:0]                    report_offset;
  logic [POS_W-1:0]                    report_position;

  lzd_sched u_sched (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_part            (cmd_part),
    .cmd_op              (cmd_op),
    .cmd_lane            (cmd_lane),
    .cmd_stream          (cmd_stream),
    .cmd_dict            (cmd_dict),
    .cmd_slot            (cmd_slot),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .event_op            (event_op),
    .event_lane          (event_lane),
    .event_stream        (event_stream),
    .event_data          (event_data),
    .spilled_valid       (spilled_valid),
    .spilled_part        (spilled_part),
    .restored_valid      (restored_valid),
    .restored_part       (restored_part),
    .part_drained        (part_drained),
    .lane_input_open     (lane_input_open),
    .streams_in_progress (streams_in_progress),
    .restore_done        (restore_done),
    .restore_cycles      (restore_cycles),
    .desc_status         (desc_status),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_stream         (desc_stream),
    .desc_dict           (desc_dict),
    .desc_data           (desc_data),
    .report_valid        (report_valid),
    .report_ready        (report_ready),
    .report_stream       (report_stream),
    .report_status       (report_status),
    .report_offset       (report_offset),
    .report_position     (report_position)
  );

  // TOP REGISTERS AND RING NODE
  lzd_top_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_async_n         (core_rst_async_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_sync_n),
    .ring_rst_async_n    (ring_rst_async_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_resp        (ring_in_resp),
    .ring_in_err         (ring_in_err),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_valid[0]),
    .ring_out_write      (ring_write[0]),
    .ring_out_resp       (ring_resp[0]),
    .ring_out_err        (ring_err[0]),
    .ring_out_addr       (ring_addr[0]),
    .ring_out_data       (ring_data[0]),
    .streams_in_progress (streams_in_progress),
    .restore_done        (restore_done),
    .restore_cycles      (restore_cycles),
    .desc_status         (desc_status),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_stream         (desc_stream),
    .desc_dict           (desc_dict),
    .desc_data           (desc_data),
    .report_valid        (report_valid),
    .report_ready        (report_ready),
    .report_stream       (report_stream),
    .report_status       (report_status),
    .report_offset       (report_offset),
    .report_position     (report_position),
    .ecc_corrected       (store_rd_corrected),
    .ecc_uncorrectable   (store_rd_uncorrectable),
    .inject_valid        (inject_valid),
    .inject_flips        (inject_flips),
    .dropped_beats       (dropped_beats)
  );

  // BAND SLICES
  // The east column's links and feed wires cross the bands of u_part0 and u_part2, and the west
  // column's token and history wires cross those of u_part1 and u_part3. Each such path takes a
  // cycle of its own in a slice that the floorplan places in the vertical channel, level with
  // the band. The near partitions' paths cross no band and connect straight to their units.

  // West column: links and feed near, tokens and history far
  assign part_restore_valid[0] = restore_valid[0];
  assign restore_ready[0] = part_restore_ready[0];
  assign {part_restore_op[0], part_restore_lane[0], part_restore_stream[0], part_restore_addr[0], part_restore_last[0], part_restore_data[0]}
    = {restore_op[0], restore_lane[0], restore_stream[0], restore_addr[0], restore_last[0], restore_data[0]};
  assign spill_valid[0] = part_spill_valid[0];
  assign part_spill_ready[0] = spill_ready[0];
  assign {spill_op[0], spill_lane[0], spill_stream[0], spill_addr[0], spill_last[0], spill_data[0]}
    = {part_spill_op[0], part_spill_lane[0], part_spill_stream[0], part_spill_addr[0], part_spill_last[0], part_spill_data[0]};
  assign dist_req_in_valid[0] = feed_req_valid[0];
  assign feed_req_ready[0] = dist_req_in_ready[0];
  assign {dist_req_in_lane[0], dist_req_in_stream[0], dist_req_in_bytes[0]} = {feed_req_lane[0], feed_req_stream[0], feed_req_bytes[0]};
  assign feed_valid[0] = dist_feed_valid[0];
  assign {feed_lane[0], feed_data[0], feed_keep[0], feed_last[0]} = {dist_feed_lane[0], dist_feed_data[0], dist_feed_keep[0], dist_feed_last[0]};

  lzd_link_slice #(
    .WIDTH (128 + 16 + STREAM_W + 2 + 1)
  ) u_slice_part0_tok (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .in_valid  (tok_valid[0]),
    .in_ready  (tok_ready[0]),
    .in_data   ({tok_data[0], tok_keep[0], tok_stream[0], tok_user[0], tok_last[0]}),
    .out_valid (merge_tok_valid[0]),
    .out_ready (merge_tok_ready[0]),
    .out_data  ({merge_tok_data[0], merge_tok_keep[0], merge_tok_stream[0], merge_tok_user[0], merge_tok_last[0]}),
    .idle      (tok_slice_idle[0])
  );

  lzd_link_slice #(
    .WIDTH (STREAM_W + POS_W + 3)
  ) u_slice_part0_hist_req (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .in_valid  (part_hist_req_valid[0]),
    .in_ready  (part_hist_req_ready[0]),
    .in_data   ({part_hist_req_stream[0], part_hist_req_pos[0], part_hist_req_tag[0]}),
    .out_valid (arb_req_in_valid[0]),
    .out_ready (arb_req_in_ready[0]),
    .out_data  ({arb_req_in_stream[0], arb_req_in_pos[0], arb_req_in_tag[0]}),
    .idle      ()
  );

  lzd_link_register #(
    .WIDTH (8 + 3)
  ) u_slice_part0_hist_rsp (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .in_valid  (arb_rsp_valid[0]),
    .in_data   ({arb_rsp_byte[0], arb_rsp_tag[0]}),
    .out_valid (part_hist_rsp_valid[0]),
    .out_data  ({part_hist_rsp_byte[0], part_hist_rsp_tag[0]})
  );

  assign part_restore_valid[2] = restore_valid[2];
  assign restore_ready[2] = part_restore_ready[2];
  assign {part_restore_op[2], part_restore_lane[2], part_restore_stream[2], part_restore_addr[2], part_restore_last[2], part_restore_data[2]}
    = {restore_op[2], restore_lane[2], restore_stream[2], restore_addr[2], restore_last[2], restore_data[2]};
  assign spill_valid[2] = part_spill_valid[2];
  assign part_spill_ready[2] = spill_ready[2];
  assign {spill_op[2], spill_lane[2], spill_stream[2], spill_addr[2], spill_last[2], spill_data[2]}
    = {part_spill_op[2], part_spill_lane[2], part_spill_stream[2], part_spill_addr[2], part_spill_last[2], part_spill_data[2]};
  assign dist_req_in_valid[2] = feed_req_valid[2];
  assign feed_req_ready[2] = dist_req_in_ready[2];
  assign {dist_req_in_lane[2], dist_req_in_stream[2], dist_req_in_bytes[2]} = {feed_req_lane[2], feed_req_stream[2], feed_req_bytes[2]};
  assign feed_valid[2] = dist_feed_valid[2];
  assign {feed_lane[2], feed_data[2], feed_keep[2], feed_last[2]} = {dist_feed_lane[2], dist_feed_data[2], dist_feed_keep[2], dist_feed_last[2]};

  lzd_link_slice #(
    .WIDTH (128 + 16 + STREAM_W + 2 + 1)
  ) u_slice_part2_tok (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .in_valid  (tok_valid[2]),
    .in_ready  (tok_ready[2]),
    .in_data   ({tok_data[2], tok_keep[2], tok_stream[2], tok_user[2], tok_last[2]}),
    .out_valid (merge_tok_valid[2]),
    .out_ready (merge_tok_ready[2]),
    .out_data  ({merge_tok_data[2], merge_tok_keep[2], merge_tok_stream[2], merge_tok_user[2], merge_tok_last[2]}),
    .idle      (tok_slice_idle[2])
  );

  lzd_link_slice #(
    .WIDTH (STREAM_W + POS_W + 3)
  ) u_slice_part2_hist_req (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .in_valid  (part_hist_req_valid[2]),
    .in_ready  (part_hist_req_ready[2]),
    .in_data   ({part_hist_req_stream[2], part_hist_req_pos[2], part_hist_req_tag[2]}),
    .out_valid (arb_req_in_valid[2]),
    .out_ready (arb_req_in_ready[2]),
    .out_data  ({arb_req_in_stream[2], arb_req_in_pos[2], arb_req_in_tag[2]}),
    .idle      ()
  );

  lzd_link_register #(
    .WIDTH (8 + 3)
  ) u_slice_part2_hist_rsp (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .in_valid  (arb_rsp_valid[2]),
    .in_data   ({arb_rsp_byte[2], arb_rsp_tag[2]}),
    .out_valid (part_hist_rsp_valid[2]),
    .out_data  ({part_hist_rsp_byte[2], part_hist_rsp_tag[2]})
  );

  // East column: links and feed far, tokens and history near
  lzd_link_slice #(
    .WIDTH (2 + LANE_W + STREAM_W + LINK_ADDR_W + 1 + WORD_W)
  ) u_slice_part1_restore (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (restore_valid[1]),
    .in_ready  (restore_ready[1]),
    .in_data   ({restore_op[1], restore_lane[1], restore_stream[1], restore_addr[1], restore_last[1], restore_data[1]}),
    .out_valid (part_restore_valid[1]),
    .out_ready (part_restore_ready[1]),
    .out_data  ({part_restore_op[1], part_restore_lane[1], part_restore_stream[1], part_restore_addr[1], part_restore_last[1], part_restore_data[1]}),
    .idle      ()
  );

  lzd_link_slice #(
    .WIDTH (2 + LANE_W + STREAM_W + LINK_ADDR_W + 1 + WORD_W)
  ) u_slice_part1_spill (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (part_spill_valid[1]),
    .in_ready  (part_spill_ready[1]),
    .in_data   ({part_spill_op[1], part_spill_lane[1], part_spill_stream[1], part_spill_addr[1], part_spill_last[1], part_spill_data[1]}),
    .out_valid (spill_valid[1]),
    .out_ready (spill_ready[1]),
    .out_data  ({spill_op[1], spill_lane[1], spill_stream[1], spill_addr[1], spill_last[1], spill_data[1]}),
    .idle      ()
  );

  lzd_link_slice #(
    .WIDTH (LANE_W + STREAM_W + 6)
  ) u_slice_part1_feed_req (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .in_valid  (feed_req_valid[1]),
    .in_ready  (feed_req_ready[1]),
    .in_data   ({feed_req_lane[1], feed_req_stream[1], feed_req_bytes[1]}),
    .out_valid (dist_req_in_valid[1]),
    .out_ready (dist_req_in_ready[1]),
    .out_data  ({dist_req_in_lane[1], dist_req_in_stream[1], dist_req_in_bytes[1]}),
    .idle      ()
  );

  lzd_link_register #(
    .WIDTH (LANE_W + 128 + 16 + 1)
  ) u_slice_part1_feed (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .in_valid  (dist_feed_valid[1]),
    .in_data   ({dist_feed_lane[1], dist_feed_data[1], dist_feed_keep[1], dist_feed_last[1]}),
    .out_valid (feed_valid[1]),
    .out_data  ({feed_lane[1], feed_data[1], feed_keep[1], feed_last[1]})
  );

  assign merge_tok_valid[1] = tok_valid[1];
  assign tok_ready[1] = merge_tok_ready[1];
  assign {merge_tok_data[1], merge_tok_keep[1], merge_tok_stream[1], merge_tok_user[1], merge_tok_last[1]}
    = {tok_data[1], tok_keep[1], tok_stream[1], tok_user[1], tok_last[1]};
  assign tok_slice_idle[1] = 1'b1;
  assign arb_req_in_valid[1] = part_hist_req_valid[1];
  assign part_hist_req_ready[1] = arb_req_in_ready[1];
  assign {arb_req_in_stream[1], arb_req_in_pos[1], arb_req_in_tag[1]} = {part_hist_req_stream[1], part_hist_req_pos[1], part_hist_req_tag[1]};
  assign part_hist_rsp_valid[1] = arb_rsp_valid[1];
  assign {part_hist_rsp_byte[1], part_hist_rsp_tag[1]} = {arb_rsp_byte[1], arb_rsp_tag[1]};

  lzd_link_slice #(
    .WIDTH (2 + LANE_W + STREAM_W + LINK_ADDR_W + 1 + WORD_W)
  ) u_slice_part3_restore (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (restore_valid[3]),
    .in_ready  (restore_ready[3]),
    .in_data   ({restore_op[3], restore_lane[3], restore_stream[3], restore_addr[3], restore_last[3], restore_data[3]}),
    .out_valid (part_restore_valid[3]),
    .out_ready (part_restore_ready[3]),
    .out_data  ({part_restore_op[3], part_restore_lane[3], part_restore_stream[3], part_restore_addr[3], part_restore_last[3], part_restore_data[3]}),
    .idle      ()
  );

  lzd_link_slice #(
    .WIDTH (2 + LANE_W + STREAM_W + LINK_ADDR_W + 1 + WORD_W)
  ) u_slice_part3_spill (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (part_spill_valid[3]),
    .in_ready  (part_spill_ready[3]),
    .in_data   ({part_spill_op[3], part_spill_lane[3], part_spill_stream[3], part_spill_addr[3], part_spill_last[3], part_spill_data[3]}),
    .out_valid (spill_valid[3]),
    .out_ready (spill_ready[3]),
    .out_data  ({spill_op[3], spill_lane[3], spill_stream[3], spill_addr[3], spill_last[3], spill_data[3]}),
    .idle      ()
  );

  lzd_link_slice #(
    .WIDTH (LANE_W + STREAM_W + 6)
  ) u_slice_part3_feed_req (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .in_valid  (feed_req_valid[3]),
    .in_ready  (feed_req_ready[3]),
    .in_data   ({feed_req_lane[3], feed_req_stream[3], feed_req_bytes[3]}),
    .out_valid (dist_req_in_valid[3]),
    .out_ready (dist_req_in_ready[3]),
    .out_data  ({dist_req_in_lane[3], dist_req_in_stream[3], dist_req_in_bytes[3]}),
    .idle      ()
  );

  lzd_link_register #(
    .WIDTH (LANE_W + 128 + 16 + 1)
  ) u_slice_part3_feed (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .in_valid  (dist_feed_valid[3]),
    .in_data   ({dist_feed_lane[3], dist_feed_data[3], dist_feed_keep[3], dist_feed_last[3]}),
    .out_valid (feed_valid[3]),
    .out_data  ({feed_lane[3], feed_data[3], feed_keep[3], feed_last[3]})
  );

  assign merge_tok_valid[3] = tok_valid[3];
  assign tok_ready[3] = merge_tok_ready[3];
  assign {merge_tok_data[3], merge_tok_keep[3], merge_tok_stream[3], merge_tok_user[3], merge_tok_last[3]}
    = {tok_data[3], tok_keep[3], tok_stream[3], tok_user[3], tok_last[3]};
  assign tok_slice_idle[3] = 1'b1;
  assign arb_req_in_valid[3] = part_hist_req_valid[3];
  assign part_hist_req_ready[3] = arb_req_in_ready[3];
  assign {arb_req_in_stream[3], arb_req_in_pos[3], arb_req_in_tag[3]} = {part_hist_req_stream[3], part_hist_req_pos[3], part_hist_req_tag[3]};
  assign part_hist_rsp_valid[3] = arb_rsp_valid[3];
  assign {part_hist_rsp_byte[3], part_hist_rsp_tag[3]} = {arb_rsp_byte[3], arb_rsp_tag[3]};

  // A far restore message that its band slice refuses stays in the gap's slice unchanged.
  restore_held_1 : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    restore_valid[1] && !restore_ready[1] |=> restore_valid[1]
      && $stable({restore_op[1], restore_lane[1], restore_stream[1], restore_addr[1], restore_last[1], restore_data[1]})
  );

  restore_held_3 : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    restore_valid[3] && !restore_ready[3] |=> restore_valid[3]
      && $stable({restore_op[3], restore_lane[3], restore_stream[3], restore_addr[3], restore_last[3], restore_data[3]})
  );

  // PARTITIONS
  lzd_part u_part0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .restore_valid   (part_restore_valid[0]),
    .restore_ready   (part_restore_ready[0]),
    .restore_op      (part_restore_op[0]),
    .restore_lane    (part_restore_lane[0]),
    .restore_stream  (part_restore_stream[0]),
    .restore_addr    (part_restore_addr[0]),
    .restore_last    (part_restore_last[0]),
    .restore_data    (part_restore_data[0]),
    .spill_valid     (part_spill_valid[0]),
    .spill_ready     (part_spill_ready[0]),
    .spill_op        (part_spill_op[0]),
    .spill_lane      (part_spill_lane[0]),
    .spill_stream    (part_spill_stream[0]),
    .spill_addr      (part_spill_addr[0]),
    .spill_last      (part_spill_last[0]),
    .spill_data      (part_spill_data[0]),
    .feed_req_valid  (feed_req_valid[0]),
    .feed_req_ready  (feed_req_ready[0]),
    .feed_req_lane   (feed_req_lane[0]),
    .feed_req_stream (feed_req_stream[0]),
    .feed_req_bytes  (feed_req_bytes[0]),
    .feed_valid      (feed_valid[0]),
    .feed_lane       (feed_lane[0]),
    .feed_data       (feed_data[0]),
    .feed_keep       (feed_keep[0]),
    .feed_last       (feed_last[0]),
    .tok_valid       (tok_valid[0]),
    .tok_ready       (tok_ready[0]),
    .tok_data        (tok_data[0]),
    .tok_keep        (tok_keep[0]),
    .tok_stream      (tok_stream[0]),
    .tok_user        (tok_user[0]),
    .tok_last        (tok_last[0]),
    .hist_req_valid  (part_hist_req_valid[0]),
    .hist_req_ready  (part_hist_req_ready[0]),
    .hist_req_stream (part_hist_req_stream[0]),
    .hist_req_pos    (part_hist_req_pos[0]),
    .hist_req_tag    (part_hist_req_tag[0]),
    .hist_rsp_valid  (part_hist_rsp_valid[0]),
    .hist_rsp_ready  (),
    .hist_rsp_byte   (part_hist_rsp_byte[0]),
    .hist_rsp_tag    (part_hist_rsp_tag[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_write   (ring_write[0]),
    .ring_in_resp    (ring_resp[0]),
    .ring_in_err     (ring_err[0]),
    .ring_in_addr    (ring_addr[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_write  (ring_write[1]),
    .ring_out_resp   (ring_resp[1]),
    .ring_out_err    (ring_err[1]),
    .ring_out_addr   (ring_addr[1]),
    .ring_out_data   (ring_data[1])
  );

  lzd_part u_part1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .restore_valid   (part_restore_valid[1]),
    .restore_ready   (part_restore_ready[1]),
    .restore_op      (part_restore_op[1]),
    .restore_lane    (part_restore_lane[1]),
    .restore_stream  (part_restore_stream[1]),
    .restore_addr    (part_restore_addr[1]),
    .restore_last    (part_restore_last[1]),
    .restore_data    (part_restore_data[1]),
    .spill_valid     (part_spill_valid[1]),
    .spill_ready     (part_spill_ready[1]),
    .spill_op        (part_spill_op[1]),
    .spill_lane      (part_spill_lane[1]),
    .spill_stream    (part_spill_stream[1]),
    .spill_addr      (part_spill_addr[1]),
    .spill_last      (part_spill_last[1]),
    .spill_data      (part_spill_data[1]),
    .feed_req_valid  (feed_req_valid[1]),
    .feed_req_ready  (feed_req_ready[1]),
    .feed_req_lane   (feed_req_lane[1]),
    .feed_req_stream (feed_req_stream[1]),
    .feed_req_bytes  (feed_req_bytes[1]),
    .feed_valid      (feed_valid[1]),
    .feed_lane       (feed_lane[1]),
    .feed_data       (feed_data[1]),
    .feed_keep       (feed_keep[1]),
    .feed_last       (feed_last[1]),
    .tok_valid       (tok_valid[1]),
    .tok_ready       (tok_ready[1]),
    .tok_data        (tok_data[1]),
    .tok_keep        (tok_keep[1]),
    .tok_stream      (tok_stream[1]),
    .tok_user        (tok_user[1]),
    .tok_last        (tok_last[1]),
    .hist_req_valid  (part_hist_req_valid[1]),
    .hist_req_ready  (part_hist_req_ready[1]),
    .hist_req_stream (part_hist_req_stream[1]),
    .hist_req_pos    (part_hist_req_pos[1]),
    .hist_req_tag    (part_hist_req_tag[1]),
    .hist_rsp_valid  (part_hist_rsp_valid[1]),
    .hist_rsp_ready  (),
    .hist_rsp_byte   (part_hist_rsp_byte[1]),
    .hist_rsp_tag    (part_hist_rsp_tag[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_write   (ring_write[1]),
    .ring_in_resp    (ring_resp[1]),
    .ring_in_err     (ring_err[1]),
    .ring_in_addr    (ring_addr[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_write  (ring_write[2]),
    .ring_out_resp   (ring_resp[2]),
    .ring_out_err    (ring_err[2]),
    .ring_out_addr   (ring_addr[2]),
    .ring_out_data   (ring_data[2])
  );

  lzd_part u_part2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .restore_valid   (part_restore_valid[2]),
    .restore_ready   (part_restore_ready[2]),
    .restore_op      (part_restore_op[2]),
    .restore_lane    (part_restore_lane[2]),
    .restore_stream  (part_restore_stream[2]),
    .restore_addr    (part_restore_addr[2]),
    .restore_last    (part_restore_last[2]),
    .restore_data    (part_restore_data[2]),
    .spill_valid     (part_spill_valid[2]),
    .spill_ready     (part_spill_ready[2]),
    .spill_op        (part_spill_op[2]),
    .spill_lane      (part_spill_lane[2]),
    .spill_stream    (part_spill_stream[2]),
    .spill_addr      (part_spill_addr[2]),
    .spill_last      (part_spill_last[2]),
    .spill_data      (part_spill_data[2]),
    .feed_req_valid  (feed_req_valid[2]),
    .feed_req_ready  (feed_req_ready[2]),
    .feed_req_lane   (feed_req_lane[2]),
    .feed_req_stream (feed_req_stream[2]),
    .feed_req_bytes  (feed_req_bytes[2]),
    .feed_valid      (feed_valid[2]),
    .feed_lane       (feed_lane[2]),
    .feed_data       (feed_data[2]),
    .feed_keep       (feed_keep[2]),
    .feed_last       (feed_last[2]),
    .tok_valid       (tok_valid[2]),
    .tok_ready       (tok_ready[2]),
    .tok_data        (tok_data[2]),
    .tok_keep        (tok_keep[2]),
    .tok_stream      (tok_stream[2]),
    .tok_user        (tok_user[2]),
    .tok_last        (tok_last[2]),
    .hist_req_valid  (part_hist_req_valid[2]),
    .hist_req_ready  (part_hist_req_ready[2]),
    .hist_req_stream (part_hist_req_stream[2]),
    .hist_req_pos    (part_hist_req_pos[2]),
    .hist_req_tag    (part_hist_req_tag[2]),
    .hist_rsp_valid  (part_hist_rsp_valid[2]),
    .hist_rsp_ready  (),
    .hist_rsp_byte   (part_hist_rsp_byte[2]),
    .hist_rsp_tag    (part_hist_rsp_tag[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_write   (ring_write[2]),
    .ring_in_resp    (ring_resp[2]),
    .ring_in_err     (ring_err[2]),
    .ring_in_addr    (ring_addr[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_write  (ring_write[3]),
    .ring_out_resp   (ring_resp[3]),
    .ring_out_err    (ring_err[3]),
    .ring_out_addr   (ring_addr[3]),
    .ring_out_data   (ring_data[3])
  );

  lzd_part u_part3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .restore_valid   (part_restore_valid[3]),
    .restore_ready   (part_restore_ready[3]),
    .restore_op      (part_restore_op[3]),
    .restore_lane    (part_restore_lane[3]),
    .restore_stream  (part_restore_stream[3]),
    .restore_addr    (part_restore_addr[3]),
    .restore_last    (part_restore_last[3]),
    .restore_data    (part_restore_data[3]),
    .spill_valid     (part_spill_valid[3]),
    .spill_ready     (part_spill_ready[3]),
    .spill_op        (part_spill_op[3]),
    .spill_lane      (part_spill_lane[3]),
    .spill_stream    (part_spill_stream[3]),
    .spill_addr      (part_spill_addr[3]),
    .spill_last      (part_spill_last[3]),
    .spill_data      (part_spill_data[3]),
    .feed_req_valid  (feed_req_valid[3]),
    .feed_req_ready  (feed_req_ready[3]),
    .feed_req_lane   (feed_req_lane[3]),
    .feed_req_stream (feed_req_stream[3]),
    .feed_req_bytes  (feed_req_bytes[3]),
    .feed_valid      (feed_valid[3]),
    .feed_lane       (feed_lane[3]),
    .feed_data       (feed_data[3]),
    .feed_keep       (feed_keep[3]),
    .feed_last       (feed_last[3]),
    .tok_valid       (tok_valid[3]),
    .tok_ready       (tok_ready[3]),
    .tok_data        (tok_data[3]),
    .tok_keep        (tok_keep[3]),
    .tok_stream      (tok_stream[3]),
    .tok_user        (tok_user[3]),
    .tok_last        (tok_last[3]),
    .hist_req_valid  (part_hist_req_valid[3]),
    .hist_req_ready  (part_hist_req_ready[3]),
    .hist_req_stream (part_hist_req_stream[3]),
    .hist_req_pos    (part_hist_req_pos[3]),
    .hist_req_tag    (part_hist_req_tag[3]),
    .hist_rsp_valid  (part_hist_rsp_valid[3]),
    .hist_rsp_ready  (),
    .hist_rsp_byte   (part_hist_rsp_byte[3]),
    .hist_rsp_tag    (part_hist_rsp_tag[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_write   (ring_write[3]),
    .ring_in_resp    (ring_resp[3]),
    .ring_in_err     (ring_err[3]),
    .ring_in_addr    (ring_addr[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_write  (ring_write[4]),
    .ring_out_resp   (ring_resp[4]),
    .ring_out_err    (ring_err[4]),
    .ring_out_addr   (ring_addr[4]),
    .ring_out_data   (ring_data[4])
  );

  // RING OUTPUT
  assign ring_out_valid = ring_valid[PARTS] && ring_up;
  assign ring_out_write = ring_write[PARTS];
  assign ring_out_resp = ring_resp[PARTS];
  assign ring_out_err = ring_err[PARTS];
  assign ring_out_addr = ring_addr[PARTS];
  assign ring_out_data = ring_data[PARTS];

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_CHAINS] = '0;

endmodule
