// Core side of the host bus, for out-of-context timing.
module host_core_timing
  import router_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         host_request,
  input  logic                         host_write,
  input  logic [15:0]                  host_address,
  input  logic [31:0]                  host_write_data,
  output logic                         host_acknowledge,
  output logic [31:0]                  host_read_data,
  output logic                         core_ready,
  input  logic                         free_ready_all,
  input  logic [CHUNK_W-1:0]           free_count,
  input  logic [CHUNK_W-1:0]           reserved_count,
  input  logic [NUM_PORTS-1:0]         clock_lost,
  input  logic [NUM_COUNTERS-1:0]      count_event,
  input  logic [NUM_PORTS-1:0][10:0]   rx_byte_amount,
  input  logic [NUM_PORTS-1:0][10:0]   tx_byte_amount,
  output logic [3:0]                   queue_fraction,
  output logic                         active_bank,
  output logic                         table_valid,
  output logic [1:0][ENDPOINT_W:0]     endpoint_count,
  input  logic [NUM_PORTS-1:0]         bank_acquire,
  input  logic [NUM_PORTS-1:0]         bank_acquire_bank,
  input  logic [2*NUM_PORTS-1:0]       bank_release,
  input  logic [2*NUM_PORTS-1:0]       bank_release_bank,
  output logic                         table_write_valid,
  output logic [1:0]                   table_select,
  output logic                         table_bank,
  output logic [ENDPOINT_W-1:0]        table_index,
  output logic [63:0]                  table_data,
  output logic [NUM_PORTS-1:0]         port_receive_reset,
  output logic                         ecc_inject_armed,
  output logic                         ecc_inject_double,
  output logic [PORT_W-1:0]            ecc_inject_port,
  output logic [7:0]                   ecc_inject_first,
  output logic [7:0]                   ecc_inject_second,
  input  logic                         ecc_inject_used,
  output logic [NUM_PORTS-1:0][47:0]   port_mac,
  output logic [PUNT_REASONS-1:0]      punt_enable,
  output logic [PUNT_REASONS-1:0][23:0] policer_rate,
  output logic [PUNT_REASONS-1:0][15:0] policer_burst,
  output logic                         punt_window_read,
  output logic [8:0]                   punt_window_index,
  input  logic                         punt_window_valid,
  input  logic [31:0]                  punt_window_data,
  output logic                         punt_release,
  input  logic [31:0]                  punt_head,
  input  logic                         punt_available,
  output logic                         punt_interrupt,
  output logic                         inject_window_write,
  output logic [9:0]                   inject_window_index,
  output logic [31:0]                  inject_window_data,
  output logic                         inject_descriptor_write,
  output logic [16:0]                  inject_descriptor,
  input  logic                         inject_refused,
  input  logic [10:0]                  inject_room,
  input  logic [2:0]                   inject_waiting,
  output logic                         host_path_reset_seen
);

  logic                       counter_read_request;
  logic [COUNTER_INDEX_W-1:0] counter_read_index;
  logic                       counter_read_valid;
  logic [63:0]                counter_read_value;
  logic                       counters_ready;

  core_registers u_registers (.*);

  counter_bank u_counters (
    .clock          (clock),
    .reset          (reset),
    .count_event    (count_event),
    .rx_byte_amount (rx_byte_amount),
    .tx_byte_amount (tx_byte_amount),
    .read_request   (counter_read_request),
    .read_index     (counter_read_index),
    .read_valid     (counter_read_valid),
    .read_value     (counter_read_value),
    .ready          (counters_ready)
  );

endmodule
