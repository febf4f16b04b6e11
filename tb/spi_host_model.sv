// SPI mode 0 host for the register interface at the full 6.25 MHz SCK.
`timescale 1ps/1fs
module spi_host_model (
  input  logic clk_25m,
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import trace_pkg::*;

  localparam realtime HALF_PERIOD = 80_000.0;   // 6.25 MHz
  localparam realtime CS_LEAD     = 160_000.0;  // chip select to the first SCK edge
  localparam realtime CS_LAG      = 160_000.0;  // last SCK edge to chip select high
  localparam realtime CS_IDLE     = 400_000.0;  // chip select high between accesses
  localparam realtime CS_LEAD_MIN = 200_000.0;  // the interface's minimum, for an access placed exactly
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // Each access starts at a different offset from the oscillator edge, so
  // the management domain sees SCK at every sampling phase and never in the
  // same time step as its own clock edge.
  localparam int PHASE_STEPS = 7;
  int access_count = 0;

  // First and last rising SCK edge of the latest transfer, for the host lines
  // of the trace.
  realtime first_rise;
  realtime last_rise;

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // TRANSACTION BYTES
  // Sized for the longest window burst, a read of every PUNT_WINDOW word.
  localparam int MAX_BYTES = 4 + 4 * 512;
  byte unsigned out_bytes [MAX_BYTES];
  byte unsigned in_bytes  [MAX_BYTES];

  // Window bursts take their words from here and leave them here.
  localparam int MAX_WORDS = 512;
  logic [31:0] burst_words [MAX_WORDS];

  // An exact access drops chip select at once, whatever the oscillator phase,
  // and waits the interface's minimum before the first SCK edge.
  task automatic transfer(input int bytes, input bit exact);
    realtime      lead;
    byte unsigned received;
    lead = CS_LEAD_MIN;
    if (!exact) begin
      lead = CS_LEAD;
      @(posedge clk_25m);
      #(3000.0 + 5000.0 * (access_count % PHASE_STEPS));
    end
    access_count++;
    received = 8'h00;
    cs_n = 1'b0;
    mosi = out_bytes[0][7];
    #(lead - HALF_PERIOD);
    for (int i = 0; i < 8 * bytes; i++) begin
      #(HALF_PERIOD);
      sck      = 1'b1;
      received = {received[6:0], miso};
      if (i % 8 == 7) in_bytes[i / 8] = received;
      if (i == 0) first_rise = $realtime;
      last_rise = $realtime;
      #(HALF_PERIOD);
      sck = 1'b0;
      if (i + 1 < 8 * bytes) mosi = out_bytes[(i + 1) / 8][7 - (i + 1) % 8];
    end
    #(CS_LAG);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(CS_IDLE);
  endtask

  // The status byte comes back during the command byte.
  function automatic void check_status(input logic [7:0] status);
    if ($isunknown(status) || status[4:0] !== 5'b00101)
      trace_error($sformatf("spi status byte %02x does not end in 00101", status));
    if (status[6] === 1'b1) trace_line("refused");
  endfunction

  function automatic void put_header(input logic [7:0] command, input logic [15:0] address);
    out_bytes[0] = command;
    out_bytes[1] = address[15:8];
    out_bytes[2] = address[7:0];
  endfunction

  function automatic void put_word(input int at, input logic [31:0] value);
    out_bytes[at]     = value[31:24];
    out_bytes[at + 1] = value[23:16];
    out_bytes[at + 2] = value[15:8];
    out_bytes[at + 3] = value[7:0];
  endfunction

  function automatic logic [31:0] get_word(input int at);
    return {in_bytes[at], in_bytes[at + 1], in_bytes[at + 2], in_bytes[at + 3]};
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                output logic [7:0] status, input bit exact = 1'b0);
    put_header(COMMAND_WRITE, address);
    put_word(3, value);
    transfer(7, exact);
    status = in_bytes[0];
    check_status(status);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                               output logic [7:0] status, input bit exact = 1'b0);
    put_header(COMMAND_READ, address);
    put_word(3, 32'h0);
    put_word(4, 32'h0);
    transfer(8, exact);
    status = in_bytes[0];
    value  = get_word(4);
    check_status(status);
    if ($isunknown(value))
      trace_error($sformatf("spi read of %04x returned unknown bits %08x", address, value));
  endtask

  // WINDOW BURSTS
  // Words 0 to count - 1 of burst_words go to address, address + 1 and so on
  // in one transaction.
  task automatic write_burst(input logic [15:0] address, input int count, output logic [7:0] status);
    if (count < 1 || count > MAX_WORDS) $fatal(1, "spi_host_model: write burst of %0d words", count);
    put_header(COMMAND_WRITE, address);
    for (int k = 0; k < count; k++) put_word(3 + 4 * k, burst_words[k]);
    transfer(3 + 4 * count, 1'b0);
    status = in_bytes[0];
    check_status(status);
  endtask

  task automatic read_burst(input logic [15:0] address, input int count, output logic [7:0] status);
    if (count < 1 || count > MAX_WORDS) $fatal(1, "spi_host_model: read burst of %0d words", count);
    put_header(COMMAND_READ, address);
    for (int k = 3; k < 4 + 4 * count; k++) out_bytes[k] = 8'h00;
    transfer(4 + 4 * count, 1'b0);
    status = in_bytes[0];
    check_status(status);
    for (int k = 0; k < count; k++) begin
      burst_words[k] = get_word(4 + 4 * k);
      if ($isunknown(burst_words[k]))
        trace_error($sformatf("spi burst read of %04x returned unknown bits %08x in word %0d",
                              address, burst_words[k], k));
    end
  endtask

endmodule
