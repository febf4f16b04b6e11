// Punt intake: engine slots, round robin, policers, punt queue and drops to the drain.
module punt_path
  import router_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_reset,

  // ENGINES
  input  logic [NUM_PORTS-1:0]                   engine_punt_valid,
  output logic [NUM_PORTS-1:0]                   engine_punt_ready,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]      engine_punt_head,
  input  punt_reason_t [NUM_PORTS-1:0]           engine_punt_reason,
  input  logic [NUM_PORTS-1:0][10:0]             engine_punt_cost,

  // POLICER SETTINGS
  input  logic [PUNT_REASONS-1:0][23:0]          policer_rate,    // tokens per 1024 cycles, 8.16
  input  logic [PUNT_REASONS-1:0][15:0]          policer_burst,

  // HOST WINDOW
  input  logic                                   punt_window_read,
  input  logic [8:0]                             punt_window_index,
  output logic                                   punt_window_valid,
  output logic [31:0]                            punt_window_data,
  input  logic                                   punt_release,
  output logic [31:0]                            punt_head,
  output logic                                   punt_available,

  // COUNTER EVENTS, per ingress port
  output logic [NUM_PORTS-1:0]                   punted,
  output logic [NUM_PORTS-1:0]                   punt_policed,
  output logic [NUM_PORTS-1:0]                   punt_full,
  output logic [NUM_PORTS-1:0]                   punt_withdrawn,

  // FREE LIST
  output logic                                   punt_drop_valid,
  input  logic                                   punt_drop_ready,
  output logic [CHUNK_W-1:0]                     punt_drop_head,
  output logic                                   punt_free_valid,
  input  logic                                   punt_free_ready,
  output logic [CHUNK_W-1:0]                     punt_free_chunk,

  // CHUNK STORE, reader place 8
  output logic                                   punt_read_valid,
  output logic                                   punt_read_link,
  output logic [CHUNK_W-1:0]                     punt_read_chunk,
  output logic                                   punt_read_word,
  input  logic                                   punt_read_grant,
  input  logic                                   punt_return_data_valid,
  input  logic                                   punt_return_link_valid,
  input  logic [WORD_W-1:0]                      return_data,
  input  logic [4:0]                             return_bytes,
  input  link_entry_t                            return_link,
  input  logic                                   return_ecc_fail
);

  localparam int QUEUE_W    = $clog2(PUNT_QUEUE_DEPTH);
  localparam int DROP_DEPTH = 4;
  localparam int DROP_W     = $clog2(DROP_DEPTH);
  localparam int REASON_W   = $bits(punt_reason_t);
  localparam int RECORD_BYTES = 1552;   // largest ring record, 97 lines of 16 bytes

  localparam logic signed [17:0] RECORD_CHARGE = 18'(RECORD_BYTES);
  localparam logic signed [17:0] TWO_CHARGES   = 18'(2 * RECORD_BYTES);

  function automatic logic [NUM_PORTS-1:0] lowest_set(input logic [NUM_PORTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // ENGINE SLOTS
  // Each engine hands its punt to a slot of its own, so that its ready is a
  // flop and the round robin below is no path between engines.
  logic [NUM_PORTS-1:0]                slot_valid;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]   slot_head;
  logic [NUM_PORTS-1:0][REASON_W-1:0]  slot_reason;
  logic [NUM_PORTS-1:0]                slot_taken;

  // The policers charge ring bytes, which the engine's cost does not give.
  logic unused_engine_cost;
  assign unused_engine_cost = ^engine_punt_cost;

  assign engine_punt_ready = ~slot_valid & {NUM_PORTS{!core_reset}};

  always_ff @(posedge core_clk)
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (engine_punt_valid[p] && engine_punt_ready[p]) begin
        slot_valid[p]  <= 1'b1;
        slot_head[p]   <= engine_punt_head[p];
        slot_reason[p] <= engine_punt_reason[p];
      end else if (slot_taken[p]) begin
        slot_valid[p] <= 1'b0;
      end
      if (core_reset)
        slot_valid[p] <= 1'b0;
    end

  // FILL TIMER
  // The buckets are filled in the last cycle of every 1024, from sums taken
  // a cycle before. No punt is taken in the two cycles ahead of them, so that
  // no charge changes a bucket between its sum and its fill. A refund lands
  // two cycles after the follower's event, so the follower ends no frame in
  // the three cycles ahead of a fill.
  logic [9:0] timer;
  logic       fill, quiet, refund_quiet;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      timer        <= '0;
      quiet        <= 1'b0;
      refund_quiet <= 1'b0;
    end else begin
      timer        <= timer + 1'b1;
      quiet        <= timer == 10'd1020 || timer == 10'd1021;
      refund_quiet <= timer >= 10'd1019 && timer <= 10'd1021;
    end

  assign fill = timer == 10'd1023;

  // ROUND ROBIN
  logic [NUM_PORTS-1:0] above, later, pick;
  logic                 take;
  logic [DROP_W:0]      drop_count;
  logic                 decide_valid;

  // A take needs a drop place for itself whatever its outcome, and one is
  // kept for the follower.
  assign take       = slot_valid != '0 && !quiet
                      && 32'(drop_count) + 32'(decide_valid) <= DROP_DEPTH - 2;
  assign later      = slot_valid & above;
  assign pick       = later != '0 ? lowest_set(later) : lowest_set(slot_valid);
  assign slot_taken = take ? pick : '0;

  always_ff @(posedge core_clk)
    if (core_reset)
      above <= '0;
    else if (take)
      above <= ~((pick << 1) - 1'b1);

  // DECISION STAGE
  logic [CHUNK_W-1:0] decide_head;
  punt_reason_t       decide_reason;
  logic [PORT_W-1:0]  decide_port;

  always_ff @(posedge core_clk) begin
    decide_head   <= '0;
    decide_reason <= PUNT_ARP;
    decide_port   <= '0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (pick[p]) begin
        decide_head   <= slot_head[p];
        decide_reason <= punt_reason_t'(slot_reason[p]);
        decide_port   <= PORT_W'(p);
      end
    if (core_reset)
      decide_valid <= 1'b0;
    else
      decide_valid <= take;
  end

  // POLICERS
  // A bucket holds 16 integer and 16 fraction bits of tokens and starts empty.
  // A punt that finds enough tokens takes them, whatever the queue does next.
  // The charge is fixed by the reason, so each bucket compares itself with
  // its own charge and the decision only selects the result.
  logic [PUNT_REASONS-1:0][31:0] bucket;
  logic [PUNT_REASONS-1:0][15:0] bucket_tokens;
  logic [PUNT_REASONS-1:0]       enough;
  logic                          pass;
  logic                          refund_valid, refund_apply;
  logic [REASON_W-1:0]           refund_reason, apply_reason;
  logic [10:0]                   refund_amount, apply_amount;
  logic signed [11:0]            refund_net, apply_net;   // refund less a record's charge
  logic signed [17:0]            refund_limit;            // tokens that a refund takes to the burst
  logic [15:0]                   refund_base;
  logic                          refund_charged;
  logic [2:0]                    apply_full;              // refund reaches the burst after 0, 1, 2 charges
  logic                          apply_charged;

  always_comb begin
    pass = 1'b0;
    for (int r = 0; r < PUNT_REASONS; r++)
      pass |= decide_reason == REASON_W'(r) && enough[r];
  end

  // REFUND STAGE
  // A refund is checked against the burst a cycle ahead of the bucket write,
  // so that no compare sits in front of the bucket's multiplexer. The bucket
  // can still lose a charge in that cycle and in the write cycle, so the
  // check is made for none, one and two charges, and the write picks one.
  always_comb begin
    refund_base    = '0;
    refund_charged = 1'b0;
    for (int r = 0; r < PUNT_REASONS; r++)
      if (refund_reason == REASON_W'(r)) begin
        refund_base    = bucket_tokens[r];
        refund_charged = decide_valid && enough[r] && decide_reason == REASON_W'(r);
      end
  end

  always_ff @(posedge core_clk) begin
    apply_reason  <= refund_reason;
    apply_amount  <= refund_amount;
    apply_net     <= refund_net;
    apply_charged <= refund_charged;
    apply_full[0] <= $signed({2'b00, refund_base}) >= refund_limit;
    apply_full[1] <= $signed({2'b00, refund_base}) >= refund_limit + RECORD_CHARGE;
    apply_full[2] <= $signed({2'b00, refund_base}) >= refund_limit + TWO_CHARGES;
    if (core_reset)
      refund_apply <= 1'b0;
    else
      refund_apply <= refund_valid;
  end

  for (genvar r = 0; r < PUNT_REASONS; r++) begin : policers
    localparam logic [15:0] CHARGE = r == int'(PUNT_ARP) ? 16'd1 : 16'(RECORD_BYTES);

    logic [32:0] sum;
    logic        spend, refund, full, full_spent;
    logic [15:0] refunded, refunded_spent;
    logic [31:0] capped, capped_spent;

    assign bucket_tokens[r] = bucket[r][31:16];
    assign enough[r]        = bucket_tokens[r] >= CHARGE;
    assign spend            = decide_valid && pass && decide_reason == REASON_W'(r);
    assign refund           = r != int'(PUNT_ARP) && refund_apply && apply_reason == REASON_W'(r);

    always_ff @(posedge core_clk)
      sum <= {1'b0, bucket[r]} + 33'(policer_rate[r]);

    // A refund is capped at the burst. Both outcomes of a charge in the
    // same cycle are formed ahead of the policer's verdict, which only
    // selects between them.
    assign full           = apply_charged ? apply_full[1] : apply_full[0];
    assign full_spent     = apply_charged ? apply_full[2] : apply_full[1];
    assign refunded       = bucket_tokens[r] + 16'(apply_amount);
    assign refunded_spent = bucket_tokens[r] + 16'(apply_net);
    assign capped         = full ? {policer_burst[r], 16'd0} : {refunded, bucket[r][15:0]};
    assign capped_spent   = full_spent ? {policer_burst[r], 16'd0} : {refunded_spent, bucket[r][15:0]};

    always_ff @(posedge core_clk)
      if (core_reset)
        bucket[r] <= '0;
      else if (fill)
        bucket[r] <= sum[32:16] >= {1'b0, policer_burst[r]} ? {policer_burst[r], 16'd0} : sum[31:0];
      else if (refund)
        bucket[r] <= spend ? capped_spent : capped;
      else if (spend)
        bucket[r] <= bucket[r] - {CHARGE, 16'd0};
  end

  // PUNT QUEUE
  // A frame holds its place until its copy ends or its head goes to the
  // drain, so the frame being copied counts against the places. Seven
  // places of at most 24 chunks keep the refusal floor of QUEUE_FRACTION 2
  // above its margin. The last PUNT_ARP_PLACES places are kept for ARP.
  logic [PUNT_QUEUE_DEPTH-1:0][CHUNK_W-1:0] queue_head;
  logic [PUNT_QUEUE_DEPTH-1:0][PORT_W-1:0]  queue_port;
  logic [PUNT_QUEUE_DEPTH-1:0][REASON_W-1:0] queue_reason;
  logic [QUEUE_W-1:0]                       queue_write, queue_read;
  logic [QUEUE_W:0]                         queue_count;
  logic [QUEUE_W:0]                         places;      // queued or being copied
  logic                                     queue_place, queue_push, queue_pop;
  logic                                     copy_done, ring_drop;

  assign queue_place = decide_reason == PUNT_ARP
                       ? places < (QUEUE_W+1)'(PUNT_PLACES)
                       : places < (QUEUE_W+1)'(PUNT_PLACES - PUNT_ARP_PLACES);
  assign queue_push  = decide_valid && pass && queue_place;

  always_ff @(posedge core_clk)
    if (queue_push) begin
      queue_head[queue_write]   <= decide_head;
      queue_port[queue_write]   <= decide_port;
      queue_reason[queue_write] <= decide_reason;
    end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      places      <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(queue_pop);
      places      <= places + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(copy_done || ring_drop);
    end

  // DROPS
  // The follower's ring-full drops go in only in cycles with no decision, so
  // a cycle has one push at most and one counter event per kind.
  logic [DROP_DEPTH-1:0][CHUNK_W-1:0] drop_memory;
  logic [DROP_W-1:0]                  drop_write, drop_read;
  logic                               decide_drop, ring_drop_allowed, drop_push, drop_pop;
  logic [CHUNK_W-1:0]                 ring_drop_head, drop_push_head;
  logic [PORT_W-1:0]                  ring_drop_port;

  assign decide_drop       = decide_valid && !queue_push;
  assign ring_drop_allowed = !decide_valid && !refund_quiet && !refund_valid && drop_count < (DROP_W+1)'(DROP_DEPTH);
  assign drop_push         = decide_drop || ring_drop;
  assign drop_push_head    = decide_valid ? decide_head : ring_drop_head;
  assign drop_pop          = punt_drop_valid && punt_drop_ready;
  assign punt_drop_valid   = drop_count != '0 && !core_reset;
  assign punt_drop_head    = drop_memory[drop_read];

  always_ff @(posedge core_clk)
    if (drop_push)
      drop_memory[drop_write] <= drop_push_head;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      drop_write <= '0;
      drop_read  <= '0;
      drop_count <= '0;
    end else begin
      if (drop_push)
        drop_write <= drop_write + 1'b1;
      if (drop_pop)
        drop_read <= drop_read + 1'b1;
      drop_count <= drop_count + (DROP_W+1)'(drop_push) - (DROP_W+1)'(drop_pop);
    end

  // REFUNDS
  // An IPv4 punt is charged the largest record at the head. The follower
  // gives back what its record left unused, or all of it when the frame is
  // withdrawn or turned away for ring room. ARP is charged a frame and keeps
  // no refund. The limit is the burst less the refund, and since only IPv4
  // buckets take refunds, the charge beside it is always a record.
  punt_reason_t       copy_reason;
  logic [6:0]         copy_lines;       // record lines, 0 when withdrawn
  punt_reason_t       drop_reason;
  logic [15:0]        copy_burst, drop_burst;
  logic signed [17:0] copy_limit, drop_limit;

  assign drop_reason = punt_reason_t'(queue_reason[queue_read]);
  assign copy_burst  = policer_burst[copy_reason];
  assign drop_burst  = policer_burst[drop_reason];
  assign copy_limit  = $signed({2'b00, copy_burst}) - RECORD_CHARGE + $signed({7'd0, copy_lines, 4'd0});
  assign drop_limit  = $signed({2'b00, drop_burst}) - RECORD_CHARGE;

  always_ff @(posedge core_clk) begin
    refund_reason      <= ring_drop ? drop_reason : copy_reason;
    refund_amount      <= 11'(RECORD_BYTES) - (ring_drop ? 11'd0 : {copy_lines, 4'd0});
    refund_net         <= ring_drop ? 12'sd0 : -$signed({1'b0, copy_lines, 4'd0});
    refund_limit       <= ring_drop ? drop_limit : copy_limit;
    if (core_reset)
      refund_valid <= 1'b0;
    else
      refund_valid <= ring_drop ? drop_reason != PUNT_ARP : copy_done && copy_reason != PUNT_ARP;
  end

  // FOLLOWER AND RING
  logic [NUM_PORTS-1:0] ring_punted, ring_withdrawn;

  punt_ring ring (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .queue_valid            (queue_count != '0),
    .queue_head             (queue_head[queue_read]),
    .queue_port             (queue_port[queue_read]),
    .queue_reason           (punt_reason_t'(queue_reason[queue_read])),
    .queue_pop              (queue_pop),
    .drop_allowed           (ring_drop_allowed),
    .drop_valid             (ring_drop),
    .drop_head              (ring_drop_head),
    .drop_port              (ring_drop_port),
    .frame_punted           (ring_punted),
    .frame_withdrawn        (ring_withdrawn),
    .finish_allowed         (!refund_quiet && !refund_valid),
    .frame_done             (copy_done),
    .frame_done_reason      (copy_reason),
    .frame_done_lines       (copy_lines),
    .punt_window_read       (punt_window_read),
    .punt_window_index      (punt_window_index),
    .punt_window_valid      (punt_window_valid),
    .punt_window_data       (punt_window_data),
    .punt_release           (punt_release),
    .punt_head              (punt_head),
    .punt_available         (punt_available),
    .punt_free_valid        (punt_free_valid),
    .punt_free_ready        (punt_free_ready),
    .punt_free_chunk        (punt_free_chunk),
    .punt_read_valid        (punt_read_valid),
    .punt_read_link         (punt_read_link),
    .punt_read_chunk        (punt_read_chunk),
    .punt_read_word         (punt_read_word),
    .punt_read_grant        (punt_read_grant),
    .punt_return_data_valid (punt_return_data_valid),
    .punt_return_link_valid (punt_return_link_valid),
    .return_data            (return_data),
    .return_bytes           (return_bytes),
    .return_link            (return_link),
    .return_ecc_fail        (return_ecc_fail)
  );

  // COUNTER EVENTS
  always_ff @(posedge core_clk)
    if (core_reset) begin
      punted         <= '0;
      punt_policed   <= '0;
      punt_full      <= '0;
      punt_withdrawn <= '0;
    end else begin
      punted         <= ring_punted;
      punt_withdrawn <= ring_withdrawn;
      punt_policed   <= decide_valid && !pass ? NUM_PORTS'(1) << decide_port : '0;
      punt_full      <= (decide_valid && pass && !queue_place ? NUM_PORTS'(1) << decide_port : '0)
                      | (ring_drop ? NUM_PORTS'(1) << ring_drop_port : '0);
    end

endmodule
