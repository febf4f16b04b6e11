// Frame check sequence and transmit outcome codes shared by the MAC units.
package mac_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // TRANSMIT OUTCOMES
  typedef enum logic [2:0] {
    TX_SENT          = 3'd0,  // good FCS
    TX_UNDERRUN      = 3'd1,
    TX_BAD_ENDED     = 3'd2,  // inverted FCS for a bad status
    TX_BAD_DISCARDED = 3'd3,  // nothing sent
    TX_ABORTED       = 3'd4,  // ended by a transmit reset
    TX_ECC_ENDED     = 3'd5   // ended or discarded for STATUS_ECC, counted by the egress
  } tx_outcome_t;

  localparam int BYTE_COUNT_W = 11;

  // FCS
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Reflected CRC-32 over one byte, least significant bit first.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
