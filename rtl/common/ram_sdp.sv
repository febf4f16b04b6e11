// Block RAM with one write port and one read port on one clock.
module ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clock,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data
);

`ifndef SYNTHESIS
  import ram_check_pkg::*;
`endif

  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clock)
    if (write_enable)
      memory[write_address] <= write_data;

`ifdef SYNTHESIS
  always_ff @(posedge clock)
    if (read_enable)
      read_data <= memory[read_address];
`else
  // DP16KD leaves the read data undefined when the other port writes the
  // same address, so the model poisons it and counts the collision.
  always_ff @(posedge clock)
    if (read_enable) begin
      if (write_enable && write_address == read_address) begin
        read_data <= POISON[WIDTH-1:0];
        record_collision($sformatf("%m"), 32'(read_address));
      end else begin
        read_data <= memory[read_address];
      end
    end
`endif

endmodule
