// Free chunk FIFO with admission, allocation, frees and the drain reader.
module free_list
  import router_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset,

  // ADMISSION
  input  logic [NUM_PORTS-1:0]                 admit_request,
  output logic [NUM_PORTS-1:0]                 admit_done,
  output logic [NUM_PORTS-1:0]                 admit_ok,

  // ALLOCATION
  input  logic [NUM_PORTS-1:0]                 alloc_valid,
  output logic [NUM_PORTS-1:0]                 alloc_ready,
  output logic [CHUNK_W-1:0]                   alloc_chunk,

  // RELEASE
  input  logic [NUM_PORTS-1:0]                 release_valid,
  input  logic [NUM_PORTS-1:0][4:0]            release_count,

  // EGRESS FREES
  input  logic [NUM_PORTS-1:0]                 free_valid,
  output logic [NUM_PORTS-1:0]                 free_ready,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]    free_chunk,

  // DRAIN SOURCES
  input  logic [2*NUM_PORTS-1:0]               drop_valid,   // engines 0 to 7, egress ports 8 to 15
  output logic [2*NUM_PORTS-1:0]               drop_ready,
  input  logic [2*NUM_PORTS-1:0][CHUNK_W-1:0]  drop_head,

  // HOST WRITER
  input  logic                                 host_admit_request,
  input  logic [4:0]                           host_admit_count,
  output logic                                 host_admit_done,
  output logic                                 host_admit_ok,
  input  logic                                 host_alloc_valid,     // chunk on alloc_chunk
  output logic                                 host_alloc_ready,

  // PUNT FOLLOWER
  input  logic                                 punt_free_valid,
  output logic                                 punt_free_ready,
  input  logic [CHUNK_W-1:0]                   punt_free_chunk,
  input  logic                                 punt_drop_valid,      // policed and full heads
  output logic                                 punt_drop_ready,
  input  logic [CHUNK_W-1:0]                   punt_drop_head,

  // DRAIN READER
  output logic                                 read_valid,
  output logic                                 read_link,
  output logic [CHUNK_W-1:0]                   read_chunk,
  input  logic                                 read_grant,
  input  logic                                 return_valid,
  input  link_entry_t                          return_link,

  // SECOND DRAIN READER, links only
  output logic                                 drain_valid,
  output logic [CHUNK_W-1:0]                   drain_chunk,
  input  logic                                 drain_grant,
  input  logic                                 drain_return,

  // STATUS
  output logic [CHUNK_W-1:0]                   free_count,
  output logic [CHUNK_W-1:0]                   reserved_count,
  output logic                                 free_ready_all
);

  localparam int FREE_SOURCES   = NUM_PORTS + 1;          // egress ports, then the drain
  localparam int DROP_SOURCES   = 2 * NUM_PORTS;
  localparam int PREFETCH_DEPTH = 3;
  localparam int POINTER_W      = CHUNK_W + 1;            // FIFO index and lap bit
  localparam int QUEUE_DEPTH    = 128;
  localparam int QUEUE_W        = $clog2(QUEUE_DEPTH);
  localparam int CHAINS         = 4;
  localparam int CHAIN_W        = $clog2(CHAINS);
  localparam int RETURN_SLOTS   = 4;                      // link reads in flight plus frees waiting
  localparam int LIVE_WAIT      = 16;                     // grant wait that marks a chain as live
  localparam int LIVE_DELAY     = 32;                     // pause before the next link of a live chain

  // ROUND ROBIN HELPERS
  // Requests are zero-extended to 16 bits, and above marks the positions
  // after the previous winner, which go first. The picks use carry chains,
  // because the plain priority logic is mapped into long chains of LUTs.
  function automatic logic [15:0] lowest_set(input logic [15:0] bits);
    return bits & (~bits + 16'd1);
  endfunction

  function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [15:0] above);
    logic [15:0] later;
    later = request & above;
    return later != '0 ? lowest_set(later) : lowest_set(request);
  endfunction

  function automatic logic [15:0] positions_above(input logic [15:0] grant);
    return ~((grant << 1) - 16'd1);
  endfunction

  // REBUILD
  logic [CHUNK_W-1:0] rebuild_chunk;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      rebuild_chunk  <= '0;
      free_ready_all <= 1'b0;
    end else if (!free_ready_all) begin
      rebuild_chunk <= rebuild_chunk + 1'b1;
      if (rebuild_chunk == CHUNK_W'(NUM_CHUNKS - 1))
        free_ready_all <= 1'b1;
    end

  // FREE SLOTS
  // Each egress port hands its free to a slot of its own, so free_ready is a
  // flop and no egress port waits on the arbiter's pick in the same cycle.
  logic [NUM_PORTS-1:0]                slot_free;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]   slot_chunk;

  assign free_ready = ~slot_free & {NUM_PORTS{free_ready_all && !core_reset}};

  // FREE ARBITER
  logic                     drain_free_valid;
  logic [CHUNK_W-1:0]       drain_free_chunk;
  logic [FREE_SOURCES-1:0]  free_request, free_grant, free_above;
  logic [CHUNK_W-1:0]       freed_chunk;
  logic                     punt_slot_free;    // the punt follower's free, served last
  logic [CHUNK_W-1:0]       punt_slot_chunk;
  logic                     punt_free_grant;

  assign free_request = {drain_free_valid, slot_free} & {FREE_SOURCES{free_ready_all}};
  assign free_grant   = FREE_SOURCES'(round_robin(16'(free_request), 16'(free_above)));

  always_ff @(posedge core_clk)
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (free_valid[i] && free_ready[i]) begin
        slot_free[i]  <= 1'b1;
        slot_chunk[i] <= free_chunk[i];
      end else if (free_grant[i])
        slot_free[i] <= 1'b0;
      if (core_reset)
        slot_free[i] <= 1'b0;
    end

  always_comb begin
    freed_chunk = free_grant[NUM_PORTS] ? drain_free_chunk : '0;
    freed_chunk |= punt_free_grant ? punt_slot_chunk : '0;
    for (int i = 0; i < NUM_PORTS; i++)
      freed_chunk |= free_grant[i] ? slot_chunk[i] : '0;
  end

  always_ff @(posedge core_clk)
    if (core_reset)
      free_above <= '0;
    else if (free_request != '0)
      free_above <= FREE_SOURCES'(positions_above(16'(free_grant)));

  // PUNT FREES
  // The follower's slot is served only in a cycle in which no other free
  // source asks, so it stays out of the round robin and its order.
  assign punt_free_ready = !punt_slot_free && free_ready_all && !core_reset;
  assign punt_free_grant = punt_slot_free && free_ready_all && free_request == '0;

  always_ff @(posedge core_clk) begin
    if (punt_free_valid && punt_free_ready) begin
      punt_slot_free  <= 1'b1;
      punt_slot_chunk <= punt_free_chunk;
    end else if (punt_free_grant)
      punt_slot_free <= 1'b0;
    if (core_reset)
      punt_slot_free <= 1'b0;
  end

  // LANDING
  // A freed chunk waits one cycle in a register and lands from there, which
  // keeps the nine-way pick away from the FIFO. During the rebuild the chunk
  // numbers land in order.
  logic                 staged_free;
  logic [CHUNK_W-1:0]   staged_chunk;
  logic                 landing;
  logic [CHUNK_W-1:0]   landing_chunk;

  always_ff @(posedge core_clk) begin
    staged_chunk <= freed_chunk;
    if (core_reset)
      staged_free <= 1'b0;
    else
      staged_free <= free_request != '0 || punt_free_grant;
  end

  assign landing       = !free_ready_all || staged_free;
  assign landing_chunk = free_ready_all ? staged_chunk : rebuild_chunk;

  // FREE FIFO
  // Three chunks wait in flops in front of the RAM, so an allocation depends
  // only on flops. The order of free chunks does not matter, so a chunk that
  // lands while the prefetch has room goes there and not into the RAM, or
  // straight out to an allocation when the prefetch is empty. The last free
  // chunk is therefore handed out in the cycle it lands and is never read
  // back from the RAM address being written. A RAM read is started only if
  // the prefetch has room for it and for a chunk landing in the same cycle.
  logic [POINTER_W-1:0]                         write_pointer, read_pointer;
  logic                                         ram_empty, direct, ram_write, fetch, fetch_pending;
  logic [CHUNK_W-1:0]                           fetched_chunk;
  logic [PREFETCH_DEPTH-1:0][CHUNK_W-1:0]       prefetch;
  logic [1:0]                                   prefetch_count;
  logic                                         allocate, prefetch_empty;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer[CHUNK_W-1:0] == CHUNK_W'(NUM_CHUNKS - 1))
      return {!pointer[CHUNK_W], {CHUNK_W{1'b0}}};
    return pointer + 1'b1;
  endfunction

  assign ram_empty      = write_pointer == read_pointer;
  assign prefetch_empty = prefetch_count == '0;
  assign direct         = landing && !fetch_pending && prefetch_count != 2'(PREFETCH_DEPTH);
  assign ram_write      = landing && !direct;
  assign fetch          = !ram_empty && 32'(prefetch_count) + 32'(fetch_pending) + 32'(landing) < PREFETCH_DEPTH;

  ram_sdp #(.WIDTH(CHUNK_W), .DEPTH(NUM_CHUNKS)) u_free_fifo (
    .clock        (core_clk),
    .write_enable (ram_write),
    .write_address(write_pointer[CHUNK_W-1:0]),
    .write_data   (landing_chunk),
    .read_enable  (fetch),
    .read_address (read_pointer[CHUNK_W-1:0]),
    .read_data    (fetched_chunk)
  );

  always_ff @(posedge core_clk)
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_pending <= 1'b0;
    end else begin
      if (ram_write)
        write_pointer <= advance(write_pointer);
      if (fetch)
        read_pointer <= advance(read_pointer);
      fetch_pending <= fetch;
    end

  // PREFETCH
  logic                                    insert, shift;
  logic [CHUNK_W-1:0]                      insert_chunk;
  logic [1:0]                              insert_position;
  logic [PREFETCH_DEPTH-1:0][CHUNK_W-1:0]  prefetch_shifted;

  assign shift           = allocate && !prefetch_empty;
  assign insert          = (direct && !(allocate && prefetch_empty)) || fetch_pending;
  assign insert_chunk    = fetch_pending ? fetched_chunk : landing_chunk;
  assign insert_position = prefetch_count - 2'(shift);

  always_comb begin
    prefetch_shifted = prefetch;
    if (shift)
      prefetch_shifted = {{CHUNK_W{1'b0}}, prefetch[PREFETCH_DEPTH-1:1]};
    if (insert)
      prefetch_shifted[insert_position] = insert_chunk;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      prefetch       <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch       <= prefetch_shifted;
      prefetch_count <= prefetch_count + 2'(insert) - 2'(shift);
    end

  // ALLOCATION
  // The round robin is held as a registered order, bit 8i + j of alloc_ahead
  // set when writer j goes before writer i, so a pick needs only the requests
  // and one row of flops. A pick through carry chains here was the longest
  // path of the allocate loop on grade 7. After a grant the writers above the
  // winner go first, as in the other picks, and the next order is decoded
  // from the one-hot pick. The order is flat because Icarus takes no variable
  // index into a two-dimensional packed array.
  typedef logic [NUM_PORTS*NUM_PORTS-1:0] order_t;

  function automatic order_t order_after(input logic [NUM_PORTS-1:0] winner);
    order_t ahead = '0;
    for (int w = 0; w < NUM_PORTS; w++)
      for (int i = 0; i < NUM_PORTS; i++)
        for (int j = 0; j < NUM_PORTS; j++)
          if (winner[w] && j != i && ((j > w && i <= w) || ((j > w) == (i > w) && j < i)))
            ahead[i*NUM_PORTS + j] = 1'b1;
    return ahead;
  endfunction

  order_t               alloc_ahead;
  logic [NUM_PORTS-1:0] alloc_pick;
  logic                 chunk_ready;
  logic                 port_allocate;
  logic                 host_alloc_asked;

  // The host writer's request is registered first and served only in a
  // cycle with no writer request, so it never reaches a writer's grant.
  always_ff @(posedge core_clk)
    if (core_reset)
      host_alloc_asked <= 1'b0;
    else
      host_alloc_asked <= host_alloc_valid && !host_alloc_ready;

  assign chunk_ready      = (!prefetch_empty || direct) && !core_reset;
  assign port_allocate    = chunk_ready && alloc_valid != '0;
  assign allocate         = chunk_ready && (alloc_valid != '0 || host_alloc_asked);
  assign alloc_ready      = chunk_ready ? alloc_pick : '0;
  assign host_alloc_ready = chunk_ready && host_alloc_asked && alloc_valid == '0;
  assign alloc_chunk = prefetch_empty ? landing_chunk : prefetch[0];

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_pick
    assign alloc_pick[i] = alloc_valid[i] && (alloc_valid & alloc_ahead[i*NUM_PORTS +: NUM_PORTS]) == '0;
  end

  // The reset order is that of a last grant to writer 7, writer 0 first.
  always_ff @(posedge core_clk)
    if (core_reset)
      alloc_ahead <= order_after(NUM_PORTS'(1) << (NUM_PORTS - 1));
    else if (port_allocate)
      alloc_ahead <= order_after(alloc_pick);

  // ADMISSION
  // A writer is picked in one cycle and decided in the next from the counts
  // at the start of that cycle. available is free_count less reserved_count,
  // which an allocation leaves unchanged. A writer's request stays high in
  // the cycle of its answer, so that writer is left out of the pick.
  logic [NUM_PORTS-1:0]  admit_candidate, admit_pick, admit_selected, admit_above;
  logic [NUM_PORTS-1:0]  answered, answered_ok;
  logic [CHUNK_W:0]      available;
  logic                  room, admit;
  logic [7:0]            release_sum, release_total;
  logic                  host_candidate, host_selected, host_answered, host_answered_ok;
  logic                  host_room, host_admit;
  logic [4:0]            host_amount;
  logic [4:0]            admitted_chunks;

  assign admit_candidate = admit_request & ~admit_selected & ~answered & {NUM_PORTS{free_ready_all}};
  assign admit_pick      = NUM_PORTS'(round_robin(16'(admit_candidate), 16'(admit_above)));
  assign room            = !available[CHUNK_W] && available >= (CHUNK_W+1)'(RESERVE_CHUNKS);
  assign admit           = admit_selected != '0 && room;
  assign admit_done      = core_reset ? '0 : answered;
  assign admit_ok        = core_reset ? '0 : answered_ok;

  // The host writer reserves exactly its frame's chunks. It is picked only
  // in a cycle with no writer candidate, so it is never decided beside a
  // writer and the two subtractions below never meet.
  assign host_candidate  = host_admit_request && !host_selected && !host_answered && free_ready_all
                           && admit_candidate == '0;
  assign host_room       = !available[CHUNK_W] && available >= (CHUNK_W+1)'(host_amount);
  assign host_admit      = host_selected && host_room;
  assign host_admit_done = host_answered && !core_reset;
  assign host_admit_ok   = host_answered_ok && !core_reset;
  assign admitted_chunks = (admit ? 5'(RESERVE_CHUNKS) : 5'd0) | (host_admit ? host_amount : 5'd0);

  always_ff @(posedge core_clk) begin
    if (host_candidate)
      host_amount <= host_admit_count;
    if (core_reset) begin
      host_selected    <= 1'b0;
      host_answered    <= 1'b0;
      host_answered_ok <= 1'b0;
    end else begin
      host_selected    <= host_candidate;
      host_answered    <= host_selected;
      host_answered_ok <= host_admit;
    end
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      admit_selected <= '0;
      answered       <= '0;
      answered_ok    <= '0;
      admit_above    <= '0;
    end else begin
      admit_selected <= admit_pick;
      answered       <= admit_selected;
      answered_ok    <= room ? admit_selected : '0;
      if (admit_candidate != '0)
        admit_above <= NUM_PORTS'(positions_above(16'(admit_pick)));
    end

  // COUNTS
  // Releases are registered as they come, summed by a tree in the next cycle
  // and taken off in the one after, which only makes admission more careful
  // for those cycles. The reserved count is the free count less available, so
  // it needs no register of its own.
  logic [CHUNK_W-1:0]          free_base;
  logic [NUM_PORTS-1:0][4:0]   release_held;
  logic [3:0][5:0]             release_pairs;
  logic [1:0][6:0]             release_quads;

  always_ff @(posedge core_clk)
    for (int i = 0; i < NUM_PORTS; i++)
      if (core_reset || !release_valid[i])
        release_held[i] <= '0;
      else
        release_held[i] <= release_count[i];

  always_comb begin
    for (int i = 0; i < 4; i++)
      release_pairs[i] = 6'(release_held[2*i]) + 6'(release_held[2*i+1]);
    for (int i = 0; i < 2; i++)
      release_quads[i] = 7'(release_pairs[2*i]) + 7'(release_pairs[2*i+1]);
    release_sum = 8'(release_quads[0]) + 8'(release_quads[1]);
  end

  assign free_base      = free_count + CHUNK_W'(landing);
  assign reserved_count = free_count - available[CHUNK_W-1:0];

  always_ff @(posedge core_clk)
    if (core_reset) begin
      release_total <= '0;
      available     <= '0;
      free_count    <= '0;
    end else begin
      release_total <= release_sum;
      available     <= available + (CHUNK_W+1)'(landing) + (CHUNK_W+1)'(release_total)
                       - (CHUNK_W+1)'(admitted_chunks);
      free_count    <= allocate ? free_base - 1'b1 : free_base;
    end

  // DRAIN QUEUE
  // An accepted head waits one cycle in a register before it enters the
  // queue, which keeps the sixteen-way pick away from the LUT RAM. A head is
  // taken while the queue holds fewer than 127, so the queue and the register
  // never hold more than 128. An entry is read only once its write has
  // finished, so the asynchronous read never meets the write.
  (* ram_style = "distributed" *)
  logic [CHUNK_W-1:0]       queue_memory [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]       queue_write, queue_read;
  logic [QUEUE_W:0]         queue_count;
  logic [DROP_SOURCES-1:0]  drop_above;
  logic                     queue_room, queue_push, queue_pop;
  logic [QUEUE_W:0]         queue_count_next;
  logic [QUEUE_W:0]         queue_level;      // count with the staged head, before the pop
  logic                     staged_valid;
  logic [CHUNK_W-1:0]       staged_head, accepted_head, queue_head;

  // One holding slot per source, so that drop_ready depends on the slot
  // alone. A ready computed from all sixteen valids made a combinational
  // path from one engine's output stage to another's across the device.
  logic [DROP_SOURCES-1:0]              slot_valid;
  logic [DROP_SOURCES-1:0][CHUNK_W-1:0] slot_head;
  logic [DROP_SOURCES-1:0]              slot_taken;

  // The pick is registered a cycle ahead of the take, so that the sixteen-way
  // round robin and the update of drop_above are separate paths. The next
  // pick leaves out the slot taken now and still uses the pointer of the
  // take before, which only lets a slot between the two go first.
  logic [DROP_SOURCES-1:0] drop_pick;
  logic                    port_push;

  // The punt unit's slot is picked only when no other slot waits, so it
  // stays out of the sixteen-way round robin.
  logic                punt_slot_valid;
  logic [CHUNK_W-1:0]  punt_slot_head;
  logic                punt_pick;
  logic                punt_taken;

  assign drop_ready      = ~slot_valid & {DROP_SOURCES{free_ready_all && !core_reset}};
  assign punt_drop_ready = !punt_slot_valid && free_ready_all && !core_reset;
  assign port_push       = queue_room && drop_pick != '0;
  assign punt_taken      = queue_room && punt_pick;
  assign queue_push      = port_push || punt_taken;
  assign slot_taken      = queue_room ? drop_pick : '0;
  assign queue_head      = queue_memory[queue_read];

  always_comb begin
    accepted_head = punt_taken ? punt_slot_head : '0;
    for (int i = 0; i < DROP_SOURCES; i++)
      accepted_head |= slot_taken[i] ? slot_head[i] : '0;
  end

  always_ff @(posedge core_clk) begin
    if (punt_drop_valid && punt_drop_ready) begin
      punt_slot_valid <= 1'b1;
      punt_slot_head  <= punt_drop_head;
    end else if (punt_taken)
      punt_slot_valid <= 1'b0;
    if (core_reset)
      punt_slot_valid <= 1'b0;
  end

  always_ff @(posedge core_clk)
    for (int i = 0; i < DROP_SOURCES; i++) begin
      if (drop_valid[i] && drop_ready[i]) begin
        slot_valid[i] <= 1'b1;
        slot_head[i]  <= drop_head[i];
      end else if (slot_taken[i]) begin
        slot_valid[i] <= 1'b0;
      end
      if (core_reset)
        slot_valid[i] <= 1'b0;
    end

  assign queue_level      = queue_count + (QUEUE_W+1)'(staged_valid);
  assign queue_count_next = queue_level - (QUEUE_W+1)'(queue_pop);

  always_ff @(posedge core_clk) begin
    staged_head <= accepted_head;
    if (staged_valid)
      queue_memory[queue_write] <= staged_head;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      staged_valid <= 1'b0;
      queue_write  <= '0;
      queue_read   <= '0;
      queue_count  <= '0;
      queue_room   <= 1'b1;
      drop_above   <= '0;
      drop_pick    <= '0;
      punt_pick    <= 1'b0;
    end else begin
      staged_valid <= queue_push;
      drop_pick    <= round_robin(slot_valid & ~slot_taken, drop_above);
      punt_pick    <= punt_slot_valid && !punt_taken && (slot_valid & ~slot_taken) == '0;
      if (port_push)
        drop_above <= positions_above(slot_taken);
      if (staged_valid)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count_next;
      // Both outcomes of the pop are compared from flops, so the pop, which
      // follows the chain states, reaches the room flag through one multiplexer.
      queue_room  <= queue_pop ? queue_level < (QUEUE_W+1)'(QUEUE_DEPTH) : queue_level < (QUEUE_W+1)'(QUEUE_DEPTH - 1);
    end

  // CHAIN CONTEXTS
  typedef enum logic [1:0] {
    CHAIN_IDLE,
    CHAIN_WANT,       // next link read to be asked for
    CHAIN_ASKED,      // request held on a read port
    CHAIN_WAIT        // granted, link on its way back
  } chain_state_t;

  chain_state_t [CHAINS-1:0]               chain_state;
  logic [CHAINS-1:0][CHUNK_W-1:0]          chain_chunk;
  logic [CHAINS-1:0][$clog2(LIVE_DELAY):0] chain_pause;
  logic [CHAINS-1:0]                       chain_idle, chain_ready, chain_start, chain_ask, chain_live;
  logic [CHAINS-1:0]                       ask_above;
  logic [CHAIN_W-1:0]                      returned_chain;

  // READ PORTS
  // The drain holds up to two link requests on the store, one on each of
  // its readers, so a request still being decided does not stop the next.
  // The store grants at most one of them a cycle and returns the links in
  // grant order.
  localparam int PORTS = 2;

  logic [PORTS-1:0]                        link_request, port_grant, port_open;
  logic [PORTS-1:0][CHAIN_W-1:0]           asked_chain;
  logic [PORTS-1:0][CHUNK_W-1:0]           asked_chunk;
  logic [PORTS-1:0][$clog2(LIVE_WAIT):0]   grant_wait;
  logic [PORTS-1:0]                        ask_port;
  logic                                    granted, returned;
  logic [CHAIN_W-1:0]                      granted_chain;
  logic                                    granted_live;

  // Link reads in flight, in grant order
  logic [RETURN_SLOTS-1:0][CHAIN_W-1:0]    order;
  logic [$clog2(RETURN_SLOTS)-1:0]         order_write, order_read;
  logic [$clog2(RETURN_SLOTS):0]           in_flight;

  // Chunks whose link has returned, waiting for the free arbiter
  logic [RETURN_SLOTS-1:0][CHUNK_W-1:0]    pending_free;
  logic [$clog2(RETURN_SLOTS)-1:0]         pending_write, pending_read;
  logic [$clog2(RETURN_SLOTS):0]           pending_count;
  logic                                    pending_pop, ask_room;

  always_comb
    for (int c = 0; c < CHAINS; c++) begin
      chain_idle[c]  = chain_state[c] == CHAIN_IDLE;
      chain_ready[c] = chain_state[c] == CHAIN_WANT && chain_pause[c] == '0;
    end

  assign chain_start    = queue_count != '0 ? CHAINS'(lowest_set(16'(chain_idle))) : '0;
  assign queue_pop      = chain_start != '0;
  assign port_grant     = link_request & {drain_grant, read_grant};
  assign granted        = port_grant != '0;
  assign granted_chain  = port_grant[1] ? asked_chain[1] : asked_chain[0];
  assign granted_live   = (port_grant[1] ? grant_wait[1] : grant_wait[0]) >= ($clog2(LIVE_WAIT)+1)'(LIVE_WAIT);
  assign returned       = return_valid || drain_return;
  assign returned_chain = order[order_read];

  // A new request needs a slot for its return and for the chunk it will
  // free. It goes to the first port that is free or granted now.
  assign port_open = ~link_request | port_grant;
  assign ask_port  = port_open[0] ? 2'b01 : port_open[1] ? 2'b10 : 2'b00;
  assign ask_room  = 32'(in_flight) + 32'(pending_count) + 32'(link_request[0]) + 32'(link_request[1])
                   < RETURN_SLOTS;
  assign chain_ask = ask_port != '0 && ask_room
                   ? CHAINS'(round_robin(16'(chain_ready), 16'(ask_above))) : '0;

  assign read_link   = 1'b1;
  assign read_valid  = link_request[0] && !core_reset;
  assign read_chunk  = asked_chunk[0];
  assign drain_valid = link_request[1] && !core_reset;
  assign drain_chunk = asked_chunk[1];

  always_ff @(posedge core_clk)
    if (core_reset) begin
      chain_state  <= {CHAINS{CHAIN_IDLE}};
      chain_pause  <= '0;
      ask_above    <= '0;
      link_request <= '0;
      grant_wait   <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++)
        if (chain_pause[c] != '0)
          chain_pause[c] <= chain_pause[c] - 1'b1;

      // heads from the queue
      for (int c = 0; c < CHAINS; c++)
        if (chain_start[c]) begin
          chain_state[c] <= CHAIN_WANT;
          chain_chunk[c] <= queue_head;
        end

      // read ports
      if (granted)
        chain_state[granted_chain] <= CHAIN_WAIT;
      for (int p = 0; p < PORTS; p++)
        if (port_grant[p])
          link_request[p] <= 1'b0;
        else if (link_request[p] && grant_wait[p] != '1)
          grant_wait[p] <= grant_wait[p] + 1'b1;

      if (chain_ask != '0) begin
        ask_above <= CHAINS'(positions_above(16'(chain_ask)));
        for (int p = 0; p < PORTS; p++)
          if (ask_port[p]) begin
            link_request[p] <= 1'b1;
            grant_wait[p]   <= '0;
          end
        for (int c = 0; c < CHAINS; c++)
          if (chain_ask[c])
            chain_state[c] <= CHAIN_ASKED;
      end

      // A chain whose link read waited on its writer follows a frame still
      // arriving, so its next link is asked for about one chunk time later
      // to keep the read ports free for complete chains meanwhile.
      if (returned) begin
        if (return_link.last)
          chain_state[returned_chain] <= CHAIN_IDLE;
        else begin
          chain_state[returned_chain] <= CHAIN_WANT;
          chain_chunk[returned_chain] <= return_link.rest[CHUNK_W-1:0];
          if (chain_live[returned_chain])
            chain_pause[returned_chain] <= ($clog2(LIVE_DELAY)+1)'(LIVE_DELAY);
        end
      end
    end

  // Request fields, held until the grant
  always_ff @(posedge core_clk)
    for (int p = 0; p < PORTS; p++)
      if (chain_ask != '0 && ask_port[p])
        for (int c = 0; c < CHAINS; c++)
          if (chain_ask[c]) begin
            asked_chain[p] <= CHAIN_W'(c);
            asked_chunk[p] <= chain_chunk[c];
          end

  // Live marks, set at the grant
  always_ff @(posedge core_clk)
    if (core_reset)
      chain_live <= '0;
    else if (granted)
      chain_live[granted_chain] <= granted_live;

  // RETURN ORDER AND FREES
  assign drain_free_valid = pending_count != '0;
  assign drain_free_chunk = pending_free[pending_read];
  assign pending_pop      = free_grant[NUM_PORTS];

  always_ff @(posedge core_clk)
    if (core_reset) begin
      order_write   <= '0;
      order_read    <= '0;
      in_flight     <= '0;
      pending_write <= '0;
      pending_read  <= '0;
      pending_count <= '0;
    end else begin
      if (granted) begin
        order[order_write] <= granted_chain;
        order_write        <= order_write + 1'b1;
      end
      if (returned) begin
        order_read                  <= order_read + 1'b1;
        pending_free[pending_write] <= chain_chunk[returned_chain];
        pending_write               <= pending_write + 1'b1;
      end
      if (pending_pop)
        pending_read <= pending_read + 1'b1;
      in_flight     <= in_flight + ($clog2(RETURN_SLOTS)+1)'(granted) - ($clog2(RETURN_SLOTS)+1)'(returned);
      pending_count <= pending_count + ($clog2(RETURN_SLOTS)+1)'(returned)
                                     - ($clog2(RETURN_SLOTS)+1)'(pending_pop);
    end

endmodule
