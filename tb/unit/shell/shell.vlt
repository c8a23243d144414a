`verilator_config
// The ECP5 models keep the vendor's primitive names, parameters and event-driven style.
lint_off -rule DECLFILENAME -file "*rtl/ecp5_models/*"
lint_off -rule UNUSEDPARAM -file "*rtl/ecp5_models/*"
lint_off -rule BLKSEQ -file "*rtl/ecp5_models/*"
lint_off -rule PROCASSINIT -file "*rtl/ecp5_models/*"
lint_off -rule ZERODLY -file "*rtl/ecp5_models/*"
// The DELAYF limit flag is not needed, because training counts its own steps.
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/lane_io.sv" -match "*CFLAG*"
// Only the top bits of the divide-by-three product and the pair part of the deadline are used.
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/time_base.sv" -match "*biased_times*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/time_base.sv" -match "*deadline*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/bridge_read.sv" -match "*gap*"
// Unused PLL outputs, snapshot valid flags and reset tree ready levels are left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/clock_gen.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/station_top.sv" -match "*dst_valid*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/station_top.sv" -match "*'ready'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/station_top.sv" -match "*'table_*"
