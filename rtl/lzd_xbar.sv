// Lane-to-set crossbar with a set pointer per lane and the spare pointer.
module lzd_xbar
  import lzd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,          // aligned core reset

  // LANE SIDE
  input  logic [LANES-1:0]                      lane_rd_en,
  input  logic [LANES-1:0][SET_ADDR_W-1:0]      lane_rd_addr,
  input  logic [LANES-1:0][3:0]                 lane_rd_slot,
  output logic [LANES-1:0][PROB_W-1:0]          lane_rd_prob,
  output logic [LANES-1:0][WORD_W-1:0]          lane_rd_word,
  input  logic [LANES-1:0]                      lane_wr_en,
  input  logic [LANES-1:0]                      lane_wr_full,
  input  logic [LANES-1:0][SET_ADDR_W-1:0]      lane_wr_addr,
  input  logic [LANES-1:0][3:0]                 lane_wr_slot,
  input  logic [LANES-1:0][PROB_W-1:0]          lane_wr_prob,
  input  logic [LANES-1:0][WORD_W-1:0]          lane_wr_word,
  input  logic [LANES-1:0]                      lane_init,
  output logic [LANES-1:0]                      lane_init_busy,
  input  logic [LANES-1:0]                      lane_free,
  output logic [LANES-1:0]                      lane_live,
  output logic [LANES-1:0][STREAM_W-1:0]        lane_stream,
  output logic [LANES-1:0][31:0]                lane_dict_size,
  input  logic [LANES-1:0]                      lane_tail_en,
  input  logic [LANES-1:0]                      lane_tail_we,
  input  logic [LANES-1:0][7:0]                 lane_tail_addr,
  input  logic [LANES-1:0][63:0]                lane_tail_wdata,
  output logic [LANES-1:0][63:0]                lane_tail_rdata,
  input  logic [LANES-1:0]                      lane_swap,

  // CONTEXT ENGINE SIDE, ALWAYS THE SPARE
  input  logic                                  ctx_en,
  output logic [WORD_W-1:0]                     ctx_rdata,
  input  logic                                  ctx_tail_en,
  output logic [63:0]                           ctx_tail_rdata,
  input  logic                                  ctx_init,
  output logic                                  ctx_init_busy,
  input  logic                                  ctx_meta_we,
  output logic                                  spare_live,
  output logic [STREAM_W-1:0]                   spare_stream,

  // SET SIDE
  output logic [SETS-1:0]                       set_rd_en,
  output logic [SETS-1:0][SET_ADDR_W-1:0]       set_rd_addr,
  output logic [SETS-1:0][3:0]                  set_rd_slot,
  input  logic [SETS-1:0][PROB_W-1:0]           set_rd_prob,
  input  logic [SETS-1:0][WORD_W-1:0]           set_rd_word,
  output logic [SETS-1:0]                       set_wr_en,
  output logic [SETS-1:0]                       set_wr_full,
  output logic [SETS-1:0][SET_ADDR_W-1:0]       set_wr_addr,
  output logic [SETS-1:0][3:0]                  set_wr_slot,
  output logic [SETS-1:0][PROB_W-1:0]           set_wr_prob,
  output logic [SETS-1:0][WORD_W-1:0]           set_wr_word,
  output logic [SETS-1:0]                       set_init,
  input  logic [SETS-1:0]                       set_init_busy,
  output logic [SETS-1:0]                       set_free,
  input  logic [SETS-1:0]                       set_live,
  input  logic [SETS-1:0][STREAM_W-1:0]         set_stream,
  input  logic [SETS-1:0][31:0]                 set_dict_size,
  output logic [SETS-1:0]                       set_tail_en,
  output logic [SETS-1:0]                       set_tail_we,
  output logic [SETS-1:0][7:0]                  set_tail_addr,
  output logic [SETS-1:0][63:0]                 set_tail_wdata,
  input  logic [SETS-1:0][63:0]                 set_tail_rdata,
  output logic [SETS-1:0]                       set_ctx_en,       // address and data go to every set
  input  logic [SETS-1:0][WORD_W-1:0]           set_ctx_rdata,
  output logic [SETS-1:0]                       set_ctx_tail_en,
  output logic [SETS-1:0]                       set_ctx_init,
  output logic [SETS-1:0]                       set_ctx_meta_we
);

  // POINTERS, ONE-HOT
  logic [LANES-1:0][SETS-1:0] lane_select;   // set of each lane
  logic [SETS-1:0]            spare_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_select[lane] <= SETS'(1) << lane;
      spare_select <= SETS'(1) << LANES;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_swap[lane]) begin
          lane_select[lane] <= spare_select;
          spare_select <= lane_select[lane];
        end
      end
    end
  end

  // LANES TO SETS
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      set_rd_en[set] = 1'b0;
      set_rd_addr[set] = '0;
      set_rd_slot[set] = '0;
      set_wr_en[set] = 1'b0;
      set_wr_full[set] = 1'b0;
      set_wr_addr[set] = '0;
      set_wr_slot[set] = '0;
      set_wr_prob[set] = '0;
      set_wr_word[set] = '0;
      set_init[set] = 1'b0;
      set_free[set] = 1'b0;
      set_tail_en[set] = 1'b0;
      set_tail_we[set] = 1'b0;
      set_tail_addr[set] = '0;
      set_tail_wdata[set] = '0;

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_select[lane][set]) begin
          set_rd_en[set] |= lane_rd_en[lane];
          set_rd_addr[set] |= lane_rd_addr[lane];
          set_rd_slot[set] |= lane_rd_slot[lane];
          set_wr_en[set] |= lane_wr_en[lane];
          set_wr_full[set] |= lane_wr_full[lane];
          set_wr_addr[set] |= lane_wr_addr[lane];
          set_wr_slot[set] |= lane_wr_slot[lane];
          set_wr_prob[set] |= lane_wr_prob[lane];
          set_wr_word[set] |= lane_wr_word[lane];
          set_init[set] |= lane_init[lane];
          set_free[set] |= lane_free[lane];
          set_tail_en[set] |= lane_tail_en[lane];
          set_tail_we[set] |= lane_tail_we[lane];
          set_tail_addr[set] |= lane_tail_addr[lane];
          set_tail_wdata[set] |= lane_tail_wdata[lane];
        end
      end
    end
  end

  // SETS TO LANES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rd_prob[lane] = '0;
      lane_rd_word[lane] = '0;
      lane_init_busy[lane] = 1'b0;
      lane_live[lane] = 1'b0;
      lane_stream[lane] = '0;
      lane_dict_size[lane] = '0;
      lane_tail_rdata[lane] = '0;

      for (int set = 0; set < SETS; set++) begin
        if (lane_select[lane][set]) begin
          lane_rd_prob[lane] |= set_rd_prob[set];
          lane_rd_word[lane] |= set_rd_word[set];
          lane_init_busy[lane] |= set_init_busy[set];
          lane_live[lane] |= set_live[set];
          lane_stream[lane] |= set_stream[set];
          lane_dict_size[lane] |= set_dict_size[set];
          lane_tail_rdata[lane] |= set_tail_rdata[set];
        end
      end
    end
  end

  // CONTEXT ENGINE TO THE SPARE
  assign set_ctx_en = {SETS{ctx_en}} & spare_select;
  assign set_ctx_tail_en = {SETS{ctx_tail_en}} & spare_select;
  assign set_ctx_init = {SETS{ctx_init}} & spare_select;
  assign set_ctx_meta_we = {SETS{ctx_meta_we}} & spare_select;

  always_comb begin
    ctx_rdata = '0;
    ctx_tail_rdata = '0;
    ctx_init_busy = 1'b0;
    spare_live = 1'b0;
    spare_stream = '0;

    for (int set = 0; set < SETS; set++) begin
      if (spare_select[set]) begin
        ctx_rdata |= set_ctx_rdata[set];
        ctx_tail_rdata |= set_tail_rdata[set];
        ctx_init_busy |= set_init_busy[set];
        spare_live |= set_live[set];
        spare_stream |= set_stream[set];
      end
    end
  end

endmodule
