// Range decoder of one lane: bound multiply, compare, adaptation, normalization and direct bits.
module lzd_range_dec
  import lzd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // DECISION LOOP
  input  logic              d1,             // loop phases, one-hot
  input  logic              d2,
  input  logic              d3,
  input  logic              d4,
  input  logic              d1_first,       // first cycle of D1, probability on the port
  input  logic              kind_read,      // decision reads a probability
  input  logic              kind_direct,    // direct bit, no read
  input  logic [PROB_W-1:0] read_prob,
  output logic              decision_bit,   // valid in D4
  output logic [PROB_W-1:0] adapted_prob,   // registered at the end of D4
  output logic              norm_wait,      // D1 waits for a byte

  // CHUNK START AND END
  input  logic              init_start,     // load range and code from five bytes
  input  logic              init_abort,     // stream stopped, end a pending load
  output logic              init_busy,
  output logic              init_error,     // first byte was not zero
  output logic              code_zero,

  // COMPRESSED BYTES
  input  logic              byte_valid,
  input  logic [7:0]        byte_data,
  output logic              byte_take
);

  logic [31:0]       range_value;
  logic [31:0]       code_value;
  logic [PROB_W-1:0] prob;
  logic [31:0]       bound_sum;
  logic [31:0]       bound_carry;
  logic [31:0]       bound;
  logic [2:0]        init_count;
  logic              norm_need;
  logic [32:0]       code_less;
  logic [31:0]       range_less;
  logic [31:0]       range_top;
  logic [31:0]       partial [PROB_W];
  logic [31:0]       product_sum;
  logic [31:0]       product_carry;
  logic [11:0]       prob_room;

  // NORMALIZATION IN D1
  assign norm_need = d1 && range_value[31:24] == 8'd0;
  assign norm_wait = norm_need && !byte_valid;
  assign byte_take = (norm_need || init_busy) && byte_valid;

  // COMPARE IN D4
  assign code_less = {1'b0, code_value} - {1'b0, bound};
  assign range_less = range_value - bound;
  assign decision_bit = !code_less[32];
  assign code_zero = code_value == 32'd0;

  // RANGE AND CODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_value <= 32'hFFFF_FFFF;
      code_value <= 32'd0;
    end else if (init_busy) begin
      if (byte_valid) begin
        code_value <= {code_value[23:0], byte_data};
        range_value <= 32'hFFFF_FFFF;
      end
    end else if (norm_need) begin
      if (byte_valid) begin
        range_value <= {range_value[23:0], 8'd0};
        code_value <= {code_value[23:0], byte_data};
      end
    end else if (d4 && (kind_read || kind_direct)) begin
      if (kind_direct) begin
        range_value <= bound;
      end else if (decision_bit) begin
        range_value <= range_less;
      end else begin
        range_value <= bound;
      end
      if (decision_bit) begin
        code_value <= code_less[31:0];
      end
    end
  end

  // CODER INIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 3'd0;
      init_busy <= 1'b0;
      init_error <= 1'b0;
    end else if (init_start) begin
      init_count <= 3'd0;
      init_busy <= 1'b1;
      init_error <= 1'b0;
    end else if (init_abort) begin
      init_busy <= 1'b0;
      init_error <= 1'b0;
    end else if (init_busy && byte_valid) begin
      init_count <= init_count + 3'd1;
      if (init_count == 3'd0 && byte_data != 8'd0) begin
        init_error <= 1'b1;
      end
      if (init_count == 3'd4) begin
        init_busy <= 1'b0;
      end
    end
  end

  // PROBABILITY CAPTURE
  always_ff @(posedge clk) begin
    if (d1_first && kind_read) begin
      prob <= read_prob;
    end
  end

  // PARTIAL PRODUCTS IN D2
  // The eleven shifted copies of range >> 11 are reduced to a sum and a carry vector by five levels of
  // full adders, and the carry-propagate add is left to D3.
  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second,
                                           input logic [31:0] third);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {sum, carry[30:0], 1'b0};
  endfunction

  always_comb begin
    logic [31:0] level1 [8];
    logic [31:0] level2 [6];
    logic [31:0] level3 [4];
    logic [31:0] level4 [3];
    for (int i = 0; i < PROB_W; i++) begin
      partial[i] = prob[i] ? range_top << i : 32'd0;
    end
    {level1[0], level1[1]} = compress(partial[0], partial[1], partial[2]);
    {level1[2], level1[3]} = compress(partial[3], partial[4], partial[5]);
    {level1[4], level1[5]} = compress(partial[6], partial[7], partial[8]);
    level1[6] = partial[9];
    level1[7] = partial[10];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {product_sum, product_carry} = compress(level4[0], level4[1], level4[2]);
  end

  assign range_top = {11'd0, range_value[31:11]};

  always_ff @(posedge clk) begin
    if (d2) begin
      if (kind_direct) begin
        bound_sum <= {1'b0, range_value[31:1]};
        bound_carry <= 32'd0;
      end else begin
        bound_sum <= product_sum;
        bound_carry <= product_carry;
      end
    end
  end

  // BOUND IN D3
  always_ff @(posedge clk) begin
    if (d3) begin
      bound <= bound_sum + bound_carry;
    end
  end

  // ADAPTATION IN D4
  assign prob_room = 12'h800 - {1'b0, prob};

  always_ff @(posedge clk) begin
    if (d4) begin
      if (decision_bit) begin
        adapted_prob <= prob - {5'd0, prob[10:5]};
      end else begin
        adapted_prob <= prob + {4'd0, prob_room[11:5]};
      end
    end
  end

endmodule
