// Ring registers of one partition: identity, cycle and lane counters, lane status.
module lzd_part_regs
  import lzd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,            // aligned core reset

  // REGISTER ACCESS
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,

  // LANE EVENTS
  input  logic [LANES-1:0]  perf_decision,
  input  logic [LANES-1:0]  perf_busy,
  input  logic [LANES-1:0][7:0] lane_status
);

  // ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CYCLES = 12'h008;
  localparam logic [11:0] ADDR_COUNTER_CTRL = 12'h009;
  localparam logic [11:0] ADDR_LANE_BASE = 12'h010;
  localparam logic [31:0] PART_ID = 32'h4C5A4402;

  logic        counter_clear;
  logic        frozen;
  logic [31:0] cycles;
  logic [31:0] decisions [LANES];
  logic [31:0] busy_cycles [LANES];

  // COUNTER CONTROL
  assign counter_clear = reg_valid && reg_write && (reg_addr == ADDR_COUNTER_CTRL) && reg_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      frozen <= 1'b0;
    else if (reg_valid && reg_write && (reg_addr == ADDR_COUNTER_CTRL))
      frozen <= reg_wdata[1];
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear)
      cycles <= '0;
    else if (!frozen)
      cycles <= cycles + 32'd1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear) begin
        decisions[lane] <= '0;
        busy_cycles[lane] <= '0;
      end else if (!frozen) begin
        if (perf_decision[lane])
          decisions[lane] <= decisions[lane] + 32'd1;
        if (perf_busy[lane])
          busy_cycles[lane] <= busy_cycles[lane] + 32'd1;
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    reg_rdata = '0;

    if (reg_addr == ADDR_ID)
      reg_rdata = PART_ID;

    if (reg_addr == ADDR_CYCLES)
      reg_rdata = cycles;

    for (int lane = 0; lane < LANES; lane++) begin
      if (reg_addr == ADDR_LANE_BASE + 12'(4 * lane))
        reg_rdata = decisions[lane];
      if (reg_addr == ADDR_LANE_BASE + 12'(4 * lane + 1))
        reg_rdata = busy_cycles[lane];
      if (reg_addr == ADDR_LANE_BASE + 12'(4 * lane + 2))
        reg_rdata = {24'd0, lane_status[lane]};
    end
  end

endmodule
