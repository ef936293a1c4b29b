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

  // STATE WORD ADDRESSES
  localparam logic [SET_ADDR_W-1:0] ADDR_STATE_A = {8'd242, 2'd1};
  localparam logic [SET_ADDR_W-1:0] ADDR_STATE_B = {8'd242, 2'd2};
  localparam logic [SET_ADDR_W-1:0] ADDR_STATE_C = {8'd243, 2'd0};

  logic [4:0]             lane_state;
  logic [7:0]             properties_byte;    // 8'hFF until a chunk gives properties
  logic [1:0]             stop_status;
  logic [118:0]           word_a;             // state word A of the new set
  logic                   store_error;        // bit 127 of the loaded word A
  logic [31:0]            word_c;             // state word C of the new set
  logic [31:0]            window_fill;        // output since the dictionary reset, saturated
  logic                   fill_add;
  logic                   fill_match;
  logic [8:0]             fill_length;
  logic                   ready_out;

  // UNIT WIRES
  logic                   d1;
  logic                   d2;
  logic                   d3;
  logic                   d4;
  logic                   d1_first;
  logic                   kind_read;
  logic                   kind_direct;
  logic                   decision_bit;
  logic [PROB_W-1:0]      adapted_prob;
  logic                   norm_wait;
  logic                   coder_start;
  logic                   coder_busy;
  logic                   coder_error;
  logic                   code_zero;
  logic                   coder_byte_valid;
  logic [7:0]             coder_byte;
  logic                   coder_take;
  logic                   loop_start;
  logic                   loop_abort;
  logic                   loop_idle;
  logic                   chunk_end;
  logic                   sequence_error;
  logic                   decision;
  logic                   loop_stall;
  logic                   seq_rd_en;
  logic [SET_ADDR_W-1:0]  seq_rd_addr;
  logic [3:0]             seq_rd_slot;
  logic                   seq_wb_en;
  logic [SET_ADDR_W-1:0]  seq_wb_addr;
  logic [3:0]             seq_wb_slot;
  logic                   chunk_load;
  logic                   state_reset;
  logic                   stream_load;
  logic                   dict_reset;
  logic [3:0]             lzma_state;
  logic [127:0]           reps;
  logic                   stored_byte;
  logic                   refetch;
  logic                   context_req;
  logic [31:0]            context_dist;
  logic                   prev_valid;
  logic [7:0]             prev_byte;
  logic                   match_valid;
  logic [7:0]             match_byte;
  logic                   token_room;
  logic                   token_literal;
  logic [7:0]             token_byte;
  logic                   token_match;
  logic [8:0]             token_length;
  logic [31:0]            token_dist;
  logic                   token_candidate;
  logic [1:0]             candidate_match;
  logic [8:0]             candidate_length_zero;
  logic [8:0]             candidate_length_one;
  logic [31:0]            candidate_rep0_zero;
  logic [31:0]            candidate_rep0_one;
  logic                   header_start;
  logic                   header_done;
  logic [7:0]             control;
  logic [21:0]            unpacked;
  logic [7:0]             chunk_properties;
  logic [POS_W-1:0]       chunk_offset;
  logic                   data_start;
  logic                   feeder_drain;
  logic                   feeder_idle;
  logic [POS_W-1:0]       input_offset;
  logic                   feeder_byte_valid;
  logic [7:0]             feeder_byte;
  logic                   feeder_take;
  logic                   data_empty;
  logic                   feeder_req_valid;
  logic                   format_flush;
  logic                   format_finish;
  logic                   drained;
  logic                   position_load;
  logic [POS_W-1:0]       position;
  logic [10:0]            known;
  logic                   row_save;
  logic                   row_restore;
  logic                   tail_idle;
  logic                   history_wait;
  logic                   history_idle;
  logic                   format_tok_valid;
  logic                   format_hist_valid;
  logic                   literal_in;
  logic [7:0]             literal_value;
  logic                   chunk_dict_reset;
  logic                   chunk_needs_properties;
  logic [3:0]             check_lc;
  logic [2:0]             check_lp;
  logic                   check_range;
  logic [2:0]             lc;
  logic [2:0]             lp;
  logic [2:0]             pb;
  logic                   starved;
  logic                   stored_move;
  logic [2:0]             decision_gap;
  logic                   finished;
  logic                   gap_counts;
  logic                   history_late;      // history byte on its way from the formatter
  logic                   waiting_out;
  logic                   loop_running;      // loop cycle not held by input, tokens or history
  logic                   decision_pass;

  // CHUNK CHECKS
  assign chunk_dict_reset = control == 8'h01 || control >= 8'hE0;
  assign chunk_needs_properties = control >= 8'h80 && control < 8'hC0 &&
                                  (properties_byte == 8'hFF || control == 8'h01);
  function automatic logic [9:0] split(input logic [7:0] value);
    logic [7:0] rest;
    logic [2:0] count_lp;
    logic [2:0] count_pb;
    rest = value;
    count_pb = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (rest >= 8'd45) begin
        rest = rest - 8'd45;
        count_pb = count_pb + 3'd1;
      end
    end
    count_lp = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (rest >= 8'd9) begin
        rest = rest - 8'd9;
        count_lp = count_lp + 3'd1;
      end
    end
    return {rest[3:0], count_lp, count_pb};
  endfunction

  // PROPERTY SPLIT
  // Both splits are registered, so the checks run a cycle after the header and the sequencer reads
  // lc, lp and pb from flops at chunk load.
  always_ff @(posedge clk) begin
    {check_lc, check_lp} <= 7'(split(chunk_properties) >> 3);
    check_range <= chunk_properties >= 8'd225;
    {lc, lp, pb} <= 9'(split(properties_byte));
  end

  // UNITS
  lzd_feeder u_feeder (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream        (set_stream),
    .offset_load   (stream_load),
    .offset_value  (word_a[95:48]),
    .header_start  (header_start),
    .header_done   (header_done),
    .control       (control),
    .unpacked      (unpacked),
    .properties    (chunk_properties),
    .chunk_offset  (chunk_offset),
    .data_start    (data_start),
    .drain         (feeder_drain),
    .idle          (feeder_idle),
    .offset        (input_offset),
    .byte_valid    (feeder_byte_valid),
    .byte_data     (feeder_byte),
    .byte_take     (feeder_take),
    .data_empty    (data_empty),
    .req_valid     (feeder_req_valid),
    .req_ready     (feed_req_ready && ready_out),
    .req_stream    (feed_req_stream),
    .req_bytes     (feed_req_bytes),
    .feed_valid    (feed_valid && ready_out),
    .feed_data     (feed_data),
    .feed_keep     (feed_keep),
    .feed_last     (feed_last)
  );

  lzd_range_dec u_range_dec (
    .clk           (clk),
    .rst_n         (rst_n),
    .d1            (d1),
    .d2            (d2),
    .d3            (d3),
    .d4            (d4),
    .d1_first      (d1_first),
    .kind_read     (kind_read),
    .kind_direct   (kind_direct),
    .read_prob     (set_rd_prob),
    .decision_bit  (decision_bit),
    .adapted_prob  (adapted_prob),
    .norm_wait     (norm_wait),
    .init_start    (coder_start),
    .init_abort    (loop_abort),
    .init_busy     (coder_busy),
    .init_error    (coder_error),
    .code_zero     (code_zero),
    .byte_valid    (coder_byte_valid),
    .byte_data     (coder_byte),
    .byte_take     (coder_take)
  );

  lzd_seq u_seq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (loop_start),
    .abort               (loop_abort),
    .d1                  (d1),
    .d2                  (d2),
    .d3                  (d3),
    .d4                  (d4),
    .d1_first            (d1_first),
    .kind_read           (kind_read),
    .kind_direct         (kind_direct),
    .norm_wait           (norm_wait),
    .decision_bit        (decision_bit),
    .loop_idle           (loop_idle),
    .chunk_end           (chunk_end),
    .data_error          (sequence_error),
    .decision            (decision),
    .stall               (loop_stall),
    .rd_en               (seq_rd_en),
    .rd_addr             (seq_rd_addr),
    .rd_slot             (seq_rd_slot),
    .wb_en               (seq_wb_en),
    .wb_addr             (seq_wb_addr),
    .wb_slot             (seq_wb_slot),
    .chunk_load          (chunk_load),
    .state_reset         (state_reset),
    .chunk_unpacked      (unpacked),
    .chunk_lc            (lc),
    .chunk_lp            (lp),
    .chunk_pb            (pb),
    .stream_load         (stream_load),
    .load_state          (word_a[99:96]),
    .load_reps           (set_rd_word),
    .load_position       ({16'd0, word_c}),  // the sequencer counts from the dictionary reset
    .dict_size           (set_dict_size),
    .dict_reset          (dict_reset),
    .lzma_state          (lzma_state),
    .reps                (reps),
    .stored_byte         (stored_byte),
    .stored_value        (feeder_byte),
    .refetch             (refetch),
    .context_req         (context_req),
    .context_dist        (context_dist),
    .prev_valid_in       (prev_valid),
    .prev_in             (prev_byte),
    .match_valid_in      (match_valid),
    .match_in            (match_byte),
    .token_room          (token_room),
    .token_literal       (token_literal),
    .token_byte          (token_byte),
    .token_match         (token_match),
    .token_length        (token_length),
    .token_dist          (token_dist),
    .token_candidate     (token_candidate),
    .candidate_match     (candidate_match),
    .candidate_length_zero (candidate_length_zero),
    .candidate_length_one  (candidate_length_one),
    .candidate_rep0_zero   (candidate_rep0_zero),
    .candidate_rep0_one    (candidate_rep0_one)
  );

  lzd_tok_fmt u_tok_fmt (
    .clk             (clk),
    .rst_n           (rst_n),
    .stream          (set_stream),
    .literal_valid   (literal_in),
    .literal_byte    (literal_value),
    .match_token     (token_match),
    .match_length    (token_length),
    .match_dist      (token_dist),
    .match_bit       (token_candidate),
    .candidate_d2    (d2),
    .candidate_d3    (d3),
    .candidate_d4    (d4),
    .candidate_match (candidate_match),
    .candidate_length_zero (candidate_length_zero),
    .candidate_length_one  (candidate_length_one),
    .candidate_rep0_zero   (candidate_rep0_zero),
    .candidate_rep0_one    (candidate_rep0_one),
    .room            (token_room),
    .flush           (format_flush),
    .finish          (format_finish),
    .finish_status   (stop_status),
    .drained         (drained),
    .finished        (finished),
    .position_load   (position_load),
    .position_value  (word_a[47:0]),
    .known_value     (word_a[118:108]),
    .position        (position),
    .known           (known),
    .row_save        (row_save),
    .row_restore     (row_restore),
    .tail_idle       (tail_idle),
    .context_req     (context_req),
    .context_dist    (context_dist),
    .prev_valid      (prev_valid),
    .prev_byte       (prev_byte),
    .match_valid     (match_valid),
    .match_byte      (match_byte),
    .history_wait    (history_wait),
    .history_idle    (history_idle),
    .tok_valid       (format_tok_valid),
    .tok_ready       (tok_ready && ready_out),
    .tok_data        (tok_data),
    .tok_keep        (tok_keep),
    .tok_stream      (tok_stream),
    .tok_user        (tok_user),
    .tok_last        (tok_last),
    .tail_en         (tail_en),
    .tail_we         (tail_we),
    .tail_addr       (tail_addr),
    .tail_wdata      (tail_wdata),
    .tail_rdata      (tail_rdata),
    .hist_req_valid  (format_hist_valid),
    .hist_req_ready  (hist_req_ready && ready_out),
    .hist_req_pos    (hist_req_pos),
    .hist_req_tag    (hist_req_tag),
    .hist_rsp_valid  (hist_rsp_valid && ready_out),
    .hist_rsp_byte   (hist_rsp_byte),
    .hist_rsp_tag    (hist_rsp_tag)
  );

  // HANDSHAKES IN RESET
  assign ready_out = rst_async_n && rst_n;
  assign feed_req_valid = feeder_req_valid && ready_out;
  assign tok_valid = format_tok_valid && ready_out;
  assign hist_req_valid = format_hist_valid && ready_out;
  assign hist_req_stream = set_stream;
  assign end_valid = lane_state == LANE_REPORT && ready_out;
  assign end_stream = set_stream;
  assign end_status = stop_status;

  // LOOP AND FORMATTER CONTROL
  assign stream_load = lane_state == LANE_TAKE_B;
  assign position_load = stream_load;
  assign loop_abort = lane_state == LANE_STOP;
  assign feeder_drain = lane_state == LANE_STOP;
  assign format_flush = lane_state == LANE_FLUSH || lane_state == LANE_DRAIN;
  assign format_finish = lane_state == LANE_FINAL;

  // BYTE ROUTING
  assign coder_byte_valid = feeder_byte_valid && (lane_state == LANE_CODER || lane_state == LANE_RUN);
  assign coder_byte = feeder_byte;
  assign stored_move = lane_state == LANE_STORED && feeder_byte_valid && token_room;
  assign feeder_take = coder_take || stored_move;
  assign stored_byte = stored_move;
  assign literal_in = token_literal || stored_move;
  assign literal_value = stored_move ? feeder_byte : token_byte;
  assign starved = data_empty && ((lane_state == LANE_CODER && coder_busy) || (lane_state == LANE_RUN && norm_wait));

  // SET PORT
  always_comb begin
    set_rd_en = seq_rd_en;
    set_rd_addr = seq_rd_addr;
    set_rd_slot = seq_rd_slot;
    set_wr_en = seq_wb_en;
    set_wr_full = 1'b0;
    set_wr_addr = seq_wb_addr;
    set_wr_slot = seq_wb_slot;
    set_wr_prob = adapted_prob;
    set_wr_word = '0;
    case (lane_state)
      LANE_SAVE_A: begin
        set_wr_en = 1'b1;
        set_wr_full = 1'b1;
        set_wr_addr = ADDR_STATE_A;
        set_wr_word = {9'd0, known, properties_byte, lzma_state, input_offset, position};
      end
      LANE_SAVE_B: begin
        set_wr_en = 1'b1;
        set_wr_full = 1'b1;
        set_wr_addr = ADDR_STATE_B;
        set_wr_word = reps;
      end
      LANE_SAVE_C: begin
        set_wr_en = 1'b1;
        set_wr_full = 1'b1;
        set_wr_addr = ADDR_STATE_C;
        set_wr_word = {96'd0, window_fill};
      end
      LANE_READ_C: begin
        set_rd_en = 1'b1;
        set_rd_addr = ADDR_STATE_C;
        set_rd_slot = 4'd0;
      end
      LANE_READ_A: begin
        set_rd_en = 1'b1;
        set_rd_addr = ADDR_STATE_A;
        set_rd_slot = 4'd0;
      end
      LANE_READ_B: begin
        set_rd_en = 1'b1;
        set_rd_addr = ADDR_STATE_B;
        set_rd_slot = 4'd0;
      end
      default: begin
      end
    endcase
  end

  // LANE SEQUENCE
  always_ff @(posedge clk) begin
    header_start <= 1'b0;
    data_start <= 1'b0;
    coder_start <= 1'b0;
    loop_start <= 1'b0;
    chunk_load <= 1'b0;
    state_reset <= 1'b0;
    dict_reset <= 1'b0;
    set_init <= 1'b0;
    swap <= 1'b0;
    switch_done <= 1'b0;
    set_free <= 1'b0;
    row_save <= 1'b0;
    row_restore <= 1'b0;
    refetch <= 1'b0;
    if (!rst_n) begin
      lane_state <= LANE_IDLE;
      properties_byte <= 8'hFF;
      stop_status <= END_OK;
      end_offset <= '0;
      end_position <= '0;
      word_a <= '0;
      store_error <= 1'b0;
      word_c <= '0;
    end else begin
      case (lane_state)
        LANE_IDLE: begin
          if (switch_req && !switch_done) begin
            lane_state <= LANE_SWAP;
          end
        end
        LANE_BOUNDARY: begin
          if (switch_req && !switch_done) begin
            lane_state <= LANE_DRAIN;
          end else begin
            header_start <= 1'b1;
            lane_state <= LANE_HEADER;
          end
        end
        LANE_HEADER: begin
          if (header_done) begin
            lane_state <= LANE_CHECK;
          end
        end
        // A restored lane can still wait on the history answers for its restore point. A dictionary reset
        // waits for them, because an answer taken after it would replace the previous byte of 0.
        LANE_CHECK: begin
          if (!chunk_dict_reset || history_idle) begin
            end_offset <= chunk_offset;
            end_position <= position;
            if (control == 8'h00) begin
              stop_status <= END_OK;
              lane_state <= LANE_STOP;
            end else if ((control > 8'h02 && control < 8'h80) || (position == '0 && !chunk_dict_reset) ||
                         chunk_needs_properties || (control >= 8'hC0 && check_range)) begin
              stop_status <= END_DATA_ERROR;
              lane_state <= LANE_STOP;
            end else if (control >= 8'hC0 && {1'b0, check_lc} + {2'b0, check_lp} > 5'd3) begin
              stop_status <= END_UNSUPPORTED;
              lane_state <= LANE_STOP;
            end else begin
              dict_reset <= chunk_dict_reset;
              data_start <= 1'b1;
              if (control == 8'h01) begin
                properties_byte <= 8'hFF;
              end else if (control >= 8'hC0) begin
                properties_byte <= chunk_properties;
              end
              // Before the first output byte no probability has been written since the set
              // was initialised for the new stream, so a state reset there skips the rewrite.
              if (!control[7]) begin
                lane_state <= LANE_STORED;
              end else if (control >= 8'hA0 && position != '0) begin
                set_init <= 1'b1;
                lane_state <= LANE_INIT;
              end else begin
                coder_start <= 1'b1;
                lane_state <= LANE_CODER;
              end
            end
          end
        end
        LANE_STORED: begin
          if (data_empty && !data_start) begin
            lane_state <= LANE_STORED_END;
          end
        end
        LANE_STORED_END: begin
          refetch <= lzma_state >= 4'd7;
          lane_state <= LANE_FLUSH;
        end
        LANE_INIT: begin
          if (!set_init && !set_init_busy) begin
            coder_start <= 1'b1;
            lane_state <= LANE_CODER;
          end
        end
        LANE_CODER: begin
          if (coder_error) begin
            stop_status <= END_DATA_ERROR;
            lane_state <= LANE_STOP;
          end else if (starved) begin
            stop_status <= END_DATA_ERROR;
            lane_state <= LANE_STOP;
          end else if (!coder_start && !coder_busy) begin
            chunk_load <= 1'b1;
            state_reset <= control >= 8'hA0;
            lane_state <= LANE_LAUNCH;
          end
        end
        LANE_LAUNCH: begin
          loop_start <= 1'b1;
          lane_state <= LANE_RUN;
        end
        LANE_RUN: begin
          if (sequence_error || starved) begin
            stop_status <= END_DATA_ERROR;
            lane_state <= LANE_STOP;
          end else if (chunk_end) begin
            if (!data_empty || !code_zero) begin
              stop_status <= END_DATA_ERROR;
              lane_state <= LANE_STOP;
            end else begin
              lane_state <= LANE_FLUSH;
            end
          end
        end
        // The lane stays until the partial beat has left the formatter, because a flush that meets a
        // stalled token port is not held and the next chunk's tokens would join that beat.
        LANE_FLUSH: begin
          if (drained && tail_idle && history_idle) begin
            lane_state <= LANE_BOUNDARY;
          end
        end
        LANE_STOP: begin
          if (feeder_idle && history_idle && tail_idle) begin
            lane_state <= LANE_FINAL;
          end
        end
        LANE_FINAL: begin
          if (drained && finished) begin
            lane_state <= LANE_REPORT;
          end
        end
        LANE_REPORT: begin
          if (end_ready) begin
            set_free <= 1'b1;
            lane_state <= LANE_IDLE;
          end
        end
        LANE_DRAIN: begin
          if (drained && tail_idle && history_idle) begin
            row_save <= 1'b1;
            lane_state <= LANE_ROW_SAVE;
          end
        end
        LANE_ROW_SAVE: begin
          if (!row_save && tail_idle) begin
            lane_state <= LANE_SAVE_A;
          end
        end
        LANE_SAVE_A: begin
          lane_state <= LANE_SAVE_B;
        end
        LANE_SAVE_B: begin
          lane_state <= LANE_SAVE_C;
        end
        LANE_SAVE_C: begin
          lane_state <= LANE_SWAP;
        end
        LANE_SWAP: begin
          swap <= 1'b1;
          lane_state <= LANE_GAP;
        end
        LANE_GAP: begin
          lane_state <= LANE_READ_C;
        end
        LANE_READ_C: begin
          lane_state <= LANE_READ_A;
        end
        LANE_READ_A: begin
          word_c <= set_rd_word[31:0];
          lane_state <= LANE_READ_B;
        end
        LANE_READ_B: begin
          word_a <= set_rd_word[118:0];
          store_error <= set_rd_word[127];
          lane_state <= LANE_TAKE_B;
        end
        LANE_TAKE_B: begin
          properties_byte <= word_a[107:100];
          lane_state <= LANE_APPLY;
        end
        LANE_APPLY: begin
          // A set with a store error takes no tail row and asks for no history, since its position may
          // be corrupt and the copy unit would then wait for bytes that never come.
          row_restore <= !store_error;
          refetch <= !store_error && word_a[47:0] != '0;
          lane_state <= LANE_RESUME;
        end
        default: begin
          switch_done <= 1'b1;
          if (!set_live) begin
            lane_state <= LANE_IDLE;
          end else if (store_error) begin
            stop_status <= END_ECC_ERROR;
            end_offset <= word_a[95:48];
            end_position <= word_a[47:0];
            lane_state <= LANE_STOP;
          end else begin
            lane_state <= LANE_BOUNDARY;
          end
        end
      endcase
    end
  end

  // WINDOW FILL
  // The lane keeps its own count of the output since the dictionary reset for state word C, from token
  // events registered once so that the decision loop drives no extra adder. The sequencer's distance check
  // keeps the same count, loaded from word C at a switch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_add <= 1'b0;
    end else begin
      fill_add <= token_literal || token_match || stored_move;
    end
    fill_match <= token_match;
    fill_length <= token_length;
  end

  always_ff @(posedge clk) begin
    logic [32:0] grown;
    grown = {1'b0, window_fill} + {24'd0, fill_match ? fill_length : 9'd1};
    if (!rst_n || dict_reset) begin
      window_fill <= '0;
    end else if (stream_load) begin
      window_fill <= word_c;
    end else if (fill_add) begin
      window_fill <= grown[32] ? '1 : grown[31:0];
    end
  end

  // STATUS AND PERFORMANCE
  assign status = {set_live, 2'b00, lane_state};
  assign perf_decision = decision;
  assign waiting_out = d3 && loop_stall && (history_wait || history_late || !token_room);
  assign loop_running = !loop_idle && !(d1 && norm_wait) && !waiting_out;

  // The pass after a chunk start and the pass that finds the chunk end decide nothing, so only passes
  // with a probability read or a direct bit count as busy. The count is registered to keep it off the
  // loop's paths, which puts it one cycle behind perf_decision.
  assign decision_pass = kind_read || kind_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_late <= 1'b0;
      perf_busy <= 1'b0;
    end else begin
      history_late <= history_wait;
      perf_busy <= loop_running && decision_pass;
    end
  end

  // DECISION INTERVAL CHECK
  // Cycles spent waiting on input, tokens or the history port are not counted, so the check holds the loop
  // itself to four cycles a decision.
  assign gap_counts = loop_running;

  always_ff @(posedge clk) begin
    if (!rst_n || loop_idle || d4) begin
      decision_gap <= 3'd0;
    end else if (gap_counts && decision_gap != 3'd7) begin
      decision_gap <= decision_gap + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && d4) begin
      assert (decision_gap <= 3'd3)
        else $error("lane decision took %0d cycles without contention", decision_gap + 3'd1);
    end
    if (rst_n) begin
      assert (!(set_rd_en && set_wr_en))
        else $error("lane read and write in one cycle");
    end
  end

endmodule

