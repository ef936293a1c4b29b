// Unit bench of the partition's sets, crossbar, register ring node and context engine.
`timescale 1ns / 1ps

module part_tb;
  import lzd_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.476 clk = !clk;
  always #5.13 ring_clk = !ring_clk;

  // RESULTS
  int checks = 0;
  int errors = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("MISS %0t: %s", $time, what);
    end
  endtask

  // SET CLUSTER: CROSSBAR AND SETS, LANES AND CONTEXT PORT DRIVEN BY THE BENCH
  logic                               cluster_rst_n = 1'b0;

  logic [LANES-1:0]                   lane_rd_en = '0;
  logic [LANES-1:0][SET_ADDR_W-1:0]   lane_rd_addr = '0;
  logic [LANES-1:0][3:0]              lane_rd_slot = '0;
  logic [LANES-1:0][PROB_W-1:0]       lane_rd_prob;
  logic [LANES-1:0][WORD_W-1:0]       lane_rd_word;
  logic [LANES-1:0]                   lane_wr_en = '0;
  logic [LANES-1:0]                   lane_wr_full = '0;
  logic [LANES-1:0][SET_ADDR_W-1:0]   lane_wr_addr = '0;
  logic [LANES-1:0][3:0]              lane_wr_slot = '0;
  logic [LANES-1:0][PROB_W-1:0]       lane_wr_prob = '0;
  logic [LANES-1:0][WORD_W-1:0]       lane_wr_word = '0;
  logic [LANES-1:0]                   lane_init = '0;
  logic [LANES-1:0]                   lane_init_busy;
  logic [LANES-1:0]                   lane_free = '0;
  logic [LANES-1:0]                   lane_live;
  logic [LANES-1:0][STREAM_W-1:0]     lane_stream;
  logic [LANES-1:0][31:0]             lane_dict_size;
  logic [LANES-1:0]                   lane_tail_en = '0;
  logic [LANES-1:0]                   lane_tail_we = '0;
  logic [LANES-1:0][7:0]              lane_tail_addr = '0;
  logic [LANES-1:0][63:0]             lane_tail_wdata = '0;
  logic [LANES-1:0][63:0]             lane_tail_rdata;
  logic [LANES-1:0]                   lane_swap = '0;

  logic                               ctx_en = 1'b0;
  logic                               ctx_we = 1'b0;
  logic [SET_ADDR_W-1:0]              ctx_addr = '0;
  logic [WORD_W-1:0]                  ctx_wdata = '0;
  logic [WORD_W-1:0]                  ctx_rdata;
  logic                               ctx_tail_en = 1'b0;
  logic                               ctx_tail_we = 1'b0;
  logic [7:0]                         ctx_tail_addr = '0;
  logic [63:0]                        ctx_tail_wdata = '0;
  logic [63:0]                        ctx_tail_rdata;
  logic                               ctx_init = 1'b0;
  logic                               ctx_init_busy;
  logic                               ctx_meta_we = 1'b0;
  logic                               ctx_live = 1'b0;
  logic [STREAM_W-1:0]                ctx_stream = '0;
  logic [31:0]                        ctx_dict_size = '0;
  logic                               spare_live;
  logic [STREAM_W-1:0]                spare_stream;

  logic [SETS-1:0]                    set_rd_en;
  logic [SETS-1:0][SET_ADDR_W-1:0]    set_rd_addr;
  logic [SETS-1:0][3:0]               set_rd_slot;
  logic [SETS-1:0][PROB_W-1:0]        set_rd_prob;
  logic [SETS-1:0][WORD_W-1:0]        set_rd_word;
  logic [SETS-1:0]                    set_wr_en;
  logic [SETS-1:0]                    set_wr_full;
  logic [SETS-1:0][SET_ADDR_W-1:0]    set_wr_addr;
  logic [SETS-1:0][3:0]               set_wr_slot;
  logic [SETS-1:0][PROB_W-1:0]        set_wr_prob;
  logic [SETS-1:0][WORD_W-1:0]        set_wr_word;
  logic [SETS-1:0]                    set_init;
  logic [SETS-1:0]                    set_init_busy;
  logic [SETS-1:0]                    set_free;
  logic [SETS-1:0]                    set_live;
  logic [SETS-1:0][STREAM_W-1:0]      set_stream;
  logic [SETS-1:0][31:0]              set_dict_size;
  logic [SETS-1:0]                    set_tail_en;
  logic [SETS-1:0]                    set_tail_we;
  logic [SETS-1:0][7:0]               set_tail_addr;
  logic [SETS-1:0][63:0]              set_tail_wdata;
  logic [SETS-1:0][63:0]              set_tail_rdata;
  logic [SETS-1:0]                    set_ctx_en;
  logic [SETS-1:0][WORD_W-1:0]        set_ctx_rdata;
  logic [SETS-1:0]                    set_ctx_tail_en;
  logic [SETS-1:0]                    set_ctx_init;
  logic [SETS-1:0]                    set_ctx_meta_we;

  lzd_xbar u_xbar (
    .clk             (clk),
    .rst_n           (cluster_rst_n),
    .lane_rd_en      (lane_rd_en),
    .lane_rd_addr    (lane_rd_addr),
    .lane_rd_slot    (lane_rd_slot),
    .lane_rd_prob    (lane_rd_prob),
    .lane_rd_word    (lane_rd_word),
    .lane_wr_en      (lane_wr_en),
    .lane_wr_full    (lane_wr_full),
    .lane_wr_addr    (lane_wr_addr),
    .lane_wr_slot    (lane_wr_slot),
    .lane_wr_prob    (lane_wr_prob),
    .lane_wr_word    (lane_wr_word),
    .lane_init       (lane_init),
    .lane_init_busy  (lane_init_busy),
    .lane_free       (lane_free),
    .lane_live       (lane_live),
    .lane_stream     (lane_stream),
    .lane_dict_size  (lane_dict_size),
    .lane_tail_en    (lane_tail_en),
    .lane_tail_we    (lane_tail_we),
    .lane_tail_addr  (lane_tail_addr),
    .lane_tail_wdata (lane_tail_wdata),
    .lane_tail_rdata (lane_tail_rdata),
    .lane_swap       (lane_swap),
    .ctx_en          (ctx_en),
    .ctx_rdata       (ctx_rdata),
    .ctx_tail_en     (ctx_tail_en),
    .ctx_tail_rdata  (ctx_tail_rdata),
    .ctx_init        (ctx_init),
    .ctx_init_busy   (ctx_init_busy),
    .ctx_meta_we     (ctx_meta_we),
    .spare_live      (spare_live),
    .spare_stream    (spare_stream),
    .set_rd_en       (set_rd_en),
    .set_rd_addr     (set_rd_addr),
    .set_rd_slot     (set_rd_slot),
    .set_rd_prob     (set_rd_prob),
    .set_rd_word     (set_rd_word),
    .set_wr_en       (set_wr_en),
    .set_wr_full     (set_wr_full),
    .set_wr_addr     (set_wr_addr),
    .set_wr_slot     (set_wr_slot),
    .set_wr_prob     (set_wr_prob),
    .set_wr_word     (set_wr_word),
    .set_init        (set_init),
    .set_init_busy   (set_init_busy),
    .set_free        (set_free),
    .set_live        (set_live),
    .set_stream      (set_stream),
    .set_dict_size   (set_dict_size),
    .set_tail_en     (set_tail_en),
    .set_tail_we     (set_tail_we),
    .set_tail_addr   (set_tail_addr),
    .set_tail_wdata  (set_tail_wdata),
    .set_tail_rdata  (set_tail_rdata),
    .set_ctx_en      (set_ctx_en),
    .set_ctx_rdata   (set_ctx_rdata),
    .set_ctx_tail_en (set_ctx_tail_en),
    .set_ctx_init    (set_ctx_init),
    .set_ctx_meta_we (set_ctx_meta_we)
  );

  for (genvar set = 0; set < SETS; set++) begin : g_set
    lzd_set u_set (
      .clk           (clk),
      .rst_n         (cluster_rst_n),
      .rd_en         (set_rd_en[set]),
      .rd_addr       (set_rd_addr[set]),
      .rd_slot       (set_rd_slot[set]),
      .rd_prob       (set_rd_prob[set]),
      .rd_word       (set_rd_word[set]),
      .wr_en         (set_wr_en[set]),
      .wr_full       (set_wr_full[set]),
      .wr_addr       (set_wr_addr[set]),
      .wr_slot       (set_wr_slot[set]),
      .wr_prob       (set_wr_prob[set]),
      .wr_word       (set_wr_word[set]),
      .init          (set_init[set]),
      .init_busy     (set_init_busy[set]),
      .free          (set_free[set]),
      .live          (set_live[set]),
      .stream        (set_stream[set]),
      .dict_size     (set_dict_size[set]),
      .tail_en       (set_tail_en[set]),
      .tail_we       (set_tail_we[set]),
      .tail_addr     (set_tail_addr[set]),
      .tail_wdata    (set_tail_wdata[set]),
      .tail_rdata    (set_tail_rdata[set]),
      .ctx_en        (set_ctx_en[set]),
      .ctx_we        (ctx_we),
      .ctx_addr      (ctx_addr),
      .ctx_wdata     (ctx_wdata),
      .ctx_rdata     (set_ctx_rdata[set]),
      .ctx_tail_en   (set_ctx_tail_en[set]),
      .ctx_tail_we   (ctx_tail_we),
      .ctx_tail_addr (ctx_tail_addr),
      .ctx_tail_wdata (ctx_tail_wdata),
      .ctx_init      (set_ctx_init[set]),
      .ctx_meta_we   (set_ctx_meta_we[set]),
      .ctx_live      (ctx_live),
      .ctx_stream    (ctx_stream),
      .ctx_dict_size (ctx_dict_size)
    );
  end

  // SET HELPERS
  localparam logic [WORD_W-1:0] WORD_INIT = {7'd0, {SLOTS{11'd1024}}};

  function automatic logic [SET_ADDR_W-1:0] word_addr(input int row, input int pair);
    return SET_ADDR_W'((row << 2) | pair);
  endfunction

  function automatic logic [WORD_W-1:0] pattern(input int seed);
    logic [WORD_W-1:0] value;
    for (int part = 0; part < 4; part++)
      value[32*part +: 32] = 32'(seed * 32'h9E3779B1 + part * 32'h7F4A7C15);
    return value;
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // One read through the lane port. Drives in the cycle after the next negedge, returns the data cycle's values.
  task automatic lane_read(input int lane, input logic [SET_ADDR_W-1:0] addr, input int slot,
                           output logic [WORD_W-1:0] word, output logic [PROB_W-1:0] prob);
    @(negedge clk);
    lane_rd_en[lane] = 1'b1;
    lane_rd_addr[lane] = addr;
    lane_rd_slot[lane] = 4'(slot);
    @(negedge clk);
    lane_rd_en[lane] = 1'b0;
    #0.01;
    word = lane_rd_word[lane];
    prob = lane_rd_prob[lane];
  endtask

  task automatic lane_write_full(input int lane, input logic [SET_ADDR_W-1:0] addr, input logic [WORD_W-1:0] word);
    @(negedge clk);
    lane_wr_en[lane] = 1'b1;
    lane_wr_full[lane] = 1'b1;
    lane_wr_addr[lane] = addr;
    lane_wr_word[lane] = word;
    @(negedge clk);
    lane_wr_en[lane] = 1'b0;
    lane_wr_full[lane] = 1'b0;
  endtask

  task automatic lane_init_set(input int lane, output int busy_cycles);
    @(negedge clk);
    lane_init[lane] = 1'b1;
    @(negedge clk);
    lane_init[lane] = 1'b0;
    busy_cycles = 0;
    while (lane_init_busy[lane]) begin
      busy_cycles++;
      @(negedge clk);
    end
  endtask

  // Set word, or tail row addr[7:0] in the low half
  task automatic ctx_access(input bit write, input bit tail, input logic [SET_ADDR_W-1:0] addr,
                            input logic [WORD_W-1:0] wdata, output logic [WORD_W-1:0] rdata);
    @(negedge clk);
    if (tail) begin
      ctx_tail_en = 1'b1;
      ctx_tail_we = write;
      ctx_tail_addr = addr[7:0];
      ctx_tail_wdata = wdata[63:0];
    end else begin
      ctx_en = 1'b1;
      ctx_we = write;
      ctx_addr = addr;
      ctx_wdata = wdata;
    end
    @(negedge clk);
    ctx_en = 1'b0;
    ctx_we = 1'b0;
    ctx_tail_en = 1'b0;
    ctx_tail_we = 1'b0;
    #0.01;
    rdata = tail ? {64'd0, ctx_tail_rdata} : ctx_rdata;
  endtask

  task automatic pulse_swap(input int lane);
    @(negedge clk);
    lane_swap[lane] = 1'b1;
    @(negedge clk);
    lane_swap[lane] = 1'b0;
  endtask

  // DECISION LOOP OF ONE LANE
  // Each decision reads in its D4 cycle and writes the adapted probability in the next
  // decision's D1, which is also the data cycle of that decision's read. Addresses come
  // from a few words so that reads often meet the pending write.
  task automatic decision_loop(input int lane, input int count, input int seed);
    logic [WORD_W-1:0] model [int];
    logic [SET_ADDR_W-1:0] addr;
    logic [SET_ADDR_W-1:0] pending_addr;
    int slot;
    int pending_slot;
    bit pending;
    logic [PROB_W-1:0] pending_prob;
    logic [WORD_W-1:0] expected;
    int state;
    int bypass_hits;

    state = seed;
    pending = 1'b0;
    bypass_hits = 0;

    for (int decision = 0; decision < count; decision++) begin
      state = state * 1103515245 + 12345;
      addr = (state[20:19] == 2'd3) ? word_addr(242, 0) : word_addr(state[16], state[15:14] % 3);
      slot = state[27:24] % SLOTS;
      if (!model.exists(int'(addr)))
        model[int'(addr)] = WORD_INIT;

      // D4: read
      @(negedge clk);
      lane_wr_en[lane] = 1'b0;
      lane_rd_en[lane] = 1'b1;
      lane_rd_addr[lane] = addr;
      lane_rd_slot[lane] = 4'(slot);

      // D1: data, and the write of the previous decision
      @(negedge clk);
      lane_rd_en[lane] = 1'b0;
      if (pending) begin
        lane_wr_en[lane] = 1'b1;
        lane_wr_full[lane] = 1'b0;
        lane_wr_addr[lane] = pending_addr;
        lane_wr_slot[lane] = 4'(pending_slot);
        lane_wr_prob[lane] = pending_prob;
        model[int'(pending_addr)][PROB_W*pending_slot +: PROB_W] = pending_prob;
        if (pending_addr == addr)
          bypass_hits++;
      end
      #0.01;
      expected = model[int'(addr)];
      check(lane_rd_word[lane] === expected,
            $sformatf("lane %0d decision %0d word %0d: read %h, expected %h", lane, decision, addr,
                      lane_rd_word[lane], expected));
      check(lane_rd_prob[lane] === expected[PROB_W*slot +: PROB_W],
            $sformatf("lane %0d decision %0d slot %0d: probability %0d, expected %0d", lane, decision, slot,
                      lane_rd_prob[lane], expected[PROB_W*slot +: PROB_W]));

      pending = 1'b1;
      pending_addr = addr;
      pending_slot = slot;
      pending_prob = PROB_W'(state[10:0] ^ 11'h2A5);

      // D2, D3 and any stall
      @(negedge clk);
      lane_wr_en[lane] = 1'b0;
      repeat (1 + state[30:29]) @(negedge clk);
    end

    // Last write, then read every touched word back
    @(negedge clk);
    lane_wr_en[lane] = 1'b1;
    lane_wr_full[lane] = 1'b0;
    lane_wr_addr[lane] = pending_addr;
    lane_wr_slot[lane] = 4'(pending_slot);
    lane_wr_prob[lane] = pending_prob;
    model[int'(pending_addr)][PROB_W*pending_slot +: PROB_W] = pending_prob;
    @(negedge clk);
    lane_wr_en[lane] = 1'b0;

    foreach (model[word]) begin
      logic [WORD_W-1:0] read_word;
      logic [PROB_W-1:0] read_prob;
      lane_read(lane, SET_ADDR_W'(word), 0, read_word, read_prob);
      check(read_word === model[word], $sformatf("lane %0d word %0d after the loop: %h, expected %h", lane, word,
                                                 read_word, model[word]));
    end

    check(bypass_hits > count / 10, $sformatf("lane %0d: only %0d reads met a pending write", lane, bypass_hits));
    $display("lane %0d: %0d decisions, %0d reads of the word being written", lane, count, bypass_hits);
  endtask

  // SET AND CROSSBAR TESTS
  task automatic test_set_cluster();
    logic [WORD_W-1:0] word;
    logic [WORD_W-1:0] expected;
    logic [PROB_W-1:0] prob;
    int busy_cycles [LANES];

    // State words survive initialisation
    lane_write_full(0, word_addr(242, 1), pattern(1));
    lane_write_full(0, word_addr(242, 2), pattern(2));

    fork
      lane_init_set(0, busy_cycles[0]);
      lane_init_set(1, busy_cycles[1]);
    join
    check(busy_cycles[0] == 243, $sformatf("set of lane 0 busy for %0d cycles, expected 243", busy_cycles[0]));
    check(busy_cycles[1] == 243, $sformatf("set of lane 1 busy for %0d cycles, expected 243", busy_cycles[1]));

    lane_read(0, word_addr(0, 0), 4, word, prob);
    check(word === WORD_INIT && prob == 11'd1024, "initialised word 0");
    lane_read(0, word_addr(241, 2), 10, word, prob);
    check(word === WORD_INIT, "initialised word at row 241 pair 2");
    lane_read(0, word_addr(242, 0), 0, word, prob);
    check(word === WORD_INIT, "initialised word at row 242 pair 0");
    lane_read(0, word_addr(242, 1), 0, word, prob);
    check(word === pattern(1), "state word A kept through initialisation");
    lane_read(0, word_addr(242, 2), 0, word, prob);
    check(word === pattern(2), "state word B kept through initialisation");

    // Write, then read in the next cycle, reaches the macro
    @(negedge clk);
    lane_wr_en[LANES-1] = 1'b1;
    lane_wr_full[LANES-1] = 1'b1;
    lane_wr_addr[LANES-1] = word_addr(9, 1);
    lane_wr_word[LANES-1] = pattern(3);
    @(negedge clk);
    lane_wr_en[LANES-1] = 1'b0;
    lane_wr_full[LANES-1] = 1'b0;
    lane_rd_en[LANES-1] = 1'b1;
    lane_rd_addr[LANES-1] = word_addr(9, 1);
    lane_rd_slot[LANES-1] = 4'd7;
    @(negedge clk);
    lane_rd_en[LANES-1] = 1'b0;
    #0.01;
    check(lane_rd_word[LANES-1] === pattern(3), "read in the cycle after a whole-word write");
    word = pattern(3);
    check(lane_rd_prob[LANES-1] === word[77 +: 11], "slot 7 of that word");

    // Decision loops on two lanes at once
    fork
      decision_loop(0, 400, 11);
      decision_loop(1, 400, 23);
    join

    // Window tail through the last lane's port
    for (int row = 0; row < 4; row++) begin
      @(negedge clk);
      lane_tail_en[LANES-1] = 1'b1;
      lane_tail_we[LANES-1] = 1'b1;
      lane_tail_addr[LANES-1] = 8'(row * 85);
      word = pattern(40 + row);
      lane_tail_wdata[LANES-1] = word[63:0];
    end
    @(negedge clk);
    lane_tail_en[LANES-1] = 1'b0;
    for (int row = 0; row < 4; row++) begin
      @(negedge clk);
      lane_tail_en[LANES-1] = 1'b1;
      lane_tail_we[LANES-1] = 1'b0;
      lane_tail_addr[LANES-1] = 8'(row * 85);
      @(negedge clk);
      lane_tail_en[LANES-1] = 1'b0;
      #0.01;
      word = pattern(40 + row);
      check(lane_tail_rdata[LANES-1] === word[63:0], $sformatf("tail row %0d of lane %0d", row * 85, LANES - 1));
    end

    // Context port reaches the spare only: set LANES after reset
    ctx_access(1'b1, 1'b0, word_addr(5, 2), pattern(50), word);
    ctx_access(1'b1, 1'b1, 10'd77, pattern(51), word);
    ctx_access(1'b0, 1'b0, word_addr(5, 2), '0, word);
    check(word === pattern(50), "context port reads back the spare's set word");
    ctx_access(1'b0, 1'b1, 10'd77, '0, word);
    expected = pattern(51);
    check(word === {64'd0, expected[63:0]}, "context port reads back the spare's tail row");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, word_addr(5, 2), 0, word, prob);
      check(word !== pattern(50), $sformatf("lane %0d does not see the spare's word", lane));
    end

    // Spare initialisation through the context port
    @(negedge clk);
    ctx_init = 1'b1;
    @(negedge clk);
    ctx_init = 1'b0;
    busy_cycles[0] = 0;
    while (ctx_init_busy) begin
      busy_cycles[0]++;
      @(negedge clk);
    end
    check(busy_cycles[0] == 243, $sformatf("spare busy for %0d cycles, expected 243", busy_cycles[0]));
    ctx_access(1'b0, 1'b0, word_addr(5, 2), '0, word);
    check(word === WORD_INIT, "spare word after initialisation");
    ctx_access(1'b1, 1'b0, word_addr(5, 2), pattern(52), word);

    // Meta register of the spare
    @(negedge clk);
    ctx_meta_we = 1'b1;
    ctx_live = 1'b1;
    ctx_stream = 6'd9;
    ctx_dict_size = 32'h0010_0000;
    @(negedge clk);
    ctx_meta_we = 1'b0;
    check(spare_live && spare_stream == 6'd9, "meta register of the spare");
    check(!lane_live[0], "lane 0's set is empty after reset");

    // Swap: lane 0 takes the spare, its old set becomes the spare
    lane_read(0, word_addr(5, 2), 0, word, prob);
    check(word !== pattern(52), "lane 0 before the swap");
    pulse_swap(0);
    lane_read(0, word_addr(5, 2), 0, word, prob);
    check(word === pattern(52), "lane 0 reads the former spare after the swap");
    check(lane_live[0] && lane_stream[0] == 6'd9 && lane_dict_size[0] == 32'h0010_0000,
          "lane 0 sees the meta of its new set");
    check(!spare_live, "the spare is lane 0's old, empty set");
    ctx_access(1'b0, 1'b0, word_addr(242, 1), '0, word);
    check(word === pattern(1), "context port reaches lane 0's old set");
    ctx_access(1'b0, 1'b1, 10'd77, '0, word);
    check(word !== {64'd0, expected[63:0]}, "the old spare's tail is no longer on the context port");
    lane_read(1, word_addr(5, 2), 0, word, prob);
    check(word !== pattern(52), "lane 1 keeps its own set");

    // Free clears live of the lane's current set only
    @(negedge clk);
    lane_free[0] = 1'b1;
    @(negedge clk);
    lane_free[0] = 1'b0;
    check(!lane_live[0], "set_free empties lane 0's set");

    // Lane 1 takes the spare, which is lane 0's first set
    pulse_swap(1);
    lane_read(1, word_addr(242, 2), 0, word, prob);
    check(word === pattern(2), "lane 1 reads lane 0's first set after its swap");
    lane_read(0, word_addr(5, 2), 0, word, prob);
    check(word === pattern(52), "lane 0 keeps the set it took");
  endtask

  // PARTITION: REGISTER RING THROUGH lzd_part
  logic                   part_rst_n = 1'b0;
  logic                   part_ring_rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_write = 1'b0;
  logic                   ring_in_resp = 1'b0;
  logic                   ring_in_err = 1'b0;
  logic [15:0]            ring_in_addr = '0;
  logic [31:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic                   ring_out_resp;
  logic                   ring_out_err;
  logic [15:0]            ring_out_addr;
  logic [31:0]            ring_out_data;

  logic                   part_restore_ready;
  logic                   part_spill_valid;
  logic [1:0]             part_spill_op;
  logic [LANE_W-1:0]      part_spill_lane;
  logic [STREAM_W-1:0]    part_spill_stream;
  logic [LINK_ADDR_W-1:0] part_spill_addr;
  logic                   part_spill_last;
  logic [WORD_W-1:0]      part_spill_data;
  logic                   part_feed_req_valid;
  logic [LANE_W-1:0]      part_feed_req_lane;
  logic [STREAM_W-1:0]    part_feed_req_stream;
  logic [5:0]             part_feed_req_bytes;
  logic                   part_tok_valid;
  logic [127:0]           part_tok_data;
  logic [15:0]            part_tok_keep;
  logic [STREAM_W-1:0]    part_tok_stream;
  logic [1:0]             part_tok_user;
  logic                   part_tok_last;
  logic                   part_hist_req_valid;
  logic [STREAM_W-1:0]    part_hist_req_stream;
  logic [POS_W-1:0]       part_hist_req_pos;
  logic [2:0]             part_hist_req_tag;
  logic                   part_hist_rsp_ready;
  logic [PART_CHAINS-1:0] part_scan_out;

  lzd_part u_part (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (part_ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (part_scan_out),
    .restore_valid   (1'b0),
    .restore_ready   (part_restore_ready),
    .restore_op      (2'd0),
    .restore_lane    ('0),
    .restore_stream  ('0),
    .restore_addr    ('0),
    .restore_last    (1'b0),
    .restore_data    ('0),
    .spill_valid     (part_spill_valid),
    .spill_ready     (1'b1),
    .spill_op        (part_spill_op),
    .spill_lane      (part_spill_lane),
    .spill_stream    (part_spill_stream),
    .spill_addr      (part_spill_addr),
    .spill_last      (part_spill_last),
    .spill_data      (part_spill_data),
    .feed_req_valid  (part_feed_req_valid),
    .feed_req_ready  (1'b1),
    .feed_req_lane   (part_feed_req_lane),
    .feed_req_stream (part_feed_req_stream),
    .feed_req_bytes  (part_feed_req_bytes),
    .feed_valid      (1'b0),
    .feed_lane       ('0),
    .feed_data       ('0),
    .feed_keep       ('0),
    .feed_last       (1'b0),
    .tok_valid       (part_tok_valid),
    .tok_ready       (1'b1),
    .tok_data        (part_tok_data),
    .tok_keep        (part_tok_keep),
    .tok_stream      (part_tok_stream),
    .tok_user        (part_tok_user),
    .tok_last        (part_tok_last),
    .hist_req_valid  (part_hist_req_valid),
    .hist_req_ready  (1'b1),
    .hist_req_stream (part_hist_req_stream),
    .hist_req_pos    (part_hist_req_pos),
    .hist_req_tag    (part_hist_req_tag),
    .hist_rsp_valid  (1'b0),
    .hist_rsp_ready  (part_hist_rsp_ready),
    .hist_rsp_byte   ('0),
    .hist_rsp_tag    ('0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_resp    (ring_in_resp),
    .ring_in_err     (ring_in_err),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_resp   (ring_out_resp),
    .ring_out_err    (ring_out_err),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data)
  );

  // HANDSHAKES ARE LOW IN RESET
  always @(negedge clk) begin
    if (!part_rst_n) begin
      check(part_restore_ready === 1'b0 && part_spill_valid === 1'b0 && part_feed_req_valid === 1'b0
            && part_tok_valid === 1'b0 && part_hist_req_valid === 1'b0 && part_hist_rsp_ready === 1'b0,
            "a core handshake output is not low in reset");
    end
    check(part_scan_out === '0, "scan outputs tied low");
  end

  always @(negedge ring_clk) begin
    if (!part_ring_rst_n)
      check(ring_out_valid === 1'b0, "ring_out_valid is not low in ring reset");
  end

  // RING PACKETS
  typedef struct packed {
    logic        write;
    logic        resp;
    logic        err;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  packet_t ring_seen [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      ring_seen.push_back('{ring_out_write, ring_out_resp, ring_out_err, ring_out_addr, ring_out_data});
  end

  task automatic ring_send(input packet_t packet);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = packet.write;
    ring_in_resp = packet.resp;
    ring_in_err = packet.err;
    ring_in_addr = packet.addr;
    ring_in_data = packet.data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_receive(input int timeout, output packet_t packet, output bit received);
    received = 1'b0;
    for (int cycle = 0; cycle < timeout && !received; cycle++) begin
      if (ring_seen.size() != 0) begin
        packet = ring_seen.pop_front();
        received = 1'b1;
      end else begin
        @(negedge ring_clk);
        #0.01;
      end
    end
  endtask

  task automatic ring_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output packet_t response, output bit received);
    ring_seen.delete();
    ring_send('{write, 1'b0, 1'b0, {4'd0, addr}, data});
    ring_receive(40, response, received);
  endtask

  task automatic ring_read(input logic [11:0] addr, output logic [31:0] data, output bit good);
    packet_t response;
    bit received;
    ring_access(1'b0, addr, '0, response, received);
    good = received && response.resp && !response.err && !response.write && (response.addr == {4'd0, addr});
    data = response.data;
  endtask

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data, output bit good);
    packet_t response;
    bit received;
    ring_access(1'b1, addr, data, response, received);
    good = received && response.resp && !response.err && response.write && (response.data == data);
  endtask

  task automatic part_reset_both();
    part_rst_n = 1'b0;
    part_ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    part_rst_n = 1'b1;
    part_ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
  endtask

  // RING TESTS
  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] base;
    bit good;
    bit received;
    packet_t response;
    int completed;
    int dropped;
    int answered;
    int refused;

    // Registers
    ring_read(12'h000, data, good);
    check(good && data == 32'h4C5A4402, $sformatf("partition ID %h", data));
    ring_read(12'h008, first, good);
    ring_read(12'h008, data, good);
    check(good && data > first + 32'd10, "CYCLES runs");
    ring_write(12'h009, 32'h2, good);
    check(good, "COUNTER_CTRL write answered");
    ring_read(12'h008, first, good);
    repeat (5) @(negedge ring_clk);
    ring_read(12'h008, data, good);
    check(good && data == first, "CYCLES frozen");
    ring_write(12'h009, 32'h1, good);
    ring_read(12'h008, data, good);
    check(good && data < 32'd200, $sformatf("CYCLES cleared and running again: %0d", data));
    ring_read(12'h012, data, good);
    check(good, "lane 0 STATUS read answered");
    ring_read(12'h3FF, data, good);
    check(good && data == 32'd0, "unmapped address reads 0");

    // Packets for other nodes and responses pass through with one stage
    ring_seen.delete();
    ring_send('{1'b0, 1'b0, 1'b0, 16'h3008, 32'h1234_5678});
    ring_receive(4, response, received);
    check(received && response.addr == 16'h2008 && !response.resp && response.data == 32'h1234_5678,
          "request for a later node leaves with the hop count less one");
    ring_seen.delete();
    ring_send('{1'b1, 1'b1, 1'b1, 16'h0009, 32'hCAFE_0003});
    ring_receive(4, response, received);
    check(received && response.addr == 16'h0009 && response.resp && response.err && response.write
          && response.data == 32'hCAFE_0003, "a response passes unchanged");

    // Ring reset in every phase of a write: the write is whole or absent
    completed = 0;
    dropped = 0;
    for (int step = 0; step < 90; step++) begin
      ring_write(12'h009, 32'h0, good);
      ring_read(12'h008, base, good);
      ring_seen.delete();
      fork
        ring_send('{1'b1, 1'b0, 1'b0, 16'h0009, 32'h3});
        begin
          #(0.67 * step);
          part_ring_rst_n = 1'b0;
        end
      join
      repeat (8) @(negedge ring_clk);
      part_ring_rst_n = 1'b1;
      wait (u_part.ring_rst_sync_n === 1'b1);
      ring_seen.delete();

      // First access after the ring reset ends
      ring_access(1'b0, 12'h008, '0, response, received);
      first = response.data;
      check(received && response.resp && !response.err,
            $sformatf("ring reset step %0d: first read after the reset: %0d %p", step, received, response));
      repeat (3) @(negedge ring_clk);
      ring_read(12'h008, data, good);
      if (first == 32'd0 && data == 32'd0) begin
        completed++;
      end else if (data > first && first > base) begin
        dropped++;
      end else begin
        check(1'b0, $sformatf("ring reset step %0d: partial write, CYCLES %0d then %0d (base %0d)", step, first,
                              data, base));
      end
    end
    check(completed > 0 && dropped > 0, $sformatf("ring reset sweep reached both outcomes: %0d whole, %0d dropped",
                                                  completed, dropped));
    $display("ring reset sweep: %0d writes whole, %0d dropped", completed, dropped);
    ring_write(12'h009, 32'h0, good);

    // Core reset in every phase of a read: an answer always comes, correct or refused
    answered = 0;
    refused = 0;
    for (int step = 0; step < 70; step++) begin
      ring_seen.delete();
      fork
        ring_send('{1'b0, 1'b0, 1'b0, 16'h0000, 32'h0});
        begin
          #(0.71 * step);
          part_rst_n = 1'b0;
          #45;
          part_rst_n = 1'b1;
        end
      join
      ring_receive(40, response, received);
      check(received && response.resp, $sformatf("core reset step %0d: no answer", step));
      if (received && response.err)
        refused++;
      else if (received && response.data == 32'h4C5A4402)
        answered++;
      else
        check(1'b0, $sformatf("core reset step %0d: wrong answer %h", step, response.data));
      repeat (10) @(negedge ring_clk);
    end
    check(answered > 0 && refused > 0, $sformatf("core reset sweep reached both outcomes: %0d answered, %0d refused",
                                                 answered, refused));
    $display("core reset sweep: %0d answered, %0d refused", answered, refused);

    // A write while the core is in reset is refused and changes nothing
    part_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_access(1'b1, 12'h009, 32'h2, response, received);
    check(received && response.resp && response.err, "write during core reset is refused");
    part_rst_n = 1'b1;
    wait (u_part.core_rst_n === 1'b1);

    // First access after the core reset ends: refused until the ring side sees the core up
    ring_seen.delete();
    ring_send('{1'b0, 1'b0, 1'b0, 16'h0008, 32'h0});
    ring_receive(40, response, received);
    check(received && response.resp && (response.err || response.data < 32'd200),
          "first access after the core reset");
    repeat (4) @(negedge ring_clk);
    ring_read(12'h008, first, good);
    repeat (3) @(negedge ring_clk);
    ring_read(12'h008, data, good);
    check(good && data > first, "counters run after the core reset: the refused write changed nothing");

    // Both resets together, then an access
    part_reset_both();
    ring_read(12'h000, data, good);
    check(good && data == 32'h4C5A4402, "ID after both resets");
  endtask

  // CONTEXT ENGINE CLUSTER: ENGINE, CROSSBAR AND SETS, LANES AND TOP DRIVEN BY THE BENCH
  logic                               engine_rst_n = 1'b0;

  logic                               restore_valid = 1'b0;
  logic                               restore_ready;
  logic [1:0]                         restore_op = '0;
  logic [LANE_W-1:0]                  restore_lane = '0;
  logic [STREAM_W-1:0]                restore_stream = '0;
  logic [LINK_ADDR_W-1:0]             restore_addr = '0;
  logic                               restore_last = 1'b0;
  logic [WORD_W-1:0]                  restore_data = '0;
  logic                               spill_valid;
  logic                               spill_ready = 1'b1;
  logic [1:0]                         spill_op;
  logic [LANE_W-1:0]                  spill_lane;
  logic [STREAM_W-1:0]                spill_stream;
  logic [LINK_ADDR_W-1:0]             spill_addr;
  logic                               spill_last;
  logic [WORD_W-1:0]                  spill_data;

  logic [LANES-1:0]                   e_rd_en = '0;
  logic [LANES-1:0][SET_ADDR_W-1:0]   e_rd_addr = '0;
  logic [LANES-1:0][3:0]              e_rd_slot = '0;
  logic [LANES-1:0][PROB_W-1:0]       e_rd_prob;
  logic [LANES-1:0][WORD_W-1:0]       e_rd_word;
  logic [LANES-1:0]                   e_wr_en = '0;
  logic [LANES-1:0]                   e_wr_full = '0;
  logic [LANES-1:0][SET_ADDR_W-1:0]   e_wr_addr = '0;
  logic [LANES-1:0][WORD_W-1:0]       e_wr_word = '0;
  logic [LANES-1:0]                   e_init_busy;
  logic [LANES-1:0]                   e_free = '0;
  logic [LANES-1:0]                   e_live;
  logic [LANES-1:0][STREAM_W-1:0]     e_stream;
  logic [LANES-1:0][31:0]             e_dict_size;
  logic [LANES-1:0]                   e_tail_en = '0;
  logic [LANES-1:0]                   e_tail_we = '0;
  logic [LANES-1:0][7:0]              e_tail_addr = '0;
  logic [LANES-1:0][63:0]             e_tail_wdata = '0;
  logic [LANES-1:0][63:0]             e_tail_rdata;
  logic [LANES-1:0]                   e_swap = '0;
  logic [LANES-1:0]                   e_switch_req;
  logic [LANES-1:0][7:0]              e_lane_status = '0;
  logic [LANES-1:0]                   e_tok_pending = '0;
  logic [LANES-1:0]                   e_end_valid = '0;
  logic [LANES-1:0]                   e_end_ready;
  logic [LANES-1:0][STREAM_W-1:0]     e_end_stream = '0;
  logic [LANES-1:0][1:0]              e_end_status = '0;
  logic [LANES-1:0][POS_W-1:0]        e_end_offset = '0;
  logic [LANES-1:0][POS_W-1:0]        e_end_position = '0;

  logic                               e_ctx_en;
  logic                               e_ctx_we;
  logic [SET_ADDR_W-1:0]              e_ctx_addr;
  logic [WORD_W-1:0]                  e_ctx_wdata;
  logic [WORD_W-1:0]                  e_ctx_rdata;
  logic                               e_ctx_tail_en;
  logic                               e_ctx_tail_we;
  logic [7:0]                         e_ctx_tail_addr;
  logic [63:0]                        e_ctx_tail_wdata;
  logic [63:0]                        e_ctx_tail_rdata;
  logic                               e_ctx_init;
  logic                               e_ctx_init_busy;
  logic                               e_ctx_meta_we;
  logic                               e_ctx_live;
  logic [STREAM_W-1:0]                e_ctx_stream;
  logic [31:0]                        e_ctx_dict_size;
  logic                               e_spare_live;
  logic [STREAM_W-1:0]                e_spare_stream;

  logic [SETS-1:0]                    es_rd_en;
  logic [SETS-1:0][SET_ADDR_W-1:0]    es_rd_addr;
  logic [SETS-1:0][3:0]               es_rd_slot;
  logic [SETS-1:0][PROB_W-1:0]        es_rd_prob;
  logic [SETS-1:0][WORD_W-1:0]        es_rd_word;
  logic [SETS-1:0]                    es_wr_en;
  logic [SETS-1:0]                    es_wr_full;
  logic [SETS-1:0][SET_ADDR_W-1:0]    es_wr_addr;
  logic [SETS-1:0][3:0]               es_wr_slot;
  logic [SETS-1:0][PROB_W-1:0]        es_wr_prob;
  logic [SETS-1:0][WORD_W-1:0]        es_wr_word;
  logic [SETS-1:0]                    es_init;
  logic [SETS-1:0]                    es_init_busy;
  logic [SETS-1:0]                    es_free;
  logic [SETS-1:0]                    es_live;
  logic [SETS-1:0][STREAM_W-1:0]      es_stream;
  logic [SETS-1:0][31:0]              es_dict_size;
  logic [SETS-1:0]                    es_tail_en;
  logic [SETS-1:0]                    es_tail_we;
  logic [SETS-1:0][7:0]               es_tail_addr;
  logic [SETS-1:0][63:0]              es_tail_wdata;
  logic [SETS-1:0][63:0]              es_tail_rdata;
  logic [SETS-1:0]                    es_ctx_en;
  logic [SETS-1:0][WORD_W-1:0]        es_ctx_rdata;
  logic [SETS-1:0]                    es_ctx_tail_en;
  logic [SETS-1:0]                    es_ctx_init;
  logic [SETS-1:0]                    es_ctx_meta_we;

  lzd_ctx_engine u_engine (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .restore_valid  (restore_valid),
    .restore_ready  (restore_ready),
    .restore_op     (restore_op),
    .restore_lane   (restore_lane),
    .restore_stream (restore_stream),
    .restore_addr   (restore_addr),
    .restore_last   (restore_last),
    .restore_data   (restore_data),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_op       (spill_op),
    .spill_lane     (spill_lane),
    .spill_stream   (spill_stream),
    .spill_addr     (spill_addr),
    .spill_last     (spill_last),
    .spill_data     (spill_data),
    .ctx_en         (e_ctx_en),
    .ctx_we         (e_ctx_we),
    .ctx_addr       (e_ctx_addr),
    .ctx_wdata      (e_ctx_wdata),
    .ctx_rdata      (e_ctx_rdata),
    .ctx_tail_en    (e_ctx_tail_en),
    .ctx_tail_we    (e_ctx_tail_we),
    .ctx_tail_addr  (e_ctx_tail_addr),
    .ctx_tail_wdata (e_ctx_tail_wdata),
    .ctx_tail_rdata (e_ctx_tail_rdata),
    .ctx_init       (e_ctx_init),
    .ctx_init_busy  (e_ctx_init_busy),
    .ctx_meta_we    (e_ctx_meta_we),
    .ctx_live       (e_ctx_live),
    .ctx_stream     (e_ctx_stream),
    .ctx_dict_size  (e_ctx_dict_size),
    .spare_live     (e_spare_live),
    .spare_stream   (e_spare_stream),
    .switch_req     (e_switch_req),
    .lane_swap      (e_swap),
    .lane_status    (e_lane_status),
    .tok_pending    (e_tok_pending),
    .end_valid      (e_end_valid),
    .end_ready      (e_end_ready),
    .end_stream     (e_end_stream),
    .end_status     (e_end_status),
    .end_offset     (e_end_offset),
    .end_position   (e_end_position)
  );

  lzd_xbar u_engine_xbar (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .lane_rd_en      (e_rd_en),
    .lane_rd_addr    (e_rd_addr),
    .lane_rd_slot    (e_rd_slot),
    .lane_rd_prob    (e_rd_prob),
    .lane_rd_word    (e_rd_word),
    .lane_wr_en      (e_wr_en),
    .lane_wr_full    (e_wr_full),
    .lane_wr_addr    (e_wr_addr),
    .lane_wr_slot    ('0),
    .lane_wr_prob    ('0),
    .lane_wr_word    (e_wr_word),
    .lane_init       ('0),
    .lane_init_busy  (e_init_busy),
    .lane_free       (e_free),
    .lane_live       (e_live),
    .lane_stream     (e_stream),
    .lane_dict_size  (e_dict_size),
    .lane_tail_en    (e_tail_en),
    .lane_tail_we    (e_tail_we),
    .lane_tail_addr  (e_tail_addr),
    .lane_tail_wdata (e_tail_wdata),
    .lane_tail_rdata (e_tail_rdata),
    .lane_swap       (e_swap),
    .ctx_en          (e_ctx_en),
    .ctx_rdata       (e_ctx_rdata),
    .ctx_tail_en     (e_ctx_tail_en),
    .ctx_tail_rdata  (e_ctx_tail_rdata),
    .ctx_init        (e_ctx_init),
    .ctx_init_busy   (e_ctx_init_busy),
    .ctx_meta_we     (e_ctx_meta_we),
    .spare_live      (e_spare_live),
    .spare_stream    (e_spare_stream),
    .set_rd_en       (es_rd_en),
    .set_rd_addr     (es_rd_addr),
    .set_rd_slot     (es_rd_slot),
    .set_rd_prob     (es_rd_prob),
    .set_rd_word     (es_rd_word),
    .set_wr_en       (es_wr_en),
    .set_wr_full     (es_wr_full),
    .set_wr_addr     (es_wr_addr),
    .set_wr_slot     (es_wr_slot),
    .set_wr_prob     (es_wr_prob),
    .set_wr_word     (es_wr_word),
    .set_init        (es_init),
    .set_init_busy   (es_init_busy),
    .set_free        (es_free),
    .set_live        (es_live),
    .set_stream      (es_stream),
    .set_dict_size   (es_dict_size),
    .set_tail_en     (es_tail_en),
    .set_tail_we     (es_tail_we),
    .set_tail_addr   (es_tail_addr),
    .set_tail_wdata  (es_tail_wdata),
    .set_tail_rdata  (es_tail_rdata),
    .set_ctx_en      (es_ctx_en),
    .set_ctx_rdata   (es_ctx_rdata),
    .set_ctx_tail_en (es_ctx_tail_en),
    .set_ctx_init    (es_ctx_init),
    .set_ctx_meta_we (es_ctx_meta_we)
  );

  for (genvar set = 0; set < SETS; set++) begin : g_engine_set
    lzd_set u_set (
      .clk            (clk),
      .rst_n          (engine_rst_n),
      .rd_en          (es_rd_en[set]),
      .rd_addr        (es_rd_addr[set]),
      .rd_slot        (es_rd_slot[set]),
      .rd_prob        (es_rd_prob[set]),
      .rd_word        (es_rd_word[set]),
      .wr_en          (es_wr_en[set]),
      .wr_full        (es_wr_full[set]),
      .wr_addr        (es_wr_addr[set]),
      .wr_slot        (es_wr_slot[set]),
      .wr_prob        (es_wr_prob[set]),
      .wr_word        (es_wr_word[set]),
      .init           (es_init[set]),
      .init_busy      (es_init_busy[set]),
      .free           (es_free[set]),
      .live           (es_live[set]),
      .stream         (es_stream[set]),
      .dict_size      (es_dict_size[set]),
      .tail_en        (es_tail_en[set]),
      .tail_we        (es_tail_we[set]),
      .tail_addr      (es_tail_addr[set]),
      .tail_wdata     (es_tail_wdata[set]),
      .tail_rdata     (es_tail_rdata[set]),
      .ctx_en         (es_ctx_en[set]),
      .ctx_we         (e_ctx_we),
      .ctx_addr       (e_ctx_addr),
      .ctx_wdata      (e_ctx_wdata),
      .ctx_rdata      (es_ctx_rdata[set]),
      .ctx_tail_en    (es_ctx_tail_en[set]),
      .ctx_tail_we    (e_ctx_tail_we),
      .ctx_tail_addr  (e_ctx_tail_addr),
      .ctx_tail_wdata (e_ctx_tail_wdata),
      .ctx_init       (es_ctx_init[set]),
      .ctx_meta_we    (es_ctx_meta_we[set]),
      .ctx_live       (e_ctx_live),
      .ctx_stream     (e_ctx_stream),
      .ctx_dict_size  (e_ctx_dict_size)
    );
  end

  // SPILL LINK MONITOR
  typedef struct packed {
    logic [1:0]             op;
    logic [LANE_W-1:0]      lane;
    logic [STREAM_W-1:0]    stream;
    logic [LINK_ADDR_W-1:0] addr;
    logic                   last;
    logic [WORD_W-1:0]      data;
  } message_t;

  message_t spilled [$];
  int       cycle_count = 0;
  int       ready_cycle = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (engine_rst_n && spill_valid === 1'b1 && spill_ready === 1'b1) begin
      spilled.push_back('{spill_op, spill_lane, spill_stream, spill_addr, spill_last, spill_data});
      if (spill_op == SPILL_OP_READY)
        ready_cycle = cycle_count;
    end
  end

  // Random back-pressure on the spill link while enabled
  bit spill_stall = 1'b0;
  int stall_state = 7;

  always @(negedge clk) begin
    stall_state = stall_state * 1103515245 + 12345;
    spill_ready = !(spill_stall && stall_state[21:20] == 2'd0);
  end

  // A lane drops its END report once it is taken
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (e_end_valid[lane] && e_end_ready[lane])
        e_end_valid[lane] <= 1'b0;
    end
  end

  // IMAGES
  localparam int SET_IMAGE_WORDS = 730;

  function automatic logic [WORD_W-1:0] image_word(input int image, input int index);
    return pattern(image * 4096 + index);
  endfunction

  function automatic logic [SET_ADDR_W-1:0] set_word_addr(input int index);
    return word_addr(index / 3, index % 3);
  endfunction

  task automatic restore_send(input logic [1:0] op, input int lane, input int stream,
                              input logic [LINK_ADDR_W-1:0] addr, input bit last, input logic [WORD_W-1:0] data);
    @(negedge clk);
    restore_valid = 1'b1;
    restore_op = op;
    restore_lane = LANE_W'(lane);
    restore_stream = STREAM_W'(stream);
    restore_addr = addr;
    restore_last = last;
    restore_data = data;
    @(posedge clk);
    while (restore_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    restore_valid = 1'b0;
  endtask

  // Image in the DMA's order: probability words shuffled, a tail word after each of the first
  // 128 of them, then the state words.
  task automatic restore_image(input int image, input int stream, output int cycles);
    int order [727];
    int state;
    int start;

    for (int index = 0; index < 727; index++)
      order[index] = index;
    state = image;
    for (int index = 726; index > 0; index--) begin
      int other;
      int keep;
      state = state * 1103515245 + 12345;
      other = int'(state[30:16]) % (index + 1);
      keep = order[index];
      order[index] = order[other];
      order[other] = keep;
    end

    restore_send(RESTORE_OP_HEAD, 0, stream, '0, 1'b0, 128'd4096);
    start = cycle_count;
    @(negedge clk);
    restore_valid = 1'b1;
    restore_op = RESTORE_OP_DATA;
    for (int index = 0; index < 727; index++) begin
      restore_addr = {1'b0, set_word_addr(order[index])};
      restore_data = image_word(image, order[index]);
      restore_last = 1'b0;
      @(negedge clk);
      if (index < 128) begin
        restore_addr = {4'b1000, 7'(127 - index)};
        restore_data = image_word(image, 1024 + 127 - index);
        @(negedge clk);
      end
    end
    for (int index = 727; index < SET_IMAGE_WORDS; index++) begin
      restore_addr = {1'b0, set_word_addr(index)};
      restore_data = image_word(image, index);
      restore_last = (index == SET_IMAGE_WORDS - 1);
      @(negedge clk);
    end
    restore_valid = 1'b0;
    restore_last = 1'b0;

    wait_message(SPILL_OP_READY, 2000);
    cycles = ready_cycle - start;
  endtask

  task automatic wait_message(input logic [1:0] op, input int timeout);
    bit seen;
    seen = 1'b0;
    for (int cycle = 0; cycle < timeout && !seen; cycle++) begin
      foreach (spilled[index])
        seen |= (spilled[index].op == op);
      if (!seen)
        @(negedge clk);
    end
    check(seen, $sformatf("no message %0d within %0d cycles", op, timeout));
  endtask

  // Takes the first message of this kind off the monitor's list
  task automatic take_message(input logic [1:0] op, output message_t message, output bit found);
    found = 1'b0;
    foreach (spilled[index]) begin
      if (!found && spilled[index].op == op) begin
        message = spilled[index];
        spilled.delete(index);
        found = 1'b1;
      end
    end
  endtask

  // A lane answers switch_req with a swap pulse
  task automatic lane_swap_on_request(input int lane);
    int waited;
    waited = 0;
    while (e_switch_req[lane] !== 1'b1 && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    check(e_switch_req[lane] === 1'b1, $sformatf("no switch_req for lane %0d", lane));
    repeat (3) @(negedge clk);
    e_swap[lane] = 1'b1;
    @(negedge clk);
    e_swap[lane] = 1'b0;
    check(e_switch_req[lane] === 1'b0, $sformatf("switch_req of lane %0d still up after the swap", lane));
  endtask

  task automatic engine_lane_read(input int lane, input logic [SET_ADDR_W-1:0] addr, output logic [WORD_W-1:0] word);
    @(negedge clk);
    e_rd_en[lane] = 1'b1;
    e_rd_addr[lane] = addr;
    @(negedge clk);
    e_rd_en[lane] = 1'b0;
    #0.01;
    word = e_rd_word[lane];
  endtask

  task automatic engine_lane_tail(input int lane, input bit write, input int row, input logic [63:0] wdata,
                                  output logic [63:0] rdata);
    @(negedge clk);
    e_tail_en[lane] = 1'b1;
    e_tail_we[lane] = write;
    e_tail_addr[lane] = 8'(row);
    e_tail_wdata[lane] = wdata;
    @(negedge clk);
    e_tail_en[lane] = 1'b0;
    e_tail_we[lane] = 1'b0;
    #0.01;
    rdata = e_tail_rdata[lane];
  endtask

  // Checks a spill of the given image: order, flags and every word
  task automatic check_spill(input int image, input int stream, input int lane, input bit compare);
    message_t message;
    bit found;
    int words;
    int set_next;
    int tail_seen;
    bit previous_tail;
    logic [WORD_W-1:0] expected;

    words = 0;
    set_next = 0;
    tail_seen = 0;
    previous_tail = 1'b0;

    for (int cycle = 0; cycle < 4000 && words < IMAGE_WORDS; cycle++) begin
      take_message(SPILL_OP_DATA, message, found);
      if (!found) begin
        @(negedge clk);
        continue;
      end
      words++;
      check(message.stream == STREAM_W'(stream) && message.lane == LANE_W'(lane),
            $sformatf("spill DATA %0d names stream %0d lane %0d", words, message.stream, message.lane));
      check(message.last == (words == IMAGE_WORDS), $sformatf("spill DATA %0d last flag %0d", words, message.last));
      if (message.addr[10]) begin
        check(!previous_tail, $sformatf("two tail words in a row at spill DATA %0d", words));
        check(message.addr[9:0] == 10'(tail_seen), $sformatf("tail word %0d where %0d was due", message.addr[6:0],
                                                             tail_seen));
        expected = image_word(image, 1024 + int'(message.addr[6:0]));
        tail_seen++;
        previous_tail = 1'b1;
      end else begin
        check(message.addr[9:0] == set_word_addr(set_next), $sformatf("set word %h where word %0d was due",
                                                                      message.addr, set_next));
        expected = image_word(image, set_next);
        set_next++;
        previous_tail = 1'b0;
      end
      if (compare)
        check(message.data === expected, $sformatf("spill DATA %0d addr %h: %h, restored %h", words, message.addr,
                                                   message.data, expected));
    end
    check(words == IMAGE_WORDS && set_next == SET_IMAGE_WORDS && tail_seen == 128,
          $sformatf("spill ended after %0d words, %0d set words and %0d tail words", words, set_next, tail_seen));
  endtask

  // CONTEXT ENGINE TESTS
  task automatic test_engine();
    message_t message;
    bit found;
    int cycles;
    logic [WORD_W-1:0] word;
    logic [63:0] row;
    int mismatches;

    // NEW into the spare, then READY
    restore_send(RESTORE_OP_NEW, 0, 7, '0, 1'b0, 128'h0001_0000);
    cycles = cycle_count;
    wait_message(SPILL_OP_READY, 400);
    take_message(SPILL_OP_READY, message, found);
    check(found && message.stream == 6'd7, "READY for the new stream 7");
    $display("NEW to READY: %0d cycles", ready_cycle - cycles);
    check(ready_cycle - cycles >= 243 && ready_cycle - cycles < 260,
          $sformatf("NEW to READY in %0d cycles", ready_cycle - cycles));

    // SWITCH lane 0, whose set is empty: SWITCHED without an image
    fork
      restore_send(RESTORE_OP_SWITCH, 0, 0, '0, 1'b0, '0);
      lane_swap_on_request(0);
    join
    wait_message(SPILL_OP_SWITCHED, 50);
    take_message(SPILL_OP_SWITCHED, message, found);
    check(found && message.lane == 2'd0 && message.data[0] == 1'b0 && message.last,
          "SWITCHED of lane 0 with no image");
    check(e_live[0] && e_stream[0] == 6'd7 && e_dict_size[0] == 32'h0001_0000, "lane 0 runs stream 7");
    engine_lane_read(0, word_addr(100, 1), word);
    check(word === WORD_INIT, "new stream's probability word");
    engine_lane_read(0, word_addr(242, 1), word);
    check(word === {20'd0, 8'hFF, 100'd0}, $sformatf("new stream's state word A %h", word));
    engine_lane_read(0, word_addr(242, 2), word);
    check(word === '0, "new stream's state word B");
    engine_lane_read(0, word_addr(243, 0), word);
    check(word === '0, "new stream's state word C");

    // Lane 0 changes its set, so the next spill must show it
    @(negedge clk);
    e_wr_en[0] = 1'b1;
    e_wr_full[0] = 1'b1;
    e_wr_addr[0] = word_addr(0, 0);
    e_wr_word[0] = pattern(77);
    @(negedge clk);
    e_wr_en[0] = 1'b0;
    e_wr_full[0] = 1'b0;
    engine_lane_tail(0, 1'b1, 1, 64'h0123_4567_89AB_CDEF, row);

    // HEAD and DATA restore stream 9, within the bound
    restore_image(1, 9, cycles);
    take_message(SPILL_OP_READY, message, found);
    check(found && message.stream == 6'd9, "READY for the restored stream 9");
    check(cycles <= 1000, $sformatf("restore took %0d cycles", cycles));
    $display("HEAD to READY: %0d cycles", cycles);

    // SWITCH lane 0 to stream 9; stream 7 spills, with an END of the last lane held back until its beat left
    e_end_valid[LANES-1] = 1'b1;
    e_end_stream[LANES-1] = 6'd33;
    e_end_status[LANES-1] = END_DATA_ERROR;
    e_end_offset[LANES-1] = 48'h1234_5678_9ABC;
    e_end_position[LANES-1] = 48'h0FED_CBA9_8765;
    e_tok_pending[LANES-1] = 1'b1;
    spill_stall = 1'b1;
    fork
      restore_send(RESTORE_OP_SWITCH, 0, 0, '0, 1'b0, '0);
      lane_swap_on_request(0);
    join
    wait_message(SPILL_OP_SWITCHED, 50);
    take_message(SPILL_OP_SWITCHED, message, found);
    check(found && message.lane == 2'd0 && message.stream == 6'd7 && message.data[0] && !message.last,
          "SWITCHED of lane 0 with stream 7's image");
    repeat (100) @(negedge clk);
    take_message(SPILL_OP_END, message, found);
    check(!found, "END sent while the lane's beat is in the token register");
    e_tok_pending[LANES-1] = 1'b0;
    wait_message(SPILL_OP_END, 50);
    take_message(SPILL_OP_END, message, found);
    check(found && message.lane == LANE_W'(LANES - 1) && message.stream == 6'd33
          && message.data[97:0] == {48'h0FED_CBA9_8765, 48'h1234_5678_9ABC, END_DATA_ERROR},
          $sformatf("END report of lane %0d between the spill's DATA", LANES - 1));

    // The spilled image of stream 7 is the initial one with lane 0's changes
    begin
      message_t data_message;
      int words;
      words = 0;
      mismatches = 0;
      for (int cycle = 0; cycle < 4000 && words < IMAGE_WORDS; cycle++) begin
        take_message(SPILL_OP_DATA, data_message, found);
        if (!found) begin
          @(negedge clk);
          continue;
        end
        words++;
        if (data_message.addr == 11'd0)
          mismatches += int'(data_message.data !== pattern(77));
        else if (data_message.addr == {4'b1000, 7'd0})
          mismatches += int'(data_message.data[127:64] !== 64'h0123_4567_89AB_CDEF);
        else if (data_message.addr == {1'b0, word_addr(242, 1)})
          mismatches += int'(data_message.data !== {20'd0, 8'hFF, 100'd0});
        else if (!data_message.addr[10] && data_message.addr < {1'b0, word_addr(242, 1)})
          mismatches += int'(data_message.data !== WORD_INIT);
        check(data_message.last == (words == IMAGE_WORDS), "last flag of stream 7's spill");
      end
      check(words == IMAGE_WORDS && mismatches == 0,
            $sformatf("stream 7's spill: %0d words, %0d differ from the set", words, mismatches));
    end
    spill_stall = 1'b0;
    check(!e_spare_live, "the spare is empty after its final DATA");

    // Lane 0 reads back every word and tail row of the restored stream 9
    mismatches = 0;
    for (int index = 0; index < SET_IMAGE_WORDS; index++) begin
      engine_lane_read(0, set_word_addr(index), word);
      mismatches += int'(word !== image_word(1, index));
    end
    for (int tail_word = 0; tail_word < 128; tail_word++) begin
      logic [63:0] low;
      engine_lane_tail(0, 1'b0, 2 * tail_word, '0, low);
      engine_lane_tail(0, 1'b0, 2 * tail_word + 1, '0, row);
      mismatches += int'({row, low} !== image_word(1, 1024 + tail_word));
    end
    check(mismatches == 0, $sformatf("lane 0 finds %0d words of stream 9 that differ from the restore", mismatches));
    check(e_live[0] && e_stream[0] == 6'd9 && e_dict_size[0] == 32'd4096, "meta of the restored stream 9");

    // NEW stream 11, SWITCH lane 0 again: stream 9 spills, and its image must equal the restored one
    restore_send(RESTORE_OP_NEW, 0, 11, '0, 1'b0, 128'h0002_0000);
    wait_message(SPILL_OP_READY, 400);
    take_message(SPILL_OP_READY, message, found);
    check(found && message.stream == 6'd11, "READY for stream 11");
    spill_stall = 1'b1;
    fork
      restore_send(RESTORE_OP_SWITCH, 0, 0, '0, 1'b0, '0);
      lane_swap_on_request(0);
    join
    wait_message(SPILL_OP_SWITCHED, 50);
    take_message(SPILL_OP_SWITCHED, message, found);
    check(found && message.stream == 6'd9 && message.data[0], "SWITCHED of lane 0 with stream 9's image");
    check_spill(1, 9, 0, 1'b1);
    spill_stall = 1'b0;

    // END held back while a SWITCHED waits for the lane's last beat
    restore_image(2, 12, cycles);
    take_message(SPILL_OP_READY, message, found);
    check(spilled.size() == 0, "no message before the switch of lane 1");
    e_tok_pending[1] = 1'b1;
    fork
      restore_send(RESTORE_OP_SWITCH, 1, 0, '0, 1'b0, '0);
      lane_swap_on_request(1);
    join
    e_end_valid[LANES-1] = 1'b1;
    e_end_stream[LANES-1] = 6'd40;
    repeat (20) @(negedge clk);
    check(spilled.size() == 0, "a message left while SWITCHED waits for the lane's beat");
    e_tok_pending[1] = 1'b0;
    repeat (5) @(negedge clk);
    check(spilled.size() == 2 && spilled[0].op == SPILL_OP_SWITCHED && spilled[1].op == SPILL_OP_END,
          "SWITCHED leaves before the held END");
    check(spilled.size() >= 1 && spilled[0].data[0] == 1'b0 && spilled[0].last, "lane 1's set was empty");
    check(e_end_valid[LANES-1] === 1'b0, $sformatf("lane %0d's END was taken", LANES - 1));
    spilled.delete();

    // SWITCH to lane 0 while it decodes: lane 1 ends and takes the spare instead
    restore_send(RESTORE_OP_NEW, 0, 15, '0, 1'b0, 128'h0001_0000);
    wait_message(SPILL_OP_READY, 400);
    take_message(SPILL_OP_READY, message, found);
    check(found && message.stream == 6'd15, "READY for the new stream 15");
    for (int l = 0; l < LANES; l++)
      e_lane_status[l] = {e_live[l], 7'd7};
    restore_send(RESTORE_OP_SWITCH, 0, 0, '0, 1'b0, '0);
    repeat (20) @(negedge clk);
    check(e_switch_req == LANES'(1), "switch_req stays with lane 0 while no lane is idle");
    @(negedge clk);
    e_free[1] = 1'b1;
    @(negedge clk);
    e_free[1] = 1'b0;
    e_lane_status[1] = '0;
    repeat (2) @(negedge clk);
    check(e_switch_req == LANES'(2), "idle lane 1 takes the request of lane 0");
    lane_swap_on_request(1);
    e_lane_status[1] = {1'b1, 7'd7};
    wait_message(SPILL_OP_SWITCHED, 50);
    take_message(SPILL_OP_SWITCHED, message, found);
    check(found && message.lane == 2'd1 && message.data[0] == 1'b0 && message.last,
          "SWITCHED of lane 1 with no image");
    check(e_live[1] && e_stream[1] == 6'd15, "lane 1 runs stream 15");

    // A lane at its boundary keeps its SWITCH although another lane is idle
    restore_send(RESTORE_OP_NEW, 0, 16, '0, 1'b0, 128'h0001_0000);
    wait_message(SPILL_OP_READY, 400);
    take_message(SPILL_OP_READY, message, found);
    @(negedge clk);
    e_free[0] = 1'b1;
    @(negedge clk);
    e_free[0] = 1'b0;
    e_lane_status[0] = 8'd1;
    e_lane_status[LANES-1] = '0;
    restore_send(RESTORE_OP_SWITCH, 0, 0, '0, 1'b0, '0);
    repeat (2) @(negedge clk);
    check(e_switch_req == LANES'(1), "lane 0 at its boundary keeps its request");
    lane_swap_on_request(0);
    wait_message(SPILL_OP_SWITCHED, 50);
    take_message(SPILL_OP_SWITCHED, message, found);
    check(found && message.lane == 2'd0 && message.data[0] == 1'b0, "SWITCHED of lane 0 at its boundary");
    e_lane_status = '0;
    spilled.delete();
  endtask

  // MAIN
  bit set_done = 1'b0;
  bit ring_done = 1'b0;
  bit engine_done = 1'b0;

  initial begin
    idle_cycles(4);
    cluster_rst_n = 1'b1;
    test_set_cluster();
    set_done = 1'b1;
  end

  initial begin
    part_reset_both();
    test_ring();
    ring_done = 1'b1;
  end

  initial begin
    idle_cycles(4);
    engine_rst_n = 1'b1;
    test_engine();
    engine_done = 1'b1;
  end

  initial begin
    wait (set_done && ring_done && engine_done);
    $display("part_tb: %0d checks, %0d misses", checks, errors);
    if (errors != 0)
      $fatal(1, "part_tb FAILED");
    $display("part_tb PASSED");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "part_tb: time limit");
  end

endmodule
