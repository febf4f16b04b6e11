// Core of the router: MACs, buffer, writers, engines, egress and host registers.
module router_core
  import router_pkg::*;
  import mac_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      tx_clk,
  input  logic                      tx_reset,
  input  logic [NUM_PORTS-1:0]      rx_clk,

  input  logic [NUM_PORTS-1:0][3:0] rx_data_rise,
  input  logic [NUM_PORTS-1:0][3:0] rx_data_fall,
  input  logic [NUM_PORTS-1:0]      rx_ctl_rise,
  input  logic [NUM_PORTS-1:0]      rx_ctl_fall,
  output logic [NUM_PORTS-1:0][3:0] tx_data_rise,
  output logic [NUM_PORTS-1:0][3:0] tx_data_fall,
  output logic [NUM_PORTS-1:0]      tx_ctl_rise,
  output logic [NUM_PORTS-1:0]      tx_ctl_fall,

  input  logic                      host_request,      // management domain
  input  logic                      host_write,
  input  logic [15:0]               host_address,
  input  logic [31:0]               host_write_data,
  output logic                      host_acknowledge,
  output logic [31:0]               host_read_data,
  output logic                      core_ready,
  output logic                      punt_interrupt
);

  localparam int W = NUM_PORTS;
  localparam int R = NUM_READERS;

  // HOST REGISTERS
  logic                          free_ready_all;
  logic [CHUNK_W-1:0]            free_count;
  logic [CHUNK_W-1:0]            reserved_count;
  logic [W-1:0]                  clock_lost;
  logic                          counter_read_request;
  logic [COUNTER_INDEX_W-1:0]    counter_read_index;
  logic                          counter_read_valid;
  logic [63:0]                   counter_read_value;
  logic                          counters_ready;
  logic [3:0]                    queue_fraction;
  logic                          active_bank;
  logic                          table_valid;
  logic [1:0][ENDPOINT_W:0]      endpoint_count;
  logic [W-1:0]                  bank_acquire;
  logic [W-1:0]                  bank_acquire_bank;
  logic [2*W-1:0]                bank_release;
  logic [2*W-1:0]                bank_release_bank;
  logic                          table_write_valid;
  logic [1:0]                    table_select;
  logic                          table_bank;
  logic [ENDPOINT_W-1:0]         table_index;
  logic [63:0]                   table_data;
  logic [W-1:0]                  port_receive_reset;
  logic                          ecc_inject_armed;
  logic                          ecc_inject_double;
  logic [PORT_W-1:0]             ecc_inject_port;
  logic [7:0]                    ecc_inject_first;
  logic [7:0]                    ecc_inject_second;
  logic                          ecc_inject_used;
  logic [W-1:0][47:0]            port_mac;
  logic [PUNT_REASONS-1:0]       punt_enable;
  logic [PUNT_REASONS-1:0][23:0] policer_rate;
  logic [PUNT_REASONS-1:0][15:0] policer_burst;
  logic                          punt_window_read;
  logic [8:0]                    punt_window_index;
  logic                          punt_window_valid;
  logic [31:0]                   punt_window_data;
  logic                          punt_release;
  logic [31:0]                   punt_header;
  logic                          punt_available;
  logic                          inject_window_write;
  logic [9:0]                    inject_window_index;
  logic [31:0]                   inject_window_data;
  logic                          inject_descriptor_write;
  logic [16:0]                   inject_descriptor;
  logic                          inject_refused;
  logic [10:0]                   inject_room;
  logic [2:0]                    inject_waiting;
  logic                          host_path_reset_seen;
  logic [W-1:0]                  punted;
  logic [W-1:0]                  punt_policed;
  logic [W-1:0]                  punt_full;
  logic [W-1:0]                  punt_withdrawn;
  logic [W-1:0]                  injected;
  logic [W-1:0]                  inject_refused_port;

  // CORE RESET COPIES
  // Each unit takes its own registered copy of the core reset, so that no
  // single flop drives every reset input across the device. Every copy is
  // one flop deep, so all units still leave reset in the same cycle, and the
  // keep stops synthesis from merging the copies again.
  logic registers_reset;
  logic counters_reset;
  logic free_list_reset;
  logic store_reset;
  logic mac_table_reset;
  logic crossbar_reset;
  logic punt_reset;
  logic inject_reset;

  (* keep *) always_ff @(posedge core_clk) registers_reset <= core_reset;
  (* keep *) always_ff @(posedge core_clk) counters_reset  <= core_reset;
  (* keep *) always_ff @(posedge core_clk) free_list_reset <= core_reset;
  (* keep *) always_ff @(posedge core_clk) store_reset     <= core_reset;
  (* keep *) always_ff @(posedge core_clk) mac_table_reset <= core_reset;
  (* keep *) always_ff @(posedge core_clk) crossbar_reset  <= core_reset;
  (* keep *) always_ff @(posedge core_clk) punt_reset      <= core_reset;
  (* keep *) always_ff @(posedge core_clk) inject_reset    <= core_reset;

  core_registers registers (
    .clock                (core_clk),
    .reset                (registers_reset),
    .host_request,
    .host_write,
    .host_address,
    .host_write_data,
    .host_acknowledge,
    .host_read_data,
    .core_ready,
    .free_ready_all,
    .free_count,
    .reserved_count,
    .clock_lost,
    .counter_read_request,
    .counter_read_index,
    .counter_read_valid,
    .counter_read_value,
    .counters_ready,
    .queue_fraction,
    .active_bank,
    .table_valid,
    .endpoint_count,
    .bank_acquire,
    .bank_acquire_bank,
    .bank_release,
    .bank_release_bank,
    .table_write_valid,
    .table_select,
    .table_bank,
    .table_index,
    .table_data,
    .port_receive_reset,
    .ecc_inject_armed,
    .ecc_inject_double,
    .ecc_inject_port,
    .ecc_inject_first,
    .ecc_inject_second,
    .ecc_inject_used,
    .port_mac,
    .punt_enable,
    .policer_rate,
    .policer_burst,
    .punt_window_read,
    .punt_window_index,
    .punt_window_valid,
    .punt_window_data,
    .punt_release,
    .punt_head           (punt_header),
    .punt_available,
    .punt_interrupt,
    .inject_window_write,
    .inject_window_index,
    .inject_window_data,
    .inject_descriptor_write,
    .inject_descriptor,
    .inject_refused,
    .inject_room,
    .inject_waiting,
    .host_path_reset_seen
  );

  // COUNTERS
  logic [NUM_COUNTERS-1:0]      count_event;
  logic [W-1:0][10:0]           rx_byte_amount;
  logic [W-1:0][10:0]           tx_byte_amount;
  logic                         ecc_corrected;
  logic                         ecc_uncorrectable;
  logic [W-1:0][PORT_COUNTERS-1:0] port_events;

  counter_bank counters (
    .clock         (core_clk),
    .reset         (counters_reset),
    .count_event,
    .rx_byte_amount,
    .tx_byte_amount,
    .read_request  (counter_read_request),
    .read_index    (counter_read_index),
    .read_valid    (counter_read_valid),
    .read_value    (counter_read_value),
    .ready         (counters_ready)
  );

  always_comb begin
    count_event = '0;
    for (int port = 0; port < W; port++)
      count_event[port*PORT_COUNTERS +: PORT_COUNTERS] = port_events[port];
    count_event[CNT_ECC_CORRECTED]     = ecc_corrected;
    count_event[CNT_ECC_UNCORRECTABLE] = ecc_uncorrectable;
    for (int port = 0; port < W; port++) begin
      count_event[CNT_INJECTED + port]       = injected[port];
      count_event[CNT_INJECT_REFUSED + port] = inject_refused_port[port];
    end
  end

  // FREE LIST AND DRAIN
  logic [W-1:0]                 admit_request;
  logic [W-1:0]                 admit_done;
  logic [W-1:0]                 admit_ok;
  logic [W-1:0]                 alloc_valid;
  logic [W-1:0]                 alloc_ready;
  logic [CHUNK_W-1:0]           alloc_chunk;
  logic [W-1:0]                 release_valid;
  logic [W-1:0][4:0]            release_count;
  logic [W-1:0]                 free_valid;
  logic [W-1:0]                 free_ready;
  logic [W-1:0][CHUNK_W-1:0]    free_chunk;
  logic [2*W-1:0]               drop_valid;
  logic [2*W-1:0]               drop_ready;
  logic [2*W-1:0][CHUNK_W-1:0]  drop_head;

  // chunk store readers: egress ports 0 to 7, drain 8
  logic [R-1:0]                 read_valid;
  logic [R-1:0]                 read_link;
  logic [R-1:0]                 read_open;
  logic [R-1:0]                 read_first;
  logic [R-1:0][CHUNK_W-1:0]    read_chunk;
  logic [R-1:0]                 read_word;
  logic [R-1:0]                 read_grant;
  // Egress ports read links on the read request and data on the fetch
  // request. The drain reads links alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [R-1:0]                 read_closed;
  logic [R-1:0]                 return_data_valid;
  logic [R-1:0]                 return_link_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [W-1:0]                 fetch_valid;
  logic [W-1:0]                 fetch_open;
  logic [W-1:0]                 fetch_first;
  logic [W-1:0][CHUNK_W-1:0]    fetch_chunk;
  logic [W-1:0]                 fetch_word;
  logic [W-1:0][PORT_W-1:0]     fetch_ingress;
  logic [W-1:0]                 fetch_grant;
  logic [W-1:0]                 fetch_closed;
  logic [R-1:0]                 return_valid;
  logic [WORD_W-1:0]            return_data;
  logic [4:0]                   return_bytes;
  link_entry_t                  return_link;
  logic                         return_ecc_fail;
  logic                         drain_valid;
  logic [CHUNK_W-1:0]           drain_chunk;
  logic                         drain_grant;
  logic                         drain_return;

  // host packet path on the free list and the store
  logic                         host_admit_request;
  logic [4:0]                   host_admit_count;
  logic                         host_admit_done;
  logic                         host_admit_ok;
  logic                         host_alloc_valid;
  logic                         host_alloc_ready;
  logic                         punt_free_valid;
  logic                         punt_free_ready;
  logic [CHUNK_W-1:0]           punt_free_chunk;
  logic                         punt_drop_valid;
  logic                         punt_drop_ready;
  logic [CHUNK_W-1:0]           punt_drop_head;
  logic                         inject_write_valid;
  logic                         inject_write_ready;
  logic [CHUNK_W-1:0]           inject_write_chunk;
  logic                         inject_write_word;
  logic [WORD_W-1:0]            inject_write_data;
  logic                         inject_write_partial;
  logic [4:0]                   inject_write_bytes;
  logic                         inject_write_done;
  logic                         inject_link_valid;
  logic                         inject_link_ready;
  logic [CHUNK_W-1:0]           inject_link_chunk;
  link_entry_t                  inject_link_entry;
  logic                         punt_read_valid;
  logic                         punt_read_link;
  logic [CHUNK_W-1:0]           punt_read_chunk;
  logic                         punt_read_word;
  logic                         punt_read_grant;
  logic                         punt_return_data_valid;
  logic                         punt_return_link_valid;

  free_list free_chunks (
    .core_clk,
    .core_reset    (free_list_reset),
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
    .read_valid    (read_valid[DRAIN_READER]),
    .read_link     (read_link[DRAIN_READER]),
    .read_chunk    (read_chunk[DRAIN_READER]),
    .read_grant    (read_grant[DRAIN_READER]),
    .return_valid  (return_valid[DRAIN_READER]),
    .return_link,
    .drain_valid,
    .drain_chunk,
    .drain_grant,
    .drain_return,
    .free_count,
    .reserved_count,
    .free_ready_all
  );

  assign read_open[DRAIN_READER]   = 1'b0;
  assign read_first[DRAIN_READER]  = 1'b0;
  assign read_word[DRAIN_READER]   = 1'b0;
  assign read_link[W-1:0]          = '1;
  assign read_open[W-1:0]          = '0;
  assign read_first[W-1:0]         = '0;
  assign read_word[W-1:0]          = '0;

  // CHUNK STORE
  logic [W-1:0]                 start_valid;
  logic [W-1:0][CHUNK_W-1:0]    start_chunk;
  logic [W-1:0][TAG_W-1:0]      start_tag;
  logic [W-1:0]                 write_valid;
  logic [W-1:0]                 write_ready;
  logic [W-1:0][CHUNK_W-1:0]    write_chunk;
  logic [W-1:0]                 write_word;
  logic [W-1:0][WORD_W-1:0]     write_data;
  logic [W-1:0]                 write_partial;
  logic [W-1:0][4:0]            write_bytes;
  logic [W-1:0]                 write_done;
  logic [W-1:0]                 link_valid;
  logic [W-1:0]                 link_ready;
  logic [W-1:0][CHUNK_W-1:0]    link_chunk;
  link_entry_t [W-1:0]          link_entry;
  logic [W-1:0]                 progress_valid;
  logic [W-1:0][TAG_W-1:0]      progress_tag;
  logic [W-1:0][5:0]            progress_words;

  chunk_store store (
    .core_clk,
    .core_reset    (store_reset),
    .start_valid,
    .start_chunk,
    .start_tag,
    .write_valid,
    .write_ready,
    .write_chunk,
    .write_word,
    .write_data,
    .write_partial,
    .write_bytes,
    .write_done,
    .link_valid,
    .link_ready,
    .link_chunk,
    .link_entry,
    .host_write_valid    (inject_write_valid),
    .host_write_ready    (inject_write_ready),
    .host_write_chunk    (inject_write_chunk),
    .host_write_word     (inject_write_word),
    .host_write_data     (inject_write_data),
    .host_write_partial  (inject_write_partial),
    .host_write_bytes    (inject_write_bytes),
    .host_write_done     (inject_write_done),
    .host_link_valid     (inject_link_valid),
    .host_link_ready     (inject_link_ready),
    .host_link_chunk     (inject_link_chunk),
    .host_link_entry     (inject_link_entry),
    .punt_read_valid,
    .punt_read_link,
    .punt_read_chunk,
    .punt_read_word,
    .punt_read_grant,
    .punt_return_valid       (),
    .punt_return_data_valid,
    .punt_return_link_valid,
    .read_valid,
    .read_link,
    .read_open,
    .read_first,
    .read_chunk,
    .read_word,
    .read_grant,
    .read_closed,
    .fetch_valid,
    .fetch_open,
    .fetch_first,
    .fetch_chunk,
    .fetch_word,
    .fetch_ingress,
    .fetch_grant,
    .fetch_closed,
    .return_valid,
    .return_data_valid,
    .return_link_valid,
    .return_data,
    .return_bytes,
    .return_link,
    .return_ecc_fail,
    .drain_valid,
    .drain_chunk,
    .drain_grant,
    .drain_return,
    .progress_valid,
    .progress_tag,
    .progress_words,
    .ecc_inject_armed,
    .ecc_inject_double,
    .ecc_inject_port,
    .ecc_inject_first,
    .ecc_inject_second,
    .ecc_inject_used,
    .ecc_corrected,
    .ecc_uncorrectable
  );

  // FORWARDING TABLES
  logic [W-1:0]                   endpoint_read;
  logic [W-1:0][ENDPOINT_W:0]     endpoint_address;
  logic [W-1:0][40:0]             endpoint_data;
  logic [W-1:0]                   hop_class_read;
  logic [W-1:0][9:0]              hop_class_address;
  logic [W-1:0][4:0]              hop_class_data;
  logic [W/2-1:0]                 table_hold;

  for (genvar copy = 0; copy < W / 2; copy++) begin : g_tables
    table_copy tables (
      .core_clk,
      .table_write_valid,
      .table_select,
      .table_write_bank  (table_bank),
      .table_write_index (table_index),
      .table_write_data  (table_data),
      .table_hold        (table_hold[copy]),
      .endpoint_read     (endpoint_read[2*copy +: 2]),
      .endpoint_address  (endpoint_address[2*copy +: 2]),
      .endpoint_data     (endpoint_data[2*copy +: 2]),
      .hop_class_read    (hop_class_read[2*copy +: 2]),
      .hop_class_address (hop_class_address[2*copy +: 2]),
      .hop_class_data    (hop_class_data[2*copy +: 2])
    );
  end

  logic [W-1:0]                   mac_request;
  logic [W-1:0]                   mac_bank;
  logic [W-1:0][NEXTHOP_W-1:0]    mac_index;
  logic [W-1:0]                   mac_grant;
  logic [W-1:0]                   mac_valid;
  logic [47:0]                    mac_data;

  nexthop_mac_table nexthop_macs (
    .core_clk,
    .core_reset    (mac_table_reset),
    .table_write_valid,
    .table_select,
    .table_write_bank  (table_bank),
    .table_write_index (table_index),
    .table_write_data  (table_data),
    .mac_request,
    .mac_bank,
    .mac_index,
    .mac_grant,
    .mac_valid,
    .mac_data
  );

  // DESCRIPTOR CROSSBAR
  logic [W-1:0]              desc_valid;
  logic [W-1:0]              desc_ready;
  descriptor_t [W-1:0]       desc;
  logic [W-1:0][PORT_W-1:0]  desc_port;
  logic [W-1:0]              egress_in_valid;
  logic [W-1:0]              egress_in_ready;
  descriptor_t [W-1:0]       egress_in_desc;
  logic                      host_desc_valid;
  logic                      host_desc_ready;
  descriptor_t               host_desc;
  logic [PORT_W-1:0]         host_desc_port;

  // engines to the punt path
  logic [W-1:0]              engine_punt_valid;
  logic [W-1:0]              engine_punt_ready;
  logic [W-1:0][CHUNK_W-1:0] engine_punt_head;
  punt_reason_t [W-1:0]      engine_punt_reason;
  logic [W-1:0][10:0]        engine_punt_cost;

  descriptor_crossbar crossbar (
    .core_clk,
    .core_reset    (crossbar_reset),
    .desc_valid,
    .desc_ready,
    .desc,
    .desc_port,
    .host_desc_valid,
    .host_desc_ready,
    .host_desc,
    .host_desc_port,
    .in_valid  (egress_in_valid),
    .in_ready  (egress_in_ready),
    .in_desc   (egress_in_desc)
  );

  // HOST PACKET PATH
  punt_path punt (
    .core_clk,
    .core_reset  (punt_reset),
    .engine_punt_valid,
    .engine_punt_ready,
    .engine_punt_head,
    .engine_punt_reason,
    .engine_punt_cost,
    .policer_rate,
    .policer_burst,
    .punt_window_read,
    .punt_window_index,
    .punt_window_valid,
    .punt_window_data,
    .punt_release,
    .punt_head   (punt_header),
    .punt_available,
    .punted,
    .punt_policed,
    .punt_full,
    .punt_withdrawn,
    .punt_drop_valid,
    .punt_drop_ready,
    .punt_drop_head,
    .punt_free_valid,
    .punt_free_ready,
    .punt_free_chunk,
    .punt_read_valid,
    .punt_read_link,
    .punt_read_chunk,
    .punt_read_word,
    .punt_read_grant,
    .punt_return_data_valid,
    .punt_return_link_valid,
    .return_data,
    .return_bytes,
    .return_link,
    .return_ecc_fail
  );

  inject_path inject (
    .core_clk,
    .core_reset  (inject_reset),
    .inject_window_write,
    .inject_window_index,
    .inject_window_data,
    .inject_descriptor_write,
    .inject_descriptor,
    .host_path_reset_seen,
    .inject_refused,
    .inject_room,
    .inject_waiting,
    .injected,
    .inject_refused_port,
    .host_admit_request,
    .host_admit_count,
    .host_admit_done,
    .host_admit_ok,
    .host_alloc_valid,
    .host_alloc_ready,
    .alloc_chunk,
    .host_write_valid    (inject_write_valid),
    .host_write_ready    (inject_write_ready),
    .host_write_chunk    (inject_write_chunk),
    .host_write_word     (inject_write_word),
    .host_write_data     (inject_write_data),
    .host_write_partial  (inject_write_partial),
    .host_write_bytes    (inject_write_bytes),
    .host_write_done     (inject_write_done),
    .host_link_valid     (inject_link_valid),
    .host_link_ready     (inject_link_ready),
    .host_link_chunk     (inject_link_chunk),
    .host_link_entry     (inject_link_entry),
    .host_desc_valid,
    .host_desc_ready,
    .host_desc,
    .host_desc_port
  );

  // PORTS
  for (genvar port = 0; port < W; port++) begin : g_port

    // PORT RESET COPIES
    logic receive_reset_copy;    // port control and writer
    logic engine_reset_copy;
    logic transmit_reset_copy;   // egress, TX FIFO write side, events

    (* keep *) always_ff @(posedge core_clk) receive_reset_copy  <= core_reset;
    (* keep *) always_ff @(posedge core_clk) engine_reset_copy   <= core_reset;
    (* keep *) always_ff @(posedge core_clk) transmit_reset_copy <= core_reset;

    // RECEIVE MAC AND RX FIFO
    logic        rx_reset_core;
    logic        rx_reset;
    logic        rx_clock_alive;
    logic        rx_overflow_toggle;
    logic        rx_preamble_toggle;
    logic        rx_sfd_toggle;
    logic [9:0]  rx_write_free;
    logic        rx_write_active;
    logic        rx_write_enable;
    fifo_entry_t rx_write_entry;
    logic        rx_read_valid;
    logic        rx_read_ready;
    fifo_entry_t rx_read_entry;
    logic        rx_fifo_reset_seen;

    reset_sync rx_reset_sync (
      .clock    (rx_clk[port]),
      .reset_in (rx_reset_core),
      .reset_out(rx_reset)
    );

    rgmii_rx_mac rx_mac (
      .rx_clock       (rx_clk[port]),
      .rx_reset,
      .rxd_rise       (rx_data_rise[port]),
      .rxd_fall       (rx_data_fall[port]),
      .rx_ctl_rise    (rx_ctl_rise[port]),
      .rx_ctl_fall    (rx_ctl_fall[port]),
      .write_free     (rx_write_free),
      .write_active   (rx_write_active),
      .write_enable   (rx_write_enable),
      .write_entry    (rx_write_entry),
      .overflow_toggle(rx_overflow_toggle),
      .preamble_toggle(rx_preamble_toggle),
      .sfd_toggle     (rx_sfd_toggle),
      .clock_alive    (rx_clock_alive)
    );

    async_fifo rx_fifo (
      .write_clock     (rx_clk[port]),
      .write_reset     (rx_reset_core),
      .write_enable    (rx_write_enable),
      .write_entry     (rx_write_entry),
      .write_free      (rx_write_free),
      .write_active    (rx_write_active),
      .write_reset_seen(),
      .read_clock      (core_clk),
      .read_reset      (rx_reset_core),
      .read_ready      (rx_read_ready),
      .read_valid      (rx_read_valid),
      .read_entry      (rx_read_entry),
      .read_active     (),
      .read_reset_seen (rx_fifo_reset_seen)
    );

    // PORT CONTROL
    logic          abort_request;
    frame_status_t abort_status;
    logic          abort_done;
    logic          clock_loss_event;
    logic          mac_overflow_event;

    port_control control (
      .core_clock        (core_clk),
      .core_reset        (receive_reset_copy),
      .port_reset        (port_receive_reset[port]),
      .rx_alive          (rx_clock_alive),
      .rx_overflow_toggle,
      .abort_request,
      .abort_status,
      .abort_done,
      .fifo_reset_seen   (rx_fifo_reset_seen),
      .rx_reset          (rx_reset_core),
      .clock_lost        (clock_lost[port]),
      .clock_loss_event,
      .overflow_event    (mac_overflow_event)
    );

    // CHUNK WRITER
    logic                     head_valid;
    logic                     head_ready;
    fifo_entry_t              head_entry;
    logic [CHUNK_W-1:0]       head_chunk;
    logic [TAG_W-1:0]         head_tag;
    logic                     engine_head_valid;
    logic                     engine_head_ready;
    fifo_entry_t              engine_head_entry;
    logic [CHUNK_W-1:0]       engine_head_chunk;
    logic [TAG_W-1:0]         engine_head_tag;
    logic [PORT_COUNTERS-1:0] writer_events;
    logic [10:0]              writer_bytes;

    chunk_writer writer (
      .core_clk,
      .core_reset        (receive_reset_copy),
      .read_valid    (rx_read_valid),
      .read_ready    (rx_read_ready),
      .read_entry    (rx_read_entry),
      .admit_request (admit_request[port]),
      .admit_done    (admit_done[port]),
      .admit_ok      (admit_ok[port]),
      .alloc_valid   (alloc_valid[port]),
      .alloc_ready   (alloc_ready[port]),
      .alloc_chunk,
      .release_valid (release_valid[port]),
      .release_count (release_count[port]),
      .start_valid   (start_valid[port]),
      .start_chunk   (start_chunk[port]),
      .start_tag     (start_tag[port]),
      .write_valid   (write_valid[port]),
      .write_ready   (write_ready[port]),
      .write_chunk   (write_chunk[port]),
      .write_word    (write_word[port]),
      .write_data    (write_data[port]),
      .write_partial (write_partial[port]),
      .write_bytes   (write_bytes[port]),
      .write_done    (write_done[port]),
      .link_valid    (link_valid[port]),
      .link_ready    (link_ready[port]),
      .link_chunk    (link_chunk[port]),
      .link_entry    (link_entry[port]),
      .head_valid,
      .head_ready,
      .head_entry,
      .head_chunk,
      .head_tag,
      .abort_request,
      .abort_status,
      .abort_done,
      .counter_pulse (writer_events),
      .counter_bytes (writer_bytes)
    );

    // HEAD STREAM SLICE
    // Registers the head stream in both directions, so that the writer's take
    // and the engine's capture enables never form one path.
    register_slice #(
      .WIDTH ($bits(fifo_entry_t) + CHUNK_W + TAG_W)
    ) head_slice (
      .clock     (core_clk),
      .reset     (engine_reset_copy),
      .in_valid  (head_valid),
      .in_ready  (head_ready),
      .in_data   ({head_entry, head_chunk, head_tag}),
      .out_valid (engine_head_valid),
      .out_ready (engine_head_ready),
      .out_data  ({engine_head_entry, engine_head_chunk, engine_head_tag})
    );

    // FORWARDING ENGINE
    logic [1:0]               engine_acquire;
    logic [1:0]               engine_release;
    logic [PORT_COUNTERS-1:0] engine_events;

    ipv4_engine #(.PORT(port)) engine (
      .core_clk,
      .core_reset (engine_reset_copy),
      .head_valid        (engine_head_valid),
      .head_ready        (engine_head_ready),
      .head_entry        (engine_head_entry),
      .head_chunk        (engine_head_chunk),
      .head_tag          (engine_head_tag),
      .port_mac          (port_mac[port]),
      .punt_enable,
      .table_valid,
      .active_bank,
      .endpoint_count,
      .table_hold        (table_hold[port / 2]),
      .endpoint_read     (endpoint_read[port]),
      .endpoint_address  (endpoint_address[port]),
      .endpoint_data     (endpoint_data[port]),
      .hop_class_read    (hop_class_read[port]),
      .hop_class_address (hop_class_address[port]),
      .hop_class_data    (hop_class_data[port]),
      .desc_valid        (desc_valid[port]),
      .desc_ready        (desc_ready[port]),
      .desc              (desc[port]),
      .desc_port         (desc_port[port]),
      .drop_valid        (drop_valid[port]),
      .drop_ready        (drop_ready[port]),
      .drop_head         (drop_head[port]),
      .punt_valid        (engine_punt_valid[port]),
      .punt_ready        (engine_punt_ready[port]),
      .punt_head         (engine_punt_head[port]),
      .punt_reason       (engine_punt_reason[port]),
      .punt_cost         (engine_punt_cost[port]),
      .bank_acquire      (engine_acquire),
      .bank_release      (engine_release),
      .counter_pulse     (engine_events)
    );

    assign bank_acquire[port]      = |engine_acquire;
    assign bank_acquire_bank[port] = engine_acquire[1];
    assign bank_release[port]      = |engine_release;
    assign bank_release_bank[port] = engine_release[1];

    // EGRESS
    logic                     tx_fifo_valid;
    fifo_entry_t              tx_fifo_entry;
    logic [9:0]               tx_fifo_free;
    logic [PORT_COUNTERS-1:0] egress_events;

    egress_port egress (
      .core_clk,
      .core_reset        (transmit_reset_copy),
      .in_valid          (egress_in_valid[port]),
      .in_ready          (egress_in_ready[port]),
      .in_desc           (egress_in_desc[port]),
      .drop_valid        (drop_valid[W + port]),
      .drop_ready        (drop_ready[W + port]),
      .drop_head         (drop_head[W + port]),
      .free_count,
      .queue_fraction,
      .progress_valid,
      .progress_tag,
      .progress_words,
      .read_valid        (read_valid[port]),
      .read_chunk        (read_chunk[port]),
      .read_grant        (read_grant[port]),
      .fetch_valid       (fetch_valid[port]),
      .fetch_chunk       (fetch_chunk[port]),
      .fetch_word        (fetch_word[port]),
      .fetch_open        (fetch_open[port]),
      .fetch_first       (fetch_first[port]),
      .fetch_ingress     (fetch_ingress[port]),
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
      .mac_request       (mac_request[port]),
      .mac_bank          (mac_bank[port]),
      .mac_index         (mac_index[port]),
      .mac_grant         (mac_grant[port]),
      .mac_valid         (mac_valid[port]),
      .mac_data,
      .port_mac          (port_mac[port]),
      .tx_free           (tx_fifo_free),
      .tx_valid          (tx_fifo_valid),
      .tx_entry          (tx_fifo_entry),
      .bank_release      (bank_release[W + port]),
      .bank_release_bank (bank_release_bank[W + port]),
      .counter_pulse     (egress_events)
    );

    // TX FIFO AND TRANSMIT MAC
    // Each port takes two copies of the transmit reset, one for the FIFO's
    // read side and one for the MAC, so that no flop drives both across the
    // device. Both are one flop deep, and the keep stops synthesis from
    // merging them again.
    logic tx_reset_fifo;
    logic tx_reset_mac;

    (* keep *) always_ff @(posedge tx_clk) tx_reset_fifo <= tx_reset;
    (* keep *) always_ff @(posedge tx_clk) tx_reset_mac  <= tx_reset;

    // The MAC's copy starts set, as its domain does. The MAC's sequence has
    // no reset of its own, so a copy that is unknown at the first edge would
    // leave it unknown in a four-state run.
    initial tx_reset_mac = 1'b1;

    logic                    tx_read_valid;
    logic                    tx_read_ready;
    fifo_entry_t             tx_read_entry;
    logic                    tx_event_valid;
    logic                    tx_event_ready;
    tx_outcome_t             tx_event_outcome;
    logic [BYTE_COUNT_W-1:0] tx_event_bytes;

    async_fifo tx_fifo (
      .write_clock     (core_clk),
      .write_reset     (transmit_reset_copy),
      .write_enable    (tx_fifo_valid),
      .write_entry     (tx_fifo_entry),
      .write_free      (tx_fifo_free),
      .write_active    (),
      .write_reset_seen(),
      .read_clock      (tx_clk),
      .read_reset      (tx_reset_fifo),
      .read_ready      (tx_read_ready),
      .read_valid      (tx_read_valid),
      .read_entry      (tx_read_entry),
      .read_active     (),
      .read_reset_seen ()
    );

    rgmii_tx_mac tx_mac (
      .tx_clock     (tx_clk),
      .tx_reset     (tx_reset_mac),
      .read_valid   (tx_read_valid),
      .read_entry   (tx_read_entry),
      .read_ready   (tx_read_ready),
      .txd_rise     (tx_data_rise[port]),
      .txd_fall     (tx_data_fall[port]),
      .tx_ctl_rise  (tx_ctl_rise[port]),
      .tx_ctl_fall  (tx_ctl_fall[port]),
      .event_valid  (tx_event_valid),
      .event_ready  (tx_event_ready),
      .event_outcome(tx_event_outcome),
      .event_bytes  (tx_event_bytes)
    );

    logic                    tx_frame;
    logic [BYTE_COUNT_W-1:0] tx_bytes;
    logic                    tx_underrun;
    logic                    tx_bad_ended;

    tx_event_receiver tx_events (
      .tx_clock        (tx_clk),
      .event_valid     (tx_event_valid),
      .event_ready     (tx_event_ready),
      .event_outcome   (tx_event_outcome),
      .event_bytes     (tx_event_bytes),
      .core_clock      (core_clk),
      .core_reset   (transmit_reset_copy),
      .tx_frame,
      .tx_bytes,
      .tx_underrun,
      .tx_bad_ended
    );

    // PREAMBLE AND SFD ERROR EVENTS
    logic preamble_synced, preamble_previous, preamble_event;
    logic sfd_synced, sfd_previous, sfd_event;

    sync_bit u_preamble_sync (
      .clock(core_clk), .reset(1'b0), .data_in(rx_preamble_toggle), .data_out(preamble_synced));
    sync_bit u_sfd_sync (
      .clock(core_clk), .reset(1'b0), .data_in(rx_sfd_toggle), .data_out(sfd_synced));

    always_ff @(posedge core_clk) begin
      preamble_previous <= preamble_synced;
      sfd_previous      <= sfd_synced;
      preamble_event    <= !receive_reset_copy && preamble_synced != preamble_previous;
      sfd_event         <= !receive_reset_copy && sfd_synced != sfd_previous;
    end

    // PORT COUNTERS
    // Byte counters have one source each and keep their amount in step, so
    // only the other counters go through the merge.
    logic [PORT_COUNTERS-1:0] control_events;
    logic [PORT_COUNTERS-1:0] transmit_events;
    logic [PORT_COUNTERS-1:0] merged_events;

    always_comb begin
      control_events = '0;
      control_events[CNT_RX_CLOCK_LOSS] = clock_loss_event;
      control_events[CNT_RX_OVERFLOW]   = mac_overflow_event;
      control_events[CNT_RX_PREAMBLE_ERROR] = preamble_event;
      control_events[CNT_RX_SFD_ERROR]      = sfd_event;
      transmit_events = '0;
      transmit_events[CNT_TX_UNDERRUN]      = tx_underrun;
      transmit_events[CNT_TX_BAD_ENDED]     = tx_bad_ended;
    end

    counter_merge #(.SOURCES(5), .WIDTH(PORT_COUNTERS)) merge (
      .clock       (core_clk),
      .reset       (transmit_reset_copy),
      .source_pulse({writer_events, engine_events, egress_events, control_events, transmit_events}),
      .merged_pulse(merged_events)
    );

    logic [PORT_COUNTERS-1:0] final_events;

    // The punt counters have the punt path as their only source.
    always_comb begin
      final_events = merged_events;
      final_events[CNT_PUNTED]         = punted[port];
      final_events[CNT_PUNT_POLICED]   = punt_policed[port];
      final_events[CNT_PUNT_FULL]      = punt_full[port];
      final_events[CNT_PUNT_WITHDRAWN] = punt_withdrawn[port];
      final_events[CNT_RX_BYTES]  = writer_events[CNT_RX_BYTES];
      final_events[CNT_TX_FRAMES] = tx_frame;
      final_events[CNT_TX_BYTES]  = tx_frame;
    end

    assign port_events[port] = final_events;

    assign rx_byte_amount[port] = writer_bytes;
    assign tx_byte_amount[port] = tx_bytes;
  end

endmodule
