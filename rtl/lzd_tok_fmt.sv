// Token formatter of one lane: token beats, window tail writes and the literal context bytes.
module lzd_tok_fmt
  import lzd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STREAM_W-1:0]  stream,

  // TOKENS FROM THE SEQUENCER
  input  logic                 literal_valid,
  input  logic [7:0]           literal_byte,
  input  logic                 match_token,
  input  logic [8:0]           match_length,
  input  logic [31:0]          match_dist,     // rep0 form
  input  logic                 match_bit,      // with match_token: the candidate it came from
  output logic                 room,           // a token can be taken this cycle

  // MATCH CANDIDATES OF THE DECISION IN FLIGHT
  input  logic                 candidate_d2,
  input  logic                 candidate_d3,
  input  logic                 candidate_d4,
  input  logic [1:0]           candidate_match, // bit b of the decision ends a match
  input  logic [8:0]           candidate_length_zero,
  input  logic [8:0]           candidate_length_one,
  input  logic [31:0]          candidate_rep0_zero,
  input  logic [31:0]          candidate_rep0_one,

  // BEAT CONTROL
  input  logic                 flush,          // send the partial beat
  input  logic                 finish,         // send the final beat with the status
  input  logic [1:0]           finish_status,
  output logic                 drained,        // no beat held
  output logic                 finished,       // final beat sent, held until finish falls

  // POSITION AND TAIL
  input  logic                 position_load,
  input  logic [POS_W-1:0]     position_value,
  input  logic [10:0]          known_value,
  output logic [POS_W-1:0]     position,
  output logic [10:0]          known,
  input  logic                 row_save,       // write the partial row into the tail
  input  logic                 row_restore,    // read the row of the position into the row register
  output logic                 tail_idle,

  // CONTEXT BYTES
  input  logic                 context_req,
  input  logic [31:0]          context_dist,   // rep0 form
  output logic                 prev_valid,
  output logic [7:0]           prev_byte,
  output logic                 match_valid,
  output logic [7:0]           match_byte,
  output logic                 history_wait,   // waiting on the history port
  output logic                 history_idle,   // no history request outstanding

  // TOKEN PORT
  output logic                 tok_valid,
  input  logic                 tok_ready,
  output logic [127:0]         tok_data,
  output logic [15:0]          tok_keep,
  output logic [STREAM_W-1:0]  tok_stream,
  output logic [1:0]           tok_user,
  output logic                 tok_last,

  // WINDOW TAIL PORT
  output logic                 tail_en,
  output logic                 tail_we,
  output logic [7:0]           tail_addr,
  output logic [63:0]          tail_wdata,
  input  logic [63:0]          tail_rdata,

  // HISTORY PORT
  output logic                 hist_req_valid,
  input  logic                 hist_req_ready,
  output logic [POS_W-1:0]     hist_req_pos,
  output logic                 hist_req_tag,
  input  logic                 hist_rsp_valid,
  input  logic [7:0]           hist_rsp_byte,
  input  logic                 hist_rsp_tag
);

  // BEAT BEING BUILT
  logic [31:0] words [4];
  logic [2:0]  used;
  logic [1:0]  literal_count;    // literals in the last word, 0 when it is not an open literal word
  logic        send;
  logic        start_new;
  logic        literal_fits;
  logic        match_fits;
  logic        full;

  // ROW REGISTER AND TAIL
  logic [63:0] row;               // row of the copier's write position
  logic        write_pending;
  logic [7:0]  write_row;
  logic [63:0] write_data;

  // WINDOW TAIL LIMITS
  // Known bytes stop eight short of the tail size, because a partial row written whole can overwrite the
  // seven bytes that follow the oldest known byte.
  localparam logic [10:0] KNOWN_MAX = 11'd2040;

  // PREFETCH
  logic [1:0]  fetch_ok;
  logic [7:0]  prev_row_at [2];
  logic [2:0]  prev_byte_at [2];
  logic        prev_in_old [2];
  logic [7:0]  match_row_at [2];
  logic [2:0]  match_byte_at [2];
  logic        match_in_old [2];
  logic        first_valid;
  logic [7:0]  first_row;
  logic [1:0]  late;              // one row short, read after the decision
  logic [1:0]  late_held;
  logic        second_held_valid;
  logic [63:0] second_data;
  logic [7:0]  third_row;
  logic        third_read;
  logic        second_valid;
  logic [7:0]  second_row;
  logic [1:0]  covered;
  logic [1:0]  covered_held;
  logic [7:0]  first_held;
  logic [7:0]  second_held;
  logic [63:0] first_data;
  logic        prefetch_first;
  logic        prefetch_second;
  logic        port_free;
  logic        port_prefetch;
  logic        deliver_bit;
  logic [63:0] old_row;           // row register in the last decision of a match
  logic [11:0] old_reach;         // bytes back from the position to the start of the row register

  // COPY QUEUE
  localparam int QUEUE_DEPTH = 8;

  logic [21:0] queue [QUEUE_DEPTH];  // literal flag, length, distance or literal byte
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_full;
  logic        queue_push;
  logic        queue_flush;
  logic [21:0] queue_entry;
  logic        match_kept;

  // COPIER
  logic [11:0] done;              // copier's write position, low bits
  logic [11:0] behind;            // bytes from the write position up to the position
  logic        copy_busy;

  // ENTRY STAGE
  logic        enter_push;
  logic        enter_flush;
  logic        enter_literal;
  logic [21:0] enter_entry;
  logic [11:0] enter_done;        // write position after a flush

  // ENTRY BEING COPIED
  logic        head_valid;        // entry being copied, taken from the queue
  logic        head_literal;
  logic [11:0] head_distance;     // or the literal byte
  logic        head_near;         // distance below eight, source bytes in the last row and the row register
  logic [8:0]  head_left;
  logic [11:0] head_source;       // source of the row part being copied
  logic        head_take;
  logic        head_done;
  logic [21:0] head_next;
  logic [11:0] head_start;
  logic        write_grant;
  logic [3:0]  copy_count;
  logic [7:0]  copy_row_a;
  logic [7:0]  copy_row_b;
  logic        need_a;
  logic        need_b;
  logic        have_a;
  logic        have_b;
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic        copy_hold;
  logic        copy_step;
  logic        copy_read;
  logic [7:0]  copy_read_row;
  logic        copy_read_issued;
  logic [7:0]  copy_issued_row;
  logic        copy_port;
  logic        row_complete;
  logic [11:0] ahead_source;      // source of the part after it
  logic [8:0]  ahead_left;
  logic [3:0]  ahead_count;
  logic [7:0]  ahead_row_a;
  logic [7:0]  ahead_row_b;
  logic        ahead_want_a;
  logic        ahead_want_b;
  logic        ahead_read;
  logic [63:0] composed;
  logic        window_valid [2];  // source rows, by row parity
  logic [7:0]  window_row [2];
  logic [63:0] window_data [2];
  logic        last_valid;        // last row written to the tail
  logic [7:0]  last_index;
  logic [63:0] last_row;

  // CONTEXT FETCH
  localparam logic [2:0] FETCH_IDLE = 3'd0;
  localparam logic [2:0] FETCH_LOOK = 3'd1;
  localparam logic [2:0] FETCH_READ = 3'd2;
  localparam logic [2:0] FETCH_FLUSH = 3'd3;
  localparam logic [2:0] FETCH_ASK = 3'd4;
  localparam logic [2:0] FETCH_WAIT = 3'd5;
  localparam logic [2:0] FETCH_DELIVER = 3'd6;
  localparam logic [2:0] FETCH_THIRD = 3'd7;

  logic [2:0]       fetch;
  logic             fetch_late;      // delivery of a third prefetched row, in the cycle its read returns
  logic             prev_out_valid;
  logic [7:0]       prev_out_byte;
  logic             match_out_valid;
  logic [7:0]       match_out_byte;
  logic [1:0]       want;            // bit 0 previous byte, bit 1 match byte
  logic [1:0]       asked;
  logic [1:0]       answered;
  logic [32:0]      match_distance;  // rep0 + 1
  logic [POS_W-1:0] prev_pos;
  logic [POS_W-1:0] match_pos;
  logic             prev_known;
  logic             match_known;
  logic             prev_in_row;
  logic             match_in_row;
  logic             read_issued;
  logic             read_which;      // 0 previous byte, 1 match byte
  logic             read_returned;
  logic             restore_read;
  logic             restore_pending;
  logic             fetch_read;
  logic             after_match;     // fetch for the literal after a match, not a refetch

  // BEAT SPACE
  assign literal_fits = (literal_count != 2'd0 && literal_count != 2'd3) || used < 3'd4;
  assign match_fits = used <= 3'd2;
  assign full = used == 3'd4 && (literal_count == 2'd0 || literal_count == 2'd3);
  assign room = !tok_valid || used <= 3'd2;
  assign start_new = (literal_valid && !literal_fits) || (match_token && !match_fits);
  assign send = !tok_valid || tok_ready;
  assign drained = !tok_valid && used == 3'd0;

  // TOKEN BEATS
  always_ff @(posedge clk) begin
    logic [2:0] slot_index;
    logic [1:0] open_word;
    logic       emit;
    if (!rst_n) begin
      used <= 3'd0;
      literal_count <= 2'd0;
      tok_valid <= 1'b0;
      tok_last <= 1'b0;
      tok_user <= 2'd0;
      tok_data <= '0;
      tok_keep <= '0;
      for (int i = 0; i < 4; i++) begin
        words[i] <= 32'd0;
      end
    end else begin
      if (tok_valid && tok_ready) begin
        tok_valid <= 1'b0;
      end
      emit = send && (start_new || full || (finish && !finished && !literal_valid && !match_token) ||
                      ((flush || fetch == FETCH_FLUSH) && used != 3'd0 && !literal_valid && !match_token));
      if (emit) begin
        tok_valid <= 1'b1;
        tok_data <= {words[3], words[2], words[1], words[0]};
        tok_keep <= {{4{used > 3'd3}}, {4{used > 3'd2}}, {4{used > 3'd1}}, {4{used > 3'd0}}};
        tok_last <= finish && !finished && !literal_valid && !match_token;
        tok_user <= finish && !finished && !literal_valid && !match_token ? finish_status : 2'd0;
        used <= 3'd0;
        literal_count <= 2'd0;
      end
      slot_index = emit ? 3'd0 : used;
      open_word = 2'(used - 3'd1);
      if (literal_valid) begin
        if (!emit && literal_count != 2'd0 && literal_count != 2'd3) begin
          for (int w = 0; w < 4; w++) begin
            if (2'(w) == open_word) begin
              for (int k = 0; k < 4; k++) begin
                if (2'(k) == literal_count) begin
                  words[w][8*k +: 8] <= literal_byte;
                end
              end
              words[w][25:24] <= literal_count;
            end
          end
          literal_count <= literal_count + 2'd1;
        end else begin
          for (int w = 0; w < 4; w++) begin
            if (2'(w) == slot_index[1:0]) begin
              words[w] <= {8'h00, 8'h00, 8'h00, literal_byte};
            end
          end
          used <= slot_index + 3'd1;
          literal_count <= 2'd1;
        end
      end else if (match_token) begin
        for (int w = 0; w < 4; w++) begin
          if (2'(w) == slot_index[1:0]) begin
            words[w] <= {2'b01, 21'd0, match_length};
          end
          if (2'(w) == slot_index[1:0] + 2'd1) begin
            words[w] <= match_dist;
          end
        end
        used <= slot_index + 3'd2;
        literal_count <= 2'd0;
      end
    end
  end
  assign tok_stream = stream;

  always_ff @(posedge clk) begin
    if (!rst_n || !finish) begin
      finished <= 1'b0;
    end else if (send) begin
      finished <= 1'b1;
    end
  end

  // POSITION AND KNOWN BYTES
  // A match is kept when its source lies in the known bytes and the copy queue has room. Any other match
  // empties the queue, and the tail then knows no byte before the match end.
  assign queue_full = queue_count + 4'(enter_push) >= 4'(QUEUE_DEPTH);
  assign copy_busy = head_valid || queue_count != 4'd0 || enter_push;
  assign match_kept = match_dist < 32'd2040 && 12'(match_dist) + 12'd1 <= {1'b0, known} && !queue_full;
  assign queue_push = literal_valid || (match_token && match_kept);
  assign queue_flush = (literal_valid && queue_full) || (match_token && !match_kept);
  assign queue_entry = literal_valid ? {1'b1, 9'd1, 4'd0, literal_byte} : {1'b0, match_length, 12'(match_dist) + 12'd1};

  always_ff @(posedge clk) begin
    logic [11:0] grown;
    grown = {1'b0, known} + {3'd0, match_length};
    if (!rst_n) begin
      position <= '0;
      known <= 11'd0;
    end else if (position_load) begin
      position <= position_value;
      known <= known_value > KNOWN_MAX ? KNOWN_MAX : known_value;
    end else if (literal_valid) begin
      position <= position + POS_W'(1);
      if (queue_full) begin
        known <= 11'd1;
      end else begin
        known <= known == KNOWN_MAX ? known : known + 11'd1;
      end
    end else if (match_token) begin
      position <= position + POS_W'(match_length);
      if (match_kept) begin
        known <= grown > {1'b0, KNOWN_MAX} ? KNOWN_MAX : grown[10:0];
      end else begin
        known <= 11'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_row <= 8'd0;
      write_data <= 64'd0;
    end else if (copy_step && row_complete) begin
      write_pending <= 1'b1;
      write_row <= done[10:3];
      write_data <= composed;
    end else if (row_save) begin
      write_pending <= 1'b1;
      write_row <= position[10:3];
      write_data <= row;
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  // PREFETCH FOR THE LITERAL AFTER A MATCH
  // During the last decision of a match both candidate endings are known. Their previous and match bytes
  // lie before the match, so the rows holding them are read in D3 and D4, ahead of every other tail user,
  // and the bytes are ready for the literal root in the decision that follows. Only bytes that the copier
  // has written count, and the copier holds from D2 so that the row register and the port stay as seen.
  function automatic logic [11:0] fast_mod(input logic [8:0] value, input logic [11:0] divisor);
    logic [11:0] result;
    result = 12'hFFF;
    if ({3'd0, value} < divisor) begin
      result = {3'd0, value};
    end else if (divisor <= 12'd8) begin
      for (int d = 1; d <= 8; d++) begin
        if (divisor == 12'(d)) begin
          result = 12'(value % 9'(d));
        end
      end
    end else if ((divisor & (divisor - 12'd1)) == 12'd0) begin
      result = {3'd0, value} & (divisor - 12'd1);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ok <= 2'b00;
    end else if (candidate_d2) begin
      for (int b = 0; b < 2; b++) begin
        logic [8:0]  length;
        logic [31:0] rep0;
        logic [11:0] distance;
        logic [11:0] remainder;
        logic [11:0] back_prev;
        logic [11:0] back_match;
        logic [11:0] at_prev;
        logic [11:0] at_match;
        length = b == 0 ? candidate_length_zero : candidate_length_one;
        rep0 = b == 0 ? candidate_rep0_zero : candidate_rep0_one;
        distance = 12'(rep0) + 12'd1;
        remainder = fast_mod(length, distance);
        back_match = distance - remainder;
        back_prev = remainder == 12'd0 ? 12'd1 : distance - remainder + 12'd1;
        at_prev = position[11:0] - back_prev;
        at_match = position[11:0] - back_match;
        fetch_ok[b] <= candidate_match[b] && rep0 < 32'd2040 && distance <= {1'b0, known} &&
                       remainder != 12'hFFF && back_prev > behind && back_match > behind;
        prev_row_at[b] <= at_prev[10:3];
        prev_byte_at[b] <= at_prev[2:0];
        prev_in_old[b] <= back_prev <= old_reach;
        match_row_at[b] <= at_match[10:3];
        match_byte_at[b] <= at_match[2:0];
        match_in_old[b] <= back_match <= old_reach;
      end
    end
  end

  // ROWS TO READ IN D3 AND D4
  always_comb begin
    logic [7:0] wanted_row [4];
    logic       wanted [4];
    wanted_row[0] = prev_row_at[0];
    wanted_row[1] = match_row_at[0];
    wanted_row[2] = prev_row_at[1];
    wanted_row[3] = match_row_at[1];
    wanted[0] = fetch_ok[0] && !prev_in_old[0];
    wanted[1] = fetch_ok[0] && !match_in_old[0];
    wanted[2] = fetch_ok[1] && !prev_in_old[1];
    wanted[3] = fetch_ok[1] && !match_in_old[1];
    first_valid = 1'b0;
    first_row = 8'd0;
    second_valid = 1'b0;
    second_row = 8'd0;
    // The first row is one of the first candidate's and the second, where it can be, one of the other's.
    // The candidate taken then lacks one row at most, which is read after the decision.
    for (int i = 0; i < 4; i++) begin
      if (wanted[i] && !first_valid) begin
        first_valid = 1'b1;
        first_row = wanted_row[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (wanted[(i + 2) % 4] && !second_valid && wanted_row[(i + 2) % 4] != first_row) begin
        second_valid = 1'b1;
        second_row = wanted_row[(i + 2) % 4];
      end
    end
    for (int b = 0; b < 2; b++) begin
      logic prev_hit;
      logic match_hit;
      prev_hit = prev_in_old[b] || prev_row_at[b] == first_row || (second_valid && prev_row_at[b] == second_row);
      match_hit = match_in_old[b] || match_row_at[b] == first_row || (second_valid && match_row_at[b] == second_row);
      covered[b] = fetch_ok[b] && prev_hit && match_hit;
      late[b] = fetch_ok[b] && !covered[b] && (prev_hit || match_hit || prev_row_at[b] == match_row_at[b]);
    end
  end

  assign port_free = !restore_pending;
  assign prefetch_first = candidate_d3 && first_valid && port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_second <= 1'b0;
      covered_held <= 2'b00;
      late_held <= 2'b00;
      old_row <= 64'd0;
    end else begin
      prefetch_second <= candidate_d3 && second_valid && port_free;
      if (candidate_d3) begin
        covered_held <= port_free ? covered : 2'b00;
        late_held <= port_free ? late : 2'b00;
        first_held <= first_row;
        second_held <= second_row;
        second_held_valid <= second_valid;
      end
      if (fetch == FETCH_THIRD) begin
        second_data <= tail_rdata;
      end
      if (candidate_d4) begin
        first_data <= tail_rdata;
      end
      if (candidate_d2) begin
        old_row <= row;
      end
    end
  end

  // TAIL COPIER
  // Literals and kept matches enter the copy queue in stream order, and the copier writes their bytes
  // behind the lane, a row part at a time. A row part takes its source from two tail rows at a distance of
  // eight or more. Below eight the source bytes lie in the last written row and the row register, and the
  // byte at q is the one at q less a whole number of distances that falls before the part.
  // A table of every value and divisor, to keep the remainder two gates deep
  function automatic logic [2:0] lane_mod(input logic [2:0] value, input logic [2:0] divisor);
    logic [2:0] result;
    result = value;
    for (int v = 0; v < 8; v++) begin
      for (int d = 1; d < 8; d++) begin
        if (value == 3'(v) && divisor == 3'(d)) begin
          result = 3'(v % d);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] pick(input logic [63:0] low, input logic [63:0] high, input logic [3:0] at);
    logic [7:0] result;
    result = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (at == 4'(i)) begin
        result = low[8*i +: 8];
      end
      if (at == 4'(i + 8)) begin
        result = high[8*i +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic row_held(input logic [7:0] index);
    return (last_valid && last_index == index) || (copy_read_issued && copy_issued_row == index) ||
           (window_valid[index[0]] && window_row[index[0]] == index);
  endfunction

  function automatic logic [63:0] row_data(input logic [7:0] index);
    logic [63:0] result;
    if (last_valid && last_index == index) begin
      result = last_row;
    end else if (copy_read_issued && copy_issued_row == index) begin
      result = tail_rdata;
    end else begin
      result = window_data[index[0]];
    end
    return result;
  endfunction

  // NEXT ROW PART
  assign copy_count = {1'b0, head_left} < 10'd8 - 10'(done[2:0]) ? 4'(head_left) : 4'd8 - {1'b0, done[2:0]};
  assign copy_row_a = head_near ? done[10:3] - 8'd1 : head_source[10:3];
  assign copy_row_b = copy_row_a + 8'd1;
  assign need_a = !head_literal && (!head_near || {9'd0, done[2:0]} < head_distance);
  assign need_b = !head_literal && !head_near && {1'b0, head_source[2:0]} + copy_count > 4'd8;
  assign have_a = !need_a || row_held(copy_row_a);
  assign have_b = !need_b || row_held(copy_row_b);
  assign data_a = row_data(copy_row_a);
  assign data_b = row_data(copy_row_b);
  assign row_complete = {1'b0, done[2:0]} + copy_count == 4'd8;

  always_comb begin
    composed = row;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] step;
      logic [3:0] at;
      step = 3'(j) - done[2:0];
      if (head_near) begin
        at = 4'd8 + {1'b0, done[2:0]} - head_distance[3:0] + {1'b0, lane_mod(step, head_distance[2:0])};
      end else begin
        at = {1'b0, head_source[2:0]} + {1'b0, step};
      end
      if (3'(j) >= done[2:0] && 4'(j) < {1'b0, done[2:0]} + copy_count) begin
        if (head_literal) begin
          composed[8*j +: 8] = head_distance[7:0];
        end else if (head_near) begin
          composed[8*j +: 8] = pick(data_a, row, at);
        end else begin
          composed[8*j +: 8] = pick(data_a, data_b, at);
        end
      end
    end
  end

  // READ AHEAD
  // While a row part is written, the source row of the next part is read if the port is free. The row
  // being completed is skipped, since its tail copy is written only in the next cycle.
  assign ahead_source = head_source + 12'(copy_count);
  assign ahead_left = head_left - 9'(copy_count);
  assign ahead_count = ahead_left < 9'd8 ? 4'(ahead_left) : 4'd8;
  assign ahead_row_a = ahead_source[10:3];
  assign ahead_row_b = ahead_row_a + 8'd1;
  assign ahead_want_a = !row_held(ahead_row_a) && ahead_row_a != done[10:3];
  assign ahead_want_b = {1'b0, ahead_source[2:0]} + ahead_count > 4'd8 && !row_held(ahead_row_b) &&
                        ahead_row_b != done[10:3];
  assign ahead_read = copy_step && !head_literal && !head_near && row_complete && ahead_left != 9'd0 &&
                      (ahead_want_a || ahead_want_b);

  // The copier holds in D3 and D4 of a decision that can end a match, so that the prefetch reads, and a
  // third read in the cycle after D4, find the row register and the tail as D2 saw them. A completed row
  // waits for those reads, and the copier then completes no other.
  assign copy_hold = (candidate_d3 || candidate_d4) && fetch_ok != 2'b00;
  assign copy_step = head_valid && !copy_hold && have_a && have_b && !(write_pending && !write_grant && row_complete);
  assign copy_read = head_valid && !copy_hold && copy_port && (!(have_a && have_b) || ahead_read);
  always_comb begin
    if (copy_step) begin
      copy_read_row = ahead_want_a ? ahead_row_a : ahead_row_b;
    end else begin
      copy_read_row = have_a ? copy_row_b : copy_row_a;
    end
  end
  assign behind = position[11:0] - done;
  assign old_reach = behind + {9'd0, done[2:0]};

  // ENTRY STAGE
  // Tokens reach the copy queue a cycle after the sequencer gives them, so that the decision of D4 drives
  // only these registers and the position.
  always_ff @(posedge clk) begin
    if (!rst_n || position_load) begin
      enter_push <= 1'b0;
      enter_flush <= 1'b0;
    end else begin
      enter_push <= queue_push;
      enter_flush <= queue_flush;
    end
    enter_literal <= literal_valid;
    enter_entry <= queue_entry;
    enter_done <= literal_valid ? position[11:0] : position[11:0] + 12'(match_length);
  end

  // HEAD ENTRY
  // The entry being copied is held in registers, with its source position, to keep the queue's read
  // multiplexer and the source subtraction out of the copier's own paths.
  assign head_done = copy_step && {5'd0, copy_count} == head_left;
  assign head_take = (!head_valid || head_done) && (queue_count != 4'd0 || enter_push);
  assign head_next = queue_count != 4'd0 ? queue[queue_head] : enter_entry;
  assign head_start = head_valid ? done + 12'(copy_count) : done;

  always_ff @(posedge clk) begin
    if (!rst_n || position_load || enter_flush) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      head_valid <= 1'b0;
      window_valid[0] <= 1'b0;
      window_valid[1] <= 1'b0;
      copy_read_issued <= 1'b0;
      if (!rst_n) begin
        done <= 12'd0;
        last_valid <= 1'b0;
      end else if (position_load) begin
        done <= position_value[11:0];
        last_valid <= 1'b0;
      end else begin
        done <= enter_done;
      end
      // A literal that finds the queue full starts it again.
      if (rst_n && !position_load && enter_literal) begin
        head_valid <= 1'b1;
        head_literal <= 1'b1;
        head_distance <= enter_entry[11:0];
        head_near <= 1'b0;
        head_left <= 9'd1;
      end
    end else begin
      copy_read_issued <= copy_read;
      copy_issued_row <= copy_read_row;
      if (copy_read_issued) begin
        window_valid[copy_issued_row[0]] <= 1'b1;
        window_row[copy_issued_row[0]] <= copy_issued_row;
        window_data[copy_issued_row[0]] <= tail_rdata;
      end

      // queue
      if (enter_push && !(head_take && queue_count == 4'd0)) begin
        queue[queue_tail] <= enter_entry;
        queue_tail <= queue_tail + 3'd1;
      end
      if (head_take && queue_count != 4'd0) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(enter_push && !(head_take && queue_count == 4'd0)) -
                     4'(head_take && queue_count != 4'd0);

      // row part
      if (copy_step) begin
        row <= composed;
        done <= done + 12'(copy_count);
        head_left <= head_left - 9'(copy_count);
        head_source <= head_source + 12'(copy_count);
        if (row_complete) begin
          last_valid <= 1'b1;
          last_index <= done[10:3];
          last_row <= composed;
        end
      end

      // next entry
      if (head_take) begin
        head_valid <= 1'b1;
        head_literal <= head_next[21];
        head_distance <= head_next[11:0];
        head_near <= !head_next[21] && head_next[11:0] < 12'd8;
        head_left <= head_next[20:12];
        head_source <= head_start - head_next[11:0];
        window_valid[0] <= 1'b0;
        window_valid[1] <= 1'b0;
      end else if (head_done) begin
        head_valid <= 1'b0;
      end
    end
    if (!rst_n) begin
      row <= 64'd0;
    end else if (restore_read) begin
      row <= tail_rdata;
    end
  end

  // TAIL PORT
  // The prefetch of a match's last decision and its third row go first, then a completed row, then a switch
  // restore and a context fetch, and the copier reads with what is left.
  assign port_prefetch = prefetch_first || prefetch_second;
  assign write_grant = write_pending && !port_prefetch && !third_read;
  assign copy_port = !write_pending && !restore_pending && !port_prefetch && !third_read && !fetch_read;
  assign tail_en = write_pending || restore_pending || port_prefetch || third_read || fetch_read || copy_read;
  assign tail_we = write_grant;
  assign tail_wdata = write_data;
  always_comb begin
    if (prefetch_first) begin
      tail_addr = first_row;
    end else if (prefetch_second) begin
      tail_addr = second_held;
    end else if (third_read) begin
      tail_addr = third_row;
    end else if (write_pending) begin
      tail_addr = write_row;
    end else if (restore_pending) begin
      tail_addr = position[10:3];
    end else if (fetch_read) begin
      tail_addr = read_which ? match_pos[10:3] : prev_pos[10:3];
    end else begin
      tail_addr = copy_read_row;
    end
  end
  assign tail_idle = !write_pending && !restore_pending && !restore_read && !copy_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_pending <= 1'b0;
      restore_read <= 1'b0;
    end else begin
      restore_read <= restore_pending && !write_pending;
      if (row_restore) begin
        restore_pending <= 1'b1;
      end else if (!write_pending) begin
        restore_pending <= 1'b0;
      end
    end
  end

  // CONTEXT FETCH
  // After a match the bytes come from the prefetch or else from the history port, because a tail read
  // here would hold the loop. A refetch reads the tail, once the copier has written the byte.
  assign prev_known = known != 11'd0 && behind == 12'd0 && !after_match;
  assign match_known = {22'd0, known} >= match_distance && {21'd0, behind} < match_distance && !after_match;
  assign prev_in_row = prev_pos[11:3] == done[11:3];
  assign match_in_row = match_pos[11:3] == done[11:3];
  assign read_which = !(want[0] && prev_known);
  assign fetch_read = fetch == FETCH_READ && !write_pending && !read_issued && !restore_pending && !restore_read &&
                      !port_prefetch &&
                      ((want[0] && prev_known && !prev_in_row) ||
                       (!(want[0] && prev_known) && want[1] && match_known && !match_in_row));
  assign history_wait = fetch == FETCH_FLUSH || fetch == FETCH_ASK || fetch == FETCH_WAIT ||
                        ((fetch == FETCH_LOOK || fetch == FETCH_READ) &&
                         ((want[0] && !prev_known) || (want[1] && !match_known)));
  assign history_idle = fetch == FETCH_IDLE && !fetch_late;
  assign third_read = fetch == FETCH_THIRD && !restore_pending;
  assign third_row = !prev_in_old[deliver_bit] && !late_row_held(prev_row_at[deliver_bit]) ?
                     prev_row_at[deliver_bit] : match_row_at[deliver_bit];

  // CONTEXT BYTES OUT
  // The bytes of a third row go out in the cycle its read returns, early enough for D3 of the decision
  // that follows the match.
  assign prev_valid = prev_out_valid || fetch_late;
  assign prev_byte = fetch_late ? late_byte(prev_in_old[deliver_bit], prev_row_at[deliver_bit],
                                            prev_byte_at[deliver_bit]) : prev_out_byte;
  assign match_valid = match_out_valid || fetch_late;
  assign match_byte = fetch_late ? late_byte(match_in_old[deliver_bit], match_row_at[deliver_bit],
                                             match_byte_at[deliver_bit]) : match_out_byte;
  assign hist_req_valid = fetch == FETCH_ASK && (want & ~asked) != 2'b00;
  assign hist_req_tag = want[0] && !asked[0] ? 1'b0 : 1'b1;
  assign hist_req_pos = hist_req_tag ? match_pos : prev_pos;

  always_ff @(posedge clk) begin
    logic [1:0] now_asked;
    logic [1:0] now_answered;
    prev_out_valid <= 1'b0;
    match_out_valid <= 1'b0;
    fetch_late <= 1'b0;
    now_asked = asked | (hist_req_valid && hist_req_ready ? (hist_req_tag ? 2'b10 : 2'b01) : 2'b00);
    now_answered = answered | (hist_rsp_valid ? (hist_rsp_tag ? 2'b10 : 2'b01) : 2'b00);
    if (!rst_n) begin
      fetch <= FETCH_IDLE;
      want <= 2'b00;
      asked <= 2'b00;
      answered <= 2'b00;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      prev_pos <= '0;
      match_pos <= '0;
      match_distance <= 33'd0;
      after_match <= 1'b0;
      prev_out_byte <= 8'd0;
      match_out_byte <= 8'd0;
    end else begin
      read_issued <= fetch_read;
      read_returned <= read_which;
      asked <= now_asked;
      answered <= now_answered;
      if (read_issued) begin
        if (read_returned) begin
          match_out_valid <= 1'b1;
          match_out_byte <= tail_rdata[8*match_pos[2:0] +: 8];
          want[1] <= 1'b0;
        end else begin
          prev_out_valid <= 1'b1;
          prev_out_byte <= tail_rdata[8*prev_pos[2:0] +: 8];
          want[0] <= 1'b0;
        end
      end
      if (hist_rsp_valid) begin
        if (hist_rsp_tag) begin
          match_out_valid <= 1'b1;
          match_out_byte <= hist_rsp_byte;
        end else begin
          prev_out_valid <= 1'b1;
          prev_out_byte <= hist_rsp_byte;
        end
      end
      case (fetch)
        FETCH_IDLE: begin
          if (context_req && match_token && covered_held[match_bit]) begin
            deliver_bit <= match_bit;
            fetch <= FETCH_DELIVER;
          end else if (context_req && match_token && late_held[match_bit]) begin
            deliver_bit <= match_bit;
            match_distance <= {1'b0, context_dist} + 33'd1;
            fetch <= FETCH_THIRD;
          end else if (context_req) begin
            after_match <= match_token;
            match_distance <= {1'b0, context_dist} + 33'd1;
            fetch <= FETCH_LOOK;
            want <= 2'b11;
            asked <= 2'b00;
            answered <= 2'b00;
          end
        end
        FETCH_LOOK: begin
          prev_pos <= position - POS_W'(1);
          match_pos <= position - POS_W'(match_distance);
          fetch <= FETCH_READ;
        end
        FETCH_READ: begin
          if (!read_issued && !fetch_read && !restore_pending && !restore_read) begin
            if (want[0] && prev_known) begin
              if (prev_in_row) begin
                prev_out_valid <= 1'b1;
                prev_out_byte <= row[8*prev_pos[2:0] +: 8];
                want[0] <= 1'b0;
              end
            end else if (want[1] && match_known) begin
              if (match_in_row) begin
                match_out_valid <= 1'b1;
                match_out_byte <= row[8*match_pos[2:0] +: 8];
                want[1] <= 1'b0;
              end
            end else begin
              fetch <= want == 2'b00 ? FETCH_IDLE : FETCH_FLUSH;
            end
          end
        end
        FETCH_DELIVER: begin
          prev_out_valid <= 1'b1;
          prev_out_byte <= prefetched(prev_in_old[deliver_bit], prev_row_at[deliver_bit], prev_byte_at[deliver_bit]);
          match_out_valid <= 1'b1;
          match_out_byte <= prefetched(match_in_old[deliver_bit], match_row_at[deliver_bit],
                                   match_byte_at[deliver_bit]);
          fetch <= FETCH_IDLE;
        end
        FETCH_THIRD: begin
          // Without the port the bytes go the way of any other fetch after a match.
          if (third_read) begin
            fetch_late <= 1'b1;
            fetch <= FETCH_IDLE;
          end else begin
            after_match <= 1'b1;
            want <= 2'b11;
            asked <= 2'b00;
            answered <= 2'b00;
            fetch <= FETCH_LOOK;
          end
        end
        FETCH_FLUSH: begin
          if (used == 3'd0) begin
            fetch <= FETCH_ASK;
          end
        end
        FETCH_ASK: begin
          if ((want & ~now_asked) == 2'b00) begin
            fetch <= FETCH_WAIT;
          end
        end
        default: begin
          if ((now_asked & ~now_answered) == 2'b00) begin
            fetch <= FETCH_IDLE;
            want <= 2'b00;
          end
        end
      endcase
    end
  end

  function automatic logic late_row_held(input logic [7:0] row_at);
    return row_at == first_held || (second_held_valid && row_at == second_held);
  endfunction

  function automatic logic [7:0] late_byte(input logic in_old, input logic [7:0] row_at, input logic [2:0] byte_at);
    logic [63:0] data;
    if (in_old) begin
      data = old_row;
    end else if (row_at == first_held) begin
      data = first_data;
    end else if (second_held_valid && row_at == second_held) begin
      data = second_data;
    end else begin
      data = tail_rdata;
    end
    return data[8*byte_at +: 8];
  endfunction

  function automatic logic [7:0] prefetched(input logic in_old, input logic [7:0] row_at, input logic [2:0] byte_at);
    logic [63:0] data;
    data = in_old ? old_row : row_at == first_held ? first_data : tail_rdata;
    return data[8*byte_at +: 8];
  endfunction

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(copy_step && copy_hold))
        else $error("tail copier moved during a prefetch");
      assert (!(enter_push && queue_count == 4'(QUEUE_DEPTH) && !(head_take && queue_count != 4'd0)))
        else $error("copy queue overflow");
    end
  end

endmodule
