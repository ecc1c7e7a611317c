`verilator_config
// the shared package carries sizes for every unit
lint_off -rule UNUSEDPARAM -file "*jcr_pkg.sv"
