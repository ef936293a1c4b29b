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

endmodule
