// Named checks with a plusarg that corrupts the expectation of one of them.
package host_check_pkg;

  int    checks_passed = 0;
  int    checks_failed = 0;
  string corrupt_name  = "";
  bit    corrupt_used  = 1'b0;

  function automatic void checks_begin();
    if (!$value$plusargs("corrupt=%s", corrupt_name))
      corrupt_name = "";
  endfunction

  // With +corrupt=NAME every check of that name runs against a wrong
  // expectation and must fail.
  function automatic bit corrupted(input string name);
    if (name != corrupt_name)
      return 1'b0;
    corrupt_used = 1'b1;
    return 1'b1;
  endfunction

  function automatic void check_value(input string name, input logic [63:0] got,
                                      input logic [63:0] expected);
    if (corrupted(name))
      expected = expected ^ 64'd1;
    if (got === expected) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL %s: got 0x%0h, expected 0x%0h at %0t", name, got, expected, $time);
    end
  endfunction

  function automatic void check_true(input string name, input bit condition, input string detail);
    if (corrupted(name))
      condition = !condition;
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL %s: %s at %0t", name, detail, $time);
    end
  endfunction

  // Prints the summary and returns the exit status.
  function automatic int checks_end(input int collisions);
    check_value("collisions", 64'(collisions), 64'd0);
    if (corrupt_name != "" && !corrupt_used) begin
      checks_failed++;
      $display("FAIL %s: no check of that name ran", corrupt_name);
    end
    $display("%0d checks passed, %0d failed", checks_passed, checks_failed);
    return checks_failed == 0 ? 0 : 1;
  endfunction

endpackage
