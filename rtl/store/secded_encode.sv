// SECDED encoder of one buffer word, four Hsiao (72,64) lanes.
module secded_encode
  import router_pkg::*;
  import secded_pkg::*;
(
  input  logic [WORD_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [LANE_DATA_W-1:0] lane_data;

    assign lane_data = data[lane*LANE_DATA_W +: LANE_DATA_W];
    assign code[lane*LANE_CODE_W +: LANE_DATA_W] = lane_data;

    for (genvar row = 0; row < LANE_CHECK_W; row++) begin : rows
      assign code[lane*LANE_CODE_W + LANE_DATA_W + row] =
        ^(lane_data & ROWS[row*LANE_CODE_W +: LANE_DATA_W]);
    end
  end

endmodule
