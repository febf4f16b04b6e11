// Round-robin arbiter whose high class goes ahead of the other requests.
module store_round_robin #(
  parameter int N          = 8,
  parameter bit WIDE_GRANT = 1'b0   // grant registered a cycle ahead, for a wide multiplexer
) (
  input  logic         clock,
  input  logic         reset,
  input  logic [N-1:0] request,     // every request, the high class included
  input  logic [N-1:0] high,        // requests served first
  output logic [N-1:0] grant
);

  // The order after a grant to g: g + 1 first, g last.
  function automatic logic [N*N-1:0] order_after(input int g);
    for (int w = 0; w < N; w++)
      for (int j = 0; j < N; j++)
        order_after[w*N + j] = (j - g - 1 + 2 * N) % N < (w - g - 1 + 2 * N) % N;
  endfunction

  // PICK
  // Bit w * N + j of an order is set when j is served before w. The order
  // comes from registers, so each grant bit is a shallow function of the
  // requests.
  function automatic logic [N-1:0] first_in(input logic [N-1:0] vector, input logic [N*N-1:0] order);
    for (int w = 0; w < N; w++)
      first_in[w] = vector[w] && !(|(vector & order[w*N +: N]));
  endfunction

  function automatic logic [N*N-1:0] order_of(input logic [N-1:0] above);
    for (int w = 0; w < N; w++)
      for (int j = 0; j < N; j++)
        order_of[w*N + j] = j != w && ((above[j] && !above[w]) || (above[j] == above[w] && j < w));
  endfunction

  if (WIDE_GRANT) begin : registered
    // The grant is a flop, picked a cycle ahead from the requests and the
    // order that the next cycle will hold, so it drives the wide multiplexer
    // straight from its flop. The grant of a cycle is the winner among the
    // requests of the cycle before, so the positions after the winner, which
    // go first next, are decoded from the one-hot grant flop. An earlier form
    // found the winner again from captured requests on a carry chain, and
    // that chain was the longest path of the write arbiter on grade 7.
    logic [N-1:0]   above;          // positions after the last grant
    logic [N-1:0]   above_next;
    logic [N-1:0]   order_next;     // above in the next cycle
    logic [N-1:0]   next_candidates;

    always_comb
      for (int j = 0; j < N; j++) begin
        above_next[j] = 1'b0;
        for (int i = 0; i < j; i++)
          above_next[j] = above_next[j] | grant[i];
      end

    assign order_next      = reset ? '1 : |grant ? above_next : above;
    assign next_candidates = reset ? '0 : |high ? high : request;

    always_ff @(posedge clock) begin
      above <= order_next;
      grant <= first_in(next_candidates, order_of(order_next));
    end
  end else begin : from_grant
    // Each bit of the next order is an OR of the grant bits after which j
    // comes before w. Only a grant of the other requests moves the order.
    // A high grant that moved it could put a waiting request back at the
    // end of the order, and its wait would no longer be bounded by one
    // grant to each other requester.
    logic [N*N-1:0] ahead;
    logic [N*N-1:0] ahead_next;
    logic [N-1:0]   pick;

    assign pick  = first_in(request, ahead);
    assign grant = |high ? first_in(high, ahead) : pick;

    always_comb begin
      ahead_next = '0;
      for (int g = 0; g < N; g++)
        ahead_next = ahead_next | (order_after(g) & {N*N{pick[g]}});
    end

    always_ff @(posedge clock)
      if (reset)
        ahead <= order_after(N - 1);
      else if (|request && !(|high))
        ahead <= ahead_next;
  end

endmodule
