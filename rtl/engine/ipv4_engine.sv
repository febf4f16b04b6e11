// Per-port IPv4 header check and forwarding decision by range search.
module ipv4_engine
  import router_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      core_clk,
  input  logic                      core_reset,

  // HEAD STREAM
  input  logic                      head_valid,
  output logic                      head_ready,
  input  fifo_entry_t               head_entry,
  input  logic [CHUNK_W-1:0]        head_chunk,
  input  logic [TAG_W-1:0]          head_tag,

  // CONFIGURATION
  input  logic [47:0]               port_mac,
  input  logic                      table_valid,
  input  logic                      active_bank,
  input  logic [1:0][ENDPOINT_W:0]  endpoint_count,
  input  logic [PUNT_REASONS-1:0]   punt_enable,        // one bit per punt_reason_t

  // TABLE COPY PORT
  input  logic                      table_hold,
  output logic                      endpoint_read,
  output logic [ENDPOINT_W:0]       endpoint_address,   // {bank, index}
  input  logic [40:0]               endpoint_data,      // {routed, next hop, first address}
  output logic                      hop_class_read,
  output logic [9:0]                hop_class_address,
  input  logic [4:0]                hop_class_data,     // {host, valid, port}

  // DESCRIPTOR, DROP AND PUNT
  output logic                      desc_valid,
  input  logic                      desc_ready,
  output descriptor_t               desc,
  output logic [PORT_W-1:0]         desc_port,
  output logic                      drop_valid,
  input  logic                      drop_ready,
  output logic [CHUNK_W-1:0]        drop_head,
  output logic                      punt_valid,
  input  logic                      punt_ready,
  output logic [CHUNK_W-1:0]        punt_head,
  output punt_reason_t              punt_reason,
  output logic [10:0]               punt_cost,          // policer tokens

  // EVENTS
  output logic [1:0]                bank_acquire,       // one bit per bank
  output logic [1:0]                bank_release,
  output logic [PORT_COUNTERS-1:0]  counter_pulse
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_FETCH,
    S_COMPARE,
    S_HOP,
    S_HOP_FETCH,
    S_DECIDE,
    S_WAIT
  } state_t;

  state_t state;

  // HEADER CAPTURE
  logic               in_frame;
  logic               capturing;
  logic               record_full;        // header complete, waiting for the lookup
  logic [4:0]         entry_index;
  logic [4:0]         last_entry;         // entry holding the last header byte
  logic [CHUNK_W-1:0] capture_chunk;
  logic [TAG_W-1:0]   capture_tag;
  logic               capture_short;
  logic               da_match;
  logic               da_broadcast;
  logic               da_link_local;      // 01:00:5E:00:00:xx
  logic               type_match;
  logic               arp_mode;           // ARP frame with its punt enabled
  logic [3:0]         version;
  logic [3:0]         ihl;
  logic               length_ok;
  logic [10:0]        capture_cost;
  logic               ttl_ok;
  logic [5:0]         capture_dscp;
  logic [31:0]        capture_destination;
  logic [20:0]        checksum_sum;       // up to 30 words, folded at the hand-off

  logic        take;
  logic        accept;
  logic        capture_step;
  logic        header_end;
  logic [31:0] data;
  logic [15:0] word_low;
  logic [15:0] word_high;
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic        arp_type;

  assign take = record_full && state == S_IDLE;

  // A new frame waits only while both the capture record and the lookup are occupied.
  assign head_ready = !core_reset && (in_frame || !record_full || state == S_IDLE);
  assign accept = head_valid && head_ready;

  assign data = head_entry.data;
  assign word_low = {data[7:0], data[15:8]};
  assign word_high = {data[23:16], data[31:24]};

  assign capture_step = accept &&
                        (head_entry.kind == ENTRY_START || (head_entry.kind == ENTRY_DATA && capturing));
  assign header_end = head_entry.kind == ENTRY_DATA && entry_index == last_entry && head_entry.count != 2'd0;
  assign sum_low = entry_index >= 5'd4 ? word_low : 16'd0;
  assign sum_high = entry_index >= 5'd3 && entry_index != last_entry ? word_high : 16'd0;
  assign arp_type = data[15:0] == 16'h0608;

  // An ARP frame takes the ARP checks only when sent to the broadcast
  // address or to the port, and is otherwise decided as any frame that is
  // not IPv4. The address registers are complete by entry 3.
  logic arp_start;

  assign arp_start = arp_type && punt_enable[PUNT_ARP] && (da_match || da_broadcast);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_frame <= 1'b0;
      capturing <= 1'b0;
      record_full <= 1'b0;
    end else begin
      if (take)
        record_full <= 1'b0;

      // FIELDS BY ENTRY
      if (capture_step) begin
        if (head_entry.kind == ENTRY_START) begin
          in_frame <= 1'b1;
          capturing <= 1'b1;
          entry_index <= 5'd1;
          last_entry <= 5'd8;
          capture_tag <= head_tag;
          capture_short <= 1'b0;
          arp_mode <= 1'b0;
          checksum_sum <= '0;
          da_match <= data == {port_mac[23:16], port_mac[31:24], port_mac[39:32], port_mac[47:40]};
          da_broadcast <= data == 32'hFFFF_FFFF;
          da_link_local <= data == 32'h005E_0001;
        end else begin
          entry_index <= entry_index + 5'd1;
          checksum_sum <= checksum_sum + 21'(sum_low) + 21'(sum_high);
          case (entry_index)
            5'd1: begin
              da_match <= da_match && data[15:0] == {port_mac[7:0], port_mac[15:8]};
              da_broadcast <= da_broadcast && data[15:0] == 16'hFFFF;
              da_link_local <= da_link_local && data[7:0] == 8'h00;
            end
            5'd3: begin
              type_match <= data[15:0] == 16'h0008;
              arp_mode <= arp_start;
              version <= data[23:20];
              ihl <= data[19:16];
              capture_dscp <= data[31:26];
              if (arp_start)
                last_entry <= 5'd10;
              else
                last_entry <= data[19:16] < 4'd5 ? 5'd8 : 5'(data[19:16]) + 5'd3;
            end
            5'd4: begin
              length_ok <= word_low >= {10'd0, ihl, 2'b00};
              capture_cost <= word_low > 16'd1504 ? 11'd1522 : word_low[10:0] + 11'd18;
            end
            5'd5: ttl_ok <= data[23:16] > 8'd1;
            5'd7: capture_destination[31:16] <= word_high;
            5'd8: capture_destination[15:0] <= word_low;
            default: ;
          endcase

          // An ARP lookup key is the target protocol address, bytes 38 to 41.
          if (arp_mode && entry_index == 5'd9)
            capture_destination[31:16] <= word_high;
          if (arp_mode && entry_index == 5'd10)
            capture_destination[15:0] <= word_low;
        end
        // The writer may pass the first word of a frame before its head
        // chunk is granted, so the chunk is taken with the last header entry.
        if (header_end) begin
          capturing <= 1'b0;
          record_full <= 1'b1;
          capture_chunk <= head_chunk;
        end
      end

      // END OF FRAME
      if (accept && head_entry.kind == ENTRY_END) begin
        in_frame <= 1'b0;
        if (capturing) begin
          capturing <= 1'b0;
          capture_short <= 1'b1;
          record_full <= 1'b1;
          capture_chunk <= head_chunk;
        end
      end
    end
  end

  // OUTCOMES
  // An outcome before the lookup with forward set means that the frame goes
  // on to the lookup. The counter of a punt is not used.
  typedef struct packed {
    logic          forward;
    logic          punt;
    punt_reason_t  code;
    port_counter_t counter;
  } outcome_t;

  localparam outcome_t PASS = {1'b1, 1'b0, PUNT_ARP, CNT_FORWARDED};

  function automatic outcome_t drop_for(port_counter_t counter);
    return {1'b0, 1'b0, PUNT_ARP, counter};
  endfunction

  function automatic outcome_t punt_for(punt_reason_t code);
    return {1'b0, 1'b1, code, CNT_FORWARDED};
  endfunction

  // CHECKS AT THE HAND-OFF
  // The checks before and after the checksum are taken into two reasons with
  // the record, beside the checksum result, and only their priority is left
  // for the next cycle (S_CHECK), where it decides the state and the bank.
  // The outcomes of the three lookup results are taken with the record too,
  // so that S_DECIDE only selects one of them.
  logic [16:0]   checksum_folded;
  logic          link_local;
  logic          tables_off;
  logic          ttl_late;              // TTL decided after the lookup
  port_counter_t front_reason;
  outcome_t      back_outcome;
  outcome_t      host_outcome;
  outcome_t      none_outcome;
  outcome_t      routed_outcome;

  // The raw sum of at most 30 words folds once to less than 2 * 0xFFFF, so the
  // ones' complement sum is 0xFFFF exactly when the folded value is 0xFFFF.
  assign checksum_folded = {1'b0, checksum_sum[15:0]} + {12'd0, checksum_sum[20:16]};

  assign link_local = !da_match && da_link_local && punt_enable[PUNT_LINK_LOCAL];

  // Only the lookup can turn a frame with TTL 0 or 1 into a punt, so one
  // that fails check 7 or 8 counts as a TTL drop whatever is enabled.
  logic destination_bad;

  assign destination_bad = capture_destination == 32'd0 || capture_destination[31:28] >= 4'hE;
  assign tables_off = !table_valid;
  assign ttl_late = punt_enable[PUNT_LOCAL] || punt_enable[PUNT_TTL] || punt_enable[PUNT_NO_ROUTE];

  always_comb begin
    if (capture_short)
      front_reason = CNT_DROP_SHORT;
    else if (arp_mode ? !(da_match || da_broadcast) : !(da_match || link_local))
      front_reason = CNT_DROP_DA;
    else if (arp_mode)
      front_reason = CNT_FORWARDED;
    else if (!type_match)
      front_reason = CNT_DROP_NOT_IPV4;
    else if (version != 4'd4 || ihl < 4'd5 || !length_ok)
      front_reason = CNT_DROP_HEADER;
    else
      front_reason = CNT_FORWARDED;
  end

  always_comb begin
    if (arp_mode)
      back_outcome = tables_off ? drop_for(CNT_DROP_NO_TABLE) : PASS;
    else if (link_local)
      back_outcome = capture_destination[31:8] == 24'hE0_0000 ? punt_for(PUNT_LINK_LOCAL) : drop_for(CNT_DROP_DEST);
    else if (!ttl_ok && (!ttl_late || destination_bad || tables_off))
      back_outcome = drop_for(CNT_DROP_TTL);
    else if (destination_bad)
      back_outcome = drop_for(CNT_DROP_DEST);
    else if (tables_off)
      back_outcome = drop_for(CNT_DROP_NO_TABLE);
    else
      back_outcome = PASS;
  end

  // LOOKUP RESULTS
  always_comb begin
    if (arp_mode)
      host_outcome = punt_for(PUNT_ARP);
    else if (punt_enable[PUNT_LOCAL])
      host_outcome = punt_for(PUNT_LOCAL);
    else if (ttl_ok)
      host_outcome = drop_for(CNT_DROP_NO_ROUTE);
    else
      host_outcome = drop_for(CNT_DROP_TTL);

    if (arp_mode)
      none_outcome = drop_for(CNT_DROP_NOT_IPV4);
    else if (punt_enable[PUNT_NO_ROUTE])
      none_outcome = punt_for(PUNT_NO_ROUTE);
    else if (ttl_ok)
      none_outcome = drop_for(CNT_DROP_NO_ROUTE);
    else
      none_outcome = drop_for(CNT_DROP_TTL);

    if (arp_mode)
      routed_outcome = drop_for(CNT_DROP_NOT_IPV4);
    else if (ttl_ok)
      routed_outcome = PASS;
    else if (punt_enable[PUNT_TTL])
      routed_outcome = punt_for(PUNT_TTL);
    else
      routed_outcome = drop_for(CNT_DROP_TTL);
  end

  // LOOKUP
  logic                  bank;
  logic [ENDPOINT_W:0]   count;
  logic [CHUNK_W-1:0]    chunk;
  logic [TAG_W-1:0]      tag;
  logic [31:0]           destination;
  logic [5:0]            dscp;
  logic [10:0]           cost;
  outcome_t              reason;
  port_counter_t         checked_front;
  outcome_t              checked_back;
  outcome_t              checked_host;
  outcome_t              checked_none;
  outcome_t              checked_routed;
  logic                  checksum_good;
  outcome_t              check_reason;
  logic                  lookup;
  logic                  acquired;
  logic [ENDPOINT_W-1:0] probe;
  logic [ENDPOINT_W-1:0] half;              // distance to the next probe, 0 at the last
  logic                  last_step;         // half is zero
  logic                  in_range;          // probe below the endpoint count
  logic [ENDPOINT_W-1:0] probe_up;
  logic [ENDPOINT_W-1:0] probe_down;
  logic                  up_in_range;
  logic                  down_in_range;
  logic [40:0]           entry;
  logic                  found;
  logic [NEXTHOP_W-1:0]  best_nexthop;
  logic                  best_routed;
  logic                  class_pending;
  logic                  high_class;
  logic [4:0]            hop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]           difference;        // only the borrow is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  hit;
  logic [ENDPOINT_W-1:0] next_probe;
  outcome_t              decision;
  logic                  handshake;
  logic                  output_full;
  logic                  output_free;
  logic                  output_load;

  always_comb
    if (checked_front != CNT_FORWARDED)
      check_reason = drop_for(checked_front);
    else if (!checksum_good)
      check_reason = drop_for(CNT_DROP_CHECKSUM);
    else
      check_reason = checked_back;

  assign lookup = check_reason.forward;

  // The compare works from registered table data only, because this step is
  // the loop that limits the clock. It is written as a subtraction so that it
  // maps to a carry chain and not to a tree of LUTs.
  assign difference = {1'b0, destination} - {1'b0, entry[31:0]};
  assign hit = in_range && !difference[32];
  assign next_probe = hit ? probe_up : probe_down;

  // The egress port of a host next hop is not used.
  always_comb
    if (state != S_DECIDE)
      decision = reason;
    else if (found && best_routed && hop[3])
      decision = hop[4] ? checked_host : checked_routed;
    else
      decision = checked_none;

  assign handshake = (desc_valid && desc_ready) || (drop_valid && drop_ready) || (punt_valid && punt_ready);
  assign output_free = !output_full;
  assign output_load = (state == S_DECIDE || state == S_WAIT) && output_free;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= S_IDLE;
      reason <= PASS;
    end else begin
      case (state)
        S_IDLE:
          if (record_full) begin
            chunk <= capture_chunk;
            tag <= capture_tag;
            destination <= capture_destination;
            dscp <= capture_dscp;
            bank <= active_bank;
            count <= endpoint_count[active_bank];
            cost <= arp_mode ? 11'd1 : capture_cost;
            checked_front <= front_reason;
            checked_back <= back_outcome;
            checked_host <= host_outcome;
            checked_none <= none_outcome;
            checked_routed <= routed_outcome;
            checksum_good <= arp_mode || checksum_folded == 17'h0FFFF;
            probe <= 10'd511;
            half <= 10'd256;
            last_step <= 1'b0;
            in_range <= endpoint_count[active_bank] > 11'd511;
            found <= 1'b0;
            state <= S_CHECK;
          end

        // The probe read goes out here for every frame, and a frame that
        // fails its checks ignores it.
        S_CHECK: begin
          reason <= check_reason;
          acquired <= lookup;
          if (!lookup)
            state <= S_WAIT;
          else if (!table_hold) begin
            class_pending <= 1'b1;
            state <= S_FETCH;
          end
        end

        S_FETCH: begin
          entry <= endpoint_data;
          if (class_pending)
            high_class <= hop_class_data[0];
          class_pending <= 1'b0;
          probe_up <= probe + half;
          probe_down <= probe - half;
          up_in_range <= {1'b0, probe + half} < count;
          down_in_range <= {1'b0, probe - half} < count;
          state <= S_COMPARE;
        end

        S_COMPARE:
          if (!table_hold || last_step) begin
            if (hit) begin
              found <= 1'b1;
              best_nexthop <= entry[39:32];
              best_routed <= entry[40];
            end
            probe <= next_probe;
            in_range <= hit ? up_in_range : down_in_range;
            half <= half >> 1;
            last_step <= half[ENDPOINT_W-1:1] == '0;
            if (last_step)
              state <= S_HOP;
            else
              state <= S_FETCH;
          end

        S_HOP:
          if (!table_hold)
            state <= S_HOP_FETCH;

        S_HOP_FETCH: begin
          hop <= hop_class_data;
          state <= S_DECIDE;
        end

        // A result waits here while the output register still holds the
        // previous frame. A frame dropped at the hand-off passes through.
        S_DECIDE, S_WAIT: begin
          reason <= decision;
          if (output_free)
            state <= S_IDLE;
          else
            state <= S_WAIT;
        end

        default:
          state <= S_IDLE;
      endcase
    end
  end

  // TABLE READS
  always_comb begin
    endpoint_read = 1'b0;
    endpoint_address = {bank, probe};
    hop_class_read = 1'b0;
    hop_class_address = {1'b0, bank, best_nexthop};
    case (state)
      S_CHECK: begin
        endpoint_read = !table_hold;
        hop_class_read = !table_hold;
        hop_class_address = {1'b1, bank, 2'b00, dscp};
      end
      S_COMPARE: begin
        endpoint_read = !table_hold && !last_step;
        endpoint_address = {bank, next_probe};
      end
      S_HOP:
        hop_class_read = !table_hold;
      default: ;
    endcase
  end

  // OUTPUT REGISTER
  port_counter_t output_reason;
  logic          output_punt;
  logic          output_acquired;

  // TAKEN
  // The count and the bank release follow the handshake a cycle later, so
  // the crossbar's ready reaches only output_full in its own cycle. The
  // output register holds its values through that cycle. desc_valid,
  // drop_valid and punt_valid are flops of their own, because desc_valid
  // starts the crossbar's round robin.
  logic taken;
  logic taken_drop;                     // drop or punt, which releases the bank

  always_ff @(posedge core_clk)
    if (core_reset) begin
      taken      <= 1'b0;
      taken_drop <= 1'b0;
    end else begin
      taken      <= handshake;
      taken_drop <= (drop_valid && drop_ready) || (punt_valid && punt_ready);
    end

  assign drop_head = desc.head;
  assign punt_head = desc.head;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      output_full <= 1'b0;
      desc_valid <= 1'b0;
      drop_valid <= 1'b0;
      punt_valid <= 1'b0;
      bank_acquire <= 2'b00;
      bank_release <= 2'b00;
      counter_pulse <= '0;
    end else begin
      if (output_load) begin
        output_full <= 1'b1;
        desc_valid <= decision.forward;
        drop_valid <= !decision.forward && !decision.punt;
        punt_valid <= decision.punt;
        output_reason <= decision.counter;
        output_punt <= decision.punt;
        punt_reason <= decision.code;
        punt_cost <= cost;
        output_acquired <= acquired;
        desc.raw <= 1'b0;
        desc.head <= chunk;
        desc.nexthop <= best_nexthop;
        desc.bank <= bank;
        desc.high_class <= high_class;
        desc.ingress <= PORT_W'(PORT);
        desc.tag <= tag;
        desc_port <= hop[2:0];
      end else if (handshake) begin
        output_full <= 1'b0;
        desc_valid <= 1'b0;
        drop_valid <= 1'b0;
        punt_valid <= 1'b0;
      end

      // EVENTS
      bank_acquire <= 2'b00;
      bank_release <= 2'b00;
      counter_pulse <= '0;
      if (state == S_CHECK && lookup && !table_hold)
        bank_acquire[bank] <= 1'b1;
      if (taken) begin
        if (!output_punt)
          counter_pulse[output_reason] <= 1'b1;
        if (taken_drop && output_acquired)
          bank_release[desc.bank] <= 1'b1;
      end
    end
  end

endmodule
