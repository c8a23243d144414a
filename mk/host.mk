# Host side: Ethernet port, register bus, event streamer and station control

HOST_BUILD := $(BUILD)/host
HOST_RTL   := rtl/host/host_pkg.sv $(filter-out rtl/host/host_pkg.sv,$(sort $(wildcard rtl/host/*.sv)))
HOST_MODELS := rtl/ecp5_models/iddrx1f.sv rtl/ecp5_models/oddrx1f.sv
HOST_MEMS  := rtl/wrap/generic/mem_sdp.sv rtl/wrap/generic/mem_dp2.sv
HOST_TB    := tb/unit/host/tb_host.sv
HOST_ECP5_MEMS := rtl/wrap/ecp5/ebr_block.sv rtl/wrap/ecp5/mem_sdp.sv rtl/wrap/ecp5/mem_dp2.sv
HOST_EBR_MODELS := rtl/ecp5_models/dp16kd.sv

.PHONY: test-host lint-host ooc-host area-host test-host-seconds test-host-planted

lint-host:
	@echo "lint-host: ECP5 I/O primitives and generic I/O"
	$(VERILATOR) --lint-only -Wall --top-module host_side tb/unit/host/host.vlt \
	  $(HOST_MEMS) $(HOST_MODELS) $(HOST_RTL)
	$(VERILATOR) --lint-only -Wall --top-module host_side -GGENERIC_IO=1 tb/unit/host/host.vlt \
	  $(HOST_MEMS) $(HOST_MODELS) $(HOST_RTL)

$(HOST_BUILD)/cases.txt: tb/unit/host/make_cases.py tests/cases/register_map.txt $(wildcard model/station_model/*.py)
	@mkdir -p $(HOST_BUILD)
	PYTHONPATH=model $(PYTHON) tb/unit/host/make_cases.py $@

$(HOST_BUILD)/obj/Vtb_host: $(HOST_TB) $(HOST_RTL) $(HOST_MODELS) $(HOST_MEMS)
	@mkdir -p $(HOST_BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host \
	  -Mdir $(HOST_BUILD)/obj -o Vtb_host $(HOST_MEMS) $(HOST_MODELS) $(HOST_RTL) $(HOST_TB) \
	  > $(HOST_BUILD)/verilate.log 2>&1 || { tail -30 $(HOST_BUILD)/verilate.log; exit 1; }

$(HOST_BUILD)/generic/Vtb_host: $(HOST_TB) $(HOST_RTL) $(HOST_MEMS)
	@mkdir -p $(HOST_BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host -GGENERIC_IO=1 \
	  -Mdir $(HOST_BUILD)/generic -o Vtb_host $(HOST_MEMS) $(HOST_RTL) $(HOST_TB) \
	  > $(HOST_BUILD)/verilate-generic.log 2>&1 || { tail -30 $(HOST_BUILD)/verilate-generic.log; exit 1; }

# the second count cases with a second of 125,000 host clocks
$(HOST_BUILD)/seconds-short/Vtb_second_counter: tb/unit/host/tb_second_counter.sv rtl/host/second_counter.sv rtl/host/sync_bits.sv
	@mkdir -p $(HOST_BUILD)/seconds-short
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --top-module tb_second_counter -GSECOND=125000 \
	  -Mdir $(HOST_BUILD)/seconds-short -o Vtb_second_counter rtl/host/sync_bits.sv rtl/host/second_counter.sv \
	  tb/unit/host/tb_second_counter.sv > $(HOST_BUILD)/seconds-short.log 2>&1 || { tail -30 $(HOST_BUILD)/seconds-short.log; exit 1; }

# the ECP5 memory wrappers with their block RAM output register, on the primitive models
$(HOST_BUILD)/memories/Vtb_memories: tb/unit/host/tb_memories.sv $(HOST_ECP5_MEMS) $(HOST_EBR_MODELS)
	@mkdir -p $(HOST_BUILD)/memories
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module tb_memories -Mdir $(HOST_BUILD)/memories \
	  -o Vtb_memories $(HOST_EBR_MODELS) $(HOST_ECP5_MEMS) tb/unit/host/tb_memories.sv \
	  > $(HOST_BUILD)/memories.log 2>&1 || { tail -30 $(HOST_BUILD)/memories.log; exit 1; }

test-host: $(HOST_BUILD)/obj/Vtb_host $(HOST_BUILD)/generic/Vtb_host $(HOST_BUILD)/cases.txt \
           $(HOST_BUILD)/seconds-short/Vtb_second_counter $(HOST_BUILD)/memories/Vtb_memories
	@echo "test-host: host side testbench with the ECP5 I/O register models"
	cd $(HOST_BUILD) && ./obj/Vtb_host +cases=cases.txt
	@echo "test-host: host side testbench with the generic I/O registers"
	cd $(HOST_BUILD) && ./generic/Vtb_host +cases=cases.txt
	@echo "test-host: second count with a short second"
	$(HOST_BUILD)/seconds-short/Vtb_second_counter
	@echo "test-host: ECP5 memory wrappers with the block RAM output register"
	$(HOST_BUILD)/memories/Vtb_memories

# twelve seconds of PPS at the full host clock, about two minutes per second
$(HOST_BUILD)/seconds/Vtb_second_counter: tb/unit/host/tb_second_counter.sv rtl/host/second_counter.sv rtl/host/sync_bits.sv
	@mkdir -p $(HOST_BUILD)/seconds
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --top-module tb_second_counter \
	  -Mdir $(HOST_BUILD)/seconds -o Vtb_second_counter rtl/host/sync_bits.sv rtl/host/second_counter.sv \
	  tb/unit/host/tb_second_counter.sv > $(HOST_BUILD)/seconds.log 2>&1 || { tail -30 $(HOST_BUILD)/seconds.log; exit 1; }

test-host-seconds: $(HOST_BUILD)/seconds/Vtb_second_counter
	@echo "test-host-seconds: second count with a late, a missing and an extra PPS"
	$(HOST_BUILD)/seconds/Vtb_second_counter

# faults planted in copies of the host side, each caught by the host bench
test-host-planted: $(HOST_BUILD)/cases.txt
	@echo "test-host-planted: host bench against nine planted faults"
	$(PYTHON) tb/unit/host/plant_faults.py --work $(HOST_BUILD)/planted --cases $(HOST_BUILD)/cases.txt \
	  --verilator $(VERILATOR)

# the ECP5 memory wrappers, as in the device build
ooc-host:
	scripts/ooc.sh host_side 166 $(HOST_BUILD)/ooc -GGENERIC_IO=1 syn/ecp5_cells.sv $(HOST_ECP5_MEMS) $(HOST_RTL)

# logic cells per module, synthesized as for ooc-host but with the hierarchy kept
HOST_AREA := $(HOST_BUILD)/area
HOST_AREA_OPTS := -top host_side -nowidelut -cmp2softlogic -noflatten

area-host:
	@mkdir -p $(HOST_AREA)
	@echo "area-host: synthesizing host_side with its hierarchy"
	TMPDIR=/tmp yosys -q -l $(HOST_AREA)/yosys.log -p "read_slang -GGENERIC_IO=1 syn/ecp5_cells.sv \
	  $(HOST_ECP5_MEMS) $(HOST_RTL) --top host_side --keep-hierarchy; \
	  synth_ecp5 $(HOST_AREA_OPTS) -run begin:map_gates; techmap -map +/techmap.v -map syn/ccu2c_alu_map.v; \
	  opt -fast; synth_ecp5 $(HOST_AREA_OPTS) -run map_ffs:; tee -q -o $(HOST_AREA)/stat.txt stat"
	$(PYTHON) syn/module_cells.py $(HOST_AREA)/stat.txt | tee $(HOST_AREA)/cells.txt
	@echo "area-host: the table parser must refuse a report with an unknown cell type"
	sed '0,/ LUT4$$/s/ LUT4$$/ PFUMX/' $(HOST_AREA)/stat.txt > $(HOST_AREA)/stat-broken.txt
	! $(PYTHON) syn/module_cells.py $(HOST_AREA)/stat-broken.txt

TEST_TARGETS += test-host
LINT_TARGETS += lint-host
FULL_TARGETS += ooc-host test-host-seconds test-host-planted
