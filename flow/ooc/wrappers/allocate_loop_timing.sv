// Free list with eight chunk writers, for out-of-context timing of the allocate loop between them.
module allocate_loop_timing
  import router_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset,

  // WRITER INPUTS, one bundle per port
  input  logic [NUM_PORTS-1:0]                 read_valid,
  input  fifo_entry_t [NUM_PORTS-1:0]          read_entry,
  input  logic [NUM_PORTS-1:0]                 write_ready,
  input  logic [NUM_PORTS-1:0]                 write_done,
  input  logic [NUM_PORTS-1:0]                 link_ready,
  input  logic [NUM_PORTS-1:0]                 head_ready,
  input  logic [NUM_PORTS-1:0]                 abort_request,
  input  frame_status_t [NUM_PORTS-1:0]        abort_status,

  // FREE LIST INPUTS
  input  logic [NUM_PORTS-1:0]                 free_valid,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]    free_chunk,
  input  logic [2*NUM_PORTS-1:0]               drop_valid,
  input  logic [2*NUM_PORTS-1:0][CHUNK_W-1:0]  drop_head,
  input  logic                                 read_grant,
  input  logic                                 return_valid,
  input  link_entry_t                          return_link,
  input  logic                                 drain_grant,
  input  logic                                 drain_return,
  input  logic                                 host_admit_request,
  input  logic [4:0]                           host_admit_count,
  input  logic                                 host_alloc_valid,
  input  logic                                 punt_free_valid,
  input  logic [CHUNK_W-1:0]                   punt_free_chunk,
  input  logic                                 punt_drop_valid,
  input  logic [CHUNK_W-1:0]                   punt_drop_head,

  // Every other output is folded into one bit per writer so that none is
  // removed and the port count stays small.
  output logic [NUM_PORTS-1:0]                 writer_fold,
  output logic [NUM_PORTS-1:0]                 free_ready,
  output logic [2*NUM_PORTS-1:0]               drop_ready,
  output logic                                 drain_read_valid,
  output logic [CHUNK_W-1:0]                   drain_read_chunk,
  output logic                                 drain_valid,
  output logic [CHUNK_W-1:0]                   drain_chunk,
  output logic [CHUNK_W-1:0]                   free_count,
  output logic [CHUNK_W-1:0]                   reserved_count,
  output logic                                 free_ready_all,
  output logic                                 host_admit_done,
  output logic                                 host_admit_ok,
  output logic                                 host_alloc_ready,
  output logic [CHUNK_W-1:0]                   host_alloc_chunk,
  output logic                                 punt_free_ready,
  output logic                                 punt_drop_ready
);

  logic [NUM_PORTS-1:0]              admit_request, admit_done, admit_ok;
  logic [NUM_PORTS-1:0]              alloc_valid, alloc_ready;
  logic [CHUNK_W-1:0]                alloc_chunk;

  assign host_alloc_chunk = alloc_chunk;
  logic [NUM_PORTS-1:0]              release_valid;
  logic [NUM_PORTS-1:0][4:0]         release_count;
  logic                              unused_read_link;

  // RESET COPIES
  // One registered copy for the free list and one for each writer, as the
  // core builds them, so that the copies can be placed near their units.
  logic                              free_list_reset;

  (* keep *) always_ff @(posedge core_clk) free_list_reset <= core_reset;

  free_list free_chunks (
    .core_clk,
    .core_reset     (free_list_reset),
    .admit_request,
    .admit_done,
    .admit_ok,
    .alloc_valid,
    .alloc_ready,
    .alloc_chunk,
    .release_valid,
    .release_count,
    .host_admit_request,
    .host_admit_count,
    .host_admit_done,
    .host_admit_ok,
    .host_alloc_valid,
    .host_alloc_ready,
    .punt_free_valid,
    .punt_free_ready,
    .punt_free_chunk,
    .punt_drop_valid,
    .punt_drop_ready,
    .punt_drop_head,
    .free_valid,
    .free_ready,
    .free_chunk,
    .drop_valid,
    .drop_ready,
    .drop_head,
    .read_valid     (drain_read_valid),
    .read_link      (unused_read_link),
    .read_chunk     (drain_read_chunk),
    .read_grant,
    .return_valid,
    .return_link,
    .drain_valid,
    .drain_chunk,
    .drain_grant,
    .drain_return,
    .free_count,
    .reserved_count,
    .free_ready_all
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : writers
    logic                      read_ready;
    logic                      start_valid;
    logic [CHUNK_W-1:0]        start_chunk;
    logic [TAG_W-1:0]          start_tag;
    logic                      write_valid;
    logic [CHUNK_W-1:0]        write_chunk;
    logic                      write_word;
    logic [WORD_W-1:0]         write_data;
    logic                      write_partial;
    logic [4:0]                write_bytes;
    logic                      link_valid;
    logic [CHUNK_W-1:0]        link_chunk;
    link_entry_t               link_entry;
    logic                      head_valid;
    fifo_entry_t               head_entry;
    logic [CHUNK_W-1:0]        head_chunk;
    logic [TAG_W-1:0]          head_tag;
    logic                      abort_done;
    logic [PORT_COUNTERS-1:0]  counter_pulse;
    logic [10:0]               counter_bytes;
    logic                      receive_reset_copy;

    (* keep *) always_ff @(posedge core_clk) receive_reset_copy <= core_reset;

    chunk_writer writer (
      .core_clk,
      .core_reset    (receive_reset_copy),
      .read_valid    (read_valid[port]),
      .read_ready,
      .read_entry    (read_entry[port]),
      .admit_request (admit_request[port]),
      .admit_done    (admit_done[port]),
      .admit_ok      (admit_ok[port]),
      .alloc_valid   (alloc_valid[port]),
      .alloc_ready   (alloc_ready[port]),
      .alloc_chunk,
      .release_valid (release_valid[port]),
      .release_count (release_count[port]),
      .start_valid,
      .start_chunk,
      .start_tag,
      .write_valid,
      .write_ready   (write_ready[port]),
      .write_chunk,
      .write_word,
      .write_data,
      .write_partial,
      .write_bytes,
      .write_done    (write_done[port]),
      .link_valid,
      .link_ready    (link_ready[port]),
      .link_chunk,
      .link_entry,
      .head_valid,
      .head_ready    (head_ready[port]),
      .head_entry,
      .head_chunk,
      .head_tag,
      .abort_request (abort_request[port]),
      .abort_status  (abort_status[port]),
      .abort_done,
      .counter_pulse,
      .counter_bytes
    );

    assign writer_fold[port] = ^{read_ready, start_valid, start_chunk, start_tag, write_valid, write_chunk,
                                 write_word, write_data, write_partial, write_bytes, link_valid, link_chunk, link_entry,
                                 head_valid, head_entry, head_chunk, head_tag, abort_done, counter_pulse,
                                 counter_bytes};
  end

endmodule
