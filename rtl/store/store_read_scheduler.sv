// Read eligibility pipeline and the data and link read arbiters.
module store_read_scheduler
  import router_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  // READERS
  input  logic [NUM_READERS-1:0]                read_valid,
  input  logic [NUM_READERS-1:0]                read_link,
  input  logic [NUM_READERS-1:0]                read_open,
  input  logic [NUM_READERS-1:0]                read_first,
  input  logic [NUM_READERS-1:0][CHUNK_W-1:0]   read_chunk,
  input  logic [NUM_READERS-1:0]                read_word,
  output logic [NUM_READERS-1:0]                read_grant,
  output logic [NUM_READERS-1:0]                read_closed,

  // FETCHES, data reads of the egress readers beside their read requests
  input  logic [NUM_PORTS-1:0]                  fetch_valid,
  input  logic [NUM_PORTS-1:0]                  fetch_open,
  input  logic [NUM_PORTS-1:0]                  fetch_first,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     fetch_chunk,
  input  logic [NUM_PORTS-1:0]                  fetch_word,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]      fetch_ingress,   // writer of the frame
  output logic [NUM_PORTS-1:0]                  fetch_grant,
  output logic [NUM_PORTS-1:0]                  fetch_closed,

  // SECOND DRAIN READER, links only
  input  logic                                  drain_valid,
  input  logic [CHUNK_W-1:0]                    drain_chunk,
  output logic                                  drain_grant,

  // POINTER TABLE
  input  logic [NUM_PORTS-1:0]                  pointer_valid,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     pointer_chunk,
  input  logic [NUM_PORTS-1:0][1:0]             pointer_committed,
  input  logic [NUM_PORTS-1:0][4:0]             pointer_bytes,  // newest committed word, bytes less one
  input  logic [NUM_PORTS-1:0]                  pointer_pass,   // the current chunk is passed, pointer not yet moved
  input  logic [NUM_PORTS-1:0]                  closing_valid,  // last link of the chunk still to write
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     closing_chunk,

  // BUFFER WORD ACCEPTED NOW, written in the RAM two cycles later
  input  logic                                  accepted_valid,
  input  logic [WADDR_W-1:0]                    accepted_address,

  // READS, in the cycle after read_grant
  output logic                                  data_read_enable,
  output logic [WADDR_W-1:0]                    data_read_address,
  output logic [2:0]                            data_read_rows,   // buffer row of the address, one-hot
  output logic [NUM_READERS-1:0]                data_reader,
  output logic [4:0]                            data_read_bytes,  // 31 unless a committed partial word
  output logic                                  link_read_enable,
  output logic [CHUNK_W-1:0]                    link_read_chunk,
  output logic [NUM_READERS-1:0]                link_reader,
  output logic                                  drain_reader
);

  localparam int R = NUM_READERS;
  localparam int W = NUM_PORTS;

  logic [R-1:0] decided;     // granted or closed in this cycle

  // CAPTURE STAGE
  // A request is still on the inputs in the cycle of its answer, so the
  // capture skips that cycle.
  logic [R-1:0]              capture_valid;
  logic [R-1:0]              capture_link;
  logic [R-1:0]              capture_open;
  logic [R-1:0]              capture_first;
  logic [R-1:0][CHUNK_W-1:0] capture_chunk;
  logic [R-1:0]              capture_word;
  logic [W-1:0]              snapshot_valid;
  logic [R*W-1:0]            capture_match;     // bit r * W + w: request chunk equal to writer w's snapshot chunk
  logic [W-1:0]              snapshot_first;    // word 0 committed and full
  logic [W-1:0]              snapshot_second;   // word 1 committed and full

  always_ff @(posedge core_clk) begin
    capture_link       <= read_link;
    capture_open       <= read_open;
    capture_first      <= read_first;
    capture_chunk      <= read_chunk;
    capture_word       <= read_word;
  end

  // The chunk of each request is compared with every writer's pointer on
  // the inputs, beside the capture, against the pointers that the snapshot
  // takes in the same cycle. The compare stage then only combines
  // registered matches, which takes the 12-bit compares off its loop.
  // The matches are one flat vector because Icarus takes no variable index
  // into a two-dimensional packed array.
  always_ff @(posedge core_clk)
    for (int r = 0; r < R; r++)
      for (int w = 0; w < W; w++)
        capture_match[r*W + w] <= read_chunk[r] == pointer_chunk[w];

  // The read request has no byte count, so an open data read on it takes
  // full words only. A partial word waits there for the last link.
  for (genvar w = 0; w < W; w++) begin : snapshots
    logic whole;
    assign whole = pointer_bytes[w] == 5'd31;

    always_ff @(posedge core_clk) begin
      snapshot_first[w]  <= pointer_committed[w][1] || (pointer_committed[w][0] && whole);
      snapshot_second[w] <= pointer_committed[w][1] && whole;
    end
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      capture_valid  <= '0;
      snapshot_valid <= '0;
    end else begin
      capture_valid  <= read_valid & ~decided;
      snapshot_valid <= pointer_valid;
    end

  // CLOSING CHUNKS
  // A link read of a closing chunk is held like one of a current chunk. The
  // compare is made on the request inputs beside the capture, against the
  // closing chunks of the same cycle as the snapshot, so that it adds one
  // input and no compare to the compare stage. An egress reader reads only
  // the chain of its frame, so it is compared with the closing chunk of that
  // frame's writer alone, as its fetches are. The drain is compared with all.
  logic [R-1:0] capture_closing;
  logic         drain_capture_closing;

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < W; r++)
      capture_closing[r] <= closing_valid[fetch_ingress[r]] && closing_chunk[fetch_ingress[r]] == read_chunk[r];
    for (int r = W; r < R; r++) begin
      logic hit;
      hit = 1'b0;
      for (int w = 0; w < W; w++)
        hit = hit | (closing_valid[w] && closing_chunk[w] == read_chunk[r]);
      capture_closing[r] <= hit;
    end
  end

  always_ff @(posedge core_clk) begin
    logic hit;
    hit = 1'b0;
    for (int w = 0; w < W; w++)
      hit = hit | (closing_valid[w] && closing_chunk[w] == drain_chunk);
    drain_capture_closing <= hit;
  end

  // PASSED CHUNKS
  // The last PASSED chunks each writer closed, newest first, with the words
  // they had committed when the chunk left the pointer: at its link write,
  // or at the writer's next start for a closing chunk, whose words are all
  // committed by then. An entry appears in the cycle after that, a cycle
  // before the snapshot stops showing the chunk current.
  // A chunk that is closed again clears its older entry, so the list holds
  // each chunk once. The older entry belongs to an earlier use of the chunk,
  // and no fetch of that use is left on the store once the chunk is freed.
  localparam int PASSED = 3;

  logic [W-1:0][PASSED-1:0]              passed_valid;
  logic [W-1:0][PASSED-1:0][CHUNK_W-1:0] passed_chunk;
  logic [W-1:0][PASSED-1:0][1:0]         passed_committed;
  logic [W-1:0][PASSED-1:0][4:0]         passed_bytes;

  for (genvar w = 0; w < W; w++) begin : passed_lists
    logic [PASSED-2:0] kept;

    for (genvar k = 0; k < PASSED - 1; k++) begin : older
      assign kept[k] = passed_valid[w][k] && passed_chunk[w][k] != pointer_chunk[w];
    end

    always_ff @(posedge core_clk)
      if (pointer_pass[w]) begin
        passed_chunk[w]     <= {passed_chunk[w][PASSED-2:0], pointer_chunk[w]};
        passed_committed[w] <= {passed_committed[w][PASSED-2:0], pointer_committed[w]};
        passed_bytes[w]     <= {passed_bytes[w][PASSED-2:0], pointer_bytes[w]};
      end

    always_ff @(posedge core_clk)
      if (core_reset)
        passed_valid[w] <= '0;
      else if (pointer_pass[w])
        passed_valid[w] <= {kept, 1'b1};
  end

  // FETCH CAPTURE STAGE
  // Only the egress readers fetch, readers 0 to W - 1. A fetch names a chunk
  // of its own writer's frame, so only that writer's pointer and passed
  // chunks are captured with it. The pointers of the capture cycle are those
  // that the snapshot takes, and a chunk enters the passed list in the cycle
  // that its pointer moves on.
  logic [W-1:0]                          fetch_decided;
  logic [W-1:0]                          fetch_capture_valid;
  logic [W-1:0]                          fetch_capture_open;
  logic [W-1:0]                          fetch_capture_first;
  logic [W-1:0][CHUNK_W-1:0]             fetch_capture_chunk;
  logic [W-1:0]                          fetch_capture_word;
  logic [W-1:0]                          fetch_pointer_valid;
  logic [W-1:0][CHUNK_W-1:0]             fetch_pointer_chunk;
  logic [W-1:0][1:0]                     fetch_pointer_committed;
  logic [W-1:0][4:0]                     fetch_pointer_bytes;
  logic [W-1:0][PASSED-1:0]              fetch_passed_valid;
  logic [W-1:0][PASSED-1:0][CHUNK_W-1:0] fetch_passed_chunk;
  logic [W-1:0][PASSED-1:0][1:0]         fetch_passed_committed;
  logic [W-1:0][PASSED-1:0][4:0]         fetch_passed_bytes;

  always_ff @(posedge core_clk) begin
    fetch_capture_open    <= fetch_open;
    fetch_capture_first   <= fetch_first;
    fetch_capture_chunk   <= fetch_chunk;
    fetch_capture_word    <= fetch_word;
  end

  for (genvar r = 0; r < W; r++) begin : fetch_writers
    always_ff @(posedge core_clk) begin
      fetch_pointer_valid[r]     <= pointer_valid[fetch_ingress[r]];
      fetch_pointer_chunk[r]     <= pointer_chunk[fetch_ingress[r]];
      fetch_pointer_committed[r] <= pointer_committed[fetch_ingress[r]];
      fetch_pointer_bytes[r]     <= pointer_bytes[fetch_ingress[r]];
      fetch_passed_valid[r]      <= passed_valid[fetch_ingress[r]];
      fetch_passed_chunk[r]      <= passed_chunk[fetch_ingress[r]];
      fetch_passed_committed[r]  <= passed_committed[fetch_ingress[r]];
      fetch_passed_bytes[r]      <= passed_bytes[fetch_ingress[r]];
    end
  end

  always_ff @(posedge core_clk)
    if (core_reset)
      fetch_capture_valid <= '0;
    else
      fetch_capture_valid <= fetch_valid & ~fetch_decided;

  // COMPARE STAGE
  logic [R-1:0] current;
  logic [R-1:0] committed;   // the word is committed in a current chunk
  logic [R-1:0] guarded;     // the word is written in the RAM in the cycle it would be read

  always_comb
    for (int r = 0; r < R; r++) begin
      current[r]   = 1'b0;
      committed[r] = 1'b0;
      for (int w = 0; w < W; w++)
        if (snapshot_valid[w] && capture_match[r*W + w]) begin
          current[r]   = 1'b1;
          committed[r] = committed[r] | (capture_word[r] ? snapshot_second[w] : snapshot_first[w]);
        end
      guarded[r] = accepted_valid && accepted_address == {capture_chunk[r], capture_word[r]};
    end

  logic [R-1:0]              data_eligible;
  logic [R-1:0]              first_eligible;
  logic [R-1:0]              link_eligible;
  logic [R-1:0]              closed;
  logic [R-1:0][CHUNK_W-1:0] compare_chunk;

  always_ff @(posedge core_clk) begin
    compare_chunk <= capture_chunk;
  end

  // Reader R - 1 is shared by the drain and the punt follower, and its
  // request inputs can change owner in the cycle of a grant. Its link
  // address is therefore taken from a register of the granted request, a
  // stage behind compare_chunk, which by then holds the next request.
  logic [CHUNK_W-1:0] granted_chunk;

  always_ff @(posedge core_clk)
    granted_chunk <= compare_chunk[R-1];

  always_ff @(posedge core_clk)
    if (core_reset) begin
      data_eligible  <= '0;
      first_eligible <= '0;
      link_eligible  <= '0;
      closed         <= '0;
    end else
      for (int r = 0; r < R; r++) begin
        logic live;
        logic data;
        live              = capture_valid[r] && !decided[r];
        data              = live && !capture_link[r] && !guarded[r]
                            && (!capture_open[r] || committed[r]);
        data_eligible[r]  <= data;
        first_eligible[r] <= data && capture_first[r];
        link_eligible[r]  <= live && capture_link[r] && !current[r] && !capture_closing[r];
        closed[r]         <= live && !capture_link[r] && capture_open[r] && !current[r];
      end

  // FETCH COMPARE STAGE
  // A chunk that is no current chunk is judged on its newest close among the
  // chunks its writer passed. The reader holds the chunk until its last data
  // read has returned, so it cannot have been closed again since.
  logic [W-1:0]              fetch_current;
  logic [W-1:0]              fetch_committed;
  logic [W-1:0]              fetch_settled;     // passed with the word committed
  logic [W-1:0]              fetch_guarded;
  logic [W-1:0]              fetch_found;       // word seen committed, held until decided
  logic [W-1:0][4:0]         fetch_seen_bytes;  // its bytes less one, as judged
  logic [W-1:0][4:0]         fetch_bytes;       // held with fetch_found
  logic [W-1:0]              fetch_eligible;
  logic [W-1:0]              fetch_first_eligible;
  logic [W-1:0]              fetch_closing;
  logic [R-1:0]              fetch_request;     // fetch_eligible of every reader
  logic [R-1:0]              fetch_high;

  // The byte count of a chunk belongs to its newest committed word. Word 0
  // of a chunk whose word 1 is committed is full.
  for (genvar r = 0; r < W; r++) begin : fetch_compares
    logic [PASSED-1:0]      hit;
    logic [PASSED-1:0]      full;
    logic [PASSED-1:0][4:0] passed_count;
    logic [4:0]             current_count;
    logic [4:0]             settled_count;

    for (genvar k = 0; k < PASSED; k++) begin : passed_entries
      assign hit[k]  = fetch_passed_valid[r][k] && fetch_passed_chunk[r][k] == fetch_capture_chunk[r];
      assign full[k] = fetch_capture_word[r] ? fetch_passed_committed[r][k][1] : |fetch_passed_committed[r][k];
      assign passed_count[k] = fetch_capture_word[r] || !fetch_passed_committed[r][k][1]
                               ? fetch_passed_bytes[r][k] : 5'd31;
    end

    assign current_count = fetch_capture_word[r] || !fetch_pointer_committed[r][1] ? fetch_pointer_bytes[r] : 5'd31;

    always_comb begin
      fetch_current[r]   = fetch_pointer_valid[r] && fetch_pointer_chunk[r] == fetch_capture_chunk[r];
      fetch_committed[r] = fetch_capture_word[r] ? fetch_pointer_committed[r][1] : |fetch_pointer_committed[r];
      fetch_settled[r]   = 1'b0;
      settled_count      = 5'd31;
      for (int k = PASSED - 1; k >= 0; k--)
        if (hit[k]) begin
          fetch_settled[r] = full[k];
          settled_count    = passed_count[k];
        end
      fetch_guarded[r]    = accepted_valid && accepted_address == {fetch_capture_chunk[r], fetch_capture_word[r]};
      fetch_seen_bytes[r] = !fetch_capture_open[r] ? 5'd31 : fetch_current[r] ? current_count : settled_count;
    end
  end

  // A word once seen committed stays committed until it is granted: it is
  // written once, and its reader frees no chunk with a fetch on the store.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      fetch_found          <= '0;
      fetch_eligible       <= '0;
      fetch_first_eligible <= '0;
      fetch_closing        <= '0;
    end else
      for (int r = 0; r < W; r++) begin
        logic live;
        logic ready;
        live                    = fetch_capture_valid[r] && !fetch_decided[r];
        ready                   = live && (!fetch_capture_open[r] || fetch_found[r]
                                           || (fetch_current[r] ? fetch_committed[r] : fetch_settled[r]));
        fetch_found[r]          <= ready;
        fetch_eligible[r]       <= ready && !fetch_guarded[r];
        fetch_first_eligible[r] <= ready && !fetch_guarded[r] && fetch_capture_first[r];
        fetch_closing[r]        <= live && fetch_capture_open[r] && !fetch_found[r] && !fetch_current[r]
                                   && !fetch_settled[r];
      end

  always_ff @(posedge core_clk)
    for (int r = 0; r < W; r++)
      if (!fetch_found[r])
        fetch_bytes[r] <= fetch_seen_bytes[r];

  // SECOND DRAIN READER
  // Its link requests go through the same capture and compare as those of
  // reader 8, against the same pointer snapshot.
  logic               drain_decided;
  logic               drain_capture_valid;
  logic [CHUNK_W-1:0] drain_capture_chunk;
  logic               drain_current;
  logic               drain_eligible;
  logic [CHUNK_W-1:0] drain_compare_chunk;
  logic [W-1:0]       drain_capture_match;

  always_ff @(posedge core_clk) begin
    drain_capture_chunk <= drain_chunk;
    drain_compare_chunk <= drain_capture_chunk;
    for (int w = 0; w < W; w++)
      drain_capture_match[w] <= drain_chunk == pointer_chunk[w];
  end

  assign drain_current = (snapshot_valid & drain_capture_match) != '0;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      drain_capture_valid <= 1'b0;
      drain_eligible      <= 1'b0;
    end else begin
      drain_capture_valid <= drain_valid && !drain_decided;
      drain_eligible      <= drain_capture_valid && !drain_decided && !drain_current && !drain_capture_closing;
    end

  // GRANT STAGE
  logic [R-1:0]         data_grant;
  logic [R-1:0]         link_grant;
  logic [R-1:0]         word_grant;    // a data read of either request

  assign fetch_request = R'(fetch_eligible);
  assign fetch_high    = R'(fetch_first_eligible);

  // A reader has at most one data read on the store, on one of its two
  // requests, so one arbiter serves both.
  store_round_robin #(
    .N (R)
  ) data_arbiter (
    .clock   (core_clk),
    .reset   (core_reset),
    .request (data_eligible | fetch_request),
    .high    (first_eligible | fetch_high),
    .grant   (word_grant)
  );

  assign data_grant    = word_grant & ~fetch_request;
  assign fetch_decided = (word_grant[W-1:0] & fetch_eligible) | fetch_closing;
  assign fetch_grant   = word_grant[W-1:0] & fetch_eligible & {W{!core_reset}};
  assign fetch_closed  = fetch_closing & {W{!core_reset}};

  // Both drain readers share the drain's place in the link round robin, so
  // an egress link read still waits for at most eight others. When the
  // place wins, the drain reader not served last goes first.
  logic [R-1:0] link_request;
  logic [R-1:0] link_winner;
  logic         drain_place;
  logic         drain_second_turn;
  logic         drain_take_second;

  assign drain_place       = link_eligible[R-1] || drain_eligible;
  assign link_request      = {drain_place, link_eligible[R-2:0]};
  assign drain_take_second = drain_eligible && (drain_second_turn || !link_eligible[R-1]);

  store_round_robin #(
    .N (R)
  ) link_arbiter (
    .clock   (core_clk),
    .reset   (core_reset),
    .request (link_request),
    .high    ('0),
    .grant   (link_winner)
  );

  assign link_grant    = {link_winner[R-1] && !drain_take_second, link_winner[R-2:0]};
  assign drain_decided = link_winner[R-1] && drain_take_second;

  always_ff @(posedge core_clk)
    if (core_reset)
      drain_second_turn <= 1'b0;
    else if (link_winner[R-1])
      drain_second_turn <= !drain_take_second;

  assign drain_grant = drain_decided && !core_reset;

  assign decided     = data_grant | link_grant | closed;
  assign read_grant  = (data_grant | link_grant) & {R{!core_reset}};
  assign read_closed = closed & {R{!core_reset}};

  // RAM READS
  // The data address reaches all 96 blocks, so its multiplexer is split:
  // pairs of readers are combined after the grant and registered, and only
  // the OR of the pairs is left in front of the RAMs. The link address
  // multiplexer follows the registered grant in the cycle of the RAM read,
  // when the compare stage still holds the granted request of a reader that
  // is not shared.
  localparam int PAIRS = (R + 1) / 2;

  logic [2*PAIRS-1:0]              paired_grant;
  logic [2*PAIRS-1:0][WADDR_W-1:0] paired_address;
  logic [PAIRS-1:0][WADDR_W-1:0]   pair_address;
  logic [PAIRS-1:0][2:0]           pair_rows;

  // The address of each reader's data read is chosen a stage early. A
  // reader with a fetch in the compare stage has no data read on its read
  // request, so a grant of its data read is the fetch's.
  logic [R-1:0][WADDR_W-1:0] data_address;
  logic [R-1:0][2:0]         data_row;

  always_ff @(posedge core_clk)
    for (int r = 0; r < R; r++) begin
      logic [CHUNK_W-1:0] chunk;
      chunk = r < W && fetch_capture_valid[r] ? fetch_capture_chunk[r] : capture_chunk[r];
      data_address[r] <= {chunk, r < W && fetch_capture_valid[r] ? fetch_capture_word[r] : capture_word[r]};
      data_row[r]     <= 3'b001 << chunk[CHUNK_W-1 -: 2];
    end

  always_comb begin
    paired_grant   = (2 * PAIRS)'(word_grant);
    paired_address = '0;
    for (int r = 0; r < R; r++)
      paired_address[r] = data_address[r];
  end

  always_ff @(posedge core_clk)
    for (int p = 0; p < PAIRS; p++)
    begin
      pair_address[p] <= (paired_grant[2*p] ? paired_address[2*p] : '0)
                       | (paired_grant[2*p+1] ? paired_address[2*p+1] : '0);
      pair_rows[p]    <= (paired_grant[2*p] ? data_row[2*p] : '0)
                       | (2*p+1 < R && paired_grant[2*p+1] ? data_row[(2*p+1) % R] : '0);
    end

  // BYTE COUNT OF THE GRANTED WORD
  // The granted fetch is registered and its count selected in the cycle of
  // the RAM read. fetch_bytes still holds it then, because it is reloaded
  // only after fetch_found has dropped with the grant.
  logic [W-1:0] fetch_granted;

  always_ff @(posedge core_clk)
    if (core_reset)
      fetch_granted <= '0;
    else
      fetch_granted <= word_grant[W-1:0] & fetch_eligible;

  always_comb begin
    data_read_bytes = 5'd31;
    for (int r = 0; r < W; r++)
      if (fetch_granted[r])
        data_read_bytes = data_read_bytes & fetch_bytes[r];
  end

  always_comb begin
    data_read_address = '0;
    data_read_rows    = '0;
    link_read_chunk   = '0;
    for (int p = 0; p < PAIRS; p++) begin
      data_read_address = data_read_address | pair_address[p];
      data_read_rows    = data_read_rows | pair_rows[p];
    end
    for (int r = 0; r < R - 1; r++)
      if (link_reader[r])
        link_read_chunk = link_read_chunk | compare_chunk[r];
    if (link_reader[R-1])
      link_read_chunk = link_read_chunk | granted_chunk;
    if (drain_reader)
      link_read_chunk = link_read_chunk | drain_compare_chunk;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      data_read_enable <= 1'b0;
      data_reader      <= '0;
      link_read_enable <= 1'b0;
      link_reader      <= '0;
      drain_reader     <= 1'b0;
    end else begin
      data_read_enable <= |word_grant;
      data_reader      <= word_grant;
      link_read_enable <= |link_winner;
      link_reader      <= link_grant;
      drain_reader     <= drain_decided;
    end

endmodule
