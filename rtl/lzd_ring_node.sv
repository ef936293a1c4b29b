// Register ring stop with a register access in the core clock domain.
module lzd_ring_node (
  // CLOCKS AND RESETS
  input  logic        ring_clk,
  input  logic        ring_rst_n,        // aligned ring reset
  input  logic        ring_rst_async_n,
  input  logic        clk,
  input  logic        rst_n,             // aligned core reset
  input  logic        rst_async_n,

  // RING
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_resp,
  input  logic        ring_in_err,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_resp,
  output logic        ring_out_err,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // REGISTER ACCESS ON CLK
  output logic        reg_valid,         // one cycle per access
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata          // sampled in the cycle after reg_valid
);

  // RING SIDE STATE
  logic        hold_busy;                // packet taken off the ring for an access
  logic        request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_data;
  logic        acknowledge_ring;
  logic        core_alive_ring;

  logic        out_valid;
  logic        out_write;
  logic        out_resp;
  logic        out_err;
  logic [15:0] out_addr;
  logic [31:0] out_data;

  // CORE SIDE STATE
  logic        request_core;
  logic        acknowledge;
  logic        access;
  logic        capture;                  // read data is sampled in this cycle
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] read_data;

  // CROSSINGS
  lzd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Both ring-side synchronizers leave reset at 1. A new request then waits until the core
  // side has finished the previous handshake, and by that time the core's reset state is known.
  lzd_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  lzd_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_alive_ring)
  );

  // RING INPUT DECODE
  logic [3:0] in_hop;
  logic       in_request;
  logic       in_here;

  assign in_hop = ring_in_addr[15:12];
  assign in_request = ring_in_valid && !ring_in_resp;
  assign in_here = in_request && (in_hop == 4'd0);

  // RING SIDE CONTROL
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_busy <= 1'b0;
      request <= 1'b0;
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_resp <= 1'b0;
      out_err <= 1'b0;
      out_addr <= '0;
      out_data <= '0;
    end else if (hold_busy) begin
      out_valid <= 1'b0;

      if (!core_alive_ring) begin
        hold_busy <= 1'b0;
        request <= 1'b0;
        out_valid <= 1'b1;
        out_write <= hold_write;
        out_resp <= 1'b1;
        out_err <= 1'b1;
        out_addr <= hold_addr;
        out_data <= hold_data;
      end else if (!request && !acknowledge_ring) begin
        request <= 1'b1;
      end else if (request && acknowledge_ring) begin
        hold_busy <= 1'b0;
        request <= 1'b0;
        out_valid <= 1'b1;
        out_write <= hold_write;
        out_resp <= 1'b1;
        out_err <= 1'b0;
        out_addr <= hold_addr;
        out_data <= hold_write ? hold_data : read_data;
      end
    end else if (in_here && !core_alive_ring) begin
      out_valid <= 1'b1;
      out_write <= ring_in_write;
      out_resp <= 1'b1;
      out_err <= 1'b1;
      out_addr <= ring_in_addr;
      out_data <= ring_in_data;
    end else if (in_here) begin
      hold_busy <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
      out_write <= ring_in_write;
      out_resp <= ring_in_resp;
      out_err <= ring_in_err;
      out_addr <= ring_in_addr;
      out_data <= ring_in_data;
      if (in_request)
        out_addr[15:12] <= in_hop - 4'd1;
    end

    // A core in reset drops the handshake whatever the ring side holds. At power-up without
    // a ring reset, request and hold_busy can start high or unknown with no packet held, and
    // the core would take that state for an access as it leaves reset.
    if (!core_alive_ring) begin
      request <= 1'b0;
      hold_busy <= 1'b0;
    end
  end

  // Hold registers have no reset: a ring reset must not change what the core side may be
  // writing. They load only when a new packet is taken, after the previous handshake is idle.
  always_ff @(posedge ring_clk) begin
    if (!hold_busy && in_here) begin
      hold_write <= ring_in_write;
      hold_addr <= ring_in_addr;
      hold_data <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid && ring_rst_async_n && ring_rst_n;
  assign ring_out_write = out_write;
  assign ring_out_resp = out_resp;
  assign ring_out_err = out_err;
  assign ring_out_addr = out_addr;
  assign ring_out_data = out_data;

  // CORE SIDE HANDSHAKE
  // The read data is taken one cycle after the access, so that the register block may
  // register its read multiplexer.
  assign access = request_core && !acknowledge && !capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      capture <= 1'b0;
    end else begin
      capture <= access;
      if (capture)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      read_data <= reg_rdata;
  end

  // Address and data cross as held values, stable from before the request rises, and are
  // copied on clk so that the register block's decode starts at a clk flop.
  always_ff @(posedge clk) begin
    core_write <= hold_write;
    core_addr <= hold_addr[11:0];
    core_wdata <= hold_data;
  end

  assign reg_valid = access && rst_async_n && rst_n;
  assign reg_write = core_write;
  assign reg_addr = core_addr;
  assign reg_wdata = core_wdata;

endmodule
