// Merges the counter events of several sources so that no event is lost when two meet.
module counter_merge #(
  parameter int SOURCES = 2,
  parameter int WIDTH   = 32
) (
  input  logic                           clock,
  input  logic                           reset,
  input  logic [SOURCES-1:0][WIDTH-1:0]  source_pulse,
  output logic [WIDTH-1:0]               merged_pulse
);

  // A counter gets at most one event per frame from each source, so a
  // backlog of seven never fills.
  logic [WIDTH-1:0][2:0] backlog;

  always_ff @(posedge clock) begin
    for (int counter = 0; counter < WIDTH; counter++) begin
      automatic int events = int'(backlog[counter]);
      for (int source = 0; source < SOURCES; source++)
        events += int'(source_pulse[source][counter]);
      merged_pulse[counter] <= events != 0;
      if (events > 8)
        backlog[counter] <= 3'd7;
      else if (events != 0)
        backlog[counter] <= 3'(events - 1);
      else
        backlog[counter] <= 3'd0;
    end
    if (reset) begin
      backlog      <= '0;
      merged_pulse <= '0;
    end
  end

endmodule
