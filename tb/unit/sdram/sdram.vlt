`verilator_config
// The read data delay of the pin registers exists in simulation only.
lint_off -rule ASSIGNDLY -file "*rtl/shell/sdram_pins.sv"
lint_off -rule STMTDLY -file "*rtl/shell/sdram_pins.sv"
