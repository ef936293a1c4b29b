// Ring registers of the top: identity, scheduler and store status, report queue, descriptors.
module lzd_top_regs
  import lzd_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          clk,
  input  logic                          rst_n,             // aligned core reset
  input  logic                          rst_async_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,        // aligned ring reset
  input  logic                          ring_rst_async_n,

  // RING
  input  logic                          ring_in_valid,
  input  logic                          ring_in_write,
  input  logic                          ring_in_resp,
  input  logic                          ring_in_err,
  input  logic [RING_ADDR_W-1:0]        ring_in_addr,
  input  logic [RING_DATA_W-1:0]        ring_in_data,
  output logic                          ring_out_valid,
  output logic                          ring_out_write,
  output logic                          ring_out_resp,
  output logic                          ring_out_err,
  output logic [RING_ADDR_W-1:0]        ring_out_addr,
  output logic [RING_DATA_W-1:0]        ring_out_data,

  // SCHEDULER STATUS
  input  logic [5:0]                    streams_in_progress,
  input  logic                          restore_done,
  input  logic [15:0]                   restore_cycles,
  input  logic [STREAMS-1:0][3:0]       desc_status,       // {state[2:0], enable} per stream

  // DESCRIPTOR WRITES TO THE STREAM TABLE
  output logic                          desc_valid,
  input  logic                          desc_ready,
  output logic [STREAM_W-1:0]           desc_stream,
  output logic                          desc_dict,         // 1: DESC_DICT, 0: DESC_CTRL
  output logic [31:0]                   desc_data,

  // END REPORTS
  input  logic                          report_valid,
  output logic                          report_ready,
  input  logic [STREAM_W-1:0]           report_stream,
  input  logic [1:0]                    report_status,
  input  logic [POS_W-1:0]              report_offset,
  input  logic [POS_W-1:0]              report_position,

  // CONTEXT STORE
  input  logic                          ecc_corrected,
  input  logic                          ecc_uncorrectable,
  output logic                          inject_valid,
  output logic [1:0]                    inject_flips,

  // INPUT DISTRIBUTOR
  input  logic [15:0]                   dropped_beats
);

  // ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STREAMS_IN_PROGRESS = 12'h001;
  localparam logic [11:0] ADDR_RESTORE_MAX_CYCLES = 12'h002;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h003;
  localparam logic [11:0] ADDR_ECC_UNCORRECTABLE = 12'h004;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h005;
  localparam logic [11:0] ADDR_INPUT_DROPPED = 12'h006;
  localparam logic [11:0] ADDR_REPORT_COUNT = 12'h008;
  localparam logic [11:0] ADDR_REPORT_HEAD = 12'h009;
  localparam logic [11:0] ADDR_REPORT_OFFSET_LO = 12'h00A;
  localparam logic [11:0] ADDR_REPORT_OFFSET_HI = 12'h00B;
  localparam logic [11:0] ADDR_REPORT_POS_LO = 12'h00C;
  localparam logic [11:0] ADDR_REPORT_POS_HI = 12'h00D;
  localparam logic [11:0] ADDR_REPORT_POP = 12'h00E;
  localparam logic [31:0] TOP_ID = 32'h4C5A4401;
  localparam int REPORT_DEPTH = 16;

  // RING NODE
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  lzd_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_rst_async_n (ring_rst_async_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_async_n      (rst_async_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_resp     (ring_in_resp),
    .ring_in_err      (ring_in_err),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_resp    (ring_out_resp),
    .ring_out_err     (ring_out_err),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

  // WRITE DECODE
  logic write_access;
  logic descriptor_access;

  assign write_access = reg_valid && reg_write;
  assign descriptor_access = reg_addr[11:7] == 5'b00010;

  // RESTORE TIME
  logic [15:0] restore_max;

  always_ff @(posedge clk) begin
    if (!rst_n)
      restore_max <= '0;
    else if (write_access && reg_addr == ADDR_RESTORE_MAX_CYCLES && reg_wdata == 32'd0)
      restore_max <= '0;
    else if (restore_done && restore_cycles > restore_max)
      restore_max <= restore_cycles;
  end

  // ECC COUNTERS
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (ecc_corrected && corrected_count != '1)
        corrected_count <= corrected_count + 32'd1;
      if (ecc_uncorrectable && uncorrectable_count != '1)
        uncorrectable_count <= uncorrectable_count + 32'd1;
    end
  end

  // FAULT INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
      inject_flips <= 2'd0;
    end else begin
      inject_valid <= write_access && reg_addr == ADDR_ECC_INJECT
                      && (reg_wdata == 32'd1 || reg_wdata == 32'd2);
      inject_flips <= reg_wdata[1:0];
    end
  end

  // DESCRIPTOR WRITES
  // The next ring access comes at least two ring_clk periods later, so one held write is enough.
  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_valid <= 1'b0;
    else if (write_access && descriptor_access)
      desc_valid <= 1'b1;
    else if (desc_ready)
      desc_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_access && descriptor_access) begin
      desc_stream <= reg_addr[6:1];
      desc_dict <= reg_addr[0];
      desc_data <= reg_wdata;
    end
  end

  // REPORT QUEUE
  logic [REPORT_DEPTH-1:0][STREAM_W-1:0]  queue_stream;
  logic [REPORT_DEPTH-1:0][1:0]           queue_status;
  logic [REPORT_DEPTH-1:0][POS_W-1:0]     queue_offset;
  logic [REPORT_DEPTH-1:0][POS_W-1:0]     queue_position;
  logic [3:0]                             queue_head;
  logic [3:0]                             queue_tail;
  logic [4:0]                             queue_count;
  logic                                   queue_push;
  logic                                   queue_pop;
  logic [4:0]                             count_next;
  logic                                   queue_filled;     // count above 0, a flop for the read path

  assign queue_push = report_valid && report_ready;
  assign queue_pop = write_access && reg_addr == ADDR_REPORT_POP && queue_count != 5'd0;

  // The scheduler takes ready from a flop, decoded from the count of the next cycle.
  assign count_next = queue_count + 5'(queue_push) - 5'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_filled <= 1'b0;
      report_ready <= 1'b0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 4'd1;
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      queue_count <= count_next;
      queue_filled <= count_next != 5'd0;
      report_ready <= count_next != 5'(REPORT_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_stream[queue_tail] <= report_stream;
      queue_status[queue_tail] <= report_status;
      queue_offset[queue_tail] <= report_offset;
      queue_position[queue_tail] <= report_position;
    end
  end

  // READ MULTIPLEXER
  logic [31:0]      read_mux;
  logic [POS_W-1:0] head_offset;
  logic [POS_W-1:0] head_position;

  // The entries have no reset, so the head's fields read 0 with the queue empty, as REPORT_HEAD does.
  assign head_offset = queue_filled ? queue_offset[queue_head] : '0;
  assign head_position = queue_filled ? queue_position[queue_head] : '0;

  always_comb begin
    read_mux = '0;

    case (reg_addr)
      ADDR_ID:                  read_mux = TOP_ID;
      ADDR_STREAMS_IN_PROGRESS: read_mux = {26'd0, streams_in_progress};
      ADDR_RESTORE_MAX_CYCLES:  read_mux = {16'd0, restore_max};
      ADDR_ECC_CORRECTED:       read_mux = corrected_count;
      ADDR_ECC_UNCORRECTABLE:   read_mux = uncorrectable_count;
      ADDR_INPUT_DROPPED:       read_mux = {16'd0, dropped_beats};
      ADDR_REPORT_COUNT:        read_mux = {27'd0, queue_count};
      ADDR_REPORT_OFFSET_LO:    read_mux = head_offset[31:0];
      ADDR_REPORT_OFFSET_HI:    read_mux = {16'd0, head_offset[47:32]};
      ADDR_REPORT_POS_LO:       read_mux = head_position[31:0];
      ADDR_REPORT_POS_HI:       read_mux = {16'd0, head_position[47:32]};
      default:                  read_mux = '0;
    endcase

    if (reg_addr == ADDR_REPORT_HEAD && queue_count != 5'd0)
      read_mux = {1'b1, 21'd0, queue_status[queue_head], 2'd0, queue_stream[queue_head]};

    // Only DESC_CTRL reads back. The dictionary size lives in the stream table's macro,
    // which cannot answer within the access cycle, so DESC_DICT reads as zero.
    if (descriptor_access && !reg_addr[0])
      read_mux = {28'd0, desc_status[reg_addr[6:1]]};
  end

  // The ring node samples the read data in the cycle after the access.
  always_ff @(posedge clk) begin
    reg_rdata <= read_mux;
  end

endmodule
