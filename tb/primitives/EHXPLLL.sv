// Behavioral model of the ECP5 EHXPLLL with a hook that takes its lock away.
`timescale 1ps/1fs
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  import ecp5_sim_pkg::*;

  // The model derives every output from the parameters and the measured
  // CLKI period. CLKFB, the dynamic phase inputs, standby and the output
  // enables are not modelled, and the lock time is shortened to keep runs
  // short.
  localparam int LOCK_CYCLES   = 50;   // CLKI cycles from a running input to LOCK
  localparam int START_CYCLES  = 10;   // CLKI cycles before the outputs start
  localparam real VCO_MIN_MHZ  = 400.0;
  localparam real VCO_MAX_MHZ  = 800.0;
  localparam real RELOCK_RATE  = 1.02; // output rate while relocking after a hook request

  // OUTPUT SETTINGS
  /* verilator lint_off WIDTHEXPAND */
  function automatic int feedback_divider();
    case (FEEDBK_PATH)
      "CLKOP", "INT_OP":   return CLKOP_DIV;
      "CLKOS", "INT_OS":   return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default:             return 0;
    endcase
  endfunction

  // A coarse phase equal to the divider less one is zero phase, and each
  // fine step is an eighth of a VCO cycle.
  function automatic real phase_cycles(input int divider, input int coarse, input int fine);
    return real'(coarse - (divider - 1)) + real'(fine) / 8.0;
  endfunction

  logic [3:0] clock_out = 4'b0000;
  logic       locked    = 1'b0;
  logic       running   = 1'b0;
  logic       glitch    = 1'b0;
  int unsigned epoch    = 0;
  real        vco_period = 0.0;    // ps
  real        rate      = 1.0;
  realtime    reference = 0.0;     // an edge time the feedback output is aligned to

  assign CLKOP    = clock_out[0];
  assign CLKOS    = clock_out[1];
  assign CLKOS2   = clock_out[2];
  assign CLKOS3   = clock_out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clock_out[0];

  // OUTPUT GENERATOR
  // Each output keeps its edges on an absolute grid from the reference, so
  // outputs of one VCO stay aligned. A change of epoch stops the current
  // run at its next edge, with a runt pulse when a glitch was requested.
  task automatic run_output(input int index, input int divider, input real phase, input bit enabled);
    real     period;
    realtime edge_time;
    int unsigned my_epoch;
    if (!enabled) return;
    forever begin
      wait (running);
      my_epoch  = epoch;
      period    = vco_period * divider / rate;
      edge_time = reference + phase * vco_period;
      while (edge_time <= $realtime) edge_time += period;
      while (my_epoch == epoch) begin
        #(edge_time - $realtime);
        if (my_epoch != epoch) break;
        clock_out[index] = 1'b1;
        #(edge_time + period / 2.0 - $realtime);
        clock_out[index] = 1'b0;
        edge_time += period;
      end
      if (glitch) begin
        clock_out[index] = 1'b1;
        #(period * 0.15);
        clock_out[index] = 1'b0;
      end
    end
  endtask

  // LOCK SEQUENCE
  task automatic measure_and_lock();
    realtime first_edge;
    real     input_period;
    real     vco_mhz;
    @(posedge CLKI);
    first_edge = $realtime;
    @(posedge CLKI);
    if (RST === 1'b1) return;
    input_period = $realtime - first_edge;
    vco_period   = input_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
    vco_mhz      = 1.0e6 / vco_period;
    if (vco_mhz < VCO_MIN_MHZ || vco_mhz > VCO_MAX_MHZ)
      $display("ERROR: %m: VCO at %0.3f MHz is outside %0.0f to %0.0f MHz", vco_mhz, VCO_MIN_MHZ, VCO_MAX_MHZ);
    for (int cycle = 2; cycle < START_CYCLES; cycle++) begin
      @(posedge CLKI);
      if (RST === 1'b1) return;
    end
    rate      = 1.0;
    reference = $realtime - phase_cycles(feedback_divider(), feedback_coarse(), feedback_fine()) * vco_period;
    glitch    = 1'b0;
    running   = 1'b1;
    epoch++;
    for (int cycle = START_CYCLES; cycle < LOCK_CYCLES; cycle++) begin
      @(posedge CLKI);
      if (RST === 1'b1) return;
    end
    locked = 1'b1;
  endtask

  function automatic int feedback_coarse();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return CLKOS_CPHASE;
      "CLKOS2", "INT_OS2": return CLKOS2_CPHASE;
      "CLKOS3", "INT_OS3": return CLKOS3_CPHASE;
      default:             return CLKOP_CPHASE;
    endcase
  endfunction

  function automatic int feedback_fine();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return CLKOS_FPHASE;
      "CLKOS2", "INT_OS2": return CLKOS2_FPHASE;
      "CLKOS3", "INT_OS3": return CLKOS3_FPHASE;
      default:             return CLKOP_FPHASE;
    endcase
  endfunction

  /* verilator lint_on WIDTHEXPAND */

  function automatic void stop_outputs(input bit with_glitch);
    locked  = 1'b0;
    running = 1'b0;
    glitch  = with_glitch;
    epoch++;
  endfunction

  initial
    fork
      run_output(0, CLKOP_DIV,  phase_cycles(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE),  CLKOP_ENABLE  == "ENABLED");
      run_output(1, CLKOS_DIV,  phase_cycles(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE),  CLKOS_ENABLE  == "ENABLED");
      run_output(2, CLKOS2_DIV, phase_cycles(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE), CLKOS2_ENABLE == "ENABLED");
      run_output(3, CLKOS3_DIV, phase_cycles(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE), CLKOS3_ENABLE == "ENABLED");
    join_none

  initial begin
    if (feedback_divider() == 0)
      $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    // RST is often tied off, so the waits below can be constant.
    /* verilator lint_off WAITCONST */
    forever begin
      wait (RST !== 1'b1);
      measure_and_lock();
      wait (RST === 1'b1);
      stop_outputs(1'b0);
    end
    /* verilator lint_on WAITCONST */
  end

  // HOOK
  // The outputs stop with a runt pulse, run fast for the second half of the
  // request and fall back into phase when LOCK returns.
  initial begin
    int unsigned handled;
    realtime length;
    handled = 0;
    forever begin
      wait (pll_unlock_requests != handled);
      handled = pll_unlock_requests;
      length  = pll_unlock_length;
      if (!running) continue;
      stop_outputs(1'b1);
      #(length / 2.0);
      glitch    = 1'b0;
      rate      = RELOCK_RATE;
      reference = $realtime;
      running   = 1'b1;
      epoch++;
      #(length / 2.0);
      rate      = 1.0;
      reference = $realtime;
      epoch++;
      locked    = 1'b1;
    end
  end

endmodule
