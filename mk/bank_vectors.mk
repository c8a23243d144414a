# Bank vectors through both bank testbenches

# The testbenches are built by the rules of mk/banks.mk, which is read after this file,
# so their paths are spelled out here rather than taken from BANKS_DIR.
BANK_VECTORS_DIR      := $(BUILD)/bank_vectors
BANK_VECTORS_ANALYSIS := $(BUILD)/banks/analysis/analysis_tb
BANK_VECTORS_SYNTHESIS := $(BUILD)/banks/synthesis/synthesis_tb
BANK_VECTORS_BENCHES  := $(BANK_VECTORS_ANALYSIS) $(BANK_VECTORS_SYNTHESIS)
BANK_VECTORS_RUN      := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/bank_vectors/run_vectors.py \
                         --analysis $(BANK_VECTORS_ANALYSIS) --synthesis $(BANK_VECTORS_SYNTHESIS)

# Model arithmetic of the comparison, present or revised
BANK_REVISION ?= revised

.PHONY: test-banks-vectors test-banks-vectors-present test-banks-vectors-revised test-banks-vectors-cases \
        test-banks-vectors-negative test-banks-vectors-negative-present test-banks-vectors-negative-revised

test-banks-vectors: test-banks-vectors-$(BANK_REVISION)

test-banks-vectors-negative: test-banks-vectors-negative-$(BANK_REVISION)

# compare the committed cases with a fresh run of their generator
test-banks-vectors-cases:
	rm -rf $(BANK_VECTORS_DIR)/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/bank_vectors/make_vectors.py --out $(BANK_VECTORS_DIR)/cases > /dev/null
	diff -r tests/cases/bank_vectors $(BANK_VECTORS_DIR)/cases > /dev/null || \
	  { echo "test-banks-vectors-cases: tests/cases/bank_vectors differs from make_vectors.py output"; exit 1; }
	@echo "test-banks-vectors-cases: committed cases match their generator"

test-banks-vectors-present test-banks-vectors-revised: test-banks-vectors-%: test-banks-vectors-cases $(BANK_VECTORS_BENCHES)
	$(BANK_VECTORS_RUN) --revision $* --work $(BANK_VECTORS_DIR)/$*

# Each planted fault must turn its checks from pass to fail
test-banks-vectors-negative-present test-banks-vectors-negative-revised: test-banks-vectors-negative-%: $(BANK_VECTORS_BENCHES)
	$(BANK_VECTORS_RUN) --revision $* --work $(BANK_VECTORS_DIR)/negative-$* --negative

# The bank RTL implements the present arithmetic until the revised banks are merged, so CI runs that one.
# Switch both lines to the revised targets with that merge.
TEST_TARGETS += test-banks-vectors-present
TEST_TARGETS += test-banks-vectors-negative-present
