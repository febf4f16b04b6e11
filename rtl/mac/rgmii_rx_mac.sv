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
  output logic        clock_alive          // rx_clock divided by 16, never reset
);

  typedef enum logic [2:0] {
    WAIT_IDLE,   // until RX_DV is low
    HUNT,
    PREAMBLE,
    FRAME,
    CLOSE        // END entry after a partial data entry
  } state_t;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB_20E3;  // after a frame and its good FCS

  // CLOCK ALIVE AND OVERFLOW TOGGLES
  // Neither has a reset, so that a receive reset never shows the core a
  // false edge. Both start from their configuration values.
  logic [3:0] alive_count;

  initial begin
    alive_count     = '0;
    overflow_toggle = 1'b0;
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

  // FRAME STATE
  state_t                  state;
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

  frame_status_t end_status;
  logic          room_for_start, room_for_data;

  // A frame needs 3 free entries at its start and 2 for each later data
  // entry, which leaves room for its END. The tests are registered and count
  // the entry written in their cycle. Two checked entries are never written
  // in consecutive cycles, so the result is exact for the MAC's own writes.
  always_ff @(posedge rx_clock) begin
    room_for_start <= write_enable ? |write_free[9:2] : |write_free[9:2] || write_free[1:0] == 2'd3;
    room_for_data  <= write_enable ? |write_free[9:2] || write_free[1:0] == 2'd3 : |write_free[9:1];
  end

  always_comb
    if (phy_error)
      end_status = STATUS_PHY_ERROR;
    else if (!long_enough)
      end_status = STATUS_RUNT;
    else if (!crc_good)
      end_status = STATUS_FCS;
    else
      end_status = STATUS_GOOD;

  function automatic fifo_entry_t data_entry(input logic first, input logic [1:0] count,
                                             input logic [31:0] data);
    return {first ? ENTRY_START : ENTRY_DATA, count, data};
  endfunction

  function automatic fifo_entry_t end_entry(input frame_status_t status);
    return {ENTRY_END, 2'd0, 28'd0, status};
  endfunction

  // Ends the frame: writes the gathered bytes, if any, and the END entry.
  // A partial entry needs the room check of a data entry, and then the END
  // follows in the CLOSE state.
  task automatic finish(input frame_status_t status, input logic cut);
    state_t after;
    if (cut)
      after = WAIT_IDLE;
    else
      after = HUNT;
    if (position == 2'd0) begin
      if (started) begin
        write_enable <= 1'b1;
        write_entry  <= end_entry(status);
      end
      state <= after;
    end else if (!started && !room_for_start) begin
      overflow_toggle <= !overflow_toggle;
      state           <= after;
    end else if (started && !room_for_data) begin
      write_enable <= 1'b1;
      write_entry  <= end_entry(STATUS_OVERFLOW);
      state        <= after;
    end else begin
      write_enable <= 1'b1;
      write_entry  <= data_entry(!started, position - 2'd1, {8'd0, word});
      close_status <= status;
      close_cut    <= cut;
      state        <= CLOSE;
    end
  endtask

  always_ff @(posedge rx_clock) begin
    write_enable <= 1'b0;

    if (rx_reset || !write_active) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)
        WAIT_IDLE:
          if (!data_valid)
            state <= HUNT;

        HUNT, PREAMBLE:
          if (!data_valid)
            state <= HUNT;
          else if (data_error)
            state <= WAIT_IDLE;
          else if (data_preamble)
            state <= PREAMBLE;
          else if (data_sfd) begin
            state       <= FRAME;
            byte_count  <= '0;
            crc         <= CRC_INIT;
            word        <= '0;
            position    <= '0;
            started     <= 1'b0;
            phy_error   <= 1'b0;
            long_enough <= 1'b0;
            at_limit    <= 1'b0;
          end else
            state <= WAIT_IDLE;

        FRAME:
          if (!data_valid) begin
            if (position == 2'd0 && !started)
              state <= HUNT;
            else
              finish(end_status, 1'b0);
          end else if (at_limit) begin
            finish(STATUS_GIANT, 1'b1);
          end else begin
            byte_count  <= byte_count + 1'b1;
            crc         <= crc32_byte(crc, data_byte);
            crc_good    <= crc32_byte(crc, data_byte) == CRC_RESIDUE;
            phy_error   <= phy_error | data_error;
            long_enough <= long_enough || byte_count == BYTE_COUNT_W'(63);
            at_limit    <= byte_count == BYTE_COUNT_W'(MAX_FRAME_BYTES - 1);
            position    <= position + 1'b1;

            if (position != 2'd3)
              word[8*position +: 8] <= data_byte;
            else begin
              word <= '0;
              if (!started) begin
                if (!room_for_start) begin
                  overflow_toggle <= !overflow_toggle;
                  state           <= WAIT_IDLE;
                end else begin
                  write_enable <= 1'b1;
                  write_entry  <= data_entry(1'b1, 2'd3, {data_byte, word});
                  started      <= 1'b1;
                end
              end else if (!room_for_data) begin
                write_enable <= 1'b1;
                write_entry  <= end_entry(STATUS_OVERFLOW);
                state        <= WAIT_IDLE;
              end else begin
                write_enable <= 1'b1;
                write_entry  <= data_entry(1'b0, 2'd3, {data_byte, word});
              end
            end
          end

        CLOSE: begin
          write_enable <= 1'b1;
          write_entry  <= end_entry(close_status);
          if (close_cut)
            state <= WAIT_IDLE;
          else
            state <= HUNT;
        end

        default:
          state <= WAIT_IDLE;
      endcase
    end
  end

endmodule
