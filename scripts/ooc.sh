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
yosys -q -l "$out/yosys.log" -p "read_slang ${sources[*]} --top $top; synth_ecp5 -top $top -nowidelut -cmp2softlogic -json $out/$top.json; tee -o $out/utilization.txt stat"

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
