// Unit testbench of the free list and drain against behavioural writers, egress ports and link store.
module tb_free_list;
  import router_pkg::*;

  localparam int WRITERS      = NUM_PORTS;
  localparam int SOURCES      = 2 * NUM_PORTS;
  localparam int LINK_LATENCY = 3;      // grant to return_valid

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5 core_clk = ~core_clk;
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT
  logic [WRITERS-1:0]                admit_request = '0;
  logic [WRITERS-1:0]                admit_done;
  logic [WRITERS-1:0]                admit_ok;
  logic [WRITERS-1:0]                alloc_valid = '0;
  logic [WRITERS-1:0]                alloc_ready;
  logic [CHUNK_W-1:0]                alloc_chunk;
  logic [WRITERS-1:0]                release_valid = '0;
  logic [WRITERS-1:0][4:0]           release_count = '0;
  logic [NUM_PORTS-1:0]              free_valid = '0;
  logic [NUM_PORTS-1:0]              free_ready;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] free_chunk = '0;
  logic [SOURCES-1:0]                drop_valid = '0;
  logic [SOURCES-1:0]                drop_ready;
  logic [SOURCES-1:0][CHUNK_W-1:0]   drop_head = '0;
  logic                              read_valid;
  logic                              read_link;
  logic [CHUNK_W-1:0]                read_chunk;
  logic                              read_grant = 1'b0;
  logic                              return_valid = 1'b0;
  link_entry_t                       return_link = '0;
  logic                              drain_valid;
  logic [CHUNK_W-1:0]                drain_chunk;
  logic                              drain_grant = 1'b0;
  logic                              drain_return = 1'b0;
  logic [CHUNK_W-1:0]                free_count;
  logic [CHUNK_W-1:0]                reserved_count;
  logic                              free_ready_all;
  logic                              host_admit_request = 1'b0;
  logic [4:0]                        host_admit_count = '0;
  logic                              host_admit_done;
  logic                              host_admit_ok;
  logic                              host_alloc_valid = 1'b0;
  logic                              host_alloc_ready;
  logic                              punt_free_valid = 1'b0;
  logic                              punt_free_ready;
  logic [CHUNK_W-1:0]                punt_free_chunk = '0;
  logic                              punt_drop_valid = 1'b0;
  logic                              punt_drop_ready;
  logic [CHUNK_W-1:0]                punt_drop_head = '0;

  free_list dut (.*);

  // OPTIONS
  string test = "random";
  string plant = "none";
  int    seed = 1;
  int    grant_delay = 1;               // cycles from a request to its earliest grant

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

  // CHUNK SHADOW
  int  owner [NUM_CHUNKS];              // frame holding the chunk, -1 when free
  int  shadow_free = NUM_CHUNKS;
  int  shadow_reserved = 0;

  // FRAMES
  typedef struct {
    int  chunks;         // chunks the frame will take
    int  pace;           // cycles between its allocations
    int  destination;    // egress port 0 to 7, or drain source 8 + s
    int  drop_after;     // chunks allocated when the head reaches the drain
    bit  retry;          // asks again after a refusal
  } job_t;

  typedef struct {
    int  writer;
    int  chain[$];
    int  wanted;
    int  pace;
    int  destination;
    int  drop_after;
    bit  dispatched;
    bit  complete;
    int  next_read;      // drain: next chain position to be read
  } frame_t;

  frame_t frames[int];
  int     frame_count = 0;
  job_t   jobs[WRITERS][$];

  // writer agents
  typedef enum int {W_IDLE, W_ADMIT, W_ALLOC, W_PAUSE} writer_phase_t;
  writer_phase_t writer_phase [WRITERS];
  int  writer_frame [WRITERS];
  int  writer_reserve [WRITERS];
  int  writer_due [WRITERS];
  int  writer_admitted = 0;
  int  writer_refused = 0;
  bit  writers_enabled = 1;

  // link store: entry and the cycle from which it may be read
  link_entry_t links [NUM_CHUNKS];
  int          link_ready_at [NUM_CHUNKS];

  // egress ports: chunks to free, each with its due cycle
  int  egress_queue [NUM_PORTS][$];
  int  egress_due [NUM_PORTS][$];
  int  egress_wait [NUM_PORTS];
  int  egress_longest = 0;
  int  free_budget = -1;                // frees still allowed, -1 for any

  // drain sources
  int  drop_queue [SOURCES][$];
  int  drop_due [SOURCES][$];
  int  drops_offered = 0;
  int  drops_taken = 0;

  // store, with the drain's two readers: port 0 is reader 8, port 1 the second
  int  request_since [2] = '{-1, -1};
  int  request_chunk [2];
  int  return_due[$];
  int  return_chunk[$];
  int  return_port[$];
  bit  second_turn = 0;
  int  busy_percent = 10;
  bit  grants_enabled = 1;
  int  drain_freed = 0;
  int  drain_free_cycles[$];
  int  drain_reads = 0;

  // admission reference, the counts seen after the previous cycle
  int  previous_headroom = 0;

  // HOST WRITER AND PUNT FOLLOWER
  // Destinations past the drain sources: the punt unit's drop source, and
  // the punt follower, which frees every chunk of a complete frame itself.
  localparam int PUNT_DROP   = NUM_PORTS + SOURCES;
  localparam int PUNT_FOLLOW = NUM_PORTS + SOURCES + 1;
  localparam int HOST        = WRITERS;           // writer number of host frames
  localparam int PORT_ADMIT_BOUND = 9;            // request to answer, seven writers picked first

  typedef enum int {H_IDLE, H_ADMIT, H_ALLOC, H_DONE} host_phase_t;
  host_phase_t host_phase = H_IDLE;
  bit  host_enabled = 1;
  job_t host_jobs[$];
  int  host_frame = -1;
  int  host_reserve = 0;
  int  host_due = 0;
  int  host_admitted = 0;
  int  host_refused = 0;
  int  host_chunks = 0;
  int  punt_free_queue[$];
  int  punt_free_due[$];
  int  punt_freed = 0;
  int  punt_free_longest = 0;
  int  punt_free_wait = 0;
  int  punt_drop_queue[$];
  int  punt_drops_taken = 0;
  int  port_admit_since [WRITERS] = '{default: -1};
  int  port_admit_longest = 0;
  int  drop_wait [SOURCES] = '{default: 0};
  int  drop_wait_longest = 0;
  bit  port_candidate_history [$];                // newest last, from the free list's own pick

  function automatic void new_frame(int w, job_t plan);
    int id = frame_count++;
    frames[id].writer      = w;
    frames[id].wanted      = plan.chunks;
    frames[id].pace        = plan.pace;
    frames[id].destination = plan.destination;
    frames[id].drop_after  = plan.drop_after;
    frames[id].dispatched  = 0;
    frames[id].complete    = 0;
    frames[id].next_read   = 0;
    writer_frame[w] = id;
  endfunction

  function automatic void mark_free(int chunk, string by);
    if (plant != "double_free")
      check("frees", owner[chunk] >= 0, $sformatf("%s frees chunk %0d, which is free", by, chunk));
    owner[chunk] = -1;
    shadow_free++;
  endfunction

  function automatic void dispatch(int id);
    int d = frames[id].destination;
    frames[id].dispatched = 1;
    if (d < NUM_PORTS) begin
      foreach (frames[id].chain[i]) begin
        egress_queue[d].push_back(frames[id].chain[i]);
        egress_due[d].push_back(cycle + $urandom_range(0, 30));
      end
    end else if (d == PUNT_FOLLOW) begin
      foreach (frames[id].chain[i]) begin
        punt_free_queue.push_back(frames[id].chain[i]);
        punt_free_due.push_back(cycle + $urandom_range(0, 10));
      end
    end else if (d == PUNT_DROP) begin
      punt_drop_queue.push_back(id);
    end else begin
      drop_queue[d - NUM_PORTS].push_back(id);
      drop_due[d - NUM_PORTS].push_back(cycle);
      drops_offered++;
    end
  endfunction

  // FRAME OF A CHUNK, for the drain's reads
  int chunk_frame [NUM_CHUNKS];

  // ONE CYCLE: CHECKS AND MODELS
  bit reset_seen = 0;
  int release_cycle = -1;
  int ready_cycle = -1;
  int ready_free, ready_reserved;

  // allocation order: writers after the previous winner first
  logic [WRITERS-1:0] alloc_after = '0;

  function automatic logic [WRITERS-1:0] first_asking(logic [WRITERS-1:0] asking, logic [WRITERS-1:0] after);
    logic [WRITERS-1:0] later = asking & after;
    logic [WRITERS-1:0] pool = later != '0 ? later : asking;
    return pool & (~pool + 1'b1);
  endfunction

  always @(posedge core_clk) begin
    if (core_reset) begin
      reset_seen = 1;
      alloc_after = '0;
    end else begin
      automatic int grants = 0;

      // REBUILD
      if (reset_seen) begin
        reset_seen = 0;
        release_cycle = cycle;
        check("rebuild", admit_request[0], "no admission asked for in the first cycle after the reset");
      end
      if (free_ready_all && ready_cycle < release_cycle) begin
        ready_cycle    = cycle;
        ready_free     = int'(free_count);
        ready_reserved = int'(reserved_count);
      end
      if (!free_ready_all)
        check("rebuild", admit_done == '0 && alloc_ready == '0 && free_ready == '0 && drop_ready == '0,
              "a transfer during the rebuild");

      // ADMISSION
      for (int w = 0; w < WRITERS; w++)
        if (admit_done[w]) begin
          check("admission", admit_request[w] && writer_phase[w] == W_ADMIT, $sformatf("writer %0d answered without a request", w));
          check("admission", free_ready_all, "admission before the rebuild ended");
          if (admit_ok[w])
            check("admission", previous_headroom >= RESERVE_CHUNKS,
                  $sformatf("writer %0d admitted with %0d chunks to spare", w, previous_headroom));
          if (admit_ok[w]) begin
            writer_phase[w]   = W_ALLOC;
            writer_reserve[w] = RESERVE_CHUNKS;
            writer_due[w]     = cycle + 1;
            shadow_reserved  += RESERVE_CHUNKS;
            writer_admitted++;
            new_frame(w, jobs[w][0]);
          end else begin
            writer_phase[w] = W_IDLE;
            writer_refused++;
          end
          if (admit_ok[w] || !jobs[w][0].retry)
            void'(jobs[w].pop_front());
        end
      check("admission", $countones(admit_done) <= 1, "two admissions in one cycle");

      // ALLOCATION
      check("allocation", $onehot0(alloc_ready), "two allocations in one cycle");
      check("allocation", (alloc_ready & ~alloc_valid) == '0, "alloc_ready without alloc_valid");
      if (alloc_ready != '0) begin
        check("allocation_order", alloc_ready == first_asking(alloc_valid, alloc_after),
              $sformatf("chunk granted to %b, requests %b, after %b", alloc_ready, alloc_valid, alloc_after));
        alloc_after = ~((alloc_ready << 1) - 1'b1);
      end
      for (int w = 0; w < WRITERS; w++)
        if (alloc_valid[w] && alloc_ready[w] && !(w == 7 && force_request)) begin
          automatic int id = writer_frame[w];
          automatic int c  = int'(alloc_chunk);
          check("allocation", owner[c] < 0, $sformatf("chunk %0d allocated to writer %0d while held by frame %0d", c, w, owner[c]));
          check("allocation", writer_reserve[w] > 0, $sformatf("writer %0d allocates past its reservation", w));
          owner[c] = id;
          chunk_frame[c] = id;
          shadow_free--;
          shadow_reserved--;
          writer_reserve[w]--;
          // the link of the previous chunk is written when this one is taken
          if (frames[id].chain.size() > 0) begin
            automatic int previous = frames[id].chain[frames[id].chain.size() - 1];
            links[previous] = link_next(CHUNK_W'(c));
            link_ready_at[previous] = cycle + 2;
          end
          links[c] = '{last: 1'b1, rest: '0};
          link_ready_at[c] = 1 << 30;
          frames[id].chain.push_back(c);
          if (frames[id].destination >= NUM_PORTS && frames[id].destination != PUNT_FOLLOW && !frames[id].dispatched
              && frames[id].chain.size() == frames[id].drop_after)
            dispatch(id);
          if (frames[id].chain.size() == frames[id].wanted) begin
            link_ready_at[c] = cycle + 2;
            frames[id].complete = 1;
            writer_phase[w] = W_PAUSE;
          end else
            writer_due[w] = cycle + 1 + frames[id].pace;
        end

      // RELEASE (given by the drivers below, counted here)
      for (int w = 0; w < WRITERS; w++)
        if (release_valid[w])
          shadow_reserved -= int'(release_count[w]);

      // EGRESS FREES
      // Each port has a holding slot of its own, so ready may rise without
      // valid and several ports may hand over a free in one cycle. A port
      // whose free was just taken has a full slot in the next cycle.
      check("frees", (free_taken_last & free_ready) == '0, "free_ready with the slot just filled");
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (free_valid[e] && !free_ready[e]) begin
          egress_wait[e]++;
          if (egress_wait[e] > egress_longest) egress_longest = egress_wait[e];
          check("frees", egress_wait[e] <= (plant == "frees" ? 1 : 9),
                $sformatf("egress %0d waits %0d cycles for a free", e, egress_wait[e]));
        end
        if (free_valid[e] && free_ready[e]) begin
          if (free_budget > 0) free_budget--;
          mark_free(int'(free_chunk[e]), $sformatf("egress %0d", e));
          void'(egress_queue[e].pop_front());
          void'(egress_due[e].pop_front());
          egress_wait[e] = 0;
        end
      end

      // DRAIN SOURCES
      // Each source has its own holding slot, so several heads can be taken
      // in one cycle and ready may rise without valid.
      check("drain_queue", drop_ready == '0 || free_ready_all, "drop_ready before the rebuild is done");
      for (int s = 0; s < SOURCES; s++)
        if (drop_valid[s] && drop_ready[s]) begin
          void'(drop_queue[s].pop_front());
          void'(drop_due[s].pop_front());
          drops_taken++;
        end

      // DRAIN READS
      // A chain has one link read at a time, so the two readers never ask
      // for reads of one chain at once and each request is checked alone.
      check("drain_read", read_link, "the drain asks for a data word");
      check("drain_read", !(read_grant && drain_grant), "both drain readers granted in one cycle");
      check("drain_distinct", !(read_valid && drain_valid && read_chunk == drain_chunk),
            $sformatf("both drain readers ask for the link of chunk %0d", read_chunk));
      for (int p = 0; p < 2; p++) begin
        automatic bit          valid = p == 0 ? read_valid : drain_valid;
        automatic int          chunk = int'(p == 0 ? read_chunk : drain_chunk);
        automatic bit          grant = p == 0 ? read_grant : drain_grant;
        if (valid) begin
          if (request_since[p] < 0) begin
            automatic int id = chunk_frame[chunk];
            request_since[p] = cycle;
            request_chunk[p] = chunk;
            check("drain_read", owner[chunk] >= 0 && frames.exists(owner[chunk])
                                && frames[owner[chunk]].destination >= NUM_PORTS
                                && frames[owner[chunk]].destination != PUNT_FOLLOW && frames[owner[chunk]].dispatched,
                  $sformatf("link read of chunk %0d, which no dropped frame holds", chunk));
            if (owner[chunk] >= 0 && frames.exists(id))
              check("drain_read", frames[id].next_read < frames[id].chain.size()
                                  && frames[id].chain[frames[id].next_read] == chunk,
                    $sformatf("link read of chunk %0d out of its chain", chunk));
          end else
            check("drain_read", chunk == request_chunk[p], "request changed before its grant");
        end else
          check("drain_read", request_since[p] < 0, "request withdrawn before its grant");
        if (grant) begin
          check("drain_read", valid, "grant without a request");
          if (frames.exists(chunk_frame[request_chunk[p]]))
            frames[chunk_frame[request_chunk[p]]].next_read++;
          return_due.push_back(cycle + LINK_LATENCY);
          return_chunk.push_back(request_chunk[p]);
          return_port.push_back(p);
          request_since[p] = -1;
          drain_reads++;
        end
      end
      if (return_valid || drain_return) begin
        check("drain_read", return_port.size() > 0 && (return_port[0] == 0 ? return_valid && !drain_return
                                                                               : drain_return && !return_valid),
              "link returned on the wrong drain reader");
        void'(return_port.pop_front());
        // the drain frees the chunk once its link is back
        mark_free(return_chunk[0], "the drain");
        drain_freed++;
        drain_free_cycles.push_back(cycle);
        void'(return_due.pop_front());
        void'(return_chunk.pop_front());
      end

      // PORT ADMISSION WAIT
      for (int w = 0; w < WRITERS; w++)
        if (admit_request[w] && free_ready_all) begin
          if (port_admit_since[w] < 0) port_admit_since[w] = cycle;
          if (admit_done[w]) begin
            automatic int waited = cycle - port_admit_since[w];
            if (waited > port_admit_longest) port_admit_longest = waited;
            check("port_admit_wait", waited <= PORT_ADMIT_BOUND - (plant == "admit_bound" ? 1 : 0),
                  $sformatf("writer %0d answered %0d cycles after its request", w, waited));
            port_admit_since[w] = -1;
          end
        end else
          port_admit_since[w] = -1;

      // HOST ADMISSION
      // The host is picked only in a cycle with no writer candidate, two
      // cycles before its answer, so it is never answered beside a writer.
      port_candidate_history.push_back(dut.admit_candidate != '0);
      if (port_candidate_history.size() > 4) void'(port_candidate_history.pop_front());
      if (host_admit_done) begin
        automatic int wanted = host_jobs.size() > 0 ? host_jobs[0].chunks : -1;
        check("host_admission", host_admit_request && host_phase == H_ADMIT, "host answered without a request");
        check("host_admission", admit_done == '0, "host and a writer answered in one cycle");
        check("host_priority", port_candidate_history.size() >= 3
                               && !port_candidate_history[port_candidate_history.size() - 3],
              "host picked in a cycle with a writer candidate");
        if (host_admit_ok) begin
          check("host_admission", previous_headroom >= wanted,
                $sformatf("host admitted for %0d chunks with %0d to spare", wanted, previous_headroom));
          host_phase   = H_ALLOC;
          host_reserve = plant == "host_count" ? wanted + 1 : wanted;
          host_due     = cycle + 1;
          shadow_reserved += host_reserve;
          host_admitted++;
          begin
            // new_frame records the frame as writer 0's, which it is not
            automatic int kept = writer_frame[0];
            new_frame(0, host_jobs[0]);
            writer_frame[0] = kept;
          end
          host_frame = frame_count - 1;
          frames[host_frame].writer = HOST;
          void'(host_jobs.pop_front());
        end else begin
          host_phase = H_IDLE;
          host_refused++;
          if (!host_jobs[0].retry) void'(host_jobs.pop_front());
        end
      end

      // HOST ALLOCATION
      if (host_alloc_ready) begin
        check("host_allocation", host_alloc_valid && host_phase == H_ALLOC, "host_alloc_ready without a request");
        check("host_allocation", alloc_valid == '0 && alloc_ready == '0,
              $sformatf("host granted a chunk beside writer requests %b", alloc_valid));
      end
      if (host_alloc_valid && host_alloc_ready) begin
        automatic int id = host_frame;
        automatic int c  = int'(alloc_chunk);
        check("allocation", owner[c] < 0, $sformatf("chunk %0d allocated to the host while held by frame %0d", c, owner[c]));
        check("host_allocation", host_reserve > 0, "host allocates past its reservation");
        owner[c] = id;
        chunk_frame[c] = id;
        shadow_free--;
        shadow_reserved--;
        host_reserve--;
        host_chunks++;
        if (frames[id].chain.size() > 0) begin
          automatic int previous = frames[id].chain[frames[id].chain.size() - 1];
          links[previous] = link_next(CHUNK_W'(c));
          link_ready_at[previous] = cycle + 2;
        end
        links[c] = '{last: 1'b1, rest: '0};
        link_ready_at[c] = 1 << 30;
        frames[id].chain.push_back(c);
        if (frames[id].chain.size() == frames[id].wanted) begin
          link_ready_at[c] = cycle + 2;
          frames[id].complete = 1;
          host_phase = H_DONE;
        end else
          host_due = cycle + 1 + frames[id].pace;
      end

      // PUNT FOLLOWER FREES
      if (punt_free_valid && !punt_free_ready) begin
        punt_free_wait++;
        if (punt_free_wait > punt_free_longest) punt_free_longest = punt_free_wait;
      end
      if (punt_free_valid && punt_free_ready) begin
        mark_free(int'(punt_free_chunk), "the punt follower");
        void'(punt_free_queue.pop_front());
        void'(punt_free_due.pop_front());
        punt_freed++;
        punt_free_wait = 0;
      end
      check("frees", !(punt_free_ready && !free_ready_all), "punt_free_ready during the rebuild");

      // PUNT DROPS AND THE WAIT OF THE OTHER SOURCES, for the record
      if (punt_drop_valid && punt_drop_ready) begin
        void'(punt_drop_queue.pop_front());
        punt_drops_taken++;
      end
      for (int s = 0; s < SOURCES; s++)
        if (drop_valid[s] && !drop_ready[s]) begin
          drop_wait[s]++;
          if (drop_wait[s] > drop_wait_longest) drop_wait_longest = drop_wait[s];
        end else
          drop_wait[s] = 0;

      // COUNTS WHEN QUIET
      previous_headroom = shadow_free - shadow_reserved - (plant == "headroom" ? 1 : 0);
    end
  end

  // INPUT DRIVERS
  // core_reset changes with the other inputs, after the checks of the edge.
  bit reset_request = 1;

  always @(posedge core_clk) begin
    #1;
    core_reset <= reset_request;
    if (reset_request) begin
      admit_request <= '0;
      alloc_valid   <= '0;
      release_valid <= '0;
      free_valid    <= '0;
      drop_valid    <= '0;
      read_grant    <= 1'b0;
      return_valid  <= 1'b0;
      drain_grant   <= 1'b0;
      drain_return  <= 1'b0;
      host_admit_request <= 1'b0;
      host_alloc_valid   <= 1'b0;
      punt_free_valid    <= 1'b0;
      punt_drop_valid    <= 1'b0;
    end else begin
      // WRITERS
      release_valid <= '0;
      for (int w = 0; w < WRITERS; w++) begin
        case (writer_phase[w])
          W_IDLE:
            if (writers_enabled && jobs[w].size() > 0) begin
              writer_phase[w] = W_ADMIT;
              admit_request[w] <= 1'b1;
            end
          W_ALLOC:
            alloc_valid[w] <= cycle >= writer_due[w];
          W_PAUSE: begin
            alloc_valid[w] <= 1'b0;
            release_valid[w] <= 1'b1;
            release_count[w] <= 5'(writer_reserve[w]);
            writer_reserve[w] = 0;
            writer_phase[w] = W_IDLE;
            if (frames[writer_frame[w]].destination < NUM_PORTS || !frames[writer_frame[w]].dispatched)
              dispatch(writer_frame[w]);
          end
          default: ;
        endcase
        if (writer_phase[w] != W_ALLOC)
          alloc_valid[w] <= 1'b0;
        if (writer_phase[w] != W_ADMIT)
          admit_request[w] <= 1'b0;
      end

      // HOST WRITER
      case (host_phase)
        H_IDLE:
          if (host_enabled && host_jobs.size() > 0) begin
            host_phase = H_ADMIT;
            host_admit_request <= 1'b1;
            host_admit_count   <= 5'(host_jobs[0].chunks);
          end
        H_ALLOC:
          host_alloc_valid <= cycle >= host_due;
        H_DONE: begin
          host_alloc_valid <= 1'b0;
          host_phase = H_IDLE;
          dispatch(host_frame);
        end
        default: ;
      endcase
      if (host_phase != H_ADMIT)
        host_admit_request <= 1'b0;
      if (host_phase != H_ALLOC)
        host_alloc_valid <= 1'b0;

      // PUNT FOLLOWER AND PUNT DROPS
      if (punt_free_queue.size() > 0 && cycle >= punt_free_due[0]) begin
        punt_free_valid <= 1'b1;
        punt_free_chunk <= CHUNK_W'(punt_free_queue[0]);
      end else
        punt_free_valid <= 1'b0;
      if (punt_drop_queue.size() > 0) begin
        punt_drop_valid <= 1'b1;
        punt_drop_head  <= CHUNK_W'(frames[punt_drop_queue[0]].chain[0]);
      end else
        punt_drop_valid <= 1'b0;

      // EGRESS FREES
      // With a budget, one port at a time offers a free so the count is exact.
      begin
        automatic bit offered = 0;
        for (int e = 0; e < NUM_PORTS; e++)
          if (egress_queue[e].size() > 0 && cycle >= egress_due[e][0] && free_budget != 0
              && !(free_budget > 0 && offered)) begin
            free_valid[e] <= 1'b1;
            free_chunk[e] <= CHUNK_W'(egress_queue[e][0]);
            offered = 1;
          end else
            free_valid[e] <= 1'b0;
      end

      // DRAIN SOURCES
      for (int s = 0; s < SOURCES; s++)
        if (drop_queue[s].size() > 0 && cycle >= drop_due[s][0]) begin
          drop_valid[s] <= 1'b1;
          drop_head[s]  <= CHUNK_W'(frames[drop_queue[s][0]].chain[0]);
        end else
          drop_valid[s] <= 1'b0;

      // LINK STORE
      // One link read a cycle, refused at random for the other readers. When
      // both drain readers could go, the one not served last goes first.
      read_grant  <= 1'b0;
      drain_grant <= 1'b0;
      begin
        automatic bit ready [2];
        for (int p = 0; p < 2; p++)
          ready[p] = (p == 0 ? read_valid : drain_valid) && request_since[p] >= 0 && grants_enabled
                     && cycle >= request_since[p] + grant_delay && cycle >= link_ready_at[request_chunk[p]];
        if ((ready[0] || ready[1]) && $urandom_range(0, 99) >= busy_percent) begin
          if (ready[1] && (second_turn || !ready[0])) begin
            drain_grant <= 1'b1;
            second_turn = 0;
          end else begin
            read_grant  <= 1'b1;
            second_turn = 1;
          end
        end
      end
      return_valid <= 1'b0;
      drain_return <= 1'b0;
      if (return_due.size() > 0 && cycle >= return_due[0]) begin
        automatic int c = return_chunk[0];
        if (return_port[0] == 0)
          return_valid <= 1'b1;
        else
          drain_return <= 1'b1;
        return_link  <= links[c];
        // a store that returns the wrong link
        if (plant == "wrong_link" && !links[c].last && drain_reads > 20)
          return_link <= link_next(CHUNK_W'((int'(links[c].rest[CHUNK_W-1:0]) + 1) % NUM_CHUNKS));
      end
    end
  end

  // HELPERS FOR THE TESTS
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic bit quiet_writers();
    for (int w = 0; w < WRITERS; w++)
      if (writer_phase[w] != W_IDLE || jobs[w].size() > 0) return 0;
    return host_phase == H_IDLE && (host_jobs.size() == 0 || !host_enabled);
  endfunction

  function automatic bit quiet();
    bit busy = !quiet_writers();
    for (int e = 0; e < NUM_PORTS; e++)
      if (egress_queue[e].size() > 0) busy = 1;
    for (int s = 0; s < SOURCES; s++)
      if (drop_queue[s].size() > 0) busy = 1;
    if (punt_free_queue.size() > 0 || punt_drop_queue.size() > 0) busy = 1;
    return !busy && shadow_free == NUM_CHUNKS && return_due.size() == 0 && request_since[0] < 0 && request_since[1] < 0;
  endfunction

  task automatic wait_writers(int limit);
    int start = cycle;
    while (!quiet_writers() && cycle - start < limit) cycles(1);
    cycles(4);
  endtask

  task automatic wait_quiet(int limit, string what);
    int start = cycle;
    free_budget = -1;
    while (!quiet() && cycle - start < limit) cycles(1);
    cycles(20);
    check("no_leak", quiet(), $sformatf("%s: not drained after %0d cycles (%0d chunks held)", what, limit,
                                        NUM_CHUNKS - shadow_free));
  endtask

  task automatic check_counts(string what);
    int wanted = shadow_free;
    if (plant == "counts") wanted--;
    check("counts", int'(free_count) == wanted,
          $sformatf("%s: free_count %0d, expected %0d", what, free_count, wanted));
    check("counts", int'(reserved_count) == shadow_reserved,
          $sformatf("%s: reserved_count %0d, expected %0d", what, reserved_count, shadow_reserved));
  endtask

  task automatic reset_models();
    for (int c = 0; c < NUM_CHUNKS; c++) begin
      owner[c] = -1;
      link_ready_at[c] = 1 << 30;
    end
    shadow_free = NUM_CHUNKS;
    shadow_reserved = 0;
    for (int w = 0; w < WRITERS; w++) begin
      writer_phase[w] = W_IDLE;
      writer_reserve[w] = 0;
      jobs[w].delete();
    end
    for (int e = 0; e < NUM_PORTS; e++) begin
      egress_queue[e].delete();
      egress_due[e].delete();
      egress_wait[e] = 0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      drop_queue[s].delete();
      drop_due[s].delete();
    end
    return_due.delete();
    return_chunk.delete();
    return_port.delete();
    host_phase = H_IDLE;
    host_jobs.delete();
    host_reserve = 0;
    punt_free_queue.delete();
    punt_free_due.delete();
    punt_drop_queue.delete();
    punt_free_wait = 0;
    for (int w = 0; w < WRITERS; w++) port_admit_since[w] = -1;
    request_since = '{-1, -1};
    free_budget = -1;
  endtask

  function automatic job_t job(int chunks, int pace, int destination, int drop_after, bit retry);
    return '{chunks: chunks, pace: pace, destination: destination, drop_after: drop_after, retry: retry};
  endfunction

  // Reset, then check the rebuild: ready exactly 3072 cycles after the
  // release, no transfer before, and an admission asked for in the first
  // cycle after the reset.
  task automatic reset_and_rebuild(int hold);
    int released;
    reset_request = 1;
    cycles(hold);
    reset_models();
    reset_request = 0;
    jobs[0].push_back(job(1, 0, 0, 0, 1));
    @(posedge core_clk);
    released = cycle;
    if (plant == "collision") begin
      // a read of the free FIFO RAM at the address being written
      cycles(5);
      force dut.u_free_fifo.read_enable = 1'b1;
      force dut.u_free_fifo.read_address = dut.u_free_fifo.write_address;
      cycles(1);
      release dut.u_free_fifo.read_enable;
      release dut.u_free_fifo.read_address;
    end
    while (!free_ready_all && cycle - released < 4000)
      @(posedge core_clk);
    cycles(2);
    check("rebuild", ready_cycle - release_cycle == (plant == "rebuild" ? 3071 : NUM_CHUNKS),
          $sformatf("free_ready_all %0d cycles after the reset", ready_cycle - release_cycle));
    check("rebuild", ready_free == NUM_CHUNKS && ready_reserved == 0,
          $sformatf("free_count %0d reserved %0d when the rebuild ends", ready_free, ready_reserved));
    wait_quiet(200, "first frame after the rebuild");
  endtask

  // Takes every chunk through admissions and checks that each number comes
  // out exactly once, then frees them all through the egress ports.
  task automatic census(string what);
    int seen [NUM_CHUNKS];
    int first = frame_count;
    int total = 0;
    bit twice = 0;
    free_budget = 0;
    for (int i = 0; i < NUM_CHUNKS / RESERVE_CHUNKS; i++)
      jobs[i % WRITERS].push_back(job(RESERVE_CHUNKS, 0, NUM_PORTS - 1 - i % WRITERS, 0, 1));
    wait_writers(40000);
    for (int id = first; id < frame_count; id++)
      foreach (frames[id].chain[k]) begin
        if (seen[frames[id].chain[k]] != 0) twice = 1;
        seen[frames[id].chain[k]]++;
        total++;
      end
    check("census", total == NUM_CHUNKS && !twice,
          $sformatf("%s: %0d chunks came out, some twice %0d", what, total, twice));
    check("counts", free_count == '0, $sformatf("%s: free_count %0d with every chunk held", what, free_count));
    wait_quiet(40000, what);
    check_counts(what);
  endtask

  // One admission with the counts quiet. The frame keeps what it takes.
  task automatic admission_case(bit wanted, int chunks_taken, string what);
    int admitted_earlier = writer_admitted;
    int headroom = shadow_free - shadow_reserved;
    bit expected = headroom >= (plant == "admission" ? 23 : RESERVE_CHUNKS);
    check("testbench", expected == wanted, $sformatf("%s: headroom %0d", what, headroom));
    free_budget = 0;
    jobs[3].push_back(job(chunks_taken, 0, 0, 0, 0));
    wait_writers(1000);
    cycles(5);
    check("admission", (writer_admitted > admitted_earlier) == expected,
          $sformatf("%s: admitted %0d at headroom %0d", what, writer_admitted > admitted_earlier, headroom));
    check_counts(what);
  endtask

  task automatic allow_frees(int count);
    int start = cycle;
    free_budget = count;
    while (free_budget > 0 && cycle - start < 1000) cycles(1);
    cycles(5);
  endtask

  // TESTS
  task automatic test_rebuild();
    reset_and_rebuild(4);
    census("after the first rebuild");
    // a reset in mid-traffic with every writer busy
    for (int w = 0; w < WRITERS; w++)
      for (int i = 0; i < 20; i++)
        jobs[w].push_back(job($urandom_range(1, 24), $urandom_range(0, 5), $urandom_range(0, NUM_PORTS + SOURCES - 1),
                              1, 0));
    cycles(700);
    reset_and_rebuild(3);
    census("after a reset in mid-traffic");
  endtask

  // Admission at the limit, with the counts quiet between decisions.
  task automatic test_admission();
    reset_and_rebuild(4);
    // 127 frames hold 3048 chunks, which leaves exactly 24
    free_budget = 0;
    for (int i = 0; i < 127; i++)
      jobs[i % WRITERS].push_back(job(24, 0, i % NUM_PORTS, 0, 1));
    wait_writers(20000);
    check_counts("3048 chunks held");
    admission_case(1, 24, "headroom 24");
    admission_case(0, 1, "headroom 0");
    allow_frees(1);
    admission_case(0, 1, "headroom 1");
    allow_frees(22);
    admission_case(0, 1, "headroom 23");
    allow_frees(1);
    admission_case(1, 1, "headroom 24 after one more free");
    // the frame took one chunk and gave 23 back
    admission_case(0, 1, "headroom 23 after a release of 23");
    allow_frees(1);
    admission_case(1, 2, "headroom 24 again");
    wait_quiet(40000, "admission test");
    check_counts("after the admission test");
  endtask

  // A request from writer 7 without a reservation, which the free list does
  // not check, to see when a freed chunk can be handed out.
  bit force_request = 0;
  bit force_granted = 0;
  int force_since = -1;
  int grant_cycle = -1;
  int free_taken_cycle = -1;

  always @(posedge core_clk)
    if (!core_reset) begin
      if (force_request && alloc_valid[7] && !force_granted) begin
        if (force_since < 0) force_since = cycle;
        if (alloc_ready[7]) begin
          automatic int c = int'(alloc_chunk);
          check("allocation", owner[c] < 0, $sformatf("chunk %0d handed out while held", c));
          force_granted = 1;
          grant_cycle = cycle;
          owner[c] = 1 << 20;
          shadow_free--;
          egress_queue[2].push_back(c);
          egress_due[2].push_back(1 << 30);
        end
      end
      if (free_ready[2] && free_valid[2])
        free_taken_cycle = cycle;
    end

  always @(posedge core_clk) begin
    #2;
    if (force_request)
      alloc_valid[7] = !force_granted;
  end

  task automatic forced_allocation(int wait_limit);
    force_granted = 0;
    force_since = -1;
    grant_cycle = -1;
    force_request = 1;
    for (int k = 0; k < wait_limit && !force_granted; k++) cycles(1);
  endtask

  // The last chunk goes out in the cycle a free comes in. Then, outside the
  // protocol, an allocation that finds no chunk gets the one freed next, two
  // cycles after the free (its slot, then the arbiter's register) and without
  // a RAM collision; the accounts are
  // restored by a reset afterwards.
  task automatic test_last_chunk();
    reset_and_rebuild(4);
    free_budget = 0;
    for (int i = 0; i < 127; i++)
      jobs[i % WRITERS].push_back(job(24, 0, 1 + i % 7, 0, 1));
    wait_writers(20000);
    for (int e = 0; e < NUM_PORTS; e++)
      foreach (egress_due[e][k]) egress_due[e][k] = 1 << 30;
    // the last 24 go one every 12 cycles
    jobs[5].push_back(job(24, 11, 0, 0, 0));
    while (!(writer_phase[5] == W_ALLOC && writer_reserve[5] == 1)) cycles(1);
    // its last allocation and a free from egress 1 in one cycle
    egress_due[1][0] = writer_due[5];
    free_budget = 1;
    wait_writers(1000);
    check("last_chunk", alloc_cycle_of_last == free_taken_any && alloc_cycle_of_last >= 0,
          $sformatf("last allocation in cycle %0d, free in cycle %0d", alloc_cycle_of_last, free_taken_any));
    check_counts("last chunk taken with a free");
    check("last_chunk", int'(free_count) == 1, $sformatf("free_count %0d after the last chunk and one free", free_count));

    // the one free chunk is handed out at once
    forced_allocation(10);
    check("last_chunk", force_granted && grant_cycle - force_since <= 1,
          $sformatf("the only free chunk handed out %0d cycles after the request", grant_cycle - force_since));
    force_request = 0;
    alloc_valid[7] = 1'b0;
    cycles(3);
    // no chunk: the request waits and gets the next chunk freed, a cycle later
    for (int e = 0; e < NUM_PORTS; e++)
      foreach (egress_due[e][k]) egress_due[e][k] = 1 << 30;
    forced_allocation(8);
    check("last_chunk", !force_granted, "allocation with no free chunk");
    egress_due[2][0] = cycle;
    free_budget = 1;
    for (int k = 0; k < 20 && !force_granted; k++) cycles(1);
    check("last_chunk", force_granted && grant_cycle - free_taken_cycle == (plant == "last_chunk" ? 0 : 2),
          $sformatf("freed in cycle %0d, handed out in cycle %0d", free_taken_cycle, grant_cycle));
    force_request = 0;
    alloc_valid[7] = 1'b0;
    cycles(3);
    reset_and_rebuild(3);
    census("after the last chunk test");
  endtask

  logic [NUM_PORTS-1:0] free_taken_last = '0;

  always @(posedge core_clk)
    free_taken_last <= core_reset ? '0 : free_valid & free_ready;

  int alloc_cycle_of_last = -1;
  int free_taken_any = -1;
  always @(posedge core_clk)
    if (!core_reset) begin
      if (alloc_valid[5] && alloc_ready[5] && writer_reserve[5] == 1)
        alloc_cycle_of_last = cycle;
      if ((free_valid & free_ready) != '0)
        free_taken_any = cycle;
    end

  // Frees from every egress port in one cycle, with the drain's among them.
  task automatic test_frees();
    reset_and_rebuild(4);
    for (int round = 0; round < 20; round++) begin
      free_budget = 0;
      for (int i = 0; i < 16; i++)
        jobs[i % WRITERS].push_back(job($urandom_range(2, 6), 0, i < 14 ? i % NUM_PORTS : NUM_PORTS + i, 1, 1));
      wait_writers(5000);
      // every port offers its frees from the same cycle on
      for (int e = 0; e < NUM_PORTS; e++)
        foreach (egress_due[e][k]) egress_due[e][k] = cycle + 1;
      wait_quiet(2000, "simultaneous frees");
      check_counts("after simultaneous frees");
    end
    $display("longest free wait %0d cycles", egress_longest);
  endtask

  // Seven engines drop two-chunk frames while the eighth port forwards. The
  // drain must free a chunk every three cycles or faster.
  task automatic test_drain_rate();
    int first, freed_earlier;
    real per_chunk;
    reset_and_rebuild(4);
    if (plant == "slow_store") busy_percent = 70;

    // a backlog of 7 x 40 heads of complete chains
    grants_enabled = 0;
    for (int i = 0; i < 40; i++)
      for (int w = 0; w < 7; w++)
        jobs[w].push_back(job(2, 0, NUM_PORTS + w, 2, 1));
    wait_writers(20000);
    cycles(20);
    freed_earlier = drain_freed;
    first = cycle;
    grants_enabled = 1;
    while (drain_freed - freed_earlier < 7 * 40 * 2 && cycle - first < 20000) cycles(1);
    per_chunk = real'(cycle - first) / real'(drain_freed - freed_earlier);
    $display("drain backlog: %0d chunks in %0d cycles, %0.2f cycles a chunk", drain_freed - freed_earlier,
             cycle - first, per_chunk);
    check("drain_rate", per_chunk <= 3.0, $sformatf("backlog drained at %0.2f cycles a chunk", per_chunk));
    wait_quiet(20000, "drain backlog");

    // paced: seven ports drop a 65-byte frame every 53 cycles, port 7 forwards
    begin
      int start = cycle;
      int deepest = 0;
      while (cycle - start < 8000) begin
        if ((cycle - start) % 53 == 0)
          for (int w = 0; w < WRITERS; w++)
            jobs[w].push_back(job(2, 8, w < 7 ? NUM_PORTS + w : 0, 1, 1));
        cycles(1);
        if (int'(dut.queue_count) > deepest) deepest = int'(dut.queue_count);
      end
      $display("paced drops: deepest drain queue %0d heads", deepest);
      check("drain_rate", deepest <= 8, $sformatf("drain queue reached %0d heads at line rate", deepest));
      wait_quiet(20000, "paced drops");
    end

    drain_beside_live(1);
    busy_percent = 10;
    check_counts("after the drain tests");
  endtask

  // Chains follow frames still arriving at 40 cycles a chunk on writers 7
  // and, with two chains, 6, while six ports drop short frames, which must
  // not wait on them. Each live chain can hold one of the drain's readers.
  task automatic drain_beside_live(int live_chains);
    int first, held;
    int one_held = 0;
    int both_held = 0;
    int short_chunks = 0;
    real per_chunk;
    grants_enabled = 0;
    for (int k = 0; k < 3; k++)
      for (int w = WRITERS - live_chains; w < WRITERS; w++)
        jobs[w].push_back(job(24, 40, NUM_PORTS + w, 1, 1));
    for (int i = 0; i < 60; i++)
      for (int w = 0; w < 6; w++) begin
        jobs[w].push_back(job(2, 0, NUM_PORTS + w, 2, 1));
        short_chunks += 2;
      end
    while (writer_phase[0] != W_IDLE || jobs[0].size() > 0) cycles(1);
    cycles(20);
    short_freed = 0;
    first = cycle;
    grants_enabled = 1;
    while (short_freed < short_chunks && cycle - first < 20000) begin
      cycles(1);
      held = 0;
      for (int p = 0; p < 2; p++)
        if ((p == 0 ? read_valid : drain_valid) && request_since[p] >= 0 && cycle < link_ready_at[request_chunk[p]])
          held++;
      if (held == 1) one_held++;
      if (held == 2) both_held++;
    end
    per_chunk = real'(cycle - first) / real'(short_freed);
    $display("live chains %0d: %0d short chunks in %0d cycles, %0.2f cycles a chunk", live_chains,
             short_freed, cycle - first, per_chunk);
    $display("readers waiting on a writer: one for %0d cycles, both for %0d cycles", one_held, both_held);
    check("drain_rate", per_chunk <= 3.0, $sformatf("drained at %0.2f cycles a chunk beside %0d live chains",
                                                   per_chunk, live_chains));
    wait_quiet(40000, "live chains");
  endtask

  // The drain beside two live chains, both of its readers held at times.
  task automatic test_drain_two_live();
    reset_and_rebuild(4);
    if (plant == "slow_store") busy_percent = 70;
    drain_beside_live(2);
    busy_percent = 10;
    check_counts("after two live chains");
  endtask

  // chunks freed by the drain for writers 0 to 6 in the live chain case
  int short_freed = 0;
  always @(posedge core_clk)
    if (!core_reset && (return_valid || drain_return) && return_chunk.size() > 0 && frames.exists(chunk_frame[return_chunk[0]])
        && frames[chunk_frame[return_chunk[0]]].writer < 6)
      short_freed++;

  // The queue takes 128 heads while the drain port is held, besides the
  // four chains already taken and one head in each of the sixteen source slots.
  task automatic test_queue();
    int taken;
    reset_and_rebuild(4);
    grants_enabled = 0;
    for (int i = 0; i < 160; i++)
      jobs[i % WRITERS].push_back(job(1, 0, NUM_PORTS + i % SOURCES, 1, 1));
    wait_writers(5000);
    cycles(100);
    taken = drops_taken;
    $display("heads taken with the drain port held: %0d", taken);
    check("drain_queue", taken - 4 >= (plant == "queue" ? 160 : 128) && taken <= 128 + 4 + 16 + 1,
          $sformatf("the drain took %0d heads with its read port held", taken));
    grants_enabled = 1;
    wait_quiet(20000, "full drain queue");
    check_counts("after the full queue");
  endtask

  // Random traffic from all writers to egress and drain, then no leak.
  task automatic test_random(int frames_per_writer);
    int start;
    bit planted = 0;
    reset_and_rebuild(4);
    for (int w = 0; w < WRITERS; w++)
      for (int i = 0; i < frames_per_writer; i++)
        jobs[w].push_back(job($urandom_range(0, 3) == 0 ? $urandom_range(20, 24) : $urandom_range(1, 4),
                              $urandom_range(0, 3) == 0 ? $urandom_range(10, 40) : $urandom_range(0, 2),
                              $urandom_range(0, NUM_PORTS + SOURCES - 1), 1 + $urandom_range(0, 1), 0));
    start = cycle;
    while (!quiet() && cycle - start < 400000) begin
      cycles(1);
      if (cycle - start >= 3000 && !planted && (plant == "double_free" || plant == "leak"))
        for (int e = 0; e < NUM_PORTS; e++)
          if (egress_queue[e].size() > 0 && !planted) begin
            planted = 1;
            if (plant == "double_free") begin
              // an egress port frees a chunk twice
              egress_queue[e].push_back(egress_queue[e][0]);
              egress_due[e].push_back(cycle + 50);
              shadow_free--;
            end else begin
              // a chunk that is never freed
              void'(egress_queue[e].pop_front());
              void'(egress_due[e].pop_front());
              shadow_free++;
            end
          end
    end
    cycles(50);
    $display("random: admitted %0d, refused %0d, drain reads %0d, heads %0d", writer_admitted, writer_refused,
             drain_reads, drops_taken);
    check("no_leak", int'(free_count) == NUM_CHUNKS && reserved_count == '0,
          $sformatf("after the traffic: free_count %0d, reserved_count %0d", free_count, reserved_count));
    census("after random traffic");
  endtask

  // One host admission with the counts quiet. A granted frame takes all it asked for.
  task automatic host_case(int count, bit wanted, string what);
    int admitted_earlier = host_admitted;
    int refused_earlier = host_refused;
    int headroom = shadow_free - shadow_reserved;
    check("testbench", (headroom >= count) == wanted, $sformatf("%s: headroom %0d", what, headroom));
    free_budget = 0;
    host_jobs.push_back(job(count, 0, 0, 0, 0));
    while ((host_phase != H_IDLE || host_jobs.size() > 0) && host_refused == refused_earlier) cycles(1);
    cycles(5);
    check("host_admission", (host_admitted > admitted_earlier) == wanted,
          $sformatf("%s: host admitted %0d for %0d chunks at headroom %0d", what, host_admitted > admitted_earlier,
                    count, headroom));
    check_counts(what);
  endtask

  // Host admission of exactly its count, at the limit and beside writers.
  task automatic test_host_admission();
    reset_and_rebuild(4);
    free_budget = 0;
    for (int i = 0; i < 127; i++)
      jobs[i % WRITERS].push_back(job(24, 0, i % NUM_PORTS, 0, 1));
    wait_writers(20000);
    check_counts("3048 chunks held");
    host_case(24, 1, "host asks for 24 of 24");
    host_case(1, 0, "host asks for 1 of 0");
    allow_frees(5);
    host_case(6, 0, "host asks for 6 of 5");
    host_case(5, 1, "host asks for 5 of 5");
    allow_frees(17);
    host_case(18, 0, "host asks for 18 of 17");
    host_case(1, 1, "host asks for 1 of 17");
    host_case(16, 1, "host asks for 16 of 16");
    wait_quiet(40000, "host admission test");
    check_counts("after the host admission test");
  endtask

  // Writers, the host writer, the punt follower's frees and the punt unit's
  // drops all at once. The checks above bound every writer's admission, every
  // egress port's free and every drain source's head while the new requesters
  // ask in every cycle they can.
  task automatic test_host(int frames_per_writer);
    int start;
    reset_and_rebuild(4);
    for (int w = 0; w < WRITERS; w++)
      for (int i = 0; i < frames_per_writer; i++) begin
        automatic int pick = $urandom_range(0, 9);
        automatic int destination = pick < 2 ? PUNT_FOLLOW : pick < 3 ? PUNT_DROP
                                    : $urandom_range(0, NUM_PORTS + SOURCES - 1);
        jobs[w].push_back(job($urandom_range(0, 3) == 0 ? $urandom_range(20, 24) : $urandom_range(1, 4),
                              $urandom_range(0, 2), destination, 1 + $urandom_range(0, 1), 1));
      end
    for (int i = 0; i < 4 * frames_per_writer; i++)
      host_jobs.push_back(job($urandom_range(1, 24), $urandom_range(0, 1),
                              $urandom_range(0, 3) == 0 ? NUM_PORTS + NUM_PORTS + $urandom_range(0, NUM_PORTS - 1)
                                                        : $urandom_range(0, NUM_PORTS - 1), 1, 1));
    start = cycle;
    while (!quiet() && cycle - start < 400000) cycles(1);
    cycles(50);
    $display("host: writers admitted %0d refused %0d, host admitted %0d refused %0d, host chunks %0d",
             writer_admitted, writer_refused, host_admitted, host_refused, host_chunks);
    $display("host: punt frees %0d (longest wait %0d), punt drops %0d, drain reads %0d", punt_freed,
             punt_free_longest, punt_drops_taken, drain_reads);
    $display("host: longest writer admission %0d, egress free wait %0d, drain source wait %0d cycles",
             port_admit_longest, egress_longest, drop_wait_longest);
    check("host_traffic", host_admitted >= frames_per_writer && host_chunks > 0 && punt_freed > 0
                          && punt_drops_taken > 0, "a new requester was never served");
    check("no_leak", int'(free_count) == NUM_CHUNKS && reserved_count == '0,
          $sformatf("after the traffic: free_count %0d, reserved_count %0d", free_count, reserved_count));
    census("after host traffic");
  endtask

  // Heads from all sixteen sources and the punt unit pile up while the
  // drain's reader is held, so the punt slot waits beside full source slots
  // when the queue takes heads again.
  task automatic test_punt_drops();
    int punted = 0;
    reset_and_rebuild(4);
    grants_enabled = 0;
    for (int i = 0; i < 200; i++) begin
      jobs[i % WRITERS].push_back(job(1 + i % 2, 0, i % 5 == 0 ? PUNT_DROP : NUM_PORTS + i % SOURCES, 1, 1));
      if (i % 5 == 0) punted++;
    end
    wait_writers(5000);
    cycles(100);
    grants_enabled = 1;
    wait_quiet(40000, "punt drops beside full drain slots");
    check("host_traffic", punt_drops_taken == punted,
          $sformatf("%0d punt heads taken of %0d", punt_drops_taken, punted));
    check_counts("after the punt drops");
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant_delay=%d", grant_delay));
    void'($urandom(seed));
    reset_models();
    for (int c = 0; c < NUM_CHUNKS; c++) chunk_frame[c] = -1;
    cycles(2);
    case (test)
      "rebuild":    test_rebuild();
      "admission":  test_admission();
      "last_chunk": test_last_chunk();
      "frees":      test_frees();
      "drain_rate": test_drain_rate();
      "drain_two_live": test_drain_two_live();
      "queue":      test_queue();
      "random":     test_random(150);
      "host_admission": test_host_admission();
      "host":       test_host(100);
      "punt_drops": test_punt_drops();
      "reset": begin
        test_random(30);
        for (int w = 0; w < WRITERS; w++)
          for (int i = 0; i < 40; i++)
            jobs[w].push_back(job($urandom_range(1, 24), $urandom_range(0, 8),
                                  $urandom_range(0, NUM_PORTS + SOURCES - 1), 1, 0));
        cycles(1500);
        test_random(30);
      end
      default: check("options", 0, $sformatf("unknown test %s", test));
    endcase

    // RAM COLLISIONS
    check("collisions", ram_check_pkg::collisions == 0,
          $sformatf("%0d block RAM read and write collisions", ram_check_pkg::collisions));

    foreach (check_count[name])
      $display("check %-12s %0d evaluations, %0d failed", name, check_count[name],
               fail_count.exists(name) ? fail_count[name] : 0);
    if (failures == 0)
      $display("RESULT test %s plant %s: PASS", test, plant);
    else
      $display("RESULT test %s plant %s: FAIL (%0d)", test, plant, failures);
    $finish(failures == 0 ? 0 : 1);
  end

endmodule
