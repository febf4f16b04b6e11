// Event counters in block RAM, fed from per-counter pending accumulators.
module counter_bank
  import router_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic [NUM_COUNTERS-1:0]      count_event,
  input  logic [NUM_PORTS-1:0][10:0]   rx_byte_amount,   // with CNT_RX_BYTES of the port
  input  logic [NUM_PORTS-1:0][10:0]   tx_byte_amount,   // with CNT_TX_BYTES of the port
  input  logic                         read_request,
  input  logic [COUNTER_INDEX_W-1:0]   read_index,
  output logic                         read_valid,
  output logic [63:0]                  read_value,
  output logic                         ready
);

  localparam int WIDE_COUNT  = NUM_PORTS * 4 + 2;   // byte, preamble, SFD and ECC counters
  localparam int SAMPLE_W    = 14;
  localparam int GROUPS      = (NUM_COUNTERS + PORT_COUNTERS - 1) / PORT_COUNTERS;   // ports, then the globals
  localparam int RAM_W       = 70;    // count and event sample, in 72 bits of RAM

  // ACCUMULATOR KINDS
  // Event counters count in a 6-bit LFSR (modulo 63), which costs one LUT per
  // counter. ECC events can come every cycle and preamble and SFD errors every
  // 1.25 cycles, so they use 9-bit binary (modulo 512). Byte counters add up
  // to 1522 per frame in 14-bit binary.
  typedef enum logic [1:0] {
    KIND_EVENT,
    KIND_ECC,
    KIND_BYTES
  } accumulator_t;

  function automatic accumulator_t kind_of(input logic [COUNTER_INDEX_W-1:0] number);
    if (number >= COUNTER_INDEX_W'(CNT_INJECTED))
      return KIND_EVENT;
    if (number >= COUNTER_INDEX_W'(NUM_PORTS * PORT_COUNTERS))
      return KIND_ECC;
    case (number[4:0])
      CNT_RX_BYTES, CNT_TX_BYTES:               return KIND_BYTES;
      CNT_RX_PREAMBLE_ERROR, CNT_RX_SFD_ERROR: return KIND_ECC;
      default:                                  return KIND_EVENT;
    endcase
  endfunction

  function automatic logic [5:0] lfsr_next(input logic [5:0] state);
    return {state[4:0], ~(state[5] ^ state[4])};
  endfunction

  // Events counted since reset, modulo 63, from the LFSR state.
  function automatic logic [5:0] lfsr_count(input logic [5:0] code);
    logic [5:0] state;
    logic [5:0] count;
    state = '0;
    count = '0;
    for (int step = 0; step < 63; step++) begin
      if (state == code)
        count = 6'(step);
      state = lfsr_next(state);
    end
    return count;
  endfunction

  // INPUT REGISTERS
  logic [NUM_COUNTERS-1:0]    event_q;
  logic [NUM_PORTS-1:0][10:0] rx_amount_q;
  logic [NUM_PORTS-1:0][10:0] tx_amount_q;

  always_ff @(posedge clock) begin
    event_q     <= reset ? '0 : count_event;
    rx_amount_q <= rx_byte_amount;
    tx_amount_q <= tx_byte_amount;
  end

  // SCAN RING
  // One zero walks the ring and marks the counter whose accumulator is
  // sampled in this cycle. The ring stops while a host read takes the slot.
  logic [NUM_COUNTERS-1:0]    scan_idle;
  logic [COUNTER_INDEX_W-1:0] scan_index;
  logic                       scan_slot;

  always_ff @(posedge clock)
    if (reset) begin
      scan_idle  <= {{(NUM_COUNTERS - 1){1'b1}}, 1'b0};
      scan_index <= '0;
    end else if (scan_slot) begin
      scan_idle  <= {scan_idle[NUM_COUNTERS-2:0], scan_idle[NUM_COUNTERS-1]};
      scan_index <= scan_index == COUNTER_INDEX_W'(NUM_COUNTERS - 1) ? '0 : scan_index + 1'b1;
    end

  // ACCUMULATORS
  // Each accumulator runs freely and wraps. A drain adds the difference from
  // the sample of the previous drain and never clears anything here. The held
  // copy is zero except in the sampled counter, so the sample is a plain OR
  // over all counters.
  logic [NUM_COUNTERS-1:0][SAMPLE_W-1:0] held;

  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : g_counter
    localparam accumulator_t KIND = kind_of(COUNTER_INDEX_W'(c));
    localparam int           PORT = (c / PORT_COUNTERS) % NUM_PORTS;

    if (KIND == KIND_EVENT) begin : g_event
      logic [5:0] lfsr;
      logic [5:0] lfsr_held;

      always_ff @(posedge clock)
        if (reset)           lfsr <= '0;
        else if (event_q[c]) lfsr <= lfsr_next(lfsr);

      always_ff @(posedge clock)
        if (scan_idle[c]) lfsr_held <= '0;
        else                 lfsr_held <= lfsr;

      assign held[c] = {{(SAMPLE_W - 6){1'b0}}, lfsr_held};
    end else if (KIND == KIND_ECC) begin : g_ecc
      logic [8:0] total;
      logic [8:0] total_held;

      always_ff @(posedge clock)
        if (reset)           total <= '0;
        else if (event_q[c]) total <= total + 9'd1;

      always_ff @(posedge clock)
        if (scan_idle[c]) total_held <= '0;
        else                 total_held <= total;

      assign held[c] = {{(SAMPLE_W - 9){1'b0}}, total_held};
    end else begin : g_bytes
      logic [10:0]         amount;
      logic [SAMPLE_W-1:0] total;
      logic [SAMPLE_W-1:0] total_held;

      assign amount = (c % PORT_COUNTERS == int'(CNT_RX_BYTES)) ? rx_amount_q[PORT] : tx_amount_q[PORT];

      always_ff @(posedge clock)
        if (reset)           total <= '0;
        else if (event_q[c]) total <= total + SAMPLE_W'(amount);

      always_ff @(posedge clock)
        if (scan_idle[c]) total_held <= '0;
        else                 total_held <= total;

      assign held[c] = total_held;
    end
  end

  // SAMPLE
  // The OR of the held copies is registered per port and then taken across
  // the ports, so no cycle gathers from every counter of the bank. The RAM
  // read follows a cycle after the slot to meet it.
  logic [GROUPS-1:0][SAMPLE_W-1:0] group_any;
  logic [GROUPS-1:0][SAMPLE_W-1:0] group_sample;
  logic [SAMPLE_W-1:0]             sample_any;

  always_comb begin
    group_any = '0;
    for (int c = 0; c < NUM_COUNTERS; c++)
      group_any[c / PORT_COUNTERS] = group_any[c / PORT_COUNTERS] | held[c];
  end

  always_ff @(posedge clock)
    group_sample <= group_any;

  always_comb begin
    sample_any = '0;
    for (int g = 0; g < GROUPS; g++)
      sample_any = sample_any | group_sample[g];
  end

  // CLEAR AFTER RESET
  logic                       clearing;
  logic [COUNTER_INDEX_W-1:0] clear_index;

  always_ff @(posedge clock)
    if (reset) begin
      clearing    <= 1'b1;
      clear_index <= '0;
      ready       <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == COUNTER_INDEX_W'(NUM_COUNTERS - 1)) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end

  // SLOT CHOICE
  // A host read waits while its counter is anywhere in the pipeline, so it
  // gets every drain issued before it and the RAM never reads and writes one
  // address in one cycle.
  logic                       host_pending;
  logic [COUNTER_INDEX_W-1:0] host_index;
  logic                       host_slot;
  logic                       host_blocked;
  logic                       held_valid;
  logic                       held_host;
  logic [COUNTER_INDEX_W-1:0] held_index;
  logic                       stage1_valid;
  logic [COUNTER_INDEX_W-1:0] stage1_index;
  logic                       stage2_valid;
  logic [COUNTER_INDEX_W-1:0] stage2_index;
  logic                       stage3_valid;
  logic [COUNTER_INDEX_W-1:0] stage3_index;
  logic                       stage4_valid;
  logic [COUNTER_INDEX_W-1:0] stage4_index;
  logic                       write_enable;
  logic [COUNTER_INDEX_W-1:0] write_address;
  logic [RAM_W-1:0]           write_data;
  logic                       ram_read;
  logic [COUNTER_INDEX_W-1:0] ram_read_address;
  logic [RAM_W-1:0]           ram_read_data;

  assign host_slot        = ready && host_pending && !host_blocked;
  assign scan_slot        = ready && !host_slot;
  assign ram_read         = held_valid || held_host;
  assign ram_read_address = held_index;

  // HOST READS
  // host_blocked is registered from the stages one step back, because the
  // pipeline never stalls and each stage holds next what the one before it
  // holds now. The compare then stays out of the scan ring's clock enable.
  // host_pending is low during the clear, so its writes need no term.
  logic [COUNTER_INDEX_W-1:0] host_index_next;

  assign host_index_next = read_request && ready ? read_index : host_index;

  always_ff @(posedge clock)
    if (reset)
      host_blocked <= 1'b0;
    else
      host_blocked <= (scan_slot && scan_index == host_index_next)
                      || (held_valid && held_index == host_index_next)
                      || (stage1_valid && stage1_index == host_index_next)
                      || (stage2_valid && stage2_index == host_index_next)
                      || (stage3_valid && stage3_index == host_index_next)
                      || (stage4_valid && stage4_index == host_index_next);

  always_ff @(posedge clock)
    if (reset) begin
      host_pending <= 1'b0;
    end else begin
      if (host_slot)
        host_pending <= 1'b0;
      if (read_request && ready) begin
        host_pending <= 1'b1;
        host_index   <= read_index;
      end
    end

  // HELD COPY AND RAM READ
  always_ff @(posedge clock)
    if (reset) begin
      held_valid <= 1'b0;
      held_host  <= 1'b0;
    end else begin
      held_valid <= scan_slot;
      held_host  <= host_slot;
      held_index <= host_slot ? host_index : scan_index;
    end

  // STAGE 1: PORT SAMPLES AND RAM WORD
  logic stage1_host;

  always_ff @(posedge clock)
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_host  <= 1'b0;
    end else begin
      stage1_valid <= held_valid;
      stage1_host  <= held_host;
      stage1_index <= held_index;
    end

  // STAGE 2: SAMPLE AND RAM WORD
  logic [SAMPLE_W-1:0] stage2_sample;
  logic [RAM_W-1:0]    stage2_word;
  logic                stage2_host;
  logic                refused_read;

  always_ff @(posedge clock)
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_host  <= 1'b0;
      refused_read <= 1'b0;
    end else begin
      stage2_valid  <= stage1_valid;
      stage2_host   <= stage1_host;
      refused_read  <= read_request && !ready;
      stage2_index  <= stage1_index;
      stage2_sample <= sample_any;
      if (stage1_valid || stage1_host)
        stage2_word <= ram_read_data;
    end

  // Reads during the clear return zero.
  assign read_valid = stage2_host || refused_read;
  assign read_value = stage2_host ? stage2_word[63:0] : '0;

  // WIDE SAMPLES
  // The last samples of the 34 wide counters do not fit beside the
  // count, so they rotate through a shift register in scan order. The scan
  // passes every one of them through stage 2 once per round, so the head
  // always belongs to the counter in stage 2.
  accumulator_t                        stage2_kind;
  logic                                stage2_wide;
  logic [WIDE_COUNT-1:0][SAMPLE_W-1:0] wide_last;

  assign stage2_kind = kind_of(stage2_index);
  assign stage2_wide = stage2_kind == KIND_ECC || stage2_kind == KIND_BYTES;

  always_ff @(posedge clock)
    if (reset)
      wide_last <= '0;
    else if (stage2_valid && stage2_wide)
      wide_last <= {stage2_sample, wide_last[WIDE_COUNT-1:1]};

  // STAGE 3: EVENT COUNT AND WIDE DIFFERENCE
  accumulator_t        stage3_kind;
  logic [5:0]          stage3_event_now;
  logic [5:0]          stage3_event_last;
  logic [SAMPLE_W-1:0] stage3_wide_difference;
  logic [63:0]         stage3_count;

  always_ff @(posedge clock)
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid           <= stage2_valid;
      stage3_index           <= stage2_index;
      stage3_kind            <= stage2_kind;
      stage3_event_now       <= lfsr_count(stage2_sample[5:0]);
      stage3_event_last      <= stage2_word[69:64];
      stage3_wide_difference <= stage2_sample - wide_last[0];
      stage3_count           <= stage2_word[63:0];
    end

  // STAGE 4: DELTA
  logic [6:0]          event_difference;
  logic [5:0]          event_delta;
  logic [SAMPLE_W-1:0] stage4_delta;
  logic [5:0]          stage4_event_sample;
  logic [63:0]         stage4_count;

  assign event_difference = {1'b0, stage3_event_now} - {1'b0, stage3_event_last};
  assign event_delta      = event_difference[6] ? event_difference[5:0] + 6'd63 : event_difference[5:0];

  always_ff @(posedge clock)
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid        <= stage3_valid;
      stage4_index        <= stage3_index;
      stage4_count        <= stage3_count;
      stage4_event_sample <= stage3_kind == KIND_EVENT ? stage3_event_now : '0;
      case (stage3_kind)
        KIND_EVENT: stage4_delta <= SAMPLE_W'(event_delta);
        KIND_ECC:   stage4_delta <= SAMPLE_W'(stage3_wide_difference[8:0]);
        KIND_BYTES: stage4_delta <= stage3_wide_difference;
        default:    stage4_delta <= '0;
      endcase
    end

  // STAGE 5: ADD AND WRITE
  always_ff @(posedge clock)
    if (reset) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else if (clearing) begin
      write_enable  <= 1'b1;
      write_address <= clear_index;
      write_data    <= '0;
    end else begin
      write_enable  <= stage4_valid;
      write_address <= stage4_index;
      write_data    <= {stage4_event_sample, stage4_count + 64'(stage4_delta)};
    end

  // COUNTER RAM
  // Two DP16KD in 512 x 36, one write and one read port. Each word holds the
  // count in bits 63:0 and, for an event counter, the LFSR count of its last
  // drain in bits 69:64.
  ram_sdp #(
    .WIDTH (RAM_W),
    .DEPTH (NUM_COUNTERS)
  ) u_ram (
    .clock         (clock),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

endmodule
