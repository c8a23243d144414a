# Top-level reset cases of every clock domain, on the simulator that mk/top_tb.mk builds

RESETS_BUILD := $(BUILD)/resets
RESETS_RUN    = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_resets.py \
                --binary $(BUILD)/top/obj/Vtb_top --jobs 3

.PHONY: test-resets sim-resets-full test-resets-plant

test-resets: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(RESETS_BUILD)
	$(RESETS_RUN) --work $(RESETS_BUILD)/run

# every case, the short set included
sim-resets-full: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(RESETS_BUILD)
	$(RESETS_RUN) --work $(RESETS_BUILD)/full --full

# spoil the first-cycle count of the host case, which passes, so the run must fail
test-resets-plant: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(RESETS_BUILD)
	! $(RESETS_RUN) --work $(RESETS_BUILD)/plant --only "host reset" --plant "first cycle"

TEST_TARGETS += test-resets
FULL_TARGETS += sim-resets-full
