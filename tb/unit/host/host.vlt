`verilator_config
// The ECP5 primitive models keep the vendor's upper-case module names.
lint_off -rule DECLFILENAME -file "*rtl/ecp5_models/*.sv"
