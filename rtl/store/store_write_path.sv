// Buffer write arbiter, SECDED encoder and write pipeline up to the RAM.
module store_write_path
  import router_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset,

  // WRITERS
  input  logic [NUM_PORTS-1:0]                write_valid,
  output logic [NUM_PORTS-1:0]                write_ready,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]   write_chunk,
  input  logic [NUM_PORTS-1:0]                write_word,
  input  logic [NUM_PORTS-1:0][WORD_W-1:0]    write_data,
  input  logic [NUM_PORTS-1:0]                write_partial,
  input  logic [NUM_PORTS-1:0][4:0]           write_bytes,     // bytes less one, with write_partial
  output logic [NUM_PORTS-1:0]                write_done,

  // HOST WRITER, no pointer table entry
  input  logic                                host_write_valid,
  output logic                                host_write_ready,
  input  logic [CHUNK_W-1:0]                  host_write_chunk,
  input  logic                                host_write_word,
  input  logic [WORD_W-1:0]                   host_write_data,
  input  logic                                host_write_partial,
  input  logic [4:0]                          host_write_bytes,
  output logic                                host_write_done,

  // ECC INJECTION
  input  logic                                ecc_inject_armed,
  input  logic                                ecc_inject_double,
  input  logic [PORT_W-1:0]                   ecc_inject_port,
  input  logic [7:0]                          ecc_inject_first,
  input  logic [7:0]                          ecc_inject_second,
  output logic                                ecc_inject_used,

  // ACCEPTED WRITER WORD, written two cycles later
  output logic                                accepted_valid,
  output logic [WADDR_W-1:0]                  accepted_address,

  // COMMIT, in the cycle of the RAM write
  output logic [NUM_PORTS-1:0]                commit,
  output logic                                commit_word,
  output logic [4:0]                          commit_bytes,    // 31 for a full word

  // BUFFER ARRAY
  output logic                                ram_write_enable,
  output logic [WADDR_W-1:0]                  ram_write_address,
  output logic [CODE_W-1:0]                   ram_write_code,
  output logic                                ram_inject_valid,
  output logic                                ram_inject_two_bits,
  output logic [7:0]                          ram_inject_first_bit,
  output logic [7:0]                          ram_inject_second_bit
);

  // ARBITER
  // The arbiter works on requests captured a cycle earlier, with the reset
  // folded into the capture. write_valid comes from the writers across the
  // device and carries their reset copy, so it reaches no grant in the same
  // cycle. A writer holds its request and word until write_ready, so a
  // captured request is still on the inputs when it is granted, and the
  // granted bit is not captured again. The arbiter picks its grant a cycle
  // ahead into a flop, because the grant drives the 274-bit multiplexer
  // below across all eight writers.
  logic [NUM_PORTS-1:0] grant;
  logic [NUM_PORTS-1:0] inject_port;

  store_round_robin #(
    .N          (NUM_PORTS),
    .WIDE_GRANT (1'b1)
  ) arbiter (
    .clock   (core_clk),
    .reset   (core_reset),
    .request (write_valid & ~grant),
    .high    ('0),
    .grant   (grant)
  );

  assign write_ready     = grant & {NUM_PORTS{!core_reset}};

  // HOST WRITER
  // The host's request is registered, and its grant is a flop set only
  // after a cycle in which no writer asked. No writer is captured or granted
  // in the cycle of a host grant, and a writer that asks in that cycle is
  // granted in the next as it would have been without the host. The host
  // word has accept registers of its own, zero in every other cycle, and
  // joins the writers' word in front of the encoder, off the grant
  // multiplexer. Its address is not offered to the read guard, because no
  // reader names a chunk of the host writer before its last link.
  logic                 host_asked;
  logic                 host_grant;
  logic                 host_accepted;
  logic [WADDR_W-1:0]   host_accepted_address;
  logic [WORD_W-1:0]    host_accepted_data;
  logic [4:0]           host_accepted_bytes;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      host_asked <= 1'b0;
      host_grant <= 1'b0;
    end else begin
      host_asked <= host_write_valid && !host_grant;
      host_grant <= host_asked && !host_grant && (write_valid & ~grant) == '0;
    end

  assign host_write_ready = host_grant && !core_reset;

  always_ff @(posedge core_clk) begin
    host_accepted_address <= host_grant ? {host_write_chunk, host_write_word} : '0;
    host_accepted_data    <= host_grant ? host_write_data : '0;
    host_accepted_bytes   <= host_grant ? (host_write_partial ? host_write_bytes : 5'd31) : '0;
    if (core_reset)
      host_accepted <= 1'b0;
    else
      host_accepted <= host_grant;
  end
  assign inject_port     = NUM_PORTS'(1) << ecc_inject_port;
  assign ecc_inject_used = ecc_inject_armed && |(write_ready & inject_port);

  // ACCEPT STAGE
  logic [WORD_W-1:0]    accepted_data;
  logic [NUM_PORTS-1:0] accepted_writer;
  logic [4:0]           accepted_bytes;
  logic                 accepted_inject;
  logic                 accepted_two_bits;
  logic [7:0]           accepted_first_bit;
  logic [7:0]           accepted_second_bit;

  logic [WADDR_W-1:0]   chosen_address;
  logic [WORD_W-1:0]    chosen_data;
  logic [4:0]           chosen_bytes;

  always_comb begin
    chosen_address = '0;
    chosen_data    = '0;
    chosen_bytes   = '0;
    for (int w = 0; w < NUM_PORTS; w++)
      if (grant[w]) begin
        chosen_address = chosen_address | {write_chunk[w], write_word[w]};
        chosen_data    = chosen_data | write_data[w];
        chosen_bytes   = chosen_bytes | (write_partial[w] ? write_bytes[w] : 5'd31);
      end
  end

  always_ff @(posedge core_clk) begin
    accepted_address    <= chosen_address;
    accepted_data       <= chosen_data;
    accepted_bytes      <= chosen_bytes;
    accepted_inject     <= ecc_inject_used;
    accepted_two_bits   <= ecc_inject_double;
    accepted_first_bit  <= ecc_inject_first;
    accepted_second_bit <= ecc_inject_second;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      accepted_valid  <= 1'b0;
      accepted_writer <= '0;
    end else begin
      accepted_valid  <= |grant;
      accepted_writer <= grant;
    end

  // ENCODE STAGE
  logic [CODE_W-1:0]    encoded;
  logic                 coded_valid;
  logic [NUM_PORTS:0]   coded_writer;     // the host writer last
  logic [WADDR_W-1:0]   coded_address;
  logic [CODE_W-1:0]    coded;
  logic [4:0]           coded_bytes;
  logic                 coded_inject;
  logic                 coded_two_bits;
  logic [7:0]           coded_first_bit;
  logic [7:0]           coded_second_bit;

  secded_encode encoder (
    .data (accepted_data | host_accepted_data),
    .code (encoded)
  );

  always_ff @(posedge core_clk) begin
    coded_address    <= accepted_address | host_accepted_address;
    coded            <= encoded;
    coded_bytes      <= accepted_bytes | host_accepted_bytes;
    coded_inject     <= accepted_inject;
    coded_two_bits   <= accepted_two_bits;
    coded_first_bit  <= accepted_first_bit;
    coded_second_bit <= accepted_second_bit;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      coded_valid  <= 1'b0;
      coded_writer <= '0;
    end else begin
      coded_valid  <= accepted_valid || host_accepted;
      coded_writer <= {host_accepted, accepted_writer};
    end

  // RAM WRITE STAGE
  // This register is here only so that the read scheduler sees every write
  // address two cycles before the RAM writes it.
  logic [NUM_PORTS:0]   ram_writer;
  logic [4:0]           ram_bytes;

  always_ff @(posedge core_clk) begin
    ram_write_address     <= coded_address;
    ram_write_code        <= coded;
    ram_bytes             <= coded_bytes;
    ram_inject_valid      <= coded_inject;
    ram_inject_two_bits   <= coded_two_bits;
    ram_inject_first_bit  <= coded_first_bit;
    ram_inject_second_bit <= coded_second_bit;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      ram_write_enable <= 1'b0;
      ram_writer       <= '0;
    end else begin
      ram_write_enable <= coded_valid;
      ram_writer       <= coded_writer;
    end

  assign write_done      = ram_writer[NUM_PORTS-1:0] & {NUM_PORTS{!core_reset}};
  assign host_write_done = ram_writer[NUM_PORTS] && !core_reset;
  // A partial word commits like a full one, with its byte count, so that an
  // open fetch of the last word does not wait for the last link.
  assign commit      = ram_writer[NUM_PORTS-1:0];
  assign commit_word = ram_write_address[0];
  assign commit_bytes = ram_bytes;

endmodule
