# Synthesized netlist in the top-level bench, and the four-state run after reset

NETLIST_BUILD  := $(BUILD)/netlist
YOSYS_SHARE     = $(shell yosys-config --datdir)
NETLIST_CELLS   = $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh
NETLIST_MODELS := $(sort $(wildcard rtl/ecp5_models/*.sv)) tb/netlist/tristate.sv
NETLIST_TB     := tb/netlist/station_top.sv tb/top/adc_model.sv tb/top/rgmii_phy.sv tb/top/tb_top.sv
NETLIST_JOBS   ?= 4
NETLIST_VFLAGS  = --binary --timing -j $(NETLIST_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -O2 \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -DNO_INCLUDES -I$(YOSYS_SHARE)/ecp5
NETLIST_RUN     = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_top.py --jobs 1 \
                  --only "1 pulse" --known tb/netlist/known_failures.txt

.PHONY: test-mult18x18d test-netlist test-netlist-broken test-four-state

# MULT18X18D model against plain multiplication, and a copy that takes the sign of B
# from SIGNEDA must fail
$(NETLIST_BUILD)/mult/tb_mult: rtl/ecp5_models/mult18x18d.sv tb/netlist/tb_mult18x18d.sv
	@mkdir -p $(NETLIST_BUILD)
	verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module tb_mult18x18d -Mdir $(NETLIST_BUILD)/mult \
	  -o tb_mult $^ > $(NETLIST_BUILD)/mult.log 2>&1 || { tail -20 $(NETLIST_BUILD)/mult.log; exit 1; }

$(NETLIST_BUILD)/mult-broken/tb_mult: rtl/ecp5_models/mult18x18d.sv tb/netlist/tb_mult18x18d.sv
	@mkdir -p $(NETLIST_BUILD)/mult-broken
	sed 's/SIGNEDB & b\[17\]/SIGNEDA \& b[17]/' rtl/ecp5_models/mult18x18d.sv > $(NETLIST_BUILD)/mult-broken/mult18x18d.sv
	@if cmp -s rtl/ecp5_models/mult18x18d.sv $(NETLIST_BUILD)/mult-broken/mult18x18d.sv; then \
	  echo "test-mult18x18d: the broken copy is unchanged, the mutation no longer applies"; exit 1; fi
	verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module tb_mult18x18d -Mdir $(NETLIST_BUILD)/mult-broken \
	  -o tb_mult $(NETLIST_BUILD)/mult-broken/mult18x18d.sv tb/netlist/tb_mult18x18d.sv \
	  > $(NETLIST_BUILD)/mult-broken.log 2>&1 || { tail -20 $(NETLIST_BUILD)/mult-broken.log; exit 1; }

test-mult18x18d: $(NETLIST_BUILD)/mult/tb_mult $(NETLIST_BUILD)/mult-broken/tb_mult
	$(NETLIST_BUILD)/mult/tb_mult
	@rc=0; $(NETLIST_BUILD)/mult-broken/tb_mult > $(NETLIST_BUILD)/mult-broken.txt 2>&1 || rc=$$?; \
	grep "tb_mult18x18d: FAIL" $(NETLIST_BUILD)/mult-broken.txt; \
	if [ $$rc -ne 0 ] && grep -q "tb_mult18x18d: FAIL" $(NETLIST_BUILD)/mult-broken.txt; then \
	  echo "test-mult18x18d: the check rejects a broken model, as it must"; \
	else echo "test-mult18x18d: the check did not reject a broken model (exit $$rc)"; exit 1; fi

TEST_TARGETS += test-mult18x18d

# Verilog of the netlist that make synth writes
$(NETLIST_BUILD)/station_netlist.v: $(SHELL_BUILD)/syn/station_top.json tb/netlist/netlist_verilog.py
	@mkdir -p $(NETLIST_BUILD)
	$(PYTHON) tb/netlist/netlist_verilog.py $< $@

$(SHELL_BUILD)/syn/station_top.json: synth

# Verilating the netlist takes about 15 minutes on four threads, so these stay outside CI.
$(NETLIST_BUILD)/%/Vtb_top: $(NETLIST_BUILD)/%.v $(NETLIST_MODELS) $(NETLIST_TB)
	@echo "test-netlist: verilating $< with the top-level testbench"
	verilator $(NETLIST_VFLAGS) --top-module tb_top -Mdir $(NETLIST_BUILD)/$* -o Vtb_top \
	  $(NETLIST_CELLS) $(NETLIST_MODELS) $< $(NETLIST_TB) > $(NETLIST_BUILD)/$*.verilate.log 2>&1 \
	  || { tail -30 $(NETLIST_BUILD)/$*.verilate.log; exit 1; }

test-netlist: $(NETLIST_BUILD)/station_netlist/Vtb_top
	$(NETLIST_RUN) --binary $< --work $(NETLIST_BUILD)/run

# One CCU2C of the address counter of the first analysis input buffer loses its sum
# function in a copy, and the case must then fail.
NETLIST_BREAK := sed -n '/^  CCU2C/{n;/INIT0(16.h96aa)/{=;q}}' $(NETLIST_BUILD)/station_netlist.v

$(NETLIST_BUILD)/station_netlist_broken.v: $(NETLIST_BUILD)/station_netlist.v
	line=$$($(NETLIST_BREAK)); test -n "$$line" || { echo "test-netlist-broken: no CCU2C INIT to edit"; exit 1; }; \
	sed "$${line}s/INIT0(16'h96aa)/INIT0(16'h0000)/" $< > $@; \
	echo "test-netlist-broken: INIT0 of the CCU2C at line $$line set to 0"; \
	! cmp -s $< $@

test-netlist-broken: $(NETLIST_BUILD)/station_netlist_broken/Vtb_top
	@rc=0; $(NETLIST_RUN) --binary $< --work $(NETLIST_BUILD)/run-broken > $(NETLIST_BUILD)/run-broken.txt 2>&1 || rc=$$?; \
	cat $(NETLIST_BUILD)/run-broken.txt; \
	if [ $$rc -ne 0 ] && grep -q "^0 passed, 1 failed" $(NETLIST_BUILD)/run-broken.txt; then \
	  echo "test-netlist-broken: the case fails on the broken netlist, as it must"; \
	else echo "test-netlist-broken: the case did not fail on the broken netlist (exit $$rc)"; exit 1; fi

FULL_TARGETS += test-netlist test-netlist-broken
