# Top-level and core-level testbenches

TOP_BUILD   := $(BUILD)/top
TOP_RTL      = $(RTL_PKG) rtl/host/host_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/host/*.sv))) \
               $(RTL_WRAP) $(sort $(wildcard rtl/ecp5_models/*.sv)) $(sort $(wildcard rtl/shell/*.sv)) \
               $(RTL_CORE) rtl/top/station_top.sv
TOP_TB      := tb/top/adc_model.sv tb/top/rgmii_phy.sv tb/top/reset_hooks.sv tb/top/tb_top.sv
TOP_JOBS    ?= 6
TOP_CFLAGS  ?= -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
TOP_VFLAGS   = --binary --timing -j $(TOP_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 $(TOP_CFLAGS)
TOP_CASE_JOBS ?= 5
TOP_RUN      = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_top.py --binary $(TOP_BUILD)/obj/Vtb_top \
               --pps-binary $(TOP_BUILD)/pps/Vtb_top --work $(TOP_BUILD)/run --jobs $(TOP_CASE_JOBS)

.PHONY: test-top test-top-core sim-top-full test-top-negative

$(TOP_BUILD)/obj/Vtb_top: $(TOP_RTL) $(TOP_TB)
	@mkdir -p $(TOP_BUILD)
	@echo "test-top: verilating station_top with the top-level testbench"
	verilator $(TOP_VFLAGS) --top-module tb_top -Mdir $(TOP_BUILD)/obj -o Vtb_top \
	  $(TOP_RTL) $(TOP_TB) > $(TOP_BUILD)/verilate.log 2>&1 || { tail -30 $(TOP_BUILD)/verilate.log; exit 1; }

# The same bench with the nominal second scaled to 100 us (18,000 samples, 12,500 host clocks),
# for cases that span many PPS periods. Verilator takes no defparam below the top, so the
# two modules are copied with the new defaults, and the build stops if a copy is unchanged.
TOP_PPS_SCALED = $(TOP_BUILD)/pps/time_base.sv $(TOP_BUILD)/pps/second_counter.sv
TOP_PPS_RTL    = $(filter-out rtl/shell/time_base.sv rtl/host/second_counter.sv,$(TOP_RTL)) $(TOP_PPS_SCALED)

$(TOP_BUILD)/pps/time_base.sv: rtl/shell/time_base.sv mk/top_tb.mk
	@mkdir -p $(@D)
	sed 's/parameter int INTERVAL = 180_000_000/parameter int INTERVAL = 18000/' $< > $@
	grep -q 'INTERVAL = 18000' $@

$(TOP_BUILD)/pps/second_counter.sv: rtl/host/second_counter.sv mk/top_tb.mk
	@mkdir -p $(@D)
	sed 's/parameter int NOMINAL = 125_000_000/parameter int NOMINAL = 12500/' $< > $@
	grep -q 'NOMINAL = 12500' $@

$(TOP_BUILD)/pps/Vtb_top: $(TOP_PPS_RTL) $(TOP_TB)
	@echo "test-top: verilating station_top with a 100 us PPS period"
	verilator $(TOP_VFLAGS) --top-module tb_top -Mdir $(TOP_BUILD)/pps -o Vtb_top \
	  $(TOP_PPS_RTL) $(TOP_TB) > $(TOP_BUILD)/pps.verilate.log 2>&1 || { tail -30 $(TOP_BUILD)/pps.verilate.log; exit 1; }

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
test-top: $(TOP_BUILD)/obj/Vtb_top $(TOP_BUILD)/pps/Vtb_top $(TOP_BUILD)/core/Vtb_core
	@status=0; \
	$(TOP_CORE_RUN) --work $(TOP_BUILD)/core/run || status=1; \
	$(TOP_RUN) || status=1; \
	exit $$status

# every case with more windows, all PPS positions and both skew calibrations
sim-top-full: $(TOP_BUILD)/obj/Vtb_top $(TOP_BUILD)/pps/Vtb_top $(TOP_BUILD)/core/Vtb_core
	@status=0; \
	$(TOP_CORE_RUN) --work $(TOP_BUILD)/core/run-full --full || status=1; \
	$(TOP_RUN) --full || status=1; \
	exit $$status

TEST_TARGETS += test-top
FULL_TARGETS += sim-top-full

# Break each new check on purpose (a wrong expectation) and require its case to fail with
# that check's message. An SDRAM violation that leaves the run going and a simulator that
# exits 3 after a clean run must fail the case too. Outside CI, because each run is a whole case.
TOP_NEGATIVE_WORK = $(TOP_BUILD)/negative
TOP_RECOVERY_RUN  = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_recovery.py \
                    --binary $(TOP_BUILD)/obj/Vtb_top --known /dev/null --jobs 1

test-top-negative: $(TOP_BUILD)/obj/Vtb_top $(TOP_BUILD)/pps/Vtb_top $(TOP_BUILD)/core/Vtb_core
	@mkdir -p $(TOP_NEGATIVE_WORK)
	$(TOP_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/edges --only "1 pulse" --break pps-edges \
	  | tee $(TOP_NEGATIVE_WORK)/edges.log | grep -q "FAIL 1 pulse.*PPS_EDGES 0x0101 after the arming"
	$(TOP_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/settle --only "8 host" --break settle \
	  | tee $(TOP_NEGATIVE_WORK)/settle.log | grep -q "FAIL 8 host.*of idling after the case"
	$(TOP_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/stall --only "14 event" --break stall \
	  | tee $(TOP_NEGATIVE_WORK)/stall.log | grep -q "FAIL 14 event"
	$(TOP_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/placement --full --only "uncalibrated" --break right-floor \
	  | tee $(TOP_NEGATIVE_WORK)/placement.log | grep -q "FAIL 4 ADC1 skew +1 bit uncalibrated.*model places sample zero at ADC0 306608 and ADC1 306607"
	$(TOP_RECOVERY_RUN) --work $(TOP_NEGATIVE_WORK)/windows --only "S7 left" --break windows \
	  | tee $(TOP_NEGATIVE_WORK)/windows.log | grep -q "FAIL S7 left.*overruns \[1, 0\]"
	$(TOP_RECOVERY_RUN) --work $(TOP_NEGATIVE_WORK)/loss --only "S5 ADC1" --break loss-time \
	  | tee $(TOP_NEGATIVE_WORK)/loss.log | grep -q "FAIL S5 ADC1.*above 0.1 us"
	$(TOP_RECOVERY_RUN) --rearm --work $(TOP_NEGATIVE_WORK)/command --only "S11 core reset then left retrain" --break restart \
	  | tee $(TOP_NEGATIVE_WORK)/command.log | grep -q "FAIL S11 core reset then left retrain.*CONTROL 0x2 gave 1 core resets"
	$(TOP_RECOVERY_RUN) --rearm --work $(TOP_NEGATIVE_WORK)/recoveries --only "S10 right then left" --break restart \
	  | tee $(TOP_NEGATIVE_WORK)/recoveries.log | grep -q "FAIL S10 right then left.*RECOVERY_COUNT went from 0 to [12], 3 or 4 more"
	$(TOP_RECOVERY_RUN) --rearm --full --work $(TOP_NEGATIVE_WORK)/rearmed --only "S10 left DCO lost late" --break status \
	  | tee $(TOP_NEGATIVE_WORK)/rearmed.log | grep -q "FAIL S10 left DCO lost late.*STATUS 0x3f after the events of the re-arm, 0x7f expected"
	$(TOP_CORE_RUN) --work $(TOP_NEGATIVE_WORK)/write --plant-write \
	  | tee $(TOP_NEGATIVE_WORK)/write.log | grep -q "FAIL reset: write right after the reset takes effect"
	$(TOP_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/violation --only "1 pulse" --plusargs +sdram_violation_us=200 \
	  | tee $(TOP_NEGATIVE_WORK)/violation.log | grep -q "FAIL 1 pulse.*SDRAM model: 1 violation lines"
	printf '#!/bin/sh\n"%s" "$$@"\nexit 3\n' "$(abspath $(TOP_BUILD)/obj/Vtb_top)" > $(TOP_NEGATIVE_WORK)/exit3.sh
	chmod +x $(TOP_NEGATIVE_WORK)/exit3.sh
	$(TOP_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/exit --only "1 pulse" --binary $(TOP_NEGATIVE_WORK)/exit3.sh \
	  | tee $(TOP_NEGATIVE_WORK)/exit.log | grep -q "FAIL 1 pulse.*simulator exit 3"
	printf 'reset: event | a prefix of real check names\n' > $(TOP_NEGATIVE_WORK)/prefix.txt
	$(TOP_CORE_RUN) --work $(TOP_NEGATIVE_WORK)/prefix --known $(TOP_NEGATIVE_WORK)/prefix.txt \
	  | tee $(TOP_NEGATIVE_WORK)/prefix.log | grep -q "FAIL reset: event: listed"
	@echo "test-top-negative: every broken check failed its case"

# DCO lost and returned mid-training on each side, and the core PLL lock time-out
GEARING_RUN = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_gearing.py \
              --binary $(TOP_BUILD)/obj/Vtb_top --jobs 2

.PHONY: test-gearing test-gearing-negative

test-gearing: $(TOP_BUILD)/obj/Vtb_top
	$(GEARING_RUN) --work $(TOP_BUILD)/gearing

# The same cases with the sequence skipped and with the PLL lock ignored must fail on the
# lane phases, the event data and the restarts.
test-gearing-negative: $(TOP_BUILD)/obj/Vtb_top
	@mkdir -p $(TOP_NEGATIVE_WORK)
	-$(GEARING_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/gearing-skip --only "G1 ADC0" --skip-gearing \
	  > $(TOP_NEGATIVE_WORK)/gearing-skip.log 2>&1
	grep -q "FAIL after retraining: ADC0 IDDRX2F cells in the wrong phase" $(TOP_NEGATIVE_WORK)/gearing-skip.log
	grep -q "FAIL event 1: .*differ" $(TOP_NEGATIVE_WORK)/gearing-skip.log
	-$(GEARING_RUN) --known /dev/null --work $(TOP_NEGATIVE_WORK)/gearing-lock --only "G2" --ignore-core-lock \
	  > $(TOP_NEGATIVE_WORK)/gearing-lock.log 2>&1
	grep -q "FAIL 0 restarts of the left side" $(TOP_NEGATIVE_WORK)/gearing-lock.log
	@echo "test-gearing-negative: the skipped sequence and the ignored lock both failed their cases"

TEST_TARGETS += test-gearing
