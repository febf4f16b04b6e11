// Punt follower, punt ring and the host's window onto its oldest frame.
module punt_ring
  import router_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,

  // PUNT QUEUE
  input  logic                  queue_valid,
  input  logic [CHUNK_W-1:0]    queue_head,
  input  logic [PORT_W-1:0]     queue_port,
  input  punt_reason_t          queue_reason,
  output logic                  queue_pop,

  // RING-FULL DROPS
  input  logic                  drop_allowed,
  output logic                  drop_valid,
  output logic [CHUNK_W-1:0]    drop_head,
  output logic [PORT_W-1:0]     drop_port,

  // FRAME EVENTS, per ingress port
  output logic [NUM_PORTS-1:0]  frame_punted,
  output logic [NUM_PORTS-1:0]  frame_withdrawn,
  input  logic                  finish_allowed,
  output logic                  frame_done,
  output punt_reason_t          frame_done_reason,
  output logic [6:0]            frame_done_lines,

  // HOST WINDOW
  input  logic                  punt_window_read,
  input  logic [8:0]            punt_window_index,
  output logic                  punt_window_valid,
  output logic [31:0]           punt_window_data,
  input  logic                  punt_release,
  output logic [31:0]           punt_head,
  output logic                  punt_available,

  // FREES
  output logic                  punt_free_valid,
  input  logic                  punt_free_ready,
  output logic [CHUNK_W-1:0]    punt_free_chunk,

  // CHUNK STORE
  output logic                  punt_read_valid,
  output logic                  punt_read_link,
  output logic [CHUNK_W-1:0]    punt_read_chunk,
  output logic                  punt_read_word,
  input  logic                  punt_read_grant,
  input  logic                  punt_return_data_valid,
  input  logic                  punt_return_link_valid,
  input  logic [WORD_W-1:0]     return_data,
  input  logic [4:0]            return_bytes,
  input  link_entry_t           return_link,
  input  logic                  return_ecc_fail
);

  localparam int LINE_W       = 128;
  localparam int LINE_BYTES   = LINE_W / 8;
  localparam int RING_W       = $clog2(PUNT_RING_LINES);
  localparam int MAX_CHUNKS   = RESERVE_CHUNKS;
  localparam int RECORD_LINES = 1 + (MAX_FRAME_BYTES + LINE_BYTES - 1) / LINE_BYTES;   // 97

  // Closed reads of place 8 always return 31 here. The length comes from
  // the last link.
  logic unused_return_bytes;
  assign unused_return_bytes = ^return_bytes;

  // RING RAM
  logic                  ring_write;
  logic [RING_W-1:0]     ring_write_address;
  logic [LINE_W-1:0]     ring_write_line;
  logic                  ring_read;
  logic [RING_W-1:0]     ring_read_address;
  logic [LINE_W-1:0]     ring_read_line;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    ram_sdp #(.WIDTH(32), .DEPTH(PUNT_RING_LINES)) block (
      .clock         (core_clk),
      .write_enable  (ring_write),
      .write_address (ring_write_address),
      .write_data    (ring_write_line[32*lane +: 32]),
      .read_enable   (ring_read),
      .read_address  (ring_read_address),
      .read_data     (ring_read_line[32*lane +: 32])
    );
  end

  // RING STATE
  // used counts the lines of visible frames. A copy starts only with room
  // for a whole record past them, so its writes never reach a line that the
  // host side reads. Any other copy than ARP also leaves a record's room
  // for ARP, so that ARP still reaches the host while long frames wait.
  logic [RING_W-1:0] write_pointer;     // next record
  logic [RING_W-1:0] read_pointer;      // oldest visible record
  logic [RING_W:0]   used;
  logic [7:0]        visible;
  logic              room;

  assign room = queue_reason == PUNT_ARP ? used <= (RING_W+1)'(PUNT_RING_LINES - RECORD_LINES)
                                         : used <= (RING_W+1)'(PUNT_RING_LINES - 2 * RECORD_LINES);

  // FOLLOWER
  typedef enum logic [2:0] {
    F_IDLE,
    F_LINK,        // link read held on the store
    F_LINK_WAIT,
    F_WORD,        // data read held on the store
    F_DATA_WAIT,
    F_FREE,
    F_FINISH
  } follower_state_t;

  follower_state_t    state;
  logic [CHUNK_W-1:0] chunk;
  logic [4:0]         chunk_index;
  logic               read_word;
  logic               last_word;          // the data read of read_word is the chunk's last
  logic               last_chunk;
  logic               spoiled;            // bad status, uncorrectable word or overlong chain
  logic [CHUNK_W-1:0] next_chunk;
  logic [5:0]         last_bytes;         // bytes in the last chunk less one
  logic [1:0]         outstanding;        // data reads granted, not yet returned
  logic [RING_W-1:0]  frame_start;
  logic [PORT_W-1:0]  frame_port;
  punt_reason_t       frame_reason;
  logic [10:0]        frame_length;
  logic [6:0]         frame_record;       // header and data lines
  logic               commit;
  logic               withdraw;

  // line writer
  logic               line_pending;       // second half of a returned word still to write
  logic               return_half;        // word of the next data return
  logic [LINE_W-1:0]  line_second;
  logic [6:0]         line_index;

  // The length and record size settle at the last link and are taken a
  // cycle later, at the finish, from registers.
  always_ff @(posedge core_clk) begin
    frame_length <= {chunk_index, 6'd0} + 11'(last_bytes) + 11'd1;
    frame_record <= {chunk_index, 2'b00} + 7'((7'(last_bytes) + 7'd16) >> 4) + 7'd1;
  end

  assign queue_pop  = state == F_IDLE && queue_valid && (room || drop_allowed);
  assign drop_valid = state == F_IDLE && queue_valid && !room && drop_allowed;
  assign drop_head  = queue_head;
  assign drop_port  = queue_port;
  assign frame_done        = state == F_FINISH && finish_allowed;
  assign frame_done_reason = frame_reason;
  assign frame_done_lines  = spoiled ? 7'd0 : frame_record;
  assign commit            = frame_done && !spoiled;
  assign withdraw          = frame_done && spoiled;

  assign punt_read_valid = (state == F_LINK || state == F_WORD) && !core_reset;
  assign punt_read_link  = state == F_LINK;
  assign punt_read_chunk = chunk;
  assign punt_read_word  = read_word;
  assign punt_free_valid = state == F_FREE && !core_reset;
  assign punt_free_chunk = chunk;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      state       <= F_IDLE;
      outstanding <= '0;
      spoiled     <= 1'b0;
    end else begin
      case (state)
        F_IDLE:
          if (queue_valid && room) begin
            state        <= F_LINK;
            chunk        <= queue_head;
            chunk_index  <= '0;
            frame_start  <= write_pointer;
            frame_port   <= queue_port;
            frame_reason <= queue_reason;
            spoiled      <= 1'b0;
          end

        F_LINK:
          if (punt_read_grant)
            state <= F_LINK_WAIT;

        // A chunk past the record's room is followed and freed, never copied.
        F_LINK_WAIT:
          if (punt_return_link_valid) begin
            logic bad;
            bad        = spoiled || chunk_index >= 5'(MAX_CHUNKS)
                         || (return_link.last && return_link.rest[9:6] != STATUS_GOOD);
            last_chunk <= return_link.last;
            next_chunk <= return_link.rest[CHUNK_W-1:0];
            last_bytes <= return_link.rest[5:0];
            spoiled    <= bad;
            read_word  <= 1'b0;
            last_word  <= return_link.last && !return_link.rest[5];
            if (bad)
              state <= F_FREE;
            else
              state <= F_WORD;
          end

        F_WORD:
          if (punt_read_grant) begin
            read_word <= 1'b1;
            last_word <= 1'b1;
            if (last_word)
              state <= F_DATA_WAIT;
          end

        F_DATA_WAIT:
          if (outstanding == '0 && !line_pending)
            state <= F_FREE;

        F_FREE:
          if (punt_free_ready) begin
            chunk <= next_chunk;
            if (last_chunk) begin
              state <= F_FINISH;
            end else begin
              chunk_index <= chunk_index + 1'b1;
              state       <= F_LINK;
            end
          end

        F_FINISH:
          if (finish_allowed)
            state <= F_IDLE;

        default:
          state <= F_IDLE;
      endcase

      if (punt_return_data_valid && return_ecc_fail)
        spoiled <= 1'b1;
      outstanding <= outstanding + 2'(state == F_WORD && punt_read_grant) - 2'(punt_return_data_valid);
    end

  // LINE WRITER
  // A returned word holds frame byte j in bits 8j+7:8j, and a ring line holds
  // its first byte in bits 127:120, so the bytes are reversed on the way in.
  // Data returns are at least three cycles apart, which leaves the second
  // line of a word a free cycle.
  function automatic logic [LINE_W-1:0] ring_order(input logic [LINE_W-1:0] bytes);
    logic [LINE_W-1:0] line;
    for (int b = 0; b < LINE_BYTES; b++)
      line[LINE_W-1-8*b -: 8] = bytes[8*b +: 8];
    return line;
  endfunction

  logic [31:0] header_word;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      line_pending <= 1'b0;
      return_half  <= 1'b0;
    end else begin
      if (state == F_LINK_WAIT)
        return_half <= 1'b0;
      else if (punt_return_data_valid)
        return_half <= 1'b1;
      line_pending <= punt_return_data_valid;
    end

  always_ff @(posedge core_clk)
    if (punt_return_data_valid) begin
      line_second <= ring_order(return_data[WORD_W-1:LINE_W]);
      line_index  <= {chunk_index, return_half, 1'b1};
    end

  assign header_word = {1'b1, 12'd0, frame_reason, 1'b0, frame_port, 1'b0, frame_length};

  always_comb begin
    ring_write         = 1'b0;
    ring_write_address = frame_start;
    ring_write_line    = '0;
    if (punt_return_data_valid) begin
      ring_write         = 1'b1;
      ring_write_address = frame_start + RING_W'({chunk_index, return_half, 1'b0}) + 1'b1;
      ring_write_line    = ring_order(return_data[LINE_W-1:0]);
    end else if (line_pending) begin
      ring_write         = 1'b1;
      ring_write_address = frame_start + RING_W'(line_index) + 1'b1;
      ring_write_line    = line_second;
    end else if (commit) begin
      ring_write         = 1'b1;
      ring_write_line    = {header_word, 96'd0};
    end
    if (core_reset)
      ring_write = 1'b0;
  end

  // FRAME EVENTS
  always_comb begin
    frame_punted    = '0;
    frame_withdrawn = '0;
    if (commit)
      frame_punted[frame_port] = 1'b1;
    if (withdraw)
      frame_withdrawn[frame_port] = 1'b1;
  end

  // OLDEST FRAME
  // Its header line is read back once it is visible, in a cycle after the
  // one that wrote it. The word is staged for a cycle after the RAM, so that
  // the record size is not taken from the RAM output.
  logic              head_loaded;
  logic              head_fetch, head_fetched, head_staged;
  logic [31:0]       staged_word;
  logic [31:0]       head_word;
  logic [6:0]        head_record;
  logic              released;

  assign head_fetch = !head_loaded && !head_fetched && !head_staged && visible != '0;
  assign released   = punt_release && head_loaded;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      head_loaded  <= 1'b0;
      head_fetched <= 1'b0;
      head_staged  <= 1'b0;
      head_word    <= '0;
    end else begin
      head_fetched <= head_fetch;
      head_staged  <= head_fetched;
      if (head_fetched)
        staged_word <= ring_read_line[LINE_W-1 -: 32];
      if (head_staged) begin
        head_loaded <= 1'b1;
        head_word   <= staged_word;
        head_record <= 7'((staged_word[10:0] + 11'(LINE_BYTES - 1)) >> 4) + 7'd1;
      end else if (released) begin
        head_loaded <= 1'b0;
        head_word   <= '0;
      end
    end

  assign punt_head      = head_word;
  assign punt_available = head_loaded;

  // POINTERS
  always_ff @(posedge core_clk)
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      visible       <= '0;
    end else begin
      if (commit)
        write_pointer <= frame_start + RING_W'(frame_record);
      if (released)
        read_pointer <= read_pointer + RING_W'(head_record);
      used    <= used + (commit ? (RING_W+1)'(frame_record) : '0) - (released ? (RING_W+1)'(head_record) : '0);
      visible <= visible + 8'(commit) - 8'(released);
    end

  // WINDOW
  // A word past the frame, or with no frame visible, answers zero without a
  // ring read, because the follower may be writing the line it would name.
  logic        window_pending, window_answer, window_reading, window_inside;
  logic [8:0]  window_index;
  logic [10:0] window_remaining;
  logic [1:0]  window_lane;
  logic [3:0]  window_keep;
  logic [31:0] window_word;

  assign window_remaining = head_word[10:0] - {window_index, 2'b00};
  assign window_inside    = head_loaded && {2'b00, window_index} <= ((head_word[10:0] - 11'd1) >> 2);

  always_ff @(posedge core_clk) begin
    window_index <= punt_window_index;
    if (window_pending) begin
      window_lane <= window_index[1:0];
      window_keep <= window_remaining >= 11'd4 ? 4'b1111
                   : window_remaining == 11'd3 ? 4'b1110
                   : window_remaining == 11'd2 ? 4'b1100 : 4'b1000;
    end
    if (core_reset) begin
      window_pending    <= 1'b0;
      window_answer     <= 1'b0;
      window_reading    <= 1'b0;
      punt_window_valid <= 1'b0;
    end else begin
      window_pending    <= punt_window_read;
      window_answer     <= window_pending;
      window_reading    <= window_pending && window_inside;
      punt_window_valid <= window_answer;
    end
  end

  always_comb begin
    window_word = ring_read_line[LINE_W-1-32*window_lane -: 32];
    for (int b = 0; b < 4; b++)
      if (!window_keep[3-b])
        window_word[31-8*b -: 8] = 8'd0;
  end

  always_ff @(posedge core_clk)
    punt_window_data <= window_reading ? window_word : '0;

  // RING READ PORT
  // A window read needs a loaded head and a header read its absence, so the
  // two never meet.
  assign ring_read         = head_fetch || (window_pending && window_inside);
  assign ring_read_address = head_fetch ? read_pointer
                           : read_pointer + RING_W'(window_index[8:2]) + 1'b1;

endmodule
