// Core register file, table loading and the core side of the host handshake.
module core_registers
  import router_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset,
  input  logic                               host_request,       // asynchronous
  input  logic                               host_write,         // stable while host_request is high
  input  logic [15:0]                        host_address,
  input  logic [31:0]                        host_write_data,
  output logic                               host_acknowledge,
  output logic [31:0]                        host_read_data,
  output logic                               core_ready,
  input  logic                               free_ready_all,
  input  logic [CHUNK_W-1:0]                 free_count,
  input  logic [CHUNK_W-1:0]                 reserved_count,
  input  logic [NUM_PORTS-1:0]               clock_lost,
  output logic                               counter_read_request,
  output logic [COUNTER_INDEX_W-1:0]         counter_read_index,
  input  logic                               counter_read_valid,
  input  logic [63:0]                        counter_read_value,
  input  logic                               counters_ready,
  output logic [3:0]                         queue_fraction,
  output logic                               active_bank,
  output logic                               table_valid,
  output logic [1:0][ENDPOINT_W:0]           endpoint_count,     // per bank
  input  logic [NUM_PORTS-1:0]               bank_acquire,       // per engine
  input  logic [NUM_PORTS-1:0]               bank_acquire_bank,
  input  logic [2*NUM_PORTS-1:0]             bank_release,       // engines, then egress ports
  input  logic [2*NUM_PORTS-1:0]             bank_release_bank,
  output logic                               table_write_valid,
  output logic [1:0]                         table_select,
  output logic                               table_bank,
  output logic [ENDPOINT_W-1:0]              table_index,
  output logic [63:0]                        table_data,
  output logic [NUM_PORTS-1:0]               port_receive_reset,
  output logic                               ecc_inject_armed,
  output logic                               ecc_inject_double,
  output logic [PORT_W-1:0]                  ecc_inject_port,
  output logic [7:0]                         ecc_inject_first,
  output logic [7:0]                         ecc_inject_second,
  input  logic                               ecc_inject_used,
  output logic [NUM_PORTS-1:0][47:0]         port_mac,
  output logic [PUNT_REASONS-1:0]            punt_enable,
  output logic [PUNT_REASONS-1:0][23:0]      policer_rate,
  output logic [PUNT_REASONS-1:0][15:0]      policer_burst,
  output logic                               punt_window_read,
  output logic [8:0]                         punt_window_index,
  input  logic                               punt_window_valid,
  input  logic [31:0]                        punt_window_data,
  output logic                               punt_release,
  input  logic [31:0]                        punt_head,
  input  logic                               punt_available,
  output logic                               punt_interrupt,     // to the management domain
  output logic                               inject_window_write,
  output logic [9:0]                         inject_window_index,
  output logic [31:0]                        inject_window_data,
  output logic                               inject_descriptor_write,
  output logic [16:0]                        inject_descriptor,
  input  logic                               inject_refused,
  input  logic [10:0]                        inject_room,
  input  logic [2:0]                         inject_waiting,
  output logic                               host_path_reset_seen
);

  localparam logic [15:0] ADDRESS_CORE_STATUS      = 16'h1000;
  localparam logic [15:0] ADDRESS_FREE_COUNT       = 16'h1001;
  localparam logic [15:0] ADDRESS_RESERVED_COUNT   = 16'h1002;
  localparam logic [15:0] ADDRESS_QUEUE_FRACTION   = 16'h1003;
  localparam logic [15:0] ADDRESS_BANK_CONTROL     = 16'h1004;
  localparam logic [15:0] ADDRESS_BANK_IN_FLIGHT   = 16'h1005;
  localparam logic [15:0] ADDRESS_ENDPOINT_COUNT_0 = 16'h1006;
  localparam logic [15:0] ADDRESS_ENDPOINT_COUNT_1 = 16'h1007;
  localparam logic [15:0] ADDRESS_STAGE_LOW        = 16'h1008;
  localparam logic [15:0] ADDRESS_STAGE_HIGH       = 16'h1009;
  localparam logic [15:0] ADDRESS_TABLE_WRITE      = 16'h100A;
  localparam logic [15:0] ADDRESS_PORT_CONTROL     = 16'h100B;
  localparam logic [15:0] ADDRESS_ECC_INJECT       = 16'h100C;
  localparam logic [15:0] ADDRESS_PUNT_CONTROL     = 16'h1020;
  localparam logic [15:0] ADDRESS_HOST_PATH_STATUS = 16'h1021;
  localparam logic [15:0] ADDRESS_PUNT_HEAD        = 16'h1022;
  localparam logic [15:0] ADDRESS_PUNT_RELEASE     = 16'h1023;
  localparam logic [15:0] ADDRESS_INJECT_ROOM      = 16'h1024;
  localparam logic [15:0] ADDRESS_INJECT_DESCRIPTOR = 16'h1025;
  localparam logic [11:0] PAGE_PORT_MAC            = 12'h101;    // 0x1010 to 0x101F
  localparam logic [11:0] PAGE_POLICER             = 12'h103;    // 0x1030 to 0x1039 used
  localparam logic [6:0]  PAGE_PUNT_WINDOW         = 7'b0001_010;  // 0x1400 to 0x15FF
  localparam logic [5:0]  PAGE_INJECT_WINDOW       = 6'b0001_10;   // 0x1800 to 0x1BFF
  localparam logic [5:0]  PAGE_COUNTER             = 6'b0100_00; // 0x4000 to 0x43FF

  // READY
  logic mac_clearing;

  always_ff @(posedge clock)
    if (reset) core_ready <= 1'b0;
    else       core_ready <= free_ready_all && counters_ready && !mac_clearing;

  // REQUEST SYNCHRONIZER
  // Held in the core reset, so a request that was pending when the core went
  // down is never seen after the release.
  logic request;

  sync_bit u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (host_request),
    .data_out (request)
  );

  // ACCESS
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_COUNTER,
    ACCESS_WINDOW,      // waiting for the punt ring
    ACCESS_ANSWER,
    ACCESS_HOLD
  } access_t;

  access_t     access;
  logic        write;
  logic [15:0] address;
  logic [31:0] data;
  logic        access_write;   // one-cycle write strobe

  logic in_port_mac;
  logic in_counter;
  logic counter_exists;
  logic in_policer;
  logic in_punt_window;
  logic in_inject_window;

  assign in_port_mac      = address[15:4] == PAGE_PORT_MAC;
  assign in_counter       = address[15:10] == PAGE_COUNTER;
  assign counter_exists   = address[9:1] < COUNTER_INDEX_W'(NUM_COUNTERS);
  assign in_policer       = address[15:4] == PAGE_POLICER && address[3:1] < 3'(PUNT_REASONS);
  assign in_punt_window   = address[15:9] == PAGE_PUNT_WINDOW;
  assign in_inject_window = address[15:10] == PAGE_INJECT_WINDOW;
  assign access_write     = access == ACCESS_DECODE && write;

  logic [31:0] read_value;
  logic [31:0] counter_high;   // upper half of the counter latched last

  // A request is taken only on a rising edge seen after the reset, and only
  // while the core is ready. One seen before that is left unanswered, and the
  // management side abandons it when it sees core_ready low. host_read_data is
  // kept through a core reset, because the management side may still be
  // capturing it after an acknowledge that the reset cut short.
  logic request_armed;   // request has been seen low since the last take

  always_ff @(posedge clock)
    if (reset) begin
      access               <= ACCESS_IDLE;
      request_armed        <= 1'b0;
      host_acknowledge     <= 1'b0;
      counter_read_request <= 1'b0;
      punt_window_read     <= 1'b0;
      counter_high         <= '0;
      data                 <= '0;
    end else begin
      counter_read_request <= 1'b0;
      punt_window_read     <= 1'b0;
      if (!request)
        request_armed <= 1'b1;
      case (access)
        ACCESS_IDLE:
          if (request && request_armed && core_ready) begin
            access        <= ACCESS_DECODE;
            request_armed <= 1'b0;
            write         <= host_write;
            address       <= host_address;
            data          <= host_write_data;
          end
        ACCESS_DECODE:
          if (!write && in_counter && !address[0] && counter_exists) begin
            access               <= ACCESS_COUNTER;
            counter_read_request <= 1'b1;
            counter_read_index   <= address[9:1];
          end else if (!write && in_punt_window) begin
            access            <= ACCESS_WINDOW;
            punt_window_read  <= 1'b1;
            punt_window_index <= address[8:0];
          end else begin
            access         <= ACCESS_ANSWER;
            host_read_data <= write ? '0 : read_value;
            if (!write && in_counter && !address[0])
              counter_high <= '0;
          end
        ACCESS_COUNTER:
          if (counter_read_valid) begin
            access         <= ACCESS_ANSWER;
            counter_high   <= counter_read_value[63:32];
            host_read_data <= counter_read_value[31:0];
          end
        ACCESS_WINDOW:
          if (punt_window_valid) begin
            access         <= ACCESS_ANSWER;
            host_read_data <= punt_window_data;
          end
        ACCESS_ANSWER: begin
          access           <= ACCESS_HOLD;
          host_acknowledge <= 1'b1;
        end
        default:
          if (!request) begin
            access           <= ACCESS_IDLE;
            host_acknowledge <= 1'b0;
          end
      endcase
    end

  // QUEUE, PORTS AND ENDPOINTS
  logic [63:0] stage;

  always_ff @(posedge clock)
    if (reset) begin
      queue_fraction     <= 4'd8;
      port_receive_reset <= '0;
      endpoint_count     <= '0;
      stage              <= '0;
    end else if (access_write) begin
      case (address)
        ADDRESS_QUEUE_FRACTION:   queue_fraction     <= data[3:0];
        ADDRESS_PORT_CONTROL:     port_receive_reset <= data[NUM_PORTS-1:0];
        ADDRESS_ENDPOINT_COUNT_0: endpoint_count[0]  <= data[ENDPOINT_W:0];
        ADDRESS_ENDPOINT_COUNT_1: endpoint_count[1]  <= data[ENDPOINT_W:0];
        ADDRESS_STAGE_LOW:        stage[31:0]        <= data;
        ADDRESS_STAGE_HIGH:       stage[63:32]       <= data;
        default: ;
      endcase
    end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_mac
    always_ff @(posedge clock)
      if (reset)
        port_mac[p] <= '0;
      else if (access_write && in_port_mac && address[3:1] == PORT_W'(p)) begin
        if (address[0]) port_mac[p][47:32] <= data[15:0];
        else            port_mac[p][31:0]  <= data;
      end
  end

  // BANKS
  always_ff @(posedge clock)
    if (reset) begin
      active_bank <= 1'b0;
      table_valid <= 1'b0;
    end else if (access_write && address == ADDRESS_BANK_CONTROL && data[31]) begin
      active_bank <= data[0];
      table_valid <= 1'b1;
    end

  // TABLE WRITE
  // Table code 3 is reserved and writes nothing.
  always_ff @(posedge clock)
    if (reset) begin
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid <= access_write && address == ADDRESS_TABLE_WRITE && data[31:30] != 2'd3;
      table_select      <= data[31:30];
      table_bank        <= data[16];
      table_index       <= data[ENDPOINT_W-1:0];
      table_data        <= stage;
    end

  // ECC INJECTION
  // A host write in the cycle of ecc_inject_used takes effect, so a new
  // injection is never lost.
  always_ff @(posedge clock)
    if (reset) begin
      ecc_inject_armed  <= 1'b0;
      ecc_inject_double <= 1'b0;
      ecc_inject_port   <= '0;
      ecc_inject_first  <= '0;
      ecc_inject_second <= '0;
    end else if (access_write && address == ADDRESS_ECC_INJECT) begin
      ecc_inject_armed  <= data[31];
      ecc_inject_double <= data[30];
      ecc_inject_port   <= data[18:16];
      ecc_inject_first  <= data[7:0];
      ecc_inject_second <= data[15:8];
    end else if (ecc_inject_used) begin
      ecc_inject_armed <= 1'b0;
    end

  // PUNT CONTROL AND POLICERS
  logic punt_interrupt_enable;

  always_ff @(posedge clock)
    if (reset) begin
      punt_enable           <= '0;
      punt_interrupt_enable <= 1'b0;
    end else if (access_write && address == ADDRESS_PUNT_CONTROL) begin
      punt_enable           <= data[PUNT_REASONS-1:0];
      punt_interrupt_enable <= data[8];
    end

  for (genvar r = 0; r < PUNT_REASONS; r++) begin : g_policer
    always_ff @(posedge clock)
      if (reset) begin
        policer_rate[r]  <= '0;
        policer_burst[r] <= '0;
      end else if (access_write && in_policer && address[3:1] == 3'(r)) begin
        if (address[0]) policer_burst[r] <= data[15:0];
        else            policer_rate[r]  <= data[23:0];
      end
  end

  always_ff @(posedge clock)
    if (reset) punt_interrupt <= 1'b0;
    else       punt_interrupt <= punt_available && punt_interrupt_enable;

  // HOST PATH STROBES
  // Index and data are those of the access, which stay until the next one is
  // taken.
  always_ff @(posedge clock)
    if (reset) begin
      punt_release            <= 1'b0;
      inject_window_write     <= 1'b0;
      inject_descriptor_write <= 1'b0;
    end else begin
      punt_release            <= access_write && address == ADDRESS_PUNT_RELEASE;
      inject_window_write     <= access_write && in_inject_window;
      inject_descriptor_write <= access_write && address == ADDRESS_INJECT_DESCRIPTOR;
    end

  assign inject_window_index = address[9:0];
  assign inject_window_data  = data;
  assign inject_descriptor   = data[16:0];

  // HOST PATH STATUS
  // Every core reset sets the reset bit, and only the host clears it. The
  // refused bit is the result of the last descriptor, which inject_path
  // gives within two cycles of the write, long before the next access.
  logic inject_refused_seen;

  always_ff @(posedge clock)
    if (reset) begin
      host_path_reset_seen <= 1'b1;
      inject_refused_seen  <= 1'b0;
    end else begin
      if (access_write && address == ADDRESS_HOST_PATH_STATUS && data[0])
        host_path_reset_seen <= 1'b0;
      if (access_write && address == ADDRESS_INJECT_DESCRIPTOR)
        inject_refused_seen <= 1'b0;
      if (inject_refused)
        inject_refused_seen <= 1'b1;
    end

  // FRAMES IN FLIGHT PER BANK
  logic [NUM_PORTS-1:0]   acquire_q;
  logic [NUM_PORTS-1:0]   acquire_bank_q;
  logic [2*NUM_PORTS-1:0] release_q;
  logic [2*NUM_PORTS-1:0] release_bank_q;
  logic [NUM_PORTS-1:0]   acquire_0;
  logic [NUM_PORTS-1:0]   acquire_1;
  logic [2*NUM_PORTS-1:0] release_0;
  logic [2*NUM_PORTS-1:0] release_1;
  logic [1:0][3:0]        acquired;
  logic [1:0][4:0]        released;
  logic [1:0][15:0]       in_flight;

  assign acquire_0 = acquire_q & ~acquire_bank_q;
  assign acquire_1 = acquire_q & acquire_bank_q;
  assign release_0 = release_q & ~release_bank_q;
  assign release_1 = release_q & release_bank_q;

  always_ff @(posedge clock)
    if (reset) begin
      acquire_q <= '0;
      release_q <= '0;
      acquired  <= '0;
      released  <= '0;
      in_flight <= '0;
    end else begin
      acquire_q      <= bank_acquire;
      acquire_bank_q <= bank_acquire_bank;
      release_q      <= bank_release;
      release_bank_q <= bank_release_bank;
      acquired[0]    <= 4'($countones(acquire_0));
      acquired[1]    <= 4'($countones(acquire_1));
      released[0]    <= 5'($countones(release_0));
      released[1]    <= 5'($countones(release_1));
      in_flight[0]   <= in_flight[0] + 16'(acquired[0]) - 16'(released[0]);
      in_flight[1]   <= in_flight[1] + 16'(acquired[1]) - 16'(released[1]);
    end

  // PORT MAC READ COPY
  // Reads come from a 16 x 32 distributed RAM written beside the flops, which
  // is far smaller than a multiplexer over 384 flops. It is cleared after a
  // core reset while core_ready is low. The data register is zero then,
  // because no request is taken.
  logic [31:0] mac_copy [16];
  logic [3:0]  mac_clear_index;
  logic [3:0]  mac_copy_address;
  logic [31:0] mac_read;

  always_ff @(posedge clock)
    if (reset) begin
      mac_clearing    <= 1'b1;
      mac_clear_index <= '0;
    end else if (mac_clearing) begin
      mac_clear_index <= mac_clear_index + 4'd1;
      if (mac_clear_index == 4'd15)
        mac_clearing <= 1'b0;
    end

  assign mac_copy_address = mac_clearing ? mac_clear_index : address[3:0];

  always_ff @(posedge clock)
    if (mac_clearing || (access_write && in_port_mac))
      mac_copy[mac_copy_address] <= data;

  assign mac_read = mac_copy[address[3:0]];

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    if (in_port_mac)
      read_value = address[0] ? {16'd0, mac_read[15:0]} : mac_read;
    else if (in_counter)
      read_value = address[0] ? counter_high : '0;
    else if (in_policer) begin
      for (int r = 0; r < PUNT_REASONS; r++)
        if (address[3:1] == 3'(r))
          read_value = address[0] ? 32'(policer_burst[r]) : 32'(policer_rate[r]);
    end else
      case (address)
        ADDRESS_CORE_STATUS:      read_value = {16'd0, clock_lost, 5'd0, active_bank, table_valid, free_ready_all};
        ADDRESS_FREE_COUNT:       read_value = 32'(free_count);
        ADDRESS_RESERVED_COUNT:   read_value = 32'(reserved_count);
        ADDRESS_QUEUE_FRACTION:   read_value = {28'd0, queue_fraction};
        ADDRESS_BANK_CONTROL:     read_value = {30'd0, table_valid, active_bank};
        ADDRESS_BANK_IN_FLIGHT:   read_value = {in_flight[1], in_flight[0]};
        ADDRESS_ENDPOINT_COUNT_0: read_value = 32'(endpoint_count[0]);
        ADDRESS_ENDPOINT_COUNT_1: read_value = 32'(endpoint_count[1]);
        ADDRESS_STAGE_LOW:        read_value = stage[31:0];
        ADDRESS_STAGE_HIGH:       read_value = stage[63:32];
        ADDRESS_PORT_CONTROL:     read_value = 32'(port_receive_reset);
        ADDRESS_ECC_INJECT:       read_value = {ecc_inject_armed, ecc_inject_double, 10'd0, 1'b0,
                                                ecc_inject_port, ecc_inject_second, ecc_inject_first};
        ADDRESS_PUNT_CONTROL:     read_value = {23'd0, punt_interrupt_enable, 3'd0, punt_enable};
        ADDRESS_HOST_PATH_STATUS: read_value = {29'd0, inject_refused_seen, punt_available, host_path_reset_seen};
        ADDRESS_PUNT_HEAD:        read_value = punt_head;
        ADDRESS_INJECT_ROOM:      read_value = {13'd0, inject_waiting, 5'd0, inject_room};
        default:                  read_value = '0;
      endcase
  end

endmodule
