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
  output logic                 history_wait,   // waiting on history bytes, from the tail or the port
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
  logic [63:0] row;
  logic        write_pending;
  logic [7:0]  write_row;
  logic [63:0] write_data;

  // WINDOW TAIL LIMITS
  // Every row is written whole, so the tail holds exactly the last 2,048 bytes. A switch saves the partial
  // row merged with the tail's own bytes above the position, which keep the oldest eight bytes.
  localparam logic [11:0] KNOWN_MAX = 12'd2048;
  localparam int COPY_BYTES = 16;

  // ROW SAVE
  logic        save_read;
  logic        save_merge;

  // KNOWN BYTES BEFORE A GAP
  // A match that is not copied leaves a gap of unknown bytes. The bytes before it stay known from
  // hole_top up to known_top, both counted back from the position like tail_known.
  logic [11:0] tail_known;        // known bytes before the position, up to the whole tail
  logic [11:0] hole_top;
  logic [11:0] known_top;
  logic [12:0] hole_reach;        // hole_top plus the longest copy
  logic        copy_free;
  logic        copy_start;
  logic        copy_extend;
  logic        copy_steady;       // the copier stays extendable into the next cycle
  logic        keep_older;        // a new gap keeps the bytes before the old gap
  logic [11:0] known_base;        // known bytes behind the match once the copier is done
  logic        gap_pending;       // the counts above follow the last match a cycle late
  logic        gap_kept;
  logic [8:0]  gap_length;
  logic [2:0]  gap_row_bytes;
  logic [11:0] gap_base;
  logic        extend_pending;

  // MATCH ENDINGS OF THE DECISION IN FLIGHT
  logic [1:0]  ending_match;
  logic [1:0]  ending_short;
  logic [1:0]  ending_taken;
  logic        copy_blocks;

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
  logic [63:0] old_row;           // row register when the last match came

  // COPIER
  localparam logic [2:0] COPY_IDLE = 3'd0;
  localparam logic [2:0] COPY_DIVIDE = 3'd1;
  localparam logic [2:0] COPY_RUN = 3'd2;
  localparam logic [2:0] COPY_READ = 3'd3;
  localparam logic [2:0] COPY_WRITE = 3'd4;
  localparam logic [2:0] COPY_LAST = 3'd5;

  logic [2:0]  copy;
  logic [11:0] copy_distance;
  logic [5:0]  copy_left;
  logic [11:0] copy_base;         // position of source offset zero, low bits
  logic [8:0]  copy_start_row;    // row of the match start, held in old_row
  logic [11:0] copy_dest;
  logic [63:0] copy_row;
  logic [11:0] copy_offset;
  logic [8:0]  copy_dividend;
  logic [3:0]  copy_step;
  logic [11:0] copy_known;
  logic        copy_merge;
  logic        copy_done;
  logic        copy_wants;
  logic        copy_grant;
  logic        source_valid [2];  // two source rows, by row parity
  logic [7:0]  source_row [2];
  logic [63:0] source_data [2];
  logic        source_hit;
  logic        source_parity;
  logic [11:0] source_at;
  logic        source_in_old;
  logic [7:0]  source_byte;

  // CONTEXT FETCH
  localparam logic [2:0] FETCH_IDLE = 3'd0;
  localparam logic [2:0] FETCH_LOOK = 3'd1;
  localparam logic [2:0] FETCH_READ = 3'd2;
  localparam logic [2:0] FETCH_FLUSH = 3'd3;
  localparam logic [2:0] FETCH_ASK = 3'd4;
  localparam logic [2:0] FETCH_WAIT = 3'd5;
  localparam logic [2:0] FETCH_DELIVER = 3'd6;

  logic [2:0]       fetch;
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
  logic             prev_delivered;
  logic             match_delivered;
  logic             stale;           // a token came after the request, so its answers are dropped
  logic             pending;         // a request that came while the fetch was busy
  logic             requeued;        // the fetch of a pending request

  // BEAT SPACE
  assign literal_fits = (literal_count != 2'd0 && literal_count != 2'd3) || used < 3'd4;
  assign match_fits = used <= 3'd2;
  assign full = used == 3'd4 && (literal_count == 2'd0 || literal_count == 2'd3);
  assign room = (!tok_valid || used <= 3'd2) && !copy_blocks;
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

  // POSITION AND ROW REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      tail_known <= 12'd0;
      hole_top <= 12'd0;
      known_top <= 12'd0;
      row <= 64'd0;
      old_row <= 64'd0;
    end else if (position_load) begin
      position <= position_value;
      tail_known <= {1'b0, known_value};
      hole_top <= {1'b0, known_value};
      known_top <= {1'b0, known_value};
    end else begin
      if (literal_valid) begin
        for (int i = 0; i < 8; i++) begin
          if (3'(i) == position[2:0]) begin
            row[8*i +: 8] <= literal_byte;
          end
        end
        position <= position + POS_W'(1);
        tail_known <= tail_known == KNOWN_MAX ? tail_known : tail_known + 12'd1;
        hole_top <= hole_top == KNOWN_MAX ? hole_top : hole_top + 12'd1;
        known_top <= known_top == KNOWN_MAX ? known_top : known_top + 12'd1;
      end else if (match_token) begin
        position <= position + POS_W'(match_length);
        tail_known <= 12'd0;
        old_row <= row;
      end else if (copy_merge) begin
        for (int i = 0; i < 8; i++) begin
          if (3'(i) < copy_dest[2:0]) begin
            row[8*i +: 8] <= copy_row[8*i +: 8];
          end
        end
        tail_known <= copy_known;
      end else if (copy_done) begin
        tail_known <= copy_known;
      end
      if (restore_read) begin
        row <= tail_rdata;
      end
      if (gap_pending && gap_kept) begin
        hole_top <= saturated(hole_top, gap_length);
        known_top <= saturated(known_top, gap_length);
      end else if (gap_pending) begin
        hole_top <= saturated({9'd0, gap_row_bytes}, gap_length);
        known_top <= saturated(gap_base, gap_length);
      end
    end
  end

  // The gap counts are updated in the cycle after the match, which no token and no decision's D2 follows.
  always_ff @(posedge clk) begin
    if (!rst_n || position_load) begin
      gap_pending <= 1'b0;
    end else begin
      gap_pending <= match_token;
    end
  end

  always_ff @(posedge clk) begin
    if (match_token) begin
      gap_kept <= copy_start || copy_extend || keep_older;
      gap_length <= match_length;
      gap_row_bytes <= position[2:0];
      gap_base <= known_base;
    end
  end

  // The state word keeps 11 bits, so a full tail is saved as 2,047 known bytes.
  assign known = tail_known == KNOWN_MAX ? 11'd2047 : tail_known[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_row <= 8'd0;
      write_data <= 64'd0;
    end else if (literal_valid && position[2:0] == 3'd7) begin
      write_pending <= 1'b1;
      write_row <= position[10:3];
      write_data <= {literal_byte, row[55:0]};
    end else if (save_merge) begin
      write_pending <= 1'b1;
      write_row <= position[10:3];
      for (int i = 0; i < 8; i++) begin
        write_data[8*i +: 8] <= 3'(i) < position[2:0] ? row[8*i +: 8] : tail_rdata[8*i +: 8];
      end
    end else if (write_pending) begin
      write_pending <= 1'b0;
    end
  end

  // A switch reads the row of the position first and writes back only the bytes below it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_read <= 1'b0;
      save_merge <= 1'b0;
    end else begin
      save_merge <= save_read && !write_pending;
      if (row_save) begin
        save_read <= 1'b1;
      end else if (!write_pending) begin
        save_read <= 1'b0;
      end
    end
  end

  // PREFETCH FOR THE LITERAL AFTER A MATCH
  // During the last decision of a match both candidate endings are known. Their previous and match bytes
  // lie before the match, so the rows holding them are read in D3 and D4, ahead of every other tail user,
  // and the bytes are ready for the literal root in the decision that follows.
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
        fetch_ok[b] <= candidate_match[b] && rep0 < 32'd2048 && remainder != 12'hFFF &&
                       (distance <= tail_known ||
                        (length <= 9'(COPY_BYTES) && distance <= known_top && {1'b0, distance} > hole_reach));
        prev_row_at[b] <= at_prev[10:3];
        prev_byte_at[b] <= at_prev[2:0];
        prev_in_old[b] <= back_prev <= {9'd0, position[2:0]};
        match_row_at[b] <= at_match[10:3];
        match_byte_at[b] <= at_match[2:0];
        match_in_old[b] <= back_match <= {9'd0, position[2:0]};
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
    for (int i = 0; i < 4; i++) begin
      if (wanted[i] && !first_valid) begin
        first_valid = 1'b1;
        first_row = wanted_row[i];
      end else if (wanted[i] && !second_valid && wanted_row[i] != first_row) begin
        second_valid = 1'b1;
        second_row = wanted_row[i];
      end
    end
    for (int b = 0; b < 2; b++) begin
      covered[b] = fetch_ok[b] &&
                   (prev_in_old[b] || prev_row_at[b] == first_row || (second_valid && prev_row_at[b] == second_row)) &&
                   (match_in_old[b] || match_row_at[b] == first_row || (second_valid && match_row_at[b] == second_row));
    end
  end

  // A match held for the copier reads nothing, because the copier needs the port to finish.
  assign port_free = !write_pending && !restore_pending && !save_read;
  assign prefetch_first = candidate_d3 && !copy_blocks && first_valid && port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_second <= 1'b0;
      covered_held <= 2'b00;
    end else begin
      prefetch_second <= candidate_d3 && !copy_blocks && second_valid && port_free;
      if (candidate_d3 && !copy_blocks) begin
        covered_held <= port_free ? covered : 2'b00;
        first_held <= first_row;
        second_held <= second_row;
      end
      if (candidate_d4) begin
        first_data <= tail_rdata;
      end
    end
  end

  // COPY DECISION
  function automatic logic [11:0] saturated(input logic [11:0] count, input logic [8:0] length);
    return {1'b0, count} + {4'd0, length} > {1'b0, KNOWN_MAX} ? KNOWN_MAX : count + 12'(length);
  endfunction

  assign hole_reach = {1'b0, hole_top} + 13'(COPY_BYTES);
  assign copy_free = copy == COPY_IDLE && !copy_merge && !copy_done;
  always_comb begin
    logic [11:0] distance;
    distance = 12'(match_dist) + 12'd1;
    copy_start = copy_free && match_dist < 32'd2048 &&
                 (distance <= tail_known ||
                  (match_length <= 9'(COPY_BYTES) && distance <= known_top && {1'b0, distance} > hole_reach));
  end

  // A short rep right after a copied match repeats the distance, so it lengthens that copy by one byte.
  assign copy_extend = match_length == 9'd1 &&
                       (copy == COPY_DIVIDE || copy == COPY_RUN || copy == COPY_READ || copy == COPY_WRITE);

  // A match waits in D3 of its last decision until the copier can take it, so that no match of a known
  // source is left uncopied. A short rep goes on while the copier will still run a cycle later.
  assign copy_steady = copy == COPY_DIVIDE ||
                       ((copy == COPY_RUN || copy == COPY_READ || copy == COPY_WRITE) && copy_left >= 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending_match <= 2'b00;
      ending_short <= 2'b00;
    end else if (candidate_d2) begin
      ending_match <= candidate_match;
      ending_short <= {candidate_length_one == 9'd1, candidate_length_zero == 9'd1};
    end
  end

  assign ending_taken = {2{copy_free}} | (ending_short & {2{copy_steady}});
  assign copy_blocks = candidate_d3 && (ending_match & ~ending_taken) != 2'b00;

  // A match that is not copied becomes the new gap. Its bytes and the row they start in are unknown, and
  // of the known bytes behind it only the larger of the two groups is kept.
  assign known_base = copy_free ? tail_known : copy_known;
  assign keep_older = {1'b0, known_top} > {1'b0, hole_top} + {1'b0, known_base};

  // TAIL COPIER
  // The copier writes at most the last 16 bytes of a match whose source is known. It then finishes before
  // the earliest literal after the match, nine decisions later, so the last partial row reaches the row
  // register before any literal writes into it.
  always_ff @(posedge clk) begin
    copy_merge <= 1'b0;
    copy_done <= 1'b0;
    extend_pending <= match_token && copy_extend;
    if (!rst_n || position_load) begin
      copy <= COPY_IDLE;
      source_valid[0] <= 1'b0;
      source_valid[1] <= 1'b0;
    end else if (match_token && copy_free) begin
      logic [11:0] distance;
      logic [8:0]  count;
      distance = 12'(match_dist) + 12'd1;
      count = match_length > 9'(COPY_BYTES) ? 9'(COPY_BYTES) : match_length;
      copy_distance <= distance;
      copy_left <= count[5:0];
      copy_base <= position[11:0] - distance;
      copy_start_row <= position[11:3];
      copy_dest <= position[11:0] + 12'(match_length) - 12'(count);
      copy_row <= match_length > 9'(COPY_BYTES) ? 64'd0 : row;
      copy_offset <= 12'd0;
      copy_dividend <= match_length - count;
      copy_step <= 4'd0;
      source_valid[0] <= 1'b0;
      source_valid[1] <= 1'b0;
      copy_known <= match_length > 9'(COPY_BYTES) ? 12'(COPY_BYTES) : saturated(tail_known, match_length);
      if (copy_start) begin
        copy <= match_length > 9'(COPY_BYTES) ? COPY_DIVIDE : COPY_RUN;
      end else begin
        copy <= COPY_IDLE;
      end
    end else begin
      if (extend_pending) begin
        copy_known <= saturated(copy_known, 9'd1);
      end
      if (match_token && copy_extend) begin
        copy_left <= copy_left + 6'd1;
      end
      case (copy)
        COPY_DIVIDE: begin
          // remainder of the skipped length by the distance, one dividend bit a cycle
          logic [11:0] partial;
          partial = {copy_offset[10:0], copy_dividend[8]};
          copy_dividend <= {copy_dividend[7:0], 1'b0};
          copy_offset <= partial >= copy_distance ? partial - copy_distance : partial;
          copy_step <= copy_step + 4'd1;
          if (copy_step == 4'd8) begin
            copy <= COPY_RUN;
          end
        end
        COPY_RUN: begin
          if (source_hit) begin
            for (int i = 0; i < 8; i++) begin
              if (3'(i) == copy_dest[2:0]) begin
                copy_row[8*i +: 8] <= source_byte;
              end
            end
            copy_dest <= copy_dest + 12'd1;
            copy_offset <= copy_offset + 12'd1 == copy_distance ? 12'd0 : copy_offset + 12'd1;
            copy_left <= match_token && copy_extend ? copy_left : copy_left - 6'd1;
            if (copy_left == 6'd1 && !(match_token && copy_extend)) begin
              if (copy_dest[2:0] == 3'd7) begin
                copy <= COPY_LAST;
              end else begin
                copy_merge <= 1'b1;
                copy <= COPY_IDLE;
              end
            end else if (copy_dest[2:0] == 3'd7) begin
              copy <= COPY_WRITE;
            end
          end else if (copy_grant) begin
            source_row[source_parity] <= source_at[10:3];
            copy <= COPY_READ;
          end
        end
        COPY_READ: begin
          source_valid[source_parity] <= 1'b1;
          source_data[source_parity] <= tail_rdata;
          copy <= COPY_RUN;
        end
        COPY_WRITE: begin
          if (copy_grant) begin
            copy_row <= 64'd0;
            copy <= COPY_RUN;
          end
        end
        COPY_LAST: begin
          if (copy_grant) begin
            copy_done <= 1'b1;
            copy <= COPY_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign source_at = copy_base + copy_offset;
  assign source_in_old = source_at[11:3] == copy_start_row;
  assign source_parity = source_at[3];
  assign source_hit = source_in_old || (source_valid[source_parity] && source_row[source_parity] == source_at[10:3]);
  assign source_byte = source_in_old ? old_row[8*source_at[2:0] +: 8] : source_data[source_parity][8*source_at[2:0] +: 8];

  // TAIL PORT
  // A completed row is written first, then a switch's save or restore read, then the prefetch of a
  // match's last decision, then a context fetch, and the copier takes what is left.
  assign port_prefetch = prefetch_first || prefetch_second;
  assign copy_wants = (copy == COPY_RUN && !source_hit) ||
                      copy == COPY_WRITE || copy == COPY_LAST;
  assign copy_grant = copy_wants && !write_pending && !restore_pending && !save_read && !port_prefetch &&
                      !fetch_read;
  assign tail_en = write_pending || ((restore_pending || save_read) && !write_pending) || port_prefetch ||
                   fetch_read || copy_grant;
  assign tail_we = write_pending || (copy_grant && (copy == COPY_WRITE || copy == COPY_LAST));
  assign tail_wdata = write_pending ? write_data : copy_row;
  always_comb begin
    if (write_pending) begin
      tail_addr = write_row;
    end else if (restore_pending || save_read) begin
      tail_addr = position[10:3];
    end else if (prefetch_first) begin
      tail_addr = first_row;
    end else if (prefetch_second) begin
      tail_addr = second_held;
    end else if (fetch_read) begin
      tail_addr = read_which ? match_pos[10:3] : prev_pos[10:3];
    end else if (copy == COPY_RUN) begin
      tail_addr = source_at[10:3];
    end else begin
      tail_addr = copy_dest[10:3] - 8'd1;
    end
  end
  assign tail_idle = !write_pending && !restore_pending && !restore_read && !save_read && !save_merge &&
                     copy == COPY_IDLE;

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
  assign prev_known = tail_known != 12'd0;
  assign match_known = {21'd0, tail_known} >= match_distance;
  assign prev_in_row = prev_pos[POS_W-1:3] == position[POS_W-1:3];
  assign match_in_row = match_pos[POS_W-1:3] == position[POS_W-1:3];
  assign read_which = !(want[0] && prev_known);
  assign fetch_read = fetch == FETCH_READ && copy_free && !write_pending && !read_issued && !restore_pending &&
                      !restore_read && !port_prefetch &&
                      ((want[0] && prev_known && !prev_in_row) ||
                       (!(want[0] && prev_known) && want[1] && match_known && !match_in_row));
  // A fetch from the tail after a copy also counts as a wait for history bytes, not as loop time.
  assign history_wait = fetch == FETCH_FLUSH || fetch == FETCH_ASK || fetch == FETCH_WAIT || pending || requeued ||
                        ((fetch == FETCH_LOOK || fetch == FETCH_READ) && want != 2'b00);
  assign history_idle = fetch == FETCH_IDLE && !pending;
  assign hist_req_valid = fetch == FETCH_ASK && (want & ~asked) != 2'b00;
  assign hist_req_tag = want[0] && !asked[0] ? 1'b0 : 1'b1;
  assign hist_req_pos = hist_req_tag ? match_pos : prev_pos;

  // A request that meets a busy fetch is held pending until that fetch ends. It then takes its distance
  // from the sequencer, which holds the match's rep0 and takes no token until the literal after the
  // match has its bytes. Every token taken while a fetch is busy makes that fetch's late answers stale,
  // because the sequencer has moved on from the bytes they carry.
  assign prev_valid = prev_delivered && !stale;
  assign match_valid = match_delivered && !stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      stale <= 1'b0;
      requeued <= 1'b0;
    end else if (fetch == FETCH_IDLE) begin
      pending <= 1'b0;
      requeued <= pending;
      if (pending || context_req) begin
        stale <= 1'b0;
      end
    end else begin
      if (context_req) begin
        pending <= 1'b1;
      end
      if (literal_valid || match_token) begin
        stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] now_asked;
    logic [1:0] now_answered;
    prev_delivered <= 1'b0;
    match_delivered <= 1'b0;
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
      prev_byte <= 8'd0;
      match_byte <= 8'd0;
    end else begin
      read_issued <= fetch_read;
      read_returned <= read_which;
      asked <= now_asked;
      answered <= now_answered;
      if (read_issued) begin
        if (read_returned) begin
          match_delivered <= 1'b1;
          match_byte <= tail_rdata[8*match_pos[2:0] +: 8];
          want[1] <= 1'b0;
        end else begin
          prev_delivered <= 1'b1;
          prev_byte <= tail_rdata[8*prev_pos[2:0] +: 8];
          want[0] <= 1'b0;
        end
      end
      if (hist_rsp_valid) begin
        if (hist_rsp_tag) begin
          match_delivered <= 1'b1;
          match_byte <= hist_rsp_byte;
        end else begin
          prev_delivered <= 1'b1;
          prev_byte <= hist_rsp_byte;
        end
      end
      case (fetch)
        FETCH_IDLE: begin
          if (context_req && match_token && covered_held[match_bit]) begin
            deliver_bit <= match_bit;
            fetch <= FETCH_DELIVER;
          end else if (context_req || pending) begin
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
        // The bytes of the last match are known only once its copy has ended.
        FETCH_READ: begin
          if (copy_free && !read_issued && !fetch_read && !restore_pending && !restore_read) begin
            if (want[0] && prev_known) begin
              if (prev_in_row) begin
                prev_delivered <= 1'b1;
                prev_byte <= row[8*prev_pos[2:0] +: 8];
                want[0] <= 1'b0;
              end
            end else if (want[1] && match_known) begin
              if (match_in_row) begin
                match_delivered <= 1'b1;
                match_byte <= row[8*match_pos[2:0] +: 8];
                want[1] <= 1'b0;
              end
            end else begin
              fetch <= want == 2'b00 ? FETCH_IDLE : FETCH_FLUSH;
            end
          end
        end
        FETCH_DELIVER: begin
          prev_delivered <= 1'b1;
          prev_byte <= prefetched(prev_in_old[deliver_bit], prev_row_at[deliver_bit], prev_byte_at[deliver_bit]);
          match_delivered <= 1'b1;
          match_byte <= prefetched(match_in_old[deliver_bit], match_row_at[deliver_bit],
                                   match_byte_at[deliver_bit]);
          fetch <= FETCH_IDLE;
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

  function automatic logic [7:0] prefetched(input logic in_old, input logic [7:0] row_at, input logic [2:0] byte_at);
    logic [63:0] data;
    data = in_old ? old_row : row_at == first_held ? first_data : tail_rdata;
    return data[8*byte_at +: 8];
  endfunction

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(literal_valid && copy != COPY_IDLE))
        else $error("literal came while the tail copier still runs");
      assert (!((context_req || literal_valid || match_token) && pending))
        else $error("token or context request while a request is pending");
      assert (!(match_token && !copy_free && !copy_extend))
        else $error("match came while the tail copier could not take it");
    end
  end

endmodule
