`verilator_config

// Count only the RTL
coverage_off -file "*tb/*"
