// Compressed-byte feeder of one lane: input requests, byte buffer and chunk header parser.
module lzd_feeder
  import lzd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // LANE CONTROL
  input  logic [STREAM_W-1:0]  stream,
  input  logic                 offset_load,     // state word A of a new set
  input  logic [POS_W-1:0]     offset_value,
  input  logic                 header_start,    // fetch and parse the next chunk header
  output logic                 header_done,     // pulse, fields below valid until the next header
  output logic [7:0]           control,
  output logic [21:0]          unpacked,        // unpacked size of the chunk
  output logic [7:0]           properties,
  output logic [POS_W-1:0]     chunk_offset,    // input offset of the control byte
  input  logic                 data_start,      // request the chunk's data
  input  logic                 drain,           // stream stopped, drop buffered and late bytes
  output logic                 idle,            // no request outstanding, buffer empty
  output logic [POS_W-1:0]     offset,

  // CHUNK DATA
  output logic                 byte_valid,
  output logic [7:0]           byte_data,
  input  logic                 byte_take,
  output logic                 data_empty,      // every data byte of the chunk was taken

  // INPUT PORT
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [STREAM_W-1:0]  req_stream,
  output logic [5:0]           req_bytes,
  input  logic                 feed_valid,
  input  logic [127:0]         feed_data,
  input  logic [15:0]          feed_keep,
  input  logic                 feed_last
);

  localparam int ROWS = 3;        // 16 bytes each

  // PARSER STATES
  localparam logic [2:0] PARSE_IDLE = 3'd0;
  localparam logic [2:0] PARSE_CONTROL = 3'd1;
  localparam logic [2:0] PARSE_HEADER = 3'd2;
  localparam logic [2:0] PARSE_DATA = 3'd3;
  localparam logic [2:0] PARSE_DRAIN = 3'd4;

  logic [127:0] row_data [ROWS];
  logic [1:0]   head_row;
  logic [3:0]   head_column;
  logic [1:0]   head_entry;      // head row limited to the three rows
  logic [16:0]  packed_size;     // packed size of an LZMA chunk
  logic [1:0]   tail_row;
  logic [3:0]   tail_column;
  logic [4:0]   tail_sum;
  logic [5:0]   occupied;        // bytes, 0 to 48
  logic [127:0] rotated_data;    // beat turned to the tail column
  logic [15:0]  rotated_keep;
  logic [15:0]  below_tail;      // columns before the tail column
  logic         request_open;    // a request is accepted and its last beat has not come
  logic [2:0]   parse;
  logic [2:0]   header_index;
  logic [2:0]   header_length;
  logic [16:0]  data_request;    // data bytes still to request
  logic [16:0]  data_left;       // data bytes still to hand out
  logic [5:0]   header_request;  // header bytes to request, zero once asked
  logic         buffer_valid;
  logic [7:0]   head_byte;
  logic         pop_byte;
  logic [4:0]   beat_count;
  logic [5:0]   data_piece;
  logic         push;

  function automatic logic [1:0] wrap(input logic [1:0] value);
    return value == 2'(ROWS - 1) ? 2'd0 : value + 2'd1;
  endfunction

  // BUFFER HEAD
  assign buffer_valid = occupied != 6'd0;
  assign head_entry = head_row == 2'd2 ? 2'd2 : {1'b0, head_row[0]};
  assign head_byte = row_data[head_entry][8*head_column +: 8];
  assign push = feed_valid && parse != PARSE_DRAIN && feed_keep[0];

  always_comb begin
    beat_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (feed_keep[i]) begin
        beat_count = 5'(i + 1);
      end
    end
  end

  // CHUNK DATA
  assign byte_valid = parse == PARSE_DATA && buffer_valid && data_left != 17'd0;
  assign byte_data = head_byte;
  assign data_empty = data_left == 17'd0;
  assign pop_byte = (byte_valid && byte_take) ||
                    ((parse == PARSE_CONTROL || parse == PARSE_HEADER) && buffer_valid);

  // REQUESTS
  // A piece asks for no more bytes than the buffer has room for, so the answer fits whatever its beats.
  assign data_piece = occupied <= 6'd16 ? (data_request >= 17'd32 ? 6'd32 : data_request[5:0]) :
                      (data_request >= 17'd16 ? 6'd16 : data_request[5:0]);
  assign req_stream = stream;
  always_comb begin
    req_valid = 1'b0;
    req_bytes = 6'd0;
    if (!request_open && header_request != 6'd0) begin
      req_valid = occupied == 6'd0;
      req_bytes = header_request;
    end else if (!request_open && parse == PARSE_DATA && data_request != 17'd0 && occupied <= 6'd32) begin
      req_valid = 1'b1;
      req_bytes = data_piece;
    end
  end
  assign idle = !request_open && header_request == 6'd0 && !buffer_valid;

  // BEAT ALIGNMENT
  // A beat lands at the tail column of the tail row and runs on into the next row.
  always_comb begin
    rotated_data = feed_data;
    rotated_keep = feed_keep;
    for (int stage = 0; stage < 4; stage++) begin
      if (tail_column[stage]) begin
        rotated_data = (rotated_data << (8 << stage)) | (rotated_data >> (128 - (8 << stage)));
        rotated_keep = (rotated_keep << (1 << stage)) | (rotated_keep >> (16 - (1 << stage)));
      end
    end
  end

  assign below_tail = (16'd1 << tail_column) - 16'd1;
  assign tail_sum = {1'b0, tail_column} + beat_count;

  // BUFFER
  always_ff @(posedge clk) begin
    if (push) begin
      for (int column = 0; column < 16; column++) begin
        if (rotated_keep[column] && !below_tail[column]) begin
          row_data[tail_row][8*column +: 8] <= rotated_data[8*column +: 8];
        end
        if (rotated_keep[column] && below_tail[column]) begin
          row_data[wrap(tail_row)][8*column +: 8] <= rotated_data[8*column +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_row <= 2'd0;
      head_column <= 4'd0;
      tail_row <= 2'd0;
      tail_column <= 4'd0;
      occupied <= 6'd0;
    end else if (parse == PARSE_DRAIN) begin
      head_row <= 2'd0;
      head_column <= 4'd0;
      tail_row <= 2'd0;
      tail_column <= 4'd0;
      occupied <= 6'd0;
    end else begin
      if (push) begin
        tail_column <= tail_sum[3:0];
        if (tail_sum[4]) begin
          tail_row <= wrap(tail_row);
        end
      end
      if (pop_byte) begin
        head_column <= head_column + 4'd1;
        if (head_column == 4'd15) begin
          head_row <= wrap(head_row);
        end
      end
      occupied <= occupied + (push ? {1'b0, beat_count} : 6'd0) - {5'd0, pop_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= 1'b0;
    end else if (req_valid && req_ready) begin
      request_open <= 1'b1;
    end else if (feed_valid && feed_last) begin
      request_open <= 1'b0;
    end
  end

  // HEADER AND DATA
  always_ff @(posedge clk) begin
    header_done <= 1'b0;
    if (!rst_n) begin
      parse <= PARSE_IDLE;
      header_request <= 6'd0;
      data_request <= 17'd0;
      data_left <= 17'd0;
      offset <= '0;
      chunk_offset <= '0;
      header_index <= 3'd0;
      header_length <= 3'd0;
      control <= 8'd0;
      unpacked <= 22'd0;
      packed_size <= 17'd0;
      properties <= 8'd0;
    end else if (drain) begin
      parse <= PARSE_DRAIN;
      header_request <= 6'd0;
      data_request <= 17'd0;
      data_left <= 17'd0;
    end else begin
      if (req_valid && req_ready) begin
        if (header_request != 6'd0) begin
          header_request <= 6'd0;
        end else begin
          data_request <= data_request - {11'd0, req_bytes};
        end
      end
      if (pop_byte) begin
        offset <= offset + POS_W'(1);
      end
      case (parse)
        PARSE_IDLE: begin
          if (offset_load) begin
            offset <= offset_value;
          end else if (header_start) begin
            parse <= PARSE_CONTROL;
            header_request <= 6'd1;
            chunk_offset <= offset;
          end else if (data_start) begin
            parse <= PARSE_DATA;
            data_request <= control[7] ? packed_size : unpacked[16:0];
            data_left <= control[7] ? packed_size : unpacked[16:0];
          end
        end
        PARSE_CONTROL: begin
          if (buffer_valid) begin
            control <= head_byte;
            header_index <= 3'd0;
            unpacked <= head_byte[7] ? {1'b0, head_byte[4:0], 16'd0} : 22'd0;
            if (head_byte[7]) begin
              header_length <= head_byte[6] ? 3'd5 : 3'd4;
              header_request <= head_byte[6] ? 6'd5 : 6'd4;
              parse <= PARSE_HEADER;
            end else if (head_byte == 8'd1 || head_byte == 8'd2) begin
              header_length <= 3'd2;
              header_request <= 6'd2;
              parse <= PARSE_HEADER;
            end else begin
              parse <= PARSE_IDLE;
              header_done <= 1'b1;
            end
          end
        end
        PARSE_HEADER: begin
          if (buffer_valid) begin
            header_index <= header_index + 3'd1;
            case (header_index)
              3'd0: unpacked[15:8] <= head_byte;
              3'd1: unpacked[7:0] <= head_byte;
              3'd2: packed_size[15:8] <= head_byte;
              3'd3: packed_size[7:0] <= head_byte;
              default: properties <= head_byte;
            endcase
            if (header_index + 3'd1 == header_length) begin
              parse <= PARSE_IDLE;
              header_done <= 1'b1;
            end
          end
        end
        PARSE_DATA: begin
          if (byte_valid && byte_take) begin
            data_left <= data_left - 17'd1;
          end
          if (data_left == 17'd0 || (data_left == 17'd1 && byte_valid && byte_take)) begin
            parse <= PARSE_IDLE;
          end
        end
        default: begin
          if (!request_open) begin
            parse <= PARSE_IDLE;
          end
        end
      endcase
      if (parse == PARSE_HEADER && buffer_valid && header_index == 3'd3) begin
        packed_size <= {packed_size[15:8], head_byte} + 17'd1;
      end
      if (parse == PARSE_HEADER && buffer_valid && header_index == 3'd1) begin
        unpacked <= {unpacked[21:8], head_byte} + 22'd1;
      end
    end
  end

endmodule
