// Buffer word array of 96 block RAMs in 2048 x 9 mode, 32 across and 3 deep.
module buffer_array
  import router_pkg::*;
#(
  parameter bit RAM_OUTPUT_REGISTER = 1'b1   // the blocks' own output registers
) (
  input  logic               clock,

  input  logic               write_enable,
  input  logic [WADDR_W-1:0] write_address,   // {chunk, word}
  input  logic [CODE_W-1:0]  write_code,
  input  logic               inject_valid,
  input  logic               inject_two_bits,
  input  logic [7:0]         inject_first_bit,  // data bit of the word, 0 to 255
  input  logic [7:0]         inject_second_bit,

  input  logic               read_enable,
  input  logic [WADDR_W-1:0] read_address,
  input  logic [2:0]         read_rows,        // row of read_address, one-hot with read_enable
  output logic [CODE_W-1:0]  read_code
);

  localparam int ROWS       = 3;
  localparam int ROW_ADDR_W = 11;
  localparam int ROW_DEPTH  = 1 << ROW_ADDR_W;
  localparam int BLOCK_W    = 9;
  localparam int BLOCKS     = CODE_W / BLOCK_W;
  localparam int LANE_W     = CODE_W / LANES;
  localparam int LANE_DATA  = WORD_W / LANES;

  // ERROR INJECTION
  // Data bit n of the word is code bit 72 * (n / 64) + n mod 64, so check bits
  // are never flipped. A bit named twice is flipped once.
  logic [CODE_W-1:0] flip;
  logic [CODE_W-1:0] stored_code;

  always_comb begin
    flip = '0;
    for (int n = 0; n < WORD_W; n++)
      flip[(n / LANE_DATA) * LANE_W + n % LANE_DATA] = inject_valid
        && (inject_first_bit == 8'(n) || (inject_two_bits && inject_second_bit == 8'(n)));
  end

  assign stored_code = write_code ^ flip;

  // ROW ENABLES
  logic [1:0]      write_row;
  logic [1:0]      read_row;
  logic [ROWS-1:0] row_write_enable;
  logic [ROWS-1:0] row_read_enable;

  assign write_row = write_address[WADDR_W-1 -: 2];
  assign read_row  = read_address[WADDR_W-1 -: 2];

  // The read rows come decoded by the read scheduler, so the block enables
  // of a row follow the pair registers through one OR and no compare.
  always_comb
    for (int row = 0; row < ROWS; row++) begin
      row_write_enable[row] = write_enable && write_row == 2'(row);
      row_read_enable[row]  = read_rows[row];
    end

  // BLOCKS
  logic [ROWS-1:0][CODE_W-1:0] row_code;

  for (genvar row = 0; row < ROWS; row++) begin : rows
    for (genvar block = 0; block < BLOCKS; block++) begin : blocks
      if (RAM_OUTPUT_REGISTER) begin : registered
        buffer_block ram (
          .clock         (clock),
          .write_enable  (row_write_enable[row]),
          .write_address (write_address[ROW_ADDR_W-1:0]),
          .write_data    (stored_code[block*BLOCK_W +: BLOCK_W]),
          .read_enable   (row_read_enable[row]),
          .read_address  (read_address[ROW_ADDR_W-1:0]),
          .read_data     (row_code[row][block*BLOCK_W +: BLOCK_W])
        );
      end else begin : latched
        ram_sdp #(
          .WIDTH (BLOCK_W),
          .DEPTH (ROW_DEPTH)
        ) ram (
          .clock         (clock),
          .write_enable  (row_write_enable[row]),
          .write_address (write_address[ROW_ADDR_W-1:0]),
          .write_data    (stored_code[block*BLOCK_W +: BLOCK_W]),
          .read_enable   (row_read_enable[row]),
          .read_address  (read_address[ROW_ADDR_W-1:0]),
          .read_data     (row_code[row][block*BLOCK_W +: BLOCK_W])
        );
      end
    end
  end

  // READ ROW TRACKING
  // The row follows the read through the block latch and, where it is used,
  // the block output register.
  localparam int RAM_LATENCY = 1 + int'(RAM_OUTPUT_REGISTER);

  logic [1:0]      track_valid;
  logic [1:0][1:0] track_row;

  always_ff @(posedge clock) begin
    track_valid <= {track_valid[0], read_enable};
    track_row   <= {track_row[0], read_row};
  end

  // ROW MULTIPLEXER
  always_ff @(posedge clock)
    if (track_valid[RAM_LATENCY-1])
      case (track_row[RAM_LATENCY-1])
        2'd0:    read_code <= row_code[0];
        2'd1:    read_code <= row_code[1];
        default: read_code <= row_code[2];
      endcase

`ifndef SYNTHESIS
  // ADDRESS RANGE
  always_ff @(posedge clock) begin
    if (write_enable && write_row == 2'd3)
      $error("buffer_array: write address %0d is beyond the array", write_address);
    if (read_enable && read_row == 2'd3)
      $error("buffer_array: read address %0d is beyond the array", read_address);
  end
`endif

endmodule
