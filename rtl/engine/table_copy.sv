// Both banks of the forwarding tables for one pair of engines.
module table_copy
  import router_pkg::*;
(
  input  logic                      core_clk,

  // HOST WRITE
  input  logic                      table_write_valid,
  input  logic [1:0]                table_select,       // 0 endpoint, 1 next hop, 2 DSCP
  input  logic                      table_write_bank,
  input  logic [ENDPOINT_W-1:0]     table_write_index,
  // The next-hop MAC address and the spare bits belong to the egress table.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               table_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      table_hold,

  // ENGINE PORTS
  input  logic [1:0]                endpoint_read,
  input  logic [1:0][ENDPOINT_W:0]  endpoint_address,
  output logic [1:0][40:0]          endpoint_data,
  input  logic [1:0]                hop_class_read,
  input  logic [1:0][9:0]           hop_class_address,
  output logic [1:0][4:0]           hop_class_data
);

  // A host write takes port A from engine 0 and stalls engine 1 as well, so
  // that no engine reads an address in the cycle it is written.
  assign table_hold = table_write_valid;

  logic                endpoint_write;
  logic [ENDPOINT_W:0] endpoint_write_address;
  logic                hop_class_write;
  logic [9:0]          hop_class_write_address;
  logic [4:0]          hop_class_write_data;

  assign endpoint_write = table_write_valid && table_select == 2'd0;
  assign endpoint_write_address = {table_write_bank, table_write_index};

  // NEXT HOPS BELOW, CLASS MAP ABOVE
  // A next hop is {host, valid, port}, a class entry {0, 0, 0, 0, high}.
  always_comb begin
    hop_class_write = 1'b0;
    hop_class_write_address = {1'b0, table_write_bank, table_write_index[7:0]};
    hop_class_write_data = {table_write_data[52:51], table_write_data[50:48]};
    if (table_write_valid && table_select == 2'd1 && table_write_index[9:8] == 2'd0)
      hop_class_write = 1'b1;
    if (table_write_valid && table_select == 2'd2 && table_write_index[9:6] == 4'd0) begin
      hop_class_write = 1'b1;
      hop_class_write_address = {1'b1, table_write_bank, 2'b00, table_write_index[5:0]};
      hop_class_write_data = {4'b0000, table_write_data[0]};
    end
  end

  // ENDPOINTS
  ram_tdp #(
    .WIDTH(41),
    .DEPTH(2 * NUM_ENDPOINTS)
  ) endpoints (
    .clock         (core_clk),
    .a_enable      (endpoint_write || endpoint_read[0]),
    .a_write_enable(endpoint_write),
    .a_address     (endpoint_write ? endpoint_write_address : endpoint_address[0]),
    .a_write_data  (table_write_data[40:0]),
    .a_read_data   (endpoint_data[0]),
    .b_enable      (endpoint_read[1]),
    .b_write_enable(1'b0),
    .b_address     (endpoint_address[1]),
    .b_write_data  (41'd0),
    .b_read_data   (endpoint_data[1])
  );

  // NEXT HOPS AND CLASSES
  ram_tdp #(
    .WIDTH(5),
    .DEPTH(1024)
  ) hop_classes (
    .clock         (core_clk),
    .a_enable      (hop_class_write || hop_class_read[0]),
    .a_write_enable(hop_class_write),
    .a_address     (hop_class_write ? hop_class_write_address : hop_class_address[0]),
    .a_write_data  (hop_class_write_data),
    .a_read_data   (hop_class_data[0]),
    .b_enable      (hop_class_read[1]),
    .b_write_enable(1'b0),
    .b_address     (hop_class_address[1]),
    .b_write_data  (5'd0),
    .b_read_data   (hop_class_data[1])
  );

endmodule
