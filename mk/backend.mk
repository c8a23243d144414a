# Envelope beamformer, trigger and event memory, core registers, core integration

BACKEND_BUILD := $(BUILD)/backend
BACKEND_VLT   := tb/unit/backend/backend_lint.vlt
BACKEND_BEAM  := rtl/core/envelope_channel.sv rtl/core/beam_delay.sv rtl/core/envelope_beamformer.sv
BACKEND_EVENT := rtl/core/event_ownership.sv rtl/core/trigger_events.sv
BACKEND_LINT  := verilator --lint-only -Wall $(BACKEND_VLT) $(RTL_PKG) $(RTL_WRAP)

.PHONY: test-backend lint-backend lint-station-core ooc-backend

test-backend:
	$(PYTHON) tb/unit/backend/test_backend.py

lint-backend:
	$(BACKEND_LINT) $(BACKEND_BEAM) --top-module envelope_beamformer
	$(BACKEND_LINT) $(BACKEND_EVENT) --top-module trigger_events
	$(BACKEND_LINT) $(BACKEND_EVENT) -GTRACE=256 --top-module trigger_events
	$(BACKEND_LINT) rtl/core/core_regs.sv --top-module core_regs

lint-station-core:
	$(BACKEND_LINT) $(RTL_CORE) --top-module station_core

ooc-backend:
	scripts/ooc.sh envelope_beamformer 80 $(BACKEND_BUILD)/ooc-envelope_beamformer \
	  $(RTL_PKG) rtl/wrap/generic/mem_sdp.sv $(BACKEND_BEAM)
	scripts/ooc.sh trigger_events 80 $(BACKEND_BUILD)/ooc-trigger_events \
	  $(RTL_PKG) $(RTL_WRAP) $(BACKEND_EVENT)
	scripts/ooc.sh core_regs 80 $(BACKEND_BUILD)/ooc-core_regs \
	  rtl/core/station_pkg.sv rtl/core/core_regs.sv

# Logic cells of each module of the beamformer, with the ECP5 memory wrapper
.PHONY: area-beamformer
area-beamformer:
	scripts/unit_area.sh envelope_beamformer $(BACKEND_BUILD)/area \
	  $(RTL_PKG) rtl/wrap/ecp5/mem_sdp.sv $(BACKEND_BEAM)

TEST_TARGETS += test-backend
LINT_TARGETS += lint-backend
FULL_TARGETS += lint-station-core ooc-backend

# The core test needs every core unit, so it runs outside CI.
.PHONY: test-core
test-core:
	$(PYTHON) tb/unit/core/run_core.py

FULL_TARGETS += test-core
