`verilator_config
lint_off -rule UNUSEDPARAM -file "*router_pkg.sv"
