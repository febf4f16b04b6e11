// Descriptor crossbar between registers, for out-of-context timing.
module crossbar_timing
  import router_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic [NUM_PORTS-1:0]             desc_valid,
  output logic [NUM_PORTS-1:0]             desc_ready,
  input  descriptor_t [NUM_PORTS-1:0]      desc,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0] desc_port,
  input  logic                             host_desc_valid,
  output logic                             host_desc_ready,
  input  descriptor_t                      host_desc,
  input  logic [PORT_W-1:0]                host_desc_port,
  output logic [NUM_PORTS-1:0]             in_valid,
  input  logic [NUM_PORTS-1:0]             in_ready,
  output descriptor_t [NUM_PORTS-1:0]      in_desc
);

  logic                             reset_in;
  logic [NUM_PORTS-1:0]             desc_valid_in;
  descriptor_t [NUM_PORTS-1:0]      desc_in;
  logic [NUM_PORTS-1:0][PORT_W-1:0] desc_port_in;
  logic [NUM_PORTS-1:0]             in_ready_in;
  logic                             host_desc_valid_in;
  descriptor_t                      host_desc_in;
  logic [PORT_W-1:0]                host_desc_port_in;
  logic                             host_desc_ready_out;
  logic [NUM_PORTS-1:0]             desc_ready_out;
  logic [NUM_PORTS-1:0]             in_valid_out;
  descriptor_t [NUM_PORTS-1:0]      in_desc_out;

  always_ff @(posedge clock) begin
    reset_in      <= reset;
    desc_valid_in <= desc_valid;
    desc_in       <= desc;
    desc_port_in  <= desc_port;
    in_ready_in   <= in_ready;
    host_desc_valid_in <= host_desc_valid;
    host_desc_in       <= host_desc;
    host_desc_port_in  <= host_desc_port;
    host_desc_ready    <= host_desc_ready_out;
    desc_ready    <= desc_ready_out;
    in_valid      <= in_valid_out;
    in_desc       <= in_desc_out;
  end

  descriptor_crossbar crossbar (
    .core_clk  (clock),
    .core_reset(reset_in),
    .desc_valid(desc_valid_in),
    .desc_ready(desc_ready_out),
    .desc      (desc_in),
    .desc_port (desc_port_in),
    .host_desc_valid(host_desc_valid_in),
    .host_desc_ready(host_desc_ready_out),
    .host_desc      (host_desc_in),
    .host_desc_port (host_desc_port_in),
    .in_valid  (in_valid_out),
    .in_ready  (in_ready_in),
    .in_desc   (in_desc_out)
  );

endmodule
