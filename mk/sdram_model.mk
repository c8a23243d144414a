# SDRAM model bench, in Verilator and in Icarus

SDRAM_MODEL_BUILD := $(BUILD)/sdram_model
SDRAM_MODEL_SRC   := tb/top/sdram_model.sv tb/unit/sdram_model/tb_sdram_model.sv
SDRAM_MODEL_RUN    = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/sdram_model/run_sdram_model.py \
                     --verilator $(SDRAM_MODEL_BUILD)/obj/Vtb_sdram_model \
                     --icarus $(SDRAM_MODEL_BUILD)/tb_sdram_model.vvp --work $(SDRAM_MODEL_BUILD)/run --jobs 3

.PHONY: test-sdram-model test-sdram-model-full

$(SDRAM_MODEL_BUILD)/obj/Vtb_sdram_model: $(SDRAM_MODEL_SRC)
	@mkdir -p $(SDRAM_MODEL_BUILD)
	@echo "test-sdram-model: verilating the SDRAM model bench"
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 \
	  --top-module tb_sdram_model -Mdir $(SDRAM_MODEL_BUILD)/obj -o Vtb_sdram_model $(SDRAM_MODEL_SRC) \
	  > $(SDRAM_MODEL_BUILD)/verilate.log 2>&1 || { tail -30 $(SDRAM_MODEL_BUILD)/verilate.log; exit 1; }

$(SDRAM_MODEL_BUILD)/tb_sdram_model.vvp: $(SDRAM_MODEL_SRC)
	@mkdir -p $(SDRAM_MODEL_BUILD)
	iverilog -g2012 -s tb_sdram_model -o $@ $(SDRAM_MODEL_SRC)

# every bad sequence must be caught by its own rule, and the legal ones pass
test-sdram-model: $(SDRAM_MODEL_BUILD)/obj/Vtb_sdram_model $(SDRAM_MODEL_BUILD)/tb_sdram_model.vvp
	$(SDRAM_MODEL_RUN)

TEST_TARGETS += test-sdram-model
