# Top-level recovery cases, on the simulator that mk/top_tb.mk builds

# RECOVERY_ONLY picks the cases whose names contain it, for example RECOVERY_ONLY=S13
RECOVERY_BUILD := $(BUILD)/recovery
RECOVERY_JOBS  ?= 3
RECOVERY_ONLY  ?=
RECOVERY_RUN    = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_recovery.py \
                  --binary $(BUILD)/top/obj/Vtb_top --work $(RECOVERY_BUILD)/run --jobs $(RECOVERY_JOBS) \
                  $(if $(RECOVERY_ONLY),--only "$(RECOVERY_ONLY)")

.PHONY: test-recovery sim-recovery-full

test-recovery: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(RECOVERY_BUILD)
	$(RECOVERY_RUN)

# the burst case with the loss early, late and on ADC1 as well
sim-recovery-full: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(RECOVERY_BUILD)
	$(RECOVERY_RUN) --full

TEST_TARGETS += test-recovery
FULL_TARGETS += sim-recovery-full

# Re-arming after two close losses and after a restart with an arming pending. The full set
# adds a DCO gap, a late second loss, the losses swapped and a loss after an arm command.
REARM_JOBS ?= 3
REARM_RUN   = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model:tb/top $(PYTHON) tb/top/run_recovery.py --rearm \
              --binary $(BUILD)/top/obj/Vtb_top --work $(RECOVERY_BUILD)/rearm --jobs $(REARM_JOBS)

.PHONY: test-rearm sim-rearm-full

test-rearm: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(RECOVERY_BUILD)
	$(REARM_RUN)

sim-rearm-full: $(BUILD)/top/obj/Vtb_top
	@mkdir -p $(RECOVERY_BUILD)
	$(REARM_RUN) --full

TEST_TARGETS += test-rearm
FULL_TARGETS += sim-rearm-full
