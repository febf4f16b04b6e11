// Testbench bring-up stand-in for router_top that sends every frame back out of its own port.
`timescale 1ps/1fs
/* verilator lint_off DECLFILENAME */
module router_top (
  input  logic            clk_25m,
  input  logic            board_reset_n,
  input  logic            spi_sck,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output wire             spi_miso,
  output logic            host_irq_n,
  input  logic [7:0]      rgmii_rxc,
  input  logic [7:0]      rgmii_rx_ctl,
  input  logic [7:0][3:0] rgmii_rxd,
  output logic [7:0]      rgmii_txc,
  output logic [7:0]      rgmii_tx_ctl,
  output logic [7:0][3:0] rgmii_txd,
  output logic [7:0]      phy_reset_n,
  input  logic [7:0]      phy_irq_n,
  output logic [1:0]      mdc,
  inout  wire  [1:0]      mdio
);

  // This module is no part of the router. It answers the management
  // registers the testbench needs and loops port p's receive pins to port
  // p's transmit pins through a FIFO, so that the bench can be brought up
  // before the design exists.

  localparam int FIFO_DEPTH   = 4096;
  localparam int POINTER_W    = 13;
  localparam int START_LEVEL  = 64;    // entries held before a frame is sent
  localparam int START_WAIT   = 96;    // tx cycles a short frame waits instead
  localparam int GAP_CYCLES   = 12;
  localparam int READY_CYCLES = 1024;  // mgmt cycles from PLL lock to core ready
  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam int CNT_TX_FRAMES = 23;

  // PLANTED FAULTS
  // +loopback_corrupt_port=P +loopback_corrupt_frame=N flips a bit in the
  // Nth frame sent on port P. +loopback_fault=NAME plants one protocol fault
  // (gap, txer, preamble, mdc, status, collision) so that each check of the
  // bench can be seen to fail.
  import ram_check_pkg::*;

  int    corrupt_port  = -1;
  int    corrupt_frame = -1;
  string fault         = "";
  bit    fault_gap;
  bit    fault_txer;
  bit    fault_preamble;
  bit    fault_mdc;
  bit    fault_status;

  initial begin
    if (!$value$plusargs("loopback_corrupt_port=%d", corrupt_port)) corrupt_port = -1;
    if (!$value$plusargs("loopback_corrupt_frame=%d", corrupt_frame)) corrupt_frame = -1;
    if (!$value$plusargs("loopback_fault=%s", fault)) fault = "";
    fault_gap      = fault == "gap";
    fault_txer     = fault == "txer";
    fault_preamble = fault == "preamble";
    fault_mdc      = fault == "mdc";
    fault_status   = fault == "status";
    if (fault == "collision") begin
      #(50_000_000);
      record_collision("loopback stand-in", 0);
    end
  end

  // CLOCKS AND RESETS
  wire tx_clk;
  wire core_clk;
  wire pll_lock;
  wire tx_reset;
  wire mgmt_reset;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOS_DIV    (8),
    .CLKOS_CPHASE (7),
    .CLKOS_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI(clk_25m), .CLKFB(tx_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  reset_sync tx_reset_sync   (.clock(tx_clk),  .reset_in(!board_reset_n || !pll_lock), .reset_out(tx_reset));
  reset_sync mgmt_reset_sync (.clock(clk_25m), .reset_in(!board_reset_n),              .reset_out(mgmt_reset));

  wire [7:0][31:0] tx_frames;

  // PORTS
  for (genvar p = 0; p < 8; p++) begin : port

    wire        rx_reset;
    wire [3:0]  rise_nibble;
    wire [3:0]  fall_nibble;
    wire        rise_ctl;
    wire        fall_ctl;

    // A PLL unlock resets both sides of the FIFO, as the core reset does.
    reset_sync rx_reset_sync (.clock(rgmii_rxc[p]), .reset_in(!board_reset_n || !pll_lock), .reset_out(rx_reset));

    for (genvar b = 0; b < 4; b++) begin : rxd_capture
      IDDRX1F iddr (.D(rgmii_rxd[p][b]), .SCLK(rgmii_rxc[p]), .RST(rx_reset),
                    .Q0(rise_nibble[b]), .Q1(fall_nibble[b]));
    end
    IDDRX1F ctl_capture (.D(rgmii_rx_ctl[p]), .SCLK(rgmii_rxc[p]), .RST(rx_reset),
                         .Q0(rise_ctl), .Q1(fall_ctl));

    // RECEIVE SIDE
    logic [9:0]           entries [FIFO_DEPTH];
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] write_gray;
    logic                 last_dv;
    logic                 write_enable;
    logic [9:0]           write_entry;

    always_comb begin
      write_enable = rise_ctl || last_dv;
      if (rise_ctl) write_entry = {last_dv ? KIND_DATA : KIND_FIRST, fall_nibble, rise_nibble};
      else          write_entry = {KIND_END, 8'h00};
    end

    always_ff @(posedge rgmii_rxc[p])
      if (write_enable)
        entries[write_pointer[POINTER_W-2:0]] <= write_entry;

    always_ff @(posedge rgmii_rxc[p] or posedge rx_reset)
      if (rx_reset) begin
        write_pointer <= '0;
        write_gray    <= '0;
        last_dv       <= 1'b0;
      end else begin
        last_dv <= rise_ctl;
        if (write_enable) begin
          write_pointer <= write_pointer + 1'b1;
          write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
        end
      end

    // TRANSMIT SIDE
    (* async_reg = "true" *) logic [POINTER_W-1:0] gray_meta;
    (* async_reg = "true" *) logic [POINTER_W-1:0] gray_sync;
    wire  [POINTER_W-1:0] written;
    logic [POINTER_W-1:0] read_pointer;
    wire  [POINTER_W-1:0] level;
    wire  [9:0]           head;
    logic                 sending;
    logic                 tx_en;
    logic                 tx_er;
    logic [7:0]           tx_byte;
    logic [7:0]           gap;
    logic [7:0]           waited;
    logic [11:0]          sent_bytes;
    logic [31:0]          frame_number;
    logic [31:0]          frames_sent;

    assign tx_frames[p] = frames_sent;

    for (genvar i = 0; i < POINTER_W; i++) begin : gray_decode
      assign written[i] = ^gray_sync[POINTER_W-1:i];
    end
    assign level = written - read_pointer;
    assign head  = entries[read_pointer[POINTER_W-2:0]];

    wire gap_done = gap >= 8'(GAP_CYCLES) || (fault_gap && p == 0 && gap >= 8'd8);

    task automatic send_byte(input logic first);
      read_pointer <= read_pointer + 1'b1;
      sent_bytes   <= first ? 12'd1 : sent_bytes + 1'b1;
      tx_en        <= 1'b1;
      gap          <= '0;
      tx_byte      <= head[7:0];
      if (p == corrupt_port && frame_number == 32'(corrupt_frame) && sent_bytes == 12'd20)
        tx_byte <= head[7:0] ^ 8'h01;
      if (p == 0 && frame_number == 32'd1 && fault_preamble && sent_bytes == 12'd3)
        tx_byte <= 8'h54;
      if (p == 0 && frame_number == 32'd1 && fault_txer && sent_bytes == 12'd30)
        tx_er <= 1'b1;
    endtask

    always_ff @(posedge tx_clk or posedge tx_reset)
      if (tx_reset) begin
        gray_meta    <= '0;
        gray_sync    <= '0;
        read_pointer <= '0;
        sending      <= 1'b0;
        tx_en        <= 1'b0;
        tx_er        <= 1'b0;
        tx_byte      <= 8'h00;
        gap          <= 8'(GAP_CYCLES);
        waited       <= '0;
        sent_bytes   <= '0;
        frame_number <= '0;
        frames_sent  <= '0;
      end else begin
        gray_meta <= write_gray;
        gray_sync <= gray_meta;
        tx_en     <= 1'b0;
        tx_er     <= 1'b0;
        tx_byte   <= 8'h00;
        if (gap != 8'hff) gap <= gap + 1'b1;

        // The first byte leaves in the cycle the frame starts, so back-to-back
        // frames keep exactly GAP_CYCLES idle cycles between them.
        if (!sending) begin
          if (level != 0 && head[9:8] != KIND_FIRST) begin
            read_pointer <= read_pointer + 1'b1;
          end else if (level != 0 && gap_done) begin
            if (level >= POINTER_W'(START_LEVEL) || waited >= 8'(START_WAIT) || (fault_gap && p == 0 && frame_number != 0)) begin
              sending    <= 1'b1;
              waited     <= '0;
              sent_bytes <= '0;
              send_byte(1'b1);
            end else begin
              waited <= waited + 1'b1;
            end
          end
        end else if (level == 0 || head[9:8] != KIND_DATA) begin
          if (level != 0 && head[9:8] == KIND_END) begin
            read_pointer <= read_pointer + 1'b1;
            frames_sent  <= frames_sent + 1'b1;
          end
          sending      <= 1'b0;
          gap          <= 8'd1;
          frame_number <= frame_number + 1'b1;
        end else begin
          send_byte(1'b0);
        end
      end

    for (genvar b = 0; b < 4; b++) begin : txd_launch
      ODDRX1F oddr (.SCLK(tx_clk), .RST(tx_reset), .D0(tx_byte[b]), .D1(tx_byte[b + 4]), .Q(rgmii_txd[p][b]));
    end
    ODDRX1F ctl_launch   (.SCLK(tx_clk), .RST(tx_reset), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl[p]));
    ODDRX1F clock_launch (.SCLK(tx_clk), .RST(tx_reset), .D0(1'b1),  .D1(1'b0),  .Q(rgmii_txc[p]));

  end

  // MANAGEMENT
  (* async_reg = "true" *) logic [2:0] sck_sync;
  (* async_reg = "true" *) logic [1:0] cs_sync;
  (* async_reg = "true" *) logic [1:0] mosi_sync;
  (* async_reg = "true" *) logic [1:0] lock_sync;
  (* async_reg = "true" *) logic [7:0][31:0] frames_meta;
  (* async_reg = "true" *) logic [7:0][31:0] frames_sync;
  (* async_reg = "true" *) logic [7:0] irq_sync;

  logic [5:0]  bit_count;
  logic [31:0] shift_in;
  logic [7:0]  command;
  logic [15:0] address;
  logic [7:0]  status_byte;
  logic [31:0] read_data;
  logic        miso_bit;
  logic        refused;
  logic [31:0] refused_count;
  logic [31:0] control;
  logic [7:0]  irq_enable;
  logic [31:0] queue_fraction;
  logic [63:0] counter_latch;
  logic [10:0] ready_count;
  logic        core_ready;

  logic [63:0] mdio_frame;
  logic        mdio_busy;
  logic        mdio_side;
  logic        mdio_read;
  logic [5:0]  mdio_bit;
  logic [3:0]  mdio_phase;
  logic [15:0] mdio_data;
  logic        mdio_drive;
  logic        mdio_out;
  logic        mdc_level;

  wire [3:0] mdio_last = fault_mdc ? 4'd7 : 4'd9;
  wire [3:0] mdio_rise = fault_mdc ? 4'd3 : 4'd4;
  wire sck_rise = sck_sync[1] && !sck_sync[2];
  wire selected = !cs_sync[1];

  assign spi_miso    = spi_cs_n ? 1'bz : miso_bit;
  assign core_ready  = lock_sync[1] && ready_count == 11'(READY_CYCLES) && !control[0];
  assign phy_reset_n = ~control[15:8];
  assign host_irq_n  = !(|(irq_sync & irq_enable));

  always_comb status_byte = {core_ready, refused, lock_sync[1], 4'b0010, !fault_status};

  function automatic logic [31:0] register_value(input logic [15:0] where);
    logic [8:0] counter_number;
    counter_number = where[9:1];
    if (where == 16'h0000) return 32'h57435042;
    if (where == 16'h0001) return {29'd0, refused, core_ready, lock_sync[1]};
    if (where == 16'h0002) return control;
    if (where == 16'h0003) return {24'd0, irq_sync};
    if (where == 16'h0004) return {24'd0, irq_enable};
    if (where == 16'h0005) return refused_count;
    if (where == 16'h0011) return {mdio_busy, 15'd0, mdio_data};
    if (where == 16'h1003) return queue_fraction;
    if (where[15:9] == 7'h20 && !where[0] && counter_number[4:0] == 5'(CNT_TX_FRAMES))
      return frames_sync[counter_number[7:5]];
    if (where[15:12] == 4'h4 && where[0]) return counter_latch[63:32];
    return 32'h0;
  endfunction

  // MDIO MASTER
  for (genvar s = 0; s < 2; s++) begin : mdio_pins
    assign mdc[s]  = mdio_busy && mdio_side == s && mdc_level;
    assign mdio[s] = (mdio_busy && mdio_side == s && mdio_drive) ? mdio_out : 1'bz;
  end

  always_ff @(posedge clk_25m or posedge mgmt_reset)
    if (mgmt_reset) begin
      sck_sync       <= '0;
      cs_sync        <= '1;
      mosi_sync      <= '0;
      lock_sync      <= '0;
      frames_meta    <= '0;
      frames_sync    <= '0;
      irq_sync       <= '0;
      bit_count      <= '0;
      shift_in       <= '0;
      command        <= '0;
      address        <= '0;
      read_data      <= '0;
      miso_bit       <= 1'b0;
      refused        <= 1'b0;
      refused_count  <= '0;
      control        <= '0;
      irq_enable     <= '0;
      queue_fraction <= 32'd8;
      counter_latch  <= '0;
      ready_count    <= '0;
      mdio_frame     <= '0;
      mdio_busy      <= 1'b0;
      mdio_side      <= 1'b0;
      mdio_read      <= 1'b0;
      mdio_bit       <= '0;
      mdio_phase     <= '0;
      mdio_data      <= '0;
      mdio_drive     <= 1'b0;
      mdio_out       <= 1'b1;
      mdc_level      <= 1'b0;
    end else begin
      sck_sync    <= {sck_sync[1:0], spi_sck};
      cs_sync     <= {cs_sync[0], spi_cs_n};
      mosi_sync   <= {mosi_sync[0], spi_mosi};
      lock_sync   <= {lock_sync[0], pll_lock};
      frames_meta <= tx_frames;
      frames_sync <= frames_meta;
      irq_sync    <= ~phy_irq_n;
      if (!lock_sync[1]) ready_count <= '0;
      else if (ready_count != 11'(READY_CYCLES)) ready_count <= ready_count + 1'b1;

      // SPI SLAVE
      if (!selected) begin
        bit_count <= '0;
        miso_bit  <= status_byte[7];
      end else if (sck_rise) begin
        bit_count <= bit_count + 1'b1;
        shift_in  <= {shift_in[30:0], mosi_sync[1]};
        if (bit_count < 6'd7)                            miso_bit <= status_byte[3'd6 - bit_count[2:0]];
        else if (bit_count >= 6'd31 && bit_count < 6'd63) miso_bit <= read_data[5'(6'd62 - bit_count)];
        else                                             miso_bit <= 1'b0;

        if (bit_count == 6'd7) command <= {shift_in[6:0], mosi_sync[1]};
        if (bit_count == 6'd23) begin
          address <= {shift_in[14:0], mosi_sync[1]};
          if (command == 8'h03) begin
            if ({shift_in[14:0], mosi_sync[1]} >= 16'h1000 && !core_ready) begin
              read_data     <= '0;
              refused       <= 1'b1;
              refused_count <= refused_count + 1'b1;
            end else begin
              read_data <= register_value({shift_in[14:0], mosi_sync[1]});
              if ({shift_in[14:0], mosi_sync[1]} == 16'h0001) refused <= 1'b0;
              if ({shift_in[14:0], mosi_sync[1]} >= 16'h4000 && !mosi_sync[1])
                counter_latch <= {32'd0, register_value({shift_in[14:0], mosi_sync[1]})};
            end
          end
        end
        if (bit_count == 6'd55 && command == 8'h02) begin
          if (address >= 16'h1000 && !core_ready) begin
            refused       <= 1'b1;
            refused_count <= refused_count + 1'b1;
          end else begin
            case (address)
              16'h0002: control        <= {shift_in[30:0], mosi_sync[1]};
              16'h0004: irq_enable     <= {shift_in[6:0], mosi_sync[1]};
              16'h1003: queue_fraction <= {28'd0, shift_in[2:0], mosi_sync[1]};
              16'h0010: if (!mdio_busy) begin
                mdio_busy  <= 1'b1;
                mdio_side  <= shift_in[30];
                mdio_read  <= shift_in[29];
                mdio_bit   <= '0;
                mdio_phase <= '0;
                mdio_frame <= {32'hffffffff, 2'b01, shift_in[29] ? 2'b10 : 2'b01, shift_in[24:15],
                               shift_in[29] ? 2'b11 : 2'b10, shift_in[29] ? 16'hffff : {shift_in[14:0], mosi_sync[1]}};
              end
              default: ;
            endcase
          end
        end
      end

      // MDIO FRAME
      if (mdio_busy) begin
        mdio_phase <= mdio_phase == mdio_last ? 4'd0 : mdio_phase + 1'b1;
        if (mdio_phase == 4'd0) begin
          mdio_drive <= !(mdio_read && mdio_bit >= 6'd46);
          mdio_out   <= mdio_frame[6'd63 - mdio_bit];
        end
        if (mdio_phase == mdio_rise) begin
          mdc_level <= 1'b1;
          if (mdio_read && mdio_bit >= 6'd48) mdio_data <= {mdio_data[14:0], mdio[mdio_side] === 1'b1};
        end
        if (mdio_phase == mdio_last) begin
          mdc_level <= 1'b0;
          mdio_bit  <= mdio_bit + 1'b1;
          if (mdio_bit == 6'd63) begin
            mdio_busy  <= 1'b0;
            mdio_drive <= 1'b0;
          end
        end
      end
    end

endmodule
