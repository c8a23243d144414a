# ECP5 memory wrappers in every style, on the block RAM model

MEMORY_STYLES_BUILD := $(BUILD)/memory_styles
MEMORY_STYLES_SRC   := rtl/ecp5_models/dp16kd.sv rtl/wrap/ecp5/ebr_block.sv rtl/wrap/ecp5/mem_sdp.sv \
                       rtl/wrap/ecp5/mem_dp2.sv tb/unit/memory_styles/tb_memory_styles.sv

.PHONY: test-memory-styles

$(MEMORY_STYLES_BUILD)/obj/Vtb_memory_styles: $(MEMORY_STYLES_SRC)
	@mkdir -p $(MEMORY_STYLES_BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module tb_memory_styles \
	  -Mdir $(@D) -o Vtb_memory_styles $(MEMORY_STYLES_SRC) > $(MEMORY_STYLES_BUILD)/verilate.log 2>&1 \
	  || { tail -30 $(MEMORY_STYLES_BUILD)/verilate.log; exit 1; }

# the compare must fail when the reference drops a write
test-memory-styles: $(MEMORY_STYLES_BUILD)/obj/Vtb_memory_styles
	$<
	@rc=0; $< +plant > $(MEMORY_STYLES_BUILD)/plant.txt 2>&1 || rc=$$?; \
	grep -m 2 "expected" $(MEMORY_STYLES_BUILD)/plant.txt; \
	if [ $$rc -ne 0 ] && grep -q "tb_memory_styles: FAIL" $(MEMORY_STYLES_BUILD)/plant.txt; then \
	  echo "test-memory-styles: a dropped write is caught, as it must be"; \
	else echo "test-memory-styles: a dropped write was not caught (exit $$rc)"; exit 1; fi

TEST_TARGETS += test-memory-styles
