# Bank vectors through both bank testbenches

# The testbenches are built by the rules of mk/banks.mk, which is read after this file,
# so their paths are spelled out here rather than taken from BANKS_DIR.
BANK_VECTORS_DIR      := $(BUILD)/bank_vectors
BANK_VECTORS_ANALYSIS := $(BUILD)/banks/analysis/analysis_tb
BANK_VECTORS_SYNTHESIS := $(BUILD)/banks/synthesis/synthesis_tb
BANK_VECTORS_BENCHES  := $(BANK_VECTORS_ANALYSIS) $(BANK_VECTORS_SYNTHESIS)
BANK_VECTORS_RUN      := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/bank_vectors/run_vectors.py \
                         --analysis $(BANK_VECTORS_ANALYSIS) --synthesis $(BANK_VECTORS_SYNTHESIS)

# Model arithmetic of the comparison: present, split (split first pass with exactly rounded
# products) or revised (split first pass and truncated products)
BANK_REVISION ?= revised

BANK_ARITHMETICS := present split revised

.PHONY: test-banks-vectors test-banks-vectors-cases test-banks-vectors-negative \
        $(addprefix test-banks-vectors-,$(BANK_ARITHMETICS)) $(addprefix test-banks-vectors-negative-,$(BANK_ARITHMETICS))

test-banks-vectors: test-banks-vectors-$(BANK_REVISION)

test-banks-vectors-negative: test-banks-vectors-negative-$(BANK_REVISION)

# compare the committed cases with a fresh run of their generator
test-banks-vectors-cases:
	rm -rf $(BANK_VECTORS_DIR)/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/bank_vectors/make_vectors.py --out $(BANK_VECTORS_DIR)/cases > /dev/null
	diff -r tests/cases/bank_vectors $(BANK_VECTORS_DIR)/cases > /dev/null || \
	  { echo "test-banks-vectors-cases: tests/cases/bank_vectors differs from make_vectors.py output"; exit 1; }
	@echo "test-banks-vectors-cases: committed cases match their generator"

$(addprefix test-banks-vectors-,$(BANK_ARITHMETICS)): test-banks-vectors-%: test-banks-vectors-cases $(BANK_VECTORS_BENCHES)
	$(BANK_VECTORS_RUN) --revision $* --work $(BANK_VECTORS_DIR)/$*

# Each planted fault must turn its checks from pass to fail
$(addprefix test-banks-vectors-negative-,$(BANK_ARITHMETICS)): test-banks-vectors-negative-%: $(BANK_VECTORS_BENCHES)
	$(BANK_VECTORS_RUN) --revision $* --work $(BANK_VECTORS_DIR)/negative-$* --negative

# CI compares with the arithmetic that the bank RTL implements
BANK_RTL_ARITHMETIC := revised

TEST_TARGETS += test-banks-vectors-$(BANK_RTL_ARITHMETIC)
TEST_TARGETS += test-banks-vectors-negative-$(BANK_RTL_ARITHMETIC)

# A copy of the synthesis bank that never undoes the odd-hop sign must fail the odd-hop vectors
BANK_VECTORS_MUTANT := $(BANK_VECTORS_DIR)/mutant

.PHONY: test-banks-vectors-rtl-negative

test-banks-vectors-rtl-negative: $(BANK_VECTORS_ANALYSIS)
	@mkdir -p $(BANK_VECTORS_MUTANT)
	sed "s/assign flip = odd_2 && count_2\[0\];/assign flip = 1'b0;/" rtl/core/synthesis_bank.sv \
	  > $(BANK_VECTORS_MUTANT)/synthesis_bank.sv
	@if cmp -s rtl/core/synthesis_bank.sv $(BANK_VECTORS_MUTANT)/synthesis_bank.sv; then \
	  echo "test-banks-vectors-rtl-negative: the mutant is unchanged, the mutation no longer applies"; exit 1; fi
	$(BANKS_SIM) --top-module synthesis_tb -Mdir $(BANK_VECTORS_MUTANT)/obj -o synthesis_tb $(BANKS_SRC) \
	  $(BANK_VECTORS_MUTANT)/synthesis_bank.sv tb/unit/synthesis/synthesis_tb.sv > $(BANK_VECTORS_MUTANT)/build.log
	@rc=0; PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/unit/bank_vectors/run_vectors.py --analysis $(BANK_VECTORS_ANALYSIS) \
	  --synthesis $(BANK_VECTORS_MUTANT)/obj/synthesis_tb --work $(BANK_VECTORS_MUTANT)/run --revision $(BANK_RTL_ARITHMETIC) \
	  --only odd_hop_bins odd_hop_tones > $(BANK_VECTORS_MUTANT)/run.log 2>&1 || rc=$$?; \
	grep -E "FAIL  odd_hop" $(BANK_VECTORS_MUTANT)/run.log | cut -c1-160; \
	if [ $$rc -ne 0 ] && grep -q "FAIL  odd_hop_bins: steady" $(BANK_VECTORS_MUTANT)/run.log; then \
	  echo "test-banks-vectors-rtl-negative: the odd-hop vectors fail on the mutant, as they must"; \
	else echo "test-banks-vectors-rtl-negative: the mutant passed the odd-hop vectors (exit $$rc)"; exit 1; fi

FULL_TARGETS += test-banks-vectors-rtl-negative
