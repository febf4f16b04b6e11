// RGMII transmit MAC that sends TX FIFO frames with preamble and a computed FCS.
module rgmii_tx_mac
  import router_pkg::*;
  import mac_pkg::*;
(
  input  logic                    tx_clock,
  input  logic                    tx_reset,        // synchronous to tx_clock

  // TX FIFO read side
  input  logic                    read_valid,
  input  fifo_entry_t             read_entry,
  output logic                    read_ready,

  // RGMII, one DDR pair per cycle
  output logic [3:0]              txd_rise,
  output logic [3:0]              txd_fall,
  output logic                    tx_ctl_rise,
  output logic                    tx_ctl_fall,

  // Outcome of each frame
  output logic                    event_valid,
  input  logic                    event_ready,
  output tx_outcome_t             event_outcome,
  output logic [BYTE_COUNT_W-1:0] event_bytes
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKAHEAD,   // START taken, waiting for the entry after it
    PREAMBLE,
    DATA,
    FCS,
    DISCARD      // rest of an underrun frame
  } state_t;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;
  localparam int         HOLD_BYTES    = 4;      // possible FCS bytes kept back
  localparam int         MIN_GAP       = 12;

  state_t                  state;
  logic [7:0]              buffer [8];        // circular
  logic [2:0]              send_at, fill_at;  // next byte to send, next free byte
  logic [3:0]              held;              // bytes in buffer
  logic [31:0]             crc;               // over the data bytes before tx_byte
  logic [31:0]             fcs;               // FCS bytes still to send
  logic [1:0]              fcs_left;
  logic                    discard_after;     // underrun: drop the rest of the frame
  tx_outcome_t             outcome;
  logic [2:0]              preamble_count;
  logic [BYTE_COUNT_W-1:0] sent;              // data bytes sent
  logic [3:0]              gap;               // idle cycles since the last frame
  logic [7:0]              tx_byte;
  logic                    tx_enable;
  logic                    tx_data;           // tx_byte is a data byte

  // HEAD ENTRY
  // The FIFO output is copied into a register with its kind decoded, so that
  // the sequence below works from flops only. The register is refilled in
  // the cycle after it is used, which keeps read_ready a flop output. One
  // entry every two cycles is ample, because a data entry lasts four. A
  // reset empties it, because the FIFO behind it is reset too.
  logic        head_valid, head_data, head_start, head_end, head_good, head_ecc;
  logic [2:0]  head_bytes;
  logic [31:0] head_word;
  logic        pop, load, refill;

  assign refill     = !head_valid;
  assign read_ready = refill && !tx_reset;

  always_ff @(posedge tx_clock)
    if (tx_reset || pop) begin
      head_valid <= 1'b0;
      head_data  <= 1'b0;
      head_start <= 1'b0;
      head_end   <= 1'b0;
    end else if (refill) begin
      head_valid <= read_valid;
      head_data  <= read_valid && read_entry.kind == ENTRY_DATA;
      head_start <= read_valid && read_entry.kind == ENTRY_START;
      head_end   <= read_valid && read_entry.kind[1];
      head_good  <= read_entry.kind == ENTRY_END && read_entry.data[3:0] == STATUS_GOOD;
      head_ecc   <= read_entry.kind == ENTRY_END && read_entry.data[3:0] == STATUS_ECC;
      head_bytes <= 3'(read_entry.count) + 3'd1;
      head_word  <= read_entry.data;
    end

  // SEND AND REFILL
  // A data byte leaves only when at least four more bytes of the frame are
  // known, because the last four are replaced by the FCS. An entry is taken
  // when it is sure to fit. Every data entry but the last of a frame carries
  // 4 bytes, so both tests need no sum of byte counts.
  logic       send;
  logic [2:0] load_at;

  assign send = state == DATA && !tx_reset
             && (held > 4'(HOLD_BYTES) || held == 4'(HOLD_BYTES) && head_data);

  always_comb begin
    pop  = 1'b0;
    load = 1'b0;
    case (state)
      IDLE:
        if (!tx_reset && head_valid && (!head_start || event_ready && !event_valid)) begin
          pop  = 1'b1;
          load = head_start;
        end
      LOOKAHEAD:
        pop = !tx_reset && head_end && !head_good;
      PREAMBLE, DATA:
        if (!tx_reset && head_data && (held <= 4'd4 || held == 4'd5 && state == DATA)) begin
          pop  = 1'b1;
          load = 1'b1;
        end
      DISCARD:
        pop = !tx_reset && head_valid && !head_start;
      default: ;
    endcase
  end

  assign load_at = state == IDLE ? send_at : fill_at;

  always_ff @(posedge tx_clock) begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] offset;
      offset = 3'(i) - load_at;
      if (load && 4'(offset) < 4'(head_bytes))
        buffer[i] <= head_word[8*offset[1:0] +: 8];
    end

    if (send)
      send_at <= send_at + 1'b1;
    fill_at <= load_at + (load ? head_bytes : 3'd0);
    held    <= (state == IDLE ? 4'd0 : held) - 4'(send) + (load ? 4'(head_bytes) : 4'd0);
  end

  // FCS
  // The register lags the wire by one byte and catches up combinationally,
  // which keeps the byte multiplexer out of the CRC path.
  logic [31:0] crc_now;

  assign crc_now = tx_data ? crc32_byte(crc, tx_byte) : crc;

  // FRAME SEQUENCE
  logic [31:0] fcs_good;
  logic        gap_done;

  assign fcs_good = ~crc_now;
  assign gap_done = gap >= 4'(MIN_GAP - 2);   // two cycles pass before the preamble

  // Starts the FCS in the current cycle so that the wire never pauses.
  task automatic start_fcs(input logic invert, input tx_outcome_t result, input logic drop_rest);
    tx_enable     <= 1'b1;
    tx_byte       <= fcs_good[7:0] ^ {8{invert}};
    fcs           <= (fcs_good ^ {32{invert}}) >> 8;
    fcs_left      <= 2'd3;
    outcome       <= result;
    discard_after <= drop_rest;
    state         <= FCS;
  endtask

  always_ff @(posedge tx_clock) begin
    tx_enable   <= 1'b0;
    tx_byte     <= '0;
    tx_data     <= 1'b0;
    event_valid <= 1'b0;
    crc         <= crc_now;

    case (state)
      IDLE: begin
        crc  <= CRC_INIT;
        sent <= '0;
        if (load)
          state <= LOOKAHEAD;
      end

      LOOKAHEAD:
        if (tx_reset)
          state <= IDLE;
        else if (head_start || pop) begin
          event_valid <= 1'b1;
          state       <= IDLE;
        end else if (head_valid && gap_done)
          state <= PREAMBLE;

      // A reset in the preamble drops TX_EN before the SFD, so the link
      // partner sees no frame at all.
      PREAMBLE:
        if (tx_reset) begin
          event_valid <= 1'b1;
          state       <= IDLE;
        end else begin
          tx_enable      <= 1'b1;
          tx_byte        <= preamble_count == 3'd7 ? SFD_BYTE : PREAMBLE_BYTE;
          if (preamble_count == 3'd7)
            state <= DATA;
        end

      DATA:
        if (tx_reset)
          start_fcs(1'b1, TX_ABORTED, 1'b0);
        else if (send) begin
          tx_enable <= 1'b1;
          tx_byte   <= buffer[send_at];
          tx_data   <= 1'b1;
          if (sent != '1)
            sent <= sent + 1'b1;
        end else if (head_end && head_good)
          start_fcs(1'b0, TX_SENT, 1'b0);
        else if (head_end)
          start_fcs(1'b1, tx_outcome_t'(head_ecc ? TX_ECC_ENDED : TX_BAD_ENDED), 1'b0);
        else if (head_start)
          start_fcs(1'b1, TX_BAD_ENDED, 1'b0);
        else
          start_fcs(1'b1, TX_UNDERRUN, 1'b1);

      FCS: begin
        tx_enable <= 1'b1;
        tx_byte   <= fcs[7:0];
        fcs       <= fcs >> 8;
        fcs_left  <= fcs_left - 1'b1;

        // A reset during a good FCS spoils its remaining bytes.
        if (tx_reset) begin
          outcome <= TX_ABORTED;
          if (outcome == TX_SENT) begin
            tx_byte <= ~fcs[7:0];
            fcs     <= ~fcs >> 8;
          end
        end

        if (fcs_left == 2'd1) begin
          event_valid <= 1'b1;
          if (discard_after && !tx_reset)
            state <= DISCARD;
          else
            state <= IDLE;
        end
      end

      DISCARD:
        if (tx_reset || head_start || head_end)
          state <= IDLE;

      default:
        state <= IDLE;
    endcase

    if (tx_enable)
      gap <= '0;
    else if (!gap_done)
      gap <= gap + 1'b1;
  end

  // EVENT WORD AND PREAMBLE COUNT
  // These are written every cycle without an enable, which keeps them off
  // the end of the state decode. The event word is read only with
  // event_valid, which is set in the same cycle (in PREAMBLE only by a
  // reset), and the count runs only in PREAMBLE.
  always_ff @(posedge tx_clock) begin
    if (state == FCS)
      event_outcome <= tx_outcome_t'(tx_reset ? TX_ABORTED : outcome);
    else if (state == PREAMBLE)
      event_outcome <= TX_ABORTED;
    else
      event_outcome <= tx_outcome_t'(head_end && head_ecc ? TX_ECC_ENDED : TX_BAD_DISCARDED);
    event_bytes    <= sent > BYTE_COUNT_W'(2043) ? '1 : sent + BYTE_COUNT_W'(4);
    preamble_count <= state == PREAMBLE ? preamble_count + 1'b1 : '0;
  end

  // The sequence has no reset of its own, because a transmit reset must let
  // the frame on the wire end. It starts from its configuration state.
  initial begin
    state      = IDLE;
    tx_enable  = 1'b0;
    tx_byte    = '0;
    gap        = '0;
    tx_data    = 1'b0;
    send_at    = '0;
    fill_at    = '0;
    head_valid = 1'b0;
    head_data  = 1'b0;
    head_start = 1'b0;
    head_end   = 1'b0;
  end

  // RGMII
  // TX_ER is never used. A bad frame is marked by its inverted FCS alone.
  assign txd_rise    = tx_byte[3:0];
  assign txd_fall    = tx_byte[7:4];
  assign tx_ctl_rise = tx_enable;
  assign tx_ctl_fall = tx_enable;

endmodule
