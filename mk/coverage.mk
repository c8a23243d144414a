# Line coverage of the RTL by the testbenches

# Every bench is built again with line coverage in its own folder, so the normal
# builds stay as they are. Each run of a covered binary writes its own data file
# under COVERAGE_DATA/<bench> and lists it in runs.txt there.
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_DATA   = $(abspath $(COVERAGE_BUILD)/data)
COVERAGE_VLT    = $(abspath tb/coverage/verilator)
COVERAGE_TOOL  := tb/coverage/verilator tb/coverage/rtl_only.vlt
COVERAGE_JOBS  := 3
COVERAGE_RUN    = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON)

COVERAGE_BENCHES := top resets recovery capture phy core banks flagger backend host memories mdio sdram shell
COVERAGE_MINIMUM := 90

.PHONY: coverage coverage-steps coverage-clean coverage-check coverage-check-negative \
        $(addprefix coverage-run-,$(COVERAGE_BENCHES))

# Builds and runs take three cores at most, so the steps run one at a time.
coverage:
	@$(MAKE) --no-print-directory -j1 coverage-steps

coverage-steps: coverage-clean $(addprefix coverage-run-,$(COVERAGE_BENCHES))
	$(MAKE) --no-print-directory coverage-check

coverage-clean:
	rm -rf $(COVERAGE_DATA) $(COVERAGE_BUILD)/report
	@mkdir -p $(COVERAGE_DATA)

# Prerequisites name variables of mk files that sort after this one.
.SECONDEXPANSION:

