// Unit testbench of the chunk store's host writer and punt follower beside port writers, drain and egress readers.
module tb_store_host;
  import router_pkg::*;
  import ram_check_pkg::*;

  localparam int W = NUM_PORTS;
  localparam int R = NUM_READERS;

  // LATENCIES AND BOUNDS
  localparam int DONE_LATENCY     = 3;   // write_ready to write_done
  localparam int DATA_RETURN      = 6;   // grant to return
  localparam int LINK_RETURN      = 3;
  localparam int WRITE_BUDGET     = 8;   // request captured, then seven writers ahead
  localparam int LINK_WRITE_BOUND = 7;
  localparam int PORT_POOL        = 256; // chunks of each port writer, from 256 * w
  localparam int HOST_FIRST       = W * PORT_POOL;
  localparam int HOST_POOL        = NUM_CHUNKS - HOST_FIRST;
  localparam int PLACE_HOLD       = 12;  // cycles of a request on place 8 before it gives way
  localparam int OWNER_DELAY      = 2;   // request inputs to the grant of the eligibility stage
  localparam int DRAIN_LINK_ALONE = 2 + 17;
  localparam int PUNT_LINK_ALONE  = 2 + 17;
  localparam int PUNT_DATA_ALONE  = 2 + 16;
  localparam int SHARE_EXTRA      = PLACE_HOLD + 1;
  localparam int SLOW_LINK        = 64;  // extra cycles before each link write of a slow writer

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
  logic                        punt_read_valid = 1'b0;
  logic                        punt_read_link = 1'b0;
  logic [CHUNK_W-1:0]          punt_read_chunk = '0;
  logic                        punt_read_word = 1'b0;
  logic                        punt_read_grant;
  logic                        punt_return_valid;
  logic                        punt_return_data_valid;
  logic                        punt_return_link_valid;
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

  chunk_store dut (.*);

  // CHECK RECORD
  string plant = "none";
  string test = "mixed";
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

  // SETTINGS
  int  frames_per_writer = 200;
  int  host_frames       = 300;
  int  port_gap_max      = 2;     // idle cycles between a writer's requests
  int  follower_percent  = 40;    // port frames the follower copies
  int  drain_percent     = 40;    // port frames the drain frees
  int  slow_ports        = 0;     // ports 0 up to this one less keep each chunk current for SLOW_LINK cycles
  string slow_reader     = "";    // the reader of every slow frame: follower or drain
  bit  egress_load       = 1;
  int  first_share       = 50;    // egress reads with first-word priority, in percent
  int  timeout_cycles    = 300000;

  // BUFFER MODEL
  logic [WORD_W-1:0] memory [NUM_CHUNKS][2];
  link_entry_t       links [NUM_CHUNKS];

  // FRAMES AND POOLS
  // A frame is a chain of chunks; a reader takes it at its start, so link
  // reads can meet a chunk still being written.
  typedef struct {
    int chunks[$];
    bit unread;         // no reader takes it, back to the pool once written
    int handoff;        // first cycle a reader may ask for its links
  } frame_t;

  frame_t frames[int];
  int     frame_count = 0;
  bit     chunk_busy [NUM_CHUNKS];
  int     link_written [NUM_CHUNKS];    // cycle of the link write, -1 while unwritten
  int     pool_next [W+1];           // next chunk to try in each writer's region, the host last

  function automatic int region_first(input int writer);
    return writer < W ? writer * PORT_POOL : HOST_FIRST;
  endfunction

  function automatic int region_size(input int writer);
    return writer < W ? PORT_POOL : HOST_POOL;
  endfunction

  function automatic int free_in_region(input int writer);
    int count = 0;
    for (int k = 0; k < region_size(writer); k++)
      if (!chunk_busy[region_first(writer) + k]) count++;
    return count;
  endfunction

  function automatic int new_frame(input int writer, input int length);
    int id = frame_count++;
    for (int k = 0; k < length; k++) begin
      int c;
      do begin
        c = region_first(writer) + pool_next[writer];
        pool_next[writer] = (pool_next[writer] + 1) % region_size(writer);
      end while (chunk_busy[c]);
      chunk_busy[c] = 1;
      link_written[c] = -1;
      frames[id].chunks.push_back(c);
    end
    frames[id].unread = 0;
    frames[id].handoff = cycle + 8;
    return id;
  endfunction

  function automatic void give_back(input int id);
    foreach (frames[id].chunks[k])
      chunk_busy[frames[id].chunks[k]] = 0;
    frames.delete(id);
  endfunction

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] word;
    for (int i = 0; i < WORD_W / 32; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // READER QUEUES
  int follower_queue[$];
  int drain_queue[2][$];
  int drain_turn = 0;

  function automatic void hand_over(input int id, input int writer);
    int pick = $urandom_range(0, 99);
    if (writer < slow_ports && slow_reader == "follower")
      follower_queue.push_back(id);
    else if (writer < slow_ports && slow_reader == "drain")
      drain_queue[0].push_back(id);
    else if (pick < follower_percent)
      follower_queue.push_back(id);
    else if (pick < follower_percent + drain_percent) begin
      drain_queue[drain_turn].push_back(id);
      drain_turn ^= 1;
    end else
      frames[id].unread = 1;
  endfunction

  // WRITER AGENTS
  // Ports 0 to 7 and the host (index W) write word 0, word 1 and the link of
  // each chunk in turn, holding each request until its ready.
  typedef enum int {A_IDLE, A_WORD, A_LINK, A_GAP} agent_phase_t;
  typedef enum int {NEXT_WORD, NEXT_LINK, NEXT_CHUNK} agent_next_t;
  agent_phase_t phase [W+1];
  agent_next_t  agent_next [W+1];
  int           agent_frame [W+1];
  int           agent_position [W+1];   // chunk index in the frame
  int           agent_word [W+1];
  int           agent_since [W+1];
  int           agent_resume [W+1];
  int           agent_length [W+1];
  int           agent_tag [W];
  bit           agent_start [W];

  int           host_ready_cycles[$];
  int           max_write_wait = 0;
  int           max_link_wait = 0;
  int           host_words = 0;
  int           host_links = 0;
  logic [W-1:0] write_asked_before = '0;   // requests on the inputs in the cycle before
  logic [W-1:0] link_asked_before = '0;

  function automatic int agent_chunk(input int a);
    return frames[agent_frame[a]].chunks[agent_position[a]];
  endfunction

  function automatic link_entry_t agent_link(input int a);
    int id = agent_frame[a];
    if (agent_position[a] + 1 < frames[id].chunks.size())
      return link_next(CHUNK_W'(frames[id].chunks[agent_position[a] + 1]));
    return link_last(4'(STATUS_GOOD), 6'd63);
  endfunction

  // READER AGENTS
  // The follower asks on punt_read_*: each chunk's link, then its two words.
  // The drain's two link readers are reader 8 and the second drain reader.
  typedef struct {
    int  frame;
    int  position;
    int  step;          // 0 link, 1 word 0, 2 word 1
    bit  asked;
    int  since;
    int  granted;       // reads granted and not yet returned
  } reader_t;

  reader_t follower = '{frame: -1, default: 0};
  reader_t drainer [2] = '{default: '{frame: -1, default: 0}};

  typedef struct {
    int  due;
    int  owner;         // 0 follower, 1 reader 8 of the drain, 2 second drain reader, 3 egress
    bit  link;
    int  chunk;
    int  word;
    int  reader;
  } expect_t;

  expect_t expected[$];

  // PLACE 8
  // The bench keeps its own owner of the place by the switching rule and
  // the owner of the request that each grant answers, OWNER_DELAY cycles
  // back. A wait starts at the ask, or in the cycle after the link write for
  // a link read asked earlier, so the scoreboard hold is not counted.
  int  model_owner = 0;            // 1: the follower has the request inputs
  int  model_age = 0;
  int  owner_history[OWNER_DELAY];
  string owner_name[2] = '{"drain", "follower"};
  int  follower_reads = 0;
  int  drain_reads = 0;
  int  follower_place_cycles = 0;
  int  residual_grants = 0;        // grants to the owner before a switch
  int  max_drain_wait_alone = 0;
  int  max_drain_wait_shared = 0;
  int  max_follower_wait = 0;
  int  drain_off_place = 0;        // cycles of the drain's current request without the place
  int  max_follower_hold = 0;      // longest scoreboard hold of a granted link read
  int  max_drain_hold = 0;

  function automatic int held_for(input int since, input int chunk);
    return link_written[chunk] >= since ? link_written[chunk] + 1 - since : 0;
  endfunction

  function automatic int wait_start(input int since, input bit link, input int chunk);
    if (link && link_written[chunk] >= since)
      return link_written[chunk] + 1;
    return since;
  endfunction

  // CHECKS OF ONE CYCLE
  always @(posedge core_clk) begin
    if (!core_reset) begin
      // WRITES
      check("host_write_slot", !host_write_ready || write_asked_before == '0,
            $sformatf("host word granted after a cycle with writer requests %b", write_asked_before));
      check("host_link_slot", !host_link_ready || link_asked_before == '0,
            $sformatf("host link granted after a cycle with writer link requests %b", link_asked_before));
      for (int a = 0; a <= W; a++) begin
        automatic bit ready = a < W ? write_ready[a] : host_write_ready;
        automatic bit lready = a < W ? link_ready[a] : host_link_ready;
        if (phase[a] == A_WORD && ready) begin
          automatic int c = agent_chunk(a);
          automatic int waited = cycle - agent_since[a];
          if (a < W) begin
            if (waited > max_write_wait) max_write_wait = waited;
            check("port_write_wait", waited <= WRITE_BUDGET - (plant == "write_bound" ? 1 : 0),
                  $sformatf("writer %0d waited %0d cycles for write_ready", a, waited));
          end else begin
            host_ready_cycles.push_back(cycle);
            host_words++;
          end
          phase[a] = A_GAP;
          agent_next[a] = agent_word[a] == 0 ? NEXT_WORD : NEXT_LINK;
          agent_resume[a] = cycle + 1 + $urandom_range(0, port_gap_max)
                            + (a < slow_ports && agent_word[a] == 1 ? SLOW_LINK : 0);
        end else if (phase[a] == A_LINK && lready) begin
          automatic int id = agent_frame[a];
          automatic int waited = cycle - agent_since[a];
          if (a < W) begin
            if (waited > max_link_wait) max_link_wait = waited;
            check("port_link_wait", waited <= (plant == "link_bound" ? 1 : LINK_WRITE_BOUND),
                  $sformatf("writer %0d waited %0d cycles for link_ready", a, waited));
          end else
            host_links++;
          links[agent_chunk(a)] = agent_link(a);
          link_written[agent_chunk(a)] = cycle;
          if (a == W && agent_position[a] + 1 == frames[id].chunks.size())
            follower_queue.push_back(id);
          phase[a] = A_GAP;
          agent_next[a] = NEXT_CHUNK;
          agent_resume[a] = cycle + 1 + $urandom_range(0, port_gap_max);
        end
      end
      if (host_write_done) begin
        check("host_done", host_ready_cycles.size() > 0 && cycle - host_ready_cycles[0] == DONE_LATENCY,
              "host_write_done at the wrong time");
        if (host_ready_cycles.size() > 0) void'(host_ready_cycles.pop_front());
      end

      // PLACE 8
      begin
        automatic int  request_owner = owner_history[OWNER_DELAY-1];
        automatic int  input_owner = model_owner;
        automatic bit  place_grant = dut.place_grant[DRAIN_READER];
        automatic bit  owner_asks = model_owner ? punt_read_valid : read_valid[DRAIN_READER];
        automatic bit  other_asks = model_owner ? read_valid[DRAIN_READER] : punt_read_valid;
        automatic bit  owner_granted = place_grant && request_owner == model_owner;
        automatic bit  expired = model_age == PLACE_HOLD - 1;
        check("place_turn", dut.punt_place == model_owner,
              $sformatf("place 8 with the %s, the rule gives it to the %s", owner_name[dut.punt_place],
                        owner_name[model_owner]));
        check("place_owner", punt_read_grant == (place_grant && request_owner == 1)
                             && read_grant[DRAIN_READER] == (place_grant && request_owner == 0)
                             && !(read_closed[DRAIN_READER] && request_owner == 1),
              $sformatf("place 8 grant of a %s request reaches follower %0d drain %0d",
                        owner_name[request_owner], punt_read_grant, read_grant[DRAIN_READER]));
        check("follower_first", !(request_owner == 1 && dut.scheduler.first_eligible[DRAIN_READER]),
              "follower data read eligible with first-word priority");
        if (place_grant && request_owner != model_owner) residual_grants++;
        if (model_owner == 1) follower_place_cycles++;
        if (drainer[0].asked && read_valid[DRAIN_READER] && model_owner == 1) drain_off_place++;
        if (other_asks && (!owner_asks || owner_granted || expired)) begin
          model_owner = 1 - model_owner;
          model_age = 0;
        end else if (owner_granted || !owner_asks)
          model_age = 0;
        else if (!expired)
          model_age++;
        for (int k = OWNER_DELAY - 1; k > 0; k--)
          owner_history[k] = owner_history[k-1];
        owner_history[0] = input_owner;
      end

      // GRANTS
      check("return_owner", !(punt_read_grant && read_grant[DRAIN_READER]), "place 8 granted to both owners");
      check("return_owner", !punt_read_grant || (punt_read_valid && follower.asked), "follower grant without a request");
      if (punt_read_grant) begin
        automatic bit link = follower.step == 0;
        automatic int c = frames[follower.frame].chunks[follower.position];
        automatic int waited = cycle - wait_start(follower.since, link, c);
        automatic int limit = (link ? PUNT_LINK_ALONE : PUNT_DATA_ALONE) + SHARE_EXTRA;
        if (waited > max_follower_wait) max_follower_wait = waited;
        if (link && held_for(follower.since, c) > max_follower_hold) max_follower_hold = held_for(follower.since, c);
        // First-word reads as frequent as those of the mixed load can keep
        // a follower data read off the data round robin without end, so the
        // bound holds only for egress loads without them.
        if (first_share == 0)
          check("follower_wait", waited <= limit,
              $sformatf("follower %s read of chunk %0d waited %0d cycles, bound %0d", link ? "link" : "data", c,
                        waited, limit));
        expected.push_back('{due: cycle + (link ? LINK_RETURN : DATA_RETURN), owner: 0,
                             link: link, chunk: c, word: follower.step - 1, reader: DRAIN_READER});
        follower.asked = 0;
        follower.granted++;
        follower_reads++;
      end
      for (int p = 0; p < 2; p++) begin
        automatic bit grant = p == 0 ? read_grant[DRAIN_READER] : drain_grant;
        if (grant) begin
          automatic int c = frames[drainer[p].frame].chunks[drainer[p].position];
          check("return_owner", drainer[p].asked, "drain grant without a request");
          if (p == 0) begin
            automatic int waited = cycle - wait_start(drainer[0].since, 1, c);
            if (held_for(drainer[0].since, c) > max_drain_hold) max_drain_hold = held_for(drainer[0].since, c);
            if (drain_off_place == 0 && waited > max_drain_wait_alone) max_drain_wait_alone = waited;
            if (drain_off_place > 0 && waited > max_drain_wait_shared) max_drain_wait_shared = waited;
            check("drain_wait", waited <= DRAIN_LINK_ALONE + SHARE_EXTRA,
                  $sformatf("drain link read of chunk %0d waited %0d cycles, %0d of them without place 8, bound %0d",
                            c, waited, drain_off_place, DRAIN_LINK_ALONE + SHARE_EXTRA));
            drain_off_place = 0;
          end
          expected.push_back('{due: cycle + LINK_RETURN, owner: 1 + p, link: 1,
                               chunk: c, word: 0, reader: DRAIN_READER});
          drainer[p].asked = 0;
          drainer[p].granted++;
          drain_reads++;
        end
      end

      // RETURNS
      begin
        automatic bit seen_follower_data = 0;
        automatic bit seen_follower_link = 0;
        automatic bit seen_drain = 0;
        automatic bit seen_second = 0;
        for (int i = expected.size() - 1; i >= 0; i--)
          if (expected[i].due == cycle) begin
            automatic expect_t e = expected[i];
            if (e.owner == 0) begin
              if (e.link) begin
                seen_follower_link = 1;
                check("data", return_link == links[e.chunk],
                      $sformatf("follower link of chunk %0d read as %h, written %h", e.chunk, return_link, links[e.chunk]));
              end else begin
                seen_follower_data = 1;
                check("data", return_data == memory[e.chunk][e.word],
                      $sformatf("follower word %0d of chunk %0d differs", e.word, e.chunk));
              end
              follower.granted--;
            end else begin
              if (e.owner == 1) seen_drain = 1; else seen_second = 1;
              check("data", return_link == links[e.chunk], $sformatf("drain link of chunk %0d differs", e.chunk));
              drainer[e.owner - 1].granted--;
            end
            expected.delete(i);
          end
        check("return_owner", punt_return_data_valid == seen_follower_data && punt_return_link_valid == seen_follower_link
                              && punt_return_valid == (seen_follower_data || seen_follower_link),
              $sformatf("follower returns data %0d link %0d, expected %0d %0d", punt_return_data_valid,
                        punt_return_link_valid, seen_follower_data, seen_follower_link));
        check("return_owner", return_valid[DRAIN_READER] == seen_drain && return_link_valid[DRAIN_READER] == seen_drain
                              && !return_data_valid[DRAIN_READER] && drain_return == seen_second,
              $sformatf("drain returns %0d/%0d/%0d second %0d, expected %0d %0d", return_valid[DRAIN_READER],
                        return_link_valid[DRAIN_READER], return_data_valid[DRAIN_READER], drain_return, seen_drain,
                        seen_second));
      end
    end
    write_asked_before = core_reset ? '0 : write_valid & ~write_ready;
    link_asked_before  = core_reset ? '0 : link_valid & ~link_ready;
  end

  // DRIVERS
  int port_frames_left [W];
  int host_frames_left;

  always @(posedge core_clk) begin
    #1;
    if (!core_reset) begin
      start_valid <= '0;

      // WRITERS
      for (int a = 0; a <= W; a++) begin
        if (phase[a] == A_GAP && cycle >= agent_resume[a]) begin
          agent_since[a] = cycle;
          case (agent_next[a])
            NEXT_WORD: begin
              agent_word[a] = 1;
              phase[a] = A_WORD;
            end
            NEXT_LINK:
              phase[a] = A_LINK;
            default: begin
              automatic int id = agent_frame[a];
              agent_position[a]++;
              if (agent_position[a] == agent_length[a]) begin
                if (frames.exists(id) && frames[id].unread) give_back(id);
                phase[a] = A_IDLE;
              end else begin
                agent_word[a] = 0;
                phase[a] = A_WORD;
              end
            end
          endcase
        end
        if (phase[a] == A_IDLE && cycle >= agent_resume[a]
            && (a < W ? port_frames_left[a] > 0 : host_frames_left > 0) && free_in_region(a) >= 3) begin
          automatic int length = $urandom_range(1, 3);
          automatic int id = new_frame(a, length);
          agent_frame[a] = id;
          agent_length[a] = length;
          agent_position[a] = 0;
          agent_word[a] = 0;
          phase[a] = A_WORD;
          agent_since[a] = cycle;
          foreach (frames[id].chunks[k]) begin
            memory[frames[id].chunks[k]][0] = random_word();
            memory[frames[id].chunks[k]][1] = random_word();
          end
          if (a < W) begin
            port_frames_left[a]--;
            start_valid[a] <= 1'b1;
            start_chunk[a] <= CHUNK_W'(frames[id].chunks[0]);
            start_tag[a]   <= TAG_W'(agent_tag[a]++);
            hand_over(id, a);
          end else begin
            host_frames_left--;
          end
        end
      end

      // WRITER OUTPUTS
      for (int a = 0; a <= W; a++) begin
        automatic bit want_word = phase[a] == A_WORD;
        automatic bit want_link = phase[a] == A_LINK;
        automatic int c = want_word || want_link ? agent_chunk(a) : 0;
        if (a < W) begin
          write_valid[a]   <= want_word;
          write_chunk[a]   <= CHUNK_W'(c);
          write_word[a]    <= agent_word[a][0];
          write_data[a]    <= want_word ? memory[c][agent_word[a]] : '0;
          write_partial[a] <= 1'b0;
          link_valid[a]    <= want_link;
          link_chunk[a]    <= CHUNK_W'(c);
          link_entry[a]    <= want_link ? agent_link(a) : '0;
        end else begin
          host_write_valid   <= want_word;
          host_write_chunk   <= CHUNK_W'(c);
          host_write_word    <= agent_word[a][0];
          host_write_data    <= want_word ? memory[c][agent_word[a]] : '0;
          host_write_partial <= 1'b0;
          host_link_valid    <= want_link;
          host_link_chunk    <= CHUNK_W'(c);
          host_link_entry    <= want_link ? agent_link(a) : '0;
        end
      end

      // FOLLOWER
      // A host frame goes to the follower once its last link is written,
      // as the host writer's descriptor follows its last link.
      if (!follower.asked && follower.granted == 0) begin
        if (follower.frame >= 0) begin
          follower.step++;
          if (follower.step == 3) begin
            follower.step = 0;
            follower.position++;
            if (follower.position == frames[follower.frame].chunks.size()) begin
              give_back(follower.frame);
              follower.frame = -1;
            end
          end
        end
        if (follower.frame < 0 && follower_queue.size() > 0 && cycle >= frames[follower_queue[0]].handoff) begin
          follower.frame = follower_queue.pop_front();
          follower.position = 0;
          follower.step = 0;
        end
        if (follower.frame >= 0) begin
          follower.asked = 1;
          follower.since = cycle;
        end
      end
      punt_read_valid <= follower.asked;
      punt_read_link  <= follower.asked && follower.step == 0;
      punt_read_chunk <= follower.frame >= 0 ? CHUNK_W'(frames[follower.frame].chunks[follower.position]) : '0;
      punt_read_word  <= follower.step == 2;

      // DRAIN READERS
      for (int p = 0; p < 2; p++) begin
        if (!drainer[p].asked && drainer[p].granted == 0) begin
          if (drainer[p].frame >= 0) begin
            drainer[p].position++;
            if (drainer[p].position == frames[drainer[p].frame].chunks.size()) begin
              give_back(drainer[p].frame);
              drainer[p].frame = -1;
            end
          end
          if (drainer[p].frame < 0 && drain_queue[p].size() > 0 && cycle >= frames[drain_queue[p][0]].handoff) begin
            drainer[p].frame = drain_queue[p].pop_front();
            drainer[p].position = 0;
          end
          if (drainer[p].frame >= 0) begin
            drainer[p].asked = 1;
            drainer[p].since = cycle;
          end
        end
      end
      read_valid[DRAIN_READER] <= drainer[0].asked;
      read_link[DRAIN_READER]  <= 1'b1;
      read_chunk[DRAIN_READER] <= drainer[0].frame >= 0 ? CHUNK_W'(frames[drainer[0].frame].chunks[drainer[0].position]) : '0;
      drain_valid              <= drainer[1].asked;
      drain_chunk              <= drainer[1].frame >= 0 ? CHUNK_W'(frames[drainer[1].frame].chunks[drainer[1].position]) : '0;

      // EGRESS LOAD
      // Closed reads of port chunks, first_share of them with first-word
      // priority, so the data round robin is busy. Their data is not checked.
      for (int r = 0; r < W; r++)
        if (!read_valid[r] || read_grant[r]) begin
          automatic bit go = egress_load && $urandom_range(0, 3) == 0;
          read_valid[r] <= go;
          read_link[r]  <= 1'b0;
          read_open[r]  <= 1'b0;
          read_first[r] <= go && $urandom_range(0, 99) < first_share;
          read_chunk[r] <= CHUNK_W'($urandom_range(0, HOST_FIRST - 1));
          read_word[r]  <= 1'($urandom_range(0, 1));
        end
    end
  end

  // RUN
  function automatic bit all_done();
    for (int a = 0; a <= W; a++)
      if (phase[a] != A_IDLE) return 0;
    for (int a = 0; a < W; a++)
      if (port_frames_left[a] > 0) return 0;
    return host_frames_left == 0 && follower.frame < 0 && follower_queue.size() == 0
           && drainer[0].frame < 0 && drainer[1].frame < 0 && drain_queue[0].size() == 0
           && drain_queue[1].size() == 0 && expected.size() == 0;
  endfunction

  initial begin
    int start;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("frames=%d", frames_per_writer));
    case (test)
      "mixed": ;
      "busy_ports": begin
        port_gap_max = 0;
        follower_percent = 30;
      end
      "host_only": begin
        frames_per_writer = 0;
        egress_load = 0;
      end
      "held_follower": begin
        frames_per_writer = 60;
        host_frames = 20;
        slow_ports = 1;
        slow_reader = "follower";
        follower_percent = 0;
        drain_percent = 90;
        first_share = 0;
      end
      "held_drain": begin
        frames_per_writer = 60;
        host_frames = 20;
        slow_ports = 2;
        slow_reader = "drain";
        follower_percent = 60;
        drain_percent = 0;
        first_share = 0;
      end
      default: check("options", 0, $sformatf("unknown test %s", test));
    endcase
    for (int a = 0; a <= W; a++)
      pool_next[a] = 0;
    for (int a = 0; a <= W; a++) begin
      phase[a] = A_IDLE;
      agent_resume[a] = 0;
    end
    for (int w = 0; w < W; w++) begin
      port_frames_left[w] = frames_per_writer;
      agent_tag[w] = 0;
    end
    host_frames_left = host_frames;
    repeat (4) @(posedge core_clk);
    #1 core_reset = 1'b0;
    start = cycle;
    while (!all_done() && cycle - start < timeout_cycles)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    check("timeout", all_done(), "traffic did not end");
    if (!all_done()) begin
      for (int a = 0; a <= W; a++)
        $display("writer %0d phase %s next %s left %0d free %0d", a, phase[a].name(), agent_next[a].name(),
                 a < W ? port_frames_left[a] : host_frames_left, free_in_region(a));
      $display("follower frame %0d asked %0d granted %0d queue %0d; drain %0d/%0d %0d/%0d queues %0d %0d; expected %0d",
               follower.frame, follower.asked, follower.granted, follower_queue.size(), drainer[0].frame,
               drainer[0].granted, drainer[1].frame, drainer[1].granted, drain_queue[0].size(), drain_queue[1].size(),
               expected.size());
    end
    check("traffic", host_words > 0 && host_links > 0 && follower_reads > 0 && (frames_per_writer == 0 || drain_reads > 0),
          "a requester was never served");
    check("place_coverage", test == "host_only" || residual_grants > 0,
          "no grant of place 8 came after its request's owner had given the place up");
    check("place_coverage", test != "held_follower" || max_follower_hold >= SLOW_LINK - 4,
          $sformatf("longest follower link hold %0d cycles", max_follower_hold));
    check("place_coverage", test != "held_drain" || max_drain_hold >= SLOW_LINK - 4,
          $sformatf("longest drain link hold %0d cycles", max_drain_hold));
    check("collisions", ram_check_pkg::collisions == 0,
          $sformatf("%0d block RAM read and write collisions", ram_check_pkg::collisions));

    $display("STATS write_wait %0d (bound %0d) link_write_wait %0d (bound %0d) host_words %0d host_links %0d",
             max_write_wait, WRITE_BUDGET, max_link_wait, LINK_WRITE_BOUND, host_words, host_links);
    $display("STATS follower_reads %0d drain_reads %0d follower_place_cycles %0d residual_grants %0d",
             follower_reads, drain_reads, follower_place_cycles, residual_grants);
    $display("STATS follower_link_hold %0d drain_link_hold %0d", max_follower_hold, max_drain_hold);
    $display("STATS drain_wait_alone %0d drain_wait_behind_follower %0d (bound %0d) follower_wait %0d (bound %0d)",
             max_drain_wait_alone, max_drain_wait_shared, DRAIN_LINK_ALONE + SHARE_EXTRA, max_follower_wait,
             PUNT_LINK_ALONE + SHARE_EXTRA);
    foreach (checked[name])
      $display("check %-16s %0d evaluations, %0d failed", name, checked[name], failed.exists(name) ? failed[name] : 0);
    if (failures == 0)
      $display("RESULT test %s plant %s: PASS", test, plant);
    else
      $display("RESULT test %s plant %s: FAIL (%0d)", test, plant, failures);
    if (failures != 0)
      $fatal(1, "test failed");
    $finish;
  end

endmodule
