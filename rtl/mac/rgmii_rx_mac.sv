// RGMII receive MAC that checks each frame and writes it into the RX FIFO as entries.
module rgmii_rx_mac
  import router_pkg::*;
  import mac_pkg::*;
(
  input  logic        rx_clock,
  input  logic        rx_reset,            // synchronous to rx_clock

  // RGMII, one DDR pair per cycle
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  // RX FIFO write side
  input  logic [9:0]  write_free,
  input  logic        write_active,
  output logic        write_enable,
  output fifo_entry_t write_entry,

  // To the core
  output logic        overflow_toggle,     // flips for each frame dropped at its start
  output logic        preamble_toggle,     // flips for each burst given up before its SFD
  output logic        sfd_toggle,          // flips for each burst that ended without an SFD
  output logic        clock_alive          // rx_clock divided by 16, never reset
);

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB_20E3;  // after a frame and its good FCS

  // CLOCK ALIVE AND EVENT TOGGLES
  // None has a reset, so that a receive reset never shows the core a false
  // edge. All start from their configuration values.
  logic [3:0] alive_count;

  initial begin
    alive_count     = '0;
    overflow_toggle = 1'b0;
    preamble_toggle = 1'b0;
    sfd_toggle      = 1'b0;
  end

  always_ff @(posedge rx_clock)
    alive_count <= alive_count + 1'b1;

  assign clock_alive = alive_count[3];

  // INPUT REGISTERS
  logic       data_valid, data_error, data_preamble, data_sfd;
  logic [7:0] data_byte;

  always_ff @(posedge rx_clock) begin
    data_valid    <= rx_ctl_rise;
    data_error    <= rx_ctl_rise ^ rx_ctl_fall;
    data_byte     <= {rxd_fall, rxd_rise};
    data_preamble <= {rxd_fall, rxd_rise} == PREAMBLE_BYTE;
    data_sfd      <= {rxd_fall, rxd_rise} == SFD_BYTE;
  end

  // FRAME STATE, ONE HOT
  // The preamble and the wait for it behave alike, so they share a state.
  logic in_wait;          // until RX_DV is low
  logic in_hunt;          // preamble or its wait, until the SFD
  logic in_frame;
  logic in_close;         // END entry after a partial data entry

  logic [BYTE_COUNT_W-1:0] byte_count;     // bytes taken into the frame
  logic [31:0]             crc;
  logic [23:0]             word;           // bytes of the entry being gathered
  logic [1:0]              position;
  logic                    started;        // START entry written
  logic                    phy_error;
  logic                    long_enough;    // 64 bytes or more
  logic                    at_limit;       // 1522 bytes taken
  logic                    crc_good;       // the bytes so far end in a good FCS
  frame_status_t           close_status;
  logic                    close_cut;      // the rest of the frame is still arriving
  logic                    room_for_start, room_for_data;

  initial begin
    in_wait  = 1'b1;
    in_hunt  = 1'b0;
    in_frame = 1'b0;
    in_close = 1'b0;
  end

  // A frame needs 3 free entries at its start and 2 for each later data
  // entry, which leaves room for its END. The tests are registered and count
  // the entry written in their cycle. Two checked entries are never written
  // in consecutive cycles, so the result is exact for the MAC's own writes.
  always_ff @(posedge rx_clock) begin
    room_for_start <= write_enable ? |write_free[9:2] : |write_free[9:2] || write_free[1:0] == 2'd3;
    room_for_data  <= write_enable ? |write_free[9:2] || write_free[1:0] == 2'd3 : |write_free[9:1];
  end

  // Every register below is written through its data input alone. A term
  // that forces a constant is written as a mask rather than as a branch,
  // because synthesis turns such a branch into the set or reset input of the
  // flop and puts the whole decode in front of it. The frame registers run
  // in every state and are cleared while the SFD is awaited, since in a
  // frame every cycle takes a byte or ends the frame.

  // FRAME EVENTS
  logic run, sfd_seen, take, full, finish, empty_end, room;
  logic hunt_stays, hunt_gives_up;

  // The FIFO's write side may sit far from the MAC, so its active flag is
  // registered here once more and the MAC runs one cycle after it. A write in
  // the cycle after the flag drops is refused by the FIFO, which is holding
  // and clears its pointer, and the MAC then waits for the line to go idle.
  logic run_enabled;

  initial run_enabled = 1'b0;

  always_ff @(posedge rx_clock)
    run_enabled <= !rx_reset && write_active;

  assign run  = !rx_reset && run_enabled;
  assign room = started ? room_for_data : room_for_start;

  assign hunt_stays    = !data_valid || !data_error && data_preamble;
  assign hunt_gives_up = data_valid && (data_error || !data_preamble && !data_sfd);
  assign sfd_seen      = run && in_hunt && !hunt_stays && !hunt_gives_up;

  assign take      = run && in_frame && data_valid && !at_limit;
  assign full      = take && position == 2'd3;
  assign empty_end = run && in_frame && !data_valid && position == 2'd0 && !started;
  assign finish    = run && in_frame && (data_valid ? at_limit : position != 2'd0 || started);

  // A finish with gathered bytes writes them first and its END from the
  // close state, if there is room. A giant is cut, so the MAC waits for the
  // line to go idle after it.
  logic          finish_cut, finish_partial;
  frame_status_t finish_status;

  assign finish_cut     = data_valid;
  assign finish_partial = finish && position != 2'd0 && room;

  // GIANT, or else PHY_ERROR, RUNT, FCS or GOOD in that order
  assign finish_status = frame_status_t'({1'b0, data_valid,
                                          !data_valid && (phy_error || !long_enough),
                                          !data_valid && !phy_error && (!long_enough || !crc_good)});

  // ENTRY WRITES
  logic write_start, write_data, write_overflow, write_end, drop_frame;

  assign write_start    = full && !started && room_for_start;
  assign write_data     = full && started && room_for_data || finish_partial;
  assign write_overflow = (full || finish && position != 2'd0) && started && !room_for_data;
  assign write_end      = write_overflow
                       || finish && position == 2'd0 && started
                       || run && in_close;
  assign drop_frame     = (full || finish && position != 2'd0) && !started && !room_for_start;

  // STATE
  always_ff @(posedge rx_clock) begin
    in_wait  <= !run
             || in_wait && data_valid
             || in_hunt && hunt_gives_up
             || full && !room
             || finish && finish_cut && !finish_partial
             || in_close && close_cut;
    in_hunt  <= run && (in_wait && !data_valid
                        || in_hunt && hunt_stays
                        || empty_end
                        || finish && !finish_cut && !finish_partial
                        || in_close && !close_cut);
    in_frame <= sfd_seen || take && !(position == 2'd3 && !room);
    in_close <= finish_partial;
  end

  // FRAME REGISTERS
  logic [31:0] crc_next;

  assign crc_next = crc32_byte(crc, data_byte);

  always_ff @(posedge rx_clock) begin
    byte_count  <= {BYTE_COUNT_W{!in_hunt}} & (byte_count + 1'b1);
    crc         <= crc_next | {32{in_hunt}};
    crc_good    <= crc_next == CRC_RESIDUE;
    phy_error   <= !in_hunt && (phy_error || data_valid && data_error);
    long_enough <= !in_hunt && (long_enough || byte_count == BYTE_COUNT_W'(63));
    at_limit    <= !in_hunt && byte_count == BYTE_COUNT_W'(MAX_FRAME_BYTES - 1);
    position    <= {2{!in_hunt}} & (position + 1'b1);
    started     <= !in_hunt && (started || write_start);

    // Each lane of the gathered word takes its byte and is cleared when the
    // word is written, so a partial entry carries zeros above its count.
    for (int lane = 0; lane < 3; lane++)
      word[8*lane +: 8] <= {8{!in_hunt && !(in_frame && data_valid && position == 2'd3)}}
                        & (in_frame && position == 2'(lane) ? data_byte : word[8*lane +: 8]);

    if (finish_partial) begin
      close_status <= finish_status;
      close_cut    <= finish_cut;
    end

    if (run && drop_frame)
      overflow_toggle <= !overflow_toggle;
  end

  // PREAMBLE AND SFD ERRORS
  // A burst that the hunt gives up is a preamble error. A burst that ends
  // in the hunt after at least one preamble byte is an SFD error. Either
  // needs RX_DV low before the next, so a toggle flips at most every second
  // cycle, which the core's synchronizer at 78.125 MHz still resolves.
  logic in_preamble;     // the last cycle took a preamble byte in the hunt

  always_ff @(posedge rx_clock) begin
    in_preamble <= run && in_hunt && data_valid && hunt_stays;

    if (run && in_hunt && hunt_gives_up)
      preamble_toggle <= !preamble_toggle;

    if (run && in_hunt && !data_valid && in_preamble)
      sfd_toggle <= !sfd_toggle;
  end

  // ENTRY REGISTER
  // The entry is read only with write_enable, so its fields need to be
  // right only for the entry written.
  logic [3:0] end_code;

  assign end_code = write_overflow ? STATUS_OVERFLOW : in_close ? close_status : finish_status;

  always_ff @(posedge rx_clock) begin
    write_enable            <= write_start || write_data || write_end;
    write_entry.kind        <= entry_kind_t'({write_end, !write_end && !started});   // END, START or DATA
    write_entry.count       <= {2{!write_end}} & (full ? 2'd3 : position - 2'd1);
    write_entry.data[31:24] <= {8{full && !write_end}} & data_byte;
    write_entry.data[23:4]  <= {20{!write_end}} & word[23:4];
    write_entry.data[3:0]   <= {4{write_end}} & end_code | {4{!write_end}} & word[3:0];
  end

endmodule
