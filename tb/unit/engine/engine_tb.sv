`timescale 1ns/1ns
// Engines on their table copies, judged by an independent forwarding model.
module engine_tb;
  import router_pkg::*;

  parameter int ENGINES = 2;
  localparam int COPIES = ENGINES / 2;
  localparam int FIRST_PORT = ENGINES == NUM_PORTS ? 0 : 4;
  localparam int LATENCY_LIMIT = 40;

  // CLOCK
  logic clk = 1'b0;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stimulus changes 1 ns after the rising edge and checks sample at the
  // falling edge, so both see the values that the next rising edge takes.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // ERRORS
  // The first error of every check is printed, so that a run shows each
  // check that failed.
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
  logic                  core_reset = 1'b1;
  logic                  table_valid = 1'b0;
  logic                  active_bank = 1'b0;
  logic [1:0][ENDPOINT_W:0] endpoint_count = '0;
  logic                  table_write_valid = 1'b0;
  logic [1:0]            table_select = '0;
  logic                  table_write_bank = 1'b0;
  logic [ENDPOINT_W-1:0] table_write_index = '0;
  logic [63:0]           table_write_data = '0;
  logic [PUNT_REASONS-1:0] punt_enable = '0;

  logic                  head_valid [ENGINES];
  logic                  head_ready [ENGINES];
  fifo_entry_t           head_entry [ENGINES];
  logic [CHUNK_W-1:0]    head_chunk [ENGINES];
  logic [TAG_W-1:0]      head_tag [ENGINES];
  logic [47:0]           port_mac [ENGINES];
  logic                  desc_valid [ENGINES];
  logic                  desc_ready [ENGINES];
  descriptor_t           desc [ENGINES];
  logic [PORT_W-1:0]     desc_port [ENGINES];
  logic                  drop_valid [ENGINES];
  logic                  drop_ready [ENGINES];
  logic [CHUNK_W-1:0]    drop_head [ENGINES];
  logic                  punt_valid [ENGINES];
  logic                  punt_ready [ENGINES];
  logic [CHUNK_W-1:0]    punt_head [ENGINES];
  punt_reason_t          punt_reason [ENGINES];
  logic [10:0]           punt_cost [ENGINES];
  logic [1:0]            bank_acquire [ENGINES];
  logic [1:0]            bank_release [ENGINES];
  logic [PORT_COUNTERS-1:0] counter_pulse [ENGINES];
  logic                  sink_ready [ENGINES];     // desc_ready, or in_ready of an egress port

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic                     table_hold;
    logic [1:0]               endpoint_read;
    logic [1:0][ENDPOINT_W:0] endpoint_address;
    logic [1:0][40:0]         endpoint_data;
    logic [1:0]               hop_class_read;
    logic [1:0][9:0]          hop_class_address;
    logic [1:0][4:0]          hop_class_data;

    table_copy tables (
      .core_clk         (clk),
      .table_write_valid(table_write_valid),
      .table_select     (table_select),
      .table_write_bank (table_write_bank),
      .table_write_index(table_write_index),
      .table_write_data (table_write_data),
      .table_hold       (table_hold),
      .endpoint_read    (endpoint_read),
      .endpoint_address (endpoint_address),
      .endpoint_data    (endpoint_data),
      .hop_class_read   (hop_class_read),
      .hop_class_address(hop_class_address),
      .hop_class_data   (hop_class_data)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int E = 2 * copy + side;
      ipv4_engine #(.PORT(FIRST_PORT + E)) engine (
        .core_clk         (clk),
        .core_reset       (core_reset),
        .head_valid       (head_valid[E]),
        .head_ready       (head_ready[E]),
        .head_entry       (head_entry[E]),
        .head_chunk       (head_chunk[E]),
        .head_tag         (head_tag[E]),
        .port_mac         (port_mac[E]),
        .table_valid      (table_valid),
        .active_bank      (active_bank),
        .endpoint_count   (endpoint_count),
        .punt_enable      (punt_enable),
        .table_hold       (table_hold),
        .endpoint_read    (endpoint_read[side]),
        .endpoint_address (endpoint_address[side]),
        .endpoint_data    (endpoint_data[side]),
        .hop_class_read   (hop_class_read[side]),
        .hop_class_address(hop_class_address[side]),
        .hop_class_data   (hop_class_data[side]),
        .desc_valid       (desc_valid[E]),
        .desc_ready       (desc_ready[E]),
        .desc             (desc[E]),
        .desc_port        (desc_port[E]),
        .drop_valid       (drop_valid[E]),
        .drop_ready       (drop_ready[E]),
        .drop_head        (drop_head[E]),
        .punt_valid       (punt_valid[E]),
        .punt_ready       (punt_ready[E]),
        .punt_head        (punt_head[E]),
        .punt_reason      (punt_reason[E]),
        .punt_cost        (punt_cost[E]),
        .bank_acquire     (bank_acquire[E]),
        .bank_release     (bank_release[E]),
        .counter_pulse    (counter_pulse[E])
      );
    end
  end

  // DESCRIPTOR PATH
  // With all eight engines the descriptors pass the crossbar, and sink_ready
  // is the ready of each egress port. With two engines it is desc_ready.
  logic [NUM_PORTS-1:0]             switch_valid;
  logic [NUM_PORTS-1:0]             switch_ready;
  descriptor_t [NUM_PORTS-1:0]      switch_desc;
  logic [NUM_PORTS-1:0][PORT_W-1:0] switch_port;
  logic [NUM_PORTS-1:0]             egress_valid;
  logic [NUM_PORTS-1:0]             egress_ready;
  descriptor_t [NUM_PORTS-1:0]      egress_desc;

  if (ENGINES == NUM_PORTS) begin : g_switch
    for (genvar e = 0; e < NUM_PORTS; e++) begin : g_wire
      assign switch_valid[e] = desc_valid[e];
      assign switch_desc[e] = desc[e];
      assign switch_port[e] = desc_port[e];
      assign desc_ready[e] = switch_ready[e];
      assign egress_ready[e] = sink_ready[e];
    end

    descriptor_crossbar crossbar (
      .core_clk  (clk),
      .core_reset(core_reset),
      .desc_valid(switch_valid),
      .desc_ready(switch_ready),
      .desc      (switch_desc),
      .desc_port (switch_port),
      .in_valid  (egress_valid),
      .in_ready  (egress_ready),
      .in_desc   (egress_desc)
    );
  end else begin : g_direct
    for (genvar e = 0; e < ENGINES; e++) begin : g_wire
      assign desc_ready[e] = sink_ready[e];
    end
    assign switch_valid = '0;
    assign switch_ready = '0;
    assign switch_desc = '0;
    assign switch_port = '0;
    assign egress_valid = '0;
    assign egress_ready = '0;
    assign egress_desc = '0;
  end

  // TABLE SHADOWS
  typedef struct {
    logic [31:0] address;
    int          length;
    logic [7:0]  nexthop;
  } prefix_t;

  logic [40:0] endpoint_table [2][NUM_ENDPOINTS];
  logic [4:0]  hop_table [2][NUM_NEXTHOPS];       // {host, valid, port}
  logic        class_table [2][NUM_DSCP];
  prefix_t     prefixes [2][$];
  bit          by_prefix [2];                      // judge the bank by its prefixes
  logic [31:0] host_addresses [2][$];              // /32 routes with a host next hop

  longint flip_cycle [$];
  logic   flip_bank [$];
  longint last_flip = 0;

  // FRAMES
  class Frame;
    byte unsigned       bytes [$];
    int                 engine;
    int                 epoch;
    logic [CHUNK_W-1:0] chunk;
    logic [TAG_W-1:0]   tag;
    longint             not_before = 0;
    longint             start_cycle = -1;
    longint             header_cycle = -1;     // transfer of the entry that ends the header
    longint             holds_at_header;
    bit                 decided = 0;
    int                 expect_bank = -1;      // set by the bank change test
  endclass

  Frame   send_queue [ENGINES][$];
  Frame   pending [ENGINES][$];                // started, not yet decided
  bit     driving [ENGINES];
  int     reset_epoch = 0;
  logic [TAG_W-1:0] next_tag [ENGINES];

  // PHASE SETTINGS
  int     gap_percent = 0;                     // idle cycle before an entry
  int     frame_gap = 0;                       // idle cycles between frames, at most
  bit     line_rate = 0;                       // frames start 52 or 53 cycles apart
  bit     no_stall = 0;                        // head_ready must stay high
  int     ready_percent = 100;
  bit     background = 0;                      // host rewrites during traffic
  bit     host_hops = 0;                       // next hops may have the host bit
  bit     punt_traffic = 0;                    // ARP, link-local and low TTL frames
  bit     traffic_pause = 0;
  int     background_spacing = 16;

  // CHECKER STATE
  typedef struct {
    logic   bank;
    longint at;
  } acquire_t;

  acquire_t      acquires [ENGINES][$];
  port_counter_t reasons [ENGINES][$];
  logic          releases [ENGINES][$];
  longint        first_valid [ENGINES];
  longint        holds_at_valid [ENGINES];
  longint        last_handshake [ENGINES];
  bit            waiting [ENGINES];            // valid and not ready in the previous cycle
  logic          waiting_forward [ENGINES];
  logic          waiting_punt [ENGINES];
  punt_reason_t  waiting_reason [ENGINES];
  logic [10:0]   waiting_cost [ENGINES];
  descriptor_t   waiting_desc [ENGINES];
  logic [PORT_W-1:0]  waiting_port [ENGINES];
  logic [CHUNK_W-1:0] waiting_head [ENGINES];
  int            inflight [2];
  longint        holds_total = 0;
  int            decided_total = 0;
  int            reason_total [PORT_COUNTERS];
  int            punt_total [PUNT_REASONS];
  int            disabled_checked = 0;
  int            latency_max = 0;
  int            latency_histogram [LATENCY_LIMIT + 1];
  int            latency_samples = 0;
  int            hold_samples = 0;
  int            stall_cycles = 0;
  int            forwarded_on [2];
  longint        egress_transfers = 0;
  longint        progress_at = 0;              // last outcome, or all idle
  int            collisions_seen = 0;
  longint        engine_transfers = 0;

  always @(posedge clk)
    if (table_write_valid)
      holds_total <= holds_total + 1;

  // REFERENCE MODEL
  typedef struct {
    port_counter_t reason;
    bit            punt;
    punt_reason_t  code;
    int            cost;
    bit            lookup;
    bit            host_route;
    logic [7:0]    nexthop;
    logic [2:0]    port;
    logic          high_class;
  } decision_t;

  // ARP takes its own checks only when sent to the broadcast address or to
  // the port, and is otherwise decided as any frame that is not IPv4.
  function automatic bit arp_frame(Frame f, logic [PUNT_REASONS-1:0] mask);
    logic [47:0] address;
    if (!mask[PUNT_ARP] || f.bytes.size() < 14 || f.bytes[12] != 8'h08 || f.bytes[13] != 8'h06)
      return 0;
    address = {f.bytes[0], f.bytes[1], f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]};
    return address == port_mac[f.engine] || address == 48'hFFFF_FFFF_FFFF;
  endfunction

  // An ARP frame under its enable bit is decided once its target address has
  // arrived (byte 41).
  function automatic int header_last_byte(Frame f, logic [PUNT_REASONS-1:0] mask = punt_enable);
    int ihl = f.bytes.size() > 14 ? int'(f.bytes[14] & 8'h0F) : 0;
    if (arp_frame(f, mask))
      return 41;
    return 13 + 4 * (ihl < 5 ? 5 : ihl);
  endfunction

  function automatic bit checksum_good(Frame f, int ihl);
    int unsigned sum = 0;
    for (int i = 0; i < 2 * ihl; i++)
      sum += {16'd0, f.bytes[14 + 2 * i], f.bytes[15 + 2 * i]};
    while (sum >> 16 != 0)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    return sum == 32'hFFFF;
  endfunction

  function automatic logic [31:0] prefix_mask(int length);
    return length == 0 ? 32'd0 : 32'hFFFF_FFFF << (32 - length);
  endfunction

  function automatic void route_by_prefix(logic bank, logic [31:0] address, output bit routed,
                                          output logic [7:0] nexthop);
    int best = -1;
    nexthop = 8'd0;
    foreach (prefixes[bank][i]) begin
      logic [31:0] mask = prefix_mask(prefixes[bank][i].length);
      if ((address & mask) == (prefixes[bank][i].address & mask) && prefixes[bank][i].length > best) begin
        best = prefixes[bank][i].length;
        nexthop = prefixes[bank][i].nexthop;
      end
    end
    routed = best >= 0;
  endfunction

  function automatic void route_by_endpoint(logic bank, int count, logic [31:0] address,
                                            output bit routed, output logic [7:0] nexthop);
    int last = -1;
    for (int i = 0; i < count && i < NUM_ENDPOINTS; i++)
      if (endpoint_table[bank][i][31:0] <= address)
        last = i;
    routed = last >= 0 && endpoint_table[bank][last][40];
    nexthop = last >= 0 ? endpoint_table[bank][last][39:32] : 8'd0;
  endfunction

  function automatic void route(logic bank, logic [31:0] address, output bit routed, output logic [7:0] nexthop);
    if (by_prefix[bank])
      route_by_prefix(bank, address, routed, nexthop);
    else
      route_by_endpoint(bank, int'(endpoint_count[bank]), address, routed, nexthop);
  endfunction

  function automatic void punt(ref decision_t d, input punt_reason_t code, input int cost);
    d.punt = 1;
    d.code = code;
    d.cost = cost;
    d.reason = CNT_FORWARDED;
  endfunction

  // The decision with the punt reasons of mask enabled. A host route is a
  // route whose next hop is valid and has the host bit.
  function automatic decision_t reference(Frame f, logic bank, logic tables_on,
                                          logic [PUNT_REASONS-1:0] mask = punt_enable);
    decision_t d;
    int length = f.bytes.size();
    int ihl;
    int total;
    int cost;
    logic [47:0] address;
    logic [31:0] destination;
    bit link_local;
    bit ttl_low;
    bit routed;
    bit valid_route;
    logic [7:0] nexthop;
    logic [47:0] mac = port_mac[f.engine];

    d.punt = 0;
    d.code = PUNT_ARP;
    d.cost = 0;
    d.lookup = 0;
    d.host_route = 0;
    d.nexthop = 8'd0;
    d.port = 3'd0;
    d.high_class = 1'b0;
    if (length <= header_last_byte(f, mask)) begin
      d.reason = CNT_DROP_SHORT;
      return d;
    end
    address = {f.bytes[0], f.bytes[1], f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]};

    // ARP
    if (arp_frame(f, mask)) begin
      if (!tables_on)
        d.reason = CNT_DROP_NO_TABLE;
      else begin
        d.lookup = 1;
        route(bank, {f.bytes[38], f.bytes[39], f.bytes[40], f.bytes[41]}, routed, nexthop);
        d.host_route = routed && hop_table[bank][nexthop][4:3] == 2'b11;
        if (d.host_route)
          punt(d, PUNT_ARP, 1);
        else
          d.reason = CNT_DROP_NOT_IPV4;
      end
      return d;
    end

    // IPV4
    ihl = int'(f.bytes[14] & 8'h0F);
    total = {f.bytes[16], f.bytes[17]};
    cost = total > 1504 ? 1522 : total + 18;
    destination = {f.bytes[30], f.bytes[31], f.bytes[32], f.bytes[33]};
    link_local = mask[PUNT_LINK_LOCAL] && address != mac && address[47:8] == 40'h01_00_5E_00_00;
    ttl_low = f.bytes[22] <= 1;
    if (address != mac && !link_local)
      d.reason = CNT_DROP_DA;
    else if (f.bytes[12] != 8'h08 || f.bytes[13] != 8'h00)
      d.reason = CNT_DROP_NOT_IPV4;
    else if (f.bytes[14] >> 4 != 4 || ihl < 5 || total < 4 * ihl)
      d.reason = CNT_DROP_HEADER;
    else if (!checksum_good(f, ihl))
      d.reason = CNT_DROP_CHECKSUM;
    else if (link_local) begin
      if (destination[31:8] == 24'hE0_0000)
        punt(d, PUNT_LINK_LOCAL, cost);
      else
        d.reason = CNT_DROP_DEST;
    end else if (ttl_low && (mask[PUNT_NO_ROUTE:PUNT_LOCAL] == 3'b000 || !tables_on
                             || destination == 32'd0 || destination >= 32'hE000_0000))
      d.reason = CNT_DROP_TTL;
    else if (destination == 32'd0 || destination >= 32'hE000_0000)
      d.reason = CNT_DROP_DEST;
    else if (!tables_on)
      d.reason = CNT_DROP_NO_TABLE;
    else begin
      d.lookup = 1;
      route(bank, destination, routed, nexthop);
      valid_route = routed && hop_table[bank][nexthop][3];
      d.host_route = valid_route && hop_table[bank][nexthop][4];
      if (d.host_route) begin
        if (mask[PUNT_LOCAL])
          punt(d, PUNT_LOCAL, cost);
        else
          d.reason = ttl_low ? CNT_DROP_TTL : CNT_DROP_NO_ROUTE;
      end else if (!valid_route) begin
        if (mask[PUNT_NO_ROUTE])
          punt(d, PUNT_NO_ROUTE, cost);
        else
          d.reason = ttl_low ? CNT_DROP_TTL : CNT_DROP_NO_ROUTE;
      end else if (ttl_low) begin
        if (mask[PUNT_TTL])
          punt(d, PUNT_TTL, cost);
        else
          d.reason = CNT_DROP_TTL;
      end else begin
        d.reason = CNT_FORWARDED;
        d.nexthop = nexthop;
        d.port = hop_table[bank][nexthop][2:0];
        d.high_class = class_table[bank][f.bytes[15] >> 2];
      end
    end
    return d;
  endfunction

  // The decision before the host packet path, kept as it was to judge the
  // engine with every punt reason disabled. It knows no host bit.
  function automatic decision_t reference_today(Frame f, logic bank, logic tables_on);
    decision_t d;
    int length = f.bytes.size();
    int ihl;
    int total;
    logic [31:0] destination;
    bit routed;
    logic [7:0] nexthop;
    logic [47:0] mac = port_mac[f.engine];

    d.punt = 0;
    d.lookup = 0;
    d.nexthop = 8'd0;
    d.port = 3'd0;
    d.high_class = 1'b0;
    if (length <= header_last_byte(f, '0)) begin
      d.reason = CNT_DROP_SHORT;
      return d;
    end
    ihl = int'(f.bytes[14] & 8'h0F);
    total = {f.bytes[16], f.bytes[17]};
    destination = {f.bytes[30], f.bytes[31], f.bytes[32], f.bytes[33]};
    if ({f.bytes[0], f.bytes[1], f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]} != mac)
      d.reason = CNT_DROP_DA;
    else if (f.bytes[12] != 8'h08 || f.bytes[13] != 8'h00)
      d.reason = CNT_DROP_NOT_IPV4;
    else if (f.bytes[14] >> 4 != 4 || ihl < 5 || total < 4 * ihl)
      d.reason = CNT_DROP_HEADER;
    else if (!checksum_good(f, ihl))
      d.reason = CNT_DROP_CHECKSUM;
    else if (f.bytes[22] <= 1)
      d.reason = CNT_DROP_TTL;
    else if (destination == 32'd0 || destination >= 32'hE000_0000)
      d.reason = CNT_DROP_DEST;
    else if (!tables_on)
      d.reason = CNT_DROP_NO_TABLE;
    else begin
      d.lookup = 1;
      route(bank, destination, routed, nexthop);
      if (routed && hop_table[bank][nexthop][3]) begin
        d.reason = CNT_FORWARDED;
        d.nexthop = nexthop;
        d.port = hop_table[bank][nexthop][2:0];
        d.high_class = class_table[bank][f.bytes[15] >> 2];
      end else
        d.reason = CNT_DROP_NO_ROUTE;
    end
    return d;
  endfunction

  // FRAME BUILDING
  function automatic logic [31:0] random_unicast();
    logic [31:0] address;
    do
      address = $urandom;
    while (address == 32'd0 || address[31:28] >= 4'hE);
    return address;
  endfunction

  function automatic void seal(Frame f);
    int ihl = int'(f.bytes[14] & 8'h0F);
    int unsigned sum = 0;
    logic [15:0] checksum;
    if (ihl < 5)
      ihl = 5;
    f.bytes[24] = 8'h00;
    f.bytes[25] = 8'h00;
    for (int i = 0; i < 2 * ihl; i++)
      sum += {16'd0, f.bytes[14 + 2 * i], f.bytes[15 + 2 * i]};
    while (sum >> 16 != 0)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    checksum = ~sum[15:0];
    f.bytes[24] = checksum[15:8];
    f.bytes[25] = checksum[7:0];
  endfunction

  function automatic Frame new_frame(int engine, int ihl, logic [31:0] destination);
    Frame f = new();
    int header = 4 * ihl;
    int length = 14 + header + 4 + ($urandom % 4 == 0 ? int'($urandom % 300) : int'($urandom % 24));
    int total;
    if (length < 64)
      length = 64;
    f.engine = engine;
    for (int i = 0; i < 6; i++)
      f.bytes.push_back(port_mac[engine][47 - 8 * i -: 8]);
    repeat (6) f.bytes.push_back(8'($urandom));
    f.bytes.push_back(8'h08);
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'(8'h40 | ihl));
    f.bytes.push_back(8'($urandom));                 // DSCP and ECN
    total = length - 18 < header ? header : length - 18;
    f.bytes.push_back(8'(total >> 8));
    f.bytes.push_back(8'(total));
    repeat (4) f.bytes.push_back(8'($urandom));      // identification and fragment
    f.bytes.push_back(8'(2 + $urandom % 254));       // TTL
    f.bytes.push_back(8'($urandom));                 // protocol
    f.bytes.push_back(8'h00);
    f.bytes.push_back(8'h00);
    repeat (4) f.bytes.push_back(8'($urandom));      // source
    for (int i = 0; i < 4; i++)
      f.bytes.push_back(destination[31 - 8 * i -: 8]);
    while (f.bytes.size() < length)
      f.bytes.push_back(8'($urandom));
    seal(f);
    f.chunk = CHUNK_W'($urandom % NUM_CHUNKS);
    return f;
  endfunction

  function automatic void set_destination(Frame f, logic [31:0] destination);
    for (int i = 0; i < 4; i++)
      f.bytes[30 + i] = destination[31 - 8 * i -: 8];
    seal(f);
  endfunction

  function automatic void truncate(Frame f, int length);
    while (f.bytes.size() > length)
      void'(f.bytes.pop_back());
  endfunction

  function automatic logic [31:0] pick_destination(logic bank);
    int choice = int'($urandom % 100);
    int count = int'(endpoint_count[bank]);
    if (count > NUM_ENDPOINTS)
      count = NUM_ENDPOINTS;
    if (punt_traffic && host_addresses[bank].size() > 0 && $urandom % 4 == 0)
      return host_addresses[bank][$urandom % host_addresses[bank].size()];
    if (choice < 35 && count > 0) begin
      logic [31:0] start = endpoint_table[bank][$urandom % count][31:0];
      case ($urandom % 3)
        0: return start - 32'd1;
        1: return start;
        default: return start + 32'd1;
      endcase
    end
    if (choice < 65 && by_prefix[bank] && prefixes[bank].size() > 0) begin
      prefix_t p = prefixes[bank][$urandom % prefixes[bank].size()];
      logic [31:0] mask = prefix_mask(p.length);
      case ($urandom % 3)
        0: return p.address & mask;
        1: return p.address | ~mask;
        default: return (p.address & mask) | ($urandom & ~mask);
      endcase
    end
    return $urandom % 10 == 0 ? $urandom : random_unicast();
  endfunction

  // PUNT FRAMES
  typedef enum {TO_PORT, TO_BROADCAST, TO_OTHER, TO_LINK_LOCAL} address_kind_t;

  function automatic void set_address(Frame f, address_kind_t kind);
    logic [47:0] address;
    case (kind)
      TO_PORT:       address = port_mac[f.engine];
      TO_BROADCAST:  address = 48'hFFFF_FFFF_FFFF;
      TO_OTHER:      address = port_mac[f.engine] ^ (48'd1 << ($urandom % 40));
      TO_LINK_LOCAL: address = {40'h01_00_5E_00_00, 8'($urandom)};
    endcase
    for (int i = 0; i < 6; i++)
      f.bytes[i] = address[47 - 8 * i -: 8];
  endfunction

  // An ARP request of 64 bytes, FCS included.
  function automatic Frame new_arp(int engine, address_kind_t kind, logic [31:0] target);
    Frame f = new();
    logic [7:0] fields [8] = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01};
    f.engine = engine;
    repeat (12) f.bytes.push_back(8'($urandom));
    set_address(f, kind);
    f.bytes.push_back(8'h08);
    f.bytes.push_back(8'h06);
    foreach (fields[i])
      f.bytes.push_back(fields[i]);
    repeat (10) f.bytes.push_back(8'($urandom));      // sender addresses
    repeat (6) f.bytes.push_back(8'h00);
    for (int i = 0; i < 4; i++)
      f.bytes.push_back(target[31 - 8 * i -: 8]);
    while (f.bytes.size() < 64)
      f.bytes.push_back(8'($urandom));
    f.chunk = CHUNK_W'($urandom % NUM_CHUNKS);
    return f;
  endfunction

  function automatic Frame new_ipv4(int engine, address_kind_t kind, logic [31:0] destination, int ttl);
    Frame f = new_frame(engine, 5, destination);
    set_address(f, kind);
    f.bytes[22] = 8'(ttl);
    seal(f);
    return f;
  endfunction

  function automatic logic [31:0] random_target(logic bank);
    case ($urandom % 4)
      0: return pick_destination(bank);
      1: return $urandom;
      default: return host_addresses[bank].size() > 0 ? host_addresses[bank][$urandom % host_addresses[bank].size()]
                                                      : $urandom;
    endcase
  endfunction

  function automatic Frame random_punt_frame(int engine, int ihl);
    address_kind_t kinds [8] = '{TO_PORT, TO_PORT, TO_PORT, TO_BROADCAST, TO_BROADCAST, TO_OTHER, TO_LINK_LOCAL,
                                 TO_LINK_LOCAL};
    int ttls [6] = '{0, 1, 1, 2, 64, 255};
    Frame f;
    case ($urandom % 10)
      0, 1: f = new_arp(engine, kinds[$urandom % 8], random_target(active_bank));
      2, 3: begin
        logic [31:0] destination = $urandom % 4 == 0 ? pick_destination(active_bank)
                                                     : 32'hE000_0000 | ($urandom % ($urandom % 2 == 0 ? 256 : 1024));
        f = new_frame(engine, ihl, destination);
        set_address(f, $urandom % 6 == 0 ? TO_PORT : TO_LINK_LOCAL);
      end
      default: f = new_frame(engine, ihl, pick_destination(active_bank));
    endcase
    if (f.bytes[13] == 8'h00 && $urandom % 2 == 0) begin
      f.bytes[22] = 8'(ttls[$urandom % 6]);
      seal(f);
    end
    return f;
  endfunction

  // One random frame, good or with one fault; the model judges the bytes,
  // whatever fault was meant.
  function automatic Frame random_frame(int engine, int good_percent, bit minimum);
    int ihl = minimum || $urandom % 3 != 0 ? 5 : 5 + int'($urandom % 11);
    Frame f = punt_traffic ? random_punt_frame(engine, ihl) : new_frame(engine, ihl, pick_destination(active_bank));
    int header = 4 * ihl;
    if (minimum)
      truncate(f, 64);
    if (int'($urandom % 100) < good_percent)
      return f;
    case ($urandom % 12)
      0: f.bytes[$urandom % 6] ^= 8'(1 << ($urandom % 8));
      1: for (int i = 0; i < 6; i++) f.bytes[i] = $urandom % 2 == 0 ? 8'hFF : (i == 0 ? 8'h01 : 8'($urandom));
      2: begin
        f.bytes[12 + $urandom % 2] ^= 8'(1 << ($urandom % 8));
      end
      3: begin
        f.bytes[14] = {4'($urandom), f.bytes[14][3:0]};
        seal(f);
      end
      4: begin
        f.bytes[14] = {4'h4, 4'($urandom % 5)};
        seal(f);
      end
      5: begin
        int total = int'($urandom % header);
        f.bytes[16] = 8'(total >> 8);
        f.bytes[17] = 8'(total);
        seal(f);
      end
      6: f.bytes[14 + $urandom % header] ^= 8'(1 << ($urandom % 8));
      7: f.bytes[24 + $urandom % 2] ^= 8'(1 << ($urandom % 8));
      8: begin
        f.bytes[22] = 8'($urandom % 2);
        seal(f);
      end
      9: begin
        logic [31:0] destination;
        case ($urandom % 4)
          0: destination = 32'd0;
          1: destination = 32'hE000_0000 | ($urandom & 32'h0FFF_FFFF);
          2: destination = 32'hF000_0000 | $urandom;
          default: destination = 32'hFFFF_FFFF;
        endcase
        set_destination(f, destination);
      end
      10: truncate(f, 1 + int'($urandom % (header_last_byte(f) + 1)));
      default: begin
        f.bytes[22] = 8'd2;
        seal(f);
      end
    endcase
    return f;
  endfunction

  // HEAD STREAM DRIVERS
  function automatic int decision_entry(Frame f);
    int last = header_last_byte(f);
    return f.bytes.size() > last ? last / 4 : (f.bytes.size() + 3) / 4;
  endfunction

  function automatic void make_entries(Frame f, ref fifo_entry_t entries [$]);
    int length = f.bytes.size();
    fifo_entry_t entry;
    for (int k = 0; k < (length + 3) / 4; k++) begin
      int bytes = length - 4 * k < 4 ? length - 4 * k : 4;
      entry.kind = k == 0 ? ENTRY_START : ENTRY_DATA;
      entry.count = 2'(bytes - 1);
      entry.data = $urandom;
      for (int b = 0; b < bytes; b++)
        entry.data[8 * b +: 8] = f.bytes[4 * k + b];
      entries.push_back(entry);
    end
    entry.kind = ENTRY_END;
    entry.count = 2'($urandom);
    entry.data = {28'($urandom), 4'($urandom % 10)};
    entries.push_back(entry);
  endfunction

  task automatic driver(int engine);
    fifo_entry_t entries [$];
    longint next_start = 0;
    int line_frames = 0;
    head_valid[engine] = 1'b0;
    head_entry[engine] = '0;
    head_chunk[engine] = '0;
    head_tag[engine] = '0;
    forever begin
      Frame f;
      int decision;
      bit abandoned = 0;
      while (send_queue[engine].size() == 0)
        next_cycle();
      f = send_queue[engine].pop_front();
      if (f.epoch != reset_epoch)
        continue;
      driving[engine] = 1;
      if (line_rate) begin
        if (next_start < cycle)
          next_start = cycle;
        while (cycle < next_start)
          next_cycle();
        next_start += (line_frames % 2 == 0) ? 52 : 53;
        line_frames++;
      end else if (frame_gap > 0 && f.not_before == 0)
        idle(int'($urandom % (frame_gap + 1)));
      while (cycle < f.not_before)
        next_cycle();
      entries.delete();
      make_entries(f, entries);
      decision = decision_entry(f);
      for (int k = 0; k < entries.size(); k++) begin
        if (!line_rate && f.not_before == 0 && int'($urandom % 100) < gap_percent) begin
          head_valid[engine] = 1'b0;
          idle(1 + int'($urandom % 3));
        end
        if (f.epoch != reset_epoch) begin
          abandoned = 1;
          break;
        end
        head_valid[engine] = 1'b1;
        head_entry[engine] = entries[k];
        head_chunk[engine] = f.chunk;
        head_tag[engine] = f.tag;
        forever begin
          @(negedge clk);
          if (f.epoch != reset_epoch || head_ready[engine])
            break;
          @(posedge clk);
          #1;
        end
        if (f.epoch != reset_epoch) begin
          abandoned = 1;
          break;
        end
        if (k == 0) begin
          f.start_cycle = cycle;
          pending[engine].push_back(f);
        end
        if (k == decision) begin
          f.header_cycle = cycle;
          f.holds_at_header = holds_total;
        end
        next_cycle();
      end
      head_valid[engine] = 1'b0;
      driving[engine] = 0;
      if (abandoned)
        next_cycle();
    end
  endtask

  for (genvar e = 0; e < ENGINES; e++) begin : g_driver
    initial driver(e);
  end

  function automatic void queue_frame(Frame f);
    f.epoch = reset_epoch;
    f.tag = next_tag[f.engine];
    next_tag[f.engine] = next_tag[f.engine] + 1'b1;
    send_queue[f.engine].push_back(f);
  endfunction

  // OUTPUT READY
  initial
    forever begin
      for (int e = 0; e < ENGINES; e++) begin
        sink_ready[e] = int'($urandom % 100) < ready_percent;
        drop_ready[e] = int'($urandom % 100) < ready_percent;
        punt_ready[e] = int'($urandom % 100) < ready_percent;
      end
      next_cycle();
    end

  // HOST TABLE WRITES
  // Called 1 ns after a rising edge; returns 1 ns after the next one, so
  // calls in a row write in consecutive cycles.
  task automatic table_write(int select, logic bank, int index, logic [63:0] data);
    table_write_valid = 1'b1;
    table_select = 2'(select);
    table_write_bank = bank;
    table_write_index = ENDPOINT_W'(index);
    table_write_data = data;
    next_cycle();
    table_write_valid = 1'b0;
  endtask

  task automatic write_endpoint(logic bank, int index);
    table_write(0, bank, index, {23'd0, endpoint_table[bank][index]});
  endtask

  task automatic write_hop(logic bank, int index);
    logic [47:0] mac = {16'h0200, 32'($urandom)};
    table_write(1, bank, index, {11'd0, hop_table[bank][index], mac});
  endtask

  task automatic write_class(logic bank, int index);
    table_write(2, bank, index, {$urandom, 31'($urandom), class_table[bank][index]});
  endtask

  task automatic set_count(logic bank, int count);
    endpoint_count[bank] = (ENDPOINT_W + 1)'(count);
  endtask

  task automatic set_bank(logic bank);
    active_bank = bank;
    flip_cycle.push_back(cycle);
    flip_bank.push_back(bank);
    last_flip = cycle;
  endtask

  function automatic bit bank_active_between(logic bank, longint from, longint to);
    logic current = flip_bank[0];
    for (int i = 0; i < flip_cycle.size(); i++) begin
      if (flip_cycle[i] <= from)
        current = flip_bank[i];
      else if (flip_cycle[i] <= to && flip_bank[i] == bank)
        return 1;
    end
    return current == bank;
  endfunction

  // Rewrites of live entries with their own values, weighted to the first
  // probes of the search, so that a write meets reads of the same address.
  task automatic background_write();
    int hot [8] = '{511, 255, 767, 127, 383, 639, 895, 63};
    logic bank = $urandom % 4 == 0 ? !active_bank : active_bank;
    case ($urandom % 6)
      0, 1, 2: begin
        int index = $urandom % 2 == 0 ? hot[$urandom % 8] : int'($urandom % NUM_ENDPOINTS);
        write_endpoint(bank, index);
      end
      3: write_hop(bank, int'($urandom % NUM_NEXTHOPS));
      4: write_class(bank, int'($urandom % NUM_DSCP));
      default: begin
        // A new next hop or class in the idle bank, once no frame holds it.
        logic idle_bank = !active_bank;
        if (inflight[idle_bank] == 0 && cycle - last_flip > 4) begin
          if ($urandom % 2 == 0) begin
            int index = int'($urandom % NUM_NEXTHOPS);
            hop_table[idle_bank][index] = {host_hops && $urandom % 8 == 0, 1'($urandom % 5 != 0), 3'($urandom)};
            write_hop(idle_bank, index);
          end else begin
            int index = int'($urandom % NUM_DSCP);
            class_table[idle_bank][index] = 1'($urandom);
            write_class(idle_bank, index);
          end
        end else
          next_cycle();
      end
    endcase
  endtask

  initial begin
    next_cycle();
    forever begin
      if (!background) begin
        next_cycle();
        continue;
      end
      idle(int'($urandom % background_spacing));
      if (background)
        background_write();
    end
  end

  task automatic stop_background();
    background = 0;
    idle(3);
  endtask

  // TABLE LOADING
  function automatic bit prefix_present(logic bank, prefix_t p);
    foreach (prefixes[bank][i])
      if (prefixes[bank][i].length == p.length &&
          (prefixes[bank][i].address & prefix_mask(p.length)) == (p.address & prefix_mask(p.length)))
        return 1;
    return 0;
  endfunction

  function automatic void add_prefix(logic bank, logic [31:0] address, int length, int nexthop);
    prefix_t p;
    p.address = address & prefix_mask(length);
    p.length = length;
    p.nexthop = 8'(nexthop);
    if (!prefix_present(bank, p))
      prefixes[bank].push_back(p);
  endfunction

  // Nested prefixes: most are drawn inside an existing one.
  function automatic void random_prefixes(logic bank, int number);
    repeat (number) begin
      if (prefixes[bank].size() > 0 && $urandom % 3 != 0) begin
        prefix_t parent = prefixes[bank][$urandom % prefixes[bank].size()];
        int room = 32 - parent.length;
        int length;
        if (room == 0)
          continue;
        length = parent.length + 1 + int'($urandom % (room < 8 ? room : 8));
        add_prefix(bank, (parent.address & prefix_mask(parent.length)) |
                         ($urandom & ~prefix_mask(parent.length)), length, int'($urandom % NUM_NEXTHOPS));
      end else
        add_prefix(bank, random_unicast(), 8 + int'($urandom % 17), int'($urandom % NUM_NEXTHOPS));
    end
  endfunction

  // Endpoints from the prefixes: one range per change of the matched route.
  function automatic int compile(logic bank);
    longint unsigned points [$];
    int count = 0;
    bit previous_routed = 0;
    logic [7:0] previous_nexthop = 8'd0;
    points.push_back(0);
    foreach (prefixes[bank][i]) begin
      longint unsigned first = {32'd0, prefixes[bank][i].address & prefix_mask(prefixes[bank][i].length)};
      longint unsigned after = first + (64'd1 << (32 - prefixes[bank][i].length));
      points.push_back(first);
      if (after < 64'h1_0000_0000)
        points.push_back(after);
    end
    points.sort();
    foreach (points[i]) begin
      bit routed;
      logic [7:0] nexthop;
      if (i > 0 && points[i] == points[i - 1])
        continue;
      route_by_prefix(bank, points[i][31:0], routed, nexthop);
      if (count == 0 || routed != previous_routed || (routed && nexthop != previous_nexthop)) begin
        if (count == NUM_ENDPOINTS)
          return -1;
        endpoint_table[bank][count] = {routed, routed ? nexthop : 8'($urandom), points[i][31:0]};
        count++;
        previous_routed = routed;
        previous_nexthop = nexthop;
      end
    end
    return count;
  endfunction

  function automatic void random_hops(logic bank);
    for (int i = 0; i < NUM_NEXTHOPS; i++)
      hop_table[bank][i] = {host_hops && $urandom % 8 == 0, 1'($urandom % 6 != 0), 3'($urandom)};
    for (int i = 0; i < NUM_DSCP; i++)
      class_table[bank][i] = 1'($urandom);
  endfunction

  // Known nested routes, next hop 6 not valid.
  function automatic void fixed_prefixes(logic bank);
    add_prefix(bank, 32'h0A00_0000, 8, 1);
    add_prefix(bank, 32'h0A01_0000, 16, 2);
    add_prefix(bank, 32'h0A01_0200, 24, 3);
    add_prefix(bank, 32'h0A01_0280, 25, 4);
    add_prefix(bank, 32'h0A01_0282, 32, 5);
    add_prefix(bank, 32'h0A01_0300, 24, 6);
    add_prefix(bank, 32'hAC10_0000, 12, 7);
    add_prefix(bank, 32'hAC10_0500, 24, 8);
    add_prefix(bank, 32'hC0A8_0000, 16, 9);
    add_prefix(bank, 32'hDFFF_FF00, 24, 10);
    add_prefix(bank, 32'hDFFF_FFFF, 32, 11);
    add_prefix(bank, 32'h0100_0000, 8, 12);
    for (int i = 1; i <= 12; i++)
      hop_table[bank][i] = {i != 6, 3'(i + bank)};
  endfunction

  task automatic write_bank(logic bank, int count, int spacing);
    for (int i = 0; i < count; i++) begin
      write_endpoint(bank, i);
      if (spacing > 0)
        idle(int'($urandom % (spacing + 1)));
    end
    for (int i = 0; i < NUM_NEXTHOPS; i++)
      write_hop(bank, i);
    for (int i = 0; i < NUM_DSCP; i++)
      write_class(bank, i);
    set_count(bank, count);
  endtask

  task automatic load_prefix_bank(logic bank, int number, bit default_route, int spacing);
    int count;
    prefixes[bank].delete();
    by_prefix[bank] = 1;
    random_hops(bank);
    fixed_prefixes(bank);
    if (default_route)
      add_prefix(bank, 32'd0, 0, 13);
    random_prefixes(bank, number);
    count = compile(bank);
    if (count < 0)
      fail("setup", "prefixes compile to more than 1024 endpoints");
    write_bank(bank, count, spacing);
  endtask

  task automatic load_endpoint_bank(logic bank);
    logic [31:0] starts [$];
    by_prefix[bank] = 0;
    prefixes[bank].delete();
    random_hops(bank);
    while (starts.size() < NUM_ENDPOINTS) begin
      logic [31:0] start = starts.size() == 0 ? 32'h0000_1000 : $urandom;
      bit seen = 0;
      foreach (starts[i])
        if (starts[i] == start)
          seen = 1;
      if (!seen)
        starts.push_back(start);
    end
    starts.sort();
    for (int i = 0; i < NUM_ENDPOINTS; i++)
      endpoint_table[bank][i] = {1'($urandom % 7 != 0), 8'($urandom), starts[i]};
    write_bank(bank, NUM_ENDPOINTS, 0);
  endtask

  // CHECKER
  typedef enum {OUT_DROP, OUT_FORWARD, OUT_PUNT} out_kind_t;

  function automatic string kind_name(decision_t d);
    return d.punt ? $sformatf("punt %s", d.code.name()) : d.reason.name();
  endfunction

  function automatic void outcome(int e, out_kind_t kind);
    Frame f;
    bit forward = kind == OUT_FORWARD;
    decision_t expected;
    logic bank;
    bit acquired;
    int latency;
    int holds;

    if (pending[e].size() == 0) begin
      fail("one_outcome", $sformatf("engine %0d: outcome with no frame outstanding", e));
      return;
    end
    f = pending[e].pop_front();
    f.decided = 1;
    decided_total++;

    if (f.header_cycle < 0 || f.header_cycle >= cycle)
      fail("order", $sformatf("engine %0d: frame decided before its header ended", e));

    // BANK OF THE LOOKUP
    // Acquires come in frame order, one from each frame that passes the
    // header checks, and the next lookup may acquire before this outcome.
    bank = active_bank;
    expected = reference(f, bank, table_valid);
    acquired = 0;
    if (expected.lookup) begin
      if (acquires[e].size() == 0)
        fail("acquire", $sformatf("engine %0d: no acquire for a frame that passed the header checks", e));
      else begin
        acquire_t a = acquires[e].pop_front();
        acquired = 1;
        bank = a.bank;
        if (a.at >= first_valid[e] || a.at <= f.header_cycle)
          fail("acquire", $sformatf("engine %0d: acquire in cycle %0d outside the frame's lookup", e, a.at));
        if (!bank_active_between(bank, f.header_cycle, a.at))
          fail("bank", $sformatf("engine %0d: bank %0d was not active between the header end and the lookup", e,
                                 bank));
        if (f.expect_bank >= 0 && bank != 1'(f.expect_bank))
          fail("bank", $sformatf("engine %0d: lookup used bank %0d, expected %0d", e, bank, f.expect_bank));
        expected = reference(f, bank, table_valid);
      end
    end else
      foreach (acquires[e][i])
        if (acquires[e][i].at < first_valid[e])
          fail("acquire", $sformatf("engine %0d: acquire for a frame that failed its header checks (%s)", e,
                                    expected.reason.name()));

    // DECISION
    if (kind != (expected.punt ? OUT_PUNT : expected.reason == CNT_FORWARDED ? OUT_FORWARD : OUT_DROP))
      fail("decision", $sformatf("engine %0d: %s, expected %s (frame of %0d bytes, tag %0d, enables %b)", e,
                                 kind.name(), kind_name(expected), f.bytes.size(), f.tag, punt_enable));
    else if (kind == OUT_PUNT) begin
      if (punt_head[e] != f.chunk)
        fail("descriptor", $sformatf("engine %0d: punt head %0d, expected %0d", e, punt_head[e], f.chunk));
      if (punt_reason[e] != expected.code)
        fail("punt", $sformatf("engine %0d: punt reason %s, expected %s (tag %0d, enables %b)", e,
                               punt_reason[e].name(), expected.code.name(), f.tag, punt_enable));
      if (int'(punt_cost[e]) != expected.cost)
        fail("cost", $sformatf("engine %0d: punt cost %0d, expected %0d", e, punt_cost[e], expected.cost));
      punt_total[expected.code]++;
    end else if (forward) begin
      descriptor_t d = desc[e];
      if (d.head != f.chunk || d.tag != f.tag || d.ingress != PORT_W'(FIRST_PORT + e) || d.bank != bank)
        fail("descriptor", $sformatf("engine %0d: head %0d tag %0d ingress %0d bank %0d, expected %0d %0d %0d %0d",
                                     e, d.head, d.tag, d.ingress, d.bank, f.chunk, f.tag, FIRST_PORT + e, bank));
      if (d.nexthop != expected.nexthop || desc_port[e] != expected.port)
        fail("route", $sformatf("engine %0d: next hop %0d port %0d, expected %0d %0d", e, d.nexthop,
                                desc_port[e], expected.nexthop, expected.port));
      if (d.high_class != expected.high_class)
        fail("class", $sformatf("engine %0d: class %0d, expected %0d", e, d.high_class, expected.high_class));
      forwarded_on[bank]++;
    end else if (drop_head[e] != f.chunk)
      fail("descriptor", $sformatf("engine %0d: drop head %0d, expected %0d", e, drop_head[e], f.chunk));

    // DISABLED REASONS
    // With every reason disabled the engine decides as before the host
    // packet path, apart from a host route, which is never forwarded. A frame
    // that all five reasons would punt gets the counter of all five disabled
    // once its own reason is disabled.
    if (punt_enable == '0 && !expected.host_route) begin
      decision_t today = reference_today(f, bank, table_valid);
      if (kind != (today.reason == CNT_FORWARDED ? OUT_FORWARD : OUT_DROP) || expected.reason != today.reason)
        fail("today", $sformatf("engine %0d: %s, before the host path %s (tag %0d)", e, kind.name(),
                                today.reason.name(), f.tag));
    end else begin
      decision_t full = reference(f, bank, table_valid, '1);
      if (full.punt && !punt_enable[full.code]) begin
        decision_t none = reference(f, bank, table_valid, '0);
        disabled_checked++;
        if (kind == OUT_PUNT || forward != (none.reason == CNT_FORWARDED) || expected.reason != none.reason)
          fail("disabled", $sformatf("engine %0d: %s with %s disabled, expected %s (tag %0d, enables %b)", e,
                                     kind.name(), full.code.name(), none.reason.name(), f.tag, punt_enable));
      end
    end

    if (!expected.punt) begin
      reasons[e].push_back(expected.reason);
      reason_total[expected.reason]++;
    end
    if (!forward && acquired)
      releases[e].push_back(bank);
    if (forward && acquired)
      inflight[bank]--;

    // LATENCY
    if (last_handshake[e] <= f.header_cycle && first_valid[e] >= 0) begin
      latency = int'(first_valid[e] - f.header_cycle);
      holds = int'(holds_at_valid[e] - f.holds_at_header);
      if (latency > LATENCY_LIMIT + holds)
        fail("latency", $sformatf("engine %0d: %0d cycles from the last header byte, %0d table writes", e,
                                  latency, holds));
      if (holds == 0) begin
        latency_samples++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency <= LATENCY_LIMIT)
          latency_histogram[latency]++;
      end else
        hold_samples++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_reset) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (head_ready[e])
          fail("reset", $sformatf("engine %0d: head_ready during reset", e));
        waiting[e] = 0;
        first_valid[e] = -1;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        bit handshake;

        // STALLS
        if (head_valid[e] && !head_ready[e]) begin
          int complete;
          complete = 0;
          stall_cycles++;
          foreach (pending[e][i])
            if (pending[e][i].header_cycle >= 0 && pending[e][i].header_cycle < cycle)
              complete++;
          if (no_stall)
            fail("stall", $sformatf("engine %0d: head_ready low at line rate", e));
          else if (head_entry[e].kind != ENTRY_START || complete < 2)
            fail("stall", $sformatf("engine %0d: head_ready low with %0d frames waiting", e, complete));
        end

        // OUTPUT PROTOCOL
        if (int'(desc_valid[e]) + int'(drop_valid[e]) + int'(punt_valid[e]) > 1)
          fail("one_outcome", $sformatf("engine %0d: two of descriptor, drop and punt at once", e));
        if (waiting[e]) begin
          if (waiting_forward[e] ? !desc_valid[e] : waiting_punt[e] ? !punt_valid[e] : !drop_valid[e])
            fail("stable", $sformatf("engine %0d: valid withdrawn before ready", e));
          else if (waiting_forward[e] ? (desc[e] != waiting_desc[e] || desc_port[e] != waiting_port[e])
                   : waiting_punt[e] ? (punt_head[e] != waiting_head[e] || punt_reason[e] != waiting_reason[e] ||
                                        punt_cost[e] != waiting_cost[e])
                   : drop_head[e] != waiting_head[e])
            fail("stable", $sformatf("engine %0d: output changed before ready", e));
        end
        if ((desc_valid[e] || drop_valid[e] || punt_valid[e]) && first_valid[e] < 0) begin
          first_valid[e] = cycle;
          holds_at_valid[e] = holds_total;
        end

        // BANK EVENTS
        if (bank_acquire[e] == 2'b11 || bank_release[e] == 2'b11)
          fail("acquire", $sformatf("engine %0d: both banks in one pulse", e));
        for (int b = 0; b < 2; b++)
          if (bank_acquire[e][b]) begin
            acquire_t a;
            a.bank = 1'(b);
            a.at = cycle;
            acquires[e].push_back(a);
            inflight[b]++;
          end
        for (int b = 0; b < 2; b++)
          if (bank_release[e][b]) begin
            if (releases[e].size() == 0)
              fail("release", $sformatf("engine %0d: release of bank %0d with none due", e, b));
            else if (releases[e].pop_front() != 1'(b))
              fail("release", $sformatf("engine %0d: release of the wrong bank", e));
            inflight[b]--;
          end

        // COUNTER EVENTS
        if (counter_pulse[e] != '0) begin
          if ($countones(counter_pulse[e]) != 1)
            fail("counter", $sformatf("engine %0d: counter pulses %h", e, counter_pulse[e]));
          else if (reasons[e].size() == 0)
            fail("counter", $sformatf("engine %0d: counter pulse %h with no outcome", e, counter_pulse[e]));
          else begin
            port_counter_t due;
            due = reasons[e].pop_front();
            if (!counter_pulse[e][due])
              fail("counter", $sformatf("engine %0d: counter pulse %h, expected %s", e, counter_pulse[e],
                                        due.name()));
          end
        end

        // OUTCOME
        handshake = (desc_valid[e] && desc_ready[e]) || (drop_valid[e] && drop_ready[e]) ||
                    (punt_valid[e] && punt_ready[e]);
        if (handshake) begin
          outcome(e, desc_valid[e] ? OUT_FORWARD : punt_valid[e] ? OUT_PUNT : OUT_DROP);
          last_handshake[e] = cycle;
          progress_at = cycle;
          first_valid[e] = -1;
          if (desc_valid[e])
            engine_transfers++;
        end
        waiting[e] = (desc_valid[e] && !desc_ready[e]) || (drop_valid[e] && !drop_ready[e]) ||
                     (punt_valid[e] && !punt_ready[e]);
        waiting_forward[e] = desc_valid[e];
        waiting_punt[e] = punt_valid[e];
        waiting_desc[e] = desc[e];
        waiting_port[e] = desc_port[e];
        waiting_head[e] = punt_valid[e] ? punt_head[e] : drop_head[e];
        waiting_reason[e] = punt_reason[e];
        waiting_cost[e] = punt_cost[e];
      end

      // CROSSBAR
      if (ENGINES == NUM_PORTS)
        for (int p = 0; p < NUM_PORTS; p++) begin
          int senders;
          int owners;
          senders = 0;
          owners = 0;
          for (int e = 0; e < ENGINES; e++) begin
            if (desc_valid[e] && desc_port[e] == PORT_W'(p) && egress_desc[p] == desc[e])
              owners++;
            if (desc_valid[e] && desc_ready[e] && desc_port[e] == PORT_W'(p)) begin
              senders++;
              if (egress_desc[p] != desc[e])
                fail("crossbar", $sformatf("egress %0d received another descriptor than engine %0d sent", p, e));
            end
          end
          if (egress_valid[p] && owners != 1)
            fail("crossbar", $sformatf("egress %0d: offer matches %0d engines", p, owners));
          if (senders != (egress_valid[p] && egress_ready[p] ? 1 : 0))
            fail("crossbar", $sformatf("egress %0d: %0d engines sent in one transfer", p, senders));
          if (egress_valid[p] && egress_ready[p])
            egress_transfers++;
        end
    end
  end

  // PHASES
  function automatic bit all_idle();
    for (int e = 0; e < ENGINES; e++)
      if (send_queue[e].size() != 0 || pending[e].size() != 0 || driving[e])
        return 0;
    return 1;
  endfunction

  // WATCHDOG
  initial
    forever begin
      idle(1000);
      if (all_idle())
        progress_at = cycle;
      if (cycle - progress_at > 100000 || cycle > 5000000) begin
        fail("hang", "no frame decided for 100000 cycles");
        $fatal(1, "FAIL engine_tb engines=%0d: %0d errors", ENGINES, errors);
      end
    end

  task automatic drain(string phase);
    longint start = cycle;
    while (!all_idle()) begin
      next_cycle();
      if (cycle - start > 400000) begin
        fail("drain", $sformatf("%s: frames still undecided", phase));
        break;
      end
    end
    idle(4);
    if (ram_check_pkg::collisions != collisions_seen) begin
      fail("collision", $sformatf("%s: %0d block RAM collisions", phase,
                                  ram_check_pkg::collisions - collisions_seen));
      collisions_seen = ram_check_pkg::collisions;
    end
    if (inflight[0] != 0 || inflight[1] != 0)
      fail("inflight", $sformatf("%s: %0d and %0d frames in flight on banks 0 and 1 with every frame decided", phase,
                                 inflight[0], inflight[1]));
    for (int e = 0; e < ENGINES; e++)
      if (reasons[e].size() != 0 || releases[e].size() != 0 || acquires[e].size() != 0)
        fail("drain", $sformatf("%s: engine %0d owes %0d counter, %0d release and %0d acquire events", phase, e,
                                reasons[e].size(), releases[e].size(), acquires[e].size()));
    if (phase != "")
      $display("%-12s cycle %8d  decided %7d  errors %0d  collisions %0d", phase, cycle, decided_total, errors,
             ram_check_pkg::collisions);
  endtask

  task automatic traffic(int frames, int good_percent, bit minimum);
    for (int n = 0; n < frames; n++)
      for (int e = 0; e < ENGINES; e++) begin
        while (send_queue[e].size() > 2 || traffic_pause)
          next_cycle();
        queue_frame(random_frame(e, good_percent, minimum));
      end
  endtask

  task automatic directed_headers();
    Frame f;
    int lengths [3] = '{5, 9, 15};
    // every header length, good and with a bad checksum
    for (int ihl = 5; ihl <= 15; ihl++) begin
      for (int e = 0; e < ENGINES; e++) begin
        queue_frame(new_frame(e, ihl, 32'h0A01_0282));
        f = new_frame(e, ihl, 32'h0A01_0282);
        f.bytes[14 + 4 * ihl - 1] ^= 8'h01;
        queue_frame(f);
        f = new_frame(e, ihl, 32'h0A01_0282);
        f.bytes[26] ^= 8'h80;
        queue_frame(f);
      end
    end
    // each destination address byte, broadcast and multicast
    for (int i = 0; i < 6; i++)
      for (int bit_index = 0; bit_index < 8; bit_index += 7) begin
        f = new_frame(0, 5, 32'h0A01_0282);
        f.bytes[i] ^= 8'(1 << bit_index);
        queue_frame(f);
      end
    f = new_frame(0, 5, 32'h0A01_0282);
    for (int i = 0; i < 6; i++) f.bytes[i] = 8'hFF;
    queue_frame(f);
    f = new_frame(0, 5, 32'h0A01_0282);
    f.bytes[0] = 8'h01; f.bytes[1] = 8'h00; f.bytes[2] = 8'h5E;
    queue_frame(f);
    // EtherType
    foreach (lengths[i]) begin
      logic [15:0] types [5] = '{16'h0806, 16'h86DD, 16'h8100, 16'h0801, 16'h0008};
      foreach (types[t]) begin
        f = new_frame(0, lengths[i], 32'h0A01_0282);
        f.bytes[12] = types[t][15:8];
        f.bytes[13] = types[t][7:0];
        queue_frame(f);
      end
    end
    // version, IHL and total length
    foreach (lengths[i]) begin
      int ihl = lengths[i];
      for (int version = 0; version < 16; version++) begin
        f = new_frame(0, ihl, 32'h0A01_0282);
        f.bytes[14] = {4'(version), 4'(ihl)};
        seal(f);
        queue_frame(f);
      end
      for (int total = 4 * ihl - 2; total <= 4 * ihl + 1; total++) begin
        f = new_frame(0, ihl, 32'h0A01_0282);
        f.bytes[16] = 8'(total >> 8);
        f.bytes[17] = 8'(total);
        seal(f);
        queue_frame(f);
      end
    end
    for (int ihl = 0; ihl < 5; ihl++) begin
      f = new_frame(0, 5, 32'h0A01_0282);
      f.bytes[14] = {4'h4, 4'(ihl)};
      seal(f);
      queue_frame(f);
    end
    // every checksum bit
    for (int b = 0; b < 16; b++) begin
      f = new_frame(1 % ENGINES, 5, 32'h0A01_0282);
      f.bytes[24 + b / 8] ^= 8'(1 << (b % 8));
      queue_frame(f);
    end
    // TTL
    for (int ttl = 0; ttl < 4; ttl++) begin
      f = new_frame(0, 7, 32'h0A01_0282);
      f.bytes[22] = 8'(ttl);
      seal(f);
      queue_frame(f);
    end
    f = new_frame(0, 5, 32'h0A01_0282);
    f.bytes[22] = 8'hFF;
    seal(f);
    queue_frame(f);
    drain("headers");
  endtask

  task automatic directed_routes();
    logic [31:0] addresses [$] = '{
      32'h0000_0000, 32'h0000_0001, 32'hDFFF_FFFF, 32'hDFFF_FFFE, 32'hDFFF_FF00, 32'hE000_0000,
      32'hE000_0001, 32'hEFFF_FFFF, 32'hF000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF,
      32'h0A01_0282, 32'h0A01_0283, 32'h0A01_0281, 32'h0A01_0280, 32'h0A01_027F, 32'h0A01_02FF,
      32'h0A01_0300, 32'h0A01_0307, 32'h0A01_03FF, 32'h0A01_0400, 32'h0A02_0000, 32'h0A00_0000,
      32'h09FF_FFFF, 32'h0B00_0000, 32'hAC10_05FF, 32'hAC10_0600, 32'hAC1F_FFFF, 32'hAC20_0000,
      32'hC0A8_FFFF, 32'hC0A9_0000, 32'h0102_0304, 32'h00FF_FFFF, 32'h7F00_0001};
    Frame f;
    foreach (addresses[i])
      for (int e = 0; e < ENGINES; e++)
        queue_frame(new_frame(e, 5, addresses[i]));
    // every class
    for (int dscp = 0; dscp < NUM_DSCP; dscp++) begin
      f = new_frame(0, 6, 32'h0A01_0282);
      f.bytes[15] = {6'(dscp), 2'($urandom)};
      seal(f);
      queue_frame(f);
    end
    drain("routes");
  endtask

  task automatic directed_short();
    int lengths [3] = '{5, 11, 15};
    foreach (lengths[i]) begin
      int last = 13 + 4 * lengths[i];
      for (int length = 1; length <= last + 2; length++) begin
        Frame f = new_frame(i % ENGINES, lengths[i], 32'h0A01_0282);
        truncate(f, length);
        queue_frame(f);
      end
    end
    drain("short");
  endtask

  // The lookup takes the bank active in the cycle after the last header
  // byte. A change two or more cycles later must not reach the frame.
  task automatic bank_change();
    for (int offset = -3; offset <= 32; offset++) begin
      Frame f;
      logic old_bank = active_bank;
      int decision;
      longint flip_at;
      drain("");
      f = new_frame(0, 5 + (offset & 3), 32'hC633_6405);
      f.bytes[15] = 8'h14;
      seal(f);
      decision = decision_entry(f);
      f.expect_bank = offset <= 0 ? int'(!old_bank) : offset >= 2 ? int'(old_bank) : -1;
      f.not_before = cycle + 4;
      queue_frame(f);
      while (f.start_cycle < 0)
        next_cycle();
      flip_at = f.start_cycle + decision + offset;
      while (cycle < flip_at)
        next_cycle();
      set_bank(!old_bank);
      while (!f.decided)
        next_cycle();
      if (f.header_cycle != f.start_cycle + decision)
        fail("setup", "bank change frame was not sent back to back");
    end
    drain("bank change");
  endtask

  task automatic endpoint_counts();
    int counts [$] = '{0, 1, 2, 3, 255, 256, 511, 512, 513, 767, 1000, 1023, 1024};
    logic bank = !active_bank;
    load_endpoint_bank(bank);
    set_bank(bank);
    foreach (counts[c]) begin
      drain("");
      set_count(bank, counts[c]);
      for (int n = 0; n < 60; n++)
        for (int e = 0; e < ENGINES; e++) begin
          int index = int'($urandom % NUM_ENDPOINTS);
          logic [31:0] start;
          if (n < 12 && counts[c] > 0)
            index = counts[c] - 3 + n % 6;
          if (index < 0 || index >= NUM_ENDPOINTS)
            index = 0;
          start = endpoint_table[bank][index][31:0];
          if (n % 3 == 1)
            start = start - 1;
          if (n % 3 == 2)
            start = start + 1;
          if (start == 0 || start >= 32'hE000_0000)
            start = random_unicast();
          queue_frame(new_frame(e, 5, start));
        end
    end
    drain("counts");
  endtask

  task automatic reload_under_traffic(int rounds);
    fork
      traffic(400 * rounds, 80, 0);
      begin
        repeat (rounds) begin
          logic bank = !active_bank;
          while (inflight[bank] != 0 || cycle - last_flip < 4)
            next_cycle();
          load_prefix_bank(bank, 200 + int'($urandom % 200), $urandom % 2 == 1, 3);
          set_bank(bank);
          idle(3000 + int'($urandom % 8000));
        end
      end
    join
    drain("reload");
  endtask

  task automatic random_flips(int frames);
    bit done = 0;
    fork
      begin
        traffic(frames, 70, 0);
        done = 1;
      end
      while (!done) begin
        idle(20 + int'($urandom % 150));
        set_bank(!active_bank);
      end
    join
    drain("flips");
  endtask

  task automatic reset_in_traffic();
    Frame f;
    longint release_at;
    bit done = 0;
    fork
      begin
        traffic(150, 70, 0);
        done = 1;
      end
      begin
        idle(700);
        traffic_pause = 1;
        core_reset = 1'b1;
        table_valid = 1'b0;
        reset_epoch++;
        for (int e = 0; e < ENGINES; e++) begin
          send_queue[e].delete();
          pending[e].delete();
          reasons[e].delete();
          releases[e].delete();
          acquires[e].delete();
        end
        inflight[0] = 0;
        inflight[1] = 0;
        release_at = cycle + 8;
        // A frame ready for the first cycle out of reset.
        f = new_frame(0, 5, 32'h0A01_0282);
        f.not_before = release_at;
        queue_frame(f);
        while (cycle < release_at)
          next_cycle();
        core_reset = 1'b0;
        while (!f.decided)
          next_cycle();
        if (f.start_cycle != release_at)
          fail("reset", $sformatf("first frame after reset started in cycle %0d, not %0d", f.start_cycle,
                                  release_at));
        // No frame is forwarded until the tables are enabled again.
        for (int n = 0; n < 6; n++)
          for (int e = 0; e < ENGINES; e++)
            queue_frame(new_frame(e, 5, 32'h0A01_0282));
        while (!all_idle())
          next_cycle();
        table_valid = 1'b1;
        traffic_pause = 0;
      end
    join
    drain("reset");
  endtask

  // PUNT TABLES
  // Both banks get the known routes and three host routes, 198.51.101.1 and
  // 10.1.2.1 with host next hops and 198.51.101.2 with a host next hop that
  // is not valid. The random tables add host routes and host next hops.
  localparam logic [31:0] HOST_A = 32'hC633_6501;
  localparam logic [31:0] HOST_B = 32'h0A01_0201;
  localparam logic [31:0] HOST_DEAD = 32'hC633_6502;
  localparam logic [31:0] ROUTED = 32'h0A01_0282;
  localparam logic [31:0] NO_ROUTE = 32'h0500_0001;

  task automatic load_punt_tables(bit random_routes);
    for (int b = 0; b < 2; b++) begin
      int count;
      prefixes[b].delete();
      host_addresses[b].delete();
      by_prefix[b] = 1;
      host_hops = random_routes;
      random_hops(1'(b));
      fixed_prefixes(1'(b));
      add_prefix(1'(b), HOST_A, 32, 40);
      add_prefix(1'(b), HOST_B, 32, 41);
      add_prefix(1'(b), HOST_DEAD, 32, 42);
      hop_table[b][40] = {2'b11, 3'(b)};
      hop_table[b][41] = {2'b11, 3'(b + 3)};
      hop_table[b][42] = {2'b10, 3'(b)};
      host_addresses[b].push_back(HOST_A);
      host_addresses[b].push_back(HOST_B);
      host_addresses[b].push_back(HOST_DEAD);
      if (random_routes) begin
        random_prefixes(1'(b), 120);
        for (int k = 0; k < 16; k++) begin
          logic [31:0] address = random_unicast();
          add_prefix(1'(b), address, 32, 200 + k);
          hop_table[b][200 + k] = {1'b1, k != 15, 3'($urandom)};
          host_addresses[b].push_back(address);
        end
      end
      count = compile(1'(b));
      if (count < 0)
        fail("setup", "punt prefixes compile to more than 1024 endpoints");
      write_bank(1'(b), count, 0);
    end
  endtask

  // DIRECTED PUNTS
  // Each case meets one reason with one of the checks before it. The model
  // decides every frame under the enables of the run.
  task automatic directed_punts(string phase);
    Frame cases [$];
    Frame f;
    int totals [4] = '{1503, 1504, 1505, 1600};
    int ttls [3] = '{0, 1, 64};

    // ARP
    cases.push_back(new_arp(0, TO_BROADCAST, HOST_A));
    cases.push_back(new_arp(0, TO_PORT, HOST_B));
    cases.push_back(new_arp(0, TO_OTHER, HOST_A));
    cases.push_back(new_arp(0, TO_LINK_LOCAL, HOST_A));
    for (int length = 33; length <= 43; length++) begin
      f = new_arp(0, length % 2 == 0 ? TO_BROADCAST : TO_PORT, HOST_A);
      truncate(f, length);
      cases.push_back(f);
    end
    cases.push_back(new_arp(0, TO_BROADCAST, ROUTED));
    cases.push_back(new_arp(0, TO_PORT, NO_ROUTE));
    cases.push_back(new_arp(0, TO_BROADCAST, HOST_DEAD));
    f = new_arp(0, TO_PORT, HOST_A);
    f.bytes[14] = 8'h4F;                      // an IPv4 header would be 60 bytes
    cases.push_back(f);
    f = new_arp(0, TO_BROADCAST, HOST_B);
    f.bytes[14] = 8'h45;
    f.bytes[22] = 8'h01;
    cases.push_back(f);

    // LINK-LOCAL MULTICAST
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1));
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, 32'hE000_00FB, 255));
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0006, 0));
    f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1);
    f.bytes[25] ^= 8'h01;
    cases.push_back(f);
    f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1);
    f.bytes[14] = 8'h65;
    seal(f);
    cases.push_back(f);
    f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1);
    f.bytes[14] = 8'h44;
    seal(f);
    cases.push_back(f);
    f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1);
    f.bytes[12] = 8'h86;
    f.bytes[13] = 8'hDD;
    cases.push_back(f);
    foreach (totals[i]) begin
      f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0009, 1);
      f.bytes[16] = 8'(totals[i] >> 8);
      f.bytes[17] = 8'(totals[i]);
      seal(f);
      cases.push_back(f);
    end
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0105, 1));
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, 32'hE100_0005, 64));
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, 32'hEFFF_FFFF, 64));
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, 32'hDFFF_FFFF, 64));
    cases.push_back(new_ipv4(0, TO_LINK_LOCAL, HOST_A, 1));
    cases.push_back(new_ipv4(0, TO_PORT, 32'hE000_0005, 1));
    f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1);
    f.bytes[4] = 8'h01;
    cases.push_back(f);
    f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1);
    f.bytes[3] = 8'h80;
    cases.push_back(f);
    f = new_ipv4(0, TO_LINK_LOCAL, 32'hE000_0005, 1);
    truncate(f, 33);
    cases.push_back(f);

    // UNICAST
    foreach (ttls[i]) begin
      cases.push_back(new_ipv4(0, TO_PORT, HOST_A, ttls[i]));
      cases.push_back(new_ipv4(0, TO_PORT, HOST_B, ttls[i]));
      cases.push_back(new_ipv4(0, TO_PORT, HOST_DEAD, ttls[i]));
      cases.push_back(new_ipv4(0, TO_PORT, NO_ROUTE, ttls[i]));
      cases.push_back(new_ipv4(0, TO_PORT, ROUTED, ttls[i]));
      cases.push_back(new_ipv4(0, TO_PORT, 32'h0A01_0300, ttls[i]));   // next hop 6 is not valid
      cases.push_back(new_ipv4(0, TO_PORT, 32'd0, ttls[i]));
      cases.push_back(new_ipv4(0, TO_PORT, 32'hF000_0001, ttls[i]));
      cases.push_back(new_ipv4(0, TO_BROADCAST, HOST_A, ttls[i]));
      f = new_ipv4(0, TO_PORT, ROUTED, ttls[i]);
      f.bytes[24] ^= 8'h10;
      cases.push_back(f);
    end
    foreach (totals[i]) begin
      f = new_ipv4(0, TO_PORT, HOST_A, 1 + i % 2);
      f.bytes[16] = 8'(totals[i] >> 8);
      f.bytes[17] = 8'(totals[i]);
      seal(f);
      cases.push_back(f);
    end

    foreach (cases[i]) begin
      cases[i].engine = i % ENGINES;
      if (cases[i].bytes.size() >= 6 && {cases[i].bytes[0], cases[i].bytes[1], cases[i].bytes[2], cases[i].bytes[3],
                                         cases[i].bytes[4], cases[i].bytes[5]} == port_mac[0])
        for (int b = 0; b < 6; b++)
          cases[i].bytes[b] = port_mac[i % ENGINES][47 - 8 * b -: 8];
      queue_frame(cases[i]);
    end
    drain(phase);
  endtask

  task automatic punt_masks();
    logic [PUNT_REASONS-1:0] masks [$];
    masks.push_back('1);
    for (int r = 0; r < PUNT_REASONS; r++)
      masks.push_back(~(PUNT_REASONS'(1) << r));
    for (int r = 0; r < PUNT_REASONS; r++)
      masks.push_back(PUNT_REASONS'(1) << r);
    masks.push_back('0);
    foreach (masks[m]) begin
      punt_enable = masks[m];
      directed_punts($sformatf("punts %b", masks[m]));
    end

    table_valid = 1'b0;
    foreach (masks[m])
      if (m < 2 || m == 6 || m == masks.size() - 1) begin
        punt_enable = masks[m];
        directed_punts($sformatf("off %b", masks[m]));
      end
    table_valid = 1'b1;
  endtask

  task automatic random_punts(int rounds);
    punt_traffic = 1;
    for (int round = 0; round < rounds; round++) begin
      punt_enable = $urandom % 2 == 0 ? '1 : PUNT_REASONS'($urandom);
      traffic(150, 65, 0);
      drain("");
    end
    drain("punt mix");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int e = 0; e < ENGINES; e++) begin
      port_mac[e] = {16'h0210, 32'($urandom)} ^ {40'd0, 8'(e)};
      next_tag[e] = '0;
      first_valid[e] = -1;
      last_handshake[e] = 0;
      driving[e] = 0;
    end
    inflight[0] = 0;
    inflight[1] = 0;
    flip_cycle.push_back(0);
    flip_bank.push_back(1'b0);

    idle(8);
    core_reset = 1'b0;
    idle(2);

    // NO TABLE AFTER RESET
    load_prefix_bank(1'b0, 250, 0, 0);
    load_prefix_bank(1'b1, 250, 1, 0);
    for (int n = 0; n < 4; n++)
      for (int e = 0; e < ENGINES; e++)
        queue_frame(new_frame(e, 5, 32'h0A01_0282));
    drain("no table");
    table_valid = 1'b1;
    set_bank(1'b0);

    // DIRECTED
    directed_headers();
    directed_routes();
    set_bank(1'b1);
    directed_routes();
    directed_short();
    // A /32 that differs between the banks.
    add_prefix(1'b0, 32'hC633_6405, 32, 20);
    add_prefix(1'b1, 32'hC633_6405, 32, 21);
    hop_table[0][20] = 4'b1010;
    hop_table[1][21] = 4'b1101;
    class_table[0][5] = 1'b0;
    class_table[1][5] = 1'b1;
    for (int b = 0; b < 2; b++) begin
      write_bank(1'(b), compile(1'(b)), 0);
    end
    bank_change();

    // RANDOM TRAFFIC
    gap_percent = 20;
    frame_gap = 30;
    ready_percent = 70;
    background = 1;
    background_spacing = 12;
    traffic(2500, 55, 0);
    drain("mixed");

    gap_percent = 0;
    frame_gap = 0;
    ready_percent = 100;
    line_rate = 1;
    no_stall = 1;
    background_spacing = 40;
    traffic(400, 85, 1);
    drain("line rate");
    line_rate = 0;
    no_stall = 0;

    ready_percent = 45;
    background_spacing = 6;
    traffic(1200, 60, 0);
    drain("burst");

    gap_percent = 10;
    frame_gap = 10;
    ready_percent = 80;
    background_spacing = 10;
    random_flips(1500);

    stop_background();
    reload_under_traffic(3);

    endpoint_counts();
    background = 1;
    traffic(1500, 80, 0);
    drain("endpoints");
    stop_background();

    reset_in_traffic();
    traffic(200, 70, 0);
    drain("after reset");

    // HOST PACKET PATH
    // Punts release their bank like drops after the lookup, so every drain
    // also finds both in-flight counts back at zero.
    load_punt_tables(0);
    punt_masks();
    load_punt_tables(1);
    gap_percent = 10;
    frame_gap = 10;
    ready_percent = 70;
    background = 1;
    background_spacing = 12;
    random_punts(12);
    punt_enable = '1;
    random_flips(800);
    stop_background();
    punt_traffic = 0;
    punt_enable = '0;

    // SUMMARY
    if (ENGINES == NUM_PORTS && egress_transfers != engine_transfers)
      fail("crossbar", $sformatf("%0d descriptors sent, %0d received", engine_transfers, egress_transfers));
    $display("decided %0d frames, %0d stall cycles, bank 0 forwarded %0d, bank 1 forwarded %0d", decided_total,
             stall_cycles, forwarded_on[0], forwarded_on[1]);
    for (int r = 0; r < PORT_COUNTERS; r++)
      if (reason_total[r] != 0) begin
        port_counter_t kind;
        kind = port_counter_t'(r);
        $display("  %-20s %0d", kind.name(), reason_total[r]);
      end
    for (int r = 0; r < PUNT_REASONS; r++) begin
      punt_reason_t code;
      code = punt_reason_t'(r);
      $display("  punt %-16s %0d", code.name(), punt_total[r]);
      if (punt_total[r] == 0)
        fail("coverage", $sformatf("no frame punted for %s", code.name()));
    end
    $display("%0d frames checked with their own punt reason disabled", disabled_checked);
    if (disabled_checked == 0)
      fail("coverage", "no frame checked with its punt reason disabled");
    $display("latency: %0d samples without table writes, max %0d cycles; %0d samples with writes", latency_samples,
             latency_max, hold_samples);
    for (int l = 0; l <= LATENCY_LIMIT; l++)
      if (latency_histogram[l] != 0)
        $display("  %2d cycles: %0d", l, latency_histogram[l]);
    $display("collisions %0d", ram_check_pkg::collisions);
    if (errors != 0)
      $fatal(1, "FAIL engine_tb engines=%0d: %0d errors", ENGINES, errors);
    $display("PASS engine_tb engines=%0d", ENGINES);
    $finish;
  end

endmodule
