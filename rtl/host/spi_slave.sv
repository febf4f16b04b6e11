// SPI mode 0 slave oversampled by the management clock.
module spi_slave (
  input  logic        clock,
  input  logic        reset,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,      // the top level drives spi_miso only while this is high
  input  logic [7:0]  status_byte,
  output logic        command_valid,    // read after its address, write after its data
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  output logic        read_load,        // read_data is taken in this cycle
  input  logic [31:0] read_data,
  input  logic        burst_next        // command_address + 1 continues a burst
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // PIN SYNCHRONIZERS
  logic sck;
  logic cs_n;
  logic mosi;

  sync_bit u_sck_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (spi_sck),
    .data_out (sck)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_cs_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (spi_cs_n),
    .data_out (cs_n)
  );

  sync_bit u_mosi_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (spi_mosi),
    .data_out (mosi)
  );

  // RISING EDGE
  logic sck_last;
  logic sample;

  always_ff @(posedge clock)
    if (reset) sck_last <= 1'b0;
    else       sck_last <= sck;

  assign sample = sck && !sck_last && !cs_n;

  // RECEIVE
  // In a burst the count steps back 32 after each word, so every further
  // word meets the same counts as the first: a write's data ends at 55 and a
  // read's next word is loaded at 63. A read issues the next word on the
  // first bit of the current one, which leaves the core handshake a word
  // time less one bit. Issued at the load itself, one edge earlier, a burst
  // would read two words past its end. A write moves to the next address on
  // the word's first bit, after the access before it has been taken.
  logic [6:0]  bit_count;   // rising edges in this frame, held at 64
  logic [30:0] receive;
  logic [7:0]  command;
  logic [31:0] received;
  logic        read_ahead;  // the next word of a read burst has been issued
  logic        write_step;  // the write address moves on at the next word's first bit
  logic        word_wrap;

  assign received  = {receive, mosi};
  assign read_load = sample && command == COMMAND_READ
                     && (bit_count == 7'd31 || (bit_count == 7'd63 && read_ahead));
  assign word_wrap = command == COMMAND_WRITE ? bit_count == 7'd55 && burst_next
                                              : bit_count == 7'd63 && read_ahead;

  always_ff @(posedge clock) begin
    command_valid <= 1'b0;
    if (reset || cs_n) begin
      bit_count  <= '0;
      command    <= '0;
      read_ahead <= 1'b0;
      write_step <= 1'b0;
    end else if (sample) begin
      receive <= received[30:0];
      if (word_wrap)
        bit_count <= bit_count - 7'd31;
      else if (!bit_count[6])
        bit_count <= bit_count + 7'd1;

      case (bit_count)
        7'd7:  command <= received[7:0];
        7'd23: begin
          command_address <= received[15:0];
          if (command == COMMAND_READ) begin
            command_valid <= 1'b1;
            command_write <= 1'b0;
          end
        end
        7'd24: if (write_step) begin
          command_address <= command_address + 16'd1;
          write_step      <= 1'b0;
        end
        7'd55: if (command == COMMAND_WRITE) begin
          command_data  <= received;
          command_valid <= 1'b1;
          command_write <= 1'b1;
          write_step    <= burst_next;
        end
        default: ;
      endcase

      // Read ahead
      if (command == COMMAND_READ && bit_count == 7'd32) begin
        read_ahead <= burst_next;
        if (burst_next) begin
          command_address <= command_address + 16'd1;
          command_valid   <= 1'b1;
          command_write   <= 1'b0;
        end
      end
    end
  end

  // TRANSMIT
  // MISO moves on the synchronized rising edge, 80 to 120 ns after the pin edge.
  // Moving it on the falling edge would land 0 to 40 ns after the master has
  // already sampled at 6.25 MHz.
  logic [31:0] transmit;

  always_ff @(posedge clock)
    if (reset || cs_n)  transmit <= {status_byte, 24'd0};
    else if (read_load) transmit <= read_data;
    else if (sample)    transmit <= {transmit[30:0], 1'b0};

  assign spi_miso = transmit[31];

  // MISO is driven from the synchronized chip select, within 120 ns of either
  // edge, and never during the management reset.
  always_ff @(posedge clock)
    if (reset) spi_miso_oe <= 1'b0;
    else       spi_miso_oe <= !cs_n;

endmodule
