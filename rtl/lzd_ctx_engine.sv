// Context engine: fills and spills the spare set and sends the partition's link messages.
module lzd_ctx_engine
  import lzd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,            // aligned core reset

  // RESTORE LINK
  input  logic                            restore_valid,
  output logic                            restore_ready,
  input  logic [1:0]                      restore_op,
  input  logic [LANE_W-1:0]               restore_lane,
  input  logic [STREAM_W-1:0]             restore_stream,
  input  logic [LINK_ADDR_W-1:0]          restore_addr,
  input  logic                            restore_last,
  input  logic [WORD_W-1:0]               restore_data,

  // SPILL LINK
  output logic                            spill_valid,
  input  logic                            spill_ready,
  output logic [1:0]                      spill_op,
  output logic [LANE_W-1:0]               spill_lane,
  output logic [STREAM_W-1:0]             spill_stream,
  output logic [LINK_ADDR_W-1:0]          spill_addr,
  output logic                            spill_last,
  output logic [WORD_W-1:0]               spill_data,

  // SPARE SET
  output logic                            ctx_en,
  output logic                            ctx_we,
  output logic [SET_ADDR_W-1:0]           ctx_addr,
  output logic [WORD_W-1:0]               ctx_wdata,
  input  logic [WORD_W-1:0]               ctx_rdata,
  output logic                            ctx_tail_en,
  output logic                            ctx_tail_we,
  output logic [7:0]                      ctx_tail_addr,
  output logic [63:0]                     ctx_tail_wdata,
  input  logic [63:0]                     ctx_tail_rdata,
  output logic                            ctx_init,
  input  logic                            ctx_init_busy,
  output logic                            ctx_meta_we,
  output logic                            ctx_live,
  output logic [STREAM_W-1:0]             ctx_stream,
  output logic [31:0]                     ctx_dict_size,
  input  logic                            spare_live,
  input  logic [STREAM_W-1:0]             spare_stream,

  // LANES
  output logic [LANES-1:0]                switch_req,
  input  logic [LANES-1:0]                lane_swap,
  input  logic [LANES-1:0][7:0]           lane_status,      // [4:0] lane state as read on the ring
  input  logic [LANES-1:0]                tok_pending,      // a beat of the lane has not left the tok port
  input  logic [LANES-1:0]                end_valid,
  output logic [LANES-1:0]                end_ready,
  input  logic [LANES-1:0][STREAM_W-1:0]  end_stream,
  input  logic [LANES-1:0][1:0]           end_status,
  input  logic [LANES-1:0][POS_W-1:0]     end_offset,
  input  logic [LANES-1:0][POS_W-1:0]     end_position
);

  localparam logic [SET_ADDR_W-1:0] ADDR_STATE_A = {8'd242, 2'd1};
  localparam logic [SET_ADDR_W-1:0] ADDR_STATE_B = {8'd242, 2'd2};
  localparam logic [SET_ADDR_W-1:0] ADDR_STATE_C = {8'd243, 2'd0};     // last word of an image
  localparam logic [WORD_W-1:0] STATE_A_NEW = WORD_W'({8'hFF, 100'd0});   // properties byte not yet received

  typedef enum logic [3:0] {
    STATE_EMPTY,
    STATE_NEW_WORD_A,
    STATE_NEW_WORD_B,
    STATE_NEW_WORD_C,
    STATE_INIT_START,
    STATE_INIT_WAIT,
    STATE_FILL,
    STATE_FILL_DONE,
    STATE_READY_SEND,
    STATE_READY,
    STATE_SWITCH_PENDING,
    STATE_SWITCHED_SEND,
    STATE_SPILL
  } state_t;

  state_t state;

  logic [STREAM_W-1:0] stream_q;
  logic [31:0]         dict_size_q;
  logic [LANE_W-1:0]   lane_q;
  logic                tail_clearing;
  logic [7:0]          clear_row;

  // RESTORE LINK
  // Every message is taken at once. The top sends each only in the state that expects it,
  // and the checks at the end of the file catch any other.
  logic restore_take;
  logic take_new;
  logic take_head;
  logic take_data;
  logic take_switch;

  assign restore_ready = 1'b1;
  assign restore_take = restore_valid && restore_ready;
  assign take_new = restore_take && (restore_op == RESTORE_OP_NEW);
  assign take_head = restore_take && (restore_op == RESTORE_OP_HEAD);
  assign take_data = restore_take && (restore_op == RESTORE_OP_DATA);
  assign take_switch = restore_take && (restore_op == RESTORE_OP_SWITCH);

  // RESTORE WRITE STAGE
  // A DATA word is written in the cycle after it is taken. A tail word takes two tail rows,
  // the second one a cycle later, beside the next set word on the probability macros.
  logic                   stage_valid;
  logic                   stage_tail;
  logic                   stage_last;
  logic [SET_ADDR_W-1:0]  stage_addr;
  logic [WORD_W-1:0]      stage_data;
  logic                   tail_high_valid;
  logic [7:0]             tail_high_row;
  logic [63:0]            tail_high_data;
  logic [9:0]             restore_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      tail_high_valid <= 1'b0;
    end else begin
      stage_valid <= take_data;
      tail_high_valid <= stage_valid && stage_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      stage_tail <= restore_addr[10];
      stage_last <= restore_last;
      stage_addr <= restore_addr[SET_ADDR_W-1:0];
      stage_data <= restore_data;
    end

    if (stage_valid && stage_tail) begin
      tail_high_row <= {stage_addr[6:0], 1'b1};
      tail_high_data <= stage_data[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take_head)
      restore_count <= '0;
    else if (take_data)
      restore_count <= restore_count + 10'd1;
  end

  // SPILL READ PIPELINE
  // Set words leave in ascending word index, so the state words come last. During the first
  // 256 slots every second slot is a tail word. Its low row is read on the tail port in the
  // slot of the set word before it, and its high row in its own slot.
  logic                  spill_start;
  logic                  issue;
  logic                  issue_done;
  logic                  issue_word;
  logic                  slot_tail;                // next slot is a tail word
  logic [7:0]            word_row;
  logic [1:0]            word_pair;
  logic [7:0]            tail_row;
  logic                  tail_done;                // every tail row read
  logic                  inflight;
  logic                  inflight_tail;
  logic                  inflight_low_row;
  logic [SET_ADDR_W-1:0] inflight_addr;
  logic [6:0]            inflight_tail_word;
  logic [63:0]           tail_low;

  // OUTPUT QUEUE OF THREE WORDS
  logic [1:0]             queue_count;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [LINK_ADDR_W-1:0] queue_addr [3];
  logic [WORD_W-1:0]      queue_data [3];
  logic                   queue_push;
  logic                   queue_pop;
  logic [LINK_ADDR_W-1:0] head_addr;
  logic [WORD_W-1:0]      head_data;
  logic [LINK_ADDR_W-1:0] push_addr;
  logic [WORD_W-1:0]      push_data;

  // SPILL LINK OUTPUT
  logic                   out_free;
  logic                   send_control;
  logic                   send_end;
  logic                   send_data;
  logic                   final_data;
  logic [STREAM_W-1:0]    spill_stream_q;         // stream of the image, for its DATA messages
  logic [LANES-1:0]       end_candidate;
  logic [LANE_W-1:0]      end_grant;
  logic [LANE_W-1:0]      end_last_lane;

  // ISSUE
  // A slot is issued only while the queue can take every word already in flight.
  assign spill_start = send_control && (state == STATE_SWITCHED_SEND) && spare_live;
  assign issue = (state == STATE_SPILL) && !issue_done && (({1'b0, queue_count} + 3'(inflight)) < 3'd3);
  assign issue_word = issue && (!slot_tail || tail_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_done <= 1'b1;
      inflight <= 1'b0;
    end else begin
      inflight <= issue;
      if (spill_start)
        issue_done <= 1'b0;
      else if (issue_word && ({word_row, word_pair} == ADDR_STATE_C))
        issue_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_start) begin
      slot_tail <= 1'b0;
      word_row <= '0;
      word_pair <= '0;
      tail_row <= '0;
      tail_done <= 1'b0;
    end else if (issue) begin
      if (issue_word) begin
        word_pair <= (word_pair == 2'd2) ? 2'd0 : word_pair + 2'd1;
        if (word_pair == 2'd2)
          word_row <= word_row + 8'd1;
      end
      if (!tail_done) begin
        slot_tail <= !slot_tail;
        tail_row <= tail_row + 8'd1;
        tail_done <= (tail_row == 8'd255);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_tail <= !issue_word;
      inflight_low_row <= issue_word && !tail_done;
      inflight_addr <= {word_row, word_pair};
      inflight_tail_word <= tail_row[7:1];
    end
  end

  // DATA CYCLE
  always_ff @(posedge clk) begin
    if (inflight && inflight_low_row)
      tail_low <= ctx_tail_rdata;
  end

  assign queue_push = inflight;
  assign push_addr = inflight_tail ? {4'b1000, inflight_tail_word} : {1'b0, inflight_addr};
  assign push_data = inflight_tail ? {ctx_tail_rdata, tail_low} : ctx_rdata;

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push)
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_addr[queue_tail] <= push_addr;
      queue_data[queue_tail] <= push_data;
    end
  end

  always_comb begin
    case (queue_head)
      2'd0: begin
        head_addr = queue_addr[0];
        head_data = queue_data[0];
      end
      2'd1: begin
        head_addr = queue_addr[1];
        head_data = queue_data[1];
      end
      default: begin
        head_addr = queue_addr[2];
        head_data = queue_data[2];
      end
    endcase
  end

  // SPILL LINK OUTPUT REGISTER
  // SWITCHED goes first and holds back every END, so that no END overtakes the SWITCHED of the
  // stream that the lane took. END messages may come between the DATA messages of a spill.
  assign out_free = !spill_valid || spill_ready;
  assign send_control = out_free && ((state == STATE_READY_SEND)
                                  || ((state == STATE_SWITCHED_SEND) && !tok_pending[lane_q]));
  assign end_candidate = end_valid & ~tok_pending;
  assign send_end = out_free && !send_control && (state != STATE_SWITCHED_SEND) && (|end_candidate);
  assign send_data = out_free && !send_control && !send_end && (queue_count != 2'd0);
  assign queue_pop = send_data;
  assign final_data = send_data && (head_addr == {1'b0, ADDR_STATE_C});

  // END ROUND ROBIN
  always_comb begin
    logic [2*LANES-1:0] rotated;
    rotated = {end_candidate, end_candidate} >> (int'(end_last_lane) + 1);
    end_grant = end_last_lane;
    for (int index = LANES - 1; index >= 0; index--) begin
      if (rotated[index])
        end_grant = LANE_W'((int'(end_last_lane) + 1 + index) % LANES);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_end_ready
    assign end_ready[lane] = send_end && (end_grant == LANE_W'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_last_lane <= '0;
    else if (send_end)
      end_last_lane <= end_grant;
  end

  // MESSAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      spill_valid <= 1'b0;
    else if (out_free)
      spill_valid <= send_control || send_end || send_data;
  end

  always_ff @(posedge clk) begin
    if (send_control && (state == STATE_READY_SEND)) begin
      spill_op <= SPILL_OP_READY;
      spill_lane <= '0;
      spill_stream <= stream_q;
      spill_addr <= '0;
      spill_last <= 1'b0;
      spill_data <= '0;
    end else if (send_control) begin
      spill_op <= SPILL_OP_SWITCHED;
      spill_lane <= lane_q;
      spill_stream <= spare_stream;
      spill_addr <= '0;
      spill_last <= !spare_live;
      spill_data <= WORD_W'(spare_live);
    end else if (send_end) begin
      spill_op <= SPILL_OP_END;
      spill_lane <= end_grant;
      spill_stream <= end_stream[end_grant];
      spill_addr <= '0;
      spill_last <= 1'b0;
      spill_data <= WORD_W'({end_position[end_grant], end_offset[end_grant], end_status[end_grant]});
    end else if (send_data) begin
      spill_op <= SPILL_OP_DATA;
      spill_lane <= lane_q;
      spill_stream <= spill_stream_q;
      spill_addr <= head_addr;
      spill_last <= final_data;
      spill_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_start)
      spill_stream_q <= spare_stream;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_EMPTY;
    end else begin
      case (state)
        STATE_EMPTY: begin
          if (take_new)
            state <= STATE_NEW_WORD_A;
          else if (take_head)
            state <= STATE_FILL;
        end
        STATE_NEW_WORD_A:
          state <= STATE_NEW_WORD_B;
        STATE_NEW_WORD_B:
          state <= STATE_NEW_WORD_C;
        STATE_NEW_WORD_C:
          state <= STATE_INIT_START;
        STATE_INIT_START:
          state <= STATE_INIT_WAIT;
        STATE_INIT_WAIT: begin
          if (!ctx_init_busy && !tail_clearing)
            state <= STATE_READY_SEND;
        end
        STATE_FILL: begin
          if (stage_valid && stage_last)
            state <= STATE_FILL_DONE;
        end
        STATE_FILL_DONE:
          state <= STATE_READY_SEND;
        STATE_READY_SEND: begin
          if (send_control)
            state <= STATE_READY;
        end
        STATE_READY: begin
          if (take_switch)
            state <= STATE_SWITCH_PENDING;
        end
        STATE_SWITCH_PENDING: begin
          if (lane_swap[lane_q])
            state <= STATE_SWITCHED_SEND;
        end
        STATE_SWITCHED_SEND: begin
          if (send_control)
            state <= spare_live ? STATE_SPILL : STATE_EMPTY;
        end
        STATE_SPILL: begin
          if (final_data)
            state <= STATE_EMPTY;
        end
        default:
          state <= STATE_EMPTY;
      endcase
    end
  end

  // SWITCH REBINDING
  // The lane named by a SWITCH may still be decoding and wait long on an input answer before its
  // chunk boundary. Until it begins its switch, a lane of the partition that goes idle takes the
  // spare in its place, and SWITCHED names that lane. The lane takes its request only in the idle
  // and boundary states, so a request withdrawn in any other state is never half taken.
  logic [LANES-1:0]  lane_idle;
  logic [LANES-1:0]  lane_decoding;                 // in a chunk or ending, switch not begun
  logic              idle_found;
  logic [LANE_W-1:0] idle_lane;
  logic              rebind;

  always_comb begin
    idle_found = 1'b0;
    idle_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      lane_idle[lane] = (lane_status[lane][4:0] == LANE_IDLE) && !switch_req[lane];
      lane_decoding[lane] = ((lane_status[lane][4:0] >= LANE_HEADER) && (lane_status[lane][4:0] <= LANE_REPORT))
                            || (lane_status[lane][4:0] == LANE_STORED_END) || (lane_status[lane][4:0] == LANE_CHECK);
      if (lane_idle[lane]) begin
        idle_found = 1'b1;
        idle_lane = LANE_W'(lane);
      end
    end
  end

  assign rebind = (state == STATE_SWITCH_PENDING) && lane_decoding[lane_q] && idle_found;

  always_ff @(posedge clk) begin
    if (take_new || take_head) begin
      stream_q <= restore_stream;
      dict_size_q <= restore_data[31:0];
    end
    if (take_switch)
      lane_q <= restore_lane;
    else if (rebind)
      lane_q <= idle_lane;
  end

  // SWITCH REQUESTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_switch
    always_ff @(posedge clk) begin
      if (!rst_n)
        switch_req[lane] <= 1'b0;
      else if (take_switch && (restore_lane == LANE_W'(lane)))
        switch_req[lane] <= 1'b1;
      else if (rebind && (idle_lane == LANE_W'(lane)))
        switch_req[lane] <= 1'b1;
      else if (rebind && (lane_q == LANE_W'(lane)))
        switch_req[lane] <= 1'b0;
      else if (lane_swap[lane])
        switch_req[lane] <= 1'b0;
    end
  end

  // SPARE SET PORT
  logic new_word;
  logic restore_word;

  assign new_word = (state == STATE_NEW_WORD_A) || (state == STATE_NEW_WORD_B) || (state == STATE_NEW_WORD_C);
  assign restore_word = stage_valid && !stage_tail;

  assign ctx_en = new_word || restore_word || issue_word;
  assign ctx_we = !issue_word;

  always_comb begin
    if (issue_word) begin
      ctx_addr = {word_row, word_pair};
      ctx_wdata = stage_data;
    end else if (restore_word) begin
      ctx_addr = stage_addr;
      ctx_wdata = stage_data;
    end else if (state == STATE_NEW_WORD_A) begin
      ctx_addr = ADDR_STATE_A;
      ctx_wdata = STATE_A_NEW;
    end else if (state == STATE_NEW_WORD_B) begin
      ctx_addr = ADDR_STATE_B;
      ctx_wdata = '0;
    end else begin
      ctx_addr = ADDR_STATE_C;
      ctx_wdata = '0;
    end
  end

  // TAIL CLEAR
  // A new stream's tail rows are written with zeros beside the set initialisation. Its image
  // then never carries bytes of an earlier stream or rows that were never written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_clearing <= 1'b0;
      clear_row <= '0;
    end else if (take_new) begin
      tail_clearing <= 1'b1;
      clear_row <= '0;
    end else if (tail_clearing) begin
      tail_clearing <= clear_row != 8'd255;
      clear_row <= clear_row + 8'd1;
    end
  end

  // TAIL PORT
  logic spill_tail_read;

  assign spill_tail_read = issue && !tail_done;
  assign ctx_tail_en = spill_tail_read || tail_high_valid || (stage_valid && stage_tail) || tail_clearing;
  assign ctx_tail_we = !spill_tail_read;

  always_comb begin
    if (tail_clearing) begin
      ctx_tail_addr = clear_row;
      ctx_tail_wdata = '0;
    end else if (spill_tail_read) begin
      ctx_tail_addr = tail_row;
      ctx_tail_wdata = tail_high_data;
    end else if (tail_high_valid) begin
      ctx_tail_addr = tail_high_row;
      ctx_tail_wdata = tail_high_data;
    end else begin
      ctx_tail_addr = {stage_addr[6:0], 1'b0};
      ctx_tail_wdata = stage_data[63:0];
    end
  end

  // INITIALISATION AND META
  assign ctx_init = (state == STATE_INIT_START);
  assign ctx_meta_we = (state == STATE_NEW_WORD_A) || (state == STATE_FILL_DONE) || final_data;
  assign ctx_live = !final_data;
  assign ctx_stream = stream_q;
  assign ctx_dict_size = dict_size_q;

  // CHECKS
  new_or_head_into_empty_spare : assert property (
    @(posedge clk) disable iff (!rst_n) (take_new || take_head) |-> ((state == STATE_EMPTY) && !spare_live)
  );

  data_only_after_head : assert property (
    @(posedge clk) disable iff (!rst_n) take_data |-> (state == STATE_FILL)
  );

  last_on_the_final_word : assert property (
    @(posedge clk) disable iff (!rst_n) take_data |-> (restore_last == (restore_count == 10'(IMAGE_WORDS - 1)))
  );

  no_tail_words_back_to_back : assert property (
    @(posedge clk) disable iff (!rst_n) (stage_valid && stage_tail) |-> !(take_data && restore_addr[10])
  );

  tail_clear_alone : assert property (
    @(posedge clk) disable iff (!rst_n) tail_clearing |-> !(spill_tail_read || tail_high_valid || stage_valid)
  );

  switch_only_when_ready : assert property (
    @(posedge clk) disable iff (!rst_n) take_switch |-> (state == STATE_READY)
  );

  // Only the lane that holds the request swaps, after any rebinding.
  swap_by_the_bound_lane : assert property (
    @(posedge clk) disable iff (!rst_n) (|lane_swap) |-> ((state == STATE_SWITCH_PENDING) && (lane_swap == LANES'(1) << lane_q))
  );

  one_switch_request : assert property (
    @(posedge clk) disable iff (!rst_n) $onehot0(switch_req)
  );

endmodule
