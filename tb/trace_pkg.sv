// Trace file, error count and the time origin shared by the testbench models.
`timescale 1ps/1fs
package trace_pkg;

  localparam int TRACE_PORTS = 8;

  int      trace_fd     = 0;
  int      trace_errors = 0;
  realtime trace_origin = 0.0;   // release of the first board reset

  // TRANSMIT ACTIVITY
  // Kept by the monitors for the drain and the closing summary.
  bit      trace_tx_busy [TRACE_PORTS];
  realtime trace_tx_last = 0.0;
  int      trace_tx_good [TRACE_PORTS];
  int      trace_tx_bad  [TRACE_PORTS];
  int      trace_rx_frames = 0;

  // CLOSING LINES
  // Monitors bound into the testbench keep their summary here, and the
  // testbench prints it at its finish, also when the run fails.
  string   trace_closing [$];

  function automatic void trace_open(input string path);
    for (int p = 0; p < TRACE_PORTS; p++) begin
      trace_tx_busy[p] = 1'b0;
      trace_tx_good[p] = 0;
      trace_tx_bad[p]  = 0;
    end
    trace_fd = $fopen(path, "w");
    if (trace_fd == 0)
      $fatal(1, "cannot write the trace file %s", path);
  endfunction

  function automatic void trace_close();
    if (trace_fd != 0) $fclose(trace_fd);
    trace_fd = 0;
  endfunction

  // Picoseconds from the origin, rounded.
  function automatic longint trace_stamp(input realtime when);
    return longint'(when - trace_origin);
  endfunction

  function automatic void trace_line(input string text);
    $fwrite(trace_fd, "%s\n", text);
  endfunction

  // A line written in parts, for the byte strings of punt and inject lines
  function automatic void trace_part(input string text);
    $fwrite(trace_fd, "%s", text);
  endfunction

  function automatic void trace_byte(input byte unsigned value);
    $fwrite(trace_fd, "%02x", value);
  endfunction

  function automatic void trace_error(input string text);
    trace_errors++;
    $display("ERROR %s (at %0.3f ns)", text, ($realtime - trace_origin) / 1000.0);
    if (trace_fd != 0) $fwrite(trace_fd, "error %s\n", text);
  endfunction

endpackage
