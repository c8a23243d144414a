# Coefficient tables and reference model

COEFFS_BUILD := $(BUILD)/coeffs
COEFFS_PKG   := rtl/core/station_coeffs_pkg.sv

.PHONY: coeffs test-coeffs lint-coeffs figures-coeffs test-model-selfcheck

# Rewrite the committed tables in place
coeffs:
	$(PYTHON) coeffs/gen_coeffs.py

test-coeffs:
	@mkdir -p $(COEFFS_BUILD)
	$(PYTHON) coeffs/check_tables.py --out $(COEFFS_BUILD)
	TMPDIR=/tmp yosys -q -p "read_slang $(COEFFS_PKG)"
	@echo "test-coeffs: yosys read_slang accepts $(COEFFS_PKG)"
	$(PYTHON) coeffs/figures.py > $(COEFFS_BUILD)/figures.txt
	@tail -n 1 $(COEFFS_BUILD)/figures.txt

lint-coeffs:
	$(VERILATOR) --lint-only -Wall coeffs/lint.vlt $(COEFFS_PKG)

figures-coeffs:
	$(PYTHON) coeffs/figures.py

test-model-selfcheck:
	PYTHONPATH=model $(PYTHON) model/selfcheck.py

TEST_TARGETS += test-coeffs test-model-selfcheck
LINT_TARGETS += lint-coeffs
