// Management registers, SPI host access and the request handshake into the core.
module host_bus #(
  parameter int RX_DELAY_RESET = 58      // taps of every receive delay after reset
) (
  input  logic        clock,             // mgmt_clk
  input  logic        reset,             // board reset, synchronized
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  input  logic        pll_locked,        // asynchronous
  input  logic [7:0]  phy_irq_n,         // asynchronous
  output logic [7:0]  phy_reset_n,
  output logic        host_irq_n,
  output logic        core_soft_reset,
  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_oe,
  input  logic [1:0]  mdio_in,           // asynchronous
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,  // asynchronous
  input  logic [31:0] core_read_data,    // stable while core_acknowledge is high
  input  logic        core_ready,        // asynchronous
  input  logic        punt_interrupt,    // asynchronous
  output logic [7:0]  rx_delay_load_n,   // DELAYF controls of RXD and RX_CTL
  output logic [7:0]  rx_delay_move,
  output logic [7:0]  rx_delay_direction
);

  localparam logic [31:0] ID_VALUE = 32'h5743_5042;

  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0002;
  localparam logic [15:0] ADDRESS_PHY_IRQ       = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE    = 16'h0004;
  localparam logic [15:0] ADDRESS_REFUSED_COUNT = 16'h0005;
  localparam logic [15:0] ADDRESS_MDIO_COMMAND  = 16'h0010;
  localparam logic [15:0] ADDRESS_MDIO_STATUS   = 16'h0011;
  localparam logic [15:0] ADDRESS_RX_DELAY      = 16'h0020;   // one per port, 0x0020 to 0x0027
  localparam logic [15:0] ADDRESS_PUNT_WINDOW   = 16'h1400;   // 512 words
  localparam logic [15:0] ADDRESS_INJECT_WINDOW = 16'h1800;   // 1024 words

  // SYNCHRONIZERS
  logic       pll_locked_sync;
  logic       core_ready_sync;
  logic       acknowledge_sync;
  logic       punt_irq;
  logic [7:0] phy_irq;

  sync_bit u_pll_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (pll_locked),
    .data_out (pll_locked_sync)
  );

  sync_bit u_ready_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  sync_bit u_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_bit u_punt_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (punt_interrupt),
    .data_out (punt_irq)
  );

  for (genvar p = 0; p < 8; p++) begin : g_irq_sync
    sync_bit u_sync (
      .clock    (clock),
      .reset    (reset),
      .data_in  (!phy_irq_n[p]),
      .data_out (phy_irq[p])
    );
  end

  // CORE READY
  // The core counts as unavailable as soon as the soft reset bit is set or the
  // PLL lock falls, so a pending access is dropped even when the core clock
  // has stopped. After either ends, the synchronized ready flag can still hold
  // its value from before the reset, so it is trusted again only once it has
  // been seen low.
  logic core_available;
  logic ready_stale;
  logic refused_flag;

  always_ff @(posedge clock)
    if (reset)                                    ready_stale <= 1'b0;
    else if (!pll_locked_sync || core_soft_reset) ready_stale <= 1'b1;
    else if (!core_ready_sync)                    ready_stale <= 1'b0;

  assign core_available = core_ready_sync && pll_locked_sync && !core_soft_reset && !ready_stale;

  // SPI SLAVE
  logic        command_valid;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        read_load;
  logic [31:0] read_data;
  logic [7:0]  status_byte;
  logic        burst_next;

  assign status_byte = {core_available, refused_flag, pll_locked_sync, 5'b0_0101};

  spi_slave u_spi (
    .clock           (clock),
    .reset           (reset),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_oe     (spi_miso_oe),
    .status_byte     (status_byte),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .read_load       (read_load),
    .read_data       (read_data),
    .burst_next      (burst_next)
  );

  // BURST WINDOWS
  // A burst stops at the last word of its window.
  assign burst_next = (command_address[15:9] == ADDRESS_PUNT_WINDOW[15:9] && command_address[8:0] != '1)
                      || (command_address[15:10] == ADDRESS_INJECT_WINDOW[15:10] && command_address[9:0] != '1);

  logic command_core;
  assign command_core = command_address[15:12] != 4'd0;

  // MDIO MASTERS
  logic [1:0]       mdio_start;
  logic [1:0]       mdio_busy;
  logic [1:0][15:0] mdio_read_data;
  logic             mdio_side;

  assign mdio_start[0] = command_valid && command_write && command_address == ADDRESS_MDIO_COMMAND
                         && mdio_busy == 2'b00 && !command_data[31];
  assign mdio_start[1] = command_valid && command_write && command_address == ADDRESS_MDIO_COMMAND
                         && mdio_busy == 2'b00 && command_data[31];

  for (genvar s = 0; s < 2; s++) begin : g_mdio
    mdio_master u_master (
      .clock            (clock),
      .reset            (reset),
      .start            (mdio_start[s]),
      .read             (command_data[30]),
      .phy_address      (command_data[25:21]),
      .register_address (command_data[20:16]),
      .write_data       (command_data[15:0]),
      .busy             (mdio_busy[s]),
      .read_data        (mdio_read_data[s]),
      .mdc              (mdc[s]),
      .mdio_out         (mdio_out[s]),
      .mdio_oe          (mdio_oe[s]),
      .mdio_in          (mdio_in[s])
    );
  end

  always_ff @(posedge clock)
    if (reset)              mdio_side <= 1'b0;
    else if (|mdio_start)   mdio_side <= mdio_start[1];

  // CORE HANDSHAKE
  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_WAIT,     // request high, waiting for the acknowledge
    HANDSHAKE_RETURN    // request low, waiting for the acknowledge to fall
  } handshake_t;

  handshake_t  handshake;
  logic        access_open;      // the handshake belongs to the last SPI command
  logic        late_counted;     // that access was already counted as refused
  logic        response_valid;
  logic [31:0] response_data;
  logic        refuse_command;
  logic        refuse_pending;
  logic        refuse_late;

  // Refused: a core access that finds the core unavailable or the previous
  // handshake unfinished, a pending access whose core becomes unavailable, and
  // a read whose response misses the end of the turnaround byte. Each access
  // is counted once, and every word of a burst is an access of its own, the
  // read-ahead of a read burst included.
  assign refuse_command = command_valid && command_core
                          && (handshake != HANDSHAKE_IDLE || !core_available);
  assign refuse_pending = handshake == HANDSHAKE_WAIT && !acknowledge_sync && !core_available
                          && !late_counted;
  assign refuse_late    = read_load && command_core && !response_valid;

  always_ff @(posedge clock)
    if (reset) begin
      handshake    <= HANDSHAKE_IDLE;
      core_request <= 1'b0;
    end else begin
      case (handshake)
        HANDSHAKE_IDLE:
          if (command_valid && command_core && core_available) begin
            handshake       <= HANDSHAKE_WAIT;
            core_request    <= 1'b1;
            core_write      <= command_write;
            core_address    <= command_address;
            core_write_data <= command_data;
          end
        HANDSHAKE_WAIT:
          if (acknowledge_sync || !core_available) begin
            handshake    <= HANDSHAKE_RETURN;
            core_request <= 1'b0;
          end
        default:
          if (!acknowledge_sync)
            handshake <= HANDSHAKE_IDLE;
      endcase
    end

  // RESPONSE
  always_ff @(posedge clock)
    if (reset) begin
      access_open    <= 1'b0;
      late_counted   <= 1'b0;
      response_valid <= 1'b0;
    end else if (command_valid && command_core) begin
      access_open    <= !refuse_command;
      response_valid <= refuse_command;
      response_data  <= '0;
      if (!refuse_command)
        late_counted <= 1'b0;
    end else if (refuse_late) begin
      access_open  <= 1'b0;
      late_counted <= 1'b1;
    end else if (handshake == HANDSHAKE_WAIT && access_open) begin
      if (acknowledge_sync) begin
        access_open    <= 1'b0;
        response_valid <= 1'b1;
        response_data  <= core_read_data;
      end else if (!core_available) begin
        access_open    <= 1'b0;
        response_valid <= 1'b1;
        response_data  <= '0;
      end
    end

  // MANAGEMENT REGISTERS
  logic [7:0]  phy_reset;
  logic [7:0]  irq_enable;
  logic [31:0] refused_count;

  always_ff @(posedge clock)
    if (reset) begin
      core_soft_reset <= 1'b0;
      phy_reset       <= '0;
      irq_enable      <= '0;
    end else if (command_valid && command_write) begin
      if (command_address == ADDRESS_CONTROL) begin
        core_soft_reset <= command_data[0];
        phy_reset       <= command_data[15:8];
      end
      if (command_address == ADDRESS_IRQ_ENABLE)
        irq_enable <= command_data[7:0];
    end

  // A refusal in the cycle that STATUS is read stays set for the next read.
  always_ff @(posedge clock)
    if (reset) begin
      refused_flag  <= 1'b0;
      refused_count <= '0;
    end else begin
      if (read_load && command_address == ADDRESS_STATUS)
        refused_flag <= 1'b0;
      if (refuse_command || refuse_pending || refuse_late)
        refused_flag <= 1'b1;
      refused_count <= refused_count + 32'(refuse_command) + 32'(refuse_pending) + 32'(refuse_late);
    end

  // RECEIVE DELAY STEPPING
  // The DELAYF cells only ever step up. A step is taken on the fall of MOVE
  // with the direction the cell latched at the step before, and a cell at
  // tap 0 or 127 raises CFLAG and ignores MOVE until LOADN. DIRECTION is
  // therefore held low (up), a move down pulses the port's LOADN (count 0,
  // direction up) and climbs from 0, and the request stops at 126.
  // MOVE is high for two cycles and low for at least two between steps,
  // and LOADN is low for two cycles and high for two before MOVE rises.
  localparam logic [6:0] DELAY_RESET = 7'(RX_DELAY_RESET);
  localparam logic [6:0] DELAY_LAST  = 7'd126;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_MOVE,      // MOVE high
    STEP_LOAD,      // LOADN low
    STEP_SETTLE     // MOVE low and LOADN high before the next step
  } step_t;

  logic             delay_write;
  logic [6:0]       delay_written;
  logic [7:0][6:0]  delay_requested;
  logic [7:0][6:0]  delay_applied;
  logic [7:0]       delay_busy;
  logic [2:0]       delay_port;

  assign delay_write   = command_valid && command_write && command_address[15:3] == ADDRESS_RX_DELAY[15:3];
  assign delay_port    = command_address[2:0];
  assign delay_written = command_data[6:0] > DELAY_LAST ? DELAY_LAST : command_data[6:0];

  for (genvar p = 0; p < 8; p++) begin : g_rx_delay
    step_t step;
    logic  second;   // second cycle of MOVE high or LOADN low

    // The board reset loads every cell with DEL_VALUE 0, and the port then
    // climbs to the reset count.
    always_ff @(posedge clock)
      if (reset) begin
        delay_requested[p] <= DELAY_RESET;
        delay_applied[p]   <= '0;
        step               <= STEP_LOAD;
        second             <= 1'b1;
        rx_delay_move[p]   <= 1'b0;
        rx_delay_load_n[p] <= 1'b0;
      end else begin
        if (delay_write && delay_port == 3'(p))
          delay_requested[p] <= delay_written;

        case (step)
          STEP_IDLE: begin
            second <= 1'b0;
            if (delay_requested[p] < delay_applied[p]) begin
              rx_delay_load_n[p] <= 1'b0;
              step               <= STEP_LOAD;
            end else if (delay_requested[p] != delay_applied[p]) begin
              rx_delay_move[p] <= 1'b1;
              step             <= STEP_MOVE;
            end
          end
          STEP_MOVE: begin
            second <= 1'b1;
            if (second) begin
              rx_delay_move[p] <= 1'b0;
              delay_applied[p] <= delay_applied[p] + 7'd1;
              step             <= STEP_SETTLE;
            end
          end
          STEP_LOAD: begin
            second <= 1'b1;
            if (second) begin
              rx_delay_load_n[p] <= 1'b1;
              delay_applied[p]   <= '0;
              step               <= STEP_SETTLE;
            end
          end
          default:
            step <= STEP_IDLE;
        endcase
      end

    assign rx_delay_direction[p] = 1'b0;
    assign delay_busy[p]         = step != STEP_IDLE || delay_requested[p] != delay_applied[p];
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (command_core) begin
      if (response_valid)
        read_data = response_data;
    end else begin
      case (command_address)
        ADDRESS_ID:            read_data = ID_VALUE;
        ADDRESS_STATUS:        read_data = {29'd0, refused_flag, core_available, pll_locked_sync};
        ADDRESS_CONTROL:       read_data = {16'd0, phy_reset, 7'd0, core_soft_reset};
        ADDRESS_PHY_IRQ:       read_data = {24'd0, phy_irq};
        ADDRESS_IRQ_ENABLE:    read_data = {24'd0, irq_enable};
        ADDRESS_REFUSED_COUNT: read_data = refused_count;
        ADDRESS_MDIO_STATUS:   read_data = {|mdio_busy, 15'd0, mdio_read_data[mdio_side]};
        default:               read_data = '0;
      endcase
      if (command_address[15:3] == ADDRESS_RX_DELAY[15:3])
        read_data = {delay_busy[delay_port], 16'd0, delay_applied[delay_port], 1'b0, delay_requested[delay_port]};
    end
  end

  // BOARD OUTPUTS
  // The punt level is masked while the core is unavailable, because a core
  // that lost its clock holds the level it had.
  always_ff @(posedge clock)
    if (reset) begin
      phy_reset_n <= '1;
      host_irq_n  <= 1'b1;
    end else begin
      phy_reset_n <= ~phy_reset;
      host_irq_n  <= !(|(phy_irq & irq_enable) || (punt_irq && core_available));
    end

endmodule
