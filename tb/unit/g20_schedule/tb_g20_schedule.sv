// One frame copied on the start threshold through the real writer, store, egress port, TX FIFO and transmit MAC.
`timescale 1ps/1ps
module tb_g20_schedule;
  import router_pkg::*;
  import mac_pkg::*;

  localparam int W        = NUM_PORTS;
  localparam int R        = NUM_READERS;
  localparam int INGRESS  = 2;
  localparam int EGRESS   = 5;
  localparam int NEXT     = (EGRESS + 1) % W;   // egress reader after the target in the round robins
  localparam real FIRST_EDGE_NS = 1000.0;
  localparam real CORE_NS = 12.8;
  localparam real FRAME_AT_NS = 50_000.0;       // first byte at the receive pins

  // OPTIONS
  int    length = 127;
  int    phase_ps = 0;         // core clock edges against the receive bytes
  int    tx_phase_ps = 0;      // transmit clock edges against the core clock
  int    tx_period_ps = 8000;
  bit    load = 1'b1;          // longest waits once the copy has started
  bit    drain_data = 1'b1;    // reader 8 makes data reads too
  bit    rotate = 1'b0;        // first words that turn the round robin back, last word only
  string plant = "none";

  initial begin
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("phase=%d", phase_ps));
    void'($value$plusargs("tx_phase=%d", tx_phase_ps));
    void'($value$plusargs("load=%d", load));
    void'($value$plusargs("drain_data=%d", drain_data));
    void'($value$plusargs("rotate=%d", rotate));
    if (rotate)
      drain_data = 1'b0;
    void'($value$plusargs("plant=%s", plant));
    // A transmit MAC at twice the rate needs every word earlier than the copy gives it
    if (plant == "fast_mac")
      tx_period_ps = 4000;
  end

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_reset = 1'b1;
  logic tx_reset = 1'b1;
  longint cycle = -1;
  longint tx_cycle = -1;

  initial begin
    #1;
    #(FIRST_EDGE_NS * 1000.0 + phase_ps);
    forever begin
      core_clk = 1'b1;
      #6400;
      core_clk = 1'b0;
      #6400;
    end
  end

  initial begin
    #1;
    #(FIRST_EDGE_NS * 1000.0 + phase_ps + tx_phase_ps + 100);
    forever begin
      tx_clk = 1'b1;
      #(tx_period_ps / 2);
      tx_clk = 1'b0;
      #(tx_period_ps - tx_period_ps / 2);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge tx_clk) tx_cycle <= tx_cycle + 1;

  always @(posedge core_clk)
    core_reset <= cycle < 20;
  always @(posedge tx_clk)
    tx_reset <= core_reset;

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  function automatic real core_edge_ns(input longint m);
    return FIRST_EDGE_NS + phase_ps / 1000.0 + CORE_NS * m;
  endfunction

  // CHECKS
  int failures = 0;

  function automatic void fail(input string check, input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL check %s: %s (cycle %0d)", check, message, cycle);
  endfunction

  // FRAME BYTES
  function automatic logic [7:0] frame_byte(input int n);
    return 8'((n * 37 + 11) ^ (n >> 3));
  endfunction

  // RX FIFO
  // As the receive MAC writes it: a full entry 32 ns after its last byte, a
  // partial one and the END entry one and two receive cycles after the byte
  // slot that follows the frame. The writer sees an entry four core cycles
  // after the first core edge past the write (two synchronizer flops, the
  // registered test for entries, RAM and output register).
  typedef struct {
    longint      visible;
    fifo_entry_t entry;
  } slot_t;

  slot_t slots[$];
  int    slot_head = 0;

  initial begin
    int entries;
    #2;
    entries = (length + 3) / 4;
    for (int k = 0; k <= entries; k++) begin
      slot_t slot;
      real   written;
      logic [31:0] data;
      if (k == entries)
        written = FRAME_AT_NS + 8.0 * length + (length % 4 == 0 ? 32.0 : 40.0);
      else if (4 * k + 3 >= length && length % 4 != 0)
        written = FRAME_AT_NS + 8.0 * length + 32.0;
      else
        written = FRAME_AT_NS + 8.0 * (4 * k + 3) + 32.0;
      for (int j = 0; j < 4; j++)
        data[8*j +: 8] = 4 * k + j < length ? frame_byte(4 * k + j) : 8'd0;
      if (k == entries)
        slot.entry = {ENTRY_END, 2'd0, 32'(STATUS_GOOD)};
      else
        slot.entry = {k == 0 ? ENTRY_START : ENTRY_DATA, 4 * k + 3 >= length ? 2'((length - 1) % 4) : 2'd3, data};
      slot.visible = longint'($floor((written - core_edge_ns(0)) / CORE_NS)) + 1 + 4;
      slots.push_back(slot);
    end
  end

  logic        rx_valid;
  logic        rx_ready;
  fifo_entry_t rx_entry;

  assign rx_valid = slot_head < slots.size() && cycle >= slots[slot_head].visible;
  assign rx_entry = slot_head < slots.size() ? slots[slot_head].entry : '0;

  always @(posedge core_clk)
    if (rx_valid && rx_ready)
      slot_head <= slot_head + 1;

  // SHARED SIGNALS
  logic [W-1:0]               admit_request, admit_done, admit_ok;
  logic [W-1:0]               alloc_valid, alloc_ready;
  logic [CHUNK_W-1:0]         alloc_chunk;
  logic [W-1:0]               release_valid;
  logic [W-1:0][4:0]          release_count;
  logic [W-1:0]               start_valid;
  logic [W-1:0][CHUNK_W-1:0]  start_chunk;
  logic [W-1:0][TAG_W-1:0]    start_tag;
  logic [W-1:0]               write_valid, write_ready, write_word, write_partial, write_done;
  logic [W-1:0][CHUNK_W-1:0]  write_chunk, link_chunk;
  logic [W-1:0][WORD_W-1:0]   write_data;
  logic [W-1:0][4:0]          write_bytes;
  logic [W-1:0]               link_valid, link_ready;
  link_entry_t [W-1:0]        link_entry;
  logic [W-1:0]               free_valid, free_ready;
  logic [W-1:0][CHUNK_W-1:0]  free_chunk;
  logic [CHUNK_W-1:0]         free_count, reserved_count;
  logic                       free_ready_all;

  logic [R-1:0]               read_valid, read_link, read_open, read_first, read_word;
  logic [R-1:0][CHUNK_W-1:0]  read_chunk;
  logic [R-1:0]               read_grant, read_closed;
  logic [W-1:0]               fetch_valid, fetch_open, fetch_first, fetch_word;
  logic [W-1:0][CHUNK_W-1:0]  fetch_chunk;
  logic [W-1:0][PORT_W-1:0]   fetch_ingress;
  logic [W-1:0]               fetch_grant, fetch_closed;
  logic [R-1:0]               return_valid, return_data_valid, return_link_valid;
  logic [WORD_W-1:0]          return_data;
  logic [4:0]                 return_bytes;
  link_entry_t                return_link;
  logic                       return_ecc_fail;
  logic                       drain_valid, drain_grant, drain_return;
  logic [CHUNK_W-1:0]         drain_chunk;
  logic [W-1:0]               progress_valid;
  logic [W-1:0][TAG_W-1:0]    progress_tag;
  logic [W-1:0][5:0]          progress_words;

  // TARGET WRITER
  /* verilator lint_off PINCONNECTEMPTY */
  chunk_writer writer (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .read_valid    (rx_valid),
    .read_ready    (rx_ready),
    .read_entry    (rx_entry),
    .admit_request (admit_request[INGRESS]),
    .admit_done    (admit_done[INGRESS]),
    .admit_ok      (admit_ok[INGRESS]),
    .alloc_valid   (alloc_valid[INGRESS]),
    .alloc_ready   (alloc_ready[INGRESS]),
    .alloc_chunk   (alloc_chunk),
    .release_valid (release_valid[INGRESS]),
    .release_count (release_count[INGRESS]),
    .start_valid   (start_valid[INGRESS]),
    .start_chunk   (start_chunk[INGRESS]),
    .start_tag     (start_tag[INGRESS]),
    .write_valid   (write_valid[INGRESS]),
    .write_ready   (write_ready[INGRESS]),
    .write_chunk   (write_chunk[INGRESS]),
    .write_word    (write_word[INGRESS]),
    .write_data    (write_data[INGRESS]),
    .write_partial (write_partial[INGRESS]),
    .write_bytes   (write_bytes[INGRESS]),
    .write_done    (write_done[INGRESS]),
    .link_valid    (link_valid[INGRESS]),
    .link_ready    (link_ready[INGRESS]),
    .link_chunk    (link_chunk[INGRESS]),
    .link_entry    (link_entry[INGRESS]),
    .head_valid    (),
    .head_ready    (1'b1),
    .head_entry    (),
    .head_chunk    (),
    .head_tag      (),
    .abort_request (1'b0),
    .abort_status  (STATUS_GOOD),
    .abort_done    (),
    .counter_pulse (),
    .counter_bytes ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FREE LIST
  // Its drain reader stays off the store, so that the bench owns reader 8
  // and the second drain reader.
  /* verilator lint_off PINCONNECTEMPTY */
  free_list free_chunks (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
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
    .admit_request  (admit_request),
    .admit_done     (admit_done),
    .admit_ok       (admit_ok),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_chunk    (alloc_chunk),
    .release_valid  (release_valid),
    .release_count  (release_count),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_chunk     (free_chunk),
    .drop_valid     ('0),
    .drop_ready     (),
    .drop_head      ('0),
    .read_valid     (),
    .read_link      (),
    .read_chunk     (),
    .read_grant     (1'b0),
    .return_valid   (1'b0),
    .return_link    ('0),
    .drain_valid    (),
    .drain_chunk    (),
    .drain_grant    (1'b0),
    .drain_return   (1'b0),
    .free_count     (free_count),
    .reserved_count (reserved_count),
    .free_ready_all (free_ready_all)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CHUNK STORE
  /* verilator lint_off PINCONNECTEMPTY */
  chunk_store store (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .host_write_valid       (1'b0),
    .host_write_ready       (),
    .host_write_chunk       ('0),
    .host_write_word        (1'b0),
    .host_write_data        ('0),
    .host_write_partial     (1'b0),
    .host_write_bytes       ('0),
    .host_write_done        (),
    .host_link_valid        (1'b0),
    .host_link_ready        (),
    .host_link_chunk        ('0),
    .host_link_entry        ('0),
    .punt_read_valid        (1'b0),
    .punt_read_link         (1'b0),
    .punt_read_chunk        ('0),
    .punt_read_word         (1'b0),
    .punt_read_grant        (),
    .punt_return_valid      (),
    .punt_return_data_valid (),
    .punt_return_link_valid (),
    .start_valid       (start_valid),
    .start_chunk       (start_chunk),
    .start_tag         (start_tag),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_chunk       (write_chunk),
    .write_word        (write_word),
    .write_data        (write_data),
    .write_partial     (write_partial),
    .write_bytes       (write_bytes),
    .write_done        (write_done),
    .link_valid        (link_valid),
    .link_ready        (link_ready),
    .link_chunk        (link_chunk),
    .link_entry        (link_entry),
    .read_valid        (read_valid),
    .read_link         (read_link),
    .read_open         (read_open),
    .read_first        (read_first),
    .read_chunk        (read_chunk),
    .read_word         (read_word),
    .read_grant        (read_grant),
    .read_closed       (read_closed),
    .fetch_valid       (fetch_valid),
    .fetch_open        (fetch_open),
    .fetch_first       (fetch_first),
    .fetch_chunk       (fetch_chunk),
    .fetch_word        (fetch_word),
    .fetch_ingress     (fetch_ingress),
    .fetch_grant       (fetch_grant),
    .fetch_closed      (fetch_closed),
    .return_valid      (return_valid),
    .return_data_valid (return_data_valid),
    .return_link_valid (return_link_valid),
    .return_data       (return_data),
    .return_bytes      (return_bytes),
    .return_link       (return_link),
    .return_ecc_fail   (return_ecc_fail),
    .drain_valid       (drain_valid),
    .drain_chunk       (drain_chunk),
    .drain_grant       (drain_grant),
    .drain_return      (drain_return),
    .progress_valid    (progress_valid),
    .progress_tag      (progress_tag),
    .progress_words    (progress_words),
    .ecc_inject_armed  (1'b0),
    .ecc_inject_double (1'b0),
    .ecc_inject_port   ('0),
    .ecc_inject_first  ('0),
    .ecc_inject_second ('0),
    .ecc_inject_used   (),
    .ecc_corrected     (),
    .ecc_uncorrectable ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TARGET EGRESS PORT
  logic                     desc_valid, desc_ready;
  descriptor_t              desc;
  logic                     mac_request, mac_grant, mac_valid;
  logic                     egress_read_valid;
  logic [CHUNK_W-1:0]       egress_read_chunk;
  logic                     egress_free_valid;
  logic [CHUNK_W-1:0]       egress_free_chunk;
  logic [9:0]               tx_free;
  logic                     tx_write;
  fifo_entry_t              tx_write_entry;
  logic [PORT_COUNTERS-1:0] egress_events;

  /* verilator lint_off PINCONNECTEMPTY */
  egress_port egress (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .in_valid          (desc_valid),
    .in_ready          (desc_ready),
    .in_desc           (desc),
    .drop_valid        (),
    .drop_ready        (1'b1),
    .drop_head         (),
    .free_count        (free_count),
    .queue_fraction    (4'd8),
    .progress_valid    (progress_valid),
    .progress_tag      (progress_tag),
    .progress_words    (progress_words),
    .read_valid        (egress_read_valid),
    .read_chunk        (egress_read_chunk),
    .read_grant        (read_grant[EGRESS]),
    .fetch_valid       (fetch_valid[EGRESS]),
    .fetch_chunk       (fetch_chunk[EGRESS]),
    .fetch_word        (fetch_word[EGRESS]),
    .fetch_open        (fetch_open[EGRESS]),
    .fetch_first       (fetch_first[EGRESS]),
    .fetch_ingress     (fetch_ingress[EGRESS]),
    .fetch_grant       (fetch_grant[EGRESS]),
    .fetch_closed      (fetch_closed[EGRESS]),
    .return_data_valid (return_data_valid[EGRESS]),
    .return_link_valid (return_link_valid[EGRESS]),
    .return_data       (return_data),
    .return_bytes      (return_bytes),
    .return_link       (return_link),
    .return_ecc_fail   (return_ecc_fail),
    .free_valid        (egress_free_valid),
    .free_ready        (free_ready[EGRESS]),
    .free_chunk        (egress_free_chunk),
    .mac_request       (mac_request),
    .mac_bank          (),
    .mac_index         (),
    .mac_grant         (mac_grant),
    .mac_valid         (mac_valid),
    .mac_data          (48'h02_4E_48_00_00_05),
    .port_mac          (48'h02_52_54_00_10_05),
    .tx_free           (tx_free),
    .tx_valid          (tx_write),
    .tx_entry          (tx_write_entry),
    .bank_release      (),
    .bank_release_bank (),
    .counter_pulse     (egress_events)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TX FIFO AND TRANSMIT MAC
  logic        tx_read_valid, tx_read_ready;
  fifo_entry_t tx_read_entry;
  logic        tx_event_valid;
  tx_outcome_t tx_event_outcome;
  logic [BYTE_COUNT_W-1:0] tx_event_bytes;
  logic [3:0]  txd_rise, txd_fall;
  logic        tx_ctl_rise, tx_ctl_fall;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo tx_fifo (
    .write_clock      (core_clk),
    .write_reset      (core_reset),
    .write_enable     (tx_write),
    .write_entry      (tx_write_entry),
    .write_free       (tx_free),
    .write_active     (),
    .write_reset_seen (),
    .read_clock       (tx_clk),
    .read_reset       (tx_reset),
    .read_ready       (tx_read_ready),
    .read_valid       (tx_read_valid),
    .read_entry       (tx_read_entry),
    .read_active      (),
    .read_reset_seen  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rgmii_tx_mac tx_mac (
    .tx_clock      (tx_clk),
    .tx_reset      (tx_reset),
    .read_valid    (tx_read_valid),
    .read_entry    (tx_read_entry),
    .read_ready    (tx_read_ready),
    .txd_rise      (txd_rise),
    .txd_fall      (txd_fall),
    .tx_ctl_rise   (tx_ctl_rise),
    .tx_ctl_fall   (tx_ctl_fall),
    .event_valid   (tx_event_valid),
    .event_ready   (1'b1),
    .event_outcome (tx_event_outcome),
    .event_bytes   (tx_event_bytes)
  );

  // DESCRIPTOR AND NEXT-HOP MAC
  // The descriptor is offered two cycles after the writer's start, well
  // before the start point, so the copy starts on the threshold.
  logic [1:0] desc_delay;
  logic       desc_sent;

  assign desc.head       = start_chunk[INGRESS];
  assign desc.nexthop    = '0;
  assign desc.bank       = 1'b0;
  assign desc.high_class = 1'b0;
  assign desc.ingress    = PORT_W'(INGRESS);
  assign desc.tag        = start_tag[INGRESS];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      desc_delay <= '0;
      desc_sent  <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      if (start_valid[INGRESS])
        desc_delay <= 2'd1;
      else if (desc_delay != 0)
        desc_delay <= desc_delay + 1'b1;
      if (desc_delay == 2'd2 && !desc_sent) begin
        desc_valid <= 1'b1;
        desc_sent  <= 1'b1;
      end else if (desc_valid && desc_ready)
        desc_valid <= 1'b0;
    end
    mac_grant <= mac_request && !mac_grant && !core_reset;
    mac_valid <= mac_grant;
  end

  // STORE READER 5 IS THE TARGET EGRESS PORT
  always_comb begin
    read_valid[EGRESS] = egress_read_valid;
    read_link[EGRESS]  = 1'b1;
    read_open[EGRESS]  = 1'b0;
    read_first[EGRESS] = 1'b0;
    read_chunk[EGRESS] = egress_read_chunk;
    read_word[EGRESS]  = 1'b0;
  end

  // BENCH WRITERS
  // Every other writer admits a frame, takes two chunks of its own (A for
  // its writes and links, B for the reads of the bench readers), writes
  // both and keeps a second reservation for allocations at the end.
  typedef enum int {B_ADMIT, B_ALLOC_A, B_ALLOC_B, B_WRITE, B_LINK, B_RELEASE, B_ADMIT_AGAIN, B_READY} bench_state_t;

  bench_state_t               bench_state [W];
  logic [W-1:0][CHUNK_W-1:0]  chunk_a, chunk_b;
  int                         bench_writes [W];
  logic                       loaded;          // longest waits from here on
  logic                       copy_started;
  logic                       setup_done;
  logic [W-1:0]               write_pending, link_pending, alloc_pending;
  logic                       target_write_new, target_link_new, target_alloc_new;
  logic                       target_write_seen, target_link_seen, target_alloc_seen;
  int                         bench_left [W];  // chunks left in the second reservation

  assign target_write_new = write_valid[INGRESS] && !target_write_seen;
  assign target_link_new  = link_valid[INGRESS] && !target_link_seen;
  assign target_alloc_new = alloc_valid[INGRESS] && !target_alloc_seen;

  always_ff @(posedge core_clk) begin
    target_write_seen <= write_valid[INGRESS] && !write_ready[INGRESS];
    target_link_seen  <= link_valid[INGRESS] && !link_ready[INGRESS];
    target_alloc_seen <= alloc_valid[INGRESS] && !alloc_ready[INGRESS];
  end

  always_comb begin
    setup_done = 1'b1;
    for (int p = 0; p < W; p++)
      if (p != INGRESS && bench_state[p] != B_READY)
        setup_done = 1'b0;
  end

  for (genvar p = 0; p < W; p++) begin : bench_writers
    if (p != INGRESS) begin : other
      assign admit_request[p] = bench_state[p] == B_ADMIT || bench_state[p] == B_ADMIT_AGAIN;
      assign release_valid[p] = bench_state[p] == B_RELEASE;
      assign release_count[p] = 5'd22;
      assign start_valid[p]   = 1'b0;
      assign start_chunk[p]   = '0;
      assign start_tag[p]     = '0;

      // The requests go up in the cycle of the target's own, so that both
      // are captured together and the target waits for all seven.
      assign alloc_valid[p] = bench_state[p] == B_ALLOC_A || bench_state[p] == B_ALLOC_B
                              || alloc_pending[p] || loaded && target_alloc_new && bench_left[p] > 0;
      assign write_valid[p] = bench_state[p] == B_WRITE || write_pending[p] || loaded && target_write_new;
      assign link_valid[p]  = bench_state[p] == B_LINK || link_pending[p] || loaded && target_link_new;
      assign write_chunk[p] = bench_state[p] == B_WRITE && bench_writes[p] >= 2 ? chunk_b[p] : chunk_a[p];
      assign write_word[p]  = 1'(bench_writes[p]);
      assign write_data[p]  = {8{32'(p << 16 | bench_writes[p])}};
      assign write_partial[p] = 1'b0;
      assign write_bytes[p]   = 5'd31;
      assign link_chunk[p]  = bench_state[p] == B_LINK ? chunk_b[p] : chunk_a[p];
      assign link_entry[p]  = link_next(chunk_b[p]);

      always_ff @(posedge core_clk)
        if (core_reset) begin
          bench_state[p]  <= B_ADMIT;
          bench_writes[p] <= 0;
          write_pending[p] <= 1'b0;
          link_pending[p]  <= 1'b0;
          alloc_pending[p] <= 1'b0;
          bench_left[p]    <= 0;
        end else begin
          case (bench_state[p])
            B_ADMIT:       if (admit_done[p]) bench_state[p] <= admit_ok[p] ? B_ALLOC_A : B_ADMIT;
            B_ALLOC_A:     if (alloc_ready[p]) begin chunk_a[p] <= alloc_chunk; bench_state[p] <= B_ALLOC_B; end
            B_ALLOC_B:     if (alloc_ready[p]) begin chunk_b[p] <= alloc_chunk; bench_state[p] <= B_WRITE; end
            B_WRITE:       if (write_ready[p]) begin
                             bench_writes[p] <= bench_writes[p] + 1;
                             if (bench_writes[p] == 3) bench_state[p] <= B_LINK;
                           end
            B_LINK:        if (link_ready[p]) bench_state[p] <= B_RELEASE;
            B_RELEASE:     bench_state[p] <= B_ADMIT_AGAIN;
            B_ADMIT_AGAIN: if (admit_done[p]) begin
                             bench_state[p] <= admit_ok[p] ? B_READY : B_ADMIT_AGAIN;
                             bench_left[p]  <= 24;
                           end
            default: ;
          endcase
          if (bench_state[p] == B_READY) begin
            if (write_valid[p] && write_ready[p])
              bench_writes[p] <= bench_writes[p] + 1;
            write_pending[p] <= write_valid[p] && !write_ready[p];
            link_pending[p]  <= link_valid[p] && !link_ready[p];
            alloc_pending[p] <= alloc_valid[p] && !alloc_ready[p];
            if (alloc_valid[p] && alloc_ready[p])
              bench_left[p] <= bench_left[p] - 1;
          end
        end
    end
  end

  // Chunks that the bench writers took at the end go straight back through
  // the free slots of the other egress ports.
  logic [CHUNK_W-1:0]        free_queue [W][$];
  logic [W-1:0]              bench_free_valid;
  logic [W-1:0][CHUNK_W-1:0] bench_free_chunk;

  always @(posedge core_clk)
    for (int p = 0; p < W; p++)
      if (p != EGRESS) begin
        if (p != INGRESS && bench_state[p] == B_READY && alloc_valid[p] && alloc_ready[p])
          free_queue[p].push_back(alloc_chunk);
        if (bench_free_valid[p] && free_ready[p])
          void'(free_queue[p].pop_front());
      end

  always_comb
    for (int p = 0; p < W; p++) begin
      bench_free_valid[p] = p != EGRESS && free_queue[p].size() > 0;
      bench_free_chunk[p] = bench_free_valid[p] ? free_queue[p][0] : '0;
      free_valid[p] = p == EGRESS ? egress_free_valid : bench_free_valid[p];
      free_chunk[p] = p == EGRESS ? egress_free_chunk : bench_free_chunk[p];
    end

  // LOAD WINDOW
  // Shortest waits up to the grant of word 0, longest after it.
  always_ff @(posedge core_clk)
    if (core_reset) begin
      copy_started <= 1'b0;
      loaded       <= 1'b0;
    end else if (fetch_grant[EGRESS] && fetch_first[EGRESS]) begin
      copy_started <= 1'b1;
      loaded       <= load;
    end

  // BENCH READERS
  // Links: every other reader asks for a link of chunk B in the cycle after
  // the target writer writes the link that the target port waits for, or
  // with a target link read of a chunk that is no current chunk, so that all
  // are eligible with the target's read. The round robin, left after the
  // target by its previous read, then serves the eight others first. The
  // bench asks for no link at any other time, because a grant between two
  // target reads would move the round robin on. The drain's place is taken
  // by the second drain reader, which leaves reader 8 free for data reads.
  logic [R-1:0] link_want;        // held link read of a bench reader
  logic [R-1:0] data_want;        // held data read of a bench reader
  logic [R-1:0] data_high;
  logic         drain_want;
  logic               link_written;     // a target link write in the cycle before
  logic [CHUNK_W-1:0] linked_chunk;
  logic               target_read_seen;
  logic               target_read_held;  // its chunk is the writer's current chunk
  logic               target_link_trigger;

  always_ff @(posedge core_clk) begin
    link_written     <= link_ready[INGRESS];
    linked_chunk     <= link_chunk[INGRESS];
    target_read_seen <= egress_read_valid && !read_grant[EGRESS];
  end

  assign target_read_held    = store.pointer_valid[INGRESS] && store.pointer_chunk[INGRESS] == egress_read_chunk;
  assign target_link_trigger = loaded && egress_read_valid
                               && (link_written && linked_chunk == egress_read_chunk
                                   || !target_read_seen && !target_read_held);

  // Data: with each new target fetch the six other egress ports ask for a
  // first word, NEXT a cycle later, and reader 8 an ordinary word. A port
  // whose first word is granted asks for ordinary words until the target
  // is served. Before the fetch NEXT takes one ordinary read whenever the
  // bench has none on the store, so that the round robin stands after NEXT
  // or the target: NEXT's first word is then granted last, and the seven
  // readers after it come before the target again.
  logic         target_fetch_seen;
  logic         target_fetch_new;
  logic         target_waiting;
  logic [W-1:0] high_due;          // first word still to ask in this round
  logic         next_primed;       // NEXT's ordinary read before the round is granted
  logic         bench_idle;

  always_ff @(posedge core_clk)
    target_fetch_seen <= fetch_valid[EGRESS] && !fetch_grant[EGRESS] && !fetch_closed[EGRESS];

  assign target_fetch_new = fetch_valid[EGRESS] && !target_fetch_seen;
  assign target_waiting   = fetch_valid[EGRESS] && !fetch_grant[EGRESS] && !fetch_closed[EGRESS];
  assign bench_idle       = data_want == '0;

  // Rotation: on the fetch of the last word the four ports before the
  // target read ordinary words, and the three ports after it each ask for
  // one first word, timed for the cycle in which the round robin would reach
  // the target. Each first word turns the order back to the port after it,
  // so the four ports come before the target again. Every port asks for at
  // most one first word, and still the wait passes 16 cycles.
  localparam int ROTATING = 3;
  int rotate_at [ROTATING] = '{4, 9, 14};
  int pace = 0;          // ordinary reads of a port: its grant before last at least this many cycles back

  initial begin
    void'($value$plusargs("rotate_at0=%d", rotate_at[0]));
    void'($value$plusargs("rotate_at1=%d", rotate_at[1]));
    void'($value$plusargs("rotate_at2=%d", rotate_at[2]));
    void'($value$plusargs("pace=%d", pace));
  end

  longint granted_last [W];
  longint granted_before [W];

  always @(posedge core_clk)
    for (int r = 0; r < W; r++)
      if (fetch_grant[r]) begin
        granted_before[r] = granted_last[r];
        granted_last[r]   = cycle;
      end
  logic [CHUNK_W-1:0] last_chunk;
  logic               rotating;
  longint             rotate_from;
  int                 rotate_step;

  always_ff @(posedge core_clk)
    if (alloc_valid[INGRESS] && alloc_ready[INGRESS])
      last_chunk <= alloc_chunk;

  function automatic int rotating_port(input int k);
    int r = EGRESS;
    for (int n = 0; n <= k; n++) begin
      r = (r + 1) % R;
      if (r >= W) r = 0;
    end
    return r;
  endfunction

  function automatic bit rotate_reader(input int r);
    for (int k = 0; k < ROTATING; k++)
      if (rotating_port(k) == r)
        return 1'b0;
    return r < W && r != EGRESS;
  endfunction

  always_ff @(posedge core_clk)
    if (core_reset || !target_waiting) begin
      rotating <= 1'b0;
    end else if (rotate && loaded && target_fetch_new && fetch_chunk[EGRESS] == last_chunk
                 && fetch_word[EGRESS] == 1'(((length - 1) / 32) % 2)) begin
      rotating    <= 1'b1;
      rotate_from <= cycle;
    end

  logic [R-1:0] link_ask, data_ask, high_ask;

  always_comb begin
    link_ask = '0;
    data_ask = '0;
    high_ask = '0;
    for (int r = 0; r < R; r++) begin
      if (r == EGRESS)
        continue;
      if (r < W) begin
        link_ask[r] = link_want[r] || target_link_trigger;
        // A port with a first word due asks for it in place of an ordinary word
        high_ask[r] = !data_want[r] && loaded && !rotate
                      && (target_fetch_new && r != NEXT || high_due[r]);
        if (rotating)
          for (int k = 0; k < ROTATING; k++)
            if (rotating_port(k) == r && cycle == rotate_from + rotate_at[k])
              high_ask[r] = !data_want[r];
        data_ask[r] = data_want[r] || high_ask[r]
                      || loaded && r == NEXT && bench_idle && !target_waiting && !next_primed
                      || rotate && loaded && target_fetch_new && rotate_reader(r)
                      || rotating && rotate_reader(r) && cycle + 2 >= granted_before[r] + pace;
      end else
        data_ask[r] = drain_data && (data_want[r] || loaded && target_fetch_new);
    end
  end

  logic [R-1:0] held_high;

  always_comb
    for (int r = 0; r < R; r++) begin
      if (r == EGRESS)
        continue;
      if (r < W) begin
        read_valid[r]  = link_ask[r];
        read_link[r]   = 1'b1;
        read_open[r]   = 1'b0;
        read_first[r]  = 1'b0;
        read_chunk[r]  = chunk_b[r == INGRESS ? (r + 1) % W : r];
        read_word[r]   = 1'b0;
        fetch_valid[r] = data_ask[r];
        fetch_open[r]  = 1'b0;
        fetch_first[r] = data_want[r] ? held_high[r] : high_ask[r];
        fetch_chunk[r] = chunk_b[r == INGRESS ? (r + 1) % W : r];
        fetch_word[r]  = 1'(r);
        fetch_ingress[r] = PORT_W'(r);
      end else begin
        read_valid[r]  = data_ask[r];
        read_link[r]   = 1'b0;
        read_open[r]   = 1'b0;
        read_first[r]  = 1'b0;
        read_chunk[r]  = chunk_b[0 == INGRESS ? 1 : 0];
        read_word[r]   = 1'b1;
      end
    end

  assign drain_valid = drain_want || target_link_trigger;
  assign drain_chunk = chunk_b[3];

  always_ff @(posedge core_clk)
    if (core_reset) begin
      link_want  <= '0;
      data_want  <= '0;
      held_high  <= '0;
      high_due   <= '0;
      drain_want <= 1'b0;
      next_primed <= 1'b0;
    end else begin
      for (int r = 0; r < R; r++) begin
        if (r == EGRESS)
          continue;
        if (r < W) begin
          link_want[r] <= link_ask[r] && !read_grant[r];
          data_want[r] <= data_ask[r] && !fetch_grant[r];
          if (data_ask[r] && !data_want[r])
            held_high[r] <= high_ask[r];
          // Ordinary words follow a granted first word while the target waits
          if (fetch_grant[r] && held_high[r] && target_waiting && !rotate)
            data_want[r] <= 1'b1;
          if (fetch_grant[r] && !held_high[r] && target_waiting && high_due == '0 && loaded
              && !rotate)
            data_want[r] <= 1'b1;
          if (fetch_grant[r] && held_high[r])
            held_high[r] <= 1'b0;
        end else begin
          data_want[r] <= data_ask[r] && !read_grant[r];
          if (read_grant[r] && target_waiting && loaded && drain_data)
            data_want[r] <= 1'b1;
        end
      end
      drain_want <= drain_valid && !drain_grant;

      // First words of the round
      if (target_fetch_new && loaded) begin
        for (int r = 0; r < W; r++)
          high_due[r] <= !rotate && r != EGRESS && (r == NEXT || data_want[r]);
        next_primed <= 1'b0;
      end else begin
        if (fetch_grant[NEXT] && !held_high[NEXT])
          next_primed <= 1'b1;
        for (int r = 0; r < W; r++)
          if (high_ask[r])
            high_due[r] <= 1'b0;
      end
      if (!target_waiting)
        high_due <= '0;
    end

  // MEASUREMENT
  // A data entry e of the frame must be in the MAC's head register in the
  // cycle in which the MAC would send byte 4e - 4, since it holds back four
  // bytes, and the END entry in the cycle of the last four bytes. The head
  // register takes entries only as the MAC needs them, so the bench times
  // each entry by the read side's synchronized write pointer, plus the
  // cycles the START entry took from there into the empty head register.
  // The lead of an entry is the cycle of need less that arrival.
  int     entries_total;
  real    fifo_write_ns [$];
  longint head_cycle [$];
  longint sync_cycle [$];          // the read side sees entry k written
  longint send0_cycle = -1;
  int     sent_bytes = 0;
  logic   head_was_data;
  int     outcome_seen = -1;
  int     outcome_bytes = 0;
  int     entry_written = 0;

  function automatic int written_seen(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return int'(binary);
  endfunction

  // TRACE
  bit trace = 0;
  initial void'($value$plusargs("trace=%d", trace));

  always @(posedge core_clk)
    if (trace && cycle > 3800) begin
      if (write_valid[INGRESS] && write_ready[INGRESS])
        $display("%0d write granted chunk %0d word %0d partial %0d", cycle, write_chunk[INGRESS], write_word[INGRESS], write_partial[INGRESS]);
      if (link_valid[INGRESS] && link_ready[INGRESS])
        $display("%0d link written chunk %0d last %0d", cycle, link_chunk[INGRESS], link_entry[INGRESS].last);
      if (target_fetch_new)
        $display("%0d fetch asked chunk %0d word %0d open %0d first %0d", cycle, fetch_chunk[EGRESS], fetch_word[EGRESS], fetch_open[EGRESS], fetch_first[EGRESS]);
      if (fetch_grant[EGRESS])
        $display("%0d fetch granted", cycle);
      if (fetch_closed[EGRESS])
        $display("%0d fetch closed", cycle);
      for (int r = 0; r < W; r++)
        if (r != EGRESS && fetch_grant[r])
          $display("%0d bench fetch granted reader %0d first %0d", cycle, r, fetch_first[r]);
      if (drain_data && read_grant[DRAIN_READER])
        $display("%0d bench data read granted reader 8", cycle);
      if (egress_read_valid && !target_read_seen)
        $display("%0d link read asked chunk %0d", cycle, egress_read_chunk);
      if (read_grant[EGRESS])
        $display("%0d link read granted", cycle);
      if (tx_write)
        $display("%0d tx entry kind %0d", cycle, tx_write_entry.kind);
    end

  // Entries written into the TX FIFO, with their data beyond word 0
  always @(posedge core_clk)
    if (tx_write) begin
      if (tx_write_entry.kind != ENTRY_END) begin
        fifo_write_ns.push_back(now_ns());
        if (entry_written >= 8) begin
          logic [31:0] expect_data;
          expect_data = '0;
          for (int j = 0; j < 4; j++)
            expect_data[8*j +: 8] = 4 * entry_written + j < length ? frame_byte(4 * entry_written + j) : 8'd0;
          if (tx_write_entry.data != expect_data) begin
            fail("data", $sformatf("entry %0d is %h, not %h", entry_written, tx_write_entry.data, expect_data));
          end
        end
        entry_written++;
      end else if (tx_write_entry.data[3:0] != STATUS_GOOD)
        fail("status", $sformatf("END entry with status %0d", tx_write_entry.data[3:0]));
    end

  // Head register of the MAC: a new entry is there in the cycle after a refill
  always @(posedge tx_clk) begin
    if (tx_mac.head_valid && (tx_mac.head_data || tx_mac.head_start) && !head_was_data)
      head_cycle.push_back(tx_cycle);
    head_was_data <= tx_mac.head_valid && (tx_mac.head_data || tx_mac.head_start) && !tx_mac.load;
    while (sync_cycle.size() < 2048 && int'(written_seen(tx_fifo.write_gray_synced)) > sync_cycle.size())
      sync_cycle.push_back(tx_cycle);
    if (tx_mac.send) begin
      if (send0_cycle < 0)
        send0_cycle = tx_cycle;
      sent_bytes++;
    end
    if (tx_event_valid && outcome_seen < 0) begin
      outcome_seen  = int'(tx_event_outcome);
      outcome_bytes = int'(tx_event_bytes);
    end
  end

  // TARGET WAITS
  longint fetch_asked, link_seen_at;
  int     longest_fetch = 0, final_fetch_wait = -1, last_link_wait = -1;
  int     longest_write = 0, longest_link = 0, longest_alloc = 0;
  int     write_age = 0, link_age = 0, alloc_age = 0;
  longint fetch_closed_at = -1;

  always @(posedge core_clk) begin
    if (target_fetch_new)
      fetch_asked = cycle;
    if (fetch_grant[EGRESS]) begin
      if (loaded && int'(cycle - fetch_asked) > longest_fetch)
        longest_fetch = int'(cycle - fetch_asked);
      final_fetch_wait   = int'(cycle - fetch_asked);
    end
    if (fetch_closed[EGRESS])
      fetch_closed_at = cycle;
    write_age <= write_valid[INGRESS] && !write_ready[INGRESS] ? write_age + 1 : 0;
    link_age  <= link_valid[INGRESS] && !link_ready[INGRESS] ? link_age + 1 : 0;
    alloc_age <= alloc_valid[INGRESS] && !alloc_ready[INGRESS] ? alloc_age + 1 : 0;
    if (write_valid[INGRESS] && write_ready[INGRESS]) begin
      if (write_age > longest_write && loaded) longest_write = write_age;
    end
    if (link_valid[INGRESS] && link_ready[INGRESS]) begin
      if (link_age > longest_link && loaded) longest_link = link_age;
    end
    if (alloc_valid[INGRESS] && alloc_ready[INGRESS] && alloc_age > longest_alloc && loaded)
      longest_alloc = alloc_age;
    if (link_ready[INGRESS] && link_entry[INGRESS].last)
      link_seen_at = cycle;
    if (read_grant[EGRESS] && link_seen_at > 0 && last_link_wait < 0 && cycle > link_seen_at)
      last_link_wait = int'(cycle - link_seen_at);
  end

  // RUN
  initial begin
    real tx_ns;
    int  words;
    real least_lead;
    int  least_word;
    longint crossing;
    wait (cycle == 3800);
    if (!setup_done)
      fail("setup", "the bench writers did not finish their setup before the frame");
    wait (outcome_seen >= 0 || cycle > 12000);
    repeat (20) @(posedge core_clk);

    if (outcome_seen < 0)
      fail("outcome", "the transmit MAC reported no outcome");
    else if (outcome_seen != int'(TX_SENT))
      fail("underrun", $sformatf("the frame ended with outcome %0d (TX_SENT is %0d) after %0d bytes",
                                 outcome_seen, int'(TX_SENT), sent_bytes));
    else if (outcome_bytes != length)
      fail("length", $sformatf("%0d bytes sent, not %0d", outcome_bytes, length));

    // Leads per word, from the first data entry of the word on
    entries_total = (length + 3) / 4;
    words = (length + 31) / 32;
    tx_ns = tx_period_ps / 1000.0;
    least_lead = 1.0e9;
    least_word = -1;
    if (head_cycle.size() < 1 || sync_cycle.size() < 1 || send0_cycle < 0)
      fail("measure", "no frame reached the MAC");
    else
      crossing = head_cycle[0] - sync_cycle[0];
    if (trace)
      $display("send0 %0d crossing %0d sync %p head %p", send0_cycle, crossing, sync_cycle, head_cycle);
    for (int w = 1; w < words && send0_cycle >= 0; w++) begin
      real lead;
      lead = 1.0e9;
      for (int k = 8 * w; k < 8 * w + 8 && k < entries_total; k++) begin
        if (k < sync_cycle.size()) begin
          real this_lead;
          this_lead = (send0_cycle + 4 * k - 4 - sync_cycle[k] - crossing) * tx_ns;
          if (this_lead < lead) lead = this_lead;
        end else
          lead = -1.0;
      end
      // The END entry must be there when the last four bytes are due, or the
      // MAC ends the frame as an underrun.
      if (w == words - 1) begin
        real end_lead;
        end_lead = entries_total >= sync_cycle.size() ? -1.0
                   : (send0_cycle + length - 4 - sync_cycle[entries_total] - crossing) * tx_ns;
        if (end_lead < lead) lead = end_lead;
      end
      $display("WORD %0d fifo_write_ns %0.1f lead_ns %0.1f", w,
               8 * w < fifo_write_ns.size() ? fifo_write_ns[8 * w] - FRAME_AT_NS : -1.0, lead);
      if (lead < least_lead) begin
        least_lead = lead;
        least_word = w;
      end
    end
    if (least_lead < 0.0)
      fail("late_word", $sformatf("word %0d reached the MAC %0.1f ns after it was needed", least_word, -least_lead));

    $display("STATS length %0d phase %0d tx_phase %0d load %0d rotate %0d drain_data %0d least_lead_ns %0.1f word %0d outcome %0d fetch %0d final_fetch %0d last_link_read %0d write %0d link %0d alloc %0d fetch_closed %0d",
             length, phase_ps, tx_phase_ps, load, rotate, drain_data, least_lead, least_word, outcome_seen,
             longest_fetch, final_fetch_wait, last_link_wait, longest_write, longest_link, longest_alloc,
             fetch_closed_at >= 0);
    $display("RESULT length %0d phase %0d tx_phase %0d %s", length, phase_ps, tx_phase_ps, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
