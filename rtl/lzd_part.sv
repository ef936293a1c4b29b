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

endmodule
