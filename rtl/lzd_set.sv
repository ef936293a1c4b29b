// One probability set: three macro pairs read at one row, window tail and meta register.
module lzd_set
  import lzd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,           // aligned core reset

  // LANE PORT
  input  logic                  rd_en,
  input  logic [SET_ADDR_W-1:0] rd_addr,         // {row[7:0], pair[1:0]}
  input  logic [3:0]            rd_slot,
  output logic [PROB_W-1:0]     rd_prob,         // cycle after rd_en
  output logic [WORD_W-1:0]     rd_word,         // cycle after rd_en
  input  logic                  wr_en,
  input  logic                  wr_full,
  input  logic [SET_ADDR_W-1:0] wr_addr,
  input  logic [3:0]            wr_slot,
  input  logic [PROB_W-1:0]     wr_prob,
  input  logic [WORD_W-1:0]     wr_word,
  input  logic                  init,
  output logic                  init_busy,
  input  logic                  free,
  output logic                  live,
  output logic [STREAM_W-1:0]   stream,
  output logic [31:0]           dict_size,

  // TAIL PORT OF THE LANE
  input  logic                  tail_en,
  input  logic                  tail_we,
  input  logic [7:0]            tail_addr,
  input  logic [63:0]           tail_wdata,
  output logic [63:0]           tail_rdata,

  // CONTEXT ENGINE PORT
  input  logic                  ctx_en,
  input  logic                  ctx_we,
  input  logic [SET_ADDR_W-1:0] ctx_addr,
  input  logic [WORD_W-1:0]     ctx_wdata,
  output logic [WORD_W-1:0]     ctx_rdata,       // cycle after ctx_en
  input  logic                  ctx_tail_en,     // read data on tail_rdata
  input  logic                  ctx_tail_we,
  input  logic [7:0]            ctx_tail_addr,
  input  logic [63:0]           ctx_tail_wdata,
  input  logic                  ctx_init,
  input  logic                  ctx_meta_we,
  input  logic                  ctx_live,
  input  logic [STREAM_W-1:0]   ctx_stream,
  input  logic [31:0]           ctx_dict_size
);

  localparam logic [7:0] LAST_ROW = 8'd242;                  // row of the last probability word
  localparam logic [PROB_W-1:0] PROB_INIT = 11'd1024;
  localparam logic [WORD_W-1:0] WORD_INIT = {7'd0, {SLOTS{PROB_INIT}}};

  // MACRO PINS
  logic [7:0]        macro_row;
  logic [2:0]        pair_enable;
  logic              macro_write;
  logic [WORD_W-1:0] macro_wdata;
  logic [63:0]       macro_rdata [6];

  logic [7:0]        other_row;

  // READ PIPELINE STATE
  logic                  lane_read_q;          // lane read data on the macro outputs
  logic [1:0]            read_pair_q;
  logic [3:0]            read_slot_q;
  logic [SET_ADDR_W-1:0] read_addr_q;
  logic [WORD_W-1:0]     read_word;

  // WORD REGISTER
  logic [WORD_W-1:0]     word_q;               // last word the lane read, with its later writes
  logic [SET_ADDR_W-1:0] word_addr_q;
  logic [WORD_W-1:0]     lane_write_word;
  logic                  bypass;

  // INITIALISATION
  logic       init_active;
  logic [7:0] init_row;

  // SLOT MERGE
  always_comb begin
    lane_write_word = word_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (wr_slot == 4'(slot))
        lane_write_word[PROB_W*slot +: PROB_W] = wr_prob;
    end
    if (wr_full)
      lane_write_word = wr_word;
  end

  // MACRO ADDRESS AND CONTROL
  // The lane's read address arrives late from its compare in D4, so it is the default of the
  // row select and the select itself comes from the other sources, which never meet a read.
  logic other_access;

  assign other_access = init_active || ctx_en || wr_en;

  always_comb begin
    if (init_active)
      other_row = init_row;
    else if (ctx_en)
      other_row = ctx_addr[SET_ADDR_W-1:2];
    else
      other_row = wr_addr[SET_ADDR_W-1:2];
  end

  assign macro_row = other_access ? other_row : rd_addr[SET_ADDR_W-1:2];
  assign macro_write = wr_en || init_active || (ctx_en && ctx_we);

  always_comb begin
    if (init_active)
      macro_wdata = WORD_INIT;
    else if (ctx_en)
      macro_wdata = ctx_wdata;
    else
      macro_wdata = lane_write_word;
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair_enable
    assign pair_enable[pair] = rd_en
                             || (wr_en && (wr_addr[1:0] == 2'(pair)))
                             || (ctx_en && (!ctx_we || (ctx_addr[1:0] == 2'(pair))))
                             || (init_active && ((pair == 0) || (init_row != LAST_ROW)));
  end

  // PROBABILITY MACROS
  for (genvar index = 0; index < 6; index++) begin : g_macro
    lzd_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (pair_enable[index / 2]),
      .we    (macro_write),
      .addr  (macro_row),
      .wdata (macro_wdata[64 * (index % 2) +: 64]),
      .rdata (macro_rdata[index])
    );
  end

  // READ TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_read_q <= 1'b0;
    else
      lane_read_q <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_pair_q <= rd_addr[1:0];
      read_slot_q <= rd_slot;
      read_addr_q <= rd_addr;
    end else if (ctx_en) begin
      read_pair_q <= ctx_addr[1:0];
    end
  end

  // PAIR SELECT, BYPASS, SLOT SELECT
  always_comb begin
    case (read_pair_q)
      2'd0:    read_word = {macro_rdata[1], macro_rdata[0]};
      2'd1:    read_word = {macro_rdata[3], macro_rdata[2]};
      default: read_word = {macro_rdata[5], macro_rdata[4]};
    endcase
  end

  // A write in the cycle after a read of the same word lands after the macro has read it,
  // so the lane receives the written word instead.
  assign bypass = lane_read_q && wr_en && (wr_addr == read_addr_q);
  assign rd_word = bypass ? lane_write_word : read_word;

  always_comb begin
    rd_prob = rd_word[PROB_W-1:0];
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (read_slot_q == 4'(slot))
        rd_prob = rd_word[PROB_W*slot +: PROB_W];
    end
  end

  // WORD REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (lane_read_q) begin
      word_q <= rd_word;
      word_addr_q <= read_addr_q;
    end else if (wr_en && (wr_addr == word_addr_q)) begin
      word_q <= lane_write_word;
    end
  end

  // INITIALISATION ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_row <= '0;
    end else if (init || ctx_init) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_active <= (init_row != LAST_ROW);
      init_row <= init_row + 8'd1;
    end
  end

  assign init_busy = init_active;

  // META REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      stream <= '0;
      dict_size <= '0;
    end else if (ctx_meta_we) begin
      live <= ctx_live;
      stream <= ctx_stream;
      dict_size <= ctx_dict_size;
    end else if (free) begin
      live <= 1'b0;
    end
  end

  assign ctx_rdata = read_word;

  // WINDOW TAIL MACRO
  lzd_sram_256x64 u_tail (
    .clk   (clk),
    .ce    (tail_en || ctx_tail_en),
    .we    (tail_en ? tail_we : ctx_tail_we),
    .addr  (tail_en ? tail_addr : ctx_tail_addr),
    .wdata (tail_en ? tail_wdata : ctx_tail_wdata),
    .rdata (tail_rdata)
  );

  // CHECKS
  read_alone : assert property (
    @(posedge clk) disable iff (!rst_n) rd_en |-> !other_access
  );

  // A slot write merges into the word register, so it must name the word read last.
  slot_write_names_last_read : assert property (
    @(posedge clk) disable iff (!rst_n) (wr_en && !wr_full) |-> (wr_addr == word_addr_q)
  );

endmodule
