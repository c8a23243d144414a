`verilator_config
// The package holds the constants of every core unit, and each unit uses a few.
lint_off -rule UNUSEDPARAM -file "*/station_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/station_coeffs_pkg.sv"
// Channels 1 to 7 leave their side band open, because channel 0 carries the flags.
lint_off -rule PINCONNECTEMPTY -file "*/envelope_beamformer.sv" -match "*out_side*"
// The flagger's settled flag is not needed behind the flagger.
lint_off -rule PINCONNECTEMPTY -file "*/station_core.sv" -match "*out_settled*"
// All channels run in lockstep, so the stream qualifiers of the V flaggers
// and of synthesis banks 1 to 3 are left unused.
lint_off -rule UNUSEDSIGNAL -file "*/station_core.sv" -match "*kept_*"
lint_off -rule UNUSEDSIGNAL -file "*/station_core.sv" -match "*synth_*"
// A right operand that is as wide as its node keeps a top bit that the shifted sum drops.
lint_off -rule UNUSEDSIGNAL -file "*/envelope_channel.sv" -match "*right_value*"
// The synthesis bank needs only the odd-hop bit of the stream's hop fields.
lint_off -rule UNUSEDSIGNAL -file "*/synthesis_bank.sv" -match "*in_hop*"
// Only (R M) >> 4 is kept, so the low four bits of the low product drop out.
lint_off -rule UNUSEDSIGNAL -file "*/rfi_ratio_product.sv" -match "*low_product*"
// Delay lines hold data only and take no reset; the port keeps every instance alike.
lint_off -rule UNUSEDSIGNAL -file "*/fft_delay.sv" -match "*rst_n*"
