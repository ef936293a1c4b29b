// Stream scheduler: stream table, spare and slot bookkeeping, and the partitions' commands.
module lzd_sched
  import lzd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // DMA COMMANDS
  output logic                                  cmd_valid,
  input  logic                                  cmd_ready,
  output logic [1:0]                            cmd_part,
  output logic [1:0]                            cmd_op,
  output logic [LANE_W-1:0]                     cmd_lane,
  output logic [STREAM_W-1:0]                   cmd_stream,
  output logic [31:0]                           cmd_dict,
  output logic [2:0]                            cmd_slot,

  // CONTROL MESSAGES OF THE SPILL LINKS
  input  logic [PARTS-1:0]                      event_valid,
  output logic [PARTS-1:0]                      event_ready,
  input  logic [PARTS-1:0][1:0]                 event_op,
  input  logic [PARTS-1:0][LANE_W-1:0]          event_lane,
  input  logic [PARTS-1:0][STREAM_W-1:0]        event_stream,
  input  logic [PARTS-1:0][97:0]                event_data,

  // TRANSFER ENDS
  input  logic                                  spilled_valid,
  input  logic [1:0]                            spilled_part,
  input  logic                                  restored_valid,
  input  logic [1:0]                            restored_part,

  // TOKEN MERGER
  input  logic [PARTS-1:0]                      part_drained,

  // INPUT DISTRIBUTOR
  input  logic [PARTS-1:0][LANES-1:0]           lane_input_open,

  // REGISTERS
  output logic [5:0]                            streams_in_progress,
  output logic                                  restore_done,
  output logic [15:0]                           restore_cycles,
  output logic [STREAMS-1:0][3:0]               desc_status,
  input  logic                                  desc_valid,
  output logic                                  desc_ready,
  input  logic [STREAM_W-1:0]                   desc_stream,
  input  logic                                  desc_dict,
  input  logic [31:0]                           desc_data,
  output logic                                  report_valid,
  input  logic                                  report_ready,
  output logic [STREAM_W-1:0]                   report_stream,
  output logic [1:0]                            report_status,
  output logic [POS_W-1:0]                      report_offset,
  output logic [POS_W-1:0]                      report_position
);

  localparam int SLOTS_IN_STORE = 8;
  localparam int STREAM_LIMIT = PARTS * SETS + SLOTS_IN_STORE - PARTS;   // one slot held per partition

  // STREAM STATES
  localparam logic [2:0] STREAM_IDLE = 3'd0;
  localparam logic [2:0] STREAM_WAITING = 3'd1;
  localparam logic [2:0] STREAM_ACTIVE = 3'd2;
  localparam logic [2:0] STREAM_STORED = 3'd3;
  localparam logic [2:0] STREAM_ENDED = 3'd4;

  // TABLE EVENTS
  localparam logic [2:0] EVENT_ENABLE = 3'd0;
  localparam logic [2:0] EVENT_DISABLE = 3'd1;
  localparam logic [2:0] EVENT_DICT = 3'd2;
  localparam logic [2:0] EVENT_START = 3'd3;
  localparam logic [2:0] EVENT_STORE = 3'd4;
  localparam logic [2:0] EVENT_RESTORE = 3'd5;
  localparam logic [2:0] EVENT_FINISH = 3'd6;

  // SPARE STATES
  localparam logic [2:0] SPARE_EMPTY = 3'd0;
  localparam logic [2:0] SPARE_PREPARING = 3'd1;
  localparam logic [2:0] SPARE_READY = 3'd2;
  localparam logic [2:0] SPARE_SWITCHING = 3'd3;
  localparam logic [2:0] SPARE_SPILLING = 3'd4;

  // SLOT STATES
  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_HELD = 3'd1;
  localparam logic [2:0] SLOT_RESERVED = 3'd2;
  localparam logic [2:0] SLOT_FILLING = 3'd3;
  localparam logic [2:0] SLOT_STORED = 3'd4;
  localparam logic [2:0] SLOT_DRAINING = 3'd5;

  // ===========================================================================
  // STREAM TABLE PIPELINE
  // ===========================================================================
  // Entry: [31:0] dictionary size, [34:32] state, [37:35] partition or slot.
  typedef struct packed {
    logic [2:0]  place;
    logic [2:0]  state;
    logic [31:0] dict;
  } entry_t;

  logic                 event_enter;
  logic [STREAM_W-1:0]  event_enter_stream;
  logic [2:0]           event_enter_kind;
  logic [31:0]          event_enter_arg;

  logic                 read_valid;
  logic [STREAM_W-1:0]  read_stream;
  logic [2:0]           read_kind;
  logic [31:0]          read_arg;
  logic                 compute_valid;
  logic [STREAM_W-1:0]  compute_stream;
  logic [2:0]           compute_kind;
  logic [31:0]          compute_arg;
  logic                 write_valid;
  logic [STREAM_W-1:0]  write_stream;
  entry_t               write_entry;
  logic                 written_valid;
  logic [STREAM_W-1:0]  written_stream;
  entry_t               written_entry;
  logic [STREAMS-1:0]   entry_valid;        // cleared by reset, so that old macro contents read idle
  logic [63:0]          table_rdata;
  entry_t               merged;
  entry_t               result;

  lzd_sram_64x64_2p u_table (
    .clk     (clk),
    .rd_en   (read_valid),
    .rd_addr (read_stream),
    .rd_data (table_rdata),
    .wr_en   (write_valid),
    .wr_addr (write_stream),
    .wr_data ({26'd0, write_entry})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
      entry_valid <= '0;
    end else begin
      read_valid <= event_enter;
      compute_valid <= read_valid;
      write_valid <= compute_valid;
      written_valid <= write_valid;
      if (write_valid)
        entry_valid[write_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_stream <= event_enter_stream;
    read_kind <= event_enter_kind;
    read_arg <= event_enter_arg;
    compute_stream <= read_stream;
    compute_kind <= read_kind;
    compute_arg <= read_arg;
    write_stream <= compute_stream;
    write_entry <= result;
    written_stream <= write_stream;
    written_entry <= write_entry;
  end

  // BYPASS AND UPDATE
  // The register file returns the old row when it is written at the edge that latches the
  // read address, so the entry written at the last edge is taken from the written stage.
  always_comb begin
    if (write_valid && write_stream == compute_stream)
      merged = write_entry;
    else if (written_valid && written_stream == compute_stream)
      merged = written_entry;
    else if (entry_valid[compute_stream])
      merged = table_rdata[37:0];
    else
      merged = '0;
  end

  always_comb begin
    result = merged;
    case (compute_kind)
      EVENT_ENABLE:
        if (merged.state == STREAM_IDLE || merged.state == STREAM_ENDED)
          result.state = STREAM_WAITING;
      EVENT_DISABLE:
        if (merged.state == STREAM_WAITING)
          result.state = STREAM_IDLE;
      EVENT_DICT:
        if (merged.state == STREAM_IDLE || merged.state == STREAM_ENDED)
          result.dict = compute_arg;
      EVENT_START:
        if (merged.state == STREAM_WAITING) begin
          result.state = STREAM_ACTIVE;
          result.place = compute_arg[2:0];
        end
      EVENT_STORE:
        if (merged.state == STREAM_ACTIVE) begin
          result.state = STREAM_STORED;
          result.place = compute_arg[2:0];
        end
      EVENT_RESTORE:
        if (merged.state == STREAM_STORED) begin
          result.state = STREAM_ACTIVE;
          result.place = compute_arg[2:0];
        end
      EVENT_FINISH:
        if (merged.state == STREAM_ACTIVE)
          result.state = STREAM_ENDED;
      default:
        result = merged;
    endcase
  end

  // STATE COPY FOR THE RING AND THE SCHEDULER
  logic [STREAMS-1:0][2:0] stream_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_state <= '0;
    end else if (compute_valid) begin
      stream_state[compute_stream] <= result.state;
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      desc_status[s][3:1] = stream_state[s];
      desc_status[s][0] = stream_state[s] == STREAM_WAITING || stream_state[s] == STREAM_ACTIVE
                          || stream_state[s] == STREAM_STORED;
    end
  end

  // ===========================================================================
  // BOOKKEEPING
  // ===========================================================================
  logic [PARTS-1:0][2:0]              spare_state;
  logic [PARTS-1:0][STREAM_W-1:0]     spare_stream;
  logic [PARTS-1:0][LANE_W-1:0]       switch_lane;
  logic [PARTS-1:0]                   switch_reserved;
  logic [PARTS-1:0][2:0]              switch_slot;
  logic [PARTS-1:0]                   switch_was_held;
  logic [PARTS-1:0][LANES-1:0]        lane_busy;
  logic [PARTS-1:0][LANES-1:0][STREAM_W-1:0] lane_stream;
  logic [SLOTS_IN_STORE-1:0][2:0]     slot_state;
  logic [SLOTS_IN_STORE-1:0][STREAM_W-1:0] slot_stream;
  logic [SLOTS_IN_STORE-1:0][1:0]     slot_owner;         // holding or spilling partition
  logic [SLOTS_IN_STORE-1:0]          slot_drained;       // its stream's beats have left the merger
  logic [PARTS-1:0]                   spilled_pending;
  logic                               restored_pending;
  logic [1:0]                         restored_pending_part;
  logic                               restore_active;     // the DMA's restore engine is busy
  logic [2:0]                         restore_slot;
  logic [PARTS-1:0]                   restore_timing;     // a restore into the partition is being timed
  logic [PARTS-1:0][15:0]             restore_counter;
  logic [5:0]                         in_progress;

  assign streams_in_progress = in_progress;

  // AGES OF LANES AND STORED STREAMS
  // Ages count ticks of 1,024 cycles, so an age of n ticks means between n - 1 and n times
  // 1,024 cycles.
  localparam logic [5:0] AGE_SLICE = 6'd3;          // short slice
  localparam logic [5:0] AGE_LONG = 6'd63;          // long slice
  localparam logic [4:0] AGE_STORED = 5'd16;        // wait in the store

  logic [9:0]                         tick_clock;
  logic                               tick;
  logic [PARTS-1:0][LANES-1:0][5:0]   lane_age;           // since the lane's stream came in
  logic [SLOTS_IN_STORE-1:0][4:0]     slot_age;           // since the slot's spill began
  logic [PARTS-1:0][LANE_W-1:0]       oldest_lane_now;
  logic [PARTS-1:0][5:0]              oldest_age_now;
  logic [PARTS-1:0][LANE_W-1:0]       oldest_lane;        // pushable lane of the partition held longest
  logic [PARTS-1:0][LANES-1:0]        input_open;
  logic [PARTS-1:0][LANES-1:0]        pushable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_clock <= '0;
      tick <= 1'b0;
    end else begin
      tick_clock <= tick_clock + 10'd1;
      tick <= &tick_clock;
    end
  end

  // A lane that waits on an input answer is not pushed out, because its switch would wait as long as
  // the source holds the answer. The distributor's flags come from the west edge and are registered first.
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_open <= '0;
    else
      input_open <= lane_input_open;
  end

  assign pushable = lane_busy & ~input_open;

  always_comb begin
    oldest_lane_now = '0;
    oldest_age_now = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (pushable[p][l] && lane_age[p][l] >= oldest_age_now[p]) begin
          oldest_lane_now[p] = LANE_W'(l);
          oldest_age_now[p] = lane_age[p][l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    oldest_lane <= oldest_lane_now;
  end

  // SLOT VIEWS
  logic [PARTS-1:0]                   part_holds;
  logic [PARTS-1:0][2:0]              part_held_slot;
  logic                               free_found;
  logic [2:0]                         free_slot;
  logic                               stored_found;
  logic [2:0]                         stored_slot;
  logic                               aged_found;         // a stored stream has waited long

  always_comb begin
    part_holds = '0;
    part_held_slot = '0;
    free_found = 1'b0;
    free_slot = '0;
    stored_found = 1'b0;
    stored_slot = '0;
    aged_found = 1'b0;
    for (int k = SLOTS_IN_STORE - 1; k >= 0; k--) begin
      if (slot_state[k] == SLOT_HELD) begin
        part_holds[slot_owner[k]] = 1'b1;
        part_held_slot[slot_owner[k]] = 3'(k);
      end
      if (slot_state[k] == SLOT_FREE) begin
        free_found = 1'b1;
        free_slot = 3'(k);
      end
      if (slot_state[k] == SLOT_STORED && slot_drained[k]
          && (slot_age[k] == AGE_STORED || !aged_found)) begin
        stored_found = 1'b1;
        stored_slot = 3'(k);
        aged_found = slot_age[k] == AGE_STORED;
      end
    end
  end

  // WAITING STREAM, ROUND ROBIN
  // The pick is registered. The controller lets the table settle before it uses it.
  logic [STREAM_W-1:0]  waiting_turn;
  logic                 waiting_found;
  logic [STREAM_W-1:0]  waiting_pick;
  logic [STREAMS-1:0]   waiting;

  // ENDED STREAMS
  // A stream number that ended on a partition starts again only once that partition's drained
  // flag has been seen set since the END. Its final beat can still wait in a band slice or the
  // merger while the copy unit holds m_axis_tready low, and a new stream of the same number on
  // another partition could otherwise overtake it. The END comes through the spill link and the
  // DMA's queue, later than the flag's two registers, so a flag seen after it is fresh.
  logic [STREAMS-1:0]             end_hold;
  logic [STREAMS-1:0][1:0]        end_part;

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      waiting[s] = stream_state[s] == STREAM_WAITING && !end_hold[s];
  end

  logic                 found_late;
  logic                 found_early;
  logic [STREAM_W-1:0]  pick_late;
  logic [STREAM_W-1:0]  pick_early;

  always_comb begin
    found_late = 1'b0;
    found_early = 1'b0;
    pick_late = '0;
    pick_early = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (waiting[s]) begin
        found_early = 1'b1;
        pick_early = STREAM_W'(s);
        if (STREAM_W'(s) >= waiting_turn) begin
          found_late = 1'b1;
          pick_late = STREAM_W'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    waiting_found <= found_early;
    waiting_pick <= found_late ? pick_late : pick_early;
  end

  // ===========================================================================
  // CONTROLLER
  // ===========================================================================
  // One action at a time: an action may send one table event and one command, and the
  // controller waits until the table and the waiting pick have settled before the next.
  localparam logic [1:0] CONTROL_IDLE = 2'd0;
  localparam logic [1:0] CONTROL_SETTLE = 2'd1;
  localparam logic [1:0] CONTROL_COMMAND = 2'd2;

  logic [1:0]           control;
  logic [2:0]           settle_count;
  logic                 command_waits_dict;  // command takes the dictionary size from the table

  // ACTION CHOICE
  logic                 choose_spilled;
  logic [1:0]           spilled_choice;
  logic                 choose_event;
  logic [1:0]           event_choice;
  logic                 choose_restore;
  logic                 choose_new;
  logic                 choose_switch;
  logic [1:0]           empty_part;
  logic                 empty_found;
  logic [1:0]           new_part;
  logic                 new_found;
  logic [1:0]           ready_part;
  logic                 ready_found;
  logic [LANE_W-1:0]    idle_lane;
  logic                 idle_found;
  logic [1:0]           part_turn;
  logic [PARTS-1:0]     part_idle;           // a lane of the partition has no stream

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      part_idle[p] = !(&lane_busy[p]);
  end

  // PUSH-OUT RULE
  // A ready spare waits for a lane to end, because a push-out leaves the partition without a
  // ready spare for thousands of cycles. It pushes out the lane held longest only to admit a
  // waiting stream after the short slice, or after the long slice.
  logic [2:0]           pushes_pending;      // push-outs not yet spilled
  logic                 admit;               // a push-out may start a waiting stream
  logic [PARTS-1:0]     part_due;            // the partition's oldest lane may be pushed out
  logic [PARTS-1:0]     part_push;

  // A spare that is empty or about to be, because it takes an idle lane, claims the next new
  // stream first.
  always_comb begin
    pushes_pending = '0;
    admit = waiting_found;
    for (int p = 0; p < PARTS; p++) begin
      if (spare_state[p] == SPARE_EMPTY || spare_state[p] == SPARE_READY && part_idle[p]
          || spare_state[p] == SPARE_SWITCHING && !switch_reserved[p])
        admit = 1'b0;
      if (spare_state[p] == SPARE_SPILLING || spare_state[p] == SPARE_SWITCHING && switch_reserved[p])
        pushes_pending = pushes_pending + 3'd1;
    end
    admit = admit && in_progress + 6'(pushes_pending) < 6'(STREAM_LIMIT);
  end

  // Registered for timing, with the oldest lane. Every action is followed by settle cycles,
  // and a lane that has just switched belongs to a spare that is no longer ready, so the lag
  // of one cycle never lets a second or a wrong push-out through. The slot check stays direct.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_due <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++)
        part_due[p] <= pushable[p][oldest_lane_now[p]]
                       && (admit && oldest_age_now[p] >= AGE_SLICE || oldest_age_now[p] == AGE_LONG);
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      part_push[p] = part_due[p] && (part_holds[p] || free_found);
  end

  always_comb begin
    choose_spilled = 1'b0;
    spilled_choice = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (spilled_pending[p]) begin
        choose_spilled = 1'b1;
        spilled_choice = 2'(p);
      end
    end

    // A waiting END is skipped while the report queue is full, so its lane keeps its set.
    choose_event = 1'b0;
    event_choice = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (event_valid[p] && (event_op[p] != SPILL_OP_END || report_ready && !report_valid)) begin
        choose_event = 1'b1;
        event_choice = 2'(p);
      end
    end

    empty_found = 1'b0;
    empty_part = '0;
    new_found = 1'b0;
    new_part = '0;
    ready_found = 1'b0;
    ready_part = '0;
    for (int k = PARTS - 1; k >= 0; k--) begin
      if (spare_state[2'(part_turn + 2'(k))] == SPARE_EMPTY) begin
        empty_found = 1'b1;
        empty_part = 2'(part_turn + 2'(k));
        if (part_holds[2'(part_turn + 2'(k))] || free_found) begin
          new_found = 1'b1;
          new_part = 2'(part_turn + 2'(k));
        end
      end
      if (spare_state[2'(part_turn + 2'(k))] == SPARE_READY
          && (part_idle[2'(part_turn + 2'(k))] || part_push[2'(part_turn + 2'(k))])) begin
        ready_found = 1'b1;
        ready_part = 2'(part_turn + 2'(k));
      end
    end

    // Partitions with an idle lane go first
    for (int k = PARTS - 1; k >= 0; k--) begin
      if (part_idle[2'(part_turn + 2'(k))]) begin
        if (spare_state[2'(part_turn + 2'(k))] == SPARE_EMPTY) begin
          empty_part = 2'(part_turn + 2'(k));
          if (part_holds[2'(part_turn + 2'(k))] || free_found)
            new_part = 2'(part_turn + 2'(k));
        end
        if (spare_state[2'(part_turn + 2'(k))] == SPARE_READY)
          ready_part = 2'(part_turn + 2'(k));
      end
    end

    idle_found = 1'b0;
    idle_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!lane_busy[ready_part][l]) begin
        idle_found = 1'b1;
        idle_lane = LANE_W'(l);
      end
    end

    choose_new = new_found && waiting_found && in_progress < 6'(STREAM_LIMIT);

    // A new stream is ready in a third of a restore's time, so it goes before a stored stream
    // unless that one has waited its age limit.
    choose_restore = empty_found && stored_found && !restore_active && (aged_found || !choose_new);
    choose_switch = ready_found;
  end

  // EVENT FIELDS
  logic [1:0]           event_kind_op;
  logic [LANE_W-1:0]    event_kind_lane;
  logic [STREAM_W-1:0]  event_kind_stream;
  logic [97:0]          event_kind_data;

  assign event_kind_op = event_op[event_choice];
  assign event_kind_lane = event_lane[event_choice];
  assign event_kind_stream = event_stream[event_choice];
  assign event_kind_data = event_data[event_choice];

  // CONTROL STEP
  always_comb begin
    event_enter = 1'b0;
    event_enter_stream = '0;
    event_enter_kind = EVENT_ENABLE;
    event_enter_arg = '0;
    event_ready = '0;
    desc_ready = 1'b0;

    if (control == CONTROL_IDLE) begin
      if (choose_spilled) begin
        event_enter = 1'b1;
        event_enter_stream = slot_stream[switch_slot[spilled_choice]];
        event_enter_kind = EVENT_STORE;
        event_enter_arg = 32'(switch_slot[spilled_choice]);
      end else if (!restored_pending) begin
        if (choose_event) begin
          event_ready[event_choice] = 1'b1;
          if (event_kind_op == SPILL_OP_END) begin
            event_enter = 1'b1;
            event_enter_stream = event_kind_stream;
            event_enter_kind = EVENT_FINISH;
          end
        end else if (desc_valid) begin
          desc_ready = 1'b1;
          event_enter = 1'b1;
          event_enter_stream = desc_stream;
          event_enter_kind = desc_dict ? EVENT_DICT : (desc_data[0] ? EVENT_ENABLE : EVENT_DISABLE);
          event_enter_arg = desc_data;
        end else if (choose_restore) begin
          event_enter = 1'b1;
          event_enter_stream = slot_stream[stored_slot];
          event_enter_kind = EVENT_RESTORE;
          event_enter_arg = 32'(empty_part);
        end else if (choose_new) begin
          event_enter = 1'b1;
          event_enter_stream = waiting_pick;
          event_enter_kind = EVENT_START;
          event_enter_arg = 32'(new_part);
        end
      end
    end
  end

  // ENDED STREAM HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_hold <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++)
        if (part_drained[end_part[s]])
          end_hold[s] <= 1'b0;
      if (control == CONTROL_IDLE && !choose_spilled && !restored_pending && choose_event
          && event_kind_op == SPILL_OP_END)
        end_hold[event_kind_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (control == CONTROL_IDLE && !choose_spilled && !restored_pending && choose_event
        && event_kind_op == SPILL_OP_END)
      end_part[event_kind_stream] <= event_choice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_IDLE;
      settle_count <= '0;
      cmd_valid <= 1'b0;
      command_waits_dict <= 1'b0;
      spare_state <= '0;
      switch_reserved <= '0;
      lane_busy <= '0;
      lane_age <= '0;
      slot_age <= '0;
      slot_state <= '0;
      slot_drained <= '0;
      spilled_pending <= '0;
      restored_pending <= 1'b0;
      restore_active <= 1'b0;
      restore_timing <= '0;
      restore_done <= 1'b0;
      in_progress <= '0;
      report_valid <= 1'b0;
      waiting_turn <= '0;
      part_turn <= '0;
    end else begin
      restore_done <= 1'b0;
      if (report_ready)
        report_valid <= 1'b0;

      // Transfer ends arrive at any time and wait for the controller.
      if (spilled_valid)
        spilled_pending[spilled_part] <= 1'b1;
      if (restored_valid)
        restored_pending <= 1'b1;

      // A stored stream may be restored once its old partition's beats have all left.
      for (int k = 0; k < SLOTS_IN_STORE; k++)
        if ((slot_state[k] == SLOT_FILLING || slot_state[k] == SLOT_STORED) && part_drained[slot_owner[k]])
          slot_drained[k] <= 1'b1;

      if (tick) begin
        for (int p = 0; p < PARTS; p++)
          for (int l = 0; l < LANES; l++)
            if (lane_age[p][l] != AGE_LONG)
              lane_age[p][l] <= lane_age[p][l] + 6'd1;
        for (int k = 0; k < SLOTS_IN_STORE; k++)
          if (slot_age[k] != AGE_STORED)
            slot_age[k] <= slot_age[k] + 5'd1;
      end

      // Restore time of each partition, from its HEAD command to its READY. A partition holds at
      // most one restore, and restores into different partitions overlap.
      for (int p = 0; p < PARTS; p++)
        if (restore_timing[p] && restore_counter[p] != '1)
          restore_counter[p] <= restore_counter[p] + 16'd1;

      case (control)
        CONTROL_IDLE: begin
          if (choose_spilled) begin
            // Final spill row written: the stream is in the store, the spare is empty.
            spilled_pending[spilled_choice] <= 1'b0;
            slot_state[switch_slot[spilled_choice]] <= SLOT_STORED;
            spare_state[spilled_choice] <= SPARE_EMPTY;
            control <= CONTROL_SETTLE;
            settle_count <= '0;
          end else if (restored_pending) begin
            // Final restore DATA sent: the slot is held for the partition unless it holds one.
            restored_pending <= 1'b0;
            restore_active <= 1'b0;
            if (part_holds[restored_pending_part]) begin
              slot_state[restore_slot] <= SLOT_FREE;
            end else begin
              slot_state[restore_slot] <= SLOT_HELD;
              slot_owner[restore_slot] <= restored_pending_part;
            end
          end else if (choose_event) begin
            case (event_kind_op)
              SPILL_OP_READY: begin
                spare_state[event_choice] <= SPARE_READY;
                if (restore_timing[event_choice]) begin
                  restore_timing[event_choice] <= 1'b0;
                  restore_done <= 1'b1;
                  restore_cycles <= restore_counter[event_choice];
                end
              end
              // SWITCHED may name another lane than the SWITCH did. An idle lane of the partition
              // then took the spare before the pushed-out lane reached its boundary, and that lane
              // keeps its stream, so the reserved slot goes back as it was.
              SPILL_OP_SWITCHED: begin
                lane_busy[event_choice][event_kind_lane] <= 1'b1;
                lane_age[event_choice][event_kind_lane] <= '0;
                lane_stream[event_choice][event_kind_lane] <= spare_stream[event_choice];
                if (event_kind_data[0]) begin
                  slot_state[switch_slot[event_choice]] <= SLOT_FILLING;
                  slot_stream[switch_slot[event_choice]] <= event_kind_stream;
                  slot_owner[switch_slot[event_choice]] <= event_choice;
                  slot_drained[switch_slot[event_choice]] <= 1'b0;
                  slot_age[switch_slot[event_choice]] <= '0;
                  spare_state[event_choice] <= SPARE_SPILLING;
                end else begin
                  spare_state[event_choice] <= SPARE_EMPTY;
                  if (switch_reserved[event_choice])
                    slot_state[switch_slot[event_choice]] <= switch_was_held[event_choice] ? SLOT_HELD : SLOT_FREE;
                end
              end
              SPILL_OP_END: begin
                lane_busy[event_choice][event_kind_lane] <= 1'b0;
                in_progress <= in_progress - 6'd1;
                report_valid <= 1'b1;
                report_stream <= event_kind_stream;
                report_status <= event_kind_data[1:0];
                report_offset <= event_kind_data[49:2];
                report_position <= event_kind_data[97:50];
                control <= CONTROL_SETTLE;
                settle_count <= '0;
              end
              default: begin
              end
            endcase
          end else if (desc_valid) begin
            control <= CONTROL_SETTLE;
            settle_count <= '0;
          end else if (choose_restore) begin
            slot_state[stored_slot] <= SLOT_DRAINING;
            restore_slot <= stored_slot;
            restore_active <= 1'b1;
            spare_state[empty_part] <= SPARE_PREPARING;
            spare_stream[empty_part] <= slot_stream[stored_slot];
            part_turn <= empty_part + 2'd1;
            cmd_part <= empty_part;
            cmd_op <= RESTORE_OP_HEAD;
            cmd_lane <= '0;
            cmd_stream <= slot_stream[stored_slot];
            cmd_slot <= stored_slot;
            command_waits_dict <= 1'b1;
            control <= CONTROL_COMMAND;
          end else if (choose_new) begin
            if (!part_holds[new_part]) begin
              slot_state[free_slot] <= SLOT_HELD;
              slot_owner[free_slot] <= new_part;
            end
            in_progress <= in_progress + 6'd1;
            spare_state[new_part] <= SPARE_PREPARING;
            spare_stream[new_part] <= waiting_pick;
            waiting_turn <= waiting_pick + 6'd1;
            part_turn <= new_part + 2'd1;
            cmd_part <= new_part;
            cmd_op <= RESTORE_OP_NEW;
            cmd_lane <= '0;
            cmd_stream <= waiting_pick;
            cmd_slot <= '0;
            command_waits_dict <= 1'b1;
            control <= CONTROL_COMMAND;
          end else if (choose_switch) begin
            spare_state[ready_part] <= SPARE_SWITCHING;
            part_turn <= ready_part + 2'd1;
            cmd_part <= ready_part;
            cmd_op <= RESTORE_OP_SWITCH;
            cmd_stream <= spare_stream[ready_part];
            cmd_dict <= '0;
            command_waits_dict <= 1'b0;
            cmd_valid <= 1'b1;
            control <= CONTROL_COMMAND;
            if (idle_found) begin
              cmd_lane <= idle_lane;
              cmd_slot <= '0;
              switch_lane[ready_part] <= idle_lane;
              switch_reserved[ready_part] <= 1'b0;
            end else begin
              // A busy lane goes out only with a slot for its stream.
              cmd_lane <= oldest_lane[ready_part];
              switch_lane[ready_part] <= oldest_lane[ready_part];
              switch_reserved[ready_part] <= 1'b1;
              switch_was_held[ready_part] <= part_holds[ready_part];
              if (part_holds[ready_part]) begin
                cmd_slot <= part_held_slot[ready_part];
                switch_slot[ready_part] <= part_held_slot[ready_part];
                slot_state[part_held_slot[ready_part]] <= SLOT_RESERVED;
              end else begin
                cmd_slot <= free_slot;
                switch_slot[ready_part] <= free_slot;
                slot_state[free_slot] <= SLOT_RESERVED;
              end
            end
          end
        end

        CONTROL_SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd4)
            control <= CONTROL_IDLE;
        end

        default: begin
          // The dictionary size comes out of the table two cycles after the event.
          if (command_waits_dict && compute_valid) begin
            cmd_dict <= result.dict;
            cmd_valid <= 1'b1;
            command_waits_dict <= 1'b0;
          end
          if (cmd_valid && cmd_ready) begin
            cmd_valid <= 1'b0;
            control <= CONTROL_SETTLE;
            settle_count <= '0;
            if (cmd_op == RESTORE_OP_HEAD) begin
              restore_timing[cmd_part] <= 1'b1;
              restore_counter[cmd_part] <= '0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (restored_valid)
      restored_pending_part <= restored_part;
  end

  // ===========================================================================
  // MESSAGE CHECKS
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && control == CONTROL_IDLE && !choose_spilled && !restored_pending && choose_event) begin
      if (event_kind_op == SPILL_OP_READY)
        assert (spare_state[event_choice] == SPARE_PREPARING && spare_stream[event_choice] == event_kind_stream);
      if (event_kind_op == SPILL_OP_SWITCHED) begin
        assert (spare_state[event_choice] == SPARE_SWITCHING);
        assert (switch_lane[event_choice] == event_kind_lane || switch_reserved[event_choice] && !event_kind_data[0]);
        assert (event_kind_data[0] == lane_busy[event_choice][event_kind_lane]);
        if (event_kind_data[0])
          assert (switch_reserved[event_choice] && lane_stream[event_choice][event_kind_lane] == event_kind_stream);
      end
      if (event_kind_op == SPILL_OP_END)
        assert (lane_busy[event_choice][event_kind_lane] && lane_stream[event_choice][event_kind_lane] == event_kind_stream);
      assert (event_kind_op != SPILL_OP_DATA);
    end
    if (rst_n && spilled_valid)
      assert (spare_state[spilled_part] == SPARE_SPILLING);
  end

endmodule