# top-level and core-level benches
COVERAGE_TOP       := $(COVERAGE_BUILD)/top
COVERAGE_TOP_FLAGS := --binary --timing -j $(COVERAGE_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 \
                      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

$(COVERAGE_TOP)/obj/Vtb_top: $$(TOP_RTL) $$(TOP_TB) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	@echo "coverage: verilating station_top with the top-level testbench"
	$(COVERAGE_VLT) $(COVERAGE_TOP_FLAGS) --top-module tb_top -Mdir $(@D) -o Vtb_top \
	  $(TOP_RTL) $(TOP_TB) > $(COVERAGE_TOP)/verilate.log 2>&1 || { tail -30 $(COVERAGE_TOP)/verilate.log; exit 1; }

# Copies with the second scaled to 100 us, as for the normal PPS bench
$(COVERAGE_TOP)/pps-src/time_base.sv: rtl/shell/time_base.sv
	@mkdir -p $(@D)
	sed 's/parameter int INTERVAL = 180_000_000/parameter int INTERVAL = 18000/' $< > $@
	grep -q 'INTERVAL = 18000' $@

$(COVERAGE_TOP)/pps-src/second_counter.sv: rtl/host/second_counter.sv
	@mkdir -p $(@D)
	sed 's/parameter int NOMINAL = 125_000_000/parameter int NOMINAL = 12500/' $< > $@
	grep -q 'NOMINAL = 12500' $@

COVERAGE_PPS_SRC = $(COVERAGE_TOP)/pps-src/time_base.sv $(COVERAGE_TOP)/pps-src/second_counter.sv
COVERAGE_PPS_RTL = $(filter-out rtl/shell/time_base.sv rtl/host/second_counter.sv,$(TOP_RTL)) $(COVERAGE_PPS_SRC)

$(COVERAGE_TOP)/pps/Vtb_top: $$(COVERAGE_PPS_RTL) $$(TOP_TB) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	@echo "coverage: verilating station_top with a 100 us PPS period"
	$(COVERAGE_VLT) $(COVERAGE_TOP_FLAGS) --top-module tb_top -Mdir $(@D) -o Vtb_top \
	  $(COVERAGE_PPS_RTL) $(TOP_TB) > $(COVERAGE_TOP)/pps.verilate.log 2>&1 || { tail -30 $(COVERAGE_TOP)/pps.verilate.log; exit 1; }

$(COVERAGE_TOP)/core/Vtb_core: $(RTL_PKG) $(RTL_WRAP) $(RTL_CORE) tb/top/tb_core.sv $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	@echo "coverage: verilating station_core with the core-level testbench"
	$(COVERAGE_VLT) $(COVERAGE_TOP_FLAGS) --top-module tb_core -Mdir $(@D) -o Vtb_core \
	  $(filter %.sv,$^) > $(COVERAGE_TOP)/core.verilate.log 2>&1 || { tail -30 $(COVERAGE_TOP)/core.verilate.log; exit 1; }

# The main, reset, recovery and capture cases of CI share one binary.
coverage-run-top: $(COVERAGE_TOP)/obj/Vtb_top $(COVERAGE_TOP)/pps/Vtb_top
	@echo "coverage: top-level cases"
	COVERAGE_DATA=$(COVERAGE_DATA)/top $(COVERAGE_RUN) tb/top/run_top.py --binary $(COVERAGE_TOP)/obj/Vtb_top \
	  --pps-binary $(COVERAGE_TOP)/pps/Vtb_top --work $(COVERAGE_TOP)/run --jobs $(COVERAGE_JOBS)

coverage-run-resets: $(COVERAGE_TOP)/obj/Vtb_top
	@echo "coverage: reset cases"
	COVERAGE_DATA=$(COVERAGE_DATA)/resets $(COVERAGE_RUN) tb/top/run_resets.py --binary $(COVERAGE_TOP)/obj/Vtb_top \
	  --work $(COVERAGE_TOP)/resets --jobs $(COVERAGE_JOBS)

# run_recovery.py looks for its outage options in the simulator image, so it
# gets the covered binary itself. Every case runs once in its own folder, and
# the data file that the binary leaves there is taken as that case's run.
coverage-run-recovery: $(COVERAGE_TOP)/obj/Vtb_top
	@echo "coverage: recovery cases"
	rm -rf $(COVERAGE_TOP)/recovery
	$(COVERAGE_RUN) tb/top/run_recovery.py --binary $(COVERAGE_TOP)/obj/Vtb_top.bin \
	  --work $(COVERAGE_TOP)/recovery --jobs $(COVERAGE_JOBS)
	@rm -rf $(COVERAGE_DATA)/recovery && mkdir -p $(COVERAGE_DATA)/recovery
	for folder in $(COVERAGE_TOP)/recovery/*/; do name=$$(basename $$folder); \
	  if [ -f $$folder/coverage.dat ]; then cp $$folder/coverage.dat $(COVERAGE_DATA)/recovery/$$name.dat; fi; \
	  echo "$(COVERAGE_DATA)/recovery/$$name.dat $$name" >> $(COVERAGE_DATA)/recovery/runs.txt; done

coverage-run-capture: $(COVERAGE_TOP)/obj/Vtb_top
	@echo "coverage: trace capture cases"
	COVERAGE_DATA=$(COVERAGE_DATA)/capture $(COVERAGE_RUN) tb/top/run_capture.py --binary $(COVERAGE_TOP)/obj/Vtb_top \
	  --work $(COVERAGE_TOP)/capture --jobs $(COVERAGE_JOBS)

$(COVERAGE_TOP)/aligned/Vtb_top: $$(TOP_RTL) $$(TOP_TB) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	@echo "coverage: verilating station_top built for a PHY that aligns RXC with its data"
	$(COVERAGE_VLT) $(COVERAGE_TOP_FLAGS) --top-module tb_top -GRGMII_RX_ALIGNED=1 -Mdir $(@D) -o Vtb_top \
	  $(TOP_RTL) $(TOP_TB) > $(COVERAGE_TOP)/aligned.verilate.log 2>&1 || { tail -30 $(COVERAGE_TOP)/aligned.verilate.log; exit 1; }

coverage-run-phy: $(COVERAGE_TOP)/obj/Vtb_top $(COVERAGE_TOP)/aligned/Vtb_top
	@echo "coverage: both RGMII delay modes"
	COVERAGE_DATA=$(COVERAGE_DATA)/phy $(COVERAGE_RUN) tb/top/run_phy_modes.py --binary $(COVERAGE_TOP)/obj/Vtb_top \
	  --aligned-binary $(COVERAGE_TOP)/aligned/Vtb_top --work $(COVERAGE_TOP)/phy --jobs $(COVERAGE_JOBS)

coverage-run-core: $(COVERAGE_TOP)/core/Vtb_core
	@echo "coverage: core-level cases"
	COVERAGE_DATA=$(COVERAGE_DATA)/core $(COVERAGE_RUN) tb/top/run_core.py --binary $(COVERAGE_TOP)/core/Vtb_core \
	  --work $(COVERAGE_TOP)/core/run

# filter banks
COVERAGE_BANKS := $(COVERAGE_BUILD)/banks
COVERAGE_BANKS_FLAGS := --binary -j $(COVERAGE_JOBS) -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY

$(COVERAGE_BANKS)/forward/fft_engine_tb: $$(BANKS_SRC) tb/unit/analysis/fft_engine_tb.sv $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_BANKS_FLAGS) --top-module fft_engine_tb -Mdir $(@D) -o fft_engine_tb $(filter %.sv,$^) > $(@D)/build.log

$(COVERAGE_BANKS)/inverse/fft_engine_tb: $$(BANKS_SRC) tb/unit/analysis/fft_engine_tb.sv $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_BANKS_FLAGS) -GINVERSE=1 -GIN_WIDTH=20 -GOUT_WIDTH=18 --top-module fft_engine_tb \
	  -Mdir $(@D) -o fft_engine_tb $(filter %.sv,$^) > $(@D)/build.log

$(COVERAGE_BANKS)/analysis/analysis_tb: $$(BANKS_SRC) rtl/core/analysis_bank.sv tb/unit/analysis/analysis_tb.sv $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_BANKS_FLAGS) --top-module analysis_tb -Mdir $(@D) -o analysis_tb $(filter %.sv,$^) > $(@D)/build.log

$(COVERAGE_BANKS)/synthesis/synthesis_tb: $$(BANKS_SRC) rtl/core/synthesis_bank.sv tb/unit/synthesis/synthesis_tb.sv $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_BANKS_FLAGS) --top-module synthesis_tb -Mdir $(@D) -o synthesis_tb $(filter %.sv,$^) > $(@D)/build.log

coverage-run-banks: $(COVERAGE_BANKS)/forward/fft_engine_tb $(COVERAGE_BANKS)/inverse/fft_engine_tb \
                    $(COVERAGE_BANKS)/analysis/analysis_tb $(COVERAGE_BANKS)/synthesis/synthesis_tb
	@echo "coverage: FFT engines, analysis and synthesis banks"
	cd tb/unit/analysis && COVERAGE_DATA=$(COVERAGE_DATA)/banks $(COVERAGE_RUN) fft_engine_check.py \
	  $(abspath $(COVERAGE_BANKS))/forward/fft_engine_tb $(abspath $(COVERAGE_BANKS))/forward 0
	cd tb/unit/analysis && COVERAGE_DATA=$(COVERAGE_DATA)/banks $(COVERAGE_RUN) fft_engine_check.py \
	  $(abspath $(COVERAGE_BANKS))/inverse/fft_engine_tb $(abspath $(COVERAGE_BANKS))/inverse 1
	cd tb/unit/analysis && COVERAGE_DATA=$(COVERAGE_DATA)/banks $(COVERAGE_RUN) run_analysis.py \
	  $(abspath $(COVERAGE_BANKS))/analysis/analysis_tb $(abspath $(COVERAGE_BANKS))/analysis $(abspath $(BANKS_COEF))
	cd tb/unit/synthesis && COVERAGE_DATA=$(COVERAGE_DATA)/banks $(COVERAGE_RUN) run_synthesis.py \
	  $(abspath $(COVERAGE_BANKS))/synthesis/synthesis_tb $(abspath $(COVERAGE_BANKS))/synthesis $(abspath $(BANKS_COEF))

# flagger
COVERAGE_FLAGGER := $(COVERAGE_BUILD)/flagger

$(COVERAGE_FLAGGER)/obj/Vrfi_flagger: $$(FLAGGER_RTL) tb/unit/flagger/flagger_main.cpp tb/unit/flagger/flagger.vlt $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) --cc --exe --build -j $(COVERAGE_JOBS) -O2 -Wall tb/unit/flagger/flagger.vlt $(FLAGGER_RTL) \
	  $(abspath tb/unit/flagger/flagger_main.cpp) --top-module rfi_flagger -Mdir $(@D) -o Vrfi_flagger \
	  > $(COVERAGE_FLAGGER)/build.log

coverage-run-flagger: $(COVERAGE_FLAGGER)/obj/Vrfi_flagger
	@echo "coverage: flagger cases"
	COVERAGE_DATA=$(COVERAGE_DATA)/flagger $(COVERAGE_RUN) tb/unit/flagger/run_flagger.py \
	  --sim $(COVERAGE_FLAGGER)/obj/Vrfi_flagger --work $(COVERAGE_FLAGGER)/cases

# The backend benches build themselves, so they find the covering Verilator first on the PATH.
coverage-run-backend:
	@echo "coverage: envelope beamformer, trigger and events, core registers"
	PATH=$(abspath tb/coverage):$$PATH BUILD=$(COVERAGE_BUILD)/unit COVERAGE_DATA=$(COVERAGE_DATA)/backend \
	  $(COVERAGE_RUN) tb/unit/backend/test_backend.py

# host side
COVERAGE_HOST       := $(COVERAGE_BUILD)/host
COVERAGE_HOST_FLAGS := --binary --timing -j $(COVERAGE_JOBS) -Wno-fatal -Wno-lint -Wno-style

$(COVERAGE_HOST)/cases.txt: tb/unit/host/make_cases.py $(wildcard model/station_model/*.py)
	@mkdir -p $(@D)
	PYTHONPATH=model $(PYTHON) tb/unit/host/make_cases.py $@

$(COVERAGE_HOST)/obj/Vtb_host: $$(HOST_TB) $$(HOST_RTL) $$(HOST_MODELS) $$(HOST_MEMS) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_HOST_FLAGS) --top-module tb_host -Mdir $(@D) -o Vtb_host \
	  $(HOST_MEMS) $(HOST_MODELS) $(HOST_RTL) $(HOST_TB) > $(COVERAGE_HOST)/verilate.log 2>&1 \
	  || { tail -30 $(COVERAGE_HOST)/verilate.log; exit 1; }

$(COVERAGE_HOST)/generic/Vtb_host: $$(HOST_TB) $$(HOST_RTL) $$(HOST_MEMS) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_HOST_FLAGS) --top-module tb_host -GGENERIC_IO=1 -Mdir $(@D) -o Vtb_host \
	  $(HOST_MEMS) $(HOST_RTL) $(HOST_TB) > $(COVERAGE_HOST)/verilate-generic.log 2>&1 \
	  || { tail -30 $(COVERAGE_HOST)/verilate-generic.log; exit 1; }

$(COVERAGE_HOST)/seconds/Vtb_second_counter: tb/unit/host/tb_second_counter.sv rtl/host/second_counter.sv rtl/host/sync_bits.sv $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_HOST_FLAGS) --top-module tb_second_counter -GSECOND=125000 -Mdir $(@D) \
	  -o Vtb_second_counter rtl/host/sync_bits.sv rtl/host/second_counter.sv tb/unit/host/tb_second_counter.sv \
	  > $(COVERAGE_HOST)/seconds.log 2>&1 || { tail -30 $(COVERAGE_HOST)/seconds.log; exit 1; }

$(COVERAGE_HOST)/memories/Vtb_memories: tb/unit/host/tb_memories.sv $$(HOST_ECP5_MEMS) $$(HOST_EBR_MODELS) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_HOST_FLAGS) --timescale 1ns/1ps --top-module tb_memories -Mdir $(@D) \
	  -o Vtb_memories $(HOST_EBR_MODELS) $(HOST_ECP5_MEMS) tb/unit/host/tb_memories.sv \
	  > $(COVERAGE_HOST)/memories.log 2>&1 || { tail -30 $(COVERAGE_HOST)/memories.log; exit 1; }

coverage-run-host: $(COVERAGE_HOST)/obj/Vtb_host $(COVERAGE_HOST)/generic/Vtb_host $(COVERAGE_HOST)/cases.txt \
                   $(COVERAGE_HOST)/seconds/Vtb_second_counter $(COVERAGE_HOST)/memories/Vtb_memories
	@echo "coverage: host side with the ECP5 I/O register models and with the generic I/O"
	cd $(COVERAGE_HOST) && COVERAGE_DATA=$(COVERAGE_DATA)/host ./obj/Vtb_host +cases=cases.txt
	cd $(COVERAGE_HOST) && COVERAGE_DATA=$(COVERAGE_DATA)/host ./generic/Vtb_host +cases=cases.txt
	@echo "coverage: second count and ECP5 memory wrappers"
	COVERAGE_DATA=$(COVERAGE_DATA)/host $(COVERAGE_HOST)/seconds/Vtb_second_counter
	COVERAGE_DATA=$(COVERAGE_DATA)/host $(COVERAGE_HOST)/memories/Vtb_memories

# ECP5 memory wrappers in every style
$(COVERAGE_BUILD)/memory_styles/Vtb_memory_styles: $$(MEMORY_STYLES_SRC) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_HOST_FLAGS) --timescale 1ns/1ps --top-module tb_memory_styles -Mdir $(@D) \
	  -o Vtb_memory_styles $(MEMORY_STYLES_SRC) > $(@D)/verilate.log 2>&1 || { tail -30 $(@D)/verilate.log; exit 1; }

coverage-run-memories: $(COVERAGE_BUILD)/memory_styles/Vtb_memory_styles
	@echo "coverage: ECP5 memory wrappers in every style"
	COVERAGE_DATA=$(COVERAGE_DATA)/memories $<

# PHY management
$(COVERAGE_BUILD)/mdio/Vtb_mdio: $$(MDIO_RTL) $$(MDIO_TB) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_HOST_FLAGS) --timescale 1ps/1fs --top-module tb_mdio -Mdir $(@D) -o Vtb_mdio \
	  $(MDIO_RTL) $(MDIO_TB) > $(@D)/verilate.log 2>&1 || { tail -30 $(@D)/verilate.log; exit 1; }

coverage-run-mdio: $(COVERAGE_BUILD)/mdio/Vtb_mdio
	@echo "coverage: MDIO master and PHY start-up"
	COVERAGE_DATA=$(COVERAGE_DATA)/mdio $<

# trace capture and SDRAM controller
$(COVERAGE_BUILD)/sdram/Vtb_sdram: $$(SDRAM_RTL) $$(SDRAM_TB) $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) $(COVERAGE_HOST_FLAGS) -O2 --timescale 1ps/1fs --top-module tb_sdram -Mdir $(@D) -o Vtb_sdram \
	  $(SDRAM_RTL) $(SDRAM_TB) > $(@D)/verilate.log 2>&1 || { tail -30 $(@D)/verilate.log; exit 1; }

coverage-run-sdram: $(COVERAGE_BUILD)/sdram/Vtb_sdram
	@echo "coverage: trace capture with the SDRAM part model"
	COVERAGE_DATA=$(COVERAGE_DATA)/sdram $< +case=all
	COVERAGE_DATA=$(COVERAGE_DATA)/sdram $< +case=overflow
	COVERAGE_DATA=$(COVERAGE_DATA)/sdram $< +case=wrap

# speed bridge, time base and lanes
COVERAGE_SHELL := $(COVERAGE_BUILD)/shell

$(COVERAGE_SHELL)/bridge/tb_bridge: $$(RTL_WRAP) $$(SHELL_RTL) tb/unit/shell/tb_bridge.sv tb/unit/shell/clocks_main.cpp $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) --cc --exe --build $(SHELL_VFLAGS) --top-module tb_bridge -Mdir $(@D) \
	  -CFLAGS "-DTOP_HEADER='\"Vtb_bridge.h\"' -DTOP_CLASS=Vtb_bridge -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/bridge_write.sv rtl/shell/bridge_read.sv \
	  tb/unit/shell/tb_bridge.sv $(abspath tb/unit/shell/clocks_main.cpp) -o tb_bridge > $(@D)/build.log

$(COVERAGE_SHELL)/time_base/tb_time_base: $$(RTL_WRAP) $$(SHELL_RTL) tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) --cc --exe --build $(SHELL_VFLAGS) --top-module tb_time_base -Mdir $(@D) \
	  -CFLAGS "-DTOP_HEADER='\"Vtb_time_base.h\"' -DTOP_CLASS=Vtb_time_base -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/time_base.sv rtl/shell/pps_edge_table.sv \
	  tb/unit/shell/tb_time_base.sv $(abspath tb/unit/shell/clocks_main.cpp) -o tb_time_base > $(@D)/build.log

$(COVERAGE_SHELL)/time_base_scaled/tb_time_base: $$(RTL_WRAP) $$(SHELL_RTL) tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) --cc --exe --build $(SHELL_VFLAGS) --top-module tb_time_base -Mdir $(@D) \
	  -GSECOND=$(PPS_SCALED) -CFLAGS "-DTOP_HEADER='\"Vtb_time_base.h\"' -DTOP_CLASS=Vtb_time_base -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/time_base.sv rtl/shell/pps_edge_table.sv \
	  tb/unit/shell/tb_time_base.sv $(abspath tb/unit/shell/clocks_main.cpp) -o tb_time_base > $(@D)/build.log

$(COVERAGE_SHELL)/lanes/tb_lanes: $$(RTL_WRAP) $$(SHELL_MODELS) $$(LANE_RTL) tb/unit/shell/tb_lanes.sv $(COVERAGE_TOOL)
	@mkdir -p $(@D)
	$(COVERAGE_VLT) --binary $(SHELL_VFLAGS) --top-module tb_lanes -Mdir $(@D) -o tb_lanes \
	  $(RTL_WRAP) $(SHELL_MODELS) $(LANE_RTL) tb/unit/shell/tb_lanes.sv > $(@D)/build.log

coverage-run-shell: $(COVERAGE_SHELL)/bridge/tb_bridge $(COVERAGE_SHELL)/time_base/tb_time_base \
                    $(COVERAGE_SHELL)/time_base_scaled/tb_time_base $(COVERAGE_SHELL)/lanes/tb_lanes
	@echo "coverage: speed bridge, time base and lanes"
	COVERAGE_DATA=$(COVERAGE_DATA)/shell $(COVERAGE_SHELL)/bridge/tb_bridge
	COVERAGE_DATA=$(COVERAGE_DATA)/shell $(COVERAGE_SHELL)/time_base/tb_time_base +case=skew
	COVERAGE_DATA=$(COVERAGE_DATA)/shell $(COVERAGE_SHELL)/time_base_scaled/tb_time_base +case=jitter +single
	COVERAGE_DATA=$(COVERAGE_DATA)/shell $(COVERAGE_SHELL)/time_base_scaled/tb_time_base +case=ppm +single
	COVERAGE_DATA=$(COVERAGE_DATA)/shell $(COVERAGE_SHELL)/lanes/tb_lanes

# Merge every recorded run, then check the figure per file. The two scaled PPS
# copies keep the line numbers of their sources, so their lines count for them.
COVERAGE_REPORT := $(COVERAGE_BUILD)/report

coverage-check:
	@mkdir -p $(COVERAGE_REPORT)
	verilator_coverage --write $(COVERAGE_REPORT)/merged.dat $$(cat $(COVERAGE_DATA)/*/runs.txt | cut -d' ' -f1)
	verilator_coverage --write-info $(COVERAGE_REPORT)/merged.info $(COVERAGE_REPORT)/merged.dat
	verilator_coverage --annotate $(COVERAGE_REPORT)/annotated $(COVERAGE_REPORT)/merged.dat > /dev/null
	$(PYTHON) scripts/coverage_summary.py --data $(COVERAGE_DATA) --benches $(COVERAGE_BENCHES) \
	  --info $(COVERAGE_REPORT)/merged.info --minimum $(COVERAGE_MINIMUM) \
	  --same $(COVERAGE_TOP)/pps-src/time_base.sv=rtl/shell/time_base.sv \
	  --same $(COVERAGE_TOP)/pps-src/second_counter.sv=rtl/host/second_counter.sv \
	  --synthesis $(filter rtl/%,$(TOP_SYN_SRC)) --gaps $(COVERAGE_REPORT)/gaps.txt

