// Chunk store: buffer words with SECDED, link table, write pointers and read arbiters.
module chunk_store
  import router_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  // WRITERS
  input  logic [NUM_PORTS-1:0]                  start_valid,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     start_chunk,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]       start_tag,
  input  logic [NUM_PORTS-1:0]                  write_valid,
  output logic [NUM_PORTS-1:0]                  write_ready,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     write_chunk,
  input  logic [NUM_PORTS-1:0]                  write_word,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0]      write_data,
  input  logic [NUM_PORTS-1:0]                  write_partial,   // fewer than 32 bytes of the frame
  input  logic [NUM_PORTS-1:0][4:0]             write_bytes,     // bytes less one, with write_partial
  output logic [NUM_PORTS-1:0]                  write_done,
  input  logic [NUM_PORTS-1:0]                  link_valid,
  output logic [NUM_PORTS-1:0]                  link_ready,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     link_chunk,
  input  link_entry_t [NUM_PORTS-1:0]           link_entry,

  // HOST WRITER
  input  logic                                  host_write_valid,
  output logic                                  host_write_ready,
  input  logic [CHUNK_W-1:0]                    host_write_chunk,
  input  logic                                  host_write_word,
  input  logic [WORD_W-1:0]                     host_write_data,
  input  logic                                  host_write_partial,
  input  logic [4:0]                            host_write_bytes,
  output logic                                  host_write_done,
  input  logic                                  host_link_valid,
  output logic                                  host_link_ready,
  input  logic [CHUNK_W-1:0]                    host_link_chunk,
  input  link_entry_t                           host_link_entry,

  // READERS
  input  logic [NUM_READERS-1:0]                read_valid,
  input  logic [NUM_READERS-1:0]                read_link,
  input  logic [NUM_READERS-1:0]                read_open,
  input  logic [NUM_READERS-1:0]                read_first,
  input  logic [NUM_READERS-1:0][CHUNK_W-1:0]   read_chunk,
  input  logic [NUM_READERS-1:0]                read_word,
  output logic [NUM_READERS-1:0]                read_grant,
  output logic [NUM_READERS-1:0]                read_closed,
  input  logic [NUM_PORTS-1:0]                  fetch_valid,     // egress readers only
  input  logic [NUM_PORTS-1:0]                  fetch_open,
  input  logic [NUM_PORTS-1:0]                  fetch_first,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]     fetch_chunk,
  input  logic [NUM_PORTS-1:0]                  fetch_word,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]      fetch_ingress,
  output logic [NUM_PORTS-1:0]                  fetch_grant,
  output logic [NUM_PORTS-1:0]                  fetch_closed,
  output logic [NUM_READERS-1:0]                return_valid,
  output logic [NUM_READERS-1:0]                return_data_valid,
  output logic [NUM_READERS-1:0]                return_link_valid,
  output logic [WORD_W-1:0]                     return_data,
  output logic [4:0]                            return_bytes,    // frame bytes in the word less one
  output link_entry_t                           return_link,
  output logic                                  return_ecc_fail,

  // SECOND DRAIN READER, links only
  input  logic                                  drain_valid,
  input  logic [CHUNK_W-1:0]                    drain_chunk,
  output logic                                  drain_grant,
  output logic                                  drain_return,

  // PUNT FOLLOWER, reader place 8 in turn with the drain
  input  logic                                  punt_read_valid,
  input  logic                                  punt_read_link,
  input  logic [CHUNK_W-1:0]                    punt_read_chunk,
  input  logic                                  punt_read_word,
  output logic                                  punt_read_grant,
  output logic                                  punt_return_valid,
  output logic                                  punt_return_data_valid,
  output logic                                  punt_return_link_valid,

  // WRITER PROGRESS
  output logic [NUM_PORTS-1:0]                  progress_valid,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]       progress_tag,
  output logic [NUM_PORTS-1:0][5:0]             progress_words,

  // ECC INJECTION
  input  logic                                  ecc_inject_armed,
  input  logic                                  ecc_inject_double,
  input  logic [PORT_W-1:0]                     ecc_inject_port,
  input  logic [7:0]                            ecc_inject_first,
  input  logic [7:0]                            ecc_inject_second,
  output logic                                  ecc_inject_used,

  // EVENTS
  output logic                                  ecc_corrected,
  output logic                                  ecc_uncorrectable
);

  // The RAMs are read in the cycle after read_grant. A data word then takes
  // three cycles in the array and two in the decoder, a link one in its RAM
  // and one in the block multiplexer.
  localparam int DATA_TRACK = 4;

  // WRITE PATH
  logic                 accepted_valid;
  logic [WADDR_W-1:0]   accepted_address;
  logic [NUM_PORTS-1:0] commit;
  logic                 commit_word;
  logic [4:0]           commit_bytes;
  logic                 ram_write_enable;
  logic [WADDR_W-1:0]   ram_write_address;
  logic [CODE_W-1:0]    ram_write_code;
  logic                 ram_inject_valid;
  logic                 ram_inject_two_bits;
  logic [7:0]           ram_inject_first_bit;
  logic [7:0]           ram_inject_second_bit;

  store_write_path write_path (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .write_valid           (write_valid),
    .write_ready           (write_ready),
    .write_chunk           (write_chunk),
    .write_word            (write_word),
    .write_data            (write_data),
    .write_partial         (write_partial),
    .write_bytes           (write_bytes),
    .write_done            (write_done),
    .host_write_valid      (host_write_valid),
    .host_write_ready      (host_write_ready),
    .host_write_chunk      (host_write_chunk),
    .host_write_word       (host_write_word),
    .host_write_data       (host_write_data),
    .host_write_partial    (host_write_partial),
    .host_write_bytes      (host_write_bytes),
    .host_write_done       (host_write_done),
    .ecc_inject_armed      (ecc_inject_armed),
    .ecc_inject_double     (ecc_inject_double),
    .ecc_inject_port       (ecc_inject_port),
    .ecc_inject_first      (ecc_inject_first),
    .ecc_inject_second     (ecc_inject_second),
    .ecc_inject_used       (ecc_inject_used),
    .accepted_valid        (accepted_valid),
    .accepted_address      (accepted_address),
    .commit                (commit),
    .commit_word           (commit_word),
    .commit_bytes          (commit_bytes),
    .ram_write_enable      (ram_write_enable),
    .ram_write_address     (ram_write_address),
    .ram_write_code        (ram_write_code),
    .ram_inject_valid      (ram_inject_valid),
    .ram_inject_two_bits   (ram_inject_two_bits),
    .ram_inject_first_bit  (ram_inject_first_bit),
    .ram_inject_second_bit (ram_inject_second_bit)
  );

  // POINTER TABLE
  logic [NUM_PORTS-1:0]              pointer_valid;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] pointer_chunk;
  logic [NUM_PORTS-1:0][1:0]         pointer_committed;
  logic [NUM_PORTS-1:0][4:0]         pointer_bytes;
  logic [NUM_PORTS-1:0]              pointer_pass;
  logic [NUM_PORTS-1:0]              closing_valid;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] closing_chunk;

  store_pointer_table pointers (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .start_valid       (start_valid),
    .start_chunk       (start_chunk),
    .start_tag         (start_tag),
    .commit            (commit),
    .commit_word       (commit_word),
    .commit_bytes      (commit_bytes),
    .move              (link_ready),
    .move_entry        (link_entry),
    .pointer_valid     (pointer_valid),
    .pointer_chunk     (pointer_chunk),
    .pointer_committed (pointer_committed),
    .pointer_bytes     (pointer_bytes),
    .pointer_pass      (pointer_pass),
    .closing_valid     (closing_valid),
    .closing_chunk     (closing_chunk),
    .progress_valid    (progress_valid),
    .progress_tag      (progress_tag),
    .progress_words    (progress_words)
  );

  // READER PLACE 8
  // The drain and the punt follower take the place in turn, request by
  // request. A lone requester has it. When both ask, the owner gives it up
  // after the grant of its own request, or after that request has been on
  // the place for PLACE_HOLD cycles without one. A held request so loses the
  // place for one request of the other and is then asked again. The
  // scheduler grants a request two or more cycles after it is on its inputs,
  // so the owner of the inputs goes through the capture and eligibility
  // stages beside it, and every grant and closed answer of place 8 goes to
  // the owner of the granted request. A request left in those stages at a
  // switch can still be granted to its old owner, which holds it unchanged.
  // That grant also cancels the new owner's capture in its cycle.
  // A waiting request so loses at most PLACE_HOLD + 1 = 13 cycles to each
  // turn of the other: up to PLACE_HOLD until it is on the place, and one
  // when a request of the old owner is granted then. It loses a turn only
  // after PLACE_HOLD cycles of its own on the place without a grant. This
  // holds for the drain behind a held follower link read and for the
  // follower behind held drain link reads alike.
  // The follower reads closed and never with first-word priority.
  localparam int PLACE_HOLD = 12;

  logic                          punt_place;       // owner of the request inputs
  logic                          captured_owner;   // owner of the capture stage
  logic                          eligible_owner;   // owner of the eligibility stage and of its grant
  logic [3:0]                    place_age;        // cycles of the owner's request on the place
  logic                          owner_asks;
  logic                          other_asks;
  logic                          owner_granted;
  logic                          owner_was_granted; // in the cycle before, with no switch
  logic                          punt_granted;     // eligible_owner of the cycle before
  logic [NUM_READERS-1:0]        data_reader;
  logic [NUM_READERS-1:0]        link_reader;
  logic                          place_expired;
  logic [NUM_READERS-1:0]        place_valid;
  logic [NUM_READERS-1:0]        place_link;
  logic [NUM_READERS-1:0]        place_open;
  logic [NUM_READERS-1:0]        place_first;
  logic [NUM_READERS-1:0][CHUNK_W-1:0] place_chunk;
  logic [NUM_READERS-1:0]        place_word;
  logic [NUM_READERS-1:0]        place_grant;
  logic [NUM_READERS-1:0]        place_closed;

  always_comb begin
    place_valid = read_valid;
    place_link  = read_link;
    place_open  = read_open;
    place_first = read_first;
    place_chunk = read_chunk;
    place_word  = read_word;
    if (punt_place) begin
      place_valid[DRAIN_READER] = punt_read_valid;
      place_link[DRAIN_READER]  = punt_read_link;
      place_open[DRAIN_READER]  = 1'b0;
      place_first[DRAIN_READER] = 1'b0;
      place_chunk[DRAIN_READER] = punt_read_chunk;
      place_word[DRAIN_READER]  = punt_read_word;
    end
  end

  // Owner switch
  assign owner_asks    = punt_place ? punt_read_valid : read_valid[DRAIN_READER];
  assign other_asks    = punt_place ? read_valid[DRAIN_READER] : punt_read_valid;
  assign owner_granted = place_grant[DRAIN_READER] && eligible_owner == punt_place;
  assign place_expired = place_age == 4'(PLACE_HOLD - 1) && !owner_was_granted;

  // The grant is late in its cycle, so it only drives the switch. The age
  // restarts from the registered grant a cycle later, and the age left from
  // the granted request is ignored in that cycle.
  assign owner_was_granted = (data_reader[DRAIN_READER] || link_reader[DRAIN_READER]) && punt_granted == punt_place;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      punt_place <= 1'b0;
      place_age  <= '0;
    end else if (other_asks && (!owner_asks || owner_granted || place_expired)) begin
      punt_place <= !punt_place;
      place_age  <= '0;
    end else if (!owner_asks)
      place_age <= '0;
    else if (owner_was_granted)
      place_age <= 4'd1;
    else if (!place_expired)
      place_age <= place_age + 4'd1;

  // Owner stages
  always_ff @(posedge core_clk)
    if (core_reset) begin
      captured_owner <= 1'b0;
      eligible_owner <= 1'b0;
    end else begin
      captured_owner <= punt_place;
      eligible_owner <= captured_owner;
    end

  assign read_grant      = {place_grant[DRAIN_READER] && !eligible_owner, place_grant[DRAIN_READER-1:0]};
  assign read_closed     = {place_closed[DRAIN_READER] && !eligible_owner, place_closed[DRAIN_READER-1:0]};
  assign punt_read_grant = place_grant[DRAIN_READER] && eligible_owner;

  // READ SCHEDULER
  logic                   data_read_enable;
  logic [WADDR_W-1:0]     data_read_address;
  logic [2:0]             data_read_rows;
  logic [4:0]             data_read_bytes;
  logic                   link_read_enable;
  logic [CHUNK_W-1:0]     link_read_chunk;
  logic                   drain_reader;

  store_read_scheduler scheduler (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .read_valid        (place_valid),
    .read_link         (place_link),
    .read_open         (place_open),
    .read_first        (place_first),
    .read_chunk        (place_chunk),
    .read_word         (place_word),
    .read_grant        (place_grant),
    .read_closed       (place_closed),
    .fetch_valid       (fetch_valid),
    .fetch_open        (fetch_open),
    .fetch_first       (fetch_first),
    .fetch_chunk       (fetch_chunk),
    .fetch_word        (fetch_word),
    .fetch_ingress     (fetch_ingress),
    .fetch_grant       (fetch_grant),
    .fetch_closed      (fetch_closed),

    .drain_valid       (drain_valid),
    .drain_chunk       (drain_chunk),
    .drain_grant       (drain_grant),
    .pointer_valid     (pointer_valid),
    .pointer_chunk     (pointer_chunk),
    .pointer_committed (pointer_committed),
    .pointer_bytes     (pointer_bytes),
    .pointer_pass      (pointer_pass),
    .closing_valid     (closing_valid),
    .closing_chunk     (closing_chunk),
    .accepted_valid    (accepted_valid),
    .accepted_address  (accepted_address),
    .data_read_enable  (data_read_enable),
    .data_read_address (data_read_address),
    .data_read_rows    (data_read_rows),
    .data_reader       (data_reader),
    .data_read_bytes   (data_read_bytes),
    .link_read_enable  (link_read_enable),
    .link_read_chunk   (link_read_chunk),
    .link_reader       (link_reader),
    .drain_reader      (drain_reader)
  );

  // LINK TABLE
  store_link_table links (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .link_chunk  (link_chunk),
    .link_entry  (link_entry),
    .host_link_valid (host_link_valid),
    .host_link_ready (host_link_ready),
    .host_link_chunk (host_link_chunk),
    .host_link_entry (host_link_entry),
    .read_enable (link_read_enable),
    .read_chunk  (link_read_chunk),
    .read_entry  (return_link)
  );

  // BUFFER ARRAY AND DECODER
  logic [CODE_W-1:0] read_code;
  logic              corrected;
  logic              uncorrectable;
  logic [LANES-1:0]  unused_lane_corrected;
  logic [LANES-1:0]  unused_lane_uncorrectable;

  buffer_array #(
    .RAM_OUTPUT_REGISTER (1'b1)
  ) array (
    .clock             (core_clk),
    .write_enable      (ram_write_enable),
    .write_address     (ram_write_address),
    .write_code        (ram_write_code),
    .inject_valid      (ram_inject_valid),
    .inject_two_bits   (ram_inject_two_bits),
    .inject_first_bit  (ram_inject_first_bit),
    .inject_second_bit (ram_inject_second_bit),
    .read_enable       (data_read_enable),
    .read_address      (data_read_address),
    .read_rows         (data_read_rows),
    .read_code         (read_code)
  );

  secded_decode #(
    .STAGES (2)
  ) decoder (
    .clock              (core_clk),
    .code               (read_code),
    .data               (return_data),
    .lane_corrected     (unused_lane_corrected),
    .lane_uncorrectable (unused_lane_uncorrectable),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable)
  );

  assign return_ecc_fail = uncorrectable;

  // RETURN TRACKING
  // Reader bits follow each read to its return, six cycles after the grant
  // for a data word and three for a link. Bit NUM_READERS is place 8 when
  // the granted request was the punt follower's.
  localparam int OWNERS = NUM_READERS + 1;

  logic [OWNERS-1:0]                      data_owner;
  logic [OWNERS-1:0]                      link_owner;
  logic [DATA_TRACK-1:0][OWNERS-1:0]      data_track;
  logic [OWNERS-1:0]                      link_track;
  logic [OWNERS-1:0]                      returned_data;
  logic [OWNERS-1:0]                      returned_link;
  logic [NUM_READERS-1:0]                 returned;

  always_ff @(posedge core_clk)
    punt_granted <= eligible_owner;

  assign data_owner = {data_reader[DRAIN_READER] && punt_granted,
                       data_reader[DRAIN_READER] && !punt_granted, data_reader[DRAIN_READER-1:0]};
  assign link_owner = {link_reader[DRAIN_READER] && punt_granted,
                       link_reader[DRAIN_READER] && !punt_granted, link_reader[DRAIN_READER-1:0]};
  logic                                   data_returned;
  logic [DATA_TRACK-1:0][4:0]             bytes_track;
  logic                                   drain_track;
  logic                                   drain_returned;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      data_track    <= '0;
      link_track    <= '0;
      returned_data <= '0;
      returned_link <= '0;
      data_returned <= 1'b0;
      drain_track    <= 1'b0;
      drain_returned <= 1'b0;
    end else begin
      data_track    <= {data_track[DATA_TRACK-2:0], data_owner};
      link_track    <= link_owner;
      returned_data <= data_track[DATA_TRACK-1];
      returned_link <= link_track;
      data_returned <= |data_track[DATA_TRACK-1];
      drain_track    <= drain_reader;
      drain_returned <= drain_track;
    end

  always_ff @(posedge core_clk) begin
    bytes_track  <= {bytes_track[DATA_TRACK-2:0], data_read_bytes};
    return_bytes <= bytes_track[DATA_TRACK-1];
  end

  // OUTPUTS
  // Held low through the first cycle of a reset as well. A reader with a
  // fetch and a link read on the store can get both returns in one cycle.
  assign returned          = returned_data[NUM_READERS-1:0] | returned_link[NUM_READERS-1:0];
  assign return_valid      = returned & {NUM_READERS{!core_reset}};
  assign return_data_valid = returned_data[NUM_READERS-1:0] & {NUM_READERS{!core_reset}};
  assign return_link_valid = returned_link[NUM_READERS-1:0] & {NUM_READERS{!core_reset}};

  assign punt_return_data_valid = returned_data[NUM_READERS] && !core_reset;
  assign punt_return_link_valid = returned_link[NUM_READERS] && !core_reset;
  assign punt_return_valid      = punt_return_data_valid || punt_return_link_valid;

  assign drain_return      = drain_returned && !core_reset;
  assign ecc_corrected     = data_returned && corrected && !core_reset;
  assign ecc_uncorrectable = data_returned && uncorrectable && !core_reset;

endmodule
