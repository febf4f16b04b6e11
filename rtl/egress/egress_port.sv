// Egress port: class queues, chain reader, header rewrite and TX FIFO writes.
module egress_port
  import router_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_reset,

  // DESCRIPTORS
  input  logic                             in_valid,
  output logic                             in_ready,
  input  descriptor_t                      in_desc,

  // DRAIN
  output logic                             drop_valid,
  input  logic                             drop_ready,
  output logic [CHUNK_W-1:0]               drop_head,

  // QUEUE LIMIT
  input  logic [CHUNK_W-1:0]               free_count,
  input  logic [3:0]                       queue_fraction,

  // WRITER PROGRESS
  input  logic [NUM_PORTS-1:0]             progress_valid,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]  progress_tag,
  input  logic [NUM_PORTS-1:0][5:0]        progress_words,

  // CHUNK STORE
  output logic                             read_valid,      // link reads, held until read_grant
  output logic [CHUNK_W-1:0]               read_chunk,
  input  logic                             read_grant,
  output logic                             fetch_valid,     // data reads, held until grant or closed
  output logic [CHUNK_W-1:0]               fetch_chunk,
  output logic                             fetch_word,
  output logic                             fetch_open,
  output logic                             fetch_first,     // word 0 of a frame
  output logic [PORT_W-1:0]                fetch_ingress,
  input  logic                             fetch_grant,
  input  logic                             fetch_closed,
  input  logic                             return_data_valid,
  input  logic                             return_link_valid,
  input  logic [WORD_W-1:0]                return_data,
  input  logic [4:0]                       return_bytes,    // frame bytes in the word less one
  input  link_entry_t                      return_link,
  input  logic                             return_ecc_fail,

  // FREES
  output logic                             free_valid,
  input  logic                             free_ready,
  output logic [CHUNK_W-1:0]               free_chunk,

  // NEXT-HOP MAC
  output logic                             mac_request,     // held until mac_grant
  output logic                             mac_bank,
  output logic [NEXTHOP_W-1:0]             mac_index,
  input  logic                             mac_grant,
  input  logic                             mac_valid,
  input  logic [47:0]                      mac_data,
  input  logic [47:0]                      port_mac,

  // TX FIFO
  input  logic [9:0]                       tx_free,         // write_free of the FIFO
  output logic                             tx_valid,        // write enable
  output fifo_entry_t                      tx_entry,

  // EVENTS
  output logic                             bank_release,
  output logic                             bank_release_bank,
  output logic [PORT_COUNTERS-1:0]         counter_pulse
);

  localparam int QUEUE_W  = 8;                 // 256 descriptors per class
  localparam int STORED_W = $bits(descriptor_t) - 1;   // class not stored

  typedef enum logic [2:0] {
    F_IDLE,
    F_FETCH,      // queue RAM read
    F_START,      // start threshold
    F_CHAIN,      // chain reader busy
    F_CLOSE       // END entry, MAC read and last free
  } frame_state_t;

  frame_state_t        frame_state;

  // INTAKE
  logic                take;
  logic                take_class;
  logic                queue_full;
  logic                over_limit;
  logic                enqueue;
  logic                drop;
  logic                drop_waiting;       // head not yet taken by the drain
  logic                drop_unreleased;    // bank not yet released
  logic                drop_bank;

  // QUEUES
  // Pointers carry one bit more than the address, so that a full queue and
  // an empty one differ.
  logic [QUEUE_W:0]    high_write, low_write;
  logic [QUEUE_W:0]    high_read, low_read;
  logic                high_empty, low_empty;
  logic                high_full, low_full;
  logic                pick;
  logic                pick_class;
  logic [STORED_W-1:0] queue_write_data;
  logic [STORED_W-1:0] queue_read_data;
  logic [CHUNK_W-1:0]  queued_chunks;
  logic [CHUNK_W-1:0]  chunk_limit;
  logic                over_base;          // Q > limit, a cycle old
  logic                over_after_enqueue; // Q + 24 > limit, a cycle old
  logic                enqueued;           // enqueue in the cycle before
  logic [CHUNK_W+2:0]  limit_low;          // fraction bits 0 and 1
  logic [CHUNK_W+3:0]  limit_high;         // fraction bits 2 and 3
  logic [4:0]          chunk_return;       // chunks leaving the count this cycle
  logic [4:0]          chunk_returned;     // the same a cycle later
  logic [CHUNK_W-1:0]  queued_kept;        // Q less the chunks returned now
  logic [CHUNK_W-1:0]  queued_grown;       // the same with a frame enqueued

  // CURRENT FRAME
  logic                frame_raw;          // from the host writer, sent as written
  logic [NEXTHOP_W-1:0] frame_nexthop;
  logic                frame_bank;
  logic [PORT_W-1:0]   frame_ingress;
  logic [TAG_W-1:0]    frame_tag;
  logic [QUEUE_W+1:0]  frame_place;        // class and queue pointer
  logic                frame_recorded;     // its writer's recorded frame, writer still on it
  logic                writer_holds;
  logic [5:0]          writer_words;
  logic                writer_holds_seen;  // a cycle old, for the fetches
  logic [5:0]          writer_words_seen;
  logic                writer_left;        // the writer was seen without the frame
  logic                writer_seen_valid;  // the seen values belong to this frame
  logic                head_early;         // started on the threshold, word 0 goes before the link
  logic                start_ok;
  logic [47:0]         next_mac;
  logic                mac_known;
  logic                frame_ecc;          // an uncorrectable word was read
  logic                frame_written;      // START entry written
  logic                frame_ended;        // END written, or nothing to end
  logic [3:0]          link_status;

  // WRITER RECORDS
  logic [NUM_PORTS-1:0]              record_live;   // the writer is still on its recorded frame
  logic [NUM_PORTS-1:0][TAG_W-1:0]   record_tag;
  (* ram_style = "distributed" *)
  logic [QUEUE_W+1:0]                record_place [NUM_PORTS];

  // CHAIN READER
  logic [CHUNK_W-1:0]  chunk;              // chunk whose words are fetched
  logic [4:0]          chunk_index;        // place in the chain
  logic                chunk_known;        // its link has returned
  logic                chunk_last;
  logic [5:0]          chunk_bytes;        // last chunk: bytes minus one
  logic [1:0]          chunk_words;
  logic                chunk_refused;      // fetch_closed seen, the rest waits for the link
  logic                next_valid;         // the chunk after it is known
  logic [CHUNK_W-1:0]  next_chunk;
  logic                next_known;
  logic                next_last;
  logic [5:0]          next_bytes;
  logic [CHUNK_W-1:0]  next_follow;
  logic                link_pending;       // link read asked, not returned
  logic                link_for_next;      // that read is for next_chunk
  logic                ask_passable;       // the store still knows the chunk's words
  logic [1:0]          issue_word;         // next data word to fetch
  logic [5:0]          fetch_info;         // last entry, last count and head of the fetch on the store
  logic [1:0][5:0]     flight_info;        // the same for granted fetches, oldest first
  logic [1:0]          flight_count;
  logic [1:0]          data_pending;       // fetches asked for and not returned
  logic                retire_valid;       // chunk left behind, data still due
  logic [CHUNK_W-1:0]  retire_chunk;
  logic [1:0]          retire_words;
  logic                fetch_busy;         // a fetch stays on the store after this cycle
  logic                issue_done;
  logic                leave;              // the chunk is left this cycle
  logic                advance;            // on to the next chunk
  logic                finish;             // last chunk left
  logic                next_known_now;
  logic                next_last_now;
  logic [5:0]          next_bytes_now;
  logic [CHUNK_W-1:0]  next_follow_now;
  logic [1:0]          ask_words;
  logic                ask_refused;
  logic                want_fetch;
  logic                want_link;
  logic                slot_free;
  logic                ask_fetch;
  logic                ask_link;
  logic                ask_final;
  logic                link_return;
  logic                data_return;
  logic                retire_return;
  logic                retire_done;
  logic                ecc_event;
  logic                free_take;
  logic                free_post;
  logic                free_posted;        // first cycle of free_valid
  logic [4:0]          held;               // links read less chunks freed
  logic                frame_tail;         // last link read

  // WORD REGISTERS
  logic [WORD_W-1:0]   land_data;
  logic                land_full;
  logic                land_load;
  logic [2:0]          land_last_entry;
  logic [1:0]          land_last_count;
  logic                land_head;
  logic [WORD_W-1:0]   word_data;
  logic                word_full;
  logic [2:0]          word_entry;         // next entry to write
  logic [2:0]          word_last_entry;
  logic [1:0]          word_last_count;
  logic                word_head;          // word 0 of the frame
  logic                move;

  // TX FIFO WRITES
  logic                tx_room;
  logic                emit;
  logic                word_done;
  logic                end_due;
  logic                emit_end;
  logic                data_done;

  // INTAKE
  assign in_ready   = !core_reset && !drop_waiting && !drop_unreleased;
  assign take       = in_valid && in_ready;
  assign take_class = in_desc.high_class;
  // While the chunk limit holds, a port queues at most 121 descriptors, so a
  // full class is never met. The guard stays to protect the queue RAM, and
  // its drops count as limit drops.
  assign queue_full = take_class ? high_full : low_full;
  assign enqueue    = take && !queue_full && !over_limit;
  assign drop       = take && (queue_full || over_limit);

  // QUEUE LIMIT
  // The product is formed as two registered pair sums and a final add, so
  // the free count it uses is two cycles older than the value on free_count.
  // The compare is made a cycle ahead on Q with and without the enqueue of
  // that cycle, so the intake decision is a pick between two flops. The
  // chunks returned in that cycle are not seen yet, which only drops earlier.
  // Both sums are formed before the intake decides, so the decision, which
  // comes from the crossbar's descriptor, only picks one.
  assign queued_kept  = queued_chunks - CHUNK_W'(chunk_returned);
  assign queued_grown = queued_kept + CHUNK_W'(RESERVE_CHUNKS);
  assign over_limit   = enqueued ? over_after_enqueue : over_base;

  always_ff @(posedge core_clk) begin
    limit_low  <= (queue_fraction[0] ? (CHUNK_W+3)'(free_count) : '0)
                + (queue_fraction[1] ? (CHUNK_W+3)'({free_count, 1'b0}) : '0);
    limit_high <= (queue_fraction[2] ? (CHUNK_W+4)'({free_count, 2'b0}) : '0)
                + (queue_fraction[3] ? (CHUNK_W+4)'({free_count, 3'b0}) : '0);
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      chunk_limit        <= '0;
      queued_chunks      <= '0;
      chunk_returned     <= '0;
      over_base          <= 1'b0;
      over_after_enqueue <= 1'b0;
      enqueued           <= 1'b0;
    end else begin
      chunk_limit        <= CHUNK_W'(((CHUNK_W+4)'(limit_low) + limit_high) >> 4);
      queued_chunks      <= enqueue ? queued_grown : queued_kept;
      chunk_returned     <= chunk_return;
      over_base          <= queued_chunks > chunk_limit;
      over_after_enqueue <= (CHUNK_W+1)'(queued_chunks) + (CHUNK_W+1)'(RESERVE_CHUNKS) > (CHUNK_W+1)'(chunk_limit);
      enqueued           <= enqueue;
    end

  // CLASS QUEUES
  // Both classes share one block RAM, high class in the upper half. An entry
  // is read only once the write pointer has passed it, which is the cycle
  // after its write, so the RAM never reads the address it writes.
  assign high_empty = high_write == high_read;
  assign low_empty  = low_write == low_read;
  assign high_full  = high_write == {!high_read[QUEUE_W], high_read[QUEUE_W-1:0]};
  assign low_full   = low_write == {!low_read[QUEUE_W], low_read[QUEUE_W-1:0]};

  assign pick_class       = !high_empty;
  assign pick             = frame_state == F_IDLE && !(high_empty && low_empty);
  assign queue_write_data = {in_desc.raw, in_desc.head, in_desc.nexthop, in_desc.bank, in_desc.ingress, in_desc.tag};

  ram_sdp #(
    .WIDTH(STORED_W),
    .DEPTH(2 << QUEUE_W)
  ) u_queues (
    .clock        (core_clk),
    .write_enable (enqueue),
    .write_address({take_class, take_class ? high_write[QUEUE_W-1:0] : low_write[QUEUE_W-1:0]}),
    .write_data   (queue_write_data),
    .read_enable  (pick),
    .read_address ({pick_class, pick_class ? high_read[QUEUE_W-1:0] : low_read[QUEUE_W-1:0]}),
    .read_data    (queue_read_data)
  );

  always_ff @(posedge core_clk)
    if (core_reset) begin
      high_write <= '0;
      low_write  <= '0;
      high_read  <= '0;
      low_read   <= '0;
    end else begin
      if (enqueue && take_class)  high_write <= high_write + 1'b1;
      if (enqueue && !take_class) low_write  <= low_write + 1'b1;
      if (pick && pick_class)     high_read  <= high_read + 1'b1;
      if (pick && !pick_class)    low_read   <= low_read + 1'b1;
    end

  // DROPS
  // A drop holds the intake until the drain has the head and the bank has
  // been released, which waits for a cycle without a MAC release. A raw
  // frame holds no bank and releases none.
  assign drop_valid = drop_waiting;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      drop_waiting    <= 1'b0;
      drop_unreleased <= 1'b0;
    end else if (drop) begin
      drop_waiting    <= 1'b1;
      drop_unreleased <= !in_desc.raw;
      drop_head       <= in_desc.head;
      drop_bank       <= in_desc.bank;
    end else begin
      if (drop_ready)
        drop_waiting <= 1'b0;
      if (!mac_valid)
        drop_unreleased <= 1'b0;
    end

  // CURRENT FRAME
  always_ff @(posedge core_clk)
    if (frame_state == F_FETCH) begin
      frame_raw <= queue_read_data[STORED_W-1];
      {frame_nexthop, frame_bank, frame_ingress, frame_tag} <= queue_read_data[STORED_W-CHUNK_W-2:0];
    end

  // WRITER RECORDS
  // Tags wrap after 16 frames, so the tag alone cannot tell a queued frame
  // from a later frame of its writer. Each writer's newest queued frame is
  // recorded with its place, and its live bit drops for good once the
  // progress shows another frame or none. A descriptor arrives at most three
  // frames behind its writer, so a bit set for a frame already left drops in
  // the next cycle.
  // The places are read only at frame_ingress, so they sit in LUT RAM.
  // A raw descriptor carries ingress 0 and tag 0 but belongs to no writer,
  // so it must not take writer 0's record.
  logic record_enqueue;

  assign record_enqueue = enqueue && !in_desc.raw;

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < NUM_PORTS; w++)
      if (record_enqueue && in_desc.ingress == PORT_W'(w))
        record_tag[w] <= in_desc.tag;
    if (record_enqueue)
      record_place[in_desc.ingress] <= {take_class, take_class ? high_write : low_write};
  end

  always_ff @(posedge core_clk)
    if (core_reset)
      record_live <= '0;
    else
      for (int w = 0; w < NUM_PORTS; w++)
        if (record_enqueue && in_desc.ingress == PORT_W'(w))
          record_live[w] <= 1'b1;
        else if (!progress_valid[w] || progress_tag[w] != record_tag[w])
          record_live[w] <= 1'b0;

  always_ff @(posedge core_clk)
    if (pick)
      frame_place <= {pick_class, pick_class ? high_read : low_read};

  // START THRESHOLD
  // Decided before the first read of the frame, when the port has read no
  // word of it. A frame that is not its writer's recorded frame with the
  // live bit set is complete, whatever tag the writer shows. A raw frame is
  // complete when it is queued.
  assign frame_recorded = record_live[frame_ingress] && record_place[frame_ingress] == frame_place && !frame_raw;

  assign writer_holds = frame_recorded && progress_valid[frame_ingress] && progress_tag[frame_ingress] == frame_tag;
  assign writer_words = progress_words[frame_ingress];
  assign start_ok     = !writer_holds || writer_words >= 6'(START_WORDS);

  // NEXT-HOP MAC AND BANK RELEASE
  assign mac_bank  = frame_bank;
  assign mac_index = frame_nexthop;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      mac_request  <= 1'b0;
      mac_known    <= 1'b0;
      bank_release <= 1'b0;
    end else begin
      if (frame_state == F_FETCH) begin
        mac_request <= !queue_read_data[STORED_W-1];
        mac_known   <= queue_read_data[STORED_W-1];
      end else if (mac_grant)
        mac_request <= 1'b0;
      if (mac_valid) begin
        mac_known <= 1'b1;
        next_mac  <= mac_data;
      end
      bank_release      <= mac_valid || drop_unreleased;
      bank_release_bank <= mac_valid ? frame_bank : drop_bank;
    end

  // CHAIN READER
  // Links go on the read request and data on the fetch request, so the link
  // reads of a chain run beside its data reads. The link side keeps one chunk
  // ahead of the data side once it can. Each request is held until its
  // answer, and the two return on their own valid bits.
  assign chunk_words = chunk_last && !chunk_bytes[5] ? 2'd1 : 2'd2;
  assign data_done   = frame_state == F_CLOSE && !retire_valid;

  assign link_return   = return_link_valid && link_pending;
  assign data_return   = return_data_valid;
  assign retire_return = data_return && retire_valid && retire_words != '0;
  assign retire_done   = retire_valid && retire_words == 2'(retire_return);

  // The link of next_chunk may return in the cycle the data side moves onto it.
  assign next_known_now  = next_known || (link_return && link_for_next);
  assign next_last_now   = next_known ? next_last : return_link.last;
  assign next_bytes_now  = next_known ? next_bytes : return_link.rest[5:0];
  assign next_follow_now = next_known ? next_follow : return_link.rest[CHUNK_W-1:0];

  // A chunk is left once its link is known and its last fetch granted. Its
  // data may still be on the way, so it retires and is freed after the last
  // word returns. One chunk retires at a time.
  assign fetch_busy = fetch_valid && !fetch_grant;
  assign issue_done = chunk_known && (frame_ecc || issue_word >= chunk_words);
  assign leave      = frame_state == F_CHAIN && issue_done && !fetch_busy && (!retire_valid || retire_done)
                      && !(free_valid && retire_valid);
  assign advance    = leave && !chunk_last;
  assign finish     = leave && chunk_last;

  // The next chunk's first fetch goes out in the cycle after the move, which
  // keeps the move out of the fetch enables. Two fetches of 19 cycles and
  // that cycle still take less than the 40 cycles of a chunk on the wire.
  assign ask_words   = !chunk_known ? 2'd2 : chunk_words;
  assign ask_refused = chunk_refused;

  // FETCH DECISION
  // On the threshold word 0 is full and committed when the copy starts, as
  // every forwarded frame has at least 34 bytes, so it goes out before the
  // head link. A frame started when complete waits for its head link, which
  // was asked when the frame was taken from its queue.
  // The store judges an open fetch on the chunk's writer, its current chunk
  // or the last three it closed. While the writer's progress, up to five
  // cycles old, shows no word of the chunk two ahead committed, the chunk is
  // still one of those when the store compares the fetch. Otherwise the
  // words wait for the link, which the link side reads ahead.
  assign ask_passable = writer_holds_seen && !writer_left
                        && 7'(writer_words_seen) <= 7'({chunk_index, 1'b0}) + 7'd4;
  assign want_fetch   = frame_state == F_CHAIN && !frame_ecc && !leave && issue_word < ask_words
                        && (chunk_known || (head_early && chunk_index == '0 && issue_word == '0)
                            || (ask_passable && !ask_refused));
  // The slot count uses flops only. A slot that frees in this cycle is seen
  // one cycle later, which keeps the TX FIFO side out of the request path.
  assign slot_free  = 2'(land_full) + 2'(word_full) + data_pending < 2'd2;
  assign ask_fetch  = want_fetch && slot_free && !fetch_busy;
  assign ask_final  = chunk_known && chunk_last && issue_word == chunk_words - 2'd1;

  assign want_link  = !chunk_known || (next_valid && !next_known);
  // The head link is asked as soon as the frame is taken from its queue,
  // before the copy starts. The store holds the read while the chunk is its
  // writer's current chunk, so the link returns once written, and a frame
  // that is complete at its start has, as a rule, its head link already.
  assign ask_link   = (frame_state == F_START || frame_state == F_CHAIN) && want_link && !link_pending;

  assign ecc_event   = data_return && return_ecc_fail && !frame_ecc;
  assign land_load   = data_return && !return_ecc_fail && !frame_ecc;
  assign free_take   = free_valid && free_ready;
  assign free_post   = retire_done && (!free_valid || free_take);
  assign read_chunk    = link_for_next ? next_chunk : chunk;
  assign fetch_ingress = frame_ingress;

  always_ff @(posedge core_clk) begin
    writer_holds_seen <= writer_holds;
    writer_words_seen <= writer_words;
    writer_seen_valid <= frame_state == F_START || frame_state == F_CHAIN;
    if (frame_state == F_START)
      head_early <= writer_holds;
    if (frame_state == F_FETCH)
      writer_left <= 1'b0;
    else if (writer_seen_valid && !writer_holds_seen)
      writer_left <= 1'b1;
  end

  // QUEUED CHUNKS
  // Until its last link is read a frame counts 24 chunks, then the chunks
  // whose links were read less those freed. A chunk leaves the count two
  // cycles after its free is posted, before the free list has taken it, so
  // the count depends on no signal from the free list. The return is
  // registered to keep the link return out of the count's subtraction, and
  // the later return only holds the count high for a cycle longer.
  always_comb begin
    chunk_return = '0;
    if (frame_tail)
      chunk_return = 5'(free_posted);
    else if (link_return && return_link.last)
      chunk_return = 5'(RESERVE_CHUNKS - 1) - held + 5'(free_posted);
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      frame_state  <= F_IDLE;
      read_valid   <= 1'b0;
      fetch_valid  <= 1'b0;
      free_valid   <= 1'b0;
      free_posted  <= 1'b0;
      frame_ecc    <= 1'b0;
      link_pending <= 1'b0;
      flight_count <= '0;
      retire_valid <= 1'b0;
    end else begin
      case (frame_state)
        F_IDLE:
          if (pick)
            frame_state <= F_FETCH;
        F_FETCH:
          frame_state <= F_START;
        F_START:
          if (start_ok)
            frame_state <= F_CHAIN;
        F_CHAIN:
          if (finish)
            frame_state <= F_CLOSE;
        default:
          if (frame_ended && mac_known && !free_valid && !retire_valid)
            frame_state <= F_IDLE;
      endcase

      // LINK READS
      if (read_grant)
        read_valid <= 1'b0;
      if (ask_link) begin
        read_valid    <= 1'b1;
        link_pending  <= 1'b1;
        link_for_next <= chunk_known;
      end
      if (link_return) begin
        link_pending <= 1'b0;
        if (!link_for_next) begin
          chunk_known <= 1'b1;
          chunk_last  <= return_link.last;
          chunk_bytes <= return_link.rest[5:0];
          next_valid  <= !return_link.last;
          next_chunk  <= return_link.rest[CHUNK_W-1:0];
          next_known  <= 1'b0;
        end else begin
          next_known  <= 1'b1;
          next_last   <= return_link.last;
          next_bytes  <= return_link.rest[5:0];
          next_follow <= return_link.rest[CHUNK_W-1:0];
        end
        if (return_link.last)
          link_status <= return_link.rest[9:6];
      end

      // NEXT CHUNK
      if (advance) begin
        chunk         <= next_chunk;
        chunk_index   <= chunk_index + 1'b1;
        chunk_known   <= next_known_now;
        chunk_last    <= next_last_now;
        chunk_bytes   <= next_bytes_now;
        chunk_refused <= 1'b0;
        next_valid    <= next_known_now && !next_last_now;
        next_chunk    <= next_follow_now;
        next_known    <= 1'b0;
        link_for_next <= 1'b0;
        issue_word    <= '0;
      end

      // RETIRING CHUNK
      if (leave) begin
        retire_valid <= 1'b1;
        retire_chunk <= chunk;
        retire_words <= flight_count + 2'(fetch_grant) - 2'(data_return);
      end else if (retire_return)
        retire_words <= retire_words - 1'b1;
      if (free_post) begin
        free_valid <= 1'b1;
        free_chunk <= retire_chunk;
        if (!leave)
          retire_valid <= 1'b0;
      end else if (free_take)
        free_valid <= 1'b0;

      // FETCHES
      // A fetch_closed word lies past the end of the frame, and the rest of
      // the chunk waits for the link.
      if (fetch_grant)
        fetch_valid <= 1'b0;
      if (fetch_closed) begin
        fetch_valid   <= 1'b0;
        chunk_refused <= 1'b1;
        issue_word    <= 2'(fetch_word);
      end
      if (ask_fetch) begin
        fetch_valid            <= 1'b1;
        fetch_chunk            <= chunk;
        fetch_word             <= issue_word[0];
        fetch_open             <= !chunk_known && !(chunk_index == '0 && issue_word == '0);
        fetch_first            <= chunk_index == '0 && issue_word == '0;
        fetch_info             <= {ask_final ? chunk_bytes[4:0] : 5'h1F, chunk_index == '0 && issue_word == '0};
        issue_word             <= issue_word + 1'b1;
      end

      // Granted fetches return in order. At most two are on their way.
      if (fetch_grant && data_return && flight_count == 2'd1)
        flight_info[0] <= fetch_info;
      else begin
        if (data_return)
          flight_info[0] <= flight_info[1];
        if (fetch_grant)
          flight_info[1'(flight_count - 2'(data_return))] <= fetch_info;
      end
      flight_count <= flight_count + 2'(fetch_grant) - 2'(data_return);

      // RETURNS
      if (ecc_event)
        frame_ecc <= 1'b1;

      free_posted <= free_post;
      held        <= held + {{4{free_posted && !link_return}}, free_posted ^ link_return};
      if (link_return && return_link.last)
        frame_tail <= 1'b1;

      // NEW FRAME
      if (frame_state == F_FETCH) begin
        frame_ecc     <= 1'b0;
        frame_tail    <= 1'b0;
        held          <= '0;
        chunk         <= queue_read_data[STORED_W-2 -: CHUNK_W];
        chunk_index   <= '0;
        chunk_known   <= 1'b0;
        chunk_last    <= 1'b0;
        chunk_refused <= 1'b0;
        next_valid    <= 1'b0;
        next_known    <= 1'b0;
        link_for_next <= 1'b0;
        issue_word    <= '0;
      end
    end

  assign data_pending = 2'(fetch_valid) + flight_count;

  // WORD REGISTERS
  // A returned word lands in the landing register and moves to the output
  // register once that one is empty. Neither register has a data
  // multiplexer in front of it.
  // write_free counts every write up to the cycle before, so the entry on
  // tx_valid now is the only one it misses.
  assign tx_room   = tx_free[9:1] != '0 || (tx_free[0] && !tx_valid);
  assign emit      = word_full && tx_room && (mac_known || !word_head) && !frame_ecc;
  assign word_done = emit && word_entry == word_last_entry;
  // Waiting for the empty register keeps the TX FIFO room out of the move
  // enable of 256 flops. The idle cycle per word leaves 2.2 Gb/s.
  assign move      = land_full && !word_full && !frame_ecc;

  always_ff @(posedge core_clk) begin
    if (land_load)
      land_data <= return_data;
    if (move)
      word_data <= land_data;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      land_full <= 1'b0;
      word_full <= 1'b0;
    end else begin
      // A word fetched open takes its length from the store, any other word
      // from the last link. Either value is 31 when it does not know.
      if (land_load) begin
        land_full       <= 1'b1;
        {land_last_entry, land_last_count} <= flight_info[0][5:1] & return_bytes;
        land_head       <= flight_info[0][0];
      end else if (move || frame_ecc)
        land_full <= 1'b0;

      if (move) begin
        word_full       <= 1'b1;
        word_entry      <= '0;
        word_last_entry <= land_last_entry;
        word_last_count <= land_last_count;
        word_head       <= land_head;
      end else if (word_done || frame_ecc)
        word_full <= 1'b0;
      else if (emit)
        word_entry <= word_entry + 1'b1;
    end

  // REWRITE
  // With m' = m - 0x0100, equation 3 reduces to HC' = HC + 0x0100, or
  // HC + 0x0101 where the ones' complement sum wraps (HC above 0xFEFE). This
  // holds for a TTL of 1 or more, and the engine forwards no frame with a TTL
  // below 2. The results are registered, and entry 6 of word 0 is written at
  // least six cycles after the word reaches the output register.
  logic [7:0]  ttl_new;
  logic [15:0] checksum_old;
  logic [15:0] checksum_new;
  logic        checksum_wraps;
  logic [31:0] entry_stored;
  logic [31:0] entry_header;
  logic [31:0] entry_data;

  // Byte n of a word or entry sits in bits 8n+7:8n, so a 16-bit field in
  // network order has its high byte in the lower bits.
  assign checksum_old   = {word_data[199:192], word_data[207:200]};
  assign checksum_wraps = checksum_old[15:8] == 8'hFF || checksum_old == 16'hFEFF;

  always_ff @(posedge core_clk) begin
    ttl_new      <= word_data[183:176] - 8'd1;
    checksum_new <= checksum_old + {7'd0, 1'b1, 7'd0, checksum_wraps};
  end

  assign entry_stored = word_data[32*word_entry +: 32];

  // Entries 0 to 2 of word 0 carry both addresses and nothing else.
  always_comb begin
    case (word_entry[1:0])
      2'd0:    entry_header = {next_mac[23:16], next_mac[31:24], next_mac[39:32], next_mac[47:40]};
      2'd1:    entry_header = {port_mac[39:32], port_mac[47:40], next_mac[7:0], next_mac[15:8]};
      default: entry_header = {port_mac[7:0], port_mac[15:8], port_mac[23:16], port_mac[31:24]};
    endcase
    entry_data = entry_stored;
    if (word_head && !frame_raw && word_entry == 3'd5)
      entry_data[23:16] = ttl_new;
    if (word_head && !frame_raw && word_entry == 3'd6)
      entry_data[15:0] = {checksum_new[7:0], checksum_new[15:8]};
    if (word_head && !frame_raw && word_entry < 3'd3)
      entry_data = entry_header;
  end

  // TX FIFO WRITES
  // An uncorrectable word stops the data at once. The frame then ends with
  // STATUS_ECC, or leaves nothing in the FIFO if none of it was written.
  assign end_due  = !frame_ended && (frame_ecc || (data_done && !land_full && !word_full));
  assign emit_end = end_due && frame_written && tx_room;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      tx_valid      <= 1'b0;
      frame_written <= 1'b0;
      frame_ended   <= 1'b0;
    end else begin
      tx_valid <= emit || emit_end;
      if (emit) begin
        tx_entry.kind  <= entry_kind_t'(frame_written ? ENTRY_DATA : ENTRY_START);
        tx_entry.count <= word_done ? word_last_count : 2'd3;
        tx_entry.data  <= entry_data;
        frame_written  <= 1'b1;
      end else if (emit_end) begin
        tx_entry.kind  <= ENTRY_END;
        tx_entry.count <= 2'd0;
        tx_entry.data  <= {28'd0, frame_ecc ? STATUS_ECC : link_status};
      end

      if (frame_state == F_FETCH) begin
        frame_written <= 1'b0;
        frame_ended   <= 1'b0;
      end else if (end_due && (emit_end || !frame_written))
        frame_ended <= 1'b1;
    end

  // COUNTERS
  always_ff @(posedge core_clk)
    if (core_reset)
      counter_pulse <= '0;
    else begin
      counter_pulse                       <= '0;
      counter_pulse[CNT_DROP_QUEUE_LIMIT] <= drop;
      counter_pulse[CNT_TX_ECC]           <= ecc_event;
    end

endmodule
