// Lane testbench: one lane on two behavioral sets, an input source and a copy unit that checks every byte.
module lane_tb;
  import lzd_pkg::*;

  localparam int MAX_BYTES = 1 << 17;
  localparam int STREAM = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  // LANE PORTS
  logic                  set_rd_en;
  logic [SET_ADDR_W-1:0] set_rd_addr;
  logic [3:0]            set_rd_slot;
  logic [PROB_W-1:0]     set_rd_prob;
  logic [WORD_W-1:0]     set_rd_word;
  logic                  set_wr_en;
  logic                  set_wr_full;
  logic [SET_ADDR_W-1:0] set_wr_addr;
  logic [3:0]            set_wr_slot;
  logic [PROB_W-1:0]     set_wr_prob;
  logic [WORD_W-1:0]     set_wr_word;
  logic                  set_init;
  logic                  set_init_busy;
  logic                  set_live;
  logic [STREAM_W-1:0]   set_stream;
  logic [31:0]           set_dict_size;
  logic                  set_free;
  logic                  tail_en;
  logic                  tail_we;
  logic [7:0]            tail_addr;
  logic [63:0]           tail_wdata;
  logic [63:0]           tail_rdata;
  logic                  switch_req;
  logic                  swap;
  logic                  switch_done;
  logic                  end_valid;
  logic                  end_ready;
  logic [STREAM_W-1:0]   end_stream;
  logic [1:0]            end_status;
  logic [POS_W-1:0]      end_offset;
  logic [POS_W-1:0]      end_position;
  logic                  feed_req_valid;
  logic                  feed_req_ready;
  logic [STREAM_W-1:0]   feed_req_stream;
  logic [5:0]            feed_req_bytes;
  logic                  feed_valid;
  logic [127:0]          feed_data;
  logic [15:0]           feed_keep;
  logic                  feed_last;
  logic                  tok_valid;
  logic                  tok_ready;
  logic [127:0]          tok_data;
  logic [15:0]           tok_keep;
  logic [STREAM_W-1:0]   tok_stream;
  logic [1:0]            tok_user;
  logic                  tok_last;
  logic                  hist_req_valid;
  logic                  hist_req_ready;
  logic [STREAM_W-1:0]   hist_req_stream;
  logic [POS_W-1:0]      hist_req_pos;
  logic                  hist_req_tag;
  logic                  hist_rsp_valid;
  logic [7:0]            hist_rsp_byte;
  logic                  hist_rsp_tag;
  logic                  perf_decision;
  logic                  perf_busy;
  logic [7:0]            status;

  lzd_lane dut (.*, .rst_async_n(rst_n));

  // CASE FILES
  logic [7:0]  stream_bytes [MAX_BYTES];
  logic [7:0]  expected [MAX_BYTES];
  logic [7:0]  produced [MAX_BYTES];
  int          stream_length;
  int          expected_length;
  int          expected_status;
  int          dict_size;
  int          switch_every;
  int          slow;
  int          ecc_offset;       // switch-ins from this input offset on restore word A with bit 127, -1 for none
  int          expected_inits;   // set initialisations after the first output byte
  int          hold;             // cycles the token port is held off at each chunk end, 0 for none
  string       case_name;
  string       folder;

  // TWO SETS AND THEIR TAILS
  logic [127:0] set_words [2][1024];
  logic [63:0]  tail_rows [2][256];
  logic         live [2];
  int           pointer;
  logic [9:0]   read_addr;
  logic [3:0]   read_slot;
  int           init_count;
  int           inits;
  logic         ecc_marked;
  logic [127:0] ecc_word;

  function automatic logic [127:0] merged(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (set_wr_en && !set_wr_full && set_wr_addr == read_addr) begin
      result[11*set_wr_slot +: 11] = set_wr_prob;
    end
    return result;
  endfunction

  assign set_rd_word = merged(set_words[pointer][read_addr]);
  assign set_rd_prob = set_rd_word[11*read_slot +: 11];
  assign set_init_busy = init_count != 0;
  assign set_live = live[pointer];
  assign set_stream = STREAM;
  assign set_dict_size = dict_size;

  always @(posedge clk) begin
    if (set_rd_en) begin
      read_addr <= set_rd_addr;
      read_slot <= set_rd_slot;
    end
    if (set_wr_en) begin
      if (set_wr_full) begin
        set_words[pointer][set_wr_addr] <= set_wr_word;
      end else begin
        set_words[pointer][set_wr_addr][11*set_wr_slot +: 11] <= set_wr_prob;
      end
    end
    if (set_init) begin
      inits <= inits + 1;
      init_count <= 243;
      for (int i = 0; i < 727; i++) begin
        set_words[pointer][{8'(i / 3), 2'(i % 3)}] <= {7'd0, {11{11'd1024}}};
      end
    end else if (init_count != 0) begin
      init_count <= init_count - 1;
    end
    if (tail_en) begin
      if (tail_we) begin
        tail_rows[pointer][tail_addr] <= tail_wdata;
      end else begin
        tail_rdata <= tail_rows[pointer][tail_addr];
      end
    end
    if (swap) begin
      pointer <= 1 - pointer;
    end

    // store error on a switch-in
    if (swap && live[1 - pointer] && ecc_offset >= 0 && !ecc_marked &&
        int'(set_words[1 - pointer][{8'd242, 2'd1}][95:48]) >= ecc_offset) begin
      set_words[1 - pointer][{8'd242, 2'd1}][127] <= 1'b1;
      ecc_marked <= 1'b1;
      ecc_word <= set_words[1 - pointer][{8'd242, 2'd1}];
    end
    if (set_free) begin
      live[pointer] <= 1'b0;
    end
  end

  // INPUT SOURCE
  int read_pointer;
  int answer_left;
  int answer_delay;
  assign feed_req_ready = answer_left == 0;

  always @(posedge clk) begin
    feed_valid <= 1'b0;
    feed_last <= 1'b0;
    if (!rst_n) begin
      answer_left <= 0;
      answer_delay <= 0;
    end else if (feed_req_valid && feed_req_ready) begin
      if (feed_req_stream != STREAM || feed_req_bytes == 0 || feed_req_bytes > 32) begin
        $error("bad input request of %0d bytes", feed_req_bytes);
      end
      answer_left <= feed_req_bytes;
      answer_delay <= slow ? ($urandom % 20) : 0;
    end else if (answer_left != 0 && answer_delay != 0) begin
      answer_delay <= answer_delay - 1;
    end else if (answer_left != 0) begin
      int count;
      count = answer_left > 16 ? 16 : answer_left;
      feed_valid <= 1'b1;
      for (int i = 0; i < 16; i++) begin
        feed_data[8*i +: 8] <= i < count && read_pointer + i < stream_length ? stream_bytes[read_pointer + i] : 8'hEE;
        feed_keep[i] <= i < count;
      end
      if (read_pointer + count > stream_length) begin
        $error("input request past the end of the stream");
      end
      feed_last <= count == answer_left;
      read_pointer <= read_pointer + count;
      answer_left <= answer_left - count;
    end
  end

  // CHUNK ENDS
  localparam int MAX_CHUNKS = 64;
  localparam int HOLD_AHEAD = 32;   // output bytes before a chunk end where a hold starts
  int boundaries [MAX_CHUNKS];      // output position at each chunk end
  int boundary_count;
  bit dict_resets [MAX_CHUNKS + 1];  // chunk c starts with a dictionary reset

  // COPY UNIT
  int      out_length;
  int      beat_start;
  int      mixed_beats;
  int      next_hold;
  int      hold_left;
  int      holds;
  int      errors;
  int      beats;
  logic    ended;
  logic    last_seen;
  logic    hist_pending [2];
  logic [POS_W-1:0] hist_pos [2];
  logic    answer_tag;
  int      history_requests;

  assign hist_req_ready = !hist_pending[hist_req_tag];

  task automatic put_byte(input logic [7:0] value);
    if (out_length < MAX_BYTES) begin
      produced[out_length] = value;
      if (out_length >= expected_length || value != expected[out_length]) begin
        if (errors < 10) begin
          $display("byte %0d: got %02x expected %02x", out_length, value, expected[out_length]);
        end
        errors = errors + 1;
      end
    end
    out_length = out_length + 1;
  endtask

  always @(posedge clk) begin
    hist_rsp_valid <= 1'b0;
    if (!rst_n) begin
      tok_ready <= 1'b0;
      hist_pending[0] <= 1'b0;
      hist_pending[1] <= 1'b0;
      answer_tag <= 1'b0;
    end else begin
      // Near a chunk end the port takes a beat only while the formatter has no room, so that a beat
      // still waits when the chunk's last token arrives. The hold ends once the lane has left the chunk
      // or after the hold length, whichever comes first.
      if (hold_left != 0) begin
        hold_left <= hold_left - 1;
        if (!(status[4:0] inside {5'd3, 5'd7, 5'd8, 5'd23})) begin   // stored, run, flush, stored end
          hold_left <= 0;
        end
        tok_ready <= !dut.token_room;
      end else if (hold != 0 && next_hold < boundary_count &&
                   int'(dut.u_tok_fmt.position) + HOLD_AHEAD >= boundaries[next_hold]) begin
        next_hold <= next_hold + 1;
        holds <= holds + 1;
        hold_left <= hold;
        tok_ready <= 1'b0;
      end else begin
        tok_ready <= slow ? ($urandom % 4 != 0) : 1'b1;
      end

      if (tok_valid && tok_ready) begin
        int word_index;
        beats = beats + 1;
        beat_start = out_length;
        if (ecc_marked && (!tok_last || tok_keep != '0)) begin
          $error("token beat after the store error");
        end
        if (tok_stream != STREAM) begin
          $error("token beat of stream %0d", tok_stream);
        end
        word_index = 0;
        while (word_index < 4) begin
          logic [31:0] word;
          word = tok_data[32*word_index +: 32];
          if (!tok_keep[4*word_index]) begin
            word_index = 4;
          end else if (word[31:30] == 2'b00) begin
            for (int k = 0; k <= int'(word[25:24]); k++) begin
              put_byte(word[8*k +: 8]);
            end
            word_index = word_index + 1;
          end else if (word[31:30] == 2'b01) begin
            logic [31:0] distance;
            if (word_index == 3 || !tok_keep[4*(word_index + 1)]) begin
              $error("match word without its distance word");
            end
            distance = tok_data[32*(word_index + 1) +: 32];
            for (int k = 0; k < int'(word[8:0]); k++) begin
              if (out_length < int'(distance) + 1) begin
                $error("match distance %0d before the stream start", distance + 1);
                put_byte(8'h00);
              end else begin
                put_byte(produced[out_length - int'(distance) - 1]);
              end
            end
            word_index = word_index + 2;
          end else begin
            $error("unknown token word %08x", word);
            word_index = word_index + 1;
          end
        end

        // The formatter flushes its partial beat at every chunk end.
        for (int c = 0; c < boundary_count; c++) begin
          if (beat_start < boundaries[c] && boundaries[c] < out_length) begin
            if (mixed_beats < 10) begin
              $display("beat from byte %0d to %0d runs across the chunk end at %0d", beat_start, out_length,
                       boundaries[c]);
            end
            mixed_beats = mixed_beats + 1;
          end
        end

        if (tok_last) begin
          last_seen <= 1'b1;
          if (int'(tok_user) != expected_status) begin
            $error("final beat status %0d, expected %0d", tok_user, expected_status);
          end
        end
      end

      // history answers after the bytes are written
      if (hist_req_valid && hist_req_ready) begin
        history_requests = history_requests + 1;
        if (hist_req_stream != STREAM) begin
          $error("history request of stream %0d", hist_req_stream);
        end
        hist_pending[hist_req_tag] <= 1'b1;
        hist_pos[hist_req_tag] <= hist_req_pos;
      end
      if (hist_pending[answer_tag] && int'(hist_pos[answer_tag]) < out_length && (!slow || $urandom % 3 == 0)) begin
        hist_rsp_valid <= 1'b1;
        hist_rsp_tag <= answer_tag;
        hist_rsp_byte <= produced[int'(hist_pos[answer_tag])];
        hist_pending[answer_tag] <= 1'b0;
      end
      answer_tag <= !answer_tag;
    end
  end

  // CONTEXT BYTES
  // In D3 of an is_match decision every context byte that the sequencer holds as valid must match the
  // output: the previous byte, or 0 at a dictionary reset, and after a match the byte rep0 + 1 back.
  // The literal after a match reads both from here, and with lc 0 a wrong previous byte leaves the
  // output intact until a distance-one match copies it.
  int context_checks;
  int context_errors;

  function automatic bit reset_at(input int position);
    if (position == 0) begin
      return 1'b1;
    end
    for (int c = 0; c < boundary_count; c++) begin
      if (boundaries[c] == position) begin
        return dict_resets[c + 1];
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dut.u_seq.d3 && dut.u_seq.current.step == 4'd1) begin   // STEP_IS_MATCH
      int   at;
      int   back;
      logic [7:0] wanted;
      at = int'(dut.u_tok_fmt.position);
      back = at - int'(dut.u_seq.current.rep0) - 1;
      if (dut.u_seq.prev_valid && at <= expected_length) begin
        context_checks = context_checks + 1;
        wanted = reset_at(at) ? 8'h00 : expected[at - 1];
        if (dut.u_seq.prev_byte != wanted) begin
          if (context_errors < 10) begin
            $display("previous byte at %0d: %02x held, %02x expected", at, dut.u_seq.prev_byte, wanted);
          end
          context_errors = context_errors + 1;
        end
      end
      if (dut.u_seq.match_valid && dut.u_seq.current.state >= 4'd7 && at <= expected_length && back >= 0) begin
        context_checks = context_checks + 1;
        if (dut.u_seq.match_byte != expected[back]) begin
          if (context_errors < 10) begin
            $display("match byte at %0d: %02x held, %02x expected", at, dut.u_seq.match_byte, expected[back]);
          end
          context_errors = context_errors + 1;
        end
      end
    end
  end

  // PROGRESS
  int idle_cycles;

  always @(posedge clk) begin
    if (!rst_n || (tok_valid && tok_ready) || feed_valid) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
  end

  // END REPORT
  assign end_ready = 1'b1;

  // SWITCHES
  int   decisions;
  int   busy_cycles;
  int   next_switch;
  int   switches;
  logic ecc_requested;

  always @(posedge clk) begin
    if (!rst_n) begin
      switch_req <= 1'b0;
      decisions <= 0;
      busy_cycles <= 0;
      ecc_requested <= 1'b0;
    end else begin
      if (perf_decision) begin
        decisions <= decisions + 1;
      end
      if (perf_busy) begin
        busy_cycles <= busy_cycles + 1;
      end
      if (switch_done) begin
        switch_req <= 1'b0;
        switches <= switches + 1;
      end else if (!ended && !switch_req && !set_live) begin
        switch_req <= 1'b1;
      end else if (!ended && !switch_req && ecc_offset >= 0 && !ecc_marked && !ecc_requested &&
                   read_pointer >= ecc_offset) begin
        switch_req <= 1'b1;
        ecc_requested <= 1'b1;
      end else if (!ended && !switch_req && switch_every != 0 && decisions >= next_switch) begin
        switch_req <= 1'b1;
        next_switch <= next_switch + switch_every;
      end
      if (end_valid && end_ready) begin
        ended <= 1'b1;
        if (end_stream != STREAM || int'(end_status) != expected_status) begin
          $error("end status %0d, expected %0d", end_status, expected_status);
        end
        if (ecc_marked && (end_offset != ecc_word[95:48] || end_position != ecc_word[47:0])) begin
          $error("store error reported at offset %0d position %0d, expected %0d and %0d",
                 end_offset, end_position, ecc_word[95:48], ecc_word[47:0]);
        end
      end
    end
  end

  // SWITCH TIME
  // Counted from the cycle that takes the request, at a boundary or in idle, to switch_done, leaving out
  // cycles with a token beat held back by the receiver.
  int   switch_cycles;
  int   switch_longest;
  logic switch_timing;

  always @(posedge clk) begin
    if (!rst_n) begin
      switch_timing <= 1'b0;
      switch_longest <= 0;
    end else if (switch_done) begin
      if (switch_timing) begin
        if (switch_cycles > 32) begin
          $error("switch took %0d cycles", switch_cycles);
        end
        if (switch_cycles > switch_longest) begin
          switch_longest <= switch_cycles;
        end
      end
      switch_timing <= 1'b0;
    end else if (switch_timing) begin
      if (!(tok_valid && !tok_ready)) begin
        switch_cycles <= switch_cycles + 1;
      end
    end else if (switch_req && status[4:0] <= 5'd1) begin
      switch_timing <= 1'b1;
      switch_cycles <= 1;
    end
  end

  // RUN
  initial begin
    int   file;
    int   cycles;
    logic busy_exact;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "text";
    end
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "/var/cache/kholat-lzd/lane";
    end
    if (!$value$plusargs("switch=%d", switch_every)) begin
      switch_every = 0;
    end
    if (!$value$plusargs("slow=%d", slow)) begin
      slow = 0;
    end
    if (!$value$plusargs("hold=%d", hold)) begin
      hold = 0;
    end
    file = $fopen({folder, "/", case_name, ".cfg"}, "r");
    if (file == 0) begin
      $fatal(1, "no case file for %s", case_name);
    end
    ecc_offset = -1;
    void'($fscanf(file, "%h %h %h %h %h %h", stream_length, expected_length, dict_size, expected_status, ecc_offset,
                  expected_inits));
    $fclose(file);
    $readmemh({folder, "/", case_name, ".in.hex"}, stream_bytes, 0, stream_length - 1);
    if (expected_length > 0) begin
      $readmemh({folder, "/", case_name, ".out.hex"}, expected, 0, expected_length - 1);
    end

    // Output positions of the chunk ends
    boundary_count = 0;
    begin
      int at;
      int position;
      logic [7:0] control;
      at = 0;
      position = 0;
      while (at + 4 < stream_length && boundary_count < MAX_CHUNKS) begin
        control = stream_bytes[at];
        dict_resets[boundary_count] = control == 8'h01 || control >= 8'hE0;
        if (control == 8'h01 || control == 8'h02) begin
          position = position + int'({stream_bytes[at + 1], stream_bytes[at + 2]}) + 1;
          at = at + 3 + int'({stream_bytes[at + 1], stream_bytes[at + 2]}) + 1;
        end else if (control >= 8'h80) begin
          position = position + int'({control[4:0], stream_bytes[at + 1], stream_bytes[at + 2]}) + 1;
          at = at + (control >= 8'hC0 ? 6 : 5) + int'({stream_bytes[at + 3], stream_bytes[at + 4]}) + 1;
        end else begin
          break;
        end
        boundaries[boundary_count] = position;
        boundary_count = boundary_count + 1;
      end
    end

    pointer = 0;
    live[0] = 1'b0;
    live[1] = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      set_words[0][i] = '0;
      set_words[1][i] = '0;
    end

    // The stream's set as a new stream gets it, with every probability at 1024
    for (int i = 0; i < 727; i++) begin
      set_words[1][{8'(i / 3), 2'(i % 3)}] = {7'd0, {11{11'd1024}}};
    end
    set_words[1][{8'd242, 2'd1}][107:100] = 8'hFF;
    init_count = 0;
    inits = 0;
    ecc_marked = 1'b0;
    read_pointer = 0;
    out_length = 0;
    errors = 0;
    context_checks = 0;
    context_errors = 0;
    mixed_beats = 0;
    next_hold = 0;
    hold_left = 0;
    holds = 0;
    beats = 0;
    history_requests = 0;
    ended = 1'b0;
    last_seen = 1'b0;
    next_switch = switch_every;
    switches = 0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    cycles = 0;
    // A lane that hangs is stopped after 100,000 cycles without a token beat or an input beat.
    while (!ended && cycles < 20_000_000 && idle_cycles < 100_000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    repeat (5) @(posedge clk);
    if (!ended) begin
      $error("stream did not end");
    end
    if (!last_seen) begin
      $error("no final beat");
    end
    if (out_length != expected_length) begin
      $error("output %0d bytes, expected %0d", out_length, expected_length);
    end
    if (errors != 0) begin
      $error("%0d output bytes differ", errors);
    end
    if (ecc_offset >= 0 && !ecc_marked) begin
      $error("no switch-in restored the store error");
    end
    if (context_errors != 0) begin
      $error("%0d wrong context bytes in %0d checks", context_errors, context_checks);
    end
    if (mixed_beats != 0) begin
      $error("%0d token beats run across a chunk end", mixed_beats);
    end
    if (hold != 0 && expected_status == 0 && holds < boundary_count) begin
      $error("%0d holds at %0d chunk ends", holds, boundary_count);
    end
    if (inits != expected_inits) begin
      $error("%0d set initialisations, expected %0d", inits, expected_inits);
    end

    // Where input, tokens and history are answered at once, busy cycles come to exactly four a decision.
    busy_exact = slow != 0 || busy_cycles == 4 * decisions;
    if (!busy_exact) begin
      $error("busy cycles %0d, expected 4 x %0d decisions", busy_cycles, decisions);
    end
    $display("case %s status %0d bytes %0d decisions %0d busy %0d cycles %0d switches %0d history %0d beats %0d",
             case_name, end_status, out_length, decisions, busy_cycles, cycles, switches, history_requests, beats);
    $display("chunk ends %0d holds %0d context checks %0d", boundary_count, holds, context_checks);
    if (decisions != 0) begin
      $display("FIGURE busy_cycles_per_decision %0.3f", real'(busy_cycles) / real'(decisions));
    end
    $display("FIGURE switch_cycles_longest %0d", switch_longest);
    if (errors == 0 && out_length == expected_length && ended && last_seen && busy_exact
        && inits == expected_inits && mixed_beats == 0 && context_errors == 0 &&
        (hold == 0 || expected_status != 0 || holds >= boundary_count)) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s", case_name);
    end
    $finish;
  end

endmodule
