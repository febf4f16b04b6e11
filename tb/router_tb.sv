// Top-level testbench of router_top: plays a stimulus file at the pins and writes a trace.
`timescale 1ps/1fs
module router_tb;

  import trace_pkg::*;
  import stimulus_pkg::*;
  import ram_check_pkg::*;
  import ecp5_sim_pkg::*;

  localparam realtime OSCILLATOR_HALF = 20_000.0;          // 25 MHz
  localparam realtime FIRST_RESET     = 1_000_000.0;       // board reset low from time zero
  localparam realtime DRAIN_IDLE      = 20_000_000.0;      // no transmit activity for 20 us
  localparam realtime DRAIN_POLL      = 1_000_000.0;
  localparam realtime READY_LIMIT     = 2_000_000_000.0;   // waitready gives up after 2 ms
  localparam realtime BANK_LIMIT      = 5_000_000_000.0;   // waitbank gives up after 5 ms
  localparam realtime TIMEOUT_MARGIN  = 3_000_000_000.0;
  localparam realtime HOST_OP_TIME    = 30_000_000.0;      // allowance per host operation
  localparam logic [15:0] STATUS_ADDRESS       = 16'h0001;
  localparam logic [15:0] BANK_IN_FLIGHT_ADDRESS = 16'h1005;
  localparam logic [15:0] COUNTER_LOW_ADDRESS  = 16'h4000;
  localparam logic [15:0] RX_DELAY_ADDRESS     = 16'h0020;
  localparam realtime DELAY_LIMIT = 400_000_000.0;        // waitdelay gives up after 400 us
  localparam logic [15:0] HOST_PATH_STATUS_ADDRESS  = 16'h1021;
  localparam logic [15:0] PUNT_HEAD_ADDRESS         = 16'h1022;
  localparam logic [15:0] PUNT_RELEASE_ADDRESS      = 16'h1023;
  localparam logic [15:0] INJECT_DESCRIPTOR_ADDRESS = 16'h1025;
  localparam logic [15:0] PUNT_WINDOW_ADDRESS       = 16'h1400;
  localparam logic [15:0] INJECT_WINDOW_ADDRESS     = 16'h1800;
  localparam realtime CONTROLPLANE_TIME = 100_000_000_000.0; // time-out allowance of the control plane
  localparam realtime EXACT_GUARD       = 5_000_000_000.0;   // no control plane access this close to an exact one
  localparam realtime POLL_STEP         = 1_000_000.0;

  // PINS
  logic           clk_25m;
  logic           board_reset_n = 1'b0;
  wire            spi_sck;
  wire            spi_cs_n;
  wire            spi_mosi;
  wire            spi_miso;
  wire            host_irq_n;
  wire [7:0]      rgmii_rxc;
  wire [7:0]      rgmii_rx_ctl;
  wire [7:0][3:0] rgmii_rxd;
  wire [7:0]      rgmii_txc;
  wire [7:0]      rgmii_tx_ctl;
  wire [7:0][3:0] rgmii_txd;
  wire [7:0]      phy_reset_n;
  logic [7:0]     phy_irq_n     = 8'hff;
  wire [1:0]      mdc;
  tri1 [1:0]      mdio;

  router_top dut (
    .clk_25m       (clk_25m),
    .board_reset_n (board_reset_n),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .host_irq_n    (host_irq_n),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .phy_reset_n   (phy_reset_n),
    .phy_irq_n     (phy_irq_n),
    .mdc           (mdc),
    .mdio          (mdio)
  );

  initial begin
    clk_25m = 1'b0;
    forever #(OSCILLATOR_HALF) clk_25m = !clk_25m;
  end

  // MODELS
  for (genvar p = 0; p < 8; p++) begin : port
    rgmii_phy_model #(.PORT(p)) phy (
      .rxc    (rgmii_rxc[p]),
      .rxd    (rgmii_rxd[p]),
      .rx_ctl (rgmii_rx_ctl[p])
    );
    rgmii_tx_monitor #(.PORT(p)) monitor (
      .txc           (rgmii_txc[p]),
      .txd           (rgmii_txd[p]),
      .tx_ctl        (rgmii_tx_ctl[p]),
      .board_reset_n (board_reset_n)
    );
  end

  for (genvar s = 0; s < 2; s++) begin : side
    mdio_phy_model #(.SIDE(s)) management (
      .mdc  (mdc[s]),
      .mdio (mdio[s])
    );
  end

  spi_host_model spi (
    .clk_25m (clk_25m),
    .sck     (spi_sck),
    .cs_n    (spi_cs_n),
    .mosi    (spi_mosi),
    .miso    (spi_miso)
  );

  // RUN STATE
  byte unsigned punt_data   [2048];
  byte unsigned inject_data [2048];
  int           inject_length;
  bit      drained   = 1'b0;
  bit      host_done = 1'b0;
  bit      host_timed_done = 1'b0;   // every host line before the end has run
  bit      core_seen_ready = 1'b0;
  bit      controlplane_finish = 1'b0;
  bit      controlplane_done   = 1'b0;
  realtime exact_next = 0.0;         // chip select of the next exact access, 0 for none
  bit      finishing = 1'b0;
  realtime timeout;
  realtime bank_limit = BANK_LIMIT;

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic finish_run();
    int good;
    int bad;
    if (finishing) return;
    finishing = 1'b1;
    trace_line($sformatf("collisions %0d", collisions));
    if (collisions != 0) trace_error($sformatf("%0d block RAM read and write collisions", collisions));
    trace_line($sformatf("done %0d", trace_stamp($realtime)));
    trace_close();
    good = 0;
    bad  = 0;
    for (int p = 0; p < 8; p++) begin
      good += trace_tx_good[p];
      bad  += trace_tx_bad[p];
    end
    $display("router_tb: %0d frames received by the design, %0d sent with a good FCS, %0d with a bad FCS",
             trace_rx_frames, good, bad);
    foreach (trace_closing[i])
      $display("%s", trace_closing[i]);
    if (trace_errors != 0)
      $fatal(1, "router_tb: %0d testbench errors, see the error lines of the trace", trace_errors);
    $display("router_tb: finished without testbench errors at %0.3f us", ($realtime - trace_origin) / 1.0e6);
    $finish;
  endtask

  // Index of the earliest event after the one taken last, in time order.
  function automatic int next_event(input bit pll, input int last);
    int  best;
    real at;
    real last_at;
    best    = -1;
    last_at = -1.0;
    if (last >= 0) last_at = pll ? stim_pll_at[last] : stim_reset_at[last];
    for (int i = 0; i < (pll ? pll_count() : reset_count()); i++) begin
      at = pll ? stim_pll_at[i] : stim_reset_at[i];
      if (at < last_at || (at == last_at && i <= last)) continue;
      if (best < 0 || at < (pll ? stim_pll_at[best] : stim_reset_at[best])) best = i;
    end
    return best;
  endfunction

  // BOARD RESET AND PLL
  task automatic board_resets();
    int event_index;
    wait_until(FIRST_RESET);
    board_reset_n = 1'b1;
    event_index = next_event(1'b0, -1);
    while (event_index >= 0) begin
      wait_until(trace_origin + stim_reset_at[event_index] * 1000.0);
      board_reset_n = 1'b0;
      #(stim_reset_length[event_index] * 1000.0);
      board_reset_n = 1'b1;
      event_index = next_event(1'b0, event_index);
    end
  endtask

  task automatic pll_unlocks();
    int event_index;
    event_index = next_event(1'b1, -1);
    while (event_index >= 0) begin
      wait_until(trace_origin + stim_pll_at[event_index] * 1000.0);
      pll_request_unlock(stim_pll_length[event_index] * 1000.0);
      event_index = next_event(1'b1, event_index);
    end
  endtask

  // SPI BUS
  // Host lines and the control plane take turns. A host line that is due
  // takes the bus back before the control plane can, because it asks again
  // without waiting once the previous line ends.
  bit spi_busy  = 1'b0;
  bit host_want = 1'b0;

  task automatic bus_take();
    while (spi_busy) @(spi_busy);
    spi_busy = 1'b1;
  endtask

  task automatic bus_give();
    spi_busy = 1'b0;
  endtask

  // HOST OPERATIONS
  // The host line of a waitready spans every poll.
  task automatic wait_ready(input int line, output realtime first_rise);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     start;
    start = $realtime;
    spi.read_register(STATUS_ADDRESS, value, status);
    first_rise = spi.first_rise;
    while (value[1] !== 1'b1) begin
      if ($realtime - start > READY_LIMIT) begin
        trace_error($sformatf("waitready of stimulus line %0d: core not ready after %0.0f us",
                              line, READY_LIMIT / 1.0e6));
        break;
      end
      spi.read_register(STATUS_ADDRESS, value, status);
    end
    if (value[1] === 1'b1) core_seen_ready = 1'b1;
  endtask

  // Like waitready, the host line of a waitbank spans every poll, and the
  // polls give no read lines.
  task automatic wait_bank(input int line, input int bank, output realtime first_rise);
    logic [31:0] value;
    logic [15:0] count;
    logic [7:0]  status;
    realtime     start;
    start = $realtime;
    spi.read_register(BANK_IN_FLIGHT_ADDRESS, value, status);
    first_rise = spi.first_rise;
    count = bank == 0 ? value[15:0] : value[31:16];
    while (count !== 16'd0) begin
      if ($realtime - start > bank_limit) begin
        trace_error($sformatf("waitbank of stimulus line %0d: bank %0d still has %0d frames in flight after %0.0f us",
                              line, bank, count, bank_limit / 1.0e6));
        break;
      end
      spi.read_register(BANK_IN_FLIGHT_ADDRESS, value, status);
      count = bank == 0 ? value[15:0] : value[31:16];
    end
  endtask

  // RECEIVE DELAY SWEEP
  // The host writes each RX_DELAY setting of a sweep, sends frames and
  // reads the capture counts. rxcentre takes the longest run of settings in
  // which the counts did not move and sets its middle. A frame captured
  // wrong can also end as a PHY error or a runt, so those two count too.
  longint capture_count [8][5];

  initial
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 5; k++) capture_count[p][k] = 0;
  // One entry for each RX_DELAY write: port, taps and the port's capture
  // sum before it. Flat queues, because Icarus has no arrays of queues.
  int     sweep_port    [$];
  int     sweep_setting [$];
  longint sweep_base    [$];

  function automatic longint capture_sum(input int rx_port);
    return capture_count[rx_port][0] + capture_count[rx_port][1] + capture_count[rx_port][2] +
           capture_count[rx_port][3] + capture_count[rx_port][4];
  endfunction

  // RX_FCS, RX_PHY_ERROR, RX_RUNT, RX_PREAMBLE_ERROR and RX_SFD_ERROR
  function automatic void note_counter(input int number, input longint value);
    if (number >= 256) return;
    case (number % 32)
      2:  capture_count[number / 32][0] = value;
      3:  capture_count[number / 32][1] = value;
      4:  capture_count[number / 32][2] = value;
      29: capture_count[number / 32][3] = value;
      30: capture_count[number / 32][4] = value;
      default: ;
    endcase
  endfunction

  task automatic wait_delay(input int line, input int rx_port, output realtime first_rise);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     start;
    start = $realtime;
    spi.read_register(RX_DELAY_ADDRESS + 16'(rx_port), value, status);
    first_rise = spi.first_rise;
    while (value[31] !== 1'b0 || value[14:8] !== value[6:0]) begin
      if ($realtime - start > DELAY_LIMIT) begin
        trace_error($sformatf("waitdelay of stimulus line %0d: RX_DELAY %0d reads 0x%08x after %0.0f us",
                              line, rx_port, value, DELAY_LIMIT / 1.0e6));
        break;
      end
      spi.read_register(RX_DELAY_ADDRESS + 16'(rx_port), value, status);
    end
  endtask

  task automatic centre_delay(input int line, input int rx_port, input int low, input int high,
                              output realtime first_rise);
    logic [7:0] status;
    realtime    ignored;
    longint     lost;
    int         settings [$];
    longint     bases    [$];
    int         run_first, run_length, best_first, best_length, centre;
    string      table_text;

    // This port's entries, taken off the queues
    for (int i = 0; i < sweep_port.size(); i++)
      if (sweep_port[i] == rx_port) begin
        settings.push_back(sweep_setting[i]);
        bases.push_back(sweep_base[i]);
        sweep_port.delete(i);
        sweep_setting.delete(i);
        sweep_base.delete(i);
        i--;
      end
    bases.push_back(capture_sum(rx_port));

    // Longest run without a loss
    run_first   = -1;
    run_length  = 0;
    best_first  = -1;
    best_length = 0;
    table_text  = "";
    for (int i = 0; i < settings.size(); i++) begin
      lost = bases[i + 1] - bases[i];
      table_text = {table_text, $sformatf(" %0d:%0d", settings[i], lost)};
      if (lost == 0) begin
        if (run_length == 0) run_first = i;
        run_length++;
        if (run_length > best_length) begin
          best_first  = run_first;
          best_length = run_length;
        end
      end else begin
        run_length = 0;
      end
    end
    $display("router_tb: port %0d sweep, taps:losses%s", rx_port, table_text);
    if (best_length == 0) begin
      trace_error($sformatf("rxcentre of stimulus line %0d: no setting of port %0d received without loss", line, rx_port));
      centre = low;
    end else begin
      centre = (settings[best_first] + settings[best_first + best_length - 1]) / 2;
      $display("router_tb: port %0d clean from %0d to %0d taps, centre %0d", rx_port,
               settings[best_first], settings[best_first + best_length - 1], centre);
      if (centre < low || centre > high)
        trace_error($sformatf("rxcentre of stimulus line %0d: port %0d centred at %0d taps, expected %0d to %0d",
                              line, rx_port, centre, low, high));
    end
    spi.write_register(RX_DELAY_ADDRESS + 16'(rx_port), 32'(centre), status);
    first_rise = spi.first_rise;
    wait_delay(line, rx_port, ignored);
  endtask

  task automatic host_operations();
    logic [31:0] value;
    logic [31:0] high;
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] expected;
    realtime     first_rise;
    for (int i = 0; i < host_count(); i++) begin
      if (host_final[i]) begin
        host_timed_done = 1'b1;
        wait (drained);
      end
      exact_next = 0.0;
      for (int k = i; k < host_count(); k++)
        if (host_exact[k]) begin
          exact_next = trace_origin + host_at[k] * 1000.0;
          break;
        end
      if (host_exact[i] && $realtime > trace_origin + host_at[i] * 1000.0)
        trace_error($sformatf("stimulus line %0d: the host is still busy at %0.3f ns, where the access is placed",
                              host_line[i], host_at[i]));
      wait_until(trace_origin + host_at[i] * 1000.0);
      host_want = 1'b1;
      bus_take();
      address = 16'(host_address[i]);
      expected = 32'(host_value[i]);
      case (host_kind[i])
        HOST_WRITE: begin
          spi.write_register(address, expected, status, host_exact[i]);
          first_rise = spi.first_rise;
          if (address >= RX_DELAY_ADDRESS && address < RX_DELAY_ADDRESS + 16'd8) begin
            sweep_port.push_back(int'(address[2:0]));
            sweep_setting.push_back(int'(expected[6:0]));
            sweep_base.push_back(capture_sum(int'(address[2:0])));
          end
        end
        HOST_READ: begin
          spi.read_register(address, value, status, host_exact[i]);
          first_rise = spi.first_rise;
          trace_line($sformatf("read 0x%04x 0x%08x", address, value));
          if (!host_any[i] && value !== expected)
            trace_error($sformatf("read 0x%04x returned 0x%08x, stimulus line %0d expects 0x%08x",
                                  address, value, host_line[i], expected));
        end
        HOST_WAITREADY:
          wait_ready(host_line[i], first_rise);
        HOST_WAITBANK:
          wait_bank(host_line[i], host_address[i], first_rise);
        HOST_COUNTER: begin
          spi.read_register(COUNTER_LOW_ADDRESS + 16'(2 * host_address[i]), value, status);
          first_rise = spi.first_rise;
          spi.read_register(COUNTER_LOW_ADDRESS + 16'(2 * host_address[i] + 1), high, status);
          trace_line($sformatf("counter %0d %0d", host_address[i], {high, value}));
          note_counter(host_address[i], longint'({high, value}));
        end
        HOST_WAITDELAY:
          wait_delay(host_line[i], host_address[i], first_rise);
        HOST_RXCENTRE:
          centre_delay(host_line[i], host_address[i], int'(host_value[i] & 127), int'(host_value[i] >> 8),
                       first_rise);
        HOST_INJECT: begin
          inject_length = hex_to_bytes(host_bytes[i]);
          for (int k = 0; k < inject_length; k++) inject_data[k] = hex_data[k];
          inject_frame(host_address[i], int'(host_value[i]), first_rise);
        end
        default: ;
      endcase
      trace_line($sformatf("host %0d %0d %0d", i, trace_stamp(first_rise), trace_stamp(spi.last_rise)));
      bus_give();
      host_want = 1'b0;
    end
    exact_next      = 0.0;
    host_timed_done = 1'b1;
    host_done       = 1'b1;
  endtask

  // FRAME SUMS
  function automatic logic [31:0] crc32(input int length);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int k = 0; k < length; k++) begin
      crc = crc ^ 32'(punt_data[k]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Ones' complement sum of inject_data[first +: length], folded
  function automatic logic [15:0] ones_sum(input int first, input int length);
    logic [31:0] sum;
    sum = 0;
    for (int k = 0; k < length; k += 2)
      sum += {16'h0, inject_data[first + k], k + 1 < length ? inject_data[first + k + 1] : 8'h00};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  // INJECT
  // The frame is inject_data[0 +: inject_length], without FCS. STATUS is read
  // before and after, so that a refusal of any word by a core reset shows
  // and an older one does not.

  task automatic inject_frame(input int egress, input int high_class, output realtime first_rise);
    logic [31:0] value;
    logic [31:0] path_status;
    logic [7:0]  status;
    int          words;
    bit          refused;
    string       verdict;
    realtime     written;
    spi.read_register(STATUS_ADDRESS, value, status);
    first_rise = spi.first_rise;

    words = (inject_length + 3) / 4;
    for (int k = 0; k < words; k++)
      spi.burst_words[k] = {inject_data[4*k],
                            4*k + 1 < inject_length ? inject_data[4*k + 1] : 8'h00,
                            4*k + 2 < inject_length ? inject_data[4*k + 2] : 8'h00,
                            4*k + 3 < inject_length ? inject_data[4*k + 3] : 8'h00};
    spi.write_burst(INJECT_WINDOW_ADDRESS, words, status);

    spi.write_register(INJECT_DESCRIPTOR_ADDRESS,
                       {15'h0, high_class[0], 1'b0, egress[2:0], 1'b0, inject_length[10:0]}, status);
    written = spi.last_rise;
    spi.read_register(HOST_PATH_STATUS_ADDRESS, path_status, status);
    spi.read_register(STATUS_ADDRESS, value, status);
    refused = path_status[2] === 1'b1 || value[2] === 1'b1;
    verdict = "accepted";
    if (refused) verdict = "refused";

    trace_part($sformatf("inject %0d %0d %0d %s ", egress, high_class, trace_stamp(written), verdict));
    for (int k = 0; k < inject_length; k++) trace_byte(inject_data[k]);
    trace_part("\n");
  endtask

  // CONTROL PLANE
  function automatic bit router_owns(input logic [31:0] address);
    foreach (router_address[k])
      if (router_address[k] == address) return 1'b1;
    return 1'b0;
  endfunction

  // The answer to an ARP request or an echo request for a router address
  // goes into inject_data. Returns its length, or 0 for none.
  function automatic int build_answer(input int ingress, input int length);
    logic [31:0] target;
    logic [15:0] sum;
    int          header;
    int          total;
    int          message;
    for (int k = 0; k < 60; k++) inject_data[k] = 8'h00;

    // ARP request
    if (length >= 64 && punt_data[12] == 8'h08 && punt_data[13] == 8'h06 &&
        {punt_data[14], punt_data[15], punt_data[16], punt_data[17]} == 32'h0001_0800 &&
        {punt_data[18], punt_data[19], punt_data[20], punt_data[21]} == 32'h0604_0001) begin
      target = {punt_data[38], punt_data[39], punt_data[40], punt_data[41]};
      if (!router_owns(target)) return 0;
      for (int k = 0; k < 6; k++) begin
        inject_data[k]      = punt_data[6 + k];
        inject_data[6 + k]  = stim_port_mac[ingress][47 - 8*k -: 8];
        inject_data[22 + k] = stim_port_mac[ingress][47 - 8*k -: 8];
        inject_data[32 + k] = punt_data[22 + k];
      end
      for (int k = 12; k < 21; k++) inject_data[k] = punt_data[k];
      inject_data[21] = 8'h02;
      for (int k = 0; k < 4; k++) begin
        inject_data[28 + k] = punt_data[38 + k];
        inject_data[38 + k] = punt_data[28 + k];
      end
      return 60;
    end

    // ICMP echo request
    if (length < 64 || punt_data[12] != 8'h08 || punt_data[13] != 8'h00 || punt_data[14][7:4] != 4'd4 ||
        punt_data[23] != 8'd1)
      return 0;
    header = 4 * int'(punt_data[14][3:0]);
    total  = int'({punt_data[16], punt_data[17]});
    target = {punt_data[30], punt_data[31], punt_data[32], punt_data[33]};
    if (header < 20 || total < header + 8 || 14 + total > length - 4 || !router_owns(target)) return 0;
    if (punt_data[14 + header] != 8'd8 || punt_data[15 + header] != 8'd0) return 0;
    message = total - header;
    for (int k = 0; k < 6; k++) begin
      inject_data[k]     = punt_data[6 + k];
      inject_data[6 + k] = stim_port_mac[ingress][47 - 8*k -: 8];
    end
    inject_data[12] = 8'h08;
    inject_data[13] = 8'h00;
    inject_data[14] = 8'h45;
    inject_data[15] = punt_data[15];
    {inject_data[16], inject_data[17]} = 16'(20 + message);
    inject_data[18] = punt_data[18];
    inject_data[19] = punt_data[19];
    inject_data[22] = 8'd64;
    inject_data[23] = 8'd1;
    for (int k = 0; k < 4; k++) begin
      inject_data[26 + k] = punt_data[30 + k];
      inject_data[30 + k] = punt_data[26 + k];
    end
    sum = ones_sum(14, 20);
    {inject_data[24], inject_data[25]} = ~sum;
    for (int k = 0; k < message; k++) inject_data[34 + k] = punt_data[14 + header + k];
    inject_data[34] = 8'd0;
    inject_data[36] = 8'h00;
    inject_data[37] = 8'h00;
    sum = ones_sum(34, message);
    {inject_data[36], inject_data[37]} = ~sum;
    return 34 + message < 60 ? 60 : 34 + message;
  endfunction

  // One poll of HOST_PATH_STATUS and, when a frame is visible, its read,
  // release and answer. A read cut short by a core reset is dropped and the
  // frame read again, since only a release takes it out of the ring.
  task automatic punt_once(output bit visible);
    logic [31:0] value;
    logic [31:0] head;
    logic [7:0]  status;
    realtime     seen;
    int          length;
    int          ingress;
    int          reason;
    int          words;
    logic [31:0] check;
    spi.read_register(HOST_PATH_STATUS_ADDRESS, value, status);
    visible = value[1] === 1'b1;
    if (!visible) return;

    spi.read_register(PUNT_HEAD_ADDRESS, head, status);
    seen    = spi.first_rise;
    length  = int'(head[10:0]);
    ingress = int'(head[14:12]);
    reason  = int'(head[18:16]);
    // A frame leaves the ring only by a release or a core reset, and a core
    // reset between the two reads refuses the second.
    if (head[31] !== 1'b1) begin
      spi.read_register(STATUS_ADDRESS, value, status);
      if (value[2] !== 1'b1)
        trace_error($sformatf("HOST_PATH_STATUS shows a punted frame but PUNT_HEAD reads 0x%08x", head));
      visible = 1'b0;
      return;
    end
    if (length < 64 || length > 1522) begin
      trace_error($sformatf("PUNT_HEAD 0x%08x gives a length outside 64 to 1522 bytes", head));
      visible = 1'b0;
      return;
    end

    // Four words past the frame reach the ring line after it
    words = (length + 3) / 4 + 4;
    spi.read_burst(PUNT_WINDOW_ADDRESS, words, status);
    spi.read_register(STATUS_ADDRESS, value, status);
    if (value[2] === 1'b1) begin
      $display("router_tb: a punt window read was refused at %0.3f ns, the frame is read again",
               ($realtime - trace_origin) / 1000.0);
      return;
    end
    for (int k = 0; k < 4 * words; k++) punt_data[k] = spi.burst_words[k / 4][31 - 8 * (k % 4) -: 8];
    for (int k = length; k < 4 * words; k++)
      if (punt_data[k] != 8'h00) begin
        trace_error($sformatf("PUNT_WINDOW byte %0d past the %0d-byte frame reads 0x%02x", k, length, punt_data[k]));
        break;
      end
    check = crc32(length - 4);
    if ({punt_data[length - 1], punt_data[length - 2], punt_data[length - 3], punt_data[length - 4]} != check)
      trace_error($sformatf("punted frame of %0d bytes from port %0d has a bad FCS", length, ingress));

    trace_part($sformatf("punt %0d %0d %0d ", ingress, reason, trace_stamp(seen)));
    for (int k = 0; k < length; k++) trace_byte(punt_data[k]);
    trace_part("\n");
    spi.write_register(PUNT_RELEASE_ADDRESS, 32'h0, status);

    if (stim_answer) begin
      inject_length = build_answer(ingress, length);
      if (inject_length > 0) inject_frame(ingress, 0, seen);
    end
  endtask

  // From the first time the core is seen ready until the end of the run,
  // with the ring read empty at the end.
  task automatic control_plane();
    realtime next_poll;
    bit      visible;
    bit      have_waitready;
    have_waitready = 1'b0;
    for (int i = 0; i < host_count(); i++)
      if (host_kind[i] == HOST_WAITREADY) have_waitready = 1'b1;
    if (have_waitready) wait (core_seen_ready);
    next_poll = $realtime;
    forever begin
      while ($realtime < next_poll && !controlplane_finish)
        #(next_poll - $realtime < POLL_STEP ? next_poll - $realtime : POLL_STEP);
      while (host_want || spi_busy || (exact_next > 0.0 && exact_next - $realtime < EXACT_GUARD))
        #(POLL_STEP);
      next_poll = $realtime + stim_poll_ns * 1000.0;
      bus_take();
      punt_once(visible);
      bus_give();
      if (visible) next_poll = $realtime;
      else if (controlplane_finish) break;
    end
    controlplane_done = 1'b1;
  endtask

  // UNKNOWN OUTPUTS
  // From 20 us after a board reset ends, no control output may be unknown.
  // Each group is reported once.
  localparam realtime SETTLE = 20_000_000.0;
  localparam realtime OUTPUT_POLL = 1_000_000.0;

  task automatic watch_outputs();
    realtime released;
    bit      reported [5];
    released = FIRST_RESET;
    for (int i = 0; i < 5; i++) reported[i] = 1'b0;
    wait_until(FIRST_RESET + SETTLE);
    forever begin
      if (board_reset_n !== 1'b1) begin
        wait (board_reset_n === 1'b1);
        released = $realtime;
      end
      if ($realtime - released >= SETTLE) begin
        if (!reported[0] && $isunknown(rgmii_txc))    begin reported[0] = 1'b1; trace_error("rgmii_txc unknown after reset"); end
        if (!reported[1] && $isunknown(rgmii_tx_ctl)) begin reported[1] = 1'b1; trace_error("rgmii_tx_ctl unknown after reset"); end
        if (!reported[2] && $isunknown(phy_reset_n))  begin reported[2] = 1'b1; trace_error("phy_reset_n unknown after reset"); end
        if (!reported[3] && $isunknown(mdc))          begin reported[3] = 1'b1; trace_error("mdc unknown after reset"); end
        if (!reported[4] && $isunknown(host_irq_n))   begin reported[4] = 1'b1; trace_error("host_irq_n unknown after reset"); end
      end
      #(OUTPUT_POLL);
    end
  endtask

  // END OF RUN
  task automatic wait_idle();
    bit idle;
    forever begin
      idle = $realtime - trace_tx_last >= DRAIN_IDLE;
      for (int p = 0; p < 8; p++) if (trace_tx_busy[p]) idle = 1'b0;
      if (idle) break;
      #(DRAIN_POLL);
    end
  endtask

  // The control plane empties the ring once the ports are quiet, and its
  // answers must leave before the final reads.
  task automatic end_of_run();
    wait_until(trace_origin + stim_end_at * 1000.0);
    for (int p = 0; p < 8; p++) wait (stim_port_done[p]);
    wait (host_timed_done);
    wait_idle();
    if (stim_controlplane) begin
      controlplane_finish = 1'b1;
      wait (controlplane_done);
      wait_idle();
    end
    drained = 1'b1;
    wait (host_done);
    finish_run();
  endtask

  initial begin
    string stimulus_file;
    string trace_file;
    real   timeout_us;
    real   limit_us;
    if (!$value$plusargs("stim=%s", stimulus_file)) $fatal(1, "router_tb: +stim=FILE is required");
    if (!$value$plusargs("trace=%s", trace_file))   $fatal(1, "router_tb: +trace=FILE is required");
    trace_open(trace_file);
    trace_origin = FIRST_RESET;
    stim_load(stimulus_file);
    if (trace_errors != 0) begin
      $display("router_tb: the stimulus file %s was rejected", stimulus_file);
      finish_run();
    end
    $display("router_tb: case %s seed %0d, end at %0.3f us", stim_case_name, stim_seed, stim_end_at / 1000.0);

    timeout = trace_origin + TIMEOUT_MARGIN + HOST_OP_TIME * host_count() +
              1000.0 * (stim_end_at > stim_last_busy ? stim_end_at : stim_last_busy);
    if ($value$plusargs("waitbank_limit_us=%f", limit_us)) bank_limit = limit_us * 1.0e6;
    for (int i = 0; i < host_count(); i++) begin
      if (host_kind[i] == HOST_WAITREADY) timeout += READY_LIMIT;
      if (host_kind[i] == HOST_WAITBANK) timeout += bank_limit;
      if (host_kind[i] == HOST_WAITDELAY || host_kind[i] == HOST_RXCENTRE) timeout += DELAY_LIMIT;
    end
    if (stim_controlplane) timeout += CONTROLPLANE_TIME;
    if ($value$plusargs("timeout_us=%f", timeout_us)) timeout = trace_origin + timeout_us * 1.0e6;

    fork
      board_resets();
      pll_unlocks();
      host_operations();
      if (stim_controlplane) control_plane();
      end_of_run();
      watch_outputs();
      begin
        wait_until(timeout);
        trace_error("timeout");
        finish_run();
      end
    join_none
  end

endmodule
