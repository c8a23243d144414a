`verilator_config

// Count only the RTL. Coverage points in the top-level bench change its
// timing-controlled processes, so every case fails with them in.
coverage_off -file "*tb/*"
