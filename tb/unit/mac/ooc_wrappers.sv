// Timing wrappers that join each MAC to its FIFO on one clock for out-of-context place and route.
module rx_path_timing
  import router_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  input  logic        read_ready,
  output logic        read_valid,
  output fifo_entry_t read_entry,
  output logic        read_active,
  output logic        read_reset_seen,
  output logic        overflow_toggle,
  output logic        clock_alive
);

  logic [9:0]  write_free;
  logic        write_active, write_enable;
  fifo_entry_t write_entry;

  rgmii_rx_mac u_mac (
    .rx_clock(clock), .rx_reset(reset), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall),
    .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall), .write_free(write_free),
    .write_active(write_active), .write_enable(write_enable), .write_entry(write_entry),
    .overflow_toggle(overflow_toggle), .clock_alive(clock_alive));

  async_fifo u_fifo (
    .write_clock(clock), .write_reset(reset), .write_enable(write_enable),
    .write_entry(write_entry), .write_free(write_free), .write_active(write_active),
    .write_reset_seen(),
    .read_clock(clock), .read_reset(reset), .read_ready(read_ready), .read_valid(read_valid),
    .read_entry(read_entry), .read_active(read_active), .read_reset_seen(read_reset_seen));

endmodule

module tx_path_timing
  import router_pkg::*;
  import mac_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    write_enable,
  input  fifo_entry_t             write_entry,
  output logic [9:0]              write_free,
  output logic                    write_active,
  output logic [3:0]              txd_rise,
  output logic [3:0]              txd_fall,
  output logic                    tx_ctl_rise,
  output logic                    tx_ctl_fall,
  output logic                    tx_frame,
  output logic [BYTE_COUNT_W-1:0] tx_bytes,
  output logic                    tx_underrun,
  output logic                    tx_bad_ended
);

  logic                    read_valid, read_ready;
  fifo_entry_t             read_entry;
  logic                    event_valid, event_ready;
  tx_outcome_t             event_outcome;
  logic [BYTE_COUNT_W-1:0] event_bytes;

  async_fifo u_fifo (
    .write_clock(clock), .write_reset(reset), .write_enable(write_enable),
    .write_entry(write_entry), .write_free(write_free), .write_active(write_active),
    .write_reset_seen(),
    .read_clock(clock), .read_reset(reset), .read_ready(read_ready), .read_valid(read_valid),
    .read_entry(read_entry), .read_active(), .read_reset_seen());

  rgmii_tx_mac u_mac (
    .tx_clock(clock), .tx_reset(reset), .read_valid(read_valid), .read_entry(read_entry),
    .read_ready(read_ready), .txd_rise(txd_rise), .txd_fall(txd_fall),
    .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall), .event_valid(event_valid),
    .event_ready(event_ready), .event_outcome(event_outcome), .event_bytes(event_bytes));

  tx_event_receiver u_receiver (
    .tx_clock(clock), .event_valid(event_valid), .event_ready(event_ready),
    .event_outcome(event_outcome), .event_bytes(event_bytes), .core_clock(clock),
    .core_reset(reset), .tx_frame(tx_frame), .tx_bytes(tx_bytes), .tx_underrun(tx_underrun),
    .tx_bad_ended(tx_bad_ended));

endmodule
