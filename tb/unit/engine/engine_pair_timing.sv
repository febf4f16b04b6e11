// Two engines on one table copy with every port registered, for out-of-context timing.
module engine_pair_timing
  import router_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset,

  input  logic [1:0]                     head_valid,
  output logic [1:0]                     head_ready,
  input  fifo_entry_t [1:0]              head_entry,
  input  logic [1:0][CHUNK_W-1:0]        head_chunk,
  input  logic [1:0][TAG_W-1:0]          head_tag,

  input  logic [1:0][47:0]               port_mac,
  input  logic                           table_valid,
  input  logic                           active_bank,
  input  logic [1:0][ENDPOINT_W:0]       endpoint_count,
  input  logic [PUNT_REASONS-1:0]        punt_enable,

  input  logic                           table_write_valid,
  input  logic [1:0]                     table_select,
  input  logic                           table_write_bank,
  input  logic [ENDPOINT_W-1:0]          table_write_index,
  input  logic [63:0]                    table_write_data,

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
  output logic [1:0][1:0]                bank_acquire,
  output logic [1:0][1:0]                bank_release,
  output logic [1:0][PORT_COUNTERS-1:0]  counter_pulse
);

  // INPUT REGISTERS
  logic                      reset_in;
  logic [1:0]                head_valid_in;
  fifo_entry_t [1:0]         head_entry_in;
  logic [1:0][CHUNK_W-1:0]   head_chunk_in;
  logic [1:0][TAG_W-1:0]     head_tag_in;
  logic [1:0][47:0]          port_mac_in;
  logic                      table_valid_in;
  logic                      active_bank_in;
  logic [1:0][ENDPOINT_W:0]  endpoint_count_in;
  logic [PUNT_REASONS-1:0]   punt_enable_in;
  logic                      table_write_valid_in;
  logic [1:0]                table_select_in;
  logic                      table_write_bank_in;
  logic [ENDPOINT_W-1:0]     table_write_index_in;
  logic [63:0]               table_write_data_in;
  logic [1:0]                desc_ready_in;
  logic [1:0]                drop_ready_in;
  logic [1:0]                punt_ready_in;

  always_ff @(posedge clock) begin
    reset_in             <= reset;
    head_valid_in        <= head_valid;
    head_entry_in        <= head_entry;
    head_chunk_in        <= head_chunk;
    head_tag_in          <= head_tag;
    port_mac_in          <= port_mac;
    table_valid_in       <= table_valid;
    active_bank_in       <= active_bank;
    endpoint_count_in    <= endpoint_count;
    punt_enable_in       <= punt_enable;
    table_write_valid_in <= table_write_valid;
    table_select_in      <= table_select;
    table_write_bank_in  <= table_write_bank;
    table_write_index_in <= table_write_index;
    table_write_data_in  <= table_write_data;
    desc_ready_in        <= desc_ready;
    drop_ready_in        <= drop_ready;
    punt_ready_in        <= punt_ready;
  end

  // ENGINES AND TABLE COPY
  logic                      table_hold;
  logic [1:0]                endpoint_read;
  logic [1:0][ENDPOINT_W:0]  endpoint_address;
  logic [1:0][40:0]          endpoint_data;
  logic [1:0]                hop_class_read;
  logic [1:0][9:0]           hop_class_address;
  logic [1:0][4:0]           hop_class_data;

  logic [1:0]                head_ready_out;
  logic [1:0]                desc_valid_out;
  descriptor_t [1:0]         desc_out;
  logic [1:0][PORT_W-1:0]    desc_port_out;
  logic [1:0]                drop_valid_out;
  logic [1:0][CHUNK_W-1:0]   drop_head_out;
  logic [1:0]                punt_valid_out;
  logic [1:0][CHUNK_W-1:0]   punt_head_out;
  punt_reason_t [1:0]        punt_reason_out;
  logic [1:0][10:0]          punt_cost_out;
  logic [1:0][1:0]           bank_acquire_out;
  logic [1:0][1:0]           bank_release_out;
  logic [1:0][PORT_COUNTERS-1:0] counter_pulse_out;

  for (genvar side = 0; side < 2; side++) begin : g_engine
    ipv4_engine #(.PORT(side)) engine (
      .core_clk         (clock),
      .core_reset       (reset_in),
      .head_valid       (head_valid_in[side]),
      .head_ready       (head_ready_out[side]),
      .head_entry       (head_entry_in[side]),
      .head_chunk       (head_chunk_in[side]),
      .head_tag         (head_tag_in[side]),
      .port_mac         (port_mac_in[side]),
      .table_valid      (table_valid_in),
      .active_bank      (active_bank_in),
      .endpoint_count   (endpoint_count_in),
      .punt_enable      (punt_enable_in),
      .table_hold       (table_hold),
      .endpoint_read    (endpoint_read[side]),
      .endpoint_address (endpoint_address[side]),
      .endpoint_data    (endpoint_data[side]),
      .hop_class_read   (hop_class_read[side]),
      .hop_class_address(hop_class_address[side]),
      .hop_class_data   (hop_class_data[side]),
      .desc_valid       (desc_valid_out[side]),
      .desc_ready       (desc_ready_in[side]),
      .desc             (desc_out[side]),
      .desc_port        (desc_port_out[side]),
      .drop_valid       (drop_valid_out[side]),
      .drop_ready       (drop_ready_in[side]),
      .drop_head        (drop_head_out[side]),
      .punt_valid       (punt_valid_out[side]),
      .punt_ready       (punt_ready_in[side]),
      .punt_head        (punt_head_out[side]),
      .punt_reason      (punt_reason_out[side]),
      .punt_cost        (punt_cost_out[side]),
      .bank_acquire     (bank_acquire_out[side]),
      .bank_release     (bank_release_out[side]),
      .counter_pulse    (counter_pulse_out[side])
    );
  end

  table_copy tables (
    .core_clk         (clock),
    .table_write_valid(table_write_valid_in),
    .table_select     (table_select_in),
    .table_write_bank (table_write_bank_in),
    .table_write_index(table_write_index_in),
    .table_write_data (table_write_data_in),
    .table_hold       (table_hold),
    .endpoint_read    (endpoint_read),
    .endpoint_address (endpoint_address),
    .endpoint_data    (endpoint_data),
    .hop_class_read   (hop_class_read),
    .hop_class_address(hop_class_address),
    .hop_class_data   (hop_class_data)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clock) begin
    head_ready    <= head_ready_out;
    desc_valid    <= desc_valid_out;
    desc          <= desc_out;
    desc_port     <= desc_port_out;
    drop_valid    <= drop_valid_out;
    drop_head     <= drop_head_out;
    punt_valid    <= punt_valid_out;
    punt_head     <= punt_head_out;
    punt_reason   <= punt_reason_out;
    punt_cost     <= punt_cost_out;
    bank_acquire  <= bank_acquire_out;
    bank_release  <= bank_release_out;
    counter_pulse <= counter_pulse_out;
  end

endmodule
