# Top-level and core-level testbenches

TOP_BUILD   := $(BUILD)/top
TOP_RTL      = $(RTL_PKG) rtl/host/host_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/host/*.sv))) \
               $(RTL_WRAP) $(sort $(wildcard rtl/ecp5_models/*.sv)) $(sort $(wildcard rtl/shell/*.sv)) \
               $(RTL_CORE) rtl/top/station_top.sv
TOP_TB      := tb/top/adc_model.sv tb/top/rgmii_phy.sv tb/top/reset_hooks.sv tb/top/tb_top.sv
TOP_JOBS    ?= 6
TOP_CFLAGS  ?= -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
TOP_VFLAGS   = --binary --timing -j $(TOP_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 $(TOP_CFLAGS)
TOP_RUN      = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_top.py --binary $(TOP_BUILD)/obj/Vtb_top \
               --work $(TOP_BUILD)/run --jobs 5

.PHONY: test-top test-top-core sim-top-full

$(TOP_BUILD)/obj/Vtb_top: $(TOP_RTL) $(TOP_TB)
	@mkdir -p $(TOP_BUILD)
	@echo "test-top: verilating station_top with the top-level testbench"
	verilator $(TOP_VFLAGS) --top-module tb_top -Mdir $(TOP_BUILD)/obj -o Vtb_top \
	  $(TOP_RTL) $(TOP_TB) > $(TOP_BUILD)/verilate.log 2>&1 || { tail -30 $(TOP_BUILD)/verilate.log; exit 1; }

$(TOP_BUILD)/core/Vtb_core: $(RTL_PKG) $(RTL_WRAP) $(RTL_CORE) tb/top/tb_core.sv
	@mkdir -p $(TOP_BUILD)/core
	@echo "test-top-core: verilating station_core with the core-level testbench"
	verilator $(TOP_VFLAGS) --top-module tb_core -Mdir $(TOP_BUILD)/core -o Vtb_core \
	  $(RTL_PKG) $(RTL_WRAP) $(RTL_CORE) tb/top/tb_core.sv \
	  > $(TOP_BUILD)/core.verilate.log 2>&1 || { tail -30 $(TOP_BUILD)/core.verilate.log; exit 1; }

TOP_CORE_RUN = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_core.py --binary $(TOP_BUILD)/core/Vtb_core

test-top-core: $(TOP_BUILD)/core/Vtb_core
	$(TOP_CORE_RUN) --work $(TOP_BUILD)/core/run

# run both benches and fail at the end, so that one failure does not hide the other's results
test-top: $(TOP_BUILD)/obj/Vtb_top $(TOP_BUILD)/core/Vtb_core
	@status=0; \
	$(TOP_CORE_RUN) --work $(TOP_BUILD)/core/run || status=1; \
	$(TOP_RUN) || status=1; \
	exit $$status

# every case with more windows, all PPS positions and both skew calibrations
sim-top-full: $(TOP_BUILD)/obj/Vtb_top $(TOP_BUILD)/core/Vtb_core
	@status=0; \
	$(TOP_CORE_RUN) --work $(TOP_BUILD)/core/run-full --full || status=1; \
	$(TOP_RUN) --full || status=1; \
	exit $$status

TEST_TARGETS += test-top
FULL_TARGETS += sim-top-full
