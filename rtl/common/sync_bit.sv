// Two-flop synchronizer for a level that crosses into the destination clock.
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  (* async_reg = "true" *) logic [1:0] stages;

  // The configuration value matters where a synchronizer has no reset, as
  // in the toggle handshake, whose two sides must start equal.
  initial stages = {2{RESET_VALUE}};

  always_ff @(posedge clock)
    if (reset) stages <= {2{RESET_VALUE}};
    else       stages <= {stages[0], data_in};

  assign data_out = stages[1];

endmodule
