// Counter bank against a reference count, with host reads during updates.
`timescale 1ns/1ps
module tb_counter_bank;
  import router_pkg::*;
  import host_check_pkg::*;

  localparam realtime CORE_PERIOD = 12.8;
  localparam int      HISTORY     = 1024;     // cycles of reference history kept
  localparam int      LAG         = 370;      // scan period plus pipeline, with margin
  localparam longint unsigned NEAR_HALF = 64'h0000_0000_FFFF_FF00;   // below 2^32
  localparam longint unsigned NEAR_WRAP = 64'hFFFF_FFFF_FFFF_FF00;   // below 2^64

  logic                       clock = 1'b0;
  logic                       reset = 1'b1;
  logic [NUM_COUNTERS-1:0]    count_event = '0;
  logic [NUM_PORTS-1:0][10:0] rx_byte_amount = '0;
  logic [NUM_PORTS-1:0][10:0] tx_byte_amount = '0;
  logic                       read_request = 1'b0;
  logic [COUNTER_INDEX_W-1:0] read_index = '0;
  logic                       read_valid;
  logic [63:0]                read_value;
  logic                       ready;

  always #(CORE_PERIOD / 2) clock = !clock;

  counter_bank u_dut (.*);

  // COUNTER CLASSES
  function automatic bit is_bytes(input int c);
    return c < NUM_PORTS * PORT_COUNTERS
           && (c % PORT_COUNTERS == int'(CNT_RX_BYTES) || c % PORT_COUNTERS == int'(CNT_TX_BYTES));
  endfunction

  // Nine-bit accumulators: ECC, preamble and SFD errors, driven at the ECC rate
  function automatic bit is_ecc(input int c);
    if (c >= NUM_PORTS * PORT_COUNTERS)
      return c < CNT_INJECTED;
    return c % PORT_COUNTERS == int'(CNT_RX_PREAMBLE_ERROR) || c % PORT_COUNTERS == int'(CNT_RX_SFD_ERROR);
  endfunction

  // REFERENCE
  // reference[c] counts every event driven so far. history keeps it per cycle.
  longint unsigned reference [NUM_COUNTERS];
  longint unsigned history [NUM_COUNTERS][HISTORY];
  longint          cycle = 0;

  // Events seen at an edge with reset high are lost, as in the counter bank.
  always @(posedge clock) begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (reset) begin
        reference[c] = 0;
        for (int h = 0; h < HISTORY; h++) history[c][h] = 0;
      end else if (count_event[c]) begin
        if (is_bytes(c))
          reference[c] += (c % PORT_COUNTERS == int'(CNT_RX_BYTES))
                          ? longint'(rx_byte_amount[c / PORT_COUNTERS])
                          : longint'(tx_byte_amount[c / PORT_COUNTERS]);
        else
          reference[c] += 1;
      end
      history[c][cycle % HISTORY] = reference[c];
    end
    cycle++;
  end

  function automatic longint unsigned reference_at(input int c, input longint when);
    if (when < 0) return 0;
    if (cycle - when >= HISTORY) $fatal(1, "reference history too short");
    return history[c][when % HISTORY];
  endfunction

  // STIMULUS
  // gap[c] is the cycles between events of counter c, 0 for none, 1 for every cycle.
  int  gap [NUM_COUNTERS];
  int  next_event [NUM_COUNTERS];
  bit  events_on = 1'b0;
  bit  full_amounts = 1'b0;

  always @(negedge clock) begin
    count_event <= '0;
    if (events_on)
      for (int c = 0; c < NUM_COUNTERS; c++)
        if (gap[c] != 0 && cycle >= next_event[c]) begin
          count_event[c] <= 1'b1;
          next_event[c] = int'(cycle) + gap[c] + ((gap[c] > 2) ? $urandom_range(0, 1) : 0);
          if (is_bytes(c)) begin
            if (c % PORT_COUNTERS == int'(CNT_RX_BYTES))
              rx_byte_amount[c / PORT_COUNTERS] <= full_amounts ? 11'd1522 : 11'($urandom_range(64, 1522));
            else
              tx_byte_amount[c / PORT_COUNTERS] <= full_amounts ? 11'd1522 : 11'($urandom_range(64, 1522));
          end
        end
  end

  task automatic set_rates(input int event_gap, input int ecc_gap, input int byte_gap);
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      gap[c] = is_bytes(c) ? byte_gap : is_ecc(c) ? ecc_gap : event_gap;
      next_event[c] = int'(cycle) + gap[c] + (gap[c] > 1 ? $urandom_range(0, gap[c] - 1) : 0);
    end
  endtask

  // HOST READS
  int     reads_done = 0;
  longint ready_cycle = 0;

  always @(posedge clock)
    if (!ready) ready_cycle = cycle + 1;

  int waits_seen = 0;

  task automatic host_read(input int c, output logic [63:0] value, output longint requested);
    @(negedge clock);
    read_request <= 1'b1;
    read_index   <= COUNTER_INDEX_W'(c);
    requested = cycle;
    @(negedge clock);
    read_request <= 1'b0;
    while (!read_valid) @(negedge clock);
    value = read_value;
    reads_done++;
  endtask

  // A read inside the window: at least every event LAG cycles before the
  // request, at most every event before the answer, never less than the last
  // read of the counter. Differences are taken modulo 2^64, as the counters wrap.
  logic [63:0] last_read [NUM_COUNTERS];
  logic [63:0] window_floor [NUM_COUNTERS];   // the count when the window opened

  task automatic checked_read(input int c);
    logic [63:0] value;
    longint      requested;
    logic [63:0] low;
    logic [63:0] high;
    host_read(c, value, requested);
    // Events during the clear are drained only after it, so the window opens
    // at the clear's end.
    low  = requested - LAG < ready_cycle ? window_floor[c] : 64'(reference_at(c, requested - LAG));
    high = 64'(reference[c]);
    check_true("counter_window", high - value <= high - low,
               $sformatf("counter %0d read 0x%0h outside 0x%0h to 0x%0h", c, value, low, high));
    check_true("counter_monotonic", value - last_read[c] < 64'h8000_0000_0000_0000,
               $sformatf("counter %0d read 0x%0h after 0x%0h", c, value, last_read[c]));
    last_read[c] = value;
  endtask

  task automatic reader(input int cycles, input int spacing);
    longint stop = cycle + cycles;
    while (cycle < stop) begin
      checked_read($urandom_range(0, NUM_COUNTERS - 1));
      repeat ($urandom_range(spacing / 2, spacing)) @(negedge clock);
    end
  endtask

  // Exact values once the accumulators have drained.
  task automatic check_all_exact(input string name);
    logic [63:0] value;
    longint      requested;
    repeat (LAG) @(negedge clock);
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      host_read(c, value, requested);
      check_value(name, value, reference[c]);
      last_read[c] = value;
    end
  endtask

  // A read of a counter whose drain is in the held stage, stage 1 or stage 2
  // must wait for its write and return the value after it.
  task automatic read_during_write(input int stage);
    logic [63:0] value;
    logic [63:0] written;
    int          c;
    @(negedge clock);
    case (stage)
      0: begin
        while (!u_dut.held_valid) @(negedge clock);
        c = int'(u_dut.held_index);
      end
      1: begin
        while (!u_dut.stage1_valid) @(negedge clock);
        c = int'(u_dut.stage1_index);
      end
      default: begin
        while (!u_dut.stage2_valid) @(negedge clock);
        c = int'(u_dut.stage2_index);
      end
    endcase
    read_request <= 1'b1;
    read_index   <= COUNTER_INDEX_W'(c);
    @(negedge clock);
    read_request <= 1'b0;
    while (!(u_dut.write_enable && int'(u_dut.write_address) == c)) begin
      if (u_dut.host_slot) break;
      @(negedge clock);
    end
    if (u_dut.host_blocked)
      waits_seen++;
    written = u_dut.write_data[63:0];
    while (!read_valid) @(negedge clock);
    value = read_value;
    check_value("read_after_write", value, written);
  endtask

  // SEQUENCE
  int exit_status;

  initial begin
    checks_begin();
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      last_read[c] = 0;
      window_floor[c] = 0;
      gap[c] = 0;
    end

    repeat (5) @(negedge clock);
    reset <= 1'b0;

    // Reads during the clear answer zero.
    begin
      logic [63:0] value;
      longint      requested;
      host_read(17, value, requested);
      check_value("clear_read", value, 64'd0);
      check_true("clear_read", !ready, "the clear had ended before the read");
    end
    while (!ready) @(negedge clock);

    // Counters of port 2 start below 2^32 and those of port 3 below 2^64,
    // loaded behind the scan. A torn read would be 2^32 off.
    @(negedge clock);
    for (int c = 64; c < 128; c++) begin
      u_dut.u_ram.memory[c] = {6'd0, c < 96 ? NEAR_HALF : NEAR_WRAP};
      reference[c] = c < 96 ? NEAR_HALF : NEAR_WRAP;
    end
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      window_floor[c] = reference[c];
      last_read[c] = reference[c];
    end
    ready_cycle = cycle;

    if ($test$plusargs("overload")) begin
      // Event counters every 3 cycles, beyond the accumulator's reach.
      set_rates(3, 1, 52);
      events_on = 1'b1;
      reader(20000, 300);
      events_on = 1'b0;
      check_all_exact("counter_exact");
    end else begin
      // Line rate on every counter: one event per minimum frame, byte counters
      // at 1522 each, ECC every cycle, with host reads every few cycles.
      full_amounts = 1'b1;
      set_rates(52, 1, 52);
      events_on = 1'b1;
      reader(20000, 24);
      repeat (20) begin
        read_during_write(int'($urandom_range(0, 2)));
        repeat (LAG) @(negedge clock);
      end
      full_amounts = 1'b0;
      repeat (LAG) @(negedge clock);

      // The accumulators' limit: event counters every 5 cycles with one host
      // read per SPI frame, 55 events in a scan round of 274 cycles.
      set_rates(5, 1, 52);
      reader(20000, 300);
      events_on = 1'b0;
      check_all_exact("counter_exact");

      // Sparse random traffic with reads every few cycles.
      set_rates(400, 7, 200);
      events_on = 1'b1;
      reader(10000, 6);

      // Core reset in mid-traffic: every counter restarts from zero.
      @(negedge clock);
      reset <= 1'b1;
      repeat (3) @(negedge clock);
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        last_read[c] = 0;
        window_floor[c] = 0;
      end
      reset <= 1'b0;
      begin
        logic [63:0] value;
        longint      requested;
        host_read(200, value, requested);
        check_value("clear_read", value, 64'd0);
      end
      while (!ready) @(negedge clock);
      reader(10000, 12);
      events_on = 1'b0;
      check_all_exact("counter_exact");
      check_true("read_after_write", waits_seen > 0, "no read met a write of its counter");
    end

    $display("%0d host reads", reads_done);
    exit_status = checks_end(int'(ram_check_pkg::collisions));
    if (exit_status != 0) $fatal(1, "counter bank checks failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
