# PHY management: MDIO master, PHY reset and start-up writes

MDIO_BUILD := $(BUILD)/mdio
MDIO_RTL   := rtl/host/mdio_master.sv rtl/host/mdio_control.sv
MDIO_TB    := tb/top/rgmii_phy.sv tb/unit/mdio/tb_mdio.sv
MDIO_HOST   = rtl/wrap/generic/mem_sdp.sv rtl/wrap/generic/mem_dp2.sv rtl/ecp5_models/iddrx1f.sv \
              rtl/ecp5_models/oddrx1f.sv rtl/ecp5_models/delayf.sv rtl/host/host_pkg.sv \
              $(filter-out rtl/host/host_pkg.sv,$(sort $(wildcard rtl/host/*.sv)))

.PHONY: lint-mdio test-mdio test-mdio-negative

# the host side built for a PHY that aligns RXC with the data, with its input delays
lint-mdio:
	@echo "lint-mdio: MDIO master, and the host side built for an aligned RXC"
	$(VERILATOR) --lint-only -Wall --top-module mdio_control $(MDIO_RTL)
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1fs --top-module host_side -GRGMII_RX_ALIGNED=1 \
	  tb/unit/host/host.vlt tb/unit/shell/shell.vlt $(MDIO_HOST)

$(MDIO_BUILD)/obj/Vtb_mdio: $(MDIO_RTL) $(MDIO_TB)
	@mkdir -p $(MDIO_BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs --top-module tb_mdio \
	  -Mdir $(MDIO_BUILD)/obj -o Vtb_mdio $(MDIO_RTL) $(MDIO_TB) \
	  > $(MDIO_BUILD)/verilate.log 2>&1 || { tail -30 $(MDIO_BUILD)/verilate.log; exit 1; }

test-mdio: $(MDIO_BUILD)/obj/Vtb_mdio
	@echo "test-mdio: MDIO frames, PHY reset and start-up writes against the PHY management model"
	$(MDIO_BUILD)/obj/Vtb_mdio

# each planted fault must make the bench fail
test-mdio-negative: $(MDIO_BUILD)/obj/Vtb_mdio
	@for fault in frame contention delay; do \
	  if $(MDIO_BUILD)/obj/Vtb_mdio +plant=$$fault > $(MDIO_BUILD)/plant-$$fault.log 2>&1; then \
	    echo "test-mdio-negative: the bench passed with the planted fault '$$fault'"; exit 1; fi; \
	  echo "test-mdio-negative: planted fault '$$fault' caught:"; \
	  grep -m 2 "FAIL" $(MDIO_BUILD)/plant-$$fault.log | sed 's/^/  /'; \
	done

TEST_TARGETS += test-mdio test-mdio-negative
LINT_TARGETS += lint-mdio

# The top-level bench with the receiver built for an aligned RXC. The sources are read
# on the second expansion, because mk/top_tb.mk defines them after this file.
.SECONDEXPANSION:
$(BUILD)/top-aligned/obj/Vtb_top: $$(TOP_RTL) $$(TOP_TB)
	@mkdir -p $(BUILD)/top-aligned
	@echo "test-top-phy: verilating station_top built for a PHY that aligns RXC with its data"
	verilator $(TOP_VFLAGS) --top-module tb_top -GRGMII_RX_ALIGNED=1 -Mdir $(BUILD)/top-aligned/obj -o Vtb_top \
	  $(TOP_RTL) $(TOP_TB) > $(BUILD)/top-aligned/verilate.log 2>&1 || { tail -30 $(BUILD)/top-aligned/verilate.log; exit 1; }

.PHONY: test-top-phy
# a hung simulation fails the target after 15 minutes
test-top-phy: $(BUILD)/top/obj/Vtb_top $(BUILD)/top-aligned/obj/Vtb_top
	PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top timeout 900 $(PYTHON) tb/top/run_phy_modes.py \
	  --binary $(BUILD)/top/obj/Vtb_top --aligned-binary $(BUILD)/top-aligned/obj/Vtb_top \
	  --work $(BUILD)/top-phy --jobs 3

TEST_TARGETS += test-top-phy
