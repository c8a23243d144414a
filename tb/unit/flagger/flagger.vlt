`verilator_config

// The package holds constants for every core unit, and the flagger uses only BINS.
lint_off -rule UNUSEDPARAM -file "*/station_pkg.sv"

// Every stage carries the same tag record, and the last stage no longer needs
// the seed and integration-period bits.
lint_off -rule UNUSEDSIGNAL -file "*/rfi_flagger.sv" -match "*tag_h*"

// The median step adds one extra low bit so that its carry completes a negation.
lint_off -rule UNUSEDSIGNAL -file "*/rfi_flagger.sv" -match "*moved_sum*"
