`timescale 1ns/1ps

module reset_tb;

  localparam real RING_PERIOD_NS = 10.0;

  // CLOCKS
  real  period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // IDLE PARTNERS
  // Nothing is offered and nothing is taken, so that no output can clear itself through a
  // handshake after the reset.
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        s_axis_tready;
  logic        in_req_valid;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        hist_req_valid;
  logic        hist_rsp_ready;
  logic        ring_out_valid;
  logic        ring_out_resp;
  logic        ring_out_err;

  lzd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tid     ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .in_req_valid   (in_req_valid),
    .in_req_ready   (1'b0),
    .in_req_stream  (),
    .in_req_bytes   (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tid     (),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .hist_req_valid (hist_req_valid),
    .hist_req_ready (1'b0),
    .hist_req_stream(),
    .hist_req_pos   (),
    .hist_req_tag   (),
    .hist_rsp_valid (1'b0),
    .hist_rsp_ready (hist_rsp_ready),
    .hist_rsp_byte  ('0),
    .hist_rsp_tag   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_resp   (1'b0),
    .ring_in_err    (1'b0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (),
    .ring_out_resp  (ring_out_resp),
    .ring_out_err   (ring_out_err),
    .ring_out_addr  (),
    .ring_out_data  ()
  );

  // UNKNOWN CONTROL OUTPUTS
  // Valid and ready are held from the assertion of their domain's reset, the other control
  // outputs from its release.
  logic core_in_reset = 1'b0;
  logic core_released = 1'b0;
  logic ring_in_reset = 1'b0;
  logic ring_released = 1'b0;
  int   errors = 0;
  string phase = "start";
  bit   reported [string];

  task automatic expect_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (!reported.exists(name))
        $display("RESET X on %s at %0.3f ns, %s", name, $realtime, phase);
      reported[name] = 1'b1;
      errors += 1;
    end
  endtask

  always @(negedge clk) begin
    if (core_in_reset || core_released) begin
      expect_known("s_axis_tready", {1'b0, s_axis_tready});
      expect_known("in_req_valid", {1'b0, in_req_valid});
      expect_known("m_axis_tvalid", {1'b0, m_axis_tvalid});
      expect_known("hist_req_valid", {1'b0, hist_req_valid});
      expect_known("hist_rsp_ready", {1'b0, hist_rsp_ready});
    end
    if (core_released) begin
      expect_known("m_axis_tlast", {1'b0, m_axis_tlast});
      expect_known("m_axis_tuser", m_axis_tuser);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset || ring_released)
      expect_known("ring_out_valid", {1'b0, ring_out_valid});
    if (ring_released) begin
      expect_known("ring_out_resp", {1'b0, ring_out_resp});
      expect_known("ring_out_err", {1'b0, ring_out_err});
    end
  end

  // RESETS AT MINIMUM LENGTH
  // rst_n lasts 8 clk and 4 ring_clk cycles, ring_rst_n 8 ring_clk cycles.
  real core_length_ns;
  real ring_length_ns;

  task automatic settle();
    repeat (64) @(posedge clk);
    repeat (16) @(posedge ring_clk);
  endtask

  task automatic reset_core();
    phase = "after rst_n alone";
    #0.31;
    rst_n = 1'b0;
    #0.001 core_in_reset = 1'b1;
    #(core_length_ns);
    rst_n = 1'b1;
    $asserton(0, dut);
    core_released = 1'b1;
    settle();
  endtask

  task automatic reset_ring();
    phase = "after ring_rst_n alone";
    #0.53;
    ring_rst_n = 1'b0;
    #0.001 ring_in_reset = 1'b1;
    #(ring_length_ns);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    settle();
  endtask

  task automatic reset_both();
    phase = "after both resets";
    #0.47;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.001;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    #(core_length_ns);
    rst_n = 1'b1;
    $asserton(0, dut);
    core_released = 1'b1;
    #(ring_length_ns - core_length_ns);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    settle();
  endtask

  // SEQUENCE
  // +resets=core resets the core and then the ring, ring the other way round, both the two
  // together; each run starts from X.
  string resets;

  // The design's assertions describe a core domain that has been reset, so they start when
  // rst_n is first released. Started when rst_n falls, they fired in the cycles before the
  // core's aligned reset, two stages behind, had reached the DMA's registers from X.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("resets=%s", resets))
      resets = "both";
    core_length_ns = 8.0 * period_ns > 4.0 * RING_PERIOD_NS ? 8.0 * period_ns : 4.0 * RING_PERIOD_NS;
    ring_length_ns = 8.0 * RING_PERIOD_NS;
    repeat (5) @(posedge ring_clk);

    case (resets)
      "core": begin
        reset_core();
        reset_ring();
      end
      "ring": begin
        reset_ring();
        reset_core();
      end
      "both":
        reset_both();
      default: begin
        $display("BENCH FAIL unknown +resets=%s", resets);
        $error("unknown reset sequence");
        $finish;
      end
    endcase

    if (errors != 0) begin
      $display("BENCH FAIL %0d unknown samples of control outputs", errors);
      $error("control output unknown after reset");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
