#!/usr/bin/env bash
# Out-of-context synthesis and place-and-route of one unit
# usage: scripts/ooc.sh TOP FREQ_MHZ OUTDIR SOURCE... [-- SEED]
set -euo pipefail
top=$1; freq=$2; out=$3; shift 3
seed=1
sources=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then seed=$2; shift 2; continue; fi
  sources+=("$1"); shift
done
mkdir -p "$out"
export TMPDIR=/tmp

echo "ooc: synthesizing $top"
# the same flow as syn/synth.sh, with the project's carry-chain mapping
alu_map=$(dirname "$0")/../syn/ccu2c_alu_map.v
opts="-top $top -nowidelut -cmp2softlogic"
yosys -q -l "$out/yosys.log" -p "read_slang ${sources[*]} --top $top; synth_ecp5 $opts -run begin:map_gates; \
  techmap -map +/techmap.v -map $alu_map; opt -fast; \
  synth_ecp5 $opts -run map_ffs: -json $out/$top.json; tee -o $out/utilization.txt stat"
"${PYTHON:-/usr/bin/python3}" "$(dirname "$0")/../syn/release_cin.py" "$out/$top.json" | sed 's/^/ooc: /'

echo "ooc: placing and routing $top at $freq MHz, seed $seed"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/$top.json" --freq "$freq" --placer static --seed "$seed" \
  --report "$out/report.json" -l "$out/nextpnr.log" >/dev/null 2>&1 || {
    echo "ooc: nextpnr failed, see $out/nextpnr.log"; tail -5 "$out/nextpnr.log"; exit 1; }
end=$(date +%s)

echo "ooc: $top done in $((end - start)) s"
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 4
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" "$out/nextpnr.log" | tail -n 5
