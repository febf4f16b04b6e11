// Test block for the flow tools: one port's MACs and FIFOs, its port control, and a host handshake.
module flowtools_two_clock
  import router_pkg::*;
  import mac_pkg::*;
(
  input  logic        clk_25m,
  input  logic        board_reset_n,
  input  logic        rx_clk,
  input  logic [3:0]  rxd,
  input  logic        rx_ctl,
  output logic        txc,
  output logic [3:0]  txd,
  output logic        tx_ctl,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq_n,
  output logic [7:0]  phy_reset_n,
  input  logic [7:0]  phy_irq_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio
);

  // CLOCKS AND RESETS
  logic mgmt_reset;
  logic tx_clk;
  logic tx_reset;
  logic core_clk;
  logic core_reset;
  logic pll_locked;
  logic soft_reset;

  clock_reset clocks (
    .clk_25m,
    .board_reset_n,
    .soft_reset,
    .mgmt_reset,
    .tx_clk,
    .tx_reset,
    .core_clk,
    .core_reset,
    .pll_locked
  );

  // MANAGEMENT
  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_acknowledge;
  logic [31:0] host_read_data;
  logic        core_ready;
  logic [1:0]  mdio_out;
  logic [1:0]  mdio_oe;
  logic        miso;
  logic        miso_enable;

  host_bus management (
    .clock           (clk_25m),
    .reset           (mgmt_reset),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso        (miso),
    .spi_miso_oe     (miso_enable),
    .pll_locked,
    .phy_irq_n,
    .phy_reset_n,
    .host_irq_n,
    .core_soft_reset (soft_reset),
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in         (mdio),
    .core_request    (host_request),
    .core_write      (host_write),
    .core_address    (host_address),
    .core_write_data (host_write_data),
    .core_acknowledge(host_acknowledge),
    .core_read_data  (host_read_data),
    .core_ready
  );

  assign spi_miso = miso_enable ? miso : 1'bz;

  for (genvar side = 0; side < 2; side++) begin : g_mdio
    assign mdio[side] = mdio_oe[side] ? mdio_out[side] : 1'bz;
  end

  // RGMII PINS
  logic [3:0] rxd_rise, rxd_fall, txd_rise, txd_fall;
  logic       rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data
    IDDRX1F data_capture (
      .D   (rxd[bit_index]),
      .SCLK(rx_clk),
      .RST (1'b0),
      .Q0  (rxd_rise[bit_index]),
      .Q1  (rxd_fall[bit_index])
    );

    ODDRX1F data_output (
      .D0  (txd_rise[bit_index]),
      .D1  (txd_fall[bit_index]),
      .SCLK(tx_clk),
      .RST (1'b0),
      .Q   (txd[bit_index])
    );
  end

  IDDRX1F control_capture (
    .D   (rx_ctl),
    .SCLK(rx_clk),
    .RST (1'b0),
    .Q0  (rx_ctl_rise),
    .Q1  (rx_ctl_fall)
  );

  ODDRX1F control_output (
    .D0  (tx_ctl_rise),
    .D1  (tx_ctl_fall),
    .SCLK(tx_clk),
    .RST (1'b0),
    .Q   (tx_ctl)
  );

  ODDRX1F clock_output (
    .D0  (1'b1),
    .D1  (1'b0),
    .SCLK(tx_clk),
    .RST (1'b0),
    .Q   (txc)
  );

  // RECEIVE
  // The receive reset goes to a reset synchronizer and to the two-flop
  // synchronizer of the FIFO write side, as in the router core.
  /* verilator lint_off SYNCASYNCNET */
  logic        rx_reset_core;
  /* verilator lint_on SYNCASYNCNET */
  logic        rx_reset;
  logic        rx_clock_alive;
  logic        rx_overflow_toggle;
  logic [9:0]  rx_write_free;
  logic        rx_write_active;
  logic        rx_write_enable;
  fifo_entry_t rx_write_entry;
  logic        rx_read_valid;
  logic        rx_read_ready;
  fifo_entry_t rx_read_entry;
  logic        rx_fifo_reset_seen;

  reset_sync rx_reset_sync (
    .clock    (rx_clk),
    .reset_in (rx_reset_core),
    .reset_out(rx_reset)
  );

  rgmii_rx_mac rx_mac (
    .rx_clock       (rx_clk),
    .rx_reset,
    .rxd_rise,
    .rxd_fall,
    .rx_ctl_rise,
    .rx_ctl_fall,
    .write_free     (rx_write_free),
    .write_active   (rx_write_active),
    .write_enable   (rx_write_enable),
    .write_entry    (rx_write_entry),
    .overflow_toggle(rx_overflow_toggle),
    .clock_alive    (rx_clock_alive)
  );

  async_fifo rx_fifo (
    .write_clock     (rx_clk),
    .write_reset     (rx_reset_core),
    .write_enable    (rx_write_enable),
    .write_entry     (rx_write_entry),
    .write_free      (rx_write_free),
    .write_active    (rx_write_active),
    .write_reset_seen(),
    .read_clock      (core_clk),
    .read_reset      (rx_reset_core),
    .read_ready      (rx_read_ready),
    .read_valid      (rx_read_valid),
    .read_entry      (rx_read_entry),
    .read_active     (),
    .read_reset_seen (rx_fifo_reset_seen)
  );

  // PORT CONTROL
  logic          abort_request;
  frame_status_t abort_status;
  logic          clock_lost;
  logic          clock_loss_event;
  logic          overflow_event;
  logic          port_reset;

  port_control control (
    .core_clock        (core_clk),
    .core_reset,
    .port_reset,
    .rx_alive          (rx_clock_alive),
    .rx_overflow_toggle,
    .abort_request,
    .abort_status,
    .abort_done        (abort_request),
    .fifo_reset_seen   (rx_fifo_reset_seen),
    .rx_reset          (rx_reset_core),
    .clock_lost,
    .clock_loss_event,
    .overflow_event
  );

  // LOOPBACK
  logic [9:0]  tx_fifo_free;

  assign rx_read_ready = tx_fifo_free > 10'd2;

  // TRANSMIT
  logic                    tx_read_valid;
  logic                    tx_read_ready;
  fifo_entry_t             tx_read_entry;
  logic                    tx_event_valid;
  logic                    tx_event_ready;
  tx_outcome_t             tx_event_outcome;
  logic [BYTE_COUNT_W-1:0] tx_event_bytes;

  async_fifo tx_fifo (
    .write_clock     (core_clk),
    .write_reset     (core_reset),
    .write_enable    (rx_read_valid && rx_read_ready),
    .write_entry     (rx_read_entry),
    .write_free      (tx_fifo_free),
    .write_active    (),
    .write_reset_seen(),
    .read_clock      (tx_clk),
    .read_reset      (tx_reset),
    .read_ready      (tx_read_ready),
    .read_valid      (tx_read_valid),
    .read_entry      (tx_read_entry),
    .read_active     (),
    .read_reset_seen ()
  );

  rgmii_tx_mac tx_mac (
    .tx_clock     (tx_clk),
    .tx_reset,
    .read_valid   (tx_read_valid),
    .read_entry   (tx_read_entry),
    .read_ready   (tx_read_ready),
    .txd_rise,
    .txd_fall,
    .tx_ctl_rise,
    .tx_ctl_fall,
    .event_valid  (tx_event_valid),
    .event_ready  (tx_event_ready),
    .event_outcome(tx_event_outcome),
    .event_bytes  (tx_event_bytes)
  );

  logic                    tx_frame;
  logic [BYTE_COUNT_W-1:0] tx_bytes;
  logic                    tx_underrun;
  logic                    tx_bad_ended;

  tx_event_receiver tx_events (
    .tx_clock        (tx_clk),
    .event_valid     (tx_event_valid),
    .event_ready     (tx_event_ready),
    .event_outcome   (tx_event_outcome),
    .event_bytes     (tx_event_bytes),
    .core_clock      (core_clk),
    .core_reset,
    .tx_frame,
    .tx_bytes,
    .tx_underrun,
    .tx_bad_ended
  );

  // CORE REGISTERS
  // A cut-down core side of the host handshake with the same request and
  // acknowledge sequence as the full core register file.
  logic        request;
  logic        request_armed;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] frame_count;
  logic [31:0] byte_count;
  logic [31:0] event_count;
  logic [1:0]  access_step;

  sync_bit u_request_sync (
    .clock   (core_clk),
    .reset   (core_reset),
    .data_in (host_request),
    .data_out(request)
  );

  always_ff @(posedge core_clk)
    if (core_reset) begin
      core_ready       <= 1'b0;
      request_armed    <= 1'b0;
      host_acknowledge <= 1'b0;
      access_step      <= '0;
      port_reset       <= 1'b0;
      frame_count      <= '0;
      byte_count       <= '0;
      event_count      <= '0;
    end else begin
      core_ready <= 1'b1;
      if (!request)
        request_armed <= 1'b1;

      case (access_step)
        2'd0:
          if (request && request_armed) begin
            request_armed  <= 1'b0;
            access_write   <= host_write;
            access_address <= host_address;
            access_data    <= host_write_data;
            access_step    <= 2'd1;
          end
        2'd1: begin
          if (access_write && access_address == 16'h100B)
            port_reset <= access_data[0];
          case (access_address[1:0])
            2'd0:    host_read_data <= frame_count;
            2'd1:    host_read_data <= byte_count;
            2'd2:    host_read_data <= event_count;
            default: host_read_data <= {access_data[31:16] ^ access_data[15:0], access_address};
          endcase
          access_step <= 2'd2;
        end
        2'd2: begin
          host_acknowledge <= 1'b1;
          access_step      <= 2'd3;
        end
        default:
          if (!request) begin
            host_acknowledge <= 1'b0;
            access_step      <= 2'd0;
          end
      endcase

      if (tx_frame) begin
        frame_count <= frame_count + 1'b1;
        byte_count  <= byte_count + 32'(tx_bytes);
      end
      event_count <= event_count + 32'(tx_underrun) + 32'(tx_bad_ended)
                   + 32'(clock_loss_event) + 32'(overflow_event)
                   + 32'(clock_lost) + 32'(abort_request && abort_status == STATUS_CLOCK_LOSS);
    end

endmodule
