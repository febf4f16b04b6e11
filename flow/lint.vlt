`verilator_config
// Simulation models of the ECP5 primitives declare every parameter of the cell
lint_off -rule UNUSEDPARAM -file "*tb/primitives/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/primitives/*"
lint_off -rule ZERODLY -file "*tb/primitives/*"
// The receive reset level feeds both a reset synchronizer and the FIFO's own synchronizers
lint_off -rule SYNCASYNCNET -file "*rtl/top/router_core.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/common/async_fifo.sv"
