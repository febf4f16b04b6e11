// Egress ports against a behavioral chunk store, free list, drain and TX FIFO sinks.
`timescale 1ns / 100ps

module tb_egress;
  import router_pkg::*;

  localparam int PORTS        = NUM_PORTS;
  localparam int HISTORY      = 8;
  localparam int TX_DEPTH     = 512;
  localparam int TX_SYNC      = 3;        // read pointer crossing back to write_free

  // Longest read waits, specification, *Arbitration and waits*
  localparam int DATA_WAIT_BOUND  = 16;
  localparam int FIRST_WAIT_BOUND = 8;
  localparam int LINK_WAIT_BOUND  = 8;

  typedef enum int {SINK_LINE, SINK_FAST, SINK_PAUSED, SINK_CLOSED} sink_mode_t;
  typedef enum int {PENDING, QUEUED, DROPPED} decision_t;
  typedef enum int {WORD_STALE, WORD_FULL, WORD_PARTIAL} word_kind_t;

  // FRAMES
  class Frame;
    int           id;
    int           ingress;
    int           egress;
    bit           high;
    int           nexthop;
    bit           bank;
    int           tag;
    int           length;
    byte unsigned bytes[];
    int           status;
    int           first_ecc = -1;       // first uncorrectable word
    bit           ecc_word[48];
    int           chunks[$];
    int           write_at;
    int           pace = 20;
    int           descriptor_words = 2;  // committed words before the descriptor
    int           descriptor_delay = 40;
    int           committed;
    bit           complete;
    bit           descriptor_due;
    int           descriptor_cycle = -1;
    bit           offered;
    decision_t    decision = PENDING;
    int           take_cycle = -1;
    bit           last_link_read;
    int           freed;
    int           posted;        // frees posted, taken or not
    int           start_cycle = -1;      // first read request
    int           start_index = -1;      // order of starts on its port
    bit           output_seen;
    bit           silent;
    int           finish_cycle = -1;     // END written or last free
    bit           idle_take;             // taken by a port with nothing queued or in progress
    bit           seen_held;             // the port's progress inputs showed the writer on it
    int           start_point = -1;      // first cycle the port could start it
    bit           start_complete;        // that start point was the end of the frame
    int           release_cycle = -1;    // first cycle the writer no longer held it
    int           head_ask = -1;         // head link read presented
    int           head_return = -1;      // head link back at the port
    bit           tag_reused;            // its writer showed a later frame of the same tag before the start
    bit           shown;                 // the progress inputs have shown the writer on it
    int           left_cycle = -1;       // first cycle after that in which they did not
    bit           raw;                   // written whole by the host writer, sent as written
    int           mac_slot = -1;         // place among the MAC reads of its port
  endclass

  // TEST CONTROL
  string        test_name;
  string        plant;
  int           errors;
  int           failures[string];
  int           evaluations[string];
  longint       cycle;
  bit           core_clk;
  bit           core_reset;
  bit           quiet_underrun;

  // COVERAGE COUNTS
  int           seen_closed, seen_read_after_link, seen_open_reads, seen_link_first;
  int           seen_partial_open;    // partial last words granted to an open fetch
  int           partial_returned [PORTS];   // count returned with a partial word, -1 none
  int           last_link_bytes [PORTS];    // count of the frame's last link, -1 none
  int           seen_threshold_starts, seen_complete_starts, seen_chunk_reuse, seen_quick_heads;
  int           seen_copy_ends;
  int           first_entry_worst, first_entry_total, first_entry_count;
  int           seen_bound_grants;
  int           seen_idle_copies, seen_held_heads, seen_taken_in_head, seen_tag_reuse;
  int           seen_reused_starts [2];  // by class
  int           seen_raw_starts, seen_raw_drops;
  int           mac_starts [PORTS];      // frames started that read a MAC
  // Worst cycles to the word 0 fetch, by length (64, 65 to 95, 96 and more),
  // by a complete start and by a descriptor that waited for the start point
  // with its head link asked.
  int           word0_after_take [3][2][2];
  int           word0_after_start [3][2][2];
  int           word0_copies [3][2][2];
  real          least_slack = 1.0e9;     // cycles, TX FIFO entry ahead of its turn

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
  logic [PORTS-1:0]                in_valid, in_ready;
  descriptor_t [PORTS-1:0]         in_desc;
  logic [PORTS-1:0]                drop_valid, drop_ready;
  logic [PORTS-1:0][CHUNK_W-1:0]   drop_head;
  logic [CHUNK_W-1:0]              free_count;
  logic [3:0]                      queue_fraction;
  logic [PORTS-1:0]                progress_valid;
  logic [PORTS-1:0][TAG_W-1:0]     progress_tag;
  logic [PORTS-1:0][5:0]           progress_words;
  logic [PORTS-1:0]                read_valid, read_grant;
  logic [PORTS-1:0][CHUNK_W-1:0]   read_chunk;
  logic [PORTS-1:0]                fetch_valid, fetch_word, fetch_open, fetch_first, fetch_grant, fetch_closed;
  logic [PORTS-1:0][PORT_W-1:0]    fetch_ingress;
  logic [PORTS-1:0][CHUNK_W-1:0]   fetch_chunk;
  logic [PORTS-1:0]                return_data_valid, return_link_valid;
  logic [PORTS-1:0][WORD_W-1:0]    return_data;
  logic [PORTS-1:0][4:0]           return_bytes;
  link_entry_t [PORTS-1:0]         return_link;
  logic [PORTS-1:0]                return_ecc_fail;
  logic [PORTS-1:0]                free_valid, free_ready;
  logic [PORTS-1:0][CHUNK_W-1:0]   free_chunk;
  logic [PORTS-1:0]                mac_request, mac_bank, mac_grant, mac_valid;
  logic [PORTS-1:0][NEXTHOP_W-1:0] mac_index;
  logic [47:0]                     mac_data;
  logic [PORTS-1:0][47:0]          port_mac;
  logic [PORTS-1:0][9:0]           tx_free;
  logic [PORTS-1:0]                tx_valid;
  fifo_entry_t [PORTS-1:0]         tx_entry;
  logic [PORTS-1:0]                bank_release, bank_release_bank;
  logic [PORTS-1:0][PORT_COUNTERS-1:0] counter_pulse;
  logic                            table_write_valid;
  logic [1:0]                      table_select;
  logic                            table_write_bank;
  logic [ENDPOINT_W-1:0]           table_write_index;
  logic [63:0]                     table_write_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    egress_port u_port (
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .in_valid         (in_valid[p]),
      .in_ready         (in_ready[p]),
      .in_desc          (in_desc[p]),
      .drop_valid       (drop_valid[p]),
      .drop_ready       (drop_ready[p]),
      .drop_head        (drop_head[p]),
      .free_count       (free_count),
      .queue_fraction   (queue_fraction),
      .progress_valid   (progress_valid),
      .progress_tag     (progress_tag),
      .progress_words   (progress_words),
      .read_valid       (read_valid[p]),
      .read_chunk       (read_chunk[p]),
      .read_grant       (read_grant[p]),
      .fetch_valid      (fetch_valid[p]),
      .fetch_chunk      (fetch_chunk[p]),
      .fetch_word       (fetch_word[p]),
      .fetch_open       (fetch_open[p]),
      .fetch_first      (fetch_first[p]),
      .fetch_ingress    (fetch_ingress[p]),
      .fetch_grant      (fetch_grant[p]),
      .fetch_closed     (fetch_closed[p]),
      .return_data_valid(return_data_valid[p]),
      .return_link_valid(return_link_valid[p]),
      .return_data      (return_data[p]),
      .return_bytes     (return_bytes[p]),
      .return_link      (return_link[p]),
      .return_ecc_fail  (return_ecc_fail[p]),
      .free_valid       (free_valid[p]),
      .free_ready       (free_ready[p]),
      .free_chunk       (free_chunk[p]),
      .mac_request      (mac_request[p]),
      .mac_bank         (mac_bank[p]),
      .mac_index        (mac_index[p]),
      .mac_grant        (mac_grant[p]),
      .mac_valid        (mac_valid[p]),
      .mac_data         (mac_data),
      .port_mac         (port_mac[p]),
      .tx_free          (tx_free[p]),
      .tx_valid         (tx_valid[p]),
      .tx_entry         (tx_entry[p]),
      .bank_release     (bank_release[p]),
      .bank_release_bank(bank_release_bank[p]),
      .counter_pulse    (counter_pulse[p])
    );
  end

  nexthop_mac_table u_table (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .table_write_valid(table_write_valid),
    .table_select     (table_select),
    .table_write_bank (table_write_bank),
    .table_write_index(table_write_index),
    .table_write_data (table_write_data),
    .mac_request      (mac_request),
    .mac_bank         (mac_bank),
    .mac_index        (mac_index),
    .mac_grant        (mac_grant),
    .mac_valid        (mac_valid),
    .mac_data         (mac_data)
  );

  // KNOBS
  int         stale_age;               // pointer age used by the grant decisions
  int         progress_age;
  int         data_busy;               // percent of cycles without a data grant
  int         link_busy;
  int         free_stall[PORTS];       // percent
  int         drop_stall;
  sink_mode_t sink_mode[PORTS];
  int         free_count_override;     // -1: the pool size
  int         start_threshold;         // checked value of START_WORDS
  int         decision_delay;          // cycles from a request to its earliest grant, less one
  int         data_latency;            // grant to the return
  int         link_latency;
  bit         pool_lifo;               // reuse the chunk freed last
  bit         bound_waits;             // every read granted at its longest wait
  int         data_wait;               // the waits bound_waits gives
  int         first_wait;
  int         link_wait;
  bit         late_links;              // the writers' links at the end of their range

  // BUFFER AND LINKS
  logic [WORD_W-1:0] buffer [BUFFER_WORDS];
  word_kind_t        word_kind [BUFFER_WORDS];
  int                word_bytes [BUFFER_WORDS];   // frame bytes in the word
  bit                word_bad [BUFFER_WORDS];
  link_entry_t       links [NUM_CHUNKS];
  bit                link_written [NUM_CHUNKS];
  Frame              chunk_frame [NUM_CHUNKS];
  int                chunk_position [NUM_CHUNKS];   // place in its frame's chain
  bit                link_read [NUM_CHUNKS];
  bit                word_read [NUM_CHUNKS][2];
  int                outstanding [NUM_CHUNKS];
  int                pool[$];
  int                free_seen [NUM_CHUNKS];
  longint            free_cycle [NUM_CHUNKS];

  // MAC TABLE MODEL
  logic [47:0]       mac_model [2][NUM_NEXTHOPS];

  // FRAMES BY PORT
  Frame              all_frames[$];
  Frame              offers [PORTS][$];        // descriptors in offer order
  Frame              started [PORTS][$];       // start order
  Frame              drops_expected [PORTS][$];
  logic [47:0]       mac_read [PORTS][$];      // value at each MAC grant
  int                mac_read_index [PORTS][$];
  longint            previous_finish [PORTS];
  int                next_id;

  // POINTERS
  typedef struct {
    bit valid;
    int tag;
    int chunk;
    int committed;      // words committed in the current chunk, a partial last word too
    int progress;       // words committed in the frame
  } pointer_t;

  pointer_t pointer [PORTS];
  pointer_t history [HISTORY][PORTS];

  function automatic bit current_in(input int age, input int chunk, output int committed);
    committed = 0;
    for (int w = 0; w < PORTS; w++)
      if (history[age][w].valid && history[age][w].chunk == chunk) begin
        committed = history[age][w].committed;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // FRAME CONTENTS
  function automatic logic [15:0] header_checksum(input byte unsigned bytes[], input int ihl);
    logic [31:0] sum = 0;
    for (int i = 0; i < 4 * ihl; i += 2)
      if (i != 10)
        sum += {bytes[14 + i], bytes[15 + i]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum = a + b;
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic Frame make_frame(input int ingress, input int egress, input int length,
                                      input bit high, input int status = STATUS_GOOD);
    Frame frame = new;
    int   ihl = $urandom_range(0, 3) == 0 ? $urandom_range(6, 15) : 5;
    frame.id       = next_id++;
    frame.ingress  = ingress;
    frame.egress   = egress;
    frame.high     = high;
    frame.nexthop  = $urandom_range(0, NUM_NEXTHOPS - 1);
    frame.bank     = 1'($urandom_range(0, 1));
    frame.length   = length;
    frame.status   = status;
    frame.bytes    = new[length];
    if (length < 14 + 4 * ihl + 4)
      ihl = 5;
    foreach (frame.bytes[i])
      frame.bytes[i] = 8'($urandom);
    frame.bytes[12] = 8'h08;
    frame.bytes[13] = 8'h00;
    frame.bytes[14] = {4'd4, 4'(ihl)};
    {frame.bytes[16], frame.bytes[17]} = 16'(length - 18);
    {frame.bytes[18], frame.bytes[19]} = 16'(frame.id);
    frame.bytes[22] = 8'($urandom_range(2, 255));
    {frame.bytes[24], frame.bytes[25]} = header_checksum(frame.bytes, ihl);
    all_frames.push_back(frame);
    return frame;
  endfunction

  // Frame bytes as the egress must send them.
  function automatic void expected_bytes(input Frame frame, input logic [47:0] next_mac,
                                         output byte unsigned bytes[]);
    int          ihl = frame.bytes[14][3:0];
    logic [15:0] incremental;
    bytes = frame.bytes;
    if (frame.raw)
      return;
    for (int i = 0; i < 6; i++) begin
      bytes[i]     = next_mac[47 - 8 * i -: 8];
      bytes[6 + i] = port_mac[frame.egress][47 - 8 * i -: 8];
    end
    bytes[22] = frame.bytes[22] - 8'd1;
    {bytes[24], bytes[25]} = header_checksum(bytes, ihl);
    incremental = ~ones_add(ones_add(~{frame.bytes[24], frame.bytes[25]}, ~{frame.bytes[22], frame.bytes[23]}),
                            plant == "checksum_identity" ? {frame.bytes[22], frame.bytes[23]} : {bytes[22], bytes[23]});
    check("tb_checksum_identity", incremental == {bytes[24], bytes[25]},
          $sformatf("frame %0d: RFC 1624 gives %h, recomputation %h", frame.id, incremental,
                    {bytes[24], bytes[25]}));
    if (plant == "rewrite")
      bytes[25] ^= 8'h01;
  endfunction

  // WRITERS
  typedef enum int {W_IDLE, W_WORD, W_LINK_NEXT, W_LINK_LAST} writer_phase_t;

  Frame          writer_queue [PORTS][$];
  Frame          writer_frame [PORTS];
  writer_phase_t writer_phase [PORTS];
  int            writer_word [PORTS];
  int            writer_chunk [PORTS];
  longint        writer_due [PORTS];
  int            writer_tag [PORTS];

  // The engine holds at most three frames of its writer while a descriptor
  // waits for its port, so a writer starts a frame only while at most three
  // of its frames wait for their descriptor to be taken.
  localparam int WRITER_LEAD = 3;

  function automatic int untaken(input int w);
    int count = 0;
    foreach (all_frames[i])
      if (all_frames[i].ingress == w && all_frames[i].tag >= 0 && all_frames[i].decision == PENDING
          && !all_frames[i].raw)
        count++;
    return count;
  endfunction

  function automatic int allocate(input Frame frame);
    int chunk;
    int slot;
    check("tb_pool", pool.size() > 0, "the pool is empty");
    slot  = pool_lifo ? pool.size() - 1 : $urandom_range(0, pool.size() - 1);
    chunk = pool[slot];
    pool.delete(slot);
    chunk_frame[chunk]  = frame;
    chunk_position[chunk] = frame.chunks.size();
    if (frame.chunks.size() == 0 && free_cycle[chunk] > 0 && cycle - free_cycle[chunk] < 300)
      seen_quick_heads++;
    link_written[chunk] = 0;
    link_read[chunk]    = 0;
    close_cycle[chunk]  = -1;
    word_read[chunk]    = '{0, 0};
    free_seen[chunk]    = 0;
    word_kind[2 * chunk]     = WORD_STALE;
    word_kind[2 * chunk + 1] = WORD_STALE;
    buffer[2 * chunk]     = {8{32'hDEAD_BEEF}};
    buffer[2 * chunk + 1] = {8{32'hDEAD_BEEF}};
    frame.chunks.push_back(chunk);
    return chunk;
  endfunction

  task automatic step_writers();
    for (int w = 0; w < PORTS; w++) begin
      Frame frame = writer_frame[w];
      if (frame == null) begin
        if (writer_queue[w].size() > 0 && cycle >= writer_queue[w][0].write_at
            && untaken(w) <= WRITER_LEAD) begin
          frame = writer_queue[w].pop_front();
          writer_frame[w]  = frame;
          frame.tag        = writer_tag[w];
          writer_tag[w]    = (writer_tag[w] + 1) % 16;
          writer_chunk[w]  = allocate(frame);
          writer_word[w]   = 0;
          writer_phase[w]  = W_WORD;
          writer_due[w]    = cycle + frame.pace;
          pointer[w]       = '{valid: 1, tag: frame.tag, chunk: writer_chunk[w], committed: 0, progress: 0};
        end
        continue;
      end
      if (cycle < writer_due[w])
        continue;
      case (writer_phase[w])
        W_WORD: begin
          int k = writer_word[w];
          int address = 2 * writer_chunk[w] + k % 2;
          logic [WORD_W-1:0] data = '0;
          for (int b = 0; b < WORD_BYTES && 32 * k + b < frame.length; b++)
            data[8 * b +: 8] = frame.bytes[32 * k + b];
          buffer[address]   = data;
          word_bad[address] = frame.ecc_word[k];
          word_kind[address]  = 32 * k + 32 <= frame.length ? WORD_FULL : WORD_PARTIAL;
          word_bytes[address] = 32 * k + 32 <= frame.length ? 32 : frame.length - 32 * k;
          pointer[w].committed++;
          pointer[w].progress++;
          frame.committed++;
          writer_word[w]++;
          if (32 * writer_word[w] >= frame.length) begin
            writer_phase[w] = W_LINK_LAST;
            writer_due[w]   = cycle + (late_links ? 3 : $urandom_range(1, 3));
          end else if (writer_word[w] % 2 == 0) begin
            writer_phase[w] = W_LINK_NEXT;
            writer_due[w]   = cycle + (late_links ? 4 : $urandom_range(1, 4));
          end else
            writer_due[w] = cycle + frame.pace;
        end
        W_LINK_NEXT: begin
          int next = allocate(frame);
          close_cycle[writer_chunk[w]]     = cycle;
          close_committed[writer_chunk[w]] = pointer[w].committed;
          passed[w].push_front(writer_chunk[w]);
          if (passed[w].size() > PASSED_CHUNKS)
            void'(passed[w].pop_back());
          links[writer_chunk[w]]        = link_next(12'(next));
          link_written[writer_chunk[w]] = 1;
          writer_chunk[w]      = next;
          pointer[w].chunk     = next;
          pointer[w].committed = 0;
          writer_phase[w]      = W_WORD;
          writer_due[w]        = cycle + (frame.pace > 4 ? frame.pace - 4 : 1);
        end
        W_LINK_LAST: begin
          close_cycle[writer_chunk[w]]     = cycle;
          close_committed[writer_chunk[w]] = pointer[w].committed;
          passed[w].push_front(writer_chunk[w]);
          if (passed[w].size() > PASSED_CHUNKS)
            void'(passed[w].pop_back());
          links[writer_chunk[w]]        = link_last(4'(frame.status), 6'((frame.length - 1) % 64));
          link_written[writer_chunk[w]] = 1;
          pointer[w].valid = 0;
          frame.complete   = 1;
          writer_frame[w]  = null;
          writer_phase[w]  = W_IDLE;
        end
        default: ;
      endcase
    end
  endtask

  // Descriptors become due a fixed time after their header words.
  task automatic step_descriptors();
    foreach (all_frames[i]) begin
      Frame frame = all_frames[i];
      if (!frame.descriptor_due && (frame.complete || frame.committed >= frame.descriptor_words)
          && frame.tag >= 0 && frame.chunks.size() > 0) begin
        frame.descriptor_due   = 1;
        frame.descriptor_cycle = int'(cycle) + frame.descriptor_delay;
      end
    end
  endtask

  // DESCRIPTOR INPUTS AND DECISIONS
  typedef struct {
    bit   valid;
    Frame frame;
    int   in_class;        // queued and not started, same class
    bit   limit_drops;     // some allowed free count gives a drop
    bit   limit_accepts;   // some allowed free count gives an accept
  } take_t;

  take_t       take [PORTS];
  Frame        offered [PORTS];
  int          queued_class [PORTS][2];
  int          free_count_history[$];    // value in each cycle, newest last
  int          queued_now [PORTS];
  // The port compares Q a cycle ahead, with the enqueue of that cycle and
  // without its returns, so its decision sees the Q of the cycle before.
  int          queued_seen [PORTS];
  bit          enqueued_last [PORTS];
  bit          limit_check;
  bit          limit_forced;             // Q forced above every limit

  function automatic int queue_model(input int p);
    int total = 0;
    foreach (all_frames[i]) begin
      Frame frame = all_frames[i];
      if (frame.egress == p && frame.decision == QUEUED)
        total += frame.last_link_read ? frame.chunks.size() - frame.posted : RESERVE_CHUNKS;
    end
    return total;
  endfunction

  // A port is idle when every frame it queued before has freed its chunks
  // and written its END entry, and it has been quiet since. A frame cut by
  // an uncorrectable word may end without an entry, so it is given 20 quiet
  // cycles instead.
  function automatic bit port_idle(input int p);
    int quiet = 2;
    foreach (all_frames[i]) begin
      Frame frame = all_frames[i];
      if (frame.egress != p || frame.decision != QUEUED)
        continue;
      if (frame.freed < frame.chunks.size() || !frame.complete || (!frame.output_seen && frame.first_ecc < 0))
        return 0;
      if (!frame.output_seen)
        quiet = 20;
    end
    return previous_finish[p] + quiet <= cycle;
  endfunction

  task automatic record_takes();
    for (int p = 0; p < PORTS; p++)
      if (in_valid[p] && in_ready[p]) begin
        Frame frame = offered[p];
        frame.idle_take = port_idle(p);
        if (writer_frame[frame.ingress] == frame && writer_chunk[frame.ingress] == frame.chunks[0])
          seen_taken_in_head++;
        take[p].valid = 1;
        take[p].frame = frame;
        take[p].in_class = queued_class[p][frame.high];
        take[p].limit_drops = 0;
        take[p].limit_accepts = 0;
        // The free count may be up to four cycles old where it arrives, and
        // the port may add a register.
        for (int age = 1; age <= 5 && age < free_count_history.size(); age++) begin
          int limit = (free_count_history[free_count_history.size() - 1 - age] * int'(queue_fraction)) / 16;
          if (plant == "queue_limit")
            limit++;
          if (queued_seen[p] > limit) take[p].limit_drops = 1;
          else                        take[p].limit_accepts = 1;
        end
        frame.take_cycle = int'(cycle);
        offered[p] = null;
        for (int i = 0; i < offers[p].size(); i++)
          if (offers[p][i] == frame) begin
            offers[p].delete(i);
            break;
          end
      end
  endtask

  task automatic resolve_takes();
    for (int p = 0; p < PORTS; p++)
      enqueued_last[p] = 0;
    for (int p = 0; p < PORTS; p++)
      if (take[p].valid) begin
        Frame      frame = take[p].frame;
        int        bound = plant == "queue_full" ? 257 : 256;
        bit        full_possible = take[p].in_class >= bound;
        bit        full_certain = take[p].in_class - 1 >= bound;
        // The planted fault leaves the drops of a full class uncounted.
        bit        pulse_limit = counter_pulse[p][CNT_DROP_QUEUE_LIMIT] && !(plant == "drop_counter" && full_possible);
        // A drop holds the intake, so the head waiting for the drain belongs
        // to this descriptor.
        decision_t decision = drop_valid[p] ? DROPPED : QUEUED;
        check("drop_counter", pulse_limit == drop_valid[p],
              $sformatf("port %0d frame %0d %s", p, frame.id,
                        drop_valid[p] ? "dropped without CNT_DROP_QUEUE_LIMIT" : "queued and counted as a drop"));
        case (decision)
          DROPPED:
            if (limit_check && !full_possible)
              check("queue_limit", take[p].limit_drops,
                    $sformatf("port %0d frame %0d dropped for the limit with Q %0d", p, frame.id,
                              queued_seen[p]));
            else if (!limit_check && !limit_forced)
              check("queue_full", full_possible,
                    $sformatf("port %0d frame %0d dropped as full with %0d in its class", p, frame.id,
                              take[p].in_class));
          default: begin
            check("queue_full", !full_certain,
                  $sformatf("port %0d frame %0d queued with %0d in its class", p, frame.id, take[p].in_class));
            if (limit_check)
              check("queue_limit", take[p].limit_accepts,
                    $sformatf("port %0d frame %0d queued with Q %0d above the limit", p, frame.id,
                              queued_seen[p]));
          end
        endcase
        frame.decision = decision;
        if (decision == QUEUED) begin
          queued_class[p][frame.high]++;
          enqueued_last[p] = 1;
        end else
          drops_expected[p].push_back(frame);
        take[p].valid = 0;
      end
  endtask

  // STORE READ PORT
  typedef struct {
    bit     active;
    bit     link;
    int     chunk;
    int     word;
    bit     open;
    bit     first;
    longint since;
    longint ready;      // first cycle it could be granted, -1 before
    bit     found;      // seen committed, stays eligible
  } request_t;

  typedef struct {
    longint            due;
    int                port;
    bit                link;
    int                chunk;
    logic [WORD_W-1:0] data;
    logic [4:0]        bytes;     // frame bytes less one, 31 unless a partial word fetched open
    link_entry_t       entry;
    bit                bad;
  } return_t;

  // Channel 0 is the read request, which the ports use for links, and
  // channel 1 the fetch request for data.
  localparam int LINK_CHANNEL  = 0;
  localparam int FETCH_CHANNEL = 1;
  localparam int PASSED_CHUNKS = 3;     // closed chunks of each writer judged on their words

  // An idle port presents the head link read 4 cycles after it takes the
  // descriptor: class queue write, queue read, descriptor fields with the
  // link asked in F_START, request register. Word 0 follows the link by
  // 2 cycles of capture and compare, the link wait, 3 cycles to the return
  // and 2 to take it and present the fetch.
  localparam int HEAD_ASK_BOUND   = 4;
  localparam int HEAD_LINK_CYCLES = 2 + 3 + 2;

  request_t request [2][PORTS];
  int       closed_chunk [PORTS];
  return_t  returns[$];
  logic [PORTS-1:0] grant_next [2];
  logic [PORTS-1:0] closed_next;
  longint   close_cycle [NUM_CHUNKS];
  int       close_committed [NUM_CHUNKS];
  int       passed [PORTS][$];         // chunks each writer closed, newest first

  // Request lines of one channel.
  function automatic bit ch_valid(input int c, input int p);
    return c == LINK_CHANNEL ? read_valid[p] : fetch_valid[p];
  endfunction
  function automatic int ch_chunk(input int c, input int p);
    return c == LINK_CHANNEL ? int'(read_chunk[p]) : int'(fetch_chunk[p]);
  endfunction
  function automatic bit ch_grant(input int c, input int p);
    return c == LINK_CHANNEL ? read_grant[p] : fetch_grant[p];
  endfunction
  int       data_turn, link_turn;

  function automatic int words_in_link(input int chunk);
    if (!links[chunk].last)
      return 2;
    return links[chunk].rest[5] ? 2 : 1;
  endfunction

  // START POINTS
  // The start point is the first cycle in which the port's progress inputs
  // allow the copy: START_WORDS committed while the writer holds the frame,
  // or the writer gone from it. A frame counts only once the inputs have
  // shown the writer on it, since before that they show nothing of it.
  // Tags count frames modulo 16, so a frame that waits long in its queue can
  // see its writer on a later frame of the same tag. It is still complete,
  // and the port must take it so (tag_reused marks these frames).
  // The cycle in which the writer left a frame is kept for every frame.
  task automatic step_start_points();
    foreach (all_frames[i]) begin
      Frame frame = all_frames[i];
      bit   holds;
      if (frame.raw)
        continue;
      if (frame.tag >= 0 && frame.chunks.size() > 0 && frame.left_cycle < 0) begin
        holds = progress_valid[frame.ingress] && int'(progress_tag[frame.ingress]) == frame.tag;
        if (holds)
          frame.shown = 1;
        else if (frame.shown)
          frame.left_cycle = int'(cycle);
      end
      if (frame.start_cycle >= 0 || frame.tag < 0 || frame.chunks.size() == 0 || frame.decision == DROPPED)
        continue;
      holds = progress_valid[frame.ingress] && int'(progress_tag[frame.ingress]) == frame.tag;
      if (frame.release_cycle >= 0) begin
        if (holds && !frame.tag_reused) begin
          frame.tag_reused = 1;
          seen_tag_reuse++;
        end
        continue;
      end
      if (holds)
        frame.seen_held = 1;
      if (!frame.seen_held)
        continue;
      if (!holds)
        frame.release_cycle = int'(cycle);
      if (frame.start_point < 0 && (!holds || int'(progress_words[frame.ingress]) >= START_WORDS)) begin
        frame.start_point    = int'(cycle);
        frame.start_complete = !holds;
      end
    end
  endtask

  // WORD 0 TIMING
  // A frame certainly starts complete when its start point was its end, or
  // when the writer had left it by the cycle its descriptor was taken. An
  // idle port is in F_START 3 cycles after it takes the descriptor and
  // decides there in the cycle of the start point, or at once when that has
  // passed, so on an idle port the decision itself is known.
  task automatic time_first_fetch(input int p, input Frame frame);
    bit complete_start = frame.start_complete || frame.raw
                         || (frame.release_cycle >= 0 && frame.release_cycle <= frame.take_cycle);
    int copy_start = frame.start_point > frame.take_cycle ? frame.start_point : frame.take_cycle;
    int decision = frame.start_point > frame.take_cycle + 3 ? frame.start_point : frame.take_cycle + 3;
    bit decided = frame.idle_take && frame.start_point >= 0;
    if (decided)
      complete_start = frame.start_complete || (frame.release_cycle >= 0 && frame.release_cycle <= decision);

    check("head_link_ask", frame.head_ask >= 0 && frame.head_ask < int'(cycle)
                           && (!frame.idle_take || frame.head_ask <= frame.take_cycle + HEAD_ASK_BOUND),
          $sformatf("port %0d frame %0d: head link asked in cycle %0d, descriptor taken in %0d%s, word 0 in %0d",
                    p, frame.id, frame.head_ask, frame.take_cycle, frame.idle_take ? " when idle" : "", cycle));
    if (complete_start)
      check("head_after_link", frame.head_return >= 0 && frame.head_return < int'(cycle),
            $sformatf("port %0d frame %0d complete at its start fetches word 0 in cycle %0d, head link back in %0d",
                      p, frame.id, cycle, frame.head_return));
    // A frame whose writer had left it when the port asked its head link, in
    // the first cycle of F_START, starts complete and fetches word 0 in the
    // second cycle after the link returns, whatever the writer shows since.
    // A raw frame is complete when queued, whatever writer 0 shows, so it
    // starts the same way.
    if (frame.raw)
      check("raw_start", frame.head_return >= 0 && int'(cycle) == frame.head_return + 2,
            $sformatf("port %0d raw frame %0d fetches word 0 in cycle %0d, head link back in %0d",
                      p, frame.id, cycle, frame.head_return));
    if (frame.left_cycle >= 0 && frame.left_cycle < frame.head_ask)
      check("word0_after_left", frame.head_return >= 0 && int'(cycle) == frame.head_return + 2,
            $sformatf("port %0d frame %0d, left by its writer in cycle %0d, fetches word 0 in cycle %0d, head link back in %0d",
                      p, frame.id, frame.left_cycle, cycle, frame.head_return));
    // On the threshold word 0 goes out in the second cycle after the decision.
    if (decided && !complete_start)
      check("word0_at_start", int'(cycle) <= decision + 2,
            $sformatf("port %0d frame %0d on the threshold fetches word 0 %0d cycles after its start decision", p,
                      frame.id, int'(cycle) - decision));
    if (bound_waits && frame.idle_take && frame.release_cycle >= 0 && frame.release_cycle + HISTORY <= frame.take_cycle)
      check("word0_latency", int'(cycle) - frame.take_cycle <= HEAD_ASK_BOUND + HEAD_LINK_CYCLES + link_wait,
            $sformatf("port %0d frame %0d: word 0 fetched %0d cycles after the descriptor, bound %0d", p, frame.id,
                      int'(cycle) - frame.take_cycle, HEAD_ASK_BOUND + HEAD_LINK_CYCLES + link_wait));

    if (decided) begin
      int kind = complete_start;
      int size = frame.length < 65 ? 0 : frame.length < 96 ? 1 : 2;
      int first = frame.take_cycle + HEAD_ASK_BOUND <= frame.start_point;
      seen_idle_copies++;
      word0_copies[size][kind][first]++;
      if (int'(cycle) - frame.take_cycle > word0_after_take[size][kind][first])
        word0_after_take[size][kind][first] = int'(cycle) - frame.take_cycle;
      if (int'(cycle) - copy_start > word0_after_start[size][kind][first])
        word0_after_start[size][kind][first] = int'(cycle) - copy_start;
    end
  endtask

  task automatic start_frame(input int p, input Frame frame);
    partial_returned[p] = -1;
    last_link_bytes[p]  = -1;
    frame.start_cycle = int'(cycle);
    time_first_fetch(p, frame);
    frame.start_index = started[p].size();
    if (frame.raw)
      seen_raw_starts++;
    else
      frame.mac_slot = mac_starts[p]++;
    started[p].push_back(frame);
    queued_class[p][frame.high]--;
    if (frame.complete) seen_complete_starts++;
    else                seen_threshold_starts++;
    if (frame.tag_reused)
      seen_reused_starts[frame.high]++;
    for (int i = 1; i < frame.chunks.size(); i++)
      if (frame.chunks[i] == frame.chunks[0])
        seen_chunk_reuse++;
    check("start_threshold", frame.complete || frame.committed >= start_threshold,
          $sformatf("port %0d frame %0d started with %0d words committed", p, frame.id, frame.committed));
    foreach (all_frames[i]) begin
      Frame other = all_frames[i];
      if (other.egress == p && other.decision == QUEUED && other.start_cycle < 0) begin
        if (other.high == frame.high && (plant == "class_order" ? other.take_cycle > frame.take_cycle
                                                                 : other.take_cycle < frame.take_cycle))
          check("class_order", 0, $sformatf("port %0d frame %0d overtook frame %0d of its class", p,
                                             frame.id, other.id));
        if (other.high && !frame.high && other.take_cycle < previous_finish[p])
          check("strict_priority", 0, $sformatf("port %0d low frame %0d started before high frame %0d",
                                                 p, frame.id, other.id));
      end
    end
  endtask

  task automatic step_reads();
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < PORTS; p++) begin
        bit link = c == LINK_CHANNEL;
        bit word = c == FETCH_CHANNEL && fetch_word[p];
        bit open = c == FETCH_CHANNEL && fetch_open[p];
        bit first = c == FETCH_CHANNEL && fetch_first[p];
        if (!ch_valid(c, p)) begin
          check("read_hold", !request[c][p].active, $sformatf("port %0d withdrew a request", p));
          request[c][p].active = 0;
          continue;
        end
        if (request[c][p].active)
          check("read_hold", request[c][p].chunk == ch_chunk(c, p)
                             && (link || (request[c][p].word == (plant == "read_hold" ? 1 - int'(word) : int'(word))
                                          && request[c][p].open == open)),
                $sformatf("port %0d changed a request before its grant", p));
        else begin
          int   chunk = ch_chunk(c, p);
          Frame frame = chunk_frame[chunk];
          request[c][p] = '{active: 1, link: link, chunk: chunk, word: word, open: open, first: first, since: cycle,
                            ready: -1, found: 0};
          check("read_ownership", frame != null && frame.egress == (plant == "read_ownership" ? (p + 1) % PORTS : p)
                                  && frame.decision == QUEUED
                                  && (link || int'(fetch_ingress[p]) == frame.ingress),
                $sformatf("port %0d asks for chunk %0d, which it does not hold", p, chunk));
          // One link read at a time: a new one only after the last returned.
          if (link)
            foreach (returns[i])
              check("link_single", !(returns[i].link && returns[i].port == p),
                    $sformatf("port %0d asks the link of chunk %0d with the link of chunk %0d on its way", p,
                              chunk, returns[i].chunk));
          if (frame != null && frame.egress == p) begin
            // A chunk freed behind the reader can come back later in the same chain.
            bit head_word = chunk_position[chunk] == 0 && !link && word == 0;
            // The copy starts with the first fetch. Link reads of the
            // frame's chain may go out before it, from the head on and at
            // most one chunk ahead.
            if (frame.start_cycle < 0 && link) begin
              check("read_ownership", chunk_position[chunk] == 0 || link_read[frame.chunks[chunk_position[chunk] - 1]],
                    $sformatf("port %0d reads the link of chunk %0d of frame %0d before the chain reaches it",
                              p, chunk, frame.id));
              check("link_ahead", chunk_position[chunk] <= (plant == "link_ahead" ? 0 : 1),
                    $sformatf("port %0d reads the link of chunk %0d of frame %0d before its copy starts",
                              p, chunk_position[chunk], frame.id));
            end
            if (link && chunk_position[chunk] == 0 && frame.head_ask < 0) begin
              frame.head_ask = int'(cycle);
              if (!link_written[chunk])
                seen_held_heads++;
            end
            if (frame.start_cycle < 0 && !link) begin
              check("read_ownership", chunk_position[chunk] == 0,
                    $sformatf("port %0d starts frame %0d away from its head", p, frame.id));
              start_frame(p, frame);
            end
            if (!link)
              check("read_first", first == (plant == "read_first" ? !head_word : head_word),
                    $sformatf("port %0d read_first %0d on chunk %0d word %0d of frame %0d (chunks %p, start %0d)",
                              p, first, chunk, word, frame.id, frame.chunks, frame.start_cycle));
          end
          if (!link) begin
            // After fetch_closed the rest of the chunk waits for its link.
            if (closed_chunk[p] >= 0)
              check("link_after_closed", !(open == (plant != "link_after_closed") && chunk == closed_chunk[p]),
                    $sformatf("port %0d fetches chunk %0d open again after fetch_closed", p, closed_chunk[p]));
            closed_chunk[p] = -1;
            if (open)
              seen_open_reads++;
            else
              seen_read_after_link++;
            // An open fetch follows the port's view of the writer by two
            // cycles (the view register and the request register).
            if (open && frame != null)
              check("open_while_held", frame.left_cycle < 0 || int'(cycle) <= frame.left_cycle + 1,
                    $sformatf("port %0d fetches chunk %0d word %0d of frame %0d open in cycle %0d, left by its writer in %0d",
                              p, chunk, word, frame.id, cycle, frame.left_cycle));
            // Word 0 of a frame may be fetched before its link, since it is
            // full and committed before the copy starts.
            if (!open && chunk_position[chunk] == 0 && word == 0 && !link_read[chunk])
              check("read_after_link", word_kind[2 * chunk] == WORD_FULL && plant != "read_after_link",
                    $sformatf("port %0d fetches word 0 of head chunk %0d before it is full", p, chunk));
            else if (!open)
              check("read_after_link", link_read[chunk] && int'(word) < words_in_link(chunk)
                                       && plant != "read_after_link",
                    $sformatf("port %0d reads chunk %0d word %0d without its link", p, chunk, word));
          end else if (!word_read[chunk][0])
            seen_link_first++;
        end

        if (ch_grant(c, p)) begin
          int      chunk = request[c][p].chunk;
          return_t item;
          if (bound_waits) begin
            int bound = request[c][p].link ? link_wait : request[c][p].first ? first_wait : data_wait;
            check("tb_bound_wait", request[c][p].ready >= 0 && cycle - request[c][p].ready == bound + 1,
                  $sformatf("port %0d %s read of chunk %0d granted %0d cycles after it could be, not %0d", p,
                            request[c][p].link ? "link" : "data", chunk, cycle - request[c][p].ready - 1, bound));
          end
          item.port  = p;
          item.chunk = chunk;
          item.link  = request[c][p].link;
          if (request[c][p].link) begin
            check("store_model", link_written[chunk], $sformatf("link of chunk %0d granted unwritten", chunk));
            item.due   = cycle + link_latency;
            item.entry = links[chunk];
          end else begin
            int address = 2 * chunk + request[c][p].word;
            check("store_model", word_kind[address] != WORD_STALE,
                  $sformatf("port %0d read chunk %0d word %0d before it was written", p, chunk, request[c][p].word));
            item.bytes = 5'd31;
            if (request[c][p].open && word_kind[address] == WORD_PARTIAL) begin
              item.bytes = 5'(word_bytes[address] - 1 + (plant == "partial_count" ? 1 : 0));
              seen_partial_open++;
            end
            item.due  = cycle + data_latency;
            item.data = buffer[address];
            item.bad  = word_bad[address];
            if (item.bad)
              item.data = {8{$urandom}};
            outstanding[chunk]++;
            word_read[chunk][request[c][p].word] = 1;
          end
          returns.push_back(item);
          if (plant == "read_outstanding" && !item.link && item.chunk % 16 == 0) begin
            item.chunk = -1;
            returns.push_back(item);
          end
          request[c][p].active = 0;
        end else if (c == FETCH_CHANNEL && fetch_closed[p]) begin
          check("store_model", request[c][p].open && !request[c][p].found, "fetch_closed on a fetch that cannot close");
          closed_chunk[p] = request[c][p].chunk;
          request[c][p].active = 0;
          seen_closed++;
        end
      end

    // Grants and fetch_closed for the next cycle, from pointers no older than
    // the request.
    grant_next  = '{'0, '0};
    closed_next = '0;
    begin
      bit data_ok [PORTS];
      bit link_ok [PORTS];
      int chosen;
      bit any_first = 0;
      foreach (data_ok[p]) begin
        request_t link_request  = request[LINK_CHANNEL][p];
        request_t fetch_request = request[FETCH_CHANNEL][p];
        data_ok[p] = 0;
        link_ok[p] = 0;
        if (link_request.active && cycle - link_request.since >= decision_delay) begin
          int age = int'(cycle - link_request.since) < stale_age ? int'(cycle - link_request.since) : stale_age;
          int committed;
          link_ok[p] = !current_in(age, link_request.chunk, committed) || plant == "store_link";
        end
        if (fetch_request.active && cycle - fetch_request.since >= decision_delay) begin
          int age = int'(cycle - fetch_request.since) < stale_age ? int'(cycle - fetch_request.since) : stale_age;
          int committed;
          int chunk = fetch_request.chunk;
          bit current = current_in(age, chunk, committed);
          // A chunk among the last closed of its writer is judged on the
          // words it had at the close.
          Frame owner = chunk_frame[chunk];
          bit recent = 0;
          if (!current && owner != null && close_cycle[chunk] >= 0)
            foreach (passed[owner.ingress][k])
              if (passed[owner.ingress][k] == chunk)
                recent = 1;
          if (!fetch_request.open || fetch_request.found)
            data_ok[p] = 1;
          else if (current)
            data_ok[p] = committed > fetch_request.word || plant == "store_model";
          else if (recent && close_committed[chunk] > fetch_request.word)
            data_ok[p] = 1;
          else
            closed_next[p] = bound_waits || $urandom_range(0, 99) >= data_busy / 2;
          if (data_ok[p])
            request[FETCH_CHANNEL][p].found = 1;
          if (data_ok[p] && fetch_request.first)
            any_first = 1;
        end

        // BOUND WAITS
        // The store answers fetch_closed at once, and grants every other
        // request exactly its longest wait after it could first be granted.
        if (bound_waits && data_ok[p]) begin
          int bound = fetch_request.first ? first_wait : data_wait;
          if (request[FETCH_CHANNEL][p].ready < 0)
            request[FETCH_CHANNEL][p].ready = cycle;
          if (cycle - request[FETCH_CHANNEL][p].ready >= bound + (plant == "bound_wait" ? 1 : 0)) begin
            grant_next[FETCH_CHANNEL][p] = 1;
            seen_bound_grants++;
          end
        end
        if (bound_waits && link_ok[p]) begin
          if (request[LINK_CHANNEL][p].ready < 0)
            request[LINK_CHANNEL][p].ready = cycle;
          if (cycle - request[LINK_CHANNEL][p].ready >= link_wait + (plant == "bound_wait" ? 1 : 0)) begin
            grant_next[LINK_CHANNEL][p] = 1;
            seen_bound_grants++;
          end
        end
      end
      if (!bound_waits && $urandom_range(0, 99) >= data_busy) begin
        chosen = -1;
        for (int offset = 1; offset <= PORTS && chosen < 0; offset++) begin
          int p = (data_turn + offset) % PORTS;
          if (data_ok[p] && (request[FETCH_CHANNEL][p].first || !any_first))
            chosen = p;
        end
        if (chosen >= 0) begin
          grant_next[FETCH_CHANNEL][chosen] = 1;
          data_turn = chosen;
        end
      end
      if (!bound_waits && $urandom_range(0, 99) >= link_busy) begin
        chosen = -1;
        for (int offset = 1; offset <= PORTS && chosen < 0; offset++) begin
          int p = (link_turn + offset) % PORTS;
          if (link_ok[p])
            chosen = p;
        end
        if (chosen >= 0) begin
          grant_next[LINK_CHANNEL][chosen] = 1;
          link_turn = chosen;
        end
      end
    end
  endtask

  // Bookkeeping of the returns seen by the ports in this cycle.
  task automatic book_returns();
    for (int i = returns.size() - 1; i >= 0; i--)
      if (returns[i].due == cycle && returns[i].chunk < 0)
        returns.delete(i);
      else if (returns[i].due == cycle) begin
        int   chunk = returns[i].chunk;
        Frame frame = chunk_frame[chunk];
        if (returns[i].link) begin
          if (plant != "read_after_link")
            link_read[chunk] = 1;
          if (frame != null)
            if (chunk_position[chunk] == 0 && frame.head_return < 0)
              frame.head_return = int'(cycle);
          if (links[chunk].last && frame != null)
            frame.last_link_read = 1;
        end else if (plant != "free_after_data")
          outstanding[chunk]--;
        returns.delete(i);
      end
  endtask

  // Each port has its own copy of the return bus, so that the bound waits
  // can return words to several ports in one cycle. The other tests return
  // at most one word a cycle, and the ports without return_valid ignore the
  // bus, so they see what a shared bus would give them.
  task automatic drive_returns();
    bit                           seen_data [PORTS];
    bit                           seen_link [PORTS];
    logic [PORTS-1:0]             data_valid_next = '0;
    logic [PORTS-1:0]             link_valid_next = '0;
    logic [PORTS-1:0][WORD_W-1:0] data_next;
    link_entry_t [PORTS-1:0]      link_next;
    logic [PORTS-1:0]             bad_next;
    logic [PORTS-1:0][4:0]        bytes_next;
    logic [WORD_W-1:0]            data_random;
    link_entry_t                  link_random;
    logic                         bad_random;
    foreach (seen_data[p]) begin
      seen_data[p] = 0;
      seen_link[p] = 0;
    end
    data_random = {8{$urandom}};
    link_random = link_entry_t'($urandom);
    bad_random  = 1'($urandom);
    data_next   = {PORTS{data_random}};
    link_next   = {PORTS{link_random}};
    bad_next    = {PORTS{bad_random}};
    bytes_next  = {PORTS{5'($urandom)}};
    foreach (returns[i])
      if (returns[i].due == cycle + 1) begin
        int p = returns[i].port;
        if (returns[i].link) begin
          check("read_outstanding", !seen_link[p], $sformatf("port %0d has two link returns in one cycle", p));
          seen_link[p] = 1;
          link_valid_next[p] = 1;
          link_next[p] = returns[i].entry;
          if (returns[i].entry.last)
            last_link_bytes[p] = int'(returns[i].entry.rest[4:0]);
          partial_compare(p);
        end else begin
          check("read_outstanding", !seen_data[p], $sformatf("port %0d has two data returns in one cycle", p));
          seen_data[p] = 1;
          data_valid_next[p] = 1;
          data_next[p]  = returns[i].data;
          bytes_next[p] = returns[i].bytes;
          bad_next[p]   = returns[i].bad;
          if (returns[i].bytes != 5'd31)
            partial_returned[p] = int'(returns[i].bytes);
          partial_compare(p);
        end
      end
    return_data       <= data_next;
    return_bytes      <= bytes_next;
    return_link       <= link_next;
    return_ecc_fail   <= bad_next;
    return_data_valid <= data_valid_next;
    return_link_valid <= link_valid_next;
    read_grant        <= grant_next[LINK_CHANNEL];
    fetch_grant       <= grant_next[FETCH_CHANNEL];
    fetch_closed      <= closed_next;
  endtask

  // The count of a partial word fetched open and the last link both come from
  // the writer's byte count and must agree, whichever returns first.
  function automatic void partial_compare(input int p);
    if (partial_returned[p] < 0 || last_link_bytes[p] < 0)
      return;
    check("partial_link", last_link_bytes[p] == partial_returned[p],
          $sformatf("port %0d partial word of %0d bytes, last link of %0d bytes in its word", p,
                    partial_returned[p] + 1, last_link_bytes[p] + 1));
    partial_returned[p] = -1;
    last_link_bytes[p]  = -1;
  endfunction

  // FREE LIST
  int               free_turn;
  logic [PORTS-1:0] free_pending;
  int               free_held_chunk [PORTS];

  // A chunk leaves Q when its free is posted, before it is taken.
  logic [PORTS-1:0] free_posted_seen = '0;

  task automatic step_frees();
    for (int p = 0; p < PORTS; p++) begin
      if (free_valid[p] && !free_posted_seen[p] && chunk_frame[int'(free_chunk[p])] != null)
        chunk_frame[int'(free_chunk[p])].posted++;
      free_posted_seen[p] = free_valid[p] && !free_ready[p];
      if (free_pending[p])
        check("free_hold", free_valid[p] && int'(free_chunk[p]) == free_held_chunk[p] + (plant == "free_hold" ? 1 : 0),
              $sformatf("port %0d changed a free before it was taken", p));
      free_pending[p] = 0;
      if (free_valid[p] && free_ready[p]) begin
        int   chunk = free_chunk[p];
        Frame frame = chunk_frame[chunk];
        int   repeats = plant == "free" && chunk == all_frames[0].chunks[0] ? 2 : 1;
        for (int r = 0; r < repeats; r++) begin
          check("free_once", frame != null && free_seen[chunk] == 0,
                $sformatf("port %0d frees chunk %0d, which is free or freed", p, chunk));
          free_seen[chunk]++;
        end
        if (frame == null)
          continue;
        check("free_owner", frame.egress == (plant == "free_owner" ? (p + 1) % PORTS : p) && frame.decision == QUEUED,
              $sformatf("port %0d frees chunk %0d of frame %0d of port %0d", p, chunk, frame.id, frame.egress));
        check("free_after_link", link_read[chunk], $sformatf("port %0d frees chunk %0d before its link", p, chunk));
        check("free_after_data", outstanding[chunk] == 0,
              $sformatf("port %0d frees chunk %0d with a data read outstanding", p, chunk));
        if (frame.first_ecc < 0 && link_read[chunk])
          for (int w = 0; w < words_in_link(chunk); w++)
            check("free_after_data", word_read[chunk][w],
                  $sformatf("port %0d frees chunk %0d without reading word %0d", p, chunk, w));
        frame.freed++;

        // COPY END
        // With the last chunk of a copy freed, no request and no return of
        // the frame is left on the store for the next frame to take.
        if (frame.freed == frame.chunks.size()) begin
          bit left;
          left = 0;
          for (int c = 0; c < 2; c++)
            if (request[c][p].active && request[c][p].chunk inside {frame.chunks})
              left = 1;
          foreach (returns[i])
            if (returns[i].port == p && returns[i].chunk inside {frame.chunks})
              left = 1;
          check("copy_end", !left, $sformatf("port %0d frees the last chunk of frame %0d with a read of it on the store",
                                             p, frame.id));
          seen_copy_ends++;
        end
        chunk_frame[chunk] = null;
        free_cycle[chunk] = cycle;
        pool.push_back(chunk);
        if (cycle > previous_finish[p])
          previous_finish[p] = cycle;
      end else if (free_valid[p]) begin
        free_pending[p] = 1;
        free_held_chunk[p] = free_chunk[p];
      end
    end
  endtask

  task automatic drive_free_ready();
    logic [PORTS-1:0] ready_next = '0;
    for (int offset = 1; offset <= PORTS; offset++) begin
      int p = (free_turn + offset) % PORTS;
      if (free_pending[p] && $urandom_range(0, 99) >= free_stall[p]) begin
        ready_next[p] = 1;
        free_turn = p;
        break;
      end
    end
    free_ready <= ready_next;
  endtask

  // DRAIN
  Frame drained[$];
  bit   pool_lost;

  task automatic step_drops();
    for (int p = 0; p < PORTS; p++)
      if (drop_valid[p] && drop_ready[p]) begin
        check("drop_head", drops_expected[p].size() > 0
                           && int'(drop_head[p]) == drops_expected[p][0].chunks[0] + (plant == "drop_head" ? 1 : 0),
              $sformatf("port %0d drops head %0d out of turn", p, drop_head[p]));
        if (drops_expected[p].size() > 0)
          drained.push_back(drops_expected[p].pop_front());
      end
    for (int i = drained.size() - 1; i >= 0; i--)
      if (drained[i].complete) begin
        foreach (drained[i].chunks[k]) begin
          chunk_frame[drained[i].chunks[k]] = null;
          if (plant == "free_all" && !pool_lost)
            pool_lost = 1;
          else
            pool.push_back(drained[i].chunks[k]);
        end
        drained[i].finish_cycle = int'(cycle);
        drained.delete(i);
      end
  endtask

  // TX FIFO SINKS
  fifo_entry_t  sink [PORTS][$];
  longint       sink_time [PORTS][$];         // cycle each entry was written
  int           sink_written [PORTS];
  int           sink_read [PORTS];
  int           sink_read_history [PORTS][$];
  int           sink_credit [PORTS];          // fifths of a byte
  bit           sink_active [PORTS];          // the MAC is inside a frame
  bit           sink_gap [PORTS];
  bit           parse_open [PORTS];
  bit           parse_partial [PORTS];
  byte unsigned parse_bytes [PORTS][$];
  int           underruns [PORTS];
  bit           underran [PORTS];             // the frame on the wire has underrun
  int           underrun_frames;

  task automatic finish_output(input int p, input int status);
    byte unsigned got[$] = parse_bytes[p];
    int           id = got.size() >= 20 ? {got[18], got[19]} : -1;
    Frame         frame = null;
    for (int i = 0; i < started[p].size(); i++) begin
      Frame candidate = started[p][i];
      if (candidate.output_seen || candidate.silent)
        continue;
      // A frame cut short by an uncorrectable word may end before its
      // identification bytes. It is then the oldest frame that could have
      // sent something, one whose bad word is not word 0.
      if ((id >= 0 && id == ((candidate.id + (plant == "tx_order" ? 1 : 0)) & 16'hFFFF))
          || (id < 0 && candidate.first_ecc > 0)) begin
        frame = candidate;
        break;
      end
      check("tx_order", candidate.first_ecc >= 0 && candidate.start_cycle >= 0,
            $sformatf("port %0d sent frame id %0d ahead of frame %0d", p, id, candidate.id));
      candidate.silent = 1;
    end
    check("tx_order", frame != null, $sformatf("port %0d sent a frame that is not its own (id %0d)", p, id));
    if (frame == null)
      return;
    frame.output_seen = 1;
    if (cycle > previous_finish[p])
      previous_finish[p] = cycle;
    begin
      byte unsigned want[];
      logic [47:0]  next_mac = '0;
      if (!frame.raw) begin
        next_mac = mac_read[p][frame.mac_slot];
        check("mac_read", mac_read_index[p][frame.mac_slot] == 256 * int'(frame.bank) + frame.nexthop
                          + (plant == "mac_read" ? 1 : 0),
              $sformatf("port %0d frame %0d read MAC entry %0h", p, frame.id, mac_read_index[p][frame.mac_slot]));
      end
      expected_bytes(frame, next_mac, want);
      if (frame.first_ecc < 0) begin
        bit same = got.size() == want.size();
        for (int i = 0; i < got.size() && same; i++)
          same = got[i] == want[i];
        check("tx_bytes", same, $sformatf("port %0d frame %0d (%0d bytes, got %0d) differs", p, frame.id,
                                           want.size(), got.size()));
        if (!same)
          for (int i = 0; i < got.size() && i < want.size(); i++)
            if (got[i] != want[i]) begin
              $display("  first difference at byte %0d: got %02h, want %02h", i, got[i], want[i]);
              break;
            end
        check("tx_status", status == frame.status + (plant == "tx_status" && frame.status != 0 ? 1 : 0),
              $sformatf("port %0d frame %0d ended with status %0d, want %0d", p, frame.id, status, frame.status));
      end else begin
        bit prefix = got.size() <= 32 * frame.first_ecc;
        for (int i = 0; i < got.size() && prefix; i++)
          prefix = got[i] == want[i];
        check("ecc_end", status == (plant == "ecc" ? STATUS_FCS : STATUS_ECC),
              $sformatf("port %0d frame %0d with a bad word %0d ended with status %0d", p, frame.id,
                        frame.first_ecc, status));
        check("ecc_end", prefix && frame.first_ecc > 0,
              $sformatf("port %0d frame %0d with bad word %0d sent %0d bytes", p, frame.id, frame.first_ecc,
                        got.size()));
      end
    end
  endtask

  task automatic step_sinks();
    for (int p = 0; p < PORTS; p++) begin
      if (tx_valid[p]) begin
        fifo_entry_t entry = tx_entry[p];
        check("tx_overflow", sink[p].size() < TX_DEPTH, $sformatf("port %0d wrote a full TX FIFO", p));
        sink[p].push_back(entry);
        sink_time[p].push_back(cycle);
        sink_written[p]++;
        case (entry.kind)
          ENTRY_START, ENTRY_DATA: begin
            check("tx_format", (entry.kind == ENTRY_START) != parse_open[p] && !parse_partial[p],
                  $sformatf("port %0d entry kind %0d out of place", p, entry.kind));
            if (entry.kind == ENTRY_START) begin
              parse_bytes[p].delete();
              if (started[p].size() > 0) begin
                int wait_cycles = int'(cycle) - started[p][started[p].size() - 1].start_cycle;
                first_entry_total += wait_cycles;
                first_entry_count++;
                if (wait_cycles > first_entry_worst)
                  first_entry_worst = wait_cycles;
              end
            end
            parse_open[p] = 1;
            parse_partial[p] = entry.count != (plant == "tx_format" ? 2'd2 : 2'd3);
            for (int b = 0; b <= int'(entry.count); b++)
              parse_bytes[p].push_back(entry.data[8 * b +: 8]);
          end
          ENTRY_END: begin
            check("tx_format", parse_open[p], $sformatf("port %0d END outside a frame", p));
            if (parse_open[p])
              finish_output(p, int'(entry.data[3:0]));
            parse_open[p] = 0;
            parse_partial[p] = 0;
          end
          default: check("tx_format", 0, $sformatf("port %0d entry kind 3", p));
        endcase
      end

      // TRANSMIT MAC
      case (sink_mode[p])
        SINK_FAST:
          if (sink[p].size() > 0) begin
            void'(sink[p].pop_front());
            void'(sink_time[p].pop_front());
            sink_read[p]++;
          end
        SINK_LINE: begin
          if (sink_active[p] || sink_gap[p])
            sink_credit[p] += plant == "underrun" || plant == "short_underrun" ? 16 : 8;
          if (!sink_active[p] && !sink_gap[p] && sink[p].size() > 0) begin
            check("tx_format", sink[p][0].kind == ENTRY_START, $sformatf("port %0d MAC found no START", p));
            sink_active[p] = 1;
            sink_credit[p] = -40;          // preamble and SFD
            underran[p]    = 0;
          end
          while (sink_active[p] && sink[p].size() > 0 && sink_credit[p] >= 0) begin
            fifo_entry_t entry = sink[p].pop_front();
            longint      written = sink_time[p].pop_front();
            // The MAC was due to take the entry when its credit reached zero,
            // and the credit grows by 8 a cycle. The START entry only opens
            // the frame.
            if (entry.kind != ENTRY_START) begin
              real slack = real'(cycle - written) - real'(sink_credit[p]) / 8.0;
              if (slack < least_slack)
                least_slack = slack;
            end
            sink_read[p]++;
            if (entry.kind == ENTRY_END) begin
              sink_active[p] = 0;
              sink_gap[p] = 1;
              sink_credit[p] = -60;        // interframe gap
            end else
              sink_credit[p] -= 5 * (int'(entry.count) + 1);
          end
          if (sink_active[p] && sink[p].size() == 0 && sink_credit[p] >= 20) begin
            if (!quiet_underrun)
              check("underrun", 0, $sformatf("port %0d TX FIFO ran empty in mid-frame", p));
            underruns[p]++;
            if (!underran[p])
              underrun_frames++;
            underran[p]    = 1;
            sink_credit[p] = 0;
          end
          if (sink_gap[p] && sink_credit[p] >= 0)
            sink_gap[p] = 0;
        end
        default: ;
      endcase
    end
  endtask

  task automatic drive_tx_free();
    for (int p = 0; p < PORTS; p++) begin
      int read_seen;
      sink_read_history[p].push_back(sink_read[p]);
      while (sink_read_history[p].size() > TX_SYNC)
        void'(sink_read_history[p].pop_front());
      read_seen = sink_read_history[p][0];
      tx_free[p] <= sink_mode[p] == SINK_CLOSED ? 10'd0
                  : 10'(TX_DEPTH - (sink_written[p] - read_seen) + (plant == "tx_overflow" ? 16 : 0));
    end
  endtask

  // EVENTS
  int  ecc_pulses [PORTS];
  int  releases [PORTS][2];
  int  mac_valids [PORTS];

  typedef struct {
    bit   valid;
    bit   bank;
    int   index;
    logic [47:0] data;
  } host_write_t;

  host_write_t host_writes[$];
  bit          collision_plant;

  task automatic step_events();
    for (int p = 0; p < PORTS; p++) begin
      logic [PORT_COUNTERS-1:0] allowed = '0;
      allowed[CNT_DROP_QUEUE_LIMIT] = plant != "counter_bits";
      allowed[CNT_TX_ECC]           = 1;
      check("counter_bits", (counter_pulse[p] & ~allowed) == '0,
            $sformatf("port %0d pulses counters %h", p, counter_pulse[p]));
      if (counter_pulse[p][CNT_TX_ECC])
        ecc_pulses[p]++;
      if (bank_release[p])
        releases[p][bank_release_bank[p]]++;
      if (mac_valid[p])
        mac_valids[p]++;
      if (mac_grant[p]) begin
        check("mac_hold", !(table_write_valid && table_select == 2'd1),
              $sformatf("port %0d MAC read granted in a host write cycle", p));
        mac_read[p].push_back(mac_model[mac_bank[p]][mac_index[p]]);
        mac_read_index[p].push_back(256 * int'(mac_bank[p]) + int'(mac_index[p]));
      end
    end
    check("mac_grant", $countones(mac_grant) <= 1, "two MAC grants in one cycle");
  endtask

  task automatic step_table();
    if (table_write_valid && table_select == 2'd1)
      mac_model[table_write_bank][table_write_index[7:0]] = table_write_data[47:0];
  endtask

  task automatic drive_host();
    table_write_valid <= 1'b0;
    if (host_writes.size() > 0) begin
      host_write_t item = host_writes.pop_front();
      if (item.valid) begin
        table_write_valid <= 1'b1;
        table_select      <= 2'd1;
        table_write_bank  <= item.bank;
        table_write_index <= ENDPOINT_W'(item.index);
        table_write_data  <= {16'($urandom), item.data};
      end
    end
  endtask

  // OUTPUTS FOR THE NEXT CYCLE
  task automatic drive_offers();
    for (int p = 0; p < PORTS; p++) begin
      // In the core a descriptor follows its writer's start by some 40
      // cycles, so the port's progress inputs show the frame before it comes.
      if (offered[p] == null)
        foreach (offers[p][i])
          if (offers[p][i].descriptor_due && cycle + 1 >= offers[p][i].descriptor_cycle
              && (offers[p][i].shown || offers[p][i].complete)) begin
            offered[p] = offers[p][i];
            break;
          end
      in_valid[p] <= offered[p] != null;
      if (offered[p] != null) begin
        descriptor_t desc;
        desc.head       = 12'(offered[p].chunks[0]);
        desc.nexthop    = 8'(offered[p].nexthop);
        desc.bank       = offered[p].bank;
        desc.high_class = plant == "priority" ? !offered[p].high : offered[p].high;
        desc.ingress    = 3'(offered[p].ingress);
        desc.tag        = 4'(offered[p].tag);
        desc.raw        = offered[p].raw;
        in_desc[p] <= desc;
      end
    end
  endtask

  task automatic drive_state();
    for (int a = HISTORY - 1; a > 0; a--)
      history[a] = history[a - 1];
    history[0] = pointer;
    for (int w = 0; w < PORTS; w++) begin
      progress_valid[w] <= history[progress_age][w].valid;
      progress_tag[w]   <= 4'(history[progress_age][w].tag);
      progress_words[w] <= 6'(history[progress_age][w].progress);
    end
    begin
      int value = free_count_override >= 0 ? free_count_override : pool.size();
      free_count <= 12'(value);
      free_count_history.push_back(value);
      if (free_count_history.size() > 16)
        void'(free_count_history.pop_front());
    end
    for (int p = 0; p < PORTS; p++)
      drop_ready[p] <= $urandom_range(0, 99) >= drop_stall;
  endtask

  // TRACE
  int trace_port = -1;

  task automatic trace();
    int p = trace_port;
    if (p < 0)
      return;
    if (read_valid[p] && (read_grant[p] || !request[LINK_CHANNEL][p].active))
      $display("%0d: port %0d link chunk %0d%s", cycle, p, read_chunk[p], read_grant[p] ? " granted" : "");
    if (fetch_valid[p] && (fetch_grant[p] || fetch_closed[p] || !request[FETCH_CHANNEL][p].active))
      $display("%0d: port %0d data chunk %0d word %0d open %0d%s%s", cycle, p, fetch_chunk[p], fetch_word[p],
               fetch_open[p], fetch_grant[p] ? " granted" : "", fetch_closed[p] ? " closed" : "");
    if (return_data_valid[p] || return_link_valid[p])
      $display("%0d: port %0d return%s%s", cycle, p, return_data_valid[p] ? " data" : "",
               return_link_valid[p] ? " link" : "");
    if (tx_valid[p])
      $display("%0d: port %0d tx kind %0d count %0d fifo %0d free %0d", cycle, p, tx_entry[p].kind,
               tx_entry[p].count, sink[p].size(), tx_free[p]);
  endtask

  // EDGE
  always @(posedge core_clk) begin
    cycle++;
    trace();
    if (core_reset)
      check_reset_outputs();
    else begin
      resolve_takes();
      for (int p = 0; p < PORTS; p++) begin
        queued_seen[p] = queued_now[p] + (enqueued_last[p] ? RESERVE_CHUNKS : 0);
        queued_now[p]  = queue_model(p);
      end
      step_frees();
      book_returns();
      step_start_points();
      step_reads();
      step_drops();
      record_takes();
      step_sinks();
      step_events();
      drive_returns();
      drive_free_ready();
      drive_offers();
      drive_tx_free();
    end
    step_writers();
    step_descriptors();
    step_table();
    drive_state();
    drive_host();
  end

  // RESET
  longint reset_cycles;

  task automatic check_reset_outputs();
    reset_cycles++;
    if (reset_cycles > 1) begin
      check("reset_quiet", in_ready == '0 && read_valid == '0 && fetch_valid == '0 && free_valid == '0 && drop_valid == '0
                           && mac_request == '0 && tx_valid == '0 && bank_release == '0,
            "a handshake is active during the core reset");
      for (int p = 0; p < PORTS; p++)
        check("reset_quiet", counter_pulse[p] == '0, "a counter pulse during the core reset");
    end
    drive_offers();
    read_grant        <= '0;
    fetch_grant       <= '0;
    fetch_closed      <= '0;
    return_data_valid <= '0;
    return_link_valid <= '0;
    free_ready   <= '0;
    for (int p = 0; p < PORTS; p++)
      tx_free[p] <= 10'(TX_DEPTH);
  endtask

  // The models forget every frame, as the core does on a reset.
  task automatic clear_models();
    pool.delete();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      if (plant != "tb_pool" || c < 10)
        pool.push_back(c);
      chunk_frame[c] = null;
      free_seen[c]   = 0;
      outstanding[c] = 0;
    end
    all_frames.delete();
    for (int p = 0; p < PORTS; p++) begin
      offers[p].delete();
      started[p].delete();
      drops_expected[p].delete();
      mac_read[p].delete();
      mac_read_index[p].delete();
      mac_starts[p] = 0;
      writer_queue[p].delete();
      writer_frame[p]   = null;
      writer_phase[p]   = W_IDLE;
      pointer[p]        = '{valid: 0, tag: 0, chunk: 0, committed: 0, progress: 0};
      offered[p]        = null;
      take[p].valid     = 0;
      request[LINK_CHANNEL][p].active  = 0;
      request[FETCH_CHANNEL][p].active = 0;
      passed[p].delete();
      closed_chunk[p]   = -1;
      partial_returned[p] = -1;
      last_link_bytes[p]  = -1;
      queued_class[p]   = '{0, 0};
      sink[p].delete();
      sink_time[p].delete();
      sink_written[p]   = 0;
      sink_read[p]      = 0;
      sink_read_history[p].delete();
      sink_active[p]    = 0;
      sink_gap[p]       = 0;
      parse_open[p]     = 0;
      parse_partial[p]  = 0;
      ecc_pulses[p]     = 0;
      releases[p]       = '{0, 0};
      mac_valids[p]     = 0;
      previous_finish[p] = 0;
      free_pending[p]   = 0;
    end
    for (int a = 0; a < HISTORY; a++)
      history[a] = pointer;
    returns.delete();
    drained.delete();
  endtask

  // SCENARIO HELPERS
  function automatic Frame add_frame(input int ingress, input int egress, input int length, input bit high,
                                     input int pace = 20, input int descriptor_words = 2,
                                     input int descriptor_delay = 40, input int status = STATUS_GOOD,
                                     input int write_at = 0);
    Frame frame = make_frame(ingress, egress, length, high, status);
    frame.pace             = pace;
    frame.descriptor_words = descriptor_words;
    frame.descriptor_delay = descriptor_delay;
    frame.write_at         = int'(cycle) + write_at;
    frame.tag              = -1;
    writer_queue[ingress].push_back(frame);
    offers[egress].push_back(frame);
    return frame;
  endfunction

  function automatic void set_ecc(input Frame frame, input int word);
    frame.ecc_word[word] = 1;
    if (frame.first_ecc < 0 || word < frame.first_ecc)
      frame.first_ecc = word;
  endfunction

  function automatic bit all_done();
    if (pool.size() != NUM_CHUNKS || returns.size() != 0 || drained.size() != 0)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (writer_frame[p] != null || writer_queue[p].size() != 0 || offers[p].size() != 0
          || offered[p] != null || parse_open[p] || sink[p].size() != 0)
        return 0;
    foreach (all_frames[i]) begin
      Frame frame = all_frames[i];
      if (frame.decision == PENDING)
        return 0;
      if (frame.decision == QUEUED && !frame.output_seen && frame.first_ecc < 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic run_until_done(input int limit);
    int waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check("completion", all_done(), $sformatf("traffic not finished after %0d cycles: pool %0d", limit,
                                               pool.size()));
    repeat (20) @(posedge core_clk);
  endtask

  task automatic final_checks();
    for (int p = 0; p < PORTS; p++) begin
      int ecc_frames = 0;
      int taken [2] = '{0, 0};
      foreach (all_frames[i]) begin
        Frame frame = all_frames[i];
        if (frame.egress != p || frame.decision == PENDING)
          continue;
        if (!frame.raw)
          taken[frame.bank]++;
        if (frame.decision == QUEUED && frame.first_ecc >= 0)
          ecc_frames++;
        if (frame.decision == QUEUED && frame.first_ecc == 0)
          check("ecc_first_word", !frame.output_seen, $sformatf("frame %0d with a bad word 0 was sent", frame.id));
      end
      if (plant == "ecc" && ecc_frames > 0)
        ecc_frames--;
      if (plant == "bank_release" && p == 0)
        taken[0]++;
      check("raw_mac", mac_read[p].size() == mac_starts[p],
            $sformatf("port %0d made %0d MAC reads for %0d frames that need one", p, mac_read[p].size(),
                      mac_starts[p]));
      check("ecc_count", ecc_pulses[p] == ecc_frames,
            $sformatf("port %0d counted %0d ECC frames, want %0d", p, ecc_pulses[p], ecc_frames));
      for (int b = 0; b < 2; b++)
        check("bank_release", releases[p][b] == taken[b],
              $sformatf("port %0d released bank %0d %0d times for %0d frames", p, b, releases[p][b], taken[b]));
    end
    check("free_all", pool.size() == NUM_CHUNKS, $sformatf("%0d chunks missing", NUM_CHUNKS - pool.size()));
    check("ram_collision", ram_check_pkg::collisions == 0,
          $sformatf("%0d block RAM collisions", ram_check_pkg::collisions));
  endtask

  task automatic load_mac_table();
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < NUM_NEXTHOPS; i++) begin
        host_write_t item;
        item.valid = 1;
        item.bank  = 1'(b);
        item.index = i;
        item.data  = {8'h0A, 8'(b), 8'(i), 24'($urandom)};
        host_writes.push_back(item);
      end
  endtask

  task automatic reset_core(input int length);
    core_reset   = 1;
    reset_cycles = 0;
    repeat (length) @(posedge core_clk);
    clear_models();
    @(negedge core_clk);
    core_reset = 0;
  endtask

  function automatic int random_length();
    int lengths[] = '{64, 65, 70, 95, 96, 97, 100, 127, 128, 129, 160, 191, 192, 193, 255, 256, 257,
                      500, 1000, 1517, 1518, 1521, 1522};
    if ($urandom_range(0, 2) == 0)
      return $urandom_range(64, 1522);
    return lengths[$urandom_range(0, lengths.size() - 1)];
  endfunction

  // SCENARIOS
  task automatic scenario_basic();
    for (int ingress = 0; ingress < PORTS; ingress++)
      for (int n = 0; n < 12; n++)
        void'(add_frame(ingress, $urandom_range(0, PORTS - 1), random_length(), 1'($urandom_range(0, 1))));
    if (plant == "tx_overflow") begin
      quiet_underrun = 1;
      for (int p = 0; p < PORTS; p++)
        sink_mode[p] = SINK_PAUSED;
      repeat (5000) @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        sink_mode[p] = SINK_FAST;
    end
    run_until_done(200000);
  endtask

  task automatic scenario_complete();
    quiet_underrun = 1;
    for (int ingress = 0; ingress < PORTS; ingress++)
      for (int n = 0; n < 10; n++)
        void'(add_frame(ingress, (ingress + n) % PORTS, random_length(), 1'($urandom_range(0, 1)), 1, 1000,
                        $urandom_range(1, 300)));
    run_until_done(200000);
  endtask

  task automatic scenario_status();
    for (int n = 0; n < 24; n++)
      void'(add_frame(n % PORTS, (n * 3) % PORTS, random_length(), 1'(n % 2), 20, 2, 40,
                      n % 3 == 0 ? STATUS_GOOD : 1 + n % 8));
    // A frame that its writer never starts cannot finish.
    if (plant == "completion")
      void'(add_frame(0, 1, 100, 0, 20, 2, 40, STATUS_GOOD, 1000000000));
    run_until_done(plant == "completion" ? 20000 : 200000);
  endtask

  task automatic scenario_priority();
    Frame low [3];
    Frame high [2];
    Frame order [$];
    sink_mode[0] = SINK_CLOSED;
    quiet_underrun = 1;
    low[0] = add_frame(1, 0, 300, 0, 1, 1000, 10);
    repeat (400) @(posedge core_clk);
    low[1]  = add_frame(2, 0, 200, 0, 1, 1000, 10);
    low[2]  = add_frame(3, 0, 100, 0, 1, 1000, 100);
    high[0] = add_frame(4, 0, 150, 1, 1, 1000, 150);
    high[1] = add_frame(5, 0, 400, 1, 1, 1000, 200);
    repeat (600) @(posedge core_clk);
    sink_mode[0] = SINK_FAST;
    run_until_done(50000);
    // The frame taken first leaves first, then the high class, then the
    // rest of the low class.
    order = '{low[0], high[0], high[1], low[1], low[2]};
    check("strict_priority", low[1].take_cycle < low[2].take_cycle && high[0].take_cycle < high[1].take_cycle
                             && low[0].take_cycle < low[1].take_cycle,
          "descriptors reached the port in an order the test does not expect");
    foreach (order[i])
      check("strict_priority", started[0].size() == 5 && started[0][i] == order[i],
            $sformatf("frame %0d is not the frame number %0d sent", order[i].id, i));
  endtask

  // Descriptors reach the port at chosen limits: alternately exactly at Q,
  // where the frame is queued, and one below, where it is dropped.
  task automatic scenario_queue_limit();
    sink_mode[0] = SINK_CLOSED;
    quiet_underrun = 1;
    free_stall[0] = 100;
    for (int n = 0; n < 24; n++) begin
      Frame frame = add_frame(n % PORTS, 0, n < 2 ? 64 : 200, 1'(n % 2), 1, 1000, 100000);
      int   fraction = n % 4 == 3 ? 15 : n % 4 == 2 ? 3 : 8;
      int   target;
      while (!frame.complete)
        @(posedge core_clk);
      repeat (60) @(posedge core_clk);
      target = queue_model(0) - (n % 2);
      if (target < 0)
        target = 0;
      queue_fraction <= 4'(fraction);
      free_count_override = (16 * target + fraction - 1) / fraction;
      repeat (8) @(posedge core_clk);
      frame.descriptor_cycle = int'(cycle) + 1;
      repeat (8) @(posedge core_clk);
    end
    free_count_override = -1;
    queue_fraction <= 4'd8;
    free_stall[0] = 0;
    sink_mode[0] = SINK_FAST;
    run_until_done(100000);
  endtask

  // The chunk count cannot hold 256 frames within any limit, so the count is
  // forced to zero while one class fills up.
  task automatic scenario_queue_full();
    Frame last;
    Frame fill[$];
    sink_mode[0] = SINK_CLOSED;
    quiet_underrun = 1;
    limit_check = 0;
    free_count_override = 4095;
    queue_fraction <= 4'd15;
    void'(add_frame(0, 0, 100, 0, 1, 1000, 10));
    repeat (100) @(posedge core_clk);
    force g_port[0].u_port.queued_chunks = '0;
    for (int n = 0; n < 257; n++)
      fill.push_back(add_frame(n % PORTS, 0, 64, 1, 1, 1000, 10 + n));
    foreach (fill[n])
      while (fill[n].decision == PENDING)
        @(posedge core_clk);
    last = fill[0];
    foreach (fill[n])
      if (fill[n].take_cycle > last.take_cycle)
        last = fill[n];
    foreach (fill[n])
      check("queue_full", fill[n].decision == (fill[n] == last ? DROPPED : QUEUED),
            $sformatf("descriptor taken at cycle %0d of 257 for one class was not %s", fill[n].take_cycle,
                      fill[n] == last ? "dropped" : "queued"));
    force g_port[0].u_port.queued_chunks = 12'd4000;
    limit_forced = 1;
    last = add_frame(1, 0, 64, 1, 1, 1000, 10);
    while (last.decision == PENDING)
      @(posedge core_clk);
    check("queue_full", last.decision == DROPPED, "a full class over the limit was not dropped");
    last = add_frame(2, 0, 64, 0, 1, 1000, 10);
    while (last.decision == PENDING)
      @(posedge core_clk);
    check("queue_limit", last.decision == DROPPED, "a descriptor over the limit was not dropped");
    limit_forced = 0;
    release g_port[0].u_port.queued_chunks;
    free_count_override = -1;
    sink_mode[0] = SINK_FAST;
    run_until_done(200000);
  endtask

  task automatic scenario_start();
    int lengths[] = '{64, 65, 95, 96, 97, 150, 1522, 200};
    quiet_underrun = 1;
    stale_age = 4;
    progress_age = 4;
    for (int n = 0; n < 16; n++)
      void'(add_frame(n % PORTS, (n + 3) % PORTS, lengths[n % 8], 1'(n % 2), 40, 0, 3, STATUS_GOOD,
                      (n / PORTS) * 3000));
    for (int p = 0; p < PORTS; p++)
      sink_mode[p] = SINK_FAST;
    run_until_done(200000);
  endtask

  task automatic scenario_ecc();
    int plan [][] = '{'{0}, '{1}, '{2}, '{5}, '{3, 7}, '{0, 4}, '{12}, '{40}};
    for (int n = 0; n < 32; n++) begin
      Frame frame = add_frame(n % PORTS, (n * 5) % PORTS, n % 8 == 7 ? 1518 : 200 + 40 * (n % 8),
                              1'(n % 3 == 0), n % 2 == 0 ? 20 : 1, 2, 40);
      if (n % 4 != 3)
        foreach (plan[n % 8][k])
          if (32 * plan[n % 8][k] < frame.length)
            set_ecc(frame, plan[n % 8][k]);
      if (plant == "ecc_first_word" && frame.first_ecc >= 2)
        frame.first_ecc = 0;
    end
    run_until_done(200000);
  endtask

  task automatic scenario_mac();
    quiet_underrun = 1;
    for (int n = 0; n < 400; n++)
      void'(add_frame(n % PORTS, (n + n / PORTS) % PORTS, 64 + n % 200, 1'(n % 2), 1, 1000, 20));
    for (int n = 0; n < 3000; n++) begin
      host_write_t item;
      item.valid = n % 3 != 2;
      item.bank  = 1'($urandom);
      item.index = $urandom_range(0, 255);
      item.data  = {8'h0B, 40'($urandom)};
      host_writes.push_back(item);
    end
    if (plant == "mac_grant") begin
      repeat (300) @(negedge core_clk);
      force u_table.mac_grant = 8'b0000_0011;
      @(negedge core_clk);
      release u_table.mac_grant;
    end
    // A read forced onto the entry being written must show up as a collision.
    if (plant == "collision") begin
      repeat (200) @(negedge core_clk);
      while (!(table_write_valid && table_select == 2'd1 && u_table.chosen != '0))
        @(negedge core_clk);
      force u_table.read_enable = 1'b1;
      force u_table.read_address = {table_write_bank, table_write_index[7:0]};
      @(negedge core_clk);
      release u_table.read_enable;
      release u_table.read_address;
    end
    run_until_done(100000);
  endtask

  task automatic scenario_random(input int frames);
    stale_age    = $urandom_range(0, 4);
    progress_age = $urandom_range(0, 4);
    data_busy    = $urandom_range(0, 40);
    link_busy    = $urandom_range(0, 40);
    drop_stall   = $urandom_range(0, 50);
    queue_fraction <= 4'($urandom_range(1, 15));
    for (int p = 0; p < PORTS; p++) begin
      free_stall[p] = $urandom_range(0, 30);
      sink_mode[p] = $urandom_range(0, 3) == 0 ? SINK_FAST : SINK_LINE;
    end
    decision_delay = $urandom_range(0, 3);
    data_latency   = $urandom_range(1, 6);
    link_latency   = $urandom_range(1, 4);
    pool_lifo      = 1'($urandom_range(0, 1));
    $display("random knobs: stale %0d progress %0d data busy %0d link busy %0d decision %0d latency %0d/%0d lifo %0d",
             stale_age, progress_age, data_busy, link_busy, decision_delay, data_latency, link_latency, pool_lifo);
    for (int n = 0; n < frames; n++) begin
      Frame frame = add_frame($urandom_range(0, PORTS - 1), $urandom_range(0, PORTS - 1), random_length(),
                              1'($urandom_range(0, 1)), $urandom_range(0, 3) == 0 ? 1 : 20,
                              $urandom_range(1, 3), $urandom_range(20, 60),
                              $urandom_range(0, 9) == 0 ? 1 + $urandom_range(0, 7) : STATUS_GOOD);
      if ($urandom_range(0, 19) == 0)
        set_ecc(frame, $urandom_range(0, (frame.length - 1) / 32));
    end
    for (int n = 0; n < 2000; n++) begin
      host_write_t item;
      item.valid = $urandom_range(0, 9) == 0;
      item.bank  = 1'($urandom);
      item.index = $urandom_range(0, 255);
      item.data  = {8'h0C, 40'($urandom)};
      host_writes.push_back(item);
    end
    run_until_done(2000000);
  endtask

  task automatic scenario_reset();
    Frame early;
    for (int n = 0; n < 40; n++)
      void'(add_frame(n % PORTS, $urandom_range(0, PORTS - 1), random_length(), 1'(n % 2)));
    repeat (3000) @(posedge core_clk);
    core_reset   = 1;
    reset_cycles = 0;
    if (plant == "reset_quiet")
      force g_port[3].u_port.core_reset = 1'b0;
    repeat (4) @(posedge core_clk);
    clear_models();
    early = add_frame(0, 5, 300, 1, 1, 1000, 1000000);
    repeat (60) @(posedge core_clk);
    check("reset_first_cycle", early.complete, "frame for the first cycle after reset not written");
    // The descriptor waits on in_valid through the reset and is taken in the
    // first cycle after it.
    early.descriptor_cycle = int'(cycle) + (plant == "reset_first_cycle" ? 8 : 1);
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    release g_port[3].u_port.core_reset;
    core_reset = 0;
    @(posedge core_clk);
    check("reset_first_cycle", in_valid[5] && in_ready[5], "descriptor not taken in the first cycle after reset");
    for (int n = 0; n < 20; n++)
      void'(add_frame(n % PORTS, $urandom_range(0, PORTS - 1), random_length(), 1'(n % 2)));
    run_until_done(200000);
  endtask

  // A partial last word is committed with its byte count, so a reader that
  // waits for it fetches it open, writes exactly those bytes and waits for
  // the last link only for the status. Every other writer runs at a third of
  // the line rate to make the reader wait, and starves the TX FIFO while
  // doing so.
  task automatic scenario_partial();
    quiet_underrun = 1;
    for (int length = 64; length <= 130; length++)
      void'(add_frame(length % PORTS, (length + 1) % PORTS, length, 1'(length % 2), length % 2 ? 60 : 20, 0, 0,
                      STATUS_GOOD, (length - 64) / PORTS * 400));
    run_until_done(200000);
    check("partial_open", seen_partial_open > 0, "no partial last word was fetched open");
  endtask

  // Minimum frames back to back, each port to an idle neighbour, with the
  // chunk freed last reused first, so freed chunks soon become heads again.
  task automatic scenario_minimum();
    pool_lifo = 1;
    for (int n = 0; n < 40; n++)
      for (int ingress = 0; ingress < PORTS; ingress++)
        void'(add_frame(ingress, (ingress + 1) % PORTS, 64, 1'(n % 2), 20, 2, 40, STATUS_GOOD, 0));
    run_until_done(200000);
  endtask

  // Every copy starts on the threshold behind a line-rate writer, on all
  // eight ports at once, with the three-stage store decision. The other
  // readers make the arbiter wait, and busy cycles stand for the drain and
  // the write guard. The busy share can be raised with +busy=N.
  task automatic scenario_cut();
    data_busy = 10;
    link_busy = 10;
    void'($value$plusargs("busy=%d", data_busy));
    void'($value$plusargs("busy=%d", link_busy));
    decision_delay = 2;
    stale_age = 4;
    progress_age = 4;
    for (int n = 0; n < 6; n++)
      for (int ingress = 0; ingress < PORTS; ingress++)
        void'(add_frame(ingress, (ingress + 3) % PORTS, n % 2 ? 1518 : 1000 + 37 * ingress, 1'(n % 2), 20, 0, 0,
                        STATUS_GOOD, 0));
    run_until_done(200000);
  endtask

  // As cut, but every frame of a round starts on the threshold on all eight
  // ports at once, the writers put their links at the latest the model
  // allows, and the store grants every read exactly at its longest wait.
  // Only the frame bytes are random. Lengths run over the partial last words
  // and the chunk boundaries, each on every port.
  localparam int BOUND_ROUND = 1400;       // cycles, one 1522-byte copy and its drain

  task automatic set_bound_waits();
    bound_waits    = 1;
    data_wait      = DATA_WAIT_BOUND;
    first_wait     = FIRST_WAIT_BOUND;
    link_wait      = LINK_WAIT_BOUND;
    void'($value$plusargs("data_wait=%d", data_wait));
    void'($value$plusargs("first_wait=%d", first_wait));
    void'($value$plusargs("link_wait=%d", link_wait));
    // The store grants two cycles after the request at the earliest, which
    // is a delay of 1 in this model. The other tests use 2.
    decision_delay = 1;
    stale_age      = 4;
    progress_age   = 4;
    data_latency   = 6;
    link_latency   = 3;
    pool_lifo      = 1;
    drop_stall     = 0;
    for (int p = 0; p < PORTS; p++)
      free_stall[p] = 0;
  endtask

  task automatic scenario_bound();
    int lengths[] = '{96, 97, 127, 128, 129, 159, 160, 191, 192, 193, 255, 256, 257, 500, 1000, 1503, 1518,
                      1521, 1522};
    set_bound_waits();
    late_links = 1;
    foreach (lengths[n])
      for (int ingress = 0; ingress < PORTS; ingress++)
        void'(add_frame(ingress, (ingress + 3) % PORTS, lengths[(n + ingress) % lengths.size()], 1'(n % 2), 20,
                        0, 0, STATUS_GOOD, n * BOUND_ROUND));
    run_until_done(lengths.size() * BOUND_ROUND + 20000);
    // A 96-byte frame is complete when its third word shows, so it may
    // count as a complete start.
    check("tb_bound_wait", seen_bound_grants > 0 && seen_threshold_starts >= PORTS * (lengths.size() - 1),
          $sformatf("%0d grants at the bound, %0d of %0d copies started on the threshold", seen_bound_grants,
                    seen_threshold_starts, PORTS * lengths.size()));
  endtask

  // As bound, with frames of 64 to 95 bytes, which start only when complete.
  // Odd rounds offer the descriptor at the writer's start, so the port waits
  // with its head link read held in the store, and even rounds 20 cycles
  // after the frame is complete.
  localparam int SHORT_ROUND = 250;

  task automatic scenario_bound_short();
    set_bound_waits();
    late_links = 1;
    for (int n = 0; n < 64; n++)
      for (int ingress = 0; ingress < PORTS; ingress++)
        void'(add_frame(ingress, (ingress + 3) % PORTS, 64 + (n / 2 + ingress) % 32, 1'(n % 2), 20,
                        n % 2 ? 0 : 1000, n % 2 ? 0 : 20, STATUS_GOOD, n * SHORT_ROUND));
    run_until_done(64 * SHORT_ROUND + 20000);
    check("tb_bound_wait", seen_bound_grants > 0 && seen_complete_starts == 64 * PORTS,
          $sformatf("%0d grants at the bound, %0d of %0d copies started complete", seen_bound_grants,
                    seen_complete_starts, 64 * PORTS));
  endtask

  // Complete frames to idle ports. Each descriptor comes 200 cycles after
  // the frame's last link, every port has finished its frame before, and
  // the store grants every read at its longest wait, so word 0 goes out at
  // the latest time the rules allow.
  localparam int IDLE_ROUND = 1500;

  task automatic scenario_idle();
    set_bound_waits();
    for (int n = 0; n < 14; n++)
      for (int egress = 0; egress < PORTS; egress++)
        void'(add_frame((egress + 1 + n % (PORTS - 1)) % PORTS, egress, n < 2 ? 64 + 31 * n : random_length(),
                        1'(n % 2), 1, 1000, 200, STATUS_GOOD, n * IDLE_ROUND + 5 * egress));
    run_until_done(14 * IDLE_ROUND + 20000);
    check("tb_coverage", seen_complete_starts == 14 * PORTS && seen_idle_copies == 14 * PORTS && seen_held_heads == 0,
          $sformatf("%0d of %0d copies complete at an idle port, %0d head links asked unwritten", seen_idle_copies,
                    14 * PORTS, seen_held_heads));
  endtask

  // Descriptors reach their idle ports while the writer is still on the head
  // chunk, so each head link read waits in the store until the chunk
  // closes. Odd rounds send frames of 64 to 95 bytes, which start complete,
  // and even rounds longer ones, which start on the threshold. Every other
  // even round writes at full speed and offers the descriptor up to 40
  // cycles late, so the threshold can come before the head link returns, or
  // the writer be well past it when the descriptor comes.
  localparam int EARLY_ROUND = 1400;

  task automatic scenario_early();
    late_links   = 1;
    stale_age    = 4;
    progress_age = 4;
    data_busy    = 10;
    link_busy    = 10;
    for (int n = 0; n < 20; n++)
      for (int egress = 0; egress < PORTS; egress++)
        void'(add_frame((egress + 1 + n % (PORTS - 1)) % PORTS, egress,
                        n % 2 ? 64 + (n / 2 * PORTS + egress) % 32 : random_length(), 1'(n % 2), n % 4 == 0 ? 1 : 20,
                        plant == "tb_coverage" ? 1000 : 0, $urandom_range(0, n % 4 == 0 ? 40 : 12), STATUS_GOOD,
                        n * EARLY_ROUND + $urandom_range(0, 40)));
    run_until_done(20 * EARLY_ROUND + 20000);
    // A frame of 65 to 95 bytes reaches the threshold with the commit of its
    // partial last word, so its copy starts there and not when complete.
    check("tb_coverage", seen_taken_in_head > 0 && seen_held_heads > 0 && seen_threshold_starts > 0
                         && word0_copies[0][1][1] > 0 && word0_copies[1][0][1] > 0,
          $sformatf("%0d descriptors taken in the head chunk, %0d head links asked unwritten, %0d threshold starts, %0d complete copies of 64 bytes and %0d threshold copies of 65 to 95 bytes whose descriptor waited at an idle port",
                    seen_taken_in_head, seen_held_heads, seen_threshold_starts, word0_copies[0][1][1], word0_copies[1][0][1]));
  endtask

  // A frame waits in its class queue behind a copy held by a closed TX FIFO
  // while its writer admits 16 or 32 more frames. The FIFO opens once the
  // writer, now slow, has committed a few words of the last of them, which
  // carries the waiting frame's tag. In some rounds that frame goes to the
  // same port in the other class, or is dropped there at the queue limit.
  typedef struct {
    bit high;             // class of the waiting frame
    int later;            // frames its writer admits after it
    int words;            // words of the last one committed when the FIFO opens
    int same_port;        // 0: the last frame goes elsewhere, 1: queued here, 2: dropped here
  } tag_round_t;

  task automatic scenario_tags();
    tag_round_t rounds[] = '{'{0, 16, 0, 0}, '{1, 16, 3, 0}, '{0, 32, 8, 0}, '{1, 16, 3, 1},
                             '{0, 16, 0, 1}, '{1, 16, 2, 2}, '{0, 16, 4, 2}, '{1, 32, 10, 0}};
    quiet_underrun = 1;
    foreach (rounds[r]) begin
      int   p = r % PORTS;
      int   w = (r + 3) % PORTS;
      Frame held;
      Frame waiting;
      Frame last;
      sink_mode[p] = SINK_CLOSED;
      held = add_frame((w + 1) % PORTS, p, 100, 1, 1, 1000, 10);
      while (held.start_cycle < 0)
        @(posedge core_clk);
      waiting = add_frame(w, p, 300, rounds[r].high, 1, 1000, 10);
      for (int n = 1; n < rounds[r].later; n++)
        void'(add_frame(w, (p + 1 + n % (PORTS - 1)) % PORTS, 64, 1'(n % 2), 1, 2, 10));
      last = add_frame(w, rounds[r].same_port > 0 ? p : (p + 1) % PORTS, 1518, !rounds[r].high, 60, 2,
                       rounds[r].same_port == 2 ? 1000000 : 10);
      while (waiting.decision == PENDING)
        @(posedge core_clk);
      check("tb_coverage", waiting.decision == QUEUED, $sformatf("round %0d: waiting frame not queued", r));

      // The last frame's descriptor is dropped for a free count of zero.
      if (rounds[r].same_port == 2) begin
        while (last.committed < 2)
          @(posedge core_clk);
        free_count_override = 0;
        repeat (8) @(posedge core_clk);
        last.descriptor_cycle = int'(cycle) + 1;
        while (last.decision == PENDING)
          @(posedge core_clk);
        free_count_override = -1;
        check("tb_coverage", last.decision == DROPPED, $sformatf("round %0d: last frame not dropped", r));
      end
      if (rounds[r].same_port == 1)
        while (last.decision == PENDING)
          @(posedge core_clk);
      while (writer_frame[w] != last || last.committed < rounds[r].words)
        @(posedge core_clk);
      check("tb_coverage", last.tag == waiting.tag && writer_frame[w] == last,
            $sformatf("round %0d: writer %0d on tag %0d, waiting frame has %0d", r, w, last.tag, waiting.tag));
      sink_mode[p] = SINK_FAST;
      run_until_done(20000);
      sink_mode[p] = SINK_LINE;
    end
    check("tb_coverage", seen_reused_starts[0] >= 3 && seen_reused_starts[1] >= 3,
          $sformatf("%0d low and %0d high frames started after their tag was reused", seen_reused_starts[0],
                    seen_reused_starts[1]));
  endtask

  // Received checksums at the edges of the ones' complement update, where
  // 0xFEFF and above wrap, with the lowest and highest TTL forwarded. Bytes
  // 28 and 29 of the source address are chosen to give each checksum.
  task automatic scenario_checksum();
    int targets[] = '{16'hFEFF, 16'hFF00, 16'hFF7F, 16'hFFFE, 16'hFEFE, 16'h0000, 16'h0100, 16'h00FF};
    int ttls[] = '{2, 255, 3, 128};
    if (plant == "checksum_target")
      targets[7] = 16'hFFFF;
    for (int n = 0; n < 32; n++) begin
      Frame frame = add_frame(n % PORTS, (n + 2) % PORTS, 64 + 8 * n, 1'(n % 2), 1, 1000, 10);
      int   ihl = frame.bytes[14][3:0];
      frame.bytes[22] = 8'(ttls[n % 4]);
      for (int field = 0; field < 65536; field++) begin
        {frame.bytes[28], frame.bytes[29]} = 16'(field);
        if (header_checksum(frame.bytes, ihl) == 16'(targets[n % 8]))
          break;
      end
      {frame.bytes[24], frame.bytes[25]} = header_checksum(frame.bytes, ihl);
      check("tb_checksum_target", {frame.bytes[24], frame.bytes[25]} == 16'(targets[n % 8]),
            $sformatf("no header with checksum %h", targets[n % 8]));
    end
    run_until_done(100000);
  endtask

  // The transmit MACs stop while the ports go on, so every TX FIFO fills to
  // its last entry before the MACs resume at line rate.
  task automatic scenario_full();
    for (int ingress = 0; ingress < PORTS; ingress++)
      for (int n = 0; n < 6; n++)
        void'(add_frame(ingress, (ingress + n) % PORTS, n % 2 ? 1522 : 700 + 13 * ingress, 1'(n % 2), 1, 2, 20));
    for (int p = 0; p < PORTS; p++)
      sink_mode[p] = SINK_PAUSED;
    repeat (6000) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      check("tx_full", sink[p].size() == TX_DEPTH + (plant == "tx_full" ? 1 : 0), $sformatf("port %0d filled its TX FIFO to %0d entries", p,
                                                              sink[p].size()));
      sink_mode[p] = SINK_LINE;
    end
    run_until_done(200000);
  endtask

  // RAW FRAMES
  // The host writer's frame is whole in the buffer before its descriptor is
  // due, and the descriptor names ingress 0, tag 0, next hop 0 and bank 0.
  function automatic Frame add_raw_frame(input int egress, input int length, input bit high,
                                         input int descriptor_delay = 10);
    Frame frame = make_frame(0, egress, length, high);
    int   chunk;
    frame.raw              = 1;
    frame.tag              = 0;
    frame.nexthop          = 0;
    frame.bank             = 0;
    frame.descriptor_delay = descriptor_delay;
    chunk = allocate(frame);
    for (int k = 0; 32 * k < length; k++) begin
      int address;
      logic [WORD_W-1:0] data = '0;
      if (k > 0 && k % 2 == 0) begin
        int next = allocate(frame);
        links[chunk]        = link_next(12'(next));
        link_written[chunk] = 1;
        chunk = next;
      end
      address = 2 * chunk + k % 2;
      for (int b = 0; b < WORD_BYTES && 32 * k + b < length; b++)
        data[8 * b +: 8] = frame.bytes[32 * k + b];
      buffer[address]     = data;
      word_bad[address]   = 0;
      word_kind[address]  = 32 * k + 32 <= length ? WORD_FULL : WORD_PARTIAL;
      word_bytes[address] = 32 * k + 32 <= length ? 32 : length - 32 * k;
      frame.committed++;
    end
    links[chunk]        = link_last(4'(STATUS_GOOD), 6'((length - 1) % 64));
    link_written[chunk] = 1;
    frame.complete = 1;
    offers[egress].push_back(frame);
    return frame;
  endfunction

  // Raw frames among forwarded ones. First writer 0 holds a slow frame of
  // tag 0 on its threshold while a raw frame, which carries the same ingress
  // and tag, is queued behind it. Then a raw frame is dropped at the queue
  // limit, and last raw frames go out among random traffic.
  task automatic scenario_raw();
    Frame held;
    Frame raw;
    Frame blocker;
    quiet_underrun = 1;
    held = add_frame(0, 3, 600, 0, 300, 1, 5);
    while (held.take_cycle < 0)
      @(posedge core_clk);
    raw = add_raw_frame(3, 200, 0, 1);
    while (raw.take_cycle < 0)
      @(posedge core_clk);
    check("tb_coverage", held.tag == 0 && held.start_cycle < 0 && held.committed < START_WORDS,
          $sformatf("frame %0d of tag %0d with %0d words, started in %0d, when the raw frame was queued",
                    held.id, held.tag, held.committed, held.start_cycle));
    run_until_done(200000);

    // A long frame stalls on the closed FIFO before its last link, so it
    // counts 24 chunks against a limit of zero.
    sink_mode[5] = SINK_CLOSED;
    blocker = add_frame(1, 5, 1522, 0, 1, 2, 10);
    while (blocker.start_cycle < 0)
      @(posedge core_clk);
    raw = add_raw_frame(5, 64, 1, 1000000);
    free_count_override = 0;
    repeat (8) @(posedge core_clk);
    raw.descriptor_cycle = int'(cycle) + 1;
    while (raw.decision == PENDING)
      @(posedge core_clk);
    free_count_override = -1;
    check("tb_coverage", raw.decision == DROPPED, $sformatf("raw frame %0d not dropped", raw.id));
    if (raw.decision == DROPPED)
      seen_raw_drops++;
    sink_mode[5] = SINK_FAST;
    run_until_done(200000);
    sink_mode[5] = SINK_LINE;
    quiet_underrun = 0;

    for (int n = 0; n < 30; n++) begin
      for (int ingress = 0; ingress < PORTS; ingress++)
        void'(add_frame(ingress, $urandom_range(0, PORTS - 1), random_length(), 1'($urandom_range(0, 1))));
      for (int k = 0; k < 3; k++)
        void'(add_raw_frame($urandom_range(0, PORTS - 1), $urandom_range(0, 3) == 0 ? 64 : random_length(),
                            1'($urandom_range(0, 1)), $urandom_range(1, 100)));
      repeat ($urandom_range(100, 600)) @(posedge core_clk);
    end
    run_until_done(400000);
    check("tb_coverage", seen_raw_starts >= 90 && seen_raw_drops == 1,
          $sformatf("%0d raw frames started, %0d dropped", seen_raw_starts, seen_raw_drops));
  endtask

  // MAIN
  initial begin
    int length = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    void'($value$plusargs("frames=%d", length));
    void'($value$plusargs("trace=%d", trace_port));
    $display("test %s%s", test_name, plant != "" ? {" with planted fault ", plant} : "");

    stale_age = 2;
    progress_age = 2;
    decision_delay = 2;
    data_latency = 5;
    link_latency = 3;
    pool_lifo = 0;
    bound_waits = 0;
    late_links = 0;
    data_busy = 20;
    link_busy = 20;
    drop_stall = 10;
    free_count_override = -1;
    start_threshold = plant == "start" ? START_WORDS + 1 : START_WORDS;
    limit_check = 1;
    limit_forced = 0;
    quiet_underrun = 0;
    for (int p = 0; p < PORTS; p++) begin
      free_stall[p] = 10;
      sink_mode[p]  = SINK_LINE;
      port_mac[p]   = {40'h02_1A_2B_3C_4D, 8'(p)};
    end
    queue_fraction = 4'd8;
    in_valid = '0;
    table_write_valid = 1'b0;
    core_reset = 1;
    reset_cycles = 0;
    clear_models();
    data_turn = 0;
    link_turn = 0;
    free_turn = 0;
    next_id = 1;
    load_mac_table();
    repeat (2 * NUM_NEXTHOPS + 10) @(posedge core_clk);
    @(negedge core_clk);
    core_reset = 0;

    case (test_name)
      "basic":       scenario_basic();
      "complete":    scenario_complete();
      "status":      scenario_status();
      "priority":    scenario_priority();
      "queue_limit": scenario_queue_limit();
      "queue_full":  scenario_queue_full();
      "start":       scenario_start();
      "ecc":         scenario_ecc();
      "mac":         scenario_mac();
      "random":      scenario_random(length > 0 ? length : 400);
      "partial":     scenario_partial();
      "minimum":     scenario_minimum();
      "cut":         scenario_cut();
      "bound":       scenario_bound();
      "bound_short": scenario_bound_short();
      "idle":        scenario_idle();
      "early":       scenario_early();
      "checksum":    scenario_checksum();
      "full":        scenario_full();
      "tags":        scenario_tags();
      "raw":         scenario_raw();
      "reset":       scenario_reset();
      default:       check("test_name", 0, {"unknown test ", test_name});
    endcase
    final_checks();
    $display("seen: %0d read_closed, %0d open reads, %0d link reads first, %0d reads after the link",
             seen_closed, seen_open_reads, seen_link_first, seen_read_after_link);
    $display("seen: %0d partial last words fetched open", seen_partial_open);
    $display("seen: %0d starts on the threshold, %0d on a complete frame, %0d heads reused in their chain",
             seen_threshold_starts, seen_complete_starts, seen_chunk_reuse);
    $display("seen: %0d heads allocated within 300 cycles of their free", seen_quick_heads);
    $display("seen: %0d copies ended with their last free", seen_copy_ends);
    $display("seen: %0d descriptors taken while the writer was on the head chunk, %0d head links asked before written, %0d tags reused before the start",
             seen_taken_in_head, seen_held_heads, seen_tag_reuse);
    for (int size = 0; size < 3; size++)
      for (int kind = 1; kind >= 0; kind--)
        for (int first = 0; first < 2; first++)
          if (word0_copies[size][kind][first] > 0)
            $display("word 0 fetch, %s bytes, %s start, %s, %0d copies at idle ports: worst %0d cycles after the descriptor, %0d after the copy start",
                     size == 0 ? string'("64") : size == 1 ? string'("65 to 95") : string'("96 to 1522"),
                     kind ? string'("complete") : string'("threshold"),
                     first ? string'("descriptor first") : string'("start point first"),
                     word0_copies[size][kind][first], word0_after_take[size][kind][first],
                     word0_after_start[size][kind][first]);
    if (first_entry_count > 0)
      $display("first read to START entry: mean %0d, worst %0d cycles", first_entry_total / first_entry_count,
               first_entry_worst);
    if (bound_waits)
      $display("bound: waits %0d, %0d and %0d cycles (data, first word, link), %0d reads granted at them, %0d read_closed",
               data_wait, first_wait, link_wait, seen_bound_grants, seen_closed);
    if (least_slack < 1.0e9)
      $display("least lead of a TX FIFO entry at its turn: %0.1f cycles, %0d underruns in %0d frames", least_slack,
               underruns.sum(), underrun_frames);

    foreach (evaluations[name])
      $display("check %-20s evaluated %8d failed %6d", name, evaluations[name],
               failures.exists(name) ? failures[name] : 0);
    if (plant != "")
      foreach (failures[name])
        $display("planted fault caught by %s", name);
    $display("RESULT %s %s errors %0d cycles %0d", test_name, errors == 0 ? "PASS" : "FAIL", errors, cycle);
    $finish;
  end

endmodule
