`verilator_config
// package constants are shared, not every unit uses every one
lint_off -rule UNUSEDPARAM -file "*/pwe_pkg.sv"
lint_off -rule DECLFILENAME -file "*/pwe_pkg.sv"
