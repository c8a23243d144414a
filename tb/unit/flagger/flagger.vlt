`verilator_config

// The package holds constants for every core unit, and the flagger uses only BINS.
lint_off -rule UNUSEDPARAM -file "*/station_pkg.sv"

// The ratio test needs only (R M) >> 4, so the four low product bits drop out.
lint_off -rule UNUSEDSIGNAL -file "*/rfi_ratio_product.sv" -match "*low_product*"
