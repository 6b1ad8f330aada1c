`verilator_config
// The package serves every unit, so each one leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/its_pkg.sv"
