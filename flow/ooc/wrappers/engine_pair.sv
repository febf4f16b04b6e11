// Two forwarding engines on one table copy, as each pair of ports is built in the core.
module engine_pair
  import router_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_reset,

  // HEAD STREAMS
  input  logic [1:0]                     head_valid,
  output logic [1:0]                     head_ready,
  input  fifo_entry_t [1:0]              head_entry,
  input  logic [1:0][CHUNK_W-1:0]        head_chunk,
  input  logic [1:0][TAG_W-1:0]          head_tag,

  // CONFIGURATION
  input  logic [1:0][47:0]               port_mac,
  input  logic                           table_valid,
  input  logic                           active_bank,
  input  logic [1:0][ENDPOINT_W:0]       endpoint_count,
  input  logic [PUNT_REASONS-1:0]        punt_enable,

  // HOST TABLE WRITE
  input  logic                           table_write_valid,
  input  logic [1:0]                     table_select,
  input  logic                           table_write_bank,
  input  logic [ENDPOINT_W-1:0]          table_write_index,
  input  logic [63:0]                    table_write_data,

  // DESCRIPTORS, DROPS AND PUNTS
  output logic [1:0]                     desc_valid,
  input  logic [1:0]                     desc_ready,
  output descriptor_t [1:0]              desc,
  output logic [1:0][PORT_W-1:0]         desc_port,
  output logic [1:0]                     drop_valid,
  input  logic [1:0]                     drop_ready,
  output logic [1:0][CHUNK_W-1:0]        drop_head,
  output logic [1:0]                     punt_valid,
  input  logic [1:0]                     punt_ready,
  output logic [1:0][CHUNK_W-1:0]        punt_head,
  output logic [1:0][2:0]                punt_reason,
  output logic [1:0][10:0]               punt_cost,

  // EVENTS
  output logic [1:0][1:0]                bank_acquire,
  output logic [1:0][1:0]                bank_release,
  output logic [1:0][PORT_COUNTERS-1:0]  counter_pulse
);

  // TABLE COPY
  logic                      table_hold;
  logic [1:0]                endpoint_read;
  logic [1:0][ENDPOINT_W:0]  endpoint_address;
  logic [1:0][40:0]          endpoint_data;
  logic [1:0]                hop_class_read;
  logic [1:0][9:0]           hop_class_address;
  logic [1:0][4:0]           hop_class_data;

  table_copy tables (
    .core_clk,
    .table_write_valid,
    .table_select,
    .table_write_bank,
    .table_write_index,
    .table_write_data,
    .table_hold,
    .endpoint_read,
    .endpoint_address,
    .endpoint_data,
    .hop_class_read,
    .hop_class_address,
    .hop_class_data
  );

  // ENGINES
  for (genvar side = 0; side < 2; side++) begin : g_engine
    ipv4_engine #(.PORT(side)) engine (
      .core_clk,
      .core_reset,
      .head_valid        (head_valid[side]),
      .head_ready        (head_ready[side]),
      .head_entry        (head_entry[side]),
      .head_chunk        (head_chunk[side]),
      .head_tag          (head_tag[side]),
      .port_mac          (port_mac[side]),
      .table_valid,
      .active_bank,
      .endpoint_count,
      .punt_enable,
      .table_hold,
      .endpoint_read     (endpoint_read[side]),
      .endpoint_address  (endpoint_address[side]),
      .endpoint_data     (endpoint_data[side]),
      .hop_class_read    (hop_class_read[side]),
      .hop_class_address (hop_class_address[side]),
      .hop_class_data    (hop_class_data[side]),
      .desc_valid        (desc_valid[side]),
      .desc_ready        (desc_ready[side]),
      .desc              (desc[side]),
      .desc_port         (desc_port[side]),
      .drop_valid        (drop_valid[side]),
      .drop_ready        (drop_ready[side]),
      .drop_head         (drop_head[side]),
      .punt_valid        (punt_valid[side]),
      .punt_ready        (punt_ready[side]),
      .punt_head         (punt_head[side]),
      .punt_reason       (punt_reason[side]),
      .punt_cost         (punt_cost[side]),
      .bank_acquire      (bank_acquire[side]),
      .bank_release      (bank_release[side]),
      .counter_pulse     (counter_pulse[side])
    );
  end

endmodule
