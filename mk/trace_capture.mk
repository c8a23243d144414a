# Top-level trace capture cases and the sustained-rate run, on the simulator that mk/top_tb.mk builds

# The SDRAM model joins the top-level bench. This file sorts after top_tb.mk, so the
# addition reaches the Verilator command, and the extra prerequisite rebuilds on a change.
TOP_TB += tb/top/sdram_model.sv
$(BUILD)/top/obj/Vtb_top: tb/top/sdram_model.sv

CAPTURE_RUN = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_capture.py \
              --binary $(BUILD)/top/obj/Vtb_top

.PHONY: test-capture sim-capture-rate

test-capture: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(BUILD)/capture
	$(CAPTURE_RUN) --work $(BUILD)/capture/run --jobs 2

# every core clock a probe word for 900 us, read back in full
sim-capture-rate: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(BUILD)/capture
	$(CAPTURE_RUN) --work $(BUILD)/capture/rate --rate --jobs 1

TEST_TARGETS += test-capture
FULL_TARGETS += sim-capture-rate
