# Analysis and synthesis filter banks

BANKS_DIR  := $(BUILD)/banks
BANKS_FFT  := rtl/wrap/generic/mem_sdp.sv rtl/core/fft_delay.sv rtl/core/fft_butterfly.sv \
              rtl/core/fft_k16_multiplier.sv rtl/core/fft_twiddle.sv rtl/core/fft_engine.sv
BANKS_SRC  := $(RTL_PKG) $(BANKS_FFT)
BANKS_FPGA := $(RTL_PKG) rtl/wrap/ecp5/mem_sdp.sv $(filter-out rtl/wrap/generic/mem_sdp.sv,$(BANKS_FFT))
BANKS_COEF := $(word 2,$(RTL_PKG))
BANKS_VLT  := tb/unit/analysis/banks.vlt
BANKS_SIM  := $(VERILATOR) --binary -O2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY

.PHONY: test-banks lint-banks ooc-banks ooc-analysis-group ooc-synthesis-group test-banks-engine \
        test-banks-analysis test-banks-synthesis test-banks-dsp

TEST_TARGETS += test-banks
LINT_TARGETS += lint-banks
FULL_TARGETS += ooc-banks

$(BANKS_DIR)/engine/forward/fft_engine_tb: $(BANKS_SRC) tb/unit/analysis/fft_engine_tb.sv
	mkdir -p $(@D) && $(BANKS_SIM) --top-module fft_engine_tb -Mdir $(@D) -o fft_engine_tb $^ > $(@D)/build.log

$(BANKS_DIR)/engine/inverse/fft_engine_tb: $(BANKS_SRC) tb/unit/analysis/fft_engine_tb.sv
	mkdir -p $(@D) && $(BANKS_SIM) -GINVERSE=1 -GIN_WIDTH=20 -GOUT_WIDTH=18 --top-module fft_engine_tb \
	  -Mdir $(@D) -o fft_engine_tb $^ > $(@D)/build.log

$(BANKS_DIR)/analysis/analysis_tb: $(BANKS_SRC) rtl/core/analysis_bank.sv tb/unit/analysis/analysis_tb.sv
	mkdir -p $(@D) && $(BANKS_SIM) --top-module analysis_tb -Mdir $(@D) -o analysis_tb $^ > $(@D)/build.log

$(BANKS_DIR)/synthesis/synthesis_tb: $(BANKS_SRC) rtl/core/synthesis_bank.sv tb/unit/synthesis/synthesis_tb.sv
	mkdir -p $(@D) && $(BANKS_SIM) --top-module synthesis_tb -Mdir $(@D) -o synthesis_tb $^ > $(@D)/build.log

test-banks-engine: $(BANKS_DIR)/engine/forward/fft_engine_tb $(BANKS_DIR)/engine/inverse/fft_engine_tb
	cd tb/unit/analysis && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) fft_engine_check.py $(abspath $(BANKS_DIR))/engine/forward/fft_engine_tb $(abspath $(BANKS_DIR))/engine/forward 0
	cd tb/unit/analysis && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) fft_engine_check.py $(abspath $(BANKS_DIR))/engine/inverse/fft_engine_tb $(abspath $(BANKS_DIR))/engine/inverse 1

test-banks-analysis: $(BANKS_DIR)/analysis/analysis_tb
	cd tb/unit/analysis && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) run_analysis.py $(abspath $<) $(abspath $(BANKS_DIR))/analysis $(abspath $(BANKS_COEF))

test-banks-synthesis: $(BANKS_DIR)/synthesis/synthesis_tb
	cd tb/unit/synthesis && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) run_synthesis.py $(abspath $<) $(abspath $(BANKS_DIR))/synthesis $(abspath $(BANKS_COEF))

# Each group of four banks uses 16 multipliers per bank
test-banks-dsp: $(BANKS_FPGA) rtl/core/analysis_bank.sv rtl/core/synthesis_bank.sv
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/analysis/check_dsp.py --top analysis_bank --expect 64 --workdir $(BANKS_DIR)/dsp $(BANKS_FPGA) rtl/core/analysis_bank.sv
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/analysis/check_dsp.py --top synthesis_bank --expect 64 --workdir $(BANKS_DIR)/dsp $(BANKS_FPGA) rtl/core/synthesis_bank.sv

test-banks: test-banks-engine test-banks-analysis test-banks-synthesis test-banks-dsp

lint-banks: $(BANKS_SRC) rtl/core/analysis_bank.sv rtl/core/synthesis_bank.sv
	$(VERILATOR) --lint-only -Wall --top-module analysis_bank $(BANKS_VLT) $(BANKS_SRC) rtl/core/analysis_bank.sv
	$(VERILATOR) --lint-only -Wall --top-module synthesis_bank $(BANKS_VLT) $(BANKS_SRC) rtl/core/synthesis_bank.sv

# Out of context, each group of four banks at the core target, seed OOC_SEED
OOC_SEED ?= 1

ooc-analysis-group: $(BANKS_FPGA) rtl/core/analysis_bank.sv
	scripts/ooc.sh analysis_bank 80 $(BANKS_DIR)/ooc-analysis-$(OOC_SEED) $^ -- $(OOC_SEED)

ooc-synthesis-group: $(BANKS_FPGA) rtl/core/synthesis_bank.sv
	scripts/ooc.sh synthesis_bank 80 $(BANKS_DIR)/ooc-synthesis-$(OOC_SEED) $^ -- $(OOC_SEED)

ooc-banks: ooc-analysis-group ooc-synthesis-group
