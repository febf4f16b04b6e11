// Block RAM with one write port and one read port on independent clocks.
module ram_dual_clock #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              write_clock,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_clock,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data
);

`ifndef SYNTHESIS
  import ram_check_pkg::*;
`endif

  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clock)
    if (write_enable)
      memory[write_address] <= write_data;

`ifdef SYNTHESIS
  always_ff @(posedge read_clock)
    if (read_enable)
      read_data <= memory[read_address];
`else
  // COLLISION CHECK
  // With unrelated clocks DP16KD gives no defined read of an address written
  // close to the read edge. A read of an address written since the previous
  // read edge is poisoned and counted. A write that lands in the same instant
  // as an earlier-scheduled read of its address is counted by the write side.
  realtime            written_at [DEPTH];
  realtime            read_edge;           // time of the latest read clock edge
  logic               read_edge_enabled;
  logic [ADDR_W-1:0]  read_edge_address;

  initial begin
    for (int i = 0; i < DEPTH; i++)
      written_at[i] = -1.0;
    read_edge         = -1.0;
    read_edge_enabled = 1'b0;
    read_edge_address = '0;
  end

  // Blocking updates let each side see the other's record from the same instant.
  /* verilator lint_off BLKSEQ */
  always @(posedge write_clock)
    if (write_enable) begin
      written_at[write_address] = $realtime;
      if (read_edge_enabled && read_edge == $realtime && read_edge_address == write_address)
        record_collision($sformatf("%m write side"), 32'(write_address));
    end

  always @(posedge read_clock) begin
    if (read_enable) begin
      if (written_at[read_address] > read_edge) begin
        read_data <= POISON[WIDTH-1:0];
        record_collision($sformatf("%m read side"), 32'(read_address));
      end else begin
        read_data <= memory[read_address];
      end
    end
    read_edge         = $realtime;
    read_edge_enabled = read_enable;
    read_edge_address = read_address;
  end
  /* verilator lint_on BLKSEQ */
`endif

endmodule
