// Reset synchronizer: asserts at once, releases on the destination clock.
module reset_sync (
  input  logic clock,
  input  logic reset_in,   // asynchronous, active high
  output logic reset_out
);

  (* async_reg = "true" *) logic [2:0] stages;

  always_ff @(posedge clock or posedge reset_in)
    if (reset_in) stages <= 3'b111;
    else          stages <= {stages[1:0], 1'b0};

  assign reset_out = stages[2];

endmodule
