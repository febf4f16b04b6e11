// Descriptor switch from the engines to the egress ports, round robin per port.
module descriptor_crossbar
  import router_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset,

  // ENGINES
  input  logic [NUM_PORTS-1:0]               desc_valid,
  output logic [NUM_PORTS-1:0]               desc_ready,
  input  descriptor_t [NUM_PORTS-1:0]        desc,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   desc_port,

  // HOST WRITER
  input  logic                               host_desc_valid,
  output logic                               host_desc_ready,
  input  descriptor_t                        host_desc,
  input  logic [PORT_W-1:0]                  host_desc_port,

  // EGRESS PORTS
  output logic [NUM_PORTS-1:0]               in_valid,
  input  logic [NUM_PORTS-1:0]               in_ready,
  output descriptor_t [NUM_PORTS-1:0]        in_desc
);

  // Each egress port registers a one-hot grant, so the descriptor multiplexer
  // and the ready return are driven from flops and not from the arbiter.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant;     // [egress][engine]
  logic [NUM_PORTS-1:0]                host_grant;

  for (genvar egress = 0; egress < NUM_PORTS; egress++) begin : g_egress
    logic [NUM_PORTS-1:0] offer;
    logic [NUM_PORTS-1:0] above_last;             // engines after the last grant
    logic [NUM_PORTS-1:0] after_last;
    logic [NUM_PORTS-1:0] pick_after;
    logic [NUM_PORTS-1:0] pick_first;
    logic [NUM_PORTS-1:0] pick;
    logic [NUM_PORTS-1:0] last;                   // engine granted last, one-hot
    logic                 host_offer;

    // ROUND ROBIN
    // The engine granted now is left out of the next choice, because its
    // offer is taken in this cycle or held by the grant. The lowest offer is
    // found in LUTs and not by x & -x, which maps to a carry chain behind the
    // offers.
    always_comb
      for (int engine = 0; engine < NUM_PORTS; engine++)
        offer[engine] = desc_valid[engine] && desc_port[engine] == PORT_W'(egress) && !grant[egress][engine];

    always_comb
      for (int engine = 0; engine < NUM_PORTS; engine++) begin
        above_last[engine] = 1'b0;
        for (int lower = 0; lower < engine; lower++)
          above_last[engine] = above_last[engine] || last[lower];
      end

    assign after_last = offer & above_last;

    always_comb
      for (int engine = 0; engine < NUM_PORTS; engine++) begin
        pick_after[engine] = after_last[engine];
        pick_first[engine] = offer[engine];
        for (int lower = 0; lower < engine; lower++) begin
          pick_after[engine] = pick_after[engine] && !after_last[lower];
          pick_first[engine] = pick_first[engine] && !offer[lower];
        end
      end

    assign pick = after_last != '0 ? pick_after : pick_first;

    // HOST OFFER
    // The host writer comes last and is offered only in a cycle with no
    // engine offer, so it never enters the round robin.
    assign host_offer = host_desc_valid && host_desc_port == PORT_W'(egress) && !host_grant[egress];

    // Any offer gives a pick, and the offers reach the clock enable of last
    // sooner than the pick does.
    always_ff @(posedge core_clk)
      if (core_reset) begin
        grant[egress] <= '0;
        host_grant[egress] <= 1'b0;
        in_valid[egress] <= 1'b0;
        last <= NUM_PORTS'(1) << (NUM_PORTS - 1);
      end else if (!in_valid[egress] || in_ready[egress]) begin
        grant[egress] <= pick;
        host_grant[egress] <= host_offer && offer == '0;
        in_valid[egress] <= offer != '0 || host_offer;
        if (offer != '0)
          last <= pick;
      end

    // DESCRIPTOR
    always_comb begin
      in_desc[egress] = host_desc & {$bits(descriptor_t){host_grant[egress]}};
      for (int engine = 0; engine < NUM_PORTS; engine++)
        in_desc[egress] |= desc[engine] & {$bits(descriptor_t){grant[egress][engine]}};
    end
  end

  // READY
  for (genvar engine = 0; engine < NUM_PORTS; engine++) begin : g_engine
    logic [NUM_PORTS-1:0] granted;                // by each egress port

    for (genvar egress = 0; egress < NUM_PORTS; egress++) begin : g_column
      assign granted[egress] = grant[egress][engine];
    end

    assign desc_ready[engine] = (granted & in_ready) != '0;
  end

  assign host_desc_ready = (host_grant & in_ready) != '0;

endmodule
