`verilator_config
// The read data delay of the pin registers exists in simulation only.
lint_off -rule ASSIGNDLY -file "*rtl/shell/sdram_pins.sv"
lint_off -rule STMTDLY -file "*rtl/shell/sdram_pins.sv"
// The pin registers take the SDRAM reset synchronously and the rest of the domain
// asynchronously, so that a reset changes the pins only on a clock edge.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/trace_capture.sv" -match "*sdram_rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/station_top.sv" -match "*sdram_rst_n*"
