// Context DMA: moves set images between the partition links and the context store.
module lzd_ctx_dma
  import lzd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // RESTORE LINKS
  output logic [PARTS-1:0]                      restore_valid,
  input  logic [PARTS-1:0]                      restore_ready,
  output logic [PARTS-1:0][1:0]                 restore_op,
  output logic [PARTS-1:0][LANE_W-1:0]          restore_lane,
  output logic [PARTS-1:0][STREAM_W-1:0]        restore_stream,
  output logic [PARTS-1:0][LINK_ADDR_W-1:0]     restore_addr,
  output logic [PARTS-1:0]                      restore_last,
  output logic [PARTS-1:0][WORD_W-1:0]          restore_data,

  // SPILL LINKS
  input  logic [PARTS-1:0]                      spill_valid,
  output logic [PARTS-1:0]                      spill_ready,
  input  logic [PARTS-1:0][1:0]                 spill_op,
  input  logic [PARTS-1:0][LANE_W-1:0]          spill_lane,
  input  logic [PARTS-1:0][STREAM_W-1:0]        spill_stream,
  input  logic [PARTS-1:0][LINK_ADDR_W-1:0]     spill_addr,
  input  logic [PARTS-1:0]                      spill_last,
  input  logic [PARTS-1:0][WORD_W-1:0]          spill_data,

  // SCHEDULER COMMANDS
  input  logic                                  cmd_valid,
  output logic                                  cmd_ready,
  input  logic [1:0]                            cmd_part,
  input  logic [1:0]                            cmd_op,       // NEW, HEAD or SWITCH
  input  logic [LANE_W-1:0]                     cmd_lane,
  input  logic [STREAM_W-1:0]                   cmd_stream,
  input  logic [31:0]                           cmd_dict,
  input  logic [2:0]                            cmd_slot,     // HEAD: source, SWITCH: spill target

  // CONTROL MESSAGES OF THE SPILL LINKS
  output logic [PARTS-1:0]                      event_valid,
  input  logic [PARTS-1:0]                      event_ready,
  output logic [PARTS-1:0][1:0]                 event_op,
  output logic [PARTS-1:0][LANE_W-1:0]          event_lane,
  output logic [PARTS-1:0][STREAM_W-1:0]        event_stream,
  output logic [PARTS-1:0][97:0]                event_data,

  // TRANSFER ENDS
  output logic                                  spilled_valid,   // final spill row is in the store
  output logic [1:0]                            spilled_part,
  output logic                                  restored_valid,  // final restore DATA sent
  output logic [1:0]                            restored_part,

  // CONTEXT STORE
  output logic                                  store_wr_en,
  output logic [2:0]                            store_wr_slot,
  output logic [8:0]                            store_wr_row,
  output logic [246:0]                          store_wr_data,
  output logic                                  store_rd_en,
  output logic [2:0]                            store_rd_slot,
  output logic [8:0]                            store_rd_row,
  input  logic                                  store_rd_valid,
  input  logic [246:0]                          store_rd_data,
  input  logic                                  store_rd_uncorrectable
);

  // ROWS OF A SLOT
  // Rows 0 to 363 hold probability words 2k and 2k+1 (row 363 holds word 726 alone),
  // rows 364 to 491 the tail words, row 492 the state words A and B and row 493 state word C.
  localparam logic [8:0] TAIL_ROW0 = 9'd364;
  localparam logic [8:0] STATE_ROW = 9'd492;
  localparam logic [8:0] STATE_C_ROW = 9'd493;
  localparam logic [8:0] LAST_PROB_ROW = 9'd363;
  localparam int PROB_HALF = 121;
  localparam int FLIGHT = 7;                 // issue to data: rd_en register and the store's six cycles
  localparam int WORD_DEPTH = 5;             // probability and state rows buffered or in flight
  localparam int TAIL_DEPTH = 2;             // tail rows buffered
  localparam int TAIL_SPACING = 5;           // probability or state words before each tail word

  // ===========================================================================
  // RESTORE ENGINE
  // ===========================================================================
  logic                       engine_busy;
  logic [1:0]                 engine_part;
  logic [STREAM_W-1:0]        engine_stream;
  logic [2:0]                 engine_slot;
  logic                       engine_error;      // a row of the slot had a double error

  // READ ISSUE
  logic [8:0]                 word_row_next;     // next probability or state row to read
  logic                       word_rows_done;
  logic [7:0]                 tail_row_next;
  logic                       issue_word;
  logic                       issue_tail;
  logic [FLIGHT-1:0]          flight_valid;
  logic [FLIGHT-1:0]          flight_tail;
  logic [2:0]                 word_flight;
  logic [1:0]                 tail_flight;

  // ROW BUFFERS
  logic [WORD_DEPTH-1:0][246:0] word_buffer;
  logic [2:0]                 word_head;
  logic [2:0]                 word_tail;
  logic [2:0]                 word_count;
  logic [TAIL_DEPTH-1:0][127:0] tail_buffer;
  logic                       tail_head;
  logic                       tail_tail;
  logic [1:0]                 tail_count;

  // EMISSION
  logic [9:0]                 word_index;        // probability or state word, 0 to 729
  logic [7:0]                 word_row;          // set address of that word
  logic [1:0]                 word_pair;
  logic [2:0]                 spacing;           // words since the last tail word
  logic [7:0]                 tail_index;
  logic                       tail_due;
  logic                       header_sent;
  logic                       emit_free;
  logic                       emit_header;
  logic                       emit_tail;
  logic                       emit_word;
  logic                       emit_final;
  logic                       rows_arrived;      // every row of the slot is in a buffer
  logic [WORD_W-1:0]          emit_data;

  // Reads go out only while the buffer has room for them and every read already in flight.
  assign word_rows_done = word_row_next == STATE_C_ROW + 9'd1;
  assign issue_tail = engine_busy && tail_row_next != 8'd128
                      && ({1'b0, tail_count} + {1'b0, tail_flight}) < 3'(TAIL_DEPTH)
                      && (tail_count == 2'd0 && tail_flight == 2'd0 || word_rows_done
                          || ({1'b0, word_count} + {1'b0, word_flight}) >= 4'(WORD_DEPTH));
  assign issue_word = engine_busy && !word_rows_done && !issue_tail
                      && ({1'b0, word_count} + {1'b0, word_flight}) < 4'(WORD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_rd_en <= 1'b0;
      flight_valid <= '0;
      flight_tail <= '0;
    end else begin
      store_rd_en <= issue_word || issue_tail;
      flight_valid <= {flight_valid[FLIGHT-2:0], issue_word || issue_tail};
      flight_tail <= {flight_tail[FLIGHT-2:0], issue_tail};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_word || issue_tail) begin
      store_rd_slot <= engine_slot;
      store_rd_row <= issue_tail ? TAIL_ROW0 + 9'(tail_row_next) : word_row_next;
    end
  end

  // Rows in flight: counted from the issue to the cycle the data enters a buffer.
  logic arrive;
  logic arrive_tail;

  assign arrive = flight_valid[FLIGHT-1];
  assign arrive_tail = flight_tail[FLIGHT-1];

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (store_rd_valid == arrive);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_flight <= '0;
      tail_flight <= '0;
    end else begin
      word_flight <= word_flight + 3'(issue_word) - 3'(arrive && !arrive_tail);
      tail_flight <= tail_flight + 2'(issue_tail) - 2'(arrive && arrive_tail);
    end
  end

  // BUFFER FILL AND DRAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_tail <= '0;
      tail_tail <= '0;
    end else if (arrive) begin
      if (arrive_tail)
        tail_tail <= !tail_tail;
      else
        word_tail <= (word_tail == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_tail + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && arrive_tail)
      tail_buffer[tail_tail] <= store_rd_data[127:0];
    if (arrive && !arrive_tail)
      word_buffer[word_tail] <= store_rd_data;
  end

  // A row is used up by its odd word, by word 726, which is alone, and by state words B and C.
  logic word_row_used;

  assign word_row_used = (word_index[0] && word_index != 10'd727) || word_index == 10'd726 || word_index == 10'd728;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_head <= '0;
      tail_head <= 1'b0;
      word_count <= '0;
      tail_count <= '0;
    end else begin
      if (emit_word && word_row_used)
        word_head <= (word_head == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_head + 3'd1;
      if (emit_tail)
        tail_head <= !tail_head;
      word_count <= word_count + 3'(arrive && !arrive_tail) - 3'(emit_word && word_row_used);
      tail_count <= tail_count + 2'(arrive && arrive_tail) - 2'(emit_tail);
    end
  end

  // WORD SEQUENCE
  // Five probability words, then one tail word, until the tail is done. The state words
  // come last in the order A, B, C, and state word A carries the store error flag in bit 127.
  // Row 493 is read after the row of A, so A waits until that read is back and its flag counted.
  logic [246:0] head_row;
  logic [127:0] state_word_a;

  assign head_row = word_buffer[word_head];
  assign tail_due = tail_index != 8'd128 && spacing == 3'(TAIL_SPACING);
  assign emit_header = engine_busy && !header_sent && emit_free;
  assign emit_tail = engine_busy && header_sent && emit_free && tail_due && tail_count != 2'd0;
  assign rows_arrived = word_rows_done && word_flight == 3'd0;
  assign emit_word = engine_busy && header_sent && emit_free && !tail_due && word_count != 3'd0
                     && (word_index != 10'd727 || rows_arrived);
  assign emit_final = emit_word && word_index == 10'd729;
  assign state_word_a = {engine_error, 8'd0, head_row[118:0]};

  always_comb begin
    emit_data = '0;
    if (emit_tail)
      emit_data = tail_buffer[tail_head];
    else if (word_index == 10'd727)
      emit_data = state_word_a;
    else if (word_index == 10'd728)
      emit_data = head_row[246:119];
    else if (word_index == 10'd729)
      emit_data = head_row[127:0];
    else if (word_index[0])
      emit_data = {7'd0, head_row[2*PROB_HALF-1:PROB_HALF]};
    else
      emit_data = {7'd0, head_row[PROB_HALF-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_busy <= 1'b0;
    else if (cmd_valid && cmd_ready && cmd_op == RESTORE_OP_HEAD)
      engine_busy <= 1'b1;
    else if (emit_final)
      engine_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready && cmd_op == RESTORE_OP_HEAD) begin
      engine_part <= cmd_part;
      engine_stream <= cmd_stream;
      engine_slot <= cmd_slot;
      engine_error <= 1'b0;
      header_sent <= 1'b0;
      word_row_next <= '0;
      tail_row_next <= '0;
      word_index <= '0;
      word_row <= '0;
      word_pair <= '0;
      spacing <= '0;
      tail_index <= '0;
    end else begin
      if (arrive && store_rd_uncorrectable)
        engine_error <= 1'b1;
      if (emit_header)
        header_sent <= 1'b1;
      if (issue_word)
        word_row_next <= (word_row_next == LAST_PROB_ROW) ? STATE_ROW : word_row_next + 9'd1;
      if (issue_tail)
        tail_row_next <= tail_row_next + 8'd1;
      if (emit_word) begin
        word_index <= word_index + 10'd1;
        word_pair <= (word_pair == 2'd2) ? 2'd0 : word_pair + 2'd1;
        if (word_pair == 2'd2)
          word_row <= word_row + 8'd1;
        if (tail_index != 8'd128)
          spacing <= spacing + 3'd1;
      end
      if (emit_tail) begin
        tail_index <= tail_index + 8'd1;
        spacing <= '0;
      end
    end
  end

  // The dictionary size for HEAD is kept from the command.
  logic [31:0] head_dict;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready && cmd_op == RESTORE_OP_HEAD)
      head_dict <= cmd_dict;
  end

  // ===========================================================================
  // EMIT REGISTER
  // ===========================================================================
  // Each word that the engine emits is held one cycle in the emit register and
  // pushed from there into its link's queue. The engine's choice of word and its
  // read of the row buffers then end at registers beside the engine, and the
  // queues' write enables come from registers, not from that choice.
  logic                       emit_q_valid;
  logic [1:0]                 emit_q_part;
  logic [1:0]                 emit_q_op;
  logic [STREAM_W-1:0]        emit_q_stream;
  logic [LINK_ADDR_W-1:0]     emit_q_addr;
  logic                       emit_q_last;
  logic [WORD_W-1:0]          emit_q_data;
  logic                       emit_any;

  assign emit_any = emit_header || emit_tail || emit_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q_valid <= 1'b0;
      restored_valid <= 1'b0;
    end else begin
      emit_q_valid <= emit_any;
      restored_valid <= emit_q_valid && emit_q_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_any) begin
      emit_q_part <= engine_part;
      emit_q_op <= emit_header ? RESTORE_OP_HEAD : RESTORE_OP_DATA;
      emit_q_stream <= engine_stream;
      emit_q_addr <= emit_tail ? {1'b1, 3'd0, tail_index[6:0]} : {1'b0, word_row, word_pair};
      emit_q_last <= emit_final;
      emit_q_data <= emit_header ? WORD_W'(head_dict) : emit_data;
    end
  end

  always_ff @(posedge clk) begin
    restored_part <= emit_q_part;
  end

  // ===========================================================================
  // RESTORE LINK QUEUES
  // ===========================================================================
  // The scheduler's NEW and SWITCH share a link with the engine's HEAD and DATA. The
  // scheduler never sends NEW or SWITCH to a partition whose spare is being restored,
  // nor while the emit register still holds a word for that partition.
  // Each link sends from a three-entry queue. The engine may emit when its link's
  // registered count, with the word in the emit register, leaves a free entry for the
  // word it emits, which enters the queue one cycle later. The partition's ready is not
  // counted: it arrives from across the die late in the cycle and drives only the count
  // and head flops. With the partition taking a word each cycle the count stays at one,
  // so the engine emits every cycle.
  localparam int LINK_DEPTH = 3;

  logic [PARTS-1:0][1:0]                  link_count;
  logic [PARTS-1:0][1:0]                  link_head;
  logic [PARTS-1:0][LINK_DEPTH-1:0][1:0]             link_op;
  logic [PARTS-1:0][LINK_DEPTH-1:0][LANE_W-1:0]      link_lane;
  logic [PARTS-1:0][LINK_DEPTH-1:0][STREAM_W-1:0]    link_stream;
  logic [PARTS-1:0][LINK_DEPTH-1:0][LINK_ADDR_W-1:0] link_addr;
  logic [PARTS-1:0][LINK_DEPTH-1:0]                  link_last;
  logic [PARTS-1:0][LINK_DEPTH-1:0][WORD_W-1:0]      link_data;
  logic                                   cmd_link_free;

  assign emit_free = ({1'b0, link_count[engine_part]}
                      + 3'(emit_q_valid && emit_q_part == engine_part)) < 3'(LINK_DEPTH);
  assign cmd_link_free = link_count[cmd_part] != 2'(LINK_DEPTH)
                         && !(engine_busy && engine_part == cmd_part)
                         && !(emit_q_valid && emit_q_part == cmd_part);
  assign cmd_ready = cmd_link_free && !(cmd_op == RESTORE_OP_HEAD && engine_busy);

  for (genvar p = 0; p < PARTS; p++) begin : g_restore_link
    logic command_here;
    logic engine_here;
    logic push;
    logic pop;
    logic [1:0] slot;
    logic [2:0] slot_sum;

    assign command_here = cmd_valid && cmd_ready && cmd_part == 2'(p) && cmd_op != RESTORE_OP_HEAD;
    assign engine_here = emit_q_valid && emit_q_part == 2'(p);
    assign push = command_here || engine_here;
    assign pop = restore_valid[p] && restore_ready[p];
    assign slot_sum = {1'b0, link_head[p]} + {1'b0, link_count[p]};
    assign slot = (slot_sum >= 3'(LINK_DEPTH)) ? 2'(slot_sum - 3'(LINK_DEPTH)) : slot_sum[1:0];

    // The engine's rule for emitting leaves an entry free for the emit register's word.
    always_ff @(posedge clk) begin
      if (rst_n)
        assert (!(push && !pop && link_count[p] == 2'(LINK_DEPTH)));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_count[p] <= '0;
        link_head[p] <= '0;
      end else begin
        link_count[p] <= link_count[p] + 2'(push) - 2'(pop);
        if (pop)
          link_head[p] <= (link_head[p] == 2'(LINK_DEPTH - 1)) ? 2'd0 : link_head[p] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (command_here) begin
        link_op[p][slot] <= cmd_op;
        link_lane[p][slot] <= cmd_lane;
        link_stream[p][slot] <= cmd_stream;
        link_addr[p][slot] <= '0;
        link_last[p][slot] <= 1'b0;
        link_data[p][slot] <= WORD_W'(cmd_dict);
      end else if (engine_here) begin
        link_op[p][slot] <= emit_q_op;
        link_lane[p][slot] <= '0;
        link_stream[p][slot] <= emit_q_stream;
        link_addr[p][slot] <= emit_q_addr;
        link_last[p][slot] <= emit_q_last;
        link_data[p][slot] <= emit_q_data;
      end
    end

    assign restore_valid[p] = link_count[p] != 2'd0;
    assign restore_op[p] = link_op[p][link_head[p]];
    assign restore_lane[p] = link_lane[p][link_head[p]];
    assign restore_stream[p] = link_stream[p][link_head[p]];
    assign restore_addr[p] = link_addr[p][link_head[p]];
    assign restore_last[p] = link_last[p][link_head[p]];
    assign restore_data[p] = link_data[p][link_head[p]];
  end

  // ===========================================================================
  // SPILL
  // ===========================================================================
  // Two-entry queue per link, so that a spill runs at one word per cycle with a registered ready.
  // Behind each queue's head stand two registers of that link's own: the event register,
  // which sends a control message to the scheduler from flops, and the row stage, which
  // holds a completed store row until the write arbiter takes it. The arbiter and the
  // store's write registers then see only flops of the stages, and the head's decode ends
  // at the stage beside its queue.
  logic [PARTS-1:0][1:0]                 queue_count;
  logic [PARTS-1:0][1:0][1:0]            queue_op;
  logic [PARTS-1:0][1:0][LANE_W-1:0]     queue_lane;
  logic [PARTS-1:0][1:0][STREAM_W-1:0]   queue_stream;
  logic [PARTS-1:0][1:0][LINK_ADDR_W-1:0] queue_addr;
  logic [PARTS-1:0][1:0]                 queue_last;
  logic [PARTS-1:0][1:0][WORD_W-1:0]     queue_data;
  logic [PARTS-1:0]                      queue_head;
  logic [PARTS-1:0]                      queue_pop;
  logic [PARTS-1:0][2:0]                 target_slot;   // slot reserved at SWITCH
  logic [PARTS-1:0][PROB_HALF-1:0]       half_word;

  // Classification of each head word
  logic [PARTS-1:0]                      head_valid;
  logic [PARTS-1:0]                      head_data_word;
  logic [PARTS-1:0][9:0]                 head_index;    // 3 * row + pair
  logic [PARTS-1:0]                      head_writes;   // completes a store row
  logic [PARTS-1:0][8:0]                 spill_row;
  logic [PARTS-1:0][246:0]               spill_row_data;
  logic [PARTS-1:0]                      write_grant;

  // Event registers
  logic [PARTS-1:0]                      event_load;
  logic [PARTS-1:0]                      event_held;

  // Row stages
  logic [PARTS-1:0]                      stage_load;
  logic [PARTS-1:0]                      stage_valid;
  logic [PARTS-1:0][8:0]                 stage_row;
  logic [PARTS-1:0][246:0]               stage_data;
  logic [PARTS-1:0]                      stage_last;

  for (genvar p = 0; p < PARTS; p++) begin : g_spill
    logic                   push;
    logic [WORD_W-1:0]      word;
    logic [LINK_ADDR_W-1:0] addr;
    logic                   is_tail;

    assign spill_ready[p] = queue_count[p] != 2'd2;
    assign push = spill_valid[p] && spill_ready[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[p] <= '0;
        queue_head[p] <= 1'b0;
      end else begin
        queue_count[p] <= queue_count[p] + 2'(push) - 2'(queue_pop[p]);
        if (queue_pop[p])
          queue_head[p] <= !queue_head[p];
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue_op[p][queue_head[p] ^ queue_count[p][0]] <= spill_op[p];
        queue_lane[p][queue_head[p] ^ queue_count[p][0]] <= spill_lane[p];
        queue_stream[p][queue_head[p] ^ queue_count[p][0]] <= spill_stream[p];
        queue_addr[p][queue_head[p] ^ queue_count[p][0]] <= spill_addr[p];
        queue_last[p][queue_head[p] ^ queue_count[p][0]] <= spill_last[p];
        queue_data[p][queue_head[p] ^ queue_count[p][0]] <= spill_data[p];
      end
    end

    // Head word and its row
    assign word = queue_data[p][queue_head[p]];
    assign addr = queue_addr[p][queue_head[p]];
    assign is_tail = addr[10];
    assign head_valid[p] = queue_count[p] != 2'd0;
    assign head_data_word[p] = queue_op[p][queue_head[p]] == SPILL_OP_DATA;
    assign head_index[p] = {addr[9:2], 1'b0} + {2'd0, addr[9:2]} + {8'd0, addr[1:0]};

    always_comb begin
      head_writes[p] = 1'b1;
      spill_row[p] = 9'(head_index[p][9:1]);
      spill_row_data[p] = {126'd0, word[PROB_HALF-1:0]};
      if (is_tail) begin
        spill_row[p] = TAIL_ROW0 + 9'(addr[6:0]);
        spill_row_data[p] = {119'd0, word};
      end else if (head_index[p] == 10'd729) begin
        spill_row[p] = STATE_C_ROW;
        spill_row_data[p] = {119'd0, word};
      end else if (head_index[p] == 10'd728) begin
        spill_row[p] = STATE_ROW;
        spill_row_data[p] = {word, half_word[p][118:0]};
      end else if (head_index[p] == 10'd727) begin
        head_writes[p] = 1'b0;
      end else if (head_index[p] == 10'd726) begin
        spill_row[p] = LAST_PROB_ROW;
      end else if (head_index[p][0]) begin
        spill_row_data[p] = {5'd0, word[PROB_HALF-1:0], half_word[p]};
      end else begin
        head_writes[p] = 1'b0;
      end
    end

    // A control message moves from the head into the event register when that is empty,
    // and the queue waits while it is held, so the scheduler sees the link's messages and
    // rows in the order the partition sent them. First halves of a row are kept here; a
    // full row moves into the row stage when the stage is empty or being written.
    assign event_load[p] = head_valid[p] && !head_data_word[p] && !event_held[p];
    assign stage_load[p] = head_valid[p] && head_data_word[p] && head_writes[p] && !event_held[p]
                           && (!stage_valid[p] || write_grant[p]);
    assign queue_pop[p] = event_load[p]
                          || (head_valid[p] && head_data_word[p] && !event_held[p]
                              && (!head_writes[p] || stage_load[p]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_held[p] <= 1'b0;
        stage_valid[p] <= 1'b0;
      end else begin
        // Cleared only while held: the scheduler's ready is unknown after a core reset alone,
        // and as a clock gate's enable it left this flop unknown in the top netlist.
        if (event_load[p])
          event_held[p] <= 1'b1;
        else if (event_held[p] && event_ready[p])
          event_held[p] <= 1'b0;
        if (stage_load[p])
          stage_valid[p] <= 1'b1;
        else if (write_grant[p])
          stage_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (event_load[p]) begin
        event_op[p] <= queue_op[p][queue_head[p]];
        event_lane[p] <= queue_lane[p][queue_head[p]];
        event_stream[p] <= queue_stream[p][queue_head[p]];
        event_data[p] <= word[97:0];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_load[p]) begin
        stage_row[p] <= spill_row[p];
        stage_data[p] <= spill_row_data[p];
        stage_last[p] <= queue_last[p][queue_head[p]];
      end
    end

    assign event_valid[p] = event_held[p];

    always_ff @(posedge clk) begin
      if (head_valid[p] && head_data_word[p] && !head_writes[p] && !event_held[p])
        half_word[p] <= word[PROB_HALF-1:0];
    end

    always_ff @(posedge clk) begin
      if (cmd_valid && cmd_ready && cmd_op == RESTORE_OP_SWITCH && cmd_part == 2'(p))
        target_slot[p] <= cmd_slot;
    end
  end

  // STORE WRITE ARBITER
  // Round robin over the row stages.
  logic [1:0] write_turn;
  logic [1:0] write_pick;
  logic       write_found;

  always_comb begin
    write_pick = write_turn;
    write_found = 1'b0;
    for (int k = PARTS - 1; k >= 0; k--) begin
      if (stage_valid[2'(write_turn + 2'(k))]) begin
        write_pick = 2'(write_turn + 2'(k));
        write_found = 1'b1;
      end
    end
  end

  always_comb begin
    write_grant = '0;
    if (write_found)
      write_grant[write_pick] = 1'b1;
  end

  // The final row's pulse waits until the row is in its macro.
  logic [2:0]       spilled_delay;
  logic [2:0][1:0]  spilled_delay_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= '0;
      store_wr_en <= 1'b0;
      spilled_delay <= '0;
    end else begin
      store_wr_en <= write_found;
      if (write_found)
        write_turn <= write_pick + 2'd1;
      spilled_delay <= {spilled_delay[1:0], write_found && stage_last[write_pick]};
    end
  end

  always_ff @(posedge clk) begin
    spilled_delay_part <= {spilled_delay_part[1:0], write_pick};
    if (write_found) begin
      store_wr_slot <= target_slot[write_pick];
      store_wr_row <= stage_row[write_pick];
      store_wr_data <= stage_data[write_pick];
    end
  end

  assign spilled_valid = spilled_delay[2];
  assign spilled_part = spilled_delay_part[2];

endmodule
