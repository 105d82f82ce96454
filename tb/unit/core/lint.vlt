`verilator_config
lint_off -rule UNUSEDPARAM -file "*/fabric_pkg.sv"
