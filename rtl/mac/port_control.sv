// Receive clock supervision and reset sequencing of one port, in the core domain.
module port_control
  import router_pkg::*;
(
  input  logic          core_clock,
  input  logic          core_reset,
  input  logic          port_reset,          // host receive reset bit, held while 1

  // From the receive domain
  input  logic          rx_alive,            // clock_alive of the MAC
  input  logic          rx_overflow_toggle,  // overflow_toggle of the MAC

  // Writer abort
  output logic          abort_request,       // held until abort_done
  output frame_status_t abort_status,
  input  logic          abort_done,

  // Receive reset
  input  logic          fifo_reset_seen,     // read_reset_seen of the RX FIFO
  output logic          rx_reset,            // core domain level

  // Status and counter events
  output logic          clock_lost,
  output logic          clock_loss_event,    // CNT_RX_CLOCK_LOSS
  output logic          overflow_event       // frame dropped by the MAC at its start
);

  localparam int LOST_CYCLES    = 64;
  localparam int RESTART_CYCLES = 1024;
  localparam int MIN_RESET      = 16;   // lets the FIFO handshake of a previous reset settle

  typedef enum logic [1:0] {
    RUNNING,
    ABORTING,
    RESETTING
  } state_t;

  // CROSSINGS
  logic alive_synced, overflow_synced;

  sync_bit u_alive_sync (
    .clock(core_clock), .reset(1'b0), .data_in(rx_alive), .data_out(alive_synced));
  sync_bit u_overflow_sync (
    .clock(core_clock), .reset(1'b0), .data_in(rx_overflow_toggle), .data_out(overflow_synced));

  // CLOCK ALIVE DETECTOR
  logic                              alive_previous, overflow_previous;
  logic [$clog2(LOST_CYCLES):0]      silence;     // core cycles since the last edge
  logic [$clog2(RESTART_CYCLES)-1:0] running;     // core cycles the clock has run
  logic                              silent;

  assign silent = silence == ($clog2(LOST_CYCLES)+1)'(LOST_CYCLES);

  always_ff @(posedge core_clock) begin
    alive_previous    <= alive_synced;
    overflow_previous <= overflow_synced;
    overflow_event    <= !core_reset && overflow_synced != overflow_previous;

    if (core_reset) begin
      silence          <= '0;
      running          <= '0;
      clock_lost       <= 1'b0;
      clock_loss_event <= 1'b0;
    end else begin
      if (alive_synced != alive_previous)
        silence <= '0;
      else if (!silent)
        silence <= silence + 1'b1;

      if (silent)
        running <= '0;
      else if (running != '1)
        running <= running + 1'b1;

      clock_loss_event <= silent && !clock_lost;
      if (silent)
        clock_lost <= 1'b1;
      else if (running == '1)
        clock_lost <= 1'b0;
    end
  end

  // RESET SEQUENCE
  state_t                         state;
  logic [$clog2(MIN_RESET)-1:0]   reset_age;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      state         <= RESETTING;
      abort_request <= 1'b0;
      rx_reset      <= 1'b1;
      reset_age     <= '0;
    end else begin
      case (state)
        RUNNING:
          if (port_reset || clock_lost) begin
            abort_request <= 1'b1;
            abort_status  <= STATUS_ABORT;
            if (clock_lost)
              abort_status <= STATUS_CLOCK_LOSS;
            state         <= ABORTING;
          end

        ABORTING:
          if (abort_done) begin
            abort_request <= 1'b0;
            rx_reset      <= 1'b1;
            reset_age     <= '0;
            state         <= RESETTING;
          end

        RESETTING: begin
          if (reset_age != '1)
            reset_age <= reset_age + 1'b1;
          if (reset_age == '1 && fifo_reset_seen && !port_reset && !clock_lost) begin
            rx_reset <= 1'b0;
            state    <= RUNNING;
          end
        end

        default:
          state <= RESETTING;
      endcase
    end
  end

endmodule
