// Toggle handshake that carries one held word at a time into another clock domain.
module toggle_handshake #(
  parameter int WIDTH = 16
) (
  // SOURCE SIDE
  input  logic             source_clock,
  input  logic             source_valid,       // only while source_ready
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  // DESTINATION SIDE
  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic             destination_valid,  // one cycle per word
  output logic [WIDTH-1:0] destination_data
);

  // The source side has no reset and starts from its configuration value,
  // because a word sent while its own domain is in reset must still arrive.
  // A destination reset answers a pending word without delivering it, so the
  // source is never left waiting.
  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge, acknowledge_synced, request_synced;

  initial begin
    request     = 1'b0;
    held_data   = '0;
    acknowledge = 1'b0;
  end

  // SOURCE
  always_ff @(posedge source_clock)
    if (source_valid && source_ready) begin
      request   <= !request;
      held_data <= source_data;
    end

  sync_bit u_acknowledge_sync (
    .clock(source_clock), .reset(1'b0), .data_in(acknowledge), .data_out(acknowledge_synced));

  assign source_ready = request == acknowledge_synced;

  // DESTINATION
  // held_data is stable from one request toggle until the acknowledge returns,
  // so it is sampled without a synchronizer.
  sync_bit u_request_sync (
    .clock(destination_clock), .reset(1'b0), .data_in(request), .data_out(request_synced));

  always_ff @(posedge destination_clock) begin
    acknowledge       <= request_synced;
    destination_valid <= !destination_reset && request_synced != acknowledge;
    if (request_synced != acknowledge)
      destination_data <= held_data;
  end

`ifndef SYNTHESIS
  always @(posedge source_clock)
    if (source_valid && !source_ready)
      $fatal(1, "%m: word offered while the previous one is unanswered");
`endif

endmodule
