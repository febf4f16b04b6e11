// Core side of the transmit outcome crossing, giving one counter pulse per frame.
module tx_event_receiver
  import router_pkg::*;
  import mac_pkg::*;
(
  // Transmit side
  input  logic                    tx_clock,
  input  logic                    event_valid,
  output logic                    event_ready,
  input  tx_outcome_t             event_outcome,
  input  logic [BYTE_COUNT_W-1:0] event_bytes,

  // Core side
  input  logic                    core_clock,
  input  logic                    core_reset,
  output logic                    tx_frame,          // CNT_TX_FRAMES, with tx_bytes
  output logic [BYTE_COUNT_W-1:0] tx_bytes,          // CNT_TX_BYTES amount
  output logic                    tx_underrun,
  output logic                    tx_bad_ended
);

  logic                    received;
  tx_outcome_t             outcome;
  logic [BYTE_COUNT_W-1:0] bytes;

  toggle_handshake #(.WIDTH($bits(tx_outcome_t) + BYTE_COUNT_W)) u_handshake (
    .source_clock     (tx_clock),
    .source_valid     (event_valid),
    .source_ready     (event_ready),
    .source_data      ({event_outcome, event_bytes}),
    .destination_clock(core_clock),
    .destination_reset(core_reset),
    .destination_valid(received),
    .destination_data ({outcome, bytes})
  );

  always_ff @(posedge core_clock) begin
    tx_frame         <= received && outcome == TX_SENT;
    tx_underrun      <= received && outcome == TX_UNDERRUN;
    tx_bad_ended     <= received && outcome == TX_BAD_ENDED;
    // TX_ECC_ENDED gives no pulse here, because the egress port has counted
    // the frame in CNT_TX_ECC already. TX_ABORTED gives none either, because
    // the transmit domain is reset only with the core, whose reset clears
    // every counter. TX_BAD_DISCARDED has no counter. The MAC discards only a
    // frame whose end directly follows its start, and the egress writes all
    // of word 0 first unless the end carries STATUS_ECC.
    tx_bytes         <= bytes;
  end

endmodule
