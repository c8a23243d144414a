# Median-power RFI flagger and pulsed-RFI detector

FLAGGER_BUILD := $(BUILD)/flagger
FLAGGER_RTL   := rtl/core/station_pkg.sv rtl/wrap/generic/mem_sdp.sv \
                 rtl/core/rfi_ratio_product.sv rtl/core/rfi_counters.sv \
                 rtl/core/rfi_pulse_detector.sv rtl/core/rfi_flagger.sv
FLAGGER_OOC   := rtl/core/station_pkg.sv rtl/wrap/ecp5/mem_sdp.sv \
                 rtl/core/rfi_ratio_product.sv rtl/core/rfi_counters.sv \
                 rtl/core/rfi_pulse_detector.sv rtl/core/rfi_flagger.sv
FLAGGER_TB    := tb/unit/flagger
FLAGGER_SIM   := $(FLAGGER_BUILD)/obj/Vrfi_flagger

.PHONY: test-flagger lint-flagger ooc-flagger

lint-flagger:
	$(VERILATOR) --lint-only -Wall $(FLAGGER_TB)/flagger.vlt $(FLAGGER_RTL) --top-module rfi_flagger

$(FLAGGER_SIM): $(FLAGGER_RTL) $(FLAGGER_TB)/flagger_main.cpp $(FLAGGER_TB)/flagger.vlt
	@mkdir -p $(FLAGGER_BUILD)
	$(VERILATOR) --cc --exe --build -j 2 -O2 -Wall $(FLAGGER_TB)/flagger.vlt $(FLAGGER_RTL) \
	  $(FLAGGER_TB)/flagger_main.cpp --top-module rfi_flagger -Mdir $(FLAGGER_BUILD)/obj >$(FLAGGER_BUILD)/build.log

test-flagger: $(FLAGGER_SIM)
	PYTHONPATH=model $(PYTHON) $(FLAGGER_TB)/run_flagger.py --sim $(FLAGGER_SIM) --work $(FLAGGER_BUILD)/cases

# Place all eight lanes, as the core uses them, with the ECP5 memory wrapper,
# which decides LUT RAM or block RAM as in the whole design.
ooc-flagger:
	scripts/ooc.sh rfi_flagger 80 $(FLAGGER_BUILD)/ooc -GLANES=8 $(FLAGGER_OOC)

# Logic cells of each module, synthesized with its hierarchy kept
.PHONY: area-flagger
area-flagger:
	scripts/unit_area.sh rfi_flagger $(FLAGGER_BUILD)/area $(FLAGGER_OOC) -- -GLANES=8

TEST_TARGETS += test-flagger
LINT_TARGETS += lint-flagger
FULL_TARGETS += ooc-flagger
