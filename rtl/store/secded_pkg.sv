// Hsiao (72,64) check matrix of the buffer word lanes.
package secded_pkg;

  localparam int LANE_DATA_W  = 64;
  localparam int LANE_CHECK_W = 8;
  localparam int LANE_CODE_W  = 72;    // data in bits 63:0, check in bits 71:64

  // CHECK MATRIX
  // Data columns 0 to 55 are the 56 weight-3 patterns in increasing order and
  // columns 56 to 63 are 8'h1f rotated left by 0 to 7, so every row covers
  // exactly 26 data bits. Column 64 + r is check bit r.
  function automatic logic [LANE_CODE_W*LANE_CHECK_W-1:0] hsiao_columns();
    logic [LANE_CODE_W*LANE_CHECK_W-1:0] columns;
    logic [15:0] doubled;
    int position;
    int weight;
    columns = '0;
    position = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int b = 0; b < 8; b++)
        weight += (value >> b) & 1;
      if (weight == 3) begin
        columns[position*8 +: 8] = value[7:0];
        position++;
      end
    end
    doubled = 16'h1f1f;
    for (int shift = 0; shift < 8; shift++)
      columns[(56 + shift)*8 +: 8] = doubled[15 - shift -: 8];
    for (int row = 0; row < LANE_CHECK_W; row++)
      columns[(LANE_DATA_W + row)*8 + row] = 1'b1;
    return columns;
  endfunction

  localparam logic [LANE_CODE_W*LANE_CHECK_W-1:0] COLUMNS = hsiao_columns();

  // Row r of the matrix as a mask over the 72 lane bits.
  function automatic logic [LANE_CHECK_W*LANE_CODE_W-1:0] hsiao_rows();
    logic [LANE_CHECK_W*LANE_CODE_W-1:0] rows;
    logic [LANE_CODE_W*LANE_CHECK_W-1:0] columns;
    columns = COLUMNS;
    rows = '0;
    for (int row = 0; row < LANE_CHECK_W; row++)
      for (int position = 0; position < LANE_CODE_W; position++)
        rows[row*LANE_CODE_W + position] = columns[position*8 + row];
    return rows;
  endfunction

  localparam logic [LANE_CHECK_W*LANE_CODE_W-1:0] ROWS = hsiao_rows();

endpackage
