// Host bus from the SPI pins to the core registers, counters and MDIO PHYs.
`timescale 1ns/1ps
module tb_host;
  import router_pkg::*;
  import host_check_pkg::*;

  localparam realtime MGMT_PERIOD    = 40.0;
  localparam realtime CORE_PERIOD    = 12.8;
  localparam realtime SCK_HALF       = 80.0;     // 6.25 MHz
  localparam realtime TURNAROUND     = 1280.0;   // one byte at 6.25 MHz
  localparam realtime MISO_SETUP_MIN = 40.0;     // 160 ns less 3 management cycles
  localparam realtime MISO_HOLD_MIN  = 80.0;     // 2 management cycles
  localparam realtime MISO_ENABLE    = 120.0;    // 3 management cycles, before output delay
  localparam realtime CS_SPACING     = 200.0;    // chip select lead, lag and high time
  localparam realtime MOSI_HOLD      = 40.0;     // MOSI changes this long after a rising edge
  localparam int      FREE_LIST_BUILD = 3072;

  localparam logic [15:0] ID = 16'h0000, STATUS = 16'h0001, CONTROL = 16'h0002, PHY_IRQ = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE = 16'h0004, REFUSED_COUNT = 16'h0005;
  localparam logic [15:0] MDIO_COMMAND = 16'h0010, MDIO_STATUS = 16'h0011;
  localparam logic [15:0] CORE_STATUS = 16'h1000, FREE_COUNT = 16'h1001, RESERVED_COUNT = 16'h1002;
  localparam logic [15:0] QUEUE_FRACTION = 16'h1003, BANK_CONTROL = 16'h1004, BANK_IN_FLIGHT = 16'h1005;
  localparam logic [15:0] ENDPOINT_COUNT_0 = 16'h1006, ENDPOINT_COUNT_1 = 16'h1007;
  localparam logic [15:0] STAGE_LOW = 16'h1008, STAGE_HIGH = 16'h1009, TABLE_WRITE = 16'h100A;
  localparam logic [15:0] PORT_CONTROL = 16'h100B, ECC_INJECT = 16'h100C, PORT_MAC = 16'h1010;
  localparam logic [15:0] PUNT_CONTROL = 16'h1020, HOST_PATH_STATUS = 16'h1021, PUNT_HEAD = 16'h1022;
  localparam logic [15:0] PUNT_RELEASE = 16'h1023, INJECT_ROOM = 16'h1024, INJECT_DESCRIPTOR = 16'h1025;
  localparam logic [15:0] POLICER = 16'h1030;
  localparam logic [15:0] COUNTER = 16'h4000;
  localparam logic [15:0] RX_DELAY = 16'h0020;
  localparam int          DELAY_RESET = 67;      // the grade-7 start value

  // CLOCKS AND RESETS
  logic    mgmt_clk = 1'b0;
  logic    core_clk = 1'b0;
  bit      core_clock_run = 1'b1;
  realtime core_half = CORE_PERIOD / 2;
  logic    board_reset = 1'b0;
  logic    pll_locked = 1'b0;
  logic    core_hold = 1'b1;      // stands for every other core reset source

  always #(MGMT_PERIOD / 2) mgmt_clk = !mgmt_clk;

  initial begin
    #3.1;
    forever begin
      #(core_half);
      if (core_clock_run) core_clk = !core_clk;
    end
  end

  logic mgmt_reset;
  logic core_reset;
  logic core_soft_reset;

  reset_sync u_mgmt_reset (
    .clock     (mgmt_clk),
    .reset_in  (board_reset),
    .reset_out (mgmt_reset)
  );

  reset_sync u_core_reset (
    .clock     (core_clk),
    .reset_in  (board_reset || !pll_locked || core_soft_reset || core_hold),
    .reset_out (core_reset)
  );

  // FREE LIST BUILD
  logic free_ready_all = 1'b0;
  int   build_cycles = 0;

  always @(posedge core_clk)
    if (core_reset) begin
      build_cycles   <= 0;
      free_ready_all <= 1'b0;
    end else if (build_cycles < FREE_LIST_BUILD) begin
      build_cycles <= build_cycles + 1;
    end else begin
      free_ready_all <= 1'b1;
    end

  // DEVICES
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_oe;
  logic [7:0]  phy_irq_n = '1;
  logic [7:0]  phy_reset_n;
  logic        host_irq_n;
  logic [1:0]  mdc;
  logic [1:0]  mdio_out;
  logic [1:0]  mdio_oe;
  logic [1:0]  mdio_line;
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_ready;

  logic [7:0]  rx_delay_load_n;
  logic [7:0]  rx_delay_move;
  logic [7:0]  rx_delay_direction;

  host_bus #(
    .RX_DELAY_RESET   (DELAY_RESET)
  ) u_host (
    .clock            (mgmt_clk),
    .reset            (mgmt_reset),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .spi_miso_oe      (spi_miso_oe),
    .pll_locked       (pll_locked),
    .phy_irq_n        (phy_irq_n),
    .phy_reset_n      (phy_reset_n),
    .host_irq_n       (host_irq_n),
    .core_soft_reset  (core_soft_reset),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_line),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_ready       (core_ready),
    .punt_interrupt   (punt_interrupt),
    .rx_delay_load_n  (rx_delay_load_n),
    .rx_delay_move    (rx_delay_move),
    .rx_delay_direction(rx_delay_direction)
  );

  // RECEIVE DELAY LINES
  // One DELAYF model per port follows the controls, loading 0 taps as in the
  // top level. The controls must keep DIRECTION low, MOVE high for two cycles
  // and low for two between steps, MOVE low while LOADN is low and for two
  // cycles after it rises, and no line may raise CFLAG.
  logic [7:0] delay_pin = '0;
  logic [7:0] delay_out;
  logic [7:0] delay_flag;
  int         delay_moves [8];
  int         delay_loads [8];     // LOADN pulses outside the board reset
  int         delay_control_errors = 0;
  int         delay_flag_cycles = 0;

  for (genvar p = 0; p < 8; p++) begin : g_delay
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) line (
      .A        (delay_pin[p]),
      .LOADN    (rx_delay_load_n[p]),
      .MOVE     (rx_delay_move[p]),
      .DIRECTION(rx_delay_direction[p]),
      .Z        (delay_out[p]),
      .CFLAG    (delay_flag[p])
    );

    logic move_last = 1'b0, load_n_last = 1'b0;
    int   high_cycles = 0, low_cycles = 9, loaded_cycles = 9;

    initial begin
      delay_moves[p] = 0;
      delay_loads[p] = 0;
    end

    always @(posedge mgmt_clk) begin
      if (rx_delay_direction[p] !== 1'b0)
        delay_control_errors++;
      if (rx_delay_move[p] && !move_last && (low_cycles < 2 || loaded_cycles < 2))
        delay_control_errors++;
      if (!rx_delay_move[p] && move_last) begin
        if (high_cycles < 2)
          delay_control_errors++;
        delay_moves[p]++;
      end
      if (rx_delay_move[p] && rx_delay_load_n[p] !== 1'b1)
        delay_control_errors++;
      if (rx_delay_load_n[p] === 1'b0 && load_n_last === 1'b1 && !mgmt_reset)
        delay_loads[p]++;
      if (delay_flag[p] !== 1'b0)
        delay_flag_cycles++;
      high_cycles   = rx_delay_move[p] ? high_cycles + 1 : 0;
      low_cycles    = rx_delay_move[p] ? 0 : (low_cycles < 9 ? low_cycles + 1 : 9);
      loaded_cycles = rx_delay_load_n[p] !== 1'b1 ? 0 : (loaded_cycles < 9 ? loaded_cycles + 1 : 9);
      move_last     = rx_delay_move[p];
      load_n_last   = rx_delay_load_n[p];
    end
  end

  function automatic logic [31:0] delay_word(input bit busy, input int applied, input int requested);
    return {busy, 16'd0, 7'(applied), 1'b0, 7'(requested)};
  endfunction

  // Reads RX_DELAY of the port until busy clears, then checks the register
  // and the taps of the delay line.
  task automatic settle_delay(input string name, input int port, input int target);
    logic [31:0] data;
    int          reads;
    reads = 0;
    do begin
      read_register(RX_DELAY + 16'(port), data);
      reads++;
    end while (data[31] && reads < 40);
    check_value(name, 64'(data), 64'(delay_word(1'b0, target, target)));
    check_value(name == "rx_delay_reversal" ? name : "rx_delay_line", 64'(g_delay_taps(port)), 64'(target));
  endtask

  // Writes the count and checks that the read right after it finds the port
  // moving towards it, for moves long enough to outlast that read.
  task automatic write_delay(input int port, input logic [31:0] value, input int requested);
    logic [31:0] data;
    write_register(RX_DELAY + 16'(port), value);
    read_register(RX_DELAY + 16'(port), data);
    check_true("rx_delay_busy", data[31] && data[6:0] == 7'(requested),
               $sformatf("read 0x%08h after a write of %0d to port %0d", data, value, port));
  endtask

  function automatic int g_delay_taps(input int port);
    case (port)
      0: return g_delay[0].line.taps;
      1: return g_delay[1].line.taps;
      2: return g_delay[2].line.taps;
      3: return g_delay[3].line.taps;
      4: return g_delay[4].line.taps;
      5: return g_delay[5].line.taps;
      6: return g_delay[6].line.taps;
      default: return g_delay[7].line.taps;
    endcase
  endfunction

  logic [CHUNK_W-1:0]         free_count = 12'hBEE;
  logic [CHUNK_W-1:0]         reserved_count = 12'h123;
  logic [NUM_PORTS-1:0]       clock_lost = 8'hA5;
  logic                       counter_read_request;
  logic [COUNTER_INDEX_W-1:0] counter_read_index;
  logic                       counter_read_valid;
  logic [63:0]                counter_read_value;
  logic                       counters_ready;
  logic [3:0]                 queue_fraction;
  logic                       active_bank;
  logic                       table_valid;
  logic [1:0][ENDPOINT_W:0]   endpoint_count;
  logic [NUM_PORTS-1:0]       bank_acquire = '0;
  logic [NUM_PORTS-1:0]       bank_acquire_bank = '0;
  logic [2*NUM_PORTS-1:0]     bank_release = '0;
  logic [2*NUM_PORTS-1:0]     bank_release_bank = '0;
  logic                       table_write_valid;
  logic [1:0]                 table_select;
  logic                       table_bank;
  logic [ENDPOINT_W-1:0]      table_index;
  logic [63:0]                table_data;
  logic [NUM_PORTS-1:0]       port_receive_reset;
  logic                       ecc_inject_armed;
  logic                       ecc_inject_double;
  logic [PORT_W-1:0]          ecc_inject_port;
  logic [7:0]                 ecc_inject_first;
  logic [7:0]                 ecc_inject_second;
  logic                       ecc_inject_used = 1'b0;
  logic [NUM_PORTS-1:0][47:0] port_mac;
  logic [NUM_COUNTERS-1:0]    count_event = '0;
  logic [NUM_PORTS-1:0][10:0] rx_byte_amount = '0;
  logic [NUM_PORTS-1:0][10:0] tx_byte_amount = '0;
  logic [PUNT_REASONS-1:0]    punt_enable;
  logic [PUNT_REASONS-1:0][23:0] policer_rate;
  logic [PUNT_REASONS-1:0][15:0] policer_burst;
  logic                       punt_window_read;
  logic [8:0]                 punt_window_index;
  logic                       punt_window_valid = 1'b0;
  logic [31:0]                punt_window_data = '0;
  logic                       punt_release;
  logic [31:0]                punt_head = 32'h8003_5040;
  logic                       punt_available = 1'b0;
  logic                       punt_interrupt;
  logic                       inject_window_write;
  logic [9:0]                 inject_window_index;
  logic [31:0]                inject_window_data;
  logic                       inject_descriptor_write;
  logic [16:0]                inject_descriptor;
  logic                       inject_refused = 1'b0;
  logic [10:0]                inject_room = 11'd1024;
  logic [2:0]                 inject_waiting = 3'd0;
  logic                       host_path_reset_seen;

  core_registers u_core (
    .clock            (core_clk),
    .reset            (core_reset),
    .host_request     (core_request),
    .host_write       (core_write),
    .host_address     (core_address),
    .host_write_data  (core_write_data),
    .host_acknowledge (core_acknowledge),
    .host_read_data   (core_read_data),
    .*
  );

  counter_bank u_counters (
    .clock          (core_clk),
    .reset          (core_reset),
    .count_event    (count_event),
    .rx_byte_amount (rx_byte_amount),
    .tx_byte_amount (tx_byte_amount),
    .read_request   (counter_read_request),
    .read_index     (counter_read_index),
    .read_valid     (counter_read_valid),
    .read_value     (counter_read_value),
    .ready          (counters_ready)
  );

  // PUNT RING
  // Answers each window read 1 to 4 cycles later with a word made from its
  // index, and records the indices read.
  int          punt_reads [$];
  int          punt_overlaps = 0;
  int          punt_countdown = -1;
  int          punt_index = 0;
  int          punt_releases = 0;

  function automatic logic [31:0] punt_word(input int index);
    return {7'(index), 9'(index) ^ 9'h1A5, 16'hC0DE ^ 16'(index * 16'd40503)};
  endfunction

  always @(posedge core_clk) begin
    punt_window_valid <= 1'b0;
    if (punt_countdown == 0) begin
      punt_window_valid <= 1'b1;
      punt_window_data  <= punt_word(punt_index);
    end
    if (punt_countdown >= 0)
      punt_countdown--;
    if (punt_window_read) begin
      if (punt_countdown >= 0)
        punt_overlaps++;
      punt_index     = int'(punt_window_index);
      punt_countdown = $urandom_range(0, 3);
      punt_reads.push_back(punt_index);
    end
    if (punt_release)
      punt_releases++;
  end

  // INJECT RING
  // Records every window write and descriptor, and refuses a descriptor 1 or
  // 2 cycles after its write while inject_refuse_next is set.
  int          inject_indices [$];
  logic [31:0] inject_data [$];
  logic [16:0] inject_descriptors [$];
  bit          inject_refuse_next = 1'b0;
  int          inject_countdown = -1;

  always @(posedge core_clk) begin
    inject_refused <= 1'b0;
    if (inject_countdown == 0)
      inject_refused <= 1'b1;
    if (inject_countdown >= 0)
      inject_countdown--;
    if (inject_window_write) begin
      inject_indices.push_back(int'(inject_window_index));
      inject_data.push_back(inject_window_data);
    end
    if (inject_descriptor_write) begin
      inject_descriptors.push_back(inject_descriptor);
      if (inject_refuse_next)
        inject_countdown = $urandom_range(0, 1);
    end
  end

  // Window words of a burst, and the words the inject model must have seen.
  function automatic logic [31:0] inject_word(input int burst, input int index);
    return 32'(burst * 32'h0101_0101) ^ {10'(index), 22'h2A_5A5A} ^ 32'(index * 32'h9E37);
  endfunction

  task automatic check_inject(input string name, input int burst, input int first, input int count);
    bit same;
    same = inject_indices.size() == count;
    for (int w = 0; same && w < count; w++)
      same = inject_indices[w] == first + w && inject_data[w] == inject_word(burst, first + w);
    check_true(name, same, $sformatf("%0d window writes seen from %0d words at %0d", inject_indices.size(),
                                     count, first));
    inject_indices.delete();
    inject_data.delete();
  endtask

  task automatic write_inject_burst(input string name, input int burst, input int first, input int count,
                                    input int expected);
    logic [31:0] words [];
    logic [7:0]  status;
    int          requests_before;
    words = new[count];
    foreach (words[w]) words[w] = inject_word(burst, first + w);
    inject_indices.delete();
    inject_data.delete();
    requests_before = core_requests;
    burst_write(16'h1800 + 16'(first), words, status);
    #(500);
    check_inject(name, burst, first, expected);
    check_value(name, 64'(core_requests - requests_before), 64'(expected));
  endtask

  // Reads count words from the window at first and checks them, and the
  // window reads that the core made: one per word and the read-ahead, which
  // stops after the window's last word.
  task automatic read_punt_burst(input string name, input int first, input int count);
    logic [31:0] words [];
    logic [7:0]  status;
    int          issued;
    bit          same;
    int          requests_before;
    punt_reads.delete();
    requests_before = core_requests;
    burst_read(16'h1400 + 16'(first), count, words, status);
    #(1000);
    same = 1'b1;
    foreach (words[w])
      if (words[w] !== (first + w < 512 ? punt_word(first + w) : 32'd0)) begin
        if (same)
          $display("word %0d read 0x%08h, expected 0x%08h", w, words[w], punt_word(first + w));
        same = 1'b0;
      end
    check_true(name, same, $sformatf("burst of %0d words at %0d", count, first));
    issued = first + count + 1 > 512 ? 512 - first : count + 1;
    same = punt_reads.size() == issued;
    for (int r = 0; same && r < issued; r++)
      same = punt_reads[r] == first + r;
    check_true("burst_read_ahead", same,
               $sformatf("%0d window reads for %0d words at %0d, %0d expected", punt_reads.size(), count, first,
                         issued));
    check_value(name, 64'(core_requests - requests_before), 64'(issued));
  endtask

  // MDIO BUSES
  logic [1:0] phy_drive;
  logic [1:0] phy_value;
  int         contention = 0;

  for (genvar s = 0; s < 2; s++) begin : g_mdio
    assign mdio_line[s] = mdio_oe[s] ? mdio_out[s] : phy_drive[s] ? phy_value[s] : 1'b1;

    always @(posedge mgmt_clk)
      if (mdio_oe[s] && phy_drive[s]) contention++;
  end

  mdio_slow_phy #(.ADDRESS(5'd1)) u_phy_left (
    .mdc           (mdc[0]),
    .mdio          (mdio_line[0]),
    .master_drives (mdio_oe[0]),
    .drive         (phy_drive[0]),
    .drive_value   (phy_value[0])
  );

  mdio_slow_phy #(.ADDRESS(5'd5)) u_phy_right (
    .mdc           (mdc[1]),
    .mdio          (mdio_line[1]),
    .master_drives (mdio_oe[1]),
    .drive         (phy_drive[1]),
    .drive_value   (phy_value[1])
  );

  // SPI MASTER
  realtime sck_half = SCK_HALF;
  realtime miso_changed = 0.0;
  realtime last_rise = -1.0e6;
  realtime address_done = 0.0;
  realtime miso_setup = 1.0e9;
  realtime miso_hold = 1.0e9;

  always @(spi_miso) begin
    if (!spi_cs_n && $realtime - last_rise < miso_hold)
      miso_hold = $realtime - last_rise;
    miso_changed = $realtime;
  end

  // MISO ENABLE
  realtime cs_changed = 0.0;
  realtime enable_delay = 0.0;
  int      enable_errors = 0;

  always @(spi_miso_oe) begin
    if (!mgmt_reset && $realtime - cs_changed > enable_delay) enable_delay = $realtime - cs_changed;
    if (spi_miso_oe ? spi_cs_n || mgmt_reset : !spi_cs_n && !mgmt_reset) begin
      enable_errors++;
      $display("MISO enable %b with chip select %b and reset %b at %0t", spi_miso_oe, spi_cs_n, mgmt_reset, $time);
    end
  end

  // Sends the bytes, or only the first `bits` bits, and returns what MISO
  // gave. Chip select spacing and the MOSI change 40 ns after each rising
  // edge are the worst that the SPI timing allows.
  task automatic spi_transfer(input logic [7:0] send [], input int bits, output logic [7:0] received []);
    int bytes;
    bytes = send.size();
    received = new[bytes];
    foreach (received[b]) received[b] = '0;
    #($urandom_range(0, 39999) * 1ps);
    spi_cs_n = 1'b0;
    cs_changed = $realtime;
    spi_mosi = send[0][7];
    if (CS_SPACING > sck_half) #(CS_SPACING - sck_half);
    for (int i = 0; i < bits && i < 8 * bytes; i++) begin
      #(sck_half);
      spi_sck = 1'b1;
      last_rise = $realtime;
      if (i == 23) address_done = $realtime;
      if ($realtime - miso_changed < miso_setup)
        miso_setup = $realtime - miso_changed;
      if (!spi_miso_oe) enable_errors++;
      received[i / 8][7 - i % 8] = spi_miso;
      #(MOSI_HOLD);
      if (i + 1 < 8 * bytes)
        spi_mosi = send[(i + 1) / 8][7 - (i + 1) % 8];
      #(sck_half - MOSI_HOLD);
      spi_sck = 1'b0;
    end
    if (CS_SPACING > sck_half) #(CS_SPACING - sck_half);
    spi_cs_n = 1'b1;
    cs_changed = $realtime;
    #(CS_SPACING);
  endtask

  // The same for up to eight bytes, byte 0 in bits 63:56.
  task automatic spi_frame(input logic [63:0] send, input int bytes, input int bits,
                           output logic [63:0] received);
    logic [7:0] send_bytes [];
    logic [7:0] received_bytes [];
    send_bytes = new[bytes];
    foreach (send_bytes[b]) send_bytes[b] = send[63 - 8 * b -: 8];
    spi_transfer(send_bytes, bits, received_bytes);
    received = '0;
    foreach (received_bytes[b]) received[63 - 8 * b -: 8] = received_bytes[b];
  endtask

  // BURSTS
  task automatic burst_write(input logic [15:0] address, input logic [31:0] words [],
                             output logic [7:0] status);
    logic [7:0] send [];
    logic [7:0] received [];
    send = new[3 + 4 * words.size()];
    send[0] = 8'h02;
    send[1] = address[15:8];
    send[2] = address[7:0];
    foreach (words[w])
      for (int b = 0; b < 4; b++)
        send[3 + 4 * w + b] = words[w][31 - 8 * b -: 8];
    spi_transfer(send, 8 * send.size(), received);
    status = received[0];
  endtask

  task automatic burst_read(input logic [15:0] address, input int count, output logic [31:0] words [],
                            output logic [7:0] status);
    logic [7:0] send [];
    logic [7:0] received [];
    send = new[4 + 4 * count];
    foreach (send[b]) send[b] = '0;
    send[0] = 8'h03;
    send[1] = address[15:8];
    send[2] = address[7:0];
    spi_transfer(send, 8 * send.size(), received);
    status = received[0];
    words = new[count];
    foreach (words[w])
      words[w] = {received[4 + 4 * w], received[5 + 4 * w], received[6 + 4 * w], received[7 + 4 * w]};
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    logic [63:0] send;
    logic [63:0] received;
    send = {8'h02, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    spi_frame(send, 7, 56, received);
    status = received[63:56];
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    logic [63:0] send;
    logic [63:0] received;
    send = {8'h03, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    spi_frame(send, 8, 64, received);
    status = received[63:56];
    data = received[31:0];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    spi_write(address, data, status);
  endtask

  task automatic expect_register(input string name, input logic [15:0] address,
                                 input logic [31:0] expected);
    logic [31:0] data;
    logic [7:0]  status;
    spi_read(address, data, status);
    check_value(name, 64'(data), 64'(expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    spi_read(address, data, status);
  endtask

  task automatic status_byte(output logic [7:0] status);
    logic [31:0] data;
    spi_read(ID, data, status);
  endtask

  task automatic wait_core_ready();
    logic [7:0] status;
    do status_byte(status); while (!status[7]);
  endtask

  // STATUS BYTE AGAINST THE CORE
  // The status byte may show the core ready only while it is, allowing one
  // core cycle, the synchronizer's 80 ns and one management cycle after the
  // core reset begins. A reset begins when its cause does, even while the core
  // clock has stopped.
  realtime core_down_since = 0.0;
  int      false_ready = 0;

  always @(posedge core_reset) core_down_since = $realtime;

  always @(negedge u_host.u_spi.cs_n) begin
    #1;
    if (u_host.u_spi.transmit[31] && (core_reset || !free_ready_all)
        && $realtime - core_down_since > 140.0) begin
      false_ready++;
      $display("status byte shows the core ready %0.1f ns after it went down", $realtime - core_down_since);
    end
  end

  // ROUND TRIP
  // From the last address bit at the pins, and from the request leaving the
  // management domain, to the response being held there.
  realtime request_rose = 0.0;
  realtime round_trip_pins = 0.0;
  realtime round_trip_handshake = 0.0;
  int      round_trips = 0;

  int core_requests = 0;

  always @(posedge core_request) begin
    request_rose = $realtime;
    core_requests++;
  end

  always @(posedge u_host.response_valid)
    if (!core_write && u_host.handshake != 0 && core_read_data === u_host.response_data
        && u_host.acknowledge_sync && !u_host.u_spi.read_ahead) begin
      round_trips++;
      if ($realtime - address_done > round_trip_pins) round_trip_pins = $realtime - address_done;
      if ($realtime - request_rose > round_trip_handshake) round_trip_handshake = $realtime - request_rose;
    end

  // TABLE WRITE MONITOR
  int          table_pulses = 0;
  logic [1:0]  seen_select;
  logic        seen_bank;
  logic [9:0]  seen_index;
  logic [63:0] seen_data;
  int          long_pulses = 0;
  logic        table_write_last = 1'b0;

  always @(posedge core_clk) begin
    if (table_write_valid) begin
      table_pulses++;
      seen_select = table_select;
      seen_bank   = table_bank;
      seen_index  = table_index;
      seen_data   = table_data;
      if (table_write_last) long_pulses++;
    end
    table_write_last = table_write_valid;
  end

  // BANK TRAFFIC
  bit     bank_traffic = 1'b0;
  longint in_flight_reference [2] = '{0, 0};

  always @(negedge core_clk) begin
    logic [NUM_PORTS-1:0]   acquire;
    logic [NUM_PORTS-1:0]   acquire_bank;
    logic [2*NUM_PORTS-1:0] release_now;
    logic [2*NUM_PORTS-1:0] release_bank;
    acquire = '0;
    acquire_bank = '0;
    release_now = '0;
    release_bank = '0;
    if (bank_traffic) begin
      for (int i = 0; i < NUM_PORTS; i++)
        if ($urandom_range(0, 3) == 0) begin
          acquire[i]      = 1'b1;
          acquire_bank[i] = 1'($urandom_range(0, 1));
          in_flight_reference[acquire_bank[i]]++;
        end
      for (int i = 0; i < 2 * NUM_PORTS; i++) begin
        int b;
        b = $urandom_range(0, 1);
        if (in_flight_reference[b] > 40 && $urandom_range(0, 2) == 0) begin
          release_now[i]  = 1'b1;
          release_bank[i] = 1'(b);
          in_flight_reference[b]--;
        end
      end
    end
    bank_acquire      <= acquire;
    bank_acquire_bank <= acquire_bank;
    bank_release      <= release_now;
    bank_release_bank <= release_bank;
  end

  // COUNTER TRAFFIC
  longint counter_reference [NUM_COUNTERS];
  bit     counter_traffic = 1'b0;

  // Each counter gets events at random, never two within 52 cycles.
  int last_event [NUM_COUNTERS];
  int core_cycle = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    count_event <= '0;
    if (counter_traffic)
      for (int c = 0; c < NUM_COUNTERS; c++)
        if (core_cycle - last_event[c] >= 52 && $urandom_range(0, 49) == 0) begin
          count_event[c] <= 1'b1;
          last_event[c] = core_cycle;
        end
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_byte_amount[p] <= 11'($urandom_range(64, 1522));
      tx_byte_amount[p] <= 11'($urandom_range(64, 1522));
    end
  end

  always @(posedge core_clk)
    for (int c = 0; c < NUM_COUNTERS; c++)
      if (core_reset)
        counter_reference[c] = 0;
      else if (count_event[c])
        counter_reference[c] += (c < NUM_PORTS * PORT_COUNTERS && c % PORT_COUNTERS == int'(CNT_RX_BYTES))
                                ? longint'(rx_byte_amount[c / PORT_COUNTERS])
                                : (c < NUM_PORTS * PORT_COUNTERS && c % PORT_COUNTERS == int'(CNT_TX_BYTES))
                                ? longint'(tx_byte_amount[c / PORT_COUNTERS]) : 1;

  task automatic expect_counter(input int c, input string name = "counter_read");
    logic [31:0] low;
    logic [31:0] high;
    read_register(COUNTER + 16'(2 * c), low);
    read_register(COUNTER + 16'(2 * c + 1), high);
    check_value(name, {high, low}, 64'(counter_reference[c]));
  endtask

  port_counter_t host_path_numbers [4] = '{CNT_PUNTED, CNT_PUNT_POLICED, CNT_PUNT_FULL, CNT_PUNT_WITHDRAWN};

  // PENDING ACCESS AND CORE RESET
  realtime acknowledge_delay = 100.0;

  // Starts a read of the address, takes the core down at the chosen moment
  // and checks that the access is refused and both sides return to idle.
  typedef enum int {AT_REQUEST, AT_COUNTER, AT_ACKNOWLEDGE, AFTER_ACKNOWLEDGE} moment_t;

  function automatic string moment_name(input moment_t moment);
    case (moment)
      AT_REQUEST:     return "request";
      AT_COUNTER:     return "counter read";
      AT_ACKNOWLEDGE: return "acknowledge";
      default:        return "acknowledge seen";
    endcase
  endfunction

  task automatic reset_during_access(input moment_t moment, input logic [15:0] address,
                                     input bit write, input bit clock_stops);
    logic [31:0] refused_before;
    logic [31:0] refused_after;
    logic [31:0] data;
    logic [7:0]  status;
    bit          answered;
    read_register(REFUSED_COUNT, refused_before);
    fork
      if (write) spi_write(address, 32'd9, status);
      else       spi_read(address, data, status);
      begin
        case (moment)
          AT_REQUEST:     @(posedge core_request);
          AT_COUNTER:     @(posedge counter_read_request);
          AT_ACKNOWLEDGE: @(posedge core_acknowledge);
          default: begin
            @(posedge core_acknowledge);
            #(acknowledge_delay);
          end
        endcase
        if (clock_stops) begin
          pll_locked = 1'b0;
          core_clock_run = 1'b0;
        end else begin
          core_hold = 1'b1;
        end
      end
    join
    #(2000);
    check_true("pending_idle", !core_request && u_host.handshake == 0,
               $sformatf("management side not idle after a reset at the %s", moment_name(moment)));
    if (!clock_stops)
      check_true("pending_idle", !core_acknowledge && u_core.access == 0,
                 $sformatf("core side not idle after a reset at the %s", moment_name(moment)));
    read_register(REFUSED_COUNT, refused_after);
    answered = !write && moment >= AT_ACKNOWLEDGE && refused_after == refused_before;
    $display("core reset at the %s of a %s: %s", moment_name(moment), write ? "write" : "read",
             answered ? "answered" : "refused");
    if (!write && moment >= AT_ACKNOWLEDGE)
      check_true("pending_refused", answered ? data == 32'hBEE : data == 0 && refused_after == refused_before + 1,
                 $sformatf("read at the acknowledge gave 0x%0h with %0d refusals", data, refused_after - refused_before));
    else if (write)
      check_value("pending_refused", 64'(refused_after), 64'(refused_before + 1));
    else
      check_true("pending_refused", data == 0 && refused_after == refused_before + 1,
                 $sformatf("read after a reset at the %s gave 0x%0h with %0d refusals", moment_name(moment), data,
                           refused_after - refused_before));

    // Recovery, then the first access once the core is ready.
    if (clock_stops) begin
      expect_register("pll_loss", ID, 32'h5743_5042);
      expect_register("pll_loss", STATUS, 32'h0000_0004);
      core_clock_run = 1'b1;
      pll_locked = 1'b1;
    end else begin
      core_hold = 1'b0;
    end
    wait_core_ready();
    expect_register("pending_recovery", QUEUE_FRACTION, 32'd8);
    expect_register("pending_recovery", FREE_COUNT, 32'hBEE);
  endtask

  // SEQUENCE
  int exit_status;

  initial begin
    logic [31:0] data;
    logic [7:0]  status;

    checks_begin();
    #(1);
    board_reset = 1'b1;
    #(1000);
    board_reset = 1'b0;
    #(1000);
    pll_locked = 1'b1;
    #(500);

    // RECEIVE DELAY CLIMB AFTER THE BOARD RESET
    read_register(RX_DELAY + 16'd5, data);
    check_true("rx_delay_busy", data[31] && data[6:0] == 7'(DELAY_RESET) && data[14:8] < 7'(DELAY_RESET),
               $sformatf("read 0x%08h in the climb after the board reset", data));

    // MANAGEMENT REGISTERS WITH THE CORE HELD IN RESET
    spi_read(ID, data, status);
    check_value("id", 64'(data), 64'h5743_5042);
    check_value("status_byte", 64'(status), 64'h25);
    expect_register("status_register", STATUS, 32'h0000_0001);
    check_true("status_byte", u_host.core_available == 1'b0, "core shown available in reset");

    // RECEIVE DELAY, WITH THE CORE HELD IN RESET
    for (int p = 0; p < 8; p++) begin
      settle_delay("rx_delay_reset", p, DELAY_RESET);
      check_value("rx_delay_moves", 64'(delay_moves[p]), 64'(DELAY_RESET));
    end

    // Up takes steps alone
    write_register(RX_DELAY + 16'd3, 32'd70);
    settle_delay("rx_delay_up", 3, 70);
    check_value("rx_delay_moves", 64'(delay_moves[3]), 64'(DELAY_RESET + 3));
    check_value("rx_delay_loads", 64'(delay_loads[3]), 64'd0);

    // Down loads 0 on this port alone; bits above [6:0] are ignored
    write_register(RX_DELAY + 16'd3, 32'hFFFF_FF80);
    settle_delay("rx_delay_down", 3, 0);
    check_value("rx_delay_loads", 64'(delay_loads[3]), 64'd1);
    check_value("rx_delay_moves", 64'(delay_moves[3]), 64'(DELAY_RESET + 3));
    for (int p = 0; p < 8; p++)
      if (p != 3)
        check_value("rx_delay_loads", 64'(delay_loads[p]), 64'd0);

    // 127 is held at 126
    write_delay(3, 32'd127, 126);
    settle_delay("rx_delay_clamp", 3, 126);
    write_register(RX_DELAY + 16'd3, 32'h0000_00FF);
    expect_register("rx_delay_clamp", RX_DELAY + 16'd3, delay_word(1'b0, 126, 126));

    // Down, up and down again end on the count. A line that reversed its
    // direction without a load would be two taps off after each reversal.
    write_register(RX_DELAY + 16'd3, 32'd40);
    settle_delay("rx_delay_reversal", 3, 40);
    write_register(RX_DELAY + 16'd3, 32'd90);
    settle_delay("rx_delay_reversal", 3, 90);
    write_register(RX_DELAY + 16'd3, 32'd20);
    settle_delay("rx_delay_reversal", 3, 20);
    check_value("rx_delay_loads", 64'(delay_loads[3]), 64'd3);

    // A new count below the applied one in the middle of a climb
    write_delay(3, 32'd126, 126);
    write_register(RX_DELAY + 16'd3, 32'd60);
    settle_delay("rx_delay_retarget", 3, 60);

    // Two ports at once, and the others stay
    write_register(RX_DELAY + 16'd0, 32'd0);
    write_register(RX_DELAY + 16'd7, 32'd126);
    settle_delay("rx_delay_ports", 0, 0);
    settle_delay("rx_delay_ports", 7, 126);
    for (int p = 1; p < 7; p++)
      if (p != 3) begin
        expect_register("rx_delay_ports", RX_DELAY + 16'(p), delay_word(1'b0, DELAY_RESET, DELAY_RESET));
        check_value("rx_delay_ports", 64'(g_delay_taps(p)), 64'(DELAY_RESET));
        check_value("rx_delay_loads", 64'(delay_loads[p]), 64'd0);
      end
    expect_register("rx_delay_ports", 16'h0028, 32'd0);
    check_value("rx_delay_controls", 64'(delay_control_errors), 64'd0);
    check_value("rx_delay_cflag", 64'(delay_flag_cycles), 64'd0);

    // REFUSALS WHILE THE CORE IS IN RESET
    spi_read(QUEUE_FRACTION, data, status);
    check_value("refused_reset", 64'(data), 64'd0);
    status_byte(status);
    check_value("refused_flag", 64'(status), 64'h65);
    expect_register("refused_flag", STATUS, 32'h0000_0005);
    expect_register("refused_flag", STATUS, 32'h0000_0001);
    write_register(QUEUE_FRACTION, 32'd3);
    expect_register("refused_count", REFUSED_COUNT, 32'd2);

    // REFUSALS DURING THE FREE LIST BUILD
    core_hold = 1'b0;
    #(3000);
    check_true("refused_build", !core_reset && !free_ready_all, "not in the free list build");
    spi_read(CORE_STATUS, data, status);
    check_value("refused_build", 64'(data), 64'd0);
    check_value("refused_build", 64'(status[7]), 64'd0);
    expect_register("refused_build", REFUSED_COUNT, 32'd3);
    wait_core_ready();
    expect_register("status_register", STATUS, 32'h0000_0007);
    expect_register("status_register", STATUS, 32'h0000_0003);

    // CORE REGISTERS
    expect_register("core_rw", QUEUE_FRACTION, 32'd8);
    write_register(QUEUE_FRACTION, 32'd5);
    expect_register("core_rw", QUEUE_FRACTION, 32'd5);
    check_value("core_rw", 64'(queue_fraction), 64'd5);
    expect_register("core_rw", CORE_STATUS, 32'h0000_A501);
    expect_register("core_rw", FREE_COUNT, 32'h0000_0BEE);
    expect_register("core_rw", RESERVED_COUNT, 32'h0000_0123);
    write_register(ENDPOINT_COUNT_0, 32'hFFFF_F400);
    write_register(ENDPOINT_COUNT_1, 32'd17);
    expect_register("core_rw", ENDPOINT_COUNT_0, 32'h0000_0400);
    expect_register("core_rw", ENDPOINT_COUNT_1, 32'd17);
    check_value("core_rw", 64'(endpoint_count), 64'({11'd17, 11'd1024}));
    write_register(PORT_CONTROL, 32'h0000_005A);
    expect_register("core_rw", PORT_CONTROL, 32'h0000_005A);
    check_value("core_rw", 64'(port_receive_reset), 64'h5A);
    expect_register("core_rw", 16'h1FFF, 32'd0);
    expect_register("core_rw", 16'h0800, 32'd0);

    // BANKS
    expect_register("bank", BANK_CONTROL, 32'd0);
    write_register(BANK_CONTROL, 32'h0000_0001);
    expect_register("bank", BANK_CONTROL, 32'd0);
    write_register(BANK_CONTROL, 32'h8000_0001);
    expect_register("bank", BANK_CONTROL, 32'd3);
    check_value("bank", 64'({table_valid, active_bank}), 64'd3);
    expect_register("bank", CORE_STATUS, 32'h0000_A507);
    write_register(BANK_CONTROL, 32'h8000_0000);
    expect_register("bank", BANK_CONTROL, 32'd2);

    // TABLE WRITES
    write_register(STAGE_LOW, 32'h89AB_CDEF);
    write_register(STAGE_HIGH, 32'h0123_4567);
    expect_register("core_rw", STAGE_LOW, 32'h89AB_CDEF);
    expect_register("core_rw", STAGE_HIGH, 32'h0123_4567);
    for (int t = 0; t < 4; t++) begin
      int          pulses_before;
      logic [31:0] command;
      pulses_before = table_pulses;
      command = {2'(t), 13'd0, 1'(t), 6'd0, 10'(10'h2A5 + t)};
      write_register(TABLE_WRITE, command);
      #(500);
      check_value("table_write", 64'(table_pulses - pulses_before), t == 3 ? 64'd0 : 64'd1);
      if (t != 3)
        check_value("table_write", {seen_select, seen_bank, seen_index, seen_data[50:0]},
                    {2'(t), 1'(t), 10'(10'h2A5 + t), 51'h3_4567_89AB_CDEF});
      if (t != 3)
        check_value("table_write", seen_data, 64'h0123_4567_89AB_CDEF);
    end
    check_value("table_write", 64'(long_pulses), 64'd0);
    expect_register("table_write", TABLE_WRITE, 32'd0);

    // ECC INJECTION
    write_register(ECC_INJECT, 32'hC005_3377);
    expect_register("ecc_inject", ECC_INJECT, 32'hC005_3377);
    check_value("ecc_inject", {ecc_inject_armed, ecc_inject_double, ecc_inject_port,
                               ecc_inject_second, ecc_inject_first}, {2'b11, 3'd5, 8'h33, 8'h77});
    @(negedge core_clk) ecc_inject_used = 1'b1;
    @(negedge core_clk) ecc_inject_used = 1'b0;
    expect_register("ecc_inject", ECC_INJECT, 32'h4005_3377);
    check_value("ecc_inject", 64'(ecc_inject_armed), 64'd0);

    // PORT ADDRESSES
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_register(PORT_MAC + 16'(2 * p), 32'h1122_3300 + 32'(p));
      write_register(PORT_MAC + 16'(2 * p + 1), 32'hFFFF_A000 + 32'(p));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_value("port_mac", 64'(port_mac[p]), {16'd0, 16'hA000 + 16'(p), 32'h1122_3300 + 32'(p)});
      expect_register("port_mac", PORT_MAC + 16'(2 * p), 32'h1122_3300 + 32'(p));
      expect_register("port_mac", PORT_MAC + 16'(2 * p + 1), 32'h0000_A000 + 32'(p));
    end

    // HOST PATH STATUS
    expect_register("host_path_status", HOST_PATH_STATUS, 32'd1);
    check_value("host_path_status", 64'(host_path_reset_seen), 64'd1);
    write_register(HOST_PATH_STATUS, 32'hFFFF_FFFE);
    expect_register("host_path_status", HOST_PATH_STATUS, 32'd1);
    write_register(HOST_PATH_STATUS, 32'h0000_0001);
    expect_register("host_path_status", HOST_PATH_STATUS, 32'd0);
    check_value("host_path_status", 64'(host_path_reset_seen), 64'd0);
    punt_available = 1'b1;
    expect_register("host_path_status", HOST_PATH_STATUS, 32'd2);
    punt_available = 1'b0;
    expect_register("host_path_status", HOST_PATH_STATUS, 32'd0);

    // PUNT CONTROL AND POLICERS
    expect_register("punt_control", PUNT_CONTROL, 32'd0);
    write_register(PUNT_CONTROL, 32'hFFFF_FFFF);
    expect_register("punt_control", PUNT_CONTROL, 32'h0000_011F);
    check_value("punt_control", 64'(punt_enable), 64'h1F);
    write_register(PUNT_CONTROL, 32'h0000_0015);
    expect_register("punt_control", PUNT_CONTROL, 32'h0000_0015);
    check_value("punt_control", 64'(punt_enable), 64'h15);
    for (int r = 0; r < PUNT_REASONS; r++) begin
      write_register(POLICER + 16'(2 * r), 32'hA500_0000 | 32'(r * 32'h0012_3457 + 1));
      write_register(POLICER + 16'(2 * r + 1), 32'hFFFF_0000 | 32'(16'h1111 * 16'(r + 1)));
    end
    for (int r = 0; r < PUNT_REASONS; r++) begin
      expect_register("policer", POLICER + 16'(2 * r), 32'(24'(r * 32'h0012_3457 + 1)));
      expect_register("policer", POLICER + 16'(2 * r + 1), 32'(16'h1111 * 16'(r + 1)));
      check_value("policer", 64'(policer_rate[r]), 64'(24'(r * 32'h0012_3457 + 1)));
      check_value("policer", 64'(policer_burst[r]), 64'(16'h1111 * 16'(r + 1)));
    end
    write_register(POLICER + 16'(2 * PUNT_REASONS), 32'hFFFF_FFFF);
    expect_register("policer", POLICER + 16'(2 * PUNT_REASONS), 32'd0);
    expect_register("policer", POLICER + 16'hF, 32'd0);
    check_value("policer", 64'(policer_rate[0]), 64'h1);

    // PUNT HEAD AND RELEASE
    expect_register("punt_head", PUNT_HEAD, 32'h8003_5040);
    punt_head = 32'h0001_25EE;
    expect_register("punt_head", PUNT_HEAD, 32'h0001_25EE);
    begin
      int releases_before;
      releases_before = punt_releases;
      write_register(PUNT_RELEASE, 32'd0);
      #(500);
      check_value("punt_release", 64'(punt_releases - releases_before), 64'd1);
      expect_register("punt_release", PUNT_RELEASE, 32'd0);
      #(500);
      check_value("punt_release", 64'(punt_releases - releases_before), 64'd1);
    end

    // INJECT ROOM AND DESCRIPTORS
    inject_waiting = 3'd4;
    expect_register("inject_room", INJECT_ROOM, 32'h0004_0400);
    inject_room = 11'd37;
    inject_waiting = 3'd0;
    expect_register("inject_room", INJECT_ROOM, 32'h0000_0025);
    inject_descriptors.delete();
    write_register(INJECT_DESCRIPTOR, 32'hFFFD_C5EE);
    #(500);
    check_true("inject_descriptor", inject_descriptors.size() == 1 && inject_descriptors[0] == 17'h1_C5EE,
               $sformatf("%0d descriptors written", inject_descriptors.size()));
    expect_register("inject_refused", HOST_PATH_STATUS, 32'd0);
    inject_refuse_next = 1'b1;
    write_register(INJECT_DESCRIPTOR, 32'h0000_603B);
    inject_refuse_next = 1'b0;
    // The bit shows the last descriptor's result and a read leaves it.
    expect_register("inject_refused", HOST_PATH_STATUS, 32'd4);
    expect_register("inject_refused", HOST_PATH_STATUS, 32'd4);
    write_register(INJECT_DESCRIPTOR, 32'h0000_603C);
    expect_register("inject_refused", HOST_PATH_STATUS, 32'd0);
    expect_register("inject_refused", HOST_PATH_STATUS, 32'd0);
    check_value("inject_descriptor", 64'(inject_descriptors.size()), 64'd3);
    expect_register("inject_descriptor", INJECT_DESCRIPTOR, 32'd0);

    // PUNT INTERRUPT
    // The PHY interrupts are all masked here.
    punt_available = 1'b1;
    #(300);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd1);
    write_register(PUNT_CONTROL, 32'h0000_0115);
    #(300);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd0);
    check_value("punt_interrupt", 64'(punt_enable), 64'h15);
    punt_available = 1'b0;
    #(300);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd1);
    punt_available = 1'b1;
    #(300);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd0);
    write_register(PUNT_CONTROL, 32'h0000_0015);
    #(300);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd1);
    punt_available = 1'b0;

    // BURSTS
    begin
      logic [31:0] refused_before;
      logic [31:0] refused_after;
      logic [31:0] words [];
      read_register(REFUSED_COUNT, refused_before);

      // Inject window writes, one window write per word
      write_inject_burst("burst_write", 1, 0, 1, 1);
      write_inject_burst("burst_write", 2, 0, 2, 2);
      write_inject_burst("burst_write", 3, 17, 3, 3);
      write_inject_burst("burst_write", 4, 100, 64, 64);
      write_inject_burst("burst_write", 5, 0, 381, 381);
      write_inject_burst("burst_write", 6, 643, 381, 381);
      write_inject_burst("burst_window_end", 7, 1022, 4, 2);

      // Punt window reads
      read_punt_burst("burst_read", 0, 1);
      read_punt_burst("burst_read", 0, 2);
      read_punt_burst("burst_read", 5, 3);
      read_punt_burst("burst_read", 200, 97);
      read_punt_burst("burst_read", 0, 381);
      read_punt_burst("burst_read", 131, 381);
      read_punt_burst("burst_window_end", 509, 5);
      check_value("burst_read_ahead", 64'(punt_overlaps), 64'd0);

      // Other addresses take one word
      write_register(STAGE_HIGH, 32'h1357_9BDF);
      words = new[3];
      words[0] = 32'h0BAD_CAFE;
      words[1] = 32'hDEAD_BEEF;
      words[2] = 32'h1111_2222;
      inject_indices.delete();
      burst_write(STAGE_LOW, words, status);
      expect_register("burst_other", STAGE_LOW, 32'h0BAD_CAFE);
      expect_register("burst_other", STAGE_HIGH, 32'h1357_9BDF);
      punt_reads.delete();
      burst_read(STAGE_LOW, 3, words, status);
      check_true("burst_other", words[0] == 32'h0BAD_CAFE && words[1] == 0 && words[2] == 0
                 && punt_reads.size() == 0 && inject_indices.size() == 0,
                 $sformatf("read 0x%08h 0x%08h 0x%08h", words[0], words[1], words[2]));

      read_register(REFUSED_COUNT, refused_after);
      check_value("burst_refused", 64'(refused_after), 64'(refused_before));
    end

    // FRAMES IN FLIGHT
    bank_traffic = 1'b1;
    #(20000);
    bank_traffic = 1'b0;
    #(200);
    $display("frames in flight: %0d on bank 0, %0d on bank 1", in_flight_reference[0], in_flight_reference[1]);
    expect_register("in_flight", BANK_IN_FLIGHT,
                    {16'(in_flight_reference[1]), 16'(in_flight_reference[0])});

    // COUNTERS
    // Counter 64 starts near 2^32 so that its halves must come from one value.
    // It is loaded while the scan is far from it.
    do @(negedge core_clk); while (u_counters.scan_index != 9'd160);
    u_counters.u_ram.memory[64] = {6'd0, 64'h0_FFFF_FFF0};
    counter_reference[64] = 64'h0_FFFF_FFF0;
    counter_traffic = 1'b1;
    for (int i = 0; i < 6; i++) begin
      // Reads during the traffic, bounded by the reference.
      logic [31:0] low;
      logic [31:0] high;
      longint      expected;
      read_register(COUNTER + 16'(2 * 64), low);
      expected = counter_reference[64];
      read_register(COUNTER + 16'(2 * 64 + 1), high);
      check_true("counter_read", {high, low} <= 64'(expected) && {high, low} + 64'd40 >= 64'(expected),
                 $sformatf("counter 64 read 0x%0h against 0x%0h", {high, low}, expected));
    end
    counter_traffic = 1'b0;
    #(10000);
    for (int c = 0; c < NUM_COUNTERS; c += 7)
      expect_counter(c);
    expect_counter(64);
    expect_counter(NUM_COUNTERS - 1);
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (host_path_numbers[n])
        expect_counter(p * PORT_COUNTERS + int'(host_path_numbers[n]), "host_counters");
    for (int c = CNT_INJECTED; c < NUM_COUNTERS; c++)
      expect_counter(c, "host_counters");
    begin
      bit all_counted;
      all_counted = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (host_path_numbers[n])
          all_counted &= counter_reference[p * PORT_COUNTERS + int'(host_path_numbers[n])] > 0;
      for (int c = CNT_INJECTED; c < NUM_COUNTERS; c++)
        all_counted &= counter_reference[c] > 0;
      check_true("host_counters", all_counted, "a host path counter saw no event");
    end
    expect_register("counter_read", COUNTER + 16'(2 * NUM_COUNTERS), 32'd0);
    expect_register("counter_read", COUNTER + 16'(2 * NUM_COUNTERS + 1), 32'd0);

    // MANAGEMENT CONTROL
    write_register(CONTROL, 32'h0000_A500);
    expect_register("control", CONTROL, 32'h0000_A500);
    check_value("control", 64'(phy_reset_n), 64'h5A);
    check_value("control", 64'(core_soft_reset), 64'd0);
    phy_irq_n = ~8'h81;
    #(200);
    expect_register("phy_irq", PHY_IRQ, 32'h81);
    check_value("host_irq", 64'(host_irq_n), 64'd1);
    write_register(IRQ_ENABLE, 32'h01);
    expect_register("host_irq", IRQ_ENABLE, 32'h01);
    check_value("host_irq", 64'(host_irq_n), 64'd0);
    write_register(IRQ_ENABLE, 32'h02);
    check_value("host_irq", 64'(host_irq_n), 64'd1);
    phy_irq_n = ~8'h02;
    #(200);
    check_value("host_irq", 64'(host_irq_n), 64'd0);
    phy_irq_n = '1;
    #(200);
    check_value("host_irq", 64'(host_irq_n), 64'd1);

    // PARTIAL FRAMES AND UNKNOWN COMMANDS
    begin
      logic [63:0] send;
      logic [63:0] received;
      send = {8'h02, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      spi_frame(send, 7, 55, received);
      expect_register("partial_frame", CONTROL, 32'h0000_A500);
      send = {8'h05, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      spi_frame(send, 7, 56, received);
      expect_register("partial_frame", CONTROL, 32'h0000_A500);
    end

    // MDIO
    write_register(MDIO_COMMAND, {1'b0, 1'b0, 4'd0, 5'd1, 5'd4, 16'h1234});
    do read_register(MDIO_STATUS, data); while (data[31]);
    check_value("mdio_write", 64'(u_phy_left.registers[4]), 64'h1234);
    write_register(MDIO_COMMAND, {1'b1, 1'b1, 4'd0, 5'd5, 5'd2, 16'h0000});
    do read_register(MDIO_STATUS, data); while (data[31]);
    check_value("mdio_read", 64'(data), 64'(u_phy_right.registers[2]));
    write_register(MDIO_COMMAND, {1'b0, 1'b1, 4'd0, 5'd1, 5'd4, 16'h0000});
    write_register(MDIO_COMMAND, {1'b1, 1'b0, 4'd0, 5'd5, 5'd9, 16'hBEEF});
    do read_register(MDIO_STATUS, data); while (data[31]);
    check_value("mdio_read", 64'(data), 64'h1234);
    check_value("mdio_busy", 64'(u_phy_right.writes_seen), 64'd0);
    check_value("mdio_timing", 64'(u_phy_left.timing_errors + u_phy_right.timing_errors + contention), 64'd0);
    check_value("mdio_timing", 64'(u_phy_left.reads_seen + u_phy_right.reads_seen), 64'd2);

    // CORE RESET WHILE AN ACCESS IS PENDING
    reset_during_access(AT_REQUEST, FREE_COUNT, 1'b0, 1'b0);
    reset_during_access(AT_COUNTER, COUNTER + 16'd20, 1'b0, 1'b0);
    reset_during_access(AT_ACKNOWLEDGE, FREE_COUNT, 1'b0, 1'b0);
    // A reset soon after the acknowledge races the management side's capture
    // of the read data, which must come out whole or be refused.
    for (int delay = 0; delay <= 150; delay += 10) begin
      acknowledge_delay = realtime'(delay);
      reset_during_access(AFTER_ACKNOWLEDGE, FREE_COUNT, 1'b0, 1'b0);
    end
    reset_during_access(AT_REQUEST, QUEUE_FRACTION, 1'b1, 1'b0);
    // The PLL loss is repeated so that the first status byte after the
    // relock meets the core's reset at several phases.
    repeat (6) reset_during_access(AT_REQUEST, FREE_COUNT, 1'b0, 1'b1);

    // PUNT INTERRUPT WITHOUT A CORE CLOCK
    // A stopped core holds its interrupt level, which the management side
    // must mask.
    write_register(PUNT_CONTROL, 32'h0000_0100);
    punt_available = 1'b1;
    #(300);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd0);
    pll_locked = 1'b0;
    core_clock_run = 1'b0;
    #(300);
    check_value("punt_interrupt", 64'(punt_interrupt), 64'd1);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd1);
    core_clock_run = 1'b1;
    pll_locked = 1'b1;
    wait_core_ready();
    check_value("punt_interrupt", 64'(host_irq_n), 64'd1);
    expect_register("host_path_status", HOST_PATH_STATUS, 32'd3);
    punt_available = 1'b0;

    // SOFT RESET
    write_register(BANK_CONTROL, 32'h8000_0001);
    write_register(PORT_MAC, 32'h0102_0304);
    write_register(QUEUE_FRACTION, 32'd2);
    write_register(HOST_PATH_STATUS, 32'd1);
    write_register(PUNT_CONTROL, 32'h0000_0100);
    punt_available = 1'b1;
    #(300);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd0);
    expect_register("soft_reset", FREE_COUNT, 32'hBEE);
    write_register(CONTROL, 32'h0000_0001);
    check_value("soft_reset", 64'(core_soft_reset), 64'd1);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd1);

    // Refused bursts count every word, and a read burst its read-ahead too.
    begin
      logic [31:0] refused_before;
      logic [31:0] refused_after;
      logic [31:0] words [];
      read_register(REFUSED_COUNT, refused_before);
      write_inject_burst("burst_refused", 8, 5, 3, 0);
      punt_reads.delete();
      burst_read(16'h1400 + 16'd7, 3, words, status);
      check_true("burst_refused", words[0] == 0 && words[1] == 0 && words[2] == 0 && punt_reads.size() == 0,
                 $sformatf("read 0x%08h 0x%08h 0x%08h with %0d window reads", words[0], words[1], words[2],
                           punt_reads.size()));
      read_register(REFUSED_COUNT, refused_after);
      check_value("burst_refused", 64'(refused_after), 64'(refused_before + 7));
      status_byte(status);
      check_value("burst_refused", 64'(status[6]), 64'd1);
    end
    write_register(RX_DELAY + 16'd2, 32'd10);
    settle_delay("rx_delay_core_reset", 2, 10);
    status_byte(status);
    check_value("soft_reset", 64'(status[7]), 64'd0);
    expect_register("soft_reset", QUEUE_FRACTION, 32'd0);
    write_register(CONTROL, 32'h0000_0000);
    wait_core_ready();
    expect_register("soft_reset", QUEUE_FRACTION, 32'd8);
    expect_register("soft_reset", BANK_CONTROL, 32'd0);
    expect_register("soft_reset", PORT_MAC, 32'd0);
    check_value("soft_reset", 64'(port_mac[0]), 64'd0);
    expect_register("host_path_status", HOST_PATH_STATUS, 32'd3);
    check_value("host_path_status", 64'(host_path_reset_seen), 64'd1);
    expect_register("soft_reset", PUNT_CONTROL, 32'd0);
    expect_register("soft_reset", POLICER + 16'd8, 32'd0);
    check_value("punt_interrupt", 64'(host_irq_n), 64'd1);
    punt_available = 1'b0;
    expect_counter(64);
    expect_register("rx_delay_core_reset", RX_DELAY + 16'd2, delay_word(1'b0, 10, 10));

    // CORE RESET IN THE MIDDLE OF BURSTS
    // Words after the reset are refused, so the inject ring sees exactly the
    // words before it, and the read returns zeros from the word in flight on.
    write_register(HOST_PATH_STATUS, 32'd1);
    begin
      logic [31:0] words [];
      bit          same;
      words = new[40];
      foreach (words[w]) words[w] = inject_word(9, w);
      inject_indices.delete();
      inject_data.delete();
      fork
        burst_write(16'h1800, words, status);
        begin
          wait (inject_indices.size() == 10);
          core_hold = 1'b1;
        end
      join
      same = inject_indices.size() == 10;
      foreach (inject_indices[w])
        same &= inject_indices[w] == w && inject_data[w] == inject_word(9, w);
      check_true("burst_reset", same, $sformatf("%0d window writes kept of 40", inject_indices.size()));
      core_hold = 1'b0;
      wait_core_ready();
      expect_register("burst_reset", HOST_PATH_STATUS, 32'd1);
      write_register(HOST_PATH_STATUS, 32'd1);

      punt_reads.delete();
      fork
        burst_read(16'h1400, 40, words, status);
        begin
          wait (punt_reads.size() == 10);
          core_hold = 1'b1;
        end
      join
      same = 1'b1;
      foreach (words[w])
        if (w < 9)
          same &= words[w] == punt_word(w);
        else if (w == 9)
          same &= words[w] == punt_word(w) || words[w] == 0;
        else
          same &= words[w] == 0;
      check_true("burst_reset", same && punt_reads.size() == 10,
                 $sformatf("read words 8 to 10 as 0x%08h 0x%08h 0x%08h with %0d window reads", words[8], words[9],
                           words[10], punt_reads.size()));
      core_hold = 1'b0;
      wait_core_ready();
      expect_register("burst_reset", HOST_PATH_STATUS, 32'd1);
      read_punt_burst("burst_reset", 3, 2);
    end

    // RESPONSE LATER THAN THE TURNAROUND BYTE
    // A slow core clock stretches the round trip past the turnaround byte. The
    // late read counts once, whether its handshake then completes or is
    // abandoned by a core reset.
    for (int abandon = 0; abandon < 2; abandon++) begin
      logic [31:0] refused_before;
      logic [31:0] refused_after;
      read_register(REFUSED_COUNT, refused_before);
      core_half = abandon ? 2000.0 : 400.0;
      spi_read(FREE_COUNT, data, status);
      check_value("refused_late", 64'(data), 64'd0);
      if (abandon) begin
        check_true("refused_late", u_host.handshake == 1, "the late access is no longer pending");
        core_hold = 1'b1;
        #(20000);
        core_half = CORE_PERIOD / 2;
        #(100);
        core_hold = 1'b0;
        wait_core_ready();
      end else begin
        #(20000);
        core_half = CORE_PERIOD / 2;
      end
      read_register(REFUSED_COUNT, refused_after);
      check_value("refused_late", 64'(refused_after), 64'(refused_before + 1));
      expect_register("refused_late", FREE_COUNT, 32'hBEE);
    end

    // SLOW SCK
    sck_half = 500.0;
    expect_register("slow_sck", ID, 32'h5743_5042);
    write_register(STAGE_LOW, 32'hCAFE_F00D);
    expect_register("slow_sck", STAGE_LOW, 32'hCAFE_F00D);
    sck_half = SCK_HALF;

    // BOARD RESET WITH THE CHIP SELECT LOW
    // MISO must not be driven during the management reset, and every
    // management register returns to its reset value.
    write_register(CONTROL, 32'h0000_FF00);
    write_register(IRQ_ENABLE, 32'h0000_00FF);
    spi_cs_n = 1'b0;
    cs_changed = $realtime;
    #(CS_SPACING);
    check_value("board_reset", 64'(spi_miso_oe), 64'd1);
    board_reset = 1'b1;
    #(1000);
    check_value("board_reset", 64'(spi_miso_oe), 64'd0);
    for (int p = 0; p < 8; p++)
      check_value("rx_delay_board_reset", 64'(g_delay_taps(p)), 64'd0);
    spi_cs_n = 1'b1;
    cs_changed = $realtime;
    #(1000);
    board_reset = 1'b0;
    #(200);
    expect_register("board_reset", STATUS, 32'd1);
    expect_register("board_reset", CONTROL, 32'd0);
    check_value("board_reset", 64'(phy_reset_n), 64'hFF);
    expect_register("board_reset", IRQ_ENABLE, 32'd0);
    expect_register("board_reset", REFUSED_COUNT, 32'd0);
    expect_register("board_reset", MDIO_STATUS, 32'd0);
    for (int p = 0; p < 8; p++)
      settle_delay("rx_delay_board_reset", p, DELAY_RESET);
    wait_core_ready();
    expect_register("board_reset", QUEUE_FRACTION, 32'd8);

    check_value("status_ready", 64'(false_ready), 64'd0);
    check_value("rx_delay_controls", 64'(delay_control_errors), 64'd0);
    check_value("rx_delay_cflag", 64'(delay_flag_cycles), 64'd0);

    // TIMING SUMMARY
    $display("round trip: %0.1f ns from the last address bit, %0.1f ns request to response, %0d reads",
             round_trip_pins, round_trip_handshake, round_trips);
    $display("MISO: setup %0.1f ns, hold %0.1f ns at the master", miso_setup, miso_hold);
    check_true("round_trip", round_trips > 20 && round_trip_pins < TURNAROUND,
               $sformatf("%0.1f ns over %0d reads", round_trip_pins, round_trips));
    check_true("miso_timing", miso_setup >= MISO_SETUP_MIN && miso_hold > MISO_HOLD_MIN,
               $sformatf("setup %0.1f ns, hold %0.1f ns", miso_setup, miso_hold));
    $display("MISO enable: follows the chip select within %0.1f ns", enable_delay);
    check_true("miso_enable", enable_errors == 0 && enable_delay <= MISO_ENABLE,
               $sformatf("%0d enable errors, delay %0.1f ns", enable_errors, enable_delay));

    exit_status = checks_end(int'(ram_check_pkg::collisions));
    if (exit_status != 0) $fatal(1, "host bus checks failed");
    $finish;
  end

  initial begin
    #60ms;
    $fatal(1, "time-out");
  end

endmodule
