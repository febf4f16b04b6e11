// Unit testbench of the chunk store with behavioural writers and readers.
module tb_chunk_store;
  import router_pkg::*;
  import ram_check_pkg::*;

  localparam int W = NUM_PORTS;
  localparam int R = NUM_READERS;
  localparam int RB = R + 1;               // the second drain reader last
  localparam int SECOND_DRAIN = R;
  localparam int EGRESS = NUM_PORTS;
  localparam int CHAINS = 4;

  // LATENCIES AND BUDGETS
  localparam int DONE_LATENCY     = 3;   // write_ready to write_done
  localparam int DATA_RETURN      = 6;   // grant to return_valid
  localparam int LINK_RETURN      = 3;
  localparam int PIPELINE         = 2;   // pointers seen eligible to the earliest grant
  localparam int READ_DELAY       = 1;   // grant to the RAM read
  localparam int WRITE_BUDGET     = 8;   // request captured, then seven writers ahead
  localparam int READ_BUDGET      = 16;
  localparam int FIRST_BUDGET     = 8;
  localparam int LINK_READ_BUDGET = 8;
  localparam int DRAIN_LINK_BUDGET = 17;  // both drain readers share one place in the round robin
  localparam int LINK_WRITE_BOUND = 7;   // round robin over eight writers
  localparam int POINTER_AGE      = 4;
  localparam int HISTORY          = 8;

  // CLOCK
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  int   cycle = 0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // DESIGN
  logic [W-1:0]                start_valid = '0;
  logic [W-1:0][CHUNK_W-1:0]   start_chunk = '0;
  logic [W-1:0][TAG_W-1:0]     start_tag = '0;
  logic [W-1:0]                write_valid = '0;
  logic [W-1:0]                write_ready;
  logic [W-1:0][CHUNK_W-1:0]   write_chunk = '0;
  logic [W-1:0]                write_word = '0;
  logic [W-1:0][WORD_W-1:0]    write_data = '0;
  logic [W-1:0]                write_partial = '0;
  logic [W-1:0][4:0]           write_bytes = '0;
  logic [W-1:0]                write_done;
  logic [W-1:0]                link_valid = '0;
  logic [W-1:0]                link_ready;
  logic [W-1:0][CHUNK_W-1:0]   link_chunk = '0;
  link_entry_t [W-1:0]         link_entry = '0;
  logic [R-1:0]                read_valid = '0;
  logic [R-1:0]                read_link = '0;
  logic [R-1:0]                read_open = '0;
  logic [R-1:0]                read_first = '0;
  logic [R-1:0][CHUNK_W-1:0]   read_chunk = '0;
  logic [R-1:0]                read_word = '0;
  logic [R-1:0]                read_grant;
  logic [R-1:0]                read_closed;
  logic [W-1:0]                fetch_valid = '0;
  logic [W-1:0]                fetch_open = '0;
  logic [W-1:0]                fetch_first = '0;
  logic [W-1:0][CHUNK_W-1:0]   fetch_chunk = '0;
  logic [W-1:0]                fetch_word = '0;
  logic [W-1:0][PORT_W-1:0]    fetch_ingress = '0;
  logic [W-1:0]                fetch_grant;
  logic [W-1:0]                fetch_closed;
  logic [R-1:0]                return_valid;
  logic [R-1:0]                return_data_valid;
  logic [R-1:0]                return_link_valid;
  logic [WORD_W-1:0]           return_data;
  logic [4:0]                  return_bytes;
  link_entry_t                 return_link;
  logic                        return_ecc_fail;
  logic                        drain_valid = 1'b0;
  logic [CHUNK_W-1:0]          drain_chunk = '0;
  logic                        drain_grant;
  logic                        drain_return;
  logic [W-1:0]                progress_valid;
  logic [W-1:0][TAG_W-1:0]     progress_tag;
  logic [W-1:0][5:0]           progress_words;
  logic                        ecc_inject_armed = 1'b0;
  logic                        ecc_inject_double = 1'b0;
  logic [PORT_W-1:0]           ecc_inject_port = '0;
  logic [7:0]                  ecc_inject_first = '0;
  logic [7:0]                  ecc_inject_second = '0;
  logic                        ecc_inject_used;
  logic                        ecc_corrected;
  logic                        ecc_uncorrectable;
  logic                        host_write_valid = 1'b0;
  logic                        host_write_ready;
  logic [CHUNK_W-1:0]          host_write_chunk = '0;
  logic                        host_write_word = 1'b0;
  logic [WORD_W-1:0]           host_write_data = '0;
  logic                        host_write_partial = 1'b0;
  logic [4:0]                  host_write_bytes = '0;
  logic                        host_write_done;
  logic                        host_link_valid = 1'b0;
  logic                        host_link_ready;
  logic [CHUNK_W-1:0]          host_link_chunk = '0;
  link_entry_t                 host_link_entry = '0;
  logic                        punt_read_valid = 1'b0;
  logic                        punt_read_link = 1'b0;
  logic [CHUNK_W-1:0]          punt_read_chunk = '0;
  logic                        punt_read_word = 1'b0;
  logic                        punt_read_grant;
  logic                        punt_return_valid;
  logic                        punt_return_data_valid;
  logic                        punt_return_link_valid;

  chunk_store dut (.*);

  // Answers of all readers, the second drain reader last
  logic [RB-1:0] any_grant, any_closed, any_return;

  assign any_grant  = {drain_grant, read_grant};
  assign any_closed = {1'b0, read_closed};
  assign any_return = {drain_return, return_valid};

  // CHECK RECORD
  string plant;
  string test;
  int    failures = 0;
  int    checked[string];
  int    failed[string];

  function automatic void check(input string name, input bit condition, input string message);
    checked[name]++;
    if (!condition) begin
      failed[name]++;
      failures++;
      if (failed[name] <= 5)
        $display("FAIL check %s: %s (cycle %0d)", name, message, cycle);
    end
  endfunction

  // FRAMES
  class Frame;
    int                id;
    int                writer;
    int                reader;
    int                length;
    int                status;
    int                tag;
    int                words;
    logic [WORD_W-1:0] data[$];
    int                chunks[$];
    int                ecc_kind[int];   // word index: 1 corrected, 2 uncorrectable
    int                handoff;        // cycle its reader may take it
    int                words_read;
    int                links_read;
    bit                delivered;
  endclass

  Frame all_frames[$];
  int   frame_count = 0;

  function automatic int words_in_last_chunk(input int length);
    int bytes = (length - 1) % 64 + 1;
    return bytes > 32 ? 2 : 1;
  endfunction

  function automatic Frame new_frame(input int writer, input int length);
    Frame frame = new;
    frame.id     = frame_count++;
    frame.writer = writer;
    frame.length = length;
    frame.status = $urandom_range(0, 9) == 0 ? $urandom_range(1, 8) : 0;
    frame.words  = (length + 31) / 32;
    for (int k = 0; k < frame.words; k++) begin
      logic [WORD_W-1:0] word;
      for (int b = 0; b < WORD_BYTES; b++)
        word[8*b +: 8] = 32 * k + b < length ? 8'($urandom) : 8'd0;
      frame.data.push_back(word);
    end
    all_frames.push_back(frame);
    return frame;
  endfunction

  // TEST SETTINGS
  int frames_per_writer = 60;
  int length_mode       = 0;    // 0 mixed, 1 short, 2 minimum frames
  int write_gap_max     = 3;
  int link_delay_max    = 0;
  bit line_rate         = 0;
  bit fetch_mode        = 0;      // egress data reads on the fetch request
  int read_delay_max    = 2;
  int handoff_delay_max = 30;
  int drain_percent     = 15;
  int reuse_percent     = 60;   // freed chunks taken again first
  int ecc_percent       = 0;
  int reset_count       = 0;
  int timeout_cycles    = 400000;
  bit passed_unique     = 1;      // fail on a chunk held twice in a passed list
  int early_percent     = 50;     // frames whose next frame starts before their last link

  function automatic int random_length();
    int pick = $urandom_range(0, 99);
    case (length_mode)
      2: return pick < 50 ? 64 : 65;
      1: return $urandom_range(1, 200);
      default:
        if (pick < 30) begin
          int edges[12] = '{1, 31, 32, 33, 63, 64, 65, 96, 97, 128, 1518, 1522};
          return edges[$urandom_range(0, 11)];
        end else if (pick < 80)
          return $urandom_range(64, 300);
        else
          return $urandom_range(64, MAX_FRAME_BYTES);
    endcase
  endfunction

  // CHUNK RECORD
  Frame        chunk_frame    [NUM_CHUNKS];
  int          chunk_position [NUM_CHUNKS];
  int          word_cycle     [NUM_CHUNKS][2];   // cycle of the RAM write for the owner, -1 none
  bit          word_full      [NUM_CHUNKS][2];
  int          link_cycle     [NUM_CHUNKS];
  link_entry_t link_value     [NUM_CHUNKS];
  int          free_pool[$];
  int          closed_by      [W][$];   // chunks each writer closed, newest first
  int          move_cycle     [NUM_CHUNKS];      // cycle the owner's pointer moved onto the chunk
  int          closing_cycle  [NUM_CHUNKS];      // cycle a start kept the chunk as closing, -1 none

  typedef struct {
    int   chunk;
    Frame frame;
    int   cycle;
  } close_t;

  close_t      close_log      [W][$];   // link writes of each writer, newest first
  bit          chunk_free     [NUM_CHUNKS];

  function automatic void rebuild_pool();
    free_pool.delete();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      free_pool.push_back(c);
      chunk_free[c]  = 1;
      chunk_frame[c] = null;
      word_cycle[c]  = '{-1, -1};
      word_full[c]   = '{0, 0};
      link_cycle[c]  = -1;
      move_cycle[c]  = -1;
      closing_cycle[c] = -1;
    end
    free_pool.shuffle();
  endfunction

  function automatic int allocate(input Frame frame);
    int c = free_pool.pop_front();
    if (!chunk_free[c])
      $fatal(1, "testbench allocated chunk %0d twice", c);
    chunk_free[c]     = 0;
    chunk_frame[c]    = frame;
    chunk_position[c] = frame.chunks.size();
    word_cycle[c]     = '{-1, -1};
    word_full[c]      = '{0, 0};
    link_cycle[c]     = -1;
    move_cycle[c]     = -1;
    closing_cycle[c]  = -1;
    frame.chunks.push_back(c);
    return c;
  endfunction

  int releases = 0;

  function automatic void release_chunk(input int c);
    check("double_free", !chunk_free[c], $sformatf("chunk %0d freed twice", c));
    chunk_free[c]  = 1;
    chunk_frame[c] = null;
    // The planted leak loses the 100th free, so that it does not hang on
    // the random sequence.
    releases++;
    if (plant == "leak" && releases == 100)
      return;
    if ($urandom_range(0, 99) < reuse_percent)
      free_pool.push_front(c);
    else
      free_pool.push_back(c);
  endfunction

  // REFERENCE POINTERS
  // state[w] holds the pointer as the store holds it during the current
  // cycle; history[k] is the state k cycles ago.
  // committed counts partial words too; whole counts the full words, which
  // alone an open data read on the read request may take.
  typedef struct {
    bit valid;
    int chunk;
    int committed;
    int whole;
    int bytes;      // bytes of the newest committed word, 32 when full
    int words;
    int tag;
  } pointer_t;

  pointer_t state   [W];
  pointer_t history [HISTORY][W];

  // The closing chunk of each writer: kept by a start that found the pointer
  // valid, until its last link.
  typedef struct {
    bit valid;
    int chunk;
  } closing_t;

  closing_t closing_state [W];

  // Progress shows the pointer, or while a chunk is closing the pointer as
  // it stood at the start that kept it.
  pointer_t frozen  [W];
  pointer_t shown   [HISTORY][W];

  function automatic bit is_closing(input int c);
    foreach (closing_state[w])
      if (closing_state[w].valid && closing_state[w].chunk == c)
        return 1;
    return 0;
  endfunction

  function automatic bit is_current(input int c, output int committed);
    committed = 0;
    foreach (state[w])
      if (state[w].valid && state[w].chunk == c) begin
        committed = state[w].committed;
        return 1;
      end
    return 0;
  endfunction

  // Words an open data read may take: every committed word on the fetch
  // request, full words only on the read request.
  function automatic int usable(input pointer_t pointer, input bit fetch);
    return fetch ? pointer.committed : pointer.whole;
  endfunction

  // ROUND-ROBIN ORDER
  // The winner must be the first requester after the previous winner.
  int last_write = -1;
  int last_link  = -1;
  logic [W-1:0] link_seen = '0;
  logic [W-1:0] write_seen = '0;

  function automatic int check_order(input string name, input logic [W-1:0] valid, input logic [W-1:0] ready,
                                     input int last);
    int expected;
    expected = -1;
    for (int k = 1; k <= W && expected < 0; k++)
      if (valid[(last + k + W) % W])
        expected = (last + k + W) % W;
    if (ready == '0)
      return last;
    check(name, expected >= 0 && ready == W'(1) << expected,
          $sformatf("ready %b for valid %b after winner %0d", ready, valid, last));
    for (int w = 0; w < W; w++)
      if (ready[w])
        last = w;
    return last;
  endfunction

  // WAIT STATISTICS
  int max_write_wait      = 0;
  int max_link_write_wait = 0;
  int max_read_wait       = 0;
  int max_first_wait      = 0;
  int max_link_read_wait  = 0;
  int min_read_latency    = 1000;
  int max_closed_latency  = 0;
  int max_progress_age    = 0;
  int data_reads          = 0;
  int link_reads          = 0;
  int closed_answers      = 0;
  int guard_holds         = 0;
  int corrected_reads     = 0;
  int uncorrectable_reads = 0;
  int injections          = 0;
  int open_grants         = 0;
  int closed_past_end     = 0;   // fetch_closed on a word past the end of its frame
  int partial_grants      = 0;   // open fetches of a partial last word granted
  int closed_lagging      = 0;   // fetch_closed on a full word older than three closes
  int closed_third        = 0;   // full word fetched from the third newest close
  int passed_duplicates   = 0;   // a chunk entering a passed list that holds it already
  int answers_beside_reclose   = 0;   // fetch answers on a chunk closed twice in three closes
  int early_starts        = 0;   // starts that kept a closing chunk
  int closing_fetches     = 0;   // open fetches of a word of a closing chunk granted before its last link
  int closing_link_holds  = 0;   // link reads of a closing chunk asked before its last link
  bit duplicate_seen [W];

  // WRITERS
  typedef enum {W_IDLE, W_START, W_GAP, W_WRITE, W_DONE, W_HOLD, W_LINK} writer_phase_t;

  Frame          pending_frames[$];    // frames not yet started, in order
  Frame          writer_frame [W];
  writer_phase_t writer_phase [W];
  int            writer_word  [W];
  int            writer_chunk [W];
  int            writer_next  [W];
  int            writer_until [W];
  int            writer_since [W];
  int            writer_ready_at [W];
  int            writer_tag   [W];
  bit            writer_last  [W];
  int            closing_phase [W];   // 0 none, 1 last link owed, 2 asked
  int            closing_chunk_of [W];
  link_entry_t   closing_entry_of [W];
  int            closing_until [W];
  int            closing_since [W];

  // READERS
  typedef struct {
    bit active;
    bit link;
    bit open;
    bit first;
    int chunk;
    int word;
    int since;
    int eligible;
    bit fetch;      // a data read on the fetch request
    bit found;      // seen committed while its chunk was current
  } request_t;

  typedef struct {
    int   reader;
    int   due;
    bit   link;
    Frame frame;
    int   chunk;
    int   index;    // word of the frame
    int   chain;
    bit   open_fetch;
  } return_t;

  // RAM reads, one cycle after their grant
  typedef struct {
    int  due;
    int  reader;
    bit  link;
    bit  open;
    bit  fetch;
    int  chunk;
    int  word;
    int  latency;
  } ram_read_t;

  ram_read_t ram_reads[$];

  request_t request      [RB];

  // A data request that the pointers of k cycles ago let the store grant.
  function automatic bit data_ready(input request_t item, input int k);
    if (!item.open)
      return 1;
    for (int w = 0; w < W; w++)
      if (history[k][w].valid && history[k][w].chunk == item.chunk)
        return usable(history[k][w], item.fetch) > item.word;
    return 0;
  endfunction
  return_t  returns[$];
  Frame     handoffs[$];               // started frames not yet taken by their reader

  Frame reader_frame    [EGRESS];
  int   reader_chunk    [EGRESS];
  int   reader_position [EGRESS];
  int   reader_word     [EGRESS];
  bit   reader_open     [EGRESS];
  bit   reader_need_link[EGRESS];
  bit   reader_link_wait[EGRESS];
  int   reader_words    [EGRESS];
  bit   reader_last     [EGRESS];
  int   reader_next     [EGRESS];
  int   reader_pending  [EGRESS];
  int   reader_ready_at [EGRESS];

  Frame chain_frame    [CHAINS];
  int   chain_chunk    [CHAINS];
  int   chain_position [CHAINS];
  int   chain_state    [CHAINS];   // 0 idle, 1 wants its link, 2 asked, 3 waiting for the return

  // Guard test: reader 0 asks for a word that the writer is about to write,
  // one cycle after the writer offers it, so that the read is captured in the
  // cycle the write is accepted (the write arbiter serves captured requests).
  bit guard_armed = 0;
  bit guard_soon  = 0;

  function automatic void issue(input int r, input bit link, input bit open, input bit first,
                                input int chunk, input int word);
    request[r] = '{active: 1, link: link, open: open, first: first, chunk: chunk, word: word,
                   since: cycle + 1, eligible: -1, fetch: fetch_mode && !link && r < EGRESS, found: 0};
  endfunction

  // ECC HOST
  int   inject_first, inject_second;
  bit   inject_double;

  function automatic int injection_kind();
    if (!inject_double || inject_first == inject_second)
      return 1;
    return inject_first / 64 == inject_second / 64 ? 2 : 1;
  endfunction

  // RESET OF THE BEHAVIOURAL SIDE
  function automatic void clear_all();
    foreach (all_frames[i])
      if (!all_frames[i].delivered)
        all_frames[i].delivered = 1;   // lost in the reset
    for (int w = 0; w < W; w++) begin
      writer_frame[w] = null;
      writer_phase[w] = W_IDLE;
      closing_phase[w] = 0;
      closing_state[w] = '{valid: 0, chunk: 0};
      closed_by[w].delete();
      close_log[w].delete();
      state[w] = '{valid: 0, chunk: 0, committed: 0, whole: 0, bytes: 32, words: 0, tag: 0};
      for (int k = 0; k < HISTORY; k++) begin
        history[k][w] = state[w];
        shown[k][w]   = state[w];
      end
    end
    for (int r = 0; r < RB; r++) begin
      request[r].active = 0;
    end
    for (int e = 0; e < EGRESS; e++) begin
      reader_frame[e]     = null;
      reader_link_wait[e] = 0;
    end
    last_write = -1;
    last_link  = -1;
    link_seen  = '0;
    write_seen = '0;
    pending_frames.delete();
    handoffs.delete();
    returns.delete();
    ram_reads.delete();
    for (int c = 0; c < CHAINS; c++) begin
      chain_frame[c] = null;
      chain_state[c] = 0;
    end
    rebuild_pool();
    start_valid       <= '0;
    write_valid       <= '0;
    link_valid        <= '0;
    read_valid        <= '0;
    drain_valid       <= 1'b0;
    ecc_inject_armed  <= 1'b0;
  endfunction

  // LINK RAM WRITES
  // The entry is written in the cycle of its link_ready.
  function automatic bit link_ram_written(input int c, input link_entry_t entry);
    logic [9:0] address;
    address = 10'(c);
    case (c >> 10)
      0: return dut.links.blocks[0].ram.write_enable && dut.links.blocks[0].ram.write_address == address
                && dut.links.blocks[0].ram.write_data == entry;
      1: return dut.links.blocks[1].ram.write_enable && dut.links.blocks[1].ram.write_address == address
                && dut.links.blocks[1].ram.write_data == entry;
      default: return dut.links.blocks[2].ram.write_enable && dut.links.blocks[2].ram.write_address == address
                      && dut.links.blocks[2].ram.write_data == entry;
    endcase
  endfunction

  function automatic int link_ram_writes();
    return int'(dut.links.blocks[0].ram.write_enable) + int'(dut.links.blocks[1].ram.write_enable)
           + int'(dut.links.blocks[2].ram.write_enable);
  endfunction

  function automatic logic [1:0] committed_code(input int words);
    return words == 0 ? 2'b00 : words == 1 ? 2'b01 : 2'b10;
  endfunction

  function automatic bit passed_duplicate(input int w, output int first, output int second);
    first  = -1;
    second = -1;
    for (int j = 0; j < 3; j++)
      for (int k = j + 1; k < 3; k++)
        if (first < 0 && dut.scheduler.passed_valid[w][j] && dut.scheduler.passed_valid[w][k]
            && dut.scheduler.passed_chunk[w][j] == dut.scheduler.passed_chunk[w][k]) begin
          first  = j;
          second = k;
        end
    return first >= 0;
  endfunction

  // The writer closed chunk c twice among its last three closes.
  function automatic bit closed_twice(input int w, input int c);
    int hits = 0;
    foreach (close_log[w][k])
      if (k < 3 && close_log[w][k].chunk == c)
        hits++;
    return hits > 1;
  endfunction

  // Position of the chunk's close in its present use among the closes of its
  // writer made up to the cycle given, newest 0, or -1.
  function automatic int close_age(input int c, input int latest);
    Frame frame;
    int   age;
    frame = chunk_frame[c];
    if (frame == null)
      return -1;
    age = 0;
    foreach (close_log[frame.writer][k])
      if (close_log[frame.writer][k].cycle <= latest) begin
        if (close_log[frame.writer][k].chunk == c && close_log[frame.writer][k].frame == frame)
          return age;
        age++;
      end
    return -1;
  endfunction

  function automatic void pass_chunk(input int w, input int c);
    closed_by[w].push_front(c);
    if (closed_by[w].size() > 3)
      void'(closed_by[w].pop_back());
    close_log[w].push_front('{chunk: c, frame: chunk_frame[c], cycle: cycle});
    if (close_log[w].size() > 8)
      void'(close_log[w].pop_back());
  endfunction

  // ONE CYCLE
  // Runs at the end of each cycle: it sees the outputs of the cycle, checks
  // them, and drives the inputs of the next one.
  task automatic step();
    int data_grants = 0;
    int link_grants = 0;
    int link_handshakes = 0;
    pointer_t next_state [W];

    for (int k = HISTORY - 1; k > 0; k--) begin
      history[k] = history[k - 1];
      shown[k]   = shown[k - 1];
    end
    history[0] = state;
    for (int w = 0; w < W; w++)
      shown[0][w] = closing_state[w].valid ? frozen[w] : state[w];
    next_state = state;

    // POINTER TABLE AGAINST THE REFERENCE
    // A pointer moves only with the link write of its chunk, and counts only
    // the commits made since it moved.
    for (int w = 0; w < W; w++) begin
      bit valid;
      valid = dut.pointer_valid[w];
      check("moves", valid == state[w].valid && (!valid || int'(dut.pointer_chunk[w]) == state[w].chunk),
            $sformatf("writer %0d pointer %0d/%0d, expected %0d/%0d", w, valid, dut.pointer_chunk[w],
                      state[w].valid, state[w].chunk));
      if (valid && state[w].valid && int'(dut.pointer_chunk[w]) == state[w].chunk) begin
        check("commit_chunk", dut.pointer_committed[w] == committed_code(state[w].committed),
              $sformatf("writer %0d chunk %0d counts committed %b, %0d words committed since the move", w,
                        state[w].chunk, dut.pointer_committed[w], state[w].committed));
        check("commit_bytes", int'(dut.pointer_bytes[w]) == state[w].bytes - 1,
              $sformatf("writer %0d chunk %0d holds %0d bytes for its newest word, expected %0d", w,
                        state[w].chunk, int'(dut.pointer_bytes[w]) + 1, state[w].bytes));
      end
    end

    for (int w = 0; w < W; w++)
      check("moves", dut.pointers.closing_valid[w] == closing_state[w].valid
                     && (!closing_state[w].valid || int'(dut.pointers.closing_chunk[w]) == closing_state[w].chunk),
            $sformatf("writer %0d closing chunk %0d/%0d, expected %0d/%0d", w, dut.pointers.closing_valid[w],
                      dut.pointers.closing_chunk[w], closing_state[w].valid, closing_state[w].chunk));

    // PASSED LISTS
    for (int w = 0; w < W; w++) begin
      int first;
      int second;
      bit duplicate;
      duplicate = passed_duplicate(w, first, second);
      if (duplicate && !duplicate_seen[w])
        passed_duplicates++;
      duplicate_seen[w] = duplicate;
      if (passed_unique && duplicate) begin
        string uses;
        uses = "";
        foreach (close_log[w][k])
          if (close_log[w][k].chunk == int'(dut.scheduler.passed_chunk[w][first]))
            uses = {uses, $sformatf(" frame %0d closed it at %0d,",
                                    close_log[w][k].frame == null ? -1 : close_log[w][k].frame.id,
                                    close_log[w][k].cycle)};
        check("passed_unique", 0, $sformatf("writer %0d passed list holds chunk %0d in entries %0d and %0d:%s", w,
                                            dut.scheduler.passed_chunk[w][first], first, second, uses));
      end else if (passed_unique)
        check("passed_unique", 1, "");
    end

    // Progress, at most POINTER_AGE cycles old
    for (int w = 0; w < W; w++) begin
      int age;
      age = -1;
      for (int k = POINTER_AGE; k >= 1; k--)
        if (progress_valid[w] == shown[k][w].valid
            && (!progress_valid[w] || (int'(progress_tag[w]) == shown[k][w].tag
                                       && int'(progress_words[w]) == shown[k][w].words)))
          age = k;
      if (plant == "progress" && cycle % 97 == 0 && shown[1][w].valid)
        age = -1;
      check("progress", age > 0, $sformatf("writer %0d progress %0d/%0d/%0d matches no pointer of the last %0d cycles",
                                            w, progress_valid[w], progress_tag[w], progress_words[w], POINTER_AGE));
      if (age > max_progress_age)
        max_progress_age = age;
    end

    // WRITE SIDE OF THIS CYCLE
    begin
      int port;
      bit used;
      port = int'(ecc_inject_port);
      used = ecc_inject_armed && write_valid[port] && write_ready[port];
      if (plant == "ecc_used" && used && $urandom_range(0, 1) == 0)
        used = 0;
      check("ecc_inject_used", ecc_inject_used == used,
            $sformatf("ecc_inject_used %0d, expected %0d", ecc_inject_used, used));
    end
    // Both write arbiters serve the requests they captured in the previous
    // cycle, less the one they granted then.
    last_write = check_order("write_order", write_valid & write_seen, write_ready & write_valid, last_write);
    write_seen = write_valid & ~write_ready;
    last_link  = check_order("link_order", link_valid & link_seen, link_ready & link_valid, last_link);
    link_seen  = link_valid & ~link_ready;
    for (int w = 0; w < W; w++) begin
      check("handshake", !write_ready[w] || write_valid[w], $sformatf("write_ready to idle writer %0d", w));
      check("handshake", !link_ready[w] || link_valid[w], $sformatf("link_ready to idle writer %0d", w));

      // A write or link request is captured before its grant, so a grant in
      // the cycle after the request appeared is the first one possible.
      if (write_ready[w])
        check("one_grant", write_valid[w] && writer_phase[w] == W_WRITE && cycle > writer_since[w],
              $sformatf("writer %0d write_ready for a request not held since the cycle before", w));
      if (link_ready[w])
        check("one_grant", link_valid[w] && (closing_phase[w] == 2 ? cycle > closing_since[w]
                                                                    : writer_phase[w] == W_LINK && cycle > writer_since[w]),
              $sformatf("writer %0d link_ready for a request not held since the cycle before", w));

      if (write_ready[w] && write_valid[w]) begin
        int wait_cycles;
        Frame frame;
        int budget;
        wait_cycles = cycle - writer_since[w];
        frame = writer_frame[w];
        budget = plant == "write_budget" ? 2 : WRITE_BUDGET;
        check("write_wait", wait_cycles <= budget, $sformatf("writer %0d waited %0d cycles for write_ready", w, wait_cycles));
        if (wait_cycles > max_write_wait)
          max_write_wait = wait_cycles;
        write_valid[w] <= 1'b0;
        writer_phase[w] = W_DONE;
        writer_until[w] = cycle + DONE_LATENCY;
        if (ecc_inject_used && int'(ecc_inject_port) == w) begin
          frame.ecc_kind[writer_word[w]] = injection_kind();
          injections++;
        end
      end

      if (write_done[w]) begin
        Frame frame;
        int c;
        int i;
        frame = writer_frame[w];
        c = writer_chunk[w];
        i = writer_word[w] % 2;
        check("write_done", writer_phase[w] == W_DONE && cycle == writer_until[w],
              $sformatf("writer %0d write_done at the wrong time", w));
        if (frame != null) begin
          check("write_done", word_cycle[c][i] < 0, $sformatf("chunk %0d word %0d reported written twice", c, i));
          word_cycle[c][i] = cycle;
          word_full[c][i]  = 32 * (writer_word[w] + 1) <= frame.length;
          next_state[w].committed = i + 1;
          next_state[w].words++;
          next_state[w].bytes = word_full[c][i] ? 32 : frame.length - 32 * writer_word[w];
          if (word_full[c][i])
            next_state[w].whole = i + 1;
        end
      end

      if (link_ready[w] && link_valid[w]) begin
        int c;
        int wait_cycles;
        bit closing_link;
        c = int'(link_chunk[w]);
        closing_link = closing_state[w].valid;
        wait_cycles = cycle - (closing_phase[w] == 2 ? closing_since[w] : writer_since[w]);
        if (wait_cycles > max_link_write_wait)
          max_link_write_wait = wait_cycles;
        check("link_write_wait", wait_cycles <= (plant == "link_budget" ? 0 : LINK_WRITE_BOUND),
              $sformatf("writer %0d waited %0d cycles for link_ready", w, wait_cycles));
        check("handshake", link_cycle[c] < 0, $sformatf("link of chunk %0d taken twice", c));
        link_cycle[c] = cycle;
        link_value[c] = link_entry[w];
        // A closing chunk was passed at the start that kept it.
        if (!closing_link)
          pass_chunk(w, c);
        link_handshakes++;
        check("moves", link_ram_written(c, link_entry[w]),
              $sformatf("writer %0d link of chunk %0d granted without its link RAM write", w, c));
        if (closing_link) begin
          check("moves", c == closing_state[w].chunk && link_entry[w].last,
                $sformatf("writer %0d link of chunk %0d while closing chunk %0d owes its last link", w, c,
                          closing_state[w].chunk));
          closing_state[w].valid = 0;
        end else if (link_entry[w].last)
          next_state[w].valid = 0;
        else begin
          next_state[w].chunk     = int'(link_entry[w].rest[CHUNK_W-1:0]);
          next_state[w].committed = 0;
          next_state[w].whole     = 0;
          next_state[w].bytes     = 32;
          move_cycle[next_state[w].chunk] = cycle;
        end
      end

      // A start that finds the pointer still valid keeps its chunk as the
      // closing chunk and passes it, unless the last link is written in
      // this very cycle.
      if (start_valid[w] && next_state[w].valid) begin
        closing_state[w] = '{valid: 1, chunk: state[w].chunk};
        frozen[w] = state[w];
        closing_cycle[state[w].chunk] = cycle;
        pass_chunk(w, state[w].chunk);
        early_starts++;
      end
      if (start_valid[w]) begin
        next_state[w] = '{valid: 1, chunk: int'(start_chunk[w]), committed: 0, whole: 0, bytes: 32, words: 0,
                          tag: int'(start_tag[w])};
        move_cycle[int'(start_chunk[w])] = cycle;
      end
    end
    check("moves", link_handshakes == link_ram_writes(),
          $sformatf("%0d link RAM writes for %0d link handshakes", link_ram_writes(), link_handshakes));

    // RAM READS OF THIS CYCLE
    // Each must find its word or link written in an earlier cycle.
    for (int n = ram_reads.size() - 1; n >= 0; n--)
      if (ram_reads[n].due == cycle) begin
        ram_read_t access;
        int c;
        int i;
        access = ram_reads[n];
        ram_reads.delete(n);
        c = access.chunk;
        i = access.word;
        if (access.link)
          check("link_written", link_cycle[c] >= 0 && link_cycle[c] < cycle,
                $sformatf("reader %0d link read of chunk %0d before its link was written (%0d)", access.reader, c, link_cycle[c]));
        else begin
          check("word_written", word_cycle[c][i] >= 0 && word_cycle[c][i] < cycle,
                $sformatf("reader %0d read of chunk %0d word %0d before it was written (%0d)",
                          access.reader, c, i, word_cycle[c][i]));
          check("same_cycle_write", word_cycle[c][i] != cycle,
                $sformatf("reader %0d read of chunk %0d word %0d in the cycle of its write", access.reader, c, i));
          if (access.open && !access.fetch)
            check("open_full", word_full[c][i],
                  $sformatf("reader %0d open read of partial word, chunk %0d word %0d", access.reader, c, i));
          if (!access.open && access.latency == PIPELINE + 1 && word_cycle[c][i] == cycle - 1)
            guard_holds++;
        end
      end

    // READ ANSWERS
    for (int r = 0; r < RB; r++) begin
      bit grant;
      bit closed;
      bit fetch_answer;
      fetch_answer = r < W && (fetch_grant[r] || fetch_closed[r]);
      grant  = any_grant[r] || (r < W && fetch_grant[r]);
      closed = any_closed[r] || (r < W && fetch_closed[r]);
      check("answer", !(grant && closed), $sformatf("reader %0d granted and closed at once", r));
      check("answer", !fetch_answer || request[r].fetch,
            $sformatf("reader %0d answered on the fetch request without a fetch", r));
      check("answer", !(any_grant[r] || any_closed[r]) || !request[r].fetch,
            $sformatf("reader %0d answered on the read request for a fetch", r));
      check("answer", !(grant || closed) || request[r].active,
            $sformatf("reader %0d answered without a request", r));
      // The answer decides the request captured two cycles earlier, so it
      // must be the request held now and not one answered before.
      if (grant || closed)
        check("one_grant", request[r].active && cycle - request[r].since >= PIPELINE,
              $sformatf("reader %0d %s %0d cycles after its request appeared (active %0d)", r,
                        grant ? "granted" : "closed", cycle - request[r].since, request[r].active));
      if (!request[r].active)
        continue;
      if ((grant || closed) && request[r].fetch && chunk_frame[request[r].chunk] != null
          && closed_twice(chunk_frame[request[r].chunk].writer, request[r].chunk))
        answers_beside_reclose++;

      if (grant) begin
        int c;
        Frame frame;
        return_t item;
        int latency;
        int wait_cycles;
        c = request[r].chunk;
        frame = chunk_frame[c];
        latency = request[r].eligible < 0 ? -1 : cycle - request[r].eligible;
        wait_cycles = latency - PIPELINE;
        if (latency >= 0 && latency < min_read_latency)
          min_read_latency = latency;
        item.chunk = c;
        item.frame = frame;
        item.link  = request[r].link;
        item.chain = -1;
        item.open_fetch = request[r].fetch && request[r].open && !request[r].link;
        check("grant_eligible", latency >= 0, $sformatf("reader %0d granted on chunk %0d before the pointers allowed it", r, c));
        // An open data read needs its word committed in the chunk's present
        // use, after its pointer moved onto it and at least the three cycles
        // of the pointer, capture and compare stages ago. On the read request
        // the word must also be full.
        if (!request[r].link && request[r].open) begin
          int i;
          i = request[r].word;
          open_grants++;
          check("commit_chunk", (word_full[c][i] || request[r].fetch) && word_cycle[c][i] >= 0
                                && word_cycle[c][i] > move_cycle[c]
                                && move_cycle[c] >= 0 && cycle - word_cycle[c][i] >= PIPELINE + 1,
                $sformatf("reader %0d open read of chunk %0d word %0d granted, committed %0d (full %0d), moved onto %0d",
                          r, c, i, word_cycle[c][i], word_full[c][i], move_cycle[c]));
          if (request[r].fetch) begin
            int index;
            index = frame == null ? -1 : 2 * chunk_position[c] + i;
            check("closed_full", frame != null && index < frame.words,
                  $sformatf("reader %0d open fetch of chunk %0d word %0d granted, not a word of its frame", r, c, i));
            if (frame != null && index == frame.words - 1 && frame.length % 32 != 0)
              partial_grants++;
            if (close_age(c, cycle - 3) == 2)
              closed_third++;
            if (closing_cycle[c] >= 0 && (link_cycle[c] < 0 || link_cycle[c] >= cycle - 3))
              closing_fetches++;
          end
        end
        // A link read of a chunk kept as closing is granted only after its
        // last link is written.
        if (request[r].link && closing_cycle[c] >= 0) begin
          check("closing_link", link_cycle[c] >= 0 && link_cycle[c] < cycle && !is_closing(c),
                $sformatf("reader %0d link read of closing chunk %0d granted, last link written at %0d", r, c,
                          link_cycle[c]));
          if (request[r].since < link_cycle[c])
            closing_link_holds++;
        end
        if (request[r].link) begin
          int budget;
          budget = plant == "read_budget" ? 1 : r >= EGRESS ? DRAIN_LINK_BUDGET : LINK_READ_BUDGET;
          link_grants++;
          link_reads++;
          check("link_read_wait", wait_cycles <= budget, $sformatf("reader %0d link read waited %0d cycles", r, wait_cycles));
          if (r < EGRESS && wait_cycles > max_link_read_wait)
            max_link_read_wait = wait_cycles;
          item.due = cycle + (plant == "return_timing" ? LINK_RETURN + 1 : LINK_RETURN);
        end else begin
          int i;
          int budget;
          i = request[r].word;
          budget = request[r].first ? (plant == "first_budget" ? 1 : FIRST_BUDGET)
                                    : (plant == "read_budget" ? 1 : READ_BUDGET);
          data_grants++;
          data_reads++;
          check(request[r].first ? "first_read_wait" : "read_wait", wait_cycles <= budget,
                $sformatf("reader %0d data read (first %0d) waited %0d cycles", r, request[r].first, wait_cycles));
          if (!request[r].first) begin
            int passed_over;
            passed_over = -1;
            foreach (request[q])
              if (q != r && request[q].active && !request[q].link && request[q].first
                  && request[q].since <= cycle - PIPELINE && data_ready(request[q], PIPELINE))
                passed_over = q;
            check("first_priority", passed_over < 0,
                  $sformatf("reader %0d data read granted while the first word of reader %0d waited", r, passed_over));
          end
          if (request[r].first && wait_cycles > max_first_wait)
            max_first_wait = wait_cycles;
          if (!request[r].first && wait_cycles > max_read_wait)
            max_read_wait = wait_cycles;
          item.due   = cycle + (plant == "return_timing" ? DATA_RETURN + 1 : DATA_RETURN);
          item.index = frame == null ? -1 : 2 * chunk_position[c] + i;
        end
        item.reader = r;
        returns.push_back(item);
        ram_reads.push_back('{due: cycle + READ_DELAY, reader: r, link: request[r].link, open: request[r].open,
                              fetch: request[r].fetch, chunk: c, word: request[r].word, latency: latency});
        request[r].active = 0;
        on_grant(r, item);
      end else if (closed) begin
        int c;
        int committed;
        c = request[r].chunk;
        // A fetch is refused a word of its frame, full or partial, only when
        // the chunk is older than the three newest closes of its writer that
        // the store had seen at the capture, three cycles before the answer.
        if (request[r].fetch) begin
          Frame owner;
          int   index;
          int   age;
          owner = chunk_frame[c];
          index = owner == null ? -1 : 2 * chunk_position[c] + request[r].word;
          age   = close_age(c, cycle - 3);
          if (owner != null && index < owner.words) begin
            check("closed_full", age < 0 || age > 2,
                  $sformatf("reader %0d fetch_closed on word %0d of chunk %0d, close %0d of writer %0d",
                            r, request[r].word, c, age, owner.writer));
            closed_lagging++;
          end else
            closed_past_end++;
        end
        // An open fetch of a word of a closing chunk is judged on the entry
        // that its start put in the passed list, where the word is committed.
        if (request[r].fetch && closing_cycle[c] >= 0 && closing_cycle[c] < cycle - 3
            && close_age(c, cycle - 3) >= 0 && close_age(c, cycle - 3) <= 2) begin
          Frame owner;
          owner = chunk_frame[c];
          check("closing_fetch", owner == null || 2 * chunk_position[c] + request[r].word >= owner.words,
                $sformatf("reader %0d fetch_closed on word %0d of closing chunk %0d, kept at %0d", r,
                          request[r].word, c, closing_cycle[c]));
        end
        if (request[r].fetch) begin
          bit passed_now;
          passed_now = 0;
          if (chunk_frame[c] != null)
            foreach (closed_by[chunk_frame[c].writer][k])
              if (k < 2 && closed_by[chunk_frame[c].writer][k] == c)
                passed_now = 1;
          check("closed", !request[r].found && !(word_cycle[c][request[r].word] >= 0 && passed_now),
                $sformatf("reader %0d fetch_closed on chunk %0d word %0d, committed when it closed at %0d",
                          r, c, request[r].word, link_cycle[c]));
        end
        check("closed", !request[r].link && request[r].open && !is_current(c, committed)
                        && (link_cycle[c] >= 0 && link_cycle[c] < cycle || closing_cycle[c] >= 0),
              $sformatf("reader %0d read_closed on chunk %0d that is current or not open", r, c));
        if (request[r].eligible >= 0 && cycle - request[r].eligible > max_closed_latency)
          max_closed_latency = cycle - request[r].eligible;
        closed_answers++;
        request[r].active = 0;
        if (r < EGRESS)
          reader_need_link[r] = 1;
      end
    end
    check("one_read_each", data_grants <= 1 && link_grants <= 1,
          $sformatf("%0d data and %0d link grants in one cycle", data_grants, link_grants));

    // RETURNS
    begin
      int data_returns;
      data_returns = 0;
      for (int r = 0; r < RB; r++) begin
        bit due;
        int index;
        index = -1;
        foreach (returns[i])
          if (index < 0 && returns[i].reader == r)
            index = i;
        due = index >= 0 && returns[index].due == cycle;
        check("return_timing", any_return[r] == due,
              $sformatf("reader %0d return_valid %0d, expected %0d", r, any_return[r], due));
        if (r < R)
          check("return_timing", return_data_valid[r] == (due && !returns[index].link)
                                 && return_link_valid[r] == (due && returns[index].link),
                $sformatf("reader %0d data and link returns %0d and %0d do not match the return due", r,
                          return_data_valid[r], return_link_valid[r]));
        if (any_return[r] && due) begin
          return_t item;
          item = returns[index];
          returns.delete(index);
          if (item.link) begin
            link_entry_t expected;
            expected = link_value[item.chunk];
            if (plant == "link" && $urandom_range(0, 49) == 0)
              expected.rest ^= 17'd1;
            check("link_data", return_link == expected,
                  $sformatf("reader %0d link of chunk %0d returned %h, expected %h", r, item.chunk, return_link, expected));
            on_link_return(r, item);
          end else begin
            int kind;
            logic [WORD_W-1:0] expected;
            kind = 0;
            data_returns++;
            check("data", item.frame != null && item.index >= 0, $sformatf("reader %0d data of a free chunk", r));
            if (item.frame != null && item.index >= 0) begin
              expected = item.frame.data[item.index];
              if (item.frame.ecc_kind.exists(item.index))
                kind = item.frame.ecc_kind[item.index];
              if (plant == "data" && $urandom_range(0, 49) == 0)
                expected[7:0] ^= 8'h01;
              // The data of an uncorrectable word is not defined.
              if (kind == 2)
                uncorrectable_reads++;
              else begin
                check("data", return_data == expected,
                      $sformatf("reader %0d frame %0d word %0d (chunk %0d) returned wrong data",
                                r, item.frame.id, item.index, item.chunk));
                if (kind == 1)
                  corrected_reads++;
              end
              if (plant == "ecc_flags" && kind != 0)
                kind = 3 - kind;
              check("ecc_flags", return_ecc_fail == (kind == 2) && ecc_corrected == (kind == 1)
                                 && ecc_uncorrectable == (kind == 2),
                    $sformatf("reader %0d frame %0d word %0d ecc_fail %0d corrected %0d uncorrectable %0d, injected %0d",
                              r, item.frame.id, item.index, return_ecc_fail, ecc_corrected, ecc_uncorrectable, kind));
              begin
                int expected_bytes;
                expected_bytes = item.open_fetch && item.index == item.frame.words - 1 && item.frame.length % 32 != 0
                                 ? item.frame.length % 32 : 32;
                if (plant == "partial_bytes" && expected_bytes != 32)
                  expected_bytes--;
                check("partial_bytes", int'(return_bytes) + 1 == expected_bytes,
                      $sformatf("reader %0d frame %0d word %0d returned with %0d bytes, expected %0d",
                                r, item.frame.id, item.index, int'(return_bytes) + 1, expected_bytes));
              end
              item.frame.words_read++;
            end
            on_data_return(r);
          end
        end
      end
      check("return_timing", data_returns <= 1, "two data returns in one cycle");
      if (data_returns == 0)
        check("ecc_flags", !ecc_corrected && !ecc_uncorrectable, "ecc event without a data return");
    end

    // ELIGIBILITY OF THE REQUESTS STILL WAITING
    for (int r = 0; r < RB; r++)
      if (request[r].active && request[r].since <= cycle && request[r].eligible < 0) begin
        int committed;
        bit current;
        bit ready;
        current = is_current(request[r].chunk, committed);
        if (current && !request[r].fetch)
          foreach (state[w])
            if (state[w].valid && state[w].chunk == request[r].chunk)
              committed = state[w].whole;
        if (current && committed > request[r].word)
          request[r].found = 1;
        if (request[r].link)
          ready = !current && !is_closing(request[r].chunk);
        else if (!request[r].open)
          ready = 1;
        else
          ready = !current || committed > request[r].word;
        if (ready)
          request[r].eligible = cycle;
      end

    state = next_state;
  endtask

  // READER EVENTS
  function automatic void on_grant(input int r, input return_t item);
    if (r < EGRESS) begin
      if (item.link)
        reader_link_wait[r] = 1;
      else begin
        reader_word[r]++;
        reader_pending[r]++;
      end
      reader_ready_at[r] = cycle + 1 + $urandom_range(0, read_delay_max);
    end else
      foreach (chain_state[k])
        if (chain_state[k] == 2 && chain_chunk[k] == item.chunk)
          chain_state[k] = 3;
  endfunction

  function automatic void on_data_return(input int r);
    reader_pending[r]--;
  endfunction

  function automatic void check_link(input int r, input int chunk, input link_entry_t entry, input Frame frame);
    link_entry_t expected;
    int position = chunk_position[chunk];
    if (position == (frame.length - 1) / 64)
      expected = link_last(4'(frame.status), 6'((frame.length - 1) % 64));
    else
      expected = link_next(12'(frame.chunks[position + 1]));
    if (plant == "chain" && $urandom_range(0, 49) == 0)
      expected.last = !expected.last;
    check("chain", entry == expected, $sformatf("reader %0d chunk %0d of frame %0d has link %h, expected %h",
                                                 r, chunk, frame.id, entry, expected));
    frame.links_read++;
  endfunction

  function automatic void on_link_return(input int r, input return_t item);
    link_entry_t entry = return_link;
    Frame frame = item.frame;
    check("link_data", frame != null, $sformatf("reader %0d link of free chunk %0d", r, item.chunk));
    if (frame == null)
      return;
    check_link(r, item.chunk, entry, frame);
    if (r < EGRESS) begin
      reader_link_wait[r] = 0;
      reader_open[r]      = 0;
      reader_last[r]      = entry.last;
      reader_words[r]     = entry.last ? words_in_last_chunk(frame.length) : 2;
      reader_next[r]      = int'(entry.rest[CHUNK_W-1:0]);
      check("open_words", reader_word[r] <= reader_words[r],
            $sformatf("reader %0d read %0d words of chunk %0d that holds %0d", r, reader_word[r], item.chunk, reader_words[r]));
    end else
      foreach (chain_state[k])
        if (chain_state[k] == 3 && chain_chunk[k] == item.chunk) begin
          release_chunk(item.chunk);
          if (entry.last) begin
            finish_frame(frame, "drain");
            chain_frame[k] = null;
            chain_state[k] = 0;
          end else begin
            chain_chunk[k] = int'(entry.rest[CHUNK_W-1:0]);
            chain_position[k]++;
            chain_state[k] = 1;
          end
        end
  endfunction

  function automatic void finish_frame(input Frame frame, input string who);
    check("frame_complete", frame.links_read == frame.chunks.size()
                            && (who == "drain" || frame.words_read == frame.words + (plant == "frame_complete")),
          $sformatf("%s finished frame %0d with %0d of %0d links and %0d of %0d words", who, frame.id,
                    frame.links_read, frame.chunks.size(), frame.words_read, frame.words));
    frame.delivered = 1;
  endfunction

  // WRITER STEP
  task automatic step_writers();
    for (int w = 0; w < W; w++) begin
      Frame frame;
      frame = writer_frame[w];
      start_valid[w] <= 1'b0;

      // CLOSING LINK
      // Asked beside the next frame, before any link of it.
      if (closing_phase[w] == 1 && cycle >= closing_until[w]) begin
        link_valid[w] <= 1'b1;
        link_chunk[w] <= 12'(closing_chunk_of[w]);
        link_entry[w] <= closing_entry_of[w];
        closing_since[w] = cycle + 1;
        closing_phase[w] = 2;
      end else if (closing_phase[w] == 2 && link_ready[w] && link_valid[w]) begin
        link_valid[w] <= 1'b0;
        closing_phase[w] = 0;
      end

      case (writer_phase[w])
        W_IDLE:
          if (next_pending(w) >= 0 && cycle >= writer_ready_at[w]
              && free_pool.size() - reserved_chunks() >= RESERVE_CHUNKS) begin
            int r;
            int index;
            index = next_pending(w);
            frame = pending_frames[index];
            pending_frames.delete(index);
            writer_frame[w] = frame;
            frame.tag = writer_tag[w];
            writer_tag[w] = (writer_tag[w] + 1) % 16;
            writer_chunk[w] = allocate(frame);
            writer_word[w]  = 0;
            start_valid[w] <= 1'b1;
            start_chunk[w] <= 12'(writer_chunk[w]);
            start_tag[w]   <= 4'(frame.tag);
            writer_phase[w] = W_START;
            r = $urandom_range(0, 99) < drain_percent ? DRAIN_READER : $urandom_range(0, EGRESS - 1);
            if (test == "guard")
              r = 0;
            frame.reader = r;
            frame.handoff = cycle + 1 + $urandom_range(0, handoff_delay_max);
            handoffs.push_back(frame);
          end
        W_START: begin
          writer_phase[w] = W_GAP;
          writer_until[w] = cycle + word_gap();
        end
        W_GAP:
          if (cycle >= writer_until[w] && !guard_wait(w)) begin
            int k;
            k = writer_word[w];
            write_valid[w]   <= 1'b1;
            write_chunk[w]   <= 12'(writer_chunk[w]);
            write_word[w]    <= 1'(k % 2);
            write_data[w]    <= frame.data[k];
            write_partial[w] <= 32 * (k + 1) > frame.length;
            write_bytes[w]   <= 32 * (k + 1) > frame.length ? 5'((frame.length - 1) % 32) : 5'($urandom);
            writer_since[w]  = cycle + 1;
            writer_phase[w]  = W_WRITE;
            if (test == "guard" && plant != "guard_off" && k % 2 == 1 && reader_waits(w))
              guard_soon = 1;
          end
        W_DONE:
          if (write_done[w]) begin
            writer_word[w]++;
            // Once its last word is in the RAM, a frame may hand its last
            // link to the closing side and let the next frame start.
            if (writer_word[w] == frame.words && closing_phase[w] == 0 && $urandom_range(0, 99) < early_percent) begin
              closing_phase[w]    = 1;
              closing_chunk_of[w] = writer_chunk[w];
              closing_entry_of[w] = link_last(4'(frame.status), 6'((frame.length - 1) % 64));
              closing_until[w]    = cycle + 1 + $urandom_range(0, link_delay_max);
              writer_frame[w]     = null;
              writer_phase[w]     = W_IDLE;
              writer_ready_at[w]  = cycle + 1 + (line_rate ? 0 : $urandom_range(0, 2) * $urandom_range(0, 1));
            end else if (writer_word[w] == frame.words || writer_word[w] % 2 == 0) begin
              writer_last[w] = writer_word[w] == frame.words;
              if (!writer_last[w]) begin
                if (free_pool.size() == 0)
                  $fatal(1, "testbench admission let the free pool run dry");
                writer_next[w] = allocate(frame);
              end
              writer_phase[w] = W_HOLD;
              writer_until[w] = cycle + $urandom_range(0, link_delay_max);
            end else begin
              writer_phase[w] = W_GAP;
              writer_until[w] = cycle + word_gap();
            end
          end
        W_HOLD:
          if (cycle >= writer_until[w] && closing_phase[w] == 0) begin
            link_valid[w] <= 1'b1;
            link_chunk[w] <= 12'(writer_chunk[w]);
            link_entry[w] <= writer_last[w] ? link_last(4'(frame.status), 6'((frame.length - 1) % 64))
                                            : link_next(12'(writer_next[w]));
            writer_since[w] = cycle + 1;
            writer_phase[w] = W_LINK;
          end
        W_LINK:
          if (link_ready[w] && link_valid[w]) begin
            link_valid[w] <= 1'b0;
            if (writer_last[w]) begin
              writer_frame[w] = null;
              writer_phase[w] = W_IDLE;
              writer_ready_at[w] = cycle + 1 + (line_rate ? 20 : $urandom_range(0, 4) * $urandom_range(0, 1));
            end else begin
              writer_chunk[w] = writer_next[w];
              writer_phase[w] = W_GAP;
              writer_until[w] = cycle + (line_rate ? 2 : word_gap());
            end
          end
        default: ;
      endcase
    end
  endtask

  // In the guard test the writer holds word 1 of a chunk, for a while, until
  // the reader following the frame waits for exactly that word.
  function automatic bit reader_waits(input int w);
    return reader_frame[0] == writer_frame[w] && reader_chunk[0] == writer_chunk[w] && reader_open[0]
           && reader_word[0] == 1 && !reader_need_link[0] && !request[0].active && cycle >= reader_ready_at[0];
  endfunction

  function automatic bit guard_wait(input int w);
    if (test != "guard" || plant == "guard_off" || writer_word[w] % 2 != 1 || cycle > writer_until[w] + 60)
      return 0;
    return !reader_waits(w);
  endfunction

  function automatic int reserved_chunks();
    int total = 0;
    for (int w = 0; w < W; w++)
      if (writer_frame[w] != null)
        total += RESERVE_CHUNKS - writer_frame[w].chunks.size();
    return total;
  endfunction

  function automatic int word_gap();
    if (line_rate)
      return $urandom_range(17, 21);
    return $urandom_range(0, write_gap_max);
  endfunction

  function automatic int next_pending(input int w);
    foreach (pending_frames[i])
      if (pending_frames[i].writer == w)
        return i;
    return -1;
  endfunction

  // The oldest frame handed to the reader, taken once its hand-off is due.
  function automatic Frame take_handoff(input int r);
    foreach (handoffs[i])
      if (handoffs[i].reader == r) begin
        Frame frame;
        if (cycle < handoffs[i].handoff)
          return null;
        frame = handoffs[i];
        handoffs.delete(i);
        return frame;
      end
    return null;
  endfunction

  // READER STEP
  task automatic step_readers();
    for (int e = 0; e < EGRESS; e++) begin
      Frame frame;
      frame = reader_frame[e] == null ? take_handoff(e) : null;
      if (frame != null) begin
        reader_frame[e]     = frame;
        reader_chunk[e]     = frame.chunks[0];
        reader_position[e]  = 0;
        reader_word[e]      = 0;
        reader_open[e]      = 1;
        reader_need_link[e] = 0;
        reader_link_wait[e] = 0;
        reader_pending[e]   = 0;
        reader_ready_at[e]  = cycle;
      end
      if (reader_frame[e] == null || request[e].active || reader_link_wait[e] || cycle < reader_ready_at[e])
        continue;
      // The guard test holds word 1 of a chunk still being written until the
      // writer offers it, then asks for it without read_open in that cycle.
      if (test == "guard" && e == 0 && reader_open[e] && !reader_need_link[e] && reader_word[e] == 1
          && word_cycle[reader_chunk[e]][1] < 0 && writer_frame[0] == reader_frame[e]
          && writer_chunk[0] == reader_chunk[e]) begin
        if (guard_armed)
          issue(e, 0, 0, 0, reader_chunk[e], 1);
        continue;
      end
      if (reader_open[e]) begin
        if (reader_need_link[e] || reader_word[e] == WORDS_PER_CHUNK)
          issue(e, 1, 0, 0, reader_chunk[e], 0);
        else
          issue(e, 0, 1, reader_position[e] == 0 && reader_word[e] == 0, reader_chunk[e], reader_word[e]);
      end else if (reader_word[e] < reader_words[e])
        issue(e, 0, 0, reader_position[e] == 0 && reader_word[e] == 0, reader_chunk[e], reader_word[e]);
      else if (reader_pending[e] == 0) begin
        release_chunk(reader_chunk[e]);
        if (reader_last[e]) begin
          finish_frame(reader_frame[e], "egress");
          reader_frame[e] = null;
        end else begin
          reader_chunk[e]     = reader_next[e];
          reader_position[e]++;
          reader_word[e]      = 0;
          reader_open[e]      = 1;
          reader_need_link[e] = 0;
        end
      end
    end

    guard_armed = guard_soon;
    guard_soon  = 0;

    // Drain
    for (int k = 0; k < CHAINS; k++)
      if (chain_state[k] == 0) begin
        Frame frame;
        frame = take_handoff(DRAIN_READER);
        if (frame == null)
          break;
        chain_frame[k]    = frame;
        chain_chunk[k]    = frame.chunks[0];
        chain_position[k] = 0;
        chain_state[k]    = 1;
      end
    // The drain holds up to two link requests, one on each of its readers.
    for (int d = 0; d < 2; d++) begin
      int r;
      r = d == 0 ? DRAIN_READER : SECOND_DRAIN;
      if (!request[r].active) begin
        int wanting[$];
        foreach (chain_state[k])
          if (chain_state[k] == 1)
            wanting.push_back(k);
        if (wanting.size() > 0) begin
          int k;
          k = wanting[$urandom_range(0, wanting.size() - 1)];
          issue(r, 1, 0, 0, chain_chunk[k], 0);
          chain_state[k] = 2;
        end
      end
    end
    drain_valid <= request[SECOND_DRAIN].active;
    drain_chunk <= 12'(request[SECOND_DRAIN].chunk);

    for (int r = 0; r < W; r++) begin
      fetch_valid[r]   <= request[r].active && request[r].fetch;
      fetch_open[r]    <= request[r].open;
      fetch_first[r]   <= request[r].first;
      fetch_chunk[r]   <= 12'(request[r].chunk);
      fetch_word[r]    <= 1'(request[r].word);
      fetch_ingress[r] <= chunk_frame[request[r].chunk] == null ? '0
                                                                : PORT_W'(chunk_frame[request[r].chunk].writer);
    end
    for (int r = 0; r < R; r++) begin
      read_valid[r]  <= request[r].active && !request[r].fetch;
      read_link[r]  <= request[r].link;
      read_open[r]  <= request[r].open;
      read_first[r] <= request[r].first;
      read_chunk[r] <= 12'(request[r].chunk);
      read_word[r]  <= 1'(request[r].word);
    end
  endtask

  // ECC HOST STEP
  // The host register clears its armed bit in the cycle after the store
  // reports the injection used, as the core registers do.
  task automatic step_host();
    if (ecc_inject_armed && ecc_inject_used)
      ecc_inject_armed <= 1'b0;
    else if (!ecc_inject_armed && ecc_percent > 0 && $urandom_range(0, 999) < ecc_percent) begin
      int pick;
      pick = $urandom_range(0, 3);
      inject_first  = $urandom_range(0, 255);
      case (pick)
        0: begin inject_double = 0; inject_second = inject_first; end
        1: begin inject_double = 1; inject_second = (inject_first / 64) * 64 + (inject_first + 1 + $urandom_range(0, 62)) % 64; end
        2: begin inject_double = 1; inject_second = (inject_first + 64 * $urandom_range(1, 3)) % 256; end
        default: begin inject_double = 1; inject_second = inject_first; end
      endcase
      ecc_inject_armed  <= 1'b1;
      ecc_inject_double <= inject_double;
      ecc_inject_port   <= 3'($urandom_range(0, W - 1));
      ecc_inject_first  <= 8'(inject_first);
      ecc_inject_second <= 8'(inject_second);
    end
  endtask

  // QUIET OUTPUTS IN RESET
  always @(posedge core_clk)
    if (core_reset)
      check("reset_quiet", write_ready == '0 && link_ready == '0 && read_grant == '0 && read_closed == '0
                           && fetch_grant == '0 && fetch_closed == '0
                           && return_valid == '0 && write_done == '0 && !ecc_inject_used
                           && !drain_grant && !drain_return,
            "an output handshake is active in reset");

  // MAIN
  function automatic bit all_delivered();
    foreach (all_frames[i])
      if (!all_frames[i].delivered)
        return 0;
    for (int w = 0; w < W; w++)
      if (writer_frame[w] != null)
        return 0;
    return pending_frames.size() == 0;
  endfunction

  // SEQUENCE
  // Every step runs in this clocked block, so that the inputs it drives
  // change after the edge like flip-flop outputs.
  int  reset_at[$];
  int  resets_done = 0;
  int  reset_left = 0;
  int  start_left = 5;
  bit  running = 0;
  bit  finished = 0;

  always @(posedge core_clk)
    if (start_left > 0) begin
      start_left--;
      if (start_left == 0) begin
        core_reset <= 1'b0;
        running = 1;
      end
    end else if (running && reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        core_reset <= 1'b0;
        queue_frames(frames_per_writer / 4);
        // Traffic starts in the first cycle after the reset.
        step_writers();
        step_readers();
      end
    end else if (running) begin
      step();
      if (resets_done < reset_count && cycle >= reset_at[resets_done]) begin
        resets_done++;
        core_reset <= 1'b1;
        clear_all();
        reset_left = 4;
      end else begin
        step_writers();
        step_readers();
        step_host();
        if ((all_delivered() && resets_done == reset_count) || cycle > timeout_cycles) begin
          check("timeout", cycle <= timeout_cycles, "traffic did not finish");
          running = 0;
          finished = 1;
        end
      end
    end

  function automatic void queue_frames(input int count);
    for (int w = 0; w < W; w++) begin
      if (test == "guard" && w != 0)
        continue;
      for (int n = 0; n < count; n++)
        pending_frames.push_back(new_frame(w, random_length()));
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    void'($value$plusargs("frames=%d", frames_per_writer));
    fetch_mode = $test$plusargs("fetch");

    case (test)
      "stress": begin
        length_mode = 1; write_gap_max = 0; read_delay_max = 0; handoff_delay_max = 0; drain_percent = 10;
        link_delay_max = 6;
      end
      "linerate": begin
        length_mode = 2; line_rate = 1; read_delay_max = 0; handoff_delay_max = 10; drain_percent = 0;
      end
      "ecc": begin
        ecc_percent = plant == "no_injection" ? 0 : 40; drain_percent = 5;
      end
      "guard": begin
        frames_per_writer = 40; write_gap_max = 4; read_delay_max = 0; handoff_delay_max = 0; drain_percent = 0;
      end
      "contention": begin
        length_mode = 1; write_gap_max = 0; read_delay_max = 0; handoff_delay_max = 3000; drain_percent = 5;
        link_delay_max = 6;
        timeout_cycles = 800000;
      end
      "reset": begin
        reset_count = 10; ecc_percent = 5;
      end
      "fetch": fetch_mode = 1;
      "fetch_stress": begin
        if (!$test$plusargs("frames="))
          frames_per_writer = 200;
        length_mode = 1; write_gap_max = 0; read_delay_max = 0; handoff_delay_max = 30; drain_percent = 10;
        link_delay_max = 6; fetch_mode = 1;
      end
      default: ;
    endcase
    void'($value$plusargs("reuse=%d", reuse_percent));
    void'($value$plusargs("early=%d", early_percent));

    for (int w = 0; w < W; w++) begin
      writer_tag[w] = $urandom_range(0, 15);
      writer_ready_at[w] = 0;
    end
    rebuild_pool();
    queue_frames(frames_per_writer);
    for (int n = 0; n < reset_count; n++)
      reset_at.push_back(1500 + n * 1500 + $urandom_range(0, 700));

    wait (finished);
    repeat (10) @(posedge core_clk);
    check("leak", free_pool.size() == NUM_CHUNKS, $sformatf("%0d of %0d chunks free at the end", free_pool.size(), NUM_CHUNKS));
    check("collisions", collisions == 0, $sformatf("%0d block RAM collisions", collisions));
    if (test == "ecc")
      check("ecc_coverage", corrected_reads > 0 && uncorrectable_reads > 0,
            $sformatf("%0d corrected and %0d uncorrectable reads", corrected_reads, uncorrectable_reads));
    if (test == "guard")
      check("guard_coverage", guard_holds > 0, "no read was held by the write guard");

    $display("STATS frames %0d data_reads %0d link_reads %0d closed %0d injections %0d corrected %0d uncorrectable %0d",
             frame_count, data_reads, link_reads, closed_answers, injections, corrected_reads, uncorrectable_reads);
    $display("STATS write_wait %0d (budget %0d) link_write_wait %0d read_wait %0d (budget %0d) first_wait %0d (budget %0d) link_read_wait %0d (budget %0d)",
             max_write_wait, WRITE_BUDGET, max_link_write_wait, max_read_wait, READ_BUDGET, max_first_wait, FIRST_BUDGET,
             max_link_read_wait, LINK_READ_BUDGET);
    $display("STATS min_read_latency %0d closed_latency %0d progress_age %0d guard_holds %0d cycles %0d",
             min_read_latency, max_closed_latency, max_progress_age, guard_holds, cycle);
    $display("STATS open_grants %0d third_close_grants %0d partial_grants %0d closed_past_end %0d closed_full_word %0d passed_duplicates %0d answers_beside_reclose %0d",
             open_grants, closed_third, partial_grants, closed_past_end, closed_lagging, passed_duplicates,
             answers_beside_reclose);
    $display("STATS early_starts %0d closing_fetches %0d closing_link_holds %0d", early_starts, closing_fetches,
             closing_link_holds);
    foreach (checked[name])
      $display("CHECK %-18s %8d checked %6d failed", name, checked[name], failed.exists(name) ? failed[name] : 0);
    if (failures == 0)
      $display("RESULT %s PASS", test);
    else begin
      $display("RESULT %s FAIL (%0d failures)", test, failures);
      $fatal(1, "test failed");
    end
    $finish;
  end

endmodule
