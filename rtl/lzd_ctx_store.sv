// Context store: eight slots of 512 SEC-DED protected rows in sixteen 256x256 macros.
module lzd_ctx_store
  import lzd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // WRITE PORT
  input  logic                  wr_en,
  input  logic [2:0]            wr_slot,
  input  logic [8:0]            wr_row,
  input  logic [246:0]          wr_data,

  // READ PORT
  input  logic                  rd_en,
  input  logic [2:0]            rd_slot,
  input  logic [8:0]            rd_row,
  output logic                  rd_valid,        // six cycles after rd_en
  output logic [246:0]          rd_data,         // corrected
  output logic                  rd_corrected,    // single-bit error, corrected
  output logic                  rd_uncorrectable,

  // FAULT INJECTION INTO THE NEXT WRITTEN ROW
  input  logic                  inject_valid,
  input  logic [1:0]            inject_flips     // 1 or 2 bits
);

  localparam int MACROS = 16;
  localparam int COLUMNS = 4;                // macro columns of the floorplan
  localparam int ROWS = 4;                   // macros a column
  localparam int DATA_W = 247;
  localparam int CODE_W = 256;

  // Macro m stands in column 2 * (m / 8) + m % 2 of the store, row (m / 2) % 4 from the south.
  function automatic int column_of(input int m);
    return 2 * (m / 8) + m % 2;
  endfunction

  function automatic int row_of(input int m);
    return (m / 2) % 4;
  endfunction

  function automatic int macro_at(input int column, input int row);
    return 8 * (column / 2) + 2 * row + column % 2;
  endfunction

  // CODE LAYOUT
  // Bit 0 of a code row is the overall parity. Bits 1 to 255 are the Hamming positions,
  // with check bits at the powers of two and data in the remaining 247 positions.
  function automatic logic [CODE_W-1:0] place_data(input logic [DATA_W-1:0] data);
    logic [CODE_W-1:0] code;
    int j;
    code = '0;
    j = 0;
    for (int p = 1; p < CODE_W; p++) begin
      if ((p & (p - 1)) != 0) begin
        code[p] = data[j];
        j++;
      end
    end
    return code;
  endfunction

  function automatic logic [DATA_W-1:0] take_data(input logic [CODE_W-1:0] code);
    logic [DATA_W-1:0] data;
    int j;
    data = '0;
    j = 0;
    for (int p = 1; p < CODE_W; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[j] = code[p];
        j++;
      end
    end
    return data;
  endfunction

  function automatic logic [7:0] syndrome_of(input logic [CODE_W-1:0] code);
    logic [7:0] syndrome;
    syndrome = '0;
    for (int i = 0; i < 8; i++)
      for (int p = 1; p < CODE_W; p++)
        if (((p >> i) & 1) == 1)
          syndrome[i] = syndrome[i] ^ code[p];
    return syndrome;
  endfunction

  // ENCODE
  logic [CODE_W-1:0] placed;
  logic [7:0]        check;
  logic [CODE_W-1:0] encoded;

  always_comb begin
    placed = place_data(wr_data);
    check = syndrome_of(placed);
    encoded = placed;
    for (int i = 0; i < 8; i++)
      encoded[1 << i] = check[i];
    encoded[0] = ^encoded[CODE_W-1:1];
  end

  // FAULT INJECTION
  // Position 3 and 5 hold data bits 0 and 1, so a double flip never touches a check bit.
  logic [1:0]        inject_pending;
  logic [CODE_W-1:0] flip_mask;

  always_comb begin
    flip_mask = '0;
    if (inject_pending != 2'd0)
      flip_mask[3] = 1'b1;
    if (inject_pending == 2'd2)
      flip_mask[5] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_pending <= 2'd0;
    else if (inject_valid)
      inject_pending <= inject_flips;
    else if (wr_en)
      inject_pending <= 2'd0;
  end

  // COLUMN REQUEST REGISTERS
  // Each macro column takes its enables, addresses and write word from copies of its own,
  // which stand beside it, so that no net into the macros spans the four columns.
  logic [3:0]        write_macro;
  logic [3:0]        read_macro;
  logic [1:0]        write_column;
  logic [1:0]        read_column;
  logic [ROWS-1:0]   column_write_enable [COLUMNS];   // by row of the column
  logic [7:0]        column_write_addr [COLUMNS];
  logic [CODE_W-1:0] column_write_data [COLUMNS];
  logic [ROWS-1:0]   column_read_enable [COLUMNS];
  logic [7:0]        column_read_addr [COLUMNS];

  assign write_macro = {wr_slot, wr_row[8]};
  assign read_macro = {rd_slot, rd_row[8]};
  assign write_column = {wr_slot[2], wr_row[8]};
  assign read_column = {rd_slot[2], rd_row[8]};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (!rst_n) begin
          column_write_enable[c][r] <= 1'b0;
          column_read_enable[c][r] <= 1'b0;
        end else begin
          column_write_enable[c][r] <= wr_en && write_macro == 4'(macro_at(c, r));
          column_read_enable[c][r] <= rd_en && read_macro == 4'(macro_at(c, r));
        end
      end
    end
  end

  // Only the addressed column loads its copies. The enables then differ by column, and so do
  // the clock gates that synthesis builds from them, which would otherwise span the columns.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (wr_en && write_column == 2'(c)) begin
        column_write_addr[c] <= wr_row[7:0];
        column_write_data[c] <= encoded ^ flip_mask;
      end
      if (rd_en && read_column == 2'(c))
        column_read_addr[c] <= rd_row[7:0];
    end
  end

  // MACROS
  logic [MACROS-1:0][CODE_W-1:0] macro_rdata;

  for (genvar m = 0; m < MACROS; m++) begin : g_store
    localparam int COLUMN = column_of(m);
    localparam int ROW = row_of(m);
    logic write_here;
    logic read_here;

    assign write_here = column_write_enable[COLUMN][ROW];
    assign read_here = column_read_enable[COLUMN][ROW];

    lzd_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? column_write_addr[COLUMN] : column_read_addr[COLUMN]),
      .wdata (column_write_data[COLUMN]),
      .rdata (macro_rdata[m])
    );
  end

  // COLUMN READ REGISTERS
  // The macros' read words go no further than the register of their own column.
  logic [ROWS-1:0]    column_read_pick [COLUMNS];   // macro whose word is out this cycle
  logic [CODE_W-1:0]  column_read_mux [COLUMNS];
  logic [CODE_W-1:0]  column_read [COLUMNS];
  logic [COLUMNS-1:0] column_read_valid;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (!rst_n) begin
        column_read_pick[c] <= '0;
        column_read_valid[c] <= 1'b0;
      end else begin
        column_read_pick[c] <= column_read_enable[c];
        column_read_valid[c] <= column_read_pick[c] != '0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_read_mux[c] = '0;
      for (int r = 0; r < ROWS; r++)
        if (column_read_pick[c][r])
          column_read_mux[c] = column_read_mux[c] | macro_rdata[macro_at(c, r)];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++)
      if (column_read_pick[c] != '0)
        column_read[c] <= column_read_mux[c];
  end

  // RAW ROW SELECT
  logic              raw_valid;
  logic [CODE_W-1:0] raw_code;
  logic [CODE_W-1:0] raw_mux;

  always_comb begin
    raw_mux = '0;
    for (int c = 0; c < COLUMNS; c++)
      if (column_read_valid[c])
        raw_mux = raw_mux | column_read[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      raw_valid <= 1'b0;
    else
      raw_valid <= column_read_valid != '0;
  end

  always_ff @(posedge clk) begin
    if (column_read_valid != '0)
      raw_code <= raw_mux;
  end

  // SYNDROME
  logic              check_valid;
  logic [CODE_W-1:0] check_code;
  logic [7:0]        check_syndrome;
  logic              check_parity;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= raw_valid;
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      check_code <= raw_code;
      check_syndrome <= syndrome_of(raw_code);
      check_parity <= ^raw_code;
    end
  end

  // CORRECT
  logic [CODE_W-1:0] fixed_code;

  always_comb begin
    fixed_code = check_code;
    for (int p = 1; p < CODE_W; p++)
      if (check_parity && check_syndrome == 8'(p))
        fixed_code[p] = ~check_code[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_corrected <= 1'b0;
      rd_uncorrectable <= 1'b0;
    end else begin
      rd_valid <= check_valid;
      rd_corrected <= check_valid && check_parity;
      rd_uncorrectable <= check_valid && !check_parity && check_syndrome != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid)
      rd_data <= take_data(fixed_code);
  end

  // One slot belongs to one transfer at a time, so a read and a write never meet in a macro.
  always_ff @(posedge clk) begin
    if (rst_n)
      for (int c = 0; c < COLUMNS; c++)
        assert ((column_write_enable[c] & column_read_enable[c]) == '0);
  end

endmodule
