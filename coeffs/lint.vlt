`verilator_config
// The package is linted on its own, so none of its tables has a user yet.
lint_off -rule UNUSEDPARAM -file "*/station_coeffs_pkg.sv"
