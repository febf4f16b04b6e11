// Unit testbench of the transmit MAC and its outcome crossing, with a FIFO model and a wire monitor.
`timescale 1ns / 1ps

module tb_rgmii_tx_mac;
  import router_pkg::*;
  import mac_pkg::*;
  import ram_check_pkg::*;

  // CLOCKS AND DUT
  logic tx_clock = 1'b0, core_clock = 1'b0;
  always #4 tx_clock = !tx_clock;
  always #6.4 core_clock = !core_clock;

  logic                    tx_reset, core_reset;
  logic                    read_valid, read_ready;
  fifo_entry_t             read_entry;
  logic [3:0]              txd_rise, txd_fall;
  logic                    tx_ctl_rise, tx_ctl_fall;
  logic                    event_valid, event_ready;
  tx_outcome_t             event_outcome;
  logic [BYTE_COUNT_W-1:0] event_bytes;
  logic                    tx_frame, tx_underrun, tx_bad_ended;
  logic [BYTE_COUNT_W-1:0] tx_bytes;

  rgmii_tx_mac dut (.*);
  tx_event_receiver receiver (.*);

  // PLANTED FAULTS
  // 1 FCS, 2 frame count, 3 gap, 4 underrun length, 5 preamble, 6 byte count,
  // 7 unknown data into the MAC (seen by the four-state run only).
  int plant;
  initial begin
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    $timeformat(-9, 0, " ns", 0);
  end

  // RESULTS
  int errors = 0;

  string scenario = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s: %s at %0t", scenario, message, $time);
  endtask

  int unsigned random_state = 32'h0BAD_F00D;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // TX FIFO
  // Entries are queued by the sequence. With +real_fifo a core clock writer
  // moves them into the clock-crossing FIFO, whose read side is reset with
  // the MAC. Otherwise a show-ahead model presents the queue head after the
  // falling edge and takes it at the rising edge when read_ready is high.
  logic [ENTRY_W-1:0] fifo [$];
  bit                 real_fifo;
  logic               model_valid = 1'b0;
  fifo_entry_t        model_entry = '0;
  logic               fifo_write_enable = 1'b0;
  fifo_entry_t        fifo_write_entry = '0;
  logic [9:0]         fifo_write_free;
  logic               fifo_valid;
  fifo_entry_t        fifo_entry;

  initial real_fifo = $test$plusargs("real_fifo");

  async_fifo u_fifo (
    .write_clock(core_clock), .write_reset(core_reset), .write_enable(fifo_write_enable),
    .write_entry(fifo_write_entry), .write_free(fifo_write_free), .write_active(),
    .write_reset_seen(),
    .read_clock(tx_clock), .read_reset(tx_reset), .read_ready(read_ready && real_fifo),
    .read_valid(fifo_valid), .read_entry(fifo_entry), .read_active(), .read_reset_seen());

  assign read_valid = real_fifo ? fifo_valid : model_valid;
  assign read_entry = real_fifo ? fifo_entry : model_entry;

  always @(posedge core_clock) begin
    bit write_now;
    write_now = real_fifo && fifo.size() > 0 && fifo_write_free > 10'(fifo_write_enable);
    fifo_write_enable <= write_now;
    if (write_now)
      fifo_write_entry <= fifo.pop_front();
  end

  always @(posedge tx_clock)
    if (!real_fifo && model_valid && read_ready)
      void'(fifo.pop_front());

  always @(negedge tx_clock) begin
    model_valid = fifo.size() > 0;
    model_entry = fifo.size() > 0 ? fifo[0] : '0;
  end

  // Entries still on their way through the FIFO
  function automatic bit fifo_busy();
    return fifo.size() != 0 || real_fifo && (fifo_valid || u_fifo.ram_valid
                                             || u_fifo.write_gray != u_fifo.read_gray);
  endfunction

  task automatic push(input entry_kind_t kind, input int count, input logic [31:0] data);
    fifo.push_back({kind, 2'(count - 1), data});
  endtask

  // FRAME SOURCE
  // The frame's bytes from the destination address to the FCS. The last four
  // are junk that the MAC must replace.
  logic [7:0] frame [$];

  task automatic make_frame(input int length);
    frame.delete();
    for (int i = 0; i < length; i++)
      frame.push_back(i < 6 ? 8'hA0 + 8'(i) : 8'(random_next()));
  endtask

  // Pushes bytes first to last - 1 of the frame as entries, START first when asked.
  task automatic push_bytes(input int first, input int last, input bit with_start);
    for (int i = first; i < last; i += 4) begin
      logic [31:0] data;
      int          count;
      count = last - i < 4 ? last - i : 4;
      data  = '0;
      for (int b = 0; b < count; b++)
        data[8*b +: 8] = frame[i + b];
      push(with_start && i == first ? ENTRY_START : ENTRY_DATA, count, data);
    end
  endtask

  task automatic push_end(input frame_status_t status);
    push(ENTRY_END, 1, {28'd0, status});
  endtask

  // EXPECTED WIRE FRAMES
  typedef enum int {
    EXACT_GOOD,      // all bytes but the last 4, then the FCS
    EXACT_INVERTED,  // the same with an inverted FCS
    PREFIX_INVERTED, // a prefix of the bytes, then an inverted FCS
    SPOILED,         // all bytes, then a wrong FCS
    NO_SFD           // a cut preamble and nothing more
  } wire_kind_t;

  logic [7:0] expected_bytes [$];
  int         expected_length [$];
  int         expected_kind [$];
  int         expected_gap [$];      // 12: exactly, 0: at least 12

  task automatic expect_wire(input wire_kind_t kind, input int length, input int gap);
    for (int i = 0; i < length; i++)
      expected_bytes.push_back(frame[i]);
    expected_length.push_back(length);
    expected_kind.push_back(int'(kind));
    expected_gap.push_back(gap);
  endtask

  // EXPECTED EVENTS
  int want_frames = 0, want_bytes = 0, want_underrun = 0, want_bad_ended = 0;
  int want_discarded = 0, want_aborted = 0;
  int got_frames = 0, got_bytes = 0, got_underrun = 0, got_bad_ended = 0;
  int got_discarded = 0, got_aborted = 0;

  always @(posedge core_clock) begin
    if (tx_frame) begin
      got_frames++;
      got_bytes += int'(tx_bytes);
    end
    got_underrun   += int'(tx_underrun);
    got_bad_ended  += int'(tx_bad_ended);
  end

  // Aborted and discarded frames have no counter, so their outcomes are taken
  // from the MAC.
  always @(posedge tx_clock)
    if (event_valid) begin
      got_aborted   += int'(event_outcome == TX_ABORTED);
      got_discarded += int'(event_outcome == TX_BAD_DISCARDED);
    end

  task automatic check_events();
    repeat (40) @(posedge core_clock);
    if (got_frames != want_frames + (plant == 2 ? 1 : 0)
        || got_bytes != want_bytes + (plant == 6 ? 1 : 0)
        || got_underrun != want_underrun || got_bad_ended != want_bad_ended
        || got_discarded != want_discarded || got_aborted != want_aborted)
      fail($sformatf("events sent %0d/%0d bytes %0d/%0d underrun %0d/%0d bad ended %0d/%0d discarded %0d/%0d aborted %0d/%0d",
                     got_frames, want_frames, got_bytes, want_bytes, got_underrun, want_underrun,
                     got_bad_ended, want_bad_ended, got_discarded, want_discarded, got_aborted, want_aborted));
    if (expected_length.size() != 0)
      fail($sformatf("%0d frames never appeared on the wire", expected_length.size()));
    expected_bytes.delete();
    expected_length.delete();
    expected_kind.delete();
    expected_gap.delete();
  endtask

  // WIRE MONITOR
  logic [7:0] line_bytes [$];
  int         idle_cycles = 1000;
  int         frame_gap = 0;
  int         wire_frames = 0;
  bit         in_frame = 1'b0;
  int         wire_count = 0;            // bytes of the frame on the wire so far
  int         last_data_length = 0;

  function automatic logic [31:0] crc_of_wire(input int first, input int count);
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < count; i++)
      crc = crc32_byte(crc, line_bytes[first + i]);
    return ~crc;
  endfunction

  task automatic judge_frame();
    int          length, data_length;
    wire_kind_t  kind;
    int          gap;
    logic [31:0] fcs, good_fcs;
    bit          preamble_ok;
    wire_frames++;
    if ($test$plusargs("trace"))
      $display("frame %0d at %0t: %0d bytes on the wire", wire_frames, $time, line_bytes.size());
    if (expected_length.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes on the wire", line_bytes.size()));
      return;
    end
    length = expected_length.pop_front();
    kind   = wire_kind_t'(expected_kind.pop_front());
    gap    = expected_gap.pop_front();

    if (frame_gap < (plant == 3 ? 13 : 12))
      fail($sformatf("gap of %0d bytes before a frame", frame_gap));
    else if (gap == 12 && frame_gap != 12)
      fail($sformatf("gap of %0d bytes between back-to-back frames", frame_gap));

    if (kind == NO_SFD) begin
      for (int i = 0; i < length; i++)
        void'(expected_bytes.pop_front());
      if (line_bytes.size() < 1 || line_bytes.size() > 7)
        fail($sformatf("frame cut in its preamble is %0d bytes long", line_bytes.size()));
      for (int i = 0; i < line_bytes.size(); i++)
        if (line_bytes[i] != 8'h55)
          fail($sformatf("byte %0d of a frame cut in its preamble is %02x", i, line_bytes[i]));
      return;
    end

    preamble_ok = line_bytes.size() >= 8;
    for (int i = 0; i < 7 && i < line_bytes.size(); i++)
      if (line_bytes[i] != (plant == 5 ? 8'h54 : 8'h55))
        preamble_ok = 1'b0;
    if (!preamble_ok || line_bytes[7] != 8'hD5) begin
      fail("bad preamble or SFD");
      for (int i = 0; i < length; i++)
        void'(expected_bytes.pop_front());
      return;
    end

    data_length = line_bytes.size() - 12;
    if (kind == PREFIX_INVERTED ? (data_length < 0 || data_length > length - 4)
                                : data_length != length - 4)
      fail($sformatf("frame of %0d data bytes on the wire, %0d expected", data_length, length - 4));
    else
      for (int i = 0; i < data_length; i++)
        if (line_bytes[8 + i] != expected_bytes[i]) begin
          fail($sformatf("wire byte %0d is %h, expected %h", i, line_bytes[8 + i], expected_bytes[i]));
          break;
        end
    for (int i = 0; i < length; i++)
      void'(expected_bytes.pop_front());

    if (data_length >= 0) begin
      fcs      = {line_bytes[line_bytes.size() - 1], line_bytes[line_bytes.size() - 2], line_bytes[line_bytes.size() - 3], line_bytes[line_bytes.size() - 4]};
      good_fcs = crc_of_wire(8, data_length) ^ (plant == 1 ? 32'h1 : 32'h0);
      last_data_length = data_length;
      case (kind)
        EXACT_GOOD:
          if (fcs != good_fcs)
            fail($sformatf("FCS %h, expected %h", fcs, good_fcs));
        EXACT_INVERTED, PREFIX_INVERTED:
          if (fcs != ~good_fcs)
            fail($sformatf("FCS %h, expected the inverted %h", fcs, ~good_fcs));
        SPOILED:
          if (fcs == good_fcs)
            fail("frame ended by a reset has a good FCS");
        default: ;
      endcase
    end
  endtask

  always @(posedge tx_clock) begin
    if (tx_ctl_rise !== tx_ctl_fall)
      fail("TX_ER asserted");
    if (tx_ctl_rise === 1'b1) begin
      if (!in_frame) begin
        in_frame  = 1'b1;
        frame_gap = idle_cycles;
        line_bytes.delete();
      end
      line_bytes.push_back({txd_fall, txd_rise});
      wire_count = line_bytes.size();
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        judge_frame();
        idle_cycles = 0;
      end
      idle_cycles++;
      wire_count = 0;
    end
  end

  // NO UNKNOWN OUTPUTS AFTER THE FIRST RESET
  // A reduction is used because the simulator's $isunknown misjudges concatenations.
  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  bit reset_done = 1'b0;

  always @(posedge tx_clock)
    if (reset_done && unknown({txd_rise, txd_fall, tx_ctl_rise, tx_ctl_fall, read_ready, event_valid}))
      fail("unknown value on a MAC output");

  always @(posedge core_clock)
    if (reset_done && unknown({tx_frame, tx_underrun, tx_bad_ended}))
      fail("unknown value on a counter pulse");

  task automatic wait_idle();
    do begin
      while (fifo_busy() || in_frame)
        @(posedge tx_clock);
      repeat (30) @(posedge tx_clock);
    end while (fifo_busy() || in_frame);
  endtask

  // One good frame of the given length, all entries in the FIFO at once.
  task automatic good_frame(input int length, input int gap);
    make_frame(length);
    push_bytes(0, length, 1'b1);
    push_end(STATUS_GOOD);
    expect_wire(EXACT_GOOD, length, gap);
    want_frames++;
    want_bytes += length;
  endtask

  // SEQUENCE
  initial begin
    tx_reset   = 1'b1;
    core_reset = 1'b1;
    repeat (10) @(posedge core_clock);
    @(negedge tx_clock) tx_reset = 1'b0;
    @(negedge core_clock) core_reset = 1'b0;
    reset_done = 1'b1;
    repeat (10) @(posedge tx_clock);

    // FCS replacement over a spread of lengths, one frame at a time
    scenario = "single good frames";
    for (int length = 64; length <= 80; length++) begin
      good_frame(length, 0);
      wait_idle();
    end
    for (int i = 0; i < 8; i++) begin
      good_frame(81 + int'(random_next() % 1442), 0);
      wait_idle();
    end
    good_frame(1518, 0);
    wait_idle();
    good_frame(1522, 0);
    wait_idle();
    check_events();

    // Back-to-back frames leave exactly the minimum gap
    scenario = "back-to-back frames";
    good_frame(64, 0);
    for (int i = 0; i < 6; i++)
      good_frame(64 + 7 * i, 12);
    good_frame(1518, 12);
    good_frame(65, 12);
    wait_idle();
    check_events();

    // A bad status at the end gives an inverted FCS
    scenario = "bad status at the end";
    make_frame(200);
    push_bytes(0, 200, 1'b1);
    push_end(STATUS_FCS);
    expect_wire(EXACT_INVERTED, 200, 0);
    want_bad_ended++;
    make_frame(64);
    push_bytes(0, 64, 1'b1);
    push_end(STATUS_CLOCK_LOSS);
    expect_wire(EXACT_INVERTED, 64, 12);
    want_bad_ended++;
    good_frame(64, 12);
    wait_idle();
    check_events();

    // A bad END seen before the frame starts discards it
    scenario = "discarded frames";
    make_frame(64);
    push_bytes(0, 4, 1'b1);
    push_end(STATUS_ABORT);
    want_discarded++;
    make_frame(64);
    push_bytes(0, 2, 1'b1);
    push_end(STATUS_PHY_ERROR);
    want_discarded++;
    good_frame(70, 0);
    wait_idle();
    make_frame(64);
    push_bytes(0, 4, 1'b1);
    repeat (30) @(posedge tx_clock);
    push_end(STATUS_OVERFLOW);
    want_discarded++;
    good_frame(66, 0);
    wait_idle();
    check_events();

    // Underrun: the FIFO runs dry in mid-frame
    scenario = "underrun";
    make_frame(300);
    push_bytes(0, 40, 1'b1);
    expect_wire(PREFIX_INVERTED, 300, 0);
    want_underrun++;
    repeat (200) @(posedge tx_clock);
    if (last_data_length != 36 + (plant == 4 ? 1 : 0))
      fail($sformatf("underrun sent %0d data bytes, 36 expected", last_data_length));
    push_bytes(40, 300, 1'b0);
    push_end(STATUS_GOOD);
    good_frame(64, 0);
    wait_idle();
    check_events();

    // Underrun at the first data byte, and at once after a partial entry
    scenario = "early underrun";
    make_frame(100);
    push_bytes(0, 8, 1'b1);
    expect_wire(PREFIX_INVERTED, 100, 0);
    want_underrun++;
    repeat (100) @(posedge tx_clock);
    if (last_data_length != 4)
      fail($sformatf("underrun sent %0d data bytes, 4 expected", last_data_length));
    push_bytes(8, 100, 1'b0);
    push_end(STATUS_GOOD);
    wait_idle();
    good_frame(64, 0);
    wait_idle();
    check_events();

    // A START inside a frame ends the open frame with an inverted FCS
    scenario = "START inside a frame";
    make_frame(120);
    push_bytes(0, 24, 1'b1);
    expect_wire(PREFIX_INVERTED, 120, 0);
    want_bad_ended++;
    good_frame(90, 0);
    wait_idle();
    if (last_data_length != 90 - 4)
      fail("frame after a START inside a frame was not sent whole");
    check_events();

    // Transmit reset in mid-frame
    scenario = "reset in mid-frame";
    make_frame(1000);
    push_bytes(0, 1000, 1'b1);
    push_end(STATUS_GOOD);
    expect_wire(PREFIX_INVERTED, 1000, 0);
    want_aborted++;
    while (wire_count < 300)
      @(posedge tx_clock);
    @(negedge tx_clock) tx_reset = 1'b1;
    repeat (3) @(posedge tx_clock);
    fifo.delete();
    repeat (20) @(posedge tx_clock);
    @(negedge tx_clock) tx_reset = 1'b0;
    repeat (3) @(posedge tx_clock);
    good_frame(64, 0);
    wait_idle();
    check_events();

    // Transmit reset in the preamble
    scenario = "reset in the preamble";
    make_frame(64);
    push_bytes(0, 64, 1'b1);
    push_end(STATUS_GOOD);
    expect_wire(NO_SFD, 64, 0);
    want_aborted++;
    while (wire_count < 3)
      @(posedge tx_clock);
    @(negedge tx_clock) tx_reset = 1'b1;
    repeat (3) @(posedge tx_clock);
    fifo.delete();
    repeat (20) @(posedge tx_clock);
    @(negedge tx_clock) tx_reset = 1'b0;
    good_frame(64, 0);
    wait_idle();
    check_events();

    // Transmit reset during a good FCS spoils it
    scenario = "reset in the FCS";
    make_frame(80);
    push_bytes(0, 80, 1'b1);
    push_end(STATUS_GOOD);
    expect_wire(SPOILED, 80, 0);
    want_aborted++;
    while (wire_count < 8 + 76 + 1)
      @(posedge tx_clock);
    @(negedge tx_clock) tx_reset = 1'b1;
    repeat (10) @(posedge tx_clock);
    @(negedge tx_clock) tx_reset = 1'b0;
    good_frame(64, 0);
    wait_idle();
    check_events();

    // Unknown data for the four-state run
    scenario = "unknown data";
    if (plant == 7) begin
      make_frame(64);
      push_bytes(0, 64, 1'b1);
      fifo[3] = {ENTRY_DATA, 2'd3, 32'bx};
      push_end(STATUS_GOOD);
      repeat (200) @(posedge tx_clock);
    end

    if (collisions != 0)
      fail($sformatf("%0d block RAM collisions", collisions));
    $display("wire frames %0d, sent %0d, underrun %0d, bad ended %0d, discarded %0d, aborted %0d",
             wire_frames, got_frames, got_underrun, got_bad_ended, got_discarded, got_aborted);
    if (errors == 0)
      $display("RESULT: PASS");
    else
      $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time-out");
    $display("RESULT: FAIL (time-out)");
    $finish;
  end

endmodule