FULL_TARGETS += coverage

# The checker must pass the small committed case and fail each broken copy of it
# with its own message. Each copy has one fault: a file's records removed from the
# merge, a run's data file missing, a garbled data line, or too few lines reached.
COVERAGE_CASE     := tests/cases/coverage
COVERAGE_NEGATIVE := $(COVERAGE_BUILD)/negative
COVERAGE_CASE_RUN  = $(PYTHON) scripts/coverage_summary.py --benches unit \
                     --synthesis rtl/core/counter.sv rtl/core/level_flag.sv

# expect_coverage_failure: copy, info file, message
define expect_coverage_failure
	@rc=0; $(COVERAGE_CASE_RUN) --root $(COVERAGE_NEGATIVE)/$(1) --data $(COVERAGE_NEGATIVE)/$(1)/data \
	  --info $(COVERAGE_NEGATIVE)/$(1)/$(2) > $(COVERAGE_NEGATIVE)/$(1).txt 2>&1 || rc=$$?; \
	grep "FAIL" $(COVERAGE_NEGATIVE)/$(1).txt; \
	if [ $$rc -eq 1 ] && grep -q "$(3)" $(COVERAGE_NEGATIVE)/$(1).txt; then \
	  echo "coverage-check-negative: $(1) is rejected, as it must be"; \
	else echo "coverage-check-negative: $(1) was not rejected (exit $$rc)"; exit 1; fi
