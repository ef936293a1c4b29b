// Reset synchronizer with an asynchronous and a clock-aligned output.
module lzd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_async_n,   // asserts at once, releases on the second edge
  output logic rst_sync_n     // asserts and releases on clock edges
);

  logic release1;
  logic release2;
  logic align1;
  logic align2;

  // ASYNCHRONOUS ASSERT, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release1 <= 1'b0;
      release2 <= 1'b0;
    end else begin
      release1 <= 1'b1;
      release2 <= release1;
    end
  end

  assign rst_async_n = release2;

  // Two more stages without an asynchronous path, so that every synchronous-reset
  // flop of the domain enters and leaves reset on the same edge.
  always_ff @(posedge clk) begin
    align1 <= release2;
    align2 <= align1;
  end

  assign rst_sync_n = align2;

endmodule
