// Input distributor: forwards lane input requests and steers returned beats by stream.
module lzd_in_dist
  import lzd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // FEED REQUESTS FROM THE PARTITIONS
  input  logic [PARTS-1:0]                    part_req_valid,
  output logic [PARTS-1:0]                    part_req_ready,
  input  logic [PARTS-1:0][LANE_W-1:0]        part_req_lane,
  input  logic [PARTS-1:0][STREAM_W-1:0]      part_req_stream,
  input  logic [PARTS-1:0][5:0]               part_req_bytes,

  // INPUT REQUESTS TO THE SOURCE
  output logic                                in_req_valid,
  input  logic                                in_req_ready,
  output logic [STREAM_W-1:0]                 in_req_stream,
  output logic [5:0]                          in_req_bytes,

  // COMPRESSED INPUT
  input  logic                                s_axis_tvalid,
  input  logic [127:0]                        s_axis_tdata,
  input  logic [15:0]                         s_axis_tkeep,
  input  logic [STREAM_W-1:0]                 s_axis_tid,
  input  logic                                s_axis_tlast,

  // FEED TO THE PARTITIONS
  output logic [PARTS-1:0]                    feed_valid,
  output logic [PARTS-1:0][LANE_W-1:0]        feed_lane,
  output logic [PARTS-1:0][127:0]             feed_data,
  output logic [PARTS-1:0][15:0]              feed_keep,
  output logic [PARTS-1:0]                    feed_last,

  // LANES WAITING ON AN ANSWER
  output logic [PARTS-1:0][LANES-1:0]         lane_input_open,

  // BEATS WITHOUT A REQUEST
  output logic [15:0]                         dropped_beats
);

  localparam int PART_W = 2;   // partition index, PARTS = 4

  // REQUEST HOLDING REGISTERS
  logic [PARTS-1:0]                held;
  logic [PARTS-1:0][LANE_W-1:0]    held_lane;
  logic [PARTS-1:0][STREAM_W-1:0]  held_stream;
  logic [PARTS-1:0][5:0]           held_bytes;
  logic [PARTS-1:0]                grant;
  logic [PARTS-1:0]                held_next;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      if (part_req_valid[p] && !held[p])
        held_next[p] = 1'b1;
      else if (grant[p])
        held_next[p] = 1'b0;
      else
        held_next[p] = held[p];
    end
  end

  // The ready to each partition is a register of its own, so that the wire to the partition
  // leaves from a register with no other load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      part_req_ready <= '1;
    end else begin
      held <= held_next;
      part_req_ready <= ~held_next;
    end
  end

  // An empty holding register takes the pins' data in every cycle, so that the valid wire
  // from the partition reaches only the held flag.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!held[p]) begin
        held_lane[p] <= part_req_lane[p];
        held_stream[p] <= part_req_stream[p];
        held_bytes[p] <= part_req_bytes[p];
      end
    end
  end

  // ROUND ROBIN PICK
  logic [PART_W-1:0] turn;
  logic [PART_W-1:0] pick;
  logic              pick_found;

  always_comb begin
    pick = turn;
    pick_found = 1'b0;
    for (int k = PARTS - 1; k >= 0; k--) begin
      if (held[PART_W'(turn + k)]) begin
        pick = PART_W'(turn + k);
        pick_found = 1'b1;
      end
    end
  end

  // OUTPUT SLICE
  // The source's ready reaches only the slice, and the port's fields leave from its main
  // entry. The pick sees the slice's registered ready.
  logic out_load;
  logic out_push;

  assign out_push = out_load && pick_found;

  always_comb begin
    grant = '0;
    if (out_push)
      grant[pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= '0;
    else if (out_push)
      turn <= PART_W'(pick + 1);
  end

  lzd_link_slice #(
    .WIDTH (STREAM_W + 6)
  ) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pick_found),
    .in_ready  (out_load),
    .in_data   ({held_stream[pick], held_bytes[pick]}),
    .out_valid (in_req_valid),
    .out_ready (in_req_ready),
    .out_data  ({in_req_stream, in_req_bytes}),
    .idle      ()
  );

  // INPUT BEAT REGISTER
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic [15:0]          beat_keep;
  logic [STREAM_W-1:0]  beat_stream;
  logic                 beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      beat_data <= s_axis_tdata;
      beat_keep <= s_axis_tkeep;
      beat_stream <= s_axis_tid;
      beat_last <= s_axis_tlast;
    end
  end

  // OWNER OF EACH STREAM'S OUTSTANDING REQUEST
  // The owner is recorded when the request enters the output slice, before the
  // source can accept it, so that no answer can arrive ahead of its entry.
  logic [STREAMS-1:0]               pending;
  logic [STREAMS-1:0][PART_W-1:0]   owner_part;
  logic [STREAMS-1:0][LANE_W-1:0]   owner_lane;
  logic                             beat_owned;

  assign beat_owned = pending[beat_stream];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (beat_valid && beat_owned && beat_last)
        pending[beat_stream] <= 1'b0;
      if (out_push)
        pending[held_stream[pick]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      owner_part[held_stream[pick]] <= pick;
      owner_lane[held_stream[pick]] <= held_lane[pick];
    end
  end

  // LANES WITH AN ANSWER OUTSTANDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_input_open <= '0;
    end else begin
      if (beat_valid && beat_owned && beat_last)
        lane_input_open[owner_part[beat_stream]][owner_lane[beat_stream]] <= 1'b0;
      if (out_push)
        lane_input_open[pick][held_lane[pick]] <= 1'b1;
    end
  end

  // FEED REGISTERS
  // Each partition takes the beat from a copy of its own, so that every feed wire runs from
  // one register to one pin and needs no buffer tree round the partitions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= '0;
      if (beat_valid && beat_owned)
        feed_valid[owner_part[beat_stream]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (beat_valid) begin
        feed_lane[p] <= owner_lane[beat_stream];
        feed_data[p] <= beat_data;
        feed_keep[p] <= beat_keep;
        feed_last[p] <= beat_last;
      end
    end
  end

  // DROPPED BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped_beats <= '0;
    else if (beat_valid && !beat_owned && dropped_beats != '1)
      dropped_beats <= dropped_beats + 16'd1;
  end

endmodule
