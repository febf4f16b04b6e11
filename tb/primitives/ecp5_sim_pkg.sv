// Simulation hooks shared by the ECP5 primitive models.
`timescale 1ps/1fs
package ecp5_sim_pkg;

  // PLL UNLOCK HOOK
  // Every EHXPLLL model watches the request count and drops LOCK for the
  // length given with the latest request.
  int unsigned pll_unlock_requests = 0;
  realtime     pll_unlock_length   = 0.0;

  function automatic void pll_request_unlock(input realtime length);
    pll_unlock_length = length;
    pll_unlock_requests++;
  endfunction

endpackage
