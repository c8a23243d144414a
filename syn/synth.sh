#!/usr/bin/env bash
# Whole-design synthesis for the LFE5U-85F
# usage: syn/synth.sh OUTDIR SOURCE...
set -euo pipefail
out=$1; shift
mkdir -p "$out"
export TMPDIR=/tmp

# skip the run when no input changed
alu_map=$(dirname "$0")/ccu2c_alu_map.v
release=$(dirname "$0")/release_cin.py
globals=$(dirname "$0")/global_buffers.py
hash=$(cat "$0" "$alu_map" "$release" "$globals" "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$out/station_top.json" ] && [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "synth: inputs unchanged, keeping $out/station_top.json"
  exit 0
fi
rm -f "$out/inputs.sha256"

echo "synth: reading $# files and mapping to ECP5"
start=$(date +%s)
# synth_ecp5 runs in two parts around its gate mapping, which here takes the
# project's carry-chain mapping (syn/ccu2c_alu_map.v) instead of the stock one
opts="-top station_top -nowidelut -cmp2softlogic"
"${YOSYS:-yosys}" -q -l "$out/yosys.log" -p "read_slang $* --top station_top; synth_ecp5 $opts -run begin:map_gates; \
  techmap -map +/techmap.v -map $alu_map; opt -fast; \
  synth_ecp5 $opts -run map_ffs: -json $out/station_top.json; tee -q -o $out/utilization.txt stat"

# Fail on an ABC abort, which yosys only warns about when the aborted run had already written
# its mapping. The netlist is moved aside so that no later step takes it.
if grep -q "ABC: execution of command" "$out/yosys.log"; then
  echo "synth: FAIL, yosys-abc aborted and yosys kept its partial mapping:"
  grep -E "ABC: .*Assertion|ABC: execution of command" "$out/yosys.log" | sed 's/^/synth:   /'
  mv "$out/station_top.json" "$out/station_top.aborted.json"
  exit 1
fi

# free the carry-chain ends that nextpnr would otherwise feed (see the script)
"${PYTHON:-/usr/bin/python3}" "$release" "$out/station_top.json" | sed 's/^/synth: /'
# put the clocks and the widest resets and enables on global networks (see the script)
"${PYTHON:-/usr/bin/python3}" "$globals" "$out/station_top.json" | sed 's/^/synth: /'
echo "synth: done in $(( $(date +%s) - start )) s"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|IDDRX2F|DELAYF)$" "$out/utilization.txt" | tail -n 9
echo "$hash" > "$out/inputs.sha256"
