// Block RAM with two read and write ports on one clock.
module ram_tdp #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clock,
  input  logic              a_enable,
  input  logic              a_write_enable,
  input  logic [ADDR_W-1:0] a_address,
  input  logic [WIDTH-1:0]  a_write_data,
  output logic [WIDTH-1:0]  a_read_data,
  input  logic              b_enable,
  input  logic              b_write_enable,
  input  logic [ADDR_W-1:0] b_address,
  input  logic [WIDTH-1:0]  b_write_data,
  output logic [WIDTH-1:0]  b_read_data
);

`ifndef SYNTHESIS
  import ram_check_pkg::*;
`endif

  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clock)
    if (a_enable) begin
      if (a_write_enable)
        memory[a_address] <= a_write_data;
`ifndef SYNTHESIS
      if (b_enable && b_write_enable && b_address == a_address) begin
        a_read_data <= POISON[WIDTH-1:0];
        record_collision($sformatf("%m port A"), 32'(a_address));
      end else
`endif
        a_read_data <= memory[a_address];
    end

  always_ff @(posedge clock)
    if (b_enable) begin
      if (b_write_enable)
        memory[b_address] <= b_write_data;
`ifndef SYNTHESIS
      if (a_enable && a_write_enable && a_address == b_address) begin
        b_read_data <= POISON[WIDTH-1:0];
        record_collision($sformatf("%m port B"), 32'(b_address));
      end else
`endif
        b_read_data <= memory[b_address];
    end

endmodule
