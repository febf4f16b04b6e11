// Link table of 3072 entries in three block RAMs, its write arbiter and read port.
module store_link_table
  import router_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset,

  // WRITERS
  input  logic [NUM_PORTS-1:0]                link_valid,
  output logic [NUM_PORTS-1:0]                link_ready,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]   link_chunk,
  input  link_entry_t [NUM_PORTS-1:0]         link_entry,

  // HOST WRITER, served last
  input  logic                                host_link_valid,
  output logic                                host_link_ready,
  input  logic [CHUNK_W-1:0]                  host_link_chunk,
  input  link_entry_t                         host_link_entry,

  // READ
  input  logic                                read_enable,
  input  logic [CHUNK_W-1:0]                  read_chunk,

  // ENTRY, two cycles after the read
  output link_entry_t                         read_entry
);

  localparam int BLOCKS       = 3;
  localparam int BLOCK_DEPTH  = 1024;
  localparam int BLOCK_ADDR_W = 10;

  // WRITE ARBITER
  // The entry is written in the cycle of link_ready. The arbiter works on
  // requests captured a cycle earlier, so that one writer's link_valid never
  // reaches another writer's link_ready in the same cycle. A writer holds its
  // request and entry until link_ready, so a captured request is still on
  // the inputs when it is granted; the granted bit is not captured again.
  logic [NUM_PORTS-1:0] grant;
  logic [NUM_PORTS-1:0] captured;
  logic [CHUNK_W-1:0]   write_chunk;
  link_entry_t          write_entry;

  always_ff @(posedge core_clk)
    if (core_reset)
      captured <= '0;
    else
      captured <= link_valid & ~grant;

  store_round_robin #(
    .N (NUM_PORTS)
  ) arbiter (
    .clock   (core_clk),
    .reset   (core_reset),
    .request (captured),
    .high    ('0),
    .grant   (grant)
  );

  assign link_ready = grant & {NUM_PORTS{!core_reset}};

  // HOST WRITER
  // Its grant is a flop, set for a cycle in which no writer request is
  // captured, so the writers' arbiter never sees it.
  logic host_asked;
  logic host_grant;

  always_ff @(posedge core_clk)
    if (core_reset) begin
      host_asked <= 1'b0;
      host_grant <= 1'b0;
    end else begin
      host_asked <= host_link_valid && !host_grant;
      host_grant <= host_asked && !host_grant && (link_valid & ~grant) == '0;
    end

  assign host_link_ready = host_grant && !core_reset;

  always_comb begin
    write_chunk = host_grant ? host_link_chunk : '0;
    write_entry = host_grant ? host_link_entry : '0;
    for (int w = 0; w < NUM_PORTS; w++)
      if (grant[w]) begin
        write_chunk = write_chunk | link_chunk[w];
        write_entry = write_entry | link_entry[w];
      end
  end

  // BLOCKS
  logic [BLOCKS-1:0][LINK_W-1:0] block_entry;
  logic [1:0]                    read_block;

  for (genvar b = 0; b < BLOCKS; b++) begin : blocks
    ram_sdp #(
      .WIDTH (LINK_W),
      .DEPTH (BLOCK_DEPTH)
    ) ram (
      .clock         (core_clk),
      .write_enable  ((|link_ready || host_link_ready) && write_chunk[CHUNK_W-1 -: 2] == 2'(b)),
      .write_address (write_chunk[BLOCK_ADDR_W-1:0]),
      .write_data    (write_entry),
      .read_enable   (read_enable && read_chunk[CHUNK_W-1 -: 2] == 2'(b)),
      .read_address  (read_chunk[BLOCK_ADDR_W-1:0]),
      .read_data     (block_entry[b])
    );
  end

  // READ RETURN
  always_ff @(posedge core_clk) begin
    if (read_enable)
      read_block <= read_chunk[CHUNK_W-1 -: 2];
    case (read_block)
      2'd0:    read_entry <= block_entry[0];
      2'd1:    read_entry <= block_entry[1];
      default: read_entry <= block_entry[2];
    endcase
  end

endmodule
