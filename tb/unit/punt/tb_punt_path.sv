// Unit testbench of the punt path against engine, writer, store, free list and host models.
module tb_punt_path;
  import router_pkg::*;

  localparam int RING_LINES   = PUNT_RING_LINES;
  localparam int RECORD_LINES = 97;
  localparam int HISTORY      = 16;
  localparam int RECORD_BYTES = 16 * RECORD_LINES;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5 core_clk = ~core_clk;
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT
  logic [NUM_PORTS-1:0]               engine_punt_valid = '0;
  logic [NUM_PORTS-1:0]               engine_punt_ready;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]  engine_punt_head = '0;
  punt_reason_t [NUM_PORTS-1:0]       engine_punt_reason = '0;
  logic [NUM_PORTS-1:0][10:0]         engine_punt_cost = '0;
  logic [PUNT_REASONS-1:0][23:0]      policer_rate = '0;
  logic [PUNT_REASONS-1:0][15:0]      policer_burst = '0;
  logic                               punt_window_read = 1'b0;
  logic [8:0]                         punt_window_index = '0;
  logic                               punt_window_valid;
  logic [31:0]                        punt_window_data;
  logic                               punt_release = 1'b0;
  logic [31:0]                        punt_head;
  logic                               punt_available;
  logic [NUM_PORTS-1:0]               punted;
  logic [NUM_PORTS-1:0]               punt_policed;
  logic [NUM_PORTS-1:0]               punt_full;
  logic [NUM_PORTS-1:0]               punt_withdrawn;
  logic                               punt_drop_valid;
  logic                               punt_drop_ready = 1'b0;
  logic [CHUNK_W-1:0]                 punt_drop_head;
  logic                               punt_free_valid;
  logic                               punt_free_ready = 1'b0;
  logic [CHUNK_W-1:0]                 punt_free_chunk;
  logic                               punt_read_valid;
  logic                               punt_read_link;
  logic [CHUNK_W-1:0]                 punt_read_chunk;
  logic                               punt_read_word;
  logic                               punt_read_grant = 1'b0;
  logic                               punt_return_data_valid = 1'b0;
  logic                               punt_return_link_valid = 1'b0;
  logic [WORD_W-1:0]                  return_data = '0;
  logic [4:0]                         return_bytes = 5'd31;
  link_entry_t                        return_link = '0;
  logic                               return_ecc_fail = 1'b0;

  punt_path dut (.*);

  // OPTIONS
  string test = "random";
  int    seed = 1;
  int    grant_delay = 4;        // random cycles added to the scheduler's two

  // CHECKS
  int failures = 0;
  int check_count[string];
  int fail_count[string];

  function automatic void check(string name, bit ok, string message);
    check_count[name] = check_count.exists(name) ? check_count[name] + 1 : 1;
    if (!ok) begin
      failures++;
      fail_count[name] = fail_count.exists(name) ? fail_count[name] + 1 : 1;
      if (fail_count[name] <= 5)
        $display("FAIL check %s: %s (cycle %0d)", name, message, cycle);
    end
  endfunction

  // FRAMES
  typedef enum int {
    WAITING,       // not yet written
    WRITING,
    OFFERED,       // head on the engine stream
    TAKEN,         // in the unit's engine slot
    QUEUED,
    COPYING,
    VISIBLE,
    RELEASED,
    POLICED,
    FULL,
    WITHDRAWN,
    ABANDONED      // lost to a core reset
  } frame_state_t;

  class frame_c;
    int           id;
    int           port;
    int           reason;
    int           length;
    int           cost;         // policer charge at the head
    int           engine_cost;
    int           status;
    int           ecc_chunk = -1;
    frame_state_t state = WAITING;
    bit           drained;      // head taken by the drain
    bit           closed;       // last link written
    int           freed;
    int           links_returned;
    byte unsigned bytes[];
    int           chunks[];
  endclass

  frame_c frames[$];
  int     owner [NUM_CHUNKS];
  int     pool[$];
  int     epoch_frames[$];

  function automatic bit good(frame_c f);
    return f.status == STATUS_GOOD && f.ecc_chunk < 0;
  endfunction

  // The simulator may evaluate both sides of && and ?:, so frame fields
  // behind a guard are read through these functions.
  function automatic int head_of(int id);
    if (id < 0)
      return -1;
    return frames[id].chunks[0];
  endfunction

  function automatic int ecc_chunk_of(int id);
    if (id < 0 || frames[id].ecc_chunk < 0)
      return -1;
    return frames[id].chunks[frames[id].ecc_chunk];
  endfunction

  function automatic int freed_of(int id);
    if (id < 0)
      return 0;
    return frames[id].freed;
  endfunction

  // A copy other than ARP leaves a record's room for ARP.
  function automatic int room_wanted(int reason);
    return reason == 0 ? RECORD_LINES : 2 * RECORD_LINES;
  endfunction

  function automatic int lines_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic logic [31:0] header_of(frame_c f);
    return {1'b1, 12'd0, 3'(f.reason), 1'b0, 3'(f.port), 1'b0, 11'(f.length)};
  endfunction

  // KNOBS
  int  frames_per_port   = 40;
  int  port_mask         = 8'hff;
  int  arp_percent       = 20;
  int  bad_percent       = 10;
  int  ecc_percent       = 3;
  int  min_length        = 64;
  int  max_length        = 1522;
  int  word_period_min   = 3;
  int  word_period_max   = 12;
  int  frame_gap_max     = 200;
  int  close_delay_max   = 30;
  int  free_ready_percent = 80;
  int  drop_ready_percent = 80;
  int  host_pause_max    = 200;
  int  host_gap_max      = 3;
  bit  host_reading      = 1'b1;
  bit  check_engine_wait = 1'b0;
  int  resets_wanted     = 0;
  int  prefill_cycles    = 40000;
  int  timeout_cycles    = 3000000;

  // STORE MODEL
  bit          link_written [NUM_CHUNKS];
  int          link_time    [NUM_CHUNKS];
  link_entry_t link_value   [NUM_CHUNKS];
  bit          word_written [NUM_CHUNKS][2];
  logic [WORD_W-1:0] word_value [NUM_CHUNKS][2];
  bit          link_seen    [NUM_CHUNKS];     // link returned to the follower
  bit          data_asked   [NUM_CHUNKS][2];
  int          data_open    [NUM_CHUNKS];     // data reads granted, not yet returned

  // returns by cycle
  bit                return_link_at [HISTORY];
  link_entry_t       return_link_value [HISTORY];
  bit                return_data_at [HISTORY];
  logic [WORD_W-1:0] return_data_value [HISTORY];
  bit                return_ecc_at [HISTORY];
  int                return_chunk_at [HISTORY];

  bit          request_active;
  int          request_grant_at;
  bit          request_link;
  int          request_chunk;
  bit          request_word;

  // WRITER AND ENGINE MODELS
  int  write_queue [NUM_PORTS][$];     // frames still to write, in order
  int  writing     [NUM_PORTS];        // frame being written, -1 none
  int  write_word  [NUM_PORTS];
  int  write_at    [NUM_PORTS];
  int  word_period [NUM_PORTS];
  int  close_frame [NUM_PORTS][$];
  int  close_at    [NUM_PORTS][$];
  int  offer_queue [NUM_PORTS][$];
  int  offer_at    [NUM_PORTS][$];
  int  offer_since [NUM_PORTS];
  bit  engine_taken [NUM_PORTS];
  int  taken_queue [NUM_PORTS][$];     // in the unit's slot, by port

  // UNIT MODELS
  longint bucket [PUNT_REASONS];
  int     refund_reason = -1;         // refund the unit applies in this cycle
  int     refund_amount;
  int     staged_reason = -1;         // refund the unit applies in the next cycle
  int     staged_amount;
  int     refunds_capped, refunds_partial, refunds_whole;
  int     refunds_charged;            // a charge of the same bucket in the refund's last two cycles
  int     bench_timer;
  int     queue_model[$];
  int     drop_expect[$];
  int     visible_fifo[$];
  int     copying = -1;
  int     used_now, used_prev;
  int     release_lines;
  bit     decided_last;
  bit     expect_policed_last;
  bit     expect_full_last;
  int     decided_port_last;
  int     pulse_count [4][NUM_PORTS];
  int     outcome_count [4][NUM_PORTS];
  int     taken_count [NUM_PORTS];
  int     ring_drops, queue_full_drops, arp_place_takes, last_place_takes, policed_total, withdrawn_total;
  int     visible_total;
  int     held_frames;
  int     arp_reserve_takes;
  int     resets_done;

  // HOST MODEL
  typedef enum int { H_IDLE, H_READ, H_WAIT, H_GAP, H_RELEASE } host_state_t;
  host_state_t host_state = H_IDLE;
  int  host_pause;
  int  host_frame;
  int  host_words[$];
  int  host_index;
  int  host_wait;
  int  host_gap;
  int  available_wait;
  int  window_reads, window_past, window_none, window_copying, window_past_copying;
  int  ecc_withdrawn;

  // FRAME CREATION
  function automatic int new_frame(int port);
    frame_c f = new;
    int pick;
    f.id     = frames.size();
    f.port   = port;
    f.reason = $urandom_range(0, 99) < arp_percent ? 0 : $urandom_range(1, 4);
    pick     = $urandom_range(0, 9);
    f.length = pick < 2 ? min_length : pick < 4 ? max_length : $urandom_range(min_length, max_length);
    f.status = STATUS_GOOD;
    if ($urandom_range(0, 99) < bad_percent) begin
      f.status = $urandom_range(0, 1) ? STATUS_FCS : STATUS_ABORT;
      f.length = $urandom_range(42, max_length);
    end
    f.cost  = f.reason == 0 ? 1 : RECORD_BYTES;
    f.engine_cost = f.reason == 0 ? 1 : f.length;
    f.bytes = new[f.length];
    foreach (f.bytes[b])
      f.bytes[b] = 8'($urandom);
    f.bytes[0] = 8'(f.id >> 8);
    f.bytes[1] = 8'(f.id);
    f.chunks = new[(f.length + 63) / 64];
    if ($urandom_range(0, 99) < ecc_percent)
      f.ecc_chunk = $urandom_range(0, f.chunks.size() - 1);
    frames.push_back(f);
    epoch_frames.push_back(f.id);
    write_queue[port].push_back(f.id);
    return f.id;
  endfunction

  function automatic logic [WORD_W-1:0] word_of(frame_c f, int index);
    logic [WORD_W-1:0] word;
    for (int b = 0; b < 32; b++) begin
      int at = 32 * index + b;
      // Bytes past the frame are left as garbage, which the window must hide.
      if (at < f.length)
        word[8*b +: 8] = f.bytes[at];
      else
        word[8*b +: 8] = 8'($urandom) | 8'h01;
    end
    return word;
  endfunction

  function automatic void release_chunks(frame_c f);
    foreach (f.chunks[k]) begin
      owner[f.chunks[k]] = -1;
      link_written[f.chunks[k]] = 1'b0;
      link_seen[f.chunks[k]] = 1'b0;
      pool.push_back(f.chunks[k]);
    end
  endfunction

  // WRITERS
  // A port writes its frames one after another, one 32-byte word every
  // word_period cycles. The link of a chunk is written when its second word
  // is, and the last link some cycles after the last word, as the closing
  // link of the chunk writer.
  task automatic writers_step();
    for (int p = 0; p < NUM_PORTS; p++) begin
      // closing links
      while (close_at[p].size() != 0 && close_at[p][0] <= cycle) begin
        frame_c f = frames[close_frame[p][0]];
        int last = f.chunks[f.chunks.size() - 1];
        void'(close_at[p].pop_front());
        void'(close_frame[p].pop_front());
        if (f.state == ABANDONED)
          continue;
        link_value[last]   = link_last(4'(f.status), 6'((f.length - 1) % 64));
        link_written[last] = 1'b1;
        link_time[last]    = cycle;
        f.closed = 1'b1;
        if (f.drained)
          release_chunks(f);
      end

      if (writing[p] < 0) begin
        int wanted = 0;
        if (write_queue[p].size() != 0)
          wanted = (frames[write_queue[p][0]].length + 63) / 64;
        if (write_queue[p].size() != 0 && write_at[p] <= cycle && pool.size() >= wanted) begin
          frame_c f = frames[write_queue[p].pop_front()];
          foreach (f.chunks[k]) begin
            int index = $urandom_range(0, pool.size() - 1);
            f.chunks[k] = pool[index];
            pool.delete(index);
            owner[f.chunks[k]] = f.id;
            link_written[f.chunks[k]] = 1'b0;
            link_seen[f.chunks[k]] = 1'b0;
            word_written[f.chunks[k]][0] = 1'b0;
            word_written[f.chunks[k]][1] = 1'b0;
            data_asked[f.chunks[k]][0] = 1'b0;
            data_asked[f.chunks[k]][1] = 1'b0;
          end
          f.state      = WRITING;
          writing[p]   = f.id;
          write_word[p] = 0;
          word_period[p] = $urandom_range(word_period_min, word_period_max);
          write_at[p]  = cycle + word_period[p];
        end
      end else if (write_at[p] <= cycle) begin
        frame_c f = frames[writing[p]];
        int words = (f.length + 31) / 32;
        int w = write_word[p];
        int chunk = f.chunks[w / 2];
        word_value[chunk][w % 2]   = word_of(f, w);
        word_written[chunk][w % 2] = 1'b1;
        if (w % 2 == 1 && w + 1 < words) begin
          link_value[chunk]   = link_next(CHUNK_W'(f.chunks[w / 2 + 1]));
          link_written[chunk] = 1'b1;
          link_time[chunk]    = cycle;
        end
        // The engine decides after the header, in the second word.
        if (w == 1 || (w == 0 && words == 1)) begin
          offer_queue[p].push_back(f.id);
          offer_at[p].push_back(cycle + $urandom_range(0, 10));
        end
        write_word[p]++;
        write_at[p] = cycle + word_period[p];
        if (write_word[p] == words) begin
          close_frame[p].push_back(f.id);
          close_at[p].push_back(cycle + $urandom_range(0, close_delay_max));
          writing[p] = -1;
          write_at[p] = cycle + $urandom_range(0, frame_gap_max);
        end
      end
    end
  endtask

  // ENGINE STREAMS
  // A handshake is judged on what both sides show in the current cycle, and
  // it takes effect at the next rising edge.
  task automatic engines_step();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (engine_taken[p]) begin
        engine_punt_valid[p] = 1'b0;
        engine_taken[p] = 1'b0;
      end
      if (!engine_punt_valid[p] && offer_queue[p].size() != 0 && offer_at[p][0] <= cycle) begin
        frame_c f = frames[offer_queue[p][0]];
        if (f.state == WRITING)
          f.state = OFFERED;
        engine_punt_valid[p]  = 1'b1;
        engine_punt_head[p]   = CHUNK_W'(f.chunks[0]);
        engine_punt_reason[p] = punt_reason_t'(f.reason);
        engine_punt_cost[p]   = 11'(f.engine_cost);
        offer_since[p] = cycle;
      end
      if (engine_punt_valid[p] && engine_punt_ready[p] && !core_reset) begin
        frame_c f = frames[offer_queue[p][0]];
        check("engine_wait", !check_engine_wait || cycle - offer_since[p] <= 12,
              $sformatf("port %0d waited %0d cycles for its punt to be taken", p, cycle - offer_since[p]));
        void'(offer_queue[p].pop_front());
        void'(offer_at[p].pop_front());
        f.state = TAKEN;
        taken_queue[p].push_back(f.id);
        taken_count[p]++;
        engine_taken[p] = 1'b1;
      end
    end
  endtask

  // POLICER AND QUEUE DECISIONS
  // The decision stage is watched inside the unit so that each punt is judged
  // by an exact model of its bucket, filled every 1024 cycles from reset.
  task automatic decisions_step();
    // outcome of the previous cycle's decision and of a ring-full drop
    logic [NUM_PORTS-1:0] policed_expected, full_expected;
    bit spent;
    int spent_reason, spent_cost;

    for (int r = 0; r < PUNT_REASONS; r++)
      check("bucket_tokens", longint'(dut.bucket[r]) == bucket[r],
            $sformatf("bucket %0d holds %h, model %h", r, dut.bucket[r], bucket[r]));
    spent = 1'b0;
    policed_expected = decided_last && expect_policed_last ? NUM_PORTS'(1) << decided_port_last : '0;
    full_expected    = decided_last && expect_full_last ? NUM_PORTS'(1) << decided_port_last : '0;
    check("policed_pulse", punt_policed == policed_expected,
          $sformatf("punt_policed %b, expected %b", punt_policed, policed_expected));
    if (punt_full != full_expected) begin
      // a follower drop for lack of ring room, in a cycle with no decision
      logic [NUM_PORTS-1:0] ring_pulse;
      int front_port;
      front_port = 0;
      if (queue_model.size() != 0)
        front_port = frames[queue_model[0]].port;
      ring_pulse = punt_full & ~full_expected;
      if (ring_pulse != '0)
        held_frames--;
      check("full_pulse", !decided_last && queue_model.size() != 0 && (punt_full & full_expected) == full_expected
            && ring_pulse == NUM_PORTS'(1) << front_port,
            $sformatf("punt_full %b, expected %b or a ring drop", punt_full, full_expected));
      if (queue_model.size() != 0 && !decided_last) begin
        frame_c f = frames[queue_model.pop_front()];
        check("ring_room", used_prev > RING_LINES - room_wanted(f.reason),
              $sformatf("frame %0d (reason %0d) went to the drain with %0d ring lines in use", f.id, f.reason,
                        used_prev));
        f.state = FULL;
        drop_expect.push_back(f.id);
        outcome_count[2][f.port]++;
        ring_drops++;
        note_refund(f, 1'b0);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (punt_full[p])
        pulse_count[2][p]++;
    for (int p = 0; p < NUM_PORTS; p++)
      if (punt_policed[p])
        pulse_count[1][p]++;

    decided_last = 1'b0;
    if (dut.decide_valid) begin
      int       head   = int'(dut.decide_head);
      int       port   = int'(dut.decide_port);
      int       reason = int'(dut.decide_reason);
      int       held   = queue_model.size() + (copying >= 0 ? 1 : 0);
      frame_c   f;
      bit       pass, place;
      if (owner[head] < 0 || taken_queue[port].size() == 0 || taken_queue[port][0] != owner[head]) begin
        check("decision_order", 1'b0, $sformatf("decision on head %0d of port %0d is no punt taken from it",
                                                head, port));
      end else begin
        f = frames[taken_queue[port].pop_front()];
        check("decision_fields", reason == f.reason,
              $sformatf("frame %0d decided with reason %0d", f.id, reason));
        pass  = (bucket[f.reason] >>> 16) >= longint'(f.cost);
        // The frame being copied keeps its place until its copy ends.
        place = f.reason == 0 ? held < PUNT_PLACES : held < PUNT_PLACES - PUNT_ARP_PLACES;
        spent        = pass;
        spent_reason = f.reason;
        spent_cost   = f.cost;
        if (pass && (refund_reason == f.reason || staged_reason == f.reason))
          refunds_charged++;
        if (pass && !(refund_reason == f.reason))
          bucket[f.reason] -= longint'(f.cost) << 16;
        check("queue_place", dut.queue_push == (pass && place),
              $sformatf("frame %0d (reason %0d) %s the queue with %0d frames queued or copied", f.id, f.reason,
                        dut.queue_push ? "entered" : "was refused", held));
        if (dut.queue_push)
          held_frames++;
        check("queue_count", int'(dut.queue_count) <= held && held <= int'(dut.queue_count) + 1,
              $sformatf("queue holds %0d, model %0d queued or copied", dut.queue_count, held));
        decided_last        = 1'b1;
        decided_port_last   = f.port;
        expect_policed_last = !pass;
        expect_full_last    = pass && !place;
        if (!pass) begin
          f.state = POLICED;
          drop_expect.push_back(f.id);
          outcome_count[1][f.port]++;
          policed_total++;
        end else if (!place) begin
          f.state = FULL;
          drop_expect.push_back(f.id);
          outcome_count[2][f.port]++;
          queue_full_drops++;
        end else begin
          f.state = QUEUED;
          queue_model.push_back(f.id);
          if (f.reason == 0 && held >= PUNT_PLACES - PUNT_ARP_PLACES)
            arp_place_takes++;
          if (held == PUNT_PLACES - 1)
            last_place_takes++;
        end
      end
    end

    apply_refund(spent, spent_reason, spent_cost);

    // frames held by the unit, counted from its own pushes and endings
    check("frames_held", held_frames <= PUNT_PLACES,
          $sformatf("%0d frames queued or copied", held_frames));

    // fill
    check("fill_timer", int'(dut.timer) == bench_timer,
          $sformatf("unit timer %0d, model %0d", dut.timer, bench_timer));
    if (bench_timer == 1023)
      for (int r = 0; r < PUNT_REASONS; r++) begin
        longint sum = bucket[r] + longint'(policer_rate[r]);
        bucket[r] = (sum >>> 16) >= longint'(policer_burst[r]) ? longint'(policer_burst[r]) << 16 : sum;
      end
  endtask

  // REFUNDS
  // The follower's event shows on its counter pulse a cycle before the unit
  // adds the refund, after that cycle's policer verdict.
  function automatic void note_refund(frame_c f, bit visible);
    if (f.reason == 0)
      return;
    check("refund_single", staged_reason < 0, $sformatf("two refunds in one cycle, frame %0d", f.id));
    staged_reason = f.reason;
    staged_amount = visible ? RECORD_BYTES - 16 * (1 + lines_of(f.length)) : RECORD_BYTES;
    if (visible)
      refunds_partial++;
    else
      refunds_whole++;
  endfunction

  function automatic void apply_refund(bit spent, int spent_reason, int cost);
    longint tokens;
    if (refund_reason < 0)
      return;
    tokens = (bucket[refund_reason] >>> 16) + refund_amount - (spent && spent_reason == refund_reason ? cost : 0);
    if (tokens >= longint'(policer_burst[refund_reason])) begin
      bucket[refund_reason] = longint'(policer_burst[refund_reason]) << 16;
      refunds_capped++;
    end else begin
      bucket[refund_reason] = (tokens << 16) | (bucket[refund_reason] & 64'hffff);
    end
    refund_reason = -1;
  endfunction

  // FOLLOWER EVENTS
  task automatic follower_events_step();
    // commits and withdrawals of the frame being copied
    if (punted != '0 || punt_withdrawn != '0)
      held_frames--;
    if (punted != '0 || punt_withdrawn != '0) begin
      if (copying < 0) begin
        check("commit_outcome", 1'b0, $sformatf("punted %b withdrawn %b with no copy", punted, punt_withdrawn));
      end else begin
        frame_c f = frames[copying];
        logic [NUM_PORTS-1:0] mine;
        mine = NUM_PORTS'(1) << f.port;
        check("commit_outcome", good(f) ? punted == mine && punt_withdrawn == '0
                                        : punt_withdrawn == mine && punted == '0,
              $sformatf("frame %0d (status %0d, ecc chunk %0d) gave punted %b withdrawn %b",
                        f.id, f.status, f.ecc_chunk, punted, punt_withdrawn));
        check("chain_free", f.freed == f.chunks.size(),
              $sformatf("frame %0d ended with %0d of %0d chunks freed", f.id, f.freed, f.chunks.size()));
        note_refund(f, punted != '0);
        if (punted != '0) begin
          f.state = VISIBLE;
          visible_fifo.push_back(f.id);
          used_now += 1 + lines_of(f.length);
          outcome_count[0][f.port]++;
          visible_total++;
        end else begin
          f.state = WITHDRAWN;
          if (f.status == STATUS_GOOD)
            ecc_withdrawn++;
          outcome_count[3][f.port]++;
          withdrawn_total++;
        end
        copying = -1;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (punted[p])
        pulse_count[0][p]++;
      if (punt_withdrawn[p])
        pulse_count[3][p]++;
    end
  endtask

  // STORE, READER PLACE 8
  task automatic store_step();
    int slot = cycle % HISTORY;

    punt_read_grant = 1'b0;
    punt_return_link_valid = return_link_at[slot];
    punt_return_data_valid = return_data_at[slot];
    return_link     = return_link_value[slot];
    return_data     = return_data_value[slot];
    return_ecc_fail = return_ecc_at[slot] && return_data_at[slot];
    if (return_data_at[slot])
      data_open[return_chunk_at[slot]]--;
    return_link_at[slot] = 1'b0;
    return_data_at[slot] = 1'b0;
    return_ecc_at[slot]  = 1'b0;

    if (!punt_read_valid) begin
      check("request_stable", !request_active, "read request withdrawn before its grant");
      request_active = 1'b0;
      return;
    end

    if (!request_active) begin
      request_active   = 1'b1;
      request_link     = punt_read_link;
      request_chunk    = int'(punt_read_chunk);
      request_word     = punt_read_word;
      request_grant_at = cycle + 2 + $urandom_range(0, grant_delay);

      // a new copy starts with a link read of the queue's oldest head
      if (request_link && copying < 0) begin
        int id = owner[request_chunk];
        check("queue_order", queue_model.size() != 0 && id == queue_model[0]
              && head_of(id) == request_chunk,
              $sformatf("copy starts at chunk %0d, queue front is frame %0d", request_chunk,
                        queue_model.size() != 0 ? queue_model[0] : -1));
        if (queue_model.size() != 0 && id == queue_model[0]) begin
          void'(queue_model.pop_front());
          check("ring_room", used_prev <= RING_LINES - RECORD_LINES,
                $sformatf("copy of frame %0d started with %0d ring lines in use", id, used_prev));
          check("arp_reserve", used_prev <= RING_LINES - room_wanted(frames[id].reason),
                $sformatf("copy of frame %0d (reason %0d) started with %0d ring lines in use", id,
                          frames[id].reason, used_prev));
          if (frames[id].reason == 0 && used_prev > RING_LINES - 2 * RECORD_LINES)
            arp_reserve_takes++;
          frames[id].state = COPYING;
          copying = id;
        end
      end
    end else begin
      check("request_stable", request_link == punt_read_link && request_chunk == int'(punt_read_chunk)
            && (request_link || request_word == punt_read_word),
            "read request changed before its grant");
    end

    if (cycle >= request_grant_at
        && (!request_link || (link_written[request_chunk] && link_time[request_chunk] <= cycle - 2))) begin
      int id = owner[request_chunk];
      int back = request_link ? 3 : 6;
      int at = (cycle + back) % HISTORY;
      punt_read_grant = 1'b1;
      request_active  = 1'b0;
      check("read_owner", copying >= 0 && id == copying,
            $sformatf("read of chunk %0d, owned by frame %0d, while copying frame %0d", request_chunk, id, copying));
      if (request_link) begin
        return_link_at[at]    = 1'b1;
        return_link_value[at] = link_value[request_chunk];
        if (id >= 0)
          frames[id].links_returned++;
        link_seen[request_chunk] = 1'b1;
      end else begin
        check("link_first", link_seen[request_chunk],
              $sformatf("data read of chunk %0d before its link", request_chunk));
        check("read_before_write", word_written[request_chunk][request_word],
              $sformatf("data read of chunk %0d word %0d that was never written", request_chunk, request_word));
        check("read_once", !data_asked[request_chunk][request_word],
              $sformatf("second data read of chunk %0d word %0d", request_chunk, request_word));
        data_asked[request_chunk][request_word] = 1'b1;
        return_data_at[at]    = 1'b1;
        return_data_value[at] = word_value[request_chunk][request_word];
        return_chunk_at[at]   = request_chunk;
        return_ecc_at[at]     = ecc_chunk_of(id) == request_chunk && !request_word;
        data_open[request_chunk]++;
      end
    end
  endtask

  // FREES AND DROPS
  task automatic frees_step();
    punt_free_ready = $urandom_range(0, 99) < free_ready_percent;
    if (punt_free_valid && punt_free_ready) begin
      int chunk = int'(punt_free_chunk);
      int id = owner[chunk];
      check("free_owner", id >= 0 && id == copying,
            $sformatf("free of chunk %0d owned by frame %0d while copying frame %0d", chunk, id, copying));
      if (id >= 0 && id == copying) begin
        frame_c f = frames[id];
        int words = (f.length + 31) / 32;
        begin
          check("free_order", f.freed < f.chunks.size() && f.chunks[f.freed] == chunk,
                $sformatf("frame %0d freed chunk %0d out of chain order", id, chunk));
          check("free_after_read", link_seen[chunk] && data_open[chunk] == 0,
                $sformatf("chunk %0d freed with link seen %0d and %0d data reads open", chunk, link_seen[chunk],
                          data_open[chunk]));
          // every word of a good frame is read before its chunk is freed
          if (good(f))
            for (int w = 0; w < 2; w++)
              if (2 * f.freed + w < words)
                check("words_read", data_asked[chunk][w],
                      $sformatf("chunk %0d of good frame %0d freed without reading word %0d", chunk, id, w));
        end
        f.freed++;
        owner[chunk] = -1;
        link_written[chunk] = 1'b0;
        link_seen[chunk] = 1'b0;
        pool.push_back(chunk);
      end
    end

    punt_drop_ready = $urandom_range(0, 99) < drop_ready_percent;
    if (punt_drop_valid && punt_drop_ready) begin
      int head = int'(punt_drop_head);
      int id = owner[head];
      check("drop_order", drop_expect.size() != 0 && id == drop_expect[0] && head_of(id) == head,
            $sformatf("drain got head %0d of frame %0d, expected frame %0d", head, id,
                      drop_expect.size() != 0 ? drop_expect[0] : -1));
      if (drop_expect.size() != 0 && id == drop_expect[0]) begin
        frame_c f = frames[drop_expect.pop_front()];
        check("drop_untouched", f.freed == 0 && f.links_returned == 0,
              $sformatf("dropped frame %0d had %0d chunks freed by the follower", f.id, f.freed));
        f.drained = 1'b1;
        if (f.closed)
          release_chunks(f);
      end
    end
  endtask

  // HOST
  // The host reads each visible frame word by word through the window, with
  // some words past its end, and releases it.
  task automatic host_step();
    punt_window_read = 1'b0;
    punt_release     = 1'b0;

    // window answers
    if (punt_window_valid) begin
      check("window_latency", host_state == H_WAIT, "window answer with no read");
    end
    if (host_state == H_WAIT) begin
      host_wait++;
      if (punt_window_valid) begin
        logic [31:0] expected = '0;
        int index = host_words[host_index];
        if (host_frame >= 0)
          for (int b = 0; b < 4; b++)
            if (4 * index + b < frames[host_frame].length)
              expected[31-8*b -: 8] = frames[host_frame].bytes[4 * index + b];
        check(host_frame < 0 ? "window_zero" : "window_bytes", punt_window_data == expected,
              $sformatf("window word %0d of frame %0d read %h, expected %h", index, host_frame,
                        punt_window_data, expected));
        host_index++;
        host_gap   = $urandom_range(0, host_gap_max);
        host_state = host_frame < 0 ? H_IDLE : host_index == host_words.size() ? H_RELEASE : H_GAP;
      end else begin
        check("window_latency", host_wait < 4, "no window answer within 4 cycles");
        if (host_wait >= 4)
          host_state = H_IDLE;
      end
    end

    // the header word and the available level
    // A commit or a release leaves the level behind the model for up to three cycles.
    if (visible_fifo.size() == 0)
      check("available", !punt_available, "punt_available with no frame visible");
    else
      check("available", punt_available || available_wait < 4,
            $sformatf("punt_available low for %0d cycles with %0d frames visible", available_wait,
                      visible_fifo.size()));
    available_wait = visible_fifo.size() != 0 && !punt_available ? available_wait + 1 : 0;
    if (!punt_available)
      check("head_word", punt_head == '0, $sformatf("PUNT_HEAD %h with no frame available", punt_head));

    case (host_state)
      H_IDLE:
        if (host_pause > 0) begin
          host_pause--;
        end else if (punt_available && host_reading && visible_fifo.size() != 0) begin
          frame_c f = frames[visible_fifo[0]];
          int words = (f.length + 3) / 4;
          check("head_word", punt_head == header_of(f),
                $sformatf("PUNT_HEAD %h, expected %h for frame %0d", punt_head, header_of(f), f.id));
          host_frame = f.id;
          host_words.delete();
          for (int i = 0; i < words; i++)
            host_words.push_back(i);
          host_words.push_back(words);
          if (words < 381)
            host_words.push_back($urandom_range(words, 380));
          host_words.push_back($urandom_range(381, 511));
          host_index = 0;
          host_state = H_GAP;
          host_gap   = 0;
        end else if (!punt_available && visible_fifo.size() == 0 && $urandom_range(0, 99) < 2) begin
          // a read or a release with no frame visible
          if ($urandom_range(0, 1)) begin
            host_frame = -1;
            host_words.delete();
            host_words.push_back($urandom_range(0, 511));
            host_index = 0;
            punt_window_read  = 1'b1;
            punt_window_index = 9'(host_words[0]);
            host_wait  = 0;
            host_state = H_WAIT;
            window_none++;
          end else begin
            punt_release = 1'b1;
          end
        end

      H_GAP:
        if (host_gap > 0) begin
          host_gap--;
        end else begin
          punt_window_read  = 1'b1;
          punt_window_index = 9'(host_words[host_index]);
          host_wait  = 0;
          host_state = H_WAIT;
          window_reads++;
          if (copying >= 0)
            window_copying++;
          if (host_words[host_index] >= (frames[host_frame].length + 3) / 4) begin
            window_past++;
            if (copying >= 0)
              window_past_copying++;
          end
        end

      H_RELEASE: begin
        frame_c f = frames[visible_fifo.pop_front()];
        check("release_frame", f.id == host_frame, "release of another frame than the one read");
        punt_release  = 1'b1;
        release_lines = 1 + lines_of(f.length);
        f.state       = RELEASED;
        host_state    = H_IDLE;
        host_pause    = $urandom_range(0, host_pause_max);
      end

      default: ;
    endcase
  endtask

  // WINDOW HAZARD
  // A window word outside the oldest frame must be answered without a ring
  // read, since the follower may be writing the line it names.
  always @(negedge core_clk)
    if (!core_reset && dut.ring.window_pending && !dut.ring.window_inside)
      check("window_no_ring_read", !dut.ring.ring_read || dut.ring.head_fetch,
            "a window word outside the frame read the ring");

  // RESET
  task automatic reset_models();
    foreach (frames[i])
      if (frames[i].state inside {WRITING, OFFERED, TAKEN, QUEUED, COPYING, VISIBLE}
          || (frames[i].state == WAITING))
        frames[i].state = ABANDONED;
    foreach (frames[i])
      if (frames[i].state inside {POLICED, FULL} && !frames[i].drained)
        frames[i].state = ABANDONED;
    pool.delete();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      owner[c] = -1;
      link_written[c] = 1'b0;
      link_seen[c] = 1'b0;
      data_open[c] = 0;
      pool.push_back(c);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_queue[p].delete();
      writing[p] = -1;
      close_frame[p].delete();
      close_at[p].delete();
      offer_queue[p].delete();
      offer_at[p].delete();
      taken_queue[p].delete();
      engine_punt_valid[p] = 1'b0;
      engine_taken[p] = 1'b0;
      taken_count[p] = 0;
      for (int k = 0; k < 4; k++) begin
        pulse_count[k][p] = 0;
        outcome_count[k][p] = 0;
      end
    end
    for (int s = 0; s < HISTORY; s++) begin
      return_link_at[s] = 1'b0;
      return_data_at[s] = 1'b0;
      return_ecc_at[s]  = 1'b0;
    end
    request_active = 1'b0;
    for (int r = 0; r < PUNT_REASONS; r++)
      bucket[r] = 0;
    refund_reason = -1;
    staged_reason = -1;
    queue_model.delete();
    drop_expect.delete();
    visible_fifo.delete();
    epoch_frames.delete();
    copying       = -1;
    held_frames   = 0;
    used_now      = 0;
    used_prev     = 0;
    release_lines = 0;
    decided_last  = 1'b0;
    host_state    = H_IDLE;
    host_pause    = 0;
    available_wait = 0;
  endtask

  // ONE CYCLE OF THE MODELS
  // Everything runs at the falling edge: the unit's outputs of the cycle are
  // settled, and what the models drive is taken at the next rising edge.
  task automatic models_step();
    refund_reason = staged_reason;
    refund_amount = staged_amount;
    staged_reason = -1;
    used_prev = used_now;
    used_now  = used_now - release_lines;
    release_lines = 0;
    follower_events_step();
    check("ring_used", int'(dut.ring.used) == used_now,
          $sformatf("ring holds %0d lines, model %0d", dut.ring.used, used_now));
    store_step();
    decisions_step();
    frees_step();
    host_step();
    writers_step();
    engines_step();
    bench_timer = (bench_timer + 1) % 1024;
  endtask

  task automatic reset_cycles(int count);
    core_reset = 1'b1;
    reset_models();
    punt_read_grant = 1'b0;
    punt_return_link_valid = 1'b0;
    punt_return_data_valid = 1'b0;
    punt_window_read = 1'b0;
    punt_release = 1'b0;
    repeat (count) begin
      @(negedge core_clk);
      check("reset_quiet", engine_punt_ready == '0 && !punt_drop_valid && !punt_free_valid && !punt_read_valid,
            "a handshake is offered during the core reset");
    end
    core_reset = 1'b0;
    bench_timer = 1;
    // the first access after the reset
    punt_window_read  = 1'b1;
    punt_window_index = 9'($urandom_range(0, 511));
    host_frame = -1;
    host_words.delete();
    host_words.push_back(int'(punt_window_index));
    host_index = 0;
    host_wait  = 0;
    host_state = H_WAIT;
  endtask

  // SETTINGS
  task automatic set_policers(int ipv4_rate, int ipv4_burst, int arp_rate, int arp_burst);
    policer_rate[0]  = 24'(arp_rate);
    policer_burst[0] = 16'(arp_burst);
    for (int r = 1; r < PUNT_REASONS; r++) begin
      policer_rate[r]  = 24'(ipv4_rate);
      policer_burst[r] = 16'(ipv4_burst);
    end
  endtask

  function automatic bit quiet_models();
    foreach (epoch_frames[i])
      if (frames[epoch_frames[i]].state inside {WAITING, WRITING, OFFERED, TAKEN, QUEUED, COPYING}
          || (frames[epoch_frames[i]].state == VISIBLE && host_reading))
        return 1'b0;
    return drop_expect.size() == 0 && host_state == H_IDLE;
  endfunction

  // MAIN
  initial begin
    int budget;
    bit burst_lowered = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant_delay=%d", grant_delay));
    void'($urandom(seed));

    case (test)
      "basic": begin
        frames_per_port = 12; port_mask = 8'h01; bad_percent = 0; ecc_percent = 0; arp_percent = 0;
        set_policers(24'hff_ffff, 16'hffff, 24'h10_0000, 16'd100);
        check_engine_wait = 1'b1; drop_ready_percent = 100;
        prefill_cycles = 70000;
      end
      "random": begin
        set_policers(24'hc8_8000, 16'd6000, 24'h02_8000, 16'd6);
        frame_gap_max = 3000; ecc_percent = 10;
      end
      "policer": begin
        // fraction, burst cap, zero rate and frame counting side by side
        frames_per_port = 60; arp_percent = 30; bad_percent = 0; ecc_percent = 0;
        word_period_min = 1; word_period_max = 2; frame_gap_max = 1500; max_length = 300;
        host_pause_max = 0; drop_ready_percent = 100; check_engine_wait = 1'b1;
        policer_rate  = {24'h20_4000, 24'h00_0000, 24'hff_ffff, 24'hff_ffff, 24'h01_8000};
        policer_burst = {16'd1700,    16'hffff,    16'hffff,    16'd1600,    16'd3};
        prefill_cycles = 3000;
      end
      "queue": begin
        // a slow store holds the follower, so the queue fills behind it
        frames_per_port = 30; arp_percent = 40; min_length = 64; max_length = 400;
        word_period_min = 1; word_period_max = 2; frame_gap_max = 100; grant_delay = 30;
        set_policers(24'hff_ffff, 16'hffff, 24'hff_ffff, 16'hffff);
        prefill_cycles = 70000;
      end
      "ring_full": begin
        // the host stops reading until the ring has turned frames away
        frames_per_port = 40; min_length = 1000; bad_percent = 0; ecc_percent = 0;
        set_policers(24'hff_ffff, 16'hffff, 24'hff_ffff, 16'hffff);
        host_reading = 1'b0; prefill_cycles = 70000; grant_delay = 4;
      end
      "reset": begin
        frames_per_port = 80; resets_wanted = 4;
        set_policers(24'hff_ffff, 16'd8000, 24'h08_0000, 16'd20);
        prefill_cycles = 30000;
      end
      default: begin
        $display("unknown test %s", test);
        $finish;
      end
    endcase

    for (int c = 0; c < NUM_CHUNKS; c++) begin
      owner[c] = -1;
      pool.push_back(c);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      writing[p] = -1;
      write_at[p] = prefill_cycles + $urandom_range(0, 500);
    end

    repeat (4) @(negedge core_clk);
    reset_cycles(4);
    for (int p = 0; p < NUM_PORTS; p++)
      write_at[p] = cycle + prefill_cycles + $urandom_range(0, 500);
    for (int p = 0; p < NUM_PORTS; p++)
      if (port_mask[p])
        for (int i = 0; i < frames_per_port; i++)
          void'(new_frame(p));

    budget = timeout_cycles;
    while (budget > 0) begin
      @(negedge core_clk);
      models_step();
      budget--;

      // the host starts reading once the ring has refused frames
      if (test == "ring_full" && !host_reading && ring_drops >= 20)
        host_reading = 1'b1;

      // The policer test lowers a burst below its bucket just after a charge
      // of that reason, so that the frame's refund meets the lower ceiling.
      // The unit takes the new burst in this cycle, so no refund may be in it.
      if (test == "policer" && !burst_lowered && cycle > 10000 && bench_timer inside {[100:600]}
          && dut.decide_valid && dut.pass && dut.decide_reason == PUNT_LOCAL && !dut.refund_valid
          && !dut.refund_apply
          && (bucket[2] >>> 16) >= 2) begin
        policer_burst[2] = 16'(bucket[2] >>> 17);
        burst_lowered = 1'b1;
      end

      // a core reset in the middle of a copy
      if (resets_done < resets_wanted && freed_of(copying) > 2
          && $urandom_range(0, 999) < 5) begin
        resets_done++;
        reset_cycles($urandom_range(1, 6));
        for (int p = 0; p < NUM_PORTS; p++) begin
          write_at[p] = cycle + 20000 + $urandom_range(0, 3000);
          for (int i = 0; i < frames_per_port / 4; i++)
            void'(new_frame(p));
        end
      end

      if (cycle > prefill_cycles + 1000 && quiet_models() && resets_done >= resets_wanted)
        break;

      // A run with many failed checks stops here rather than at the time-out.
      if (failures >= 50)
        break;
    end

    // FINAL CHECKS
    check("no_leak", budget > 0, "the models did not settle before the time-out");
    foreach (epoch_frames[i]) begin
      frame_c f;
      f = frames[epoch_frames[i]];
      check("no_leak", f.state inside {RELEASED, VISIBLE, POLICED, FULL, WITHDRAWN},
            $sformatf("frame %0d of port %0d left in state %s", f.id, f.port, f.state.name()));
      if (f.state inside {POLICED, FULL})
        check("no_leak", f.drained && f.freed == 0, $sformatf("frame %0d dropped but not drained", f.id));
      if (f.state inside {RELEASED, VISIBLE, WITHDRAWN})
        check("no_leak", f.freed == f.chunks.size() && !f.drained,
              $sformatf("frame %0d copied with %0d of %0d chunks freed", f.id, f.freed, f.chunks.size()));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 4; k++)
        check("counters", pulse_count[k][p] == outcome_count[k][p],
              $sformatf("port %0d counter kind %0d pulsed %0d for %0d frames", p, k, pulse_count[k][p],
                        outcome_count[k][p]));
      check("counters", taken_count[p] == outcome_count[0][p] + outcome_count[1][p] + outcome_count[2][p]
                                         + outcome_count[3][p],
            $sformatf("port %0d: %0d punts taken, outcomes do not add up", p, taken_count[p]));
    end
    for (int r = 0; r < PUNT_REASONS; r++)
      check("policer_bound", bucket[r] >= 0 && (bucket[r] >>> 16) <= longint'(policer_burst[r]),
            $sformatf("bucket %0d ends at %0d tokens", r, bucket[r] >>> 16));
    check("collisions", ram_check_pkg::collisions == 0,
          $sformatf("%0d block RAM read and write collisions", ram_check_pkg::collisions));

    // what the test must have exercised
    check("exercised", visible_total > 0, "no frame became visible");
    case (test)
      "random":    check("exercised", withdrawn_total > ecc_withdrawn && ecc_withdrawn > 0 && policed_total > 0
                         && window_copying > 0 && window_past_copying > 0 && refunds_whole > 0,
                         "a withdrawn, ECC, policed, whole refund or window case is missing");
      "policer":   check("exercised", policed_total > 20 && refunds_capped > 0 && refunds_partial > 0,
                         $sformatf("policed %0d, refunds capped %0d, partial %0d", policed_total, refunds_capped,
                                   refunds_partial));
      "queue":     check("exercised", queue_full_drops > 0 && arp_place_takes > 0 && last_place_takes > 0,
                         $sformatf("queue full %0d, ARP places taken %0d, last place taken %0d",
                                   queue_full_drops, arp_place_takes, last_place_takes));
      "ring_full": check("exercised", ring_drops >= 20 && arp_reserve_takes > 0,
                         $sformatf("ring-full drops %0d, ARP copies into the reserve %0d", ring_drops,
                                   arp_reserve_takes));
      "reset":     check("exercised", resets_done == resets_wanted, "not every reset was applied");
      default: ;
    endcase

    $display("frames %0d, visible %0d, withdrawn %0d (ECC %0d), policed %0d, queue full %0d, ring full %0d, ARP places %0d",
             frames.size(), visible_total, withdrawn_total, ecc_withdrawn, policed_total, queue_full_drops,
             ring_drops, arp_place_takes);
    $display("ARP copies into the ring's reserve %0d", arp_reserve_takes);
    $display("refunds: partial %0d, whole %0d, capped %0d, beside a charge %0d", refunds_partial, refunds_whole,
             refunds_capped, refunds_charged);
    $display("window reads %0d (during a copy %0d, past the end %0d, past the end during a copy %0d, none visible %0d), resets %0d, cycles %0d",
             window_reads, window_copying, window_past, window_past_copying, window_none, resets_done, cycle);
    foreach (check_count[name])
      $display("check %-20s %6d evaluations, %0d failed", name, check_count[name],
               fail_count.exists(name) ? fail_count[name] : 0);
    if (failures == 0)
      $display("RESULT test %s seed %0d: PASS", test, seed);
    else
      $display("RESULT test %s seed %0d: FAIL (%0d)", test, seed, failures);
    $finish;
  end

endmodule
