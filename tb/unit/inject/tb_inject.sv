// Inject path against a host model, a free list, store write and link ports and a crossbar sink.
`timescale 1ns / 100ps

module tb_inject;
  import router_pkg::*;

  localparam int RING_WORDS = INJECT_RING_WORDS;
  localparam int DONE_DELAY = 3;          // write_ready to write_done in the store, at least
  localparam int HOST_WAIT  = 200000;     // longest wait of the host for room

  // TEST CONTROL
  string  plant;
  int     errors;
  int     failures[string];
  int     evaluations[string];
  longint cycle;
  int     reset_cycles;
  bit     stuck;                          // the host gave up waiting once, and waits no more
  bit     core_clk;
  bit     core_reset;

  always #6.4 core_clk = !core_clk;

  function automatic void check(input string name, input bit good, input string text);
    evaluations[name]++;
    if (!good) begin
      errors++;
      failures[name]++;
      if (failures[name] <= 5)
        $display("FAIL [%s] cycle %0d: %s", name, cycle, text);
    end
  endfunction

  // DUT SIGNALS
  logic                  inject_window_write;
  logic [9:0]            inject_window_index;
  logic [31:0]           inject_window_data;
  logic                  inject_descriptor_write;
  logic [16:0]           inject_descriptor;
  logic                  host_path_reset_seen;
  logic                  inject_refused;
  logic [10:0]           inject_room;
  logic [2:0]            inject_waiting;
  logic [NUM_PORTS-1:0]  injected, inject_refused_port;
  logic                  host_admit_request, host_admit_done, host_admit_ok;
  logic [4:0]            host_admit_count;
  logic                  host_alloc_valid, host_alloc_ready;
  logic [CHUNK_W-1:0]    alloc_chunk;
  logic                  host_write_valid, host_write_ready, host_write_word, host_write_partial, host_write_done;
  logic [CHUNK_W-1:0]    host_write_chunk;
  logic [WORD_W-1:0]     host_write_data;
  logic [4:0]            host_write_bytes;
  logic                  host_link_valid, host_link_ready;
  logic [CHUNK_W-1:0]    host_link_chunk;
  link_entry_t           host_link_entry;
  logic                  host_desc_valid, host_desc_ready;
  descriptor_t           host_desc;
  logic [PORT_W-1:0]     host_desc_port;

  inject_path dut (.*);

  // KNOBS
  int refuse_percent;          // admission answers refused
  int admit_delay;             // most cycles to an admission answer
  int alloc_delay;
  int write_busy;              // percent of cycles without a grant
  int link_busy;
  int desc_busy;
  int host_gap;                // most idle cycles between window writes

  // FRAMES
  class Frame;
    int           id;
    int           length;
    int           port;
    bit           high;
    byte unsigned bytes[];
    bit           refused;
    int           words;       // ring words
    int           chunks[$];
    bit           delivered;
  endclass

  Frame accepted[$];           // in descriptor order, not yet delivered
  int   next_id;
  int   delivered_count, refused_count;
  int   injected_seen [NUM_PORTS];
  int   injected_want [NUM_PORTS];
  int   refused_seen [NUM_PORTS];
  int   refused_want [NUM_PORTS];
  int   host_next_index;       // window words written in order since the last write of word 0
  bit   host_broken;           // a write out of that order or past the window

  // STORE MODEL
  logic [WORD_W-1:0] store_data [NUM_CHUNKS][2];
  bit                store_written [NUM_CHUNKS][2];
  bit                store_partial [NUM_CHUNKS][2];
  int                store_bytes [NUM_CHUNKS][2];
  link_entry_t       links [NUM_CHUNKS];
  bit                link_written [NUM_CHUNKS];
  bit                chunk_used [NUM_CHUNKS];
  int                pool[$];
  int                admitted;            // chunks admitted and not yet allocated
  int                frame_allocs;        // chunks allocated since the last admission
  int                frame_admit_count;
  longint            done_due[$];
  int                writes_open;         // write_ready seen, write_done not yet
  bit                last_link_seen;
  int                chain_head;
  int                chunks_held;         // allocated since the last descriptor taken

  // HANDSHAKE MODELS
  int  admit_wait, alloc_wait;
  bit  write_hold_valid, link_hold_valid, desc_hold_valid;
  logic [CHUNK_W+1+WORD_W+1+5-1:0] write_held;
  logic [CHUNK_W+LINK_W-1:0]        link_held;
  logic [$bits(descriptor_t)+PORT_W-1:0] desc_held;

  function automatic int expected_chunks(input int length);
    return (length + 4 + 63) / 64;
  endfunction

  function automatic bit holds_chunk(input Frame frame, input int chunk);
    foreach (frame.chunks[i])
      if (frame.chunks[i] == chunk)
        return 1'b1;
    return 1'b0;
  endfunction

  // Chain of a delivered descriptor against the frame it belongs to.
  task automatic check_chain(input Frame frame, input int head);
    int chunk = head;
    int total = frame.length + 4;
    int words = (total + 31) / 32;
    for (int k = 0; k < words; k++) begin
      int w = k % 2;
      int count = k == words - 1 ? total - 32 * k : 32;
      bit data_ok = 1;
      if (k > 0 && w == 0) begin
        check("link_next", link_written[chunk] && !links[chunk].last,
              $sformatf("frame %0d chunk %0d: link %h, word %0d follows", frame.id, chunk, links[chunk], k));
        if (!link_written[chunk] || links[chunk].last)
          return;
        chunk = int'(links[chunk].rest[CHUNK_W-1:0]);
      end
      check("word_written", store_written[chunk][w], $sformatf("frame %0d word %0d never written", frame.id, k));
      for (int b = 0; b < 32; b++) begin
        byte unsigned want = 32 * k + b < frame.length ? frame.bytes[32 * k + b] : 8'd0;
        if (store_data[chunk][w][8 * b +: 8] !== want)
          data_ok = 0;
      end
      check("word_data", data_ok, $sformatf("frame %0d (%0d bytes) word %0d: %h", frame.id, frame.length, k,
                                            store_data[chunk][w]));
      check("word_partial", store_partial[chunk][w] == (count < 32)
                            && (count == 32 || store_bytes[chunk][w] == count - 1),
            $sformatf("frame %0d word %0d of %0d bytes: partial %0d, bytes less one %0d", frame.id, k, count,
                      store_partial[chunk][w], store_bytes[chunk][w]));
    end
    check("link_last", link_written[chunk] && links[chunk] == link_last(4'(STATUS_GOOD), 6'((total - 1) % 64)),
          $sformatf("frame %0d (%0d bytes) last chunk %0d: link %h", frame.id, frame.length, chunk, links[chunk]));
    check("chunk_count", frame.chunks.size() == expected_chunks(frame.length),
          $sformatf("frame %0d of %0d bytes took %0d chunks", frame.id, frame.length, frame.chunks.size()));
  endtask

  // EDGE
  // Outputs are sampled just before the edge and the models drive their
  // answers for the next cycle after it.
  always @(posedge core_clk) begin
    cycle++;
    if (core_reset) begin
      host_admit_done  <= 1'b0;
      host_alloc_ready <= 1'b0;
      host_write_ready <= 1'b0;
      host_write_done  <= 1'b0;
      host_link_ready  <= 1'b0;
      host_desc_ready  <= 1'b0;
      reset_cycles++;
    end
    // The outputs are flops, so they are quiet from the second reset cycle.
    if (core_reset && reset_cycles > 1) begin
      check("reset", !host_admit_request && !host_alloc_valid && !host_write_valid && !host_link_valid
                     && !host_desc_valid && !inject_refused && injected == '0,
            "a request during the core reset");
    end else if (!core_reset) begin
      reset_cycles = 0;
      step_admission();
      step_allocation();
      step_writes();
      step_links();
      step_descriptors();
      step_counters();
    end
  end

  task automatic step_admission();
    host_admit_done <= 1'b0;
    host_admit_ok   <= 1'b0;
    check("one_frame", !host_admit_request || chunks_held == 0,
          $sformatf("admission asked with %0d chunks of a frame whose descriptor is not taken", chunks_held));
    if (host_admit_request && !host_admit_done) begin
      if (admit_wait < 0)
        admit_wait = $urandom_range(0, admit_delay);
      if (admit_wait == 0) begin
        bit ok = $urandom_range(0, 99) >= refuse_percent;
        Frame frame = accepted.size() > 0 ? accepted[0] : null;
        check("admit_count", frame != null && int'(host_admit_count) == expected_chunks(frame.length),
              $sformatf("admission of %0d chunks for frame %0d of %0d bytes", host_admit_count,
                        frame != null ? frame.id : -1, frame != null ? frame.length : -1));
        check("admit_count", admitted == 0, $sformatf("admission with %0d chunks still admitted", admitted));
        host_admit_done <= 1'b1;
        host_admit_ok   <= ok;
        if (ok) begin
          admitted = host_admit_count;
          frame_admit_count = host_admit_count;
          frame_allocs = 0;
        end
        admit_wait = -1;
      end else
        admit_wait--;
    end
  endtask

  task automatic step_allocation();
    host_alloc_ready <= 1'b0;
    if (host_alloc_valid && !host_alloc_ready) begin
      if (alloc_wait < 0)
        alloc_wait = $urandom_range(0, alloc_delay);
      if (alloc_wait == 0) begin
        int slot = $urandom_range(0, pool.size() - 1);
        int chunk = pool[slot];
        check("chunk_count", admitted > 0, "allocation beyond the admitted chunks");
        admitted--;
        frame_allocs++;
        chunks_held++;
        pool.delete(slot);
        chunk_used[chunk] = 1;
        store_written[chunk] = '{0, 0};
        link_written[chunk] = 0;
        store_data[chunk][0] = {8{32'hDEAD_BEEF}};
        store_data[chunk][1] = {8{32'hDEAD_BEEF}};
        if (accepted.size() > 0)
          accepted[0].chunks.push_back(chunk);
        host_alloc_ready <= 1'b1;
        alloc_chunk      <= 12'(chunk);
        alloc_wait = -1;
      end else begin
        alloc_wait--;
        alloc_chunk <= 12'($urandom);
      end
    end else
      alloc_chunk <= 12'($urandom);
  endtask

  task automatic step_writes();
    logic [CHUNK_W+1+WORD_W+1+5-1:0] now = {host_write_chunk, host_write_word, host_write_data, host_write_partial,
                                           host_write_bytes};
    host_write_done <= 1'b0;
    if (done_due.size() > 0 && done_due[0] == cycle + 1) begin
      void'(done_due.pop_front());
      host_write_done <= 1'b1;
    end
    if (host_write_done)
      writes_open--;
    if (write_hold_valid)
      check("hold", host_write_valid && now == write_held, "write request changed before host_write_ready");
    write_hold_valid = 0;
    if (host_write_valid && host_write_ready) begin
      int chunk = host_write_chunk;
      check("chunk_owner", chunk_used[chunk] && accepted.size() > 0 && holds_chunk(accepted[0], chunk),
            $sformatf("write to chunk %0d the frame does not hold", chunk));
      store_data[chunk][host_write_word]    = host_write_data;
      store_written[chunk][host_write_word] = 1;
      store_partial[chunk][host_write_word] = host_write_partial;
      store_bytes[chunk][host_write_word]   = host_write_bytes;
      writes_open++;
      // A late done makes a link or descriptor that does not wait for it
      // visible to the checks.
      begin
        longint due = cycle + DONE_DELAY + $urandom_range(0, 4);
        if (done_due.size() > 0 && done_due[$] >= due)
          due = done_due[$] + 1;
        done_due.push_back(due);
      end
    end
    host_write_ready <= 1'b0;
    if (host_write_valid && !host_write_ready) begin
      write_hold_valid = 1;
      write_held = now;
      host_write_ready <= $urandom_range(0, 99) >= write_busy;
    end
  endtask

  task automatic step_links();
    logic [CHUNK_W+LINK_W-1:0] now = {host_link_chunk, host_link_entry};
    if (link_hold_valid)
      check("hold", host_link_valid && now == link_held, "link request changed before host_link_ready");
    link_hold_valid = 0;
    if (host_link_valid && host_link_ready) begin
      int chunk = host_link_chunk;
      check("chunk_owner", chunk_used[chunk], $sformatf("link of chunk %0d, which is not allocated", chunk));
      links[chunk] = host_link_entry;
      link_written[chunk] = 1;
      if (host_link_entry.last) begin
        // Every word must be in the buffer before the chain is complete.
        check("link_after_words", writes_open == 0 && done_due.size() == 0,
              $sformatf("last link of chunk %0d with %0d words not done", chunk, writes_open));
        last_link_seen = 1;
      end
    end
    host_link_ready <= 1'b0;
    if (host_link_valid && !host_link_ready) begin
      link_hold_valid = 1;
      link_held = now;
      host_link_ready <= $urandom_range(0, 99) >= link_busy;
    end
  endtask

  task automatic step_descriptors();
    logic [$bits(descriptor_t)+PORT_W-1:0] now = {host_desc, host_desc_port};
    if (desc_hold_valid)
      check("hold", host_desc_valid && now == desc_held, "descriptor changed before host_desc_ready");
    desc_hold_valid = 0;
    if (host_desc_valid && host_desc_ready) begin
      Frame frame = accepted.size() > 0 ? accepted.pop_front() : null;
      check("order", frame != null, "descriptor with no frame accepted");
      if (frame != null) begin
        check("link_after_words", last_link_seen, $sformatf("frame %0d sent before its last link", frame.id));
        check("descriptor", host_desc.raw && int'(host_desc.head) == frame.chunks[0]
                            && host_desc.high_class == frame.high && host_desc.ingress == '0
                            && host_desc.tag == '0 && host_desc.nexthop == '0 && !host_desc.bank
                            && int'(host_desc_port) == frame.port,
              $sformatf("frame %0d (port %0d class %0d head %0d): descriptor %h port %0d", frame.id, frame.port,
                        frame.high, frame.chunks[0], host_desc, host_desc_port));
        check("chunk_count", frame_allocs == frame_admit_count && admitted == 0,
              $sformatf("frame %0d: %0d chunks allocated of %0d admitted", frame.id, frame_allocs,
                        frame_admit_count));
        check_chain(frame, int'(host_desc.head));
        injected_want[frame.port]++;
        frame.delivered = 1;
        delivered_count++;
        // The egress would free the chain later, the model at once.
        foreach (frame.chunks[i]) begin
          chunk_used[frame.chunks[i]] = 0;
          pool.push_back(frame.chunks[i]);
        end
      end
      last_link_seen = 0;
      chunks_held = 0;
    end
    host_desc_ready <= 1'b0;
    if (host_desc_valid && !host_desc_ready) begin
      desc_hold_valid = 1;
      desc_held = now;
      host_desc_ready <= $urandom_range(0, 99) >= desc_busy;
    end
  endtask

  task automatic step_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (injected[p])
        injected_seen[p]++;
      if (inject_refused_port[p])
        refused_seen[p]++;
    end
    check("refused_count", $countones(inject_refused_port) <= 1 && (inject_refused_port != '0) == inject_refused,
          $sformatf("refusal pulse %0d with port pulses %h", inject_refused, inject_refused_port));
  endtask

  // HOST MODEL
  // The host reads INJECT_ROOM and INJECT_ROOM's waiting count before it
  // writes a frame, as a driver would, then writes the words and the
  // descriptor and sees the refusal bit.
  // Each window write of word 0 starts the frame's words again.
  task automatic host_write(input int index, input logic [31:0] data);
    if (index == 0) begin
      host_next_index = 1;
      host_broken     = 0;
    end else if (index == host_next_index && index < (INJECT_MAX_BYTES + 3) / 4)
      host_next_index++;
    else
      host_broken = 1;
    @(negedge core_clk);
    inject_window_write = 1'b1;
    inject_window_index = 10'(index);
    inject_window_data  = data;
    @(negedge core_clk);
    inject_window_write = 1'b0;
    repeat ($urandom_range(0, host_gap)) @(negedge core_clk);
  endtask

  function automatic Frame make_frame(input int length, input int port, input bit high);
    Frame frame = new;
    frame.id     = next_id++;
    frame.length = length;
    frame.port   = port;
    frame.high   = high;
    frame.words  = (length + 3) / 4;
    frame.bytes  = new[length];
    foreach (frame.bytes[i])
      frame.bytes[i] = 8'($urandom);
    return frame;
  endfunction

  // Writes the frame's words, the pad bytes of its last word at random, and
  // then its descriptor. want_refused: -1 no expectation, else the outcome.
  task automatic host_inject(input Frame frame, input int want_refused = -1, input bit wait_room = 1);
    if (wait_room) begin
      int waited = 0;
      while ((int'(inject_room) < frame.words || inject_waiting == 3'd4) && waited < HOST_WAIT && !stuck) begin
        @(negedge core_clk);
        waited++;
      end
      stuck = stuck || waited >= HOST_WAIT;
      check("completion", waited < HOST_WAIT, $sformatf("no room for frame %0d of %0d words: room %0d, %0d waiting",
                                                         frame.id, frame.words, inject_room, inject_waiting));
    end
    for (int i = 0; i < frame.words && i < RING_WORDS; i++)
      host_write(i, frame_word(frame, i));
    host_offer(frame, want_refused);
  endtask

  function automatic logic [31:0] frame_word(input Frame frame, input int index);
    logic [31:0] word = $urandom;
    for (int b = 0; b < 4; b++)
      if (4 * index + b < frame.length)
        word[31 - 8 * b -: 8] = frame.bytes[4 * index + b];
    return word;
  endfunction

  // Writes the descriptor of a frame whose words are written.
  task automatic host_offer(input Frame frame, input int want_refused = -1);
    int  refusals = 0;
    bit  out_of_order = host_broken || host_next_index < frame.words;
    bit  rule_refuses = frame.length < INJECT_MIN_BYTES || frame.length > INJECT_MAX_BYTES || host_path_reset_seen
                        || out_of_order;
    host_next_index = 0;
    host_broken = 0;
    @(negedge core_clk);
    inject_descriptor_write = 1'b1;
    inject_descriptor = {frame.high, 1'b0, 3'(frame.port), 1'b0, 11'(frame.length)};
    @(negedge core_clk);
    inject_descriptor_write = 1'b0;
    // The writer may take the frame before the refusal window has passed.
    accepted.push_back(frame);
    if (inject_refused)
      refusals++;
    @(negedge core_clk);
    if (inject_refused)
      refusals++;
    repeat (2) @(negedge core_clk);
    check("refusal", refusals <= 1, $sformatf("frame %0d refused %0d times", frame.id, refusals));
    frame.refused = refusals != 0;
    if (rule_refuses)
      check("refusal", frame.refused, $sformatf("frame %0d of %0d bytes%s accepted", frame.id, frame.length,
                                                 host_path_reset_seen ? " with the reset bit set"
                                                 : out_of_order ? " with its words out of order" : ""));
    if (want_refused >= 0)
      check("refusal", frame.refused == want_refused,
            $sformatf("frame %0d of %0d bytes %s, room %0d, waiting %0d", frame.id, frame.length,
                      frame.refused ? "refused" : "accepted", inject_room, inject_waiting));
    if (frame.refused) begin
      refused_want[frame.port]++;
      refused_count++;
      check("refusal", accepted.size() > 0 && accepted[$] == frame && frame.chunks.size() == 0,
            $sformatf("refused frame %0d was taken by the writer", frame.id));
      void'(accepted.pop_back());
    end
  endtask

  task automatic wait_delivered(input int limit);
    int waited = 0;
    while (accepted.size() > 0 && waited < limit && !stuck) begin
      @(negedge core_clk);
      waited++;
    end
    check("completion", accepted.size() == 0, $sformatf("%0d frames not delivered after %0d cycles",
                                                        accepted.size(), limit));
    stuck = stuck || accepted.size() > 0;
    repeat (10) @(negedge core_clk);
    check("room", inject_room == 11'(RING_WORDS) && inject_waiting == '0,
          $sformatf("idle with room %0d and %0d waiting", inject_room, inject_waiting));
  endtask

  task automatic clear_models();
    pool.delete();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      pool.push_back(c);
      chunk_used[c] = 0;
      link_written[c] = 0;
      store_written[c] = '{0, 0};
    end
    accepted.delete();
    done_due.delete();
    admitted = 0;
    chunks_held = 0;
    host_next_index = 0;
    host_broken = 0;
    writes_open = 0;
    last_link_seen = 0;
    admit_wait = -1;
    alloc_wait = -1;
    write_hold_valid = 0;
    link_hold_valid = 0;
    desc_hold_valid = 0;
  endtask

  task automatic set_pace(input int refuse, input int busy);
    refuse_percent = refuse;
    admit_delay = 4;
    alloc_delay = 5;
    write_busy = busy;
    link_busy = busy;
    desc_busy = busy;
  endtask

  // SCENARIOS
  task automatic scenario_lengths();
    int lengths[] = '{59, 60, 61, 63, 64, 92, 95, 96, 124, 125, 128, 1514, 1515, 1516, 1517, 1518, 1519, 0, 2047};
    foreach (lengths[i])
      host_inject(make_frame(lengths[i], i % NUM_PORTS, 1'(i % 2)),
                  lengths[i] < INJECT_MIN_BYTES || lengths[i] > INJECT_MAX_BYTES);
    wait_delivered(100000);
  endtask

  task automatic scenario_random(input int frames);
    for (int n = 0; n < frames; n++) begin
      int length = $urandom_range(0, 3) == 0 ? (n % 2 ? 60 : 1518) : $urandom_range(60, 1518);
      if (n % 50 == 25)
        set_pace($urandom_range(0, 80), $urandom_range(0, 90));
      host_gap = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 4);
      host_inject(make_frame(length, $urandom_range(0, NUM_PORTS - 1), 1'($urandom)), 0);
    end
    wait_delivered(400000);
  endtask

  task automatic wait_admission();
    int waited = 0;
    while (!host_admit_request && waited < 10000) begin
      @(negedge core_clk);
      waited++;
    end
    check("completion", host_admit_request, "the writer took no frame");
  endtask

  // The writer is held in admission while the ring and the FIFO fill.
  task automatic scenario_room();
    Frame first;
    refuse_percent = 100;
    first = make_frame(1518, 1, 0);
    host_inject(first, 0);
    wait_admission();
    host_inject(make_frame(1518, 2, 1), 0);
    check("room", inject_room == 11'(RING_WORDS - 760) && inject_waiting == 3'd1,
          $sformatf("room %0d and %0d waiting after two frames of 380 words", inject_room, inject_waiting));
    host_inject(make_frame(1518, 3, 0), 1, 0);
    host_inject(make_frame(996, 4, 0), 0, 0);
    check("room", inject_room == 11'd15, $sformatf("room %0d, want 15", inject_room));
    host_inject(make_frame(61, 5, 1), 1, 0);
    host_inject(make_frame(60, 5, 1), 0, 0);
    check("room", inject_room == 11'd0, $sformatf("room %0d, want 0", inject_room));

    // Window words past the room wrap onto the first frame and must be lost.
    for (int i = 0; i < 40; i++)
      host_write(i, 32'hA5A5_A5A5);

    refuse_percent = 20;
    wait_delivered(100000);

    // The lost words leave the run broken, so a descriptor now is refused,
    // and the frame written again from word 0 in order is accepted.
    host_offer(make_frame(60, 6, 0), 1);
    host_inject(make_frame(60, 6, 0), 0);

    // FIFO FULL
    refuse_percent = 100;
    host_inject(make_frame(60, 6, 0), 0);
    wait_admission();
    for (int n = 0; n < 4; n++)
      host_inject(make_frame(64 + n, n, 1'(n)), 0);
    check("room", inject_waiting == 3'd4, $sformatf("%0d waiting, want 4", inject_waiting));
    host_inject(make_frame(100, 7, 1), 1, 0);
    refuse_percent = 20;
    wait_delivered(100000);

    // RESET STATUS BIT
    host_path_reset_seen = 1'b1;
    host_inject(make_frame(200, 3, 0), 1);
    host_path_reset_seen = 1'b0;
    host_inject(make_frame(200, 3, 0), 0);
    wait_delivered(100000);
  endtask

  // The host rewrites word 3 of its next frame in every cycle while the
  // writer copies the frame before, whose last buffer word ends within a few
  // ring words of it, so a ring read past that frame meets the write.
  task automatic scenario_collision();
    set_pace(0, 30);
    for (int n = 0; n < 24; n++) begin
      host_inject(make_frame(60 + 5 * n, n % NUM_PORTS, 1'(n)), 0);
      @(negedge core_clk);
      inject_window_write = 1'b1;
      inject_window_index = 10'd3;
      for (int waited = 0; accepted.size() > 0 && waited < 100000; waited++) begin
        inject_window_data = $urandom;
        @(negedge core_clk);
      end
      inject_window_write = 1'b0;
      host_broken = 1;
      host_offer(make_frame(60, n % NUM_PORTS, 0), 1);
    end
    wait_delivered(100000);
  endtask

  // WORD RUNS
  // Each broken run is followed by a descriptor that must be refused, and
  // the next frame written from word 0 must be accepted.
  task automatic stale_offer(input Frame frame, input bit want_refused, input string text, input string name = "stale");
    host_offer(frame, -1);
    check(name, frame.refused == want_refused, $sformatf("frame %0d of %0d bytes %s: %s", frame.id, frame.length,
                                                          frame.refused ? "refused" : "accepted", text));
  endtask

  task automatic stale_frame(input Frame frame, input string text, input string name = "stale");
    for (int i = 0; i < frame.words; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(frame, 0, text, name);
  endtask

  task automatic scenario_stale();
    Frame frame;
    set_pace(20, 30);

    // GAP
    frame = make_frame(100, 1, 0);
    for (int i = 0; i <= frame.words; i++)
      if (i != 7)
        host_write(i, frame_word(frame, i));
    stale_offer(frame, 1, "word 7 missing, word 25 written instead");
    stale_frame(make_frame(100, 1, 0), "written in order after a refused run");

    // REPEAT
    frame = make_frame(120, 2, 1);
    for (int i = 0; i < frame.words; i++) begin
      host_write(i, frame_word(frame, i));
      if (i == 10)
        host_write(i, frame_word(frame, i));
    end
    stale_offer(frame, 1, "word 10 written twice");
    stale_frame(make_frame(120, 2, 1), "written in order after a refused run");

    // OUT OF ORDER
    frame = make_frame(200, 3, 0);
    for (int i = 0; i < frame.words; i++)
      host_write(i == 5 ? 6 : i == 6 ? 5 : i, frame_word(frame, i == 5 ? 6 : i == 6 ? 5 : i));
    stale_offer(frame, 1, "words 5 and 6 swapped");
    stale_frame(make_frame(200, 3, 0), "written in order after a refused run");

    // CUT SHORT
    frame = make_frame(400, 4, 1);
    for (int i = 0; i < frame.words - 30; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(frame, 1, "burst ended 30 words early");
    stale_frame(make_frame(400, 4, 1), "written in order after a refused run");
    wait_delivered(100000);

    // PAST THE ROOM
    // Two frames held in admission leave a room of 264 words. The run goes on
    // in order to word 264, which is lost, so the 60-byte frame before it is
    // refused although its own 15 words are all in.
    refuse_percent = 100;
    host_inject(make_frame(1518, 5, 0), 0);
    wait_admission();
    host_inject(make_frame(1518, 6, 1), 0);
    check("room", inject_room == 11'd264, $sformatf("room %0d, want 264", inject_room));
    frame = make_frame(60, 7, 0);
    for (int i = 0; i <= 264; i++)
      host_write(i, frame_word(frame, i));
    host_broken = 1;
    stale_offer(frame, 1, "word 264 lost past the room");
    stale_frame(make_frame(60, 7, 0), "written in order after the lost word");
    refuse_percent = 20;
    wait_delivered(100000);

    // RUN GOES ON PAST A DESCRIPTOR
    // A refused descriptor ends the run, so words written on after it
    // without word 0 are refused.
    frame = make_frame(100, 2, 0);
    for (int i = 0; i < 10; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(make_frame(1519, 2, 0), 1, "1519 bytes");
    for (int i = 10; i < frame.words; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(frame, 1, "words 10 on written after a refused descriptor");
    stale_frame(make_frame(100, 2, 0), "written in order after a refused run");

    // RUN GOES ON PAST A CORE RESET
    frame = make_frame(100, 3, 1);
    for (int i = 0; i < 10; i++)
      host_write(i, frame_word(frame, i));
    core_reset = 1'b1;
    repeat (4) @(negedge core_clk);
    clear_models();
    core_reset = 1'b0;
    for (int i = 10; i < frame.words; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(frame, 1, "words 10 on written after a core reset");
    wait_delivered(100000);

    // CORE RESET
    // A run cut by a core reset counts for nothing after it.
    for (int i = 0; i < 10; i++)
      host_write(i, $urandom);
    core_reset = 1'b1;
    repeat (4) @(negedge core_clk);
    clear_models();
    core_reset = 1'b0;
    stale_frame(make_frame(64, 0, 1), "written in order after a core reset");
    wait_delivered(100000);
  endtask

  // WORD 0 RESTARTS
  // Words of an earlier run are junk, so an accepted frame that kept any of
  // them fails the delivery checks.
  task automatic junk_words(input int first, input int last);
    for (int i = first; i <= last; i++)
      host_write(i, $urandom);
  endtask

  task automatic scenario_restart();
    Frame frame;
    set_pace(20, 30);

    // DISCARDED WORD, THEN WORD 0
    host_write(380, $urandom);
    stale_frame(make_frame(183, 6, 0), "written from word 0 after a write of word 380", "restart");
    host_write(1023, $urandom);
    stale_frame(make_frame(240, 2, 1), "written from word 0 after a write of word 1023", "restart");
    junk_words(0, 5);
    host_write(380, $urandom);
    stale_frame(make_frame(183, 6, 0), "written from word 0 after words 0 to 5 and word 380", "restart");

    // GAP, THEN WORD 0
    frame = make_frame(300, 5, 1);
    for (int i = 0; i < frame.words; i++)
      if (i != 30)
        host_write(i, $urandom);
    stale_frame(frame, "written again from word 0 after a run without word 30", "restart");

    // REPEAT WITHOUT WORD 0
    frame = make_frame(160, 3, 0);
    for (int i = 0; i <= 20; i++)
      host_write(i, frame_word(frame, i));
    host_write(7, frame_word(frame, 7));
    for (int i = 21; i < frame.words; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(frame, 1, "words 0 to 20, word 7 again, then words 21 on", "restart");

    // WORD 0 AGAIN, RUN CUT SHORT
    frame = make_frame(300, 4, 0);
    for (int i = 0; i < frame.words; i++)
      host_write(i, frame_word(frame, i));
    for (int i = 0; i <= 40; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(frame, 1, "all 75 words, then words 0 to 40 again", "restart");
    stale_frame(make_frame(300, 4, 0), "written in order after a refused run", "restart");
    wait_delivered(100000);

    // WORD 0 DISCARDED
    // Frames held in admission fill the ring, so word 0 is lost at room 0.
    // The words after it land once the ring has drained, and must not make a
    // run.
    refuse_percent = 100;
    host_inject(make_frame(1518, 0, 0), 0);
    wait_admission();
    host_inject(make_frame(1518, 1, 1), 0);
    host_inject(make_frame(996, 2, 0), 0, 0);
    host_inject(make_frame(60, 3, 1), 0, 0);
    check("room", inject_room == 11'd0, $sformatf("room %0d, want 0", inject_room));
    frame = make_frame(100, 7, 1);
    host_write(0, frame_word(frame, 0));
    host_broken = 1;
    refuse_percent = 20;
    wait_delivered(100000);
    for (int i = 1; i < frame.words; i++)
      host_write(i, frame_word(frame, i));
    stale_offer(frame, 1, "word 0 lost at room 0, words 1 on written after the ring drained", "restart");
    stale_frame(make_frame(100, 7, 1), "written in order after the lost word 0", "restart");
    wait_delivered(100000);
  endtask

  // A core reset in the middle of a copy, then accesses from the first
  // cycle after it.
  task automatic scenario_reset();
    Frame frame;
    set_pace(0, 60);
    for (int round = 0; round < 6; round++) begin
      int target = 2 + 7 * round;
      frame = make_frame(1518, round, 0);
      host_inject(frame, 0);
      host_inject(make_frame(300, round + 1, 1), 0, 0);
      while (frame.chunks.size() * 2 < target)
        @(negedge core_clk);
      repeat (round) @(negedge core_clk);
      core_reset = 1'b1;
      repeat (4) @(negedge core_clk);
      clear_models();
      core_reset = 1'b0;
      check("reset", inject_room == 11'(RING_WORDS) && inject_waiting == '0,
            $sformatf("after the reset: room %0d and %0d waiting", inject_room, inject_waiting));
      repeat (round % 2 ? 20 : 0) begin
        @(negedge core_clk);
        check("reset", !host_admit_request && !host_alloc_valid && !host_write_valid && !host_link_valid
                       && !host_desc_valid, "a request after the reset with no descriptor");
      end
      host_gap = 0;
      host_inject(make_frame(60 + 97 * round, round, 1'(round)), 0, 0);
      wait_delivered(100000);
    end
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    $display("test %s%s", test, plant != "" ? {" with planted fault ", plant} : "");
    inject_window_write = 1'b0;
    inject_window_index = '0;
    inject_window_data = '0;
    inject_descriptor_write = 1'b0;
    inject_descriptor = '0;
    host_path_reset_seen = 1'b0;
    host_admit_done = 1'b0;
    host_admit_ok = 1'b0;
    host_alloc_ready = 1'b0;
    alloc_chunk = '0;
    host_write_ready = 1'b0;
    host_write_done = 1'b0;
    host_link_ready = 1'b0;
    host_desc_ready = 1'b0;
    host_gap = 2;
    next_id = 1;
    set_pace(20, 40);
    clear_models();
    core_reset = 1'b1;
    repeat (5) @(negedge core_clk);
    core_reset = 1'b0;

    if (test == "all" || test == "lengths")
      scenario_lengths();
    if (test == "all" || test == "room")
      scenario_room();
    if (test == "all" || test == "random")
      scenario_random(300);
    if (test == "all" || test == "reset")
      scenario_reset();
    if (test == "all" || test == "collision")
      scenario_collision();
    if (test == "all" || test == "stale")
      scenario_stale();
    if (test == "all" || test == "restart")
      scenario_restart();

    for (int p = 0; p < NUM_PORTS; p++) begin
      check("injected_count", injected_seen[p] == injected_want[p],
            $sformatf("port %0d: %0d CNT_INJECTED pulses for %0d frames", p, injected_seen[p], injected_want[p]));
      check("refused_count", refused_seen[p] == refused_want[p],
            $sformatf("port %0d: %0d CNT_INJECT_REFUSED pulses for %0d refusals", p, refused_seen[p],
                      refused_want[p]));
    end
    check("ram_collision", ram_check_pkg::collisions == 0,
          $sformatf("%0d block RAM collisions", ram_check_pkg::collisions));
    $display("%0d frames delivered, %0d refused", delivered_count, refused_count);
    foreach (evaluations[name])
      $display("check %-20s evaluated %8d failed %6d", name, evaluations[name],
               failures.exists(name) ? failures[name] : 0);
    if (plant != "")
      foreach (failures[name])
        $display("planted fault caught by %s", name);
    $display("RESULT %s %s errors %0d cycles %0d", test, errors == 0 ? "PASS" : "FAIL", errors, cycle);
    $finish;
  end

endmodule
