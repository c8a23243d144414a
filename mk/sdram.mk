# Trace capture and SDRAM controller

SDRAM_BUILD := $(BUILD)/sdram
SDRAM_RTL   := rtl/shell/shell_reset_sync.sv rtl/shell/sync_level.sv rtl/shell/cdc_snapshot.sv \
               rtl/host/sync_bits.sv rtl/host/async_fifo.sv rtl/shell/sdram_controller.sv \
               rtl/shell/trace_capture.sv
SDRAM_TB    := rtl/wrap/generic/mem_dp2.sv rtl/ecp5_models/oddrx1f.sv rtl/shell/sdram_pins.sv \
               tb/unit/sdram/sdram_part.sv tb/unit/sdram/tb_sdram.sv

.PHONY: test-sdram test-sdram-checks lint-sdram ooc-sdram

lint-sdram:
	@echo "lint-sdram: trace capture, controller and pin registers"
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1fs tb/unit/sdram/sdram.vlt rtl/wrap/generic/mem_dp2.sv \
	  $(SDRAM_RTL) --top-module trace_capture
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1fs tb/unit/shell/shell.vlt tb/unit/sdram/sdram.vlt rtl/ecp5_models/oddrx1f.sv \
	  rtl/shell/shell_reset_sync.sv rtl/shell/sdram_pins.sv --top-module sdram_pins

$(SDRAM_BUILD)/obj/Vtb_sdram: $(SDRAM_RTL) $(SDRAM_TB)
	@mkdir -p $(SDRAM_BUILD)
	@echo "test-sdram: verilating the trace capture testbench"
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 \
	  --top-module tb_sdram -Mdir $(SDRAM_BUILD)/obj -o Vtb_sdram $(SDRAM_RTL) $(SDRAM_TB) \
	  > $(SDRAM_BUILD)/verilate.log 2>&1 || { tail -30 $(SDRAM_BUILD)/verilate.log; exit 1; }

# the bank case delays the read address by the routed bound of its crossing
SDRAM_READ_BOUND = $(shell awk '$$1 == "crossing" && $$2 == "host_clk" && $$3 == "sdram_clk_core" { print $$4 }' pnr/crossings.txt)

test-sdram: $(SDRAM_BUILD)/obj/Vtb_sdram
	$(SDRAM_BUILD)/obj/Vtb_sdram +case=all
	$(SDRAM_BUILD)/obj/Vtb_sdram +case=overflow
	$(SDRAM_BUILD)/obj/Vtb_sdram +case=wrap
	@[ -n "$(SDRAM_READ_BOUND)" ] || { echo "test-sdram: no host_clk to sdram_clk_core bound in pnr/crossings.txt"; exit 1; }
	$(SDRAM_BUILD)/obj/Vtb_sdram +case=bank +crossing_ns=$(SDRAM_READ_BOUND)

# the capture unit with its controller at 133 MHz, a third above the SDRAM clock
ooc-sdram:
	scripts/ooc.sh trace_capture 133 $(SDRAM_BUILD)/ooc syn/ecp5_cells.sv rtl/wrap/ecp5/ebr_block.sv rtl/wrap/ecp5/mem_dp2.sv \
	  $(SDRAM_RTL)

TEST_TARGETS += test-sdram
LINT_TARGETS += lint-sdram
FULL_TARGETS += ooc-sdram

# The bench must fail on a read capture without the I/O delays of the timing budget,
# and the SDRAM model on a controller that leaves one clock too few after AUTO REFRESH.
$(SDRAM_BUILD)/no-delay/Vtb_sdram: $(SDRAM_RTL) $(SDRAM_TB)
	@mkdir -p $(SDRAM_BUILD)/no-delay
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 -GINPUT_DELAY=0.0 \
	  --top-module tb_sdram -Mdir $(SDRAM_BUILD)/no-delay -o Vtb_sdram $(SDRAM_RTL) $(SDRAM_TB) \
	  > $(SDRAM_BUILD)/no-delay.log 2>&1 || { tail -30 $(SDRAM_BUILD)/no-delay.log; exit 1; }

$(SDRAM_BUILD)/short-rfc/Vtb_sdram: $(SDRAM_RTL) $(SDRAM_TB)
	@mkdir -p $(SDRAM_BUILD)/short-rfc
	sed 's/T_RFC          = 7,/T_RFC          = 6,/' rtl/shell/sdram_controller.sv > $(SDRAM_BUILD)/short-rfc/sdram_controller.sv
	@if cmp -s rtl/shell/sdram_controller.sv $(SDRAM_BUILD)/short-rfc/sdram_controller.sv; then \
	  echo "test-sdram-checks: the mutation no longer applies"; exit 1; fi
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 \
	  --top-module tb_sdram -Mdir $(SDRAM_BUILD)/short-rfc -o Vtb_sdram \
	  $(filter-out rtl/shell/sdram_controller.sv,$(SDRAM_RTL)) $(SDRAM_BUILD)/short-rfc/sdram_controller.sv $(SDRAM_TB) \
	  > $(SDRAM_BUILD)/short-rfc.log 2>&1 || { tail -30 $(SDRAM_BUILD)/short-rfc.log; exit 1; }

test-sdram-checks: $(SDRAM_BUILD)/no-delay/Vtb_sdram $(SDRAM_BUILD)/short-rfc/Vtb_sdram
	@rc=0; $(SDRAM_BUILD)/no-delay/Vtb_sdram +case=all > $(SDRAM_BUILD)/no-delay.txt 2>&1 || rc=$$?; \
	grep -E "FAIL|passed" $(SDRAM_BUILD)/no-delay.txt | head -4; \
	if [ $$rc -ne 0 ] && grep -q "FAIL: .*read back in order" $(SDRAM_BUILD)/no-delay.txt; then \
	  echo "test-sdram-checks: reads captured without the I/O delays are caught, as they must be"; \
	else echo "test-sdram-checks: reads captured without the I/O delays were not caught (exit $$rc)"; exit 1; fi
	@rc=0; $(SDRAM_BUILD)/short-rfc/Vtb_sdram +case=all > $(SDRAM_BUILD)/short-rfc.txt 2>&1 || rc=$$?; \
	grep -E "sdram part|passed" $(SDRAM_BUILD)/short-rfc.txt | head -4; \
	if [ $$rc -ne 0 ] && grep -q "within tRFC" $(SDRAM_BUILD)/short-rfc.txt; then \
	  echo "test-sdram-checks: a controller one clock short of tRFC is caught, as it must be"; \
	else echo "test-sdram-checks: a controller one clock short of tRFC was not caught (exit $$rc)"; exit 1; fi

TEST_TARGETS += test-sdram-checks
