#!/usr/bin/env bash
# Placement of the whole design without routing
# usage: pnr/place.sh NETLIST LPF OUTDIR [SEED]
set -euo pipefail
netlist=$1; lpf=$2; out=$3; seed=${4:-1}
mkdir -p "$out"

# Apply the placement regions when PNR_FLOORPLAN names them. A placement that runs past
# PLACE_SECONDS (an hour by default) is stopped and has no result.
floorplan=${PNR_FLOORPLAN-}
regions=()
[ -n "$floorplan" ] && regions=(--pre-place "$floorplan")
echo "place: seed $seed, static placer, no routing, floorplan ${floorplan:-none}"
start=$(date +%s)
timeout "${PLACE_SECONDS:-3600}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --no-tmdriv \
  --seed "$seed" --no-route \
  --json "$netlist" --lpf "$lpf" "${regions[@]}" --write "$out/placed-$seed.json" -l "$out/nextpnr-$seed.log" \
  > "$out/console-$seed.txt" 2>&1 || true
echo "place: done in $(( $(date +%s) - start )) s"
grep "^floorplan: " "$out/console-$seed.txt" | sed 's/^/place: /' || true

# the estimates need a finished placement
grep -q "Program finished normally" "$out/nextpnr-$seed.log" || { echo "place: nextpnr did not finish"; tail -5 "$out/console-$seed.txt"; exit 1; }
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$out/nextpnr-$seed.log" | tail -n 5
grep -E "Max frequency for clock" "$out/nextpnr-$seed.log" | sed 's/^Info: /place: estimate /'
"${PYTHON:-/usr/bin/python3}" -c "import sys; sys.path.insert(0, 'pnr'); import summary; \
  summary.plot(sys.argv[1], sys.argv[2], summary.floorplan_regions(sys.argv[3]))" \
  "$out/placed-$seed.json" "$out/placement.png" "$floorplan"
echo "place: picture in $out/placement.png"
