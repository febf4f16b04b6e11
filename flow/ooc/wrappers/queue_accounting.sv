// Free list with eight egress ports, for out-of-context timing of the frees and the queue limit between them.
module queue_accounting
  import router_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset,

  // EGRESS INPUTS, one bundle per port
  input  logic [NUM_PORTS-1:0]                 in_valid,
  input  descriptor_t [NUM_PORTS-1:0]          in_desc,
  input  logic [3:0]                           queue_fraction,
  input  logic [NUM_PORTS-1:0]                 progress_valid,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]      progress_tag,
  input  logic [NUM_PORTS-1:0][5:0]            progress_words,
  input  logic [NUM_PORTS-1:0]                 read_grant,
  input  logic [NUM_PORTS-1:0]                 fetch_grant,
  input  logic [NUM_PORTS-1:0]                 fetch_closed,
  input  logic [NUM_PORTS-1:0]                 return_data_valid,
  input  logic [NUM_PORTS-1:0]                 return_link_valid,
  input  logic [WORD_W-1:0]                    return_data,
  input  logic [4:0]                           return_bytes,
  input  link_entry_t                          return_link,
  input  logic                                 return_ecc_fail,
  input  logic [NUM_PORTS-1:0]                 mac_grant,
  input  logic [NUM_PORTS-1:0]                 mac_valid,
  input  logic [47:0]                          mac_data,
  input  logic [NUM_PORTS-1:0][9:0]            tx_free,

  // FREE LIST INPUTS
  input  logic [NUM_PORTS-1:0]                 admit_request,
  input  logic [NUM_PORTS-1:0]                 alloc_valid,
  input  logic [NUM_PORTS-1:0]                 release_valid,
  input  logic [NUM_PORTS-1:0][4:0]            release_count,
  input  logic [NUM_PORTS-1:0]                 engine_drop_valid,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]    engine_drop_head,
  input  logic                                 drain_read_grant,
  input  logic                                 drain_return_valid,
  input  logic                                 drain_grant,
  input  logic                                 drain_return,

  // Every other output is folded into one bit per port so that none is
  // removed and the port count stays small.
  output logic [NUM_PORTS-1:0]                 egress_fold,
  output logic [NUM_PORTS-1:0]                 list_fold,
  output logic [CHUNK_W-1:0]                   free_count,
  output logic                                 free_ready_all
);

  logic [NUM_PORTS-1:0]                 admit_done, admit_ok, alloc_ready;
  logic [CHUNK_W-1:0]                   alloc_chunk;
  logic [NUM_PORTS-1:0]                 free_valid, free_ready;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]    free_chunk;
  logic [2*NUM_PORTS-1:0]               drop_valid, drop_ready;
  logic [2*NUM_PORTS-1:0][CHUNK_W-1:0]  drop_head;
  logic                                 drain_read_valid, drain_read_link;
  logic [CHUNK_W-1:0]                   drain_read_chunk, reserved_count;
  logic                                 drain_valid;
  logic [CHUNK_W-1:0]                   drain_chunk;

  assign drop_valid[NUM_PORTS-1:0] = engine_drop_valid;
  assign drop_head[NUM_PORTS-1:0]  = engine_drop_head;

  // RESET COPIES
  // One registered copy for the free list and one for each egress port, as
  // the core builds them.
  logic                                 free_list_reset;

  (* keep *) always_ff @(posedge core_clk) free_list_reset <= core_reset;

  free_list free_chunks (
    .core_clk,
    .core_reset     (free_list_reset),
    .host_admit_request (1'b0),
    .host_admit_count   (5'd0),
    .host_admit_done    (),
    .host_admit_ok      (),
    .host_alloc_valid   (1'b0),
    .host_alloc_ready   (),
    .punt_free_valid    (1'b0),
    .punt_free_ready    (),
    .punt_free_chunk    ('0),
    .punt_drop_valid    (1'b0),
    .punt_drop_ready    (),
    .punt_drop_head     ('0),
    .admit_request,
    .admit_done,
    .admit_ok,
    .alloc_valid,
    .alloc_ready,
    .alloc_chunk,
    .release_valid,
    .release_count,
    .free_valid,
    .free_ready,
    .free_chunk,
    .drop_valid,
    .drop_ready,
    .drop_head,
    .read_valid     (drain_read_valid),
    .read_link      (drain_read_link),
    .read_chunk     (drain_read_chunk),
    .read_grant     (drain_read_grant),
    .return_valid   (drain_return_valid),
    .return_link,
    .drain_valid,
    .drain_chunk,
    .drain_grant,
    .drain_return,
    .free_count,
    .reserved_count,
    .free_ready_all
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
    logic                      in_ready;
    logic                      read_valid, fetch_valid, fetch_word, fetch_open, fetch_first;
    logic [CHUNK_W-1:0]        read_chunk, fetch_chunk;
    logic [PORT_W-1:0]         fetch_ingress;
    logic                      mac_request, mac_bank;
    logic [NEXTHOP_W-1:0]      mac_index;
    logic                      tx_valid;
    fifo_entry_t               tx_entry;
    logic                      bank_release, bank_release_bank;
    logic [PORT_COUNTERS-1:0]  counter_pulse;
    logic                      transmit_reset_copy;

    (* keep *) always_ff @(posedge core_clk) transmit_reset_copy <= core_reset;

    egress_port egress (
      .core_clk,
      .core_reset        (transmit_reset_copy),
      .in_valid          (in_valid[port]),
      .in_ready,
      .in_desc           (in_desc[port]),
      .drop_valid        (drop_valid[NUM_PORTS + port]),
      .drop_ready        (drop_ready[NUM_PORTS + port]),
      .drop_head         (drop_head[NUM_PORTS + port]),
      .free_count,
      .queue_fraction,
      .progress_valid,
      .progress_tag,
      .progress_words,
      .read_valid,
      .read_chunk,
      .read_grant        (read_grant[port]),
      .fetch_valid,
      .fetch_chunk,
      .fetch_word,
      .fetch_open,
      .fetch_first,
      .fetch_ingress,
      .fetch_grant       (fetch_grant[port]),
      .fetch_closed      (fetch_closed[port]),
      .return_data_valid (return_data_valid[port]),
      .return_link_valid (return_link_valid[port]),
      .return_data,
      .return_bytes,
      .return_link,
      .return_ecc_fail,
      .free_valid        (free_valid[port]),
      .free_ready        (free_ready[port]),
      .free_chunk        (free_chunk[port]),
      .mac_request,
      .mac_bank,
      .mac_index,
      .mac_grant         (mac_grant[port]),
      .mac_valid         (mac_valid[port]),
      .mac_data,
      .port_mac          (mac_data ^ 48'(port)),
      .tx_free           (tx_free[port]),
      .tx_valid,
      .tx_entry,
      .bank_release,
      .bank_release_bank,
      .counter_pulse
    );

    assign egress_fold[port] = ^{in_ready, read_valid, read_chunk, fetch_valid, fetch_chunk, fetch_word, fetch_open,
                                 fetch_first, fetch_ingress,
                                 mac_request, mac_bank, mac_index, tx_valid, tx_entry, bank_release,
                                 bank_release_bank, counter_pulse};
    assign list_fold[port]   = ^{admit_done[port], admit_ok[port], alloc_ready[port], drop_ready[port],
                                 drop_ready[NUM_PORTS + port], port == 0 ? {alloc_chunk, drain_read_valid,
                                 drain_read_link, drain_read_chunk, drain_valid, drain_chunk, reserved_count} : '0};
  end

endmodule
