#!/usr/bin/env bash
# Placement of the whole design without routing
# usage: pnr/place.sh NETLIST LPF OUTDIR [SEED]
set -euo pipefail
netlist=$1; lpf=$2; out=$3; seed=${4:-1}
mkdir -p "$out"

echo "place: seed $seed, static placer, no routing"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --no-tmdriv --seed "$seed" --no-route \
  --json "$netlist" --lpf "$lpf" --write "$out/placed-$seed.json" -l "$out/nextpnr-$seed.log" \
  > /dev/null 2>&1 || true
echo "place: done in $(( $(date +%s) - start )) s"

# the estimates need a finished placement
grep -q "Program finished normally" "$out/nextpnr-$seed.log" || { echo "place: nextpnr did not finish"; tail -5 "$out/nextpnr-$seed.log"; exit 1; }
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$out/nextpnr-$seed.log" | tail -n 5
grep -E "Max frequency for clock" "$out/nextpnr-$seed.log" | sed 's/^Info: /place: estimate /'
"${PYTHON:-/usr/bin/python3}" -c "import sys; sys.path.insert(0, 'pnr'); import summary; summary.plot(sys.argv[1], sys.argv[2])" \
  "$out/placed-$seed.json" "$out/placement.png"
echo "place: picture in $out/placement.png"
