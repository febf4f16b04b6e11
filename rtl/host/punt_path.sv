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
  // a cycle before. No punt is taken and the follower ends no frame in the
  // two cycles ahead of them, so that no charge or refund changes a bucket
  // between its sum and its fill.
  logic [9:0] timer;
  logic       fill, quiet;

  always_ff @(posedge core_clk)
    if (core_reset)
      timer <= '0;
    else
      timer <= timer + 1'b1;

  assign fill  = timer == 10'd1023;
  assign quiet = timer == 10'd1021 || timer == 10'd1022;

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
  logic [10:0]        decide_cost;
  logic [PORT_W-1:0]  decide_port;

  always_ff @(posedge core_clk) begin
    decide_head   <= '0;
    decide_reason <= PUNT_ARP;
    decide_cost   <= '0;
    decide_port   <= '0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (pick[p]) begin
        decide_head   <= slot_head[p];
        decide_reason <= punt_reason_t'(slot_reason[p]);
        decide_cost   <= slot_reason[p] == PUNT_ARP ? 11'd1 : 11'(RECORD_BYTES);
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
  logic [PUNT_REASONS-1:0][31:0] bucket;
  logic [PUNT_REASONS-1:0][15:0] bucket_tokens;
  logic [15:0]                   tokens;
  logic                          pass;
  logic                          refund_valid;
  logic [REASON_W-1:0]           refund_reason;
  logic [10:0]                   refund_amount;

  always_comb begin
    tokens = '0;
    for (int r = 0; r < PUNT_REASONS; r++)
      tokens |= decide_reason == REASON_W'(r) ? bucket_tokens[r] : '0;
  end

  assign pass = tokens >= 16'(decide_cost);

  for (genvar r = 0; r < PUNT_REASONS; r++) begin : policers
    logic [32:0] sum;
    logic        spend, refund;
    logic [16:0] refunded, refunded_spent;
    logic [31:0] capped, capped_spent;

    assign bucket_tokens[r] = bucket[r][31:16];
    assign spend            = decide_valid && pass && decide_reason == REASON_W'(r);
    assign refund           = refund_valid && refund_reason == REASON_W'(r);

    always_ff @(posedge core_clk)
      sum <= {1'b0, bucket[r]} + 33'(policer_rate[r]);

    // A refund is capped at the burst. Both outcomes of the charge are formed
    // ahead of the policer's verdict, which only selects between them.
    assign refunded       = 17'(bucket_tokens[r]) + 17'(refund_amount);
    assign refunded_spent = refunded - 17'(decide_cost);
    assign capped         = refunded >= 17'(policer_burst[r]) ? {policer_burst[r], 16'd0}
                                                             : {refunded[15:0], bucket[r][15:0]};
    assign capped_spent   = refunded_spent >= 17'(policer_burst[r]) ? {policer_burst[r], 16'd0}
                                                                   : {refunded_spent[15:0], bucket[r][15:0]};

    always_ff @(posedge core_clk)
      if (core_reset)
        bucket[r] <= '0;
      else if (fill)
        bucket[r] <= sum[32:16] >= {1'b0, policer_burst[r]} ? {policer_burst[r], 16'd0} : sum[31:0];
      else if (refund)
        bucket[r] <= spend ? capped_spent : capped;
      else if (spend)
        bucket[r] <= bucket[r] - {5'd0, decide_cost, 16'd0};
  end

  // PUNT QUEUE
  // A frame holds its place until its copy ends or its head goes to the
  // drain, so the frame being copied counts against the queue's depth. The
  // last PUNT_ARP_PLACES places are kept for ARP.
  logic [PUNT_QUEUE_DEPTH-1:0][CHUNK_W-1:0] queue_head;
  logic [PUNT_QUEUE_DEPTH-1:0][PORT_W-1:0]  queue_port;
  logic [PUNT_QUEUE_DEPTH-1:0][REASON_W-1:0] queue_reason;
  logic [QUEUE_W-1:0]                       queue_write, queue_read;
  logic [QUEUE_W:0]                         queue_count;
  logic [QUEUE_W:0]                         places;      // queued or being copied
  logic                                     queue_place, queue_push, queue_pop;
  logic                                     copy_done, ring_drop;

  assign queue_place = decide_reason == PUNT_ARP
                       ? places < (QUEUE_W+1)'(PUNT_QUEUE_DEPTH)
                       : places < (QUEUE_W+1)'(PUNT_QUEUE_DEPTH - PUNT_ARP_PLACES);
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
  assign ring_drop_allowed = !decide_valid && !quiet && drop_count < (DROP_W+1)'(DROP_DEPTH);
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
  // no refund.
  punt_reason_t copy_reason;
  logic [6:0]   copy_lines;     // record lines, 0 when withdrawn

  always_ff @(posedge core_clk) begin
    refund_reason <= ring_drop ? queue_reason[queue_read] : copy_reason;
    refund_amount <= 11'(RECORD_BYTES) - (ring_drop ? 11'd0 : {copy_lines, 4'd0});
    if (core_reset)
      refund_valid <= 1'b0;
    else
      refund_valid <= ring_drop ? queue_reason[queue_read] != PUNT_ARP
                    : copy_done && copy_reason != PUNT_ARP;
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
    .finish_allowed         (!quiet),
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
