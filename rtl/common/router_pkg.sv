// Shared sizes, entry formats and counter numbering of the router core.
package router_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  localparam int NUM_PORTS      = 8;
  localparam int PORT_W         = 3;
  localparam int NUM_CHUNKS     = 3072;
  localparam int CHUNK_W        = 12;
  localparam int WORDS_PER_CHUNK = 2;
  localparam int WORD_BYTES     = 32;
  localparam int WORD_W         = 256;
  localparam int LANES          = 4;
  localparam int CODE_W         = 288;   // 4 lanes of 64 data and 8 check bits
  localparam int BUFFER_WORDS   = NUM_CHUNKS * WORDS_PER_CHUNK;
  localparam int WADDR_W        = 13;    // {chunk, word}
  localparam int MAX_FRAME_BYTES = 1522; // FCS included
  localparam int RESERVE_CHUNKS = 24;
  localparam int TAG_W          = 4;
  localparam int NUM_READERS    = NUM_PORTS + 1;  // egress 0..7, drain 8
  localparam int DRAIN_READER   = NUM_PORTS;
  localparam int START_WORDS    = 3;     // writer lead before an egress copy starts

  // FORWARDING TABLES
  localparam int NUM_ENDPOINTS  = 1024;
  localparam int ENDPOINT_W     = 10;
  localparam int NUM_NEXTHOPS   = 256;
  localparam int NEXTHOP_W      = 8;
  localparam int NUM_DSCP       = 64;

  // FIFO ENTRY (RX and TX clock-crossing FIFOs)
  // {kind, count, data}; data byte 0 in bits 7:0 is the first on the wire
  localparam int ENTRY_W = 36;
  typedef enum logic [1:0] {
    ENTRY_DATA  = 2'b00,
    ENTRY_START = 2'b01,   // first data entry of a frame
    ENTRY_END   = 2'b10    // no data; data[3:0] holds the frame status
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t kind;
    logic [1:0]  count;    // valid bytes minus one, data entries only
    logic [31:0] data;
  } fifo_entry_t;

  // FRAME STATUS
  typedef enum logic [3:0] {
    STATUS_GOOD        = 4'd0,
    STATUS_FCS         = 4'd1,
    STATUS_PHY_ERROR   = 4'd2,  // RX_ER during the frame
    STATUS_RUNT        = 4'd3,  // under 64 bytes
    STATUS_GIANT       = 4'd4,  // cut at 1522 bytes
    STATUS_OVERFLOW    = 4'd5,  // RX FIFO full
    STATUS_ABORT       = 4'd6,  // port, tx or core reset
    STATUS_CLOCK_LOSS  = 4'd7,
    STATUS_START_IN_FRAME = 4'd8,
    STATUS_ECC         = 4'd9,  // uncorrectable buffer word, egress only
    STATUS_UNDERRUN    = 4'd10  // transmit only
  } frame_status_t;

  // LINK ENTRY
  // last = 0: rest[11:0] is the next chunk
  // last = 1: rest = {status[3:0], bytes_minus_one[5:0]}, rest[16:10] zero
  localparam int LINK_W = 18;
  typedef struct packed {
    logic        last;
    logic [16:0] rest;
  } link_entry_t;

  function automatic link_entry_t link_next(input logic [CHUNK_W-1:0] next);
    link_next = {1'b0, 5'd0, next};
  endfunction

  function automatic link_entry_t link_last(input logic [3:0] status, input logic [5:0] bytes_minus_one);
    link_last = {1'b1, 7'd0, status, bytes_minus_one};
  endfunction

  // DESCRIPTOR (engine to egress)
  // A raw descriptor comes from the host writer. Its chain is complete and is
  // sent as written, with no next-hop MAC, rewrite or bank.
  typedef struct packed {
    logic                 raw;
    logic [CHUNK_W-1:0]   head;
    logic [NEXTHOP_W-1:0] nexthop;
    logic                 bank;
    logic                 high_class;
    logic [PORT_W-1:0]    ingress;
    logic [TAG_W-1:0]     tag;
  } descriptor_t;

  // HOST PACKET PATH
  typedef enum logic [2:0] {
    PUNT_ARP        = 3'd0,
    PUNT_LINK_LOCAL = 3'd1,
    PUNT_LOCAL      = 3'd2,   // route with a host next hop
    PUNT_TTL        = 3'd3,
    PUNT_NO_ROUTE   = 3'd4
  } punt_reason_t;
  localparam int PUNT_REASONS     = 5;
  localparam int PUNT_QUEUE_DEPTH = 8;    // storage; at most PUNT_PLACES - 1 wait in it
  localparam int PUNT_PLACES      = 7;    // frames queued or being copied
  localparam int PUNT_ARP_PLACES  = 2;    // places only ARP may take
  localparam int PUNT_RING_LINES  = 512;  // 128 bits each, 8 KiB
  localparam int INJECT_RING_WORDS = 1024; // 32 bits each, 4 KiB
  localparam int INJECT_MIN_BYTES = 60;   // FCS excluded
  localparam int INJECT_MAX_BYTES = 1518;

  // COUNTERS
  // counter n of port p is number p * PORT_COUNTERS + n; global counters follow
  localparam int PORT_COUNTERS = 32;
  typedef enum logic [4:0] {
    CNT_RX_FRAMES        = 5'd0,   // every frame the writer saw end
    CNT_RX_BYTES         = 5'd1,   // FCS included
    CNT_RX_FCS           = 5'd2,
    CNT_RX_PHY_ERROR     = 5'd3,
    CNT_RX_RUNT          = 5'd4,
    CNT_RX_GIANT         = 5'd5,
    CNT_RX_OVERFLOW      = 5'd6,
    CNT_RX_ABORT         = 5'd7,
    CNT_RX_CLOCK_LOSS    = 5'd8,
    CNT_PUNTED           = 5'd9,   // frames placed in the punt ring
    CNT_DROP_NO_BUFFER   = 5'd10,
    CNT_DROP_DA          = 5'd11,
    CNT_DROP_NOT_IPV4    = 5'd12,
    CNT_DROP_HEADER      = 5'd13,
    CNT_DROP_CHECKSUM    = 5'd14,
    CNT_DROP_TTL         = 5'd15,
    CNT_DROP_DEST        = 5'd16,
    CNT_DROP_NO_ROUTE    = 5'd17,
    CNT_DROP_NO_TABLE    = 5'd18,
    CNT_DROP_SHORT       = 5'd19,
    CNT_FORWARDED        = 5'd20,  // descriptors sent by the engine
    CNT_DROP_QUEUE_LIMIT = 5'd21,  // egress port, full class included
    CNT_PUNT_POLICED     = 5'd22,  // over the policer of the punt reason
    CNT_TX_FRAMES        = 5'd23,  // sent with a good FCS
    CNT_TX_BYTES         = 5'd24,
    CNT_TX_UNDERRUN      = 5'd25,
    CNT_TX_BAD_ENDED     = 5'd26,  // sent with an inverted FCS for a bad status
    CNT_PUNT_FULL        = 5'd27,  // no punt queue place or ring room
    CNT_TX_ECC           = 5'd28,  // frames that met an uncorrectable word
    CNT_RX_PREAMBLE_ERROR = 5'd29, // bursts given up before their SFD
    CNT_RX_SFD_ERROR     = 5'd30,  // bursts that ended without an SFD
    CNT_PUNT_WITHDRAWN   = 5'd31   // punted frames that ended bad in the copy
  } port_counter_t;

  // Global counters: the two ECC counts, then one per egress port p at
  // CNT_INJECTED + p and CNT_INJECT_REFUSED + p
  localparam int CNT_ECC_CORRECTED     = NUM_PORTS * PORT_COUNTERS + 0;
  localparam int CNT_ECC_UNCORRECTABLE = NUM_PORTS * PORT_COUNTERS + 1;
  localparam int CNT_INJECTED          = NUM_PORTS * PORT_COUNTERS + 2;
  localparam int CNT_INJECT_REFUSED    = CNT_INJECTED + NUM_PORTS;
  localparam int NUM_COUNTERS          = CNT_INJECT_REFUSED + NUM_PORTS;
  localparam int COUNTER_INDEX_W       = 9;

  /* verilator lint_on UNUSEDPARAM */

endpackage
