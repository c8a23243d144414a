# Synthesis flow checks

SYN_BUILD := $(BUILD)/syn-checks

.PHONY: test-alu-map

# The carry-chain mapping is proved equal to $alu, and the proof is seen to
# fail on a copy of the mapping with its constant-1 carry generator broken.
test-alu-map:
	syn/check_alu_map.sh $(SYN_BUILD)/alu-map
	@rc=0; syn/check_alu_map.sh $(SYN_BUILD)/alu-map-mutated --mutate > $(SYN_BUILD)/alu-map-mutated.txt || rc=$$?; \
	cat $(SYN_BUILD)/alu-map-mutated.txt; \
	if [ $$rc -eq 1 ] && grep -Eq "FAIL, .* [1-9][0-9]* counterexamples" $(SYN_BUILD)/alu-map-mutated.txt; then \
	  echo "test-alu-map: the check rejects a broken mapping with counterexamples, as it must"; \
	else echo "test-alu-map: the check did not refute a broken mapping (exit $$rc)"; exit 1; fi

TEST_TARGETS += test-alu-map
