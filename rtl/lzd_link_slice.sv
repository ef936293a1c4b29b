// Register slice with a skid entry for a valid and ready path, at full rate.
module lzd_link_slice #(
  parameter int WIDTH = 1,
  parameter int RESET_BITS = 0        // low bits of out_data that reset to 0
) (
  input  logic             clk,
  input  logic             rst_n,

  // SENDER SIDE
  input  logic             in_valid,
  output logic             in_ready,         // a register of its own
  input  logic [WIDTH-1:0] in_data,

  // RECEIVER SIDE
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // Registered: no message inside and none offered in the cycle before
  output logic             idle
);

  // MAIN AND SKID ENTRIES
  // The main entry drives the outputs. The skid entry takes the message that arrives while the
  // main entry stalls, and in_ready falls only while it is full, so the sender's valid and the
  // receiver's ready each reach only the flags and the load enables.
  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             main_next;
  logic             skid_next;

  assign take = in_valid && in_ready;
  assign main_free = !main_valid || out_ready;
  assign main_next = main_free ? (skid_valid || take) : 1'b1;
  assign skid_next = !main_free && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
      in_ready <= !skid_next;
      idle <= !in_valid && !main_valid && !skid_valid;
    end
  end

  // The data registers load without regard to the valid flags; a load that carries no message
  // leaves its flag low.
  logic [WIDTH-1:0] load_data;

  assign load_data = skid_valid ? skid_data : in_data;

  // The skid entry follows the input in every cycle that it is empty (in_ready is its own
  // register and high exactly then), so that the receiver's ready, which arrives late from
  // across the die, reaches only the main entry's load enable and the flags. What it holds
  // while empty is never read: load_data takes it only with skid_valid.
  always_ff @(posedge clk) begin
    if (in_ready)
      skid_data <= in_data;
  end

  if (RESET_BITS == 0) begin : g_plain
    always_ff @(posedge clk) begin
      if (main_free)
        out_data <= load_data;
    end
  end else begin : g_reset_low
    logic [WIDTH-1:RESET_BITS]  high_q;
    logic [RESET_BITS-1:0]      low_q;

    always_ff @(posedge clk) begin
      if (main_free)
        high_q <= load_data[WIDTH-1:RESET_BITS];
    end

    // These bits stay known from reset on, for a partner that samples them without the
    // valid, so they load only with a message.
    always_ff @(posedge clk) begin
      if (!rst_n)
        low_q <= '0;
      else if (main_free && (skid_valid || take))
        low_q <= load_data[RESET_BITS-1:0];
    end

    assign out_data = {high_q, low_q};
  end

  assign out_valid = main_valid;

  // CHECKS
  skid_behind_main : assert property (
    @(posedge clk) disable iff (!rst_n) skid_valid |-> main_valid
  );

  no_ready_while_skid_full : assert property (
    @(posedge clk) disable iff (!rst_n) skid_valid |-> !in_ready
  );

endmodule
