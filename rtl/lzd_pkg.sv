// Shared sizes and message codes of the decoder.
package lzd_pkg;

  // SIZES
  // Set by the sizing rule at the first synthesis: about 70,000 cells at three lanes
  // against 93,919 at four, so three comes nearest the planned 65,000.
  localparam int LANES = 3;                  // lanes per partition
  localparam int SETS = LANES + 1;           // probability sets per partition
  localparam int PARTS = 4;                  // partition copies at the top
  localparam int STREAMS = 64;
  localparam int STREAM_W = 6;
  localparam int LANE_W = 2;
  localparam int SET_W = 3;
  localparam int POS_W = 48;                 // output positions and input offsets
  localparam int WORD_W = 128;               // link and probability word
  localparam int PROB_W = 11;
  localparam int SLOTS = 11;                 // probabilities per word
  localparam int PROB_WORDS = 727;
  localparam int STATE_WORD0 = 727;          // first of the three state words
  localparam int STATE_WORDS = 3;
  localparam int IMAGE_WORDS = 858;          // set image on a link: 730 set words and 128 tail words
  localparam int TAIL_WORDS = 128;           // 128-bit words of the window tail
  localparam int SET_ADDR_W = 10;            // word address in a set, 0 to 767
  localparam int LINK_ADDR_W = 11;           // bit 10 selects the tail

  // SCAN
  localparam int PART_CHAINS = 8;            // 7 on clk, 1 on ring_clk
  localparam int TOP_CHAINS = 4;             // 3 on clk, 1 on ring_clk
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + TOP_CHAINS;

  // RING
  localparam int RING_ADDR_W = 16;
  localparam int RING_DATA_W = 32;

  // LANE STATES, as read in STATUS[4:0]
  localparam logic [4:0] LANE_IDLE = 5'd0;
  localparam logic [4:0] LANE_BOUNDARY = 5'd1;
  localparam logic [4:0] LANE_HEADER = 5'd2;
  localparam logic [4:0] LANE_STORED = 5'd3;
  localparam logic [4:0] LANE_INIT = 5'd4;
  localparam logic [4:0] LANE_CODER = 5'd5;
  localparam logic [4:0] LANE_LAUNCH = 5'd6;
  localparam logic [4:0] LANE_RUN = 5'd7;
  localparam logic [4:0] LANE_FLUSH = 5'd8;
  localparam logic [4:0] LANE_STOP = 5'd9;
  localparam logic [4:0] LANE_FINAL = 5'd10;
  localparam logic [4:0] LANE_REPORT = 5'd11;
  localparam logic [4:0] LANE_DRAIN = 5'd12;
  localparam logic [4:0] LANE_ROW_SAVE = 5'd13;
  localparam logic [4:0] LANE_SAVE_A = 5'd14;
  localparam logic [4:0] LANE_SAVE_B = 5'd15;
  localparam logic [4:0] LANE_SWAP = 5'd16;
  localparam logic [4:0] LANE_GAP = 5'd17;
  localparam logic [4:0] LANE_READ_A = 5'd18;
  localparam logic [4:0] LANE_READ_B = 5'd19;
  localparam logic [4:0] LANE_TAKE_B = 5'd20;
  localparam logic [4:0] LANE_APPLY = 5'd21;
  localparam logic [4:0] LANE_RESUME = 5'd22;
  localparam logic [4:0] LANE_STORED_END = 5'd23;
  localparam logic [4:0] LANE_CHECK = 5'd24;
  localparam logic [4:0] LANE_SAVE_C = 5'd25;
  localparam logic [4:0] LANE_READ_C = 5'd26;

  // RESTORE LINK OPCODES
  localparam logic [1:0] RESTORE_OP_DATA = 2'd0;    // one word of a set image
  localparam logic [1:0] RESTORE_OP_NEW = 2'd1;     // spare starts a new stream
  localparam logic [1:0] RESTORE_OP_HEAD = 2'd2;    // spare takes a stored stream, image follows
  localparam logic [1:0] RESTORE_OP_SWITCH = 2'd3;  // lane takes the spare at its next chunk boundary

  // SPILL LINK OPCODES
  localparam logic [1:0] SPILL_OP_DATA = 2'd0;      // one word of a set image
  localparam logic [1:0] SPILL_OP_READY = 2'd1;     // spare holds a ready stream
  localparam logic [1:0] SPILL_OP_SWITCHED = 2'd2;  // lane took the spare, old set spills next
  localparam logic [1:0] SPILL_OP_END = 2'd3;       // lane ended its stream, report in data

  // END STATUS
  localparam logic [1:0] END_OK = 2'd0;
  localparam logic [1:0] END_DATA_ERROR = 2'd1;
  localparam logic [1:0] END_UNSUPPORTED = 2'd2;
  localparam logic [1:0] END_ECC_ERROR = 2'd3;

endpackage
