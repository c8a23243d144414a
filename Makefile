# Station prototype build and test

BUILD   ?= build
PYTHON  ?= /usr/bin/python3
VERILATOR ?= verilator
export PYTHON BUILD

RTL_PKG     := rtl/core/station_pkg.sv rtl/core/station_coeffs_pkg.sv
RTL_WRAP    := $(sort $(wildcard rtl/wrap/generic/*.sv))
RTL_CORE    := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/core/*.sv)))

# Each unit adds its own targets to these lists in mk/<unit>.mk
TEST_TARGETS :=
LINT_TARGETS :=
FULL_TARGETS :=

.PHONY: all test lint full model clean
all: test

-include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)

test: lint $(TEST_TARGETS)
	@echo "all test targets finished: $(TEST_TARGETS)"

full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*
