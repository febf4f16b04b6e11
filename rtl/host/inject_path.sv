// Inject ring, descriptor checks and the host writer that copies frames into chunks.
module inject_path
  import router_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset,

  // HOST REGISTERS
  input  logic                     inject_window_write,
  input  logic [9:0]               inject_window_index,
  input  logic [31:0]              inject_window_data,
  input  logic                     inject_descriptor_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]              inject_descriptor,   // bits 11 and 15 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     host_path_reset_seen,
  output logic                     inject_refused,
  output logic [10:0]              inject_room,
  output logic [2:0]               inject_waiting,

  // COUNTERS
  output logic [NUM_PORTS-1:0]     injected,
  output logic [NUM_PORTS-1:0]     inject_refused_port,

  // FREE LIST
  output logic                     host_admit_request,
  output logic [4:0]               host_admit_count,
  input  logic                     host_admit_done,
  input  logic                     host_admit_ok,
  output logic                     host_alloc_valid,
  input  logic                     host_alloc_ready,
  input  logic [CHUNK_W-1:0]       alloc_chunk,

  // CHUNK STORE
  output logic                     host_write_valid,
  input  logic                     host_write_ready,
  output logic [CHUNK_W-1:0]       host_write_chunk,
  output logic                     host_write_word,
  output logic [WORD_W-1:0]        host_write_data,
  output logic                     host_write_partial,
  output logic [4:0]               host_write_bytes,    // bytes less one, with host_write_partial
  input  logic                     host_write_done,
  output logic                     host_link_valid,
  input  logic                     host_link_ready,
  output logic [CHUNK_W-1:0]       host_link_chunk,
  output link_entry_t              host_link_entry,

  // CROSSBAR
  output logic                     host_desc_valid,
  input  logic                     host_desc_ready,
  output descriptor_t              host_desc,
  output logic [PORT_W-1:0]        host_desc_port
);

  localparam int RING_W        = $clog2(INJECT_RING_WORDS);
  localparam int WINDOW_WORDS  = (INJECT_MAX_BYTES + 3) / 4;    // 380
  localparam int FIFO_DEPTH    = 4;
  localparam int FIFO_W        = $clog2(FIFO_DEPTH);

  typedef struct packed {
    logic [RING_W-1:0]  start;
    logic [10:0]        length;     // FCS excluded
    logic [PORT_W-1:0]  port;
    logic               high_class;
  } inject_entry_t;

  // HOST ACCESSES
  // Window writes and descriptors are registered before they act, so the
  // two keep their order and the checks start from flops. A descriptor is
  // decided in the cycle after its write and refused in the one after that.
  logic                window_valid;
  logic [9:0]          window_index;
  logic [31:0]         window_data;
  logic                offered;
  logic [10:0]         offered_length;
  logic [9:0]          offered_words;
  logic [PORT_W-1:0]   offered_port;
  logic                offered_high;
  logic                length_ok;

  always_ff @(posedge core_clk) begin
    window_index   <= inject_window_index;
    window_data    <= inject_window_data;
    offered_length <= inject_descriptor[10:0];
    offered_port   <= inject_descriptor[14:12];
    offered_high   <= inject_descriptor[16];
    offered_words  <= 10'((12'(inject_descriptor[10:0]) + 12'd3) >> 2);
    length_ok      <= inject_descriptor[10:0] >= 11'(INJECT_MIN_BYTES)
                      && inject_descriptor[10:0] <= 11'(INJECT_MAX_BYTES);
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      window_valid <= 1'b0;
      offered      <= 1'b0;
    end else begin
      window_valid <= inject_window_write;
      offered      <= inject_descriptor_write;
    end

  // RING ROOM
  // The room is counted in a register of its own rather than taken from the
  // pointers, which keeps a subtraction out of the descriptor decision.
  logic [RING_W:0]     write_pointer;      // first word of the next frame, with a lap bit
  logic [RING_W:0]     ring_room;          // 0 to 1024
  logic                ring_free;          // the host writer returns its frame's words
  logic [9:0]          ring_words;         // ring words of the frame being copied
  logic                accept;

  assign inject_room = ring_room;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      write_pointer <= '0;
      ring_room     <= (RING_W+1)'(INJECT_RING_WORDS);
    end else begin
      if (accept)
        write_pointer <= write_pointer + (RING_W+1)'(offered_words);
      ring_room <= ring_room + (ring_free ? (RING_W+1)'(ring_words) : '0)
                   - (accept ? (RING_W+1)'(offered_words) : '0);
    end

  // WINDOW WRITES
  // Words go past the write pointer, into ring words no frame holds, so a
  // window write never meets a read of the host writer.
  logic                ring_write;
  logic [RING_W-1:0]   ring_write_address;
  logic                ring_read;
  logic [RING_W-1:0]   ring_read_address;
  logic [31:0]         ring_read_data;

  assign ring_write         = window_valid && window_index < 10'(WINDOW_WORDS)
                              && (RING_W+1)'(window_index) < ring_room;
  assign ring_write_address = write_pointer[RING_W-1:0] + window_index;

  ram_sdp #(
    .WIDTH(32),
    .DEPTH(INJECT_RING_WORDS)
  ) u_ring (
    .clock        (core_clk),
    .write_enable (ring_write),
    .write_address(ring_write_address),
    .write_data   (window_data),
    .read_enable  (ring_read),
    .read_address (ring_read_address),
    .read_data    (ring_read_data)
  );

  // WORD SEQUENCE
  // Each window write of word 0 starts the frame's words again. A descriptor
  // is taken only when the writes since then were words 0, 1, 2 and on in
  // order, up to at least its last word, with none discarded and no
  // descriptor or core reset between, so it never commits stale words of an
  // earlier burst. A descriptor in the same cycle as a window write wins,
  // and the word counts for no frame.
  logic [9:0]          expected_index;     // words written in order
  logic                broken;             // a gap, repeat or discarded word

  always_ff @(posedge core_clk)
    if (core_reset || offered) begin
      expected_index <= '0;
      broken         <= 1'b0;
    end else if (window_valid) begin
      if (ring_write && window_index == '0) begin
        expected_index <= 10'd1;
        broken         <= 1'b0;
      end else if (ring_write && window_index == expected_index)
        expected_index <= expected_index + 1'b1;
      else
        broken <= 1'b1;
    end

  // DESCRIPTOR CHECKS
  logic                fifo_full;
  logic                refuse;

  assign refuse = !length_ok || host_path_reset_seen || (RING_W+1)'(offered_words) > ring_room || fifo_full
                  || broken || offered_words > expected_index;
  assign accept = offered && !refuse;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      inject_refused      <= 1'b0;
      inject_refused_port <= '0;
    end else begin
      inject_refused      <= offered && refuse;
      inject_refused_port <= offered && refuse ? NUM_PORTS'(1) << offered_port : '0;
    end

  // DESCRIPTOR FIFO
  inject_entry_t                  fifo [FIFO_DEPTH];
  logic [FIFO_W-1:0]              fifo_write, fifo_read;
  logic [FIFO_W:0]                fifo_count;
  logic                           pop;
  inject_entry_t                  frame;

  assign fifo_full      = fifo_count == (FIFO_W+1)'(FIFO_DEPTH);
  assign inject_waiting = fifo_count;

  always_ff @(posedge core_clk)
    if (accept)
      fifo[fifo_write] <= {write_pointer[RING_W-1:0], offered_length, offered_port, offered_high};

  always_ff @(posedge core_clk)
    if (core_reset) begin
      fifo_write    <= '0;
      fifo_read     <= '0;
      fifo_count    <= '0;
    end else begin
      if (accept)
        fifo_write <= fifo_write + 1'b1;
      if (pop)
        fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + (FIFO_W+1)'(accept) - (FIFO_W+1)'(pop);
    end

  // HOST WRITER
  // Each word waits for its done before the writer goes on. The host writer
  // has no pointer-table entry, so the scoreboard holds no read of its chain,
  // and the descriptor must follow the last word and link into the store.
  typedef enum logic [3:0] {
    H_IDLE,
    H_ADMIT,        // admission of the frame's chunks, retried while refused
    H_ALLOC,        // next chunk
    H_LINK_NEXT,    // link from the chunk before to the new one
    H_GATHER,       // eight ring reads into the word register
    H_WRITE,        // buffer word until host_write_ready
    H_WRITTEN,      // until host_write_done
    H_LINK_LAST,
    H_DESCRIPTOR
  } host_state_t;

  host_state_t         state, state_next;
  logic [CHUNK_W-1:0]  head_chunk;
  logic [CHUNK_W-1:0]  chunk;              // chunk being written
  logic [CHUNK_W-1:0]  new_chunk;
  logic [5:0]          word_index;         // buffer word of the frame
  logic [5:0]          last_word;          // index of the frame's last buffer word
  logic [3:0]          lane;               // next ring read of the word
  logic                lane_valid;         // the read of lane still holds frame bytes
  logic                capture;            // a ring word returns this cycle
  logic [2:0]          capture_lane;
  logic [10:0]         lane_first_byte;    // frame byte of lane
  logic [10:0]         capture_first_byte;
  logic [31:0]         lane_data;

  // The chain holds the frame and four zero bytes for the FCS, which the
  // TX MAC writes over.
  logic [11:0]         chain_bytes;

  assign chain_bytes = 12'(frame.length) + 12'd4;
  assign pop         = state == H_IDLE && fifo_count != '0;

  assign lane_first_byte   = 11'({word_index, lane[2:0], 2'b00});
  assign lane_valid        = lane_first_byte < frame.length;
  assign ring_read         = state == H_GATHER && !lane[3] && lane_valid;
  assign ring_read_address = frame.start + RING_W'({word_index, lane[2:0]});

  always_comb begin
    state_next = state;
    case (state)
      H_IDLE:
        if (pop)
          state_next = H_ADMIT;
      H_ADMIT:
        if (host_admit_done && host_admit_ok)
          state_next = H_ALLOC;
      H_ALLOC:
        if (host_alloc_ready && word_index == '0)
          state_next = H_GATHER;
        else if (host_alloc_ready)
          state_next = H_LINK_NEXT;
      H_LINK_NEXT:
        if (host_link_ready)
          state_next = H_GATHER;
      H_GATHER:
        if (lane[3])
          state_next = H_WRITE;
      H_WRITE:
        if (host_write_ready)
          state_next = H_WRITTEN;
      H_WRITTEN:
        if (host_write_done && word_index == last_word)
          state_next = H_LINK_LAST;
        else if (host_write_done && word_index[0])
          state_next = H_ALLOC;
        else if (host_write_done)
          state_next = H_GATHER;
      H_LINK_LAST:
        if (host_link_ready)
          state_next = H_DESCRIPTOR;
      H_DESCRIPTOR:
        if (host_desc_ready)
          state_next = H_IDLE;
      default:
        state_next = H_IDLE;
    endcase
  end

  // The request outputs come straight from flops, set with the state they
  // belong to.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      state              <= H_IDLE;
      host_admit_request <= 1'b0;
      host_alloc_valid   <= 1'b0;
      host_write_valid   <= 1'b0;
      host_link_valid    <= 1'b0;
      host_desc_valid    <= 1'b0;
      injected           <= '0;
    end else begin
      state              <= state_next;
      host_admit_request <= state_next == H_ADMIT;
      host_alloc_valid   <= state_next == H_ALLOC;
      host_write_valid   <= state_next == H_WRITE;
      host_link_valid    <= state_next == H_LINK_NEXT || state_next == H_LINK_LAST;
      host_desc_valid    <= state_next == H_DESCRIPTOR;
      injected           <= host_desc_valid && host_desc_ready ? NUM_PORTS'(1) << frame.port : '0;
    end

  // FRAME AND CHAIN
  always_ff @(posedge core_clk) begin
    if (pop) begin
      frame <= fifo[fifo_read];
      word_index <= '0;
    end
    if (state == H_ADMIT) begin
      last_word  <= 6'((chain_bytes - 12'd1) >> 5);
      ring_words <= 10'((12'(frame.length) + 12'd3) >> 2);
    end

    if (state == H_ALLOC && host_alloc_ready) begin
      new_chunk <= alloc_chunk;
      if (word_index == '0) begin
        head_chunk <= alloc_chunk;
        chunk      <= alloc_chunk;
      end
    end
    if (state == H_LINK_NEXT && host_link_ready)
      chunk <= new_chunk;
    if (state == H_WRITTEN && host_write_done)
      word_index <= word_index + 1'b1;
  end

  assign host_admit_count = 5'((chain_bytes + 12'd63) >> 6);
  assign ring_free        = state == H_LINK_LAST && host_link_ready;

  // WORD GATHER
  // Ring word byte 0 sits in bits 31:24 and buffer word byte 0 in bits 7:0,
  // so each ring word is byte-swapped into its lane. Bytes past the frame,
  // the FCS place among them, are zero.
  always_comb begin
    lane_data = {ring_read_data[7:0], ring_read_data[15:8], ring_read_data[23:16], ring_read_data[31:24]};
    for (int b = 0; b < 4; b++)
      if (capture_first_byte + 11'(b) >= frame.length)
        lane_data[8*b +: 8] = 8'd0;
  end

  always_ff @(posedge core_clk) begin
    capture            <= ring_read;
    capture_lane       <= lane[2:0];
    capture_first_byte <= lane_first_byte;
    if (state != H_GATHER)
      lane <= '0;
    else if (!lane[3])
      lane <= lane + 1'b1;

    if (state != H_GATHER && state_next == H_GATHER)
      host_write_data <= '0;
    else if (capture)
      host_write_data[32*capture_lane +: 32] <= lane_data;
  end

  // STORE REQUESTS
  assign host_write_chunk   = chunk;
  assign host_write_word    = word_index[0];
  assign host_write_partial = word_index == last_word && chain_bytes[4:0] != 5'd0;
  assign host_write_bytes   = 5'(chain_bytes - 12'd1);

  assign host_link_chunk = chunk;
  assign host_link_entry = state == H_LINK_LAST ? link_last(STATUS_GOOD, 6'(chain_bytes - 12'd1))
                                                : link_next(new_chunk);

  // DESCRIPTOR
  always_comb begin
    host_desc            = '0;
    host_desc.raw        = 1'b1;
    host_desc.head       = head_chunk;
    host_desc.high_class = frame.high_class;
  end

  assign host_desc_port = frame.port;

endmodule
