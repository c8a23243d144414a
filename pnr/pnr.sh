#!/usr/bin/env bash
# Full place and route on several seeds side by side (PNR_SEEDS, eight by
# default; seed 1 is the committed seed)
# usage: pnr/pnr.sh NETLIST LPF OUTDIR
set -euo pipefail
netlist=$1; lpf=$2; out=$3
mkdir -p "$out"

seeds=${PNR_SEEDS:-1 2 3 4 5 6 7 8}
# apply the placement regions when PNR_FLOORPLAN names them (pnr/floorplan.py)
floorplan=${PNR_FLOORPLAN-}
regions=()
[ -n "$floorplan" ] && regions=(--pre-place "$floorplan")
# PNR_ROUTER picks nextpnr's router (router1 by default, or router2, which
# negotiates congestion over the whole design at once and can use
# PNR_THREADS threads per seed)
router=${PNR_ROUTER:-router1}
threads=${PNR_THREADS:-1}
hash=$( (cat "$0" pnr/summary.py pnr/crossings.txt $floorplan "$netlist" "$lpf"; echo "$seeds $router $threads") | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "pnr: inputs unchanged, see $out/summary.md"
  exit 0
fi
rm -f "$out/inputs.sha256"

# Run one seed, keeping its log, report and run time even when timing
# fails. Placement is driven by wire length alone (--no-tmdriv): at this
# fill the timing-driven placement left the router too congested to finish
# (runs/pnr-full.md, attempts 2 and 3). Every clock is still constrained and
# timed. A seed that runs past PNR_SECONDS (six hours by default; seed 1
# of attempt 4 routed for more than three) is stopped and has no result.
run_seed() {
  local seed=$1
  local start; start=$(date +%s)
  echo "pnr: seed $seed started"
  timeout "${PNR_SECONDS:-21600}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --no-tmdriv --seed "$seed" \
    --router "$router" --threads "$threads" --json "$netlist" --lpf "$lpf" "${regions[@]}" --report "$out/report-$seed.json" \
    --write "$out/routed-$seed.json" -l "$out/nextpnr-$seed.log" > "$out/console-$seed.txt" 2>&1 || true
  echo $(( $(date +%s) - start )) > "$out/seconds-$seed"
  echo "pnr: seed $seed finished in $(cat "$out/seconds-$seed") s"
}

# seed 1 is the committed seed; one core per seed
for s in $seeds; do run_seed "$s" & done
wait

echo "pnr: floorplan ${floorplan:-none}, $router, $threads thread(s) per seed"
"${PYTHON:-/usr/bin/python3}" pnr/summary.py --lpf "$lpf" --bounds pnr/crossings.txt --floorplan "$floorplan" "$out" $seeds
echo "$hash" > "$out/inputs.sha256"
