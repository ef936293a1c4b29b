// History arbiter: partition requests onto the history port, responses back by tag.
module lzd_hist_arb
  import lzd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // REQUESTS FROM THE PARTITIONS
  input  logic [PARTS-1:0]                    part_req_valid,
  output logic [PARTS-1:0]                    part_req_ready,
  input  logic [PARTS-1:0][STREAM_W-1:0]      part_req_stream,
  input  logic [PARTS-1:0][POS_W-1:0]         part_req_pos,
  input  logic [PARTS-1:0][2:0]               part_req_tag,

  // HISTORY PORT
  output logic                                hist_req_valid,
  input  logic                                hist_req_ready,
  output logic [STREAM_W-1:0]                 hist_req_stream,
  output logic [POS_W-1:0]                    hist_req_pos,
  output logic [4:0]                          hist_req_tag,
  input  logic                                hist_rsp_valid,
  input  logic [7:0]                          hist_rsp_byte,
  input  logic [4:0]                          hist_rsp_tag,

  // RESPONSES TO THE PARTITIONS
  output logic [PARTS-1:0]                    part_rsp_valid,
  output logic [PARTS-1:0][7:0]               part_rsp_byte,
  output logic [PARTS-1:0][2:0]               part_rsp_tag
);

  localparam int PART_W = 2;   // partition index, PARTS = 4

  // REQUEST HOLDING REGISTERS
  logic [PARTS-1:0]                held;
  logic [PARTS-1:0][STREAM_W-1:0]  held_stream;
  logic [PARTS-1:0][POS_W-1:0]     held_pos;
  logic [PARTS-1:0][2:0]           held_tag;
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
        held_stream[p] <= part_req_stream[p];
        held_pos[p] <= part_req_pos[p];
        held_tag[p] <= part_req_tag[p];
      end
    end
  end

  // ROUND ROBIN PICK
  logic [PART_W-1:0] turn;
  logic [PART_W-1:0] pick;
  logic              pick_found;
  logic              out_load;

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

  always_comb begin
    grant = '0;
    if (out_load && pick_found)
      grant[pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= '0;
    else if (out_load && pick_found)
      turn <= PART_W'(pick + 1);
  end

  // OUTPUT SLICE
  // The port's ready reaches only the slice. The pick sees the slice's registered ready, so no
  // path runs from the port through the arbitration.
  lzd_link_slice #(
    .WIDTH (STREAM_W + POS_W + 5)
  ) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pick_found),
    .in_ready  (out_load),
    .in_data   ({held_stream[pick], held_pos[pick], pick, held_tag[pick]}),
    .out_valid (hist_req_valid),
    .out_ready (hist_req_ready),
    .out_data  ({hist_req_stream, hist_req_pos, hist_req_tag}),
    .idle      ()
  );

  // RESPONSE INPUT REGISTER
  logic        rsp_valid;
  logic [7:0]  rsp_byte;
  logic [4:0]  rsp_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= hist_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (hist_rsp_valid) begin
      rsp_byte <= hist_rsp_byte;
      rsp_tag <= hist_rsp_tag;
    end
  end

  // RESPONSE ROUTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_rsp_valid <= '0;
    end else begin
      part_rsp_valid <= '0;
      if (rsp_valid)
        part_rsp_valid[rsp_tag[4:3]] <= 1'b1;
    end
  end

  // Each partition takes the answer from a copy of its own, one register to one pin.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (rsp_valid) begin
        part_rsp_byte[p] <= rsp_byte;
        part_rsp_tag[p] <= rsp_tag[2:0];
      end
    end
  end

endmodule
