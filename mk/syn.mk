# Synthesis flow checks

SYN_BUILD := $(BUILD)/syn-checks

.PHONY: test-alu-map test-global-buffers test-synth-abc-abort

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

# The global buffer insertion is checked on small netlists, and the check is
# seen to fail on a copy that also moves LUT loads of a reset onto a buffer.
test-global-buffers:
	syn/check_global_buffers.py $(SYN_BUILD)/global-buffers
	@mkdir -p $(SYN_BUILD)/global-buffers-mutated
	sed 's/if kind(u) in {("TRELLIS_FF", "LSR"), ("TRELLIS_FF", "CE")}\]/]/' syn/global_buffers.py \
	  > $(SYN_BUILD)/global-buffers-mutated/global_buffers.py
	@if cmp -s syn/global_buffers.py $(SYN_BUILD)/global-buffers-mutated/global_buffers.py; then \
	  echo "test-global-buffers: the broken copy is unchanged, the mutation no longer applies"; exit 1; fi
	@rc=0; syn/check_global_buffers.py $(SYN_BUILD)/global-buffers-mutated $(SYN_BUILD)/global-buffers-mutated/global_buffers.py \
	  > $(SYN_BUILD)/global-buffers-mutated.txt || rc=$$?; \
	cat $(SYN_BUILD)/global-buffers-mutated.txt; \
	if [ $$rc -ne 0 ] && grep -q "FAIL: a LUT input of the reset stays" $(SYN_BUILD)/global-buffers-mutated.txt; then \
	  echo "test-global-buffers: the check rejects a broken insertion, as it must"; \
	else echo "test-global-buffers: the check did not reject a broken insertion (exit $$rc)"; exit 1; fi

TEST_TARGETS += test-global-buffers

# The synthesis flow must stop when yosys-abc aborts after writing its mapping. A copy of the
# yosys binary runs beside a stand-in yosys-abc that maps as usual and then aborts, because
# yosys looks for yosys-abc in its own folder.
ABC_ABORT_DIR := $(SYN_BUILD)/abc-abort

test-synth-abc-abort:
	@rm -rf $(ABC_ABORT_DIR) && mkdir -p $(ABC_ABORT_DIR)/bin
	@bindir=$$(yosys-config --bindir); binary=$$bindir/yosys.bin; [ -f $$binary ] || binary=$$bindir/yosys; \
	if ! head -c 4 $$binary | grep -q ELF; then echo "test-synth-abc-abort: no yosys binary found in $$bindir"; exit 1; fi; \
	cp $$binary $(ABC_ABORT_DIR)/bin/yosys.bin; \
	ln -s $$bindir/../share $(ABC_ABORT_DIR)/share; \
	sed "s|/usr/local/bin/yosys-abc|$$bindir/yosys-abc|" tests/cases/abc_abort/yosys-abc > $(ABC_ABORT_DIR)/bin/yosys-abc
	@chmod +x $(ABC_ABORT_DIR)/bin/yosys-abc
	@rc=0; YOSYS=$(ABC_ABORT_DIR)/bin/yosys.bin syn/synth.sh $(ABC_ABORT_DIR)/syn tests/cases/abc_abort/station_top.sv \
	  > $(ABC_ABORT_DIR)/synth.txt 2>&1 || rc=$$?; \
	cat $(ABC_ABORT_DIR)/synth.txt; \
	if [ $$rc -ne 0 ] && grep -q "synth: FAIL, yosys-abc aborted" $(ABC_ABORT_DIR)/synth.txt \
	  && [ ! -e $(ABC_ABORT_DIR)/syn/station_top.json ]; then \
	  echo "test-synth-abc-abort: the aborted ABC run stops synthesis, as it must"; \
	else echo "test-synth-abc-abort: synthesis went on after an ABC abort (exit $$rc)"; exit 1; fi

TEST_TARGETS += test-synth-abc-abort
