# Full-length rate runs and the sample count wrap, outside CI

RATE_BUILD := $(BUILD)/rates
RATE_TB    := tb/rates/rate_adc.sv tb/top/rgmii_phy.sv tb/top/reset_hooks.sv tb/top/sdram_model.sv tb/top/tb_top.sv tb/rates/tb_rates.sv
RATE_JOBS  ?= 4
RATE_RUN    = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top:tb/rates $(PYTHON) tb/rates/run_rates.py \
              --binary $(RATE_BUILD)/obj/Vtb_rates

.PHONY: sim-rates sim-rates-wrap sim-rates-check

$(RATE_BUILD)/obj/Vtb_rates: $(TOP_RTL) $(RATE_TB)
	@mkdir -p $(RATE_BUILD)
	@echo "sim-rates: verilating station_top with the procedural ADC stimulus"
	verilator --binary --timing -j $(RATE_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 \
	  $(TOP_CFLAGS) --top-module tb_rates -Mdir $(RATE_BUILD)/obj -o Vtb_rates \
	  $(TOP_RTL) $(RATE_TB) > $(RATE_BUILD)/verilate.log 2>&1 || { tail -30 $(RATE_BUILD)/verilate.log; exit 1; }

# random and periodic events side by side, then the wrap
sim-rates: $(RATE_BUILD)/obj/Vtb_rates
	$(RATE_RUN) --work $(RATE_BUILD)/run --cases random periodic wrap

sim-rates-wrap: $(RATE_BUILD)/obj/Vtb_rates
	$(RATE_RUN) --work $(RATE_BUILD)/run --cases wrap

# a short random run and the wrap, then the same checks on planted faults, each of which must fail
sim-rates-check: $(RATE_BUILD)/obj/Vtb_rates
	$(RATE_RUN) --work $(RATE_BUILD)/check --cases short wrap --plant

FULL_TARGETS += sim-rates
