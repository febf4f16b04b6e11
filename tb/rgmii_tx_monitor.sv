// RGMII transmit monitor: frames, FCS and protocol checks for one port.
`timescale 1ps/1fs
module rgmii_tx_monitor #(
  parameter int PORT = 0
) (
  input logic       txc,
  input logic [3:0] txd,
  input logic       tx_ctl,
  input logic       board_reset_n
);

  import trace_pkg::*;
  import ecp5_sim_pkg::pll_unlock_requests;

  // The router sends data edge-aligned and the PHY adds the clock delay, so
  // the pins are sampled 2 ns after each edge.
  localparam realtime SAMPLE_DELAY   = 2000.0;
  localparam real     NOMINAL_PERIOD = 8000.0;
  localparam int      PREAMBLE_BYTES = 7;
  localparam int      GAP_BYTES      = 12;
  localparam int      MAX_BYTES      = 16384;
  localparam logic [31:0] CRC_RESIDUE = 32'hdebb20e3;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_PREAMBLE = 1;
  localparam int STATE_DATA     = 2;
  localparam int STATE_SKIP     = 3;   // rest of a frame with a broken preamble or a runt

  byte unsigned data [MAX_BYTES];
  logic [31:0]  crc_table [256];

  int      state        = STATE_IDLE;
  int      length       = 0;
  int      preamble     = 0;
  bit      seen_frame   = 1'b0;
  realtime last_enable  = 0.0;    // rising edge of the last TX_EN cycle
  realtime first_edge   = 0.0;    // rising edge of the first destination byte
  logic [31:0] crc      = '1;

  // Half-cycle samples, paired into one cycle at the falling half.
  bit          have_rise  = 1'b0;
  logic        rise_ctl;
  logic [3:0]  rise_data;
  realtime     rise_edge;

  initial
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = 32'(i);
      for (int k = 0; k < 8; k++) value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
      crc_table[i] = value;
    end

  // A broken port could fill the trace, so each monitor writes at most
  // MAX_ERROR_LINES error lines and only counts the rest.
  localparam int MAX_ERROR_LINES = 20;
  int error_lines = 0;

  function automatic void fail(input string text);
    error_lines++;
    if (error_lines <= MAX_ERROR_LINES)
      trace_error($sformatf("tx %0d %s", PORT, text));
    else if (error_lines == MAX_ERROR_LINES + 1)
      trace_error($sformatf("tx %0d further errors are counted but not written", PORT));
    else
      trace_errors++;
  endfunction

  // Bytes go out 16 at a time to keep the number of file calls down.
  function automatic void write_frame(input bit good);
    logic [127:0] block;
    int index;
    string verdict;
    if (good) begin
      verdict = "good";
      trace_tx_good[PORT]++;
    end else begin
      verdict = "bad";
      trace_tx_bad[PORT]++;
    end
    $fwrite(trace_fd, "tx %0d %0d %s ", PORT, trace_stamp(first_edge), verdict);
    index = 0;
    while (length - index >= 16) begin
      for (int k = 0; k < 16; k++) block[127 - 8*k -: 8] = data[index + k];
      $fwrite(trace_fd, "%032x", block);
      index += 16;
    end
    for (; index < length; index++)
      $fwrite(trace_fd, "%02x", data[index]);
    $fwrite(trace_fd, "\n");
  endfunction

  function automatic void end_frame(input realtime edge_time);
    if (state == STATE_DATA) begin
      if (length == 0) fail("frame ended after its SFD");
      else begin
        if (length < 4) fail($sformatf("frame of %0d bytes is shorter than its FCS", length));
        if (length > MAX_BYTES) fail($sformatf("frame of %0d bytes, only %0d kept", length, MAX_BYTES));
        if (length > MAX_BYTES) length = MAX_BYTES;
        write_frame(length >= 4 && crc == CRC_RESIDUE);
      end
    end else if (state == STATE_PREAMBLE) begin
      $fwrite(trace_fd, "cut %0d %0d\n", PORT, trace_stamp(edge_time));
    end
    state                = STATE_IDLE;
    trace_tx_busy[PORT]  = 1'b0;
    trace_tx_last        = $realtime;
  endfunction

  // One transmit cycle: TX_EN from the rising half, TX_ER as the xor of both.
  function automatic void cycle(input logic enable, input logic error, input byte unsigned value,
                                input realtime edge_time);
    int gap;
    if (!enable) begin
      if (state != STATE_IDLE) end_frame(edge_time);
      if (error) fail("TX_CTL high in a falling half without TX_EN (TX_ER or an odd nibble count)");
      return;
    end
    if (error) fail($sformatf("TX_ER asserted at byte %0d of a frame", length));

    if (state == STATE_IDLE) begin
      gap = int'((edge_time - last_enable) / NOMINAL_PERIOD) - 1;
      if (seen_frame && gap < GAP_BYTES)
        fail($sformatf("gap of %0d bytes before a frame", gap));
      seen_frame          = 1'b1;
      state               = STATE_PREAMBLE;
      preamble            = 0;
      trace_tx_busy[PORT] = 1'b1;
    end
    last_enable = edge_time;

    if (state == STATE_PREAMBLE) begin
      if (value == 8'h55 && preamble < PREAMBLE_BYTES) begin
        preamble++;
      end else if (value == 8'hd5 && preamble == PREAMBLE_BYTES) begin
        state  = STATE_DATA;
        length = 0;
        crc    = '1;
      end else begin
        fail($sformatf("preamble byte %0d is %02x", preamble, value));
        state = STATE_SKIP;
      end
    end else if (state == STATE_DATA) begin
      if (length == 0) first_edge = edge_time;
      if (length < MAX_BYTES) data[length] = value;
      length++;
      crc = crc_table[(crc[7:0] ^ value)] ^ (crc >> 8);
    end
  endfunction

  function automatic void sample(input logic high, input logic ctl, input logic [3:0] nibble,
                                 input realtime edge_time);
    logic enable;
    logic error;
    if (board_reset_n === 1'b1 && ($isunknown(ctl) || (ctl === 1'b1 && $isunknown(nibble))))
      fail("unknown value on TX_CTL or TXD");
    if (high) begin
      rise_ctl  = ctl === 1'b1;
      rise_data = nibble;
      rise_edge = edge_time;
      have_rise = 1'b1;
      return;
    end
    if (!have_rise) begin
      rise_ctl  = 1'b0;
      rise_data = 4'h0;
      rise_edge = edge_time - NOMINAL_PERIOD / 2.0;
    end
    have_rise = 1'b0;
    enable = rise_ctl;
    error  = rise_ctl ^ (ctl === 1'b1);
    cycle(enable, error, {nibble, rise_data}, rise_edge);
  endfunction

  // SAMPLING
  // The monitor sleeps while TX_CTL is low and follows the clock edges only
  // from a change of TX_CTL until the port is idle again.
  // A TXC pulse that has ended before its sample is a runt. The PLL model
  // leaves one as it loses lock, so it is passed over once the bench has
  // asked for an unlock. A frame on the wire loses a byte to it, so the rest
  // of that frame is skipped and reported as cut.
  initial begin
    realtime edge_time;
    bit awake;
    bit rising;
    forever begin
      @(tx_ctl);
      edge_time = $realtime;
      rising    = 1'b0;
      awake     = 1'b1;
      have_rise = 1'b0;
      while (awake) begin
        #(SAMPLE_DELAY);
        if (rising && txc !== 1'b1) begin
          if (pll_unlock_requests == 0) begin
            fail("TXC pulse shorter than the 2 ns sample delay");
          end else if (state == STATE_PREAMBLE || state == STATE_DATA) begin
            $fwrite(trace_fd, "cut %0d %0d\n", PORT, trace_stamp(edge_time));
            state = STATE_SKIP;
          end
        end else begin
          sample(txc === 1'b1, tx_ctl, txd, edge_time);
        end
        awake = !(txc !== 1'b1 && state == STATE_IDLE && tx_ctl !== 1'b1 && !rise_ctl);
        if (awake) begin
          @(txc);
          edge_time = $realtime;
          rising    = txc === 1'b1;
        end
      end
    end
  end

endmodule
