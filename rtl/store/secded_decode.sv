// SECDED decoder of one buffer word, four Hsiao (72,64) lanes, registered output.
module secded_decode
  import router_pkg::*;
  import secded_pkg::*;
#(
  parameter int STAGES = 2   // 1: one registered stage, 2: syndrome registered as well
) (
  input  logic              clock,
  input  logic [CODE_W-1:0] code,
  output logic [WORD_W-1:0] data,
  output logic [LANES-1:0]  lane_corrected,
  output logic [LANES-1:0]  lane_uncorrectable,
  output logic              corrected,
  output logic              uncorrectable
);

  // SYNDROME
  logic [LANES-1:0][LANE_CHECK_W-1:0] syndrome;
  logic [WORD_W-1:0]                  received;

  for (genvar lane = 0; lane < LANES; lane++) begin : syndromes
    assign received[lane*LANE_DATA_W +: LANE_DATA_W] = code[lane*LANE_CODE_W +: LANE_DATA_W];

    for (genvar row = 0; row < LANE_CHECK_W; row++) begin : rows
      assign syndrome[lane][row] =
        ^(code[lane*LANE_CODE_W +: LANE_CODE_W] & ROWS[row*LANE_CODE_W +: LANE_CODE_W]);
    end
  end

  // STAGE REGISTER
  logic [LANES-1:0][LANE_CHECK_W-1:0] stage_syndrome;
  logic [WORD_W-1:0]                  stage_received;

  if (STAGES == 2) begin : split
    always_ff @(posedge clock) begin
      stage_syndrome <= syndrome;
      stage_received <= received;
    end
  end else begin : direct
    assign stage_syndrome = syndrome;
    assign stage_received = received;
  end

  // CORRECTION
  // Every column has odd weight, so an odd syndrome is a single error unless
  // it is one of the 56 odd patterns that no column uses (weight 5 or 7), and
  // a nonzero even syndrome is a double error. Both of those are uncorrectable.
  logic [WORD_W-1:0] fixed;
  logic [LANES-1:0]  single;
  logic [LANES-1:0]  multiple;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic odd;
      logic unused;
      odd = ^stage_syndrome[lane];
      unused = $countones(stage_syndrome[lane]) >= 5;
      for (int position = 56; position < LANE_DATA_W; position++)
        if (stage_syndrome[lane] == COLUMNS[position*8 +: 8])
          unused = 1'b0;
      single[lane]   = odd && !unused;
      multiple[lane] = stage_syndrome[lane] != '0 && (!odd || unused);

      for (int position = 0; position < LANE_DATA_W; position++)
        fixed[lane*LANE_DATA_W + position] = stage_received[lane*LANE_DATA_W + position]
          ^ (stage_syndrome[lane] == COLUMNS[position*8 +: 8]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock) begin
    data               <= fixed;
    lane_corrected     <= single;
    lane_uncorrectable <= multiple;
    corrected          <= |single;
    uncorrectable      <= |multiple;
  end

endmodule
