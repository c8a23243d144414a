# Shell, top level and device flow

SHELL_BUILD   := $(BUILD)/shell
SHELL_VLT     := tb/unit/shell/shell.vlt
SHELL_MODELS  := $(filter-out rtl/ecp5_models/iddrx1f.sv rtl/ecp5_models/oddrx1f.sv,$(sort $(wildcard rtl/ecp5_models/*.sv)))
SHELL_RTL     := $(sort $(wildcard rtl/shell/*.sv))
HOST_RTL      := $(sort $(wildcard rtl/host/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/host/*.sv)))
TOP_SYN_SRC    = syn/ecp5_cells.sv $(RTL_PKG) $(sort $(wildcard rtl/wrap/ecp5/*.sv)) $(SHELL_RTL) \
                 $(HOST_RTL) $(RTL_CORE) rtl/top/station_top.sv
SHELL_VFLAGS  := -Wno-fatal -Wno-lint -Wno-style --timing -O2 -j 2
LANE_RTL      := rtl/shell/sync_level.sv rtl/shell/lane_io.sv rtl/shell/lane_gearbox.sv rtl/shell/lane_train.sv \
                 rtl/shell/time_base.sv rtl/shell/bridge_write.sv rtl/shell/lane_logic.sv rtl/shell/lane_side.sv

# The CI time base runs 1,800,000 samples a second, so a second fits I >> 10 = 1,757 above the
# 180-sample offset of the fast-clock case. The full-rate build runs the same cases in FULL_TARGETS.
PPS_SCALED    := 1800000

# every unit's waivers apply when the whole design is linted
UNIT_VLT      := coeffs/lint.vlt $(sort $(wildcard tb/unit/*/*.vlt))

.PHONY: lint-shell test-shell test-shell-bridge test-shell-time-base test-shell-ref-check test-shell-table-check test-shell-lanes test-shell-full ooc-lanes ooc-lanes-right test-pnr-summary synth pack place pnr \
        test-io-timing bitstream

lint-shell:
	@echo "lint-shell: shell modules"
	@for top in lane_side bridge_read clock_gen cdc_snapshot shell_reset_sync; do \
	  verilator --lint-only -Wall --timescale 1ps/1fs $(SHELL_VLT) $(RTL_WRAP) $(SHELL_MODELS) \
	    $(SHELL_RTL) --top-module $$top || exit 1; done
	@echo "lint-shell: station_top with core and host"
	@verilator --lint-only -Wall --timescale 1ps/1fs $(UNIT_VLT) $(RTL_PKG) $(HOST_RTL) $(RTL_WRAP) \
	  rtl/ecp5_models/*.sv $(SHELL_RTL) $(RTL_CORE) rtl/top/station_top.sv --top-module station_top
	@echo "lint-shell: clean"

$(SHELL_BUILD)/bridge/tb_bridge: $(RTL_WRAP) $(SHELL_RTL) tb/unit/shell/tb_bridge.sv tb/unit/shell/clocks_main.cpp
	@mkdir -p $(SHELL_BUILD)
	verilator --cc --exe --build $(SHELL_VFLAGS) --top-module tb_bridge -Mdir $(SHELL_BUILD)/bridge \
	  -CFLAGS "-DTOP_HEADER='\"Vtb_bridge.h\"' -DTOP_CLASS=Vtb_bridge -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/bridge_write.sv rtl/shell/bridge_read.sv \
	  tb/unit/shell/tb_bridge.sv tb/unit/shell/clocks_main.cpp -o tb_bridge > $(SHELL_BUILD)/bridge.build.log

$(SHELL_BUILD)/time_base/tb_time_base: $(RTL_WRAP) $(SHELL_RTL) tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp
	@mkdir -p $(SHELL_BUILD)
	verilator --cc --exe --build $(SHELL_VFLAGS) --top-module tb_time_base -Mdir $(SHELL_BUILD)/time_base \
	  -CFLAGS "-DTOP_HEADER='\"Vtb_time_base.h\"' -DTOP_CLASS=Vtb_time_base -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/time_base.sv rtl/shell/pps_edge_table.sv \
	  tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp -o tb_time_base > $(SHELL_BUILD)/time_base.build.log

$(SHELL_BUILD)/time_base_scaled/tb_time_base: $(RTL_WRAP) $(SHELL_RTL) tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp
	@mkdir -p $(SHELL_BUILD)
	verilator --cc --exe --build $(SHELL_VFLAGS) --top-module tb_time_base -Mdir $(SHELL_BUILD)/time_base_scaled \
	  -GSECOND=$(PPS_SCALED) -CFLAGS "-DTOP_HEADER='\"Vtb_time_base.h\"' -DTOP_CLASS=Vtb_time_base -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/time_base.sv rtl/shell/pps_edge_table.sv \
	  tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp -o tb_time_base > $(SHELL_BUILD)/time_base_scaled.build.log

$(SHELL_BUILD)/time_base_unsynced/tb_time_base: $(RTL_WRAP) $(SHELL_RTL) tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp
	@mkdir -p $(SHELL_BUILD)
	verilator --cc --exe --build $(SHELL_VFLAGS) --top-module tb_time_base -Mdir $(SHELL_BUILD)/time_base_unsynced \
	  -GUNSYNCED=1 -CFLAGS "-DTOP_HEADER='\"Vtb_time_base.h\"' -DTOP_CLASS=Vtb_time_base -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/time_base.sv rtl/shell/pps_edge_table.sv \
	  tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp -o tb_time_base > $(SHELL_BUILD)/time_base_unsynced.build.log

$(SHELL_BUILD)/time_base_shifted/tb_time_base: $(RTL_WRAP) $(SHELL_RTL) tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp
	@mkdir -p $(SHELL_BUILD)
	verilator --cc --exe --build $(SHELL_VFLAGS) --top-module tb_time_base -Mdir $(SHELL_BUILD)/time_base_shifted \
	  -GSHIFTED=1 -CFLAGS "-DTOP_HEADER='\"Vtb_time_base.h\"' -DTOP_CLASS=Vtb_time_base -O2" \
	  $(RTL_WRAP) rtl/shell/sync_level.sv rtl/shell/time_base.sv rtl/shell/pps_edge_table.sv \
	  tb/unit/shell/tb_time_base.sv tb/unit/shell/clocks_main.cpp -o tb_time_base > $(SHELL_BUILD)/time_base_shifted.build.log

$(SHELL_BUILD)/lanes/tb_lanes: $(RTL_WRAP) $(SHELL_MODELS) $(LANE_RTL) tb/unit/shell/tb_lanes.sv
	@mkdir -p $(SHELL_BUILD)
	verilator --binary $(SHELL_VFLAGS) --top-module tb_lanes -Mdir $(SHELL_BUILD)/lanes -o tb_lanes \
	  $(RTL_WRAP) $(SHELL_MODELS) $(LANE_RTL) tb/unit/shell/tb_lanes.sv > $(SHELL_BUILD)/lanes.build.log

test-shell-bridge: $(SHELL_BUILD)/bridge/tb_bridge
	$(SHELL_BUILD)/bridge/tb_bridge

test-shell-time-base: $(SHELL_BUILD)/time_base/tb_time_base $(SHELL_BUILD)/time_base_scaled/tb_time_base
	$(SHELL_BUILD)/time_base/tb_time_base +case=skew
	$(SHELL_BUILD)/time_base_scaled/tb_time_base +case=jitter +single
	$(SHELL_BUILD)/time_base_scaled/tb_time_base +case=ppm +single
	$(SHELL_BUILD)/time_base/tb_time_base +case=zero
	$(SHELL_BUILD)/time_base/tb_time_base +case=moved
	$(SHELL_BUILD)/time_base/tb_time_base +case=close

# the right side's check of the left decision bit must stop a bench whose crossing skips the synchronizer
test-shell-ref-check: $(SHELL_BUILD)/time_base_unsynced/tb_time_base
	@rc=0; $(SHELL_BUILD)/time_base_unsynced/tb_time_base +case=skew > $(SHELL_BUILD)/time_base_unsynced.txt 2>&1 || rc=$$?; \
	tail -3 $(SHELL_BUILD)/time_base_unsynced.txt; \
	if [ $$rc -ne 0 ] && grep -q "left decision bit changed" $(SHELL_BUILD)/time_base_unsynced.txt; then \
	  echo "test-shell-ref-check: the unsynchronized crossing is flagged, as it must be"; \
	else echo "test-shell-ref-check: the unsynchronized crossing was not flagged (exit $$rc)"; exit 1; fi

# the edge table's check must stop a bench whose entries are written half the table away
test-shell-table-check: $(SHELL_BUILD)/time_base_shifted/tb_time_base
	@rc=0; $(SHELL_BUILD)/time_base_shifted/tb_time_base +case=moved > $(SHELL_BUILD)/time_base_shifted.txt 2>&1 || rc=$$?; \
	tail -3 $(SHELL_BUILD)/time_base_shifted.txt; \
	if [ $$rc -ne 0 ] && grep -q "pps_edge_table: entry" $(SHELL_BUILD)/time_base_shifted.txt; then \
	  echo "test-shell-table-check: the shifted table is flagged, as it must be"; \
	else echo "test-shell-table-check: the shifted table was not flagged (exit $$rc)"; exit 1; fi

test-shell-lanes: $(SHELL_BUILD)/lanes/tb_lanes
	$(SHELL_BUILD)/lanes/tb_lanes

test-shell: test-shell-bridge test-shell-time-base test-shell-ref-check test-shell-table-check test-shell-lanes

# whole seconds of PPS at the full rate take several minutes each
test-shell-full: $(SHELL_BUILD)/time_base/tb_time_base
	$(SHELL_BUILD)/time_base/tb_time_base +case=jitter +single
	$(SHELL_BUILD)/time_base/tb_time_base +case=ppm +single

# one side's lane logic at the 180 MHz lane target, with the ECP5 memory wrappers
ooc-lanes:
	scripts/ooc.sh lane_logic 180 $(SHELL_BUILD)/ooc-lanes rtl/wrap/ecp5/mem_sdp.sv rtl/wrap/ecp5/mem_dp2.sv \
	  rtl/shell/sync_level.sv rtl/shell/lane_gearbox.sv rtl/shell/lane_train.sv rtl/shell/time_base.sv \
	  rtl/shell/bridge_write.sv rtl/shell/lane_logic.sv

# the right side's lane logic, with its reader of the PPS edge table
ooc-lanes-right:
	scripts/ooc.sh lane_logic_right 180 $(SHELL_BUILD)/ooc-lanes-right rtl/wrap/ecp5/mem_sdp.sv rtl/wrap/ecp5/mem_dp2.sv \
	  rtl/shell/sync_level.sv rtl/shell/lane_gearbox.sv rtl/shell/lane_train.sv rtl/shell/time_base.sv \
	  rtl/shell/bridge_write.sv rtl/shell/lane_logic.sv syn/ooc/lane_logic_right.sv

# the summary's seed verdicts on a small routed design, with bad bounds and an edited report
test-pnr-summary:
	pnr/check_summary.sh $(SHELL_BUILD)/pnr-summary

# the I/O timing report on a small routed design, with missing and broken inputs
test-io-timing:
	tests/cases/io_timing/check.sh $(SHELL_BUILD)/io-timing

synth:
	syn/synth.sh $(SHELL_BUILD)/syn $(TOP_SYN_SRC)

pack: synth
	pnr/pack.sh $(SHELL_BUILD)/syn/station_top.json constraints/station.lpf $(SHELL_BUILD)/pack

place: synth
	pnr/place.sh $(SHELL_BUILD)/syn/station_top.json constraints/station.lpf $(SHELL_BUILD)/place

pnr: synth
	pnr/pnr.sh $(SHELL_BUILD)/syn/station_top.json constraints/station.lpf $(SHELL_BUILD)/pnr

# Pack the release seed, the first of pnr/seeds.txt, from the routed netlist of make pnr.
# A seed whose row in the summary is not PASS, or a summary older than the netlist, is
# refused. BITSTREAM_ALLOW_FAIL=1 packs it anyway under a name that says so.
BITSTREAM_SEED    ?= $(shell grep -v '^\#' pnr/seeds.txt | head -1)
BITSTREAM_ROUTED  ?= $(SHELL_BUILD)/pnr/routed-$(BITSTREAM_SEED).json
BITSTREAM_SUMMARY ?= $(dir $(BITSTREAM_ROUTED))summary.md

bitstream:
	@routed=$(BITSTREAM_ROUTED); summary=$(BITSTREAM_SUMMARY); seed=$(BITSTREAM_SEED); \
	out=$(BUILD)/station-seed$$seed.bit; \
	[ -n "$$seed" ] || { echo "bitstream: FAIL: no release seed in pnr/seeds.txt"; exit 1; }; \
	[ -f "$$routed" ] || { echo "bitstream: FAIL: no routed netlist $$routed (run make pnr)"; exit 1; }; \
	verdict=$$(grep -oE "^\| $$seed \| (PASS|FAIL) " "$$summary" 2>/dev/null | awk '{print $$4}'); \
	if [ ! -f "$$summary" ]; then problem="there is no summary $$summary"; \
	elif [ "$$summary" -ot "$$routed" ]; then problem="$$summary is older than $$routed"; \
	elif [ "$$verdict" != PASS ]; then problem="seed $$seed is $${verdict:-not listed} in $$summary"; \
	else problem=""; fi; \
	if [ -n "$$problem" ] && [ "$(BITSTREAM_ALLOW_FAIL)" != 1 ]; then \
	  echo "bitstream: FAIL: $$problem, so no bitstream is packed (BITSTREAM_ALLOW_FAIL=1 packs it anyway)"; exit 1; fi; \
	if [ -n "$$problem" ]; then out=$(BUILD)/station-seed$$seed-not-released.bit; \
	  echo "bitstream: WARNING: $$problem. Packing anyway because BITSTREAM_ALLOW_FAIL=1."; \
	  echo "bitstream: WARNING: $$out has not passed pnr/summary.py and is not a release."; fi; \
	mkdir -p $(BUILD)/bitstream; rm -f "$$out"; \
	echo "bitstream: writing the configuration of $$routed"; \
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$$routed" --no-pack --no-place --no-route \
	  --textcfg $(BUILD)/bitstream/station.config -l $(BUILD)/bitstream/textcfg.log > /dev/null 2>&1 || \
	  { echo "bitstream: FAIL: nextpnr could not read $$routed, see $(BUILD)/bitstream/textcfg.log"; exit 1; }; \
	echo "bitstream: packing with ecppack"; \
	ecppack --input $(BUILD)/bitstream/station.config --bit "$$out" > $(BUILD)/bitstream/ecppack.log 2>&1 || \
	  { echo "bitstream: FAIL: ecppack failed, see $(BUILD)/bitstream/ecppack.log"; exit 1; }; \
	echo "bitstream: $$out, $$(stat -c %s "$$out") bytes, sha256 $$(sha256sum "$$out" | cut -d' ' -f1)"

TEST_TARGETS += test-shell test-pnr-summary test-io-timing synth pack
LINT_TARGETS += lint-shell
FULL_TARGETS += test-shell-full ooc-lanes pnr
