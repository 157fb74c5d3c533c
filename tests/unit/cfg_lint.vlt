`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtr_pkg.sv"
