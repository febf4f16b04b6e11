// Eight chunk writers, the free list and the chunk store run with the buffer exhausted and refilled.
module tb_exhaustion;
  import router_pkg::*;

  localparam int W          = NUM_PORTS;
  localparam int R          = NUM_READERS;
  localparam int SOURCES    = 2 * NUM_PORTS;
  localparam int FIFO_DEPTH = 512;
  localparam int CROSSING   = 3;       // cycles from an RX FIFO write to the writer seeing the entry
  localparam int BYTE_UNITS = 5;       // a byte on the wire takes 5/8 of a core cycle
  localparam int HISTORY    = 16;
  // Free list timing: an admission is answered the cycle after its decision,
  // and a release reaches the counts RELEASE_LAG cycles after its pulse.
  localparam int ANSWER_LAG  = 1;
  localparam int RELEASE_LAG = 3;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  int   cycle = 0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // BENCH OUTPUTS
  logic [W-1:0]                 fifo_valid = '0;
  fifo_entry_t [W-1:0]          fifo_entry = '0;
  logic [W-1:0]                 head_ready = '1;
  logic [W-1:0]                 egress_valid = '0;
  logic [W-1:0]                 egress_link = '0;
  logic [W-1:0]                 egress_word = '0;
  logic [W-1:0]                 egress_first = '0;
  logic [W-1:0][CHUNK_W-1:0]    egress_chunk = '0;
  logic [W-1:0]                 free_valid = '0;
  logic [W-1:0][CHUNK_W-1:0]    free_chunk = '0;
  logic [SOURCES-1:0]           drop_valid = '0;
  logic [SOURCES-1:0][CHUNK_W-1:0] drop_head = '0;

  // WRITERS
  logic [W-1:0]                 fifo_ready;
  logic [W-1:0]                 admit_request, admit_done, admit_ok;
  logic [W-1:0]                 alloc_valid, alloc_ready;
  logic [CHUNK_W-1:0]           alloc_chunk;
  logic [W-1:0]                 release_valid;
  logic [W-1:0][4:0]            release_count;
  logic [W-1:0]                 start_valid;
  logic [W-1:0][CHUNK_W-1:0]    start_chunk;
  logic [W-1:0][TAG_W-1:0]      start_tag;
  logic [W-1:0]                 write_valid, write_ready, write_word, write_partial, write_done;
  logic [W-1:0][4:0]            write_bytes;
  logic [W-1:0][CHUNK_W-1:0]    write_chunk, link_chunk;
  logic [W-1:0][WORD_W-1:0]     write_data;
  logic [W-1:0]                 link_valid, link_ready;
  link_entry_t [W-1:0]          link_entry;
  logic [W-1:0]                 head_valid;
  fifo_entry_t [W-1:0]          head_entry;
  logic [W-1:0][CHUNK_W-1:0]    head_chunk;
  logic [W-1:0][TAG_W-1:0]      head_tag;
  logic [W-1:0][PORT_COUNTERS-1:0] counter_pulse;
  logic [W-1:0][10:0]           counter_bytes;

  for (genvar p = 0; p < W; p++) begin : ports
    /* verilator lint_off PINCONNECTEMPTY */
    chunk_writer writer (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .read_valid    (fifo_valid[p]),
      .read_ready    (fifo_ready[p]),
      .read_entry    (fifo_entry[p]),
      .admit_request (admit_request[p]),
      .admit_done    (admit_done[p]),
      .admit_ok      (admit_ok[p]),
      .alloc_valid   (alloc_valid[p]),
      .alloc_ready   (alloc_ready[p]),
      .alloc_chunk   (alloc_chunk),
      .release_valid (release_valid[p]),
      .release_count (release_count[p]),
      .start_valid   (start_valid[p]),
      .start_chunk   (start_chunk[p]),
      .start_tag     (start_tag[p]),
      .write_valid   (write_valid[p]),
      .write_ready   (write_ready[p]),
      .write_chunk   (write_chunk[p]),
      .write_word    (write_word[p]),
      .write_data    (write_data[p]),
      .write_partial (write_partial[p]),
      .write_bytes   (write_bytes[p]),
      .write_done    (write_done[p]),
      .link_valid    (link_valid[p]),
      .link_ready    (link_ready[p]),
      .link_chunk    (link_chunk[p]),
      .link_entry    (link_entry[p]),
      .head_valid    (head_valid[p]),
      .head_ready    (head_ready[p]),
      .head_entry    (head_entry[p]),
      .head_chunk    (head_chunk[p]),
      .head_tag      (head_tag[p]),
      .abort_request (1'b0),
      .abort_status  (STATUS_GOOD),
      .abort_done    (),
      .counter_pulse (counter_pulse[p]),
      .counter_bytes (counter_bytes[p])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // FREE LIST AND DRAIN
  logic [W-1:0]        free_ready;
  logic [SOURCES-1:0]  drop_ready;
  logic [CHUNK_W-1:0]  free_count, reserved_count;
  logic                free_ready_all;

  logic [R-1:0]                 read_valid, read_link, read_open, read_first, read_word;
  logic [R-1:0][CHUNK_W-1:0]    read_chunk;
  logic [R-1:0]                 read_grant, read_closed, return_valid;
  logic [WORD_W-1:0]            return_data;
  link_entry_t                  return_link;
  logic                         return_ecc_fail;
  logic                         drain_valid, drain_grant, drain_return;
  logic [CHUNK_W-1:0]           drain_chunk;

  free_list free_chunks (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .host_admit_request (1'b0),
    .host_admit_count   (5'd0),
    .host_admit_done    (),
    .host_admit_ok      (),
    .host_alloc_valid   (1'b0),
    .host_alloc_ready   (),
    .punt_free_valid    (1'b0),
    .punt_free_ready    (),
    .punt_free_chunk    ('0),
    .punt_drop_valid    (1'b0),
    .punt_drop_ready    (),
    .punt_drop_head     ('0),
    .admit_request  (admit_request),
    .admit_done     (admit_done),
    .admit_ok       (admit_ok),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_chunk    (alloc_chunk),
    .release_valid  (release_valid),
    .release_count  (release_count),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_chunk     (free_chunk),
    .drop_valid     (drop_valid),
    .drop_ready     (drop_ready),
    .drop_head      (drop_head),
    .read_valid     (read_valid[DRAIN_READER]),
    .read_link      (read_link[DRAIN_READER]),
    .read_chunk     (read_chunk[DRAIN_READER]),
    .read_grant     (read_grant[DRAIN_READER]),
    .return_valid   (return_valid[DRAIN_READER]),
    .return_link    (return_link),
    .drain_valid    (drain_valid),
    .drain_chunk    (drain_chunk),
    .drain_grant    (drain_grant),
    .drain_return   (drain_return),
    .free_count     (free_count),
    .reserved_count (reserved_count),
    .free_ready_all (free_ready_all)
  );

  assign read_valid[W-1:0] = egress_valid;
  assign read_link[W-1:0]  = egress_link;
  assign read_chunk[W-1:0] = egress_chunk;
  assign read_word[W-1:0]  = egress_word;
  assign read_first[W-1:0] = egress_first;
  assign read_open         = '0;
  assign read_word[DRAIN_READER]  = 1'b0;
  assign read_first[DRAIN_READER] = 1'b0;

  // CHUNK STORE
  /* verilator lint_off PINCONNECTEMPTY */
  chunk_store store (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .host_write_valid       (1'b0),
    .host_write_ready       (),
    .host_write_chunk       ('0),
    .host_write_word        (1'b0),
    .host_write_data        ('0),
    .host_write_partial     (1'b0),
    .host_write_bytes       ('0),
    .host_write_done        (),
    .host_link_valid        (1'b0),
    .host_link_ready        (),
    .host_link_chunk        ('0),
    .host_link_entry        ('0),
    .punt_read_valid        (1'b0),
    .punt_read_link         (1'b0),
    .punt_read_chunk        ('0),
    .punt_read_word         (1'b0),
    .punt_read_grant        (),
    .punt_return_valid      (),
    .punt_return_data_valid (),
    .punt_return_link_valid (),
    .start_valid       (start_valid),
    .start_chunk       (start_chunk),
    .start_tag         (start_tag),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_chunk       (write_chunk),
    .write_word        (write_word),
    .write_data        (write_data),
    .write_partial     (write_partial),
    .write_bytes       (write_bytes),
    .write_done        (write_done),
    .link_valid        (link_valid),
    .link_ready        (link_ready),
    .link_chunk        (link_chunk),
    .link_entry        (link_entry),
    .read_valid        (read_valid),
    .read_link         (read_link),
    .read_open         (read_open),
    .read_first        (read_first),
    .read_chunk        (read_chunk),
    .read_word         (read_word),
    .read_grant        (read_grant),
    .read_closed       (read_closed),
    .fetch_valid       ('0),
    .fetch_open        ('0),
    .fetch_first       ('0),
    .fetch_chunk       ('0),
    .fetch_word        ('0),
    .fetch_ingress     ('0),
    .fetch_grant       (),
    .fetch_closed      (),
    .return_valid      (return_valid),
    .return_data_valid (),
    .return_link_valid (),
    .return_data       (return_data),
    .return_bytes      (),
    .return_link       (return_link),
    .return_ecc_fail   (return_ecc_fail),
    .drain_valid       (drain_valid),
    .drain_chunk       (drain_chunk),
    .drain_grant       (drain_grant),
    .drain_return      (drain_return),
    .progress_valid    (),
    .progress_tag      (),
    .progress_words    (),
    .ecc_inject_armed  (1'b0),
    .ecc_inject_double (1'b0),
    .ecc_inject_port   ('0),
    .ecc_inject_first  ('0),
    .ecc_inject_second ('0),
    .ecc_inject_used   (),
    .ecc_corrected     (),
    .ecc_uncorrectable ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // OPTIONS
  string test = "exhaust";
  string plant = "none";
  int    seed = 1;
  bit    in_step = 1'b0;     // every port starts its frames in the same cycle

  // CHECKS
  int failures = 0;
  int checked[string];
  int failed[string];

  function automatic void check(input string name, input bit condition, input string message);
    checked[name]++;
    if (!condition) begin
      failed[name]++;
      failures++;
      if (failed[name] <= 5)
        $display("FAIL check %s: %s (cycle %0d)", name, message, cycle);
    end
  endfunction

  // PLANTED TESTBENCH FAULTS
  // Each one is a wrong expectation that must fail the check named after it.
  function automatic bit planted(input string name);
    return plant == name;
  endfunction

  // FRAMES
  typedef enum int {FATE_READ, FATE_DROP} fate_t;

  class Frame;
    int    id;
    int    port;
    int    length;            // bytes planned
    int    written;           // bytes the MAC put into the RX FIFO
    bit    cut;               // ended by an RX FIFO overflow
    bit    lost;              // not written at all
    fate_t fate;
    int    reader;
    int    admitted = -1;     // -1 not yet decided
    int    chain[$];
    bit    word_seen[int];
    int    words_done;
    int    links;
    int    head_entries;
    bit    closed;
    bit    ended;             // its end passed on the head stream
    bit    started;           // start_valid given
    bit    queued;            // handed to its reader or the drain
    int    drop_at = -1;      // cycle at which the engine offers the head to the drain
    bit    dropped;
    int    drained;           // chunks whose link the drain has read
    bit    drain_done;
    bit    read_done;
  endclass

  Frame frames[$];

  function automatic logic [7:0] frame_byte(input int id, input int index);
    int unsigned value = 32'(id) * 32'd2654435761 + 32'(index) * 32'd40503 + 32'd12345;
    value = value ^ (value >> 13);
    value = value * 32'd1274126177;
    return value[23:16];
  endfunction

  function automatic logic [WORD_W-1:0] frame_word(input Frame frame, input int index);
    logic [WORD_W-1:0] word = '0;
    for (int b = 0; b < WORD_BYTES; b++)
      if (WORD_BYTES * index + b < frame.written)
        word[8*b +: 8] = frame_byte(frame.id, WORD_BYTES * index + b);
    return word;
  endfunction

  function automatic int chunks_of(input int bytes);
    return (bytes + 63) / 64;
  endfunction

  function automatic int words_of(input int bytes);
    return (bytes + WORD_BYTES - 1) / WORD_BYTES;
  endfunction

  function automatic link_entry_t last_link_of(input Frame frame);
    return link_last(frame.cut ? STATUS_OVERFLOW : STATUS_GOOD, 6'((frame.written - 1) % 64));
  endfunction

  // CHUNK OWNERS
  int owner [NUM_CHUNKS];

  // RECEIVE SIDE: MAC, RX FIFO AND WRITER EVENTS
  typedef struct {
    fifo_entry_t entry;
    int          visible;
  } slot_t;

  Frame  plan [W][$];          // frames still to be put on the wire
  slot_t fifo [W][$];
  Frame  on_wire [W];          // frame the MAC is writing
  int    wire_entry [W];       // next entry of on_wire
  longint next_start [W];      // preamble of the next frame, in eighths of a cycle
  longint first_byte [W];
  Frame  undecided [W][$];     // written, admission not answered
  Frame  open_frame [W];       // admitted, last link not yet written
  Frame  ahead_frame [W];      // admitted while the open frame closes
  Frame  counted_next [W];     // ended, counters due
  Frame  closing_frame [W];    // handed over to the frame behind, last link owed
  bit    released [W];         // the open frame gave back its reservation
  Frame  refused_frame [W];    // refused and being discarded
  int    reserve_left [W];
  int    reserve_ahead [W];
  int    tag_next [W];
  int    pending_done [W][$];  // frame ids of words accepted by the store, not done
  bit    sending [W];

  // ENGINE STAND-IN: HEAD STREAM AND DRAIN SOURCES
  Frame  drop_wait [$];        // dropped frames until their drop cycle
  Frame  drop_queue [W][$];
  int    drop_percent = 15;

  // EGRESS READERS
  typedef enum int {READER_IDLE, READER_LINK, READER_DATA} reader_state_t;
  Frame          read_queue [W][$];
  reader_state_t reader_state [W];
  Frame          reading [W];
  int            reader_position [W];
  int            reader_chunk [W];
  link_entry_t   reader_link_entry [W];
  int            reader_words [W];
  int            reader_word [W];
  bit            reader_asked [W];     // request granted, return awaited
  int            free_queue [W][$];
  bit            reads_held = 1'b0;    // egress ports take no frame
  bit            frees_held = 1'b0;    // egress ports read but give nothing back

  // DRAIN READS
  int drain_asked [$];

  // FIGURES
  int admitted_count = 0;
  int refused_count [W];
  int refused_total = 0;
  int refused_beside_open = 0;   // refusals while another writer had a frame open
  int dropped_count = 0;
  int delivered_count = 0;
  int lowest_free = NUM_CHUNKS;
  int lost_count = 0;
  int cut_count = 0;

  // COUNT HISTORY, for the admission decided a cycle before its answer
  int history_free [HISTORY];
  int history_reserved [HISTORY];
  int history_releases [HISTORY];

  // The frame behind takes over once it passes an entry or starts, while
  // the frame before may still owe its last link.
  function automatic void hand_over(input int p);
    if (open_frame[p] == null || ahead_frame[p] == null || closing_frame[p] != null)
      return;
    closing_frame[p] = open_frame[p];
    open_frame[p]    = ahead_frame[p];
    reserve_left[p]  = reserve_ahead[p];
    ahead_frame[p]   = null;
    reserve_ahead[p] = 0;
    released[p]      = 1'b0;
  endfunction

  function automatic int shadow_reserved();
    int total = 0;
    for (int p = 0; p < W; p++)
      total += reserve_left[p] + reserve_ahead[p];
    return total;
  endfunction

  function automatic int recent_releases(input int from, input int to);
    int total = 0;
    for (int c = from; c <= to; c++)
      if (c >= 0)
        total += history_releases[c % HISTORY];
    return total;
  endfunction

  function automatic Frame make_frame(input int port, input int length, input fate_t fate);
    Frame frame = new;
    frame.id     = frames.size();
    frame.port   = port;
    frame.length = length;
    frame.fate   = fate;
    frame.reader = $urandom_range(0, W - 1);
    frames.push_back(frame);
    return frame;
  endfunction

  function automatic int random_length();
    int pick = $urandom_range(0, 99);
    if (pick < 45) return MAX_FRAME_BYTES;
    if (pick < 55) return 64;
    if (pick < 65) return $urandom_range(65, 96);
    return $urandom_range(64, MAX_FRAME_BYTES);
  endfunction

  // MAC WRITES
  // Entry k of a frame is written after its last byte, the END entry two
  // byte times after the last byte. A frame that finds fewer than 3 free
  // entries is not written, and below 2 free entries the MAC ends the frame
  // with STATUS_OVERFLOW, as the receive MAC does.
  function automatic void mac_write(input int p, input longint now);
    while (1'b1) begin
      Frame   frame;
      int     entries;
      longint due;
      if (on_wire[p] == null) begin
        if (plan[p].size() == 0 || now < next_start[p])
          return;
        frame         = plan[p].pop_front();
        on_wire[p]    = frame;
        wire_entry[p] = 0;
        first_byte[p] = next_start[p] + 8 * BYTE_UNITS;
        next_start[p] = next_start[p] + longint'(frame.length + 20) * BYTE_UNITS;
        if (FIFO_DEPTH - fifo[p].size() < 3) begin
          frame.lost = 1'b1;
          lost_count++;
          on_wire[p] = null;
          continue;
        end
      end
      frame   = on_wire[p];
      entries = (frame.length + 3) / 4;
      if (wire_entry[p] < entries)
        due = first_byte[p] + longint'(4 * wire_entry[p] + 4 < frame.length ? 4 * wire_entry[p] + 4 : frame.length) * BYTE_UNITS;
      else
        due = first_byte[p] + longint'(frame.length + 2) * BYTE_UNITS;
      if (due > now)
        return;
      begin
        slot_t slot;
        slot.visible = int'((due + 7) / 8) + CROSSING;
        if (wire_entry[p] < entries && !frame.cut && FIFO_DEPTH - fifo[p].size() < 2) begin
          frame.cut = 1'b1;
          cut_count++;
          wire_entry[p] = entries;
        end
        if (wire_entry[p] < entries) begin
          int k = wire_entry[p];
          slot.entry.kind  = k == 0 ? ENTRY_START : ENTRY_DATA;
          slot.entry.count = 4 * k + 4 <= frame.length ? 2'd3 : 2'((frame.length - 1) % 4);
          slot.entry.data  = '0;
          for (int b = 0; b < 4; b++)
            if (4 * k + b < frame.length)
              slot.entry.data[8*b +: 8] = frame_byte(frame.id, 4 * k + b);
          frame.written = 4 * k + int'(slot.entry.count) + 1;
          wire_entry[p]++;
          fifo[p].push_back(slot);
          if (k == 0)
            undecided[p].push_back(frame);
        end else begin
          slot.entry = {ENTRY_END, 2'd0, 28'd0, frame.cut ? STATUS_OVERFLOW : STATUS_GOOD};
          fifo[p].push_back(slot);
          on_wire[p] = null;
        end
      end
    end
  endfunction

  // READ-BACK CHECKS
  function automatic link_entry_t expected_link(input Frame frame, input int position);
    if (position + 1 < frame.chain.size())
      return link_next(CHUNK_W'(frame.chain[position + 1]));
    return last_link_of(frame);
  endfunction

  function automatic int words_in_chunk(input Frame frame, input int position);
    if (position + 1 < frame.chain.size())
      return 2;
    return ((frame.written - 1) % 64) >= WORD_BYTES ? 2 : 1;
  endfunction

  // ONE CYCLE
  always @(posedge core_clk) begin
    if (!core_reset) begin
      automatic int now_free = int'(free_count);
      automatic int now_reserved;
      automatic int releases = 0;

      if (now_free < lowest_free)
        lowest_free = now_free;

      // ADMISSION
      check("admission", $countones(admit_done) <= 1, "two answers in one cycle");
      for (int p = 0; p < W; p++)
        if (admit_done[p]) begin
          automatic Frame frame;
          automatic int   decided  = cycle - ANSWER_LAG;
          automatic int   headroom = history_free[decided % HISTORY] - history_reserved[decided % HISTORY]
                           - recent_releases(decided - RELEASE_LAG + 1, decided - 1);
          check("admission", admit_request[p] && undecided[p].size() > 0,
                $sformatf("writer %0d answered with no frame waiting", p));
          if (undecided[p].size() == 0)
            continue;
          frame = undecided[p].pop_front();
          frame.admitted = admit_ok[p];
          if (admit_ok[p] && !(planted("refused_whole") && admitted_count == 50)) begin
            admitted_count++;
            // A frame admitted while the one before still closes waits for
            // that frame's last link.
            if (open_frame[p] != null) begin
              check("admission", released[p] && ahead_frame[p] == null,
                    $sformatf("frame %0d admitted before frame %0d gave back its reservation", frame.id, open_frame[p].id));
              ahead_frame[p]   = frame;
              reserve_ahead[p] = RESERVE_CHUNKS;
            end else begin
              open_frame[p]   = frame;
              reserve_left[p] = RESERVE_CHUNKS;
            end
            check("admission", headroom >= (planted("admission") ? NUM_CHUNKS : RESERVE_CHUNKS),
                  $sformatf("frame %0d admitted with %0d chunks to spare", frame.id, headroom));
          end else begin
            automatic int others = 0;
            refused_frame[p] = frame;
            refused_count[p]++;
            refused_total++;
            for (int q = 0; q < W; q++)
              if (q != p && open_frame[q] != null)
                others++;
            if (others > 0)
              refused_beside_open++;
            check("refusal_justified", headroom < (planted("refusal_justified") ? 0 : RESERVE_CHUNKS),
                  $sformatf("frame %0d refused with %0d chunks to spare", frame.id, headroom));
          end
        end

      // OPEN RESERVATIONS
      // Every open frame must find the rest of its reservation among the
      // free chunks.
      now_reserved = shadow_reserved();
      check("reserve_cover", now_free >= now_reserved + (planted("reserve_cover") ? NUM_CHUNKS : 0),
            $sformatf("free count %0d below the open reservations %0d", now_free, now_reserved));
      check("counts", int'(reserved_count)
                      == now_reserved + recent_releases(cycle - RELEASE_LAG + 1, cycle - 1) + int'(planted("counts")),
            $sformatf("reserved count %0d against %0d open", reserved_count, now_reserved));

      // ALLOCATION
      for (int p = 0; p < W; p++)
        if (alloc_valid[p] && alloc_ready[p]) begin
          automatic int c = int'(alloc_chunk);
          automatic bit behind = released[p] && ahead_frame[p] != null;
          automatic Frame frame = behind ? ahead_frame[p] : open_frame[p];
          check("refused_whole", frame != null, $sformatf("writer %0d allocates with no admitted frame", p));
          if (frame == null)
            continue;
          check("allocation", (owner[c] < 0) ^ planted("allocation"),
                $sformatf("chunk %0d given to frame %0d while frame %0d holds it", c, frame.id, owner[c]));
          check("allocation", (behind ? reserve_ahead[p] : reserve_left[p]) > 0,
                $sformatf("frame %0d allocates past its reservation", frame.id));
          owner[c] = frame.id;
          frame.chain.push_back(c);
          if (behind)
            reserve_ahead[p]--;
          else
            reserve_left[p]--;
        end

      // START, WRITES AND LINKS
      for (int p = 0; p < W; p++) begin
        automatic Frame frame;
        if (start_valid[p])
          hand_over(p);
        frame = open_frame[p];
        if (start_valid[p]) begin
          check("refused_whole", frame != null, $sformatf("writer %0d starts a frame it was refused", p));
          if (frame != null) begin
            check("chain", frame.chain.size() == 1 && int'(start_chunk[p]) == frame.chain[0],
                  $sformatf("frame %0d starts at chunk %0d", frame.id, start_chunk[p]));
            check("chain", start_tag[p] == TAG_W'(tag_next[p]), $sformatf("frame %0d has tag %0d", frame.id, start_tag[p]));
            frame.started = 1'b1;
            tag_next[p]++;
          end
        end
        if (write_valid[p] && write_ready[p]) begin
          automatic Frame frame = open_frame[p];
          if (closing_frame[p] != null && int'(write_chunk[p]) inside {closing_frame[p].chain})
            frame = closing_frame[p];
          check("refused_whole", frame != null, $sformatf("writer %0d writes with no admitted frame", p));
          if (frame != null) begin
            automatic int position = -1;
            automatic int index;
            foreach (frame.chain[i])
              if (frame.chain[i] == int'(write_chunk[p]))
                position = i;
            index = 2 * position + int'(write_word[p]);
            check("words", position >= 0, $sformatf("frame %0d writes chunk %0d outside its chain", frame.id, write_chunk[p]));
            check("words", !frame.word_seen.exists(index), $sformatf("frame %0d writes word %0d twice", frame.id, index));
            frame.word_seen[index] = 1'b1;
            check("words", index < words_of(frame.written)
                           && write_data[p] == (frame_word(frame, index) ^ WORD_W'(planted("words"))),
                  $sformatf("frame %0d word %0d has the wrong data", frame.id, index));
            check("words", write_partial[p] == (index == words_of(frame.written) - 1 && frame.written % WORD_BYTES != 0),
                  $sformatf("frame %0d word %0d partial flag %0d", frame.id, index, write_partial[p]));
            pending_done[p].push_back(frame.id);
          end
        end
        if (write_done[p]) begin
          check("words", pending_done[p].size() > 0, $sformatf("writer %0d told done with no word outstanding", p));
          if (pending_done[p].size() > 0) begin
            automatic int id = pending_done[p].pop_front();
            frames[id].words_done++;
          end
        end
        if (link_valid[p] && link_ready[p]) begin
          automatic bit closing_link = closing_frame[p] != null;
          if (closing_link)
            frame = closing_frame[p];
          check("refused_whole", frame != null, $sformatf("writer %0d links with no admitted frame", p));
          if (frame != null) begin
            automatic int position = frame.links;
            check("chain", position < frame.chain.size() && int'(link_chunk[p]) == frame.chain[position],
                  $sformatf("frame %0d links chunk %0d at position %0d", frame.id, link_chunk[p], position));
            if (link_entry[p].last) begin
              check("chain", position == frame.chain.size() - 1
                             && link_entry[p] == (last_link_of(frame) ^ LINK_W'(planted("chain"))),
                    $sformatf("frame %0d last link %h at position %0d", frame.id, link_entry[p], position));
              check("release", released[p] || closing_link, $sformatf("frame %0d closes without its release", frame.id));
              check("admitted_whole",
                    !frame.cut && frame.written == frame.length && frame.chain.size() == chunks_of(frame.length)
                    && frame.words_done == words_of(frame.length) && frame.links + 1 == frame.chain.size(),
                    $sformatf("frame %0d of %0d bytes closed with %0d bytes, %0d chunks, %0d words, %0d links%s",
                              frame.id, frame.length, frame.written, frame.chain.size(), frame.words_done,
                              frame.links + 1, frame.cut ? ", cut by an RX FIFO overflow" : ""));
              frame.closed     = 1'b1;
              if (closing_link)
                closing_frame[p] = null;
              else begin
                open_frame[p]    = ahead_frame[p];
                reserve_left[p]  = reserve_ahead[p];
                ahead_frame[p]   = null;
                reserve_ahead[p] = 0;
                released[p]      = 1'b0;
              end
            end
            else
              check("chain", position + 1 < frame.chain.size()
                             && int'(link_entry[p].rest[CHUNK_W-1:0]) == frame.chain[position + 1],
                    $sformatf("frame %0d link of position %0d names chunk %0d", frame.id, position, link_entry[p].rest[CHUNK_W-1:0]));
            frame.links++;
          end
        end
      end

      // RELEASES AND COUNTERS
      for (int p = 0; p < W; p++) begin
        automatic Frame closing = null;
        if (release_valid[p]) begin
          automatic Frame frame = open_frame[p];
          releases += int'(release_count[p]);
          check("release", frame != null, $sformatf("writer %0d releases with no admitted frame", p));
          // A closing frame gives back the rest of its reservation once it
          // has a chunk for every byte, before its last link.
          if (frame != null) begin
            check("release", int'(release_count[p]) == RESERVE_CHUNKS - frame.chain.size() + int'(planted("release")),
                  $sformatf("frame %0d returns %0d of 24 after taking %0d", frame.id, release_count[p], frame.chain.size()));
            check("release", !released[p] && frame.chain.size() == chunks_of(frame.written),
                  $sformatf("frame %0d releases twice or before its last chunk", frame.id));
            released[p]     = 1'b1;
            reserve_left[p] = 0;
          end
        end
        if (counter_pulse[p][CNT_RX_FRAMES] && counted_next[p] != null) begin
          closing         = counted_next[p];
          counted_next[p] = null;
        end
        if (counter_pulse[p][CNT_RX_FRAMES]) begin
          automatic bit refused = closing == null;
          if (refused) begin
            closing = refused_frame[p];
            refused_frame[p] = null;
          end
          check("counters", closing != null, $sformatf("port %0d counts a frame it did not close", p));
          if (closing != null) begin
            check("counters", counter_pulse[p][CNT_RX_BYTES]
                              && int'(counter_bytes[p]) == closing.written + int'(planted("counters")),
                  $sformatf("frame %0d counted with %0d bytes, %0d written", closing.id, counter_bytes[p], closing.written));
            check(refused ? "refused_counted" : "counters",
                  counter_pulse[p][CNT_DROP_NO_BUFFER] == (refused ^ (refused && planted("refused_counted"))),
                  $sformatf("frame %0d %s, CNT_DROP_NO_BUFFER %0d", closing.id, refused ? "refused" : "admitted",
                            counter_pulse[p][CNT_DROP_NO_BUFFER]));
            if (refused)
              closing.closed = 1'b1;
          end
        end else
          check("counters", !counter_pulse[p][CNT_DROP_NO_BUFFER], $sformatf("port %0d counts a refusal alone", p));
      end

      // HEAD STREAM
      for (int p = 0; p < W; p++)
        if (head_valid[p] && head_ready[p]) begin
          automatic Frame frame;
          if (open_frame[p] != null && open_frame[p].ended)
            hand_over(p);
          frame = open_frame[p];
          check("refused_whole", frame != null, $sformatf("port %0d passes an entry with no admitted frame", p));
          if (frame != null) begin
            automatic int k = frame.head_entries++;
            automatic fifo_entry_t wanted;
            if (k < (frame.written + 3) / 4) begin
              wanted.kind  = k == 0 ? ENTRY_START : ENTRY_DATA;
              wanted.count = 4 * k + 4 <= frame.written ? 2'd3 : 2'((frame.written - 1) % 4);
              wanted.data  = '0;
              for (int b = 0; b < 4; b++)
                if (4 * k + b < frame.written)
                  wanted.data[8*b +: 8] = frame_byte(frame.id, 4 * k + b);
            end else
              wanted = {ENTRY_END, 2'd0, 28'd0, frame.cut ? STATUS_OVERFLOW : STATUS_GOOD};
            // Before its start_valid the writer passes only the entries of
            // word 0, and its head chunk counts from the start on.
            check("head_stream", head_entry[p] == (wanted ^ ENTRY_W'(planted("head_stream")))
                                 && (frame.started ? int'(head_chunk[p]) == frame.chain[0]
                                                   : k < 8 && wanted.kind != ENTRY_END),
                  $sformatf("frame %0d head entry %0d is %h", frame.id, k, head_entry[p]));
            if (frame.started && !frame.queued) begin
              frame.queued = 1'b1;
              if (frame.fate == FATE_READ)
                read_queue[frame.reader].push_back(frame);
              else begin
                frame.drop_at = $urandom_range(0, 1) ? cycle + $urandom_range(0, 400) : -1;
                drop_wait.push_back(frame);
              end
            end
            if (wanted.kind == ENTRY_END && frame.fate == FATE_DROP && frame.drop_at < 0)
              frame.drop_at = cycle + $urandom_range(1, 30);
            // The writer counts the frame at its close, after its end has
            // passed and before or after its last link.
            if (wanted.kind == ENTRY_END) begin
              frame.ended     = 1'b1;
              counted_next[p] = frame;
            end
          end
        end

      // RX FIFO READS
      for (int p = 0; p < W; p++)
        if (fifo_valid[p] && fifo_ready[p])
          void'(fifo[p].pop_front());

      // DRAIN SOURCES
      for (int i = drop_wait.size() - 1; i >= 0; i--)
        if (drop_wait[i].drop_at >= 0 && cycle >= drop_wait[i].drop_at) begin
          drop_queue[drop_wait[i].port].push_back(drop_wait[i]);
          drop_wait.delete(i);
        end
      for (int p = 0; p < W; p++)
        if (drop_valid[p] && drop_ready[p]) begin
          automatic Frame frame = drop_queue[p].pop_front();
          frame.dropped = 1'b1;
          dropped_count++;
        end

      // DRAIN READS
      // Both drain readers share one queue, because the store grants one
      // link read a cycle and returns the links in grant order.
      check("drain", !(read_valid[DRAIN_READER] && read_grant[DRAIN_READER] && drain_valid && drain_grant),
            "both drain readers granted in one cycle");
      if (read_valid[DRAIN_READER] && read_grant[DRAIN_READER])
        drain_asked.push_back(int'(read_chunk[DRAIN_READER]));
      if (drain_valid && drain_grant)
        drain_asked.push_back(int'(drain_chunk));
      if (return_valid[DRAIN_READER] || drain_return) begin
        automatic int   c = drain_asked.size() > 0 ? drain_asked.pop_front() : -1;
        automatic Frame frame = c >= 0 && owner[c] >= 0 ? frames[owner[c]] : null;
        check("drain", frame != null && frame.fate == FATE_DROP && frame.dropped,
              $sformatf("the drain reads chunk %0d, which no dropped frame holds", c));
        if (frame != null) begin
          check("drain", frame.drained < frame.chain.size()
                         && frame.chain[frame.drained] == c + int'(planted("drain"))
                         && return_link == expected_link(frame, frame.drained),
                $sformatf("the drain reads chunk %0d of frame %0d out of its chain", c, frame.id));
          owner[c] = -1;
          frame.drained++;
          if (return_link.last) begin
            frame.drain_done = 1'b1;
            check("drain", frame.drained == frame.chain.size(),
                  $sformatf("frame %0d drained after %0d of %0d chunks", frame.id, frame.drained, frame.chain.size()));
          end
        end
      end

      // EGRESS READERS
      for (int e = 0; e < W; e++) begin
        if (egress_valid[e] && read_grant[e])
          reader_asked[e] = 1'b1;
        if (return_valid[e]) begin
          automatic Frame frame = reading[e];
          automatic int   position = reader_position[e];
          check("read_back", reader_asked[e] && frame != null, $sformatf("reader %0d gets a return it did not ask for", e));
          reader_asked[e] = 1'b0;
          if (frame != null && reader_state[e] == READER_LINK) begin
            reader_link_entry[e] = return_link;
            check("read_back", return_link == expected_link(frame, position),
                  $sformatf("reader %0d reads link %h at position %0d of frame %0d", e, return_link, position, frame.id));
            reader_words[e] = words_in_chunk(frame, position);
            reader_word[e]  = 0;
            reader_state[e] = READER_DATA;
          end else if (frame != null) begin
            automatic int index = 2 * position + reader_word[e];
            check("read_back", return_data == (frame_word(frame, index) ^ WORD_W'(planted("read_back")))
                               && !return_ecc_fail,
                  $sformatf("reader %0d reads word %0d of frame %0d wrong", e, index, frame.id));
            reader_word[e]++;
            if (reader_word[e] == reader_words[e]) begin
              free_queue[e].push_back(reader_chunk[e]);
              if (reader_link_entry[e].last) begin
                check("read_back", position == frame.chain.size() - 1,
                      $sformatf("frame %0d ends at position %0d of %0d", frame.id, position, frame.chain.size()));
                frame.read_done = 1'b1;
                delivered_count++;
                reading[e]      = null;
                reader_state[e] = READER_IDLE;
              end else begin
                reader_position[e]++;
                reader_chunk[e] = int'(reader_link_entry[e].rest[CHUNK_W-1:0]);
                reader_state[e] = READER_LINK;
              end
            end
          end
        end
        if (free_valid[e] && free_ready[e]) begin
          automatic int c = free_queue[e].pop_front();
          check("frees", owner[c] >= 0 && frames[owner[c]].fate == (planted("frees") ? FATE_DROP : FATE_READ),
                $sformatf("reader %0d frees chunk %0d, held by %0d", e, c, owner[c]));
          owner[c] = -1;
        end
        if (reader_state[e] == READER_IDLE && !reads_held && read_queue[e].size() > 0) begin
          reading[e]         = read_queue[e].pop_front();
          reader_position[e] = 0;
          reader_chunk[e]    = reading[e].chain[0];
          reader_state[e]    = READER_LINK;
        end
      end

      // MAC
      for (int p = 0; p < W; p++)
        mac_write(p, longint'(cycle + 1) * 8);

      history_free[cycle % HISTORY]     = now_free;
      history_reserved[cycle % HISTORY] = now_reserved;
      history_releases[cycle % HISTORY] = releases;

      // OUTPUTS FOR THE NEXT CYCLE
      for (int p = 0; p < W; p++) begin
        fifo_valid[p] <= fifo[p].size() > 0 && fifo[p][0].visible <= cycle + 1;
        fifo_entry[p] <= fifo[p].size() > 0 ? fifo[p][0].entry : '0;
        drop_valid[p] <= drop_queue[p].size() > 0;
        drop_head[p]  <= drop_queue[p].size() > 0 ? CHUNK_W'(drop_queue[p][0].chain[0]) : '0;
      end
      for (int e = 0; e < W; e++) begin
        // A request stays unchanged until its grant.
        automatic bit held = egress_valid[e] && !read_grant[e];
        automatic bit ask  = reading[e] != null && !reader_asked[e] && !held;
        if (ask && reader_state[e] == READER_LINK) begin
          egress_valid[e] <= 1'b1;
          egress_link[e]  <= 1'b1;
          egress_chunk[e] <= CHUNK_W'(reader_chunk[e]);
          egress_first[e] <= 1'b0;
          egress_word[e]  <= 1'b0;
        end else if (ask && reader_state[e] == READER_DATA && reader_word[e] < reader_words[e]) begin
          egress_valid[e] <= 1'b1;
          egress_link[e]  <= 1'b0;
          egress_chunk[e] <= CHUNK_W'(reader_chunk[e]);
          egress_word[e]  <= reader_word[e][0];
          egress_first[e] <= reader_position[e] == 0 && reader_word[e] == 0;
        end else if (!held)
          egress_valid[e] <= 1'b0;
        free_valid[e] <= free_queue[e].size() > 0 && !frees_held;
        free_chunk[e] <= free_queue[e].size() > 0 ? CHUNK_W'(free_queue[e][0]) : '0;
      end
    end
  end

  // TRAFFIC
  // Keeps each sending port's plan one frame ahead of its MAC.
  int length_mode = 0;         // 0 mixed, 1 only 1522 bytes

  always @(posedge core_clk)
    for (int p = 0; p < W; p++)
      if (sending[p] && plan[p].size() == 0) begin
        automatic int    length = length_mode == 1 ? MAX_FRAME_BYTES : random_length();
        automatic fate_t fate   = $urandom_range(0, 99) < drop_percent ? FATE_DROP : FATE_READ;
        plan[p].push_back(make_frame(p, length, fate));
      end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_traffic();
    longint base = longint'(cycle + 10) * 8;
    for (int p = 0; p < W; p++) begin
      longint start = in_step ? base : base + longint'($urandom_range(0, 1600));
      if (start > next_start[p])
        next_start[p] = start;
      sending[p] = 1'b1;
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < W; p++)
      sending[p] = 1'b0;
    cycles(2);
    for (int p = 0; p < W; p++)
      plan[p].delete();
  endtask

  function automatic bit refused_everywhere(input int since [W], input int at_least);
    for (int p = 0; p < W; p++)
      if (refused_count[p] - since[p] < at_least)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit quiet();
    for (int p = 0; p < W; p++)
      if (on_wire[p] != null || fifo[p].size() > 0 || undecided[p].size() > 0 || open_frame[p] != null
          || ahead_frame[p] != null || counted_next[p] != null || closing_frame[p] != null
          || refused_frame[p] != null || drop_queue[p].size() > 0 || read_queue[p].size() > 0
          || reading[p] != null || free_queue[p].size() > 0)
        return 1'b0;
    return drop_wait.size() == 0 && drain_asked.size() == 0 && int'(free_count) == NUM_CHUNKS;
  endfunction

  // Runs traffic with the egress ports held until every port has had frames
  // refused, then lets them go.
  task automatic exhaust(input string what, input bit hold_frees, input int refusals, input int limit);
    int since [W];
    int started = cycle;
    for (int p = 0; p < W; p++)
      since[p] = refused_count[p];
    lowest_free = NUM_CHUNKS;
    if (hold_frees)
      frees_held = 1'b1;
    else
      reads_held = 1'b1;
    start_traffic();
    if (planted("exhausted"))
      refusals = 1000;
    while (!refused_everywhere(since, refusals) && cycle - started < limit)
      cycles(1);
    check("exhausted", refused_everywhere(since, refusals),
          $sformatf("%s: refusals per port below %0d after %0d cycles", what, refusals, cycle - started));
    $display("STATS %s cycles %0d lowest_free %0d refused %0d", what, cycle - started, lowest_free, refused_total);
    reads_held = 1'b0;
    frees_held = 1'b0;
  endtask

  task automatic settle(input string what, input int limit);
    int started = cycle;
    stop_traffic();
    while (!quiet() && cycle - started < limit)
      cycles(1);
    check("no_leak", quiet(), $sformatf("%s: not drained after %0d cycles, free count %0d", what, limit, free_count));
    cycles(10);
    check("no_leak", int'(free_count) == NUM_CHUNKS && reserved_count == '0,
          $sformatf("%s: free count %0d, reserved %0d", what, free_count, reserved_count));
    if (planted("no_leak"))
      owner[0] = 0;
    foreach (owner[c])
      check("no_leak", owner[c] < 0, $sformatf("%s: chunk %0d still held by frame %0d", what, c, owner[c]));
    owner[0] = -1;
    foreach (frames[i]) begin
      Frame frame = frames[i];
      if (frame.admitted == 0)
        check("refused_counted", frame.closed, $sformatf("%s: refused frame %0d never counted", what, frame.id));
      if (frame.lost || frame.admitted != 1)
        continue;
      check("admitted_whole", frame.closed && (frame.fate == FATE_READ ? frame.read_done : frame.drain_done),
            $sformatf("%s: frame %0d of %0d bytes not %s", what, frame.id, frame.length,
                      frame.fate == FATE_READ ? "read back" : "drained"));
    end
  endtask

  // Draws every chunk number out of the free FIFO with frames of 24 chunks,
  // checks that each comes out exactly once, and then frees them all.
  task automatic census();
    int seen [NUM_CHUNKS];
    int first = frames.size();
    int refused_before = refused_total;
    int started = cycle;
    bit twice = 1'b0;
    int total = 0;
    reads_held  = 1'b1;
    for (int p = 0; p < W; p++) begin
      for (int k = 0; k < NUM_CHUNKS / RESERVE_CHUNKS / W + 1; k++)
        plan[p].push_back(make_frame(p, MAX_FRAME_BYTES, FATE_READ));
      next_start[p] = longint'(cycle + 10) * 8 + longint'($urandom_range(0, 800));
    end
    while (cycle - started < 40000) begin
      bit busy = 1'b0;
      for (int p = 0; p < W; p++)
        if (plan[p].size() > 0 || on_wire[p] != null || fifo[p].size() > 0 || open_frame[p] != null
            || ahead_frame[p] != null
            || undecided[p].size() > 0 || refused_frame[p] != null)
          busy = 1'b1;
      if (!busy)
        break;
      cycles(1);
    end
    for (int id = first; id < frames.size(); id++)
      if (frames[id].admitted == 1)
        foreach (frames[id].chain[k]) begin
          if (seen[frames[id].chain[k]] != 0)
            twice = 1'b1;
          seen[frames[id].chain[k]]++;
          total++;
        end
    if (planted("census"))
      twice = 1'b1;
    check("census", total == NUM_CHUNKS && !twice,
          $sformatf("%0d chunk numbers came out of the free FIFO, some twice: %0d", total, twice));
    check("census", free_count == '0 && refused_total - refused_before == W,
          $sformatf("free count %0d and %0d refusals with every chunk held", free_count, refused_total - refused_before));
    $display("STATS census chunks %0d refused %0d", total, refused_total - refused_before);
    reads_held = 1'b0;
    settle("after the census", 60000);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("seed=%d", seed));
    in_step = $test$plusargs("in_step");
    void'($urandom(seed));
    foreach (owner[c])
      owner[c] = -1;
    for (int p = 0; p < W; p++) begin
      reader_state[p] = READER_IDLE;
      on_wire[p]      = null;
      open_frame[p]   = null;
      ahead_frame[p]  = null;
      counted_next[p] = null;
      closing_frame[p] = null;
      refused_frame[p] = null;
      reading[p]      = null;
    end

    cycles(5);
    core_reset <= 1'b0;
    if (planted("collisions")) begin
      // a read of the free FIFO RAM at the address the rebuild writes
      cycles(5);
      force free_chunks.u_free_fifo.read_enable = 1'b1;
      force free_chunks.u_free_fifo.read_address = free_chunks.u_free_fifo.write_address;
      cycles(1);
      release free_chunks.u_free_fifo.read_enable;
      release free_chunks.u_free_fifo.read_address;
    end
    while (!free_ready_all)
      cycles(1);
    cycles(5);

    case (test)
      "exhaust": begin
        exhaust("reads held", 1'b0, 3, 60000);
        cycles(3000);
        exhaust("frees held", 1'b1, 3, 60000);
        cycles(3000);
        settle("after traffic", 60000);
        census();
      end
      "in_step": begin
        in_step     = 1'b1;
        length_mode = 1;
        exhaust("in step, reads held", 1'b0, 4, 60000);
        settle("after traffic", 60000);
      end
      default:
        $fatal(1, "tb_exhaustion: unknown test %s", test);
    endcase

    check("exhausted", refused_beside_open > 0, "no refusal met another writer with a frame open");
    check("exhausted", dropped_count > 0, "no frame reached the drain");
    check("collisions", ram_check_pkg::collisions == 0,
          $sformatf("%0d block RAM read and write collisions", ram_check_pkg::collisions));
    check("rx_fifo", lost_count == int'(planted("rx_fifo")) && cut_count == 0,
          $sformatf("%0d frames not written and %0d cut by a full RX FIFO", lost_count, cut_count));

    $display("STATS admitted %0d refused %0d refused_beside_open %0d dropped %0d delivered %0d",
             admitted_count, refused_total, refused_beside_open, dropped_count, delivered_count);
    foreach (checked[name])
      $display("CHECK %s %0d run, %0d failed", name, checked[name], failed.exists(name) ? failed[name] : 0);
    if (failures == 0)
      $display("RESULT %s PASS", test);
    else
      $display("RESULT %s FAIL (%0d failures)", test, failures);
    $finish;
  end

  localparam int CYCLE_LIMIT = 1_000_000;

  always @(posedge core_clk)
    if (cycle == CYCLE_LIMIT) begin
      $display("FAIL check timeout: the run did not finish in %0d cycles", CYCLE_LIMIT);
      $display("RESULT %s FAIL (time-out)", test);
      $finish;
    end

endmodule
