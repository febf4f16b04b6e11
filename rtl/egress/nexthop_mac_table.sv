// Two-bank next-hop MAC table with one read port shared by the egress ports.
module nexthop_mac_table
  import router_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset,

  // HOST WRITE
  input  logic                                table_write_valid,
  input  logic [1:0]                          table_select,        // 1 next hop
  input  logic                                table_write_bank,
  // Next hops use index bits 7:0 and data bits 47:0 alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENDPOINT_W-1:0]               table_write_index,
  input  logic [63:0]                         table_write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // EGRESS READS
  input  logic [NUM_PORTS-1:0]                mac_request,         // held until mac_grant
  input  logic [NUM_PORTS-1:0]                mac_bank,
  input  logic [NUM_PORTS-1:0][NEXTHOP_W-1:0] mac_index,
  output logic [NUM_PORTS-1:0]                mac_grant,
  output logic [NUM_PORTS-1:0]                mac_valid,           // mac_data holds the entry
  output logic [47:0]                         mac_data
);

  logic                  write_enable;
  logic [NEXTHOP_W:0]    write_address;
  logic                  read_enable;
  logic [NEXTHOP_W:0]    read_address;
  logic [PORT_W-1:0]     last;                 // port served last
  logic [PORT_W-1:0]     winner;

  assign write_enable  = table_write_valid && table_select == 2'd1;
  assign write_address = {table_write_bank, table_write_index[NEXTHOP_W-1:0]};

  // ROUND ROBIN
  // No read is granted in a host write cycle, whatever the addresses, so the
  // RAM never reads an entry in the cycle it is written.
  always_comb begin
    winner = last;
    for (int offset = NUM_PORTS; offset >= 1; offset--)
      if (mac_request[PORT_W'(last + PORT_W'(offset))])
        winner = PORT_W'(last + PORT_W'(offset));
  end

  assign read_enable  = |mac_request && !write_enable;
  assign read_address = {mac_bank[winner], mac_index[winner]};

  always_comb begin
    mac_grant = '0;
    if (read_enable)
      mac_grant[winner] = 1'b1;
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      last      <= PORT_W'(NUM_PORTS - 1);
      mac_valid <= '0;
    end else begin
      mac_valid <= mac_grant;
      if (read_enable)
        last <= winner;
    end

  // TABLE
  ram_sdp #(
    .WIDTH(48),
    .DEPTH(2 * NUM_NEXTHOPS)
  ) u_table (
    .clock        (core_clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (table_write_data[47:0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (mac_data)
  );

endmodule
