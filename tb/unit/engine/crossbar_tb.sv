`timescale 1ns/1ns
// Descriptor crossbar against per-engine queues: routing, order, stability and fairness.
module crossbar_tb;
  import router_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  int errors = 0;
  int check_errors [string];

  function automatic void fail(string check, string text);
    errors++;
    if (!check_errors.exists(check))
      check_errors[check] = 0;
    check_errors[check]++;
    if (errors <= 40 || check_errors[check] == 1)
      $display("ERROR [%s] cycle %0d: %s", check, cycle, text);
  endfunction

  // DESIGN
  logic                             core_reset = 1'b1;
  logic [NUM_PORTS-1:0]             desc_valid = '0;
  logic [NUM_PORTS-1:0]             desc_ready;
  descriptor_t [NUM_PORTS-1:0]      desc = '0;
  logic [NUM_PORTS-1:0][PORT_W-1:0] desc_port = '0;
  logic [NUM_PORTS-1:0]             in_valid;
  logic [NUM_PORTS-1:0]             in_ready = '0;
  descriptor_t [NUM_PORTS-1:0]      in_desc;
  logic                             host_desc_valid = 1'b0;
  logic                             host_desc_ready;
  descriptor_t                      host_desc = '0;
  logic [PORT_W-1:0]                host_desc_port = '0;

  descriptor_crossbar crossbar (
    .core_clk  (clk),
    .core_reset(core_reset),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc      (desc),
    .desc_port (desc_port),
    .host_desc_valid(host_desc_valid),
    .host_desc_ready(host_desc_ready),
    .host_desc      (host_desc),
    .host_desc_port (host_desc_port),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_desc   (in_desc)
  );

  // SOURCES AND SINKS
  int  offer_percent = 50;
  int  ready_percent = 100;
  int  hot_port = -1;                          // every offer to this port when set
  int  sent [NUM_PORTS];
  int  received [NUM_PORTS];
  int  sequence_number [NUM_PORTS];
  int  passed_over [NUM_PORTS];                // transfers to others while waiting
  int  worst_wait = 0;
  bit  held [NUM_PORTS];
  bit  taken [NUM_PORTS];
  bit  idle_offer [NUM_PORTS];
  descriptor_t held_desc [NUM_PORTS];

  // HOST SOURCE
  // Host descriptors carry raw 1 and the engines' raw 0, so an offer tells
  // its source. The host is judged at every update of a port's register: an
  // engine offer then keeps the host out, and without one the host must go.
  int  host_percent = 0;
  int  host_port = -1;                         // every host offer to this port when set
  int  host_sent = 0;
  int  host_received = 0;
  int  host_sequence = 0;
  bit  host_taken = 0;
  bit  engine_offered [NUM_PORTS];             // at the last register update
  bit  host_offered [NUM_PORTS];
  descriptor_t host_offer_desc [NUM_PORTS];

  function automatic descriptor_t make_desc(int engine);
    descriptor_t d;
    d = descriptor_t'({$urandom, $urandom});
    d.ingress = PORT_W'(engine);
    d.head = CHUNK_W'(sequence_number[engine]);
    d.raw = 1'b0;
    sequence_number[engine]++;
    return d;
  endfunction

  function automatic descriptor_t make_host_desc();
    descriptor_t d;
    d = descriptor_t'({$urandom, $urandom});
    d.raw = 1'b1;
    d.head = CHUNK_W'(host_sequence);
    host_sequence++;
    return d;
  endfunction

  // A source keeps its offer until it is taken, as the engines do.
  initial
    forever begin
      next_cycle();
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (taken[e])
          desc_valid[e] = 1'b0;
        taken[e] = 0;
      idle_offer[e] = 0;
        if (!desc_valid[e] && !core_reset && int'($urandom % 100) < offer_percent) begin
          desc_valid[e] = 1'b1;
          desc[e] = make_desc(e);
          desc_port[e] = hot_port >= 0 ? PORT_W'(hot_port) : PORT_W'($urandom);
        end
      end
      if (host_taken)
        host_desc_valid = 1'b0;
      host_taken = 0;
      if (!host_desc_valid && !core_reset && int'($urandom % 100) < host_percent) begin
        host_desc_valid = 1'b1;
        host_desc = make_host_desc();
        host_desc_port = host_port >= 0 ? PORT_W'(host_port) : PORT_W'($urandom);
      end
      for (int p = 0; p < NUM_PORTS; p++)
        in_ready[p] = int'($urandom % 100) < ready_percent;
    end

  always @(negedge clk) begin
    int transfers [NUM_PORTS];
    if (!core_reset) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        bit offered;
        int senders;
        int owners;
        bit engine_offer;
        bit host_offer;
        offered = 0;
        senders = 0;
        owners = 0;
        transfers[p] = 0;
        engine_offer = 0;
        host_offer = host_desc_valid && host_desc_port == PORT_W'(p)
                     && !(in_valid[p] && in_ready[p] && in_desc[p] == host_desc);
        if (host_desc_valid && host_desc_port == PORT_W'(p) && in_desc[p] == host_desc)
          owners++;
        if (host_desc_valid && host_desc_ready && host_desc_port == PORT_W'(p)) begin
          senders++;
          if (in_desc[p] != host_desc)
            fail("host_route", $sformatf("egress %0d took a descriptor other than the host offered", p));
        end
        for (int e = 0; e < NUM_PORTS; e++) begin
          if (desc_valid[e] && desc_port[e] == PORT_W'(p) && !(in_valid[p] && in_ready[p] && in_desc[p] == desc[e]))
            engine_offer = 1;
          if (desc_valid[e] && desc_port[e] == PORT_W'(p) && in_desc[p] == desc[e])
            owners++;
          if (desc_valid[e] && desc_ready[e] && desc_port[e] == PORT_W'(p)) begin
            senders++;
            if (in_desc[p] != desc[e])
              fail("route", $sformatf("egress %0d took a descriptor other than engine %0d offered", p, e));
          end
        end
        offered = engine_offer || host_offer;
        if (in_valid[p] && owners != 1)
          fail("route", $sformatf("egress %0d: offer matches %0d sources", p, owners));
        // The register that was updated in the last edge shows its choice.
        if (engine_offered[p] && in_valid[p] && in_desc[p].raw)
          fail("host_last", $sformatf("egress %0d: host descriptor %0d chosen over an engine offer", p,
                                      in_desc[p].head));
        if (host_offered[p] && !engine_offered[p] && !(in_valid[p] && in_desc[p] == host_offer_desc[p]))
          fail("host_starved", $sformatf("egress %0d: host descriptor %0d not chosen with no engine offer", p,
                                         host_offer_desc[p].head));
        engine_offered[p] = 0;
        host_offered[p] = 0;
        if (!in_valid[p] || in_ready[p]) begin
          engine_offered[p] = engine_offer;
          host_offered[p] = host_offer;
          host_offer_desc[p] = host_desc;
        end
        if (idle_offer[p] && !in_valid[p])
          fail("route", $sformatf("egress %0d: an offer was not passed on", p));
        if (senders != (in_valid[p] && in_ready[p] ? 1 : 0))
          fail("route", $sformatf("egress %0d: %0d engines sent in one transfer", p, senders));
        if (held[p] && (!in_valid[p] || in_desc[p] != held_desc[p]))
          fail("stable", $sformatf("egress %0d: offer changed before it was taken", p));
        held[p] = in_valid[p] && !in_ready[p];
        // An offer that is not taken now must be on in_valid in the next cycle.
        idle_offer[p] = offered && (!in_valid[p] || in_ready[p]);
        held_desc[p] = in_desc[p];
        if (in_valid[p] && in_ready[p]) begin
          transfers[p] = in_desc[p].raw ? 0 : 1;
          if (in_desc[p].raw)
            host_received++;
          else
            received[p]++;
        end
      end

      if (host_desc_ready && !host_desc_valid)
        fail("host_route", "host ready without valid");
      if (host_desc_valid && host_desc_ready) begin
        if (in_desc[host_desc_port].head != host_desc.head || !in_desc[host_desc_port].raw)
          fail("host_route", $sformatf("host descriptor %0d not delivered", host_desc.head));
        host_sent++;
        host_taken = 1;
      end

      // FAIRNESS
      // Host transfers pass no engine over, as the host is chosen only
      // without an engine offer.
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (desc_ready[e] && !desc_valid[e])
          fail("route", $sformatf("engine %0d: ready without valid", e));
        if (desc_valid[e] && desc_ready[e]) begin
          if (in_desc[desc_port[e]].head != desc[e].head)
            fail("order", $sformatf("engine %0d: descriptor %0d not delivered", e, desc[e].head));
          sent[e]++;
          taken[e] = 1;
          passed_over[e] = 0;
        end else if (desc_valid[e] && transfers[desc_port[e]] != 0) begin
          passed_over[e]++;
          if (passed_over[e] > worst_wait)
            worst_wait = passed_over[e];
          if (passed_over[e] > NUM_PORTS - 1)
            fail("fair", $sformatf("engine %0d passed over %0d times at egress %0d", e, passed_over[e],
                                   desc_port[e]));
        end
      end
    end
  end

  task automatic run(string name, int cycles, int offer, int ready, int port, int host = 0, int to_host = -1);
    offer_percent = offer;
    ready_percent = ready;
    hot_port = port;
    host_percent = host;
    host_port = to_host;
    repeat (cycles) next_cycle();
    $display("%-10s cycle %7d  errors %0d  worst wait %0d  host %0d", name, cycle, errors, worst_wait, host_sent);
  endtask

  initial begin
    int seed;
    int total_sent;
    int total_received;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int e = 0; e < NUM_PORTS; e++) begin
      sent[e] = 0;
      received[e] = 0;
      sequence_number[e] = 0;
      passed_over[e] = 0;
      held[e] = 0;
      taken[e] = 0;
      idle_offer[e] = 0;
      engine_offered[e] = 0;
      host_offered[e] = 0;
    end
    repeat (4) next_cycle();
    core_reset = 1'b0;

    run("spread", 20000, 50, 100, -1);
    run("stalled", 20000, 60, 30, -1);
    run("hot", 20000, 100, 100, 3);
    run("hot slow", 20000, 100, 20, 6);
    run("mixed", 20000, 80, 70, -1);
    run("host idle", 20000, 0, 70, -1, 60);
    run("host", 20000, 40, 70, -1, 60);
    run("host free", 20000, 100, 100, 5, 100, 2);
    run("host hot", 20000, 100, 100, 5, 100, 5);
    run("host end", 200, 0, 100, -1, 0);

    total_sent = 0;
    total_received = 0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      total_sent += sent[e];
      total_received += received[e];
    end
    if (total_sent != total_received)
      fail("route", $sformatf("%0d sent, %0d received", total_sent, total_received));
    if (host_sent != host_received || host_desc_valid)
      fail("host_route", $sformatf("host %0d sent, %0d received, %0d waiting", host_sent, host_received,
                                   host_desc_valid));
    if (host_sent < 10000)
      fail("host_starved", $sformatf("only %0d host descriptors passed", host_sent));
    if (worst_wait != NUM_PORTS - 1)
      fail("fair", $sformatf("worst wait %0d, a saturated port should reach %0d", worst_wait, NUM_PORTS - 1));
    $display("%0d descriptors", total_sent);
    if (errors != 0)
      $fatal(1, "FAIL crossbar_tb: %0d errors", errors);
    $display("PASS crossbar_tb");
    $finish;
  end

endmodule
