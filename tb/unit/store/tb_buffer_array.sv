// Unit testbench of the buffer word array between the SECDED encoder and decoder.
module tb_buffer_array;
  import router_pkg::*;
  import ram_check_pkg::*;

  parameter bit RAM_OUTPUT_REGISTER = 1'b1;
  parameter int DECODE_STAGES       = 2;

  localparam int LATENCY    = 2 + int'(RAM_OUTPUT_REGISTER) + DECODE_STAGES;
  localparam int ROWS       = 3;
  localparam int BLOCKS     = CODE_W / 9;
  localparam int LANE_DATA  = WORD_W / LANES;

  logic clock;
  int   cycle;

  initial begin
    clock = 1'b0;
    cycle = 0;
    forever #5 clock = ~clock;
  end

  always @(posedge clock)
    cycle <= cycle + 1;

  // DESIGN
  logic               write_enable = 1'b0;
  logic [WADDR_W-1:0] write_address = '0;
  logic [WORD_W-1:0]  write_data = '0;
  logic               inject_valid = 1'b0;
  logic               inject_two_bits = 1'b0;
  logic [7:0]         inject_first_bit = '0;
  logic [7:0]         inject_second_bit = '0;
  logic               read_enable = 1'b0;
  logic [WADDR_W-1:0] read_address = '0;

  logic [CODE_W-1:0]  write_code;
  logic [CODE_W-1:0]  read_code;
  logic [WORD_W-1:0]  read_data;
  logic [LANES-1:0]   lane_corrected;
  logic [LANES-1:0]   lane_uncorrectable;
  logic               corrected;
  logic               uncorrectable;

  secded_encode encoder (
    .data (write_data),
    .code (write_code)
  );

  buffer_array #(
    .RAM_OUTPUT_REGISTER (RAM_OUTPUT_REGISTER)
  ) dut (
    .clock             (clock),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_code        (write_code),
    .inject_valid      (inject_valid),
    .inject_two_bits   (inject_two_bits),
    .inject_first_bit  (inject_first_bit),
    .inject_second_bit (inject_second_bit),
    .read_rows         (read_enable ? 3'b001 << read_address[WADDR_W-1 -: 2] : 3'b000),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_code         (read_code)
  );

  // BLOCK ENABLES
  // The blocks sit in a generate branch named after the read arrangement.
  logic [5:0] block_enables;   // write rows 2..0, read rows 2..0

  if (RAM_OUTPUT_REGISTER) begin : probe
    assign block_enables = {dut.rows[2].blocks[9].registered.ram.write_enable,
                            dut.rows[1].blocks[0].registered.ram.write_enable,
                            dut.rows[0].blocks[31].registered.ram.write_enable,
                            dut.rows[2].blocks[31].registered.ram.read_enable,
                            dut.rows[1].blocks[17].registered.ram.read_enable,
                            dut.rows[0].blocks[0].registered.ram.read_enable};
  end else begin : probe
    assign block_enables = {dut.rows[2].blocks[9].latched.ram.write_enable,
                            dut.rows[1].blocks[0].latched.ram.write_enable,
                            dut.rows[0].blocks[31].latched.ram.write_enable,
                            dut.rows[2].blocks[31].latched.ram.read_enable,
                            dut.rows[1].blocks[17].latched.ram.read_enable,
                            dut.rows[0].blocks[0].latched.ram.read_enable};
  end

  secded_decode #(
    .STAGES (DECODE_STAGES)
  ) decoder (
    .clock              (clock),
    .code               (read_code),
    .data               (read_data),
    .lane_corrected     (lane_corrected),
    .lane_uncorrectable (lane_uncorrectable),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable)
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
        $display("MISMATCH %s at cycle %0d: %s", name, cycle, detail);
    end
  endfunction

  // MODEL
  typedef struct {
    logic [WORD_W-1:0] data;
    logic [LANES-1:0]  corrected;
    logic [LANES-1:0]  uncorrectable;
    bit                data_known;
    string             name;
  } word_t;

  word_t model [BUFFER_WORDS];

  typedef struct {
    int    due;
    int    address;
    word_t word;
  } expect_t;

  expect_t pending [$];

  task automatic compare_due();
    while (pending.size() != 0 && pending[0].due <= cycle) begin
      expect_t entry;
      string   where;
      entry = pending.pop_front();
      where = $sformatf("address %0d due at cycle %0d", entry.address, entry.due);
      if (entry.due != cycle) begin
        check("pipeline", 1'b0, {where, " was missed"});
        continue;
      end
      if (entry.word.data_known)
        check({entry.word.name, "_data"}, read_data == entry.word.data,
              $sformatf("%s: data %h, expected %h", where, read_data, entry.word.data));
      check({entry.word.name, "_flags"},
            lane_corrected == entry.word.corrected && lane_uncorrectable == entry.word.uncorrectable
            && corrected == |entry.word.corrected && uncorrectable == |entry.word.uncorrectable,
            $sformatf("%s: corrected %b/%b uncorrectable %b/%b, expected %b and %b", where,
                      lane_corrected, corrected, lane_uncorrectable, uncorrectable,
                      entry.word.corrected, entry.word.uncorrectable));
    end
  endtask

  // ONE CYCLE
  // Inputs change at the falling edge and are taken at the next rising edge.
  // A read issued in cycle c is compared in cycle c + LATENCY.
  typedef struct {
    bit                write;
    int                write_address;
    logic [WORD_W-1:0] data;
    bit                inject;
    bit                two_bits;
    int                first_bit;
    int                second_bit;
    word_t             stored;      // what a later read must return
    bit                read;
    int                read_address;
    string             read_name;   // replaces the check name of the stored word
    int                plant_row;   // added to the expected read row
  } request_t;

  function automatic request_t idle();
    request_t request;
    request.write = 1'b0;
    request.write_address = 0;
    request.data = '0;
    request.inject = 1'b0;
    request.two_bits = 1'b0;
    request.first_bit = 0;
    request.second_bit = 0;
    request.stored = '{data: '0, corrected: '0, uncorrectable: '0, data_known: 1'b1, name: "round_trip"};
    request.read = 1'b0;
    request.read_address = 0;
    request.read_name = "";
    request.plant_row = 0;
    return request;
  endfunction

  task automatic step(input request_t request);
    logic [ROWS-1:0] expected_write_rows, expected_read_rows;

    write_enable      = request.write;
    write_address     = WADDR_W'(request.write_address);
    write_data        = request.data;
    inject_valid      = request.inject;
    inject_two_bits   = request.two_bits;
    inject_first_bit  = 8'(request.first_bit);
    inject_second_bit = 8'(request.second_bit);
    read_enable       = request.read;
    read_address      = WADDR_W'(request.read_address);
    #1;

    // row enables
    expected_write_rows = request.write ? ROWS'(1) << (request.write_address / 2048) : '0;
    expected_read_rows  = request.read ? ROWS'(1) << ((request.read_address / 2048 + request.plant_row) % ROWS) : '0;
    check("row_enables", dut.row_write_enable == expected_write_rows && dut.row_read_enable == expected_read_rows,
          $sformatf("write rows %b read rows %b, expected %b and %b", dut.row_write_enable,
                    dut.row_read_enable, expected_write_rows, expected_read_rows));
    check("row_enables", block_enables == {expected_write_rows[2], expected_write_rows[1], expected_write_rows[0],
                                           expected_read_rows[2], expected_read_rows[1], expected_read_rows[0]},
          "block enables differ from their row");

    // model, read before write
    if (request.read) begin
      expect_t entry;
      entry.due = cycle + LATENCY;
      entry.address = request.read_address;
      entry.word = model[request.read_address];
      if (request.read_name != "")
        entry.word.name = request.read_name;
      pending.push_back(entry);
    end
    if (request.write)
      model[request.write_address] = request.stored;

    @(negedge clock);
    compare_due();
  endtask

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] word;
    for (int i = 0; i < WORD_W / 32; i++)
      word[i*32 +: 32] = $urandom;
    return word;
  endfunction

  function automatic int random_address();
    return int'($urandom_range(BUFFER_WORDS - 1));
  endfunction

  task automatic drain();
    for (int i = 0; i < LATENCY + 1; i++)
      step(idle());
    check("pipeline", pending.size() == 0, $sformatf("%0d reads never compared", pending.size()));
  endtask

  // INJECTED WRITE
  // Writes the word with the requested injection and reads the word written
  // three requests earlier, so every injected word is read back once.
  int inject_queue [$];

  task automatic inject_write(input int address, input bit two_bits, input int first_bit, input int second_bit,
                              input logic [LANES-1:0] lanes_corrected, input logic [LANES-1:0] lanes_uncorrectable,
                              input string name);
    request_t request;
    request = idle();
    request.write = 1'b1;
    request.write_address = address;
    request.data = random_word();
    request.inject = 1'b1;
    request.two_bits = two_bits;
    request.first_bit = first_bit;
    request.second_bit = second_bit;
    request.stored = '{data: request.data, corrected: lanes_corrected, uncorrectable: lanes_uncorrectable,
                       data_known: lanes_uncorrectable == '0, name: name};
    inject_queue.push_back(address);
    if (inject_queue.size() > 3) begin
      request.read = 1'b1;
      request.read_address = inject_queue.pop_front();
    end
    step(request);
  endtask

  task automatic inject_flush();
    while (inject_queue.size() != 0) begin
      request_t request;
      request = idle();
      request.read = 1'b1;
      request.read_address = inject_queue.pop_front();
      step(request);
    end
  endtask

  // TESTS
  initial begin
    int seed;
    int total_failed;
    int inject_address;

    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("tb_buffer_array: RAM_OUTPUT_REGISTER %0d, DECODE_STAGES %0d, latency %0d",
             RAM_OUTPUT_REGISTER, DECODE_STAGES, LATENCY);
    repeat (2) @(negedge clock);

    // fill every word, reading back seven words behind
    for (int address = 0; address < BUFFER_WORDS + 7; address++) begin
      request_t request;
      request = idle();
      if (address < BUFFER_WORDS) begin
        request.write = 1'b1;
        request.write_address = address;
        request.data = random_word();
        request.stored.data = request.data;
      end
      if (address >= 7) begin
        request.read = 1'b1;
        request.read_address = address - 7;
      end
      step(request);
    end
    drain();

    // random reads and writes, never of one address in one cycle
    for (int n = 0; n < 30000; n++) begin
      request_t request;
      request = idle();
      request.write = $urandom_range(99) < 50;
      request.write_address = random_address();
      request.data = random_word();
      request.stored.data = request.data;
      request.read = $urandom_range(99) < 70;
      request.read_address = random_address();
      if (request.write && request.read && request.read_address == request.write_address)
        request.read_address = (request.read_address + 2048) % BUFFER_WORDS;
      if (plant == "round_trip" && n == 15000 && request.write)
        request.stored.data[100] = !request.data[100];
      if (plant == "clean_flags" && n == 15000 && request.write) begin
        request.inject = 1'b1;
        request.first_bit = 77;
      end
      if (plant == "row_enables" && n == 15000 && request.read)
        request.plant_row = 1;
      if (plant == "collision_zero" && n == 15000 && request.write) begin
        request.read = 1'b1;
        request.read_address = request.write_address;
        request.read_name = "collision_plant";
      end
      step(request);
    end
    drain();

    // single errors at every data bit
    inject_address = 100;
    for (int n = 0; n < WORD_W; n++) begin
      if (plant == "inject_single" && n == 130)
        inject_write(inject_address, 1'b1, n, n + 1, LANES'(1) << (n / LANE_DATA), '0, "inject_single");
      else
        inject_write(inject_address, 1'b0, n, 0, LANES'(1) << (n / LANE_DATA), '0, "inject_single");
      inject_address = (inject_address + 37) % BUFFER_WORDS;
    end
    inject_flush();

    // double errors, every pair in lane 0 and random pairs in the others
    for (int lane = 0; lane < LANES; lane++)
      for (int pair = 0; pair < (lane == 0 ? LANE_DATA * (LANE_DATA - 1) / 2 : 600); pair++) begin
        int first, second;
        if (lane == 0) begin
          int index;
          index = pair;
          first = 0;
          while (index >= LANE_DATA - 1 - first) begin
            index -= LANE_DATA - 1 - first;
            first++;
          end
          second = first + 1 + index;
        end else begin
          first = lane * LANE_DATA + int'($urandom_range(LANE_DATA - 1));
          second = lane * LANE_DATA + (first % LANE_DATA + 1 + int'($urandom_range(LANE_DATA - 2))) % LANE_DATA;
        end
        if (plant == "inject_double" && lane == 2 && pair == 300)
          second = first;
        inject_write(inject_address, 1'b1, first, second, '0, LANES'(1) << lane, "inject_double");
        inject_address = (inject_address + 37) % BUFFER_WORDS;
      end
    inject_flush();

    // two bits in different lanes, one bit named twice, and an unused second bit
    for (int n = 0; n < 500; n++) begin
      int first, second;
      first = int'($urandom_range(WORD_W - 1));
      second = (first + LANE_DATA * (1 + int'($urandom_range(LANES - 2)))) % WORD_W;
      inject_write(inject_address, 1'b1, first, second,
                   (LANES'(1) << (first / LANE_DATA)) | (LANES'(1) << (second / LANE_DATA)), '0, "inject_lanes");
      inject_address = (inject_address + 37) % BUFFER_WORDS;
      inject_write(inject_address, 1'b1, first, first, LANES'(1) << (first / LANE_DATA), '0, "inject_same");
      inject_address = (inject_address + 37) % BUFFER_WORDS;
      inject_write(inject_address, 1'b0, first, second, LANES'(1) << (first / LANE_DATA), '0, "inject_one");
      inject_address = (inject_address + 37) % BUFFER_WORDS;
    end
    inject_flush();

    // positions without inject_valid change nothing
    for (int n = 0; n < 200; n++) begin
      request_t request;
      request = idle();
      request.write = 1'b1;
      request.write_address = (n * 53) % BUFFER_WORDS;
      request.data = random_word();
      request.two_bits = 1'b1;
      request.first_bit = int'($urandom_range(WORD_W - 1));
      request.second_bit = int'($urandom_range(WORD_W - 1));
      request.stored.data = request.data;
      request.stored.name = "inject_idle";
      if (n >= 3) begin
        request.read = 1'b1;
        request.read_address = ((n - 3) * 53) % BUFFER_WORDS;
      end
      step(request);
    end
    drain();

    check("collision_zero", collisions == 0, $sformatf("%0d collisions in normal use", collisions));

    // latency: output holds while idle and changes exactly LATENCY cycles after the read
    begin
      request_t request;
      expect_t  early;
      for (int address = 5; address <= 6; address++) begin
        request = idle();
        request.write = 1'b1;
        request.write_address = address;
        request.data = random_word();
        request.data[0] = address[0];
        request.stored.data = request.data;
        step(request);
      end
      request = idle();
      request.read = 1'b1;
      request.read_address = 5;
      step(request);
      drain();
      request.read_address = 6;
      request.read_name = "latency";
      early.due = cycle + (plant == "latency" ? LATENCY : LATENCY - 1);
      early.address = -1;
      early.word = '{data: read_data, corrected: '0, uncorrectable: '0, data_known: 1'b1, name: "latency"};
      pending.push_back(early);
      step(request);
      drain();
    end

    // deliberate read and write of one address in one cycle
    begin
      request_t request;
      int previous;
      previous = collisions;
      request = idle();
      request.write = 1'b1;
      request.write_address = 4200;
      request.data = random_word();
      request.stored.data = request.data;
      request.read = 1'b1;
      request.read_address = plant == "collision_fires" ? 4201 : 4200;
      request.read_name = "collision_poison";
      model[4200] = '{data: '0, corrected: '0, uncorrectable: '1, data_known: 1'b0, name: ""};
      step(request);
      check("collision_fires", collisions - previous == BLOCKS,
            $sformatf("%0d collisions recorded, expected one in each of the %0d blocks of the row",
                      collisions - previous, BLOCKS));
      request = idle();
      request.read = 1'b1;
      request.read_address = 4200;
      request.read_name = "collision_after";
      step(request);
      drain();
    end

    // SUMMARY
    total_failed = 0;
    foreach (checked[name]) begin
      int misses;
      misses = failed.exists(name) ? failed[name] : 0;
      total_failed += misses;
      $display("%s check %s: %0d compared, %0d failed", misses == 0 ? "PASS" : "FAIL", name, checked[name], misses);
    end
    $display("block RAM collisions: %0d", collisions);
    if (total_failed != 0)
      $fatal(1, "tb_buffer_array failed");
    $display("tb_buffer_array passed");
    $finish;
  end

endmodule
