// Simulation-only record of block RAM read and write collisions.
package ram_check_pkg;

`ifdef VERILATOR
  localparam logic [511:0] POISON = {512{1'b1}};
`else
  localparam logic [511:0] POISON = {512{1'bx}};
`endif

  int unsigned collisions = 0;

  function automatic void record_collision(input string where, input int unsigned address);
    collisions++;
    $display("ERROR: block RAM read and write of one address in one cycle: %s address %0d at %0t",
             where, address, $time);
  endfunction

endpackage
