// Testbench of the receive path of one port: clock loss, port and core resets, and restart.
`timescale 1ns / 1fs

module tb_port_control;
  import router_pkg::*;
  import mac_pkg::*;
  import ram_check_pkg::*;

  // CLOCKS
  // The receive clock runs 100 ppm fast and can be stopped.
  logic rx_clock = 1'b0, core_clock = 1'b0;
  bit   rx_running = 1'b1;

  always begin
    if (rx_running) begin
      #3.9996 rx_clock = 1'b1;
      #3.9996 rx_clock = 1'b0;
    end else
      #1;
  end

  always #6.4 core_clock = !core_clock;

  // PLANTED FAULTS
  // 1 detection time, 2 clock loss count, 3 abort status, 4 release time,
  // 5 frame outcome, 6 overflow count.
  int plant;
  initial begin
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    $timeformat(-9, 1, " ns", 0);
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s at %0t", message, $time);
  endtask

  // RECEIVE DOMAIN
  logic        core_reset, port_reset;
  logic        rx_reset, rx_reset_synced;
  logic [3:0]  rxd_rise, rxd_fall;
  logic        rx_ctl_rise, rx_ctl_fall;
  logic [9:0]  write_free;
  logic        write_active, write_reset_seen, write_enable;
  fifo_entry_t write_entry;
  logic        overflow_toggle, clock_alive;

  reset_sync u_rx_reset_sync (.clock(rx_clock), .reset_in(rx_reset), .reset_out(rx_reset_synced));

  rgmii_rx_mac u_mac (
    .rx_clock(rx_clock), .rx_reset(rx_reset_synced),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .write_free(write_free), .write_active(write_active),
    .write_enable(write_enable), .write_entry(write_entry),
    .overflow_toggle(overflow_toggle), .clock_alive(clock_alive));

  // CORE DOMAIN
  logic          read_ready, read_valid, read_active, read_reset_seen;
  fifo_entry_t   read_entry;
  logic          abort_request, abort_done;
  frame_status_t abort_status;
  logic          clock_lost, clock_loss_event, overflow_event;

  async_fifo u_fifo (
    .write_clock(rx_clock), .write_reset(rx_reset_synced), .write_enable(write_enable),
    .write_entry(write_entry), .write_free(write_free), .write_active(write_active),
    .write_reset_seen(write_reset_seen),
    .read_clock(core_clock), .read_reset(rx_reset), .read_ready(read_ready),
    .read_valid(read_valid), .read_entry(read_entry), .read_active(read_active),
    .read_reset_seen(read_reset_seen));

  port_control u_control (
    .core_clock(core_clock), .core_reset(core_reset), .port_reset(port_reset),
    .rx_alive(clock_alive), .rx_overflow_toggle(overflow_toggle),
    .abort_request(abort_request), .abort_status(abort_status), .abort_done(abort_done),
    .fifo_reset_seen(read_reset_seen), .rx_reset(rx_reset),
    .clock_lost(clock_lost), .clock_loss_event(clock_loss_event), .overflow_event(overflow_event));

  // WRITER MODEL
  // Gathers frames from the FIFO like the chunk writer: a START opens a frame,
  // an END closes it, and an abort closes the open frame with the abort status.
  localparam int MAX_FRAMES = 64;

  bit            writer_stall = 1'b0;
  bit            frame_open = 1'b0, skipping = 1'b0;
  logic [7:0]    gathered [$];
  int            received_id [$];
  int            received_status [$];
  int            received_length [$];
  bit            received_prefix_ok [$];
  int            abort_wait = 0;

  localparam int MAX_BYTES = 2048;

  logic [7:0]    sent_bytes [MAX_FRAMES * MAX_BYTES];
  int            sent_length [MAX_FRAMES];
  realtime       clock_stopped_at = 0, clock_restarted_at = 0;

  assign read_ready = !writer_stall;

  task automatic close_frame(input frame_status_t status);
    int id;
    bit prefix_ok;
    id = gathered.size() >= 16 ? {24'd0, gathered[15]} : -1;
    prefix_ok = id >= 0 && id < MAX_FRAMES && gathered.size() <= sent_length[id];
    if (prefix_ok)
      for (int i = 0; i < gathered.size(); i++)
        if (gathered[i] != sent_bytes[id * MAX_BYTES + i])
          prefix_ok = 1'b0;
    received_id.push_back(id);
    received_status.push_back(int'(status));
    received_length.push_back(gathered.size());
    received_prefix_ok.push_back(prefix_ok);
    gathered.delete();
    frame_open = 1'b0;
  endtask

  always @(posedge core_clock) begin
    abort_done <= 1'b0;
    if (core_reset) begin
      frame_open = 1'b0;
      skipping   = 1'b0;
      gathered.delete();
      abort_wait = 0;
    end else begin
      if (read_valid && read_ready) begin
        if (read_entry.kind == ENTRY_START) begin
          if (frame_open)
            close_frame(STATUS_START_IN_FRAME);
          frame_open = 1'b1;
          skipping   = 1'b0;
        end
        if (frame_open && read_entry.kind != ENTRY_END) begin
          logic [31:0] data;
          data = read_entry.data;
          for (int b = 0; b <= int'(read_entry.count); b++)
            gathered.push_back(data[8*b +: 8]);
        end
        if (frame_open && read_entry.kind == ENTRY_END)
          close_frame(frame_status_t'(read_entry.data[3:0]));
        else if (!frame_open && !skipping)
          fail("entry outside a frame");
      end

      if (abort_request && abort_wait == 0)
        abort_wait = 5;
      else if (abort_wait > 1)
        abort_wait--;
      else if (abort_wait == 1) begin
        if (frame_open)
          close_frame(abort_status);
        skipping   = 1'b1;
        abort_done <= 1'b1;
        abort_wait = 0;
      end
    end
  end

  // PHY MODEL
  int unsigned random_state = 32'h7777_1234;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic drive(input logic valid, input logic [7:0] data);
    @(negedge rx_clock);
    rx_ctl_rise <= valid;
    rx_ctl_fall <= valid;
    rxd_rise    <= data[3:0];
    rxd_fall    <= data[7:4];
  endtask

  int next_id = 0;

  // Expected outcome of each frame: a status, or -1 when it may be lost.
  int expected_outcome [MAX_FRAMES];

  // Sends one frame with id next_id. At byte "cut" the action runs: 1 stops
  // the clock for hold ns, 2 pulses the port reset for hold core cycles,
  // 3 pulses the core reset.
  task automatic send_frame(input int length, input int cut, input int action, input int hold);
    logic [31:0] crc;
    int          id;
    id = next_id;
    next_id++;
    sent_length[id] = length;
    crc = CRC_INIT;
    for (int i = 0; i < length - 4; i++) begin
      logic [7:0] value;
      value = i == 15 ? 8'(id) : i < 6 ? 8'h10 + 8'(i) : 8'(random_next());
      sent_bytes[id * MAX_BYTES + i] = value;
      crc = crc32_byte(crc, value);
    end
    for (int i = 0; i < 4; i++)
      sent_bytes[id * MAX_BYTES + length - 4 + i] = 8'(~crc >> (8 * i));

    for (int i = 0; i < 7; i++) drive(1'b1, 8'h55);
    drive(1'b1, 8'hD5);
    for (int i = 0; i < length; i++) begin
      if (i == cut)
        case (action)
          1: begin
            @(negedge rx_clock);
            rx_running = 1'b0;
            clock_stopped_at = $realtime;
            #(hold * 1ns);
            clock_restarted_at = $realtime;
            rx_running = 1'b1;
          end
          2: fork
            begin
              @(posedge core_clock) port_reset <= 1'b1;
              repeat (hold) @(posedge core_clock);
              port_reset <= 1'b0;
            end
          join_none
          3: fork
            begin
              @(posedge core_clock) core_reset <= 1'b1;
              repeat (hold) @(posedge core_clock);
              core_reset <= 1'b0;
            end
          join_none
          default: ;
        endcase
      drive(1'b1, sent_bytes[id * MAX_BYTES + i]);
    end
    repeat (12) drive(1'b0, 8'h00);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 8'h00);
  endtask

  // Waits until the port runs again and sends a frame in the first cycle.
  task automatic send_after_restart(input int length);
    while (!(write_active && read_active && !rx_reset))
      @(posedge rx_clock);
    expected_outcome[next_id] = int'(STATUS_GOOD);
    send_frame(length, -1, 0, 0);
  endtask

  // CLOCK LOSS AND RELEASE TIMING
  realtime lost_at = 0, released_at = 0, found_at = 0;
  int      loss_events = 0, overflow_events = 0;
  logic    lost_last = 1'b0, rx_reset_last = 1'b0;

  always @(posedge core_clock) begin
    loss_events     += int'(clock_loss_event === 1'b1);
    overflow_events += int'(overflow_event === 1'b1);
    if (clock_lost === 1'b1 && lost_last !== 1'b1)
      lost_at = $realtime;
    if (clock_lost !== 1'b1 && lost_last === 1'b1)
      found_at = $realtime;
    if (rx_reset !== 1'b1 && rx_reset_last === 1'b1)
      released_at = $realtime;
    lost_last     = clock_lost;
    rx_reset_last = rx_reset;
  end

  // The MAC and FIFO never write while the receive reset is asserted. A write
  // issued in the cycle before the reset arrives may still land.
  logic rx_reset_before = 1'b0;

  always @(posedge rx_clock) begin
    if (rx_reset_synced && rx_reset_before && write_enable && u_fifo.write_accept)
      fail("FIFO write accepted in reset");
    rx_reset_before = rx_reset_synced;
  end

  // NO UNKNOWN OUTPUTS AFTER THE FIRST RESET
  bit reset_done = 1'b0;

  always @(posedge core_clock)
    if (reset_done && ^{abort_request, rx_reset, clock_lost, clock_loss_event, overflow_event} === 1'bx)
      fail("unknown value on a port control output");

  // CHECKS
  int first_unchecked = 0;

  task automatic check_frames(input string name);
    int next;
    next = first_unchecked;
    for (int r = 0; r < received_id.size(); r++) begin
      int id;
      id = received_id[r];
      if (id < next || id >= next_id) begin
        fail($sformatf("%s: frame %0d received out of order", name, id));
        continue;
      end
      for (int skipped = next; skipped < id; skipped++)
        if (expected_outcome[skipped] >= 0)
          fail($sformatf("%s: frame %0d was lost", name, skipped));
      if (received_status[r] != expected_outcome[id] && expected_outcome[id] >= 0)
        fail($sformatf("%s: frame %0d ended with status %0d, expected %0d", name, id,
                       received_status[r], expected_outcome[id]));
      if (!received_prefix_ok[r])
        fail($sformatf("%s: frame %0d has wrong bytes", name, id));
      if (received_status[r] == int'(STATUS_GOOD) && received_length[r] != sent_length[id])
        fail($sformatf("%s: good frame %0d is %0d bytes, %0d sent", name, id,
                       received_length[r], sent_length[id]));
      next = id + 1;
    end
    for (int skipped = next; skipped < next_id; skipped++)
      if (expected_outcome[skipped] >= 0)
        fail($sformatf("%s: frame %0d was lost", name, skipped));
    received_id.delete();
    received_status.delete();
    received_length.delete();
    received_prefix_ok.delete();
    first_unchecked = next_id;
  endtask

  task automatic good_frames(input int count);
    for (int i = 0; i < count; i++)
      send_frame(64 + int'(random_next() % 300), -1, 0, 0);
  endtask

  // SEQUENCE
  initial begin
    realtime delay;
    for (int i = 0; i < MAX_FRAMES; i++)
      expected_outcome[i] = int'(STATUS_GOOD);
    core_reset  = 1'b1;
    port_reset  = 1'b0;
    rx_ctl_rise = 1'b0;
    rx_ctl_fall = 1'b0;
    rxd_rise    = '0;
    rxd_fall    = '0;
    repeat (20) @(posedge core_clock);
    core_reset <= 1'b0;
    repeat (2) @(posedge core_clock);
    reset_done = 1'b1;
    send_after_restart(100);
    good_frames(4);
    idle(40);
    check_frames("start");

    // Clock stop in mid-frame, then restart with the rest of the frame
    expected_outcome[next_id] = plant == 3 ? int'(STATUS_ABORT) : int'(STATUS_CLOCK_LOSS);
    if (plant == 5)
      expected_outcome[next_id] = int'(STATUS_GOOD);
    send_frame(1000, 300, 1, 3000);
    delay = (lost_at - clock_stopped_at) / 12.8;
    $display("clock loss seen %0.1f core cycles after the stop", delay);
    if (delay < 55.0 || delay > (plant == 1 ? 60.0 : 75.0))
      fail($sformatf("clock loss seen %0.1f core cycles after the clock stopped", delay));
    if (abort_status != STATUS_CLOCK_LOSS && plant != 3)
      fail("abort status after a clock loss");
    send_after_restart(200);
    delay = (released_at - clock_restarted_at) / 12.8;
    $display("receive reset released %0.1f core cycles after the restart", delay);
    if (delay < (plant == 4 ? 1100.0 : 1024.0) || delay > 1200.0)
      fail($sformatf("receive reset released %0.1f core cycles after the clock restarted", delay));
    if ((found_at - clock_restarted_at) / 12.8 < 1024.0)
      fail("clock reported found before it ran for 1024 core cycles");
    good_frames(3);
    idle(40);
    check_frames("clock stop");
    if (loss_events != (plant == 2 ? 2 : 1))
      fail($sformatf("%0d clock loss events after one stop", loss_events));

    // Clock stop between frames
    idle(20);
    @(negedge rx_clock) rx_running = 1'b0;
    #2us;
    rx_running = 1'b1;
    send_after_restart(90);
    good_frames(2);
    idle(40);
    check_frames("clock stop between frames");
    if (loss_events != (plant == 2 ? 3 : 2))
      fail($sformatf("%0d clock loss events after two stops", loss_events));

    // Host port reset in mid-frame; the frame goes on after the release
    expected_outcome[next_id] = int'(STATUS_ABORT);
    send_frame(1500, 200, 2, 30);
    send_after_restart(64);
    good_frames(2);
    idle(40);
    check_frames("port reset");

    // A short port reset while the frame is still arriving: the port must not
    // pick up the rest of it
    expected_outcome[next_id] = int'(STATUS_ABORT);
    send_frame(1500, 100, 2, 2);
    good_frames(2);
    idle(40);
    check_frames("short port reset");

    // Core reset in mid-frame: the writer forgets the frame
    expected_outcome[next_id] = -1;
    send_frame(800, 400, 3, 20);
    send_after_restart(70);
    good_frames(2);
    idle(40);
    check_frames("core reset");

    // Writer stalled: frames end with overflow or are dropped at their start
    writer_stall = 1'b1;
    for (int i = 0; i < 8; i++) begin
      expected_outcome[next_id] = -1;
      send_frame(300, -1, 0, 0);
    end
    idle(20);
    writer_stall = 1'b0;
    idle(1500);
    begin
      int overflowed, good, dropped;
      overflowed = 0;
      good       = 0;
      foreach (received_status[i])
        if (received_status[i] == int'(STATUS_OVERFLOW))
          overflowed++;
        else if (received_status[i] == int'(STATUS_GOOD))
          good++;
      dropped = 8 - overflowed - good;
      if (overflowed == 0 || dropped == 0)
        fail($sformatf("stalled writer gave %0d overflows and %0d drops", overflowed, dropped));
      if (overflow_events != dropped + (plant == 6 ? 1 : 0))
        fail($sformatf("%0d overflow events for %0d frames dropped at their start", overflow_events, dropped));
    end
    check_frames("stalled writer");
    good_frames(2);
    idle(40);
    check_frames("after the stall");

    if (collisions != 0)
      fail($sformatf("%0d block RAM collisions", collisions));
    $display("frames sent %0d, clock losses %0d, overflow events %0d", next_id, loss_events, overflow_events);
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
