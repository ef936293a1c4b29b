// Symbol sequencer of one lane: LZMA state machine, trees, rep distances and next read address.
module lzd_seq
  import lzd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // LOOP CONTROL
  input  logic                  start,           // launch the loop at a chunk start
  input  logic                  abort,           // stream stopped, loop returns to idle
  output logic                  d1,
  output logic                  d2,
  output logic                  d3,
  output logic                  d4,
  output logic                  d1_first,
  output logic                  kind_read,
  output logic                  kind_direct,
  input  logic                  norm_wait,
  input  logic                  decision_bit,
  output logic                  loop_idle,
  output logic                  chunk_end,       // pulse: last symbol decoded and normalized
  output logic                  data_error,      // pulse: bad distance or length
  output logic                  decision,        // pulse: one binary decision retired
  output logic                  stall,           // loop waits on tokens or context bytes

  // PROBABILITY READ AND WRITE-BACK
  output logic                  rd_en,
  output logic [SET_ADDR_W-1:0] rd_addr,
  output logic [3:0]            rd_slot,
  output logic                  wb_en,
  output logic [SET_ADDR_W-1:0] wb_addr,
  output logic [3:0]            wb_slot,

  // CHUNK AND STATE LOAD
  input  logic                  chunk_load,      // new LZMA chunk
  input  logic                  state_reset,     // with chunk_load: state and reps to zero
  input  logic [21:0]           chunk_unpacked,
  input  logic [2:0]            chunk_lc,        // literal context bits, valid at chunk_load
  input  logic [2:0]            chunk_lp,
  input  logic [2:0]            chunk_pb,
  input  logic                  stream_load,     // state words of a new set
  input  logic [3:0]            load_state,
  input  logic [127:0]          load_reps,
  input  logic [POS_W-1:0]      load_position,
  input  logic [31:0]           dict_size,
  input  logic                  dict_reset,      // output position restarts the window
  output logic [3:0]            lzma_state,
  output logic [127:0]          reps,

  // CONTEXT BYTES
  input  logic                  stored_byte,     // one byte of a stored chunk
  input  logic [7:0]            stored_value,
  input  logic                  refetch,         // fetch both context bytes again
  output logic                  context_req,     // fetch previous and match byte
  output logic [31:0]           context_dist,    // rep0 for the match byte
  input  logic                  prev_valid_in,
  input  logic [7:0]            prev_in,
  input  logic                  match_valid_in,
  input  logic [7:0]            match_in,

  // TOKENS
  input  logic                  token_room,
  output logic                  token_literal,
  output logic [7:0]            token_byte,
  output logic                  token_match,
  output logic [8:0]            token_length,
  output logic [31:0]           token_dist,
  output logic                  token_candidate, // the candidate the D4 select took

  // MATCH CANDIDATES FOR THE TAIL PREFETCH
  output logic [1:0]            candidate_match,
  output logic [8:0]            candidate_length_zero,
  output logic [8:0]            candidate_length_one,
  output logic [31:0]           candidate_rep0_zero,
  output logic [31:0]           candidate_rep0_one
);

  // PROBABILITY LAYOUT
  localparam logic [12:0] BASE_IS_MATCH = 13'd0;
  localparam logic [12:0] BASE_IS_REP0_LONG = 13'd192;
  localparam logic [12:0] BASE_IS_REP = 13'd384;
  localparam logic [12:0] BASE_IS_REP_G0 = 13'd396;
  localparam logic [12:0] BASE_IS_REP_G1 = 13'd408;
  localparam logic [12:0] BASE_IS_REP_G2 = 13'd420;
  localparam logic [12:0] BASE_POS_SLOT = 13'd432;
  localparam logic [12:0] BASE_SPEC_POS = 13'd688;
  localparam logic [12:0] BASE_ALIGN = 13'd802;
  localparam logic [12:0] BASE_MATCH_LEN = 13'd818;
  localparam logic [12:0] BASE_REP_LEN = 13'd1332;
  localparam logic [12:0] BASE_LITERAL = 13'd1846;

  // STEPS
  localparam logic [3:0] STEP_NONE = 4'd0;
  localparam logic [3:0] STEP_IS_MATCH = 4'd1;
  localparam logic [3:0] STEP_LITERAL = 4'd2;
  localparam logic [3:0] STEP_IS_REP = 4'd3;
  localparam logic [3:0] STEP_REP_G0 = 4'd4;
  localparam logic [3:0] STEP_REP0_LONG = 4'd5;
  localparam logic [3:0] STEP_REP_G1 = 4'd6;
  localparam logic [3:0] STEP_REP_G2 = 4'd7;
  localparam logic [3:0] STEP_CHOICE = 4'd8;
  localparam logic [3:0] STEP_CHOICE2 = 4'd9;
  localparam logic [3:0] STEP_LENGTH = 4'd10;
  localparam logic [3:0] STEP_SLOT = 4'd11;
  localparam logic [3:0] STEP_SPECIAL = 4'd12;
  localparam logic [3:0] STEP_DIRECT = 4'd13;
  localparam logic [3:0] STEP_ALIGN = 4'd14;
  localparam logic [3:0] STEP_END = 4'd15;

  typedef struct packed {
    logic [3:0]  step;
    logic [8:0]  node;
    logic        matched;         // literal still follows the match byte
    logic [7:0]  match_bits;      // match byte, current bit at the top
    logic [3:0]  bits_left;
    logic [12:0] base;
    logic [4:0]  bit_index;
    logic        rep_coder;
    logic        wide;            // eight-bit length tree
    logic [8:0]  length;
    logic [31:0] distance;
    logic [3:0]  state;
    logic [31:0] rep0;
    logic [31:0] rep1;
    logic [31:0] rep2;
    logic [31:0] rep3;
    logic [3:0]  pos_low;
    logic [21:0] left;
    logic        overrun;         // match longer than the chunk's remaining output
    logic        event_literal;
    logic        event_match;
    logic [7:0]  event_byte;
  } context_t;

  // PHASES
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_D1 = 3'd1;
  localparam logic [2:0] PHASE_D2 = 3'd2;
  localparam logic [2:0] PHASE_D3 = 3'd3;
  localparam logic [2:0] PHASE_D4 = 3'd4;

  logic [2:0]            phase;
  context_t              current;
  context_t              next_zero;
  context_t              next_one;
  context_t              advance_zero;
  context_t              advance_one;
  context_t              chosen;
  logic [3:0]            lc;
  logic [2:0]            lp;
  logic [2:0]            pb;
  logic [7:0]            prev_byte;
  logic                  prev_valid;
  logic [7:0]            match_byte;
  logic                  match_valid;
  logic [32:0]           history;          // output since the dictionary reset, saturated
  logic [12:0]           index_zero;
  logic [12:0]           index_one;
  logic [7:0]            row_zero;
  logic [7:0]            row_one;
  logic                  error_zero;
  logic                  error_one;
  logic [SET_ADDR_W-1:0] addr_zero;
  logic [SET_ADDR_W-1:0] addr_one;
  logic [3:0]            slot_zero;
  logic [3:0]            slot_one;
  logic                  literal_wait;
  logic [2:0]            literal_state;
  logic [SET_ADDR_W-1:0] root_addr;
  logic [3:0]            root_slot;
  logic                  chosen_error;
  logic                  chosen_read;
  logic                  read_zero;        // candidate reads a probability
  logic                  read_one;
  logic                  read_pending;
  logic [SET_ADDR_W-1:0] read_addr;
  logic [3:0]            read_slot;
  logic                  advance_d3;
  logic                  run_zero;
  logic                  run_one;
  logic                  chosen_run;
  logic                  run_match;
  logic [SET_ADDR_W-1:0] root_addr_next;
  logic [3:0]            root_slot_next;

  // ADDRESS OF A LINEAR INDEX
  function automatic logic [13:0] locate(input logic [12:0] index, input logic [7:0] row);
    logic [5:0] offset;
    logic [1:0] pair;
    logic [3:0] slot;
    offset = 6'(index - 13'(row * 33));
    pair = offset >= 6'd22 ? 2'd2 : offset >= 6'd11 ? 2'd1 : 2'd0;
    slot = 4'(offset - 6'(pair * 11));
    return {row, pair, slot};
  endfunction

  function automatic logic [7:0] row_of(input logic [12:0] index);
    logic [22:0] product;
    product = {index, 10'd0} + {10'd0, index} - {5'd0, index, 5'd0};
    return product[22:15];
  endfunction

  function automatic logic [3:0] lit_update(input logic [3:0] state);
    return state < 4'd4 ? 4'd0 : state < 4'd10 ? state - 4'd3 : state - 4'd6;
  endfunction

  function automatic logic [12:0] is_match_base(input logic [3:0] state, input logic [3:0] pos_low,
                                                input logic [2:0] pos_bits);
    logic [3:0] mask;
    mask = 4'((5'd1 << pos_bits) - 5'd1);
    return BASE_IS_MATCH + {5'd0, state, pos_low & mask};
  endfunction

  // DISTANCE SLOT TABLES
  function automatic logic [31:0] slot_start(input logic [5:0] slot);
    logic [4:0] count;
    count = 5'(slot[5:1]) - 5'd1;
    return slot < 6'd4 ? {26'd0, slot} : {30'd0, 1'b1, slot[0]} << count;
  endfunction

  function automatic logic [12:0] special_base(input logic [5:0] slot);
    logic [31:0] first;
    first = slot_start(slot);
    return BASE_SPEC_POS + first[12:0] - {7'd0, slot} - 13'd1;
  endfunction

  // ONE DECISION STEP
  function automatic context_t advance(input context_t now, input logic bit_value, input logic [2:0] cfg_pb,
                                       input logic [7:0] match_value);
    context_t result;
    logic [8:0]  node_next;
    logic [3:0]  pos_state;
    logic [5:0]  slot;
    logic [4:0]  direct_count;
    logic [31:0] dist_start;
    logic [8:0]  length_next;
    logic        symbol_done;
    logic [8:0]  done_length;
    logic [22:0] left_next;
    logic        match_done;
    result = now;
    result.event_literal = 1'b0;
    result.event_match = 1'b0;
    node_next = {now.node[7:0], bit_value};
    pos_state = now.pos_low & 4'((5'd1 << cfg_pb) - 5'd1);
    symbol_done = 1'b0;
    match_done = 1'b0;
    done_length = now.length;
    slot = node_next[5:0];
    direct_count = 5'(slot[5:1]) - 5'd1;
    dist_start = slot_start(slot);
    length_next = now.length + (now.wide ? {1'b0, node_next[7:0]} : {6'd0, node_next[2:0]});
    case (now.step)
      STEP_NONE: begin
        result.step = STEP_IS_MATCH;
      end
      STEP_IS_MATCH: begin
        if (bit_value) begin
          result.step = STEP_IS_REP;
          result.base = BASE_IS_REP + {9'd0, now.state};
          result.node = 9'd0;
        end else begin
          result.step = STEP_LITERAL;
          result.base = BASE_LITERAL;
          result.node = 9'd1;
          result.bits_left = 4'd8;
          result.matched = now.state >= 4'd7;
          result.match_bits = match_value;
        end
      end
      STEP_LITERAL: begin
        result.node = node_next;
        result.bits_left = now.bits_left - 4'd1;
        result.match_bits = {now.match_bits[6:0], 1'b0};
        result.matched = now.matched && bit_value == now.match_bits[7];
        if (now.bits_left == 4'd1) begin
          symbol_done = 1'b1;
          done_length = 9'd1;
          result.event_literal = 1'b1;
          result.event_byte = node_next[7:0];
          result.state = lit_update(now.state);
          result.matched = 1'b0;
        end
      end
      STEP_IS_REP: begin
        result.node = 9'd0;
        if (bit_value) begin
          result.step = STEP_REP_G0;
          result.base = BASE_IS_REP_G0 + {9'd0, now.state};
        end else begin
          result.step = STEP_CHOICE;
          result.base = BASE_MATCH_LEN;
          result.rep_coder = 1'b0;
          result.state = now.state < 4'd7 ? 4'd7 : 4'd10;
        end
      end
      STEP_REP_G0: begin
        if (bit_value) begin
          result.step = STEP_REP_G1;
          result.base = BASE_IS_REP_G1 + {9'd0, now.state};
        end else begin
          result.step = STEP_REP0_LONG;
          result.base = BASE_IS_REP0_LONG + {5'd0, now.state, pos_state};
        end
      end
      STEP_REP0_LONG: begin
        if (bit_value) begin
          result.step = STEP_CHOICE;
          result.base = BASE_REP_LEN;
          result.rep_coder = 1'b1;
          result.state = now.state < 4'd7 ? 4'd8 : 4'd11;
        end else begin
          symbol_done = 1'b1;
          match_done = 1'b1;
          done_length = 9'd1;
          result.length = 9'd1;
          result.state = now.state < 4'd7 ? 4'd9 : 4'd11;
        end
      end
      STEP_REP_G1: begin
        if (bit_value) begin
          result.step = STEP_REP_G2;
          result.base = BASE_IS_REP_G2 + {9'd0, now.state};
        end else begin
          result.step = STEP_CHOICE;
          result.base = BASE_REP_LEN;
          result.rep_coder = 1'b1;
          result.state = now.state < 4'd7 ? 4'd8 : 4'd11;
          result.rep0 = now.rep1;
          result.rep1 = now.rep0;
        end
      end
      STEP_REP_G2: begin
        result.step = STEP_CHOICE;
        result.base = BASE_REP_LEN;
        result.rep_coder = 1'b1;
        result.state = now.state < 4'd7 ? 4'd8 : 4'd11;
        result.rep1 = now.rep0;
        result.rep2 = now.rep1;
        if (bit_value) begin
          result.rep0 = now.rep3;
          result.rep3 = now.rep2;
        end else begin
          result.rep0 = now.rep2;
        end
      end
      STEP_CHOICE: begin
        if (bit_value) begin
          result.step = STEP_CHOICE2;
          result.base = now.base + 13'd1;
        end else begin
          result.step = STEP_LENGTH;
          result.base = now.base + 13'd2 + {6'd0, pos_state, 3'd0};
          result.node = 9'd1;
          result.bits_left = 4'd3;
          result.length = 9'd2;
          result.wide = 1'b0;
        end
      end
      STEP_CHOICE2: begin
        result.step = STEP_LENGTH;
        result.node = 9'd1;
        if (bit_value) begin
          result.base = now.base + 13'd257;
          result.bits_left = 4'd8;
          result.length = 9'd18;
          result.wide = 1'b1;
        end else begin
          result.base = now.base + 13'd129 + {6'd0, pos_state, 3'd0};
          result.bits_left = 4'd3;
          result.length = 9'd10;
          result.wide = 1'b0;
        end
      end
      STEP_LENGTH: begin
        result.node = node_next;
        result.bits_left = now.bits_left - 4'd1;
        if (now.bits_left == 4'd1) begin
          result.length = length_next;
          if (now.rep_coder) begin
            symbol_done = 1'b1;
            match_done = 1'b1;
            done_length = length_next;
          end else begin
            result.step = STEP_SLOT;
            result.base = BASE_POS_SLOT + {5'd0, now.wide || now.length != 9'd2 || node_next[2] ? 2'd3 :
                                                   node_next[1:0], 6'd0};
            result.node = 9'd1;
            result.bits_left = 4'd6;
          end
        end
      end
      STEP_SLOT: begin
        result.node = node_next;
        result.bits_left = now.bits_left - 4'd1;
        if (now.bits_left == 4'd1) begin
          result.node = 9'd1;
          if (slot < 6'd4) begin
            result.distance = {26'd0, slot};
            symbol_done = 1'b1;
            match_done = 1'b1;
          end else if (slot < 6'd14) begin
            result.distance = dist_start;
            result.step = STEP_SPECIAL;
            result.base = special_base(slot);
            result.bits_left = direct_count[3:0];
            result.bit_index = 5'd0;
          end else begin
            result.distance = dist_start;
            result.step = STEP_DIRECT;
            result.bit_index = direct_count - 5'd1;
          end
        end
      end
      STEP_SPECIAL, STEP_ALIGN: begin
        result.node = node_next;
        result.bits_left = now.bits_left - 4'd1;
        result.distance = now.distance | ({31'd0, bit_value} << now.bit_index);
        result.bit_index = now.bit_index + 5'd1;
        if (now.bits_left == 4'd1) begin
          symbol_done = 1'b1;
          match_done = 1'b1;
        end
      end
      // Direct bits run from the top down to bit 4 and are counted by bit_index, because up to 26 of them
      // do not fit bits_left.
      STEP_DIRECT: begin
        result.distance = now.distance | ({31'd0, bit_value} << now.bit_index);
        result.bit_index = now.bit_index - 5'd1;
        if (now.bit_index == 5'd4) begin
          result.step = STEP_ALIGN;
          result.base = BASE_ALIGN;
          result.node = 9'd1;
          result.bits_left = 4'd4;
          result.bit_index = 5'd0;
        end
      end
      default: begin
      end
    endcase

    // NORMAL MATCH DISTANCE
    if (match_done && now.step != STEP_REP0_LONG && !now.rep_coder) begin
      result.rep3 = now.rep2;
      result.rep2 = now.rep1;
      result.rep1 = now.rep0;
      result.rep0 = result.distance;
    end
    if (match_done) begin
      result.event_match = 1'b1;
    end

    // SYMBOL END
    left_next = {1'b0, now.left} - {14'd0, done_length};
    if (symbol_done) begin
      result.left = left_next[21:0];
      result.overrun = {13'd0, done_length} > now.left;
      result.pos_low = now.pos_low + done_length[3:0];
      result.node = 9'd0;
      result.step = {13'd0, done_length} == now.left ? STEP_END : STEP_IS_MATCH;
      result.base = is_match_base(result.state, result.pos_low, cfg_pb);
    end
    return result;
  endfunction

  // PHASE OUTPUTS
  assign d1 = phase == PHASE_D1;
  assign d2 = phase == PHASE_D2;
  assign d3 = phase == PHASE_D3;
  assign d4 = phase == PHASE_D4;
  assign loop_idle = phase == PHASE_IDLE;
  assign kind_read = read_pending;
  assign kind_direct = current.step == STEP_DIRECT;
  assign lzma_state = current.state;
  assign reps = {current.rep3, current.rep2, current.rep1, current.rep0};

  // LITERAL CONTEXT
  // The literal root address after a match is taken from a table in D4, so the previous byte and the match
  // byte may arrive as late as D3 without holding the loop.
  assign literal_wait = current.step == STEP_IS_MATCH &&
                        ((lc != 4'd0 && !prev_valid) || (current.state >= 4'd7 && !match_valid));
  assign literal_state = 3'((({6'd0, 3'(current.pos_low) & 3'((4'd1 << lp) - 4'd1)} << lc) +
                            ({1'b0, prev_byte} >> (4'd8 - lc))));

  function automatic logic [13:0] root_location(input logic [4:0] key);
    logic [12:0] root;
    root = BASE_LITERAL + 13'(key[2:0] * 768) + 13'd1 + (key[4] ? 13'h100 : 13'h000) + (key[3] ? 13'h100 : 13'h000);
    return locate(root, row_of(root));
  endfunction

  always_comb begin
    logic [4:0]  key;
    logic [13:0] located;
    key = {current.state >= 4'd7, current.state >= 4'd7 && match_byte[7], literal_state};
    located = '0;
    for (int k = 0; k < 32; k++) begin
      if (key == 5'(k)) begin
        located = root_location(5'(k));
      end
    end
    root_addr_next = located[13:4];
    root_slot_next = located[3:0];
  end

  always_ff @(posedge clk) begin
    root_addr <= root_addr_next;
    root_slot <= root_slot_next;
  end

  // CANDIDATES IN D1
  assign advance_zero = advance(current, 1'b0, pb, match_byte);
  assign advance_one = advance(current, 1'b1, pb, match_byte);

  always_ff @(posedge clk) begin
    if (d1) begin
      next_zero <= advance_zero;
      next_one <= advance_one;
    end
  end

  // LINEAR INDEX AND ROW IN D2
  function automatic logic [12:0] index_of(input context_t value);
    logic [9:0] offset;
    offset = {1'b0, value.node};
    if (value.step == STEP_LITERAL && value.matched) begin
      offset = {value.match_bits[7], !value.match_bits[7], value.node[7:0]};
    end
    return value.base + {3'd0, offset};
  endfunction

  always_ff @(posedge clk) begin
    if (d2) begin
      index_zero <= index_of(next_zero);
      index_one <= index_of(next_one);
      row_zero <= row_of(index_of(next_zero));
      row_one <= row_of(index_of(next_one));
      run_zero <= next_zero.rep0 == 32'd0;
      run_one <= next_one.rep0 == 32'd0;
      error_zero <= next_zero.event_match && (next_zero.overrun || {1'b0, next_zero.rep0} >= history ||
                                               next_zero.rep0 >= dict_size);
      error_one <= next_one.event_match && (next_one.overrun || {1'b0, next_one.rep0} >= history ||
                                             next_one.rep0 >= dict_size);
    end
  end

  // WORD AND SLOT IN D3
  always_ff @(posedge clk) begin
    if (d3) begin
      {addr_zero, slot_zero} <= locate(index_zero, row_zero);
      {addr_one, slot_one} <= locate(index_one, row_one);
      read_zero <= next_zero.step != STEP_DIRECT && next_zero.step != STEP_END && !error_zero;
      read_one <= next_one.step != STEP_DIRECT && next_one.step != STEP_END && !error_one;
    end
  end

  // SELECT IN D4
  assign chosen = decision_bit && current.step != STEP_NONE ? next_one : next_zero;
  assign chosen_error = decision_bit && current.step != STEP_NONE ? error_one : error_zero;
  assign chosen_read = decision_bit && current.step != STEP_NONE ? read_one : read_zero;
  assign rd_en = d4 && chosen_read;
  always_comb begin
    if (decision_bit && current.step != STEP_NONE) begin
      rd_addr = addr_one;
      rd_slot = slot_one;
    end else if (current.step == STEP_IS_MATCH) begin
      rd_addr = root_addr;
      rd_slot = root_slot;
    end else begin
      rd_addr = addr_zero;
      rd_slot = slot_zero;
    end
  end

  assign token_literal = d4 && chosen.event_literal;
  assign token_byte = chosen.event_byte;
  assign token_match = d4 && chosen.event_match && !chosen_error;
  assign token_length = chosen.length;
  assign token_dist = chosen.rep0;
  assign token_candidate = decision_bit && current.step != STEP_NONE;
  assign candidate_match = {next_one.event_match && current.step != STEP_NONE, next_zero.event_match};
  assign candidate_length_zero = next_zero.length;
  assign candidate_length_one = next_one.length;
  assign candidate_rep0_zero = next_zero.rep0;
  assign candidate_rep0_one = next_one.rep0;
  assign data_error = d4 && chosen_error;
  assign decision = d4 && current.step != STEP_NONE;
  // A match at distance one repeats the previous byte, which then is also the match byte, so no fetch is
  // needed while the previous byte is held.
  assign chosen_run = decision_bit && current.step != STEP_NONE ? run_one : run_zero;
  assign run_match = token_match && chosen_run && prev_valid;
  assign context_req = (token_match && !run_match) || refetch;
  assign context_dist = token_match ? chosen.rep0 : current.rep0;

  // LOOP PHASE
  assign advance_d3 = token_room && !literal_wait;
  assign stall = (d3 && !advance_d3) || (d1 && norm_wait);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= PHASE_IDLE;
      d1_first <= 1'b0;
      chunk_end <= 1'b0;
    end else begin
      d1_first <= 1'b0;
      chunk_end <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_D1;
            d1_first <= 1'b1;
          end
        end
        PHASE_D1: begin
          if (!norm_wait) begin
            if (current.step == STEP_END) begin
              phase <= PHASE_IDLE;
              chunk_end <= 1'b1;
            end else begin
              phase <= PHASE_D2;
            end
          end
        end
        PHASE_D2: begin
          phase <= PHASE_D3;
        end
        PHASE_D3: begin
          if (advance_d3) begin
            phase <= PHASE_D4;
          end
        end
        default: begin
          if (chosen_error) begin
            phase <= PHASE_IDLE;
          end else begin
            phase <= PHASE_D1;
            d1_first <= 1'b1;
          end
        end
      endcase
    end
  end

  // DECISION CONTEXT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      lc <= 4'd0;
      lp <= 3'd0;
      pb <= 3'd0;
      read_pending <= 1'b0;
    end else if (d4) begin
      current <= chosen;
      read_pending <= chosen_read;
      if (current.step == STEP_IS_MATCH && !decision_bit) begin
        current.base <= BASE_LITERAL + {literal_state, 9'd0} + {1'b0, literal_state, 8'd0};
        current.match_bits <= match_byte;
      end
    end else if (stream_load) begin
      current <= '0;
      current.state <= load_state;
      current.rep0 <= load_reps[31:0];
      current.rep1 <= load_reps[63:32];
      current.rep2 <= load_reps[95:64];
      current.rep3 <= load_reps[127:96];
      current.pos_low <= load_position[3:0];
      read_pending <= 1'b0;
    end else if (dict_reset) begin
      current.pos_low <= 4'd0;
    end else if (stored_byte) begin
      current.pos_low <= current.pos_low + 4'd1;
    end else if (chunk_load) begin
      lc <= {1'b0, chunk_lc};
      lp <= chunk_lp;
      pb <= chunk_pb;
      current.step <= STEP_NONE;
      current.left <= chunk_unpacked;
      current.overrun <= 1'b0;
      current.matched <= 1'b0;
      current.node <= 9'd0;
      current.base <= is_match_base(state_reset ? 4'd0 : current.state, current.pos_low, chunk_pb);
      if (state_reset) begin
        current.state <= 4'd0;
        current.rep0 <= 32'd0;
        current.rep1 <= 32'd0;
        current.rep2 <= 32'd0;
        current.rep3 <= 32'd0;
      end
      read_pending <= 1'b0;
    end else if (d1 && !norm_wait && current.step == STEP_END) begin
      current.step <= STEP_NONE;
    end
  end

  // CONTEXT BYTES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_byte <= 8'd0;
      prev_valid <= 1'b1;
      match_byte <= 8'd0;
      match_valid <= 1'b0;
    end else if (refetch) begin
      prev_valid <= 1'b0;
      match_valid <= 1'b0;
    end else if (dict_reset) begin
      prev_byte <= 8'd0;
      prev_valid <= 1'b1;
    end else if (stored_byte) begin
      prev_byte <= stored_value;
      prev_valid <= 1'b1;
      match_valid <= 1'b0;
    end else if (token_literal) begin
      prev_byte <= token_byte;
      prev_valid <= 1'b1;
    end else if (run_match) begin
      match_byte <= prev_byte;
      match_valid <= 1'b1;
    end else if (token_match) begin
      prev_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      if (prev_valid_in) begin
        prev_byte <= prev_in;
        prev_valid <= 1'b1;
      end
      if (match_valid_in) begin
        match_byte <= match_in;
        match_valid <= 1'b1;
      end
    end
  end

  // WINDOW FILL
  always_ff @(posedge clk) begin
    logic [32:0] grown;
    grown = history + {24'd0, token_match ? token_length : 9'd1};
    if (!rst_n || dict_reset) begin
      history <= 33'd0;
    end else if (stream_load) begin
      history <= load_position >= POS_W'(33'h1_0000_0000) ? 33'h1_0000_0000 : {1'b0, load_position[31:0]};
    end else if (token_literal || token_match || stored_byte) begin
      history <= grown[32] ? 33'h1_0000_0000 : grown;
    end
  end

  // PROBABILITY WRITE-BACK
  // The adapted probability of a decision is written in the cycle after its D4, for the word that decision
  // read, and never in a cycle with a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_en <= 1'b0;
      read_addr <= '0;
      read_slot <= 4'd0;
      wb_addr <= '0;
      wb_slot <= 4'd0;
    end else begin
      wb_en <= d4 && read_pending;
      if (d4) begin
        wb_addr <= read_addr;
        wb_slot <= read_slot;
        read_addr <= rd_addr;
        read_slot <= rd_slot;
      end
    end
  end

endmodule
