// Token merger: whole beats of the four partitions, round robin, onto the token port.
module lzd_tok_merge
  import lzd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // TOKEN BEATS FROM THE PARTITIONS
  input  logic [PARTS-1:0]                    part_tok_valid,
  output logic [PARTS-1:0]                    part_tok_ready,
  input  logic [PARTS-1:0][127:0]             part_tok_data,
  input  logic [PARTS-1:0][15:0]              part_tok_keep,
  input  logic [PARTS-1:0][STREAM_W-1:0]      part_tok_stream,
  input  logic [PARTS-1:0][1:0]               part_tok_user,
  input  logic [PARTS-1:0]                    part_tok_last,

  // TOKEN PORT
  output logic                                m_axis_tvalid,
  input  logic                                m_axis_tready,
  output logic [127:0]                        m_axis_tdata,
  output logic [15:0]                         m_axis_tkeep,
  output logic [STREAM_W-1:0]                 m_axis_tid,
  output logic [1:0]                          m_axis_tuser,
  output logic                                m_axis_tlast,

  // NO BEAT OF THE PARTITION INSIDE THE MERGER
  output logic [PARTS-1:0]                    part_drained
);

  localparam int PART_W = 2;   // partition index, PARTS = 4

  // BEAT HOLDING REGISTERS
  logic [PARTS-1:0]                held;
  logic [PARTS-1:0][127:0]         held_data;
  logic [PARTS-1:0][15:0]          held_keep;
  logic [PARTS-1:0][STREAM_W-1:0]  held_stream;
  logic [PARTS-1:0][1:0]           held_user;
  logic [PARTS-1:0]                held_last;
  logic [PARTS-1:0]                grant;
  logic [PARTS-1:0]                held_next;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      if (part_tok_valid[p] && !held[p])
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
      part_tok_ready <= '1;
    end else begin
      held <= held_next;
      part_tok_ready <= ~held_next;
    end
  end

  // An empty holding register takes the pins' data in every cycle, so that the valid wire
  // from the partition reaches only the held flag.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!held[p]) begin
        held_data[p] <= part_tok_data[p];
        held_keep[p] <= part_tok_keep[p];
        held_stream[p] <= part_tok_stream[p];
        held_user[p] <= part_tok_user[p];
        held_last[p] <= part_tok_last[p];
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
  // path runs from the port through the arbitration. The slice carries each beat's partition
  // for the drained flags.
  logic [PART_W-1:0] out_part;

  lzd_link_slice #(
    .WIDTH      (PART_W + 128 + 16 + STREAM_W + 2 + 1),
    .RESET_BITS (3)
  ) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pick_found),
    .in_ready  (out_load),
    .in_data   ({pick, held_data[pick], held_keep[pick], held_stream[pick], held_user[pick], held_last[pick]}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({out_part, m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tuser, m_axis_tlast}),
    .idle      ()
  );

  // BEATS OF EACH PARTITION IN THE OUTPUT SLICE
  logic [PARTS-1:0][1:0] out_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++)
        out_count[p] <= out_count[p] + 2'(grant[p])
                        - 2'(m_axis_tvalid && m_axis_tready && out_part == PART_W'(p));
    end
  end

  // DRAINED FLAGS
  // Registered for the way to the scheduler. A beat offered in this cycle also clears the
  // flag, so that it never reads drained in the next cycle while that beat is held, and a beat
  // leaving the port in this cycle still counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_drained <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++)
        part_drained[p] <= !held[p] && !part_tok_valid[p] && out_count[p] == 2'd0;
    end
  end

  // CHECKS
  output_count_in_range : assert property (
    @(posedge clk) disable iff (!rst_n) (out_count[0] != 2'd3) && (out_count[1] != 2'd3)
                                        && (out_count[2] != 2'd3) && (out_count[3] != 2'd3)
  );

endmodule