endef

coverage-check-negative:
	@rm -rf $(COVERAGE_NEGATIVE) && mkdir -p $(COVERAGE_NEGATIVE)
	@echo "coverage-check-negative: the committed case must pass"
	$(COVERAGE_CASE_RUN) --root $(COVERAGE_CASE) --data $(COVERAGE_CASE)/data --info $(COVERAGE_CASE)/merged.info \
	  > $(COVERAGE_NEGATIVE)/good.txt
	@tail -1 $(COVERAGE_NEGATIVE)/good.txt
	cp -r $(COVERAGE_CASE) $(COVERAGE_NEGATIVE)/removed
	sed -i '/level_flag.sv/d' $(COVERAGE_NEGATIVE)/removed/data/unit/run-1.dat $(COVERAGE_NEGATIVE)/removed/data/unit/run-2.dat
	$(call expect_coverage_failure,removed,merged-without-level_flag.info,level_flag.sv is read by synthesis and has no coverage data)
	cp -r $(COVERAGE_CASE) $(COVERAGE_NEGATIVE)/missing
	rm $(COVERAGE_NEGATIVE)/missing/data/unit/run-2.dat
	$(call expect_coverage_failure,missing,merged.info,wrote no data file)
	cp -r $(COVERAGE_CASE) $(COVERAGE_NEGATIVE)/garbled
	printf "C 'garbled\n" >> $(COVERAGE_NEGATIVE)/garbled/data/unit/run-1.dat
	$(call expect_coverage_failure,garbled,merged.info,unparsed line)
	cp -r $(COVERAGE_CASE) $(COVERAGE_NEGATIVE)/short
	rm $(COVERAGE_NEGATIVE)/short/data/unit/run-2.dat
	printf 'run-1.dat bench\n' > $(COVERAGE_NEGATIVE)/short/data/unit/runs.txt
	verilator_coverage --write-info $(COVERAGE_NEGATIVE)/short/merged.info $(COVERAGE_NEGATIVE)/short/data/unit/run-1.dat
	$(call expect_coverage_failure,short,merged.info,below 90%)

TEST_TARGETS += coverage-check-negative
