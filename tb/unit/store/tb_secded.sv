// Unit testbench of the SECDED encoder and both decoder arrangements.
module tb_secded;
  import router_pkg::*;
  import secded_pkg::*;

  logic clock;

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // DESIGN
  logic [WORD_W-1:0] data;
  logic [CODE_W-1:0] code;
  logic [CODE_W-1:0] received;

  logic [WORD_W-1:0] one_data, two_data;
  logic [LANES-1:0]  one_lane_corrected, one_lane_uncorrectable;
  logic [LANES-1:0]  two_lane_corrected, two_lane_uncorrectable;
  logic              one_corrected, one_uncorrectable, two_corrected, two_uncorrectable;

  secded_encode encoder (
    .data (data),
    .code (code)
  );

  secded_decode #(.STAGES(1)) decoder_one (
    .clock              (clock),
    .code               (received),
    .data               (one_data),
    .lane_corrected     (one_lane_corrected),
    .lane_uncorrectable (one_lane_uncorrectable),
    .corrected          (one_corrected),
    .uncorrectable      (one_uncorrectable)
  );

  secded_decode #(.STAGES(2)) decoder_two (
    .clock              (clock),
    .code               (received),
    .data               (two_data),
    .lane_corrected     (two_lane_corrected),
    .lane_uncorrectable (two_lane_uncorrectable),
    .corrected          (two_corrected),
    .uncorrectable      (two_uncorrectable)
  );

  // CHECK RECORD
  string plant;
  int    checked[string];
  int    failed[string];

  function automatic void check(input string name, input bit ok, input string detail);
    checked[name] = checked.exists(name) ? checked[name] + 1 : 1;
    if (!ok) begin
      failed[name] = failed.exists(name) ? failed[name] + 1 : 1;
      if (failed[name] <= 3)
        $display("MISMATCH %s: %s", name, detail);
    end
  endfunction

  // REFERENCE CODE
  // Built here from the definition of the code, apart from the package.
  logic [7:0] reference_column [LANE_CODE_W];

  initial begin
    int position;
    position = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3) begin
        reference_column[position] = 8'(value);
        position++;
      end
    for (int shift = 0; shift < 8; shift++)
      reference_column[56 + shift] = 8'((16'h001f << shift) | (16'h001f >> (8 - shift)));
    for (int row = 0; row < 8; row++)
      reference_column[64 + row] = 8'(1) << row;
  end

  function automatic logic [CODE_W-1:0] reference_encode(input logic [WORD_W-1:0] word);
    logic [CODE_W-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] check_bits;
      check_bits = '0;
      for (int position = 0; position < LANE_DATA_W; position++)
        if (word[lane*LANE_DATA_W + position])
          check_bits ^= reference_column[position];
      result[lane*LANE_CODE_W +: LANE_CODE_W] = {check_bits, word[lane*LANE_DATA_W +: LANE_DATA_W]};
    end
    return result;
  endfunction

  // MATRIX PROPERTIES
  task automatic check_matrix(input logic [LANE_CODE_W*8-1:0] columns);
    int row_weight [8];
    for (int row = 0; row < 8; row++)
      row_weight[row] = 0;
    for (int i = 0; i < LANE_CODE_W; i++) begin
      logic [7:0] column;
      column = columns[i*8 +: 8];
      check("matrix", $countones(column) % 2 == 1,
            $sformatf("column %0d is %b, not of odd weight", i, column));
      for (int j = 0; j < i; j++)
        check("matrix", columns[j*8 +: 8] != column, $sformatf("columns %0d and %0d are equal", j, i));
      if (i < LANE_DATA_W)
        for (int row = 0; row < 8; row++)
          row_weight[row] += int'(column[row]);
      else
        check("matrix", column == 8'(1) << (i - LANE_DATA_W), $sformatf("check column %0d is %b", i, column));
    end
    for (int row = 0; row < 8; row++)
      check("matrix", row_weight[row] == 26, $sformatf("row %0d covers %0d data bits", row, row_weight[row]));
  endtask

  // VECTOR PIPELINE
  // One vector enters per cycle; the one-stage decoder answers one cycle
  // later and the two-stage decoder two cycles later.
  typedef struct {
    logic [WORD_W-1:0] data;
    logic [LANES-1:0]  corrected;
    logic [LANES-1:0]  uncorrectable;
    bit                data_known;
    string             name;
    string             detail;
  } expect_t;

  expect_t history [$];
  int      vectors = 0;

  task automatic compare(input string decoder, input expect_t expected, input logic [WORD_W-1:0] got_data,
                         input logic [LANES-1:0] got_corrected, input logic [LANES-1:0] got_uncorrectable,
                         input logic got_word_corrected, input logic got_word_uncorrectable);
    string where;
    where = $sformatf("%s decoder, %s", decoder, expected.detail);
    if (expected.data_known)
      check({expected.name, "_data"}, got_data == expected.data,
            $sformatf("%s: data %h, expected %h", where, got_data, expected.data));
    check({expected.name, "_flags"},
          got_corrected == expected.corrected && got_uncorrectable == expected.uncorrectable
          && got_word_corrected == |expected.corrected && got_word_uncorrectable == |expected.uncorrectable,
          $sformatf("%s: corrected %b/%b uncorrectable %b/%b, expected %b and %b", where,
                    got_corrected, got_word_corrected, got_uncorrectable, got_word_uncorrectable,
                    expected.corrected, expected.uncorrectable));
  endtask

  task automatic apply(input logic [WORD_W-1:0] word, input logic [CODE_W-1:0] error,
                       input logic [LANES-1:0] corrected, input logic [LANES-1:0] uncorrectable,
                       input bit data_known, input string name, input string detail);
    expect_t entry;
    data = word;
    #1;
    vectors++;
    check("encoder", code == reference_encode(plant == "encoder" && vectors == 100 ? ~word : word),
          $sformatf("word %h coded %h", word, code));
    received = code ^ error;
    entry = '{data: word, corrected: corrected, uncorrectable: uncorrectable,
              data_known: data_known, name: name, detail: detail};
    history.push_back(entry);
    @(posedge clock);
    #1;
    if (history.size() >= 2 && plant == "latency" && vectors == 3000)
      compare("one-stage", history[history.size() - 2], one_data, one_lane_corrected,
              one_lane_uncorrectable, one_corrected, one_uncorrectable);
    else if (history.size() >= 1)
      compare("one-stage", history[history.size() - 1], one_data, one_lane_corrected,
              one_lane_uncorrectable, one_corrected, one_uncorrectable);
    if (history.size() >= 2)
      compare("two-stage", history[history.size() - 2], two_data, two_lane_corrected,
              two_lane_uncorrectable, two_corrected, two_uncorrectable);
    if (history.size() > 2)
      void'(history.pop_front());
  endtask

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] word;
    for (int i = 0; i < WORD_W / 32; i++)
      word[i*32 +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [CODE_W-1:0] bit_at(input int lane, input int position);
    logic [CODE_W-1:0] mask;
    mask = '0;
    mask[lane*LANE_CODE_W + position] = 1'b1;
    return mask;
  endfunction

  // TESTS
  initial begin
    logic [LANE_CODE_W*8-1:0] columns;
    int seed;
    int total_failed;

    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    data = '0;
    received = '0;
    @(negedge clock);

    // matrix
    if (plant == "reference")
      reference_column[30] = reference_column[31];
    columns = COLUMNS;
    if (plant == "matrix")
      columns[5*8 +: 8] = columns[6*8 +: 8];
    check_matrix(columns);
    for (int i = 0; i < LANE_CODE_W; i++)
      check("reference", COLUMNS[i*8 +: 8] == reference_column[i],
            $sformatf("column %0d is %b in the package, %b here", i, COLUMNS[i*8 +: 8], reference_column[i]));

    // clean words
    apply('0, '0, '0, '0, 1'b1, "clean", "all zero");
    apply('1, '0, '0, '0, 1'b1, "clean", "all one");
    for (int n = 0; n < 2000; n++) begin
      logic [CODE_W-1:0] error;
      error = '0;
      if (plant == "clean" && n == 1000)
        error = bit_at(2, 17);
      apply(random_word(), error, '0, '0, 1'b1, "clean", $sformatf("clean word %0d", n));
    end

    // every single error
    for (int lane = 0; lane < LANES; lane++)
      for (int position = 0; position < LANE_CODE_W; position++)
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          logic [CODE_W-1:0] error;
          error = bit_at(lane, position);
          if (plant == "single" && lane == 1 && position == 40 && repeat_index == 0)
            error |= bit_at(lane, 41);
          apply(repeat_index == 0 ? '0 : random_word(), error, LANES'(1) << lane, '0, 1'b1, "single",
                $sformatf("lane %0d bit %0d", lane, position));
        end

    // every double error within a lane
    for (int lane = 0; lane < LANES; lane++)
      for (int first = 0; first < LANE_CODE_W; first++)
        for (int second = first + 1; second < LANE_CODE_W; second++) begin
          logic [CODE_W-1:0] error;
          error = bit_at(lane, first) | bit_at(lane, second);
          if (plant == "double" && lane == 3 && first == 10 && second == 70)
            error = '0;
          apply(random_word(), error, '0, LANES'(1) << lane, 1'b0, "double",
                $sformatf("lane %0d bits %0d and %0d", lane, first, second));
        end

    // errors in several lanes at once
    for (int n = 0; n < 4000; n++) begin
      logic [CODE_W-1:0] error;
      logic [LANES-1:0]  corrected, uncorrectable;
      error = '0;
      corrected = '0;
      uncorrectable = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        int kind, first, second;
        kind = $urandom_range(2);
        first = $urandom_range(LANE_CODE_W - 1);
        second = (first + 1 + $urandom_range(LANE_CODE_W - 2)) % LANE_CODE_W;
        if (plant == "lanes" && n == 2000 && lane == 2)
          kind = 3;
        case (kind)
          1: begin error |= bit_at(lane, first); corrected[lane] = 1'b1; end
          2: begin error |= bit_at(lane, first) | bit_at(lane, second); uncorrectable[lane] = 1'b1; end
          3: begin error |= bit_at(lane, first) | bit_at(lane, second); corrected[lane] = 1'b1; end
          default: ;
        endcase
      end
      apply(random_word(), error, corrected, uncorrectable, uncorrectable == '0, "lanes",
            $sformatf("lanes, corrected %b uncorrectable %b", corrected, uncorrectable));
    end

    // flush the two-stage decoder
    apply('0, '0, '0, '0, 1'b1, "clean", "flush");
    apply('0, '0, '0, '0, 1'b1, "clean", "flush");

    // SUMMARY
    total_failed = 0;
    foreach (checked[name]) begin
      int misses;
      misses = failed.exists(name) ? failed[name] : 0;
      total_failed += misses;
      $display("%s check %s: %0d compared, %0d failed", misses == 0 ? "PASS" : "FAIL", name, checked[name], misses);
    end
    if (total_failed != 0)
      $fatal(1, "tb_secded failed");
    $display("tb_secded passed");
    $finish;
  end

endmodule
