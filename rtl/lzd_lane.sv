// One decode lane: feeder, range decoder, symbol sequencer and token formatter.
module lzd_lane
  import lzd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,          // clock-aligned core reset
  input  logic                     rst_async_n,    // forces handshakes low

  // SET PORT THROUGH THE CROSSBAR
  output logic                     set_rd_en,      // macro read, address at this edge
  output logic [SET_ADDR_W-1:0]    set_rd_addr,    // {row[7:0], pair[1:0]}
  output logic [3:0]               set_rd_slot,
  input  logic [PROB_W-1:0]        set_rd_prob,    // cycle after set_rd_en
  input  logic [WORD_W-1:0]        set_rd_word,    // cycle after set_rd_en
  output logic                     set_wr_en,
  output logic                     set_wr_full,    // 1: whole word, 0: one slot of the last word read
  output logic [SET_ADDR_W-1:0]    set_wr_addr,
  output logic [3:0]               set_wr_slot,
  output logic [PROB_W-1:0]        set_wr_prob,
  output logic [WORD_W-1:0]        set_wr_word,
  output logic                     set_init,       // rewrite every probability word with 1024
  input  logic                     set_init_busy,
  input  logic                     set_live,       // set holds a stream
  input  logic [STREAM_W-1:0]      set_stream,
  input  logic [31:0]              set_dict_size,
  output logic                     set_free,       // stream ended, set becomes empty

  // WINDOW TAIL OF THE SET
  output logic                     tail_en,
  output logic                     tail_we,
  output logic [7:0]               tail_addr,
  output logic [63:0]              tail_wdata,
  input  logic [63:0]              tail_rdata,     // cycle after tail_en

  // STREAM SWITCH
  input  logic                     switch_req,     // take the spare at the next chunk boundary
  output logic                     swap,           // one cycle: crossbar swaps this lane with the spare
  output logic                     switch_done,    // new set loaded, decoding resumes

  // STREAM END REPORT
  output logic                     end_valid,
  input  logic                     end_ready,
  output logic [STREAM_W-1:0]      end_stream,
  output logic [1:0]               end_status,
  output logic [POS_W-1:0]         end_offset,     // input offset of the failing or last chunk
  output logic [POS_W-1:0]         end_position,   // output position at that point

  // COMPRESSED INPUT
  output logic                     feed_req_valid,
  input  logic                     feed_req_ready,
  output logic [STREAM_W-1:0]      feed_req_stream,
  output logic [5:0]               feed_req_bytes,
  input  logic                     feed_valid,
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
  output logic                     hist_req_tag,
  input  logic                     hist_rsp_valid,
  input  logic [7:0]               hist_rsp_byte,
  input  logic                     hist_rsp_tag,

  // PERFORMANCE COUNTER EVENTS
  output logic                     perf_decision,  // one binary decision retired
  output logic                     perf_busy,      // cycle not stalled by input, tokens, history or a switch
  output logic [7:0]               status          // lane state for the ring
);

endmodule
