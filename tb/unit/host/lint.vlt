`verilator_config
// The shared package carries constants for every unit.
lint_off -rule UNUSEDPARAM -file "*jcr_pkg.sv"
